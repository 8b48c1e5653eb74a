# FULL DEVICE: LINT, SYNTHESIS, PACK, PLACE AND ROUTE, BITSTREAM

FLOW_DIR := $(BUILD)/flow
FLOW_LPF := constraints/fic_top.lpf
FLOW_FLOORPLAN := constraints/floorplan.py
FLOW_ROUTES := constraints/edge_clocks.py
FLOW_RTL := rtl/fic_top.v $(sort $(wildcard rtl/io/*.v) $(wildcard rtl/core/*.v) \
            $(wildcard rtl/rx/*.v) $(wildcard rtl/tx/*.v) $(wildcard rtl/ecc/*.v))
FLOW_SEED ?= 1
FLOW_SEEDS ?= 1 2 3 4
FLOW_PLACER ?= static
FLOW_ROUTER ?= router2
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CELLS_COMMON := $(shell yosys-config --datdir)/ecp5/common_sim.vh

.PHONY: lint synth pack pnr pnr-seeds pnr-record bit bit-record full

$(eval $(call content_stamp,flow/inputs,$(FLOW_RTL) $(FLOW_LPF)))
$(eval $(call content_stamp,flow/placement,$(FLOW_LPF) $(FLOW_FLOORPLAN) $(FLOW_ROUTES)))

# LINT
# The tool's cell models are read as libraries so only our own files are checked.
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-SPECIFYIGN -DNO_INCLUDES --top-module fic_top \
	  tests/lint/waivers.vlt -v $(CELLS_BB) -v $(CELLS_COMMON) -v tb/cellbank/DP16KD.v $(FLOW_RTL)

# SYNTHESIS
# ABC9's don't-care pass (&mfs) ran for over 20 minutes on the admission
# compare network without finishing, and its closing equivalence check
# (&verify) for over 17 minutes, so both are turned off.
synth: $(FLOW_DIR)/fic_top.json

$(FLOW_DIR)/fic_top.json: $(BUILD)/flow/inputs.sha
	@mkdir -p $(FLOW_DIR)
	yosys -q -l $(FLOW_DIR)/synth.log -p "read_verilog $(FLOW_RTL); scratchpad -set abc9.nomfs 1; scratchpad -set abc9.verify 0; \
	  synth_ecp5 -top fic_top -json $@.new; tee -o $(FLOW_DIR)/synth_stat.txt stat"
	$(PYTHON) scripts/check_synth.py $(FLOW_DIR)/synth.log $(FLOW_DIR)/synth_stat.txt
	mv $@.new $@

# PACK
pack: $(FLOW_DIR)/pack.log

$(FLOW_DIR)/pack.log: $(FLOW_DIR)/fic_top.json $(BUILD)/flow/inputs.sha
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(FLOW_LPF) \
	  --pack-only -q -l $@.new
	mv $@.new $@

# PLACE AND ROUTE
# nextpnr exits with an error on a missed clock or a hold violation; the report
# check then confirms every clock was timed at its own target. The edge clock
# routes of planes 1 and 3 are locked before routing, as in the ring, and checked
# with the SCLK lags derived from them.
pnr: $(FLOW_DIR)/seed$(FLOW_SEED)/fic_top.config

$(FLOW_DIR)/seed%/fic_top.config: $(FLOW_DIR)/fic_top.json $(BUILD)/flow/placement.sha
	@mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $* --placer $(FLOW_PLACER) --router $(FLOW_ROUTER) \
	  --json $< --lpf $(FLOW_LPF) --pre-place $(FLOW_FLOORPLAN) --pre-route $(FLOW_ROUTES) --textcfg $@.new \
	  --report $(dir $@)report.json --detailed-timing-report --sdf $(dir $@)routed.sdf \
	  --write $(dir $@)routed.json -q -l $(dir $@)nextpnr.log
	$(PYTHON) scripts/check_timing.py $(dir $@)report.json $(dir $@)nextpnr.log
	$(PYTHON) scripts/check_edge_clocks.py --lpf $(FLOW_LPF) $(dir $@)routed.json $(dir $@)routed.sdf
	mv $@.new $@

pnr-seeds:
	$(MAKE) -k $(foreach s,$(FLOW_SEEDS),$(FLOW_DIR)/seed$(s)/fic_top.config)

# RECORDING RUN
# Not a sign-off. nextpnr is told to finish and write its reports even when a
# clock misses, so that a failing run can still be measured, its congestion
# summed by unit and its placement drawn. make pnr keeps the strict options.
# Router2 has oscillated without end on some seeds, so a recording run is
# stopped at FLOW_RECORD_LIMIT seconds and then fails.
FLOW_RECORD_SEED ?= 1
FLOW_RECORD_LIMIT ?= 10800

pnr-record: $(FLOW_DIR)/record$(FLOW_RECORD_SEED)/congestion.md

$(FLOW_DIR)/record%/congestion.md: $(FLOW_DIR)/fic_top.json $(BUILD)/flow/placement.sha
	@mkdir -p $(dir $@)heat
	timeout $(FLOW_RECORD_LIMIT) nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $* --placer $(FLOW_PLACER) --router $(FLOW_ROUTER) \
	  --json $< --lpf $(FLOW_LPF) --pre-place $(FLOW_FLOORPLAN) --pre-route $(FLOW_ROUTES) \
	  --timing-allow-fail --router2-heatmap $(dir $@)heat/ \
	  --textcfg $(dir $@)fic_top.config --report $(dir $@)report.json --detailed-timing-report \
	  --write $(dir $@)routed.json -q -l $(dir $@)nextpnr.log
	$(PYTHON) scripts/plot_placement.py $(dir $@)routed.json $(dir $@)placement.png
	$(PYTHON) scripts/congestion_by_unit.py $(dir $@)heat/_congestion_by_net_1.csv > $@.new
	mv $@.new $@

# BITSTREAM
bit: $(FLOW_DIR)/seed$(FLOW_SEED)/fic_top.bit

$(FLOW_DIR)/seed%/fic_top.bit: $(FLOW_DIR)/seed%/fic_top.config
	ecppack --compress $< $@

# A recording run's bitstream shows that the routed design packs. It is not
# a release image while any clock misses.
bit-record: $(FLOW_DIR)/record$(FLOW_RECORD_SEED)/fic_top.bit

$(FLOW_DIR)/record%/fic_top.bit: $(FLOW_DIR)/record%/congestion.md
	ecppack --compress $(dir $@)fic_top.config $@

full: synth pnr-seeds bit
