#!/usr/bin/env python3
"""Self-checks of the reference model. Run directly or with pytest."""

import copy
import filecmp
import random
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import (  # noqa: E402
    fir_drift, fir_open, fir_open_post121, lock_mild, lock_mild_frozen, lock_post121,
    lock_post121_frozen, startup_errors, startup_nonlinear, startup_tanh,
)
from rdc_model import (  # noqa: E402
    CTRL, FIR_COEF, FIR_MASK, FIR_MU, GAIN_MU, INTERP_TAPS, PACC_MAX, PACC_MIN, PHASE, STATUS,
    TABLE_MU, TL_GAIN, BIN_TH0, BIN_TH1, BIN_TH2, RdcModel, pack_samples, table_address,
    unpack_samples,
)

TABLE_EN = 1
FIR_FREEZE = 2
TIMING_FREEZE = 8
VGA_FREEZE = 16
OFFSET_FREEZE = 32
HELD = FIR_FREEZE | TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE


def settle(model, cycles=4):
    for _ in range(cycles):
        model.step(0, 0)


def write(model, addr, data):
    model.write(addr, data)
    settle(model)


# interpolator coefficients

def catmull_rom(mu):
    x = mu / 32
    taps = [(-x ** 3 + 2 * x ** 2 - x) / 2, (3 * x ** 3 - 5 * x ** 2 + 2) / 2,
            (-3 * x ** 3 + 4 * x ** 2 + x) / 2, (x ** 3 - x ** 2) / 2]
    rounded = [round(64 * tap) for tap in taps]
    largest = max(range(4), key=lambda index: abs(taps[index]))
    rounded[largest] += 64 - sum(rounded)
    return tuple(rounded)


def test_interp_sets_sum_to_64():
    for mu, taps in enumerate(INTERP_TAPS):
        assert sum(taps) == 64, (mu, taps)


def test_interp_table_is_catmull_rom():
    for mu, taps in enumerate(INTERP_TAPS):
        assert taps == catmull_rom(mu), (mu, taps, catmull_rom(mu))


# table forwarding against a plain delayed sign-error LMS

def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def naive_outputs(blocks, captures, initial, mu, thresholds, delay=3):
    """det_sample of every valid slot, computed without any pipeline.

    With phase 0 and the reset FIR, y_lin[n] is 16 times input sample n - 5.
    The correction of a slot includes the updates of slots captured at least
    `delay` cycles earlier, and its update starts from every older update.
    """
    samples = [0] * 5 + [value for block in blocks for value in block]
    history = {}

    def value_at(key, cycle):
        for when, value in reversed(history.get(key, [])):
            if when <= cycle:
                return value
        return initial[key]

    decisions = [-1] * 8
    results = []
    for index, cycle in enumerate(captures):
        y_out = []
        pending = []
        for lane in range(4):
            n = 4 * index + lane
            y_lin = 16 * samples[n]
            a1, a2 = decisions[-1], decisions[-2]
            a = 1 if y_lin >= 64 * (2 * a1 + a2) else -1
            decisions.append(a)
            d = 64 * (a + 2 * a1 + a2)
            bin_ = sum(y_lin >= threshold for threshold in thresholds)
            keys = []
            for lag in range(4):
                entry = 0
                for bit in range(6):
                    if decisions[-1 - lag - bit] > 0:
                        entry |= 1 << bit
                keys.append((4 * lane + lag, entry, bin_))
            total = sum(value_at(key, cycle - delay) for key in keys)
            y = sat(y_lin + (total >> 6), 10)
            y_out.append(y)
            sign = (y > d) - (y < d)
            for key in keys:
                pending.append((key, sat(value_at(key, cycle - 1) - mu * sign, 16)))
        for key, value in pending:
            history.setdefault(key, []).append((cycle, value))
        results.append(y_out)
    return results


