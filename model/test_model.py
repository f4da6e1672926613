# ============================================================================
# test_model.py : checks of the UDCC reference model
# ============================================================================
"""Run with pytest; run directly to print the accuracy table."""

import bisect
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from udcc_model import (  # noqa: E402
    ADDRESS_ACCUMULATE_SHIFT, ADDRESS_ACTIVE_LINES, ADDRESS_AGING_WEIGHT,
    ADDRESS_BRIDGE_STATUS, ADDRESS_COMMIT, ADDRESS_CONTROL, ADDRESS_DEGAMMA,
    ADDRESS_EFFICIENCY, ADDRESS_GAIN_STEP, ADDRESS_ID, ADDRESS_MAP_DATA,
    ADDRESS_MAP_SELECT, ADDRESS_MAP_TILE, ADDRESS_MATCH_RED,
    ADDRESS_PARITY_ERRORS, ADDRESS_REGAMMA, ADDRESS_STATUS,
    ADDRESS_STRESS_CONTROL, ADDRESS_STRESS_INTERVAL, ADDRESS_STRESS_SHIFT,
    ADDRESS_WINDOW_X, ADDRESS_WINDOW_Y, ID_VALUE, MAP_SELECT_RAW_PARITY,
    STATUS_COMMIT_PENDING, STATUS_FETCH_PARITY, STATUS_MAPS_BUSY,
    STATUS_POSITION_KNOWN, STATUS_STRESS_FRAME, STRESS_LIMIT, TILES,
    ModelUndefined, Udcc, accumulate_increment, axis_taps, clamp, correct,
    degamma, efficiency, gain_word_valid, gamma_degamma_knots,
    gamma_regamma_knots, output_code, pack_gain_word, pixel_code, regamma,
    regamma_positions, round_half_up, stress_add, unpack_gain_word,
    update_gain)

GAINS = (0.8, 1.2, 1.5)
GAMMA = 2.2

# Interface specification, section 7.6: at 33 knots within 2 codes from
# code 16 upwards and 5 codes below, where the 16-bit linear value itself
# limits the accuracy. The 17-knot bound only records the measured level.
DARK_CODES = 16
ACCURACY_BOUND = {33: (5.0, 2.0), 17: (14.0, 14.0)}


def accuracy_limit(knot_count, code):
    dark, bright = ACCURACY_BOUND[knot_count]
    return dark if code < DARK_CODES else bright


# ----------------------------------------------------------------------------
# Shared functions
# ----------------------------------------------------------------------------

