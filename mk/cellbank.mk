CELLBANK_BUILD := $(BUILD)/cellbank
ECC_RTL := rtl/ecc/hsiao_encode.v rtl/ecc/hsiao_syndrome.v rtl/ecc/hsiao_correct.v tb/ecc/hsiao_check.v
CELLBANK_RTL := rtl/core/cell_bank.v rtl/core/cell_read.v $(ECC_RTL)
# LUT4 and PFUMX come from the yosys models, DP16KD from our own
YOSYS_CELL_MODELS := /usr/local/share/yosys/ecp5/common_sim.vh
CELLBANK_SIM := -DNO_INCLUDES tb/cellbank/DP16KD.v $(YOSYS_CELL_MODELS)
IVERILOG_TB := iverilog -g2012 -Wall -Wno-timescale

.PHONY: hsiao-check cellbank-lint cellbank-test cellbank-ooc cellbank-memory-ooc

# HSIAO TABLE AND MODEL
hsiao-check:
	@mkdir -p $(CELLBANK_BUILD)
	$(PYTHON) scripts/gen_hsiao.py --check
	$(PYTHON) -m pytest -q tests/ecc
	$(PYTHON) tests/ecc/hsiao_vectors.py $(CELLBANK_BUILD)/hsiao_vectors.hex
	$(IVERILOG_TB) -o $(CELLBANK_BUILD)/tb_hsiao.vvp tb/ecc/tb_hsiao.v $(ECC_RTL)
	vvp -n $(CELLBANK_BUILD)/tb_hsiao.vvp +vectors=$(CELLBANK_BUILD)/hsiao_vectors.hex
	# a vector file with one wrong expected word must fail
	! vvp -n $(CELLBANK_BUILD)/tb_hsiao.vvp +vectors=tests/cases/cellbank/hsiao_vectors_bad.hex \
		> $(CELLBANK_BUILD)/tb_hsiao_bad.log 2>&1
	grep -q "5 vectors .* 1 errors" $(CELLBANK_BUILD)/tb_hsiao_bad.log
	@echo "hsiao-check: passed, bad vectors detected"

# LINT
# SPECIFYIGN is off because the yosys cell models carry specify blocks.
cellbank-lint:
	verilator --lint-only -Wall --top-module hsiao_encode rtl/ecc/hsiao_encode.v
	verilator --lint-only -Wall --top-module hsiao_check $(filter-out rtl/ecc/hsiao_encode.v,$(ECC_RTL))
	verilator --lint-only -Wall --top-module cell_read rtl/core/cell_read.v rtl/ecc/hsiao_syndrome.v rtl/ecc/hsiao_correct.v
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module cell_bank tb/cellbank/yosys_cells.vlt \
		rtl/core/cell_bank.v $(CELLBANK_SIM)

# UNIT TESTBENCHES
# tb_cell_bank runs twice. The plain run holds the bank to the rule that no
# column is written in a reset cycle. The run with +reset_write_either leaves
# that open, and is the reference the planted faults are judged against, so
# they are still shown to be caught while the plain run fails. Each sed script
# under tests/cases/cellbank plants one fault in a copy of the RTL, and the
# testbench must fail on it. cell_read is tested against a model of the banks.
# Turning the block RAM output registers off (equivalent/cell_bank_noreg.sed)
# changes no read word, because a column is read at most once in nine cycles
# and its array output holds the word until the next read, so it is kept
# apart and not run.
cellbank-test: cellbank-lint
	@mkdir -p $(CELLBANK_BUILD)
	$(IVERILOG_TB) -o $(CELLBANK_BUILD)/tb_cell_bank.vvp tb/cellbank/tb_cell_bank.v rtl/core/cell_bank.v $(CELLBANK_SIM)
	vvp -n $(CELLBANK_BUILD)/tb_cell_bank.vvp > $(CELLBANK_BUILD)/tb_cell_bank.log 2>&1 || true
	@grep -E '^(tb_cell_bank|PASS|FAIL)' $(CELLBANK_BUILD)/tb_cell_bank.log
	vvp -n $(CELLBANK_BUILD)/tb_cell_bank.vvp +reset_write_either > $(CELLBANK_BUILD)/tb_cell_bank_either.log 2>&1 || true
	@grep -E '^(tb_cell_bank|PASS|FAIL)' $(CELLBANK_BUILD)/tb_cell_bank_either.log
	grep -q "^PASS" $(CELLBANK_BUILD)/tb_cell_bank_either.log
	$(IVERILOG_TB) -o $(CELLBANK_BUILD)/tb_cell_read.vvp tb/cellbank/tb_cell_read.v rtl/core/cell_read.v $(ECC_RTL)
	vvp -n $(CELLBANK_BUILD)/tb_cell_read.vvp | tee $(CELLBANK_BUILD)/tb_cell_read.log | tail -3
	grep -q "^PASS" $(CELLBANK_BUILD)/tb_cell_read.log
	@set -e; for fault in tests/cases/cellbank/cell_bank_*.sed tests/cases/cellbank/cell_read_*.sed; do \
		name=$$(basename $$fault .sed); \
		case $$name in \
			cell_bank_*) unit=cell_bank; others="$(CELLBANK_SIM)"; options=+reset_write_either ;; \
			*) unit=cell_read; others="$(ECC_RTL)"; options= ;; \
		esac; \
		sed -f $$fault rtl/core/$$unit.v > $(CELLBANK_BUILD)/$$name.v; \
		if cmp -s rtl/core/$$unit.v $(CELLBANK_BUILD)/$$name.v; then echo "$$fault: matched nothing"; exit 1; fi; \
		$(IVERILOG_TB) -o $(CELLBANK_BUILD)/$$name.vvp tb/cellbank/tb_$$unit.v $(CELLBANK_BUILD)/$$name.v $$others; \
		if vvp -n $(CELLBANK_BUILD)/$$name.vvp $$options > $(CELLBANK_BUILD)/$$name.log 2>&1; then \
			echo "$$fault: testbench passed a faulty design"; exit 1; fi; \
		grep -q "^FAIL" $(CELLBANK_BUILD)/$$name.log || { echo "$$fault: testbench did not report FAIL"; exit 1; }; \
		echo "$$fault: detected, $$(grep -c -E 'differs|not zero|wrong|misplaced|overdue|outstanding|busy' $(CELLBANK_BUILD)/$$name.log) failed checks"; \
	done
	@grep -q "^PASS" $(CELLBANK_BUILD)/tb_cell_bank.log || \
		{ echo "cellbank-test: tb_cell_bank fails, see $(CELLBANK_BUILD)/tb_cell_bank.log"; exit 1; }

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
CELLBANK_OOC := $(CELLBANK_BUILD)/ooc
CELLBANK_SEEDS := 1 2 3
CELLBANK_OOC_MHZ ?= 120
NEXTPNR_OOC := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(CELLBANK_OOC_MHZ)

