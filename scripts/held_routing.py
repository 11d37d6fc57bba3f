#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# held_routing.py  Route changed nets with every other net held
# ----------------------------------------------------------------------------
"""The router moves neighbouring wires, clock trunks among them, on an
incremental route, and neither a FIXED wire type nor a hold stops it. So the
changed nets are routed in a session of their own, on a DEF in which every
other net is special, its wires written as special wires, and their new
wiring is then spliced into the patched DEF.

  held_routing.py special PATCHED.DEF NETS.TXT TECH.LEF OUT.DEF
  held_routing.py splice  PATCHED.DEF NETS.TXT ROUTED.DEF OUT.DEF
  held_routing.py compare START.DEF FINAL.DEF REPORT [--use CLOCK]

compare fails when the wiring of any net of that use differs between the two
DEFs, and lists the nets whose wiring differs at all.
"""

import argparse
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def split_sections(text):
    """Head up to NETS, the NETS entries, and the tail after END NETS."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("held_routing: no NETS section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^    - .*?;\n", body, re.M | re.S)
    if sum(len(e) for e in entries) != len(body):
        raise SystemExit("held_routing: NETS section not read whole")
    if len(entries) != int(start.group(1)):
        raise SystemExit(f"held_routing: NETS says {start.group(1)} nets, {len(entries)} found")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def split_entry(entry):
    """Connections and attributes, and the routing text, of one net."""
    match = re.search(r"\n      \+ ROUTED ", entry)
    if not match:
        return entry[:-2].rstrip(), ""
    return entry[:match.start()], entry[match.start():-2].rstrip()


def entry_use(entry):
    match = re.search(r"\+ USE (\w+)", split_entry(entry)[0])
    return match.group(1) if match else "SIGNAL"


def read_nets(path):
    names = [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"held_routing: {path} names no net")
    return set(names)


# ----------------------------------------------------------------------------
# Regular wiring written as special wiring
# ----------------------------------------------------------------------------
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return widths


def special_routing(routing, widths, units, name):
    """Each path of a regular net as special wires, vias and rectangles."""
    paths = re.split(r"\n      (?:\+ ROUTED|NEW) ", routing)[1:]
    wires, rects = [], []
    for path in paths:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        if layer not in widths:
            raise SystemExit(f"held_routing: {name}: unknown layer {layer}")
        width = round(widths[layer] * units)
        points, vias = [], []
        last = [None, None]
        while tokens:
            token = tokens.pop(0)
            if token in ("TAPER", "STYLE"):
                if token == "STYLE":
                    tokens.pop(0)
                continue
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if len(values) != 2:
                    raise SystemExit(f"held_routing: {name}: point {values} not read")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                points.append((x, y))
            elif token == "RECT":
                if tokens[0] != "(":
                    raise SystemExit(f"held_routing: {name}: RECT not read")
                tokens.pop(0)
                box = [int(tokens.pop(0)) for _ in range(4)]
                if tokens.pop(0) != ")":
                    raise SystemExit(f"held_routing: {name}: RECT not read")
                x, y = last
                rects.append(f"      + RECT {layer} ( {x + box[0]} {y + box[1]} ) ( {x + box[2]} {y + box[3]} )")
            elif re.fullmatch(r"[A-Za-z][\w]*", token):
                vias.append((token, tuple(last)))
            else:
                raise SystemExit(f"held_routing: {name}: token {token} not read")
        # A regular wire extends half its width past each end, a special one
        # only as far as its extension says.
        half = width // 2
        if len(points) >= 2:
            text = " ".join(f"( {x} {y} {half} )" for x, y in points)
            wires.append(f"{layer} {width} {text}")
        for via, (x, y) in vias:
            wires.append(f"{layer} 0 ( {x} {y} ) {via}")
    return wires, rects


def make_special(args):
    text = Path(args.patched).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(args.tech_lef)
    changed = read_nets(args.nets)
    head, entries, tail = split_sections(text)
    kept, special = [], []
    for entry in entries:
        name = entry_name(entry)
        if name in changed:
            kept.append(entry)
            continue
        connections, routing = split_entry(entry)
        connections = re.sub(r" \+ NONDEFAULTRULE \S+", "", connections)
        lines = [connections]
        if routing:
            wires, rects = special_routing(routing, widths, units, name)
            for index, wire in enumerate(wires):
                lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
            lines.extend(rects)
        special.append("\n".join(lines) + " ;\n")
    missing = changed - {entry_name(e) for e in kept}
    if missing:
        raise SystemExit(f"held_routing: changed nets not in the DEF: {' '.join(sorted(missing))}")
    start = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    end = re.search(r"^END SPECIALNETS\n", head, re.M)
    head = (head[:start.start()] + f"SPECIALNETS {int(start.group(1)) + len(special)} ;\n"
            + head[start.end():end.start()] + "".join(special) + head[end.start():])
    Path(args.out).write_text(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"held_routing: {len(kept)} changed nets left to route, {len(special)} nets held as special wiring")


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def splice(args):
    changed = read_nets(args.nets)
    head, entries, tail = split_sections(Path(args.patched).read_text())
    _, routed_entries, _ = split_sections(Path(args.routed).read_text())
    routed = {entry_name(e): e for e in routed_entries}
    if set(routed) != changed:
        raise SystemExit(f"held_routing: the routed DEF holds {len(routed)} nets, not the {len(changed)} changed ones")
    out = []
    for entry in entries:
        name = entry_name(entry)
        if name in changed:
            connections, _ = split_entry(entry)
            routed_connections, routing = split_entry(routed[name])
            if routed_connections.split() != connections.split():
                raise SystemExit(f"held_routing: {name} has other connections in the routed DEF")
            if not routing:
                raise SystemExit(f"held_routing: {name} was not routed")
            entry = connections + routing + " ;\n"
        out.append(entry)
    Path(args.out).write_text(supply_pins_last(head) + f"NETS {len(out)} ;\n" + "".join(out) + "END NETS\n" + tail)
    print(f"held_routing: wiring of {len(changed)} changed nets spliced into {args.out}")


def supply_pins_last(head):
    """The PINS section with the special (supply) pins moved to its end. Read
    back, a DEF's pins take the order of this section, and release 1.4's
    database holds the supply pins after the signal pins, so the abstract
    then lists its pins in release 1.0's order."""
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", head, re.M | re.S)
    if not match:
        raise SystemExit("held_routing: no PINS section")
    pins = re.findall(r"^    - .*?;\n", match.group(1), re.M | re.S)
    if sum(len(p) for p in pins) != len(match.group(1)):
        raise SystemExit("held_routing: PINS section not read whole")
    supply = [p for p in pins if " + SPECIAL " in p.split("\n")[0]]
    signal = [p for p in pins if p not in supply]
    return head[:match.start(1)] + "".join(signal + supply) + head[match.end(1):]


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
def compare(args):
    _, start_entries, _ = split_sections(Path(args.start).read_text())
    _, final_entries, _ = split_sections(Path(args.final).read_text())
    start = {entry_name(e): e for e in start_entries}
    final = {entry_name(e): e for e in final_entries}
    lines, held_changed = [], []
    held = [name for name, e in start.items() if entry_use(e) == args.use]
    if not held:
        raise SystemExit(f"held_routing: no {args.use} net in {args.start}")
    for name in sorted(set(start) | set(final)):
        if name not in final:
            lines.append(f"removed {name}")
        elif name not in start:
            lines.append(f"added   {name}")
        elif split_entry(start[name])[1].split() != split_entry(final[name])[1].split():
            lines.append(f"rerouted {name} ({entry_use(start[name]).lower()})")
        else:
            continue
        if name in start and entry_use(start[name]) == args.use:
            held_changed.append(name)
    verdict = "PASS" if not held_changed else "FAIL"
    summary = (f"wiring: {verdict} {len(held)} {args.use.lower()} nets, {len(held_changed)} with other wiring; "
               f"{len(lines)} nets added, removed or rerouted in all")
    Path(args.report).write_text(summary + "\n" + "".join(line + "\n" for line in lines))
    print(summary)
    for name in held_changed[:20]:
        print(f"wiring: {args.use.lower()} net {name} differs")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Route changed nets with every other net held")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("special")
    one.add_argument("patched")
    one.add_argument("nets")
    one.add_argument("tech_lef")
    one.add_argument("out")
    two = sub.add_parser("splice")
    two.add_argument("patched")
    two.add_argument("nets")
    two.add_argument("routed")
    two.add_argument("out")
    three = sub.add_parser("compare")
    three.add_argument("start")
    three.add_argument("final")
    three.add_argument("report")
    three.add_argument("--use", default="CLOCK")
    args = parser.parse_args()
    if args.command == "special":
        make_special(args)
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
