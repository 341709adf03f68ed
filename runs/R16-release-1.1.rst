R16 and R17: whole sign-off of release 1.1
==========================================

``make signoff RECORD=--record SIGNOFF_CORES=13`` ran on a fresh clone of
commit 3e0feb9 with an empty ``build/``, so every level was built from
committed files (run R16, 6,353 s). Its own steps and three of its four
sign-off runs passed. The fourth, ``taree_sdm.vt``, was killed by the kernel
when the machine ran out of memory: a CI dry run and two release runs were
going beside it, and its RTL read for the mutants and the equivalence with
the RTL had already timed out after 15 minutes. We stopped the CI dry run and
ran ``signoff run signoff/taree_sdm.vt.toml --record`` on the same build
(run R17), with the closed top's release run still beside it, and memory ran
out again. So no single ``make signoff`` has yet passed every step on
these commits, and the next one must run with nothing beside it.

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   signoff-vt-top: Killed (R16)
   SIGNOFF FAIL taree_sdm.vt: 31 passed; failed: mutants; not applicable: antenna, record (R17)
   19 passed, 1 failed (R16)

.. table::

   ======================= =========== ========= =========== ==================
   figure                  sdm_tile    taree_sdm sdm_tile.vt taree_sdm.vt (R17)
   ======================= =========== ========= =========== ==================
   setup at SS             +34.5 ps    +62.0 ps  +11.2 ps    +11.1 ps
   hold at FF              +8.0 ps     +15.0 ps  +8.0 ps     +15.0 ps
   power on the workload   15.30 mW    204.91 mW 15.15 mW    203.73 mW
   leakage (sign-off)      0.0208 mW   1.042 mW  0.0103 mW   1.037 mW
   static IR drop          0.24%       1.12%     0.24%       1.11%
   DRC windows, violations 36 of 99, 0 324 of    36 of 99, 0 324 of
                                       1,617, 0              1,617, 0
   cells resized (frozen)  n/a         n/a       4,942       1,267
   ======================= =========== ========= =========== ==================

The own checks, in the order ``make signoff`` now runs them (before the four
sign-off runs, whose fault entries read what they build):

.. code-block:: text

   vt-leakage             PASS  tile 19.715 to 9.556 uW, top 8.353 to 4.537 uW, block 166.1 to 81.0 uW
   check-floorplan-tile   PASS  18 checks, utilization 59.4% (placed)
   check-floorplan-top    PASS  55 checks, utilization 53.5% (placed)
   check-vt-final         PASS  SLVT 6.3% and 2.0%
   check-vt-recovered     PASS  RVT 94.2% and 99.0%, SLVT 2.2% and 0.6%
   check-cells            PASS  tile 28,360, top 21,969 placed
   check-scan             PASS  all 17 top chains shifted with the routed tiles (51,008 cycles)
   check-four-state       PASS  RTL and netlist
   check-flat-timing      PASS  setup +34.2 ps, hold +8.1 ps; crossing skew 13.0 ps at SS, 0 of
                                2,766 pairs over 30 ps; rec_ready 403.0 of 425 ps
   check-port-skew        PASS  worst clk port register 42.7 ps early, limit 47.2 ps
   check-flat-timing-vt   PASS  setup +8.4 ps, hold +8.1 ps flat
   check-current-density  PASS  M7 1.12, M8 0.80, M9 1.08, pad exit 1.08 mA/um (at most 1.28)
   equiv-tile-final       PASS  EQUIVALENT
   equiv-top-final        PASS  EQUIVALENT
   views, check-views     PASS  LEF against GDS, Liberty at SS and FF within 4 ps of flat timing,
                                SDC against the committed one, ScanDEF chains

Four earlier starts of this run were stopped. In the first, ``sdm_tile``'s
fault entries could not build their bad inputs on a clean build, because the
sign-off runs came before the own steps that make the scratch folders. In the
second, ``check-current-density`` ran before the top target had written the
bump points. In the third, ``check-views`` failed: the recovered tile's views
were now written on sign-off's extraction and the hand-off SPEF still on the
router's, 9.6 ps apart on ``rec_data[113]``, so the hand-off parasitics and the
top's models moved to the same extraction (commit 5cb90f9). In the fourth, a
sign-off process of the third start, left running when it was stopped, wrote
into the new clone's output folder and its ``runs/signoff.csv``, and the top's
sign-off refused the folder. Every process of that clone was stopped and this
run started from a new clone and an empty ``build/``.

