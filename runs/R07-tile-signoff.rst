R07: the tile signs off
=======================

The whole sign-off run of the tile, ``signoff run signoff/sdm_tile.toml
--record``, on the layout of the flow at commit cd23eac (the tile's final DEF
has not changed since the follow-pin grid of R05), took 6.8 minutes and gave
SIGNOFF PASS. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 99 windows; --seed draws others
           note: 12556 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 25 (all): rtl/sdm_tile_sequencer.sv:82: reset stuck at 0 ...
   figures: synth_cells=26959 die_area_um2=8269.1 cell_area_um2=4870.6 power_mw=15.376
            setup_slack_ns=0.046217 hold_slack_ns=0.008417
   SIGNOFF PASS sdm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drop analysis feeds the tile over its M6 pin shapes, as the top does. The
DRC deck sampled 36 of 99 windows, as the command does by default, so the rest
of the die was not checked by this run. The surviving mutant is the one the
verification page explains.
