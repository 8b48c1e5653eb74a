import pytest

from fic_model.core import HOLD_CYCLES, HOLD_RISE_CYCLE, HOLD_WRITE_CYCLE, RISE_CHECK_LAG
from test_hold_train import DECIDING_BETWEEN, FILLER, SPILLED, SPILLED_CELLS, spilled_bench
from traffic import (ADMITTED, HOLD_DELAY, MEMORY, PLANES, Bench, base_config, hold_span, learn,
                     probe_bench, write)


def regions(out):
    return [None if decision is None else decision.region for decision in out.decisions]


def decided(out):
    return [region for region in regions(out) if region not in (None, "wait", "hold")]


def use(core, cls):
    return core.g[cls], core.p[cls], core.h[cls]


def keep_presenting(bench, cls, planes=range(PLANES)):
    for plane in planes:
        if not bench.queues[plane]:
            bench.send(plane, 16 + plane, cls)


# DEPARTURE APPLIED A CYCLE LATER

def test_departure_changes_the_counters_one_cycle_after_it_is_made():
    """Class 1 holds its four reserve cells in the class queue. The line
    opens in cycle d only. The departure made in d leaves g at 4 at the end
    of d, so the arrival decided in d reads g = 4 and drops. The departure
    is applied in d + 1, where the next arrival reads g = 3 and takes the
    freed reserve cell."""
    bench = probe_bench(base_config(G={1: 4}))
    bench.line_ready = False
    learn(bench, 10, 1, 100)
    for _ in range(3):
        bench.send(0, 10, 1)
        bench.run(2)
    bench.run_until(lambda out: len(bench.releases()) == 4, 500)
    bench.run(20)
    core = bench.core
    assert use(core, 1) == (4, 0, 0)

    bench.send(0, 11, 1)
    out = bench.step()
    assert regions(out)[0] == "wait" and bench.picks[-1] == 0

    bench.send(1, 12, 1)
    out = bench.step(line_ready=True)
    made = out.cycle
    assert out.departure is not None and out.departure.cls == 1
    assert regions(out)[:2] == ["drop", "wait"] and bench.picks[-1] == 1
    assert core.seen[-1].g[1] == 4
    assert use(core, 1) == (4, 0, 0)

    out = bench.step(line_ready=False)
    assert out.cycle == made + 1 and out.departure is None
    assert regions(out)[1] == "reserve"
    assert core.seen[-1].g[1] == 3
    assert use(core, 1) == (4, 0, 0)
    assert len(bench.live) == 4


def test_each_region_leaves_in_the_cycle_after_its_departure():
    """Lossless class 3 holds a reserve, a pool and a headroom cell. Three
    line departures drain them headroom first, then pool, then reserve.
    Each leaves every counter and the pool total unchanged at the end of
    the cycle that makes it and takes its own region at the end of the
    next."""
    bench = Bench(base_config(G={3: 1}, H={3: 4}, lossless={3: True}, P=1))
    bench.line_ready = False
    learn(bench, 1, 3, 100)
    for _ in range(2):
        bench.send(0, 1, 3)
        bench.run(2)
    bench.run_until(lambda out: len(bench.releases()) == 3, 2000)
    core = bench.core
    assert use(core, 3) == (1, 1, 1) and core.pool == 1

    taken = []
    for _ in range(3):
        before = use(core, 3), core.pool
        out = bench.run_until(lambda out: out.departure is not None, 40, line_ready=True)
        assert out.departure.cls == 3
        assert (use(core, 3), core.pool) == before
        bench.step(line_ready=False)
        after = use(core, 3)
        taken.append(ADMITTED[[b - a for b, a in zip(before[0], after)].index(1)])
        assert sum(before[0]) - sum(after) == 1
        assert core.pool == core.p[3]
    assert taken == ["headroom", "pool", "reserve"]


def r11_bench():
    """Lossless class 3, G = 3, P = 1. Two learning cells stay queued, and
    two late cells presented together take the last reserve cell and the
    one pool cell, then depart as discards in consecutive cycles."""
    bench = probe_bench(base_config(G={3: 3}, H={3: 4}, lossless={3: True}, P=1))
    bench.line_ready = False
    learn(bench, 1, 3, 1000)
    learn(bench, 2, 3, 1000, plane=1)
    bench.run(PLANES)
    bench.idle_to(0)
    bench.send(0, 1, 3, 900)
    bench.send(1, 2, 3, 900)
    return bench


