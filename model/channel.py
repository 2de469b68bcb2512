"""Synthetic Cat 8 channel for one pair: echo, NEXT, AFE noise and quantization.

The TX word captured at tx edge t is lag 0 for the AFE word captured at rx
edge t+4, so lag 0 stands for an analog path of 12 + 3 psi symbols from the
north port to the south port, where psi (0 to 1) is the rx phase in
periods. Every response below is a function of x, the path delay less 15
symbols (4.7 ns). At phase psi the canceller sees lag l at
x = l - 3 (1 - psi) = l - shift, so the echo sits earliest at psi = 1 (shift
0, the nominal position) and moves up to three taps later as the phase
falls to 0. The extra cycle that the power-on alignment may choose near
psi = 0 brings it back to shift 0.
"""

import numpy as np

SYMBOL_RATE = 3.2e9
ROUND_TRIP_SYMBOLS_PER_METRE = 920.0 / 30.0
LEVEL_VARIANCE = 85.0
AFE_BITS = 10
SPAN = 1300

# Per lane amplitude scales, so that the four lanes differ
LANE_SCALES = (1.0, 0.85, 1.1, 0.95)
NEXT_GAINS = ((0.9, 0.55, 0.35), (0.7, 0.8, 0.4), (0.45, 0.75, 0.6), (0.3, 0.5, 0.85))


def gauss(x, centre, width):
    return np.exp(-0.5 * ((x - centre) / width) ** 2)


def near_echo(x, scale=1.0):
    """Hybrid echo: main peak within lags 1 to 8 at shift 0, with an undershoot."""
    return scale * (6.0 * gauss(x, 2.5, 1.1) - 2.5 * gauss(x, 4.8, 1.6) + 0.6 * gauss(x, 7.0, 1.5))


def gap_echo(x, amplitude=0.1):
    """Slow decay after the main peak, reaching into the gap before the tail span."""
    u = np.maximum(x - 6.0, 0.0)
    return amplitude * np.exp(-u / 14.0) * (1.0 - np.exp(-u / 2.0))


def return_loss(x, amplitude=0.012, seed=0):
    """Structural return loss along the cable: a smooth random ripple that decays."""
    rng = np.random.default_rng(1000 + seed)
    raw = rng.normal(0.0, 1.0, SPAN + 64)
    kernel = np.hanning(33)
    smooth = np.convolve(raw, kernel / np.sqrt(np.sum(kernel ** 2)), mode="same")
    index = np.clip(np.round(x).astype(int), 0, SPAN + 63)
    envelope = np.where(x > 10.0, np.exp(-(x - 10.0) / 400.0), 0.0)
    return amplitude * smooth[index] * envelope


def droop(x, amplitude=-0.02, time_constant=300.0):
    """Long smooth tail of the line transformer's low-frequency cut-off."""
    u = np.maximum(x - 8.0, 0.0)
    return amplitude * np.exp(-u / time_constant) * (1.0 - np.exp(-u / 4.0))


def reflection(x, length, amplitude=0.15):
    """Cable-end reflection one round trip after the main peak, dispersed and DC-free."""
    onset = 2.5 + ROUND_TRIP_SYMBOLS_PER_METRE * length
    u = np.maximum(x - onset, 0.0)
    tau = 12.0
    return amplitude * ((u / tau) ** 2 * np.exp(-u / tau) - 0.3 * (u / (3 * tau)) ** 2 * np.exp(-u / (3 * tau)))


def next_pulse(x, gain):
    """NEXT from one aggressor, within lags 0 to 3 at shift 0."""
    return gain * (gauss(x, 1.3, 0.7) - 0.3 * gauss(x, 2.6, 0.7))


class PairChannel:
    """Sampled responses of one pair at one rx phase."""

    def __init__(self, lane=0, shift=0.0, length=30.0, noise=1.0, gap=0.1,
                 tail=True, seed=0):
        self.lane = lane
        self.shift = shift
        self.length = length
        self.noise = noise
        lags = np.arange(SPAN, dtype=float)
        x = lags - shift
        scale = LANE_SCALES[lane]
        self.main = near_echo(x, scale)
        self.gap = gap_echo(x, gap * scale)
        if tail:
            self.tail = droop(x) + return_loss(x, seed=seed) + reflection(x, length)
        else:
            self.tail = np.zeros(SPAN)
        self.echo = self.main + self.gap + self.tail
        self.next = np.stack([next_pulse(x, g) for g in NEXT_GAINS[lane]])

    def afe(self, own, others, rng):
        """Quantized AFE samples for the symbol levels own (S,) and others (3, S).

        Symbols before index 0 are the reset level, as the canceller assumes.
        """
        history = np.full(SPAN - 1, -15.0)
        signal = np.convolve(np.concatenate([history, own]), self.echo)[SPAN - 1:SPAN - 1 + len(own)]
        for q in range(3):
            line = np.concatenate([history, others[q]])
            signal += np.convolve(line, self.next[q])[SPAN - 1:SPAN - 1 + len(own)]
        signal += rng.normal(0.0, self.noise, len(own))
        top = (1 << (AFE_BITS - 1)) - 1
        samples = np.clip(np.round(signal), -top - 1, top).astype(np.int64)
        self.clipped = int(np.sum(np.abs(signal) > top + 0.5))
        return samples

    def floors(self, echo_taps, next_offset):
        """Residual power in LSB^2 that each unit leaves when perfectly adapted."""
        outside_fir = np.sum(self.echo[echo_taps:] ** 2)
        in_tail_span = np.sum(self.echo[49:1248] ** 2)
        window = np.zeros(SPAN, dtype=bool)
        window[next_offset:next_offset + 4] = True
        next_left = np.sum(self.next[:, ~window] ** 2)
        quantization = 1.0 / 12.0
        return {
            "noise": self.noise ** 2 + quantization,
            "echo beyond short FIR": LEVEL_VARIANCE * outside_fir,
            "echo in gap": LEVEL_VARIANCE * (outside_fir - in_tail_span - np.sum(self.echo[1248:] ** 2)),
            "echo in tail span": LEVEL_VARIANCE * in_tail_span,
            "NEXT outside window": LEVEL_VARIANCE * next_left,
            "echo and NEXT total": LEVEL_VARIANCE * (np.sum(self.echo ** 2) + np.sum(self.next ** 2)),
        }


def shift_for_phase(psi, extra_cycle=False):
    """Echo shift in taps at rx phase psi, for either power-on alignment."""
    return 3.0 * (1.0 - psi) - (3.0 if extra_cycle else 0.0)


def next_offset_for(shift):
    """NEXT offset that keeps the NEXT pulse centred in its four taps."""
    return int(min(3, max(0, round(shift))))
