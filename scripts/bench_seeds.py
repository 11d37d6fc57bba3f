#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_seeds.py  Every bench run over several seeds, traces against the model
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BUILD_LIMIT = 900               # seconds
RUN_LIMIT   = 120
CHECK_LIMIT = 120

# Verdict Engine Verification, section 3: the bench does not see which of
# several copies offered in one cycle the intake granted first.
UNCHECKED_RUNS = ("test=duplicates",)


class Failed(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        files = design["files"]
        bench = design["bench"]
        period = float(design["clocks"][0]["period_ns"])
        entries = bench["plusargs"]
        sources = files + bench["files"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Failed(f"cannot read the design file {path}: {error}")
    if not entries:
        raise Failed(f"{path} lists no bench runs")
    for entry in entries:
        if "+seed=" in entry:
            raise Failed(f"the run '{entry}' sets its own seed")
    return sources, entries, f"{period:g}"


def build(simulator, sources, folder, binary):
    folder.mkdir(parents=True)
    command = shlex.split(simulator) + [str(Path(source).resolve()) for source in sources]
    log = folder / "build.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_LIMIT).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"cannot build the bench: {error}")
    if status != 0:
        raise Failed(f"the build exited {status}, see {log}")
    executable = folder / binary
    if not executable.is_file():
        raise Failed(f"the build left no {executable}, see {log}")
    return executable


def judge_run(log, status, depth):
    """Problem of one run from its log, or None."""
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    windows = [line.split()[2] for line in lines if line.startswith("TRACE WINDOW ")]
    cycles = [line.split()[2] for line in lines if line.startswith("FIGURE cycles ")]
    if failures:
        return failures[0], None
    if status != 0:
        return f"the run exited {status}", None
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS at the end", None
    if not windows:
        return "no TRACE WINDOW line", None
    if any(window != str(depth) for window in windows):
        return f"CONFIG gave a window depth of {', '.join(sorted(set(windows)))}, not {depth}", None
    if len(cycles) != 1 or not cycles[0].isdigit():
        return "no FIGURE cycles line", None
    return None, int(cycles[0])


def check_trace(trace_check, log):
    """Problem of the model's cross-check of one trace, or None, and its counts."""
    report = log.with_suffix(".model.txt")
    try:
        result = subprocess.run([sys.executable, str(trace_check), str(log)], capture_output=True,
                                text=True, timeout=CHECK_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"trace check did not run: {error}", ""
    report.write_text(result.stdout + result.stderr)
    first = result.stdout.splitlines()[0] if result.stdout else ""
    counts = re.search(r"\((.*)\)$", first)
    if result.returncode == 0 and "1 passed, 0 failed" in result.stdout and counts:
        return None, counts.group(1)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    detail = lines[1] if len(lines) > 1 else (lines[0] if lines else "no output")
    return f"trace check exited {result.returncode}: {detail}", ""


def one_run(executable, entry, seed, period, depth, trace_check, logs):
    name = run_name(entry)
    log = logs / f"{name}.seed{seed}.log"
    command = [str(executable)] + entry.split() + [f"+seed={seed}", "+trace", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT).returncode
    except subprocess.TimeoutExpired:
        return name, seed, f"time-out after {RUN_LIMIT} s", None, 0.0, None
    except OSError as error:
        return name, seed, f"cannot run the bench: {error}", None, 0.0, None
    seconds = time.monotonic() - start

    problem, cycles = judge_run(log, status, depth)
    if problem or name in UNCHECKED_RUNS:
        return name, seed, problem, cycles, seconds, None
    problem, counts = check_trace(trace_check, log)
    return name, seed, problem, cycles, seconds, None if problem else counts


def main():
    parser = argparse.ArgumentParser(description="Runs the design's bench runs with several seeds.")
    parser.add_argument("models", nargs="*", help="cell and macro models built with the design")
    parser.add_argument("--design", required=True, help="design file with the RTL and the bench runs")
    parser.add_argument("--simulator", required=True, help="build command up to its files")
    parser.add_argument("--binary", required=True, help="what the build leaves, in its folder")
    parser.add_argument("--trace-check", required=True, help="the model's trace check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, required=True, help="window depth that CONFIG must give")
    parser.add_argument("--seeds", type=int, default=6, help="seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()

    work = Path(arguments.work)
    trace_check = Path(arguments.trace_check)
    try:
        sources, entries, period = read_design(arguments.design)
        sources = arguments.models + sources
        missing = [source for source in sources + [str(trace_check)] if not Path(source).is_file()]
        if missing:
            raise Failed(f"missing {', '.join(missing)}")
        for folder in (work / "build", work / "logs"):
            shutil.rmtree(folder, ignore_errors=True)
        executable = build(arguments.simulator, sources, work / "build", arguments.binary)
    except Failed as error:
        print(f"bench_seeds: FAIL {error}")
        return 1
    logs = work / "logs"
    logs.mkdir(parents=True)

    jobs = [(entry, seed) for entry in entries for seed in range(1, arguments.seeds + 1)]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(one_run, executable, entry, seed, period, arguments.depth, trace_check, logs)
                   for entry, seed in jobs]
        results = [future.result() for future in futures]

    width = max(len(name) for name, *_ in results)
    failed, checked = [], 0
    for name, seed, problem, cycles, seconds, trace in results:
        if problem:
            failed.append(f"{name} seed {seed}")
            print(f"{name:<{width}}  seed {seed}  FAIL  {problem}, see {logs / f'{name}.seed{seed}.log'}")
            continue
        model = "trace not checked" if trace is None else f"model PASS ({trace})"
        checked += trace is not None
        print(f"{name:<{width}}  seed {seed}  PASS  {cycles:>7,} cycles  {seconds:5.1f} s  {model}")

    elapsed = time.monotonic() - start
    if failed:
        print(f"bench_seeds: FAIL {len(failed)} of {len(results)} runs ({', '.join(failed[:6])}"
              f"{', ...' if len(failed) > 6 else ''}), {elapsed:.0f} s")
        return 1
    print(f"bench_seeds: PASS {len(results)} runs at a window depth of {arguments.depth}, "
          f"{checked} traces match the model, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
