#!/usr/bin/env python3
"""Known limitations of the loops, measured on the reference model.

Prints the figures that doc/plan.rst quotes under Limitations of the loops:
the timing loop's pull-in over the channel phase, the phase drift while the
FIR adapts with its reset mask, the target [1 3 2], and the bias of the gain
step's rounding. Every run starts from reset with the bench's channel model.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from gen_cases import MILD, Case, error_rate  # noqa: E402
from rdc_model import GAIN_MU, STATUS, TARGET  # noqa: E402


def run(cycles, channel_args, writes=(), seed=5):
    case = Case("probe", seed)
    case.channel = Channel(seed, cycles + 200, **dict(MILD, **channel_args))
    for addr, data in writes:
        case.write(addr, data)
    gains = []
    model = case.model
    step = model.step

    # gain error of every valid slot at edge c+8
    def tapped(valid, word):
        slot = model.pipe[7]
        if slot is not None:
            gains.append(slot.ge)
        return step(valid, word)

    model.step = tapped
    case.stream(cycles)
    model.step = step
    slow = model.read(STATUS)[1] & 1
    last = len(case.outputs)
    return case, slow, error_rate(case, last - 2000, last), gains


def pull_in():
    print("Pull-in from a phase of 0, 4,000 cycles, default loop gains")
    for phase in (-0.5, -0.2, 0.0, 0.4, 0.8):
        case, slow, errors, _ = run(4000, dict(phase=phase))
        tail = case.phases[2000:]
        print("  channel phase %+.1f: P %d .. %d after 2,000 cycles, slow_clock %d, "
              "det_bit error rate %.4f" % (phase, min(tail), max(tail), slow, errors))


def fir_drift():
    print("FIR adapting with the reset mask, 30,000 cycles")
    case, slow, errors, _ = run(30000, dict(phase=0.3), seed=7)
    marks = [case.phases[k] for k in (3000, 10000, 20000, 29999)]
    print("  P at 3,000 / 10,000 / 20,000 / 30,000 cycles: %d %d %d %d, slow_clock %d"
          % (*marks, slow))


def target_132():
    print("Target [1 3 2] at A = 64, 8,000 cycles")
    case, slow, errors, _ = run(8000, dict(phase=0.3),
                                [(TARGET, 64 | 1 << 8 | 3 << 12 | 2 << 16)], seed=7)
    print("  P %d at 800 cycles, %d at the end, slow_clock %d, det_bit error rate %.4f"
          % (case.phases[800], case.phases[-1], slow, errors))


def gain_bias():
    print("Gain loop at equilibrium, mean ge over the last 4,000 cycles")
    for vga_mu in (4, 16):
        _, _, _, gains = run(8000, dict(phase=0.3), [(GAIN_MU, vga_mu | 4 << 8)], seed=7)
        tail = gains[-4000:]
        print("  vga_mu %2d: mean ge %+.1f (rounding alone predicts +%.0f)"
              % (vga_mu, sum(tail) / len(tail), 128 / vga_mu))


if __name__ == "__main__":
    pull_in()
    fir_drift()
    target_132()
    gain_bias()
