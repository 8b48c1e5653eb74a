import pytest

from fic_model import Config, Core
from traffic import (MEMORY, PLANES, Bench, base_config, context, counter, learn, write,
                     xoff_bit)

LOSSLESS = 6
HELD = 0
DROPPED = 5


def fill(bench, cls, count, check=None):
    """One arrival a cycle on the planes in turn, each from its own source
    and decided in the cycle after its presentation; check(out) runs on
    the output of each decision's cycle."""
    if bench.cycle < PLANES:
        # planes 0 to 3 take their first targets at the end of cycles 0 to 3
        bench.run(PLANES - bench.cycle)
    for number in range(count + 1):
        if number < count:
            bench.send(bench.cycle % PLANES, number % 32, cls)
        out = bench.step()
        if number == 0:
            continue
        assert bench.decided[-1][0] == out.cycle, f"cycle {out.cycle} decided nothing"
        if check is not None:
            check(out)


def wait_released(bench, total, limit=3000):
    bench.run_until(lambda out: len(bench.releases()) >= total, limit)


def use(bench, cls):
    return bench.core.g[cls], bench.core.p[cls], bench.core.h[cls]


def drain(bench, cls, check):
    """Line open until the class is empty; check(out) runs every cycle."""
    bench.line_ready = True
    while sum(use(bench, cls)) > 0:
        check(bench.step())
        assert bench.cycle < 20000


# REVIEW FINDING D3

def test_d3_small_reserve_clears_when_empty_with_zero_pool():
    """G = 4, hyst = 8, P = 0, three headroom cells on top. XOFF sets with
    the fourth reserve cell, holds while headroom drains and while the
    reserve falls to 1, and clears in the cycle the reserve is empty, where
    g + min(hyst, G) <= G first holds. A refill sets it again only with the
    fourth cell."""
    bench = Bench(base_config(G={LOSSLESS: 4}, H={LOSSLESS: 40}, lossless={LOSSLESS: True}))
    bench.line_ready = False

    def filling(out):
        full = bench.core.g[LOSSLESS] == 4
        assert xoff_bit(out, LOSSLESS) == full, f"cycle {out.cycle}, use {use(bench, LOSSLESS)}"

    fill(bench, LOSSLESS, 4, check=filling)
    fill(bench, LOSSLESS, 3)
    assert use(bench, LOSSLESS) == (4, 0, 3)
    assert xoff_bit(bench.outs[-1], LOSSLESS)
    wait_released(bench, 7)
    assert xoff_bit(bench.outs[-1], LOSSLESS)

    def draining(out):
        empty = sum(use(bench, LOSSLESS)) == 0
        assert xoff_bit(out, LOSSLESS) != empty, f"cycle {out.cycle}, use {use(bench, LOSSLESS)}"

    drain(bench, LOSSLESS, draining)
    assert not xoff_bit(bench.outs[-1], LOSSLESS)
    for out in [bench.step() for _ in range(50)]:
        assert not xoff_bit(out, LOSSLESS), "XOFF set again with the class empty"

    bench.line_ready = False
    fill(bench, LOSSLESS, 4, check=filling)
    assert counter(bench.outs[-1].counters, "lossless_loss") == 0


def test_d3_small_reserve_clears_with_pool_held_full_by_lossy_class():
    """P = 8 and lossy class 1 with alpha 8 takes all 8 pool cells, so the
    pool limit of every class is 0. Lossless class 6 (strict, G = 4,
    hyst = 8) fills its reserve and two headroom cells and drains ahead of
    class 1. XOFF clears in the cycle class 6 is empty, with the pool still
    full."""
    bench = Bench(base_config(G={LOSSLESS: 4}, H={LOSSLESS: 40}, lossless={LOSSLESS: True},
                              strict={LOSSLESS: True}, alpha_shift={1: 3}, P=8))
    bench.line_ready = False
    fill(bench, 1, 12)
    assert bench.core.p[1] == 8 and bench.core.pool == 8
    assert bench.core.limit(LOSSLESS) == 0
    wait_released(bench, 8)

    fill(bench, LOSSLESS, 6)
    assert use(bench, LOSSLESS) == (4, 0, 2)
    wait_released(bench, 14)
    assert xoff_bit(bench.outs[-1], LOSSLESS)

    def draining(out):
        empty = sum(use(bench, LOSSLESS)) == 0
        assert xoff_bit(out, LOSSLESS) != empty, f"cycle {out.cycle}, use {use(bench, LOSSLESS)}"
        if empty:
            assert bench.core.pool == 8 and bench.core.limit(LOSSLESS) == 0

    drain(bench, LOSSLESS, draining)
    assert not xoff_bit(bench.outs[-1], LOSSLESS)


