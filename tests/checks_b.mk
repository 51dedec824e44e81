# Own checks of utr_b

CHECK_B_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/b
CHECK_B_PLACED_DEF ?= $(CHECK_B_RESULTS)/3_5_place_dp.def
CHECK_B_DEF ?= $(CHECK_B_RESULTS)/6_final.def
CHECK_B_GDS ?= $(CHECK_B_RESULTS)/6_final.gds
CHECK_B_NETLIST ?= $(CHECK_B_RESULTS)/6_final.v
CHECK_B_SYNTH_NETLIST ?= build/b/synth/utr.v

# The base's bounds on hold buffers and spares, the node's clock targets
B_PHYSICAL := --hold-limit 6
B_CLOCKS := --max-skew 0.15 --max-mean 1.70
B_SPARE_BOUNDS := --spare-mix nand2_1:2,nor2_1:2,and2_1:2,or2_1:2,inv_1:2,buf_2:1,mux2_1:1,xor2_1:1,a21oi_1:1,o21ai_1:1,sdfrbpq_1:1,antennanp:2 \
  --max-spare-distance 200 --max-spare-area-pct 3

.PHONY: checks-b xprop-b xprop-b-synth scan-b scan-b-place physical-b physical-b-place physical-b-fault clocks-b \
  b-clock-spans b-clock-spans-global b-clock-spans-detailed b-clock-spans-fault spares-b spares-b-fault pins-b pins-b-fault

checks-b: xprop-b scan-b physical-b b-check-layout clocks-b b-clock-spans spares-b pins-b

# Known control outputs after each reset
xprop-b:
	tests/xprop/run.sh $(CHECK_B_NETLIST) b

xprop-b-synth:
	tests/xprop/run.sh $(CHECK_B_SYNTH_NETLIST) b-synth

# Scan shift through every chain
scan-b:
	tests/scan/run.sh $(CHECK_B_NETLIST) b

scan-b-place:
	tests/scan/run.sh $(CHECK_B_PLACED_DEF) b-place

# Hold buffer share, utilization, cell count and spare clusters
physical-b:
	tests/physical/run.sh $(B_PHYSICAL) --spares base $(B_SPARE_BOUNDS) $(CHECK_B_DEF)

physical-b-place:
	tests/physical/run.sh $(B_PHYSICAL) $(CHECK_B_PLACED_DEF)

physical-b-fault:
	tests/physical/run.sh $(B_PHYSICAL) --spares base $(B_SPARE_BOUNDS) --drop-cluster worst $(CHECK_B_DEF)

# core_clk skew and mean insertion at the slow corner, on the flow's database and on the DEF read back
clocks-b: $(CHECK_HANDOFF)/utr_b_clocks_slow.txt $(CHECK_HANDOFF)/utr_b_readback/clocks_slow.txt
	python3 tests/clocks/check.py $(B_CLOCKS) --same-as $(CHECK_HANDOFF)/utr_b_readback/clocks_slow.txt $<

# Routed length of every clock net against its pin span, on the global and the detailed routes
SPANS_DB_b_global = $(CHECK_B_RESULTS)/5_1_grt.odb
SPANS_DB_b_detailed = $(CHECK_B_RESULTS)/6_final.odb

b-clock-spans: b-clock-spans-global b-clock-spans-detailed

define b_clock_spans
b-clock-spans-$(1): $(2)
	@mkdir -p $(SPANS_DIR)
	@$(SPANS_ENV) FLOW_DB=$(SPANS_DB_b_$(1)) FLOW_ROUTES=$(1) FLOW_OUT=$(SPANS_DIR)/b_$(1).tsv \
	  $(PNR) flow/clock_spans.tcl > $(SPANS_DIR)/b_$(1).log 2>&1; status=$$$$?; \
	  grep "^SPANS" $(SPANS_DIR)/b_$(1).log; exit $$$$status
endef
$(eval $(call b_clock_spans,global,$(CHECK_B_RESULTS)/5_1_grt.odb))
$(eval $(call b_clock_spans,detailed,$(CHECK_B_DEF)))

# The base layout, whose loads are not grouped by macro side, is the bad input
b-clock-spans-fault: node-clock-spans-fault

# Spare clusters among logic, and every spare output open from Metal2 up. The bad input moves one
# cluster to the emptiest rows and draws Metal2 over one spare output.
SPARES_B_ARGS = $(foreach lef,$(COUNT_LEFS),--lef $(lef)) $(CHECK_B_DEF) $(CHECK_B_GDS)
SPARES_PYTHON ?= $(or $(PYTHON_EXE),python3)

spares-b:
	$(SPARES_PYTHON) tests/spares/clusters.py $(SPARES_B_ARGS)

spares-b-fault:
	@$(SPARES_PYTHON) tests/spares/clusters.py --fault $(SPARES_B_ARGS) > build/checks/spares_b_fault.log 2>&1; \
	  status=$$?; cat build/checks/spares_b_fault.log; \
	  if [ $$status -ne 0 ] && grep -q "^spares: FAIL .* clusters stand with under .*c00 0 cells" build/checks/spares_b_fault.log \
	    && grep -q "^spares: FAIL .* spare outputs shut in: spare_c00_" build/checks/spares_b_fault.log; then \
	    echo "spares: PASS fault caught, the moved cluster and the covered output both fail"; \
	  else echo "spares: FAIL fault missed"; exit 1; fi

# Abstract pins and pin orders against the base's committed ones, for a drop-in at the top
PINS_B_ORDERS = --order handoff/utr_downconverter.pins $(CHECK_HANDOFF)/utr_b_downconverter.pins \
  --order handoff/utr_demodulator.pins $(CHECK_HANDOFF)/utr_b_demodulator.pins

pins-b: $(CHECK_HANDOFF)/utr_b.lef $(CHECK_HANDOFF)/utr_b_downconverter.pins
	python3 tests/abstract/drop_in.py --lef handoff/utr.lef $(CHECK_HANDOFF)/utr_b.lef $(PINS_B_ORDERS)

pins-b-fault: $(CHECK_HANDOFF)/utr_b.lef $(CHECK_HANDOFF)/utr_b_downconverter.pins
	@mkdir -p build/checks/abstract
	@python3 tests/abstract/drop_in.py --moved-copy build/checks/abstract/utr_b_moved.lef \
	  --lef handoff/utr.lef $(CHECK_HANDOFF)/utr_b.lef $(PINS_B_ORDERS) > build/checks/abstract/pins_b_fault.log 2>&1; \
	  status=$$?; cat build/checks/abstract/pins_b_fault.log; \
	  if [ $$status -ne 0 ] && grep -q "^drop-in: FAIL pin .* shapes differ" build/checks/abstract/pins_b_fault.log; then \
	    echo "drop-in: PASS fault caught, the moved pin fails"; \
	  else echo "drop-in: FAIL fault missed"; exit 1; fi
