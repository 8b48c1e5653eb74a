#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from compare_model import Engine, read_stimulus  # noqa: E402

PLANES = 4
HOLE_POINTER = 0xE00
LEARN_WAIT = 800          # cycles for learning to end at a 2 us gap timeout, scanner included


def context(source, cls):
    return cls * 32 + source


def pointer(seq):
    return (seq % 6) << 9 | seq % 512


class Stimulus:
    def __init__(self, gap=2, down=1, lossless=0xF0):
        self.gap, self.down, self.lossless = gap, down, lossless
        self.cycles = []
        self.up = [1] * PLANES

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((list(self.up), []))

    def send(self, *cells):
        """One cycle of events in decision order: (plane, context, seq) or (plane, context, seq, hole)."""
        words = []
        for cell in cells:
            plane, ctx, seq = cell[:3]
            hole = len(cell) > 3 and cell[3]
            words.append(1 << 38 | plane << 36 | HOLE_POINTER << 24 | ctx << 16 | seq if hole else
                         plane << 36 | pointer(seq) << 24 | ctx << 16 | seq)
        self.cycles.append((list(self.up), words))

    def learn(self, ctx, first):
        """Start the context at `first` and wait until learning has ended with it released."""
        self.send((0, ctx, first))
        self.idle(LEARN_WAIT)

    def text(self):
        lines = [f"config {self.gap} {self.down} {self.lossless:02x}", f"cycles {len(self.cycles)}"]
        for up, words in self.cycles:
            slots = words + [0] * (PLANES - len(words))
            valid = (1 << len(words)) - 1
            upmask = sum(u << p for p, u in enumerate(up))
            lines.append(f"0 {upmask:x} {valid:x} " + " ".join(f"{w:010x}" for w in slots))
        return "\n".join(lines) + "\n"


# CASES
# Each builder returns the stimulus and a goal over the model's results: a
# list of (cycle, fields) as compare_model.py reports them.

def released(results, ctx):
    return [int(f["step"]) for _, f in results
            if f.get("ctx") == str(ctx) and "rel" in f and int(f["rel"]) != HOLE_POINTER]


def discards(results, ctx, reason=None):
    return [f["dis"] for _, f in results if f.get("ctx") == str(ctx) and "dis" in f
            and (reason is None or f["dis"].endswith(f".{reason}"))]


def case_interleaved():
    """Review finding R5: 501 and 500 of (9,1) around a (12,3) cell in one cycle, issued in three cycles running."""
    s = Stimulus()
    a, b = context(9, 1), context(12, 3)
    s.learn(a, 499)
    s.learn(b, 7)
    s.send((1, a, 501), (2, b, 8), (3, a, 500))
    s.idle(40)
    return s, lambda r: released(r, a) == [499, 500, 501] and released(r, b) == [7, 8]


def case_three_in_one_cycle():
    """Three cells of one context and one of another in one cycle, in reverse order."""
    s = Stimulus()
    a, b = context(3, 5), context(4, 5)
    s.learn(a, 1000)
    s.learn(b, 50)
    s.send((0, a, 1003), (1, a, 1002), (2, b, 51), (3, a, 1001))
    s.idle(40)
    return s, lambda r: released(r, a) == [1000, 1001, 1002, 1003] and released(r, b) == [50, 51]


def case_store_one_ahead():
    """An event stores the entry that the next event of its context releases, two cycles behind."""
    s = Stimulus()
    a = context(20, 2)
    s.learn(a, 597)
    s.send((1, a, 599))
    s.idle(10)
    s.send((0, a, 598))
    s.send((2, a, 600))
    s.send((3, a, 601))
    s.idle(40)
    return s, lambda r: released(r, a) == [597, 598, 599, 600, 601]


