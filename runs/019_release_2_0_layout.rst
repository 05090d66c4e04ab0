==========================================
019 Release 2.0 layout at 800 ps
==========================================

This run lays out release 2.0's frozen RTL (commit f31fe81) on release 1.1's floorplan at 800 ps, from the clock
trees to the final layout and the hand-off views, and signs off the level ``roach_ploc_1g25``
(``make LEVEL=roach_ploc_1g25 finish views THREADS=8`` at commit 7d1c205, then
``LEVEL=roach_ploc_1g25 bash scripts/signoff.sh``). Synthesis and placement are run 018's, byte for byte.

.. image:: images/019_route.png
   :width: 600

The routed layout, with release 1.1's floorplan, islands, keep-out, corridor and landing.

SRAM hold at the clock trees
============================

The first layout built the clock trees as release 1.1 does, moving each island's SRAM clock feed up the tree until
hold was met at the banks' inputs on placement wires. The list A banks stopped at 14.2 ps. Extracted after routing,
18 of their data inputs fell to -0.5 to 6.5 ps at FF, and the ECO stage could move only 15 cells to a slower Vt,
since the registers and the one inverter on each input were RVT already. It ended at +0.3 ps:

::

   179.65  179.65   clock network delay (propagated)
    37.27  216.93 ^ list_a_write_data[105]_reg/QN (SDFHx1_ASAP7_75t_R)
    19.57  236.49 v _053171_/Y (INVx1_ASAP7_75t_R)
     0.80  237.29 v u_list_a_high.u_ram/wd_in[105] (fakeram_256x128)
   190.96  190.96   clock network delay (propagated), SRAM clock pin
    50.00  237.03   library hold time
             0.27   slack (MET)

The clock tree stage now takes the hold to reach at the SRAM inputs from the level (``BANK_HOLD_MARGIN``, 25 ps for
``roach_ploc_1g25`` and 0 for ``roach_ploc``). Each island's feed moved one step further up the tree, which clocks
the banks 76 to 102 ps ahead of their channel registers at SS (31 to 61 ps before) and leaves 25.0 to 46.8 ps of
hold at their inputs on placement wires. Their read paths gain the same time. Setup after the clock trees moved
from +11.6 to +11.4 ps, and the hold buffers from 1,527 to 1,511.

Closure
=======

.. list-table::
   :header-rows: 1

   * - Stage, func mode
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - Clock trees, placement wires
     - +11.4 / 0
     - +17.6
     - +127.8
     - +9.2
   * - Global route, before its repair
     - -22.6 / -929.8
     - +17.1
     - +108.4
     - +2.6
   * - Global route, after its repair
     - +5.2 / 0
     - +31.9
     - +122.8
     - +14.0
   * - Routed and extracted
     - +22.2 / 0
     - +13.2
     - +149.9
     - +1.7
   * - After the ECO stage
     - +22.2 / 0
     - +25.2
     - +150.0
     - +5.3 (``scan_in[0]``, a port)
   * - After the leakage recovery
     - +5.0 / 0
     - +25.2
     - +137.3
     - +5.3 (``scan_in[0]``)

The global route has no overflow (M2 33.3%, M3 30.4%, 382,353 um), and its repair added 765 hold buffers, 538 of them
in the three SRAM channels. Detailed routing took 1,485 s at 8 threads and left 0 violations (287,155 um of wire,
535,773 vias). The routed wires came out 14.6 ps better at SS than the global route's estimate after its repair,
while hold at FF lost 12.3 ps. The ECO stage moved 3 cells to a slower Vt for hold. Its last endpoint under 6.5 ps
is ``scan_in[0]`` into a scan input in func mode at +5.3 ps, which is a port and needs only 0.

Leakage recovery
================

The recovery moved cells to a slower Vt by slack with 5 ps of setup and 6.5 ps of hold kept (plan, section
Leakage). Its rounds kept cells down to the 45 ps threshold. From the 35 ps round on, each round was given back whole,
because three carry-save row registers of the distance array
(``u_distance_array.g_unit[1].u_distance_unit.product_sum[15]_reg`` and two more) had drifted to 4.4 ps through swaps
off their worst paths, and the settle step counts such an endpoint against the round. Tried one cell at a time
afterwards, 6,025 more steps were kept, and the last settle kept 18,604 of the 19,252 changed cells. The stage took
1,707 s. The whole clock tree on RVT cost 62.9 ps of setup and moved the port registers 48.6 ps from the mean (limit
36 ps), so the tree stays on LVT as in release 1.1.

TT leakage from ``scripts/vt_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells before
     - Leakage before (uW)
     - Cells after
     - Leakage after (uW)
   * - RVT
     - 38,090 (61.6%)
     - 4.06
     - 52,143 (84.3%)
     - 5.29
   * - LVT
     - 5,842 (9.4%)
     - 7.35
     - 7,000 (11.3%)
     - 8.06
   * - SLVT
     - 17,896 (28.9%)
     - 148.84
     - 2,685 (4.3%)
     - 20.92
   * - Standard cells
     - 61,828
     - 160.24
     - 61,828
     - 34.27
   * - Spare and tie cells, RVT
     - 714
     - 0.06
     - 714
     - 0.06
   * - Six SRAMs, as their Liberty states
     -
     - 774.0
     -
     - 774.0
   * - Block
     -
     - 934.3
     -
     - 808.3

Before the recovery the mix missed the specification's 28% SLVT. After it, SLVT is 4.3% and RVT 84.3%, and every
spare is RVT. 2,685 SLVT and 6,027 LVT data cells stay for setup, each of which lost the 5 ps margin with the next Vt
when tried alone, and the 973 clock tree cells stay LVT.

