#!/usr/bin/env python3
"""Write the testbench vector files in tests/cases from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mvv_model import DEFAULT_OFFSETS, OFFSETS, Config, Header, Validator, pack_header, pack_row  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

# A line-buffer read happens at the second-pass grant, when up to four earlier surfaces may
# not have written their decisions yet. Keep every read well clear of words written by the
# last few surfaces so that the expected vectors do not depend on timing.
HAZARD_WINDOW = 6


def clamp(value, low, high):
    return max(low, min(high, value))


def circular(u, period):
    u %= period
    return min(u, period - u)


def grid(function):
    return [function(r, c) for r in range(8) for c in range(16)]


# surfaces
def lattice_texture(rng, k, noise, high=False):
    """SADs whose levels repeat under lattice offset k, with noise added below the level."""
    dy, dx = OFFSETS[k]
    if high:
        base, along, across = rng.randint(3800, 3990), rng.randint(2, 6), rng.randint(1, 4)
    else:
        base, along, across = rng.randint(0, 1500), rng.randint(6, 60), rng.randint(4, 40)
    r0, c0 = rng.randrange(8), rng.randrange(16)

    if dy == 0:
        def level(r, c):
            return base + along * circular(c - c0, dx) + across * abs(r - r0)
    elif dx == 0:
        def level(r, c):
            return base + along * circular(r - r0, dy) + across * abs(c - c0)
    else:
        slope = 1 if dx > 0 else -1
        u0 = rng.randint(-4, 12) if slope > 0 else rng.randint(3, 19)

        def level(r, c):
            stripe = along * ((r - r0) % 2) if dy == 2 else 0
            return base + across * abs(c - slope * r - u0) + stripe

    return grid(lambda r, c: min(16 * min(level(r, c), 4095) + rng.randint(0, noise), 65535))


def random_surface(rng):
    span = rng.choice([4095, 16383, 65535])
    low = rng.randint(0, 65535 - span)
    return [rng.randint(low, low + span) for _ in range(128)]


def flat_surface(rng):
    base = rng.randint(200, 20000)
    span = rng.randint(32, 900)
    return [base + rng.randint(0, span) for _ in range(128)]


def bowl(rng, r0, c0, base):
    across, down = rng.randint(20, 400), rng.randint(20, 400)
    noise = rng.randint(0, 255)
    return grid(lambda r, c: min(base + across * (c - c0) ** 2 + down * (r - r0) ** 2
                                 + rng.randint(0, noise), 65535))


def bowl_surface(rng):
    return bowl(rng, rng.randrange(8), rng.randrange(16), rng.randint(0, 8000))


def two_bowl_surface(rng):
    first = bowl(rng, rng.randrange(8), rng.randrange(16), rng.randint(0, 6000))
    second = bowl(rng, rng.randrange(8), rng.randrange(16), rng.randint(0, 6000))
    return [min(a, b) for a, b in zip(first, second)]


def texture(rng, noise_choices, high_share):
    k = rng.randrange(len(OFFSETS))
    return lattice_texture(rng, k, rng.choice(noise_choices), high=rng.random() < high_share)


def mixed_surface(rng):
    kind = rng.random()
    if kind < 0.36:
        return texture(rng, [0, 15, 15, 63, 255, 1023], 0.1)
    if kind < 0.41:
        return flat_surface(rng)
    if kind < 0.66:
        return random_surface(rng)
    if kind < 0.86:
        return bowl_surface(rng)
    return two_bowl_surface(rng)


def periodic_surface(rng):
    kind = rng.random()
    if kind < 0.85:
        return texture(rng, [0, 0, 15, 15, 63, 255], 0.25)
    if kind < 0.9:
        return flat_surface(rng)
    if kind < 0.95:
        return bowl_surface(rng)
    return random_surface(rng)


# headers
def raster(width, height, order):
    for y in range(height):
        if order == "interleaved":
            for x in range(width):
                yield x, y, 0
                yield x, y, 1
        else:
            for direction in (0, 1):
                for x in range(width):
                    yield x, y, direction


def make_header(rng, x, y, direction, motion, extremes=0.0):
    sign = -1 if direction else 1
    if rng.random() < extremes:
        cx = rng.choice([-512, 511, rng.randint(-512, 511)])
        cy = rng.choice([-512, 511, rng.randint(-512, 511)])
    else:
        cx = clamp(sign * motion[0] + rng.randint(-3, 3), -512, 511)
        cy = clamp(sign * motion[1] + rng.randint(-2, 2), -512, 511)

    # a temporal field holds a plausible vector even when its valid bit is low
    if rng.random() < 0.85:
        tx = clamp(cx + rng.randint(-10, 9), -1024, 1023)
        ty = clamp(cy + rng.randint(-5, 4), -1024, 1023)
    else:
        tx, ty = rng.randint(-1024, 1023), rng.randint(-1024, 1023)
    return Header(x=x, y=y, direction=direction, cx=cx, cy=cy, tx=tx, ty=ty,
                  temporal_valid=int(rng.random() < 0.5))


# case files
def hazard(block, header, config):
    if header.y < 1:
        return False
    words = [header.x >> 1]
    if header.x + 1 < config.width:
        words.append((header.x + 1) >> 1)
    for word in words:
        writer = block.line_buffer.writer[header.direction][word]
        if writer is not None and writer >= block.sequence - HAZARD_WINDOW:
            return True
    return False


def expected_vectors(config, surfaces):
    block = Validator()
    vectors = []
    combinations = {}
    for header, sads in surfaces:
        assert not hazard(block, header, config), header
        vectors.append(block.process(header, [sads[16 * r:16 * r + 16] for r in range(8)],
                                     config))
        present = "".join(name for name, prediction in zip("ARTL", block.last.predictions)
                          if prediction is not None) or "-"
        combinations[present] = combinations.get(present, 0) + 1
    return vectors, combinations


def write_lines(path, title, lines):
    with open(path, "w") as stream:
        stream.write(f"// generated by model/gen_cases.py: {title}\n")
        for line in lines:
            stream.write(line + "\n")


def write_case(name, config, surfaces):
    vectors, combinations = expected_vectors(config, surfaces)
    count = len(surfaces)
    prefix = os.path.join(CASES, name)

    write_lines(f"{prefix}_cfg.hex",
                f"{name}, PER_THRESH MARGIN MIN_COUNT LAMBDA WIDTH HEIGHT surfaces, N_OFFSETS {DEFAULT_OFFSETS}",
                [f"{value:08x}" for value in (config.per_thresh, config.margin,
                                             config.min_count, config.lambda_, config.width,
                                             config.height, count)])
    write_lines(f"{prefix}_hdr.hex", f"{name}, {count} headers",
                [f"{pack_header(header):016x}" for header, _ in surfaces])
    write_lines(f"{prefix}_rows.hex", f"{name}, {count} surfaces of eight rows, lane 0 low",
                [f"{pack_row(sads[16 * r:16 * r + 16]):064x}"
                 for _, sads in surfaces for r in range(8)])
    write_lines(f"{prefix}_vec.hex", f"{name}, {count} expected vector words",
                [f"{vector:016x}" for vector in vectors])

    periodic = sum((vector >> 30) & 1 for vector in vectors)
    offsets = sorted({(vector >> 32) & 0xFF for vector in vectors if (vector >> 30) & 1})
    print(f"{name}: {count} surfaces, {periodic} periodic ({100 * periodic / count:.0f}%), "
          f"{len(offsets)} distinct periods, predictions {dict(sorted(combinations.items()))}")


def workload():
    rng = random.Random(20240611)
    config = Config(per_thresh=24, margin=160, min_count=2, lambda_=6, width=25, height=24)
    motion = (37, -12)
    surfaces = [(make_header(rng, x, y, direction, motion, extremes=0.02), mixed_surface(rng))
                for x, y, direction in raster(config.width, config.height, "interleaved")]
    assert len(surfaces) == 1200
    write_case("workload", config, surfaces)


def periodic():
    rng = random.Random(31415)
    config = Config(per_thresh=40, margin=255, min_count=2, lambda_=20, width=12, height=11)
    motion = (-150, 40)
    surfaces = []
    for x, y, direction in raster(config.width, config.height, "interleaved"):
        if rng.random() < 0.2:
            continue
        surfaces.append((make_header(rng, x, y, direction, motion, extremes=0.1),
                         periodic_surface(rng)))
    write_case("periodic", config, surfaces[:200])


def geometry_frame(rng, config, order, gaps=()):
    frame = []
    motion = (5, 3)
    for x, y, direction in raster(config.width, config.height, order):
        if (x, y, direction) in gaps:
            continue
        sads = periodic_surface(rng) if rng.random() < 0.6 else mixed_surface(rng)
        frame.append((make_header(rng, x, y, direction, motion), sads))
    return frame


def geometry():
    rng = random.Random(8)
    config = Config(width=8, height=3)

    # missing blocks leave partial words, and a missing word pair leaves a stale row
    gaps = {(2, 1, 0), (3, 1, 0), (5, 0, 1), (6, 2, 0), (7, 1, 1), (0, 2, 1), (4, 0, 0)}
    surfaces = (geometry_frame(rng, config, "interleaved")
                + geometry_frame(rng, config, "grouped")
                + geometry_frame(rng, config, "interleaved", gaps))
    write_case("geometry", config, surfaces)


def main():
    os.makedirs(CASES, exist_ok=True)
    workload()
    periodic()
    geometry()


if __name__ == "__main__":
    main()
