# Bayeux-TCE reference model self-checks

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tce_model as tm


# Arithmetic

def test_trunc_div_rounds_toward_zero():
    assert tm.trunc_div(7, 2) == 3
    assert tm.trunc_div(-7, 2) == -3
    assert tm.trunc_div(7, -2) == -3
    assert tm.trunc_div(-7, -2) == 3
    assert tm.trunc_div(0, -5) == 0
    for a in range(-40, 41):
        for b in (-7, -3, -1, 1, 2, 5):
            assert tm.trunc_div(a, b) == int(a / b)


def test_saturation():
    assert tm.sat_s(40000, 16) == 32767
    assert tm.sat_s(-40000, 16) == -32768
    assert tm.sat_s(-5, 16) == -5
    assert tm.sat_u(-1, 12) == 0
    assert tm.sat_u(5000, 12) == 4095


# Pattern

def test_pattern_starts_with_seed():
    bits = tm.pattern_bits(0x1234, 0x6000)
    assert [int(b) for b in bits[:16]] == [(0x1234 >> n) & 1 for n in range(16)]


def test_pattern_follows_prbs15_recurrence():
    bits = tm.pattern_bits(0xFFFF, 0x6000)
    for n in range(16, tm.RECORD_SAMPLES):
        assert bits[n] == bits[n - 14] ^ bits[n - 15]


