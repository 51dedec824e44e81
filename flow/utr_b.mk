# utr_b, the all-layer stepping of the base

B_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/utr/b
B_SDC := constraints/utr_eco.sdc
B_OUTLINE := flow/outline.mk
B_SETTINGS := flow/config.mk flow/config_b.mk flow/kit.mk $(B_OUTLINE) constraints/utr.sdc $(B_SDC) flow/rc.tcl \
  tools/estimate_rules.tcl
B_REPORTS := $(FLOW_WORK)/reports_b
B_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/utr/b
ORFS_B = $(subst DESIGN_CONFIG=$(CURDIR)/flow/config.mk,DESIGN_CONFIG=$(CURDIR)/flow/config_b.mk,$(subst \
  SDC_FILE=$(abspath $(FLOW_SDC)),SDC_FILE=$(abspath $(B_SDC)),$(ORFS))) FLOW_VARIANT=b

.PHONY: b-floorplan b-place-gp b-place b-cts b-route-global b b-gds b-place-report b-route-report handoff-b \
  b-check-layout b-ci-layout b-floorplan-picture b-clock-readback

# The flow reads one constraints file, so the stepping's additions follow the base constraints in it
$(B_RESULTS)/1_2_yosys.v: $(B_SYNTH_NETLIST) constraints/utr.sdc $(B_SDC)
	@mkdir -p $(B_RESULTS)
	cmp -s $< $@ || cp $< $@
	{ cat constraints/utr.sdc; grep -v "^source" $(B_SDC); } > $(B_RESULTS)/1_2_yosys.sdc.new
	cmp -s $(B_RESULTS)/1_2_yosys.sdc.new $(B_RESULTS)/1_2_yosys.sdc \
	  && rm $(B_RESULTS)/1_2_yosys.sdc.new || mv $(B_RESULTS)/1_2_yosys.sdc.new $(B_RESULTS)/1_2_yosys.sdc

$(B_RESULTS)/1_2_yosys.sdc: $(B_RESULTS)/1_2_yosys.v ;

