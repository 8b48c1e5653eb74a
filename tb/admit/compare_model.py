#!/usr/bin/env python3
"""Replay the admission testbench dump through fic_model and compare cycle by cycle."""
import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from fic_model import Arrival, Config, Core, CycleIn  # noqa: E402
from fic_model.config import CAP_OFF, PendingWrites  # noqa: E402
from fic_model.core import Departure  # noqa: E402

REGIONS = ("reserve", "pool", "headroom", "drop")
FIELDS = [("G", c) for c in range(8)] + [("H", c) for c in range(8)] + [("P", None)]
LIMIT_SCENARIO = 3              # the scenario that holds the pool at its limit
LIMIT_REFUSALS = 50             # pool refusals it must produce at least
READ_ANSWER = 10                # host read strobe to its data, at most

# Cap events each cap scenario must reach, at least this often
CAP_GOALS = {
    13: {"host reads": 20, "host reads of a nonzero count": 5},
    14: {"cap failures": 5, "cap passes at one below the count limit": 5, "host reads": 10},
    15: {"cap failures": 20, "cap changes applied": 10, "host reads": 10},
    16: {"R22 departures at the cap beside a decision": 10, "cap failures": 20},
    17: {"R23 admissions beside a departure of the same source and class": 100,
         "cap failures": 10, "host reads of a nonzero count": 5},
    18: {"R20 reserve admissions of an empty capped lossy class": 1,
         "R20 reserve admissions of an empty capped lossless class": 1,
         "R20 reserve admissions of a capped lossy class": 20,
         "R20 reserve admissions of a capped lossless class, XOFF clear": 20},
    19: {"lossless cap failures to headroom": 20, "lossless cap failures dropped": 10,
         "XOFF on after a lossless cap failure to headroom": 20},
    20: {"decisions with a cap change not yet applied, outcome changed": 3,
         "cap changes applied": 10},
    21: {"core resets": 2, "host reads in the first cycle after a reset": 2,
         "cap failures after a reset": 5},
    22: {"R22 departures at the cap beside a decision": 2, "cap failures": 50,
         "R23 admissions beside a departure of the same source and class": 20},
}


class NoReorder:
    """Stands in for the reorder engine, which admission does not read."""

    def __init__(self):
        self.arrival_queue = deque()
        self.pending_queue = deque()
        self.term_count = [0] * 8

    def cycle(self):
        self.arrival_queue.clear()
        return (None, None), []


def cap_limit(core, plane, c, k):
    """The least count that fails a cap of shift k in class c, as the model forms it for plane."""
    free, G, alpha, _ = core.share_of(plane)
    free = max(free, 0)
    shift = alpha[c]
    share = (G[c] << max(-shift, 0)) + (free << max(shift, 0))
    return min(-(-share >> (k + max(-shift, 0))), 4095)


class UnitCore(Core):
    """The model core with the departures and window term taken from the dump."""

    def __init__(self, cfg):
        super().__init__(cfg)
        self.reorder = NoReorder()
        self.next_departure = None       # applied in this cycle: (class, source, pointer)
        self.refused_positive = [0] * 8  # failed pool tests with m[c] > 0
        self.applied_now = None          # source and class of the departure applied in this cycle
        self.cap_tests = []              # the cap tests of this cycle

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
        c, source, pointer = self.next_departure
        # applied to the counters in the next cycle
        self.departed_class = c
        self.departed_source = source
        self.freed_now = pointer
        return Departure("line", c, source, 0, pointer)

    def apply_departure(self):
        self.applied_now = None
        if self.departed_class is not None:
            self.applied_now = (self.departed_source, self.departed_class)
        super().apply_departure()

    def cap_passes(self, plane, source, c):
        passes = super().cap_passes(plane, source, c)
        free, _, _, caps = self.share_of(plane)
        k = caps[c]
        u = self.u[source][c]
        test = {"source": source, "class": c, "u": u, "on": k != CAP_OFF, "passes": passes,
                "departed": self.applied_now == (source, c), "free": free,
                "lossless": self.applied_lossless[c],
                "use": self.g[c] + self.p[c] + self.h[c]}
        if k != CAP_OFF:
            test["limit"] = cap_limit(self, plane, c, k)
        new = self.cfg.cap[c]
        if new != k:
            test["new passes"] = new == CAP_OFF or u < cap_limit(self, plane, c, new)
        self.cap_tests.append(test)
        return passes