Release runs (R17)
------------------

``signoff run --release`` ran in the lead build, whose DEFs are byte-identical
to R16's, at commit 1817a87 with R16's record. ``sdm_tile`` passed (29 passed)
and ``sdm_tile.vt`` passed (30 passed). The release run of ``taree_sdm`` was
killed by the kernel for memory beside the recovered top's sign-off, and
that of ``taree_sdm.vt`` was not started, since the configuration itself has
no pass yet.

``signoff run signoff/taree_sdm.vt.toml --record`` on R16's build (R17)
gave SIGNOFF FAIL: 31 checks passed, and mutants could not
run, because the kernel killed the RTL read for memory while the closed top's
release run went beside it. Its worst setup path at SS: 0.011079 ns (at least 0), u_collector.alphas_sent[0]$_DFF_P_/QN to u_core_regs.alphas_total[30]$_SDFF_PP0_/D. The
own-leakage goal reads 5.47 uW against 5.8 uW.

Power grid and current density
------------------------------

The plan allows 1.28 mA per um of strap width on M7 to M9. Sign-off has no
current-density check, so ``make check-current-density`` now measures it on a
strap-level resistor model of the routed top (*Taree-SDM implementation
plan*, section Current density). Its fault target, a strap narrowed to a
quarter in a copy of the DEF, fails as it should and is a ``[[fault]]`` of both
top configurations.

The plan's own fix, 2.4 um M8 and M9 straps, breaks the deck's stated maximum
width of 2 um (M8.W.5, M9.W.5; the rule as coded only flags wires over 4 um),
and M7 wires may be at most 0.64 um wide (M7.W.2). So the straps went to 1.5
um at a 5 um pitch, three of each net under every pad, which is the most
metal that the 1 um spacing of wide wires (M8.S.8, M9.S.8) leaves at a pitch
dividing the bump pitch. Each SRAM got M7 straps at 5.4 um in its own grid,
twice the core's density. On 40 um bumps that still left the westmost pads,
which feed the south half of the SRAM pair of buffers 0 and 4 with no bump to
their west, at 1.35 mA/um. Denser M7 over the SRAMs (2.7 um) eased M7 to 0.68
but left the pad at 1.38 and cost 17 ps of setup, so the bump pitch went to
35 um (126 bumps, 14 x 9).

.. table::

   ==================================== ========= ========= ========= =========
   layout, model figures in mA/um       M7        M8        M9        pad exit
   ==================================== ========= ========= ========= =========
   R14: 1.6 um at 8 um, 40 um bumps     2.28      1.43      1.58      1.58
   1.5 um at 5 um, SRAM M7 5.4 um,      1.15      0.87      1.35      1.35
   40 um bumps
   same, SRAM M7 at 2.7 um              0.68      0.84      1.38      1.38
   R16: 1.5 um at 5 um, SRAM M7 5.4 um, 1.12      0.80      1.08      1.08
   35 um bumps
   ==================================== ========= ========= ========= =========

The deck ran on the rebuilt top in sign-off's sampled windows and the drawn
ones below with no violation. The SRAMs are black boxes there, so their M7
grid is held only to their LEF's pins and obstructions.

.. table::

   ================ ================================ ================================
   drop, sign-off   R14                              R16, closed top
   ================ ================================ ================================
   VDD              1.33%, 9.32 mV in ``u_tile_4``   1.11%, 7.74 mV in ``u_tile_4``
                    (74.067, 43.671)
   VSS              1.30%, 9.11 mV in ``u_tile_2``   1.12%, 7.86 mV in ``u_tile_4``
                    (301.203, 281.841)
   ================ ================================ ================================

Recovered top: the two timers
-----------------------------

