# EVERY RESULT FROM COMMITTED FILES
# make results rebuilds every figure that runs/ and the README quote, from a
# clean checkout, and keeps going past a failed step so that one miss does not
# hide the others. It ends with a list of the steps that failed. The strict
# make pnr-seeds is left out while core misses its clock, since it would stop
# at the same routed result as the recording runs with an error.
#
# The simulations, the units out of context and the full device run side by
# side, each in a build folder of its own (the suite synthesizes the whole
# design too, so the device steps must not share its folder). Each part
# writes its own log beside the step logs, and the step lines are listed at
# the end. The parts take about 2.5, 1.5 and 1 hours side by side.

RESULTS_SEEDS ?= 1 2 3 4
RESULTS_LOG := $(BUILD)/results

.PHONY: results results-device results-units results-sim

results:
	@mkdir -p $(RESULTS_LOG)
	@rm -f $(RESULTS_LOG)/failed
	@$(MAKE) --no-print-directory results-sim RESULTS_LOG=$(RESULTS_LOG) > $(RESULTS_LOG)/part-sim.log 2>&1 & \
	 $(MAKE) --no-print-directory BUILD=$(BUILD)/results-units RESULTS_LOG=$(RESULTS_LOG) results-units \
	   > $(RESULTS_LOG)/part-units.log 2>&1 & \
	 $(MAKE) --no-print-directory BUILD=$(BUILD)/results-device RESULTS_LOG=$(RESULTS_LOG) results-device \
	   > $(RESULTS_LOG)/part-device.log 2>&1 & \
	 wait
	@grep -h -E '^(ok|FAIL) ' $(RESULTS_LOG)/part-sim.log $(RESULTS_LOG)/part-units.log $(RESULTS_LOG)/part-device.log
	@for part in sim units device; do \
	  grep -q -E '^(ok|FAIL) ' $(RESULTS_LOG)/part-$$part.log || { echo "FAIL part $$part listed no step" | tee -a $(RESULTS_LOG)/failed; }; \
	done
	@if [ -s $(RESULTS_LOG)/failed ]; then echo "results: failed steps:"; cat $(RESULTS_LOG)/failed; exit 1; fi
	@echo "results: every step passed"

define results_step
	@$(MAKE) $(1) > $(RESULTS_LOG)/$(2).log 2>&1 && echo "ok   $(2)" || { echo "FAIL $(2)" | tee -a $(RESULTS_LOG)/failed; }
endef

# SIMULATION AND MODELS
results-sim:
	@mkdir -p $(RESULTS_LOG)
	$(call results_step,test,suite)
	$(call results_step,model,model)
	$(call results_step,top-long top-ecc,top-long)
	$(call results_step,-k top-planes,top-planes)
	$(call results_step,-k -j3 top-rates top-rates-bad,top-rates)
	$(call results_step,coverage coverage-top,coverage)
	$(call results_step,four-state,four-state)
	$(call results_step,netlist-smoke,netlist-smoke)

# UNITS OUT OF CONTEXT
results-units:
	@mkdir -p $(RESULTS_LOG)
	$(call results_step,ring,ring)
	$(call results_step,admit-ooc,admit-ooc)
	$(call results_step,cellbank-ooc,cellbank-ooc)
	$(call results_step,cellbank-memory-ooc,cellbank-memory-ooc)
	$(call results_step,planerx-ooc,planerx-ooc)
	$(call results_step,queues-ooc,queues-ooc)
	$(call results_step,regs-ooc,regs-ooc)
	$(call results_step,reorder-ooc,reorder-ooc)
	$(call results_step,txside-ooc,txside-ooc)

# FULL DEVICE
# The seeds run side by side in one make process, since nextpnr uses one
# core. The static timing checks of each seed then run side by side too.
results-device:
	@mkdir -p $(RESULTS_LOG)
	$(call results_step,synth pack,synth)
	$(call results_step,-k -j$(words $(RESULTS_SEEDS)) $(foreach s,$(RESULTS_SEEDS),$(FLOW_DIR)/record$(s)/fic_top.bit),records)
	@for seed in $(RESULTS_SEEDS); do \
	  ( $(MAKE) sta-sdf hold crossings clock-insertion edge-clocks STA_RECORD=$$seed > $(RESULTS_LOG)/sta$$seed.log 2>&1 \
	      && echo "ok   sta$$seed" || { echo "FAIL sta$$seed" | tee -a $(RESULTS_LOG)/failed; } ) & \
	done; wait
	$(PYTHON) scripts/summarize_pnr.py $(foreach s,$(RESULTS_SEEDS),$(s)=$(FLOW_DIR)/record$(s)/nextpnr.log) \
	  > $(RESULTS_LOG)/pnr-summary.md || echo "FAIL pnr-summary" | tee -a $(RESULTS_LOG)/failed
