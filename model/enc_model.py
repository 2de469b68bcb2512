#!/usr/bin/env python3
"""Bit-exact reference model of the Conilurus-ENC lanes and tail canceller.

Each batch entry is one lane together with its own pair's share of the tail
engine. The lanes never interact, so the four lanes of the workload and the
channel instances of the convergence study each run as one batch. Time is
counted in tx cycles from the first tx edge out of reset, and FIR cycle n
pairs TX word n with the AFE word captured at rx edge n+4. The window shift
moves the symbols that meet that AFE word, not the pairing itself.
"""

import argparse
import sys

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

CYCLES_PER_BLOCK = 16
SYMBOLS_PER_CYCLE = 3
BLOCK = CYCLES_PER_BLOCK * SYMBOLS_PER_CYCLE
TAIL_TAPS = 24
TAIL_LATENCY = 2
NEXT_TAPS = 4
NEXT_OFFSET_MAX = 3
WINDOW_SHIFT_MIN = -3
WINDOW_SHIFT_MAX = 3
AGGRESSORS = 3
RESET_LEVEL = -15

LANE_CTRL_RESET = 0x0005
TAIL_CTRL_RESET = 0x0075


# Fixed-point arithmetic

def sat(value, bits):
    """Saturate to a two's complement range of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def asr(value, shift):
    """Arithmetic shift right (floor division by a power of two)."""
    return np.right_shift(value, shift)


def sgn(value):
    return np.sign(value).astype(np.int64)


def sat_wrap(value, bits):
    """Wrap to a two's complement range (plain truncation of upper bits)."""
    value = np.asarray(value, dtype=np.int64)
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def code_to_level(code):
    return 2 * np.asarray(code, dtype=np.int64) - 15


def interpolate_tail(previous, current):
    """Tail replica T for samples j = 0..47 of a block, from R(k-1) and R(k)."""
    previous = np.asarray(previous, dtype=np.int64)[..., None]
    current = np.asarray(current, dtype=np.int64)[..., None]
    j = np.arange(BLOCK, dtype=np.int64)
    return asr((BLOCK - j) * previous + j * current, 6)


def triangle_weights():
    """Weights of E(k) over the 96 samples of blocks k and k+1."""
    j = np.arange(BLOCK, dtype=np.int64)
    return np.concatenate([j, BLOCK - j])


def plain_weights():
    """Study variant only: a plain sum over block k, block k+1 unweighted."""
    return np.concatenate([np.ones(BLOCK, dtype=np.int64), np.zeros(BLOCK, dtype=np.int64)])


def decode_lane_ctrl(value):
    """Fields of lane_ctrl. The unused window_shift code 3'b100 acts as -3."""
    code = (value >> 6) & 7
    shift = code - 8 if code & 4 else code
    return {"adapt": value & 1, "mu": (value >> 1) & 7, "next_offset": (value >> 4) & 3,
            "window_shift": max(shift, WINDOW_SHIFT_MIN)}


def shift_schedule(cycles, writes, initial=0):
    """Window shift of the line entries loaded for each FIR cycle.

    writes holds (cycle, lane_ctrl) pairs in time order, cycle being the first
    FIR cycle that runs with the write's adapt enable, mu and next_offset. The
    window takes the new shift from the entries of the next FIR cycle on,
    because it reads the register one edge after the Booth controls do.
    """
    schedule = np.full(cycles, initial, dtype=np.int64)
    for cycle, value in writes:
        schedule[max(cycle + 1, 0):] = decode_lane_ctrl(int(value))["window_shift"]
    return schedule


def decode_tail_ctrl(value):
    return {"adapt": value & 1, "tail_mu": (value >> 1) & 31, "apply": (value >> 6) & 1}


# Batch simulation

class Result:
    pass


