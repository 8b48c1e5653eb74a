#!/usr/bin/env python3
"""Run the checks listed in tests/suite.tsv and print one closing count line."""
import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def load(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected name, expect, command separated by tabs")
        name, expect, command = fields
        if expect != "pass" and not expect.startswith("miss:"):
            sys.exit(f"{path}:{number}: expect must be 'pass' or 'miss: reason'")
        checks.append((name, expect, command))
    if not checks:
        sys.exit(f"{path}: no checks")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", default=str(ROOT / "tests" / "suite.tsv"))
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "suite"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SUITE_JOBS", "6")))
    parser.add_argument("only", nargs="*", help="run only these checks")
    args = parser.parse_args()

    checks = load(Path(args.suite))
    if args.only:
        unknown = set(args.only) - {name for name, _, _ in checks}
        if unknown:
            sys.exit(f"unknown checks: {' '.join(sorted(unknown))}")
        checks = [c for c in checks if c[0] in args.only]

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    def run_one(check):
        name, expect, command = check
        start = time.time()
        log = log_dir / f"{name}.log"
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        return check, result.returncode == 0, time.time() - start, log

    passed = failed = missed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (name, expect, _), ok, seconds, log in pool.map(run_one, checks):
            if expect == "pass":
                status = "PASS" if ok else "FAIL"
                passed += ok
                failed += not ok
            elif ok:
                # a listed miss that now passes must be taken off the list
                status = "FAIL (listed miss passed; update the suite and the known issues)"
                failed += 1
            else:
                status = "MISS (listed: " + expect[5:].strip() + ")"
                missed += 1
            print(f"{status:6} {name} ({seconds:.0f} s)", flush=True)
            if status.startswith("FAIL"):
                print("".join(log.read_text().splitlines(keepends=True)[-40:]), flush=True)

    print(f"suite: {passed} passed, {failed} failed" + (f", {missed} listed misses" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
