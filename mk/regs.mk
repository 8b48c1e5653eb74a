REGS_RTL   := rtl/core/qspi_slave.v rtl/core/regs.v
REGS_TB    := tb/regs/tb_regs.v
REGS_BUILD := $(BUILD)/regs
REGS_FAULTS := $(basename $(notdir $(wildcard tests/cases/regs/*.sed)))
REGS_SEEDS := 1 2 3

.PHONY: regs-lint regs-test regs-fault regs-ooc

regs-lint:
	verilator --lint-only -Wall --top-module regs $(REGS_RTL)

regs-test: regs-lint regs-fault
	@mkdir -p $(REGS_BUILD)
	iverilog -g2012 -o $(REGS_BUILD)/tb_regs.vvp -s tb_regs $(REGS_TB) $(REGS_RTL)
	vvp -n $(REGS_BUILD)/tb_regs.vvp > $(REGS_BUILD)/tb_regs.log
	@tail -3 $(REGS_BUILD)/tb_regs.log
	@grep -qx PASS $(REGS_BUILD)/tb_regs.log

# The last-address registers through power-up and a board reset, in a run of
# its own
.PHONY: regs-last-reset
regs-last-reset:
	@mkdir -p $(REGS_BUILD)/last-reset
	iverilog -g2012 -o $(REGS_BUILD)/last-reset/tb_regs.vvp -s tb_regs $(REGS_TB) $(REGS_RTL)
	vvp -n $(REGS_BUILD)/last-reset/tb_regs.vvp +last_reset > $(REGS_BUILD)/last-reset/tb_regs.log
	@grep -E 'ERROR|checks' $(REGS_BUILD)/last-reset/tb_regs.log
	@grep -qx PASS $(REGS_BUILD)/last-reset/tb_regs.log

# Every planted fault must make the testbench report FAIL. A fault whose
# edit does not apply, or a run that ends without a verdict, fails too. The
# sed script is applied to copies of both files, and a line "# expect: TEXT"
# in it names the check that must report the fault. A run stops at its
# first error, so that error must come from the named check.
regs-fault: $(addprefix $(REGS_BUILD)/fault/,$(addsuffix .detected,$(REGS_FAULTS)))
	@echo "regs-fault: all $(words $(REGS_FAULTS)) planted faults detected"

$(REGS_BUILD)/fault/%.detected: tests/cases/regs/%.sed $(REGS_RTL) $(REGS_TB)
	@mkdir -p $(REGS_BUILD)/fault/$*
	sed -f $< rtl/core/regs.v > $(REGS_BUILD)/fault/$*/regs.v
	sed -f $< rtl/core/qspi_slave.v > $(REGS_BUILD)/fault/$*/qspi_slave.v
	! { cmp -s rtl/core/regs.v $(REGS_BUILD)/fault/$*/regs.v && \
		cmp -s rtl/core/qspi_slave.v $(REGS_BUILD)/fault/$*/qspi_slave.v; }
	iverilog -g2012 -o $(REGS_BUILD)/fault/$*/tb.vvp -s tb_regs $(REGS_TB) \
		$(REGS_BUILD)/fault/$*/qspi_slave.v $(REGS_BUILD)/fault/$*/regs.v
	vvp -n $(REGS_BUILD)/fault/$*/tb.vvp +stop_at_error > $(REGS_BUILD)/fault/$*/tb.log
	grep -qx FAIL $(REGS_BUILD)/fault/$*/tb.log
	@expect=$$(sed -n 's/^# expect: //p' $<); \
		if [ -n "$$expect" ] && ! grep "ERROR" $(REGS_BUILD)/fault/$*/tb.log | grep -qF "$$expect"; then \
			echo "regs-fault: $* failed, but not on \"$$expect\""; exit 1; fi
	@grep -m 1 ERROR $(REGS_BUILD)/fault/$*/tb.log
	grep -c ERROR $(REGS_BUILD)/fault/$*/tb.log > $@

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
# The register block with its QSPI slave, and the plane monitor with its clock
# restart sequencers, each on seeds 1 to 3 side by side. nextpnr exits non-zero
# on a missed clock, and the last "Max frequency" line of a log is the routed
# one (the first is the placement estimate), so both are checked.
REGS_OOC := $(REGS_BUILD)/ooc
REGS_OOC_MHZ ?= 120
REGS_OOC_DESIGNS := regs plane_monitor
REGS_OOC_RTL_regs := $(REGS_RTL)
REGS_OOC_RTL_plane_monitor := rtl/core/plane_monitor.v rtl/io/rx_clock_restart.v

regs-ooc:
	@mkdir -p $(REGS_OOC)
	@set -e; for design in $(REGS_OOC_DESIGNS); do \
		case $$design in \
			regs) rtl="$(REGS_OOC_RTL_regs)" ;; \
			*) rtl="$(REGS_OOC_RTL_plane_monitor)" ;; \
		esac; \
		yosys -q -l $(REGS_OOC)/$${design}_synth.log -p "read_verilog $$rtl; \
			synth_ecp5 -top $$design -json $(REGS_OOC)/$$design.json; tee -q -o $(REGS_OOC)/$${design}_stat.txt stat"; \
	done
	@status=0; for design in $(REGS_OOC_DESIGNS); do \
		pids=""; \
		for seed in $(REGS_SEEDS); do \
			nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(REGS_OOC_MHZ) \
				--seed $$seed --json $(REGS_OOC)/$$design.json \
				--write $(REGS_OOC)/$${design}_routed_$$seed.json --report $(REGS_OOC)/$${design}_report_$$seed.json \
				--log $(REGS_OOC)/$${design}_pnr_$$seed.log > /dev/null 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
		for seed in $(REGS_SEEDS); do \
			line=$$(grep "Max frequency for clock" $(REGS_OOC)/$${design}_pnr_$$seed.log | tail -n 1); \
			echo "$$design seed $$seed: $$line"; \
			echo "$$line" | grep -q "PASS at $(REGS_OOC_MHZ)" || status=1; \
		done; \
	done; test $$status -eq 0 || { echo "regs-ooc: a design missed $(REGS_OOC_MHZ) MHz or nextpnr failed"; exit 1; }
	$(PYTHON) runs/regs-ooc/draw_placement.py $(REGS_OOC)/regs_routed_1.json $(REGS_OOC)/placement.png
