import random
import subprocess
import sys
from fractions import Fraction
from typing import NamedTuple

import pytest

from conftest import MODEL
from fic_model import Core
from fic_model.core import HOLD_CYCLES, HOLD_RISE_CYCLE, HOLD_WRITE_CYCLE
from test_determinism import BUILD, random_config, stimulus, trace_text
from traffic import (ADMITTED, CLASSES, HOLD_DELAY, PLANES, SOURCES, Bench, Probe, base_config,
                     context, counter, learn, region_rule, write, xoff_bit)

OFF = 8                         # cap setting for off, 0 to 7 being the shift k
SPAN = HOLD_DELAY + HOLD_CYCLES  # a write cycle and the cycles up to the end of its hold
LAG = 5                         # the share read by a decision of cycle d is at most d - 5
LONGEST = LAG + PLANES - 1      # and at least d - 8


# CAP RULE FROM THE SPECIFICATION

def cap_setting(value):
    value = int(value)
    return value if 0 <= value < OFF else OFF


def turn_of(cycle, plane, lag=LAG, turn=0):
    """y: the last cycle at or before cycle - lag with y + 1 equal to the plane modulo 4."""
    last = cycle - lag
    return last - (last + 1 - plane - turn) % PLANES


class Share(NamedTuple):
    free: int               # F = P - pool
    G: list
    alpha: list             # pool factor shifts as admission applies them
    cap: list


def share(state, cls):
    """L = G + alpha max(F, 0), kept as an exact fraction."""
    return state.G[cls] + Fraction(2) ** state.alpha[cls] * max(state.free, 0)


def over_cap(state, use, cls):
    cap = state.cap[cls]
    return cap != OFF and 2 ** cap * use >= share(state, cls)


def cap_rule(seen, state, use, cls):
    if over_cap(state, use, cls):
        if seen.lossless[cls] and seen.h[cls] < seen.H[cls]:
            return "headroom"
        return "drop"
    return region_rule(seen, cls)


class Verdict(NamedTuple):
    cycle: int
    plane: int
    source: int
    cls: int
    use: int                # u[s][c] as the decision sees it
    y: int                  # cycle whose end the share is read from
    cap: int
    share: Fraction
    free: int               # F = P - pool as the cap reads it
    free_now: int           # F as the pool rule reads it
    alpha: int              # pool factor shift a as the cap reads it
    lossless: bool
    over: bool
    over_now: bool          # F and the settings as the decision sees them
    over_five: bool         # everything from d - 5 on every plane
    over_turned: bool       # y + 1 equal to the plane + 1
    over_settings_now: bool  # F of y, the settings of the decision
    uncapped: str           # the decision by rules 2 to 5 alone
    expected: str
    region: str


class CapBench(Bench):
    """Bench that counts the cells of every source and class from the
    decisions and departures it sees, keeps F, G, a and the cap settings of
    every cycle end, and decides every picked arrival by the cap rule."""

    def __init__(self, cfg=None, spacing=0):
        super().__init__(cfg, spacing)
        self.core = Probe(self.cfg)
        core_cfg = self.core.cfg
        self.use = [[0] * CLASSES for _ in range(SOURCES)]
        self.owner = {}                                 # pointer -> (source, class)
        self.leaving = None                             # departure applied in the next cycle

        # class settings as written and as admission applies them
        self.registers = {"cap": [cap_setting(value) for value in core_cfg.cap],
                          "alpha_shift": list(core_cfg.alpha_shift)}
        self.applied = {name: list(values) for name, values in self.registers.items()}
        self.ends = {-1: Share(core_cfg.P, list(core_cfg.G), list(core_cfg.alpha_shift),
                               list(self.registers["cap"]))}

        self.verdicts = []
        self.use_peak = 0
        self.cap_changes = 0
        self.merged = 0                                 # admissions in the cycle of a departure of theirs
        self.watch = None                               # (source, class) to record
        self.watched = {}                               # its count at the end of each cycle

    def capped(self, cls):
        # A decision in this cycle reads the cap setting of one of the ends of d - 8 to d - 5.
        return any(self.end(self.cycle - back).cap[cls] != OFF
                   for back in range(LAG, LONGEST + 1))

    def end(self, cycle):
        """The share state at the end of the cycle, the reset state before cycle 0."""
        return self.ends[max(cycle, -1)]

    def step(self, arrivals=None, writes=(), line_ready=None, plane_up=None):
        applied = self.leaving
        if applied is not None:
            source, cls = applied
            self.use[source][cls] -= 1
            self.leaving = None
        picked = self.in_flight
        out = super().step(arrivals, writes, line_ready, plane_up)
        seen = self.core.seen[-1]
        assert seen.cycle == out.cycle
        assert seen.alpha == self.applied["alpha_shift"], f"cycle {out.cycle}: pool factors"
        presented = self.inputs[-1].arrivals

        # decided arrival against the rule
        if picked is not None and not seen.hold:
            item = presented[picked]
            cls = item.cls
            use = self.use[item.source][cls]
            cycle = out.cycle
            y = turn_of(cycle, picked)
            state = self.end(y)
            settings = (seen.G, self.applied["alpha_shift"], self.applied["cap"])
            now = Share(seen.P - seen.pool, *settings)
            expected = cap_rule(seen, state, use, cls)
            if expected != "drop" and seen.targets[picked] is None:
                expected = "wait"
            region = out.decisions[picked].region
            verdict = Verdict(
                cycle, picked, item.source, cls, use, y, state.cap[cls], share(state, cls),
                state.free, now.free, state.alpha[cls], seen.lossless[cls],
                over_cap(state, use, cls), over_cap(now, use, cls),
                over_cap(self.end(cycle - LAG), use, cls),
                over_cap(self.end(turn_of(cycle, picked, turn=1)), use, cls),
                over_cap(Share(state.free, *settings), use, cls),
                region_rule(seen, cls), expected, region)
            self.verdicts.append(verdict)
            assert region == expected, f"cycle {out.cycle}: {verdict}"

        # own count of the cells held
        for plane, decision in enumerate(out.decisions):
            if decision is not None and decision.region in ADMITTED:
                item = presented[plane]
                self.use[item.source][item.cls] += 1
                self.owner[decision.pointer] = (item.source, item.cls)
                self.merged += applied == (item.source, item.cls)
        if out.departure is not None:
            self.leaving = self.owner.pop(out.departure.pointer)

        # class settings, taken by admission in hold cycle 2
        for item in writes:
            name = str(item[0]) if len(item) == 2 else f"{item[0]}{item[1]}"
            field = name.rstrip("0123456789")
            if field in self.registers:
                value = cap_setting(item[-1]) if field == "cap" else int(item[-1])
                self.registers[field][int(name[len(field):])] = value
        if seen.hold == HOLD_WRITE_CYCLE:
            self.cap_changes += self.applied["cap"] != self.registers["cap"]
            self.applied = {name: list(values) for name, values in self.registers.items()}

        # share state at the end of the cycle
        pool = sum(self.states[-1][1])
        self.ends[out.cycle] = Share(self.core.cfg.P - pool, list(self.core.cfg.G),
                                     list(self.applied["alpha_shift"]),
                                     list(self.applied["cap"]))

        counts = self.core.u
        assert min(min(row) for row in counts) >= 0, f"cycle {out.cycle}: a count below zero"
        assert counts == self.use, f"cycle {out.cycle}: counts differ from the cells held"
        self.use_peak = max(self.use_peak, max(max(row) for row in self.use))
        if self.watch is not None:
            source, cls = self.watch
            self.watched[out.cycle] = counts[source][cls]
        return out

    def verdict(self, source, cls, seq):
        cycle, _ = self.decision_of(source, cls, seq)
        return next(item for item in self.verdicts if item.cycle == cycle)


