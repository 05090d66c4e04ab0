=====================
020 Release 2.0
=====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder on a clean clone of commit a9fd8e7,
in one go, in 16,664 s (4 h 38 min). It built releases 1.1 and 2.0 side by side to GDS and their views, then the
release 1.2 ECO on release 1.1's final database and its views, and ran the sign-off command and the project's checks
on all three configurations (``scripts/release.sh``). The sign-off command passed on all three, and the project's
checks passed on releases 1.1 and 1.2 and in 11 of 12 on release 2.0, so the run failed::

  PASS build_1_1 (8621 s into the run)
  PASS build_1_2 (9529 s into the run)
  PASS signoff_1_2 (13798 s into the run)
  PASS signoff_1_1 (13798 s into the run)
  PASS build_2_0 (13798 s into the run)
  FAIL signoff_2_0 (exit 1, log in build/release)

  SIGNOFF PASS roach_ploc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  11 passed, 0 failed
  SIGNOFF PASS roach_ploc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  15 passed, 0 failed
  SIGNOFF PASS roach_ploc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Failed: abstract
  11 passed, 1 failed

The miss is the project's abstract comparison of release 2.0 with release 1.2, which then required the same
obstructions as well as the same pins and outline::

  FAIL lef-compare: the macro's header, obstructions or end differ

Release 2.0's abstract differs from release 1.2's only by the cover that the views stage adds over
``node_tdata[17]``'s stub (below), which commit a9fd8e7 introduced without changing the comparison. The plan asks
for release 1.2's pins and outline (section Release 2.0 speed grade). Commit bf50e49 makes release 2.0's comparison hold pins, header
(outline, class, origin) and end to release 1.2's and let the obstructions only grow, listing what is covered in
addition, and adds three broken copies on which it must fail (``scripts/abstract_faults.sh``). On this run's
abstracts it passes, and each broken copy fails::

  M6 covered in addition at 248.798 18.176 248.819 18.208 um
  The abstracts match: 297 pins and the outline, pin order aside; 1 pieces covered in addition, none uncovered
  PASS pin_moved: FAIL lef-compare: pin core_clk differs
  PASS outline_wider: FAIL lef-compare: the macro's header or end differ (outline, class, origin or site)
  PASS cover_removed: FAIL lef-compare: M1 covered in .../roach_ploc_eco/views/roach_ploc.lef and open in
    .../abstract/cover_removed.lef at 0.000 0.000 248.940 50.235 um

After the run, ``LEVEL=roach_ploc_1g25 bash scripts/signoff.sh`` ran again at commit bf50e49 on this run's build
folder, without ``--record``, in 3,109 s. The sign-off command gave ``SIGNOFF PASS roach_ploc_1g25: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``record`` comparing the figures that this run wrote, and the
project's checks passed 13 of 13, the abstract comparison and its three broken copies included. That is the sign-off
script on this run's layout, not a release run.

This run therefore is not the release run that release 2.0 needs: that is one ``make signoff`` from commit bf50e49
or later with every check passing.

``lock`` passed on every configuration against the specification's locked limits and testbench. ``record`` wrote each
configuration's figures to ``runs/signoff.csv``, which came out byte for byte as committed: releases 1.1 and 1.2 gave
run 016's figures, and release 2.0 gave run 019's. CI ran beside it for 41 minutes, and the stages took two to
three times as long as in run 019 on an earlier machine (release 2.0's detailed routing 4,340 s against 1,485 s), so
the wall time is this machine's. An earlier start of the same run was cut off during release 2.0's sign-off when its
machine was shut down; this run started again from a new clone and an empty build folder.

.. image:: images/020_pin_corner.png
   :width: 400

The east edge of release 2.0 at x 247.6 to 248.94 um and y 17.7 to 18.9 um: ``node_tdata[17]``'s M6 wire (cyan)
runs east on ``node_tdata[16]``'s track to x 248.798 um and jogs up on M5 (red) to its own pin. Release 2.0's routed
layout as a whole is run 019's picture (``images/019_route.png``), since this run rebuilt it with the same figures.

The abstract's new cover
========================

The views stage now decodes every wire and special wire of the final database and covers, on its layer, any part of
another net's shape that lies in a pin's access area and outside its own net's (design review row 35, plan section
Release 2.0 layout). On release 2.0 it printed::

  Covered node_tdata[17]'s shape on M6 in another pin's access area: 248.798 18.176 248.812 18.208 um
  Covered node_tdata[17]'s shape on M6 in another pin's access area: 248.798 18.176 248.819 18.208 um
  Shapes of other nets in pin access areas: 2

