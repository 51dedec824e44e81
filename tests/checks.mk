# Project checks beyond sign-off

CHECK_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/base
CHECK_SYNTH_NETLIST ?= build/flow/synth/utr.v
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_5_place_dp.def
CHECK_FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_ECO_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/eco
CHECK_ECO_DEF ?= $(CHECK_ECO_RESULTS)/6_final.def
CHECK_ECO_NETLIST ?= $(CHECK_ECO_RESULTS)/6_final.v
CHECK_MECO_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/meco
CHECK_MECO_DEF ?= $(CHECK_MECO_RESULTS)/6_final.def
CHECK_MECO_NETLIST ?= $(CHECK_MECO_RESULTS)/6_final.v
CHECK_GRID_SHIFT ?= 0.48
CHECK_HANDOFF ?= build/handoff

# Bounds from earlier releases. The base may exceed release 1.1's 36,124 placed cells and
# 661,479 um2 by 1% besides its spare clusters, and its 1,035 hold buffers by 10%; the ECO
# revisions keep release 1.0's figures.
RELEASE_1_1 := 4c95a90
BASE_BOUNDS := --max-cells 36485 --max-cell-area 668094 --max-hold-cells 1138
ECO_BOUNDS := --max-cells 38987 --max-cell-area 687502 --max-hold-cells 2263
BASE_CLOCKS := --max-skew 0.15 --max-mean 1.70
ECO_CLOCKS := --max-skew 0.15 --max-mean 2.830

# Spare clusters of the base layers, one mix a cluster
SPARE_MIX := nand2_1:2,nor2_1:2,and2_1:2,or2_1:2,inv_1:2,buf_2:1,mux2_1:1,xor2_1:1,a21oi_1:1,o21ai_1:1,sdfrbpq_1:1,antennanp:2
SPARE_BOUNDS := --spare-mix $(SPARE_MIX) --max-spare-distance 200 --max-spare-area-pct 3

.PHONY: checks-meco xprop-meco scan-meco clocks-meco grid-meco reroute-meco masks-meco masks-fault reroute-fault \
  reroute-drop-fault reroute-route-fault extract-meco extract-fault
.PHONY: checks checks-eco xprop xprop-rtl xprop-synth xprop-final xprop-eco scan scan-place scan-eco physical \
  physical-place physical-eco physical-meco physical-fault spares-eco spares-eco-fault grid-eco grid-eco-fault \
  clocks clocks-eco abstract abstract-fault extract-utr extract-utr-fault views-compare

checks: xprop xprop-final scan physical clocks abstract extract-utr check-layout equiv

checks-eco: xprop-eco scan-eco physical-eco spares-eco grid-eco clocks-eco

checks-meco: xprop-meco scan-meco physical-meco grid-meco clocks-meco reroute-meco masks-meco extract-meco

# Known control outputs after each reset
xprop: xprop-rtl xprop-synth

xprop-rtl:
	tests/xprop/run.sh rtl

xprop-b-rtl: build/b/src/applied
	XPROP_DESIGN=design_b.json tests/xprop/run.sh rtl b-rtl

xprop-synth:
	tests/xprop/run.sh $(CHECK_SYNTH_NETLIST) synth

xprop-final:
	tests/xprop/run.sh $(CHECK_FINAL_NETLIST) final

xprop-eco:
	tests/xprop/run.sh $(CHECK_ECO_NETLIST) eco

xprop-meco:
	tests/xprop/run.sh $(CHECK_MECO_NETLIST) meco

# Scan shift through every chain
scan:
	tests/scan/run.sh $(CHECK_FINAL_NETLIST) final

scan-place:
	tests/scan/run.sh $(CHECK_PLACED_DEF) place

scan-eco:
	tests/scan/run.sh $(CHECK_ECO_NETLIST) eco

scan-meco:
	tests/scan/run.sh $(CHECK_MECO_NETLIST) meco

# Hold buffer share, utilization, cell count and spare clusters
physical:
	tests/physical/run.sh --hold-limit 6 $(BASE_BOUNDS) --spares base $(SPARE_BOUNDS) $(CHECK_FINAL_DEF)

physical-place:
	tests/physical/run.sh --hold-limit 6 $(CHECK_PLACED_DEF)

physical-eco:
	tests/physical/run.sh --hold-limit 8 $(ECO_BOUNDS) --spares base $(SPARE_BOUNDS) $(CHECK_ECO_DEF)

