import random

import pytest

from fic_model.core import HOLD_CYCLES
from test_hold_train import (DECIDING_BETWEEN, FILLER, SPILLED, SPILLED_CELLS, hold_starts,
                             spilled_bench)
from traffic import HOLD_DELAY, MEMORY, PLANES, base_config, counter, field_name, write

STARVATION_BOUND = 23    # Order of decisions, from first presentation to decision
WRITE_SPACING = 72       # one burst word at the fastest SCK
GATHER = 11              # cycles to gather a cell, the least spacing of one plane
SEEDS = range(12)
RISE_PERIOD = HOLD_CYCLES + DECIDING_BETWEEN  # hold starts of a train of rise-check holds
BUFFERED_GAP = HOLD_CYCLES + HOLD_DELAY       # hold starts around a buffered write


# WORST CASE BUILT BY HAND

def worst_case(phase):
    """Six one-cell rises of G wait pending behind the spilled pool. H5
    falls in cycle w, so every rise fits: the hold of the fall, from w + 2,
    applies one and the rise check starts a hold every 17 cycles for the
    rest, from w + 19 to w + 87. A write presented in hold cycle 2 of the
    last, w + 88, waits in the write buffer and starts the next hold after
    two deciding cycles, in w + 97. Four arrivals are presented together in
    w + 86, the last deciding cycle before the pair of holds."""
    rises = [("G", cls) for cls in (0, 2, 3, 4, 5, 7)]
    filler = MEMORY - SPILLED_CELLS - 100
    bench = spilled_bench(base_config(G={1: 100, SPILLED: SPILLED_CELLS}, H={FILLER: filler}))
    core = bench.core
    bench.run(phase)
    for name, cls in rises:
        bench.step(writes=[write(name, 1, cls=cls)])
        bench.run(WRITE_SPACING - 1)
    assert len(core.pending) == len(rises)

    bench.spacing = GATHER
    written = bench.cycle
    last = written + HOLD_DELAY + (len(rises) - 1) * RISE_PERIOD
    writes = {written: write("H", filler - len(rises), cls=FILLER),
              last + 1: write("H", filler - len(rises) - 1, cls=FILLER)}
    holds = {}
    while bench.cycle < written + 130:
        holds[bench.cycle] = core.hold
        if bench.cycle == last - 1:
            for plane in range(PLANES):
                bench.send(plane, plane, 1)
        bench.step(writes=[writes[bench.cycle]] if bench.cycle in writes else ())
    assert not core.pending
    return bench, written, holds


@pytest.mark.parametrize("phase", range(PLANES))
def test_worst_case_of_two_holds_two_cycles_apart(phase):
    """With every plane presenting, the pick skips only the plane in
    flight, so it is plane (cycle mod 4) in every cycle of the holds. The
    pick of w + 94 is the plane at the pointer of w + 86, which is decided
    in the first of the two deciding cycles, w + 95, the next plane in
    w + 96, and the other two are decided in w + 105 and w + 106 in plane
    order. The last waits 20 cycles, within the bound."""
    bench, written, holds = worst_case(phase)
    starts = [start - written for start in hold_starts(holds)]
    assert starts == [2, 19, 36, 53, 70, 87, 97]
    assert starts[1:-1] == [HOLD_DELAY + k * RISE_PERIOD for k in range(1, 6)]
    assert starts[-1] - starts[-2] == BUFFERED_GAP
    presented = written + starts[-2] - 1
    first = presented % PLANES
    decided = [(cycle - written, plane, cycle - start)
               for cycle, plane, start, held, waits in bench.waits if cycle > presented]
    assert decided == ([(95 + k, (first + k) % PLANES, 9 + k) for k in range(2)]
                       + [(105 + k, (first + 2 + k) % PLANES, 19 + k) for k in range(2)])
    assert max(delay for _, _, delay in decided) <= STARVATION_BOUND
    assert counter(bench.outs[-1].counters, "wait") == 0


# RANDOM ARRIVALS UNDER A TRAIN OF HOLDS

RISES = [("G", cls) for cls in (0, 1, 2, 3, 4, 5, 7)] + [("H", cls) for cls in (0, 1, 2, 3, 6, 7)]
RESERVE = 150
LATER_WRITES = 12


