# SOURCE-COUNT UNIT: SELF-CHECKING TESTBENCH AND A PLANTED FAULT

SOURCEUSE_TEST_DIR := $(BUILD)/sourceuse-test
SOURCEUSE_TEST_RTL ?= $(sort $(wildcard rtl/core/admit_source_use*.v))
SOURCEUSE_TEST_TB := tb/sourceuse/tb_sourceuse.v
SOURCEUSE_TEST_SEEDS ?= 1 2 3 4 5 6 7 8
SOURCEUSE_TEST_CYCLES ?= 40000
SOURCEUSE_TEST_TIMEOUT ?= 300
# seeds 1 and 6 spread traffic, 2, 5 and 8 one heavy source on every plane with paired
# admissions and departures, 3 and 7 core resets in mid-traffic, 4 one index to 3,072 and back twice
SOURCEUSE_TEST_ARGS_1 := +scenario=0 +heavy=10
SOURCEUSE_TEST_ARGS_2 := +scenario=1 +heavy=85 +heavy_classes=2
SOURCEUSE_TEST_ARGS_3 := +scenario=2 +heavy=40
SOURCEUSE_TEST_ARGS_4 := +scenario=3
SOURCEUSE_TEST_ARGS_5 := +scenario=1 +heavy=90 +heavy_classes=1 +drop=30 +low=2
SOURCEUSE_TEST_ARGS_6 := +scenario=0 +heavy=30 +low=12 +fall=20 +admit=40
SOURCEUSE_TEST_ARGS_7 := +scenario=2 +heavy=80 +heavy_classes=1 +reset_gap=1200
SOURCEUSE_TEST_ARGS_8 := +scenario=1 +heavy=70 +heavy_classes=3 +admit=100 +drop=0

.PHONY: sourceuse-test sourceuse-test-bad

$(SOURCEUSE_TEST_DIR)/tb.vvp: $(SOURCEUSE_TEST_TB) $(SOURCEUSE_TEST_RTL)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_sourceuse $(SOURCEUSE_TEST_TB) $(SOURCEUSE_TEST_RTL)

# Every seed must print its PASS line. A crash or a time-out prints none.
define sourceuse_test_run
	timeout $(SOURCEUSE_TEST_TIMEOUT) vvp -n $(1) +seed=$(2) +cycles=$(SOURCEUSE_TEST_CYCLES) \
	  $(SOURCEUSE_TEST_ARGS_$(2)) > $(3) 2>&1; \
	grep -E "^(PASS|FAIL) tb_sourceuse" $(3) || echo "FAIL tb_sourceuse seed $(2): no result line";
endef

sourceuse-test: $(SOURCEUSE_TEST_DIR)/tb.vvp
	@status=0; \
	$(foreach seed,$(SOURCEUSE_TEST_SEEDS),\
	  $(call sourceuse_test_run,$<,$(seed),$(SOURCEUSE_TEST_DIR)/seed_$(seed).log) \
	  grep -q "^PASS tb_sourceuse" $(SOURCEUSE_TEST_DIR)/seed_$(seed).log || status=1;) \
	exit $$status

# PLANTED FAULT
# The sed script is applied to a copy of the unit, which must change, and some seed must then
# fail on the named check. The seeds stop at the first that does.
# The departure count of the cycle before is no longer forwarded to a departure of the
# same index, so two departures of one index in consecutive cycles count as one.
SOURCEUSE_TEST_BAD_SED ?= s/depart_index == departed_index_1;/depart_index != depart_index;/
SOURCEUSE_TEST_BAD_CHECK ?= use_count
SOURCEUSE_TEST_BAD_DIR := $(SOURCEUSE_TEST_DIR)/bad

$(SOURCEUSE_TEST_BAD_DIR)/tb.vvp: $(SOURCEUSE_TEST_TB) $(SOURCEUSE_TEST_RTL) FORCE
	@test -n '$(SOURCEUSE_TEST_BAD_SED)' -a -n '$(SOURCEUSE_TEST_BAD_CHECK)' || \
	  { echo "sourceuse-test-bad: no planted fault or check given"; exit 1; }
	@mkdir -p $(dir $@)
	for file in $(SOURCEUSE_TEST_RTL); do sed -e '$(SOURCEUSE_TEST_BAD_SED)' $$file > $(dir $@)$$(basename $$file); done
	@changed=0; for file in $(SOURCEUSE_TEST_RTL); do \
	  cmp -s $$file $(dir $@)$$(basename $$file) || changed=1; done; \
	  test $$changed = 1 || { echo "sourceuse-test-bad: the planted fault changes no line"; exit 1; }
	iverilog -g2012 -o $@ -s tb_sourceuse $(SOURCEUSE_TEST_TB) \
	  $(addprefix $(dir $@),$(notdir $(SOURCEUSE_TEST_RTL)))

sourceuse-test-bad: $(SOURCEUSE_TEST_BAD_DIR)/tb.vvp
	@$(foreach seed,$(SOURCEUSE_TEST_SEEDS),\
	  $(call sourceuse_test_run,$<,$(seed),$(SOURCEUSE_TEST_BAD_DIR)/seed_$(seed).log) \
	  if grep -Eq "^FAIL tb_sourceuse seed [0-9]+ cycle [0-9]+ plane [a-z0-9]+ $(SOURCEUSE_TEST_BAD_CHECK) expected" \
	    $(SOURCEUSE_TEST_BAD_DIR)/seed_$(seed).log; then echo "ok   planted fault caught by seed $(seed)"; exit 0; fi;) \
	echo "sourceuse-test-bad: no seed failed on $(SOURCEUSE_TEST_BAD_CHECK)"; exit 1
