R01: segment units from the first synthesis
===========================================

We synthesized the tile at each accepted value of ``SEGMENT_UNITS`` with the
team's synthesis script and the tile's functional constraints, on the RTL of
commit 7c5df2d. The count nearest the plan's 28,000 cells is at four units, so
``SEGMENT_UNITS`` stays at 4.

.. table::

   =============== ======== ========= ========== =====================
   SEGMENT_UNITS   cells    registers area (um2)  worst slack (synth)
   =============== ======== ========= ========== =====================
   3               21,480   4,594     3,245      -22.8 ps
   4               27,161   5,766     4,121      -3.8 ps
   5               32,853   6,975     5,019      -17.9 ps
   =============== ======== ========= ========== =====================

The slack figures are synthesis estimates with ideal clocks and fan-out wires.
The committed tile then placed at +37.2 ps with 28,274 cells and 59.1%
utilization (make place-tile, 28 s in all).
