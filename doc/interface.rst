Taree-SDM interface
===================

This page gives what can be seen at the ports and registers of ``taree_sdm``
and of the tile partition ``sdm_tile``, fully enough to verify the block from.
The arithmetic and record formats are in *Taree-SDM specification*.

Top ports
---------

.. table::

   ============================ ===== ====== =========== =====================================
   port                         dir   width  clock       use
   ============================ ===== ====== =========== =====================================
   ``clk``                      in    1                  core clock, 943 ps
   ``cfg_clk``                  in    1                  AXI4-Lite clock, 1886 ps, edge-aligned
   ``rst_n``                    in    1      clk         core reset, active low, synchronous
   ``cfg_rst_n``                in    1      cfg_clk     configuration reset, active low
   ``s_axis_seg_tdata``         in    128    clk         segment stream data
   ``s_axis_seg_tvalid``        in    1      clk
   ``s_axis_seg_tlast``         in    1      clk         last beat of a list
   ``s_axis_seg_tready``        out   1      clk         driven from a register
   ``m_axis_alpha_tdata``       out   128    clk         eight alpha lanes
   ``m_axis_alpha_tvalid``      out   1      clk         any lane valid
   ``m_axis_alpha_tready``      in    1      clk         registered on entry
   ``s_axil_awaddr``            in    12     cfg_clk
   ``s_axil_awvalid``           in    1      cfg_clk
   ``s_axil_awready``           out   1      cfg_clk
   ``s_axil_wdata``             in    32     cfg_clk
   ``s_axil_wstrb``             in    4      cfg_clk
   ``s_axil_wvalid``            in    1      cfg_clk
   ``s_axil_wready``            out   1      cfg_clk
   ``s_axil_bresp``             out   2      cfg_clk     00 OKAY, 10 SLVERR
   ``s_axil_bvalid``            out   1      cfg_clk
   ``s_axil_bready``            in    1      cfg_clk
   ``s_axil_araddr``            in    12     cfg_clk
   ``s_axil_arvalid``           in    1      cfg_clk
   ``s_axil_arready``           out   1      cfg_clk
   ``s_axil_rdata``             out   32     cfg_clk
   ``s_axil_rresp``             out   2      cfg_clk     00 OKAY, 10 SLVERR
   ``s_axil_rvalid``            out   1      cfg_clk
   ``s_axil_rready``            in    1      cfg_clk
   ``scan_en``                  in    1                  scan shift enable, 0 in functional mode
   ``scan_in``                  in    17                 chains 0 to 15 through the tiles, 16 for cfg_clk flops
   ``scan_out``                 out   17                 0 in the RTL, chains are stitched in layout
   ============================ ===== ====== =========== =====================================

Segment stream
--------------

The loader accepts a beat when ``s_axis_seg_tvalid`` and ``s_axis_seg_tready``
are both high at a rising edge of ``clk``. ``tready`` comes from a register. It
is low while the core is in reset, while the next list's target slot is not
free, while no tile is enabled and a header is due, while the target buffer is
reserved for a read burst, and in the cycle after each ``tlast`` beat, when the
loader closes the list. It is also low for one cycle when a write changes
``TILE_ENABLE`` while a header is due. A list whose header has been accepted
is taken to its ``tlast`` whatever ``TILE_ENABLE`` does. A slot is free again
once its feeder has read the list into the tile, so behind a held output each
tile takes up to 16 lists beyond those already read into it. The host holds a
beat stable until it is taken, as AXI4-Stream requires.

Each list goes to the next enabled tile in turn. After ``rst_n`` the first list
goes to the lowest enabled tile, and each later list to the next enabled tile
after the previous list's tile, wrapping from 7 to 0. ``TILE_ENABLE`` is
sampled when a header beat is accepted. A list whose header has been accepted
goes to the tile chosen then, whatever later writes do. Lists already queued
in a tile that is then disabled are still drawn.

A list is *malformed* when its count is over ``MAX_SEGMENTS``, when ``tlast``
comes before or after the beat that the count calls for, or when a beat in a
segment position carries the header marker. A malformed list is consumed up to
``tlast``. It still takes its tile's turn, yields a bin of 256 zero alphas with
the start flag, and adds one to ``MALFORMED_LISTS``.

A beat that arrives where a header is expected but has bit 127 clear is a
*fragment*. The loader drops it and every beat up to and including the next
``tlast``, uses no tile's turn, and adds one to ``MALFORMED_LISTS``. This is what
happens to the rest of a list that ``rst_n`` interrupted.

Alpha stream
------------

Lane t of ``m_axis_alpha_tdata`` is bits ``16t+15 : 16t`` and belongs to tile t.

.. table::

   ====== ========== ==================================================
   bits   field      meaning
   ====== ========== ==================================================
   9:0    alpha      the pixel's alpha, 0 to 1023
   10     valid      the lane carries a pixel in this beat
   11     start      the pixel is pixel 0 of a bin
   15:12  zero
   ====== ========== ==================================================

