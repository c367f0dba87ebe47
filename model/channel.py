"""Perpendicular read channel and AFE as seen by alewife_rdc, for stimulus."""

import math
from collections import deque

import numpy as np

# Bits on either side of a sample that reach it. A tanh transition is within
# 2e-5 of its final value after six bit periods at the widest setting used.
SPAN = 7

# The same for the sinc-built [1 2 1] pulse. Its tails fall as 2 / (pi |t|^3),
# so the bits left out move a sample by less than 7e-4 LSB at 4 LSB per level.
SINC_SPAN = 64


class Channel:
    """Readback of a random NRZ pattern, sampled and quantized by the AFE.

    Distances are in bit periods and the readback of a long run is +-1. The
    AFE samples at 1 + ppm * 1e-6 times the data rate, scales by the channel
    gain and the VGA code, adds the offset error and the offset code, and
    rounds to the 6-bit ADC (16 codes for a readback of 1 at unit gain).

    pulse "tanh" gives each transition a tanh shape of width t50 with the
    shift, asymmetry and jitter below. pulse "pr121" passes the pattern through
    sinc(t) + 2 sinc(t - 1) + sinc(t - 2) + post sinc(t - 3), 4 ADC LSB per
    level at unit gain, and ignores those four arguments. vga_law "exponential" scales by
    2^((code - 128) / 64) and "linear" by code / 128. noise is in readback
    units and noise_lsb in ADC LSB rms, both ahead of the VGA.
    """

    def __init__(self, seed, cycles, *, t50=1.0, nlts=0.05, asymmetry=0.05,
                 quadratic=0.03, jitter=0.005, noise=0.02, ppm=0.0, phase=0.3,
                 gain=0.95, offset=0.5, code_delay=4, pulse="tanh",
                 vga_law="exponential", noise_lsb=0.0, post=0.0):
        # RandomState keeps its stream across numpy releases, unlike Generator.
        rng = np.random.RandomState(seed)
        count = 4 * cycles
        spacing = 1.0 / (1.0 + ppm * 1e-6)
        times = SPAN + 2 + phase + spacing * np.arange(count)

        reach = SINC_SPAN if pulse == "pr121" else SPAN
        bits = rng.choice(np.array([-1, 1]), size=int(times[-1]) + reach + 2)
        self.bits = bits

        if pulse == "pr121":
            readback = pr121_readback(rng, bits, times, post)
        else:
            readback = tanh_readback(rng, bits, times, t50, nlts, asymmetry, jitter)
        readback += quadratic * readback * readback
        readback += noise * rng.standard_normal(count)
        readback = 16.0 * gain * readback
        if noise_lsb:
            readback += noise_lsb * rng.standard_normal(count)

        self.readback = readback.tolist()
        self.linear = vga_law == "linear"
        self.offset = offset
        self.position = 0
        self.codes = deque([(128, 0)] * (code_delay + 1), maxlen=code_delay + 1)

    def tick(self, vga_code, offset_code):
        """Take the codes at the AFE pins after one clk edge."""
        self.codes.append((vga_code, offset_code))

    def block(self):
        """Return the next four ADC samples, lane 0 first."""
        vga_code, offset_code = self.codes[0]
        if self.linear:
            gain = vga_code / 128.0
        else:
            gain = 2.0 ** ((vga_code - 128) / 64.0)
        shift = self.offset + 0.25 * offset_code
        start = self.position
        self.position = start + 4
        samples = []
        for value in self.readback[start:start + 4]:
            code = math.floor(value * gain + shift + 0.5)
            samples.append(31 if code > 31 else -32 if code < -32 else code)
        return samples


def tanh_readback(rng, bits, times, t50, nlts, asymmetry, jitter):
    # transitions: one at the boundary before bit k
    previous = np.concatenate(([bits[0]], bits[:-1]))
    step = (bits - previous) / 2.0
    before = np.concatenate(([0.0], step[:-1])) != 0
    centre = (np.arange(len(bits)) - 0.5 - nlts * before
              + jitter * rng.standard_normal(len(bits)))
    width = t50 * (1.0 + asymmetry * step)
    slope = math.log(3.0) / width

    # readback at each sampling time
    first = np.floor(times).astype(np.int64) - SPAN
    readback = bits[first - 1].astype(np.float64)
    for offset_index in range(2 * SPAN + 2):
        k = first + offset_index
        readback += step[k] * (1.0 + np.tanh(slope[k] * (times - centre[k])))
    return readback


def pr121_readback(rng, bits, times, post):
    # random bits ahead of the pattern, so that the first samples see a full span
    pattern = np.concatenate((rng.choice(np.array([-1.0, 1.0]), size=SINC_SPAN), bits))
    nearest = np.floor(times).astype(np.int64)
    readback = np.zeros(len(times))
    for distance in range(-SINC_SPAN, SINC_SPAN + 1):
        k = nearest + distance
        x = times - k
        readback += pattern[k + SINC_SPAN] * (np.sinc(x) + 2.0 * np.sinc(x - 1.0)
                                              + np.sinc(x - 2.0) + post * np.sinc(x - 3.0))
    return readback / 4.0
