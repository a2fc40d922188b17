#!/usr/bin/env python3
"""Vectors for the engine unit testbench, from the reference model."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import ric_model as model  # noqa: E402

WORDS = 256
SNAP_BLOCK = 32


def package_text(taps):
    text = model.PACKAGE_PATH.read_text()
    return re.sub(r"localparam int TAPS = \d+;", f"localparam int TAPS = {taps};", text)


def round_samples(taps):
    return (3 * taps * taps + 10 * taps + 118) // 5


def image(P, w, taps, mark=True):
    words = model.sram_image(P, w)
    if not mark:
        words[-1] = 0
    return words + [0] * (WORDS - len(words))


def random_sample(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--init-after", type=int, default=5)
    parser.add_argument("--lambda-shift", type=int, default=7)
    # 1 + 2**-10 rather than 1.0, so that the products of an initial P end exactly half way
    # between two rounding steps and a carry lost in the accumulation shows
    parser.add_argument("--delta-inv", type=lambda v: int(v, 0), default=0x01004000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taps = args.taps
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ric_pkg.sv").write_text(package_text(taps))
    lambda_shift = max(3, min(10, args.lambda_shift))
    delta = args.delta_inv

    # stored state before the reset: 0 without mark, 1 wide, 2 trained, 3 an indefinite P
    states = [model.initial_state(delta, taps) for _ in range(4)]
    trained_P, trained_w = model.initial_state(0x00400000, taps)
    for _ in range(3):
        x = [random_sample(rng, 12000) for _ in range(taps)]
        e = random_sample(rng, 4000)
        trained_P, trained_w, _, _ = model.rls_update(trained_P, trained_w, x, e, lambda_shift, delta)
    bad_P, _ = model.initial_state(-0x00800000, taps)
    bad_w = [random_sample(rng, 1 << 28) for _ in range(taps)]
    # a stored state with large entries, so that the first update saturates
    wide_P = [(rng.randint(-(1 << 30), 1 << 30), rng.randint(-(1 << 30), 1 << 30))
              for _ in range(model.matrix_words(taps))]
    for i in range(taps):
        wide_P[model.matrix_address(i, i, taps)] = ((1 << 31) - 1 - rng.randint(0, 1 << 20), 0)
    # An indefinite corner: with x = (X, X, 0, ...) in the first round s stays small while u is
    # large, so the gains saturate and the update terms reach beyond 33 bits of either sign.
    wide_P[model.matrix_address(0, 0, taps)] = (1 << 30, 0)
    wide_P[model.matrix_address(1, 1, taps)] = (-(1 << 30) + (1 << 20), 0)
    wide_P[model.matrix_address(0, 1, taps)] = (0, 0)
    wide_w = [(rng.choice((-1, 1)) * ((1 << 31) - 1 - rng.randint(0, 1 << 12)),
               rng.choice((-1, 1)) * ((1 << 31) - 1 - rng.randint(0, 1 << 12))) for _ in range(taps)]
    stored = [
        [rng.getrandbits(64) for _ in range(WORDS)],
        image(wide_P, wide_w, taps),
        image(trained_P, trained_w, taps),
        image(bad_P, bad_w, taps),
    ]
    with open(out / "sram_init.hex", "w") as handle:
        for words in stored:
            for word in words:
                handle.write(f"{word:016x}\n")

    # restore pass
    checkpoints = []
    states = [
        model.initial_state(delta, taps),
        (list(wide_P), list(wide_w)),
        (list(trained_P), list(trained_w)),
        (list(bad_P), list(bad_w)),
    ]
    checkpoints.append({"states": [(list(P), list(w)) for P, w in states], "restored": 0b0001,
                        "skipped": 0, "reinit": 0})

    snapshots = []
    counts = {"updated": 0, "big": 0, "reinit": 0, "skipped": 0}
    for index in range(args.rounds):
        skipped = 0
        reinit = 0
        block = []
        for antenna in range(4):
            amplitude = 2000 if index % 3 == 0 else 15000
            x = [random_sample(rng, amplitude) for _ in range(taps)]
            e = random_sample(rng, 6000 if index % 2 else 30000)
            if index % 4 == 3:
                x = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(taps)]
                e = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            if index == 0 and antenna == 1:
                x = [(20000, -15000), (20000, -15000)] + [(0, 0)] * (taps - 2)
            valid = not (index == 1 and antenna == 1)
            done = not (index == 2 and antenna == 2)
            block.append((x, e, valid, done))
            if not (valid and done):
                skipped |= 1 << antenna
                counts["skipped"] += 1
                continue
            P, w = states[antenna]
            P, w, outcome, detail = model.rls_update(P, w, x, e, lambda_shift, delta)
            states[antenna] = (P, w)
            counts["big"] += int(detail["big"])
            if outcome == model.REINIT:
                reinit |= 1 << antenna
                counts["reinit"] += 1
            else:
                counts["updated"] += 1
        snapshots.append(block)
        checkpoints.append({"states": [(list(P), list(w)) for P, w in states], "restored": 0,
                            "skipped": skipped, "reinit": reinit})
        if index + 1 == args.init_after:
            states = [model.initial_state(delta, taps) for _ in range(4)]
            checkpoints.append({"states": [(list(P), list(w)) for P, w in states], "restored": 0,
                                "skipped": 0, "reinit": 0})

    with open(out / "snapshots.hex", "w") as handle:
        for block in snapshots:
            for x, e, valid, done in block:
                words = [model.pack_sample(v) for v in x] + [model.pack_sample(e), int(valid)]
                words += [0] * (SNAP_BLOCK - 1 - len(words)) + [int(done)]
                for word in words:
                    handle.write(f"{word:08x}\n")

    with open(out / "expect_sram.hex", "w") as sram, open(out / "expect_taps.hex", "w") as tap_file, \
            open(out / "expect_status.hex", "w") as status:
        for checkpoint in checkpoints:
            for P, w in checkpoint["states"]:
                for word in image(P, w, taps):
                    sram.write(f"{word:016x}\n")
                words = [model.pack_sample(model.tap_from_weight(v)) for v in w]
                for word in words + [0] * (SNAP_BLOCK - len(words)):
                    tap_file.write(f"{word:08x}\n")
            status.write(f"{checkpoint['restored'] | checkpoint['skipped'] << 4 | checkpoint['reinit'] << 8:03x}\n")

    print(f"N={taps}: " + ", ".join(f"{name} {value}" for name, value in counts.items()))

    settings = {
        "TAPS": taps,
        "ROUND_SAMPLES": round_samples(taps),
        "CHECKPOINTS": len(checkpoints),
        "ROUNDS": args.rounds,
        "INIT_AFTER": args.init_after,
        "LAMBDA_SHIFT": lambda_shift,
        "DELTA_INV": delta,
    }
    with open(out / "settings.svh", "w") as handle:
        for name, value in settings.items():
            handle.write(f"localparam int TB_{name} = {value};\n")


if __name__ == "__main__":
    main()
