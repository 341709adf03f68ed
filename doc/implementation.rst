Taree-SDM implementation plan
=============================

The block is hardened in two levels. The tile partition ``sdm_tile`` is built
once and placed eight times, as ``u_tile_0`` to ``u_tile_7``, in the top
``taree_sdm``. The top also holds the eight segment buffers and its own control
logic. Both levels are signed off on ASAP7 at 943 ps.

Sizes
-----

The trial estimate is 0.14 um2 a cell, taps included.

.. table::

   ========== ================ ============ ============== ==========================
   level      planned cells    cell area    utilization    core
   ========== ================ ============ ============== ==========================
   tile       28,000           3,920 um2    58%            6,760 um2, 92 x 74 um
   top        17,000 own       2,380 um2    53%            see below, 445 x 297 um
   ========== ================ ============ ============== ==========================

At the top, utilization counts the standard cells, the eight SRAMs
(16.72 x 84 um each, 11,236 um2) and the eight tile outlines (54,464 um2) over
the core area less the monitor keep-out. That is 68,080 um2 of content. At 53%
it needs 128,450 um2 outside the keep-out, and with the keep-out at 3% of the
outline the outline is 132,430 um2, or 445.7 x 297.1 um at 1.5:1. All levels
together are 241,000 cells as placed (8 x 28,000 + 17,000).

The outlines are fixed at RTL freeze from the measured cell areas. The
project's floorplan check measures these utilizations, because the sign-off
command's figure counts the whole core of one level.

Top floorplan
-------------

The tiles stand in two rows of four with plain channels of 12 um between the
tiles of a row. The north row is placed R0 and the south row MX, so every
tile's south edge faces the central horizontal spine. Four tiles and three
channels take 404 um of the 445 um width. The spine is 297 - 2 x 74 = 149 um
high, enough for the 84 um SRAMs standing upright.

.. code-block:: text

    north: clk cfg_clk resets AXI4-Lite scan
    +----------------------------------------------------------------+
    |  tile0 R0      tile1 R0       tile2 R0       tile3 R0           |
    |----------------------------------------------------------------|
    | loader buf0 buf4 | keep-out | buf1 buf5  cfg  buf2 buf6  buf3 buf7 collector |
    |----------------------------------------------------------------|
    |  tile4 MX      tile5 MX       tile6 MX       tile7 MX           |
    +----------------------------------------------------------------+
    west: s_axis_seg                                east: m_axis_alpha

The spine holds the loader at its west end, the segment buffers in pairs at
the west edge of each tile column with their pins facing their feeders, the
AXI4-Lite slave near the centre, the stall and reset trees, and the collector
at the east end beside the alpha pins. Tiles t and t+4 share column t mod 4.
Buffer t stands with its pins west and its feeder west of the pair. Buffer
t+4 is mirrored with its pins east, and its feeder is held in a 16 um strip
east of the pair's hold strip, because the placer would otherwise pull it
west towards the tiles' record pins, behind the buffer.

The monitor keep-out is a square of 3% of the outline, 4,779 um2 or 69.1 um a
side, centred at one third of the width (163.0 um) from the west edge and at
mid-height. It lies in the spine under tile column 1, so no tile overlaps it.
It has a hard placement blockage and routing blockages on M1 to M4. The write
bus crosses it on M5 and M6, and buffers 1 and 5 stand just east of it.

Segment stream pins are on the west edge (130 pins on 297 um), alpha pins on
the east edge (129), and AXI4-Lite, clocks, resets and scan on the north edge
(148 pins on 445 um).

Tile floorplan
--------------

The tile is organised as horizontal stripes, one per segment unit, with the
intake and staging column along the west edge and the reduction, square-root
and alpha column along the east edge. Records arrive at the west pins near the
south end (147 pins), so they are close to the feeder in both orientations.
The alpha pins are on the east edge near the south end, and ``clk``,
``rst_n``, ``stall`` and the scan pins on the south edge, facing the spine.

Clocking
--------

