#!/bin/bash
# Block figures script test

set -u
cd "$(dirname "$0")/.."
tile_db=${1:-build/tile/6_final.odb}
slice_db=${2:-build/slice/3_3_place.odb}
work=build/checks/block_figures_test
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

# Figures of one level and database
figures() {
    BLOCK_LEVEL=$1 BLOCK_DB=$2 openroad -no_init -no_splash -exit -threads 1 scripts/block_figures.tcl
}

# Write a database that breaks one target
edit() {
    EDIT_KIND=$1 EDIT_IN=$2 EDIT_OUT=$work/$1.odb \
        openroad -no_init -no_splash -exit -threads 1 tests/cases/block_figures_edit.tcl > $work/edit_$1.log 2>&1
}

for database in $tile_db $slice_db; do
    if [ ! -f $database ]; then
        echo "FAIL no database $database for the test"
        exit 1
    fi
done

# Refuse a tile with too many SLVT cells and a square tile
edit slvt $tile_db
expect slvt_over_limit fail "^FAIL  SLVT share" figures tile $work/slvt.odb
edit aspect $tile_db
expect square_tile fail "^FAIL  outline 1:2" figures tile $work/aspect.odb

# Refuse a wide channel and a slice without signal wiring
edit channel $slice_db
expect wide_channel fail "^FAIL  channels" figures slice $work/channel.odb
expect unrouted_slice fail "^FAIL  signal wiring" figures slice $slice_db

# Refuse a missing database
expect missing_database fail "^FAIL  block figures cannot run: no database" figures tile $work/missing.odb

# Accept the routed tile
expect routed_tile pass "^block_figures: tile, every check passed" figures tile $tile_db

echo "block figures test: $passed passed, $failed failed"
[ $failed -eq 0 ]
