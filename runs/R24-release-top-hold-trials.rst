R24 to R26: the closed top's release run, trials on the top's hold cells, and a whole run
=========================================================================================

Release 1.1 left two rows in ``signoff/pending``: ``taree_sdm`` had no
``--release`` run on the build of the final whole run (R22), and the routed
top kept 3,544 hold cells where ``make report-cell-growth`` estimated 1,612
as needed. R24 is that release run. R25 is five trials on the top's hold
repair and SRAM clock taps, judged by the flow's routed reports, the growth
report, the flat timing and port skew checks, and by sign-off's ``slack`` and
``electrical`` groups on the best of them. R26 is a whole run at the commit
that adds the trials' settings, off.

R24: ``taree_sdm --release`` on R22's build
-------------------------------------------

``signoff run signoff/taree_sdm.toml --release -j 14`` in R22's clone (commit
bd1024f) and build (3,340 s). R25's layout runs and flat timing checks (four
to eight threads, one at a time, 2 to 7 GB each) ran beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 2760 s
   PASS  slack        36 of 36 items passed, 2840 s
   PASS  faults       7 of 7 items passed, 102 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=204.78 period_ns=0.943 setup_slack_ns=0.09...
   SIGNOFF PASS taree_sdm: 32 passed; not applicable: frozen, antenna

With R23, every configuration now has a ``--release`` pass on the build that
``make signoff RECORD=--record`` made from a clean checkout of bd1024f.

Where the top's hold cells come from
------------------------------------

Read on R22's routed layout and its stage databases with the flow's own
timing (scripts run by hand, not committed):

- **The SRAM clock taps.** The clock-tree stage hangs each SRAM's clock pin
  on the net whose lead over *one* write register is nearest 60 ps at SS, by
  placement estimates. The 128 write-data registers of one SRAM sit on
  several leaves whose late arrivals spread by 26 to 65 ps when routed
  (u_buffer_4: 544.0 to 592.5 ps at SS). Against all of them, the SRAMs lead
  by -8.0 to 97.4 ps at SS and by only -2.8 to 47.8 ps at FF, where the
  SRAM's 50 ps input hold is judged; the plan asks for about 60 ps against
  its input registers (*Taree-SDM implementation plan*, section Clocking).
  So most ``wd_in`` paths miss hold at FF before repair.
- **Padding.** The router's hold repair also pads ends that already meet the
  margin. ``u_buffer_0.u_ram/wd_in[5]`` had +28.3 ps at FF on global-route
  estimates before the global-route stage's repair (margin 10 ps), yet came
  out of it with one more hold cell and a larger one, at +39.0 ps (+45.1 ps
  routed). The routed ``wd_in`` chains have a median of +38.1 ps.

Hold repaired on placement estimates being kept (the cause named in R16 and
R19) is the smaller part: trial 1 below takes it away and saves 4%.

R25: five trials
----------------