def train(seed):
    """Classes 0 to 3 (reserve 150) and lossless class 4 (reserve 100, H = 40)
    take random arrivals on every plane, each plane at most one cell per
    gather time after its last decision, with the line closed so the spilled
    pool stays. Thirteen one-cell rises are written 72 cycles apart and wait
    pending. H5 then falls by the spilled 60 cells, so every rise fits and
    the rise check holds every 17 cycles while rises are left. Twelve more
    rises of G0 follow, each 72 cycles or more after the write before and
    presented inside a hold where one is under way, so it waits in the write
    buffer and holds again after two deciding cycles."""
    rng = random.Random(seed)
    filler = MEMORY - 4 * RESERVE - 100 - 40 - SPILLED_CELLS
    config = base_config(G={**{cls: RESERVE for cls in range(4)}, 4: 100, SPILLED: SPILLED_CELLS},
                         H={4: 40, FILLER: filler}, lossless={4: True})
    bench = spilled_bench(config)
    core = bench.core
    bench.spacing = GATHER

    plan = [write(name, getattr(core.cfg, name)[cls] + 1, cls=cls) for name, cls in RISES]
    plan.append(write("H", filler - SPILLED_CELLS, cls=FILLER))
    plan += [write("G", RESERVE + 2 + number, cls=0) for number in range(LATER_WRITES)]
    due = bench.cycle + rng.randrange(WRITE_SPACING)
    fall = None
    written = []
    holds = {}
    end = None
    while end is None or bench.cycle < end:
        for plane in range(PLANES):
            if (end is None and not bench.queues[plane] and bench.cycle >= bench.ready[plane]
                    and rng.random() < 0.4):
                bench.send(plane, rng.randrange(32), rng.randrange(5))
        holds[bench.cycle] = core.hold
        writes = []
        in_train = fall is not None and core.pending
        if plan and bench.cycle >= due and (core.hold or not in_train):
            writes = [plan.pop(0)]
            written.append(bench.cycle)
            due = bench.cycle + WRITE_SPACING
            if writes[0][0] == field_name("H", FILLER):
                assert len(core.pending) == len(RISES)
                fall = bench.cycle
        if not plan and end is None:
            end = bench.cycle + 100
        bench.step(writes=writes)
    assert not core.pending and not bench.pending_arrivals()
    return {"bench": bench, "holds": holds, "written": written, "fall": fall}


@pytest.fixture(scope="module")
def trains():
    return {seed: train(seed) for seed in SEEDS}


def test_train_is_as_dense_as_the_rules_allow(trains):
    """Writes are at least 72 cycles apart. After the fall the rise check
    starts a hold 17 cycles after the one before, and buffered writes
    start holds two deciding cycles after the one before. Every hold lasts
    eight cycles."""
    for seed, record in trains.items():
        holds, written = record["holds"], record["written"]
        assert min(b - a for a, b in zip(written, written[1:])) >= WRITE_SPACING
        starts = hold_starts(holds)
        for start in starts:
            assert [holds[start + k] for k in range(HOLD_CYCLES)] == list(range(1, 9))
        gaps = [b - a for a, b in zip(starts, starts[1:]) if a > record["fall"]]
        assert min(gaps) == BUFFERED_GAP, f"seed {seed}: {gaps}"
        assert gaps.count(BUFFERED_GAP) >= 2, f"seed {seed}: {gaps}"
        assert gaps.count(RISE_PERIOD) >= 8, f"seed {seed}: {gaps}"


def test_every_arrival_decided_within_the_starvation_bound(trains, record_property):
    """Every arrival on every plane is decided within 23 cycles of its
    first presentation. No arrival waits for a target here, so no cycles
    are left out of the count. The worst delay seen is reported."""
    worst = {}
    for seed, record in trains.items():
        bench = record["bench"]
        assert counter(bench.outs[-1].counters, "wait") == 0, f"seed {seed}"
        for cycle, plane, first, held, waits in bench.waits:
            delay = cycle - first
            assert delay <= STARVATION_BOUND, (
                f"seed {seed} plane {plane}: presented in {first}, decided in {cycle}")
            worst[plane] = max(worst.get(plane, (0, None, None)), (delay, seed, cycle))
    assert sorted(worst) == list(range(PLANES))
    overall = max(worst.values())
    report = ", ".join(f"plane {plane} {delay} (seed {seed}, cycle {cycle})"
                       for plane, (delay, seed, cycle) in sorted(worst.items()))
    print(f"worst delay {overall[0]} of {STARVATION_BOUND}: {report}")
    record_property("worst_decision_delay", overall[0])
    assert overall[0] > HOLD_CYCLES + 4, "no arrival met a hold"
    decided = sum(len(record["bench"].waits) for record in trains.values())
    assert decided > 400 * len(SEEDS)
