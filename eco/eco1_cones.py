#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_cones.py   Changed logic cones between two synthesised netlists
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile

# Yosys adds the inferred flop kind to a register's name, and the kind
# can change with the logic around it, so registers are matched without it.
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def base_name(name):
    return FLOP_SUFFIX.sub("", name)


def netlist_json(netlist, libs, work):
    """The flat netlist as Yosys JSON, with the cells' pin directions."""
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_verilog {netlist}; hierarchy -top poteau_memc; write_json {work}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(work) as handle:
        return json.load(handle)["modules"]["poteau_memc"]


# ======================================================================
# Cell functions
# ======================================================================

def liberty_functions(paths):
    """Output pin functions of every cell, from the Liberty files."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.search(r'\bfunction\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


class Expression:
    """Liberty function syntax: ! and ' invert, ^ before & and *, then | and +."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'^&*|+()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected token {token}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, mask, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Netlist:
    def __init__(self, module, sequential):
        self.cells = module["cells"]
        self.driver = {}
        self.port_bits = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                label = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                if data["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.port_bits[label] = bit
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)
        self.sequential = {name for name, cell in self.cells.items() if cell["type"] in sequential}
        self.memo = {}

    def endpoints(self):
        """Inputs of registers, gates and macros, and output port bits."""
        points = {}
        for name in self.sequential:
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    points[(base_name(name), pin)] = bits[0]
        for label, bit in self.port_bits.items():
            points[("port", label)] = bit
        return points

    def leaf(self, bit):
        """A cone ends at a constant, an input port or a sequential cell."""
        if bit in ("0", "1", "x", "z"):
            return ("const", bit)
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", str(bit))
        if source[0] == "port":
            return ("port", source[1])
        if source[1] in self.sequential:
            return ("cell", base_name(source[1]), source[2])
        return None

    def digest(self, bit):
        """Structural digest of the cone that drives a bit."""
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            value = hashlib.sha1(repr(leaf).encode()).hexdigest()
        else:
            _, name, pin = self.driver[bit]
            cell = self.cells[name]
            parts = [cell["type"], pin]
            for input_pin in sorted(cell["connections"]):
                if cell["port_directions"].get(input_pin) == "input":
                    parts.append(input_pin + "=" + self.digest(cell["connections"][input_pin][0]))
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = value
        return value

    def leaves(self, bit, found, seen=None):
        """The leaves that a bit's cone reads."""
        seen = set() if seen is None else seen
        if bit in seen:
            return
        seen.add(bit)
        leaf = self.leaf(bit)
        if leaf is not None:
            found.add(leaf)
            return
        _, name, _ = self.driver[bit]
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                self.leaves(bits[0], found, seen)

    def simulate(self, bit, stimulus, mask, functions, memo):
        """Bit-parallel value of a bit for the leaf values given."""
        if bit in memo:
            return memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            value = mask if leaf == ("const", "1") else 0 if leaf[0] == "const" else stimulus[leaf]
        else:
            _, name, pin = self.driver[bit]
            cell = self.cells[name]
            key = (cell["type"], pin)
            if key not in functions:
                sys.exit(f"eco1_cones: no Liberty function for {cell['type']} pin {pin}")
            values = {input_pin: self.simulate(bits[0], stimulus, mask, functions, memo)
                      for input_pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(input_pin) == "input"}
            value = functions[key].evaluate(values, mask)
        memo[bit] = value
        return value

    def cone(self, bit, cells):
        """Collect the combinational cells that drive a bit."""
        if self.leaf(bit) is not None:
            return
        _, name, _ = self.driver[bit]
        if name in cells:
            return
        cells.add(name)
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                self.cone(bits[0], cells)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the changed cones")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", required=True, help="register inputs that the change must alter, one a line")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        old_module = netlist_json(args.old, args.libs, f"{work}/old.json")
        new_module = netlist_json(args.new, args.libs, f"{work}/new.json")

    # Registers, clock gates and SRAMs bound the cones
    sequential = {cell["type"] for cell in list(old_module["cells"].values()) + list(new_module["cells"].values())
                  if re.match(r"(DFF|SDF|ICG|fakeram)", cell["type"])}
    old = Netlist(old_module, sequential)
    new = Netlist(new_module, sequential)

    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        added = sorted(set(new_points) - set(old_points))
        removed = sorted(set(old_points) - set(new_points))
        sys.exit(f"eco1_cones: endpoints differ, added {added[:10]}, removed {removed[:10]}; "
                 "a register, gate, macro or port was added or removed, which a cone copy cannot carry")

    # A cone that differs in structure is compared by function: over
    # every input value when it reads at most 20 leaves, else over random
    # values. Only cones whose function differs are copied, and sign-off's
    # equivalence check proves the result.
    functions = {key: Expression(text) for key, text in liberty_functions(args.libs).items()}
    generator = random.Random(1)
    restructured = sorted(point for point in new_points
                          if new.digest(new_points[point]) != old.digest(old_points[point]))
    changed = []
    proofs = {"exhaustive": 0, "random": 0}
    for point in restructured:
        leaves = set()
        old.leaves(old_points[point], leaves)
        new.leaves(new_points[point], leaves)
        leaves = sorted(leaf for leaf in leaves if leaf[0] != "const")
        if len(leaves) <= 20:
            width = 1 << len(leaves)
            mask = (1 << width) - 1
            stimulus = {}
            for index, leaf in enumerate(leaves):
                block = 1 << index
                pattern = ((1 << block) - 1) << block
                stimulus[leaf] = pattern * (mask // ((1 << (2 * block)) - 1))
            proofs["exhaustive"] += 1
        else:
            width = 1 << 16
            mask = (1 << width) - 1
            stimulus = {leaf: generator.getrandbits(width) for leaf in leaves}
            proofs["random"] += 1
        before = old.simulate(old_points[point], stimulus, mask, functions, {})
        after = new.simulate(new_points[point], stimulus, mask, functions, {})
        if before != after:
            changed.append(point)
    if not changed:
        sys.exit("eco1_cones: no cone differs in function between the two netlists")

    # The patch carries only the cones that the change is meant to alter
    with open(args.expect) as handle:
        expected = sorted(tuple(line.split()) for line in handle if line.strip())
    if changed != expected:
        sys.exit(f"eco1_cones: changed {[' '.join(point) for point in changed]}, "
                 f"expected {[' '.join(point) for point in expected]}")

    cells = set()
    for point in changed:
        new.cone(new_points[point], cells)

    # New nets are numbered in the order of their first use
    net_names = {}

    def reference(bit):
        leaf = new.leaf(bit)
        if leaf is None:
            if bit not in net_names:
                net_names[bit] = f"net{len(net_names)}"
            return ["net", net_names[bit]]
        if leaf[0] == "undriven":
            sys.exit(f"eco1_cones: bit {bit} of the new netlist has no driver")
        return list(leaf)

    lines = ["# Generated by eco/eco1_cones.py from the two synthesised netlists", ""]
    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(cells)):
        cell = new.cells[name]
        pins = " ".join("{%s {%s}}" % (pin, " ".join(reference(bits[0])))
                        for pin, bits in sorted(cell["connections"].items()))
        lines.append("    {%s %s {%s}}" % (name.replace("\\", ""), cell["type"], pins))
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for point in changed:
        lines.append("    {{%s} %s {%s}}" % (point[0], point[1], " ".join(reference(new_points[point]))))
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"{'endpoints compared':<28} {len(new_points)}\n")
        handle.write(f"{'endpoints restructured':<28} {len(restructured)}\n")
        handle.write(f"{'compared over all values':<28} {proofs['exhaustive']}\n")
        handle.write(f"{'compared over random values':<28} {proofs['random']}\n")
        handle.write(f"{'endpoints changed':<28} {len(changed)}\n")
        handle.write(f"{'cells in changed cones':<28} {len(cells)}\n")
        for point in changed:
            handle.write(f"changed: {point[0]} {point[1]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
