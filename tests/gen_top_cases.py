#!/usr/bin/env python3
"""Write the top bench's programs and expected bins to tests/cases/top_*.hex.

A file is one image of 128-bit words for $readmemh. Word 0 is the header
(magic in bits 127:96, watchdog in clk cycles in bits 31:0) and the program
starts at word 1. Each op has its code in bits 127:120 and fields a (31:0),
b (63:32), c (95:64) and d (119:96); SEND_RAW is followed by its beats.

Bins start at word 0x4000, 32 words each:

  word 0       beats in bits 7:0, long bin in bit 8
  words 1-9    the list's beats, header first (none for raw lists)
  words 10-31  the 256 expected alphas in raster order, twelve to a word
"""

import copy
import functools
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import sdm_model as m  # noqa: E402

CASES = os.path.join(HERE, "cases")

MAGIC = 0x544F5031
BIN_BASE = 0x4000
BIN_WORDS = 32
IMAGE_WORDS = 0x10000
ALPHAS_PER_WORD = 12
NO_LANE = 15
MASK32 = 0xFFFFFFFF

OP_END = 0x00
OP_SEND_BIN = 0x01
OP_SEND_RAW = 0x02
OP_WAIT_STREAM = 0x03
OP_DRAIN = 0x04
OP_WAIT = 0x05
OP_WRITE = 0x06
OP_READ = 0x07
OP_WRITE_READ = 0x08
OP_TREADY = 0x0A
OP_PACE = 0x0B
OP_RESET = 0x0C
OP_SCAN = 0x0D
OP_ALIGN = 0x0E
OP_PULSE = 0x0F
OP_ACCESS_RESET = 0x10
OP_QUIET = 0x11
OP_BLOCKED = 0x12
OP_RATE_BEGIN = 0x13
OP_RATE_END = 0x14
OP_WITHDRAWN = 0x15

# receiver modes
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_AFTER_VALID = 3

# reset kinds
CORE = 1
CONFIG = 2
BOTH = 3

# write orders
TOGETHER = 0
ADDRESS_FIRST = 1
DATA_FIRST = 2

# withdrawn accesses
WRITE = 0
READ = 1
WRITE_AND_READ = 2

# read sources
LITERAL = 0
BENCH_STALLS = 1

RESPONSES = {m.OKAY: 0, m.SLVERR: 2}

WIDTH_RESET = 16
WIDTHS = (0, 1, 8, 16, 17, 24, 40, 64, 100, 160, 256, 1024, 2047)


# The sweeps send the same lists many times, so keep the model's bins.
@functools.lru_cache(maxsize=None)
def _bin_alphas(header, segments, scale):
    return tuple(_model_bin_alphas(header, list(segments), scale))


_model_bin_alphas = m.bin_alphas
m.bin_alphas = lambda header, segments, scale: list(_bin_alphas(header, tuple(segments), scale))


# shapes

def centre(n):
    return 16 * n + 8


def backdrop_of(segments):
    """Winding just left of the bin on each row's centre line."""
    rows = []
    for py in range(16):
        y = centre(py)
        winding = 0
        for ax, ay, dx, dy in segments:
            if (ay <= y) == (ay + dy <= y):
                continue
            if ax + Fraction(dx * (y - ay), dy) < 0:
                winding += -1 if dy > 0 else 1
        rows.append(max(-32, min(31, winding)))
    return rows


def closed(points):
    return [(x0, y0, x1 - x0, y1 - y0)
            for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])]


def random_segments(rng, count):
    if count == 0:
        return []
    points = [(rng.randint(-320, 576), rng.randint(-320, 576)) for _ in range(max(count, 3))]
    segments = closed(points)
    if count >= 3 and rng.random() < 0.7:
        return segments
    return segments[:count]


def list_beats(segments, layer, backdrop=None, origin=(0, 0)):
    if backdrop is None:
        backdrop = backdrop_of(segments)
    header = m.encode_header(len(segments), layer, backdrop, *origin)
    return [header] + [m.encode_segment(*segment) for segment in segments]


def random_list(rng, count, layer=None):
    if layer is None:
        layer = rng.randrange(16)
    segments = random_segments(rng, count)
    backdrop = backdrop_of(segments)
    if rng.random() < 0.15:
        backdrop = [rng.randint(-32, 31) for _ in range(16)]
    origin = (rng.randrange(256), rng.randrange(256))
    return list_beats(segments, layer, backdrop, origin=origin)


def bank0_crossings():
    """Five segments, backdrop +1 on row 7, the only crossing in bank 0."""
    backdrop = [0] * 16
    backdrop[7] = 1
    segments = [(96, 100, 0, 40), (20, 40, 60, 0), (200, 232, -30, 0),
                (248, 8, 0, 0), (40, 200, 180, 0)]
    return backdrop, segments


def bank0_shape():
    """A closed square in bank 0 and a horizontal stroke in bank 1."""
    backdrop = [0] * 4 + [1] * 6 + [-1] * 6
    segments = closed([(40, 40), (40, 200), (200, 200), (200, 40)])
    segments.append((10, 100, 230, 0))
    return backdrop, segments


