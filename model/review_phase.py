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
POWER_ON = np.linspace(0.0, 3.0, 13)
DRIFT_STEPS = np.arange(0, 101) / 100.0
WINDOW_SHIFTS = range(enc_model.WINDOW_SHIFT_MIN, enc_model.WINDOW_SHIFT_MAX + 1)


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


def lane_ctrl(next_offset, window_shift=0):
    """Adaptation on, mu 2."""
    return 1 | (2 << 1) | (next_offset << 4) | ((window_shift & 7) << 6)


def converge(cases, echo_taps, cycles, extra_word=False):
    """Bit-exact model, short FIR only (tail off), mu 2, on the assumed echo
    and the channel's NEXT. Each case is (echo shift, next_offset,
    window_shift), and cases with the same echo shift share their AFE
    samples. With extra_word the run draws one more TX word, which the AFE
    and the FIR's newest symbols see in the last cycle."""
    rng = np.random.default_rng(SEED)
    samples = 3 * cycles
    drawn = samples + 3 if extra_word else samples
    levels = enc_model.code_to_level(rng.integers(0, 16, size=(4, drawn)))
    own, others = enc_model.lane_inputs(levels, 0)
    future = np.zeros(-LAGS[0] - (drawn - samples))
    afe_by_shift = {}
    for shift, _, _ in cases:
        if shift in afe_by_shift:
            continue
        echo = assumed_echo(shift)
        nxt = next_response(shift)
        history = np.concatenate([np.full(LAGS[-1], -15.0), own, future])
        signal = np.convolve(history, echo, mode="valid")[:samples]
        for q in range(3):
            line = np.concatenate([np.full(LAGS[-1], -15.0), others[q], future])
            signal += np.convolve(line, nxt[q], mode="valid")[:samples]
        signal += rng.normal(0.0, 1.0, samples)
        afe_by_shift[shift] = np.clip(np.round(signal), -512, 511).astype(np.int64)
    batch = len(cases)
    afe = np.stack([afe_by_shift[shift] for shift, _, _ in cases])
    ctrl = np.array([lane_ctrl(offset, window) for _, offset, window in cases])
    result = enc_model.simulate(np.repeat(own[None], batch, 0), np.repeat(others[None], batch, 0),
                                afe, np.ones((batch, cycles), dtype=bool),
                                ctrl, np.zeros(batch, dtype=np.int64), echo_taps=echo_taps)
    tail = result.out[:, -3 * cycles // 4:]
    return [float(np.mean((row / 4.0) ** 2)) for row in tail]


def check_assumption(taps):
    echo = assumed_echo(0.0)
    share = np.sum(echo[(LAGS >= 1) & (LAGS <= taps - 4)] ** 2) / np.sum(echo ** 2)
    print(f"assumed echo: {100 * share:.3f}% of its energy in lags 1 to {taps - 4} at shift 0, "
          f"{db(channel.LEVEL_VARIANCE * np.sum(echo ** 2)):.1f} dB LSB2 in all")
    ok = share > 0.999
    print(f"{'PASS' if ok else 'MISS'} the assumed echo meets the plan's assumption")
    return not ok


def release_1_1(args):
    """Release 1.1 has no window shift, so only next_offset follows the phase."""
    taps = args.echo_taps
    limit = NOISE * 10 ** (FLOOR_RISE_DB / 10.0)
    status = check_assumption(taps)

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

    tolerated = {"echo": 1.0, "NEXT": 1.0}
    for begin in POWER_ON:
        for index, name in enumerate(tolerated):
            for sign_of_drift in (-1.0, 1.0):
                reach = 0.0
                for drift in DRIFT_STEPS:
                    if not fits(begin - 3.0 * sign_of_drift * drift)[index]:
                        break
                    reach = drift
                tolerated[name] = min(tolerated[name], reach)
    for name, reach in tolerated.items():
        power_on = all(fits(begin)[list(tolerated).index(name)] for begin in POWER_ON)
        print(f"{'PASS' if power_on else 'MISS'} {name} window holds every power-on phase without drift")
        status |= not power_on
        ok = reach >= 0.99
        print(f"{'PASS' if ok else 'MISS'} {name} window holds a drift within one period of the power-on phase"
              f" (holds {reach:.2f} period in both directions)")
        status |= not ok

    # Bit-exact model at the extremes of power-on and a drift of half a period
    shifts = [0.0, 3.0, -1.5, 4.5]
    cases = [(shift, channel.next_offset_for(shift), 0) for shift in shifts]
    power = converge(cases, taps, args.cycles)
    print(f"bit-exact model, ECHO_TAPS {taps}, mu 2, tail off, {args.cycles} cycles, residual over the last quarter")
    for shift, value in zip(shifts, power):
        print(f"  shift {shift:5.2f}  next_offset {channel.next_offset_for(shift)}  residual {db(value):6.2f} dB LSB2")
    spread = max(db(value) for value in power) - db(power[0])
    ok = spread <= FLOOR_RISE_DB
    print(f"{'PASS' if ok else 'MISS'} residual within {FLOOR_RISE_DB:.0f} dB of shift 0 over a drift of half a period"
          f" (worst {spread:+.1f} dB)")
    status |= not ok
    return status


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def release_1_2(args):
    """next_offset is set once for the power-on phase, and window_shift then
    moves both windows by whole symbols as the phase drifts."""
    taps = args.echo_taps
    limit = NOISE * 10 ** (FLOOR_RISE_DB / 10.0)
    status = check_assumption(taps)

    def left(shift, offset, window):
        return (outside(assumed_echo(shift), window, taps),
                outside(next_response(shift), window + offset, 4))

    def power_on_offset(begin):
        return min(range(4), key=lambda offset: left(begin, offset, 0)[1])

    # One field moves both windows, so the best setting is the one that
    # leaves the least echo and NEXT power together. Ties go to the smaller
    # move.
    def best_window(shift, offset):
        return min(WINDOW_SHIFTS, key=lambda window: (sum(left(shift, offset, window)), abs(window)))

    def rounded_window(drift):
        return max(min(-round_half_away(3.0 * drift), WINDOW_SHIFTS[-1]), WINDOW_SHIFTS[0])

    def fits(shift, offset, window):
        return tuple(value + NOISE <= limit for value in left(shift, offset, window))

    print(f"power left outside the windows, limit {db(limit - NOISE):.2f} dB LSB2 each "
          f"(the floor may rise {FLOOR_RISE_DB:.0f} dB over the noise of {db(NOISE):.2f} dB)")
    print("next_offset is the best for the power-on phase, window_shift the setting from -3 to 3 "
          "that leaves the least echo and NEXT power together")
    print("  power-on shift  drift (periods)  shift  next_offset  window_shift  echo left dB  NEXT left dB")
    for begin in (0.0, 3.0):
        offset = power_on_offset(begin)
        for drift in (-1.0, -0.5, -0.2, -0.1, 0.0, 0.1, 0.2, 0.5, 1.0):
            shift = begin - 3.0 * drift
            window = best_window(shift, offset)
            echo_left, next_left = left(shift, offset, window)
            marks = ["" if ok else "OUT" for ok in fits(shift, offset, window)]
            print(f"  {begin:14.2f}  {drift:15.2f}  {shift:5.2f}  {offset:11d}  {window:12d}"
                  f"  {db(echo_left):8.1f} {marks[0]:3s}  {db(next_left):8.1f} {marks[1]:3s}")

    # Reach from every power-on phase in both directions, with the best
    # window_shift and with the rounded drift
    names = ("echo", "NEXT")
    reach = {rule: {name: 1.0 for name in names} for rule in ("best", "rounded")}
    power_on = {name: True for name in names}
    for begin in POWER_ON:
        offset = power_on_offset(begin)
        for index, name in enumerate(names):
            power_on[name] &= fits(begin, offset, best_window(begin, offset))[index]
        for sign_of_drift in (-1.0, 1.0):
            for rule in reach:
                held = {name: 0.0 for name in names}
                broken = set()
                for step in DRIFT_STEPS:
                    drift = sign_of_drift * step
                    shift = begin - 3.0 * drift
                    window = best_window(shift, offset) if rule == "best" else rounded_window(drift)
                    for index, name in enumerate(names):
                        if name in broken:
                            continue
                        if fits(shift, offset, window)[index]:
                            held[name] = step
                        else:
                            broken.add(name)
                for name in names:
                    reach[rule][name] = min(reach[rule][name], held[name])

    for name in names:
        print(f"{'PASS' if power_on[name] else 'MISS'} {name} window holds every power-on phase without drift")
        status |= not power_on[name]
        ok = reach["best"][name] >= 0.99
        print(f"{'PASS' if ok else 'MISS'} {name} window holds a drift within one period of the power-on phase"
              f" (holds {reach['best'][name]:.2f} period in both directions)")
        status |= not ok
    print(f"with window_shift = -round(3 drift) in place of the best setting, the echo window holds "
          f"{reach['rounded']['echo']:.2f} period and the NEXT window {reach['rounded']['NEXT']:.2f} period")

    # Bit-exact model at both ends of the power-on range, drifting half and
    # one period either way, beside the rounded drift and release 1.1 on the
    # same AFE samples
    points = [(begin, drift) for begin in (0.0, 3.0) for drift in (0.0, -1.0, -0.5, 0.5, 1.0)]
    cases = []
    rounded = []
    old = []
    for begin, drift in points:
        shift = begin - 3.0 * drift
        offset = power_on_offset(begin)
        cases.append((shift, offset, best_window(shift, offset)))
        rounded.append((shift, offset, rounded_window(drift)))
        old.append((shift, channel.next_offset_for(shift), 0))
    power = converge(cases + rounded + old, taps, args.cycles, extra_word=True)
    count = len(cases)
    power, power_rounded, power_old = power[:count], power[count:2 * count], power[2 * count:]
    print(f"bit-exact model, ECHO_TAPS {taps}, mu 2, tail off, {args.cycles} cycles, residual over the last quarter "
          "in dB LSB2; release 1.1 has window_shift 0 and next_offset following the shift")
    print("  power-on shift  drift  shift  next_offset  window_shift  residual  -round(3 drift)  residual"
          "  release 1.1")
    for index, (begin, drift) in enumerate(points):
        shift, offset, window = cases[index]
        print(f"  {begin:14.2f}  {drift:5.2f}  {shift:5.2f}  {offset:11d}  {window:12d}  {db(power[index]):8.2f}"
              f"  {rounded[index][2]:15d}  {db(power_rounded[index]):8.2f}  {db(power_old[index]):11.2f}")
    spread = max(db(value) for value in power) - db(power[0])
    ok = spread <= FLOOR_RISE_DB
    print(f"{'PASS' if ok else 'MISS'} residual within {FLOOR_RISE_DB:.0f} dB of shift 0 over a drift of half and"
          f" one period (worst {spread:+.1f} dB)")
    status |= not ok
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--release", choices=("1.1", "1.2"), default="1.2",
                        help="1.1: the lanes of release 1.1, without window_shift")
    args = parser.parse_args()
    status = release_1_1(args) if args.release == "1.1" else release_1_2(args)
    print("REVIEW", "FAIL" if status else "PASS", "phase")
    return status


if __name__ == "__main__":
    sys.exit(main())
