#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fic_model.config import CELLS, CLASSES, SOURCES, Config  # noqa: E402
from fic_model.core import LINE_WRITER_CYCLES, Core, CycleIn  # noqa: E402

SHOWN = 5

# Cycle fields of each dump version, ahead of the eight queue lengths
BASE_FIELDS = ("stamp", "line_ready", "release_valid", "release_class", "release_pointer",
               "discard_valid", "discard_class", "discard_pointer",
               "departure_valid", "departure_kind", "departure_class", "departure_pointer",
               "read_start", "read_pointer")
VERSION_FIELDS = {
    1: BASE_FIELDS,
    2: BASE_FIELDS + ("departure_block",),
    3: BASE_FIELDS + ("departure_block", "result_source", "departure_source"),
}


class DumpError(Exception):
    pass


class QueueModel:
    """The queue and departure part of the model's Core, fed with R3 results.

    Only the departure slot, the R3 commit and the end of cycle of Core run.
    Admission counters go negative as cells leave without being admitted, and
    the free lists grow, but neither is looked at here."""

    def __init__(self, strict, quantum):
        cfg = Config.default()
        cfg.strict = list(strict)
        cfg.quantum = list(quantum)
        self.core = Core(cfg)
        self.sequence = 0

    def lengths(self):
        return [len(queue) for queue in self.core.class_queues]

    def step(self, line_ready, release, discard, writes, block):
        """release and discard are (class, pointer, source) or None."""
        core = self.core
        core.g = [CELLS] * CLASSES
        core.region_basis = ([CELLS] * CLASSES, [0] * CLASSES, [0] * CLASSES)
        departure = core.depart(line_ready)
        committed = []
        if discard is not None:
            cls, pointer, source = discard
            committed.append(("discard", cls * SOURCES + source, self.label(), pointer, "late"))
        if release is not None:
            cls, pointer, source = release
            committed.append(("release", cls * SOURCES + source, self.label(), pointer))
        core.commit(committed)
        core.end_of_cycle(CycleIn(writes=writes), [])
        core.departure_blocked = block
        if departure is None:
            return None
        return departure.kind, departure.cls, departure.pointer, departure.source

    def label(self):
        self.sequence = (self.sequence + 1) & 0xFFFF
        return self.sequence