# programs

class Program:
    def __init__(self, name, watchdog):
        self.name = name
        self.watchdog = watchdog
        self.block = m.Block()
        self.words = []
        self.bins = []
        self.bin_index = {}
        self.header = None

    def op(self, code, a=0, b=0, c=0, d=0, payload=()):
        self.words.append(code << 120 | (d & 0xFFFFFF) << 96 | (c & MASK32) << 64
                          | (b & MASK32) << 32 | (a & MASK32))
        self.words.extend(payload)

    def entry(self, beats, alphas, long_bin):
        key = (tuple(beats), tuple(alphas), long_bin)
        if key not in self.bin_index:
            self.bin_index[key] = len(self.bins)
            self.bins.append(key)
        return self.bin_index[key]

    # segment stream

    def send(self, beats, last=True, alt_scale=None, block=None):
        """Queue beats on the stream, tlast on the last one if last."""
        block = block or self.block
        lengths = [len(lane) for lane in block.lanes]
        malformed = block.counters[m.MALFORMED_LISTS]
        whole = block.state == "header" and bool(beats[0] >> 127)
        for position, beat in enumerate(beats):
            if block.state == "header" and beat >> 127:
                self.header = beat
            final = last and position == len(beats) - 1
            if not block.push_beat(beat, final):
                raise RuntimeError(f"{self.name}: beat refused, no tile enabled")

        grown = [t for t in range(m.TILES) if len(block.lanes[t]) != lengths[t]]
        assert len(grown) <= 1
        lane = NO_LANE
        first = second = 0
        long_bin = False
        bad = block.counters[m.MALFORMED_LISTS] != malformed
        if grown:
            lane = grown[0]
            alphas = block.lanes[lane][-1]
            count = m.decode_header(self.header)["count"]
            long_bin = not bad and count > m.SEGMENT_UNITS
            stored = beats if whole and not bad else ()
            first = second = self.entry(stored, alphas, long_bin)
            if alt_scale is not None:
                assert stored
                other = m.bin_alphas(beats[0], beats[1:], alt_scale)
                second = self.entry(stored, other, long_bin)
        selected = int(alt_scale is not None)

        if grown and whole and not bad and len(beats) <= m.MAX_SEGMENTS + 1:
            self.op(OP_SEND_BIN, a=first | second << 16, b=lane | selected << 4)
        else:
            flags = lane | selected << 4 | int(last) << 5 | int(long_bin) << 6
            self.op(OP_SEND_RAW, a=first | second << 16, b=flags, c=len(beats), payload=beats)
        return lane

    def wait_stream(self):
        self.op(OP_WAIT_STREAM)

    def settle(self, addr):
        """Lists queued before a mask or width write are sent before it."""
        addr &= 0xFFC
        if addr == m.TILE_ENABLE or m.FEATHER_WIDTH <= addr < m.FEATHER_WIDTH + 64:
            self.wait_stream()

    def access_reset(self, access, kind, offset, addr, new, old):
        self.settle(addr)
        self.op(OP_ACCESS_RESET, a=access | kind << 4 | offset << 8 | addr << 16, b=new, c=old)
        if kind & CORE:
            self.block.reset()

    def withdrawn(self, access, offset, addr, data=0, strb=0xF, order=TOGETHER, other=None):
        """An access that cfg_rst_n withdraws offset clk cycles after it is presented.

        The master drops its valids in the reset and keeps its buses, or drives
        other = (addr, data, strb) on them. Nothing changes in the model.
        """
        other_addr, other_data, other_strb = other or (0, 0, 0)
        self.op(OP_WITHDRAWN, a=addr | strb << 12 | access << 16 | order << 20 | offset << 24,
                b=data, c=other_data,
                d=other_addr | other_strb << 12 | int(other is not None) << 16)

    def drain(self, quiet=16):
        self.op(OP_DRAIN, a=quiet)

    def wait(self, cycles):
        self.op(OP_WAIT, a=cycles)

    # AXI4-Lite

    def write(self, addr, data, strb=0xF, order=TOGETHER, skew=0, ready_delay=0):
        response = self.block.write(addr, data, strb)
        self.emit_write(addr, data, response, strb, order, skew, ready_delay)

    def emit_write(self, addr, data, response, strb=0xF, order=TOGETHER, skew=0, ready_delay=0,
                   settle=True):
        if settle:
            self.settle(addr)
        self.op(OP_WRITE, a=addr | strb << 12 | RESPONSES[response] << 16 | order << 20 | skew << 24,
                b=data, c=ready_delay)

    def read(self, addr, mask=MASK32, ready_delay=0, expect=None):
        data, response = self.block.read(addr)
        if expect is not None:
            data = expect
        source = BENCH_STALLS if addr & 0xFFC == m.STALL_CYCLES else LITERAL
        self.op(OP_READ, a=addr | RESPONSES[response] << 16 | source << 18,
                b=data, c=mask, d=ready_delay)

    def write_read(self, addr, data):
        self.settle(addr)
        response = self.block.write(addr, data)
        assert response == m.OKAY
        value, _ = self.block.read(addr)
        self.op(OP_WRITE_READ, a=addr, b=data, c=value)

    def counters(self):
        for addr in (m.BINS_ACCEPTED, m.ALPHAS_SENT, m.STALL_CYCLES, m.MALFORMED_LISTS, m.STATUS):
            self.read(addr)

    def reset_values(self):
        for addr in (m.CONTROL, m.STATUS, m.TILE_ENABLE):
            self.read(addr)
        for layer in range(16):
            self.read(m.FEATHER_WIDTH + 4 * layer)
        self.counters()

    # receiver, pacing and resets

    def tready(self, mode, low_permille=0, longest=1):
        self.op(OP_TREADY, a=mode, b=low_permille, c=longest)

    def pace(self, gap_permille, longest=1):
        self.op(OP_PACE, a=gap_permille, b=longest)

    def reset(self, kind=BOTH, core_cycles=16, config_cycles=8):
        if kind & CORE:
            self.block.reset()
        self.op(OP_RESET, a=kind, b=core_cycles, c=config_cycles)

    def quiet(self, cycles):
        self.op(OP_QUIET, a=cycles)

    def write_file(self):
        assert len(self.words) + 1 < BIN_BASE, f"{self.name}: program too long"
        assert BIN_BASE + BIN_WORDS * len(self.bins) <= IMAGE_WORDS, f"{self.name}: too many bins"
        path = os.path.join(CASES, f"top_{self.name}.hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/gen_top_cases.py, do not edit.\n")
            out.write(f"{MAGIC << 96 | self.watchdog:032x}\n")
            for word in self.words + [OP_END << 120]:
                out.write(f"{word:032x}\n")
            out.write(f"@{BIN_BASE:x}\n")
            for beats, alphas, long_bin in self.bins:
                out.write(f"{len(beats) | int(long_bin) << 8:032x}\n")
                for slot in range(m.MAX_SEGMENTS + 1):
                    out.write(f"{beats[slot] if slot < len(beats) else 0:032x}\n")
                for first in range(0, 22 * ALPHAS_PER_WORD, ALPHAS_PER_WORD):
                    word = 0
                    for index, alpha in enumerate(alphas[first:first + ALPHAS_PER_WORD]):
                        word |= alpha << (10 * index)
                    out.write(f"{word:032x}\n")
        return path


