"""Bit-exact reference model of Taree-SDM.

Each step of the arithmetic is a function of its own, so that unit benches
can compare one stage. ``Block`` gives the whole top at the level of lists,
registers and lanes, with no notion of cycles.
"""

import math

SEGMENT_UNITS = 4
MAX_SEGMENTS = 2 * SEGMENT_UNITS
TILES = 8
PIXELS = 256

D2_MAX = 2**32 - 1
MASK128 = (1 << 128) - 1
HEADER_MARK = 1 << 127


# field helpers

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _field(beat, low, bits):
    return (beat >> low) & ((1 << bits) - 1)


def _check_signed(name, value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name}={value} does not fit {bits}-bit two's complement")


def wrap26(value):
    return _signed(value, 26)


# record formats

def encode_header(count, layer, backdrop, origin_x=0, origin_y=0):
    if not 0 <= count <= 15:
        raise ValueError(f"count={count} does not fit 4 bits")
    if not 0 <= layer <= 15:
        raise ValueError(f"layer={layer} out of range")
    if len(backdrop) != 16:
        raise ValueError("backdrop needs 16 rows")
    beat = HEADER_MARK
    beat |= (origin_x & 0xFF) | (origin_y & 0xFF) << 8
    beat |= count << 16 | layer << 20
    for row, winding in enumerate(backdrop):
        _check_signed(f"backdrop[{row}]", winding, 6)
        beat |= (winding & 0x3F) << (24 + 6 * row)
    return beat


def reciprocal(dx, dy):
    """Return (recip_m, recip_e) for the direction (dx, dy)."""
    length2 = dx * dx + dy * dy
    if length2 == 0:
        return 0, 0
    k = length2.bit_length()
    # 2**(15+k) / L never lands on a half, so rounding half up is exact
    mantissa = (2 ** (16 + k) + length2) // (2 * length2)
    return min(65535, mantissa), k


def encode_segment(ax, ay, dx, dy):
    for name, value in (("ax", ax), ("ay", ay), ("dx", dx), ("dy", dy)):
        _check_signed(name, value, 12)
    recip_m, recip_e = reciprocal(dx, dy)
    dot0 = (8 - ax) * dx + (8 - ay) * dy
    cross0 = (8 - ax) * dy - (8 - ay) * dx
    _check_signed("dot0", dot0, 26)
    _check_signed("cross0", cross0, 26)
    return encode_segment_fields(ax, ay, dx, dy, recip_m, recip_e, dot0, cross0)


def encode_segment_fields(ax, ay, dx, dy, recip_m, recip_e, dot0, cross0):
    """Pack raw field values, masked to their widths, with no host rule."""
    beat = ax & 0xFFF
    beat |= (ay & 0xFFF) << 12
    beat |= (dx & 0xFFF) << 24
    beat |= (dy & 0xFFF) << 36
    beat |= (recip_m & 0xFFFF) << 48
    beat |= (recip_e & 0x1F) << 64
    beat |= (dot0 & 0x3FFFFFF) << 69
    beat |= (cross0 & 0x3FFFFFF) << 95
    return beat


def decode_header(beat):
    return {
        "marker": _field(beat, 127, 1),
        "origin_x": _field(beat, 0, 8),
        "origin_y": _field(beat, 8, 8),
        "count": _field(beat, 16, 4),
        "layer": _field(beat, 20, 4),
        "backdrop": [_signed(_field(beat, 24 + 6 * row, 6), 6) for row in range(16)],
    }


def decode_segment(beat):
    return {
        "marker": _field(beat, 127, 1),
        "ax": _signed(_field(beat, 0, 12), 12),
        "ay": _signed(_field(beat, 12, 12), 12),
        "dx": _signed(_field(beat, 24, 12), 12),
        "dy": _signed(_field(beat, 36, 12), 12),
        "recip_m": _field(beat, 48, 16),
        "recip_e": _field(beat, 64, 5),
        "dot0": _signed(_field(beat, 69, 26), 26),
        "cross0": _signed(_field(beat, 95, 26), 26),
    }


