from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

from .config import (BANK_CELLS, BANKS, CAP_OFF, CELLS, CLASSES, PLANES, SOURCES, SUMMED,
                     Config, PendingWrites, clamp, parse_write, split_key)
from .reorder import ARRIVAL, HOLE_POINTER, ContextView, Reorder

NO_ARRIVALS = [None] * PLANES
ALL_UP = [True] * PLANES
CYCLES_PER_TICK = 90
LINE_WRITER_CYCLES = 9
HOLD_CYCLES = 8                 # admission hold of a register write
HOLD_WRITE_CYCLE = 2            # the write and the class settings apply at its end
HOLD_RISE_CYCLE = 5             # the first fitting pending rise applies at its end
RISE_CHECK_LAG = 3              # the rise check reads the state of three cycles back
RISE_QUIET = 8                  # deciding cycles after a hold before the rise check may hold again
CAP_LAG = 5                     # the cap reads its share state at least five cycles back
CAP_TURN = 4                    # and one plane a cycle takes its turn


class Arrival(NamedTuple):
    source: int
    cls: int
    seq: int


class Decision(NamedTuple):
    plane: int
    region: str              # reserve, pool, headroom, drop, wait
    pointer: Optional[int]   # target used, None for drop and wait


class Release(NamedTuple):
    context: int
    seq: int
    pointer: int
    hole: bool = False


class Skip(NamedTuple):
    context: int
    seq: int
    kind: str                # passed, timeout, flush


class Discard(NamedTuple):
    context: int
    seq: int
    pointer: int
    reason: str              # late, duplicate, overrun


class Departure(NamedTuple):
    kind: str                # line, discard
    cls: int
    source: int
    seq: int
    pointer: int


@dataclass
class CycleIn:
    arrivals: list = field(default_factory=lambda: [None] * PLANES)
    line_ready: bool = True
    plane_up: list = field(default_factory=lambda: [True] * PLANES)
    writes: list = field(default_factory=list)


@dataclass
class CycleOut:
    cycle: int
    decisions: list
    xoff: int
    releases: list
    departure: Optional[Departure]
    counters: dict
    skips: list
    discards: list
    targets: list
    issued: tuple
    refused: list


def new_counters():
    return {
        "drop": 0,
        "drop_class": [0] * CLASSES,
        "drop_source": [0] * SOURCES,
        "lossless_loss": 0,
        "wait": 0,
        "late": 0,
        "duplicate": 0,
        "overrun": 0,
        "late_class": [0] * CLASSES,
        "duplicate_class": [0] * CLASSES,
        "overrun_class": [0] * CLASSES,
        "release": 0,
        "skip_hole": 0,
        "skip_passed": 0,
        "skip_timeout": 0,
        "skip_flush": 0,
        "relearn": 0,
        "depart_line": 0,
        "depart_discard": 0,
        "write_refused": 0,
        "hwm_headroom": [0] * CLASSES,
        "hwm_use": [0] * CLASSES,
        "hwm_pool": 0,
        "hwm_window": [0] * CLASSES,
        "hwm_arrival_queue": 0,
        "hwm_pending_queue": 0,
    }


