#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import hashlib
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

PROJECT = scan_shift.PROJECT
fail = scan_shift.fail
BENCH = os.path.join(PROJECT, "tb/cdeq_slice_xcheck_tb.sv")


def say(message):
    scan_shift.say(message, "four_state")


def run(command, log, timeout, what):
    return scan_shift.run(command, log, timeout, what, "four_state")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Start the slice from X, reset it and look for X or Z at its outputs")
    parser.add_argument("--netlist", help="slice netlist (.v) or database (.odb) to simulate in place of the RTL")
    parser.add_argument("--tile-netlist", help="tile netlist or database, with --netlist")
    parser.add_argument("--design", nargs="+", help="slice sources in place of rtl/cdeq_*.v")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/four_state"))
    parser.add_argument("--period-ns", default="0.889")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    start = time.time()
    variant = "netlist" if arguments.netlist else "design" if arguments.design else "rtl"
    work = os.path.join(os.path.abspath(arguments.work), variant)
    os.makedirs(work, exist_ok=True)

    # Collect the design files
    if arguments.netlist:
        if not arguments.tile_netlist:
            fail("--netlist needs --tile-netlist")
        sources = [scan_shift.netlist_of(arguments.netlist, "cdeq_slice", work, arguments.timeout),
                   scan_shift.netlist_of(arguments.tile_netlist, "cdeq_tile", work, arguments.timeout)]
        modules = scan_shift.parse_netlist(sources)
        for name in ("cdeq_slice", "cdeq_tile"):
            if name not in modules:
                fail(f"no module {name} in the netlists")
        cells = {cell for module in modules.values() for cell, instance, pins in module.instances if cell not in modules}
    else:
        sources = arguments.design or sorted(glob.glob(os.path.join(PROJECT, "rtl/cdeq_*.v")))
        if not sources:
            fail("no RTL under rtl/")
        for path in sources:
            if not os.path.isfile(path):
                fail(f"no design file {path}")
        cells = {"ICGx1_ASAP7_75t_L"}
    if not os.path.isfile(BENCH):
        fail(f"no bench {BENCH}")

    # Model the kit cells from the platform, keeping its primitive tables for four states
    cell_file = scan_shift.build_cells(cells, os.path.join(work, "kit_cells.v"), simulator="icarus",
                                       clock_to_output="0.02" if arguments.netlist else None)
    say(f"{len(cells)} kit cells modeled from the platform's RVT models in {os.path.relpath(cell_file, PROJECT)}")

    # Compile once for each content of the inputs
    # Icarus takes 30 to 40 minutes to elaborate the slice RTL, because it scans every generate
    # scope of a statement for each instance, and the 16 tiles hold about 1,150 adders of bit-level
    # generate loops. The image is therefore kept, and rebuilt only when an input changes.
    image = os.path.join(work, "xcheck.vvp")
    inputs = [BENCH, cell_file, *sources, os.path.join(PROJECT, "rtl/cdeq_defines.vh")]
    key = digest(inputs, variant)
    stamp = image + ".inputs"
    compile_seconds = 0.0
    if os.path.isfile(image) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        say(f"{os.path.relpath(image, PROJECT)} is up to date with its inputs")
    else:
        for path in (image, stamp):
            if os.path.exists(path):
                os.remove(path)
        command = ["iverilog", "-g2012", "-I", os.path.join(PROJECT, "rtl"), "-s", "cdeq_slice_xcheck_tb",
                   "-o", image, BENCH, cell_file, *sources]
        compile_seconds = run(command, os.path.join(work, "compile.log"), arguments.timeout,
                              f"Icarus compile of the slice {variant}")
        with open(stamp, "w") as handle:
            handle.write(key + "\n")

    # Simulate from X through both resets
    log = os.path.join(work, "run.log")
    run_seconds = run(["vvp", "-n", image, f"+period_ns={arguments.period_ns}"], log, arguments.timeout,
                      "four-state simulation")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if not line.startswith(("VCD", "- ")):
            print(line)
    if "XCHECK PASS" not in lines or any(line.startswith("XCHECK FAIL") for line in lines):
        fail(f"the four-state run did not pass, see {os.path.relpath(log, PROJECT)}")
    say(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, total {time.time() - start:.0f} s")
    print(f"PASS four state {variant}: no output X or Z after both resets")


if __name__ == "__main__":
    scan_shift.signal.signal(scan_shift.signal.SIGTERM, scan_shift.stop)
    try:
        main()
    except scan_shift.CheckError as error:
        print(f"FAIL four state: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"FAIL four state: crashed with {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
