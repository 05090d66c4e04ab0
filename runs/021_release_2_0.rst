=====================
021 Release run 2.0
=====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder on a clean clone of commit 59470d7,
in one go, in 13,977 s (3 h 53 min). It built releases 1.1 and 2.0 side by side to GDS and their views, then the
release 1.2 ECO on release 1.1's final database and its views, and ran the sign-off command and the project's checks
on all three configurations (``scripts/release.sh``). Every step passed::

  PASS build_1_1 (6956 s into the run)
  PASS build_1_2 (7789 s into the run)
  PASS signoff_1_2 (11207 s into the run)
  PASS signoff_1_1 (11207 s into the run)
  PASS build_2_0 (11207 s into the run)
  PASS signoff_2_0 (13977 s into the run)

  SIGNOFF PASS roach_ploc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  11 passed, 0 failed
  SIGNOFF PASS roach_ploc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  15 passed, 0 failed
  SIGNOFF PASS roach_ploc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  13 passed, 0 failed

This is release 2.0's release run. Commit 59470d7 holds release 2.0's RTL as frozen at f31fe81, the comparison of
release 2.0's abstract by pins and outline from commit bf50e49 and the interface specification's corrected edge
cases; the commits after it change documents and run records only.

``lock`` passed on every configuration against the specification's locked limits and testbench. ``record`` wrote each
configuration's figures to ``runs/signoff.csv``, which came out byte for byte as committed: releases 1.1 and 1.2 gave
run 016's figures, and release 2.0 gave run 019's and run 020's. CI (``.ci/run`` with an empty HOME) ran beside the
first hour of the run.

.. image:: images/021_route.png
   :width: 600

Release 2.0's routed layout from this run (the route stage's picture, scaled down). It is run 019's layout, since the
final database has run 020's checksum.

Release 2.0's abstract
======================

The abstract comparison with release 1.2's holds pins, header and end and lets obstructions only grow. It passed, and
its three broken copies each failed as they must::

  M6 covered in addition at 248.798 18.176 248.819 18.208 um
  The abstracts match: 297 pins and the outline, pin order aside; 1 pieces covered in addition, none uncovered
  PASS pin_moved: FAIL lef-compare: pin core_clk differs
  PASS outline_wider: FAIL lef-compare: the macro's header or end differ (outline, class, origin or site)
  PASS cover_removed: FAIL lef-compare: M1 covered in build/roach_ploc_eco/views/roach_ploc.lef and open in
    build/roach_ploc_1g25/faults/abstract/cover_removed.lef at 0.000 0.000 248.940 50.235 um

Release 1.2's own comparison with release 1.1's, which requires equal obstructions, passed as before (``The abstracts
match: 297 pins and the obstructions, pin order aside``).

Rebuilt databases
=================

Every database that run 020 recorded came out with the same SHA-256 (first 16 hex digits):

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
     - 100, 18, 698
     - 110, 18, 706
   * - Clock trees, global route
     - 293, 416
     - 284, 399
   * - Detailed route
     - 3,612
     - 3,674
   * - Extraction and timing ECO
     - 24, 76
     - 26, 85
   * - Leakage recovery, finish
     - 1,186, 58
     - 2,974, 52
   * - Views (extraction, abstract, SDC and four Liberty models)
     - 392
     - 388

The release 1.2 ECO took 292 s after its synthesis of 89 s (edit 17, routing 167, splice 2, finish 105), and its views
443 s. The sign-off scripts of releases 1.1 and 1.2 ran side by side for 3,418 s, and release 2.0's alone for 2,770 s.

Figures
=======

Release 2.0's figures are run 020's, which are run 019's (record ``020_release_2_0.rst``, sections Release 2.0 and
Release 2.0 against release 1.2): setup +5.0 ps at SS and +137.3 ps at FF in ``func``, +569.3 and +690.6 ps in
``shift``; hold +25.2 ps at SS and +5.4 ps at FF (``scan_in[0]``, a port); internal hold +25.2 and +10.7 ps; 57,482
cells after synthesis, 6,544 flops, 7,937.5 um2, 56.1% with the SRAMs; 75.9 mW on the workload at TT; static drop
1.05% and 0.77%; 2,685 SLVT (4.3%), 7,000 LVT (11.3%), 52,143 RVT (84.3%); 34.3 uW of standard-cell leakage at TT
and 808.3 uW for the block; ``workload_build_ns`` 8,811 and ``pass_bound_excess_cycles`` -24. The sign-off command
read them again in this run, and ``record`` found them equal to ``runs/signoff.csv``.

What was not run
================

The sign-off DRC sampled part of the die on each configuration, and ``equiv`` and ``rtl`` compare with
``scan_enable`` at 0, as in run 020. Paths through the SRAMs rest on their typical-only timing view. On release 2.0,
``rtl`` rests one of 20,771 compare points (``u_running_minimum.arrival_nearest``) on 20,000 random cycles rather
than a proof. The abstracts of all three releases have not been read by a top-level router.
