import pytest

from traffic import (PLANES, Bench, base_config, context, counter, learn)

WIDE = {1: 1000}


def release_cycle(bench, ctx, seq):
    for cycle, release in bench.releases(ctx):
        if release.seq == seq:
            return cycle
    return None


def counts(bench):
    counters = bench.outs[-1].counters
    return {name: counter(counters, name) for name in ("late", "duplicate", "overrun")}


# RELEASE ORDER

def test_in_order_release_from_skewed_planes():
    """Each plane delivers its share in order but the planes are skewed, so
    the cells reach core out of order. They are released in sequence with
    the pointers they were admitted with."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 2, 1, 299)
    ctx = context(2, 1)
    skew = {0: 0, 1: 30, 2: 10, 3: 50}
    schedule = sorted((3 * k + skew[(300 + k) % PLANES], (300 + k) % PLANES, 300 + k)
                      for k in range(40))
    start = bench.cycle
    for time, plane, seq in schedule:
        while bench.cycle < start + time:
            bench.step()
        bench.send(plane, 2, 1, seq)
    bench.run(100)

    assert bench.released_seqs(ctx) == list(range(299, 340))
    admitted = {item.seq: decision.pointer for _, _, item, decision in bench.decided
                if item.source == 2 and item.cls == 1}
    for _, release in bench.releases(ctx):
        assert release.pointer == admitted[release.seq]


# WINDOW POSITION

def test_window_classification_across_wrap():
    """Expected 65,500. d = (s - expected) mod 2^16: 127 is in the window
    (sequence 91 after the wrap), a second 91 is a duplicate, 128 and 32,767
    are beyond the window, 32,768, 40,000 and 65,535 are late. Discarded
    cells leave through the discard queue. Filling 65,500 to 90 then
    releases 128 cells in order across the wrap."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 3, 1, 65499)
    ctx = context(3, 1)
    expected = 65500
    before = counts(bench)

    strays = [(expected + d) & 0xFFFF for d in (127, 127, 128, 32767, 32768, 40000, 65535)]
    for seq in strays:
        bench.send(1, 3, 1, seq)
        bench.step()
    bench.run(20)
    after = counts(bench)
    assert after["duplicate"] - before["duplicate"] == 1
    assert after["overrun"] - before["overrun"] == 2
    assert after["late"] - before["late"] == 3

    discarded = [departure.pointer for _, departure in bench.departures("discard")]
    stray_pointers = [decision.pointer for _, _, item, decision in bench.decided
                      if item.source == 3 and item.seq in strays[1:]
                      and decision.region != "drop"]
    assert len(discarded) == 6
    assert sorted(discarded) == sorted(stray_pointers[-6:])

    for k in range(127):
        bench.send(0, 3, 1, (expected + k) & 0xFFFF)
        bench.step()
    bench.run(150)
    seqs = bench.released_seqs(ctx)
    assert seqs == [65499] + list(range(65500, 65536)) + list(range(0, 92))


# ADVANCING

def test_holes_from_drops_are_skipped():
    """Reserve of 3, one cell already held. E + 2 and E + 3 take the rest,
    E and E + 1 are dropped and become holes, so E + 2 and E + 3 leave at
    once instead of after a gap timeout."""
    bench = Bench(base_config(G={1: 3}))
    bench.line_ready = False
    learn(bench, 4, 1, 99)
    ctx = context(4, 1)
    for plane, seq in ((1, 102), (1, 103), (0, 100), (2, 101)):
        bench.send(plane, 4, 1, seq)
        bench.step()
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)
    assert [bench.decision_of(4, 1, seq)[1].region for seq in (100, 101, 102, 103)] == \
        ["drop", "drop", "reserve", "reserve"]
    last = bench.cycle
    bench.run(40)
    assert bench.released_seqs(ctx) == [99, 102, 103]
    assert release_cycle(bench, ctx, 103) - last < 40


