====
Runs
====

Each row is one run of the flow or of the sign-off command that decided something. WNS, TNS and hold are the worst
setup slack, total negative setup slack and worst hold slack at SS in the ``func`` mode unless the record says
otherwise. Overflow is the global router's, DRC the detailed router's violation count, and area the standard-cell
area without the SRAMs. ``runs/signoff.csv`` holds the main figures of the last run that renewed it, written by ``make signoff
SIGNOFF_ARGS=--record``, and the sign-off command's ``record`` check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - 7a9b165
     - synthesis, R = 4
     - -62
     - n/a
     - +2.5
     - n/a
     - n/a
     - 5,220
   * - `002 <002_first_placement.rst>`_
     - 5cdd82c
     - detailed placement, R = 5
     - -28.4
     - -1,334
     - not run
     - 0 (estimate)
     - n/a
     - 6,965
   * - `003 <003_scan_and_list_select.rst>`_
     - 6f2c093
     - detailed placement with scan chains
     - -22.0
     - -669
     - not run
     - 0 (estimate)
     - n/a
     - 7,138
   * - `004 <004_clock_trees.rst>`_
     - 6f2c093
     - clock trees with repair at SS and FF
     - -24.7
     - -35.3
     - +5.2 (FF)
     - n/a
     - n/a
     - 7,652
   * - `005 <005_global_route.rst>`_
     - 6f2c093
     - global route with repair at SS and FF
     - +4.7
     - 0
     - +10.0 (FF)
     - 0
     - n/a
     - n/a
   * - `006 <006_detailed_route.rst>`_
     - 6f2c093
     - detailed route, database lost at the stage's end
     - not run
     - not run
     - not run
     - 0
     - 0
     - n/a
   * - `007 <007_scan_enable_tree.rst>`_
     - 72b3dbe
     - trial sign-off of an earlier routed layout; scan enable tree
     - +21.9 (trial)
     - 0 (trial)
     - +4.7 (FF, trial)
     - n/a
     - n/a
     - n/a
   * - `008 <008_first_signoff.rst>`_
     - 72b3dbe
     - GDS and full sign-off, 5 checks failed
     - +26.7
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 7,587
   * - `009 <009_clock_routing_and_hold.rst>`_
     - 4a59c32
     - GDS and full sign-off, SIGNOFF PASS
     - +25.6
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 7,616
   * - `010 <010_outline_2to1.rst>`_
     - 501aa6e
     - 2:1 die, clean build and full sign-off, 8 checks failed on shared names
     - +19.2
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,619
   * - `011 <011_release_1_0.rst>`_
     - ecf5117
     - release 1.0: leakage recovery, views, clean build and full sign-off, SIGNOFF PASS
     - +5.0
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,619
   * - `012 <012_corridor_hold_trial.rst>`_
     - 0ed44d1 to ea3b6a3
     - trial in a working tree: monitor corridor, 18 ps hold target, compact views; own checks only, no spares
     - +5.0
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - n/a
   * - `013 <013_release_1_1.rst>`_
     - ee7ba1f
     - release 1.1: corridor, hold margin, spares, shift models, clean build and full sign-off, SIGNOFF PASS
     - +5.0
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 7,741
   * - `014 <014_eco_mapping_trial.rst>`_
     - b05c199
     - release 1.2 trial: ECO on the load enable nets, on run 013's database; setup and three corner spacings missed
     - -33.3
     - -47.1
     - +6.4 (FF)
     - n/a
     - 3
     - 7,741
   * - `015 <015_eco_from_def.rst>`_
     - 5070acf
     - release 1.2 candidate: clean build of both releases, SIGNOFF PASS on both, ECO database read from DEF (views moved, not released)
     - +5.0
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 7,741
   * - `016 <016_release_1_2.rst>`_
     - 40bfec7
     - release 1.2: clean build of release 1.1 and the metal-only ECO, SIGNOFF PASS on both configurations, 11 of 11 and 15 of 15 own checks
     - +5.0
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 7,741
   * - `017 <017_trial_800ps.rst>`_
     - 55c7bdd, 404ccbf
     - release 2.0 trial: release 1.2's RTL synthesized for 800 ps, placed and clock trees built on release 1.1's floorplan; global route repair stopped; bench at 889 and 800 ps
     - -84.0 (800 ps, after the clock trees)
     - -7,563
     - +9.3 (FF)
     - 0
     - n/a
     - 7,712
   * - `018 <018_release_2_0_rtl.rst>`_
     - f31fe81
     - release 2.0 RTL: bench at 889 and 800 ps, two placed trials at 800 ps, RTL frozen, clock trees built
     - +11.6 (800 ps, after the clock trees; -31.0 placed)
     - 0
     - +9.2 (FF)
     - 0 (estimate)
     - n/a
     - 7,881
   * - `019 <019_release_2_0_layout.rst>`_
     - 7d1c205
     - release 2.0 layout at 800 ps: routed, timing ECO, leakage recovery, views; sign-off 29 passed and ``record`` failed until recorded, own checks 10 of 12
     - +5.0 (800 ps, extracted, propagated clocks)
     - 0
     - +5.4 (FF, ``scan_in[0]``)
     - 0
     - 0
     - 7,938
   * - `020 <020_release_2_0.rst>`_
     - a9fd8e7
     - release run: releases 1.1, 1.2 and 2.0 from an empty build folder, ``SIGNOFF PASS`` on all three configurations; own checks 11 of 11, 15 of 15 and 11 of 12, release 2.0's abstract comparison failing on its new cover; release 2.0's figures as in run 019
     - +5.0 (800 ps, extracted, propagated clocks)
     - 0
     - +5.4 (FF, ``scan_in[0]``)
     - 0
     - 0
     - 7,938
   * - `021 <021_release_2_0.rst>`_
     - 59470d7
     - release run: releases 1.1, 1.2 and 2.0 from an empty build folder, ``SIGNOFF PASS`` on all three configurations and every check of the sign-off scripts (11 of 11, 15 of 15, 13 of 13); every database of run 020 with the same checksum
     - +5.0 (800 ps, extracted, propagated clocks)
     - 0
     - +5.4 (FF, ``scan_in[0]``)
     - 0
     - 0
     - 7,938