def simulate(own, others, afe, afe_valid, lane_ctrl, tail_ctrl, echo_taps=12,
             block_sum="triangle", trace_every=None, window_shift=None,
             coefficient_writes=None, coefficient_reads=None):
    """Run lanes and tail engines over whole blocks.

    own          (B, S) or (B, S + 3) symbol levels of the own pair,
                 S = 3 * cycles
    others       (B, 3, S) or (B, 3, S + 3) levels of the three aggressors
                 in tx_sym order
    afe          (B, S) AFE samples as signed integers
    afe_valid    (B, cycles) afe_valid of each FIR cycle
    lane_ctrl    (B,) lane_ctrl register values, held for the whole run
    tail_ctrl    (B,) tail_ctrl register values
    block_sum    "triangle" as specified, or "plain" (study variant), for
                 the whole batch or per entry
    window_shift (B, cycles) shift of the line entries loaded for each FIR
                 cycle (see shift_schedule), in place of the lane_ctrl field
    coefficient_writes
                 per entry, management writes (FIR cycle n, address, data)
                 of short-FIR coefficients. The accumulator is loaded with
                 {data, 8'b0} in place of cycle n's update, so cycle n + 1
                 is the first to use the value.
    coefficient_reads
                 per entry, reads (FIR cycle n, address), which return the
                 coefficient that cycle n used, in result.coefficient_reads

    With shift s the line entries loaded for FIR cycle n are the symbols
    3n - s to 3n - s + 2, and every entry keeps its place as the lines move
    on. Entries loaded before cycle 0 take the shift of cycle 0, and every
    symbol before the run is the reset level. A negative shift reads up to
    three symbols past the run in the last cycle. They come from the extra
    TX word of own and others if the caller passes one, and are the reset
    level otherwise. The extra word never enters the decimated TX.
    """
    own = np.asarray(own, dtype=np.int64)
    others = np.asarray(others, dtype=np.int64)
    afe = np.asarray(afe, dtype=np.int64)
    afe_valid = np.asarray(afe_valid, dtype=bool)
    batch, samples = afe.shape
    cycles = samples // SYMBOLS_PER_CYCLE
    blocks = cycles // CYCLES_PER_BLOCK
    if blocks * CYCLES_PER_BLOCK != cycles:
        raise ValueError("the run must hold whole blocks")
    given = own.shape[1]
    if given not in (samples, samples + SYMBOLS_PER_CYCLE) or others.shape[2] != given:
        raise ValueError("own and others must hold the run's symbols, or one TX word more")

    lane = [decode_lane_ctrl(int(v)) for v in np.broadcast_to(lane_ctrl, (batch,))]
    tail = [decode_tail_ctrl(int(v)) for v in np.broadcast_to(tail_ctrl, (batch,))]
    lane_adapt = np.array([r["adapt"] for r in lane], dtype=bool)
    mu = np.array([r["mu"] for r in lane], dtype=np.int64)
    offset = np.array([r["next_offset"] for r in lane], dtype=np.int64)
    if window_shift is None:
        held = np.array([r["window_shift"] for r in lane], dtype=np.int64)
        schedule = np.repeat(held[:, None], cycles, axis=1)
    else:
        schedule = np.asarray(window_shift, dtype=np.int64)
        if schedule.shape != (batch, cycles):
            raise ValueError(f"window_shift must have shape {(batch, cycles)}")
        if np.any((schedule < WINDOW_SHIFT_MIN) | (schedule > WINDOW_SHIFT_MAX)):
            raise ValueError("window_shift must lie in -3 to 3")
    tail_adapt = np.array([r["adapt"] for r in tail], dtype=bool)
    tail_mu = np.array([r["tail_mu"] for r in tail], dtype=np.int64)
    tail_apply = np.array([r["apply"] for r in tail], dtype=bool)

    # Management accesses to the short-FIR coefficients, by cycle
    writes_at = {}
    for b, entries in enumerate(coefficient_writes or ()):
        for cycle, address, data in entries:
            tap = coefficient_tap(address, echo_taps)
            writes_at.setdefault(cycle, []).append((b, tap, int(sat_wrap(data, 16)) << 8))
    reads_at = {}
    read_values = [[None] * len(entries) for entries in coefficient_reads or ()]
    for b, entries in enumerate(coefficient_reads or ()):
        for index, (cycle, address) in enumerate(entries):
            reads_at.setdefault(cycle, []).append((b, coefficient_tap(address, echo_taps), index))
    accessed = list(writes_at) + list(reads_at)
    if accessed and not 0 <= min(accessed) <= max(accessed) < cycles:
        raise ValueError("coefficient accesses must fall within the run")

    choice = {"triangle": triangle_weights(), "plain": plain_weights()}
    kinds = [block_sum] * batch if isinstance(block_sum, str) else list(block_sum)
    weights = np.stack([choice[kind] for kind in kinds]).astype(np.float64)

    # Line contents by position, from the reset level before the run to the
    # newest entry. Each aggressor is then delayed by its lane's NEXT offset,
    # which is held for the whole run.
    pad = echo_taps + NEXT_TAPS + NEXT_OFFSET_MAX

    def line_symbols(symbols, before):
        low = before + WINDOW_SHIFT_MAX
        extended = np.full(symbols.shape[:-1] + (low + samples - WINDOW_SHIFT_MIN,), RESET_LEVEL, dtype=np.int64)
        extended[..., low:low + given] = symbols
        position = np.arange(-before, samples)
        index = position - schedule[:, np.maximum(position // SYMBOLS_PER_CYCLE, 0)] + low
        index = index.reshape((batch,) + (1,) * (symbols.ndim - 2) + index.shape[1:])
        index = np.broadcast_to(index, symbols.shape[:-1] + index.shape[-1:])
        return np.take_along_axis(extended, index, axis=-1)

    own_pad = line_symbols(own, pad)
    others_line = line_symbols(others, pad + NEXT_OFFSET_MAX)
    others_pad = np.empty((batch, AGGRESSORS, pad + samples), dtype=np.int64)
    for b in range(batch):
        first = NEXT_OFFSET_MAX - offset[b]
        others_pad[b] = others_line[b, :, first:first + pad + samples]
    echo_window = sliding_window_view(own_pad, echo_taps, axis=1)[:, :, ::-1]
    next_window = sliding_window_view(others_pad, NEXT_TAPS, axis=2)[:, :, :, ::-1]
    taps = echo_taps + AGGRESSORS * NEXT_TAPS

    def block_inputs(m):
        """Symbols that multiply each coefficient, for the 48 samples of block m."""
        first = pad + BLOCK * m
        echo = echo_window[:, first - echo_taps + 1:first - echo_taps + 1 + BLOCK]
        nxt = next_window[:, :, first - NEXT_TAPS + 1:first - NEXT_TAPS + 1 + BLOCK]
        nxt = nxt.transpose(0, 2, 1, 3).reshape(batch, BLOCK, AGGRESSORS * NEXT_TAPS)
        return np.concatenate([echo, nxt], axis=2).astype(np.float64)

    # Decimated TX of the own pair
    decimated = own[:, :samples].reshape(batch, blocks, BLOCK).sum(axis=2)

    def d_at(m):
        if m < 0:
            return np.zeros(batch, dtype=np.int64)
        return decimated[:, m]

    # Lane state. Echo taps first, then NEXT taps by aggressor.
    acc = np.zeros((batch, taps), dtype=np.int64)
    grad = np.zeros((4, batch, taps), dtype=np.int64)
    grad_adapt = np.zeros((4, batch), dtype=bool)
    mu_scale = (1 << mu)[:, None]
    acc_low = -(1 << 23)
    acc_high = (1 << 23) - 1

    # Tail engine state
    tail_acc = np.zeros((batch, TAIL_TAPS), dtype=np.int64)
    replica = np.zeros((batch, blocks + TAIL_LATENCY + 1), dtype=np.int64)
    residual_sum = np.zeros((batch, blocks), dtype=np.int64)
    residual_ok = np.zeros((batch, blocks), dtype=bool)

    out = np.zeros((batch, samples), dtype=np.int64)
    cycle_valid = afe_valid.copy()
    block_valid = afe_valid.reshape(batch, blocks, CYCLES_PER_BLOCK).all(axis=2)

    result = Result()
    trace_blocks = []
    trace_echo = []
    trace_tail = []

    for m in range(blocks):
        # Tail engine, block m: R(m+2), then the update with E(m-4)
        if m == 0:
            tail_acc[:] = 0
        else:
            coef = asr(tail_acc, 30)
            full = np.zeros(batch, dtype=np.int64)
            for t in range(TAIL_TAPS):
                full += coef[:, t] * d_at(m - t)
            replica[:, m + 2] = np.where(tail_apply, sat(asr(full, 8), 20), 0)

            k = m - 4
            if k >= 0:
                take = tail_adapt & residual_ok[:, k]
                sign = sgn(residual_sum[:, k])
                for t in range(TAIL_TAPS):
                    step = np.left_shift(d_at(m - 6 - t), tail_mu)
                    updated = sat(tail_acc[:, t] + sign * step, 46)
                    tail_acc[:, t] = np.where(take, updated, tail_acc[:, t])

        # Lane, block m. Products and sums stay below 2^53, so the float
        # matrix products are exact.
        tail_block = interpolate_tail(replica[:, m - 1] if m >= 1 else 0, replica[:, m])
        inputs = block_inputs(m)
        base = 64 * afe[:, BLOCK * m:BLOCK * (m + 1)] - tail_block
        for slot in range(CYCLES_PER_BLOCK):
            n = m * CYCLES_PER_BLOCK + slot
            x = inputs[:, 3 * slot:3 * slot + 3]
            coef = asr(acc, 8).astype(np.float64)
            for b, tap, index in reads_at.get(n, ()):
                read_values[b][index] = int(acc[b, tap] >> 8)
            fir = np.matmul(x, coef[:, :, None])[:, :, 0].astype(np.int64)
            e = asr(base[:, 3 * slot:3 * slot + 3] - fir, 4)
            out[:, 3 * n:3 * n + 3] = np.minimum(np.maximum(e, -2048), 2047)

            ring = n % 4
            sign = np.sign(e).astype(np.float64)
            grad[ring] = np.matmul(sign[:, None, :], x)[:, 0, :].astype(np.int64)
            grad_adapt[ring] = lane_adapt & cycle_valid[:, n]

            # A(n+1) takes g(n-3)
            old = (n - 3) % 4
            if n >= 3:
                updated = np.minimum(np.maximum(acc + grad[old] * mu_scale, acc_low), acc_high)
                acc = np.where(grad_adapt[old][:, None], updated, acc)
            for b, tap, value in writes_at.get(n, ()):
                acc[b, tap] = value

        # Block residual E(m-1), after block m ends
        if m >= 1:
            k = m - 1
            ok = block_valid[:, k] & block_valid[:, m]
            window = out[:, BLOCK * k:BLOCK * (k + 2)]
            residual_sum[:, k] = np.einsum("bs,bs->b", window.astype(np.float64), weights).astype(np.int64)
            residual_ok[:, k] = ok

        if trace_every and (m % trace_every == 0 or m == blocks - 1):
            trace_blocks.append(m)
            trace_echo.append(asr(acc[:, :echo_taps], 8).copy())
            trace_tail.append(asr(tail_acc, 30).copy())

    result.out = out
    result.cycle_valid = cycle_valid
    result.replica = replica[:, :blocks]
    result.residual_sum = residual_sum
    result.residual_ok = residual_ok
    result.echo_coef = asr(acc[:, :echo_taps], 8)
    result.next_coef = asr(acc[:, echo_taps:], 8).reshape(batch, AGGRESSORS, NEXT_TAPS)
    result.tail_coef = asr(tail_acc, 30)
    result.decimated = decimated
    result.coefficient_reads = read_values
    if trace_every:
        result.trace_blocks = np.array(trace_blocks)
        result.trace_echo = np.stack(trace_echo, axis=1)
        result.trace_tail = np.stack(trace_tail, axis=1)
    return result


def coefficient_tap(address, echo_taps):
    """Accumulator index of a coefficient address: echo taps, then NEXT taps by aggressor."""
    if 0 <= address < echo_taps:
        return address
    if 0x10 <= address < 0x10 + AGGRESSORS * NEXT_TAPS:
        return echo_taps + address - 0x10
    raise ValueError(f"no short-FIR coefficient at address {address:#04x}")


def lane_inputs(levels, lane):
    """Own pair and aggressors of a lane, from levels of shape (4, S)."""
    aggressors = [p for p in range(4) if p != lane]
    return levels[lane], levels[aggressors]


# Scalar reference for the self-test

def simulate_scalar(own, others, afe, afe_valid, lane_ctrl, tail_ctrl, echo_taps=12, window_shift=None,
                    coefficient_writes=()):
    """Sample-by-sample model of one pair in plain integers, written straight
    from the formulas, to cross-check the batch model's indexing."""
    lane = decode_lane_ctrl(lane_ctrl)
    tail = decode_tail_ctrl(tail_ctrl)
    samples = len(afe)
    cycles = samples // 3
    blocks = cycles // 16
    if window_shift is None:
        shifts = [lane["window_shift"]] * cycles
    else:
        shifts = [int(v) for v in window_shift]

    def level(seq, p):
        """Line entry at position p, which keeps the shift of the cycle that loaded it."""
        k = p - shifts[max(p // 3, 0)]
        return RESET_LEVEL if k < 0 or k >= len(seq) else int(seq[k])

    def clamp(v, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))

    decimated = [sum(int(v) for v in own[48 * m:48 * m + 48]) for m in range(blocks)]

    def dec(m):
        return 0 if m < 0 else decimated[m]

    echo = [0] * echo_taps
    nxt = [[0] * 4 for _ in range(3)]
    writes = {}
    for cycle, address, data in coefficient_writes:
        writes.setdefault(cycle, []).append((address, int(sat_wrap(data, 16)) << 8))
    grads = {}
    tail_w = [0] * 24
    rep = {}
    e_sum = {}
    y_all = [0] * samples
    valid = [bool(v) for v in afe_valid]

    for m in range(blocks):
        if m == 0:
            tail_w = [0] * 24
        else:
            full = sum((tail_w[t] >> 30) * dec(m - t) for t in range(24))
            rep[m + 2] = clamp(full >> 8, 20) if tail["apply"] else 0
            if m - 4 in e_sum and tail["adapt"]:
                e = e_sum[m - 4]
                sign = (e > 0) - (e < 0)
                for t in range(24):
                    tail_w[t] = clamp(tail_w[t] + sign * (dec(m - 6 - t) << tail["tail_mu"]), 46)
        r_prev = rep.get(m - 1, 0)
        r_cur = rep.get(m, 0)
        for slot in range(16):
            n = 16 * m + slot
            g_echo = [0] * echo_taps
            g_next = [[0] * 4 for _ in range(3)]
            for i in range(3):
                k = 3 * n + i
                j = 3 * slot + i
                t_rep = ((48 - j) * r_prev + j * r_cur) >> 6
                s = 64 * int(afe[k]) - t_rep
                for t in range(echo_taps):
                    s -= (echo[t] >> 8) * level(own, k - t)
                for q in range(3):
                    for t in range(4):
                        s -= (nxt[q][t] >> 8) * level(others[q], k - t - lane["next_offset"])
                e = s >> 4
                y_all[k] = clamp(e, 12)
                sign = (e > 0) - (e < 0)
                for t in range(echo_taps):
                    g_echo[t] += sign * level(own, k - t)
                for q in range(3):
                    for t in range(4):
                        g_next[q][t] += sign * level(others[q], k - t - lane["next_offset"])
            grads[n] = (g_echo, g_next, bool(lane["adapt"]) and valid[n])
            if n - 3 in grads:
                g_echo_old, g_next_old, take = grads.pop(n - 3)
                if take:
                    for t in range(echo_taps):
                        echo[t] = clamp(echo[t] + (g_echo_old[t] << lane["mu"]), 24)
                    for q in range(3):
                        for t in range(4):
                            nxt[q][t] = clamp(nxt[q][t] + (g_next_old[q][t] << lane["mu"]), 24)
            for address, value in writes.get(n, ()):
                if address < 0x10:
                    echo[address] = value
                else:
                    nxt[(address - 0x10) // 4][(address - 0x10) % 4] = value
        if m >= 1:
            k = m - 1
            if all(valid[16 * k:16 * k + 32]):
                total = 0
                for j in range(48):
                    total += j * y_all[48 * k + j] + (48 - j) * y_all[48 * (k + 1) + j]
                e_sum[k] = total
    return y_all, e_sum


# Self-test

def arithmetic_cases():
    """(name, function, arguments, expected) for the fixed-point functions."""
    return [
        ("sat24 high", lambda v: int(sat(v, 24)), (1 << 23,), (1 << 23) - 1),
        ("sat24 low", lambda v: int(sat(v, 24)), (-(1 << 23) - 5,), -(1 << 23)),
        ("sat24 inside", lambda v: int(sat(v, 24)), ((1 << 23) - 1,), (1 << 23) - 1),
        ("sat12 high", lambda v: int(sat(v, 12)), (2048,), 2047),
        ("sat12 low", lambda v: int(sat(v, 12)), (-2049,), -2048),
        ("sat20 low", lambda v: int(sat(v, 20)), (-(1 << 19),), -(1 << 19)),
        ("sat46 high", lambda v: int(sat(v, 46)), ((1 << 45) + 3,), (1 << 45) - 1),
        ("asr floor", lambda v: int(asr(np.int64(v), 4)), (-1,), -1),
        ("asr floor odd", lambda v: int(asr(np.int64(v), 4)), (-17,), -2),
        ("asr positive", lambda v: int(asr(np.int64(v), 4)), (31,), 1),
        ("coef field", lambda v: int(asr(np.int64(v), 8)), (-256 * 5 + 3,), -5),
        ("tail coef field", lambda v: int(asr(np.int64(v), 30)), (-(1 << 30),), -1),
        ("sgn zero", lambda v: int(sgn(np.int64(v))), (0,), 0),
        ("sgn negative", lambda v: int(sgn(np.int64(v))), (-7,), -1),
        ("level", lambda v: int(code_to_level(v)), (0,), -15),
        ("level top", lambda v: int(code_to_level(v)), (15,), 15),
        ("interp start", lambda a, b: int(interpolate_tail(a, b)[0]), (64, -64), 48),
        ("interp end", lambda a, b: int(interpolate_tail(a, b)[47]), (64, -64), -46),
        ("interp floor", lambda a, b: int(interpolate_tail(a, b)[1]), (-1, 0), -1),
        ("interp mid", lambda a, b: int(interpolate_tail(a, b)[24]), (100, 300), 150),
        ("triangle k", lambda i: int(triangle_weights()[i]), (47,), 47),
        ("triangle k+1", lambda i: int(triangle_weights()[i]), (48,), 48),
        ("triangle end", lambda i: int(triangle_weights()[i]), (95,), 1),
        ("lane_ctrl reset", lambda v: tuple(decode_lane_ctrl(v).values()), (LANE_CTRL_RESET,), (1, 2, 0, 0)),
        ("window_shift 3", lambda v: decode_lane_ctrl(v)["window_shift"], (0x00c5,), 3),
        ("window_shift -1", lambda v: decode_lane_ctrl(v)["window_shift"], (0x01fb,), -1),
        ("window_shift -3", lambda v: decode_lane_ctrl(v)["window_shift"], (0x0140,), -3),
        ("window_shift code -4", lambda v: decode_lane_ctrl(v)["window_shift"], (0x0100,), -3),
        ("window_shift above the field", lambda v: decode_lane_ctrl(v)["window_shift"], (0xfeff,), 3),
        ("schedule step", lambda c, w: tuple(shift_schedule(6, w)), (6, [(2, 0x0080)]), (0, 0, 0, 2, 2, 2)),
        ("schedule steps", lambda c, w: tuple(shift_schedule(5, w, 1)), (5, [(0, 0x0100), (2, 0x0000)]),
         (1, -3, -3, 0, 0)),
        ("tail_ctrl reset", lambda v: tuple(decode_tail_ctrl(v).values()), (TAIL_CTRL_RESET,), (1, 26, 1)),
        ("wrap 12", lambda v: int(sat_wrap(v, 12)), (2048,), -2048),
    ]


def run_cases(cases):
    failures = []
    for name, function, arguments, expected in cases:
        try:
            got = function(*arguments)
        except Exception as error:
            failures.append(f"{name}: raised {error!r}")
            continue
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")
    return failures


def broken_cases():
    """The same cases against deliberately wrong functions; each must fail."""
    wrong = {
        "sat24 high": lambda v: int(np.clip(v, -(1 << 23), 1 << 23)),
        "asr floor": lambda v: int(v / 16),
        "interp floor": lambda a, b: int(((48 - 1) * a + b) / 64),
        "triangle end": lambda i: int(np.concatenate([np.arange(48), 47 - np.arange(48)])[i]),
        "sgn zero": lambda v: 1 if v >= 0 else -1,
        "window_shift code -4": lambda v: (v >> 6 & 7) - 8 if v >> 8 & 1 else v >> 6 & 7,
        "schedule step": lambda c, w: tuple(np.where(np.arange(c) >= w[0][0], 2, 0)),
    }
    cases = []
    for name, function, arguments, expected in arithmetic_cases():
        if name in wrong:
            cases.append((name, wrong[name], arguments, expected))
    return cases


def scalar_cross_check(blocks=24, seed=5):
    """Batch model against the scalar model on a short random run."""
    rng = np.random.default_rng(seed)
    samples = blocks * BLOCK
    levels = code_to_level(rng.integers(0, 16, size=(4, samples)))
    own, others = lane_inputs(levels, 1)
    echo = np.array([0, 3, 9, -4, 2, 1, 0, 0, 0, 0, 0, 0], dtype=float)
    afe = np.convolve(np.concatenate([np.full(12, RESET_LEVEL), own]), echo)[12:12 + samples]
    afe = np.clip(np.round(afe + rng.normal(0, 2, samples)), -512, 511).astype(np.int64)
    valid = np.ones(blocks * 16, dtype=bool)
    valid[100:103] = False
    failures = []
    # A large tail_mu makes the tail move within the short run.
    for lane_ctrl, tail_ctrl in ((0x0005, 0x0065), (0x003b, 0x0079)):
        batch = simulate(own[None], others[None], afe[None], valid[None],
                         np.array([lane_ctrl]), np.array([tail_ctrl]))
        y_ref, e_ref = simulate_scalar(own, others, afe, valid, lane_ctrl, tail_ctrl)
        if list(batch.out[0]) != y_ref:
            first = int(np.nonzero(batch.out[0] != np.array(y_ref))[0][0])
            failures.append(f"lane_ctrl {lane_ctrl:#06x}: outputs differ from sample {first}")
        got = {k: int(batch.residual_sum[0, k]) for k in range(blocks) if batch.residual_ok[0, k]}
        if got != e_ref:
            failures.append(f"lane_ctrl {lane_ctrl:#06x}: block residuals differ")
        if not np.any(batch.replica[0]):
            failures.append(f"tail_ctrl {tail_ctrl:#06x}: replica never left zero")

    # Constant TX and AFE with the replica off drive every tail accumulator
    # into saturation within 40 blocks.
    own = np.full(samples, 15)
    others = np.full((3, samples), -15)
    afe = np.full(samples, 500)
    batch = simulate(own[None], others[None], afe[None], valid[None],
                     np.array([0x0001]), np.array([0x003f]), block_sum="triangle")
    y_ref, e_ref = simulate_scalar(own, others, afe, valid, 0x0001, 0x003f)
    batch_long = simulate(np.full((1, 2 * samples), 15), np.full((1, 3, 2 * samples), -15),
                          np.full((1, 2 * samples), 500), np.ones((1, 2 * blocks * 16), dtype=bool),
                          np.array([0x0001]), np.array([0x003f]))
    if list(batch.out[0]) != y_ref:
        failures.append("saturation run: outputs differ")
    if np.max(batch_long.tail_coef) != (1 << 15) - 1:
        failures.append("saturation run: tail accumulators did not saturate")
    return failures


def shift_cross_check(blocks=24, seed=7):
    """The window shift: batch against scalar model, and a held shift
    against a shift of 0 on a TX stream delayed by that many symbols."""
    rng = np.random.default_rng(seed)
    samples = blocks * BLOCK
    cycles = blocks * CYCLES_PER_BLOCK
    levels = code_to_level(rng.integers(0, 16, size=(4, samples + 3)))
    own, others = lane_inputs(levels, 2)
    echo = np.array([0, 3, 9, -4, 2, 1, 0, 0, 0, 0, 0, 0], dtype=float)
    afe = np.convolve(np.concatenate([np.full(12, RESET_LEVEL), own]), echo)[14:14 + samples]
    afe = np.clip(np.round(afe + rng.normal(0, 2, samples)), -512, 511).astype(np.int64)
    valid = np.ones(cycles, dtype=bool)
    failures = []

    # A schedule with every step size, the largest jumps back to back
    changes = [(0, 0x0100), (40, 0x00c0), (41, 0x0140), (95, 0x0040), (160, 0x01c0), (161, 0x0080), (300, 0x0000)]
    schedule = shift_schedule(cycles, changes, initial=-3)
    runs = [("shift 3 held", 0x00fb, None, samples), ("shift -3 held", 0x0165, None, samples + 3),
            ("shift -2 held, no extra word", 0x01a5, None, samples), ("code -4 held", 0x0135, None, samples + 3),
            ("schedule", 0x0025, schedule, samples + 3)]
    for name, lane_ctrl, steps, given in runs:
        batch = simulate(own[None, :given], others[None, :, :given], afe[None], valid[None],
                         np.array([lane_ctrl]), np.array([0x0065]), echo_taps=10,
                         window_shift=None if steps is None else steps[None])
        y_ref, e_ref = simulate_scalar(own[:given], others[:, :given], afe, valid, lane_ctrl, 0x0065,
                                       echo_taps=10, window_shift=steps)
        if list(batch.out[0]) != y_ref:
            first = int(np.nonzero(batch.out[0] != np.array(y_ref))[0][0])
            failures.append(f"{name}: outputs differ from sample {first}")
        got = {k: int(batch.residual_sum[0, k]) for k in range(blocks) if batch.residual_ok[0, k]}
        if got != e_ref:
            failures.append(f"{name}: block residuals differ")

    # With the tail off the lanes see only the line contents, so a held shift
    # s equals shift 0 on the TX delayed by s symbols, reset level first. A
    # negative shift loads symbols of word 0 before cycle 0, so that word is
    # set to the reset level here.
    levels[:, :3] = RESET_LEVEL
    own, others = lane_inputs(levels, 2)
    for shift in range(WINDOW_SHIFT_MIN, WINDOW_SHIFT_MAX + 1):
        lane_ctrl = 0x0025 | (shift & 7) << 6
        moved = np.full((4, samples), RESET_LEVEL)
        if shift >= 0:
            moved[:, shift:] = levels[:, :samples - shift]
        else:
            moved[:] = levels[:, -shift:samples - shift]
        plain_own, plain_others = lane_inputs(moved, 2)
        shifted = simulate(own[None], others[None], afe[None], valid[None], np.array([lane_ctrl]),
                           np.array([0]), echo_taps=10)
        plain = simulate(plain_own[None], plain_others[None], afe[None], valid[None], np.array([0x0025]),
                         np.array([0]), echo_taps=10)
        if not np.array_equal(shifted.out, plain.out):
            failures.append(f"held shift {shift}: differs from the delayed TX stream")
    return failures


def write_cross_check(blocks=24, seed=9):
    """Coefficient writes and reads: batch against scalar model, and the
    values that reads return around a write."""
    rng = np.random.default_rng(seed)
    samples = blocks * BLOCK
    cycles = blocks * CYCLES_PER_BLOCK
    levels = code_to_level(rng.integers(0, 16, size=(4, samples + 3)))
    own, others = lane_inputs(levels, 3)
    echo = np.array([0, 3, 9, -4, 2, 1, 0, 0, 0, 0], dtype=float)
    afe = np.convolve(np.concatenate([np.full(10, RESET_LEVEL), own]), echo)[11:11 + samples]
    afe = np.clip(np.round(afe + rng.normal(0, 2, samples)), -512, 511).astype(np.int64)
    valid = np.ones(cycles, dtype=bool)
    valid[60:62] = False
    schedule = shift_schedule(cycles, [(120, 0x01c0)])
    failures = []

    # Writes before the loop fills, two taps in one cycle, one tap in back
    # to back cycles, both ends of the range, in an invalid cycle and in the
    # last cycle
    writes = [(1, 0x00, 0x0123), (50, 0x03, -200), (50, 0x12, 0x7fff), (51, 0x03, 0x0040),
              (61, 0x05, 0x0200), (121, 0x19, 0x8000), (200, 0x1b, -7), (cycles - 1, 0x09, 5)]
    for lane_ctrl in (0x0007, 0x0006):
        batch = simulate(own[None], others[None], afe[None], valid[None], np.array([lane_ctrl]),
                         np.array([0x0065]), echo_taps=10, window_shift=schedule[None],
                         coefficient_writes=[writes])
        y_ref, e_ref = simulate_scalar(own, others, afe, valid, lane_ctrl, 0x0065, echo_taps=10,
                                       window_shift=schedule, coefficient_writes=writes)
        if list(batch.out[0]) != y_ref:
            first = int(np.nonzero(batch.out[0] != np.array(y_ref))[0][0])
            failures.append(f"writes, lane_ctrl {lane_ctrl:#06x}: outputs differ from sample {first}")
        got = {k: int(batch.residual_sum[0, k]) for k in range(blocks) if batch.residual_ok[0, k]}
        if got != e_ref:
            failures.append(f"writes, lane_ctrl {lane_ctrl:#06x}: block residuals differ")

    # A written value is used from the next cycle on. With adaptation off it
    # stays, and with adaptation on the update of that cycle moves it.
    reads = [(1, 0x00), (2, 0x00), (50, 0x03), (51, 0x03), (52, 0x03), (53, 0x03), (51, 0x12), (122, 0x19),
             (201, 0x1b)]
    held = simulate(own[None], others[None], afe[None], valid[None], np.array([0x0006]), np.array([0]),
                    echo_taps=10, coefficient_writes=[writes], coefficient_reads=[reads]).coefficient_reads[0]
    if held != [0, 0x0123, 0, -200, 0x0040, 0x0040, 0x7fff, -0x8000, -7]:
        failures.append(f"reads with adaptation off: {held}")
    pair = simulate(np.stack([own, own]), np.stack([others, others]), np.stack([afe, afe]),
                    np.stack([valid, valid]), np.array([0x0007, 0x0007]), np.array([0, 0]), echo_taps=10,
                    coefficient_writes=[writes, []], coefficient_reads=[reads, reads])
    alone = simulate(own[None], others[None], afe[None], valid[None], np.array([0x0007]), np.array([0]),
                     echo_taps=10, coefficient_reads=[reads])
    moved = pair.coefficient_reads[0]
    if moved[3:5] != [-200, 0x0040] or moved[5] == 0x0040 or abs(moved[5] - 0x0040) > 2:
        failures.append(f"reads with adaptation on: {moved}")
    if pair.coefficient_reads[1] != alone.coefficient_reads[0] or not np.array_equal(pair.out[1], alone.out[0]):
        failures.append("a write reached another batch entry")
    return failures


def selftest():
    status = 0
    failures = run_cases(arithmetic_cases())
    for line in failures:
        print("FAIL", line)
    print(f"arithmetic: {len(arithmetic_cases()) - len(failures)} of {len(arithmetic_cases())} cases pass")
    status |= bool(failures)

    # Each broken function must be caught
    broken = broken_cases()
    caught = run_cases(broken)
    print(f"broken functions caught: {len(caught)} of {len(broken)}")
    if len(caught) != len(broken):
        print("FAIL a broken function passed its case")
        status = 1

    cross = scalar_cross_check()
    for line in cross:
        print("FAIL", line)
    print("batch against scalar model:", "pass" if not cross else "fail")
    status |= bool(cross)

    shifted = shift_cross_check()
    for line in shifted:
        print("FAIL", line)
    print("window shift against scalar model and delayed TX:", "pass" if not shifted else "fail")
    status |= bool(shifted)

    written = write_cross_check()
    for line in written:
        print("FAIL", line)
    print("coefficient writes and reads against scalar model:", "pass" if not written else "fail")
    status |= bool(written)
    print("SELFTEST", "FAIL" if status else "PASS")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="check the arithmetic and the batch model")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
