#!/usr/bin/env python3
"""Setup (max-delay) report of every endpoint of one clock of a routed nextpnr-ecp5 design, by unit."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

from check_hold import SdfError, clock_domain, clocks_of, netlist_errors, read_netlist, read_sdf, timing_graph

# Our arrivals and nextpnr's are sums of the same integer picosecond figures,
# so they differ by float rounding only. The report's fmax is a 32-bit float.
REPORT_TOLERANCE_NS = 0.002

UNIT_DEPTH = 2
WORST_LISTED = 40

# A wide function spans several cells of a slice joined by dedicated wires
# (F1, FXA, FXB, FCI), so only an input from general routing starts a level.
LEVEL_INPUT = re.compile(r"([ABCD][01]?|M)$")


def unit_of(name):
    path = []
    for part in name.split(".")[:-1]:
        if "$" in part:
            break
        path.append(part)
    return ".".join(path[:UNIT_DEPTH]) or "(top)"


def second_half_carry_delay(path):
    """nextpnr's slow FCI to F delay of the second half of a carry slice, in ns."""
    with open(path) as handle:
        arcs = {(arc["from_pin"], arc["to_pin"]): max(arc["rising"][2], arc["falling"][2])
                for arc in json.load(handle)["SCCU2C"] if arc["type"] == "IOPath"}
    return (arcs[("FCI", "F1")] - arcs[("FCI", "FCO")]) / 1000.0


