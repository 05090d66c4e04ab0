==============================
002 First placement at R = 5
==============================

The full-size design at ``WINDOW_RADIUS`` = 5 was taken through synthesis, the floorplan, scan-flop replacement and
timing-driven global and detailed placement with ``make place THREADS=8`` at commit 5cdd82c. Timing was read at SS
in the ``func`` mode with placement parasitics, ideal clocks, 5% OCV and the specification's 27 ps setup
uncertainty.

.. image:: images/002_place.png
   :width: 600

Floorplan
=========

The core came out at 238.572 x 119.070 um from 53% of the synthesized cells at scan-flop area plus the SRAM
footprints. The list A island stands at the west edge, list B and the node island abut at the east edge, and the
monitor keep-out (85.589 to 109.589 um by 49.695 to 73.695 um) sits in the middle of the knot. The floorplan check
passed all nine of its items, and ``signoff run --early`` passed lock, placement (taps), constrained, exceptions and
sdc.

First try and fix
=================

The first placement of this netlist (before commit 5cdd82c) missed by 122 ps, all of it on one path. Synthesis had
turned ``index + (read ? 1 : 0)`` into an increment whose carry-in was the late read decision, so ``node_tready``
(445 ps input delay) ran through the whole carry chain::

  Startpoint: node_tready (input port clocked by core_clk)
  Endpoint: drain_request_index[8]_reg
     3   11.50   76.62   46.52  493.74 ^ input5580/Y (BUFx2_ASAP7_75t_L)
     ...
     1    0.48   15.10   53.33  914.53 ^ _89927_/Y (XOR2x2_ASAP7_75t_R)
                               -122.01   slack (VIOLATED)

The drain's next index is now a kept net, so the read decision only selects it.

Result
======

The worst paths are now the extent stage of the far distance units, which starts at the list B read register in
the east island's channel. An x1 scan flop drives that bus about 100 um across the knot with a 288 ps slew::

  Startpoint: list_b_read_word[54]_reg
     3   17.99  287.74  189.62  189.62 ^ list_b_read_word[54]_reg/QN (SDFHx1_ASAP7_75t_R)
     2    1.65   77.81  108.02  297.64 v _56753_/Y (NOR2x1_ASAP7_75t_R)
     ...
  Endpoint: u_distance_array.g_unit[5].u_distance_unit.extent[3]_reg
                                -28.41   slack (VIOLATED)

No timing repair runs before the clock tree, so sizing the read registers and buffering that bus is left to the
repair after the tree. If it is not enough, the extent stage can compute its differences in parallel, for about 7%
more area in the distance array.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - After the fix
   * - Worst setup slack, SS (ps)
     - -122.0
     - -28.4
   * - Total negative slack, SS (ps)
     - -398.8
     - -1,334.0
   * - Failing endpoints
     - 12 shown, drain index first
     - 33, extent stage first
   * - Utilization of the core
     - 54%
     - 54.2%
   * - Global-route overflow (estimate)
     - 0
     - 0

Global routing as an estimate put 26% of M2 and 24% of M3 in use with no overflow. Hold, the ``shift`` mode and the
FF corner were not timed in this run.
