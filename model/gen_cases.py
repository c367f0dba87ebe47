#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model.

Each case NAME has two files. NAME.script.hex is the sequence of steps, one
60-bit record a line:

    [59:56] op      0 END, 1 RESET, 2 STREAM, 3 WRITE, 4 READ, 5 TAPS
    [55:52] hsize
    [51:48] hresp   expected response, 0 OKAY, 1 ERROR
    [47:32] haddr
    [31:0]  data    WRITE: hwdata. READ: expected hrdata (0 with ERROR).
                    STREAM: number of stream lines. TAPS: FIR_TAPS of the case.

NAME.stream.hex holds the stream lines, one clk cycle a line, 92 bits:

    [91:88] afe_valid        [87:64] afe_sample
    [63:60] det_valid        [59:20] det_sample    [19:16] det_bit
    [15:8]  afe_vga_code     [7:0]   afe_offset_code (bits 5:0)

RESET holds rst_n low for at least its minimum length with afe_valid low, then
waits until blocks are accepted. WRITE and READ are single AHB-Lite transfers,
each finished before the next step. STREAM n takes the next n stream lines: the
inputs of line i are sampled at the i-th clk edge of the stream, and the
outputs after that edge must equal the expected values of the line. Every
stream ends with afe_valid low long enough for the pipeline to drain, so
between streams the outputs are static and afe_valid may stay low for any
number of cycles.
"""

import os
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from rdc_model import (  # noqa: E402
    CTRL, FIR_COEF, FIR_MASK, FIR_MU, GAIN_MU, OFFSET_CODE, OKAY, PHASE,
    STATUS, TABLE_MU, TARGET, TL_GAIN, VGA_CODE, BIN_TH0, BIN_TH1, BIN_TH2,
    RdcModel, pack_samples, table_address,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0
OP_RESET = 1
OP_STREAM = 2
OP_WRITE = 3
OP_READ = 4
OP_TAPS = 5

DRAIN = 16
ACCESS_CYCLES = 4

# CTRL bits
TABLE_EN = 1
FIR_FREEZE = 2
TABLE_FREEZE = 4
TIMING_FREEZE = 8
VGA_FREEZE = 16
OFFSET_FREEZE = 32
HELD = FIR_FREEZE | TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE


class Case:
    def __init__(self, name, seed, fir_taps=None):
        self.name = name
        self.model = RdcModel(fir_taps)
        self.fir_taps = fir_taps = self.model.fir_taps
        self.rng = random.Random(seed)
        self.channel = None
        self.script = [(OP_TAPS, 0, OKAY, 0, fir_taps)]
        self.lines = []
        self.outputs = []
        self.phases = []
        self.paccs = []
        self.model_errors = []
        self.note = ""
        self.reset()

    # script steps

    def reset(self):
        self.model.reset()
        self.script.append((OP_RESET, 0, OKAY, 0, 0))

    def _idle(self, cycles):
        model = self.model
        for _ in range(cycles):
            model.step(0, 0)
            if self.channel is not None:
                self.channel.tick(model.vga_code, model.offset_code)
        if model.queued:
            raise RuntimeError("%s: host write still waiting" % self.name)

    def write(self, addr, data, size=2):
        resp = self.model.write(addr, data, size)
        self._idle(ACCESS_CYCLES)
        self.script.append((OP_WRITE, size, resp, addr, data & 0xFFFFFFFF))
        return resp

    def read(self, addr, size=2):
        resp, data = self.model.read(addr, size)
        self.script.append((OP_READ, size, resp, addr, data))
        return resp, data

    def expect(self, addr, value):
        resp, data = self.read(addr)
        if resp != OKAY or data != value:
            raise AssertionError("%s: read 0x%04x gave %s 0x%x, expected 0x%x"
                                 % (self.name, addr, resp, data, value))

    def preload(self, values):
        """Write every half of every table, values(table, entry, half) -> word."""
        for table in range(16):
            for entry in range(64):
                for half in range(2):
                    self.write(table_address(table >> 2, table & 3, entry, half),
                               values(table, entry, half))

    def read_tables(self):
        for table in range(16):
            for entry in range(64):
                for half in range(2):
                    self.read(table_address(table >> 2, table & 3, entry, half))

    # streams

    def stream(self, cycles, source=None, gaps=None):
        """Run one stream of `cycles` input cycles and a drain.

        source() returns the four samples of the next valid block and defaults
        to the channel. gaps(cycle) is true for a cycle with afe_valid low.
        """
        model = self.model
        channel = self.channel
        if source is None:
            source = channel.block
        start = len(self.lines)
        rng = self.rng
        for cycle in range(cycles + DRAIN):
            if cycle < cycles and not (gaps is not None and gaps(cycle)):
                valid = 1
                word = pack_samples(source(), 6)
            else:
                valid = 0
                word = rng.getrandbits(24)
            outputs = model.step(valid, word)
            if channel is not None:
                channel.tick(model.vga_code, model.offset_code)
            self.lines.append((valid, word) + outputs)
            self.paccs.append(model.pacc)
            if outputs[0]:
                slot = model.pipe[9]
                self.outputs.append(outputs)
                self.model_errors.extend(slot.y[lane] - slot.d[lane] for lane in range(4))
            if cycle < cycles:
                self.phases.append(model.phase)
        if not model.quiescent():
            raise RuntimeError("%s: pipeline not drained" % self.name)
        self.script.append((OP_STREAM, 0, OKAY, 0, len(self.lines) - start))
        return start

    # output

    def write_files(self, directory):
        header = ("// Generated by model/gen_cases.py from the reference model. Do not edit.\n"
                  "// case %s, FIR_TAPS = %d\n" % (self.name, self.fir_taps))
        if self.note:
            header += "// %s\n" % self.note
        script = [header, "// op hsize hresp haddr data\n"]
        for op, size, resp, addr, data in self.script + [(OP_END, 0, OKAY, 0, 0)]:
            script.append("%x%x%x%04x%08x\n" % (op, size, resp, addr, data))
        (directory / (self.name + ".script.hex")).write_text("".join(script))

        stream = [header, "// afe_valid afe_sample det_valid det_sample det_bit vga offset\n"]
        for valid, word, det_valid, det_sample, det_bit, vga, offset in self.lines:
            stream.append("%x%06x%x%010x%x%02x%02x\n"
                          % (valid, word, det_valid, det_sample, det_bit, vga, offset))
        (directory / (self.name + ".stream.hex")).write_text("".join(stream))


# measurements for the summary

def decisions(case, first=0, last=None):
    bits = []
    for _, _, det_bit, _, _ in case.outputs[first:last]:
        bits.extend(1 if det_bit >> lane & 1 else -1 for lane in range(4))
    return np.array(bits)


def aligned_error_rate(found, bits, first):
    best = 1.0
    for lag in range(4 * first - 64, 4 * first + 64):
        if 0 <= lag and lag + len(found) <= len(bits):
            best = min(best, float(np.mean(bits[lag:lag + len(found)] != found)))
    return best


def error_rate(case, first, last, origin=0):
    """Error rate of det_bit over outputs first..last, aligned to the channel bits.

    origin is the first output that came from the channel.
    """
    return aligned_error_rate(decisions(case, first, last), case.channel.bits, first - origin)


def reslice(case, first, last):
    """Error rate of decisions made from det_sample with the slicer's rule."""
    amplitude, (g0, g1, g2) = case.model.amplitude, case.model.g
    found = []
    a1 = a2 = -1
    for _, det_sample, _, _, _ in case.outputs[first:last]:
        for lane in range(4):
            y = (det_sample >> (10 * lane)) & 1023
            y -= 1024 if y & 512 else 0
            threshold = amplitude * (g1 * a1 + g2 * a2)
            a = 1 if (y >= threshold) == (g0 >= 0) or y == threshold else -1
            found.append(a)
            a1, a2 = a, a1
    return aligned_error_rate(np.array(found), case.channel.bits, first)


