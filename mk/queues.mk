QUEUES_BUILD := $(BUILD)/queues
QUEUES_RTL := rtl/core/class_queues.v rtl/core/class_queues_scheduler.v rtl/core/class_queues_search.v rtl/core/class_queues_next_ram.v
QUEUES_TB := tb/queues/tb_class_queues.v

.PHONY: queues-test queues-lint queues-sim queues-test-bad queues-ooc

queues-test: queues-lint queues-sim queues-test-bad

# LINT
queues-lint:
	verilator --lint-only -Wall --top-module class_queues $(QUEUES_RTL)
	verilator --lint-only -Wall --timing --top-module tb_class_queues $(QUEUES_TB) $(QUEUES_RTL)

# SIMULATION
# Builds and runs follow content stamps of their sources, so a touched file
# rebuilds nothing
$(eval $(call content_stamp,queues/sim-inputs,$(QUEUES_TB) $(QUEUES_RTL)))
$(eval $(call content_stamp,queues/check-inputs,tb/queues/compare_model.py $(wildcard model/fic_model/*.py)))

$(QUEUES_BUILD)/tb.vvp: $(BUILD)/queues/sim-inputs.sha
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_class_queues $(QUEUES_TB) $(QUEUES_RTL)

# Each run is a seed and a length; the comparison decides the result
QUEUES_RUNS := mixed-1 mixed-2 mixed-3 long-4 reset-5 full-6 holds-7 holds-8
QUEUES_ARGS_mixed-1 := +seed=1 +cycles=60000
QUEUES_ARGS_mixed-2 := +seed=2 +cycles=60000
QUEUES_ARGS_mixed-3 := +seed=3 +cycles=60000
QUEUES_ARGS_long-4 := +seed=4 +cycles=400000
QUEUES_ARGS_reset-5 := +seed=5 +cycles=60000 +resets=6
QUEUES_ARGS_full-6 := +seed=6 +cycles=60000 +full=1
QUEUES_ARGS_holds-7 := +seed=7 +cycles=60000 +holds=1
QUEUES_ARGS_holds-8 := +seed=8 +cycles=60000 +holds=1 +resets=3

define queues_run
$(QUEUES_BUILD)/run-$(1).log: $(QUEUES_BUILD)/tb.vvp $(BUILD)/queues/check-inputs.sha
	vvp -n $$< +dump=$(QUEUES_BUILD)/run-$(1).dump $(QUEUES_ARGS_$(1)) > $$@.sim 2>&1
	$(PYTHON) tb/queues/compare_model.py $(QUEUES_BUILD)/run-$(1).dump > $$@.out 2>&1 || { tail -n 20 $$@.out; exit 1; }
	@tail -n 1 $$@.out
	@mv $$@.out $$@
endef
$(foreach r,$(QUEUES_RUNS),$(eval $(call queues_run,$(r))))

queues-sim: $(QUEUES_RUNS:%=$(QUEUES_BUILD)/run-%.log)
	@echo "queues: $(words $(QUEUES_RUNS)) runs matched the model"

# PLANTED FAULTS
# A .sed case is applied to a copy of the RTL and a .dump case is a recorded
# run with one planted error; each must make the comparison fail with the
# check named on its first line.
QUEUES_BAD_SED := $(basename $(notdir $(wildcard tests/cases/queues/*.sed)))
QUEUES_BAD_DUMP := $(basename $(notdir $(wildcard tests/cases/queues/*.dump)))

define queues_bad_sed
$(QUEUES_BUILD)/bad-$(1).log: $(BUILD)/queues/bad-$(1)-inputs.sha
	@mkdir -p $(QUEUES_BUILD)/bad-$(1)
	for file in $(QUEUES_RTL); do sed -f tests/cases/queues/$(1).sed $$$$file > $(QUEUES_BUILD)/bad-$(1)/$$$$(basename $$$$file); done
	@for file in $(QUEUES_RTL); do cmp -s $$$$file $(QUEUES_BUILD)/bad-$(1)/$$$$(basename $$$$file) || changed=1; done; \
		test -n "$$$$changed" || { echo "queues: $(1) changes no line"; exit 1; }
	iverilog -g2012 -o $(QUEUES_BUILD)/bad-$(1)/tb.vvp -s tb_class_queues $(QUEUES_TB) \
		$(addprefix $(QUEUES_BUILD)/bad-$(1)/,$(notdir $(QUEUES_RTL)))
	vvp -n $(QUEUES_BUILD)/bad-$(1)/tb.vvp +dump=$(QUEUES_BUILD)/bad-$(1)/run.dump +seed=1 +cycles=30000 \
		$$$$(sed -n 's/^# args: //p' tests/cases/queues/$(1).sed) > $(QUEUES_BUILD)/bad-$(1)/sim.log 2>&1
	$(PYTHON) tb/queues/compare_model.py $(QUEUES_BUILD)/bad-$(1)/run.dump > $$@.out 2>&1; \
		status=$$$$?; expect=$$$$(sed -n 's/^# expect: //p' tests/cases/queues/$(1).sed); tail -n 3 $$@.out; \
		if [ $$$$status -ne 0 ] && grep -q "^FAIL.*$$$$expect" $$@.out; then mv $$@.out $$@; \
		else echo "queues: planted fault $(1) was not detected as $$$$expect"; exit 1; fi
endef
$(foreach c,$(QUEUES_BAD_SED),$(eval $(call content_stamp,queues/bad-$(c)-inputs,\
	tests/cases/queues/$(c).sed $(QUEUES_TB) $(QUEUES_RTL) tb/queues/compare_model.py)))
$(foreach c,$(QUEUES_BAD_SED),$(eval $(call queues_bad_sed,$(c))))

define queues_bad_dump
$(QUEUES_BUILD)/bad-$(1).log: $(BUILD)/queues/bad-$(1)-inputs.sha
	@mkdir -p $(QUEUES_BUILD)
	$(PYTHON) tb/queues/compare_model.py tests/cases/queues/$(1).dump > $$@.out 2>&1; \
		status=$$$$?; expect=$$$$(sed -n 's/^# expect: //p' tests/cases/queues/$(1).dump); tail -n 3 $$@.out; \
		if [ $$$$status -ne 0 ] && grep -q "^FAIL.*$$$$expect" $$@.out; then mv $$@.out $$@; \
		else echo "queues: planted error $(1) was not detected as $$$$expect"; exit 1; fi
endef
$(foreach c,$(QUEUES_BAD_DUMP),$(eval $(call content_stamp,queues/bad-$(c)-inputs,\
	tests/cases/queues/$(c).dump tb/queues/compare_model.py)))
$(foreach c,$(QUEUES_BAD_DUMP),$(eval $(call queues_bad_dump,$(c))))

queues-test-bad: $(addprefix $(QUEUES_BUILD)/bad-,$(addsuffix .log,$(QUEUES_BAD_SED) $(QUEUES_BAD_DUMP)))
	@test -n "$(QUEUES_BAD_SED)" -a -n "$(QUEUES_BAD_DUMP)" || { echo "queues: planted cases missing in tests/cases/queues"; exit 1; }
	@echo "queues: $(words $(QUEUES_BAD_SED) $(QUEUES_BAD_DUMP)) planted faults detected"

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
QUEUES_SEEDS := 1 2 3

$(eval $(call content_stamp,queues/ooc-inputs,$(QUEUES_RTL) tb/queues/class_queues_ooc.v))

$(QUEUES_BUILD)/class_queues_ooc.json: $(BUILD)/queues/ooc-inputs.sha
	@mkdir -p $(dir $@)
	yosys -q -l $(QUEUES_BUILD)/synth.log \
		-p "read_verilog $(QUEUES_RTL) tb/queues/class_queues_ooc.v" \
		-p "synth_ecp5 -top class_queues_ooc -json $@" \
		-p "tee -o $(QUEUES_BUILD)/stat.txt stat"

# core is held to 120 MHz, a third over 90 MHz. The clock file is rewritten
# only when QUEUES_OOC_MHZ changes, so a new figure reroutes every seed.
QUEUES_OOC_MHZ ?= 120

$(QUEUES_BUILD)/clocks.py: FORCE
	@mkdir -p $(dir $@)
	@printf 'ctx.addClock("clk", $(QUEUES_OOC_MHZ))\n' > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(QUEUES_BUILD)/pnr-%.json: $(QUEUES_BUILD)/class_queues_ooc.json $(QUEUES_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $* \
		--json $< --pre-pack $(QUEUES_BUILD)/clocks.py --write $@ \
		--report $(QUEUES_BUILD)/report-$*.json -l $(QUEUES_BUILD)/pnr-$*.log

# nextpnr writes its JSON even when the clock misses, so the routed line of
# every log is judged again here, or a second make would pass a missed seed.
queues-ooc: $(QUEUES_SEEDS:%=$(QUEUES_BUILD)/pnr-%.json)
	$(PYTHON) tb/queues/draw_placement.py $(QUEUES_BUILD)/pnr-1.json $(QUEUES_BUILD)/placement.png
	@status=0; for seed in $(QUEUES_SEEDS); do \
		line=$$(grep -E 'Max frequency for clock' $(QUEUES_BUILD)/pnr-$$seed.log | tail -n 1); \
		echo "seed $$seed: $$line"; \
		echo "$$line" | grep -q 'PASS at' || status=1; \
	done; test $$status -eq 0 || { echo "queues-ooc: a seed missed its clock"; exit 1; }
