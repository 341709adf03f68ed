R21 to R23: the recovered top's release run, a whole run at the fix, and its release runs
=========================================================================================

R20 left ``taree_sdm.vt`` without a ``--release`` pass: the release-only fault
entry ``views_liberty_setup`` could not run its clean command in sign-off's
copy of the project (see the R19 record, section Release runs). Commit
bd1024f mends the entry; R21 is the release run of ``taree_sdm.vt`` with it,
and R22 a whole ``make signoff RECORD=--record`` from a fresh clone of the
same commit, which rebuilt the R19 layout byte for byte.

The cause
---------

The entry's command named the hand-off views and the tile's final database
with make's ``-o``, so that make would take them as built. GNU make still
considers, and remakes, the prerequisites of a file named with ``-o``. In a
copy that holds the views but none of the stage databases (the project is
over 3 GB, so sign-off copies built files of over 1 MB only where a fault's
``needs`` names them), make walked back from the views to both levels'
synthesis, ran the tile's flow and stopped where the final stage read a
database that the copy lacked. ``make -d`` in such a copy showed the chain
from ``check-views-liberty`` through the tile's ``7_vt`` views and
``6_final`` inputs to ``1_synth.v``.

The fix (``flow/handoff.mk``): with ``HANDOFF_AS_BUILT=1`` the rules that
write the hand-off views are left out, so that a check reads the views as
they are and stops on a missing one ("No rule to make target"). The entry's
command is now ``make HANDOFF_AS_BUILT=1 check-views-liberty``; its ``needs``
(the two netlists and four SPEF files of the hand-off) are unchanged. No
other rule reads the variable, so ``make`` and ``make signoff`` are
unchanged.

How it was tried before the release run:

- In a copy of R19's clone and build without the files of over 1 MB, with
  the entry's six ``needs`` copied back: the clean command passed (all four
  model comparisons) and, after the entry's ``build`` step, failed with
  ``FAIL s_axis_seg_tvalid setup clk: model 857.87 ps, flat 868.35 ps,
  difference -10.48 ps`` (about 2 s each, since the flat timing tables were
  already built).
- ``signoff run signoff/taree_sdm.vt.toml --only faults`` on R19's build, with
  the entry's ``release = true`` set to false in an uncommitted copy of the
  configuration (``--release`` refuses ``--only``): ``PASS faults 9 of 9
  items passed, 129 s``, the Liberty entry's planted copy failing with the
  line above.

R21: ``taree_sdm.vt --release``
-------------------------------

``signoff run signoff/taree_sdm.vt.toml --release -j 12`` in R19's clone,
moved to commit bd1024f, with R19's build and record (3,127 s). A DRC draw
ran beside it at ``-j 3`` (below).

.. code-block:: text

   PASS  faults       10 of 10 items passed, 135 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=203.6 period_ns=0.943 setup_slack_ns=0.011199 hold_slack_ns=0.015003 ... own_leakage_mw=0.0053877
   SIGNOFF PASS taree_sdm.vt: 33 passed; not applicable: antenna

With R20's passes at ``sdm_tile``, ``sdm_tile.vt`` and ``taree_sdm``, whose
configurations bd1024f does not change, every configuration now has a
``--release`` pass on the 1.1 layouts.

R22: whole run at bd1024f
-------------------------

``make signoff RECORD=--record SIGNOFF_CORES=12`` on a fresh clone of commit
bd1024f with an empty ``build/`` (8,668 s; R19 took 8,637 s). DRC draws ran
beside its first 30 minutes (below).

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sdm_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS taree_sdm.vt: 32 passed; not applicable: antenna, record
   20 passed, 0 failed

Each sign-off run's figures line equals R19's, and the record it wrote,
``runs/signoff.csv``, equals the committed one (R19's). The layouts are R19's:
the final and recovered DEFs of both levels, the final netlists, the
hand-off netlist and the tile's and top's Liberty views are byte-identical
with R19's build, and the hand-off SPEF files differ only in their
``*DATE`` line. The release verdicts of R20 and R21 therefore stand for the
build that a clean checkout of bd1024f makes.

The own checks printed R19's figures except in the current-density check,
which divides the top's supply current by the power figures of the record in
the checkout: R19's checkout held R17's record (203.73 mW), R22's held R19's
(203.60 mW). The worst M5 segment moved from 0.704 to 0.703 mA/um and the
largest bump current from 12.81 to 12.80 mA; every other figure of the check
is the same to the printed digit.

Seen and left alone: in R19 and R22 alike, make runs the tile's final stage
(``6_final``) a second time at the start of ``signoff-vt-top``, after the
recovered tile's sign-off, though its input stamp is unchanged. The outputs
are the same (the DEF compared equal before and after the rerun), so no later
stage is redone, but the cause was not traced.

R23: release runs on R22's own build
------------------------------------

``signoff run --release -j 14`` in R22's clone (commit bd1024f) and build, one
at a time, with nothing beside them:

.. code-block:: text

   SIGNOFF PASS taree_sdm.vt: 33 passed; not applicable: antenna          2,907 s, faults 10 of 10
   SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels     302 s
   SIGNOFF PASS sdm_tile.vt: 30 passed; not applicable: macros, antenna, rebuilt, levels          315 s

``taree_sdm``'s release run was not repeated on this build, for lack of time
before the work had to land; its pass is R20's, on R19's build.

DRC windows
-----------

Draws on the R19 layout, in the build whose DEFs are byte-identical to R19's
(see the R19 record). The draws of seeds 34, 36 and 38 were stopped once by
the memory guard, which stops a draw when less than 5 GB of memory is free,
at the start of a top sign-off run beside them; seeds 36 and 38 were drawn
again after R22, with nothing else running.

.. table::

   ============= ================ ========== ============== ====================
   draw          windows, new     in all     DRC violations time
   ============= ================ ========== ============== ====================
   nine draws    1,156 of 1,617   71.5%      0              R19 record
   ``--seed 35`` 324, 45 new      74.3%      0              3,246 s, -j 3 beside R21
   ``--seed 36`` 324, 40 new      76.7%      0              1,554 s, -j 7
   ``--seed 38`` 324, 42 new      79.3%      0              1,572 s, -j 7
   ============= ================ ========== ============== ====================

Seeds 36 and 38 ran side by side. The twelve draws together checked 1,283
of the top's 1,617 windows (79.3%), with no violation. In each draw, as
sign-off notes, the markers of 14 rules that stock blocks break too (about
267,000 a draw) are not judged. The tile is checked on 78.8% of its own
windows (four draws, R16 record, same tile layout). ``runs/drc_windows.py``
lists every draw's windows in ``runs/drc_windows_taree_sdm.csv``, regenerated
from all twelve.

Not run, or open
----------------

- The top's 334 windows that no draw reached (20.7% of its die), and the
  tile's 21.2%, are not checked.
- The other release-only fault entry, ``views_sdc_budget``, still names its
  views' sources with ``-o``, the form that failed for the Liberty entry. It
  passed in R20 and R21; why make's walk back stopped in time there was not
  traced.
- ``taree_sdm`` has no ``--release`` run on R22's own build; its pass is
  R20's, on R19's build, which R22 reproduced byte for byte in its layouts
  and views. The other three passed on R22's build (R23).
- The cause of the tile's second ``6_final`` run in ``make signoff`` (above)
  was not traced.
- The items that the R19 record lists as open, other than the DRC windows,
  stand: crossing skew leaving 9.0 and 13.0 ps for the pins, 3,544 hold cells
  against 1,612 estimated, the current-density model's reach, control mutant
  107, and the flow's own setup report of the closed top.