def mean_square_error(case, first, last):
    errors = np.array(case.model_errors[4 * first:4 * last], dtype=float)
    return float(np.mean(errors * errors))


def slips(case):
    return sum(1 for a, b in zip(case.phases, case.phases[1:]) if b < a - 64)


# cases

def registers(fir_taps=None, name="registers"):
    case = Case(name, 11, fir_taps)
    taps = case.fir_taps

    # reset values
    case.expect(CTRL, 0)
    case.expect(STATUS, 0)
    case.expect(TARGET, 64 | 1 << 8 | 2 << 12 | 1 << 16)
    case.expect(BIN_TH0, 0xF80)
    case.expect(BIN_TH1, 0)
    case.expect(BIN_TH2, 128)
    case.expect(TABLE_MU, 4)
    case.expect(FIR_MU, 0)
    case.expect(FIR_MASK, ((1 << taps) - 1) & ~6)
    case.expect(TL_GAIN, 64 | 4 << 8)
    case.expect(GAIN_MU, 4 | 4 << 8)
    case.expect(PHASE, 0)
    case.expect(VGA_CODE, 128)
    case.expect(OFFSET_CODE, 0)
    for tap in range(taps):
        case.expect(FIR_COEF + 4 * tap, 256 if tap == 2 else 0)

    # every field with all ones, then a pattern, read back
    for addr in (CTRL, TARGET, BIN_TH0, BIN_TH1, BIN_TH2, TABLE_MU, FIR_MU,
                 FIR_MASK, TL_GAIN, GAIN_MU, VGA_CODE, OFFSET_CODE):
        for value in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5):
            case.write(addr, value)
            case.read(addr)
    for tap in range(taps):
        case.write(FIR_COEF + 4 * tap, 0xFFFFFE00 | tap)
        case.read(FIR_COEF + 4 * tap)

    # PHASE clamps to -96 .. +63
    for value in (0x80, 0x9F, 0xA0, 0xA1, 0xFF, 0x00, 0x3F, 0x40, 0x7F, 0x123):
        case.write(PHASE, value)
        case.read(PHASE)

    # STATUS: read-only bits ignore writes
    case.write(STATUS, 0xFFFFFFFF)
    case.expect(STATUS, 0)

    # responses: unlisted offsets, other regions, sizes and alignment
    for addr in (0x038, 0x03C, 0x0FC, FIR_COEF + 4 * taps, FIR_COEF + 0x28,
                 0x0FFC, 0x1000, 0x1FFC, 0x4000, 0x8000, 0xFFFC):
        case.write(addr, 0x12345678)
        case.read(addr)
    for size in (0, 1, 3):
        case.write(CTRL, 0x3F, size)
        case.read(CTRL, size)
    for offset in (1, 2, 3):
        case.write(TABLE_MU + offset, 0x55)
        case.read(TABLE_MU + offset)
        case.write(table_address(1, 2, 3, 0) + offset, 0x55)
    case.expect(TABLE_MU, 0xA5)

    # tables: host access only while table_en is 0
    case.write(CTRL, 0)
    for lane, lag, entry in ((0, 0, 0), (3, 3, 63), (2, 1, 42), (1, 2, 21)):
        for half in range(2):
            case.write(table_address(lane, lag, entry, half),
                       case.rng.getrandbits(32))
            case.read(table_address(lane, lag, entry, half))
    case.write(table_address(2, 1, 42, 0), 0x0000FFFF)
    case.read(table_address(2, 1, 42, 0))
    case.read(table_address(2, 1, 42, 1))
    case.write(CTRL, TABLE_EN)
    case.write(table_address(2, 1, 42, 0), 0x11111111)
    case.read(table_address(2, 1, 42, 0))
    case.write(CTRL, 0)
    case.read(table_address(2, 1, 42, 0))

    # reset restores every register and keeps the tables
    case.reset()
    case.expect(CTRL, 0)
    case.expect(PHASE, 0)
    case.expect(FIR_COEF + 8, 256)
    case.read(table_address(2, 1, 42, 0))
    case.read(table_address(3, 3, 63, 1))
    case.stream(100, lambda: [case.rng.randint(-32, 31) for _ in range(4)])
    return case


MILD = dict(t50=1.0, gain=0.95, offset=0.5, phase=0.3, nlts=0.05, asymmetry=0.05,
            quadratic=0.03, jitter=0.005, noise=0.02)
NONLINEAR = dict(MILD, nlts=0.1, asymmetry=0.1, quadratic=0.05)
CLEAN = dict(nlts=0.0, asymmetry=0.0, quadratic=0.0, jitter=0.0, noise=0.0, offset=0.0)

# [1 2 1] pulse built from sinc pulses, 4 ADC LSB per level, linear VGA, 0.3 LSB rms noise
PR121 = dict(pulse="pr121", vga_law="linear", quadratic=0.0, noise=0.0, noise_lsb=0.3,
             gain=0.95, offset=0.5, phase=0.3)

# The same with a post-cursor of half a level at delay 3, for the FIR to equalize
POST121 = dict(PR121, post=0.5)

# Clean tanh transitions, linear VGA, 0.3 LSB rms noise, nominal AFE
TANH = dict(CLEAN, noise_lsb=0.3, vga_law="linear", gain=1.0, phase=0.3)

# The bench channel's transition shift, asymmetry and quadratic term on the
# clean tanh readback, without its jitter and with a nominal AFE
NONLINEAR_BENCH = dict(TANH, nlts=0.05, asymmetry=0.05, quadratic=0.03)


def random_gaps(rng, share, longest):
    """Return gaps(cycle) with bursts of afe_valid low covering about `share`."""
    state = {"left": 0}

    def gaps(cycle):
        if state["left"]:
            state["left"] -= 1
            return True
        if rng.random() < share * 2.0 / (longest + 1):
            state["left"] = rng.randint(1, longest) - 1
            return True
        return False
    return gaps


def linear_reset():
    case = Case("linear_reset", 21)
    case.channel = Channel(21, 4100, **MILD)
    case.stream(4000, gaps=random_gaps(case.rng, 0.02, 6))
    for addr in (STATUS, PHASE, VGA_CODE, OFFSET_CODE):
        case.read(addr)
    for tap in range(case.fir_taps):
        case.read(FIR_COEF + 4 * tap)
    case.note = "P %d..%d after 1000 cycles, det_bit error rate %.4f in the last 2000 outputs" % (
        min(case.phases[1000:]), max(case.phases[1000:]),
        error_rate(case, len(case.outputs) - 2000, len(case.outputs)))
    return case


def random_word(rng, spread):
    word = 0
    for field in range(2):
        word |= (rng.randint(-spread, spread) & 0xFFFF) << (16 * field)
    return word


