===========================================================
013 Release 1.1: monitor access, hold margin, spares, views
===========================================================

Release 1.1 lays out the frozen design (RTL at commit 6f2c093) again from the floorplan on the same 2:1 outline,
with the monitor corridor and landing, hold repaired to 18 ps at the global route and kept at 6.5 ps by the ECO and
recovery stages, 600 spare cells, the compact abstract, shift-mode Liberty models, and the timing and scan enable
checks. ``make signoff SIGNOFF_ARGS=--record`` ran in one go at 8 threads on a clean clone of commit ee7ba1f, with
``build/`` linked to an empty folder, and renewed ``runs/signoff.csv``. It took 91 minutes (5,489 s)::

  SIGNOFF PASS roach_ploc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff
  PASS floorplan
  PASS vt_mix
  PASS scan_shift
  PASS reset_simulation
  PASS views
  PASS views_faults
  PASS timing
  PASS timing_faults
  PASS scan_enable
  PASS scan_enable_fault
  11 passed, 0 failed

.. image:: images/013_route.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth, floorplan
     - 58 s, 15 s
     - 0.8 GB, 0.6 GB
   * - place (with the spares)
     - 495 s
     - 1.6 GB
   * - cts
     - 174 s
     - 1.6 GB
   * - groute
     - 280 s
     - 2.2 GB
   * - route
     - 1,534 s
     - 20.0 GB
   * - eco (extraction, repair)
     - 24 s, 63 s
     - 0.3 GB, 1.8 GB
   * - recover
     - 799 s
     - 2.1 GB
   * - finish
     - 34 s
     - 1.2 GB
   * - views (extraction, LEF, two SDC, four Liberty)
     - 21, 15, 31, 38 and 22 to 23 s each
     - 1.6 GB at most
   * - sign-off command and own checks
     - 1,766 s
     - 9.4 GB

Comparison with release 1.0
===========================

Sign-off figures are the sign-off command's, with 5% OCV on the extracted wires. Internal hold is the worst hold
check whose path neither starts nor ends at a port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (1.0)
     - Run 013 (1.1)
   * - Setup at SS, func and shift
     - +5.0, +650.7 ps
     - +5.0, +648.9 ps
   * - Setup at FF, func and shift
     - +164.0, +777.3 ps
     - +164.1, +776.4 ps
   * - Hold at SS and FF, both modes
     - +24.0, +4.3 ps
     - +8.5, +6.4 ps (``scan_in[7]`` to ``u_node_drain.queue_entry[2][4]_reg/SI``)
   * - Internal hold at SS and FF, both modes
     - +29.5, +4.3 ps
     - +34.8, +7.8 ps (``list_write_word[23]_reg/SI`` at FF)
   * - Hold endpoints timed by sign-off, each mode and corner
     - 13,108
     - 13,158 (50 spare flops more)
   * - Cells after routing, without taps and fill
     - 60,407
     - 60,983, and 600 spares with 107 tie cells apart
   * - Cell area (sign-off), utilization (floorplan check)
     - 7,619 um\ :sup:`2`, 55.0%
     - 7,741 um\ :sup:`2`, 55.4%
   * - Global route overflow, wire length
     - 0, 363,684 um
     - 0, 370,847 um
   * - Routed wire length (sign-off)
     - 272,948 um
     - 278,820 um
   * - Hold cells added at the global route
     - 398 at 15 ps
     - 767 at 18 ps, 508 of them in the SRAM channels
   * - Mean clock latency, ``core_clk`` at SS, TT and FF
     - 288.4, 213.3, 172.0 ps
     - 291.2, 215.4, 173.7 ps
   * - Mean clock latency, ``ring_clk`` at SS, TT and FF
     - 135.9, 98.3, 78.0 ps
     - 136.3, 98.6, 78.2 ps
   * - ``core_clk`` skew at SS, port registers from the mean at SS, clock slew at TT
     - 65.1, 20.0, 42.0 ps
     - 50.4, 26.1, 39.6 ps
   * - Power at TT, workload run
     - 70.6 mW
     - 70.9 mW
   * - Static drop, VDD and VSS
     - 1.01% (7.0 mV), 1.01%
     - 1.01% (7.05 mV), 0.76% (5.29 mV)
   * - RVT, LVT and SLVT after the recovery
     - 56,363, 3,231, 813
     - 56,724, 3,376, 883
   * - TT leakage after the recovery, RVT, LVT, SLVT
     - 5.59, 4.58, 6.11 uW
     - 5.62, 4.72, 6.55 uW
   * - Standard cells, spares, block
     - 16.29 uW, none, 790.3 uW
     - 16.89 uW, 0.06 uW, 791.0 uW
   * - Abstract LEF
     - 71 MB, 1.6 million obstruction shapes
     - 70,429 bytes, 604 obstruction shapes
   * - Liberty models
     - func at SS and FF
     - func and shift at SS and FF

