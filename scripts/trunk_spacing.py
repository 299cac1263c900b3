# ==============================================================================
# trunk_spacing.py : routed spacing of the clock trunks on M6 and M7
# ==============================================================================
# openroad -python -no_init -exit scripts/trunk_spacing.py with DEF, LEFS and
# FLOW_DIR in the environment. Prints one FAIL line per trunk shape closer to
# another net's shape than twice the layer's spacing, and exits 1 if any.

import math
import os
import sys

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("M6", "M7")

# A trunk via that leaves M6 downwards is the top of a pin's via stack when it
# lies this close, in microns, to a pin box of its own net.
STACK_REACH = 1.5

# Neighbours are looked for this far beyond a trunk shape, and shapes are
# binned at this pitch, both in microns.
SEARCH = 0.5
BIN = 2.0


def stop(text):
    print(f"trunk_spacing: {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
for name in ("DEF", "LEFS", "FLOW_DIR"):
    if not os.environ.get(name):
        stop(f"{name} is not set")
lefs = os.environ["LEFS"].split()
for path in lefs + [os.environ["DEF"], os.path.join(os.environ["FLOW_DIR"], "clock_nets.tcl")]:
    if not os.path.isfile(path):
        stop(f"no file {path}")

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()
if block is None or not block.getNets():
    stop(f"no design read from {os.environ['DEF']}")
dbu = block.getDbUnitsPerMicron()
search = round(SEARCH * dbu)
bin_size = round(BIN * dbu)


def microns(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Rule
# ------------------------------------------------------------------------------
layers = {}
limits = {}
for name in TRUNK_LAYERS:
    layer = block.getTech().findLayer(name)
    if layer is None or layer.getSpacing() <= 0:
        stop(f"the technology gives no spacing for {name}")
    layers[name] = layer
    limits[name] = 2 * layer.getSpacing()
rule = block.findNonDefaultRule("clock_trunk")
if rule is None:
    stop("the layout has no clock_trunk rule")
for name, layer in layers.items():
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None or layer_rule.getSpacing() != limits[name]:
        stop(f"the clock_trunk rule on {name} is not twice the layer's spacing of {microns(layer.getSpacing()):.3f} um")
print("trunk_spacing: trunk spacing " + ", ".join(f"{microns(limits[name]):.3f} um on {name}" for name in TRUNK_LAYERS) +
      ", twice each layer's SPACING")

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# evalTclString hands back a Tcl error as its result, so the outcome is tagged.
select = ("source $::env(FLOW_DIR)/clock_nets.tcl\n"
          "set nets [concat [dict get [clock_nets clk_core] trunk] [dict get [clock_nets clk_reg] trunk]]\n"
          "join [lmap net $nets {$net getId}]")
reply = design.evalTclString(f"if {{[catch {{{select}}} text]}} {{set text \"error $text\"}} else {{set text \"ok $text\"}}")
status, _, ids = reply.partition(" ")
if status != "ok":
    stop(f"no trunk nets: {ids}")
trunk_nets = [odb.dbNet_getNet(block, int(value)) for value in ids.split()]
if not trunk_nets:
    stop("no clock trunk net found")

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------
# Python cannot take the corners of a RECT patch from the wire decoder, so
# they are read from the wire's own entries, where each RECT entry is followed
# by three operands. The n-th RECT of the decoder is the n-th RECT entry.
RECT_ENTRY = 14
OPERAND_ENTRY = 11
OPCODE_MASK = 0x1F


def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK != RECT_ENTRY:
            continue
        if any(wire.getOpcode(index + step) & OPCODE_MASK != OPERAND_ENTRY for step in (1, 2, 3)):
            stop(f"cannot read a patch of net {wire.getNet().getName()}")
        rects.append(tuple(wire.getData(index + step) for step in range(4)))
    return rects


via_cache = {}


def via_boxes(via):
    key = (via.getObjectType(), via.getId())
    if key not in via_cache:
        via_cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in via.getBoxes()
                          if box.getTechLayer() is not None and box.getTechLayer().getName() in TRUNK_LAYERS]
    return via_cache[key]


def segment_box(start, end, half_width):
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        return (x0 - ext0, y0 - half_width, x1 + ext1, y0 + half_width)
    if x0 == x1:
        if y0 > y1:
            (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
        return (x0 - half_width, y0 - ext0, x0 + half_width, y1 + ext1)
    return None


# Yields (layer, kind, box, detail) for the wire, patch and via metal of a net
# on M6 and M7. A wire carries its end points and whether it has the rule, a
# via its name, its origin and the routing level below it.
def net_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    rule = None
    virtual = False
    point = None
    rects = None
    rect_count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            rule = None
            point = None
            virtual = opcode == odb.dbWireDecoder.VWIRE
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            if rule.getLayerRule(layer) is not None:
                width = rule.getLayerRule(layer).getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()[:3]
            following = (x, y, ext)
            if point is not None and not virtual and layer.getName() in TRUNK_LAYERS:
                box = segment_box(point, following, width // 2)
                if box is None:
                    stop(f"net {net.getName()} has a diagonal wire on {layer.getName()} at ({microns(x):.3f}, {microns(y):.3f})")
                yield layer.getName(), "wire", box, (point[:2], (x, y), rule is not None)
            point = following
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = point[:2]
            for name, x0, y0, x1, y1 in via_boxes(via):
                yield name, "via", (x + x0, y + y0, x + x1, y + y1), (via.getName(), (x, y), via.getBottomLayer().getRoutingLevel())
            below, above = via.getBottomLayer(), via.getTopLayer()
            layer = above if layer == below else below
            width = layer.getWidth()
            if rule is not None and rule.getLayerRule(layer) is not None:
                width = rule.getLayerRule(layer).getWidth()
            point = (x, y, width // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            if rects is None:
                rects = wire_rects(wire)
            if rect_count >= len(rects):
                stop(f"cannot read a patch of net {net.getName()}")
            x0, y0, x1, y1 = rects[rect_count]
            rect_count += 1
            if layer.getName() in TRUNK_LAYERS:
                x, y = point[:2]
                yield layer.getName(), "patch", (x + x0, y + y0, x + x1, y + y1), ((x, y),)
    if rects is not None and rect_count != len(rects):
        stop(f"cannot read the patches of net {net.getName()}")


# ------------------------------------------------------------------------------
# Trunk shapes
# ------------------------------------------------------------------------------
# The router drops from M6 to the pin layer at each pin, and the via stack
# there cannot keep the double spacing. The trunk's own via metal and patches
# at that stack are left out, and a wire ending there is checked only up to
# the edge of the stack's pad, so a neighbour of the wire itself still counts.
# The length checked is that of the wire's centre line within what is left.
def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    reach = round(STACK_REACH * dbu)
    return [(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach) for box in boxes]


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def trim(box, start, end, pad):
    xl, yl, xh, yh = box
    if start[1] == end[1] and start[0] != end[0]:
        if end[0] > start[0]:
            xh = min(xh, pad[0])
        else:
            xl = max(xl, pad[2])
    elif start[0] == end[0] and start[1] != end[1]:
        if end[1] > start[1]:
            yh = min(yh, pad[1])
        else:
            yl = max(yl, pad[3])
    else:
        return None
    return (xl, yl, xh, yh) if xl < xh and yl < yh else None


trunk = []
excluded = {name: {"via": 0, "patch": 0, "wire": 0} for name in TRUNK_LAYERS}
for net in trunk_nets:
    shapes = list(net_shapes(net))
    pins = pin_boxes(net)
    stacks = {}
    for name, kind, box, detail in shapes:
        if kind == "via" and detail[2] < layers["M6"].getRoutingLevel():
            x, y = detail[1]
            if any(inside(x, y, pin) for pin in pins):
                stacks[(x, y)] = {}
    for name, kind, box, detail in shapes:
        if kind == "via" and detail[1] in stacks:
            pads = stacks[detail[1]]
            pads[name] = box if name not in pads else (min(pads[name][0], box[0]), min(pads[name][1], box[1]),
                                                        max(pads[name][2], box[2]), max(pads[name][3], box[3]))
    for name, kind, box, detail in shapes:
        anchor = detail[1] if kind == "via" else detail[0] if kind == "patch" else None
        if anchor in stacks:
            excluded[name][kind] += 1
            continue
        if kind == "wire":
            for start, end in (detail[:2], detail[1::-1]):
                pad = stacks.get(end, {}).get(name)
                if pad is not None and box is not None:
                    box = trim(box, start, end, pad)
            if box is None:
                excluded[name]["wire"] += 1
                continue
        length = 0
        if kind == "wire":
            (x0, y0), (x1, y1) = detail[:2]
            length = max(0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0])) if y0 == y1 else \
                     max(0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]))
        trunk.append({"net": net, "layer": name, "kind": kind, "box": box, "detail": detail, "length": length,
                      "spacing": math.inf, "neighbour": None, "measure": None})