def plan_band_positions(knot_count):
    """Knot positions of the earlier plan: eight bands from [0, 512)."""
    per_band = (knot_count - 1) // 8
    positions = [512 * index // per_band for index in range(per_band)]
    for band in range(9, 16):
        width = 1 << band
        positions += [width + width * index // per_band
                      for index in range(per_band)]
    return positions + [65536]


def piecewise_linear(value, positions, knots):
    index = bisect.bisect_right(positions, value) - 1
    fraction = ((value - positions[index]) << 14) \
        // (positions[index + 1] - positions[index])
    return (knots[index] << 14) + (knots[index + 1] - knots[index]) * fraction


def fitted_knots(positions, gamma=GAMMA):
    return [min(4095, round_half_up(4096 * (position / 65535) ** (1 / gamma)))
            for position in positions]


def accuracy_errors(knot_count, gain, output):
    """Error against code x gain^(1/2.2) over the unclamped codes."""
    degamma_knots = gamma_degamma_knots(GAMMA, knot_count)
    gain_value = round_half_up(gain * 4096)
    errors = []
    for code in range(1024):
        ideal = code * (gain_value / 4096) ** (1 / GAMMA)
        linear = degamma(code, degamma_knots)
        if ideal > 1023 or linear * gain_value >= 65535 * 4096:
            continue
        errors.append(output(code, linear, gain_value) - ideal)
    return errors


def accuracy_misses(knot_count, gain, output):
    """Codes whose error exceeds the section 7.6 bound."""
    degamma_knots = gamma_degamma_knots(GAMMA, knot_count)
    gain_value = round_half_up(gain * 4096)
    misses = []
    for code in range(1024):
        ideal = code * (gain_value / 4096) ** (1 / GAMMA)
        linear = degamma(code, degamma_knots)
        if ideal > 1023 or linear * gain_value >= 65535 * 4096:
            continue
        error = output(code, linear, gain_value) - ideal
        if abs(error) > accuracy_limit(knot_count, code):
            misses.append((code, error))
    return misses


def difference_output(knot_count):
    knots = gamma_regamma_knots(GAMMA, knot_count)

    def output(code, linear, gain_value):
        corrected = correct(linear, gain_value, 0)
        return output_code(code, regamma(corrected, knots),
                           regamma(linear, knots))
    return output


def plan_direct_output(knot_count):
    positions = plan_band_positions(knot_count)
    knots = fitted_knots(positions)

    def output(code, linear, gain_value):
        corrected = correct(linear, gain_value, 0)
        value = piecewise_linear(corrected, positions, knots)
        return clamp((value + (1 << 15)) >> 16, 0, 1023)
    return output


def worst(errors):
    return max(errors, key=abs)


def accuracy_table():
    rows = []
    for knot_count in (33, 17):
        for name, build in (("16 bands, difference", difference_output),
                            ("8 bands, direct", plan_direct_output)):
            output = build(knot_count)
            figures = [worst(accuracy_errors(knot_count, gain, output))
                       for gain in (1.0,) + GAINS]
            rows.append((knot_count, name, figures))
    return rows


def new_model(knot_count=33):
    model = Udcc(knot_count)
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    for color in range(3):
        model.load_curve("degamma", color,
                         gamma_degamma_knots(GAMMA, knot_count))
        model.load_curve("regamma", color,
                         gamma_regamma_knots(GAMMA, knot_count))
    return model


def write_gain_word(model, tile, word, raw=False):
    select = MAP_SELECT_RAW_PARITY if raw else 0
    assert not model.write(ADDRESS_MAP_SELECT, select)
    assert not model.write(ADDRESS_MAP_TILE, tile)
    assert not model.write(ADDRESS_MAP_DATA, word & 0xFFFFFFFF)
    return model.write(ADDRESS_MAP_DATA, word >> 32)


def commit(model, settings):
    for address, value in settings:
        assert not model.write(address, value)
    assert not model.write(ADDRESS_COMMIT, 1)


def run_frame(model, image, hblank=4, vblank=64):
    """Streams one frame and returns the valid outputs in order."""
    outputs = []

    def clock(*arguments):
        result = model.clock(*arguments)
        if result[0]:
            outputs.append(result[3])

    for line, pairs in enumerate(image):
        for column, codes in enumerate(pairs):
            clock(1, column == 0, column == 0 and line == 0, codes)
        for _ in range(hblank):
            clock()
    for _ in range(vblank):
        clock()
    return outputs


def flush(model):
    outputs = []
    for _ in range(10):
        result = model.clock()
        if result[0]:
            outputs.append(result[3])
    return outputs


# ----------------------------------------------------------------------------
# Curves
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("knot_count", [17, 33])
def test_regamma_bands_match_positions(knot_count):
    generator = random.Random(knot_count)
    knots = sorted(generator.randrange(4096) for _ in range(knot_count))
    positions = regamma_positions(knot_count)
    assert positions[-1] == 65536
    for value in range(65536):
        assert regamma(value, knots) == \
            piecewise_linear(value, positions, knots)


@pytest.mark.parametrize("knot_count", [17, 33])
def test_degamma_passes_through_knots(knot_count):
    knots = gamma_degamma_knots(GAMMA, knot_count)
    spacing = 1024 // (knot_count - 1)
    for index in range(knot_count - 1):
        assert degamma(index * spacing, knots) == knots[index]
    values = [degamma(code, knots) for code in range(1024)]
    assert values == sorted(values)
    assert degamma(5, [0, 64000, 0] + [0] * 30) == 10000
    assert degamma(3, [100, 0] + [0] * 31) == 91


# ----------------------------------------------------------------------------
# Correction and accuracy
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("knot_count", [17, 33])
def test_unit_gain_returns_every_code(knot_count):
    generator = random.Random(7)
    curve_sets = [(gamma_degamma_knots(GAMMA, knot_count),
                   gamma_regamma_knots(GAMMA, knot_count))]
    for _ in range(4):
        curve_sets.append(([generator.randrange(65536)
                            for _ in range(knot_count)],
                           [generator.randrange(4096)
                            for _ in range(knot_count)]))
    for degamma_knots, regamma_knots in curve_sets:
        for code in range(1024):
            assert pixel_code(code, degamma_knots, regamma_knots,
                              4096, 0) == code


@pytest.mark.parametrize("knot_count", [17, 33])
def test_unit_gain_through_window(knot_count):
    model = new_model(knot_count)
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    commit(model, [(ADDRESS_CONTROL, 1)])
    image = [[tuple((line * 128 + 2 * pair + pixel + 341 * color) % 1024
                    for pixel in range(2) for color in range(3))
              for pair in range(64)] for line in range(128)]
    outputs = run_frame(model, image) + flush(model)
    assert outputs == [codes for line in image for codes in line]
    covered = {codes[lane] for line in image for codes in line
               for lane in range(6)}
    assert covered == set(range(1024))


@pytest.mark.parametrize("gain", GAINS)
def test_accuracy_bound_33_knots(gain):
    errors = accuracy_errors(33, gain, difference_output(33))
    assert len(errors) > 800
    assert accuracy_misses(33, gain, difference_output(33)) == []


@pytest.mark.parametrize("gain", GAINS)
def test_accuracy_bound_17_knots(gain):
    assert accuracy_misses(17, gain, difference_output(17)) == []


def test_plan_bands_fail_at_unit_gain():
    # The earlier plan's output R(y) at 17 knots moves dark codes by up to
    # 17 codes at unit gain; the difference form returns them exactly.
    errors = accuracy_errors(17, 1.0, plan_direct_output(17))
    assert min(errors) <= -15 and max(errors) >= 4
    assert accuracy_errors(17, 1.0, difference_output(17)) == \
        [0.0] * len(errors)


def test_accuracy_case_within_bound():
    case = make_cases.case_gain_accuracy()
    checked = 0
    for index, (codes, result) in enumerate(zip(case.inputs, case.outputs)):
        line, pair = divmod(index, 64)
        for pixel in range(2):
            column = 2 * pair + pixel
            if not make_cases.accuracy_interior(column, line):
                continue
            gain = next(g for first, last, g in make_cases.GAIN_REGIONS
                        if first <= column >> 2 < last)
            gain_value = round_half_up(gain * 4096)
            for color in range(3):
                code = codes[3 * pixel + color]
                ideal = code * (gain_value / 4096) ** (1 / GAMMA)
                linear = degamma(code, gamma_degamma_knots(GAMMA, 33))
                if ideal > 1023 or linear * gain_value >= 65535 * 4096:
                    continue
                assert abs(result[3 * pixel + color] - ideal) \
                    <= accuracy_limit(33, code)
                checked += 1
    assert checked > 3 * 3 * 2048


def test_bilinear_weights():
    assert axis_taps(5, 0) == ((5, 5), (4, 3))
    assert axis_taps(5, 1) == ((5, 7), (4, 1))
    assert axis_taps(5, 2) == ((5, 7), (6, 1))
    assert axis_taps(5, 3) == ((5, 5), (6, 3))
    assert axis_taps(0, 0) == ((0, 5), (0, 3))
    assert axis_taps(31, 3) == ((31, 5), (31, 3))


def test_correction_rounding_and_clamps():
    assert correct(1000, 4096, 0) == 1000
    assert correct(1, 6144, 0) == 2
    assert correct(3, 2048, 0) == 2
    assert correct(100, 4096, -4096) == 0
    assert correct(65535, 8192, 0) == 65535
    assert output_code(0, 0, 1 << 20) == 0
    assert output_code(1023, 1 << 20, 0) == 1023
    assert output_code(10, 1 << 15, 0) == 11
    assert output_code(10, (1 << 15) - 1, 0) == 10
    assert output_code(10, 0, 1 << 15) == 10
    assert output_code(10, 0, (1 << 15) + 1) == 9


def reference_frame(image, words, window_x, window_y, degamma_sets,
                    regamma_sets):
    """Second, array-based evaluation of the correction of one frame."""
    codes = np.array(image, dtype=np.int64)
    lines, pairs, _ = codes.shape
    fields = np.zeros((32, 32, 3, 2), dtype=np.int64)
    for tile, word in enumerate(words):
        if gain_word_valid(word):
            fields[tile >> 5, tile & 31] = unpack_gain_word(word)
        else:
            fields[tile >> 5, tile & 31] = [(4096, 0)] * 3
    result = codes.copy()
    for line in range(window_y, window_y + 128):
        down = line - window_y
        row, phase_v = down >> 2, down & 3
        row_n = row - 1 if phase_v < 2 else row + 1
        row_n = row if not 0 <= row_n < 32 else row_n
        weight_v = [5, 7, 7, 5][phase_v]
        for pixel_column in range(window_x, window_x + 128):
            across = pixel_column - window_x
            column, phase_u = across >> 2, across & 3
            column_n = column - 1 if phase_u < 2 else column + 1
            column_n = column if not 0 <= column_n < 32 else column_n
            weight_u = [5, 7, 7, 5][phase_u]
            taps = [(row, column, weight_v * weight_u),
                    (row, column_n, weight_v * (8 - weight_u)),
                    (row_n, column, (8 - weight_v) * weight_u),
                    (row_n, column_n, (8 - weight_v) * (8 - weight_u))]
            gain = sum(w * fields[r, c, :, 0] for r, c, w in taps)
            gain = (gain + 32) >> 6
            offset = sum(w * fields[r, c, :, 1] for r, c, w in taps)
            pair, pixel = divmod(pixel_column, 2)
            for color in range(3):
                code = int(codes[line, pair, 3 * pixel + color])
                result[line, pair, 3 * pixel + color] = pixel_code(
                    code, degamma_sets[color], regamma_sets[color],
                    int(gain[color]), int(offset[color]))
    return [tuple(int(value) for value in pair_codes)
            for line_codes in result for pair_codes in line_codes]


def test_correction_case_matches_second_evaluation():
    case = make_cases.case_correction()
    model = case.model
    image = [case.inputs[line * 96:(line + 1) * 96] for line in range(136)]
    expected = reference_frame(
        image, model.gain_map, 32, 4,
        model.active_curves["degamma"], model.active_curves["regamma"])
    assert case.outputs == expected
    changed = sum(1 for a, b in zip(case.inputs, case.outputs) if a != b)
    assert changed > 0.9 * 64 * 128


# ----------------------------------------------------------------------------
# Stress and update
# ----------------------------------------------------------------------------

def test_stress_saturates():
    assert stress_add(STRESS_LIMIT - 10, 10) == STRESS_LIMIT
    assert stress_add(STRESS_LIMIT - 10, 11) == STRESS_LIMIT
    assert stress_add(STRESS_LIMIT, 1 << 40) == STRESS_LIMIT
    assert stress_add(5, 7) == 12
    assert accumulate_increment(3, 1, 1) == 2
    assert accumulate_increment(5, 1, 2) == 1
    assert accumulate_increment(6, 1, 2) == 2
    assert accumulate_increment(262140, 255, 0) == 66845700


def test_stress_frame_saturates_in_model():
    model = new_model()
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    for color in range(3):
        words = [0] * TILES
        words[0] = STRESS_LIMIT - 600
        model.load_stress_map(color, words)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_CONTROL, 0),
                   (ADDRESS_AGING_WEIGHT, 0xFFFFFF),
                   (ADDRESS_ACCUMULATE_SHIFT, 17)])
    white = [[(1023,) * 6] * 64 for _ in range(128)]
    run_frame(model, white)
    full = degamma(1023, gamma_degamma_knots(GAMMA, 33))
    per_line = accumulate_increment(4 * full, 255, 17)
    for color in range(3):
        assert model.stress_map[color][0] == STRESS_LIMIT
        assert model.stress_map[color][1] == 4 * per_line
        assert model.stress_map[color][TILES - 1] == 4 * per_line