def run_forwarding(seed, delay=3):
    rng = random.Random(seed)
    model = RdcModel()
    initial = {}
    for table in range(16):
        for entry in range(64):
            for half in range(2):
                low, high = rng.randint(-3000, 3000), rng.randint(-3000, 3000)
                initial[table, entry, 2 * half] = low
                initial[table, entry, 2 * half + 1] = high
                model.write(table_address(table >> 2, table & 3, entry, half),
                            (low & 0xFFFF) | (high & 0xFFFF) << 16)
                model.step(0, 0)
    thresholds = (100, 250, 400)
    for addr, value in zip((BIN_TH0, BIN_TH1, BIN_TH2), thresholds):
        write(model, addr, value)
    write(model, TABLE_MU, 37)
    write(model, CTRL, TABLE_EN | HELD)

    # Mostly +1 decisions keep every table on entry 63, which is then updated
    # in almost every cycle. Gaps check that forwarding counts slots.
    blocks, captures, seen = [], [], []
    for cycle in range(1500):
        if rng.random() < 0.1:
            model.step(0, rng.getrandbits(24))
        else:
            block = [rng.choice((13, 17, 26, 13, 17, 26, -20)) for _ in range(4)]
            blocks.append(block)
            captures.append(model.edge)
            model.step(1, pack_samples(block, 6))
        if model.det_valid:
            seen.append(list(model.det_sample))
    for _ in range(16):
        model.step(0, 0)
        if model.det_valid:
            seen.append(list(model.det_sample))

    expected = naive_outputs(blocks, captures, initial, 37, thresholds, delay)
    return seen, expected


def test_forwarding_against_delayed_lms():
    seen, expected = run_forwarding(5)
    assert len(seen) == len(expected)
    for index, (got, want) in enumerate(zip(seen, expected)):
        assert got == want, (index, got, want)


def test_forwarding_check_sees_a_wrong_delay():
    seen, expected = run_forwarding(5, delay=2)
    assert seen != expected


# slip during an afe_valid gap

def test_slip_in_gap_waits_for_next_block():
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    write(model, TL_GAIN, 0)
    write(model, PHASE, 63)
    model.integrator = 100 << 8

    # three blocks, each stepping the phase by 100, the third past +16383
    data = pack_samples([20, 20, 20, 20], 6)
    for _ in range(3):
        model.step(1, data)
    pending = []
    for _ in range(30):
        model.step(0, 0)
        pending.append(model.skip_pending)
    assert pending[-1] == 1 and 0 in pending
    assert model.pacc == 63 * 256 + 300 - 32768

    valid = []
    for _ in range(30):
        model.step(1 if len(valid) < 20 else 0, data)
        valid.append(model.det_valid)
    assert model.skip_pending == 0
    assert valid.count(1) == 19
    assert valid[9] == 0 and valid[10] == 1


# host writes against loop steps on one edge

def test_host_write_wins_over_lms_step():
    model = RdcModel()
    rng = random.Random(3)
    while True:
        twin = copy.deepcopy(model)
        twin.step(1, 0)
        if twin.acc[0] != model.acc[0]:
            break
        model.step(1, rng.getrandbits(24))
    model.write(FIR_COEF, 0x255)
    model.step(1, 0)
    assert model.acc[0] == (0x255 - 0x400) << 12


def test_slow_clock_stays_set_on_clear_and_underflow():
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    write(model, TL_GAIN, 0)
    write(model, PHASE, 0xA0)
    model.integrator = -(100 << 8)
    for _ in range(9):
        model.step(1, 0)
    assert model.slow_clock == 0
    model.write(STATUS, 1)
    model.step(1, 0)
    assert model.slow_clock == 1
    settle(model, 20)
    model.write(STATUS, 1)
    model.step(0, 0)
    assert model.slow_clock == 0


# timing integrator at the phase limits

def step_watching_integrator(model, valid, word, events):
    """Step once and note (pacc, skip_pending, I, increment, new I) of a loop update."""
    slot = model.pipe[7]
    before = (model.pacc, model.skip_pending, model.integrator)
    model.step(valid, word)
    if slot is not None and slot.step is not None:
        events.append(before + (slot.z_int, model.integrator))