@pytest.mark.parametrize("reserve, hyst, clear_at", [
    (4, 8, 0),
    (8, 8, 0),
    (9, 8, 1),
    (20, 8, 12),
    (20, 19, 1),
    (20, 0, 19),
])
def test_reserve_clause_boundary(reserve, hyst, clear_at):
    """P = 0, so only the reserve clause can clear. XOFF is set from the
    cycle g reaches G and, while the reserve drains, stays set down to
    g = clear_at + 1 and is clear from g = clear_at, where
    clear_at = G - min(hyst, G). With hyst = 0 the set rule at g = G wins
    over the clear rule."""
    bench = Bench(base_config(G={LOSSLESS: reserve}, lossless={LOSSLESS: True}, hyst=hyst))
    bench.line_ready = False

    def filling(out):
        full = bench.core.g[LOSSLESS] == reserve
        assert xoff_bit(out, LOSSLESS) == full, f"cycle {out.cycle}, g = {bench.core.g[LOSSLESS]}"

    fill(bench, LOSSLESS, reserve, check=filling)
    wait_released(bench, reserve)

    seen = set()

    def draining(out):
        g = bench.core.g[LOSSLESS]
        seen.add(g)
        assert xoff_bit(out, LOSSLESS) == (g > clear_at), f"cycle {out.cycle}, g = {g}"

    # the first drain cycle still shows a full reserve, its departure applies in the next
    drain(bench, LOSSLESS, draining)
    assert seen == set(range(reserve + 1))


# REVIEW FINDING D6

def banks_left_to_idle_planes():
    """Planes 0 and 1 stay idle on their first targets (pointers 0 and 512).
    Planes 2 and 3 take class 0 cells only while they hold a target, so none
    waits, until banks 2 to 5 are full. The free pointers left are then all
    in banks 0 and 1, held as targets by the idle planes."""
    bench = Bench(base_config(G={HELD: MEMORY}))
    bench.line_ready = False
    bench.run(PLANES)
    number = 0
    while len(bench.live) < MEMORY - 2 * 512:
        targets = bench.outs[-1].targets
        for plane in (2, 3):
            room = MEMORY - 2 * 512 - len(bench.live) - bench.pending_arrivals()
            if targets[plane] is not None and not bench.queues[plane] and room > 0:
                bench.send(plane, number % 32, HELD)
                number += 1
        out = bench.step()
        assert out.counters["wait"] == 0, f"cycle {out.cycle}"
        assert bench.cycle < 2 * MEMORY
    assert sorted(bench.live) == list(range(2 * 512, MEMORY))
    assert bench.pending_arrivals() == 0
    bench.run(2)
    assert bench.outs[-1].targets == [0, 512, None, None]
    wait_released(bench, len(bench.live))
    assert bench.outs[-1].targets == [0, 512, None, None]
    return bench


def region(out, plane):
    decision = out.decisions[plane]
    return None if decision is None else decision.region


def test_d6_waiting_plane_takes_target_of_lowest_idle_plane():
    """Plane 2 presents a cell in cycle t and has no target. It is picked in
    t and waits in t + 1, counting one wait. It is in flight in t + 1, so it
    is not picked there and waits undecided in t + 2. At the end of t + 2,
    the cycle after its wait, it takes plane 0's target, and it is picked
    in t + 2 and admitted with pointer 0 in t + 3. Bank 0 is held by plane
    2 at the start of t + 3, so plane 0 finds it free again only at the end
    of t + 4 and takes pointer 1."""
    bench = banks_left_to_idle_planes()
    held = bench.core.g[HELD]
    waited = bench.outs[-1].counters["wait"]

    bench.send(2, 31, HELD)
    out = bench.step()
    assert region(out, 2) == "wait" and bench.picks[-1] == 2
    assert out.counters["wait"] == waited

    out = bench.step()
    assert region(out, 2) == "wait"
    assert out.counters["wait"] == waited + 1
    assert bench.core.g[HELD] == held
    assert out.targets == [0, 512, None, None]

    out = bench.step()
    assert region(out, 2) == "wait"
    assert out.counters["wait"] == waited + 1
    assert bench.core.g[HELD] == held
    assert out.targets == [None, 512, 0, None]

    out = bench.step()
    assert (out.decisions[2].region, out.decisions[2].pointer) == ("reserve", 0)
    assert bench.core.g[HELD] == held + 1
    assert out.targets == [None, 512, None, None]
    out = bench.step()
    assert out.targets == [1, 512, None, None]


