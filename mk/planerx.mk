PLANERX_BUILD := $(BUILD)/planerx
PLANERX_RTL := rtl/rx/plane_sync.v rtl/rx/plane_fifo.v rtl/rx/plane_rx.v
PLANERX_TB := tb/rx/tb_plane_rx.v tb/rx/lane_model.v

# The shared ECC encoder once it is in the tree, the bench stub until then
ifneq ($(wildcard rtl/ecc/hsiao_encode.v),)
PLANERX_ENCODER := rtl/ecc/hsiao_encode.v
else
PLANERX_ENCODER := $(PLANERX_BUILD)/hsiao_encode.v
endif

.PHONY: planerx-test planerx-lint planerx-sim planerx-test-bad planerx-ooc planerx-ooc-probe \
	planerx-restart planerx-restart-bad planerx-fifo-bad

planerx-test: planerx-lint planerx-sim planerx-test-bad planerx-restart planerx-restart-bad planerx-fifo-bad

# LINT
planerx-lint: $(PLANERX_ENCODER)
	verilator --lint-only -Wall --top-module plane_rx $(PLANERX_RTL) $(PLANERX_ENCODER)
	verilator --lint-only -Wall --top-module plane_fifo rtl/rx/plane_fifo.v rtl/rx/plane_sync.v
	verilator --lint-only -Wall --top-module plane_monitor rtl/core/plane_monitor.v rtl/io/rx_clock_restart.v

# VECTORS
# Builds and runs follow content stamps of their sources, so a touched file
# rebuilds nothing. The bench stub of the encoder is a product and stays out
# of the stamps.
PLANERX_ENCODER_SOURCE := $(filter-out $(PLANERX_BUILD)/%,$(PLANERX_ENCODER))
PLANERX_ENCODER_PRODUCT := $(filter $(PLANERX_BUILD)/%,$(PLANERX_ENCODER))

$(eval $(call content_stamp,planerx/vector-inputs,tb/rx/gen_frames.py))
$(eval $(call content_stamp,planerx/sim-inputs,$(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER_SOURCE)))

$(PLANERX_BUILD)/hsiao_encode.v: $(BUILD)/planerx/vector-inputs.sha
	@mkdir -p $(dir $@)
	@echo "planerx: rtl/ecc/hsiao_encode.v not found, using the bench stub"
	$(PYTHON) tb/rx/gen_frames.py --stub $@

$(PLANERX_BUILD)/traffic/count.txt: $(BUILD)/planerx/vector-inputs.sha
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) --frames 400 --errors 0.08 --seed 3

$(PLANERX_BUILD)/loss/count.txt: $(BUILD)/planerx/vector-inputs.sha
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) --frames 400 --errors 0.05 --seed 4 --loss

$(PLANERX_BUILD)/long/count.txt: $(BUILD)/planerx/vector-inputs.sha
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) --frames 900 --idle 0.05 --seed 6

$(PLANERX_BUILD)/clean/count.txt: $(BUILD)/planerx/vector-inputs.sha
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) --frames 300 --idle 0.05 --seed 5

# SIMULATION
$(PLANERX_BUILD)/tb.vvp: $(BUILD)/planerx/sim-inputs.sha $(PLANERX_ENCODER_PRODUCT)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_plane_rx $(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER)

PLANERX_CASE5 := $(addprefix case5-,0 1 2 3 4 5 6 7 8)
PLANERX_RUNS := traffic loss rxreset corereset narrow narrow23 $(PLANERX_CASE5)

PLANERX_ARGS_traffic := traffic +scenario=traffic +seed=11
PLANERX_ARGS_loss := loss +scenario=loss +seed=12
PLANERX_ARGS_rxreset := clean +scenario=rxreset +seed=13
PLANERX_ARGS_corereset := long +scenario=corereset +seed=14
# A sampler window of 480 ps leaves an eye of about 19 taps, under the limit,
# and one of 430 ps an eye of 23 taps, under the limit but over the earlier 21
PLANERX_ARGS_narrow := clean +scenario=narrow +setup_ps=480 +seed=31
PLANERX_ARGS_narrow23 := clean +scenario=narrow +setup_ps=430 +seed=32
$(foreach w,0 1 2 3 4 5 6 7 8,$(eval PLANERX_ARGS_case5-$(w) := clean +scenario=case5 +word=$(w) +seed=2$(w)))

