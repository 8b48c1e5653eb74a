import copy
import itertools

import pytest

from fic_model import Core
from fic_model.core import HOLD_CYCLES
from test_review_d import HELD, banks_left_to_idle_planes
from traffic import (HOLD_DELAY, PLANES, Bench, base_config, counter, hold_span, write,
                     xoff_bit)

SUBSETS = [planes for size in range(1, PLANES + 1)
           for planes in itertools.combinations(range(PLANES), size)]
PAIRS = list(itertools.permutations(range(PLANES), 2))


def regions(out):
    return [None if decision is None else decision.region for decision in out.decisions]


def cyclic_order(pointer, planes):
    return sorted(planes, key=lambda plane: (plane - pointer) % PLANES)


# DECIDED ONE CYCLE AFTER THE PICK

def check_presented_together(pointer, planes):
    """Plane k carries class k with a reserve of 8. Arrivals presented
    together in cycle a with the given pointer: a decides nothing, and
    a + k decides the k-th plane in plane order from the pointer. Only the
    class of the decided plane moves, every other arrival gets "wait", and
    no wait is counted."""
    bench = Bench(base_config(G={plane: 8 for plane in range(PLANES)}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    core = bench.core
    first = bench.cycle
    for plane in planes:
        bench.send(plane, plane, plane)

    out = bench.step()
    assert regions(out) == ["wait" if plane in planes else None for plane in range(PLANES)]
    assert sum(core.g) == 0

    order = cyclic_order(pointer, planes)
    for offset, plane in enumerate(order, 1):
        before = list(core.g)
        out = bench.step()
        assert out.cycle == first + offset
        left = order[offset:]
        expected = ["reserve" if p == plane else "wait" if p in left else None
                    for p in range(PLANES)]
        assert regions(out) == expected, f"a + {offset}"
        before[plane] += 1
        assert core.g == before, f"a + {offset}"
        assert counter(out.counters, "wait") == 0
    assert not bench.pending_arrivals()


@pytest.mark.parametrize("pointer", range(PLANES))
@pytest.mark.parametrize("planes", SUBSETS, ids=lambda planes: "".join(map(str, planes)))
def test_presented_together_decided_in_plane_order_after_the_pick(pointer, planes):
    check_presented_together(pointer, planes)


def check_arrival_after_the_pick(pointer, first, second):
    """The first plane presents alone in cycle t, whose pointer is given,
    and is picked there. The second plane presents from t + 1. Cycle t + 1
    decides the first plane whatever the pointer, and the second gets
    "wait" with no counter change. The second is picked in t + 1 and
    decided in t + 2."""
    bench = Bench(base_config(G={1: 8, 2: 8}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    core = bench.core
    bench.send(first, 1, 1)
    out = bench.step()
    assert regions(out)[first] == "wait" and sum(core.g) == 0

    bench.send(second, 2, 2)
    out = bench.step()
    assert regions(out)[first] == "reserve"
    assert regions(out)[second] == "wait"
    assert (core.g[1], core.g[2]) == (1, 0)

    out = bench.step()
    assert regions(out)[second] == "reserve"
    assert (core.g[1], core.g[2]) == (1, 1)
    assert counter(out.counters, "wait") == 0


@pytest.mark.parametrize("pointer", range(PLANES))
@pytest.mark.parametrize("first, second", PAIRS)
def test_arrival_after_the_pick_waits_a_cycle(pointer, first, second):
    check_arrival_after_the_pick(pointer, first, second)


# THE PLANE IN FLIGHT

@pytest.fixture(scope="module")
def starved():
    return banks_left_to_idle_planes()


def check_target_wait_picked_again(base, pointer):
    """Free pointers lie only in banks 0 and 1, held by the idle planes 0
    and 1. Planes 2 and 3 present in cycle t with the given pointer and hold
    no target. The one first in plane order from the pointer is picked in
    t and waits for a target in t + 1. It is in flight there, so the other
    is picked and waits in t + 2. Each takes over an idle target at the end
    of the cycle after its wait, is picked again and is admitted: the first
    with pointer 0 in t + 3, the second with pointer 512 in t + 4. Each
    arrival waits for a target once and is decided once."""
    bench = copy.deepcopy(base)
    bench.idle_to(pointer)
    first_plane, second_plane = cyclic_order(pointer, (2, 3))
    start = bench.cycle
    waited = bench.outs[-1].counters["wait"]
    bench.send(2, 30, HELD)
    bench.send(3, 31, HELD)
    trail = []
    for _ in range(6):
        out = bench.step()
        trail.append((out.cycle - start, regions(out)[2:], out.counters["wait"] - waited))

    waits = [count for _, _, count in trail]
    assert waits == [0, 1, 2, 2, 2, 2]
    assert trail[1][1][first_plane - 2] == "wait"
    assert trail[2][1][second_plane - 2] == "wait"
    admitted = [(cycle - start, plane, decision.region, decision.pointer)
                for cycle, plane, _, decision in bench.decided if cycle >= start]
    assert admitted == [(3, first_plane, "reserve", 0), (4, second_plane, "reserve", 512)]


@pytest.mark.parametrize("pointer", range(PLANES))
def test_plane_waiting_for_a_target_is_picked_again(starved, pointer):
    check_target_wait_picked_again(starved, pointer)


def check_hold_picked_again(plane, offset):
    """P is written in cycle w, so w + 1 still decides and w + 2 to w + 9
    are hold cycles. One arrival on the given plane is presented alone from
    w + offset. It is picked in its first cycle and, being in flight in the
    next, every other cycle after that, so its picked cycles in the hold
    pass without a decision. It is decided in the first of its picked cycles
    outside the hold, exactly once, counts no wait and moves its class once."""
    bench = Bench(base_config(G={1: 8}))
    bench.line_ready = False
    bench.run(PLANES)
    core = bench.core
    written = None
    found = {}
    for number in range(HOLD_DELAY + HOLD_CYCLES + 3):
        if number == offset:
            bench.send(plane, 5, 1)
        out = bench.step(writes=[write("P", 10)] if number == 0 else ())
        written = out.cycle if number == 0 else written
        found[out.cycle - written] = regions(out)[plane]
    held = hold_span(written)
    decided = written + offset + 1
    while decided in held:
        decided += 2
    expected = {}
    for cycle in range(written, written + HOLD_DELAY + HOLD_CYCLES + 3):
        step = cycle - written
        if step < offset or cycle > decided:
            expected[step] = None
        elif cycle == decided:
            expected[step] = "reserve"
        elif cycle in held:
            expected[step] = "hold"
        else:
            expected[step] = "wait"
    assert found == expected
    assert [cycle for cycle, p, _, _ in bench.decided if p == plane] == [decided]
    assert core.g[1] == 1 and core.cfg.P == 10
    assert counter(bench.outs[-1].counters, "wait") == 0


@pytest.mark.parametrize("plane", range(PLANES))
@pytest.mark.parametrize("offset", range(HOLD_DELAY + HOLD_CYCLES))
def test_plane_picked_for_a_hold_cycle_is_picked_again(plane, offset):
    check_hold_picked_again(plane, offset)


# DECISIONS IN CONSECUTIVE CYCLES

@pytest.mark.parametrize("shift, reserve, size, headroom, expected", [
    (-7, 1, 129, 1, ["reserve", "pool", "headroom", "drop"]),
    (3, 1, 1, 1, ["reserve", "pool", "headroom", "drop"]),
    (3, 2, 0, 1, ["reserve", "reserve", "headroom", "drop"]),
    (-7, 2, 0, 1, ["reserve", "reserve", "headroom", "drop"]),
    (0, 0, 2, 1, ["pool", "headroom", "drop", "drop"]),
    (-7, 0, 130, 2, ["pool", "pool", "headroom", "headroom"]),
    (3, 0, 1, 2, ["pool", "headroom", "headroom", "drop"]),
])
@pytest.mark.parametrize("pointer", range(PLANES))
def test_one_class_across_the_boundaries_in_consecutive_cycles(pointer, shift, reserve, size,
                                                               headroom, expected):
    """Lossless class 4 on all four planes, presented together in a and
    decided in a + 1 to a + 4, each decision seeing the one before it
    exactly. With alpha 2^-7 and P = 129 the margin after one pool cell is
    128 - 128 = 0, with alpha 8 and P = 1 it is 8 x 0 - 1 = -1, and with
    P = 0 every margin is 0. With G = 0 and alpha 1, P = 2 gives margins 2
    and then 1 - 1 = 0, alpha 2^-7 and P = 130 gives 130 and then
    129 - 128 = 1, and alpha 8 and P = 1 gives 8 and then -1. XOFF is set
    from the cycle that leaves the reserve full with no margin, or takes
    headroom."""
    bench = Bench(base_config(G={4: reserve}, H={4: headroom}, lossless={4: True},
                              alpha_shift={4: shift}, P=size))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    core = bench.core
    first = bench.cycle
    for plane in range(PLANES):
        bench.send(plane, plane, 4)
    outs = [bench.step() for _ in range(PLANES + 1)]
    decided = [(cycle - first, plane, decision.region)
               for cycle, plane, _, decision in bench.decided if cycle >= first]
    assert decided == [(k + 1, (pointer + k) % PLANES, region)
                       for k, region in enumerate(expected)]

    g = p = h = 0
    bits = [0]
    for region in expected:
        g += region == "reserve"
        p += region == "pool"
        h += region == "headroom"
        free = size - p
        margin = free * 2 ** shift - p if shift >= 0 else free - p * 2 ** -shift
        bits.append(int(h > 0 or (g >= reserve and margin <= 0)))
    assert (core.g[4], core.p[4], core.h[4]) == (g, p, h)
    assert [xoff_bit(out, 4) for out in outs] == bits
    drops = expected.count("drop")
    assert counter(outs[-1].counters, "lossless_loss") == drops
    assert counter(outs[-1].counters, "wait") == 0


@pytest.mark.parametrize("shift", [-7, 0, 3])
@pytest.mark.parametrize("other_first", [True, False])
@pytest.mark.parametrize("pointer", range(PLANES))
def test_pool_admission_of_another_class_in_the_cycle_before(pointer, other_first, shift):
    """P = 1. Lossy class 1 (alpha 8) and lossless class 4 (no reserve,
    H = 4) are presented together. Class 4 has a margin of exactly the step
    that one pool admission of any class takes from it: 1 for alpha 2^-7
    and 1, and 8 for alpha 8. When class 1 is decided first it takes the
    pool cell, and class 4, decided in the next cycle on a pick made before
    that decision, sees a margin of 0 and goes to headroom. When class 4 is
    decided first it takes the pool cell, leaving itself a margin of -1 or
    -128, and class 1 is dropped at a margin of 8 x 0 - 0 = 0."""
    bench = Bench(base_config(H={4: 4}, lossless={4: True}, alpha_shift={1: 3, 4: shift},
                              P=1))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(pointer)
    core = bench.core
    assert core.margin(4) == (8 if shift == 3 else 1)
    first = bench.cycle
    planes = cyclic_order(pointer, range(PLANES))[:2]
    other, own = planes if other_first else planes[::-1]
    bench.send(other, 1, 1)
    bench.send(own, 2, 4)
    bench.run(3)
    decided = [(cycle - first, plane, decision.region)
               for cycle, plane, _, decision in bench.decided if cycle >= first]
    if other_first:
        assert decided == [(1, other, "pool"), (2, own, "headroom")]
        assert (core.p[1], core.p[4], core.h[4]) == (1, 0, 1)
    else:
        assert decided == [(1, own, "pool"), (2, other, "drop")]
        assert (core.p[1], core.p[4], core.h[4]) == (0, 1, 0)
    assert core.margin(4) == (0 if other_first else -1 if shift >= 0 else -128)
    assert xoff_bit(bench.outs[-1], 4)


# SELF-CHECK

def pick_last(self, arrivals):
    for i in range(PLANES - 1, -1, -1):
        plane = (self.priority + i) & 3
        if arrivals[plane] is not None and plane != self.picked:
            return plane
    return None


def pick_with_plane_in_flight(self, arrivals):
    for i in range(PLANES):
        plane = (self.priority + i) & 3
        if arrivals[plane] is not None:
            return plane
    return None


@pytest.mark.parametrize("faulty", [pick_last, pick_with_plane_in_flight])
def test_faulty_pick_is_caught(monkeypatch, starved, faulty):
    """A model whose pick takes the last presenting plane from the pointer,
    or does not leave out the plane in flight, fails the tests above on
    their own assertions with the bench's own pick check turned off, and
    fails the bench's pick check with it on."""
    monkeypatch.setattr(Core, "pick", faulty)
    monkeypatch.setattr(Bench, "check_pick", False)
    caught = []
    checks = [
        ("presented together", lambda: check_presented_together(0, (1, 2))),
        ("after the pick", lambda: check_arrival_after_the_pick(1, 0, 1)),
        ("target wait", lambda: check_target_wait_picked_again(starved, 1)),
        ("hold", lambda: check_hold_picked_again(1, HOLD_DELAY)),
    ]
    for name, check in checks:
        try:
            check()
        except (AssertionError, ValueError):
            caught.append(name)
    expected = {pick_last: ["presented together", "target wait"],
                pick_with_plane_in_flight: ["presented together", "after the pick",
                                            "target wait", "hold"]}[faulty]
    print(f"{faulty.__name__}: caught by {caught}")
    assert caught == expected

    monkeypatch.setattr(Bench, "check_pick", True)
    with pytest.raises(AssertionError, match="was picked"):
        if faulty is pick_last:
            check_presented_together(0, (1, 2))
        else:
            check_hold_picked_again(1, HOLD_DELAY)
