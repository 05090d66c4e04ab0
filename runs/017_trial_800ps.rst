==================================================
017 Trial: release 1.2 at 800 ps, and the bench
==================================================

This run prepares release 2.0, the 1.25 GHz speed grade, with no RTL change. Release 1.2's patched RTL was
synthesized for 800 ps and taken through the floorplan, scan replacement, spare cells, placement and the clock
trees of release 1.1 at the level ``roach_ploc_1g25`` (``make cts LEVEL=roach_ploc_1g25 THREADS=4`` at commit
55c7bdd), and the testbench was run at both periods (commit 789f374). Timing was read at SS in ``func`` with 5% OCV
and the 27 ps setup uncertainty, on placement parasitics, with ideal clocks after placement and propagated clocks
after the clock trees (``make paths paths-cts`` at commit 404ccbf). The 889 ps figures come from run 013's placed and
clock tree databases, which run 016 rebuilt bit for bit from commit 40bfec7, read by the same script.

.. image:: images/017_place.png
   :width: 600

The floorplan, the SRAM islands, the keep-out and the corridor are release 1.1's. The placement fills the knot
around the keep-out as in run 013.

One period per level
====================

The core period now comes from the level's design description alone (``design.json`` for ``roach_ploc``,
``designs/roach_ploc_1g25.json`` for ``roach_ploc_1g25``). The synthesis target, the clock and the six crossing and
reset bounds of both modes' constraints, the recovery's port window and the four-state reset simulation take it
from there. Release 1.1 built from this checkout at 8 threads gave the same files as commit 40bfec7 (run 016):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, both builds
   * - ``synth/roach_ploc.v``
     - ``c5a2ec43dc16698021645a5bbe44ea7c031314d42a8cdd59788e1102290510c7``
   * - ``floorplan.odb``
     - ``bbcdcd766493423a25d4323c0555ad16ccd3f3cf4f916ac9c866fc0f5b3ecffe``
   * - ``place_global.odb``
     - ``6c4da8982126e94d334f651f389f60bff863c138e1f15807e80d630eaad679f7``
   * - ``place.odb``
     - ``73cbaa084c95f3c93ab50525eacf53627aca841f02b09ed433efd651395011fe``

The reset simulation on the RTL printed the same lines at 889 ps as before, to the picosecond of its last event, and
passes at 800 ps. ``signoff run --early`` passed on both placed databases, with ``max_delays_ns`` 0.889 and 0.8.

Testbench at 800 ps
===================

At 800 ps a status handshake of 6 ``ring_clk`` cycles is exactly 75 core cycles. The status sweep of release 1.2's
bench looked for a slot just over a whole number of handshakes and found none, so the run stopped with ``status
sweep build 1 started 2454 cycles late``. The idle rule modelled the core's hold-off as 48 cycles, and the handshake
reset sweep covered 68 cycles of the 75. The bench now rounds the period to whole picoseconds once and derives from
it the sweep's slot (the whole cycles above the span, or one more when the span is whole), its builds, the reset
trials, the hold-off (the fewest cycles that last 42.6 ns) and every wait that stands for a ring-side time. It checks
its own arithmetic and stops at 0 ns with a ``BENCH FAIL`` line that names the broken rule.

``scripts/bench_periods.sh`` runs the release 1.2 bench on the patched RTL at both periods and compares the printed
figures with these:

.. list-table::
   :header-rows: 1

   * - Figure
     - 889 ps
     - 800 ps
   * - Status sweep slot (cycles), handshakes in it, step per build
     - 3,983, 59, 887 ps
     - 3,001, 40, 800 ps
   * - Status sweep builds
     - 70
     - 77
   * - Handshake reset trials, 2 cycles apart
     - 34
     - 38
   * - Hold-off in the idle rule (cycles)
     - 48
     - 54
   * - Hold-off trials, capture delay (cycles)
     - 12, 17
     - 13, 19

