from collections import deque
from typing import NamedTuple

from fic_model import Arrival, Config, Core, CycleIn
from fic_model.core import HOLD_CYCLES

PLANES = 4
CLASSES = 8
SOURCES = 32
MEMORY = 3072
ADMITTED = ("reserve", "pool", "headroom")
LIST_FIELDS = ("G", "H", "alpha_shift", "lossless", "strict", "quantum", "cap")
HOLD_DELAY = 2          # a hold requested in cycle t has hold cycle 1 in t + 2


# CONFIGURATION

def base_config(**fields):
    """Every class lossy and weighted, no reserve, pool or headroom.

    List fields may be given whole or as a dict of class -> value laid over
    the base list.
    """
    cfg = Config.default()
    cfg.G = [0] * CLASSES
    cfg.H = [0] * CLASSES
    cfg.alpha_shift = [0] * CLASSES
    cfg.lossless = [False] * CLASSES
    cfg.strict = [False] * CLASSES
    cfg.quantum = [1] * CLASSES
    cfg.P = 0
    cfg.hyst = 8
    cfg.gap_timeout_us = 4
    cfg.plane_down_timeout_us = 3
    for name, value in fields.items():
        if name in LIST_FIELDS and isinstance(value, dict):
            merged = list(getattr(cfg, name))
            for cls, item in value.items():
                merged[cls] = item
            value = merged
        setattr(cfg, name, value)
    return cfg


def field_name(field, cls=None):
    return field if cls is None else f"{field}{cls}"


def write(field, value, cls=None):
    """One register write in the form CycleIn.writes takes."""
    return (field_name(field, cls), value)


def hold_span(request):
    """Cycles of the hold requested in cycle request."""
    first = request + HOLD_DELAY
    return range(first, first + HOLD_CYCLES)


# NAMES

def context(source, cls):
    return cls * SOURCES + source


def bank(pointer):
    return pointer >> 9


def arrival(source, cls, seq):
    return Arrival(source=source, cls=cls, seq=seq & 0xFFFF)


def counter(counters, name, index=None):
    value = counters[name]
    return value if index is None else value[index]


def drops_by_class(counters, cls):
    return counter(counters, "drop_class", cls)


def drops_by_source(counters, source):
    return counter(counters, "drop_source", source)


def xoff_bit(out, cls):
    return (out.xoff >> cls) & 1


# BENCH