def start(cfg):
    bench = CapBench(cfg)
    bench.line_ready = False
    bench.run(PLANES)
    return bench


def hold_cells(bench, source, cls, count, plane=0, still=False):
    """Present count cells of one source, one at a time, and return their
    regions. With still, each is decided at least eight cycles after the
    decision before it, so the cap reads the F left by that decision."""
    regions = []
    for _ in range(count):
        if still:
            bench.run(LONGEST - 2)
        bench.send(plane, source, cls)
        out = bench.decide(plane)
        regions.append(out.decisions[plane].region)
    return regions


def watched(bench, first, last):
    return [bench.watched[cycle] for cycle in range(first, last)]


def released(bench, source, cls, count, limit=2000):
    ctx = context(source, cls)
    bench.run_until(lambda out: len(bench.releases(ctx)) >= count, limit)


# CAPS OFF

def test_counts_follow_every_cell_with_caps_off():
    """The mixed random traffic of the determinism test with every cap off:
    in every cycle u[s][c] equals the cells of source s and class c admitted
    and not yet gone, a departure leaving the count in the cycle after the
    queues make it, and no count goes below zero. Every decision is the one
    of rules 2 to 5. The traffic has no cell beyond the window, which the
    discard test below covers."""
    bench = CapBench(random_config())
    for arrivals, line_ready, plane_up, writes in stimulus(7):
        for plane, (source, cls, seq) in arrivals.items():
            bench.send(plane, source, cls, seq)
        bench.step(line_ready=line_ready, plane_up=plane_up, writes=writes)

    assert {item.region for item in bench.verdicts} >= {"reserve", "pool", "headroom", "drop"}
    assert all(item.region == item.uncapped or item.region == "wait" for item in bench.verdicts)
    counters = bench.outs[-1].counters
    assert counters["late"] > 0 and counters["duplicate"] > 0
    assert counters["depart_discard"] > 0 and counters["depart_line"] > 0
    assert bench.use_peak >= 10


def wide_config(cap):
    return base_config(G={cls: 300 for cls in (0, 2, 3, 5, 6, 7)}, H={2: 40, 3: 40},
                       lossless={2: True, 3: True}, strict={7: True},
                       alpha_shift={cls: 3 for cls in range(CLASSES)}, quantum={0: 3, 5: 2},
                       P=400, gap_timeout_us=2, plane_down_timeout_us=1, cap=[cap] * CLASSES)


def thinned(seed, kept=0.5):
    rng = random.Random(1000 + seed)
    for arrivals, line_ready, plane_up, writes in stimulus(seed):
        arrivals = {plane: item for plane, item in arrivals.items() if rng.random() < kept}
        yield arrivals, line_ready, plane_up, writes


@pytest.mark.parametrize("seed", [7, 11])
def test_caps_that_never_bind_change_nothing(seed):
    """Half of the determinism test's traffic, with its line stall, plane
    loss, late and duplicate cells and its writes of P and G0, run
    with every cap off and again with every cap at k = 7. With G = 300 and
    alpha 8 the share stays far above 2^7 u, so the two runs give the same
    decisions, XOFF, releases, departures and counters in every cycle.
    Arrivals are still seen with 2^7 u >= G, which pass only through the
    alpha max(F, 0) term."""
    runs = []
    for cap in (OFF, 7):
        bench = CapBench(wide_config(cap))
        for arrivals, line_ready, plane_up, writes in thinned(seed):
            for plane, (source, cls, seq) in arrivals.items():
                bench.send(plane, source, cls, seq)
            bench.step(line_ready=line_ready, plane_up=plane_up, writes=writes)
        runs.append(bench)

    off, capped = runs
    for ours, theirs in zip(off.outs, capped.outs):
        assert repr(ours) == repr(theirs), f"cycle {ours.cycle}"
    assert len(off.outs) == len(capped.outs)
    assert not any(item.over for item in capped.verdicts)
    assert any(2 ** 7 * item.use >= 300 for item in capped.verdicts)
    assert off.outs[-1].counters["depart_discard"] > 0
    assert any(out.decisions[plane].region == "hold" for out in off.outs
               for plane in range(PLANES) if out.decisions[plane])


# EXACT TEST AT ITS BOUNDARY

