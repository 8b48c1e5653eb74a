#!/usr/bin/env python3
"""Tabulate routed clocks, router progress and crossing delays from nextpnr-ecp5 logs."""
import re
import sys

CLOCKS = [("$glbnet$core_clk", "core", 90.0), ("$glbnet$tx_sclk", "tx", 150.0),
          ("$glbnet$rx_sclk[0]", "rx0", 150.0), ("$glbnet$rx_sclk[1]", "rx1", 150.0),
          ("$glbnet$rx_sclk[2]", "rx2", 150.0), ("$glbnet$rx_sclk[3]", "rx3", 150.0)]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz")
ITER = re.compile(r"iter=(\d+) wires=\d+ overused=(\d+)")
DELAY = re.compile(r"Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns")
UTIL = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|DCCA|TRELLIS_IO):\s+(\d+)/\s*(\d+)")


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    routed_at = max((i for i, line in enumerate(lines) if "Routing complete" in line), default=None)
    if routed_at is None:
        sys.exit(f"{path}: the router did not finish")
    fmax, delays, iterations, utilisation = {}, {}, [], {}
    for line in lines[routed_at:]:
        if (match := FMAX.search(line)):
            fmax[match.group(1)] = float(match.group(2))
        if (match := DELAY.search(line)):
            delays[(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))
    for line in lines:
        if (match := ITER.search(line)):
            iterations.append((int(match.group(1)), int(match.group(2))))
        if (match := UTIL.search(line)):
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name, _, _ in CLOCKS if name not in fmax]
    if missing or not iterations or not delays:
        sys.exit(f"{path}: missing routed figures {missing or ''}")
    return fmax, delays, iterations, utilisation


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: summarize_pnr.py SEED=LOG ...")
    runs = []
    for item in sys.argv[1:]:
        seed, path = item.split("=", 1)
        runs.append((seed, *read(path)))

    print("| seed | router2 iterations | overused after the first | " +
          " | ".join(f"{label} ({target:.0f})" for _, label, target in CLOCKS) + " |")
    print("|---" * (3 + len(CLOCKS)) + "|")
    for seed, fmax, _, iterations, _ in runs:
        cells = [f"{fmax[name]:.1f}" for name, _, _ in CLOCKS]
        print(f"| {seed} | {iterations[-1][0]} | {iterations[0][1]:,} | " + " | ".join(cells) + " |")

    print()
    print("| crossing | " + " | ".join(f"seed {seed}" for seed, *_ in runs) + " |")
    print("|---" * (1 + len(runs)) + "|")
    for key in sorted(runs[0][2]):
        values = [f"{run[2][key]:.2f} ns" if key in run[2] else "-" for run in runs]
        print(f"| {key[0]} to {key[1]} | " + " | ".join(values) + " |")

    print()
    print("| cell | used | of |")
    print("|---|---|---|")
    for name, (used, total) in sorted(runs[0][4].items()):
        print(f"| {name} | {used:,} | {total:,} |")


if __name__ == "__main__":
    main()