class Bench:
    """Drives one Core, re-presents waiting arrivals and checks the rules
    that hold in every cycle."""

    check_pick = True                   # the self-checks turn it off to test a test alone

    def __init__(self, cfg=None, spacing=0):
        self.cfg = cfg if cfg is not None else base_config()
        self.core = Core(self.cfg)
        self.queues = [deque() for _ in range(PLANES)]
        self.spacing = spacing          # cycles from a decision to the next presentation
        self.ready = [0] * PLANES
        self.line_ready = True
        self.plane_up = [True] * PLANES
        self.outs = []
        self.live = {}
        self.decided = []
        self.last_line = None
        self.next_seq = {}
        self.inputs = []
        self.states = deque([use_of(self.core)], maxlen=2)
        self.reserve = list(self.core.cfg.G)
        self.departure_region = None
        self.in_flight = None           # plane picked in the last cycle for the next one
        self.picks = []                 # plane picked in each cycle, None if none
        self.first_presented = [None] * PLANES
        self.held = [0] * PLANES        # hold cycles met by the arrival at the head
        self.target_waits = [0] * PLANES
        self.waits = []                 # (cycle, plane, first presented, hold cycles, target waits)

    @property
    def cycle(self):
        """Number of the cycle the next step will run."""
        return len(self.outs)

    def send(self, plane, source, cls, seq=None):
        ctx = context(source, cls)
        if seq is None:
            seq = self.next_seq.get(ctx, 0)
        self.next_seq[ctx] = (seq + 1) & 0xFFFF
        self.queues[plane].append(arrival(source, cls, seq))
        return seq & 0xFFFF

    def step(self, arrivals=None, writes=(), line_ready=None, plane_up=None):
        if arrivals:
            items = arrivals.items() if isinstance(arrivals, dict) else enumerate(arrivals)
            for plane, item in items:
                if item is not None:
                    self.queues[plane].append(item)
        if line_ready is not None:
            self.line_ready = line_ready
        if plane_up is not None:
            self.plane_up = list(plane_up)

        presented = [queue[0] if queue and self.cycle >= self.ready[plane] else None
                     for plane, queue in enumerate(self.queues)]
        cin = CycleIn(arrivals=list(presented), line_ready=self.line_ready,
                      plane_up=list(self.plane_up), writes=list(writes))
        self.inputs.append(cin)
        out = self.core.step(cin)
        self._check(presented, out)
        if self.check_pick:
            self._check_pick(presented, out)
        else:
            self.in_flight = pick(out.cycle % PLANES, presented, self.in_flight)
            self.picks.append(self.in_flight)

        for plane, item in enumerate(presented):
            if item is None:
                continue
            if self.first_presented[plane] is None:
                self.first_presented[plane] = out.cycle
            region = out.decisions[plane].region
            if region == "hold":
                self.held[plane] += 1
            if region not in ("wait", "hold"):
                assert not self.check_pick or out.cycle > self.first_presented[plane], \
                    f"cycle {out.cycle}: plane {plane} decided in the cycle of its first presentation"
                self.queues[plane].popleft()
                self.ready[plane] = out.cycle + self.spacing
                self.decided.append((out.cycle, plane, item, out.decisions[plane]))
                self.waits.append((out.cycle, plane, self.first_presented[plane],
                                   self.held[plane], self.target_waits[plane]))
                self.first_presented[plane] = None
                self.held[plane] = 0
                self.target_waits[plane] = 0
        self.outs.append(out)
        return out

    def run(self, cycles, **inputs):
        out = None
        for _ in range(cycles):
            out = self.step(**inputs)
        return out

    def run_until(self, predicate, limit, **inputs):
        """Step until predicate(out) holds; fail after limit cycles."""
        for _ in range(limit):
            out = self.step(**inputs)
            if predicate(out):
                return out
        raise AssertionError(f"condition not met within {limit} cycles (cycle {self.cycle})")

    def decide(self, plane, limit=40, **inputs):
        """Step until the arrival at the head of the plane's queue is decided."""
        count = len(self.decided)
        for _ in range(limit):
            out = self.step(**inputs)
            if any(entry[1] == plane for entry in self.decided[count:]):
                return out
        raise AssertionError(f"plane {plane} not decided within {limit} cycles")

    def idle_to(self, pointer, **inputs):
        """Step idle cycles until the next cycle has the given priority pointer."""
        while self.cycle < 1 or self.cycle % PLANES != pointer:
            self.step(**inputs)

    def applied(self):
        """The departure that the last cycle stepped applied, made in the cycle before it."""
        return self.outs[-2].departure if len(self.outs) > 1 else None

    def capped(self, cls):
        """Whether admission applies a fairness cap to the class. The cap bench
        follows the settings through the holds."""
        return False

    def pending_arrivals(self):
        return sum(len(queue) for queue in self.queues)

    # views of the record

    def releases(self, ctx=None, holes=False):
        found = []
        for out in self.outs:
            for release in out.releases:
                if (ctx is None or release.context == ctx) and (holes or not release.hole):
                    found.append((out.cycle, release))
        return found

    def released_seqs(self, ctx):
        return [release.seq for _, release in self.releases(ctx)]

    def departures(self, kind=None):
        return [(out.cycle, out.departure) for out in self.outs
                if out.departure is not None and (kind is None or out.departure.kind == kind)]

    def decision_of(self, source, cls, seq):
        for cycle, plane, item, decision in self.decided:
            if item.source == source and item.cls == cls and item.seq == seq:
                return cycle, decision
        raise KeyError((source, cls, seq))

    # rules of every cycle

    def _check_pick(self, presented, out):
        """Only the plane picked in the cycle before is decided, and only its
        wait for a target counts. The pick of this cycle is formed here from
        the pointer and the presented arrivals alone."""
        picked = self.in_flight
        regions = [None if decision is None else decision.region for decision in out.decisions]
        before = counter(self.outs[-1].counters, "wait") if self.outs else 0
        waited = counter(out.counters, "wait") - before
        hold = "hold" in regions
        if hold:
            assert all(region in (None, "hold") for region in regions), f"cycle {out.cycle}: {regions}"
            assert waited == 0, f"cycle {out.cycle}: a wait counted in a hold"
        else:
            for plane, region in enumerate(regions):
                if region is not None and plane != picked:
                    assert region == "wait", \
                        f"cycle {out.cycle}: plane {plane} decided, plane {picked} was picked"
            target_wait = picked is not None and regions[picked] == "wait"
            assert waited == target_wait, f"cycle {out.cycle}: wait counter moved by {waited}"
            if target_wait:
                self.target_waits[picked] += 1
        if picked is not None:
            assert presented[picked] is not None, f"cycle {out.cycle}: plane {picked} withdrawn"

        self.in_flight = pick(out.cycle % PLANES, presented, picked)
        self.picks.append(self.in_flight)

    def _check(self, presented, out):
        assert out.cycle == len(self.outs)
        core = self.core
        banks_used = set()
        for plane in range(PLANES):
            decision = out.decisions[plane]
            assert (decision is None) == (presented[plane] is None), f"plane {plane} decision"
            if decision is None:
                continue
            assert decision.region in ADMITTED + ("drop", "wait", "hold")
            if decision.region in ADMITTED:
                pointer = decision.pointer
                assert 0 <= pointer < MEMORY, f"pointer {pointer}"
                assert pointer not in self.live, f"pointer {pointer} handed out twice"
                assert bank(pointer) not in banks_used, f"two writes to bank {bank(pointer)}"
                banks_used.add(bank(pointer))
                self.live[pointer] = presented[plane]

        departure = out.departure
        if departure is not None:
            assert departure.kind in ("line", "discard")
            assert departure.pointer in self.live, f"departure of free pointer {departure.pointer}"
            del self.live[departure.pointer]
            if departure.kind == "line":
                assert self.line_ready, "line departure while line_ready is false"
                if self.last_line is not None:
                    assert out.cycle - self.last_line >= 9, "line departures closer than nine cycles"
                self.last_line = out.cycle

        for release in out.releases:
            if not release.hole:
                assert release.pointer in self.live, f"release of free pointer {release.pointer}"

        # the departure of this cycle leaves the counters in the next one
        occupancy = sum(core.g) + sum(core.p) + sum(core.h)
        held = len(self.live) + (departure is not None)
        assert occupancy == held, f"class counters {occupancy}, cells held {held}"
        assert core.pool == sum(core.p)
        self._check_regions(presented, out)
        for cls in range(CLASSES):
            lossy = not (self.cfg.lossless[cls] or core.cfg.lossless[cls]
                         or core.applied_lossless[cls])
            if lossy:
                assert not xoff_bit(out, cls), f"XOFF on lossy class {cls}"

    def _check_regions(self, presented, out):
        """Counter moves of every class against the cycle's decisions and the
        departure applied in it, which is the one made in the cycle before."""
        core = self.core
        before = self.states[-1]
        admitted = {}
        for plane, decision in enumerate(out.decisions):
            if decision is not None and decision.region in ADMITTED:
                admitted.setdefault(presented[plane].cls, []).append(decision.region)
        departure = out.departure
        applied = self.departure_region
        if not admitted and departure is None and applied is None and core.cfg.G == self.reserve:
            assert (core.g, core.p, core.h) == before, "counters moved without a decision"
            self.states.append(before)
            return
        after = use_of(core)

        # headroom first, then pool, then reserve, judged in the cycle it is
        # made on the counters at its start with the applied departure taken
        if departure is not None:
            basis = before if applied is None else take(before, *applied)
            cls = departure.cls
            region = ("headroom" if basis[2][cls] >= 1 else
                      "pool" if basis[1][cls] >= 1 else "reserve")
            self.departure_region = (cls, region)
        else:
            self.departure_region = None

        changed = core.cfg.G != self.reserve
        self.states.append(after)

        for cls in range(CLASSES):
            g, p, h = (after[index][cls] for index in range(3))
            assert min(g, p, h) >= 0, f"class {cls} counter below zero: {(g, p, h)}"
            assert g <= core.cfg.G[cls], f"class {cls} reserve use {g} above G"
            regions = admitted.get(cls, [])
            # an arrival over its fairness cap takes headroom with the reserve open
            if "pool" in regions or ("headroom" in regions and not self.capped(cls)):
                assert g == core.cfg.G[cls], f"class {cls} past its reserve with g < G"
            expected = [before[index][cls] + regions.count(name)
                        for index, name in enumerate(ADMITTED)]
            if applied is not None and applied[0] == cls:
                expected[ADMITTED.index(applied[1])] -= 1
            if core.cfg.G[cls] != self.reserve[cls]:
                # a write of G moves cells between regions in a cycle without decisions
                assert not regions and (applied is None or applied[0] != cls)
                assert sum(expected) == g + p + h, f"class {cls} use {(g, p, h)}, not {expected}"
            else:
                assert [g, p, h] == expected, f"class {cls} counters {(g, p, h)}, not {expected}"
        if changed:
            self.reserve = list(core.cfg.G)