@pytest.mark.parametrize("pointer, plane_2, plane_3", [
    (0, (3, 0), (4, 512)),
    (1, (3, 0), (4, 512)),
    (2, (3, 0), (4, 512)),
    (3, (4, 512), (3, 0)),
])
def test_d6_waiting_planes_take_targets_in_order_of_their_waits(pointer, plane_2, plane_3):
    """Planes 2 and 3 present in cycle t, whose rotating pointer is given,
    and neither holds a target. Nothing is decided in t. The plane picked
    in t (plane 2 unless the pointer is 3) waits in t + 1 and the other in
    t + 2, so only the decided plane counts a wait, and each waiting plane
    takes the target of the lowest idle plane at the end of the cycle after
    its wait: the first pointer 0 at the end of t + 2 and the second
    pointer 512 at the end of t + 3. The cycle offset and pointer of each
    admission are given, and two waits are counted."""
    bench = banks_left_to_idle_planes()
    bench.idle_to(pointer)
    first = bench.cycle
    waited = bench.outs[-1].counters["wait"]
    bench.send(3, 30, HELD)
    bench.send(2, 31, HELD)
    out = bench.step()
    assert [region(out, plane) for plane in range(PLANES)] == [None, None, "wait", "wait"]
    assert out.counters["wait"] == waited
    assert out.targets == [0, 512, None, None]

    bench.run_until(lambda out: bench.pending_arrivals() == 0, 20)
    admitted = {plane: (cycle - first, decision.pointer)
                for cycle, plane, _, decision in bench.decided if cycle >= first}
    assert admitted == {2: plane_2, 3: plane_3}
    assert bench.outs[-1].counters["wait"] == waited + 2


def test_d6_dropped_arrival_keeps_target():
    """Plane 2 is picked in t - 1 and waits for a target in t. In t + 1
    plane 0 presents a cell that will be dropped, in the cycle in which the
    handover is judged, so plane 0 is not idle and keeps its target. Plane
    2 takes plane 1's target instead. Plane 0 is picked in t + 1 and its
    cell dropped in t + 2, plane 2 is picked in t + 2 and admitted with
    pointer 512 in t + 3, and plane 0's next cell is admitted with pointer
    0 in t + 4."""
    bench = banks_left_to_idle_planes()
    bench.idle_to(1)
    bench.send(2, 31, HELD)
    bench.step()
    out = bench.step()
    assert region(out, 2) == "wait"
    waited = out.counters["wait"]
    assert waited == bench.outs[-2].counters["wait"] + 1

    bench.send(0, 7, DROPPED)
    out = bench.step()
    assert (region(out, 0), region(out, 2)) == ("wait", "wait")
    assert out.targets == [0, None, 512, None]
    out = bench.step()
    assert (region(out, 0), region(out, 2)) == ("drop", "wait")
    assert out.targets == [0, None, 512, None]

    bench.send(0, 7, HELD)
    out = bench.step()
    assert (out.decisions[2].region, out.decisions[2].pointer) == ("reserve", 512)
    assert region(out, 0) == "wait"
    out = bench.step()
    assert (out.decisions[0].region, out.decisions[0].pointer) == ("reserve", 0)
    assert out.counters["wait"] == waited


def test_d6_no_handover_from_planes_that_presented():
    """Plane 2 is picked in t - 1 and waits for a target in t. Planes 0 and
    1 both present cells to be dropped in t + 1, so at the end of t + 1
    plane 2 finds no idle plane with a target. Plane 0 is decided in t + 2
    and plane 1 in t + 3. Plane 2, not decided in t + 1 to t + 3, has no
    wait to be handed a target for. It is picked in t + 3, waits for a
    target again in t + 4, takes plane 0's target at the end of t + 5 and
    is admitted in t + 6."""
    bench = banks_left_to_idle_planes()
    bench.idle_to(2)
    bench.send(2, 31, HELD)
    bench.step()
    out = bench.step()
    assert region(out, 2) == "wait"
    waited = out.counters["wait"]

    bench.send(0, 7, DROPPED)
    bench.send(1, 8, DROPPED)
    out = bench.step()
    assert [region(out, plane) for plane in range(3)] == ["wait", "wait", "wait"]
    assert out.targets == [0, 512, None, None]
    out = bench.step()
    assert [region(out, plane) for plane in range(3)] == ["drop", "wait", "wait"]
    assert out.targets == [0, 512, None, None]
    out = bench.step()
    assert [region(out, plane) for plane in range(3)] == [None, "drop", "wait"]
    assert out.targets == [0, 512, None, None]
    assert out.counters["wait"] == waited

    out = bench.step()
    assert region(out, 2) == "wait"
    assert out.counters["wait"] == waited + 1
    assert out.targets == [0, 512, None, None]
    out = bench.step()
    assert region(out, 2) == "wait"
    assert out.counters["wait"] == waited + 1
    assert out.targets == [None, 512, 0, None]
    out = bench.step()
    assert (out.decisions[2].region, out.decisions[2].pointer) == ("reserve", 0)