A lane that is not valid carries all zeros. ``m_axis_alpha_tvalid`` is high when
any lane is valid, and the beat is transferred when ``tready`` is also high.
The beat is held stable until then. A lane carries its tile's bins in the order
in which their lists were accepted, each bin's 256 pixels in raster order. The
lanes are independent, so the order across lanes is free.

Each tile's lane follows the pixel schedule of *Taree-SDM specification*,
section Pixel order and throughput, in cycles in which the block is not
stalled. A tile leaves no gap between two bins when the next list's last beat
was taken at least 52, 53, 54 or 55 cycles (tile columns 0 to 3, see Latency
at the ports) before the previous bin's last alpha is presented.

The receiver may hold ``tready`` low for as long as it likes, and may wait for
``tvalid`` before raising it. No beat is lost or repeated. While ``tready`` is
high in every cycle the block never stalls. A held output stalls every tile
and feeder together. The loader keeps taking lists while the target tile's
buffer has a free slot and is not reserved, so the segment stream is held only
when that buffer is full, or when a read burst that the stall froze keeps it
reserved until the output is released.

Latency at the ports
--------------------

For a list whose tile is idle and whose buffer is empty, with ``tready`` high
from the cycle before the handshake of the list's last beat until the bin's
first alpha, that alpha is presented on ``m_axis_alpha`` a fixed number of
cycles after the handshake. A tile is idle when its previous bin's last alpha
is presented at most 52, 53, 54 or 55 cycles (tile columns 0 to 3) after the
handshake, for short and long bins alike, and in the first list after a reset.
The figure depends only on the tile's column, since the write bus has a
register stage a column.

.. table::

   ============ ========== ================================ ==========
   tiles        column     cycles from last beat to first   long bin
                           alpha
   ============ ========== ================================ ==========
   0 and 4      0          53                               54
   1 and 5      1          54                               55
   2 and 6      2          55                               56
   3 and 7      3          56                               57
   ============ ========== ================================ ==========

AXI4-Lite
---------

The slave runs on ``cfg_clk``, with 12-bit byte addresses and 32-bit data.
Address bits 1:0 are ignored. It serves one access at a time. ``AWREADY`` and
``WREADY`` rise together for one cycle in answer to ``AWVALID`` and ``WVALID``
both high, and ``ARREADY`` for one cycle in answer to ``ARVALID``. A write is
taken at the ``cfg_clk`` edge at which ``AWVALID``, ``WVALID``, ``AWREADY`` and
``WREADY`` are all high, and a read at the edge at which ``ARVALID`` and
``ARREADY`` are both high. When a write and a read are both waiting at an idle
slave, the write is served first, so the read returns the written value. ``WSTRB`` selects the bytes written. Bytes whose strobe is low keep
their value.

The registers live in the core domain, which only ``rst_n`` resets. Every
access crosses to the core and back on a request and acknowledge pair that is
timed synchronously.

.. table::

   ========= ====================== ====== ========= ===============================================
   address   register               access reset     bits
   ========= ====================== ====== ========= ===============================================
   0x000     ``CONTROL``            W      0         0: write 1 to clear the four counters, reads 0
   0x004     ``STATUS``             R      0         0: stall requested, 1: divider busy,
                                                     15:8: tile t's buffer holds a list whose
                                                     header has been accepted and which its
                                                     feeder has not yet read
   0x008     ``TILE_ENABLE``        RW     0xFF      7:0: tile t takes lists
   0x040     ``FEATHER_WIDTH[n]``   RW     0x010     10:0: width of layer n, u7.4 pixels,
             + 4n, n = 0 to 15                       at 0x040 + 4n
   0x100     ``BINS_ACCEPTED``      R      0         lists accepted with a header, malformed ones too
   0x104     ``ALPHAS_SENT``        R      0         lane alphas transferred on ``m_axis_alpha``
   0x108     ``STALL_CYCLES``       R      0         cycles with ``tvalid`` high and ``tready`` low
   0x10C     ``MALFORMED_LISTS``    R      0         malformed lists and fragments
   ========= ====================== ====== ========= ===============================================

Counters are 32 bits and wrap. A counter read counts every event at least three
``clk`` cycles before its AR handshake and none from that handshake on. A
clear lands between the ``CONTROL`` write's handshake and its response. It
removes every event at least two cycles before that handshake and keeps every
event from the cycle after it. Unused bits read 0 and ignore writes. An access
to any other address, or a write to a read-only register, is answered with
SLVERR and has no effect, and such a read returns 0.

A write to ``FEATHER_WIDTH[n]`` starts the core's sequential divider. The write
response is sent only once the width and its scale are both updated, and
``BVALID`` rises 20 ``clk`` cycles after the write's handshake. A list whose
header is accepted after the write response's handshake (``BVALID`` and
``BREADY`` high at a ``cfg_clk`` edge) uses the new scale. A list whose header
was accepted before the write was taken uses the old one. For a header
accepted in between, either scale may apply, and the order is free. The same
holds for ``TILE_ENABLE``: a header accepted after the write response's
handshake sees the new mask.

Resets
------

