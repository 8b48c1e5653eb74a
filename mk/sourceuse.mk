# SOURCE USE UNIT: LINT AND OUT-OF-CONTEXT TIMING

SOURCEUSE_DIR := $(BUILD)/sourceuse
SOURCEUSE_RTL := rtl/core/admit_source_use.v rtl/core/admit_source_use_ram.v rtl/core/admit_source_use_valid.v
SOURCEUSE_SEEDS ?= 1 2 3
SOURCEUSE_FREQ ?= 145

.PHONY: sourceuse-lint sourceuse-ooc

sourceuse-lint:
	verilator --lint-only -Wall --top-module admit_source_use $(SOURCEUSE_RTL)
	verilator --lint-only -Wall --top-module sourceuse_ooc tb/sourceuse/sourceuse_ooc.v $(SOURCEUSE_RTL)

# OUT-OF-CONTEXT PLACE AND ROUTE
# Every port is registered in the wrapper. admit_valid arrives late in the device, so
# its logic levels are checked on the netlist before any seed is placed. The seeds run
# side by side, one core each, and every seed must meet the clock.
$(eval $(call content_stamp,sourceuse/inputs,$(SOURCEUSE_RTL) tb/sourceuse/sourceuse_ooc.v))

$(SOURCEUSE_DIR)/sourceuse_ooc.json: $(BUILD)/sourceuse/inputs.sha
	@mkdir -p $(SOURCEUSE_DIR)
	yosys -q -l $(SOURCEUSE_DIR)/synth.log -p "read_verilog $(SOURCEUSE_RTL) tb/sourceuse/sourceuse_ooc.v; \
	  synth_ecp5 -top sourceuse_ooc -json $@; tee -q -o $(SOURCEUSE_DIR)/stat.txt stat"

sourceuse-ooc: $(SOURCEUSE_DIR)/sourceuse_ooc.json
	$(PYTHON) tb/sourceuse/late_levels.py $< --top sourceuse_ooc --net admit_valid_q --levels 1
	rm -f $(SOURCEUSE_DIR)/report_*.json $(SOURCEUSE_DIR)/nextpnr_*.status
	for seed in $(SOURCEUSE_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(SOURCEUSE_FREQ) \
	      --seed $$seed --json $< --report $(SOURCEUSE_DIR)/report_$$seed.json \
	      --detailed-timing-report \
	      --write $(SOURCEUSE_DIR)/routed_$$seed.json -q -l $(SOURCEUSE_DIR)/nextpnr_$$seed.log; \
	    echo $$? > $(SOURCEUSE_DIR)/nextpnr_$$seed.status ) & \
	done; wait
	$(PYTHON) runs/sourceuse-ooc/summarize.py --target $(SOURCEUSE_FREQ) --dir $(SOURCEUSE_DIR) \
	  --stat $(SOURCEUSE_DIR)/stat.txt $(SOURCEUSE_SEEDS)