def case_wrap():
    """Window position across the 16-bit wrap: in window, duplicate, overrun and late."""
    s = Stimulus()
    a = context(3, 1)
    s.learn(a, 65499)
    s.send((0, a, 91))            # 127 ahead, across the wrap
    s.send((1, a, 91))            # duplicate
    s.send((2, a, 92))            # 128 ahead, beyond the window
    s.send((3, a, (65500 + 32767) & 0xFFFF))
    s.send((0, a, (65500 + 32768) & 0xFFFF))     # reads as late
    s.send((1, a, 65535))         # in window, sent again below as a duplicate
    s.send((2, a, 65499))         # just released, late
    s.idle(20)
    for k in range(65500, 65500 + 127):
        s.send((k % PLANES, a, k & 0xFFFF))
        s.idle(1)
    s.idle(700)

    def goal(r):
        reasons = sorted(d.rsplit(".", 1)[1] for d in discards(r, a))
        return (released(r, a) == [(65499 + k) & 0xFFFF for k in range(129)]
                and reasons == ["0", "0", "1", "1", "2", "2"])
    return s, goal


def case_duplicate_hole():
    """A hole that duplicates a held entry leaves no trace, not even on its frontier: plane 3 stays
    at -1, so 301 waits for its cell instead of being skipped. A duplicate cell is discarded."""
    s = Stimulus(gap=4)
    a = context(7, 6)
    s.learn(a, 300)
    s.send((1, a, 303), (2, a, 302), (0, a, 304))
    s.send((3, a, 303, True))     # duplicate hole on the silent plane
    s.send((0, a, 304))           # duplicate cell
    s.idle(30)
    s.send((3, a, 301))
    s.idle(40)
    return s, lambda r: released(r, a) == [300, 301, 302, 303, 304] and len(discards(r, a, 1)) == 1


def case_duplicate_in_one_cycle():
    """The same cell from two planes in one cycle: the second copy, issued right behind the first,
    is a duplicate of the entry the first one stores."""
    s = Stimulus()
    a = context(13, 2)
    s.learn(a, 700)
    s.send((0, a, 702), (1, a, 702))
    s.send((2, a, 701))
    s.idle(40)
    return s, lambda r: released(r, a) == [700, 701, 702] and len(discards(r, a, 1)) == 1


def case_epoch_tag():
    """A cell admitted in the cycle its plane is first seen down keeps the old epoch, so its frontier
    reads as stale and 51 waits for the plane-down timeout before it is skipped."""
    s = Stimulus(gap=4, down=1)
    a = context(9, 5)
    s.learn(a, 50)
    s.send((0, a, 52), (1, a, 53), (3, a, 54))
    s.idle(5)
    s.up[2] = 0
    s.idle(1)
    s.send((2, a, 55))            # admitted while plane 2 was first seen down
    s.idle(180)

    def goal(r):
        skips = [int(f["cnt"], 16) for _, f in r if f.get("ctx") == str(a) and "cnt" in f
                 and int(f["cnt"], 16) & 1]
        return skips == [0x005] and released(r, a) == [50, 52, 53, 54, 55]
    return s, goal


def case_gap_timer():
    """A lost cell is skipped by the gap timer once the timeout has passed."""
    s = Stimulus(gap=2)
    a = context(11, 4)
    s.learn(a, 40)
    s.send((0, a, 42))            # 41 never comes, plane 0 alone has passed it
    s.idle(600)

    def goal(r):
        skips = [c for c, f in r if f.get("ctx") == str(a) and "cnt" in f and int(f["cnt"], 16) & 2]
        return released(r, a) == [40, 42] and len(skips) == 1
    return s, goal


def case_gap_wait():
    """The event that opens a gap waits six cycles to be issued and reaches R4 just after a tick.
    A later arrival issued at once must still find the timer expired t_gap + 1 us after the first."""
    s = Stimulus(gap=4)
    a = context(12, 4)
    s.learn(a, 299)
    while len(s.cycles) % 90 != 85:
        s.idle(1)
    admitted = len(s.cycles)
    s.send((0, a, 290), (1, a, 291), (2, a, 292), (3, a, 301))
    s.idle(admitted + 445 - len(s.cycles))
    s.send((0, a, 302))
    s.idle(40)

    def goal(r):
        skips = [c - admitted for c, f in r if f.get("ctx") == str(a) and "cnt" in f and int(f["cnt"], 16) & 2]
        return released(r, a) == [299, 301, 302] and len(skips) == 1 and 4 * 90 - 11 < skips[0] <= 5 * 90 + 1
    return s, goal


