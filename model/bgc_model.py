#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bgc_model.py  Bit-exact reference model of bgc
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

FRAME_SIZE = 0x01
MEM_BASE = 0x02
GRID_ORIGIN = 0x03
GRID_SIZE = 0x04
FIT_CONTROL = 0x05
FIT_SEED = 0x06
MATCH_BUDGET = 0x07
LANE_SHIFT = 0x08
LANE_WEIGHT = 0x09
LANE_BACKGROUND = 0x0A
CONTROL = 0x0B

RESET_VALUES = {
    FRAME_SIZE:      0x870F00,
    MEM_BASE:        0x000000,
    GRID_ORIGIN:     0x000101,
    GRID_SIZE:       0x083E10,
    FIT_CONTROL:     0x100840,
    FIT_SEED:        0x00ACE1,
    MATCH_BUDGET:    0x000BB8,
    LANE_SHIFT:      0x402445,
    LANE_WEIGHT:     0x000800,
    LANE_BACKGROUND: 0x044000,
    CONTROL:         0x000000,
}

# ----------------------------------------------------------------------------
# Input and expected line encoding
# ----------------------------------------------------------------------------

KIND_BEAT = 0
KIND_CORE_RESET = 1
KIND_NOC_RESET = 2
KIND_BOTH_RESETS = 3
KIND_ERROR = 4

ERROR_READ = 1
ERROR_WRITE = 2
ERROR_STATE_READ = 3
ERROR_DECODE = 4
ERROR_SET_ONE = 8

SENTINEL = 0xFFFF_FFFF_FFFF_FFFF


@dataclass
class InputLine:
    kind: int = KIND_BEAT
    wait: int = 0
    tdata: int = 0
    tlast: bool = False
    start: bool = False
    config: bool = False

    def encode(self):
        assert 0 <= self.wait < (1 << 24)
        return (self.tdata & 0xFFFF_FFFF) | (int(self.tlast) << 32) | (int(self.start) << 33) \
            | (int(self.config) << 34) | (self.kind << 36) | (self.wait << 40)

    @staticmethod
    def decode(word):
        return InputLine(kind=(word >> 36) & 15, wait=(word >> 40) & 0xFF_FFFF, tdata=word & 0xFFFF_FFFF,
                         tlast=bool((word >> 32) & 1), start=bool((word >> 33) & 1),
                         config=bool((word >> 34) & 1))


def config_beat(address, value, last, wait=0):
    return InputLine(KIND_BEAT, wait, ((address & 0xFF) << 24) | (value & 0xFF_FFFF), last, False, True)


def reset_line(kind, wait, length=32, phase=0):
    return InputLine(kind, wait, (length & 0xFFFF) | ((phase & 0xFF) << 16))


def error_line(kind, index, wait=0, decode=False, buffer_set=0):
    return InputLine(KIND_ERROR, wait, kind | (ERROR_DECODE if decode else 0) | (ERROR_SET_ONE if buffer_set else 0)
                     | (index << 8))


@dataclass
class OutputBeat:
    tdata: int
    tlast: bool
    start: bool
    fallback: bool
    error: bool = False
    truncatable: bool = False
    error_dont_care: bool = False

    def encode(self):
        tuser = int(self.start) | (int(self.fallback) << 1) | (int(self.error) << 2)
        return self.tdata | (int(self.tlast) << 32) | (tuser << 33) | (int(self.truncatable) << 36) \
            | (int(self.error_dont_care) << 37)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            word = int(line.strip(), 16)
            if word == SENTINEL:
                break
            words.append(word)
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:016X}\n")
        handle.write(f"{SENTINEL:016X}\n")


# ----------------------------------------------------------------------------
# Configuration in force for one frame
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class LaneParameters:
    alpha: int
    rho: int
    k: int
    v0: int
    w0: int
    wb: int
    vmin: int


