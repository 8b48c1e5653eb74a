#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON:-python3}
CASES=${CASES:-tests/cases/trace}
PLANTED="mismatch at cycle 610, field rel:"
status=0

for file in model/run_trace.py $CASES/small.trace $CASES/small.result $CASES/small_bad.result; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        exit 1
    fi
done

# good result
output=$($PYTHON model/run_trace.py $CASES/small.trace --expect $CASES/small.result 2>&1)
rc=$?
echo "$output"
if [ $rc -ne 0 ] || ! printf '%s\n' "$output" | grep -q '^match: '; then
    echo "FAIL small.result: exit $rc, expected 0 and a match line"
    status=1
fi

# planted mismatch
output=$($PYTHON model/run_trace.py $CASES/small.trace --expect $CASES/small_bad.result 2>&1)
rc=$?
echo "$output"
if [ $rc -ne 1 ] || ! printf '%s\n' "$output" | grep -q "^$PLANTED"; then
    echo "FAIL small_bad.result: exit $rc, expected 1 and \"$PLANTED\""
    status=1
fi

[ $status -eq 0 ] && echo "PASS compare tool"
exit $status