def set_widths(p, rng, layers=range(16)):
    for layer in layers:
        p.write(m.FEATHER_WIDTH + 4 * layer, rng.choice(WIDTHS))


# runs

def workload(rng):
    """Sustained short bins with tready high, for throughput and power."""
    p = Program("workload", watchdog=20000)
    p.reset()
    set_widths(p, rng)
    p.op(OP_RATE_BEGIN)

    # small lists first, so the eight tiles start close together
    for index in range(32 * m.TILES):
        if index < m.TILES:
            count = rng.choice((0, 1))
        else:
            count = rng.choice((0, 1, 2, 3, 3, 4, 4, 4, 4))
        p.send(random_list(rng, count))

    p.drain()
    p.op(OP_RATE_END)
    p.counters()
    return p


def registers(rng):
    p = Program("registers", watchdog=30000)
    p.reset()
    p.reset_values()

    # unmapped addresses and read-only registers
    for addr in (0x00C, 0x010, 0x03C, 0x080, 0x0FC, 0x110, 0x200, 0x7FC, 0xFFC):
        p.read(addr)
        p.write(addr, 0xFFFFFFFF)
    for addr in (m.STATUS, m.BINS_ACCEPTED, m.ALPHAS_SENT, m.STALL_CYCLES, m.MALFORMED_LISTS):
        p.write(addr, 0xFFFFFFFF)
        p.read(addr)
    p.read(m.TILE_ENABLE)
    p.read(m.FEATHER_WIDTH)

    # byte strobes, unused bits and the low address bits
    width = m.FEATHER_WIDTH + 4 * 2
    p.write(width, 0xFFFFFFFF, strb=0x1)
    p.read(width)
    p.write(width, 0x00000000, strb=0x2)
    p.read(width)
    p.write(width, 0x12345ABC, strb=0xC)
    p.read(width)
    p.write(width, 0xFFFFF923, strb=0x0)
    p.read(width)
    p.write(width, 0xFFFFF923)
    p.read(width)
    p.write(m.TILE_ENABLE, 0x00000000, strb=0xE)
    p.read(m.TILE_ENABLE)
    p.write(m.TILE_ENABLE, 0xFFFFFF5A)
    p.read(m.TILE_ENABLE)
    p.write(m.TILE_ENABLE | 0x3, 0xA5)
    p.read(m.TILE_ENABLE | 0x2)
    p.write(m.FEATHER_WIDTH + 4 * 9 + 1, 0x321)
    p.read(m.FEATHER_WIDTH + 4 * 9 + 3)
    p.write(m.TILE_ENABLE, 0xFF)

    # handshake orders and slow receivers
    p.write(m.FEATHER_WIDTH + 4 * 3, 48, order=ADDRESS_FIRST, skew=3)
    p.read(m.FEATHER_WIDTH + 4 * 3, ready_delay=3)
    p.write(m.FEATHER_WIDTH + 4 * 4, 80, order=DATA_FIRST, skew=2, ready_delay=4)
    p.read(m.FEATHER_WIDTH + 4 * 4, ready_delay=1)
    p.write(m.FEATHER_WIDTH + 4 * 4, 33, order=ADDRESS_FIRST, skew=1)
    p.read(m.FEATHER_WIDTH + 4 * 4)

    # write and read waiting together
    p.write_read(m.TILE_ENABLE, 0x3C)
    p.write_read(m.FEATHER_WIDTH + 4 * 7, 0x155)
    p.write_read(m.TILE_ENABLE, 0xFF)
    p.write_read(m.FEATHER_WIDTH + 4 * 7, 0x2A)

    # rotation over a sparse mask
    p.write(m.TILE_ENABLE, 0x5A)
    for _ in range(10):
        p.send(random_list(rng, rng.randrange(6)))
    p.write(m.TILE_ENABLE, 0x81)
    for _ in range(4):
        p.send(random_list(rng, rng.randrange(9)))

    # a list in progress keeps its tile
    beats = random_list(rng, 3)
    p.send(beats[:2], last=False)
    p.wait_stream()
    p.write(m.TILE_ENABLE, 0x02)
    p.send(beats[2:])
    p.send(random_list(rng, 2))

    # lists queued on a tile that is then disabled are still drawn
    p.write(m.TILE_ENABLE, 0x40)
    for _ in range(3):
        p.send(random_list(rng, 4))
    p.wait_stream()
    p.write(m.TILE_ENABLE, 0x01)
    p.send(random_list(rng, 1))
    p.send(random_list(rng, 6))

    # no tile enabled holds the stream until the next mask is written
    p.write(m.TILE_ENABLE, 0x00)
    after = copy.deepcopy(p.block)
    response = after.write(m.TILE_ENABLE, 0x08)
    p.send(random_list(rng, 2), block=after)
    p.op(OP_BLOCKED, a=64)
    p.block = after
    p.emit_write(m.TILE_ENABLE, 0x08, response, settle=False)
    p.wait_stream()
    p.write(m.TILE_ENABLE, 0xFF)
    p.drain()
    p.counters()

    # Writes of all ones one address bit away from CONTROL, with the counters
    # past zero, so a clear from any of them shows.
    for addr in (0x004, 0x010, 0x020, 0x080, 0x100, 0x200, 0x400, 0x800):
        p.write(addr, 0xFFFFFFFF)
    p.counters()

    # a width written while lists of its layer are queued
    set_widths(p, rng, range(4, 8))
    for index in range(24):
        p.send(random_list(rng, rng.randrange(5), layer=5 if index % 3 else 6))
    p.wait_stream()
    p.write(m.FEATHER_WIDTH + 4 * 5, 40)
    for index in range(16):
        p.send(random_list(rng, rng.randrange(9), layer=5 if index % 4 else 6))

    # a header taken before the write keeps the old scale
    beats = random_list(rng, 4, layer=5)
    p.send(beats[:3], last=False)
    p.wait_stream()
    p.write(m.FEATHER_WIDTH + 4 * 5, 100)
    p.send(beats[3:])
    p.send(random_list(rng, 4, layer=5))
    p.write(m.FEATHER_WIDTH + 4 * 5, 0)
    p.send(random_list(rng, 3, layer=5))
    p.drain()
    p.counters()

    # configuration reset alone under traffic keeps registers and streams
    p.write(m.TILE_ENABLE, 0xB5)
    for layer, width in ((0, 24), (1, 2047), (2, 17), (3, 1)):
        p.write(m.FEATHER_WIDTH + 4 * layer, width)
    for _ in range(40):
        p.send(random_list(rng, rng.randrange(9), layer=rng.randrange(4)))
    p.wait(60)
    p.reset(CONFIG)
    p.read(m.TILE_ENABLE)
    p.read(m.FEATHER_WIDTH + 4 * 1)
    p.write(m.FEATHER_WIDTH + 4 * 2, 64)
    p.read(m.FEATHER_WIDTH + 4 * 2)
    for _ in range(12):
        p.send(random_list(rng, rng.randrange(9), layer=2))
    p.drain()
    p.counters()

    # counter clear
    p.write(m.CONTROL, 0x0)
    p.counters()
    p.write(m.CONTROL, 0x1, strb=0xE)
    p.counters()
    p.write(m.CONTROL, 0xFFFFFFFF)
    p.counters()
    p.read(m.CONTROL)
    p.read(m.TILE_ENABLE)

    # A header-only list, then a list for a tile that the rotation reaches by
    # skipping disabled tiles and whose 16 slots are all taken. The receiver
    # holds that tile's first list, so tready must stay low until it lets go.
    for mask, full_tile in ((0x05, 0), (0x88, 7)):
        p.write(m.TILE_ENABLE, 1 << full_tile)
        p.tready(READY_LOW)
        p.send(random_list(rng, 2))
        p.wait_stream()
        p.wait(100)
        for _ in range(16):
            p.send(random_list(rng, rng.randrange(1, 5)))
        p.wait_stream()
        p.write(m.TILE_ENABLE, mask)
        p.send(list_beats([], rng.randrange(16), [rng.choice((0, 1)) for _ in range(16)]))
        p.send(random_list(rng, 4))
        p.op(OP_BLOCKED, a=64, b=1)
        p.tready(READY_HIGH)
        p.drain()
    p.write(m.TILE_ENABLE, 0xFF)
    p.counters()
    return p


