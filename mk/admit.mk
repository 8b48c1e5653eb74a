# ADMISSION UNIT: LINT, TESTBENCH WITH MODEL COMPARISON, OUT-OF-CONTEXT TIMING

ADMIT_DIR := $(BUILD)/admit
ADMIT_RTL := rtl/core/admit.v rtl/core/admit_config.v rtl/core/admit_class.v rtl/core/admit_targets.v rtl/core/admit_cap.v \
	rtl/core/admit_free_list.v $(sort $(wildcard rtl/core/admit_source_use*.v))
ADMIT_TB := tb/admit/tb_admit.v
ADMIT_TEST_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28
ADMIT_TEST_CYCLES ?= 6000
# seed 1 runs the fill and drain programme,
# seed 2 random writes under every pool factor,
# seed 3 few departures and writes, so admissions take the pools to their limits,
# seed 4 a small pool held at its limit by classes at alpha 2^-7 to 8 arriving together.
# Seeds 5 to 13 run the directed bursts of four arrivals: one class across its reserve, pool
# and headroom in consecutive decisions, alpha 2^-7 and 2^3 at their pool limits, P at zero,
# G at zero, a departure of the picked class in its decision cycle, a register write every
# 72 cycles with a train of holds, another class's pool admission in the cycle before,
# arrivals appearing ahead of the pick in the cycle after it, and picks without a target in
# a full memory.
ADMIT_TEST_ARGS_1 := +scenario=1
ADMIT_TEST_ARGS_2 := +scenario=0 +departure=10 +writes=5
ADMIT_TEST_ARGS_3 := +scenario=0 +departure=5 +writes=1
ADMIT_TEST_ARGS_4 := +scenario=3 +departure=20
ADMIT_TEST_CYCLES_4 := 3000
ADMIT_TEST_ARGS_5 := +scenario=4
ADMIT_TEST_CYCLES_5 := 3840
ADMIT_TEST_ARGS_6 := +scenario=5
ADMIT_TEST_CYCLES_6 := 4800
ADMIT_TEST_ARGS_7 := +scenario=6
ADMIT_TEST_CYCLES_7 := 2400
ADMIT_TEST_ARGS_8 := +scenario=7
ADMIT_TEST_CYCLES_8 := 2400
ADMIT_TEST_ARGS_9 := +scenario=8
ADMIT_TEST_CYCLES_9 := 5600
ADMIT_TEST_ARGS_10 := +scenario=9
ADMIT_TEST_CYCLES_10 := 5184
ADMIT_TEST_ARGS_11 := +scenario=10
ADMIT_TEST_CYCLES_11 := 4800
ADMIT_TEST_ARGS_12 := +scenario=11
ADMIT_TEST_CYCLES_12 := 3000
ADMIT_TEST_ARGS_13 := +scenario=12
ADMIT_TEST_CYCLES_13 := 11000
# Seeds 14 to 24 run the fairness caps: a long run with every cap off, every class capped at
# k = 0 and at k = 7, random cap changes, the review sequences R22, R23 and R20, a lossless
# class over its cap, a cap write in mid-traffic, core resets in mid-traffic and one heavy
# source on all four planes. The model comparison requires each to reach its cap events.
ADMIT_TEST_ARGS_14 := +scenario=13 +departure=20
ADMIT_TEST_CYCLES_14 := 10000
ADMIT_TEST_ARGS_15 := +scenario=14 +capshift=0 +heavy=100 +departure=15
ADMIT_TEST_CYCLES_15 := 3000
ADMIT_TEST_ARGS_16 := +scenario=14 +capshift=7 +departure=25
ADMIT_TEST_CYCLES_16 := 3000
ADMIT_TEST_ARGS_17 := +scenario=15 +departure=20
ADMIT_TEST_CYCLES_17 := 4000
ADMIT_TEST_ARGS_18 := +scenario=16
ADMIT_TEST_CYCLES_18 := 2000
ADMIT_TEST_ARGS_19 := +scenario=17
ADMIT_TEST_CYCLES_19 := 3000
ADMIT_TEST_ARGS_20 := +scenario=18
ADMIT_TEST_CYCLES_20 := 2600
ADMIT_TEST_ARGS_21 := +scenario=19
ADMIT_TEST_CYCLES_21 := 1800
ADMIT_TEST_ARGS_22 := +scenario=20
ADMIT_TEST_CYCLES_22 := 3200
ADMIT_TEST_ARGS_23 := +scenario=21
ADMIT_TEST_CYCLES_23 := 2400
ADMIT_TEST_ARGS_24 := +scenario=22 +departure=20
ADMIT_TEST_CYCLES_24 := 5000
ADMIT_SEEDS ?= 1 2 3
ADMIT_FREQ ?= 145

