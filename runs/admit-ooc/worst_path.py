#!/usr/bin/env python3
"""Worst path of an out-of-context run: its cells, logic levels and delays, from nextpnr's JSON report."""
import argparse
import json
import sys
from pathlib import Path


def level_kind(step):
    """Name a logic step by the cell pins it crosses."""
    source, sink = step["from"]["port"], step["to"]["port"]
    if source in ("FCI",) or sink in ("FCO",):
        return "carry"
    if sink == "OFX":
        return "wide mux"
    if sink in ("F", "Z", "F0", "F1", "S0", "S1"):
        return "LUT"
    return sink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--path", type=int, default=0, help="index of the critical path")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        path = report["critical_paths"][args.path]["path"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"error: no usable path in {args.report} ({error})", file=sys.stderr)
        return 1

    total = logic = routing = 0.0
    luts = carries = muxes = 0
    in_chain = False
    for step in path:
        delay = step["delay"]
        total += delay
        if step["type"] == "routing":
            routing += delay
            continue
        logic += delay
        if step["type"] != "logic":
            continue
        kind = level_kind(step)
        if kind == "carry":
            carries += not in_chain
            in_chain = True
            continue
        in_chain = False
        if kind == "wide mux":
            muxes += 1
        elif kind == "LUT":
            luts += 1
            print(f"{total:6.2f} ns  LUT  {step['to']['cell'][-90:]}")

    print(f"from {path[0]['from']['cell']}")
    print(f"to   {path[-1]['to']['cell']}")
    print(f"{total:.2f} ns: {logic:.2f} ns logic, {routing:.2f} ns routing; "
          f"{luts} LUT levels, {muxes} wide-mux stages, {carries} carry chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
