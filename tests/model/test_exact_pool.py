import random

import pytest

from fic_model.core import HOLD_CYCLES, HOLD_RISE_CYCLE
from traffic import (CLASSES, PLANES, Bench, base_config, counter, exact_margin, hold_span,
                     probe_bench, write, xoff_bit)

SEEDS = range(24)
RANDOM_CYCLES = 1500


def regions(out):
    return [None if decision is None else decision.region for decision in out.decisions]


def fill(bench, plan, source=0):
    """plan: classes, one arrival a cycle on the planes in turn."""
    if bench.cycle < PLANES:
        # planes 0 to 3 take their first targets at the end of cycles 0 to 3
        bench.run(PLANES - bench.cycle)
    for number, cls in enumerate(plan):
        bench.send(bench.cycle % PLANES, (source + number) % 32, cls)
        bench.step()
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)


def decide_one(bench, plane, source, cls):
    """Present one arrival and step until it is decided; its region, the
    margin of its class just before and the output of its cycle."""
    bench.send(plane, source, cls)
    while True:
        margin = bench.core.margin(cls)
        out = bench.step()
        if regions(out)[plane] not in ("wait", "hold"):
            return out.decisions[plane].region, margin, out


def present_together(bench, arrivals):
    """Present (plane, source, class) arrivals in one cycle and step until
    all are decided; (cycle offset, plane, region) in decision order and the
    output of every cycle."""
    first = bench.cycle
    done = len(bench.decided)
    for plane, source, cls in arrivals:
        bench.send(plane, source, cls)
    outs = []
    while bench.pending_arrivals():
        outs.append(bench.step())
        assert len(outs) <= 20
    decided = [(cycle - first, plane, decision.region)
               for cycle, plane, _, decision in bench.decided[done:]]
    return decided, outs


# LIMIT REACHED EXACTLY

@pytest.mark.parametrize("shift, size, held, margins", [
    (-7, 403, 16, [387, 258, 129, 0]),
    (0, 40, 10, [30 - 2 * k for k in range(15)] + [0]),
    (3, 30, 3, [216 - 9 * k for k in range(24)] + [0]),
])
def test_limit_reached_exactly(shift, size, held, margins):
    """Lossy class 5 (alpha 1) holds some pool cells, so class 2 starts
    from F = P - held. Class 2 (no reserve) is admitted while its margin is
    above zero, one cell at a time. For alpha 2^-7 the margin is
    F - 128 p, which falls by 129 a cell: 387, 258, 129, and the fourth
    cell is refused at exactly 0 with p = 3 = ceil(384 / 128). For alpha 1
    it falls by 2 from 30 and the sixteenth is refused at 0 with
    p = 15 = F. For alpha 8 it is 8 F - p and falls by 9 from 216, and the
    twenty-fifth is refused at 0 with p = 24 = 8 x 3. In every case p then
    equals the limit, the smallest p that fails the test."""
    bench = Bench(base_config(P=size, alpha_shift={2: shift}))
    bench.line_ready = False
    fill(bench, [5] * held)
    assert bench.core.p[5] == held

    found = []
    for number in range(len(margins)):
        region, margin, _ = decide_one(bench, number % PLANES, 10 + number % 20, 2)
        found.append((region, margin))
    assert found == [("pool", m) for m in margins[:-1]] + [("drop", 0)]
    core = bench.core
    assert core.p[2] == len(margins) - 1 == core.limit(2)
    assert core.margin(2) == 0


