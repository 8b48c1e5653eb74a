#!/bin/sh
# Each bad coverage input must make scripts/check_coverage.py fail with its own message.
root=$(cd "$(dirname "$0")/../.." && pwd)
check="${PYTHON:-python3} $root/scripts/check_coverage.py"
cd "$root/tests/cases/coverage" || exit 1
status=0

expect () {
    name=$1; want_status=$2; message=$3; shift 3
    output=$($check "$@" 2>&1); got=$?
    if [ "$got" -ne "$want_status" ]; then
        echo "FAIL $name: exit $got, expected $want_status"; echo "$output" | tail -n 3; status=1
    elif ! echo "$output" | grep -qF -- "$message"; then
        echo "FAIL $name: no line '$message'"; echo "$output" | tail -n 3; status=1
    else
        echo "ok   $name: $message"
    fi
}

# GOOD INPUT
expect good 0 "PASS coverage: total 100.0%" --exclude rtl/stub good.dat
expect good-listed 0 "rtl/parity.v has assignments only" --exclude rtl/stub good.dat

# BAD INPUTS
expect low 1 "FAIL coverage: total 72.7% is below 90.0%" --exclude rtl/stub low.dat
expect no-points 1 "FAIL coverage: rtl/gate.v has no coverage points" --exclude rtl/stub nopoints.dat
expect stub-kept 1 "FAIL coverage: rtl/stub/spare.v has no coverage points" good.dat
expect truncated 2 "the file is cut short" --exclude rtl/stub truncated.dat
expect empty 2 "empty.dat: empty" --exclude rtl/stub empty.dat
expect garbled 2 "line 5 not parsed" --exclude rtl/stub garbled.dat
expect missing 2 "absent.dat: no such file" --exclude rtl/stub absent.dat
expect report-only 2 "the file is cut short" --report-only --exclude rtl/stub truncated.dat

# OVERLAP BENCHES
# Each bench of tb/cov passes on the RTL and fails on every fault planted in
# a copy of the file it tests. Twenty-four gaps keep the runs short; each planted
# fault shows within them.
build=${BUILD:-build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=$build/coverage/selftest
rm -rf "$work"
mkdir -p "$work"

run_bench () {
    case $2 in
        tb_plane_fifo_overlap) others="$root/rtl/rx/plane_sync.v" ;;
        tb_line_fifo_overlap) others="$root/rtl/rx/plane_sync.v $root/tb/cellbank/DP16KD.v" ;;
        *) echo "FAIL $1: unknown bench $2"; return 1 ;;
    esac
    iverilog -g2012 -o "$work/$1.vvp" "$root/tb/cov/$2.v" "$3" $others > "$work/$1.build" 2>&1 ||
        { echo "FAIL $1: bench does not build"; return 1; }
    vvp -n "$work/$1.vvp" +gaps=24 > "$work/$1.log" 2>&1
}

for pair in tb_plane_fifo_overlap:rtl/rx/plane_fifo.v tb_line_fifo_overlap:rtl/tx/line_fifo.v; do
    bench=${pair%%:*}
    if run_bench "$bench" "$bench" "$root/${pair#*:}" && grep -q "^PASS $bench" "$work/$bench.log"; then
        echo "ok   $bench passes on the RTL"
    else
        echo "FAIL $bench on the RTL"; tail -n 3 "$work/$bench.log"; status=1
    fi
done

for case in "$root"/tests/cases/coverage/*.sed; do
    name=$(basename "$case" .sed)
    set -- $(sed -n 's/^# bench: //p' "$case")
    bench=$1; file=$2
    message=$(sed -n 's/^# expect: //p' "$case")
    sed -f "$case" "$root/$file" > "$work/$name.v"
    if cmp -s "$root/$file" "$work/$name.v"; then
        echo "FAIL $name: the case changes nothing"; status=1; continue
    fi
    run_bench "$name" "$bench" "$work/$name.v" || { status=1; continue; }
    if grep -q '^PASS' "$work/$name.log"; then
        echo "FAIL $name: $bench passed"; status=1
    elif grep -qF -- "$message" "$work/$name.log"; then
        echo "ok   $name: $message"
    else
        echo "FAIL $name: no line '$message'"; tail -n 3 "$work/$name.log"; status=1
    fi
done

exit $status
