===========================================
018 Release 2.0 RTL: trials at 800 ps
===========================================

This run takes release 2.0's RTL (``rtl_1g25/`` with the shared modules of ``rtl/``) through the locked testbench at
both periods, synthesis at 800 ps and placement on release 1.1's floorplan, with scan flops, spares, clock gates,
5% OCV and 27 ps of setup uncertainty at SS. Two RTL trials were placed. The second, at commit f31fe81, met the
placed target of about 5% of the period and went on through the clock trees (``make LEVEL=roach_ploc_1g25 cts
paths paths-cts THREADS=8``). Release 2.0's RTL is frozen at commit f31fe81.

.. image:: images/018_place.png
   :width: 600

The floorplan, islands, keep-out and corridor are release 1.1's, and the placement fills the knot as in run 017.

Testbench
=========

``scripts/bench_periods.sh`` ran the locked twelve runs on release 2.0's RTL at 889 ps and 800 ps, beside its
release 1.2 expectations, and all 24 pass. ``signoff run signoff/roach_ploc_1g25.toml --only bench`` passes 16 of
16 items at 800 ps, so the ``core_reset`` row left ``signoff/pending``. ``scripts/eco_bench.sh`` runs the per-cycle
status word check on release 2.0 at both periods, and it passes in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Builds
     - Smallest margin to the build's bound (cycles)
     - Build
   * - ``small``
     - 26
     - 2
     - 2 leaves, 31 of 33 cycles
   * - ``sizes``, ``ring_reset``
     - 3, 5
     - 2
     - 256 leaves, 1,572 of 1,574
   * - ``identical``
     - 3
     - 2
     - 128 leaves, 11,182 of 11,184
   * - ``errors``
     - 6
     - 2
     - 4 leaves, 84 of 86
   * - ``random`` seed 1, seed 2
     - 8, 8
     - 0, 2 (8 allowed over the bound)
     - 404 leaves, 2,191 of 2,191; 78 leaves, 660 of 662
   * - ``start_clear``
     - 3
     - 2
     - 8 leaves, 175 of 177
   * - ``core_reset``
     - 43
     - 2
     - 256 leaves, 1,572 of 1,574
   * - ``back_to_back``
     - 6
     - 4
     - 2 leaves, 29 of 33
   * - ``status_sweep``
     - 77
     - not a core figure
     - each root beat is held to the sweep's release
   * - ``workload``
     - 8
     - 2
     - 378 leaves, 2,062 of 2,064

The margins are the same at both periods. The workload takes 11,014 cycles against a bound of 11,038, so
``pass_bound_excess_cycles`` is -24 and ``workload_build_ns`` is 11,014 x 0.8 = 8,811 against 8,831 (release 1.2:
10,899 cycles, -139, 9,689 ns at 889 ps). The hold-off trials print 54 cycles at 800 ps and pass.

On the frozen RTL the sign-off command's coverage reaches 100% of 402 lines and 99.4% of 168 branches (the one
branch left is release 1.1's, in the ring register). All 30 mutants of the full draw are caught, with one proved
equivalent and one set aside by rule. The control draw catches 18 of 20 (90%), and two survive:

* ``core_reset`` held at 1 in the compactor gate's enable, which only clocks the idle compactor, as in release 1.1
  (plan, section Verification).
* The final-pass condition of ``status_passes`` inverted, so that ``passes`` shows the running pass count while a
  build's passes run. No locked run reads ``passes`` then. The status field check beside the bench
  (``scripts/status_fields_check.sh``) catches it in each of its four runs, with ``status fields check: leaves 0 to
  2 and passes 0 to 1 on an edge with no last pass ending and no core reset``, and passes on release 2.0's RTL.

The four-state reset simulation passes at 800 ps.

Trials
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 800 ps (run 017)
     - Trial A
     - Trial B, f31fe81
   * - Cells after synthesis
     - 55,757
     - 58,306
     - 57,482
   * - SLVT after synthesis
     - 17,478 (31.3%)
     - 19,958 (34.2%)
     - 19,320 (33.6%)
   * - Flops, clock gates
     - 6,110, 5
     - 6,544, 5
     - 6,544, 5
   * - WNS and TNS after the place stage's repair (ps)
     - -111.9, -22,446.8
     - -36.9, -3,456.3
     - -31.0, -1,540.4
   * - Failing endpoints after placement
     - 272
     - 124
     - 103
   * - Worst register-to-register path after placement (ps)
     - +16.3
     - +32.2
     - +19.3

Trial A had every change of the plan. The leaf inputs left the failing paths (the loader gate's enable is now a
register), and every failing endpoint was ``node_tready`` into the drain's output register, at -36.9 ps:

