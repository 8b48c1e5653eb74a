# LINE COVERAGE OF THE RTL UNDER THE TESTBENCHES

COV_BUILD := $(BUILD)/coverage
# Under make coverage the top-level bench is built first with three jobs and
# the unit benches after it with one job each, so make -j3 keeps to three
# cores throughout.
COV_VERILATOR := verilator --binary --timing -j 1 --coverage-line -Wno-fatal -Wno-lint -Wno-style
COV_VERILATOR_TOP := verilator --binary --timing -j 3 --coverage-line -Wno-fatal -Wno-lint -Wno-style
COV_UNIT_AFTER := $(if $(filter coverage,$(MAKECMDGOALS)),$(COV_BUILD)/top/tb_fic_top)
COV_CHECK := $(PYTHON) scripts/check_coverage.py --rtl rtl --exclude rtl/stub
COV_RUN_LIMIT := 1800

# Every test the top-level bench selects with +test=NAME, read from the bench
# unless given on the command line
ifeq ($(origin COV_TESTS),undefined)
COV_TESTS := $(shell sed -n 's/.*test == "\([A-Za-z0-9_-]*\)".*/\1/p' tb/top/tb_fic_top.v | sort -u)
endif

# Dependencies only; the build itself takes the source list of mk/toptb.mk.
COV_TOP_INPUTS := $(wildcard tb/top/*.v tb/top/*.vh tb/ecp5/*.v tb/cellbank/DP16KD.v rtl/*.v rtl/*/*.v)

.PHONY: coverage coverage-top coverage-units coverage-selftest

# The top-level bench alone is reported for reference; the threshold applies
# to the merged data of every bench.
coverage: $(COV_BUILD)/merged.dat
	@echo "coverage: top-level bench alone"
	@$(COV_CHECK) --report-only --table $(COV_BUILD)/table-top.txt $(COV_BUILD)/top.dat > /dev/null
	@tail -n 1 $(COV_BUILD)/table-top.txt
	@rm -rf $(COV_BUILD)/annotated
	@verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-min 1 $< > /dev/null
	@echo "coverage: every bench, merged"
	@status=0; \
	  $(COV_CHECK) --table $(COV_BUILD)/table.txt --uncovered 30 $< || status=1; \
	  failed=$$(grep -vc '^PASS' $(COV_BUILD)/verdicts.txt); \
	  test $$failed -eq 0 || { grep -v '^PASS' $(COV_BUILD)/verdicts.txt; echo "FAIL coverage: $$failed bench runs did not pass"; status=1; }; \
	  echo "coverage: $$(grep -c '^PASS' $(COV_BUILD)/verdicts.txt) bench runs passed"; \
	  exit $$status

# TOP-LEVEL BENCH
$(COV_BUILD)/top/tb_fic_top: $(COV_TOP_INPUTS)
	@test -n "$(TOPTB_TOP_SOURCES)" || { echo "FAIL coverage: mk/toptb.mk gives no source list"; exit 1; }
	@mkdir -p $(dir $@)
	$(COV_VERILATOR_TOP) -Itb/top --top-module tb_fic_top $(TOPTB_TOP_DEFINES) \
		--Mdir $(dir $@) -o tb_fic_top $(TOPTB_TOP_SOURCES) > $(COV_BUILD)/top-build.log 2>&1 || \
		{ grep -m 5 '%Error' $(COV_BUILD)/top-build.log; echo "FAIL coverage: top-level bench does not build"; exit 1; }

# A run that fails its own checks still gives coverage; its verdict is kept
# and fails the coverage target at the end.
$(COV_BUILD)/top-%.dat: $(COV_BUILD)/top/tb_fic_top
	@rm -f $@ $(COV_BUILD)/top-$*.verdict
	@start=$$(date +%s); \
	  timeout $(COV_RUN_LIMIT) $< +test=$* +trace=$(COV_BUILD)/trace-$* +verilator+coverage+file+$@.new \
	    > $(COV_BUILD)/top-$*.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^PASS $*$$' $(COV_BUILD)/top-$*.log && \
	    ! grep -qE '^(FAIL|ERROR)' $(COV_BUILD)/top-$*.log; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict top $* (exit $$status, $$seconds s)" | tee $(COV_BUILD)/top-$*.verdict
	@test -s $@.new || { echo "FAIL coverage: top $* wrote no coverage data"; exit 1; }
	@mv $@.new $@