def table_preload():
    case = Case("table_preload", 31)
    case.channel = Channel(31, 600, **MILD)
    words = {}

    def values(table, entry, half):
        words[table, entry, half] = random_word(case.rng, 6000)
        return words[table, entry, half]

    case.preload(values)
    for table in range(0, 16, 5):
        for entry in range(0, 64, 9):
            case.expect(table_address(table >> 2, table & 3, entry, 1), words[table, entry, 1])

    # The first blocks after the enable use the preloaded words. Only the
    # entries they address may change before the read-back.
    case.write(CTRL, TABLE_EN)
    case.stream(3)
    case.write(CTRL, 0)
    case.read_tables()

    case.write(CTRL, TABLE_EN)
    case.stream(300)
    case.write(CTRL, 0)
    case.read_tables()

    # reset keeps the tables and hands them back to the host
    case.reset()
    case.expect(CTRL, 0)
    for table in range(16):
        case.read(table_address(table >> 2, table & 3, table * 4, 0))
    case.stream(200)
    case.note = "preload, 3 blocks, 300 cycles, reset, 200 cycles"
    return case


def forwarding():
    """One entry of every table updated in almost every cycle."""
    case = Case("forwarding", 41)
    rng = case.rng

    def values(table, entry, half):
        if entry == 63:
            # near the rails, so that sat16 and sat10 are reached
            fields = [rng.choice((32700, -32700, 20000, -20000, 0)) for _ in range(2)]
            return (fields[0] & 0xFFFF) | (fields[1] & 0xFFFF) << 16
        return random_word(rng, 4000)

    case.preload(values)
    case.write(BIN_TH0, 100)
    case.write(BIN_TH1, 250)
    case.write(BIN_TH2, 400)
    case.write(TABLE_MU, 200)
    case.write(CTRL, TABLE_EN | HELD)

    # With phase 0 and the reset FIR, y_lin is 16 times the input sample five
    # samples earlier. Levels 13, 17 and 26 give bins 1, 2 and 3 with decision
    # +1, and -20 a decision of -1 that moves the windows off entry 63.
    def source():
        return [rng.choice((13, 17, 26, 13, 17, 26, 13, 17, 26, -20)) for _ in range(4)]

    case.stream(2000, source, random_gaps(rng, 0.05, 3))
    case.write(CTRL, 0)
    case.read_tables()

    case.write(CTRL, TABLE_EN | TABLE_FREEZE | HELD)
    case.stream(300, source)
    case.write(CTRL, 0)
    for table in range(16):
        for half in range(2):
            case.read(table_address(table >> 2, table & 3, 63, half))
    case.note = "all four decisions +1 in %d of %d valid slots" % (
        sum(1 for out in case.outputs if out[2] == 15), len(case.outputs))
    return case


def target_inverted():
    """Non-default target: inverted polarity and a smaller scale."""
    case = Case("target_inverted", 51)
    case.channel = Channel(51, 8100, **dict(MILD, gain=-0.9))
    case.write(TARGET, 60 | 7 << 8 | 6 << 12 | 7 << 16)
    case.stream(8000)
    case.read(PHASE)
    case.read(VGA_CODE)
    last = len(case.outputs)
    case.note = "P %d..%d after 2000 cycles, det_bit error rate %.4f in the last 2000 outputs" % (
        min(case.phases[2000:]), max(case.phases[2000:]), error_rate(case, last - 2000, last))
    return case