@pytest.mark.parametrize("shift, reserve, size, passing", [
    (-7, 256, 1, 3),       # L = 256 + 1/128
    (-7, 256, 0, 2),       # L = 256
    (0, 200, 56, 2),       # L = 256
    (0, 200, 57, 3),       # L = 257
    (3, 200, 7, 2),        # L = 256
    (3, 193, 8, 3),        # L = 257
])
def test_k7_boundary_with_the_reserve_open(shift, reserve, size, passing):
    """k = 7, lossy class 1, the pool empty so F = P. Source 5 takes reserve
    cells while 2^7 u < G + alpha P and its next arrival is dropped with
    the reserve still open. L sits on a multiple of 128 or 1/128 above it."""
    bench = start(base_config(G={1: reserve}, alpha_shift={1: shift}, P=size, cap={1: 7}))
    regions = hold_cells(bench, 5, 1, passing + 1)
    assert regions == ["reserve"] * passing + ["drop"]

    last, first_fail = bench.verdicts[-2:]
    limit = reserve + Fraction(2) ** shift * size
    assert (last.use, first_fail.use) == (passing - 1, passing)
    assert 128 * last.use < limit <= 128 * first_fail.use
    assert (first_fail.free, first_fail.free_now) == (size, size)
    assert first_fail.uncapped == "reserve"
    assert bench.core.g[1] == passing
    assert counter(bench.outs[-1].counters, "drop_source", 5) == 1


@pytest.mark.parametrize("shift, headroom, size, after_write, margins, pool_open", [
    (0, 3, 5, ["pool", "headroom"], [2, 0], True),
    (0, 3, 6, ["pool", "pool", "headroom"], [3, 1, -1], True),
    (3, 8, 1, ["headroom"], [0], True),
    (3, 7, 1, ["pool", "headroom"], [1, -8], False),
    (-7, 1, 257, ["pool", "headroom"], [Fraction(129, 128), 0], True),
    (-7, 1, 258, ["pool", "pool", "headroom"], [Fraction(130, 128), Fraction(1, 128), -1],
     False),
])
def test_k0_boundary_against_the_pool(shift, headroom, size, after_write, margins, pool_open):
    """k = 0, lossless class 1 with G = 2 and H = 40. With P = 0 source 5
    takes its reserve and then headroom cells, over its cap as well as past
    the pool. P is then raised, so F = P - pool and the class would take
    pool cells while p < alpha F. Source 5 holds 2 + h + p cells and passes
    its cap while that is below L = 2 + alpha F, so its headroom cells bring
    the cap ahead of the pool limit and its arrival goes to headroom where
    the class alone would take the pool. The margins L - u of the arrivals
    after the write reach exactly 0, or pass at 1 and 1/128. Each arrival
    after the write is decided at least eight cycles after the one before,
    so on any plane the cap reads the F left by that decision."""
    bench = start(base_config(G={1: 2}, H={1: 40}, lossless={1: True},
                              alpha_shift={1: shift}, P=0, cap={1: 0}))
    regions = hold_cells(bench, 5, 1, 2 + headroom)
    assert regions == ["reserve"] * 2 + ["headroom"] * headroom

    bench.step(writes=[write("P", size)])
    bench.run(SPAN)
    assert bench.core.cfg.P == size
    regions = hold_cells(bench, 5, 1, len(after_write), still=True)
    assert regions == after_write

    verdicts = bench.verdicts[-len(after_write):]
    assert [item.free for item in verdicts] == [item.free_now for item in verdicts]
    assert [item.share - item.use for item in verdicts] == margins
    assert [item.over for item in verdicts] == [False] * (len(margins) - 1) + [True]
    assert (verdicts[-1].uncapped == "pool") == pool_open
    assert xoff_bit(bench.outs[-1], 1)


def test_cap_off_leaves_the_pool_to_the_class():
    """The first case above with the cap off: source 5 holds 2 reserve and 3
    headroom cells when P is raised to 5, and takes the pool up to the class
    limit, three cells, where k = 0 would stop it after one."""
    bench = start(base_config(G={1: 2}, H={1: 40}, lossless={1: True}, P=0))
    assert hold_cells(bench, 5, 1, 5) == ["reserve"] * 2 + ["headroom"] * 3
    bench.step(writes=[write("P", 5)])
    bench.run(SPAN)
    assert hold_cells(bench, 5, 1, 4, still=True) == ["pool"] * 3 + ["headroom"]
    assert [item.use for item in bench.verdicts[-4:]] == [5, 6, 7, 8]


# SHARE READ IN TURN

def turn_bench(classes=(1,)):
    """Lossy classes with k = 1 and G = 16, P = 5 with the pool empty, and
    source 5 holding 10 reserve cells of each: 2 x 10 < 16 + 5 passes and
    2 x 10 >= 16 + 4 fails. The next cycle is one before a multiple of four."""
    bench = start(base_config(G={cls: 16 for cls in classes}, P=5,
                              cap={cls: 1 for cls in classes}))
    for cls in classes:
        assert hold_cells(bench, 5, cls, 10) == ["reserve"] * 10
    bench.run(LONGEST)
    bench.idle_to(PLANES - 1)
    return bench


def take_pool(bench, plane):
    """A class 0 cell of source 7 presented in the next cycle, which takes
    the pool in the cycle after, so F falls by one at its end. Returns that
    cycle and the cell's number."""
    seq = bench.send(plane, 7, 0)
    bench.step()
    return bench.cycle, seq


def pool_taken(bench, taken, seq):
    cycle, decision = bench.decision_of(7, 0, seq)
    return cycle == taken and decision.region == "pool"


@pytest.mark.parametrize("plane, first", [(1, 5), (2, 6), (3, 7), (0, 8)])
@pytest.mark.parametrize("offset", range(1, LONGEST + 1))
def test_each_plane_reads_the_share_in_its_turn(plane, first, offset):
    """The turn bench with class 1. A class 0 cell takes the pool in cycle
    a, a multiple of four, and a source 5 arrival on the given plane is
    decided in a + offset. The first cycle y at or after a with y + 1 equal
    to the plane modulo 4 is a, a + 1, a + 2 and a + 3 for planes 1, 2, 3
    and 0, so the arrival reads F = 4 and is dropped from a + 5, a + 6,
    a + 7 and a + 8 on. Before that it reads F = 5 and takes the reserve,
    on plane 0 as late as a + 7, from y = a - 1."""
    bench = turn_bench()
    taken, pool_seq = take_pool(bench, (plane + 2) % PLANES)
    assert taken % PLANES == 0
    while bench.cycle < taken + offset - 1:
        bench.step()
    seq = bench.send(plane, 5, 1)
    bench.run(2)

    assert pool_taken(bench, taken, pool_seq)
    verdict = bench.verdict(5, 1, seq)
    assert (verdict.cycle - taken, verdict.use, verdict.free_now) == (offset, 10, 4)
    if offset < first:
        assert verdict.y < taken
        assert (verdict.free, verdict.region) == (5, "reserve")
    else:
        assert verdict.y == taken + first - LAG
        assert (verdict.free, verdict.region) == (4, "drop")
    assert verdict.uncapped == "reserve"