@pytest.mark.parametrize("phase", [(0, 3, 5, 8), (0, 0, 0, 0), (0, 1, 2, 3)])
def test_d6_wait_bounded_under_load(phase):
    """Free pointers only in banks 0 and 1, so at most two targets exist for
    four planes. Each plane presents a new cell 11 cycles (the gathering
    time) after its last, or as soon as its waiting cell is decided, with a
    fixed mix of admitted and dropped cells. No cell may wait more than 13
    cycles for a target, counted from its first wait for a target to its
    admission, the bound the specification gives while any free pointer
    exists: an idle holder hands its target over at the end of the cycle
    after the wait, and a plane presents at most one cell per 11 cycles."""
    bench = banks_left_to_idle_planes()
    start = bench.cycle
    ready = [bench.cycle + phase[plane] for plane in range(PLANES)]
    number = [0] * PLANES
    first_wait = [None] * PLANES
    longest = 0
    waits = 0
    for _ in range(1500):
        for plane in range(PLANES):
            if not bench.queues[plane] and bench.cycle >= ready[plane]:
                cls = DROPPED if number[plane] % 3 == 2 else HELD
                bench.send(plane, 8 * plane + number[plane] % 8, cls)
                number[plane] += 1
                ready[plane] = bench.cycle + 11
        plane = bench.in_flight
        out = bench.step()
        if plane is None:
            continue
        if region(out, plane) == "wait":
            waits += 1
            if first_wait[plane] is None:
                first_wait[plane] = out.cycle
        elif first_wait[plane] is not None:
            longest = max(longest, out.cycle - first_wait[plane])
            first_wait[plane] = None
    assert waits > 0 and waits == bench.outs[-1].counters["wait"]
    assert longest <= 13, f"a cell waited {longest} cycles for a target"
    for plane in (2, 3):
        assert any(p == plane and d.region == "reserve" and cycle > start
                   for cycle, p, _, d in bench.decided), f"plane {plane} never admitted"


# LOSSLESS LOSS

def discard_counts(bench):
    counters = bench.outs[-1].counters
    return {name: counter(counters, name)
            for name in ("late", "overrun", "duplicate", "lossless_loss")}


def delta(before, after):
    return {name: after[name] - before[name] for name in before}


@pytest.mark.parametrize("lossless", [True, False])
def test_lossless_loss_from_discards(lossless):
    """Context (4, 3) expects 1,001. A late cell (900), a cell beyond the
    window (1,201) and a duplicate of a held cell (1,006) are each
    discarded and counted. In a lossless class the late and beyond-window
    discards are lossless losses and the duplicate is not. In a lossy class
    none of them is."""
    cls = 3
    bench = Bench(base_config(G={cls: 100}, H={cls: 40 if lossless else 0},
                              lossless={cls: lossless}))
    bench.line_ready = False
    learn(bench, 4, cls, 1000)
    bench.send(1, 4, cls, 1006)
    bench.run(10)
    zero = {"late": 0, "overrun": 0, "duplicate": 0, "lossless_loss": 0}

    steps = [(900, "late"), (1201, "overrun"), (1006, "duplicate")]
    for seq, name in steps:
        before = discard_counts(bench)
        bench.send(0, 4, cls, seq)
        bench.run(10)
        expected = dict(zero, **{name: 1})
        if lossless and name != "duplicate":
            expected["lossless_loss"] = 1
        assert delta(before, discard_counts(bench)) == expected, f"sequence {seq}"
        assert bench.decision_of(4, cls, seq)[1].region == "reserve"
    assert len(bench.departures("discard")) == 3


