#!/usr/bin/env python3
"""Writes the top and tile test cases under tests/cases from fixed seeds."""

import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hsr_model as model
import throughput

SUB = 16
TILE_SPAN = 32 * SUB
FULL_RANGE = 1 << 24
LANES = 4


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


def saturate(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


# Triangle setup

def setup_edges(vertices, origin=(0, 0)):
    """Edges on the sample lattice for vertices in 1/16 pixel, or None if degenerate or too long."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return None
    ox, oy = origin
    edges = []
    for (px, py), (qx, qy) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = py - qy
        b = qx - px
        c = px * qy - qx * py
        if area < 0:
            a, b, c = -a, -b, -c
        c += a * ox + b * oy

        # top-left fill rule
        if not (a > 0 or (a == 0 and b > 0)):
            c -= 1

        if not (model.fits(a, 17) and model.fits(b, 17)):
            return None
        edges.append((a, b, saturate((c + 4 * a + 4 * b) // 8, 24)))
    return edges


def exact_covers(vertices, origin, i, j):
    """Coverage of lattice point (i, j) in 1/16-pixel arithmetic, without saturation."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    x = origin[0] + 8 * i + 4
    y = origin[1] + 8 * j + 4
    for (px, py), (qx, qy) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = py - qy
        b = qx - px
        value = a * x + b * y + px * qy - qx * py
        if area < 0:
            a, b, value = -a, -b, -value
        if value < 0 or (value == 0 and not (a > 0 or (a == 0 and b > 0))):
            return False
    return True


def plane_from_slopes(dx, dy, origin_value):
    """Plane fields for V = dx*x + dy*y + origin_value, V in 1/64 of a depth step."""
    for shift in range(8):
        a = round(dx / (1 << shift))
        b = round(dy / (1 << shift))
        if model.fits(a, 22) and model.fits(b, 22):
            break
    else:
        a = saturate(a, 22)
        b = saturate(b, 22)
    return a, b, saturate(round(origin_value), 35), shift


def setup_plane(vertices, depths, origin=(0, 0)):
    (x0, y0), (x1, y1), (x2, y2) = [(x - origin[0], y - origin[1]) for x, y in vertices]
    v0, v1, v2 = [64.0 * d for d in depths]
    det = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    dx = ((v1 - v0) * (y2 - y0) - (v2 - v0) * (y1 - y0)) / det
    dy = ((v2 - v0) * (x1 - x0) - (v1 - v0) * (x2 - x0)) / det
    return plane_from_slopes(dx, dy, v0 - dx * x0 - dy * y0)


def make_record(vertices, depths=None, plane=None, origin=(0, 0)):
    edges = setup_edges(vertices, origin)
    if edges is None:
        return None
    if plane is None:
        plane = setup_plane(vertices, depths, origin)
    return model.encode_record(edges, *plane)


def plane_fields(raw):
    record = model.Record(raw)
    return record.plane_a, record.plane_b, record.plane_c, record.shift


def to_sub(point):
    return (int(round(point[0] * SUB)), int(round(point[1] * SUB)))


# Random triangles

SIZE_RANGES = {
    "tiny": (0.3, 3.0),
    "small": (3.0, 10.0),
    "medium": (10.0, 32.0),
    "large": (32.0, 400.0),
}


def random_vertices(rng, kind, center=None):
    if center is None:
        center = (rng.uniform(-4, 36), rng.uniform(-4, 36))
    cx, cy = center
    if kind == "sliver":
        length = rng.uniform(15, 300)
        width = rng.uniform(0.05, 1.2)
        angle = rng.uniform(0, 2 * math.pi)
        ux, uy = math.cos(angle), math.sin(angle)
        t = rng.uniform(-length / 2, length / 2)
        points = [(cx - ux * length / 2, cy - uy * length / 2),
                  (cx + ux * length / 2, cy + uy * length / 2),
                  (cx + ux * t - uy * width, cy + uy * t + ux * width)]
    else:
        if kind == "off":
            size = rng.uniform(2, 40)
            angle = rng.uniform(0, 2 * math.pi)
            distance = 23 + size + rng.uniform(1, 60)
            cx = 16 + distance * math.cos(angle)
            cy = 16 + distance * math.sin(angle)
        else:
            size = rng.uniform(*SIZE_RANGES[kind])
        points = [(cx + rng.uniform(-size, size), cy + rng.uniform(-size, size)) for _ in range(3)]
    return [to_sub(p) for p in points]


def random_depths(rng, low, high, style="flat"):
    if style == "clamp":
        return [rng.uniform(-0.7, 1.7) * FULL_RANGE for _ in range(3)]
    if style == "steep":
        return [rng.choice([-2.0, 0.0, 0.5, 1.0, 3.0]) * FULL_RANGE for _ in range(3)]
    base = rng.uniform(low, high) * FULL_RANGE
    spread = (high - low) * 0.2 * FULL_RANGE
    return [base + rng.uniform(-spread, spread) for _ in range(3)]


KIND_WEIGHTS = [("tiny", 4), ("small", 4), ("medium", 3), ("large", 2), ("sliver", 2), ("off", 1)]


def random_record(rng, low=0.05, high=0.95, kinds=KIND_WEIGHTS, center=None, style="flat"):
    names = [k for k, _ in kinds]
    weights = [w for _, w in kinds]
    while True:
        kind = rng.choices(names, weights)[0]
        vertices = random_vertices(rng, kind, center)
        raw = make_record(vertices, random_depths(rng, low, high, style))
        if raw is not None:
            return raw


def covering_vertices(rng, low_radius=80, high_radius=1200):
    """A triangle that covers the whole screen tile."""
    while True:
        cx = 16 + rng.uniform(-20, 20)
        cy = 16 + rng.uniform(-20, 20)
        radius = rng.uniform(low_radius, high_radius)
        phase = rng.uniform(0, 2 * math.pi)
        points = []
        for k in range(3):
            angle = phase + 2 * math.pi * k / 3 + rng.uniform(-0.3, 0.3)
            points.append(to_sub((cx + radius * math.cos(angle), cy + radius * math.sin(angle))))
        edges = setup_edges(points)
        if edges is None:
            continue
        record = model.Record(model.encode_record(edges, 0, 0, 0, 0))
        if all(record.covers(i, j) for i, j in ((0, 0), (63, 0), (0, 63), (63, 63))):
            return points


def flat_plane(rng, level, slope_limit):
    """Plane around depth level with per-pixel slopes up to slope_limit depth steps."""
    gx = rng.uniform(-slope_limit, slope_limit)
    gy = rng.uniform(-slope_limit, slope_limit)
    dx = 64.0 * gx / SUB
    dy = 64.0 * gy / SUB
    return plane_from_slopes(dx, dy, 64.0 * (level - 16 * gx - 16 * gy))


def constant_plane(depth):
    return (0, 0, 64 * depth, 0)


# Depth images

def pack_samples(samples):
    words = []
    for mt in range(model.MICRO_TILES):
        for w in range(model.WORDS):
            word = 0
            for k in range(4):
                tag, depth = samples[mt][4 * w + k]
                word |= ((tag << 24) | depth) << (32 * k)
            words.append(word)
    return words


def random_image(rng, low=0.0, high=1.0, tags="random"):
    samples = []
    for mt in range(model.MICRO_TILES):
        row = []
        for n in range(model.SAMPLES):
            depth = int(rng.uniform(low, high) * model.DEPTH_MAX)
            if tags == "random":
                tag = rng.randrange(256)
            elif tags == "low":
                tag = rng.randrange(255)
            else:
                tag = tags
            row.append((tag, depth))
        samples.append(row)
    return pack_samples(samples)


def retag(words, rng):
    result = []
    for word in words:
        for k in range(4):
            word &= ~(0xFF << (32 * k + 24))
            word |= rng.randrange(256) << (32 * k + 24)
        result.append(word)
    return result


# Case assembly

class TopCase:
    def __init__(self, name, noise_seed=None):
        self.name = name
        self.stream = []
        self.load_words = []
        self.clears = []
        self.noise = random.Random(noise_seed) if noise_seed is not None else None
        self.steady_tests = 0

    def screen_tile(self, records, load=0, same=0, clear=model.CLEAR_RESET, image=None, close="last"):
        require(0 < len(records) <= 255, "%s: screen tile of %d records" % (self.name, len(records)))
        require(close != "tag" or len(records) == 255, "%s: tag close needs 255 records" % self.name)
        for index, raw in enumerate(records):
            last = 1 if close == "last" and index == len(records) - 1 else 0
            if index == 0:
                self.stream.append((raw, last, load, same))
            elif self.noise is not None:
                self.stream.append((raw, last, self.noise.randrange(2), self.noise.randrange(2)))
            else:
                self.stream.append((raw, last, 0, 0))
        if load:
            require(image is not None and len(image) == model.STORE_WORDS, "%s: load needs an image" % self.name)
            self.load_words.extend(image)
        self.clears.append(clear)
        return len(self.clears) - 1


def unreached(raws, mt_list=range(model.MICRO_TILES)):
    """Micro-tiles that no record of the screen tile reaches by its edges."""
    records = [model.Record(raw) for raw in raws]
    result = []
    for mt in mt_list:
        if all(min(model.corner_bounds(r, mt)[0]) < 0 for r in records):
            result.append(mt)
    return result


def run_single(records, load, image, clear):
    stream = [(raw, 1 if k == len(records) - 1 else 0, load if k == 0 else 0, 0)
              for k, raw in enumerate(records)]
    return model.run_top(stream, image if load else [], [clear])[0]


# Top cases

def workload_image(rng):
    samples = []
    for mt in range(model.MICRO_TILES):
        row = [(rng.randrange(255), rng.randint(0xE80000, model.DEPTH_MAX)) for _ in range(model.SAMPLES)]
        near, far = rng.sample(range(model.SAMPLES), 2)
        row[near] = (row[near][0], 0)
        row[far] = (row[far][0], model.DEPTH_MAX)
        samples.append(row)
    return pack_samples(samples)


def descending_records(rng, count, vertices_for):
    records = []
    for k in range(count):
        plane = flat_plane(rng, 0xE00000 - k * 0x30000, 1024)
        records.append(make_record(vertices_for(rng), plane=plane))
    return records


def case_workload():
    rng = random.Random(1001)
    case = TopCase("workload")
    for _ in range(6):
        records = descending_records(rng, 64, covering_vertices)
        case.screen_tile(records, load=1, image=workload_image(rng))
    case.steady_tests = 64 * 64 * 32
    return case


def check_all_ambiguous(case, tiles, per_tile):
    for index, tile in enumerate(tiles):
        require(tile.verdicts[model.ACCEPT] == 0,
                "%s: screen tile %d has %d accepted pairs" % (case.name, index, tile.verdicts[model.ACCEPT]))
        require(tile.verdicts[model.AMBIGUOUS] == per_tile,
                "%s: screen tile %d has %d ambiguous pairs, expected %d"
                % (case.name, index, tile.verdicts[model.AMBIGUOUS], per_tile))
        require(tile.tests == case.steady_tests,
                "%s: screen tile %d makes %d tests" % (case.name, index, tile.tests))


def half_vertices(rng, left):
    top = rng.uniform(-600, -40)
    bottom = rng.uniform(72, 600)
    reach = rng.uniform(120, 900)
    middle = rng.uniform(-20, 52)
    edge = 16.0
    far = edge - reach if left else edge + reach
    return [to_sub((edge, top)), to_sub((edge, bottom)), to_sub((far, middle))]


def case_split():
    rng = random.Random(1002)
    case = TopCase("split")
    for _ in range(3):
        left = descending_records(rng, 64, lambda r: half_vertices(r, True))
        right = descending_records(rng, 64, lambda r: half_vertices(r, False))
        case.screen_tile(left + right, load=1, image=workload_image(rng))
    case.steady_tests = 128 * 32 * 32
    return case


def full_screen_quad(tile_x, tile_y, depth_plane_of):
    """Two triangles of a 1080x2400 quad that share its diagonal, seen from one screen tile."""
    width, height = 1080 * SUB, 2400 * SUB
    origin = (tile_x * TILE_SPAN, tile_y * TILE_SPAN)
    first = [(0, 0), (width, 0), (width, height)]
    second = [(0, 0), (width, height), (0, height)]
    records = []
    for vertices in (first, second):
        edges = setup_edges(vertices, origin)
        require(edges is not None, "quad edges out of range")
        records.append(model.encode_record(edges, *depth_plane_of(origin)))

    # every sample on the display is covered exactly once
    screen_pixels_x = min(32, 1080 - 32 * tile_x)
    for mt in range(model.MICRO_TILES):
        for i, j in model.SAMPLE_POINTS[mt]:
            count = sum(model.Record(raw).covers(i, j) for raw in records)
            inside = i // 2 < screen_pixels_x and tile_y * 32 + j // 2 < 2400
            require(count == (1 if inside else 0), "quad covers sample (%d, %d) %d times" % (i, j, count))
            for vertices, raw in zip((first, second), records):
                require(exact_covers(vertices, origin, i, j) == model.Record(raw).covers(i, j),
                        "saturated edge changes coverage at (%d, %d)" % (i, j))
    return records


def quad_plane(origin):
    # depth 0.3 at the display origin, rising to 0.6 at the far corner
    dx = 64.0 * 0.1 * FULL_RANGE / (1080 * SUB)
    dy = 64.0 * 0.2 * FULL_RANGE / (2400 * SUB)
    return plane_from_slopes(dx, dy, 64.0 * 0.3 * FULL_RANGE + dx * origin[0] + dy * origin[1])


def r7_records(side):
    """A partial record that leaves out one lattice column and row, then a farther one."""
    if side == "far":
        partial = [to_sub((31.5, 31.5)), to_sub((31.5, -300)), to_sub((-300, 31.5))]
        left_out, inside = (63, 63), (62, 62)
    else:
        partial = [to_sub((0.5, 0.5)), to_sub((0.5, 330)), to_sub((330, 0.5))]
        left_out, inside = (0, 0), (1, 1)
    whole = [to_sub((-200, -200)), to_sub((400, -200)), to_sub((-200, 400))]
    records = [make_record(partial, plane=constant_plane(0x300000)),
               make_record(whole, plane=constant_plane(0x500000))]
    first = model.Record(records[0])
    require(not first.covers(*left_out) and first.covers(*inside), "R7 partial edge misplaced")
    return records


def r7_check(tile, side):
    edge = 63 if side == "far" else 0
    for mt in (0, 7, 56, 63):
        for n, (i, j) in enumerate(model.SAMPLE_POINTS[mt]):
            tag = (tile.words[8 * mt + n // 4] >> (32 * (n % 4) + 24)) & 0xFF
            expected = 1 if edge in (i, j) else 0
            require(tag == expected, "mix: R7 sample (%d, %d) has tag %d" % (i, j, tag))


def tie_records(rng, earlier):
    """An exact copy of an earlier record, and its plane on other edges."""
    copy = earlier
    while True:
        vertices = random_vertices(rng, "medium")
        other = make_record(vertices, plane=plane_fields(earlier))
        if other is not None:
            return [copy, other]


def steep_records(rng):
    records = []
    for shift in range(1, 8):
        scale = (1 << 21) * (1 << shift) * 0.75
        while True:
            vertices = random_vertices(rng, rng.choice(["medium", "large", "sliver"]))
            angle = rng.uniform(0, 2 * math.pi)
            dx = scale * math.cos(angle)
            dy = scale * math.sin(angle)
            plane = plane_from_slopes(dx, dy, 64.0 * 0.5 * FULL_RANGE - 256 * (dx + dy))
            raw = make_record(vertices, plane=plane)
            if raw is not None and model.Record(raw).shift == shift:
                records.append(raw)
                break
    while True:
        raw = make_record(random_vertices(rng, "large"), plane=plane_from_slopes(2.0 ** 30, -2.0 ** 30, 0))
        if raw is not None:
            records.append(raw)
            return records


def case_mix():
    rng = random.Random(1003)
    case = TopCase("mix", noise_seed=2003)
    notes = {}

    # random triangles of every size on a cleared screen tile
    diagonal_up = make_record([(0, 0), (TILE_SPAN, TILE_SPAN), (TILE_SPAN, 0)], plane=flat_plane(rng, 0x700000, 2000))
    diagonal_down = make_record([(0, 0), (0, TILE_SPAN), (TILE_SPAN, TILE_SPAN)], plane=flat_plane(rng, 0x700000, 2000))
    for mt in range(model.MICRO_TILES):
        for i, j in model.SAMPLE_POINTS[mt]:
            count = model.Record(diagonal_up).covers(i, j) + model.Record(diagonal_down).covers(i, j)
            require(count == 1, "shared diagonal covers (%d, %d) %d times" % (i, j, count))
    records = [diagonal_up, diagonal_down]
    records += [random_record(rng) for _ in range(8)]
    records += [random_record(rng, kinds=[(kind, 1)]) for kind in ("sliver", "sliver", "off", "off", "tiny", "large")]
    records += steep_records(rng)
    records += [random_record(rng, style="clamp", kinds=[("large", 1), ("medium", 1)]) for _ in range(3)]
    records += [random_record(rng) for _ in range(6)]
    records += tie_records(rng, records[5]) + tie_records(rng, records[9])
    records += [random_record(rng) for _ in range(6)]
    notes["random"] = case.screen_tile(records)

    # full-screen quad on loaded images, one on the display corner
    image = random_image(rng, 0.3, 1.0, tags="low")
    notes["quad corner"] = case.screen_tile(full_screen_quad(33, 74, quad_plane), load=1, image=image)
    image = random_image(rng, 0.2, 1.0, tags="random")
    records = full_screen_quad(18, 40, quad_plane) + [random_record(rng) for _ in range(2)]
    notes["quad diagonal"] = case.screen_tile(records, load=1, image=image)

    # column 7 and row 7, then column 0 and row 0
    notes["R7 far"] = case.screen_tile(r7_records("far"), clear=0x20E00000)
    notes["R7 near"] = case.screen_tile(r7_records("near"), clear=0x20E00000)

    # one record rejected everywhere, one reaching a single micro-tile
    whole = make_record([to_sub((-200, -200)), to_sub((400, -200)), to_sub((-200, 400))],
                        plane=constant_plane(0x800000))
    notes["rejected"] = case.screen_tile([whole], clear=0xFF400000)
    single = make_record([to_sub((12.3, 12.3)), to_sub((15.6, 12.3)), to_sub((12.3, 15.6))],
                         depths=[0x400000, 0x420000, 0x410000])
    notes["single"] = case.screen_tile([single], clear=0xC3A00000)

    # cleared screen tile with unreached micro-tiles after one that drew everywhere
    covering = [make_record(covering_vertices(rng, 40, 300), depths=random_depths(rng, 0.1, 0.9))
                for _ in range(4)]
    notes["drew"] = case.screen_tile(covering + [random_record(rng) for _ in range(4)])
    covering = [make_record(covering_vertices(rng, 40, 300), depths=random_depths(rng, 0.1, 0.9))
                for _ in range(4)]
    case.screen_tile(covering + [random_record(rng) for _ in range(4)], load=1,
                     image=random_image(rng, 0.5, 1.0, tags="low"))
    corner = [random_record(rng, 0.02, 0.3, kinds=[("tiny", 1), ("small", 1)], center=(5, 6)) for _ in range(3)]
    notes["unreached"] = case.screen_tile(corner, clear=0x7E345678)

    # load, clear, load back to back with one clear value
    for load in (1, 0, 1):
        records = [random_record(rng, 0.02, 0.5) for _ in range(15)]
        image = random_image(rng, 0.0, 1.0, tags="random") if load else None
        case.screen_tile(records, load=load, image=image, clear=0x7E345678)

    # 255 records closed by tag 254
    kinds = [("tiny", 4), ("small", 3), ("sliver", 1), ("off", 1)]
    notes["tag close"] = case.screen_tile([random_record(rng, kinds=kinds) for _ in range(255)],
                                          clear=0xFF800000, close="tag")

    # 270 primitives sent as two passes
    first_pass = [random_record(rng) for _ in range(150)]
    first_image = random_image(rng, 0.4, 1.0, tags="random")
    case.screen_tile(first_pass, load=1, image=first_image, clear=0xFF800000)
    stored = run_single(first_pass, 1, first_image, 0xFF800000)
    second_pass = [random_record(rng) for _ in range(120)]
    notes["second pass"] = case.screen_tile(second_pass, load=1, same=1, image=retag(stored.words, rng),
                                            clear=0xFF800000)
    case.notes = notes
    return case


def count_ties(tile):
    """Covered samples whose new depth equals the depth an earlier record wrote."""
    tags = [[tile.clear >> 24] * model.SAMPLES for _ in range(model.MICRO_TILES)]
    depths = [[tile.clear & model.DEPTH_MAX] * model.SAMPLES for _ in range(model.MICRO_TILES)]
    ties = 0
    for tag, raw in enumerate(tile.records):
        record = model.Record(raw)
        for mt in range(model.MICRO_TILES):
            for n, (i, j) in enumerate(model.SAMPLE_POINTS[mt]):
                if record.covers(i, j):
                    z = record.depth(i, j)
                    if z == depths[mt][n] and tags[mt][n] != tile.clear >> 24:
                        ties += 1
                    elif z < depths[mt][n]:
                        tags[mt][n] = tag
                        depths[mt][n] = z
    return ties


def check_mix(case, tiles):
    notes = case.notes
    first = [model.Record(raw) for raw in tiles[notes["random"]].records]
    require(any(r.shift == 7 for r in first) and any(0 < r.shift < 7 for r in first),
            "mix: plane shifts missing")
    clamps = set()
    for record in first:
        for mt in range(model.MICRO_TILES):
            for i, j in model.SAMPLE_POINTS[mt]:
                if record.covers(i, j):
                    value = record.value(i, j)
                    if value < -32:
                        clamps.add("low")
                    if value >= 64 * model.DEPTH_MAX + 32:
                        clamps.add("high")
    require(clamps == {"low", "high"}, "mix: clamps missing, got %r" % clamps)
    require(count_ties(tiles[notes["random"]]) > 0, "mix: no exact tie with an earlier record")
    require(tiles[notes["rejected"]].pairs == 0, "mix: the rejected record has pairs")
    require(tiles[notes["single"]].pairs == 1, "mix: the single record has %d pairs" % tiles[notes["single"]].pairs)
    require(len(unreached(tiles[notes["quad corner"]].records)) == 16, "mix: quad corner reaches columns 6 and 7")
    drew = tiles[notes["drew"]]
    gap = unreached(tiles[notes["unreached"]].records)
    require(len(gap) > 32, "mix: cleared screen tile reaches too much")
    for mt in gap:
        tags = [(drew.words[8 * mt + w] >> (32 * k + 24)) & 0xFF for w in range(8) for k in range(4)]
        require(all(t != 255 for t in tags), "mix: micro-tile %d was not drawn before" % mt)
    require(len(tiles[notes["tag close"]].records) == 255, "mix: tag 254 did not close")
    require(tiles[notes["second pass"]].same == 1, "mix: second pass lost prim_same")
    r7_check(tiles[notes["R7 far"]], "far")
    r7_check(tiles[notes["R7 near"]], "near")
    require((notes["unreached"] - notes["drew"]) % 2 == 0, "mix: unreached screen tile uses another buffer")


def case_small(name, seed, loads, clears, count, kinds=KIND_WEIGHTS):
    rng = random.Random(seed)
    case = TopCase(name)
    for load, clear in zip(loads, clears):
        records = [random_record(rng, kinds=kinds) for _ in range(count)]
        image = random_image(rng, 0.2, 1.0, tags="random") if load else None
        case.screen_tile(records, load=load, image=image, clear=clear)
    return case


def case_apb():
    rng = random.Random(1007)
    case = TopCase("apb")
    large = [random_record(rng, 0.6, 0.8, kinds=[("large", 1)], center=(rng.uniform(0, 8), rng.uniform(8, 24)))
             for _ in range(3)]
    partial = [random_record(rng, 0.1, 0.5, kinds=[("small", 2), ("medium", 3), ("sliver", 1)],
                             center=(rng.uniform(0, 20), rng.uniform(0, 32))) for _ in range(21)]
    case.screen_tile(partial[:6] + large + partial[6:])
    partial = [random_record(rng, 0.1, 0.9, kinds=[("small", 2), ("medium", 1)],
                             center=(rng.uniform(0, 20), rng.uniform(0, 20))) for _ in range(10)]
    case.screen_tile(partial, clear=0x5AC0FFEE)
    return case


def running_bounds(records, mt, bounds):
    """Bounds of micro-tile mt after the records, from its load or clear bounds."""
    zmin, zmax = bounds
    for raw in records:
        _, zmin, zmax, _ = model.classify(model.Record(raw), mt, zmin, zmax)
    return zmin, zmax


def threshold_record(rng, records, bounds, edges, full):
    """A record whose zlo or zhi lands on or next to a bound of one micro-tile it reaches.

    Returns the record and its verdict on that micro-tile, or None when the plane
    cannot be placed without clamping there."""
    probe = model.Record(model.encode_record(edges, 0, 0, 0, 0))
    reached = [mt for mt in range(model.MICRO_TILES) if min(model.corner_bounds(probe, mt)[0]) >= 0]
    covered = [mt for mt in reached if min(model.corner_bounds(probe, mt)[1]) >= 0]
    if not reached or (full and not covered):
        return None
    mt = rng.choice(covered if full else reached)
    zmin, zmax = running_bounds(records, mt, bounds[mt])
    shift = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7])
    if rng.random() < 0.25:
        a, b = 0, 0
    else:
        limit = rng.choice([4, 300, 4000])
        a, b = rng.randint(-limit, limit), rng.randint(-limit, limit)
    if full and rng.random() < 0.5:
        target, low_side = zmin - rng.choice([0, 1]), False
    else:
        target, low_side = zmax - rng.choice([0, 1]), True
    plane = (a, b, 64 * target, shift)
    _, _, zlo, zhi = model.corner_bounds(model.Record(model.encode_record(edges, *plane)), mt)
    offset = target - (zlo if low_side else zhi)
    plane = (a, b, 64 * (target + offset), shift)
    if not model.fits(plane[2], 35) or not 0 < target < model.DEPTH_MAX:
        return None
    raw = model.encode_record(edges, *plane)
    _, _, zlo, zhi = model.corner_bounds(model.Record(raw), mt)
    if (zlo if low_side else zhi) != target:
        return None
    verdict, _, _, _ = model.classify(model.Record(raw), mt, zmin, zmax)
    return raw, verdict


def case_bounds():
    rng = random.Random(1008)
    case = TopCase("bounds")
    verdicts = {}
    starts = [("clear", 0x30800000), ("load", 0x30800000), ("clear", 0x31F80000)]
    for start, clear in starts:
        image = random_image(rng, 0.45, 0.6, tags="random") if start == "load" else None
        if image:
            words = image
            bounds = []
            for mt in range(model.MICRO_TILES):
                depths = [(words[8 * mt + w] >> (32 * k)) & model.DEPTH_MAX for w in range(8) for k in range(4)]
                bounds.append((min(depths), max(depths)))
        else:
            bounds = [(clear & model.DEPTH_MAX,) * 2] * model.MICRO_TILES
        records = []
        while len(records) < 40:
            full = rng.random() < 0.6
            if full:
                vertices = covering_vertices(rng, 40, 300)
            else:
                vertices = random_vertices(rng, rng.choice(["medium", "large", "sliver"]))
            edges = setup_edges(vertices)
            if edges is None:
                continue
            placed = threshold_record(rng, records, bounds, edges, full)
            if placed is None:
                continue
            records.append(placed[0])
            verdicts[placed[1]] = verdicts.get(placed[1], 0) + 1
        case.screen_tile(records, load=int(start == "load"), image=image, clear=clear)
    require(min(verdicts.get(v, 0) for v in (model.REJECT, model.AMBIGUOUS, model.ACCEPT)) >= 10,
            "bounds: verdicts on the placed micro-tiles unbalanced %r" % verdicts)
    return case


def clear_samples(tile, rows):
    tag = tile.clear >> 24
    count = 0
    for mt in range(8 * rows[0], 8 * rows[-1] + 8):
        for w in range(8):
            for k in range(4):
                count += (tile.words[8 * mt + w] >> (32 * k + 24)) & 0xFF == tag
    return count


def check_apb(case, tiles):
    require(tiles[0].verdicts[model.ACCEPT] > 0, "apb: no accepted pair before the CLEAR change")
    require(clear_samples(tiles[0], range(3, 8)) > 0, "apb: the old clear value is not seen after row 3")
    require(clear_samples(tiles[1], range(8)) > 0, "apb: the new clear value is not seen")


# Tile cases

class TileCase:
    def __init__(self, name, column, seed):
        self.name = name
        self.column = column
        self.rng = random.Random(seed)
        self.entries = []
        self.store = None

    def pair(self, raw, tag, row, buffer, accept=0):
        self.entries.append(model.TileEntry(raw, tag, row, buffer, accept, 0))

    def end(self):
        self.entries.append(model.TileEntry(0, end=1))

    def random_store(self):
        rng = self.rng
        words = []
        for _ in range(2):
            samples = []
            for mt in range(model.MICRO_TILES):
                row = []
                for n in range(model.SAMPLES):
                    if rng.random() < 0.7:
                        depth = rng.randint(0xC00000, model.DEPTH_MAX)
                    else:
                        depth = rng.randint(0, model.DEPTH_MAX)
                    row.append((rng.randrange(256), depth))
                samples.append(row)
            words.extend(pack_samples(samples))
        self.store = words

    def micro_tile(self, row):
        return 8 * row + self.column

    def center(self, row):
        return (4 * self.column + 2, 4 * row + 2)


def full_cover(raw, mt):
    return min(model.corner_bounds(model.Record(raw), mt)[1]) >= 0


def wide_edges(rng):
    """Three edges that hold every sample of the screen tile."""
    edges = []
    for _ in range(3):
        a = rng.randint(-900, 900)
        b = rng.randint(-900, 900)
        edges.append((a, b, 63 * (abs(a) + abs(b)) + rng.randint(0, 5000)))
    return edges


def single_word_edges(rng, mt, w):
    """Edges whose word mask is exactly word w of micro-tile mt."""
    i0 = 8 * (mt % 8) + 4 * (w % 2)
    j0 = 8 * (mt // 8) + 2 * (w // 2)
    if w == 7:
        a, b, c = 1, 1, 4
    elif w == 6:
        a, b, c = 4, 1, 13
    elif w % 2 == 1:
        a, b, c = 1, 4, 7
    else:
        # interior words cannot be covered in full without reaching a neighbour
        a, b, c = 1, 2, 3
    k0 = rng.randint(1, 400)
    k1 = rng.randint(1, 400)
    m = rng.randint(1, 300)
    return [(k0, 0, -k0 * i0 + rng.randrange(k0)),
            (0, k1, -k1 * j0 + rng.randrange(k1)),
            (-m * a, -m * b, m * (a * i0 + b * j0 + c) + rng.randrange(m))]


def from_word_edges(rng, mt, w):
    """Edges whose word mask starts at word w of micro-tile mt."""
    i0 = 8 * (mt % 8) + 4 * (w % 2)
    j0 = 8 * (mt // 8) + 2 * (w // 2)
    k1 = rng.randint(1, 400)
    edges = [(0, k1, -k1 * j0 + rng.randrange(k1))]
    if w % 2:
        k0 = rng.randint(1, 400)
        edges.append((k0, 0, -k0 * i0 + rng.randrange(k0)))
    else:
        edges.append(wide_edges(rng)[0])
    edges.append(wide_edges(rng)[0])
    return edges


def case_forward():
    tile = TileCase("forward", 2, 2001)
    rng = tile.rng
    tile.random_store()
    floor = {}
    tag = 0
    kinds = {"tie": 0, "win": 0, "lose": 0, "same word": 0}
    for group in range(60):
        buffer = rng.randrange(2)
        row = rng.randrange(8)
        mt = tile.micro_tile(row)
        level = floor.get((buffer, mt), 0xB00000)
        for _ in range(rng.randint(1, 3)):
            w = rng.randrange(8)
            level -= rng.randint(0x8000, 0x20000)
            first_plane = flat_plane(rng, level, 300)
            first = model.encode_record(single_word_edges(rng, mt, w), *first_plane)
            first_record = model.Record(first)
            require(model.word_mask(first_record, mt) == 1 << w, "forward: single-word mask wrong")
            require(any(first_record.covers(*model.SAMPLE_POINTS[mt][4 * w + k]) for k in range(4)),
                    "forward: the single word holds no covered sample")
            kind = rng.choice(sorted(kinds))
            kinds[kind] += 1
            a, b, c, e = first_plane
            if kind == "tie":
                second_plane = first_plane
            elif kind == "win":
                second_plane = (a, b, c - 64 * rng.randint(1, 3), e)
            elif kind == "lose":
                second_plane = (a, b, c + 64, e)
            else:
                second_plane = (a, b, c - 64 * rng.randint(0, 1), e)
            if kind == "same word":
                second_edges = single_word_edges(rng, mt, w)
            else:
                second_edges = from_word_edges(rng, mt, w)
            second = model.encode_record(second_edges, *second_plane)
            mask = model.word_mask(model.Record(second), mt)
            require(mask and (mask & -mask) == 1 << w, "forward: second pair does not start on word %d" % w)
            tile.pair(first, tag % 255, row, buffer)
            tile.pair(second, (tag + 1) % 255, row, buffer)
            tag += 2
        floor[(buffer, mt)] = level
        if rng.random() < 0.3:
            tile.end()
    tile.end()
    require(min(kinds.values()) >= 5, "forward: pair kinds unbalanced %r" % kinds)
    return tile


def case_backtoback():
    tile = TileCase("backtoback", 5, 2002)
    rng = tile.rng
    tile.random_store()
    tag = 0
    for buffer, row, count in ((0, 2, 40), (1, 5, 24), (0, 2, 8)):
        level = 0xB00000
        for k in range(count):
            level -= rng.randint(0x1000, 0x18000)
            plane = flat_plane(rng, level if k % 5 else level + 0x30000, 1500)
            tile.pair(model.encode_record(wide_edges(rng), *plane), tag % 255, row, buffer)
            tag += 1
    tile.end()
    return tile


def pivot_plane(rng, mt, shift, target, magnitude):
    """Plane of the given shift whose V at one sample of mt equals target exactly."""
    while True:
        i, j = model.SAMPLE_POINTS[mt][rng.randrange(model.SAMPLES)]
        a = rng.randint(-magnitude, magnitude)
        b = rng.randint(-magnitude, magnitude)
        c = target - ((a * (8 * i + 4) + b * (8 * j + 4)) << shift)
        if model.fits(a, 22) and model.fits(b, 22) and model.fits(c, 35):
            return (a, b, c, shift)


def case_roundclamp():
    tile = TileCase("roundclamp", 7, 2003)
    rng = tile.rng
    tile.random_store()
    tag = 0
    top = 64 * model.DEPTH_MAX
    half_targets = [64 * 0x400000 - 32, 64 * 0x400000 - 33, 64 * 0x400000 - 31, 64 * 0x400000 + 32,
                    -32, -33, 31, 32, top + 31, top + 32, top - 32, top - 33]
    resets = 0
    for buffer in range(2):
        for row in range(8):
            mt = tile.micro_tile(row)
            shifts = list(range(8))
            rng.shuffle(shifts)
            for shift in shifts:
                target = rng.choice(half_targets)
                magnitude = rng.choice([3, 200, 60000, (1 << 21) - 1])
                plane = pivot_plane(rng, mt, shift, target, magnitude)
                accept = rng.random() < 0.35
                if not accept:
                    reset = flat_plane(rng, 0xF00000, 200)
                    tile.pair(model.encode_record(wide_edges(rng), *reset), tag % 255, row, buffer, 1)
                    tag += 1
                    resets += 1
                tile.pair(model.encode_record(wide_edges(rng), *plane), tag % 255, row, buffer, int(accept))
                tag += 1

            # a slope across the diagonal keeps V in range only near i = j
            if row == 7:
                plane = (-(1 << 21), (1 << 21) - 1, 64 * 0x800000 + 128 * 480, 7)
                tile.pair(model.encode_record(wide_edges(rng), *plane), tag % 255, row, buffer, 1)
                tag += 1
        tile.end()
    require(resets > 20, "roundclamp: too few ambiguous tests")
    return tile


def case_accept():
    tile = TileCase("accept", 0, 2004)
    rng = tile.rng
    tile.random_store()
    tag = 0
    losing = []
    for visit in range(12):
        buffer = rng.randrange(2)
        row = rng.randrange(8)
        mt = tile.micro_tile(row)
        for _ in range(rng.randint(4, 9)):
            choice = rng.random()
            if choice < 0.4:
                raw = random_record(rng, 0.0, 1.0, kinds=[("small", 2), ("tiny", 1), ("medium", 1)],
                                    center=tile.center(row))
                tile.pair(raw, tag % 255, row, buffer)
            elif choice < 0.6:
                plane = flat_plane(rng, rng.uniform(0.0, 0.9) * FULL_RANGE, 3000)
                tile.pair(model.encode_record(wide_edges(rng), *plane), tag % 255, row, buffer)
            else:
                level = rng.choice([0.97, 0.99, rng.uniform(0.0, 0.9)]) * FULL_RANGE
                plane = flat_plane(rng, level, 3000)
                if rng.random() < 0.3:
                    plane = pivot_plane(rng, mt, rng.randrange(8), int(level) * 64, 5000)
                raw = model.encode_record(wide_edges(rng), *plane)
                require(full_cover(raw, mt), "accept: accepted pair does not cover")
                tile.pair(raw, tag % 255, row, buffer, 1)
                if level > 0.95 * FULL_RANGE:
                    losing.append(len(tile.entries) - 1)
            tag += 1
        if rng.random() < 0.4:
            tile.end()
    tile.end()

    # at least one accept must land on samples that it would lose a depth test to
    shown = 0
    for index in losing:
        before, _, _ = model.run_tile(tile.entries[:index], tile.store, tile.column)
        entry = tile.entries[index]
        mt = tile.micro_tile(entry.row)
        record = model.Record(entry.raw)
        for w in range(8):
            word = before[512 * entry.buffer + 8 * mt + w]
            for k in range(4):
                i, j = model.SAMPLE_POINTS[mt][4 * w + k]
                if record.depth(i, j) >= (word >> (32 * k)) & model.DEPTH_MAX:
                    shown += 1
    require(shown > 0, "accept: no accepted pair overwrites a nearer sample")
    return tile


def random_tile_pair(tile, rng, row, buffer, tag):
    mt = tile.micro_tile(row)
    raw = random_record(rng, 0.0, 1.0, kinds=[("tiny", 3), ("small", 3), ("medium", 2), ("large", 2),
                                               ("sliver", 2), ("off", 1)], center=tile.center(row))
    accept = int(full_cover(raw, mt) and rng.random() < 0.5)
    tile.pair(raw, tag % 255, row, buffer, accept)


def case_swaps():
    tile = TileCase("swaps", 3, 2005)
    rng = tile.rng
    tile.random_store()
    tile.end()
    tag = 0
    for hop in range(50):
        row = rng.randrange(8)
        buffer = rng.randrange(2)
        for _ in range(rng.randint(1, 3)):
            random_tile_pair(tile, rng, row, buffer, tag)
            tag += 1
        if rng.random() < 0.3:
            # same row in the other buffer
            random_tile_pair(tile, rng, row, 1 - buffer, tag)
            tag += 1
        choice = rng.random()
        if choice < 0.2:
            tile.end()
        elif choice < 0.3:
            tile.end()
            tile.end()
    tile.end()
    return tile


def case_random():
    tile = TileCase("random", 6, 2006)
    rng = tile.rng
    tile.random_store()
    row = rng.randrange(8)
    buffer = rng.randrange(2)
    for tag in range(300):
        if rng.random() < 0.15:
            row = rng.randrange(8)
            buffer = rng.randrange(2)
        random_tile_pair(tile, rng, row, buffer, tag)
        if rng.random() < 0.03:
            tile.end()
    tile.end()
    return tile


# Estimates

ROW_CHANGE = throughput.row_change()
FLUSH = throughput.screen_tile_change() - ROW_CHANGE
DRAIN_OUT = 600


def estimate_cycles(tiles, lanes=LANES):
    """Rough cycle count that follows dispatch order, two pair slots per tile and a swap per row."""
    tile_free = [DRAIN_OUT] * 8
    finished = [[] for _ in range(8)]
    dispatch = DRAIN_OUT
    classify_clock = 0
    for tile in tiles:
        records = [model.Record(raw) for raw in tile.records]
        zmin = {}
        zmax = {}
        for row in range(8):
            first_in_row = [True] * 8
            for record in records:
                costs = {}
                for column in range(8):
                    mt = 8 * row + column
                    if mt not in zmin:
                        zmin[mt], zmax[mt] = tile.bounds[mt]
                    verdict, zmin[mt], zmax[mt], _ = model.classify(record, mt, zmin[mt], zmax[mt])
                    if verdict == model.ACCEPT:
                        costs[column] = 1
                    elif verdict == model.AMBIGUOUS:
                        words = model.popcount(model.word_mask(record, mt))
                        costs[column] = max(1, -(-4 * words // lanes))
                classify_clock += 4 if costs else 1
                if not costs:
                    continue
                send = max([dispatch + 1, classify_clock]
                           + [finished[c][-2] for c in costs if len(finished[c]) >= 2])
                dispatch = send
                for column, cost in costs.items():
                    start = max(send + 2, tile_free[column])
                    if first_in_row[column]:
                        start += ROW_CHANGE
                        first_in_row[column] = False
                    tile_free[column] = start + cost
                    finished[column].append(tile_free[column])
        flushed = max(tile_free + [dispatch]) + FLUSH
        tile_free = [flushed] * 8
        dispatch = flushed
    # every screen tile also streams 512 depth words out
    return max(max(tile_free) + DRAIN_OUT, model.STORE_WORDS * (len(tiles) + 1))


def attach_bounds(case, tiles):
    position = 0
    for tile in tiles:
        if tile.load:
            words = case.load_words[position:position + model.STORE_WORDS]
            position += model.STORE_WORDS
            tile.bounds = []
            for mt in range(model.MICRO_TILES):
                depths = [(words[8 * mt + w] >> (32 * k)) & model.DEPTH_MAX for w in range(8) for k in range(4)]
                tile.bounds.append((min(depths), max(depths)))
        else:
            tile.bounds = [(tile.clear & model.DEPTH_MAX,) * 2] * model.MICRO_TILES


# Writing

README = "The case folders below are generated by ``model/gen_cases.py`` and must not be edited.\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default), help="case root folder")
    args = parser.parse_args()

    top_builders = [
        (case_workload, lambda c, t: check_all_ambiguous(c, t, 64 * 64)),
        (case_split, lambda c, t: check_all_ambiguous(c, t, 128 * 32)),
        (case_mix, check_mix),
        (lambda: case_small("backpressure", 1004, (0, 1, 0), (model.CLEAR_RESET,) * 3, 30), None),
        (lambda: case_small("reset_core_after", 1005, (0, 1), (0x11F00000, 0x11F00000), 12), None),
        (lambda: case_small("reset_apb_after", 1006, (1, 0), (model.CLEAR_RESET,) * 2, 12), None),
        (case_apb, check_apb),
        (case_bounds, None),
    ]
    tile_builders = [case_forward, case_backtoback, case_roundclamp, case_accept, case_swaps, case_random]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(README)

    rows = []
    folders = []
    for build, check in top_builders:
        case = build()
        folder = os.path.join(args.out, "top", case.name)
        tiles = model.write_top_case(folder, case.stream, case.load_words, case.clears, case.steady_tests)
        if check:
            check(case, tiles)
        attach_bounds(case, tiles)
        meta = model.top_meta(tiles, case.steady_tests)
        rows.append("top/%-16s %5d records %3d screen tiles (%2d loaded) %7d pairs %8d tests ~%6d cycles"
                    % (case.name, meta[0], meta[1], meta[2], meta[3], meta[4], estimate_cycles(tiles)))
        folders.append(folder)

    for build in tile_builders:
        tile = build()
        require(tile.entries[-1].end, "%s: no final end entry" % tile.name)
        folder = os.path.join(args.out, "tile", tile.name)
        _, issued, fills = model.write_tile_case(folder, tile.entries, tile.store, tile.column)
        pairs = sum(1 for e in tile.entries if not e.end)
        rows.append("tile/%-15s %5d entries  column %d %5d pairs %7d issued %4d fills"
                    % (tile.name, len(tile.entries), tile.column, pairs, issued, fills))
        folders.append(folder)

    # read every folder back through the model
    for folder in folders:
        problems = model.check_case(folder)
        require(not problems, "%s: %s" % (folder, "; ".join(problems)))

    for row in rows:
        print(row)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GenerationError, model.ModelError) as error:
        print("gen_cases: %s" % error, file=sys.stderr)
        sys.exit(1)
