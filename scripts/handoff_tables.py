#!/usr/bin/env python3
"""Write the two hand-off tables of the requirements as an include for doc/integration.rst.

1. The worst path delay of each pipeline stage of the routed tile at SS, from the stage path
   table that scripts/stage_paths.tcl wrote from the tile's final database (handoff_views.sh).
2. The register duplication table of the slice: the table that flow/slice/duplicate.tcl wrote
   at its stage after global placement (original fanout, copies, worst slack before and after),
   the copies found in the final netlist, and the equivalence check that covers them: the
   slice's sign-off equivalence check, cited only when that run read the same final database.
   With the slack of the registers that the stage measures, in the routed slice at SS.

Refuses to write when a source is missing or the final netlist holds another number of copies
than the table gives.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL handoff_tables: {message}")
    sys.exit(1)


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    """A path relative to the project when it lies inside it."""
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_tsv(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def literal(text):
    return f"``{text}``" if text else ""


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--slice-build", required=True)
    parser.add_argument("--signoff", help="the slice's sign-off run folder, with report.json")
    parser.add_argument("--out", required=True, help="the include to write")
    args = parser.parse_args()
    handoff, tile_build, slice_build = Path(args.handoff), Path(args.tile_build), Path(args.slice_build)

    # Sources, with the databases they came from
    stage_rows = read_tsv(handoff / "cdeq_tile/stage_paths.tsv")
    duplication_rows = read_tsv(handoff / "cdeq_slice/duplication.tsv")
    routed_rows = read_tsv(handoff / "cdeq_slice/duplication_routed.tsv")
    tile_db, tile_spef = tile_build / "6_final.odb", tile_build / "6_final.spef"
    slice_db, duplicate_db = slice_build / "5_3_final.odb", slice_build / "3_2_duplicate.odb"
    duplicate_log = slice_build / "logs/3_2_duplicate.log"
    for path in (tile_db, tile_spef, slice_db, duplicate_db, duplicate_log):
        if not path.is_file():
            fail(f"no {path}")
    sources = {row["file"]: row for row in read_tsv(handoff / "sources.tsv")}
    stage_source = sources.get("cdeq_tile/stage_paths.tsv", {}).get("source", "")
    if not stage_source.endswith(str(tile_db.resolve())):
        fail(f"the hand-off's stage path table was written from {stage_source or 'an unknown database'}, not {tile_db.resolve()}")
    tile_hash, spef_hash, slice_hash, duplicate_hash = (sha(path)[:12] for path in (tile_db, tile_spef, slice_db, duplicate_db))

    # The duplication stage's own account of what it measured
    log = duplicate_log.read_text()
    measured = re.search(r"^duplicate: (\d+) input port data registers", log, re.M)
    missed = re.search(r"^duplicate: (\d+) registers miss slack with one copy each", log, re.M)
    total = re.search(r"^duplicate: (\d+) copies of (\d+) registers", log, re.M)
    if not (measured and missed and total):
        fail(f"{duplicate_log} does not give the registers measured, missed and copied")
    copies_logged = int(total.group(1))
    active = re.search(r"^duplicate: (\d+) copies of (\d+) active bank registers", log, re.M)
    if active:
        copies_logged += int(active.group(1))
    copies_table = sum(int(row["copies"]) for row in duplication_rows)
    if copies_logged != copies_table:
        fail(f"the stage log gives {copies_logged} copies, its table {copies_table}")

    # The copies in the final netlist: duplicate.tcl names each REGISTER_copyN, and each
    # inverter or buffer of the register's output chain CELL_copyN, so only flip-flops count
    netlist = (handoff / "cdeq_slice/cdeq_slice.v").read_text()
    copies_final = {}
    for cell, name in re.findall(r"^\s*(\S+)\s+\\?(\S+?)_copy\d+\s*\(", netlist, re.M):
        if re.match(r"S?DFF|SDFH|DFFH|DFFL", cell):
            copies_final[name] = copies_final.get(name, 0) + 1
    if sum(copies_final.values()) != copies_table:
        fail(f"the final netlist holds {sum(copies_final.values())} register copies, the duplication table {copies_table}")

    # The sign-off equivalence check, when it read this final database
    equivalence = "no sign-off run of the slice found"
    if args.signoff and (Path(args.signoff) / "report.json").is_file():
        report = json.loads((Path(args.signoff) / "report.json").read_text())
        recorded = report.get("inputs", {}).get("build/slice/5_3_final.odb", "")
        check = report.get("checks", {}).get("equiv", {})
        items = {item["name"]: item for item in check.get("items", [])}
        if recorded != sha(slice_db):
            equivalence = f"the sign-off run in {shown(args.signoff)} read another final database ({recorded[:12] or 'none'})"
        elif "registers" in items:
            equivalence = (f"sign-off ``equiv`` (final netlist against the synthesised one) {check.get('status', '?')}: "
                           f"{items['registers']['text']}")
        else:
            equivalence = f"sign-off ``equiv`` {check.get('status', 'not run')}, no register item"

    lines = [
        ".. Generated by scripts/handoff_tables.py (make handoff-doc); do not edit, rerun make handoff.",
        f".. Stage paths: scripts/stage_paths.tcl on {shown(tile_db)} (sha256 {tile_hash}) with",
        f"..   {shown(tile_spef)} (sha256 {spef_hash}), SS Liberty, constraints/cdeq_tile_func.sdc.",
        f".. Duplication: flow/slice/duplicate.tcl, stage database {shown(duplicate_db)} (sha256 {duplicate_hash});",
        f"..   copies and routed slack from {shown(slice_db)} (sha256 {slice_hash}) through the hand-off netlist and SPEF.",
        "",
    ]

    # 1. Stage paths
    rows = []
    for row in stage_rows:
        rows.append([row["stage"], f"{int(row['registers']):,}", row["path_delay_ps"], row["slack_ps"],
                     literal(row["startpoint"]), literal(row["endpoint"])])
    lines += list_table("Worst path of each pipeline stage, routed tile at SS", [8, 10, 12, 10, 30, 30],
                        ["Stage", "Registers", "Worst path delay (ps)", "Setup slack (ps)", "From", "To"], rows)
    lines += [f"Written by ``scripts/handoff_tables.py`` from the stage path table that ``scripts/stage_paths.tcl`` wrote "
              f"from ``{shown(tile_db)}`` (sha256 {tile_hash}) and its extraction, at SS with the functional constraints. "
              "The delay counts from the launching clock pin, or from the input port for stage 2, to the capturing "
              "register's data pin.", ""]

    # 2. Duplication
    rows = []
    for row in duplication_rows:
        name = row["register"]
        found = copies_final.get(name, 0)
        rows.append([literal(name), row["original_fanout"], row["copies"], row["slack_before_ps"], row["slack_after_ps"],
                     f"{found} copies in the final netlist; {equivalence}"])
    if not rows:
        rows.append([f"none ({int(measured.group(1)):,} measured)", "", "0",
                     f"none under the margin ({missed.group(1)} of {int(measured.group(1)):,})", "", f"no copies to cover; {equivalence}"])
    lines += list_table("Register duplication, slice", [22, 10, 8, 12, 12, 36],
                        ["Register", "Original fanout", "Copies", "Worst slack before (ps)", "Worst slack after (ps)",
                         "Equivalence check covering the copies"], rows)
    lines += [f"Written by ``scripts/handoff_tables.py`` from the table of ``flow/slice/duplicate.tcl``, which measures "
              f"the {int(measured.group(1)):,} input port data registers after global placement with "
              f"their nets buffered as placement buffers them, and copies those under its slack margin, the worst "
              f"first, up to the copies that the floorplan allows; {missed.group(1)} were under it, and the stage "
              f"made {copies_table} copies. The final netlist holds "
              f"{sum(copies_final.values())} registers named as copies.", ""]
    rows = [[row["group"], f"{int(row['registers']):,}", row["worst_slack_ps"], literal(row["endpoint"])] for row in routed_rows]
    lines += list_table("Slack of the registers that the duplication stage measures, routed slice at SS", [20, 12, 16, 52],
                        ["Registers", "Count", "Worst setup slack (ps)", "Endpoint"], rows)
    lines += [f"Timed by ``scripts/handoff_sdc.tcl`` in the functional mode on the hand-off netlist and parasitics of "
              f"``{shown(slice_db)}`` (sha256 {slice_hash}), with the tiles' Liberty views as the slice's sign-off times "
              "them, not flat.", ""]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"handoff_tables: {len(stage_rows)} stages and {len(duplication_rows)} duplicated registers written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
