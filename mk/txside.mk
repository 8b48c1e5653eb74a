# TRANSMIT SIDE: LINE FIFO, LINE FRAMER, PAUSE TRANSMITTERS

TXSIDE_DIR := $(BUILD)/txside
TXSIDE_SRC ?= rtl/tx
TXSIDE_IO ?= rtl/io
TXSIDE_RUN ?= $(TXSIDE_DIR)
TXSIDE_LINE_RTL = $(TXSIDE_SRC)/line_fifo.v $(TXSIDE_SRC)/line_tx.v $(TXSIDE_SRC)/line_crc32.v rtl/rx/plane_sync.v
TXSIDE_PAUSE_RTL = $(TXSIDE_SRC)/pause_tx.v rtl/rx/plane_sync.v
TXSIDE_RTL := rtl/tx/tx_side.v rtl/tx/line_fifo.v rtl/tx/line_tx.v rtl/tx/line_crc32.v rtl/tx/pause_tx.v rtl/rx/plane_sync.v
# DP16KD is a black box in the yosys library, so simulation and lint use the bench model
TXSIDE_LINE_MODELS := rtl/io/reset_sync.v tb/cellbank/DP16KD.v
TXSIDE_PAUSE_MODELS := rtl/io/reset_sync.v
TXSIDE_PINS_MODELS = $(TXSIDE_IO)/line_tx_io.v rtl/io/reset_sync.v tb/cellbank/DP16KD.v tb/ecp5/ODDRX2F.v tb/ecp5/CLKDIVF.v

.PHONY: txside-test txside-lint txside-crc txside-line txside-pause txside-pins txside-selftest txside-pause-clear-bad \
	txside-ooc

txside-test: txside-lint txside-crc txside-line txside-pause txside-pins

# The benches are linted without the warnings that their style brings: blocking
# scoreboard updates, initialised variables, computed delays and $random seeds,
# and for the ECP5 models their unused GSR parameter and mixed resets.
txside-lint:
	for top in tx_side line_fifo line_tx pause_tx; do \
	  verilator --lint-only -Wall --top-module $$top $(TXSIDE_RTL) tb/cellbank/DP16KD.v || exit 1; \
	done
	verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-UNUSEDSIGNAL \
	  --top-module tb_line tb/tx/tb_line.v $(TXSIDE_LINE_RTL) $(TXSIDE_LINE_MODELS)
	verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-UNUSEDSIGNAL \
	  -Wno-SYNCASYNCNET --top-module tb_pause tb/tx/tb_pause.v $(TXSIDE_PAUSE_RTL) $(TXSIDE_PAUSE_MODELS)
	verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-UNUSEDSIGNAL \
	  -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM --top-module tb_pins tb/tx/tb_pins.v $(TXSIDE_LINE_RTL) $(TXSIDE_PINS_MODELS)

txside-crc:
	@mkdir -p $(TXSIDE_DIR)
	$(PYTHON) scripts/gen_crc32_parallel.py --out $(TXSIDE_DIR)/line_crc32.v
	cmp $(TXSIDE_DIR)/line_crc32.v rtl/tx/line_crc32.v

# A bench passes only with exit status 0 and its PASS line
txside-line:
	@mkdir -p $(TXSIDE_RUN)
	iverilog -g2012 -Wall -Wno-timescale -o $(TXSIDE_RUN)/tb_line.vvp tb/tx/tb_line.v $(TXSIDE_LINE_RTL) $(TXSIDE_LINE_MODELS)
	timeout 300 vvp -n $(TXSIDE_RUN)/tb_line.vvp > $(TXSIDE_RUN)/tb_line.log 2>&1; status=$$?; \
	cat $(TXSIDE_RUN)/tb_line.log; test $$status -eq 0 && grep -q '^PASS tb_line' $(TXSIDE_RUN)/tb_line.log

# tx resets swept over a cell frame in half-ns steps, with the line scored at
# the ODDRX2F pins: every cell once, in order
txside-pins:
	@mkdir -p $(TXSIDE_RUN)
	iverilog -g2012 -Wall -Wno-timescale -o $(TXSIDE_RUN)/tb_pins.vvp tb/tx/tb_pins.v $(TXSIDE_LINE_RTL) $(TXSIDE_PINS_MODELS)
	timeout 600 vvp -n $(TXSIDE_RUN)/tb_pins.vvp > $(TXSIDE_RUN)/tb_pins.log 2>&1; status=$$?; \
	cat $(TXSIDE_RUN)/tb_pins.log; test $$status -eq 0 && grep -q '^PASS tb_pins' $(TXSIDE_RUN)/tb_pins.log

txside-pause:
	@mkdir -p $(TXSIDE_RUN)
	iverilog -g2012 -Wall -Wno-timescale -o $(TXSIDE_RUN)/tb_pause.vvp tb/tx/tb_pause.v $(TXSIDE_PAUSE_RTL) $(TXSIDE_PAUSE_MODELS)
	timeout 300 vvp -n $(TXSIDE_RUN)/tb_pause.vvp > $(TXSIDE_RUN)/tb_pause.log 2>&1; status=$$?; \
	cat $(TXSIDE_RUN)/tb_pause.log; test $$status -eq 0 && grep -q '^PASS tb_pause' $(TXSIDE_RUN)/tb_pause.log

# TX RESET AT EVERY FRAME PHASE
# The line FIFO, framer and serializers at full rate, read at the pins by the
# line receiver of the top-level bench, with 80 tx resets spread over the 20
# phases of the line frame.
TXSIDE_RESET_SOURCES = tb/tx/tb_line_reset.v tb/top/line_rx.v rtl/io/line_tx_io.v tb/ecp5/ODDRX2F.v \
	tb/ecp5/CLKDIVF.v $(TXSIDE_LINE_RTL) $(TXSIDE_LINE_MODELS)

