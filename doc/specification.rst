Taree-SDM specification
=======================

Taree-SDM turns binned outline segments into key-mask alpha for the switcher's
video processor. The host sends each 16x16-pixel bin as a list on a 128-bit
AXI4-Stream. The top stores each list in the segment buffer of the next enabled
tile in turn, and each of the eight tiles evaluates every pixel of its bin
against the bin's segments, one pixel a cycle. A tile finds the nearest squared
distance and the winding number, takes the square root, applies the nonzero
rule for the sign, scales by the layer's feather and maps the result through a
smoothstep to a 10-bit alpha. Results are bit-exact with the reference model, which implements the
arithmetic below.

The block runs at 1.06 GHz (943 ps) on ASAP7 and is hardened as a top
(``taree_sdm``) with eight copies of one tile partition (``sdm_tile``). The
port and register behaviour that verification needs is in *Taree-SDM
interface*. The floorplan, clocking and budgets are in *Taree-SDM
implementation plan*.

Sizing
------

``SEGMENT_UNITS`` (package ``sdm_pkg``) is the number of segment units per
tile. It is 4, within the accepted range of 3 to 5. The segment limit per bin
is ``MAX_SEGMENTS = 2*SEGMENT_UNITS`` (8). The top instantiates the tile with no
parameter override.

A bin of up to ``SEGMENT_UNITS`` segments is a *short* bin and gives one alpha a
cycle. A bin of ``SEGMENT_UNITS+1`` to ``MAX_SEGMENTS`` segments is a *long* bin
and gives one alpha every two cycles.

Record formats
--------------

A bin list is one header beat followed by N segment beats, with
``s_axis_seg_tlast`` on the last beat. N ranges from 0 to ``MAX_SEGMENTS``.
Bit 127 of every beat marks a header. Bits marked zero are sent as zero and
ignored on input.

.. table:: Header beat

   ======== ============ ======================================================
   bits     field        meaning
   ======== ============ ======================================================
   7:0      origin_x     bin column, for the host's bookkeeping, not used
   15:8     origin_y     bin row, not used
   19:16    count        N, the number of segment beats that follow
   23:20    layer        feather layer, 0 to 15
   119:24   backdrop     16 fields of 6 bits, two's complement. Row r is bits
                         ``24+6r+5 : 24+6r``. It is the winding number just left
                         of the bin's left edge on the centre line of row r.
   126:120  zero
   127      marker       1
   ======== ============ ======================================================

.. table:: Segment beat

   ======== ============ ======================================================
   bits     field        meaning
   ======== ============ ======================================================
   11:0     ax           start point x relative to the bin, s8.4 pixels
   23:12    ay           start point y relative to the bin, s8.4 pixels
   35:24    dx           direction x (end minus start), s8.4 pixels
   47:36    dy           direction y, s8.4 pixels
   63:48    recip_m      reciprocal of dx*dx + dy*dy, mantissa, unsigned
   68:64    recip_e      reciprocal exponent, unsigned
   94:69    dot0         (P0 - A) . D at the first pixel centre, 26-bit two's
                         complement, in 1/256 square pixels
   120:95   cross0       (P0 - A) x D at the first pixel centre, 26 bits, as dot0
   126:121  zero
   127      marker       0
   ======== ============ ======================================================

Coordinates use 1/16 pixel units. The bin's pixel (px, py) has its centre at
``Px = 16*px + 8`` and ``Py = 16*py + 8``, with x to the right and y down. P0 is
pixel (0, 0). The host clips each segment to the bin plus half the widest
feather, which keeps every field in range for feather widths up to 64 pixels.

The host computes the segment fields as follows (the model's
``encode_segment``). With ``L = dx*dx + dy*dy``:

- ``L = 0`` (a point): ``recip_m = 0`` and ``recip_e = 0``.
- otherwise, with ``k`` the bit length of L:
  ``recip_m = min(65535, round(2**(15+k) / L))`` and ``recip_e = k``.
- ``dot0 = (8-ax)*dx + (8-ay)*dy`` and ``cross0 = (8-ax)*dy - (8-ay)*dx``.

The tile uses the fields as given and never recomputes them.

Arithmetic
----------

All shifts written ``>>`` are arithmetic and round toward minus infinity. Each
line is exact in the stated width. ``wrap26(v)`` reduces v to 26-bit two's
complement.

Per pixel (px, py) and per valid segment i (i < count):

