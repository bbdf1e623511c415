#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bgc_fitter_cases.py  Random fitter cases from the reference model
# ----------------------------------------------------------------------------
"""Writes random fit cases for tests/unit/bgc_fitter_tb.sv, with the results of
model/bgc_model.py fit_model, as 64-bit hex words for $readmemh.

Word kinds (bits 63:60): 1 case header, 2 vector, 3 result, 4 tx, 5 ty, 15 end.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import bgc_model  # noqa: E402


def header(count, hypotheses, min_inliers, threshold, seed):
    return (1 << 60) | (seed << 31) | (threshold << 26) | (min_inliers << 17) | (hypotheses << 9) | count


def vector_word(vector, row_start):
    return ((2 << 60) | (row_start << 36) | ((vector.dy & 0x3F) << 30) | ((vector.dx & 0x3F) << 24)
            | (vector.py << 12) | vector.px)


def grid_vectors(rng, count, columns, first_x, first_y, step_x, step_y, model, outliers):
    a, b, tx, ty = model
    vectors = []
    flags = []
    for k in range(count):
        column, row = k % columns, k // columns
        px = 16 * (first_x + column * step_x) + 8
        py = 16 * (first_y + row * step_y) + 8
        if rng.random() < outliers:
            dx, dy = rng.randint(-16, 16), rng.randint(-16, 16)
        else:
            dx = round(a * px - b * py + tx - px) + rng.randint(-1, 1)
            dy = round(b * px + a * py + ty - py) + rng.randint(-1, 1)
        dx = max(-16, min(16, dx))
        dy = max(-16, min(16, dy))
        vectors.append(bgc_model.Vector(column, row, px, py, dx, dy, 0))
        flags.append(1 if column == 0 else 0)
    return vectors, flags


def random_case(rng, count):
    # Grid inside a 3840 x 2160 frame: block origins 1..238 and 1..133 in 16s
    step_x = rng.randint(1, 8)
    step_y = rng.randint(1, 8)
    columns = rng.randint(1, min(16, 238 // step_x + 1))
    rows = (count + columns - 1) // columns
    while 1 + (rows - 1) * step_y > 133:
        step_y -= 1
    if step_y == 0:
        step_y, columns = 1, max(columns, (count + 132) // 133)
        rows = (count + columns - 1) // columns
    first_x = rng.randint(1, 238 - (columns - 1) * step_x)
    first_y = rng.randint(1, 133 - (rows - 1) * step_y)
    zoom = rng.uniform(-0.004, 0.004)
    roll = rng.uniform(-0.004, 0.004)
    centre_x = 16 * (first_x + (columns - 1) * step_x / 2)
    centre_y = 16 * (first_y + (rows - 1) * step_y / 2)
    a = 1 + zoom
    pan_x, pan_y = rng.randint(-6, 6), rng.randint(-6, 6)
    tx = centre_x - a * centre_x + roll * centre_y + pan_x
    ty = centre_y - roll * centre_x - a * centre_y + pan_y
    vectors, flags = grid_vectors(rng, count, columns, first_x, first_y, step_x, step_y,
                                  (a, roll, tx, ty), rng.choice([0.0, 0.1, 0.3, 0.6]))
    hypotheses = rng.choice([0, 1, 5, 16, 64, 128, 200])
    min_inliers = rng.choice([0, 2, 8, count // 2, count + 1])
    threshold = rng.choice([0, 2, 4, 8, 31])
    seed = rng.choice([0, 0xACE1, rng.randint(1, 0xFFFF)])
    return vectors, flags, hypotheses, min_inliers, threshold, seed


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    counts = [2, 3, 5, 8, 16, 63, 64, 65, 100, 128, 129, 200, 256] + [rng.randint(2, 256) for _ in range(117)]
    words = []
    fails = 0
    for count in counts:
        vectors, flags, hypotheses, min_inliers, threshold, seed_value = random_case(rng, count)
        config_hypotheses = min(max(hypotheses, 1), 128)
        result = bgc_model.fit_model(vectors, config_hypotheses, min_inliers, threshold, seed_value or 0xACE1)
        fails += not result.ok
        words.append(header(count, hypotheses, min_inliers, threshold, seed_value))
        words += [vector_word(v, f) for v, f in zip(vectors, flags)]
        a, b, tx, ty = result.model if result.ok else (0, 0, 0, 0)
        words.append((3 << 60) | ((b & 0xFFFFF) << 21) | ((a & 0xFFFFF) << 1) | int(result.ok))
        words.append((4 << 60) | (tx & ((1 << 40) - 1)))
        words.append((5 << 60) | (ty & ((1 << 40) - 1)))
    words.append(0xFFFFFFFFFFFFFFFF)
    out.write_text("".join(f"{w:016X}\n" for w in words))
    print(f"{len(counts)} cases, {fails} failing fits, {len(words)} words")


if __name__ == "__main__":
    main()
