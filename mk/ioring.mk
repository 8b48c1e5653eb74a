# I/O RING: PIN CHECK, SYNTHESIS, PLACE AND ROUTE, PACK

TRELLIS_DB ?= /usr/local/share/trellis/database
IODB := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
RING_SEED ?= 1
RING_DIR := $(BUILD)/ioring
RING_LPF := constraints/fic_top.lpf
RING_ROUTES := constraints/edge_clocks.py
RING_RTL := rtl/fic_top.v $(sort $(wildcard rtl/io/*.v)) rtl/stub/core_stand_in.v

.PHONY: pins pins-selftest ring ring-selftest

pins:
	$(PYTHON) scripts/check_pins.py --lpf $(RING_LPF) --rtl rtl/fic_top.v --iodb $(IODB) --doc doc/pins.rst

# Every bad case must be rejected, and for the reason its first line names
pins-selftest:
	@mkdir -p $(RING_DIR); status=0; \
	for case in tests/cases/pins/*.lpf; do \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "FAIL $$case: no expect line"; status=1; continue; fi; \
	  if $(PYTHON) scripts/check_pins.py --lpf $$case --rtl rtl/fic_top.v --iodb $(IODB) > $(RING_DIR)/pins-case.log 2>&1; then \
	    echo "FAIL $$case: accepted"; status=1; \
	  elif grep -qF -- "$$expect" $(RING_DIR)/pins-case.log; then \
	    echo "ok   $$case: rejected ($$expect)"; \
	  else \
	    echo "FAIL $$case: rejected without '$$expect'"; cat $(RING_DIR)/pins-case.log; status=1; \
	  fi; \
	done; \
	if $(PYTHON) scripts/check_pins.py --lpf $(RING_LPF) --rtl rtl/fic_top.v --iodb $(IODB) \
	    --doc tests/cases/pins/stale_pin_table.rst > $(RING_DIR)/pins-case.log 2>&1; then \
	  echo "FAIL stale pin table accepted"; status=1; \
	elif grep -qF "row of 'line_clk' reads" $(RING_DIR)/pins-case.log; then \
	  echo "ok   stale pin table: rejected"; \
	else echo "FAIL stale pin table rejected for another reason"; cat $(RING_DIR)/pins-case.log; status=1; fi; \
	if $(PYTHON) scripts/check_pins.py --lpf tests/cases/pins/absent.lpf --rtl rtl/fic_top.v --iodb $(IODB) > /dev/null 2>&1; then \
	  echo "FAIL missing LPF accepted"; status=1; \
	else echo "ok   missing LPF: rejected"; fi; \
	if $(PYTHON) scripts/check_pins.py --lpf $(RING_LPF) --rtl rtl/fic_top.v --iodb $(RING_DIR)/absent.json > /dev/null 2>&1; then \
	  echo "FAIL missing device database accepted"; status=1; \
	else echo "ok   missing device database: rejected"; fi; \
	if $(PYTHON) scripts/check_pins.py --lpf $(RING_LPF) --rtl $(RING_DIR)/absent.v --iodb $(IODB) > /dev/null 2>&1; then \
	  echo "FAIL missing RTL accepted"; status=1; \
	else echo "ok   missing RTL: rejected"; fi; \
	exit $$status

$(eval $(call content_stamp,ioring/inputs,$(RING_RTL) $(RING_LPF)))

ring: pins $(RING_DIR)/fic_top.bit

$(RING_DIR)/fic_top.json: $(BUILD)/ioring/inputs.sha
	yosys -q -l $(RING_DIR)/synth.log -p "read_verilog -DIO_RING $(RING_RTL); synth_ecp5 -top fic_top -json $@"

# nextpnr fails on any missed clock by itself. The edge clocks of planes 1 and 3 come
# from pins that reach ECLKSYNCB only over fabric wires. Their routes are locked before
# routing, so nextpnr takes them as routed and still refuses any other edge clock on
# fabric, since --allow-fabric-eclk is not given. The grep lines check the edge clock
# of every bank, because nextpnr chooses it by cell order and reports it only in the
# log. The clock report check makes sure every clock was timed, and at its own target,
# since the SCLK and core targets are derived through the PLLs and dividers. The edge
# clock check allows fabric only on planes 1 and 3 and requires each of their SCLK
# lags to be the fine step nearest to what the routed delays call for.
$(RING_DIR)/fic_top.config: $(RING_DIR)/fic_top.json $(RING_LPF) $(RING_ROUTES)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $(RING_SEED) \
	  --pre-route $(RING_ROUTES) --json $< --lpf $(RING_LPF) --textcfg $@.new \
	  --report $(RING_DIR)/report.json --detailed-timing-report --sdf $(RING_DIR)/routed.sdf \
	  --write $(RING_DIR)/fic_top_routed.json -q -l $(RING_DIR)/nextpnr.log
	grep -qF "Promoted 'rx_eclk[0]' to bank 7 ECLK0." $(RING_DIR)/nextpnr.log
	grep -qF "Promoted 'rx_eclk[1]' to bank 7 ECLK1." $(RING_DIR)/nextpnr.log
	grep -qF "Promoted 'rx_eclk[2]' to bank 6 ECLK1." $(RING_DIR)/nextpnr.log
	grep -qF "Promoted 'rx_eclk[3]' to bank 6 ECLK0." $(RING_DIR)/nextpnr.log
	grep -qF "Promoted 'tx_eclk' to bank 3 ECLK0." $(RING_DIR)/nextpnr.log
	$(PYTHON) -c 'import json, sys; fmax = json.load(open(sys.argv[1]))["fmax"]; \
	  want = dict(arg.split("=") for arg in sys.argv[2:]); print("ring clocks:", sorted(fmax)); \
	  bad = [c for c in want if c not in fmax or abs(fmax[c]["constraint"] - float(want[c])) > 0.1]; \
	  sys.exit("clocks missing or with another target: %s" % bad if bad else 0)' $(RING_DIR)/report.json \
	  '$$glbnet$$core_clk=90' '$$glbnet$$tx_sclk=150' '$$glbnet$$rx_sclk[0]=150' '$$glbnet$$rx_sclk[1]=150' \
	  '$$glbnet$$rx_sclk[2]=150' '$$glbnet$$rx_sclk[3]=150'
	$(PYTHON) scripts/check_edge_clocks.py --lpf $(RING_LPF) $(RING_DIR)/fic_top_routed.json $(RING_DIR)/routed.sdf \
	  > $(RING_DIR)/edge_clocks.txt; status=$$?; cat $(RING_DIR)/edge_clocks.txt; exit $$status
	mv $@.new $@

$(RING_DIR)/fic_top.bit: $(RING_DIR)/fic_top.config
	ecppack --compress $< $@

# Every bad copy of the routed ring must be rejected by the edge clock check
ring-selftest: $(RING_DIR)/fic_top.config
	PYTHON=$(PYTHON) BUILD=$(BUILD) sh tests/ring/selftest.sh
