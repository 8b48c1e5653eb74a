from traffic import CLASSES, PLANES, Bench, base_config


def filled(cfg, plan):
    """A bench with the line closed and every cell of plan (class -> count)
    waiting in its class queue."""
    bench = Bench(cfg)
    bench.line_ready = False
    total = 0
    for cls, count in plan.items():
        for number in range(count):
            bench.send(bench.cycle % PLANES, number % 4, cls)
            bench.step()
            total += 1
    bench.run_until(lambda out: len(bench.releases()) >= total, 2000)
    bench.run(2, line_ready=False)
    return bench


def drive(bench, ready, writes, until):
    """Step to cycle until with the line ready only in the cycles of ready
    and the writes of each cycle from writes (cycle -> list). Returns the
    line departures as (cycle, class)."""
    start = bench.cycle
    while bench.cycle < until:
        bench.step(writes=writes.get(bench.cycle, ()), line_ready=bench.cycle in ready)
    return [(cycle, departure.cls) for cycle, departure in bench.departures("line")
            if cycle >= start]


def class_after_write(strict, write, plan, offset):
    """Class of the one line departure in cycle w + offset, with write
    presented in cycle w."""
    bench = filled(base_config(G={cls: 50 for cls in plan}, strict=strict), plan)
    written = bench.cycle + 2
    taken = written + offset
    departures = drive(bench, {taken}, {written: write}, taken + 2)
    assert [cycle for cycle, _ in departures] == [taken]
    return departures[0][1]


class Reference:
    """Strict priority and deficit round robin, one call per line departure."""

    def __init__(self):
        self.current = CLASSES - 1
        self.deficit = 0

    def choose(self, queued, strict, quantum):
        waiting = [cls for cls in range(CLASSES) if strict[cls] and queued[cls]]
        if waiting:
            return max(waiting)

        weighted = [cls for cls in range(CLASSES) if not strict[cls] and queued[cls]]
        if self.current in weighted and self.deficit > 0:
            self.deficit -= 1
            return self.current

        for step in range(1, CLASSES + 1):
            candidate = (self.current + step) % CLASSES
            if candidate in weighted:
                self.current, self.deficit = candidate, quantum[candidate] - 1
                return candidate
        raise AssertionError("no class has a cell")


# STRICT FLAGS READ A CYCLE EARLY

def test_strict_set_decides_from_second_cycle():
    """Classes 1 and 5 are weighted with cells queued, so round robin from
    reset takes class 1 first. Class 5 is made strict by a write in cycle w.
    A departure in w + 1 still takes class 1, one in w + 2 takes class 5."""
    plan = {1: 4, 5: 4}
    write = [("strict5", 1)]
    taken = [class_after_write({}, write, plan, offset) for offset in (1, 2)]
    assert taken == [1, 5]


def test_strict_clear_decides_from_second_cycle():
    """Class 5 is strict and class 1 weighted. The strict flag of class 5 is
    cleared by a write in cycle w. A departure in w + 1 still takes class 5,
    one in w + 2 takes class 1 by round robin from reset."""
    plan = {1: 4, 5: 4}
    write = [("strict5", 0)]
    taken = [class_after_write({5: True}, write, plan, offset) for offset in (1, 2)]
    assert taken == [5, 1]


# QUANTUM READ IN THE CYCLE OF DEPARTURE

def quantum_run(offset):
    """Classes 3 and 5 hold six cells each, every quantum is 1. One write of
    CLASS_CONFIG[3] in cycle w makes class 3 strict with a quantum of 3, and
    the line takes a single cell in w + offset. A write ten cycles later
    clears the strict flag, and from two cycles after it the line takes a
    cell every nine cycles."""
    bench = filled(base_config(G={3: 50, 5: 50}), {3: 6, 5: 6})
    written = bench.cycle + 2
    cleared = written + 10
    first = written + offset
    ready = {first} | {cleared + 2 + 9 * index for index in range(11)}
    writes = {written: [("strict3", 1), ("quantum3", 3)], cleared: [("strict3", 0)]}
    departures = drive(bench, ready, writes, cleared + 2 + 9 * 11)
    assert [cycle for cycle, _ in departures] == sorted(ready)
    return [cls for _, cls in departures]


def test_quantum_read_when_class_is_taken():
    """In w + 1 the strict flag of class 3 is still clear, so class 3 is
    taken by round robin and its deficit is loaded from the new quantum. It
    keeps the line for two more cells once it is weighted again. In w the
    old quantum of 1 is loaded, so class 5 follows at once."""
    assert quantum_run(1) == [3, 3, 3, 5, 3, 3, 3, 5, 5, 5, 5, 5]
    assert quantum_run(0) == [3, 5, 3, 3, 3, 5, 3, 3, 5, 5, 5, 5]


# ROUND ROBIN STATE BETWEEN DEPARTURES

def test_next_departure_uses_state_after_last():
    """Four weighted classes with quanta 2, 1, 3 and 1 and five cells each.
    Line departures come 9 to 13 cycles apart, mostly at the line writer's
    minimum of nine. Class 6 is made strict in the cycle before the fourth
    departure and weighted again in the cycle before the seventh. Every
    departure matches the reference fed with the departures before it and
    the strict flags of the cycle before."""
    quantum = [2, 1, 1, 1, 3, 1, 1, 1]
    plan = {0: 5, 2: 5, 4: 5, 6: 5}
    bench = filled(base_config(G={cls: 50 for cls in plan}, quantum=quantum), plan)

    gaps = [9, 9, 10, 9, 13, 9, 9, 11, 9, 9, 12, 9, 9, 9, 10, 9, 9, 9, 9]
    ready = [bench.cycle + 2]
    for gap in gaps:
        ready.append(ready[-1] + gap)
    writes = {ready[3] - 1: [("strict6", 1)], ready[6] - 1: [("strict6", 0)]}
    departures = drive(bench, set(ready), writes, ready[-1] + 2)
    assert [cycle for cycle, _ in departures] == ready

    reference = Reference()
    queued = [plan.get(cls, 0) for cls in range(CLASSES)]
    strict = [False] * CLASSES
    expected = []
    for index in range(len(ready)):
        if index in (4, 7):
            strict[6] = not strict[6]
        cls = reference.choose(queued, strict, quantum)
        queued[cls] -= 1
        expected.append(cls)
    assert expected[3] != 6 and expected[6] == 6
    assert [cls for _, cls in departures] == expected
