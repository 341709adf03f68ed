R14: whole sign-off after the closure fixes
===========================================

``make signoff RECORD=--record SIGNOFF_CORES=11`` ran on a fresh clone of
commit 97b9569 with an empty ``build/``, so every level was built from
committed files. It took 7,561 s and wrote ``runs/signoff.csv`` for the four
configurations. Every level signed off, and all 19 steps passed.

.. code-block:: text

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS taree_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sdm_tile.vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS taree_sdm.vt: 30 passed; not applicable: antenna, rebuilt, faults, record
   19 passed, 0 failed

.. table::

   ========================= ============ ============ ============ ============
   figure                    sdm_tile     taree_sdm    sdm_tile.vt  taree_sdm.vt
   ========================= ============ ============ ============ ============
   setup at SS               +34.5 ps     +64.8 ps     +13.3 ps     +1.8 ps
   hold at FF                +8.0 ps      +15.4 ps     +8.0 ps      +15.4 ps
   power on the workload     15.30 mW     204.41 mW    15.15 mW     203.26 mW
   leakage (sign-off)        0.0208 mW    1.041 mW     0.0107 mW    1.037 mW
   static IR drop            0.24%        1.34%        0.24%        1.33%
   DRC windows, violations   36 of 99, 0  324 of       36 of 99, 0  324 of
                                          1,617, 0                  1,617, 0
   cells resized (frozen)    n/a          n/a          4,853        1,040
   ========================= ============ ============ ============ ============

The own checks, in the order ``make signoff`` runs them:

.. code-block:: text

   vt-leakage             PASS  tile 19.715 to 9.856 uW, top 7.567 to 4.882 uW, block 165.3 to 83.7 uW
   check-floorplan-tile   PASS  18 checks, utilization 59.4% (placed)
   check-floorplan-top    PASS  55 checks, utilization 53.5% (placed)
   check-vt-final         PASS  SLVT 6.3% and 1.7%
   check-vt-recovered     PASS  RVT 93.8% and 98.8%, SLVT 2.4% and 0.9%
   check-cells            PASS  tile 28,360, top 22,226 placed
   check-scan             PASS  all 17 top chains shifted with the routed tiles (51,008 cycles)
   check-four-state       PASS  23 control outputs known after reset, RTL and netlist
   check-flat-timing      PASS  crossing skew 10.6 ps at SS, 6.6 ps at FF; rec_ready 380.1 of 425 ps
   check-port-skew        PASS
   check-flat-timing-vt   PASS  setup +10.0 ps, hold +8.1 ps flat
   equiv-tile-final       PASS  EQUIVALENT
   equiv-top-final        PASS  EQUIVALENT
   views, check-views     PASS  LEF against GDS, Liberty at SS and FF against flat timing,
                                SDC against the committed one, ScanDEF chains

What changed since R13
----------------------

The crossing skew missed 30 ps at SS on R13 because two bits of
``alphas_total`` sat on collector leaves 55 ps after the other crossing
registers. The first fix moved, in the clock stage, every crossing register
that the placement estimate put more than 10 ps from the median. It moved
130 registers (the estimate spreads them over 30 ps where routing gives 4 ps)
and passed flat timing at 25.7 ps, but the recovered top's sign-off then read
60.3 ps of clock slew at TT against 60 on the leaves that took them. A second
try, which fed outlying leaves from higher in the tree, changed nothing in the
estimate and was dropped. The kept fix is in the routed ECO: it finds the
``clk`` registers on paths to and from ``cfg_clk`` on the extracted wires and
moved the two that were 24 ps late on this layout, at most four to a leaf.

.. table::

   ================================= ============ ============ ============
   figure                            R13          first fix    R14
   ================================= ============ ============ ============
   crossing skew, SS                 35.9 ps      25.7 ps      10.6 ps
   crossing skew, FF                 18.1 ps      9.5 ps       6.6 ps
   pairs over 30 ps                  28           0            0
   clock slew, recovered top, TT     in limit     60.3 ps      in limit
   ================================= ============ ============ ============

The routed ECO also gives a port register more than 30 ps ahead of the port
registers' mean a clock buffer of its own. On the first rebuilt top the head
of a scan chain beside buffer 6 came out 47.7 ps early against the 47.2 ps
that the port skew check allows, and the buffer brought the worst port
register to +40.9 ps.

The tile's ``rec_ready`` budget went from 350 ps to 425 ps, derived as the
other budgets from three top layouts (354 ps on R13's recovered top). The top
now takes 380.1 ps of it. The tile was rebuilt with it and kept its setup
(+34.5 ps).

The recovered top's setup, -1.3 ps in R13, is +1.8 ps here with the 25 ps
floor of commit bd26868. The top's own equivalence script now follows
inverters, delay cells and lockup latches back to a chain's port and proves
the final netlist. The tile bench's seed-12 bins and ``rec_ready`` check are
in this run. The top bench's seed-11 lists (commit c3d10d6) came after it and
were run with ``--only design,bench,coverage,mutants`` and ``--only mutants
--seed 11``, both passing.

Not checked: DRC outside the sampled windows (the tile's drawn with seeds 11
and 12 on R13's layout, the top's with seed 11 on the layout of commit
3f9aa65, all clean), and the current density of the M8 and M9 pad exits and
of the M7 straps over the SRAMs, which no check measures.

.. image:: images/R14-taree_sdm.png
   :width: 480

The routed top of this run, drawn by ``make doc-pictures``.

Release runs (R15)
------------------

``signoff run --release`` then ran on the same layouts at commit f16dd3d,
which adds the top bench's seed-11 lists and this run's record to 97b9569. The
release bars compare every figure with the record written by R14.

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS taree_sdm.vt: 31 passed; not applicable: antenna, rebuilt, faults

The recovered configurations are each level's final ones. A release run of
the closed top (``taree_sdm``) was started beside the recovered top's and
stopped when the two together ran the machine out of memory (47 GB): its
tools were killed and it reported errors, not a verdict. It was not run
again, so the closed top's figures rest on R14.
