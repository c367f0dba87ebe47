#!/usr/bin/env python3
"""Behaviour of the loops on the reference model, for the specification's limitations.

Run with the names of the probes to print, or none for all of them. Options
--jobs N (3 by default) and --full (all twelve long runs) go first.
"""

import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from gen_cases import MILD, PR121, Case, decisions, error_rate  # noqa: E402
from rdc_model import CTRL, GAIN_MU, PHASE, STATUS, TARGET, TL_GAIN  # noqa: E402

JOBS = 3
FULL = False


def run(cycles, channel_args, writes=(), seed=5, base=MILD):
    case = Case("probe", seed)
    case.channel = Channel(seed, cycles + 200, **dict(base, **channel_args))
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


def wrong_decisions(case, first, last, origin=0):
    """Wrong det_bit values in outputs first..last at the best alignment to the channel."""
    found = decisions(case, first, last)
    bits = case.channel.bits
    centre = 4 * (first - origin)
    counts = [int(np.count_nonzero(bits[lag:lag + len(found)] != found))
              for lag in range(max(0, centre - 64), centre + 64)
              if lag + len(found) <= len(bits)]
    return min(counts)


def watch(model, every, marks):
    """Record P and the integrator after every `every` edges."""
    step = model.step
    count = [0]

    def tapped(valid, word):
        outputs = step(valid, word)
        count[0] += 1
        if count[0] % every == 0:
            marks.append((model.phase, model.integrator))
        return outputs
    model.step = tapped


def pull_in():
    print("Pull-in from reset, 4,000 cycles, default loop gains, partial-response channel "
          "(gain 0.95, offset +0.5 LSB, 0 ppm)")
    for phase in (-0.5, -0.2, 0.0, 0.4, 0.8):
        case, slow, errors, _ = run(4000, dict(phase=phase), base=PR121)
        tail = case.phases[2000:]
        print("  channel phase %+.1f: P %d .. %d after 2,000 cycles, slow_clock %d, "
              "det_bit error rate %.4f" % (phase, min(tail), max(tail), slow, errors))


def restart_run(seed):
    """Signal-free interval with the timing loop on, then a host restart and a channel."""
    rng = random.Random(seed)
    noise = rng.randint(300, 2000)
    channel = dict(PR121, gain=rng.uniform(0.85, 1.15), offset=rng.uniform(-1.0, 1.0),
                   phase=rng.uniform(-0.3, 0.5), ppm=rng.uniform(100.0, 500.0))
    case = Case("probe", seed)
    model = case.model
    case.write(CTRL, 0x32)
    for _ in range(noise):
        model.step(1, rng.getrandbits(24))
    for _ in range(14):
        model.step(0, 0)
    noise_phase, noise_integrator = model.phase, model.integrator
    for addr, data in ((CTRL, 0x0A), (TL_GAIN, 0x0440), (PHASE, 0), (STATUS, 1), (CTRL, 0x02)):
        case.write(addr, data)
    case.channel = Channel(seed, 20200, **channel)
    case.stream(20000)
    last = len(case.outputs)
    return ("  seed %d, %4d noise cycles (P %4d, I %8d after them), gain %.2f, offset %+.2f, "
            "phase %+.2f, %+4.0f ppm: P %4d, I %8d, slow_clock %d at the end, wrong det_bit "
            "%d of %d after 4,000 cycles"
            % (seed, noise, noise_phase, noise_integrator, channel["gain"], channel["offset"],
               channel["phase"], channel["ppm"], model.phase, model.integrator, model.slow_clock,
               wrong_decisions(case, 4000, last), 4 * (last - 4000)))


def restart():
    print("Signal-free interval, CTRL 0x32, then CTRL 0x0A, TL_GAIN 0x0440, PHASE 0, "
          "STATUS 1, CTRL 0x02 and 20,000 cycles of channel")
    with ProcessPoolExecutor(JOBS) as pool:
        for line in pool.map(restart_run, range(1, 9)):
            print(line)


def startup_run(args):
    taps, phase, seed = args
    case = Case("probe", seed, taps)
    case.channel = Channel(seed, 8200, **dict(PR121, gain=0.85, offset=0.9, phase=phase,
                                              ppm=300.0))
    case.stream(3000)
    case.write(CTRL, 0x02)
    case.stream(5000)
    model = case.model
    last = len(case.outputs)
    return ("  %2d taps, phase %+.2f, seed %d: P %4d, I %7d, slow_clock %d, min P %4d, "
            "wrong det_bit %d of %d in the last 2,000 cycles"
            % (taps, phase, seed, model.phase, model.integrator, model.slow_clock,
               min(case.phases), wrong_decisions(case, last - 2000, last), 8000))


