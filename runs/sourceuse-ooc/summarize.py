#!/usr/bin/env python3
"""Cell counts and the Fmax of every out-of-context seed of the source use unit; every seed must meet."""
import argparse
import json
import re
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", type=float, required=True, help="MHz")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stat", required=True, help="Yosys stat output")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    try:
        stat = Path(args.stat).read_text()
    except OSError as error:
        print(f"FAIL no cell counts ({error})")
        return 1
    counts = {}
    for cell in CELLS:
        found = re.findall(rf"^\s*(\d+)\s+{cell}\s*$", stat, re.MULTILINE)
        counts[cell] = int(found[-1]) if found else 0
    if not counts["LUT4"] or not counts["TRELLIS_FF"]:
        print(f"FAIL no LUT4 or flip-flop count in {args.stat}")
        return 1
    print("cells: " + ", ".join(f"{counts[cell]} {cell}" for cell in CELLS))

    missed = 0
    for seed in args.seeds:
        report = Path(args.dir) / f"report_{seed}.json"
        status = Path(args.dir) / f"nextpnr_{seed}.status"
        try:
            fmax = json.loads(report.read_text())["fmax"]
            clock = fmax["$glbnet$clk"] if "$glbnet$clk" in fmax else fmax["clk"]
            achieved = float(clock["achieved"])
            code = int(status.read_text().strip())
        except (OSError, KeyError, ValueError) as error:
            print(f"seed {seed}: FAIL no usable report ({error})")
            missed += 1
            continue
        met = achieved >= args.target and code == 0
        missed += not met
        print(f"seed {seed}: {achieved:7.2f} MHz against {args.target:.0f} MHz, "
              f"{'met' if met else 'MISSED'} (nextpnr exit {code})")

    if missed:
        print(f"FAIL {missed} of {len(args.seeds)} seeds missed {args.target:.0f} MHz")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
