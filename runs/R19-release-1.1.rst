R19: whole sign-off of release 1.1, with the SRAM grid down to M5
==================================================================

Taken down to M5, the current-density model failed the 1.1 candidate's top
(R16, commit 3e0feb9) on the SRAMs' own grid, which it had not measured
before. The SRAM grid now has M5 and M6 straps at 2.7 um, and the top was
rebuilt and signed off again. ``make signoff RECORD=--record
SIGNOFF_CORES=12`` ran on a fresh clone of commit 92912b1 with an empty
``build/`` and nothing else of its size beside it (run R19, 8,637 s).

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm.vt: 32 passed; not applicable: antenna, record
   20 passed, 0 failed

.. table::

   ======================= =========== ========= =========== ============
   figure                  sdm_tile    taree_sdm sdm_tile.vt taree_sdm.vt
   ======================= =========== ========= =========== ============
   setup at SS             +34.5 ps    +99.2 ps  +11.2 ps    +11.2 ps
   hold at FF              +8.0 ps     +15.0 ps  +8.0 ps     +15.0 ps
   power on the workload   15.30 mW    204.78 mW 15.15 mW    203.60 mW
   leakage (sign-off)      0.0208 mW   1.040 mW  0.0103 mW   1.037 mW
   static IR drop          0.24%       1.12%     0.24%       1.11%
   DRC windows, violations 36 of 99, 0 324 of    36 of 99, 0 324 of
                                       1,617, 0              1,617, 0
   mutants, all and        29 of 30,   28 of 30, 29 of 30,   28 of 30,
   control                 20 of 20    16 of 20  20 of 20    17 of 20
   cells resized (frozen)  n/a         n/a       4,942       1,049
   ======================= =========== ========= =========== ============

The own checks, which ``make signoff`` runs before the four sign-off runs:

.. code-block:: text

   vt-leakage             PASS  tile 19.715 to 9.556 uW, top 6.997 to 4.563 uW, block 164.7 to 81.0 uW
   check-floorplan-tile   PASS  18 checks, utilization 59.4% (placed)
   check-floorplan-top    PASS  55 checks, utilization 53.5% (placed)
   check-vt-final         PASS  SLVT 6.3% and 1.5%
   check-vt-recovered     PASS  RVT 94.2% and 98.9%, SLVT 2.2% and 0.6%
   check-cells            PASS  tile 28,360, top 22,330 placed
   check-scan             PASS  all 17 top chains shifted with the routed tiles (51,008 cycles)
   check-four-state       PASS  RTL and netlist
   check-flat-timing      PASS  setup +34.2 ps, hold +8.1 ps; crossing skew 21.0 ps at SS and
                                17.0 ps at FF, 0 of 2,766 pairs over 30 ps; rec_ready 366.9 of 425 ps
   check-port-skew        PASS  worst clk port register 26.7 ps late, limit 47.2 ps
   check-flat-timing-vt   PASS  setup +8.4 ps, hold +8.1 ps flat
   check-current-density  PASS  M5 0.70 (1.11), M6 0.77 (1.35), M7 1.21, M8 0.87, M9 and pad exit 1.10 mA/um (1.28)
   equiv-tile-final       PASS  EQUIVALENT
   equiv-top-final        PASS  EQUIVALENT
   views, check-views     PASS  LEF against GDS, Liberty at SS and FF within 1.3 ps of flat
                                timing, SDC against the committed one, ScanDEF chains

Against R16 the top's setup at sign-off rose from +62.0 to +99.2 ps and its
routed cells fell from 26,412 to 25,776; the new grid moved the placement.
The crossing skew rose from 13.0 to 21.0 ps at SS and from 5.7 to 17.0 ps at
FF, still under 30 ps. The drop is unchanged to the hundredth (worst points
in ``u_tile_4``, 7.74 mV on VDD and 7.86 mV on VSS), since the tiles' pins
set it. The closed top's default mutant draw caught 16 of 20 control mutants
against 17 in R16 and in the recovered top's run: the sign-off command set
aside a unit's issue stuck high (control mutant 107) in those runs and counted
it as a survivor in this one, on the same RTL and bench. The verification
overview argues it with the draw's other survivors.

