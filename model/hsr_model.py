#!/usr/bin/env python3
"""Bit-exact reference model of Brickyard-HSR, for the top level and for one tile."""

import argparse
import os
import sys

LATTICE = 64
MICRO_TILES = 64
WORDS = 8
SAMPLES = 32
DEPTH_MAX = 0xFFFFFF
TAG_UNWRITTEN = 255
TAG_CLOSING = 254
CLEAR_RESET = 0xFFFFFFFF
STORE_WORDS = MICRO_TILES * WORDS

REJECT = 0
AMBIGUOUS = 1
ACCEPT = 2


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def depth_of(value):
    depth = (value + 32) >> 6
    return min(max(depth, 0), DEPTH_MAX)


# Record fields

class Record:
    __slots__ = ("raw", "edges", "plane_a", "plane_b", "plane_c", "shift")

    def __init__(self, raw):
        self.raw = raw
        self.edges = []
        for k in range(3):
            base = 58 * k
            self.edges.append((signed(field(raw, base, 17), 17),
                               signed(field(raw, base + 17, 17), 17),
                               signed(field(raw, base + 34, 24), 24)))
        self.plane_a = signed(field(raw, 174, 22), 22)
        self.plane_b = signed(field(raw, 196, 22), 22)
        self.plane_c = signed(field(raw, 218, 35), 35)
        self.shift = field(raw, 253, 3)

    def edge_values(self, i, j):
        return [a * i + b * j + c for a, b, c in self.edges]

    def covers(self, i, j):
        for a, b, c in self.edges:
            if a * i + b * j + c < 0:
                return False
        return True

    def value(self, i, j):
        x = 8 * i + 4
        y = 8 * j + 4
        return ((self.plane_a * x + self.plane_b * y) << self.shift) + self.plane_c

    def depth(self, i, j):
        return depth_of(self.value(i, j))


def encode_record(edges, plane_a, plane_b, plane_c, shift):
    raw = 0
    for k, (a, b, c) in enumerate(edges):
        if not (fits(a, 17) and fits(b, 17) and fits(c, 24)):
            raise ModelError("edge %d out of range: %r" % (k, (a, b, c)))
        base = 58 * k
        raw |= (a & 0x1FFFF) << base
        raw |= (b & 0x1FFFF) << (base + 17)
        raw |= (c & 0xFFFFFF) << (base + 34)
    if not (fits(plane_a, 22) and fits(plane_b, 22) and fits(plane_c, 35)):
        raise ModelError("plane out of range: %r" % ((plane_a, plane_b, plane_c),))
    if not 0 <= shift <= 7:
        raise ModelError("plane shift out of range: %d" % shift)
    raw |= (plane_a & 0x3FFFFF) << 174
    raw |= (plane_b & 0x3FFFFF) << 196
    raw |= (plane_c & 0x7FFFFFFFF) << 218
    raw |= shift << 253
    return raw


# Sample geometry

def sample_point(mt, n):
    mx = mt % 8
    my = mt // 8
    w = n // 4
    column = (n % 4) // 2
    sample = n % 2
    px = 4 * mx + 2 * (w % 2) + column
    py = 4 * my + w // 2
    if sample == 0:
        return (2 * px + 1, 2 * py + 1)
    return (2 * px, 2 * py)


SAMPLE_POINTS = [[sample_point(mt, n) for n in range(SAMPLES)] for mt in range(MICRO_TILES)]