def test_four_planes_around_a_fall_of_f():
    """The turn bench with classes 1 to 4. The pool cell is decided in
    cycle a, a multiple of four, and one source 5 arrival on each plane is
    decided in a + 4 to a + 7, planes 2, 1, 3 and 0 in turn, each of class
    plane + 1. They read the ends of a - 3, a, a - 2 and a - 1, so only the
    plane 1 arrival sees F = 4 and is dropped. Five cycles back on every
    plane would drop the last three, and a turn shifted by one plane would
    read a - 2, a - 3, a - 1 and a and drop only the last."""
    classes = range(1, PLANES + 1)
    bench = turn_bench(classes)
    taken, pool_seq = take_pool(bench, 0)
    while bench.cycle < taken + 3:
        bench.step()
    seqs = {}
    for plane in (2, 1, 3, 0):
        seqs[plane] = bench.send(plane, 5, plane + 1)
        bench.step()
    bench.run(1)

    assert pool_taken(bench, taken, pool_seq)
    verdicts = sorted(bench.verdict(5, plane + 1, seq) for plane, seq in seqs.items())
    assert [(item.cycle - taken, item.plane) for item in verdicts] == [
        (4, 2), (5, 1), (6, 3), (7, 0)]
    assert [item.y - taken for item in verdicts] == [-3, 0, -2, -1]
    assert [item.cycle - item.y for item in verdicts] == [7, 5, 8, 8]
    assert [item.free for item in verdicts] == [5, 4, 5, 5]
    assert [item.region for item in verdicts] == ["reserve", "drop", "reserve", "reserve"]
    assert [item.over_five for item in verdicts] == [False, True, True, True]
    assert [item.over_turned for item in verdicts] == [False, False, False, True]
    assert all(item.use == 10 and item.uncapped == "reserve" for item in verdicts)


# REVIEW FINDING R20

def r20_bench():
    """G = 64 a class, H = 40 in lossless classes 6 and 7, alpha 8, P = 2,400.
    Classes 0 to 3 take 64 reserve and 580 pool cells each, 2,320 pool cells
    in all, and P is then lowered to 2,000, so F = -320."""
    bench = start(base_config(G=[64] * CLASSES, H={6: 40, 7: 40}, lossless={6: True, 7: True},
                              alpha_shift=[3] * CLASSES, P=2400, cap={4: 3, 6: 3}))
    for number in range(4 * 644):
        bench.send(bench.cycle % PLANES, number % SOURCES, number % 4)
        bench.step()
    bench.run_until(lambda out: bench.pending_arrivals() == 0, 10)
    core = bench.core
    assert core.p[:4] == [580] * 4 and core.pool == 2320

    bench.step(writes=[write("P", 2000)])
    bench.run(SPAN)
    assert core.cfg.P == 2000 and core.pool == 2320
    return bench


def test_r20_lossy_class_keeps_its_reserve_with_pool_above_p():
    """Empty lossy class 4 with k = 3: L = 64 + 8 max(-320, 0) = 64, so
    source 9 takes 8 reserve cells and is dropped at u = 8 with the reserve
    open. Source 10 still takes the reserve."""
    bench = r20_bench()
    assert hold_cells(bench, 9, 4, 9) == ["reserve"] * 8 + ["drop"]
    assert [item.share for item in bench.verdicts[-9:]] == [64] * 9
    assert all(item.free == -320 for item in bench.verdicts[-9:])
    assert hold_cells(bench, 10, 4, 1) == ["reserve"]
    assert bench.core.g[4] == 9


def test_r20_lossless_class_not_paused_by_its_cap():
    """Empty lossless class 6 with k = 3 and F = -320: source 9 takes 8
    reserve cells and XOFF of class 6 stays clear. Its ninth cell is over the
    cap of 64 / 8 and takes headroom, which sets XOFF."""
    bench = r20_bench()
    assert hold_cells(bench, 9, 6, 8) == ["reserve"] * 8
    assert not any(xoff_bit(out, 6) for out in bench.outs)
    assert hold_cells(bench, 9, 6, 1) == ["headroom"]
    assert xoff_bit(bench.outs[-1], 6)
    assert counter(bench.outs[-1].counters, "lossless_loss") == 0


# REVIEW FINDINGS R22 AND R23

def race(cap, reserve, lead):
    """Source 9 holds 50 cells of lossy class 2 with F = 0 and the line
    stalled. The line opens, and one source 9 class 2 arrival is presented
    lead cycles before the first departure (found by a run without it).
    Returns the bench, the departure cycle and the arrival's verdict."""
    def setup():
        bench = start(base_config(G={2: reserve}, cap={2: cap}))
        bench.watch = (9, 2)
        assert hold_cells(bench, 9, 2, 50) == ["reserve"] * 50
        released(bench, 9, 2, 50)
        return bench

    dry = setup()
    opened = dry.cycle + 4
    while not dry.departures():
        dry.step(line_ready=dry.cycle >= opened)
        assert dry.cycle < opened + 40
    departed = dry.departures()[0][0]
    bench = setup()
    while bench.cycle < departed - lead:
        bench.step(line_ready=bench.cycle >= opened)
    seq = bench.send(1, 9, 2)
    while bench.cycle < departed + 3:
        bench.step(line_ready=bench.cycle >= opened)
    assert bench.departures()[0][0] == departed
    assert bench.departures()[0][1].source == 9
    return bench, departed, bench.verdict(9, 2, seq)