@dataclass(frozen=True)
class FrameConfig:
    width: int
    height: int
    mem_base: int
    x0: int
    y0: int
    columns: int
    rows: int
    column_step: int
    row_step: int
    hypotheses: int
    min_inliers: int
    threshold: int
    seed: int
    match_budget: int
    lane: LaneParameters

    @staticmethod
    def from_registers(registers):
        size = registers[FRAME_SIZE]
        origin = registers[GRID_ORIGIN]
        grid = registers[GRID_SIZE]
        fit = registers[FIT_CONTROL]
        shift = registers[LANE_SHIFT]
        background = registers[LANE_BACKGROUND]
        config = FrameConfig(
            width=size & 0xFFF,
            height=(size >> 12) & 0xFFF,
            mem_base=registers[MEM_BASE] & 0xFFF,
            x0=origin & 0xFF,
            y0=(origin >> 8) & 0xFF,
            columns=min(grid & 31, 16),
            rows=min((grid >> 5) & 31, 16),
            column_step=((grid >> 10) & 63) or 1,
            row_step=((grid >> 16) & 63) or 1,
            hypotheses=min(max(fit & 0xFF, 1), 128),
            min_inliers=(fit >> 8) & 0x1FF,
            threshold=(fit >> 17) & 31,
            seed=(registers[FIT_SEED] & 0xFFFF) or 0xACE1,
            match_budget=registers[MATCH_BUDGET] & 0xFFFF,
            lane=LaneParameters(
                alpha=(shift & 15) or 1,
                rho=((shift >> 4) & 15) or 1,
                k=(shift >> 8) & 0xFF,
                v0=(shift >> 16) & 0xFF,
                w0=registers[LANE_WEIGHT] & 0xFFFF,
                wb=background & 0xFFFF,
                vmin=(background >> 16) & 0xFF,
            ),
        )

        # Unsupported values have no defined behaviour, so the model refuses them
        if config.width % 32 or not 32 <= config.width <= 3840:
            raise ValueError(f"frame width {config.width} is not supported")
        if config.height % 16 or not 16 <= config.height <= 2160:
            raise ValueError(f"frame height {config.height} is not supported")
        if config.mem_base > 0xFFD:
            raise ValueError(f"MEM_BASE 0x{config.mem_base:03X} is not supported")
        return config

    @property
    def base(self):
        return self.mem_base << 28

    def state_address(self, parity):
        return (self.base + parity * 0x1000_0000) & ADDRESS_MASK

    def luma_address(self, parity):
        return (self.base + 0x2000_0000 + parity * 0x0100_0000) & ADDRESS_MASK


# ----------------------------------------------------------------------------
# External memory
# ----------------------------------------------------------------------------

ADDRESS_MASK = (1 << 40) - 1
PAGE_BYTES = 1 << 20


class Memory:
    def __init__(self):
        self.pages = {}

    def write(self, address, data):
        data = np.asarray(data, dtype=np.uint8).ravel()
        offset = 0
        while offset < data.size:
            page, start = divmod((address + offset) & ADDRESS_MASK, PAGE_BYTES)
            count = min(PAGE_BYTES - start, data.size - offset)
            if page not in self.pages:
                self.pages[page] = np.zeros(PAGE_BYTES, dtype=np.uint8)
            self.pages[page][start:start + count] = data[offset:offset + count]
            offset += count

    def read(self, address, length):
        result = np.zeros(length, dtype=np.uint8)
        offset = 0
        while offset < length:
            page, start = divmod((address + offset) & ADDRESS_MASK, PAGE_BYTES)
            count = min(PAGE_BYTES - start, length - offset)
            if page in self.pages:
                result[offset:offset + count] = self.pages[page][start:start + count]
            offset += count
        return result


# ----------------------------------------------------------------------------
# State word packing
# ----------------------------------------------------------------------------

def pack_state(weight, mean, variance):
    """Arrays of shape (n, 3) to n state words of 16 bytes each."""
    modes = (weight.astype(np.uint64) << np.uint64(24)) | (mean.astype(np.uint64) << np.uint64(12)) \
        | variance.astype(np.uint64)
    words = np.zeros((modes.shape[0], 16), dtype=np.uint8)
    for index in range(3):
        for byte in range(5):
            words[:, 5 * index + byte] = ((modes[:, index] >> np.uint64(8 * byte)) & np.uint64(0xFF)).astype(np.uint8)
    return words


def unpack_state(words):
    """n state words of 16 bytes to weight, mean and variance arrays of shape (n, 3)."""
    words = words.reshape(-1, 16).astype(np.int64)
    modes = np.zeros((words.shape[0], 3), dtype=np.int64)
    for index in range(3):
        for byte in range(5):
            modes[:, index] |= words[:, 5 * index + byte] << (8 * byte)
    return (modes >> 24) & 0xFFFF, (modes >> 12) & 0xFFF, modes & 0xFFF


