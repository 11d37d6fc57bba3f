#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# work_list_table.py  The grade's work list by class, before and after
# ----------------------------------------------------------------------------
"""Summarise the endpoints of a work list by class as an RST table.

    work_list_table.py BEFORE.tsv [AFTER.tsv] [--shift PS]

BEFORE.tsv and AFTER.tsv are written by scripts/work_list.tcl. Every endpoint
of BEFORE is a work item; its slack in AFTER is looked up by endpoint name.
--shift adds PS to BEFORE's slack for the column of the earlier period (91
for release 1.0's 1,000 ps against the grade's 909 ps). An endpoint that
AFTER lacks, or a line that can't be read, is an error: AFTER must be
written with a bound wide enough to hold every work item.
"""

import sys

CLASSES = [
    ("statistics bypass registers", lambda e, s: e.startswith("u_statistics.") and "_last[" in e),
    ("statistics counter write data", lambda e, s: e.startswith("u_statistics.u_") and "/wdata_in" in e),
    ("statistics, other", lambda e, s: e.startswith("u_statistics.")),
    ("ready inputs into the output FIFOs", lambda e, s: s.endswith("_ready") and e.startswith("u_action_dispatch.")),
    ("scan outputs in func", lambda e, s: e.startswith("scan_out")),
    ("intake write stage and discard counts", lambda e, s: e.startswith("u_intake.")),
    ("APB register reads", lambda e, s: e.startswith("u_apb_registers.")),
    ("record store", lambda e, s: e.startswith("u_record_store.")),
    ("head select and release arbiter", lambda e, s: e.startswith("u_reorder_tracker.")),
    ("other", lambda e, s: True),
]


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"work_list_table: {path}:{number}: unread line")
            try:
                slack = float(fields[0])
            except ValueError:
                raise SystemExit(f"work_list_table: {path}:{number}: no slack")
            rows[fields[1]] = (slack, fields[2])
    return rows


def main(arguments):
    shift = 0.0
    if "--shift" in arguments:
        at = arguments.index("--shift")
        shift = float(arguments[at + 1])
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) not in (1, 2):
        raise SystemExit(__doc__)
    before = read(arguments[0])
    after = read(arguments[1]) if len(arguments) == 2 else None
    groups = {name: [] for name, _ in CLASSES}
    for endpoint, (slack, start) in before.items():
        for name, test in CLASSES:
            if test(endpoint, start):
                groups[name].append(endpoint)
                break
    header = ["Class", "Endpoints", "Worst before", "Worst at 909 ps"]
    if after is not None:
        header += ["Worst after", "Endpoints under 0 after"]
    lines = []
    for name, _ in CLASSES:
        endpoints = groups[name]
        if not endpoints:
            continue
        worst = min(before[e][0] for e in endpoints)
        row = [name, str(len(endpoints)), f"{worst + shift:+.1f}", f"{worst:+.1f}"]
        if after is not None:
            missing = [e for e in endpoints if e not in after]
            if missing:
                raise SystemExit(f"work_list_table: {len(missing)} work items missing after, such as {missing[0]}")
            worst_after = min(after[e][0] for e in endpoints)
            row += [f"{worst_after:+.1f}", str(sum(1 for e in endpoints if after[e][0] < 0))]
        lines.append(row)
    widths = [max(len(header[i]), *(len(row[i]) for row in lines)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
