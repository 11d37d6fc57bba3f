# ----------------------------------------------------------------------------
# correlate_model.py  Model against flat timing, port group by group
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# Group, direction, port names without the bit index
GROUPS = [
    ("completion in",  "input",  r"cmp[0-3]_(valid|data)"),
    ("completion out", "output", r"cmp[0-3]_ready"),
    ("free out",       "output", r"free_(valid|data)"),
    ("free_ready",     "input",  r"free_ready"),
    ("host out",       "output", r"host_(valid|data)"),
    ("host_ready",     "input",  r"host_ready"),
    ("tx out",         "output", r"tx_(valid|data)"),
    ("tx_ready",       "input",  r"tx_ready"),
    ("cpu out",        "output", r"cpu_(valid|data)"),
    ("cpu_ready",      "input",  r"cpu_ready"),
    ("APB in",         "input",  r"apb_(psel|penable|pwrite|paddr|pwdata)"),
    ("APB out",        "output", r"apb_(prdata|pready|pslverr)"),
    ("scan_in",        "input",  r"scan_in"),
    ("scan_en",        "input",  r"scan_en"),
    ("scan_out",       "output", r"scan_out"),
    ("resets",         "input",  r"rst_n|presetn"),
]

# Figure, its label, and whether the worst is the largest value
FIGURES = {
    "input":  [("setup", "setup requirement", True), ("hold", "hold requirement", True)],
    "output": [("output_max", "clock to output max", True), ("output_min", "clock to output min", False)],
}

# Clock insertion figures, their label, and whether the model must match.
# Behind the port driver the model's pin is a lumped load where the flat block
# has its wire, so those figures are shown and not judged.
INSERTION = [
    ("insertion_late",         "latest late arrival",           True),
    ("insertion_early",        "earliest early arrival",        True),
    ("insertion_mean",         "mean midway, early and late",   False),
    ("model_arc_late",         "model max clock tree arc",      False),
    ("driven_insertion_late",  "latest late, port driver",      False),
    ("driven_insertion_early", "earliest early, port driver",   False),
    ("driven_insertion_mean",  "mean midway, port driver",      False),
    ("driven_model_arc_late",  "model max arc, port driver",    False),
]


def read_figures(path):
    """Return {(port, figure): value or None} from one side's figures file."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        port, figure, value = fields
        if value == "none":
            figures[(port, figure)] = None
        else:
            try:
                figures[(port, figure)] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed value '{value}'")
            if not math.isfinite(figures[(port, figure)]):
                raise ValueError(f"{path}:{number}: value '{value}' is not finite")
    return figures


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, direction, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name, direction
    return None, None


def value_text(value):
    return "none" if value is None else f"{value:.2f}"


def compare_model(label, flat, model, limit):
    """Return the report lines and failure lines of one model."""
    lines = []
    failures = []

    ports = sorted({port for port, figure in flat} | {port for port, figure in model})
    members = {name: [] for name, _, _ in GROUPS}
    for port in ports:
        if port in ("clk", "pclk", "test_mode"):
            continue
        name, direction = group_of(port)
        if name is None:
            failures.append(f"{label}: port {port} belongs to no group")
            continue
        members[name].append(port)

    lines.append(f"{'Group':<16} {'Figure':<20} {'Ports':>5} {'Timed':>5} {'Model':>9} {'Flat':>9} {'Largest difference':>19}  Port")
    for name, direction, _ in GROUPS:
        if not members[name]:
            failures.append(f"{label}: {name} has no port")
            continue
        for figure, figure_label, worst_is_largest in FIGURES[direction]:
            pick = max if worst_is_largest else min
            model_values, flat_values = [], []
            largest, largest_port = None, ""
            for port in members[name]:
                key = (port, figure)
                if key not in flat or key not in model:
                    side = "flat" if key not in flat else "model"
                    failures.append(f"{label}: {name} {figure_label}: {port} has no figure on the {side} side")
                    continue
                model_value, flat_value = model[key], flat[key]
                if (model_value is None) != (flat_value is None):
                    timed_side = "model" if flat_value is None else "flat"
                    failures.append(f"{label}: {name} {figure_label}: {port} is timed on the {timed_side} side only")
                    continue
                if model_value is None:
                    continue
                model_values.append(model_value)
                flat_values.append(flat_value)
                difference = model_value - flat_value
                if largest is None or abs(difference) > abs(largest):
                    largest, largest_port = difference, port
            model_worst = pick(model_values) if model_values else None
            flat_worst = pick(flat_values) if flat_values else None
            difference_text = "untimed" if largest is None else f"{largest:+.2f}"
            lines.append(f"{name:<16} {figure_label:<20} {len(members[name]):>5} {len(flat_values):>5} {value_text(model_worst):>9} "
                         f"{value_text(flat_worst):>9} {difference_text:>19}  {largest_port}")
            if largest is not None and abs(largest) > limit:
                failures.append(f"{label}: {name} {figure_label}: {largest:+.2f} ps at {largest_port}, limit {limit:.1f} ps")

    lines.append("")
    lines.append(f"{'Clock clk':<32} {'Model':>9} {'Flat':>9} {'Difference':>11}")
    for figure, figure_label, must_match in INSERTION:
        key = ("clk", figure)
        if key not in flat or key not in model:
            failures.append(f"{label}: clk {figure_label} is missing")
            continue
        model_value, flat_value = model[key], flat[key]
        difference = None if model_value is None or flat_value is None else model_value - flat_value
        lines.append(f"{figure_label:<32} {value_text(model_value):>9} {value_text(flat_value):>9} "
                     f"{'' if difference is None else f'{difference:+.2f}':>11}")
        if must_match and difference is None:
            failures.append(f"{label}: clk {figure_label} has no value on one side")
        elif must_match and abs(difference) > limit:
            failures.append(f"{label}: clk {figure_label}: {difference:+.2f} ps, limit {limit:.1f} ps")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="folder of the figures files")
    parser.add_argument("--design", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("models", nargs="+", help="mode:corner")
    arguments = parser.parse_args()

    print("Timing models against the flat routed block with the SPEF, in ps. Both sides are")
    print("timed with ideal clocks at the ports, propagated, input and output delays of 0,")
    print("no driving cell, the constraints' port load and derates. Setup and hold are the")
    print("requirements at the input before and after the clock edge. Model and Flat give")
    print("the worst port of the group, and the largest difference is model minus flat.")

    all_failures = []
    for model_name in arguments.models:
        mode, _, corner = model_name.partition(":")
        label = f"{arguments.design}_{mode}_{corner}"
        print()
        print(label)
        print("=" * len(label))
        try:
            flat = read_figures(arguments.dir / f"{mode}_{corner}_flat.txt")
            model = read_figures(arguments.dir / f"{mode}_{corner}_model.txt")
        except (OSError, ValueError) as error:
            failure = f"{label}: cannot compare: {error}"
            print(failure)
            all_failures.append(failure)
            continue
        lines, failures = compare_model(label, flat, model, arguments.limit)
        print("\n".join(lines))
        all_failures.extend(failures)

    print()
    for failure in all_failures:
        print(f"model_correlation: FAIL {failure}")
    if all_failures:
        print(f"model_correlation: FAIL {len(all_failures)} findings over {len(arguments.models)} models, limit {arguments.limit:.1f} ps")
        return 1
    print(f"model_correlation: PASS {len(arguments.models)} models within {arguments.limit:.1f} ps of the flat block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