.PHONY: txside-line-reset

txside-line-reset:
	@mkdir -p $(TXSIDE_RUN)
	iverilog -g2012 -Wall -Wno-timescale -DLINE_SCOREBOARD=tb_line_reset -Itb/top \
	  -o $(TXSIDE_RUN)/tb_line_reset.vvp $(TXSIDE_RESET_SOURCES)
	@start=$$(date +%s); timeout 300 vvp -n $(TXSIDE_RUN)/tb_line_reset.vvp > $(TXSIDE_RUN)/tb_line_reset.log 2>&1; \
	  status=$$?; echo "txside: tb_line_reset ran $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(ERROR|PASS|FAIL|tb_line_reset: [0-9]+ (tx|good))' $(TXSIDE_RUN)/tb_line_reset.log | head -n 40; \
	  test $$status -eq 0 && grep -q '^PASS tb_line_reset$$' $(TXSIDE_RUN)/tb_line_reset.log

# Each case plants one fault in a copy of rtl/tx and of the line front end.
# Its bench must fail, with the message that the case names, and the sed
# script must have changed a file.
define txside_faults
	@test -n "$(1)" || { echo "txside: no planted faults"; exit 1; }
	+@status=0; for case in $(1); do \
	  name=$$(basename $$case .sed); copy=$(TXSIDE_DIR)/mutants/$$name; \
	  bench=$$(sed -n 's/^# bench: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy/io; cp rtl/tx/*.v $$copy/; cp rtl/io/line_tx_io.v $$copy/io/; \
	  sed -i -f $$case $$copy/*.v $$copy/io/*.v; \
	  if diff -rq -x io rtl/tx $$copy > /dev/null && cmp -s rtl/io/line_tx_io.v $$copy/io/line_tx_io.v; then \
	    echo "FAIL $$name: the case changes nothing"; status=1; continue; fi; \
	  target=$$(echo $$bench | sed 's/^tb_/txside-/'); \
	  if $(MAKE) --no-print-directory $$target TXSIDE_SRC=$$copy TXSIDE_IO=$$copy/io TXSIDE_RUN=$$copy > $$copy/make.log 2>&1; then \
	    echo "FAIL $$name: $$bench passed"; status=1; \
	  elif grep -qF -- "$$expect" $$copy/$$bench.log; then \
	    echo "ok   $$name: $$bench failed ($$expect)"; \
	  else \
	    echo "FAIL $$name: $$bench failed without '$$expect'"; tail -n 5 $$copy/make.log; status=1; \
	  fi; \
	done; exit $$status
endef

txside-selftest:
	$(call txside_faults,$(wildcard tests/cases/txside/*.sed))

# The two clear checks of the pause bench. A set that is never dropped and one
# dropped only at every fourth frame load each trip a clear check, and the XOFF
# history check with it, whose window for a set bit reaches 127 ns back.
txside-pause-clear-bad:
	$(call txside_faults,$(wildcard tests/cases/txside/clear/*.sed))

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
# tx is placed at 200 MHz and core at 120 MHz, a third above 150 and 90 MHz.
TXSIDE_OOC := $(TXSIDE_DIR)/ooc
TXSIDE_SEEDS ?= 1 2

$(eval $(call content_stamp,txside/ooc-inputs,$(TXSIDE_RTL)))

$(TXSIDE_OOC)/tx_side.json: $(BUILD)/txside/ooc-inputs.sha
	@mkdir -p $(TXSIDE_OOC)
	yosys -q -l $(TXSIDE_OOC)/synth_modules.log -p "read_verilog $(TXSIDE_RTL); synth_ecp5 -noflatten -top tx_side; tee -o $(TXSIDE_OOC)/stat_modules.txt stat"
	yosys -q -l $(TXSIDE_OOC)/synth.log -p "read_verilog $(TXSIDE_RTL); synth_ecp5 -top tx_side -json $@; tee -o $(TXSIDE_OOC)/stat.txt stat"

txside-ooc: $(TXSIDE_OOC)/tx_side.json
	printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("core_clk", 120)\n' > $(TXSIDE_OOC)/clocks.py
	jobs=""; for seed in $(TXSIDE_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $$seed --out-of-context \
	    --json $< --pre-pack $(TXSIDE_OOC)/clocks.py --report $(TXSIDE_OOC)/report$$seed.json \
	    --write $(TXSIDE_OOC)/routed$$seed.json -q -l $(TXSIDE_OOC)/nextpnr$$seed.log & \
	  jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	for seed in $(TXSIDE_SEEDS); do \
	  $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); fmax = report["fmax"]; \
	    want = {"tx_clk": 200.0, "core_clk": 120.0}; \
	    bad = [c for c in want if c not in fmax or abs(fmax[c]["constraint"] - want[c]) > 0.1 or fmax[c]["achieved"] < want[c]]; \
	    print("seed", sys.argv[2], " ".join("%s %.1f MHz" % (c, fmax[c]["achieved"]) for c in sorted(fmax)), \
	          " ".join("%s %s/%s" % (k, v["used"], v["available"]) for k, v in sorted(report["utilization"].items()) if v["used"])); \
	    sys.exit("clocks missing, with another target or failing: %s" % bad if bad else 0)' \
	    $(TXSIDE_OOC)/report$$seed.json $$seed || exit 1; \
	done
	$(PYTHON) runs/txside-ooc/plot_placement.py $(TXSIDE_OOC)/routed$(firstword $(TXSIDE_SEEDS)).json $(TXSIDE_OOC)/placement.png