class Core:
    def __init__(self, cfg=None):
        self.cfg = (cfg or Config.default()).clamped()
        self.cycle = 0
        self.counters = new_counters()
        self.hwm_window = self.counters["hwm_window"]
        self.counters_copy = snapshot(self.counters)
        self.counters_changed = False

        # admission
        self.g = [0] * CLASSES
        self.p = [0] * CLASSES
        self.h = [0] * CLASSES
        self.pool = 0
        self.u = [[0] * CLASSES for _ in range(SOURCES)]   # cells held by source and class
        self.priority = 0
        self.picked = None              # plane picked in the last cycle for this one
        self.xoff = 0
        self.pending = PendingWrites()
        self.region_basis = ([0] * CLASSES, [0] * CLASSES, [0] * CLASSES)

        # class settings as admission applies them, taken over in a hold
        self.applied_alpha = list(self.cfg.alpha_shift)
        self.applied_lossless = list(self.cfg.lossless)
        self.applied_hyst = self.cfg.hyst
        self.applied_cap = list(self.cfg.cap)
        # share state at the end of each of the last cycles, for the cap: F, G, a and the cap
        self.share_history = deque([self.share_state()] * (CAP_LAG + CAP_TURN),
                                   maxlen=CAP_LAG + CAP_TURN)


        # admission hold
        self.hold = 0                   # hold cycle of this cycle, 0 outside a hold
        self.pre_hold = False           # the cycle between a hold's request and its first cycle
        self.hold_write = None
        self.write_buffer = None
        self.departure_blocked = False
        self.rise_history = deque(maxlen=RISE_CHECK_LAG + 1)
        self.quiet = RISE_QUIET         # cycles outside holds since the last one, saturating

        # banks; no targets until the end of the first cycle
        self.free = [deque(range(b * BANK_CELLS, (b + 1) * BANK_CELLS)) for b in range(BANKS)]
        self.targets = [None] * PLANES
        self.start_targets = [None] * PLANES
        self.waited_last = []
        self.receivers = []
        self.bank_next = 0
        self.freed_now = None
        self.freed_last = None
        self.departed_class = None      # departure of the last cycle, applied in this one
        self.departed_source = None

        # planes and the 1 us tick
        self.plane_was_up = [True] * PLANES
        self.epoch = [0] * PLANES
        self.down_cycles = [0] * PLANES
        self.excluded = [False] * PLANES
        self.prescale = 0
        self.now = 0

        # reorder, queues, scheduler
        self.reorder = Reorder(self)
        self.class_queues = [deque() for _ in range(CLASSES)]
        self.discard_queue = deque()
        self.appending = []             # committed in R5 this cycle
        self.appending_last = []        # appended at the end of this cycle
        self.drr_class = CLASSES - 1
        self.deficit = 0
        self.line_idle_from = 0
        self.scheduler_strict = list(self.cfg.strict)  # the strict flags of the cycle before

    # VIEWS

    def margin(self, c):
        """Pool margin of class c: a pool admission needs it above zero."""
        free = self.cfg.P - self.pool
        shift = self.applied_alpha[c]
        if shift >= 0:
            return (free << shift) - self.p[c]
        return free - (self.p[c] << -shift)

    def margin_hyst(self, c):
        """The margin above which the pool clause clears XOFF."""
        shift = self.applied_alpha[c]
        return self.applied_hyst if shift >= 0 else self.applied_hyst << -shift

    def limit(self, c):
        """The most pool cells class c can hold now, for tests and reports."""
        free = self.cfg.P - self.pool
        if free <= 0:
            return 0
        shift = self.applied_alpha[c]
        if shift >= 0:
            return free << shift
        return -((-free) >> -shift)         # ceil(free / 2^-a)

    def share_state(self):
        return (self.cfg.P - self.pool, list(self.cfg.G), list(self.applied_alpha),
                list(self.applied_cap))

    def share_of(self, plane):
        """The share state that plane's cap reads in this cycle: that of the end of cycle y, the
        last at or before five cycles back with y + 1 a multiple of four plus the plane."""
        back = CAP_LAG
        while (self.cycle - back + 1 - plane) % CAP_TURN:
            back += 1
        return self.share_history[-back]

    def cap_passes(self, plane, source, c):
        """The cap test 2^k u < G + alpha max(F, 0), with u exact and the rest from share_of."""
        free, G_all, alpha_all, cap_all = self.share_of(plane)
        k = cap_all[c]
        if k == CAP_OFF:
            return True
        free = max(free, 0)
        shift = alpha_all[c]
        u = self.u[source][c]
        G = G_all[c]
        if shift >= 0:
            passes = u << k < G + (free << shift)
        else:
            passes = u << (k - shift) < (G << -shift) + free

        # the RTL's form: the least count that fails, from the scaled share
        share = (G << max(-shift, 0)) + (free << max(shift, 0))
        scale = k + max(-shift, 0)
        fails_from = min(-(-share >> scale), 4095)
        assert passes == (u < fails_from), "cap count limit disagrees with the exact test"
        return passes

    def context(self, index):
        return ContextView(self.reorder.contexts[index], index)

    def run(self, inputs):
        return [self.step(cin) for cin in inputs]

    # ONE CYCLE

    def step(self, cin):
        cycle = self.cycle
        cfg = self.cfg
        counters = self.counters
        g, p, h = self.g, self.p, self.h
        hold = self.hold
        self.rise_history.append((list(cfg.G), list(cfg.H), cfg.P, self.pool, list(h)))
        self.start_targets = list(self.targets)

        # Admission applies each departure in the cycle after the class queues make it.
        self.apply_departure()
        self.region_basis = (list(g), list(p), list(h))
        self.departure_blocked = hold != 0
        departure = self.depart(cin.line_ready)

        # one decision a cycle, of the arrival picked in the cycle before
        decisions = [None] * PLANES
        events = []
        G, H, lossless = cfg.G, cfg.H, self.applied_lossless
        arrivals = cin.arrivals
        if arrivals != NO_ARRIVALS:
            check_arrivals(arrivals)
            self.counters_changed = True
        picked = self.picked
        if picked is not None and arrivals[picked] is None:
            raise ValueError(f"cycle {cycle}: the arrival picked on plane {picked} was withdrawn")
        waited = []
        for plane in range(PLANES):
            arrival = arrivals[plane]
            if arrival is None:
                continue
            if hold:
                decisions[plane] = Decision(plane, "hold", None)
                continue
            if plane != picked:
                decisions[plane] = Decision(plane, "wait", None)
                continue
            c = arrival.cls
            if not self.cap_passes(plane, arrival.source, c):
                region = "headroom" if lossless[c] and h[c] < H[c] else "drop"
            elif g[c] < G[c]:
                region = "reserve"
            elif self.margin(c) > 0:
                region = "pool"
            elif lossless[c] and h[c] < H[c]:
                region = "headroom"
            else:
                region = "drop"
            context = c * SOURCES + arrival.source
            if region == "drop":
                counters["drop"] += 1
                counters["drop_class"][c] += 1
                counters["drop_source"][arrival.source] += 1
                if lossless[c]:
                    counters["lossless_loss"] += 1
                decisions[plane] = Decision(plane, region, None)
                events.append((ARRIVAL, context, arrival.seq, HOLE_POINTER, plane,
                               self.epoch[plane]))
                continue
            pointer = self.targets[plane]
            if pointer is None:
                counters["wait"] += 1
                decisions[plane] = Decision(plane, "wait", None)
                waited.append(plane)
                continue
            self.targets[plane] = None
            self.u[arrival.source][c] += 1
            if region == "reserve":
                g[c] += 1
            elif region == "pool":
                p[c] += 1
                self.pool += 1
            else:
                h[c] += 1
                if h[c] > counters["hwm_headroom"][c]:
                    counters["hwm_headroom"][c] = h[c]
            use = g[c] + p[c] + h[c]
            if use > counters["hwm_use"][c]:
                counters["hwm_use"][c] = use
            decisions[plane] = Decision(plane, region, pointer)
            events.append((ARRIVAL, context, arrival.seq, pointer, plane, self.epoch[plane]))
        if self.pool > counters["hwm_pool"]:
            counters["hwm_pool"] = self.pool

        # reorder engine
        issued, committed = self.reorder.cycle()
        self.reorder.arrival_queue.extend(events)
        if committed:
            self.counters_changed = True
            releases, skips, discards = self.commit(committed)
        else:
            releases, skips, discards = [], [], []

        self.update_xoff()
        refused = self.end_of_cycle(cin, waited)
        self.share_history.append(self.share_state())

        queue_depth = len(self.reorder.arrival_queue)
        if queue_depth > counters["hwm_arrival_queue"]:
            counters["hwm_arrival_queue"] = queue_depth
            self.counters_changed = True
        queue_depth = len(self.reorder.pending_queue)
        if queue_depth > counters["hwm_pending_queue"]:
            counters["hwm_pending_queue"] = queue_depth
            self.counters_changed = True
        if self.counters_changed or departure is not None or refused:
            self.counters_copy = snapshot(counters)
            self.counters_changed = False

        out = CycleOut(
            cycle=cycle, decisions=decisions, xoff=self.xoff,
            releases=releases, departure=departure, counters=self.counters_copy,
            skips=skips, discards=discards, targets=list(self.targets),
            issued=issued[:2] if issued else None, refused=refused)
        return out

    # DEPARTURE SLOT

    def depart(self, line_ready):
        # The scheduler forms its choice a cycle ahead, so it reads the strict
        # flags of the cycle before; the quantum is read when a class is taken.
        strict, self.scheduler_strict = self.scheduler_strict, list(self.cfg.strict)
        if self.departure_blocked:
            return None
        if self.discard_queue:
            pointer, c, source, seq = self.discard_queue.popleft()
            kind = "discard"
            self.counters["depart_discard"] += 1
        elif line_ready and self.cycle >= self.line_idle_from:
            c = self.schedule(strict)
            if c is None:
                return None
            pointer, source, seq = self.class_queues[c].popleft()
            kind = "line"
            self.line_idle_from = self.cycle + LINE_WRITER_CYCLES
            self.counters["depart_line"] += 1
        else:
            return None

        self.departed_class = c
        self.departed_source = source
        self.freed_now = pointer
        return Departure(kind, c, source, seq, pointer)

    def apply_departure(self):
        # headroom first, then pool, then reserve, judged a cycle ahead
        c = self.departed_class
        if c is None:
            return
        self.departed_class = None
        self.u[self.departed_source][c] -= 1
        assert self.u[self.departed_source][c] >= 0, "source count below zero"
        basis_g, basis_p, basis_h = self.region_basis
        if basis_h[c]:
            self.h[c] -= 1
        elif basis_p[c]:
            self.p[c] -= 1
            self.pool -= 1
        else:
            assert basis_g[c], f"departure of class {c} with no use"
            self.g[c] -= 1
        assert min(self.g[c], self.p[c], self.h[c]) >= 0, f"class {c} counter below zero"

    def schedule(self, strict):
        queues = self.class_queues
        for c in range(CLASSES - 1, -1, -1):
            if strict[c] and queues[c]:
                return c
        current = self.drr_class
        if not strict[current] and queues[current] and self.deficit > 0:
            self.deficit -= 1
            return current
        for i in range(1, CLASSES + 1):
            c = (current + i) % CLASSES
            if not strict[c] and queues[c]:
                self.drr_class = c
                self.deficit = self.cfg.quantum[c] - 1
                return c
        return None

    # R5 RESULTS

    def commit(self, committed):
        releases, skips, discards = [], [], []
        counters = self.counters
        for item in committed:
            kind = item[0]
            if kind == "release":
                _, context, seq, pointer = item
                hole = pointer == HOLE_POINTER
                releases.append(Release(context, seq, pointer, hole))
                if hole:
                    counters["skip_hole"] += 1
                else:
                    counters["release"] += 1
                    self.appending.append(item)
            elif kind == "skip":
                _, context, seq, reason = item
                skips.append(Skip(context, seq, reason))
                counters["skip_" + reason] += 1
            elif kind == "discard":
                _, context, seq, pointer, reason = item
                discards.append(Discard(context, seq, pointer, reason))
                c = context // SOURCES
                counters[reason] += 1
                counters[reason + "_class"][c] += 1
                if reason != "duplicate" and self.cfg.lossless[c]:
                    counters["lossless_loss"] += 1
                self.appending.append(item)
            elif kind == "term":
                self.reorder.term_count[item[1]] += item[2]
            elif kind == "relearn":
                counters["relearn"] += 1
        return releases, skips, discards

    # PAUSE

    def update_xoff(self):
        lossless = self.applied_lossless
        term_count = self.reorder.term_count
        if 0 < self.hold < HOLD_CYCLES:
            for c in range(CLASSES):
                if lossless[c] and term_count[c] > 0:
                    self.xoff |= 1 << c
            return
        xoff = 0
        for c in range(CLASSES):
            if not lossless[c]:
                continue
            g, h, G = self.g[c], self.h[c], self.cfg.G[c]
            margin = self.margin(c)
            term = term_count[c] > 0
            if h > 0 or (g >= G and margin <= 0) or term:
                xoff |= 1 << c
            elif self.xoff >> c & 1:
                clear = (h == 0 and (g + min(self.applied_hyst, G) <= G
                                     or margin > self.margin_hyst(c))
                         and not term)
                if not clear:
                    xoff |= 1 << c
        self.xoff = xoff

    # END OF CYCLE

    def end_of_cycle(self, cin, waited):
        # queue appends, one cycle after R5
        for item in self.appending_last:
            if item[0] == "release":
                _, context, seq, pointer = item
                self.class_queues[context // SOURCES].append((pointer, context % SOURCES, seq))
            else:
                _, context, seq, pointer, _ = item
                self.discard_queue.append((pointer, context // SOURCES, context % SOURCES, seq))
        self.appending_last = self.appending
        self.appending = []

        # handover, scan, then the pointer freed last cycle
        self.hand_over(cin.arrivals)
        self.choose_target()
        self.waited_last = sorted(waited)
        if self.freed_last is not None:
            self.free[self.freed_last >> 9].append(self.freed_last)
        self.freed_last = self.freed_now
        self.freed_now = None

        refused = self.write_registers(cin.writes)
        self.update_planes(cin.plane_up)

        self.prescale += 1
        if self.prescale == CYCLES_PER_TICK:
            self.prescale = 0
            self.now = (self.now + 1) & 0xFF
        self.picked = self.pick(cin.arrivals)
        self.priority = (self.priority + 1) & 3
        self.cycle += 1
        return refused

    def pick(self, arrivals):
        # The first arrival from this cycle's pointer, other than the one picked for this cycle,
        # is decided in the next cycle. The pick reads nothing of this cycle's decision.
        for i in range(PLANES):
            plane = (self.priority + i) & 3
            if arrivals[plane] is not None and plane != self.picked:
                return plane
        return None

    def hand_over(self, arrivals):
        # A plane that waited last cycle takes the target of the lowest idle plane.
        start = self.start_targets
        self.receivers = [plane for plane in self.waited_last if start[plane] is None]
        if not self.receivers:
            return
        targets = self.targets
        donors = [plane for plane in range(PLANES)
                  if arrivals[plane] is None and start[plane] is not None]
        for plane, donor in zip(self.receivers, donors):
            targets[plane] = targets[donor]
            targets[donor] = None
        self.receivers = self.receivers[:len(donors)]

    def choose_target(self):
        # One plane a cycle, judged on the targets held at the start of the cycle.
        start = self.start_targets
        taken = {t >> 9 for t in start if t is not None}
        for plane in range(PLANES):
            if start[plane] is not None or plane in self.receivers:
                continue
            for i in range(BANKS):
                bank = (self.bank_next + i) % BANKS
                if bank not in taken and self.free[bank]:
                    self.targets[plane] = self.free[bank].popleft()
                    self.bank_next = (bank + 1) % BANKS
                    break
            return

    def update_planes(self, plane_up):
        if plane_up == ALL_UP and self.plane_was_up == ALL_UP:
            return
        limit = self.cfg.plane_down_timeout_us * CYCLES_PER_TICK
        for plane in range(PLANES):
            if plane_up[plane]:
                self.excluded[plane] = False
                self.down_cycles[plane] = 0
            else:
                if self.plane_was_up[plane]:
                    self.epoch[plane] = (self.epoch[plane] + 1) & 3
                self.down_cycles[plane] += 1
                if self.down_cycles[plane] >= limit:
                    self.excluded[plane] = True
            self.plane_was_up[plane] = bool(plane_up[plane])

    # REGISTER WRITES

    def write_registers(self, writes):
        cfg = self.cfg
        hold = self.hold
        request = False
        for write in writes:
            key, value = parse_write(write)
            name, index = split_key(key)
            value = clamp(name, value)
            if name not in SUMMED:
                if index is None:
                    setattr(cfg, name, value)
                else:
                    getattr(cfg, name)[index] = value
            elif hold or self.pre_hold or self.hold_write is not None:
                assert self.write_buffer is None, "register writes closer than a hold"
                self.write_buffer = (key, value)
            else:
                self.hold_write = (key, value)
                request = True

        # the hold: arrivals wait, the departure slot idles, writes apply
        refused = []
        if hold == HOLD_WRITE_CYCLE:
            refused = self.apply_write()
        elif hold == HOLD_RISE_CYCLE:
            self.apply_rise(self.pending_fit(cfg.G, cfg.H, cfg.P, self.pool, self.h))
        if hold:
            self.hold = hold + 1 if hold < HOLD_CYCLES else 0
            self.quiet = 0
        elif self.pre_hold:
            # the request is registered for a cycle before the hold starts
            self.pre_hold = False
            self.hold = 1
            self.quiet = min(self.quiet + 1, RISE_QUIET)
        else:
            if self.write_buffer is not None and self.hold_write is None:
                self.hold_write, self.write_buffer = self.write_buffer, None
                request = True
            if (cfg.alpha_shift != self.applied_alpha or cfg.lossless != self.applied_lossless
                    or cfg.hyst != self.applied_hyst or cfg.cap != self.applied_cap):
                request = True
            if (self.pending and len(self.rise_history) > RISE_CHECK_LAG
                    and self.quiet >= RISE_QUIET - 1):
                if self.pending_fit(*self.rise_history[0]) is not None:
                    request = True
            self.quiet = min(self.quiet + 1, RISE_QUIET)
            if request:
                self.pre_hold = True
        return refused

    def apply_write(self):
        cfg = self.cfg
        self.applied_alpha = list(cfg.alpha_shift)
        self.applied_lossless = list(cfg.lossless)
        self.applied_hyst = cfg.hyst
        self.applied_cap = list(cfg.cap)
        if self.hold_write is None:
            return []
        key, value = self.hold_write
        self.hold_write = None
        name, index = split_key(key)

        # own values alone must fit
        current = self.register(name, index)
        if cfg.total() - current + value > CELLS:
            self.counters["write_refused"] += 1
            self.counters_changed = True
            return [(key, value)]
        if value <= current:
            self.pending.pop(key, None)
            self.set_register(name, index, value)
        else:
            self.pending[key] = value
        return []

    def pending_fit(self, G, H, P, pool, h):
        """The first pending rise, in G, P, H order, that keeps the sum within memory."""
        for key in sorted(self.pending, key=rise_order):
            name, index = split_key(key)
            value = self.pending[key]
            reserve, headroom, pool_size = list(G), list(H), P
            if name == "G":
                reserve[index] = value
            elif name == "H":
                headroom[index] = value
            else:
                pool_size = value
            total = (sum(reserve) + max(pool_size, pool)
                     + sum(max(limit, use) for limit, use in zip(headroom, h)))
            if total <= CELLS:
                return key
        return None

    def apply_rise(self, key):
        if key is None:
            return
        name, index = split_key(key)
        value = self.pending.pop(key)
        self.set_register(name, index, value)

    def register(self, name, index):
        return self.cfg.P if name == "P" else getattr(self.cfg, name)[index]

    def set_register(self, name, index, value):
        cfg = self.cfg
        if name == "P":
            cfg.P = value
            return
        getattr(cfg, name)[index] = value
        if name != "G":
            return

        # keep p > 0 and h > 0 meaning a full reserve
        c = index
        if self.g[c] > value:
            excess = self.g[c] - value
            self.g[c] = value
            self.p[c] += excess
            self.pool += excess
        else:
            move = min(self.p[c], value - self.g[c])
            self.p[c] -= move
            self.pool -= move
            self.g[c] += move
            move = min(self.h[c], value - self.g[c])
            self.h[c] -= move
            self.g[c] += move


def check_arrivals(arrivals):
    if len(arrivals) != PLANES:
        raise ValueError(f"need {PLANES} arrival slots, got {len(arrivals)}")
    for arrival in arrivals:
        if arrival is not None and not (0 <= arrival.source < SOURCES and 0 <= arrival.cls < CLASSES
                                        and 0 <= arrival.seq <= 0xFFFF):
            raise ValueError(f"arrival out of range: {arrival}")


def rise_order(key):
    name, index = split_key(key)
    return ("G", "P", "H").index(name), index or 0


def snapshot(counters):
    return {name: (list(value) if isinstance(value, list) else value)
            for name, value in counters.items()}