``clk`` and ``cfg_clk`` come from one source. Each rising edge of ``cfg_clk``
coincides with a rising edge of ``clk``, and the crossings between them are
timed synchronously, so the block has no synchronizer. Both clocks are created
on their ports with aligned waveforms and listed as related in the top's
sign-off configuration.

The clock enters at the north edge centre and runs down the centre channel on
M7 to the spine, where it branches to each tile column, the buffers and the
spine logic. The top's tree is balanced to the latency that the tile's timing
views give at its clock pin. The SRAM clock pins join the register tree about
60 ps ahead of their input registers, which gives the SRAMs' 50 ps input hold
at FF (the read path and input setup have several hundred picoseconds to
spare). A strip of about 10 um on each buffer's pin side is kept for the hold
cells that remain.

The released top aims each tap against one write register at SS, by
placement estimates. The 128 registers behind an SRAM's data pins hang on
several leaves whose arrivals spread by up to 65 ps (R22), so against all of
them the SRAMs lead by too little at FF once routed, and their ``wd_in`` pins
take 2,071 of the top's 4,948 hold cells (R27). The layout settings
``sram_clock_buffers``, ``hold_from_routes`` and ``hold_padding``, off in the
release, give each SRAM a clock buffer of its own fed from the net where all
its inputs keep the hold margin at FF, and repair hold on global routes
without padding ends that already meet it: 1,081 hold cells in run R25, on
the layout before the slave's handshake fix. They wait for a later release.

Registers on port paths must stay within 5% of the period (47 ps) of their
mean clock arrival. The clock stage gives a register more than 20 ps late a
clock buffer of its own, fed from higher in the tree. Placement estimates put
the port registers' mean about 40 ps later than routing does, so early ones
are corrected after routing: the routed ECO gives each port register more
than 30 ps ahead of the routed mean a buffer below its leaf. On the layout of
R14 this was the head of a scan chain beside buffer 6, 43 ps early.

The inter-clock skew at the crossing registers must stay within 30 ps at SS
and FF, measured in flat timing.

The ``clk`` branch to the crossing registers in the spine's middle winds
through about ten buffers and 400 um of wire to meet the tiles' latency,
while ``cfg_clk``'s own tree is two buffers beside its pin. A chain of
buffers at the ``cfg_clk`` root can match that delay at one corner only,
because buffers and long wires scale differently from SS to FF (71 ps of
skew at SS when matched at FF). So ``cfg_clk`` takes copies of the ``clk``
buffers on the path to the crossing register nearest their mean arrival,
with the same cells at the same places, and its own tree hangs below the
copies. The copies drive one buffer each where the ``clk`` buffers drive
several, so further copies of that path's leaf buffer are added while both
corners come nearer, stopping while ``cfg_clk`` is still ahead, since routing
makes it 10 to 20 ps later than the placement estimate.

The copies can only match the ``clk`` leaves' mean. Their spread is the tree
builder's, and it can hang a few crossing registers on a leaf of another
group: on the first bump-array top, two bits of ``alphas_total`` sat on
collector leaves 55 ps after the other crossing registers, which put 28
register pairs over 30 ps at SS. Placement estimates don't show such leaves
(they spread the crossing registers over 30 ps where routing gives 4 ps), and
moving every register that the estimate put 10 ps off moved 130 registers and
overloaded their new leaves. So the routed ECO finds the ``clk`` registers on
paths to and from ``cfg_clk`` on the extracted wires, and moves each one more
than 12 ps from their median arrival to the nearest leaf that clocks crossing
registers inside that band, at most four to a leaf. On R14 it moved two
``tile_enable`` and divider bits that were 24 ps late.

In ``shift`` mode the tester drives both clocks at 10 ns with ``scan_en`` high.
In ``func`` mode ``scan_en`` is held low by case analysis. ``scan_en`` is a
buffered tree from the north pin to each tile, timed in ``shift`` mode.

Timing budgets
--------------

All port delays count from the mean clock arrival at the registers. Drivers
are ``BUFx4_ASAP7_75t_R`` and loads 4 fF. Uncertainty is 28 ps for setup and
8 ps for hold on every clock and mode, with 5% OCV on cells and nets and 10%
on the SRAMs, whose Liberty has a typical view only. Setup is closed at SS
(0.63 V, 100 C) and hold at SS and FF.

