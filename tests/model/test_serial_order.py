import itertools
import random

import pytest

from fic_model.core import HOLD_CYCLES
from traffic import (CLASSES, PLANES, Bench, base_config, counter, expected_decisions,
                     hold_span, learn, pick_order, probe_bench, write)

SEEDS = range(16)
RANDOM_CYCLES = 2000
SUBSETS = [planes for size in range(1, PLANES + 1)
           for planes in itertools.combinations(range(PLANES), size)]


def regions(out):
    return [None if decision is None else decision.region for decision in out.decisions]


# DECIDED PLANE

@pytest.mark.parametrize("pointer", range(PLANES))
@pytest.mark.parametrize("planes", SUBSETS, ids=lambda planes: "".join(map(str, planes)))
def test_decided_plane_is_the_one_picked_the_cycle_before(pointer, planes):
    """Arrivals on the given planes are presented together from cycle a,
    whose pointer is given, every plane holding a target. Nothing is in
    flight in a, so a decides nothing. Each of a + 1 to a + n decides the
    plane picked in the cycle before: the first presenting from that
    cycle's pointer other than the plane in flight. Every other arrival
    gets "wait", changes no counter and counts no wait."""
    bench = Bench(base_config(G={2: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    first = bench.cycle
    for plane in planes:
        bench.send(plane, plane, 2)

    out = bench.step()
    assert [p for p in range(PLANES) if regions(out)[p] == "wait"] == list(planes)
    assert bench.core.g[2] == 0

    expected = pick_order(first, planes)
    assert [offset for offset, _ in expected] == list(range(1, len(planes) + 1))
    assert expected[0][1] == next(p % PLANES for p in range(pointer, pointer + PLANES)
                                  if p % PLANES in planes)
    for offset, plane in expected:
        out = bench.step()
        assert out.cycle == first + offset
        found = regions(out)
        assert found[plane] == "reserve", f"a + {offset}"
        assert [p for p in range(PLANES) if found[p] == "wait"] == sorted(
            p for _, p in expected[offset:]), f"a + {offset}"
        assert bench.core.g[2] == offset
        assert counter(out.counters, "wait") == 0
    assert bench.pending_arrivals() == 0


@pytest.mark.parametrize("pointer", range(PLANES))
def test_pick_order_of_four_planes(pointer):
    """Four arrivals presented together in a cycle with pointer p are
    decided in the next four cycles in plane order p, p + 1, p + 2, p + 3:
    the plane at the pointer is picked while the one before it is in
    flight."""
    assert pick_order(pointer, range(PLANES)) == [
        (k + 1, (pointer + k) % PLANES) for k in range(PLANES)]


def test_only_the_decided_arrival_counts_a_wait():
    """After a reset planes 0 to 3 get their first targets at the ends of
    cycles 0 to 3. Arrivals on planes 2 and 3 from cycle 0 are picked in
    turn: plane 2 in cycle 0, plane 3 in cycle 1, plane 2 again in cycle 2
    and plane 3 in cycle 3. Planes 2 and 3 have no target in cycles 1 and 2,
    so each decided one waits and counts one wait, while the other arrival
    counts nothing. At the end of cycle 2 plane 2 takes over the idle
    target of plane 0 and plane 3 scans bank 2, so both are admitted in
    cycles 3 and 4 with 2 waits in all."""
    bench = Bench(base_config(G={0: 8}))
    for plane in (2, 3):
        bench.send(plane, plane, 0)
    counts = []
    for _ in range(5):
        out = bench.step()
        counts.append(counter(out.counters, "wait"))
    assert [regions(out) for out in bench.outs[:3]] == [[None, None, "wait", "wait"]] * 3
    assert bench.picks[:4] == [2, 3, 2, 3]
    assert counts == [0, 1, 2, 2, 2]
    admitted = {plane: (cycle, decision.pointer) for cycle, plane, _, decision in bench.decided}
    assert admitted == {2: (3, 0), 3: (4, 1024)}
    assert bench.core.g[0] == 2


# DECIDED WITHIN FOUR CYCLES

@pytest.mark.parametrize("seed", range(4))
def test_decided_within_four_cycles_of_presentation(seed):
    """Every plane presents a new cell as soon as its last one is decided,
    far faster than operation allows, with a mix of admitted and dropped
    classes. An arrival that never waits for a target and meets no hold is
    decided one to four cycles after it is first presented, never in the
    cycle of its first presentation, and some take the full four."""
    rng = random.Random(seed)
    bench = Bench(base_config(G={0: 3072 - 40}, H={1: 40}, lossless={1: True}))
    bench.line_ready = True
    bench.run(PLANES)
    for _ in range(1500):
        for plane in range(PLANES):
            if not bench.queues[plane] and rng.random() < 0.8:
                bench.send(plane, rng.randrange(32), rng.choice((0, 0, 2)))
        bench.step()
    delays = [cycle - first for cycle, _, first, held, waits in bench.waits
              if not held and not waits]
    assert min(delays) == 1 and max(delays) == 4
    assert len(delays) > 1000 and delays.count(4) >= 5


# ADMISSION HOLD

def test_hold_gives_hold_to_every_presented_arrival():
    """P is written in cycle t, so t + 1 still decides and t + 2 to t + 9
    are hold cycles. The arrival on plane 2, presented and picked in t - 1,
    is decided in t. Arrivals on all four planes from t + 1 are not decided
    there, since nothing was picked for it, and get "hold" in every hold
    cycle, count no wait and change no counter. The pick goes on through
    the hold, skipping the plane in flight, so with every plane presenting
    it is plane (cycle mod 4) from t + 1 on, and the pick of hold cycle 8,
    plane 2, is decided first. From t + 10 the planes are decided one a
    cycle in the order 2, 3, 0, 1."""
    bench = Bench(base_config(G={3: 20}, P=50))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(0)
    bench.send(2, 9, 3)
    out = bench.step()
    assert regions(out) == [None, None, "wait", None]
    out = bench.step(writes=[write("P", 60)])
    written = out.cycle
    assert written % PLANES == 1
    assert regions(out) == [None, None, "reserve", None]

    for plane in range(PLANES):
        bench.send(plane, plane, 3)
    out = bench.step()
    assert regions(out) == ["wait"] * PLANES and bench.picks[-1] == 2
    held = hold_span(written)
    for offset in range(1, HOLD_CYCLES + 1):
        out = bench.step()
        assert out.cycle == held[offset - 1]
        assert regions(out) == ["hold"] * PLANES, f"hold cycle {offset}"
        assert bench.core.g[3] == 1
    assert counter(out.counters, "wait") == 0
    assert bench.core.cfg.P == 60
    assert bench.picks[-HOLD_CYCLES - 1:] == [2, 3, 0, 1, 2, 3, 0, 1, 2]

    first = bench.cycle
    assert first == held[-1] + 1
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)
    decided = [(cycle - first, plane) for cycle, plane, _, _ in bench.decided if cycle >= first]
    assert decided == [(0, 2), (1, 3), (2, 0), (3, 1)]
    assert bench.core.g[3] == 1 + PLANES


# REVIEW FINDING R11

@pytest.mark.parametrize("pool, headroom, before, taken", [
    (1, 0, (3, 1, 0), ("pool", "reserve")),
    (0, 4, (3, 0, 1), ("headroom", "reserve")),
])
def test_r11_consecutive_departures_at_one_cell(pool, headroom, before, taken):
    """Lossless class 3 with G = 3 keeps two learning cells queued. Two late
    cells presented together in one cycle are decided in consecutive
    cycles, the first into the last reserve cell and the second into the
    pool (P = 1) or headroom (P = 0), and both are discarded and depart in
    consecutive cycles d and d + 1, applied in d + 1 and d + 2. The region
    of d + 1 is judged with the departure of d applied, so the one pool or
    headroom cell is taken once and no counter goes below zero."""
    bench = Bench(base_config(G={3: 3}, H={3: headroom}, lossless={3: True}, P=pool))
    bench.line_ready = False
    learn(bench, 1, 3, 1000)
    learn(bench, 2, 3, 1000, plane=1)
    core = bench.core
    bench.run(PLANES)
    bench.idle_to(0)
    bench.send(0, 1, 3, 900)
    bench.send(1, 2, 3, 900)
    start = bench.cycle
    states = []
    while len(states) < 2:
        out = bench.step()
        made = bench.applied()
        if made is not None:
            assert (made.kind, made.cls) == ("discard", 3)
            states.append((out.cycle - 1, (core.g[3], core.p[3], core.h[3])))
        assert min(core.g[3], core.p[3], core.h[3]) >= 0
        assert bench.cycle < start + 100
    late = [decision.region for cycle, _, item, decision in bench.decided if cycle >= start]
    assert late == ["reserve", "pool" if pool else "headroom"]

    (first, after_first), (second, after_second) = states
    assert second == first + 1
    steps = [before, after_first, after_second]
    names = ("reserve", "pool", "headroom")
    assert tuple(names[[b - a for b, a in zip(steps[k], steps[k + 1])].index(1)]
                 for k in range(2)) == taken
    assert after_second == (2, 0, 0)


# RANDOM TRAFFIC AGAINST THE RULES

def random_run(seed):
    rng = random.Random(seed)
    shifts = [-7, 3] + [rng.randint(-7, 3) for _ in range(CLASSES - 2)]
    rng.shuffle(shifts)
    lossless = [rng.random() < 0.4 for _ in range(CLASSES)]
    cfg = base_config(
        P=rng.randint(0, 160),
        G=[rng.choice((0, 0, 0, 2, 6)) for _ in range(CLASSES)],
        H=[rng.choice((0, 4, 12)) if lossless[c] else 0 for c in range(CLASSES)],
        alpha_shift=shifts, lossless=lossless,
        strict=[rng.random() < 0.2 for _ in range(CLASSES)])
    bench = probe_bench(cfg)
    mix = [rng.randint(1, 6) for _ in range(CLASSES)]
    rate = rng.uniform(0.05, 0.7)
    line = rng.uniform(0.2, 1.0)
    checked = {"decided": 0, "hold": 0, "wait": 0, "target": 0}

    for cycle in range(RANDOM_CYCLES):
        for plane in range(PLANES):
            if not bench.queues[plane] and rng.random() < rate:
                cls = rng.choices(range(CLASSES), weights=mix)[0]
                bench.send(plane, rng.randrange(32), cls)
        writes = []
        if cycle % 150 == 149:
            cls = rng.randrange(CLASSES)
            writes = [rng.choice([("P", rng.randint(0, 160)),
                                  (f"alpha_shift{cls}", rng.randint(-7, 3)),
                                  (f"G{cls}", rng.choice((0, 2, 6))),
                                  (f"H{cls}", rng.choice((0, 4, 12)))])]
        before = counter(bench.outs[-1].counters, "wait") if bench.outs else 0
        picked = bench.in_flight
        out = bench.step(writes=writes, line_ready=rng.random() < line)
        seen = bench.core.seen[-1]
        assert seen.cycle == out.cycle
        expected, decided = expected_decisions(seen, bench.inputs[-1].arrivals, picked)
        found = [None if d is None else (d.region, d.pointer) for d in out.decisions]
        assert found == expected, f"seed {seed} cycle {out.cycle}: {seen}"

        target_wait = decided is not None and expected[decided][0] == "wait"
        assert counter(out.counters, "wait") == before + target_wait
        checked["decided"] += decided is not None
        checked["target"] += target_wait
        checked["hold"] += any(d is not None and d[0] == "hold" for d in expected)
        checked["wait"] += sum(d is not None and d[0] == "wait" for d in expected) - target_wait
    return bench, checked


@pytest.fixture(scope="module")
def random_runs():
    return {seed: random_run(seed) for seed in SEEDS}


def test_random_decisions_follow_the_rules(random_runs):
    """Random classes, alphas from 2^-7 to 2^3, reserves, headroom, line
    stalls and a register write every 150 cycles. In every cycle the
    decisions equal those formed here from the recorded counters, targets
    and constants: a hold holds every arrival, otherwise only the arrival
    picked in the cycle before is decided, by the first rule that applies
    with the exact margin, and only its wait for a target is counted."""
    totals = {}
    for bench, checked in random_runs.values():
        for name, value in checked.items():
            totals[name] = totals.get(name, 0) + value
    assert totals["decided"] > 5000 and totals["wait"] > 1000, totals
    assert totals["hold"] > 50 and totals["target"] > 0, totals


def test_random_counters_never_below_zero(random_runs):
    for seed, (bench, _) in random_runs.items():
        for seen in bench.core.seen:
            assert min(seen.g + seen.p + seen.h) >= 0, f"seed {seed} cycle {seen.cycle}"
        assert bench.outs[-1].counters["depart_line"] > 0, f"seed {seed}"