$(COV_BUILD)/top.dat: $(COV_TESTS:%=$(COV_BUILD)/top-%.dat) FORCE
	@test -n "$(COV_TESTS)" || { echo "FAIL coverage: no tests found in tb/top/tb_fic_top.v"; exit 1; }
	verilator_coverage --write $@ $(filter %.dat,$^)

# The threshold applied to the top-level bench alone
coverage-top: $(COV_BUILD)/top.dat
	$(COV_CHECK) $<

# UNIT BENCHES
# Each bench is built once with line coverage and run once per entry of its
# run list. A run passes on its own PASS line with no FAIL or ERROR line, and,
# where the bench is judged by the reference model, on the comparison too.
COV_ECC := rtl/ecc/hsiao_encode.v rtl/ecc/hsiao_syndrome.v rtl/ecc/hsiao_correct.v tb/ecc/hsiao_check.v

COV_UNITS := admit queues reorder planerx regs line hsiao planeoverlap lineoverlap cellbank cellread pause

# tb_cell_bank takes about 12 minutes of one core to compile in Verilator
COV_TOP_cellbank := tb_cell_bank
COV_SOURCES_cellbank := tb/cellbank/tb_cell_bank.v rtl/core/cell_bank.v $(CELLBANK_SIM)
COV_PASS_cellbank := '^PASS'
COV_RUNS_cellbank := plain either
COV_ARGS_cellbank = $(if $(filter either,$(1)),+reset_write_either)

COV_TOP_cellread := tb_cell_read
COV_SOURCES_cellread := tb/cellbank/tb_cell_read.v rtl/core/cell_read.v $(COV_ECC)
COV_PASS_cellread := '^PASS'
COV_RUNS_cellread := 7 1 2
COV_ARGS_cellread = +seed=$(1)

COV_TOP_pause := tb_pause
COV_SOURCES_pause := tb/tx/tb_pause.v rtl/tx/pause_tx.v rtl/rx/plane_sync.v rtl/io/reset_sync.v
COV_PASS_pause := '^PASS tb_pause'
COV_RUNS_pause := 11 1 2
COV_ARGS_pause = +seed=$(1)

COV_TOP_admit := tb_admit
COV_SOURCES_admit := tb/admit/tb_admit.v $(ADMIT_RTL)
COV_PASS_admit := '^PASS tb_admit'
COV_RUNS_admit := 1 2 3 4
COV_ARGS_admit = +seed=$(1) +cycles=20000 +dump=$(COV_BUILD)/unit-admit-$(1).dump
COV_MODEL_admit = $(PYTHON) tb/admit/compare_model.py $(COV_BUILD)/unit-admit-$(1).dump

COV_TOP_queues := tb_class_queues
COV_SOURCES_queues := tb/queues/tb_class_queues.v rtl/core/class_queues.v rtl/core/class_queues_scheduler.v rtl/core/class_queues_search.v \
	rtl/core/class_queues_next_ram.v
COV_RUNS_queues := mixed-1 mixed-2 long-4 reset-5 full-6
COV_ARGS_queues = +seed=$(lastword $(subst -, ,$(1))) +cycles=60000 $(COV_QUEUES_$(firstword $(subst -, ,$(1)))) \
	+dump=$(COV_BUILD)/unit-queues-$(1).dump
COV_QUEUES_reset := +resets=6
COV_QUEUES_full := +full=1
COV_MODEL_queues = $(PYTHON) tb/queues/compare_model.py $(COV_BUILD)/unit-queues-$(1).dump

COV_TOP_reorder := tb_reorder
COV_SOURCES_reorder := tb/reorder/tb_reorder.v rtl/core/reorder.v \
	$(filter-out rtl/core/reorder.v,$(sort $(wildcard rtl/core/reorder_*.v)))