Hold margin
===========

The global route repaired hold to 18 ps on its estimate. The next global route read +14.3 ps at FF, and the
extraction lost up to 12.5 ps more on an internal endpoint (``make hold-loss`` on this run: 5,056 internal endpoints
under 30 ps at FF, 11.2 ps at the 99.9th percentile, 1.0 ps median; none under 30 ps at SS). Before the ECO the
extracted wires gave +7.8 ps of internal hold at FF, and one port path, ``scan_in[7]`` into the drain's queue, at
-2.6 ps at SS and +3.1 ps at FF. The ECO moved one cell of that path to a slower Vt, which brought it to +8.8 and
+6.4 ps, and could not raise it to 6.5 ps at FF. The swap came from the FF round, and the SS round then found no
endpoint under 6.5 ps. Release 1.0's ECO, which repaired hold at FF only and to 2 ps, would have left this path at
-2.6 ps at SS and failed sign-off::

  Slower Vt, round 1: 1 endpoints under 6.5 ps, 1 cells swapped
  Slower Vt, round 2: 1 endpoints under 6.5 ps, 0 cells swapped

The margin cost 369 hold cells at the global route against release 1.0 and 0.6 uW of standard-cell leakage after
the recovery. Setup at SS on the global route's repaired estimate was +5.5 ps in run 011, +5.1 ps in run 012 (the
margin without spares) and +4.3 ps here. The final setup at SS is the recovery's +5.0 ps in all three.

Mode timing
===========

The project's timing check times each mode on the final layout with the views' SPEF, with the shift case held on the
scan flops' SE pins:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Internal hold
     - Port hold
     - Hold endpoints (sign-off)
   * - func, SS
     - +5.0 ps
     - +34.8 ps
     - +8.8 ps
     - 13,158 (13,158)
   * - func, FF
     - +164.1 ps
     - +7.8 ps
     - +6.4 ps
     - 13,158 (13,158)
   * - shift, SS
     - +648.9 ps
     - +34.8 ps
     - +8.8 ps
     - 13,158 (13,158)
   * - shift, FF
     - +776.4 ps
     - +7.8 ps
     - +6.4 ps
     - 13,158 (13,158)

Every scan flop is timed on its active input in each mode (6,160 on SI in shift; in func 50 spare flops have D tied
and the five reset synchronizer first stages keep only their setup check). The setup and internal hold figures equal
the sign-off command's to 0.1 ps, and the port hold at SS reads 0.35 ps more than its +8.45 ps. The check failed on
its fault cases::

  Shortened 999 scan hops to their launching flop or port
  FAIL shift mode: ss internal hold -21.6 ps at node_write_data[12]_reg/SI under 6.0; ss port hold -73.1 ps under
    0.0; ff internal hold -35.6 ps at node_write_data[12]_reg/SI under 6.0; ff port hold -50.9 ps under 0.0
  FAIL shift mode: 5414 scan flops untimed on SI, first build_begin_reg/SI

Monitor corridor, abstract and scan enable
==========================================

::

  PASS monitor-corridor: corridor on M7 94.660 73.467 99.780 124.470 um (40 tracks of 0.128 um), landing on M6
    and M7 0.768 um tall; free of the block's wires
  PASS scan-enable: delay 395.3 of 4971.3 ps, slew 224.0 of 320 ps
  Largest delay to a scan flop SE: 366.5 ps, to a clock gate SE: 395.3 ps (clone_1_u_loader_clock_gate.u_cell/SE)
  Shortest delay to an SE pin: 184.7 ps
  FAIL scan-enable: slew 345.5 ps over 320 ps at scan_enable_branch_buffer_24906/A   (fault: BUFx2 root buffer)
  views check: 30 passed, 0 failed; floorplan check: 10 passed, 0 failed
  FAIL lef-openings: 8 openings by layer; OBS M7 87.576 74.235 111.576 124.47 in the corridor   (fault: corridor
    covered)
  FAIL liberty-arcs-shift-ss: 270 ports with a shift budget, 22 unused; scan_in[3] has no arc   (fault: arc removed)

The scan enable tree has 390 buffers for 6,166 SE pins (6,160 scan flops and 6 clock gates, one of them cloned).
The abstract LEF holds 604 obstruction shapes and every pin as placed, and the ten views fault cases each failed the
views check. The shift models have 401 timing groups each against 397 in the func models, the four more on
``scan_enable`` against the clock gates.

Not run or weak
===============

The sign-off DRC deck sampled part of the die, as in earlier runs. No metal-only ECO has used a spare cell yet. The
abstract LEF has not been read by a top-level router. The hold at FF of the ``scan_in[7]`` port path stays at
+6.4 ps, under the ECO's 6.5 ps target but over the ports' 0.
