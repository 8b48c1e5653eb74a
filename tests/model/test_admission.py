import pytest

from fic_model.core import HOLD_CYCLES, HOLD_WRITE_CYCLE
from traffic import (HOLD_DELAY, Bench, PLANES, base_config, context, counter, drops_by_class,
                     drops_by_source, hold_span, learn, write, xoff_bit)


def pool_limit(shift, free):
    """The smallest p that fails p < alpha * free."""
    if free <= 0:
        return 0
    return free << shift if shift >= 0 else -(-free >> -shift)


def regions(bench, source, cls):
    return [decision.region for _, _, item, decision in bench.decided
            if item.source == source and item.cls == cls]


def send_spaced(bench, count, source, cls, plane=0, gap=2):
    for _ in range(count):
        bench.send(plane, source, cls)
        bench.run(gap)


# RULES IN ORDER

def test_lossless_rules_in_order():
    bench = Bench(base_config(G={3: 2}, H={3: 3}, lossless={3: True}, P=10))
    bench.line_ready = False
    send_spaced(bench, 11, source=1, cls=3)

    assert regions(bench, 1, 3) == ["reserve"] * 2 + ["pool"] * 5 + ["headroom"] * 3 + ["drop"]
    assert (bench.core.g[3], bench.core.p[3], bench.core.h[3]) == (2, 5, 3)
    counters = bench.outs[-1].counters
    assert drops_by_class(counters, 3) == 1
    assert drops_by_source(counters, 1) == 1
    assert counter(counters, "lossless_loss") == 1


def test_lossy_class_has_no_headroom():
    """A lossy class given a nonzero H still drops at its limit: rule 3 needs
    a lossless class."""
    bench = Bench(base_config(G={4: 1}, H={4: 5}))
    bench.line_ready = False
    send_spaced(bench, 3, source=2, cls=4)

    assert regions(bench, 2, 4) == ["reserve", "drop", "drop"]
    assert bench.core.h[4] == 0
    counters = bench.outs[-1].counters
    assert drops_by_class(counters, 4) == 2
    assert counter(counters, "lossless_loss") == 0


def test_drops_counted_by_class_and_source():
    bench = Bench(base_config())
    bench.line_ready = False
    for source, cls in [(3, 1), (3, 1), (7, 1), (3, 2), (30, 6)]:
        bench.send(0, source, cls)
        bench.run(2)

    counters = bench.outs[-1].counters
    assert [drops_by_class(counters, cls) for cls in range(8)] == [0, 3, 1, 0, 0, 0, 1, 0]
    assert drops_by_source(counters, 3) == 3
    assert drops_by_source(counters, 7) == 1
    assert drops_by_source(counters, 30) == 1
    assert drops_by_source(counters, 0) == 0
    assert counter(counters, "lossless_loss") == 0


def test_reserve_taken_before_full_pool():
    """A class with reserve room is admitted to its reserve while the pool is
    over P and every limit is zero. Class 2 with alpha 8 fills the pool while
    8 (100 - p) - p > 0, that is to p = 89. The fall of P to 50 applies at
    the end of hold cycle 2."""
    bench = Bench(base_config(G={1: 3}, alpha_shift={2: 3}, P=100))
    bench.line_ready = False
    send_spaced(bench, 95, source=4, cls=2)
    assert bench.core.p[2] == 89
    written = bench.step(writes=[write("P", 50)]).cycle
    bench.run(HOLD_DELAY + HOLD_WRITE_CYCLE - 1)
    assert bench.cycle - 1 == hold_span(written)[HOLD_WRITE_CYCLE - 1]
    assert bench.core.limit(1) == 0
    assert bench.core.margin(1) == -39
    bench.run(HOLD_CYCLES - HOLD_WRITE_CYCLE)

    send_spaced(bench, 4, source=5, cls=1)
    assert regions(bench, 5, 1) == ["reserve"] * 3 + ["drop"]


# POOL LIMIT