@pytest.mark.parametrize("cap, reserve", [(0, 50), (1, 100)])
def test_r22_departure_in_the_deciding_cycle_is_seen(cap, reserve):
    """R22 with k = 0 and G = 50, and with k = 1 and G = 100 where the
    reserve stays open. The departure that the queues make in cycle d is
    applied in d + 1. An arrival decided in d still sees u = 50 and fails
    its cap, and one decided in d + 1 sees u = 49 and takes the reserve."""
    for lead, cycle, use, region in [(1, 0, 50, "drop"), (0, 1, 49, "reserve"),
                                     (-1, 2, 49, "reserve")]:
        bench, departed, verdict = race(cap, reserve, lead)
        assert (verdict.cycle - departed, verdict.use, verdict.region) == (cycle, use, region)
        assert verdict.over == (use == 50)


def test_r23_admission_and_departure_in_one_cycle_keep_the_count():
    """An admission of source 9 class 2 decided in the cycle d + 1 that
    applies a departure of source 9 class 2 leaves u at 50 in every cycle.
    With the arrival decided in d and dropped, u falls to 49 in d + 1. The
    line then drains the class and every count ends at zero, never below."""
    bench, departed, verdict = race(0, 50, 0)
    assert verdict.cycle == departed + 1 and verdict.region == "reserve"
    assert watched(bench, departed - 1, departed + 3) == [50] * 4

    bench, departed, verdict = race(0, 50, 1)
    assert verdict.cycle == departed and verdict.region == "drop"
    assert watched(bench, departed - 1, departed + 3) == [50, 50, 49, 49]

    bench.run_until(lambda out: not bench.live, 1000)
    bench.run(20)
    assert watched(bench, bench.cycle - 20, bench.cycle) == [0] * 20
    assert all(count == 0 for row in bench.core.u for count in row)
    assert min(bench.watched.values()) == 0


def test_reset_starts_every_count_at_zero():
    """A core reset in mid-traffic is a new Core: every count reads zero,
    and source 9, over its cap of 50 cells before the reset, takes the
    reserve again."""
    first = start(base_config(G={2: 50}, cap={2: 0}))
    assert hold_cells(first, 9, 2, 51) == ["reserve"] * 50 + ["drop"]
    assert first.core.u[9][2] == 50

    assert all(count == 0 for row in Core(first.cfg).u for count in row)
    second = start(first.cfg)
    assert all(count == 0 for row in second.core.u for count in row)
    assert hold_cells(second, 9, 2, 1) == ["reserve"]
    assert (second.core.u[9][2], first.core.u[9][2]) == (1, 50)


# OVER THE CAP

def changed(before, after):
    found = {}
    for name, value in after.items():
        if isinstance(value, list):
            for index, item in enumerate(value):
                if item != before[name][index]:
                    found[f"{name}[{index}]"] = item - before[name][index]
        elif value != before[name]:
            found[name] = value - before[name]
    return found


def last_drop(cfg, source, cls, regions):
    """Counter moves of the arrival that follows the given regions, and the bench."""
    bench = start(cfg)
    assert hold_cells(bench, source, cls, len(regions)) == regions
    before = bench.outs[-1].counters
    assert hold_cells(bench, source, cls, 1) == ["drop"]
    return changed(before, bench.outs[-1].counters), bench


def test_lossy_over_cap_dropped_and_counted_as_any_drop():
    """Lossy class 1, k = 2, G = 40, P = 0, so L = 40 and source 5 passes
    with u up to 9. Its eleventh cell is dropped with the reserve open. Its
    counters move exactly as for a drop at a full reserve of 10 without a
    cap: drop, drop_class[1] and drop_source[5] by one, and the window mark
    of the hole it leaves. No class counter, count or XOFF bit moves."""
    moved, bench = last_drop(base_config(G={1: 40}, cap={1: 2}), 5, 1, ["reserve"] * 10)
    plain, _ = last_drop(base_config(G={1: 10}), 5, 1, ["reserve"] * 10)
    assert moved == plain
    assert {"drop": 1, "drop_class[1]": 1, "drop_source[5]": 1}.items() <= moved.items()
    assert "lossless_loss" not in moved

    verdict = bench.verdicts[-1]
    assert verdict.over and verdict.uncapped == "reserve"
    core = bench.core
    assert (core.g[1], core.p[1], core.h[1], core.u[5][1]) == (10, 0, 0, 10)
    assert not any(out.xoff for out in bench.outs)


def test_lossless_over_cap_takes_headroom_then_drops_as_loss():
    """Lossless class 5, k = 2, G = 40, H = 3, P = 0. Source 5 holds 10
    reserve cells with XOFF clear. Its next three arrivals are over the cap
    and take headroom with the reserve open, and XOFF of class 5 is set at
    the end of the first one's cycle. The fourth finds the headroom full and
    is dropped as a lossless loss, its counters moving as for a drop at full
    headroom without a cap. Source 6 of the same class still takes the
    reserve."""
    cfg = base_config(G={5: 40}, H={5: 3}, lossless={5: True}, cap={5: 2})
    moved, bench = last_drop(cfg, 5, 5, ["reserve"] * 10 + ["headroom"] * 3)
    plain, _ = last_drop(base_config(G={5: 10}, H={5: 3}, lossless={5: True}), 5, 5,
                         ["reserve"] * 10 + ["headroom"] * 3)
    assert moved == plain
    assert {"drop": 1, "drop_class[5]": 1, "drop_source[5]": 1,
            "lossless_loss": 1}.items() <= moved.items()

    taken = bench.verdicts[-4].cycle
    assert [item.over for item in bench.verdicts[-5:]] == [False] + [True] * 4
    assert all(item.uncapped == "reserve" for item in bench.verdicts[-4:-1])
    assert [xoff_bit(out, 5) for out in bench.outs] == [
        int(out.cycle >= taken) for out in bench.outs]
    assert (bench.core.g[5], bench.core.h[5]) == (10, 3)
    assert hold_cells(bench, 6, 5, 1) == ["reserve"]
    assert xoff_bit(bench.outs[-1], 5)


# CAP SETTINGS IN THE HOLD

