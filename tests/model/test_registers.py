import pytest

from fic_model.core import HOLD_CYCLES, HOLD_RISE_CYCLE, HOLD_WRITE_CYCLE, RISE_CHECK_LAG
from traffic import (CLASSES, HOLD_DELAY, MEMORY, PLANES, Bench, SpraySource, base_config,
                     counter, field_name, hold_span, learn, write)

# offsets from the write cycle
JUDGED = HOLD_DELAY - 1 + HOLD_WRITE_CYCLE
RISEN = HOLD_DELAY - 1 + HOLD_RISE_CYCLE
SPAN = HOLD_DELAY + HOLD_CYCLES


def budget(bench, reserve, pool_size, headroom):
    core = bench.core
    return (sum(reserve) + max(pool_size, core.pool)
            + sum(max(headroom[cls], core.h[cls]) for cls in range(CLASSES)))


def fill(bench, plan):
    """plan: list of classes, one arrival a cycle on the planes in turn,
    each decided in the cycle after it is presented."""
    if bench.cycle < PLANES:
        # planes 0 to 3 take their first targets at the end of cycles 0 to 3
        bench.run(PLANES - bench.cycle)
    for number, cls in enumerate(plan):
        bench.send(bench.cycle % PLANES, number % 32, cls)
        bench.step()
    bench.step()


def regions_of_next(bench, cls, count, source=31):
    found = []
    for _ in range(count):
        bench.send(0, source, cls)
        found.append(bench.decide(0).decisions[0].region)
    return found


def hold_after(bench, writes, check=None):
    """Present the writes and run the deciding cycle and the eight hold
    cycles that follow them; return the record of the write cycle and of
    every cycle after it."""
    outs = []
    for cycle in range(SPAN):
        outs.append(bench.step(writes=writes if cycle == 0 else ()))
        if check is not None:
            check(outs[-1])
    return outs


def waits(bench):
    """Cycles in which a decided arrival waited for a target."""
    found = []
    count = 0
    for out in bench.outs:
        if out.counters["wait"] != count:
            found.append(out.cycle)
            count = out.counters["wait"]
    return found


# REVIEW FINDING R8

def test_r8_pool_shrink_then_reserve_rise():
    """P = 2,480 with the pool at equilibrium near 1,654 cells. P is written
    to 1,480 in cycle w and applies at the end of hold cycle 2, w + 3. G7 is
    written from 64 to 1,064 eleven cycles later: the sum with the new value
    only holds once the pool is at or below 1,480, so the rise waits with its
    pending bit. If the pool first ends a cycle f at 1,480, the rise check at
    the end of f + 4 sees it in the state at the start of f + 1, f + 5 still
    decides, the hold runs from f + 6 and the rise applies at the end of its
    cycle 5, f + 10.
    sum(G) + max(P, pool) + sum(max(H, h)) <= 3,072 in every cycle, no
    arrival waits for a target and no lossless cell is lost."""
    reserve = [54, 54, 54, 54, 54, 54, 44, 64]
    headroom = [40, 40, 40, 40, 0, 0, 0, 0]
    bench = Bench(base_config(G=list(reserve), H=list(headroom),
                              lossless={0: True, 1: True, 2: True, 3: True}, P=2480))
    bench.line_ready = False
    assert budget(bench, reserve, 2480, headroom) == MEMORY

    fill(bench, [7] * 64 + [5, 6] * 950)
    core = bench.core
    assert core.g[7] == 64
    assert core.p[5] >= core.limit(5) and core.p[6] >= core.limit(6)
    assert 1600 <= core.pool <= 1700
    assert budget(bench, reserve, 2480, headroom) <= MEMORY

    sizes = []

    def within(out):
        sizes.append(core.cfg.P)
        assert budget(bench, reserve, core.cfg.P, headroom) <= MEMORY, f"cycle {out.cycle}"

    hold_after(bench, [write("P", 1480)], check=within)
    assert sizes == [2480] * JUDGED + [1480] * (SPAN - JUDGED)
    assert [core.limit(cls) for cls in range(CLASSES)] == [0] * CLASSES
    bench.step()
    hold_after(bench, [write("G", 1064, cls=7)], check=within)
    assert core.pending.get(field_name("G", 7)) == 1064
    assert core.cfg.G[7] == 64

    bench.line_ready = True
    applied_at = first_fit = None
    while applied_at is None:
        if bench.cycle % 50 == 0:
            bench.send(1, 30, 7)
        out = bench.step()
        pending = field_name("G", 7) in core.pending
        if first_fit is None and core.pool <= 1480:
            first_fit = out.cycle
        if pending:
            assert core.g[7] <= 64 and core.cfg.G[7] == 64
        else:
            applied_at = out.cycle
            reserve[7] = 1064
            assert core.cfg.G[7] == 1064
        within(out)
        assert bench.cycle < 12000
    assert first_fit is not None
    assert applied_at == hold_span(first_fit + 1 + RISE_CHECK_LAG)[HOLD_RISE_CYCLE - 1]

    for number in range(300):
        bench.send(number % PLANES, number % 30, 7)
        for _ in range(3):
            out = bench.step()
            within(out)
    regions = [decision.region for cycle, _, item, decision in bench.decided
               if item.cls == 7 and cycle > applied_at]
    assert len(regions) == 300 and set(regions) == {"reserve"}
    assert waits(bench) == []
    assert counter(bench.outs[-1].counters, "lossless_loss") == 0


