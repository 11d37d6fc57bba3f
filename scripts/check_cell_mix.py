#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cell_mix.py  SLVT share and utilisation of a layout
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

from layout_reader import DefReader, Unreadable, is_fill, is_macro, is_tap, read_lefs

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
SLVT_LIMIT_PCT      = 32.0
UTILISATION_PLAN    = 52.0
THRESHOLD_SUFFIXES  = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def threshold_of(master_name):
    for suffix, threshold in THRESHOLD_SUFFIXES.items():
        if master_name.endswith(suffix):
            return threshold
    raise Unreadable(f"master {master_name} names no threshold")


# ----------------------------------------------------------------------------
# SLVT share of the logic cells
# ----------------------------------------------------------------------------
# Fill, decap and tap cells carry no logic and would dilute the share, so
# they are left out, as are the macros, which have no threshold.
def slvt_share(layout):
    counts = Counter()
    for component in layout.components.values():
        master = layout.lef["masters"][component["master"]]
        if is_fill(master) or is_tap(master) or is_macro(master):
            continue
        counts[threshold_of(component["master"])] += 1
    total = sum(counts.values())
    if not total:
        raise Unreadable("the layout holds no standard cells")
    share = 100 * counts["SLVT"] / total
    mix = ", ".join(f"{threshold} {100 * counts[threshold] / total:.1f}%" for threshold in ("LVT", "RVT"))
    return share > SLVT_LIMIT_PCT, (f"{share:.1f}% of {total} logic cells are SLVT, limit {SLVT_LIMIT_PCT:.0f}% "
                                    f"({mix}; fill, decap, tap cells and macros not counted)")


# ----------------------------------------------------------------------------
# Utilisation of the core
# ----------------------------------------------------------------------------
def utilisation(layout):
    x1, y1, x2, y2 = layout.core()
    core_um2 = (x2 - x1) * (y2 - y1) / layout.dbu ** 2
    area = Counter()
    for component in layout.components.values():
        master = layout.lef["masters"][component["master"]]
        if is_fill(master):
            continue
        width, height = master["size"]
        area["macros" if is_macro(master) else "taps" if is_tap(master) else "cells"] += width * height
    share = 100 * sum(area.values()) / core_um2
    return (f"{share:.2f}% of the {core_um2:.0f} um2 core, floorplan target {UTILISATION_PLAN:.0f}%, "
            f"not held ({area['cells']:.0f} um2 cells, {area['taps']:.0f} um2 taps, "
            f"{area['macros']:.0f} um2 macros; fill and decap not counted)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilisation of a DEF.")
    parser.add_argument("definition", help="placed or routed DEF")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then cell and macro LEFs")
    arguments = parser.parse_args()

    try:
        layout = DefReader(arguments.definition, read_lefs(arguments.lefs), wiring=False)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"slvt_share: FAIL cannot check {arguments.definition}: {error}")
        print(f"utilisation: FAIL cannot measure {arguments.definition}: {error}")
        return 2

    status = 0
    try:
        failed, figure = slvt_share(layout)
        print(f"slvt_share: {'FAIL' if failed else 'PASS'} {figure}")
        status = 1 if failed else 0
    except (Unreadable, KeyError) as error:
        print(f"slvt_share: FAIL cannot check: {error}")
        status = 2

    # Utilisation is reported against the plan and not held, since the
    # floorplan check holds placement to it. It fails only when unmeasured.
    try:
        print(f"utilisation: REPORT {utilisation(layout)}")
    except (Unreadable, KeyError, TypeError) as error:
        print(f"utilisation: FAIL cannot measure: {error}")
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
