R08: first whole sign-off run of the top
========================================

The first whole run of ``signoff run signoff/taree_sdm.toml`` on the routed top
(layout of commit cd23eac with the clock and ECO fixes of the following flow
commit) ended SIGNOFF FAIL with 24 checks passed. Timing, clocks, electrical,
routing, LVS, the levels check against the tile's PASS, the benches, coverage
(100% of lines, 99.6% of branches) and mutants (27 of 30, 16 of 20) passed.

.. code-block:: text

   FAIL  equiv       16 of 2328 macro inputs differ: u_tile_7/scan_in[0], ...
   FAIL  rtl         the same, and u_collector.alphas_sent[1] undecided
   FAIL  structure   32 constant outputs, 27 unread inputs, 12 scan_out nets with two drivers
   FAIL  ir          drop/VDD 19.15 % (at most 2.4), 134 mV at u_tile_7 (414.258, 43.959)
   FAIL  drc         rule/V1.S.3: 61 markers beside the grid's via stacks
   ERROR record      runs/signoff.csv has no row for taree_sdm
   figures: setup_slack_ns=0.031873 hold_slack_ns=0.008332 power_mw=205.55
            bench_gpixels_per_s=8.464 utilisation_pct=52.05 clock_skew_ns=0.114

The stitched chains feed each tile's ``scan_in`` from a top flop, where the RTL
wires it to the port. The tile's own proof shows that it reads ``scan_in`` only
in shift, so the top's configuration now holds those pins at 0 for the
comparison, and equiv and rtl pass (``--only equiv,rtl``, 129 s). The constant
lane bits and unread AXI4-Lite bits are zero or ignored by the interface and
are listed with their reasons. The double drivers came from a net that kept a
port's name, which the flow now renames, and structure passes on the rebuilt
top. The V1.S.3 markers had the tile's cause, and the top now has the same
follow-pin grid.

The drop is the plan's. With one VDD and one VSS bump over each of the four
buffer pairs, the far corners of the outer tiles are 100 to 150 um from a bump,
and the tiles' current crosses the top's grid to reach them. Wider straps will
not close a factor of eight, so the power plan needs bumps over the tiles as
well. That changes the plan and waits for its review. It is in the pending
list.