def signed4(value):
    return value - 16 if value & 8 else value


def unpack(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * i)) & mask for i in range(count)]


def parse(line):
    left, right = line.split("|")
    a = left.split()
    b = right.split()
    if len(a) == 17:
        # before the caps: no header, departure source, cap or host read
        a += ["0", "-1", "0", "0", "0", "0"]
        b += ["0", "0"]
    if len(a) != 23 or len(b) != 16:
        raise ValueError(f"a record of {len(a)} and {len(b)} fields")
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
        "header": int(a[17], 16), "dep_source": int(a[18]), "next_source": int(a[19]),
        "cap": unpack(int(a[20], 16), 4, 8), "read": int(a[21]), "read_address": int(a[22]),
        "use_valid": int(b[14]), "use_data": int(b[15], 16) if b[14] == "1" else 0,
    }
    return record


def cap_setting(nibble):
    return nibble & 7 if nibble & 8 else CAP_OFF


def reset_config():
    return Config(G=[64] * 8, H=[0, 0, 0, 0, 40, 40, 40, 40],
                  alpha_shift=[0] * 8, lossless=[False] * 4 + [True] * 4,
                  P=2400, hyst=8)


def restart(old):
    """A core reset: admission keeps its effective and pending G, H and P and the class settings
    it applies, and the rest starts over."""
    cfg = reset_config()
    cfg.G, cfg.H, cfg.P = list(old.cfg.G), list(old.cfg.H), old.cfg.P
    cfg.alpha_shift = list(old.applied_alpha)
    cfg.lossless = list(old.applied_lossless)
    cfg.hyst = old.applied_hyst
    cfg.cap = list(old.applied_cap)
    core = UnitCore(cfg)
    core.pending = PendingWrites(old.pending)
    return core


