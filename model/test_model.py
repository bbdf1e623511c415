# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the bgc reference model
# ----------------------------------------------------------------------------

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from bgc_model import (ERROR_STATE_READ, GRID_SIZE, IDENTITY, FRAME_SIZE, LANE_SHIFT, MEM_BASE,  # noqa: E402
                       RESET_VALUES, FrameConfig, InputLine, LaneParameters, Vector, config_beat, error_line,
                       fit_model, hypothesis, lfsr_step, refit, run_model, update_lane, update_pixel, warp_frame)

RESET_LANE = FrameConfig.from_registers(RESET_VALUES).lane


# ----------------------------------------------------------------------------
# LFSR
# ----------------------------------------------------------------------------

def test_lfsr_sequence_from_reset_seed():
    # First two steps worked by hand: 0xACE1 has bits 15, 13, 10 set and 12 clear
    expected = [0x59C3, 0xB387, 0x670F, 0xCE1E, 0x9C3C, 0x3879, 0x70F2, 0xE1E4, 0xC3C8, 0x8791,
                0x0F22, 0x1E45, 0x3C8A, 0x7915, 0xF22A, 0xE455, 0xC8AB, 0x9157, 0x22AE, 0x455D]
    state = 0xACE1
    sequence = []
    for _ in range(20):
        state = lfsr_step(state)
        sequence.append(state)
    assert sequence == expected


# ----------------------------------------------------------------------------
# Warp
# ----------------------------------------------------------------------------

def test_identity_warp_maps_every_pixel_to_itself():
    sx, sy = warp_frame(IDENTITY, 96, 32)
    y, x = np.mgrid[0:32, 0:96]
    assert np.array_equal(sx, x) and np.array_equal(sy, y)