.. table:: Minimum asserted length

   =============== ===================== ===============================================
   reset           minimum               clears
   =============== ===================== ===============================================
   ``rst_n``       16 ``clk`` cycles     the loader, the buffers' slot state, the feeders,
                                         the tiles, the collector and output queue, the
                                         stall tree, ``TILE_ENABLE``, the widths and
                                         scales, the divider and the counters
   ``cfg_rst_n``   8 ``cfg_clk`` cycles  the AXI4-Lite slave's handshake state
   =============== ===================== ===============================================

.. table:: What each reset does at the ports

   ===================== ====================================== ==========================================
   port group            ``rst_n`` alone                        ``cfg_rst_n`` alone
   ===================== ====================================== ==========================================
   ``s_axis_seg``        ``tready`` low from the third cycle    no effect
                         of reset. Every list held or
                         half-received is lost. The rest of an
                         interrupted list is a fragment (see
                         Segment stream).
   ``m_axis_alpha``      ``tvalid`` low from the third cycle    no effect
                         of reset. Pixels in flight are lost.
                         The next bin leaves on the lowest
                         enabled tile's lane with its start
                         flag.
   AXI4-Lite             No access is taken from the seventh    ``AWREADY``, ``WREADY``, ``ARREADY``,
                         ``clk`` cycle of the reset on. An      ``BVALID`` and ``RVALID`` low. A response
                         access taken earlier in the            not yet given is lost. A write whose
                         reset is answered with SLVERR (read    request reached the core still completes
                         data 0), or with OKAY if the core      there (width and scale together). An
                         finished it first, and the reset then  access withdrawn by the master's reset
                         undoes it. Registers return to their   before its handshake has no effect.
                         reset values.                          After the reset the slave takes no new
                                                                access until the core has finished the
                                                                old one.
   ===================== ====================================== ==========================================

Both resets together clear the whole block.

Each reset reaches its logic through an input register and a two-level tree.
``s_axis_seg_tready`` and ``m_axis_alpha_tvalid`` also take the output of the
``rst_n`` input register into their own registers, so they are low from the
third ``clk`` cycle of the reset. A beat offered in the first two cycles of the
reset may still be taken, and is lost with the rest of its list. The slave's outputs follow ``cfg_rst_n`` from the fourth ``cfg_clk`` edge
of the reset, so a response that was due before then may still be given once.

An access in the first cycle after a reset ends is served normally. After
``rst_n`` rises, ``s_axis_seg_tready`` rises within 8 ``clk`` cycles and the
AXI4-Lite ready signals within 8 ``cfg_clk`` cycles. After ``cfg_rst_n`` rises,
the slave's ready signals rise within 4 ``cfg_clk`` cycles, once any old
access has finished in the core. A beat or access presented in that first
cycle is simply held by the master until it is taken.

Requests that meet
------------------

.. table::

   ============================================ =====================================================
   case                                         outcome
   ============================================ =====================================================
   AXI4-Lite write and read of one register,    the write is served first, then the read, which
   both waiting                                 returns the new value
   ``FEATHER_WIDTH[n]`` written while lists of  as above: before the write old scale, after the
   layer n are queued                           response's handshake new scale, in between either
   ``TILE_ENABLE`` written mid-stream           headers accepted after the response's handshake
                                                see the new mask, a list in progress keeps its
                                                tile
   a loader write and a feeder read on one      never meet: the loader holds ``tready`` low for
   segment buffer                               beats that would reach a reserved buffer
   ``m_axis_alpha_tready`` falls during a read  the burst pauses with the stall and keeps its
   burst                                        reservation, then completes. Nothing is lost or
                                                repeated
   ``rst_n`` during a ``FEATHER_WIDTH`` write   the write is answered with SLVERR, the width and
                                                scale are back at their reset values
   ``cfg_rst_n`` during a ``FEATHER_WIDTH``     the response is lost, the width and scale change
   write                                        together or not at all, a later write waits for it
   ============================================ =====================================================

Tile ports
----------

The tile partition is placed eight times. Every functional port is registered
at the tile's boundary, on both sides. ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` are not.

.. table::

   =============== ===== ====== ====================================================
   port            dir   width  use
   =============== ===== ====== ====================================================
   ``clk``         in    1
   ``rst_n``       in    1      core reset from the top's tree
   ``stall``       in    1      from the top's stall tree, registered on entry
   ``scan_en``     in    1
   ``scan_in``     in    2
   ``scan_out``    out   2      0 in the RTL
   ``rec_data``    in    128    a segment or header record
   ``rec_valid``   in    1
   ``rec_header``  in    1      the record is the bin's header, its last record
   ``rec_scale``   in    16     the bound scale, with the header
   ``rec_ready``   out   1      asks for the next bin (*Taree-SDM specification*,
                                section Tile operation)
   ``alpha_value`` out   10
   ``alpha_valid`` out   1
   ``alpha_start`` out   1      pixel 0 of a bin
   =============== ===== ====== ====================================================

``alpha_value`` is 0 when ``alpha_valid`` is low. While ``stall`` is high at
the tile's input register, the tile's pipeline holds, and ``alpha_valid`` is
low at its output in the frozen cycles, so the top counts each pixel once.
