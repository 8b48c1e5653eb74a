import pytest

from fic_model.core import HOLD_CYCLES, RISE_CHECK_LAG
from traffic import (HOLD_DELAY, MEMORY, PLANES, Bench, SpraySource, base_config, counter,
                     hold_span, write, xoff_bit)

LOSSLESS = 4
SPILLED = 6          # reserve cells moved into pool use by a fall of G6
SPILLED_CELLS = 60
FILLER = 5           # H5 takes the rest of the memory
RISES = [("G", cls) for cls in (0, 1, 2, 3, 5, 6, 7)] + [("H", cls) for cls in (0, 1, 2, 3, 6, 7)]
RESERVE = 20
HEADROOM = 40
HEADROOM_MARK = 38   # Headroom sizing
FRAME = 24           # cycles from the fabric sending a cell to its presentation
REACTION = 180       # pause latency and round trip, 2 us
QUIET = 7            # cycles after a hold without a rise check request
DECIDING_BETWEEN = QUIET + HOLD_DELAY  # the request cycle and the one after it decide too
LEADS = range(48, 80)  # cycles of the flood before the fall of H5

# An arrival waits at most three deciding cycles for the pointer. Holds last
# eight cycles, a multiple of four, so the pointer moves on by one from one
# deciding cycle to the next across a hold, and four deciding cycles span at
# most one hold when the rise check leaves nine deciding cycles between two.
DECIDED_WITHIN = 3 + HOLD_CYCLES


def budget(core, rise=None):
    """sum(G) + max(P, pool) + sum(max(H, h)), with one pending rise laid over."""
    reserve, headroom = list(core.cfg.G), list(core.cfg.H)
    if rise is not None:
        name, cls, value = rise
        (reserve if name == "G" else headroom)[cls] = value
    return (sum(reserve) + max(core.cfg.P, core.pool)
            + sum(max(limit, use) for limit, use in zip(headroom, core.h)))


def spilled_bench(config):
    """G6 = 60 filled and written to 0 with P = 0: the 60 cells become pool
    use above P and hold the sum at 3,072, with 60 cells of the registers'
    own sum left free."""
    bench = Bench(config)
    bench.line_ready = False
    core = bench.core
    bench.run(PLANES)
    for number in range(SPILLED_CELLS):
        bench.send(number % PLANES, number % 32, SPILLED)
    bench.run_until(lambda out: not bench.pending_arrivals(), 100)
    settle(bench, [write("G", 0, cls=SPILLED)])
    assert (core.g[SPILLED], core.p[SPILLED], core.pool) == (0, SPILLED_CELLS, SPILLED_CELLS)
    assert budget(core) == MEMORY and core.cfg.total() == MEMORY - SPILLED_CELLS
    return bench


def settle(bench, writes):
    """Present the writes and run past their hold; writes stay eleven cycles apart."""
    bench.step(writes=writes)
    bench.run(HOLD_DELAY + HOLD_CYCLES)
    assert not bench.core.hold and not bench.core.pre_hold


def hold_starts(holds):
    return [cycle for cycle, number in holds.items() if number == 1]


# REVIEW FINDING R18

def train(lead):
    """Lossless class 4 with G = 20, H = 40 and no pool is fed by all four
    planes at 15 cells/us. Each cell is presented a frame time after the
    fabric sends it, and the fabric stops 2 us after XOFF. Thirteen rises
    of one cell wait pending behind the spilled pool. H5 falls to 0 lead
    cycles into the flood, while the reserve is still filling. Every rise
    fits from then on and each takes a hold of its own."""
    config = base_config(G={LOSSLESS: RESERVE, SPILLED: SPILLED_CELLS},
                         H={LOSSLESS: HEADROOM,
                            FILLER: MEMORY - RESERVE - HEADROOM - SPILLED_CELLS},
                         lossless={LOSSLESS: True})
    bench = spilled_bench(config)
    core = bench.core
    for name, cls in RISES:
        settle(bench, [write(name, 1, cls=cls)])
    assert len(core.pending) == len(RISES)

    bench.spacing = 11
    source = SpraySource(1, LOSSLESS, interval=6, reaction=REACTION,
                         delay={plane: FRAME for plane in range(PLANES)}, start=bench.cycle)
    fall = bench.cycle + lead
    holds = {}
    presented = [None] * PLANES
    delays = []
    headroom = 0
    xoff = end = None
    while end is None or bench.cycle < end:
        source.tick(bench)
        holds[bench.cycle] = core.hold
        out = bench.step(writes=[write("H", 0, cls=FILLER)] if bench.cycle == fall else ())
        for plane, decision in enumerate(out.decisions):
            if decision is None:
                continue
            if presented[plane] is None:
                presented[plane] = out.cycle
            if decision.region not in ("wait", "hold"):
                delays.append((out.cycle - presented[plane], plane, out.cycle))
                presented[plane] = None
        headroom = max(headroom, core.h[LOSSLESS])
        if xoff is None and xoff_bit(out, LOSSLESS):
            xoff = out.cycle
            end = xoff + REACTION + FRAME + 40
        assert bench.cycle < fall + 1000
    assert source.paused(bench)
    assert not source.in_flight and not bench.pending_arrivals()
    return {"bench": bench, "source": source, "fall": fall, "holds": holds, "delays": delays,
            "headroom": headroom, "xoff": xoff}


@pytest.fixture(scope="module")
def trains():
    return {lead: train(lead) for lead in LEADS}


