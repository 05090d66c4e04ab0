=================================
005 Global routing and its repair
=================================

``make route THREADS=8`` routed the clock-tree database of run 004 globally on M2 to M7 with ``flow/route.tcl``,
timed it with global-route parasitics at SS and FF, repaired setup (5 ps margin) and hold (10 ps margin)
incrementally, and then started detailed routing.

Global routing left no overflow on any layer, with 14% of the routing resources in use and 371,803 um of wire::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          3503708        495825           14.15%             0 /  0 /  0

With global-route parasitics, setup at SS fell to -48.6 ps, the first figure that counts the real wire lengths
across the knot. The incremental repair brought every corner back to positive slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Worst setup slack, SS (ps)
     - -48.6
     - +4.7
   * - Total negative slack, SS (ps)
     - -1,594.9
     - 0
   * - Worst hold slack, SS (ps)
     - +16.6
     - +16.6
   * - Worst hold slack, FF (ps)
     - +4.1
     - +10.0
   * - Worst setup slack, FF (ps)
     - +161.1
     - +168.7

These figures rest on global-route estimates, with the SRAM timed by its typical-only Liberty view under a 10%
derate, so they are estimates until the extracted sign-off run. The ``shift`` mode was not timed here.
