#!/usr/bin/env python3
"""Sum router2's congestion by net over the units of fic_top."""
import csv
import re
import sys

UNITS = [
    ("receive planes", re.compile(r"^core\.receive\[")),
    ("admission", re.compile(r"^core\.admission\.")),
    ("write buses into the banks", re.compile(r"^core\.plane_(cell|word)\[")),
    ("cell memory banks", re.compile(r"^core\.memory\[")),
    ("bank selects and addresses", re.compile(r"^core\.bank_(write|plane|address|read_enable|read_address)\[")),
    ("read buses and read path", re.compile(r"^core\.(reader\.|bank_read_(data|word)\[)")),
    ("reorder", re.compile(r"^core\.reordering\.")),
    ("class queues", re.compile(r"^core\.queues\.")),
    ("transmit", re.compile(r"^core\.transmit\.")),
    ("registers", re.compile(r"^core\.(registers|monitor)\.")),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_by_unit.py h_congestion_by_net_N.csv")
    totals = {name: 0 for name, _ in UNITS}
    other = 0
    rows = 0
    with open(sys.argv[1], newline="") as handle:
        for row in csv.reader(handle):
            if len(row) != 2 or not row[1].strip().isdigit():
                sys.exit(f"unparsed line: {row}")
            rows += 1
            count = int(row[1])
            for name, pattern in UNITS:
                if pattern.search(row[0]):
                    totals[name] += count
                    break
            else:
                other += count
    if rows == 0:
        sys.exit("no congestion rows")
    whole = sum(totals.values()) + other
    print("| Nets of | Overuse | Share |")
    print("|---|---|---|")
    for name, _ in UNITS:
        print(f"| {name} | {totals[name]:,} | {100.0 * totals[name] / whole:.1f} % |")
    print(f"| everything else | {other:,} | {100.0 * other / whole:.1f} % |")


if __name__ == "__main__":
    main()
