#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from critical_path import summarize  # noqa: E402

CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")
FMAX = re.compile(r"Max frequency for clock '(\S+)': ([\d.]+) MHz")


def statistics(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[1] in CELLS and parts[0].isdigit():
            counts[parts[1]] = int(parts[0])
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        raise ValueError(f"{path}: no LUT4 or FF count")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="MHz")
    parser.add_argument("--route", type=Path, help="folder of the nextpnr results, the build folder if not given")
    parser.add_argument("build", type=Path)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()
    route = args.route or args.build

    try:
        for name in ("stat-unit.txt", "stat.txt"):
            counts = statistics(args.build / name)
            print(f"{name}: " + " ".join(f"{cell}={counts.get(cell, 0)}" for cell in CELLS))
        failed = False
        for seed in args.seeds:
            log = route / f"pnr-{seed}.log"
            found = FMAX.findall(log.read_text())
            if not found:
                raise ValueError(f"{log}: no Max frequency line")
            mhz = float(found[-1][1])
            report = json.loads((route / f"report-{seed}.json").read_text())
            used = report["utilization"]
            first, last, totals, cells, _ = summarize(log)
            verdict = "meets" if mhz >= args.target else "FAILS"
            failed |= mhz < args.target
            print(f"seed {seed}: {mhz:.2f} MHz, {verdict} {args.target:.0f} MHz; "
                  f"TRELLIS_COMB {used['TRELLIS_COMB']['used']}, DP16KD {used['DP16KD']['used']}; "
                  f"path {first} to {last}, logic {totals['logic']:.2f} ns in {cells['logic']} cells, "
                  f"routing {totals['routing']:.2f} ns")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL summary: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