def micro_tile_corners(mt):
    i0 = 8 * (mt % 8)
    j0 = 8 * (mt // 8)
    return [(i0, j0), (i0 + 7, j0), (i0, j0 + 7), (i0 + 7, j0 + 7)]


def word_corners(mt, w):
    i0 = 8 * (mt % 8) + 4 * (w % 2)
    j0 = 8 * (mt // 8) + 2 * (w // 2)
    return [(i0, j0), (i0 + 3, j0), (i0, j0 + 1), (i0 + 3, j0 + 1)]


MICRO_TILE_CORNERS = [micro_tile_corners(mt) for mt in range(MICRO_TILES)]
WORD_CORNERS = [[word_corners(mt, w) for w in range(WORDS)] for mt in range(MICRO_TILES)]


def word_mask(record, mt):
    mask = 0
    for w in range(WORDS):
        corners = WORD_CORNERS[mt][w]
        selected = True
        for a, b, c in record.edges:
            if max(a * i + b * j + c for i, j in corners) < 0:
                selected = False
                break
        if selected:
            mask |= 1 << w
    return mask


def popcount(value):
    return bin(value).count("1")


# Classification

def corner_bounds(record, mt):
    corners = MICRO_TILE_CORNERS[mt]
    edge_max = []
    edge_min = []
    for a, b, c in record.edges:
        values = [a * i + b * j + c for i, j in corners]
        edge_max.append(max(values))
        edge_min.append(min(values))
    depths = [record.value(i, j) for i, j in corners]
    return edge_max, edge_min, depth_of(min(depths)), depth_of(max(depths))


def classify(record, mt, zmin, zmax):
    edge_max, edge_min, zlo, zhi = corner_bounds(record, mt)
    full = min(edge_min) >= 0
    if min(edge_max) < 0 or zlo >= zmax:
        verdict = REJECT
    elif full and zhi < zmin:
        verdict = ACCEPT
    else:
        verdict = AMBIGUOUS
    if verdict != REJECT:
        zmin = min(zmin, zlo)
    if full:
        zmax = min(zmax, zhi)
    return verdict, zmin, zmax, min(edge_max) < 0


# Packing

def pack_word(tags, depths, w):
    word = 0
    for k in range(4):
        n = 4 * w + k
        word |= ((tags[n] << 24) | depths[n]) << (32 * k)
    return word


def unpack_word(word, w, tags, depths):
    for k in range(4):
        sample = (word >> (32 * k)) & 0xFFFFFFFF
        tags[4 * w + k] = sample >> 24
        depths[4 * w + k] = sample & DEPTH_MAX


def visibility_beat(tags, mt):
    beat = 0
    for n in range(SAMPLES):
        beat |= tags[n] << (8 * n)
    beat |= mt << 256
    if mt == MICRO_TILES - 1:
        beat |= 1 << 262
    if any(tag != TAG_UNWRITTEN for tag in tags):
        beat |= 1 << 263
    return beat


# Applying one record to one micro-tile

def apply_sequential(record, tag, mt, tags, depths):
    """Apply the record to every covered sample that it beats and return the set of changed n."""
    changed = []
    for n, (i, j) in enumerate(SAMPLE_POINTS[mt]):
        if record.covers(i, j):
            z = record.depth(i, j)
            if z < depths[n]:
                tags[n] = tag
                depths[n] = z
                changed.append(n)
    return changed


def check_mask(record, mt, mask):
    for n, (i, j) in enumerate(SAMPLE_POINTS[mt]):
        if not (mask >> (n // 4)) & 1 and record.covers(i, j):
            raise ModelError("sample %d of micro-tile %d is covered outside the word mask" % (n, mt))


# Top level

class ScreenTile:
    def __init__(self, load, same, clear):
        self.load = load
        self.same = same
        self.clear = clear
        self.records = []
        self.words = []
        self.beats = []
        self.pairs = 0
        self.tests = 0
        self.verdicts = [0, 0, 0]


def split_screen_tiles(stream):
    """Group (record, last, load, same) tuples into screen tiles by prim_last and tag 254."""
    groups = []
    current = None
    for raw, last, load, same in stream:
        if current is None:
            current = (load, same, [])
            groups.append(current)
        current[2].append(raw)
        if last or len(current[2]) == TAG_CLOSING + 1:
            current = None
    if current is not None:
        raise ModelError("the last screen tile is never closed")
    return groups


def run_screen_tile(tile, load_words):
    tags = [[0] * SAMPLES for _ in range(MICRO_TILES)]
    depths = [[0] * SAMPLES for _ in range(MICRO_TILES)]

    # starting depth
    if tile.load:
        if len(load_words) != STORE_WORDS:
            raise ModelError("a loaded screen tile needs %d depth words" % STORE_WORDS)
        for mt in range(MICRO_TILES):
            for w in range(WORDS):
                unpack_word(load_words[WORDS * mt + w], w, tags[mt], depths[mt])
            tags[mt] = [TAG_UNWRITTEN] * SAMPLES
    else:
        for mt in range(MICRO_TILES):
            tags[mt] = [tile.clear >> 24] * SAMPLES
            depths[mt] = [tile.clear & DEPTH_MAX] * SAMPLES

    records = [Record(raw) for raw in tile.records]
    for mt in range(MICRO_TILES):
        zmin = min(depths[mt])
        zmax = max(depths[mt])
        for tag, record in enumerate(records):
            verdict, zmin, zmax, edge_reject = classify(record, mt, zmin, zmax)
            tile.verdicts[verdict] += 1
            if verdict != REJECT:
                tile.pairs += 1
            if edge_reject:
                continue
            mask = word_mask(record, mt)
            if verdict == AMBIGUOUS:
                tile.tests += 4 * popcount(mask)
            check_mask(record, mt, mask)
            before = list(depths[mt])
            changed = apply_sequential(record, tag, mt, tags[mt], depths[mt])

            # The verdict never changes the result, so these hold for every pair.
            if verdict == REJECT and changed:
                raise ModelError("rejected pair (%d, mt %d) would change samples" % (tag, mt))
            if verdict == ACCEPT and len(changed) != SAMPLES:
                raise ModelError("accepted pair (%d, mt %d) does not win every sample" % (tag, mt))
            if verdict == ACCEPT:
                for n, (i, j) in enumerate(SAMPLE_POINTS[mt]):
                    if not record.covers(i, j) or record.depth(i, j) >= before[n]:
                        raise ModelError("accepted pair (%d, mt %d) is not exact" % (tag, mt))

    for mt in range(MICRO_TILES):
        for w in range(WORDS):
            tile.words.append(pack_word(tags[mt], depths[mt], w))
        tile.beats.append(visibility_beat(tags[mt], mt))


def run_top(stream, load_words, clears):
    """Run a whole case and return its screen tiles in opening order."""
    groups = split_screen_tiles(stream)
    if len(clears) != len(groups):
        raise ModelError("%d clear values for %d screen tiles" % (len(clears), len(groups)))
    tiles = []
    position = 0
    for (load, same, raws), clear in zip(groups, clears):
        tile = ScreenTile(load, same, clear)
        tile.records = raws
        words = []
        if load:
            words = load_words[position:position + STORE_WORDS]
            position += STORE_WORDS
        run_screen_tile(tile, words)
        tiles.append(tile)
    if position != len(load_words):
        raise ModelError("%d depth words given, %d used" % (len(load_words), position))
    return tiles


def top_meta(tiles, steady_tests):
    records = sum(len(tile.records) for tile in tiles)
    loaded = sum(1 for tile in tiles if tile.load)
    pairs = sum(tile.pairs for tile in tiles) & 0xFFFFFFFF
    tests = sum(tile.tests for tile in tiles) & 0xFFFFFFFF
    return [records, len(tiles), loaded, pairs, tests, steady_tests, 0, 0]


# One tile

class TileEntry:
    __slots__ = ("raw", "tag", "row", "buffer", "accept", "end")

    def __init__(self, raw, tag=0, row=0, buffer=0, accept=0, end=0):
        self.raw = raw
        self.tag = tag
        self.row = row
        self.buffer = buffer
        self.accept = accept
        self.end = end

    def pack(self):
        return (self.raw | (self.tag << 256) | (self.row << 264) | (self.buffer << 267)
                | (self.accept << 268) | (self.end << 269))

    @classmethod
    def unpack(cls, value):
        if value >> 270:
            raise ModelError("entry bits [271:270] are not zero")
        return cls(value & ((1 << 256) - 1), field(value, 256, 8), field(value, 264, 3),
                   field(value, 267, 1), field(value, 268, 1), field(value, 269, 1))


def run_tile(entries, store, column):
    """Apply entries to a copy of the 1024-word store and return (store, issued, fills)."""
    if len(store) != 2 * STORE_WORDS:
        raise ModelError("the tile store holds %d words" % (2 * STORE_WORDS))
    tags = {}
    depths = {}
    for buffer in range(2):
        for mt in range(MICRO_TILES):
            tags[buffer, mt] = [0] * SAMPLES
            depths[buffer, mt] = [0] * SAMPLES
            for w in range(WORDS):
                unpack_word(store[STORE_WORDS * buffer + WORDS * mt + w], w,
                            tags[buffer, mt], depths[buffer, mt])

    resident = None
    issued = 0
    fills = 0
    for entry in entries:
        if entry.end:
            resident = None
            continue
        mt = 8 * entry.row + column
        key = (entry.buffer, mt)
        if key != resident:
            fills += 1
            resident = key
        record = Record(entry.raw)
        if entry.accept:
            for n, (i, j) in enumerate(SAMPLE_POINTS[mt]):
                tags[key][n] = entry.tag
                depths[key][n] = record.depth(i, j)
            continue
        mask = word_mask(record, mt)
        issued += 4 * popcount(mask)
        check_mask(record, mt, mask)
        apply_sequential(record, entry.tag, mt, tags[key], depths[key])

    result = []
    for buffer in range(2):
        for mt in range(MICRO_TILES):
            for w in range(WORDS):
                result.append(pack_word(tags[buffer, mt], depths[buffer, mt], w))
    return result, issued, fills


# Case files

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or text != text.lower():
                raise ModelError("%s:%d: expected %d lower-case hex digits" % (path, number, digits))
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            if value < 0 or value >> (4 * digits):
                raise ModelError("%s: value does not fit %d digits" % (path, digits))
            handle.write("%0*x\n" % (digits, value))


def top_stream_line(raw, last, load, same):
    return raw | (last << 256) | (load << 257) | (same << 258)


def write_top_case(folder, stream, load_words, clears, steady_tests=0):
    tiles = run_top(stream, load_words, clears)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "records.hex"),
              [top_stream_line(*item) for item in stream], 68)
    write_hex(os.path.join(folder, "depth_ld.hex"), load_words, 32)
    write_hex(os.path.join(folder, "depth_st.hex"), [w for t in tiles for w in t.words], 32)
    write_hex(os.path.join(folder, "vis.hex"), [b for t in tiles for b in t.beats], 66)
    write_hex(os.path.join(folder, "clear.hex"), clears, 8)
    write_hex(os.path.join(folder, "meta.hex"), top_meta(tiles, steady_tests), 8)
    return tiles


def write_tile_case(folder, entries, store, column):
    final, issued, fills = run_tile(entries, store, column)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "entries.hex"), [e.pack() for e in entries], 68)
    write_hex(os.path.join(folder, "store_init.hex"), store, 32)
    write_hex(os.path.join(folder, "store_final.hex"), final, 32)
    write_hex(os.path.join(folder, "meta.hex"), [len(entries), column, issued, fills, 0, 0, 0, 0], 8)
    return final, issued, fills