@pytest.mark.parametrize("shift", [-7, -4, -1, 0, 1, 3])
def test_limit_shift_exact(shift):
    """The limit is alpha x (P - pool) without truncation, the smallest p
    that fails the pool test: F x 2^a, or F / 2^-a rounded up. It is read
    from Core.limit with the pool held by another class, and the margin of
    the empty class 0 is F x 2^a or F."""
    bench = Bench(base_config(alpha_shift={0: shift, 5: 3}, P=1000))
    bench.line_ready = False
    assert bench.core.limit(0) == pool_limit(shift, 1000)

    bench.step()
    checked = 0
    for target in (1, 2, 3, 127, 500, 873, 889):
        while bench.core.pool < target:
            if not bench.pending_arrivals():
                bench.send(bench.cycle % PLANES, bench.cycle % 32, 5)
            bench.step()
        bench.run(1)
        assert bench.core.pool == target
        assert bench.core.limit(0) == pool_limit(shift, 1000 - target), f"pool {target}"
        free = 1000 - target
        assert bench.core.margin(0) == (free << shift if shift >= 0 else free), f"pool {target}"
        checked += 1
    assert checked == 7


def test_limit_zero_when_pool_over_p():
    """Pool 89. With P = 89 every margin is -p, zero for the empty classes,
    and with P = 60 it is F x 2^a - p or F - p x 2^-a with F = -29. The
    writes are ten cycles apart, so each has its own hold."""
    bench = Bench(base_config(alpha_shift={0: 3, 1: -2, 5: 3}, P=100))
    bench.line_ready = False
    send_spaced(bench, 95, source=4, cls=5)
    assert bench.core.pool == 89

    bench.step(writes=[write("P", 89)])
    bench.run(9)
    assert [bench.core.limit(cls) for cls in (0, 1, 5)] == [0, 0, 0]
    assert [bench.core.margin(cls) for cls in (0, 1, 5)] == [0, 0, -89]

    bench.step(writes=[write("P", 60)])
    bench.run(9)
    assert [bench.core.limit(cls) for cls in (0, 1, 5)] == [0, 0, 0]
    assert [bench.core.margin(cls) for cls in (0, 1, 5)] == [-232, -29, -321]


@pytest.mark.parametrize("shift, size, expected", [
    (-7, 1000, 8),
    (-1, 202, 68),
    (0, 11, 6),
    (1, 101, 68),
    (3, 900, 800),
])
def test_single_class_pool_equilibrium(shift, size, expected):
    """Arrivals of one class fill the pool while p < alpha (P - p), exactly.
    That is 129 p < 1,000 (p ends at 8), 3 p < 202 (68), 2 p < 11 (6),
    3 p < 202 (68) and 9 p < 7,200 (800). A truncated shift would have
    stopped alpha 1/128 at 7 and alpha 1/2 at 67."""
    admitted = 0
    while admitted < pool_limit(shift, size - admitted):
        admitted += 1
    assert admitted == expected

    bench = Bench(base_config(alpha_shift={2: shift}, P=size))
    bench.line_ready = False
    for number in range(expected + 5):
        bench.send(number % PLANES, number % 32, 2)
        bench.step()
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 4 * (expected + 5))
    assert bench.core.p[2] == expected
    assert drops_by_class(bench.outs[-1].counters, 2) == 5


# EXACT POOL TEST

def arrivals_with_xoff(bench, count, cls, source=1):
    """One cell every other cycle on plane 0; the region and the XOFF bit of
    the class in the cycle of each decision."""
    found = []
    for _ in range(count):
        bench.send(0, source, cls)
        while True:
            out = bench.step()
            decision = out.decisions[0]
            if decision is not None and decision.region not in ("wait", "hold"):
                break
        found.append((decision.region, xoff_bit(out, cls)))
        bench.step()
    return found