.PHONY: admit-lint admit-test admit-selftest admit-ooc admit-targets-compare

admit-lint:
	verilator --lint-only -Wall --top-module admit $(ADMIT_RTL)
	verilator --lint-only -Wall --top-module admit_ooc tb/admit/admit_ooc.v $(ADMIT_RTL)

$(ADMIT_DIR)/tb_admit.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)
	iverilog -g2012 -o $@ $(ADMIT_TB) $(ADMIT_RTL)

# Each seed must print PASS, and the model must agree with its dump
define admit_seed
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=$(1) +cycles=$(or $(ADMIT_TEST_CYCLES_$(1)),$(ADMIT_TEST_CYCLES)) \
	  $(ADMIT_TEST_ARGS_$(1)) \
	  +dump=$(ADMIT_DIR)/dump_$(1).txt > $(ADMIT_DIR)/tb_$(1).log 2>&1; \
	sed -n '/^cycles /,$$p' $(ADMIT_DIR)/tb_$(1).log | grep -v finish; \
	grep -q "^PASS tb_admit" $(ADMIT_DIR)/tb_$(1).log || status=1; \
	$(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/dump_$(1).txt || status=1;
endef

# the cap bits for u and u + 1 swapped when the last decision took no cell of the index
$(ADMIT_DIR)/tb_admit_cap_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/cap_bad
	sed -e '/default: begin/,/end/{s/cap_pass\[p\] = below_zero;/cap_pass[p] = below_one;/;s/cap_pass_one_more\[p\] = below_one;/cap_pass_one_more[p] = below_zero;/}' \
	  rtl/core/admit_cap.v > $(ADMIT_DIR)/cap_bad/admit_cap.v
	! cmp -s rtl/core/admit_cap.v $(ADMIT_DIR)/cap_bad/admit_cap.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_cap.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/cap_bad/admit_cap.v

admit-test: $(ADMIT_DIR)/tb_admit.vvp $(ADMIT_DIR)/tb_admit_cap_bad.vvp
	@status=0; \
	$(foreach seed,$(ADMIT_TEST_SEEDS),$(call admit_seed,$(seed))) \
	vvp -n $(ADMIT_DIR)/tb_admit_cap_bad.vvp +seed=18 +cycles=2000 $(ADMIT_TEST_ARGS_18) \
	  +dump=$(ADMIT_DIR)/cap_bad/dump.txt > $(ADMIT_DIR)/cap_bad/tb.log 2>&1; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/cap_bad/dump.txt > $(ADMIT_DIR)/cap_bad/compare.log 2>&1; \
	then echo "FAIL planted swap of the cap bits for u and u + 1: matched the model"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, plane [0-3] decision" $(ADMIT_DIR)/cap_bad/compare.log; \
	then echo "ok   planted swap of the cap bits for u and u + 1: $$(grep -m1 mismatch $(ADMIT_DIR)/cap_bad/compare.log)"; \
	else echo "FAIL planted swap of the cap bits for u and u + 1: rejected for another reason"; \
	  tail -5 $(ADMIT_DIR)/cap_bad/compare.log; status=1; fi; \
	exit $$status

# seed 25 writes a cap shift while the cap is off, which must request no hold
ADMIT_TEST_ARGS_25 := +scenario=23
ADMIT_TEST_CYCLES_25 := 3000

# seed 26 writes P and then resets core, which must keep it
ADMIT_TEST_ARGS_26 := +scenario=24
ADMIT_TEST_CYCLES_26 := 3000

# seed 27 resets core in hold cycles 4, 5, 6 and 7 of a write's hold, with reserve, pool and
# headroom in use, G, H and P written, pool factors below and above 1 and hyst set. After every
# core reset of every seed the bench compares each class's state with the kept constants and
# empty counters, in the first cycle after the reset.
ADMIT_TEST_ARGS_27 := +scenario=25
ADMIT_TEST_CYCLES_27 := 1152

# seed 28 is scenario 25 with a rise written before every reset, so the resets in hold cycles
# 4 and 5 keep it pending: the rise check must ask for no hold in the first three cycles after
# the reset, and its first request reads the state of the first cycle after it
ADMIT_TEST_ARGS_28 := +scenario=25 +pendingreset=1
ADMIT_TEST_CYCLES_28 := 1152

# The checks must catch a planted fault and a corrupted dump
$(ADMIT_DIR)/tb_admit_planted.vvp: $(ADMIT_TB) $(ADMIT_RTL) tb/admit/cases/plant_reused_pointer.v
	@mkdir -p $(ADMIT_DIR)
	iverilog -g2012 -o $@ $(ADMIT_TB) $(ADMIT_RTL) tb/admit/cases/plant_reused_pointer.v

# a pool test that passes at a margin of zero, planted in a copy of the class state
$(ADMIT_DIR)/tb_admit_charge_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/charge_bad
	sed -e 's/!\(next_[a-z_]*\)\[19\]/(!\1[19] || \&\1)/g' -e 's/!margin_now\[19\]/(!margin_now[19] || \&margin_now)/g' \
	  rtl/core/admit_class.v > $(ADMIT_DIR)/charge_bad/admit_class.v
	! cmp -s rtl/core/admit_class.v $(ADMIT_DIR)/charge_bad/admit_class.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_class.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/charge_bad/admit_class.v

# the pick taking the last arrival from the pointer instead of the first
$(ADMIT_DIR)/tb_admit_pick_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/pick_bad
	sed 's/for (k = 3; k >= 0; k = k - 1) begin/for (k = 0; k < 4; k = k + 1) begin/' \
	  rtl/core/admit.v > $(ADMIT_DIR)/pick_bad/admit.v
	! cmp -s rtl/core/admit.v $(ADMIT_DIR)/pick_bad/admit.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/pick_bad/admit.v

# an admission hold of nine cycles, which moves the pointer off its phase
$(ADMIT_DIR)/tb_admit_hold_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/hold_bad
	sed "s/hold_count == 4'd8 ? 4'd0/hold_count == 4'd9 ? 4'd0/" \
	  rtl/core/admit_config.v > $(ADMIT_DIR)/hold_bad/admit_config.v
	! cmp -s rtl/core/admit_config.v $(ADMIT_DIR)/hold_bad/admit_config.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_config.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/hold_bad/admit_config.v

# the cap bit ignoring an admission of the same source and class in the cycle before
$(ADMIT_DIR)/tb_admit_cap_last_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/cap_last_bad
	sed 's/same_source_class ? sign_cap_more : sign_cap);/same_source_class ? sign_cap : sign_cap);/' \
	  rtl/core/admit.v > $(ADMIT_DIR)/cap_last_bad/admit.v
	! cmp -s rtl/core/admit.v $(ADMIT_DIR)/cap_last_bad/admit.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/cap_last_bad/admit.v

# the rebuild registers loaded in a hold and in the register reset only, not in a core reset,
# so the classes take values formed from the counters of the last hold
$(ADMIT_DIR)/tb_admit_rebuild_load_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/rebuild_load_bad
	sed "s/rst || hold_count == 4'd5/keep_rst || hold_count == 4'd5/" \
	  rtl/core/admit_config.v > $(ADMIT_DIR)/rebuild_load_bad/admit_config.v
	! cmp -s rtl/core/admit_config.v $(ADMIT_DIR)/rebuild_load_bad/admit_config.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_config.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/rebuild_load_bad/admit_config.v

# the rise picked from the fits of hold cycle 5 instead of hold cycle 4, a cycle late
$(ADMIT_DIR)/tb_admit_rise_late_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/rise_late_bad
	sed 's/pending\[\(k\|16\)\] \&\& fits\[\(k\|16\)\]/pending[\1] \&\& fits_registered[\2]/' \
	  rtl/core/admit_config.v > $(ADMIT_DIR)/rise_late_bad/admit_config.v
	! cmp -s rtl/core/admit_config.v $(ADMIT_DIR)/rise_late_bad/admit_config.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_config.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/rise_late_bad/admit_config.v

# the rise check free to ask for a hold in the first cycle after a core reset, planted in a copy
$(ADMIT_DIR)/tb_admit_rise_reset_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/rise_reset_bad
	sed -e "s/quiet <= 4'd4;/quiet <= 4'd8;/" -e "s/quiet_done <= 1'b0;/quiet_done <= 1'b1;/" \
	  rtl/core/admit_config.v > $(ADMIT_DIR)/rise_reset_bad/admit_config.v
	test $$(diff rtl/core/admit_config.v $(ADMIT_DIR)/rise_reset_bad/admit_config.v | grep -c '^>') = 2
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_config.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/rise_reset_bad/admit_config.v

# a plane's count never ready, planted in a copy of the source-count unit
$(ADMIT_DIR)/tb_admit_ready_bad.vvp: $(ADMIT_TB) $(ADMIT_RTL)
	@mkdir -p $(ADMIT_DIR)/ready_bad
	sed 's/ready\[p\] <= header_valid\[p\] && (ready\[p\] || load\[p\]) && !rst;/ready[p] <= 1'"'"'b0;/' \
	  rtl/core/admit_source_use.v > $(ADMIT_DIR)/ready_bad/admit_source_use.v
	! cmp -s rtl/core/admit_source_use.v $(ADMIT_DIR)/ready_bad/admit_source_use.v
	iverilog -g2012 -o $@ $(ADMIT_TB) $(filter-out rtl/core/admit_source_use.v,$(ADMIT_RTL)) \
	  $(ADMIT_DIR)/ready_bad/admit_source_use.v

admit-selftest: $(ADMIT_DIR)/tb_admit.vvp $(ADMIT_DIR)/tb_admit_planted.vvp $(ADMIT_DIR)/tb_admit_charge_bad.vvp \
  $(ADMIT_DIR)/tb_admit_pick_bad.vvp $(ADMIT_DIR)/tb_admit_hold_bad.vvp $(ADMIT_DIR)/tb_admit_ready_bad.vvp \
  $(ADMIT_DIR)/tb_admit_cap_last_bad.vvp $(ADMIT_DIR)/tb_admit_rebuild_load_bad.vvp \
  $(ADMIT_DIR)/tb_admit_rise_late_bad.vvp $(ADMIT_DIR)/tb_admit_rise_reset_bad.vvp
	@status=0; \
	vvp -n $(ADMIT_DIR)/tb_admit_rise_reset_bad.vvp +seed=28 +cycles=$(ADMIT_TEST_CYCLES_28) $(ADMIT_TEST_ARGS_28) \
	  +dump=$(ADMIT_DIR)/rise_reset_bad/dump.txt > $(ADMIT_DIR)/rise_reset_bad/tb.log 2>&1; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/rise_reset_bad/dump.txt > $(ADMIT_DIR)/rise_reset_bad/compare.log 2>&1; \
	then echo "FAIL planted rise check in the first cycle after a core reset: matched the model"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, effective registers" $(ADMIT_DIR)/rise_reset_bad/compare.log; \
	then echo "ok   planted rise check in the first cycle after a core reset: $$(grep -m1 -o 'mismatch at cycle [0-9]*, effective registers' $(ADMIT_DIR)/rise_reset_bad/compare.log)"; \
	else echo "FAIL planted rise check in the first cycle after a core reset: rejected for another reason"; \
	  tail -5 $(ADMIT_DIR)/rise_reset_bad/compare.log; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_rise_late_bad.vvp +seed=5 +cycles=$(ADMIT_TEST_CYCLES_5) $(ADMIT_TEST_ARGS_5) \
	  +dump=$(ADMIT_DIR)/rise_late_bad/dump.txt > $(ADMIT_DIR)/rise_late_bad/tb.log 2>&1; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/rise_late_bad/dump.txt > $(ADMIT_DIR)/rise_late_bad/compare.log 2>&1; \
	then echo "FAIL planted rise pick a cycle late: matched the model"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, effective registers" $(ADMIT_DIR)/rise_late_bad/compare.log; \
	then echo "ok   planted rise pick a cycle late: $$(grep -m1 -o 'mismatch at cycle [0-9]*, effective registers' $(ADMIT_DIR)/rise_late_bad/compare.log)"; \
	else echo "FAIL planted rise pick a cycle late: rejected for another reason"; \
	  tail -5 $(ADMIT_DIR)/rise_late_bad/compare.log; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_cap_last_bad.vvp +seed=19 +cycles=$(ADMIT_TEST_CYCLES_19) $(ADMIT_TEST_ARGS_19) \
	  +dump=$(ADMIT_DIR)/cap_last_bad/dump.txt > $(ADMIT_DIR)/cap_last_bad/tb.log 2>&1; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/cap_last_bad/dump.txt > $(ADMIT_DIR)/cap_last_bad/compare.log 2>&1; \
	then echo "FAIL planted cap bit ignoring the last decision: matched the model"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, plane [0-3] decision" $(ADMIT_DIR)/cap_last_bad/compare.log; \
	then echo "ok   planted cap bit ignoring the last decision: $$(grep -m1 mismatch $(ADMIT_DIR)/cap_last_bad/compare.log)"; \
	else echo "FAIL planted cap bit ignoring the last decision: rejected for another reason"; \
	  tail -5 $(ADMIT_DIR)/cap_last_bad/compare.log; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_ready_bad.vvp +seed=19 +cycles=600 $(ADMIT_TEST_ARGS_19) > $(ADMIT_DIR)/ready_bad/tb.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/ready_bad/tb.log && \
	  grep -q "plane picked or decided without its count ready" $(ADMIT_DIR)/ready_bad/tb.log; \
	then echo "ok   planted count never ready: $$(grep -m1 'count ready' $(ADMIT_DIR)/ready_bad/tb.log)"; \
	else echo "FAIL planted count never ready: not detected"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=19 +cycles=600 $(ADMIT_TEST_ARGS_19) +lead=5 > $(ADMIT_DIR)/short_lead.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/short_lead.log && \
	  grep -q "cell presented fewer than eight cycles after its header rose" $(ADMIT_DIR)/short_lead.log; \
	then echo "ok   headers leading by five cycles: rejected"; \
	else echo "FAIL headers leading by five cycles: accepted"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=19 +cycles=600 $(ADMIT_TEST_ARGS_19) \
	  +dump=$(ADMIT_DIR)/short_dump.txt > $(ADMIT_DIR)/short_dump.log 2>&1; \
	awk '!done && $$39 == "1" { $$40 = "fff"; done = 1 } { print }' $(ADMIT_DIR)/short_dump.txt \
	  > $(ADMIT_DIR)/bad_read.txt; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/bad_read.txt > $(ADMIT_DIR)/bad_read.log 2>&1; \
	then echo "FAIL host read of a wrong count: accepted"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, SOURCE_USE" $(ADMIT_DIR)/bad_read.log && grep -q "^1 mismatches" $(ADMIT_DIR)/bad_read.log; \
	then echo "ok   host read of a wrong count: $$(grep -m1 mismatch $(ADMIT_DIR)/bad_read.log)"; \
	else echo "FAIL host read of a wrong count: rejected for another reason"; tail -5 $(ADMIT_DIR)/bad_read.log; status=1; fi; \
	awk '!done && $$6 == "1" { $$19 = ($$19 + 1) % 32; done = 1 } { print }' $(ADMIT_DIR)/short_dump.txt \
	  > $(ADMIT_DIR)/bad_source.txt; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/bad_source.txt > $(ADMIT_DIR)/bad_source.log 2>&1; \
	then echo "FAIL departure of another source: accepted"; status=1; \
	elif grep -q "^mismatch at cycle [0-9]*, departure of pointer" $(ADMIT_DIR)/bad_source.log; \
	then echo "ok   departure of another source: $$(grep -m1 mismatch $(ADMIT_DIR)/bad_source.log)"; \
	else echo "FAIL departure of another source: rejected for another reason"; tail -5 $(ADMIT_DIR)/bad_source.log; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_pick_bad.vvp +seed=1 +cycles=$(ADMIT_TEST_CYCLES) $(ADMIT_TEST_ARGS_1) \
	  > $(ADMIT_DIR)/pick_bad/tb.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/pick_bad/tb.log && \
	  grep -q "picked arrival not decided" $(ADMIT_DIR)/pick_bad/tb.log && \
	  grep -q "arrival decided other than the one picked in the cycle before" $(ADMIT_DIR)/pick_bad/tb.log; \
	then echo "ok   planted pick of the last arrival: $$(grep -m1 'picked' $(ADMIT_DIR)/pick_bad/tb.log)"; \
	else echo "FAIL planted pick of the last arrival: order check did not fire"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_hold_bad.vvp +seed=1 +cycles=$(ADMIT_TEST_CYCLES) $(ADMIT_TEST_ARGS_1) \
	  > $(ADMIT_DIR)/hold_bad/tb.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/hold_bad/tb.log && \
	  grep -Eq "arrival not decided within (four|22) cycles|picked arrival not decided|arrival taken in a hold cycle" \
	    $(ADMIT_DIR)/hold_bad/tb.log; \
	then echo "ok   planted hold of nine cycles: $$(grep -m1 -E 'not decided|in a hold cycle' $(ADMIT_DIR)/hold_bad/tb.log)"; \
	else echo "FAIL planted hold of nine cycles: order and deferral checks did not fire"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_rebuild_load_bad.vvp +seed=27 +cycles=$(ADMIT_TEST_CYCLES_27) $(ADMIT_TEST_ARGS_27) \
	  > $(ADMIT_DIR)/rebuild_load_bad/tb.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/rebuild_load_bad/tb.log && \
	  grep -q "class state after a core reset differs" $(ADMIT_DIR)/rebuild_load_bad/tb.log; \
	then echo "ok   planted rebuild load without the core reset: $$(grep -m1 -o '[0-9]* classes differed' $(ADMIT_DIR)/rebuild_load_bad/tb.log)"; \
	else echo "FAIL planted rebuild load without the core reset: reset state check did not fire"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=27 +cycles=$(ADMIT_TEST_CYCLES_27) $(ADMIT_TEST_ARGS_27) +resetlen=2 \
	  > $(ADMIT_DIR)/reset_two.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/reset_two.log && \
	  grep -q "class state after a core reset differs" $(ADMIT_DIR)/reset_two.log; \
	then echo "ok   core resets of two cycles: rejected, $$(grep -m1 -o '[0-9]* classes differed' $(ADMIT_DIR)/reset_two.log)"; \
	else echo "FAIL core resets of two cycles: reset state check did not fire"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=27 +cycles=$(ADMIT_TEST_CYCLES_27) $(ADMIT_TEST_ARGS_27) +resetlen=3 \
	  +dump=$(ADMIT_DIR)/reset_three.txt > $(ADMIT_DIR)/reset_three.log 2>&1; \
	if grep -q "^PASS tb_admit" $(ADMIT_DIR)/reset_three.log && \
	  grep -q "^core reset checks [1-9][0-9]* of" $(ADMIT_DIR)/reset_three.log && \
	  $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/reset_three.txt > $(ADMIT_DIR)/reset_three_compare.log 2>&1; \
	then echo "ok   core resets of exactly three cycles: pass"; \
	else echo "FAIL core resets of exactly three cycles: rejected"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit.vvp +seed=5 +cycles=100 $(ADMIT_TEST_ARGS_5) > $(ADMIT_DIR)/short_directed.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/short_directed.log && \
	  grep -q "headroom to drop in a burst not reached" $(ADMIT_DIR)/short_directed.log; \
	then echo "ok   directed run too short for its boundaries: rejected"; \
	else echo "FAIL directed run too short for its boundaries: accepted"; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_charge_bad.vvp +seed=4 +cycles=$(ADMIT_TEST_CYCLES_4) $(ADMIT_TEST_ARGS_4) \
	  +dump=$(ADMIT_DIR)/charge_bad/dump.txt > $(ADMIT_DIR)/charge_bad/tb.log 2>&1; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/charge_bad/dump.txt > $(ADMIT_DIR)/charge_bad/compare.log 2>&1; \
	then echo "FAIL planted pool test at a zero margin: matched the model"; status=1; \
	elif grep -q "mismatch" $(ADMIT_DIR)/charge_bad/compare.log; \
	then echo "ok   planted pool test at a zero margin: $$(grep -m1 mismatch $(ADMIT_DIR)/charge_bad/compare.log)"; \
	else echo "FAIL planted pool test at a zero margin: rejected for another reason"; \
	  tail -5 $(ADMIT_DIR)/charge_bad/compare.log; status=1; fi; \
	vvp -n $(ADMIT_DIR)/tb_admit_planted.vvp +cycles=1500 > $(ADMIT_DIR)/planted.log 2>&1; \
	if grep -q "^FAIL tb_admit" $(ADMIT_DIR)/planted.log && \
	  grep -Eq "pointer handed out twice|target pointer already holds a cell" $(ADMIT_DIR)/planted.log; \
	then echo "ok   planted reused pointer: detected"; \
	else echo "FAIL planted reused pointer: not detected"; status=1; fi; \
	if $(PYTHON) tb/admit/compare_model.py tb/admit/cases/corrupted_dump.txt > $(ADMIT_DIR)/corrupted.log 2>&1; \
	then echo "FAIL corrupted dump: accepted"; status=1; \
	elif grep -q "mismatch at cycle 7, plane 2 decision" $(ADMIT_DIR)/corrupted.log && grep -q "^1 mismatches" $(ADMIT_DIR)/corrupted.log; \
	then echo "ok   corrupted dump: mismatch at cycle 7"; \
	else echo "FAIL corrupted dump: rejected for another reason"; cat $(ADMIT_DIR)/corrupted.log; status=1; fi; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/absent.txt > /dev/null 2>&1; \
	then echo "FAIL missing dump: accepted"; status=1; \
	else echo "ok   missing dump: rejected"; fi; \
	{ echo "scenario 3 seed 0"; head -6 tb/admit/cases/corrupted_dump.txt; } > $(ADMIT_DIR)/few_refusals.txt; \
	if $(PYTHON) tb/admit/compare_model.py $(ADMIT_DIR)/few_refusals.txt > $(ADMIT_DIR)/few_refusals.log 2>&1; \
	then echo "FAIL pool limit scenario without refusals: accepted"; status=1; \
	elif grep -q "^scenario 3 made 0 pool refusals, fewer than 50" $(ADMIT_DIR)/few_refusals.log && \
	  ! grep -q "mismatch" $(ADMIT_DIR)/few_refusals.log; \
	then echo "ok   pool limit scenario without refusals: rejected"; \
	else echo "FAIL pool limit scenario without refusals: rejected for another reason"; \
	  cat $(ADMIT_DIR)/few_refusals.log; status=1; fi; \
	exit $$status

# TARGETS WITH REGISTERED POPS AGAINST THE LATE-POP VERSION
# Random traffic that keeps the free lists near empty, two seeds side by side, about a minute.
# A planted fault in one list must be reported as a mismatch.
ADMIT_TARGETS_TB := tb/admit/tb_admit_targets_compare.v tb/admit/admit_targets_late_pop.v \
	rtl/core/admit_targets.v rtl/core/admit_free_list.v

$(ADMIT_DIR)/tb_targets_compare.vvp: $(ADMIT_TARGETS_TB)
	@mkdir -p $(ADMIT_DIR)
	iverilog -g2012 -o $@ $(ADMIT_TARGETS_TB)

$(ADMIT_DIR)/tb_targets_planted.vvp: $(ADMIT_TARGETS_TB) tb/admit/cases/plant_pushed_behind_head.v
	@mkdir -p $(ADMIT_DIR)
	iverilog -g2012 -o $@ $(ADMIT_TARGETS_TB) tb/admit/cases/plant_pushed_behind_head.v

admit-targets-compare: $(ADMIT_DIR)/tb_targets_compare.vvp $(ADMIT_DIR)/tb_targets_planted.vvp
	@for seed in 1 2; do \
	  vvp -n $(ADMIT_DIR)/tb_targets_compare.vvp +seed=$$seed > $(ADMIT_DIR)/targets_$$seed.log 2>&1 & \
	done; \
	vvp -n $(ADMIT_DIR)/tb_targets_planted.vvp +seed=1 > $(ADMIT_DIR)/targets_planted.log 2>&1; wait
	@status=0; \
	for seed in 1 2; do \
	  grep "^INFO" $(ADMIT_DIR)/targets_$$seed.log; \
	  grep -q "^PASS tb_admit_targets_compare" $(ADMIT_DIR)/targets_$$seed.log && echo "ok   seed $$seed" || \
	    { grep -E "^(ERROR|FAIL)" $(ADMIT_DIR)/targets_$$seed.log | head -5; echo "FAIL seed $$seed"; status=1; }; \
	done; \
	if grep -q "^FAIL tb_admit_targets_compare: [0-9]* mismatches" $(ADMIT_DIR)/targets_planted.log; \
	then echo "ok   planted pushed entry: detected"; \
	else echo "FAIL planted pushed entry: not detected"; status=1; fi; \
	exit $$status

# OUT-OF-CONTEXT PLACE AND ROUTE
# Every port is registered in the wrapper, so all paths are register to register.
# The seeds run side by side; nextpnr stops with an error when the clock misses
# its target, so each seed's exit status is kept and the summary decides.
$(eval $(call content_stamp,admit/inputs,$(ADMIT_RTL) tb/admit/admit_ooc.v))

$(ADMIT_DIR)/admit_ooc.json: $(BUILD)/admit/inputs.sha
	@mkdir -p $(ADMIT_DIR)
	yosys -q -l $(ADMIT_DIR)/synth.log -p "read_verilog $(ADMIT_RTL) tb/admit/admit_ooc.v; \
	  synth_ecp5 -top admit_ooc -json $@; tee -q -o $(ADMIT_DIR)/stat.txt stat"

# ADMIT_PLACER=static places the same netlist with the static placer, into its own folder
ADMIT_PLACER ?=
ADMIT_ROUTE_DIR := $(ADMIT_DIR)$(if $(ADMIT_PLACER),/$(ADMIT_PLACER))

admit-ooc: $(ADMIT_DIR)/admit_ooc.json
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21" $(ADMIT_DIR)/stat.txt
	@mkdir -p $(ADMIT_ROUTE_DIR)
	for seed in $(ADMIT_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(ADMIT_FREQ) \
	      $(if $(ADMIT_PLACER),--placer $(ADMIT_PLACER)) \
	      --seed $$seed --json $< --report $(ADMIT_ROUTE_DIR)/report_$$seed.json \
	      --detailed-timing-report \
	      --write $(ADMIT_ROUTE_DIR)/routed_$$seed.json -q -l $(ADMIT_ROUTE_DIR)/nextpnr_$$seed.log; \
	    echo $$? > $(ADMIT_ROUTE_DIR)/nextpnr_$$seed.status ) & \
	done; wait
	$(PYTHON) runs/admit-ooc/summarize.py --target $(ADMIT_FREQ) --dir $(ADMIT_ROUTE_DIR) $(ADMIT_SEEDS)