def test_dropped_late_arrival_in_lossless_class_counts_once():
    """The reserve of lossless class 2 is full, so a late arrival is dropped
    and counted as a lossless loss by admission. Its hole is late too, but a
    discarded hole has no effect, so the loss is counted once and the late
    count does not move."""
    bench = Bench(base_config(G={2: 1}, lossless={2: True}))
    bench.line_ready = False
    learn(bench, 9, 2, 500)
    before = discard_counts(bench)
    bench.send(0, 9, 2, 400)
    bench.run(10)
    assert bench.decision_of(9, 2, 400)[1].region == "drop"
    assert delta(before, discard_counts(bench)) == {
        "late": 0, "overrun": 0, "duplicate": 0, "lossless_loss": 1}
    assert not bench.departures("discard")


# TIMEOUT REGISTERS

@pytest.mark.parametrize("name, value, read", [
    ("gap_timeout_us", 5, 4),
    ("gap_timeout_us", 255, 4),
    ("gap_timeout_us", 4, 4),
    ("gap_timeout_us", 2, 2),
    ("gap_timeout_us", 1, 2),
    ("gap_timeout_us", 0, 2),
    ("plane_down_timeout_us", 4, 3),
    ("plane_down_timeout_us", 5, 3),
    ("plane_down_timeout_us", 3, 3),
    ("plane_down_timeout_us", 1, 1),
    ("plane_down_timeout_us", 0, 1),
])
def test_timeout_register_clamp(name, value, read):
    bench = Bench(base_config(gap_timeout_us=3, plane_down_timeout_us=2))
    bench.step(writes=[write(name, value)])
    bench.step()
    assert getattr(bench.core.cfg, name) == read


def test_timeout_register_defaults():
    core = Core(Config.default())
    assert (core.cfg.gap_timeout_us, core.cfg.plane_down_timeout_us) == (4, 3)


def probe(bench, source, cls, seqs, every, plane=0):
    """Send seqs one per `every` cycles; return the record of every cycle."""
    for seq in seqs:
        bench.send(plane, source, cls, seq)
        bench.run(every)


def skip_of(bench, ctx, seq):
    for out in bench.outs:
        for skip in out.skips:
            if skip.context == ctx and skip.seq == seq:
                return out.cycle, skip.kind
    return None


def test_gap_timeout_written_5_runs_as_4():
    """Gap timeout written as 5 after reset. E is missing and planes 2 and 3
    stay silent, so only the gap timer skips it. The gap opens in the middle
    of a 1 us tick, so a 4 us timeout fires about 405 cycles later and a
    5 us one about 495. Probes every 5 cycles run the timer."""
    bench = Bench(base_config(G={1: 300}, gap_timeout_us=2))
    bench.step(writes=[write("gap_timeout_us", 5)])
    bench.line_ready = False
    learn(bench, 2, 1, 99)
    ctx = context(2, 1)
    assert bench.core.cfg.gap_timeout_us == 4

    while (bench.cycle + 3) % 90 != 45:
        bench.step()
    opened = bench.cycle + 3
    bench.send(1, 2, 1, 101)
    bench.step()
    probe(bench, 2, 1, range(102, 202), 5)
    found = skip_of(bench, ctx, 100)
    assert found is not None, "gap never skipped"
    cycle, kind = found
    assert kind == "timeout"
    assert 360 < cycle - opened <= 470, cycle - opened


def test_plane_down_timeout_written_4_runs_as_3():
    """Plane-down timeout written as 4. E is missing, planes 0 to 2 have
    passed it and plane 3 goes down 10 cycles after the gap opens. Plane 3
    is excluded 3 us after the down event, well before the 4 us gap timer,
    so E is skipped as passed between 270 and 300 cycles after the down."""
    bench = Bench(base_config(G={1: 300}, plane_down_timeout_us=1))
    bench.step(writes=[write("plane_down_timeout_us", 4)])
    bench.line_ready = False
    learn(bench, 3, 1, 199)
    ctx = context(3, 1)
    assert bench.core.cfg.plane_down_timeout_us == 3

    for plane in range(3):
        bench.send(plane, 3, 1, 201 + plane)
    bench.run(10)
    down = bench.cycle
    bench.plane_up = [True, True, True, False]
    probe(bench, 3, 1, range(204, 274), 5)
    found = skip_of(bench, ctx, 200)
    assert found is not None, "E never skipped"
    cycle, kind = found
    assert kind == "passed"
    assert 270 < cycle - down <= 300, cycle - down