# WRITE RULES

def test_register_write_rules():
    """G0 = 2,900, G1 = 32, P = 100, H1 = 40, so the sum is 3,072, and
    class 2 holds 89 pool cells. Each write is presented eleven cycles after
    the one before and is judged at the end of hold cycle 2. A fall applies
    there. A rise becomes pending there and applies at the end of hold
    cycle 5 if the sum then holds, otherwise it waits. A later write replaces
    a pending value, a write whose own values break the sum is refused, a
    fall of G below g moves the excess to pool use, and a rise of G moves
    pool use and then headroom use back into the reserve: class 1 with
    g = 42 and two headroom cells takes one of them into its reserve when G
    rises to 43, so its next arrival still goes to headroom."""
    bench = Bench(base_config(G={0: 2900, 1: 32}, H={1: 40}, lossless={1: True},
                              alpha_shift={2: 3}, P=100))
    bench.line_ready = False
    core = bench.core
    fill(bench, [2] * 95 + [1] * 32)
    assert (core.pool, core.g[1]) == (89, 32)

    hold_after(bench, [write("P", 50)])
    assert core.limit(2) == 0 and not core.pending
    bench.step()

    # 2,942 + 89 + 40 = 3,071 fits
    trail = []
    hold_after(bench, [write("G", 42, cls=1)],
               check=lambda out: trail.append((core.pending.get("G1"), core.cfg.G[1])))
    assert trail == ([(None, 32)] * JUDGED + [(42, 32)] * (RISEN - JUDGED)
                     + [(None, 42)] * (SPAN - RISEN))
    bench.step()
    assert regions_of_next(bench, 1, 11) == ["reserve"] * 10 + ["headroom"]
    assert core.g[1] == 42 and core.h[1] == 1

    # 2,952 + 89 + 40 = 3,081 does not
    hold_after(bench, [write("G", 52, cls=1)])
    for _ in range(20):
        bench.step()
        assert core.pending.get(field_name("G", 1)) == 52
        assert core.cfg.G[1] == 42
    assert regions_of_next(bench, 1, 1) == ["headroom"]

    # 2,943 + 89 + 40 = 3,072 fits and replaces the pending 52
    held = core.g[1] + core.p[1] + core.h[1]
    hold_after(bench, [write("G", 43, cls=1)])
    bench.step()
    assert field_name("G", 1) not in core.pending
    assert core.g[1] == 43
    assert core.g[1] + core.p[1] + core.h[1] == held
    assert regions_of_next(bench, 1, 1) == ["headroom"]

    outs = hold_after(bench, [write("G", 3000, cls=0)])
    assert [len(out.refused) for out in outs] == [int(k == JUDGED) for k in range(SPAN)]
    bench.step()
    outs = hold_after(bench, [write("P", 2000)])
    assert [len(out.refused) for out in outs] == [int(k == JUDGED) for k in range(SPAN)]
    assert counter(outs[-1].counters, "write_refused") == 2
    assert field_name("G", 0) not in core.pending
    assert "P" not in core.pending
    assert (core.cfg.G[0], core.cfg.P) == (2900, 50)
    assert core.limit(2) == 0
    bench.step()

    pool_before = core.pool
    hold_after(bench, [write("G", 40, cls=1)])
    assert (core.g[1], core.p[1]) == (40, 3)
    assert core.pool == pool_before + 3