def bursts(rng):
    """Lists landing across read bursts, and tready falling across them."""
    p = Program("bursts", watchdog=80000)
    p.reset()

    # the sweeps only move lists in time, so a small pool of bins will do
    pool = [random_list(rng, count) for count in (2, 3, 4, 4) * 6]
    picks = iter(pool * 40)

    # one enabled tile, so every list lands on buffer 2
    p.write(m.TILE_ENABLE, 0x04)
    for _ in range(2):
        p.send(next(picks))
    for offset in range(184, 232):
        p.op(OP_ALIGN, a=2, b=offset)
        p.send(next(picks))
    p.drain()

    # all tiles, each list of a round a little later than the last
    p.write(m.TILE_ENABLE, 0xFF)
    for _ in range(2 * m.TILES):
        p.send(next(picks))
    for step in range(32):
        p.op(OP_ALIGN, a=0, b=176 + step)
        for tile in range(m.TILES):
            p.send(next(picks))
            p.wait_stream()
            p.wait((tile * 5) % 11)
    p.drain()

    # The next bin's read burst comes about 207 to 226 cycles after the first
    # alpha of the bin before, and a stall lands a few cycles after tready
    # falls, so the drops sweep from a little ahead of the burst to its end.
    p.write(m.TILE_ENABLE, 0x20)
    for _ in range(2):
        p.send(next(picks))
    for step in range(36):
        p.op(OP_ALIGN, a=5, b=4)
        p.send(next(picks))
        p.op(OP_PULSE, a=187 + step, b=40 + 12 * (step % 3))
    p.drain()

    # the same with all tiles, whose bursts follow one another
    p.write(m.TILE_ENABLE, 0xFF)
    for _ in range(2 * m.TILES):
        p.send(next(picks))
    for step in range(16):
        p.op(OP_ALIGN, a=0, b=4)
        for _ in range(m.TILES):
            p.send(next(picks))
        p.op(OP_PULSE, a=186 + 3 * step, b=(48, 3, 64, 1)[step % 4])
    p.drain()

    # A header-only list is written whole in the closing cycle after its one
    # beat, so a header taken while the buffer is reserved lands in the burst.
    # Buffer 7 has the longest bus, and each list has its own backdrop, so a
    # header lost to a read shows.
    p.write(m.TILE_ENABLE, 0x80)
    for _ in range(2):
        p.send(next(picks))
    for offset in range(184, 232):
        p.op(OP_ALIGN, a=7, b=offset)
        p.send(list_beats([], rng.randrange(16), [rng.choice((-1, 0, 0, 1)) for _ in range(16)]))
    p.drain()
    p.write(m.TILE_ENABLE, 0xFF)
    p.counters()
    return p


