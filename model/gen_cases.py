#!/usr/bin/env python3
"""Write the workload vectors in tests/cases/workload/ from the reference model,
or with --window the window cases, which release 1.2 added."""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import enc_model  # noqa: E402

SEED = 20260
CYCLES = 8192
LANE_SHIFTS = (0.0, 0.4, 0.8, 0.25)

# Invalid AFE cycles (first, count) per lane. The second gap of lane 2
# crosses the boundary of blocks 312 and 313, and the lane 3 gap covers
# slot 8 of block 400.
AFE_GAPS = {2: ((3001, 3), (5006, 4)), 3: ((6407, 4),)}


# Window cases of release 1.2. Each write is (lane, FIR cycle, lane_ctrl), the
# cycle being the TX word that the request rides with, and the lane_ctrl
# fields other than window_shift stay as they were. The first write of each
# case moves with the first request after the reset that starts the replay,
# so it rides with word 71.
WINDOW_CASES = ("window_held", "window_moves")
FIRST_REQUEST_WORD = 71
WRITE_SPACING = 33

# Held: lane_ctrl written before the tx reset that starts the replay, with
# shift -3, +3, code -4 and -1, and lane 3 moved to +2 by the first request
HELD_CYCLES = 1024
HELD_CTRL = (0x0145, 0x00f7, 0x0113, 0x01e9)
HELD_WRITES = ((3, FIRST_REQUEST_WORD, 0x00a9),)

# Moves: from power-on with lane_ctrl at its reset value, writes round robin
# over the lanes, up and down by one to six symbols. 3'b100 is code -4.
MOVES_CYCLES = 1408
MOVES_SHIFTS = ((1, 3, -3, 0, -2, 2, -1, 0b100, 3),
                (-1, -3, 2, 0b100, 1, -2, 0, 3, -3),
                (3, 0, -3, 1, -1, 0b100, 2, -2, 0),
                (-2, 2, 0, -1, 3, -3, 0b100, 1, -1))


def moves_writes():
    """Round robin writes from word 71, never riding with a slot-0 or slot-8 word."""
    writes = []
    cycle = FIRST_REQUEST_WORD
    for step in range(len(MOVES_SHIFTS[0])):
        for lane in range(4):
            while cycle % enc_model.CYCLES_PER_BLOCK in (0, 8):
                cycle += 1
            code = MOVES_SHIFTS[lane][step] & 7
            writes.append((lane, cycle, enc_model.LANE_CTRL_RESET | code << 6))
            cycle += WRITE_SPACING
    return writes


def hex_lines(values, digits):
    return "".join(f"{int(v):0{digits}x}\n" for v in values)


def pack(samples, bits):
    """Pack (cycles, 3) signed samples into words, sample 0 in the low bits."""
    mask = (1 << bits) - 1
    samples = np.asarray(samples, dtype=np.int64) & mask
    return samples[:, 0] | (samples[:, 1] << bits) | (samples[:, 2] << (2 * bits))


def build(cycles, echo_taps, seed, lane_ctrl, tail_ctrl):
    rng = np.random.default_rng(seed)
    samples = 3 * cycles
    codes = rng.integers(0, 16, size=(4, samples))
    levels = enc_model.code_to_level(codes)

    afe = np.zeros((4, samples), dtype=np.int64)
    valid = np.ones((4, cycles), dtype=bool)
    owns = []
    aggressors = []
    for lane in range(4):
        own, others = enc_model.lane_inputs(levels, lane)
        pair = channel.PairChannel(lane, shift=LANE_SHIFTS[lane], seed=lane)
        afe[lane] = pair.afe(own, others, rng)
        owns.append(own)
        aggressors.append(others)
        for first, count in AFE_GAPS.get(lane, ()):
            valid[lane, first:first + count] = False
            # Invalid words carry random data, which must not reach anything.
            afe[lane, 3 * first:3 * (first + count)] = rng.integers(-512, 512, 3 * count)

    result = enc_model.simulate(
        np.stack(owns), np.stack(aggressors), afe, valid,
        np.full(4, lane_ctrl), np.full(4, tail_ctrl),
        echo_taps=echo_taps)
    return codes, afe, valid, result


