#!/usr/bin/env python3
"""Convergence of the short FIR and the tail canceller on the synthetic channel."""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import enc_model  # noqa: E402
import plot  # noqa: E402

SEED = 7
BLOCK_US = enc_model.CYCLES_PER_BLOCK * 0.9375e-3
TAIL_OFF = 0x0000
REPO = Path(__file__).resolve().parent.parent


def lane_ctrl(mu, next_offset=0, adapt=1):
    return adapt | (mu << 1) | (next_offset << 4)


def tail_ctrl(tail_mu, adapt=1, apply=1):
    return adapt | (tail_mu << 1) | (apply << 6)


def db(value):
    return 10.0 * np.log10(np.maximum(value, 1e-12))


def tail_target(echo, own, echo_taps, blocks=1500):
    """Best tail coefficients w* for the echo beyond the short FIR, by least
    squares on the replica that the engine can form, and the power (LSB^2)
    that even w* leaves. Units follow R = sum w D >>> 8 and T = interp(R) >>> 6."""
    samples = enc_model.BLOCK * blocks
    level = own[:samples].astype(float)
    beyond = echo.copy()
    beyond[:echo_taps] = 0.0
    target = np.convolve(level, beyond)[:samples]
    decimated = level.reshape(blocks, enc_model.BLOCK).sum(axis=1)
    j = np.arange(enc_model.BLOCK)
    columns = []
    for t in range(enc_model.TAIL_TAPS):
        older = np.concatenate([np.zeros(3 + t), decimated])[:blocks]
        newer = np.concatenate([np.zeros(2 + t), decimated])[:blocks]
        columns.append(((enc_model.BLOCK - j) * older[:, None] + j * newer[:, None]).ravel())
    skip = enc_model.BLOCK * 40
    basis = np.stack(columns, axis=1)[skip:] / 2.0 ** 20
    weights, *_ = np.linalg.lstsq(basis, target[skip:], rcond=None)
    left = np.mean((target[skip:] - basis @ weights) ** 2)
    return weights, left, np.mean(target[skip:] ** 2)


def run(cases, cycles, seed, echo_taps):
    """Simulate every case on one TX stream; each case has its own channel."""
    rng = np.random.default_rng(seed)
    levels = enc_model.code_to_level(rng.integers(0, 16, size=(4, 3 * cycles)))
    own, others = enc_model.lane_inputs(levels, 0)
    afe = []
    for case in cases:
        pair = channel.PairChannel(0, shift=case.get("shift", 0.0), length=case.get("length", 30.0),
                                   seed=0)
        afe.append(pair.afe(own, others, np.random.default_rng(seed + 1)))
        floors = pair.floors(echo_taps, case["lane_ctrl"] >> 4 & 3)
        weights, left, beyond = tail_target(pair.echo, own, echo_taps)
        case["target"] = weights
        case["floor_fir"] = floors["noise"] + floors["NEXT outside window"] + beyond
        case["floor_tail"] = floors["noise"] + floors["NEXT outside window"] + left
        case["clipped"] = pair.clipped
    batch = len(cases)
    result = enc_model.simulate(
        np.repeat(own[None], batch, 0), np.repeat(others[None], batch, 0), np.stack(afe),
        np.ones((batch, cycles), dtype=bool),
        np.array([case["lane_ctrl"] for case in cases]),
        np.array([case["tail_ctrl"] for case in cases]),
        echo_taps=echo_taps,
        block_sum=[case.get("block_sum", "triangle") for case in cases],
        trace_every=8)
    blocks = cycles // enc_model.CYCLES_PER_BLOCK
    power = np.mean((result.out.reshape(batch, blocks, -1) / 4.0) ** 2, axis=2)
    for index, case in enumerate(cases):
        case["power"] = power[index]
        case["final"] = db(np.mean(power[index, -256:]))
        case["settle"] = settle_time(power[index], case["final"])
        error = result.trace_tail[index] - case["target"][None, :]
        reference = np.sum(case["target"] ** 2)
        case["misalignment"] = db(np.sum(error ** 2, axis=1) / reference)
        sign = (-1.0) ** np.arange(enc_model.TAIL_TAPS)
        case["alternating"] = db((error @ sign) ** 2 / enc_model.TAIL_TAPS / reference)
        case["tail_coef"] = result.tail_coef[index]
        case["echo_coef"] = result.echo_coef[index]
    return result.trace_blocks


