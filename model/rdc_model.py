"""Bit-exact, cycle-accurate reference model of alewife_rdc."""

import os
import re

INTERP_TAPS = (
    (0, 64, 0, 0), (-1, 64, 1, 0), (-2, 64, 2, 0), (-2, 62, 4, 0),
    (-3, 61, 6, 0), (-4, 61, 8, -1), (-4, 59, 10, -1), (-4, 57, 12, -1),
    (-4, 56, 14, -2), (-5, 54, 17, -2), (-5, 51, 20, -2), (-5, 49, 22, -2),
    (-5, 47, 25, -3), (-5, 44, 28, -3), (-4, 41, 30, -3), (-4, 39, 33, -4),
    (-4, 36, 36, -4), (-4, 33, 39, -4), (-3, 30, 41, -4), (-3, 28, 44, -5),
    (-3, 25, 47, -5), (-2, 22, 49, -5), (-2, 20, 51, -5), (-2, 17, 54, -5),
    (-2, 14, 56, -4), (-1, 12, 57, -4), (-1, 10, 59, -4), (-1, 8, 61, -4),
    (0, 6, 61, -3), (0, 4, 62, -2), (0, 2, 64, -2), (0, 1, 64, -1),
)

# register offsets
CTRL = 0x000
STATUS = 0x004
TARGET = 0x008
BIN_TH0 = 0x00C
BIN_TH1 = 0x010
BIN_TH2 = 0x014
TABLE_MU = 0x018
FIR_MU = 0x01C
FIR_MASK = 0x020
TL_GAIN = 0x024
GAIN_MU = 0x028
PHASE = 0x02C
VGA_CODE = 0x030
OFFSET_CODE = 0x034
FIR_COEF = 0x100
TABLE_BASE = 0x2000
TABLE_END = 0x4000

OKAY = 0
ERROR = 1

PACC_MAX = 16383
PACC_MIN = -24576

LANES = 4
TABLES = 16
PIPE_DEPTH = 14
MAIN_TAP = 2
FIR_LEAK_SHIFT = 10
TAP0_LEAK_SHIFT = 12

# Fraction bits of the VGA and offset accumulators below their codes
CODE_FRAC = 12

# The reference pulse is the target moved later by 9/32 of its central
# difference. probe_loops.py changes the numerator to show what others give.
REFERENCE_LAG = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def table_address(lane, lag, entry, half):
    return TABLE_BASE | lane << 11 | lag << 9 | entry << 3 | half << 2


def pack_samples(samples, bits):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


def unpack_samples(word, bits):
    return [signed(word >> (bits * lane), bits) for lane in range(LANES)]


class UnknownTableData(Exception):
    """A table field was used before anything was written to it."""


class Slot:
    __slots__ = ("samples", "u", "delay_line", "y_lin", "s", "d", "e", "bins", "addr",
                 "own", "r", "corrections", "pairs", "y", "bits", "z", "step",
                 "written", "upd", "ge", "oe", "q", "q_sum", "ge_step", "oe_step",
                 "z_prop", "z_int", "ref")

    def __init__(self, samples):
        self.samples = samples
        self.own = 0
        self.written = False
        self.step = None


def package_fir_taps():
    """FIR_TAPS as the RTL package sets it, so that model and design agree."""
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rdc_pkg.sv")
    with open(package) as text:
        found = re.search(r"localparam\s+int\s+FIR_TAPS\s*=\s*(\d+)\s*;", text.read())
    if not found:
        raise ValueError("FIR_TAPS not found in the RTL package")
    return int(found.group(1))