::

   445.0  445.0 ^ input external delay
    30.2  489.4 ^ _057032_/Y (BUFx2_ASAP7_75t_SL)
    31.6  521.0 v _057081_/Y (NOR2x1_ASAP7_75t_R)
    64.4  585.4 v _065028_/Y (AO32x1_ASAP7_75t_R)
   156.8  741.3 v place2186/Y (BUFx3_ASAP7_75t_L), four buffers
    37.9  779.2 v _065281_/Y (OA21x2_ASAP7_75t_R)
                -36.9   slack (VIOLATED)

Synthesis had rebuilt the load enable ahead of the 148-bit fan-out, although the RTL computed both next states.
Yosys's enable inference took the hold input of ``node_tready ? when_ready : when_stalled`` as a register enable, and
ABC, which takes every input as early, shared the logic of both values. Trial B writes the last select as AND-OR
gates on nets marked ``late_select`` and maps those gates in an ABC run of their own (plan, section Release 2.0
RTL). ``node_tready`` then reaches each bit through its buffers and one AO22. With no marked net the script maps as
before: release 1.1 built at 8 threads from commit b52b85c gives run 017's SHA-256 for ``synth/roach_ploc.v``
(``c5a2ec43dc16...``), ``floorplan.odb``, ``place_global.odb`` and ``place.odb`` (``73cbaa084c95...``).

Trial B's placed misses are all ``node_tready`` (95 drain registers, 8 node bank address registers), at up to
-31.0 ps. The path is short but its buffers are not sized yet, since the place stage repairs only slew and load:

::

   445.0  445.0 v input external delay
    52.5  499.5 v input4491/Y (BUFx2_ASAP7_75t_L), 8 loads, 130 ps slew
   105.1  604.7 ^ _103742_/Y (INVx1_ASAP7_75t_R)
    92.2  696.9 ^ place3966/Y (BUFx2_ASAP7_75t_L), 41 loads
    64.8  761.7 ^ _104047_/Y (AO22x1_ASAP7_75t_SL)
                -31.0   slack (VIOLATED)

The worst register-to-register paths are the carry-save rows of the products (+19.3 ps, 17 stages, fan-out of each
extent bit to 32 partial products) and the running minimum (+23.7 ps). The array's other ranks keep at least 31 ps,
against -14.0 and -5.4 ps on the sum and extents of run 017.

RTL freeze
==========

Trial B is within 5% of the period after placement (-31.0 ps against -40), and its misses are port paths on
unsized buffers. Release 2.0's RTL is therefore frozen at commit f31fe81. A later change needs a reason from a report,
a review or a failing test.

After the clock trees
=====================

The clock trees and their repair close setup and hold on placement parasitics. The repair took the
``node_tready`` fan-out from -31.0 ps to positive slack by sizing its buffers, and added 1,527 hold buffers
(1,787 in run 017).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - +11.6
     - 0
     - +17.4
     - 0
   * - FF
     - +127.8
     - 0
     - +9.2
     - 0

``make paths-cts`` reads no failing endpoint. The worst 100 lie between +7.9 and +23.1 ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
   * - Drain, port budget
     - +7.9
     - ``node_tready`` to ``node_tdata[81]_reg/D``, 5 stages
   * - Leaf loader, port budget
     - +9.7
     - ``leaf_tvalid`` to ``leaf_tready_reg/D``
   * - Bank ports, port budget
     - +11.8
     - ``node_tready`` to ``node_address[2]_reg/D``
   * - Running minimum, logic depth
     - +15.2
     - ``distance_valid_reg`` to ``u_running_minimum.arrival_nearest[1]_reg/D``
   * - Datapath clock gate enable, wire
     - +17.5
     - ``u_core_reset_synchronizer.second_stage_reg`` to ``u_datapath_clock_gate.u_cell/ENA``
   * - ``scan_out`` (func), port budget
     - +18.0
     - ``status_leaves[6]_reg`` to ``scan_out[7]``
   * - Distance array, logic depth
     - +20.4
     - extents to the products' carry-save rows, 19 stages

The datapath gate's branch arrives 6.0 ps after the free-running registers' mean at SS, with no delay buffer, and
the compactor, drain and loader branches are balanced to within 14 ps by the stage's delay buffers. The banks are
clocked 31 to 61 ps ahead of their channel registers at SS and keep 13.1 to 27.4 ps of hold at their inputs. Node
outputs keep +36.7 ps, ``leaf_tready`` +29.9 ps and ``scan_in`` +81.9 ps.

What was not run
================

Routing, extraction, recovery, the views and sign-off of this database are in the next run. The coverage and mutant
figures come from ``signoff run --only lock,design,bench,coverage,mutants`` on ``rtl_1g25/`` as committed in f31fe81.
