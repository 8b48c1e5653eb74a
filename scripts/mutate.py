#!/usr/bin/env python3
"""Draw faults into tests/mutations.tsv and check that the suite catches each one."""
import argparse
import random
import re
import shutil
import subprocess
import sys
import tempfile
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "occurrence", "checks", "status"]

# OPERATORS
# Each operator is (name, kinds, pattern, replacement). A pattern is applied to
# one occurrence in the drawn line. Verilog patterns avoid '<=' because it is
# also the non-blocking assignment.
OPERATORS = [
    ("eq-to-ne", {"verilog", "python"}, r"==", "!="),
    ("ne-to-eq", {"verilog", "python"}, r"!=", "=="),
    ("gt-to-ge", {"verilog", "python"}, r"(?<![<>=\-])>(?![>=])", ">="),
    ("ge-to-gt", {"verilog", "python"}, r">=", ">"),
    ("lt-to-gt", {"verilog"}, r"(?<![<])<(?![<=])", ">"),
    ("and-to-or", {"verilog"}, r"&&", "||"),
    ("or-to-and", {"verilog"}, r"\|\|", "&&"),
    ("bitand-to-bitor", {"verilog"}, r"(?<![&])&(?![&])", "|"),
    ("plus-to-minus", {"verilog", "python"}, r"(?<=\s)\+(?=\s)", "-"),
    ("minus-to-plus", {"verilog", "python"}, r"(?<=\s)-(?=\s)", "+"),
    ("one-to-zero", {"verilog"}, r"1'b1", "1'b0"),
    ("zero-to-one", {"verilog"}, r"1'b0", "1'b1"),
    ("invert-if", {"verilog"}, r"if \((.*)\)", r"if (!(\1))"),
    ("iotype-lvds-to-lvcmos25", {"lpf"}, r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("iotype-lvcmos33-to-lvcmos25", {"lpf"}, r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("site-drop", {"lpf"}, r'^LOCATE COMP "[^"]+" SITE "[^"]+";', ""),
    ("frequency-halve", {"lpf"}, r"(FREQUENCY (?:PORT|NET) \"[^\"]+\") ([0-9.]+) MHZ", r"\1 1.0 MHZ"),
    ("speed-grade", {"flow"}, r"--speed 8", "--speed 6"),
    ("package", {"flow"}, r"CABGA554", "CABGA381"),
]


def kind_of(path):
    if path.suffix == ".v":
        return "verilog"
    if path.suffix == ".py":
        return "python"
    if path.suffix == ".lpf":
        return "lpf"
    if path.suffix == ".mk" or path.name == "Makefile":
        return "flow"
    return None


def is_code(line, kind):
    text = line.strip()
    if not text:
        return False
    if kind in ("verilog", "lpf") and text.startswith("//"):
        return False
    if kind in ("python", "flow") and text.startswith("#"):
        return False
    return True


def applicable(line, kind):
    found = []
    for name, kinds, pattern, _ in OPERATORS:
        if kind in kinds and is_code(line, kind):
            count = len(re.findall(pattern, line))
            found += [(name, index) for index in range(count)]
    return found


def apply(line, operator, occurrence):
    _, _, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    matches = list(re.finditer(pattern, line))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    return line[:match.start()] + match.expand(replacement) + line[match.end():]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        rows.append(dict(zip(COLUMNS, line.split("\t"))))
    return rows


def write_table(rows):
    lines = ["# " + "\t".join(COLUMNS)]
    lines += ["\t".join(row[c] for c in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    path = Path(args.file)
    kind = kind_of(path)
    if kind is None:
        sys.exit(f"{path}: no operators for this kind of file")
    lines = (ROOT / path).read_text().splitlines()
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = [(i, line) for i, line in enumerate(lines)
                  if applicable(line, kind) and (str(path), line.strip()) not in taken]
    if not candidates:
        sys.exit(f"{path}: no line left that an operator applies to")
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    for _ in range(args.count):
        index, line = rng.choice(candidates)
        candidates.remove((index, line))
        operator, occurrence = rng.choice(applicable(line, kind))
        rows.append({"id": f"M{next_id:03d}", "file": str(path), "line": line.strip(),
                     "operator": operator, "occurrence": str(occurrence),
                     "checks": args.checks, "status": "live"})
        print(f"M{next_id:03d} {path}:{index + 1} {operator}: {line.strip()}")
        next_id += 1
    write_table(rows)


def mutate_copy(row, work):
    path = work / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: line found {len(hits)} times in {row['file']}; "
                           "update the table row to follow the line")
    index = hits[0]
    ending = "\n" if lines[index].endswith("\n") else ""
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    mutated = apply(row["line"], row["operator"], int(row["occurrence"]))
    if mutated is None or mutated == row["line"]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer applies")
    lines[index] = indent + mutated + ending if mutated else ending
    path.write_text("".join(lines))
    return mutated


# git numbers the administrative folder of a worktree after its base name, and
# two rows added at once could pick the same number, so every worktree gets a
# name of its own and worktree changes run one at a time.
WORKTREE_LOCK = threading.Lock()


def run_row(row):
    with tempfile.TemporaryDirectory(prefix="mutant-") as temp:
        work = Path(temp) / f"mutant-{row['id']}"
        with WORKTREE_LOCK:
            subprocess.run(["git", "worktree", "add", "--detach", "-q", str(work)],
                           cwd=ROOT, check=True)
        try:
            # the working tree's changes are included so a row can be run before commit
            diff = subprocess.run(["git", "diff", "HEAD"], cwd=ROOT, check=True,
                                  capture_output=True).stdout
            if diff:
                subprocess.run(["git", "apply"], cwd=work, input=diff, check=True)
            mutated = mutate_copy(row, work)
            (work / "build").mkdir(exist_ok=True)
            checks = row["checks"].split(",")
            result = subprocess.run(
                [sys.executable, "scripts/run_suite.py", "--jobs", "1", "--log-dir", "build/suite"]
                + checks, cwd=work, capture_output=True, text=True)
            detected = result.returncode != 0
        finally:
            with WORKTREE_LOCK:
                subprocess.run(["git", "worktree", "remove", "--force", str(work)], cwd=ROOT,
                               check=True)
    return row, mutated, detected


def run(args):
    rows = [row for row in read_table() if row["status"] == "live"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("no live rows in tests/mutations.tsv")
    caught = escaped = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, mutated, detected in pool.map(run_row, rows):
            status = "caught" if detected else "ESCAPED"
            caught += detected
            escaped += not detected
            print(f"{status:8} {row['id']} {row['file']} {row['operator']}: {row['line']} -> {mutated}",
                  flush=True)
    print(f"mutations: {caught} passed, {escaped} failed")
    return 1 if escaped else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("draw")
    one.add_argument("file")
    one.add_argument("--count", type=int, default=1)
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--checks", required=True, help="comma-separated suite checks that must catch it")
    two = sub.add_parser("run")
    two.add_argument("--jobs", type=int, default=4)
    two.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
