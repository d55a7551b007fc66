# ----------------------------------------------------------------------
# eco_route_wires.py   Wire decode, encode and shape functions
# ----------------------------------------------------------------------

import sys
import time

import odb

DECODER = odb.dbWireDecoder
PATH_STARTS = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)
OPCODE_MASK = 0x1F
OPCODE_RECT = 14
OPCODE_OPERAND = 11


def fail(message):
    print(f"[ERROR ECO] {message}", flush=True)
    sys.exit(1)


def info(message):
    print(f"[INFO ECO] {message}", flush=True)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


def read_net_names(path):
    names = []
    seen = set()
    with open(path) as stream:
        for line in stream:
            name = line.strip()
            if name and name not in seen:
                seen.add(name)
                names.append(name)
    return names


def terminal_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


class Timer:
    def __init__(self):
        self.start = time.monotonic()

    def seconds(self):
        return time.monotonic() - self.start


# ======================================================================
# Decode and encode
# ======================================================================

# A wire is carried between databases as a list of tokens that name layers,
# vias, rules and terminals, so the two databases need not share object ids.
# Each token starts with its kind and the junction id it had in the source.


def decode_wire(wire):
    tokens = []
    decoder = DECODER()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == DECODER.END_DECODE:
            return tokens
        junction = decoder.getJunctionId()
        if kind == DECODER.PATH:
            token = ("PATH", junction, decoder.getLayer().getName(),
                     decoder.getWireType())
        elif kind in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            name = {DECODER.JUNCTION: "JUNCTION", DECODER.SHORT: "SHORT",
                    DECODER.VWIRE: "VWIRE"}[kind]
            token = (name, junction, decoder.getJunctionValue(),
                     decoder.getLayer().getName(), decoder.getWireType())
        elif kind == DECODER.RULE:
            rule = decoder.getRule()
            token = ("RULE", junction, rule.getNonDefaultRule().getName(),
                     rule.getLayer().getName())
        elif kind == DECODER.POINT:
            x, y = decoder.getPoint()
            token = ("POINT", junction, x, y)
        elif kind == DECODER.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            token = ("POINT_EXT", junction, x, y, ext)
        elif kind == DECODER.TECH_VIA:
            token = ("TECH_VIA", junction, decoder.getTechVia().getName())
        elif kind == DECODER.VIA:
            token = ("VIA", junction, decoder.getVia().getName())
        elif kind == DECODER.RECT:
            token = ("RECT", junction) + rect_offsets(wire, junction)
        elif kind == DECODER.ITERM:
            iterm = decoder.getITerm()
            token = ("ITERM", junction, iterm.getInst().getName(),
                     iterm.getMTerm().getName())
        elif kind == DECODER.BTERM:
            token = ("BTERM", junction, decoder.getBTerm().getName())
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {kind} unknown")
        if kind in (DECODER.POINT, DECODER.POINT_EXT) and decoder.getColor():
            fail(f"net {wire.getNet().getName()}: mask colors are not carried")
        tokens.append(token)


# Junction ids depend on padding opcodes a writer may add, so tokens are
# compared with ids replaced by the position of the token they name.
def normalized_tokens(tokens):
    position = {token[1]: index for index, token in enumerate(tokens)}
    result = []
    for token in tokens:
        if token[0] in ("JUNCTION", "SHORT", "VWIRE"):
            result.append((token[0], position.get(token[2], -1)) + token[3:])
        else:
            result.append((token[0],) + token[2:])
    return result


# dbWireDecoder.getRect takes its results by reference, which the Python
# binding cannot return, so the four offsets are read from the raw wire data.
def rect_offsets(wire, index):
    opcodes = [wire.getOpcode(index + k) & OPCODE_MASK for k in range(4)]
    if opcodes != [OPCODE_RECT] + [OPCODE_OPERAND] * 3:
        fail(f"net {wire.getNet().getName()}: RECT at {index} is malformed")
    return tuple(wire.getData(index + k) for k in range(4))