def test_stress_accumulation_random_frame():
    model = new_model()
    generator = random.Random(11)
    start = [[generator.randrange(1 << 20) for _ in range(TILES)]
             for _ in range(3)]
    for color in range(3):
        model.load_stress_map(color, start[color])
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_CONTROL, 0),
                   (ADDRESS_WINDOW_X, 8), (ADDRESS_WINDOW_Y, 2),
                   (ADDRESS_AGING_WEIGHT, 0x3080FF),
                   (ADDRESS_ACCUMULATE_SHIFT, 9)])
    image = [[tuple(generator.randrange(1024) for _ in range(6))
              for _ in range(70)] for _ in range(131)]
    run_frame(model, image)

    knots = np.array(gamma_degamma_knots(GAMMA, 33))
    codes = np.array(image)[2:130, 4:68]
    index = codes >> 5
    linear = knots[index] + (((knots[index + 1] - knots[index])
                              * (codes & 31) + 16) >> 5)
    pixels = linear.reshape(128, 128, 3)
    sums = pixels.reshape(128, 32, 4, 3).sum(axis=2)
    for color, weight in enumerate((0xFF, 0x80, 0x30)):
        increments = (sums[:, :, color] * weight + 256) >> 9
        per_tile = increments.reshape(32, 4, 32).sum(axis=1).reshape(-1)
        expected = [int(value) for value in np.array(start[color]) + per_tile]
        assert model.stress_map[color] == expected