def loop_saturation():
    """Loop step driven into its lower limit by the largest proportional gain.

    A channel near the top of the ADC range at -100 ppm gives timing errors large
    enough that z * tl_kp alone passes the step's limit, while tl_ki stays at its
    reset value."""
    case = Case("loop_saturation", 71)
    case.channel = Channel(71, 3100, **dict(MILD, gain=1.9, ppm=-100.0))
    case.write(CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    case.write(TL_GAIN, 255 | 4 << 8)
    case.write(PHASE, 0x40)
    case.stream(1500)
    case.write(PHASE, 0xB0)
    case.stream(1500)
    case.read(PHASE)
    case.read(STATUS)
    low, high = case.model.step_saturations
    if not low:
        raise AssertionError("loop_saturation: the step reached its limits %d and %d times" % (low, high))
    case.note = "step clipped %d times at -4096 and %d times at +4095" % (low, high)
    return case


def integrator_limit():
    """Timing integrator wound into its upper limit, then the phase held at -96.

    The target [1 -2 1] turns the detector's sign, so the loop runs the phase
    upwards through slip after slip, and the integrator reaches 2^23 - 1 while
    the clipped step stays at +4095. A PHASE write then clears the integrator.
    With the reset target the same clean channel near the top of the ADC range
    pulls the phase down to -96, where the integrator holds, and after a write
    of +63 the loop brings the phase back to -96."""
    case = Case("integrator_limit", 131)
    case.channel = Channel(131, 5200, **dict(CLEAN, gain=1.9, ppm=500.0))
    case.write(CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    case.write(TARGET, 64 | 1 << 8 | 6 << 12 | 1 << 16)

    # Once at its limit, the integrator still falls below it in about one
    # valid cycle of six, so tl_kp and the stream length are set to end the
    # stream on the limit.
    case.write(TL_GAIN, 4 | 255 << 8)
    case.stream(3500)
    low, high = case.model.integrator_saturations
    if not high or case.model.integrator != (1 << 23) - 1:
        raise AssertionError("integrator_limit: the integrator is at %d and reached its upper "
                             "limit %d times" % (case.model.integrator, high))
    wound = case.model.step_saturations[1]
    case.write(TARGET, 64 | 1 << 8 | 2 << 12 | 1 << 16)
    case.write(PHASE, 0)
    if case.model.integrator:
        raise AssertionError("integrator_limit: a PHASE write left the integrator at %d"
                             % case.model.integrator)
    case.stream(1500)
    case.expect(PHASE, 0xA0)
    case.expect(STATUS, 1)

    # From +63 the loop brings the phase back to -96
    case.write(PHASE, 0x3F)
    case.stream(100)
    case.expect(PHASE, 0xA0)
    case.note = ("integrator clipped %d times at 2^23 - 1 and %d times at -2^23, step clipped "
                 "%d times at +4095 on the way up, %d slips, integrator %d at the end"
                 % (high, low, wound, slips(case), case.model.integrator))
    return case


def target_scaled():
    """Target scale of 48, so that every slicer threshold (+-48, +-144) has bit 4 set.

    The reset target puts the thresholds on multiples of 64, and the inverted
    target takes the other compare of the slicer (g0 below 0)."""
    case = Case("target_scaled", 141)
    case.channel = Channel(141, 4100, **MILD)
    case.write(TARGET, 48 | 1 << 8 | 2 << 12 | 1 << 16)
    case.stream(4000)
    case.read(VGA_CODE)
    last = len(case.outputs)
    case.note = "VGA %d, det_bit error rate %.4f in the last 2000 outputs" % (
        case.model.vga_code, error_rate(case, last - 2000, last))
    return case


def lms_error_limits():
    """Errors beyond the 5-bit range of the LMS error, which erasure leaves to targets with g0 above 1.

    With the reset target the erasure limit is A = 64, so the rounded error
    stays within -4 .. +4. The target [3 2 1] at A = 128 raises the limit to
    384, and every tap adapts at fir_mu 0 with the timing loop frozen.
    """
    case = Case("lms_error_limits", 145)
    case.channel = Channel(145, 1300, **MILD)
    case.stream(1000)
    case.write(CTRL, TIMING_FREEZE)
    case.write(TARGET, 128 | 3 << 8 | 2 << 12 | 1 << 16)
    case.write(FIR_MASK, (1 << case.fir_taps) - 1)
    model = case.model
    step = model.step
    limits = [0, 0]

    def tapped(valid, word):
        slot = model.pipe[5]
        if slot is not None and not model.fir_freeze:
            erase = model.amplitude * abs(model.g[0])
            for error in slot.e:
                rounded = (error + 8) >> 4
                if abs(error) < erase:
                    limits[0] += rounded < -16
                    limits[1] += rounded > 15
        return step(valid, word)

    model.step = tapped
    case.stream(200)
    del model.step
    read_coefficients(case)
    if not all(limits):
        raise AssertionError("lms_error_limits: rounded errors below -16 in %d lanes and above "
                             "15 in %d, both must occur" % tuple(limits))
    case.note = "rounded LMS error below -16 in %d lanes and above 15 in %d" % tuple(limits)
    return case


def coefficient_write():
    """A host write of tap 0 far from its settled value, with every loop on, and the recovery.

    After lock at +300 ppm, FIR_COEF[0] = -128 leaves the error of almost every
    lane above the erasure limit, so the LMS takes no step from the error and
    only tap 0's leak brings it back.
    """
    case = Case("coefficient_write", 147)
    case.channel = Channel(147, 34100, **dict(PR121, ppm=300.0, phase=0.1))
    case.stream(4000)
    case.write(FIR_COEF, -128 & 0x3FF)
    case.stream(30000)
    weights = read_coefficients(case)
    _, status = case.read(STATUS)
    last = len(case.outputs)
    wrong = wrong_decisions(case, last - 4000, last, 0)
    if wrong or not -64 <= weights[0] <= 64:
        raise AssertionError("coefficient_write: %d det_bit wrong in the last 4000 outputs, "
                             "w %s at the end" % (round(wrong * 16000), weights))
    case.note = "w %s and slow_clock %d at the end, no det_bit wrong in the last 4000 outputs" % (
        " ".join(str(value) for value in weights), status & 1)
    return case


def offset_small_step():
    """The smallest nonzero gain and offset steps (GAIN_MU = 0x0101) on tanh transitions.

    At AFE gain 0.85 and offset +0.9 LSB both loops must still settle: the mean
    of y - d over the last 8,000 decisions must lie within one offset code
    (4 in units of y_lin).
    """
    case = Case("offset_small_step", 149)
    case.channel = Channel(149, 40100, **dict(TANH, gain=0.85, offset=0.9, phase=0.1))
    case.write(GAIN_MU, 1 | 1 << 8)
    case.stream(40000)
    _, vga = case.read(VGA_CODE)
    _, offset = case.read(OFFSET_CODE)
    errors = case.model_errors[-8000:]
    mean = sum(errors) / len(errors)
    if abs(mean) > 4:
        raise AssertionError("offset_small_step: mean y - d %.1f over the last 8000 decisions, "
                             "codes %d/%d" % (mean, vga, signed6(offset)))
    case.note = "codes %d/%d, mean y - d %.1f over the last 8000 decisions" % (
        vga, signed6(offset), mean)
    return case


def read_coefficients(case):
    values = []
    for tap in range(case.fir_taps):
        _, data = case.read(FIR_COEF + 4 * tap)
        values.append(data - 1024 if data & 512 else data)
    return values


def fir_adapt():
    """Every tap adapting, the pre-cursor and the main tap included, then frozen.

    The timing loop pulls in under the reset mask first and is then held. With
    the loop running, a fully open FIR and the loop walk against each other,
    because the detector's zero lies later than the phase of least error. The
    pre-cursor is written to 40 so that it has to move. Gaps give slots with no
    valid sum."""
    case = Case("fir_adapt", 151)
    case.channel = Channel(151, 4100, **MILD)
    case.stream(1000)
    case.write(CTRL, TIMING_FREEZE)
    case.write(FIR_COEF + 4, 40)
    case.write(FIR_MASK, (1 << case.fir_taps) - 1)
    case.write(FIR_MU, 2)
    case.stream(1500, gaps=random_gaps(case.rng, 0.05, 4))
    adapted = read_coefficients(case)

    case.write(CTRL, TIMING_FREEZE | FIR_FREEZE)
    case.stream(1000, gaps=random_gaps(case.rng, 0.05, 4))
    if read_coefficients(case) != adapted:
        raise AssertionError("fir_adapt: coefficients moved with fir_freeze set")

    # adapt again from the held values, with a larger step
    case.write(CTRL, TIMING_FREEZE)
    case.write(FIR_MU, 5)
    case.stream(500)
    final = read_coefficients(case)
    last = len(case.outputs)
    case.note = ("P %d, w %s after adaptation from w[1] = 40 and while frozen, %s after 500 cycles "
                 "at fir_mu 5, det_bit error rate %.4f in the last 400 outputs" % (
                     case.model.phase, " ".join(str(value) for value in adapted),
                     " ".join(str(value) for value in final), error_rate(case, last - 400, last)))
    return case


def slip_ahead(model):
    """True when the next edge will slip the phase."""
    slot = model.pipe[8]
    return (slot is not None and slot.step is not None and not model.skip_pending
            and model.pacc + slot.step > 16383)


def slip():
    case = Case("slip", 61)
    rng = case.rng
    case.channel = Channel(61, 24200, **dict(MILD, ppm=300.0))
    case.write(TL_GAIN, 48 | 8 << 8)
    case.stream(4000)
    case.write(CTRL, FIR_FREEZE)

    # Every other slip is given a gap that starts on the edge of the slip, so
    # that the skip waits for the next valid block.
    background = random_gaps(rng, 0.02, 8)
    state = {"slips": 0, "left": 0}

    def gaps(cycle):
        if state["left"]:
            state["left"] -= 1
            return True
        if slip_ahead(case.model):
            state["slips"] += 1
            if state["slips"] % 2:
                state["left"] = rng.randint(1, 12) - 1
                return True
        return background(cycle)

    case.stream(20000, gaps=gaps)
    case.read(STATUS)
    case.read(PHASE)
    last = len(case.outputs)
    wrong = error_rate(case, last - 4000, last)
    if wrong or case.model.slow_clock:
        raise AssertionError("slip: det_bit error rate %.4f in the last 4000 outputs, slow_clock %d, "
                             "P %d at the end" % (wrong, case.model.slow_clock, case.model.phase))
    case.note = "%d slips, %d in a gap, det_bit error rate %.4f in the last 4000 outputs" % (
        slips(case), (state["slips"] + 1) // 2, wrong)
    return case


def slow_clock():
    case = Case("slow_clock", 71)
    case.channel = Channel(71, 8200, **dict(MILD, ppm=-300.0))
    case.write(TL_GAIN, 32 | 8 << 8)
    case.stream(6000)
    case.expect(STATUS, 1)
    case.expect(PHASE, 0xA0)
    case.write(STATUS, 0)
    case.expect(STATUS, 1)
    case.write(STATUS, 1)
    case.expect(STATUS, 0)
    case.write(PHASE, 0)
    case.stream(2000)
    case.read(STATUS)
    case.read(PHASE)
    first = case.phases.index(-96)
    case.note = "phase reached -96 after %d cycles" % first
    return case


def gain_offset():
    case = Case("gain_offset", 81)
    case.channel = Channel(81, 12200, **dict(MILD, gain=0.9, offset=1.0))
    case.write(GAIN_MU, 16 | 16 << 8)
    case.stream(6000)
    _, vga = case.read(VGA_CODE)
    _, offset = case.read(OFFSET_CODE)

    # push both codes away and let the loops bring them back
    case.write(VGA_CODE, vga - 12)
    case.write(OFFSET_CODE, (signed6(offset) + 5) & 63)
    case.read(VGA_CODE)
    case.read(OFFSET_CODE)
    case.stream(4000)
    settled = (case.model.vga_code, case.model.offset_code)

    # Frozen loops hold the written codes. The FIR and the timing loop are
    # held too, because the ADC clips at these codes.
    case.write(CTRL, VGA_FREEZE | OFFSET_FREEZE | FIR_FREEZE | TIMING_FREEZE)
    case.write(VGA_CODE, 0xFF)
    case.write(OFFSET_CODE, 0x20)
    case.stream(300)
    case.expect(VGA_CODE, 0xFF)
    case.expect(OFFSET_CODE, 0x20)
    case.write(CTRL, 0)
    case.write(VGA_CODE, vga)
    case.write(OFFSET_CODE, offset)
    case.stream(1500)
    case.note = "codes %d/%d after acquisition, %d/%d after the push" % (
        vga, signed6(offset), settled[0], settled[1])
    return case


def signed6(value):
    return value - 64 if value & 32 else value


def main_tap_clamp():
    """Main tap and pre-cursor adapting, the main tap held at its upper limit and let go.

    The source is a noise-free [1 2 1] channel at half the target scale, so the
    main tap settles near 512, one above its limit. Each sample other than 0 is
    moved one ADC step at random. In a weak round most steps are towards 0,
    which holds the main tap at the limit against its leakage, and in a strong
    round most are away from 0, which takes it down. The leakage pulls about
    1,020 per update at the limit, so FIR_MU is 5 and the tap starts at 510.
    """
    case = Case("main_tap_clamp", 201)
    rng = case.rng
    model = case.model
    bits = [-1, -1]
    odds = {"inward": 0.0}
    limit = (1 << 21) - 1
    state = {"held": 0, "released": 0, "last": False}

    def source():
        held = model.acc[2] == limit
        state["held"] += held
        state["released"] += state["last"] and not held
        state["last"] = held
        samples = []
        for _ in range(4):
            bits.append(rng.choice((-1, 1)))
            level = 2 * (bits[-1] + 2 * bits[-2] + bits[-3])
            draw = rng.random()
            if draw < odds["inward"]:
                step = -1
            elif draw >= (1.0 + odds["inward"]) / 2:
                step = 1
            else:
                step = 0
            samples.append(level + step if level > 0 else level - step if level < 0 else 0)
        return samples

    case.write(CTRL, TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    case.write(FIR_MASK, 0b110)
    case.write(FIR_MU, 5)
    case.write(FIR_COEF + 8, 510)
    for _ in range(12):
        odds["inward"] = 0.95
        case.stream(300, source)
        case.read(FIR_COEF + 8)
        odds["inward"] = 0.075
        case.stream(300, source)
        for tap in range(case.fir_taps):
            case.read(FIR_COEF + 4 * tap)
    if state["released"] < 12:
        raise AssertionError("main_tap_clamp: the main tap left its limit only %d times"
                             % state["released"])
    case.note = "main tap accumulator at its limit in %d valid cycles, released %d times" % (
        state["held"], state["released"])
    return case


def alternating_blocks(seed, blocks):
    """Random samples within +-3 LSB.

    With tap 0 as the only FIR tap and mu = 0, y_lin is 16 times a sample, so
    it stays inside the slicer's thresholds of +-64 and the decisions alternate
    from reset on. S is then 0 in every lane, and so is z, whatever y_lin is.
    """
    rng = random.Random(seed)
    return [[rng.randint(-3, 3) for _ in range(4)] for _ in range(blocks)]


LATENCY_WARMUP = 300
LATENCY_RUN = 200


def latency(name, loop_gain, at):
    """Stream with z = 0 except around one perturbed sample (none if at is None).

    At P = 32 and with tap 0 alone, lane 0 of a block reaches y_lin of lane 2
    in its own slot, 9 cycles after its capture. There the alternation expects
    +1, so the sample, 12 LSB lower, flips that decision, and S leaves 0 in
    lanes 2 and 3 of the same slot.
    """
    case = Case(name, 91)
    blocks = alternating_blocks(91, LATENCY_WARMUP + LATENCY_RUN)
    if at is not None:
        blocks[LATENCY_WARMUP + at][0] -= 12
    feed = iter(blocks)

    frozen = FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE
    case.write(CTRL, frozen | TIMING_FREEZE)
    case.write(FIR_COEF, 256)
    case.write(FIR_COEF + 8, 0)
    case.write(PHASE, 32)
    case.write(TL_GAIN, loop_gain)
    case.stream(LATENCY_WARMUP, lambda: next(feed))
    case.write(CTRL, frozen)
    case.stream(LATENCY_RUN, lambda: next(feed))
    return case


def first_difference(first, second, start):
    for index in range(start, min(len(first.lines), len(second.lines))):
        if first.lines[index][2:5] != second.lines[index][2:5]:
            return index
    return None


def latency_pair():
    """The loop and loop-gain-zero runs, and the figure the testbench should find.

    The testbench sees the correction only when the changed phase alters a
    rounded output of the first block that uses it. The perturbation is
    therefore placed at the first block from 60 on where that holds.
    """
    start = LATENCY_WARMUP + DRAIN
    quiet = latency("unperturbed", 255, None)
    if any(pacc != 32 << 8 for pacc in quiet.paccs):
        raise AssertionError("latency: the phase moved without a perturbation")
    for at in range(60, 120):
        loop = latency("latency_loop", 255, at)
        reference = latency("latency_ref", 0, at)
        reaction = first_difference(loop, reference, start)
        moved = next((line for line in range(start, len(loop.paccs))
                      if loop.paccs[line] != reference.paccs[line]), None)
        if reaction is not None and moved is not None and reaction == moved + 9:
            break
    else:
        raise RuntimeError("no perturbation shows the loop latency")
    perturbed = start + at
    forward = first_difference(loop, quiet, start) - perturbed
    figure = reaction - perturbed - forward
    if forward != 9 or figure != 9:
        raise AssertionError("latency: forward latency %d and loop latency %d, the pipeline has 9 and 9"
                             % (forward, figure))
    for case in (loop, reference):
        case.note = ("perturbed sample on stream line %d (lane 0), forward latency %d, "
                     "first difference %d lines after it, loop latency %d"
                     % (perturbed, forward, reaction - perturbed, figure))
    return loop, reference


def workload():
    """Sustained traffic at the nominal rate, tables trained from zero."""
    case = Case("workload", 101)
    case.channel = Channel(101, 32300, **dict(NONLINEAR, phase=0.35))
    case.preload(lambda table, entry, half: 0)
    case.write(TABLE_MU, 16)
    case.stream(6000)
    case.write(CTRL, FIR_FREEZE)
    first = len(case.outputs)
    case.stream(6000)
    second = len(case.outputs)
    case.write(CTRL, FIR_FREEZE | TABLE_EN)
    case.stream(20000)
    last = len(case.outputs)

    tail = last - 6000
    case.note = ("without tables: det_bit %.4f, det_sample %.4f, mse %.0f; "
                 "with tables (last 6000 outputs): det_bit %.4f, det_sample %.4f, mse %.0f; "
                 "P %d..%d after 3000 cycles" % (
                     error_rate(case, first, second), reslice(case, first, second),
                     mean_square_error(case, first, second),
                     error_rate(case, tail, last), reslice(case, tail, last),
                     mean_square_error(case, tail, last),
                     min(case.phases[3000:]), max(case.phases[3000:])))
    return case


def longrun():
    """Long traffic with noise and every loop running."""
    case = Case("longrun", 111)
    case.channel = Channel(111, 66300, **NONLINEAR)
    case.preload(lambda table, entry, half: 0)
    case.write(TABLE_MU, 16)
    case.stream(6000)
    case.write(CTRL, FIR_FREEZE | TABLE_EN)
    case.stream(60000)
    for addr in (STATUS, PHASE, VGA_CODE, OFFSET_CODE):
        case.read(addr)
    for tap in range(case.fir_taps):
        case.read(FIR_COEF + 4 * tap)
    held = case.phases[6000:]
    last = len(case.outputs)
    case.note = ("P %d..%d, VGA %d, offset %d over the last 60000 cycles, "
                 "det_bit %.4f and det_sample %.4f in the last 8000" % (
                     min(held), max(held), case.model.vga_code, case.model.offset_code,
                     error_rate(case, last - 8000, last), reslice(case, last - 8000, last)))
    return case


def random_samples(rng):
    return [rng.randint(-32, 31) for _ in range(4)]


def wrong_decisions(case, first, last, origin):
    """Share of wrong det_bit in outputs first..last, empty windows counting as all wrong."""
    if last - first < 100:
        return 1.0
    return error_rate(case, first, last, origin)


# Noise cycles, channel, and whether a core reset starts the round. Round 2
# keeps the codes that round 1 trained, so its gain and offset are chosen to
# leave the ADC within 0.85 to 1.15 of the target and 1 LSB of offset.
SIGNAL_FREE_ROUNDS = (
    (1700, dict(gain=0.9, offset=0.6, phase=-0.3, ppm=300.0), False),
    (400, dict(gain=0.95, offset=0.6, phase=0.5, ppm=100.0), False),
    (1100, dict(gain=1.1, offset=-0.6, phase=0.0, ppm=500.0), True),
)
SIGNAL_FREE_CHANNEL = 10000
SIGNAL_FREE_SETTLE = 3000


def signal_free(fir_taps=None, name="signal_free"):
    """Random ADC samples with the timing loop on, then a channel after a PHASE write.

    The phase runs to -96 on the noise. The host then restarts the loop the
    way firmware does when a signal appears, and the loop must lock as it does
    from reset. The second round follows the first without a reset, so it
    starts from a locked loop and trained codes.
    """
    case = Case(name, 161, fir_taps)
    rng = case.rng
    failures = []
    marks = []
    for index, (noise, channel, reset) in enumerate(SIGNAL_FREE_ROUNDS):
        if reset:
            case.reset()
        case.write(CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
        case.stream(noise, lambda: random_samples(rng))
        noise_phase = case.model.phase
        noise_integrator = case.model.integrator

        # The drain of the stream keeps afe_valid low for 16 cycles
        case.write(CTRL, FIR_FREEZE | TIMING_FREEZE)
        case.write(TL_GAIN, 64 | 4 << 8)
        case.write(PHASE, 0)
        case.write(STATUS, 1)
        case.write(CTRL, FIR_FREEZE)
        case.channel = Channel(161 + index, SIGNAL_FREE_CHANNEL + 100,
                               **dict(PR121, **channel))
        origin = len(case.outputs)
        case.stream(SIGNAL_FREE_CHANNEL)
        _, status = case.read(STATUS)
        _, phase = case.read(PHASE)
        _, vga = case.read(VGA_CODE)
        _, offset = case.read(OFFSET_CODE)

        last = len(case.outputs)
        wrong = wrong_decisions(case, origin + SIGNAL_FREE_SETTLE, last, origin)
        phase = phase - 256 if phase & 128 else phase
        marks.append("P %d, I %d after the noise, P %d, I %d, codes %d/%d at the end"
                     % (noise_phase, noise_integrator, phase, case.model.integrator, vga, signed6(offset)))
        if wrong or phase == -96 or status & 1:
            failures.append("round %d: det_bit error rate %.4f from output %d, P %d, slow_clock %d, "
                            "integrator %d" % (index + 1, wrong, SIGNAL_FREE_SETTLE, phase,
                                               status & 1, case.model.integrator))
    if failures:
        raise AssertionError("%s: %s" % (name, "; ".join(failures)))
    case.note = "; ".join(marks)
    return case


STARTUP_CHANNELS = ([(0.85, 0.9, phase) for _ in range(3) for phase in (-0.5, -0.45, 0.0, 0.8)]
                    + [(1.15, -0.9, phase) for phase in (-0.5, -0.45, 0.0, 0.8)])


def startup_errors(fir_taps=None, name="startup_errors"):
    """Start-ups from reset with AFE gain and offset errors at +300 ppm.

    Every loop runs from reset and the FIR is frozen after 3,000 cycles. The
    timing loop pulls in while the gain and offset loops are still far off.
    """
    case = Case(name, 171, fir_taps)
    failures = []
    slow = 0
    for index, (gain, offset, phase) in enumerate(STARTUP_CHANNELS):
        if index:
            case.reset()
        case.channel = Channel(171 + index, 8100, **dict(PR121, gain=gain, offset=offset,
                                                         phase=phase, ppm=300.0))
        origin = len(case.outputs)
        case.stream(3000)
        case.write(CTRL, FIR_FREEZE)
        case.stream(5000)
        _, status = case.read(STATUS)
        _, final = case.read(PHASE)
        final = final - 256 if final & 128 else final
        slow += status & 1

        last = len(case.outputs)
        wrong = wrong_decisions(case, last - 2000, last, origin)
        if wrong or final == -96:
            failures.append("start-up %d (gain %.2f, offset %+.1f, phase %+.2f): det_bit error rate "
                            "%.4f in the last 2000 outputs, P %d, integrator %d"
                            % (index + 1, gain, offset, phase, wrong, final, case.model.integrator))
    if failures:
        raise AssertionError("%s: %d of %d start-ups lost: %s"
                             % (name, len(failures), len(STARTUP_CHANNELS), "; ".join(failures)))
    case.note = "%d start-ups locked, slow_clock set at the end of %d" % (len(STARTUP_CHANNELS), slow)
    return case


FIR_DRIFT_ROUNDS = 4
FIR_DRIFT_ROUND = 20000
FIR_DRIFT_SETTLE = 4000


def fir_drift(fir_taps=None, name="fir_drift"):
    """The FIR adapting under its reset mask with every other loop on.

    No register is written. The free taps grow for tens of thousands of cycles,
    so the coefficients and the phase are read after every round.
    """
    case = Case(name, 191, fir_taps)
    case.channel = Channel(191, FIR_DRIFT_ROUNDS * FIR_DRIFT_ROUND + 100,
                           **dict(PR121, gain=0.95, offset=0.5, phase=0.3, ppm=300.0))
    marks = []
    for _ in range(FIR_DRIFT_ROUNDS):
        case.stream(FIR_DRIFT_ROUND)
        _, phase = case.read(PHASE)
        coefficients = read_coefficients(case)
        marks.append("P %d, w %s" % (phase - 256 if phase & 128 else phase,
                                     " ".join(str(value) for value in coefficients)))
    _, status = case.read(STATUS)

    last = len(case.outputs)
    wrong = wrong_decisions(case, FIR_DRIFT_SETTLE, last, 0)
    lowest = min(case.phases[FIR_DRIFT_SETTLE:])
    if wrong or lowest == -96:
        first = next((cycle for cycle, phase in enumerate(case.phases) if phase == -96), None)
        raise AssertionError("%s: det_bit error rate %.4f from output %d, P first at -96 in cycle %s, "
                             "slow_clock %d; after each %d cycles: %s"
                             % (name, wrong, FIR_DRIFT_SETTLE, first, status & 1, FIR_DRIFT_ROUND,
                                "; ".join(marks)))
    case.note = "after each %d cycles: %s" % (FIR_DRIFT_ROUND, "; ".join(marks))
    return case


STARTUP_TANH_PHASES = (-0.5, -0.45, 0.0, 0.8)


def startup_tanh(fir_taps=None, name="startup_tanh"):
    """Start-ups from reset at AFE gain 0.85 and offset +0.9 LSB on tanh transitions.

    Every loop starts together at +300 ppm, and the FIR is frozen after 3,000
    of 8,000 cycles. The phase must not touch -96 on the way in.
    """
    case = Case(name, 211, fir_taps)
    failures = []
    marks = []
    for index, phase in enumerate(STARTUP_TANH_PHASES):
        if index:
            case.reset()
        case.channel = Channel(211 + index, 8100, **dict(TANH, gain=0.85, offset=0.9,
                                                         phase=phase, ppm=300.0))
        origin = len(case.outputs)
        first = len(case.phases)
        case.stream(3000)
        case.write(CTRL, FIR_FREEZE)
        case.stream(5000)
        _, status = case.read(STATUS)
        _, vga = case.read(VGA_CODE)
        _, offset = case.read(OFFSET_CODE)

        last = len(case.outputs)
        wrong = wrong_decisions(case, last - 2000, last, origin)
        lowest = min(case.phases[first:])
        marks.append("lowest P %d, codes %d/%d" % (lowest, vga, signed6(offset)))
        if wrong or lowest == -96:
            failures.append("start-up %d (phase %+.2f): det_bit error rate %.4f in the last 2000 "
                            "outputs, lowest P %d, P %d at the end, first at -96 in cycle %s, "
                            "slow_clock %d"
                            % (index + 1, phase, wrong, lowest, case.model.phase,
                               first_at(case.phases[first:], -96), status & 1))
    if failures:
        raise AssertionError("%s: %d of %d start-ups lost: %s"
                             % (name, len(failures), len(STARTUP_TANH_PHASES), "; ".join(failures)))
    case.note = "%d start-ups locked: %s" % (len(STARTUP_TANH_PHASES), "; ".join(marks))
    return case


STARTUP_NONLINEAR_SEED = 261
STARTUP_NONLINEAR_STARTS = 16
STARTUP_NONLINEAR_PER_CASE = 4
STARTUP_NONLINEAR_CYCLES = 20000
STARTUP_NONLINEAR_LAST = 2000


def startup_nonlinear(fir_taps=None, name="startup_nonlinear"):
    """Start-ups from reset on the non-linear readback at AFE gain 0.85 and offset +0.9 LSB.

    No register is written, so every loop and the FIR's reset mask start
    together at 0 ppm, each from a channel phase drawn from -0.1 to +0.25 bit.
    The testbench reads at most 131,072 stream lines of a case, so the sixteen
    start-ups are written as four cases of four (NAME_a to NAME_d).
    """
    rng = random.Random(STARTUP_NONLINEAR_SEED)
    cases = []
    failures = []
    marks = []
    for index in range(STARTUP_NONLINEAR_STARTS):
        seed = STARTUP_NONLINEAR_SEED + index
        part, place = divmod(index, STARTUP_NONLINEAR_PER_CASE)
        if place:
            case.reset()
        else:
            case = Case("%s_%s" % (name, "abcd"[part]), seed, fir_taps)
            cases.append(case)
            marks.append([])
        phase = rng.uniform(-0.1, 0.25)
        case.channel = Channel(seed, STARTUP_NONLINEAR_CYCLES + 100,
                               **dict(NONLINEAR_BENCH, gain=0.85, offset=0.9, phase=phase, ppm=0.0))
        origin = len(case.outputs)
        first = len(case.phases)
        case.stream(STARTUP_NONLINEAR_CYCLES)
        _, status = case.read(STATUS)
        _, final = case.read(PHASE)
        _, vga = case.read(VGA_CODE)
        _, offset = case.read(OFFSET_CODE)

        last = len(case.outputs)
        wrong = wrong_decisions(case, last - STARTUP_NONLINEAR_LAST, last, origin)
        lowest = min(case.phases[first:])
        final = final - 256 if final & 128 else final
        marks[-1].append("%d: lowest P %d, codes %d/%d" % (index + 1, lowest, vga, signed6(offset)))
        if wrong or final == -96 or status & 1:
            failures.append("start-up %d (phase %+.3f): %d of %d det_bit wrong in the last %d "
                            "outputs, lowest P %d, P %d at the end, first at -96 in cycle %s, "
                            "slow_clock %d, codes %d/%d"
                            % (index + 1, phase, round(wrong * 4 * STARTUP_NONLINEAR_LAST),
                               4 * STARTUP_NONLINEAR_LAST, STARTUP_NONLINEAR_LAST, lowest, final,
                               first_at(case.phases[first:], -96), status & 1, vga,
                               signed6(offset)))
    if failures:
        raise AssertionError("%s: %d of %d start-ups lost: %s"
                             % (name, len(failures), STARTUP_NONLINEAR_STARTS, "; ".join(failures)))
    for case, text in zip(cases, marks):
        case.note = "start-ups %s" % "; ".join(text)
    return tuple(cases)


FIR_OPEN_RUNS = ((0.0, -0.3), (300.0, 0.5))
FIR_OPEN_TRAINING = 4000
FIR_OPEN_EARLY = 2000
FIR_OPEN_CYCLES = 40000
FIR_OPEN_MAIN_TAP = (224, 288)


def stream_watching_main_tap(case, cycles):
    """Stream and return the lowest and highest main tap coefficient after any edge."""
    model = case.model
    step = model.step
    seen = [model.acc[2] >> 12] * 2

    def tapped(valid, word):
        outputs = step(valid, word)
        weight = model.acc[2] >> 12
        seen[0] = min(seen[0], weight)
        seen[1] = max(seen[1], weight)
        return outputs

    model.step = tapped
    try:
        case.stream(cycles)
    finally:
        del model.step
    return seen


def fir_open(fir_taps=None, name="fir_open", runs=FIR_OPEN_RUNS, channel=PR121, seed=271):
    """Every FIR tap opened to the LMS while the timing loop tracks the partial-response channel.

    Each run locks from reset under the reset mask, and then FIR_MASK is
    written with every tap set, the pre-cursor and the main tap included. The
    decisions are aligned to the channel bits once, before the write, so that
    a lost or doubled bit after it shows as wrong decisions.
    """
    case = Case(name, seed, fir_taps)
    failures = []
    marks = []
    for index, (ppm, phase) in enumerate(runs):
        if index:
            case.reset()
        case.channel = Channel(seed + index, FIR_OPEN_TRAINING + FIR_OPEN_CYCLES + 100,
                               **dict(channel, gain=1.0, offset=0.0, ppm=ppm, phase=phase))
        origin = len(case.outputs)
        first = len(case.phases)
        case.stream(FIR_OPEN_TRAINING)
        opened = len(case.outputs)
        offset, early = alignment(case, origin + FIR_OPEN_EARLY, opened, origin)

        case.write(FIR_MASK, (1 << case.fir_taps) - 1)
        lowest_main, highest_main = stream_watching_main_tap(case, FIR_OPEN_CYCLES)
        _, status = case.read(STATUS)
        _, final = case.read(PHASE)
        _, vga = case.read(VGA_CODE)
        _, offset_code = case.read(OFFSET_CODE)
        coefficients = read_coefficients(case)

        last = len(case.outputs)
        missed = misses(case, offset, opened, last, origin)
        lowest = min(case.phases[first:])
        final = final - 256 if final & 128 else final
        text = ("%+.0f ppm, phase %+.2f: %d slips, lowest P %d, P %d at the end, main tap %d..%d, "
                "%d of %d det_bit wrong after the write, codes %d/%d, w %s"
                % (ppm, phase, slips_from(case, first), lowest, final, lowest_main, highest_main,
                   np.sum(missed), missed.size, vga, signed6(offset_code),
                   " ".join(str(value) for value in coefficients)))
        marks.append(text)
        if (early or np.sum(missed) or lowest == -96 or status & 1
                or lowest_main < FIR_OPEN_MAIN_TAP[0] or highest_main > FIR_OPEN_MAIN_TAP[1]):
            failures.append("%s, det_bit error rate %.4f in outputs %d to %d, first wrong "
                            "decision %s after the write, P first at -96 in cycle %s, "
                            "slow_clock %d"
                            % (text, early, FIR_OPEN_EARLY, opened - origin,
                               first_at(missed, True), first_at(case.phases[first:], -96),
                               status & 1))
    if failures:
        raise AssertionError("%s: %d of %d runs failed: %s"
                             % (name, len(failures), len(runs), "; ".join(failures)))
    case.note = "; ".join(marks)
    return case


def fir_open_post121(fir_taps=None, name="fir_open_post121"):
    """The same on the channel with a post-cursor at +500 ppm, where the pre-cursor must hold."""
    return fir_open(fir_taps, name, ((500.0, 0.1),), POST121, 273)


def slips_from(case, first):
    phases = case.phases[first:]
    return sum(1 for a, b in zip(phases, phases[1:]) if b < a - 64)


def first_at(phases, value):
    return next((cycle for cycle, phase in enumerate(phases) if phase == value), None)


def alignment(case, first, last, origin):
    """Best alignment of det_bit of outputs first..last to the channel bits.

    Returns the offset of the bits against 4 * (output - origin) and the share
    of wrong decisions there.
    """
    found = decisions(case, first, last)
    base = 4 * (first - origin)
    best = (None, 1.0)
    for offset in range(-64, 64):
        start = base + offset
        if 0 <= start and start + len(found) <= len(case.channel.bits):
            wrong = float(np.mean(case.channel.bits[start:start + len(found)] != found))
            if wrong < best[1]:
                best = (offset, wrong)
    return best


def misses(case, offset, first, last, origin):
    """One flag per decision of outputs first..last, true where det_bit is wrong at offset."""
    found = decisions(case, first, last)
    start = 4 * (first - origin) + offset
    return case.channel.bits[start:start + len(found)] != found


LOCK_RUNS = ((300.0, -0.3), (500.0, 0.5))
LOCK_CYCLES = 40000
LOCK_TRAINING = 4000
LOCK_EARLY = (4000, 8000)
LOCK_LAST = 8000
LOCK_CHUNK = 1000


def lock(name, seed, channel, frozen, fir_taps=None):
    """Tracking from reset at +300 and +500 ppm, each run after a core reset.

    With frozen set, CTRL = 0x02 follows 4,000 cycles of training. The
    decisions are aligned to the channel bits once, in the early window, so
    that a lost or doubled bit shows as wrong decisions at the end.
    """
    case = Case(name, seed, fir_taps)
    failures = []
    marks = []
    for index, (ppm, phase) in enumerate(LOCK_RUNS):
        if index:
            case.reset()
        case.channel = Channel(seed + index, LOCK_CYCLES + 100,
                               **dict(channel, ppm=ppm, phase=phase))
        origin = len(case.outputs)
        first = len(case.phases)
        if frozen:
            case.stream(LOCK_TRAINING)
            case.write(CTRL, FIR_FREEZE)
            case.stream(LOCK_CYCLES - LOCK_TRAINING)
        else:
            case.stream(LOCK_CYCLES)
        _, status = case.read(STATUS)
        _, final = case.read(PHASE)
        coefficients = read_coefficients(case)

        # A lost or doubled bit leaves about half of the later decisions
        # wrong, so more than 1% in any 1,000 outputs marks one. Single wrong
        # decisions from noise are allowed.
        last = len(case.outputs)
        offset, early = alignment(case, origin + LOCK_EARLY[0], origin + LOCK_EARLY[1], origin)
        missed = misses(case, offset, last - LOCK_LAST, last, origin)
        worst = max(np.mean(chunk) for chunk in np.split(missed, LOCK_LAST // LOCK_CHUNK))
        held = case.phases[first + LOCK_EARLY[0]:]
        slipped = sum(1 for a, b in zip(held, held[1:]) if b < a - 64)
        text = ("%+.0f ppm, phase %+.2f: %d slips, P %d..%d, det_bit error rate %.4f early, "
                "%d of %d wrong in the last %d outputs, w %s"
                % (ppm, phase, slipped, min(held), max(held), early, np.sum(missed), missed.size,
                   LOCK_LAST, " ".join(str(value) for value in coefficients)))
        marks.append(text)
        if worst > 0.01 or status & 1:
            failures.append("%s, slow_clock %d, P %d at the end, first at -96 in cycle %s"
                            % (text, status & 1, final - 256 if final & 128 else final,
                               first_at(case.phases[first:], -96)))
    if failures:
        raise AssertionError("%s: %d of %d runs lost lock or a bit: %s"
                             % (name, len(failures), len(LOCK_RUNS), "; ".join(failures)))
    case.note = "; ".join(marks)
    return case


def lock_mild(fir_taps=None, name="lock_mild"):
    return lock(name, 221, MILD, False, fir_taps)


def lock_mild_frozen(fir_taps=None, name="lock_mild_frozen"):
    return lock(name, 231, MILD, True, fir_taps)


def lock_post121(fir_taps=None, name="lock_post121"):
    return lock(name, 241, POST121, False, fir_taps)


def lock_post121_frozen(fir_taps=None, name="lock_post121_frozen"):
    return lock(name, 251, POST121, True, fir_taps)


def taps(count):
    """Register map and an adapting stream at another FIR_TAPS."""
    case = registers(count, "taps%d" % count)
    case.reset()
    case.channel = Channel(120 + count, 4100, **MILD)
    origin = len(case.outputs)
    settle = len(case.phases) + 1000
    case.stream(4000)
    for tap in range(count):
        case.read(FIR_COEF + 4 * tap)
    last = len(case.outputs)
    case.note = "P %d..%d after 1000 cycles, det_bit %.4f in the last 2000 outputs" % (
        min(case.phases[settle:]), max(case.phases[settle:]),
        error_rate(case, last - 2000, last, origin))
    return case


def all_cases():
    yield registers()
    yield linear_reset()
    yield fir_adapt()
    yield table_preload()
    yield forwarding()
    yield target_inverted()
    yield target_scaled()
    yield lms_error_limits()
    yield coefficient_write()
    yield offset_small_step()
    yield loop_saturation()
    yield integrator_limit()
    yield slip()
    yield slow_clock()
    yield gain_offset()
    yield main_tap_clamp()
    yield from latency_pair()
    yield workload()
    yield longrun()
    yield signal_free()
    yield startup_errors()
    yield fir_drift()
    yield startup_tanh()
    yield from startup_nonlinear()
    yield fir_open()
    yield fir_open_post121()
    yield lock_mild()
    yield lock_mild_frozen()
    yield lock_post121()
    yield lock_post121_frozen()


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()
    for case in all_cases():
        case.write_files(directory)
        print("%-20s %7d lines %5d steps  %s" % (
            case.name, len(case.lines), len(case.script), case.note))


if __name__ == "__main__":
    main()