@pytest.mark.parametrize("shift, size, admitted, margin", [
    (-7, 1, 1, -128),
    (-7, 129, 1, 0),
    (-7, 130, 2, -128),
    (3, 9, 8, 0),
    (3, 10, 9, -1),
])
def test_pool_test_exact_at_alpha_bounds(shift, size, admitted, margin):
    """A single lossless class with no reserve. For alpha 1/128 the margin
    is F - 128 p = P - 129 p, positive while p < P / 129, so P = 1 and
    P = 129 admit one cell and P = 130 two. A truncated shift would have
    admitted none for P = 1 and one for P = 130. For alpha 8 the margin is
    8 (P - p) - p = 8 P - 9 p, so P = 9 admits 8 cells, the last leaving a
    margin of exactly 0, and P = 10 admits 9. The next cell goes to
    headroom, and XOFF is set in the cycle of the last pool admission."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, alpha_shift={4: shift}, P=size))
    bench.line_ready = False
    bench.run(PLANES)
    found = arrivals_with_xoff(bench, admitted + 1, cls=4)
    assert found == [("pool", 0)] * (admitted - 1) + [("pool", 1), ("headroom", 1)]
    assert bench.core.p[4] == admitted
    assert bench.core.margin(4) == margin


@pytest.mark.parametrize("shift, size, hyst, pool_cells, clear_state", [
    (-7, 129, 1, 1, (1, 0, 0)),
    (-7, 128, 1, 1, (0, 0, 0)),
    (3, 10, 8, 9, (1, 7, 0)),
])
def test_xoff_clear_exact_at_alpha_bounds(shift, size, hyst, pool_cells, clear_state):
    """G = 1 and one headroom cell on top of the pool cells. The pool clause
    clears XOFF when the margin exceeds hyst x 2^-a for alpha 1/128 and
    hyst for alpha 8. With alpha 1/128 and hyst 1 that needs a margin above
    128: P = 129 gives 129 once the pool cell has left, P = 128 gives only
    128, so XOFF waits for the reserve to empty. With alpha 8, hyst 8 and
    P = 10 the margin 8 (10 - p) - p is 8 at p = 8, which holds XOFF, and
    17 at p = 7, which clears it."""
    bench = Bench(base_config(G={4: 1}, H={4: 40}, lossless={4: True}, alpha_shift={4: shift},
                              P=size, hyst=hyst))
    bench.line_ready = False
    bench.run(PLANES)
    count = 1 + pool_cells + 1
    for number in range(count):
        bench.send(number % PLANES, number, 4)
        bench.run(2)
    core = bench.core
    assert (core.g[4], core.p[4], core.h[4]) == (1, pool_cells, 1)
    bench.run_until(lambda out: len(bench.releases()) == count, 3000)
    assert xoff_bit(bench.outs[-1], 4)

    bench.line_ready = True
    trail = []
    while core.g[4] + core.p[4] + core.h[4]:
        out = bench.step()
        if bench.applied() is not None:
            trail.append(((core.g[4], core.p[4], core.h[4]), xoff_bit(out, 4)))
    states = [state for state, _ in trail]
    cleared = states.index(clear_state)
    assert [bit for _, bit in trail] == [1] * cleared + [0] * (len(trail) - cleared)


def test_no_pool_admission_with_p_zero():
    """P = 0, so every margin is F x 2^a - p or F - p x 2^-a with F = -pool,
    zero for an empty class. Alpha 8 and alpha 1/128 alike take their two
    reserve cells and no pool cell: the lossless class goes to headroom and
    is in XOFF from its second cell, the lossy class drops."""
    bench = Bench(base_config(G={1: 2, 4: 2}, H={4: 40}, lossless={4: True},
                              alpha_shift={1: -7, 4: 3}))
    bench.line_ready = False
    bench.run(PLANES)
    assert arrivals_with_xoff(bench, 3, cls=4, source=2) == [
        ("reserve", 0), ("reserve", 1), ("headroom", 1)]
    assert [region for region, _ in arrivals_with_xoff(bench, 3, cls=1, source=3)] == [
        "reserve", "reserve", "drop"]
    assert (bench.core.margin(1), bench.core.margin(4)) == (0, 0)
    assert (bench.core.limit(1), bench.core.limit(4)) == (0, 0)
    assert bench.core.pool == 0


def test_pool_first_with_zero_reserve():
    """G = 0 and P = 4, alpha 1: with no reserve the first rule never
    applies. The margins are 4 and then 3 - 1 = 2, so two cells go to the
    pool, leaving 2 - 2 = 0, and the third to headroom. XOFF is set by the
    second cell. The reserve clause g + min(hyst, G) <= G holds for G = 0,
    so XOFF clears in the first cycle with no headroom use and a positive
    margin, without the pool hysteresis."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, P=4))
    bench.line_ready = False
    bench.run(PLANES)
    assert arrivals_with_xoff(bench, 3, cls=4) == [("pool", 0), ("pool", 1), ("headroom", 1)]
    assert bench.core.margin(4) == 0
    bench.run_until(lambda out: len(bench.releases()) == 3, 3000)

    bench.line_ready = True
    core = bench.core
    trail = []
    while core.p[4] + core.h[4]:
        out = bench.step()
        if bench.applied() is not None:
            trail.append(((core.p[4], core.h[4]), bench.core.margin(4), xoff_bit(out, 4)))
    assert trail == [((2, 0), 0, 1), ((1, 0), 2, 0), ((0, 0), 4, 0)]