At 889 ps the slot, builds and trials are those of run 016, and ``signoff run --only lock,design,bench`` passes on
``roach_ploc`` (15 of 15) and ``roach_ploc_eco`` (16 of 16) with the same figures (``bench_build_cycles`` 10,899,
``bench_pass_clusters`` 8,329, ``bench_passes`` 115, ``bench_builds`` 8). Coverage stays at 100% of lines and 98.9%
of branches, and the mutant draw at 30 of 30 and 19 of 20, on the release 1.1 bench. Sign-off's ``gatesim`` with the
changed benches passed on run 016's synthesized and final netlists of release 1.1 (22 of 22 items) and of the
release 1.2 ECO (24 of 24).

At 800 ps, with the sweep, the hold-off model and the reset trials derived, all twelve runs passed on release 1.2's
RTL. The 48-cycle hold-off was not reached, because in a simulation without delays a word loaded six cycles early
is only a newer valid word, the idle rule bounds the crossing latency from above only, and no run raised an event
inside the hold-off or captured within 60 ns of a reset. The ``core_reset`` run of the release 1.2 bench therefore
gained hold-off trials. Each resets the idle core, raises a short-build event in the first cycle after the
specification's hold-off, and captures 15 ns later. The first word loaded after the hold-off must carry both the
core reset and the short build, so a capture with the core reset alone read a word loaded inside the hold-off. At
800 ps that run fails on release 1.2's RTL in all 13 trials, and it is the test that release 2.0's hold-off must turn
to a pass::

  BENCH FAIL: hold-off trial 0: the capture shows the core reset without the short build raised as the 54-cycle
  hold-off ended (at 69810.300 ns, core cycle 87263)

.. list-table:: Release 1.2's RTL at 800 ps, each run
   :header-rows: 1

   * - Run
     - Result
   * - ``small``, ``sizes``, ``identical``, ``errors``, ``random`` (seeds 1 and 2), ``start_clear``
     - pass
   * - ``core_reset``
     - fail, 13 of 13 hold-off trials, nothing else
   * - ``ring_reset``, ``back_to_back``, ``status_sweep``, ``workload``
     - pass

A copy of the RTL with a 54-cycle hold-off passes all twelve runs at 800 ps, and one with 53 cycles fails all 13
trials. At 889 ps the trials pass on releases 1.1 and 1.2. Release 1.1's RTL and the two mutants that each drop one
term of the state rule fail the sweep in their own windows at both periods. Three deliberate bugs stop every run at
0 ns: the old slot rule (``status sweep rule: a slot of 0 cycles steps 0 ps per build``), a fixed 48-cycle hold-off
and fixed 34 reset trials. ``bench_periods.sh`` took 102 s with four jobs.

.. list-table:: Bench counts that stand for a time in the other clock's cycles
   :header-rows: 1

   * - Count
     - Stands for
     - 889 ps
     - 800 ps
   * - Handshake reset trials
     - 2-cycle steps over the 60 ns handshake
     - 34
     - 38, was 34 (7 positions missed)
   * - Handshake trial spacing
     - One trial's reset, build and ring read
     - 1,700
     - 1,890
   * - Clear race margin
     - The long-build event crosses before the clearing update
     - 250
     - 278
   * - Ring reset waits, mid-build and mid-shift
     - Status refreshed before the capture
     - 600, 200
     - 667, 223
   * - Hold-off in the idle rule
     - The specification's hold-off
     - 48
     - 54, was 48
   * - Idle rule history
     - A ring access after the capture, the capture's window and a reset with its hold-off
     - 2 us (2,250), was 1,024 cycles (910 ns)
     - 2 us (2,500), was 1,024 cycles (819 ns)
   * - Sweep leaf gap, capture offsets, root release
     - Waits against the status copy
     - 160, 20, 1,400
     - 178, 23, 1,556
   * - Sweep watchdog
     - The sweep's length
     - 278,810 (builds x slot)
     - 231,077
   * - Event-clear trials, crossing and ring reset rules
     - Counted in ``ring_clk`` cycles
     - 211, 12, 4
     - unchanged

