#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fic_model.core import CYCLES_PER_TICK, Core  # noqa: E402
from fic_model.reorder import ARRIVAL, HOLE_POINTER, SOURCES, UNLEARNED, Reorder  # noqa: E402

PLANES = 4
COUNT_BITS = {"passed": 0, "timeout": 1, "excluded": 2, "late": 3, "duplicate": 4, "overrun": 5,
              "relearn": 6, "release": 7, "hole": 8, "flush": 9, "lossless": 10}
REASONS = {"late": 0, "duplicate": 1, "overrun": 2}


class TracedReorder(Reorder):
    """The model's engine, noting what the dump reports beside its results."""

    def apply(self, event):
        self.excluded_skip = False
        super().apply(event)
        ctx = self.contexts[event[1]]
        distance = max(ctx.front) if ctx.state != UNLEARNED else -1
        self.r5.append(("span", event[1] // SOURCES, distance))
        if self.excluded_skip:
            self.r5.append(("excluded",))

    def step(self, ctx, index, now, out):
        core = self.core
        needed = any(core.excluded[p] and (ctx.front_epoch[p] != core.epoch[p] or ctx.front[p] < 0)
                     for p in range(PLANES))
        before = len(out)
        super().step(ctx, index, now, out)
        if needed and len(out) > before and out[-1][0] == "skip" and out[-1][3] == "passed":
            self.excluded_skip = True


class Engine:
    """The parts of Core that the reorder engine reads: tick, planes and configuration."""

    def __init__(self, gap, down, lossless):
        self.cfg = SimpleNamespace(gap_timeout_us=gap, plane_down_timeout_us=down,
                                   lossless=[bool(lossless >> c & 1) for c in range(8)])
        self.now = 0
        self.prescale = 0
        self.plane_was_up = [True] * PLANES
        self.epoch = [0] * PLANES
        self.epoch_last = [0] * PLANES
        self.down_cycles = [0] * PLANES
        self.excluded = [False] * PLANES
        self.hwm_window = [0] * 8
        self.counters_changed = False
        self.reorder = TracedReorder(self)
        self.term = 0

    def cycle(self, words, up):
        """One core cycle with the events at the engine's port; returns the dump fields."""
        for word in words:
            seq = word & 0xFFFF
            context = word >> 16 & 0xFF
            pointer = word >> 24 & 0xFFF
            plane = word >> 36 & 3
            if (word >> 38 & 1) != (pointer == HOLE_POINTER):
                raise ValueError(f"hole flag and pointer disagree in {word:010x}")
            self.reorder.arrival_queue.append((ARRIVAL, context, seq, pointer, plane, self.epoch_last[plane]))

        _, committed = self.reorder.cycle()
        fields = {}
        count = 0
        for item in committed:
            kind = item[0]
            if kind == "release":
                _, context, seq, pointer = item
                count |= 1 << COUNT_BITS["hole" if pointer == HOLE_POINTER else "release"]
                fields["ctx"] = str(context)
                fields["rel"] = str(pointer)
                fields["step"] = str(seq)
            elif kind == "skip":
                _, context, seq, reason = item
                count |= 1 << COUNT_BITS[reason]
                fields["ctx"] = str(context)
                fields["step"] = str(seq)
            elif kind == "discard":
                _, context, seq, pointer, reason = item
                count |= 1 << COUNT_BITS[reason]
                if reason != "duplicate" and self.cfg.lossless[context // SOURCES]:
                    count |= 1 << COUNT_BITS["lossless"]
                fields["ctx"] = str(context)
                fields["dis"] = f"{pointer}.{seq}.{REASONS[reason]}"
            elif kind == "relearn":
                count |= 1 << COUNT_BITS["relearn"]
                fields["ctx"] = str(item[1])
            elif kind == "excluded":
                count |= 1 << COUNT_BITS["excluded"]
            elif kind == "term":
                self.reorder.term_count[item[1]] += item[2]
            elif kind == "span":
                if item[2] >= 0:
                    fields["span"] = f"{item[1]}.{item[2]}"
        if count:
            fields["cnt"] = f"{count:03x}"
        term = sum((self.reorder.term_count[c] > 0) << c for c in range(8))
        fields["term"] = f"{term:02x}"
        fields["ep"] = f"{sum(e << 2 * p for p, e in enumerate(self.epoch)):02x}"
        fields["ex"] = f"{sum(x << p for p, x in enumerate(self.excluded)):x}"

        # end of cycle: planes, then the tick
        self.epoch_last = list(self.epoch)
        Core.update_planes(self, [bool(u) for u in up])
        self.prescale += 1
        if self.prescale == CYCLES_PER_TICK:
            self.prescale = 0
            self.now = (self.now + 1) & 0xFF
        return fields


def read_stimulus(path):
    lines = Path(path).read_text().splitlines()
    head = lines[0].split()
    if head[0] != "config" or len(head) != 4:
        raise ValueError(f"{path}: bad config line")
    count = lines[1].split()
    if count[0] != "cycles" or int(count[1]) != len(lines) - 2:
        raise ValueError(f"{path}: cycles line does not match the file")
    cycles = []
    for number, line in enumerate(lines[2:]):
        parts = line.split()
        if len(parts) != 7:
            raise ValueError(f"{path}: cycle {number} unreadable")
        reset, up, valid = int(parts[0]), int(parts[1], 16), int(parts[2], 16)
        words = [int(parts[3 + k], 16) for k in range(PLANES) if valid >> k & 1]
        cycles.append((reset, [up >> p & 1 for p in range(PLANES)], words))
    return int(head[1]), int(head[2]), int(head[3], 16), cycles


def read_dump(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "reorder-dump 1":
        raise ValueError(f"{path}: not a reorder dump")
    config = lines[1].split()
    records = {}
    end = None
    cover = ""
    for line in lines[2:]:
        parts = line.split()
        if parts[0] == "cover":
            cover = " ".join(parts[1:])
            continue
        if parts[0] == "end":
            end = int(parts[1])
            continue
        cycle = int(parts[0])
        if parts[1:] == ["reset"]:
            records[cycle] = "reset"
            continue
        fields = {}
        for token in parts[1:]:
            key, _, value = token.partition("=")
            if not value:
                raise ValueError(f"{path}: cycle {cycle}: bad token {token}")
            fields[key] = value
        records[cycle] = fields
    if end is None:
        raise ValueError(f"{path}: dump has no end line, the simulation did not finish")
    return (int(config[1]), int(config[2]), int(config[3], 16)), records, end, cover


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("dump")
    parser.add_argument("--show", type=int, default=5, help="mismatches to print")
    args = parser.parse_args()

    try:
        gap, down, lossless, cycles = read_stimulus(args.stimulus)
        config, records, end, cover = read_dump(args.dump)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 2
    if config != (gap, down, lossless) or end != len(cycles):
        print(f"FAIL setup: dump config {config} over {end} cycles, stimulus {(gap, down, lossless)} "
              f"over {len(cycles)}")
        return 1

    engine = None
    compared = mismatches = 0
    counts = {}
    last = {}
    for cycle, (reset, up, words) in enumerate(cycles):
        got = records.get(cycle, {})
        if reset:
            engine = None
            if got != "reset":
                mismatches += 1
                print(f"FAIL cycle {cycle}: reset not seen in the dump")
            continue
        fresh = engine is None
        if fresh:
            engine = Engine(gap, down, lossless)
            last = {}
        want = engine.cycle(words, up)
        for key in ("term", "ep", "ex"):
            if not fresh and want[key] == last.get(key):
                last[key] = want.pop(key)
            else:
                last[key] = want[key]
        if got == "reset":
            got = {"reset": "1"}
        compared += 1
        for key in sorted(set(want) | set(got)):
            if want.get(key) != got.get(key):
                mismatches += 1
                if mismatches <= args.show:
                    print(f"FAIL cycle {cycle} {key}: model {want.get(key)} rtl {got.get(key)}")
        if "cnt" in want:
            value = int(want["cnt"], 16)
            for name, bit in COUNT_BITS.items():
                counts[name] = counts.get(name, 0) + (value >> bit & 1)

    summary = " ".join(f"{name}={counts.get(name, 0)}" for name in COUNT_BITS)
    if mismatches:
        print(f"FAIL {mismatches} mismatches in {compared} cycles ({summary})")
        return 1
    print(f"PASS {compared} cycles compared, 0 mismatches ({summary})")
    print(f"cover {cover}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
