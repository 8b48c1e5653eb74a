#!/usr/bin/env python3
"""Hold (min-delay) check of a routed nextpnr-ecp5 design from its SDF and routed JSON."""
import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

# nextpnr-ecp5 gives a global net zero route delay, and the Trellis timing
# database holds no figure for the global network, so the skew between two
# clock pins of one clock is neither in the SDF nor derivable from the
# database. The same assumed figure serves every clock; doc/pins.rst (Hold
# analysis) gives the reasoning.
CLOCK_SKEW_ALLOWANCE_NS = 0.30
SKEW_SOURCE = "assumed, no device figure for the global network"

# Launch and capture pairs with less margin than this are sorted by where
# their clock paths part. Hold margin here means arrival less hold time.
PARTING_MARGIN_NS = 1.0

# Our arrivals use the fast route figure and nextpnr's own use the slow one,
# so ours should never be the later; the margin covers rounding only.
REPORT_TOLERANCE_NS = 0.002

# CELL TYPES
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "DP16KD": {"CLKA", "CLKB"},
    "IOLOGIC": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
CLOCK_NETWORK = {"DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "EHXPLLL"}
PADS = {"TRELLIS_IO"}
KNOWN_TYPES = set(CLOCK_PINS) | COMBINATIONAL | CLOCK_NETWORK | PADS

# SDF LINES
TRIPLE = r"\((-?[0-9.eE+-]+):(-?[0-9.eE+-]+):(-?[0-9.eE+-]+)\)"
NAME = r"((?:\\.|[^\s()\\])+)"
PATTERNS = [
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close", re.compile(r"\)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider", re.compile(r"\(DIVIDER /\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (1|10|100)(ps|ns)\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?" + NAME + r"?\)$")),
    ("interconnect", re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME
                             + r"\) " + TRIPLE + " " + TRIPLE + r"\)$")),
]


class SdfError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    cell, _, pin = unescape(path).rpartition("/")
    if not cell or not pin:
        raise SdfError(f"no cell/pin in {path}")
    return cell, pin


def read_sdf(path, corner="min"):
    """Interconnects, IOPATHs and SETUPHOLD checks in ns, route and cell delays taken at the min or max corner."""
    if corner not in ("min", "max"):
        raise ValueError(f"unknown corner {corner}")
    interconnects = []
    iopaths = defaultdict(list)
    checks = defaultdict(list)
    celltypes = {}
    scale = None
    stack = []
    cell = celltype = None
    bound = 0 if corner == "min" else 1
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            for kind, pattern in PATTERNS:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise SdfError(f"{path}:{number}: cannot parse: {line[:120]}")
            fields = match.groups()

            def delays(first):
                values = [float(value) * scale for value in fields[first:first + 6]]
                return min(values[0], values[3]), max(values[2], values[5])

            if kind in ("interconnect", "iopath", "setuphold") and scale is None:
                raise SdfError(f"{path}:{number}: delay before TIMESCALE")
            if kind == "open":
                if fields[0] == "CELL":
                    cell = celltype = None
                stack.append(fields[0])
            elif kind == "close":
                if not stack:
                    raise SdfError(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
            elif kind == "timescale":
                scale = int(fields[0]) * (0.001 if fields[1] == "ps" else 1.0)
            elif kind == "celltype":
                celltype = fields[0]
            elif kind == "instance":
                cell = unescape(fields[0] or "")
                if celltype is None:
                    raise SdfError(f"{path}:{number}: INSTANCE before CELLTYPE")
                if cell:
                    celltypes[cell] = celltype
            elif kind == "interconnect":
                if stack[-2:] != ["DELAY", "ABSOLUTE"]:
                    raise SdfError(f"{path}:{number}: INTERCONNECT outside DELAY ABSOLUTE")
                interconnects.append((split_pin(fields[0]), split_pin(fields[1]), delays(2)[bound]))
            elif kind == "iopath":
                if stack[-2:] != ["DELAY", "ABSOLUTE"] or not cell:
                    raise SdfError(f"{path}:{number}: IOPATH outside a cell's DELAY ABSOLUTE")
                iopaths[cell].append((unescape(fields[0]), unescape(fields[1]), delays(2)[bound]))
            elif kind == "setuphold":
                if stack[-1:] != ["TIMINGCHECK"] or not cell:
                    raise SdfError(f"{path}:{number}: SETUPHOLD outside a cell's TIMINGCHECK")
                values = [float(value) * scale for value in fields[4:10]]
                checks[cell].append({
                    "pin": unescape(fields[1]),
                    "clock": unescape(fields[3]),
                    "clock_edge": fields[2],
                    "setup": max(values[0:3]),
                    "hold": max(values[3:6]),
                })
    if stack:
        raise SdfError(f"{path}: file ends inside {stack[-1]}")
    if scale is None:
        raise SdfError(f"{path}: no TIMESCALE")
    return celltypes, interconnects, iopaths, checks


def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise SdfError(f"{path}: expected one flattened module, found {len(modules)}")
    top = next(iter(modules.values()))
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    return top["cells"], names, top["netnames"]


def pin_net(cell, pin, names):
    bits = cell["connections"].get(pin, [])
    if not bits or not isinstance(bits[0], int):
        return None
    return names.get(bits[0], f"bit{bits[0]}")


def clock_domain(cell, pin, edge, names):
    net = pin_net(cell, pin, names)
    if net is None:
        return None
    inverted = cell["parameters"].get("CLKMUX", "").strip() == "INV"
    if inverted:
        edge = "negedge" if edge == "posedge" else "posedge"
    return net if edge == "posedge" else f"{net} (negedge)"


def netlist_errors(cells, celltypes):
    """What keeps the netlist and the SDF from being analysed together."""
    errors = []
    for name, celltype in celltypes.items():
        if name not in cells:
            errors.append(f"SDF cell {name} is not in the netlist")
        elif cells[name]["type"] != celltype:
            errors.append(f"SDF cell {name} is {celltype}, netlist says {cells[name]['type']}")
    unknown = sorted({cell["type"] for cell in cells.values()} - KNOWN_TYPES)
    if unknown:
        errors.append("cell types this check does not model: " + ", ".join(unknown))
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" and any(re.match(r"(CLK\w*|WCK)MUX$", key) and str(value).strip() == "INV"
                                                for key, value in cell["parameters"].items()):
            errors.append(f"{name} ({cell['type']}): inverted clock, which this check does not model")
    return errors