def settle_time(power, final_db, margin_db=1.0, smooth=64):
    """Time (us) at which the moving average of the residual power first
    comes within margin_db of its final value."""
    average = np.convolve(power, np.ones(smooth) / smooth, mode="valid")
    below = np.nonzero(db(average) <= final_db + margin_db)[0]
    block = below[0] + smooth if len(below) else len(power)
    return block * BLOCK_US


def first_below(values, blocks, level):
    below = np.nonzero(values <= level)[0]
    return blocks[below[0]] * BLOCK_US if len(below) else float("nan")


def pick_mu(cases):
    """Fastest mu whose final residual is within 0.5 dB of the best."""
    best = min(case["final"] for case in cases)
    good = [case for case in cases if case["final"] <= best + 0.5]
    return min(good, key=lambda case: case["settle"])["mu"]


def pick_tail_mu(cases):
    """Fastest tail_mu whose final residual is within 0.3 dB of the best."""
    best = min(case["final"] for case in cases)
    good = [case for case in cases if case["final"] <= best + 0.3]
    return min(good, key=lambda case: case["tail_settle"])["tail_mu"]


def smooth(values, width=16):
    return np.convolve(values, np.ones(width) / width, mode="valid")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=65536)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--out", type=Path, default=REPO / "build" / "model")
    parser.add_argument("--plot", type=Path, default=REPO / "runs" / "model_convergence.png")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    lines = []
    taps = args.echo_taps

    nominal = channel.PairChannel(0, shift=0.0, seed=0)
    lines.append("Channel of lane 0 at shift 0, power in LSB^2")
    for name, value in nominal.floors(taps, 0).items():
        lines.append(f"  {name:22s} {value:9.2f}")

    # Step sizes, at shift 0 and shift 3
    sweep_fir = [{"mu": mu, "shift": 0.0, "lane_ctrl": lane_ctrl(mu), "tail_ctrl": TAIL_OFF}
                 for mu in range(8)]
    sweep_mu = [{"mu": mu, "shift": shift, "lane_ctrl": lane_ctrl(mu, int(shift)),
                 "tail_ctrl": tail_ctrl(25)} for shift in (0.0, 3.0) for mu in range(8)]
    sweep_tail = [{"tail_mu": value, "lane_ctrl": lane_ctrl(2), "tail_ctrl": tail_ctrl(value)}
                  for value in (18, 20, 22, 23, 24, 25, 26, 27, 28, 30)]
    blocks = run(sweep_fir + sweep_mu + sweep_tail, args.cycles, SEED, taps)
    for case in sweep_tail:
        case["tail_settle"] = first_below(case["misalignment"], blocks, -10.0)

    lines.append(f"Lane mu, tail off, shift 0 ({args.cycles} cycles, {args.cycles // 16 * BLOCK_US:.1f} us)")
    lines.append("  mu  final dB  short FIR bound dB  settles us")
    for case in sweep_fir:
        lines.append(f"  {case['mu']:2d}  {case['final']:8.2f}  {db(case['floor_fir']):18.2f}  {case['settle']:10.2f}")
    lines.append("Lane mu, tail_mu 25")
    lines.append("  shift  mu  final dB  short FIR bound dB  tail bound dB  settles us")
    for case in sweep_mu:
        lines.append(f"  {case['shift']:5.1f}  {case['mu']:2d}  {case['final']:8.2f}  "
                     f"{db(case['floor_fir']):18.2f}  {db(case['floor_tail']):13.2f}  {case['settle']:10.2f}")
    mu = pick_mu([case for case in sweep_mu if case["shift"] == 0.0])

    lines.append("Tail step exponent, lane mu 2, shift 0")
    lines.append("  tail_mu  final dB  misalignment dB  to -10 dB us  max |w|")
    for case in sweep_tail:
        lines.append(f"  {case['tail_mu']:7d}  {case['final']:8.2f}  {np.mean(case['misalignment'][-32:]):15.1f}"
                     f"  {case['tail_settle']:12.2f}  {np.max(np.abs(case['tail_coef'])):7d}")
    tail_mu = pick_tail_mu(sweep_tail)
    lines.append(f"Chosen by the rules in the script: mu {mu}, tail_mu {tail_mu}")

    # Phase sweep, reflections, block sum variant
    shifts = np.arange(9) * 0.375
    settings = {"reset values": (2, 18, True), "chosen values": (mu, tail_mu, True),
                "tail off": (mu, 0, False)}
    phase = []
    for name, (step, tail_step, tail_on) in settings.items():
        for shift in shifts:
            offset = channel.next_offset_for(shift)
            phase.append({"name": name, "shift": shift, "lane_ctrl": lane_ctrl(step, offset),
                          "tail_ctrl": tail_ctrl(tail_step) if tail_on else TAIL_OFF})
    lengths = []
    for tap in range(0, 24, 3):
        lag = enc_model.BLOCK * (tap + 2) + 24
        length = (lag - 2.5 - 24) / channel.ROUND_TRIP_SYMBOLS_PER_METRE
        for tail_on in (True, False):
            lengths.append({"tap": tap, "length": length, "tail_on": tail_on, "lane_ctrl": lane_ctrl(mu),
                            "tail_ctrl": tail_ctrl(tail_mu) if tail_on else TAIL_OFF})
    run(phase + lengths, args.cycles, SEED, taps)

    lines.append("Rx phase sweep (NEXT offset follows the shift)")
    lines.append("  shift  offset  " + "  ".join(f"{name:>13s}" for name in settings) + "  short FIR bound  tail bound")
    for index, shift in enumerate(shifts):
        row = [case for case in phase if case["shift"] == shift]
        lines.append(f"  {shift:5.3f}  {channel.next_offset_for(shift):6d}  "
                     + "  ".join(f"{case['final']:13.2f}" for case in row)
                     + f"  {db(row[0]['floor_fir']):15.2f}  {db(row[0]['floor_tail']):10.2f}")

    lines.append("Reflection moved through the tail span, chosen values")
    lines.append("  tap  length m  tail on dB  tail off dB  tail bound dB")
    for on, off in zip(lengths[0::2], lengths[1::2]):
        lines.append(f"  {on['tap']:3d}  {on['length']:8.1f}  {on['final']:10.2f}  {off['final']:11.2f}"
                     f"  {db(on['floor_tail']):13.2f}")

    variant = [{"block_sum": kind, "lane_ctrl": lane_ctrl(mu), "tail_ctrl": tail_ctrl(value)}
               for value in (tail_mu, tail_mu + 3) for kind in ("triangle", "plain")]
    variant_blocks = run(variant, 2 * args.cycles, SEED, taps)
    lines.append("Block residual weighting (plain is a study variant, not the design)")
    lines.append("  weighting  tail_mu  final dB  misalignment dB  alternating part dB")
    for case in variant:
        lines.append(f"  {case['block_sum']:9s}  {case['tail_ctrl'] >> 1 & 31:7d}  {case['final']:8.2f}"
                     f"  {np.mean(case['misalignment'][-32:]):15.1f}  {np.mean(case['alternating'][-32:]):19.1f}")
    lines.append("  tail profile w (target, triangle, plain) at tail_mu %d:" % tail_mu)
    for label, values in (("target", variant[0]["target"]), ("triangle", variant[0]["tail_coef"]),
                          ("plain", variant[1]["tail_coef"])):
        lines.append(f"    {label:8s} " + " ".join(f"{int(round(v)):5d}" for v in values))
    clipped = max(case["clipped"] for case in sweep_fir + sweep_mu + sweep_tail + phase + lengths + variant)
    lines.append(f"AFE samples clipped in the worst case: {clipped}")
    lines.append(f"Run time {time.time() - start:.0f} s")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    (args.out / "convergence.txt").write_text(text)
    draw(args.plot, blocks, variant_blocks, phase, shifts, settings, variant, tail_mu)
    return 0


