from traffic import MEMORY, PLANES, Bench, base_config, bank, counter


def admitted_pointers(out):
    return [None if decision is None or decision.region not in ("reserve", "pool", "headroom")
            else decision.pointer for decision in out.decisions]


def decide_group(bench, limit=40):
    """Step until every queued arrival is decided; the pointer each plane
    was admitted with, and the cycles of the decisions."""
    first = len(bench.decided)
    bench.run_until(lambda out: bench.pending_arrivals() == 0, limit)
    pointers = [None] * PLANES
    cycles = []
    for cycle, plane, _, decision in bench.decided[first:]:
        pointers[plane] = decision.pointer
        cycles.append(cycle)
    return pointers, cycles


def test_free_list_order_one_plane():
    """After four idle cycles the targets are banks 0 to 3 at address 0 and
    bank_next is 4. Plane 0 alone, with a cell every third cycle decided in
    the cycle after its presentation, then scans from bank_next past the
    banks held by planes 1 to 3."""
    bench = Bench(base_config(G={0: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    assert bench.outs[-1].targets == [0, 512, 1024, 1536]
    pointers = []
    for _ in range(9):
        bench.send(0, 0, 0)
        presented = bench.cycle
        out = bench.decide(0)
        assert out.cycle == presented + 1
        pointers.append(admitted_pointers(out)[0])
        bench.step()
    assert pointers == [0, 2048, 2560, 1, 2049, 2561, 2, 2050, 2562]


def test_free_list_order_four_planes():
    """Four arrivals presented together in cycle a with pointer 0 are
    admitted in a + 1 to a + 4, and from the end of a + 2 planes 0 to 3
    scan in turn from bank_next."""
    bench = Bench(base_config(G={0: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    rows = []
    for _ in range(4):
        for plane in range(PLANES):
            bench.send(plane, plane, 0)
        first = bench.cycle
        pointers, cycles = decide_group(bench)
        assert cycles == list(range(first + 1, first + 1 + PLANES))
        rows.append(pointers)
        bench.run(PLANES)
        bench.idle_to(0)
    assert rows == [[0, 512, 1024, 1536],
                    [2048, 2560, 1, 513],
                    [1025, 1537, 2049, 2561],
                    [2, 514, 1026, 1538]]
    assert counter(bench.outs[-1].counters, "wait") == 0


def test_dropped_arrival_keeps_target():
    bench = Bench(base_config(G={1: 4}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.send(0, 0, 2)
    out = bench.decide(0)
    assert out.decisions[0].region == "drop"
    assert out.targets[0] == 0
    bench.send(0, 0, 1)
    out = bench.decide(0)
    assert out.decisions[0].region == "reserve"
    assert out.decisions[0].pointer == 0


def test_full_memory_wait_and_freed_pointer_timing():
    """Class 0 owns the whole memory as reserve. Once every pointer is used,
    an arrival that would be admitted waits without touching a counter. The
    departure of cycle t leaves the counters at the end of t + 1, so a
    decision of plane 0 in t still sees the full reserve and drops, and from
    t + 1 on a decision waits. The pointer freed by the departure is pushed
    at the end of t + 1 and taken as plane 0's target at the end of t + 2,
    so the waiting arrival is admitted with it in the first cycle after
    t + 2 that decides plane 0: t + 3 if plane 0 is picked in t + 2, else
    t + 4."""
    bench = Bench(base_config(G={0: MEMORY}))
    bench.line_ready = False

    number = 0
    while bench.core.g[0] < MEMORY:
        plane = bench.cycle % PLANES
        if not bench.queues[plane]:
            bench.send(plane, number % 31, 0)
            number += 1
        bench.step()
        assert bench.cycle < 3 * MEMORY
    assert sorted(bench.live) == list(range(MEMORY))
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)
    bench.run_until(lambda out: len(bench.releases()) > 0, 3000)

    regions = []
    while True:
        if not bench.queues[0]:
            bench.send(0, 31, 0)
        out = bench.step()
        regions.append(out.decisions[0].region)
        if out.departure is not None:
            break
        assert set(regions) <= {"wait", "drop"}
        bench.line_ready = len(regions) > 8
        assert len(regions) < 100
    assert regions.count("drop") >= 3
    departed = out.cycle
    freed = out.departure.pointer
    assert bench.core.g[0] == MEMORY
    assert out.decisions[0].region == ("drop" if bench.picks[-2] == 0 else "wait")

    # from t + 1 on, every cycle that decides plane 0 before its admission counts a wait
    waits = [counter(out.counters, "wait")]
    target_waits = 0
    for offset in (1, 2):
        if not bench.queues[0]:
            bench.send(0, 31, 0)
        out = bench.step()
        assert out.departure is None
        assert out.decisions[0].region == "wait", f"cycle t + {offset}"
        assert out.targets[0] == (freed if offset == 2 else None), f"cycle t + {offset}"
        assert bench.core.g[0] == MEMORY - 1
        waits.append(counter(out.counters, "wait"))
    for offset in range(3):
        decided = bench.picks[len(bench.picks) - 4 + offset] == 0
        moved = waits[offset] - (waits[offset - 1] if offset else
                                  counter(bench.outs[departed - 1].counters, "wait"))
        assert moved == (decided and offset > 0), f"cycle t + {offset}"
        target_waits += moved
    assert target_waits >= 1
    admitted = departed + 3 if bench.picks[-1] == 0 else departed + 4
    out = bench.decide(0)
    assert out.cycle == admitted
    assert out.decisions[0].region == "reserve"
    assert out.decisions[0].pointer == freed
    assert bench.core.g[0] == MEMORY
    assert counter(out.counters, "wait") == waits[-1]


def test_targets_in_distinct_banks_under_load():
    """Every plane presents a cell every 11 cycles, the fastest a plane can
    gather one, all four in the same cycle. The four are admitted in the
    four cycles after it, none waits for a target, and the four
    targets held at the end of every cycle lie in different banks. The
    bench checks in every cycle that no bank takes two writes and no
    pointer is handed out twice."""
    bench = Bench(base_config(G={0: 1000}))
    bench.line_ready = False
    bench.run(PLANES)
    for round_number in range(60):
        first = bench.cycle
        decided = len(bench.decided)
        for plane in range(PLANES):
            bench.send(plane, (round_number * PLANES + plane) % 32, 0)
        for _ in range(11):
            out = bench.step()
            banks = [bank(pointer) for pointer in out.targets if pointer is not None]
            assert len(set(banks)) == len(banks), f"cycle {out.cycle}: {out.targets}"
        round_decisions = [(cycle, decision.region) for cycle, _, _, decision
                           in bench.decided[decided:]]
        assert round_decisions == [(first + 1 + k, "reserve") for k in range(PLANES)]
    assert counter(bench.outs[-1].counters, "wait") == 0


def test_one_plane_scans_per_cycle_under_overload():
    """Four arrivals presented in every cycle, far faster than a plane can
    gather. From the second cycle one arrival is decided a cycle and uses
    its target, and one plane scans per cycle, the one whose target went
    two cycles before, so the decided plane always holds a target and
    nothing waits for one. Every other arrival is not decided and counts no
    wait."""
    bench = Bench(base_config(G={0: 1000}))
    bench.line_ready = False
    bench.run(PLANES)
    admitted = []
    targets = bench.outs[-1].targets
    for cycle in range(60):
        for plane in range(PLANES):
            if not bench.queues[plane]:
                bench.send(plane, (cycle * PLANES + plane) % 32, 0)
        out = bench.step()
        regions = [decision.region for decision in out.decisions]
        admitted.append(regions.count("reserve"))
        assert regions.count("wait") == PLANES - admitted[-1]
        taken = [plane for plane in range(PLANES)
                 if out.targets[plane] is not None and out.targets[plane] != targets[plane]]
        assert len(taken) <= 1, f"cycle {out.cycle}: two planes scanned"
        targets = out.targets
    assert admitted == [0] + [1] * 59
    assert counter(bench.outs[-1].counters, "wait") == 0
    assert bench.core.g[0] == 59


# TARGET REFILL

def test_first_targets_at_end_of_cycles_0_to_3():
    """After a reset no plane holds a target, and one plane scans per cycle
    from bank_next = 0, so planes 0 to 3 take banks 0 to 3 at the ends of
    cycles 0 to 3."""
    bench = Bench(base_config())
    targets = [bench.step().targets for _ in range(5)]
    assert targets == [[0, None, None, None],
                       [0, 512, None, None],
                       [0, 512, 1024, None],
                       [0, 512, 1024, 1536],
                       [0, 512, 1024, 1536]]


def test_refill_at_end_of_next_cycle_at_the_earliest():
    """Plane 0 alone presents two cells from cycle s. It is picked in s and
    uses its target in t = s + 1. It held one at the start of t, so it does
    not scan at the end of t. Plane 0 is in flight in t and is not picked
    there, so the second cell waits in t + 1 without counting a wait. The
    plane scans at the end of t + 1 and is admitted in t + 2, so the refill
    costs it nothing."""
    bench = Bench(base_config(G={0: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.send(0, 0, 0)
    bench.send(0, 1, 0)
    trail = []
    for _ in range(4):
        out = bench.step()
        trail.append((out.decisions[0].region, out.decisions[0].pointer, out.targets[0]))
    assert trail == [("wait", None, 0), ("reserve", 0, None), ("wait", None, 2048),
                     ("reserve", 2048, None)]
    assert counter(out.counters, "wait") == 0


def test_refill_of_four_planes_one_per_cycle():
    """Four arrivals presented in cycle t use the targets of planes 0 to 3
    in t + 1 to t + 4. One plane scans per cycle, the lowest without a target at
    the start of the cycle, so each plane holds a new target from the end of
    the cycle after its use, from bank_next = 4 onwards, skipping the banks
    held at the start of the cycle."""
    bench = Bench(base_config(G={0: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    for plane in range(PLANES):
        bench.send(plane, plane, 0)
    targets = [bench.step().targets for _ in range(7)]
    assert targets == [[0, 512, 1024, 1536],
                       [None, 512, 1024, 1536],
                       [2048, None, 1024, 1536],
                       [2048, 2560, None, 1536],
                       [2048, 2560, 1, None],
                       [2048, 2560, 1, 513],
                       [2048, 2560, 1, 513]]


def test_scan_skips_bank_of_target_used_in_the_cycle():
    """Plane 0 alone takes cells every third cycle and scans from bank_next
    past the banks held by planes 1 to 3, as in the one-plane order test.
    Its fifth scan, at the end of cycle 15, starts at bank 1. Plane 1 is
    picked in cycle 14, while plane 0 is in flight, and uses its target
    (bank 1) in cycle 15. The scan judges the banks by the targets held at
    the start of the cycle, so it still skips bank 1 and takes bank 4.
    Plane 1 scans at the end of cycle 16 from bank 5."""
    bench = Bench(base_config(G={0: 100}))
    bench.line_ready = False
    bench.run(PLANES)
    pointers = []
    for _ in range(3):
        bench.send(0, 0, 0)
        pointers.append(admitted_pointers(bench.decide(0))[0])
        bench.step()
    bench.send(0, 0, 0)
    bench.step()
    bench.send(1, 1, 0)
    pointers.append(admitted_pointers(bench.step())[0])
    assert pointers == [0, 2048, 2560, 1]
    assert bench.cycle == 15
    assert bench.picks[-1] == 1

    out = bench.step()
    assert admitted_pointers(out)[1] == 512
    assert out.targets == [2049, None, 1024, 1536]
    assert bench.step().targets == [2049, 2561, 1024, 1536]