def pick(pointer, presented, in_flight):
    """The plane to decide in the next cycle: the first presenting from the
    pointer, other than the plane in flight."""
    for step in range(PLANES):
        plane = (pointer + step) % PLANES
        if presented[plane] is not None and plane != in_flight:
            return plane
    return None


def pick_order(first, planes):
    """Cycle offsets and planes of the decisions of arrivals presented
    together from cycle first, nothing being in flight there, with no hold
    and every plane holding a target."""
    left = set(planes)
    order = []
    in_flight = None
    cycle = first
    while left:
        presented = [plane if plane in left else None for plane in range(PLANES)]
        if in_flight is not None:
            order.append((cycle - first, in_flight))
            left.remove(in_flight)
        in_flight = pick(cycle % PLANES, presented, in_flight)
        cycle += 1
    return order


def use_of(core):
    return list(core.g), list(core.p), list(core.h)


def take(state, cls, region):
    """The counters after a departure of class cls from region."""
    index = ADMITTED.index(region)
    state = [list(values) for values in state]
    state[index][cls] -= 1
    return state


def learn(bench, source, cls, seq, plane=0, limit=2000):
    """Teach a context its start number with one cell and wait for its release.

    The context expects seq + 1 afterwards.
    """
    ctx = context(source, cls)
    bench.send(plane, source, cls, seq)
    bench.run_until(lambda out: any(r.context == ctx and r.seq == (seq & 0xFFFF) and not r.hole
                                    for r in out.releases), limit)
    bench.next_seq[ctx] = (seq + 1) & 0xFFFF
    return bench.cycle - 1