def test_life_settings_by_arithmetic():
    # Full white at weight 255 and ACCUMULATE_SHIFT 17, one stress frame a
    # minute at 60 frames a second, for 30,000 hours.
    per_line = accumulate_increment(4 * 65535, 255, 17)
    per_frame = 4 * per_line
    stress_frames = 30000 * 3600 * 60 // 3600
    assert per_line == 510
    assert per_frame == 2040
    assert stress_frames == 1800000
    assert per_frame * stress_frames == 3672000000
    assert per_frame * stress_frames < STRESS_LIMIT
    assert 2 * per_frame * stress_frames > STRESS_LIMIT
    assert (per_frame * stress_frames) >> 16 <= 65535
    stress = 0
    for _ in range(4):
        stress = stress_add(stress, per_line)
    assert stress == per_frame


def test_update_step_rules():
    assert update_gain(4096, 8192, 4096, 16) == 4096
    assert update_gain(4088, 8192, 4096, 16) == 4088
    assert update_gain(4087, 8192, 4096, 16) == 4103
    assert update_gain(4104, 8192, 4096, 16) == 4104
    assert update_gain(4105, 8192, 4096, 16) == 4089
    assert update_gain(4096, 4096, 4096, 16) == 4112
    assert update_gain(16380, 1000, 4096, 16) == 16383
    assert update_gain(10, 8192, 0, 16) == 0
    assert update_gain(1000, 8192, 4096, 0) == 1000
    assert update_gain(3, 8193, 0, 0) == 3
    assert update_gain(1, 4095, 0, 0) == 1
    assert update_gain(1, 4096, 0, 1) == 0