def test_r11_second_departure_judged_without_the_arrival_of_its_cycle():
    """The discards are made in d and d + 1. The first takes the pool cell
    in d + 1. The second is judged in d + 1 on the counters at its start
    with the first applied, (3, 0, 0), so it takes the reserve. A new cell
    decided in d + 1 sees the same counters, a pool margin of 1, and takes
    the pool cell again, which the second departure does not see. At the
    end of d + 2 the class holds (2, 1, 0), and no counter has gone below
    zero."""
    twin = r11_bench()
    first = twin.run_until(lambda out: out.departure is not None, 100).cycle
    assert twin.step().departure is not None

    bench = r11_bench()
    core = bench.core
    bench.run(first - bench.cycle)
    assert use(core, 3) == (3, 1, 0)
    bench.send(2, 5, 3, 77)
    out = bench.step()
    assert (out.departure.kind, out.departure.cls, out.cycle) == ("discard", 3, first)
    assert use(core, 3) == (3, 1, 0)

    out = bench.step()
    assert (out.departure.kind, out.departure.cls) == ("discard", 3)
    assert regions(out)[2] == "pool"
    seen = core.seen[-1]
    assert (seen.g[3], seen.p[3], seen.h[3]) == (3, 0, 0)
    assert use(core, 3) == (3, 1, 0)

    bench.step()
    assert use(core, 3) == (2, 1, 0)
    assert core.pool == 1


# HOLD TWO CYCLES AFTER ITS REQUEST

@pytest.mark.parametrize("request_write", [write("P", 60), ("alpha_shift3", 1)],
                         ids=["summed", "class_setting"])
def test_hold_starts_two_cycles_after_its_request(request_write):
    """Every plane presents class 0 cells without a break. A write presented
    in cycle w requests a hold. Cycles w and w + 1 each decide one arrival,
    w + 2 to w + 9 are hold cycles 1 to 8 with every arrival held, and
    w + 10 decides again."""
    bench = Bench(base_config(G={0: 200}, P=50))
    bench.line_ready = False
    bench.run(PLANES)
    core = bench.core
    for _ in range(3):
        keep_presenting(bench, 0)
        bench.step()

    record = {}
    keep_presenting(bench, 0)
    written = bench.step(writes=[request_write])
    record[written.cycle] = (core.hold, regions(written))
    for _ in range(HOLD_DELAY + HOLD_CYCLES):
        keep_presenting(bench, 0)
        out = bench.step()
        record[out.cycle] = (core.hold, regions(out))

    w = written.cycle
    held = hold_span(w)
    assert held[0] == w + HOLD_DELAY
    for cycle in range(w, held[0]):
        assert len(decided(bench.outs[cycle])) == 1, f"w + {cycle - w}"
    for number, cycle in enumerate(held, 1):
        assert record[cycle][1] == ["hold"] * PLANES, f"hold cycle {number}"
    assert len(decided(bench.outs[held[-1] + 1])) == 1
    assert record[w][0] == 0 and record[w + 1][0] == 1


def test_write_in_the_cycle_between_is_buffered_for_the_next_hold():
    """G1 rises by one cell and waits behind the spilled pool. A spilled
    cell departs in cycle x and leaves the pool at the end of x + 1, so the
    rise check at the end of x + 5 sees the rise fit and x + 7 to x + 14
    are the first hold, which applies G1 in its cycle 5. A fall of H5
    presented in x + 6, the deciding cycle between, goes to the write
    buffer and is not judged in the first hold. Its request in x + 15 gives
    a second hold from x + 17, and H5 falls at the end of its cycle 2.
    Probes on planes 2 and 3 are decided in both cycles between the holds
    and in the cycle where the write was presented."""
    config = base_config(G={SPILLED: SPILLED_CELLS}, H={FILLER: MEMORY - SPILLED_CELLS})
    bench = spilled_bench(config)
    core = bench.core
    bench.run_until(lambda out: len(bench.releases()) == SPILLED_CELLS, 1000)
    bench.step(writes=[write("G", 1, cls=1)])
    bench.run(40)
    assert dict(core.pending) == {"G1": 1} and not core.hold

    filler = core.cfg.H[FILLER]
    out = bench.step(line_ready=True)
    departed = out.cycle
    assert out.departure.cls == SPILLED
    bench.line_ready = False
    first = hold_span(departed + 2 + RISE_CHECK_LAG)
    presented = first[0] - 1
    second = hold_span(first[-1] + 1)
    holds = {}
    while bench.cycle <= second[-1] + 1:
        if bench.cycle >= presented - 1:
            keep_presenting(bench, 7, planes=[2, 3])
        holds[bench.cycle] = core.hold
        writes = [write("H", filler - 1, cls=FILLER)] if bench.cycle == presented else ()
        out = bench.step(writes=writes)
        if out.cycle < first[HOLD_RISE_CYCLE - 1]:
            assert core.cfg.G[1] == 0, f"cycle {out.cycle}"
        else:
            assert core.cfg.G[1] == 1, f"cycle {out.cycle}"
        fallen = out.cycle >= second[HOLD_WRITE_CYCLE - 1]
        assert core.cfg.H[FILLER] == (filler - 1 if fallen else filler), f"cycle {out.cycle}"

    assert [holds[cycle] for cycle in first] == list(range(1, HOLD_CYCLES + 1))
    assert [holds[cycle] for cycle in second] == list(range(1, HOLD_CYCLES + 1))
    between = range(first[-1] + 1, second[0])
    assert len(between) == HOLD_DELAY and not any(holds[cycle] for cycle in between)
    assert holds[presented] == 0 and holds[presented - 1] == 0
    probes = {cycle for cycle, plane, _, _ in bench.decided if plane in (2, 3)}
    assert presented in probes and all(cycle in probes for cycle in between)
    assert bench.outs[-1].counters["write_refused"] == 0


