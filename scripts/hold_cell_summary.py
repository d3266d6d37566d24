#!/usr/bin/env python3
"""Summarize a hold cell survey (scripts/hold_cell_survey.tcl): count of HB cells by the port
class behind them and by master, with the least hold slack at FF and setup slack at SS."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey", help="CSV written by scripts/hold_cell_survey.tcl")
    args = parser.parse_args()
    with open(args.survey, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"hold_cell_summary: {args.survey} holds no delay cell")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["source"], row["master"].split("_")[0])].append(row)
    print(f"{'source':<14} {'master':<8} {'cells':>5} {'hold FF min':>11} {'setup SS min':>12}")
    for (source, master), members in sorted(groups.items()):
        hold = min(float(row["hold_ff_ps"]) for row in members)
        setup = min(float(row["setup_ss_ps"]) for row in members)
        print(f"{source:<14} {master:<8} {len(members):>5} {hold:>11.1f} {setup:>12.1f}")
    masters = collections.Counter(row["master"].split("_")[0] for row in rows)
    print("total " + str(len(rows)) + ": " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))


if __name__ == "__main__":
    main()