# Spares used and left in the metal-only revision, whose distances are reported only
physical-meco:
	tests/physical/run.sh --hold-limit 8 --spares metal-only $(SPARE_BOUNDS) $(CHECK_MECO_DEF)

# The base layout must fail without the spare cluster whose loss leaves logic farthest away, and without any
physical-fault:
	tests/physical/run.sh --hold-limit 6 --spares base $(SPARE_BOUNDS) --drop-cluster worst $(CHECK_FINAL_DEF)
	tests/physical/run.sh --hold-limit 6 --spares base $(SPARE_BOUNDS) --drop-cluster all $(CHECK_FINAL_DEF)

# Spare-cluster cells of the ECO against the base layout, and a copy with one spare input reconnected
spares-eco:
	python3 tests/spares/compare.py $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

spares-eco-fault:
	@mkdir -p build/checks/spares
	python3 tests/spares/compare.py --fault-copy build/checks/spares/reconnected.def $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

# core_clk skew and mean insertion at the slow corner, from make clock-report
clocks: $(CHECK_HANDOFF)/utr_clocks_slow.txt
	python3 tests/clocks/check.py $(BASE_CLOCKS) $<

clocks-eco: $(CHECK_HANDOFF)/utr_eco_clocks_slow.txt
	python3 tests/clocks/check.py $(ECO_CLOCKS) $<

clocks-meco: $(CHECK_HANDOFF)/utr_meco_clocks_slow.txt
	python3 tests/clocks/check.py $(ECO_CLOCKS) $<

# Abstract geometry and pin orders against release 1.1; the ANTENNA lines follow the routed wires
abstract: $(CHECK_HANDOFF)/utr.lef $(PIN_ORDERS)
	@mkdir -p build/checks/abstract
	@for file in utr.lef utr_downconverter.pins utr_demodulator.pins; do \
	  git show $(RELEASE_1_1):handoff/$$file > build/checks/abstract/$$file || exit 1; done
	python3 tests/abstract/compare.py build/checks/abstract/utr.lef $(CHECK_HANDOFF)/utr.lef
	@for file in utr_downconverter.pins utr_demodulator.pins; do \
	  cmp build/checks/abstract/$$file $(CHECK_HANDOFF)/$$file || { echo "abstract: FAIL $$file differs"; exit 1; }; \
	  echo "abstract: $$file equal to release 1.1"; done

abstract-fault: $(CHECK_HANDOFF)/utr.lef
	@mkdir -p build/checks/abstract
	@git show $(RELEASE_1_1):handoff/utr.lef > build/checks/abstract/utr.lef
	python3 tests/abstract/compare.py --move-pin build/checks/abstract/utr.lef $(CHECK_HANDOFF)/utr.lef

# Power grid of the ECO against the base layout
grid-eco:
	tests/grid/run.sh $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

grid-eco-fault:
	tests/grid/run.sh --move-strap $(CHECK_GRID_SHIFT) $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

grid-meco:
	tests/grid/run.sh $(CHECK_FINAL_DEF) $(CHECK_MECO_DEF)

# Nets and masks of the metal-only revision against utr_eco: only the changed nets differ, and
# no shape from Via3 up
MASKS_FIXED ?= Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1
MASKS_PLANT ?= 50/0
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_REROUTE_SHIFT ?= 0.48
REROUTE_CHECK_ARGS = --nets $(CHECK_MECO_RESULTS)/changed_nets.txt $(foreach lef,$(COUNT_LEFS),--lef $(lef)) \
  $(CHECK_ECO_DEF) $(CHECK_MECO_DEF)

reroute-meco:
	tests/reroute/run.sh $(REROUTE_CHECK_ARGS)

reroute-fault:
	tests/reroute/run.sh --move-wire $(CHECK_REROUTE_SHIFT) $(REROUTE_CHECK_ARGS)

reroute-drop-fault:
	tests/reroute/run.sh --drop-wire $(REROUTE_CHECK_ARGS)

masks-meco:
	PYTHON_EXE=$(MASKS_PYTHON) tests/masks/run.sh --fixed $(MASKS_FIXED) \
	  $(CHECK_ECO_RESULTS)/6_final.gds $(CHECK_MECO_RESULTS)/6_final.gds

