"""Bands beside the clock trunk's wide wires that a rerouted net must keep out of.

Run by openroad -python on a routed database. The detailed router holds a
net to the trunk rule's own spacing, 64 nm on M6 and M7, while the kit's
spacing table asks 72 nm beside the trunk's 96 nm wires. Each wide trunk
wire gets a band on either side, from the layer's minimum spacing out to the
table's, as long as the wire, so that a net that the ECO routes again can't
take the track there. One band a line, tab-separated: layer and box in um.
"""

import argparse

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="only trunk wires that reach into this box, um")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    region = [round(value * dbu) for value in args.region]

    bands = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getNonDefaultRule() is None or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if x1 < region[0] or x0 > region[2] or y1 < region[1] or y0 > region[3]:
                    continue
                need = layer.getSpacing(min(x1 - x0, y1 - y0), 0)
                near = layer.getSpacing()
                if need <= near:
                    continue
                if layer.getDirection() == "HORIZONTAL":
                    bands.append((layer.getName(), x0 - need, y1 + near + 8, x1 + need, y1 + need))
                    bands.append((layer.getName(), x0 - need, y0 - need, x1 + need, y0 - near - 8))
                else:
                    bands.append((layer.getName(), x1 + near + 8, y0 - need, x1 + need, y1 + need))
                    bands.append((layer.getName(), x0 - need, y0 - need, x0 - near - 8, y1 + need))

    with open(args.out, "w") as out:
        for layer, *box in bands:
            out.write("\t".join([layer] + [f"{value / dbu:.3f}" for value in box]) + "\n")
    print(f"trunk_bands: {len(bands)} bands beside wide trunk wires")


if __name__ == "__main__":
    main()