def test_prbs15_period():
    # Seed bits 0 and 15 lie outside the recurrence, so compare from bit 16 on
    length = 2 * 32767 + 32
    bits = tm.pattern_bits(0xFFFF, 0x6000, length)
    assert np.array_equal(bits[16 + 32767:16 + 2 * 32767], bits[16:16 + 32767])
    for period in (32767 // 7, 32767 // 31, 32767 // 151):
        assert not np.array_equal(bits[16 + period:16 + period + 1000], bits[16:1016])


def test_low_tap_bits_are_ignored():
    assert np.array_equal(tm.pattern_bits(0xACE1, 0x6007), tm.pattern_bits(0xACE1, 0x6000))


# Correlation

def fft_correlation(samples, seed, taps, start):
    signs = tm.pattern_signs(seed, taps).astype(float)
    x = np.asarray(samples, dtype=float).reshape(-1)
    full = np.fft.ifft(np.fft.fft(x) * np.conj(np.fft.fft(signs))).real
    lags = (start + np.arange(tm.WINDOW_LAGS)) % tm.RECORD_SAMPLES
    return [int(round(v)) for v in full[lags]]


def test_correlation_matches_fft():
    rng = np.random.default_rng(3)
    x = rng.integers(-128, 128, tm.RECORD_SAMPLES)
    for start in (0, 4001, 8150):
        assert tm.correlate(x, 0xBEEF, 0x6000, start) == fft_correlation(x, 0xBEEF, 0x6000, start)


def test_correlation_finds_dibit_where_it_was_put():
    signs = tm.pattern_signs(0xFFFF, 0x6000)
    pulse = {-1: 10, 0: 40, 1: 25, 2: 6}
    delay = 37
    x = np.zeros(tm.RECORD_SAMPLES, dtype=np.int64)
    for lag, height in pulse.items():
        x += height * np.roll(signs, delay + lag)
    start = 8192 - 20
    y = tm.correlate(x, 0xFFFF, 0x6000, start)
    assert int(np.argmax(y)) == (delay - start) % tm.RECORD_SAMPLES
    assert y[57] == 40 * 8192 + sum(height * int(np.dot(signs, np.roll(signs, lag))) for lag, height
                                    in pulse.items() if lag)


def test_correlation_is_exact_at_full_scale():
    x = 127 * tm.pattern_signs(0x0F0F, 0x0080)
    y = tm.correlate(x, 0x0F0F, 0x0080, 0)
    assert y[0] == 127 * 8192
    assert max(abs(v) for v in y) < 1 << 20


# Peak

def test_peak_interpolation_by_hand():
    y = [0] * 192
    y[9], y[10], y[11] = 60, 100, 80
    position, width = tm.peak_fields(y)
    # d = 60, frac = trunc(160 / 60) = 2
    assert position == 16 * 10 + 2
    # h = 50, L = 128 + trunc(800 / 60) = 141, R = 192 - trunc(800 / 80) = 182
    assert width == 182 - 141


def test_peak_fraction_truncates_toward_zero():
    y = [0] * 192
    y[9], y[10], y[11] = 80, 100, 60
    position, _ = tm.peak_fields(y)
    assert position == 16 * 10 - 2


def test_peak_at_window_edges():
    y = [-5] * 192
    y[0] = 100
    y[1] = 30
    position, width = tm.peak_fields(y)
    assert position == 0
    # h = 50, no left crossing, R = 16 - trunc(16 * 20 / 70) = 12
    assert width == 12
    y = [1000 - j for j in range(192)]
    assert tm.peak_fields(y) == (0, 16 * 191)


def test_peak_ties_and_negative_profile():
    y = [-9] * 192
    y[40] = y[41] = -3
    position, width = tm.peak_fields(y)
    assert position == 16 * 40 + tm.trunc_div(8 * (-3 + 9), 2 * -3 + 9 + 3)
    assert width == 0


# Timing-error detector

def test_transition_error_signs():
    # Rising edge exactly midway, then a late rising edge, then a late falling edge
    assert tm.cycle_errors(-50, 0, [50, 50, 50, 50], [1, 1, 1, 1]) == (0, 0, 1)
    assert tm.cycle_errors(-50, 0, [20, 50, 50, 50], [1, 1, 1, 1]) == (-30, 900, 1)
    assert tm.cycle_errors(50, 1, [30, -50, -50, -50], [0, 0, 0, 0]) == (-80, 6400, 1)


def test_cycle_error_saturates_by_shift():
    assert tm.ted_word(1024, 1) == 0x7FF
    assert tm.ted_word(-1024, 1) == 0x800
    assert tm.ted_word(300, 3) == 0x7FF
    assert tm.ted_word(-3, 0) == 0xFFD


def test_jitter_fields_saturate():
    assert tm.jitter_fields(8192 * 254, 8192 * 254 * 254) == (32767, (1 << 24) - 1)
    assert tm.jitter_fields(-9, 15) == (-2, 0)


# Entry

def test_entry_packing_round_trip():
    entry = tm.pack_entry(3048, 3056, -32768, (1 << 24) - 1)
    assert tm.unpack_entry(entry) == {"position": 3048, "width": 3056, "jitter_sum": -32768,
                                      "jitter_sq": (1 << 24) - 1}
    assert tm.pack_entry(1, 2, -1, 3) == 1 | 2 << 12 | 0xFFFF << 24 | 3 << 40


# Fit

def test_fit_of_exact_parabola():
    points = [(o, 1600 + 3 * (o - 32) + (o - 32) ** 2) for o in (2, 10, 17, 33, 45, 60)]
    fit = tm.fit_targets(points, 0x800, 0x0010, 0x800, 0xFF00)
    assert fit["ok"] and fit["count"] == 6
    assert fit["slope"] == 256 * 3
    assert fit["curve"] == 4096
    assert fit["laser_power"] == 0x800 + (16 * 4096 >> 8)
    assert fit["write_current"] == 0x800 - 768


def test_fit_needs_three_offsets():
    assert tm.fit_targets([], 0, 0, 0, 0) == {"count": 0, "ok": False}
    assert tm.fit_targets([(5, 100)], 0, 0, 0, 0)["ok"] is False
    assert tm.fit_targets([(5, 100), (9, 200)], 0, 0, 0, 0) == {"count": 2, "ok": False}
    assert tm.fit_targets([(5, 100), (9, 200), (10, 90)], 0, 0, 0, 0)["ok"] is True


def test_fit_saturates_slope_curve_and_targets():
    fit = tm.fit_targets([(30, 160), (31, 2960), (32, 160)], 0xFFF, 0x7FFF, 0x000, 0x7FFF)
    assert fit["slope"] == -32768 and fit["curve"] == -32768
    assert fit["laser_power"] == 0 and fit["write_current"] == 0
    fit = tm.fit_targets([(30, 160), (31, 2960), (32, 160)], 0x000, 0x8000, 0xFFF, 0x8000)
    assert fit["laser_power"] == 0xFFF and fit["write_current"] == 0xFFF


def test_fit_worst_case_stays_in_60_bits():
    points = [(o, 3064 if o % 2 else 0) for o in range(64)]
    assert tm.fit_targets(points, 0, 0, 0, 0)["ok"]


# Register map

def test_decode_errors():
    assert tm.decode(0x000, True) is None
    assert tm.decode(0x010, False) is None
    assert tm.decode(0x074, True) is None
    assert tm.decode(0x2000, True) is None
    assert tm.decode(0x4000, False) is None
    assert tm.decode(0x040, False) == ("sample", "WO")
    assert tm.decode(0x17C, False) == ("sample", "RO")


# Schedule of the record pipeline

def steady_stream(first_sync, frames):
    length = first_sync + frames * tm.RECORD_CYCLES + 1
    valid = np.zeros(length, dtype=np.uint8)
    sync = np.zeros(length, dtype=np.uint8)
    valid[first_sync:] = 1
    sync[first_sync::tm.RECORD_CYCLES] = 1
    rng = np.random.default_rng(5)
    samples = rng.integers(-60, 60, (length, 4))
    samples[:first_sync] = 0
    return tm.Stimulus(valid, sync, samples)


def test_steady_schedule():
    stim = steady_stream(500, 8)
    ops = [tm.Op(0, "RSTS", count=24), tm.Op(200, "W", address=tm.ENABLE, data=1),
           tm.Op(len(stim) + 9000, "END")]
    result = tm.Block(96).run(stim, ops)
    opens = [r.S for r in result.records]
    first = 500 + 2048
    assert opens == [first, first + 2048, first + 8192, first + 12288]
    a0 = first + 2048 + 32
    assert [r.A for r in result.records] == [a0, a0 + 4096, a0 + 8192, a0 + 12288]
    assert all(r.state == "written" for r in result.records)
    assert result.records[1].half == 1 and result.records[2].half == 0


def test_lock_needs_a_sync_on_time():
    stim = steady_stream(500, 4)
    stim.sync[500 + 2048] = 0
    stim.sync[500 + 2049] = 1
    ops = [tm.Op(0, "RSTS", count=24), tm.Op(200, "W", address=tm.ENABLE, data=1),
           tm.Op(len(stim) + 9000, "END")]
    result = tm.Block(96).run(stim, ops)
    # The moved sync only sets the reference, the next on-time sync locks
    assert result.lock_changes[0] == (500 + 3 * 2048, True)
    assert result.records[0].S == 500 + 3 * 2048
    assert result.records[0].state == "written"


def test_race_is_refused():
    stim = steady_stream(300, 3)
    ops = [tm.Op(0, "RSTS", count=24), tm.Op(300 + 2048 - 20, "W", address=tm.ENABLE, data=1),
           tm.Op(len(stim) + 100, "END")]
    with pytest.raises(tm.CaseError):
        tm.Block(96).run(stim, ops)


def cut_read_ops(address):
    return [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9),
            tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0xF),
            tm.Op(300, "RCUT", address=address, value=4, count=9),
            tm.Op(400, "R", address=tm.IRQ_ENABLE), tm.Op(600, "END")]