# ------------------------------------------------------------------------------
# Bin grid
# ------------------------------------------------------------------------------
grid = {}
for index, shape in enumerate(trunk):
    xl, yl, xh, yh = shape["box"]
    for column in range((xl - search) // bin_size, (xh + search) // bin_size + 1):
        for row in range((yl - search) // bin_size, (yh + search) // bin_size + 1):
            grid.setdefault((shape["layer"], column, row), []).append(index)


# Shapes whose projections overlap in x or in y are measured across the gap
# between their facing edges. Others are measured corner to corner, as the
# straight distance between the nearest corners, so a diagonal neighbour also
# has to keep the double spacing. Overlapping shapes give 0 or less.
def spacing(a, b):
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx <= 0 and dy <= 0:
        return max(dx, dy), "overlap"
    if dx <= 0:
        return dy, "side"
    if dy <= 0:
        return dx, "side"
    return math.hypot(dx, dy), "corner"


def neighbour(layer, box, owner, text):
    xl, yl, xh, yh = box
    for column in range(xl // bin_size, xh // bin_size + 1):
        for row in range(yl // bin_size, yh // bin_size + 1):
            for index in grid.get((layer, column, row), ()):
                shape = trunk[index]
                if owner is not None and shape["net"].getId() == owner:
                    continue
                distance, measure = spacing(shape["box"], box)
                if distance < shape["spacing"]:
                    shape.update(spacing=distance, neighbour=(text, box), measure=measure)


# ------------------------------------------------------------------------------
# Other shapes on M6 and M7
# ------------------------------------------------------------------------------
# Routed nets: wires, patches and via metal
for net in block.getNets():
    for name, kind, box, detail in net_shapes(net):
        neighbour(name, box, net.getId(), f"net {net.getName()} {kind}")

# Special wires, their vias included
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for name, x0, y0, x1, y1 in via_boxes(via):
                    neighbour(name, (x + x0, y + y0, x + x1, y + y1), net.getId(), f"special net {net.getName()} via")
            elif sbox.getTechLayer().getName() in TRUNK_LAYERS:
                neighbour(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                          net.getId(), f"special net {net.getName()} wire")

# Block pins
for bterm in block.getBTerms():
    owner = bterm.getNet().getId() if bterm.getNet() is not None else None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in TRUNK_LAYERS:
                neighbour(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                          owner, f"pin {bterm.getName()}")

# Cell and macro pins and obstructions
master_shapes = {}
for library in block.getDb().getLibs():
    for master in library.getMasters():
        shapes = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in TRUNK_LAYERS:
                        shapes.append((mterm.getName(), box.getTechLayer().getName(), box.getBox()))
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in TRUNK_LAYERS:
                shapes.append((None, box.getTechLayer().getName(), box.getBox()))
        if shapes:
            master_shapes[master.getName()] = shapes
for inst in block.getInsts():
    shapes = master_shapes.get(inst.getMaster().getName())
    if not shapes:
        continue
    transform = inst.getTransform()
    for pin, name, rect in shapes:
        rect = odb.Rect(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        transform.apply(rect)
        box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        if pin is None:
            neighbour(name, box, None, f"obstruction of {inst.getName()}")
        else:
            iterm = inst.findITerm(pin)
            owner = iterm.getNet().getId() if iterm is not None and iterm.getNet() is not None else None
            neighbour(name, box, owner, f"pin {inst.getName()}/{pin}")

# Routing blockages and fill
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() in TRUNK_LAYERS:
        neighbour(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None,
                  "routing blockage")
for fill in block.getFills():
    rect = odb.Rect()
    fill.getRect(rect)
    if fill.getTechLayer().getName() in TRUNK_LAYERS:
        neighbour(fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None, "fill")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def place(shape):
    if shape["kind"] == "wire":
        (x0, y0), (x1, y1) = shape["detail"][:2]
        return f"wire ({microns(x0):.3f}, {microns(y0):.3f}) to ({microns(x1):.3f}, {microns(y1):.3f})"
    if shape["kind"] == "via":
        x, y = shape["detail"][1]
        return f"{shape['detail'][0]} at ({microns(x):.3f}, {microns(y):.3f})"
    x, y = shape["detail"][0]
    return f"patch at ({microns(x):.3f}, {microns(y):.3f})"


failures = 0
for shape in sorted(trunk, key=lambda shape: shape["spacing"]):
    if shape["spacing"] >= limits[shape["layer"]]:
        break
    failures += 1
    text, box = shape["neighbour"]
    print(f"FAIL {shape['net'].getName()} {shape['layer']} {place(shape)}: {microns(shape['spacing']):.3f} um"
          f" ({shape['measure']}) to {text} ({microns(box[0]):.3f}, {microns(box[1]):.3f})"
          f" ({microns(box[2]):.3f}, {microns(box[3]):.3f}), under {microns(limits[shape['layer']]):.3f} um")

print()
print(f"trunk_spacing: {len(trunk_nets)} trunk nets of clk_core and clk_reg")
print(f"{'layer':<6} {'wires':>6} {'length um':>10} {'via pads':>9} {'patches':>8} {'least um':>9} {'under':>6}"
      f" {'stack pads':>11} {'stack patches':>14} {'stack wires':>12}")
for name in TRUNK_LAYERS:
    shapes = [shape for shape in trunk if shape["layer"] == name]
    wires = [shape for shape in shapes if shape["kind"] == "wire"]
    length = sum(shape["length"] for shape in wires)
    least = min((shape["spacing"] for shape in shapes), default=math.inf)
    least_text = f"{microns(least):9.3f}" if least <= search else f"{'> ' + format(SEARCH, '.3f'):>9}"
    under = sum(1 for shape in shapes if shape["spacing"] < limits[name])
    print(f"{name:<6} {len(wires):>6} {microns(length):>10.1f} {sum(1 for s in shapes if s['kind'] == 'via'):>9}"
          f" {sum(1 for s in shapes if s['kind'] == 'patch'):>8} {least_text} {under:>6}"
          f" {excluded[name]['via']:>11} {excluded[name]['patch']:>14} {excluded[name]['wire']:>12}")
print()
if not any(shape["kind"] == "wire" for shape in trunk):
    stop("no trunk wire on M6 or M7")
if failures:
    stop(f"{failures} trunk shapes on M6 and M7 are under the double spacing")
print("trunk_spacing: every trunk shape on M6 and M7 keeps the double spacing")
