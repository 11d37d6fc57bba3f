#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract_lef.py  The hand-off abstract LEF leaves the reserved tracks open
# ----------------------------------------------------------------------------
# The reserved M6 and M7 tracks are computed here from the DEF's track grid
# and the settings, as flow/floorplan.tcl computes them: on a horizontal layer
# the count starts from the first track, on a vertical one from the track at
# the centre of the north edge. The LEF fails when
#   - an obstruction on a reserved layer covers a reserved track's wire
#     anywhere along the die,
#   - a reserved track is open narrower than its wire and the layer's
#     minimum spacing on both sides,
#   - a reserved track is open over its wire and that spacing, but the
#     obstruction beside it asks more: with USEMINSPACING OBS OFF in the
#     technology LEF, as in the kit, an obstruction without DESIGNRULEWIDTH
#     (or SPACING) counts at its own width, and the layer's SPACINGTABLE asks
#     0.072 um on M6 and M7 from metal wider than a wire,
#   - an obstruction overlaps a pin shape on its layer, or comes closer to it
#     than the layer's minimum spacing (the pin's access gap),
#   - an obstruction reaches past the outline,
#   - a reserved layer is left open anywhere else than on its reserved tracks
#     and within one pitch of a pin on it, which would let a router put metal
#     over the block's own wiring.
# Widths, spacings and pitches come from the technology LEF. The minimum
# spacing of a layer without SPACING is the first entry of its SPACINGTABLE.
#
#   check_abstract_lef.py LEF DEF SETTINGS TECH_LEF [--details FILE]
# Exit 0 on PASS, 1 on FAIL, 2 when the inputs cannot be read.

import argparse
import bisect
import re
import sys
from collections import defaultdict

NAME = "abstract_lef"
DETAILS_PER_KIND = 50


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    try:
        return {"layers": settings["reserved_layers"].split(),
                "period": int(settings["reserved_track_period"]),
                "phase": int(settings["reserved_track_phase"])}
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path} lacks reserved_layers, reserved_track_period or reserved_track_phase ({error})")