@pytest.mark.parametrize("pointer, region, margin, limit", [
    (0, "pool", 2, 2),
    (1, "drop", -1, 2),
])
def test_refused_exactly_at_limit_while_another_class_fills(pointer, region, margin, limit):
    """P = 400. Class 0 (alpha 2^-7) holds 2 pool cells and class 1
    (alpha 8) 140, so F = 258 and m[0] = 258 - 256 = 2. Class 0 on plane 0
    and class 1 on planes 1 to 3 are presented together. With pointer 0
    class 0 is decided first and takes its third cell at a margin of 2,
    and the class 1 cells then leave F = 254, a limit of 2 below its use.
    With pointer 1 the three class 1 cells are decided first, F falls to
    255, and class 0 is refused at a margin of -1 with p = 2, exactly its
    limit ceil(255 / 128). The class 1 cells are admitted either way."""
    bench = Bench(base_config(P=400, alpha_shift={0: -7, 1: 3}))
    bench.line_ready = False
    fill(bench, [0, 0] + [1] * 140)
    core = bench.core
    assert (core.p[0], core.p[1], core.margin(0)) == (2, 140, 2)

    bench.idle_to(pointer)
    margins = {}
    first = bench.cycle
    for plane, cls in ((0, 0), (1, 1), (2, 1), (3, 1)):
        bench.send(plane, 20 + plane, cls)
    while bench.pending_arrivals():
        margins[bench.cycle] = core.margin(0)
        bench.step()
    decided = {plane: (cycle, decision.region)
               for cycle, plane, _, decision in bench.decided if cycle >= first}
    cycle, found = decided[0]
    assert (found, margins[cycle]) == (region, margin)
    assert [decided[plane][1] for plane in (1, 2, 3)] == ["pool"] * 3
    assert core.limit(0) == limit
    assert core.p[0] == (3 if region == "pool" else 2)
    if region == "drop":
        assert core.p[0] == core.limit(0)


# FOUR ARRIVALS ACROSS THE BOUNDARIES

@pytest.mark.parametrize("pointer", range(PLANES))
def test_four_arrivals_cross_reserve_pool_and_headroom(pointer):
    """Lossless class 4 with G = 1, P = 2, H = 1, alpha 1. Four arrivals
    presented together in a are decided in a + 1 to a + 4 in pointer
    order: the reserve, the pool (margin 2), headroom (margin 1 - 1 = 0)
    and a drop counted as a lossless loss. XOFF is set on the edge that
    ends the pool decision, which leaves the margin at 0."""
    bench = Bench(base_config(G={4: 1}, H={4: 1}, lossless={4: True}, P=2))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    decided, outs = present_together(bench, [(plane, plane, 4) for plane in range(PLANES)])
    assert decided == [(k + 1, (pointer + k) % PLANES, region) for k, region
                       in enumerate(["reserve", "pool", "headroom", "drop"])]
    assert [xoff_bit(out, 4) for out in outs] == [0, 0, 1, 1, 1]
    core = bench.core
    assert (core.g[4], core.p[4], core.h[4], core.margin(4)) == (1, 1, 1, 0)
    assert counter(outs[-1].counters, "lossless_loss") == 1
    assert counter(outs[-1].counters, "wait") == 0


# POOL SIZE ZERO