# ----------------------------------------------------------------------------
# Warp
# ----------------------------------------------------------------------------

IDENTITY = (65536, 0, 0, 0)


def warp_frame(model, width, height):
    a, b, tx, ty = (int(value) for value in model)
    y, x = np.mgrid[0:height, 0:width].astype(np.int64)
    sx = (a * x - b * y + tx + 32768) >> 16
    sy = (b * x + a * y + ty + 32768) >> 16
    return sx, sy


# ----------------------------------------------------------------------------
# Update lane
# ----------------------------------------------------------------------------

def update_pixel(weight, mean, variance, pixel, lane):
    """One pixel through the lane: returns the new modes and the 8-bit code."""
    big_p = 16 * pixel

    # Match test
    matched = 3
    for index in range(3):
        distance = abs(big_p - mean[index])
        if weight[index] != 0 and distance * distance <= variance[index] * lane.k * 64:
            matched = index
            break

    # Learning
    new_weight, new_mean, new_variance = [], [], []
    for index in range(3):
        w, m, v = weight[index], mean[index], variance[index]
        if index == matched:
            distance = abs(big_p - m)
            square = min((distance * distance) >> 8, 4095)
            w = w + ((65535 - w) >> lane.alpha)
            m = m + ((big_p - m) >> lane.rho)
            v = min(max(v + ((square - v) >> lane.rho), lane.vmin), 4095)
        else:
            w = w - (w >> lane.alpha)
        new_weight.append(w)
        new_mean.append(m)
        new_variance.append(v)
    if matched == 3:
        new_weight[2] = lane.w0
        new_mean[2] = big_p
        new_variance[2] = max(lane.v0, lane.vmin)

    # Stable ordering by weight
    order = sorted(range(3), key=lambda index: -new_weight[index])
    sorted_weight = [new_weight[index] for index in order]
    sorted_mean = [new_mean[index] for index in order]
    sorted_variance = [new_variance[index] for index in order]

    # Code
    if matched == 3:
        code = (3 << 1) | 1
    else:
        foreground = int(new_weight[matched] < lane.wb)
        code = (order.index(matched) << 1) | foreground
    return sorted_weight, sorted_mean, sorted_variance, code


def update_lane(weight, mean, variance, pixels, lane):
    """Vector form of update_pixel over n pixels; modes are arrays of shape (n, 3)."""
    weight = weight.astype(np.int64)
    mean = mean.astype(np.int64)
    variance = variance.astype(np.int64)
    big_p = 16 * pixels.astype(np.int64)[:, None]
    count = weight.shape[0]
    rows = np.arange(count)

    # Match test
    distance = np.abs(big_p - mean)
    match = (weight != 0) & (distance * distance <= variance * lane.k * 64)
    any_match = match.any(axis=1)
    matched = np.where(any_match, np.argmax(match, axis=1), 3)

    # Learning
    new_weight = weight - (weight >> lane.alpha)
    new_mean = mean.copy()
    new_variance = variance.copy()
    hit = rows[any_match]
    index = matched[any_match]
    w = weight[hit, index]
    m = mean[hit, index]
    v = variance[hit, index]
    square = np.minimum((distance[hit, index] ** 2) >> 8, 4095)
    new_weight[hit, index] = w + ((65535 - w) >> lane.alpha)
    new_mean[hit, index] = m + ((big_p[hit, 0] - m) >> lane.rho)
    new_variance[hit, index] = np.clip(v + ((square - v) >> lane.rho), lane.vmin, 4095)
    miss = ~any_match
    new_weight[miss, 2] = lane.w0
    new_mean[miss, 2] = big_p[miss, 0]
    new_variance[miss, 2] = max(lane.v0, lane.vmin)

    # Stable ordering by weight
    order = np.argsort(-new_weight, axis=1, kind="stable")
    sorted_weight = np.take_along_axis(new_weight, order, axis=1)
    sorted_mean = np.take_along_axis(new_mean, order, axis=1)
    sorted_variance = np.take_along_axis(new_variance, order, axis=1)

    # Code
    codes = np.full(count, (3 << 1) | 1, dtype=np.int64)
    position = np.argmax(order[hit] == index[:, None], axis=1)
    foreground = (new_weight[hit, index] < lane.wb).astype(np.int64)
    codes[hit] = (position << 1) | foreground
    return sorted_weight, sorted_mean, sorted_variance, codes


