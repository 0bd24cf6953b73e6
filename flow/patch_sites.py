"""List the wires, via pads and router patches too close to the clock trunk.

Run by openroad -python on a routed database and a DEF written from it. Like
the spacing sites of flow/wire_sites.py, but the other side of each pair is
any metal of a net without a non-default rule on the trunk's layers: wire
segments, the pads of its vias, and the small rectangles that the detailed
router adds to a pad (RECT in the DEF, which the database's path iterator
does not return). In the first wire ECO pass, a 2 nm patch on a via pad of
u_plane_array.u_ram_p8_h1.macro_data[34] stood 71 nm from the end of a trunk
wire, where the kit's table asks 72 nm. Output as flow/wire_sites.py.
"""

import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_sites import Grid, gap, mirror_box, wire_shapes  # noqa: E402

PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def def_patches(path):
    """Yield (net name, layer name, box) for each RECT of the DEF's NETS."""
    in_nets = False
    net = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                return
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
            found = PATCH.search(text)
            if found and net:
                layer, x, y, dx0, dy0, dx1, dy1 = found.groups()
                x, y = int(x), int(y)
                yield net, layer, (x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-none", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Trunk wires, and every other metal on the layers where they run
    trunk = []
    layers = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getNonDefaultRule() is None:
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            trunk.append((shape.getTechLayer(), box, net.getName(), min(box[2] - box[0], box[3] - box[1])))
            layers.add(shape.getTechLayer().getName())
    others = {name: Grid(2000) for name in layers}
    pieces = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getNonDefaultRule() is not None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        for shape in wire_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                bbox = via.getBBox()
                ox = shape.xMin() - bbox.xMin()
                oy = shape.yMin() - bbox.yMin()
                for pad in via.getBoxes():
                    if pad.getTechLayer().getName() in layers:
                        box = (pad.xMin() + ox, pad.yMin() + oy, pad.xMax() + ox, pad.yMax() + oy)
                        others[pad.getTechLayer().getName()].add(box, (box, name))
                        pieces += 1
            elif shape.getTechLayer().getName() in layers:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                others[shape.getTechLayer().getName()].add(box, (box, name))
                pieces += 1
    trunk_names = {name for _, _, name, _ in trunk}
    patches = 0
    for name, layer, box in def_patches(args.def_file):
        if layer in layers and name not in trunk_names:
            others[layer].add(box, (box, name))
            patches += 1

    # Pairs closer than the table asks beside the trunk wire's width
    sites = []
    seen = set()
    for layer, box, name, width in trunk:
        need = layer.getSpacing(width, 0)
        for other_box, other in others[layer.getName()].near(box, need):
            dx, dy = gap(box, other_box)
            distance = math.hypot(dx, dy)
            if not 0 < distance < need or (other, other_box) in seen:
                continue
            seen.add((other, other_box))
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

    sites.sort(key=lambda s: (s[0], s[1], s[3]))
    with open(args.out, "w") as out:
        for kind, net, layer, box, other, distance in sites:
            um = [f"{v / dbu:.3f}" for v in box]
            out.write("\t".join([kind, net, layer, *um, other, f"{distance * 1000.0 / dbu:.1f}"]) + "\n")
    found = [s for s in sites if s[0] == "spacing"]
    print(f"patch_sites: {len(trunk)} trunk wires on {', '.join(sorted(layers))}, {pieces} wire and pad pieces, "
          f"{patches} patches of other nets; {len(found)} spacing sites")
    for kind, net, layer, box, other, distance in found:
        print(f"patch_sites: {net} {layer} ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
              f"{other} {distance * 1000.0 / dbu:.1f} nm")
    if args.expect_none and found:
        sys.exit(f"patch_sites: {len(found)} sites left in {args.odb}")


if __name__ == "__main__":
    main()