def test_fall_of_p_applies_in_hold():
    """A write presented in cycle w is judged at the end of hold cycle 2,
    w + 3. The arrival picked in w - 1 is decided in w with the old P. One
    presented alone on plane 1 from hold cycle 1, w + 2, waits through the
    hold. A plane presenting alone is picked every other cycle, because the
    pick skips the plane in flight, so the pick of hold cycle 8 is empty,
    w + 10 decides nothing and the arrival is decided in w + 11 with the
    new P, whose margin for class 3 is 40 - 40 = 0."""
    bench = Bench(base_config(alpha_shift={2: 3}, P=100))
    bench.line_ready = False
    fill(bench, [2] * 40)
    assert (bench.core.pool, bench.core.limit(3)) == (40, 60)

    bench.send(0, 9, 3)
    bench.step()
    out = bench.step(writes=[write("P", 40)])
    write_cycle = out.cycle
    assert out.decisions[0].region == "pool"
    assert bench.core.pool == 41
    bench.step()
    bench.send(1, 9, 3)
    regions = []
    held = hold_span(write_cycle)
    for _ in range(HOLD_CYCLES + 2):
        out = bench.step()
        regions.append(out.decisions[1].region)
        if out.cycle == held[HOLD_WRITE_CYCLE - 2]:
            assert bench.core.cfg.P == 100
        if out.cycle == held[HOLD_WRITE_CYCLE - 1]:
            assert bench.core.cfg.P == 40 and bench.core.limit(3) == 0
    assert out.cycle == held[-1] + 2
    assert bench.picks[-4:] == [1, None, 1, None]
    assert regions == ["hold"] * HOLD_CYCLES + ["wait", "drop"]


# ADMISSION HOLD

def discard_backlog(bench, cycle):
    """Discards queued at the start of a cycle: those reported in R5 two or
    more cycles before, less those that have departed."""
    reported = sum(len(out.discards) for out in bench.outs[:cycle - 1])
    departed = sum(1 for out in bench.outs[:cycle]
                   if out.departure is not None and out.departure.kind == "discard")
    return reported - departed


def test_hold_stops_decisions_and_departures():
    """Four planes keep presenting late cells, so the discard queue has a
    cell in every cycle. A write presented in cycle w starts a hold: w + 1
    still decides and makes a departure, every arrival presented in w + 2 to
    w + 9 is held undecided and not counted as a wait, and those cycles make
    no departure while discards stay queued. Decisions and departures resume
    in w + 10."""
    bench = Bench(base_config(G={2: 2000}))
    for plane in range(PLANES):
        learn(bench, 20 + plane, 2, 5000)
    for number in range(40):
        for plane in range(PLANES):
            bench.send(plane, 20 + plane, 2, 4000 - number)
    bench.run(30)
    assert all(out.departure is not None for out in bench.outs[-10:])

    written = bench.step(writes=[write("P", 0)]).cycle
    waits_before = bench.outs[-1].counters["wait"]
    trail = []
    for _ in range(SPAN):
        out = bench.step()
        regions = {decision.region for decision in out.decisions}
        trail.append((out.cycle - written, regions == {"hold"}, out.departure is not None,
                      discard_backlog(bench, out.cycle) > 0))
        if regions == {"hold"}:
            assert out.counters["wait"] == waits_before
    held = [cycle - written for cycle in hold_span(written)]
    assert trail == ([(1, False, True, True)] + [(k, True, False, True) for k in held]
                     + [(SPAN, False, True, True)])