def startup():
    print("Start-ups from reset at +300 ppm, gain 0.85, offset +0.9 LSB, "
          "CTRL 0x02 after 3,000 cycles, 8,000 in all")
    runs = [(taps, phase, seed) for taps in (6, 10) for phase in (-0.5, -0.45, 0.0, 0.8)
            for seed in (1, 2, 3)]
    with ProcessPoolExecutor(JOBS) as pool:
        for line in pool.map(startup_run, runs):
            print(line)


def long_run(args):
    base, taps, ppm, phase, writes = args
    cycles = 100000
    case = Case("probe", 7, taps)
    case.channel = Channel(7, cycles + 200, **dict(base, phase=phase, ppm=ppm))
    for addr, data in writes:
        case.write(addr, data)
    marks = []
    watch(case.model, 20000, marks)
    case.stream(cycles)
    last = len(case.outputs)
    wrong = [wrong_decisions(case, first, min(first + 20000, last))
             for first in range(0, last, 20000)]
    limit = next((cycle for cycle, value in enumerate(case.phases) if value == -96), None)
    weights = [acc >> 12 for acc in case.model.acc]
    return ("  %2d taps, %3.0f ppm, phase %+.1f: P %s every 20,000 cycles; P first -96 at %s, "
            "slow_clock %d; wrong det_bit %s per 20,000 cycles; w %s at the end"
            % (taps, ppm, phase, " ".join(str(mark[0]) for mark in marks),
               "no cycle" if limit is None else "cycle %d" % limit, case.model.slow_clock,
               " ".join(str(count) for count in wrong), " ".join(str(weight) for weight in weights)))


def long_runs(base, writes):
    if FULL:
        runs = [(taps, ppm, phase) for taps in (6, 10) for ppm in (0.0, 300.0, 500.0)
                for phase in (-0.3, 0.5)]
    else:
        runs = [(6, 0.0, -0.3), (6, 500.0, 0.5), (10, 300.0, 0.5)]
    with ProcessPoolExecutor(JOBS) as pool:
        for line in pool.map(long_run, [(base, taps, ppm, phase, writes)
                                        for taps, ppm, phase in runs]):
            print(line)


def adapting():
    print("FIR adapting with every loop on from reset, no register written, 100,000 cycles, "
          "partial-response channel")
    long_runs(PR121, ())


def mild_frozen():
    print("Bench channel (MILD), FIR frozen from reset, every other loop on, 100,000 cycles")
    long_runs(MILD, ((CTRL, 0x02),))


def mild_detector():
    print("Bench channel (MILD) at 0 ppm, FIR and timing loop frozen, gain and offset loops on, "
          "P held by PHASE writes, mean z over 1,000 slots")
    case = Case("probe", 7)
    case.channel = Channel(7, 33 * 1500 + 400, **dict(MILD, phase=0.3))
    case.write(CTRL, 0x0A)
    model = case.model
    errors = []
    step = model.step

    def tapped(valid, word):
        slot = model.pipe[6]
        outputs = step(valid, word)
        if slot is not None:
            errors.append(slot.z)
        return outputs
    model.step = tapped
    case.stream(1500)
    for phase in range(-96, 64, 5):
        case.write(PHASE, phase & 0xFF)
        errors.clear()
        case.stream(1500)
        tail = errors[500:]
        last = len(case.outputs)
        print("  P %4d: mean z %7.1f, det_bit error rate %.3f"
              % (phase, sum(tail) / len(tail), error_rate(case, last - 800, last)))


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


PROBES = dict(pull_in=pull_in, restart=restart, startup=startup, adapting=adapting,
              mild_frozen=mild_frozen, mild_detector=mild_detector, target_132=target_132,
              gain_bias=gain_bias)

if __name__ == "__main__":
    names = sys.argv[1:]
    while names and names[0].startswith("--"):
        option = names.pop(0)
        if option == "--full":
            FULL = True
        elif option == "--jobs" and names:
            JOBS = int(names.pop(0))
        else:
            sys.exit("usage: probe_loops.py [--full] [--jobs N] [%s ...]" % " | ".join(PROBES))
    for name in names or PROBES:
        if name not in PROBES:
            sys.exit("probe_loops: no probe %s (%s)" % (name, ", ".join(PROBES)))
        PROBES[name]()
        sys.stdout.flush()
