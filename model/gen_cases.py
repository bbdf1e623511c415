#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Test case generator for the bgc testbench
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

from bgc_model import (CONTROL, ERROR_READ, ERROR_STATE_READ, ERROR_WRITE, FIT_CONTROL, FIT_SEED, FRAME_SIZE,
                       GRID_ORIGIN, GRID_SIZE, KIND_BEAT, KIND_BOTH_RESETS, KIND_CORE_RESET, KIND_NOC_RESET,
                       LANE_BACKGROUND, LANE_SHIFT, LANE_WEIGHT, MATCH_BUDGET, MEM_BASE, IDENTITY, FrameConfig,
                       InputLine, RESET_VALUES, config_beat, error_line, grid_blocks, reset_line, run_model, write_hex)
from scenes import CameraStep, FlickerPatch, MovingObject, Scene

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

PIXEL_WAIT = 4
RESET_LENGTH = 32
RECOVERY_RESETS = 24
RECOVERY_GAP = 60
CORE_PER_NOC = 1.25 / 0.909

# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------


def frame_size(width, height):
    return width | (height << 12)


def grid_size(columns, rows, column_step, row_step):
    return columns | (rows << 5) | (column_step << 10) | (row_step << 16)


def fit_control(hypotheses, min_inliers, threshold):
    return hypotheses | (min_inliers << 8) | (threshold << 17)


def lane_shift(alpha, rho, k, v0):
    return alpha | (rho << 4) | (k << 8) | (v0 << 16)


def lane_background(wb, vmin):
    return wb | (vmin << 16)


def searchable_blocks(registers):
    return sum(1 for *_, searchable in grid_blocks(FrameConfig.from_registers(registers)) if searchable)