def test_efficiency_interpolation():
    knots = [8192 - 100 * index for index in range(33)]
    assert efficiency(0, 0, knots) == 8192
    assert efficiency(2048, 0, knots) == 8092
    assert efficiency(1024, 0, knots) == 8142
    assert efficiency(1023, 0, knots) == 8142
    assert efficiency(1013, 0, knots) == 8143
    assert efficiency(1 << 40, 0, knots) == efficiency(65535, 0, knots)
    assert efficiency(65535, 0, knots) == 8192 - 3200 + 0
    assert efficiency(4096 << 3, 3, knots) == 8092 - 100
    assert efficiency(0, 0, [20000] + [0] * 32) == 16383


def test_update_through_model():
    model = new_model()
    curve = [8192 - 150 * index for index in range(33)]
    for color in range(3):
        model.load_curve("efficiency", color, curve)
    words = [pack_gain_word([(4096 + tile, 0), (4000, 3), (5000, -2)])
             for tile in range(TILES)]
    model.load_gain_map(words)
    for color in range(3):
        model.load_stress_map(color, [tile * 64 for tile in range(TILES)])
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 128),
                   (ADDRESS_GAIN_STEP, 10), (ADDRESS_STRESS_SHIFT, 1),
                   (ADDRESS_CONTROL, 0)])
    black = [[(0,) * 6] * 64 for _ in range(128)]
    run_frame(model, black, vblank=40)
    assert model.update_start is not None
    assert model.read(ADDRESS_STATUS)[0] is None
    run_frame(model, [], vblank=10300)
    status = model.read(ADDRESS_STATUS)[0]
    assert status & STATUS_MAPS_BUSY == 0
    for tile in (0, 500, 1023):
        stress = tile * 64
        level = efficiency(stress, 1, curve)
        fields = unpack_gain_word(model.gain_map[tile])
        assert fields[0] == (update_gain(4096 + tile, level, 4096, 10), 0)
        assert fields[1] == (update_gain(4000, level, 4096, 10), 3)
        assert fields[2] == (update_gain(5000, level, 4096, 10), -2)
        assert gain_word_valid(model.gain_map[tile])


def test_update_waits_for_active_lines_and_idle():
    model = new_model()
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    for color in range(3):
        model.load_stress_map(color, [0] * TILES)
        model.load_curve("efficiency", color, [4096] * 33)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 129),
                   (ADDRESS_GAIN_STEP, 8)])
    run_frame(model, [[(0,) * 6] * 64 for _ in range(128)], vblank=20000)
    assert model.update_start is None
    assert model.read(ADDRESS_STATUS)[0] & STATUS_MAPS_BUSY
    assert model.write(ADDRESS_MAP_DATA, 1) is False
    assert model.write(ADDRESS_MAP_DATA, 1) is True
    assert unpack_gain_word(model.gain_map[0])[0] == (4096, 0)


def test_reset_during_update_leaves_words_unknown():
    model = new_model()
    for color in range(3):
        model.load_stress_map(color, [0] * TILES)
        model.load_curve("efficiency", color, [8192] * 33)
    words = list(model.gain_map)
    words[7] = pack_gain_word([(4000, 0)] * 3)
    model.load_gain_map(words)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 128),
                   (ADDRESS_GAIN_STEP, 8)])
    run_frame(model, [[(0,) * 6] * 64 for _ in range(128)], vblank=100)
    for _ in range(3):
        model.clock(reset_n=0)
    assert model.gain_map[7] is None
    assert model.gain_map[6] == words[6]


def test_update_cut_is_not_modelled():
    model = new_model()
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    for color in range(3):
        model.load_stress_map(color, [0] * TILES)
        model.load_curve("efficiency", color, [8192] * 33)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 128)])
    frame = [[(0,) * 6] * 64 for _ in range(128)]
    run_frame(model, frame, vblank=100)
    with pytest.raises(ModelUndefined):
        run_frame(model, frame)


@pytest.mark.parametrize("interval", [0, 1, 3])
def test_stress_frame_interval(interval):
    model = new_model()
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1),
                   (ADDRESS_STRESS_INTERVAL, interval),
                   (ADDRESS_ACTIVE_LINES, 4000)])
    pattern = []
    for _ in range(7):
        run_frame(model, [[(0,) * 6] * 2], vblank=4)
        pattern.append(bool(model.read(ADDRESS_STATUS)[0]
                            & STATUS_STRESS_FRAME))
    period = max(interval, 1)
    assert pattern == [index % period == 0 for index in range(7)]


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------

