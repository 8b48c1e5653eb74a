from fic_model.core import LINE_WRITER_CYCLES
from traffic import (PLANES, Bench, SpraySource, base_config, context, counter, drops_by_class,
                     learn, run_sources, xoff_bit)


def load_queues(bench, plan):
    """plan: dict class -> cell count; one arrival a cycle, then wait until
    every cell is in its class queue."""
    total = 0
    for cls, count in plan.items():
        for number in range(count):
            bench.send(bench.cycle % PLANES, number % 4, cls)
            bench.step()
            total += 1
    bench.run_until(lambda out: len(bench.releases()) >= total, 2000)
    bench.run(2)


def line_classes(bench, count, limit=2000):
    classes = []
    for _ in range(limit):
        out = bench.step()
        if out.departure is not None and out.departure.kind == "line":
            classes.append(out.departure.cls)
            if len(classes) == count:
                return classes
    raise AssertionError(f"only {len(classes)} line departures")


def drr_reference(quantum, queued, first):
    """Deficit round robin as the specification states it, started from
    the class that sent first."""
    queued = dict(queued)
    order = sorted(queued)
    current, deficit = first, quantum[first] - 1
    queued[first] -= 1
    sent = [first]
    while any(queued.values()):
        if queued[current] and deficit > 0:
            deficit -= 1
        else:
            position = order.index(current)
            for step in range(1, len(order) + 1):
                candidate = order[(position + step) % len(order)]
                if queued[candidate]:
                    break
            current, deficit = candidate, quantum[candidate] - 1
        queued[current] -= 1
        sent.append(current)
    return sent


def test_strict_classes_first_highest_number_first():
    bench = Bench(base_config(G={1: 50, 2: 50, 5: 50, 7: 50}, strict={5: True, 7: True}))
    bench.line_ready = False
    load_queues(bench, {1: 5, 2: 5, 5: 5, 7: 5})
    bench.line_ready = True
    classes = line_classes(bench, 20)
    assert classes[:10] == [7] * 5 + [5] * 5
    weighted = classes[10:]
    assert sorted(weighted) == [1] * 5 + [2] * 5
    assert all(a != b for a, b in zip(weighted, weighted[1:]))


def test_deficit_round_robin_quanta():
    """Quanta 3, 1 and 2 for classes 0, 3 and 4 with 12 cells each. After
    the first departure the order follows the specification's rule exactly;
    the class that starts is not fixed by it."""
    quantum = {0: 3, 3: 1, 4: 2}
    bench = Bench(base_config(G={0: 50, 3: 50, 4: 50}, quantum=quantum))
    bench.line_ready = False
    load_queues(bench, {0: 12, 3: 12, 4: 12})
    bench.line_ready = True
    classes = line_classes(bench, 36)
    assert classes == drr_reference(quantum, {0: 12, 3: 12, 4: 12}, classes[0])


def test_discard_queue_takes_departure_slot_first():
    """A long run of late cells keeps the discard queue filled. Each plane
    carries its own source, so no two events of one context meet in the
    issue order. The four planes present late cells in every cycle, and the
    lowest plane without a target scans first, so planes 0 and 1 take a
    target in turn and one late cell is admitted per cycle until their 80
    cells are in. A discard reported in R5 in cycle r can depart from r + 2.
    The line is ready and has cells queued, but in every cycle in which the
    discard queue holds a cell the departure is a discard, and from 20 to 80
    cycles into the run that is every cycle."""
    bench = Bench(base_config(G={1: 50, 2: 2000}))
    bench.line_ready = False
    load_queues(bench, {1: 20})
    for plane in range(PLANES):
        learn(bench, 20 + plane, 2, 5000)
    bench.line_ready = True

    start = bench.cycle
    for number in range(40):
        for plane in range(PLANES):
            bench.send(plane, 20 + plane, 2, 4000 - number)
        bench.step()
    bench.run(400)

    late = counter(bench.outs[-1].counters, "late")
    assert late == 160
    reported = departed = 0
    for out in bench.outs[start:]:
        queued = reported - departed
        if queued:
            assert out.departure is not None and out.departure.kind == "discard", \
                f"cycle {out.cycle}, {queued} discards queued"
        departed += out.departure is not None and out.departure.kind == "discard"
        reported += len(bench.outs[out.cycle - 1].discards)
    middle = [out.departure for out in bench.outs[start + 20:start + 80]]
    assert all(departure is not None and departure.kind == "discard" for departure in middle)
    assert len(bench.departures("discard")) == 160
    assert len(bench.departures("line")) == 20 + PLANES


def test_line_not_ready_holds_cells():
    """Second review, case 3. The line refuses cells for 10 us while a
    lossless class arrives at 15 cells/us (obeying XOFF after 1 us, last
    cells 1 us later) and a lossy class keeps arriving. No cell leaves by the
    line, the lossless class loses nothing, its XOFF rises and its headroom
    stays within 38. Once the line is back every cell leaves in order."""
    bench = Bench(base_config(G={2: 40, 6: 10}, H={2: 40}, lossless={2: True}, strict={2: True},
                              P=100))
    lossless = SpraySource(3, 2, interval=6, reaction=90)
    lossy = SpraySource(4, 6, interval=12, reaction=90, start=3)
    learn(bench, 3, 2, 65535)
    learn(bench, 4, 6, 65535, plane=1)
    bench.run(20)

    blocked = bench.cycle
    high_water = 0
    for _ in range(900):
        for source in (lossless, lossy):
            source.tick(bench)
        bench.step(line_ready=False)
        high_water = max(high_water, bench.core.h[2])
    assert not [cycle for cycle, _ in bench.departures("line") if cycle >= blocked]
    assert any(xoff_bit(out, 2) for out in bench.outs[blocked:])
    assert high_water <= 38
    counters = bench.outs[-1].counters
    assert drops_by_class(counters, 2) == 0
    assert counter(counters, "lossless_loss") == 0

    lossless.stopped = lossy.stopped = True
    run_sources(bench, [lossless, lossy], 4000, line_ready=True)
    sent = [seq for _, _, seq in lossless.delivered]
    assert bench.released_seqs(context(3, 2)) == [65535] + sorted(sent)
    line = [departure for _, departure in bench.departures("line") if departure.cls == 2]
    assert [departure.seq for departure in line] == [65535] + sorted(sent)


def test_line_departures_nine_cycles_apart():
    """With the line always ready the writer takes a cell every nine cycles.
    When the line is ready only in every 13th cycle, cells leave exactly in
    those cycles."""
    bench = Bench(base_config(G={1: 100}))
    bench.line_ready = False
    load_queues(bench, {1: 40})
    bench.line_ready = True
    bench.run(200)
    cycles = [cycle for cycle, _ in bench.departures("line")]
    assert len(cycles) >= 20
    assert {later - earlier for earlier, later in zip(cycles, cycles[1:])} == {9}

    # let the writer finish its last cell
    bench.run(LINE_WRITER_CYCLES, line_ready=False)
    start = bench.cycle
    for _ in range(130):
        bench.step(line_ready=bench.cycle % 13 == 0)
    late = [cycle for cycle, _ in bench.departures("line") if cycle >= start]
    assert late == [cycle for cycle in range(start, start + 130) if cycle % 13 == 0]