# ----------------------------------------------------------------------------
# Block matcher
# ----------------------------------------------------------------------------

@dataclass
class Vector:
    column: int
    row: int
    px: int
    py: int
    dx: int
    dy: int
    sad: int

    @property
    def qx(self):
        return self.px + self.dx

    @property
    def qy(self):
        return self.py + self.dy


def grid_blocks(config):
    for row in range(config.rows):
        for column in range(config.columns):
            bx = 16 * config.x0 + 16 * column * config.column_step
            by = 16 * config.y0 + 16 * row * config.row_step
            searchable = bx >= 16 and by >= 16 and bx + 32 <= config.width and by + 32 <= config.height
            yield column, row, bx, by, searchable


def match_block(current, previous, bx, by):
    block = current[by:by + 16, bx:bx + 16].astype(np.int32)
    window = previous[by - 16:by + 32, bx - 16:bx + 32].astype(np.int32)
    sad = np.abs(sliding_window_view(window, (16, 16)) - block).sum(axis=(2, 3))

    # First minimum in row-major order is the smallest dy, then the smallest dx
    best = int(np.argmin(sad))
    dy, dx = divmod(best, 33)
    return dx - 16, dy - 16, int(sad.flat[best])


def match_frame(config, current, previous):
    vectors = []
    for column, row, bx, by, searchable in grid_blocks(config):
        if searchable:
            dx, dy, sad = match_block(current, previous, bx, by)
            vectors.append(Vector(column, row, bx + 8, by + 8, dx, dy, sad))
    return vectors


# ----------------------------------------------------------------------------
# Motion fitter
# ----------------------------------------------------------------------------

def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def lfsr_draw(state, count):
    for _ in range(16):
        state = lfsr_step(state)
    return state, (state * count) >> 16


