#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py  Scan chain lengths and a shift through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

from layout_reader import Unreadable, read_lefs

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
CHAIN_COUNT      = 32
CHAIN_LIMIT      = 400
SCAN_FLOPS       = ("SDFH", "SDFL")
BUFFERS          = ("BUF", "HB")
INVERTERS        = ("INV", "CKINV")
SIMULATION_LIMIT = 900          # seconds


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    """A net or instance name without Verilog's escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    """Instances of a flat netlist, and the driver of each net."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances, drivers, aliases = {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise Unreadable(f"cannot read '{statement[:80]}'")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"cannot read '{statement[:80]}'")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master not in masters:
            raise Unreadable(f"master {master} of {name} is in no LEF given")
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net and masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = name
    return instances, drivers, aliases


def trace_chain(index, instances, drivers, aliases):
    """Flops and inversions from scan_out back to scan_in, or a reason it breaks."""
    net = f"scan_out[{index}]"
    flops, inversions, visited = [], 0, set()
    while net != f"scan_in[{index}]":
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, 0, f"chain {index} stops at net {net}, which no cell drives"
        name = drivers[net]
        if name in visited:
            return None, 0, f"chain {index} loops at {name}"
        visited.add(name)
        master, pins = instances[name]
        if master.startswith(SCAN_FLOPS):
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif master.startswith(BUFFERS):
            net = pins.get("A")
        elif master.startswith(INVERTERS):
            inversions += 1
            net = pins.get("A")
        else:
            return None, 0, f"chain {index} passes through {name} ({master})"
        if not net:
            return None, 0, f"chain {index} has an unconnected input at {name}"
    return flops, inversions % 2, None


def read_record(path):
    record = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words and words[0].isdigit():
            record[int(words[0])] = (int(words[2]), int(words[3]))
    if not record:
        raise Unreadable(f"{path} lists no chains")
    return record


def check_chains(instances, drivers, aliases, record):
    misses = []
    traced = {}
    for index in range(CHAIN_COUNT):
        flops, parity, broken = trace_chain(index, instances, drivers, aliases)
        if broken:
            misses.append(broken)
            continue
        traced[index] = (len(flops), parity, flops)
        if len(flops) > CHAIN_LIMIT:
            misses.append(f"chain {index} holds {len(flops)} flops")
        if record.get(index, (None, None)) != (len(flops), parity):
            misses.append(f"chain {index} holds {len(flops)} flops with parity {parity}, "
                          f"the record says {record.get(index)}")
    if set(record) != set(range(CHAIN_COUNT)):
        misses.append(f"the record lists chains {sorted(set(record) ^ set(range(CHAIN_COUNT)))} wrongly")
    on_chains = {flop for length, parity, flops in traced.values() for flop in flops}
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith(SCAN_FLOPS)}
    if on_chains != scan_flops:
        misses.append(f"{len(scan_flops - on_chains)} scan flops are on no chain")
    lengths = [length for length, _, _ in traced.values()] or [0]
    figure = (f"{len(traced)} chains of {min(lengths)} to {max(lengths)} flops, limit {CHAIN_LIMIT} "
              f"({len(on_chains)} of {len(scan_flops)} scan flops on chains, lengths and parities against the record)")
    return misses, figure


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
def threshold_copies(models, work):
    """Cell models under the LVT and SLVT names of the kit's RVT models.

    The kit ships models of its RVT cells alone. The function is the same in
    every threshold, so copies with the other suffixes stand in for them."""
    copies = []
    for path in models:
        text = open(path).read()
        if "_ASAP7_75t_R" not in text:
            continue
        for suffix in ("L", "SL"):
            copy = os.path.join(work, os.path.basename(path).replace(".v", f"_{suffix}.v"))
            with open(copy, "w") as output:
                output.write(re.sub(r"(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text))
            copies.append(copy)
    return copies


def simulate(arguments, record):
    table = os.path.join(arguments.work, "chains.txt")
    with open(table, "w") as output:
        for index in range(CHAIN_COUNT):
            length, parity = record.get(index, (0, 0))
            output.write(f"{index} {length} {parity}\n")
    files = [arguments.testbench, arguments.netlist] + arguments.models + threshold_copies(arguments.models, arguments.work)
    command = shlex.split(arguments.simulator) + files + [f"+chains={table}"]
    log_path = os.path.join(arguments.work, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_LIMIT)
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return True, f"cannot simulate: {error}"
    text = open(log_path).read()
    chains = re.findall(r"scan_shift_tb: chain (\d+) length (\d+) parity (\d+) compared (\d+) "
                        r"mismatched (\d+) unknown (\d+)", text)
    if len(chains) != CHAIN_COUNT or "scan_shift_tb: done" not in text:
        return True, f"the simulation ended early with status {status}, see {log_path}"
    failed = [int(chain[0]) for chain in chains if int(chain[4]) or int(chain[5])]
    compared = sum(int(chain[3]) for chain in chains)
    wrong = sum(int(chain[4]) + int(chain[5]) for chain in chains)
    figure = (f"{CHAIN_COUNT - len(failed)} of {CHAIN_COUNT} chains return the pattern after their recorded "
              f"length and parity, {wrong} of {compared} bits wrong or unknown, limit 0")
    if failed:
        figure += f" (failing chains {' '.join(str(chain) for chain in failed[:8])}, see {log_path})"
    return bool(failed) or status != 0, figure


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, traced and shifted.")
    parser.add_argument("netlist", help="stitched or final netlist")
    parser.add_argument("record", help="chain record written at stitching (scan_chains.txt)")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs, for pin directions")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command up to its file arguments")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        record = read_record(arguments.record)
        instances, drivers, aliases = read_netlist(arguments.netlist, read_lefs(arguments.lefs)["masters"])
        misses, figure = check_chains(instances, drivers, aliases, record)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"scan_chains: FAIL cannot check: {error}")
        print(f"scan_shift: FAIL cannot check: {error}")
        return 2
    if misses:
        figure += f"; {len(misses)} miss{'es' if len(misses) > 1 else ''}, the first: {misses[0]}"
    print(f"scan_chains: {'FAIL' if misses else 'PASS'} {figure}")

    failed, shift_figure = simulate(arguments, record)
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} {shift_figure}")
    return 1 if misses or failed else 0


if __name__ == "__main__":
    sys.exit(main())