def case_frontier_skip():
    """Every plane has passed 41, so it is skipped at once without the gap timer."""
    s = Stimulus(gap=4)
    a = context(11, 4)
    s.learn(a, 40)
    s.send((0, a, 42), (1, a, 43), (2, a, 44), (3, a, 45))
    s.idle(40)
    return s, lambda r: released(r, a) == [40, 42, 43, 44, 45]


def case_learning_moves_down():
    """While learning, a lower number moves expected down and frontiers at -1 stay there."""
    s = Stimulus()
    a = context(1, 0)
    s.send((0, a, 5000))
    s.idle(5)
    s.send((1, a, 4990))
    s.idle(5)
    s.send((2, a, 4989))
    for seq in range(4991, 5000):
        s.send((seq % PLANES, a, seq))
    s.idle(LEARN_WAIT)
    return s, lambda r: released(r, a) == list(range(4989, 5001))


def case_stray_flush_floor():
    """A source that jumps far ahead flushes, leaves a floor, and relearns; old cells are late."""
    s = Stimulus(gap=2)
    a = context(30, 7)
    s.learn(a, 100)
    s.send((0, a, 102))           # held behind a gap
    for k in range(6):
        s.send((k % PLANES, a, 30000 + k))     # beyond the window
        s.idle(150)
    s.send((1, a, 60))            # 1 to 128 behind the floor
    s.idle(20)
    s.send((2, a, 30100))
    s.idle(LEARN_WAIT)

    def goal(r):
        relearn = any(f.get("ctx") == str(a) and "cnt" in f and int(f["cnt"], 16) & 0x40 for _, f in r)
        return relearn and 102 in released(r, a) and "60" in [d.split(".")[1] for d in discards(r, a, 0)] \
            and 30100 in released(r, a)
    return s, goal


def case_plane_rejoin():
    """Review finding R4: plane 2 drops out, the context runs 300 numbers on three planes, and plane 2
    rejoins with a stale frontier; its new cells are released and none is late."""
    s = Stimulus(gap=4, down=1)
    a = context(5, 7)
    s.learn(a, 65400)
    seq = 65401
    s.up[2] = 0
    s.idle(100)                   # excluded after 90 cycles
    for k in range(300):
        s.send(((0, 1, 3)[k % 3], a, seq & 0xFFFF))
        seq += 1
        s.idle(2)
    s.up[2] = 1
    s.idle(5)
    for k in range(40):
        s.send(((0, 1, 2, 3)[k % 4], a, seq & 0xFFFF))
        seq += 1
        s.idle(2)
    s.idle(60)
    return s, lambda r: released(r, a) == [(65400 + k) & 0xFFFF for k in range(341)] and not discards(r, a)


def case_window_term():
    """A gap held while 89 numbers arrive behind it sets the class's window term; filling it clears."""
    s = Stimulus(gap=4)
    a = context(2, 6)
    s.learn(a, 10)
    for seq in range(12, 12 + 89):
        s.send((0, a, seq))
        s.idle(1)
    s.idle(10)
    s.send((1, a, 11))
    s.idle(600)

    def goal(r):
        levels = [f["term"] for _, f in r if "term" in f]
        return "40" in levels and levels[-1] == "00" and released(r, a)[-1] == 100
    return s, goal


def case_term_rise_four():
    """Only plane 0 delivers, every fourth number, so each event raises the highest number seen by
    four. In one context the distance goes from 85 to 89, the largest the term allows at its deciding
    edge; in another, of another class, from 82 to 86, where the term must already be set."""
    s = Stimulus(gap=4)
    a, b = context(6, 6), context(7, 5)
    s.learn(a, 1000)
    s.learn(b, 2000)
    sent = {}
    for k in range(23):
        sent[a, 1002 + 4 * k] = len(s.cycles)
        s.send((0, a, 1002 + 4 * k))
        s.idle(2)
        sent[b, 2003 + 4 * k] = len(s.cycles)
        s.send((1, b, 2003 + 4 * k))
        s.idle(2)
    s.idle(20)

    def first(r, cls):
        return next((c for c, f in r if int(f.get("term", "00"), 16) >> cls & 1), None)
    return s, lambda r: first(r, 6) == sent[a, 1090] + 6 and first(r, 5) == sent[b, 2087] + 6


