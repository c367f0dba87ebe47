#!/usr/bin/env python3
"""Behaviour of the loops on the reference model, for the specification's limitations.

Run with the names of the probes to print, or none for all of them. Options
--jobs N (3 by default) and --full go first. --full runs all twelve long runs,
every channel phase of slips, a line per start-up of every startup_tanh
matrix and of offset_range, and prints the detector's whole table.
"""

import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
import rdc_model  # noqa: E402
from gen_cases import (  # noqa: E402
    MILD, NONLINEAR_BENCH, POST121, PR121, TANH, Case, decisions, error_rate, mean_square_error,
    slips, workload,
)
from rdc_model import CTRL, FIR_MASK, GAIN_MU, PHASE, STATUS, TARGET, TL_GAIN  # noqa: E402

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
    base, gain, offset, ppm, taps, phase, seed = args
    case = Case("probe", seed, taps)
    case.channel = Channel(seed, 8200, **dict(base, gain=gain, offset=offset, phase=phase,
                                              ppm=ppm))
    case.stream(3000)
    case.write(CTRL, 0x02)
    case.stream(5000)
    model = case.model
    last = len(case.outputs)
    return dict(taps=taps, phase=phase, seed=seed, final=model.phase,
                integrator=model.integrator, slow=model.slow_clock, lowest=min(case.phases),
                vga=model.vga_code, offset=model.offset_code,
                wrong=wrong_decisions(case, last - 2000, last))


def startup_line(run):
    return ("  %(taps)2d taps, phase %(phase)+.2f, seed %(seed)d: P %(final)4d, I %(integrator)7d, "
            "slow_clock %(slow)d, min P %(lowest)4d, codes %(vga)d/%(offset)+d, wrong det_bit "
            "%(wrong)d of 8000 in the last 2,000 cycles" % run)


def startup_summary(runs):
    failed = [run for run in runs if run["wrong"] or run["final"] == -96]
    return ("%d of %d failed (a wrong det_bit in the last 2,000 cycles or P -96 at the end), "
            "slow_clock set in %d, P at -96 on the way in %d, at most %d wrong"
            % (len(failed), len(runs), sum(run["slow"] for run in runs),
               sum(run["lowest"] == -96 for run in runs), max(run["wrong"] for run in runs)))


def startup_matrices(matrices):
    """Twelve start-ups per tap count for each (channel, gain, offset, ppm)."""
    runs = [(base, gain, offset, ppm, taps, phase, seed)
            for base, gain, offset, ppm in matrices for taps in (6, 10)
            for phase in (-0.5, -0.45, 0.0, 0.8) for seed in (1, 2, 3)]
    with ProcessPoolExecutor(JOBS) as pool:
        results = list(pool.map(startup_run, runs))
    return [results[index:index + 24] for index in range(0, len(results), 24)]


def startup():
    print("Start-ups from reset on the partial-response channel at +300 ppm, gain 0.85, "
          "offset +0.9 LSB, CTRL 0x02 after 3,000 cycles, 8,000 in all")
    runs, = startup_matrices([(PR121, 0.85, 0.9, 300.0)])
    for run in runs:
        print(startup_line(run))
    print("  " + startup_summary(runs))


def startup_tanh():
    print("Start-ups from reset on the tanh readback (TANH), CTRL 0x02 after 3,000 cycles, "
          "8,000 in all, channel phases -0.5, -0.45, 0 and +0.8 bit, seeds 1 to 3, 6 and 10 taps")
    matrices = [(TANH, 0.85, 0.9, 300.0, "TANH, +300 ppm, gain 0.85, offset +0.9 LSB"),
                (TANH, 0.85, 0.9, 0.0, "TANH, 0 ppm, gain 0.85, offset +0.9 LSB"),
                (TANH, 0.85, 0.9, 100.0, "TANH, +100 ppm, gain 0.85, offset +0.9 LSB"),
                (TANH, 1.15, 0.9, 300.0, "TANH, +300 ppm, gain 1.15, offset +0.9 LSB"),
                (TANH, 0.85, -0.9, 300.0, "TANH, +300 ppm, gain 0.85, offset -0.9 LSB"),
                (NONLINEAR_BENCH, 0.85, 0.9, 300.0,
                 "NONLINEAR_BENCH, +300 ppm, gain 0.85, offset +0.9 LSB")]
    results = startup_matrices([matrix[:4] for matrix in matrices])
    for index, (matrix, runs) in enumerate(zip(matrices, results)):
        print("  %s:" % matrix[4])
        if FULL or index == 0:
            for run in runs:
                print("  " + startup_line(run))
        print("    " + startup_summary(runs))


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


