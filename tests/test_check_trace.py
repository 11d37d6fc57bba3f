# ----------------------------------------------------------------------------
# test_check_trace.py  The trace check passes a good trace and fails a bad one
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import check_trace


def good_lines():
    """The bad case with tag 1 before tag 2 and the returned buffer sent back."""
    lines = (HERE / "cases" / "trace_bad_order.log").read_text().splitlines()
    outputs = [line for line in lines if line.startswith("TRACE OUT")]
    inputs = [line for line in lines if line.startswith(("TRACE WINDOW", "TRACE IN"))]
    reads = [line for line in lines if line.startswith("TRACE APB")]
    returned = f"TRACE OUT 0 {0x0100_0004:024x}"
    return inputs + [outputs[0], outputs[2], outputs[1], returned] + reads


def test_good_trace_passes():
    counts, problems = check_trace.check(good_lines())
    assert problems == []
    assert counts["in"] == 4 and counts["out"] == 4


def test_bad_trace_fails():
    result = subprocess.run([sys.executable, str(HERE / "check_trace.py"),
                             str(HERE / "cases" / "trace_bad_order.log")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "host queue 2" in result.stdout
    assert "returns differ" in result.stdout


def test_untraced_log_fails():
    counts, problems = check_trace.check(["BENCH PASS"])
    assert problems