Each trial rebuilt the top from the floorplan in a worktree of commit
37d5161 with a copy of R22's build, the three settings of
``flow/taree_sdm/setup.tcl`` changed in an uncommitted copy; the tile is not
changed by any of them (its DEF equals R22's). Commit 37d5161 with the
settings as committed (1, 0, 0) rebuilt R22's top DEF and netlist byte for
byte.

- ``hold_from_routes 1``: the clock-tree stage repairs setup only, and hold is
  repaired from the global-route stage on.
- ``hold_padding 0``: hold repair keeps nothing in hand at ends that meet the
  margin (an option of the team's router, set by its hook in ``tools/``).
- ``sram_clock_buffers 1``: each SRAM gets a clock buffer of its own
  (BUFx12f) beside its clock pin, fed from the lowest of its first write
  register's leaf net and the four nets above it where the SRAM's inputs keep
  the 10 ps hold margin at FF before repair, as long as they keep the setup
  margin at SS and the pin's slew stays under 45 ps.

Figures from the flow's routed reports (``5_4_eco_timing.rpt``, the top's
extraction; slack in ps) and ``make report-cell-growth``; hold cells by the
stage that added them (clock tree / global route / routed ECO):

.. table::

   ===== ========================================== ===================== =============== ======= =======
   trial settings changed                             hold cells            top cells       setup   hold
                                                                                            SS      FF
   ===== ========================================== ===================== =============== ======= =======
   R22   none (release 1.1)                         2,328 / 875 / 341     25,776, +53.7%  +99.7   +15.2
                                                    = 3,544
   1     ``hold_from_routes``                       115 / 2,872 / 416     25,635, +52.9%  +102.0  +15.5
                                                    = 3,403
   2     ``hold_padding 0``                         2,096 / 71 / 15       24,414, +45.6%  +89.8   +10.1
                                                    = 2,182
   3     both                                       115 / 1,626 / 42      24,015, +43.2%  +103.7  +10.1
                                                    = 1,783
   4     both, SRAM pins hung straight on the       56 / 1,140 / 51       not counted     +51.1   +7.0
         upper nets by the same aim                 = 1,247
   5     both, ``sram_clock_buffers``               8 / 1,027 / 46        23,165, +38.1%  +67.7   +10.1
                                                    = 1,081
   ===== ========================================== ===================== =============== ======= =======

Trial 4 loaded the tree's upper nets with the SRAMs' pins and wires: the
routed ECO had to move 41 crossing registers (7 in R22), setup fell to
+51.1 ps on the stream inputs and hold to +7.0 ps, under the margin; two
SRAMs found no net within three levels that met the margin. It was not kept.
Trial 5 feeds each SRAM through its own buffer instead, which all eight SRAMs
met the margin with (three or four nets above the leaf), and the ECO
moved 7 crossing registers, as in R22. In trial 5 the SRAMs' ``wd_in`` take
195 hold cells (1,613 in R22), the stream inputs 440, the scan inputs 330;
the report estimates 759 as needed. Its setup figure fell because hold cells
for ``s_axis_seg_tdata`` now sit after the loader's multiplexer, on the
``s_axis_seg_tvalid`` path too (``u_loader.in_data[123]``: three cells,
about 126 ps at SS).

Trial 5, checked further in the same worktree:

.. code-block:: text

   make check-flat-timing    flat timing: passed
                             setup +34.2 ps at SS, hold +8.1 ps at FF (tile registers, as R22)
                             clk and cfg_clk skew at the crossing registers 9.6 ps at SS,
                             12.8 ps at FF, 0 of 2,766 pairs over 30 ps (R22: 21.0 and 17.0 ps)
   make check-port-skew      port skew: passed, worst clk port register +14.3 ps at SS
                             (R22: 26.7 ps late), limit 47.2 ps
   signoff run signoff/taree_sdm.toml --only slack,electrical (767 s)
                             PASS electrical 13 of 13, PASS slack 36 of 36
                             setup +72.0 ps (R22 +99.2), s_axis_seg_tvalid to u_loader.in_data[121]
                             hold +8.3 ps (R22 +15.0), u_buffer_2.write_data[4] to its SRAM's wd_in[4] at FF

The recovery ECO on trial 5 swapped 1,092 cells in its first pass (R22:
1,049), and ``signoff run signoff/taree_sdm.vt.toml --only slack,electrical``
(727 s) passed both groups: setup +11.5 ps (R22 +11.2) on
``u_collector.alphas_sent[1]`` to ``u_core_regs.alphas_total[30]``, hold
+8.3 ps at the same SRAM pin. Its leakage goal was not judged.

Why trial 5 is not in release 1.1
---------------------------------

Trial 5 changes the top's layout, and every release run of 1.1 and the
twelve DRC draws that checked 79.3% of the top's windows were made on R22's
layout (or R19's, byte for byte the same). Taking it into 1.1 would need a whole run
(about 2 h 25 min), two top release runs (about 55 min each) and about a
dozen top DRC draws (26 to 54 min each, one at a time for memory), more than
this work had before it had to land. The three settings stay in the flow,
off, so that ``make`` still builds release 1.1's layout; setting them as
trial 5 did is the first change for the next release. ``signoff/pending``
keeps the row ``top_hold_cells`` with these figures.

What was not run on trial 5: the whole sign-off (bench, mutants, DRC, LVS,
IR drop, equivalence and the rest), the hand-off views and their checks, the
current-density check and ``--release``. Its flow hold margin is met at
+10.1 ps, and sign-off read +8.3 ps; the flow keeps 10 ps because sign-off
has read hold below the flow before (the note on ``routed_hold_margin`` in
the top's layout settings).

R26: whole run at the commit that adds the settings
---------------------------------------------------

The commits of R25 touch the flow's common scripts, the top's layout
settings and the router's hook, with the settings off. ``make signoff
RECORD=--record SIGNOFF_CORES=12`` on a fresh clone of commit b6fd14b with an
empty ``build/`` (7,593 s), with nothing else running:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm.vt: 32 passed; not applicable: antenna, record
   20 passed, 0 failed

The final and recovered DEFs of both levels, the final netlists, the hand-off
netlist and the tile's SS Liberty view equal R22's byte for byte, every
sign-off run's figures line equals R22's, and the record it wrote equals the
committed ``runs/signoff.csv``. The faults planted at each configuration (5,
7, 7 and 8 entries, the release-only ones left out) all failed as they
should. The release runs of R20, R21, R23 and R24 therefore stand for what a
clean checkout of b6fd14b builds.