def match_budget(blocks):
    """Budget in units of 16 cycles that lets every searchable block finish after the last pixel."""
    # 2,640 search cycles a block at 8 SAD columns, with the fetch and stop
    cycles = 3200 * blocks + 2000
    return -(-cycles // (16 * 64)) * 64


def settings(width, height, columns, rows, column_step=1, row_step=1, origin=(1, 1), hypotheses=16, min_inliers=4,
             threshold=8, seed=0x5EED, base=0, shift=lane_shift(3, 2, 36, 64), weight=0x2000,
             background=lane_background(0x5000, 4)):
    registers = dict(RESET_VALUES)
    registers.update({
        FRAME_SIZE: frame_size(width, height),
        MEM_BASE: base,
        GRID_ORIGIN: origin[0] | (origin[1] << 8),
        GRID_SIZE: grid_size(columns, rows, column_step, row_step),
        FIT_CONTROL: fit_control(hypotheses, min_inliers, threshold),
        FIT_SEED: seed,
        LANE_SHIFT: shift,
        LANE_WEIGHT: weight,
        LANE_BACKGROUND: background,
    })
    registers[MATCH_BUDGET] = match_budget(searchable_blocks(registers))
    return registers


def blanking(registers):
    """Cycles from the last pixel beat to the next start of frame: matcher budget and fitter time with margin."""
    config = FrameConfig.from_registers(registers)
    vectors = searchable_blocks(registers)
    ring = max(128, 1 << max(vectors - 1, 1).bit_length())
    fitter = 256 + ring * (config.hypotheses + 8) + 1350
    return 16 * config.match_budget + (3 * fitter) // 2 + 1000


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, scene, registers):
        self.name = name
        self.scene = scene
        self.registers = dict(registers)
        self.in_force = dict(registers)
        self.lines = []
        self.next_image = 0
        self.pending_wait = 0

    def wait(self, cycles):
        self.pending_wait += cycles

    def _take_wait(self, minimum=0):
        wait = max(self.pending_wait, minimum)
        self.pending_wait = 0
        return wait

    def config(self, writes, wait=None):
        for number, (address, value) in enumerate(writes):
            first_wait = self._take_wait() if wait is None else wait
            self.lines.append(config_beat(address, value, number == len(writes) - 1, first_wait if number == 0 else 0))
            if address in self.registers:
                self.registers[address] = value & 0xFF_FFFF

    def full_config(self, wait=None):
        self.config([(address, value) for address, value in sorted(self.registers.items()) if address != CONTROL],
                    wait)

    def image(self):
        self.next_image += 1
        return self.scene.render(self.next_image - 1)

    def frame(self, image=None, beats=None, pixel_wait=PIXEL_WAIT, inserts=None, first_wait=None, start=True,
              first_beat=0):
        """Send a frame's pixel beats; beats limits the count, inserts maps a beat index to a config packet."""
        if image is None:
            image = self.image()
        if start:
            self.in_force = dict(self.registers)
        width = image.shape[1]
        flat = image.ravel()
        stop = flat.size // 4 if beats is None else first_beat + beats
        for beat in range(first_beat, stop):
            if inserts and beat in inserts:
                self.config(inserts[beat], wait=1)
                self.pending_wait = pixel_wait
            tdata = int(flat[4 * beat]) | (int(flat[4 * beat + 1]) << 8) | (int(flat[4 * beat + 2]) << 16) \
                | (int(flat[4 * beat + 3]) << 24)
            if beat == first_beat and first_wait is not None:
                wait = self._take_wait(first_wait)
            elif beat == first_beat:
                wait = self._take_wait()
            else:
                wait = self._take_wait(pixel_wait)
            self.lines.append(InputLine(KIND_BEAT, wait, tdata, (4 * beat + 4) % width == 0,
                                        start and beat == first_beat, False))

    def blank(self):
        self.wait(blanking(self.in_force))

    def reset(self, kind, wait, length=RESET_LENGTH, phase=0):
        self.lines.append(reset_line(kind, self._take_wait(wait), length, phase))

    def error(self, kind, index, decode=False, buffer_set=0):
        self.lines.append(error_line(kind, index, decode=decode, buffer_set=buffer_set))

    def estimated_cycles(self):
        cycles = 2000
        for line in self.lines:
            pixel = line.kind == KIND_BEAT and not line.config
            cycles += max(line.wait, 4 if pixel else 1)
            if line.kind in (KIND_CORE_RESET, KIND_NOC_RESET, KIND_BOTH_RESETS):
                cycles += int((line.tdata & 0xFFFF) * CORE_PER_NOC) + 200
        return cycles


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def moving_camera(width, height, frames, seed):
    steps = []
    for number in range(frames - 1):
        steps.append(CameraStep(pan=(3.0 + 0.5 * (number % 3), -2.0 + 0.5 * (number % 2)),
                                zoom=1.03 + 0.005 * (number % 2), roll=1.5 - 0.25 * (number % 3)))
    objects = [MovingObject(8, 18, 12, 10, (4, 1)), MovingObject(width - 30, 40, 9, 14, (-3, -2), 200, 60)]
    patches = [FlickerPatch(300, 222, 12, 8)]
    return Scene(width, height, seed, steps, objects=objects, patches=patches)


def still_scene(width, height, frames, seed):
    return Scene(width, height, seed, [CameraStep()] * (frames - 1))


def fit_of(frame):
    return frame.fit is not None and frame.fit.ok


def warped_by_fit(frame):
    return not frame.fallback and not frame.restart


def non_identity(frame):
    return frame.model[0] != IDENTITY[0] or frame.model[1] != IDENTITY[1]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    width, height, count = 128, 64, 8
    registers = settings(width, height, 3, 2, column_step=2)
    case = Case("workload", moving_camera(width, height, count, 11), registers)
    case.full_config()
    for number in range(count):
        case.frame()
        case.blank()

    def check(frames):
        assert len(frames) == count and all(frame.complete for frame in frames)
        for frame in frames[2:]:
            assert warped_by_fit(frame) and non_identity(frame), f"frame {frame.run_index} is not warped by a fit"
    return case, check


def case_latency():
    width, height, count = 128, 64, 4
    registers = settings(width, height, 3, 2, column_step=2)
    case = Case("latency", moving_camera(width, height, count, 12), registers)
    case.full_config()
    same = [(LANE_SHIFT, registers[LANE_SHIFT])]
    several = [(FIT_SEED, registers[FIT_SEED]), (LANE_WEIGHT, registers[LANE_WEIGHT]),
               (LANE_BACKGROUND, registers[LANE_BACKGROUND])]
    for number in range(count):
        inserts = {beat: (same if beat % 3 else several) for beat in range(37, 2048, 97)}
        if number == 1:
            inserts[2010] = [(LANE_BACKGROUND, lane_background(0x4000, 96)), (FIT_SEED, 0x0B0E)]
        case.frame(inserts=inserts)
        case.blank()

    def check(frames):
        assert len(frames) == count and all(frame.complete for frame in frames)
        assert frames[2].config.lane.wb == 0x4000 and frames[1].config.lane.wb == 0x5000
        assert all(warped_by_fit(frame) for frame in frames[2:])
    return case, check


