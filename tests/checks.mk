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

.PHONY: checks checks-eco xprop xprop-rtl xprop-synth xprop-final xprop-eco scan scan-place scan-eco physical \
  physical-place physical-eco grid-eco grid-eco-fault

checks: xprop xprop-final scan physical

checks-eco: xprop-eco scan-eco physical-eco grid-eco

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
	tests/physical/run.sh --hold-limit 6 $(CHECK_FINAL_DEF)

physical-place:
	tests/physical/run.sh --hold-limit 6 $(CHECK_PLACED_DEF)

physical-eco:
	tests/physical/run.sh --hold-limit 8 $(CHECK_ECO_DEF)

# Power grid of the ECO against the base layout
grid-eco:
	tests/grid/run.sh $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)

grid-eco-fault:
	tests/grid/run.sh --move-strap $(CHECK_GRID_SHIFT) $(CHECK_FINAL_DEF) $(CHECK_ECO_DEF)