def test_departure_before_hold_cycle_1_is_the_last_applied():
    """Four planes present late cells of class 2, so a discard departs in
    every cycle outside the hold. A write in cycle w: the departure made in
    w + 1 is applied in hold cycle 1, w + 2; hold cycles 1 to 8 make none,
    so none is applied in hold cycles 2 to 8 or in w + 10; the departure
    made in w + 10 is applied in w + 11. The applied departures are read
    from the class counters and the cells each cycle admits."""
    bench = Bench(base_config(G={2: 2000}))
    for plane in range(PLANES):
        learn(bench, 20 + plane, 2, 5000)
    for number in range(40):
        for plane in range(PLANES):
            bench.send(plane, 20 + plane, 2, 4000 - number)
    bench.run(30)
    assert all(out.departure is not None for out in bench.outs[-10:])
    core = bench.core

    occupancy = {bench.cycle - 1: sum(use(core, 2))}
    written = bench.step(writes=[write("P", 0)]).cycle
    occupancy[written] = sum(use(core, 2))
    for _ in range(HOLD_DELAY + HOLD_CYCLES + 1):
        out = bench.step()
        occupancy[out.cycle] = sum(use(core, 2))
    held = hold_span(written)

    made = {out.cycle: out.departure is not None for out in bench.outs[written:]}
    applied = {}
    for cycle in range(written + 1, held[-1] + 3):
        admitted = len([region for region in decided(bench.outs[cycle]) if region in ADMITTED])
        applied[cycle] = admitted - (occupancy[cycle] - occupancy[cycle - 1])
    assert made[held[0] - 1] and made[held[-1] + 1]
    assert not any(made[cycle] for cycle in held)
    assert applied[held[0]] == 1
    assert [applied[cycle] for cycle in held[1:]] == [0] * (HOLD_CYCLES - 1)
    assert applied[held[-1] + 1] == 0 and applied[held[-1] + 2] == 1
    assert len({occupancy[cycle] for cycle in range(held[0], held[-1] + 1)}) == 1


def test_rise_check_leaves_nine_deciding_cycles():
    """G1 and G2 rise by one cell and wait pending. H5 falls in cycle w, and
    a spilled cell departs in w + 1 and leaves the pool in hold cycle 1, so
    both rises fit from then on. G1 applies in that hold. The rise check
    keeps quiet for seven cycles after it and asks at the end of the
    eighth, so the next hold starts after exactly nine deciding cycles,
    each of which decides a probe arrival, and applies G2."""
    config = base_config(G={SPILLED: SPILLED_CELLS}, H={FILLER: MEMORY - SPILLED_CELLS})
    bench = spilled_bench(config)
    core = bench.core
    bench.run_until(lambda out: len(bench.releases()) == SPILLED_CELLS, 1000)
    for cls in (1, 2):
        bench.step(writes=[write("G", 1, cls=cls)])
        bench.run(HOLD_DELAY + HOLD_CYCLES + 1)
    bench.run(20)
    assert dict(core.pending) == {"G1": 1, "G2": 1}

    written = bench.cycle
    first = hold_span(written)
    holds = {}
    while bench.cycle < first[-1] + DECIDING_BETWEEN + HOLD_CYCLES + 2:
        keep_presenting(bench, 7)
        holds[bench.cycle] = core.hold
        writes = [write("H", core.cfg.H[FILLER] - 1, cls=FILLER)] if bench.cycle == written else ()
        out = bench.step(writes=writes, line_ready=bench.cycle == written + 1)
        if out.cycle == written + 1:
            assert out.departure is not None and out.departure.cls == SPILLED
    starts = [cycle for cycle, number in holds.items() if number == 1]
    assert starts[:1] == [first[0]] and len(starts) == 2
    between = range(first[-1] + 1, starts[1])
    assert len(between) == DECIDING_BETWEEN == 9
    assert all(len(decided(bench.outs[cycle])) == 1 for cycle in between)
    assert core.cfg.G[1:3] == [1, 1] and not core.pending