def test_negative_free_space_after_a_fall_of_g():
    """Lossy class 7 holds 100 reserve cells, P = 50, and G7 is written to
    10. At the end of hold cycle 2 the 90 excess cells move to pool use, so
    F = 50 - 90 = -40 and every margin is negative: 8 x -40 = -320 for
    lossless class 4 (alpha 8, full reserve), -40 for class 1 (alpha 1/128,
    empty) and -40 - 90 = -130 for class 7. XOFF of class 4 rises only at
    the end of hold cycle 8. After the hold class 1 still takes its two
    reserve cells and then drops, class 4 goes to headroom and class 7
    drops. The write cycle is followed by one deciding cycle before the
    hold."""
    bench = Bench(base_config(G={1: 2, 4: 2, 7: 100}, H={4: 40}, lossless={4: True},
                              alpha_shift={1: -7, 4: 3}, P=50))
    bench.line_ready = False
    bench.run(PLANES)
    for number in range(100):
        bench.send(number % PLANES, number % 32, 7)
        bench.step()
    for number in range(2):
        bench.send(number, 8, 4)
    bench.run(4)
    core = bench.core
    assert (core.g[7], core.g[4], core.pool) == (100, 2, 0)
    assert not xoff_bit(bench.outs[-1], 4)

    written = bench.step(writes=[write("G", 10, cls=7)]).cycle
    held = hold_span(written)
    trail = []
    for _ in range(HOLD_DELAY - 1 + HOLD_CYCLES):
        out = bench.step()
        trail.append((out.cycle - written, core.cfg.G[7], core.p[7], xoff_bit(out, 4)))
    judged = held[HOLD_WRITE_CYCLE - 1] - written
    assert trail == ([(k, 100, 0, 0) for k in range(1, judged)]
                     + [(k, 10, 90, 0) for k in range(judged, held[-1] - written)]
                     + [(held[-1] - written, 10, 90, 1)])
    assert (core.g[7], core.pool, core.cfg.P - core.pool) == (10, 90, -40)
    assert [core.margin(cls) for cls in (1, 4, 7)] == [-40, -320, -130]
    assert [core.limit(cls) for cls in (1, 4, 7)] == [0, 0, 0]

    assert [region for region, _ in arrivals_with_xoff(bench, 3, cls=1, source=9)] == [
        "reserve", "reserve", "drop"]
    assert arrivals_with_xoff(bench, 1, cls=4, source=10) == [("headroom", 1)]
    assert arrivals_with_xoff(bench, 1, cls=7, source=11) == [("drop", 0)]


# DEPARTURES

