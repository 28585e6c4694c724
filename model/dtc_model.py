#!/usr/bin/env python3
"""Wold-DTC reference model"""

import argparse
import importlib.util
import random
import sys

SAMPLE_COUNT = (1, 2, 4, 8)
TILE_QUADS = ((4, 4), (4, 2), (2, 2), (2, 1))
RATE_PIXELS = ((1, 1), (1, 2), (2, 1), (2, 2))
LINE_VALUES = 64
ROW_VALUES = 16
LANE_VALUES = 4
WAYS = 4
SLICES = 8
SURFACES = 8
LEGAL_LINES = tuple(range(40, 65, 4))
MASK32 = 0xFFFFFFFF

READ = 0
WRITE = 1


# Footprint

def quad_values(samples):
    return 4 * SAMPLE_COUNT[samples]


def beats_per_quad(samples):
    return 2 if samples == 3 else 1


def quad_number(qx, qy, samples, rate):
    width, height = TILE_QUADS[samples]
    rate_width, rate_height = RATE_PIXELS[rate]
    block_width = min(rate_width, width)
    block_height = min(rate_height, height)
    block = (qy // block_height) * (width // block_width) + qx // block_width
    inside = (qy % block_height) * block_width + qx % block_width
    return block * block_width * block_height + inside


def raster_number(qx, qy, samples):
    return qy * TILE_QUADS[samples][0] + qx


def place(x, y, samples):
    """Tile address and place of a quad: (tx, ty, qx, qy)."""
    width, height = TILE_QUADS[samples]
    return x // width, y // height, x % width, y % height


def tile_number(tx, ty):
    return ((ty & 0xFFF) << 11) | (tx & 0x7FF)


def tile_address(tile):
    return tile & 0x7FF, (tile >> 11) & 0xFFF


# Slice, set and tag

def slice_of(tile):
    return tile & 7


def set_of(tile, lines):
    return (tile >> 3) % (lines // 4)


def tag_of(tile):
    return tile >> 3


def line_address(base, pitch, tx, ty):
    return (base + ty * pitch + tx) & MASK32


# Cache and memory order

def cache_index(q, v, samples):
    return q * quad_values(samples) + v


def memory_index(qx, qy, v, samples):
    return raster_number(qx, qy, samples) * quad_values(samples) + v


def cache_to_memory(samples, rate):
    """Permutation list: entry c is the memory index of cache index c."""
    width, height = TILE_QUADS[samples]
    values = quad_values(samples)
    order = [None] * LINE_VALUES
    for qy in range(height):
        for qx in range(width):
            q = quad_number(qx, qy, samples, rate)
            for v in range(values):
                order[cache_index(q, v, samples)] = memory_index(qx, qy, v, samples)
    return order


def fill_line(memory_values, samples, rate):
    order = cache_to_memory(samples, rate)
    return [memory_values[order[c]] for c in range(LINE_VALUES)]


def evict_line(cache_values, samples, rate):
    order = cache_to_memory(samples, rate)
    memory_values = [None] * LINE_VALUES
    for c in range(LINE_VALUES):
        memory_values[order[c]] = cache_values[c]
    return memory_values


def beat_place(q, beat, samples):
    """Cache row and first lane of a request beat."""
    first = cache_index(q, ROW_VALUES * beat, samples)
    return first // ROW_VALUES, (first % ROW_VALUES) // LANE_VALUES


def lane_groups(samples):
    return min(quad_values(samples), ROW_VALUES) // LANE_VALUES


def covered_groups(coverage, beat, samples):
    groups = []
    for group in range(lane_groups(samples)):
        first = ROW_VALUES * beat + LANE_VALUES * group
        if (coverage >> first) & 0xF:
            groups.append(group)
    return groups


# L2 memory

def initial_value(address, index):
    """Power-on content of L2: a hash of the line address and value index."""
    h = (address * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


class Memory:
    def __init__(self):
        self.lines = {}
        self.reads = []
        self.writes = []

    def line(self, address):
        if address not in self.lines:
            self.lines[address] = [initial_value(address, i) for i in range(LINE_VALUES)]
        return self.lines[address]

    def read(self, address, slice_number):
        self.reads.append((address, slice_number))
        return list(self.line(address))

    def write(self, address, values):
        self.writes.append(address)
        self.lines[address] = list(values)

    def beats(self, address):
        values = self.line(address)
        return [values[8 * k:8 * k + 8] for k in range(8)]


# Registers

class Descriptor:
    def __init__(self):
        self.base = 0
        self.pitch = 0
        self.enable = False
        self.format = 0


# Quad requests

class Quad:
    def __init__(self, op, surface, samples, rate, x, y, coverage=0, data=None):
        self.op = op
        self.surface = surface
        self.samples = samples
        self.rate = rate
        self.x = x
        self.y = y
        self.coverage = coverage
        self.data = data if data is not None else [0] * quad_values(samples)

    def header(self):
        return (self.x & 0xFFF) | ((self.y & 0xFFF) << 12) | (self.surface << 24) \
            | (self.samples << 27) | (self.rate << 29) | (self.op << 31) \
            | ((self.coverage & MASK32) << 32)

    def return_tag(self, beat):
        last = int(beat == beats_per_quad(self.samples) - 1)
        return (last << 27) | (self.surface << 24) | ((self.y & 0xFFF) << 12) | (self.x & 0xFFF)


class Line:
    def __init__(self):
        self.valid = False
        self.dirty = False
        self.surface = 0
        self.tag = 0
        self.format = 0
        self.samples = 0
        self.rate = 0
        self.values = [0] * LINE_VALUES


class Slice:
    def __init__(self, number, lines):
        self.number = number
        self.sets = lines // 4
        self.ways = [[Line() for _ in range(WAYS)] for _ in range(self.sets)]
        self.lru = [0] * self.sets

    def victim(self, set_index):
        bits = self.lru[set_index]
        if bits & 1 == 0:
            return 0 if bits & 2 == 0 else 1
        return 2 if bits & 4 == 0 else 3

    def touch(self, set_index, way):
        bits = self.lru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits & ~2) | (0 if way == 1 else 2)
        else:
            bits &= ~1
            bits = (bits & ~4) | (0 if way == 3 else 4)
        self.lru[set_index] = bits


class Cache:
    """Port-level behaviour of the cache, one quad at a time."""

    def __init__(self, lines=64, memory=None):
        if lines not in LEGAL_LINES:
            raise ValueError("LINES must be 40 to 64 in steps of 4")
        self.lines = lines
        self.memory = memory if memory is not None else Memory()
        self.descriptors = [Descriptor() for _ in range(SURFACES)]
        self.slices = [Slice(k, lines) for k in range(SLICES)]
        self.error_surface = False
        self.hits = 0
        self.misses = 0
        self.format_misses = 0

    def address_of(self, surface, tile):
        descriptor = self.descriptors[surface]
        tx, ty = tile_address(tile)
        return line_address(descriptor.base, descriptor.pitch, tx, ty)

    def evict(self, line, slice_number, set_index):
        if line.valid and line.dirty:
            tile = (line.tag << 3) | slice_number
            address = self.address_of(line.surface, tile)
            self.memory.write(address, evict_line(line.values, line.samples, line.rate))
        line.valid = False
        line.dirty = False

    def lookup(self, quad):
        descriptor = self.descriptors[quad.surface]
        if not descriptor.enable:
            self.error_surface = True
        tx, ty, _, _ = place(quad.x, quad.y, quad.samples)
        tile = tile_number(tx, ty)
        cache_slice = self.slices[slice_of(tile)]
        set_index = set_of(tile, self.lines)
        tag = tag_of(tile)
        ways = cache_slice.ways[set_index]
        for way, line in enumerate(ways):
            if line.valid and line.surface == quad.surface and line.tag == tag:
                if (line.format, line.samples, line.rate) == \
                        (descriptor.format, quad.samples, quad.rate):
                    self.hits += 1
                    cache_slice.touch(set_index, way)
                    return line
                self.format_misses += 1
                break
        else:
            invalid = [w for w, line in enumerate(ways) if not line.valid]
            way = invalid[0] if invalid else cache_slice.victim(set_index)
        self.misses += 1
        line = ways[way]
        self.evict(line, cache_slice.number, set_index)
        address = line_address(descriptor.base, descriptor.pitch, tx, ty)
        memory_values = self.memory.read(address, cache_slice.number)
        line.values = fill_line(memory_values, quad.samples, quad.rate)
        line.valid = True
        line.dirty = False
        line.surface = quad.surface
        line.tag = tag
        line.format = descriptor.format
        line.samples = quad.samples
        line.rate = quad.rate
        cache_slice.touch(set_index, way)
        return line

    def access(self, quad):
        """Serve one quad; a read returns its response beats as lists of values."""
        line = self.lookup(quad)
        _, _, qx, qy = place(quad.x, quad.y, quad.samples)
        q = quad_number(qx, qy, quad.samples, quad.rate)
        values = quad_values(quad.samples)
        if quad.op == WRITE:
            for beat in range(beats_per_quad(quad.samples)):
                for group in covered_groups(quad.coverage, beat, quad.samples):
                    for i in range(LANE_VALUES):
                        v = ROW_VALUES * beat + LANE_VALUES * group + i
                        line.values[cache_index(q, v, quad.samples)] = quad.data[v]
                line.dirty = True
            return []
        response = []
        for beat in range(beats_per_quad(quad.samples)):
            count = min(values, ROW_VALUES)
            first = ROW_VALUES * beat
            response.append([line.values[cache_index(q, first + i, quad.samples)]
                             for i in range(count)])
        return response

    def flush(self):
        """Write back every dirty line and invalidate every line; the trees stay."""
        for cache_slice in self.slices:
            for set_index, ways in enumerate(cache_slice.ways):
                for line in ways:
                    self.evict(line, cache_slice.number, set_index)

    def write_status(self, data):
        if data & 0x100:
            self.error_surface = False

    def reset(self):
        self.descriptors = [Descriptor() for _ in range(SURFACES)]
        self.slices = [Slice(k, self.lines) for k in range(SLICES)]
        self.error_surface = False


class WriteThrough:
    """What memory would hold if the cache wrote through: the scoreboard."""

    def __init__(self, cache):
        self.cache = cache
        self.lines = {}

    def line(self, address):
        if address not in self.lines:
            self.lines[address] = list(self.cache.memory.line(address))
        return self.lines[address]

    def access(self, quad):
        descriptor = self.cache.descriptors[quad.surface]
        tx, ty, qx, qy = place(quad.x, quad.y, quad.samples)
        values = self.line(line_address(descriptor.base, descriptor.pitch, tx, ty))
        if quad.op == WRITE:
            for beat in range(beats_per_quad(quad.samples)):
                for group in covered_groups(quad.coverage, beat, quad.samples):
                    for i in range(LANE_VALUES):
                        v = ROW_VALUES * beat + LANE_VALUES * group + i
                        values[memory_index(qx, qy, v, quad.samples)] = quad.data[v]
            return []
        response = []
        count = min(quad_values(quad.samples), ROW_VALUES)
        for beat in range(beats_per_quad(quad.samples)):
            response.append([values[memory_index(qx, qy, ROW_VALUES * beat + i, quad.samples)]
                             for i in range(count)])
        return response


# Self-test

def default_mapping():
    return {"slice_of": slice_of, "set_of": set_of, "tag_of": tag_of}


def load_mapping(path):
    spec = importlib.util.spec_from_file_location("mapping_case", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    mapping = default_mapping()
    for name in mapping:
        if hasattr(module, name):
            mapping[name] = getattr(module, name)
    return mapping


def screen_tiles(width_pixels=1920, height_pixels=1080):
    """Tile numbers of one screen at every sample count."""
    tiles = set()
    for samples in range(4):
        quads_x = width_pixels // 2
        quads_y = height_pixels // 2
        width, height = TILE_QUADS[samples]
        for ty in range((quads_y + height - 1) // height):
            for tx in range((quads_x + width - 1) // width):
                tiles.add(tile_number(tx, ty))
    return tiles


def check_mapping(mapping=None, report=print):
    """Every set of every slice is reached, and a line's place and tag name its tile."""
    mapping = mapping or default_mapping()
    tiles = screen_tiles()
    failures = 0
    for lines in LEGAL_LINES:
        sets = lines // 4
        reached = {(k, s): 0 for k in range(SLICES) for s in range(sets)}
        names = {}
        for tile in tiles:
            slice_number = mapping["slice_of"](tile)
            set_index = mapping["set_of"](tile, lines)
            tag = mapping["tag_of"](tile)
            if (slice_number, set_index) not in reached:
                report(f"FAIL mapping LINES={lines}: tile {tile:#x} goes to slice "
                       f"{slice_number} set {set_index}, outside the cache")
                failures += 1
                continue
            reached[(slice_number, set_index)] += 1
            name = (slice_number, set_index, tag)
            if names.setdefault(name, tile) != tile:
                report(f"FAIL mapping LINES={lines}: tiles {names[name]:#x} and {tile:#x} "
                       f"share slice {slice_number} set {set_index} tag {tag:#x}")
                failures += 1
        missed = [place for place, count in reached.items() if count == 0]
        if missed:
            report(f"FAIL mapping LINES={lines}: {len(missed)} of {len(reached)} sets never "
                   f"reached, first slice {missed[0][0]} set {missed[0][1]}")
            failures += 1
        else:
            low = min(reached.values())
            high = max(reached.values())
            report(f"mapping LINES={lines}: every set of every slice reached "
                   f"({low} to {high} tiles a set)")
    return failures


def check_footprint(report=print):
    """Quad numbers are a permutation, and beats land where the footprint table says."""
    failures = 0
    for samples in range(4):
        width, height = TILE_QUADS[samples]
        for rate in range(4):
            numbers = sorted(quad_number(qx, qy, samples, rate)
                             for qy in range(height) for qx in range(width))
            if numbers != list(range(width * height)):
                report(f"FAIL footprint samples={samples} rate={rate}: quad numbers {numbers}")
                failures += 1
        for q in range(width * height):
            for beat in range(beats_per_quad(samples)):
                row, lane = beat_place(q, beat, samples)
                expected = {0: (q // 4, q % 4), 1: (q // 2, 2 * (q % 2)),
                            2: (q, 0), 3: (2 * q + beat, 0)}[samples]
                if (row, lane) != expected:
                    report(f"FAIL footprint samples={samples} q={q} beat={beat}: "
                           f"row {row} lane {lane}, table gives {expected}")
                    failures += 1
    for samples in range(4):
        width, height = TILE_QUADS[samples]
        raster = [quad_number(qx, qy, samples, 0) for qy in range(height) for qx in range(width)]
        if raster != list(range(width * height)):
            report(f"FAIL footprint samples={samples}: rate 1x1 is not raster order")
            failures += 1
    report(f"footprint: {failures} failures")
    return failures


def check_conversion(report=print):
    """Fill then evict is the identity and moves whole quads."""
    failures = 0
    for samples in range(4):
        values = quad_values(samples)
        for rate in range(4):
            line = list(range(LINE_VALUES))
            cached = fill_line(line, samples, rate)
            if evict_line(cached, samples, rate) != line:
                report(f"FAIL conversion samples={samples} rate={rate}: evict(fill) differs")
                failures += 1
            for q in range(LINE_VALUES // values):
                chunk = cached[q * values:(q + 1) * values]
                if chunk[0] % values != 0 or chunk != list(range(chunk[0], chunk[0] + values)):
                    report(f"FAIL conversion samples={samples} rate={rate}: quad {q} split")
                    failures += 1
    report(f"conversion: {failures} failures over every sample count and rate")
    return failures


def random_quad(rng, surface, samples, rate, x, y, op):
    values = quad_values(samples)
    coverage = rng.getrandbits(values) if rng.random() < 0.7 else (1 << values) - 1
    data = [rng.getrandbits(32) for _ in range(values)]
    return Quad(op, surface, samples, rate, x, y, coverage, data)


def check_cache(seed=1, count=4000, lines=40, report=print):
    """The cache against the write-through scoreboard, with flushes and format changes."""
    rng = random.Random(seed)
    cache = Cache(lines)
    scoreboard = WriteThrough(cache)
    for surface, descriptor in enumerate(cache.descriptors):
        descriptor.base = 0x01000000 * (surface + 1) + rng.randrange(4096)
        descriptor.pitch = 2048 + rng.randrange(2048)
        descriptor.enable = True
        descriptor.format = rng.randrange(4)
    regions = [(rng.randrange(4), rng.randrange(64), rng.randrange(16)) for _ in range(600)]
    failures = 0
    for step in range(count):
        if step % 997 == 996:
            cache.flush()
        if step % 499 == 498:
            cache.descriptors[rng.randrange(4)].format = rng.randrange(4)
        surface, tx, ty = rng.choice(regions)
        samples = rng.randrange(4) if rng.random() < 0.2 else (tx + ty) % 4
        rate = rng.randrange(4) if rng.random() < 0.2 else ty % 4
        width, height = TILE_QUADS[samples]
        x = tx * width + rng.randrange(width)
        y = ty * height + rng.randrange(height)
        quad = random_quad(rng, surface, samples, rate, x, y, rng.randrange(2))
        got = cache.access(quad)
        expected = scoreboard.access(quad)
        if got != expected:
            report(f"FAIL cache step {step}: read of surface {surface} ({x}, {y}) "
                   f"samples {samples} rate {rate} differs")
            failures += 1
            break
    cache.flush()
    for address, values in scoreboard.lines.items():
        if cache.memory.line(address) != values:
            report(f"FAIL cache: L2 line {address:#010x} differs from the scoreboard after flush")
            failures += 1
    report(f"cache: {count} quads, {cache.hits} hits, {cache.misses} misses "
           f"({cache.format_misses} format), {len(cache.memory.writes)} evictions, "
           f"{failures} failures")
    return failures


def check_rate_region(report=print):
    """A 1x1 write read back at 2x2 is one region: one write-back and one refill of one line."""
    failures = 0
    cache = Cache(40)
    descriptor = cache.descriptors[0]
    descriptor.base, descriptor.pitch, descriptor.enable = 0x1000, 64, True
    written = [0x11111111 * (i + 1) for i in range(4)]
    cache.access(Quad(WRITE, 0, 0, 0, 4, 0, 0xF, written))
    got = cache.access(Quad(READ, 0, 0, 3, 4, 0))
    address = line_address(0x1000, 64, 1, 0)
    if got != [written]:
        report(f"FAIL rate region: the 2x2 read returned {got}, expected {[written]}")
        failures += 1
    if cache.memory.writes != [address] or [a for a, _ in cache.memory.reads] != [address] * 2:
        report(f"FAIL rate region: reads {cache.memory.reads}, writes {cache.memory.writes}, "
               f"expected line {address:#x} read twice and written once")
        failures += 1
    for qy in range(4):
        for qx in range(4):
            if (qx, qy) == (0, 0):
                continue
            values = cache.access(Quad(READ, 0, 0, 3, 4 + qx, qy))[0]
            memory = cache.memory.line(address)
            wanted = [memory[memory_index(qx, qy, v, 0)] for v in range(4)]
            if values != wanted:
                report(f"FAIL rate region: quad ({4 + qx}, {qy}) lost its values at 2x2")
                failures += 1
    report(f"rate region: {failures} failures")
    return failures


def check_flush_and_registers(report=print):
    """A flush invalidates clean lines, and a disabled surface is served and flagged."""
    failures = 0
    cache = Cache(40)
    descriptor = cache.descriptors[0]
    descriptor.base, descriptor.pitch, descriptor.enable = 0x2000, 16, True
    cache.access(Quad(READ, 0, 0, 0, 0, 0))
    cache.flush()
    descriptor.base = 0x9000
    got = cache.access(Quad(READ, 0, 0, 0, 0, 0))
    if cache.memory.reads[-1][0] != 0x9000 or got != [cache.memory.line(0x9000)[0:4]]:
        report("FAIL flush: the quad after a flush and base change did not come from the new base")
        failures += 1
    if cache.memory.writes:
        report(f"FAIL flush: a clean line was written back to {cache.memory.writes}")
        failures += 1

    cache.reset()
    got = cache.access(Quad(READ, 2, 0, 0, 8, 4))
    if cache.memory.reads[-1][0] != line_address(0, 0, 2, 1) or not cache.error_surface:
        report("FAIL disabled surface: not served at the reset descriptor's values, or not flagged")
        failures += 1
    cache.write_status(0)
    if not cache.error_surface:
        report("FAIL disabled surface: ERR_SURFACE cleared by writing 0")
        failures += 1
    cache.write_status(0x100)
    if cache.error_surface:
        report("FAIL disabled surface: ERR_SURFACE not cleared by writing 1")
        failures += 1
    cache.access(Quad(WRITE, 2, 3, 1, 8, 4, MASK32, list(range(32))))
    cache.flush()
    if cache.memory.writes != [line_address(0, 0, 4, 4)]:
        report(f"FAIL disabled surface: write-back to {cache.memory.writes}")
        failures += 1
    report(f"flush and registers: {failures} failures")
    return failures


def self_test(mapping_path=None):
    mapping = load_mapping(mapping_path) if mapping_path else None
    failures = check_mapping(mapping)
    failures += check_footprint()
    failures += check_conversion()
    failures += check_rate_region()
    failures += check_flush_and_registers()
    for lines in (40, 64):
        failures += check_cache(seed=lines, lines=lines)
    print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures} failures)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Wold-DTC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--mapping", help="Python file that replaces slice_of, set_of or tag_of")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return 1 if self_test(args.mapping) else 0


if __name__ == "__main__":
    sys.exit(main())