def reset_scene(count, seed):
    steps = [CameraStep(pan=(2.0, 1.0), zoom=1.02, roll=-1.0)] * (count - 1)
    return Scene(64, 64, seed, steps, objects=[MovingObject(4, 30, 8, 8, (3, -1))],
                 patches=[FlickerPatch(275, 275, 12, 10)])


def case_reset_core():
    registers = settings(64, 64, 2, 2, min_inliers=3)
    case = Case("reset_core", reset_scene(14, 21), registers)
    case.full_config()

    # Reset in the middle of a frame
    for number in range(2):
        case.frame()
        case.blank()
    case.frame(beats=300)
    case.reset(KIND_CORE_RESET, 2)
    case.full_config(wait=0)

    # Reset during blanking, while the matcher runs
    case.frame()
    case.blank()
    case.frame()
    case.reset(KIND_CORE_RESET, 3000)
    case.full_config(wait=0)

    # Resets in restart frames of different lengths, so that the last write
    # response of each drain comes after the release at a new clock phase
    image = case.image()
    for number in range(RECOVERY_RESETS):
        case.frame(image, beats=40 + 9 * number)
        case.reset(KIND_CORE_RESET, 2, phase=number)
        case.full_config(wait=0)

    for number in range(3):
        case.frame()
        case.blank()

    # Reset values. Every register was written with other values before this
    # reset and only FRAME_SIZE after it, so the lane, grid and fit settings
    # of the last frames are the reset values. The first frame after the
    # reset takes the reset frame size, and its first two lines of 3840
    # pixels show the width before the next start of frame aborts it.
    case.reset(KIND_CORE_RESET, 2)
    wide = np.resize(case.image(), (2, 3840))
    case.frame(wide, first_wait=0)
    case.config([(FRAME_SIZE, frame_size(64, 64))], wait=1)
    case.registers = dict(RESET_VALUES)
    case.registers[FRAME_SIZE] = frame_size(64, 64)
    for number in range(3):
        case.frame()
        case.wait(4000)

    def check(frames):
        sweep = 5 + RECOVERY_RESETS
        assert [frame.index for frame in frames] == [0, 1, 2, 0, 1] + [0] * RECOVERY_RESETS + [0, 1, 2] \
            + [0, 1, 2, 3]
        assert [frame.run_index for frame in frames if frame.aborted] == [2] + list(range(5, sweep)) + [sweep + 3]
        assert frames[3].restart and frames[sweep].restart and warped_by_fit(frames[sweep + 2])
        wide, first, *last = frames[sweep + 3:]
        assert wide.config.width == 3840 and wide.aborted and first.restart
        assert all(frame.config.lane == FrameConfig.from_registers(RESET_VALUES).lane for frame in last)
        assert all(frame.fallback for frame in last)
    return case, check


def case_reset_noc():
    registers = settings(64, 64, 2, 2, min_inliers=3)
    case = Case("reset_noc", reset_scene(10, 22), registers)
    case.full_config()

    # Reset in the middle of a frame, then the rest of it is discarded
    for number in range(2):
        case.frame()
        case.blank()
    image = case.image()
    case.frame(image, beats=500)
    case.reset(KIND_NOC_RESET, 2)
    case.frame(image, beats=40, first_wait=0, start=False, first_beat=500)
    case.wait(500)

    # Reset during blanking, while the matcher runs
    case.frame()
    case.blank()
    case.frame()
    case.reset(KIND_NOC_RESET, 2500)

    # Resets of the idle link at a spread of release phases
    for number in range(RECOVERY_RESETS):
        case.reset(KIND_NOC_RESET, RECOVERY_GAP, phase=number)
    case.frame(first_wait=0)
    case.blank()
    for number in range(2):
        case.frame()
        case.blank()

    def check(frames):
        assert [frame.index for frame in frames] == list(range(8))
        assert frames[2].aborted and frames[3].restart and frames[5].restart and warped_by_fit(frames[7])
    return case, check