.. table::

   ==================== ====== ============================ ============================
   interface            mode   input delay (min, max)       output delay (min, max)
   ==================== ====== ============================ ============================
   ``s_axis_seg_*``     func   0, 330 ps                    0, 330 ps
   ``m_axis_alpha_*``   func   0, 470 ps                    0, 470 ps
   ``s_axil_*``         func   0, 850 ps on ``cfg_clk``     0, 850 ps on ``cfg_clk``
   ``rst_n``            func   0, 470 ps
   ``cfg_rst_n``        func   0, 943 ps on ``cfg_clk``
   ``scan_*``           shift  0, 2.0 ns                    0, 2.0 ns
   any other port       any    0, 500 ps                    0, 500 ps
   ==================== ====== ============================ ============================

Tile port budgets are not locked. Every functional tile port is registered on
both sides. Each started with 550 ps outside, which leaves about 365 ps inside
after uncertainty and derate. The budgets below are the top's side of the
flat path at SS (the worst arrival at the tile pin less the mean clock arrival
at that tile's registers, or for an output that mean plus the period less
the uncertainty and the pin's required time), the largest of three top
layouts, with 15% and at least 50 ps added, rounded up to 25 ps and held at
550 ps.
The flat timing check tabulates the same shares on every layout and fails
when the top takes more than a budget.

.. table::

   ================== ========= ========== ========== ========== ==========
   tile ports         direction layout 1   layout 2   layout 3   budget
   ================== ========= ========== ========== ========== ==========
   ``rec_*`` records  input     348 ps     470 ps     477 ps     550 ps
   ``rec_ready``      output    244 ps     283 ps     354 ps     425 ps
   ``alpha_*``        output    468 ps     403 ps     432 ps     550 ps
   ``rst_n, stall``   input     400 ps     385 ps     400 ps     475 ps
   ``scan_in``        input     270 ps     474 ps     460 ps     550 ps
   ``scan_out``       output    334 ps     302 ps     334 ps     400 ps
   ================== ========= ========== ========== ========== ==========

Layout 1 is the top of run R09, layout 2 the first top on the ratio-true
outline (run R10), and layout 3 the top with the bump array (run R13), where
each share is the larger of the routed and the recovered top. On layout 3
the share of ``rec_ready`` rose to 354 ps, over its earlier budget of 350 ps,
so the budget went to 425 ps. That port leaves the tile from a register, so
the tile keeps about 470 ps for its clock latency and the register's output. In ``shift`` mode the scan ports keep 2.0 ns and the
functional ports the budgets above.

Power and IR drop
-----------------

The top's sign-off power is 205.7 mW (R09). The eight tiles take 123.2 mW at
15.4 mW each (R07), the eight SRAMs 71.9 mW (3.0 mW each from their Liberty on
the workload, plus the 6 mW that the requirements count for each), and the
top's own cells 10.8 mW. At 0.7 V (TT, the sign-off power corner) that is 293.9
mA on each rail, 1.29 W/mm2 over the die. The SRAM figures rest on the abstract
fakeram model and are estimates. The 3% static drop is shared out as 2.4% at
the top (16.8 mV) and 0.6% in the tile, since the drops of the two levels add.
The tile's own drop is 0.25% (R07). Inside the tile the grid is M1 rails with
M5 and M6 straps, and its supply pins are the M6 straps.

Supply grid
~~~~~~~~~~~

The top is fed from an area array of bumps over the whole die, the tiles and
the keep-out included. The keep-out bars M1 to M4 only, so the M5 to M9 straps
and the bumps run over it. M8 and M9 carry no signals, and M7 is as before,
so the top's signal routing up to M7 and its pin access do not change.

Below M7 the spine has M1 and M2 follow-pin rails under its cells, joined
through M2 to M5 and M6 straps at 5.4 um, as in the tile. Each SRAM has a
grid of its own, bound to the instance: M5 and M6 straps at 2.7 um over its M4
supply pins, four times the core's density, and M7 straps at 5.4 um, twice the
core's. The core's M5 to M7 straps stop at an SRAM's halo. The tiles' grid ends
in their M6 pins, which the M7 straps cross.

.. table::

   ===== ========== ======== ============= ============= =====================
   layer direction  width    VDD to VSS    pitch a net   sheet, one net
   ===== ========== ======== ============= ============= =====================
   M9    vertical   1.5 um   2.5 um        5.0 um        1.34 ohm/sq
   M8    horizontal 1.5 um   2.5 um        5.0 um        1.34 ohm/sq
   M7    vertical   0.544 um 0.992 um      10.8 um       8.0 ohm/sq
   M7    over SRAMs 0.544 um 0.992 um      5.4 um        4.0 ohm/sq
   M6    over SRAMs 0.288 um 0.384 um      2.7 um        3.6 ohm/sq
   M5    over SRAMs 0.12 um  0.192 um      2.7 um        10.4 ohm/sq
   ===== ========== ======== ============= ============= =====================

Sign-off reads 0.401 ohm/sq on M7 to M9, so one net's straps on M8 or M9 give
0.401 x 5.0 / 1.5 = 1.34 ohm/sq along them. A VSS and a VDD strap are centred
on every bump column on M9 and on every bump row on M8. Every pad then covers
three M9 straps of its own net, and three M8 straps of its net cross under it.
M7 straps run over everything and meet the tiles' M6 pins at every crossing.

The deck limits M8 and M9 wires to 2 um (M8.W.5 and M9.W.5; as coded the rule
only flags wires over 4 um), and wires over 1 um wide must stand 1 um apart
(M8.S.8, M9.S.8). A pair of 1.5 um straps with 1 um gaps fills the 5 um pitch,
which is the widest metal at a pitch that divides the bump pitch. M7 is limited
to 0.64 um (M7.W.2), so the SRAMs get more M7 straps rather than wider ones.

What the chip must provide:

.. table::

   ====================== =====================================================
   item                   value
   ====================== =====================================================
   pattern                checkerboard, VDD and VSS alternate along every row
                          and column, VDD at the south-west corner
   pitch                  35 um between neighbours, so 49.5 um between bumps
                          of one net on the diagonal and 70 um along a row
   array                  14 columns by 9 rows centred on the die, every pad
                          inside the core, 63 bumps a net
   pad                    16 x 16 um, on the chip's pad layer above M9, with
                          pad vias only to the three M9 straps of its own net
                          under it. A solid pad drawn on M9 itself would also
                          cover the other net's straps and short the rails.
   bump class             micro-bumps at a 35 um pitch. A standard flip-chip
                          pitch of 130 um or more gives about three bumps a net
                          on this die, which the drop cannot take.
   coordinates            bump (i, j) centred at x = 16.931 + 35 i and
                          y = 22.945 + 35 j um from the block's south-west
                          corner in R0, for i = 0 to 13 and j = 0 to 8, VDD
                          where i + j is even; within 0.5 um, so that each pad
                          keeps its three straps
   current a bump         4.6 mA on average, up to 12.8 mA, in the strap
                          model of the current-density check (R27)
   ====================== =====================================================

The bump coordinates follow from the die, and the layout writes them into the
sign-off configuration's power part. There each pad is modelled as source
points every micron along the M9 straps of its net under it, 51 points a pad.

Drop at the top
~~~~~~~~~~~~~~~

A bump of a checkerboard at pitch p feeds an area of twice p squared, the part
of the die nearer to it than to any other bump of its net. Treated as a disc of
the same area, radius R, that draws a uniform current I from a pad of radius a
at its centre, the grid drops

.. code-block:: text

    dV = I Rs / (2 pi) x (ln(R / a) - 1/2)

Rs is 1.79 ohm/sq, the geometric mean of the grid's 2.0 ohm/sq across the
columns (M8) and 1.6 ohm/sq along them (M9 and M7 in parallel). The pad's two
straps, 16 um long and 8 um apart, count as a = 6.4 um. The tiles draw 2.66
uA/um2 (1.86 W/mm2), so at 40 um a bump over a tile feeds 3,200 um2 and 8.5 mA,
R is 31.9 um, and the grid drops 2.7 mV. The same formula gives 139 mV for the
old plan's four bumps a net (73.5 mA each, Rs = 4.18 ohm/sq with straps every
21.6 um, a = 4 um for one strap), against the 133 mV of R09.

