REORDER_BUILD := $(BUILD)/reorder
REORDER_RTL := rtl/core/reorder.v $(filter-out rtl/core/reorder.v,$(sort $(wildcard rtl/core/reorder_*.v)))
REORDER_TB := tb/reorder/tb_reorder.v
REORDER_CHECK := tb/reorder/make_stimulus.py tb/reorder/directed.py tb/reorder/compare_model.py \
	$(wildcard model/fic_model/*.py)

.PHONY: reorder-test reorder-lint reorder-sim reorder-directed reorder-test-bad reorder-ooc reorder-setup

reorder-test: reorder-lint reorder-sim reorder-directed reorder-test-bad

# LINT
reorder-lint:
	verilator --lint-only -Wall --top-module reorder $(REORDER_RTL)
	verilator --lint-only -Wall --timing --top-module tb_reorder $(REORDER_TB) $(REORDER_RTL)

# SIMULATION
# Builds and runs follow content stamps of their sources, so a touched file
# rebuilds nothing
$(eval $(call content_stamp,reorder/sim-inputs,$(REORDER_TB) $(REORDER_RTL)))
$(eval $(call content_stamp,reorder/check-inputs,$(REORDER_CHECK)))

$(REORDER_BUILD)/tb.vvp: $(BUILD)/reorder/sim-inputs.sha
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_reorder $(REORDER_TB) $(REORDER_RTL)

# Random runs are a profile, a seed and a length; the comparison decides
REORDER_RUNS := mixed-1 burst-2 planes-3 stray-4 wrap-5 reset-6 heavy-7 all-8 burst-9 planes-10
REORDER_CYCLES := 60000

define reorder_run
$(REORDER_BUILD)/run-$(1).log: $(REORDER_BUILD)/tb.vvp $(BUILD)/reorder/check-inputs.sha
	$(PYTHON) tb/reorder/make_stimulus.py $(REORDER_BUILD)/run-$(1).stim --profile $(word 1,$(subst -, ,$(1))) \
		--seed $(word 2,$(subst -, ,$(1))) --cycles $(REORDER_CYCLES)
	vvp -n $$< +stimulus=$(REORDER_BUILD)/run-$(1).stim +dump=$(REORDER_BUILD)/run-$(1).dump > $$@.sim 2>&1
	$(PYTHON) tb/reorder/compare_model.py $(REORDER_BUILD)/run-$(1).stim $(REORDER_BUILD)/run-$(1).dump \
		> $$@.out 2>&1 || { tail -n 20 $$@.out; exit 1; }
	@echo "reorder $(1): $$$$(head -n 1 $$@.out)"
	@mv $$@.out $$@
endef
$(foreach r,$(REORDER_RUNS),$(eval $(call reorder_run,$(r))))

reorder-sim: $(REORDER_RUNS:%=$(REORDER_BUILD)/run-%.log)
	@echo "reorder: $(words $(REORDER_RUNS)) random runs matched the model"

# DIRECTED CASES
# Each case is a short stimulus with a goal the model must reach in it, so a
# case that no longer sets up its situation fails instead of passing empty.
REORDER_DIRECTED := $(shell $(PYTHON) tb/reorder/directed.py --list)

define reorder_case
$(REORDER_BUILD)/case-$(1).log: $(REORDER_BUILD)/tb.vvp $(BUILD)/reorder/check-inputs.sha
	$(PYTHON) tb/reorder/directed.py --case $(1) --write $(REORDER_BUILD)/case-$(1).stim
	vvp -n $$< +stimulus=$(REORDER_BUILD)/case-$(1).stim +dump=$(REORDER_BUILD)/case-$(1).dump > $$@.sim 2>&1
	$(PYTHON) tb/reorder/compare_model.py $(REORDER_BUILD)/case-$(1).stim $(REORDER_BUILD)/case-$(1).dump \
		> $$@.out 2>&1 || { tail -n 20 $$@.out; exit 1; }
	$(PYTHON) tb/reorder/directed.py --case $(1) --check >> $$@.out 2>&1 || { tail -n 5 $$@.out; exit 1; }
	@echo "reorder case $(1): $$$$(tail -n 1 $$@.out)"
	@mv $$@.out $$@
endef
$(foreach c,$(REORDER_DIRECTED),$(eval $(call reorder_case,$(c))))

reorder-directed: $(REORDER_DIRECTED:%=$(REORDER_BUILD)/case-%.log)
	@test -n "$(REORDER_DIRECTED)" || { echo "reorder: no directed cases listed"; exit 1; }
	@echo "reorder: $(words $(REORDER_DIRECTED)) directed cases matched the model"

# PLANTED FAULTS
# Each .sed case is applied to a copy of the RTL, and the random run named on
# its "# run:" line, or the directed case on its "# case:" line, must then
# fail the comparison.
REORDER_BAD := $(basename $(notdir $(wildcard tests/cases/reorder/*.sed)))

define reorder_bad
$(REORDER_BUILD)/bad-$(1).log: $(BUILD)/reorder/bad-$(1)-inputs.sha
	@mkdir -p $(REORDER_BUILD)/bad-$(1)
	for file in $(REORDER_RTL); do sed -f tests/cases/reorder/$(1).sed $$$$file > $(REORDER_BUILD)/bad-$(1)/$$$$(basename $$$$file); done
	@for file in $(REORDER_RTL); do cmp -s $$$$file $(REORDER_BUILD)/bad-$(1)/$$$$(basename $$$$file) || changed=1; done; \
		test -n "$$$$changed" || { echo "reorder: $(1) changes no line"; exit 1; }
	iverilog -g2012 -o $(REORDER_BUILD)/bad-$(1)/tb.vvp -s tb_reorder $(REORDER_TB) \
		$(addprefix $(REORDER_BUILD)/bad-$(1)/,$(notdir $(REORDER_RTL)))
	run=$$$$(sed -n 's/^# run: //p' tests/cases/reorder/$(1).sed); case=$$$$(sed -n 's/^# case: //p' tests/cases/reorder/$(1).sed); \
	if [ -n "$$$$case" ]; then \
		$(PYTHON) tb/reorder/directed.py --case $$$$case --write $(REORDER_BUILD)/bad-$(1)/run.stim; \
	else $(PYTHON) tb/reorder/make_stimulus.py $(REORDER_BUILD)/bad-$(1)/run.stim --profile $$$${run%-*} \
		--seed $$$${run##*-} --cycles 30000; fi
	vvp -n $(REORDER_BUILD)/bad-$(1)/tb.vvp +stimulus=$(REORDER_BUILD)/bad-$(1)/run.stim \
		+dump=$(REORDER_BUILD)/bad-$(1)/run.dump > $(REORDER_BUILD)/bad-$(1)/sim.log 2>&1
	$(PYTHON) tb/reorder/compare_model.py $(REORDER_BUILD)/bad-$(1)/run.stim $(REORDER_BUILD)/bad-$(1)/run.dump \
		> $$@.out 2>&1; status=$$$$?; tail -n 1 $$@.out; \
		if [ $$$$status -eq 1 ] && grep -q "^FAIL cycle" $$@.out; then mv $$@.out $$@; \
		else echo "reorder: planted fault $(1) was not detected"; exit 1; fi
endef
$(foreach c,$(REORDER_BAD),$(eval $(call content_stamp,reorder/bad-$(c)-inputs,\
	tests/cases/reorder/$(c).sed $(REORDER_TB) $(REORDER_RTL) $(REORDER_CHECK))))
$(foreach c,$(REORDER_BAD),$(eval $(call reorder_bad,$(c))))

reorder-test-bad: $(REORDER_BAD:%=$(REORDER_BUILD)/bad-%.log)
	@test -n "$(REORDER_BAD)" || { echo "reorder: planted faults missing in tests/cases/reorder"; exit 1; }
	@echo "reorder: $(words $(REORDER_BAD)) planted faults detected"

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
REORDER_SEEDS ?= 1 2 3

$(eval $(call content_stamp,reorder/ooc-inputs,$(REORDER_RTL) tb/reorder/reorder_ooc.v))

$(REORDER_BUILD)/reorder_ooc.json: $(BUILD)/reorder/ooc-inputs.sha
	@mkdir -p $(dir $@)
	yosys -q -l $(REORDER_BUILD)/synth.log \
		-p "read_verilog $(REORDER_RTL) tb/reorder/reorder_ooc.v" \
		-p "synth_ecp5 -top reorder_ooc -json $@" \
		-p "tee -o $(REORDER_BUILD)/stat.txt stat"
	yosys -q -p "read_verilog $(REORDER_RTL)" -p "synth_ecp5 -top reorder" \
		-p "tee -o $(REORDER_BUILD)/stat-unit.txt stat"

# Every core unit is held to 145 MHz alone, because the device has added 3.1
# to 4.3 ns to the worst path of a unit alone. Each target routes into a
# folder of its own, so a run at another target never reads these results.
REORDER_FREQ ?= 145
REORDER_ROUTE := $(REORDER_BUILD)/mhz-$(REORDER_FREQ)

$(REORDER_ROUTE)/clocks.py:
	@mkdir -p $(dir $@)
	printf 'ctx.addClock("clk", $(REORDER_FREQ))\n' > $@

# nextpnr exits non-zero when a clock misses its target but still writes the
# routed netlist; the summary below then fails the target with the figures.
$(REORDER_ROUTE)/pnr-%.json: $(REORDER_BUILD)/reorder_ooc.json $(REORDER_ROUTE)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $* \
		--json $< --pre-pack $(REORDER_ROUTE)/clocks.py --write $@ \
		--report $(REORDER_ROUTE)/report-$*.json --detailed-timing-report -l $(REORDER_ROUTE)/pnr-$*.log \
		|| test -s $@

# The summary fails below the target, so the placement is drawn first.
reorder-ooc: $(REORDER_SEEDS:%=$(REORDER_ROUTE)/pnr-%.json)
	$(PYTHON) runs/reorder-ooc/draw_placement.py $(REORDER_ROUTE)/pnr-1.json $(REORDER_ROUTE)/placement.png
	$(PYTHON) runs/reorder-ooc/summarize.py --target $(REORDER_FREQ) --route $(REORDER_ROUTE) \
		$(REORDER_BUILD) $(REORDER_SEEDS)

# SETUP BY ENDPOINT
# nextpnr reports one critical path, so every endpoint of each routed seed is
# timed from its SDF by the setup report of the device flow, which also
# checks its arrivals against nextpnr's. The option to allow a failed clock
# only lets the SDF writer finish when the clock misses. The period is cut to
# whole picoseconds, as nextpnr holds it.
$(REORDER_ROUTE)/routed-%.sdf: $(REORDER_ROUTE)/pnr-%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< --no-pack --no-place --no-route \
		--timing-allow-fail --sdf $@.new -q -l $(REORDER_ROUTE)/sdf-$*.log
	mv $@.new $@

reorder-setup: $(REORDER_SEEDS:%=$(REORDER_ROUTE)/routed-%.sdf)
	@status=0; for seed in $(REORDER_SEEDS); do \
	  $(PYTHON) scripts/check_setup.py --clock clk --period-ns $$(awk 'BEGIN { printf "%.3f", int(1000000 / $(REORDER_FREQ)) / 1000 }') \
	    --cell-timing $(TRELLIS_DB)/ECP5/timing/speed_8/cells.json --worst 200 \
	    --report $(REORDER_ROUTE)/report-$$seed.json $(REORDER_ROUTE)/pnr-$$seed.json \
	    $(REORDER_ROUTE)/routed-$$seed.sdf > $(REORDER_ROUTE)/setup-$$seed.txt || status=1; \
	  echo "seed $$seed: $$(grep -E '^(MISS|PASS clk|FAIL against|PASS against)' $(REORDER_ROUTE)/setup-$$seed.txt | cut -c1-160 | tr '\n' ' ')"; \
	done; exit $$status