def encode_wire(tokens, wire, block):
    db = block.getDb()
    tech = db.getTech()
    layers = {}
    junctions = {}

    def layer(name):
        if name not in layers:
            layers[name] = tech.findLayer(name)
            if layers[name] is None:
                fail(f"layer {name} missing from target technology")
        return layers[name]

    def rule_after(position):
        if position + 1 < len(tokens) and tokens[position + 1][0] == "RULE":
            _, _, rule_name, layer_name = tokens[position + 1]
            ndr = block.findNonDefaultRule(rule_name) or \
                tech.findNonDefaultRule(rule_name)
            if ndr is None:
                fail(f"non-default rule {rule_name} missing from target")
            return ndr.getLayerRule(layer(layer_name))
        return None

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for position, token in enumerate(tokens):
        kind, junction = token[0], token[1]
        made = None
        if kind == "PATH":
            rule = rule_after(position)
            if rule is None:
                encoder.newPath(layer(token[2]), token[3])
            else:
                encoder.newPath(layer(token[2]), token[3], rule)
        elif kind == "JUNCTION":
            rule = rule_after(position)
            if rule is None:
                encoder.newPath(junctions[token[2]], token[4])
            else:
                encoder.newPath(junctions[token[2]], token[4], rule)
        elif kind in ("SHORT", "VWIRE"):
            start = encoder.newPathShort if kind == "SHORT" \
                else encoder.newPathVirtualWire
            rule = rule_after(position)
            if rule is None:
                start(junctions[token[2]], layer(token[3]), token[4])
            else:
                start(junctions[token[2]], layer(token[3]), token[4], rule)
        elif kind == "RULE":
            pass
        elif kind == "POINT":
            made = encoder.addPoint(token[2], token[3])
        elif kind == "POINT_EXT":
            made = encoder.addPoint(token[2], token[3], token[4], 0)
        elif kind == "TECH_VIA":
            via = tech.findVia(token[2])
            if via is None:
                fail(f"technology via {token[2]} missing from target")
            made = encoder.addTechVia(via)
        elif kind == "VIA":
            via = block.findVia(token[2])
            if via is None:
                fail(f"block via {token[2]} missing from target")
            made = encoder.addVia(via)
        elif kind == "RECT":
            encoder.addRect(*token[2:6])
        elif kind == "ITERM":
            inst = block.findInst(token[2])
            iterm = inst.findITerm(token[3]) if inst else None
            if iterm is None:
                fail(f"terminal {token[2]}/{token[3]} missing from target")
            encoder.addITerm(iterm)
        elif kind == "BTERM":
            bterm = block.findBTerm(token[2])
            if bterm is None:
                fail(f"terminal {token[2]} missing from target")
            encoder.addBTerm(bterm)
        if made is not None:
            junctions[junction] = made
    encoder.end()


# Block vias made by the router in the scratch database are copied by name,
# with their generate rule and parameters, before any wire refers to them.
def copy_block_via(source_via, block):
    tech = block.getDb().getTech()
    via = odb.dbVia_create(block, source_via.getName())
    if source_via.hasParams():
        source = source_via.getViaParams()
        params = odb.dbViaParams()
        params.setBottomLayer(tech.findLayer(source.getBottomLayer().getName()))
        params.setCutLayer(tech.findLayer(source.getCutLayer().getName()))
        params.setTopLayer(tech.findLayer(source.getTopLayer().getName()))
        params.setXCutSize(source.getXCutSize())
        params.setYCutSize(source.getYCutSize())
        params.setXCutSpacing(source.getXCutSpacing())
        params.setYCutSpacing(source.getYCutSpacing())
        params.setXBottomEnclosure(source.getXBottomEnclosure())
        params.setYBottomEnclosure(source.getYBottomEnclosure())
        params.setXTopEnclosure(source.getXTopEnclosure())
        params.setYTopEnclosure(source.getYTopEnclosure())
        params.setNumCutRows(source.getNumCutRows())
        params.setNumCutCols(source.getNumCutCols())
        params.setXOrigin(source.getXOrigin())
        params.setYOrigin(source.getYOrigin())
        params.setXTopOffset(source.getXTopOffset())
        params.setYTopOffset(source.getYTopOffset())
        params.setXBottomOffset(source.getXBottomOffset())
        params.setYBottomOffset(source.getYBottomOffset())
        if source_via.getViaGenerateRule() is not None:
            rule = tech.findViaGenerateRule(
                source_via.getViaGenerateRule().getName())
            via.setViaGenerateRule(rule)
        via.setViaParams(params)
    else:
        for box in source_via.getBoxes():
            target = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(via, target, box.xMin(), box.yMin(),
                             box.xMax(), box.yMax())
    return via