A capture is checked about 71 ring cycles after it is taken, and its window reaches 12 ring cycles further back, or
more around a core reset, about 960 ns in all. The 1,024-cycle history fell short of that at either period, and a
check added for a window that runs past the history caught it at 800 ps on release 1.1's RTL. It now holds 2 us, and
every run at 889 ps prints as before. The event-clear race prints the same pattern at both periods.

Synthesis and placement at 800 ps
=================================

.. list-table::
   :header-rows: 1

   * - Figure
     - 889 ps (run 013)
     - 800 ps
   * - Cells after synthesis
     - 55,915
     - 55,757
   * - SLVT, LVT, RVT after synthesis
     - 10,479 (18.7%), 838, 44,598
     - 17,478 (31.3%), 2,336, 35,943
   * - Cell area after synthesis (um2)
     - 6,692.6
     - 6,708.0
   * - Flops, clock gates
     - 6,110, 5
     - 6,110, 5
   * - WNS and TNS after global placement (ps)
     - -8.5, -34.1
     - -104.1, -16,087.6
   * - WNS and TNS after the place stage's repair (ps)
     - -45.6, -1,638.1
     - -111.9, -22,446.8
   * - Utilization after placement
     - 54%
     - 54%
   * - Estimated global route after placement
     - 0 overflow
     - 0 overflow, M2 26.8%, M3 24.1%
   * - WNS and TNS after the clock trees and their repair (ps)
     - +2.8, 0
     - -84.0, -7,563.0
   * - Hold after the clock trees, SS and FF (ps)
     - +17.4, +9.5
     - +17.3, +9.3
   * - Hold buffers after the clock trees
     - 1,700
     - 1,787
   * - Standard-cell area after the clock trees (um2)
     - 7,679
     - 7,712

The ABC target is the period less 390 ps, so 410 ps at 800 ps. It mapped 7,000 more cells to SLVT, 31.3% against the
specification's 28%, which the leakage recovery would have to bring down on the paths that need them most.

Global routing of the clock tree database had no overflow on any layer (M2 32.7%, M3 28.6%, 368,054 um of wire, run
013 370,847 um). Its repair on the estimated wires did not converge: over 1,160 moves the worst slack stayed between
-60 and -66 ps with 436 endpoints failing, always on the loader's port paths, so the run was stopped and the stage
left no database.

Paths
=====

After placement every failing endpoint is a port path. The 100 worst are all ``node_tready`` into the drain's output
register, and the first register-to-register endpoint is 285th, at +16.3 ps. After the clock trees the loader's port
paths come first, and six distance array endpoints fail as well.

.. list-table:: Failing endpoints after the clock trees, by unit and cause
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst (ps)
     - Worst path
   * - Leaf loader and its clock gate
     - port budget
     - 115
     - -89.5
     - ``leaf_tvalid`` to the loader gate's enable and to ``loader_write_word``
   * - Node drain
     - port budget
     - 131
     - -42.8
     - ``node_tready`` to ``node_tdata``
   * - Distance array
     - logic depth
     - 4
     - -14.0
     - ``product`` to ``distance`` (sum of products)
   * - Distance array
     - fan-out
     - 2
     - -5.4
     - ``pass_read_cluster`` to ``extent``

No worst path uses an SRAM: reads keep +429.1 ps and SRAM inputs +347.5 ps after the clock trees, on the SRAM's
typical view with its 10% derate, so these are estimates.