DETECTOR_CHANNELS = (("PR121", PR121), ("TANH", TANH), ("NONLINEAR_BENCH", NONLINEAR_BENCH),
                     ("POST121", POST121), ("MILD", MILD))
SWEEP = range(-96, 63, 2)
SWEEP_SETTLE = 200
SWEEP_AVERAGE = 600


def detector_run(args):
    name, base = args
    cycles = 9500 + len(SWEEP) * (SWEEP_SETTLE + SWEEP_AVERAGE)
    case = Case("probe", 7)
    case.channel = Channel(7, cycles + 200, **dict(base, ppm=0.0))
    model = case.model

    # lock with the FIR adapting, then with it frozen
    case.stream(6000)
    case.write(CTRL, 0x02)
    case.stream(3500)
    lock = dict(name=name, final=model.phase, lowest=min(case.phases[-1000:]),
                highest=max(case.phases[-1000:]), vga=model.vga_code, offset=model.offset_code,
                weights=[acc >> 12 for acc in model.acc])

    # every loop frozen, P set by PHASE writes
    case.write(CTRL, 0x3A)
    values = []
    step = model.step

    def tapped(valid, word):
        outputs = step(valid, word)
        slot = model.pipe[6]
        if slot is not None:
            values.append(slot.z)
        return outputs
    model.step = tapped

    table = []
    for phase in SWEEP:
        case.write(PHASE, phase & 0xFF)
        values.clear()
        case.stream(SWEEP_SETTLE + SWEEP_AVERAGE)
        if len(values) != SWEEP_SETTLE + SWEEP_AVERAGE:
            raise RuntimeError("%s: %d detector values at P %d" % (name, len(values), phase))
        tail = values[SWEEP_SETTLE:]
        last = len(case.outputs)
        table.append((phase, sum(tail) / len(tail), error_rate(case, last - SWEEP_AVERAGE, last)))
    lock["table"] = table
    return lock


def stable_zero(table, near):
    """Fall of the mean z through zero nearest to P = near, with the run of positive z below it."""
    found = None
    for index in range(len(table) - 1):
        (phase, value, _), (above, next_value, _) = table[index], table[index + 1]
        if value > 0 >= next_value:
            zero = phase + (above - phase) * value / (value - next_value)
            if found is None or abs(zero - near) < abs(found[0] - near):
                found = (zero, index)
    if found is None:
        return None
    zero, index = found
    lowest = index
    while lowest > 0 and table[lowest - 1][1] > 0:
        lowest -= 1
    peak = max(row[1] for row in table[lowest:index + 1])
    return zero, index, table[lowest][0], peak


def clean_window(table, index):
    """Lowest and highest P of the error-free run that holds row index or index + 1."""
    clean = [row[2] == 0 for row in table]
    start = next((row for row in (index, index + 1) if row < len(table) and clean[row]), None)
    if start is None:
        return None
    low = high = start
    while low > 0 and clean[low - 1]:
        low -= 1
    while high < len(table) - 1 and clean[high + 1]:
        high += 1
    return table[low][0], table[high][0]


