#!/usr/bin/env python3
"""Compare the scalar setup and hold constraints of two Liberty views of the tile.

For each input pin, the larger of the rise and fall values of its setup_rising and
hold_rising constraints is read from both files, and the change from the first to the
second is summed up by pin group (min, median, max). Used for the tile's trial
views (runs/tile_hold_cells.rst).

Usage: lib_constraint_diff.py OLD.lib NEW.lib
"""
import re
import sys

GROUPS = ("act_", "act_coef", "win_data", "win_valid", "core_rst_n")
KINDS = ("setup_rising", "hold_rising")
ARC = re.compile(
    r'timing_type : (setup_rising|hold_rising);\s*'
    r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)')
PIN = re.compile(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', re.S)


def parse(path):
    constraints = {}
    with open(path) as handle:
        text = handle.read()
    for pin in PIN.finditer(text):
        for arc in ARC.finditer(pin.group(2)):
            constraints[(pin.group(1), arc.group(1))] = max(float(arc.group(2)), float(arc.group(3)))
    if not constraints:
        sys.exit(f"lib_constraint_diff: no scalar setup or hold constraint read from {path}")
    return constraints


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    missing = sorted(set(old) ^ set(new))
    if missing:
        sys.exit(f"lib_constraint_diff: {len(missing)} constraints in one file only, first {missing[0]}")
    for kind in KINDS:
        for group in GROUPS:
            keys = [key for key in old if key[1] == kind and key[0].startswith(group)]
            if not keys:
                continue
            changes = sorted(new[key] - old[key] for key in keys)
            print(f"{kind} {group}: {len(keys)} pins, change min {changes[0]:.1f} median "
                  f"{changes[len(changes) // 2]:.1f} max {changes[-1]:.1f} ps; worst "
                  f"{max(old[key] for key in keys):.1f} -> {max(new[key] for key in keys):.1f} ps")


if __name__ == "__main__":
    main()
