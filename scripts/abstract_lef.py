#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py  Hand-off abstract LEF that leaves the reserved tracks open
# ----------------------------------------------------------------------------
# The obstructions on M6 and M7 carry DESIGNRULEWIDTH of one wire. The kit's
# technology LEF sets USEMINSPACING OBS OFF, so a router would otherwise take
# each strip between two reserved tracks for wide metal and ask 0.072 um of
# spacing from a wire on the track, which the opening cannot give. The block's
# own metal beside the reserved tracks is all of one wire's width.
#
#   abstract_lef.py TOOL_LEF DEF TECH_LEF SETTINGS -o OUTPUT [--no-design-rule-width]

import argparse
import os
import re
import sys
from decimal import Decimal


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_tech(path):
    """Direction, width and minimum spacing of each routing layer, in microns.

    The minimum spacing is the layer's SPACING, or the first entry of its
    SPACINGTABLE when it has no SPACING (M8 and M9 of the kit)."""
    text = open(path).read()
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if spacing is None:
            spacing = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?\bWIDTH\s+[\d.]+\s+([\d.]+)", body)
        layers[name] = {"direction": direction.group(1) if direction else None,
                        "width": float(width.group(1)) if width else None,
                        "spacing": float(spacing.group(1)) if spacing else None}
    if not layers:
        raise Unreadable(f"{path} has no routing layers")
    return layers


