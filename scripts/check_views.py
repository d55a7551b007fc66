#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py   Port agreement of the hand-off views
# ----------------------------------------------------------------------

# Usage: python3 scripts/check_views.py [FOLDER], FOLDER default build/views.
# Self-test, which must exit 1: cp -r build/views build/views_broken &&
#   sed -i '0,/direction : input/s//direction : output/' build/views_broken/poteau_memc_ff.lib &&
#   python3 scripts/check_views.py build/views_broken

import pathlib
import re
import sys

DESIGN = "poteau_memc"
ROOT = pathlib.Path(__file__).resolve().parent.parent
FILES = {
    "lef": f"{DESIGN}.lef",
    "slow liberty": f"{DESIGN}_ss.lib",
    "fast liberty": f"{DESIGN}_ff.lib",
    "netlist": f"{DESIGN}.v",
    "slow spef": f"{DESIGN}_ss.spef",
    "fast spef": f"{DESIGN}_ff.spef",
    "sdc": f"{DESIGN}.sdc",
}
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")


class ViewError(Exception):
    pass


def add_bit(ports, name, index, direction, where):
    """Record one bit of a port as {name: (direction, indices or None)}."""
    if name in ports:
        old_direction, indices = ports[name]
        if old_direction != direction:
            raise ViewError(f"{where}: {name} has directions {old_direction} and {direction}")
        if indices is None or index is None or index in indices:
            raise ViewError(f"{where}: {name} is declared twice")
        indices.add(index)
    else:
        ports[name] = (direction, None if index is None else {index})


def split_bit(name):
    match = re.fullmatch(r"\\?([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name.lstrip("\\"), None


# ======================================================================
# LEF
# ======================================================================

def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {DESIGN} ... END {DESIGN}")
    ports = {}
    supplies = {}
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S)
    if not blocks:
        raise ViewError(f"{path}: MACRO {DESIGN} has no PIN")
    for name, body in blocks:
        direction = re.search(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            supplies[name] = (use.group(1), layers)
            continue
        base, index = split_bit(name)
        add_bit(ports, base, index, direction.group(1).lower(), path)
    return ports, supplies


# ======================================================================
# Liberty
# ======================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.text = []
        self.children = []

    def attribute(self, key):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^;\"]+)\"?\s*;", "".join(self.text), re.M)
        return match.group(1).strip() if match else None