The recovered top kept its margin. The ECO swapped 1,049 cells and read
+11.1 ps of setup by its own timing (floor 11.0 ps), and sign-off read +11.2 ps
on ``u_loader.list_accepted`` to ``u_core_regs.bins_accepted[29]``. The tile's
ECO read +11.0 ps against sign-off's +11.2 ps. The top's own leakage is 5.39 uW
against the 5.8 uW goal, and the block's logic leakage at TT fell from 164.7
to 81.0 uW.

Cells the top adds after synthesis
----------------------------------

``make report-cell-growth`` on the R19 layout (in a build whose DEFs match
this run's): the top grew from 16,770 cells to 25,776 routed (53.7%, R16
57.5%). Hold takes 3,544 of the 9,006 (39%, R16 4,461) and the placement
buffers 3,474 (39%). Of the hold cells, the SRAMs' ``wd_in`` take 1,613 (2,456
in R16), scan inputs 846 and the stream inputs 531. The report's estimate of
the hold cells needed for 10 ps in every scene is 1,612. The causes are those
of R16's record: the SRAM clock taps are aimed by estimate at SS, and hold
cells repaired on estimates are never removed.

Current density down to M5
--------------------------

The check's model now runs from the bumps down to the V4 cuts: each SRAM draws
at the cuts on its M4 supply pins, the rest of the top at the V4 cuts of the
spine's rail stacks, and each tile at the V6 cuts over it as before. M5 and
M6 have their own limits from the plan's 2 MA/cm2 and their sheet
resistance, 1.11 and 1.35 mA/um (*Taree-SDM implementation plan*, section
Current density).

Run on R16's layout, the new model failed on the SRAMs' straps: the mirrored
SRAMs (buffers 4 to 7) had only two M5 straps a net at 5.4 um, and their M5
carried up to 2.20 mA/um, M6 1.52 mA/um, and the M7 above the V6 cuts next to
an M8 strap 1.30 mA/um. The SRAM grid now has M5 and M6 at 2.7 um, and the
core's M6 straps stop at each SRAM's halo.

.. table::

   ============================= ====== ====== ====== ====== ====== ========
   layout, mA/um                 M5     M6     M7     M8     M9     pad exit
   ============================= ====== ====== ====== ====== ====== ========
   R16, SRAM M5 at 5.4 um        2.20   1.52   1.30   0.82   1.04   1.04
   R19, SRAM M5 and M6 at 2.7 um 0.70   0.77   1.21   0.87   1.10   1.10
   limit                         1.11   1.35   1.28   1.28   1.28   1.28
   ============================= ====== ====== ====== ====== ====== ========

The pad exits rose from 1.04 to 1.10 mA/um, because the core's M6 straps no
longer cross the spine over the SRAMs and spread less of a pair's current to
farther bumps. The flow's own timing of the routed top read setup +96.7 ps
and hold +15.2 ps with no router markers. The fault target (a strap narrowed
in a copy of the DEF) still fails as it should, and R16's layout is the bad
input on which the M5 and M6 parts were seen to fail.

Run R18, the same ``make signoff`` on a fresh clone of commit c1d62d8 (the
R16 layout), was stopped at 03:12 during ``sdm_tile``'s sign-off, once the new
model's figures were in. Its 16 own steps had passed, the current-density
check with the model that stopped at M6 (M7 1.13, M9 1.08 mA/um).

Release runs (R20)
------------------

``signoff run --release`` ran at each configuration, one at a time, in R19's
clone and build with R19's record (run R20). The release runs of
``taree_sdm.vt`` plant the two view faults that run only with ``--release``.

.. code-block:: text

   SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sdm_tile.vt: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS taree_sdm: 32 passed; not applicable: frozen, antenna
   SIGNOFF FAIL taree_sdm.vt (not signed off): 32 passed; failed: faults; not applicable: antenna

The first release run of ``taree_sdm.vt`` stopped in its drop analysis after
27 checks had passed (DRC, LVS, mutants, timing, power and the SDC checks
among them), when the disk filled: ``OSError: [Errno 28] No space left on
device`` while the sign-off command wrote a script. R19's build with its
sign-off and release folders (33 GB) and the draws' build and clips (36 GB)
had used up the 65 GB that were free when R19 started. The builds of R16 and
of the old layout's draws were removed and the run was started again with
nothing beside it.

The second run passed every check but one. Its faults check planted nine of
the ten entries and saw each fail, and gave an error on the tenth,
``views_liberty_setup``, whose command must first pass on a clean copy:

