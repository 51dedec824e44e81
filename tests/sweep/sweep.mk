# Register answers swept across a core reset

# Sources of the sweep: . for rtl/ and tb/, build/meco/src or build/b/src for a patched copy
SWEEP_SOURCE ?= .
SWEEP_RULE ?=
SWEEP_THREADS ?= 2

.PHONY: sweep sweep-fault release-sweep release-sweep-fault

sweep: $(if $(filter build/meco/src%,$(SWEEP_SOURCE)),meco-src) $(if $(filter build/b/src%,$(SWEEP_SOURCE)),b-src)
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/run.sh $(if $(SWEEP_RULE),--rule $(SWEEP_RULE)) $(SWEEP_SOURCE)

# Hold the metal-only revision to utr_b's rule, which its answers around a core reset break
sweep-fault: meco-src
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/run.sh --rule truthful --expect-rule-failure build/meco/src

# THRESHOLD writes swept across the release of a short core reset, and the fault that it must catch:
# the request arm set by the core reset, applied to a copy of rtl/
release-sweep: $(if $(filter build/meco/src%,$(SWEEP_SOURCE)),meco-src) $(if $(filter build/b/src%,$(SWEEP_SOURCE)),b-src)
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/release.sh $(SWEEP_SOURCE)

release-sweep-fault:
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/release.sh --fault tests/cases/armed_reset_fault.patch .