def longest_arrivals(starts, through, fanout):
    """Latest arrival at every pin reached from the launches, and the arc it came through."""
    def successors(node):
        for sink, delay in through.get(node, ()):
            yield sink, delay, False
        for sink, delay in fanout.get(node, ()):
            yield sink, delay, True

    # REACH
    waiting = defaultdict(int)
    seen = set(starts)
    stack = list(starts)
    while stack:
        node = stack.pop()
        for sink, _, _ in successors(node):
            waiting[sink] += 1
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)

    # TOPOLOGICAL ORDER
    arrival = {}
    came_from = {}
    for node, (delay, launch) in starts.items():
        arrival[node] = delay
        came_from[node] = launch
    ready = [node for node in seen if waiting[node] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        time = arrival[node]
        for sink, delay, route in successors(node):
            if time + delay > arrival.get(sink, -math.inf):
                arrival[sink] = time + delay
                came_from[sink] = (node, delay, route)
            waiting[sink] -= 1
            if waiting[sink] == 0:
                ready.append(sink)
    if done != len(seen):
        stuck = sorted(node for node in seen if waiting[node] > 0)
        raise SdfError(f"combinational loop through {len(stuck)} pins, for example {stuck[0][0]}/{stuck[0][1]}")
    return arrival, came_from


def trace(node, came_from, cells):
    """Launching register, LUT levels and route delay of the latest path into a pin."""
    levels = 0
    route = 0.0
    step = came_from[node]
    while len(step) == 3:
        source, delay, is_route = step
        if is_route:
            route += delay
        elif cells[source[0]]["type"] == "TRELLIS_COMB" and LEVEL_INPUT.match(source[1]):
            levels += 1
        step = came_from[source]
    return step[0], levels, route


def nextpnr_figures(path, clock):
    """The clock's critical path from report.json and the delay its fmax stands for, both in ns."""
    with open(path) as handle:
        report = json.load(handle)
    fmax = report["fmax"][clock]["achieved"]
    event = f"posedge {clock}"
    paths = [entry for entry in report["critical_paths"] if entry["from"] == event and entry["to"] == event]
    if len(paths) != 1:
        raise SdfError(f"{len(paths)} critical paths for {event}, expected one")
    steps = paths[0]["path"]
    if not steps:
        raise SdfError(f"empty critical path for {event}")
    total = sum(step["delay"] for step in steps)
    endpoint = f"{steps[-1]['to']['cell']}/{steps[-1]['to']['port']}"
    startpoint = steps[0]["from"]["cell"]
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        if net["event"] != event:
            continue
        for sink in net["endpoints"]:
            arrivals[(sink["cell"], sink["port"])].append(sink["delay"][1])
    return 1000.0 / fmax, total, startpoint, endpoint, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf from the same routed JSON")
    parser.add_argument("--clock", default="$glbnet$core_clk", help="clock net (default %(default)s)")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period the endpoints are held to")
    parser.add_argument("--cell-timing", help="Trellis cells.json of the speed grade, for the carry arcs the SDF "
                        "gets wrong")
    parser.add_argument("--report", help="report.json of the same run, whose critical path of the clock must agree")
    parser.add_argument("--worst", type=int, default=WORST_LISTED, help="endpoints listed (default %(default)s)")
    parser.add_argument("--fail-on-miss", action="store_true", help="exit nonzero when an endpoint misses the period")
    args = parser.parse_args()

    try:
        cells, names, _ = read_netlist(args.netlist)
        celltypes, interconnects, iopaths, checks = read_sdf(args.sdf, corner="max")
    except (OSError, ValueError, KeyError, SdfError) as error:
        print(f"error: {error}")
        return 1
    errors = netlist_errors(cells, celltypes)
    if errors:
        for error in errors[:20]:
            print("error:", error)
        return 1
    design_clocks, _ = clocks_of(cells, names)
    if args.clock not in design_clocks:
        print(f"error: {args.clock} clocks no register or RAM of the design, whose clocks are "
              + ", ".join(sorted(design_clocks)))
        return 1
    try:
        fanout, through, launches = timing_graph(cells, names, interconnects, iopaths, checks)
    except SdfError as error:
        print(f"error: {error}")
        return 1

    # CARRY INTO THE SECOND HALF OF A SLICE
    # The SDF gives the second half the first half's FCI to F figure. nextpnr
    # charges the slice's FCI to FCO to the first half and the rest of FCI to
    # F1 to the second, which we take from the speed-grade database.
    second_halves = [arcs for (name, pin), arcs in through.items()
                     if pin == "FCI" and any(sink[1] == "F" for sink, _ in arcs)
                     and cells[name]["type"] == "TRELLIS_COMB"
                     and cells[name].get("attributes", {}).get("NEXTPNR_BEL", "").endswith(".K1")
                     and str(cells[name]["parameters"].get("MODE", "")).strip() == "CCU2"]
    if second_halves:
        if not args.cell_timing:
            print(f"error: {len(second_halves)} carry cells in the second half of a slice need --cell-timing")
            return 1
        try:
            carry_delay = second_half_carry_delay(args.cell_timing)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            print(f"error: {args.cell_timing}: {error}")
            return 1
        for arcs in second_halves:
            arcs[:] = [(sink, carry_delay if sink[1] == "F" else delay) for sink, delay in arcs]

    # LATEST ARRIVAL FROM THE CLOCK'S OWN LAUNCHES
    starts = {}
    for node, domain, delay, clock_pin in launches:
        if domain == args.clock and delay > starts.get(node, (-math.inf,))[0]:
            starts[node] = (delay, (node[0], clock_pin))
    if not starts:
        print(f"error: no clock-to-output arc of {args.clock} in the SDF")
        return 1
    try:
        arrival, came_from = longest_arrivals(starts, through, fanout)
    except SdfError as error:
        print(f"error: {error}")
        return 1

    # ENDPOINTS
    endpoints = []
    unreached = 0
    other_edge = 0
    for name, cell_checks in checks.items():
        cell = cells[name]
        setup = {}
        for check in cell_checks:
            key = (check["pin"], check["clock"], check["clock_edge"])
            setup[key] = max(setup.get(key, check["setup"]), check["setup"])
        for (pin, clock_pin, edge), setup_time in setup.items():
            if edge != "posedge" and cell["parameters"].get("CLKMUX", "").strip() != "INV":
                print(f"error: {name}: check on {pin} against the {edge} of {clock_pin}, "
                      "which this check does not model")
                return 1
            domain = clock_domain(cell, clock_pin, "posedge", names)
            if domain is None:
                print(f"error: {name}: check on {pin} against unconnected clock pin {clock_pin}")
                return 1
            if domain == f"{args.clock} (negedge)":
                other_edge += 1
            if domain != args.clock:
                continue
            if (name, pin) not in arrival:
                unreached += 1
                continue
            total = arrival[(name, pin)] + setup_time
            endpoints.append((args.period_ns - total, total, setup_time, name, pin))
    if not endpoints:
        print(f"error: no endpoint of {args.clock} with a path from its own clock")
        return 1
    endpoints.sort()
    worst_slack, worst_arrival, _, worst_name, worst_pin = endpoints[0]
    misses = sum(1 for endpoint in endpoints if endpoint[0] < 0)

    print(f"setup check of {args.clock} against {args.period_ns:.3f} ns ({1000.0 / args.period_ns:.2f} MHz), "
          "max route and cell delays, same-clock paths only")
    print("arrival is clock-to-output, route and cell delays and the setup time of the endpoint")
    status = 0

    # AGAINST NEXTPNR
    if args.report:
        try:
            fmax_delay, path_delay, startpoint, endpoint, reported = nextpnr_figures(args.report, args.clock)
        except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError, SdfError) as error:
            print(f"error: {args.report}: {error}")
            return 1
        apart = max(abs(worst_arrival - fmax_delay), abs(worst_arrival - path_delay))
        verdict = "PASS" if apart <= REPORT_TOLERANCE_NS else "FAIL"
        print(f"{verdict} against {args.report}: worst arrival {worst_arrival:.3f} ns ({worst_name}/{worst_pin}), "
              f"nextpnr {fmax_delay:.3f} ns by fmax and {path_delay:.3f} ns by its critical path "
              f"({startpoint} to {endpoint}), {apart:.3f} ns apart, tolerance {REPORT_TOLERANCE_NS:.3f} ns")
        if apart > REPORT_TOLERANCE_NS:
            status = 1

        # Every pin on a net the clock launches, endpoints and cell inputs alike
        compared = beyond = 0
        largest = (0.0, "")
        for (name, pin), listed in reported.items():
            if len(listed) != 1 or (name, pin) not in arrival:
                continue
            compared += 1
            difference = abs(arrival[(name, pin)] - listed[0])
            beyond += difference > REPORT_TOLERANCE_NS
            largest = max(largest, (difference, f"{name}/{pin}"))
        verdict = "PASS" if compared and not beyond else "FAIL"
        print(f"{verdict} against {args.report}: {compared} pin arrivals compared, largest difference "
              f"{largest[0]:.3f} ns ({largest[1] or '-'}), {beyond} over {REPORT_TOLERANCE_NS:.3f} ns")
        if verdict == "FAIL":
            status = 1

    verdict = "FAIL" if misses and args.fail_on_miss else ("MISS" if misses else "PASS")
    print(f"{verdict} {args.clock}: {len(endpoints) + unreached} endpoints, {len(endpoints)} with a same-clock "
          f"path, {misses} miss {args.period_ns:.3f} ns, worst slack {worst_slack:.3f} ns")
    if misses and args.fail_on_miss:
        status = 1

    # BY UNIT
    units = defaultdict(list)
    kinds = defaultdict(list)
    for slack, total, _, name, pin in endpoints:
        units[unit_of(name)].append(total)
        kinds[cells[name]["type"] + " " + pin.rstrip("0123456789")].append(total)
    order = sorted(units, key=lambda unit: -max(units[unit]))
    width = max(len(name) for name in list(units) + list(kinds) + ["launching unit"]) + 2
    print()
    print(f"{'unit':{width}}{'endpoints':>10}{'miss':>8}{'worst slack':>13}")
    for unit in order:
        totals = units[unit]
        missed = sum(1 for total in totals if total > args.period_ns)
        print(f"{unit:{width}}{len(totals):10}{missed:8}{args.period_ns - max(totals):13.3f}")

    # Where the missing paths start, which is often another unit
    launched = defaultdict(list)
    for slack, _, _, name, pin in endpoints[:misses]:
        launched[unit_of(trace((name, pin), came_from, cells)[0])].append(slack)
    if launched:
        print()
        print(f"{'launching unit':{width}}{'misses':>10}{'':>8}{'worst slack':>13}")
        for unit in sorted(launched, key=lambda unit: min(launched[unit])):
            print(f"{unit:{width}}{len(launched[unit]):10}{'':>8}{min(launched[unit]):13.3f}")

    print()
    print(f"{'endpoint kind':{width}}{'endpoints':>10}{'miss':>8}{'worst slack':>13}")
    for kind in sorted(kinds, key=lambda kind: -max(kinds[kind])):
        totals = kinds[kind]
        missed = sum(1 for total in totals if total > args.period_ns)
        print(f"{kind:{width}}{len(totals):10}{missed:8}{args.period_ns - max(totals):13.3f}")

    # ARRIVAL HISTOGRAM
    bins = int(worst_arrival) + 1
    print()
    print(f"endpoints by arrival, 1 ns bins (column n holds n to n+1 ns, the period ends in column "
          f"{int(args.period_ns)})")
    print(f"{'unit':{width}}" + "".join(f"{start:6}" for start in range(bins)))
    for unit in order:
        counts = [0] * bins
        for total in units[unit]:
            counts[min(int(total), bins - 1)] += 1
        print(f"{unit:{width}}" + "".join(f"{count:6}" if count else f"{'.':>6}" for count in counts))

    # WORST ENDPOINTS
    print()
    print(f"{min(args.worst, len(endpoints))} worst endpoints (levels count LUTs entered from general routing, "
          "route is the share of the arrival spent in routing)")
    print(f"{'slack':>8}{'arrival':>9}{'levels':>7}{'route':>7}  endpoint <- launch")
    for slack, total, _, name, pin in endpoints[:args.worst]:
        launch, levels, route = trace((name, pin), came_from, cells)
        print(f"{slack:8.3f}{total:9.3f}{levels:7}{100 * route / total:6.0f}%  {name}/{pin} <- {launch}")

    print()
    if unreached:
        print(f"not timed: {unreached} endpoints of {args.clock} with no path from a register of that clock")
    if other_edge:
        print(f"not checked: {other_edge} endpoints on the falling edge of {args.clock}")
    print("not checked: paths from other clocks, which make crossings covers")
    return status


if __name__ == "__main__":
    sys.exit(main())
