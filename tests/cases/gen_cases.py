#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generator of the sampler test cases
# ============================================================================

import random
import sys
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import fps_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

WIDE_GRID   = ((-16000, -16000, -16000), (2000, 4000, 16000))
MEDIUM_GRID = ((-8000, -8000, -8000), (1000, 2000, 8000))
SMALL_GRID  = ((-1000, -1000, -1000), (125, 250, 1000))
RESET_GRID  = (model.RESET_ORIGIN, model.RESET_PITCH)


# ----------------------------------------------------------------------------
# Point helpers
# ----------------------------------------------------------------------------

def box_limits(grid, bucket):
    low, high = model.bucket_box(*grid, bucket)
    return [(max(l, -32768), min(h, 32767)) for l, h in zip(low, high)]


def point_in_box(rng, grid, bucket):
    return tuple(rng.randint(l, h) for l, h in box_limits(grid, bucket))


def voxel(grid, point):
    origin, pitch = grid
    ix, iy, iz = ((c - o) // p for c, o, p in zip(point, origin, pitch))
    if not (0 <= ix < 16 and 0 <= iy < 8 and 0 <= iz < 2):
        raise ValueError(f"point {point} lies outside the grid")
    return ix | iy << 4 | iz << 7


def fill(rng, grid, sizes):
    """Buckets with random points inside their boxes, from {bucket: count}."""
    return [(b, [point_in_box(rng, grid, b) for _ in range(sizes[b])]) for b in sorted(sizes)]


def arrange(grid, points):
    """Groups points by voxel as the voxelizer sends them."""
    table = {}
    for point in points:
        table.setdefault(voxel(grid, point), []).append(point)
    return sorted(table.items())


def flatten(buckets):
    return [point for _, points, *_ in buckets for point in points]


def move_outside(buckets, position, index, grid):
    """Puts one point one unit above its box in x."""
    bucket, points = buckets[position][0], buckets[position][1]
    high = model.bucket_box(*grid, bucket)[1]
    x, y, z = points[index]
    points[index] = (high[0] + 1, y, z)


def split(rng, total, parts):
    """Random sizes of at least 1 that add up to total."""
    sizes = [1] * parts
    for _ in range(total - parts):
        sizes[rng.randrange(parts)] += 1
    return sizes


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.words = []

    def configure(self, grid, sample_count, seed):
        origin, pitch = grid
        self.words.append(model.origin_word(*origin))
        self.words.append(model.pitch_word(*pitch))
        self.words.append(model.run_word(sample_count, seed))

    def load(self, buckets):
        """Buckets are (bucket, points) or (bucket, points, declared count)."""
        for bucket, points, *declared in buckets:
            count = declared[0] if declared else len(points)
            self.words.append(model.header_word(bucket, count))
            self.words.extend(model.point_word(*point) for point in points)

    def end(self):
        self.words.append(model.end_word())

    def cloud(self, grid, sample_count, seed, buckets):
        self.configure(grid, sample_count, seed)
        self.load(buckets)
        self.end()

    def raw(self, word):
        self.words.append(word)


def good_cloud(stream, rng, points=24):
    sizes = dict(zip(rng.sample(range(256), 6), split(rng, points, 6)))
    stream.cloud(MEDIUM_GRID, 6, rng.randrange(points), fill(rng, MEDIUM_GRID, sizes))


# ----------------------------------------------------------------------------
# Throughput cases
# ----------------------------------------------------------------------------

def case_workload(rng):
    stream = Stream()
    buckets = fill(rng, WIDE_GRID, {b: 16 for b in range(256)})
    move_outside(buckets, 0x56, 9, WIDE_GRID)
    stream.cloud(WIDE_GRID, 6, 2741, buckets)
    return stream


def case_r3_small_buckets(rng):
    stream = Stream()
    large = [59] * 48 + [58] * 8
    rng.shuffle(large)
    sizes = {b: large[b] for b in range(56)}
    sizes.update({b: 4 for b in range(56, 256)})
    buckets = fill(rng, WIDE_GRID, sizes)
    move_outside(buckets, 200, 2, WIDE_GRID)
    stream.cloud(WIDE_GRID, 4, 1500, buckets)
    return stream


def case_c3_small_first(rng):
    stream = Stream()
    sizes = {b: 4 if b < 240 else 196 for b in range(256)}
    buckets = fill(rng, WIDE_GRID, sizes)
    move_outside(buckets, 248, 100, WIDE_GRID)
    stream.cloud(WIDE_GRID, 4, 3900, buckets)
    return stream


def case_r4_sparse(rng):
    stream = Stream()
    grid = ((-16000, -8000, -2000), (2000, 2000, 2000))
    points = []
    for _ in range(40):
        center = (rng.randint(-15800, 15799), rng.randint(-7800, 7799), rng.randint(-1800, 1799))
        for _ in range(15):
            points.append(tuple(c + rng.randint(-200, 200) for c in center))
    buckets = arrange(grid, points)
    stream.cloud(grid, 300, rng.randrange(len(points)), buckets)
    return stream


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def case_r1_stale_rows(rng):
    stream = Stream()
    first = {2: 15, 4: 25, 7: 20, 11: 12, 40: 18, 130: 10, 255: 8}
    stream.cloud(MEDIUM_GRID, 1024, rng.randrange(108), fill(rng, MEDIUM_GRID, first))

    second = fill(rng, MEDIUM_GRID, {3: 20, 5: 0, 9: 16})
    stream.cloud(MEDIUM_GRID, 1024, 30, second)
    return stream


def case_r2_word_merge(rng):
    stream = Stream()
    # Thin slabs in x keep the large bucket dispatched together with a small one
    grid = ((0, 0, 0), (10, 300, 300))
    stream.cloud(grid, 16, 0, fill(rng, grid, {0x12: 3, 0x13: 1, 0x14: 12}))
    return stream


def case_r5_partial_words(rng):
    stream = Stream()
    sizes = dict(zip(sorted(rng.sample(range(256), 3)), (2, 1, 2)))
    stream.cloud(WIDE_GRID, 8, 4, fill(rng, WIDE_GRID, sizes))

    points = [point_in_box(rng, WIDE_GRID, rng.randrange(256)) for _ in range(4093)]
    stream.cloud(WIDE_GRID, 8, 4092, arrange(WIDE_GRID, points))
    return stream


def case_r7_config_inside(rng):
    stream = Stream()
    grid = ((0, 0, 0), (100, 100, 100))
    stream.configure(grid, 20, 0)
    stream.load(fill(rng, grid, {0: 10}))
    stream.raw(model.origin_word(-30000, 0, 0))
    stream.load(fill(rng, grid, {1: 10}))
    stream.end()
    return stream


def case_r8_errors(rng):
    stream = Stream()

    # Empty cloud
    stream.configure(MEDIUM_GRID, 8, 0)
    stream.end()
    good_cloud(stream, rng)

    # One point too many
    sizes = {b: 16 for b in range(256)}
    sizes[255] = 17
    stream.cloud(WIDE_GRID, 8, 0, fill(rng, WIDE_GRID, sizes))
    good_cloud(stream, rng)

    # Seed beyond the cloud
    sizes = dict(zip(rng.sample(range(256), 10), split(rng, 100, 10)))
    stream.cloud(MEDIUM_GRID, 8, 200, fill(rng, MEDIUM_GRID, sizes))
    good_cloud(stream, rng)

    # Sample count above the point count
    sizes = dict(zip(rng.sample(range(256), 4), split(rng, 10, 4)))
    stream.cloud(MEDIUM_GRID, 50, 3, fill(rng, MEDIUM_GRID, sizes))
    good_cloud(stream, rng)

    # Headers out of order
    buckets = fill(rng, MEDIUM_GRID, {20: 5, 40: 6, 30: 4})
    buckets = [buckets[0], buckets[2], buckets[1]]
    stream.cloud(MEDIUM_GRID, 8, 0, buckets)
    good_cloud(stream, rng)
    return stream


def case_c1_config_after_end(rng):
    stream = Stream()
    sizes = dict(zip(rng.sample(range(256), 8), split(rng, 40, 8)))
    stream.cloud(MEDIUM_GRID, 8, 5, fill(rng, MEDIUM_GRID, sizes))

    # Every box of this grid misses the box of the same bucket above
    grid = ((4000, 2000, -3000), (700, 900, 1500))
    sizes = dict(zip(rng.sample(range(256), 10), split(rng, 60, 10)))
    stream.cloud(grid, 12, 17, fill(rng, grid, sizes))
    return stream


BIG_VOXEL = 0x8F


def case_c2_big_voxel(rng):
    stream = Stream()
    others = []
    while len(others) < 1700:
        bucket = rng.randrange(256)
        if bucket != BIG_VOXEL:
            others.append(point_in_box(rng, WIDE_GRID, bucket))

    # Points nearest the grid center go first, so that samples fall beyond offset 255
    crowd = [point_in_box(rng, WIDE_GRID, BIG_VOXEL) for _ in range(300)]
    crowd.sort(key=lambda p: sum(c * c for c in p))

    buckets = arrange(WIDE_GRID, others)
    buckets.append((BIG_VOXEL, crowd))
    buckets.sort()
    stream.cloud(WIDE_GRID, 64, 1000, buckets)
    return stream


TIGHT_GRID = ((0, 0, 0), (100, 100, 100))
FAR_GRID   = ((0, 0, 0), (1000, 1000, 1000))


def case_c4_tight_bounds(rng):
    stream = Stream()

    # A point, its duplicate and a point one unit away in bucket c, seeded
    # from a point far off in y
    for column in range(4):
        x = model.bucket_box(*TIGHT_GRID, column)[0][0] + 50
        trio = [(x, 50, 50), (x, 50, 50), (x + 1, 50, 50)]
        stream.cloud(TIGHT_GRID, 4, 3, [(column, trio), (0x70, [(50, 750, 50)])])

    # The sample at x = 1,259 stands 260 units off bucket 0, whose points stay
    # within 60 units of the seed in every axis
    crowd = [(500, 500, 500)]
    crowd += [tuple(rng.randint(440, 560) for _ in range(3)) for _ in range(3999)]
    stream.cloud(FAR_GRID, 4, 0, [(0, crowd), (1, [(1259, 500, 500)])])
    return stream


# ----------------------------------------------------------------------------
# Edge cases
# ----------------------------------------------------------------------------

def case_edges(rng):
    stream = Stream()

    # Reset configuration and saturated distances
    corners = [(x, y, z) for x in (-32768, 32767) for y in (-32768, 32767) for z in (-32768, 32767)]
    extra = [(0, 0, 0), (32767, 0, -32768), (-1, -1, -1), (12345, -23456, 30000)]
    stream.load(arrange(RESET_GRID, corners + extra))
    stream.end()
    stream.raw(0x7123_4567_89AB_CDEF)

    # Equal distances
    points = [(0, 0, 0), (300, 0, 0), (-300, 0, 0), (0, 300, 0), (0, -300, 0),
              (0, 0, 300), (0, 0, -300), (200, 200, 100), (-200, -100, 200), (100, -200, -200)]
    buckets = arrange(SMALL_GRID, points)
    stream.cloud(SMALL_GRID, 10, flatten(buckets).index((0, 0, 0)), buckets)

    # Duplicate points
    distinct = [point_in_box(rng, SMALL_GRID, rng.randrange(256)) for _ in range(8)]
    points = distinct + distinct[:4]
    rng.shuffle(points)
    stream.cloud(SMALL_GRID, 12, 0, arrange(SMALL_GRID, points))

    # Identical points
    stream.cloud(SMALL_GRID, 5, 3, arrange(SMALL_GRID, [(100, -250, 500)] * 9))

    # Buckets of one to three points, sample count above 1,024
    grid = ((-4000, -4000, -4000), (500, 1000, 4000))
    chosen = [0, 255] + rng.sample(range(1, 255), 58)
    sizes = {b: rng.randint(1, 3) for b in chosen}
    buckets = fill(rng, grid, sizes)
    stream.cloud(grid, 2047, rng.randrange(len(flatten(buckets))), buckets)

    # Sample count 0
    sizes = dict(zip(rng.sample(range(256), 4), split(rng, 10, 4)))
    stream.cloud(MEDIUM_GRID, 0, 2, fill(rng, MEDIUM_GRID, sizes))

    # Sample count 1 with the last point as seed
    sizes = dict(zip(rng.sample(range(256), 4), split(rng, 12, 4)))
    stream.cloud(MEDIUM_GRID, 1, 11, fill(rng, MEDIUM_GRID, sizes))

    # Unknown kinds inside a cloud and behind its END
    buckets = fill(rng, MEDIUM_GRID, {17: 4, 18: 5, 100: 3})
    stream.configure(MEDIUM_GRID, 6, 1)
    stream.load(buckets[:2])
    stream.raw(0x0000_0000_0000_0000)
    stream.load(buckets[2:])
    stream.raw(0xF000_0000_0000_0001)
    stream.end()
    stream.raw(0x7000_0000_0000_0000)

    # Header counts that differ from the points
    buckets = fill(rng, MEDIUM_GRID, {33: 3, 34: 2, 60: 4})
    buckets[0] = (33, buckets[0][1], 5)
    buckets[1] = (34, buckets[1][1], 0)
    stream.cloud(MEDIUM_GRID, 1024, 0, buckets)

    # Point ahead of every header
    buckets = fill(rng, MEDIUM_GRID, {0: 3, 1: 2})
    stream.configure(MEDIUM_GRID, 4, 0)
    stream.raw(model.point_word(*point_in_box(rng, MEDIUM_GRID, 0)))
    stream.load(buckets)
    stream.end()

    # PITCH and RUN inside a cloud
    buckets = fill(rng, MEDIUM_GRID, {70: 4, 71: 0, 90: 4})
    stream.configure(MEDIUM_GRID, 5, 1)
    stream.load(buckets[:1])
    stream.raw(model.pitch_word(1, 1, 1))
    stream.raw(model.run_word(1, 0))
    stream.load(buckets[1:])
    stream.end()

    # Cloud of one empty header
    stream.configure(MEDIUM_GRID, 4, 0)
    stream.load([(12, [])])
    stream.end()

    # Pitch 0, every point outside its box
    grid = ((0, 0, 0), (0, 0, 0))
    buckets = [(b, [point_in_box(rng, SMALL_GRID, b) for _ in range(3)]) for b in (5, 77, 200, 201, 254)]
    stream.cloud(grid, 15, 7, buckets)

    # Boxes that run past 32,767
    grid = ((-30000, -20000, -32768), (4369, 7000, 40000))
    points = [(32767, 32767, 32767), (-30000, -20000, -32768), (32767, -20000, 32767),
              (-30000, 32767, -32768), (31166, 29000, 7232)]
    points += [point_in_box(rng, grid, rng.choice([0, 14, 0x7E, 0xFE, 0x0E, 0x70])) for _ in range(15)]
    buckets = arrange(grid, points)
    stream.cloud(grid, 20, 0, buckets)
    return stream


# ----------------------------------------------------------------------------
# Random cases
# ----------------------------------------------------------------------------

def random_grid(rng):
    origin = []
    pitch = []
    for cells in (16, 8, 2):
        low = rng.randint(-32768, 32767 - 4 * cells)
        largest = (32768 - low) // cells
        style = rng.random()
        if style < 0.15:
            size = rng.randint(1, min(4, largest))
        elif style < 0.6:
            size = rng.randint(1, max(1, largest // 8))
        else:
            size = rng.randint(1, largest)
        origin.append(low)
        pitch.append(size)
    return tuple(origin), tuple(pitch)


def random_buckets(rng, total):
    style = rng.choice(["dense", "sparse", "runs", "single"])
    if style == "single":
        chosen = [rng.randrange(256)]
    elif style == "sparse":
        chosen = rng.sample(range(256), rng.randint(2, 12))
    elif style == "runs":
        chosen = set()
        for _ in range(rng.randint(1, 4)):
            start = rng.randrange(256)
            chosen.update(range(start, min(256, start + rng.randint(4, 40))))
        chosen = list(chosen)
    else:
        chosen = rng.sample(range(256), rng.randint(64, 256))

    chosen = sorted(chosen)[:total]
    sizes = dict(zip(chosen, split(rng, total, len(chosen))))
    for bucket in rng.sample(range(256), rng.randint(0, 3)):
        sizes.setdefault(bucket, 0)
    return sizes


def case_random(rng):
    stream = Stream()
    for _ in range(rng.randint(3, 5)):
        total = rng.randint(30, 400)
        grid = random_grid(rng)
        buckets = fill(rng, grid, random_buckets(rng, total))
        sample_count = rng.choice([total, 1024, 2047])
        stream.cloud(grid, sample_count, rng.randrange(total), buckets)
    return stream


# ----------------------------------------------------------------------------
# Output back-pressure cases
# ----------------------------------------------------------------------------

def reset_grid_cloud(rng, sample_count, seed, points, buckets):
    stream = Stream()
    stream.raw(model.run_word(sample_count, seed))
    sizes = dict(zip(rng.sample(range(256), buckets), split(rng, points, buckets)))
    stream.load(fill(rng, RESET_GRID, sizes))
    stream.end()
    return stream


# Points and samples sent of each cloud
BACKPRESSURE_CLOUDS = {
    "o1_held_samples":    (50, 12),
    "o2_held_end_status": (50, 4),
    "o3_slow_consumer":   (400, 200),
}


def case_o1_held_samples(rng):
    return reset_grid_cloud(rng, 12, 0, 50, 2)


# A held SAMPLE and two queued words fill the output, so 4 samples are the
# fewest that leave one due with the queue full
def case_o2_held_end_status(rng):
    return reset_grid_cloud(rng, 4, 0, 50, 2)


def case_o3_slow_consumer(rng):
    return reset_grid_cloud(rng, 200, rng.randrange(400), 400, 20)


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

CASES = [
    ("workload", 11, case_workload,
     "A full cloud of 4,096 points, 16 in each bucket, with one point one unit outside "
     "its box (bucket 86), so that every iteration dispatches every bucket, and 6 samples."),
    ("r1_stale_rows", 12, case_r1_stale_rows,
     "A cloud of 108 points with bucket 7 holding 20 points at base 40, sampled to the end, "
     "then a cloud of buckets 3 and 9 with an empty header for bucket 5."),
    ("r2_word_merge", 19, case_r2_word_merge,
     "Three adjacent buckets of 3, 1 and 12 points (IDs 0 to 2, 3 and 4 to 15), "
     "sampled in full from seed 0, where every iteration dispatches the large bucket with "
     "at least one of the others."),
    ("r3_small_buckets", 14, case_r3_small_buckets,
     "A full cloud with 56 buckets of 58 or 59 points followed by 200 buckets of 4 points, "
     "one point outside its box, and 4 samples."),
    ("r4_sparse", 15, case_r4_sparse,
     "600 points in 40 tight clusters, with 300 samples, so that late iterations "
     "dispatch few buckets and often choose an untouched winner."),
    ("r5_partial_words", 16, case_r5_partial_words,
     "A cloud of 5 points with seed 4, then a cloud of 4,093 points with seed 4,092, "
     "with 8 samples each."),
    ("r7_config_inside", 17, case_r7_config_inside,
     "Bucket 0 is loaded on origin 0 and pitch 100, an ORIGIN with x = -30,000 is rejected, "
     "and bucket 1 follows, with all 20 points sampled."),
    ("r8_errors", 18, case_r8_errors,
     "An empty cloud, a cloud of 4,097 points, a seed of 200 in 100 points, a sample count of "
     "50 in 10 points and a header order error, each followed by a good cloud of 24 points."),
    ("c1_config_after_end", 13, case_c1_config_after_end,
     "Cloud A and cloud B on disjoint grids with different seeds, where cloud B's configuration "
     "is sent directly behind cloud A's END."),
    ("c2_big_voxel", 20, case_c2_big_voxel,
     "A cloud of 2,000 points with 300 in bucket 143, with 64 samples, some of them at "
     "offset 256 or above in that bucket."),
    ("c3_small_first", 21, case_c3_small_first,
     "A full cloud with buckets 0 to 239 of 4 points and buckets 240 to 255 of 196 points, "
     "one point outside its box, and 4 samples."),
    ("c4_tight_bounds", 23, case_c4_tight_bounds,
     "Four clouds with a point, its duplicate and a point one unit away in bucket 0, 1, 2 "
     "or 3, where the third "
     "iteration finds the sample inside the bucket's box and a stored maximum of 1, then a "
     "cloud of 4,000 points in bucket 0 and one point in bucket 1 at x = 1,259, where the "
     "second iteration prunes bucket 0 on a bound of 67,600 above a stored maximum of at "
     "most 10,800."),
    ("edges", 22, case_edges,
     "Small clouds on the reset configuration with saturated distances, equal distances, "
     "duplicate and identical points, buckets of 1 to 3 points, sample counts of 0, 1 and "
     "2,047, unknown kinds, count mismatches, a point ahead of every header, PITCH and RUN "
     "inside a cloud, an empty header, pitch 0 and boxes that run past 32,767."),
    ("random_1", 1, case_random,
     "Random grids and bucket patterns, clouds of 30 to 400 points, sampled in full."),
    ("random_2", 2, case_random,
     "As random_1 with another seed."),
    ("random_3", 3, case_random,
     "As random_1 with another seed."),
    ("random_4", 4, case_random,
     "As random_1 with another seed."),
    ("o1_held_samples", 31, case_o1_held_samples,
     "A cloud of 50 points in two buckets of the reset grid, with 12 samples from seed 0, "
     "whose seed SAMPLE is held for 600 cycles."),
    ("o2_held_end_status", 31, case_o2_held_end_status,
     "The cloud of o1_held_samples with 4 samples and a hold of 3,000 cycles, so that "
     "the later SAMPLEs and the END's STATUS wait behind the seed."),
    ("o3_slow_consumer", 33, case_o3_slow_consumer,
     "A cloud of 400 points in 20 buckets of the reset grid with 200 samples, taken one "
     "word in 121 cycles."),
]


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def check(name, clouds):
    """Holds each case to what its description promises."""
    if name in ("workload", "r3_small_buckets", "c3_small_first"):
        cloud = clouds[0]
        expect(len(cloud.points) == 4096 and cloud.flags == model.BOX_ERROR, f"{name}: flags")
        expect(all(i.dispatched == 256 for i in cloud.iterations), f"{name}: partial iteration")
        spans = [max(p[a] for p in cloud.points) - min(p[a] for p in cloud.points) for a in range(3)]
        expect(max(spans) < 37837, f"{name}: distances saturate")
    elif name == "r1_stale_rows":
        expect([c.flags for c in clouds] == [model.COUNT_CLAMPED] * 2, "r1: flags")
        expect(clouds[0].bases[7] == 40 and clouds[0].bases[8] == 60, "r1: bucket 7")
    elif name == "r2_word_merge":
        expect(clouds[0].flags == 0 and len(clouds[0].samples) == 16, "r2: samples")
        expect(all(0x14 in i.buckets and i.dispatched > 1 for i in clouds[0].iterations),
               "r2: an iteration without a shared word")
    elif name == "r4_sparse":
        expect(clouds[0].flags == 0 and len(clouds[0].samples) == 300, "r4: samples")
    elif name == "r5_partial_words":
        expect([len(c.points) for c in clouds] == [5, 4093], "r5: sizes")
        expect([c.flags for c in clouds] == [model.COUNT_CLAMPED, 0], "r5: flags")
    elif name == "r7_config_inside":
        expect(clouds[0].flags == 0 and len(clouds[0].samples) == 20, "r7: samples")
    elif name == "r8_errors":
        wanted = [model.EMPTY_CLOUD | model.SEED_RANGE, model.OVERFLOW, model.SEED_RANGE,
                  model.COUNT_CLAMPED, model.ORDER_ERROR]
        expect([c.flags for c in clouds[0::2]] == wanted, "r8: error flags")
        expect(all(c.flags == 0 and len(c.samples) == 6 for c in clouds[1::2]), "r8: recovery")
    elif name == "c1_config_after_end":
        expect([c.flags for c in clouds] == [0, 0], "c1: flags")
        expect(all(not model.in_box(p, model.bucket_box(*MEDIUM_GRID, b))
                   for b, base, length in clouds[1].buckets
                   for p in clouds[1].points[base:base + length]), "c1: grids overlap")
    elif name == "c2_big_voxel":
        expect(clouds[0].flags == 0 and len(clouds[0].samples) == 64, "c2: samples")
        base = clouds[0].bases[BIG_VOXEL]
        expect(any(s >= base + 256 for s in clouds[0].samples if s < clouds[0].bases[BIG_VOXEL + 1]),
               "c2: no sample beyond offset 255")
    elif name == "c4_tight_bounds":
        for column, cloud in enumerate(clouds[:4]):
            third = cloud.iterations[2] if len(cloud.iterations) > 2 else None
            expect(cloud.flags == model.EARLY_STOP and len(cloud.samples) == 3, "c4: early stop")
            expect(third is not None and third.buckets == [column], "c4: third iteration")
        cloud = clouds[4]
        box = model.bucket_box(cloud.origin, cloud.pitch, 0)
        sample = cloud.points[cloud.samples[1]]
        gap = model.bound(sample, box)
        crowd = [model.distance(p, cloud.points[0]) for p in cloud.points[:4000]]
        expect(cloud.flags == 0 and cloud.iterations[1].buckets == [1], "c4: second iteration")
        expect(gap >> 16 & 1 and max(crowd) <= gap < max(crowd) + 65536, "c4: bound margin")
    elif name == "edges":
        wanted = [model.COUNT_CLAMPED, 0, model.EARLY_STOP, model.EARLY_STOP, model.COUNT_CLAMPED,
                  0, 0, 0, model.COUNT_MISMATCH | model.COUNT_CLAMPED, model.ORDER_ERROR, 0,
                  model.EMPTY_CLOUD | model.SEED_RANGE, model.BOX_ERROR, 0]
        expect([c.flags for c in clouds] == wanted, "edges: flags")
        expect(clouds[0].iterations[0].winner[0] == model.DIST_MAX, "edges: no saturation")
        expect(clouds[1].iterations[0].winner == (90000, 0), "edges: no tie")
    elif name in BACKPRESSURE_CLOUDS:
        cloud = clouds[0]
        expect(len(clouds) == 1 and cloud.flags == 0, f"{name}: flags")
        expect((len(cloud.points), len(cloud.samples)) == BACKPRESSURE_CLOUDS[name], f"{name}: samples")
    elif name.startswith("random"):
        for cloud in clouds:
            expect(not cloud.flags & ~(model.COUNT_CLAMPED | model.EARLY_STOP), f"{name}: flags")


# ----------------------------------------------------------------------------
# Notes for the README
# ----------------------------------------------------------------------------

def index_ranges(indexes):
    ranges = []
    for index in indexes:
        if ranges and ranges[-1][1] == index - 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in ranges)


def full_iterations(cloud):
    return [k + 1 for k, i in enumerate(cloud.iterations) if i.dispatched == i.occupied == 256]


def sparse_summary(cloud, limit=4):
    iterations = cloud.iterations
    start = len(iterations)
    while start > 0 and iterations[start - 1].dispatched <= limit:
        start -= 1
    untouched = sum(i.untouched_winner for i in iterations)
    return start + 1, limit, iterations[0].occupied, untouched, len(iterations)


def rst_table(caption, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * w for w in widths)

    def line(cells):
        return ("   " + "  ".join(c.ljust(w) for c, w in zip(cells, widths))).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def write_readme(results):
    lines = [
        ".. " + "=" * 76,
        ".. README.rst",
        ".. Generated test cases of the sampler",
        ".. " + "=" * 76,
        "",
        "===================",
        "Sampler Test Cases",
        "===================",
        "",
        "1 Files",
        "=======",
        "",
        "Each case is a pair of files. ``NAME.in.hex`` holds the words of the input",
        "stream in the order they are sent, and ``NAME.out.hex`` holds the words that",
        "the output stream must carry, in order. The first line of each file is the",
        "number of words that follow, as 16 hex digits, and every further line is one",
        "64-bit word as 16 hex digits, so ``$readmemh`` reads the files directly.",
        "",
        "The files are written by ``gen_cases.py``, which builds the input streams",
        "from fixed random seeds and runs the reference model (``model/fps_model.py``)",
        "on them for the expected output. This README is written by the same run.",
        "The files must not be edited by hand. They are rebuilt with",
        "``python3 tests/cases/gen_cases.py``.",
        "",
        "2 Cases",
        "=======",
        "",
        "The cases are listed in the following table with their word counts.",
        "",
    ]

    rows = []
    for name, words_in, words_out, description, _ in results:
        rows.append((f"``{name}``", str(words_in), str(words_out), description))
    lines += long_table("Cases", ("Case", "In", "Out", "Content"), rows)

    lines += [
        "Unless a case is about the reset configuration, every cloud is preceded by",
        "its ORIGIN, PITCH and RUN packets. The testbench sends the words of",
        "``c1_config_after_end`` back to back, without waiting for a STATUS packet.",
        "The clouds of the output back-pressure cases (``o1`` to ``o3``) lie on the",
        "reset grid and are preceded by a RUN packet alone. The testbench holds",
        "``out_ready`` low on them as its ``backpressure`` run describes.",
        "",
        "3 Full iterations",
        "=================",
        "",
        "Sample 0 of a cloud is the seed, and sample k is the winner of iteration k.",
        "In the cases below one point lies outside its box, so pruning is off and every",
        "iteration dispatches all 256 buckets. The time from sample k-1 to sample k is",
        "then one full iteration (``full_iteration_cycles``) for each sample index k",
        "in the following table.",
        "",
    ]

    rows = []
    for name, _, _, _, clouds in results:
        if name in ("workload", "r3_small_buckets", "c3_small_first"):
            cloud = clouds[0]
            rows.append((f"``{name}``", str(len(cloud.samples)), index_ranges(full_iterations(cloud))))
    lines += rst_table("Samples after full iterations", ("Case", "Samples", "Sample indexes k"), rows)

    clouds = next(r[4] for r in results if r[0] == "r4_sparse")
    start, limit, occupied, untouched, total = sparse_summary(clouds[0])
    lines += [
        "4 Sparse iterations",
        "===================",
        "",
        f"The points of ``r4_sparse`` occupy {occupied} buckets. From sample {start} on, no",
        f"iteration dispatches more than {limit} buckets, and {untouched} of the {total}",
        "iterations take their winner from a bucket that was not dispatched.",
        "",
        "5 Bad inputs",
        "============",
        "",
        "The folders below hold bad inputs of the project's own checks, each with a",
        "README that lists them. They are written by hand, not by this script.",
        "",
        "- ``bench/``: broken memory models and plusargs that the testbench's lane,",
        "  BIST and STATUS checks must fail on,",
        "- ``checks/``: inputs of the timing and physical checks,",
        "- ``ir_scale/``: a generator of a bad voltage file for the IR scale check,",
        "- ``power/``: inputs of the IR sweep,",
        "- ``scan/``: scripts that break a scan chain or a reset for the scan and",
        "  four-state checks.",
        "",
    ]

    (CASES_DIR / "README.rst").write_text("\n".join(lines))


def long_table(caption, header, rows, width=60):
    """A table whose last column is wrapped to the given width."""
    wrapped = []
    for row in rows:
        words = row[-1].split()
        cells = []
        current = ""
        for word in words:
            if current and len(current) + 1 + len(word) > width:
                cells.append(current)
                current = word
            else:
                current = f"{current} {word}".strip()
        cells.append(current)
        wrapped.append([list(row[:-1]) + [cells[0]]] + [[""] * (len(row) - 1) + [c] for c in cells[1:]])

    flat = [line for group in wrapped for line in group]
    columns = list(zip(header, *flat))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * w for w in widths)

    def line(cells):
        return ("   " + "  ".join(c.ljust(w) for c, w in zip(cells, widths))).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    lines += [line(cells) for cells in flat]
    lines += [rule, ""]
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    results = []
    for name, seed, build, description in CASES:
        stream = build(random.Random(seed))
        sampler = model.Sampler(trace=True)
        for word in stream.words:
            sampler.feed(word)
        check(name, sampler.clouds)

        model.write_hex(CASES_DIR / f"{name}.in.hex", stream.words)
        model.write_hex(CASES_DIR / f"{name}.out.hex", sampler.output)
        results.append((name, len(stream.words), len(sampler.output), description, sampler.clouds))

        print(f"{name}")
        for index, cloud in enumerate(sampler.clouds):
            print(f"  cloud {index:2d}  {model.describe(cloud)}")

    write_readme(results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
