R03 to R05: first routed tile and its grid
==========================================

The first routed tile (R03) met timing with margin: a tree of 5,766 sinks at
about 260 ps latency and 7 ps skew, no global-route overflow, and +40.9 ps of
setup at SS and +8.7 ps of hold at FF after extraction. Most of the 1,570 hold
buffers sit on scan hops between neighbouring leaf clusters.

The whole sign-off run on it (R04, 5.5 minutes, 12 GB) failed four checks:

.. code-block:: text

   FAIL structure  unread inputs rec_data[121:127]
   FAIL ir         drop/VDD 0.607% (limit 0.6), 4.25 mV at clkbuf_leaf_7 (58.3, 52.7)
   FAIL drc        V1.S.3: 42 markers beside VIA_via1_2_120_18_1_3_36_36 arrays
   FAIL record     no runs/signoff.csv yet

The drop and the DRC markers had one cause. The grid dropped from M5 to M1 in
one via stack, so the M1 rails alone carried each row's current, and the stacked
via arrays sat too close to the router's own V1 cuts, for which the router has
no corner rule. We replaced the stack with follow-pin rails on M1 and M2,
joined M2 to M5 and M5 to M6. The unread record bits are zero by the
specification and are listed with their reason in the tile's sign-off
configuration.

.. table::

   ============ ========= ========= ============
   run          setup SS  hold FF   drc, ir
   ============ ========= ========= ============
   R03/R04      +40.9 ps  +8.7 ps   42, 0.607%
   R05          +32.1 ps  +8.4 ps   0, pass
   ============ ========= ========= ============

The M2 rails took about 9 ps of setup margin. ``record`` waits for a recorded
whole run.
