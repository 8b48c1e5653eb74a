COUNTS_BUILD := $(BUILD)/counts
COUNTS_RTL := rtl/io/reset_sync.v rtl/rx/plane_sync.v rtl/rx/plane_fifo.v rtl/core/plane_counts.v \
	rtl/core/qspi_slave.v rtl/core/regs.v
COUNTS_TB := tb/rx/tb_error_counts.v tb/rx/counts_model.v tb/top/qspi_master.v
COUNTS_SEEDS := 1 2 3 4

# Every variable without a reset starts from a random value, drawn again for
# each seed by +verilator+rand+reset+2
COUNTS_VERILATOR := verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 --top-module tb_error_counts
COUNTS_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(1)

# Wall-clock limit of one run in seconds, beside the bench's own time-out
COUNTS_LIMIT := 120

.PHONY: counts-test counts-lint counts-four-state counts-sim counts-bad counts-stop-after-commit

counts-test: counts-lint counts-four-state counts-sim

# LINT
counts-lint:
	verilator --lint-only -Wall --top-module plane_counts rtl/core/plane_counts.v
	verilator --lint-only -Wall --top-module plane_fifo rtl/rx/plane_fifo.v rtl/rx/plane_sync.v

# FOUR-STATE RUN
# Icarus starts every register at X, and the bench fails on an unknown on the
# count path after the first reset. The short case: power-up, errors, two rx
# soft resets, a PLL plane clock stop and a register reset with the clock stopped.
$(COUNTS_BUILD)/tb.vvp: $(COUNTS_TB) $(COUNTS_RTL)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_error_counts $(COUNTS_TB) $(COUNTS_RTL)

$(COUNTS_BUILD)/four-state.log: $(COUNTS_BUILD)/tb.vvp
	timeout $(COUNTS_LIMIT) vvp -n $< +case=short > $@.out 2>&1 || true
	@grep -E '^(PASS|FAIL)|ERROR' $@.out | head -n 5
	@grep -q '^PASS' $@.out && mv $@.out $@

counts-four-state: $(COUNTS_BUILD)/four-state.log

# SEEDS
# The full case without its long phase on four seeds, each with its own
# power-up values, and the long phase alone (70,000 frames with an error of
# every kind, then an rx reset and a clock stop) on a fifth
$(COUNTS_BUILD)/vl/tb_error_counts: $(COUNTS_TB) $(COUNTS_RTL)
	@mkdir -p $(dir $@)
	$(COUNTS_VERILATOR) --Mdir $(dir $@) -o tb_error_counts $(COUNTS_TB) $(COUNTS_RTL) > $(COUNTS_BUILD)/vl.log 2>&1 || \
		{ grep -m 5 '%Error' $(COUNTS_BUILD)/vl.log; exit 1; }

COUNTS_RUNS := $(COUNTS_SEEDS:%=seed-%) long
$(foreach seed,$(COUNTS_SEEDS),$(eval COUNTS_ARGS_seed-$(seed) := +long=0 +seed=$(seed) $(call COUNTS_RANDOM,$(seed))))
COUNTS_ARGS_long := +case=long +seed=5 $(call COUNTS_RANDOM,5)

$(COUNTS_BUILD)/run-%.log: $(COUNTS_BUILD)/vl/tb_error_counts
	timeout $(COUNTS_LIMIT) $< $(COUNTS_ARGS_$*) > $@.out 2>&1 || true
	@grep -E '^(PASS|FAIL)|ERROR' $@.out | head -n 5
	@grep -q '^PASS' $@.out && mv $@.out $@

counts-sim: $(COUNTS_RUNS:%=$(COUNTS_BUILD)/run-%.log)
	@for run in $(COUNTS_RUNS); do sed -n '/^steps/,/^discards beside/p' $(COUNTS_BUILD)/run-$$run.log | \
		sed "s/^/$$run: /"; done

