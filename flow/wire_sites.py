"""List the wires that the routed wire ECO routes again.

Run by openroad -python on a routed database. Two kinds of site are listed,
one a line, tab-separated (kind, net, layer, box in um, other side, gap in
nm). The box is what the net must keep out of when it is routed again:

- spacing: a wire of a net without a non-default rule that runs closer to a
  wire of a net with one (the clock trunk) than the kit's spacing table asks
  for the trunk wire's width. The detailed router keeps the rule's own
  spacing there, which on M6 and M7 (twice the minimum, 64 nm) is below the
  table's 72 nm for a wire wider than 33 nm. The box is the part of the
  wire that runs beside the trunk wire, out to that spacing. A mirror line
  follows with the same track on the trunk wire's other side, which the
  net must keep out of too.
- via: a router V1 cut whose corner lies closer than --v1-corner-nm to a V1
  cut drawn inside a cell's pin, with neither overlapping the other in x or
  y. The router does not see the cell's own cuts; the kit's V1 corner rules
  do. The box is the cut.

With --expect-none, the script fails if any site is found.
"""

import argparse
import math
import sys
from collections import defaultdict

import odb


def wire_shapes(wire):
    """Yield each dbShape of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


def gap(a, b):
    """Edge-to-edge distance of two boxes (x0, y0, x1, y1); 0 if they touch."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return dx, dy


def mirror_box(keep_out, trunk):
    """The same track on the trunk wire's other side, or None at a corner."""
    x0, y0, x1, y1 = keep_out
    if x1 > trunk[0] and x0 < trunk[2]:
        if y0 >= trunk[3]:
            top = trunk[1] - (y0 - trunk[3])
            return (x0, top - (y1 - y0), x1, top)
        if y1 <= trunk[1]:
            bottom = trunk[3] + (trunk[1] - y1)
            return (x0, bottom, x1, bottom + (y1 - y0))
    if y1 > trunk[1] and y0 < trunk[3]:
        if x0 >= trunk[2]:
            right = trunk[0] - (x0 - trunk[2])
            return (right - (x1 - x0), y0, right, y1)
        if x1 <= trunk[0]:
            left = trunk[2] + (trunk[0] - x1)
            return (left, y0, left + (x1 - x0), y1)
    return None


class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)

    def add(self, box, item):
        s = self.step
        for gx in range(box[0] // s, box[2] // s + 1):
            for gy in range(box[1] // s, box[3] // s + 1):
                self.cells[(gx, gy)].append(item)

    def near(self, box, reach):
        s = self.step
        seen = set()
        for gx in range((box[0] - reach) // s, (box[2] + reach) // s + 1):
            for gy in range((box[1] - reach) // s, (box[3] + reach) // s + 1):
                for item in self.cells.get((gx, gy), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--v1-corner-nm", type=float, required=True)
    parser.add_argument("--expect-none", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    v1 = tech.findLayer("V1")
    v1_reach = int(math.ceil(args.v1_corner_nm * dbu / 1000.0))

    trunk = []            # (layer, box, net name, width)
    others = {}           # layer name -> Grid of (box, net name)
    router_v1 = Grid(200)
    rule_layers = set()
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is not None:
            for layer in tech.getLayers():
                if layer.getType() == "ROUTING" and rule.getLayerRule(layer) is not None:
                    rule_layers.add(layer.getName())
    for name in rule_layers:
        others[name] = Grid(2000)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        name = net.getName()
        has_rule = net.getNonDefaultRule() is not None
        for shape in wire_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia()
                if via is None or via.getBottomLayer().getName() != "M1":
                    continue
                bbox = via.getBBox()
                ox = shape.xMin() - bbox.xMin()
                oy = shape.yMin() - bbox.yMin()
                for cut in via.getBoxes():
                    if cut.getTechLayer() == v1:
                        box = (cut.xMin() + ox, cut.yMin() + oy, cut.xMax() + ox, cut.yMax() + oy)
                        router_v1.add(box, (box, name))
                continue
            layer = shape.getTechLayer()
            if layer.getName() not in rule_layers:
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if has_rule:
                width = min(box[2] - box[0], box[3] - box[1])
                trunk.append((layer, box, name, width))
            else:
                others[layer.getName()].add(box, (box, name))

    sites = []
    for layer, box, name, width in trunk:
        need = layer.getSpacing(width, 0)
        for other_box, other in others[layer.getName()].near(box, need):
            dx, dy = gap(box, other_box)
            distance = math.hypot(dx, dy)
            if 0 < distance < need:
                keep_out = list(other_box)
                if dy > 0 or dx == dy:
                    keep_out[0] = max(other_box[0], box[0] - need)
                    keep_out[2] = min(other_box[2], box[2] + need)
                if dx > 0 or dx == dy:
                    keep_out[1] = max(other_box[1], box[1] - need)
                    keep_out[3] = min(other_box[3], box[3] + need)
                keep_out = tuple(keep_out)
                sites.append(("spacing", other, layer.getName(), keep_out, name, distance))
                mirror = mirror_box(keep_out, box)
                if mirror:
                    sites.append(("mirror", other, layer.getName(), mirror, name, distance))

    cell_cuts = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        transform = inst.getTransform()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() != v1:
                        continue
                    p0 = odb.Point(geometry.xMin(), geometry.yMin())
                    p1 = odb.Point(geometry.xMax(), geometry.yMax())
                    transform.apply(p0)
                    transform.apply(p1)
                    box = (min(p0.x(), p1.x()), min(p0.y(), p1.y()), max(p0.x(), p1.x()), max(p0.y(), p1.y()))
                    cell_cuts += 1
                    for cut, net in router_v1.near(box, v1_reach):
                        dx, dy = gap(box, cut)
                        distance = math.hypot(dx, dy)
                        if dx > 0 and dy > 0 and distance * 1000.0 / dbu < args.v1_corner_nm:
                            sites.append(("via", net, "V1", cut, f"{inst.getName()}/{mterm.getName()}", distance))

    sites.sort(key=lambda s: (s[0], s[1], s[3]))
    with open(args.out, "w") as out:
        for kind, net, layer, box, other, distance in sites:
            um = [f"{v / dbu:.3f}" for v in box]
            out.write("\t".join([kind, net, layer, *um, other, f"{distance * 1000.0 / dbu:.1f}"]) + "\n")
    spacing = sum(1 for s in sites if s[0] == "spacing")
    via = sum(1 for s in sites if s[0] == "via")
    print(f"wire_sites: {len(trunk)} trunk wires on {', '.join(sorted(rule_layers))}, "
          f"{cell_cuts} V1 cuts in cell pins; {spacing} spacing sites, {via} via sites")
    for kind, net, layer, box, other, distance in sites:
        if kind == "mirror":
            continue
        print(f"wire_sites: {kind} {net} {layer} ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
              f"{other} {distance * 1000.0 / dbu:.1f} nm")
    if args.expect_none and spacing + via:
        sys.exit(f"wire_sites: {spacing + via} sites left in {args.odb}")


if __name__ == "__main__":
    main()
