#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_cells.py   Cell count and area by unit of a mapped netlist
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MACROS = ("fakeram",)
FILLERS = ("TAPCELL", "FILLER", "DECAP")


def cell_areas(lef_paths):
    areas = {}
    name = None
    for path in lef_paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def unit_of(instance):
    name = instance.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="poteau_memc")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    counts = collections.Counter()
    unit_area = collections.Counter()
    flavours = collections.Counter()
    flops = 0
    macros = 0
    inside = False

    for line in pathlib.Path(args.netlist).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == args.top
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, instance = match.groups()
        if master not in areas:
            sys.exit(f"flow_cells: no LEF size for {master} ({instance})")
        if master.startswith(MACROS):
            macros += 1
            continue
        if master.startswith(FILLERS):
            continue
        unit = unit_of(instance)
        counts[unit] += 1
        unit_area[unit] += areas[master]
        flavours[master.rsplit("_", 1)[1]] += 1
        if master.startswith(("DFF", "SDF")):
            flops += 1

    total = sum(counts.values())
    if total == 0 or flops == 0 or macros == 0:
        sys.exit(f"flow_cells: {args.netlist} holds {total} cells, {flops} flops and "
                 f"{macros} macros in {args.top}, so it is not a flat mapped netlist")

    lines = [f"{'unit':<24} {'cells':>8} {'area um2':>10}"]
    for unit in sorted(counts):
        lines.append(f"{unit:<24} {counts[unit]:>8} {unit_area[unit]:>10.1f}")
    lines.append(f"{'total':<24} {total:>8} {sum(unit_area.values()):>10.1f}")
    lines.append(f"{'flops':<24} {flops:>8}")
    lines.append(f"{'macros':<24} {macros:>8}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / total
        lines.append(f"{'share ' + flavour + 'VT':<24} {share:>7.1f}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).write_text(text)

if __name__ == "__main__":
    main()