def view(core, ctx, field):
    state = core.context(ctx)
    if isinstance(state, dict):
        return state[field]
    return getattr(state, field)


class SpraySource:
    """One source of one class spraying a cell every interval cycles over its
    planes in turn. Each plane adds its own delay. While XOFF of the class
    was set reaction cycles ago the source sprays nothing."""

    def __init__(self, source, cls, interval=6, planes=(0, 1, 2, 3), delay=None,
                 reaction=90, start=0, seq=0):
        self.source = source
        self.cls = cls
        self.interval = interval
        self.planes = planes
        self.delay = delay or {}
        self.reaction = reaction
        self.next_spray = start
        self.seq = seq
        self.count = 0
        self.in_flight = []
        self.delivered = []
        self.lost = []
        self.stopped = False
        self.lose = None

    def paused(self, bench):
        index = bench.cycle - self.reaction
        return 0 <= index < len(bench.outs) and xoff_bit(bench.outs[index], self.cls)

    def tick(self, bench):
        now = bench.cycle
        if not self.stopped and now >= self.next_spray:
            self.next_spray = now + self.interval
            if not self.paused(bench):
                plane = self.planes[self.count % len(self.planes)]
                self.in_flight.append((now + self.delay.get(plane, 0), plane, self.seq))
                self.seq = (self.seq + 1) & 0xFFFF
                self.count += 1
        due = [item for item in self.in_flight if item[0] <= now]
        self.in_flight = [item for item in self.in_flight if item[0] > now]
        for time, plane, seq in sorted(due):
            if self.lose is not None and self.lose(time, plane):
                self.lost.append(seq)
                continue
            bench.queues[plane].append(arrival(self.source, self.cls, seq))
            self.delivered.append((now, plane, seq))