.. code-block:: text

   ERROR faults       9 of 10 items passed, 125 s
           error views_liberty_setup: the command fails without the fault: [ERROR ORD-0007] build/sdm_tile/6_final.odb does not exist.
           note: the project is over 3 GB, so its copies lack 119 built files of over 1 MB; a fault's needs = [paths] adds some

The entry names with ``-o`` the hand-off views and the tile's final database,
but the copy also lacks the tile's own closed views and stage databases, so
make rebuilt the tile from synthesis in the copy and stopped where
``6_final.odb`` was missing. The entry's ``needs`` must list what the Liberty
check reads, or its command must hold every stage before the check as built.
It had been seen to fail by hand only in a full copy of the build, and R20
was its first release run. Mended in commit bd1024f, after which
``taree_sdm.vt`` passed ``--release`` on R19's build (run R21; see
``runs/R21-release-1.1-close.rst``).

DRC windows on the R19 layout
-----------------------------

``signoff run signoff/taree_sdm.vt.toml --only drc --seed N`` drew further
windows of the recovered top, in a build whose DEFs are byte-identical to
R19's (the GDS files differ only in their time stamps). ``runs/drc_windows.py``
lists each draw's windows in ``runs/drc_windows_taree_sdm.csv``. The draws of
R16's record were on the superseded layout and are not counted.

.. table::

   ============= ================ ========== ============== ==============
   draw          windows, new     in all     DRC violations time, -j 5 or 6
   ============= ================ ========== ============== ==============
   default (R19) 324 of 1,617     20.0%      0              in the run
   ``--seed 22`` 324, 194 new     32.0%      0              1,885 s
   ``--seed 24`` 324, 141 new     40.8%      0              1,974 s
   ``--seed 25`` 324, 106 new     47.3%      0              2,269 s
   ``--seed 26`` 324, 97 new      53.3%      0              2,272 s
   ``--seed 27`` 324, 93 new      59.1%      0              2,334 s
   ``--seed 29`` 324, 84 new      64.3%      0              2,095 s
   ``--seed 30`` 324, 61 new      68.0%      0              2,331 s
   ``--seed 31`` 324, 56 new      71.5%      0              2,543 s
   ============= ================ ========== ============== ==============

The draws favour the spine: after nine of them most of the spine's windows
had been drawn two to five times, while the windows over the tiles' middles
and the die's edges had been drawn once or not at all, so each draw added
fewer new windows than a uniform draw would. The top is checked on 71.5% of
its die, short of the three quarters. The tile, whose GDS the top's windows
over the tiles contain, is checked on 78.8% of its own windows (R16 record,
same tile layout). Four further draws did not count: the first starts of
seeds 25 and 26 and the draw of seed 28 were stopped by the memory guard
beside the sign-off runs, and those of seeds 32 and 33 ended when the disk
filled (below). Draws of seeds 22 and 23 on R16's layout were stopped when
that layout was superseded. Three further draws (seeds 35, 36 and 38, in the
R21 record) took the top to 79.3%.

Not run, or open
----------------

- The top's DRC windows cover 71.5% of its die (nine draws on the R19
  layout, no violation), against the three quarters that the release asks
  for (``signoff/pending``). Three later draws took it to 79.3%
  (``runs/R21-release-1.1-close.rst``).
- The skew between ``clk`` and ``cfg_clk`` at the crossing registers rose to
  21.0 ps at SS and 17.0 ps at FF on the rebuilt top, which leaves the chip
  9.0 and 13.0 ps for skew between the two pins (R16: 17.0 and 24.3 ps). The
  ``cfg_clk`` copies now arrive 15.5 ps after the ``clk`` leaves' mean at SS;
  the copies were not tuned again.
- The top keeps 3,544 hold cells where the growth report estimates 1,612 as
  needed, since hold repaired on placement estimates is never removed.
- The current-density model stops at the V4 cuts, treats a via as a point,
  and is DC only; the tiles' own grid, the spine's rails and the SRAMs'
  internals are not in it.
- Sign-off set aside control mutant 107 in the recovered top's run of R19
  and in the top's release runs, and counted it as a survivor in the closed
  top's run of R19, on the same RTL and bench.
- The flow's own setup report of the closed top still reads its SDCs before
  extraction (about 20 ps optimistic); sign-off is unaffected.
- CI was not run from a fresh clone in this session; the machine's CI passed
  in 1,082 s on commit c1d62d8, whose CI steps this release does not change.
