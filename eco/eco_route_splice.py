# ----------------------------------------------------------------------
# eco_route_splice.py  Routed wires copied into the patched database
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from eco_route_wires import (copy_block_via, decode_wire, encode_wire, fail,
                             info, layer_boxes, load_block, net_is_connected,
                             normalized_tokens, read_net_names,
                             terminal_count, Timer, wire_shapes)

timer = Timer()
work = os.environ["ECO_ROUTE_WORK"]
out_path = os.path.join(work, "result.odb")

db, block = load_block(os.environ["ECO_ROUTE_IN"])
routed_db, routed_block = load_block(os.path.join(work, "routed.odb"))
listed = read_net_names(os.environ["ECO_ROUTE_NETS"])

# ======================================================================
# Block vias
# ======================================================================

new_vias = 0
for via in routed_block.getVias():
    if block.findVia(via.getName()) is None:
        copy_block_via(via, block)
        new_vias += 1

# ======================================================================
# Wires
# ======================================================================

routed = 0
single = []
missing = []
unequal = []
opened = []
for name in listed:
    net = block.findNet(name)
    source = routed_block.findNet(name)
    if source is None or source.isSpecial():
        fail(f"net {name} is missing or special in the routed scratch database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if source.getWire() is None:
        if terminal_count(net) >= 2:
            missing.append(name)
        else:
            single.append(name)
        continue

    tokens = decode_wire(source.getWire())
    wire = odb.dbWire_create(net)
    encode_wire(tokens, wire, block)
    if normalized_tokens(decode_wire(wire)) != normalized_tokens(tokens):
        unequal.append(name)
    if not net_is_connected(net):
        opened.append(name)
    routed += 1

# ======================================================================
# Check windows
# ======================================================================

# Every routed net's wire, bloated by ECO_ROUTE_DRC_MARGIN, is a window for the
# router DRC check of the result; overlapping windows are merged.
margin = int(float(os.environ.get("ECO_ROUTE_DRC_MARGIN", "2"))
             * block.getDbUnitsPerMicron())
die = block.getDieArea()
windows = []
for name in listed:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    boxes = [box for shape in wire_shapes(wire) for box in layer_boxes(shape)]
    windows.append([max(min(box[1] for box in boxes) - margin, die.xMin()),
                    max(min(box[2] for box in boxes) - margin, die.yMin()),
                    min(max(box[3] for box in boxes) + margin, die.xMax()),
                    min(max(box[4] for box in boxes) + margin, die.yMax())])
merged = True
while merged:
    merged = False
    for first in range(len(windows)):
        for second in range(first + 1, len(windows)):
            a, b = windows[first], windows[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                windows[first] = [min(a[0], b[0]), min(a[1], b[1]),
                                  max(a[2], b[2]), max(a[3], b[3])]
                del windows[second]
                merged = True
                break
        if merged:
            break
with open(os.path.join(work, "check_windows.txt"), "w") as stream:
    for window in windows:
        stream.write(" ".join(str(value) for value in window) + "\n")

info(f"splice: {routed} nets routed, {len(single)} nets with fewer than two "
     f"pins and no wire, {new_vias} block vias added, {len(windows)} check "
     f"windows, {timer.seconds():.1f} s")

problems = [("have no wire", missing), ("copied unequal", unequal),
            ("do not connect every pin", opened)]
if any(names for _, names in problems):
    partial = os.path.join(work, "partial.odb")
    odb.write_db(db, partial)
    for text, names in problems:
        if names:
            print(f"[ERROR ECO] {len(names)} listed nets {text}: "
                  f"{' '.join(names[:20])}", flush=True)
    fail(f"result left in {partial}")

odb.write_db(db, out_path)
info(f"wrote {out_path}")
