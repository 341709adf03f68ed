Taree-SDM integration guide
===========================

The chip receives Taree-SDM as one hard block, ``taree_sdm``, on ASAP7. It
holds the eight distance tiles (``u_tile_0`` to ``u_tile_7``, copies of
``sdm_tile``), the eight ``fakeram_256x128`` segment buffers and the top's own
logic, so the chip places one macro with no supply ports of its own. The core
runs on ``clk`` at 943 ps (1.06 GHz), and the AXI4-Lite slave on ``cfg_clk``
at 1,886 ps, divided from the same source. The port and register behaviour is
in *Taree-SDM interface*, and the floorplan and power plan that this page
draws on are in *Taree-SDM implementation plan*.

The block is signed off at both levels, before and after the Vt recovery, in
the whole sign-off run R27 (release 1.1.1), whose verdicts are entered in the
run table of *Runs*. The figures below name the run that made them, and the last section
lists what has and has not been run.

Outline
-------

The block is delivered in R0. Its frame has the origin at the die's
south-west corner, in microns, and every coordinate on this page is in that
frame. If the chip places it in another orientation, the bump map and the M9
straps under it turn with the block.

.. table::

   ==================== ====================================================
   item                 value
   ==================== ====================================================
   die                  488.862 x 325.890 um, 159,315 um2, 1.5001:1
   core                 inset 2.160 um on every side, 484.542 x 321.570 um
   tile (``sdm_tile``)  101.574 x 81.270 um, 1.2498:1
   tiles, north row     ``u_tile_0`` to ``u_tile_3`` in R0, lower left at
                        x = 23.280, 136.848, 250.416, 363.984 and
                        y = 242.448
   tiles, south row     ``u_tile_4`` to ``u_tile_7`` in MX, at the same x and
                        y = 2.178
   segment buffers      ``u_buffer_t.u_ram``, 16.72 x 84 um, lower left at
                        y = 120.960 and x = 23.328, 207.576, 277.020,
                        364.014 for t = 0 to 3 (R0), 40.048, 224.296,
                        293.740, 380.734 for t = 4 to 7 (MY)
   ==================== ====================================================

The layout is in two rows of four tiles with the spine between them. Every
tile's south edge faces the spine, where the buffers stand in pairs at the
west edge of each tile column.

.. code-block:: text

    y 325.890 +-----------------------------------------------------------+
              |        north pins, M7, x = 122.256 to 366.608            |
              |  tile 0 R0      tile 1 R0      tile 2 R0      tile 3 R0   |
    west pins |                                                           | east pins
    M4        |  buf 0|4    keep-out    buf 1|5    buf 2|6    buf 3|7     | M4
              |                                                           |
              |  tile 4 MX      tile 5 MX      tile 6 MX      tile 7 MX   |
    y 0       +-----------------------------------------------------------+
             x 0                                                   x 488.862

Pins
----

Every signal pin is a stub at the die edge, on M4 for the east and west
edges (0.084 x 0.024 um) and on M7 for the north edge (0.032 x 0.069 um). The
south edge has no pins. The ports themselves are listed in *Taree-SDM
interface*, section Top ports.

.. table::

   ======= ====== ===== ============================ ===============================================
   edge    layer  pins  span                         ports
   ======= ====== ===== ============================ ===============================================
   west    M4     131   y = 144.108 to 184.908       ``s_axis_seg_*``
   east    M4     130   y = 150.540 to 174.732       ``m_axis_alpha_*``
   north   M7     145   x = 122.256 to 366.608       ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
                                                     ``s_axil_*``, ``scan_en``, ``scan_in[16:0]``,
                                                     ``scan_out[16:0]``
   ======= ====== ===== ============================ ===============================================

``clk`` (x = 245.136) and ``cfg_clk`` (x = 244.112) sit 1 um apart near the
middle of the north edge, so the chip can bring them in as a pair.
``rst_n`` is at x = 366.096 and ``cfg_rst_n`` at x = 246.800.

The block routes signals on M1 to M7. M8 and M9 carry only the supply
straps. The abstract obstructs M1 to M9 over the whole die, so the chip can
route nothing across the block below the pad layer.

The tile's own abstract is handed over too, for reference. Its record pins are
on the west edge on M4 (147), its alpha pins on the east edge on M4 (12), and
``clk``, ``rst_n``, ``stall`` and the scan pins on the south edge on M5 (8).
Its supply pins are 15 horizontal M6 straps a net, 0.288 um wide at 5.4 um.

