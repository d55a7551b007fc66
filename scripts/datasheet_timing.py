#!/usr/bin/env python3
# ----------------------------------------------------------------------
# datasheet_timing.py   Timing rows of the integration datasheet
# ----------------------------------------------------------------------

import argparse
import fnmatch
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_views import DESIGN, ViewError  # noqa: E402
from check_view_timing import SignoffCorner, model_figure, read_model, shown  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CLOCKS = ("core_clk", "cfg_clk")
SKEW_CORNERS = {"SS": "slow", "FF": "fast"}
LIBERTY_CORNERS = {"SS": "ss", "FF": "ff"}
MISSING = "not in report"
UNTIMED = "untimed"
NUMBER = r"[-+]?\d+(?:\.\d+)?"
# The skew reports print one decimal and sign-off six, so a difference
# beyond this means the two were made from different layouts.
AGREEMENT = 0.06

# Budget table rows
INTERFACES = [
    ("fill stream in",             "input",  ("fill_tdata*", "fill_tuser", "fill_tlast", "fill_tvalid")),
    ("fill_tready, vector stream", "output", ("fill_tready", "vec_*")),
    ("pix_tready",                 "input",  ("pix_tready",)),
    ("pixel stream out",           "output", ("pix_*",)),
    ("fabric_in",                  "input",  ("fabric_in*",)),
    ("fabric_out",                 "output", ("fabric_out*",)),
    ("register port in",           "input",  ("reg_*",)),
    ("register port out",          "output", ("reg_*",)),
    ("scan_out, functional mode",  "output", ("scan_out*",)),
]
RESETS = ("core_rst_n", "cfg_rst_n")


# ======================================================================
# Formatting
# ======================================================================

def picoseconds(value, signed=False):
    return f"{value:+,.1f} ps" if signed else f"{value:,.1f} ps"


def budget_text(value):
    text = f"{value:,.1f}"
    return text[:-2] if text.endswith(".0") else text


def bus_summary(names):
    """Port names with the bits of each bus folded: fill_tdata[0-3,9], fill_tlast."""
    buses, singles = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for base, bits in sorted(buses.items()):
        ranges = []
        for bit in sorted(bits):
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        parts.append(base + "[" + ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges) + "]")
    return ", ".join(parts + sorted(singles))


