# ----------------------------------------------------------------------------
# patch_picture.py  Picture of an ECO's gates in the final GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


LAYER_COLOURS = [0x4F7FFF, 0xFF4F4F, 0x4FDF4F, 0xFF9F2F, 0xDFDFDF, 0xDFDFDF, 0xDFDFDF]


def placed_cells(def_path, prefix):
    """Location, orientation and master of each component named with prefix."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         re.M)
    for name, master, x, y, orient in pattern.findall(text):
        if name.startswith(prefix):
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def taken_cells(record_path):
    """Names of the cells that a change's record takes."""
    return {line.split()[2] for line in open(record_path) if line.startswith("cell taken ")}


def net_wires(def_path, names):
    """Each wire segment of the named nets, as a box in um (DEF wiring)."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    boxes = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        if match.group(1) not in names:
            continue
        for path in re.split(r"\n      (?:\+ ROUTED|NEW) ", match.group(0))[1:]:
            points, last = [], [0, 0]
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0]):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = 0.05
                boxes.append(db.DBox(min(x0, x1) / units - half, min(y0, y1) / units - half,
                                     max(x0, x1) / units + half, max(y0, y1) / units + half))
    return boxes


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of the patch's corner of a layout")
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("layer_properties")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="u_eco_")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--size", type=int, nargs=2, default=[1200, 900])
    parser.add_argument("--layers", nargs="+", default=["19/0", "20/0", "30/0", "40/0", "21/0", "25/0", "35/0"],
                        help="layers shown beside the patch, as layer/datatype")
    parser.add_argument("--record", help="a change's record: outline only the cells that it takes")
    parser.add_argument("--dim", action="store_true", help="draw the layers shown in dark grey")
    parser.add_argument("--nets", help="nets, one a line, whose wiring is drawn over the layout")
    args = parser.parse_args()

    cells = placed_cells(args.def_path, args.prefix)
    if args.record:
        taken = taken_cells(args.record)
        cells = {name: cell for name, cell in cells.items() if name in taken}
    if not cells:
        sys.exit(f"patch_picture: no component named {args.prefix}* in {args.def_path}")
    sizes = master_sizes(args.lef)
    missing = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
    if missing:
        sys.exit(f"patch_picture: no size for {', '.join(missing)}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_properties)
    view.set_config("background-color", "#000000")

    # Routing layers only, so that wires to the gates can be followed
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        layer = properties.source.split("@")[0]
        properties.visible = layer in args.layers
        if properties.visible:
            colour = 0x404040 if args.dim else LAYER_COLOURS[args.layers.index(layer) % len(LAYER_COLOURS)]
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 2
        node.next()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # Outlines of the new gates on a layer of their own
    marker = layout.layer(db.LayerInfo(10000, 0, "patch"))
    boxes = []
    for name, (master, x, y, _) in sorted(cells.items()):
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        # Taken cells are a fraction of a micron: their outline is drawn
        # 0.3 um wider on each side so that it can be seen at the zoom of a
        # change spread over tens of microns.
        top.shapes(marker).insert(box.enlarged(0.3, 0.3) if args.record else box)
        boxes.append(box)
    properties = lay.LayerPropertiesNode()
    properties.source = "10000/0@1"
    properties.name = "patch"
    properties.frame_color = 0xFFFF00
    properties.fill_color = 0xFFFF00
    properties.dither_pattern = 0 if args.dim else 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)

    if args.nets:
        names = {line.split()[0] for line in open(args.nets) if line.strip()}
        wires = layout.layer(db.LayerInfo(10001, 0, "change nets"))
        for box in net_wires(args.def_path, names):
            top.shapes(wires).insert(box)
            boxes.append(box)
        properties = lay.LayerPropertiesNode()
        properties.source = "10001/0@1"
        properties.name = "change nets"
        properties.frame_color = 0x00FFFF
        properties.fill_color = 0x00FFFF
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    region = boxes[0]
    for box in boxes[1:]:
        region = region + box
    view.max_hier()
    view.zoom_box(region.enlarged(args.margin, args.margin))
    view.save_image(args.output, *args.size)
    print(f"patch_picture: wrote {args.output}, {len(cells)} gates within "
          f"{region.width():.1f} x {region.height():.1f} um")


if __name__ == "__main__":
    main()
