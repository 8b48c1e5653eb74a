#!/usr/bin/env python3
import argparse
import random
from collections import deque

PLANES = 4
SEQ_MASK = 0xFFFF
HOLE_POINTER = 0xE00

PROFILES = {
    # A plane presents at most one cell every `spacing` cycles. The assembly
    # registers need 11, so a smaller spacing stresses the queues. One context
    # is issued at most every other cycle, so below 8 a single busy context
    # would overrun the arrival queue, which the device cannot do.
    "mixed":  dict(spacing=11, rate=0.07, contexts=24, hole=0.05, lost=0.01, duplicate=0.01,
                   late=0.005, jump=0.0005, down=0.0, burst=0.02, wrap=0.3, resets=0),
    "burst":  dict(spacing=8, rate=0.15, contexts=4, hole=0.05, lost=0.005, duplicate=0.01,
                   late=0.002, jump=0.0002, down=0.0, burst=0.25, wrap=0.3, resets=0),
    "planes": dict(spacing=11, rate=0.07, contexts=16, hole=0.03, lost=0.0, duplicate=0.005,
                   late=0.002, jump=0.0, down=0.0004, burst=0.02, wrap=0.3, resets=0),
    "stray":  dict(spacing=8, rate=0.08, contexts=12, hole=0.05, lost=0.02, duplicate=0.02,
                   late=0.02, jump=0.004, down=0.0001, burst=0.05, wrap=0.5, resets=0),
    "wrap":   dict(spacing=8, rate=0.09, contexts=8, hole=0.05, lost=0.005, duplicate=0.005,
                   late=0.002, jump=0.0, down=0.0, burst=0.05, wrap=1.0, resets=0),
    "reset":  dict(spacing=11, rate=0.07, contexts=16, hole=0.05, lost=0.01, duplicate=0.01,
                   late=0.005, jump=0.001, down=0.0002, burst=0.05, wrap=0.3, resets=4),
    "heavy":  dict(spacing=8, rate=0.15, contexts=2, hole=0.02, lost=0.002, duplicate=0.005,
                   late=0.002, jump=0.0002, down=0.0005, burst=0.1, wrap=0.5, resets=0),
    "all":    dict(spacing=11, rate=0.06, contexts=256, hole=0.05, lost=0.01, duplicate=0.01,
                   late=0.005, jump=0.0005, down=0.0001, burst=0.02, wrap=0.3, resets=0),
}


class Source:
    def __init__(self, rng, context, wrap):
        self.context = context
        self.next = rng.randrange(65536 - 300, 65536) if rng.random() < wrap else rng.randrange(65536)
        self.sent = deque(maxlen=64)


def event_word(hole, plane, pointer, context, seq):
    return (hole << 38) | (plane << 36) | (pointer << 24) | (context << 16) | seq


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--profile", default="mixed", choices=sorted(PROFILES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--gap", type=int, default=None, help="gap timeout, 2 to 4 us")
    parser.add_argument("--down", type=int, default=None, help="plane-down timeout, 1 to 3 us")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    profile = PROFILES[args.profile]
    gap = args.gap or rng.randint(2, 4)
    down_timeout = args.down or rng.randint(1, 3)
    lossless = rng.randrange(256)

    contexts = rng.sample(range(256), profile["contexts"])
    sources = [Source(rng, c, profile["wrap"]) for c in contexts]
    planes = [deque() for _ in range(PLANES)]      # (ready cycle, word)
    free_from = [0] * PLANES
    up = [True] * PLANES
    down_until = [0] * PLANES
    down_since = [-10] * PLANES
    reset_cycles = sorted(rng.sample(range(2000, args.cycles - 100), profile["resets"]))
    lines = []
    in_reset = 0
    first_event = None

    for cycle in range(args.cycles):
        if reset_cycles and cycle == reset_cycles[0]:
            reset_cycles.pop(0)
            in_reset = rng.randint(1, 4)
            for queue in planes:
                queue.clear()
            for source in sources:
                source.next = rng.randrange(65536)
                source.sent.clear()
        if in_reset:
            in_reset -= 1
            lines.append(f"1 {sum(up[p] << p for p in range(PLANES)):x} 0 0 0 0 0")
            if not in_reset:
                # an event reaches the engine in the first cycle after the reset
                source = rng.choice(sources)
                first_event = event_word(0, 0, 1 << 9, source.context, source.next)
                source.next = (source.next + 1) & SEQ_MASK
            continue

        # plane loss and rejoin
        for p in range(PLANES):
            if up[p] and rng.random() < profile["down"]:
                up[p] = False
                down_since[p] = cycle
                down_until[p] = cycle + rng.choice([60, 200, 400, 1500, 4000])
                if rng.random() < 0.7:
                    planes[p].clear()
            elif not up[p] and cycle >= down_until[p]:
                up[p] = True

        # sources spray new cells onto the planes that are up
        live = [p for p in range(PLANES) if up[p]]
        if live and rng.random() < profile["rate"] * PLANES:
            source = rng.choice(sources)
            count = rng.randint(2, 4) if rng.random() < profile["burst"] else 1
            for _ in range(count):
                if rng.random() < profile["jump"]:
                    source.next = (source.next + rng.choice([200, 1000, 30000, 40000])) & SEQ_MASK
                seq = source.next
                source.next = (seq + 1) & SEQ_MASK
                source.sent.append(seq)
                if rng.random() < profile["lost"]:
                    continue
                hole = rng.random() < profile["hole"]
                pointer = HOLE_POINTER if hole else rng.randrange(6) << 9 | rng.randrange(512)
                plane = rng.choice(live)
                delay = rng.choice([0, 0, 1, 2, 5, 20, 60])
                planes[plane].append((cycle + delay, event_word(hole, plane, pointer, source.context, seq)))

        # stray copies: duplicates of recent numbers and late cells
        if live and rng.random() < profile["duplicate"] + profile["late"]:
            source = rng.choice(sources)
            if source.sent:
                if rng.random() < profile["duplicate"] / (profile["duplicate"] + profile["late"]):
                    seq = rng.choice(source.sent)
                else:
                    seq = (source.sent[0] - rng.randint(1, 2000)) & SEQ_MASK
                plane = rng.choice(live)
                hole = rng.random() < 0.3
                pointer = HOLE_POINTER if hole else rng.randrange(6) << 9 | rng.randrange(512)
                planes[plane].append((cycle, event_word(hole, plane, pointer, source.context, seq)))

        # each plane delivers in order, at most one cell a cycle
        words = []
        for p in range(PLANES):
            # a cell admitted as its plane is first seen down still reaches the engine
            delivering = up[p] or cycle < down_since[p] + 2
            if delivering and planes[p] and planes[p][0][0] <= cycle and free_from[p] <= cycle:
                words.append(planes[p].popleft()[1])
                free_from[p] = cycle + profile["spacing"]
        if first_event is not None:
            words = [first_event] + words[:PLANES - 1]
            first_event = None
        # admission decides in a rotating plane order
        rng.shuffle(words)
        slots = [0] * PLANES
        valid = 0
        positions = sorted(rng.sample(range(PLANES), len(words)))
        for position, word in zip(positions, words):
            slots[position] = word
            valid |= 1 << position
        upmask = sum(up[p] << p for p in range(PLANES))
        lines.append(f"0 {upmask:x} {valid:x} " + " ".join(f"{w:010x}" for w in slots))

    with open(args.output, "w") as out:
        out.write(f"config {gap} {down_timeout} {lossless:02x}\n")
        out.write(f"cycles {len(lines)}\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