def around_hold(bench, source, cls, writes):
    """Four arrivals of the source: decided in w and w + 1, with the writes
    in w, a multiple of four, and after the hold of w + 2 to w + 9 in w + 10
    on plane 3 and w + 11 on plane 0. Returns w and the four verdicts."""
    bench.idle_to(PLANES - 1)
    seqs = [bench.send(0, source, cls)]
    bench.step()
    written = bench.cycle
    seqs.append(bench.send(1, source, cls))
    bench.step(writes=writes)
    while bench.cycle < written + SPAN - 2:
        bench.step()
    seqs += [bench.send(3, source, cls), bench.send(0, source, cls)]
    bench.run(5)

    assert [seen.hold for seen in bench.core.seen[written:written + SPAN + 2]] == (
        [0, 0] + list(range(1, HOLD_CYCLES + 1)) + [0, 0])
    verdicts = [bench.verdict(source, cls, seq) for seq in seqs]
    assert [(item.cycle - written, item.plane) for item in verdicts] == [
        (0, 0), (1, 1), (SPAN, 3), (SPAN + 1, 0)]
    return written, verdicts


@pytest.mark.parametrize("before, after, held", [
    (OFF, 2, 12),          # turned on below the source's use
    (1, 3, 6),             # lowered: 2 x 6 < 40, 8 x 6 >= 40
    (3, 1, 5),             # raised: 8 x 5 >= 40, 2 x 5 < 40
    (3, OFF, 5),           # turned off
])
def test_cap_write_applies_in_hold_cycle_2(before, after, held):
    """Lossy class 1, G = 40, P = 0, source 5 holding `held` cells. The cap
    is written in cycle w and taken at the end of hold cycle 2, w + 3.
    Source 5 arrivals decided in w and w + 1 are judged with the old
    setting. The first decision after the hold, in w + 10 on plane 3, reads
    the end of hold cycle 1, w + 2, and is still judged with the old
    setting. The next, in w + 11 on plane 0, reads w + 3 and is judged with
    the new one."""
    bench = start(base_config(G={1: 40}, cap={1: before}))
    hold_cells(bench, 5, 1, held)
    assert bench.core.u[5][1] == held

    written, verdicts = around_hold(bench, 5, 1, [write("cap", after, cls=1)])
    assert [item.y - written for item in verdicts] == [-5, -4, 2, 3]
    assert [item.cap for item in verdicts] == [before] * 3 + [after]
    old = "drop" if before != OFF and 2 ** before * held >= 40 else "reserve"
    new = "reserve" if old == "drop" else "drop"
    assert [item.region for item in verdicts] == [old] * 3 + [new]
    assert verdicts[2].over_settings_now != verdicts[2].over


@pytest.mark.parametrize("hold_cycle, applied", [(1, 10), (2, 10), (3, 20)])
def test_cap_write_during_another_hold(hold_cycle, applied):
    """Lossy class 1, G = 40, P = 0, source 5 holding 12 cells with the cap
    off. A write of G2 in cycle w, a multiple of four, holds w + 2 to w + 9,
    and k = 2 is written in hold cycle 1, 2 or 3. Source 5 arrivals on
    planes 1, 2 and 3 presented in w + 8 are decided from w + 10. Written in
    hold cycle 1 or 2, the cap is in the register in hold cycle 2 and every
    one is dropped. A trace shows a class setting write in the cycle its
    value reaches admission, so a write in hold cycle 2 is taken in that
    hold. Written in hold cycle 3, it requests a hold of its own from
    w + 12 and is taken at the end of w + 13. The arrivals decided in w + 10
    and w + 11 take the reserve, and so does the plane 1 arrival decided
    after the second hold in w + 20, because it reads the end of w + 12. A
    fourth arrival decided later is dropped in every case."""
    bench = start(base_config(G={1: 40, 2: 8}))
    hold_cells(bench, 5, 1, 12)
    bench.idle_to(0)
    written = bench.cycle
    for offset in range(HOLD_DELAY + hold_cycle + 1):
        writes = [write("G", 0, cls=2)] if offset == 0 else []
        if offset == HOLD_DELAY + hold_cycle - 1:
            writes = [write("cap", 2, cls=1)]
        bench.step(writes=writes)
    while bench.cycle < written + SPAN - 2:
        bench.step()
    seqs = [bench.send(plane, 5, 1) for plane in (1, 2, 3)]
    bench.run(2 * SPAN)
    seqs.append(bench.send(2, 5, 1))
    bench.decide(2)

    verdicts = sorted(bench.verdict(5, 1, seq) for seq in seqs)
    decided = [(item.cycle - written, item.plane, item.y - written) for item in verdicts[:3]]
    regions = [item.region for item in verdicts]
    if applied == 10:
        assert decided == [(10, 2, 5), (11, 3, 6), (12, 1, 4)]
        assert regions == ["drop"] * 4
    else:
        assert decided == [(10, 2, 5), (11, 3, 6), (20, 1, 12)]
        assert regions == ["reserve"] * 3 + ["drop"]
    assert verdicts[-1].cap == 2
    assert [bench.core.seen[written + offset].hold for offset in range(2, 22)] == (
        list(range(1, 9)) + [0, 0] + (list(range(1, 9)) if applied == 20 else [0] * 8) + [0, 0])


def test_cap_off_written_again_requests_no_hold():
    """Class 1 with the cap off and source 5 holding 12 cells. Writing off
    to the cap again requests no hold, and the arrivals presented from the
    write on are decided in consecutive cycles and take the reserve. The
    model has a single setting for off, so a shift written while the cap is
    off reaches it as this write."""
    bench = start(base_config(G={1: 40}))
    hold_cells(bench, 5, 1, 12)
    written = bench.cycle
    seqs = [bench.send(plane, 5, 1) for plane in range(3)]
    bench.step(writes=[write("cap", OFF, cls=1)])
    bench.run(SPAN)

    assert not any(seen.hold for seen in bench.core.seen[written:])
    verdicts = sorted(bench.verdict(5, 1, seq) for seq in seqs)
    assert [item.cycle - written for item in verdicts] == [1, 2, 3]
    assert [item.region for item in verdicts] == ["reserve"] * 3
    assert bench.cap_changes == 0