def clocks_of(cells, names):
    """Clock domains of the clock pins, and the edge clocks of the I/O logic."""
    design_clocks = set()
    edge_clocks = set()
    for cell in cells.values():
        for pin in CLOCK_PINS.get(cell["type"], ()):
            domain = clock_domain(cell, pin, "posedge", names)
            if domain:
                design_clocks.add(domain)
        if cell["type"] == "IOLOGIC":
            net = pin_net(cell, "ECLK", names)
            if net:
                edge_clocks.add(net)
    return design_clocks, edge_clocks


def timing_graph(cells, names, interconnects, iopaths, checks):
    """Route arcs by source pin, combinational arcs by input pin, and the clock-to-output launches."""
    fanout = defaultdict(list)
    for (source, sink, delay) in interconnects:
        if source[0] not in cells or sink[0] not in cells:
            raise SdfError(f"interconnect {source} -> {sink} names a cell that is not in the netlist")
        if delay < 0:
            raise SdfError(f"negative interconnect delay {source} -> {sink}")
        fanout[source].append((sink, delay))
    through = defaultdict(list)
    launches = []
    for name, paths in iopaths.items():
        cell = cells[name]
        clocks = CLOCK_PINS.get(cell["type"], set())
        second_half = False
        if cell["type"] == "TRELLIS_COMB" and str(cell["parameters"].get("MODE", "")).strip() == "CCU2":
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            if not re.search(r"\.K[01]$", bel):
                raise SdfError(f"{name}: carry cell without a placed slice half ({bel!r})")
            second_half = bel.endswith(".K1")
        for source, sink, delay in paths:
            # An SDF written from a routed JSON gives both halves of a carry
            # slice the first half's figures. nextpnr's own analysis passes
            # the carry through the second half with no delay, so we do too.
            if second_half and (source, sink) == ("FCI", "FCO"):
                delay = 0.0
            if delay < 0:
                raise SdfError(f"negative cell delay {name} {source} -> {sink}")
            if source in clocks:
                domain = clock_domain(cell, source, "posedge", names)
                if domain:
                    launches.append(((name, sink), domain, delay, source))
            elif cell["type"] in COMBINATIONAL:
                through[(name, source)].append(((name, sink), delay))
            elif cell["type"] not in CLOCK_NETWORK:
                raise SdfError(f"{name} ({cell['type']}): arc {source} -> {sink} is neither clock-to-output "
                               "nor combinational")
    for name in checks:
        if cells[name]["type"] not in CLOCK_PINS:
            raise SdfError(f"{name} ({cells[name]['type']}): timing check on a cell type this check does not model")
    return fanout, through, launches


