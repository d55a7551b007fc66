#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py   Verilog cell models from Liberty functions
# ----------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import re
import sys


def fail(message):
    sys.exit(f"liberty_models: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ======================================================================
# Liberty groups
# ======================================================================

def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        char = text[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced braces")


def subgroups(body, kind):
    """(arguments, body) of every direct subgroup of one kind."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while position < len(body):
        char = body[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, position)
            if match and (position == 0 or not (body[position - 1].isalnum() or body[position - 1] == "_")):
                inner = group_body(body, match.end() - 1)
                found.append((match.group(1).strip(), inner))
                position = match.end() + len(inner) + 1
                continue
        position += 1
    return found


def attribute(body, name):
    """A simple attribute of a group body, ignoring nested groups."""
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while re.search(r"\{[^{}]*\}", flat):
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]+);", flat)
    if not match:
        return None
    return match.group(1).strip().strip('"')


# ======================================================================
# Boolean functions
# ======================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokens(expression):
    result = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            fail(f"cannot read function '{expression}'")
        result.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    return result


def to_verilog(expression, names):
    """Liberty precedence: ! and ' first, then ^, then AND, then OR."""
    items = tokens(expression)
    index = [0]

    def peek():
        return items[index[0]] if index[0] < len(items) else None

    def take():
        item = items[index[0]]
        index[0] += 1
        return item

    def starts_operand(item):
        return item is not None and (item in "!(" or item in "01" or re.match(r"[A-Za-z_]", item))

    def primary():
        item = peek()
        if item is None:
            fail(f"function '{expression}' ends early")
        if item == "!":
            take()
            return f"(~{primary()})"
        if item == "(":
            take()
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced function '{expression}'")
            value = f"({inner})"
        elif item in ("0", "1"):
            take()
            value = f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            take()
            if item not in names:
                fail(f"function '{expression}' names unknown signal {item}")
            value = item
        else:
            fail(f"unexpected '{item}' in '{expression}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if peek() is not None:
        fail(f"cannot read function '{expression}' after '{peek()}'")
    return result


# ======================================================================
# Models
# ======================================================================

def cell_model(name, body):
    pins = subgroups(body, "pin")
    if not pins:
        fail(f"{name} has no pins")
    inputs = []
    outputs = []
    for pin_name, pin_body in pins:
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin_name)
        elif direction == "output":
            outputs.append((pin_name, attribute(pin_body, "function")))
        else:
            fail(f"{name} pin {pin_name} has direction {direction}")

    if subgroups(body, "latch") or subgroups(body, "statetable") or subgroups(body, "bus"):
        fail(f"{name} holds a latch, state table or bus; give it a model of its own")
    flops = subgroups(body, "ff")
    if len(flops) > 1:
        fail(f"{name} has {len(flops)} ff groups")

    state_names = []
    lines = [f"module {name} ("]
    lines.append(",\n".join([f"    input  wire {pin}" for pin in inputs] +
                            [f"    output wire {pin}" for pin, _ in outputs]))
    lines.append(");")
    if flops:
        arguments, flop_body = flops[0]
        state, inverse = [item.strip() for item in arguments.split(",")]
        state_names = [state, inverse]
        for unsupported in ("clear", "preset"):
            if attribute(flop_body, unsupported) is not None:
                fail(f"{name} has a {unsupported} pin, which this model leaves out")
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if clock is None or next_state is None:
            fail(f"{name} ff lacks clocked_on or next_state")
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
            edge = f"posedge {clock}"
        elif re.fullmatch(r"!\s*[A-Za-z_][A-Za-z0-9_]*", clock):
            edge = f"negedge {clock[1:].strip()}"
        else:
            fail(f"{name} clocked_on '{clock}'")
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @({edge}) {state} <= {to_verilog(next_state, inputs)};")
    for pin, function in outputs:
        if function is None:
            fail(f"{name} output {pin} has no function")
        lines.append(f"    assign {pin} = {to_verilog(function, inputs + state_names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--given", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="physical cells without pins, as names or patterns (FILLER*)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = read_text(args.netlist)
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", netlist, re.MULTILINE))
    used -= {"module", "input", "output", "wire", "assign", "reg", "inout"}
    empty = {name for name in used if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)}
    wanted = used - set(args.given) - empty

    bodies = {}
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in bodies:
                bodies[match.group(1)] = group_body(text, match.end() - 1)

    missing = sorted(wanted - set(bodies))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    with open(args.out, "w") as handle:
        for name in sorted(empty):
            handle.write(f"module {name} ();\nendmodule\n")
        for name in sorted(bodies):
            handle.write(cell_model(name, bodies[name]))
    print(f"liberty_models: {len(bodies)} cells and {len(empty)} physical cells written to {args.out}")


if __name__ == "__main__":
    main()
