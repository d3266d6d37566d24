#!/bin/bash
# Flat timing script test

set -u
cd "$(dirname "$0")/.."
work=build/checks/flat_timing_test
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

# Write a parasitics file whose one net is not in the netlist
wrong_spef=$work/wrong_net.spef
cat > $wrong_spef << 'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "cdeq_slice"
*DATE "flat timing test case"
*VENDOR "Mafra-CDE"
*PROGRAM "tests/run_flat_timing_test.sh"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET no_such_net 0.001
*CONN
*I tie_low:L O
*CAP
1 tie_low:L 0.001
*END
EOF

# Run one sta session on the small netlists of tests/cases
flat() {
    env FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORTS=$work/reports \
        FLAT_SLICE_NETLIST=tests/cases/scan_shift_slice_good.v FLAT_TILE_NETLIST=tests/cases/scan_shift_good.v \
        FLAT_SLICE_SPEF=$wrong_spef FLAT_TILE_SPEF=$wrong_spef \
        "$@" sta -no_init -no_splash -exit scripts/flat_timing.tcl
}

# Refuse a missing SPEF and a missing netlist
expect missing_slice_spef fail "^FAIL flat timing: no slice SPEF" flat FLAT_SLICE_SPEF=$work/missing.spef
expect missing_tile_netlist fail "^FAIL flat timing: no tile netlist" flat FLAT_TILE_NETLIST=$work/missing.v

# Refuse a slice whose tiles stay black boxes, and an unknown corner
expect black_box_tiles fail "^FAIL flat timing: g_lane\[0\].u_tile is a black box" flat FLAT_TILE_NETLIST=tests/cases/scan_shift_slice_good.v
expect unknown_corner fail "^FAIL flat timing: corner TT is neither SS nor FF" flat FLAT_CORNER=TT

# Refuse a SPEF whose nets are not in the netlist
expect wrong_spef fail "^FAIL flat timing: 1 names in $wrong_spef match nothing" flat

# Refuse a whole run that finds no sign-off output
expect driver_without_inputs fail "^flat_timing: FAIL in 4 of 4 runs" \
    env FLAT_WORK=$work/driver scripts/flat_timing.sh $work/no_tile_run $work/no_slice_run

# Accept the signed-off levels, once both have their final netlists and parasitics
tile_run=${1:-build/signoff/tile}
slice_run=${2:-build/signoff/slice}
if [ -f $tile_run/layout/final.v ] && [ -f $slice_run/layout/final.v ] && [ -f $slice_run/parasitics/SS.spef ]; then
    expect signed_off_levels pass "^flat_timing: PASS" env FLAT_WORK=$work/signed_off scripts/flat_timing.sh $tile_run $slice_run
else
    echo "NOTE no good input yet: $slice_run holds no final netlist and SPEF, so the passing run is left out"
fi

echo "flat timing test: $passed passed, $failed failed"
[ $failed -eq 0 ]
