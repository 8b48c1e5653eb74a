import subprocess
import sys
from pathlib import Path

from conftest import MODEL

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = MODEL / "run_trace.py"
CASES = ROOT / "tests" / "cases" / "model"
BUILD = ROOT / "build" / "modeltests"


def run_tool(*args, env=None):
    assert TOOL.is_file(), f"{TOOL} is missing"
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True,
                          text=True, timeout=120, env=env)


def body(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


@pytest.fixture(scope="module")
def fresh():
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / "short.result"
    result = run_tool(CASES / "short.trace", "--write", path)
    assert result.returncode == 0, result.stderr
    return path


def test_model_matches_its_own_result(fresh):
    result = run_tool(CASES / "short.trace", "--expect", fresh)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("match: 700 cycles")


def test_wrong_expected_file_fails(fresh):
    """The model's own result with the first XOFF level of class 2 turned
    off again is a wrong expected file."""
    lines = body(fresh)
    first = next(number for number, line in enumerate(lines) if line.endswith(" xoff=04"))
    cycle = lines[first].split()[0]
    wrong = list(lines)
    wrong[first] = wrong[first][:-len("04")] + "00"
    path = BUILD / "short_bad.result"
    path.write_text("\n".join(wrong) + "\n")

    result = run_tool(CASES / "short.trace", "--expect", path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"mismatch at cycle {cycle}, field xoff" in result.stdout


@pytest.mark.parametrize("change", ["discard line removed", "late counter changed"])
def test_altered_expected_file_fails(fresh, change):
    lines = body(fresh)
    if change == "discard line removed":
        altered = [line for line in lines if " dis=" not in line]
    else:
        altered = [line.replace(" late=1 ", " late=0 ") for line in lines]
    assert altered != lines
    path = BUILD / "altered.result"
    path.write_text("\n".join(altered) + "\n")
    result = run_tool(CASES / "short.trace", "--expect", path)
    assert result.returncode == 1, result.stdout + result.stderr


@pytest.mark.parametrize("narrowing", ["xoff field left out", "counters left out"])
def test_narrowed_expected_file_is_not_a_match(fresh, narrowing):
    """A recorded result that leaves out a field or the counters must not
    count as a match: a missing section of a check's input is never a pass."""
    lines = body(fresh)
    if narrowing == "xoff field left out":
        altered = []
        for line in lines:
            if line.startswith("fields "):
                line = line.replace(" xoff", "")
            words = [word for word in line.split() if not word.startswith("xoff=")]
            if len(words) > 1 or not words[0].isdigit():
                altered.append(" ".join(words))
    else:
        altered = ["counters" if line.startswith("counters ") else line for line in lines]
    path = BUILD / "narrowed.result"
    path.write_text("\n".join(altered) + "\n")
    result = run_tool(CASES / "short.trace", "--expect", path)
    assert result.returncode != 0, result.stdout + result.stderr


def test_case_presents_every_waiting_arrival_again(fresh):
    """An arrival that is not decided or waits for a target stays in its
    assembly register, so the trace must present it again in the next
    cycle on the same plane."""
    presented = {}
    for line in body(CASES / "short.trace"):
        words = line.split()
        if words and words[0].isdigit():
            for word in words[1:]:
                if word.startswith("a"):
                    plane, cell = word[1:].split("=")
                    presented[(int(words[0]), int(plane))] = cell
    waits = []
    for line in body(fresh):
        words = line.split()
        if words and words[0].isdigit():
            cycle = int(words[0])
            for word in words[1:]:
                if word.startswith("d") and word.endswith("=wait"):
                    plane = int(word[1:word.index("=")])
                    waits.append(cycle)
                    assert presented.get((cycle + 1, plane)) == presented[(cycle, plane)], \
                        f"cycle {cycle} plane {plane}"
    assert len(waits) >= 10
