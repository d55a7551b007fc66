#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_mutate.py   Broken scan-chain copies of a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"scan_chain_mutate: {message}")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span(3)))
    return instances


# ======================================================================
# Chain walk
# ======================================================================

# Same walk as the chain trace in the database: from scan_in over
# buffers and inverters to an SI pin, then on from the flop's QN.
def scan_loads(instances):
    loads = {}
    for index, (master, _, pins, _) in enumerate(instances):
        if master.startswith("SDF") and pins.get("SI"):
            loads.setdefault(pins["SI"], []).append(("flop", index))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A") and pins.get("Y"):
            loads.setdefault(pins["A"], []).append(("repeater", index))
    return loads


def next_flop(instances, loads, net):
    pending = [net]
    found = []
    while pending:
        net = pending.pop()
        for kind, index in loads.get(net, []):
            if kind == "flop":
                found.append(index)
            else:
                pending.append(instances[index][2]["Y"])
    if len(found) != 1:
        fail(f"{len(found)} scan flops load {net}")
    return found[0]


def flop_at(instances, loads, chain, position):
    index = next_flop(instances, loads, f"scan_in[{chain}]")
    for _ in range(position):
        index = next_flop(instances, loads, instances[index][2]["QN"])
    return index


def set_si(text, span, net):
    start, end = span
    body, count = re.subn(r"\.SI\([^()]*\)", lambda match: f".SI({net})", text[start:end])
    if count != 1:
        fail(f"{count} SI connections in one instance")
    return text[:start] + body + text[end:]


# ======================================================================
# Mutations
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("mutation", choices=["cut", "swap"])
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    loads = scan_loads(instances)

    # A cut leaves the SI pin of flop 300 of chain 5 open. A swap crosses
    # the SI nets of flop 200 of chains 3 and 12.
    if args.mutation == "cut":
        index = flop_at(instances, loads, 5, 300)
        text = set_si(text, instances[index][3], "")
        print(f"scan_chain_mutate: cut chain 5 at {instances[index][1].strip()}")
    else:
        first = flop_at(instances, loads, 3, 200)
        second = flop_at(instances, loads, 12, 200)
        first_net = instances[first][2]["SI"]
        second_net = instances[second][2]["SI"]
        for index, net in sorted([(first, second_net), (second, first_net)], key=lambda entry: -entry[0]):
            escaped = net + " " if net.startswith("\\") else net
            text = set_si(text, instances[index][3], escaped)
        print(f"scan_chain_mutate: swapped chains 3 and 12 at {instances[first][1].strip()}"
              f" and {instances[second][1].strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