# CLOCK TREE
# A primary clock reaches a tile from the centre through a quadrant feed, the
# quadrant's horizontal spine, a vertical spine at a tap column and a branch
# along the row. The last of these that two clock pins share is where their
# clock paths part.
PARTINGS = ("tile", "branch", "vertical spine", "horizontal spine", "centre")
ROUTED_PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+?)->(-?\d+)_(-?\d+)_(\S+)$")
TILE = re.compile(r"X(\d+)/Y(\d+)/")


def read_globals(path):
    with open(path) as handle:
        data = json.load(handle)
    quadrants = [(name, q["x0"], q["y0"], q["x1"], q["y1"]) for name, q in data["quadrants"].items()]
    taps = []
    for name, tap in data["taps"].items():
        taps.append((tap["lx0"], tap["lx1"], name, "left"))
        taps.append((tap["rx0"], tap["rx1"], name, "right"))
    if not quadrants or not taps:
        raise SdfError(f"{path}: no quadrants or taps")
    return quadrants, taps


def clock_entries(cells, netnames):
    """A function giving the tile of the branch wire that feeds a clock pin, read from the routed global nets."""
    parent = {}
    for net_name, net in netnames.items():
        routing = net.get("attributes", {}).get("ROUTING", "")
        if not net_name.startswith("$glbnet$") or not routing:
            continue
        fields = routing.split(";")
        for index in range(0, len(fields) - 2, 3):
            wire, pip = fields[index], fields[index + 1]
            if not pip:
                continue
            match = ROUTED_PIP.match(pip)
            if not match:
                raise SdfError(f"{net_name}: cannot read routed pip {pip}")
            x, y = int(match[1]) + int(match[3]), int(match[2]) + int(match[4])
            parent[wire] = f"X{x}/Y{y}/{match[5]}"

    def entry(name, pin):
        cell = cells[name]
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        tile = TILE.match(bel)
        if not tile:
            raise SdfError(f"{name}: not placed ({bel!r})")
        x, y = int(tile[1]), int(tile[2])
        if cell["type"] in ("TRELLIS_FF", "TRELLIS_COMB"):
            return x, y
        # Block RAM and I/O logic take their clock from a branch a few tiles away
        if cell["type"] == "DP16KD":
            wire = f"X{x}/Y{y}/JCLK{pin[-1]}_EBR"
        else:
            wire = f"X{x}/Y{y}/JCLK{bel[-1]}_IOLOGIC"
        seen = 0
        while "HPBX" not in wire.rsplit("/", 1)[-1]:
            if wire not in parent or seen > 8:
                raise SdfError(f"{name}/{pin}: no routed path from a branch wire to {wire}")
            wire = parent[wire]
            seen += 1
        tile = TILE.match(wire)
        return int(tile[1]), int(tile[2])

    return entry