def test_pool_factor_reaches_the_cap_in_the_hold():
    """Class 1 with k = 3, G = 16 and P = 100 with the pool empty: a = 0
    gives L = 116, and source 5 passes at u = 10 (80 < 116). a = -7 written
    in cycle w gives L = 16 + 100/128 from the end of w + 3. The arrivals
    decided in w, w + 1 and w + 10, the last reading w + 2, still pass, and
    the one decided in w + 11 is dropped."""
    bench = start(base_config(G={1: 16}, P=100, cap={1: 3}))
    assert hold_cells(bench, 5, 1, 10) == ["reserve"] * 10

    written, verdicts = around_hold(bench, 5, 1, [write("alpha_shift", -7, cls=1)])
    assert [item.y - written for item in verdicts] == [-5, -4, 2, 3]
    assert [item.alpha for item in verdicts] == [0] * 3 + [-7]
    assert [item.share for item in verdicts] == [116] * 3 + [16 + Fraction(100, 128)]
    assert [item.region for item in verdicts] == ["reserve"] * 3 + ["drop"]
    assert verdicts[2].over_settings_now and not verdicts[2].over


def test_reserve_rise_reaches_the_cap_in_the_hold():
    """Lossy class 1 with k = 0, G = 20 and P = 0, source 5 holding 20
    reserve cells, so L = 20 and its arrivals are dropped. G1 = 40 written
    in cycle w is a rise and is applied at the end of hold cycle 5, w + 6.
    The arrivals decided in w, w + 1, w + 10 and w + 11 read G = 20 and are
    dropped, although the last two are decided with G = 40 in force. A fifth
    decided later reads G = 40 and takes the reserve."""
    bench = start(base_config(G={1: 20}, cap={1: 0}))
    assert hold_cells(bench, 5, 1, 20) == ["reserve"] * 20

    written, verdicts = around_hold(bench, 5, 1, [write("G", 40, cls=1)])
    bench.send(1, 5, 1)
    bench.decide(1)
    verdicts.append(bench.verdicts[-1])
    assert [item.share for item in verdicts] == [20] * 4 + [40]
    assert [item.region for item in verdicts] == ["drop"] * 4 + ["reserve"]
    assert verdicts[-1].y - written >= HOLD_DELAY + HOLD_RISE_CYCLE - 1
    assert [item.over_settings_now for item in verdicts[2:]] == [False] * 3
    assert bench.core.cfg.G[1] == 40 and bench.core.g[1] == 21


def test_lowered_cap_holds_the_source_until_it_drains():
    """Class 1 (G = 40, P = 0) with k = 1, source 5 holding 12 cells. k = 3
    is written, which allows u up to 4. The line then opens and source 5
    offers a cell every five cycles: each is dropped while u >= 5 and the
    first admission comes at u = 4. Every held cell leaves on the line and
    none is discarded."""
    bench = start(base_config(G={1: 40}, cap={1: 1}))
    assert hold_cells(bench, 5, 1, 12) == ["reserve"] * 12
    held = {pointer for pointer, item in bench.live.items()}
    bench.step(writes=[write("cap", 3, cls=1)])
    bench.run(SPAN)
    assert bench.core.u[5][1] == 12
    released(bench, 5, 1, 12)

    bench.line_ready = True
    opened = bench.cycle
    first = len(bench.verdicts)
    while not bench.verdicts[first:] or bench.verdicts[-1].region == "drop":
        bench.send(0, 5, 1)
        bench.run(5)
        assert bench.cycle < opened + 200
    verdicts = bench.verdicts[first:]
    assert all(item.use >= 5 and item.over for item in verdicts[:-1])
    assert verdicts[-1].use == 4 and not verdicts[-1].over
    assert len(verdicts) > 5

    bench.run_until(lambda out: not held & set(bench.live), 400)
    gone = {departure.pointer: departure.kind for _, departure in bench.departures()}
    assert all(gone[pointer] == "line" for pointer in held)
    assert bench.core.h[1] == 0 and bench.core.p[1] == 0


# EVERY WAY A CELL LEAVES

def test_every_departure_lowers_the_count():
    """Source 3 of lossy class 1 (G = 1,000, k = 7, line stalled) learns
    start number 99, then sends 102 behind a gap, 102 again (a duplicate),
    90 (late) and 300 (beyond the window). Each discarded cell leaves
    u[3][1] in the cycle after the discard queue lets it go. Then 100 and
    101 close the gap, the line opens, and each line departure lowers the
    count the same way until it is zero."""
    bench = start(base_config(G={1: 1000}, cap={1: 7}, gap_timeout_us=4))
    bench.watch = (3, 1)
    learn(bench, 3, 1, 99)
    for seq in (102, 102, 90, 300):
        bench.send(0, 3, 1, seq)
        bench.decide(0)
    bench.run(30)
    for seq in (100, 101):
        bench.send(0, 3, 1, seq)
        bench.decide(0)
    bench.run(20)
    bench.line_ready = True
    bench.run_until(lambda out: not bench.live, 400)
    bench.run(2)

    reasons = {discard.pointer: discard.reason for out in bench.outs for discard in out.discards}
    assert sorted(reasons.values()) == ["duplicate", "late", "overrun"]
    kinds = []
    for cycle, departure in bench.departures():
        assert bench.watched[cycle] == bench.watched[cycle - 1]
        assert bench.watched[cycle + 1] == bench.watched[cycle] - 1
        kinds.append(reasons.get(departure.pointer, departure.kind))
    assert sorted(kinds) == ["duplicate", "late", "line", "line", "line", "line", "overrun"]
    assert bench.watched[bench.cycle - 1] == 0


# RANDOM TRAFFIC WITH CAPS

RANDOM_SEEDS = range(24)
RANDOM_CYCLES = 1500
WRITE_SPACING = 150
CAP_CHOICES = (OFF, 0, 1, 2, 3, 4, 7)