Sign-off
========

``LEVEL=roach_ploc_1g25 bash scripts/signoff.sh`` ran the sign-off command and the project's checks on the final
layout. The ``frozen`` check and the abstract comparison read release 1.1's final database and release 1.2's
abstract LEF from run 016 (commit 40bfec7), copied into ``build/`` since this checkout had not built them.

The sign-off command passed 29 checks, with ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable, and
failed ``record`` alone, because ``runs/signoff.csv`` had no row for the level. A second run, ``signoff run
signoff/roach_ploc_1g25.toml --record``, wrote that row and gave ``SIGNOFF PASS roach_ploc_1g25: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` with the same figures. ``frozen`` keeps ports, pins, pin order and outline
against release 1.1, ``equiv`` and ``rtl`` pass against release 2.0's RTL, ``gatesim`` passes 24 of 24, ``drc``
found no judged marker in its 65 sampled windows, and ``lvs`` traced the GDS to the cells' pins.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for roach_ploc_1g25: run once with --record, and commit it
   figures: ... cell_area_um2=7937.5 wire_length_um=2.8716e+05 power_mw=75.895 period_ns=0.8 setup_slack_ns=0.005
   hold_slack_ns=0.00539 ... pass_bound_excess_cycles=-24 die_aspect_ratio=2 workload_build_ns=8811.2

The project's checks passed 10 of 12: floorplan, Vt mix, scan shift simulation through all ten chains of the final
netlist, four-state reset simulation of the final netlist at 800 ps, the views' fault cases, timing and its fault
cases, the scan enable tree and its fault case, and the abstract, which equals release 1.2's pin by pin with the
same obstructions (297 pins). The views check failed in one item:

::

   FAIL lef-cover: 487 shapes checked; node_tdata[17] wire on M6 uncovered at 248.798 18.176 248.812 18.208 um

The router took ``node_tdata[17]`` east on the M6 track at y 18.192 um, the track of the neighbouring pin, to
x 248.796 um, inside the pin margin, and jogged up on M5 to its own pin at y 18.512 um. The end of that wire reaches
21 nm into the access area that the abstract leaves open in front of the neighbouring pin. The layout itself is
clean, but a top that routes to the neighbouring pin from inside that area would not see the stub. It is listed in
``signoff/pending``.

One fix was tried from this run's clock tree database: routing obstructions over the four pin margins on M2 to M7,
open only on each pin's layer across its access area (364 obstructions), so that no wire could jog in a margin. The
global route ran its 50 extra iterations without removing the overflow and was stopped.
The obstructions leave the edge gcells too little capacity. What remains to try is a reroute of only the nets with a
shape in the margin away from their own pin, with such obstructions held during that reroute alone, or placing the
node output registers at their pins' rows (plan, section Release 2.0 speed grade).

Figures against release 1.2
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 016)
     - Release 2.0 (this run)
   * - Core clock in func
     - 889 ps
     - 800 ps
   * - Setup at SS, func and shift (ps)
     - +5.0 and +648.8
     - +5.0 and +569.3
   * - Setup at FF, func and shift (ps)
     - +164.1 and +776.4
     - +137.3 and +690.6
   * - Hold at SS and FF, ports included (ps)
     - +8.7 and +6.4 (``scan_in[7]``)
     - +25.2 and +5.4 (at FF on ``scan_in[0]``)
   * - Internal hold at SS and FF, both modes (ps)
     - +34.8 and +7.8
     - +25.2 and +10.7
   * - Cells after synthesis
     - 55,757
     - 57,482
   * - Cells after routing, without taps, fill, spares and ties
     - 60,983
     - 61,828
   * - Flops (with 50 spare flops apart)
     - 6,110
     - 6,544
   * - Standard-cell area (um2)
     - 7,741.1
     - 7,937.5
   * - Utilization with the SRAMs
     - 55.4%
     - 56.1%
   * - Wire (um)
     - 278,834
     - 287,160
   * - Power on the workload run, TT
     - 70.9 mW
     - 75.9 mW
   * - Energy of the workload run, TT
     - 1,110 nJ in 15,650 ns
     - 1,100 nJ in 14,490 ns
   * - Static drop, VDD and VSS
     - 1.01% and 0.76%
     - 1.05% and 0.77%
   * - SLVT, LVT, RVT after recovery
     - 883 (1.4%), 3,376 (5.5%), 56,724 (93.0%)
     - 2,685 (4.3%), 7,000 (11.3%), 52,143 (84.3%)
   * - TT leakage, standard cells
     - 16.9 uW
     - 34.3 uW
   * - TT leakage, block and twelve blocks
     - 791.0 uW and 9.49 mW
     - 808.3 uW and 9.70 mW
   * - ``workload_build_ns``
     - 9,689
     - 8,811
   * - ``pass_bound_excess_cycles``
     - -139
     - -24

The grade costs each block 434 flops, 196 um2 of standard cells (2.5%), 5.0 mW on the workload (7.0%) and 17.4 uW of
TT leakage (2.2% of the block with its SRAMs), which is 60 mW and 0.21 mW over twelve blocks. The workload builds
9.1% faster for about 1% less energy.

What was not run
================

The release run, which builds releases 1.1, 1.2 and 2.0 from an empty build folder and signs off all three, has not
run. Release 1.1's later stages and release 1.2 were not rebuilt from these commits, and release 1.1 at 889 ps was
checked only through placement (run 018). The views check's ``lef-cover`` miss above is open.
