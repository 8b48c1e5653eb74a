#!/usr/bin/env python3
"""Replay the admission testbench dump through fic_model and compare cycle by cycle."""
import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from fic_model import Arrival, Config, Core, CycleIn  # noqa: E402
from fic_model.core import Departure  # noqa: E402

REGIONS = ("reserve", "pool", "headroom", "drop")
FIELDS = [("G", c) for c in range(8)] + [("H", c) for c in range(8)] + [("P", None)]
LIMIT_SCENARIO = 3              # the scenario that holds the pool at its limit
LIMIT_REFUSALS = 50             # pool refusals it must produce at least


class NoReorder:
    """Stands in for the reorder engine, which admission does not read."""

    def __init__(self):
        self.arrival_queue = deque()
        self.pending_queue = deque()
        self.term_count = [0] * 8

    def cycle(self):
        self.arrival_queue.clear()
        return (None, None), []


class UnitCore(Core):
    """The model core with the departures and window term taken from the dump."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.reorder = NoReorder()
        self.next_departure = None       # applied in this cycle: (class, pointer)
        self.refused_positive = [0] * 8  # failed pool tests with m[c] > 0

    def pool_test(self, c, before):
        passed = super().pool_test(c, before)
        if not passed and self.margin(c) > 0:
            self.refused_positive[c] += 1
        return passed

    def depart(self, line_ready):
        if self.next_departure is None:
            return None
        if self.departure_blocked:
            raise ValueError(f"cycle {self.cycle}: a departure in a cycle the hold blocks")
        c, pointer = self.next_departure
        # applied to the counters in the next cycle
        self.departed_class = c
        self.freed_now = pointer
        return Departure("line", c, 0, 0, pointer)


def signed4(value):
    return value - 16 if value & 8 else value


def unpack(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * i)) & mask for i in range(count)]


def parse(line):
    left, right = line.split("|")
    a = left.split()
    b = right.split()
    record = {
        "cycle": int(a[0]),
        "valid": int(a[1], 16), "cls": unpack(int(a[2], 16), 3, 4),
        "source": unpack(int(a[3], 16), 5, 4), "seq": unpack(int(a[4], 16), 16, 4),
        "dep_valid": int(a[5]), "dep_class": int(a[6]), "dep_pointer": int(a[7]),
        "next_valid": int(a[8]), "next_class": int(a[9]),
        "term": int(a[10], 16), "write": int(a[11]), "field": int(a[12]), "value": int(a[13]),
        "alpha": [signed4(v) for v in unpack(int(a[14], 16), 4, 8)],
        "lossless": int(a[15], 16), "hyst": int(a[16], 16),
        "taken": int(b[0], 16), "admitted": int(b[1], 16), "region": unpack(int(b[2], 16), 2, 4),
        "hold": int(b[3]), "target_valid": int(b[4], 16), "targets": unpack(int(b[5], 16), 12, 4),
        "xoff": int(b[6], 16),
        "g": unpack(int(b[7], 16), 12, 8), "p": unpack(int(b[8], 16), 12, 8),
        "h": unpack(int(b[9], 16), 12, 8), "pool": int(b[10], 16),
        "pending": int(b[11], 16), "effective": unpack(int(b[12], 16), 12, 17),
        "refused": int(b[13]),
    }
    return record


def reset_config():
    return Config(G=[64] * 8, H=[0, 0, 0, 0, 40, 40, 40, 40],
                  alpha_shift=[0] * 8, lossless=[False] * 4 + [True] * 4,
                  P=2400, hyst=8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--max-report", type=int, default=10)
    args = parser.parse_args()

    lines = Path(args.dump).read_text().splitlines()
    records = [parse(line) for line in lines if "|" in line]
    if not records:
        print("error: the dump holds no cycle", file=sys.stderr)
        return 2
    scenario = None
    if lines[0].startswith("scenario "):
        scenario = int(lines[0].split()[1])

    core = UnitCore(reset_config())
    mismatches = []
    counts = {"arrivals": 0, "waits": 0, "xoff_changes": 0, "writes": 0, "mismatches": 0}
    pool_admitted = [0] * 8
    pool_refused = [0] * 8
    stopped = None

    def report(cycle, what, model, rtl):
        counts["mismatches"] += 1
        if len(mismatches) < args.max_report:
            mismatches.append((cycle, what, model, rtl))

    for index, rec in enumerate(records):
        cycle = rec["cycle"]
        arrivals = [Arrival(rec["source"][pl], rec["cls"][pl], rec["seq"][pl])
                    if rec["valid"] >> pl & 1 else None for pl in range(4)]
        writes = []
        if rec["write"] and rec["field"] <= 16:
            name, c = FIELDS[rec["field"]]
            writes.append((name, c, rec["value"]) if c is not None else (name, rec["value"]))
            counts["writes"] += 1
        cfg = core.cfg
        for c in range(8):
            if rec["alpha"][c] != cfg.alpha_shift[c]:
                writes.append(("alpha_shift", c, rec["alpha"][c]))
            if bool(rec["lossless"] >> c & 1) != cfg.lossless[c]:
                writes.append(("lossless", c, bool(rec["lossless"] >> c & 1)))
        if rec["hyst"] != cfg.hyst:
            writes.append(("hyst", rec["hyst"]))
        core.next_departure = (rec["dep_class"], rec["dep_pointer"]) if rec["dep_valid"] else None
        core.reorder.term_count = [rec["term"] >> c & 1 for c in range(8)]

        # the run goes on past a mismatch for the counts below, until the model refuses a step
        try:
            out = core.step(CycleIn(arrivals=arrivals, writes=writes))
        except (AssertionError, ValueError) as error:
            stopped = f"model stopped at cycle {cycle}: {error}"
            counts["mismatches"] += 1
            break

        # decisions of this cycle
        for pl in range(4):
            decision = out.decisions[pl]
            if arrivals[pl] is None:
                continue
            counts["arrivals"] += 1
            c = arrivals[pl].cls
            if decision.region == "pool":
                pool_admitted[c] += 1
            elif decision.region in ("headroom", "drop"):
                pool_refused[c] += 1
            if rec["taken"] >> pl & 1:
                region = REGIONS[rec["region"][pl]]
                pointer = rec["targets"][pl] if region != "drop" else None
            elif rec["hold"]:
                region, pointer = "hold", None
            else:
                region, pointer = "wait", None
                counts["waits"] += 1
            if (decision.region, decision.pointer) != (region, pointer):
                report(cycle, f"plane {pl} decision", (decision.region, decision.pointer),
                       (region, pointer))

        # state after the cycle, seen by the RTL in the next record
        if index + 1 >= len(records):
            break
        nxt = records[index + 1]
        rtl_targets = [nxt["targets"][pl] if nxt["target_valid"] >> pl & 1 else None
                       for pl in range(4)]
        if out.targets != rtl_targets:
            report(cycle, "targets", out.targets, rtl_targets)
        if out.xoff != nxt["xoff"]:
            report(cycle, "xoff", hex(out.xoff), hex(nxt["xoff"]))
        if out.xoff != rec["xoff"]:
            counts["xoff_changes"] += 1
        for name in ("g", "p", "h"):
            if getattr(core, name) != nxt[name]:
                report(cycle, name, getattr(core, name), nxt[name])
        if core.pool != nxt["pool"]:
            report(cycle, "pool", core.pool, nxt["pool"])
        effective = list(core.cfg.G) + list(core.cfg.H) + [core.cfg.P]
        if effective != nxt["effective"]:
            report(cycle, "effective registers", effective, nxt["effective"])
        pending = 0
        for bit, (name, c) in enumerate(FIELDS):
            if (name if c is None else f"{name}{c}") in core.pending:
                pending |= 1 << bit
        if pending != nxt["pending"]:
            report(cycle, "pending", hex(pending), hex(nxt["pending"]))
        if bool(out.refused) != bool(nxt["refused"]):
            report(cycle, "refused", bool(out.refused), bool(nxt["refused"]))

    print(f"{len(records)} cycles, {counts['arrivals']} arrivals, {counts['waits']} waits, "
          f"{counts['xoff_changes']} XOFF changes, {counts['writes']} register writes")
    print("model pool admissions by class:", " ".join(map(str, pool_admitted)),
          f"({sum(pool_admitted)})")
    print("model pool refusals by class:", " ".join(map(str, pool_refused)),
          f"({sum(pool_refused)})")
    print("model pool tests failed with a positive exact margin by class:",
          " ".join(map(str, core.refused_positive)), f"({sum(core.refused_positive)})")
    short = scenario == LIMIT_SCENARIO and sum(pool_refused) < LIMIT_REFUSALS
    if short:
        print(f"scenario {scenario} made {sum(pool_refused)} pool refusals, "
              f"fewer than {LIMIT_REFUSALS}")
    if not counts["mismatches"]:
        if short:
            return 1
        print("match")
        return 0
    for cycle, what, model, rtl in mismatches:
        print(f"mismatch at cycle {cycle}, {what}: model {model}, RTL {rtl}")
    if stopped:
        print(stopped)
    print(f"{counts['mismatches']} mismatches")
    return 1


if __name__ == "__main__":
    sys.exit(main())