def read_tech(path):
    """Direction, pitch, width and minimum spacing of each routing layer, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        found = {key: re.search(pattern, body, re.M) for key, pattern in (
            ("direction", r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b"),
            ("pitch", r"^\s*PITCH\s+([\d.]+)"),
            ("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
            ("spacing", r"^\s*SPACING\s+([\d.]+)\s*;"))}
        if found["spacing"] is None:
            found["spacing"] = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?\bWIDTH\s+[\d.]+\s+([\d.]+)", body)
        layers[name] = {key: (match.group(1) if key == "direction" else float(match.group(1))) if match else None
                        for key, match in found.items()}
        layers[name]["table"] = spacing_table(body)
    if not layers:
        raise Unreadable(f"{path} has no routing layers")
    # An obstruction counts at a wire's width unless the technology says OFF.
    use_min = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
    return layers, (use_min.group(1) if use_min else "ON") == "ON"


def spacing_table(body):
    """The PARALLELRUNLENGTH table of a layer: run lengths, and rows of
    (width, spacings), in microns; None without one."""
    match = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if match is None:
        return None
    words = match.group(1).split()
    if "WIDTH" not in words:
        return None
    first = words.index("WIDTH")
    lengths = [float(word) for word in words[:first]]
    rows, values = [], []
    for word in words[first:] + ["WIDTH"]:
        if word == "WIDTH":
            if values:
                if len(values) != len(lengths) + 1:
                    raise Unreadable(f"a SPACINGTABLE row has {len(values) - 1} entries for {len(lengths)} run lengths")
                rows.append((values[0], values[1:]))
            values = []
        else:
            values.append(float(word))
    return lengths, rows


def required_spacing(tech, width, run_length):
    """Spacing a layer asks between two shapes, the wider of them this wide,
    running side by side this long, in microns."""
    if tech["table"] is None:
        return tech["spacing"]
    lengths, rows = tech["table"]
    row = [spacings for row_width, spacings in rows if row_width <= width + 1e-9][-1]
    return [spacing for length, spacing in zip(lengths, row) if length <= run_length + 1e-9][-1]


def read_def(path):
    """Units, die and track grids of a DEF, from its head only."""
    units, die, tracks = None, None, defaultdict(list)
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}: the die is not a rectangle")
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif line.startswith("TRACKS"):
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
                    if match is None:
                        raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                    axis, start, count, step, layer = match.groups()
                    tracks[(layer, axis)].append((int(start), int(count), int(step)))
                elif line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")) and tracks:
                    break
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if not tracks:
        raise Unreadable(f"{path} has no TRACKS")
    return units, die, tracks


def read_lef(path, scale):
    """Size, pin shapes and obstructions of the one macro of an abstract LEF.

    Coordinates come back in DEF units (microns times scale). Any statement
    in a pin's port or in the OBS section other than a plain LAYER and RECT
    is refused, since its shapes would be left out of the check."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    def value(word, number):
        try:
            return round(float(word) * scale)
        except ValueError:
            raise Unreadable(f"{path}:{number + 1}: '{word}' is not a number")

    def rect(words, number):
        if len(words) != 6 or words[5] != ";":
            raise Unreadable(f"{path}:{number + 1}: cannot read '{' '.join(words)}'")
        x1, y1, x2, y2 = (value(word, number) for word in words[1:5])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    macro, size, pins, obs, rules = None, None, [], [], {}
    state, pin, layer, rule = "top", None, None, None
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if state == "top":
            if key == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{path} holds more than one MACRO")
                macro, state = words[1], "macro"
        elif state == "macro":
            if key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}'")
                size = (value(words[1], number), value(words[3], number))
            elif key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise Unreadable(f"{path}:{number + 1}: the macro's ORIGIN is not 0 0")
            elif key == "PIN":
                pin, layer, state = words[1], None, "pin"
            elif key == "OBS":
                layer, state = None, "obs"
            elif key == "END" and words[1:2] == [macro]:
                state = "top"
        elif state in ("pin", "port"):
            if state == "pin" and key == "END" and words[1:2] == [pin]:
                state = "macro"
            elif key == "PORT":
                state = "port"
            elif state == "port" and key == "END":
                state = "pin"
            elif state == "port" and key == "LAYER":
                if words[2:] != [";"]:
                    raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in pin {pin}")
                layer = words[1]
            elif state == "port" and key == "RECT":
                if layer is None:
                    raise Unreadable(f"{path}:{number + 1}: a RECT of pin {pin} before any LAYER")
                pins.append((pin, layer, rect(words, number)))
            elif state == "port":
                raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in pin {pin}")
        elif state == "obs":
            if key == "END" and len(words) == 1:
                state = "macro"
            elif key == "LAYER" and (words[2:] == [";"] or len(words) == 5 and words[2] in ("DESIGNRULEWIDTH", "SPACING")
                                     and words[4] == ";"):
                layer = words[1]
                rule = (words[2], value(words[3], number)) if len(words) == 5 else None
            elif key == "RECT" and layer is not None:
                obs.append((layer, rect(words, number)))
                rules[len(obs) - 1] = rule
            else:
                raise Unreadable(f"{path}:{number + 1}: cannot read '{line.strip()}' in OBS")
    if macro is None or size is None:
        raise Unreadable(f"{path} has no MACRO with a SIZE")
    if state != "top":
        raise Unreadable(f"{path} ends inside its MACRO")
    return macro, size, pins, obs, rules