def case_reset_both():
    registers = settings(64, 64, 2, 2, min_inliers=3)
    case = Case("reset_both", reset_scene(14, 23), registers)
    case.full_config()

    for number in range(2):
        case.frame()
        case.blank()

    # Resets of the idle link at a spread of release phases
    for number in range(RECOVERY_RESETS):
        case.reset(KIND_BOTH_RESETS, RECOVERY_GAP, phase=number)
    case.full_config(wait=RECOVERY_GAP)

    # Mid-frame at several points and phases, and during blanking
    plan = [("frame", 200, 0), ("blank", 1500, 7), ("frame", 3, 13), ("frame", 1020, 19), ("blank", 9000, 23)]
    for where, point, phase in plan:
        if where == "frame":
            case.frame(beats=point)
            case.reset(KIND_BOTH_RESETS, 1, phase=phase)
            case.full_config(wait=0)
        else:
            case.frame()
            case.reset(KIND_BOTH_RESETS, point, phase=phase)
            case.full_config(wait=0)
        case.frame()
        case.blank()
    for number in range(2):
        case.frame()
        case.blank()

    def check(frames):
        aborted = [frame.run_index for frame in frames if frame.aborted]
        assert aborted == [2, 6, 8], aborted
        assert warped_by_fit(frames[-1])
    return case, check


def case_config():
    width, height = 128, 64
    registers = settings(width, height, 3, 2, column_step=2, seed=0x1234)
    steps = [CameraStep(pan=(2.0, -1.0), zoom=1.025, roll=1.0)] * 14
    case = Case("config", Scene(width, height, 31, steps, objects=[MovingObject(90, 10, 10, 10, (-3, 2))]),
                registers)
    case.full_config()

    # Frame 0 restart, frame 1 identity
    case.frame()
    case.blank()

    # Mid-frame writes for frame 2: out-of-range values, unknown addresses, repeated writes
    lane_writes = [(LANE_SHIFT, lane_shift(0, 0, 30, 80)), (0x3F, 0x123456), (LANE_WEIGHT, 0x0800),
                   (LANE_WEIGHT, 0x1800), (0x00, 0xFFFFFF), (FIT_CONTROL, fit_control(0, 2, 8))]
    case.frame(inserts={900: lane_writes})
    case.blank()

    # Frame 2 uses them; mid-frame writes for frame 3: hypotheses above 128, seed 0
    case.frame(inserts={300: [(FIT_CONTROL, fit_control(200, 3, 6)), (FIT_SEED, 0x0000)]})
    case.blank()

    # Frame 3, then a size change with a new memory base for frame 4
    small = settings(96, 64, 2, 2, column_step=2, base=0xA53)
    case.frame(inserts={1200: sorted((address, value) for address, value in small.items() if address != CONTROL)})
    case.blank()
    for number in range(3):
        case.frame(case.image()[:, :96])
        case.blank()

    # Restart request, then a request cancelled by a second write
    case.frame(case.image()[:, :96], inserts={600: [(CONTROL, 1)]})
    case.blank()
    case.frame(case.image()[:, :96], inserts={100: [(CONTROL, 1)], 700: [(CONTROL, 0)]})
    case.blank()

    # Early start of frame aborts the frame, extra beats after a full frame are discarded
    case.frame(case.image()[:, :96], beats=700)
    case.wait(40)
    image = case.image()[:, :96]
    case.frame(image)
    case.frame(image, beats=24, start=False, first_wait=PIXEL_WAIT)
    case.blank()
    for number in range(2):
        case.frame(case.image()[:, :96])
        case.blank()

    # Early start of frame right behind a beat that leaves a state segment
    # open, so the lane pads that segment while the restart frame starts
    case.frame(case.image()[:, :96], beats=699)
    case.frame(case.image()[:, :96], first_wait=PIXEL_WAIT)
    case.blank()

    def check(frames):
        assert frames[-2].aborted and frames[-1].restart and frames[-1].complete
        assert frames[2].config.lane.alpha == 1 and frames[2].config.lane.rho == 1
        assert frames[2].config.lane.w0 == 0x1800 and frames[2].config.hypotheses == 1
        assert frames[3].config.hypotheses == 128 and frames[3].config.seed == 0xACE1
        assert frames[4].restart and frames[4].config.width == 96 and frames[4].config.mem_base == 0xA53
        assert frames[5].fallback and not frames[5].restart and warped_by_fit(frames[6])
        assert frames[8].restart and not frames[9].restart and frames[9].fallback
        assert frames[9].aborted and frames[10].restart and not frames[11].restart and warped_by_fit(frames[12])
    return case, check


