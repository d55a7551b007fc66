#!/usr/bin/env python3
# ----------------------------------------------------------------------
# report_band.py   Track use of the pass-through band and its stage slack
# ----------------------------------------------------------------------
#
# Usage: python3 scripts/report_band.py --def ROUTED.def [--sta STA.tsv]
#            [--run RUN] [--out FILE]
#
# The band is the height of the pass_stage1 fence (DEF REGIONS), from the
# west fence's west edge to the east fence's east edge. The script follows each of the 528 stage-to-stage paths
# from a stage 1 register's output through buffers and delay cells to a
# stage 2 register's data pin, and reports for the nets on those paths
# their routed length per layer and the share of it inside the band. For
# each horizontal routing layer it reports the band's track length (its
# tracks inside the band times the band's width) and the routed length in
# the band of the pass-through nets and of all other nets. With --sta (a
# sign-off run's timing/func/CORNER/sta.tsv), it adds the setup and hold
# slack of the stage 2 registers' data pins. It stops on any section,
# net or row that it cannot read, and on a DEF without routed wires.

import argparse
import re
import sys

HORIZONTAL = ["M2", "M4", "M6"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STAGE1 = re.compile(r"^u_passthrough\.stage1\[(\d+)\]")
# Synthesis names the stage 2 registers after the output they drive.
STAGE2 = re.compile(r"^u_passthrough\.(?:stage2|fabric_out)\[(\d+)\]")
# Cells that a stage-to-stage path may pass through: buffers, inverters
# and the kit's delay cells
THROUGH = re.compile(r"^(BUF|INV|HB)")


class BandError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, band rows, tracks, cells, and each net's pins and segments."""
    units = None
    regions = {}
    tracks = {}
    masters = {}
    nets = {}
    section = None
    current = None
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("TRACKS Y"):
                fields = text.split()
                # TRACKS Y start DO count STEP step LAYER name ;
                # A layer may have several patterns (M2 has seven a row).
                tracks.setdefault(fields[8], []).append((int(fields[2]), int(fields[4]), int(fields[6])))
            elif text.startswith(("REGIONS", "COMPONENTS", "NETS")) and not text.startswith("NETS ;"):
                section = text.split()[0]
                continue
            elif text.startswith("END "):
                section = None
                continue
            if section == "REGIONS" and text.startswith(("- pass_stage1", "- pass_stage2")):
                points = POINT.findall(text)
                if len(points) != 2:
                    raise BandError(f"{path}:{number}: cannot read region {text.split()[1]}")
                regions[text.split()[1]] = tuple(int(value) for point in points for value in point)
            elif section == "COMPONENTS":
                pending += " " + text
                if text.endswith(";"):
                    fields = pending.split()
                    if len(fields) >= 3 and fields[0] == "-":
                        masters[unescape(fields[1])] = fields[2]
                    pending = ""
            elif section == "NETS":
                if text.startswith("- "):
                    current = unescape(text.split()[1])
                    nets[current] = {"pins": [], "segments": []}
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                match = SEGMENT.match(text)
                if match:
                    points = POINT.findall(match.group(2))
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        nets[current]["segments"].append((match.group(1), int(x1), int(y1), int(x2), int(y2)))
                elif not text.startswith(("+", "NEW")):
                    for inst, pin in CONNECTION.findall(text):
                        nets[current]["pins"].append((unescape(inst), pin))
    if units is None:
        raise BandError(f"{path}: no UNITS")
    for name in ("pass_stage1", "pass_stage2"):
        if name not in regions:
            raise BandError(f"{path}: no region {name}")
    # The band spans the stage 1 fence's rows, from the west fence's west
    # edge to the east fence's east edge.
    region = (regions["pass_stage1"][0], regions["pass_stage1"][1], regions["pass_stage2"][2],
              regions["pass_stage1"][3])
    if not nets or not masters:
        raise BandError(f"{path}: no nets or no components")
    for layer in HORIZONTAL:
        if layer not in tracks:
            raise BandError(f"{path}: no TRACKS Y on {layer}")
    return units, region, tracks, masters, nets


def stage_paths(masters, nets):
    """Nets of each bit's path from stage 1 to stage 2: {bit: [net, ...]}."""
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
    paths = {}
    for inst, master in masters.items():
        match = STAGE1.match(inst)
        if not match:
            continue
        bit = int(match.group(1))
        outputs = [pin_net[(inst, pin)] for pin in ("QN", "Q") if (inst, pin) in pin_net]
        if len(outputs) != 1:
            raise BandError(f"stage 1 register {inst} has {len(outputs)} output nets")
        path, frontier, ends = [], [outputs[0]], []
        while frontier:
            name = frontier.pop()
            path.append(name)
            for sink, pin in nets[name]["pins"]:
                if STAGE2.match(sink) and pin == "D":
                    ends.append(sink)
                elif THROUGH.match(masters.get(sink, "")) and pin == "A" and (sink, "Y") in pin_net:
                    frontier.append(pin_net[(sink, "Y")])
        if len(ends) != 1 or int(STAGE2.match(ends[0]).group(1)) != bit:
            raise BandError(f"stage 1 register {inst} reaches {ends or 'no'} stage 2 register")
        paths[bit] = path
    if len(paths) != 528:
        raise BandError(f"{len(paths)} stage-to-stage paths found, expected 528")
    return paths


def inside(segment, box):
    """Length of a segment inside the box (x0, y0, x1, y1), in DEF units."""
    layer, xa, ya, xb, yb = segment
    x0, y0, x1, y1 = box
    if ya == yb:
        if not y0 <= ya <= y1:
            return 0
        return max(0, min(max(xa, xb), x1) - max(min(xa, xb), x0))
    if not x0 <= xa <= x1:
        return 0
    return max(0, min(max(ya, yb), y1) - max(min(ya, yb), y0))


def read_slack(path):
    """Setup and hold slack (ps) of the stage 2 data pins: {kind: [values]}."""
    slack = {"setup": [], "hold": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] not in slack:
                continue
            if STAGE2.match(fields[5]) and fields[5].endswith("/D"):
                try:
                    slack[fields[2]].append(1000 * float(fields[4]))
                except ValueError:
                    raise BandError(f"{path}:{number}: cannot read slack '{line[:100]}'")
    for kind, values in slack.items():
        if len(values) != 528:
            raise BandError(f"{path}: {len(values)} {kind} slacks of stage 2 data pins, expected 528")
    return slack


def report(args):
    units, (x0, y0, x1, y1), tracks, masters, nets = read_def(args.def_file)
    paths = stage_paths(masters, nets)
    band_nets = {name for path in paths.values() for name in path}
    um = float(units)
    lines = [f"# generated by python3 scripts/report_band.py{f', run {args.run}' if args.run else ''}",
             f"# band: y {y0 / um:.2f} to {y1 / um:.2f} um (pass_stage1 fence), x {x0 / um:.2f} to "
             f"{x1 / um:.2f} um (both fences' outer edges)",
             f"# stage-to-stage paths: 528, nets on them: {len(band_nets)}",
             ""]

    lines.append(f"{'layer':<6}{'pass length um':>16}{'in band %':>11}")
    total = {layer: [0, 0] for layer in LAYERS}
    for name in band_nets:
        for segment in nets[name]["segments"]:
            total[segment[0]][0] += abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            total[segment[0]][1] += inside(segment, (x0, y0, x1, y1))
    if not any(length for length, _ in total.values()):
        raise BandError(f"{args.def_file}: the stage-to-stage nets have no routed wires")
    for layer in LAYERS:
        length, within = total[layer]
        if length:
            lines.append(f"{layer:<6}{length / um:>16.1f}{100.0 * within / length:>11.1f}")
    lines.append("")

    lines.append(f"{'layer':<6}{'tracks':>8}{'track um':>12}{'pass um':>10}{'other um':>10}"
                 f"{'pass %':>8}{'all %':>8}")
    width = x1 - x0
    for layer in HORIZONTAL:
        inside_tracks = sum(1 for start, count, step in tracks[layer] for k in range(count)
                            if y0 <= start + k * step <= y1)
        capacity = inside_tracks * width
        used = [0, 0]
        for name, net in nets.items():
            for segment in net["segments"]:
                if segment[0] == layer and segment[2] == segment[4]:
                    used[0 if name in band_nets else 1] += inside(segment, (x0, y0, x1, y1))
        lines.append(f"{layer:<6}{inside_tracks:>8}{capacity / um:>12.0f}{used[0] / um:>10.0f}{used[1] / um:>10.0f}"
                     f"{100.0 * used[0] / capacity:>8.1f}{100.0 * sum(used) / capacity:>8.1f}")

    if args.sta:
        slack = read_slack(args.sta)
        lines.append("")
        lines.append(f"stage 2 data pins, from {args.sta}")
        for kind, values in slack.items():
            values.sort()
            lines.append(f"{kind:<6} worst {values[0]:8.1f} ps  median {values[len(values) // 2]:8.1f} ps  "
                         f"below 0: {sum(1 for v in values if v < 0)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sta")
    parser.add_argument("--run", default="")
    parser.add_argument("--out")
    args = parser.parse_args()
    text = report(args)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    try:
        main()
    except (BandError, OSError, ValueError, IndexError) as error:
        print(f"report_band: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
