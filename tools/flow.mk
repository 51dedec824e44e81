# Synthesis and layout of utr with gatesyn and laypnr

include flow/kit.mk

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
NUM_CORES := 8

FLOW_WORK := build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/utr.sdc
OUTLINE_FILE ?= flow/outline.mk
SYNTH_NETLIST := $(FLOW_WORK)/synth/utr.v
ORFS_WORK := $(FLOW_WORK)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/utr/base
STAMPS := $(FLOW_WORK)/stamps
COUNT_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)
FLOW_SETTINGS := flow/config.mk flow/kit.mk $(OUTLINE_FILE) $(FLOW_SDC) flow/rc.tcl tools/estimate_rules.tcl

# The hold repair after detailed routing uses laypnr's repair_routed_timing, and a layout whose
# settings ask for estimates from the extraction rules sources ESTIMATE_HOOK
ESTIMATE_HOOK := $(CURDIR)/tools/estimate_rules.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ORFS_WORK) OUTLINE_FILE=$(abspath $(OUTLINE_FILE)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_hold.tcl \
  UTR_ESTIMATE_HOOK=$(ESTIMATE_HOOK)
PNR = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# laypnr's detailed_route cures antennas by itself. In a metal-only ECO it must use metal
# bridges alone, because a diode would be a new cell.
ROUTE_ECO_ARGS := -bridge_antennas

.PHONY: meco-synth b-synth synth outline floorplan place place-gp cts route-global route final gds place-report route-report \
  check-layout ci-layout FORCE

# Synthesis

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sum: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/kit.mk FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(FLOW_WORK)/synth
	SYNTH_TOP=utr SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(FLOW_WORK)/synth/reports PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" $(SYNTH_EXE) tools/synth.tcl > $(FLOW_WORK)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/synth.log; exit 1; }
	@grep "^SYNTH\|^Note: \[FLOW-04[0-2]\]\|^Warning" $(FLOW_WORK)/synth.log
	FLOW_LEFS="$(COUNT_LEFS)" FLOW_LIBS="$(CELL_SLOW_LIB)" FLOW_NETLIST=$@ \
	  $(OPENROAD) flow/counts.tcl > $(FLOW_WORK)/synth/reports/counts.log 2>&1
	@grep "^COUNTS" $(FLOW_WORK)/synth/reports/counts.log | tee $(FLOW_WORK)/synth/reports/counts.rpt

# Synthesis of the metal-only revision's patched RTL, in a folder of its own so that the base
# netlist stays as it is
MECO_SYNTH_NETLIST := build/meco/synth/utr.v
MECO_RTL_FILES = $(addprefix build/meco/src/,$(RTL_FILES))

$(STAMPS)/meco_synth.sum: build/meco/src/applied $(FLOW_SDC) tools/synth.tcl flow/kit.mk FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(MECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/kit.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_SYNTH_NETLIST): $(STAMPS)/meco_synth.sum
	@mkdir -p build/meco/synth
	SYNTH_TOP=utr SYNTH_RTL="$(MECO_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=build/meco/synth/reports PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" $(SYNTH_EXE) tools/synth.tcl > build/meco/synth.log 2>&1 \
	  || { tail -20 build/meco/synth.log; exit 1; }
	@grep "^SYNTH\|^Note: \[FLOW-04[0-2]\]\|^Warning" build/meco/synth.log

meco-synth: $(MECO_SYNTH_NETLIST)

# Synthesis of utr_b's RTL, in a folder of its own
B_SYNTH_NETLIST := build/b/synth/utr.v
B_RTL_FILES = $(addprefix build/b/src/,$(RTL_FILES))

$(STAMPS)/b_synth.sum: build/b/src/applied $(FLOW_SDC) tools/synth.tcl flow/kit.mk FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(B_RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/kit.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B_SYNTH_NETLIST): $(STAMPS)/b_synth.sum
	@mkdir -p build/b/synth
	SYNTH_TOP=utr SYNTH_RTL="$(B_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=build/b/synth/reports PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" $(SYNTH_EXE) tools/synth.tcl > build/b/synth.log 2>&1 \
	  || { tail -20 build/b/synth.log; exit 1; }
	@grep "^SYNTH\|^Note: \[FLOW-04[0-2]\]\|^Warning" build/b/synth.log
	FLOW_LEFS="$(COUNT_LEFS)" FLOW_LIBS="$(CELL_SLOW_LIB)" FLOW_NETLIST=$@ \
	  $(OPENROAD) flow/counts.tcl > build/b/synth/reports/counts.log 2>&1
	@grep "^COUNTS" build/b/synth/reports/counts.log | tee build/b/synth/reports/counts.rpt

b-synth: $(B_SYNTH_NETLIST)

# Regenerate the frozen outline from the netlist, by hand only
outline: $(SYNTH_NETLIST)
	OUTLINE_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(MACRO_LEFS)" OUTLINE_NETLIST=$(SYNTH_NETLIST) \
	OUTLINE_FILE=$(OUTLINE_FILE) $(OPENROAD) flow/outline.tcl

# A stage reruns only when the content of its inputs changes: $(1) the stage, $(2) its inputs,
# $(3) further flow targets, $(4) the results, $(5) the flow's command and $(6) the stamps' prefix
define variant_stage
$(STAMPS)/$(strip $(6))$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(strip $(4))/$(1).odb: $(STAMPS)/$(strip $(6))$(1).sum
	$(strip $(5)) do-$(1) $(3)
	FLOW_DB=$$@ FLOW_DEF=$(strip $(4))/$(1).def $(PNR) flow/write_def.tcl
endef

define stage
$(call variant_stage,$(1),$(2),$(3),$(ORFS_RESULTS),$(ORFS),)
endef

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(ORFS_RESULTS)
	cmp -s $< $@ || cp $< $@
	cmp -s $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

$(eval $(call stage,1_synth,$(ORFS_RESULTS)/1_2_yosys.v $(FLOW_SETTINGS)))
$(eval $(call stage,2_1_floorplan,$(ORFS_RESULTS)/1_synth.odb $(FLOW_SETTINGS) \
  flow/tracks.tcl flow/route_layers.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,$(ORFS_RESULTS)/2_1_floorplan.odb $(FLOW_SETTINGS) flow/macros.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,$(ORFS_RESULTS)/2_2_floorplan_macro.odb $(FLOW_SETTINGS) flow/rows.tcl))
$(eval $(call stage,2_4_floorplan_pdn,$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_SETTINGS) flow/pdn.tcl,\
  do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,$(ORFS_RESULTS)/2_4_floorplan_pdn.odb $(FLOW_SETTINGS) \
  flow/scan_stitch.tcl flow/ties.tcl flow/trace.tcl flow/spares.tcl))