COV_REORDER_RANDOM := mixed-1 burst-2 planes-3 stray-4 wrap-5 reset-6 heavy-7 all-8
COV_REORDER_DIRECTED := $(shell $(PYTHON) tb/reorder/directed.py --list 2>/dev/null)
COV_RUNS_reorder := $(COV_REORDER_RANDOM) $(COV_REORDER_DIRECTED:%=case-%)
COV_ARGS_reorder = +stimulus=$(COV_BUILD)/unit-reorder-$(1).stim +dump=$(COV_BUILD)/unit-reorder-$(1).dump
COV_PREPARE_reorder = $(if $(filter case-%,$(1)), \
	$(PYTHON) tb/reorder/directed.py --case $(1:case-%=%) --write $(COV_BUILD)/unit-reorder-$(1).stim, \
	$(PYTHON) tb/reorder/make_stimulus.py $(COV_BUILD)/unit-reorder-$(1).stim \
	--profile $(firstword $(subst -, ,$(1))) --seed $(lastword $(subst -, ,$(1))) --cycles 60000)
COV_MODEL_reorder = $(PYTHON) tb/reorder/compare_model.py $(COV_BUILD)/unit-reorder-$(1).stim \
	$(COV_BUILD)/unit-reorder-$(1).dump $(if $(filter case-%,$(1)),&& $(PYTHON) tb/reorder/directed.py --case $(1:case-%=%) --check)

COV_TOP_planerx := tb_plane_rx
COV_SOURCES_planerx := tb/rx/tb_plane_rx.v tb/rx/lane_model.v rtl/rx/plane_sync.v rtl/rx/plane_fifo.v rtl/rx/plane_rx.v \
	rtl/ecc/hsiao_encode.v
COV_PASS_planerx := '^PASS'
COV_RUNS_planerx := traffic loss rxreset corereset $(addprefix case5-,0 1 2 3 4 5 6 7 8)
COV_VECTORS_traffic := traffic --frames 400 --errors 0.08 --seed 3
COV_VECTORS_loss := loss --frames 400 --errors 0.05 --seed 4 --loss
COV_VECTORS_long := long --frames 900 --idle 0.05 --seed 6
COV_VECTORS_clean := clean --frames 300 --idle 0.05 --seed 5
COV_PLANERX_traffic := traffic +scenario=traffic +seed=11
COV_PLANERX_loss := loss +scenario=loss +seed=12
COV_PLANERX_rxreset := clean +scenario=rxreset +seed=13
COV_PLANERX_corereset := long +scenario=corereset +seed=14
$(foreach w,0 1 2 3 4 5 6 7 8,$(eval COV_PLANERX_case5-$(w) := clean +scenario=case5 +word=$(w) +seed=2$(w)))
COV_ARGS_planerx = +vectors=$(COV_BUILD)/vectors-$(firstword $(COV_PLANERX_$(1))) $(wordlist 2,9,$(COV_PLANERX_$(1)))
COV_DEPS_planerx = $(COV_BUILD)/vectors-$(firstword $(COV_PLANERX_$(1)))/count.txt

COV_TOP_regs := tb_regs
COV_SOURCES_regs := tb/regs/tb_regs.v rtl/core/qspi_slave.v rtl/core/regs.v
COV_PASS_regs := -x 'PASS'
COV_RUNS_regs := 1

COV_TOP_line := tb_line
COV_SOURCES_line := tb/tx/tb_line.v rtl/tx/line_fifo.v rtl/tx/line_tx.v rtl/tx/line_crc32.v rtl/rx/plane_sync.v \
	rtl/io/reset_sync.v tb/cellbank/DP16KD.v
COV_PASS_line := '^PASS tb_line'
COV_RUNS_line := 1

COV_TOP_hsiao := tb_hsiao
COV_SOURCES_hsiao := tb/ecc/tb_hsiao.v $(COV_ECC)
COV_PASS_hsiao := '^PASS'
COV_RUNS_hsiao := 1
COV_ARGS_hsiao = +vectors=$(COV_BUILD)/hsiao_vectors.hex
COV_PREPARE_hsiao = $(PYTHON) tests/ecc/hsiao_vectors.py $(COV_BUILD)/hsiao_vectors.hex

# Overlapping resets of the two sides of a crossing FIFO, from tb/cov
COV_TOP_planeoverlap := tb_plane_fifo_overlap
COV_SOURCES_planeoverlap := tb/cov/tb_plane_fifo_overlap.v rtl/rx/plane_fifo.v rtl/rx/plane_sync.v
COV_PASS_planeoverlap := '^PASS tb_plane_fifo_overlap'
COV_RUNS_planeoverlap := 1