$(eval $(call variant_stage,1_synth,$(B_RESULTS)/1_2_yosys.v $(B_RESULTS)/1_2_yosys.sdc $(B_SETTINGS),,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,2_1_floorplan,$(B_RESULTS)/1_synth.odb $(B_SETTINGS) \
  flow/tracks.tcl flow/route_layers.tcl flow/pins.tcl flow/floorplan.tcl flow/floorplan_b.tcl flow/scan_swap.tcl,,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,2_2_floorplan_macro,$(B_RESULTS)/2_1_floorplan.odb $(B_SETTINGS) flow/macros.tcl,,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,2_3_floorplan_tapcell,$(B_RESULTS)/2_2_floorplan_macro.odb $(B_SETTINGS) flow/rows.tcl,,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,2_4_floorplan_pdn,$(B_RESULTS)/2_3_floorplan_tapcell.odb $(B_SETTINGS) flow/pdn.tcl,\
  do-2_floorplan do-2_floorplan.sdc,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,3_1_place_gp_skip_io,$(B_RESULTS)/2_4_floorplan_pdn.odb $(B_SETTINGS) \
  flow/scan_stitch.tcl flow/ties.tcl flow/trace.tcl flow/spares.tcl,,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,3_2_place_iop,$(B_RESULTS)/3_1_place_gp_skip_io.odb $(B_SETTINGS),,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,3_3_place_gp,$(B_RESULTS)/3_2_place_iop.odb $(B_SETTINGS),,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,3_4_place_resized,$(B_RESULTS)/3_3_place_gp.odb $(B_SETTINGS) \
  flow/spares.tcl,,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,3_5_place_dp,$(B_RESULTS)/3_4_place_resized.odb $(B_SETTINGS),do-3_place do-3_place.sdc,\
  $(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,4_1_cts,$(B_RESULTS)/3_5_place_dp.odb $(B_SETTINGS) flow/cts_pre.tcl \
  flow/clock_sides.tcl flow/cts_post_macros.tcl flow/cts_post.tcl flow/clock_skew.tcl flow/spares.tcl,\
  do-4_cts,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,5_1_grt,$(B_RESULTS)/4_1_cts.odb $(B_SETTINGS) flow/grt_pre_b.tcl flow/grt_pre.tcl \
  flow/spare_access.tcl flow/grt_post.tcl,,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,5_2_route,$(B_RESULTS)/5_1_grt.odb $(B_SETTINGS) tools/route_hold.tcl tools/clock_skew_eco.tcl \
  flow/scale_rules.tcl,,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,5_3_fillcell,$(B_RESULTS)/5_2_route.odb $(B_SETTINGS) flow/spare_access.tcl,\
  do-5_route do-5_route.sdc,$(B_RESULTS),$(ORFS_B),b_))
$(eval $(call variant_stage,6_1_fill,$(B_RESULTS)/5_3_fillcell.odb $(B_SETTINGS),do-6_1_fill.sdc do-6_final.sdc,\
  $(B_RESULTS),$(ORFS_B),b_))

$(B_RESULTS)/6_final.def: $(B_RESULTS)/6_1_fill.odb
	$(ORFS_B) do-6_report

$(B_RESULTS)/6_final.gds: $(B_RESULTS)/6_final.def
	$(ORFS_B) do-gds

b-floorplan: $(B_RESULTS)/2_4_floorplan_pdn.odb
b-place-gp: $(B_RESULTS)/3_3_place_gp.odb
b-place: $(B_RESULTS)/3_5_place_dp.odb
b-cts: $(B_RESULTS)/4_1_cts.odb
b-route-global: $(B_RESULTS)/5_1_grt.odb
b: $(B_RESULTS)/6_final.def
b-gds: $(B_RESULTS)/6_final.gds

# Timing at placement and after the tree, routing estimate and picture of the placed layout
B_PLACED_PICTURE ?= runs/utr_b_placed.png

b-place-report: $(B_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(B_REPORTS)
	@for stage in 3_3_place_gp 3_5_place_dp $(if $(wildcard $(B_RESULTS)/4_1_cts.odb),4_1_cts); do \
	  UTR_MODE=func FLOW_REPORTS=$(B_REPORTS) FLOW_LIBS="$(SLOW_LIBS)" FLOW_DB=$(B_RESULTS)/$$stage.odb \
	    FLOW_SDC=$(B_SDC) FLOW_RC=$(CURDIR)/flow/rc.tcl UTR_ESTIMATE_RULES=1 UTR_ESTIMATE_HOOK=$(ESTIMATE_HOOK) PLATFORM_DIR=$(KIT_DIR) \
	    $(PNR) flow/timing.tcl > $(B_REPORTS)/timing_$$stage.rpt 2>&1 \
	    || { tail $(B_REPORTS)/timing_$$stage.rpt; exit 1; }; \
	  grep "^TIMING" $(B_REPORTS)/timing_$$stage.rpt; \
	done
	FLOW_LEFS="$(COUNT_LEFS)" FLOW_LIBS="$(CELL_SLOW_LIB)" FLOW_DEF=$(B_RESULTS)/3_5_place_dp.def \
	  $(OPENROAD) flow/counts.tcl > $(B_REPORTS)/counts.log 2>&1
	@grep "^COUNTS" $(B_REPORTS)/counts.log | tee $(B_REPORTS)/counts.rpt
	FLOW_DB=$(B_RESULTS)/3_5_place_dp.odb FLOW_CONGESTION=$(B_REPORTS)/congestion.rpt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR) flow/congestion.tcl > $(B_REPORTS)/congestion.log 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(B_REPORTS)/congestion.log
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$(B_RESULTS)/3_5_place_dp.def \
	  FLOW_PICTURE=$(abspath $(B_PLACED_PICTURE)) FLOW_PICTURE_HEIGHT=400 $(OPENROAD) flow/picture.tcl 2>&1 | grep "^PICTURE"

# Timing by mode, routing and picture of the routed layout
B_ROUTED_PICTURE ?= runs/utr_b_routed.png

b-route-report: $(B_RESULTS)/6_final.def
	@mkdir -p $(B_REPORTS)
	@for mode in flow func shift; do \
	  env $$(test $$mode = flow || echo UTR_MODE=$$mode) FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" \
	    FLOW_DB=$(B_RESULTS)/6_final.odb FLOW_SPEF=$(B_RESULTS)/6_final.spef FLOW_SDC=$(B_SDC) \
	    $(PNR) flow/route_report.tcl > $(B_REPORTS)/route_$$mode.rpt 2>&1 \
	    || { tail $(B_REPORTS)/route_$$mode.rpt; exit 1; }; \
	  grep "^ROUTED\|^CLOCKS" $(B_REPORTS)/route_$$mode.rpt | grep -v "free sites\|^CLOCKS" | grep -v "^ROUTED: flow" || true; \
	done
	@grep "^ROUTED\|^CLOCKS" $(B_REPORTS)/route_flow.rpt
	@grep "violations = \|DRT-9910" $(B_LOGS)/5_2_route.log | tail -2
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$(B_RESULTS)/6_final.def \
	  FLOW_PICTURE=$(abspath $(B_ROUTED_PICTURE)) FLOW_PICTURE_HEIGHT=400 $(OPENROAD) flow/route_picture.tcl 2>&1 | grep "^PICTURE"

# Floorplan, pins, macros, chains and routing layers on the base's outline, on the detailed
# placement or on B_CHECK_LAYOUT_DEF=$(B_PLACED_DEF) in CI
B_CHECK_ENV = CHECK_LEFS="$(COUNT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(B_SDC) \
  CHECK_OUTLINE=$(B_OUTLINE) CHECK_CONFIG=flow/config.mk
B_CHECK_LAYOUT_DEF ?= $(B_RESULTS)/3_5_place_dp.def
B_PLACED_DEF := $(FLOW_WORK)/placed_b.def

$(B_RESULTS)/3_5_place_dp.def: $(B_RESULTS)/3_5_place_dp.odb ;

b-check-layout: $(B_CHECK_LAYOUT_DEF)
	@$(B_CHECK_ENV) CHECK_DEF=$< $(OPENROAD) flow/check_layout.tcl > $(FLOW_WORK)/check_layout_b.log 2>&1; \
	  status=$$?; grep "^CHECK" $(FLOW_WORK)/check_layout_b.log; exit $$status

$(B_PLACED_DEF): $(B_RESULTS)/3_3_place_gp.odb
	cp $(B_RESULTS)/3_3_place_gp.def $@

b-ci-layout: $(B_PLACED_DEF)

# Floorplan picture of the routed layout: outline, macros, spare clusters, cell density and pins
B_FLOORPLAN_PICTURE ?= runs/utr_b_floorplan.png

b-floorplan-picture: $(B_RESULTS)/6_final.def flow/floorplan_picture.py
	@FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(B_FLOORPLAN_PICTURE) FLOW_PICTURE_HEIGHT=600 \
	  $(KLAYOUT_PYTHON) flow/floorplan_picture.py

# Hand-off views, with an abstract and pin orders of its own that must equal the base's
$(eval $(call revision_views,utr_b,$(B_RESULTS),$(B_SDC),handoff-b))

B_PIN_ORDERS := $(HANDOFF)/utr_b_downconverter.pins $(HANDOFF)/utr_b_demodulator.pins

$(HANDOFF)/utr_b.lef: $(B_RESULTS)/6_final.def flow/abstract.tcl $(B_OUTLINE)
	@mkdir -p $(HANDOFF)
	@FLOW_DB=$(B_RESULTS)/6_final.odb FLOW_LEF=$@ FLOW_OUTLINE=$(B_OUTLINE) \
	  $(PNR) flow/abstract.tcl > $(HANDOFF)/utr_b.lef.log 2>&1 || { tail $(HANDOFF)/utr_b.lef.log; exit 1; }
	@$(call LABEL_VIEW,#,$@,flow/abstract.tcl,make handoff-b)
	@grep "^VIEWS" $(HANDOFF)/utr_b.lef.log

$(B_PIN_ORDERS) &: $(B_RESULTS)/6_final.def flow/pin_order.tcl $(B_OUTLINE)
	@mkdir -p $(HANDOFF)
	@FLOW_DB=$(B_RESULTS)/6_final.odb FLOW_OUTLINE=$(B_OUTLINE) FLOW_VIEWS=$(HANDOFF) FLOW_PINS_PREFIX=utr_b \
	  $(PNR) flow/pin_order.tcl > $(HANDOFF)/pins_b.log 2>&1 || { tail $(HANDOFF)/pins_b.log; exit 1; }
	@grep "^VIEWS" $(HANDOFF)/pins_b.log

handoff-b: $(call REVISION_VIEWS,utr_b) $(HANDOFF)/utr_b.lef $(B_PIN_ORDERS)

# Copy utr_b's views that the repository keeps; sign-off holds them equal to the built ones
B_COMMITTED_VIEWS := $(HANDOFF)/utr_b.lef $(B_PIN_ORDERS) \
  $(foreach view,_func.sdc _shift.sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib),$(HANDOFF)/utr_b$(view))

.PHONY: views-b

views-b: $(B_COMMITTED_VIEWS)
	@mkdir -p handoff
	cp $^ handoff/

# Clock report on a database read back from the final DEF with the LEFs, as the sign-off reads it
B_READBACK := $(HANDOFF)/utr_b_readback

$(B_READBACK)/utr_b.odb: $(B_RESULTS)/6_final.def flow/read_def.tcl
	@mkdir -p $(B_READBACK)
	@FLOW_LEFS="$(COUNT_LEFS)" FLOW_DEF=$< FLOW_DB=$@ $(PNR) flow/read_def.tcl > $(B_READBACK)/read.log 2>&1 \
	  || { tail $(B_READBACK)/read.log; exit 1; }
	@grep "^READBACK" $(B_READBACK)/read.log

$(B_READBACK)/utr_slow.spef: $(B_READBACK)/utr_b.odb flow/extract.tcl
	@FLOW_DB=$< FLOW_VIEWS=$(B_READBACK) FLOW_RULES=$(EXTRACTION_RULES) FLOW_CAPACITANCE="slow 1.12" \
	  $(PNR) flow/extract.tcl > $(B_READBACK)/spef.log 2>&1 || { tail $(B_READBACK)/spef.log; exit 1; }

$(B_READBACK)/clocks_slow.txt: $(B_READBACK)/utr_slow.spef $(B_SDC) flow/clock_insertion.tcl flow/clock_skew.tcl
	@UTR_MODE=func FLOW_LIBS="$(VIEW_LIBS_slow)" FLOW_DB=$(B_READBACK)/utr_b.odb FLOW_SDC=$(B_SDC) FLOW_SPEF=$< \
	  $(PNR) flow/clock_insertion.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	@grep "^CLOCKS" $@.log > $@

b-clock-readback: $(HANDOFF)/utr_b_clocks_slow.txt $(B_READBACK)/clocks_slow.txt
	@echo "== database of the flow"; grep "registers" $(HANDOFF)/utr_b_clocks_slow.txt
	@echo "== database read back from the DEF"; grep "registers" $(B_READBACK)/clocks_slow.txt
