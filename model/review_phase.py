#!/usr/bin/env python3
"""Reach of the echo and NEXT windows over the rx phases that the plan allows."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import enc_model  # noqa: E402

NOISE = 1.0 + 1.0 / 12.0
FLOOR_RISE_DB = 3.0
LAGS = np.arange(-12, 40)
SEED = 11


def assumed_echo(shift):
    """A near echo that meets the plan's assumption exactly: at shift 0 its
    energy is within lags 1 to ECHO_TAPS - 4 (1 to 4 at eight taps), with the
    peak power of the model channel's hybrid echo. Sampled at every lag,
    negative ones included, because an AFE sample also holds the echo of
    symbols that the FIR window cannot reach."""
    x = LAGS - shift
    pulse = channel.gauss(x, 2.5, 0.75)
    main = channel.near_echo(np.arange(0, 40) - 0.0)
    return pulse * np.sqrt(np.sum(main ** 2) / np.sum(pulse ** 2))


def next_response(shift):
    """NEXT of the three aggressors of lane 0, as in the model channel."""
    x = LAGS - shift
    return np.stack([channel.next_pulse(x, gain) for gain in channel.NEXT_GAINS[0]])


def outside(response, first, count):
    """Power (LSB^2) that a window of count taps from lag first leaves."""
    inside = (LAGS >= first) & (LAGS < first + count)
    return channel.LEVEL_VARIANCE * float(np.sum(response[..., ~inside] ** 2))


def db(value):
    return 10.0 * np.log10(max(value, 1e-12))


def converge(shifts, echo_taps, cycles):
    """Bit-exact model, short FIR only (tail off), mu 2, on the assumed echo
    and the channel's NEXT, with next_offset following the shift."""
    rng = np.random.default_rng(SEED)
    levels = enc_model.code_to_level(rng.integers(0, 16, size=(4, 3 * cycles)))
    own, others = enc_model.lane_inputs(levels, 0)
    pad = -LAGS[0]
    afe = []
    offsets = []
    for shift in shifts:
        echo = assumed_echo(shift)
        nxt = next_response(shift)
        history = np.concatenate([np.full(LAGS[-1], -15.0), own, np.zeros(pad)])
        signal = np.convolve(history, echo, mode="valid")[:len(own)]
        for q in range(3):
            line = np.concatenate([np.full(LAGS[-1], -15.0), others[q], np.zeros(pad)])
            signal += np.convolve(line, nxt[q], mode="valid")[:len(own)]
        signal += rng.normal(0.0, 1.0, len(own))
        afe.append(np.clip(np.round(signal), -512, 511).astype(np.int64))
        offsets.append(channel.next_offset_for(shift))
    batch = len(shifts)
    lane_ctrl = np.array([1 | (2 << 1) | (offset << 4) for offset in offsets])
    result = enc_model.simulate(np.repeat(own[None], batch, 0), np.repeat(others[None], batch, 0),
                                np.stack(afe), np.ones((batch, cycles), dtype=bool),
                                lane_ctrl, np.zeros(batch, dtype=np.int64), echo_taps=echo_taps)
    tail = result.out[:, -3 * cycles // 4:]
    return [float(np.mean((row / 4.0) ** 2)) for row in tail]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=8192)
    args = parser.parse_args()
    taps = args.echo_taps
    limit = NOISE * 10 ** (FLOOR_RISE_DB / 10.0)
    status = 0

    # The assumption itself, at shift 0
    echo = assumed_echo(0.0)
    share = np.sum(echo[(LAGS >= 1) & (LAGS <= taps - 4)] ** 2) / np.sum(echo ** 2)
    print(f"assumed echo: {100 * share:.3f}% of its energy in lags 1 to {taps - 4} at shift 0, "
          f"{db(channel.LEVEL_VARIANCE * np.sum(echo ** 2)):.1f} dB LSB2 in all")
    ok = share > 0.999
    print(f"{'PASS' if ok else 'MISS'} the assumed echo meets the plan's assumption")
    status |= not ok

    # Shift in taps: 3 (1 - psi) at power-on, 0 to 3 over the phases and the
    # extra cycle near 0, then 3 more for every period of later drift. NEXT
    # gets the best next_offset for each shift, as the host would set it.
    def left(shift):
        echo_left = outside(assumed_echo(shift), 0, taps)
        next_left = min(outside(next_response(shift), offset, 4) for offset in range(4))
        return echo_left, next_left

    def fits(shift):
        echo_left, next_left = left(shift)
        return echo_left + NOISE <= limit, next_left + NOISE <= limit

    print(f"power left outside the windows, limit {db(limit - NOISE):.2f} dB LSB2 each "
          f"(the floor may rise {FLOOR_RISE_DB:.0f} dB over the noise of {db(NOISE):.2f} dB)")
    print("  power-on shift  drift (periods)  shift  echo left dB  NEXT left dB")
    for begin in (0.0, 3.0):
        for drift in (-1.0, -0.5, -0.2, -0.1, 0.0, 0.1, 0.2, 0.5, 1.0):
            shift = begin - 3.0 * drift
            echo_left, next_left = left(shift)
            marks = ["" if ok else "OUT" for ok in fits(shift)]
            print(f"  {begin:14.2f}  {drift:15.2f}  {shift:5.2f}  {db(echo_left):8.1f} {marks[0]:3s}"
                  f"  {db(next_left):8.1f} {marks[1]:3s}")

    steps = np.arange(0, 101) / 100.0
    tolerated = {"echo": 1.0, "NEXT": 1.0}
    for begin in np.linspace(0.0, 3.0, 13):
        for index, name in enumerate(tolerated):
            for sign_of_drift in (-1.0, 1.0):
                reach = 0.0
                for drift in steps:
                    if not fits(begin - 3.0 * sign_of_drift * drift)[index]:
                        break
                    reach = drift
                tolerated[name] = min(tolerated[name], reach)
    for name, reach in tolerated.items():
        power_on = all(fits(begin)[list(tolerated).index(name)] for begin in np.linspace(0.0, 3.0, 13))
        print(f"{'PASS' if power_on else 'MISS'} {name} window holds every power-on phase without drift")
        status |= not power_on
        ok = reach >= 0.99
        print(f"{'PASS' if ok else 'MISS'} {name} window holds a drift within one period of the power-on phase"
              f" (holds {reach:.2f} period in both directions)")
        status |= not ok

    # Bit-exact model at the extremes of power-on and a drift of half a period
    shifts = [0.0, 3.0, -1.5, 4.5]
    power = converge(shifts, taps, args.cycles)
    print(f"bit-exact model, ECHO_TAPS {taps}, mu 2, tail off, {args.cycles} cycles, residual over the last quarter")
    for shift, value in zip(shifts, power):
        print(f"  shift {shift:5.2f}  next_offset {channel.next_offset_for(shift)}  residual {db(value):6.2f} dB LSB2")
    spread = max(db(value) for value in power) - db(power[0])
    ok = spread <= FLOOR_RISE_DB
    print(f"{'PASS' if ok else 'MISS'} residual within {FLOOR_RISE_DB:.0f} dB of shift 0 over a drift of half a period"
          f" (worst {spread:+.1f} dB)")
    status |= not ok
    print("REVIEW", "FAIL" if status else "PASS", "phase")
    return status


if __name__ == "__main__":
    sys.exit(main())
