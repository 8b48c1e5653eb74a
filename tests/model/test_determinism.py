import os
import random
import subprocess
import sys
from pathlib import Path

from conftest import MODEL
from traffic import LIST_FIELDS, PLANES, Bench, base_config, write

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "modeltests"
CYCLES = 3000


def random_config():
    return base_config(G={0: 20, 2: 30, 3: 30, 5: 10, 7: 40}, H={2: 40, 3: 40},
                       lossless={2: True, 3: True}, strict={7: True},
                       alpha_shift={0: -1, 2: -2, 3: 0, 5: 3, 6: 1}, quantum={0: 3, 5: 2},
                       P=400, gap_timeout_us=2, plane_down_timeout_us=1)


def stimulus(seed):
    """Per-cycle inputs: new arrivals by plane, line_ready, plane_up, writes.
    Sequence numbers run per context with a few gaps, repeats and late
    numbers; plane 2 goes down for a while and the pool is rewritten."""
    rng = random.Random(seed)
    next_seq = {}
    cycles = []
    for cycle in range(CYCLES):
        arrivals = {}
        for plane in range(PLANES):
            if rng.random() < 0.12 and not (plane == 2 and 1200 <= cycle < 1700):
                source, cls = rng.randrange(12), rng.choice([0, 2, 3, 5, 6, 7])
                key = (source, cls)
                seq = next_seq.get(key, rng.randrange(1 << 16))
                roll = rng.random()
                if roll < 0.03:
                    seq -= rng.randrange(1, 300)
                elif roll < 0.06:
                    seq += rng.randrange(1, 4)
                next_seq[key] = (seq + 1) & 0xFFFF
                arrivals[plane] = (source, cls, seq & 0xFFFF)
        line_ready = not (800 <= cycle < 1100) and rng.random() < 0.9
        plane_up = [not (plane == 2 and 1200 <= cycle < 1700) for plane in range(PLANES)]
        writes = [write("P", 250)] if cycle == 2000 else []
        if cycle == 2400:
            writes = [write("P", 400), write("G", 60, cls=0)]
        cycles.append((arrivals, line_ready, plane_up, writes))
    return cycles


def drive(benches, cycles):
    for arrivals, line_ready, plane_up, writes in cycles:
        for bench in benches:
            for plane, (source, cls, seq) in arrivals.items():
                bench.send(plane, source, cls, seq)
            bench.step(line_ready=line_ready, plane_up=plane_up, writes=writes)


def trace_text(cfg, inputs):
    lines = ["fic-trace 1"]
    for name in LIST_FIELDS:
        lines.append(f"config {name} " + " ".join(str(int(v)) for v in getattr(cfg, name)))
    for name in ("P", "hyst", "gap_timeout_us", "plane_down_timeout_us"):
        lines.append(f"config {name} {getattr(cfg, name)}")
    lines.append(f"cycles {len(inputs)}")
    line_ready, plane_up = True, [True] * PLANES
    for number, cin in enumerate(inputs):
        tokens = [f"a{plane}={item.source}.{item.cls}.{item.seq}"
                  for plane, item in enumerate(cin.arrivals) if item is not None]
        if cin.line_ready != line_ready:
            line_ready = cin.line_ready
            tokens.append(f"line={int(line_ready)}")
        if cin.plane_up != plane_up:
            plane_up = list(cin.plane_up)
            tokens.append("up=" + "".join(str(int(up)) for up in plane_up))
        tokens += [f"w={name}:{value}" for name, value in cin.writes]
        if tokens:
            lines.append(f"{number} " + " ".join(tokens))
    return "\n".join(lines) + "\n"


def test_two_cores_side_by_side_agree():
    """Two cores in one process, stepped in turn on the same random traffic,
    give identical outputs in every cycle."""
    cycles = stimulus(7)
    first, second = Bench(random_config()), Bench(random_config())
    drive([first, second], cycles)
    assert len(first.outs) == CYCLES
    for ours, theirs in zip(first.outs, second.outs):
        assert repr(ours) == repr(theirs), f"cycle {ours.cycle}"
    kinds = {decision.region for out in first.outs for decision in out.decisions if decision}
    assert kinds >= {"reserve", "pool", "headroom", "drop"}
    assert first.releases() and first.departures("discard") and first.departures("line")


def test_replay_identical_across_processes():
    """The same trace replayed by run_trace.py in two processes with
    different string hash seeds gives byte-identical results."""
    cycles = stimulus(11)
    bench = Bench(random_config())
    drive([bench], cycles)
    BUILD.mkdir(parents=True, exist_ok=True)
    trace = BUILD / "random.trace"
    trace.write_text(trace_text(bench.cfg, bench.inputs))

    results = []
    for seed in ("1", "2"):
        path = BUILD / f"random_{seed}.result"
        env = dict(os.environ, PYTHONHASHSEED=seed)
        done = subprocess.run([sys.executable, str(MODEL / "run_trace.py"), str(trace),
                               "--write", str(path)], capture_output=True, text=True,
                              timeout=300, env=env)
        assert done.returncode == 0, done.stderr
        results.append(path.read_bytes())
    assert results[0] == results[1]
    assert len(results[0].splitlines()) > 500
