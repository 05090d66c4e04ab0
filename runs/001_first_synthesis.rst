=====================================
001 First synthesis and window radius
=====================================

The first synthesis of the complete RTL ran at ``WINDOW_RADIUS`` = 4 with ``flow/synth.tcl`` (Yosys, ABC mapping
for delay against the SS Liberty, flops in RVT, logic in LVT, RVT and SLVT). Timing was read at SS with no wires by
``flow/synth_timing.tcl``.

Cell count and radius
=====================

Trial syntheses of the same RTL at the other two radii gave the counts below. The requirements estimate the block
at about 50,000 cells, and the plan sets the radius within 3 to 5 to come nearest that figure, so the radius was
set to 5. The planned size in the plan's size table (26,000 cells at R = 4) was low by a factor of 1.6, mostly in
the distance array, whose carry-save multipliers alone are about 34,000 cells at R = 4.

.. list-table::
   :header-rows: 1

   * - Radius
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - 3
     - 34,586
     - n/a
     - 4,270
   * - 4
     - 42,610
     - 5,355
     - 5,220
   * - 5
     - 50,852
     - 6,000
     - 6,175

Timing
======

The worst paths at R = 4 all started at ``node_tready``, whose input delay is 445 ps. ABC does not know that the
input arrives late, and folded it into the build counter's increment and the drain's read-index increment::

  Startpoint: node_tready (input port clocked by core_clk)
  Endpoint: status_build_count[15]_reg
                               -62.0   slack (VIOLATED)
  Startpoint: node_tready (input port clocked by core_clk)
  Endpoint: drain_request_index[8]_reg
                               -60.4   slack (VIOLATED)

The root beat is now flagged a cycle later for the build counter, and the drain computes its read decision for both
values of ``node_tready`` as two kept nets, so that the input only selects between them. Register-to-register
paths had at least 150 ps of slack at R = 5 with no wires. Hold at SS was not judged here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack, SS, no wires (ps)
     - -62.0
     - +5.3
   * - Window radius
     - 4
     - 5
