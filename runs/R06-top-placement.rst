R02 and R06: top placement
==========================

The first top placement (R02) read views of the placed tile and missed by
181.6 ps. The paths, worst first:

.. code-block:: text

   u_tile_N -> scan_out[k]                  -90 to -170 ps  tile's last flop to the north pins
   u_collector.queue -> u_tile_4/scan_in[1] -140 ps         chain share ordered across the spine
   rst_n -> u_reset.rst_n_input             -102 ps         input register far from its pin
   u_core_regs counters                     -50 to -55 ps

The scan outputs carry the functional 500 ps budget in ``func`` mode, so a chain
that ends in a tile 250 um from its pin cannot meet it. Each chain now ends on a
free spine flop near its ``scan_out`` pin, and the share of top flops that leads
a chain is cut open after the flop nearest the tile's ``scan_in``. The reset
input register is placed at the north edge beside its pin, and the placement
stage repairs setup once. Two other tries were dropped: moving the end flop to
the north edge broke its own enable loop (-143 ps), and pulling the counter
flops into the loader and collector regions left their incrementers behind
(-295 ps).

.. table::

   ============== =========== ========== ========= ========== =============
   run            WNS         TNS        hold      cells      utilization
   ============== =========== ========== ========= ========== =============
   R02            -181.6 ps   n/a        n/a       n/a        n/a
   R06, before    -170.3 ps   -1374 ps   n/a       n/a        n/a
   R06, after     +58.9 ps    0          +44.2 ps  24,294     53.7%
   ============== =========== ========== ========= ========== =============