def test_integrator_holds_at_lower_limit():
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    write(model, TL_GAIN, 255 << 8)
    write(model, PHASE, 0xA0)
    model.integrator = -(1 << 20)
    rng = random.Random(7)
    events = []
    for _ in range(400):
        step_watching_integrator(model, 1, rng.getrandbits(24), events)
    held = [event for event in events if event[0] == PACC_MIN and event[3] < 0]
    assert held and all(event[4] == event[2] for event in held), held[:4]
    assert any(event[3] > 0 and event[4] > event[2] for event in events)


def test_integrator_holds_at_upper_limit_with_skip_pending():
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    write(model, TL_GAIN, 255 << 8)
    rng = random.Random(9)
    events = []
    for _ in range(20):
        # slots in flight and no valid block behind them, so the skip stays pending
        for _ in range(8):
            model.step(1, rng.getrandbits(24))
        model.step(0, 0)
        model.pacc = PACC_MAX
        model.skip_pending = 1
        model.integrator = 1 << 20
        for _ in range(12):
            step_watching_integrator(model, 0, 0, events)
    held = [event for event in events if event[0] == PACC_MAX and event[1] and event[3] > 0]
    assert held and all(event[4] == event[2] for event in held), held[:4]
    assert any(event[3] < 0 and event[4] < event[2] for event in events)


def test_phase_write_clears_integrator():
    model = RdcModel()
    rng = random.Random(4)
    while True:
        twin = copy.deepcopy(model)
        twin.step(1, 0)
        if twin.integrator != model.integrator and model.integrator != 0:
            break
        model.step(1, rng.getrandbits(24))
    model.write(PHASE, 0x10)
    model.step(1, 0)
    assert model.integrator == 0 and model.pacc == 0x10 << 8


# timing detector and gain error

def ideal_slots(scale, blocks=200):
    """Slots of a noise-free [1 2 1] stream at `scale` LSB per level, every loop held."""
    model = RdcModel()
    write(model, CTRL, HELD)
    rng = random.Random(12)
    bits = [-1, -1] + [rng.choice((-1, 1)) for _ in range(4 * blocks)]
    samples = [scale * (bits[i + 2] + 2 * bits[i + 1] + bits[i]) for i in range(4 * blocks)]
    slots = []
    for block in range(blocks):
        slot = model.pipe[6]
        model.step(1, pack_samples(samples[4 * block:4 * block + 4], 6))
        if slot is not None and block > 16:
            slots.append(slot)
    return slots


def decisions_of(slots):
    """Tentative decisions of consecutive slots, oldest first, -1 or +1."""
    return [1 if slot.bits >> lane & 1 else -1 for slot in slots for lane in range(4)]


def test_reference_error_and_detector_on_ideal_stream():
    # At the target's scale y_lin = 64 S, so e_lin is the reference's offset
    # from the target with its sign turned, -(9 * 64 * slope) >>> 6 with
    # slope = 2 a(n) - 2 a(n-2).
    slots = ideal_slots(4)
    assert len(slots) > 150
    bits = decisions_of(slots)
    errors = []
    levels = []
    for index, slot in enumerate(slots):
        assert slot.y_lin == [64 * level for level in slot.s], slot.y_lin
        for lane in range(4):
            n = 4 * index + lane
            if n < 2:
                continue
            assert slot.s[lane] == bits[n] + 2 * bits[n - 1] + bits[n - 2], (index, lane)
            slope = 2 * bits[n] - 2 * bits[n - 2]
            assert slot.e[lane] == -((9 * 64 * slope) >> 6), (index, lane, slot.e, slope)
        errors.extend(slot.e)
        levels.extend(slot.s)

    # Mueller-Muller on the linear error, lane 0 taking lane 3 of the slot before
    for index, slot in enumerate(slots[1:], 1):
        expected = sum(errors[n] * levels[n - 1] - errors[n - 1] * levels[n]
                       for n in range(4 * index, 4 * index + 4))
        assert slot.z == expected, (index, slot.z, expected)
    assert any(slot.z for slot in slots)