def test_departure_takes_headroom_then_pool_then_reserve():
    bench = Bench(base_config(G={3: 2}, H={3: 3}, lossless={3: True}, P=10))
    bench.line_ready = False
    send_spaced(bench, 10, source=1, cls=3)
    assert (bench.core.g[3], bench.core.p[3], bench.core.h[3]) == (2, 5, 3)
    bench.run_until(lambda out: len(bench.releases(context(1, 3))) == 10, 2000)

    trail = []
    bench.line_ready = True
    for _ in range(200):
        bench.step()
        if bench.applied() is not None:
            trail.append((bench.core.h[3], bench.core.p[3], bench.core.g[3]))
    assert trail == [(2, 5, 2), (1, 5, 2), (0, 5, 2),
                     (0, 4, 2), (0, 3, 2), (0, 2, 2), (0, 1, 2), (0, 0, 2),
                     (0, 0, 1), (0, 0, 0)]


def test_departure_applied_before_arrivals():
    """With the reserve full and planes 0 and 1 both presenting in every
    cycle, one arrival is decided a cycle, and it is admitted exactly in
    the cycles that apply a departure of its class, each made in the cycle
    before."""
    bench = Bench(base_config(G={1: 4}))
    bench.line_ready = False
    learn(bench, source=10, cls=1, seq=100)
    for _ in range(3):
        bench.send(0, 10, 1)
        bench.run(2)
    bench.run_until(lambda out: len(bench.releases(context(10, 1))) == 4, 500)
    assert bench.core.g[1] == 4

    same_cycle = 0
    decided = 0
    start = bench.cycle
    bench.line_ready = True
    for _ in range(300):
        for plane in (0, 1):
            if not bench.queues[plane]:
                bench.send(plane, 10, 1)
        before = bench.core.g[1]
        out = bench.step()
        if out.cycle > start + 3:
            assert bench.decided[-1][0] == out.cycle, f"cycle {out.cycle} decided nothing"
        made = bench.applied()
        departed = made is not None and made.cls == 1
        region = bench.decided[-1][3].region
        if bench.decided[-1][0] != out.cycle:
            continue
        decided += 1
        if before - departed < 4:
            assert region == "reserve", f"cycle {out.cycle}"
        else:
            assert region == "drop", f"cycle {out.cycle}"
        same_cycle += departed and before == 4
    assert decided >= 295
    assert same_cycle >= 5


# REVIEW FINDING R11

def late_pair(bench, cls):
    """Contexts (1, cls) and (2, cls) expect 1,001. A late cell of each is
    presented on planes 0 and 1 in one cycle; both are admitted and then
    discarded, issued in consecutive cycles, so their departures are
    consecutive. Returns the counters before the first departure is applied,
    and the cycles of both departures with the counters at the end of the
    cycle that applies each."""
    core = bench.core
    bench.run(PLANES)
    bench.idle_to(0)
    bench.send(0, 1, cls, 900)
    bench.send(1, 2, cls, 900)
    start = bench.step().cycle
    before = None
    found = []
    while len(found) < 2:
        state = (core.g[cls], core.p[cls], core.h[cls])
        out = bench.step()
        made = bench.applied()
        if made is not None:
            assert (made.kind, made.cls) == ("discard", cls)
            before = before or state
            found.append((out.cycle - 1, (core.g[cls], core.p[cls], core.h[cls])))
        assert bench.cycle < start + 100
    return before, found


def region_taken(before, after):
    return ("reserve", "pool", "headroom")[[b - a for b, a in zip(before, after)].index(1)]