$(eval $(call stage,3_2_place_iop,$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_SETTINGS)))
$(eval $(call stage,3_3_place_gp,$(ORFS_RESULTS)/3_2_place_iop.odb $(FLOW_SETTINGS)))
$(eval $(call stage,3_4_place_resized,$(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS)))
$(eval $(call stage,3_5_place_dp,$(ORFS_RESULTS)/3_4_place_resized.odb $(FLOW_SETTINGS),do-3_place do-3_place.sdc))

$(eval $(call stage,4_1_cts,$(ORFS_RESULTS)/3_5_place_dp.odb $(FLOW_SETTINGS) \
  flow/cts_post.tcl flow/clock_skew.tcl,do-4_cts))
$(eval $(call stage,5_1_grt,$(ORFS_RESULTS)/4_1_cts.odb $(FLOW_SETTINGS) flow/grt_pre.tcl flow/grt_post.tcl))
$(eval $(call stage,5_2_route,$(ORFS_RESULTS)/5_1_grt.odb $(FLOW_SETTINGS) tools/route_hold.tcl tools/clock_skew_eco.tcl))
$(eval $(call stage,5_3_fillcell,$(ORFS_RESULTS)/5_2_route.odb $(FLOW_SETTINGS),do-5_route do-5_route.sdc))
$(eval $(call stage,6_1_fill,$(ORFS_RESULTS)/5_3_fillcell.odb $(FLOW_SETTINGS),do-6_1_fill.sdc do-6_final.sdc))

# The final report writes the DEF before it extracts, and the GDS is streamed from that DEF
$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds

floorplan: $(ORFS_RESULTS)/2_4_floorplan_pdn.odb
place-gp: $(ORFS_RESULTS)/3_3_place_gp.odb
place: $(ORFS_RESULTS)/3_5_place_dp.odb
cts: $(ORFS_RESULTS)/4_1_cts.odb
route-global: $(ORFS_RESULTS)/5_1_grt.odb
route: $(ORFS_RESULTS)/5_3_fillcell.odb
final: $(ORFS_RESULTS)/6_final.def
gds: $(ORFS_RESULTS)/6_final.gds

# Reports and checks of the placed layout

FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_PICTURE ?= runs/utr_placed.png
SLOW_LIBS = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
CHECK_ENV = CHECK_LEFS="$(COUNT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(FLOW_SDC) \
  CHECK_OUTLINE=$(OUTLINE_FILE) CHECK_CONFIG=flow/config.mk
PLACED_DEF := $(FLOW_WORK)/placed.def