def divide_truncated(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def clamp20(value):
    return min(max(value, -524288), 524287)


@dataclass
class FitResult:
    ok: bool
    model: tuple = IDENTITY
    winner: int = -1
    pair: tuple = ()
    hypothesis_inliers: int = 0
    inliers: list = field(default_factory=list)
    reason: str = ""


def hypothesis(vectors, i, j):
    vi, vj = vectors[i], vectors[j]
    dpx, dpy = vi.px - vj.px, vi.py - vj.py
    dqx, dqy = vi.qx - vj.qx, vi.qy - vj.qy
    n2 = dpx * dpx + dpy * dpy
    if n2 == 0:
        raise ValueError("two vectors share one block centre; the hypothesis is not specified")
    a = clamp20(divide_truncated((dpx * dqx + dpy * dqy) * 65536, n2))
    b = clamp20(divide_truncated((dpx * dqy - dpy * dqx) * 65536, n2))
    tx = (vi.qx << 16) - (a * vi.px - b * vi.py)
    ty = (vi.qy << 16) - (b * vi.px + a * vi.py)
    return a, b, tx, ty


def is_inlier(model, vector, threshold):
    a, b, tx, ty = model
    limit = threshold << 14
    error_x = a * vector.px - b * vector.py + tx - (vector.qx << 16)
    error_y = b * vector.px + a * vector.py + ty - (vector.qy << 16)
    return abs(error_x) <= limit and abs(error_y) <= limit


def refit(inliers):
    count = len(inliers)
    sum_px = sum(v.px for v in inliers)
    sum_py = sum(v.py for v in inliers)
    sum_qx = sum(v.qx for v in inliers)
    sum_qy = sum(v.qy for v in inliers)
    sum_pp = sum(v.px * v.px + v.py * v.py for v in inliers)
    sum_pq = sum(v.px * v.qx + v.py * v.qy for v in inliers)
    sum_cross = sum(v.px * v.qy - v.py * v.qx for v in inliers)
    denominator = count * sum_pp - (sum_px * sum_px + sum_py * sum_py)
    if denominator == 0:
        return None
    a = clamp20(divide_truncated((count * sum_pq - (sum_px * sum_qx + sum_py * sum_qy)) * 65536, denominator))
    b = clamp20(divide_truncated((count * sum_cross - (sum_px * sum_qy - sum_py * sum_qx)) * 65536, denominator))
    tx = divide_truncated((sum_qx << 16) - (a * sum_px - b * sum_py), count)
    ty = divide_truncated((sum_qy << 16) - (b * sum_px + a * sum_py), count)
    return a, b, tx, ty


def fit_model(vectors, hypotheses, min_inliers, threshold, seed):
    count = len(vectors)
    if count < 2:
        return FitResult(False, reason=f"N = {count}, fewer than 2 vectors")

    # Hypotheses
    state = seed
    best = None
    for number in range(hypotheses):
        state, i = lfsr_draw(state, count)
        state, j = lfsr_draw(state, count - 1)
        if j >= i:
            j += 1
        model = hypothesis(vectors, i, j)
        inliers = [k for k in range(count) if is_inlier(model, vectors[k], threshold)]
        if best is None or len(inliers) > len(best[3]):
            best = (number, (i, j), model, inliers)

    # Least-squares refit
    number, pair, model, inliers = best
    result = FitResult(False, winner=number, pair=pair, hypothesis_inliers=len(inliers), inliers=inliers)
    if len(inliers) < 2 or len(inliers) < min_inliers:
        result.reason = f"M = {len(inliers)} inliers, minimum {max(2, min_inliers)}"
        return result
    refitted = refit([vectors[k] for k in inliers])
    if refitted is None:
        result.reason = "den = 0"
        return result
    if not all(-(1 << 39) <= value < (1 << 39) for value in refitted[2:]):
        raise ValueError("refit translation exceeds 40 bits; the result is not specified")
    result.ok = True
    result.model = refitted
    return result


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    run_index: int
    index: int
    config: FrameConfig
    restart: bool
    model: tuple
    fallback: bool
    pixels: list = field(default_factory=list)
    complete: bool = False
    aborted: bool = False
    abort_reason: str = ""
    codes: np.ndarray = None
    vectors: list = None
    fit: FitResult = None
    outside: int = 0
    unmatched: int = 0
    restart_causes: list = field(default_factory=list)
    errors: list = None
    error_dont_care: list = None
    sources: np.ndarray = None

    @property
    def parity(self):
        return self.index % 2

    @property
    def pixel_count(self):
        return self.config.width * self.config.height

    @property
    def beat_count(self):
        return self.pixel_count // 4

    @property
    def write_bursts(self):
        return 3 * self.pixel_count // 32


class BgcModel:
    def __init__(self):
        self.memory = Memory()
        self.frames = []
        self.errors = []
        self._core_reset()
        self.after_reset = True

    def _core_reset(self):
        self.shadow = dict(RESET_VALUES)
        self.frame_count = 0
        self.current = None

    # Line handling
    def run(self, lines):
        for line in lines:
            if line.kind == KIND_BEAT:
                if line.config:
                    self._config_beat(line)
                else:
                    self._pixel_beat(line)
            elif line.kind in (KIND_CORE_RESET, KIND_NOC_RESET, KIND_BOTH_RESETS):
                self._reset(line.kind)
            elif line.kind == KIND_ERROR:
                self.errors.append(self._error_line(line))
            else:
                raise ValueError(f"unknown line kind {line.kind}")
        self._end_of_input()
        apply_memory_errors(self.frames, self.errors)
        return self.frames

    def _error_line(self, line):
        reading = self.current is not None and not self.current.complete and not self.current.restart
        return ErrorResponse(kind=line.tdata & 3, index=line.tdata >> 8,
                             buffer_set=int(bool(line.tdata & ERROR_SET_ONE)), first_frame=len(self.frames),
                             inside_reader=reading)

    def _config_beat(self, line):
        address = (line.tdata >> 24) & 0xFF
        if address in self.shadow:
            self.shadow[address] = line.tdata & 0xFF_FFFF

    def _pixel_beat(self, line):
        if line.start:
            self._start_frame()
        frame = self.current
        if frame is None or frame.complete:
            return
        frame.pixels.extend((line.tdata >> (8 * k)) & 0xFF for k in range(4))
        if len(frame.pixels) == frame.pixel_count:
            self._finish_frame(frame)

    def _reset(self, kind):
        if self.current is not None and not self.current.complete:
            self._abort_frame(self.current, "reset")
        if kind in (KIND_CORE_RESET, KIND_BOTH_RESETS):
            self._core_reset()
        self.current = None
        self.after_reset = True

    def _end_of_input(self):
        if self.current is not None and not self.current.complete:
            self._abort_frame(self.current, "end of input")

    # Start of frame
    def _start_frame(self):
        if self.current is not None and not self.current.complete:
            self._abort_frame(self.current, "early start of frame")
        previous = self.current

        control_restart = bool(self.shadow[CONTROL] & 1)
        self.shadow[CONTROL] &= ~1
        config = FrameConfig.from_registers(self.shadow)

        restart = self.after_reset or control_restart or previous is None or previous.aborted \
            or (previous.config.width, previous.config.height, previous.config.mem_base) \
            != (config.width, config.height, config.mem_base)
        if restart:
            model, fallback = IDENTITY, True
        elif previous.restart:
            model, fallback = IDENTITY, True
        elif previous.fit is not None and previous.fit.ok:
            model, fallback = previous.fit.model, False
        else:
            model, fallback = previous.model, True

        frame = Frame(len(self.frames), self.frame_count, config, restart, model, fallback)
        frame.restart_causes = [name for name, cause in (
            ("reset", self.after_reset), ("control", control_restart),
            ("aborted previous", previous is not None and previous.aborted),
            ("size", previous is not None and
             (previous.config.width, previous.config.height) != (config.width, config.height)),
            ("base", previous is not None and previous.config.mem_base != config.mem_base)) if cause]
        self.frames.append(frame)
        self.frame_count += 1
        self.after_reset = False
        self.current = frame

    # Pixel processing
    def _process_pixels(self, frame):
        config = frame.config
        width, height = config.width, config.height
        count = len(frame.pixels)
        pixels = np.array(frame.pixels, dtype=np.int64)

        # Source state
        weight = np.zeros((count, 3), dtype=np.int64)
        mean = np.zeros((count, 3), dtype=np.int64)
        variance = np.zeros((count, 3), dtype=np.int64)
        if frame.restart:
            inside = np.zeros(count, dtype=bool)
        else:
            sx, sy = warp_frame(frame.model, width, height)
            sx, sy = sx.ravel()[:count], sy.ravel()[:count]
            inside = (sx >= 0) & (sx < width) & (sy >= 0) & (sy < height)
            words = self.memory.read(config.state_address(1 - frame.parity), width * height * 16).reshape(-1, 16)
            source = np.where(inside, sy * width + sx, 0)
            weight, mean, variance = unpack_state(words[source])
            frame.sources = np.where(inside, source, -1)

        # Lane
        new_weight, new_mean, new_variance, codes = update_lane(weight, mean, variance, pixels, config.lane)
        fresh = ~inside
        new_weight[fresh] = [config.lane.w0, 0, 0]
        new_mean[fresh, 0] = 16 * pixels[fresh]
        new_mean[fresh, 1:] = 0
        new_variance[fresh] = [max(config.lane.v0, config.lane.vmin), 0, 0]
        codes[fresh] = 0x06
        frame.codes = codes
        if not frame.restart:
            frame.outside = int(fresh.sum())
            frame.unmatched = int(((codes[inside] >> 1) == 3).sum())

        # Write-back of state and luma
        self.memory.write(config.state_address(frame.parity), pack_state(new_weight, new_mean, new_variance))
        self.memory.write(config.luma_address(frame.parity), pixels.astype(np.uint8))

    def _finish_frame(self, frame):
        frame.complete = True
        self._process_pixels(frame)
        if frame.restart:
            return
        config = frame.config
        size = config.width * config.height
        current = self.memory.read(config.luma_address(frame.parity), size).reshape(config.height, config.width)
        previous = self.memory.read(config.luma_address(1 - frame.parity), size).reshape(config.height, config.width)
        frame.vectors = match_frame(config, current, previous)
        frame.fit = fit_model(frame.vectors, config.hypotheses, config.min_inliers, config.threshold, config.seed)

    def _abort_frame(self, frame, reason):
        frame.aborted = True
        frame.abort_reason = reason
        self._process_pixels(frame)


# ----------------------------------------------------------------------------
# Memory error flag
# ----------------------------------------------------------------------------

ERROR_WINDOW_BEATS = 256
READ_ERROR_INDEX_LIMIT = 64
STATE_ERROR_OPEN_BEATS = 16
STATE_ERROR_ABORT_MARGIN = 64


@dataclass
class ErrorResponse:
    kind: int
    index: int
    buffer_set: int = 0
    first_frame: int = 0
    inside_reader: bool = False


def first_state_reader(frames, error):
    """Frame and pixel that first need state segment error.index of set error.buffer_set."""
    if error.inside_reader:
        raise ValueError("a state read error armed inside a frame that reads state cannot be placed")
    for frame in frames[error.first_frame:]:
        if frame.restart or frame.sources is None or 1 - frame.parity != error.buffer_set:
            continue
        pixels = np.flatnonzero(frame.sources // 16 == error.index)
        if pixels.size == 0:
            raise ValueError(f"frame {frame.run_index} reads set {error.buffer_set} but no pixel needs segment "
                             f"{error.index}")
        return frame, int(pixels[0])
    raise ValueError(f"no frame reads segment {error.index} of set {error.buffer_set}")


def apply_memory_errors(frames, errors):
    """Set the expected error flag and its don't-care span for every beat.

    The n-th write response is placed in the frame that issued it from the
    fixed burst count of each complete frame (W x H / 32 luma and W x H / 16
    state bursts). Its arrival inside the frame is bounded from below by the
    pixel count needed to issue n + 1 bursts, and the next 256 beats are left
    open for burst order and response latency. The frame's last response
    always arrives in blanking, so the whole next frame carries the flag.
    A read error by index is accepted only among the first responses of the
    run, which come from the first frame that reads state, and the first half
    of that frame is left open.

    A state read error answers the first read of one state segment after the
    line, which is made by the first later frame that reads its buffer set.
    The read is issued after that frame starts and answered before the first
    pixel that needs the segment leaves, so the flag is open up to 16 beats
    after that pixel's beat and set from there. An aborted frame must take 64
    more beats before its abort, so that the response reaches the core while
    the frame is output and the flag ends with it.
    """
    for frame in frames:
        beats = len(frame.codes) // 4 if frame.codes is not None else 0
        frame.errors = [False] * beats
        frame.error_dont_care = [False] * beats

    def flag_from(frame, start, open_beats):
        beats = len(frame.errors)
        for beat in range(max(0, start), beats):
            frame.errors[beat] = True
        for beat in range(max(0, start), min(beats, start + open_beats)):
            frame.error_dont_care[beat] = True

    for error in errors:
        if error.kind == ERROR_WRITE:
            first = 0
            for number, frame in enumerate(frames):
                if frame.aborted:
                    raise ValueError("write error after an aborted frame has no predictable frame")
                if error.index < first + frame.write_bursts:
                    break
                first += frame.write_bursts
            else:
                raise ValueError(f"write error {error.index} is beyond the writes of the run")
            position = error.index - first
            if position == frame.write_bursts - 1:
                if number + 1 < len(frames):
                    flag_from(frames[number + 1], 0, 0)
                continue
            earliest_pixel = -(-32 * (position + 1) // 3)
            start = earliest_pixel // 4 - 4
            if start + ERROR_WINDOW_BEATS >= frame.beat_count:
                raise ValueError("write error too close to the end of its frame to place")
            flag_from(frame, start, ERROR_WINDOW_BEATS + 4)
        elif error.kind == ERROR_READ:
            readers = [frame for frame in frames if not frame.restart]
            if error.index >= READ_ERROR_INDEX_LIMIT or not readers or readers[0].aborted:
                raise ValueError("read error cannot be placed")
            if any(frame.aborted for frame in frames[:readers[0].run_index]):
                raise ValueError("read error after an aborted frame cannot be placed")
            reader = readers[0]
            flag_from(reader, 0, reader.beat_count // 2)
        elif error.kind == ERROR_STATE_READ:
            reader, pixel = first_state_reader(frames, error)
            settled = pixel // 4 + STATE_ERROR_OPEN_BEATS
            if reader.aborted and settled + STATE_ERROR_ABORT_MARGIN > len(reader.errors):
                raise ValueError(f"frame {reader.run_index} is aborted too soon after the state read error")
            if settled >= reader.beat_count:
                raise ValueError("state read error too close to the end of its frame to place")
            flag_from(reader, 0, settled)
        else:
            raise ValueError(f"unknown error kind {error.kind}")


# ----------------------------------------------------------------------------
# Expected output and trace
# ----------------------------------------------------------------------------

def output_beats(frames):
    beats = []
    for frame in frames:
        if frame.codes is None:
            continue
        per_line = frame.config.width // 4
        codes = frame.codes
        for beat in range(len(codes) // 4):
            tdata = int(codes[4 * beat]) | (int(codes[4 * beat + 1]) << 8) | (int(codes[4 * beat + 2]) << 16) \
                | (int(codes[4 * beat + 3]) << 24)
            beats.append(OutputBeat(
                tdata=tdata,
                tlast=beat % per_line == per_line - 1,
                start=beat == 0,
                fallback=frame.fallback,
                error=frame.errors[beat],
                truncatable=frame.aborted,
                error_dont_care=frame.error_dont_care[beat],
            ))
    return beats


def signed_hex(value):
    return f"-0x{-value:X}" if value < 0 else f"0x{value:X}"


def trace_lines(frames):
    lines = []
    for frame in frames:
        config = frame.config
        a, b, tx, ty = frame.model
        causes = ",".join(frame.restart_causes) if frame.restart else "-"
        status = f"aborted ({frame.abort_reason})" if frame.aborted else "complete"
        lines.append(f"frame {frame.run_index} index {frame.index} set {frame.parity} "
                     f"size {config.width}x{config.height} base 0x{config.mem_base:03X} {status} "
                     f"pixels {len(frame.pixels)}")
        lines.append(f"  restart {int(frame.restart)} ({causes}) fallback {int(frame.fallback)} "
                     f"model a {a} b {b} tx {signed_hex(tx)} ty {signed_hex(ty)} "
                     f"({a / 65536:.5f}, {b / 65536:.5f}, {tx / 65536:.3f}, {ty / 65536:.3f})")
        if frame.codes is not None and len(frame.codes):
            codes = np.asarray(frame.codes)
            lines.append(f"  sources outside {frame.outside} unmatched {frame.unmatched} "
                         f"foreground {int((codes & 1).sum())}")
        if any(frame.errors or []):
            flagged = [beat for beat, flag in enumerate(frame.errors) if flag]
            open_beats = [beat for beat, flag in enumerate(frame.error_dont_care) if flag]
            span = f"{open_beats[0]}..{open_beats[-1]}" if open_beats else "none"
            lines.append(f"  memory error flag on beats {flagged[0]}..{flagged[-1]}, don't-care {span}")
        if frame.vectors is not None:
            lines.append(f"  vectors {len(frame.vectors)}")
            for number, vector in enumerate(frame.vectors):
                lines.append(f"    {number:3d} block ({vector.column},{vector.row}) p ({vector.px},{vector.py}) "
                             f"d ({vector.dx},{vector.dy}) sad {vector.sad}")
        if frame.fit is not None:
            fit = frame.fit
            if fit.winner >= 0:
                lines.append(f"  fit hypothesis {fit.winner} pair {fit.pair} inliers {fit.hypothesis_inliers}")
            if fit.ok:
                a, b, tx, ty = fit.model
                lines.append(f"  fit ok a {a} b {b} tx {signed_hex(tx)} ty {signed_hex(ty)} "
                             f"({a / 65536:.5f}, {b / 65536:.5f}, {tx / 65536:.3f}, {ty / 65536:.3f})")
            else:
                lines.append(f"  fit failed: {fit.reason}")
        elif not frame.aborted:
            lines.append("  fit skipped: restart frame")
    return lines


def run_model(lines):
    model = BgcModel()
    frames = model.run(lines)
    return model, frames, output_beats(frames), trace_lines(frames)


# ----------------------------------------------------------------------------
# Check of a case folder
# ----------------------------------------------------------------------------

def check_case(folder):
    folder = pathlib.Path(folder)
    lines = [InputLine.decode(word) for word in read_hex(folder / "input.hex")]
    _, _, beats, _ = run_model(lines)
    expected = read_hex(folder / "expected.hex")
    produced = [beat.encode() for beat in beats]
    for number, (want, got) in enumerate(zip(expected, produced)):
        if want != got:
            return f"{folder.name}: line {number} expected {want:016X}, model gives {got:016X}"
    if len(expected) != len(produced):
        return f"{folder.name}: {len(expected)} expected lines, model gives {len(produced)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the model on case folders and compare with expected.hex")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    failures = 0
    for folder in arguments.folders:
        message = check_case(folder)
        print(message or f"{folder.name}: matches")
        failures += message is not None
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