@pytest.mark.parametrize("reserve, pool, headroom, keep, before, taken", [
    (3, 1, 4, True, (3, 1, 0), ("pool", "reserve")),
    (3, 0, 4, True, (3, 0, 1), ("headroom", "reserve")),
    (1, 1, 4, False, (1, 1, 0), ("pool", "reserve")),
    (1, 0, 4, False, (1, 0, 1), ("headroom", "reserve")),
    (0, 1, 4, False, (0, 1, 1), ("headroom", "pool")),
    (0, 8, 0, False, (0, 2, 0), ("pool", "pool")),
    (0, 0, 4, False, (0, 0, 2), ("headroom", "headroom")),
])
def test_r11_departures_in_consecutive_cycles(reserve, pool, headroom, keep, before, taken):
    """Lossless class 3 departs in cycles d and d + 1, applied in d + 1 and
    d + 2. The region of d + 1 is judged on the counters at the start of
    d + 1 with the departure of d applied, so a single pool or headroom cell
    is taken once and the second departure leaves the next region; no
    counter goes below zero. With keep
    the two learning cells stay queued (line closed), so the case of the
    review, g = G with p = 1, is the first row. Otherwise they leave by the
    line first and the class holds only the two late cells. Reading both
    regions from the counters at the start of d would take the one pool or
    headroom cell twice in rows 1 to 5."""
    cfg = base_config(G={3: reserve}, H={3: headroom}, lossless={3: True}, P=pool,
                      alpha_shift={3: 3 if pool == 8 else 0})
    bench = Bench(cfg)
    bench.line_ready = not keep
    learn(bench, 1, 3, 1000)
    learn(bench, 2, 3, 1000, plane=1)
    core = bench.core
    bench.run_until(lambda out: keep or core.g[3] + core.p[3] + core.h[3] == 0, 500)
    bench.line_ready = False

    start, ((first, after_first), (second, after_second)) = late_pair(bench, 3)
    assert start == before
    assert second == first + 1
    assert (region_taken(start, after_first), region_taken(after_first, after_second)) == taken
    assert min(after_second) >= 0
    assert sum(after_second) == sum(before) - 2


def test_r11_headroom_cell_of_the_departure_cycle_is_not_seen():
    """G = 1, P = 0. A late cell is admitted to the reserve and departs as a
    discard made in cycle d. A cell of a new context is admitted to headroom
    in d, which the region of the departure does not see, so it takes the
    reserve cell and leaves g = 0 < G with h = 1 at the end of d + 1. XOFF
    stays set while h > 0, the next arrival goes to the reserve, and the
    next departure takes the headroom cell."""
    cfg = base_config(G={3: 1}, H={3: 4}, lossless={3: True})

    def prepared():
        bench = Bench(cfg)
        learn(bench, 1, 3, 1000)
        bench.run_until(lambda out: sum(bench.core.g) == 0, 500)
        bench.line_ready = False
        bench.run(PLANES)
        bench.send(0, 1, 3, 900)
        bench.step()
        return bench

    twin = prepared()
    departed = twin.run_until(lambda out: out.departure is not None, 100).cycle

    bench = prepared()
    core = bench.core
    bench.run(departed - 1 - bench.cycle)
    bench.send(2, 3, 3, 50)
    out = bench.step()
    assert out.decisions[2].region == "wait"
    out = bench.step()
    assert (out.departure.kind, out.cycle) == ("discard", departed)
    assert out.decisions[2].region == "headroom"
    assert (core.g[3], core.p[3], core.h[3]) == (1, 0, 1)

    out = bench.step()
    assert (core.g[3], core.p[3], core.h[3]) == (0, 0, 1)
    assert xoff_bit(out, 3)

    bench.send(3, 4, 3, 70)
    bench.run(2)
    assert bench.decision_of(4, 3, 70)[1].region == "reserve"
    assert (core.g[3], core.p[3], core.h[3]) == (1, 0, 1)
    bench.line_ready = True
    bench.run_until(lambda out: out.departure is not None, 2000)
    bench.step()
    assert (core.g[3], core.p[3], core.h[3]) == (1, 0, 0)


# ORDER OF DECISIONS

def decide_group(bench, limit=40):
    """Step until every queued arrival is decided; the cycle and region of
    each plane's decision, in the order they were made."""
    first = len(bench.decided)
    bench.run_until(lambda out: bench.pending_arrivals() == 0, limit)
    return [(cycle, plane, decision.region) for cycle, plane, _, decision in bench.decided[first:]]