def table(headers, widths, rows):
    widths = [max([width, len(header)] + [len(row[column]) for row in rows])
              for column, (header, width) in enumerate(zip(headers, widths))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


class Figure:
    """One slack of a table: a value, or why there is none, and the ports left out."""

    def __init__(self, value=None, where="", reason=MISSING, left_out=()):
        self.value, self.where, self.reason, self.left_out = value, where, reason, list(left_out)

    def text(self):
        return self.reason if self.value is None else picoseconds(self.value, signed=True)


# ======================================================================
# Sign-off run
# ======================================================================

class RunCorner(SignoffCorner):
    """A corner of the sign-off run, with its ports, case analysis and every endpoint's worst path."""

    def __init__(self, folder):
        self.ports, self.held, self.paths = {}, set(), []
        super().__init__(folder)

        # Required sections
        table_path = folder / "sta.tsv"
        for what, found in (("port rows", self.ports), ("sink rows", self.sinks)):
            if not found:
                raise ViewError(f"{table_path}: no {what}")
        for bound in ("max", "min"):
            self.need(self.worst, bound, f"worst {bound} slack")
        for kind in ("setup", "hold"):
            if not any(key[1] == kind for key in self.input_slack):
                raise ViewError(f"{table_path}: no {kind} slack rows of internal endpoints")
            if not any(key[1] == kind for key in self.output_slack):
                raise ViewError(f"{table_path}: no {kind} slack rows of output ports")

    def read_sdc(self, path):
        super().read_sdc(path)
        held = re.compile(r"set_case_analysis [01] \[get_ports \{(\S+)\}\]$")
        for line in path.read_text().splitlines():
            if match := held.match(line):
                self.held.add(match.group(1))

    def read_table(self, path):
        super().read_table(path)
        lines = path.read_text().splitlines()

        # The run writes its end line last, so a table without it was cut short.
        if not lines or lines[-1] != "end":
            raise ViewError(f"{path}: no end line, the table is incomplete")

        # Ports and endpoint paths
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                if fields[0] == "port":
                    if fields[2] not in ("input", "output", "inout", "tristate", "bidirect"):
                        raise ValueError(fields[2])
                    self.ports[fields[1]] = (fields[2], fields[4] == "1", len(fields) > 6)
                elif fields[0] == "slack":
                    kind = fields[2].split()[-1]
                    if kind not in ("setup", "hold") or len(fields) != 7:
                        raise ValueError(fields[2])
                    self.paths.append((kind, 1000 * float(fields[4]), fields[5], fields[6]))
            except (IndexError, ValueError):
                raise ViewError(f"{path}:{number}: cannot read '{line[:120]}'")

    def mean_arrival(self, clock):
        sinks = self.need(self.sinks, clock, f"register clock arrivals of {clock}")
        return sum(sinks) / len(sinks)

    def interface(self, direction, patterns, kind):
        """Worst slack of a kind over the ports of one direction that match the patterns."""
        ports = sorted(name for name, (port_direction, _, _) in self.ports.items() if port_direction == direction
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if not ports:
            raise ViewError(f"{self.folder}: no {direction} port matches {' '.join(patterns)}")
        table_of_kind = self.input_slack if direction == "input" else self.output_slack
        bound = "max" if kind == "setup" else "min"
        # Ports by status
        found, untimed, constant, unconnected, unreported = [], [], [], [], []
        for port in ports:
            _, tied, connected = self.ports[port]
            if port in self.held or (port, bound) not in self.delays:
                untimed.append(port)
            elif (port, kind) in table_of_kind:
                found.append((table_of_kind[(port, kind)], port))
            elif tied:
                constant.append(port)
            elif not connected:
                unconnected.append(port)
            else:
                unreported.append(port)

        # Ports left out
        left_out = []
        for names, why in ((untimed, "untimed by the SDC"), (constant, "constant in the netlist, no path"),
                           (unconnected, "connected to nothing inside the block, no path")):
            if names:
                left_out.append(f"{bus_summary(names)} {why}")

        # A port whose paths all end where a worse path from elsewhere ends
        # has no slack of its own in the table, so it is listed.
        if unreported:
            left_out.append(f"{bus_summary(unreported)} ({len(unreported)} of {len(ports)}) "
                            f"{'start' if direction == 'input' else 'end'} no endpoint's worst path")

        # Worst port
        if found:
            value, port = min(found)
            misses = sum(1 for slack, _ in found if slack < 0)
            where = port if not misses else f"{port}, {misses} of {len(ports)} ports below zero"
            return Figure(value, where, left_out=left_out), ports
        if not unreported:
            return Figure(reason=UNTIMED, left_out=left_out), ports
        return Figure(left_out=left_out), ports

    def budgets(self, ports):
        """Clock, budget share and budget in ps of a group of ports, from the run's SDC."""
        shares, values = {}, {}
        for port in ports:
            if (port, "max") not in self.delays or port in self.held:
                continue
            value, clock, _ = self.delays[(port, "max")]
            period = self.need(self.periods, clock, f"period of {clock}")
            shares.setdefault(clock, set()).add(f"{100 * value / period:.0f}%")
            values.setdefault(clock, set()).add(budget_text(value))
        clocks = [clock for clock in CLOCKS if clock in values] + sorted(set(values) - set(CLOCKS))
        if not clocks:
            return "--", "--", "--"
        share = ", ".join(sorted(set().union(*shares.values())))
        return (clocks[0] if len(clocks) == 1 else "both"), share, \
            ", ".join(", ".join(sorted(values[clock])) for clock in clocks)

    def segment(self, kind, starts, ends):
        """Worst slack of a kind over the paths from one set of points to another."""
        found = [(slack, f"{start} to {end}") for path_kind, slack, end, start in self.paths
                 if path_kind == kind and starts(start) and ends(end)]
        return Figure(*min(found)) if found else Figure()


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Scan hops between neighbouring flops also end at the stages, so only
# the data pins count.
def data_pin(pin, registers):
    return instance(pin) in registers and not pin.endswith("/SI")


def pass_through_stages(corner):
    """Stage 1 registers, taken by fabric_in, and stage 2 ones, driving fabric_out."""
    first = {instance(end) for _, _, end, start in corner.paths if fnmatch.fnmatchcase(start, "fabric_in*")}
    second = {instance(start) for _, _, end, start in corner.paths if fnmatch.fnmatchcase(end, "fabric_out*")}
    if not first or not second or first & second:
        raise ViewError(f"{corner.folder}: the pass-through stages cannot be told apart from the paths")
    return first, second


# ======================================================================
# Clock skew reports
# ======================================================================

class SkewReport:
    """Register, SRAM and port-register arrivals of one corner's clock report, in ps."""

    def __init__(self, path, corner):
        self.path = path
        self.groups, self.srams, self.port_registers = {}, {}, {}
        self.sram_offset = None
        lines = path.read_text().splitlines()
        title = f"Clock arrival at the {corner} corner"
        if not lines or not lines[0].startswith(title) or "(ps)" not in lines[0]:
            raise ViewError(f"{path}: first line is not '{title} ... (ps)'")

        # Blocks between blank lines
        blocks, block = [], []
        for number, line in enumerate(lines, 1):
            if line.strip():
                block.append((number, line))
            elif block:
                blocks.append(block)
                block = []
        if block:
            blocks.append(block)

        # Tables by header
        for block in blocks:
            header = block[0][1].split()
            if header == ["clock", "group", "sinks", "min", "mean", "max", "skew"]:
                self.read_rows(block[1:], rf"(\S+)\s+(\w+)\s+(\d+)" + rf"\s+({NUMBER})" * 4, self.groups, 2)
            elif header == ["SRAM", "clock", "pin", "arrival", "offset"]:
                *rows, (number, last) = block[1:]
                self.read_rows(rows, rf"(\S+)\s+({NUMBER})\s+({NUMBER})", self.srams, 1)
                match = re.fullmatch(rf"mean SRAM offset\s+({NUMBER})", last.strip())
                if not match:
                    raise ViewError(f"{path}:{number}: cannot read '{last.strip()}'")
                self.sram_offset = float(match.group(1))
            elif header[:3] == ["clock", "port", "registers"]:
                self.read_rows(block[1:], rf"(\S+)\s+(\d+)" + rf"\s+({NUMBER})" * 4 + r"\s+(\d+)\s+.*",
                               self.port_registers, 1)

        # Required tables
        for what, found in (("clock and group table", self.groups), ("SRAM clock pin table", self.srams),
                            ("port register table", self.port_registers)):
            if not found:
                raise ViewError(f"{path}: no {what}")
        for clock in CLOCKS:
            self.flops(clock)
        srams = [key for key in self.groups if key[1] == "srams"]
        if len(srams) != 1 or int(self.groups[srams[0]][0]) != len(self.srams):
            raise ViewError(f"{path}: the SRAM clock pin table does not list every SRAM of the group table")

    def read_rows(self, rows, pattern, into, key_fields):
        for number, line in rows:
            match = re.fullmatch(pattern, line.strip())
            if not match:
                raise ViewError(f"{self.path}:{number}: cannot read '{line.strip()}'")
            values = match.groups()
            key = values[0] if key_fields == 1 else values[:key_fields]
            into[key] = [float(value) for value in values[key_fields:]]

    def flops(self, clock):
        """Sinks, min, mean, max and skew of a clock's flops."""
        if (clock, "flops") not in self.groups:
            raise ViewError(f"{self.path}: no flops row of {clock}")
        return self.groups[(clock, "flops")]

    def sram_leads(self):
        """Lead of the SRAM clock pins ahead of the mean register arrival: mean, least, most."""
        offsets = [offset for _, offset in self.srams.values()]
        return -self.sram_offset, -max(offsets), -min(offsets)


# ======================================================================
# Datasheet tables
# ======================================================================

class Datasheet:
    """The timing tables of the integration datasheet from one sign-off run."""

    def __init__(self, signoff, skew_folder, views, run):
        self.signoff, self.skew_folder, self.views, self.run = signoff, skew_folder, views, run
        self.gaps, self.notes = [], []

        # Sign-off corners
        timing = signoff / "timing"
        self.corners = {(mode, corner): RunCorner(timing / mode / corner)
                        for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))}

        # TT is optional: the clock reports have no TT corner, and a run may skip it.
        self.typical = timing / "func" / "TT" / "sta.tsv"
        if self.typical.exists():
            self.corners["func", "TT"] = RunCorner(self.typical.parent)

        # Clock reports
        self.skews = {corner: SkewReport(skew_folder / f"6_final_skew_{word}.rpt", word)
                      for corner, word in SKEW_CORNERS.items()}
        self.check_agreement()

    def check_agreement(self):
        """The clock reports and sign-off must describe the same tree."""
        for corner, skew in self.skews.items():
            run_corner = self.corners["func", corner]
            for clock in CLOCKS:
                sinks = run_corner.need(run_corner.sinks, clock, f"register clock arrivals of {clock}")
                ours = (min(sinks), sum(sinks) / len(sinks), max(sinks))
                theirs = skew.flops(clock)[1:4]
                if any(abs(one - other) > AGREEMENT for one, other in zip(ours, theirs)):
                    raise ViewError(f"{skew.path}: {clock} arrivals {', '.join(map(str, theirs))} ps differ from "
                                    f"sign-off's {', '.join(f'{value:.1f}' for value in ours)} ps, "
                                    f"so the two come from different layouts")

    def keep(self, section, label, figure):
        if figure.value is None and figure.reason == MISSING:
            self.gaps.append(f"{section}, {label}")
        self.notes.extend(f"{section}, {label}: {note}" for note in figure.left_out)
        return figure.text()

    def worst_path(self, mode, corner, kind):
        run_corner = self.corners[mode, corner]
        bound = "max" if kind == "setup" else "min"
        worst = run_corner.need(run_corner.worst, bound, f"worst {kind} slack")
        slack, start, end = min((slack, start, end) for path_kind, slack, end, start in run_corner.paths
                                if path_kind == kind)
        if abs(slack - worst) > 0.001:
            raise ViewError(f"{run_corner.folder / 'sta.tsv'}: worst {kind} slack reads {worst} ps, "
                            f"its worst path {slack} ps")
        return Figure(worst, f"{start} to {end}")

    def header(self):
        setup = self.worst_path("func", "SS", "setup")
        hold = self.worst_path("func", "FF", "hold")
        return [f".. datasheet_timing.py, run {self.run}",
                f"..   sign-off {shown(self.signoff)}, clock reports {shown(self.skew_folder)}, "
                f"views {shown(self.views)}",
                ".. Setup is read at SS and hold at FF. An input's slack is the worst over the endpoints",
                ".. whose worst path starts at it, an output's that of its own endpoint.",
                f".. worst setup, functional, SS: {setup.text()} ({setup.where})",
                f".. worst hold, functional, FF: {hold.text()} ({hold.where})",
                ""]

    def insertion(self):
        # Liberty models
        models = {}
        for corner, suffix in LIBERTY_CORNERS.items():
            library = self.views / f"{DESIGN}_{suffix}.lib"
            models[corner] = (library, read_model(library))

        # Rows by clock and corner
        rows = []
        for clock in CLOCKS:
            for corner, (library, pins) in models.items():
                lowest = model_figure(pins, library, clock, "min insertion")[0]
                highest = model_figure(pins, library, clock, "max insertion")[0]
                least, mean, most = self.skews[corner].flops(clock)[1:4]
                rows.append([clock, corner, *(picoseconds(value) for value in (lowest, highest, least, mean, most)),
                             self.run])

        lines = [".. 3.2 Insertion delay"]
        lines += table(["Clock", "Corner", "Liberty min", "Liberty max", "Register min", "Register mean",
                        "Register max", "Run"], [9, 6, 11, 11, 12, 13, 12, 6], rows)
        for clock in CLOCKS:
            skews = ", ".join(f"{picoseconds(skew.flops(clock)[4])} {corner}" for corner, skew in self.skews.items())
            lines.append(f".. register skew of {clock}: {skews} ({self.run})")
        return lines + [""]

    def latency(self):
        typical = self.corners.get(("func", "TT"))
        rows = [[clock, picoseconds(self.skews["SS"].flops(clock)[2]),
                 picoseconds(typical.mean_arrival(clock)) if typical else "--",
                 picoseconds(self.skews["FF"].flops(clock)[2]), self.run] for clock in CLOCKS]

        lines = [".. 3.3 Latency for balancing"]
        lines += table(["Clock", "SS", "TT", "FF", "Run"], [9, 14, 14, 14, 6], rows)
        if typical:
            lines.append(f".. TT: mean register clock arrival of sign-off's {shown(self.typical)} (sink rows), "
                         f"which at SS and FF agrees with the clock reports")
        else:
            lines.append(".. TT: no figure, the clock reports cover SS and FF and the run has no TT timing")
        for corner, skew in self.skews.items():
            mean, least, most = skew.sram_leads()
            lines.append(f".. SRAM lead, {corner}: {picoseconds(mean)} mean, {picoseconds(least)} to "
                         f"{picoseconds(most)} over the {len(skew.srams)} macros ({self.run})")
        for corner, skew in self.skews.items():
            for clock in CLOCKS:
                count, least, _, most, limit, over = skew.port_registers[clock]
                lines.append(f".. port registers of {clock}, {corner}: {count:,.0f} within {least:+.1f} to "
                             f"{most:+.1f} ps of the mean, limit {limit:,.1f} ps, {over:.0f} over ({self.run})")
        return lines + [""]

    def budgets(self):
        slow, fast = self.corners["func", "SS"], self.corners["func", "FF"]
        rows = []
        for name, direction, patterns in INTERFACES:
            setup, ports = slow.interface(direction, patterns, "setup")
            hold = fast.interface(direction, patterns, "hold")[0]
            rows.append([name, *slow.budgets(ports), self.keep("4.1", f"{name}, setup SS", setup),
                         self.keep("4.1", f"{name}, hold FF", hold), self.run])
            for label, figure in (("setup SS", setup), ("hold FF", hold)):
                if figure.value is not None and figure.value < 0:
                    self.notes.append(f"4.1, {name}, {label}: worst at {figure.where}")

        lines = [".. 4.1 Budgets"]
        lines += table(["Interface", "Clock", "Budget", "Budget, ps", "Setup, SS", "Hold, FF", "Run"],
                       [28, 10, 8, 14, 13, 10, 5], rows)
        # Reset slack
        resets = [(slow.input_slack[(reset, "setup")], reset) for reset in RESETS
                  if (reset, "setup") in slow.input_slack]
        if resets:
            slack, reset = min(resets)
            lines.append(f".. worst reset slack, SS: {picoseconds(slack, signed=True)} ({reset}, {self.run})")
        else:
            self.gaps.append("4.1, worst reset slack, SS")
            lines.append(f".. worst reset slack, SS: {MISSING}")
        return lines + [""]

    def pass_through(self):
        # Stages and segments
        figures, stages = {}, []
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            run_corner = self.corners["func", corner]
            first, second = pass_through_stages(run_corner)
            stages.append((corner, first, second))
            figures[corner] = [
                run_corner.segment(kind, lambda pin: fnmatch.fnmatchcase(pin, "fabric_in*"),
                                   lambda pin: data_pin(pin, first)),
                run_corner.segment(kind, lambda pin: instance(pin) in first, lambda pin: data_pin(pin, second)),
                run_corner.segment(kind, lambda pin: instance(pin) in second,
                                   lambda pin: fnmatch.fnmatchcase(pin, "fabric_out*")),
            ]

        labels = ["fabric_in to stage 1", "stage 1 to stage 2", "stage 2 to fabric_out"]
        rows = [[label, self.keep("6", f"{label}, setup SS", setup), self.keep("6", f"{label}, hold FF", hold),
                 self.run] for label, setup, hold in zip(labels, figures["SS"], figures["FF"])]

        lines = [".. 6 Pass-through"]
        lines += table(["Segment", "Setup, SS", "Hold, FF", "Run"], [24, 14, 13, 6], rows)
        # Stage names and worst paths
        for corner, first, second in stages:
            folded = [re.sub(r"\[\d+\]", "[*]", min(stage)) for stage in (first, second)]
            lines.append(f".. stages read at {corner}: 1 is {folded[0]} ({len(first)}), "
                         f"2 is {folded[1]} ({len(second)})")
        for corner in figures:
            for label, figure in zip(labels, figures[corner]):
                if figure.value is not None:
                    lines.append(f"..   {label}, {corner}: {figure.where}")
        return lines + [""]

    def shift(self):
        slow, fast = self.corners["shift", "SS"], self.corners["shift", "FF"]
        worst_setup = self.worst_path("shift", "SS", "setup")
        worst_hold = self.worst_path("shift", "FF", "hold")
        figures = [("worst setup slack, shift, SS", worst_setup), ("worst hold slack, shift, FF", worst_hold)]
        for port, direction in (("scan_in", "input"), ("scan_out", "output")):
            figures.append((f"``{port}`` setup, SS", slow.interface(direction, (f"{port}*",), "setup")[0]))
            figures.append((f"``{port}`` hold, FF", fast.interface(direction, (f"{port}*",), "hold")[0]))
        rows = [[label, self.keep("7", label, figure), self.run] for label, figure in figures]

        lines = [".. 7 Scan, shift-mode figures"]
        lines += table(["Figure", "Value", "Run"], [37, 12, 6], rows)
        lines.append(f".. worst setup, shift, SS: {worst_setup.where}")
        lines.append(f".. worst hold, shift, FF: {worst_hold.where}")
        return lines + [""]

    def text(self):
        lines = self.header() + self.insertion() + self.latency() + self.budgets() + self.pass_through() \
            + self.shift()

        # Gaps and left-out ports
        lines.append(".. figures not in the report")
        lines += [f"..   {gap}" for gap in self.gaps] or ["..   none"]
        lines.append(".. ports left out of a figure")
        lines += [f"..   {note}" for note in self.notes] or ["..   none"]
        return "\n".join(lines)