def projection_lists(layer):
    """Lists that reach the high and the low columns of the projection product.

    The first two lines start far outside the bin and cross it, so dot reaches
    2^19 and dot*recip_m 2^34. The other two carry reciprocal fields that the
    host never sends (recip_e of 1 and 2), so a product bit at 2^14 is worth
    4096 or more in t. Each goes in every unit's slot, behind far points.
    """
    tests = [m.encode_segment(-893, -1518, 1212, 1858),
             m.encode_segment(-1327, 240, 1569, -120)]
    for ax, ay, dx, dy, recip_m, recip_e in ((132, 259, 4, -8, 14, 1), (20, 55, 10, 21, 15, 2)):
        dot0 = (8 - ax) * dx + (8 - ay) * dy
        cross0 = (8 - ax) * dy - (8 - ay) * dx
        tests.append(m.encode_segment_fields(ax, ay, dx, dy, recip_m, recip_e, dot0, cross0))
    return in_every_slot(tests, layer)


def in_every_slot(tests, layer):
    """Each test segment alone in each unit's slot, behind far points."""
    far = m.encode_segment(2000, 2000, 0, 0)
    lists = []
    for test in tests:
        crossing = m.decode_segment(test)
        backdrop = backdrop_of([(crossing["ax"], crossing["ay"], crossing["dx"], crossing["dy"])])
        for slot in range(m.SEGMENT_UNITS):
            segments = [far] * slot + [test]
            header = m.encode_header(len(segments), layer, backdrop)
            lists.append([header] + segments)
    return lists