@pytest.mark.parametrize("start", range(PLANES))
def test_four_arrivals_follow_rotating_pointer(start):
    """Pointer p = cycle mod 4. Four arrivals of one class presented together
    in a cycle with pointer p are decided one a cycle in plane order p, p+1,
    p+2, p+3 in the four cycles after, each seeing the counters left by the
    one before. Each group is presented with every plane holding a target."""
    bench = Bench(base_config(G={1: 2, 2: 2, 3: 3, 4: 1}, H={4: 1}, lossless={4: True}))
    bench.line_ready = False

    def present(pointer, cls, source_base):
        bench.run(PLANES)
        bench.idle_to(pointer % PLANES)
        assert None not in bench.outs[-1].targets
        first = bench.cycle
        for plane in range(PLANES):
            bench.send(plane, source_base + plane, cls)
        found = decide_group(bench)
        order = [(k + 1, (pointer + k) % PLANES) for k in range(PLANES)]
        assert [(cycle - first, plane) for cycle, plane, _ in found] == order
        return [region for _, _, region in found]

    assert present(start, 1, 0) == ["reserve", "reserve", "drop", "drop"]
    assert present(start + 1, 2, 4) == ["reserve", "reserve", "drop", "drop"]
    assert present(start + 3, 3, 8) == ["reserve", "reserve", "reserve", "drop"]
    assert present(start, 4, 12) == ["reserve", "headroom", "drop", "drop"]
    assert counter(bench.outs[-1].counters, "wait") == 0


@pytest.mark.parametrize("start", range(PLANES))
def test_pool_seen_by_later_arrivals(start):
    """P = 3, alpha 1. Four arrivals presented together in t are decided in
    the cycles t + 1 to t + 4. The first, of class 2, takes the pool to 1, the
    second, of class 1, to 2, and the margin of the rest is 1 - p = 0."""
    bench = Bench(base_config(P=3))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(start)
    classes = {start: 2}
    for plane in range(PLANES):
        bench.send(plane, plane, classes.get(plane, 1))
    found = decide_group(bench)
    order = [(start + k) % PLANES for k in range(PLANES)]
    assert [plane for _, plane, _ in found] == order
    assert [region for _, _, region in found] == ["pool", "pool", "drop", "drop"]
    assert (bench.core.p[1], bench.core.p[2]) == (1, 1)


def test_arrival_in_first_cycle_after_reset():
    """No plane holds a target in cycle 0 and nothing is picked for it. Four
    arrivals presented there are not decided, count no wait and change no
    counter. The pick of cycle 0 is plane 0, and the planes are picked in
    pointer order. The scans at the ends of cycles 0 and 1 give planes 0
    and 1 banks 0 and 1, so both are admitted in cycles 1 and 2 without a
    wait. The lowest plane without a target scans, so at the ends of cycles
    2 and 3 planes 0 and 1 take banks 2 and 3 again. Plane 2 waits in cycle
    3 and plane 3 in cycle 4, each counting one wait. Plane 2 then takes
    over the idle target of plane 0 (bank 2) and plane 3 scans bank 4, so
    they are admitted in cycles 5 and 6."""
    bench = Bench(base_config(G={0: 8}))
    for plane in range(PLANES):
        bench.send(plane, plane, 0)
    out = bench.step()
    assert out.cycle == 0
    assert [decision.region for decision in out.decisions] == ["wait"] * PLANES
    assert sum(bench.core.g) == 0
    assert out.counters["wait"] == 0
    assert out.targets == [0, None, None, None]
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)
    admitted = {plane: (cycle, decision.pointer) for cycle, plane, _, decision in bench.decided}
    assert admitted == {0: (1, 0), 1: (2, 512), 2: (5, 1024), 3: (6, 2048)}
    assert [out.counters["wait"] for out in bench.outs] == [0, 0, 0, 1, 2, 2, 2]
    assert bench.core.g[0] == PLANES
