#!/bin/bash
# Scan shift script test

set -u
cd "$(dirname "$0")/.."
work=build/checks/scan_shift_test
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Run one case and check its exit code and one line of its output
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    echo "checking $name"
    "$@" > $work/$name.log 2>&1
    local code=$?
    local line=$(grep -m1 -e "$pattern" $work/$name.log)
    if [ -n "$line" ] && { { [ $outcome = fail ] && [ $code -ne 0 ]; } || { [ $outcome = pass ] && [ $code -eq 0 ]; }; }; then
        echo "PASS $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected to $outcome with '$pattern', exit code $code"
        tail -n 5 $work/$name.log
        failed=$((failed + 1))
    fi
}
shift_script="python3 scripts/scan_shift.py --threads 1"

# Refuse a netlist whose chain is cut
expect broken_chain fail "^FAIL scan shift: cdeq_tile chain from scan_in\[0\] breaks after 1 flops" \
    $shift_script --level tile --netlist tests/cases/scan_shift_broken.v --work $work/broken_chain

# Refuse a chain that is whole in the netlist but does not shift
expect held_flop fail "^chain 1: .* fail" \
    $shift_script --level tile --netlist tests/cases/scan_shift_held.v --work $work/held_flop

# Refuse a slice whose own chain is not stitched
expect unstitched_slice fail "^FAIL scan shift: cdeq_slice scan_in\[36\] reaches no scan flop" \
    $shift_script --level slice --netlist tests/cases/scan_shift_slice_unstitched.v \
    --tile-netlist tests/cases/scan_shift_good.v --work $work/unstitched_slice

# Refuse a missing netlist, a missing simulator and a run past its time
expect missing_netlist fail "^FAIL scan shift: no netlist" \
    $shift_script --level tile --netlist $work/missing.v --work $work/missing_netlist
python=$(python3 -c 'import sys; print(sys.executable)')
expect missing_simulator fail "^FAIL scan shift: verilator is not installed" \
    env PATH=$work/no_tools $python scripts/scan_shift.py --level tile --netlist tests/cases/scan_shift_good.v \
    --work $work/missing_simulator
expect time_out fail "^FAIL scan shift: verilator build timed out" \
    $shift_script --level tile --netlist tests/cases/scan_shift_good.v --work $work/time_out --timeout 1

# Accept whole chains at both levels
expect good_tile pass "^PASS scan shift tile: 2 chains" \
    $shift_script --level tile --netlist tests/cases/scan_shift_good.v --work $work/good_tile
expect good_slice pass "^PASS scan shift slice: 37 chains" \
    $shift_script --level slice --netlist tests/cases/scan_shift_slice_good.v \
    --tile-netlist tests/cases/scan_shift_good.v --work $work/good_slice

echo "scan shift test: $passed passed, $failed failed"
[ $failed -eq 0 ]