def test_cut_read_is_a_fabric_reset():
    stim = tm.Stimulus(np.zeros(600), np.zeros(600), np.zeros((600, 4)))
    result = tm.Block(96).run(stim, cut_read_ops(tm.POSITION))
    cut, read = result.ops[3], result.ops[4]
    assert cut.line() == "300 RCUT 0x0048 4 9"
    assert read.s_hi >= cut.e_hi and read.out_data == 0 and read.out_mask == 0xFFFFFFFF


def test_cut_read_needs_a_sample_register():
    stim = tm.Stimulus(np.zeros(600), np.zeros(600), np.zeros((600, 4)))
    for address in (tm.ID, tm.MAP_BASE, 0x0094):
        with pytest.raises(tm.CaseError):
            tm.Block(96).run(stim, cut_read_ops(address))


def quiet_stream(length):
    return tm.Stimulus(np.zeros(length), np.zeros(length), np.zeros((length, 4)))


def both_resets_ops(count=24, fabric_count=9):
    return [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9),
            tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0xF),
            tm.Op(220, "W", address=tm.POSITION, data=0x0123),
            tm.Op(400, "RSTB", count=count, fabric_count=fabric_count, phase=100),
            tm.Op(425, "R", address=tm.IRQ_ENABLE), tm.Op(430, "IRQ"),
            tm.Op(700, "R", address=tm.POSITION), tm.Op(900, "END")]