def distance_lists(layer):
    """Steep lines 24 to 32 pixels left of the bin, for the widest feather.

    The carries out of column 16 of the distance square meet in one full
    adder, and ex alone sets them. Below 32 pixels two of them are set only
    when ex has bits 3, 4, 11 and 12 and two of the bit pairs (5, 10), (6, 9)
    and (7, 8), so the offset is at least 28 pixels and has fractional bits
    that only a line at an angle gives. Alpha still has a slope there at a
    scale of 512, and each line puts 15 to 20 pixels of a bin on such offsets.
    """
    return in_every_slot([m.encode_segment(-399, -838, 14, 1945),
                          m.encode_segment(-418, -853, -8, 2037)], layer)


def short_shift_lists(layer):
    """A horizontal segment with recip_m 1 and recip_e 0, fields the host never sends.

    t is then dot itself, in range over about 12 pixels of each row, and a
    product bit stuck from column 3 up changes alphas of the bin. The host's
    exponent is 9 or more for any line of a pixel or longer, which hides the
    low columns.
    """
    return in_every_slot([m.encode_segment_fields(99, 119, 174, 0, 1, 0, -8259, 0)], layer)


def near_tie_lists(layer):
    """Two raw horizontal segments whose d2 at pixel (0, 0) differ by 4 across a square.

    The first gives ex 66 and ey 0 (d2 4356, a root of 66), the second ex 16
    and ey 64 (d2 4352, a root of 65). Their pairs in the min tree then hold
    values that a compare off by its bit 2 would take the wrong way, and at a
    scale of 65535 the root's last step moves alpha. The lists put the first
    in unit 0 or 1 and the second in unit 2 or 3.
    """
    far = m.encode_segment(2000, 2000, 0, 0)
    nearer = m.encode_segment_fields(7, 4, 1, 0, 1, 0, 0, 0)
    farther = m.encode_segment_fields(3, 8, 1, 0, 1, 0, 28672, 0)
    lists = []
    for first in range(2):
        for second in range(2, 4):
            segments = [far] * 4
            segments[first] = farther
            segments[second] = nearer
            lists.append([m.encode_header(4, layer, [0] * 16)] + segments)
    return lists


def transitions(rng):
    p = Program("transitions", watchdog=30000)
    p.reset()
    set_widths(p, rng)

    # idle latency of every column, short and long
    for counts in ((4, 5, 0, 8, 1, 6, 3, 7), (5, 4, 8, 0, 6, 1, 7, 3)):
        for count in counts:
            p.send(random_list(rng, count))
        p.drain()

    # queued transitions on every lane
    backdrop, segments = bank0_crossings()
    crossing = list_beats(segments, 2, backdrop)
    backdrop, segments = bank0_shape()
    square = list_beats(segments, 3, backdrop)
    pattern = (8, 4, 8, 5, 0, 5, 0, 8, 5, 5, 4, 4)
    sequences = [pattern[tile:] + pattern[:tile] for tile in range(m.TILES)]
    for step in range(len(pattern)):
        for tile in range(m.TILES):
            count = sequences[tile][step]
            if count == 5 and tile % 2 == 0:
                p.send(crossing)
            elif count == 5 and tile % 4 == 1:
                p.send(square)
            else:
                p.send(random_list(rng, count))
    p.drain()

    # every tile and unit through the far ends of the projection product
    layer = 9
    p.write(m.FEATHER_WIDTH + 4 * layer, 1024)
    for beats in projection_lists(layer):
        for _ in range(m.TILES):
            p.send(beats)
    p.drain()

    # far offsets of the distance square, the low product columns and a near
    # tie in the min tree
    for layer, width, lists in ((10, 2047, distance_lists), (11, 256, short_shift_lists),
                                (12, 16, near_tie_lists)):
        p.write(m.FEATHER_WIDTH + 4 * layer, width)
        for beats in lists(layer):
            for _ in range(m.TILES):
                p.send(beats)
    p.drain()
    p.counters()
    return p


def malformed(rng):
    p = Program("malformed", watchdog=30000)
    p.reset()

    def segments_of(count):
        return [m.encode_segment(*segment) for segment in random_segments(rng, count)]

    def header(count, layer=0):
        return m.encode_header(count, layer, [rng.randint(-3, 3) for _ in range(16)])

    marker = 1 << 127
    cases = [
        [header(9)] + segments_of(9),                    # count over the limit
        [header(15)] + segments_of(2),
        [header(12)],                                    # tlast on the header
        [header(5)] + segments_of(3),                    # tlast early
        [header(1)],
        [header(2)] + segments_of(4),                    # tlast late
        [header(0)] + segments_of(1),
        [header(3)] + segments_of(1) + [segments_of(1)[0] | marker] + segments_of(1),
        [header(4)] + segments_of(3) + [segments_of(1)[0] | marker],
        [header(8)] + segments_of(8) + segments_of(1),
    ]
    fragments = [
        segments_of(1),
        segments_of(3),
        segments_of(1) + [header(2)] + segments_of(2),
    ]
    for index, beats in enumerate(cases):
        p.send(random_list(rng, rng.randrange(9)))
        p.send(beats)
        if index < len(fragments):
            p.send(fragments[index])
    p.send(random_list(rng, m.MAX_SEGMENTS))
    p.send(random_list(rng, 0))

    # zero fields and the origin are ignored
    beats = random_list(rng, 4, layer=7)
    p.send(beats)
    junk = [beats[0] | 0x55 << 120] + [beat | 0x2B << 121 for beat in beats[1:]]
    p.send(junk)
    p.drain()
    p.counters()

    # rst_n before each beat of a long list and of a short one
    for size, cut in [(8, cut) for cut in range(9)] + [(1, 0), (1, 1)]:
        for _ in range(rng.randrange(1, 12)):
            p.send(random_list(rng, rng.randrange(9)))
        beats = random_list(rng, size)
        if cut:
            p.send(beats[:cut], last=False)
        p.wait_stream()
        p.reset(CORE)
        if cut:
            p.send(beats[cut:])
        else:
            p.send(beats)
        if size == 8 and cut == 5:
            p.write(m.TILE_ENABLE, 0x0C)
        p.send(random_list(rng, rng.randrange(9)))
        p.send(random_list(rng, 2))
        p.drain()
        p.counters()
    return p