# ----------------------------------------------------------------------------
# Reserved tracks, as flow/floorplan.tcl reserves them
# ----------------------------------------------------------------------------
def reserved_tracks(settings, tech, tracks, die):
    """Track positions reserved on each reserved layer, in DEF units."""
    reserved = {}
    for layer in settings["layers"]:
        if layer not in tech or tech[layer]["direction"] is None:
            raise Unreadable(f"reserved layer {layer} is no routing layer of the technology LEF")
        horizontal = tech[layer]["direction"] == "HORIZONTAL"
        grids = tracks.get((layer, "Y" if horizontal else "X"))
        if not grids:
            raise Unreadable(f"the DEF has no {layer} tracks")
        positions = sorted({start + index * step for start, count, step in grids for index in range(count)})
        origin = 0
        if not horizontal:
            # round() of the die's half width in floorplan.tcl, halves up
            centre = die[0] + (die[2] - die[0] + 1) // 2
            if centre not in positions:
                raise Unreadable(f"no {layer} track at the centre of the north edge ({centre})")
            origin = positions.index(centre)
        reserved[layer] = [position for index, position in enumerate(positions)
                           if (index - origin - settings["phase"]) % settings["period"] == 0]
    return reserved


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rect, by, box):
    return (max(rect[0] - by, box[0]), max(rect[1] - by, box[1]), min(rect[2] + by, box[2]), min(rect[3] + by, box[3]))


def open_area(box, covers):
    """Area of box that no rectangle of covers reaches, by bands along y."""
    covers = [rect for rect in covers if overlaps(rect, box)]
    ys = sorted({box[1], box[3]} | {min(max(value, box[1]), box[3]) for rect in covers for value in (rect[1], rect[3])})
    area = 0
    for low, high in zip(ys, ys[1:]):
        intervals = sorted((max(rect[0], box[0]), min(rect[2], box[2]))
                           for rect in covers if rect[1] <= low and rect[3] >= high)
        covered, reach = 0, box[0]
        for start, end in intervals:
            if end > reach:
                covered += end - max(start, reach)
                reach = end
        area += (box[2] - box[0] - covered) * (high - low)
    return area


