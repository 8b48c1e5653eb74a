"""Clock insertion delays of every global net as nextpnr's own chip database gives them.

Run inside nextpnr-ecp5 with --run on a routed JSON; nextpnr provides ctx.
"""
import re
from collections import Counter, defaultdict


def kind(wire):
    return re.sub(r"\d", "", wire.rsplit("/", 1)[-1])


# The binding's iterators serve plain for loops only.
nets = []
for name, net in ctx.nets:
    if name.startswith("$glbnet$"):
        nets.append((name, net))
nets.sort(key=lambda item: item[0])
if not nets:
    raise RuntimeError("no global net in the design")

for name, net in nets:
    wires = {}
    for wire, binding in net.wires:
        wires[wire] = binding
    if not wires:
        raise RuntimeError(f"{name} is not routed")

    # SWITCHES OF THE NET
    switches = Counter()
    for wire, binding in wires.items():
        if binding.pip:
            delay = ctx.getPipDelay(binding.pip)
            switches[(kind(wire), ctx.getDelayNS(delay.minDelay()), ctx.getDelayNS(delay.maxDelay()))] += 1
        else:
            switches[(kind(wire), None, None)] += 1

    # CLOCK PINS BELOW THE BRANCH
    # Above its branch wire every clock pin has the same switches (centre feed,
    # quadrant feed, spine, tap), so only the part below it can differ.
    below = defaultdict(list)
    for user in net.users:
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        delay = 0.0
        count = 0
        while wire in wires and wires[wire].pip:
            pip = wires[wire].pip
            delay += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            count += 1
            wire = ctx.getPipSrcWire(pip)
        if "HPBX" not in kind(wire):
            raise RuntimeError(f"{name}: {user.cell.name}/{user.port} does not reach a branch wire ({wire})")
        below[(user.cell.type, user.port)].append((round(delay, 3), count))

    route = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, net.users[0]))
    print(f"{name}: {len(net.users)} clock pins, route delay given to the net {route:.3f} ns")
    for (wire_kind, low, high), count in sorted(switches.items(), key=str):
        figure = "bound without a switch" if low is None else f"switch {low:.3f} to {high:.3f} ns"
        print(f"    {wire_kind:16} {count:6}  {figure}")
    for (cell_type, port), values in sorted(below.items()):
        delays = sorted({delay for delay, _ in values})
        counts = sorted({count for _, count in values})
        print(f"    below the branch, {cell_type} {port}: {len(values)} pins, {counts} switches, "
              f"{delays[0]:.3f} to {delays[-1]:.3f} ns")