``node_tready`` arrives 445 ps into the cycle and passes three gates of the drain's load enable before a buffer tree
to the 128 data bits::

  Startpoint: node_tready (input port clocked by core_clk)
  Endpoint: node_tdata[27]_reg
                        445.0  445.0 ^ input external delay
     3   21.5  143.1   60.3  507.4 ^ input5167/Y (BUFx2_ASAP7_75t_L)
     2    2.3   64.4  102.5  610.0 v _066046_/Y (NOR2x1_ASAP7_75t_R)
     2    1.5   24.2   51.9  661.8 v _066047_/Y (AO21x1_ASAP7_75t_R)
     2    1.9   33.7   25.8  687.6 ^ _066053_/Y (INVx1_ASAP7_75t_R)
    14   23.5   40.0   36.1  723.7 ^ place3028/Y (BUFx10_ASAP7_75t_L)
    16   14.2   35.4   55.8  779.5 ^ place3026/Y (BUFx6f_ASAP7_75t_L)
     1    1.0   19.3   41.8  821.3 ^ _066864_/Y (OA21x2_ASAP7_75t_R)
     1    0.6   50.4   23.2  844.5 v _066871_/Y (AOI221x1_ASAP7_75t_R)
                               -111.9   slack (VIOLATED)

``leaf_tvalid`` gates the loader's clock and loads its 106-bit write register. The gate's clock pin sits 127 ps
ahead of the mean register arrival that the 355 ps budget counts from::

  Startpoint: leaf_tvalid (input port clocked by core_clk)
  Endpoint: clone_1_u_loader_clock_gate.u_cell
                        355.7  355.7   clock network delay (propagated)
                        355.0  710.7 v input external delay
     2    4.1   22.3   95.3  880.1 v _060979_/Y (AND2x6_ASAP7_75t_SL)
     1   19.7   19.8   60.5  993.7 v rebuffer5348/Y (BUFx12f_ASAP7_75t_SL)
                  88.0   28.3 1022.0 v clone_1_u_loader_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                        228.5 1028.5   clock network delay (propagated)
                               -89.5   slack (VIOLATED)

The sum of products is 12 cells deep, and the tree clocks its capture register 59 ps before the launching one::

  Startpoint: u_distance_array.g_unit[3].u_distance_unit.product[47]_reg
  Endpoint: distance[98]_reg
                        349.8  349.8   clock network delay (propagated)
     3    6.9   96.5  128.3  478.1 v u_distance_array.g_unit[3].u_distance_unit.product[47]_reg/QN (SDFHx1_ASAP7_75t_R)
     1    7.5   65.1   80.5  997.7 ^ _054843_/Y (XOR2x2_ASAP7_75t_R)
                  66.3   18.8 1059.2 ^ distance[98]_reg/D (SDFHx1_ASAP7_75t_R)
                        290.7 1090.7   clock network delay (propagated)
                               -14.0   slack (VIOLATED)

.. list-table:: Worst slack of each stage of the pass pipeline after the clock trees (ps)
   :header-rows: 1

   * - Edge
     - Stage
     - 889 ps (run 013)
     - 800 ps
   * - 2
     - Pass read register (list select)
     - over +200
     - +103.6
   * - 3
     - Merged boxes and extents
     - +9.5
     - -5.4
   * - 4
     - Products, first stage
     - +10.0
     - +5.2
   * - 5
     - Products, second stage
     - +31.6
     - +81.0
   * - 6
     - Sum of products
     - +50.8
     - -14.0
   * - 7
     - Running minimum stage M
     - +38.7
     - +64.7
   * - 8
     - Slot update
     - +89.0
     - +95.5
   * - 9+2R
     - Pair decision
     - over +200
     - +145.5
   * - 10+2R
     - Compactor output
     - +48.9
     - +64.0

Ports at 800 ps
===============