class RdcModel:
    """One call of step() is one rising edge of clk.

    Host accesses are taken between edges. A write takes effect at the next
    edge and wins over a loop step of that edge. Reads return the state after
    the last edge.
    """

    def __init__(self, fir_taps=None):
        if fir_taps is None:
            fir_taps = package_fir_taps()
        if not 6 <= fir_taps <= 10:
            raise ValueError("FIR_TAPS must be 6 to 10")
        self.fir_taps = fir_taps

        # Macro contents are unknown at power-up and survive reset. None marks
        # a field never written.
        self.tables = [[[None] * 4 for _ in range(64)] for _ in range(TABLES)]
        self.step_saturations = [0, 0]
        self.integrator_saturations = [0, 0]
        self.step_range = [0, 0]
        self.reset()

    # reset

    def reset(self):
        taps = self.fir_taps

        self.table_en = 0
        self.fir_freeze = 0
        self.table_freeze = 0
        self.timing_freeze = 0
        self.vga_freeze = 0
        self.offset_freeze = 0
        self.slow_clock = 0
        self.skip_pending = 0
        self.amplitude = 64
        self.g = [1, 2, 1]
        self.thresholds = [-128, 0, 128]
        self.table_mu = 4
        self.fir_mu = 0
        self.fir_mask = ((1 << taps) - 1) & ~0b110
        self.tl_kp = 64
        self.tl_ki = 4
        self.vga_mu = 4
        self.off_mu = 4

        self.acc = [0] * taps
        self.acc[MAIN_TAP] = 256 << 12
        self.pacc = 0
        self.phase = 0
        self.integrator = 0
        self.vga_acc = 128 << CODE_FRAC
        self.off_acc = 0

        self.history = [0] * 12
        self.fir_line = [0] * (taps - 1)
        self.decisions = 0
        self.prev_e = 0
        self.prev_s = 0

        self.pipe = [None] * PIPE_DEPTH
        self.queued = []
        self.edge = 0

        self.det_valid = 0
        self.det_sample = [0, 0, 0, 0]
        self.det_bit = 0
        self.vga_code = 128
        self.offset_code = 0

    # clock edge

    def step(self, valid, sample_word):
        # pipe[k] holds the slot captured k edges ago, None for a bubble. A
        # stage that reads a register runs before the stage that writes it,
        # so that it sees the value from before this edge.
        pipe = [None] + self.pipe[:PIPE_DEPTH - 1]
        pending_before = self.skip_pending
        pacc_before = self.pacc

        # AFE code registers
        self.vga_code = self.vga_acc >> CODE_FRAC
        self.offset_code = self.off_acc >> CODE_FRAC

        # edge c+9: output sum and detector registers
        slot = pipe[9]
        if slot is not None:
            y_out = []
            for lane in range(LANES):
                pairs = slot.pairs
                total = slot.y_lin[lane] + ((pairs[2 * lane] + pairs[2 * lane + 1]) >> 6)
                y_out.append(sat(total, 10))
            slot.y = y_out
            self.det_sample = y_out
            self.det_bit = slot.bits
            self.det_valid = 1
        else:
            self.det_valid = 0

        # edge c+1: interpolator
        slot = pipe[1]
        if slot is not None:
            self.history = history = self.history[4:] + slot.samples
            if pending_before:
                self.skip_pending = 0
                pipe[1] = None
            else:
                phase = self.phase
                h0, h1, h2, h3 = INTERP_TAPS[phase & 31]
                base = 4 + (phase >> 5)
                u = []
                for index in range(base, base + LANES):
                    total = (history[index] * h0 + history[index + 1] * h1
                             + history[index + 2] * h2 + history[index + 3] * h3 + 8) >> 4
                    u.append(127 if total > 127 else -128 if total < -128 else total)
                slot.u = u

        # edges c+3 and c+4: FIR products and adder tree
        slot = pipe[3]
        if slot is not None:
            taps = self.fir_taps
            weights = [acc >> 12 for acc in self.acc]
            delay_line = self.fir_line + slot.u
            y_lin = []
            for lane in range(LANES):
                newest = taps - 1 + lane
                total = 32
                for tap in range(taps):
                    total += weights[tap] * delay_line[newest - tap]
                total >>= 6
                y_lin.append(2047 if total > 2047 else -2048 if total < -2048 else total)
            self.fir_line = delay_line[LANES:]
            slot.delay_line = delay_line
            slot.y_lin = y_lin

        # edge c+5: slicer and decision bus
        slot = pipe[5]
        if slot is not None:
            amplitude = self.amplitude
            g0, g1, g2 = self.g
            th0, th1, th2 = self.thresholds
            decisions = self.decisions
            s_list = []
            d_list = []
            e_list = []
            ref_list = []
            bins = []
            for lane in range(LANES):
                a1 = 1 if decisions & 1 else -1
                a2 = 1 if decisions & 2 else -1
                y = slot.y_lin[lane]
                threshold = amplitude * (g1 * a1 + g2 * a2)
                if g0 >= 0:
                    a = 1 if y >= threshold else -1
                else:
                    a = 1 if y <= threshold else -1
                s = g0 * a + g1 * a1 + g2 * a2
                d = amplitude * s
                slope = g1 * a + (g2 - g0) * a1 - g1 * a2
                ref = d + ((REFERENCE_LAG * amplitude * slope) >> 6)
                s_list.append(s)
                d_list.append(d)
                ref_list.append(ref)
                e_list.append(y - ref)
                bins.append((y >= th0) + (y >= th1) + (y >= th2))
                decisions = ((decisions << 1) | (a > 0)) & 0xFFF
            self.decisions = decisions
            slot.s = s_list
            slot.d = d_list
            slot.ref = ref_list
            slot.e = e_list
            slot.bins = bins
            slot.bits = (((decisions >> 3) & 1) | ((decisions >> 1) & 2)
                         | ((decisions << 1) & 4) | ((decisions << 3) & 8))

            # Table (lane, lag) takes bits 3 - lane + lag and up of the bus,
            # because bit 0 of the bus is the newest decision (lane 3).
            slot.addr = [(decisions >> (3 - lane + lag)) & 63
                         for lane in range(LANES) for lag in range(4)]

        # edge c+6: timing error, table read, FIR and gain error terms
        slot = pipe[6]
        if slot is not None:
            prev_e = self.prev_e
            prev_s = self.prev_s
            z = 0
            for lane in range(LANES):
                e = slot.e[lane]
                s = slot.s[lane]
                z += e * prev_s - prev_e * s
                prev_e = e
                prev_s = s
            self.prev_e = prev_e
            self.prev_s = prev_s
            slot.z = z

            if self.table_en:
                slot.own = 1
                tables = self.tables
                addr = slot.addr
                bins = slot.bins
                r = []
                for index in range(TABLES):
                    value = tables[index][addr[index]][bins[index >> 2]]
                    if value is None:
                        raise UnknownTableData(
                            "edge %d: table %d entry %d bin %d read before written"
                            % (self.edge, index, addr[index], bins[index >> 2]))
                    r.append(value)
                slot.r = r

            taps = self.fir_taps
            delay_line = slot.delay_line
            erase = self.amplitude * abs(self.g[0])
            q = [0] * taps
            ge = 0
            oe = 0
            for lane in range(LANES):
                e = slot.e[lane]
                if abs(e) >= erase:
                    e5 = 0
                else:
                    e5 = (e + 8) >> 4
                    e5 = 15 if e5 > 15 else -16 if e5 < -16 else e5
                newest = taps - 1 + lane
                for tap in range(taps):
                    q[tap] += e5 * delay_line[newest - tap]
                ge += e * slot.s[lane]
                oe += e
            slot.q = q
            slot.ge = ge
            slot.oe = oe

        # edge c+7: lane sums of the LMS terms, gain and loop filter products
        slot = pipe[7]
        if slot is not None:
            slot.q_sum = slot.q
            slot.ge_step = (slot.ge * self.vga_mu + 8) >> 4
            slot.oe_step = (slot.oe * self.off_mu + 8) >> 4
            slot.z_prop = slot.z * self.tl_kp
            slot.z_int = (slot.z * self.tl_ki) >> 6

        # edge c+8: FIR LMS, gain and offset steps, loop filter
        slot = pipe[8]
        if slot is not None:
            if not self.fir_freeze:
                mask = self.fir_mask
                shift = self.fir_mu
                acc = self.acc
                for tap in range(self.fir_taps):
                    if mask >> tap & 1:
                        value = acc[tap] - (slot.q_sum[tap] << shift)
                        if tap == MAIN_TAP:
                            value -= (acc[tap] >> FIR_LEAK_SHIFT) - (256 << 12 >> FIR_LEAK_SHIFT)
                        elif tap:
                            value -= acc[tap] >> FIR_LEAK_SHIFT
                        else:
                            value -= acc[tap] >> TAP0_LEAK_SHIFT
                        acc[tap] = sat(value, 22)
            if not self.vga_freeze:
                value = self.vga_acc - slot.ge_step
                top = (1 << (8 + CODE_FRAC)) - 1
                self.vga_acc = top if value > top else 0 if value < 0 else value
            if not self.offset_freeze:
                value = self.off_acc - slot.oe_step
                self.off_acc = sat(value, 6 + CODE_FRAC)
            if not self.timing_freeze:
                step = (slot.z_prop + self.integrator) >> 8
                if step < -4096:
                    self.step_saturations[0] += 1
                elif step > 4095:
                    self.step_saturations[1] += 1
                self.step_range = [min(self.step_range[0], step), max(self.step_range[1], step)]
                slot.step = sat(step, 13)

                # No integration towards a limit that holds the phase
                held = ((pacc_before == PACC_MIN and slot.z_int < 0)
                        or (pacc_before == PACC_MAX and pending_before and slot.z_int > 0))
                if not held:
                    integrator = self.integrator + slot.z_int
                    if integrator < -(1 << 23):
                        self.integrator_saturations[0] += 1
                    elif integrator >= 1 << 23:
                        self.integrator_saturations[1] += 1
                    self.integrator = sat(integrator, 24)

        # edge c+8: forwarding from slots c-5 to c-3, then pair sums
        slot = pipe[8]
        if slot is not None:
            if slot.own:
                corrections = list(slot.r)
                addr = slot.addr
                bins = slot.bins
                for older in (pipe[13], pipe[12], pipe[11]):
                    if older is not None and older.written:
                        for index in range(TABLES):
                            if (older.addr[index] == addr[index]
                                    and older.bins[index >> 2] == bins[index >> 2]):
                                corrections[index] = older.upd[index]
                slot.corrections = corrections
                slot.pairs = [corrections[0] + corrections[1], corrections[2] + corrections[3],
                              corrections[4] + corrections[5], corrections[6] + corrections[7],
                              corrections[8] + corrections[9], corrections[10] + corrections[11],
                              corrections[12] + corrections[13], corrections[14] + corrections[15]]
            else:
                slot.pairs = [0] * 8

        # edge c+10: table update
        slot = pipe[10]
        if slot is not None:
            if slot.own:
                base = list(slot.corrections)
                addr = slot.addr
                bins = slot.bins
                for older in (pipe[12], pipe[11]):
                    if older is not None and older.written:
                        for index in range(TABLES):
                            if (older.addr[index] == addr[index]
                                    and older.bins[index >> 2] == bins[index >> 2]):
                                base[index] = older.upd[index]
                mu = self.table_mu
                upd = []
                for lane in range(LANES):
                    error = slot.y[lane] - slot.d[lane]
                    delta = mu if error > 0 else -mu if error < 0 else 0
                    for index in range(4 * lane, 4 * lane + 4):
                        value = base[index] - delta
                        upd.append(32767 if value > 32767 else -32768 if value < -32768 else value)
                slot.upd = upd
                slot.written = not self.table_freeze

        # edge c+11: table write
        slot = pipe[11]
        if slot is not None:
            if slot.written:
                tables = self.tables
                addr = slot.addr
                bins = slot.bins
                upd = slot.upd
                for index in range(TABLES):
                    tables[index][addr[index]][bins[index >> 2]] = upd[index]

        # edge c+9: phase accumulator, slip and phase copies
        # A host write to PHASE on this edge discards the whole step, so the
        # step can neither set a skip nor the slow_clock bit.
        slot = pipe[9]
        underflow = False
        if (slot is not None and slot.step is not None
                and not (self.queued and self.queued[0][0] == PHASE)):
            target = self.pacc + slot.step
            if target > PACC_MAX:
                if pending_before:
                    self.pacc = PACC_MAX
                else:
                    self.pacc = target - 32768
                    self.skip_pending = 1
            elif target < PACC_MIN:
                self.pacc = PACC_MIN
                self.slow_clock = 1
                underflow = True
            else:
                self.pacc = target
            self.phase = self.pacc >> 8

        # edge c: input register
        if valid:
            pipe[0] = Slot(unpack_samples(sample_word, 6))
        self.pipe = pipe

        # host writes of this edge
        if self.queued:
            self._apply_queued(underflow)
        self.edge += 1

        return self.outputs()

    def outputs(self):
        return (self.det_valid, pack_samples(self.det_sample, 10), self.det_bit,
                self.vga_code, self.offset_code & 63)

    # host side

    def table_busy(self):
        return any(slot is not None and slot.own for slot in self.pipe[6:11])

    def quiescent(self):
        return (not self.queued and all(slot is None for slot in self.pipe)
                and self.vga_code == self.vga_acc >> CODE_FRAC
                and self.offset_code == self.off_acc >> CODE_FRAC)

    def _register_exists(self, offset):
        if offset in (CTRL, STATUS, TARGET, BIN_TH0, BIN_TH1, BIN_TH2, TABLE_MU,
                      FIR_MU, FIR_MASK, TL_GAIN, GAIN_MU, PHASE, VGA_CODE, OFFSET_CODE):
            return True
        return FIR_COEF <= offset < FIR_COEF + 4 * self.fir_taps

    def _check(self, addr, size):
        if size != 2 or addr & 3 or not 0 <= addr <= 0xFFFF:
            return ERROR
        if addr < 0x1000:
            return OKAY if self._register_exists(addr) else ERROR
        if TABLE_BASE <= addr < TABLE_END:
            return ERROR if self.table_en else OKAY
        return ERROR

    def write(self, addr, data, size=2):
        """Queue a host write for the next edge and return its response."""
        if self.queued:
            raise RuntimeError("previous host write has not reached an edge yet")
        resp = self._check(addr, size)
        if resp == OKAY:
            self.queued.append((addr, data & 0xFFFFFFFF))
        return resp

    def _apply_queued(self, underflow):
        addr, data = self.queued[0]
        if addr >= TABLE_BASE:
            # the host waits for the datapath's updates to drain
            if self.table_busy():
                return
            self.queued.pop(0)
            table = (addr >> 9) & 15
            entry = (addr >> 3) & 63
            half = (addr >> 2) & 1
            field = self.tables[table][entry]
            field[2 * half] = signed(data, 16)
            field[2 * half + 1] = signed(data >> 16, 16)
            return

        self.queued.pop(0)
        if addr == CTRL:
            self.table_en = data & 1
            self.fir_freeze = data >> 1 & 1
            self.table_freeze = data >> 2 & 1
            self.timing_freeze = data >> 3 & 1
            self.vga_freeze = data >> 4 & 1
            self.offset_freeze = data >> 5 & 1
        elif addr == STATUS:
            if data & 1 and not underflow:
                self.slow_clock = 0
        elif addr == TARGET:
            self.amplitude = data & 0xFF
            self.g = [signed(data >> 8, 3), signed(data >> 12, 3), signed(data >> 16, 3)]
        elif addr in (BIN_TH0, BIN_TH1, BIN_TH2):
            self.thresholds[(addr - BIN_TH0) >> 2] = signed(data, 12)
        elif addr == TABLE_MU:
            self.table_mu = data & 0xFF
        elif addr == FIR_MU:
            self.fir_mu = data & 7
        elif addr == FIR_MASK:
            self.fir_mask = data & ((1 << self.fir_taps) - 1)
        elif addr == TL_GAIN:
            self.tl_kp = data & 0xFF
            self.tl_ki = data >> 8 & 0xFF
        elif addr == GAIN_MU:
            self.vga_mu = data & 0xFF
            self.off_mu = data >> 8 & 0xFF
        elif addr == PHASE:
            value = min(max(signed(data, 8), -96), 63)
            self.pacc = value << 8
            self.phase = value
            self.integrator = 0
        elif addr == VGA_CODE:
            self.vga_acc = (data & 0xFF) << CODE_FRAC
        elif addr == OFFSET_CODE:
            self.off_acc = signed(data, 6) << CODE_FRAC
        else:
            self.acc[(addr - FIR_COEF) >> 2] = signed(data, 10) << 12

    def read(self, addr, size=2):
        """Return (response, data) of a host read taken between edges."""
        if self.queued:
            raise RuntimeError("a host write is still queued")
        resp = self._check(addr, size)
        if resp == ERROR:
            return ERROR, 0
        if addr >= TABLE_BASE:
            if self.table_busy():
                raise RuntimeError("table read while updates are in flight")
            table = (addr >> 9) & 15
            entry = (addr >> 3) & 63
            half = (addr >> 2) & 1
            low, high = self.tables[table][entry][2 * half:2 * half + 2]
            if low is None or high is None:
                raise UnknownTableData("host read of an unwritten table half")
            return OKAY, (low & 0xFFFF) | (high & 0xFFFF) << 16
        if addr == CTRL:
            data = (self.table_en | self.fir_freeze << 1 | self.table_freeze << 2
                    | self.timing_freeze << 3 | self.vga_freeze << 4 | self.offset_freeze << 5)
        elif addr == STATUS:
            data = self.slow_clock | self.skip_pending << 1 | int(self.table_busy()) << 2
        elif addr == TARGET:
            g0, g1, g2 = self.g
            data = self.amplitude | (g0 & 7) << 8 | (g1 & 7) << 12 | (g2 & 7) << 16
        elif addr in (BIN_TH0, BIN_TH1, BIN_TH2):
            data = self.thresholds[(addr - BIN_TH0) >> 2] & 0xFFF
        elif addr == TABLE_MU:
            data = self.table_mu
        elif addr == FIR_MU:
            data = self.fir_mu
        elif addr == FIR_MASK:
            data = self.fir_mask
        elif addr == TL_GAIN:
            data = self.tl_kp | self.tl_ki << 8
        elif addr == GAIN_MU:
            data = self.vga_mu | self.off_mu << 8
        elif addr == PHASE:
            data = self.phase & 0xFF
        elif addr == VGA_CODE:
            data = self.vga_code
        elif addr == OFFSET_CODE:
            data = self.offset_code & 63
        else:
            data = (self.acc[(addr - FIR_COEF) >> 2] >> 12) & 0x3FF
        return OKAY, data