def test_r18_every_pending_rise_takes_a_hold(trains):
    """The fall holds two cycles after its write, and thirteen holds apply
    one rise each."""
    for lead, record in trains.items():
        core = record["bench"].core
        starts = hold_starts(record["holds"])
        assert starts[0] == record["fall"] + HOLD_DELAY, f"lead {lead}"
        assert len(starts) == len(RISES), f"lead {lead}: {len(starts)} holds"
        assert not core.pending
        for name, cls in RISES:
            assert getattr(core.cfg, name)[cls] == 1, f"lead {lead}: {name}{cls}"


def test_r18_holds_leave_nine_deciding_cycles(trains):
    """Every hold after the one of the fall is started by the rise check.
    Between two holds at least nine cycles are not hold cycles."""
    for lead, record in trains.items():
        holds = record["holds"]
        starts = hold_starts(holds)
        for before, after in zip(starts, starts[1:]):
            assert all(holds[cycle] for cycle in range(before, before + HOLD_CYCLES))
            between = [cycle for cycle in range(before + HOLD_CYCLES, after) if not holds[cycle]]
            assert len(between) >= DECIDING_BETWEEN, (
                f"lead {lead}: holds from {before} and {after}, {len(between)} cycles between")


def test_r18_every_arrival_decided_within_bound(trains):
    """Every arrival is decided at most 3 + 8 = 11 cycles after it is first
    presented. No arrival waits for a target."""
    longest = max((delay, lead) for lead, record in trains.items()
                  for delay, _, _ in record["delays"])
    print(f"decided within {DECIDED_WITHIN} cycles of first presentation, "
          f"longest {longest[0]} (lead {longest[1]})")
    for lead, record in trains.items():
        counters = record["bench"].outs[-1].counters
        assert counter(counters, "wait") == 0, f"lead {lead}"
        late = [item for item in record["delays"] if item[0] > DECIDED_WITHIN]
        assert not late, f"lead {lead}: (cycles, plane, decided in) {late[:4]}"


def test_r18_lossless_headroom_within_mark(trains):
    """The headroom high-water mark stays within 38 and no lossless cell is
    lost. The reserve fills during the train, so XOFF rises between two
    holds."""
    marks = {lead: record["headroom"] for lead, record in trains.items()}
    worst = max(marks, key=marks.get)
    assert marks[worst] <= HEADROOM_MARK, f"lead {worst}: headroom {marks[worst]}"
    for lead, record in trains.items():
        bench, source = record["bench"], record["source"]
        counters = bench.outs[-1].counters
        assert counter(counters, "lossless_loss") == 0, f"lead {lead}"
        assert counter(counters, "drop_class", LOSSLESS) == 0, f"lead {lead}"
        admitted = [cycle for cycle, _, item, decision in bench.decided
                    if item.cls == LOSSLESS and decision.region in ("reserve", "headroom")]
        assert len(admitted) == source.count, f"lead {lead}"
    for lead, record in trains.items():
        starts = hold_starts(record["holds"])
        assert starts[0] < record["xoff"] < starts[-1], f"lead {lead}"


# RISE CHECK AFTER A HOLD

@pytest.mark.parametrize("freed", [-8, 2, 3, 4, 5, 6, 7, 9])
def test_rise_check_quiet_for_seven_cycles_after_hold(freed):
    """G1 and G2 rise by one cell and wait pending behind the spilled pool.
    H5 falls by one cell in cycle w, so G1 applies in hold cycle 5 of that
    hold and G2 needs one more cell. One pool cell of class 6 departs in
    cycle e + freed, e = w + 9 the last hold cycle, and leaves the pool at
    the end of e + freed + 1 (freed = -8 departs in w + 1, the deciding
    cycle before the hold, and is applied in hold cycle 1). The rise check
    at the end of e + n sees the start of e + n - 3, where G2 fits from
    n = freed + 5 on. It asks for no hold for n = 1 to 7 and asks in the
    first cycle after them in which G2 fits, n = max(freed + 5, 8), so the
    next hold starts at e + n + 2."""
    config = base_config(G={SPILLED: SPILLED_CELLS}, H={FILLER: MEMORY - SPILLED_CELLS})
    bench = spilled_bench(config)
    core = bench.core
    bench.run_until(lambda out: len(bench.releases()) == SPILLED_CELLS, 1000)
    settle(bench, [write("G", 1, cls=1)])
    settle(bench, [write("G", 1, cls=2)])
    assert dict(core.pending) == {"G1": 1, "G2": 1}

    written = bench.cycle
    last = hold_span(written)[-1]
    departure = last + freed
    fall = [write("H", MEMORY - SPILLED_CELLS - 1, cls=FILLER)]
    holds = {}
    fits = {}
    while bench.cycle < last + 30:
        holds[bench.cycle] = core.hold
        fits[bench.cycle] = "G2" in core.pending and budget(core, ("G", 2, 1)) <= MEMORY
        writes = fall if bench.cycle == written else ()
        out = bench.step(writes=writes, line_ready=bench.cycle == departure)
        if out.cycle == departure:
            assert (out.departure.cls, core.pool) == (SPILLED, SPILLED_CELLS)
        if out.cycle == departure + 1:
            assert core.pool == SPILLED_CELLS - 1
        if out.cycle == last:
            assert core.cfg.G[1] == 1 and dict(core.pending) == {"G2": 1}
    assert hold_starts(holds)[0] == written + HOLD_DELAY

    requested = [cycle - HOLD_DELAY - last for cycle in hold_starts(holds) if cycle > last]
    seen = freed + 2 + RISE_CHECK_LAG
    asked = max(seen, QUIET + 1)
    assert requested == [asked]
    assert all(fits[last + n - RISE_CHECK_LAG] for n in range(max(seen, 1), asked + 1))
    assert not any(fits[last + n - RISE_CHECK_LAG] for n in range(1, seen))
    assert core.cfg.G[2] == 1 and not core.pending
