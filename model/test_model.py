#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as m  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def row_centre(py):
    return 16 * py + 8


# feather scale
check("scale w=16", m.scale_from_width(16), 65535)
check("scale w=17", m.scale_from_width(17), 61680)
check("scale w=0", m.scale_from_width(0), 65535)
check("scale w=1024", m.scale_from_width(1024), 1024)
check("scale w=2047", m.scale_from_width(2047), 512)

# square root edges
for n, root in ((0, 0), (1, 1), (3, 1), (4, 2), (65535**2 - 1, 65534),
                (65535**2, 65535), (2**32 - 1, 65535)):
    check(f"isqrt({n})", m.isqrt(n), root)

# smoothstep ends and one step worked by hand:
# u = 64*65535>>12 = 1023, Q = 1025, Q2 = 256, T = 10238, S = 639, alpha = 160
check("alpha on the edge", m.alpha_from(0, False, 65535), 512)
check("alpha on the edge inside", m.alpha_from(0, True, 1), 512)
check("alpha half pixel in", m.alpha_from(128, True, 65535), 1023)
check("alpha half pixel out", m.alpha_from(128, False, 65535), 0)
check("alpha quarter pixel out", m.alpha_from(64, False, 65535), 160)
check("alpha far in, widest feather", m.alpha_from(65535, True, 512), 1023)

# host rules
check("recip point", m.reciprocal(0, 0), (0, 0))
check("recip saturates", m.reciprocal(1, 0), (65535, 1))
check("recip 3", m.reciprocal(3, 0), (58254, 4))
check("recip 30", m.reciprocal(0, 30), (37283, 10))

down = m.decode_segment(m.encode_segment(96, 100, 0, 30))
check("segment fields", down, {"marker": 0, "ax": 96, "ay": 100, "dx": 0, "dy": 30,
                               "recip_m": 37283, "recip_e": 10,
                               "dot0": -2760, "cross0": -2640})
check("negative fields", m.decode_segment(m.encode_segment(-2048, -5, 2047, -1))["ax"], -2048)

header = m.encode_header(5, 3, [1] * 16, origin_x=0x12, origin_y=0x34)
decoded = m.decode_header(header)
check("header marker", header >> 127, 1)
check("header fields", (decoded["count"], decoded["layer"], decoded["origin_x"],
                        decoded["origin_y"]), (5, 3, 0x12, 0x34))
check("backdrop signs", m.decode_header(m.encode_header(0, 0, [-32, 31] * 8))["backdrop"][:2],
      [-32, 31])

# downward segment at x = 6 crossing row 7, at pixel (10,7):
# dot = 600, cross = 2160, edge = -2880, t = 21845, ex = 1152, ey = 0
check("down crossing right of it", m.segment_eval(down, 10, 7), (1152**2, -1))
check("down crossing left of it", m.segment_eval(down, 3, 7), (640**2, 0))
check("down crossing, pixel 6", m.segment_eval(down, 6, 7), (128**2, -1))
check("down, row 5 not spanned", m.segment_eval(down, 10, 5)[1], 0)

up = m.decode_segment(m.encode_segment(96, 130, 0, -30))
check("up crossing", m.segment_eval(up, 10, 7)[1], 1)

# a crossing exactly at a pixel centre is not counted there
at_centre = m.decode_segment(m.encode_segment(104, 100, 0, 30))
check("crossing at centre", m.segment_eval(at_centre, 6, 7)[1], 0)
check("crossing next pixel", m.segment_eval(at_centre, 7, 7)[1], -1)

# a crossing at x = 0 counts
at_zero = m.decode_segment(m.encode_segment(0, 100, 0, 30))
check("crossing at x=0", m.segment_eval(at_zero, 0, 7)[1], -1)
beyond = m.decode_segment(m.encode_segment(-1, 100, 0, 30))
check("crossing left of the bin", m.segment_eval(beyond, 0, 7)[1], 0)

# a vertex on the centre line counts once
upper = m.decode_segment(m.encode_segment(96, 100, 0, 20))
lower = m.decode_segment(m.encode_segment(96, 120, 0, 20))
check("vertex on centre line", m.segment_eval(upper, 10, 7)[1] + m.segment_eval(lower, 10, 7)[1], -1)

# horizontal segments never count, even on the centre line
flat = m.decode_segment(m.encode_segment(0, row_centre(7), 200, 0))
check("horizontal on centre line", m.segment_eval(flat, 5, 7), (0, 0))
check("horizontal below", m.segment_eval(m.decode_segment(m.encode_segment(0, 130, 200, 0)), 5, 7)[1], 0)

# a point gives the distance to its position
point = m.decode_segment(m.encode_segment(40, 40, 0, 0))
check("point", m.segment_eval(point, 0, 0), (2 * (32 * 16) ** 2, 0))