def test_skip_when_every_plane_passed():
    """E is missing. With planes 0 to 2 past it the context waits; once
    plane 3 delivers E + 4 every plane has passed E and it is skipped at
    once."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 5, 1, 199)
    ctx = context(5, 1)
    for plane in range(3):
        bench.send(plane, 5, 1, 201 + plane)
    bench.run(150)
    assert bench.released_seqs(ctx) == [199]

    bench.send(3, 5, 1, 204)
    last = bench.cycle
    bench.run(40)
    assert bench.released_seqs(ctx) == [199, 201, 202, 203, 204]
    assert release_cycle(bench, ctx, 204) - last < 40


def test_gap_timer_skips_whole_gap_and_restarts():
    """Gap timeout 4 us. Held E + 2 and E + 4, missing E, E + 1 and E + 3,
    and planes 2 and 3 silent. The first expiry skips E and E + 1 together
    and releases E + 2; the timer restarts and E + 3 is skipped one timeout
    later. Each wait is at least 4 us (timer ticks of 1 us) and at most 5 us
    plus one scan of the 256 contexts."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 6, 1, 299)
    ctx = context(6, 1)
    bench.send(0, 6, 1, 302)
    bench.send(1, 6, 1, 304)
    start = bench.cycle
    bench.run(1500)

    assert bench.released_seqs(ctx) == [299, 302, 304]
    first = release_cycle(bench, ctx, 302) - start
    second = release_cycle(bench, ctx, 304) - release_cycle(bench, ctx, 302)
    assert 355 <= first <= 720, first
    assert 355 <= second <= 720, second
    assert counts(bench)["late"] == 0



def skip_cycles(bench, ctx, kind):
    return [(out.cycle, skip.seq) for out in bench.outs for skip in out.skips
            if skip.context == ctx and skip.kind == kind]


def test_gap_timed_from_the_arrival_that_opened_it():
    """Gap timeout 4 us. Three late cells and then E + 1 of one context
    are presented together in a - 1 and admitted in a to a + 3, a being 5
    cycles before a tick, so E + 1 waits six cycles to
    be issued and opens the gap in R4 in a + 11, after the tick. A probe
    arrival issued at once reaches R4 in a + 450, five ticks after a. The
    timer counts from a, so the probe skips E and the skip appears by
    a + 451, within t_gap + 1 us of the arrival. A stamp taken in R4 would
    have seen only four ticks and let the gap run on for the six cycles of
    the issue wait."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 10, 1, 299)
    ctx = context(10, 1)
    bench.run(20)
    while bench.cycle % 90 != 84:
        bench.step()
    presented = bench.cycle
    admitted = presented + 1
    for order, seq in enumerate((290, 291, 292, 301)):
        bench.send((presented + order) % PLANES, 10, 1, seq)
    while bench.cycle < admitted + 445:
        bench.step()
    assert [cycle for cycle, _, item, _ in bench.decided[-4:]] == [admitted + k for k in range(4)]
    assert issued_from(bench, admitted + 1, 7)[0::2] == [("arrival", ctx)] * 4
    bench.send(0, 10, 1, 302)
    bench.run(30)

    skips = skip_cycles(bench, ctx, "timeout")
    assert skips and skips[0][1] == 300, skips
    assert 4 * 90 - 11 < skips[0][0] - admitted <= 5 * 90 + 1, skips[0][0] - admitted
    assert bench.released_seqs(ctx) == [299, 301, 302]


# REVIEW FINDING R5

@pytest.mark.parametrize("pointer", range(PLANES))
@pytest.mark.parametrize("spread", ["one cycle", "three cycles"])
def test_three_events_of_one_context(pointer, spread):
    """Events 501, (other context), 500 in that order, in one cycle (planes
    in priority order) or in three cycles running. Both 500 and 501 are
    released in order with their own pointers."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 9, 1, 499)
    learn(bench, 12, 1, 99, plane=1)
    first, other = context(9, 1), context(12, 1)

    bench.idle_to(pointer)
    order = [(pointer + k) % PLANES for k in range(3)]
    events = [(9, 501), (12, 100), (9, 500)]
    for plane, (source, seq) in zip(order, events):
        bench.send(plane, source, 1, seq)
        if spread == "three cycles":
            bench.step()
    bench.run(40)

    assert bench.released_seqs(first) == [499, 500, 501]
    assert bench.released_seqs(other) == [99, 100]
    admitted = {(item.source, item.seq): decision.pointer for _, _, item, decision in bench.decided}
    for ctx, source in ((first, 9), (other, 12)):
        for _, release in bench.releases(ctx):
            assert release.pointer == admitted[(source, release.seq)]


# ISSUE RULE AND PIPELINE TIMING

def issued_from(bench, start, count):
    return [out.issued for out in bench.outs[start:start + count]]


def test_release_and_departure_timing():
    """A cell at the expected number presented in a - 1 and admitted in
    cycle a is issued in a + 1, released in R5 in a + 6, appended in a + 7
    and departs in a + 8."""
    bench = Bench(base_config(G=WIDE))
    learn(bench, 3, 1, 49)
    bench.run(20)
    ctx = context(3, 1)
    admitted = bench.cycle + 1
    bench.send(0, 3, 1, 50)
    bench.run(12)
    assert bench.decision_of(3, 1, 50)[0] == admitted
    assert bench.outs[admitted + 1].issued == ("arrival", ctx)
    assert release_cycle(bench, ctx, 50) == admitted + 6
    assert [cycle for cycle, departure in bench.departures("line") if departure.seq == 50] == \
        [admitted + 8]