def test_both_resets_clear_both_domains():
    result = tm.Block(96).run(quiet_stream(900), both_resets_ops())
    both, enable, irq, position = result.ops[4:8]
    assert both.line() == "400 RSTB 24 9 100"
    assert both.e_lo == 400 + 25 and both.e_hi == 400 + 30
    assert enable.s_lo == both.e_lo and enable.out_data == 0 and enable.out_mask == 0xFFFFFFFF
    assert irq.value == 0
    assert position.out_data == 0 and position.out_mask == 0xFFFFFFFF


def test_both_resets_need_their_minimum_lengths():
    for count, fabric_count in ((23, 9), (24, 8)):
        with pytest.raises(tm.CaseError, match="minimum"):
            tm.Block(96).run(quiet_stream(900), both_resets_ops(count, fabric_count))


def test_both_resets_refuse_a_sync_nearby():
    stim = steady_stream(300, 2)
    ops = [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9),
           tm.Op(300 + 2048 - 30, "RSTB", count=24, fabric_count=9, phase=0),
           tm.Op(len(stim) + 100, "END")]
    with pytest.raises(tm.CaseError, match="race"):
        tm.Block(96).run(stim, ops)


def cut_sample_ops(address=tm.POSITION, delay=0, write=False, settle=300):
    return [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9),
            tm.Op(200, "W", address=tm.IRQ_ENABLE, data=0xF),
            tm.Op(220, "W", address=tm.POSITION, data=0x0123),
            tm.Op(300, "SCUT", address=address, write=write, data=0x0456, value=delay, count=24),
            tm.Op(300 + settle, "R", address=tm.POSITION), tm.Op(1000, "END")]


def test_cut_sample_answers_follow_the_delay():
    wanted = {0: tm.ANSWER_ERROR, 1: tm.ANSWER_EITHER, 10: tm.ANSWER_EITHER, 28: tm.ANSWER_OKAY}
    for delay, answers in wanted.items():
        result = tm.Block(96).run(quiet_stream(1000), cut_sample_ops(delay=delay))
        cut, after = result.ops[4:6]
        assert cut.answers == answers
        assert after.out_data == 0 and after.out_mask == 0xFFFFFFFF
    result = tm.Block(96).run(quiet_stream(1000), cut_sample_ops(delay=2))
    assert result.ops[4].line() == "300 SCUT 0x0048 0 0x00000123 2 24 3"
    result = tm.Block(96).run(quiet_stream(1000), cut_sample_ops(delay=0, write=True))
    assert result.ops[4].line() == "300 SCUT 0x0048 1 0x00000456 0 24 2"


def test_cut_sample_needs_a_sample_register():
    for address in (tm.ID, tm.CTRL, tm.MAP_BASE, 0x0094):
        with pytest.raises(tm.CaseError):
            tm.Block(96).run(quiet_stream(1000), cut_sample_ops(address=address))


