#!/usr/bin/env python3
"""Write the partition testbench vectors from the reference model."""

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import ric_model as model  # noqa: E402

TAPS = model.TAPS
LEAD = model.LEAD

# name: integer delay, fraction, power threshold, seed, rx lag in clk_d2 cycles,
# and a delay change (first sample, integer delay, fraction) or None
CASES = {
    "normal": (3, 77, 0x2000, 1, 5 * LEAD, None),
    "edges": (15, 255, 0x1000, 2, 5 * LEAD + 3, (333, 0, 1)),
    "zero": (0, 0, 0x0800, 3, 5 * LEAD + 1, (290, 12, 200)),
    "late": (7, 128, 0x1000, 4, 8, None),
}

SAMPLES = 700
ROUND_SPACING = 47
SNAPSHOT_OFFSET = 11


def random_sample(rng, scale):
    return (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))


def reference_stream(rng):
    """Reference from count LEAD on, in live and idle stretches, with full-scale bursts."""
    reference = [(0, 0)] * SAMPLES
    live = [False] * SAMPLES
    count = LEAD
    playing = True
    while count < SAMPLES:
        length = rng.randint(30, 140)
        scale = rng.choice([4000, 12000, 32768])
        for position in range(count, min(count + length, SAMPLES)):
            if playing:
                reference[position] = random_sample(rng, scale)
                live[position] = True
        count += length
        playing = not playing
    return reference, live


def build(name, case, out):
    delay, mu, threshold, seed, lag, change = case
    change_sample, new_delay, new_mu = change if change else (SAMPLES, delay, mu)
    rng = random.Random(seed)
    reference, reference_live = reference_stream(rng)

    # aligned samples as the model's simulate builds them
    aligned = [(0, 0)] * SAMPLES
    aligned_live = [False] * SAMPLES
    for count in range(LEAD, SAMPLES):
        sample_delay, sample_mu = (delay, mu) if count < change_sample else (new_delay, new_mu)
        line = []
        live_line = []
        for back in range(sample_delay + 4):
            index = count - back
            inside = index >= LEAD
            line.append(reference[index] if inside else (0, 0))
            live_line.append(reference_live[index] if inside else False)
        aligned[count], aligned_live[count] = model.align(line, live_line, sample_delay, sample_mu)

    def vector(count):
        x = []
        live = True
        for k in range(TAPS):
            index = count - k
            if index >= LEAD:
                x.append(aligned[index])
                live = live and aligned_live[index]
            else:
                x.append((0, 0))
                live = False
        return x, live

    # tap rounds: new taps take effect at sample switch, the snapshot follows
    rounds = []
    switch = LEAD + 20
    while switch + SNAPSHOT_OFFSET + 30 < SAMPLES:
        scale = rng.choice([2000, 8000, 32768])
        rounds.append((switch, [random_sample(rng, scale) for _ in range(TAPS)]))
        switch += ROUND_SPACING
    snapshots = [switch_sample + SNAPSHOT_OFFSET for switch_sample, _ in rounds]

    received = [random_sample(rng, rng.choice([3000, 32768])) for _ in range(SAMPLES)]
    late = name == "late"
    expected = []
    present = []
    active = [(0, 0)] * TAPS
    schedule = dict(rounds)
    for tag in range(SAMPLES):
        active = schedule.get(tag, active)
        cancelled = tag >= LEAD and not late
        if cancelled:
            x, _ = vector(tag)
            expected.append(model.cancel(received[tag], model.fir(active, x)))
        else:
            expected.append(received[tag])
        present.append(cancelled)

    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{value:x}" for value in (delay, mu, threshold, lag, SAMPLES, len(rounds), len(snapshots), LEAD,
                                          change_sample, new_delay, new_mu)]
    (out / "config.hex").write_text("\n".join(lines) + "\n")
    (out / "reference.hex").write_text("".join(
        f"{int(reference_live[n]):01x}{model.pack_sample(reference[n]):08x}\n" for n in range(SAMPLES)))
    (out / "received.hex").write_text("".join(f"{model.pack_sample(d):08x}\n" for d in received))
    (out / "expected.hex").write_text("".join(
        f"{int(not present[t]):01x}{model.pack_sample(expected[t]):08x}\n" for t in range(SAMPLES)))
    tap_lines = []
    for switch_sample, taps in rounds:
        tap_lines.append(f"{switch_sample:08x}")
        tap_lines.extend(f"{model.pack_sample(w):08x}" for w in taps)
    (out / "taps.hex").write_text("\n".join(tap_lines) + "\n")
    snapshot_lines = []
    for sample in snapshots:
        x, live = vector(sample)
        ok = model.snapshot_valid(x, live, present[sample], threshold)
        snapshot_lines.append(f"{sample:08x}")
        snapshot_lines.extend(f"{model.pack_sample(v):08x}" for v in x)
        snapshot_lines.append(f"{model.pack_sample(expected[sample]):08x}")
        snapshot_lines.append(f"{int(live and present[sample]) * 2 + int(ok):08x}")
    (out / "snapshots.hex").write_text("\n".join(snapshot_lines) + "\n")
    valid_count = sum(int(line, 16) & 1 for line in snapshot_lines[TAPS + 2::TAPS + 3])
    print(f"{name}: {len(rounds)} rounds, {len(snapshots)} snapshots, {valid_count} valid")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--taps", type=int, default=model.TAPS, help="filter length, for a package built with it")
    arguments = parser.parse_args()
    global TAPS
    TAPS = arguments.taps
    for name, case in CASES.items():
        build(name, case, arguments.out / name)


if __name__ == "__main__":
    main()