def test_identity_frame_reads_previous_state():
    # A still image: frame 1 reads frame 0's fresh models through the identity warp and matches mode 0
    image = (np.arange(32 * 16) * 7 % 251).astype(np.uint8)
    lines = [config_beat(FRAME_SIZE, 32 | (16 << 12), True)]
    for frame in range(2):
        for beat in range(len(image) // 4):
            tdata = int.from_bytes(bytes(image[4 * beat:4 * beat + 4]), "little")
            lines.append(InputLine(0, 4, tdata, (beat + 1) % 8 == 0, beat == 0, False))
    _, frames, beats, _ = run_model(lines)
    assert frames[1].model == IDENTITY and frames[1].fallback and not frames[1].restart
    assert all(code == 0x06 for code in frames[0].codes)
    matched_weight = 0x800 + ((65535 - 0x800) >> 5)
    assert matched_weight < 0x4000
    assert all(code == 0x01 for code in frames[1].codes)


# ----------------------------------------------------------------------------
# Update lane
# ----------------------------------------------------------------------------

def test_update_lane_match_in_second_mode():
    # P = 3168: mode 0 misses (1568^2 > 100*36*64), mode 1 matches (32^2 <= 50*36*64)
    weight, mean, variance, code = update_pixel([40000, 20000, 1000], [1600, 3200, 800], [100, 50, 30], 198,
                                                RESET_LANE)
    assert weight == [38750, 21422, 969]
    assert mean == [1600, 3198, 800]
    assert variance == [100, 47, 30]
    assert code == 0x02


def test_update_lane_reorders_after_match():
    weight, mean, variance, code = update_pixel([20000, 19990, 1000], [1600, 3200, 800], [100, 50, 30], 198,
                                                RESET_LANE)
    assert weight == [21413, 19375, 969]
    assert mean == [3198, 1600, 800]
    assert code == 0x00


def test_update_lane_no_match_replaces_last_mode():
    weight, mean, variance, code = update_pixel([40000, 20000, 1000], [1600, 3200, 800], [100, 50, 30], 0,
                                                RESET_LANE)
    assert weight == [38750, 19375, 2048]
    assert mean == [1600, 3200, 0]
    assert variance == [100, 50, 64]
    assert code == 0x07


def test_update_lane_vector_form_agrees():
    rng = np.random.default_rng(5)
    count = 4000
    weight = rng.integers(0, 65536, (count, 3))
    weight[rng.random((count, 3)) < 0.2] = 0
    weight[:200, 1] = weight[:200, 0]
    mean = rng.integers(0, 4096, (count, 3))
    variance = rng.integers(0, 4096, (count, 3))
    pixels = rng.integers(0, 256, count)
    lane = LaneParameters(alpha=3, rho=2, k=9, v0=40, w0=0x3000, wb=0x5000, vmin=7)
    vector_weight, vector_mean, vector_variance, codes = update_lane(weight, mean, variance, pixels, lane)
    for index in range(count):
        w, m, v, code = update_pixel(list(weight[index]), list(mean[index]), list(variance[index]), int(pixels[index]),
                                     lane)
        assert list(vector_weight[index]) == w and list(vector_mean[index]) == m
        assert list(vector_variance[index]) == v and codes[index] == code


# ----------------------------------------------------------------------------
# Fitter
# ----------------------------------------------------------------------------

def test_two_vector_hypothesis():
    # dp = (32, 0), dq = (34, 2): A = 1088 * 64, B = 64 * 64
    vectors = [Vector(0, 0, 40, 24, 2, 1, 0), Vector(1, 0, 8, 24, 0, -1, 0)]
    assert hypothesis(vectors, 0, 1) == (69632, 4096, 65536, -196608)


def test_hypothesis_truncates_toward_zero():
    # A = -6 * 65536 / 9 = -43690.67
    vectors = [Vector(0, 0, 27, 24, -5, 0, 0), Vector(1, 0, 24, 24, 0, 0, 0)]
    a, b, tx, ty = hypothesis(vectors, 0, 1)
    assert (a, b) == (-43690, 0)


def test_refit_of_exact_vectors_gives_exact_model():
    # a = 17/16, b = 1/16, tx = 1, ty = -3; centres are 8 mod 16, so every q is an integer
    model = (69632, 4096, 65536, -196608)
    vectors = []
    for number, (px, py) in enumerate([(24, 24), (56, 24), (88, 40), (40, 56), (120, 72)]):
        qx = (model[0] * px - model[1] * py + model[2]) >> 16
        qy = (model[1] * px + model[0] * py + model[3]) >> 16
        assert (qx << 16) == model[0] * px - model[1] * py + model[2]
        vectors.append(Vector(number, 0, px, py, qx - px, qy - py, 0))
    assert refit(vectors) == model
    result = fit_model(vectors, 4, 5, 1, 0xACE1)
    assert result.ok and result.model == model and result.inliers == [0, 1, 2, 3, 4]


def test_fit_fails_below_minimum_inliers():
    vectors = [Vector(0, 0, 24, 24, 1, 1, 0), Vector(1, 0, 56, 24, 1, 1, 0)]
    assert fit_model(vectors, 1, 2, 4, 0xACE1).ok
    assert not fit_model(vectors, 1, 3, 4, 0xACE1).ok
    assert not fit_model(vectors[:1], 1, 0, 4, 0xACE1).ok


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def test_configuration_field_rules():
    registers = dict(RESET_VALUES)
    registers[LANE_SHIFT] = 0x402400
    config = FrameConfig.from_registers(registers)
    assert (config.width, config.height) == (3840, 2160)
    assert (config.columns, config.rows, config.column_step, config.row_step) == (16, 16, 15, 8)
    assert (config.hypotheses, config.min_inliers, config.threshold, config.seed) == (64, 8, 8, 0xACE1)
    assert (config.lane.alpha, config.lane.rho) == (1, 1)


def test_grid_size_field_rules():
    registers = dict(RESET_VALUES)
    registers[GRID_SIZE] = 17 | (31 << 5)
    config = FrameConfig.from_registers(registers)
    assert (config.columns, config.rows, config.column_step, config.row_step) == (16, 16, 1, 1)
    registers[GRID_SIZE] = 16 | (3 << 5) | (63 << 10) | (2 << 16)
    config = FrameConfig.from_registers(registers)
    assert (config.columns, config.rows, config.column_step, config.row_step) == (16, 3, 63, 2)


# ----------------------------------------------------------------------------
# Frame sequence and error flag
# ----------------------------------------------------------------------------

def still_frames(count, writes=None, beats=None):
    """Lines for count still 32 x 16 frames; writes maps a frame number to configuration written before it."""
    image = (np.arange(32 * 16) * 7 % 251).astype(np.uint8)
    lines = [config_beat(FRAME_SIZE, 32 | (16 << 12), True)]
    for frame in range(count):
        for address, value in (writes or {}).get(frame, []):
            lines.append(config_beat(address, value, True))
        stop = len(image) // 4 if beats is None or frame not in beats else beats[frame]
        for beat in range(stop):
            tdata = int.from_bytes(bytes(image[4 * beat:4 * beat + 4]), "little")
            lines.append(InputLine(0, 4, tdata, (beat + 1) % 8 == 0, beat == 0, False))
    return lines


def test_memory_base_alone_restarts():
    _, frames, _, _ = run_model(still_frames(4, writes={2: [(MEM_BASE, 0x101)], 3: [(MEM_BASE, 0x101)]}))
    assert [frame.restart for frame in frames] == [True, False, True, False]
    assert frames[2].restart_causes == ["base"] and all(code == 0x06 for code in frames[2].codes)
    assert frames[3].model == IDENTITY and frames[3].fallback


def test_state_read_error_flags_its_frame_only():
    # Segment 10 holds pixels 160 to 175, the first of them in beat 40 of a frame that reads set 1
    lines = [error_line(ERROR_STATE_READ, 10, buffer_set=1)] + still_frames(5, beats={2: 120})
    _, frames, beats, _ = run_model(lines)
    assert frames[2].aborted and frames[3].restart
    assert all(frames[2].errors) and frames[2].error_dont_care == [True] * 56 + [False] * 64
    assert not any(any(frame.errors) for frame in frames[:2] + frames[3:])


def test_state_read_error_refused_close_to_abort():
    lines = [error_line(ERROR_STATE_READ, 10, buffer_set=1)] + still_frames(4, beats={2: 119})
    try:
        run_model(lines)
    except ValueError as error:
        assert "aborted too soon" in str(error)
    else:
        raise AssertionError("an error close to the abort was placed")
