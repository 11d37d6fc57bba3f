#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_clock_table.py  Macro clock pin power of two levels
# ----------------------------------------------------------------------------

import argparse
import math
import sys

HEADER        = ["instance", "cell", "clock_pin", "clock_pin_mw", "energy_pj", "toggle_share", "enable_pin",
                 "enable_duty", "internal_mw"]
TOLERANCE_MW  = 0.001


class Unreadable(Exception):
    pass


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{line}: '{text}' is not finite")
    return value


# ----------------------------------------------------------------------------
# One report of scripts/macro_clock_power.tcl
# ----------------------------------------------------------------------------
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    lines = [(number, line) for number, line in enumerate(lines, 1) if line and not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != HEADER:
        raise Unreadable(f"{path}: the header is not {' '.join(HEADER)}")
    pins = {}
    total = None
    for line, text in lines[1:]:
        fields = text.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path}:{line}: {len(fields)} fields, not {len(HEADER)}")
        if fields[0] == "total":
            total = (number(fields[3], path, line), number(fields[8], path, line), int(number(fields[2], path, line)))
            continue
        key = (fields[0], fields[2])
        if key in pins:
            raise Unreadable(f"{path}:{line}: {fields[0]} {fields[2]} listed twice")
        pins[key] = {"cell": fields[1], "power": number(fields[3], path, line),
                     "share": number(fields[5], path, line), "enable": fields[6],
                     "duty": number(fields[7], path, line)}
    if total is None:
        raise Unreadable(f"{path}: no total line")
    if total[2] != len(pins):
        raise Unreadable(f"{path}: the total counts {total[2]} pins, the report lists {len(pins)}")
    listed = sum(pin["power"] for pin in pins.values())
    if abs(listed - total[0]) > TOLERANCE_MW * len(pins):
        raise Unreadable(f"{path}: the pins sum to {listed:.4f} mW, the total line gives {total[0]:.4f} mW")
    return pins, total


def simple_table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    body = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def report_argument(text):
    label, separator, path = text.partition(":")
    if not separator or not label or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not LABEL:REPORT")
    return label, path


def main():
    parser = argparse.ArgumentParser(description="Macro clock pin power of two levels side by side")
    parser.add_argument("before", type=report_argument, help="LABEL:REPORT")
    parser.add_argument("after", type=report_argument, help="LABEL:REPORT")
    arguments = parser.parse_args()

    try:
        before, before_total = read_report(arguments.before[1])
        after, after_total = read_report(arguments.after[1])
    except Unreadable as error:
        print(f"macro_clock_table: FAIL {error}", file=sys.stderr)
        return 1
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        print(f"macro_clock_table: FAIL the reports list different clock pins, such as {' '.join(only[0])}",
              file=sys.stderr)
        return 1

    first, second = arguments.before[0], arguments.after[0]
    rows = [["Macro", "Pin", "Enable", f"{first}, mW", f"{first}, toggles", f"{first}, duty",
             f"{second}, mW", f"{second}, toggles", f"{second}, duty", "Change, mW"]]
    for key in sorted(before):
        old, new = before[key], after[key]
        rows.append([key[0], key[1], old["enable"],
                     f"{old['power']:.3f}", f"{100 * old['share']:.1f}%", f"{100 * old['duty']:.1f}%",
                     f"{new['power']:.3f}", f"{100 * new['share']:.1f}%", f"{100 * new['duty']:.1f}%",
                     f"{new['power'] - old['power']:+.3f}"])
    rows.append([f"{len(before)} clock pins", "", "", f"{before_total[0]:.3f}", "", "",
                 f"{after_total[0]:.3f}", "", "", f"{after_total[0] - before_total[0]:+.3f}"])
    print("\n".join(simple_table(rows)))
    print()
    print(f"Macro internal power: {before_total[1]:.3f} mW at {first}, {after_total[1]:.3f} mW at {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
