import pytest

from fic_model.core import HOLD_CYCLES, HOLD_RISE_CYCLE
from traffic import (HOLD_DELAY, Bench, PLANES, base_config, context, counter, drops_by_class,
                     hold_span, learn, write, xoff_bit)


def fill(bench, cls, count, sources=range(32), check=None):
    """One arrival a cycle on the planes in turn, each source in order. The
    plane at the pointer is picked and decided in the next cycle; the
    output of each decision's cycle is returned."""
    sources = list(sources)
    outs = []
    if bench.cycle < PLANES:
        # planes 0 to 3 take their first targets at the end of cycles 0 to 3
        bench.run(PLANES - bench.cycle)
    for number in range(count + 1):
        if number < count:
            bench.send(bench.cycle % PLANES, sources[number % len(sources)], cls)
        out = bench.step()
        if number == 0:
            continue
        assert bench.decided[-1][0] == out.cycle, f"cycle {out.cycle} decided nothing"
        outs.append(out)
        if check is not None:
            check(out)
    return outs


def wait_released(bench, total, limit=3000):
    bench.run_until(lambda out: len(bench.releases()) >= total, limit)


# HYSTERESIS

def test_xoff_set_and_clear_thresholds():
    """Class 2: G = 4, P = 100, alpha 1, hyst 8. XOFF sets when p reaches
    the limit 100 - p (p = 50), holds down to p = 46 and clears at p = 45,
    where p + 8 < 100 - p first holds."""
    bench = Bench(base_config(G={2: 4}, H={2: 10}, lossless={2: True}, P=100))
    bench.line_ready = False

    for out in fill(bench, 2, 53):
        assert not xoff_bit(out, 2), f"early XOFF in cycle {out.cycle}"
    assert (bench.core.g[2], bench.core.p[2]) == (4, 49)
    out = fill(bench, 2, 1)[0]
    assert bench.core.p[2] == 50
    assert xoff_bit(out, 2), "XOFF not registered in the cycle p reached the limit"

    wait_released(bench, 54)
    assert xoff_bit(bench.outs[-1], 2)

    bench.line_ready = True
    while bench.core.p[2] > 45:
        out = bench.step()
        if bench.core.p[2] >= 46:
            assert xoff_bit(out, 2), f"XOFF cleared early at p = {bench.core.p[2]}"
    assert bench.core.h[2] == 0 and bench.core.g[2] == 4
    assert not xoff_bit(out, 2), "XOFF not cleared in the cycle p fell to 45"
    bench.line_ready = False

    for _ in range(4):
        out = fill(bench, 2, 1)[0]
        assert not xoff_bit(out, 2), f"XOFF set again at p = {bench.core.p[2]}"
    out = fill(bench, 2, 1)[0]
    assert bench.core.p[2] == 50 and xoff_bit(out, 2)


def test_headroom_in_use_holds_xoff():
    """XOFF holds while h > 0 even after a rise of P puts the pool limit far
    above p. The rise to 100 fits the sum at once, so it becomes pending at
    the end of hold cycle 2 and applies at the end of hold cycle 5. Headroom
    use stays headroom use, and XOFF clears in the cycle that applies the
    departure of the last headroom cell, the cycle after it departs."""
    bench = Bench(base_config(H={2: 10}, lossless={2: True}, P=20))
    bench.line_ready = False
    fill(bench, 2, 12)
    assert (bench.core.p[2], bench.core.h[2]) == (10, 2)

    bench.step(writes=[write("P", 100)])
    bench.run(HOLD_DELAY + HOLD_RISE_CYCLE - 2)
    assert bench.core.limit(2) == 10 and "P" in bench.core.pending
    bench.step()
    assert bench.core.limit(2) == 90 and not bench.core.pending
    bench.run(HOLD_CYCLES - HOLD_RISE_CYCLE + 1)
    assert (bench.core.p[2], bench.core.h[2]) == (10, 2)
    assert xoff_bit(bench.outs[-1], 2)

    wait_released(bench, 12)
    bench.line_ready = True
    bench.run_until(lambda out: out.departure is not None, 100)
    assert bench.core.h[2] == 2 and xoff_bit(bench.outs[-1], 2)
    out = bench.step()
    assert bench.core.h[2] == 1 and xoff_bit(out, 2)
    bench.run_until(lambda out: out.departure is not None, 100)
    assert bench.core.h[2] == 1 and xoff_bit(bench.outs[-1], 2)
    out = bench.step()
    assert bench.core.h[2] == 0
    assert not xoff_bit(out, 2)


