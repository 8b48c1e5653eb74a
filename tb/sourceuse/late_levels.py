#!/usr/bin/env python3
"""Logic levels between a late net and the flip-flops it reaches, in a Yosys ECP5 JSON netlist."""
import argparse
import json
import sys

# A wide-function mux fed by a LUT4 of the same slice adds no LUT level.
SLICE_MUXES = {"PFUMX", "L6MUX21"}
COMBINATIONAL = {"LUT4", "CCU2C"} | SLICE_MUXES
STORAGE = {"TRELLIS_FF", "DP16KD"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--net", required=True, help="name of the late net")
    parser.add_argument("--levels", type=int, default=1, help="most levels allowed")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
        start = module["netnames"][args.net]["bits"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL no net {args.net} in {args.netlist} ({error})")
        return 1

    sinks = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                sinks.setdefault(bit, []).append((name, cell, pin))

    # depth-first from the net, levels counted as LUT4 and CCU2C cells, and a
    # slice mux entered from outside its slice
    worst = 0
    reached = 0
    unknown = set()
    stack = [(bit, 0, "net") for bit in start if isinstance(bit, int)]
    seen = set()
    while stack:
        bit, level, through = stack.pop()
        for name, cell, pin in sinks.get(bit, []):
            kind = cell["type"]
            if kind in STORAGE:
                reached += 1
                worst = max(worst, level)
                if level > args.levels:
                    print(f"  {level} levels to {kind} {name} pin {pin}")
                continue
            if kind not in COMBINATIONAL:
                unknown.add(kind)
                continue
            step = 0 if kind in SLICE_MUXES and through in ("LUT4", "PFUMX") and pin in ("A", "B", "D0", "D1") else 1
            for out_pin, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_pin) != "output":
                    continue
                for out in out_bits:
                    key = (out, level + step)
                    if key not in seen:
                        seen.add(key)
                        stack.append((out, level + step, kind))

    if unknown:
        print(f"FAIL {args.net} reaches cells of unknown kind: {', '.join(sorted(unknown))}")
        return 1
    if not reached:
        print(f"FAIL {args.net} reaches no flip-flop")
        return 1
    verdict = "ok  " if worst <= args.levels else "FAIL"
    print(f"{verdict} {args.net}: at most {worst} logic levels to {reached} flip-flop inputs, {args.levels} allowed")
    return 0 if worst <= args.levels else 1


if __name__ == "__main__":
    sys.exit(main())