def read_def(path, reserved_layers):
    """Units, die and the blockages on the reserved layers of a DEF.

    Only the header and the BLOCKAGES section are read; the file is left at
    the first section that can only follow them."""
    units, die, blockages = None, None, {layer: [] for layer in reserved_layers}
    in_blockages, statement = False, ""
    with open(path) as lines:
        for line in lines:
            if in_blockages:
                if line.startswith("END BLOCKAGES"):
                    break
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                tokens = statement.split()
                statement = ""
                if tokens[:2] == ["-", "LAYER"] and tokens[2] in blockages:
                    for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens)):
                        x1, y1, x2, y2 = (int(value) for value in rect)
                        blockages[tokens[2]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle")
                die = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            elif line.startswith("BLOCKAGES "):
                in_blockages = True
            elif line.startswith(("SPECIALNETS ", "NETS ", "END DESIGN")):
                break
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return units, die, blockages


class ToolLef:
    """The layout tool's abstract LEF as lines, with the parts that are rewritten.

    pins: (name, layer, rect) of every pin shape; obs: layer -> rects, in the
    tool's order; obs_lines: the index of the OBS line and of its END."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.units, self.macro, self.size = None, None, None
        self.pins, self.obs, self.obs_lines = [], {}, None
        block, pin, layer, obs_start = None, None, None, None
        for number, line in enumerate(self.lines):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "UNITS":
                    block = "UNITS"
                elif key == "MACRO":
                    if self.macro is not None:
                        raise Unreadable(f"{path} holds more than one MACRO")
                    block, self.macro = "MACRO", words[1]
                continue
            if block == "UNITS":
                if key == "DATABASE" and words[1] == "MICRONS":
                    self.units = int(words[2])
                elif key == "END":
                    block = None
                continue
            # MACRO
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "LAYER":
                    if words[2:] != [";"]:
                        raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in pin {pin}")
                    layer = words[1]
                elif key == "RECT":
                    self.pins.append((pin, layer, self.rect(words, number)))
                elif key in ("POLYGON", "VIA", "PATH"):
                    raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in pin {pin}")
            elif obs_start is not None:
                if key == "END" and len(words) == 1:
                    self.obs_lines = (obs_start, number)
                    obs_start = None
                elif key == "LAYER":
                    if words[2:] != [";"]:
                        raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in OBS")
                    layer = words[1]
                    self.obs.setdefault(layer, [])
                elif key == "RECT":
                    self.obs[layer].append(self.rect(words, number))
                else:
                    raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in OBS")
            elif key == "SIZE":
                self.size = (self.value(words[1]), self.value(words[3]))
            elif key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise Unreadable(f"{path}:{number + 1}: the macro's ORIGIN is not 0 0")
            elif key == "PIN":
                pin = words[1]
            elif key == "OBS":
                obs_start = number
            elif key == "END" and len(words) > 1 and words[1] == self.macro:
                block = None
        if self.units is None or self.macro is None or self.size is None:
            raise Unreadable(f"{path} has no UNITS, MACRO or SIZE")
        if self.obs_lines is None:
            raise Unreadable(f"{path} has no OBS section")

    def value(self, word):
        return round(float(word) * (self.units or 1000))

    def rect(self, words, number):
        if words[0] != "RECT" or len(words) < 6 or words[5] != ";" or words[1] == "MASK":
            raise Unreadable(f"{self.path}:{number + 1}: cannot read '{' '.join(words)}'")
        x1, y1, x2, y2 = (self.value(word) for word in words[1:5])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# Rectangle algebra in database units
# ----------------------------------------------------------------------------
def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def subtracted(intervals, holes):
    result = []
    for low, high in intervals:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                result.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def region(base, holes):
    """The area of base less holes as rectangles, sliced into bands along y.

    Bands with the same x intervals are joined, so that a rectangle runs as
    far in y as its interval stays the same."""
    ys = sorted({value for rect in base + holes for value in (rect[1], rect[3])})
    rects, active = [], {}
    for low, high in zip(ys, ys[1:]):
        covered = merged((r[0], r[2]) for r in base if r[1] <= low and r[3] >= high)
        cut = merged((r[0], r[2]) for r in holes if r[1] <= low and r[3] >= high)
        band = subtracted(covered, cut)
        for interval in [interval for interval in active if interval not in band]:
            rects.append((interval[0], active.pop(interval), interval[1], low))
        for interval in band:
            active.setdefault(interval, low)
    for interval, start in active.items():
        rects.append((interval[0], start, interval[1], ys[-1]))
    return sorted(rects, key=lambda r: (r[1], r[0], r[3], r[2]))


def transposed(rects):
    return [(r[1], r[0], r[3], r[2]) for r in rects]


def fewest_rects(base, holes, vertical):
    """The region sliced along y and along x; the one with fewer rectangles,
    and on a tie the one along the layer's direction."""
    along_y = region(base, holes)
    along_x = sorted(transposed(region(transposed(base), transposed(holes))))
    if len(along_x) < len(along_y) or (len(along_x) == len(along_y) and vertical):
        return along_x
    return along_y


# ----------------------------------------------------------------------------
# The obstructions
# ----------------------------------------------------------------------------
def reserved_openings(blockages, layer, tech, outline, scale):
    """One opening for each reserved track: the track's wire and the layer's
    spacing on both sides, across the whole outline."""
    width = round(tech["width"] * scale)
    spacing = round(tech["spacing"] * scale)
    horizontal = tech["direction"] == "HORIZONTAL"
    openings, centres = [], []
    for x1, y1, x2, y2 in sorted(blockages):
        low, high, start, end = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
        if high - low != width:
            raise Unreadable(f"a {layer} blockage at {low}..{high} is {high - low} wide, not one {width} wire")
        along = (outline[0], outline[2]) if horizontal else (outline[1], outline[3])
        if (start, end) != along:
            raise Unreadable(f"a {layer} blockage at {low}..{high} runs {start}..{end}, not across the die {along[0]}..{along[1]}")
        centre = (low + high) // 2
        centres.append(centre)
        reach = width // 2 + spacing
        opening = ((outline[0], centre - reach, outline[2], centre + reach) if horizontal
                   else (centre - reach, outline[1], centre + reach, outline[3]))
        opening = clip(opening, outline)
        if opening:
            openings.append(opening)
    return openings, centres


def obstructions(lef, tech, reserved_blockages, scale):
    outline = (0, 0, lef.size[0], lef.size[1])
    keepouts = {}
    for _, layer, rect in lef.pins:
        if layer not in tech or tech[layer]["spacing"] is None:
            raise Unreadable(f"pin layer {layer} has no spacing in the technology LEF")
        gap = round(tech[layer]["spacing"] * scale)
        grown = clip((rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap), outline)
        if grown:
            keepouts.setdefault(layer, []).append(grown)

    layers = list(lef.obs) + [layer for layer in reserved_blockages if layer not in lef.obs]
    result, figures = {}, {}
    for layer in layers:
        vertical = tech.get(layer, {}).get("direction") == "VERTICAL"
        if layer in reserved_blockages:
            if tech.get(layer, {}).get("width") is None or tech[layer]["spacing"] is None:
                raise Unreadable(f"reserved layer {layer} has no width or spacing in the technology LEF")
            base = [outline]
            openings, centres = reserved_openings(reserved_blockages[layer], layer, tech[layer], outline, scale)
            if not centres:
                raise Unreadable(f"the DEF has no blockages on reserved layer {layer}")
            figures[layer] = centres
        else:
            base = [rect for rect in (clip(rect, outline) for rect in lef.obs[layer]) if rect]
            openings = []
        holes = openings + keepouts.get(layer, [])
        result[layer] = fewest_rects(base, holes, vertical) if holes else sorted(base, key=lambda r: (r[1], r[0]))
    return result, figures


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def microns(value, units):
    """Database units as microns, without trailing zeros, as the tool writes them."""
    return format((Decimal(value) / Decimal(units)).normalize(), "f")


def write(lef, obs, output, header, skip, rule_widths):
    start, end = lef.obs_lines
    lines = ["  OBS"]
    for layer, rects in obs.items():
        if not rects:
            continue
        rule = f" DESIGNRULEWIDTH {rule_widths[layer]}" if layer in rule_widths else ""
        lines.append(f"    LAYER {layer}{rule} ;")
        for rect in rects:
            lines.append("     RECT  " + " ".join(microns(value, lef.units) for value in rect) + " ;")
    lines.append("  END")
    body = header + lef.lines[skip:start] + lines + lef.lines[end + 1:]
    text = "\n".join(body)
    with open(output, "w", newline="\n") as stream:
        stream.write(text)
    return len(text.encode())


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF with the reserved M6 and M7 tracks left open.")
    parser.add_argument("tool_lef", help="LEF of write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("definition", help="DEF of the block with its DIEAREA and the reserved-track BLOCKAGES")
    parser.add_argument("tech_lef", help="technology LEF, for the layers' width and spacing")
    parser.add_argument("settings", help="layout settings (flow/settings.tcl), for reserved_layers")
    parser.add_argument("-o", "--output", required=True, help="LEF to write")
    parser.add_argument("--no-design-rule-width", action="store_true",
                        help="leave DESIGNRULEWIDTH off the reserved layers' obstructions")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        reserved_layers = settings["reserved_layers"].split()
        tech = read_tech(arguments.tech_lef)
        lef = ToolLef(arguments.tool_lef)
        def_units, die, blockages = read_def(arguments.definition, reserved_layers)
        if (lef.units * die[0]) % def_units or (lef.units * die[1]) % def_units:
            raise Unreadable(f"the DEF's units {def_units} do not divide into the LEF's {lef.units}")
        scale_def = lef.units / def_units
        die = tuple(round(value * scale_def) for value in die)
        if (die[2] - die[0], die[3] - die[1]) != lef.size or die[:2] != (0, 0):
            raise Unreadable(f"the DEF's die {die} is not the LEF's SIZE {lef.size} at 0 0")
        blockages = {layer: [tuple(round(value * scale_def) for value in rect) for rect in rects]
                     for layer, rects in blockages.items()}
        obs, centres = obstructions(lef, tech, blockages, lef.units)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"abstract_lef: FAIL cannot write {arguments.output}: {error}")
        return 2

    # The tool's leading comment lines give way to the project's header.
    skip = 0
    while skip < len(lef.lines) and lef.lines[skip].startswith("#"):
        skip += 1
    rule_widths = {} if arguments.no_design_rule_width else {layer: f"{tech[layer]['width']:g}" for layer in reserved_layers}
    header = [
        f"# Generated by make views with scripts/abstract_lef.py from the layout tool's abstract "
        f"{os.path.basename(arguments.tool_lef)}, {os.path.basename(arguments.definition)} and {os.path.basename(arguments.tech_lef)}",
        "# Obstructions on " + " and ".join(reserved_layers)
        + " leave each reserved track open over its wire width and the layer's spacing on both sides"
        + (", and take the spacing rule of one wire (DESIGNRULEWIDTH);" if rule_widths else ";"),
        "# each pin keeps a gap of its layer's spacing in the obstruction on its layer.",
    ]
    size = write(lef, obs, arguments.output, header, skip, rule_widths)

    counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in obs.items() if len(rects) != 1)
    total = sum(len(rects) for rects in obs.values())
    opened = ", ".join(f"{len(found)} {layer}" for layer, found in centres.items())
    print(f"abstract_lef: wrote {arguments.output} ({size} bytes): reserved tracks open {opened}; "
          f"{len({pin for pin, _, _ in lef.pins})} pins with access gaps; {total} obstructions ({counts}, others 1 each)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
