#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare cell groups held to the plan by class (release 1.4)
# ----------------------------------------------------------------------------
"""Usage: check_spares.py DEF SETTINGS LEF... [--placed] [--map OUT]
                         [--change RECORD --holds LIST]

Reads the layout's components, pins, rows and nets, and the release's
settings (spare_prefix, spare_group_cells, spare_tie_low and _high,
spare_high_gates, the spare flop's pins, spare_reach_um, scan_twin_prefix),
and checks, one line a class:

  spares_groups   every group has its fourteen cells, each of its master
  spares_gates    every input of a spare gate is on its own group's tie, as
                  the plan ties it, and its output is open
  spares_flops    D on its group's TIELO; SE on scan_en; the clock on a leaf
                  of clk (a net that also clocks registers of the design);
                  the output only to the next scan input or a scan output,
                  through the chain's buffers and inverters alone; the scan input not tied
  spares_ties     every tie cell drives at least one load
  spares_reach    every point of every row within spare_reach_um (Manhattan)
                  of a group's centre, sampled every micron, with half a
                  row and half a step added
  spares_fixed    every spare cell placed FIXED

--placed takes a layout before the clock tree, in which each spare flop's
clock must still be on the clock port's own net.

--change takes the record of a change that used spare cells ('cell taken
NAME', 'pin moved INST/PIN OLD -> NEW', as flow/release_1_5/map_ready.tcl
writes it). Every spare cell that it does not take is held to the plan as
above. Every one that it takes must have each moved pin on its new net and
every other pin on its plan's tie, and a taken flop must keep its scan enable,
a free-running leaf of clk and its output's path to the next scan input,
among the functional loads that the change adds. Each pin moved on another
cell must be on its new net. --holds takes the list of held instances and
nets of the final database: every spare cell and every tie net must be in it. --map writes the spare map: every spare cell with its group, master, place,
orientation, its tie, scan enable and clock nets, and for a flop the clock
gate, if any, ahead of it. Exits 1 on a miss, 2 when an input can't be read.
"""

import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_reader import Unreadable, read_lefs  # noqa: E402

SAMPLE_UM = 1.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"the layout has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, lef):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise Unreadable(f"{path} has no UNITS")
        self.dbu = int(units.group(1))
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x), int(y), int(x) + int(count) * int(step)))
        if not self.rows:
            raise Unreadable(f"{path} has no rows")

        self.components = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)", statement)
            if not match:
                raise Unreadable(f"COMPONENTS: cannot read '{statement[:80]}'")
            name, master = unescape(match.group(1)), match.group(2)
            if master not in lef["masters"]:
                raise Unreadable(f"master {master} of {name} is in no LEF given")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            }

        self.port_nets = {}
        for statement in section(text, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+)", statement)
            if not match:
                raise Unreadable(f"PINS: cannot read '{statement[:80]}'")
            self.port_nets[unescape(match.group(1))] = unescape(match.group(2))

        # Each net's connections, from the statement up to its first option
        self.nets = {}
        self.net_of = {}
        for statement in section(text, "NETS"):
            match = re.match(r"- (\S+)((?:\s+\( [^()]+ \))*)", statement)
            if not match:
                raise Unreadable(f"NETS: cannot read '{statement[:80]}'")
            net = unescape(match.group(1))
            pins = []
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                owner = unescape(owner)
                pins.append((owner, pin))
                if owner != "PIN":
                    self.net_of[(owner, pin)] = net
            self.nets[net] = pins
        self.lef = lef

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        pins = self.lef["masters"][self.components[inst]["master"]]["pins"]
        if pin not in pins:
            raise Unreadable(f"{inst} has no pin {pin}")
        return pins[pin]["direction"]

    def driver(self, net):
        """(inst, pin) of the net's driver, or ('PIN', port) for an input port."""
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.port_nets.get(pin) == net:
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif self.direction(inst, pin) != "OUTPUT":
                found.append((inst, pin))
        return found

    def master(self, inst):
        return self.components[inst]["master"]


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(CK)?INV", master) is not None