and on release 1.1 ``Shapes of other nets in pin access areas: 0``. Release 2.0's abstract is 70,503 bytes with 606
cover rectangles, against 70,429 bytes and 604 in releases 1.1 and 1.2. The one difference is the M6 cover in front
of the east edge's row at y 18.152 to 18.216 um, which reaches 21 nm further east, to x 248.819 um, between y 18.176
and 18.208 um::

  <      RECT  0 18.152 248.798 18.216 ;
  ---
  >      RECT  0 18.152 248.798 18.176 ;
  >      RECT  0 18.176 248.819 18.208 ;
  >      RECT  0 18.208 248.798 18.216 ;

The views check's ``lef-cover`` and ``lef-pin-access`` items pass on it. Its pins and outline are release 1.2's (297
pins), and the exact comparison failed on the cover alone, as above. Releases 1.1 and 1.2 have the same abstract
file, as in run 016.

Rebuilt databases
=================

Release 1.1's synthesized netlist and placed database have run 017's SHA-256. Run 016's later databases have no
committed checksum, so this run's are given for later runs to compare (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - ``synth/roach_ploc.v``
     - ``c5a2ec43dc166980`` (run 017's)
     - the ECO's netlist
     - ``054de14f1fdc1c9f``
   * - ``place.odb``
     - ``73cbaa084c95f3c9`` (run 017's)
     -
     - ``c6ee16519593391f``
   * - ``route.odb``
     - ``785a47bcbe2c8126``
     -
     - ``067bd6104cfe5040``
   * - ``final/roach_ploc.odb``
     - ``db56844c05e22d72``
     - ``7c329d7b33c610e2``
     - ``1163123fbb0123d1``
   * - ``views/roach_ploc.lef``
     - ``f5a08bd9965e3f3c``
     - ``f5a08bd9965e3f3c``
     - ``ac7eeaa04571e5ad``

Stage times at 8 threads, with releases 1.1 and 2.0 built side by side (s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Release 2.0
   * - Synthesis, floorplan, placement
     - 86, 14, 629
     - 91, 14, 666
   * - Clock trees, global route
     - 283, 506
     - 279, 503
   * - Detailed route
     - 4,190
     - 4,340
   * - Extraction and timing ECO
     - 38, 157
     - 40, 130
   * - Leakage recovery, finish
     - 2,040, 69
     - 4,465, 66
   * - Views
     - 506
     - 495

The release 1.2 ECO took 268 s after its synthesis of 108 s (edit 20, routing 163, wiring steps 1, finish 83), and its
views 523 s.

Release 2.0
===========

Sign-off's worst slacks on release 2.0, at 800 ps with 5% OCV, extracted wires and propagated clocks (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +5.0 (distance unit 5, ``extent[16]`` to ``product_sum[46]``)
     - +137.3 (``node_tready``)
     - +25.2
     - +5.4 (``scan_in[0]``, a port)
   * - shift
     - +569.3
     - +690.6
     - +25.2
     - +5.4 (``scan_in[0]``)

The project's timing check read internal hold of +25.2 ps at SS and +10.7 ps at FF in both modes, over 14,026 hold
endpoints in each. Static drop was 1.05% (7.34 mV) on VDD and 0.77% (5.37 mV) on VSS, power on the workload 75.89 mW
at TT, and ``frozen`` kept ports, pins, pin order and outline against release 1.1's final database of this run.
``equiv`` proved every output, register and macro input of the final netlist equal to the synthesized one, and ``rtl``
passed against release 2.0's RTL, with one of its 20,771 compare points (``u_running_minimum.arrival_nearest``)
resting on 20,000 random cycles rather than a proof. The Vt mix after the recovery is run 019's: 52,143 RVT (84.3%),
7,000 LVT (11.3%) and 2,685 SLVT (4.3%), with 34.27 uW of standard-cell leakage at TT (160.24 uW before the recovery).
Mutants: the control draw's two survivors are run 018's, 95 (``core_reset`` held at 1 in the compactor gate's enable)
and 110 (the final-pass condition of ``status_passes`` inverted), and CI's status field check kills 110.

Release 2.0 against release 1.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 016)
     - Release 2.0 (run 020)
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

The sign-off DRC sampled 65 of the die's 325 windows on each configuration, and ``equiv`` and ``rtl`` compare with
``scan_enable`` at 0, as in run 016. Paths through the SRAMs rest on their typical-only timing view. On release 2.0,
``rtl`` rests one compare point on random simulation. The abstracts of all three releases have not been read by a
top-level router.