def test_gain_and_offset_steps_round_to_nearest():
    # At 5/4 of the target's scale e_lin = 16 S - 9 slope in every lane
    slots = ideal_slots(5)
    bits = decisions_of(slots)
    for index, slot in enumerate(slots[1:], 1):
        assert slot.y_lin == [80 * level for level in slot.s], slot.y_lin
        assert slot.ge_step == (slot.ge * 4 + 8) >> 4, (slot.ge, slot.ge_step)
        assert slot.oe_step == (slot.oe * 4 + 8) >> 4, (slot.oe, slot.oe_step)
        errors = []
        for lane in range(4):
            n = 4 * index + lane
            errors.append(16 * slot.s[lane] - 9 * (2 * bits[n] - 2 * bits[n - 2]))
        assert slot.e == errors, (index, slot.e, errors)
        assert slot.ge == sum(error * level for error, level in zip(errors, slot.s))
        assert slot.oe == sum(errors)

    # The accumulators take the rounded steps, which differ from the floor
    # of the product in many updates
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE | TIMING_FREEZE)
    write(model, GAIN_MU, 37 | 91 << 8)
    rng = random.Random(14)
    moved = 0
    rounded = 0
    for _ in range(400):
        slot = model.pipe[7]
        vga, offset = model.vga_acc, model.off_acc
        model.step(1, pack_samples([rng.randint(-20, 20) for _ in range(4)], 6))
        if slot is None:
            continue
        assert model.vga_acc == max(0, min((1 << 20) - 1, vga - ((slot.ge * 37 + 8) >> 4)))
        assert model.off_acc == sat(offset - ((slot.oe * 91 + 8) >> 4), 18)
        moved += model.vga_acc != vga
        rounded += ((slot.ge * 37 + 8) >> 4) != (slot.ge * 37) >> 4
        rounded += ((slot.oe * 91 + 8) >> 4) != (slot.oe * 91) >> 4
    assert moved > 100 and rounded > 100, (moved, rounded)


# FIR LMS

def sat5(value):
    return max(-16, min(15, value))


def expected_accumulators(model, slot, before):
    """Accumulators after the update of slot, from the rule of the LMS."""
    taps = model.fir_taps
    erase = model.amplitude * abs(model.g[0])
    after = []
    for tap in range(taps):
        if not model.fir_mask >> tap & 1:
            after.append(before[tap])
            continue
        total = 0
        for lane in range(4):
            error = slot.e[lane]
            if abs(error) < erase:
                total += sat5((error + 8) >> 4) * slot.delay_line[taps - 1 + lane - tap]
        value = before[tap] - (total << model.fir_mu)
        if tap == 2:
            value -= (before[tap] >> 10) - 1024
        elif tap:
            value -= before[tap] >> 10
        else:
            value -= before[tap] >> 12
        after.append(sat(value, 22))
    return after


def adapting_from_full_history(source, mask):
    """Model with the histories filled from source() while held, then the FIR adapting alone."""
    model = RdcModel()
    write(model, CTRL, HELD)
    write(model, FIR_MASK, mask)
    for _ in range(30):
        model.step(1, pack_samples(source(), 6))
    settle(model, 20)
    write(model, CTRL, TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE)
    return model