def write(outdir, codes, afe, valid, result, echo_taps):
    cycles = valid.shape[1]
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "meta.hex").write_text(hex_lines([cycles, echo_taps], 8))

    # Symbol i of pair p sits in bits 12p + 4i + 3 : 12p + 4i
    per_cycle = codes.reshape(4, cycles, 3)
    word = np.zeros(cycles, dtype=np.int64)
    for pair in range(4):
        for i in range(3):
            word |= per_cycle[pair, :, i] << (12 * pair + 4 * i)
    (outdir / "tx.hex").write_text(hex_lines(word, 12))

    for lane in range(4):
        afe_word = pack(afe[lane].reshape(cycles, 3), 10) | (valid[lane].astype(np.int64) << 30)
        (outdir / f"afe{lane}.hex").write_text(hex_lines(afe_word, 8))

        out_valid = result.cycle_valid[lane]
        data = pack(result.out[lane].reshape(cycles, 3), 12)
        data = np.where(out_valid, data, 0) | (out_valid.astype(np.int64) << 36)
        (outdir / f"cancel{lane}.hex").write_text(hex_lines(data, 10))


def build_window(cycles, echo_taps, seed, lane_ctrl, writes, gaps):
    """One window case. The echo and NEXT of each lane follow its window
    shift, as timing recovery would have it, so the FIR keeps its target."""
    rng = np.random.default_rng(seed)
    samples = 3 * cycles
    codes = rng.integers(0, 16, size=(4, samples))
    levels = enc_model.code_to_level(codes)
    schedule = np.stack([
        enc_model.shift_schedule(cycles, [(cycle, value) for owner, cycle, value in writes if owner == lane],
                                 initial=enc_model.decode_lane_ctrl(lane_ctrl[lane])["window_shift"])
        for lane in range(4)])

    afe = np.zeros((4, samples), dtype=np.int64)
    valid = np.ones((4, cycles), dtype=bool)
    owns = []
    aggressors = []
    for lane in range(4):
        own, others = enc_model.lane_inputs(levels, lane)
        owns.append(own)
        aggressors.append(others)
        per_sample = np.repeat(schedule[lane], 3)
        for shift in np.unique(schedule[lane]):
            pair = channel.PairChannel(lane, shift=LANE_SHIFTS[lane] + shift, seed=lane)
            signal = pair.afe(own, others, np.random.default_rng(seed + lane))
            afe[lane] = np.where(per_sample == shift, signal, afe[lane])
        for first, count in gaps.get(lane, ()):
            valid[lane, first:first + count] = False
            afe[lane, 3 * first:3 * (first + count)] = rng.integers(-512, 512, 3 * count)

    result = enc_model.simulate(
        np.stack(owns), np.stack(aggressors), afe, valid,
        np.array(lane_ctrl), np.full(4, enc_model.TAIL_CTRL_RESET),
        echo_taps=echo_taps, window_shift=schedule)
    return codes, afe, valid, result


def write_window(outdir, echo_taps):
    """The window cases, beside the workload in outdir."""
    lines = []
    moves = moves_writes()
    # The AFE gap of lane 2 covers the cycle that a write rides with and the
    # first cycle of its new shift
    moved = [cycle for lane, cycle, _ in moves if lane == 2][2]
    cases = (("window_held", HELD_CYCLES, HELD_CTRL, HELD_WRITES, {}),
             ("window_moves", MOVES_CYCLES, (enc_model.LANE_CTRL_RESET,) * 4, moves, {2: ((moved - 1, 4),)}))
    assert tuple(case[0] for case in cases) == WINDOW_CASES
    for number, (name, cycles, lane_ctrl, writes, gaps) in enumerate(cases):
        codes, afe, valid, result = build_window(cycles, echo_taps, SEED + 1 + number, lane_ctrl, writes, gaps)
        write(outdir / name, codes, afe, valid, result, echo_taps)
        (outdir / name / "lane_ctrl.hex").write_text(hex_lines(lane_ctrl, 4))
        (outdir / name / "writes.hex").write_text(
            "".join(f"{lane:02x}{cycle:06x}{value:04x}\n" for lane, cycle, value in writes))
        for line in summary(afe, valid, result):
            lines.append(f"{name} {line}")
    return lines


def signed(values, bits):
    return enc_model.sat_wrap(values, bits)


