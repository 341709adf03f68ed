Taree-SDM design review
=======================

The plan was reviewed against the requirements before any design work, in
three independent passes, each looking for one kind of failure: ordinary
operation, limits, errors and mode changes, and the budgets. The budget pass
recomputed the outline, keep-out, channel widths, pin counts per edge and the
latency cycles, and found that they close. A second reading of the plan and
the requirements added rows 12 to 14. The power plan was changed later to an
area array of bumps, and a reviewer who had no part in the change, given only
the requirements and the revised plan, worked the cases of rows 15 to 20
through it. Each row below has its failing case, the fix that is now in the
specification or plan (or the reason for none), and the test or run that
covers it. Every testbench run named below is part of the bench check of the
sign-off command at its level, and every ``make`` target part of
``make signoff``, both in the whole run R27.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A loader write meets a feeder read burst on the single-port buffer. The
       first beat parks in the write register and later beats of the burst are
       lost with ``tready`` high, so the slot holds a new header over stale
       segments and the bin is wrong with no error.
     - high
     - The feeder reserves its buffer ``HOLD_LEAD`` cycles before a burst, and
       the loader holds ``tready`` low for beats that would land inside it.
     - top testbench run ``bursts``: a list lands at every cycle offset of a read burst, with all tiles and with one enabled tile
   * - 2
     - A stall arriving during a read burst loses the read in flight, and on
       release the capture register shows X or a written word.
     - high
     - The capture register is outside the stall and loads after every read.
       Reads are issued only while the stall one stage ahead of the freeze is
       low.
     - top testbench run ``bursts``: ``tready`` falls and rises in each cycle of a read burst
   * - 3
     - A pass-combine stage used only by long bins changed the pipeline depth
       per bin kind, so a short bin after a long one collided and the reverse
       left a gap.
     - high
     - Every bin passes the combine register. Long bins take one cycle more
       (31 against 35, short bins 30 against 34).
     - tile testbench run ``transitions`` (8 to 4, 4 to 8, 5 to 0, 0 to 5, gapless and latency of every bin) and top run ``transitions``
   * - 4
     - The backdrop winding was added in both passes of a long bin. A 5-segment
       bin, row 7, backdrop +1, one downward edge at x = 6 in bank 0: pixel
       (10, 7) is outside but got alpha 1023.
     - medium
     - The min tree sums crossings only, and the combine stage adds the
       backdrop once for every bin.
     - tile testbench run ``basic`` (long bin, backdrop +1, crossings in bank 0 only, and in bank 1 only) and top run ``transitions``
   * - 5
     - The feather scale was bound at the feeder's read. A width written for
       the next frame changed up to 32,000 queued pixels of the current one.
     - medium
     - The loader binds the scale when it accepts the header and stores it in
       the slot. A width applies to lists accepted after its write response's handshake.
     - top testbench run ``registers``: a width written while bins of its layer are queued, old and new bins against the model
   * - 6
     - A core reset could not clear flops behind clock gates held shut by the
       stall, so stale alphas drained after reset.
     - high
     - Each gate's enable is (group enable and not stall) or reset. The stall
       tree resets to not stalled, and the minimum reset length covers the
       tree and the pipeline flush.
     - top testbench run ``resets`` (``rst_n`` with ``tready`` low, from a random start, after a scan-shift sequence) and tile run ``reset``
   * - 7
     - A configuration reset alone changed the tile rotation and the scales
       under traffic, and the mixer's lane order was lost.
     - medium
     - The pixel path's configuration is in core registers that only
       ``rst_n`` resets. Writes to them wait while ``rst_n`` is asserted.
     - top testbench run ``registers``: ``cfg_rst_n`` alone in mid-traffic with a non-default mask and widths, then an access in the first cycle after it
   * - 8
     - ``scan_en`` registered at the tile boundary breaks every chain.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at
       the tile boundary. ``scan_en`` is a buffered tree timed in ``shift``.
     - ``make check-scan-top``: shifts through all 17 chains of the routed top with the eight routed tiles in place, passes
   * - 9
     - The ``cfg_clk`` tree was not matched to the ``clk`` tree, so each
       crossing missed hold at FF by 80 to 100 ps and lost 275 ps of setup at
       SS.
     - medium
     - ``cfg_clk``'s root takes copies of the ``clk`` buffers on the path to
       the crossing registers, and the routed ECO moves crossing registers
       that sit on outlying leaves, so that the skew at the crossing
       registers stays within 30 ps at SS and FF.
     - ``make check-flat-timing`` in the whole run R27: 5.7 ps at SS and 13.2 ps at FF, no pair over 30 ps (71 ps at SS before the copies, 35.9 ps in R13, 21.0 ps in R19)
   * - 10
     - The SRAM's typical-only view needs a 10% derate, and its 50 ps input
       hold fails at FF with a flop beside it.
     - medium
     - The constraints derate the SRAMs by 10%. Each SRAM clock pin is tapped
       about 60 ps early, and a 10 um strip on each pin side is kept for the
       remaining hold cells.
     - ``signoff run`` at the top, groups sdc and slack: the early run passes the derate items, and the routed top passes slack at SS and FF
   * - 11
     - The IR-drop split starved the top, which read 2.7% against a 2.0%
       share.
     - medium
     - The split is 2.4% at the top and 0.6% in the tile, with bumps modelled
       as pad-sized sources, one over each buffer pair.
     - ``signoff run`` ir: the tile passes its 0.6% (R07, R10, R14, R16, R19, R27). The top's drop
       failed with a bump over each buffer pair (R09, 19.03%) and passes on the
       area array of row 16 (R11, R14; 1.12% in R16, R19 and R27 on 35 um bumps)
   * - 12
     - A receiver that raises ``tready`` only after it sees ``tvalid`` hangs
       the block, because a stall derived from ``tready`` alone freezes an
       empty pipeline.
     - high
     - The stall is requested only when the output queue's fill reaches the
       beats in flight, so it is raised only while a beat waits.
     - top testbench run ``backpressure``: a receiver that raises ``tready`` only after ``tvalid``
   * - 13
     - ``rst_n`` alone during a ``FEATHER_WIDTH`` write left the AXI4-Lite
       write unanswered, and a minimum-length ``cfg_rst_n`` during a divide let
       the old completion answer the next write.
     - medium
     - An access that ``rst_n`` interrupts is answered with SLVERR. After
       ``cfg_rst_n`` the slave takes no new access until the core has finished
       the old one.
     - top testbench run ``access_resets``: each reset in each cycle of a transfer, including a ``FEATHER_WIDTH`` write with the divider running
   * - 14
     - After ``rst_n`` in mid-list, the loader took a segment beat for a
       header, drew a garbage bin or used tile 0's turn, and displaced every
       later bin's lane.
     - medium
     - Bit 127 marks a header. A beat without it where a header is expected
       starts a fragment, which is dropped up to ``tlast`` without a tile's
       turn.
     - top testbench run ``malformed``: ``rst_n`` at every beat position of a list, then the next list on the lowest enabled tile
   * - 15
     - A 16 x 16 um pad drawn on M9 covers two straps of its own net and two of
       the other, so it would short VDD to VSS at all 96 bumps. The drop model,
       with sources on the own net's straps only, does not show it.
     - high
     - The pad is on the chip's pad layer above M9, with pad vias only to its
       own net's two M9 straps, and the plan's chip table says so.
     - the plan's chip table; the bump model in ``signoff/taree_sdm.power.toml``
       puts each pad's sources on its own net's straps (R11)
   * - 16
     - The plan's drop estimate (9.1 mV at 40 um) spreads each tile's current
       evenly, while the analysis feeds a tile at its pin midpoints. A
       strap-level model with that feed gives 13.1 mV, over the plan's own
       11.2 mV cap, and shows that 48 um would not do.
     - medium
     - No change of the grid. The plan states the model's figures and the
       sign-off figure of the built top, and lists the two grid changes that
       would cut the pin term.
     - ``signoff run`` ir on the top: 1.34%, 9.36 mV against 16.8 mV (R11; 1.34% in R14; 1.12%, 7.86 mV in R16, R19 and R27)
   * - 17
     - One strap end at a pad carries 21 to 24% of the bump's current, not an
       eighth, so the worst pad exit beside an SRAM pair is 1.61 mA/um. With
       one thickness for M7 to M9, as the sheet resistance implies, the plan's
       own limit is 1.28 mA/um.
     - medium
     - The deck caps M8 and M9 at 2 um, so the straps are 1.5 um at a 5 um
       pitch, three of each net under every pad, and the bumps are at 35 um.
       The worst pad exit is 1.10 mA/um.
     - ``make check-current-density`` in the whole run R27, with its fault
       (a strap narrowed in a copy of the DEF)
   * - 18
     - An M7 strap over an SRAM carries about 1.8 mA/um against 1.28 mA/um.
     - medium
     - M7 straps at 5.4 um in each SRAM's own grid, bound to the instance,
       over M5 and M6 at 2.7 um. The strap model, taken down to the SRAMs' M4
       pins, gives 1.21 mA/um on M7, 0.70 on M5 and 0.77 on M6, against 1.28,
       1.11 and 1.35 mA/um.
     - ``make check-current-density`` in the whole run R27
   * - 19
     - The plan named no grid below M7 for the spine's cells and the SRAMs'
       pins, while saying that straps from M5 up run over the keep-out.
     - medium
     - The plan states the spine's follow-pin rails, its M5 and M6 straps and
       the SRAMs' own M5 and M6 grid, as the floorplan builds them.
     - ``signoff run`` grid on the top (R11, R14)
   * - 20
     - The chip table gave no bump class, coordinates or tolerance, gave the
       interior current a bump only, and the tile power sum was 123.0 for
       123.2 mW.
     - low
     - The table gives micro-bumps at 40 um, the bump coordinates in the
       block's frame within 0.5 um, the currents at the array's edge and beside
       a tile's pin midline, and the sums are corrected.
     - the plan's chip table, against the bump points the layout writes (R11)