masks-fault:
	PYTHON_EXE=$(MASKS_PYTHON) tests/masks/run.sh --plant $(MASKS_PLANT) --fixed $(MASKS_FIXED) \
	  $(CHECK_ECO_RESULTS)/6_final.gds $(CHECK_MECO_RESULTS)/6_final.gds

# RC networks of the changed nets, extracted as the sign-off does, and once more without one Via1 cut
EXTRACT_CHECK_ARGS = --nets $(CHECK_MECO_RESULTS)/changed_nets.txt --rules $(EXTRACTION_RULES) \
  $(foreach lef,$(COUNT_LEFS),--lef $(lef)) $(CHECK_MECO_DEF)

extract-meco:
	NUM_CORES=$(NUM_CORES) tests/extract/run.sh $(EXTRACT_CHECK_ARGS)

extract-fault:
	NUM_CORES=$(NUM_CORES) tests/extract/run.sh --drop-via $(EXTRACT_CHECK_ARGS)

# Route a change list that says a net lost a pin it still holds; the run must fail
reroute-route-fault:
	@mkdir -p build/checks/reroute/route_fault
	@ECO_LEFS="$(COUNT_LEFS)" ECO_PATCHED_DEF=$(CHECK_ECO_DEF) \
	ECO_CHANGED_NETS=tests/cases/reroute_fault.nets ECO_OUT_DEF=build/checks/reroute/route_fault/out.def \
	ECO_WORK=build/checks/reroute/route_fault ECO_ROUTE_ARGS="$(ROUTE_ECO_ARGS)" \
	  $(PNR) eco/route_changed.tcl > build/checks/reroute/route_fault.log 2>&1; status=$$?; \
	  grep "^ECO\|^cut: FAIL" build/checks/reroute/route_fault.log; \
	  if [ $$status -ne 0 ] && tail -1 build/checks/reroute/route_fault.log | grep -q "^ECO: FAIL cut of the wires"; then \
	    echo "reroute: PASS fault caught, a wrong change list fails the route"; \
	  else echo "reroute: FAIL fault missed (see build/checks/reroute/route_fault.log)"; exit 1; fi

# Final DEFs of the released revisions against release 1.10's checksums, written once by
# tests/released/write_list.py from a build of commit 88b6137
RELEASED_CHECKSUMS := tests/released/release_1_10.sha256

.PHONY: released released-fault

released:
	python3 tests/released/compare.py $(RELEASED_CHECKSUMS)

released-fault:
	@mkdir -p build/checks/released
	python3 tests/released/compare.py --fault-copy build/checks/released/utr_moved.def $(RELEASED_CHECKSUMS)

# The outdoor node derivative on its own floorplan
CHECK_NODE_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/node
CHECK_NODE_PLACED_DEF ?= $(CHECK_NODE_RESULTS)/3_5_place_dp.def
CHECK_NODE_DEF ?= $(CHECK_NODE_RESULTS)/6_final.def
CHECK_NODE_NETLIST ?= $(CHECK_NODE_RESULTS)/6_final.v
NODE_PHYSICAL := --hold-limit 8 --outline flow/outline_node.mk --target-utilization 64.9
NODE_CLOCKS := --max-skew 0.15 --max-mean 1.70

.PHONY: checks-node xprop-node scan-node physical-node physical-node-place physical-node-fault clocks-node \
  node-clock-spans node-clock-spans-global node-clock-spans-detailed node-clock-spans-fault

checks-node: xprop-node scan-node physical-node node-check-layout node-pin-order released node-clock-spans clocks-node

xprop-node:
	tests/xprop/run.sh $(CHECK_NODE_NETLIST) node

scan-node:
	tests/scan/run.sh $(CHECK_NODE_NETLIST) node

physical-node:
	tests/physical/run.sh $(NODE_PHYSICAL) --spares base $(SPARE_BOUNDS) $(CHECK_NODE_DEF)

physical-node-place:
	tests/physical/run.sh $(NODE_PHYSICAL) $(CHECK_NODE_PLACED_DEF)

physical-node-fault:
	tests/physical/run.sh $(NODE_PHYSICAL) --spares base $(SPARE_BOUNDS) --drop-cluster worst $(CHECK_NODE_DEF)

clocks-node: $(CHECK_HANDOFF)/utr_node_clocks_slow.txt $(CHECK_HANDOFF)/utr_node_readback/clocks_slow.txt
	python3 tests/clocks/check.py $(NODE_CLOCKS) --same-as $(CHECK_HANDOFF)/utr_node_readback/clocks_slow.txt $<