place-report: $(ORFS_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(FLOW_REPORTS)
	@for stage in 3_3_place_gp 3_5_place_dp; do \
	  UTR_MODE=func FLOW_REPORTS=$(FLOW_REPORTS) FLOW_LIBS="$(SLOW_LIBS)" FLOW_DB=$(ORFS_RESULTS)/$$stage.odb \
	    FLOW_SDC=$(FLOW_SDC) FLOW_RC=$(CURDIR)/flow/rc.tcl UTR_ESTIMATE_RULES=1 UTR_ESTIMATE_HOOK=$(ESTIMATE_HOOK) \
	    PLATFORM_DIR=$(KIT_DIR) $(PNR) flow/timing.tcl > $(FLOW_REPORTS)/timing_$$stage.rpt 2>&1 \
	    || { tail $(FLOW_REPORTS)/timing_$$stage.rpt; exit 1; }; \
	  grep "^TIMING" $(FLOW_REPORTS)/timing_$$stage.rpt; \
	done
	FLOW_LEFS="$(COUNT_LEFS)" FLOW_LIBS="$(CELL_SLOW_LIB)" FLOW_DEF=$(ORFS_RESULTS)/3_5_place_dp.def \
	  $(OPENROAD) flow/counts.tcl > $(FLOW_REPORTS)/counts.log 2>&1
	@grep "^COUNTS" $(FLOW_REPORTS)/counts.log | tee $(FLOW_REPORTS)/counts.rpt
	FLOW_DB=$(ORFS_RESULTS)/3_5_place_dp.odb FLOW_CONGESTION=$(FLOW_REPORTS)/congestion.rpt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR) flow/congestion.tcl > $(FLOW_REPORTS)/congestion.log 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_REPORTS)/congestion.log
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$(ORFS_RESULTS)/3_5_place_dp.def \
	  FLOW_PICTURE=$(abspath $(FLOW_PICTURE)) FLOW_PICTURE_HEIGHT=400 $(OPENROAD) flow/picture.tcl 2>&1 | grep "^PICTURE"

# Reports of the routed layout

ROUTED_PICTURE ?= runs/utr_routed.png
FAST_LIBS = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)

route-report: $(ORFS_RESULTS)/6_final.def
	@mkdir -p $(FLOW_REPORTS)
	@for mode in flow func shift; do \
	  env $$(test $$mode = flow || echo UTR_MODE=$$mode) FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" \
	    FLOW_DB=$(ORFS_RESULTS)/6_final.odb FLOW_SPEF=$(ORFS_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) flow/route_report.tcl > $(FLOW_REPORTS)/route_$$mode.rpt 2>&1 \
	    || { tail $(FLOW_REPORTS)/route_$$mode.rpt; exit 1; }; \
	  grep "^ROUTED\|^CLOCKS" $(FLOW_REPORTS)/route_$$mode.rpt | grep -v "free sites\|^CLOCKS" | grep -v "^ROUTED: flow" || true; \
	done
	@grep "^ROUTED\|^CLOCKS" $(FLOW_REPORTS)/route_flow.rpt
	@grep "violations = \|DRT-9910" $(ORFS_WORK)/logs/ihp-sg13g2/utr/base/5_2_route.log | tail -2
	@grep -h "Found .* violations" $(ORFS_WORK)/reports/ihp-sg13g2/utr/base/drt_antennas.log || true
	tests/physical/run.sh --hold-limit 6 $(ORFS_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$(ORFS_RESULTS)/6_final.def \
	  FLOW_PICTURE=$(abspath $(ROUTED_PICTURE)) FLOW_PICTURE_HEIGHT=400 $(OPENROAD) flow/route_picture.tcl 2>&1 | grep "^PICTURE"

# Floorplan and scan targets, on the detailed placement or on CHECK_LAYOUT_DEF=$(PLACED_DEF) in CI
CHECK_LAYOUT_DEF ?= $(ORFS_RESULTS)/3_5_place_dp.def

$(ORFS_RESULTS)/3_5_place_dp.def: $(ORFS_RESULTS)/3_5_place_dp.odb ;

check-layout: $(CHECK_LAYOUT_DEF)
	@$(CHECK_ENV) CHECK_DEF=$< $(OPENROAD) flow/check_layout.tcl > $(FLOW_WORK)/check_layout.log 2>&1; \
	  status=$$?; grep "^CHECK" $(FLOW_WORK)/check_layout.log; exit $$status

# Synthesis and the flow through global placement, with the constraint and supply checks
# of CI; the placed DEF is the one for the early sign-off run and the layout check
$(PLACED_DEF): $(ORFS_RESULTS)/3_3_place_gp.odb
	cp $(ORFS_RESULTS)/3_3_place_gp.def $@

ci-layout: $(PLACED_DEF)
	@for mode in flow func shift; do \
	  env $$(test $$mode = flow || echo UTR_MODE=$$mode) $(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) \
	    $(OPENROAD) flow/ci_checks.tcl > $(FLOW_WORK)/ci_checks_$$mode.log 2>&1; status=$$?; \
	  grep "^CHECK" $(FLOW_WORK)/ci_checks_$$mode.log; test $$status = 0 || exit 1; \
	done