def random_cap_run(seed):
    """Random settings, a heavy source and light ones in every class, and
    a write every 150 cycles of a cap, a pool factor or P, sometimes below
    the pool use. In odd seeds the decision after each hold that reads the
    end of hold cycle 1 is made on purpose: planes w + 1 to w + 3 of a write
    in cycle w take no new arrival from w - 8 on, and plane w + 3 presents
    a cell of the written class in w + 9, which is decided in w + 10."""
    rng = random.Random(seed)
    lossless = [rng.random() < 0.4 for _ in range(CLASSES)]
    cfg = base_config(
        P=rng.randint(20, 200),
        G=[rng.choice((0, 2, 8, 24)) for _ in range(CLASSES)],
        H=[rng.choice((4, 12)) if lossless[cls] else 0 for cls in range(CLASSES)],
        alpha_shift=[rng.randint(-7, 3) for _ in range(CLASSES)], lossless=lossless,
        strict=[rng.random() < 0.2 for _ in range(CLASSES)],
        cap=[rng.choice(CAP_CHOICES) for _ in range(CLASSES)])
    bench = CapBench(cfg)
    sources = [rng.sample(range(SOURCES), 4) for _ in range(CLASSES)]
    mix = [rng.randint(1, 6) for _ in range(CLASSES)]
    rate = rng.uniform(0.1, 0.6)
    line = rng.uniform(0.3, 1.0)
    written = WRITE_SPACING - 1
    written_cls = rng.choices(range(CLASSES), weights=mix)[0]
    for cycle in range(RANDOM_CYCLES):
        if cycle - written == SPAN:
            written += WRITE_SPACING
            written_cls = rng.choices(range(CLASSES), weights=mix)[0]
        quiet = seed % 2 and -LONGEST <= cycle - written < SPAN
        turn = (written + 3) % PLANES
        for plane in range(PLANES):
            if quiet and (plane - written) % PLANES:
                continue
            if not bench.queues[plane] and rng.random() < rate:
                cls = rng.choices(range(CLASSES), weights=mix)[0]
                bench.send(plane, rng.choices(sources[cls], weights=(8, 2, 1, 1))[0], cls)
        if quiet and cycle - written == SPAN - 1:
            bench.send(turn, sources[written_cls][0], written_cls)

        writes = []
        if cycle == written:
            roll = rng.random()
            if roll < 0.5:
                writes = [write("cap", rng.choice(CAP_CHOICES), cls=written_cls)]
            elif roll < 0.75:
                writes = [write("alpha_shift", rng.randint(-7, 3), cls=written_cls)]
            else:
                writes = [write("P", max(0, bench.core.pool + rng.randint(-30, 30)))]
        bench.step(line_ready=rng.random() < line, writes=writes)
    return bench


@pytest.fixture(scope="module")
def random_cap_runs():
    return [random_cap_run(seed) for seed in RANDOM_SEEDS]


def test_random_caps_follow_the_rule(random_cap_runs):
    """Every decision of the random runs is the cap rule's, with u counted
    here from the cells held, and every count equals the cells held in every
    cycle (both checked by the bench). The runs reach the cases that matter:
    lossy and lossless arrivals refused by the cap where the class would
    take them, a lossless arrival over its cap with full headroom, arrivals
    that pass only through the max with F < 0, the exact boundary
    2^k u = L, decisions that would turn with the share of the deciding
    cycle, with the share of five cycles back on every plane, with the turn
    of the next plane or with the class settings of the deciding cycle,
    admissions in the cycle of a departure of their own source and class,
    and cap settings changed by writes."""
    seen = dict.fromkeys(("lossy refused", "lossless refused", "headroom full", "max kept",
                          "at the boundary", "against now", "against five",
                          "against the next turn", "against settings now", "merged",
                          "cap changed"), 0)
    for bench in random_cap_runs:
        for item in bench.verdicts:
            if item.cap == OFF:
                continue
            refused = item.over and item.uncapped in ("reserve", "pool")
            seen["lossy refused"] += refused and item.region == "drop" and not item.lossless
            seen["lossless refused"] += refused and item.region == "headroom"
            seen["headroom full"] += item.over and item.region == "drop" and item.lossless
            unclamped = item.share + Fraction(2) ** item.alpha * min(item.free, 0)
            seen["max kept"] += (item.free < 0 and not item.over
                                 and 2 ** item.cap * item.use >= unclamped)
            seen["at the boundary"] += 2 ** item.cap * item.use == item.share
            seen["against now"] += item.over != item.over_now
            seen["against five"] += item.over != item.over_five
            seen["against the next turn"] += item.over != item.over_turned
            seen["against settings now"] += item.over != item.over_settings_now
        seen["merged"] += bench.merged
        seen["cap changed"] += bench.cap_changes
    assert min(seen.values()) >= 10, seen


def test_caps_replay_from_a_trace(random_cap_runs):
    """Two random runs written as traces, the caps on a config cap line and
    their writes as w=capC:V tokens, replay through run_trace.py to the
    decisions and XOFF levels that the bench saw in every cycle."""
    BUILD.mkdir(parents=True, exist_ok=True)
    for seed in (0, 1):
        bench = random_cap_runs[seed]
        assert any(name.startswith("cap") for cin in bench.inputs for name, _ in cin.writes)
        trace = BUILD / f"caps_{seed}.trace"
        result = BUILD / f"caps_{seed}.result"
        trace.write_text(trace_text(bench.cfg, bench.inputs))
        done = subprocess.run([sys.executable, str(MODEL / "run_trace.py"), str(trace),
                               "--write", str(result)], capture_output=True, text=True,
                              timeout=120)
        assert done.returncode == 0, done.stderr

        replayed = {}
        for line in result.read_text().splitlines()[3:]:
            words = line.split()
            if words[0].isdigit():
                replayed[int(words[0])] = [word for word in words[1:]
                                           if word[0] == "d" and word[1].isdigit()
                                           or word.startswith("xoff=")]
        for out in bench.outs:
            tokens = []
            for plane, decision in enumerate(out.decisions):
                if decision is not None:
                    region = decision.region
                    if region in ADMITTED:
                        region = f"{region}.{decision.pointer}"
                    tokens.append(f"d{plane}={region}")
            if out.cycle == 0 or out.xoff != bench.outs[out.cycle - 1].xoff:
                tokens.append(f"xoff={out.xoff:02x}")
            assert replayed.get(out.cycle, []) == tokens, f"seed {seed} cycle {out.cycle}"