def detector_lines(lock):
    lines = ["  %s: lock P %d (%d .. %d in the last 1,000 cycles), codes %d/%+d, w %s"
             % (lock["name"], lock["final"], lock["lowest"], lock["highest"], lock["vga"],
                lock["offset"], " ".join(str(weight) for weight in lock["weights"]))]
    table = lock["table"]
    zero = stable_zero(table, lock["final"])
    if zero is None:
        lines.append("    mean z never falls through 0 (%.1f .. %.1f)"
                     % (min(row[1] for row in table), max(row[1] for row in table)))
        clean = [row[0] for row in table if row[2] == 0]
        lines.append("    no wrong decision at %d of %d phases%s"
                     % (len(clean), len(table),
                        " (P %d .. %d)" % (clean[0], clean[-1]) if clean else ""))
    else:
        value, index, positive, peak = zero
        line = ("    mean z falls through 0 at P %.1f, positive from P %d (peak %+.0f); "
                % (value, positive, peak))
        window = clean_window(table, index)
        if window is None:
            line += "decisions are wrong on both sides of the zero"
        else:
            line += ("no wrong decision from P %d to %d, %.1f steps below the zero and %.1f above"
                     % (window[0], window[1], value - window[0], window[1] - value))
        lines.append(line)
    if FULL:
        lines.extend("    P %4d: mean z %7.1f, det_bit error rate %.4f" % row for row in table)
    return lines


def detector():
    print("Timing detector at 0 ppm: 6,000 cycles from reset with the FIR adapting, CTRL 0x02 "
          "for 3,500, then CTRL 0x3A and P = -96, -94, .. +62 by PHASE writes, mean z and "
          "det_bit error rate over 600 cycles after 200 at each P")
    with ProcessPoolExecutor(JOBS) as pool:
        for lock in pool.map(detector_run, DETECTOR_CHANNELS):
            print("\n".join(detector_lines(lock)))


SLIP_CHANNELS = (("NONLINEAR_BENCH", NONLINEAR_BENCH),
                 ("POST121", dict(POST121, gain=1.0, offset=0.0)),
                 ("MILD", MILD))
SLIP_PPM = (300.0, 400.0, 499.5, 500.0)
SLIP_PHASES = (-0.3, -0.1, 0.1, 0.3, 0.5)
SLIP_CYCLES = 40000


def fixed_alignment(case, first, last, reference):
    """Wrong det_bit in outputs first..last at the lag that fits outputs reference[0]..[1] best.

    Returns the count at the reference as well. A lost or doubled bit after the
    reference leaves about half of the later decisions wrong.
    """
    start, end = reference
    found = decisions(case, start, end)
    bits = case.channel.bits
    counts = {lag: int(np.count_nonzero(bits[lag:lag + len(found)] != found))
              for lag in range(max(0, 4 * start - 64), 4 * start + 64)
              if lag + len(found) <= len(bits)}
    lag = min(counts, key=counts.get)
    tail = decisions(case, first, last)
    offset = lag + 4 * (first - start)
    return counts[lag], int(np.count_nonzero(bits[offset:offset + len(tail)] != tail))


def slip_run(args):
    name, base, frozen, taps, ppm, phase = args
    seed = 11 + 10 * SLIP_PPM.index(ppm) + SLIP_PHASES.index(phase)
    case = Case("probe", seed, taps)
    case.channel = Channel(seed, SLIP_CYCLES + 200, **dict(base, ppm=ppm, phase=phase))
    if frozen:
        case.stream(4000)
        case.write(CTRL, 0x02)
        case.stream(SLIP_CYCLES - 4000)
    else:
        case.stream(SLIP_CYCLES)
    model = case.model
    last = len(case.outputs)
    early, late = fixed_alignment(case, last - 4000, last, (3000, 5000))
    return dict(name=name, frozen=frozen, taps=taps, ppm=ppm, phase=phase, seed=seed,
                slips=slips(case), slow=model.slow_clock, final=model.phase,
                lowest=min(case.phases[5000:]), early=early, late=late)


def slip_line(run):
    return ("  %(taps)2d taps, %(ppm)5.1f ppm, phase %(phase)+.1f, seed %(seed)d: %(slips)2d slips, "
            "slow_clock %(slow)d, P %(final)4d at the end, min P %(lowest)4d after cycle 5,000, "
            "wrong det_bit %(early)d of 8000 in cycles 3,000 to 5,000 and %(late)d of 16000 "
            "in the last 4,000 at that alignment" % run)


def slip_summary(runs):
    return ("%d of %d with a wrong det_bit in the last 4,000 cycles (at most %d of 16000), "
            "%d of them with more than 20%% wrong, slow_clock set in %d, %d .. %d slips"
            % (sum(run["late"] > 0 for run in runs), len(runs), max(run["late"] for run in runs),
               sum(run["late"] > 3200 for run in runs), sum(run["slow"] for run in runs),
               min(run["slips"] for run in runs), max(run["slips"] for run in runs)))