def draw(path, blocks, variant_blocks, phase, shifts, settings, variant, tail_mu):
    canvas = plot.Canvas(1200, 820)
    colours = plot.COLOURS

    nominal = {case["name"]: case for case in phase if case["shift"] == 0.0}
    length = len(nominal["tail off"]["power"])
    panel = plot.Panel(canvas, 90, 50, 460, 300, (0, length * BLOCK_US), (5, 40),
                       "RESIDUAL POWER, SHIFT 0", "TIME (US)", "DB LSB2")
    for colour, name in reversed(list(zip(colours, settings))):
        values = db(smooth(nominal[name]["power"], 64))
        times = (np.arange(len(values)) + 64) * BLOCK_US
        panel.series(times, values, colour, name.upper())
    case = nominal["chosen values"]
    panel.series([0, length * BLOCK_US], [db(case["floor_fir"])] * 2, colours[6], "SHORT FIR BOUND", dash=6)
    panel.series([0, length * BLOCK_US], [db(case["floor_tail"])] * 2, colours[7], "TAIL BOUND", dash=6)

    panel = plot.Panel(canvas, 710, 50, 460, 300, (0, 3), (5, 20),
                       "FINAL RESIDUAL AGAINST ECHO SHIFT", "SHIFT (TAPS)", "DB LSB2")
    for colour, name in zip(colours, settings):
        row = [case["final"] for case in phase if case["name"] == name]
        panel.series(shifts, row, colour, name.upper(), marker=True)
    row = [db(case["floor_tail"]) for case in phase if case["name"] == "chosen values"]
    panel.series(shifts, row, colours[7], "TAIL BOUND", dash=6)

    times = variant_blocks * BLOCK_US
    panel = plot.Panel(canvas, 90, 470, 460, 300, (0, times[-1]), (-30, 15),
                       f"TAIL MISALIGNMENT, TAIL_MU {tail_mu}", "TIME (US)", "DB")
    panel.series(times, variant[0]["misalignment"], colours[0], "TRIANGLE, TOTAL")
    panel.series(times, variant[0]["alternating"], colours[5], "TRIANGLE, ALTERNATING")
    panel.series(times, variant[1]["misalignment"], colours[1], "PLAIN SUM, TOTAL")
    panel.series(times, variant[1]["alternating"], colours[4], "PLAIN SUM, ALTERNATING")

    target = variant[0]["target"]
    top = max(np.max(np.abs(target)), np.max(np.abs(variant[1]["tail_coef"])))
    limit = float(np.ceil(top / 250.0) * 250.0)
    panel = plot.Panel(canvas, 710, 470, 460, 300, (0, 23), (-limit, limit),
                       "TAIL COEFFICIENTS AT THE END", "TAP", "W")
    taps = np.arange(enc_model.TAIL_TAPS)
    panel.series(taps, target, colours[7], "LEAST SQUARES TARGET", dash=4)
    panel.series(taps, variant[0]["tail_coef"], colours[0], "TRIANGLE", marker=True)
    panel.series(taps, variant[1]["tail_coef"], colours[1], "PLAIN SUM (STUDY VARIANT)", marker=True)

    canvas.write(path, "Generated by model/convergence.py")


if __name__ == "__main__":
    sys.exit(main())