def parting(a, b, quadrants, taps):
    """Where the clock paths to branch tiles a and b part."""
    def quadrant(tile):
        for name, x0, y0, x1, y1 in quadrants:
            if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1:
                return name
        raise SdfError(f"tile {tile} lies in no quadrant")

    def tap(tile):
        for x0, x1, name, side in taps:
            if x0 <= tile[0] <= x1:
                return name, side
        raise SdfError(f"column {tile[0]} lies under no tap")

    if a == b:
        return "tile"
    if quadrant(a) != quadrant(b):
        return "centre"
    tap_a, tap_b = tap(a), tap(b)
    if tap_a[0] != tap_b[0]:
        return "horizontal spine"
    if a[1] != b[1] or tap_a[1] != tap_b[1]:
        return "vertical spine"
    return "branch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf from the same routed JSON")
    parser.add_argument("--skew", type=float, default=CLOCK_SKEW_ALLOWANCE_NS,
                        help="clock skew allowance in ns (default %(default)s, assumed)")
    parser.add_argument("--paths", type=int, default=3, help="worst paths listed per clock")
    parser.add_argument("--report", help="report.json of the same run, whose minimum arrivals are compared with ours")
    parser.add_argument("--globals", help="Trellis globals.json of the device; sorts the short paths by where their "
                        "clock paths part")
    args = parser.parse_args()

    try:
        cells, names, netnames = read_netlist(args.netlist)
        celltypes, interconnects, iopaths, checks = read_sdf(args.sdf)
        if args.globals:
            quadrants, taps = read_globals(args.globals)
            entry_tile = clock_entries(cells, netnames)
    except (OSError, ValueError, KeyError, SdfError) as error:
        print(f"error: {error}")
        return 1

    # NETLIST AGAINST SDF
    errors = netlist_errors(cells, celltypes)
    if errors:
        for error in errors[:20]:
            print("error:", error)
        return 1

    design_clocks, edge_clocks = clocks_of(cells, names)

    try:
        fanout, through, launches = timing_graph(cells, names, interconnects, iopaths, checks)
    except SdfError as error:
        print(f"error: {error}")
        return 1

    # MINIMUM ARRIVAL PER LAUNCHING CLOCK
    arrival = {}
    heap = []
    for node, domain, delay, _ in launches:
        key = (node, domain)
        if delay < arrival.get(key, (float("inf"),))[0]:
            arrival[key] = (delay, None)
            heapq.heappush(heap, (delay, node, domain))
    while heap:
        time, node, domain = heapq.heappop(heap)
        if time > arrival[(node, domain)][0]:
            continue
        for sink, delay in through.get(node, []) + fanout.get(node, []):
            key = (sink, domain)
            total = time + delay
            if total < arrival.get(key, (float("inf"),))[0]:
                arrival[key] = (total, node)
                heapq.heappush(heap, (total, sink, domain))

    # LAUNCHES WITHIN REACH OF AN ENDPOINT
    # The arrival above keeps only the earliest launch of each endpoint. Where
    # the clock paths part depends on the launch, so every launch that arrives
    # within the parting margin is found again by a bounded backward search.
    backward = defaultdict(list)
    for source, sinks in list(fanout.items()) + list(through.items()):
        for sink, delay in sinks:
            backward[sink].append((source, delay))
    launched_at = defaultdict(list)
    for node, domain, delay, clock_pin in launches:
        launched_at[node].append((domain, clock_pin, delay))

    def launches_within(endpoint, domain, budget):
        found = {}
        best = {endpoint: 0.0}
        queue = [(0.0, endpoint)]
        while queue:
            time, node = heapq.heappop(queue)
            if time > best[node]:
                continue
            for launch_domain, clock_pin, delay in launched_at.get(node, []):
                total = time + delay
                if launch_domain == domain and total <= budget:
                    key = (node[0], clock_pin)
                    found[key] = min(found.get(key, total), total)
            for source, delay in backward.get(node, []):
                total = time + delay
                if total <= budget and total < best.get(source, float("inf")):
                    best[source] = total
                    heapq.heappush(queue, (total, source))
        return found

    # ENDPOINTS
    per_clock = defaultdict(lambda: {"checked": 0, "timed": 0, "paths": [], "kinds": {},
                                     "partings": {level: [0, None] for level in PARTINGS}})
    skipped = defaultdict(int)
    for name, cell_checks in checks.items():
        cell = cells[name]
        merged = {}
        for check in cell_checks:
            key = (check["pin"], check["clock"], check["clock_edge"])
            merged[key] = max(merged.get(key, check["hold"]), check["hold"])
        for (pin, clock_pin, edge), hold in merged.items():
            if cell["type"] == "TRELLIS_FF" and pin == "LSR" \
                    and cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC":
                skipped["TRELLIS_FF asynchronous LSR (removal, not a hold path)"] += 1
                continue
            if edge != "posedge" and cell["parameters"].get("CLKMUX", "").strip() != "INV":
                print(f"error: {name}: check on {pin} against the {edge} of {clock_pin}, "
                      "which this check does not model")
                return 1
            domain = clock_domain(cell, clock_pin, "posedge", names)
            if domain is None:
                print(f"error: {name}: check on {pin} against unconnected clock pin {clock_pin}")
                return 1
            entry = per_clock[domain]
            entry["checked"] += 1
            kind = entry["kinds"].setdefault(cell["type"] + " " + pin.rstrip("0123456789"), [0, 0, None])
            kind[0] += 1
            key = ((name, pin), domain)
            if key not in arrival:
                continue
            entry["timed"] += 1
            slack = arrival[key][0] - hold - args.skew
            entry["paths"].append((slack, arrival[key][0], hold, name, pin))
            kind[1] += 1
            kind[2] = slack if kind[2] is None else min(kind[2], slack)
            if args.globals and arrival[key][0] - hold <= PARTING_MARGIN_NS:
                try:
                    capture = entry_tile(name, clock_pin)
                    for (launch, launch_pin), time in launches_within((name, pin), domain,
                                                                     hold + PARTING_MARGIN_NS).items():
                        level = entry["partings"][parting(entry_tile(launch, launch_pin), capture, quadrants, taps)]
                        level[0] += 1
                        margin = time - hold
                        level[1] = margin if level[1] is None else min(level[1], margin)
                except SdfError as error:
                    print(f"error: {error}")
                    return 1

    # AGAINST NEXTPNR'S OWN ARRIVALS
    skew_source = SKEW_SOURCE if args.skew == CLOCK_SKEW_ALLOWANCE_NS else "given on the command line"
    print(f"hold check: clock skew allowance {args.skew:.3f} ns on every clock ({skew_source}), "
          "min delays against max hold times")
    status = 0
    if args.report:
        try:
            with open(args.report) as handle:
                nets = json.load(handle)["detailed_net_timings"]
        except (OSError, ValueError, KeyError) as error:
            print(f"error: {args.report}: {error}")
            return 1
        listed = defaultdict(int)
        for net in nets:
            for endpoint in net["endpoints"]:
                listed[(endpoint["cell"], endpoint["port"])] += 1
        compared = later = 0
        latest = (float("-inf"), "")
        for net in nets:
            if not net["event"].startswith("posedge "):
                continue
            launch = net["event"].split(" ", 1)[1]
            for endpoint in net["endpoints"]:
                key = ((endpoint["cell"], endpoint["port"]), launch)
                if listed[key[0]] != 1 or key not in arrival:
                    continue
                compared += 1
                difference = arrival[key][0] - endpoint["delay"][0]
                later += difference > REPORT_TOLERANCE_NS
                latest = max(latest, (difference, f"{endpoint['cell']}/{endpoint['port']}"))
        if compared == 0:
            print(f"error: {args.report}: no endpoint to compare")
            return 1
        verdict = "FAIL" if later else "PASS"
        print(f"{verdict} against {args.report}: {compared} endpoints compared, largest excess of ours over "
              f"nextpnr's minimum arrival {latest[0]:.3f} ns ({latest[1]}), {later} over {REPORT_TOLERANCE_NS:.3f} ns")
        if later:
            status = 1

    # REPORT
    for clock in sorted(design_clocks | set(per_clock)):
        entry = per_clock.get(clock)
        if not entry or entry["timed"] == 0:
            print(f"FAIL {clock}: no endpoint with a path from its own clock")
            status = 1
            continue
        entry["paths"].sort()
        worst = entry["paths"][0][0]
        verdict = "PASS" if worst >= 0 else "FAIL"
        if worst < 0:
            status = 1
        violations = sum(1 for path in entry["paths"] if path[0] < 0)
        print(f"{verdict} {clock}: {entry['checked']} endpoints checked, {entry['timed']} with a same-clock path, "
              f"worst hold slack {worst:.3f} ns, {violations} violations")
        for kind, (checked, timed, kind_worst) in sorted(entry["kinds"].items()):
            worst_text = f"{kind_worst:.3f}" if kind_worst is not None else "-"
            print(f"     {kind:22} {checked:6} checked {timed:6} timed  worst {worst_text}")
        if args.globals:
            print(f"     launch and capture pairs within {PARTING_MARGIN_NS:.1f} ns of hold, "
                  "by where the clock paths part:")
            for level in PARTINGS:
                count, margin = entry["partings"][level]
                margin_text = f"least margin {margin:.3f} ns" if margin is not None else "-"
                print(f"       {level:17} {count:6} pairs  {margin_text}")
        for slack, time, hold, name, pin in entry["paths"][:args.paths]:
            print(f"     slack {slack:7.3f}  arrival {time:6.3f}  hold {hold:6.3f}  {name}/{pin}")
            node = arrival[((name, pin), clock)][1]
            trail = []
            while node is not None:
                trail.append(f"{node[0]}/{node[1]}")
                node = arrival[(node, clock)][1]
            print("       from " + " <- ".join(trail[:6]) + (" ..." if len(trail) > 6 else ""))
    for reason, count in sorted(skipped.items()):
        print(f"not checked: {count} {reason}")
    for net in sorted(edge_clocks):
        print(f"not checked: edge clock {net}, the SDF has no IOLOGIC check against ECLK")
    print("not checked: DPRAM write-through (WCK to F), the SDF has no arc for it")
    return status


if __name__ == "__main__":
    sys.exit(main())