Two local terms come on top. An M7 strap between two M8 straps feeds 10.8 x 8.0
um of tile, 0.23 mA from both ends of 5.9 ohm, and drops 0.2 mV. The sign-off
drop analysis feeds a hardened block at the midpoint of each of its supply pin
shapes, so each of the tile's 15 M6 pins a net takes 1.46 mA at 50.706 um from
the tile's west edge. That current comes from the nearest M7 straps of the net
through a V6 array of six cuts (1.37 ohm) and along the 0.288 um pin (1.32
ohm/um). Midway between two straps, 5.4 um each way, that path is 4.25 ohm and
drops 6.2 mV, which we budget. At the present tile placement tiles 0, 2, 4 and
6 see 6.0 mV on VDD and 6.2 mV on VSS, and tiles 1, 3, 5 and 7 see 3.7 and 2.3
mV.

.. table::

   ======= ========== ============ ========== ========= ================
   pitch   bumps a    bump over a  grid       total     share of
           net        tile                              16.8 mV
   ======= ========== ============ ========== ========= ================
   32 um   75         5.4 mA       1.4 mV     7.8 mV    46%
   40 um   48         8.5 mA       2.7 mV     9.1 mV    54%
   48 um   35         12.2 mA      4.5 mV     10.9 mV   65%
   56 um   27         16.7 mA      6.9 mV     13.3 mV   79%
   64 um   20         21.8 mA      9.8 mV     16.2 mV   96%
   ======= ========== ============ ========== ========= ================