def backpressure(rng):
    p = Program("backpressure", watchdog=60000)
    p.reset()
    set_widths(p, rng)

    # random receiver and gaps on the stream
    p.tready(READY_RANDOM, 400, 12)
    p.pace(300, 6)
    for _ in range(64):
        p.send(random_list(rng, rng.randrange(9)))
    p.drain()
    p.counters()

    # short drops only
    p.tready(READY_RANDOM, 150, 2)
    p.pace(0)
    for _ in range(32):
        p.send(random_list(rng, rng.randrange(5)))
    p.drain()

    # a receiver that waits for tvalid
    p.tready(READY_AFTER_VALID)
    for _ in range(32):
        p.send(random_list(rng, rng.randrange(9)))
    p.drain()

    # held low with every tile holding a queued list
    p.tready(READY_HIGH)
    for _ in range(2 * m.TILES):
        p.send(random_list(rng, rng.randrange(5)))
    p.wait_stream()
    p.tready(READY_LOW)
    p.wait(200)
    p.read(m.STATUS, mask=0xFF03, expect=0xFF01)
    p.tready(READY_HIGH)
    p.drain()
    p.counters()
    return p


def resets(rng):
    """Resets from a random start and under traffic."""
    p = Program("resets", watchdog=60000)

    # first reset with tready low
    p.tready(READY_LOW)
    p.reset()
    p.quiet(40)
    p.tready(READY_HIGH)
    p.quiet(16)
    p.reset_values()
    for _ in range(16):
        p.send(random_list(rng, rng.randrange(9)))
    p.drain()

    # scan shift, then both resets with tready low
    for _ in range(24):
        p.send(random_list(rng, rng.randrange(9)))
    p.wait_stream()
    p.tready(READY_LOW)
    p.wait(150)
    p.op(OP_SCAN, a=48)
    p.reset()
    p.quiet(30)
    p.tready(READY_HIGH)
    p.quiet(16)
    p.reset_values()
    for _ in range(16):
        p.send(random_list(rng, rng.randrange(9)))
    p.drain()

    # rst_n alone while stalled, tready held low through it
    p.write(m.TILE_ENABLE, 0x7E)
    for _ in range(24):
        p.send(random_list(rng, rng.randrange(9)))
    p.wait_stream()
    p.tready(READY_LOW)
    p.wait(100)
    p.reset(CORE)
    p.quiet(30)
    p.tready(READY_HIGH)
    p.quiet(10)
    p.read(m.TILE_ENABLE)
    for _ in range(12):
        p.send(random_list(rng, rng.randrange(9)))
    p.drain()
    p.counters()

    # each reset at its minimum length under traffic, cut at a random beat
    for kind in (CORE, CONFIG, BOTH) * 3:
        mask = rng.randrange(1, 256)
        p.write(m.TILE_ENABLE, mask)
        set_widths(p, rng, rng.sample(range(16), 3))
        p.tready(READY_RANDOM, rng.choice((0, 100, 300)), 8)
        for _ in range(rng.randrange(4, 20)):
            p.send(random_list(rng, rng.randrange(9)))
        beats = random_list(rng, rng.randrange(9))
        cut = rng.randrange(len(beats))
        if cut:
            p.send(beats[:cut], last=False)
        p.wait_stream()
        p.reset(kind)
        p.read(m.TILE_ENABLE)
        if cut:
            p.send(beats[cut:])
        else:
            p.send(beats)
        for _ in range(rng.randrange(2, 10)):
            p.send(random_list(rng, rng.randrange(9)))
        p.tready(READY_HIGH)
        p.drain()
        p.counters()
        p.write(m.TILE_ENABLE, 0xFF)
    return p