def run_sources(bench, sources, cycles, **inputs):
    for _ in range(cycles):
        for source in sources:
            source.tick(bench)
        bench.step(**inputs)


# DECISIONS FROM THE SPECIFICATION

class Seen(NamedTuple):
    cycle: int
    hold: int               # hold cycle, 0 outside a hold
    g: list
    p: list
    h: list
    pool: int
    targets: list           # held at the start of the cycle
    G: list
    H: list
    P: int
    alpha: list             # as admission applies them
    lossless: list


class Probe(Core):
    """The model core with the state that admission reads in every cycle
    recorded: the counters with the departure applied, the targets held at
    the start of the cycle and the constants in force."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.seen = []

    def depart(self, line_ready):
        departure = super().depart(line_ready)
        cfg = self.cfg
        self.seen.append(Seen(self.cycle, self.hold, list(self.g), list(self.p), list(self.h),
                              self.pool, list(self.start_targets), list(cfg.G), list(cfg.H),
                              cfg.P, list(self.applied_alpha), list(self.applied_lossless)))
        return departure


def probe_bench(cfg, spacing=0):
    bench = Bench(cfg, spacing=spacing)
    bench.core = Probe(bench.cfg)
    return bench


def exact_margin(seen, cls):
    """m[c], formed apart from the model: F 2^a - p or F - p 2^-a."""
    free = seen.P - seen.pool
    shift = seen.alpha[cls]
    if shift >= 0:
        return free * 2 ** shift - seen.p[cls]
    return free - seen.p[cls] * 2 ** -shift


def region_rule(seen, cls):
    if seen.g[cls] < seen.G[cls]:
        return "reserve"
    if exact_margin(seen, cls) > 0:
        return "pool"
    if seen.lossless[cls] and seen.h[cls] < seen.H[cls]:
        return "headroom"
    return "drop"


def expected_decisions(seen, arrivals, picked):
    """Decisions of one cycle as the specification gives them: in a hold
    every arrival is held; otherwise the arrival picked in the cycle before
    is decided by the rules and the others are not decided. An arrival that
    would be admitted without a target waits."""
    decisions = [None] * PLANES
    for plane, arrival in enumerate(arrivals):
        if arrival is None:
            continue
        if seen.hold:
            decisions[plane] = ("hold", None)
        elif plane != picked:
            decisions[plane] = ("wait", None)
        else:
            region = region_rule(seen, arrival.cls)
            target = seen.targets[plane]
            if region == "drop":
                decisions[plane] = ("drop", None)
            elif target is None:
                decisions[plane] = ("wait", None)
            else:
                decisions[plane] = (region, target)
    decided = None if seen.hold or picked is None else picked
    return decisions, decided