# five-segment bin, row 7, backdrop +1, one downward crossing at x = 6 in bank 0
far = [m.encode_segment(0, 248, 32, 0), m.encode_segment(200, 248, 40, 0),
       m.encode_segment(248, 0, 0, 0), m.encode_segment(248, 200, 0, 0)]
backdrop = [0] * 16
backdrop[7] = 1
five = m.encode_header(5, 0, backdrop)
alphas = m.bin_alphas(five, [m.encode_segment(96, 100, 0, 30)] + far, 65535)
check("five-segment bin, pixel (10,7)", alphas[16 * 7 + 10], 0)
check("five-segment bin, pixel (3,7)", alphas[16 * 7 + 3], 1023)
check("five-segment bin, pixel (3,6)", alphas[16 * 6 + 3], 0)

# empty bins
check("empty bin, backdrop 0", m.bin_alphas(m.encode_header(0, 0, [0] * 16), [], 65535), [0] * 256)
check("empty bin, backdrop 1", m.bin_alphas(m.encode_header(0, 0, [1] * 16), [], 512), [1023] * 256)
check("stale words ignored", m.bin_alphas(m.encode_header(0, 0, [0] * 16), [m.encode_segment(8, 8, 0, 0)], 65535)[0], 0)

# block: rotation over enabled tiles
block = m.Block()
empty = m.encode_header(0, 0, [0] * 16)
full = m.encode_header(0, 0, [1] * 16)
check("write TILE_ENABLE", block.write(m.TILE_ENABLE, 0b1010_0100), m.OKAY)
for _ in range(4):
    block.push_beat(full, True)
check("rotation", [len(lane) for lane in block.lanes], [0, 0, 2, 0, 0, 1, 0, 1])
check("bins accepted", block.read(m.BINS_ACCEPTED), (4, m.OKAY))
check("alphas sent", block.read(m.ALPHAS_SENT), (1024, m.OKAY))

# block: malformed lists and fragments
block = m.Block()
seg = m.encode_segment(96, 100, 0, 30)
block.push_beat(m.encode_header(9, 0, [1] * 16), False)  # count over the limit
for beat in range(9):
    block.push_beat(seg, beat == 8)
block.push_beat(m.encode_header(2, 0, [1] * 16), False)  # tlast early
block.push_beat(seg, True)
block.push_beat(m.encode_header(1, 0, [1] * 16), False)  # tlast late
block.push_beat(seg, False)
block.push_beat(seg, True)
block.push_beat(m.encode_header(2, 0, [1] * 16), False)  # marker in a segment position
block.push_beat(full, False)
block.push_beat(seg, True)
block.push_beat(seg, False)                              # fragment of three beats
block.push_beat(full, False)
block.push_beat(seg, True)
block.push_beat(m.encode_header(1, 0, [1] * 16), False)  # well formed
block.push_beat(seg, True)
check("malformed count", block.read(m.MALFORMED_LISTS), (5, m.OKAY))
check("malformed accepted", block.read(m.BINS_ACCEPTED), (5, m.OKAY))
check("malformed lanes", [lane[0] == [0] * 256 for lane in block.lanes[:4]], [True] * 4)
check("fragment takes no turn", len(block.lanes[4]), 1)
check("after fragment", block.lanes[4][0][16 * 7 + 3], 1023)

# block: registers
block = m.Block()
check("width reset", block.read(m.FEATHER_WIDTH + 8), (16, m.OKAY))
check("width strobe", (block.write(m.FEATHER_WIDTH + 8, 0xFFFF_FF40, 0b0010),
                       block.read(m.FEATHER_WIDTH + 8)), (m.OKAY, (0x710, m.OKAY)))
check("scale follows", block.scales[2], m.scale_from_width(0x710))
check("read-only write", block.write(m.STATUS, 1), m.SLVERR)
check("counter write", block.write(m.BINS_ACCEPTED, 1), m.SLVERR)
check("unknown address", block.write(0x800, 1), m.SLVERR)
check("unknown read", block.read(0x0C), (0, m.SLVERR))
check("low address bits", block.read(m.TILE_ENABLE | 3), (0xFF, m.OKAY))
block.push_beat(full, True)
check("control clear", (block.write(m.CONTROL, 1), block.read(m.BINS_ACCEPTED)), (m.OKAY, (0, m.OKAY)))
block.write(m.TILE_ENABLE, 0)
check("no tile enabled", block.push_beat(full, True), False)

# scale is bound when the header is accepted
block = m.Block()
near = m.encode_segment(0, 0, 0, 256)
block.push_beat(m.encode_header(1, 4, [0] * 16), False)
block.write(m.FEATHER_WIDTH + 16, 16 * 64)
block.push_beat(near, True)
check("old scale kept", block.lanes[0][0], m.bin_alphas(m.encode_header(1, 4, [0] * 16), [near], 65535))
block.push_beat(m.encode_header(1, 4, [0] * 16), False)
block.push_beat(near, True)
check("new scale used", block.lanes[1][0], m.bin_alphas(m.encode_header(1, 4, [0] * 16), [near], 1024))

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