def test_parity_fallback_and_skip():
    model = new_model()
    good = pack_gain_word([(8192, 20)] * 3)
    model.load_gain_map([good] * TILES)
    bad = good ^ (1 << 63)
    assert write_gain_word(model, 0, bad, raw=True) is False
    assert not gain_word_valid(model.gain_map[0])
    assert model.read(ADDRESS_STATUS)[0] & STATUS_FETCH_PARITY
    assert model.write(ADDRESS_STATUS, STATUS_FETCH_PARITY) is False
    assert model.read(ADDRESS_STATUS)[0] & STATUS_FETCH_PARITY == 0

    # The four top-left pixels use tile 0 alone, which falls back to unit
    # gain, so they return their codes; every other pixel is corrected
    commit(model, [(ADDRESS_CONTROL, 1)])
    codes = (100, 200, 300, 400, 500, 600)
    image = [[codes] * 64 for _ in range(128)]
    outputs = run_frame(model, image) + flush(model)
    assert outputs[0] == codes and outputs[64] == codes
    assert all(output[0] > 100 for index, output in enumerate(outputs)
               if index not in (0, 64))
    assert model.read(ADDRESS_STATUS)[0] & STATUS_FETCH_PARITY

    # The update skips it and counts it
    for color in range(3):
        model.load_stress_map(color, [0] * TILES)
        model.load_curve("efficiency", color, [8192] * 33)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 128),
                   (ADDRESS_GAIN_STEP, 8), (ADDRESS_MATCH_RED, 5000)])
    run_frame(model, image, vblank=10400)
    assert model.read(ADDRESS_PARITY_ERRORS) == (1, False)
    assert model.gain_map[0] == bad
    assert unpack_gain_word(model.gain_map[1]) == [(8184, 20)] * 3
    assert write_gain_word(model, 0, good) is False
    run_frame(model, image, vblank=10400)
    assert model.read(ADDRESS_PARITY_ERRORS) == (0, False)


def test_parity_generated_and_raw():
    model = new_model()
    word = pack_gain_word([(1234, -5), (4321, 7), (16383, -64)])
    assert unpack_gain_word(word) == [(1234, -5), (4321, 7), (16383, -64)]
    write_gain_word(model, 9, word ^ (1 << 63))
    assert model.gain_map[9] == word
    write_gain_word(model, 9, word ^ (1 << 63), raw=True)
    assert model.gain_map[9] == word ^ (1 << 63)


# ----------------------------------------------------------------------------
# Registers and map access
# ----------------------------------------------------------------------------

def test_register_errors():
    model = Udcc(33)
    assert model.read(ADDRESS_ID) == (ID_VALUE, False)
    assert model.write(ADDRESS_ID, 1) is True
    assert model.write(ADDRESS_PARITY_ERRORS, 1) is True
    assert model.read(0x0040) == (0, True)
    assert model.write(0x0040, 1) is True
    assert model.write(ADDRESS_DEGAMMA + 32, 5) is False
    assert model.write(ADDRESS_DEGAMMA + 33, 5) is True
    assert model.read(ADDRESS_DEGAMMA + 33) == (0, True)
    assert model.write(ADDRESS_EFFICIENCY + 0xC0, 5) is True
    assert model.write(ADDRESS_REGAMMA + 0x80, 0xFFFFFF) is False
    assert model.read(ADDRESS_REGAMMA + 0x80) == (0xFFF, False)
    small = Udcc(17)
    assert small.write(ADDRESS_DEGAMMA + 16, 1) is False
    assert small.write(ADDRESS_DEGAMMA + 17, 1) is True


def test_register_reset_values_and_masks():
    model = Udcc(33)
    assert model.read(ADDRESS_ACTIVE_LINES) == (2400, False)
    assert model.read(ADDRESS_STRESS_INTERVAL) == (1, False)
    assert model.read(ADDRESS_MATCH_RED) == (4096, False)
    assert model.read(ADDRESS_STATUS) == (None, False)
    model.write(ADDRESS_WINDOW_X, 0xFFFFFFFF)
    assert model.read(ADDRESS_WINDOW_X) == (0x7FC, False)
    model.write(ADDRESS_AGING_WEIGHT, 0xFFFFFFFF)
    assert model.read(ADDRESS_AGING_WEIGHT) == (0xFFFFFF, False)
    model.write(ADDRESS_MAP_SELECT, 0xFFFFFFFF)
    assert model.read(ADDRESS_MAP_SELECT) == (0x103, False)
    model.write(ADDRESS_MAP_TILE, 0xFFFFFFFF)
    assert model.read(ADDRESS_MAP_TILE) == (0x3FF, False)