def case_axi_error():
    width, height, count = 128, 64, 6
    registers = settings(width, height, 3, 2, column_step=2)
    case = Case("axi_error", moving_camera(width, height, count, 41), registers)
    bursts = 3 * width * height // 32
    case.error(ERROR_READ, 16)
    case.error(ERROR_WRITE, 2 * bursts + 300)
    case.error(ERROR_WRITE, 4 * bursts - 1)
    case.full_config()
    for number in range(count):
        case.frame()
        case.blank()

    def check(frames):
        flagged = [any(frame.errors) for frame in frames]
        assert flagged == [False, True, True, False, True, False], flagged
        assert all(frames[4].errors) and not any(frames[4].error_dont_care)
    return case, check


def case_fallback():
    width, height, count = 128, 64, 10
    steps = [CameraStep(pan=(-2.0, 2.0), zoom=0.98, roll=-1.25)] * (count - 1)
    scene = Scene(width, height, 51, steps, objects=[MovingObject(60, 8, 10, 12, (2, 3))], special={3: "noise"})
    registers = settings(width, height, 3, 2, column_step=2, min_inliers=5)
    case = Case("fallback", scene, registers)
    case.full_config()
    for number in range(count):
        inserts = None
        if number == 5:
            inserts = {1000: [(FIT_CONTROL, fit_control(16, 300, 8))]}
        if number == 6:
            inserts = {1000: [(FIT_CONTROL, registers[FIT_CONTROL])]}
        if number == 7:
            inserts = {1000: [(GRID_SIZE, grid_size(1, 1, 1, 1))]}
        case.frame(inserts=inserts)
        case.blank()

    # A grid of one block gives one vector, too few for any pair.
    def check(frames):
        assert [fit_of(frame) for frame in frames[1:]] == [True, True, False, False, True, False, True, False, False]
        assert [frame.fallback for frame in frames] == [True, True, False, False, True, True, False, True, False,
                                                        True]
        assert frames[4].model == frames[3].model and frames[5].model == frames[3].model
        assert frames[7].model == frames[6].model and non_identity(frames[7])
        assert len(frames[8].vectors) == 1 and frames[9].model == frames[8].model
    return case, check


def case_limits():
    width, height = 128, 64
    steps = [CameraStep(pan=(0.0, 0.0), zoom=0.8, roll=0.0)] * 2 \
        + [CameraStep(pan=(12.0, -12.0), zoom=1.0, roll=0.0)] * 2 \
        + [CameraStep(pan=(0.0, 0.0), zoom=1.0, roll=10.0)] * 2 \
        + [CameraStep(pan=(-6.0, 6.0), zoom=0.82, roll=-9.5)] * 2 \
        + [CameraStep(pan=(0.0, 0.0), zoom=1.0, roll=20.0)] * 3
    registers = settings(width, height, 3, 2, column_step=2, min_inliers=3, threshold=12)
    case = Case("limits", Scene(width, height, 61, steps), registers)
    case.full_config()
    for number in range(len(steps) + 1):
        case.frame()
        case.blank()

    # A roll of 20 degrees moves the source row every two or three pixels,
    # so the prefetcher meets segments that a single pixel visits.
    def check(frames):
        outside = [frame.outside for frame in frames]
        assert max(outside) > width * height // 4, outside
        assert any(warped_by_fit(frame) and abs(frame.model[1]) > 0x5400 for frame in frames)
    return case, check