We keep at least a third of the share (5.6 mV) for the SRAM figures and the
spread between this estimate and the analysis, so the estimate must stay under
11.2 mV. The pitch is a multiple of the strap pitch, so that every pad
sees the same straps.

The disc formula and the local terms above are an estimate, and they fit the
sign-off analysis at 40 um only loosely. The analysis feeds each tile at the
midpoints of its 15 pin shapes a net, not evenly over its area, and a
strap-level resistor model of the top grid with that feed gives 13.1 mV on
VSS at tile 2's outermost pin and 12.1 mV on VDD, with 16.0 mV at 48 um and
13.1 mV at 32 um. So the table does not show that 48 um would do, and denser
bumps buy little, since the pin term dominates. The sign-off analysis of the
built top read 9.36 mV (1.34%, run R11), which leaves 7.4 mV of the share.
Either an M7 strap pair over each tile's pin midline or the tile's M6 pins
cut into shapes between M7 crossings would bring the model to 10.0 or 5.8 mV.
Neither is built.

The estimates above were made for 1.6 um straps at 8 um and a 40 um bump
pitch. The pitch then went to 35 um and the straps to 1.5 um at 5 um for
current density (below), which takes the grid's sheet resistance from 2.0 to
1.34 ohm/sq and each bump's area by a quarter. Sign-off's drop went from 1.33%
(9.32 mV) to 1.11% (7.74 mV) on VDD and from 1.30% to 1.12% (7.86 mV) on VSS
(R14 to R16, the same in R19 and R27), still at ``u_tile_4``'s pin midline, where
the analysis feeds the tile.

Current density
~~~~~~~~~~~~~~~

The kit's LEF states no current limits. We hold DC current to 2 MA/cm2. The
sheet resistance that sign-off reads, 0.401 ohm/sq on M7 to M9, implies one
thickness for the three layers, 64 nm for copper, which allows 1.28 mA per um
of width on each of them.

The kit states no layer thickness either, so below M7 we keep the resistivity
that these figures imply (2.57 uohm cm) and let each layer's sheet resistance
give its thickness and limit. The sheet resistance is the platform's RC setting
for the layer (resistance per um of a minimum-width wire) times that width,
which gives exactly 0.401 ohm/sq on M7. The extraction rules agree within 2%.

