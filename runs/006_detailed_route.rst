=============================================
006 Detailed routing, lost at the stage's end
=============================================

The route stage of run 005 went on into detailed routing of the frozen design with ``detailed_route`` at 8 threads.
The router converged to a clean layout in its fourth optimization pass::

  [INFO DRT-0199]   Number of violations = 9054.
  [INFO DRT-0199]   Number of violations = 728.
  [INFO DRT-0199]   Number of violations = 347.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 06:47:52, elapsed time = 00:59:28, memory = 19781.75 (MB), peak = 21671.74 (MB)

The stage then failed on its last lines, and make deleted the routed database as it deletes any target whose
recipe fails::

  Detailed route took 3932 s
  [ERROR STA-0341] incomplete command at end of file.
  make: *** Deleting file 'build/roach_ploc/route.odb'

Tcl parses a sourced script one command at a time, so a script whose tail was being edited while the stage ran
failed only after an hour of routing. Every flow and check script now parses as a complete Tcl script (checked
with ``info complete``), and the route stage must be run again. The clean result also tells you what to expect:
no router violations after four passes, about an hour at 8 threads and a peak of 22 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Router violations after the last pass
     - 0
   * - Detailed routing time at 8 threads
     - 59 min 28 s
   * - Peak memory
     - 21.7 GB
   * - Routed database
     - lost, stage to be rerun
   * - Timing on the routed wires
     - not run

Hold margin trial
=================

Two complete trial runs of the clock-tree, route and finish stages on an earlier radius-4 placement (not the frozen
design) compared a hold margin of 10 ps with 20 ps at both repair steps. Both routed with 0 violations and left the
same five hold misses at FF on their own extraction (worst -9.4 ps, total -23.2 ps). These are paths whose clocks part
at the root (the leaf-port registers fed from ``leaf_tlast`` and ``leaf_tvalid``, and two ``u_list_b_high`` write-data
pins). The 20 ps margin took the hold buffers from 328 to 813 without reaching them, so the flow keeps 10 ps. A
hold repair on the extracted wires of the routed design is planned instead, as an ECO stage.
