===================================
004 Clock trees and repair at SS/FF
===================================

``make cts THREADS=8`` built the trees on the frozen placement (RTL commit 6f2c093, core 242.298 x 121.230 um) with
``flow/cts.tcl``: clock wires estimated on M5, an LVT tree of BUFx4 to BUFx12f buffers, the six SRAM clock pins
hung back on the register tree where each pair's hold at FF is met, the constraints read again once the tree was
built so that the port budgets count from the mean clock arrival, and setup and hold repaired at SS and FF together
with a 10 ps hold margin.

Results at SS and FF, with placement parasitics and propagated clocks::

  Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  (ps)
  ss          -24.7      -35.3      16.2       0.0
  ff          148.3        0.0       5.2       0.0
  Hold buffers 1767

The SRAM clock pins lead the median arrival at their channel registers by 16 to 40 ps at SS (8 to 25 ps at FF), and
hold at the bank inputs is met at FF with 0.4 to 5.0 ps to spare. The plan's estimate of about 1,500 hold buffers
without the clock advance compares with the 1,767 inserted here, most of them on scan paths and port inputs, not
at the banks.

The worst setup path is a clock-gating check, not a data path::

  Startpoint: leaf_tvalid (input port clocked by core_clk)
  Endpoint: clone_1_u_loader_clock_gate.u_cell
            (rising clock gating-check end-point clocked by core_clk)
   341.46  341.46   clock network delay (propagated)
   355.00  696.46 v input external delay
   ...
    27.87 1023.87 v clone_1_u_loader_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   206.27 1095.27   clock network delay (propagated)
           -24.70   slack (VIOLATED)

The loader's gate is enabled by ``accept``, the AND of ``leaf_tvalid`` and ``leaf_tready``, so the input's 355 ps
budget, which counts from the mean register arrival of 341 ps, meets a gate whose clock pin sits 135 ps earlier in
the tree. Both gated registers of the loader already load only on ``accept``, so the gate can be enabled by the
registered ``leaf_tready`` alone with no change of function. The repair after global routing met this path (run
005), so the RTL stays frozen, and the registered enable is kept as the fix should the path return at sign-off. The two other misses start at ``node_tready`` (-9.1 ps into the drain queue count, -1.5 ps into its
tail pointer).

The core clock's latency runs from 147 ps (an SRAM) to 381 ps (a status register), 234 ps of skew across gated and
free branches. Sign-off holds the registers on port paths to within 30 ps of the mean arrival, which this tree has
not been checked against yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (placement)
     - Run 004 (clock trees)
   * - Worst setup slack, SS (ps)
     - -22.0
     - -24.7
   * - Total negative slack, SS (ps)
     - -669
     - -35.3
   * - Worst hold slack, FF (ps)
     - not run
     - +5.2
   * - Hold buffers
     - 0
     - 1,767
   * - Utilization of the core
     - 53.7%
     - 55%