def test_no_pool_with_p_zero():
    """P = 0, so every margin is zero for an empty class whatever its
    alpha. Lossless class 4 (G = 2, alpha 8) on planes 0 to 2 and lossy
    class 1 (G = 1, alpha 2^-7) on plane 3 are presented together with
    pointer 0 in cycle a and decided in a + 1 to a + 4. Class 4 takes its
    two reserve cells and then headroom, and XOFF is clear while its
    reserve has room and set from the second cell.
    Class 1 takes its reserve cell, and its next cell is dropped at a
    margin of 0."""
    bench = Bench(base_config(G={1: 1, 4: 2}, H={4: 40}, lossless={4: True},
                              alpha_shift={1: -7, 4: 3}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(0)
    decided, outs = present_together(bench, [(0, 0, 4), (1, 1, 4), (2, 2, 4), (3, 3, 1)])
    assert [(offset, region) for offset, _, region in decided] == [
        (1, "reserve"), (2, "reserve"), (3, "headroom"), (4, "reserve")]
    assert [xoff_bit(out, 4) for out in outs] == [0, 0, 1, 1, 1]
    region, margin, _ = decide_one(bench, 3, 4, 1)
    assert (region, margin) == ("drop", 0)
    core = bench.core
    assert (core.pool, core.margin(1), core.margin(4)) == (0, 0, 0)
    assert (core.limit(1), core.limit(4)) == (0, 0)


# RESERVE ZERO

@pytest.mark.parametrize("shift, size, pool_cells", [(-7, 129, 1), (0, 4, 2), (3, 1, 1)])
def test_pool_first_with_zero_reserve(shift, size, pool_cells):
    """G = 0, so the reserve rule never applies and lossless class 4 goes
    straight to the pool. Alpha 2^-7 with P = 129 admits one cell (margin
    129, then 128 - 128 = 0), alpha 1 with P = 4 two (4, then 3 - 1 = 2,
    then 0) and alpha 8 with P = 1 one (8, then 0 - 1 = -1). The next cell
    goes to headroom."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, alpha_shift={4: shift}, P=size))
    bench.line_ready = False
    bench.run(PLANES)
    found = [decide_one(bench, number % PLANES, number, 4)[0] for number in range(pool_cells + 1)]
    assert found == ["pool"] * pool_cells + ["headroom"]
    assert bench.core.margin(4) <= 0 and xoff_bit(bench.outs[-1], 4)


def test_lossless_class_without_buffer_stays_in_xoff():
    """A lossless class with G = 0 and P = 0 has no buffer to offer, so
    g >= G with a margin of 0 holds XOFF from the first cycle, before any
    arrival, and its first cell goes to headroom."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}))
    bench.line_ready = False
    outs = [bench.step() for _ in range(PLANES)]
    assert [xoff_bit(out, 4) for out in outs] == [1] * PLANES
    assert decide_one(bench, 0, 0, 4)[0] == "headroom"


# DEPARTURE NEXT TO A DECISION

@pytest.mark.parametrize("shift, size, pool_cells, raised", [
    (-7, 258, 2, 129),
    (0, 10, 5, 2),
    (3, 9, 8, 9),
])
@pytest.mark.parametrize("offset, region", [(1, "pool"), (0, "drop"), (-1, "drop")])
def test_departure_of_same_class_next_to_the_decision_cycle(shift, size, pool_cells, raised,
                                                            offset, region):
    """Lossy class 1 (no reserve) fills the pool to a margin of exactly 0.
    One of its cells departs in cycle d and the departure is applied in
    d + 1 before the decision, so a cell of the class decided in d + 1 sees
    the margin raised by 1 + 2^a or 1 + 2^-a and goes to the pool. A cell
    decided in d itself sees the counters without the departure, a margin
    of 0, and is dropped, and so is one decided in d - 1. Each cell is
    presented and picked in the cycle before its decision."""
    cfg = base_config(P=size, alpha_shift={1: shift})

    def prepared():
        bench = probe_bench(cfg)
        bench.line_ready = False
        fill(bench, [1] * pool_cells)
        assert bench.core.margin(1) == 0
        bench.run_until(lambda out: len(bench.releases()) == pool_cells, 2000)
        bench.run(PLANES)
        return bench

    twin = prepared()
    opened = twin.cycle + 2
    twin.run(2)
    twin.line_ready = True
    departed = twin.run_until(lambda out: out.departure is not None, 100).cycle
    assert departed == opened

    bench = prepared()
    bench.run(departed + offset - 1 - bench.cycle)
    plane = bench.cycle % PLANES
    assert bench.outs[-1].targets[plane] is not None
    bench.send(plane, 31, 1)
    out = bench.step(line_ready=bench.cycle >= departed)
    assert out.decisions[plane].region == "wait" and bench.picks[-1] == plane
    out = bench.step(line_ready=bench.cycle >= departed)
    assert out.cycle == departed + offset
    assert out.decisions[plane].region == region
    assert (out.departure is not None) == (offset == 0)
    seen = bench.core.seen[-1]
    assert exact_margin(seen, 1) == (raised if offset == 1 else 0)
    if offset == 1:
        assert bench.applied().cls == 1
    if offset >= 0:
        assert bench.core.p[1] == pool_cells


# REVIEW FINDING R13

@pytest.mark.parametrize("shift, size, margins", [
    (-7, 516, [516, 516, 387, 258, 129, 0]),
    (0, 8, [8, 8, 6, 4, 2, 0]),
    (3, 4, [32, 32, 23, 14, 5, -4]),
])
def test_r13_xoff_on_the_edge_of_the_crossing_decision(shift, size, margins):
    """Lossless class 4 with no reserve. Four arrivals presented together
    in t are decided in t + 1 to t + 4, and the fourth takes the margin to
    0 or below: alpha 2^-7 with P = 516 (129 a cell), alpha 1 with P = 8
    and alpha 8 with P = 4 (9 a cell). XOFF is registered from the state
    after each cycle, so it is set on the edge that ends t + 4, four cycles
    after the fourth arrival was presented, and is clear before."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, alpha_shift={4: shift}, P=size))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(2)
    before = []
    for plane in range(PLANES):
        bench.send(plane, plane, 4)
    outs = []
    while bench.pending_arrivals():
        before.append(bench.core.margin(4))
        outs.append(bench.step())
    assert len(outs) == PLANES + 1
    assert before + [bench.core.margin(4)] == margins
    assert [regions(out).count("pool") for out in outs] == [0] + [1] * PLANES
    assert not xoff_bit(bench.outs[-PLANES - 2], 4)
    assert [xoff_bit(out, 4) for out in outs] == [0, 0, 0, 0, 1]


# XOFF CLEAR

def test_xoff_clear_with_scaled_hysteresis():
    """Lossless class 4 (G = 8, alpha 2^-2, strict) holds its reserve and
    15 pool cells of P = 100, so m[4] = 85 - 60 = 25. Lossy class 1
    (alpha 1) takes 25 pool cells, which leaves m[4] = 60 - 60 = 0 and sets
    XOFF, and the next class 4 cell goes to headroom. Class 4 then drains
    one cell per departure, headroom first. XOFF clears when h = 0 and
    m[4] > hyst x 2^2 = 32: the headroom departure leaves 0, and each pool
    departure raises the margin by 1 + 4 = 5, so 5 to 30 hold XOFF and 35
    clears it on the edge that ends the cycle after the departure, which
    applies it. Without the 2^2 factor the margin of 10 would already clear
    it."""
    bench = Bench(base_config(P=100, G={4: 8}, H={4: 40}, lossless={4: True},
                              alpha_shift={4: -2}, strict={4: True}))
    bench.line_ready = False
    fill(bench, [4] * 23)
    core = bench.core
    assert (core.g[4], core.p[4], core.margin(4)) == (8, 15, 25)
    assert not xoff_bit(bench.outs[-1], 4)
    fill(bench, [1] * 24, source=8)
    assert (core.p[1], core.margin(4), xoff_bit(bench.outs[-1], 4)) == (24, 1, 0)
    region, margin, out = decide_one(bench, bench.cycle % PLANES, 9, 1)
    assert (region, margin, core.margin(4), xoff_bit(out, 4)) == ("pool", 37, 0, 1)
    region, margin, out = decide_one(bench, bench.cycle % PLANES, 10, 4)
    assert (region, margin, core.h[4]) == ("headroom", 0, 1)
    bench.run_until(lambda out: len(bench.core.class_queues[4]) == 24, 2000)
    assert xoff_bit(bench.outs[-1], 4)

    trail = []
    level = 1
    for _ in range(8):
        out = bench.step(line_ready=True)
        assert out.departure is not None and out.departure.cls == 4
        assert xoff_bit(out, 4) == level
        bench.line_ready = False
        level = xoff_bit(bench.step(), 4)
        trail.append((core.h[4], core.p[4], core.margin(4), level))
        for _ in range(8):
            assert xoff_bit(bench.step(), 4) == level
    assert trail == [(0, 15, 0, 1), (0, 14, 5, 1), (0, 13, 10, 1), (0, 12, 15, 1),
                     (0, 11, 20, 1), (0, 10, 25, 1), (0, 9, 30, 1), (0, 8, 35, 0)]


# ADMISSION HOLD

def test_first_cycle_after_a_hold_sees_the_exact_margin():
    """Lossy class 1 (alpha 1) holds 8 pool cells of P = 20, a margin of
    4. In cycle w a ninth cell, picked in w - 1, is admitted and P is
    written to 26. The rise is pending at the end of hold cycle 2 and
    applies at the end of hold cycle 5, so the margin is 17 - 9 = 8. Four
    cells presented from w + 1 are picked from there, not decided in it,
    and held in w + 2 to w + 9. The pick goes on through the hold, and the
    pick of hold cycle 8 is plane 2, so from w + 10 they are decided one a
    cycle in the order 2, 3, 0, 1 at margins 8, 6, 4 and 2, all into the
    pool. With P still 20 the margin would have been 2 and only one would
    have been admitted. A fifth cell is then dropped at a margin of 0."""
    bench = Bench(base_config(P=20))
    bench.line_ready = False
    fill(bench, [1] * 8)
    bench.run(PLANES)
    bench.idle_to(0)
    core = bench.core
    assert (core.p[1], core.margin(1)) == (8, 4)

    bench.send(0, 20, 1)
    bench.step()
    out = bench.step(writes=[write("P", 26)])
    written = out.cycle
    assert regions(out)[0] == "pool" and core.margin(1) == 2
    for plane in range(PLANES):
        bench.send(plane, 21 + plane, 1)
    held = hold_span(written)
    assert regions(bench.step()) == ["wait"] * PLANES
    for _ in range(HOLD_RISE_CYCLE - 2):
        assert regions(bench.step()) == ["hold"] * PLANES
    assert core.cfg.P == 20 and "P" in core.pending
    for _ in range(HOLD_CYCLES - HOLD_RISE_CYCLE + 2):
        assert regions(bench.step()) == ["hold"] * PLANES
    assert bench.cycle == held[-1] + 1
    assert core.cfg.P == 26 and core.margin(1) == 8

    found = []
    while bench.pending_arrivals():
        margin = core.margin(1)
        out = bench.step()
        found.append((out.cycle - written, [p for p, r in enumerate(regions(out)) if r == "pool"],
                      margin))
    after = held[-1] + 1 - written
    assert found == [(after, [2], 8), (after + 1, [3], 6), (after + 2, [0], 4),
                     (after + 3, [1], 2)]
    region, margin, _ = decide_one(bench, 1, 25, 1)
    assert (region, margin) == ("drop", 0)
    assert (core.p[1], core.pool) == (13, 13)


# RANDOM TRAFFIC AT THE POOL LIMIT

def random_run(seed):
    rng = random.Random(seed)
    shifts = [-7, 3] + [rng.randint(-7, 3) for _ in range(CLASSES - 2)]
    rng.shuffle(shifts)
    lossless = [rng.random() < 0.4 for _ in range(CLASSES)]
    cfg = base_config(
        P=rng.randint(12, 160),
        G=[rng.choice((0, 0, 0, 2, 6)) for _ in range(CLASSES)],
        H=[rng.choice((0, 4, 12)) if lossless[c] else 0 for c in range(CLASSES)],
        alpha_shift=shifts, lossless=lossless,
        strict=[rng.random() < 0.2 for _ in range(CLASSES)])
    bench = probe_bench(cfg)
    mix = [rng.randint(1, 6) for _ in range(CLASSES)]
    rate = rng.uniform(0.05, 0.7)
    line = rng.uniform(0.2, 1.0)
    tests = []
    for _ in range(RANDOM_CYCLES):
        for plane in range(PLANES):
            if not bench.queues[plane] and rng.random() < rate:
                cls = rng.choices(range(CLASSES), weights=mix)[0]
                bench.send(plane, rng.randrange(32), cls)
        out = bench.step(line_ready=rng.random() < line)
        seen = bench.core.seen[-1]
        arrivals = bench.inputs[-1].arrivals
        for plane, decision in enumerate(out.decisions):
            if decision is None or decision.region in ("wait", "hold", "reserve"):
                continue
            cls = arrivals[plane].cls
            tests.append((seen.alpha[cls], exact_margin(seen, cls), decision.region,
                          bench.core.pool, bench.core.cfg.P))
    return bench, tests


@pytest.fixture(scope="module")
def random_runs():
    return {seed: random_run(seed) for seed in SEEDS}


def test_random_pool_decisions_are_exact(random_runs):
    """Every decided arrival past its reserve goes to the pool exactly when
    its margin, formed here from the counters after the departure, is above
    zero, and the pool never passes P. Both sides of the limit are reached
    at alpha 2^-7 and 2^3: admissions at the smallest positive margins and
    refusals at exactly 0."""
    edge = {}
    for seed, (bench, tests) in random_runs.items():
        for shift, margin, region, pool, size in tests:
            assert (region == "pool") == (margin > 0), f"seed {seed}: {shift} {margin} {region}"
            if region == "pool":
                assert pool <= size, f"seed {seed}"
            if shift in (-7, 3) and margin in (0, 1):
                edge[(shift, margin)] = edge.get((shift, margin), 0) + 1
        counters = bench.outs[-1].counters
        assert counters["hwm_pool"] <= bench.core.cfg.P, f"seed {seed}"
        assert counters["drop"] > 0, f"seed {seed} never reached a limit"
    for key in ((-7, 0), (3, 0), (-7, 1), (3, 1)):
        assert edge.get(key, 0) >= 3, edge
