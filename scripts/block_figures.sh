#!/bin/bash
# Block figures of both levels

set -u
cd "$(dirname "$0")/.."
tile_db=${1:-build/tile/6_final.odb}
slice_db=${2:-build/slice/5_3_final.odb}
work=${BLOCK_WORK:-build/checks/block_figures}
mkdir -p "$work"
failed=0

# Run one level in its own openroad session
for level in tile slice; do
    database=$([ $level = tile ] && echo "$tile_db" || echo "$slice_db")
    echo "block_figures: $level from $database"
    if ! command -v openroad > /dev/null; then
        echo "FAIL  block figures cannot run: openroad is not installed"
        exit 2
    fi
    BLOCK_LEVEL=$level BLOCK_DB=$database timeout 1800 \
        openroad -no_init -no_splash -exit -threads 1 scripts/block_figures.tcl > "$work/$level.log" 2>&1
    code=$?
    grep -E "^(PASS|FAIL|INFO|FIGURE)" "$work/$level.log"
    if [ $code -ne 0 ]; then
        grep -q "^FAIL" "$work/$level.log" || echo "FAIL  block figures: openroad stopped with exit code $code on $level, see $work/$level.log"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "block_figures: FAIL at $failed of 2 levels"
    exit 1
fi
echo "block_figures: PASS at both levels"