# CASES FROM THE MURPHI COUNTEREXAMPLES

def case_term_headroom():
    """Earlier window term: plane 3 lost and not yet excluded under one fast lossless context sprayed
    round robin. From the cycle the window term is set, exactly 38 more numbers are sprayed; none of
    them may land beyond the window."""
    s = Stimulus(gap=4, down=3)
    a = context(5, 7)
    s.learn(a, 1000)
    engine = Engine(s.gap, s.down, s.lossless)
    for up, words in s.cycles:
        engine.cycle(words, up)
    seq, after, term_seen = 1001, None, False
    s.up[3] = 0
    while after is None or after < 38:
        plane = seq % PLANES
        if plane != 3:
            s.send((plane, a, seq))
        else:
            s.idle(1)
        seq += 1
        if term_seen:
            after += 1
        up, words = s.cycles[-1]
        fields = engine.cycle(words, up)
        if not term_seen and int(fields["term"], 16) >> 7 & 1:
            term_seen, after = True, 0
        s.idle(1)
        up, words = s.cycles[-1]
        engine.cycle(words, up)
    s.idle(1200)

    def goal(r):
        levels = [int(f["term"], 16) >> 7 & 1 for _, f in r if "term" in f]
        return 1 in levels and not discards(r, a, 2) and not discards(r, a, 0) and \
            released(r, a)[-1] == seq - 1
    return s, goal


def case_clamp():
    """Frontier clamp: plane 1 alone carries a context for more than half the number space, then
    plane 0 joins, then plane 1 is lost with cells in flight. Plane 0's frontier, idle all that
    time, must not read as ahead, so no cell is late."""
    s = Stimulus(gap=2, down=1)
    a = context(6, 4)
    s.learn(a, 100)
    seq = 101
    for _ in range(33000):
        s.send((1, a, seq & 0xFFFF))
        seq += 1
        s.idle(1)
    for _ in range(40):
        s.send((seq % 2, a, seq & 0xFFFF))
        seq += 1
        s.idle(1)
    s.up[1] = 0
    for k in range(40):
        if seq % 2 == 0 or k > 6:
            s.send((0, a, seq & 0xFFFF))      # three odd numbers were in flight on plane 1
        else:
            s.idle(1)
        seq += 1
        s.idle(1)
    s.idle(1500)
    return s, lambda r: not discards(r, a) and released(r, a)[-1] == (seq - 1) & 0xFFFF


def case_skew():
    """Plane 1 runs 1 us behind the others under a 4 us gap timeout: nothing is late or lost."""
    s = Stimulus(gap=4, down=3)
    a = context(8, 5)
    s.learn(a, 2000)
    schedule = sorted((6 * k + (90 if k % 4 == 1 else 0), k % 4, 2001 + k) for k in range(200))
    cycle = 0
    for time, plane, seq in schedule:
        while cycle < time:
            s.idle(1)
            cycle += 1
        s.send((plane, a, seq))
        cycle += 1
    s.idle(300)
    return s, lambda r: released(r, a) == list(range(2000, 2201)) and not discards(r, a)


def case_three_apart():
    """Forwarding from the event three ahead: 601 of one context, two other contexts, then 600 of
    the first, all issued back to back. The last event reads the RAM as the first writes it back."""
    s = Stimulus()
    a, b, c = context(21, 3), context(22, 3), context(23, 3)
    s.learn(a, 599)
    s.learn(b, 10)
    s.learn(c, 20)
    s.send((0, a, 601), (1, b, 11), (2, c, 21), (3, a, 600))
    s.idle(40)
    return s, lambda r: released(r, a) == [599, 600, 601]


