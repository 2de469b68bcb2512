#!/usr/bin/env python3
"""Cost of the fourth register in the short LMS loop, on the model channel."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import enc_model  # noqa: E402

SEED = 23
ALLOWED_COST_DB = 0.5
MIN_GAIN_DB = 10.0


def short_fir(own, others, afe, mu, delay, echo_taps):
    """Short FIR and sign-error LMS without the tail, in which the update from
    the residual of cycle m reaches the coefficients of cycle m + delay."""
    batch, samples = own.shape
    cycles = samples // 3
    pad = echo_taps + 4
    own_pad = np.concatenate([np.full((batch, pad), -15), own], axis=1)
    others_pad = np.concatenate([np.full((batch, 3, pad), -15), others], axis=2)
    taps = echo_taps + 12
    acc = np.zeros((batch, taps), dtype=np.int64)
    pipeline = [np.zeros((batch, taps), dtype=np.int64) for _ in range(delay - 1)]
    scale = (np.int64(1) << np.asarray(mu, dtype=np.int64))[:, None]
    out = np.zeros((batch, samples), dtype=np.int64)
    for n in range(cycles):
        coefficient = acc >> 8
        gradient = np.zeros((batch, taps), dtype=np.int64)
        for i in range(3):
            u = pad + 3 * n + i
            row = np.concatenate([own_pad[:, u - echo_taps + 1:u + 1][:, ::-1],
                                  others_pad[:, :, u - 3:u + 1][:, :, ::-1].reshape(batch, 12)], axis=1)
            e = (64 * afe[:, 3 * n + i] - np.sum(coefficient * row, axis=1)) >> 4
            out[:, 3 * n + i] = np.clip(e, -2048, 2047)
            gradient += np.sign(e)[:, None] * row
        pipeline.append(gradient)
        old = pipeline.pop(0)
        if n >= delay - 1:
            acc = np.clip(acc + old * scale, -(1 << 23), (1 << 23) - 1)
    return out


def stimulus(cycles, count):
    rng = np.random.default_rng(SEED)
    levels = enc_model.code_to_level(rng.integers(0, 16, size=(4, 3 * cycles)))
    own, others = enc_model.lane_inputs(levels, 0)
    pair = channel.PairChannel(0, shift=0.0, tail=False, seed=0)
    afe = pair.afe(own, others, np.random.default_rng(SEED + 1))
    repeat = lambda value: np.repeat(value[None], count, 0)  # noqa: E731
    return repeat(own), repeat(others), repeat(afe)


def db(value):
    return 10.0 * np.log10(np.maximum(value, 1e-12))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=16384)
    args = parser.parse_args()
    taps = args.echo_taps
    status = 0

    # The loop written here against the bit-exact model, which holds four
    # registers; three must differ from it
    own, others, afe = stimulus(1024, 2)
    valid = np.ones((2, 1024), dtype=bool)
    lane_ctrl = np.array([1 | (2 << 1), 1 | (7 << 1)])
    model = enc_model.simulate(own, others, afe, valid, lane_ctrl, np.zeros(2, dtype=np.int64), echo_taps=taps)
    four = short_fir(own, others, afe, [2, 7], 4, taps)
    three = short_fir(own, others, afe, [2, 7], 3, taps)
    same = np.array_equal(four, model.out)
    print(f"{'PASS' if same else 'MISS'} four-register loop equals model/enc_model.py bit for bit (mu 2 and 7)")
    differs = not np.array_equal(three, model.out)
    print(f"{'PASS' if differs else 'MISS'} a three-register loop does not")
    status |= not (same and differs)

    # Every mu with three, four and five registers
    delays = (3, 4, 5)
    cases = [(mu, delay) for delay in delays for mu in range(8)]
    own, others, afe = stimulus(args.cycles, len(cases))
    results = {}
    for delay in delays:
        picked = [index for index, case in enumerate(cases) if case[1] == delay]
        out = short_fir(own[picked], others[picked], afe[picked], list(range(8)), delay, taps)
        blocks = out.reshape(len(picked), -1, enc_model.BLOCK)
        power = np.mean((blocks / 4.0) ** 2, axis=2)
        for mu in range(8):
            final = db(np.mean(power[mu, -power.shape[1] // 4:]))
            average = np.convolve(power[mu], np.ones(16) / 16, mode="valid")
            below = np.nonzero(db(average) <= final + 1.0)[0]
            settle = (below[0] + 16) * 16 * 0.9375e-3 if len(below) else float("nan")
            results[(mu, delay)] = (final, settle)
    uncancelled = db(np.mean((afe[0] * 1.0) ** 2))
    print(f"residual (dB LSB2) and time to within 1 dB of it (us), ECHO_TAPS {taps}, tail off, "
          f"{args.cycles} cycles; uncancelled {uncancelled:.1f} dB")
    print("  mu  " + "  ".join(f"{d} registers       " for d in delays))
    for mu in range(8):
        print(f"  {mu:2d}  " + "  ".join(f"{results[(mu, d)][0]:7.2f} {results[(mu, d)][1]:6.2f} us   " for d in delays))

    cost = results[(2, 4)][0] - results[(2, 3)][0]
    ok = cost <= ALLOWED_COST_DB
    print(f"{'PASS' if ok else 'MISS'} the fourth register costs {cost:+.2f} dB at the reset mu 2 "
          f"(at most {ALLOWED_COST_DB} dB)")
    status |= not ok
    worst = max(results[(mu, 4)][0] for mu in range(8))
    ok = worst <= uncancelled - MIN_GAIN_DB
    print(f"{'PASS' if ok else 'MISS'} every mu converges with four registers (worst {worst:.2f} dB, "
          f"{uncancelled - worst:.1f} dB below the uncancelled samples)")
    status |= not ok
    print(f"  mu 7: {results[(7, 4)][0] - results[(7, 3)][0]:+.2f} dB for the fourth register, "
          f"{results[(7, 5)][0] - results[(7, 4)][0]:+.2f} dB more for a fifth")
    print("REVIEW", "FAIL" if status else "PASS", "loop")
    return status


if __name__ == "__main__":
    sys.exit(main())
