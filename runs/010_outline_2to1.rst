=========================================
010 The 2:1 outline, in one clean build
=========================================

The outline joined the limits as the die's area (at most 31,000 um\ :sup:`2`) and aspect (1.995 to 2.005). Run 009's
die was 1.964:1, because the floorplan sized the core at 2:1 and added the pin margin outside it (design review,
row 19). The floorplan now sizes the die at 2:1 and derives the core inside it (plan, section Outline): die
248.940 x 124.470 um (30,985.6 um\ :sup:`2`, 2.0000:1), core 244.620 x 120.150 um. The keep-out is measured on the
die and spans 87.576 to 111.576 um by 50.235 to 74.235 um.

``make signoff SIGNOFF_ARGS=--record`` ran in one go at 8 threads on a clean clone of commit 501aa6e, with ``build/``
linked to an empty folder. It took 63 minutes. The stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 57 s
     - 0.8 GB
   * - floorplan
     - 12 s
     - 0.6 GB
   * - place
     - 466 s
     - 1.5 GB
   * - cts
     - 177 s
     - 1.6 GB
   * - route
     - 2,051 s
     - 21.9 GB
   * - eco (extraction, repair)
     - 24 s, 66 s
     - 0.3 GB, 1.8 GB
   * - finish
     - 30 s
     - 0.9 GB
   * - sign-off command and own checks
     - 914 s
     - 9.4 GB

Global routing found 931 clock nets and no overflow. Its repair took setup at SS from -20.7 to +5.5 ps on the
estimates, and hold repair with the 15 ps margin added 398 buffers (run 009: 44), because 404 endpoints stood under
it at FF. Detailed routing converged in six passes (8,071, 635, 269, 6, 1, 0 violations) in 27 minutes. Extracted,
setup was +19.4 ps at SS and hold +4.3 ps at FF, and the ECO stage swapped no cell.

Sign-off
========

::

  SIGNOFF FAIL roach_ploc (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
  ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

  FAIL  parasitics   0 of 3 items passed
          fail SS: 386 of 61217 loaded nets have no or partial parasitics (unrouted or open?):
               scan_enable_leaf_164536, scan_enable_leaf_134533, ...
  ERROR gatesim      error final/build: yosys exited with 1: .../layout/final.v:235283: ERROR: Cannot add cell
               `\scan_enable_branch_04900' because a signal with the same name was already created

Every failure has one cause. ``insert_buffer`` numbers a buffer's name and its net's name each on its own, and the
scan enable tree gave both the same base, so 386 of its nets took the names of buffers. In the SPEF's name map a
name is either a net or an instance, so those nets lost their parasitics, and Yosys and Icarus refused the netlist,
which stopped every check that reads it, the scan shift and the reset simulations among them. Run 009's netlist
drew other numbers and had no clash. The tree's buffers now take a ``_buffer_`` infix, and the finish stage stops
when a net shares an instance's name. On this layout that check stops with the same 386 nets.

The checks that ran passed: ``slack`` (36 of 36), ``clocks``, ``sdc``, ``electrical``, ``routing``, ``drc``,
``lvs``, ``placement``, ``grid``, ``bench``, ``coverage``, ``mutants`` and ``goals``, with ``die_area_um2`` 30,986
and ``die_aspect_ratio`` 2.0. The floorplan check passed every item on the final layout, the outline among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Die
     - 246.618 x 125.550 um, 1.964:1
     - 248.940 x 124.470 um, 2.000:1
   * - Setup slack at SS, func / shift
     - +25.6 / +661.5 ps
     - +19.2 / +651.0 ps
   * - Hold slack at SS / FF, func
     - +14.7 / +3.5 ps
     - +11.8 / +4.3 ps
   * - Placed cells, area
     - 60,442, 7,615.7 um\ :sup:`2`
     - 60,407, 7,619.2 um\ :sup:`2`
   * - Utilization with the SRAMs
     - 55.0%
     - 55.0%
   * - Wire length, vias
     - 287,667 um, 514,143
     - 272,948 um, 509,261
   * - Clock latency, skew, port skew, slew (SS; slew at TT)
     - 290, 63.2, 31.7, 30.9 ps
     - 288, 65.1, 20.0, 42.0 ps

The flow's extraction and the sign-off command's agreed again: setup +19.4 against +19.2 ps at SS, hold +4.3
against +4.3 ps at FF. Power, static drop and the other figures of the failed checks were not measured on this
layout.

Leakage recovery on this layout
===============================

The new recovery stage ran on this run's ECO database, outside the make flow at 4 threads, in 16 minutes. It moved
SLVT from 9,068 to 813 cells and the standard cells' TT leakage from 88.3 to 16.3 uW, with setup at +5.0 ps at SS on
the flow's extraction and hold unchanged. The whole clock tree on RVT left the port registers within 34.3 ps of the
mean (limit 40.5 ps with the guard), but took setup to -54.8 ps and added 7 hold misses with the scan paths, so the
tree stayed on LVT. The release run repeats the stage inside the flow.

.. image:: images/010_route.png
   :width: 600