COV_TOP_lineoverlap := tb_line_fifo_overlap
COV_SOURCES_lineoverlap := tb/cov/tb_line_fifo_overlap.v rtl/tx/line_fifo.v rtl/rx/plane_sync.v tb/cellbank/DP16KD.v
COV_PASS_lineoverlap := '^PASS tb_line_fifo_overlap'
COV_RUNS_lineoverlap := 1

# Vectors of the receive plane bench, as mk/planerx.mk makes them
$(COV_BUILD)/vectors-%/count.txt: tb/rx/gen_frames.py
	$(PYTHON) tb/rx/gen_frames.py --out $(dir $@) $(wordlist 2,9,$(COV_VECTORS_$*))

define cov_unit_build
$(COV_BUILD)/unit-$(1)/$(COV_TOP_$(1)): $(filter-out -D%,$(COV_SOURCES_$(1))) | $(COV_UNIT_AFTER)
	@mkdir -p $$(dir $$@)
	@$(COV_VERILATOR) --top-module $(COV_TOP_$(1)) --Mdir $$(dir $$@) -o $(COV_TOP_$(1)) \
		$(COV_SOURCES_$(1)) > $(COV_BUILD)/unit-$(1)-build.log 2>&1 || \
		{ grep -m 5 '%Error' $(COV_BUILD)/unit-$(1)-build.log; echo "FAIL coverage: $(COV_TOP_$(1)) does not build"; exit 1; }
endef

define cov_unit_run
$(COV_BUILD)/unit-$(1)-$(2).dat: $(COV_BUILD)/unit-$(1)/$(COV_TOP_$(1)) $(call COV_DEPS_$(1),$(2))
	@rm -f $$@ $$@.new $(COV_BUILD)/unit-$(1)-$(2).verdict
	$(call COV_PREPARE_$(1),$(2))
	@start=$$$$(date +%s); \
	  timeout $(COV_RUN_LIMIT) $$< $(call COV_ARGS_$(1),$(2)) +verilator+coverage+file+$$@.new \
	    > $(COV_BUILD)/unit-$(1)-$(2).log 2>&1; \
	  status=$$$$?; verdict=PASS; test $$$$status -eq 0 || verdict=FAIL; \
	  $(if $(COV_PASS_$(1)),grep -q $(COV_PASS_$(1)) $(COV_BUILD)/unit-$(1)-$(2).log || verdict=FAIL;) \
	  ! grep -qE '^(FAIL|ERROR)' $(COV_BUILD)/unit-$(1)-$(2).log || verdict=FAIL; \
	  $(if $(COV_MODEL_$(1)),{ $(call COV_MODEL_$(1),$(2)); } > $(COV_BUILD)/unit-$(1)-$(2).model 2>&1 || verdict=FAIL;) \
	  echo "$$$$verdict $(1) $(2) (exit $$$$status, $$$$(( $$$$(date +%s) - start )) s)" | tee $(COV_BUILD)/unit-$(1)-$(2).verdict
	@test -s $$@.new || { echo "FAIL coverage: $(1) $(2) wrote no coverage data"; exit 1; }
	@mv $$@.new $$@
endef

$(foreach u,$(COV_UNITS),$(eval $(call cov_unit_build,$(u))))
$(foreach u,$(COV_UNITS),$(foreach r,$(COV_RUNS_$(u)),$(eval $(call cov_unit_run,$(u),$(r)))))

COV_UNIT_DATA := $(foreach u,$(COV_UNITS),$(COV_RUNS_$(u):%=$(COV_BUILD)/unit-$(u)-%.dat))
COV_UNIT_VERDICTS := $(COV_UNIT_DATA:.dat=.verdict)

$(COV_BUILD)/units.dat: $(COV_UNIT_DATA) FORCE
	verilator_coverage --write $@ $(filter %.dat,$^)

coverage-units: $(COV_BUILD)/units.dat
	$(COV_CHECK) --report-only $<

# MERGE
$(COV_BUILD)/merged.dat: $(COV_BUILD)/top.dat $(COV_UNIT_DATA) FORCE
	verilator_coverage --write $@ $(filter %.dat,$^)
	@cat $(COV_TESTS:%=$(COV_BUILD)/top-%.verdict) $(COV_UNIT_VERDICTS) > $(COV_BUILD)/verdicts.txt

# SELFTEST
coverage-selftest:
	PYTHON=$(PYTHON) BUILD=$(BUILD) sh tests/coverage/selftest.sh