.. code-block:: text

   Px = 16*px + 8                  Py = 16*py + 8
   rx = Px - ax                    ry = Py - ay
   dot   = wrap26(dot0   + 16*(px*dx + py*dy))
   cross = wrap26(cross0 + 16*(px*dy - py*dx))
   edge  = wrap26(cross0 - 8*dy - 16*py*dx)        # cross at x = 0 on this row

   # clamped projection, 1.15 fixed point
   t = clamp((dot * recip_m) >> recip_e, 0, 32768)

   # offset from the nearest point, 1/256 pixel
   ex = (rx*32768 - t*dx) >> 11
   ey = (ry*32768 - t*dy) >> 11
   d2 = min(ex*ex + ey*ey, 2**32 - 1)              # 1/65536 square pixels

   # signed crossing of the row's centre line between x = 0 and Px
   by    = ay + dy
   spans = (ay <= Py) != (by <= Py)
   left  = cross > 0  if dy > 0 else cross < 0     # crossing lies left of Px
   right = edge <= 0  if dy > 0 else edge >= 0     # crossing lies at or right of x = 0
   w = (-1 if dy > 0 else +1) if (spans and left and right) else 0

Per pixel, over the bin:

.. code-block:: text

   d2min   = min of d2 over valid segments, 2**32 - 1 when there are none
   winding = backdrop[py] + sum of w over valid segments
   inside  = winding != 0                          # nonzero rule
   dist    = floor(sqrt(d2min))                    # 16 bits, 1/256 pixel

   u = (dist * scale) >> 12                        # scale from the header's layer
   Q = min(2048 + u, 4095) if inside else max(2048 - u, 0)
   Q2 = (Q*Q) >> 12
   T  = 12288 - 2*Q
   S  = (Q2*T) >> 12
   alpha = (S*1023 + 2048) >> 12                   # 0 to 1023

``spans`` is half-open, so a vertex on a row's centre line counts once, and a
horizontal segment never counts. ``left`` is strict, so a crossing exactly at
the pixel centre is not counted. ``right`` includes x = 0, so the host's
backdrop counts only crossings strictly left of the bin.

Q is the ramp position ``0.5 + s/w`` in 1/4096 units, where s is the signed
distance (positive inside) and w the feather width. S is the smoothstep
``3q^2 - 2q^3`` of it.

Feather scale
-------------

``FEATHER_WIDTH[n]`` holds the width w of layer n in u7.4 pixels (bits 10:0).
The core turns each written width into

.. code-block:: text

   scale = min(65535, floor(2**20 / max(w, 1)))

so that ``dist*scale = 2**24 * s/w``. Widths below 17/16 pixel saturate at
65535. The reset width is 16 (one pixel), whose scale is 65535.

Pixel order and throughput
--------------------------

Pixels leave in raster order, p = 16*py + px, p = 0 to 255. A tile starts a
bin at an issue cycle B. A short bin's pixel p leaves the tile at B + p plus the
fixed pipeline depth. A long bin's leaves at B + 1 + 2p plus the same depth.
The next bin can start at B + 256 (short) or B + 512 (long), so a tile whose
next list arrives in time (*Taree-SDM interface*, section Alpha stream) gives
a lane with no gap: every cycle for a short bin, every second cycle for a long
one. All cycle counts in this section count
only cycles in which the pixel pipeline is not stalled.

Peak throughput is 8 tiles x 1 alpha x 1.06 GHz = 8.48 Gpixel/s.

Pipeline and latency
--------------------

Latency is counted from the clock edge of the segment-buffer read of a bin's
last record to the edge at which the bin's first alpha is presented on
``m_axis_alpha``, with ``tready`` high. The feeder reads a list's words in
reverse order, so the last record read is always the header.

.. table:: Latency from the header's buffer read

   ============================================= ======
   step                                          cycles
   ============================================= ======
   buffer read to feeder capture                 1
   feeder to tile input register                 1
   intake to staging                             1
   staging to stepping registers (bin start)     1
   segment unit                                  7
   min tree                                      2
   pass combine and backdrop winding             1
   square root                                   8
   alpha (sign, scale, smoothstep, rounding)     5
   tile output register                          1
   lane to top output register                   2
   total, short bins                             30
   long bins, bank 1 one cycle after bank 0      +1
   ============================================= ======

The feeder reads a bin's nine buffer words on consecutive cycles, so the
burst's first read (word 8) comes eight cycles before the header's, and the
first alpha follows it by 38 cycles (39 for a long bin). Counted from that
read, the latency is over the bounds of 34 and 35 cycles, which the pipeline
meets only when counted from the header's read. At the ports, for an idle tile
with an empty buffer, the burst's first read comes 15 cycles after the
handshake of the list's last beat in tile column 0, and one cycle later for
each further column. The latency from that handshake is given in *Taree-SDM
interface*, section Latency at the ports.

Tile operation
--------------

The feeder sends a bin to its tile as ``MAX_SEGMENTS`` segment records, word
``MAX_SEGMENTS`` of the slot first and word 1 last, then the header record,
one record a cycle with ``rec_valid`` high. ``rec_header`` marks the header,
which is the bin's last record. Records beyond the header's count hold stale
buffer contents and are ignored by the tile. With the header, ``rec_scale``
carries the scale bound to the list. A malformed list is sent with count 0 and
a zero backdrop, which gives a bin of zero alphas.

