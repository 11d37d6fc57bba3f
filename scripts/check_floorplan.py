#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed layout held to the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF SETTINGS CHAINS LEF...

Utilisation is taken from the floorplan after the scan swap, before repair
adds buffers, and all else from the placed layout. Exits 1 on any miss, and
2 when an input can't be read.
"""

import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
UTILISATION = 52.0
UTILISATION_SLACK = 1.0
ASPECT = 1.4
ASPECT_SLACK = 0.005
MACRO_HALO = 2.0
MACRO_ORIENTATIONS = {"N", "FN"}          # R0 and MY in DEF's words
CHAIN_COUNT = 32
CHAIN_LIMIT = 400
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
RESERVED_LAYERS = {"M6", "M7"}
RESERVED_PERIOD = 4
PADDING_PINS = 5
PADDING_SITES = 1
STACK_JOG_LIMIT = 3.4                     # um of supply wire below M8: an M5 run spans one M8 strap pitch
PIN_SIDES = [
    (r"cmp\d_", "west"),
    (r"(free|host|tx|cpu)_", "east"),
    (r"(apb_|scan_|test_mode$|pclk$|presetn$)", "south"),
    (r"(clk|rst_n)$", "north"),
]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Masters: size, class and signal pin count. Vias: pad rectangles by layer."""
    masters, vias = {}, {}
    for path in paths:
        master = via = pin_use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0, 0), "class": "", "signal_pins": 0})
            elif words[0] == "VIA" and len(words) > 1:
                via = vias.setdefault(words[1], {})
                layer = None
            elif words[0] == "END" and len(words) > 1 and via is not None and words[1] in vias:
                via = None
            elif via is not None and words[0] == "LAYER":
                layer = words[1]
            elif via is not None and words[0] == "RECT":
                via[layer] = tuple(float(value) for value in words[1:5])
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif master is not None and words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif master is not None and words[0] == "END" and pin_use is not None:
                if pin_use in ("SIGNAL", "CLOCK"):
                    master["signal_pins"] += 1
                pin_use = None
    return masters, vias


def read_def(path):
    text = open(path).read()
    layout = {"rows": [], "tracks": defaultdict(list), "components": {}, "pins": {},
              "blockages": [], "special": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        layout["rows"].append((x, y, x + count * step, step))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        layout["tracks"][(layer, axis)] = [int(start) + index * int(step) for index in range(int(count))]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)(.*?) ;", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][name] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.split(r"\n\s*- ", section.group(1) if section else ""):
        name = block.split()[0] if block.split() else ""
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if name and "+ SPECIAL" not in block:
            at = (int(place.group(1)), int(place.group(2))) if place else None
            box = None
            if at and layer:
                a, b, c, d = (int(value) for value in layer.groups()[1:])
                box = (at[0] + a, at[1] + b, at[0] + c, at[1] + d)
            layout["pins"][name] = {"at": at, "box": box, "layer": layer.group(1) if layer else None}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else ""):
        layout["blockages"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no SPECIALNETS")
    shape = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: \S+)? \)"
                       r"(?: \( (\S+) (\S+)(?: \S+)? \))?(?: (\w+))?")
    for match in shape.finditer(section.group(1)):
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        y2 = y1 if y2 in (None, "*") else int(y2)
        layout["special"].append((layer, int(width), x1, y1, x2, y2, via))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+)((?:\s+\( \S+ \S+ \))+)", section.group(1) if section else ""):
        layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def utilisation_of(layout, masters):
    dbu = layout["dbu"]
    rows = layout["rows"]
    if not rows:
        raise Unreadable("the DEF has no rows")
    row_height = masters["TAPCELL_ASAP7_75t_R"]["size"][1] * dbu
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    area = 0.0
    for part in layout["components"].values():
        if part["master"] not in masters:
            raise Unreadable(f"master {part['master']} is in no LEF given")
        width, height = masters[part["master"]]["size"]
        area += width * height
    return 100 * area / core_area