@pytest.mark.parametrize("kind, writes, field, trail", [
    ("refused", [write("G", 13, cls=1)], "G1",
     [(0, 0, 0, False)] * JUDGED + [(1, 1, 0, False)] + [(0, 1, 0, False)] * (SPAN - JUDGED - 1)),
    ("fall", [write("P", 50)], "P",
     [(0, 0, 60, False)] * JUDGED + [(0, 0, 50, False)] * (SPAN - JUDGED)),
    ("rise", [write("P", 70)], "P",
     [(0, 0, 60, False)] * JUDGED + [(0, 0, 60, True)] * (RISEN - JUDGED)
     + [(0, 0, 70, False)] * (SPAN - RISEN)),
])
def test_write_outcome_in_hold_cycles(kind, writes, field, trail):
    """G0 = 3,000 and P = 60. The write of cycle w (offset 0) is judged at
    the end of hold cycle 2. G1 = 13 makes the sum 3,013 + 60 = 3,073 with
    its own values, so it is refused and flagged there. The fall of P to 50
    applies there. The rise of P to 70 fits (3,070) and becomes pending
    there, and applies at the end of hold cycle 5. Each row is the refused
    pulse, the refused count, the value and the pending bit."""
    bench = Bench(base_config(G={0: 3000}, P=60))
    core = bench.core
    record = []
    for offset in range(SPAN):
        out = bench.step(writes=writes if offset == 0 else ())
        value = core.cfg.P if field == "P" else core.cfg.G[1]
        record.append((len(out.refused), out.counters["write_refused"], value,
                       field in core.pending))
    assert record == trail, kind


def test_pending_rise_holds_by_itself_and_a_write_waits_for_the_next_hold():
    """G0 = 2,972 and P = 100. Lossy class 1 fills the pool to 50 cells, P
    falls to 40 and G1 is written to 60, which needs the pool at or below 40
    and waits. The line drains class 1. If the pool first ends cycle f at 40,
    the rise check at the end of f + 4 sees it in the state at the start of
    f + 1, so hold cycle 1 is f + 6 and G1 applies at the end of f + 10,
    where the pool cells of class 1 move back into its reserve. A write of P
    presented in hold cycle 3, f + 8, waits in the write buffer: cycles
    f + 14 and f + 15 are decided, the next hold runs from f + 16, and P
    falls at the end of its cycle 2, f + 17. A probe arrival of class 7
    shows the hold cycles, and outside them it drops in every other cycle,
    when it is picked, until the pool frees."""
    bench = Bench(base_config(G={0: 2972}, P=100))
    bench.line_ready = False
    core = bench.core
    fill(bench, [1] * 52)
    assert core.p[1] == 50
    hold_after(bench, [write("P", 40)])
    bench.step()
    hold_after(bench, [write("G", 60, cls=1)])
    assert core.pending.get("G1") == 60
    bench.run_until(lambda out: len(bench.releases()) == 50, 3000)

    bench.line_ready = True
    probe = {}
    fitted = first = second = None
    while second is None or bench.cycle <= second[-1] + 1:
        if not bench.queues[3]:
            bench.send(3, 31, 7)
        writes = []
        if first is not None and bench.cycle == first[2]:
            writes = [write("P", 30)]
            second = hold_span(first[-1] + 1)
        out = bench.step(writes=writes)
        probe[out.cycle] = out.decisions[3].region
        if fitted is None and core.pool <= 40:
            fitted = out.cycle
            first = hold_span(fitted + 1 + RISE_CHECK_LAG)
        risen = first is not None and out.cycle >= first[HOLD_RISE_CYCLE - 1]
        assert core.cfg.G[1] == (60 if risen else 0), f"cycle {out.cycle}"
        fallen = second is not None and out.cycle >= second[HOLD_WRITE_CYCLE - 1]
        assert core.cfg.P == (30 if fallen else 40), f"cycle {out.cycle}"
        if first is not None and out.cycle == first[HOLD_RISE_CYCLE - 1]:
            assert core.p[1] == 0 and 0 < core.g[1] <= 40
        assert bench.cycle < 5000
    assert set(probe[cycle] for cycle in range(fitted - 2, first[0])) == {"drop", "wait"}
    assert [probe[cycle] for cycle in first] == ["hold"] * HOLD_CYCLES
    assert "hold" not in [probe[cycle] for cycle in range(first[-1] + 1, second[0])]
    assert second[0] - first[-1] - 1 == HOLD_DELAY
    assert [probe[cycle] for cycle in second] == ["hold"] * HOLD_CYCLES
    assert probe[second[-1] + 1] != "hold"