def is_gate(master):
    return master.startswith("ICG")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_change(path):
    """Cells taken and pins moved, from a change's record."""
    taken, moves = set(), {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("cell taken "):
            taken.add(line.split()[2])
        elif line.startswith("pin moved "):
            match = re.match(r"pin moved (\S+)/(\w+) (\S+) -> (\S+)$", line)
            if not match:
                raise Unreadable(f"{path}: cannot read '{line}'")
            moves[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
    if not taken:
        raise Unreadable(f"{path} takes no spare cell")
    return taken, moves


def read_holds(path):
    holds = {"instance": set(), "net": set()}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in holds:
            holds[words[0]].add(words[1])
    if not holds["instance"]:
        raise Unreadable(f"{path} holds no instance")
    return holds


def check(layout, settings, placed=False, change=None, holds=None):
    prefix = settings["spare_prefix"]
    words = settings["spare_group_cells"].split()
    plan = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or len(plan) != len(words) // 2:
        raise Unreadable("spare_group_cells is not a list of distinct names and masters")
    tie_low, tie_high = settings["spare_tie_low"], settings["spare_tie_high"]
    high_gates = set(settings["spare_high_gates"].split())
    scan_twin = settings["scan_twin_prefix"]
    flop_pins = {key: settings[f"spare_flop_{key}_pin"] for key in ("data", "scan", "enable", "clock", "output")}
    reach_um = float(settings["spare_reach_um"])
    lef = layout.lef

    results = defaultdict(list)   # class -> misses
    counts = defaultdict(int)
    taken, moves = change if change else (set(), {})
    groups = defaultdict(dict)
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    for name in layout.components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or match.group(2) not in plan:
            results["groups"].append(f"{name} is no cell of the group")
            continue
        groups[match.group(1)][match.group(2)] = name
    if not groups:
        results["groups"].append("the layout has no spare cell")

    # Groups complete
    for group, cells in sorted(groups.items()):
        for cell, master in plan.items():
            if cell not in cells:
                results["groups"].append(f"group {group} lacks its {cell} ({master})")
            elif layout.master(cells[cell]) != master:
                results["groups"].append(f"{cells[cell]} is {layout.master(cells[cell])}, not {master}")
    counts["groups"] = len(groups)

    # Ties: each group's nets, with at least one load each
    tie_nets = {}
    for group, cells in sorted(groups.items()):
        for tie in (tie_low, tie_high):
            if tie not in cells:
                continue
            pins = [pin for pin, data in lef["masters"][layout.master(cells[tie])]["pins"].items()
                    if data["direction"] == "OUTPUT"]
            net = layout.net_of.get((cells[tie], pins[0])) if pins else None
            tie_nets[(group, tie)] = net
            counts["ties"] += 1
            if net is None or not layout.loads(net):
                results["ties"].append(f"{cells[tie]} drives no load")

    # Gates: inputs on the group's ties as planned, outputs open
    for group, cells in sorted(groups.items()):
        for cell, name in sorted(cells.items()):
            master = layout.master(name)
            if cell in (tie_low, tie_high) or master.startswith(scan_twin):
                continue
            counts["gates"] += name not in taken
            want = tie_nets.get((group, tie_high if cell in high_gates else tie_low))
            for pin, data in sorted(lef["masters"][master]["pins"].items()):
                if data["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = layout.net_of.get((name, pin))
                if name in taken:
                    counts["change"] += 1
                    if (name, pin) in moves:
                        if net != moves[(name, pin)][1]:
                            results["change"].append(f"{name}/{pin} is on {net or 'no net'}, not on "
                                                     f"{moves[(name, pin)][1]} as the change moves it")
                    elif data["direction"] == "OUTPUT":
                        if net is not None and layout.loads(net):
                            results["change"].append(f"{name}/{pin} drives loads, though the change leaves it open")
                    elif net != want:
                        results["change"].append(f"{name}/{pin} is on {net or 'no net'}, though the change leaves "
                                                 f"it on its group's tie")
                    continue
                if data["direction"] == "OUTPUT":
                    if net is not None and layout.loads(net):
                        results["gates"].append(f"{name}/{pin} drives {len(layout.loads(net))} loads")
                elif net is None or net != want:
                    results["gates"].append(f"{name}/{pin} is on {net or 'no net'}, not on its group's "
                                            f"{tie_high if cell in high_gates else tie_low}")

    # Flops
    scan_enable = layout.port_nets.get("scan_en")
    clock_port_net = layout.port_nets.get("clk")
    flops = {}
    for group, cells in sorted(groups.items()):
        for cell, name in sorted(cells.items()):
            if not layout.master(name).startswith(scan_twin):
                continue
            counts["flops"] += name not in taken
            misses = results["flops"]
            data_net = layout.net_of.get((name, flop_pins["data"]))
            if name in taken:
                counts["change"] += 1
                moved = moves.get((name, flop_pins["data"]))
                if moved is None or data_net != moved[1]:
                    results["change"].append(f"{name}/{flop_pins['data']} is on {data_net or 'no net'}, not on "
                                             f"{moved[1] if moved else 'a net'} as the change moves it")
            elif data_net is None or data_net != tie_nets.get((group, tie_low)):
                misses.append(f"{name}/{flop_pins['data']} is on {data_net or 'no net'}, not on its group's {tie_low}")
            scan_net = layout.net_of.get((name, flop_pins["scan"]))
            scan_driver = layout.driver(scan_net) if scan_net else None
            if scan_driver is None or (scan_driver[0] != "PIN" and layout.master(scan_driver[0]).startswith("TIE")):
                misses.append(f"{name}/{flop_pins['scan']} is tied or undriven")
            # SE from the scan_en port through buffers and pairs of inverters
            net = layout.net_of.get((name, flop_pins["enable"]))
            source, inversions = trace_back(layout, net)
            if source != ("PIN", "scan_en") or scan_enable is None or inversions % 2:
                misses.append(f"{name}/{flop_pins['enable']} is not driven from scan_en through buffers and inverter pairs")
            # Clock: a leaf that also clocks registers of the design
            clock_net = layout.net_of.get((name, flop_pins["clock"]))
            gate = ""
            if clock_net is None:
                misses.append(f"{name}/{flop_pins['clock']} is on no net")
            else:
                source, gates = trace_clock(layout, clock_net)
                if source != ("PIN", "clk") or clock_port_net is None:
                    misses.append(f"{name}/{flop_pins['clock']} is not reached from clk through the tree")
                if placed:
                    if clock_net != clock_port_net:
                        misses.append(f"{name}/{flop_pins['clock']} is on {clock_net}, not on the clock port's net before the tree")
                else:
                    if clock_net == clock_port_net:
                        misses.append(f"{name}/{flop_pins['clock']} is on the clock port's net, not on a leaf")
                    others = [inst for inst, pin in layout.loads(clock_net)
                              if inst != "PIN" and not inst.startswith(prefix) and layout.master(inst).startswith(scan_twin)]
                    if not others:
                        misses.append(f"{name}/{flop_pins['clock']} is on {clock_net}, which clocks no register of the design")
                gate = gates[0] if gates else ""
                if name in taken and gate:
                    results["change"].append(f"{name} is clocked behind the gate {gate}, not on a free-running leaf")
            # Output only to the next scan input or a scan output; a taken
            # flop keeps that path among the change's functional loads.
            output_net = layout.net_of.get((name, flop_pins["output"]))
            ends = trace_forward(layout, output_net) if output_net else None
            if ends is not None and name in taken:
                ends = [(inst, pin) for inst, pin in ends
                        if (inst == "PIN" and pin.startswith("scan_out")) or
                        (inst != "PIN" and layout.master(inst).startswith(scan_twin) and pin == flop_pins["scan"])]
            if ends is None or len(ends) != 1:
                misses.append(f"{name}/{flop_pins['output']} reaches {len(ends) if ends else 0} ends, not one")
            else:
                end_inst, end_pin = ends[0]
                if not ((end_inst == "PIN" and end_pin.startswith("scan_out")) or
                        (end_inst != "PIN" and layout.master(end_inst).startswith(scan_twin) and end_pin == flop_pins["scan"])):
                    misses.append(f"{name}/{flop_pins['output']} reaches {end_inst}/{end_pin}, not a scan input")
            flops[name] = {"clock": clock_net, "gate": gate, "data": data_net, "enable": layout.net_of.get((name, flop_pins["enable"]))}

    # Pins of other cells moved by the change
    for (inst, pin), (old, new) in sorted(moves.items()):
        if inst.startswith(prefix):
            if inst not in taken:
                results["change"].append(f"{inst}/{pin} is moved, but the change takes no {inst}")
            continue
        counts["change"] += 1
        if inst not in layout.components:
            results["change"].append(f"{inst} is not in the layout")
        elif layout.net_of.get((inst, pin)) != new:
            results["change"].append(f"{inst}/{pin} is on {layout.net_of.get((inst, pin)) or 'no net'}, not on {new}")
    for name in sorted(taken):
        if name not in layout.components:
            results["change"].append(f"the change takes {name}, which is not in the layout")

    # Holds
    if holds is not None:
        for group, cells in sorted(groups.items()):
            for name in sorted(cells.values()):
                counts["holds"] += 1
                if name not in holds["instance"]:
                    results["holds"].append(f"{name} is not held")
        for (group, tie), net in sorted(tie_nets.items()):
            counts["holds"] += 1
            if net is None or net not in holds["net"]:
                results["holds"].append(f"the {tie} net of group {group} ({net or 'none'}) is not held")

    # Reach over every row
    centres = {}
    for group, cells in groups.items():
        boxes = []
        for name in cells.values():
            place = layout.components[name]["place"]
            if place is None:
                continue
            width, height = lef["masters"][layout.master(name)]["size"]
            x, y = place[0], place[1]
            boxes.append((x, y, x + round(width * layout.dbu), y + round(height * layout.dbu)))
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    row_height = round(lef["masters"][layout.master(next(iter(next(iter(groups.values())).values())))]["size"][1]
                       * layout.dbu) if groups else 0
    step = round(SAMPLE_UM * layout.dbu)
    limit = reach_um * layout.dbu - row_height / 2 - step / 2
    worst = (0, None)
    outside = 0
    points = 0
    for x0, y0, x1 in layout.rows:
        cy = y0 + row_height / 2
        xs = list(range(x0, x1, step)) + [x1]
        for x in xs:
            points += 1
            distance = min((abs(x - cx) + abs(cy - gy) for cx, gy in centres.values()), default=float("inf"))
            if distance > worst[0]:
                worst = (distance, (x, cy))
            if distance > limit:
                outside += 1
    counts["reach"] = points
    if outside:
        x, y = worst[1]
        results["reach"].append(f"{outside} of {points} row points lie beyond {reach_um:g} um, the worst "
                                f"{(worst[0] + row_height / 2 + step / 2) / layout.dbu:.2f} um from a centre at "
                                f"({x / layout.dbu:.3f}, {y / layout.dbu:.3f}) um")

    # FIXED
    for group, cells in sorted(groups.items()):
        for name in sorted(cells.values()):
            counts["fixed"] += 1
            if layout.components[name]["status"] != "FIXED":
                results["fixed"].append(f"{name} is {layout.components[name]['status']}")

    summary = {
        "groups": f"{counts['groups']} groups of {len(plan)} cells",
        "gates": (f"{counts['gates']} {'unused ' if taken else ''}spare gates, inputs on their group's ties "
                  f"and outputs open"),
        "flops": (f"{counts['flops']} {'unused ' if taken else ''}spare flops, D tied low, SE on scan_en, clock on "
                  f"{'the clock port net before the tree' if placed else 'a leaf of clk'}, output to the next scan input"),
        "ties": f"{counts['ties']} tie cells, each with a load",
        "reach": (f"{counts['reach']} row points, the worst "
                  f"{(worst[0] + row_height / 2 + step / 2) / layout.dbu:.2f} um from a group's centre "
                  f"with half a row and a step, limit {reach_um:g} um"),
        "fixed": f"{counts['fixed']} spare cells FIXED",
        "change": (f"{len(taken)} spare cells taken by the change, {counts['change']} pins as its record "
                   f"says, {len([m for m in moves if not m[0].startswith(prefix)])} pins of other cells moved"),
        "holds": f"{counts['holds']} spare cells and tie nets held",
    }
    return results, summary, groups, tie_nets, flops, centres


def trace_back(layout, net):
    """The port or cell pin that drives net, walking back through buffers and
    inverters, and the number of inverters passed."""
    inversions = 0
    for _ in range(256):
        if net is None:
            return None, inversions
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            return driver, inversions
        master = layout.master(driver[0])
        if not (is_buffer(master) or is_inverter(master)):
            return driver, inversions
        inversions += is_inverter(master)
        net = layout.net_of.get((driver[0], "A"))
    return None, inversions


def trace_clock(layout, net):
    """The clock's source walking back through buffers, inverters and clock gates, and the gates passed."""
    gates = []
    for _ in range(64):
        if net is None:
            return None, gates
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            return driver, gates
        master = layout.master(driver[0])
        if is_gate(master):
            gates.append(driver[0])
            net = layout.net_of.get((driver[0], "CLK"))
        elif is_buffer(master) or is_inverter(master):
            net = layout.net_of.get((driver[0], "A"))
        else:
            return driver, gates
    return None, gates


def trace_forward(layout, net):
    """The ends that net reaches through buffers and inverters, which repair
    puts on a chain link, or None if an end is unreadable."""
    ends = []
    pending = [net]
    for _ in range(10000):
        if not pending:
            return ends
        current = pending.pop()
        for inst, pin in layout.loads(current):
            if inst != "PIN" and (is_buffer(layout.master(inst)) or is_inverter(layout.master(inst))):
                outputs = [p for p, data in layout.lef["masters"][layout.master(inst)]["pins"].items()
                           if data["direction"] == "OUTPUT"]
                following = layout.net_of.get((inst, outputs[0])) if outputs else None
                if following is None:
                    return None
                pending.append(following)
            else:
                ends.append((inst, pin))
    return None


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
def write_map(path, source, layout, groups, tie_nets, flops, centres, settings, taken=()):
    tie_low, tie_high = settings["spare_tie_low"], settings["spare_tie_high"]
    high_gates = set(settings["spare_high_gates"].split())
    lines = [
        f"# Spare map of {source}",
        f"# Generated by scripts/check_spares.py (make {'mr' if taken else 'sp'}-spare-map); do not edit.",
        "# Places are the lower left corners in um; centre is the group's; nets are those",
        "# of the layout; for a flop, gate names the clock gate ahead of its leaf, '-' none."
        + ("\n# A cell that the change takes lists every signal pin with its net." if taken else ""),
        f"{'group':<6} {'centre':<17} {'cell':<30} {'master':<22} {'x':>8} {'y':>8} {'orient':<6} nets",
    ]
    for group in sorted(groups, key=int):
        cx, cy = centres.get(group, (0, 0))
        centre = f"({cx / layout.dbu:.2f},{cy / layout.dbu:.2f})"
        for cell, name in sorted(groups[group].items(), key=lambda item: layout.components[item[1]]["place"] or (0, 0)):
            component = layout.components[name]
            x, y, orient = component["place"] or (0, 0, "-")
            master = component["master"]
            if name in taken:
                pins = [f"{pin} {layout.net_of.get((name, pin), 'open')}"
                        for pin, data in sorted(layout.lef["masters"][master]["pins"].items())
                        if data["use"] in ("SIGNAL", "CLOCK")]
                gate = f", gate {flops[name]['gate'] or '-'}" if name in flops else ""
                nets = "taken: " + ", ".join(pins) + gate
            elif name in flops:
                flop = flops[name]
                nets = (f"D {flop['data']}, SE {flop['enable']}, CLK {flop['clock']}, "
                        f"gate {flop['gate'] or '-'}")
            elif cell in (tie_low, tie_high):
                nets = f"drives {tie_nets.get((group, cell))}"
            else:
                nets = f"inputs on {tie_nets.get((group, tie_high if cell in high_gates else tie_low))}, output open"
            lines.append(f"{group:<6} {centre:<17} {name:<30} {master:<22} {x / layout.dbu:8.3f} {y / layout.dbu:8.3f} "
                         f"{orient:<6} {nets}")
    open(path, "w").write("\n".join(lines) + "\n")


def classes(change_path, holds_path):
    names = ["groups", "gates", "flops", "ties", "reach", "fixed"]
    if change_path:
        names.append("change")
    if holds_path:
        names.append("holds")
    return names


def main(argv):
    map_path = None
    change_path = holds_path = None
    for option in ("--change", "--holds"):
        if option in argv:
            at = argv.index(option)
            if option == "--change":
                change_path = argv[at + 1]
            else:
                holds_path = argv[at + 1]
            argv = argv[:at] + argv[at + 2:]
    placed = "--placed" in argv
    argv = [arg for arg in argv if arg != "--placed"]
    if "--map" in argv:
        at = argv.index("--map")
        map_path = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 4:
        print(__doc__)
        return 2
    def_path, settings_path, lefs = argv[1], argv[2], argv[3:]
    try:
        settings = read_settings(settings_path)
        layout = Layout(def_path, read_lefs(lefs))
        change = read_change(change_path) if change_path else None
        holds = read_holds(holds_path) if holds_path else None
        results, summary, groups, tie_nets, flops, centres = check(layout, settings, placed, change, holds)
    except (Unreadable, KeyError) as error:
        for name in classes(change_path, holds_path):
            print(f"spares_{name}: FAIL cannot check: {error}")
        return 2
    status = 0
    for name in classes(change_path, holds_path):
        misses = results[name]
        if misses:
            status = 1
            print(f"spares_{name}: FAIL {len(misses)} misses: {'; '.join(misses[:4])}"
                  f"{' and more' if len(misses) > 4 else ''} ({def_path})")
        else:
            print(f"spares_{name}: PASS {summary[name]} ({def_path})")
    if map_path:
        write_map(map_path, def_path, layout, groups, tie_nets, flops, centres, settings,
                  change[0] if change else ())
        print(f"spares: map of {sum(len(cells) for cells in groups.values())} cells written to {map_path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