Monitor keep-out
----------------

The spine holds a square kept free for the chip's monitor.

.. table::

   ============== =========================================================
   item           value
   ============== =========================================================
   place          (128.412, 128.250) to (197.532, 197.370), centred at
                  (162.972, 162.810), a third of the width from the west
                  edge and at mid-height
   size           69.12 x 69.12 um, 4,777.6 um2, 3.00% of the die
   barred         every cell (a hard placement blockage) and every wire on
                  M1 to M4
   crossing it    the write bus on M5 and M6, the M5 to M9 supply straps,
                  and the bumps above
   ============== =========================================================

No tile overlaps the keep-out. It lies under tile column 1, with buffers 1
and 5 just east of it. A monitor placed there has M1 to M4 to itself, under
the block's M5 to M9 wires and straps. Note that the abstract does not show
the keep-out, because it obstructs every layer over the whole die, so the
chip's tools see no opening there.

Supplies and bumps
------------------

The block has two supply nets, ``VDD`` (0.7 V at TT) and ``VSS``, and no
supply ports. Its grid is fed from an area array of micro-bumps over the
whole die, the tiles and the keep-out included. The abstract shows every M9
strap as a pin of its net, so the chip can see where each pad must land.

.. table::

   ===== ========== ======== ============= ============= ==========================
   layer direction  width    VDD to VSS    pitch a net   place
   ===== ========== ======== ============= ============= ==========================
   M9    vertical   1.5 um   2.5 um        5.0 um        x = 5.68 + 2.5k for k = 0
                                                         to 192, VSS where k is
                                                         even, y = 5.97 to 322.47
                                                         (VSS), 8.47 to 319.97
                                                         (VDD)
   M8    horizontal 1.5 um   2.5 um        5.0 um        y = 6.72 + 2.5k for k = 0
                                                         to 126, VSS where k is
                                                         even
   M7    vertical   0.544 um 0.992 um      10.8 um       over everything, meeting
                                                         the tiles' M6 pins
   M7    vertical   0.544 um 0.992 um      5.4 um        over each SRAM, in the
                                                         SRAM's own grid
   ===== ========== ======== ============= ============= ==========================

The chip must provide the bumps below. The coordinates follow from the die
and the pitch, and the layout writes the same points into the sign-off
configuration's drop model.

.. table::

   ================ =======================================================
   item             value
   ================ =======================================================
   pattern          checkerboard, VDD and VSS alternating along every row
                    and column, VDD at the south-west corner
   pitch            35 um between neighbours, 49.5 um between bumps of one
                    net on the diagonal, 70 um along a row
   array            14 columns by 9 rows centred on the die, 126 bumps,
                    63 a net, every pad inside the core
   coordinates      bump (i, j) centred at x = 16.931 + 35 i and
                    y = 22.945 + 35 j, for i = 0 to 13 and j = 0 to 8,
                    VDD where i + j is even, each within 0.5 um
   pad              16 x 16 um on the chip's pad layer above M9
   pad vias         only to the three M9 straps of the pad's own net under it
   current a bump   4.6 mA on average, up to 12.8 mA (a VDD bump over the
                    spine at x = 226.931, y = 162.945), in the strap-level
                    model of the current-density check on R27
   ================ =======================================================

Every pad covers three M9 straps of its own net and three of the other net. A
solid pad drawn on M9 itself would short the rails at all 126 bumps, which is
why the pad is on the pad layer with vias to its own straps only. The 0.5 um
tolerance keeps all three of a pad's own straps under it. A standard flip-chip
pitch of 130 um or more would give about three bumps a net on this die, far
too few for the drop.

The total on each rail is about 291 mA (204.9 mW at TT on the workload, R27).
In the strap-level model of the current-density check the worst pad exit
carries 1.10 mA per um of strap, the M7 straps 1.21 mA/um and the M8 straps
0.87 mA/um, against the plan's limit of 1.28 mA/um, and the SRAMs' M5 and M6
straps 0.70 and 0.77 mA/um, against 1.11 and 1.35 mA/um (*Taree-SDM
implementation plan*, section Current density). The chip's own pad vias and
bumps are not in that model.

IR drop
-------

The requirements allow 3% static drop per rail for the block in all, shared
as 2.4% at the top and 0.6% in the tile, since the two levels' drops add. The
share does not set aside any part for the chip's own path to the pads. The
chip team sets its own share out of what the block leaves.

