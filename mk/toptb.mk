# TOP-LEVEL TESTBENCH: LOOPBACK OF THE PIECES, SMOKE AND LONG RUNS OF fic_top

TOPTB_BUILD := $(BUILD)/toptb
TOPTB_MODELS := $(filter-out tb/ecp5/tb_%,$(sort $(wildcard tb/ecp5/*.v)))
TOPTB_PIECES := tb/top/fabric.v tb/top/plane_tx.v tb/top/scoreboard.v tb/top/line_rx.v tb/top/qspi_master.v
TOPTB_INCLUDES := tb/top/cell_format.vh tb/top/registers.vh
TOPTB_RTL := rtl/fic_top.v $(sort $(wildcard rtl/io/*.v rtl/core/*.v rtl/rx/*.v rtl/tx/*.v rtl/ecc/*.v rtl/stub/*.v))
TOPTB_MEMORY := $(wildcard tb/cellbank/DP16KD.v) $(shell yosys-config --datdir)/ecp5/common_sim.vh
TOPTB_LOOP_RTL := $(sort $(wildcard rtl/io/*.v)) rtl/rx/plane_sync.v rtl/rx/plane_fifo.v rtl/rx/plane_rx.v \
	rtl/tx/pause_tx.v rtl/tx/line_tx.v rtl/tx/line_crc32.v rtl/ecc/hsiao_encode.v rtl/core/regs.v rtl/core/qspi_slave.v
# Unique initial values leave every variable at zero unless a run asks for
# random ones with +verilator+rand+reset+2.
TOPTB_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -Itb/top

.PHONY: toptb-binary toptb-test toptb-models toptb-loopback toptb-loopback-verilator toptb-bad top-smoke top-long top-ecc \
	top-order-bad

toptb-test: toptb-models toptb-loopback toptb-bad top-compare-bad top-order-bad

# ECP5 MODELS
# The delay sweep must find clean taps and failing taps, and a narrower eye on data than on idle
$(TOPTB_BUILD)/models.vvp: tb/ecp5/tb_ecp5_window.v $(TOPTB_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_ecp5_window $^

toptb-models: $(TOPTB_BUILD)/models.vvp
	vvp -n $< > $(TOPTB_BUILD)/models.log 2>&1 || true
	@grep -E '^(INFO|PASS|FAIL)' $(TOPTB_BUILD)/models.log
	@grep -q '^PASS' $(TOPTB_BUILD)/models.log && ! grep -q '^FAIL' $(TOPTB_BUILD)/models.log

# LOOPBACK
# Fabric planes through the models into the plane receivers, pause frames back
# to the fabric, the line framer into the line receiver, and the host port on
# the register block.
TOPTB_LOOP_SOURCES := tb/top/tb_loopback.v $(TOPTB_PIECES) $(TOPTB_MODELS) $(TOPTB_LOOP_RTL)

$(TOPTB_BUILD)/loopback.vvp: $(TOPTB_LOOP_SOURCES) $(TOPTB_INCLUDES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -DSCOREBOARD=tb_loopback.board -DLINE_SCOREBOARD=tb_loopback.line_board -Itb/top \
		-o $@ -s tb_loopback $(TOPTB_LOOP_SOURCES)

toptb-loopback: $(TOPTB_BUILD)/loopback.vvp
	vvp -n $< > $(TOPTB_BUILD)/loopback.log 2>&1 || true
	@grep -E '^(INFO|PASS|FAIL|ERROR)' $(TOPTB_BUILD)/loopback.log | head -n 40
	@grep -q '^PASS loopback' $(TOPTB_BUILD)/loopback.log && ! grep -q '^FAIL' $(TOPTB_BUILD)/loopback.log

$(TOPTB_BUILD)/vl_loopback/tb_loopback: $(TOPTB_LOOP_SOURCES) $(TOPTB_INCLUDES)
	@mkdir -p $(dir $@)
	$(TOPTB_VERILATOR) --top-module tb_loopback -DSCOREBOARD=tb_loopback.board -DLINE_SCOREBOARD=tb_loopback.line_board \
		--Mdir $(dir $@) -o tb_loopback $(TOPTB_LOOP_SOURCES) > $(TOPTB_BUILD)/vl_loopback.log 2>&1

toptb-loopback-verilator: $(TOPTB_BUILD)/vl_loopback/tb_loopback
	$< +cells=2000 > $(TOPTB_BUILD)/loopback-verilator.log 2>&1 || true
	@grep -E '^(INFO|PASS|FAIL|ERROR)' $(TOPTB_BUILD)/loopback-verilator.log | head -n 40
	@grep -q '^PASS loopback' $(TOPTB_BUILD)/loopback-verilator.log && ! grep -q '^FAIL' $(TOPTB_BUILD)/loopback-verilator.log

# Planted faults from tests/cases/top: each must make the loopback fail
TOPTB_BAD := $(basename $(notdir $(wildcard tests/cases/top/*.args)))

define toptb_bad
$(TOPTB_BUILD)/bad-$(1).log: $(TOPTB_BUILD)/vl_loopback/tb_loopback tests/cases/top/$(1).args
	$$< $$$$(cat tests/cases/top/$(1).args) > $$@.out 2>&1 || true
	@grep -E '^(PASS|FAIL)' $$@.out | head -n 3
	@if grep -q '^FAIL' $$@.out; then mv $$@.out $$@; \
		else echo "toptb: planted fault $(1) was not detected"; exit 1; fi
endef
$(foreach c,$(TOPTB_BAD),$(eval $(call toptb_bad,$(c))))

toptb-bad: $(TOPTB_BAD:%=$(TOPTB_BUILD)/bad-%.log)
	@test -n "$(TOPTB_BAD)" || { echo "toptb: no planted faults in tests/cases/top"; exit 1; }
	@echo "toptb: $(words $(TOPTB_BAD)) planted faults detected"

# FULL DEVICE
# The smoke and long runs use Verilator; Icarus is kept for a short bring-up
# run. Each run passes only with its PASS line, no FAIL line, and every
# recorded core segment equal to the reference model.
TOPTB_TOP_SOURCES := tb/top/tb_fic_top.v tb/top/trace_recorder.v tb/top/memory_order_check.v $(TOPTB_PIECES) \
	$(TOPTB_MODELS) $(TOPTB_MEMORY) $(TOPTB_RTL)
# Line cells go through the bench, which books the cell sent with an
# uncorrectable word before the scoreboard sees the others.
TOPTB_TOP_DEFINES := -DNO_INCLUDES -DSCOREBOARD=tb_fic_top.board -DLINE_SCOREBOARD=tb_fic_top

TOPTB_LONG := oversub fullrate burst3 r2

.PHONY: top-smoke-icarus top-compare-bad $(TOPTB_LONG:%=top-long-%)

# Several suite rows run this bench at once, so each build goes to a folder
# of its own and only the finished binary is renamed into place. A run that
# already started keeps the file it opened.
$(TOPTB_BUILD)/vl_top/tb_fic_top: $(TOPTB_TOP_SOURCES) $(TOPTB_INCLUDES)
	@mkdir -p $(dir $@)
	@scratch=$$(mktemp -d $(TOPTB_BUILD)/vl_top.XXXXXX); \
	  $(TOPTB_VERILATOR) --top-module tb_fic_top $(TOPTB_TOP_DEFINES) \
		--Mdir $$scratch -o tb_fic_top $(TOPTB_TOP_SOURCES) > $$scratch.log 2>&1 || \
		{ grep -m 5 '%Error' $$scratch.log; echo "FAIL top: bench does not build against fic_top"; exit 1; }; \
	  mv $$scratch/tb_fic_top $@.$$$$ && mv $@.$$$$ $@ && mv $$scratch.log $(TOPTB_BUILD)/vl_top.log && rm -rf $$scratch

$(TOPTB_BUILD)/top.vvp: $(TOPTB_TOP_SOURCES) $(TOPTB_INCLUDES)
	@mkdir -p $(dir $@)
	@iverilog -g2012 $(TOPTB_TOP_DEFINES) -Itb/top -o $@ -s tb_fic_top $(TOPTB_TOP_SOURCES) \
		> $(TOPTB_BUILD)/top-build.log 2>&1 || \
		{ grep -m 5 -i error $(TOPTB_BUILD)/top-build.log; echo "FAIL top-smoke-icarus: bench does not build against fic_top"; exit 1; }

# One run: simulator, test name and, where a test runs more than once, the
# name of the run; then the verdict from its log and the model
define toptb_run
	@rm -f $(TOPTB_BUILD)/$(or $(3),$(2)).*
	@start=$$(date +%s); $(1) +test=$(2) +trace=$(TOPTB_BUILD)/$(or $(3),$(2)) > $(TOPTB_BUILD)/$(or $(3),$(2)).log 2>&1; \
	  echo "INFO $(or $(3),$(2)): simulator exit $$?, $$(( $$(date +%s) - start )) s"
	@grep -E '^(INFO|PASS|FAIL|ERROR|RATE)' $(TOPTB_BUILD)/$(or $(3),$(2)).log | grep -v '^INFO class' | head -n 60
	@status=0; \
	  if grep -q '^PASS $(2)$$' $(TOPTB_BUILD)/$(or $(3),$(2)).log && \
	    ! grep -qE '^(FAIL|ERROR)' $(TOPTB_BUILD)/$(or $(3),$(2)).log; \
	  then :; else echo "FAIL top $(or $(3),$(2)): see $(TOPTB_BUILD)/$(or $(3),$(2)).log"; status=1; fi; \
	  PYTHON=$(PYTHON) tb/top/compare_trace.sh $(TOPTB_BUILD)/$(or $(3),$(2)) "top $(or $(3),$(2))" || status=1; \
	  exit $$status
endef

# the bench that the top-level cases share, built once ahead of them in the suite
toptb-binary: $(TOPTB_BUILD)/vl_top/tb_fic_top

top-smoke: $(TOPTB_BUILD)/vl_top/tb_fic_top
	$(call toptb_run,$<,smoke)

# Stored words damaged in two banks: counters, last addresses, interrupt and frame type
top-ecc: $(TOPTB_BUILD)/vl_top/tb_fic_top
	$(call toptb_run,$<,ecc)

top-smoke-icarus: $(TOPTB_BUILD)/top.vvp
	$(call toptb_run,vvp -n $<,bringup)

top-long: $(TOPTB_LONG:%=top-long-%)

$(foreach t,$(TOPTB_LONG),$(eval top-long-$(t): $(TOPTB_BUILD)/vl_top/tb_fic_top ; $$(call toptb_run,$$<,$(t))))

# Planted RTL faults from tests/cases/top: each sed script changes a copy of
# rtl, and the smoke run against the copy must fail with the message its
# case names. A full Verilator build per case, so it is kept out of toptb-test.
TOPTB_SMOKE_BAD := $(basename $(notdir $(wildcard tests/cases/top/*.sed)))
TOPTB_BENCH_SOURCES := $(filter-out rtl/%,$(TOPTB_TOP_SOURCES))
TOPTB_COPY_RTL = $(patsubst rtl/%,$(1)/rtl/%,$(filter rtl/%,$(TOPTB_TOP_SOURCES)))

.PHONY: top-smoke-bad
top-smoke-bad:
	@test -n "$(TOPTB_SMOKE_BAD)" || { echo "toptb: no planted RTL faults in tests/cases/top"; exit 1; }
	@status=0; for name in $(TOPTB_SMOKE_BAD); do \
	  case=tests/cases/top/$$name.sed; copy=$(TOPTB_BUILD)/mutants/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; sed -i -f $$case $$(find $$copy/rtl -name '*.v'); \
	  if diff -rq rtl $$copy/rtl > /dev/null; then echo "FAIL $$name: the case changes nothing"; status=1; continue; fi; \
	  if ! $(TOPTB_VERILATOR) --top-module tb_fic_top -DNO_INCLUDES -DSCOREBOARD=tb_fic_top.board \
	      --Mdir $$copy/vl -o tb_fic_top $(TOPTB_BENCH_SOURCES) $(call TOPTB_COPY_RTL,$$copy) > $$copy/build.log 2>&1; then \
	    echo "FAIL $$name: bench does not build"; status=1; continue; fi; \
	  $$copy/vl/tb_fic_top +test=smoke +trace=$$copy/smoke > $$copy/smoke.log 2>&1; \
	  if grep -q '^PASS smoke$$' $$copy/smoke.log && ! grep -qE '^(FAIL|ERROR)' $$copy/smoke.log; then \
	    echo "FAIL $$name: smoke passed"; status=1; \
	  elif grep -qF -- "$$expect" $$copy/smoke.log; then \
	    echo "ok   $$name: smoke failed ($$expect)"; \
	  else \
	    echo "FAIL $$name: smoke failed without '$$expect'"; tail -n 5 $$copy/smoke.log; status=1; \
	  fi; \
	done; exit $$status

# The comparison must fail on a planted pointer, on a segment the run did not
# close, and on a run that recorded nothing.
top-compare-bad:
	@rm -rf $(TOPTB_BUILD)/compare-bad && mkdir -p $(TOPTB_BUILD)/compare-bad
	@cp tests/cases/top/compare-* $(TOPTB_BUILD)/compare-bad/
	@for case in compare-pointer compare-cut compare-none; do \
	  if PYTHON=$(PYTHON) tb/top/compare_trace.sh $(TOPTB_BUILD)/compare-bad/$$case $$case; then \
	    echo "toptb: planted comparison fault $$case was not detected"; exit 1; fi; \
	done
	@echo "toptb: 3 planted comparison faults detected"

# The memory order checker must report each order fault planted from
# tests/cases/top/order-*.plusargs, in the short bring-up run.
TOPTB_ORDER_BAD := $(basename $(notdir $(wildcard tests/cases/top/order-*.plusargs)))

top-order-bad: $(TOPTB_BUILD)/vl_top/tb_fic_top
	@test -n "$(TOPTB_ORDER_BAD)" || { echo "toptb: no planted order faults in tests/cases/top"; exit 1; }
	@for case in $(TOPTB_ORDER_BAD); do \
	  $< +test=bringup $$(cat tests/cases/top/$$case.plusargs) > $(TOPTB_BUILD)/bad-$$case.log 2>&1; \
	  grep -m 3 '^FAIL memory order' $(TOPTB_BUILD)/bad-$$case.log || \
	    { echo "toptb: planted order fault $$case was not detected"; exit 1; }; \
	done
	@echo "toptb: $(words $(TOPTB_ORDER_BAD)) planted order faults detected"

# PLANE LOSS, RESETS, REORDER DISCARDS AND ADMISSION LIMITS
# Clock stops of a PLL plane and a divider plane, twice, around a core reset,
# under an open gap and while a plane waits for a target; late, duplicate and
# beyond-window cells with a source restart; every reset alone in mid-traffic,
# and a core reset in the cycle after a bank read (readreset).
# Register writes against a pool above P (r8, r12), two departures of one
# class in consecutive cycles (r11) and a tx reset with a lossless class one
# cell below its limit (r14). Each run takes up to about three minutes of
# Verilator, so run them side by side with make -k -j3 top-planes.
TOPTB_PLANES := pllstop stoptwice stopreset stopwait stoptarget discards resets readreset r8 r11 r12 r14

.PHONY: top-planes top-planes-bad top-order-rtl-bad $(TOPTB_PLANES:%=top-planes-%)

top-planes: $(TOPTB_PLANES:%=top-planes-%)

$(foreach t,$(TOPTB_PLANES),$(eval top-planes-$(t): $(TOPTB_BUILD)/vl_top/tb_fic_top ; $$(call toptb_run,$$<,$(t))))

# Planted RTL faults: each sed script names the case it runs and the message
# that case must fail with. Arguments: the case folder and the prefix of its
# copies under mutants.
define toptb_rtl_faults
	@test -n "$(wildcard $(1)/*.sed)" || { echo "toptb: no planted faults in $(1)"; exit 1; }
	@status=0; for case in $(wildcard $(1)/*.sed); do \
	  name=$$(basename $$case .sed); copy=$(TOPTB_BUILD)/mutants/$(2)-$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); run=$$(sed -n 's/^# test: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; sed -i -f $$case $$(find $$copy/rtl -name '*.v'); \
	  if diff -rq rtl $$copy/rtl > /dev/null; then echo "FAIL $$name: the case changes nothing"; status=1; continue; fi; \
	  if ! $(TOPTB_VERILATOR) --top-module tb_fic_top $(TOPTB_TOP_DEFINES) \
	      --Mdir $$copy/vl -o tb_fic_top $(TOPTB_BENCH_SOURCES) $(call TOPTB_COPY_RTL,$$copy) > $$copy/build.log 2>&1; then \
	    echo "FAIL $$name: bench does not build"; status=1; continue; fi; \
	  $$copy/vl/tb_fic_top +test=$$run +trace=$$copy/$$run > $$copy/$$run.log 2>&1; \
	  if grep -q "^PASS $$run\$$" $$copy/$$run.log && ! grep -qE '^(FAIL|ERROR)' $$copy/$$run.log; then \
	    echo "FAIL $$name: $$run passed"; status=1; \
	  elif grep -qF -- "$$expect" $$copy/$$run.log; then \
	    echo "ok   $$name: $$run failed ($$expect)"; \
	  else \
	    echo "FAIL $$name: $$run failed without '$$expect'"; tail -n 5 $$copy/$$run.log; status=1; \
	  fi; \
	done; exit $$status
endef

top-planes-bad:
	$(call toptb_rtl_faults,tests/cases/top/planes,planes)

# RTL faults for the memory order checker, each in the run that reaches it
top-order-rtl-bad:
	$(call toptb_rtl_faults,tests/cases/top/order,order)

# FAIRNESS CAPS
# A heavy and a light source in one capped class under twofold
# oversubscription, lossy with SOURCE_USE read over the host port
# (caps-lossy) and lossless (caps-lossless); P lowered below pool use with
# an empty capped lossy and lossless class (r20, review finding R20); a cap
# set, raised, lowered and turned off in mid-traffic around a core reset
# (caps-write). Each takes one to two minutes of Verilator, so run them side
# by side with make -k -j3 top-caps. Two cases run apart: caps-off-shift
# writes k with the cap off, which must start no hold, and resetkeep checks
# G, H and P through a core reset with a cap on, which fails on a known
# disagreement.
TOPTB_CAPS := caps-lossy caps-lossless r20 caps-write
TOPTB_CAPS_ALL := $(TOPTB_CAPS) caps-off-shift resetkeep

.PHONY: top-caps $(TOPTB_CAPS_ALL:%=top-caps-%)

top-caps: $(TOPTB_CAPS:%=top-caps-%)

$(foreach t,$(TOPTB_CAPS_ALL),$(eval top-caps-$(t): $(TOPTB_BUILD)/vl_top/tb_fic_top ; $$(call toptb_run,$$<,$(t))))

# PIN CASES
# Four bad frames of every kind on plane 2, after three that must not take it
# down (lockrule); 12 tx soft resets walked through the positions that a host
# write can give them in the line frame, with lossless classes at the line
# rate (txphases); writes of G, H and P during a core soft reset
# (resetwrite); and the plane error counts after a power-up with every
# register at a random value, one run per seed (zerocounts). Each takes up to
# about a minute of Verilator, so run them side by side with
# make -k -j3 top-pins.
# Seeds 2 and 4 are kept because on them a status copy left at its power-up
# value gave thousands of phantom errors (planes 0 and 1), where seeds 1, 3,
# 5 and 6 gave none.
TOPTB_PINS := lockrule txphases resetwrite
TOPTB_ZERO_SEEDS := 2 4

.PHONY: top-pins $(TOPTB_PINS:%=top-%) $(TOPTB_ZERO_SEEDS:%=top-zerocounts-%)

top-pins: $(TOPTB_PINS:%=top-%) $(TOPTB_ZERO_SEEDS:%=top-zerocounts-%)

$(foreach t,$(TOPTB_PINS),$(eval top-$(t): $(TOPTB_BUILD)/vl_top/tb_fic_top ; $$(call toptb_run,$$<,$(t))))

$(foreach n,$(TOPTB_ZERO_SEEDS),$(eval top-zerocounts-$(n): $(TOPTB_BUILD)/vl_top/tb_fic_top ; \
	$$(call toptb_run,$$< +verilator+rand+reset+2 +verilator+seed+$(n),zerocounts,zerocounts-$(n))))

# CAP CHECK FAULTS
# Planted faults from tests/cases/top/caps: a sed script changes a copy of
# rtl, a plusargs file forces a fault into the bench as built. Each file
# names the case it runs and one or more messages, and the case must fail
# with every one of them. The model comparison is run too and its lines
# join the log, so a message can name it. Run them side by side with
# make -j3 top-caps-bad.
TOPTB_CAPS_BAD_FILES := $(wildcard tests/cases/top/caps/*.sed tests/cases/top/caps/*.plusargs)
TOPTB_CAPS_BAD := $(basename $(notdir $(TOPTB_CAPS_BAD_FILES)))

define toptb_caps_bad
.PHONY: top-caps-bad-$(1)
top-caps-bad-$(1): $(TOPTB_BUILD)/vl_top/tb_fic_top $(2)
	@file=$(2); copy=$(TOPTB_BUILD)/mutants/caps-$(1); binary=$$<; plusargs=; \
	  run=$$$$(sed -n 's/^# test: //p' $$$$file); \
	  rm -rf $$$$copy; mkdir -p $$$$copy; sed -n 's/^# expect: //p' $$$$file > $$$$copy/expects; \
	  if [ -z "$$$$run" ] || [ ! -s $$$$copy/expects ]; then \
	    echo "FAIL $(1): the case names no test or no message"; exit 1; fi; \
	  case $$$$file in \
	    *.sed) \
	      cp -r rtl $$$$copy/; sed -i -f $$$$file $$$$(find $$$$copy/rtl -name '*.v'); \
	      if diff -rq rtl $$$$copy/rtl > /dev/null; then echo "FAIL $(1): the case changes nothing"; exit 1; fi; \
	      $(TOPTB_VERILATOR) --top-module tb_fic_top $(TOPTB_TOP_DEFINES) --Mdir $$$$copy/vl -o tb_fic_top \
	        $(TOPTB_BENCH_SOURCES) $(call TOPTB_COPY_RTL,$$$$copy) > $$$$copy/build.log 2>&1 || \
	        { echo "FAIL $(1): bench does not build"; exit 1; }; \
	      binary=$$$$copy/vl/tb_fic_top;; \
	    *) plusargs=$$$$(grep -v '^#' $$$$file);; \
	  esac; \
	  log=$$$$copy/$$$$run.log; start=$$$$(date +%s); \
	  $$$$binary +test=$$$$run +trace=$$$$copy/$$$$run $$$$plusargs > $$$$log 2>&1; \
	  PYTHON=$(PYTHON) tb/top/compare_trace.sh $$$$copy/$$$$run "top $$$$run" >> $$$$log 2>&1; \
	  took=$$$$(( $$$$(date +%s) - start )); \
	  if grep -q "^PASS $$$$run\$$$$" $$$$log && ! grep -qE '^(FAIL|ERROR)' $$$$log; then \
	    echo "FAIL $(1): $$$$run passed ($$$$took s)"; exit 1; fi; \
	  status=0; \
	  while read -r expect; do \
	    if grep -qF -- "$$$$expect" $$$$log; then echo "ok   $(1): $$$$run failed with '$$$$expect'"; \
	    else echo "FAIL $(1): $$$$run failed without '$$$$expect'"; status=1; fi; \
	  done < $$$$copy/expects; \
	  test $$$$status -eq 0 || grep -m 5 '^FAIL' $$$$log; \
	  echo "INFO $(1): $$$$run ran $$$$took s"; exit $$$$status
endef
$(foreach f,$(TOPTB_CAPS_BAD_FILES),$(eval $(call toptb_caps_bad,$(basename $(notdir $(f))),$(f))))

.PHONY: top-caps-bad
top-caps-bad: $(TOPTB_CAPS_BAD:%=top-caps-bad-%)
	@test -n "$(TOPTB_CAPS_BAD)" || { echo "toptb: no planted faults in tests/cases/top/caps"; exit 1; }
	@echo "toptb: $(words $(TOPTB_CAPS_BAD)) planted cap check faults detected"

# RATES AT THE PINS
# Cells accepted from the four planes and sent on the line over 1 ms of
# twofold oversubscription, each against the specification's rate less one
# frame per plane and one on the line. About 2 ms of simulated time, some
# five minutes of Verilator, so it runs under make results and not in CI.
.PHONY: top-rates top-rates-bad

top-rates: $(TOPTB_BUILD)/vl_top/tb_fic_top
	$(call toptb_run,$<,rates)
	@test $$(grep -cE '^RATE (fabric_in|line_out) ' $(TOPTB_BUILD)/rates.log) -eq 2 || \
	  { echo "FAIL top rates: a rate was not measured"; exit 1; }

# Planted faults from tests/cases/top/rates: each plusargs file idles line
# frames or forces XOFF into the pause frames, and the rate case must fail
# with the message its file names. Run them side by side with make -j3.
TOPTB_RATES_BAD := $(basename $(notdir $(wildcard tests/cases/top/rates/*.plusargs)))

define toptb_rates_bad
.PHONY: top-rates-bad-$(1)
top-rates-bad-$(1): $(TOPTB_BUILD)/vl_top/tb_fic_top tests/cases/top/rates/$(1).plusargs
	@case=tests/cases/top/rates/$(1).plusargs; log=$(TOPTB_BUILD)/rates-bad-$(1).log; \
	  expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
	  $$< +test=rates +trace=$(TOPTB_BUILD)/rates-bad-$(1) $$$$(grep -v '^#' $$$$case) > $$$$log 2>&1; \
	  grep '^RATE' $$$$log; \
	  if grep -q '^PASS rates$$$$' $$$$log && ! grep -qE '^(FAIL|ERROR)' $$$$log; then \
	    echo "FAIL $(1): rates passed"; exit 1; \
	  elif [ -z "$$$$expect" ] || ! grep -qF -- "$$$$expect" $$$$log; then \
	    echo "FAIL $(1): rates failed without '$$$$expect'"; tail -n 5 $$$$log; exit 1; \
	  else echo "ok   $(1): rates failed ($$$$expect)"; fi
endef
$(foreach c,$(TOPTB_RATES_BAD),$(eval $(call toptb_rates_bad,$(c))))

top-rates-bad: $(TOPTB_RATES_BAD:%=top-rates-bad-%)
	@test -n "$(TOPTB_RATES_BAD)" || { echo "toptb: no planted rate faults in tests/cases/top/rates"; exit 1; }
	@echo "toptb: $(words $(TOPTB_RATES_BAD)) planted rate faults detected"

# REVIEW CASE FAULTS
# Planted faults from tests/cases/top/review: each plusargs file names the
# case it runs and the message that case must fail with. The files force a
# departure's region from the counters without the one in flight, a stuck
# pool total and a rise that fits at once, make the fabric keep its last
# pause state through a silent tx reset, round the oscillator's half
# period, and lower the bench's bounds on the decision time and on the cells
# between the pins and their decision, which the smoke run must then break.
# Run them side by side with make -j3.
TOPTB_REVIEW_BAD := $(basename $(notdir $(wildcard tests/cases/top/review/*.plusargs)))

define toptb_review_bad
.PHONY: top-review-bad-$(1)
top-review-bad-$(1): $(TOPTB_BUILD)/vl_top/tb_fic_top $(2)/$(1).plusargs
	@case=$(2)/$(1).plusargs; log=$(TOPTB_BUILD)/review-bad-$(1).log; \
	  run=$$$$(sed -n 's/^# test: //p' $$$$case); expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
	  start=$$$$(date +%s); \
	  $$< +test=$$$$run +trace=$(TOPTB_BUILD)/review-bad-$(1) $$$$(grep -v '^#' $$$$case) > $$$$log 2>&1; \
	  took=$$$$(( $$$$(date +%s) - start )); \
	  if [ -z "$$$$run" ] || [ -z "$$$$expect" ]; then \
	    echo "FAIL $(1): the case names no test or no message"; exit 1; \
	  elif grep -q "^PASS $$$$run\$$$$" $$$$log && ! grep -qE '^(FAIL|ERROR)' $$$$log; then \
	    echo "FAIL $(1): $$$$run passed ($$$$took s)"; exit 1; \
	  elif ! grep -qF -- "$$$$expect" $$$$log; then \
	    echo "FAIL $(1): $$$$run failed without '$$$$expect' ($$$$took s)"; grep -m 5 '^FAIL' $$$$log; exit 1; \
	  else echo "ok   $(1): $$$$run failed ($$$$expect, $$$$took s)"; fi
endef
$(foreach c,$(TOPTB_REVIEW_BAD),$(eval $(call toptb_review_bad,$(c),tests/cases/top/review)))

.PHONY: top-review-bad
top-review-bad: $(TOPTB_REVIEW_BAD:%=top-review-bad-%)
	@test -n "$(TOPTB_REVIEW_BAD)" || { echo "toptb: no planted faults in tests/cases/top/review"; exit 1; }
	@echo "toptb: $(words $(TOPTB_REVIEW_BAD)) planted review case faults detected"
