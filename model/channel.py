"""Perpendicular read channel and AFE as seen by alewife_rdc, for stimulus."""

import math
from collections import deque

import numpy as np

# Bits on either side of a sample that reach it. A tanh transition is within
# 2e-5 of its final value after six bit periods at the widest setting used.
SPAN = 7


class Channel:
    """Readback of a random NRZ pattern, sampled and quantized by the AFE.

    Distances are in bit periods and the readback of a long run is +-1. The
    AFE samples at 1 + ppm * 1e-6 times the data rate, scales by the channel
    gain and the VGA code, adds the offset error and the offset code, and
    rounds to the 6-bit ADC (16 codes for a readback of 1 at unit gain).
    """

    def __init__(self, seed, cycles, *, t50=1.0, nlts=0.05, asymmetry=0.05,
                 quadratic=0.03, jitter=0.005, noise=0.02, ppm=0.0, phase=0.3,
                 gain=0.95, offset=0.5, code_delay=4):
        # RandomState keeps its stream across numpy releases, unlike Generator.
        rng = np.random.RandomState(seed)
        count = 4 * cycles
        spacing = 1.0 / (1.0 + ppm * 1e-6)
        times = SPAN + 2 + phase + spacing * np.arange(count)

        bits = rng.choice(np.array([-1, 1]), size=int(times[-1]) + SPAN + 2)
        self.bits = bits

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
        readback += quadratic * readback * readback
        readback += noise * rng.standard_normal(count)

        self.readback = (16.0 * gain * readback).tolist()
        self.offset = offset
        self.position = 0
        self.codes = deque([(128, 0)] * (code_delay + 1), maxlen=code_delay + 1)

    def tick(self, vga_code, offset_code):
        """Take the codes at the AFE pins after one clk edge."""
        self.codes.append((vga_code, offset_code))

    def block(self):
        """Return the next four ADC samples, lane 0 first."""
        vga_code, offset_code = self.codes[0]
        gain = 2.0 ** ((vga_code - 128) / 64.0)
        shift = self.offset + 0.25 * offset_code
        start = self.position
        self.position = start + 4
        samples = []
        for value in self.readback[start:start + 4]:
            code = math.floor(value * gain + shift + 0.5)
            samples.append(31 if code > 31 else -32 if code < -32 else code)
        return samples
