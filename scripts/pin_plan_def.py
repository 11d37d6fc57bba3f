#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_plan_def.py  Outline, pins and cells of a layout, without its wires
# ----------------------------------------------------------------------------
"""Usage: pin_plan_def.py DEF OUT_DEF [--drop-master MASTER...]

Writes the DEF without its nets, special nets, blockages and vias, and
without the components of the masters named, so that a design with other
macros can read its ports and pin order.
"""

import re
import sys

DROPPED = ("NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "FILLS", "NONDEFAULTRULES")


def main(arguments):
    masters = []
    if "--drop-master" in arguments:
        at = arguments.index("--drop-master")
        arguments, masters = arguments[:at], arguments[at + 1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    source, target = arguments
    kept = []
    dropping = None
    pins = 0
    components = None
    removed = 0
    with open(source) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                components = len(kept)
            if components is not None and words[:1] == ["-"] and len(words) > 2 and words[2] in masters:
                removed += 1
                if not line.rstrip().endswith(";"):
                    sys.exit(f"pin_plan_def: component {words[1]} of {source} spans lines")
                continue
            if dropping is None and words and words[0] in DROPPED and len(words) > 1:
                dropping = words[0]
                continue
            if dropping is not None:
                if words[:2] == ["END", dropping]:
                    dropping = None
                continue
            if words[:1] == ["PINS"]:
                pins = int(words[1])
            kept.append(line)
    if dropping is not None:
        sys.exit(f"pin_plan_def: {source} ends inside {dropping}")
    if components is None:
        sys.exit(f"pin_plan_def: {source} has no COMPONENTS")
    count = int(kept[components].split()[1])
    kept[components] = re.sub(r"\d+", str(count - removed), kept[components], count=1)
    if pins == 0 or not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"pin_plan_def: {source} has no PINS or no DIEAREA")
    with open(target, "w") as out:
        out.writelines(kept)
    print(f"pin_plan_def: wrote {target}, {pins} pins, {count - removed} components, {removed} of {' '.join(masters) or 'no master'} dropped")


if __name__ == "__main__":
    main(sys.argv[1:])