# A run passes only on its PASS line; the log is kept either way
define planerx_run
$(PLANERX_BUILD)/run-$(1).log: $(PLANERX_BUILD)/tb.vvp $(PLANERX_BUILD)/$(firstword $(2))/count.txt
	vvp -n $$< +vectors=$(PLANERX_BUILD)/$(firstword $(2)) $(wordlist 2,99,$(2)) > $$@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $$@.out | tail -n 3
	@grep -q '^PASS' $$@.out && mv $$@.out $$@
endef
$(foreach r,$(PLANERX_RUNS),$(eval $(call planerx_run,$(r),$(PLANERX_ARGS_$(r)))))

planerx-sim: $(PLANERX_RUNS:%=$(PLANERX_BUILD)/run-%.log)
	@passed=$$(cat $^ | grep -c '^PASS'); echo "planerx: $$passed passed, $$(( $(words $(PLANERX_RUNS)) - passed )) failed"

# Planted faults from tests/cases: each must make the bench fail
PLANERX_BAD := $(basename $(notdir $(wildcard tests/cases/planerx/*.args)))

define planerx_bad
$(PLANERX_BUILD)/bad-$(1).log: $(PLANERX_BUILD)/tb.vvp $(BUILD)/planerx/bad-$(1)-inputs.sha \
		$(PLANERX_BUILD)/traffic/count.txt $(PLANERX_BUILD)/clean/count.txt
	set -- $$$$(cat tests/cases/planerx/$(1).args); vectors=$$$$1; shift; \
		vvp -n $$< +vectors=$(PLANERX_BUILD)/$$$$vectors "$$$$@" > $$@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $$@.out | head -n 3
	@if grep -q '^FAIL' $$@.out; then mv $$@.out $$@; \
		else echo "planerx: planted fault $(1) was not detected"; exit 1; fi
endef
$(foreach c,$(PLANERX_BAD),$(eval $(call content_stamp,planerx/bad-$(c)-inputs,tests/cases/planerx/$(c).args)))
$(foreach c,$(PLANERX_BAD),$(eval $(call planerx_bad,$(c))))

planerx-test-bad: $(PLANERX_BAD:%=$(PLANERX_BUILD)/bad-%.log) $(PLANERX_BUILD)/bad-eye-limit-low.log \
		$(PLANERX_BUILD)/bad-eye-limit-21.log
	@test -n "$(PLANERX_BAD)" || { echo "planerx: no planted faults in tests/cases"; exit 1; }
	@echo "planerx: $(words $(PLANERX_BAD)) planted faults detected"

# Planted faults in the FIFO, each a sed script on plane_fifo.v. Its "# run:"
# line gives the vectors and arguments, and its "# expect:" line the check
# that must report the fault.
PLANERX_FIFO_BAD := $(basename $(notdir $(wildcard tests/cases/planerx/fifo-*.sed)))

define planerx_fifo_bad
$(PLANERX_BUILD)/bad-$(1).log: $(BUILD)/planerx/bad-$(1)-inputs.sha $(PLANERX_ENCODER_PRODUCT) \
		$(PLANERX_BUILD)/clean/count.txt $(PLANERX_BUILD)/long/count.txt
	@mkdir -p $(PLANERX_BUILD)/bad-$(1)
	sed -f tests/cases/planerx/$(1).sed rtl/rx/plane_fifo.v > $(PLANERX_BUILD)/bad-$(1)/plane_fifo.v
	@if cmp -s rtl/rx/plane_fifo.v $(PLANERX_BUILD)/bad-$(1)/plane_fifo.v; then \
		echo "planerx: $(1) changed nothing"; exit 1; fi
	iverilog -g2012 -o $(PLANERX_BUILD)/bad-$(1)/tb.vvp -s tb_plane_rx \
		$(filter-out rtl/rx/plane_fifo.v,$(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER)) \
		$(PLANERX_BUILD)/bad-$(1)/plane_fifo.v
	set -- $$$$(sed -n 's/^# run: //p' tests/cases/planerx/$(1).sed); vectors=$$$$1; shift; \
		vvp -n $(PLANERX_BUILD)/bad-$(1)/tb.vvp +vectors=$(PLANERX_BUILD)/$$$$vectors "$$$$@" > $$@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $$@.out | head -n 3
	@expect="$$$$(sed -n 's/^# expect: //p' tests/cases/planerx/$(1).sed)"; \
		if [ -n "$$$$expect" ] && grep -q '^FAIL' $$@.out && grep '^ERROR' $$@.out | grep -qF "$$$$expect"; then \
			mv $$@.out $$@; \
		else echo "planerx: planted fault $(1) was not reported by \"$$$$expect\""; exit 1; fi
endef
$(foreach c,$(PLANERX_FIFO_BAD),$(eval $(call content_stamp,planerx/bad-$(c)-inputs,\
	tests/cases/planerx/$(c).sed $(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER_SOURCE))))
$(foreach c,$(PLANERX_FIFO_BAD),$(eval $(call planerx_fifo_bad,$(c))))

planerx-fifo-bad: $(PLANERX_FIFO_BAD:%=$(PLANERX_BUILD)/bad-%.log)
	@test -n "$(PLANERX_FIFO_BAD)" || { echo "planerx: no planted FIFO faults in tests/cases"; exit 1; }
	@echo "planerx: $(words $(PLANERX_FIFO_BAD)) planted FIFO faults detected"

# LOCK RULE
# Runs of three and four frames with a bad CRC, a bad sync word or both, each
# run followed by good or idle frames. The training dwell times are shortened
# as in the top-level bench, which leaves the lock rule itself unchanged.
PLANERX_LOCKRULE := good*40,crc*3,good*12,crc,sync,both,good*12,crc*4,idle*3,good*12,crc,sync,both,crc,idle*3,good*20
PLANERX_SHORT := -Ptb_plane_rx.SETTLE_CYCLES=8 -Ptb_plane_rx.WINDOW_CYCLES=40 -Ptb_plane_rx.MAX_FAILS=6

.PHONY: planerx-lockrule

$(PLANERX_BUILD)/lockrule/count.txt: $(BUILD)/planerx/vector-inputs.sha
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) --pattern '$(PLANERX_LOCKRULE)' --seed 8

$(PLANERX_BUILD)/tb-short.vvp: $(BUILD)/planerx/sim-inputs.sha $(PLANERX_ENCODER_PRODUCT)
	@mkdir -p $(dir $@)
	iverilog -g2012 $(PLANERX_SHORT) -o $@ -s tb_plane_rx $(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER)

planerx-lockrule: $(PLANERX_BUILD)/tb-short.vvp $(PLANERX_BUILD)/lockrule/count.txt
	@start=$$(date +%s); vvp -n $< +vectors=$(PLANERX_BUILD)/lockrule +scenario=lockrule +seed=42 \
		> $(PLANERX_BUILD)/run-lockrule.log 2>&1; echo "planerx: lockrule ran $$(( $$(date +%s) - start )) s"
	@grep -E '^(ERROR|PASS|FAIL|lockrule: [0-9]+ (bad|losses))' $(PLANERX_BUILD)/run-lockrule.log
	@grep -q '^PASS lockrule$$' $(PLANERX_BUILD)/run-lockrule.log && ! grep -qE '^(ERROR|FAIL)' $(PLANERX_BUILD)/run-lockrule.log

# CLOCK RESTART
# A divider plane and a PLL plane through start-up and a stopped clock, with
# the ECP5 clock models
PLANERX_RESTART_RTL := rtl/core/plane_monitor.v rtl/io/rx_clock_divider.v rtl/io/rx_clock_pll.v \
	rtl/io/reset_sync.v $(PLANERX_RTL) $(PLANERX_ENCODER)
PLANERX_RESTART_MODELS := tb/ecp5/ECLKSYNCB.v tb/ecp5/CLKDIVF.v tb/ecp5/EHXPLLL.v
PLANERX_RESTART_ARGS := +pll_lock_ns=1000
PLANERX_RESTART_SOURCES := tb/rx/tb_clock_restart.v $(filter-out $(PLANERX_BUILD)/%,$(PLANERX_RESTART_RTL)) \
	$(PLANERX_RESTART_MODELS)

$(eval $(call content_stamp,planerx/restart-inputs,rtl/io/rx_clock_restart.v $(PLANERX_RESTART_SOURCES)))

$(PLANERX_BUILD)/restart.vvp: $(BUILD)/planerx/restart-inputs.sha $(PLANERX_ENCODER_PRODUCT)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_clock_restart tb/rx/tb_clock_restart.v rtl/io/rx_clock_restart.v \
		$(PLANERX_RESTART_RTL) $(PLANERX_RESTART_MODELS)

$(PLANERX_BUILD)/run-restart.log: $(PLANERX_BUILD)/restart.vvp
	vvp -n $< $(PLANERX_RESTART_ARGS) > $@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $@.out | head -n 5
	@grep -q '^PASS' $@.out && mv $@.out $@

planerx-restart: $(PLANERX_BUILD)/run-restart.log

# Planted faults in the restart sequence, each a sed script on rx_clock_restart.v
PLANERX_RESTART_BAD := $(basename $(notdir $(wildcard tests/cases/planerx/restart-*.sed)))

define planerx_restart_bad
$(PLANERX_BUILD)/bad-$(1).log: $(BUILD)/planerx/bad-$(1)-inputs.sha $(PLANERX_ENCODER_PRODUCT)
	@mkdir -p $(PLANERX_BUILD)/bad-$(1)
	sed -f tests/cases/planerx/$(1).sed rtl/io/rx_clock_restart.v > $(PLANERX_BUILD)/bad-$(1)/rx_clock_restart.v
	@if cmp -s rtl/io/rx_clock_restart.v $(PLANERX_BUILD)/bad-$(1)/rx_clock_restart.v; then \
		echo "planerx: $(1) changed nothing"; exit 1; fi
	iverilog -g2012 -o $(PLANERX_BUILD)/bad-$(1)/restart.vvp -s tb_clock_restart tb/rx/tb_clock_restart.v \
		$(PLANERX_BUILD)/bad-$(1)/rx_clock_restart.v $(PLANERX_RESTART_RTL) $(PLANERX_RESTART_MODELS)
	vvp -n $(PLANERX_BUILD)/bad-$(1)/restart.vvp $(PLANERX_RESTART_ARGS) > $$@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $$@.out | head -n 3
	@if grep -q '^FAIL' $$@.out; then mv $$@.out $$@; \
		else echo "planerx: planted fault $(1) was not detected"; exit 1; fi
endef
$(foreach c,$(PLANERX_RESTART_BAD),$(eval $(call content_stamp,planerx/bad-$(c)-inputs,\
	tests/cases/planerx/$(c).sed rtl/io/rx_clock_restart.v $(PLANERX_RESTART_SOURCES))))
$(foreach c,$(PLANERX_RESTART_BAD),$(eval $(call planerx_restart_bad,$(c))))

# The training eye limit lowered to its earlier 8 taps: the narrow case must fail
$(PLANERX_BUILD)/bad-eye-limit-low.log: $(BUILD)/planerx/sim-inputs.sha $(PLANERX_ENCODER_PRODUCT) $(PLANERX_BUILD)/clean/count.txt
	@mkdir -p $(PLANERX_BUILD)/bad-eye-limit-low
	sed 's/MIN_EYE = 26 /MIN_EYE = 8  /' rtl/rx/plane_rx.v > $(PLANERX_BUILD)/bad-eye-limit-low/plane_rx.v
	@if cmp -s rtl/rx/plane_rx.v $(PLANERX_BUILD)/bad-eye-limit-low/plane_rx.v; then \
		echo "planerx: eye-limit-low changed nothing"; exit 1; fi
	iverilog -g2012 -o $(PLANERX_BUILD)/bad-eye-limit-low/tb.vvp -s tb_plane_rx \
		$(filter-out rtl/rx/plane_rx.v,$(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER)) \
		$(PLANERX_BUILD)/bad-eye-limit-low/plane_rx.v
	vvp -n $(PLANERX_BUILD)/bad-eye-limit-low/tb.vvp +vectors=$(PLANERX_BUILD)/clean \
		$(wordlist 2,99,$(PLANERX_ARGS_narrow)) > $@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $@.out | head -n 3
	@if grep -q '^FAIL' $@.out; then mv $@.out $@; \
		else echo "planerx: planted fault eye-limit-low was not detected"; exit 1; fi

# The limit back at the 21 taps it had while the PLL drove the edge clock of a
# PLL plane: the 23-tap case must fail
$(PLANERX_BUILD)/bad-eye-limit-21.log: $(BUILD)/planerx/sim-inputs.sha $(PLANERX_ENCODER_PRODUCT) $(PLANERX_BUILD)/clean/count.txt
	@mkdir -p $(PLANERX_BUILD)/bad-eye-limit-21
	sed 's/MIN_EYE = 26 /MIN_EYE = 21 /' rtl/rx/plane_rx.v > $(PLANERX_BUILD)/bad-eye-limit-21/plane_rx.v
	@if cmp -s rtl/rx/plane_rx.v $(PLANERX_BUILD)/bad-eye-limit-21/plane_rx.v; then \
		echo "planerx: eye-limit-21 changed nothing"; exit 1; fi
	iverilog -g2012 -o $(PLANERX_BUILD)/bad-eye-limit-21/tb.vvp -s tb_plane_rx \
		$(filter-out rtl/rx/plane_rx.v,$(PLANERX_TB) $(PLANERX_RTL) $(PLANERX_ENCODER)) \
		$(PLANERX_BUILD)/bad-eye-limit-21/plane_rx.v
	vvp -n $(PLANERX_BUILD)/bad-eye-limit-21/tb.vvp +vectors=$(PLANERX_BUILD)/clean \
		$(wordlist 2,99,$(PLANERX_ARGS_narrow23)) > $@.out 2>&1 || true
	@grep -E '^(ERROR|PASS|FAIL)' $@.out | head -n 3
	@if grep -q '^FAIL' $@.out; then mv $@.out $@; \
		else echo "planerx: planted fault eye-limit-21 was not detected"; exit 1; fi

planerx-restart-bad: $(PLANERX_RESTART_BAD:%=$(PLANERX_BUILD)/bad-%.log)
	@test -n "$(PLANERX_RESTART_BAD)" || { echo "planerx: no planted restart faults in tests/cases"; exit 1; }
	@echo "planerx: $(words $(PLANERX_RESTART_BAD)) planted restart faults detected"

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
PLANERX_SEEDS := 1 2 3

# The plane's error counts in core come along, since they time on core_clk
PLANERX_OOC_RTL := $(PLANERX_RTL) rtl/core/plane_counts.v $(PLANERX_ENCODER)

$(eval $(call content_stamp,planerx/ooc-inputs,$(PLANERX_OOC_RTL) tb/rx/plane_ooc.v))

$(PLANERX_BUILD)/plane_ooc.json: $(BUILD)/planerx/ooc-inputs.sha
	@mkdir -p $(dir $@)
	yosys -q -l $(PLANERX_BUILD)/synth.log \
		-p "read_verilog $(PLANERX_OOC_RTL) tb/rx/plane_ooc.v" \
		-p "synth_ecp5 -top plane_ooc -json $@" \
		-p "tee -o $(PLANERX_BUILD)/stat.txt stat"

# rx is held to 200 MHz and core to 120 MHz, a third over 150 and 90 MHz
$(PLANERX_BUILD)/clocks.py:
	@mkdir -p $(dir $@)
	printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("core_clk", 120)\n' > $@

# nextpnr exits non-zero on a missed clock, so the log is the product and
# planerx-ooc reads the verdict from it
$(PLANERX_BUILD)/pnr-%.log: $(PLANERX_BUILD)/plane_ooc.json $(PLANERX_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $* \
		--json $< --pre-pack $(PLANERX_BUILD)/clocks.py --write $(PLANERX_BUILD)/pnr-$*.json \
		--report $(PLANERX_BUILD)/report-$*.json > $@.out 2>&1 || true
	mv $@.out $@

planerx-ooc: $(PLANERX_SEEDS:%=$(PLANERX_BUILD)/pnr-%.log)
	$(PYTHON) tb/rx/draw_placement.py $(PLANERX_BUILD)/pnr-1.json $(PLANERX_BUILD)/placement.png
	@grep -A12 'Number of cells' $(PLANERX_BUILD)/stat.txt | tail -n 8
	@status=0; for seed in $(PLANERX_SEEDS); do \
		lines=$$(grep -E 'Max frequency for clock' $(PLANERX_BUILD)/pnr-$$seed.log | tail -n 2); \
		echo "seed $$seed:"; echo "$$lines"; \
		test $$(echo "$$lines" | grep -c 'PASS at') -eq 2 || status=1; \
	done; test $$status -eq 0 || { echo "planerx: a clock missed its target"; exit 1; }

# The same run with rx at 250 MHz, as a proxy for the spread of the full
# device. It reports the figures and judges only that every seed finished.
PLANERX_PROBE_MHZ := 250

$(PLANERX_BUILD)/probe/clocks.py:
	@mkdir -p $(dir $@)
	printf 'ctx.addClock("rx_clk", $(PLANERX_PROBE_MHZ))\nctx.addClock("core_clk", 120)\n' > $@

$(PLANERX_BUILD)/probe/pnr-%.log: $(PLANERX_BUILD)/plane_ooc.json $(PLANERX_BUILD)/probe/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $* \
		--json $< --pre-pack $(PLANERX_BUILD)/probe/clocks.py --write $(PLANERX_BUILD)/probe/pnr-$*.json \
		--report $(PLANERX_BUILD)/probe/report-$*.json > $@.out 2>&1 || true
	mv $@.out $@

planerx-ooc-probe: $(PLANERX_SEEDS:%=$(PLANERX_BUILD)/probe/pnr-%.log)
	@status=0; for seed in $(PLANERX_SEEDS); do \
		lines=$$(grep -E 'Max frequency for clock' $(PLANERX_BUILD)/probe/pnr-$$seed.log | tail -n 2); \
		echo "seed $$seed:"; echo "$$lines"; \
		test $$(echo "$$lines" | grep -c 'at') -eq 2 || status=1; \
	done; test $$status -eq 0 || { echo "planerx: a probe run did not finish"; exit 1; }