def slips_probe():
    print("Slips, %d cycles from reset at +300, +400, +499.5 and +500 ppm, nominal AFE on "
          "NONLINEAR_BENCH and POST121, the bench channel (MILD) as it is, with no register "
          "written or CTRL 0x02 after 4,000 cycles" % SLIP_CYCLES)
    phases = SLIP_PHASES if FULL else (-0.3, 0.5)
    groups = [(name, base, frozen) for name, base in SLIP_CHANNELS for frozen in (False, True)]
    runs = [(name, base, frozen, taps, ppm, phase) for name, base, frozen in groups
            for taps in (6, 10) for ppm in SLIP_PPM for phase in phases]
    with ProcessPoolExecutor(JOBS) as pool:
        results = list(pool.map(slip_run, runs))
    for name, _, frozen in groups:
        group = [run for run in results if run["name"] == name and run["frozen"] == frozen]
        print("  %s, %s:" % (name, "CTRL 0x02 after 4,000 cycles" if frozen else "no write"))
        for run in group:
            print("  " + slip_line(run))
        print("    " + slip_summary(group))


def target_132():
    print("Target [1 3 2] at A = 64, bench channel (MILD), 8,000 cycles")
    case, slow, errors, _ = run(8000, dict(phase=0.3),
                                [(TARGET, 64 | 1 << 8 | 3 << 12 | 2 << 16)], seed=7)
    print("  P %d at 800 cycles, %d at the end, slow_clock %d, det_bit error rate %.4f"
          % (case.phases[800], case.phases[-1], slow, errors))


def gain_bias():
    print("Gain loop at equilibrium on the bench channel (MILD), mean ge (sum of e_lin S) "
          "over the last 4,000 cycles")
    for vga_mu in (4, 16):
        _, _, _, gains = run(8000, dict(phase=0.3), [(GAIN_MU, vga_mu | 4 << 8)], seed=7)
        tail = gains[-4000:]
        mean = sum(tail) / len(tail)
        print("  vga_mu %2d: mean ge %+.1f, an amplitude %+.2f%% from the target"
              % (vga_mu, mean, -100.0 * mean / (4 * 6 * 64)))


def nonlinear_startup_run(args):
    taps, phase, seed, ppm, cycles, freeze_at = args
    case = Case("probe", seed, taps)
    case.channel = Channel(seed, cycles + 200, **dict(NONLINEAR_BENCH, gain=0.85, offset=0.9,
                                                      phase=phase, ppm=ppm))
    if freeze_at:
        case.stream(freeze_at)
        case.write(CTRL, 0x02)
        case.stream(cycles - freeze_at)
    else:
        case.stream(2000)
        early_offset = case.model.offset_code
        case.stream(cycles - 2000)
    model = case.model
    last = len(case.outputs)
    return dict(taps=taps, phase=phase, seed=seed, final=model.phase, slow=model.slow_clock,
                lowest=min(case.phases), vga=model.vga_code, offset=model.offset_code,
                early_offset=None if freeze_at else early_offset,
                wrong=wrong_decisions(case, last - 2000, last))


def nonlinear_runs(ppm, cycles, freeze_at, seeds):
    runs = []
    for taps in (6, 10):
        for group in seeds:
            draw = random.Random(1000 + group)
            runs.extend((taps, draw.uniform(-0.1, 0.25), 100 * group + index, ppm, cycles,
                         freeze_at) for index in range(16))
    with ProcessPoolExecutor(JOBS) as pool:
        return list(pool.map(nonlinear_startup_run, runs))


