import random
from collections import deque
from typing import NamedTuple

import pytest

from fic_model import Core
from traffic import CLASSES, PLANES, Bench, base_config, write, xoff_bit

SEEDS = range(24)
SPACED_SEEDS = range(100, 112)
RANDOM_CYCLES = 1500
GATHER = 11             # cycles a plane needs per cell


class PoolTest(NamedTuple):
    cycle: int
    cls: int
    exact: int          # m[c] just before the arrival
    weight: int         # w[c] = 2^|a[c]| + 1
    start: int          # M[c], m[c] at the start of the cycle two back after its departure
    count: int          # n, pool admissions of the two cycles before
    before: int         # k, earlier arrivals of the cycle with a target past the reserve test
    admitted: int       # pool admissions earlier in this cycle
    passed: bool        # the model's decision
    expected: bool      # M[c] > (n + k) * w[c], formed here from the specification


class Probe(Core):
    """The model core with every pool test recorded beside the exact margin
    and the charged test as the specification words it."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.tests = []
        reset = [self.margin(c) for c in range(CLASSES)]
        self.starts = deque([reset, reset], maxlen=3)   # margins after the departure
        self.counts = deque([0, 0], maxlen=2)           # pool admissions
        self.start_pool = 0
        self.read_margins = reset
        self.read_count = 0
        self.inputs = None
        self.charges = deque()

    def step(self, cin):
        self.inputs = cin
        out = super().step(cin)
        self.counts.append(sum(d is not None and d.region == "pool" for d in out.decisions))
        return out

    def depart(self, line_ready):
        departure = super().depart(line_ready)
        self.starts.append([self.margin(c) for c in range(CLASSES)])
        self.start_pool = self.pool
        self.read_margins = self.starts[0]
        self.read_count = sum(self.counts)

        # k of each arrival that fails the reserve test, in plane order
        self.charges.clear()
        if self.hold:
            return departure
        reserve = list(self.g)
        failed = 0
        for i in range(PLANES):
            plane = (self.priority + i) % PLANES
            arrival = self.inputs.arrivals[plane]
            if arrival is None:
                continue
            held = self.targets[plane] is not None
            if reserve[arrival.cls] < self.cfg.G[arrival.cls]:
                reserve[arrival.cls] += held
                continue
            self.charges.append(failed)
            failed += held
        return departure

    def pool_test(self, c, before):
        passed = super().pool_test(c, before)
        weight = 2 ** abs(self.applied_alpha[c]) + 1
        charged = self.charges.popleft()
        expected = self.read_margins[c] > (self.read_count + charged) * weight
        self.tests.append(PoolTest(self.cycle, c, self.margin(c), weight, self.read_margins[c],
                                   self.read_count, charged, self.pool - self.start_pool,
                                   passed, expected))
        return passed


def probe_bench(cfg, spacing=0):
    bench = Bench(cfg, spacing=spacing)
    bench.core = Probe(bench.cfg)
    return bench


def regions(out):
    return [d.region if d is not None else None for d in out.decisions]


def pool_tests_in(bench, cycle):
    """Class, exact margin and outcome of every pool test of one cycle."""
    return [(t.cls, t.exact, t.passed) for t in bench.core.tests if t.cycle == cycle]


def present(bench, arrivals, **inputs):
    """One cycle with the given (plane, class) arrivals."""
    for plane, cls in arrivals:
        bench.send(plane, 20 + plane, cls)
    return bench.step(**inputs)


# RANDOM TRAFFIC AT THE POOL LIMIT

def random_run(seed, spacing=0):
    rng = random.Random(seed)
    shifts = [-7, 3] + [rng.randint(-7, 3) for _ in range(CLASSES - 2)]
    rng.shuffle(shifts)
    lossless = [rng.random() < 0.4 for _ in range(CLASSES)]
    cfg = base_config(
        P=rng.randint(12, 160),
        G=[rng.choice((0, 0, 0, 2, 6)) for _ in range(CLASSES)],
        H=[rng.choice((0, 4, 12)) if lossless[c] else 0 for c in range(CLASSES)],
        alpha_shift=shifts, lossless=lossless,
        strict=[rng.random() < 0.2 for _ in range(CLASSES)])
    bench = probe_bench(cfg, spacing)
    mix = [rng.randint(1, 6) for _ in range(CLASSES)]
    rate = rng.uniform(0.05, 0.7)
    burst = rng.uniform(0.0, 0.3)
    line = rng.uniform(0.2, 1.0)

    # single cells and cycles with every plane presenting
    for _ in range(RANDOM_CYCLES):
        every = rng.random() < burst
        for plane in range(PLANES):
            if not bench.queues[plane] and (every or rng.random() < rate):
                cls = rng.choices(range(CLASSES), weights=mix)[0]
                bench.send(plane, rng.randrange(32), cls)
        bench.step(line_ready=rng.random() < line)
    return bench


@pytest.fixture(scope="module")
def random_runs():
    """Planes present every cycle, closer than in operation."""
    return {seed: random_run(seed) for seed in SEEDS}


@pytest.fixture(scope="module")
def spaced_runs():
    return {seed: random_run(seed, GATHER) for seed in SPACED_SEEDS}


def test_charged_test_follows_the_text(random_runs):
    """Every pool test of the model is M[c] > (n + k) * w[c] formed from the
    margins at the start of the cycle two back, with its departure applied,
    the pool admissions since, and the earlier arrivals of the cycle that
    held a target and failed the reserve test. Many of those arrivals were
    not admitted to the pool, and some tests are decided by them."""
    decided_by_refused = 0
    for seed, bench in random_runs.items():
        for test in bench.core.tests:
            assert test.passed == test.expected, f"seed {seed}: {test}"
            if test.start > (test.count + test.admitted) * test.weight and not test.passed:
                decided_by_refused += 1
    assert decided_by_refused >= 500


def test_charged_test_never_passes_without_exact_margin(random_runs):
    passed = 0
    for seed, bench in random_runs.items():
        for test in bench.core.tests:
            if test.passed:
                assert test.exact > 0, f"seed {seed}: {test}"
                passed += 1
    assert passed > 1000


def test_pool_use_never_passes_p(random_runs):
    for seed, bench in random_runs.items():
        counters = bench.outs[-1].counters
        assert counters["hwm_pool"] <= bench.core.cfg.P, f"seed {seed}"
        assert counters["drop"] > 0, f"seed {seed} never reached a limit"


def test_charged_refusal_only_near_the_exact_limit(random_runs):
    """At most eight pool admissions fall in the two cycles before and three
    arrivals before this one, and each of the two unseen departures raises
    m[c] by at most w[c]. An arrival that the exact test would admit is
    therefore refused only while the exact margin is at most 13 * w[c]."""
    refused = {}
    for seed, bench in random_runs.items():
        for test in bench.core.tests:
            if not test.passed and test.exact > 0:
                assert test.exact <= 13 * test.weight, f"seed {seed}: {test}"
                shift = bench.core.applied_alpha[test.cls]
                refused[shift] = refused.get(shift, 0) + 1
    assert sum(refused.values()) >= 200, refused
    assert refused.get(-7, 0) >= 10 and refused.get(3, 0) >= 10, refused


def test_refusal_in_operation_within_five_charges(spaced_runs):
    """With one cell per plane per 11 cycles every other plane decides at
    most one cell in the cycles t - 2 to t, so n + k is at most 3 and the
    charged test refuses an arrival that the exact one would admit only
    while the exact margin is at most 5 * w[c]. Some of those refusals are
    charged for an arrival that did not take a pool cell."""
    refused = 0
    charged_for_refused = 0
    for seed, bench in spaced_runs.items():
        for test in bench.core.tests:
            assert test.passed == test.expected, f"seed {seed}: {test}"
            assert test.count + test.before <= 3, f"seed {seed}: {test}"
            if test.passed:
                assert test.exact > 0, f"seed {seed}: {test}"
            elif test.exact > 0:
                assert test.exact <= 5 * test.weight, f"seed {seed}: {test}"
                refused += 1
                charged_for_refused += test.before > test.admitted
        assert bench.outs[-1].counters["hwm_pool"] <= bench.core.cfg.P, f"seed {seed}"
    assert refused >= 50 and charged_for_refused >= 10


# ONE CLASS ALONE

@pytest.mark.parametrize("shift, size, limit", [(-7, 2580, 20), (0, 40, 20), (3, 27, 24)])
def test_one_class_alone_is_decided_exactly(shift, size, limit):
    """Lossy class 5 with no reserve presents on every plane in every cycle
    and nothing departs. Each pool admission costs m[5] exactly w. An
    arrival that fails the charged test is charged w for the arrivals after
    it in the cycle too, but the exact margin is then already at most zero,
    so the charged test passes exactly where m[5] > 0, and class 5 stops at
    its exact limit: 20 cells at alpha 2^-7, where (2,580 - p) - 128 p > 0 for p
    up to 19, 20 at alpha 1 from (40 - p) - p, and 24 at alpha 8 from
    8 (27 - p) - p."""
    bench = probe_bench(base_config(P=size, alpha_shift={5: shift}))
    bench.line_ready = False
    for _ in range(12 + limit):
        for plane in range(PLANES):
            if not bench.queues[plane]:
                bench.send(plane, plane, 5)
        bench.step()

    tests = bench.core.tests
    assert all(test.passed == (test.exact > 0) for test in tests)
    assert any(test.count + test.before >= 3 and test.passed for test in tests)
    assert sum(not test.passed for test in tests) >= 8
    assert bench.core.p[5] == limit and bench.core.margin(5) <= 0


# ANOTHER CLASS IN THE SAME CYCLE

def test_alpha_one_128th_beside_another_class():
    """P = 400. Class 0 (alpha 2^-7, w = 129) and class 1 (alpha 1) are
    lossy with no reserve. The pool is empty and the cycles before A are
    idle, so every test reads M[0] = 400 until A + 2.

    A (pointer 0, n = 0): plane 0 class 1, plane 1 class 0 (k = 1,
    400 > 129, exact 399), plane 2 class 1, plane 3 class 0 (k = 3,
    400 > 387, exact 397 - 128 = 269). All four go to the pool, leaving
    m[0] = 396 - 256 = 140.
    A + 1 and A + 2 (n = 4): 400 <= 516, so class 0 is dropped twice
    although its exact margin is 140.
    A + 3 reads the margin of A + 1, M[0] = 140 with n = 0, and admits
    class 0 (exact 140), leaving 395 - 384 = 11.
    A + 4 (M[0] = 140, n = 1, 140 > 129) admits class 0 at an exact margin
    of 11, leaving 394 - 512 = -118.
    A + 5 (M[0] = 140, n = 2, 140 <= 258) drops class 0, as the exact test
    would. Class 0 ends with 4 pool cells, its exact limit."""
    bench = probe_bench(base_config(P=400, alpha_shift={0: -7}))
    bench.line_ready = False
    bench.run(PLANES)
    bench.idle_to(0)

    cycle = bench.cycle
    out = present(bench, [(0, 1), (1, 0), (2, 1), (3, 0)])
    assert regions(out) == ["pool"] * 4
    assert pool_tests_in(bench, cycle) == [(1, 400, True), (0, 399, True), (1, 397, True),
                                           (0, 269, True)]
    assert bench.core.margin(0) == 140

    # planes 0 and 1 get their next targets at the end of A + 1 and A + 2
    steps = [((1, 0), "drop", 140), ((2, 0), "drop", 140), ((0, 0), "pool", 140),
             ((1, 0), "pool", 11), ((2, 0), "drop", -118)]
    for offset, (arrival, region, exact) in enumerate(steps, start=1):
        out = present(bench, [arrival])
        assert regions(out)[arrival[0]] == region, f"A + {offset}"
        assert pool_tests_in(bench, cycle + offset) == [(0, exact, region == "pool")]
    assert (bench.core.p[0], bench.core.p[1], bench.core.pool) == (4, 2, 6)


def test_alpha_eight_beside_another_class():
    """P = 10. Classes 1 and 2 are lossy with alpha 8 (w = 9) and no
    reserve. Class 2 first takes 6 pool cells, so m[2] = 8 * 4 - 6 = 26 and
    m[1] = 32, and the cycles before A are idle.

    A (pointer 0, n = 0): class 1 on planes 0 to 2 passes at k = 0, 1 and 2
    (32 > 0, 9, 18). Class 2 on plane 3 has k = 3, 26 <= 27, and is dropped
    while its exact margin is 8 * 1 - 6 = 2.
    A + 1 and A + 2 (M[2] = 26, n = 3): class 2 is refused again at exact
    margin 2.
    A + 3 reads the margin of A + 1, M[2] = 2 with n = 0, and admits class 2
    to the pool, which is then full at 10 cells with p[2] = 7.
    A + 4 (M[2] = 2, n = 1) drops class 2 at an exact margin of -7.
    Class 2 reaches its exact limit of 7 three cycles late."""
    bench = probe_bench(base_config(P=10, alpha_shift={1: 3, 2: 3}))
    bench.line_ready = False
    for number in range(6):
        present(bench, [(bench.cycle % PLANES, 2)])
        bench.run(3)
    bench.run(PLANES)
    bench.idle_to(0)
    assert (bench.core.p[2], bench.core.margin(2), bench.core.margin(1)) == (6, 26, 32)

    cycle = bench.cycle
    out = present(bench, [(0, 1), (1, 1), (2, 1), (3, 2)])
    assert regions(out) == ["pool", "pool", "pool", "drop"]
    assert pool_tests_in(bench, cycle) == [(1, 32, True), (1, 23, True), (1, 14, True),
                                           (2, 2, False)]

    # plane 3 keeps its target through the drops
    steps = [((3, 2), "drop", 2), ((3, 2), "drop", 2), ((3, 2), "pool", 2), ((0, 2), "drop", -7)]
    for offset, (arrival, region, exact) in enumerate(steps, start=1):
        out = present(bench, [arrival])
        assert regions(out)[arrival[0]] == region, f"A + {offset}"
        assert pool_tests_in(bench, cycle + offset) == [(2, exact, region == "pool")]
    assert (bench.core.pool, bench.core.p[2]) == (10, 7)


@pytest.mark.parametrize("first, target, expected", [
    (2, True, ("drop", "drop", 1)),
    (4, True, ("headroom", "drop", 1)),
    (2, False, ("drop", "pool", 0)),
    (3, True, ("reserve", "pool", 0)),
], ids=["drop", "headroom", "drop-without-target", "reserve"])
def test_earlier_arrival_charged_without_a_pool_cell(first, target, expected):
    """P = 10. Lossy classes 2 and 1 and lossless class 4 (H = 4) have no
    reserve, class 3 has G = 4. Class 2 (alpha 2^-7) and class 4 (alpha
    2^-7) take one pool cell each and class 1 (alpha 1, w = 2) three, so
    F = 5, m[1] = 5 - 3 = 2 and m[2] = m[4] = 5 - 128 = -123. The cycles
    before A are idle, so A reads M[1] = 2 with n = 0.

    In A plane 0 presents class first and plane 1 class 1. A class 2 or
    class 4 arrival with a target fails the reserve test, so class 1 has
    k = 1 and 2 <= 2 refuses it at an exact margin of 2, although the class 2
    cell is dropped and the class 4 cell goes to headroom. A class 2
    arrival whose plane used its target in A - 1 for a class 3 reserve cell
    is not charged, nor is a class 3 arrival taken into the reserve, and
    class 1 passes at k = 0."""
    bench = probe_bench(base_config(P=10, G={3: 4}, H={4: 4}, lossless={4: True},
                                    alpha_shift={2: -7, 4: -7}))
    bench.line_ready = False
    for cls in (2, 4, 1, 1, 1):
        present(bench, [(bench.cycle % PLANES, cls)])
        bench.run(3)
    bench.run(PLANES)
    bench.idle_to(3)
    if target:
        bench.step()
    else:
        out = present(bench, [(0, 3)])
        assert regions(out)[0] == "reserve"
    assert (bench.core.pool, bench.core.margin(1), bench.core.margin(2)) == (5, 2, -123)
    assert bench.core.margin(4) == -123 and (bench.core.targets[0] is not None) == target

    out = present(bench, [(0, first), (1, 1)])
    first_region, region, charged = expected
    assert regions(out) == [first_region, region, None, None]
    (test,) = [test for test in bench.core.tests if test.cycle == out.cycle and test.cls == 1]
    assert (test.start, test.count, test.before, test.exact) == (2, 0, charged, 2)
    assert test.passed == (region == "pool") == test.expected
    assert bench.core.p[1] == 3 + (region == "pool")


def test_small_share_refused_while_others_fill():
    """P = 380 and an empty pool give class 0 (alpha 2^-7, w = 129) an exact
    limit of ceil(380 / 128) = 3. Every 11 cycles class 1 (alpha 8) presents
    on planes 1 to 3 in one cycle and class 0 on plane 0 in the next, the
    closest spacing that operation allows. Class 1 alone is charged exactly
    what it costs, so it takes 3 pool cells in each of 112 frames and 2 in
    the next, and stops at 338, where 8 (380 - 338) - 338 < 0. Class 0 reads
    M[0] = F from before its frame, at most 380 against 3 * 129 = 387, and
    44 against 2 * 129 in the last one, so it is dropped in all 113 frames
    while its exact margin F stays positive. In the next frame n = 0, and it
    takes one pool cell with F = 42, its exact limit then being 1."""
    bench = probe_bench(base_config(P=380, alpha_shift={0: -7, 1: 3}))
    bench.line_ready = False
    bench.run(PLANES)

    trail = []
    for frame in range(115):
        out = present(bench, [(1, 1), (2, 1), (3, 1)])
        taken = regions(out).count("pool")
        out = present(bench, [(0, 0)])
        (test,) = [test for test in bench.core.tests if test.cycle == out.cycle]
        trail.append((taken, test.exact, regions(out)[0]))
        bench.run(9)

    assert [taken for taken, _, _ in trail] == [3] * 112 + [2, 0, 0]
    assert [region for _, _, region in trail] == ["drop"] * 113 + ["pool", "drop"]
    assert trail[0][1] == 377 and trail[112][1] == 42 and trail[113][1] == 42
    assert all(exact > 0 for _, exact, _ in trail[:114])
    assert (bench.core.p[0], bench.core.p[1]) == (1, 338)


# ADMISSION HOLD

def test_first_cycle_after_a_hold_reads_hold_cycle_7():
    """Lossy class 1 (alpha 1, w = 2) holds 8 pool cells of P = 20, a
    margin of 4. In cycle h a ninth cell is admitted and P is written to
    26. The rise is pending at the end of hold cycle 2 and applies at the
    end of hold cycle 5, so hold cycle 7 starts with m[1] = 17 - 9 = 8.
    Four cells presented in hold cycle 1 wait for the hold and are decided
    in h + 9 against M = 8 with n = 0: 8 > 0, 2, 4 and 6, so all four go to
    the pool. The margin from before the rise (2) would admit one, and
    M = 8 with the count of cycle h (n = 1) three. In h + 10 the test still
    reads hold cycle 8, M = 8 with n = 4, and drops the next cell at an
    exact margin of 0."""
    bench = probe_bench(base_config(P=20))
    bench.line_ready = False
    for number in range(8):
        present(bench, [(bench.cycle % PLANES, 1)])
        bench.run(3)
    bench.run(PLANES)
    bench.idle_to(0)
    assert (bench.core.p[1], bench.core.margin(1)) == (8, 4)

    written = bench.cycle
    out = present(bench, [(0, 1)], writes=[write("P", 26)])
    assert regions(out)[0] == "pool"
    out = present(bench, [(0, 1), (1, 1), (2, 1), (3, 1)])
    assert regions(out) == ["hold"] * 4
    bench.run(3)
    assert bench.core.cfg.P == 20 and "P" in bench.core.pending
    bench.run(4)
    assert bench.core.cfg.P == 26 and bench.core.margin(1) == 8

    out = bench.step()
    assert out.cycle == written + 9
    assert regions(out) == ["pool"] * 4
    assert pool_tests_in(bench, out.cycle) == [(1, 8, True), (1, 6, True), (1, 4, True),
                                               (1, 2, True)]

    out = present(bench, [(1, 1)])
    assert regions(out) == [None, "drop", None, None]
    assert pool_tests_in(bench, out.cycle) == [(1, 0, False)]


# XOFF

def xoff_case(last):
    """Lossless class 4 (G = 8, alpha 2^-2, w = 5, strict) holds its reserve
    and 5 pool cells of P = 40, so m[4] = 35 - 20 = 15. After idle cycles
    lossy class 1 (alpha 1) arrives on planes 0 to 2 and class last on
    plane 3, pointer 0."""
    bench = probe_bench(base_config(P=40, G={4: 8}, H={4: 40}, lossless={4: True},
                                    alpha_shift={4: -2}, strict={4: True}))
    bench.line_ready = False
    for number in range(13):
        out = present(bench, [(bench.cycle % PLANES, 4)])
        assert not xoff_bit(out, 4)
        bench.run(3)
    bench.run(PLANES)
    bench.idle_to(0)
    assert (bench.core.g[4], bench.core.p[4], bench.core.margin(4)) == (8, 5, 15)
    assert not xoff_bit(bench.outs[-1], 4)
    out = present(bench, [(0, 1), (1, 1), (2, 1), (3, last)])
    return bench, out


def test_xoff_reads_the_exact_margin():
    """Four class 1 pool admissions leave m[4] = 15 - 4 = 11. The charged
    test of the next cycles fails for class 4 (15 <= 4 * 5), but the pool
    terms of XOFF read the exact margin, so XOFF stays clear."""
    bench, out = xoff_case(1)
    assert regions(out) == ["pool"] * 4
    assert bench.core.margin(4) == 11
    for out in [out] + [bench.step() for _ in range(3)]:
        assert not xoff_bit(out, 4), f"cycle {out.cycle}"


def test_charged_refusal_to_headroom_sets_xoff():
    """Class 4 arrives fourth, k = 3, and 15 <= 3 * 5 refuses it from the
    pool while its exact margin is 15 - 3 = 12. It goes to headroom, and
    h > 0 sets XOFF on the edge that ends the cycle."""
    bench, out = xoff_case(4)
    assert regions(out) == ["pool", "pool", "pool", "headroom"]
    assert pool_tests_in(bench, out.cycle)[-1] == (4, 12, False)
    assert xoff_bit(out, 4) and bench.core.h[4] == 1


def test_xoff_clear_with_scaled_hysteresis():
    """From the headroom case (h = 1, p = 5, m[4] = 12) class 4 drains one
    cell per departure, headroom first. XOFF clears when h = 0 and
    m[4] > hyst * 2^2 = 32. The headroom departure leaves m[4] at 12 and
    each pool departure raises it by 1 + 4 = 5: 17, 22, 27 and 32 hold
    XOFF, and 37 clears it on the edge that ends the departure cycle.
    Without the 2^2 factor the first pool departure would clear it."""
    bench, out = xoff_case(4)
    assert xoff_bit(out, 4)
    bench.run_until(lambda out: len(bench.core.class_queues[4]) == 14, 1000)
    assert xoff_bit(bench.outs[-1], 4)

    trail = []
    for number in range(6):
        out = bench.step(line_ready=True)
        assert out.departure is not None and out.departure.cls == 4
        core = bench.core
        trail.append((core.h[4], core.p[4], core.margin(4), xoff_bit(out, 4)))
        bench.line_ready = False
        for _ in range(9):
            assert xoff_bit(bench.step(), 4) == trail[-1][3]
    assert trail == [(0, 5, 12, 1), (0, 4, 17, 1), (0, 3, 22, 1), (0, 2, 27, 1),
                     (0, 1, 32, 1), (0, 0, 37, 0)]