def case_four_and_five_apart():
    """Forwarding from the holding registers: 601 of one context, three other contexts, then 600 of
    the first in the next cycle (four apart), and the same again with a fifth context between them
    (five apart), where the last event reads the RAM as the first writes it back."""
    s = Stimulus()
    a, b, c, d, e = (context(source, 3) for source in range(24, 29))
    s.learn(a, 599)
    for ctx in (b, c, d, e):
        s.learn(ctx, 10)
    s.send((0, a, 601), (1, b, 11), (2, c, 11), (3, d, 11))
    s.send((0, a, 600))
    s.idle(40)
    s.send((0, a, 603), (1, b, 12), (2, c, 12), (3, d, 12))
    s.send((0, e, 11), (1, a, 602))
    s.idle(40)
    return s, lambda r: released(r, a) == [599, 600, 601, 602, 603]


def case_bitmap_duplicates():
    """Bitmap forwarding: a cell of one context and its duplicate from another plane, issued two,
    three, four and five apart with other contexts between them. Each duplicate must find the entry
    that the first set, whether it comes from R5, a holding register or the bitmap RAM."""
    s = Stimulus()
    a = context(29, 3)
    b, c, d, e = (context(source, 2) for source in range(24, 28))
    s.learn(a, 599)
    s.send((0, a, 610), (1, b, 11))
    s.send((1, a, 610))
    s.idle(20)
    s.send((0, a, 611), (1, b, 12), (2, c, 11))
    s.send((1, a, 611))
    s.idle(20)
    s.send((0, a, 612), (1, b, 13), (2, c, 12), (3, d, 11))
    s.send((1, a, 612))
    s.idle(20)
    s.send((0, a, 613), (1, b, 14), (2, c, 13), (3, d, 12))
    s.send((0, e, 11), (1, a, 613))
    s.idle(20)
    return s, lambda r: len(discards(r, a, 1)) == 4


def case_own_store():
    """The expected number arrives into an empty window and is released by its own event."""
    s = Stimulus()
    a = context(24, 0)
    s.learn(a, 42)
    s.send((2, a, 43))
    s.idle(20)
    return s, lambda r: released(r, a) == [42, 43]


CASES = {
    "interleaved": case_interleaved,
    "three-in-one-cycle": case_three_in_one_cycle,
    "store-one-ahead": case_store_one_ahead,
    "wrap": case_wrap,
    "duplicate-hole": case_duplicate_hole,
    "duplicate-in-one-cycle": case_duplicate_in_one_cycle,
    "epoch-tag": case_epoch_tag,
    "gap-timer": case_gap_timer,
    "gap-wait": case_gap_wait,
    "frontier-skip": case_frontier_skip,
    "learning-moves-down": case_learning_moves_down,
    "stray-flush-floor": case_stray_flush_floor,
    "plane-rejoin": case_plane_rejoin,
    "window-term": case_window_term,
    "term-rise-four": case_term_rise_four,
    "term-headroom": case_term_headroom,
    "clamp": case_clamp,
    "skew": case_skew,
    "three-apart": case_three_apart,
    "four-and-five-apart": case_four_and_five_apart,
    "bitmap-duplicates": case_bitmap_duplicates,
    "own-store": case_own_store,
}


def model_results(path):
    gap, down, lossless, cycles = read_stimulus(path)
    engine = Engine(gap, down, lossless)
    return [(cycle, engine.cycle(words, up)) for cycle, (_, up, words) in enumerate(cycles)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--case", choices=sorted(CASES))
    parser.add_argument("--write", help="stimulus file to write")
    parser.add_argument("--check", action="store_true", help="check the goal on the written stimulus")
    parser.add_argument("--stimulus", help="stimulus file to check, default the --write path")
    args = parser.parse_args()

    if args.list:
        print(" ".join(CASES))
        return 0
    if not args.case:
        parser.error("need --case")
    stimulus, goal = CASES[args.case]()
    if args.write:
        Path(args.write).write_text(stimulus.text())
    if args.check:
        path = args.stimulus or args.write
        if path is None:
            path = Path(f"/tmp/reorder-{args.case}.stim")
            path.write_text(stimulus.text())
        if not goal(model_results(path)):
            print(f"FAIL {args.case}: the goal was not reached in the model")
            return 1
        print(f"PASS {args.case}: goal reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
