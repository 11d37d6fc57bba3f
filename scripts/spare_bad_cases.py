#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_bad_cases.py  Bad layouts for the spare check
# ----------------------------------------------------------------------------
"""Usage: spare_bad_cases.py DEF SETTINGS OUT_DIR [--change RECORD]

Writes two copies of the layout DEF into OUT_DIR, each with one fault that
scripts/check_spares.py must find:

  missing_cell.def  the first group's XOR gate taken out, component and pins
  live_input.def    the first group's first NAND gate's input A moved from
                    its tie net onto the first net of the design that no
                    spare cell is on

With --change, on a layout that a change has taken spare cells of, it
writes two others in their place:

  taken_pin_on_tie.def      the first input that the change moves on a taken
                            spare gate put back on its group's TIELO
  unused_pin_on_change.def  an unused NOR gate's input A, in a group that
                            the change takes cells of, moved from its tie
                            onto the first net that the change adds

Exits 2 when the layout lacks what a case needs.
"""

import re
import sys


def settings_of(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def move_pin(text, pin, net):
    """The DEF with the connection pin taken off its net and put on net."""
    if f" {pin}" not in text:
        raise LookupError(f"no pin {pin}")
    text = text.replace(f" {pin}", "", 1)
    nets_at = text.index("\nNETS ")
    match = re.search(rf"^    - {re.escape(net)} ", text[nets_at:], re.M)
    if not match:
        raise LookupError(f"no net {net}")
    at = nets_at + match.end()
    return text[:at] + pin + " " + text[at:]


def change_cases(def_path, prefix, record, out_dir):
    text = open(def_path).read()
    taken, moves, added = set(), [], []
    for line in open(record):
        if line.startswith("cell taken "):
            taken.add(line.split()[2])
        elif line.startswith("pin moved "):
            match = re.match(r"pin moved (\S+)/(\w+) (\S+) -> (\S+)$", line.strip())
            moves.append(match.groups())
        elif line.startswith("net added "):
            added.append(line.split()[2])
    try:
        inst, pin, old, new = next(m for m in moves if m[0] in taken and "_flop_" not in m[0]
                                   and m[2].endswith("_low") and not m[1].startswith("Y"))
        group = re.match(rf"{re.escape(prefix)}(\d+)_", inst).group(1)
        open(f"{out_dir}/taken_pin_on_tie.def", "w").write(
            move_pin(text, f"( {inst} {pin} )", f"{prefix}{group}_low"))
        groups = sorted({re.match(rf"{re.escape(prefix)}(\d+)_", name).group(1) for name in taken})
        unused = next(f"{prefix}{g}_nor_{k}" for g in groups for k in (0, 1) if f"{prefix}{g}_nor_{k}" not in taken)
        unused_group = re.match(rf"{re.escape(prefix)}(\d+)_", unused).group(1)
        moved = move_pin(text, f"( {unused} A )", added[0])
        open(f"{out_dir}/unused_pin_on_change.def", "w").write(moved)
    except (LookupError, StopIteration, AttributeError) as error:
        print(f"spare_bad_cases: the change's cases cannot be made: {error or 'no pin to move'}")
        return 2
    print(f"spare_bad_cases: wrote taken_pin_on_tie.def ({inst}/{pin} back on {prefix}{group}_low) and "
          f"unused_pin_on_change.def ({unused}/A on {added[0]}) in {out_dir}")
    return 0


def main(argv):
    if "--change" in argv:
        at = argv.index("--change")
        record = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
        if len(argv) != 4:
            print(__doc__)
            return 2
        return change_cases(argv[1], settings_of(argv[2])["spare_prefix"], record, argv[3])
    if len(argv) != 4:
        print(__doc__)
        return 2
    def_path, settings_path, out_dir = argv[1:]
    text = open(def_path).read()
    prefix = settings_of(settings_path)["spare_prefix"]
    first = re.search(rf"^\s*- ({re.escape(prefix)}(\d+))_\w+ ", text, re.M)
    if not first:
        print(f"spare_bad_cases: {def_path} has no spare cell")
        return 2
    group = first.group(1)

    # A group missing a cell
    victim = f"{group}_xor_0"
    component = re.compile(rf"^\s*- {re.escape(victim)} .*?;\n", re.M | re.S)
    missing, found = component.subn("", text, count=1)
    if not found:
        print(f"spare_bad_cases: no component {victim}")
        return 2
    count = re.search(r"^COMPONENTS (\d+) ;", missing, re.M)
    missing = missing.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    missing = re.sub(rf" \( {re.escape(victim)} \w+ \)", "", missing)
    open(f"{out_dir}/missing_cell.def", "w").write(missing)

    # A spare gate input on a live net
    pin = f"( {group}_nand_0 A )"
    if pin not in text:
        print(f"spare_bad_cases: no pin {pin}")
        return 2
    live = text.replace(f" {pin}", "", 1)
    nets_at = live.index("\nNETS ")
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \) )+)", live[nets_at:], re.M):
        if prefix not in match.group(0) and "( PIN " not in match.group(2):
            at = nets_at + match.end(2)
            live = live[:at] + pin + " " + live[at:]
            break
    else:
        print("spare_bad_cases: no live net found")
        return 2
    open(f"{out_dir}/live_input.def", "w").write(live)
    print(f"spare_bad_cases: wrote missing_cell.def (no {victim}) and live_input.def ({pin} on a live net) in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
