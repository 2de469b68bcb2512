#!/usr/bin/env python3
"""Replay of lane register changes made while the short LMS adapts."""

import argparse
import sys
from pathlib import Path

NEXT_TAPS = 4
LANE_CTRL = 0x20
ACC_LOW = -(1 << 23)
ACC_HIGH = (1 << 23) - 1
SEARCH = 16

# The rules of the plan and the interface specification, and variants of
# them that the replay must reject
RULES = {
    "specified": {},
    "gradient with the current offset": {"offset_at_update": True},
    "adapt enable taken with the residual": {"adapt_at_residual": True},
    "mu taken with the residual": {"mu_at_residual": True},
    "write keeps the update of its cycle": {"write_adds": True},
    "three-register loop": {"delay": 3},
}

# Variants of the symbol window, for a dump with window_shift writes. The
# specified window loads the first entries with a new shift one FIR cycle
# after the other lane_ctrl fields change, and the entries already in the
# lines keep their places.
WINDOW_RULES = {
    "window shift with the other fields": {"shift_lag": 0},
    "window shift two cycles after the other fields": {"shift_lag": 2},
    "line entries move with the window shift": {"shift_moves_lines": True},
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level(code):
    return 2 * code - 15


def sign(value):
    return (value > 0) - (value < 0)


def pair_of(lane, q):
    if q == 0:
        return lane
    return q - 1 if q - 1 < lane else q


def window_shift(value):
    """Bits [8:6] of lane_ctrl, where the unused code -4 acts as -3."""
    return max(signed(value >> 6, 3), -3)


class Dump:
    def __init__(self, path):
        self.afe = [dict() for _ in range(4)]
        self.out = [dict() for _ in range(4)]
        self.latency = [0] * 4
        self.events = [[] for _ in range(4)]
        self.tx = {}
        for line in Path(path).read_text().split("\n"):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "rx":
                lane, edge = int(fields[1]), int(fields[2])
                self.afe[lane][edge + 1] = int(fields[3], 16)
                self.out[lane][edge] = (int(fields[4]), int(fields[5], 16))
            elif kind == "event":
                lane, moved, address, value = (int(v) for v in fields[1:5])
                self.events[lane].append((moved, address, value))
            elif kind == "latency":
                self.latency[int(fields[1])] = int(fields[2])
            elif kind in ("echo_taps", "epoch", "start", "stop"):
                setattr(self, kind, int(fields[1]))
            else:
                raise ValueError(f"{path}: unparsed line: {line}")
        for line in Path(str(path) + ".tx").read_text().split("\n"):
            if line.strip():
                edge, word = line.split()
                self.tx[int(edge)] = int(word, 16)
        for name in ("echo_taps", "epoch", "start", "stop"):
            if not hasattr(self, name):
                raise ValueError(f"{path}: no {name} line")
        if not any(self.events):
            raise ValueError(f"{path}: no events")
        if min(self.latency) <= 0:
            raise ValueError(f"{path}: TX latency not measured in every lane: {self.latency}")


class Lane:
    """Short FIR and its LMS, one FIR cycle per step, with register writes."""

    def __init__(self, dump, lane, rule, shifts=True):
        self.dump = dump
        self.lane = lane
        self.rule = rule
        self.shifts = shifts
        self.taps = dump.echo_taps + 3 * NEXT_TAPS
        self.acc = [0] * self.taps
        self.ctrl = {"adapt": 0, "mu": 0, "offset": 0}
        self.pending = []
        self.history = {}
        # (first FIR cycle, shift) of the line entries, oldest first
        self.window = [(None, 0)]

    def copy(self):
        other = Lane.__new__(Lane)
        other.__dict__.update(self.__dict__)
        other.acc = list(self.acc)
        other.ctrl = dict(self.ctrl)
        other.pending = list(self.pending)
        other.history = dict(self.history)
        other.window = list(self.window)
        return other

    def symbol(self, pair, u):
        n = u // 3
        if n < self.dump.epoch:
            return -15
        return level((self.dump.tx[n] >> (12 * pair + 4 * (u % 3))) & 15)

    def shift_at(self, n):
        shift = 0
        for first, value in self.window:
            if first is None or first <= n:
                shift = value
        return shift

    def line(self, pair, p, n):
        """Line entry at position p in FIR cycle n. An entry keeps the shift
        of the cycle that loaded it, three positions per cycle."""
        loaded = n if self.rule.get("shift_moves_lines") else p // 3
        return self.symbol(pair, p - self.shift_at(loaded))

    def inputs(self, n, i, offset):
        u = 3 * n + i
        row = [self.line(self.lane, u - t, n) for t in range(self.dump.echo_taps)]
        for q in range(1, 4):
            pair = pair_of(self.lane, q)
            row += [self.line(pair, u - t - offset, n) for t in range(NEXT_TAPS)]
        return row

    def gradient(self, m, offset):
        signs = self.history[m][0]
        total = [0] * self.taps
        for i in range(3):
            if signs[i]:
                for f, x in enumerate(self.inputs(m, i, offset)):
                    total[f] += signs[i] * x
        return total

    def tap_of(self, address):
        if address < self.dump.echo_taps:
            return address
        return self.dump.echo_taps + address - 0x10

    def step(self, n):
        """Cycle n: returns (valid, word) of its cancelled samples and forms
        the accumulators of cycle n + 1."""
        afe_word = self.dump.afe[self.lane].get(n + 4)
        valid = afe_word is not None and bool((afe_word >> 30) & 1)
        coefficient = [a >> 8 for a in self.acc]
        word = 0
        signs = []
        for i in range(3):
            a = signed(afe_word >> (10 * i), 10) if afe_word is not None else 0
            row = self.inputs(n, i, self.ctrl["offset"])
            e = (64 * a - sum(c * x for c, x in zip(coefficient, row))) >> 4
            word |= (max(-2048, min(2047, e)) & 0xFFF) << (12 * i)
            signs.append(sign(e))
        self.history[n] = (signs, valid, dict(self.ctrl))

        # A(n+1) takes g(n-3), formed with the offset of its own cycle and
        # scaled by the mu and gated by the adapt enable of cycle n
        m = n - self.rule.get("delay", 4) + 1
        update = None
        if m in self.history:
            _, old_valid, old_ctrl = self.history[m]
            offset = self.ctrl["offset"] if self.rule.get("offset_at_update") else old_ctrl["offset"]
            adapt = old_ctrl["adapt"] if self.rule.get("adapt_at_residual") else self.ctrl["adapt"]
            mu = old_ctrl["mu"] if self.rule.get("mu_at_residual") else self.ctrl["mu"]
            if adapt and old_valid:
                update = [g << mu for g in self.gradient(m, offset)]
            self.history.pop(m - 8, None)

        writes = [p for p in self.pending if p[0] == n]
        self.pending = [p for p in self.pending if p[0] != n]
        written = {}
        for _, address, value in writes:
            if address != LANE_CTRL:
                written[self.tap_of(address)] = signed(value, 16) << 8
        for f in range(self.taps):
            if f in written:
                base = written[f]
                if self.rule.get("write_adds") and update is not None:
                    base += update[f]
                self.acc[f] = max(ACC_LOW, min(ACC_HIGH, base))
            elif update is not None:
                self.acc[f] = max(ACC_LOW, min(ACC_HIGH, self.acc[f] + update[f]))
        for _, address, value in writes:
            if address == LANE_CTRL:
                self.ctrl = {"adapt": value & 1, "mu": (value >> 1) & 7, "offset": (value >> 4) & 3}
                if self.shifts:
                    self.window.append((n + 1 + self.rule.get("shift_lag", 1), window_shift(value)))
        return valid, word


def replay_lane(dump, lane, rule, shifts):
    """Returns (problems, landing delays) for one lane under one rule."""
    state = Lane(dump, lane, rule, shifts)
    problems = []
    landed = []
    cycle = dump.start
    events = dump.events[lane]
    latency = dump.latency[lane]
    stop = dump.stop - latency - 1

    def matches(model, first, last):
        for n in range(first, last + 1):
            seen = dump.out[lane].get(n + latency)
            valid, word = model.step(n)
            if seen is None or seen[0] != int(valid) or (valid and seen[1] != word):
                return False
        return True

    for index, (moved, address, value) in enumerate(events):
        limit = events[index + 1][0] if index + 1 < len(events) else stop
        found = []
        for candidate in range(moved + 1, moved + 1 + SEARCH):
            trial = state.copy()
            trial.pending.append((candidate, address, value))
            if matches(trial, cycle, limit):
                found.append((candidate, trial))
        if not found:
            problems.append(f"lane {lane}: the write of {value:#06x} to {address:#04x} (header at tx edge {moved}) "
                            f"reproduces the cancelled words at no cycle from {moved + 1} to {moved + SEARCH}")
            return problems, landed
        landed.append(found[0][0] - moved)
        state = found[0][1]
        cycle = limit + 1
    return problems, landed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", type=Path, help="file written by tb/review/enc_review_tb.sv +test=changes")
    parser.add_argument("--release", choices=("1.1", "1.2"), default="1.2",
                        help="1.1: lane_ctrl has no window_shift, so bits [8:6] are ignored")
    args = parser.parse_args()
    try:
        dump = Dump(args.dump)
    except (OSError, ValueError) as error:
        print(f"REVIEW FAIL replay: {error}")
        return 1

    status = 0
    shifts = args.release != "1.1"
    rules = dict(RULES)
    if shifts:
        rules.update(WINDOW_RULES)
        moves = sum(1 for events in dump.events for _, address, value in events
                    if address == LANE_CTRL and window_shift(value) != 0)
        ok = moves > 0
        print(f"{'PASS' if ok else 'MISS'} the dump sets a window_shift other than 0 in {moves} lane_ctrl writes")
        status |= not ok
    for name, rule in rules.items():
        problems = []
        landed = []
        for lane in range(4):
            lane_problems, lane_landed = replay_lane(dump, lane, rule, shifts)
            problems += lane_problems
            landed += lane_landed
        events = sum(len(e) for e in dump.events)
        if name == "specified":
            ok = not problems and len(landed) == events
            print(f"{'PASS' if ok else 'MISS'} rules of the plan: {len(landed)} of {events} writes reproduced bit for bit, "
                  f"each landing {min(landed, default=0)} to {max(landed, default=0)} cycles after its header")
        else:
            ok = bool(problems)
            print(f"{'PASS' if ok else 'MISS'} variant rejected, {name}: " + (problems[0] if problems else "it reproduces every word"))
        for line in problems[:3] if name == "specified" else []:
            print("  ", line)
        status |= not ok
    print("REVIEW", "FAIL" if status else "PASS", "replay")
    return status


if __name__ == "__main__":
    sys.exit(main())
