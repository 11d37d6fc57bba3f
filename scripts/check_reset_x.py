#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_x.py  Four-state reset run of the RTL, judged from its log
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys

SIMULATION_LIMIT = 600          # seconds


def main():
    parser = argparse.ArgumentParser(description="Runs tests/reset_x_tb.sv and judges its log.")
    parser.add_argument("files", nargs="+", help="testbench, RTL and models")
    parser.add_argument("--simulator", required=True, help="four-state simulator command up to its files")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    command = shlex.split(arguments.simulator) + arguments.files
    try:
        with open(arguments.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_LIMIT).returncode
        text = open(arguments.log).read()
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"reset_x: FAIL cannot simulate: {error}")
        return 2

    summary = re.search(r"reset_x_tb: (\d+) core and (\d+) APB samples of the control outputs, (\d+) unknown", text)
    if summary is None:
        print(f"reset_x: FAIL the simulation exited {status} before its summary, see {arguments.log}")
        return 2
    core, apb, unknown = (int(value) for value in summary.groups())
    failed = unknown != 0 or status != 0 or core == 0 or apb == 0
    first = re.search(r"reset_x_tb: (\S+) unknown at (\d+) ps", text)
    figure = (f"{unknown} unknown of {core * 8 + apb * 2} samples of the ten control outputs through both "
              f"resets, the sweep and traffic, limit 0")
    if first:
        figure += f" (first {first.group(1)} at {int(first.group(2)) / 1000:.1f} ns)"
    elif status != 0:
        figure += f" (the simulation exited {status}, see {arguments.log})"
    print(f"reset_x: {'FAIL' if failed else 'PASS'} {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