On R14 the recovery ECO kept 25 ps of setup by its own timing, and sign-off
read +1.8 ps. There were two causes. The port budgets count from the register
nearest the mean clock arrival, which the SDC picks as it is read, and the ECO
read its SDCs before the extracted parasitics. It picked ``u_collector.fill[0]``
where sign-off picks ``u_core_regs.bins_accepted[4]``, 19.8 ps earlier, so every
input path looked 20 ps better to the ECO. The rest came from extraction: the
router's own differs from sign-off's OpenRCX run by up to 20 ps on a path in
either direction (3.4 ps on this one). The layout tool's own
``extract_parasitics`` with the same rules read 11% more capacitance on the
tile, so the ECO's parasitics come from ``openroad`` (see ``tools/``).

The ECO now reads OpenRCX parasitics of the closed DEF, reads its SDCs again
once they are in, and keeps the level's margin plus 1 ps. The recovered
tile's views are written on the same parasitics, since the router's read the
tile's worst path 19 ps slower and the views' minimum period then broke the
clock at the top. The 25 ps floor at the top is gone. Flat timing reads the
same parasitics and counts the port budgets from the top's own registers, as
sign-off does. Over the flat netlist the tiles' registers had moved that mean
by about 20 ps.

.. table::

   ============================================================================== ======= ========
   worst setup, func, SS                                                          ECO     sign-off
   ============================================================================== ======= ========
   R14, scan_in[11] to u_buffer_2.write_data[96]/SI (the ECO's own worst 25.0 ps) 26.4 ps 1.8 ps
   R16 and R17, recovered tile                                                    11.0 ps 11.2 ps
   R17, recovered top                                                             11.0 ps 11.1 ps
   ============================================================================== ======= ========

Configurations
--------------

Each level's modes, scan ports, port budgets and allowances are now in one
file that both of its configurations include (``signoff/sdm_tile.shared.toml``
and ``signoff/taree_sdm.shared.toml``), so the recovered tile is judged to
``rec_ready``'s 0.425 ns like the closed one (it had 0.35 ns). The top's bump
model is a ``[[rebuilt]]`` entry, held to the layout.

The project's own checks declare their faults as 21 ``[[fault]]`` entries:
floorplan (pin side, die ratio, mirrored SRAM, broken scan links), scan (cut
chain, swapped flops), equivalence (an AND made an OR in a patch), Vt share,
leakage tables, four-state reset, flat timing, port skew and budgets, current
density, and the four view checks. The Liberty and SDC view faults run only
with ``--release``. Every fault was seen to fail in sign-off's copy.

Cells the top adds after synthesis
----------------------------------

``make report-cell-growth`` counts each stage's cells by kind. A cell keeps the
kind of the stage where it first appeared.

The top, stage by stage (the tile's growth is 12.1%, 44% of it hold):

.. table::

   ================= ========= ================ ====== ====== ============ ====== ========== =========
   kind              synthesis global placement placed tree   global route routed ECO, final R14 (1.0)
   ================= ========= ================ ====== ====== ============ ====== ========== =========
   synthesized       16,737    16,683           16,300 16,246 16,246       16,246 16,246     16,558
   ties              33        33               32     32     32           32     32         32
   placement buffers 0         4,005            3,872  3,487  3,487        3,487  3,487      3,518
   wire repair       0         0                1,015  630    630          630    630        546
   timing repair     0         0                406    801    801          801    801        751
   port buffers      0         0                344    344    344          344    344        344
   clock tree, fixes 0         0                0      411    411          411    411        247
   hold              0         0                0      3,025  4,159        4,159  4,461      3,635
   all               16,770    20,721           21,969 24,976 26,110       26,110 26,412     25,631
   ================= ========= ================ ====== ====== ============ ====== ========== =========

Growth from synthesis: 9,642 cells (57.5%), of which hold 4,461 (46%) and
the buffers that timing-driven global placement keeps 3,487 (36%). By
endpoint, the SRAMs' ``wd_in`` take 2,456 hold cells on 709 chains, the stream
inputs ``s_axis_seg_tdata`` 917, scan inputs 624, SRAM addresses 121 and the
crossings 144. The placement buffers sit mostly on the top's logic into the
tiles, write stages and feeders (1,096), on the 256 bits of
``u_core_regs.scales`` that run 274 um from the middle of the spine to the
loader at the west end (801), and on ``scan_en`` (310). Against R14 the top
has 781 more cells, 826 of them hold: the new grid moved the placement, and
the SRAM taps came out with less lead on the routed wires.

Hold dominates, and within it the SRAMs' data inputs. Each SRAM needs 50 ps of
hold on its inputs at FF. The clock stage hangs each SRAM about 60 ps ahead of
one of its write registers by the placement estimate at SS, which on the
routed R16 top gives 9 to 14 ps of lead over the write registers' mean at FF
(buffer 1 is 12 ps late and buffer 4 38 ps early), so hold cells make up the
rest. Hold is repaired at the clock stage on placement estimates, and no
later stage removes cells, so about half of them carry more delay than the
routed timing needs (the report's estimate is 2,012 needed of 4,461). The loader's stream
inputs come next, since its input registers clock about 40 ps after the port
registers' mean at FF, and the loader already stands beside the pins. The
floorplan is not the cause, and more room would spare none of them.

A trial tapped each SRAM for 60 ps at FF against the mean of its write
registers, up to five buffers up the tree. It cut the hold cells from 4,461 to
3,555 and the routed leads came out 43 to 117 ps at FF, but the cells moved to
the SRAMs' read paths and the collector's outputs, and the taps loaded trunk
nets so that the crossing skew reached 82 ps against 30. It was not kept.

Draws
-----

The DRC windows and mutants were drawn again with ``--seed`` on the 1.1
layouts: ``--only drc`` in a build whose DEFs are byte-identical to this
run's (the GDS files differ only in their time stamps), and ``--only
mutants``, which reads the RTL alone. ``runs/drc_windows.py`` lists each draw's
windows from sign-off's clips, in ``runs/drc_windows_sdm_tile.csv`` and
``runs/drc_windows_taree_sdm.csv``.

.. table::

   ============ ============= ================ ========== =====================
   level        draw          windows, new     in all     DRC violations
   ============ ============= ================ ========== =====================
   tile         default       36 of 99         36.4%      0
   tile         ``--seed 21`` 36, 18 new       54.5%      0
   tile         ``--seed 22`` 36, 11 new       65.7%      0
   tile         ``--seed 23`` 36, 13 new       78.8%      0
   top          default       324 of 1,617     20.0%      0
   top          ``--seed 21`` 324, 189 new     31.7%      0
   ============ ============= ================ ========== =====================

The tile is checked on 78.8% of its windows. The top's further draws each
took 48 minutes beside this run and were stopped after the first, so the top
is checked on 31.7%, short of the three quarters that the release asks for.

.. table::

   ============ ============= ======================= ======================= =========
   level        draw          caught, all             caught, control         survivors
   ============ ============= ======================= ======================= =========
   tile         ``--seed 21`` 28 of 30                19 of 20                3
   tile         ``--seed 22`` 29 of 30                20 of 20                1
   tile         ``--seed 23`` 28 of 30                19 of 20                3
   top          ``--seed 21`` 28 of 30                19 of 20                3
   top          ``--seed 22`` 27 of 30                19 of 20                4
   top          ``--seed 23`` 28 of 30                17 of 20                5
   top          ``--seed 24`` 27 of 30                17 of 20                6
   top          ``--seed 25`` 27 of 30                17 of 20                6
   top          ``--seed 26`` 27 of 30                20 of 20                3
   ============ ============= ======================= ======================= =========

Every draw passed its bars. Of the 7 tile survivors, new raw-field cases and a
check on records offered while ``rec_ready`` is low catch 4, and 3 are argued.
Of the 27 top survivors, new cases catch 6 and 21 are argued (the verification
overview gives each). The tile bench's changes are in this run; the top
bench's new cases came in at commit 3e0feb9, which this run builds.

Not checked
-----------

- DRC outside the drawn windows: 21.2% of the tile's windows and 68.4% of the
  top's were never checked. The SRAMs are black boxes to the deck.
- Current density below M7: the model stops at the V6 cuts, so the SRAMs'
  own M5 and M6 straps and the spine's M5 and M6 are not judged, and the
  chip's pad vias and bumps are not in it.
- The top's hold cells were not reduced. The trial that would have moved
  about 900 of them broke the crossing skew and was not kept.
- The release runs are recorded in the README with what was run after this
  record; each ran on the layouts of this run.