# ----------------------------------------------------------------------------
# The checks
# ----------------------------------------------------------------------------
def check(lef_path, def_path, settings_path, tech_path, details):
    settings = read_settings(settings_path)
    tech, use_min_spacing = read_tech(tech_path)
    units, die, tracks = read_def(def_path)
    macro, size, pins, obs, rules = read_lef(lef_path, units)
    if die[:2] != (0, 0) or (die[2], die[3]) != size:
        raise Unreadable(f"the LEF's SIZE {size[0] / units:g} x {size[1] / units:g} um is not the DEF's die "
                         f"{die[0] / units:g} {die[1] / units:g} to {die[2] / units:g} {die[3] / units:g} um")
    outline = (0, 0, size[0], size[1])
    reserved = reserved_tracks(settings, tech, tracks, die)

    def um(value):
        return f"{value / units:.3f}"

    def where(rect):
        return f"({um(rect[0])} {um(rect[1])}) to ({um(rect[2])} {um(rect[3])})"

    obs_by_layer, rule_of = defaultdict(list), {}
    for index, (layer, rect) in enumerate(obs):
        obs_by_layer[layer].append(rect)
        rule_of[(layer, rect)] = rules[index]
    failures = []

    def asked(layer, rect, run_length):
        """Spacing, in DEF units, that a router asks between a wire on the
        layer and this obstruction beside it."""
        rule = rule_of[(layer, rect)]
        if rule and rule[0] == "SPACING":
            return rule[1]
        if rule:
            width = rule[1]
        elif use_min_spacing:
            width = round(tech[layer]["width"] * units)
        else:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
        width = max(width, round(tech[layer]["width"] * units))
        return round(required_spacing(tech[layer], width / units, run_length / units) * units)

    # --- Reserved tracks: covered, or open too narrow ---------------------------
    covered, narrow, ruled, opening_um = {}, {}, {}, {}
    for layer, positions in reserved.items():
        width, spacing = (round(tech[layer][key] * units) for key in ("width", "spacing"))
        horizontal = tech[layer]["direction"] == "HORIZONTAL"
        half, reach = width // 2, width // 2 + spacing
        widest = max([spacing] + [round(value * units) for _, row in (tech[layer]["table"] or (None, []))[1] for value in row])
        search = half + widest
        opening_um[layer] = 2 * reach / units
        across = (outline[1], outline[3]) if horizontal else (outline[0], outline[2])
        hit_wire, hit_gap, hit_rule = {}, {}, {}
        for rect in obs_by_layer.get(layer, []):
            low, high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
            start, end = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
            if end <= (outline[0] if horizontal else outline[1]) or start >= (outline[2] if horizontal else outline[3]):
                continue        # wholly past the outline along the tracks, which the outline check reports
            first = bisect.bisect_left(positions, low - search)
            last = bisect.bisect_right(positions, high + search)
            for position in positions[first:last]:
                gap_low, gap_high = max(position - reach, across[0]), min(position + reach, across[1])
                if low < position + half and high > position - half:
                    hit_wire.setdefault(position, rect)
                elif low < gap_high and high > gap_low:
                    hit_gap.setdefault(position, rect)
                else:
                    gap = low - (position + half) if low >= position + half else (position - half) - high
                    need = asked(layer, rect, min(end, outline[2] if horizontal else outline[3])
                                 - max(start, outline[0] if horizontal else outline[1]))
                    if gap < need:
                        hit_rule.setdefault(position, (rect, need, gap))
        covered[layer] = hit_wire
        narrow[layer] = {position: rect for position, rect in hit_gap.items() if position not in hit_wire}
        ruled[layer] = {position: found for position, found in hit_rule.items()
                        if position not in hit_wire and position not in hit_gap}
        axis = "y" if horizontal else "x"
        for position in sorted(ruled[layer])[:DETAILS_PER_KIND]:
            rect, need, gap = ruled[layer][position]
            details.append(f"{NAME}: the {layer} obstruction at {where(rect)} stands {um(gap)} um from the wire on the "
                           f"reserved track at {axis} {um(position)} um, and the technology asks {um(need)} um from it")
        for kind, found in (("covers", hit_wire), ("comes within the spacing of", narrow[layer])):
            for position in sorted(found)[:DETAILS_PER_KIND]:
                details.append(f"{NAME}: the {layer} obstruction at {where(found[position])} {kind} "
                               f"the reserved track at {axis} {um(position)} um")

    def per_layer(found):
        return ", ".join(f"{layer} {len(found[layer])} of {len(reserved[layer])}" for layer in reserved)

    def firsts(found):
        return ", ".join(f"{'y' if tech[layer]['direction'] == 'HORIZONTAL' else 'x'} {um(min(found[layer]))} um on {layer}"
                         for layer in reserved if found[layer])

    if any(covered.values()):
        failures.append(f"reserved tracks covered by an obstruction: {per_layer(covered)} (first at {firsts(covered)})")
    if any(narrow.values()):
        failures.append(f"reserved tracks open narrower than a wire and its spacing on both sides: {per_layer(narrow)} "
                        f"(first at {firsts(narrow)})")
    if any(ruled.values()):
        needs = ", ".join(f"{um(max(found[1] for found in ruled[layer].values()))} um on {layer}" for layer in reserved if ruled[layer])
        why = "" if use_min_spacing else (", since with USEMINSPACING OBS OFF an obstruction counts at its own width "
                                          "unless it gives DESIGNRULEWIDTH or SPACING")
        failures.append(f"reserved tracks open over a wire and its spacing, but closer to an obstruction than the technology "
                        f"asks from it: {per_layer(ruled)} (asks {needs}{why}; first at {firsts(ruled)})")

    # --- Pins: overlapped, or without an access gap -------------------------------
    overlapped, no_gap = defaultdict(set), defaultdict(set)
    for pin, layer, rect in pins:
        spacing = tech.get(layer, {}).get("spacing")
        if spacing is None:
            raise Unreadable(f"pin {pin} is on {layer}, which has no spacing in the technology LEF")
        keepout = grown(rect, round(spacing * units), outline)
        near = [blocking for blocking in obs_by_layer.get(layer, []) if overlaps(blocking, keepout)]
        on_pin = [blocking for blocking in near if overlaps(blocking, rect)]
        if on_pin:
            overlapped[layer].add(pin)
            if len(overlapped[layer]) <= DETAILS_PER_KIND:
                details.append(f"{NAME}: the {layer} obstruction at {where(on_pin[0])} overlaps pin {pin} at {where(rect)}")
        elif near:
            no_gap[layer].add(pin)
            if len(no_gap[layer]) <= DETAILS_PER_KIND:
                details.append(f"{NAME}: the {layer} obstruction at {where(near[0])} comes within "
                               f"{spacing} um of pin {pin} at {where(rect)}")
    pin_names = {pin for pin, _, _ in pins}

    def by_layer(found):
        return ", ".join(f"{layer} {len(names)}" for layer, names in sorted(found.items()))

    overlapped_pins = set().union(*overlapped.values()) if overlapped else set()
    gapless_pins = (set().union(*no_gap.values()) if no_gap else set()) - overlapped_pins
    if overlapped_pins:
        failures.append(f"pins overlapped by an obstruction on their layer: {len(overlapped_pins)} of {len(pin_names)} "
                        f"pins (by layer {by_layer(overlapped)})")
    if gapless_pins:
        failures.append(f"pins without an access gap of their layer's spacing: {len(gapless_pins)} of {len(pin_names)} "
                        f"pins (by layer {by_layer({layer: names - overlapped_pins for layer, names in no_gap.items()})})")

    # --- Outline ---------------------------------------------------------------------
    outside = [(layer, rect) for layer, rect in obs
               if rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]]
    for layer, rect in outside[:DETAILS_PER_KIND]:
        details.append(f"{NAME}: the {layer} obstruction at {where(rect)} reaches past the outline")
    if outside:
        failures.append(f"obstructions past the outline {um(size[0])} x {um(size[1])} um: {len(outside)} "
                        f"(on {', '.join(sorted({layer for layer, _ in outside}))})")

    # --- Reserved layers covered everywhere else -----------------------------------
    uncovered = {}
    for layer, positions in reserved.items():
        horizontal = tech[layer]["direction"] == "HORIZONTAL"
        reach = round(tech[layer]["width"] * units) // 2 + round(tech[layer]["spacing"] * units)
        allowed = [(outline[0], position - reach, outline[2], position + reach) if horizontal
                   else (position - reach, outline[1], position + reach, outline[3]) for position in positions]
        pitch = round((tech[layer]["pitch"] or tech[layer]["width"] + tech[layer]["spacing"]) * units)
        allowed += [grown(rect, pitch, outline) for _, pin_layer, rect in pins if pin_layer == layer]
        area = open_area(outline, obs_by_layer.get(layer, []) + allowed)
        if area:
            uncovered[layer] = area
    if uncovered:
        failures.append("reserved layers open beyond their reserved tracks and pin gaps: "
                        + ", ".join(f"{area / units ** 2:.3f} um2 on {layer}" for layer, area in uncovered.items()))

    if failures:
        return 1, [f"{NAME}: FAIL {failure}" for failure in failures]
    counts = ", ".join(f"{layer} {len(obs_by_layer.get(layer, []))}" for layer in reserved)
    tracks_open = " and ".join(f"{len(reserved[layer])} {layer}" for layer in reserved)
    widths = ", ".join(f"{opening_um[layer]:.3f} um on {layer}" for layer in reserved)
    return 0, [f"{NAME}: PASS {tracks_open} reserved tracks open over a wire and its spacing on both sides "
               f"({widths}) across the die, as far from each obstruction as the technology asks, "
               f"{len(pin_names)} pins of {macro} with access gaps, "
               f"{len(obs)} obstructions ({counts}) within the outline {um(size[0])} x {um(size[1])} um"]


def main():
    parser = argparse.ArgumentParser(description="Reserved tracks and pin access of a block's abstract LEF.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("definition", help="DEF of the block, for its die and TRACKS")
    parser.add_argument("settings", help="layout settings (flow/settings.tcl)")
    parser.add_argument("tech_lef", help="technology LEF")
    parser.add_argument("--details", help="file for one line per offending obstruction")
    arguments = parser.parse_args()

    details = []
    try:
        status, lines = check(arguments.lef, arguments.definition, arguments.settings, arguments.tech_lef, details)
    except Unreadable as error:
        status, lines = 2, [f"{NAME}: FAIL cannot check {arguments.lef}: {error}"]
    print("\n".join(lines))
    if arguments.details:
        with open(arguments.details, "w") as output:
            output.write("".join(line + "\n" for line in details))
    return status


if __name__ == "__main__":
    sys.exit(main())