The intake steers segment i to unit ``i mod SEGMENT_UNITS``, bank
``i div SEGMENT_UNITS``, and holds the next bin in staging registers until the
current bin's last pixel has been issued. Each unit keeps its own pixel
counter, so that no pixel coordinates cross the tile. In a long bin, bank 0
and bank 1 are issued on alternate cycles for the same pixel. The min tree
takes the four units' results each cycle. The pass-combine register, which
every bin passes, merges bank 0's result into bank 1's for a long bin and adds
the row's backdrop once, so the pipeline has one depth for both kinds of bin.

``rec_ready`` asks for the next bin. It rises at the tile's pin when its
staging is free and ``READY_LEAD`` issue cycles of the current bin remain after
that cycle, or when the tile is idle. The top answers a rise of ``rec_ready``
that finds a full slot with a burst whose header reaches the tile's ``rec_*``
pins exactly ``FEED_DELAY`` unstalled cycles later, and starts at most one burst
for each high period of ``rec_ready``. ``READY_LEAD = FEED_DELAY + 2``, so the
header reaches the stepping registers in the cycle the next bin starts. The
tile takes a record only in an unstalled cycle while ``rec_ready`` is high at
its pin, and lowers ``rec_ready`` for at least one cycle after each header.
The constants are in ``sdm_pkg`` (``HOLD_LEAD`` 10 and ``FEED_DELAY`` 21 at
four segment units).

Backpressure
------------

The alpha collector writes every beat that has a valid lane into an output
queue. The queue drives ``m_axis_alpha``. The stall request is raised when the
queue's fill reaches the point at which the beats still in flight would fill
it, so a stall is only ever requested while a beat is waiting at the output.
The request reaches the feeders and the tiles with one fixed delay of
S = 3 cycles, and freezes them through their clock gates. The loader is
outside the stall, and so is the collector: a tile's output register drops
``alpha_valid`` in its frozen cycles, so the lane registers take every valid
pixel once. The queue is 7 beats deep. The stall is requested at a fill of 2,
and up to 5 more beats can still arrive (the three stall stages, the tile's
output register and the lane register). With ``tready`` held high the queue never fills and the
pipeline never stalls. A receiver that waits for ``tvalid`` before raising
``tready`` is served, since an empty queue never stalls the pipeline.

The feeder's capture register is outside the stall and loads in the cycle
after every read. A feeder issues a read only while the stall one register
stage ahead of the freeze is low, so no read is in flight when the freeze
lands.

Segment buffers
---------------

Each segment buffer is one ``fakeram_256x128`` behind ``sdm_segment_buffer``,
organised as 16 slots of 16 words. A list occupies one slot, header in word 0
and segment i in word i+1. Slots fill and drain in order, so a tile can queue
up to 16 bins. The loader stores the header with the list's bound scale in
bits 15:0 in place of the origin, which the tile does not use.

The single port never sees a write and a read in one cycle. A feeder reserves
its buffer ``HOLD_LEAD`` cycles before the first read of a burst and keeps the
reservation until the last read. The loader accepts no beat for a reserved
buffer while beats in flight could still reach it inside the burst. The one-
entry write register at each buffer is only the skid for the registered
``tready``.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low and synchronous. Each is registered once beside its pin
and fanned out from there through a two-level register tree. The registers
that drive ``s_axis_seg_tready`` and ``m_axis_alpha_tvalid`` also read the
``rst_n`` input register directly, so both ports go quiet one cycle after it,
in the third cycle of the reset, well before the tree resets the loader and
the collector. No port register reads a reset pin itself. Only control state is reset: valid bits,
pointers, state machines, counters and registers. Every clock gate is forced
open while its domain's reset is asserted, whatever the stall, and the stall
tree resets to not stalled.

The minimum asserted length is 16 ``clk`` cycles for ``rst_n`` and 8
``cfg_clk`` cycles for ``cfg_rst_n``. The ``rst_n`` figure covers the input
register, the two-level tree, the tile's boundary register, the flush of the
pipeline's valid bits behind the forced-open gates, and two ``cfg_clk`` edges
for the AXI4-Lite slave to see the core in reset. The ``cfg_rst_n`` figure
covers its input register and tree, and the slave's handshake with the core.
What each reset does at every port is in *Taree-SDM interface*, section Resets.

Arithmetic for test
-------------------

The reference model exposes each step above as a function, so that unit
benches can compare one stage: ``segment_eval``, ``pixel_eval``, ``isqrt``,
``alpha_from``, ``scale_from_width``, ``encode_segment``, and ``run_stream``
for the whole block.
