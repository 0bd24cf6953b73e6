#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG: RAMs, cells, flops, buffers, pins and scan links.

With --clock, the routed wires of the core_clk trunk (root, center, branch
and tap nets) are drawn over the cells, and scan links are left out; fill
cells are never drawn, and no power wire is.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit"] + sys.argv)

import klayout.db as kdb
import klayout.lay as klay

# name, fill, frame, dither (0 solid, 1 hollow)
STYLES = [
    ("outline", 0x000000, 0x000000, 1),
    ("rams", 0xb0b0b0, 0x404040, 0),
    ("halos", 0xffffff, 0xc04040, 1),
    ("cells", 0x5b8fd6, 0x5b8fd6, 0),
    ("buffers", 0x3fae5a, 0x3fae5a, 0),
    ("flops", 0xe08a1e, 0xe08a1e, 0),
    ("pins", 0xd02020, 0xd02020, 0),
    ("chains", 0x9030a0, 0x9030a0, 0),
    ("trunk", 0x7a1fa2, 0x7a1fa2, 0),
]
TRUNK_PREFIXES = ("clock_root_", "clock_center_", "clock_branch_", "clock_tap_")


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around RAMs, um")
    parser.add_argument("--clock", action="store_true", help="draw the routed clock trunk, no scan links")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None or database.getChip() is None:
        sys.exit(f"picture: cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(block.getName())
    layers = {name: layout.layer(kdb.LayerInfo(index, 0)) for index, (name, *_rest) in enumerate(STYLES)}

    for rect in (block.getDieArea(), block.getCoreArea()):
        top.shapes(layers["outline"]).insert(kdb.Path(
            [kdb.Point(rect.xMin(), rect.yMin()), kdb.Point(rect.xMax(), rect.yMin()),
             kdb.Point(rect.xMax(), rect.yMax()), kdb.Point(rect.xMin(), rect.yMax()),
             kdb.Point(rect.xMin(), rect.yMin())], int(0.3 * dbu)))

    halo = int(args.halo * dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            top.shapes(layers["rams"]).insert(box(inst.getBBox()))
            top.shapes(layers["halos"]).insert(box(inst.getBBox()).enlarged(halo, halo))
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or name.startswith("TAPCELL"):
            continue
        elif name.startswith(("SDFH", "DFF")):
            top.shapes(layers["flops"]).insert(box(inst.getBBox()))
        elif name.startswith(("BUF", "HB", "INV")):
            top.shapes(layers["buffers"]).insert(box(inst.getBBox()))
        else:
            top.shapes(layers["cells"]).insert(box(inst.getBBox()))

        # Scan links: from the cell driving SI to the flop
        scan_input = inst.findITerm("SI") if name.startswith("SDFH") and not args.clock else None
        net = scan_input.getNet() if scan_input else None
        if net:
            ends = [box(iterm.getInst().getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
            ends += [box(bpin.getBBox()) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
            for end in ends[:1]:
                top.shapes(layers["chains"]).insert(kdb.Path(
                    [end.center(), box(inst.getBBox()).center()], int(0.08 * dbu)))

    trunk_wires = 0
    for net in block.getNets() if args.clock else []:
        if not net.getName().startswith(TRUNK_PREFIXES) or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if not piece.shape.isVia():
                    top.shapes(layers["trunk"]).insert(box(piece.shape.getBox()))
                    trunk_wires += 1
    if args.clock and trunk_wires == 0:
        sys.exit(f"picture: no routed clock trunk in {args.odb}")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                top.shapes(layers["pins"]).insert(box(pin_box).enlarged(int(0.3 * dbu), int(0.3 * dbu)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(STYLES):
        node = klay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = block.getDieArea()
    height = int(args.width * die.dy() / die.dx())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
