#!/bin/bash
# Document table generators test

set -u
cd "$(dirname "$0")/.."
lef=${1:-build/slice/views/cdeq_slice.lef}
scratch=build/doc_tables_test
mkdir -p $scratch
failed=0

# Expect each generator to run on good input and stop on bad input
expect() {
    wanted=$1
    name=$2
    shift 2
    "$@" > $scratch/$name.log 2>&1
    code=$?
    if [ "$wanted" = pass ] && [ $code -eq 0 ]; then
        echo "PASS $name: $(tail -1 $scratch/$name.log)"
    elif [ "$wanted" = fail ] && [ $code -ne 0 ]; then
        echo "PASS $name refused: $(tail -1 $scratch/$name.log)"
    else
        echo "FAIL $name: exit $code, expected a $wanted"
        failed=$((failed + 1))
    fi
}

echo "pin map of the slice LEF at $lef"
expect pass pin_map_good python3 scripts/slice_pin_map.py "$lef" --table $scratch/pins.inc --png $scratch/pins.png
expect fail pin_map_inside python3 scripts/slice_pin_map.py tests/cases/pin_map_inside.lef --table $scratch/bad.inc \
    --png $scratch/bad.png

echo "clock table without views"
expect fail clocking_no_views python3 scripts/slice_clocking.py --views tests/cases --report $scratch/none.json \
    --out $scratch/clocking.inc --run test

echo "reach table at an illegal cluster count"
expect fail reach_five_clusters python3 model/reach.py --clusters 5 --out $scratch/reach.inc

# The hand-off tables count the register copies of the final netlist against the
# duplication table: inverter copies of a register's output chain do not count, one
# flip-flop copy too many stops the table. Without a built hand-off the cases fail.
echo "hand-off tables on the built hand-off, with an inverter copy and with a register copy too many"
handoff=${HANDOFF:-build/handoff}
tables=(--tile-build ${TILE_BUILD:-build/tile} --slice-build ${SLICE_BUILD:-build/slice} --signoff ${SLICE_SIGNOFF:-build/signoff/slice})
expect pass tables_good python3 scripts/handoff_tables.py --handoff $handoff "${tables[@]}" --out $scratch/tables.rst
for variant in inverter register; do
    copy=$scratch/handoff_$variant
    rm -rf $copy && mkdir -p $copy/cdeq_slice
    for entry in $handoff/*; do
        [ "$(basename $entry)" = cdeq_slice ] || ln -s "$(realpath $entry)" $copy/
    done
    for entry in $handoff/cdeq_slice/*; do
        [ "$(basename $entry)" = cdeq_slice.v ] || ln -s "$(realpath $entry)" $copy/cdeq_slice/
    done
    if [ $variant = inverter ]; then
        line=' INVx6_ASAP7_75t_R _99999__copy9 (.A(core_clk));'
    else
        line=' SDFHx1_ASAP7_75t_L \in_data_q[0]$_DFF_P__copy9 (.CLK(core_clk));'
    fi
    if [ -f $handoff/cdeq_slice/cdeq_slice.v ]; then
        awk -v line="$line" '{ lines[NR] = $0 } /^endmodule/ { last = NR }
            END { for (i = 1; i <= NR; i++) { if (i == last) print line; print lines[i] } }' \
            $handoff/cdeq_slice/cdeq_slice.v > $copy/cdeq_slice/cdeq_slice.v
    fi
done
expect pass tables_inverter_copy python3 scripts/handoff_tables.py --handoff $scratch/handoff_inverter "${tables[@]}" \
    --out $scratch/tables_inverter.rst
expect fail tables_register_copy python3 scripts/handoff_tables.py --handoff $scratch/handoff_register "${tables[@]}" \
    --out $scratch/tables_register.rst

if [ $failed -ne 0 ]; then
    echo "doc tables test: $failed failed"
    exit 1
fi
echo "doc tables test: all passed"
