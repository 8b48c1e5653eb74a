#!/usr/bin/env python3
"""Check the nextpnr command lines that make would run for the given targets."""
import shlex
import subprocess
import sys
import tempfile

REQUIRED = ["--85k", "--package CABGA554", "--speed 8"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
             "--no-tmdriv", "-f", "--force", "--allow-fabric-eclk"]
EDGE_CLOCK_ROUTES = "constraints/edge_clocks.py"


def commands(targets, extra):
    files = ["-f", "Makefile"] + (["-f", extra] if extra else [])
    with tempfile.TemporaryDirectory() as build:
        result = subprocess.run(["make", "-n", "-B", f"BUILD={build}"] + files + targets,
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"make -n failed:\n{result.stderr}")
    text = result.stdout.replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip().startswith("nextpnr-ecp5")]


def main():
    args = sys.argv[1:]
    extra = None
    if args[:1] == ["--extra"]:
        extra, args = args[1], args[2:]
    targets = args
    if not targets:
        sys.exit("usage: check_flow.py [--extra MAKEFILE] TARGET...")
    lines = commands(targets, extra)
    if not lines:
        sys.exit(f"no nextpnr-ecp5 command in make targets {targets}")
    errors = []
    for line in lines:
        words = shlex.split(line)
        joined = " ".join(words)
        for item in REQUIRED:
            if f" {item} " not in f" {joined} ":
                errors.append(f"missing {item}: {line}")
        for item in FORBIDDEN:
            if item in words:
                errors.append(f"forbidden {item}: {line}")
        if "--out-of-context" not in words and "--lpf" not in words:
            errors.append(f"device run without --lpf: {line}")
        if "--lpf" in words and f" --pre-route {EDGE_CLOCK_ROUTES} " not in f" {joined} ":
            errors.append(f"device run without the locked edge clock routes ({EDGE_CLOCK_ROUTES}): {line}")
    for error in errors:
        print(error)
    print(f"{len(lines)} nextpnr command(s) checked, {len(errors)} problem(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