def liberty_tree(text, path):
    """Groups as a tree, each holding its own attribute text."""
    tokens = re.compile(r'(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*\{|\}')
    top = Group("file", path.name)
    stack = [top]
    position = 0
    for match in tokens.finditer(text):
        stack[-1].text.append(text[position:match.start()])
        position = match.end()
        if match.group(0) == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced '}}' at offset {match.start()}")
            stack.pop()
        else:
            group = Group(match.group(1), match.group(2).strip())
            stack[-1].children.append(group)
            stack.append(group)
    if len(stack) > 1:
        raise ViewError(f"{path}: group {stack[-1].kind}({stack[-1].name}) is not closed")
    return top


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    libraries = [group for group in liberty_tree(text, path).children if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected one")
    library = libraries[0]

    types = {}
    for group in library.children:
        if group.kind == "type":
            first, last = group.attribute("bit_from"), group.attribute("bit_to")
            if first is None or last is None:
                raise ViewError(f"{path}: type {group.name} has no bit_from or bit_to")
            low, high = sorted((int(first), int(last)))
            types[group.name] = set(range(low, high + 1))

    cells = [group for group in library.children if group.kind == "cell" and group.name == DESIGN]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {DESIGN}, expected one")
    ports = {}
    timed = set()
    supplies = {}
    maps = set(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,", "".join(library.text), re.M))
    for group in cells[0].children:
        if group.kind == "pg_pin":
            if group.attribute("voltage_name") not in maps:
                raise ViewError(f"{path}: pg_pin {group.name} has voltage_name {group.attribute('voltage_name')}, "
                                f"which no voltage_map defines")
            supplies[group.name] = group.attribute("pg_type")
            continue
        if group.kind not in ("pin", "bus"):
            continue
        if any(child.kind == "timing" for child in group.children):
            timed.add(group.name)
        direction = group.attribute("direction")
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: {group.kind} {group.name} has direction {direction}")
        if group.kind == "pin":
            base, index = split_bit(group.name)
            add_bit(ports, base, index, direction, path)
        else:
            bus_type = group.attribute("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {group.name} has unknown bus_type {bus_type}")
            if group.name in ports:
                raise ViewError(f"{path}: {group.name} is declared twice")
            ports[group.name] = (direction, set(types[bus_type]))
    return ports, timed, supplies


# ======================================================================
# Netlist
# ======================================================================

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path}: no module {DESIGN}")
    listed = [name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(2)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise ViewError(f"{path}: cannot read port name '{name}'")
            if name in ports:
                raise ViewError(f"{path}: {name} is declared twice")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = (direction, set(range(low, high + 1)))
            else:
                ports[name] = (direction, None)
    if sorted(listed) != sorted(ports):
        raise ViewError(f"{path}: the port list and the declarations of {DESIGN} differ")
    for line in module.group(2).splitlines():
        if PHYSICAL_ONLY.match(line):
            raise ViewError(f"{path}: physical-only cell left in the netlist: {line.strip()}")
    return ports


# ======================================================================
# Comparison
# ======================================================================

def describe(port):
    direction, indices = port
    if indices is None:
        return direction
    return f"{direction} [{max(indices)}:{min(indices)}]" + ("" if len(indices) == max(indices) - min(indices) + 1 else " with gaps")


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "views"
    paths = {kind: folder / name for kind, name in FILES.items()}
    missing = [str(path) for path in paths.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise ViewError("missing or empty: " + ", ".join(missing))

    lef_ports, supplies = read_lef(paths["lef"])
    views = {"lef": lef_ports, "netlist": read_netlist(paths["netlist"])}

    # Each LEF supply pin must be a pg_pin of the same kind in both models.
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for kind in ("slow liberty", "fast liberty"):
        ports, timed, pg_pins = read_liberty(paths[kind])
        for name, (use, layers) in supplies.items():
            if name in ports:
                raise ViewError(f"{paths[kind]}: supply pin {name} is a signal pin, not a pg_pin")
            if pg_pins.get(name) != kinds.get(use):
                raise ViewError(f"{paths[kind]}: supply pin {name} ({use} in the LEF) has pg_type {pg_pins.get(name)}")
        extra = sorted(set(pg_pins) - set(supplies))
        if extra:
            raise ViewError(f"{paths[kind]}: pg_pins {', '.join(extra)} are not supply pins of the LEF")
        views[kind] = ports

    uses = sorted(use for use, layers in supplies.values())
    if uses.count("POWER") < 1 or uses.count("GROUND") < 1:
        raise ViewError(f"{paths['lef']}: expected power and ground pins, found {sorted(supplies)}")
    for name, (use, layers) in supplies.items():
        if "M7" not in layers:
            raise ViewError(f"{paths['lef']}: supply pin {name} has no M7 shape (layers {sorted(layers)})")

    reference = views["netlist"]
    if not reference:
        raise ViewError(f"{paths['netlist']}: no ports")
    problems = []
    for kind, ports in views.items():
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                problems.append(f"{kind}: {name} missing")
            elif name not in reference:
                problems.append(f"{kind}: {name} not in the netlist")
            elif ports[name] != reference[name]:
                problems.append(f"{kind}: {name} is {describe(ports[name])}, netlist {describe(reference[name])}")
    if problems:
        shown = "\n  ".join(problems[:20])
        more = f"\n  ... {len(problems) - 20} more" if len(problems) > 20 else ""
        raise ViewError(f"{len(problems)} port mismatches:\n  {shown}{more}")

    bits = sum(1 if indices is None else len(indices) for direction, indices in reference.values())
    print(f"check_views: {len(reference)} ports ({bits} bits) agree in LEF, both Liberty files and the netlist; "
          f"supply pins {', '.join(sorted(supplies))} on M7")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"check_views: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
