#!/usr/bin/env python3
"""Run the checks listed in tests/suite.tsv and print one closing count line."""
import argparse
import os
import subprocess
import sys
import threading
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def load(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 4):
            sys.exit(f"{path}:{number}: expected name, expect, command and an optional 'after: check', "
                     "separated by tabs")
        name, expect, command = fields[:3]
        if expect != "pass" and not expect.startswith("miss:"):
            sys.exit(f"{path}:{number}: expect must be 'pass' or 'miss: reason'")
        after = None
        if len(fields) == 4:
            if not fields[3].startswith("after: "):
                sys.exit(f"{path}:{number}: the fourth field must be 'after: check'")
            after = fields[3][len("after: "):].strip()
            if after not in {c[0] for c in checks}:
                sys.exit(f"{path}:{number}: '{after}' is not a check listed above")
        checks.append((name, expect, command, after))
    if not checks:
        sys.exit(f"{path}: no checks")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", default=str(ROOT / "tests" / "suite.tsv"))
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "suite"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SUITE_JOBS", "8")))
    parser.add_argument("only", nargs="*", help="run only these checks")
    args = parser.parse_args()

    checks = load(Path(args.suite))
    if args.only:
        unknown = set(args.only) - {c[0] for c in checks}
        if unknown:
            sys.exit(f"unknown checks: {' '.join(sorted(unknown))}")
        checks = [c for c in checks if c[0] in args.only]
    listed = {c[0] for c in checks}

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    print_lock = threading.Lock()

    def run_one(check):
        name, _, command, _ = check
        start = time.time()
        log = log_dir / f"{name}.log"
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        return result.returncode == 0, time.time() - start, log

    passed = failed = missed = 0
    done = {}                                   # name -> ran and passed
    waiting = list(checks)
    running = {}

    def report(check, ok, seconds, log, note=None):
        nonlocal passed, failed, missed
        name, expect, _, _ = check
        if note:
            status = "FAIL"
            failed += 1
        elif expect == "pass":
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
        with print_lock:
            print(f"{status:6} {name} ({seconds:.0f} s)" + (f": {note}" if note else ""), flush=True)
            if status.startswith("FAIL") and log is not None:
                print("".join(log.read_text().splitlines(keepends=True)[-40:]), flush=True)

    # A check runs once the check it comes after has passed; one that cannot run fails.
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while waiting or running:
            for check in list(waiting):
                after = check[3] if check[3] in listed else None
                if after is not None and after not in done:
                    continue
                if after is not None and not done[after]:
                    waiting.remove(check)
                    report(check, False, 0, None, note=f"not run, because {after} failed")
                    done[check[0]] = False
                    continue
                if len(running) >= args.jobs:
                    break
                waiting.remove(check)
                running[pool.submit(run_one, check)] = check
            if not running:
                continue
            finished, _ = wait(list(running), return_when=FIRST_COMPLETED)
            for future in finished:
                check = running.pop(future)
                ok, seconds, log = future.result()
                done[check[0]] = ok and check[1] == "pass"
                report(check, ok, seconds, log)

    print(f"suite: {passed} passed, {failed} failed" + (f", {missed} listed misses" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
