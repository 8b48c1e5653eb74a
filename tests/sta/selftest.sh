#!/bin/sh
# The setup, hold and crossing checks must pass the good inputs and reject each bad one.
python=${PYTHON:-python3}
cases=tests/cases/sta
globals=${TRELLIS_DB:-/usr/local/share/trellis/database}/ECP5/LFE5U-85F/globals.json
speed=${TRELLIS_DB:-/usr/local/share/trellis/database}/ECP5/timing/speed_8/cells.json
status=0

expect() {
    want=$1; label=$2; shift 2
    "$@" > /dev/null 2>&1
    got=$?
    if [ "$want" = pass ] && [ $got -ne 0 ]; then
        echo "FAIL $label rejected"; status=1
    elif [ "$want" = fail ] && [ $got -eq 0 ]; then
        echo "FAIL $label accepted"; status=1
    else
        echo "ok   $label"
    fi
}

# HOLD
expect pass "hold, good design" $python scripts/check_hold.py $cases/netlist.json $cases/good.sdf
expect fail "hold violation" $python scripts/check_hold.py $cases/netlist.json $cases/hold_violation.sdf
expect fail "unparsed SDF line" $python scripts/check_hold.py $cases/netlist.json $cases/unparsed.sdf
expect fail "clock without endpoints" $python scripts/check_hold.py $cases/lonely_clock.json $cases/good.sdf
expect fail "missing SDF" $python scripts/check_hold.py $cases/netlist.json $cases/absent.sdf
expect pass "hold, arrivals agree with the report" $python scripts/check_hold.py --report $cases/report.json \
    $cases/netlist.json $cases/good.sdf
expect fail "arrival later than the report's" $python scripts/check_hold.py --report $cases/early_arrival.json \
    $cases/netlist.json $cases/good.sdf
expect pass "carry chain against the report" $python scripts/check_hold.py --report $cases/carry_report.json \
    $cases/carry_netlist.json $cases/carry.sdf
expect fail "carry cell without a slice half" $python scripts/check_hold.py $cases/carry_unplaced.json $cases/carry.sdf
expect fail "skew allowance over the margin" $python scripts/check_hold.py --skew 0.40 $cases/netlist.json $cases/good.sdf
expect fail "clock tree of an unplaced netlist" $python scripts/check_hold.py --globals $globals $cases/netlist.json \
    $cases/good.sdf

# SETUP
setup="$python scripts/check_setup.py --clock \$glbnet\$clk_a --period-ns 6.667"
expect pass "setup, good design" $setup --fail-on-miss $cases/netlist.json $cases/good.sdf
expect fail "setup miss" $setup --fail-on-miss --period-ns 0.9 $cases/netlist.json $cases/good.sdf
expect pass "setup miss listed without --fail-on-miss" $setup --period-ns 0.9 $cases/netlist.json $cases/good.sdf
expect pass "setup, worst arrival agrees with the report" $setup --report $cases/setup_report.json \
    $cases/netlist.json $cases/good.sdf
expect fail "critical path changed in the report" $setup --report $cases/setup_changed_path.json \
    $cases/netlist.json $cases/good.sdf
expect fail "report without a critical path of the clock" $setup --report $cases/report.json \
    $cases/netlist.json $cases/good.sdf
expect fail "setup, truncated SDF" $setup $cases/netlist.json $cases/truncated.sdf
expect fail "setup, missing SDF" $setup $cases/netlist.json $cases/absent.sdf
expect fail "setup, clock not in the design" $setup --clock '$glbnet$clk_c' $cases/netlist.json $cases/good.sdf

# CROSSINGS
table=$cases/crossings.tsv
expect pass "crossings, good report" $python scripts/check_crossings.py --table $table $cases/report.json $cases/netlist.json
expect fail "unlisted crossing" $python scripts/check_crossings.py --table $table $cases/unlisted.json $cases/netlist.json
expect fail "crossing over its bound" $python scripts/check_crossings.py --table $table $cases/over_bound.json $cases/netlist.json
expect fail "reset request over its bound" $python scripts/check_crossings.py --table $table $cases/reset_over_bound.json \
    $cases/netlist.json
expect fail "unlisted dual-clock RAM" $python scripts/check_crossings.py --table $table $cases/report.json $cases/dual_clock_ram.json
expect fail "table row matching nothing" $python scripts/check_crossings.py --table $cases/stale_row.tsv $cases/report.json $cases/netlist.json
expect fail "report without net timings" $python scripts/check_crossings.py --table $table $cases/no_section.json $cases/netlist.json
expect fail "missing report" $python scripts/check_crossings.py --table $table $cases/absent.json $cases/netlist.json
# ROUTED TINY DESIGN
# Both checks must read what the installed Yosys and nextpnr write.
work=${BUILD:-build}/sta/selftest
mkdir -p $work
if TMPDIR=/tmp yosys -q -p "read_verilog $cases/tiny.v; synth_ecp5 -top tiny -json $work/tiny.json" &&
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $work/tiny.json --lpf $cases/tiny.lpf \
     --write $work/routed.json --report $work/report.json --detailed-timing-report -q -l $work/pnr.log &&
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $work/routed.json --no-pack --no-place --no-route \
     --sdf $work/routed.sdf -q -l $work/sdf.log; then
    expect pass "hold, routed tiny design" $python scripts/check_hold.py --report $work/report.json \
        $work/routed.json $work/routed.sdf
    expect pass "hold by clock tree, routed tiny design" $python scripts/check_hold.py --globals $globals \
        $work/routed.json $work/routed.sdf
    expect fail "hold by clock tree, missing device layout" $python scripts/check_hold.py --globals $cases/absent.json \
        $work/routed.json $work/routed.sdf
    setup="$python scripts/check_setup.py --clock \$glbnet\$clk_a\$TRELLIS_IO_IN --period-ns 6.667"
    head -n 200 $work/routed.sdf > $work/truncated.sdf
    $python -c 'import json, sys
report = json.load(open(sys.argv[1]))
for path in report["critical_paths"]:
    path["path"][1]["delay"] += 0.05
json.dump(report, open(sys.argv[2], "w"))' $work/report.json $work/changed_path.json
    expect pass "setup, routed tiny design" $setup --cell-timing $speed --report $work/report.json \
        $work/routed.json $work/routed.sdf
    expect fail "setup, carry halves without the speed grade" $setup --report $work/report.json \
        $work/routed.json $work/routed.sdf
    expect fail "setup, routed tiny design with a truncated SDF" $setup --cell-timing $speed \
        --report $work/report.json $work/routed.json $work/truncated.sdf
    expect fail "setup, routed tiny design with a changed critical path" $setup --cell-timing $speed \
        --report $work/changed_path.json $work/routed.json $work/routed.sdf
    expect pass "crossings, routed tiny design" $python scripts/check_crossings.py --table $cases/tiny_crossings.tsv \
        $work/report.json $work/routed.json
else
    echo "FAIL tiny design did not synthesize, route or write its SDF"; status=1
fi
exit $status