def case_full_grid():
    width, height, count = 96, 64, 5
    steps = [CameraStep(pan=(3.0, -2.0))] * (count - 1)
    registers = settings(width, height, 16, 16, min_inliers=2)
    case = Case("full_grid", Scene(width, height, 71, steps), registers)
    case.full_config()
    for number in range(count):
        case.frame()
        case.blank()

    def check(frames):
        for frame in frames[1:]:
            assert len(frame.vectors) == 8 and all((v.dx, v.dy) == (3, -2) for v in frame.vectors)
            assert frame.fit.model == (65536, 0, 3 << 16, -2 << 16)
        assert all(warped_by_fit(frame) for frame in frames[2:])
    return case, check


def case_burst():
    width, height, count = 128, 64, 4
    registers = settings(width, height, 3, 2, column_step=2)
    case = Case("burst", moving_camera(width, height, count + 2, 81), registers)
    case.full_config()
    for number in range(count):
        case.frame(pixel_wait=0)
        case.blank()

    # A restart requested inside the last frame, and the next start of frame
    # offered right behind that frame's last pixel beat, without blanking
    case.frame(pixel_wait=0, inserts={width * height // 8: [(CONTROL, 1)]})
    case.frame(pixel_wait=0, first_wait=0)
    case.blank()

    def check(frames):
        assert len(frames) == count + 2 and all(frame.complete for frame in frames)
        assert frames[count + 1].restart
    return case, check


def case_noc_stall():
    width, height, count = 128, 64, 4
    registers = settings(width, height, 3, 2, column_step=2)
    registers[MATCH_BUDGET] = 3 * registers[MATCH_BUDGET] // 2
    case = Case("noc_stall", moving_camera(width, height, count, 91), registers)
    case.full_config()
    for number in range(count):
        case.frame()
        case.blank()

    def check(frames):
        assert len(frames) == count and all(warped_by_fit(frame) for frame in frames[2:])
    return case, check


def case_mem_base():
    width, height, count = 64, 48, 6
    registers = settings(width, height, 2, 1, min_inliers=2, base=0x100)
    steps = [CameraStep(pan=(2.0, 1.0))] * (count - 1)
    case = Case("mem_base", Scene(width, height, 111, steps), registers)
    case.full_config()
    for number in range(3):
        case.frame()
        case.blank()

    # A new base alone, with the frame size unchanged
    case.config([(MEM_BASE, 0x101)])
    for number in range(3):
        case.frame()
        case.blank()

    def check(frames):
        assert all(frame.complete for frame in frames) and warped_by_fit(frames[2])
        assert frames[3].restart and frames[3].restart_causes == ["base"] and frames[3].config.mem_base == 0x101
        assert not frames[4].restart and frames[4].fallback and frames[4].model == IDENTITY
        assert warped_by_fit(frames[5])
    return case, check


def grid_clamp_case(name, width, height, columns, rows, seed):
    """Still picture on a grid written with 17 columns or rows: one vector short of the minimum inliers."""
    registers = settings(width, height, columns, rows)
    vectors = searchable_blocks(registers)
    written = columns * rows
    registers[FIT_CONTROL] = fit_control(16, vectors + 1, 8)
    registers[MATCH_BUDGET] = match_budget(written)
    case = Case(name, still_scene(width, height, 3, seed), registers)
    case.full_config()
    for number in range(3):
        case.frame()
        case.blank()

    def check(frames):
        assert all(frame.complete for frame in frames) and vectors < written
        assert len(frames[1].vectors) == vectors and not fit_of(frames[1]) and frames[2].fallback
    return case, check


# Two rows, so that a grid walked with all 17 columns gives a fit of 34
# vectors that differ only in their rows
def case_grid_columns():
    return grid_clamp_case("grid_columns", 320, 64, 17, 2, 121)


def case_grid_rows():
    return grid_clamp_case("grid_rows", 64, 304, 1, 17, 122)


BLOCK_MOTION = [(1, 0), (4, 1), (-1, 3), (2, -2)]


def case_grid_step():
    width, height = 64, 64
    registers = settings(width, height, 2, 2, hypotheses=8, min_inliers=2, threshold=31)
    case = Case("grid_step", still_scene(width, height, 1, 131), registers)

    # The second picture moves each block of the 2 x 2 grid at steps of one
    # by its own vector, which no similarity fits.
    first = case.scene.render(0)
    second = first.copy()
    config = FrameConfig.from_registers(registers)
    for (column, row, bx, by, searchable), (dx, dy) in zip(grid_blocks(config), BLOCK_MOTION):
        second[by:by + 16, bx:bx + 16] = first[by + dy:by + dy + 16, bx + dx:bx + dx + 16]

    # Steps of 0 in turn, each on the second picture after the first, whose
    # frame then shows the fit. The last writes seven rows, of which two are
    # searchable at a row step of one.
    variants = [grid_size(2, 2, 0, 1), grid_size(2, 2, 1, 0), grid_size(2, 2, 0, 0), grid_size(2, 7, 1, 0)]
    case.full_config()
    case.frame(first)
    case.blank()
    for grid in variants:
        case.config([(GRID_SIZE, grid)])
        case.frame(second)
        case.blank()
        case.frame(first)
        case.blank()

    def check(frames):
        assert len(frames) == 1 + 2 * len(variants) and all(frame.complete for frame in frames)
        assert frames[0].restart and not any(frame.restart for frame in frames[1:])
        fitted = frames[1].fit.model
        for moved in frames[1::2]:
            assert [(v.dx, v.dy) for v in moved.vectors] == BLOCK_MOTION
            assert len(moved.fit.inliers) == 4 and moved.fit.model == fitted
        for shown in frames[2::2]:
            assert warped_by_fit(shown) and shown.model == fitted
    return case, check


# Pixel (16, 6) of a 64-pixel line, in beat 100 of its frame
ERROR_SEGMENT = (6 * 64 + 16) // 16


def error_frames(name, seed):
    registers = settings(64, 48, 1, 1)
    return Case(name, still_scene(64, 48, 6, seed), registers)


def case_error_abort():
    case = error_frames("error_abort", 141)
    case.error(ERROR_STATE_READ, ERROR_SEGMENT, buffer_set=1)
    case.full_config()
    for number in range(2):
        case.frame()
        case.blank()
    case.frame(beats=400)
    for number in range(3):
        case.frame()
        case.blank()

    def check(frames):
        assert frames[2].aborted and all(frames[2].errors[200:]) and frames[3].restart
        assert not any(any(frame.errors) for frame in frames[:2] + frames[3:])
    return case, check


def case_error_reset():
    case = error_frames("error_reset", 142)
    case.error(ERROR_STATE_READ, ERROR_SEGMENT, decode=True, buffer_set=1)
    case.full_config()
    for number in range(2):
        case.frame()
        case.blank()
    image = case.image()
    case.frame(image, beats=300)
    case.reset(KIND_NOC_RESET, 2)
    case.frame(image, beats=40, first_wait=0, start=False, first_beat=300)
    case.wait(500)
    for number in range(3):
        case.frame()
        case.blank()

    def check(frames):
        assert frames[2].aborted and all(frames[2].errors[200:]) and frames[3].restart
        assert not any(any(frame.errors) for frame in frames[:2] + frames[3:])
    return case, check


def case_error_blank():
    case = error_frames("error_blank", 143)
    bursts = 3 * 64 * 48 // 32
    case.error(ERROR_WRITE, 2 * bursts - 1)
    case.full_config()
    case.frame()
    case.blank()

    # The last write response of frame 1 arrives in blanking, then a NoC
    # reset stops the matcher before the next start of frame.
    case.frame()
    case.reset(KIND_NOC_RESET, 3000)
    case.wait(500)
    for number in range(2):
        case.frame()
        case.blank()

    def check(frames):
        assert frames[2].restart and all(frames[2].errors) and not any(frames[2].error_dont_care)
        assert not any(any(frame.errors) for frame in frames[:2] + frames[3:])
    return case, check


CASE_FUNCTIONS = [case_workload, case_latency, case_reset_core, case_reset_noc, case_reset_both, case_config,
                  case_axi_error, case_fallback, case_limits, case_full_grid, case_burst, case_noc_stall,
                  case_mem_base, case_grid_columns, case_grid_rows, case_grid_step, case_error_abort,
                  case_error_reset, case_error_blank]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

README = """\
Test cases of the bgc testbench

These folders are generated by model/gen_cases.py from the reference model
model/bgc_model.py and the scenes of model/scenes.py. Do not edit them by
hand. Run `python3 model/gen_cases.py` from the repository root to write
them again; the output is the same on every run.

Each folder holds input.hex (what the testbench drives), expected.hex (what
it must see on the output stream) and trace.txt (frames, vectors and fits,
for debugging). The line formats are those of the testbench.
`python3 model/bgc_model.py tests/cases/*/` runs the model again on every
input.hex and compares its output with expected.hex, and
`python3 -m pytest model/test_model.py` runs the model's unit tests.

A bench run may name several cases separated by commas (+test=A,B). The
testbench runs them in that order, each from a reset of both domains 3,000
cycles after the last input line of the case before, and numbers the read
and write responses of each case from that reset. The memory keeps its
contents across these resets.

The testbench memory must carry out every access that it answers with an
error response: write data is stored and read data is returned as stored.
It fails every read of a word that no write of the run has stored.

Memory error flag. The n-th write response is placed in its frame from the
fixed burst count of each complete frame (W x H / 32 luma bursts and
W x H / 16 state bursts). Inside that frame the flag is expected clear up to
four beats before the beat whose pixels first allow n + 1 bursts to be
issued, don't-care over the next 260 beats, and set from there to the end of
the frame. An error on a frame's last write response arrives in blanking and
is expected set on every beat of the next frame. A read error by number is
used only among the first 64 read responses of the run, which belong to the
first frame that reads state; the first half of that frame is don't-care and
the second half is expected set.

A state read error answers the first read burst of one 16-pixel state
segment of one buffer set, at the base in force when it is armed, with
SLVERR or DECERR. It is armed between frames and taken by the first later
frame that reads that set. The burst is issued after that frame starts and
answered before the first pixel that needs the segment leaves, so the flag
is don't-care from the frame's first beat to 16 beats after that pixel's
beat and expected set from there. A frame aborted after such an error must
have taken 64 more pixel beats before its abort, so that the response
reaches the core domain while the frame is output. The next frame is then
expected clear.

{table}
"""


def write_case(function, root):
    case, check = function()
    model, frames, beats, trace = run_model(case.lines)
    check(frames)
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "input.hex", [line.encode() for line in case.lines])
    write_hex(folder / "expected.hex", [beat.encode() for beat in beats])
    assert len(case.lines) < 65536 and len(beats) < 65536
    with open(folder / "trace.txt", "w") as handle:
        handle.write(f"# {case.name}: generated by model/gen_cases.py\n")
        handle.write("\n".join(trace) + "\n")
    sizes = sorted({f"{frame.config.width}x{frame.config.height}" for frame in frames})
    return {
        "name": case.name,
        "frames": len(frames),
        "aborted": sum(frame.aborted for frame in frames),
        "sizes": ",".join(sizes),
        "inputs": len(case.lines),
        "outputs": len(beats),
        "cycles": case.estimated_cycles(),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the bgc test cases")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    rows = []
    for function in CASE_FUNCTIONS:
        name = function.__name__.removeprefix("case_")
        if arguments.cases and name not in arguments.cases:
            continue
        rows.append(write_case(function, arguments.out))

    header = f"{'Case':<12} {'Frames':>6} {'Aborted':>7} {'Size':<15} {'Input':>6} {'Output':>6} {'Cycles':>8}"
    lines = [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['name']:<12} {row['frames']:>6} {row['aborted']:>7} {row['sizes']:<15} "
                     f"{row['inputs']:>6} {row['outputs']:>6} {row['cycles']:>8}")
    lines.append(f"{'Total':<12} {'':>6} {'':>7} {'':<15} {'':>6} {'':>6} {sum(r['cycles'] for r in rows):>8}")
    table = "\n".join(lines)
    print(table)
    if not arguments.cases and arguments.out == CASES:
        cycles_note = ("The table below gives the estimated core cycles of each run, from the waits of\n"
                       "input.hex, with pixel beats at least 4 cycles apart, a reset taken as its length\n"
                       "plus 200 cycles, and 2,000 cycles at the end.\n\n")
        (arguments.out / "README").write_text(README.format(table=cycles_note + table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
