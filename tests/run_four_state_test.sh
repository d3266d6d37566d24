#!/bin/bash
# Four-state script test

set -u
cd "$(dirname "$0")/.."
work=build/checks/four_state_test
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

# Refuse an acknowledge that no reset clears and a valid output that nothing drives
expect unknown_ack fail "^first unknown reg_ack" \
    python3 scripts/four_state.py --design tests/cases/four_state_x_ack.v --work $work/unknown_ack
expect floating_valid fail "^first unknown out_valid" \
    python3 scripts/four_state.py --design tests/cases/four_state_z_valid.v --work $work/floating_valid

# Refuse a missing design file
expect missing_design fail "^FAIL four state: no design file" \
    python3 scripts/four_state.py --design $work/missing.v --work $work/missing_design

# Refuse a run without the simulator
python=$(python3 -c 'import sys; print(sys.executable)')
expect missing_simulator fail "^FAIL four state: .*the tool iverilog is not installed" \
    env PATH=$work/no_tools $python scripts/four_state.py --design tests/cases/four_state_x_ack.v \
    --work $work/missing_simulator

# Accept the slice RTL with the real tiles
# Its compiled image is shared with make four-state, because Icarus takes about half an hour to elaborate it.
expect slice_rtl pass "^PASS four state rtl" python3 scripts/four_state.py

echo "four state test: $passed passed, $failed failed"
[ $failed -eq 0 ]