def startup_nonlinear():
    seeds = range(1, 17) if FULL else range(1, 5)
    print("Start-ups from reset on NONLINEAR_BENCH at AFE gain 0.85 and offset +0.9 LSB, no "
          "register written, 0 ppm, 20,000 cycles, channel phase drawn from -0.1 to +0.25 bit, "
          "%d start-ups with 6 and with 10 taps" % (16 * len(seeds)))
    results = nonlinear_runs(0.0, 20000, 0, seeds)
    early = sorted(set(run["early_offset"] for run in results))
    print("  " + startup_summary(results))
    print("  offset code after 2,000 cycles %s, %d of them above 0; at the end %d .. %d"
          % (" ".join("%+d" % value for value in early),
             sum(run["early_offset"] > 0 for run in results),
             min(run["offset"] for run in results), max(run["offset"] for run in results)))
    print("The same at +300 ppm with CTRL 0x02 after 3,000 of 8,000 cycles")
    results = nonlinear_runs(300.0, 8000, 3000, range(1, 3))
    print("  " + startup_summary(results))


OPEN_CHANNELS = (("PR121", PR121), ("POST121", POST121), ("TANH", TANH),
                 ("NONLINEAR_BENCH", NONLINEAR_BENCH), ("MILD", MILD))


def open_run(args):
    name, base, taps, mask, ppm, phase, cycles = args
    seed = 3 + int(ppm) + int(10 * phase)
    case = Case("probe", seed, taps)
    settings = dict(base, ppm=ppm, phase=phase)
    if name != "MILD":
        settings.update(gain=1.0, offset=0.0)
    case.channel = Channel(seed, cycles + 4200, **settings)
    case.stream(4000)
    before = wrong_decisions(case, 2000, 4000)
    case.write(FIR_MASK, ((1 << taps) - 1) if mask is None else mask)
    case.stream(cycles)
    model = case.model
    last = len(case.outputs)
    _, late = fixed_alignment(case, 4000, last, (2000, 4000))
    return dict(name=name, taps=taps, mask=mask, ppm=ppm, phase=phase, before=before, late=late,
                decisions=4 * (last - 4000), slow=model.slow_clock, final=model.phase,
                lowest=min(case.phases[4000:]), vga=model.vga_code,
                weights=[acc >> 12 for acc in model.acc])


def open_line(run):
    return ("  %(name)s, %(taps)d taps, %(ppm)3.0f ppm, phase %(phase)+.1f: %(late)d of %(decisions)d "
            "wrong after the write, slow_clock %(slow)d, lowest P %(lowest)d, VGA %(vga)d, w %(w)s"
            % dict(run, w=" ".join(str(value) for value in run["weights"])))


def fir_open():
    print("Every FIR tap opened to the LMS (FIR_MASK all ones) after 4,000 cycles from reset, "
          "then 40,000 cycles, nominal AFE (MILD as it is), at one alignment taken from cycles "
          "2,000 to 4,000")
    runs = [(name, base, taps, None, ppm, phase, 40000) for name, base in OPEN_CHANNELS
            for taps in (6, 10) for ppm in (0.0, 300.0, 500.0) for phase in (-0.3, 0.1, 0.5)]
    with ProcessPoolExecutor(JOBS) as pool:
        results = list(pool.map(open_run, runs))
    for name, _ in OPEN_CHANNELS:
        group = [run for run in results if run["name"] == name]
        bad = [run for run in group if run["late"] or run["slow"] or run["before"]]
        main = [run["weights"][2] for run in group]
        print("  %s: %d of %d runs with a wrong decision after the write (at most %d), "
              "slow_clock in %d, main tap %d .. %d, VGA %d .. %d at the end"
              % (name, len(bad), len(group), max(run["late"] for run in group),
                 sum(run["slow"] for run in group), min(main), max(main),
                 min(run["vga"] for run in group), max(run["vga"] for run in group)))
        if FULL or bad:
            for run in (group if FULL else bad):
                print("  " + open_line(run))
    print("Only the main tap (0x3D) or only the pre-cursor (0x3B) opened besides the reset "
          "mask, 6 taps")
    runs = [(name, base, 6, mask, ppm, 0.1, 40000) for name, base in OPEN_CHANNELS[:2]
            for mask in (0x3D, 0x3B) for ppm in (0.0, 300.0, 500.0)]
    with ProcessPoolExecutor(JOBS) as pool:
        for run in pool.map(open_run, runs):
            print("  mask 0x%02X" % run["mask"] + open_line(run)[1:])
    if FULL:
        print("200,000 cycles after the write, 6 taps")
        runs = [(name, base, 6, None, ppm, phase, 200000)
                for name, base in (OPEN_CHANNELS[0], OPEN_CHANNELS[4])
                for ppm in (0.0, 300.0) for phase in (-0.3, 0.5)]
        with ProcessPoolExecutor(JOBS) as pool:
            for run in pool.map(open_run, runs):
                print(open_line(run))


