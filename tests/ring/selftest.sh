#!/bin/sh
# The edge clock check must pass the routed ring and reject each bad copy for its stated reason.
python=${PYTHON:-python3}
ring=${BUILD:-build}/ioring
routed=$ring/fic_top_routed.json
sdf=$ring/routed.sdf
work=$ring/selftest
mkdir -p $work
status=0

check() {
    $python scripts/check_edge_clocks.py --lpf constraints/fic_top.lpf "$1" "$2"
}

if check $routed $sdf > $work/good.log 2>&1; then
    echo "ok   routed ring accepted"
else
    echo "FAIL routed ring rejected"; cat $work/good.log; status=1
fi

for case in tests/cases/ring/*.sed; do
    name=$(basename "$case" .sed)
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "FAIL $name has no expect line"; status=1; continue
    fi
    case $name in
        sdf_*) source=$sdf; bad_routed=$routed; bad_sdf=$work/$name.sdf; target=$bad_sdf ;;
        *) source=$routed; bad_routed=$work/$name.json; bad_sdf=$sdf; target=$bad_routed ;;
    esac
    sed -f "$case" $source > $target
    if cmp -s $source $target; then
        echo "FAIL $name changed nothing"; status=1; continue
    fi
    if check $bad_routed $bad_sdf > $work/$name.log 2>&1; then
        echo "FAIL $name accepted"; status=1
    elif grep -qF -- "$expect" $work/$name.log; then
        echo "ok   $name rejected"
    else
        echo "FAIL $name rejected for another reason:"; cat $work/$name.log; status=1
    fi
done

if check $routed $work/absent.sdf > $work/absent.log 2>&1; then
    echo "FAIL missing SDF accepted"; status=1
else
    echo "ok   missing SDF rejected"
fi
if check $work/absent.json $sdf > $work/absent.log 2>&1; then
    echo "FAIL missing routed JSON accepted"; status=1
else
    echo "ok   missing routed JSON rejected"
fi
exit $status