def check(floorplan, layout, settings, chains, masters, vias):
    misses = []
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width, height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu

    def size(master):
        if master not in masters:
            raise Unreadable(f"master {master} is in no LEF given")
        return masters[master]["size"]

    # Settings against the targets
    expected = {"utilisation_target": UTILISATION / 100, "outline_aspect": ASPECT,
                "macro_halo": MACRO_HALO, "scan_chain_count": CHAIN_COUNT,
                "scan_chain_limit": CHAIN_LIMIT, "reserved_track_period": RESERVED_PERIOD,
                "padding_min_signal_pins": PADDING_PINS, "padding_sites": PADDING_SITES}
    for name, value in expected.items():
        if name not in settings:
            raise Unreadable(f"settings lack {name}")
        if float(settings[name]) < value - 1e-9 if name == "macro_halo" else float(settings[name]) != value:
            misses.append(f"setting {name} is {settings[name]}, the target is {value}")
    low, high = settings["signal_layers"].split("-")
    used = {f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)}
    if not used <= SIGNAL_LAYERS:
        misses.append(f"signal layers {settings['signal_layers']} reach beyond M1 to M7")
    if set(settings["supply_layers"].split()) != RAIL_LAYERS | STRAP_LAYERS:
        misses.append(f"supply layers {settings['supply_layers']} are not the rails on M1 and M2 with straps on M8 and M9")
    if set(settings["reserved_layers"].split()) != RESERVED_LAYERS:
        misses.append(f"reserved layers {settings['reserved_layers']} are not M6 and M7")

    # Outline and utilisation
    if abs(width / height - ASPECT) > ASPECT_SLACK:
        misses.append(f"outline {width:.3f} x {height:.3f} um has ratio {width / height:.4f}, not {ASPECT}")
    utilisation = utilisation_of(floorplan, masters)
    print(f"check_floorplan: outline {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
          f"utilisation {utilisation:.2f}% at the floorplan, {utilisation_of(layout, masters):.2f}% placed")
    if floorplan["die"] != layout["die"]:
        misses.append("the floorplan and the placed layout have different outlines")
    if abs(utilisation - UTILISATION) > UTILISATION_SLACK:
        misses.append(f"utilisation {utilisation:.2f}% is outside {UTILISATION} +/- {UTILISATION_SLACK} points")

    # Macros, orientations and halos
    boxes = {}
    for name, part in layout["components"].items():
        if part["place"] is None:
            misses.append(f"{name} is not placed")
            continue
        x, y, orient = part["place"]
        w, h = size(part["master"])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + round(w * dbu), y + round(h * dbu))
    macros = [name for name, part in layout["components"].items() if masters[part["master"]]["class"].startswith("BLOCK")]
    if len(macros) != 12:
        misses.append(f"{len(macros)} macros placed, 12 expected")
    halo = round(MACRO_HALO * dbu)
    for macro in macros:
        orient = layout["components"][macro]["place"][2]
        if orient not in MACRO_ORIENTATIONS:
            misses.append(f"macro {macro} stands in {orient}, not R0 or MY")
        x0, y0, x1, y1 = boxes[macro]
        for name, box in boxes.items():
            if name in macros:
                continue
            if box[0] < x1 + halo and box[2] > x0 - halo and box[1] < y1 + halo and box[3] > y0 - halo:
                misses.append(f"{name} lies within the {MACRO_HALO} um halo of {macro}")
                break

    # Pin sides, clock at the centre of the north edge
    for name, pin in layout["pins"].items():
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            misses.append(f"pin {name} belongs to no interface")
            continue
        if pin["box"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x0, y0, x1, y1 = pin["box"]
        side = {x0 == die_x0: "west", x1 == die_x1: "east", y0 == die_y0: "south", y1 == die_y1: "north"}.get(True)
        if side != wanted:
            misses.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append(f"pin {name} is on {pin['layer']}, above M7")
    clock = layout["pins"].get("clk")
    if clock and clock["at"] and clock["at"][0] * 2 != die_x0 + die_x1:
        misses.append(f"clk stands at x {clock['at'][0] / dbu} um, not at the centre {(die_x0 + die_x1) / 2 / dbu} um")

    # Reserved tracks: every fourth M6 and M7 track blocked across the die
    reserved = {}
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        tracks = layout["tracks"].get((layer, axis))
        if not tracks:
            raise Unreadable(f"the DEF has no {layer} tracks")
        full = (die_x0, die_x1) if axis == "Y" else (die_y0, die_y1)
        blocked = set()
        for blockage in layout["blockages"]:
            if blockage[0] != layer:
                continue
            low_a, low_b, high_a, high_b = blockage[1:]
            across, along = ((low_b + high_b) // 2, (low_a, high_a)) if axis == "Y" else ((low_a + high_a) // 2, (low_b, high_b))
            if along[0] <= full[0] and along[1] >= full[1]:
                blocked.add(across)
        indices = [index for index, track in enumerate(tracks) if track in blocked]
        if len(blocked) != len(indices):
            misses.append(f"{len(blocked) - len(indices)} {layer} blockages lie off the tracks")
        phases = {index % RESERVED_PERIOD for index in indices}
        expected_count = len([index for index in range(len(tracks)) if indices and index % RESERVED_PERIOD == indices[0] % RESERVED_PERIOD])
        if len(phases) != 1 or len(indices) != expected_count:
            misses.append(f"{layer}: {len(indices)} of {len(tracks)} tracks blocked, not every {RESERVED_PERIOD}th")
        reserved[layer] = (axis, blocked)
        if layer == "M7" and clock and clock["at"] and clock["at"][0] in blocked:
            misses.append("the clock pin's M7 track is reserved")

    # Supply wires: straps on M8 and M9, rails on M1 and M2, the rest within via stacks
    half_track = 16
    for layer, wire_width, x1, y1, x2, y2, via in layout["special"]:
        if via:
            pads = vias.get(via)
            if pads is None:
                continue
            for pad_layer, (a, b, c, d) in pads.items():
                if pad_layer in reserved:
                    axis, blocked = reserved[pad_layer]
                    low, high = (y1 + round(b * dbu), y1 + round(d * dbu)) if axis == "Y" else (x1 + round(a * dbu), x1 + round(c * dbu))
                    if any(low < track + half_track and high > track - half_track for track in blocked):
                        misses.append(f"supply via {via} at ({x1 / dbu}, {y1 / dbu}) covers a reserved {pad_layer} track")
            continue
        length = max(abs(x2 - x1), abs(y2 - y1)) / dbu
        if layer not in STRAP_LAYERS | RAIL_LAYERS and length > STACK_JOG_LIMIT:
            misses.append(f"supply wire of {length:.1f} um on {layer}, where only via stacks may stand")
        if layer in reserved:
            axis, blocked = reserved[layer]
            half = wire_width // 2
            low, high = (min(y1, y2) - half, max(y1, y2) + half) if axis == "Y" else (min(x1, x2) - half, max(x1, x2) + half)
            if any(low < track + half_track and high > track - half_track for track in blocked):
                misses.append(f"supply wire on a reserved {layer} track at ({x1 / dbu}, {y1 / dbu})")
    strap_layers = {shape[0] for shape in layout["special"] if not shape[6] and max(abs(shape[4] - shape[2]), abs(shape[5] - shape[3])) > STACK_JOG_LIMIT * dbu}
    if strap_layers - RAIL_LAYERS != STRAP_LAYERS:
        misses.append(f"supply straps stand on {sorted(strap_layers - RAIL_LAYERS)}, not on M8 and M9")

    # Padding: one free site beside each cell with five or more signal pins
    site = layout["rows"][0][3]
    by_row = defaultdict(list)
    for name, box in boxes.items():
        if name not in macros:
            by_row[box[1]].append((box[0], box[2], name))
    padded = 0
    for cells in by_row.values():
        cells.sort()
        for (left_x0, left_x1, left), (right_x0, right_x1, right) in zip(cells, cells[1:]):
            gap = right_x0 - left_x1
            needs = any(masters[layout["components"][name]["master"]]["signal_pins"] >= PADDING_PINS for name in (left, right))
            if needs and gap < round(PADDING_SITES * site):
                misses.append(f"{left} and {right} stand {gap / dbu:.3f} um apart, under the padding of {PADDING_SITES} site")
            padded += needs
    print(f"check_floorplan: {padded} neighbour pairs need padding")

    # Scan chains, traced through the nets from each scan_out to its scan_in
    driver_of, pins_of_net = {}, {}
    for net, pins in layout["nets"].items():
        pins_of_net[net] = pins
        for owner, pin in pins:
            if pin in ("QN", "Y") or (owner == "PIN" and pin.startswith("scan_in")):
                driver_of[net] = (owner, pin)
    net_at = {(owner, pin): net for net, pins in pins_of_net.items() for owner, pin in pins}
    lengths = {}
    for index in range(CHAIN_COUNT):
        net = net_at.get(("PIN", f"scan_out[{index}]"))
        length, steps = 0, 0
        while net is not None and steps < 100000:
            owner, pin = driver_of.get(net, (None, None))
            steps += 1
            if owner == "PIN":
                break
            if owner is None:
                net = None
                break
            master = layout["components"][owner]["master"]
            if master.startswith("SDFH"):
                length += 1
                net = net_at.get((owner, "SI"))
            else:
                net = net_at.get((owner, "A"))
        if net is None or owner != "PIN" or pin != f"scan_in[{index}]":
            misses.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        lengths[index] = length
        if length > CHAIN_LIMIT:
            misses.append(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
    scan_flops = sum(1 for part in layout["components"].values() if part["master"].startswith("SDFH"))
    if sum(lengths.values()) != scan_flops:
        misses.append(f"chains hold {sum(lengths.values())} of {scan_flops} scan flops")
    recorded = {}
    for line in open(chains):
        words = line.split()
        if words and words[0].isdigit():
            recorded[int(words[0])] = int(words[2])
    if recorded != lengths:
        misses.append("the chain record differs from the chains traced in the DEF")
    print(f"check_floorplan: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")
    return misses


def main(arguments):
    if len(arguments) < 5:
        print(__doc__)
        return 2
    floorplan, definition, settings, chains, lefs = arguments[0], arguments[1], arguments[2], arguments[3], arguments[4:]
    try:
        masters, vias = read_lef(lefs)
        misses = check(read_def(floorplan), read_def(definition), read_settings(settings), chains, masters, vias)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'}, {len(misses)} misses in {definition}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