def offset_run(args):
    base, gain, offset, seed = args
    case = Case("probe", seed)
    case.channel = Channel(seed, 12200, **dict(base, gain=gain, offset=offset, ppm=0.0,
                                               phase=random.Random(seed).uniform(-0.1, 0.25)))
    case.stream(12000)
    last = len(case.outputs)
    return case.model.phase == -96 or wrong_decisions(case, last - 2000, last) > 0


OFFSET_SETS = (("PR121", PR121, 3.0), ("PR121", PR121, 4.0), ("PR121", PR121, 5.0),
               ("NONLINEAR_BENCH", NONLINEAR_BENCH, 5.0))
OFFSET_STARTUPS = 256


def offset_startup_run(args):
    name, base, offset, gain, taps, phase, seed = args
    case = Case("probe", seed, taps)
    case.channel = Channel(seed, 30200, **dict(base, gain=gain, offset=offset, phase=phase,
                                               ppm=0.0))
    case.stream(20000)
    model = case.model
    last = len(case.outputs)
    result = dict(name=name, offset=offset, gain=gain, taps=taps, phase=phase, seed=seed,
                  touched=min(case.phases) == -96, slow=model.slow_clock, final=model.phase,
                  wrong=wrong_decisions(case, last - 2000, last))

    # firmware restart on slow_clock
    if model.slow_clock:
        case.write(PHASE, 0)
        case.write(STATUS, 1)
        start = len(case.phases)
        case.stream(10000)
        last = len(case.outputs)
        result.update(again=min(case.phases[start:]) == -96, restart_slow=model.slow_clock,
                      restart_final=model.phase,
                      restart_wrong=wrong_decisions(case, last - 2000, last))
    return result


def offset_startup_line(run):
    line = ("  %(taps)2d taps, gain %(gain).2f, offset %(offset)+.0f, phase %(phase)+.3f, "
            "seed %(seed)d: P %(final)4d, wrong det_bit %(wrong)d of 8000 in the last 2,000 "
            "cycles" % run)
    if run["slow"]:
        line += ("; after PHASE 0: P %(restart_final)d, %(again_text)s, slow_clock "
                 "%(restart_slow)d, wrong det_bit %(restart_wrong)d of 8000 in the last 2,000 "
                 "cycles" % dict(run, again_text="at -96 again" if run["again"]
                                 else "not at -96"))
    return line