.. table::

   ========== ============ =========== ============
   layer      sheet        thickness   limit
   ========== ============ =========== ============
   M5         0.463 ohm/sq 55.4 nm     1.11 mA/um
   M6         0.380 ohm/sq 67.6 nm     1.35 mA/um
   M7 to M9   0.401 ohm/sq 64.0 nm     1.28 mA/um
   ========== ============ =========== ============

The same settings give 11.8 ohm a cut for V4 and V5.

A bump's current leaves its pad along the M9 straps of its net, both ways, and
through V8 along the M8 straps of its net under it. An SRAM pair draws 25.7 mA
on 2,809 um2 (6.4 W/mm2), far more than the tiles (1.9 W/mm2), so the pads
beside a pair carry the most. The even split over a pad's strap ends does not
hold: in a strap-level model one end carries up to a fifth of its bump's
current.

``make check-current-density`` measures it. It builds a resistor model of the
M5 to M9 straps of each net from the routed DEF, with the V5 to V8 vias between
them, and feeds it at the bump points of the sign-off configuration. The loads
are the recorded power, drawn as follows:

- each tile evenly from the V6 cuts over it, because below them is the tile's
  own grid;
- each SRAM evenly from the V4 cuts on its M4 supply pins. Every pin of one
  SRAM has the same number of cuts, so the draw is also even per pin, as for a
  macro whose rows all draw alike;
- the rest of the top evenly from the V4 cuts of the spine's stacks from its
  M2 rails.

It reports the worst current per um of width on every strap segment and at
every pad exit, each against its layer's limit, and the worst M5 and M6
segment over each SRAM and in the spine. Its fault target narrows the busiest
strap of the worst pad in a copy of the DEF.

.. table::

   ============================== ========== ========== ========== ==========
   grid                           M7         M8         M9         pad exit
   ============================== ========== ========== ========== ==========
   R14: 1.6 um at 8 um, 40 um     2.28       1.43       1.58       1.58
   bumps
   1.5 um at 5 um, M7 at 5.4 um   1.15       0.87       1.35       1.35
   over SRAMs, 40 um bumps
   as above, M7 at 2.7 um over    0.68       0.84       1.38       1.38
   SRAMs
   1.5 um at 5 um, M7 at 5.4 um   1.12       0.80       1.08       1.08
   over SRAMs, 35 um bumps (R16)
   ============================== ========== ========== ========== ==========

Figures in mA/um, from the model down to M7 on each layout. At 40 um the
worst pads were the westmost column, over buffers 0 and 4, which feed the
south half of the pair along M9 with no bump to their west. Denser M7 over the
SRAMs eased M7 but not the pad exit, and cost 17 ps of setup at the top, so we
went to 35 um bumps instead. The pitch stays a multiple of the 5 um strap
pitch.

Taken down to M5, the model failed R16's layout on the SRAMs' own straps,
which then ran at 5.4 um. An SRAM draws 12.8 mA, which its V5 cuts pass up to
M6 at 16 places along each M5 strap. With three straps a net each V5 takes
0.27 mA on average and the M5 beside it carries half of that from each side,
about 1.1 mA/um, already at M5's limit. The mirrored SRAMs got only two M5
straps a net from the grid, so each V5 took 0.40 mA. The draw is not even
either, since the V6 cuts next to an M8 strap take up to 27% more than their
share. So the SRAM grid now has M5 and M6 at 2.7 um, which gives every M5
strap half the length between V5 cuts and twice the neighbours. The core's M6
straps, which crossed the whole spine band over the SRAMs, now stop at each
SRAM's halo, so the pairs' current spreads less along M6 and the worst pad
exit rises a little.

.. table::

   ============================= ====== ====== ====== ====== ====== ========
   layout                        M5     M6     M7     M8     M9     pad exit
   ============================= ====== ====== ====== ====== ====== ========
   R16, SRAM M5 at 5.4 um, core  2.20   1.52   1.30   0.82   1.04   1.04
   M6 over the SRAMs
   SRAM M5 and M6 at 2.7 um      0.70   0.77   1.21   0.87   1.10   1.10
   (R19, R27)
   limit                         1.11   1.35   1.28   1.28   1.28   1.28
   ============================= ====== ====== ====== ====== ====== ========

