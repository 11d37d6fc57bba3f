#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py  Picture of global-route demand against track capacity
# ----------------------------------------------------------------------------
"""Usage: congestion_map.py DEF GUIDES OUT_PNG MACRO_LEF...

Each gcell's colour is the highest ratio, over M2 to M7, of the nets whose
guides cross it on a layer to the layer's free tracks through it. Reserved
M6 and M7 tracks and the macros' M2 to M4 count as no tracks. Blue is
idle, green half full, yellow three quarters (the router's adjusted limit)
and red full. Macros are outlined in grey. Prints the share of gcells above
each level. Exits 2 when an input can't be read.
"""

import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_BLOCKED = {"M2", "M3", "M4"}
SCALE = 3
LEVELS = [(0.0, (20, 24, 80)), (0.5, (30, 160, 60)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


def read_def(path, macro_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(layer, axis)] += [int(start) + index * int(step) for index in range(int(count))]
    macros = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    blocked = defaultdict(set)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          section.group(1) if section else ""):
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if x0 <= die[0] and x1 >= die[2]:
            blocked[layer].add((y0 + y1) // 2)
        elif y0 <= die[1] and y1 >= die[3]:
            blocked[layer].add((x0 + x1) // 2)
    return die, tracks, macros, blocked


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    """{net: [(x0, y0, x1, y1, layer)]}"""
    guides, net, boxes = {}, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            boxes = []
        elif words[0] == ")":
            guides[net] = boxes
        elif len(words) == 5:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        else:
            net = words[0]
    return guides


def gcell_size(guides):
    sizes = [min(box[2] - box[0], box[3] - box[1]) for boxes in guides.values() for box in boxes]
    if not sizes:
        raise ValueError("the guides hold no boxes")
    return min(sizes)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colours(ratio):
    """An RGB image of the ratios, blended between the levels."""
    marks = [level for level, _ in LEVELS]
    return numpy.stack([numpy.interp(ratio, marks, [rgb[channel] for _, rgb in LEVELS]) for channel in range(3)], axis=-1)


def main(arguments):
    if len(arguments) < 4:
        print(__doc__)
        return 2
    def_path, guide_path, png_path, lefs = arguments[0], arguments[1], arguments[2], arguments[3:]
    try:
        die, tracks, macros, blocked = read_def(def_path, read_lef_sizes(lefs))
        guides = read_guides(guide_path)
        size = gcell_size(guides)
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion_map: cannot read the inputs: {error}")
        return 2

    columns = (die[2] - die[0] + size - 1) // size
    rows = (die[3] - die[1] + size - 1) // size
    capacity = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for layer in LAYERS:
        horizontal = layer in ("M2", "M4", "M6")
        for track in tracks[(layer, "Y" if horizontal else "X")]:
            if track in blocked[layer]:
                continue
            index = (track - (die[1] if horizontal else die[0])) // size
            if horizontal and 0 <= index < rows:
                capacity[layer][index, :] += 1
            elif not horizontal and 0 <= index < columns:
                capacity[layer][:, index] += 1
        for x0, y0, x1, y1 in macros if layer in MACRO_BLOCKED else []:
            capacity[layer][y0 // size:(y1 + size - 1) // size, x0 // size:(x1 + size - 1) // size] = 0

    # A net counts once in each gcell that its guides on a layer cover.
    demand = {layer: numpy.zeros(rows * columns) for layer in LAYERS}
    for boxes in guides.values():
        covered = defaultdict(set)
        for x0, y0, x1, y1, layer in boxes:
            if layer not in demand:
                continue
            for row in range((y0 - die[1]) // size, min((y1 - die[1]) // size, rows)):
                start = row * columns
                covered[layer].update(range(start + (x0 - die[0]) // size, start + min((x1 - die[0]) // size, columns)))
        for layer, cells in covered.items():
            demand[layer][list(cells)] += 1
    demand = {layer: counts.reshape(rows, columns) for layer, counts in demand.items()}

    # Where a macro leaves a layer no tracks, its guides only reach the pins,
    # so the layer is left out of that gcell's ratio.
    ratio = numpy.zeros((rows, columns))
    for layer in LAYERS:
        share = numpy.where(capacity[layer] > 0, demand[layer] / numpy.maximum(capacity[layer], 1), 0.0)
        ratio = numpy.maximum(ratio, share)

    pixels = numpy.repeat(numpy.repeat(colours(ratio), SCALE, axis=0), SCALE, axis=1)
    for x0, y0, x1, y1 in macros:
        left, right = x0 * SCALE // size, min(x1 * SCALE // size, columns * SCALE - 1)
        bottom, top = y0 * SCALE // size, min(y1 * SCALE // size, rows * SCALE - 1)
        pixels[bottom:top + 1, [left, right]] = 160
        pixels[[bottom, top], left:right + 1] = 160
    write_png(png_path, pixels[::-1])

    for level in (0.5, 0.75, 0.9, 1.0):
        print(f"congestion_map: {100 * numpy.mean(ratio > level):.2f}% of gcells above {level:.2f} of their tracks")
    print(f"congestion_map: highest {ratio.max():.2f} at gcell size {size / 1000:.2f} um, wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