@pytest.mark.parametrize("pointer", range(PLANES))
def test_same_context_never_issued_back_to_back(pointer):
    """Two cells of one context presented in one cycle are admitted in the
    two cycles after it and issued two cycles apart, and the slot between
    them goes to the scanner."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 4, 1, 9)
    ctx = context(4, 1)
    bench.idle_to(pointer)
    admitted = bench.cycle + 1
    bench.send(pointer, 4, 1, 10)
    bench.send((pointer + 1) % PLANES, 4, 1, 11)
    bench.run(12)
    issued = issued_from(bench, admitted + 1, 3)
    assert issued[0] == issued[2] == ("arrival", ctx)
    assert issued[1][0] == "scan" and issued[1][1] != ctx
    assert [cycle - admitted for cycle, _ in bench.releases(ctx)[-2:]] == [6, 8]


def test_a_b_a_needs_no_gap():
    """A, B, A presented in one cycle are admitted in the next three and
    issued in three cycles running, because the two events of A are not
    adjacent."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 9, 1, 499)
    learn(bench, 12, 1, 99, plane=1)
    first, other = context(9, 1), context(12, 1)
    bench.idle_to(0)
    admitted = bench.cycle + 1
    for plane, (source, seq) in enumerate([(9, 500), (12, 100), (9, 501)]):
        bench.send(plane, source, 1, seq)
    bench.run(12)
    assert issued_from(bench, admitted + 1, 3) == [("arrival", first), ("arrival", other),
                                                  ("arrival", first)]
    assert [cycle - admitted for cycle, _ in bench.releases(first)[-2:]] == [6, 8]
    assert [cycle - admitted for cycle, _ in bench.releases(other)[-1:]] == [7]


def test_three_arrivals_of_one_context_in_one_cycle():
    """Three cells of one context presented in a - 1, in sequence order,
    are admitted in a to a + 2, issued in a + 1, a + 3 and a + 5 and
    released in a + 6, a + 8 and a + 10, each by its own arrival."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 7, 1, 199)
    ctx = context(7, 1)
    bench.idle_to(0)
    admitted = bench.cycle + 1
    for plane in range(3):
        bench.send(plane, 7, 1, 200 + plane)
    bench.run(14)
    issued = issued_from(bench, admitted + 1, 5)
    assert issued[0::2] == [("arrival", ctx)] * 3
    assert all(event[1] != ctx for event in issued[1::2])
    assert [(cycle - admitted, release.seq) for cycle, release in bench.releases(ctx)[-3:]] == \
        [(6, 200), (8, 201), (10, 202)]


def test_slot_left_empty_when_only_the_last_context_is_ready():
    """The scanner points at the context just issued from the arrival queue
    and nothing else is ready, so the next slot is left empty and the scan
    event follows one cycle later."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    learn(bench, 5, 1, 19)
    ctx = context(5, 1)
    bench.run(10)
    bench.send(0, 5, 1, 20)
    bench.step()
    admitted = bench.cycle
    bench.step()
    assert bench.decision_of(5, 1, 20)[0] == admitted
    bench.core.reorder.scan = ctx
    bench.run(4)
    assert issued_from(bench, admitted + 1, 3) == [("arrival", ctx), None, ("scan", ctx)]


def test_pending_steps_five_cycles_apart():
    """E + 1 to E + 3 are held when E is admitted in a. The arrival
    releases E in a + 6, and each later cell takes one pending event, so they leave five
    cycles apart."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 2, 1, 299)
    ctx = context(2, 1)
    for seq in (301, 302, 303):
        bench.send(0, 2, 1, seq)
        bench.run(3)
    bench.run(10)
    admitted = bench.cycle + 1
    bench.send(1, 2, 1, 300)
    bench.run(30)
    assert [(cycle - admitted, release.seq) for cycle, release in bench.releases(ctx)[-4:]] == \
        [(6, 300), (11, 301), (16, 302), (21, 303)]


# START-UP

def test_learning_moves_expected_down():
    """First event 1,000, then 998 and 999 within the learning period: the
    context expects 998. Nothing leaves before one gap timeout, then 998,
    999 and 1,000 leave in order."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    bench.step()
    ctx = context(8, 1)
    bench.send(0, 8, 1, 1000)
    first = bench.cycle
    bench.run(10)
    bench.send(1, 8, 1, 998)
    bench.run(10)
    bench.send(2, 8, 1, 999)
    bench.run(10)
    bench.send(0, 8, 1, 1003)

    while not bench.releases(ctx):
        bench.step()
        assert bench.cycle < first + 1000
    assert release_cycle(bench, ctx, 998) - first >= 270
    bench.run(20)
    assert bench.released_seqs(ctx)[:3] == [998, 999, 1000]