def read_dump(lines):
    """Records in order, split into one segment per core reset."""
    segments = [[]]
    for number, line in enumerate(lines, 1):
        if "|" in line:
            segments[-1].append(parse(line))
        elif line.startswith("reset "):
            segments.append([])
        elif not (line.startswith("scenario ") and number == 1) and line.strip():
            raise ValueError(f"line {number}: not a record: {line[:40]}")
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--max-report", type=int, default=10)
    args = parser.parse_args()

    lines = Path(args.dump).read_text().splitlines()
    segments = read_dump(lines)
    if not any(segments):
        print("error: the dump holds no cycle", file=sys.stderr)
        return 2
    scenario = None
    if lines[0].startswith("scenario "):
        scenario = int(lines[0].split()[1])

    core = UnitCore(reset_config())
    mismatches = []
    counts = {"arrivals": 0, "waits": 0, "xoff_changes": 0, "writes": 0, "mismatches": 0}
    caps = {name: 0 for goals in CAP_GOALS.values() for name in goals}
    pool_admitted = [0] * 8
    pool_refused = [0] * 8
    stopped = None

    def report(cycle, what, model, rtl):
        counts["mismatches"] += 1
        if len(mismatches) < args.max_report:
            mismatches.append((cycle, what, model, rtl))

    for number, records in enumerate(segments):
        if number:
            core = restart(core)
            caps["core resets"] += 1
        cells = {}                       # pointer: source and class the model admitted
        asked = None                     # the host read waiting for its data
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
                if cap_setting(rec["cap"][c]) != cfg.cap[c]:
                    writes.append(("cap", c, cap_setting(rec["cap"][c])))
            if rec["hyst"] != cfg.hyst:
                writes.append(("hyst", rec["hyst"]))

            # the departure made in this cycle must be of a cell the unit admitted
            core.next_departure = None
            if rec["dep_valid"]:
                held = cells.pop(rec["dep_pointer"], None)
                source = rec["dep_source"] if rec["dep_source"] >= 0 else held[0] if held else 0
                if held is None or held != (source, rec["dep_class"]):
                    report(cycle, f"departure of pointer {rec['dep_pointer']}", held,
                           (source, rec["dep_class"]))
                core.next_departure = (rec["dep_class"], source, rec["dep_pointer"])
            core.reorder.term_count = [rec["term"] >> c & 1 for c in range(8)]

            # host reads: any count of the index from the strobe to the data is right
            if rec["use_valid"]:
                if asked is None:
                    report(cycle, "host read data without a strobe", None, rec["use_data"])
                else:
                    if rec["use_data"] not in asked["values"]:
                        report(cycle, f"SOURCE_USE[{asked['address'] >> 3}][{asked['address'] & 7}]",
                               sorted(asked["values"]), rec["use_data"])
                    caps["host reads"] += 1
                    caps["host reads of a nonzero count"] += rec["use_data"] != 0
                    asked = None
            if rec["read"]:
                if asked is not None:
                    report(cycle, "host read strobed before the last one was answered", None, None)
                address = rec["read_address"]
                asked = {"address": address, "index": index,
                         "values": {core.u[address >> 3][address & 7]}}
                if number and index == 0:
                    caps["host reads in the first cycle after a reset"] += 1

            # the run goes on past a mismatch for the counts below, until the model refuses a step
            picked = core.picked
            applied_before = list(core.applied_cap)
            core.cap_tests = []
            try:
                out = core.step(CycleIn(arrivals=arrivals, writes=writes))
            except (AssertionError, ValueError) as error:
                stopped = f"model stopped at cycle {cycle}: {error}"
                counts["mismatches"] += 1
                break
            if core.applied_cap != applied_before:
                caps["cap changes applied"] += 1
            if asked is not None:
                asked["values"].add(core.u[asked["address"] >> 3][asked["address"] & 7])
                if index - asked["index"] >= READ_ANSWER:
                    report(cycle, "host read not answered within ten cycles", None, None)
                    asked = None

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
                if decision.pointer is not None:
                    cells[decision.pointer] = (arrivals[pl].source, c)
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
            for test in core.cap_tests:
                count_cap(caps, test, out.decisions[picked].region, out.xoff, number)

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
                    report(cycle, name, list(getattr(core, name)), nxt[name])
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
        if stopped:
            break

    print(f"{sum(map(len, segments))} cycles, {counts['arrivals']} arrivals, {counts['waits']} waits, "
          f"{counts['xoff_changes']} XOFF changes, {counts['writes']} register writes")
    print("model pool admissions by class:", " ".join(map(str, pool_admitted)),
          f"({sum(pool_admitted)})")
    print("model pool refusals by class:", " ".join(map(str, pool_refused)),
          f"({sum(pool_refused)})")
    print("model pool tests failed with a positive exact margin by class:",
          " ".join(map(str, core.refused_positive)), f"({sum(core.refused_positive)})")
    print("caps:", ", ".join(f"{name} {value}" for name, value in caps.items() if value))
    short = scenario == LIMIT_SCENARIO and sum(pool_refused) < LIMIT_REFUSALS
    if short:
        print(f"scenario {scenario} made {sum(pool_refused)} pool refusals, "
              f"fewer than {LIMIT_REFUSALS}")
    for name, least in CAP_GOALS.get(scenario, {}).items():
        if caps[name] < least:
            print(f"scenario {scenario}: {name} {caps[name]} times, fewer than {least}")
            short = True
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


def count_cap(caps, test, region, xoff_after, segment):
    """Counts of the cap cases that the scenarios must reach."""
    c = test["class"]
    admitted = region in ("reserve", "pool", "headroom")
    if test["departed"] and admitted:
        caps["R23 admissions beside a departure of the same source and class"] += 1
    if "new passes" in test and test["new passes"] != test["passes"] and region != "wait":
        caps["decisions with a cap change not yet applied, outcome changed"] += 1
    if not test["on"]:
        return
    if not test["passes"]:
        caps["cap failures"] += 1
        caps["cap failures after a reset"] += segment > 0
        if test["lossless"] and region == "headroom":
            caps["lossless cap failures to headroom"] += 1
            caps["XOFF on after a lossless cap failure to headroom"] += xoff_after >> c & 1
        elif test["lossless"] and region == "drop":
            caps["lossless cap failures dropped"] += 1
        return
    if test["u"] == test["limit"] - 1:
        caps["cap passes at one below the count limit"] += 1
    if test["departed"] and test["u"] + 1 == test["limit"]:
        caps["R22 departures at the cap beside a decision"] += 1
    if test["free"] < 0 and region == "reserve":
        if not test["lossless"]:
            caps["R20 reserve admissions of a capped lossy class"] += 1
            caps["R20 reserve admissions of an empty capped lossy class"] += test["use"] == 0
        elif not xoff_after >> c & 1:
            caps["R20 reserve admissions of a capped lossless class, XOFF clear"] += 1
            caps["R20 reserve admissions of an empty capped lossless class"] += test["use"] == 0


if __name__ == "__main__":
    sys.exit(main())