def check(outdir, lane, cycles):
    """Decode the written files and replay one lane through the scalar model."""
    def read(name):
        return np.array([int(line, 16) for line in (outdir / name).read_text().split()], dtype=np.int64)

    meta = read("meta.hex")
    echo_taps = int(meta[1])
    cycles = min(cycles, int(meta[0])) // 16 * 16
    tx = read("tx.hex")[:cycles]
    codes = np.stack([(tx[:, None] >> (12 * pair + 4 * np.arange(3))) & 15 for pair in range(4)])
    levels = enc_model.code_to_level(codes.reshape(4, -1))
    own, others = enc_model.lane_inputs(levels, lane)
    afe_word = read(f"afe{lane}.hex")[:cycles]
    afe = signed((afe_word[:, None] >> (10 * np.arange(3))) & 1023, 10).reshape(-1)
    valid = (afe_word >> 30) & 1
    expected = read(f"cancel{lane}.hex")[:cycles]
    lane_ctrl = enc_model.LANE_CTRL_RESET
    schedule = None
    if (outdir / "writes.hex").exists():
        lane_ctrl = int(read("lane_ctrl.hex")[lane])
        writes = [(int(w >> 16) & 0xffffff, int(w) & 0xffff) for w in read("writes.hex") if w >> 40 == lane]
        schedule = enc_model.shift_schedule(cycles, writes, enc_model.decode_lane_ctrl(lane_ctrl)["window_shift"])
    y, _ = enc_model.simulate_scalar(own, others, afe, valid, lane_ctrl,
                                     enc_model.TAIL_CTRL_RESET, echo_taps, window_shift=schedule)
    y = np.array(y).reshape(cycles, 3)
    packed = pack(y, 12)
    packed = np.where(valid == 1, packed, 0) | (valid << 36)
    wrong = np.nonzero(packed != expected)[0]
    if len(wrong):
        print(f"CHECK FAIL {outdir.name} lane {lane}: {len(wrong)} of {cycles} cycles differ, first at {wrong[0]}")
        return 1
    print(f"check: {outdir.name} lane {lane}, {cycles} cycles decoded from the files match the scalar model")
    return 0


def summary(afe, valid, result):
    lines = []
    blocks = valid.shape[1] // enc_model.CYCLES_PER_BLOCK
    for lane in range(4):
        y = result.out[lane].reshape(blocks, -1) / 4.0
        a = afe[lane].reshape(blocks, -1).astype(float)
        first = 10 * np.log10(np.mean(a[:32] ** 2))
        last_in = 10 * np.log10(np.mean(a[-64:] ** 2))
        last_out = 10 * np.log10(np.mean(y[-64:] ** 2))
        saturated = int(np.sum(np.abs(result.out[lane]) >= 2047))
        residuals = int(np.sum(result.residual_ok[lane]))
        replica = int(np.max(np.abs(result.replica[lane])))
        lines.append(f"lane {lane}: AFE {first:5.1f} dB, residual over the last 64 blocks "
                     f"{last_out:5.1f} dB (AFE {last_in:5.1f} dB), {saturated} saturated samples, "
                     f"{residuals} block residuals, {int(np.sum(~valid[lane]))} invalid cycles, "
                     f"max |R| {replica}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--echo-taps", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--lane-ctrl", type=lambda v: int(v, 0), default=enc_model.LANE_CTRL_RESET,
                        help="lane_ctrl held from reset (default: its reset value)")
    parser.add_argument("--tail-ctrl", type=lambda v: int(v, 0), default=enc_model.TAIL_CTRL_RESET,
                        help="tail_ctrl held from reset (default: its reset value)")
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload")
    parser.add_argument("--check", action="store_true",
                        help="only decode the files in --out (or the window cases in --window) and replay every lane "
                             "through the scalar model")
    parser.add_argument("--window", type=Path, metavar="DIR",
                        help="write the window cases into DIR, in place of the workload")
    args = parser.parse_args()
    if args.check:
        folders = [args.window / name for name in WINDOW_CASES] if args.window else [args.out]
        return max(check(folder, lane, args.cycles) for folder in folders for lane in range(4))
    if not 8 <= args.echo_taps <= 16:
        parser.error("ECHO_TAPS must be 8 to 16")
    if args.cycles % enc_model.CYCLES_PER_BLOCK:
        parser.error("the cycle count must be a whole number of blocks")

    start = time.time()
    if args.window:
        for line in write_window(args.window, args.echo_taps):
            print(line)
        print(f"wrote the window cases in {args.window} (ECHO_TAPS {args.echo_taps}) in {time.time() - start:.1f} s")
        return 0
    codes, afe, valid, result = build(args.cycles, args.echo_taps, SEED, args.lane_ctrl, args.tail_ctrl)
    write(args.out, codes, afe, valid, result, args.echo_taps)
    for line in summary(afe, valid, result):
        print(line)
    print(f"wrote {args.out} ({args.cycles} cycles, ECHO_TAPS {args.echo_taps}) "
          f"in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
