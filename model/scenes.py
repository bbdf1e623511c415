# ----------------------------------------------------------------------------
# scenes.py  Synthetic camera scenes for the test cases
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

WORLD_SIZE = 512

PAN_LIMIT = 12.0
ZOOM_LIMITS = (0.8, 1.25)
ROLL_LIMIT = 20.0


# ----------------------------------------------------------------------------
# World texture
# ----------------------------------------------------------------------------

def smooth_noise(rng, size, scale):
    cells = size // scale + 2
    coarse = rng.normal(size=(cells, cells))
    position = np.arange(size) / scale
    index = position.astype(int)
    fraction = position - index
    rows = coarse[index] * (1 - fraction)[:, None] + coarse[index + 1] * fraction[:, None]
    return rows[:, index] * (1 - fraction)[None, :] + rows[:, index + 1] * fraction[None, :]


def make_world(seed, size=WORLD_SIZE):
    rng = np.random.default_rng(seed)
    world = np.zeros((size, size))

    # Smooth texture
    for scale, amplitude in ((128, 30.0), (32, 20.0), (8, 14.0), (3, 6.0)):
        world += amplitude * smooth_noise(rng, size, scale)

    # Shapes with strong edges, wrapped at the world's border
    for _ in range(1500):
        cx, cy = rng.integers(0, size, 2)
        rx, ry = rng.integers(2, 14, 2)
        step = rng.choice([-1, 1]) * rng.uniform(30, 70)
        y, x = np.mgrid[-ry:ry + 1, -rx:rx + 1]
        if rng.random() < 0.5:
            mask = np.ones(x.shape, dtype=bool)
        else:
            mask = (x / rx) ** 2 + (y / ry) ** 2 <= 1
        rows = (cy + y[mask]) % size
        columns = (cx + x[mask]) % size
        world[rows, columns] += step

    # Contrast stretch to 10..245
    low, high = np.percentile(world, [1, 99])
    world = (world - low) * (235.0 / (high - low)) + 10
    return np.clip(np.rint(world), 0, 255).astype(np.uint8)


# ----------------------------------------------------------------------------
# Camera
# ----------------------------------------------------------------------------

@dataclass
class CameraStep:
    pan: tuple = (0.0, 0.0)
    zoom: float = 1.0
    roll: float = 0.0

    def check(self):
        if max(abs(self.pan[0]), abs(self.pan[1])) > PAN_LIMIT:
            raise ValueError("pan beyond the generator's limit")
        if not ZOOM_LIMITS[0] <= self.zoom <= ZOOM_LIMITS[1]:
            raise ValueError("zoom beyond the generator's limit")
        if abs(self.roll) > ROLL_LIMIT:
            raise ValueError("roll beyond the generator's limit")


@dataclass
class Pose:
    x: float
    y: float
    scale: float
    angle: float

    def advance(self, step):
        cosine, sine = math.cos(self.angle), math.sin(self.angle)
        dx, dy = step.pan
        return Pose(self.x + self.scale * (cosine * dx - sine * dy),
                    self.y + self.scale * (sine * dx + cosine * dy),
                    self.scale / step.zoom,
                    self.angle + math.radians(step.roll))


@dataclass
class FlickerPatch:
    left: int
    top: int
    width: int
    height: int
    levels: tuple = (225, 225, 225, 130, 225, 40, 40, 130)


@dataclass
class MovingObject:
    x: float
    y: float
    width: int
    height: int
    velocity: tuple
    bright: int = 235
    dark: int = 25


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------

@dataclass
class Scene:
    width: int
    height: int
    seed: int
    steps: list
    start: Pose = None
    objects: list = field(default_factory=list)
    patches: list = field(default_factory=list)
    special: dict = field(default_factory=dict)

    def __post_init__(self):
        self.world = make_world(self.seed)
        if self.start is None:
            self.start = Pose(WORLD_SIZE / 2, WORLD_SIZE / 2, 1.0, 0.0)
        self.poses = [self.start]
        for step in self.steps:
            step.check()
            self.poses.append(self.poses[-1].advance(step))

    def centre(self):
        return (self.width - 1) / 2, (self.height - 1) / 2

    def render(self, number):
        if self.special.get(number) == "noise":
            rng = np.random.default_rng(self.seed * 1000 + number)
            return rng.integers(0, 256, (self.height, self.width), dtype=np.uint8)

        # Background by nearest-neighbour sampling; floor(v + 0.5) keeps integer pans exact shifts
        pose = self.poses[number]
        cx, cy = self.centre()
        y, x = np.mgrid[0:self.height, 0:self.width]
        u, v = x - cx, y - cy
        cosine, sine = math.cos(pose.angle), math.sin(pose.angle)
        world_x = pose.x + pose.scale * (cosine * u - sine * v)
        world_y = pose.y + pose.scale * (sine * u + cosine * v)
        column = np.floor(world_x + 0.5).astype(int) % WORLD_SIZE
        row = np.floor(world_y + 0.5).astype(int) % WORLD_SIZE
        image = self.world[row, column].copy()

        # Patches fixed in the world that cycle through a few levels
        for patch in self.patches:
            inside = (column >= patch.left) & (column < patch.left + patch.width) \
                & (row >= patch.top) & (row < patch.top + patch.height)
            image[inside] = patch.levels[number % len(patch.levels)]

        # Foreground objects
        for item in self.objects:
            left = int(round(item.x + number * item.velocity[0]))
            top = int(round(item.y + number * item.velocity[1]))
            for j in range(item.height):
                for i in range(item.width):
                    px, py = left + i, top + j
                    if 0 <= px < self.width and 0 <= py < self.height:
                        image[py, px] = item.bright if ((i // 3) + (j // 3)) % 2 else item.dark
        return image
