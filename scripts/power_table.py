#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py  Sign-off power by level, split by the kit's views
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits and names
# ----------------------------------------------------------------------------
TOLERANCE_MW   = 0.05
ROW_TOLERANCE  = 1e-6
HEADER         = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES        = ["power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw"]
MACRO_PREFIXES = ("fakeram", "fakeregfile")
COLUMNS        = ["Level", "Sign-off power_mw", "Allowance", "By the kit's views", "Macros", "Clock tree",
                  "Other logic", "Leakage"]


class Unreadable(Exception):
    pass


def is_macro(cell):
    return cell.startswith(MACRO_PREFIXES)


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------
def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no figures ({error})")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unreadable(f"{path}: no figure {name}")
        values[name] = float(value)
    return values


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    rows = {}
    with handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path}:1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Unreadable(f"{path}:{number}: a power that is not finite")
            parts = internal + switching + leakage
            if abs(total - parts) > ROW_TOLERANCE * max(abs(total), 1e-9):
                raise Unreadable(f"{path}:{number}: total_w {total} is not the sum of its parts {parts}")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], leakage, total)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Clock tree from the final DEF
# ----------------------------------------------------------------------------
# The nets that the tree stage builds carry USE CLOCK. A cell that passes the
# clock on sits on such nets with two pins, its input and its output: the
# tree's buffers, inverters and clock gates. Registers and macros sit on
# them with their clock pins alone, and the counter macros with two, so the
# macros are taken out before this rule. On every level so far the rule
# gives sign-off's clock_power_mw exactly, and the sum is held to it.
def clock_tree_instances(folder):
    path = folder / "layout" / "final.def"
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    pins = {}
    clock_nets = 0
    in_nets = ended = False
    statement = None
    with handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                ended = statement is None
                break
            text = line.strip()
            if text.startswith("- "):
                statement = {"connections": [], "clock": False, "options": False}
            if statement is None:
                raise Unreadable(f"{path}: net text before the first net: '{text[:60]}'")
            head = text
            if not statement["options"]:
                plus = text.find("+ ")
                if plus >= 0:
                    head = text[:plus]
                    statement["options"] = True
                statement["connections"] += re.findall(r"\( (\S+) (\S+) \)", head)
            if "+ USE CLOCK" in text:
                statement["clock"] = True
            if text.endswith(";"):
                if statement["clock"]:
                    clock_nets += 1
                    for instance, pin in statement["connections"]:
                        if instance != "PIN":
                            pins.setdefault(instance.replace("\\", ""), set()).add(pin)
                statement = None
    if not in_nets or not ended:
        raise Unreadable(f"{path}: no whole NETS section")
    if not clock_nets:
        raise Unreadable(f"{path}: no net with USE CLOCK")
    return {instance for instance, names in pins.items() if len(names) >= 2}


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def measure(label, folder, allowance_mw):
    figures = read_figures(folder)
    rows = read_instances(folder)
    tree = clock_tree_instances(folder)
    missing = sorted(instance for instance in tree if instance not in rows)
    if missing:
        raise Unreadable(f"{len(missing)} clock tree instances of the DEF are not in instances.tsv, "
                         f"such as {missing[0]}")
    views = macros = clock = leakage = 0.0
    for instance, (cell, leak, total) in rows.items():
        views += total
        leakage += leak
        if is_macro(cell):
            macros += total
        elif instance in tree:
            clock += total
    level = {"label": label, "power_mw": figures["power_mw"], "allowance_mw": allowance_mw,
             "views_mw": views * 1e3, "macros_mw": macros * 1e3, "clock_mw": clock * 1e3,
             "other_mw": (views - macros - clock) * 1e3, "leakage_mw": leakage * 1e3}
    # Sign-off adds the allowance to power_mw and macro_power_mw alone.
    failures = []
    for name, measured, stated in (
            ("the instances", level["views_mw"], figures["power_mw"] - allowance_mw),
            ("the macros", level["macros_mw"], figures["macro_power_mw"] - allowance_mw),
            ("the clock tree", level["clock_mw"], figures["clock_power_mw"]),
            ("the leakage", level["leakage_mw"], figures["leakage_power_mw"])):
        if abs(measured - stated) > TOLERANCE_MW:
            failures.append(f"{name} sum to {measured:.3f} mW by the kit's views, sign-off's figure gives "
                            f"{stated:.3f} mW, more than {TOLERANCE_MW} mW apart")
    return level, failures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def cells(level):
    return [level["label"]] + [f"{level[key]:.2f}" for key in
                               ("power_mw", "allowance_mw", "views_mw", "macros_mw", "clock_mw", "other_mw",
                                "leakage_mw")]


def simple_table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def plain_table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.rjust(width) if index else cell.ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))) for row in rows]


def level_argument(text):
    parts = text.split(":")
    if len(parts) != 3:
        raise argparse.ArgumentTypeError(f"'{text}' is not LABEL:FOLDER:ALLOWANCE_MW")
    try:
        allowance = float(parts[2])
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{parts[2]}' is not an allowance in mW")
    return parts[0], Path(parts[1]), allowance


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by level, split by the kit's views")
    parser.add_argument("--level", type=level_argument, action="append", required=True,
                        help="LABEL:FOLDER:ALLOWANCE_MW, one for each level")
    parser.add_argument("--format", choices=["plain", "simple", "list-table"], default="plain")
    parser.add_argument("--by-figure", action="store_true", help="one row for each figure, one column for each level")
    arguments = parser.parse_args()

    levels = []
    status = 0
    for label, folder, allowance in arguments.level:
        try:
            level, failures = measure(label, folder, allowance)
        except Unreadable as error:
            print(f"power_table: FAIL {label}: cannot measure: {error}", file=sys.stderr)
            status = 1
            continue
        for failure in failures:
            print(f"power_table: FAIL {label}: {failure}", file=sys.stderr)
        if failures:
            status = 1
            continue
        print(f"power_table: PASS {label}: the instances sum to {level['views_mw']:.3f} mW, "
              f"{level['power_mw']:.3f} less {allowance:g} mW", file=sys.stderr)
        levels.append(level)
    if status:
        return status

    rows = [COLUMNS] + [cells(level) for level in levels]
    if arguments.by_figure:
        rows = [list(column) for column in zip(*rows)]
        rows[0][0] = "Figure, mW"
    else:
        rows[0] = [rows[0][0]] + [f"{name}, mW" for name in rows[0][1:]]
    table = {"plain": plain_table, "simple": simple_table, "list-table": list_table}[arguments.format](rows)
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