.. list-table:: Worst setup slack of each port group (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - 889 ps placed
     - 800 ps placed
     - 889 ps clock tree
     - 800 ps clock tree
   * - ``leaf_tvalid``, ``leaf_tdata``, ``leaf_tlast``
     - 355 ps in
     - +15.4
     - -89.3
     - +12.7
     - -89.5
   * - ``leaf_tready``
     - 355 ps out
     - +163.4
     - +47.4
     - +147.2
     - +50.6
   * - ``node_tready``
     - 445 ps in
     - -45.6
     - -111.9
     - +28.0
     - -42.8
   * - ``node_tvalid``, ``node_tdata``, ``node_tlast``
     - 445 ps out
     - +77.9
     - -15.2
     - +47.4
     - +16.2
   * - ``scan_in`` in ``func``
     - 445 ps in
     - +272.8
     - +179.1
     - +197.7
     - +80.1
   * - ``scan_out`` in ``func``
     - 445 ps out
     - +90.5
     - +35.2
     - +63.8
     - +2.7

At 800 ps the node stream leaves 800 - 445 - 27 = 328 ps inside the block and the leaf stream 418 ps, before setup.
The worst ``scan_out`` path in ``func`` is the last flop of chain 8 (``node_tdata[3]``) on the east edge driving the
south edge pin.

Proposal for the RTL and the floorplan
======================================

Two port paths, not the pass pipeline, keep placed timing from 800 ps. Both can be fixed without a flop:

* Leaf loader: open the loader's clock gate on ``leaf_tready`` (a register) rather than on ``leaf_tvalid`` and
  ``leaf_tready``, and load the write register in every open cycle, so that ``leaf_tvalid`` reaches only the write
  valid and the beat counters, each as their last select. This removes the gate's enable path (-89.5 ps) and the
  106-bit enable tree (-67.9 ps after the clock trees, nine cells).
* Node drain: compute each drain register's next value for both values of ``node_tready`` and let the input select
  between them last, as the read decision already does. This takes the three gates of the load enable (about 180
  ps at placement) off the 128-bit select, for about 140 more select cells.

With both, the worst placed paths would be the node outputs (-15.2 ps) and the distance array (+16.3 ps), within
5% of 800 ps. The node output registers and the end of chain 8 also need to stand at their pins' edges.

Inside the block the distance array alone is short. Its four stages from the extents to the sum of products are all
within 15 ps of zero after the clock trees, while every other stage of the pass pipeline keeps at least 64 ps. The
cycle of list-to-list latency that the specification leaves (L = 22 against 23) therefore gains most as a fifth stage
of the distance array:

* Gain: the four stages hold about 2,320 ps of clock-to-output and logic between them (572.6, 618.2, 552.2 and
  581.1 ps on their worst paths). Spread over five stages with one more register's clock-to-output and setup, that
  is about 490 ps a stage, 90 to 130 ps better than the worst stage now, if the RTL rebalances the logic rather than
  cutting one stage in two.
* Cost: one more register rank in each of the five distance units, and one more stage of the arriving cluster's
  delay line beside them (107 box and id bits with valid and last). Cut at the products, as two 34-bit carry-save
  vectors of the three products, that is 5 x 68 + 109 = about 450 flops (7% of 6,110). Cut at the merged boxes it
  is 5 x 96 + 109 = about 590.
* Each pass then takes one more cycle: 115 cycles on the workload, which leaves the pass bound's excess near -24
  cycles of its -139.

Two changes cost no latency and should come first. The second product stage keeps +81 ps, so compressing the three
carry-save products to two vectors there leaves the sum stage one 34-bit addition instead of a three-input one, for
140 fewer flops. The clock tree clocks the distance stage's capture registers 55 to 59 ps before their launching
registers on both failing internal paths (56 ps on run 013's final worst path), so balancing the datapath gate's
branch is worth as much as the sum stage misses by.

The leakage recovery needs slack in the distance array most, since it holds most of the SLVT cells that synthesis
chose at 800 ps. That is the further reason to spend the cycle there rather than on the stages that already keep 64
ps.

Not run
=======

Coverage and mutants on the ECO configuration were not run. The trial stopped at the clock trees, since repair at
global route did not converge. Hold at the ports, the ``shift``
mode, the FF corner's setup, detailed routing, extraction and sign-off were not run. The groups rest on placement
parasitics, and the SRAM paths on the SRAM's typical view.