def test_commit_refuses_and_loads_at_frame_start():
    model = new_model()
    model.load_gain_map([pack_gain_word([(8192, 0)] * 3)] * TILES)
    assert model.write(ADDRESS_CONTROL, 1) is False
    assert model.write(ADDRESS_COMMIT, 0) is False
    assert model.read(ADDRESS_COMMIT) == (0, False)
    assert model.write(ADDRESS_COMMIT, 1) is False
    assert model.read(ADDRESS_COMMIT) == (1, False)
    assert model.write(ADDRESS_CONTROL, 0) is True
    assert model.write(ADDRESS_DEGAMMA, 0) is True
    assert model.write(ADDRESS_COMMIT, 1) is True
    assert model.write(ADDRESS_MAP_TILE, 3) is False
    assert model.read(ADDRESS_CONTROL) == (1, False)

    image = [[(512,) * 6] * 64 for _ in range(128)]
    first = run_frame(model, image) + flush(model)
    assert model.read(ADDRESS_COMMIT) == (0, False)
    assert all(codes[0] > 512 for codes in first)

    # Written during a frame, the commit waits for the next frame start
    model.clock(1, 1, 1, (512,) * 6)
    model.write(ADDRESS_CONTROL, 0)
    model.write(ADDRESS_COMMIT, 1)
    outputs = []
    for _ in range(40):
        result = model.clock(1, 0, 0, (512,) * 6)
        if result[0]:
            outputs.append(result[3])
    assert outputs[0][0] > 512
    assert model.read(ADDRESS_STATUS)[0] & STATUS_COMMIT_PENDING
    result = [model.clock(1, 1, 1, (512,) * 6)]
    result += [model.clock() for _ in range(10)]
    assert result[-1][3] == (512,) * 6


def test_commit_takes_new_window_on_first_pair():
    model = new_model()
    model.load_gain_map([pack_gain_word([(8192, 0)] * 3)] * TILES)
    commit(model, [(ADDRESS_CONTROL, 1), (ADDRESS_WINDOW_X, 64),
                   (ADDRESS_WINDOW_Y, 3)])
    image = [[(300,) * 6] * 96 for _ in range(131)]
    outputs = run_frame(model, image) + flush(model)
    assert outputs[0] == (300,) * 6
    for degamma_color in range(3):
        model.write(ADDRESS_DEGAMMA + 0x40 * degamma_color + 9, 0)
    commit(model, [(ADDRESS_WINDOW_X, 0), (ADDRESS_WINDOW_Y, 0)])
    outputs = run_frame(model, image) + flush(model)
    old_curve = gamma_degamma_knots(GAMMA, 33)
    new_curve = list(old_curve)
    new_curve[9] = 0
    regamma_knots = gamma_regamma_knots(GAMMA, 33)
    expected = pixel_code(300, new_curve, regamma_knots, 8192, 0)
    assert outputs[0] == (expected,) * 6
    assert expected != pixel_code(300, old_curve, regamma_knots, 8192, 0)


def test_gain_word_staging():
    model = new_model()
    word = pack_gain_word([(100, 1), (200, 2), (300, 3)])
    other = pack_gain_word([(400, 4), (500, 5), (600, 6)])
    model.load_gain_map([word] * TILES)
    model.write(ADDRESS_MAP_SELECT, 0)
    model.write(ADDRESS_MAP_TILE, 1023)

    # Low half stages only, high half writes the whole word
    assert model.write(ADDRESS_MAP_DATA, other & 0xFFFFFFFF) is False
    assert model.gain_map[1023] == word
    assert model.read(ADDRESS_MAP_TILE) == (1023, False)
    assert model.write(ADDRESS_MAP_DATA, other >> 32) is False
    assert model.gain_map[1023] == other
    assert model.read(ADDRESS_MAP_TILE) == (0, False)

    # A tile write returns to the low half; reads come from one word
    model.write(ADDRESS_MAP_DATA, 0xAAAAAAAA)
    model.write(ADDRESS_MAP_TILE, 1023)
    assert model.read(ADDRESS_MAP_DATA) == (other & 0xFFFFFFFF, False)
    model.gain_map[1023] = word
    assert model.read(ADDRESS_MAP_DATA) == (other >> 32, False)
    assert model.read(ADDRESS_MAP_TILE) == (0, False)

    # Stress words take one transfer each
    model.write(ADDRESS_MAP_SELECT, 3)
    model.write(ADDRESS_MAP_TILE, 1022)
    for value in (11, 12, 13):
        assert model.write(ADDRESS_MAP_DATA, value) is False
    assert model.stress_map[2][1022:] == [11, 12]
    assert model.stress_map[2][0] == 13
    model.write(ADDRESS_MAP_TILE, 1023)
    assert model.read(ADDRESS_MAP_DATA) == (12, False)
    assert model.read(ADDRESS_MAP_DATA) == (13, False)


