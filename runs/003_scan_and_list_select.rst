=====================================================
003 Scan stitching and the list select's own register
=====================================================

Scan stitching joined the place stage at commit 8538427: the chains are stitched by placement after global
placement, before the ports are buffered and the cells legalized. Placement was rerun with ``make place THREADS=8``
and timed at SS in the ``func`` mode with placement parasitics and ideal clocks.

.. image:: images/003_place.png
   :width: 600

With the chains stitched, setup at SS fell from -28 ps to -140 ps and TNS to -26 ns. Every failing endpoint was in
the extent stage, and every path began at the list select::

  Startpoint: list_a_read_valid_reg
     2   14.72  234.27  172.58  172.58 ^ list_a_read_valid_reg/QN (SDFHx1_ASAP7_75t_R)
    55   73.41  103.32   71.76  296.30 ^ place7471/Y (BUFx10_ASAP7_75t_L)
     ...
  Endpoint: u_distance_array.g_unit[5].u_distance_unit.extent[44]_reg
                               -139.56   slack (VIOLATED)

The read registers stand in the island channels, the list A one at the west edge, and the A/B select fanned out
from there through three buffer levels to 107 muxes ahead of five distance units. The legalization that follows the
stitch moved enough cells to expose it. The select now lands in a register beside the distance array (commit
6f2c093), so the list-to-list latency is 2R+12 = 22 edges against the bound of 23, and the workload run's
``build_cycles`` rises by one per pass, from 10,784 to 10,899, still 139 cycles inside its bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Stitched, before
     - Stitched, after
   * - Worst setup slack, SS (ps)
     - -28.4
     - -139.6
     - -22.0
   * - Total negative slack, SS (ps)
     - -1,334
     - -26,031
     - -669
   * - Synthesized cells
     - 50,739
     - 50,739
     - 55,915
   * - Global-route overflow (estimate)
     - 0
     - 0
     - 0

The worst paths left start at x1 flops that drive long nets (``pass_read_cluster`` into five units, the node output
register's load enable from ``node_tready``). No timing repair runs before the clock tree, and those are left to
the repair after it. The scan shift simulation passed on all ten chains of this placement (nine of 666 to 670 flops
on ``core_clk`` and one of 95 on ``ring_clk``).

This RTL is frozen. The outline was derived from its scan-inserted netlist (7,138 um2 of cells at scan-flop area
plus 8,427 um2 of SRAM footprints at 53%): a core of 242.298 x 121.230 um, which this run already used and the
Makefile now fixes.