# Routed length of every clock net against its pin span, on the global and the detailed routes.
# No net may go round a macro over twice its span; the base layout, whose loads are not grouped
# by macro side, is the bad input.
SPANS_ENV = FLOW_CLOCK_PORTS="core_clk sample_clk reg_clk"
SPANS_DIR := build/checks/spans

SPANS_DB_global = $(CHECK_NODE_RESULTS)/5_1_grt.odb
SPANS_DB_detailed = $(CHECK_NODE_RESULTS)/6_final.odb

node-clock-spans: node-clock-spans-global node-clock-spans-detailed

define clock_spans
node-clock-spans-$(1): $(2)
	@mkdir -p $(SPANS_DIR)
	@$(SPANS_ENV) FLOW_DB=$(SPANS_DB_$(1)) FLOW_ROUTES=$(1) FLOW_OUT=$(SPANS_DIR)/node_$(1).tsv \
	  $(PNR) flow/clock_spans.tcl > $(SPANS_DIR)/node_$(1).log 2>&1; status=$$$$?; \
	  grep "^SPANS" $(SPANS_DIR)/node_$(1).log; exit $$$$status
endef
$(eval $(call clock_spans,global,$(CHECK_NODE_RESULTS)/5_1_grt.odb))
$(eval $(call clock_spans,detailed,$(CHECK_NODE_DEF)))

node-clock-spans-fault: $(CHECK_FINAL_DEF)
	@mkdir -p $(SPANS_DIR)
	@$(SPANS_ENV) FLOW_DB=$(CHECK_RESULTS)/6_final.odb FLOW_ROUTES=detailed FLOW_OUT=$(SPANS_DIR)/base_detailed.tsv \
	  $(PNR) flow/clock_spans.tcl > $(SPANS_DIR)/base_detailed.log 2>&1; status=$$?; \
	  grep "^SPANS" $(SPANS_DIR)/base_detailed.log; \
	  if [ $$status -ne 0 ] && grep -q "^SPANS: FAIL" $(SPANS_DIR)/base_detailed.log; then \
	    echo "spans: PASS fault caught, the ungrouped base layout fails"; \
	  else echo "spans: FAIL fault missed"; exit 1; fi

# Hand-off parasitics of utr against the sign-off's own extraction of the same layout, on a
# clock net and a long signal net. The bad input is the ECO's copy of the base's parasitics,
# whose cuts have a tenth of the technology LEF's resistance.
EXTRACT_NETS := clknet_leaf_14_core_clk net875
SIGNOFF_SPEF ?= build/signoff/utr/parasitics/slow_1p08V_125C.spef

extract-utr: $(CHECK_HANDOFF)/utr_slow.spef
	python3 tests/extract/compare.py $< $(SIGNOFF_SPEF) $(EXTRACT_NETS)

extract-utr-fault: $(CHECK_HANDOFF)/eco_input/utr_slow.spef
	@python3 tests/extract/compare.py $< $(SIGNOFF_SPEF) $(EXTRACT_NETS) > $(CHECK_HANDOFF)/extract_fault.log 2>&1; \
	  status=$$?; cat $(CHECK_HANDOFF)/extract_fault.log; \
	  if [ $$status -ne 0 ] && tail -1 $(CHECK_HANDOFF)/extract_fault.log | grep -q "^extract: FAIL within"; then \
	    echo "extract: PASS fault caught, the database's cut resistance fails"; \
	  else echo "extract: FAIL fault missed"; exit 1; fi

# Largest change of a Liberty arc of each released revision against release 1.3's views
RELEASE_1_3 := adb2e5c
VIEWS_DIR := build/checks/views

views-compare: $(foreach revision,utr utr_eco utr_meco,$(foreach corner,slow fast,$(CHECK_HANDOFF)/$(revision)_$(corner).lib))
	@mkdir -p $(VIEWS_DIR)
	@for revision in utr utr_eco utr_meco; do for corner in slow fast; do \
	  git show $(RELEASE_1_3):handoff/$${revision}_$$corner.lib > $(VIEWS_DIR)/$${revision}_$$corner.lib || exit 1; \
	  echo "== $$revision $$corner"; \
	  python3 tests/views/compare.py $(VIEWS_DIR)/$${revision}_$$corner.lib $(CHECK_HANDOFF)/$${revision}_$$corner.lib \
	    || exit 1; done; done