# The plane clock stopped in the rx cycle after a commit, in Icarus so that it
# shares no product with counts-test. The cell is lost without a count (known
# issue 37), so this run fails.
$(COUNTS_BUILD)/commit/tb.vvp: $(COUNTS_TB) $(COUNTS_RTL)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_error_counts $(COUNTS_TB) $(COUNTS_RTL)

counts-stop-after-commit: $(COUNTS_BUILD)/commit/tb.vvp
	timeout $(COUNTS_LIMIT) vvp -n $< +case=stop_after_commit > $(COUNTS_BUILD)/stop-after-commit.log 2>&1 || true
	@grep -E '^(PASS|FAIL)|ERROR' $(COUNTS_BUILD)/stop-after-commit.log | head -n 6
	@grep -q '^PASS' $(COUNTS_BUILD)/stop-after-commit.log

# PLANTED FAULTS
# Each sed script under tests/cases/counts names the RTL file it changes
# ("# file:"), the simulator and case that must catch it ("# run:") and the
# text of the first error ("# expect:"). A run stops at its first error.
COUNTS_BAD := $(basename $(notdir $(wildcard tests/cases/counts/*.sed)))

define counts_bad
$(COUNTS_BUILD)/bad-$(1).log: tests/cases/counts/$(1).sed $(COUNTS_TB) $(COUNTS_RTL)
	@mkdir -p $(COUNTS_BUILD)/bad-$(1)
	@file=$$$$(sed -n 's/^# file: //p' $$<); test -n "$$$$file" || { echo "counts: $(1) names no file"; exit 1; }; \
		sed -f $$< $$$$file > $(COUNTS_BUILD)/bad-$(1)/$$$$(basename $$$$file); \
		if cmp -s $$$$file $(COUNTS_BUILD)/bad-$(1)/$$$$(basename $$$$file); then \
			echo "counts: $(1) changed nothing"; exit 1; fi; \
		rtl="$$$$(echo $(COUNTS_RTL) | tr ' ' '\n' | grep -vx $$$$file) $(COUNTS_BUILD)/bad-$(1)/$$$$(basename $$$$file)"; \
		set -- $$$$(sed -n 's/^# run: //p' $$<); simulator=$$$$1; shift; \
		case $$$$simulator in \
		icarus) iverilog -g2012 -o $(COUNTS_BUILD)/bad-$(1)/tb.vvp -s tb_error_counts $(COUNTS_TB) $$$$rtl && \
			timeout $(COUNTS_LIMIT) vvp -n $(COUNTS_BUILD)/bad-$(1)/tb.vvp +stop_at_error "$$$$@" > $$@.out 2>&1 ;; \
		verilator) $(COUNTS_VERILATOR) --Mdir $(COUNTS_BUILD)/bad-$(1)/vl -o tb $(COUNTS_TB) $$$$rtl \
				> $(COUNTS_BUILD)/bad-$(1)/vl.log 2>&1 && \
			timeout $(COUNTS_LIMIT) $(COUNTS_BUILD)/bad-$(1)/vl/tb +stop_at_error $(call COUNTS_RANDOM,1) "$$$$@" \
				> $$@.out 2>&1 ;; \
		*) echo "counts: $(1) names no simulator"; exit 1 ;; \
		esac; true
	@grep -m 1 ERROR $$@.out || true
	@expect="$$$$(sed -n 's/^# expect: //p' $$<)"; \
		if [ -n "$$$$expect" ] && grep -q '^FAIL' $$@.out && grep -m 1 ERROR $$@.out | grep -qF "$$$$expect"; then \
			mv $$@.out $$@; \
		else echo "counts: planted fault $(1) was not reported by \"$$$$expect\""; exit 1; fi
endef
$(foreach c,$(COUNTS_BAD),$(eval $(call counts_bad,$(c))))

counts-bad: $(COUNTS_BAD:%=$(COUNTS_BUILD)/bad-%.log)
	@test -n "$(COUNTS_BAD)" || { echo "counts: no planted faults in tests/cases/counts"; exit 1; }
	@echo "counts: $(words $(COUNTS_BAD)) planted faults detected"
