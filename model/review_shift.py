#!/usr/bin/env python3
"""A window_shift step while the lane adapts, with and without moving the coefficients."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import enc_model  # noqa: E402
import review_phase  # noqa: E402

SEED = 29
CYCLES = 21504
WINDOW = 64
BEFORE_WINDOWS = 16
BAND_DB = 3.0

# Management accesses are carried out one at a time, and we give each one
# 16 cycles. An access at cycle n rides with word n + 1, so a write is used
# from cycle n + 1 (window_shift from n + 2) and a read returns what cycle n
# used. Every access rides with slot 5 of a block, away from slots 0 and 8.
PACE = 16
STEP = 12804


def addresses(taps):
    """Coefficient addresses in register order, echo taps first."""
    return list(range(taps)) + [0x10 + 4 * q + t for q in range(enc_model.AGGRESSORS)
                                for t in range(enc_model.NEXT_TAPS)]


def moved_from(address, step, taps):
    """Address whose value coefficient address takes after a step, or None
    where that tap lies outside the window."""
    if address < 0x10:
        source = address + step
        return source if 0 <= source < taps else None
    tap = (address - 0x10) % enc_model.NEXT_TAPS
    if 0 <= tap + step < enc_model.NEXT_TAPS:
        return address + step
    return None


def procedure(step, taps, values):
    """Reads before the step and writes after it, as (cycle, address) and
    (cycle, address, data). values maps each read address to what it
    returned, and may be None before the reads are known."""
    sources = sorted({moved_from(a, step, taps) for a in addresses(taps)} - {None})
    reads = [(STEP - PACE * (len(sources) - index), address) for index, address in enumerate(sources)]
    writes = []
    for index, address in enumerate(addresses(taps)):
        source = moved_from(address, step, taps)
        data = 0 if source is None or values is None else values[source]
        writes.append((STEP + PACE * (index + 1), address, data))
    return reads, writes


def left(shift, offset, window, taps):
    """Echo and NEXT power (LSB^2) outside the windows."""
    return (review_phase.outside(review_phase.assumed_echo(shift), window, taps),
            review_phase.outside(review_phase.next_response(shift), window + offset, 4))


def step_point(step, offset, taps):
    """Echo shift at which window_shift step leaves as much echo and NEXT
    power outside as window_shift 0, found by bisection. Timing recovery
    steps there, because it keeps the setting that leaves the least."""
    def gain(shift):
        return sum(left(shift, offset, 0, taps)) - sum(left(shift, offset, step, taps))

    near, far = 0.0, 1.5 * step
    if gain(near) >= 0 or gain(far) <= 0:
        raise ValueError(f"no step point for window_shift {step} between shifts {near} and {far}")
    for _ in range(40):
        middle = 0.5 * (near + far)
        if gain(middle) < 0:
            near = middle
        else:
            far = middle
    return far


def afe_samples(rng, own, others, shift, samples):
    """AFE of the assumed echo and the channel's NEXT at an echo shift in
    symbols, built as the phase review builds it."""
    lags = review_phase.LAGS
    future = np.zeros(-lags[0] - (own.shape[-1] - samples))
    history = np.concatenate([np.full(lags[-1], -15.0), own, future])
    signal = np.convolve(history, review_phase.assumed_echo(shift), mode="valid")[:samples]
    response = review_phase.next_response(shift)
    for q in range(enc_model.AGGRESSORS):
        line = np.concatenate([np.full(lags[-1], -15.0), others[q], future])
        signal += np.convolve(line, response[q], mode="valid")[:samples]
    signal += rng.normal(0.0, 1.0, samples)
    return np.clip(np.round(signal), -512, 511).astype(np.int64)


def window_power(out, first):
    """Residual power in LSB^2 of each 64-cycle window from cycle first on."""
    samples = (out[3 * first:] / 4.0) ** 2
    count = len(samples) // (3 * WINDOW)
    return samples[:count * 3 * WINDOW].reshape(count, 3 * WINDOW).mean(axis=1)


def figures(out, effect):
    """Level before the step, worst window after it and the cycles until the
    residual stays within the band, None if it never does."""
    before = window_power(out, effect - BEFORE_WINDOWS * WINDOW)[:BEFORE_WINDOWS]
    level = float(np.mean(before))
    after = window_power(out, effect)
    out_of_band = np.nonzero(after > level * 10 ** (BAND_DB / 10.0))[0]
    if len(out_of_band) and out_of_band[-1] == len(after) - 1:
        recovery = None
    else:
        recovery = WINDOW * (int(out_of_band[-1]) + 1 if len(out_of_band) else 0)
    return level, after, recovery


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--no-procedure", action="store_true",
                        help="leave the coefficients as they are in the runs with the procedure (must fail)")
    args = parser.parse_args()
    taps = args.echo_taps
    status = 0

    # Accesses of the procedure and the bound on its recovery. The lane_ctrl
    # write's other fields apply from STEP + 1 and its shift to the line
    # entries of STEP + 2.
    reads, writes = procedure(-1, taps, None)
    effect = STEP + 2
    last_write = writes[-1][0]
    bound = (len(writes) + 1) * PACE + WINDOW
    print(f"ECHO_TAPS {taps}, mu 2, tail off, assumed echo and channel NEXT, {CYCLES} cycles")
    print(f"one management access every {PACE} cycles: {len(reads)} reads from cycle {reads[0][0]}, the lane_ctrl "
          f"write at cycle {STEP} (first line entries with the new shift in cycle {effect}), {len(writes)} "
          f"coefficient writes from cycle {writes[0][0]} to {last_write}")
    print(f"bound: {len(writes) + 1} accesses x {PACE} cycles = {(len(writes) + 1) * PACE} cycles, plus one "
          f"{WINDOW}-cycle window = {bound} cycles from cycle {effect}")

    # The echo and the NEXT have drifted from power-on (shift 0) to the
    # point where timing recovery steps, and next_offset stays at its
    # power-on value
    offset = min(range(4), key=lambda o: left(0.0, o, 0, taps)[1])
    steps = (-1, 1)
    shifts = {step: step_point(step, offset, taps) for step in steps}
    print(f"next_offset {offset} from power-on; power left outside the windows in dB LSB2 at the step points:")
    print("  step  echo shift  window_shift  echo left  NEXT left  both")
    for step in steps:
        for window in (0, step):
            echo_left, next_left = left(shifts[step], offset, window, taps)
            print(f"  {step:+4d}  {shifts[step]:10.3f}  {window:12d}  {review_phase.db(echo_left):9.1f}"
                  f"  {review_phase.db(next_left):9.1f}  {review_phase.db(echo_left + next_left):4.1f}")

    rng = np.random.default_rng(SEED)
    samples = 3 * CYCLES
    levels = enc_model.code_to_level(rng.integers(0, 16, size=(4, samples + 3)))
    own, others = enc_model.lane_inputs(levels, 0)
    afe = {step: afe_samples(rng, own, others, shifts[step], samples) for step in steps}
    start = review_phase.lane_ctrl(offset, 0)

    def run(entries):
        """Each entry is (step, shift after the step, reads, writes)."""
        batch = len(entries)
        schedule = np.stack([enc_model.shift_schedule(CYCLES, [(STEP + 1, review_phase.lane_ctrl(offset, window))])
                             for _, window, _, _ in entries])
        return enc_model.simulate(np.repeat(own[None], batch, 0), np.repeat(others[None], batch, 0),
                                  np.stack([afe[step] for step, _, _, _ in entries]),
                                  np.ones((batch, CYCLES), dtype=bool), np.full(batch, start),
                                  np.zeros(batch, dtype=np.int64), echo_taps=taps, window_shift=schedule,
                                  coefficient_writes=[w for _, _, _, w in entries],
                                  coefficient_reads=[r for _, _, r, _ in entries])

    # (a) the step alone, beside the same lane without a step
    plans = {step: procedure(step, taps, None) for step in steps}
    kept = run([(step, step, plans[step][0], []) for step in steps] + [(step, 0, [], []) for step in steps])
    values = {}
    for index, step in enumerate(steps):
        values[step] = {address: value for (_, address), value in zip(plans[step][0], kept.coefficient_reads[index])}

    # (b) the step with the procedure
    moved = {step: procedure(step, taps, values[step]) for step in steps}
    if args.no_procedure:
        moved = {step: (plan_reads, []) for step, (plan_reads, _) in moved.items()}
    fixed = run([(step, step, moved[step][0], moved[step][1]) for step in steps])

    names = {"a": "coefficients left", "b": "with the procedure", "none": "no step"}
    results = {}
    for index, step in enumerate(steps):
        results[("a", step)] = figures(kept.out[index], effect)
        results[("none", step)] = figures(kept.out[index + len(steps)], effect)
        results[("b", step)] = figures(fixed.out[index], effect)

    print(f"residual per {WINDOW}-cycle window in dB LSB2, the level before being the mean of the "
          f"{BEFORE_WINDOWS} windows before cycle {effect}; recovery counts the cycles from {effect} to the end of "
          f"the last window more than {BAND_DB:.0f} dB over that level")
    print("  step  run                 before  worst after  recovery (cycles)  first eight windows after, dB over before")
    for step in steps:
        for run_name in ("none", "a", "b"):
            level, after, recovery = results[(run_name, step)]
            rise = " ".join(f"{review_phase.db(value) - review_phase.db(level):5.1f}" for value in after[:8])
            shown = f"{recovery:d}" if recovery is not None else f"> {WINDOW * len(after)}"
            print(f"  {step:+4d}  {names[run_name]:18s}  {review_phase.db(level):6.2f}  "
                  f"{review_phase.db(np.max(after)):11.2f}  {shown:>17s}  {rise}")

    print("coefficients read before the step (echo taps, then NEXT by aggressor):")
    for step in steps:
        print(f"  step {step:+d}: " + " ".join(f"{values[step][address]}" for address in sorted(values[step])))

    # Checks
    for step in steps:
        floor = review_phase.NOISE + sum(left(shifts[step], offset, 0, taps))
        quiet = results[("none", step)][2] == 0
        same = fixed.coefficient_reads[steps.index(step)] == kept.coefficient_reads[steps.index(step)]
        print(f"{'PASS' if quiet and same else 'MISS'} step {step:+d}: without a step every window stays within "
              f"{BAND_DB:.0f} dB of the level before ({review_phase.db(results[('none', step)][0]):.2f} dB, "
              f"floor {review_phase.db(floor):.2f} dB), and both runs read the same coefficients")
        status |= not (quiet and same)

        recovery = results[("a", step)][2]
        shown = "never" if recovery is None else f"after {recovery} cycles"
        slow = recovery is None or recovery > bound
        print(f"{'PASS' if slow else 'MISS'} step {step:+d} with the coefficients left as they are: the finding shows, "
              f"recovery {shown}, worst window {review_phase.db(np.max(results[('a', step)][1])):.1f} dB")
        status |= not slow

        recovery = results[("b", step)][2]
        shown = "never" if recovery is None else f"after {recovery} cycles"
        fast = recovery is not None and recovery <= bound
        print(f"{'PASS' if fast else 'MISS'} step {step:+d} with the procedure: recovery within {bound} cycles "
              f"({shown}, worst window {review_phase.db(np.max(results[('b', step)][1])):.1f} dB)")
        status |= not fast

    print("REVIEW", "FAIL" if status else "PASS", "shift")
    return status


if __name__ == "__main__":
    sys.exit(main())