def test_fir_erasure_at_target_step():
    # Blocks of 22 give y_lin = 352 against a reference of 256 in every lane,
    # an error of 96, so every lane is left out and no accumulator moves.
    model = adapting_from_full_history(lambda: [22] * 4, 0x3F)
    write(model, FIR_MU, 4)
    reset = list(model.acc)
    for _ in range(300):
        model.step(1, pack_samples([22] * 4, 6))
    settle(model, 20)
    assert model.acc == reset, (model.acc, reset)

    # At 5/4 of the target's scale e_lin is 16 S - 9 slope, so the outer levels
    # sit on the limit of 64 and half of the inner ones at 68. A step of one
    # ADC LSB at random moves e_lin by 16, so that lanes fall on both sides of
    # the limit and the lanes below it give the taps a step. The main tap is
    # held, because it would soon scale the levels below the limit.
    rng = random.Random(15)
    bits = [-1, -1]

    def source():
        samples = []
        for _ in range(4):
            bits.append(rng.choice((-1, 1)))
            samples.append(5 * (bits[-1] + 2 * bits[-2] + bits[-3]) + rng.choice((-1, 0, 1)))
        return samples

    model = adapting_from_full_history(source, 0x3B)
    erased = kept = 0
    for _ in range(200):
        slot = model.pipe[7]
        before = list(model.acc)
        model.step(1, pack_samples(source(), 6))
        if slot is None:
            continue
        assert model.acc == expected_accumulators(model, slot, before), (slot.e, before, model.acc)
        erased += sum(abs(error) >= 64 for error in slot.e)
        kept += sum(abs(error) < 64 and sat5((error + 8) >> 4) != 0 for error in slot.e)
    assert erased > 100 and kept > 100, (erased, kept)
    assert all(model.acc[tap] != 0 for tap in range(6)), model.acc


def test_leakage_pulls_main_tap_to_reset_value_and_other_taps_to_zero():
    for taps in (6, 10):
        for main in (200, 300):
            model = RdcModel(taps)
            write(model, FIR_MASK, (1 << taps) - 1)
            start = {0: 100, 1: 30, 2: main, 3: -60, taps - 1: 7}
            for tap, value in start.items():
                write(model, FIR_COEF + 4 * tap, value & 0x3FF)

            # Zero samples make every LMS term zero, so only the leakage acts,
            # once per valid slot. Tap 0 leaks four times slower.
            blocks = 1000
            for _ in range(blocks):
                model.step(1, 0)
            settle(model, 20)
            for tap in range(taps):
                expected = start.get(tap, 0) << 12
                for _ in range(blocks):
                    if tap == 2:
                        expected -= (expected >> 10) - 1024
                    elif tap:
                        expected -= expected >> 10
                    else:
                        expected -= expected >> 12
                assert model.acc[tap] == expected, (taps, tap, model.acc[tap], expected)
            assert abs((model.acc[2] >> 12) - 256) < abs(main - 256) // 2, model.acc[2] >> 12


def test_leakage_holds_with_fir_freeze():
    model = RdcModel()
    write(model, CTRL, FIR_FREEZE)
    write(model, FIR_COEF, 100)
    for _ in range(200):
        model.step(1, 0)
    settle(model, 20)
    assert model.acc[0] == 100 << 12


def test_pack_round_trip():
    values = [-32, 31, 0, -1]
    assert unpack_samples(pack_samples(values, 6), 6) == values


# Adapting-FIR cases at the largest FIR_TAPS. The testbench cannot run them
# because the RTL is built with 6.

def test_startup_errors_at_ten_taps():
    startup_errors(10, "startup_errors_10")


def test_fir_drift_at_ten_taps():
    fir_drift(10, "fir_drift_10")


def test_startup_tanh_at_ten_taps():
    startup_tanh(10, "startup_tanh_10")


def test_startup_nonlinear_at_ten_taps():
    startup_nonlinear(10, "startup_nonlinear_10")


def test_fir_open_at_ten_taps():
    fir_open(10, "fir_open_10")
    fir_open_post121(10, "fir_open_post121_10")


def test_lock_cases_at_ten_taps():
    for case in (lock_mild, lock_mild_frozen, lock_post121, lock_post121_frozen):
        case(10, case.__name__ + "_10")


# committed cases

def test_cases_are_current():
    root = Path(__file__).resolve().parent.parent
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(root / "model" / "gen_cases.py"), scratch],
                       check=True, stdout=subprocess.DEVNULL)
        fresh = sorted(path.name for path in Path(scratch).glob("*.hex"))
        committed = sorted(path.name for path in (root / "tests" / "cases").glob("*.hex"))
        assert fresh == committed, (fresh, committed)
        _, mismatch, errors = filecmp.cmpfiles(scratch, root / "tests" / "cases", fresh,
                                               shallow=False)
        assert not mismatch and not errors, (mismatch, errors)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL", name, repr(error)[:300])
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
