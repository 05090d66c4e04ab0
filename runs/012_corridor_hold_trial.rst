=====================================================
012 Trial: monitor corridor, hold margin, mode timing
=====================================================

This trial laid out the frozen RTL (commit 6f2c093) from the floorplan to the views with the monitor corridor and
landing, the global route stage repairing hold to 18 ps, the ECO and recovery stages keeping 6 ps of hold, the
compact abstract LEF and the shift-mode Liberty models. It ran in a working tree with the flow of commits 0ed44d1
to ea3b6a3, at 8 threads, before the spare cells were added. The synthesized netlist was run 011's, and the sign-off
command was not run on it. The project's own floorplan, timing, scan enable and views checks were run by hand on the
final layout. The ECO and recovery stages kept 6 ps here, which left the worst internal hold at FF exactly at the
target, so release 1.1 keeps 6.5 ps in both.

.. image:: images/012_route.png

The corridor is the dark strip from the north edge down to the keep-out. Placement and the clock tree came out as in
run 011, because the blockages are on M6 and M7 only.

Cost at global route
====================

The corridor took 1.0% of the M7 routing capacity and lengthened the wires by 0.15%, with no overflow. The worst
setup slack at SS before repair fell by 6.5 ps, and the repair brought it back. The window's paths, taken as every
path through one of the 208 nets whose pins lie on both sides of the keep-out, kept +5.2 ps at SS on the repaired
global route against +5.6 ps in run 011 (807 endpoints, no negative slack in either)::

  run 011:  M7 753,424 tracks' capacity, 363,684 um, overflow 0, setup at SS -20.7 ps (TNS -543) before repair
  run 012:  M7 746,215, 364,243 um, overflow 0, setup at SS -27.2 ps (TNS -687) before repair
  Hold repair at a 18.0 ps margin: 831 cells, 611 of them in the 3 SRAM channels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Hold target at global route
     - 15 ps
     - 18 ps
   * - Hold buffers at global route
     - 398
     - 831 (611 in the SRAM channels)
   * - Setup and hold after repair, global-route estimate
     - +5.5 ps SS, +13.3 ps FF
     - +5.1 ps SS, +13.4 ps FF
   * - Detailed route
     - 1,969 s, 0 violations
     - 1,705 s, 0 violations
   * - Extracted, before the ECO
     - +19.4 ps SS setup, +4.3 ps FF hold
     - +9.9 ps SS setup, +4.1 ps FF hold (``leaf_tdata[74]``, a port path)
   * - ECO
     - no cell moved for hold
     - 1 cell moved to a slower Vt for hold, +6.0 ps at FF
   * - Cells after the recovery
     - 60,407
     - 60,839
   * - SLVT, LVT and RVT after the recovery
     - 813, 3,231, 56,363
     - 862, 3,213, 56,764
   * - Standard-cell leakage at TT
     - 16.29 uW
     - 16.66 uW

The hold repair at 18 ps doubled the global route's hold buffers, and three quarters of them went into the SRAM
channels, where the bank registers meet the SRAMs' 55 ps of derated hold. The repair reached 18.0 ps on its own
estimate, but the next global route read 13.4 ps at FF, so the estimate moves as much between the repair and the
routed guides as from the guides to extraction.

Checks on the final layout
==========================

::

  PASS monitor-corridor: corridor on M7 94.660 73.467 99.780 124.470 um (40 tracks of 0.128 um), landing on M6
    and M7 0.768 um tall; free of the block's wires
  PASS func mode: setup at least 5.0 ps, internal hold at least 6.0 ps, port hold at least 0.0 ps, every scan flop
    timed on D at SS and FF
  PASS shift mode: setup at least 5.0 ps, internal hold at least 6.0 ps, port hold at least 0.0 ps, every scan flop
    timed on SI at SS and FF
  PASS scan-enable: delay 400.1 of 4963.6 ps, slew 233.0 of 320 ps
  PASS lef-file-size: 70429 bytes, under 1 MB
  PASS lef-cover: 497 shapes checked; every layout shape outside the openings under an OBS or its own pin
  views check: 30 passed, 0 failed; floorplan check: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Internal hold
     - Port hold
     - Hold endpoints
   * - func, SS
     - +5.0 ps
     - +34.1 ps
     - +24.4 ps
     - 13,108
   * - func, FF
     - +149.6 ps
     - +6.0 ps (``node_write_word[47]_reg/D``)
     - +7.2 ps
     - 13,108
   * - shift, SS
     - +648.9 ps
     - +34.1 ps
     - +24.4 ps
     - 13,108
   * - shift, FF
     - +776.5 ps
     - +6.0 ps
     - +7.2 ps
     - 13,108

The abstract LEF is 70,429 bytes with 604 obstruction shapes, against 71 MB in run 011. The recovery's trial of the
whole clock tree on RVT cost 61.7 ps of setup and 38 hold failures, and the tree went back to LVT.

Not run: the sign-off command, the scan shift and reset simulations, and the fault cases of the new checks, which
release 1.1 runs.