class Checker:
    """Properties of the departures, from the dump alone."""

    def __init__(self, report):
        self.report = report
        self.checked_picks = 0
        self.checked_strict = 0
        self.checked_stretches = 0
        self.reset()

    def reset(self):
        self.live = {}
        self.sources = {}
        self.queues = [deque() for _ in range(CLASSES)]
        self.discards = deque()
        self.last_line = None
        self.current = CLASSES - 1      # round robin after reset: class 7, quantum spent
        self.run = 0
        self.run_quantum = 0
        self.stretch = None
        self.stretch_counts = None

    def eligible(self, queue, cycle):
        return bool(queue) and queue[0][1] <= cycle

    def release(self, cycle, kind, cls, pointer, source=None):
        # The testbench frees a pointer when it departs, so a pointer sent
        # twice comes back while its first copy is still queued.
        if pointer in self.live:
            self.report(cycle, "released while queued", f"pointer {pointer} is still in a queue")
            for queue in self.queues + [self.discards]:
                for entry in list(queue):
                    if entry[0] == pointer:
                        queue.remove(entry)
        self.live[pointer] = (kind, cls)
        self.sources[pointer] = source
        queue = self.discards if kind == "discard" else self.queues[cls]
        queue.append((pointer, cycle + 2))

    def depart(self, cycle, departure, config, line_before, blocked=False, strict=None):
        """config is the setting of the cycle before; strict, when given,
        the strict flags the scheduler reads, one cycle older still."""
        quantum = config[1]
        if strict is None:
            strict = config[0]
        ready = [self.eligible(queue, cycle) for queue in self.queues]
        discard_ready = self.eligible(self.discards, cycle)
        line_open = line_before and (self.last_line is None or cycle - self.last_line >= LINE_WRITER_CYCLES)

        if departure is None:
            if blocked:
                return
            if discard_ready:
                self.report(cycle, "discard first", "a discard waited with the slot free")
            elif line_open and any(ready):
                self.report(cycle, "idle slot", "a cell waited with the line open")
            return

        kind, cls, pointer, source = departure
        if blocked:
            self.report(cycle, "admission hold", f"departure of pointer {pointer} after a blocked cycle")
        if pointer not in self.live:
            self.report(cycle, "departs twice", f"pointer {pointer} is not in any queue")
            return
        if self.live[pointer] != (kind, cls):
            self.report(cycle, "kind or class", f"pointer {pointer} was released as {self.live[pointer]}")
            return
        queue = self.discards if kind == "discard" else self.queues[cls]
        if queue[0][0] != pointer:
            self.report(cycle, "FIFO order", f"{kind} class {cls} sent {pointer} before {queue[0][0]}")
            return
        if queue[0][1] > cycle:
            self.report(cycle, "too early", f"pointer {pointer} eligible from cycle {queue[0][1]}")
        released_source = self.sources.pop(pointer)
        if source is not None and source != released_source:
            self.report(cycle, "cell source", f"{kind} class {cls} pointer {pointer} left with source "
                        f"{source}, released with {released_source}")
        queue.popleft()
        del self.live[pointer]
        if kind == "discard":
            return

        if discard_ready:
            self.report(cycle, "discard first", f"line departure of class {cls} ahead of a discard")
        if not line_open:
            self.report(cycle, "line spacing", f"line departure with the line closed (last {self.last_line})")
        self.last_line = cycle

        # strict classes, highest first
        waiting = [c for c in range(CLASSES) if strict[c] and ready[c]]
        if waiting:
            self.checked_strict += 1
            if cls != max(waiting):
                self.report(cycle, "strict priority", f"class {cls} sent while strict {waiting} waited")
            return
        if strict[cls]:
            self.report(cycle, "strict priority", f"strict class {cls} sent with no cell eligible")
            return

        # weighted classes: the current class keeps the line while it has cells
        # and quantum left, then the first ready class after it takes over
        self.checked_picks += 1
        keep = not strict[self.current] and ready[self.current] and self.run < self.run_quantum
        order = [(self.current + step) % CLASSES for step in range(1, CLASSES + 1)]
        expected = self.current if keep else next(c for c in order if not strict[c] and ready[c])
        if cls != expected:
            check = "DRR quantum" if keep or cls == self.current else "DRR order"
            self.report(cycle, check, f"class {cls} sent, expected {expected} after class "
                        f"{self.current} with {self.run} of {self.run_quantum} sent")
        loaded = not (cls == self.current and keep)
        if loaded:
            self.current = cls
            self.run = 1
            self.run_quantum = quantum[cls]
        else:
            self.run += 1
        self.share(cycle, ready, strict, quantum, cls, loaded)

    def share(self, cycle, ready, strict, quantum, cls, loaded):
        """Counts over a stretch with one set of backlogged weighted classes.

        A deficit loaded before a change of quantum runs on, so a stretch
        starts counting at the first quantum loaded inside it."""
        backlogged = tuple(c for c in range(CLASSES) if not strict[c] and ready[c])
        key = (backlogged, tuple(quantum))
        if key != self.stretch:
            self.close_stretch(cycle)
            self.stretch = key
            self.stretch_counts = None
        if self.stretch_counts is None and loaded:
            self.stretch_counts = [0] * CLASSES
        if self.stretch_counts is not None:
            self.stretch_counts[cls] += 1

    def close_stretch(self, cycle):
        if self.stretch is None or self.stretch_counts is None:
            return
        backlogged, quantum = self.stretch
        total = sum(self.stretch_counts)
        quanta = sum(quantum[c] for c in backlogged)
        if len(backlogged) < 2 or total < 4 * quanta:
            return
        self.checked_stretches += 1
        for c in backlogged:
            share = total * quantum[c] / quanta
            if abs(self.stretch_counts[c] - share) > 3 * quantum[c]:
                self.report(cycle, "DRR share", f"class {c} sent {self.stretch_counts[c]} of {total}, "
                            f"quantum share {share:.1f}")


def parse_config(fields, number):
    if len(fields) != 10:
        raise DumpError(f"line {number}: config needs a strict mask and eight quanta")
    mask = int(fields[1], 16)
    strict = [bool(mask >> c & 1) for c in range(CLASSES)]
    quantum = [int(value) for value in fields[2:]]
    if not all(1 <= q <= 255 for q in quantum):
        raise DumpError(f"line {number}: quantum out of range")
    return strict, quantum


def parse_cycle(fields, number, names):
    expected = len(names) + CLASSES
    if len(fields) != expected + 1:
        raise DumpError(f"line {number}: expected {expected} cycle fields, got {len(fields) - 1}")
    try:
        values = [int(field) for field in fields[1:]]
    except ValueError:
        raise DumpError(f"line {number}: unknown value in {' '.join(fields)}") from None
    record = dict(zip(names, values))
    record.setdefault("departure_block", 0)
    for name in ("line_ready", "release_valid", "discard_valid", "departure_valid", "read_start",
                 "departure_block"):
        if record[name] not in (0, 1):
            raise DumpError(f"line {number}: {name} out of range in {values}")
    for name in ("result_source", "departure_source"):
        if name in record and not 0 <= record[name] < SOURCES:
            raise DumpError(f"line {number}: {name} out of range in {values}")
    return record, values[len(names):]


