# Equivalence of a stage netlist with the RTL, with eqcheck

EQUIV_WORK := build/equiv
EQUIV_DB ?= $(ORFS_RESULTS)/3_3_place_gp.odb
EQUIV_STAGES ?= $(FLOW_WORK)/synth/stages
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RTL ?= $(RTL_FILES)

.PHONY: equiv

# eqcheck refuses a path through a link and inputs in the folder it runs in, so it runs in the
# real path of the work folder with every input copied into in/ below it
equiv: $(EQUIV_DB) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_WORK)
	@mkdir -p $(EQUIV_WORK)/in/lib $(EQUIV_WORK)/out
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/stages
	@cp $(SLOW_LIBS) $(EQUIV_WORK)/in/lib/
	@cp tools/equiv.yaml $(EQUIV_WORK)/job.yaml

	@echo "equiv: writing the netlist of $(notdir $(EQUIV_DB))"
	@FLOW_DB=$(EQUIV_DB) FLOW_NETLIST=$(EQUIV_WORK)/in/stage.v $(PNR) flow/write_netlist.tcl \
	  > $(EQUIV_WORK)/netlist.log 2>&1 || { tail $(EQUIV_WORK)/netlist.log; exit 1; }

# Take the scan outputs off a copy, as off the reference; the job holds scan_en at 0
	@awk '/^    scan_out,$$/ { found++; next } \
	  /^ output \[7:0\] scan_out;$$/ { print " wire [7:0] scan_out;"; found++; next } { print } \
	  END { exit found != 2 }' $(EQUIV_WORK)/in/stage.v > $(EQUIV_WORK)/in/net.v \
	  || { echo "equiv: no scan_out port to take off the netlist"; exit 1; }

	@echo "equiv: writing the reference from the RTL"
	@$(SYNTH_EXE) ref --top utr $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/in/ref.findings -o $(EQUIV_WORK)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_WORK)/ref.log 2>&1 || { tail $(EQUIV_WORK)/ref.log; exit 1; }

	@echo "equiv: proving the netlist equal to the RTL"
	@cd $$(realpath $(EQUIV_WORK)) && start=$$(date +%s) && \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict:\|diagnosis:" eqcheck.out | sed 's/^.*\] //' | grep . || tail -5 eqcheck.out; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_WORK)/out/eqcheck.log"; \
	  exit $$status

# Prove the ECO revision's netlist against the same RTL
.PHONY: equiv-eco

equiv-eco:
	@$(MAKE) --no-print-directory equiv EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_WORK=build/equiv_eco

# Prove utr_b's placed netlist against utr_b's RTL, with its own synthesis stages
.PHONY: equiv-b

equiv-b:
	@$(MAKE) --no-print-directory equiv EQUIV_DB=$(B_RESULTS)/3_3_place_gp.odb EQUIV_WORK=build/equiv_b \
	  EQUIV_STAGES=build/b/synth/stages EQUIV_NETLIST=$(B_SYNTH_NETLIST) EQUIV_RTL="$(B_RTL_FILES)"
