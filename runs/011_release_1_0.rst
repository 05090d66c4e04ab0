==============================================
011 Release 1.0: leakage recovery and views
==============================================

Release 1.0 is the frozen design (RTL at commit 6f2c093) on the 2:1 outline of run 010, with the scan enable nets
named apart from their buffers, the leakage recovery stage between the ECO and the fill, and the hand-off views.
``make signoff SIGNOFF_ARGS=--record`` ran in one go at 8 threads on a clean clone of commit ecf5117, with
``build/`` linked to an empty folder, and renewed ``runs/signoff.csv``. It took 84 minutes (5,058 s)::

  SIGNOFF PASS roach_ploc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS signoff
  PASS floorplan
  PASS vt_mix
  PASS scan_shift
  PASS reset_simulation
  PASS views
  PASS views_faults
  7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 67 s
     - 0.8 GB
   * - floorplan
     - 13 s
     - 0.6 GB
   * - place
     - 504 s
     - 1.5 GB
   * - cts
     - 212 s
     - 1.6 GB
   * - route
     - 1,969 s
     - 21.9 GB
   * - eco (extraction, repair)
     - 28 s, 75 s
     - 0.3 GB, 1.8 GB
   * - recover (recovery, shift mode timing)
     - 833 s, 43 s
     - 2.1 GB, 1.4 GB
   * - finish
     - 38 s
     - 1.2 GB
   * - views (extraction, LEF, two SDC, two Liberty)
     - 25, 19, 33, 32, 31 and 30 s
     - 1.3 GB at most
   * - sign-off command, own checks and views check
     - 1,064 s
     - 9.4 GB

The placement and clock tree reports are byte for byte those of run 010, and the route and ECO stages gave the same
slack (+19.4 ps setup at SS, +4.3 ps hold at FF). Only the scan enable nets' names differ. The finish stage's check
for nets that share an instance's name passed, and the sign-off ``parasitics`` check passed with every loaded net
annotated.

Leakage recovery
================

The stage started from the ECO database at +19.4 ps setup at SS, and its rounds moved 7,081 cells a step slower in
the first four thresholds (400 to 110 ps) with nothing given back. Below that, each round gave back the cells of the
paths that broke the 5 ps margin::

  Round at 110.0 ps: 4322 cells one Vt slower, 4322 kept, 41 s
  Round at 80.0 ps: 5275 cells one Vt slower, 4706 kept, 64 s
  Round at 45.0 ps: 1955 cells one Vt slower, 1150 kept, 112 s
  Round at 17.0 ps: 2444 cells one Vt slower, 178 kept, 213 s
  Round at 6.5 ps: 3706 cells one Vt slower, 30 kept, 383 s
  Alone: 1308 steps on 4010 remaining data cells, 722 s
  After the last settle: 11802 of 11814 changed cells kept
  Clock tree on RVT: window 34.3 ps (limit 40.5), register clock slew 51.5 ps (limit 60.0), setup -54.8 ps,
    7 new hold failures with scan paths, 0 slew or capacitance violators
  The clock tree goes back to its Vt

Counts and TT leakage of the standard cells by Vt class, from ``scripts/vt_report.tcl`` on the ECO database before
the stage and on the final layout after it (taps and fillers are not counted):

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells before
     - Share
     - Leakage before
     - Cells after
     - Share
     - Leakage after
   * - RVT
     - 46,461
     - 76.9%
     - 4.67 uW
     - 56,363
     - 93.3%
     - 5.59 uW
   * - LVT
     - 4,878
     - 8.1%
     - 6.59 uW
     - 3,231
     - 5.3%
     - 4.58 uW
   * - SLVT
     - 9,068
     - 15.0%
     - 77.01 uW
     - 813
     - 1.3%
     - 6.11 uW
   * - Standard cells
     - 60,407
     -
     - 88.26 uW
     - 60,407
     -
     - 16.29 uW
   * - Six SRAMs (as their Liberty states)
     -
     -
     - 774.0 uW
     -
     -
     - 774.0 uW
   * - Block
     -
     -
     - 862.3 uW
     -
     -
     - 790.3 uW
   * - Twelve blocks
     -
     -
     - 10.35 mW (standard cells 1.06 mW)
     -
     -
     - 9.48 mW (standard cells 0.20 mW)

The standard cells' leakage fell by 82% (72.0 uW a block, 0.86 mW over the twelve blocks). The SRAMs' 774 uW, the
abstract model's figure, is now 98% of the block's leakage. The sign-off power check gave 0.79 mW of leakage with
the SRAMs, against 0.86 mW in run 009.

``reports/recover_stays.rpt`` lists each of the 4,044 cells left on LVT or SLVT with its reason. The 923 clock tree
cells stay because the tree on RVT broke setup and hold. Of the 3,121 data cells, 3,112 were tried alone and lost
the margin with the next Vt, and 9 already stood under it. Every remaining SLVT cell has under 20 ps of setup slack
at SS (776 under 10 ps, 37 from 10 to 20 ps), and one step to LVT costs such a cell 5.6 ps on average. The remaining
LVT cells have under 40 ps (1,767 under 10, 513 from 10 to 20, 28 from 20 to 40), and LVT to RVT costs 11.1 ps on
average. The floor is therefore set by the critical paths of this netlist, not by the synthesis mapping: the
remaining SLVT cells are small gates on them (189 NOR2, 142 NAND2, 126 AOI21, 123 OAI21, 56 INV). What would move it
is more slack on those paths, for example upsizing RVT gates in place of SLVT ones, which changes footprints and
needs the routing to change, or a synthesis that maps the critical cones for RVT. Neither was tried.

