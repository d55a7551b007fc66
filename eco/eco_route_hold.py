# ----------------------------------------------------------------------
# eco_route_hold.py    Scratch database with unchanged nets held
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from eco_route_wires import (fail, info, load_block, read_net_names,
                             terminal_count, Timer, wire_shapes)

timer = Timer()
source_path = os.environ["ECO_ROUTE_IN"]
work = os.environ["ECO_ROUTE_WORK"]
held_path = os.path.join(work, "held.odb")

db, block = load_block(source_path)
listed = read_net_names(os.environ["ECO_ROUTE_NETS"])
if not listed:
    fail("ECO_ROUTE_NETS lists no net")

# ======================================================================
# Listed nets
# ======================================================================

for name in listed:
    net = block.findNet(name)
    if net is None:
        fail(f"listed net {name} is not in {source_path}")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"listed net {name} is a special or supply net")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()

# ======================================================================
# Held nets
# ======================================================================

listed_set = set(listed)
held = 0
boxes = 0
bare = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in listed_set:
        continue
    wire = net.getWire()
    if wire is not None:
        shapes = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "rect":
                odb.dbSBox_create(swire, shape[1], *shape[2:6], "NONE")
            else:
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        boxes += len(shapes)
        odb.dbWire_destroy(wire)
    elif terminal_count(net) >= 2:
        bare.append(net.getName())
    net.setSpecial()
    net.clearGuides()
    held += 1

# An unlisted net without a wire would leave the result partly routed, so it
# stops the run unless ECO_ROUTE_ALLOW_UNROUTED says such nets are expected.
if bare:
    with open(os.path.join(work, "unrouted_held_nets.txt"), "w") as stream:
        stream.write("\n".join(bare) + "\n")
    message = (f"{len(bare)} unlisted nets with two or more pins have no wire "
               f"(unrouted_held_nets.txt), first: {bare[0]}")
    if os.environ.get("ECO_ROUTE_ALLOW_UNROUTED", "0") != "1":
        fail(message)
    info(message)

# ======================================================================
# Access points
# ======================================================================

# Preferred access points saved by the flow's pin_access make the router crash
# in dbITerm::setAccessPoint when it writes its own back, so the scratch copy
# drops them and the router computes fresh ones for the listed nets' pins.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

odb.write_db(db, held_path)
info(f"hold: {len(listed)} nets listed, {held} nets held as special "
     f"({boxes} boxes), {timer.seconds():.1f} s")