def offset_range():
    print("Start-ups from reset at 0 ppm, 12,000 cycles, six channel seeds each: how many end "
          "at -96 or with a wrong det_bit in the last 2,000 cycles, by AFE offset in LSB")
    offsets = (-6.0, 6.0)
    for name, base in (("PR121", PR121), ("NONLINEAR_BENCH", NONLINEAR_BENCH)):
        for gain in (0.85, 1.0):
            runs = [(base, gain, offset, seed) for offset in offsets for seed in range(6)]
            with ProcessPoolExecutor(JOBS) as pool:
                failed = list(pool.map(offset_run, runs))
            print("  %s, gain %.2f: %s" % (name, gain, ", ".join(
                "%+.0f: %d" % (offset, sum(failed[6 * index:6 * index + 6]))
                for index, offset in enumerate(offsets))))

    print("Start-ups from reset at 0 ppm, no register written, 20,000 cycles, %d per set: "
          "6 and 10 taps, AFE gain 0.85 and 1.0, offset + and -, channel phase drawn from "
          "-0.5 to +0.8 bit. Firmware that finds slow_clock set then writes PHASE 0 and "
          "STATUS 1 and runs 10,000 cycles more" % OFFSET_STARTUPS)

    # the same seeds and phases in every set
    draw = random.Random(2000)
    phases = [draw.uniform(-0.5, 0.8) for _ in range(OFFSET_STARTUPS)]
    runs = []
    for name, base, size in OFFSET_SETS:
        for index, phase in enumerate(phases):
            taps = 6 if index < OFFSET_STARTUPS // 2 else 10
            gain = (0.85, 1.0)[index % 2]
            offset = (size, -size)[index // 2 % 2]
            runs.append((name, base, offset, gain, taps, phase, 1 + index))
    with ProcessPoolExecutor(JOBS) as pool:
        results = list(pool.map(offset_startup_run, runs))

    for number, (name, _, size) in enumerate(OFFSET_SETS):
        group = results[number * OFFSET_STARTUPS:(number + 1) * OFFSET_STARTUPS]
        stopped = [run for run in group if run["slow"]]
        relocked = [run for run in stopped
                    if not run["again"] and not run["restart_slow"] and not run["restart_wrong"]]
        print("  %s, offset +-%.0f LSB: %d of %d touched -96, %d set slow_clock, %d ended at "
              "-96, %d with a wrong det_bit in the last 2,000 cycles (at most %d of 8000); "
              "restarted with PHASE 0: %d of %d locked with no wrong det_bit in the last "
              "2,000 cycles and no return to -96"
              % (name, size, sum(run["touched"] for run in group), len(group), len(stopped),
                 sum(run["final"] == -96 for run in group),
                 sum(run["wrong"] > 0 for run in group), max(run["wrong"] for run in group),
                 len(relocked), len(stopped)))
        for run in group:
            if FULL or run["slow"] or run["touched"] or run["wrong"]:
                print("  " + offset_startup_line(run))
        sys.stdout.flush()


def with_lag(args):
    """Run one probe function with another reference lag (numerator over 32)."""
    lag, function, function_args = args
    rdc_model.REFERENCE_LAG = lag
    return function(function_args)


def workload_errors(_):
    case = workload()
    first, second = 6000, 12000
    last = len(case.outputs)
    return (mean_square_error(case, first, second), mean_square_error(case, last - 6000, last),
            error_rate(case, first, second))


def noise_run(args):
    base, noise, ppm = args
    case = Case("probe", 3)
    case.channel = Channel(3, 20200, **dict(base, noise_lsb=noise, ppm=ppm, phase=0.1))
    case.stream(20000)
    last = len(case.outputs)
    return error_rate(case, last - 10000, last), case.model.slow_clock


def lowest_z(args):
    taps, seed = args
    model = rdc_model.RdcModel(6)
    for addr, data in ((CTRL, 0x3A), (FIR_MASK, 0), (rdc_model.FIR_COEF + 8, 511),
                       (TARGET, 255 | (taps[0] & 7) << 8 | (taps[1] & 7) << 12
                        | (taps[2] & 7) << 16)):
        model.write(addr, data)
        model.step(0, 0)
    draw = random.Random(seed)
    lowest = 0
    for _ in range(1500):
        model.step(1, rdc_model.pack_samples([draw.choice((31, -32)) for _ in range(4)], 6))
        slot = model.pipe[6]
        if slot is not None:
            lowest = min(lowest, slot.z)
    return lowest, taps


def detector_range():
    print("Lowest z over two runs of 1,500 blocks of random full-scale samples (+31, -32) for "
          "each target with taps from -4, -3, 1, 2, 3 at A = 255, w[2] = 511, every loop frozen")
    values = (-4, -3, 1, 2, 3)
    runs = [((g0, g1, g2), seed) for g0 in values for g1 in values for g2 in values
            for seed in (0, 1)]
    with ProcessPoolExecutor(JOBS) as pool:
        results = sorted(pool.map(lowest_z, runs))
    print("  lowest %d with target %s; %d of %d runs below -20,000"
          % (results[0][0], list(results[0][1]), sum(value < -20000 for value, _ in results),
             len(results)))


def parked_run(args):
    name, base = args
    case = Case("probe", 1)
    case.channel = Channel(1, 30200, **dict(base, ppm=0.0))
    case.stream(4000)
    case.write(rdc_model.FIR_COEF, -96 & 0x3FF)
    case.stream(16000)
    case.write(STATUS, 1)
    start = len(case.phases)
    case.stream(10000)
    model = case.model
    last = len(case.outputs)
    return ("  %s: P %d .. %d after the clear, slow_clock %d at the end, wrong det_bit %d of 8000 "
            "in the last 2,000 cycles, w %s"
            % (name, min(case.phases[start:]), max(case.phases[start:]), model.slow_clock,
               wrong_decisions(case, last - 2000, last),
               " ".join(str(acc >> 12) for acc in model.acc)))


def parked():
    print("0 ppm, FIR_COEF[0] = -96 written after 4,000 cycles of lock, STATUS = 1 after 20,000, "
          "10,000 cycles more")
    with ProcessPoolExecutor(JOBS) as pool:
        for line in pool.map(parked_run, (("PR121", PR121), ("MILD", MILD))):
            print(line)


LAGS = (0, 3, 6, 9, 12)


def reference():
    print("Reference lag against the linear error and the loops' margins. The model runs with "
          "the lag changed; the design has 9/32")
    noise_runs = [(base, 0.9, ppm) for base in (NONLINEAR_BENCH, POST121) for ppm in (0.0, 300.0)]
    startups = [(TANH, 0.85, 0.9, ppm, 6, phase, seed) for ppm in (0.0, 300.0)
                for phase in (-0.5, -0.45, 0.0, 0.8) for seed in (1, 2, 3)]
    slip_runs = [(name, base, frozen, 6, ppm, phase) for name, base in SLIP_CHANNELS[:2]
                 for frozen in (False, True) for ppm in (300.0, 500.0) for phase in (-0.3, 0.5)]
    open_runs = [(name, base, 6, None, ppm, 0.1, 40000) for name, base in OPEN_CHANNELS[:2]
                 for ppm in (0.0, 300.0, 500.0)]
    for lag in LAGS:
        with ProcessPoolExecutor(JOBS) as pool:
            errors = pool.submit(with_lag, (lag, workload_errors, None))
            noisy = list(pool.map(with_lag, [(lag, noise_run, run) for run in noise_runs]))
            started = list(pool.map(with_lag, [(lag, startup_run, run) for run in startups]))
            tracked = list(pool.map(with_lag, [(lag, slip_run, run) for run in slip_runs]))
            opened = list(pool.map(with_lag, [(lag, open_run, run) for run in open_runs]))
            locks = list(pool.map(with_lag, [(lag, detector_run, channel)
                                             for channel in DETECTOR_CHANNELS]))
            without, with_tables, wrong = errors.result()
        print("  lag %2d/32: workload mean square of y - d %.0f without tables (det_bit error "
              "rate %.4f) and %.0f with them; at 0.9 LSB rms noise det_bit error rate %s; "
              "start-ups at gain 0.85 and +0.9 LSB on TANH at 0 and +300 ppm (12 each, 6 taps): "
              "%d with a wrong det_bit in the last 2,000 cycles, %d at -96 on the way; slips on "
              "NONLINEAR_BENCH and POST121: %d of %d runs with more than 20%% wrong; every tap "
              "open on PR121 and POST121 at 0, +300 and +500 ppm: wrong decisions %s"
              % (lag, without, wrong, with_tables,
                 " ".join("%.4f%s" % (rate, " (slow_clock)" if slow else "")
                          for rate, slow in noisy),
                 sum(run["wrong"] > 0 for run in started),
                 sum(run["lowest"] == -96 for run in started),
                 sum(run["late"] > 3200 for run in tracked), len(tracked),
                 " ".join(str(run["late"]) for run in opened)))
        for lock in locks:
            print("  " + detector_lines(lock)[1].strip().replace("mean z", lock["name"] + ": mean z"))
        sys.stdout.flush()


PROBES = dict(pull_in=pull_in, restart=restart, startup=startup, startup_tanh=startup_tanh,
              adapting=adapting, mild_frozen=mild_frozen, detector=detector, slips=slips_probe,
              target_132=target_132, gain_bias=gain_bias, startup_nonlinear=startup_nonlinear,
              fir_open=fir_open, offset_range=offset_range, reference=reference,
              detector_range=detector_range, parked=parked)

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