def run(path, show):
    failures = []
    shown = {}

    # the first few errors of every check are printed
    def report(cycle, check, detail):
        failures.append((cycle, check, detail))
        shown[check] = shown.get(check, 0) + 1
        if shown[check] <= show:
            print(f"FAIL {check}: cycle {cycle}: {detail}")

    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error}") from None
    title = lines[0].split() if lines else []
    if len(title) != 2 or title[0] != "queues-dump" or not title[1].isdigit() \
            or int(title[1]) not in VERSION_FIELDS:
        raise DumpError(f"{path}: not a queue dump")
    names = VERSION_FIELDS[int(title[1])]
    with_source = "departure_source" in names

    checker = Checker(report)
    model = None
    config = None
    pending = None
    cycle_number = 0
    line_before = False
    block_before = False
    previous_config = None
    older_config = None             # the scheduler reads strict flags a cycle late
    cycles = line_departures = discard_departures = releases = resets = 0
    sources_checked = 0
    sources_released = set()
    ended = False

    for number, text in enumerate(lines[1:], 2):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split()
        if ended:
            raise DumpError(f"line {number}: text after the end line")
        kind = fields[0]
        if kind == "config":
            pending = parse_config(fields, number)
            continue
        if kind == "reset":
            if pending is None and config is None:
                raise DumpError(f"line {number}: reset before any config line")
            config = pending or config
            pending = None
            model = QueueModel(*config)
            checker.reset()
            cycle_number = 0
            line_before = False
            block_before = False
            previous_config = config
            older_config = config
            resets += 1
            continue
        if kind == "end":
            if len(fields) != 2:
                raise DumpError(f"line {number}: end needs the free pointer count")
            if int(fields[1]) != CELLS:
                report(cycle_number, "exactly once", f"{CELLS - int(fields[1])} pointers never came back")
            ended = True
            continue
        if kind == "error":
            report(cycle_number, " ".join(fields[1:3]), " ".join(fields[3:]))
            continue
        if kind != "c":
            raise DumpError(f"line {number}: unknown line {kind!r}")
        if model is None:
            raise DumpError(f"line {number}: cycle before the first reset")

        writes = []
        if pending is not None:
            for c in range(CLASSES):
                if pending[0][c] != config[0][c]:
                    writes.append(("strict", c, int(pending[0][c])))
                if pending[1][c] != config[1][c]:
                    writes.append(("quantum", c, pending[1][c]))
            config = pending
            pending = None

        record, lengths = parse_cycle(fields, number, names)
        stamp = record["stamp"]
        line_ready = record["line_ready"]
        departure_pointer = record["departure_pointer"]
        read_start = record["read_start"]
        read_pointer = record["read_pointer"]
        block = record["departure_block"]
        result_source = record.get("result_source", 0)
        cycles += 1

        # lengths at the start of the cycle
        expected_lengths = model.lengths()
        if lengths != expected_lengths:
            report(stamp, "model lengths", f"RTL {lengths}, model {expected_lengths}")

        # departure
        departure = None
        if record["departure_valid"]:
            departure = ("discard" if record["departure_kind"] else "line", record["departure_class"],
                         departure_pointer, record.get("departure_source"))
            if departure[0] == "line":
                line_departures += 1
            else:
                discard_departures += 1
        if read_start != (departure is not None and departure[0] == "line"):
            report(stamp, "read start", f"read_start {read_start} with departure {departure}")
        elif read_start and read_pointer != departure_pointer:
            report(stamp, "read start", f"read pointer {read_pointer}, departure {departure_pointer}")

        release = discard = None
        if record["release_valid"]:
            release = (record["release_class"], record["release_pointer"], result_source)
        if record["discard_valid"]:
            discard = (record["discard_class"], record["discard_pointer"], result_source)
        expected = model.step(bool(line_before), release, discard, writes, bool(block))

        # The source is compared on its own, and only where the dump records it
        departed = departure[:3] if departure else None
        modelled = expected[:3] if expected else None
        if departed != modelled:
            report(stamp, "model departure", f"RTL {departure}, model {expected}")
        elif departure is not None and with_source:
            sources_checked += 1
            if departure[3] != expected[3]:
                report(stamp, "model source", f"RTL {departure}, model {expected}")
        checker.depart(cycle_number, departure, previous_config, line_before, block_before,
                       strict=older_config[0])

        sent_source = result_source if with_source else None
        if discard is not None:
            checker.release(cycle_number, "discard", discard[0], discard[1], sent_source)
            releases += 1
        if release is not None:
            checker.release(cycle_number, "line", release[0], release[1], sent_source)
            releases += 1
        if with_source and (discard is not None or release is not None):
            sources_released.add(result_source)
        line_before = line_ready
        block_before = bool(block)
        older_config = previous_config
        previous_config = config
        cycle_number += 1

    if not ended:
        raise DumpError("dump has no end line")
    checker.close_stretch(cycle_number)
    if checker.live:
        report(cycle_number, "exactly once", f"{len(checker.live)} pointers still queued at the end")
    if line_departures == 0 or releases == 0:
        raise DumpError("dump has no traffic")

    summary = (f"{cycles} cycles, {resets} resets, {releases} released, {line_departures} line and "
               f"{discard_departures} discard departures, {checker.checked_strict} strict and "
               f"{checker.checked_picks} round robin picks and {checker.checked_stretches} "
               f"backlogged stretches checked")
    if with_source:
        summary += f", {sources_checked} departure sources of {len(sources_released)} sources"
    if failures:
        print(f"FAIL {len(failures)} errors in {summary}")
        return 1
    print(f"PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--show", type=int, default=SHOWN, help="errors printed for each check")
    args = parser.parse_args()
    try:
        return run(args.dump, args.show)
    except DumpError as error:
        print(f"FAIL unreadable dump: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