def compare(name, expected, actual, problems):
    if len(expected) != len(actual):
        problems.append("%s: %d lines, model gives %d" % (name, len(expected), len(actual)))
        return
    for line, (want, got) in enumerate(zip(expected, actual), 1):
        if want != got:
            problems.append("%s:%d: file %x, model %x" % (name, line, want, got))
            return


def check_top_case(folder):
    def path(name):
        return os.path.join(folder, name)
    lines = read_hex(path("records.hex"), 68)
    stream = []
    for value in lines:
        if value >> 259:
            raise ModelError("%s: record bits [271:259] are not zero" % folder)
        stream.append((value & ((1 << 256) - 1), field(value, 256, 1), field(value, 257, 1),
                       field(value, 258, 1)))
    tiles = run_top(stream, read_hex(path("depth_ld.hex"), 32), read_hex(path("clear.hex"), 8))
    meta = read_hex(path("meta.hex"), 8)
    problems = []
    compare("depth_st.hex", read_hex(path("depth_st.hex"), 32), [w for t in tiles for w in t.words], problems)
    compare("vis.hex", read_hex(path("vis.hex"), 66), [b for t in tiles for b in t.beats], problems)
    expected_meta = top_meta(tiles, meta[5] if len(meta) == 8 else 0)
    compare("meta.hex", meta, expected_meta, problems)
    if len(meta) == 8 and meta[5] not in [0] + [t.tests for t in tiles]:
        problems.append("meta.hex:6: %d is no screen tile's test count" % meta[5])
    return problems


