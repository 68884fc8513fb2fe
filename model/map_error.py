#!/usr/bin/env python3
# Projective map error

import itertools
import random
import sys

import numpy as np

WIDTH, HEIGHT = 1920, 1080
LIMITS = {"T": (-5120, 4095), "R": (-32768, 32767), "Z": (-32768, 32767), "K": (-32768, 32767)}
BOUND = 1 / 32
RANDOM_SETS = 320


def fixed_point(t, r, z, k, u, v):
    x = ((1 << 20) + z) * u - r * v
    y = r * u + ((1 << 20) + z) * v + t * 4096
    e = (k * u) >> 12
    square = (e * e) >> 18
    m = e + square + ((square * e) >> 18)
    x8 = x >> 12
    y8 = y >> 12
    sx8 = x8 + ((x8 * m) >> 18)
    sy8 = y8 + ((y8 * m) >> 18)
    return ((sx8 + WIDTH * 128 + 2) >> 2) / 64.0, ((sy8 + HEIGHT * 128 + 2) >> 2) / 64.0


def exact(t, r, z, k, u, v):
    scale = 1.0 + z / 2.0**20
    theta = r / 2.0**20
    w = 1.0 - (k / 2.0**30) * u
    x = (scale * u - theta * v) / w
    y = (theta * u + scale * v + t / 256.0) / w
    return x + WIDTH / 2, y + HEIGHT / 2


def parameter_sets():
    corners = [(low, 0, high) for low, high in LIMITS.values()]
    yield from itertools.product(*corners)
    rng = random.Random(1)
    for _ in range(RANDOM_SETS):
        yield tuple(rng.randint(low, high) for low, high in LIMITS.values())


def main():
    print("Map error script: largest error of the fixed-point map against X/W, Y/W "
          "(video path specification, section Map arithmetic)")
    u = np.arange(WIDTH, dtype=np.int64)[None, :] - WIDTH // 2
    v = np.arange(HEIGHT, dtype=np.int64)[:, None] - HEIGHT // 2
    worst = (0.0, None)
    count = 0
    for t, r, z, k in parameter_sets():
        sx, sy = fixed_point(t, r, z, k, u, v)
        ex, ey = exact(t, r, z, k, u.astype(float), v.astype(float))
        error = max(np.abs(sx - ex).max(), np.abs(sy - ey).max())
        count += 1
        if error > worst[0]:
            worst = (error, (t, r, z, k))
        if count % 50 == 0:
            print(f"{count} parameter sets done, largest error so far {worst[0]:.4f} pixel")
    print(f"{WIDTH} x {HEIGHT}, {count} parameter sets (81 corners and {RANDOM_SETS} random): "
          f"largest error {worst[0]:.4f} pixel at T, R, Z, K = {worst[1]}")
    met = worst[0] < BOUND
    print(f"bound 1/32 = {BOUND:.4f} pixel: {'met' if met else 'MISSED'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
