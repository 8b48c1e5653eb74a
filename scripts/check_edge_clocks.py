#!/usr/bin/env python3
"""Check the edge clock routes of a routed fic_top and the SCLK lag of the PLL planes."""
import argparse
import json
import re
import sys

# Edge clock cells and how each must be fed. A PLL plane names the divider plane of
# its bank, whose SCLK offset at the I/O logic it must match.
EDGE_CLOCKS = {
    "plane0_clock.edge_sync": ("dedicated", None),
    "plane1_clock.edge_sync": ("fabric", 0),
    "plane2_clock.edge_sync": ("dedicated", None),
    "plane3_clock.edge_sync": ("fabric", 2),
    "clocks.tx_edge_sync": ("dedicated", None),
}

LANES = 4
FABRIC_INPUT = "ECLKCIB"
PRIMARY_WIRE = re.compile(r"G_(HPBX|VPTX|HPRX|VPRX|HPFE|HPFW|VPFN|VPFS)|DCC")
ARC = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((-?\d+):(-?\d+):(-?\d+)\)")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    arcs = {}
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "TIMESCALE" in line:
                scale = line.split("TIMESCALE", 1)[1].strip(" )\n")
            if "INTERCONNECT" not in line:
                continue
            match = ARC.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed INTERCONNECT line: {line.strip()}")
            arcs[(unescape(match.group(1)), unescape(match.group(2)))] = int(match.group(4))
    if scale != "1ps":
        raise CheckError(f"{path}: timescale {scale!r}, expected 1ps")
    if not arcs:
        raise CheckError(f"{path}: no INTERCONNECT arcs")
    return arcs


def arc(arcs, source, sink):
    if (source, sink) not in arcs:
        raise CheckError(f"no routed delay from {source} to {sink}")
    return arcs[(source, sink)]


def sink_of(arcs, source):
    sinks = [sink for (src, sink) in arcs if src == source]
    if len(sinks) != 1:
        raise CheckError(f"{source} drives {len(sinks)} sinks, expected one")
    return sinks[0].rsplit("/", 1)[0]


def latest(arcs, source, plane, port):
    delays = [arc(arcs, source, f"fab_rx_data[{LANES * plane + lane}]$tr_io$IOL/{port}")
              for lane in range(LANES)]
    return max(delays)


def reference_period_ps(lpf, plane):
    pattern = re.compile(r'FREQUENCY\s+PORT\s+"fab_rx_clk\[%d\]"\s+([\d.]+)\s+MHZ' % plane, re.I)
    with open(lpf) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                return 1e6 / float(match.group(1))
    raise CheckError(f"{lpf}: no FREQUENCY for fab_rx_clk[{plane}]")


