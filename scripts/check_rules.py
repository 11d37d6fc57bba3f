#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_rules.py  Manufacturability rules on the routed layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from layout_reader import DefReader, Unreadable, is_fill, is_macro, is_tap, placed_rect, read_lefs, signal_pins

# ----------------------------------------------------------------------------
# Rules of the specification
# ----------------------------------------------------------------------------
CLOCK_LAYERS     = {"M6", "M7", "V6"}
RESERVED_LAYERS  = {"M6": "Y", "M7": "X"}   # layer and the axis its tracks are counted on
RESERVED_PERIOD  = 4
PADDING_PINS     = 5
PADDING_SITES    = 1

# A trunk net must drop from M6 to each of its cell pins on M1 and rise from
# the pin it leaves. Metal below M6 counts as that drop only within this
# reach of the pin's cell.
PIN_ACCESS_UM    = 1.0

BUFFER_PREFIXES  = ("BUF", "HB", "INV", "CKINV")
GATE_PREFIXES    = ("ICG",)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# ----------------------------------------------------------------------------
# Clock tree above the leaf buffers on M6 and M7
# ----------------------------------------------------------------------------
def clock_nets(layout, clock_ports):
    """Nets of each clock's tree, split into trunk and leaf nets.

    The tree is followed from the clock port through buffers, inverters and
    clock gates. A net that reaches a register's or a macro's clock pin is a
    leaf net, and every other net of the tree is trunk."""
    net_of = {}
    for name, net in layout.nets.items():
        for owner, pin in net["pins"]:
            net_of[(owner, pin)] = name

    trunk, leaves, other_sinks = [], [], 0
    for port in clock_ports:
        if port not in layout.pins or layout.pins[port]["net"] not in layout.nets:
            raise Unreadable(f"clock port {port} has no net")
        waiting = [layout.pins[port]["net"]]
        seen = set(waiting)
        while waiting:
            name = waiting.pop()
            drives_sink = False
            for owner, pin in layout.nets[name]["pins"]:
                if owner == "PIN":
                    continue
                master_name = layout.components[owner]["master"]
                master = layout.lef["masters"][master_name]
                if master["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                if is_macro(master) or master["pins"][pin]["use"] == "CLOCK" and not master_name.startswith(GATE_PREFIXES):
                    drives_sink = True
                    continue
                if master_name.startswith(BUFFER_PREFIXES):
                    output = "Y"
                elif master_name.startswith(GATE_PREFIXES):
                    output = "GCLK"
                else:
                    other_sinks += 1
                    continue
                following = net_of.get((owner, output))
                if following and following not in seen:
                    seen.add(following)
                    waiting.append(following)
            (leaves if drives_sink else trunk).append(name)
    return trunk, leaves, other_sinks


def pin_windows(layout, name, reach):
    """Boxes around each pin of a net, within which lower metal is pin access."""
    windows = []
    for owner, pin in layout.nets[name]["pins"]:
        if owner == "PIN":
            boxes = [rect for _, rect in layout.pins[pin]["shapes"]]
        else:
            boxes = [layout.outline(owner)]
        for x1, y1, x2, y2 in boxes:
            windows.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    return windows


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def check_clock_layers(layout, clock_ports, details):
    trunk, leaves, other_sinks = clock_nets(layout, clock_ports)
    if not any(net["shapes"] for net in layout.nets.values()):
        raise Unreadable("the layout has no routed wires")
    reach = layout.units(PIN_ACCESS_UM)
    off_layer, on_layer_um, access_um, unrouted = [], 0.0, 0.0, []
    for name in trunk:
        shapes = layout.nets[name]["shapes"]
        if not shapes:
            unrouted.append(name)
            continue
        windows = pin_windows(layout, name, reach)
        for layer, rect, kind in shapes:
            length = max(rect[2] - rect[0], rect[3] - rect[1]) / layout.dbu if kind == "wire" else 0.0
            if layer in CLOCK_LAYERS:
                on_layer_um += length
            elif any(inside(rect, window) for window in windows):
                access_um += length
            else:
                off_layer.append((name, layer, rect, kind, length))
    for name, layer, rect, kind, length in off_layer:
        details.append(f"rule_clock_layers: {name} has {kind} on {layer} at "
                       f"({rect[0] / layout.dbu:.3f} {rect[1] / layout.dbu:.3f}) to "
                       f"({rect[2] / layout.dbu:.3f} {rect[3] / layout.dbu:.3f})")
    for name in unrouted:
        details.append(f"rule_clock_layers: trunk net {name} has no wires")
    failed = bool(off_layer or unrouted or not trunk)
    figure = (f"{len(off_layer)} shapes off M6/M7 on {len(trunk)} trunk nets "
              f"({sum(item[4] for item in off_layer):.2f} um of wire), limit 0")
    if not trunk:
        figure = "no trunk nets, so the layout has no clock tree"
    elif unrouted:
        figure += f", {len(unrouted)} trunk nets unrouted"
    note = (f"{on_layer_um:.1f} um on M6/M7, {access_um:.1f} um of pin access within {PIN_ACCESS_UM} um, "
            f"{len(leaves)} leaf nets exempt, clocks {' '.join(clock_ports)}, the port nets included")
    if other_sinks:
        note += f", {other_sinks} clock loads that are neither register, macro, buffer nor gate"
    return failed, f"{figure} ({note})"


# ----------------------------------------------------------------------------
# One free site beside cells with five or more signal pins
# ----------------------------------------------------------------------------
def check_padding(layout, details):
    site, row_height = layout.site_size()
    by_row = defaultdict(list)
    padded = 0
    core_y = layout.core()[1]
    for name, component in layout.components.items():
        master = layout.lef["masters"][component["master"]]
        x1, y1, x2, y2 = layout.outline(name)
        if is_fill(master) or is_tap(master):
            kind = "filler"
        elif is_macro(master):
            kind = "macro"
        else:
            kind = "padded" if len(signal_pins(master)) >= PADDING_PINS else "cell"
            padded += kind == "padded"
        first_row = (y1 - core_y) // row_height
        for row in range(first_row, first_row + max(1, -(-(y2 - y1) // row_height))):
            by_row[row].append((x1, x2, kind, name))

    short = []
    for cells in by_row.values():
        solid = sorted(cell for cell in cells if cell[2] != "filler")
        for left, right in zip(solid, solid[1:]):
            if "padded" in (left[2], right[2]) and right[0] - left[1] < PADDING_SITES * site:
                short.append((left, right))
    for left, right in short:
        details.append(f"rule_padding: {left[3]} and {right[3]} stand "
                       f"{(right[0] - left[1]) / layout.dbu:.3f} um apart")
    figure = (f"{len(short)} neighbours closer than {PADDING_SITES} site to a padded cell, limit 0 "
              f"({padded} cells with {PADDING_PINS} or more signal pins; fill and tap cells are not neighbours)")
    return bool(short), figure


# ----------------------------------------------------------------------------
# Every fourth M6 and M7 track empty
# ----------------------------------------------------------------------------
def reserved_tracks(layout, settings):
    """Reserved track positions by layer.

    The settings give the phase within each group of four tracks. M6 counts
    from its first track and M7 from the track under the clock pin, which the
    floorplan keeps free."""
    phase = int(settings["reserved_track_phase"])
    if int(settings["reserved_track_period"]) != RESERVED_PERIOD:
        raise Unreadable(f"the settings reserve every {settings['reserved_track_period']}th track, not every {RESERVED_PERIOD}th")
    reserved = {}
    for layer, axis in RESERVED_LAYERS.items():
        grids = layout.tracks.get((layer, axis))
        if not grids or len(grids) != 1:
            raise Unreadable(f"the DEF has no single {layer} track grid along {axis}")
        start, count, step = grids[0]
        origin = 0
        if layer == "M7":
            clock = [rect for pin_layer, rect in layout.pins.get("clk", {}).get("shapes", []) if pin_layer == "M7"]
            if not clock:
                raise Unreadable("the clock pin has no M7 shape to count M7 tracks from")
            centre = (clock[0][0] + clock[0][2]) // 2
            if (centre - start) % step:
                raise Unreadable("the clock pin is not on an M7 track")
            origin = (centre - start) // step
        reserved[layer] = (start, step, {index for index in range(count)
                                         if (index - origin - phase) % RESERVED_PERIOD == 0})
    return reserved


def check_reserved_tracks(layout, settings, details):
    reserved = reserved_tracks(layout, settings)
    tech = layout.lef["layers"]

    # The floorplan's obstructions mark the same tracks
    for layer, axis in RESERVED_LAYERS.items():
        start, step, indices = reserved[layer]
        marked = set()
        for blockage_layer, (x1, y1, x2, y2) in layout.blockages:
            if blockage_layer == layer:
                centre = (y1 + y2) // 2 if axis == "Y" else (x1 + x2) // 2
                marked.add((centre - start) // step if (centre - start) % step == 0 else -1)
        if marked and marked != indices:
            raise Unreadable(f"the {layer} obstructions mark {len(marked)} tracks, not the {len(indices)} "
                             f"that the settings reserve")

    shapes = []
    for name, net in layout.nets.items():
        shapes.extend((name, layer, rect, kind) for layer, rect, kind in net["shapes"])
    shapes.extend((name, layer, rect, "special " + kind) for name, layer, rect, kind in layout.special)
    shapes.extend(("fill", layer, rect, "fill") for layer, rect in layout.fills)
    for name, pin in layout.pins.items():
        shapes.extend((name, layer, rect, "pin") for layer, rect in pin["shapes"])
    for name, component in layout.components.items():
        master = layout.lef["masters"][component["master"]]
        for layer, rect in master["shapes"]:
            if layer in RESERVED_LAYERS:
                size = tuple(layout.units(value) for value in master["size"])
                shapes.append((name, layer, placed_rect(tuple(layout.units(value) for value in rect), size,
                                                        component["place"]), "cell"))

    hits = defaultdict(list)
    for name, layer, rect, kind in shapes:
        if layer not in RESERVED_LAYERS:
            continue
        start, step, indices = reserved[layer]
        keepout = layout.units(tech[layer]["width"]) // 2 + layout.units(tech[layer]["spacing"])
        low, high = (rect[1], rect[3]) if RESERVED_LAYERS[layer] == "Y" else (rect[0], rect[2])
        first = -(-(low - keepout - start) // step)
        last = (high + keepout - start) // step
        for index in range(first, last + 1):
            track = start + index * step
            if index in indices and low < track + keepout and high > track - keepout:
                hits[kind.split(":")[0]].append((name, layer, rect, kind, track))
    total = sum(len(found) for found in hits.values())
    for kind, found in hits.items():
        for name, layer, rect, full_kind, track in found[:50]:
            details.append(f"rule_reserved_tracks: {full_kind} of {name} on {layer} at "
                           f"({rect[0] / layout.dbu:.3f} {rect[1] / layout.dbu:.3f}) to "
                           f"({rect[2] / layout.dbu:.3f} {rect[3] / layout.dbu:.3f}) reaches the track at "
                           f"{track / layout.dbu:.3f}")
    counts = ", ".join(f"{len(found)} {kind}" for kind, found in sorted(hits.items()))
    figure = (f"{total} shapes within a wire and its spacing of {len(reserved['M6'][2])} reserved M6 and "
              f"{len(reserved['M7'][2])} reserved M7 tracks, limit 0"
              + (f" ({counts})" if counts else ""))
    return bool(total), figure


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Manufacturability rules on a routed DEF.")
    parser.add_argument("definition", help="routed DEF")
    parser.add_argument("settings", help="layout settings (flow/settings.tcl)")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat)")
    parser.add_argument("--details", help="file for one line per offending shape or cell")
    arguments = parser.parse_args()

    checks = [("rule_clock_layers", lambda layout, details: check_clock_layers(layout, arguments.clock or ["clk"], details)),
              ("rule_padding", check_padding),
              ("rule_reserved_tracks", lambda layout, details: check_reserved_tracks(layout, settings, details))]
    try:
        settings = read_settings(arguments.settings)
        layout = DefReader(arguments.definition, read_lefs(arguments.lefs))
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        for name, _ in checks:
            print(f"{name}: FAIL cannot check {arguments.definition}: {error}")
        return 2

    details, status = [], 0
    for name, check in checks:
        try:
            failed, figure = check(layout, details)
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            failed, figure = True, f"cannot check: {error}"
            status = 2
        print(f"{name}: {'FAIL' if failed else 'PASS'} {figure}")
        status = max(status, 1 if failed else 0)
    if arguments.details:
        with open(arguments.details, "w") as output:
            output.write("".join(line + "\n" for line in details))
    return status


if __name__ == "__main__":
    sys.exit(main())
