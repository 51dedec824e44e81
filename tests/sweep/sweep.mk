# Register answers swept across a core reset

# Sources of the sweep: . for rtl/ and tb/, build/meco/src or build/b/src for a patched copy
SWEEP_SOURCE ?= .
SWEEP_RULE ?=
SWEEP_THREADS ?= 2

.PHONY: sweep sweep-fault

sweep: $(if $(filter build/meco/src%,$(SWEEP_SOURCE)),meco-src) $(if $(filter build/b/src%,$(SWEEP_SOURCE)),b-src)
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/run.sh $(if $(SWEEP_RULE),--rule $(SWEEP_RULE)) $(SWEEP_SOURCE)

# Hold the metal-only revision to utr_b's rule, which its answers around a core reset break
sweep-fault: meco-src
	@SIM_THREADS=$(SWEEP_THREADS) tests/sweep/run.sh --rule truthful --expect-rule-failure build/meco/src
