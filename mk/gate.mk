# NETLIST SMOKE RUN AND FOUR-STATE START-UP RUN OF fic_top

GATE_ECP5_MODELS := $(filter-out tb/ecp5/tb_%,$(sort $(wildcard tb/ecp5/*.v)))
GATE_PIECES := tb/top/fabric.v tb/top/plane_tx.v tb/top/scoreboard.v tb/top/line_rx.v tb/top/qspi_master.v
GATE_INCLUDES := tb/top/cell_format.vh tb/top/registers.vh
GATE_RTL := rtl/fic_top.v $(sort $(wildcard rtl/io/*.v rtl/core/*.v rtl/rx/*.v rtl/tx/*.v rtl/ecc/*.v))
GATE_DEFINES := -DNO_INCLUDES -DSCOREBOARD=tb_fic_top.board -DLINE_SCOREBOARD=tb_fic_top

.PHONY: four-state four-state-bad netlist netlist-smoke netlist-smoke-bad

# FOUR-STATE START-UP
# The bring-up case of the top bench in Icarus, with the X monitor as a second
# root. The RTL keeps its own power-up X, since no initial value is added.
FOURSTATE_BUILD := $(BUILD)/four-state
FOURSTATE_BENCH := tb/gate/xcheck.v tb/top/tb_fic_top.v tb/top/trace_recorder.v tb/top/memory_order_check.v \
	$(GATE_PIECES) $(GATE_ECP5_MODELS) tb/cellbank/DP16KD.v $(shell yosys-config --datdir)/ecp5/common_sim.vh

# One run: the vvp file, then the folder of its log. It passes with the
# bench's own pass line and the monitor's, and no FAIL or ERROR line.
define fourstate_run
	@mkdir -p $(2)
	@start=$$(date +%s); vvp -n $(1) +test=bringup +trace=$(2)/bringup $(3) > $(2)/bringup.log 2>&1; \
	  echo "INFO four-state: simulator exit $$?, $$(( $$(date +%s) - start )) s"
	@grep -E '^(INFO xcheck:|INFO xcheck registers:|INFO bringup|PASS|FAIL|ERROR)' $(2)/bringup.log | head -n 60
	@grep -q '^PASS bringup$$' $(2)/bringup.log && grep -q '^PASS xcheck$$' $(2)/bringup.log && \
	  ! grep -qE '^(FAIL|ERROR)' $(2)/bringup.log || { echo "FAIL four-state: see $(2)/bringup.log"; exit 1; }
endef

# Registers without reset in the input cone of the control outputs, from the
# flattened RTL. Synchronous resets are recognized by opt_dff, so a register
# cleared by any constant condition counts as reset. The run lists those that
# read X when their domain leaves reset and at its end, without failing.
GATE_CELLS_DIR := $(shell yosys-config --datdir)/ecp5
GATE_CONTROL_PORTS := o:fab_pause o:fab_pause_clk o:line_data o:line_clk o:line_up o:irq_n o:plane_up o:alarm o:qspi_io

$(eval $(call content_stamp,four-state/cone-inputs,$(GATE_RTL)))

$(FOURSTATE_BUILD)/cone.json: $(BUILD)/four-state/cone-inputs.sha
	@mkdir -p $(dir $@)
	yosys -q -l $(FOURSTATE_BUILD)/cone.log -p "read_verilog -DNO_INCLUDES $(GATE_RTL); \
	  read_verilog -lib $(GATE_CELLS_DIR)/cells_bb.v; read_verilog -lib -I$(GATE_CELLS_DIR) $(GATE_CELLS_DIR)/cells_sim.v; \
	  hierarchy -top fic_top; proc; flatten; opt_clean; opt_dff -nodffe; opt_clean; \
	  select -set cone $(GATE_CONTROL_PORTS) %ci*; select @cone t:\$$dff %i %x:+[Q,CLK]; write_json -selected $@.new"
	mv $@.new $@

$(FOURSTATE_BUILD)/xcheck_registers.v: $(FOURSTATE_BUILD)/cone.json scripts/gate_register_x.py
	$(PYTHON) scripts/gate_register_x.py $< $@

$(eval $(call content_stamp,four-state/sim-inputs,$(FOURSTATE_BENCH) $(GATE_RTL) $(GATE_INCLUDES)))

$(FOURSTATE_BUILD)/top.vvp: $(BUILD)/four-state/sim-inputs.sha $(FOURSTATE_BUILD)/xcheck_registers.v
	@mkdir -p $(dir $@)
	iverilog -g2012 $(GATE_DEFINES) -Itb/top -o $@ -s tb_fic_top -s xcheck -s xcheck_registers \
		$(FOURSTATE_BENCH) $(FOURSTATE_BUILD)/xcheck_registers.v $(GATE_RTL) \
		> $(FOURSTATE_BUILD)/build.log 2>&1 || { grep -m 5 -i error $(FOURSTATE_BUILD)/build.log; exit 1; }

four-state: $(FOURSTATE_BUILD)/top.vvp
	$(call fourstate_run,$<,$(FOURSTATE_BUILD)/run)

# Planted fault: the pause frame register of pause_tx loses its reset, so
# the pause pins carry X. The run must fail in the monitor on those pins.
# It stops at the first X, since without valid pause frames the planes
# would never come up and the bring-up would wait out its limit.
FOURSTATE_BAD := tests/cases/gate/pause_tx.v
FOURSTATE_BAD_RTL := $(filter-out rtl/tx/pause_tx.v,$(GATE_RTL)) $(FOURSTATE_BAD)

$(eval $(call content_stamp,four-state/bad-inputs,$(FOURSTATE_BENCH) $(FOURSTATE_BAD_RTL) $(GATE_INCLUDES)))

$(FOURSTATE_BUILD)/bad.vvp: $(BUILD)/four-state/bad-inputs.sha
	@mkdir -p $(dir $@)
	@if cmp -s rtl/tx/pause_tx.v $(FOURSTATE_BAD); then echo "FAIL four-state-bad: the case changes nothing"; exit 1; fi
	iverilog -g2012 $(GATE_DEFINES) -Itb/top -o $@ -s tb_fic_top -s xcheck $(FOURSTATE_BENCH) $(FOURSTATE_BAD_RTL) \
		> $(FOURSTATE_BUILD)/bad-build.log 2>&1 || { grep -m 5 -i error $(FOURSTATE_BUILD)/bad-build.log; exit 1; }

four-state-bad: $(FOURSTATE_BUILD)/bad.vvp
	@if $(MAKE) --no-print-directory four-state-judge FOURSTATE_VVP=$< FOURSTATE_DIR=$(FOURSTATE_BUILD)/bad; then \
	  echo "FAIL four-state-bad: the run passed with the planted fault"; exit 1; fi
	@grep -q '^FAIL xcheck.*fab_pause' $(FOURSTATE_BUILD)/bad/bringup.log || \
	  { echo "FAIL four-state-bad: the run failed, but not on fab_pause"; exit 1; }
	@echo "four-state-bad: the pause frame register without reset was caught on fab_pause"

.PHONY: four-state-judge
four-state-judge:
	$(call fourstate_run,$(FOURSTATE_VVP),$(FOURSTATE_DIR),+xcheck_stop)

# SIMULATION NETLIST
# The netlist is written from the flow's synthesized design as it stands,
# with its ECP5 I/O cells, PLLs and block RAMs left as instances for the
# bench's models. Only the scope records, which carry no logic, are dropped.
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_JSON ?= $(FLOW_DIR)/fic_top.json
NETLIST_CELLS := $(shell yosys-config --datdir)/ecp5/common_sim.vh $(shell yosys-config --datdir)/ecp5/ccu2c_sim.vh
NETLIST_LIBRARY := $(shell yosys-config --datdir)/simcells.v
NETLIST_BENCH := tb/gate/tb_netlist.v $(GATE_PIECES) $(GATE_ECP5_MODELS) tb/gate/DP16KD.v $(NETLIST_CELLS)
NETLIST_DEFINES := -DNO_INCLUDES -DSCOREBOARD=tb_netlist.board -DLINE_SCOREBOARD=tb_netlist
# The netlist model is compiled at -O1 with cold code at -O0: at Verilator's
# default of -Os one of its three compile units alone took 39 minutes.
NETLIST_JOBS ?= 3
NETLIST_VERILATOR = verilator --binary --timing -j $(NETLIST_JOBS) -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Itb/top

netlist: $(NETLIST_BUILD)/fic_top.v

$(NETLIST_BUILD)/fic_top.v: $(NETLIST_JSON)
	@mkdir -p $(dir $@)
	yosys -q -l $(NETLIST_BUILD)/netlist.log -p "read_json $<; delete t:\$$scopeinfo; stat; write_verilog -noattr $@.new"
	mv $@.new $@

$(eval $(call content_stamp,netlist/bench-inputs,$(NETLIST_BENCH) $(GATE_INCLUDES)))

$(NETLIST_BUILD)/vl/tb_netlist: $(NETLIST_BUILD)/fic_top.v $(BUILD)/netlist/bench-inputs.sha
	@mkdir -p $(dir $@)
	@start=$$(date +%s); $(NETLIST_VERILATOR) --top-module tb_netlist $(NETLIST_DEFINES) --Mdir $(dir $@) -o tb_netlist \
		$(NETLIST_BENCH) $< -v $(NETLIST_LIBRARY) > $(NETLIST_BUILD)/verilator.log 2>&1 || \
		{ grep -m 5 '%Error' $(NETLIST_BUILD)/verilator.log; echo "FAIL netlist-smoke: bench does not build against the netlist"; exit 1; }; \
	  echo "INFO netlist-smoke: Verilator build $$(( $$(date +%s) - start )) s"

# NETLIST SMOKE
# The smoke steps of the RTL run against the netlist, judged at the pins and
# over the host port. It passes on the bench's pass line with no FAIL or
# ERROR line, the same rule as the RTL run without the model comparison.
define netlist_run
	@mkdir -p $(2)
	@start=$$(date +%s); $(1) +test=smoke $(3) > $(2)/smoke.log 2>&1; \
	  echo "INFO netlist-smoke: simulator exit $$?, $$(( $$(date +%s) - start )) s"
	@grep -E '^(INFO|PASS|FAIL|ERROR)' $(2)/smoke.log | grep -v '^INFO class' | head -n 60
	@grep -q '^PASS smoke$$' $(2)/smoke.log && ! grep -qE '^(FAIL|ERROR)' $(2)/smoke.log || \
	  { echo "FAIL netlist-smoke: see $(2)/smoke.log"; exit 1; }
endef

netlist-smoke: $(NETLIST_BUILD)/vl/tb_netlist
	$(call netlist_run,$<,$(NETLIST_BUILD)/run)

.PHONY: netlist-judge
netlist-judge:
	$(call netlist_run,$(NETLIST_SIMULATOR),$(NETLIST_RUN),+stop_on_line_error)

# Planted fault: the LUT4 feeding bit 5 of the line framer's output word is
# inverted in a copy of the flow JSON. Every line frame then fails its CRC.
# The line receiver never locks, so it reports nothing itself, and the fault
# is caught at the end of the run as lossless cells lost. The early stop on
# a rejected frame only shortens runs that lock first.
NETLIST_BAD := tests/cases/gate/netlist_line_word.args

$(eval $(call content_stamp,netlist/bad-inputs,$(NETLIST_BAD) scripts/gate_plant.py))

$(NETLIST_BUILD)/bad/fic_top.json: $(NETLIST_JSON) $(BUILD)/netlist/bad-inputs.sha
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/gate_plant.py $< $@.new $$(cat $(NETLIST_BAD))
	mv $@.new $@

$(NETLIST_BUILD)/bad/fic_top.v: $(NETLIST_BUILD)/bad/fic_top.json
	yosys -q -l $(NETLIST_BUILD)/bad/netlist.log -p "read_json $<; delete t:\$$scopeinfo; write_verilog -noattr $@.new"
	mv $@.new $@

$(NETLIST_BUILD)/bad/vl/tb_netlist: $(NETLIST_BUILD)/bad/fic_top.v $(BUILD)/netlist/bench-inputs.sha
	@mkdir -p $(dir $@)
	@$(NETLIST_VERILATOR) --top-module tb_netlist $(NETLIST_DEFINES) --Mdir $(dir $@) -o tb_netlist \
		$(NETLIST_BENCH) $< -v $(NETLIST_LIBRARY) > $(NETLIST_BUILD)/bad/verilator.log 2>&1 || \
		{ grep -m 5 '%Error' $(NETLIST_BUILD)/bad/verilator.log; echo "FAIL netlist-smoke-bad: bench does not build"; exit 1; }

netlist-smoke-bad: $(NETLIST_BUILD)/bad/vl/tb_netlist
	@if $(MAKE) --no-print-directory netlist-judge NETLIST_SIMULATOR=$< NETLIST_RUN=$(NETLIST_BUILD)/bad/run; then \
	  echo "FAIL netlist-smoke-bad: the smoke run passed with the planted fault"; exit 1; fi
	@grep -q '^FAIL scoreboard: class [0-9] is lossless and lost' $(NETLIST_BUILD)/bad/run/smoke.log || \
	  { echo "FAIL netlist-smoke-bad: the run failed, but not on lost lossless cells"; exit 1; }
	@echo "netlist-smoke-bad: the inverted line word bit was caught as lost lossless cells"