# arithmetic

def scale_from_width(w):
    return min(65535, 2**20 // max(w & 0x7FF, 1))


def isqrt(n):
    return math.isqrt(n)


def segment_eval(seg, px, py):
    ax, ay, dx, dy = seg["ax"], seg["ay"], seg["dx"], seg["dy"]
    dot0, cross0 = seg["dot0"], seg["cross0"]

    # stepped products
    x_centre = 16 * px + 8
    y_centre = 16 * py + 8
    rx = x_centre - ax
    ry = y_centre - ay
    dot = wrap26(dot0 + 16 * (px * dx + py * dy))
    cross = wrap26(cross0 + 16 * (px * dy - py * dx))
    edge = wrap26(cross0 - 8 * dy - 16 * py * dx)

    # distance to the clamped projection
    t = min(max((dot * seg["recip_m"]) >> seg["recip_e"], 0), 32768)
    ex = (rx * 32768 - t * dx) >> 11
    ey = (ry * 32768 - t * dy) >> 11
    d2 = min(ex * ex + ey * ey, D2_MAX)

    # crossing of the row's centre line
    by = ay + dy
    spans = (ay <= y_centre) != (by <= y_centre)
    if dy > 0:
        left, right = cross > 0, edge <= 0
    else:
        left, right = cross < 0, edge >= 0
    w = (-1 if dy > 0 else 1) if (spans and left and right) else 0
    return d2, w


def alpha_from(dist, inside, scale):
    u = (dist * scale) >> 12
    q = min(2048 + u, 4095) if inside else max(2048 - u, 0)
    q2 = (q * q) >> 12
    t = 12288 - 2 * q
    s = (q2 * t) >> 12
    return (s * 1023 + 2048) >> 12


def pixel_eval(header, segs, px, py, scale):
    d2min = D2_MAX
    winding = header["backdrop"][py]
    for seg in segs[:header["count"]]:
        d2, w = segment_eval(seg, px, py)
        d2min = min(d2min, d2)
        winding += w
    return alpha_from(isqrt(d2min), winding != 0, scale)


def bin_alphas(header_beat, segment_beats, scale):
    header = decode_header(header_beat)
    count = header["count"]
    if count > MAX_SEGMENTS or len(segment_beats) < count:
        raise ValueError(f"count {count} with {len(segment_beats)} segment beats")
    segs = [decode_segment(beat) for beat in segment_beats[:count]]
    return [pixel_eval(header, segs, p % 16, p // 16, scale) for p in range(PIXELS)]


# registers

CONTROL = 0x000
STATUS = 0x004
TILE_ENABLE = 0x008
FEATHER_WIDTH = 0x040
BINS_ACCEPTED = 0x100
ALPHAS_SENT = 0x104
STALL_CYCLES = 0x108
MALFORMED_LISTS = 0x10C

OKAY = "OKAY"
SLVERR = "SLVERR"

_COUNTERS = (BINS_ACCEPTED, ALPHAS_SENT, STALL_CYCLES, MALFORMED_LISTS)


def _strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Block:
    """The top's function on lists: loader, rotation, registers and lanes.

    Writes and beats are applied in the order the caller gives them. What
    only timing decides reads as for a drained, idle block: STATUS reads 0,
    ALPHAS_SENT counts every alpha of every closed list, and STALL_CYCLES
    counts only what the caller adds with add_stall_cycles.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """rst_n: registers, counters, rotation and the lanes start afresh."""
        self.tile_enable = 0xFF
        self.widths = [16] * 16
        self.scales = [scale_from_width(16)] * 16
        self.counters = dict.fromkeys(_COUNTERS, 0)
        self.lanes = [[] for _ in range(TILES)]
        self.last_tile = TILES - 1
        self.state = "header"
        self.header = None
        self.tile = None
        self.scale = None
        self.segments = []
        self.malformed = False

    def cfg_reset(self):
        """cfg_rst_n alone changes nothing that the registers hold."""

    # AXI4-Lite

    def write(self, addr, data, strb=0xF):
        addr &= 0xFFC
        mask = _strobe_mask(strb)
        if addr == CONTROL:
            if data & mask & 1:
                for counter in _COUNTERS:
                    self.counters[counter] = 0
            return OKAY
        if addr == TILE_ENABLE:
            mask &= 0xFF
            self.tile_enable = (self.tile_enable & ~mask | data & mask) & 0xFF
            return OKAY
        layer = self._layer(addr)
        if layer is not None:
            mask &= 0x7FF
            width = (self.widths[layer] & ~mask | data & mask) & 0x7FF
            self.widths[layer] = width
            self.scales[layer] = scale_from_width(width)
            return OKAY
        return SLVERR

    def read(self, addr):
        addr &= 0xFFC
        if addr in (CONTROL, STATUS):
            return 0, OKAY
        if addr == TILE_ENABLE:
            return self.tile_enable, OKAY
        layer = self._layer(addr)
        if layer is not None:
            return self.widths[layer], OKAY
        if addr in self.counters:
            return self.counters[addr], OKAY
        return 0, SLVERR

    @staticmethod
    def _layer(addr):
        if FEATHER_WIDTH <= addr < FEATHER_WIDTH + 64:
            return (addr - FEATHER_WIDTH) // 4
        return None

    def add_stall_cycles(self, cycles=1):
        self._count(STALL_CYCLES, cycles)

    def _count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & 0xFFFFFFFF

    # segment stream

    def _next_tile(self):
        for step in range(1, TILES + 1):
            tile = (self.last_tile + step) % TILES
            if self.tile_enable >> tile & 1:
                return tile
        return None

    def push_beat(self, data, last):
        """Apply one accepted beat. Returns False, changing nothing, for a
        beat in header position while no tile is enabled, since the block
        holds tready low then."""
        data &= MASK128
        last = bool(last)

        if self.state == "drop":
            if last:
                self.state = "header"
            return True

        if self.state == "header":
            tile = self._next_tile()
            if tile is None:
                return False
            if not data & HEADER_MARK:
                self._count(MALFORMED_LISTS)
                self.state = "header" if last else "drop"
                return True
            self._count(BINS_ACCEPTED)
            self.last_tile = tile
            self.tile = tile
            self.header = data
            self.scale = self.scales[_field(data, 20, 4)]
            self.segments = []
            self.malformed = _field(data, 16, 4) > MAX_SEGMENTS
            self.state = "segments"
            if last:
                self._close()
            return True

        count = _field(self.header, 16, 4)
        if data & HEADER_MARK or len(self.segments) >= count:
            self.malformed = True
        self.segments.append(data)
        if last:
            self._close()
        return True

    def _close(self):
        count = _field(self.header, 16, 4)
        if len(self.segments) != count:
            self.malformed = True
        if self.malformed:
            self._count(MALFORMED_LISTS)
            alphas = [0] * PIXELS
        else:
            alphas = bin_alphas(self.header, self.segments, self.scale)
        self.lanes[self.tile].append(alphas)
        self._count(ALPHAS_SENT, PIXELS)
        self.state = "header"
        self.header = None
        self.segments = []


def run_stream(beats, widths=None, tile_enable=0xFF):
    """Push (data, last) beats through a fresh block and return its lanes."""
    block = Block()
    block.write(TILE_ENABLE, tile_enable)
    for layer, width in enumerate(widths or []):
        block.write(FEATHER_WIDTH + 4 * layer, width)
    for data, last in beats:
        if not block.push_beat(data, last):
            raise RuntimeError("no tile enabled for a header")
    return block.lanes