def access_resets(rng):
    """Each reset asserted in each cycle of an AXI4-Lite transfer."""
    p = Program("access_resets", watchdog=60000)
    p.reset()
    layer = 6
    addr = m.FEATHER_WIDTH + 4 * layer
    old, new = 40, 100

    # FEATHER_WIDTH write, divider running
    for kind, offsets in ((CORE, range(48)), (CONFIG, range(0, 48, 2)), (BOTH, range(0, 48, 2))):
        for offset in offsets:
            p.write(addr, old)
            p.access_reset(0, kind, offset, addr, new, old)
            settled = WIDTH_RESET if kind & CORE else old
            p.block.write(addr, settled)
            check = kind == CONFIG or offset % 4 == 0
            if check:
                p.send(random_list(rng, rng.randrange(5), layer=layer),
                       alt_scale=m.scale_from_width(new))
            final = rng.choice((24, 64, 160))
            p.write(addr, final)
            p.read(addr)
            if check:
                p.send(random_list(rng, rng.randrange(5), layer=layer))
                if kind & CORE:
                    p.drain()
        p.drain()

    # TILE_ENABLE write and read
    for access in (0, 1):
        for kind, offsets in ((CORE, range(20)), (CONFIG, range(0, 20, 2)), (BOTH, range(0, 20, 2))):
            for offset in offsets:
                p.write(m.TILE_ENABLE, 0x5A)
                p.access_reset(access, kind, offset, m.TILE_ENABLE, 0x3C, 0x5A)
                p.write(m.TILE_ENABLE, 0xFF)
                p.read(m.TILE_ENABLE)
    p.send(random_list(rng, 3))
    p.drain()
    p.counters()
    return p


def withdrawn(rng):
    """AXI4-Lite accesses that the master's cfg_rst_n withdraws before their handshake.

    Each is presented after a cfg_clk edge with the slave idle. The slave
    raises its readys at the next edge (C0), so the handshake edge is C1.
    cfg_rst_n comes 1 clk cycle after the presentation (first low edge C0), or
    2 or 3 (first low edge C1, with the readys up). Every register is read
    back after each one.
    """
    p = Program("withdrawn", watchdog=40000)
    p.reset()
    set_widths(p, rng)

    # counters away from zero, so a clear shows: lists, stalls, a malformed list
    p.tready(READY_RANDOM, 300, 6)
    for _ in range(8):
        p.send(random_list(rng, rng.randrange(5)))
    p.send(random_list(rng, 3)[:2])
    p.drain()
    p.tready(READY_HIGH)
    p.write(m.TILE_ENABLE, 0xA5)
    p.reset_values()  # every register against the model

    offsets = range(1, 4)
    width_1 = m.FEATHER_WIDTH + 4 * 1
    width_11 = m.FEATHER_WIDTH + 4 * 11
    # Each case writes its own values, so a write let through shows even where
    # one before it got through too. Only the counters' clear repeats.
    step = iter(range(64))

    # writes: the access, and what the master drives in its reset instead
    writes = ((width_1, 0x123, 0xF, (width_11, 0x7CE, 0xF)),
              (m.TILE_ENABLE, 0x3C, 0x1, (m.CONTROL, 0x1, 0xF)),
              (m.CONTROL, 0x1, 0xF, (m.TILE_ENABLE, 0x00, 0xF)))
    for addr, data, strb, (other_addr, other_data, other_strb) in writes:
        for keep in (False, True):
            for offset in offsets:
                k = next(step)
                new = data if addr == m.CONTROL else data + k
                other = None if keep else (other_addr, other_data if other_addr == m.CONTROL
                                           else other_data + k, other_strb)
                p.withdrawn(WRITE, offset, addr, new, strb, other=other)

    # only one of AWVALID and WVALID up as the reset comes
    for order in (ADDRESS_FIRST, DATA_FIRST):
        for keep in (False, True):
            for offset in offsets:
                k = next(step)
                other = None if keep else (width_11, 0x7CE - k, 0xF)
                p.withdrawn(WRITE, offset, width_1, 0x123 + k, order=order, other=other)

    # reads, a counter's among them
    reads = ((m.BINS_ACCEPTED, width_11), (m.TILE_ENABLE, m.CONTROL), (0x0FC, m.MALFORMED_LISTS))
    for addr, other_addr in reads:
        for keep in (False, True):
            for offset in offsets:
                other = None if keep else (other_addr, 0, 0)
                p.withdrawn(READ, offset, addr, other=other)

    # a write and a read waiting together, the write first
    for keep in (False, True):
        for offset in offsets:
            k = next(step)
            other = None if keep else (m.TILE_ENABLE, k, 0xF)
            p.withdrawn(WRITE_AND_READ, offset, width_1, 0x123 + k, other=other)

    p.reset_values()
    p.send(random_list(rng, 3))
    p.drain()
    p.counters()
    return p


RUNS = (workload, registers, bursts, transitions, malformed, backpressure, resets, access_resets,
        withdrawn)


def main():
    os.makedirs(CASES, exist_ok=True)
    for number, run in enumerate(RUNS):
        program = run(random.Random(0x5D0 + number))
        path = program.write_file()
        print(f"{os.path.relpath(path, os.path.join(HERE, '..'))}: "
              f"{len(program.words)} program words, {len(program.bins)} bins")


if __name__ == "__main__":
    main()
