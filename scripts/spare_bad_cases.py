#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_bad_cases.py  Two bad layouts for the spare check (release 1.4)
# ----------------------------------------------------------------------------
"""Usage: spare_bad_cases.py DEF SETTINGS OUT_DIR

Writes two copies of the layout DEF into OUT_DIR, each with one fault that
scripts/check_spares.py must find:

  missing_cell.def  the first group's XOR gate taken out, component and pins
  live_input.def    the first group's first NAND gate's input A moved from
                    its tie net onto the first net of the design that no
                    spare cell is on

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


def main(argv):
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