def check_tile_case(folder):
    def path(name):
        return os.path.join(folder, name)
    entries = [TileEntry.unpack(v) for v in read_hex(path("entries.hex"), 68)]
    meta = read_hex(path("meta.hex"), 8)
    if len(meta) != 8:
        return ["meta.hex: %d lines" % len(meta)]
    final, issued, fills = run_tile(entries, read_hex(path("store_init.hex"), 32), meta[1])
    problems = []
    compare("store_final.hex", read_hex(path("store_final.hex"), 32), final, problems)
    compare("meta.hex", meta, [len(entries), meta[1], issued, fills, 0, 0, 0, 0], problems)
    if not entries or not entries[-1].end:
        problems.append("entries.hex: the case does not end with an end entry")
    return problems


def check_case(folder):
    if os.path.exists(os.path.join(folder, "records.hex")):
        return check_top_case(folder)
    if os.path.exists(os.path.join(folder, "entries.hex")):
        return check_tile_case(folder)
    return ["%s holds no case" % folder]


# Self-test

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # field decode from hand-placed bits
    raw = (0x1FFFF | (0x00005 << 17) | (0x800000 << 34) | (0x0FFFF << 58)
           | (0x200000 << 174) | (0x1FFFFF << 196) | (0x400000000 << 218) | (7 << 253))
    record = Record(raw)
    expect("edge 0", record.edges[0], (-1, 5, -8388608))
    expect("edge 1", record.edges[1], (65535, 0, 0))
    expect("edge 2", record.edges[2], (0, 0, 0))
    expect("plane", (record.plane_a, record.plane_b, record.plane_c, record.shift),
           (-2097152, 2097151, -17179869184, 7))
    expect("encode", encode_record(record.edges, -2097152, 2097151, -17179869184, 7), raw)

    # depth, rounding half up, clamp and shift
    def plane_depth(a, b, c, e, i, j):
        return Record(encode_record([(0, 0, 0)] * 3, a, b, c, e)).depth(i, j)

    expect("slope i=0", plane_depth(16, 0, 0, 0, 0, 0), 1)
    expect("slope i=1", plane_depth(16, 0, 0, 0, 1, 0), 3)
    expect("half up", plane_depth(0, 0, 32, 0, 5, 5), 1)
    expect("below half", plane_depth(0, 0, 31, 0, 5, 5), 0)
    expect("minus half", plane_depth(0, 0, -32, 0, 0, 0), 0)
    expect("clamp low", plane_depth(0, 0, -33, 0, 0, 0), 0)
    expect("top half up", plane_depth(0, 0, 1073741728, 0, 0, 0), 0xFFFFFF)
    expect("top below half", plane_depth(0, 0, 1073741727, 0, 0, 0), 0xFFFFFE)
    expect("clamp high", plane_depth(0, 0, 1073741792, 0, 0, 0), 0xFFFFFF)
    expect("shift 2", plane_depth(3, -1, 100, 2, 2, 5), 3)
    expect("shift 7 origin", plane_depth(1, 1, -1000, 7, 0, 0), 0)
    expect("shift 7 step", plane_depth(1, 1, -1000, 7, 1, 0), 16)
    expect("shift 7 steep", plane_depth(-2097152, 0, 0, 7, 63, 0), 0)

    # sample lattice and word mask
    expect("mt 9 n 22", SAMPLE_POINTS[9][22], (15, 13))
    expect("mt 63 n 31", SAMPLE_POINTS[63][31], (62, 62))
    expect("mt 0 n 0", SAMPLE_POINTS[0][0], (1, 1))
    expect("mt 0 n 1", SAMPLE_POINTS[0][1], (0, 0))
    left35 = encode_record([(-1, 0, 35), (0, 0, 0), (0, 0, 0)], 0, 0, 0x40 * 64, 0)
    expect("mask mt 4", word_mask(Record(left35), 4), 0x55)

    # top: clear, accept, reject, ambiguous
    full = [(0, 0, 0)] * 3
    stream = [
        (encode_record(full, 0, 0, 0x100 * 64, 0), 0, 0, 0),
        (encode_record(full, 0, 0, 0x100 * 64, 0), 0, 0, 0),
        (encode_record([(-1, 0, 31), (0, 0, 0), (0, 0, 0)], 0, 0, 0x80 * 64, 0), 0, 0, 0),
        (left35, 1, 0, 0),
    ]
    tiles = run_top(stream, [], [CLEAR_RESET])
    expect("pairs", tiles[0].pairs, 136)
    expect("tests", tiles[0].tests, 128)
    expect("verdicts", tiles[0].verdicts, [120, 8, 128])
    expect("mt 4 word 0", tiles[0].words[8 * 4 + 0], 0x03000040030000400300004003000040)
    expect("mt 4 word 1", tiles[0].words[8 * 4 + 1], 0x00000100000001000000010000000100)
    expect("mt 0 word 7", tiles[0].words[7], 0x03000040030000400300004003000040)
    expect("beat 4", "%066x" % tiles[0].beats[4],
           "84" + "0000000003030303" * 4)
    expect("beat 63", "%066x" % tiles[0].beats[63], "ff" + "0" * 64)

    # top: load replaces tags, a tie everywhere is rejected, tag 254 closes
    stream = [(encode_record(full, 0, 0, 0x345678 * 64, 0), 1, 1, 0)]
    off = encode_record([(0, 0, -1)] * 3, 0, 0, 0, 0)
    stream += [(off, 0, 0, 0)] * 255
    stream += [(off, 1, 0, 0)]
    tiles = run_top(stream, [0x12345678123456781234567812345678] * 512, [0x00000000] * 3)
    expect("screen tiles", len(tiles), 3)
    expect("closing tile", len(tiles[1].records), 255)
    expect("load pairs", tiles[0].pairs, 0)
    expect("load word", tiles[0].words[100], 0xff345678ff345678ff345678ff345678)
    expect("load beat", "%066x" % tiles[0].beats[0], "00" + "ff" * 32)
    expect("clear word", tiles[2].words[0], 0)
    expect("clear beat 63", "%066x" % tiles[2].beats[63], "ff" + "0" * 64)

    # tile: mask, accept without test, tie, fills
    store = [0x00ffffff00ffffff00ffffff00ffffff] * 1024
    left19 = [(-1, 0, 19), (0, 0, 0), (0, 0, 0)]
    entries = [
        TileEntry(encode_record(left19, 0, 0, 0x10 * 64, 0), 7, 1, 0, 0),
        TileEntry(encode_record(full, 0, 0, 0x20 * 64, 0), 8, 1, 0, 1),
        TileEntry(0, end=1),
        TileEntry(encode_record(left19, 0, 0, 0x30 * 64, 0), 9, 1, 1, 0),
        TileEntry(encode_record(left19, 0, 0, 0x30 * 64, 0), 10, 1, 1, 0),
        TileEntry(0, end=1),
        TileEntry(0, end=1),
    ]
    final, issued, fills = run_tile(entries, store, 2)
    expect("tile issued", issued, 48)
    expect("tile fills", fills, 2)
    expect("tile accept", final[8 * 10 + 3], 0x08000020080000200800002008000020)
    expect("tile even word", final[512 + 8 * 10 + 4], 0x09000030090000300900003009000030)
    expect("tile odd word", final[512 + 8 * 10 + 5], 0x00ffffff00ffffff00ffffff00ffffff)
    expect("tile untouched", final[8 * 11], 0x00ffffff00ffffff00ffffff00ffffff)
    expect("entry fields", entries[1].pack() >> 256, 0x1108)

    for failure in failures:
        print("FAIL " + failure)
    print("selftest: %d failed" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    parser.add_argument("--check", nargs="+", metavar="FOLDER",
                        help="recompute the expected files of case folders")
    args = parser.parse_args()
    if not args.selftest and not args.check:
        parser.error("nothing to do")
    status = 0
    if args.selftest:
        status |= selftest()
    for folder in args.check or []:
        try:
            problems = check_case(folder)
        except (ModelError, OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems:
            print("FAIL %s: %s" % (folder, problem))
        if problems:
            status = 1
        else:
            print("ok   %s" % folder)
    return status


if __name__ == "__main__":
    sys.exit(main())