The whole clock tree on RVT kept the port registers' window and the clock slew but cost up to 60 ps of setup on
paths between branches, so the tree stays on LVT. Moving part of the tree was not tried.

Sign-off
========

The flow's slack after the recovery and the sign-off command's agree: +5.0 ps setup at SS against +5.009 ps, and
+4.3 ps hold at FF against +4.344 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Release 1.0 (run 011)
   * - Die, aspect, area
     - 246.618 x 125.550 um, 1.964:1, 30,963 um\ :sup:`2`
     - 248.940 x 124.470 um, 2.000:1, 30,986 um\ :sup:`2`
   * - Setup at SS, func / shift
     - +25.6 / +661.5 ps
     - +5.0 / +650.7 ps
   * - Setup at FF, func / shift
     - +190.6 / +780.8 ps
     - +164.0 / +777.3 ps
   * - Hold at SS, func / shift
     - +14.7 / +14.7 ps
     - +24.0 / +24.0 ps
   * - Hold at FF, func / shift
     - +3.5 / +3.5 ps
     - +4.3 / +4.3 ps
   * - Placed cells, area
     - 60,442, 7,615.7 um\ :sup:`2`
     - 60,407, 7,619.2 um\ :sup:`2`
   * - Utilization with the SRAMs
     - 55.0%
     - 55.0%
   * - Wire length, vias
     - 287,667 um, 514,143
     - 272,948 um, 509,261
   * - Clock latency at SS / TT / FF
     - 290 ps at SS
     - 288.4 / 213.3 / 172.0 ps
   * - Clock skew, port registers from the mean, clock slew at TT
     - 63.2, 31.7, 30.9 ps
     - 65.1, 20.0, 42.0 ps
   * - Power on the workload run at TT
     - 71.0 mW (leakage 0.86 mW)
     - 70.6 mW (SRAMs 49.0, internal 31.2, switching 8.6, leakage 0.79 mW)
   * - Static drop
     - 1.10% (7.7 mV)
     - 1.01% (7.0 mV)
   * - Vt counts
     - RVT 46,574, LVT 4,590, SLVT 9,278
     - RVT 56,363, LVT 3,231, SLVT 813
   * - TT leakage of the standard cells
     - 88.9 uW (SLVT 78.0 uW)
     - 16.3 uW (SLVT 6.1 uW)

Setup at SS is now +5.0 ps, the recovery's margin, where run 009 left +25.6 ps unused. The clock tree, and with it
the latency and the port registers' window, is that of run 010.

Views
=====

``make views`` wrote the eight views into ``build/roach_ploc/views/``, and the views check passed on them and failed
on each of its five broken copies (a LEF pin removed, an M3 obstruction in the keep-out, M6 and M7 covering the
keep-out, an SDC that sources a file, an FF model equal to the SS one)::

  PASS lef-size: SIZE 248.94 BY 124.47 um, 2.0000:1, 30985.6 um2; equal to the die and within the limits
  PASS lef-pins: 295 LEF signal pins, each a netlist port of the same direction
  PASS lef-supply: VDD 11 shapes, VSS 12 shapes; USE POWER and GROUND, all on M9
  PASS lef-keepout: keep-out 87.576 50.235 111.576 74.235 um, 1647262 OBS shapes on M1 to M5; none over the keep-out
  PASS lef-keepout-access: 18.432 um free on M6, 19.328 um free on M7; reachable from above
  PASS liberty-corners: clock-to-output FF 455.4 ps (scan_out[7]), SS 884.3 ps (scan_out[7]); setup FF 98.0 ps
    (leaf_tvalid), SS 160.2 ps (leaf_tvalid); FF below SS
  PASS sdc-func: sources nothing, names no installed file, defines core_clk and ring_clk

The abstract LEF keeps every obstruction shape as drawn (71 MB), because the default bloat merges the M6 and M7
wires over the keep-out into one cover and shuts the monitor's way in. The Liberty models cover the func mode only,
and the check's clock-to-output and setup figures are the largest entries of each table, not values at one load.

``.ci/run`` (``make ci``) passed on a clean clone of commit ecf5117 with an empty ``HOME`` in 957 s, 7 steps passed
and none failed, the floorplan check's new stretched-die fault case among them.

What was not covered: the DRC deck ran on 65 of the die's 325 windows, which the sign-off command draws. ``equiv``
and ``rtl`` compare with ``scan_enable`` at 0, and leave the scan outputs to the scan shift simulation. Power leaves
out glitches and takes the SRAMs at their stated figures. Hold at FF (+4.3 ps) and every path through an SRAM rest on
its typical-only view. The recovery stage's own shift-mode timing read more hold slack
(+51.1 ps at SS, +5.8 ps at FF) than the sign-off command (+24.0 and +4.3 ps). The sign-off command's worst hold
endpoints are ``loader_write_word[82]_reg/D`` from ``leaf_tdata[82]`` at SS and ``list_b_write_data[13]_reg/SI`` at
FF in both modes. A probe in the stage's shift session on the final layout found no path to either pin, while the D
input of ``list_b_write_data[13]_reg`` was timed (+49.2 ps at FF). The stage's shift check therefore leaves out hold
checks that the sign-off command makes, and the cause was not found. The recovery only slows data cells, which
lengthens hold paths rather than shortening them apart from drifts of hundredths of a ps, and the sign-off command
timed both modes on the result.

.. image:: images/011_route.png
   :width: 600
