#!/usr/bin/env python3
"""Residual interference per round on the workload, fixed-point model against a floating-point RLS."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ric_model as model  # noqa: E402
from gen_cases import FULL_SCALE, build_workload  # noqa: E402


def to_complex(values, scale):
    return np.array([complex(*v) for v in values]) / scale


def float_rls(workload, result):
    """Same snapshots and skips, a priori error from the float taps, P0 = DELTA_INV * I."""
    config = workload.config
    lam = 1 - 2.0 ** -config.clamped_lambda_shift()
    delta_inv = model.wrap(config.delta_inv, 32) / 2 ** 24
    P = [np.eye(config.taps, dtype=complex) * delta_inv for _ in range(4)]
    w = [np.zeros(config.taps, complex) for _ in range(4)]
    history = []
    for r in result.rounds:
        for antenna in range(4):
            if not r.valid[antenna]:
                continue
            x = to_complex(r.vector[antenna], FULL_SCALE)
            d = complex(*workload.received[r.sample][antenna]) / FULL_SCALE
            e = d - np.vdot(w[antenna], x)
            u = P[antenna] @ x
            k = u / (lam + np.vdot(x, u).real)
            w[antenna] = w[antenna] + k * np.conj(e)
            P[antenna] = (P[antenna] - np.outer(k, u.conj())) / lam
        history.append([v.copy() for v in w])
    return history


def windows(result, num_samples):
    """Tags filtered with the taps of each round."""
    spans = []
    for r in result.rounds:
        start = r.sample + model.ROUND_SAMPLES
        stop = min(start + model.ROUND_SAMPLES, num_samples)
        spans.append((start, stop))
    return spans


def residual_db(residual, interference):
    return 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(interference) ** 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--all", action="store_true", help="print every round")
    args = parser.parse_args()

    workload = build_workload()
    result = model.simulate(workload.config, workload.symbols, workload.received)
    float_history = float_rls(workload, result)
    num_samples = workload.num_samples
    taps = workload.config.taps

    output = np.array([[complex(*row[a]) for a in range(4)] for row in result.output]).T
    received = np.array([[complex(*row[a]) for a in range(4)] for row in workload.received]).T
    live_end = max(t for t in range(num_samples) if result.reference_live[t])

    # float taps applied to the same aligned samples
    aligned = [to_complex(result.aligned[a], 1.0) for a in range(4)]

    def float_estimate(antenna, weights, start, stop):
        estimate = np.zeros(stop - start, complex)
        for k in range(taps):
            estimate += np.conj(weights[k]) * aligned[antenna][start - k:stop - k]
        return estimate

    print(f"TAPS {taps}, LAMBDA_SHIFT {workload.config.clamped_lambda_shift()}, "
          f"DELTA_INV {workload.config.delta_inv / 2 ** 24:g}, ROUND_SAMPLES {model.ROUND_SAMPLES}")
    print("residual interference after round k over the samples its taps filter, dB against the interference")
    print("fixed: model output less wanted signal and noise; float: floating-point RLS on the same snapshots")
    header = "round  first tag " + "".join(f"  ant{a} fixed  float" for a in range(4)) + "   tap mismatch dB"
    print(header)

    first = None
    rows = []

    for index, (r, (start, stop)) in enumerate(zip(result.rounds, windows(result, num_samples))):
        if stop - start < model.ROUND_SAMPLES // 2 or stop > live_end + 1 or not any(r.valid):
            continue
        if first is None:
            first = index
        cells = []
        mismatch = []
        for antenna in range(4):
            interference = workload.interference[antenna][start:stop]
            background = workload.background[antenna][start:stop]
            fixed = residual_db(output[antenna][start:stop] - background, interference)
            float_out = received[antenna][start:stop] - float_estimate(antenna, float_history[index][antenna], start, stop)
            floating = residual_db(float_out - background, interference)
            cells.append(f"  {fixed:10.1f} {floating:6.1f}")
            fixed_w = to_complex(result.weights_by_round[index][antenna], 2 ** 30)
            float_w = float_history[index][antenna]
            mismatch.append(20 * np.log10(np.linalg.norm(fixed_w - float_w) / np.linalg.norm(float_w) + 1e-12))
        rows.append((r.index, index - first, r.sample + model.ROUND_SAMPLES, cells, max(mismatch)))

    for number, (j, k, tag, cells, mismatch) in enumerate(rows):
        if args.all or k < 10 or k % 5 == 0 or number == len(rows) - 1:
            print(f"{j:5d}  {tag:9d}" + "".join(cells) + f"   {mismatch:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