.. table::

   ================================= ================= ================= ======================
   figure                            VDD               VSS               source
   ================================= ================= ================= ======================
   allowed for the block, in all     3.0%, 21.0 mV     3.0%, 21.0 mV     requirements
   top's share                       2.4%, 16.8 mV     2.4%, 16.8 mV     implementation plan
   tile's share                      0.6%, 4.2 mV      0.6%, 4.2 mV      implementation plan
   top, built with the bump array    1.34%, 9.36 mV    1.31%, 9.15 mV    R11
   top, 35 um bumps, 1.5 um straps   1.11%, 7.74 mV    1.12%, 7.86 mV    R16, R19, R27
   tile                              0.25%, 1.76 mV    0.25%, 1.77 mV    R07
   tile, R10 layout                  0.27%, 1.88 mV    0.26%, 1.85 mV    R10
   block, R27 top and R10 tile       1.38%, 9.62 mV    1.38%, 9.71 mV
   left of the 3%                    1.62%, 11.38 mV   1.62%, 11.29 mV
   ================================= ================= ================= ======================

The worst points of R16, R19 and R27 are all in ``u_tile_4``, where the analysis feeds the
tile at its pin midline. Both figures are static, at TT, with ideal supplies
at the bumps. Each pad is modelled as source points every micron along its
own net's three M9 straps (51 points a pad), so the pad, its vias, the bumps
and the package are not in them. The SRAMs' share of the current comes from
the typical-only model, so the figures are estimates.

Clocks
------

``clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` divided
from it at twice the period of ``clk`` and every rising edge of ``cfg_clk`` on a rising edge
of ``clk``. The crossings between the two domains are timed as synchronous
paths, and the block has no synchronizer.

.. table::

   =========== ========= ====================== ====================================
   clock       period    waveform               uncertainty
   =========== ========= ====================== ====================================
   ``clk``     943 ps    rise 0, fall 471.5 ps  28 ps for setup, 8 ps for hold
   ``cfg_clk`` 1,886 ps  rise 0, fall 943 ps    28 ps for setup, 8 ps for hold
   =========== ========= ====================== ====================================

The block was timed with both clocks ideal and aligned at the pins. Inside
it, the ``cfg_clk`` tree copies the ``clk`` path to the crossing registers,
and the skew between the two clocks at those registers is held within 30 ps
at SS and FF. Any skew between the two pins adds to that skew, so it must
come out of the margin that the block leaves.

.. table::

   ============================================ ========= =========
   skew at the 2,766 crossing register pairs    SS        FF
   ============================================ ========= =========
   worst pair, flat timing (R27)                5.7 ps    13.2 ps
   the block's limit                            30 ps     30 ps
   left for skew between the pins               24.3 ps   16.8 ps
   ============================================ ========= =========

The routed ECO moves crossing registers that the tree hangs on late leaves to
the crossing registers' own leaves (see *Taree-SDM implementation plan*,
Clocking). The figure depends on the layout: earlier layouts left between 9.0
and 24.3 ps for the pins. On the R27 layout ``cfg_clk`` reaches the crossing
registers 2.9 ps after ``clk`` on average at SS and 11.1 ps at FF. The chip
must deliver the rising edges of ``clk`` and ``cfg_clk`` at the two pins
within the skew left above. Jitter beyond the uncertainties above is not
covered.

The port budgets count from the clock as it reaches the block's registers,
not from the pin. On the R27 layout the mean arrival of ``clk`` at the top's
registers and the tiles' is 509 ps at SS and 284 ps at FF, and that of
``cfg_clk`` 502 and 286 ps (flat timing; TT was not measured there). The Liberty models carry these insertion
delays from the clock pins.

Resets
------

Both resets are active low and synchronous, and each is registered once
beside its pin. The clocks must run while a reset is asserted. Both are
timed as inputs of their own clock (``rst_n`` on ``clk``, ``cfg_rst_n`` on
``cfg_clk``), so the chip must drive each from a register on that clock, for
assertion and for release alike.

.. table::

   =============== ===================== ===================================================
   reset           minimum               what it alone does
   =============== ===================== ===================================================
   ``rst_n``       16 ``clk`` cycles     resets the core domain, registers included.
                                         ``s_axis_seg_tready`` and ``m_axis_alpha_tvalid``
                                         go low from the third cycle of the reset, and
                                         lists and pixels in flight are lost.
   ``cfg_rst_n``   8 ``cfg_clk`` cycles  resets the AXI4-Lite slave's handshake state. Its
                                         ready and valid outputs go low from the fourth
                                         ``cfg_clk`` edge, and a response not yet given
                                         is lost. Registers and the streams are untouched.
   =============== ===================== ===================================================

The two minima are the same time, 15.1 ns. No order between the resets is
required, because each is defined alone and the two together clear the whole
block. At power-up both can simply be asserted together. A beat offered in
the first two cycles of ``rst_n`` may still be taken, and is lost with the
rest of its list.

After ``rst_n`` rises, ``s_axis_seg_tready`` rises within 8 ``clk`` cycles and
the AXI4-Lite ready signals within 8 ``cfg_clk`` cycles. After ``cfg_rst_n``
rises, the ready signals rise within 4 ``cfg_clk`` cycles, once any old
access has finished in the core. An access presented in the first cycle after
a reset is served normally, and the master holds it until it is taken. The
full port-by-port behaviour is in *Taree-SDM interface*, section Resets.

Latency
-------

The requirements bound the latency from the segment-buffer read to the alpha
at the block's boundary at 34 ``clk`` cycles, 35 for a long bin, and the
mixer's alignment FIFO is sized to that bound. The block meets it only when
counted from the header's read, the last of a bin's nine buffer reads. Counted
from the burst's first read it is 38 (39), four cycles over the bound, and
this is a miss.

.. table:: Cycles to a bin's first alpha

   ==================================================== ========= ========
   from                                                 short bin long bin
   ==================================================== ========= ========
   the burst's first buffer read (word 8)               38        39
   the header's buffer read                             30        31
   last beat's handshake, column 0 (tiles 0 and 4)      53        54
   last beat's handshake, column 1 (tiles 1 and 5)      54        55
   last beat's handshake, column 2 (tiles 2 and 6)      55        56
   last beat's handshake, column 3 (tiles 3 and 7)      56        57
   ==================================================== ========= ========

Only the port figures can be seen at the ports. *Taree-SDM interface*, section
Latency at the ports, defines the idle tile that they hold for.

Port budgets
------------

Each budget is the share of the cycle given to the chip outside the block,
counted from the mean clock arrival at the block's registers. Every input is
assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.
All minimum delays are 0. The chip's data into the block must therefore not
change before the clock edge reaches the block's registers, and the block's
outputs may change from that edge on. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV on cells and nets and 10% on the SRAMs.

.. table:: Functional mode (``func``)

   ======================================= =========== ============= ==============
   ports                                   clock       input, max    output, max
   ======================================= =========== ============= ==============
   ``s_axis_seg_*``                        ``clk``     330 ps        330 ps
   ``m_axis_alpha_*``                      ``clk``     470 ps        470 ps
   ``rst_n``                               ``clk``     470 ps
   ``s_axil_*``                            ``cfg_clk`` 850 ps        850 ps
   ``cfg_rst_n``                           ``cfg_clk`` 943 ps
   ``scan_in[15:0]``, ``scan_out[15:0]``   ``clk``     500 ps        500 ps
   ``scan_in[16]``, ``scan_out[16]``       ``cfg_clk`` 500 ps        500 ps
   ``scan_en``                             none        held at 0
   ======================================= =========== ============= ==============

.. table:: Scan shift mode (``shift``), both clocks at 10 ns

   ======================================= =========== ============= ==============
   ports                                   clock       input, max    output, max
   ======================================= =========== ============= ==============
   ``scan_en``, ``scan_in[15:0]``          ``clk``     2.0 ns
   ``scan_out[15:0]``                      ``clk``                   2.0 ns
   ``scan_in[16]``, ``scan_out[16]``       ``cfg_clk`` 2.0 ns        2.0 ns
   stream ports and ``rst_n``              ``clk``     500 ps        500 ps
   ``s_axil_*`` and ``cfg_rst_n``          ``cfg_clk`` 500 ps        500 ps
   ======================================= =========== ============= ==============

Scan
----

The block has 17 scan chains, stitched in layout after placement (the RTL
ties ``scan_out`` low). Chains 0 to 15 run on ``clk``, and chain 2t and
2t+1 pass through chains 0 and 1 of tile t. Chain 16 holds the ``cfg_clk``
flops of the AXI4-Lite slave.

.. table::

   ========================= =========== ========= ==============================================
   chain                     clock       flops     made of
   ========================= =========== ========= ==============================================
   0 to 15, but 9            ``clk``     3,188     299 top flops and one tile chain of 2,889
   9                         ``clk``     3,186     297 top flops and tile 4's chain 1
   16                        ``cfg_clk`` 72        the slave's flops
   tile, 0 and 1             ``clk``     2,889     inside each ``sdm_tile``
   ========================= =========== ========= ==============================================

Each chain starts at ``scan_in[k]`` and ends at ``scan_out[k]``, with the
lengths from the scan definitions. Every scan flop has only an inverting
output, so a bit is inverted once per flop it passes. All chains have an
even length, so a pattern leaves ``scan_out`` as it entered, while the flops
at odd positions hold its inverse. The scan definitions name each element's
``SI`` and ``QN`` so that pattern tools can follow this.

``scan_en`` high selects shift and opens every clock gate. It is a buffered
tree from its north pin to every tile, and it is held at 0 in functional
mode. Shift runs at 100 MHz, with the tester driving both ``clk`` and
``cfg_clk`` at 10 ns with aligned rising edges. A full load of the longest
chain takes 3,188 cycles, 31.9 us. ``scan_en`` is timed only in shift mode,
so a capture at the functional period with ``scan_en`` switching just before
it has not been timed.

Hand-off views
--------------

``make views`` writes the views into ``build/handoff/`` from the databases of
one stage of both levels, by default the Vt-recovered ones (``7_vt``), and a
manifest with the stage and the checksum of every file. ``make check-views``
checks them. Each view except the GDS is written by a session of the router
on the stage's database, and the GDS is merged by KLayout (*Team tools*,
section Steps, gives the tool of each step).

.. table::

   ================================ ==================================================== ==================================
   view                             how it is built                                      check
   ================================ ==================================================== ==================================
   ``taree_sdm.gds``                the top's GDS of the stage, with the tile cell       through the LEF check against it
                                    refilled from the tile's own GDS, written without
                                    timestamps, so a rebuild gives the same checksum
   ``taree_sdm.lef``,               abstract with every layer blocked over the die.      outline, every signal pin's layer
   ``sdm_tile.lef``                 The top's VDD and VSS pins are its M9 straps,        and place against the GDS pin
                                    added for the abstract, since the top has no         shapes and labels, supply pins
                                    supply ports                                         against drawn M9, obstructions.
                                                                                         Both pass.
   ``taree_sdm.v``, ``sdm_tile.v``  each block's netlist with every cell
   ``taree_sdm_flat.v``             both modules in one file without fill, decap and
                                    tap cells, for gate-level simulation. The eight
                                    tiles are one module, so no uniquifying is needed.
   ``taree_sdm_SS.lib``,            timing models, one corner a session, from the        each model timed alone against
   ``taree_sdm_FF.lib``             functional SDC without driving cells                 flat timing at every port, 4 ps
                                                                                         tolerance. Largest difference
                                                                                         1.3 ps (top SS outputs), setup
                                                                                         and hold within 0.01 ps. Pass.
   ``sdm_tile_SS.lib``, ``_TT``,    the tile's views as the top read them                SS and FF as above. TT is not
   ``_FF``                                                                               checked.
   ``*_SS.spef``, ``_TT``, ``_FF``  one extraction per block and corner
   ``*.func.sdc``, ``*.shift.sdc``  each mode, written after extraction so that every    against the committed SDC port by
                                    budget counts from the routed tree                   port. Largest difference 0.00 ps.
                                                                                         Pass.
   ``sdm_tile.scandef``,            ScanDEF SCANCHAINS sections, the top's with each     read back and run in the scan
   ``taree_sdm.scandef``,           tile segment as BITS, the flat one with every flop   shift testbench in the simulator.
   ``taree_sdm_flat.scandef``                                                            All 17 top chains and both tile
                                                                                         chains pass.
   ================================ ==================================================== ==================================

Some limits of the views, which the chip's own analysis should allow for:

- The Liberty models cover functional mode only. No shift-mode model is
  written, so scan timing at the chip level needs the netlist and SPEF.
- The models' setup and hold already include the SDC's 5% OCV. Their output
  delays are nominal, so the chip's own derates apply to them.
- The models were written without driving cells, so the chip's analysis
  supplies its own drivers.
- The kit holds one RC model, so the three SPEF corners carry the same wires.
- The GDS has no supply labels, so the supply pins of the abstract are checked
  against drawn metal only.
- The top's netlist feeds each tile's ``scan_in`` from a top flop where the
  RTL ties it. An equivalence check against the RTL holds ``scan_en`` and
  the tiles' ``scan_in`` pins at 0, as ours does.

``HANDOFF_STAGE=6_final`` builds the same views from the layouts before the
recovery ECO. The ECO only swaps cells toward RVT by slack, so every place,
wire and via stays. Leakage at TT (0.7 V, 25 C) on the R16 layouts fell as
below.

.. table::

   ============================== ============ ============ =========== ========================
   level                          before       after        recovered   mix after
   ============================== ============ ============ =========== ========================
   tile                           19.715 uW    9.556 uW     51.5%       RVT 94.2%, SLVT 2.2%
   top's own cells                8.353 uW     4.537 uW     45.7%       RVT 99.0%, SLVT 0.6%
   eight tiles and the top        166.1 uW     81.0 uW      51.2%
   the block with the SRAMs       1,197.3 uW   1,112.2 uW               estimate, 1,031.2 uW of
                                                                        it from the SRAM model
   ============================== ============ ============ =========== ========================

The SRAM model
--------------

The segment buffers are ``fakeram_256x128``, an abstract SRAM whose Liberty
has a typical view only. The block reads that view at every corner, with a
10% derate against the 5% of the characterized cells. Several figures rest
on it:

- Timing at SS and FF through the SRAMs, and the SRAMs' 50 ps input hold at
  FF, which the block meets by tapping each SRAM clock pin about 60 ps early.
- Power. The eight SRAMs take 71.9 mW of the 205.7 mW (R09), 3.0 mW each from
  their Liberty on the workload and the 6 mW each that the requirements count.
- The drop and the bump currents, which include that power, and the leakage
  of the block with the SRAMs. All of these are estimates.
- The GDS. The model has no layout, so the eight SRAM cells are empty there.
  The SRAM's own layout must be merged in at the chip level, and DRC and LVS
  of the block do not cover it.
- Simulation. The netlists instantiate ``fakeram_256x128``, which our
  testbenches model with ``tb/models/fakeram_256x128.v``.

When views of a real SRAM replace the model, the timing at every corner, the FF hold at
its pins, and the power and drop figures must be run again.

What has been run
-----------------

.. table::

   ====================================== ============================================================
   run                                    result
   ====================================== ============================================================
   whole sign-off from a clean checkout   SIGNOFF PASS at ``sdm_tile``, ``taree_sdm``,
   (R27 at 4a79ebb)                       ``sdm_tile.vt`` and ``taree_sdm.vt``; setup at SS +34.5,
                                          +88.9, +11.2 and +10.9 ps, hold at FF +8.0, +15.2, +8.0
                                          and +15.2 ps
   own checks in the same run and at      floorplan, Vt mix, leakage, cells, scan shift of all 17
   6b8e88b on its build (R28)             chains, four-state, flat timing and port skew of the
                                          closed and recovered netlists (crossing skew 5.7 ps at
                                          SS, 13.2 ps at FF), current density, equivalence, views
                                          and their checks; in R27 the Liberty view check failed on
                                          a fault of its own, mended at 6b8e88b, and all 16 steps
                                          pass in R28
   release runs (R29, R30)                ``--release`` SIGNOFF PASS at ``taree_sdm`` and
                                          ``taree_sdm.vt`` on R27's build at 6b8e88b, the second with
                                          the two view faults that only ``--release`` plants
   other DRC windows                      ``--seed 31`` of the top on the R27 layout: no violation;
                                          with the default draw the top's windows cover 31.8% of its
                                          die, and four draws of the tile 78.8% of its unchanged
                                          layout
   ====================================== ============================================================

The fault targets of the own checks are ``[[fault]]`` entries of the
configurations, so every sign-off run above planted them and saw each fail;
the two view faults that only ``--release`` plants ran in R30 and each
failed on its bad input there (see *Runs*, R27 to R30).

Not run, or open:

- The DRC windows outside the samples that the sign-off command drew: 68.2%
  of the top's windows on the R27 layout, 21.2% of the tile's.
- The latency bound from the segment-buffer read, missed when counted from a
  burst's first read (see Latency).
- ``--release`` of the tile's two configurations on R27's build, and one
  ``make signoff`` with all 20 steps passing at release 1.1.1's code.
- LVS with devices. ASAP7 has no LVS deck, so sign-off traces the GDS's metal
  and vias to the cells' pins and extracts no device.
- Dynamic drop. The drop figures are static only.
- Current density below the V4 cuts (the SRAMs' M4 pins and own grid, the
  spine's rails and V1 to V3) and in the tiles' grid, and any dynamic or
  via current limit. The strap model of the current-density check covers M5
  to M9.
- A shift-mode Liberty model, a check of the tile's TT model, and at-speed
  capture timing.