# ======================================================================
# Shapes
# ======================================================================

# Segments and vias come from odb's own path iterator, so widths, rules and
# extensions follow odb.  The iterator skips RECT patches, which are added
# from the token list at the last point on the current layer.


def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.getType() == odb.dbShape.TECH_VIA:
                x, y = shape.getViaXY()
                shapes.append(("via", shape.getTechVia(), x, y))
            elif shape.getType() == odb.dbShape.VIA:
                x, y = shape.getViaXY()
                shapes.append(("via", shape.getVia(), x, y))
            else:
                box = shape.getBox()
                shapes.append(("rect", shape.getTechLayer(), box.xMin(),
                               box.yMin(), box.xMax(), box.yMax()))

    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    x = y = 0
    while True:
        kind = decoder.next()
        if kind == DECODER.END_DECODE:
            break
        if kind in PATH_STARTS or kind in (DECODER.VIA, DECODER.TECH_VIA):
            layer = decoder.getLayer()
        if kind == DECODER.POINT:
            x, y = decoder.getPoint()
        elif kind == DECODER.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif kind == DECODER.JUNCTION:
            x, y = decoder.getPoint()
        elif kind == DECODER.RECT:
            dx1, dy1, dx2, dy2 = rect_offsets(wire, decoder.getJunctionId())
            shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


# Every metal and cut box of a shape, as (layer name, x1, y1, x2, y2)
def layer_boxes(shape):
    if shape[0] == "rect":
        return [(shape[1].getName(),) + tuple(shape[2:6])]
    boxes = []
    for box in shape[1].getBoxes():
        boxes.append((box.getTechLayer().getName(), box.xMin() + shape[2],
                      box.yMin() + shape[3], box.xMax() + shape[2],
                      box.yMax() + shape[3]))
    return boxes


# ======================================================================
# Connectivity
# ======================================================================

BUCKET_SIZE = 2000


# Pins and wire shapes of one net must form a single group, where shapes on
# one layer join when they overlap or touch and a via joins its own layers.
def net_is_connected(net):
    nodes = []
    pin_nodes = []
    for iterm in net.getITerms():
        boxes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(),
                  rect.yMax()) for layer, rect in iterm.getGeometries()]
        pin_nodes.append(len(nodes))
        nodes.append(boxes)
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(),
                              box.yMin(), box.xMax(), box.yMax()))
        pin_nodes.append(len(nodes))
        nodes.append(boxes)
    if len(pin_nodes) < 2:
        return True
    wire = net.getWire()
    if wire is None:
        return False
    for shape in wire_shapes(wire):
        nodes.append(layer_boxes(shape))

    parent = list(range(len(nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    buckets = {}
    for node, boxes in enumerate(nodes):
        for layer_name, x1, y1, x2, y2 in boxes:
            for gx in range(x1 // BUCKET_SIZE, x2 // BUCKET_SIZE + 1):
                for gy in range(y1 // BUCKET_SIZE, y2 // BUCKET_SIZE + 1):
                    buckets.setdefault((layer_name, gx, gy), []).append(
                        (node, x1, y1, x2, y2))
    for members in buckets.values():
        for i, (node_a, ax1, ay1, ax2, ay2) in enumerate(members):
            for node_b, bx1, by1, bx2, by2 in members[i + 1:]:
                if ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                    parent[root(node_a)] = root(node_b)
    groups = {root(node) for node in pin_nodes}
    return len(groups) == 1