def number(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise CheckError(f"PLL parameter {name} missing")
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return int(value)


def route(module, cell, port):
    """Name of the routed net on a cell port, and its wires and pips."""
    bits = cell["connections"].get(port, [])
    if len(bits) != 1:
        raise CheckError(f"port {port} has {len(bits)} bits")
    for name, net in module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING", "")
        if net["bits"] == bits and routing:
            fields = routing.split(";")
            return name, fields[0::3], fields[1::3]
    raise CheckError(f"no routed net on port {port}")


def fabric_reference(wires, pips):
    """Pips that bring the PLL reference in from anything but its pad."""
    return [pip for wire, pip in zip(wires, pips)
            if "JREFCLK" in wire and pip and "JPADDI" not in pip.split("->")[0]]


def sclk_lag(arcs, module, lpf, plane, divider):
    """Lag of CLKOS behind the PLL reference that the routed delays call for, and the set one."""
    pad = f"fab_rx_clk[{plane}]$tr_io/O"
    prefix = f"plane{plane}_clock"

    # ECLK and SCLK arrival at the I/O logic of the PLL plane
    buffer = sink_of(arcs, f"{prefix}.edge_sync/ECLKO")
    eclk = (arc(arcs, pad, f"{prefix}.edge_sync/ECLKI") + arc(arcs, f"{prefix}.edge_sync/ECLKO", f"{buffer}/ECLKI")
            + latest(arcs, f"{buffer}/ECLKO", plane, "ECLK"))
    gbuf = sink_of(arcs, f"{prefix}.pll/CLKOS")
    sclk = (arc(arcs, pad, f"{prefix}.pll/CLKI") + arc(arcs, f"{prefix}.pll/CLKOS", f"{gbuf}/CLKI")
            + latest(arcs, f"{gbuf}/CLKO", plane, "CLK"))

    # SCLK offset behind ECLK in the divider plane of the same bank
    reference = f"plane{divider}_clock"
    divider_buffer = sink_of(arcs, f"{reference}.edge_sync/ECLKO")
    divider_gbuf = sink_of(arcs, f"{reference}.divider/CDIVX")
    offset = (arc(arcs, f"{divider_buffer}/ECLKO", f"{reference}.divider/CLKI")
              + arc(arcs, f"{reference}.divider/CDIVX", f"{divider_gbuf}/CLKI")
              + latest(arcs, f"{divider_gbuf}/CLKO", divider, "CLK")
              - latest(arcs, f"{divider_buffer}/ECLKO", divider, "ECLK"))

    # PLL settings
    pll = module["cells"].get(f"{prefix}.pll")
    if pll is None or pll["type"] != "EHXPLLL":
        raise CheckError(f"{prefix}.pll missing")
    if pll["parameters"].get("FEEDBK_PATH") != "INT_OP":
        raise CheckError(f"{prefix}.pll: feedback {pll['parameters'].get('FEEDBK_PATH')}, expected INT_OP")
    vco = (reference_period_ps(lpf, plane) * number(pll, "CLKI_DIV")
           / (number(pll, "CLKFB_DIV") * number(pll, "CLKOP_DIV")))
    step = vco / 8
    setting = ((number(pll, "CLKOS_CPHASE") - number(pll, "CLKOP_CPHASE")) * vco
               + (number(pll, "CLKOS_FPHASE") - number(pll, "CLKOP_FPHASE")) * step)
    return eclk + offset - sclk, setting, step, eclk


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("sdf", help="SDF written by nextpnr for the same run")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    args = parser.parse_args()

    errors = []
    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        arcs = read_sdf(args.sdf)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"error: cannot read the inputs: {error}")
        return 1

    found = {name for name, cell in module["cells"].items() if cell["type"] == "ECLKSYNCB"}
    for name in sorted(found - set(EDGE_CLOCKS)):
        errors.append(f"{name}: edge clock not in the plan")
    for name in sorted(set(EDGE_CLOCKS) - found):
        errors.append(f"{name}: edge clock missing")

    print("edge clock                plan       route      net                       wires  delay ns")
    for name in sorted(set(EDGE_CLOCKS) & found):
        kind, divider = EDGE_CLOCKS[name]
        try:
            net, wires, pips = route(module, module["cells"][name], "ECLKI")
        except CheckError as error:
            errors.append(f"{name}: {error}")
            continue
        fabric = any(FABRIC_INPUT in wire for wire in wires)
        source, delay = None, float("nan")
        for (src, dst), value in arcs.items():
            if dst == f"{name}/ECLKI":
                source, delay = src, value / 1000
        print(f"{name:25} {kind:10} {'fabric' if fabric else 'dedicated':10} {net:26} {len(wires) - 1:4}"
              f"  {delay:8.3f}")
        if fabric and kind != "fabric":
            errors.append(f"{name}: edge clock routed through fabric ({net})")
        if not fabric and kind == "fabric":
            errors.append(f"{name}: expected the pin over fabric routing, found a dedicated route from {source}")
        if fabric and any(PRIMARY_WIRE.search(wire) for wire in wires):
            errors.append(f"{name}: fabric route uses the primary clock network, whose delay nextpnr does not model")
        if kind == "fabric":
            pll = name.replace("edge_sync", "pll")
            try:
                _, reference_wires, reference_pips = route(module, module["cells"].get(pll, {"connections": {}}), "CLKI")
            except CheckError as error:
                errors.append(f"{pll}: {error}")
                continue
            for pip in fabric_reference(reference_wires, reference_pips):
                errors.append(f"{pll}: reference reaches the PLL over fabric ({pip})")

    print()
    print("PLL plane  required lag ns  set lag ns  step ns  error ns  ECLK pin to I/O logic ns")
    for name, (kind, divider) in sorted(EDGE_CLOCKS.items()):
        if kind != "fabric" or name not in found:
            continue
        plane = int(name[len("plane")])
        try:
            required, setting, step, eclk = sclk_lag(arcs, module, args.lpf, plane, divider)
        except (OSError, CheckError) as error:
            errors.append(f"plane {plane}: {error}")
            continue
        print(f"{plane:9}  {required / 1000:15.3f}  {setting / 1000:10.3f}  {step / 1000:7.3f}"
              f"  {(setting - required) / 1000:8.3f}  {eclk / 1000:24.3f}")
        if abs(setting - required) > step / 2:
            steps = round(required / step)
            errors.append(f"plane {plane}: SCLK lag {setting / 1000:.3f} ns is not the fine step nearest to the "
                          f"required {required / 1000:.3f} ns; the nearest setting is {steps} fine steps "
                          f"({steps // 8} VCO periods and {steps % 8} steps after CLKOP)")

    for error in errors:
        print(f"error: {error}")
    print(f"{len(EDGE_CLOCKS)} edge clocks checked, {len(errors)} problem(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
