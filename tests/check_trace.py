#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trace.py  Compare a testbench trace with the reference model
# ----------------------------------------------------------------------------
"""Runs with copies of one tag on several ports in one cycle cannot be
checked, because the testbench does not see which copy the intake granted
first.
"""

import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import verdict_engine_model as vem
from verdict_engine_model import Verdict, VerdictEngineModel

OUTPUT_NAMES = (vem.FREE, vem.HOST, vem.EGRESS, vem.CPU)
POISON_BASE  = 0xDEAD_0000

# Registers that only software changes, compared whatever traffic is doing
STABLE_RANGES = ((0x0000, 0x0008), (0x0010, 0x0018), (0x1000, 0x1400), (0x2000, 0x2400))


def stable(address):
    return any(low <= address < high for low, high in STABLE_RANGES)


class Segment:
    """What the model and the block sent between two core resets."""

    def __init__(self):
        self.observed = []
        self.departures = []

    def compare(self, handles, complete, problems):
        expected = defaultdict(list)
        returns_expected = defaultdict(Counter)
        kind_of = {}
        for departure in self.departures:
            kind_of[departure.handle] = departure.kind
            if departure.kind == vem.RETURN:
                returns_expected[departure.queue][departure.handle] += 1
            else:
                expected[departure.output, departure.queue].append(departure.word)

        observed = defaultdict(list)
        returns_observed = defaultdict(Counter)
        for output, word in self.observed:
            if output == vem.FREE:
                word &= 0xFFFF_FFFF
                if word not in handles:
                    problems.append(f"free: handle {word:08x} never entered")
                    continue
                queue = handles[word].queue
                if kind_of.get(word) == vem.RETURN:
                    returns_observed[queue][word] += 1
                    continue
            else:
                queue = (word >> 48) & 0x1F
            observed[output, queue].append(word)

        for key in sorted(set(expected) | set(observed)):
            want, got = expected.get(key, []), observed.get(key, [])
            if got != want[:len(got)] or (complete and len(got) != len(want)):
                index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b),
                             min(len(got), len(want)))
                problems.append(f"{key[0]} queue {key[1]}: {len(got)} words, model {len(want)}, "
                                f"first difference at {index}")
        for queue in sorted(set(returns_expected) | set(returns_observed)):
            extra = returns_observed[queue] - returns_expected[queue]
            short = returns_expected[queue] - returns_observed[queue]
            if extra or (complete and short):
                problems.append(f"free queue {queue}: returns differ "
                                f"({sum(extra.values())} extra, {sum(short.values())} missing)")


def check(lines):
    """Verdicts go through the model in the order the bench saw them. What left
    the block is compared for each output and queue, since the order across
    queues is free, and buffer returns as a set for each queue."""
    model = None
    segment = Segment()
    handles = {}
    abandoned = {}
    problems = []
    counts = Counter()

    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "TRACE":
            continue
        tag = fields[1]

        if tag == "WINDOW":
            model = VerdictEngineModel(int(fields[2]))
            continue
        if model is None:
            continue

        # Words that leave in the first cycles of a core reset belong to the
        # segment before it, so that segment is compared when the sweep ends
        if tag == "RESET":
            segment.departures = model.take_departures()
            model.core_reset()
        elif tag == "READY" and model.sweeping:
            segment.compare(handles, False, problems)
            segment = Segment()
            model.end_sweep()
        elif tag == "IN":
            verdict = Verdict.from_word(int(fields[3], 16))
            if model.sweeping or verdict.handle & 0xFFFF_0000 == POISON_BASE:
                continue
            handles[verdict.handle] = verdict
            model.verdict(verdict)
            counts["in"] += 1
        elif tag == "OUT":
            segment.observed.append((OUTPUT_NAMES[int(fields[2])], int(fields[3], 16)))
            counts["out"] += 1
        elif tag == "APB" and fields[2] == "A":
            abandoned[int(fields[3], 16)] = int(fields[4], 16)
        elif tag == "APB":
            write = fields[2] == "W"
            address, data, error, quiet = (int(fields[3], 16), int(fields[4], 16),
                                           fields[5] == "1", fields[6] == "1")
            counts["apb"] += 1
            if write:
                model_error = model.apb_write(address, data)
                if model_error != error:
                    problems.append(f"APB write {address:04x}: error {error}, model {model_error}")
                continue
            if address in abandoned and data == abandoned.pop(address):
                model.apb_write(address, data)
            if address & 0xFFFC == vem.ADDR_STATUS and not error and not data & 2:
                model.finish_flush()
            model_data, model_error = model.apb_read(address)
            if (stable(address) or quiet) and address & 0xFFFC != vem.ADDR_STATUS:
                if (model_data, model_error) != (data, error):
                    problems.append(f"APB read {address:04x}: {data:08x} error {error}, "
                                    f"model {model_data:08x} error {model_error}")

    if model is None:
        problems.append("no TRACE WINDOW line: the run was not traced")
    else:
        segment.departures = model.take_departures()
        segment.compare(handles, True, problems)
    return counts, problems


def main(argv):
    if len(argv) >= 3 and argv[0] == "--run":
        runs = []
        for test in argv[2:]:
            result = subprocess.run([argv[1], f"+test={test}", "+trace", "+period_ns=1"],
                                    capture_output=True, text=True, check=False)
            runs.append((test, result.stdout.splitlines()))
    elif argv and argv[0] != "--run":
        runs = [(path, Path(path).read_text().splitlines()) for path in argv]
    else:
        print("usage: check_trace.py LOG... | check_trace.py --run BENCH TEST...")
        return 2

    failed = 0
    for name, lines in runs:
        counts, problems = check(lines)
        summary = ", ".join(f"{count} {what}" for what, count in counts.items())
        print(f"{name}: {'FAIL' if problems else 'PASS'} ({summary})")
        for problem in problems[:20]:
            print(f"  {problem}")
        failed += bool(problems)
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