Figures in mA/um on the recovered top (``7_vt``) with the same recorded power.
The worst M5 and M6 are over the mirrored SRAMs (buffers 4 to 7), and the
spine's own M5 and M6 stay under 0.25 mA/um.

The model leaves out the M4 pins and the SRAM's own grid, the spine's rails
and V1 to V3, and the tiles' grid below their M6 pins, and it is DC only. A
via is a node at its centre, so a short segment between two vias can lie under
the cuts of one of them. The verdict counts such segments on every layer, and
the report also gives the worst segment outside the landings (R27: M5 0.66,
M7 0.96 mA/um).

Vt plan
-------

Synthesis starts with RVT for flops and clock buffers and allows LVT and SLVT
for logic, keeping SLVT at most 35% of cells at every level. After closure the
recovery ECO swaps cells toward RVT by slack until each level has at least 30%
RVT, and leakage is reported at TT (0.7 V, 25 C) before and after.

The ECO is a stage of its own on the closed database (``6_final``), run on the
tile first. It swaps each LVT or SLVT logic cell for its RVT twin of the same
function and size, and an SLVT cell for its LVT twin where RVT does not fit.
The twins share their footprint and pins, and differ only in the implant
layers, so the wires stay as routed and only the GDS is new. Cells are taken
in order of the setup slack through them, in groups that are halved down to
single cells where timing would fail, and passes repeat until one swaps
nothing. A swap is kept only while setup and hold in both modes at SS and FF
keep the level's margins (11 ps of setup and 10 ps of hold, or the closed
slack where that was less), and no slew or capacitance limit is newly broken.
Cells that drive a clock net are left alone because the tree was balanced
with them.

The ECO times its swaps on sign-off's own extraction of the closed DEF
(OpenRCX with the platform's rules and via resistances), because the router's
extraction differs from it by up to 20 ps on a path, in either direction. The
SDCs are read again once these parasitics are in. The port delays count from
the register nearest the mean clock arrival, and that register is picked as
the SDC is read. On the R14 top it was picked before extraction, 20 ps ahead
of sign-off's choice, so the ECO saw the top's input paths 20 ps better than
sign-off did and its 25 ps floor left 1.8 ps. The extra 1 ps of setup covers
what still differs, since the ECO takes one such register for both corners
where sign-off takes the nearest at each (0.6 ps on the tile).

The top's ECO times its tiles on views written from the recovered tile, since
the tile's swaps move its port arcs. The recovered levels are ``7_vt``, each
with its own sign-off configuration, which freezes the logic, the placement,
the clock tree, the pins and every metal and via layer against ``6_final``.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. From then on an
RTL change needs a reason from a report, a review or a failing test. The
outlines below follow from the measured cell areas of the frozen RTL at
synthesis, with scan flops in place and taps, and from the utilization
targets.

.. table::

   ======= =============================== ================== ================== =============
   level   content                         core (um)          die (um)           die area
   ======= =============================== ================== ================== =============
   tile    4,529.8 um2 of cells and        99.414 x 79.110    101.574 x 81.270   8,255 um2
           30.1 um2 of taps, at 58%
   top     2,794.5 um2 of cells, 412.0 um2 484.542 x 321.570  488.862 x 325.890  159,315 um2
           of taps, 11,236 um2 of SRAMs
           and 66,153 um2 of tile
           outlines, at 53% of the core
           less the keep-out
   ======= =============================== ================== ================== =============

The die carries the ratio, 1.25:1 and 1.5:1 to within one site (0.054 um) of
width, and the core inside it is solved for the utilization and rounded to
whole rows. The tile's cells are 16% larger than the trial estimate of
0.14 um2 a cell, so the tile is 102 x 81 um rather than 92 x 74 um, and the
top grows with it to 489 x 326 um. The keep-out is 3% of the top's die,
4,779 um2, a square of 69.1 um centred a third of the width from the west
edge at mid-height. Tile origins step by the tile width and channel rounded
down to the M4 pitch, so four tiles and three channels of 11.994 um take
442.3 um of the width, and the spine between the rows is about
321.57 - 2 x 81.27 = 159.0 um high.
