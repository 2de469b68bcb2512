#!/usr/bin/env python3
"""Bit-exact reference model of the Conilurus-ENC lanes and tail canceller.

Each batch entry is one lane together with its own pair's share of the tail
engine. The lanes never interact, so the four lanes of the workload and the
channel instances of the convergence study each run as one batch. Time is
counted in tx cycles from the first tx edge out of reset, and FIR cycle n
pairs TX word n with the AFE word captured at rx edge n+4.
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
    return {"adapt": value & 1, "mu": (value >> 1) & 7, "next_offset": (value >> 4) & 3}


def decode_tail_ctrl(value):
    return {"adapt": value & 1, "tail_mu": (value >> 1) & 31, "apply": (value >> 6) & 1}


# Batch simulation

class Result:
    pass


def simulate(own, others, afe, afe_valid, lane_ctrl, tail_ctrl, echo_taps=12,
             block_sum="triangle", trace_every=None):
    """Run lanes and tail engines over whole blocks.

    own        (B, S) symbol levels of the own pair, S = 3 * cycles
    others     (B, 3, S) levels of the three aggressors in tx_sym order
    afe        (B, S) AFE samples as signed integers
    afe_valid  (B, cycles) afe_valid of each FIR cycle
    lane_ctrl  (B,) lane_ctrl register values, held for the whole run
    tail_ctrl  (B,) tail_ctrl register values
    block_sum  "triangle" as specified, or "plain" (study variant), for the
               whole batch or per entry
    """
    own = np.asarray(own, dtype=np.int64)
    others = np.asarray(others, dtype=np.int64)
    afe = np.asarray(afe, dtype=np.int64)
    afe_valid = np.asarray(afe_valid, dtype=bool)
    batch, samples = own.shape
    cycles = samples // SYMBOLS_PER_CYCLE
    blocks = cycles // CYCLES_PER_BLOCK
    if blocks * CYCLES_PER_BLOCK != cycles:
        raise ValueError("the run must hold whole blocks")

    lane = [decode_lane_ctrl(int(v)) for v in np.broadcast_to(lane_ctrl, (batch,))]
    tail = [decode_tail_ctrl(int(v)) for v in np.broadcast_to(tail_ctrl, (batch,))]
    lane_adapt = np.array([r["adapt"] for r in lane], dtype=bool)
    mu = np.array([r["mu"] for r in lane], dtype=np.int64)
    offset = np.array([r["next_offset"] for r in lane], dtype=np.int64)
    tail_adapt = np.array([r["adapt"] for r in tail], dtype=bool)
    tail_mu = np.array([r["tail_mu"] for r in tail], dtype=np.int64)
    tail_apply = np.array([r["apply"] for r in tail], dtype=bool)

    choice = {"triangle": triangle_weights(), "plain": plain_weights()}
    kinds = [block_sum] * batch if isinstance(block_sum, str) else list(block_sum)
    weights = np.stack([choice[kind] for kind in kinds]).astype(np.float64)

    # Symbol histories, padded with the reset level. Each aggressor is
    # delayed by its lane's NEXT offset, which is held for the whole run.
    pad = echo_taps + NEXT_TAPS + NEXT_OFFSET_MAX
    own_pad = np.concatenate([np.full((batch, pad), RESET_LEVEL), own], axis=1)
    others_pad = np.full((batch, AGGRESSORS, pad + samples), RESET_LEVEL, dtype=np.int64)
    for b in range(batch):
        others_pad[b, :, pad + offset[b]:] = others[b, :, :samples - offset[b]]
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
    decimated = own.reshape(batch, blocks, BLOCK).sum(axis=2)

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
    if trace_every:
        result.trace_blocks = np.array(trace_blocks)
        result.trace_echo = np.stack(trace_echo, axis=1)
        result.trace_tail = np.stack(trace_tail, axis=1)
    return result


def lane_inputs(levels, lane):
    """Own pair and aggressors of a lane, from levels of shape (4, S)."""
    aggressors = [p for p in range(4) if p != lane]
    return levels[lane], levels[aggressors]


# Scalar reference for the self-test

def simulate_scalar(own, others, afe, afe_valid, lane_ctrl, tail_ctrl, echo_taps=12):
    """Sample-by-sample model of one pair in plain integers, written straight
    from the formulas, to cross-check the batch model's indexing."""
    lane = decode_lane_ctrl(lane_ctrl)
    tail = decode_tail_ctrl(tail_ctrl)
    samples = len(own)
    cycles = samples // 3
    blocks = cycles // 16

    def level(seq, k):
        return RESET_LEVEL if k < 0 else int(seq[k])

    def clamp(v, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))

    decimated = [sum(int(v) for v in own[48 * m:48 * m + 48]) for m in range(blocks)]

    def dec(m):
        return 0 if m < 0 else decimated[m]

    echo = [0] * echo_taps
    nxt = [[0] * 4 for _ in range(3)]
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
        ("lane_ctrl reset", lambda v: tuple(decode_lane_ctrl(v).values()), (LANE_CTRL_RESET,), (1, 2, 0)),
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