# ======================================================================
# Self-test
# ======================================================================

def selftest(args):
    """Clock reports without the fast corner's SRAM table must make the script fail."""
    with tempfile.TemporaryDirectory() as folder:
        skew = pathlib.Path(folder) / "skew"
        skew.mkdir()
        for word in SKEW_CORNERS.values():
            shutil.copy(args.skew / f"6_final_skew_{word}.rpt", skew)
        command = [sys.executable, __file__, "--signoff", str(args.signoff), "--views", str(args.views),
                   "--skew", str(skew), "--run", args.run or "selftest"]

        # The unchanged copy must pass, or the failure below proves nothing.
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise ViewError(f"self-test: the unchanged copy failed: {result.stderr.strip()}")

        # Broken copy
        path = skew / "6_final_skew_fast.rpt"
        text = path.read_text()
        start = text.find("SRAM clock pin")
        end = text.find("\n\n", start)
        if start < 0 or end < 0:
            raise ViewError(f"self-test: {path} has no SRAM clock pin table to remove")
        path.write_text(text[:start] + text[end + 2:])
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stderr.strip())
        if result.returncode == 0:
            raise ViewError("self-test: the clock report without its SRAM table passed")
        if "SRAM clock pin table" not in result.stderr:
            raise ViewError("self-test: the broken copy failed, but not on its SRAM table")
    print("datasheet_timing: self-test passed, the report without its SRAM table failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build" / "signoff" / DESIGN)
    parser.add_argument("--skew", type=pathlib.Path, default=ROOT / "build" / "signoff_own")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build" / "views")
    parser.add_argument("--run", default="", help="run named in the last column")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        selftest(args)
        return
    if not args.run:
        parser.error("--run is needed, it ends every row")
    print(Datasheet(args.signoff, args.skew, args.views, args.run).text())


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, ValueError) as error:
        print(f"datasheet_timing: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