cellbank-ooc:
	@mkdir -p $(CELLBANK_OOC)
	yosys -q -l $(CELLBANK_OOC)/cell_bank_yosys.log -p "read_verilog rtl/core/cell_bank.v; \
		synth_ecp5 -top cell_bank -json $(CELLBANK_OOC)/cell_bank.json; tee -q -o $(CELLBANK_OOC)/cell_bank_stat.txt stat"
	yosys -q -l $(CELLBANK_OOC)/cell_read_yosys.log -p "read_verilog rtl/core/cell_read.v rtl/ecc/hsiao_syndrome.v \
		rtl/ecc/hsiao_correct.v; synth_ecp5 -top cell_read -json $(CELLBANK_OOC)/cell_read.json; \
		tee -q -o $(CELLBANK_OOC)/cell_read_stat.txt stat"
	@set -e; for design in cell_bank cell_read; do \
		pids=""; \
		for seed in $(CELLBANK_SEEDS); do \
			$(NEXTPNR_OOC) --json $(CELLBANK_OOC)/$$design.json --seed $$seed \
				--report $(CELLBANK_OOC)/$${design}_seed$$seed.json \
				--write $(CELLBANK_OOC)/$${design}_seed$${seed}_routed.json \
				-l $(CELLBANK_OOC)/$${design}_seed$$seed.log > /dev/null 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		grep -H "Max frequency" $(CELLBANK_OOC)/$${design}_seed*.log | tail -n 6; \
		test $$status -eq 0 || { echo "$$design: nextpnr failed, see $(CELLBANK_OOC)"; exit 1; }; \
	done
	$(PYTHON) runs/cellbank-ooc/summarize.py $(CELLBANK_OOC) --designs cell_bank cell_read \
		--seeds $(CELLBANK_SEEDS) | tee $(CELLBANK_OOC)/summary.md
	$(PYTHON) runs/cellbank-ooc/draw_placement.py $(CELLBANK_OOC)/cell_bank_seed1_routed.json \
		$(CELLBANK_OOC)/cell_bank_placement.png

# Six banks and the read path together, so that the block RAMs spread over
# the die and the bank read words have to cross it. The plot takes the
# harness names mapped onto those of fic_core, so it colours the banks and
# the read path. Router2 does not converge on the harness, so each seed is
# stopped at CELLBANK_MEMORY_LIMIT seconds and the step then fails, which
# keeps make results from waiting on it without end.
CELLBANK_MEMORY_LIMIT ?= 1800

cellbank-memory-ooc:
	@mkdir -p $(CELLBANK_OOC)
	yosys -q -l $(CELLBANK_OOC)/cell_memory_yosys.log -p "read_verilog tb/cellbank/cell_memory_harness.v \
		rtl/core/cell_bank.v rtl/core/cell_read.v rtl/ecc/hsiao_syndrome.v rtl/ecc/hsiao_correct.v; \
		synth_ecp5 -top cell_memory_harness -json $(CELLBANK_OOC)/cell_memory.json; \
		tee -q -o $(CELLBANK_OOC)/cell_memory_stat.txt stat"
	@set -e; pids=""; \
	for seed in $(CELLBANK_SEEDS); do \
		timeout $(CELLBANK_MEMORY_LIMIT) $(NEXTPNR_OOC) --router router2 --json $(CELLBANK_OOC)/cell_memory.json --seed $$seed \
			--report $(CELLBANK_OOC)/cell_memory_seed$$seed.json \
			--write $(CELLBANK_OOC)/cell_memory_seed$${seed}_routed.json \
			-l $(CELLBANK_OOC)/cell_memory_seed$$seed.log > /dev/null 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency" $(CELLBANK_OOC)/cell_memory_seed*.log; \
	test $$status -eq 0 || { echo "cell_memory: nextpnr failed or ran past $(CELLBANK_MEMORY_LIMIT) s, see $(CELLBANK_OOC)"; exit 1; }
	$(PYTHON) runs/cellbank-ooc/summarize.py $(CELLBANK_OOC) --designs cell_memory \
		--seeds $(CELLBANK_SEEDS) | tee $(CELLBANK_OOC)/memory_summary.md
	sed -e 's/"bank\[/"core.memory[/g' -e 's/"departure\./"core.reader./g' \
		$(CELLBANK_OOC)/cell_memory_seed1_routed.json > $(CELLBANK_OOC)/cell_memory_plot.json
	$(PYTHON) scripts/plot_placement.py $(CELLBANK_OOC)/cell_memory_plot.json $(CELLBANK_OOC)/placement.png
