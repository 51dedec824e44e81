# Project checks beyond sign-off

CHECK_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/base
CHECK_SYNTH_NETLIST ?= build/flow/synth/utr.v
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_5_place_dp.def
CHECK_FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_ECO_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/utr/eco
CHECK_ECO_DEF ?= $(CHECK_ECO_RESULTS)/6_final.def
CHECK_ECO_NETLIST ?= $(CHECK_ECO_RESULTS)/6_final.v
CHECK_GRID_SHIFT ?= 0.48
CHECK_HANDOFF ?= build/handoff

# Release 1.0 and its figures, which later releases may not exceed
RELEASE_1_0 := 215e81a
BASE_BOUNDS := --max-cells 38860 --max-cell-area 686348 --max-hold-cells 2151
ECO_BOUNDS := --max-cells 38987 --max-cell-area 687502 --max-hold-cells 2263
BASE_CLOCKS := --max-skew 0.15 --max-mean 2.823
ECO_CLOCKS := --max-skew 0.15 --max-mean 2.830

.PHONY: checks checks-eco xprop xprop-rtl xprop-synth xprop-final xprop-eco scan scan-place scan-eco physical \
  physical-place physical-eco grid-eco grid-eco-fault clocks clocks-eco abstract abstract-fault

checks: xprop xprop-final scan physical clocks abstract

checks-eco: xprop-eco scan-eco physical-eco grid-eco clocks-eco

# Known control outputs after each reset
xprop: xprop-rtl xprop-synth

xprop-rtl:
	tests/xprop/run.sh rtl

xprop-synth:
	tests/xprop/run.sh $(CHECK_SYNTH_NETLIST) synth

xprop-final:
	tests/xprop/run.sh $(CHECK_FINAL_NETLIST) final

xprop-eco:
	tests/xprop/run.sh $(CHECK_ECO_NETLIST) eco

# Scan shift through every chain
scan:
	tests/scan/run.sh $(CHECK_FINAL_NETLIST) final

scan-place:
	tests/scan/run.sh $(CHECK_PLACED_DEF) place

scan-eco:
	tests/scan/run.sh $(CHECK_ECO_NETLIST) eco

# Hold buffer share, utilization and cell count
physical:
	tests/physical/run.sh --hold-limit 6 $(BASE_BOUNDS) $(CHECK_FINAL_DEF)

physical-place:
	tests/physical/run.sh --hold-limit 6 $(CHECK_PLACED_DEF)

physical-eco:
	tests/physical/run.sh --hold-limit 8 $(ECO_BOUNDS) $(CHECK_ECO_DEF)

# core_clk skew and mean insertion at the slow corner, from make clock-report
clocks: $(CHECK_HANDOFF)/utr_clocks_slow.txt
	python3 tests/clocks/check.py $(BASE_CLOCKS) $<

clocks-eco: $(CHECK_HANDOFF)/utr_eco_clocks_slow.txt
	python3 tests/clocks/check.py $(ECO_CLOCKS) $<

# Abstract geometry and pin orders against release 1.0; the ANTENNA lines follow the routed wires
abstract: $(CHECK_HANDOFF)/utr.lef $(PIN_ORDERS)
	@mkdir -p build/checks/abstract
	@for file in utr.lef utr_downconverter.pins utr_demodulator.pins; do \
	  git show $(RELEASE_1_0):handoff/$$file > build/checks/abstract/$$file || exit 1; done
	python3 tests/abstract/compare.py build/checks/abstract/utr.lef $(CHECK_HANDOFF)/utr.lef
	@for file in utr_downconverter.pins utr_demodulator.pins; do \
	  cmp build/checks/abstract/$$file $(CHECK_HANDOFF)/$$file || { echo "abstract: FAIL $$file differs"; exit 1; }; \
	  echo "abstract: $$file equal to release 1.0"; done

abstract-fault: $(CHECK_HANDOFF)/utr.lef
	@mkdir -p build/checks/abstract
	@git show $(RELEASE_1_0):handoff/utr.lef > build/checks/abstract/utr.lef
	python3 tests/abstract/compare.py --move-pin build/checks/abstract/utr.lef $(CHECK_HANDOFF)/utr.lef

# Power grid of the ECO against the base layout
grid-eco:
	tests/grid/run.sh $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

grid-eco-fault:
	tests/grid/run.sh --move-strap $(CHECK_GRID_SHIFT) $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)