def test_busy_maps_refuse_writes():
    model = new_model()
    model.load_gain_map([pack_gain_word([(4096, 0)] * 3)] * TILES)
    for color in range(3):
        model.load_stress_map(color, [0] * TILES)
    commit(model, [(ADDRESS_STRESS_CONTROL, 1)])
    run_frame(model, [[(0,) * 6] * 64 for _ in range(128)])
    assert model.read(ADDRESS_STATUS)[0] & STATUS_MAPS_BUSY
    model.write(ADDRESS_MAP_SELECT, 0)
    model.write(ADDRESS_MAP_TILE, 5)
    assert model.write(ADDRESS_MAP_DATA, 0x1234) is False
    assert model.write(ADDRESS_MAP_DATA, 0x5678) is True
    assert model.write(ADDRESS_MAP_DATA, 0x5678) is True
    assert model.read(ADDRESS_MAP_TILE) == (5, False)
    model.write(ADDRESS_MAP_SELECT, 1)
    assert model.write(ADDRESS_MAP_DATA, 9) is True
    assert model.read(ADDRESS_MAP_DATA) == (0, False)
    assert model.read(ADDRESS_MAP_TILE) == (6, False)


# ----------------------------------------------------------------------------
# Stream, latency and reset
# ----------------------------------------------------------------------------

def test_latency_and_bypass():
    model = new_model()
    model.load_gain_map([pack_gain_word([(8000, 10)] * 3)] * TILES)
    commit(model, [(ADDRESS_CONTROL, 1), (ADDRESS_WINDOW_X, 2044)])
    generator = random.Random(3)
    sent = []
    for cycle in range(3000):
        valid = int(generator.random() < 0.8)
        line_start = int(cycle % 300 == 0)
        frame_start = int(cycle == 0)
        codes = tuple(generator.randrange(1024) for _ in range(6))
        if cycle == 0:
            valid = 1
        sent.append((valid, line_start, frame_start, codes))
    received = model.stream(sent)
    assert received[:10] == [(0, 0, 0, None)] * 10
    assert received[10:] == sent[:-10]


def test_pixel_reset_timing():
    model = new_model()
    codes = [(cycle % 1024,) * 6 for cycle in range(100)]
    pins = [0 if 20 <= cycle < 36 else 1 for cycle in range(100)]
    received = [model.clock(1, 0, 0, codes[cycle], reset_n=pins[cycle])
                for cycle in range(100)]
    edge_low, edge_high = 20, 36
    valid = [output[0] for output in received]

    # Pairs up to e - 8 still leave; nothing valid from e + 3 to r + 11
    assert received[edge_low + 2] == (1, 0, 0, codes[edge_low - 8])
    assert valid[edge_low + 3:edge_high + 12] == \
        [0] * (edge_high + 12 - edge_low - 3)
    assert received[edge_high + 12] == (1, 0, 0, codes[edge_high + 2])
    assert model.read(ADDRESS_BRIDGE_STATUS) == (0, False)


def test_pixel_reset_clears_registers_not_knots():
    model = new_model()
    commit(model, [(ADDRESS_CONTROL, 1), (ADDRESS_ACTIVE_LINES, 5)])
    model.clock(1, 1, 1, (0,) * 6)
    assert model.read(ADDRESS_STATUS)[0] & STATUS_POSITION_KNOWN
    model.write(ADDRESS_DEGAMMA + 3, 77)
    model.clock(reset_n=0)
    model.clock(reset_n=0)
    model.clock(reset_n=0)
    assert model.read(ADDRESS_CONTROL) == (0, True)
    assert model.read(ADDRESS_BRIDGE_STATUS) == (1, False)
    for _ in range(3):
        model.clock()
    assert model.read(ADDRESS_CONTROL) == (0, False)
    assert model.read(ADDRESS_ACTIVE_LINES) == (2400, False)
    assert model.read(ADDRESS_DEGAMMA + 3) == (77, False)
    assert model.active[ADDRESS_CONTROL] == 0
    assert not model.position_known


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def test_cases_are_current():
    total = 0
    for name in make_cases.CASES:
        files = make_cases.build(name)
        folder = os.path.join(make_cases.CASES_FOLDER, name)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name)) as handle:
                assert handle.read() == text, f"{name}/{file_name} is stale"
            assert text.startswith(make_cases.HEADER + "\n")
            total += len(text)
        pairs = files["in.hex"].count("\n") - 1
        assert pairs <= 25000
    assert total < 3000000


if __name__ == "__main__":
    print("worst error in codes against code x gain^(1/2.2), "
          "at gains 1.0, 0.8, 1.2, 1.5")
    for knot_count, name, figures in accuracy_table():
        text = " ".join(f"{figure:+7.2f}" for figure in figures)
        print(f"KNOTS {knot_count:2d}  {name:22s} {text}")
