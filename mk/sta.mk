# STATIC TIMING: SETUP, HOLD AND CLOCK CROSSINGS OF A ROUTED RUN

# STA_RUN is a directory holding routed.json and report.json. STA_RECORD=n
# points it at the recording run of seed n.
ifdef STA_RECORD
STA_RUN ?= $(FLOW_DIR)/record$(STA_RECORD)
endif
STA_RUN ?= $(FLOW_DIR)/seed$(FLOW_SEED)
STA_DIR ?= $(BUILD)/sta/$(notdir $(STA_RUN))

.PHONY: sta-sdf setup hold crossings clock-insertion edge-clocks sta-selftest

# SDF
# Written from the routed JSON without placing or routing again. The option
# to allow a failed clock only lets the writer finish when a clock misses;
# the sign-off of each clock stays with make pnr.
sta-sdf: $(STA_DIR)/routed.sdf

$(STA_DIR)/routed.sdf: $(STA_RUN)/routed.json
	@mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --no-pack --no-place --no-route \
	  --timing-allow-fail --sdf $@.new -q -l $(STA_DIR)/sdf.log
	mv $@.new $@

# SETUP
# Every endpoint of one clock by unit, where nextpnr gives the worst path
# only. The check fails when its worst arrival or any pin arrival differs
# from nextpnr's own; add --fail-on-miss to SETUP_OPTIONS to fail on slack.
SETUP_CLOCK ?= $$glbnet$$core_clk
SETUP_PERIOD_NS ?= 11.111
SETUP_OPTIONS ?=
setup: $(STA_DIR)/routed.sdf
	$(PYTHON) scripts/check_setup.py --clock '$(SETUP_CLOCK)' --period-ns $(SETUP_PERIOD_NS) $(SETUP_OPTIONS) \
	  --cell-timing $(TRELLIS_DB)/ECP5/timing/speed_8/cells.json \
	  --report $(STA_RUN)/report.json $(STA_RUN)/routed.json $< > $(STA_DIR)/setup.txt; \
	  status=$$?; cat $(STA_DIR)/setup.txt; exit $$status

# HOLD
# The quadrant, tap and spine layout of the device sorts the short paths by
# where their clock paths part.
hold: $(STA_DIR)/routed.sdf
	$(PYTHON) scripts/check_hold.py --globals $(TRELLIS_DB)/ECP5/LFE5U-85F/globals.json \
	  --report $(STA_RUN)/report.json $(STA_RUN)/routed.json $< > $(STA_DIR)/hold.txt; \
	  status=$$?; cat $(STA_DIR)/hold.txt; exit $$status

# CLOCK INSERTION
# What nextpnr's own chip database gives the clock pins of every global net.
clock-insertion: $(STA_RUN)/routed.json
	@mkdir -p $(STA_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --no-pack --no-place --no-route \
	  --run scripts/clock_insertion.py -q -l $(STA_DIR)/clock_insertion.log > $(STA_DIR)/clock_insertion.txt; \
	  status=$$?; cat $(STA_DIR)/clock_insertion.txt; exit $$status

# CROSSINGS
crossings: constraints/crossings.tsv
	@mkdir -p $(STA_DIR)
	$(PYTHON) scripts/check_crossings.py --table $< $(STA_RUN)/report.json $(STA_RUN)/routed.json \
	  > $(STA_DIR)/crossings.txt; status=$$?; cat $(STA_DIR)/crossings.txt; exit $$status

# EDGE CLOCKS
# The same check as in the ring and make pnr, for a recording run, which
# make pnr cannot stand in for while a clock misses.
edge-clocks: $(STA_DIR)/routed.sdf
	$(PYTHON) scripts/check_edge_clocks.py --lpf constraints/fic_top.lpf $(STA_RUN)/routed.json $< \
	  > $(STA_DIR)/edge_clocks.txt; status=$$?; cat $(STA_DIR)/edge_clocks.txt; exit $$status

# SELFTEST
sta-selftest:
	PYTHON=$(PYTHON) BUILD=$(BUILD) TRELLIS_DB=$(TRELLIS_DB) sh tests/sta/selftest.sh