@pytest.mark.parametrize("name, value, holds", [
    ("alpha_shift3", 2, True),
    ("lossless3", 1, True),
    ("hyst", 3, True),
    ("strict3", 1, False),
    ("quantum3", 4, False),
    ("gap_timeout_us", 2, False),
    ("plane_down_timeout_us", 1, False),
])
def test_class_setting_change_alone_causes_hold(name, value, holds):
    """A write of a class setting that admission applies, alpha, the
    lossless flag or hyst, requests a hold by itself. Scheduling and timeout
    registers do not. A probe arrival presented alone in the cycle after
    the write is picked there but not decided, is held through hold cycles 1
    to 8, and is decided in the first cycle after the hold. Without a hold
    it is decided in the cycle after its presentation."""
    bench = Bench(base_config(G={5: 20}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.step(writes=[(name, value)])
    bench.send(1, 4, 5)
    regions = []
    while not regions or regions[-1] in ("hold", "wait"):
        regions.append(bench.step().decisions[1].region)
        assert len(regions) <= HOLD_DELAY + HOLD_CYCLES
    if holds:
        assert regions == ["wait"] + ["hold"] * HOLD_CYCLES + ["reserve"]
    else:
        assert regions == ["wait", "reserve"]


def test_class_settings_reach_admission_in_hold_cycle_2():
    """Class 3 holds 10 pool cells of P = 100, a limit of 90 at alpha 1.
    Alpha 2 written in cycle w doubles the limit to 180 at the end of hold
    cycle 2. Class 4, lossy with a full reserve and P = 0 margins, is made
    lossless in the same write pattern ten cycles later, and its XOFF rises
    only at the end of hold cycle 8, when the occupancy terms are evaluated
    again."""
    bench = Bench(base_config(G={4: 2}, P=100))
    bench.line_ready = False
    core = bench.core
    fill(bench, [3] * 10 + [4] * 2)
    assert (core.p[3], core.limit(3), core.g[4]) == (10, 90, 2)

    limits = [core.limit(3)]
    bench.step(writes=[("alpha_shift3", 1)])
    for _ in range(SPAN - 1):
        bench.step()
        limits.append(core.limit(3))
    assert limits == [90] * JUDGED + [180] * (SPAN - JUDGED)

    bench.step(writes=[write("P", 10)])
    bench.run(SPAN)
    assert core.margin(4) == 0 and not any(out.xoff for out in bench.outs)
    bench.step(writes=[("lossless4", 1)])
    bits = [(bench.step().xoff >> 4) & 1 for _ in range(SPAN)]
    assert bits == [0] * (SPAN - 2) + [1, 1]


# REVIEW FINDING R12

def test_r12_fall_of_g_keeps_cells_counted():
    """P = 2,008, G7 = 1,024 and H0 = 40 fill the memory exactly. Lossy
    class 7 holds its 1,024 reserve cells and is starved by the strict
    classes 5 and 0. Class 5 (alpha 8) holds 1,100 pool cells, lossless
    class 0 (no reserve) sprays at 3.75 cells/us and obeys XOFF 2 us late,
    and lossy class 6 sprays at 30 cells/us. Every plane presents at most
    one cell per 11 cycles.

    G7 is written to 0 and 20 cycles later G6 to 1,024. The fall moves the
    1,024 cells of class 7 into pool use, so the pool exceeds P. The rise
    needs 1,024 + max(2,008, pool) + 40 <= 3,072, that is a pool at or below
    2,008, so it waits pending while class 5 drains; once the pool first
    ends cycle f at 2,008 it applies at the end of f + 10, and the few pool
    cells class 6 took before the fall move into its reserve. Class 6 drops
    from the fall until the rise and afterwards fills its 1,024 reserve
    cells. In every cycle
    sum(G) + max(P, pool) + sum(max(H, h)) <= 3,072, no arrival waits for a
    target, free pointers remain and no lossless cell is lost."""
    cfg = base_config(G={7: 1024}, H={0: 40}, lossless={0: True},
                      strict={0: True, 5: True}, alpha_shift={5: 3}, P=2008)
    bench = Bench(cfg)
    bench.line_ready = False
    core = bench.core
    assert core.cfg.total() == MEMORY

    def check(out):
        total = (sum(core.cfg.G) + max(core.cfg.P, core.pool)
                 + sum(max(limit, use) for limit, use in zip(core.cfg.H, core.h)))
        assert total <= MEMORY, f"cycle {out.cycle}: sum {total}"
        assert len(bench.live) < MEMORY
        assert out.counters["wait"] == 0, f"cycle {out.cycle}"

    fill(bench, [7] * 1024 + [5] * 1100)
    assert (core.g[7], core.p[7], core.p[5]) == (1024, 0, 1100)
    bench.run_until(lambda out: len(bench.releases()) == 2124, 3000)

    lossless = SpraySource(0, 0, interval=24, reaction=180, start=bench.cycle)
    lossy = SpraySource(1, 6, interval=3, reaction=0, start=bench.cycle + 1)
    bench.spacing = 11
    bench.line_ready = True

    def run(cycles, writes=()):
        for number in range(cycles):
            for source in (lossless, lossy):
                source.tick(bench)
            out = bench.step(writes=writes if number == 0 else ())
            check(out)
        return out

    run(20)
    fallen = run(1, writes=[write("G", 0, cls=7)]).cycle
    run(JUDGED - 1)
    pool_before = core.pool
    run(1)
    assert (core.cfg.G[7], core.g[7], core.p[7]) == (0, 0, 1024)
    assert core.pool == pool_before + 1024 > core.cfg.P
    run(20 - 1 - JUDGED)

    run(1, writes=[write("G", 1024, cls=6)])
    run(JUDGED)
    assert core.pending.get("G6") == 1024 and core.cfg.G[6] == 0
    fitted = applied = None
    while applied is None:
        out = run(1)
        if fitted is None and core.pool <= core.cfg.P:
            fitted = out.cycle
        if core.cfg.G[6] == 1024:
            applied = out.cycle
        else:
            assert core.pending.get("G6") == 1024
        assert bench.cycle < 20000
    assert applied == hold_span(fitted + 1 + RISE_CHECK_LAG)[HOLD_RISE_CYCLE - 1]
    moved = core.g[6]
    assert core.p[6] == 0 and moved > 0
    waiting = [decision.region for cycle, _, item, decision in bench.decided
               if item.cls == 6 and fallen < cycle <= applied]
    assert len(waiting) > 100 and set(waiting) == {"drop"}

    run_until = bench.cycle + 5000
    while core.g[6] < 1024:
        run(1)
        assert bench.cycle < run_until
    after = [decision.region for cycle, _, item, decision in bench.decided
             if item.cls == 6 and cycle > applied]
    assert after[:1024 - moved] == ["reserve"] * (1024 - moved)
    assert core.g[7] + core.p[7] == 1024

    counters = bench.outs[-1].counters
    assert counter(counters, "lossless_loss") == 0
    assert counters["drop_class"][0] == 0
    assert counters["hwm_headroom"][0] <= 40