def test_cut_sample_refuses_a_short_reset_an_early_read_and_a_fabric_reset_before_it():
    ops = cut_sample_ops()
    ops[4].count = 23
    with pytest.raises(tm.CaseError, match="minimum"):
        tm.Block(96).run(quiet_stream(1000), ops)
    with pytest.raises(tm.CaseError, match="races"):
        tm.Block(96).run(quiet_stream(1000), cut_sample_ops(settle=100))
    ops = cut_sample_ops()
    ops[3] = tm.Op(220, "RSTH", count=9)
    with pytest.raises(tm.CaseError, match="fabric reset"):
        tm.Block(96).run(quiet_stream(1000), ops)


def test_cut_sample_needs_the_sample_side_up_and_a_certain_value():
    ops = cut_sample_ops()
    ops[3] = tm.Op(280, "RSTS", count=24)
    with pytest.raises(tm.CaseError, match="in reset"):
        tm.Block(96).run(quiet_stream(1000), ops)
    ops = [tm.Op(0, "RSTS", count=24), tm.Op(0, "RSTH", count=9), tm.Op(100, "MBIST", value=1),
           tm.Op(3300, "MBIST", value=0), tm.Op(3500, "R", address=tm.ID),
           tm.Op(3600, "SCUT", address=tm.RECORDS, value=3, count=24), tm.Op(4000, "END")]
    with pytest.raises(tm.CaseError, match="not certain"):
        tm.Block(96).run(quiet_stream(4000), ops)


# Case files

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
OP_ARGUMENTS = {"W": (2,), "R": (3,), "WE": (3,), "RE": (2,), "RSTS": (1, 2), "RSTH": (1,),
                "RCUT": (3,), "RSTB": (3,), "SCUT": (6,), "MBIST": (1,), "BIST": (2,), "TGT": (2,),
                "NOTGT": (0,), "IRQ": (1,), "MARK": (1,), "END": (0,)}


def check_hex_file(path, digits, reserved):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// " + tm.GENERATOR_LINE, "%s: first line" % path
    values = []
    for number, line in enumerate(lines[1:], start=2):
        assert len(line) == digits, "%s line %d: '%s'" % (path, number, line)
        value = int(line, 16)
        assert value & reserved == 0, "%s line %d sets reserved bits" % (path, number)
        values.append(value)
    assert values, "%s holds no data" % path
    return values


def check_case_folder(folder):
    stim = check_hex_file(os.path.join(folder, "stim.hex"), 9, 0x3 << 34)
    ted = check_hex_file(os.path.join(folder, "ted.hex"), 4, 0x3 << 13)
    assert len(ted) == len(stim), "%s: %d ted lines for %d stim lines" % (folder, len(ted), len(stim))
    with open(os.path.join(folder, "ops.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "# " + tm.GENERATOR_LINE, "%s: first line of ops.txt" % folder
    previous = 0
    kinds = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        assert len(words) >= 2 and words[1] in OP_ARGUMENTS, "ops.txt line %d: '%s'" % (number, line)
        assert len(words) - 2 in OP_ARGUMENTS[words[1]], "ops.txt line %d: '%s'" % (number, line)
        cycle = int(words[0])
        assert cycle >= previous, "ops.txt line %d goes back in time" % number
        for word in words[2:] if words[1] != "MARK" else ():
            int(word, 0)
        previous = cycle
        kinds.append(words[1])
    assert kinds[0] == "RSTS" and kinds[-1] == "END" and kinds.count("END") == 1, folder
    return len(stim), previous


def case_names():
    import gen_cases
    return list(gen_cases.CASES)


@pytest.mark.parametrize("name", case_names())
def test_case_files_are_well_formed(name):
    folder = os.path.join(CASE_ROOT, name)
    assert os.path.isdir(folder), "missing %s, run model/gen_cases.py" % folder
    stream, end = check_case_folder(folder)
    assert end <= 120000 and stream <= end


def test_generator_writes_a_case(tmp_path):
    import gen_cases
    result = gen_cases.CASES["peak"]().finish(str(tmp_path))
    assert all(record.state == "written" for record in result.records)
    check_case_folder(os.path.join(str(tmp_path), "peak"))