def test_learning_keeps_highest_within_window():
    """First 1,000, then 1,100: a later 970 would put the highest seen 130
    past it, so it does not move expected and is late. 990 keeps the span at
    110 and does."""
    bench = Bench(base_config(G=WIDE))
    bench.line_ready = False
    bench.step()
    ctx = context(8, 1)
    before = counts(bench)
    for plane, seq in ((0, 1000), (1, 1100), (2, 970), (3, 990)):
        bench.send(plane, 8, 1, seq)
        bench.run(5)
    first = bench.cycle - 20
    bench.run(30)
    assert counts(bench)["late"] - before["late"] == 1
    assert len(bench.departures("discard")) == 1
    assert not bench.releases(ctx)

    bench.run_until(lambda out: bench.releases(ctx), 1200)
    assert bench.releases(ctx)[0][0] - first >= 270
    assert bench.released_seqs(ctx)[0] == 990


# SECOND REVIEW, CASE 2

@pytest.mark.parametrize("jump", [1000, -20000])
def test_stray_context_relearns(jump):
    """Context (9, 1) jumps beyond its window (or back into its late range)
    and keeps sending. After one gap timeout of stray events it is flushed
    and relearns, then delivers the new stream in order. Context (10, 1)
    sends in order throughout and loses nothing."""
    bench = Bench(base_config(G=WIDE))
    learn(bench, 9, 1, 500)
    learn(bench, 10, 1, 7000, plane=1)
    stray, steady = context(9, 1), context(10, 1)
    before = counts(bench)

    seq = (501 + jump) & 0xFFFF
    sent = []
    steady_sent = [7000]
    for cycle in range(2400):
        if cycle % 12 == 0:
            bench.send(cycle // 12 % PLANES, 9, 1, seq)
            sent.append(seq)
            seq = (seq + 1) & 0xFFFF
        if cycle % 12 == 6:
            steady_sent.append(bench.send(cycle // 12 % PLANES, 10, 1))
        bench.step()
    bench.run(1000)

    released = bench.released_seqs(stray)[1:]
    assert len(released) >= 100
    assert released == sent[-len(released):]
    discarded = sum(counts(bench)[name] - before[name] for name in ("late", "overrun"))
    assert discarded == len(sent) - len(released)
    assert bench.released_seqs(steady) == steady_sent


def test_discarded_hole_has_no_effect():
    """A dropped arrival that is late, a duplicate or beyond the window is a
    hole that would be discarded. We read "has no effect" as: nothing goes
    to the discard queue and no late, duplicate or overrun count moves. The
    drop itself is still counted."""
    bench = Bench(base_config(G={1: 2}))
    bench.line_ready = False
    learn(bench, 13, 1, 499)
    bench.send(1, 13, 1, 501)
    bench.run(10)
    before = counts(bench)
    for seq in (400, 501, 800):
        bench.send(0, 13, 1, seq)
        bench.run(5)
    bench.run(20)
    assert [bench.decision_of(13, 1, seq)[1].region for seq in (400, 800)] == ["drop", "drop"]
    assert counts(bench) == before
    assert not bench.departures("discard")
    assert counter(bench.outs[-1].counters, "drop_class", 1) == 3


def test_event_beyond_window_does_not_move_frontier():
    """Plane 3's cell E + 200 is beyond the window, so it leaves plane 3's
    frontier alone and E is not skipped until plane 3 delivers E + 4."""
    bench = Bench(base_config(G=WIDE, gap_timeout_us=4))
    bench.line_ready = False
    learn(bench, 14, 1, 99)
    ctx = context(14, 1)
    for plane in range(3):
        bench.send(plane, 14, 1, 101 + plane)
    bench.send(3, 14, 1, 300)
    bench.run(150)
    assert bench.released_seqs(ctx) == [99]
    assert counts(bench)["overrun"] == 1

    bench.send(3, 14, 1, 104)
    bench.run(40)
    assert bench.released_seqs(ctx) == [99, 101, 102, 103, 104]