def test_set_wins_over_clear():
    """G = 0, P = 0, hyst = 0: g = G and p >= limit set XOFF while
    g + hyst <= G would clear it. Setting wins from the first cycle."""
    bench = Bench(base_config(H={5: 40}, lossless={5: True}, hyst=0))
    for out in [bench.step() for _ in range(5)]:
        assert xoff_bit(out, 5), f"cycle {out.cycle}"


def test_zero_pool_lossless_class_not_in_xoff_from_reset():
    """P = 0: a lossless class with reserve room is not held in XOFF, and
    XOFF sets with the cell that fills its reserve."""
    bench = Bench(base_config(G={3: 16}, H={3: 40}, lossless={3: True}))
    bench.line_ready = False
    for out in [bench.step() for _ in range(20)]:
        assert not xoff_bit(out, 3)
    for out in fill(bench, 3, 15):
        assert not xoff_bit(out, 3)
    out = fill(bench, 3, 1)[0]
    assert bench.core.g[3] == 16 and xoff_bit(out, 3)


def test_lossy_class_never_in_xoff():
    bench = Bench(base_config(G={6: 2}, H={6: 10}, P=0))
    bench.line_ready = False
    for out in fill(bench, 6, 40):
        assert not xoff_bit(out, 6)
    assert drops_by_class(bench.outs[-1].counters, 6) == 38


# REVIEW FINDING R3

def test_r3_falling_limit_sets_xoff_without_own_admission():
    """P = 2,600, class 3 lossless alpha 1 with 300 pool cells, class 7 lossy
    alpha 8 fills the pool to leave 420 free. Class 7 then admits 150: XOFF
    of class 3 must rise in the cycle the pool reaches 2,300, where class 3's
    limit meets its 300 cells. Class 3 then keeps arriving for the pause
    latency and round trip (8 cells in the receive path and 15 cells/us for
    2 us) and its headroom high-water mark must stay within 38."""
    bench = Bench(base_config(G={3: 8}, H={3: 40}, lossless={3: True},
                              alpha_shift={7: 3}, P=2600))
    bench.line_ready = False

    fill(bench, 3, 308, sources=range(8))
    assert (bench.core.g[3], bench.core.p[3]) == (8, 300)
    fill(bench, 7, 1880)
    assert bench.core.pool == 2180
    assert bench.core.limit(3) == 420
    assert not xoff_bit(bench.outs[-1], 3)

    def crossing(out):
        over = bench.core.pool >= 2300
        assert xoff_bit(out, 3) == over, f"cycle {out.cycle}, pool {bench.core.pool}"

    fill(bench, 7, 150, check=crossing)
    assert bench.core.p[7] == 2030 and bench.core.p[3] == 300

    high_water = 0
    for plane in range(PLANES):
        bench.send(plane, 5, 3)
        bench.send(plane, 5, 3)
    for cycle in range(180):
        if cycle % 6 == 0:
            bench.send((cycle // 6) % PLANES, 6, 3)
        out = bench.step()
        high_water = max(high_water, bench.core.h[3])
        assert xoff_bit(out, 3)
    bench.run(10)
    assert bench.core.h[3] == 38
    assert high_water <= 38
    assert drops_by_class(bench.outs[-1].counters, 3) == 0


# SECOND REVIEW, CASE 1

def test_lossless_xoff_clears_while_lossy_class_congested():
    """P = 900. Lossy class 6 with alpha 8 settles at 800 pool cells. Lossless
    class 2 (alpha 1/16, G = 16, strict) bursts 60 cells: 16 reserve, 6 pool
    (the margin (100 - p) - 16 p is positive up to p = 5), 38 headroom, and
    is in XOFF. It drains ahead of
    class 6, which keeps arriving, and XOFF clears in the cycle g falls to 8,
    where g + hyst <= G first holds with h = p = 0."""
    bench = Bench(base_config(G={2: 16}, H={2: 40}, lossless={2: True}, strict={2: True},
                              alpha_shift={2: -4, 6: 3}, P=900))
    bench.line_ready = False
    fill(bench, 6, 810)
    assert bench.core.p[6] == 800

    fill(bench, 2, 60, sources=range(4))
    assert (bench.core.g[2], bench.core.p[2], bench.core.h[2]) == (16, 6, 38)
    assert xoff_bit(bench.outs[-1], 2)
    assert drops_by_class(bench.outs[-1].counters, 2) == 0
    wait_released(bench, 860, limit=4000)

    bench.line_ready = True
    cleared_at = None
    while bench.core.g[2] + bench.core.p[2] + bench.core.h[2] > 0:
        if bench.cycle % 4 == 0:
            bench.send(bench.cycle // 4 % PLANES, 20 + bench.cycle // 4 % 12, 6)
        out = bench.step()
        state = (bench.core.g[2], bench.core.p[2], bench.core.h[2])
        if state[1] + state[2] > 0 or state[0] > 8:
            assert xoff_bit(out, 2), f"XOFF cleared early at {state}"
        else:
            assert not xoff_bit(out, 2), f"XOFF still set at {state}"
            if cleared_at is None:
                cleared_at = state
        assert bench.cycle < 20000
    assert cleared_at == (8, 0, 0)
    assert bench.core.p[6] >= bench.core.limit(6)
    assert counter(bench.outs[-1].counters, "lossless_loss") == 0


# WINDOW TERM

def test_window_term_sets_xoff_at_86():
    """Context (5, 3) expects E. A cell E + 85 leaves XOFF clear, a cell
    E + 86 sets it. Once the gap timer starts skipping the gap XOFF clears
    again."""
    bench = Bench(base_config(G={3: 200}, H={3: 40}, lossless={3: True}, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 5, 3, 1000)
    expected = 1001
    assert not xoff_bit(bench.outs[-1], 3)

    bench.send(1, 5, 3, expected + 85)
    for out in [bench.step() for _ in range(150)]:
        assert not xoff_bit(out, 3), f"XOFF at 85 past expected, cycle {out.cycle}"

    bench.send(2, 5, 3, expected + 86)
    bench.run_until(lambda out: xoff_bit(out, 3), 20)
    assert not bench.releases(context(5, 3))[1:], "gap skipped before the window term was seen"

    bench.run_until(lambda out: not xoff_bit(out, 3), 1000)
    bench.run_until(lambda out: any(r.seq == expected + 86 for r in out.releases), 1000)
    assert bench.released_seqs(context(5, 3)) == [1000, expected + 85, expected + 86]


@pytest.mark.parametrize("pointer", range(PLANES))
@pytest.mark.parametrize("scanned", [0, 1])
def test_window_term_worst_case_behind_the_issue_rule(pointer, scanned):
    """Four arrivals of context (5, 3), which expects E, are presented
    together in cycle a and decided in a + 1 to a + 4 in plane order from
    the pointer: E - 5 (late, so its plane does not pass E), E + 2, E + 3
    and E + 86. The scanner issues the context in a + scanned. The issue
    rule spaces the four events two cycles apart from a + 2, or from a + 3
    when the scanner took the context in a + 1, so the last is issued in
    a + 8 + scanned and is in R5 five cycles later. Its term is seen by XOFF
    a cycle after R5, so XOFF rises in a + 14 + scanned, at worst eleven
    cycles after the edge that admitted the cell."""
    bench = Bench(base_config(G={3: 200}, H={3: 40}, lossless={3: True}, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 5, 3, 1000)
    expected = 1001
    ctx = context(5, 3)
    bench.run(400)
    bench.idle_to(pointer)
    first = bench.cycle
    order = [(pointer + k) % PLANES for k in range(PLANES)]
    for plane, seq in zip(order, (expected - 5, expected + 2, expected + 3, expected + 86)):
        bench.send(plane, 5, 3, seq)
    if not scanned:
        bench.core.reorder.scan = ctx
    bench.step()
    if scanned:
        bench.core.reorder.scan = ctx
    rise = bench.run_until(lambda out: xoff_bit(out, 3), 30).cycle

    decided = [(cycle - first, plane) for cycle, plane, _, _ in bench.decided[-PLANES:]]
    assert decided == [(k + 1, plane) for k, plane in enumerate(order)]
    issued = [out.cycle - first for out in bench.outs[first:rise + 1]
              if out.issued is not None and out.issued[1] == ctx]
    assert issued == [scanned] + [2 + scanned + 2 * k for k in range(PLANES)]
    assert rise - first == 14 + scanned
    assert rise - (first + PLANES) <= 11


# REVIEW FINDING R13

def decide_presented(bench, planes, cls, source_base):
    """Present one arrival of cls on each plane in one cycle and step until
    all are decided; the output of every cycle from the presentation on."""
    for plane in planes:
        bench.send(plane, source_base + plane, cls)
    outs = [bench.step()]
    while bench.pending_arrivals():
        outs.append(bench.step())
    return outs


@pytest.mark.parametrize("count, xoff", [(3, 0), (4, 1)])
def test_r13_fourth_arrival_sets_xoff_in_its_cycle(count, xoff):
    """Lossless class 4 with no reserve and P = 8, alpha 1. Arrivals
    presented together in cycle t are decided in t + 1 to t + 4 against
    margins 8, 7 - 1 = 6, 6 - 2 = 4 and 5 - 3 = 2, and the fourth leaves
    4 - 4 = 0. XOFF is registered from the state after the cycle, so it is
    set in the output of t + 4, the cycle that decides the fourth arrival,
    and in none before. Three arrivals leave a margin of 2 and no
    XOFF."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, P=8))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(1)
    outs = decide_presented(bench, range(count), 4, 0)
    assert len(outs) == count + 1
    assert [d.region for out in outs for d in out.decisions
            if d is not None and d.region != "wait"] == ["pool"] * count
    assert bench.core.margin(4) == 2 * (PLANES - count)
    assert not xoff_bit(bench.outs[-count - 2], 4)
    assert [xoff_bit(out, 4) for out in outs] == [0] * count + [xoff]


@pytest.mark.parametrize("count, xoff", [(3, 0), (4, 1)])
def test_r13_fourth_arrival_of_another_class_sets_xoff(count, xoff):
    """Lossless class 4 holds 3 pool cells of P = 10, a margin of
    7 - 3 = 4. Lossy class 1 (alpha 1) then presents cells on planes 1, 2,
    3 and 0 in cycle t with pointer 1, and they are decided in that order
    in the cycles t + 1 to t + 4. The first three leave class 4 a margin of
    4 - 3 = 1, and the fourth 3 - 3 = 0, which sets XOFF of class 4 on the
    edge that ends t + 4."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, P=10))
    bench.line_ready = False
    fill(bench, 4, 3)
    bench.run(PLANES)
    assert (bench.core.p[4], bench.core.margin(4)) == (3, 4)
    bench.idle_to(1)
    first = bench.cycle
    outs = decide_presented(bench, (1, 2, 3, 0)[:count], 1, 10)
    decided = [(out.cycle - first, d.plane, d.region) for out in outs for d in out.decisions
               if d is not None and d.region != "wait"]
    assert decided == [(k + 1, (1 + k) % PLANES, "pool") for k in range(count)]
    assert bench.core.margin(4) == 4 - count
    assert not xoff_bit(bench.outs[-count - 2], 4)
    assert [xoff_bit(out, 4) for out in outs] == [0] * count + [xoff]


# XOFF IN AN ADMISSION HOLD

def test_hold_delays_occupancy_set_to_hold_cycle_8():
    """Lossless class 4 holds 5 pool cells of P = 20, a margin of 10. P is
    written to 10 in cycle w and falls at the end of hold cycle 2, w + 3,
    leaving a margin of 5 - 5 = 0. The occupancy terms are not evaluated in
    hold cycles 1 to 7, so XOFF rises at the end of hold cycle 8, w + 9."""
    bench = Bench(base_config(H={4: 40}, lossless={4: True}, P=20))
    bench.line_ready = False
    fill(bench, 4, 5)
    bench.run(PLANES)
    assert bench.core.margin(4) == 10

    written = bench.step(writes=[write("P", 10)]).cycle
    held = [cycle - written for cycle in hold_span(written)]
    trail = []
    for _ in range(HOLD_DELAY + HOLD_CYCLES):
        out = bench.step()
        trail.append((out.cycle - written, bench.core.margin(4), xoff_bit(out, 4)))
    assert trail == ([(k, 10, 0) for k in range(1, held[1])]
                     + [(k, 0, 0) for k in held[1:-1]]
                     + [(held[-1], 0, 1), (held[-1] + 1, 0, 1)])


def headroom_over_a_large_margin():
    """Class 4 (G = 1, hyst 1) takes a reserve and a headroom cell with
    P = 0. P then rises to 100, so only h > 0 holds XOFF, and the cells are
    queued for the line."""
    bench = Bench(base_config(G={4: 1}, H={4: 40}, lossless={4: True}, hyst=1))
    bench.line_ready = False
    fill(bench, 4, 2, sources=[1])
    bench.step(writes=[write("P", 100)])
    wait_released(bench, 2)
    bench.run(10)
    core = bench.core
    assert (core.g[4], core.p[4], core.h[4], core.margin(4)) == (1, 0, 1, 100)
    assert xoff_bit(bench.outs[-1], 4)
    return bench


def test_hold_delays_clear_by_departure_to_hold_cycle_8():
    """The line opens in cycle d and the headroom cell departs at once.
    Without a write XOFF clears in d + 1, the cycle that applies the
    departure. With a write presented in d - 1, d still departs and its
    departure is applied in hold cycle 1, d + 1, but XOFF keeps its level
    until the end of hold cycle 8, d + 8. The reserve cell departs in the
    first cycle after the hold."""
    twin = headroom_over_a_large_margin()
    twin.step()
    out = twin.step(line_ready=True)
    assert out.departure is not None
    assert twin.core.h[4] == 1 and xoff_bit(out, 4)
    out = twin.step()
    assert twin.core.h[4] == 0 and not xoff_bit(out, 4)

    bench = headroom_over_a_large_margin()
    written = bench.step(writes=[write("H", 40, cls=4)]).cycle
    departed = bench.cycle
    held = [cycle - departed for cycle in hold_span(written)]
    bench.line_ready = True
    trail = []
    for _ in range(HOLD_DELAY + HOLD_CYCLES):
        out = bench.step()
        trail.append((out.cycle - departed, out.departure is not None, bench.core.h[4],
                       xoff_bit(out, 4)))
    assert held[0] == 1
    assert trail == ([(0, True, 1, 1)] + [(k, False, 0, 1) for k in held[:-1]]
                     + [(held[-1], False, 0, 0), (held[-1] + 1, True, 0, 0)])


def window_term_case(write_at=None):
    """Cycle of the decision of a cell 86 past the expected number, the
    cycle XOFF rises and the plane 0 decisions of the cycles from write_at."""
    bench = Bench(base_config(G={3: 200}, H={3: 40}, lossless={3: True}, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 5, 3, 1000)
    bench.send(2, 5, 3, 1001 + 86)
    decided = bench.decide(2).cycle
    assert bench.decided[-1][0] == decided
    probe = []
    while not xoff_bit(bench.outs[-1], 3):
        if bench.cycle == write_at:
            bench.step(writes=[write("P", 0)])
            bench.send(0, 9, 3, 500)
            continue
        out = bench.step()
        if write_at is not None and out.cycle > write_at:
            probe.append(out.decisions[0].region)
        assert bench.cycle < decided + 20
    return decided, bench.outs[-1].cycle, probe


def test_window_term_sets_xoff_in_a_hold():
    """A cell 86 past the expected number of a lossless context is decided
    in cycle a and its window term sets XOFF some cycles later, in cycle x.
    With a write presented in x - 4, cycle x is hold cycle 3, and the window
    term still sets XOFF in x while the occupancy terms stand still. A probe
    presented from x - 3 is picked there and held in x - 2 to x."""
    decided, rise, _ = window_term_case()
    assert rise - decided > 5
    write_at = rise - HOLD_DELAY - 2
    assert hold_span(write_at)[2] == rise
    assert window_term_case(write_at=write_at) == (decided, rise, ["wait"] + ["hold"] * 3)
