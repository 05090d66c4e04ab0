=============
Design review
=============

Each row is a fault in the plan, with the concrete case that shows it. Rows 1 to 12 come from the review of the plan
against the requirements before design work began, and rows 13 to 16 from a second reading of it. Rows 17 and 18 are
faults in the plan that showed while the RTL was written and first synthesized, and row 19 one that showed when the
outline joined the limits. Rows 20 to 26 come from reading release 1.0 as the GPU top's integrator would, rows
27 to 30 from reading the plan of the release 1.2 ECO against the interface specification and the RTL, and rows 31
to 33 from reading the plan of the 1.25 GHz grade against the released RTL, testbench, constraints and flow, and row
34 from reading the plan of release 2.0's RTL against the pass bound and the window. Row 35 is a fault in the views
stage that release 2.0's routed layout showed. The design
plan and the interface specification carry every fix, and the last two columns name the run or check that covers it
and what has been run.

The bench runs are named by their plusargs. All eleven pass on the RTL at R = 5, and the twelve of the release 1.2
bench pass on the patched RTL. The SRAM model test passes. The
four-state reset simulation passes on the RTL and on the final netlist, and fails on a copy with one reset removed.
The scan shift simulation passes on all ten chains of the placed and the final netlist. The floorplan check passes
on the placed designs of runs 002 and 003 and on the routed designs of runs 009 to 013, and fails on each of its
fault cases. Sign-off runs 011 (release 1.0) and 013 (release 1.1) on the routed design cover the timing, crossings
and goal rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 23 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At power-on the drain, loader and window clock gates are closed, so their synchronous-reset flops see no edge
       during reset. ``node_tvalid`` or ``leaf_tready`` can come up at 1 (X in Icarus), and a ring reset without a
       shift or capture clears neither the ring register nor ``start``.
     - high
     - Every clock gate's enable includes its domain's synchronized reset. The loader's, drain's and ring's valid,
       handshake and port flops stay on the free-running clock.
     - Four-state reset simulation (no control output unknown after reset), and ``+test=ring_reset`` with a ring
       reset alone while idle (ring outputs low, ``start`` cleared)
     - Passes.
   * - 2
     - Back-to-back 2-leaf builds flip a status toggle twice within 4.4 ns, so the ring side at 10 ns misses the
       second flip and shows drain for good. A copy taken while the core updates the build count reads 0x0FF to
       0x100 as 0x1FF.
     - high
     - Status crosses by a four-phase request and acknowledge that the ring side starts. The held word is loaded on
       the request and stays stable until the next one.
     - ``+test=back_to_back`` (300 back-to-back 2-leaf builds with the count read while they run, then ``start``
       cleared, reading idle and the exact count), and the crossings check with the held word listed as qualified
     - Bench run passes. Crossings check passes on the final netlist (runs 008, 009 and 011).
   * - 3
     - A core reset mid-pass leaves the core's status toggle at 0, so the ring side never learns of the reset. A ring
       reset after an odd number of ``clear_errors`` toggles clears the core's errors by itself.
     - high
     - The sticky errors live on the ring side, so ``clear_errors`` never crosses. Events wait in the core until a
       status word takes them, and every core-reset event sets the ``core_reset`` bit (row 14).
     - ``+test=core_reset`` (a reset mid-pass, then a ring read shows ``core_reset``), and ``+test=ring_reset`` (a
       ring reset mid-build, then the status refreshes and the cleared error stays cleared)
     - Passes.
   * - 4
     - A 300-leaf build is reset after leaf 99. The sort unit, not being reset, sends leaves 100 to 299 with TLAST,
       and the block emits a complete-looking tree of 200 leaves.
     - high
     - The core reset is the cluster's core-domain reset and also resets the sort unit and the BVH writer, so both
       streams restart at a build boundary. A beat accepted on the reset edge belongs to the abandoned build.
     - ``+test=core_reset`` (a reset alone mid-load, mid-pass and mid-drain, and a leaf offered from inside the
       reset, so in the first cycle after it ends)
     - Passes.
   * - 5
     - ``core_rst_n`` falls 100 ps before an edge. An asynchronously asserted reset reaches the loader at that edge
       and ``leaf_tready`` only at the next, so a beat is accepted into a loader that is already in reset.
     - medium
     - Each reset enters its domain through two plain flops on both edges, so every flop enters and leaves reset on
       the same timed edge.
     - Sign-off timing of the reset nets as synchronous paths, and ``+test=core_reset`` checking that no beat is
       accepted after the reset edge
     - Bench run passes. Sign-off timing passes in both modes at SS and FF, and the reset nets are bounded
       (``constrained``, runs 008, 009 and 011).
   * - 6
     - The first regions did not fit. Islands of 48.44 um sat in 48 um slots, a 1.1 um sliver of rows was left
       between list B and the node island, and 15 um channels left 11 um rows after the macro halos, which get no
       taps.
     - high
     - Channels of 18 um and islands of 51.44 um, the list B and node islands abutted on their pinless sides, and
       the regions written as formulas of the core width.
     - Floorplan check in CI, and ``signoff run --early`` with its tap rule on the placed database
     - Floorplan check passes on runs 002 and 003. The early tap rule passed on run 002.
   * - 7
     - The outline used the SRAMs' Liberty area (8,256 um\ :sup:`2`) instead of their footprints
       (8,427 um\ :sup:`2`) and came out at 53.6%. The radius rule selects R = 5, while the floorplan and the
       latency table were drawn for R = 4 only.
     - medium
     - The footprints are used, the outline is derived at RTL freeze from the scan-inserted netlist, and the latency
       is given for R = 3, 4 and 5. The radius was set to 5 from the first synthesis.
     - Synthesis run 001 (the counts at R = 3, 4 and 5 and the radius chosen), the outline at RTL freeze, and the
       utilization in the floorplan check
     - Synthesis run 001 done. Outline fixed at RTL freeze (run 003). Floorplan check passes.
   * - 8
     - A 2-leaf build right after a 512-leaf build waits about 510 cycles behind the older drain, and its passes
       would write ``u_node_low`` while the drain reads it. The per-build bound of 31 cycles (R = 4) fails.
     - medium
     - Passes start only after the previous drain has issued its last read, and build time counts from the later
       of the TLAST beat and the previous build's last node beat.
     - ``+test=workload`` with a 2-leaf build after a 512-leaf build, which checks the bound itself, and the
       sign-off goal ``pass_bound_excess_cycles``
     - Bench run passes. The goal passes at -139 cycles (runs 008, 009 and 011).
   * - 9
     - The drain's read loop is four beats deep. With a two-entry skid buffer, ``node_tready`` low for three cycles
       loses record 7 while records 5 and 6 fill the output register and the skid.
     - high
     - Four records of storage, counting the output register, and a read issued only while the records read and
       not yet delivered are fewer than four.
     - ``+test=random +seed=1`` and ``+test=random +seed=2`` (stalls of 1 to 4 and of 5 to 40 cycles mid-drain,
       every record checked once and in order)
     - Passes.
   * - 10
     - The arriving cluster's minimum over its R predecessors, up to three 34-bit compare-selects at R = 5, was put
       into the single slot-update cycle.
     - medium
     - A stage of its own, with the predecessor candidates delayed to match. With the list select's own register,
       L = 2R + 12.
     - Sign-off setup timing at SS, and every bench run failing a build over its pass bound
     - Bench runs pass. Sign-off setup slack at SS is +5.0 ps on the routed design after the leakage recovery (run 011).
   * - 11
     - The SRAM inputs need 55 ps of hold at FF against about 36 ps of flop clock-to-output, which costs about 1,500
       hold buffers in the channels.
     - medium
     - The clock tree places the SRAM clock pins about 30 ps ahead of the bank registers.
     - Sign-off hold timing at FF, and the hold-buffer count in the clock-tree run record
     - Clock-tree run 004: the SRAM clocks lead their channel registers by 16 to 40 ps at SS, and 1,767 hold
       buffers were inserted in all. Sign-off run 008 found two node bank write-data inputs 0.8 ps short at FF. With
       the clock nets routed as clocks and a 15 ps hold margin at global route, sign-off hold at FF is +3.5 ps
       (run 009). On the 2:1 outline every hold path at FF keeps at least +4.3 ps (run 011). These paths rest on the
       typical-only SRAM view and are estimates.
   * - 12
     - The kit's behavioural SRAM model ORs each write into the old word, so a bank written twice holds corrupt data
       in the project's own simulations.
     - low
     - The project's own simulations use an SRAM model whose writes replace the word.
     - The SRAM model test with a word written twice, every bench run using that model, and the four-state and
       scan shift simulations running with it
     - Passes.
   * - 13
     - What a short or long build does to the streams is undefined. A 513-leaf build arrives with TLAST, and a
       1-leaf build has no record, so no beat can carry ``node_tlast``.
     - high
     - A build of 1 or more than 512 leaves is consumed through its TLAST beat, runs no pass, sends no node beat and
       sets its error. The next beat starts a new build.
     - ``+test=errors`` (builds of 1, 513 and 1,030 leaves among good builds)
     - Passes.
   * - 14
     - The abandoned-build flag was decided from a stale status copy and could be wrong both ways. A 2-leaf build
       loaded and reset between two status handshakes, about 60 ns apart, never shows as in progress, and a reset
       just after a build completed, before the copy caught up, marks that build abandoned.
     - medium
     - A sticky ``core_reset`` bit set by every core-reset event. Any build not fully delivered before the reset is
       lost.
     - ``+test=core_reset`` (``core_reset`` read after each reset)
     - Passes.
   * - 15
     - A core reset during the status handshake could corrupt the word being copied or lose the reset event.
     - medium
     - The held word is left out of the core reset. After a core reset the acknowledge is held low and nothing is
       loaded for 48 core cycles.
     - ``+test=core_reset`` (34 core resets swept across a status handshake, with the whole status word read after
       each), and the crossings check
     - Bench run passes. Crossings check passes on the final netlist (runs 008, 009 and 011).
   * - 16
     - ``clear_errors`` could erase an error that was never read, one arriving between capture and update, and
       whether it acted once or as a level was open.
     - medium
     - ``clear_errors`` acts once, on an update, and clears only the error bits that the last capture loaded as 1.
       An event in the same cycle wins.
     - ``+test=errors`` (a long-build error arriving between the capture and the update survives the clear, and a
       short-build event meets a clearing update on every phase of the status copy period and survives where they
       meet)
     - Passes.
   * - 17
     - The drain counted a record as held until the edge that delivers it. Its four records then limit the
       four-cycle read loop to four records in five cycles, so a 512-leaf build drains in about 640 cycles instead
       of 511.
     - medium
     - A record delivered in the same cycle counts as gone, so a read can be issued with four records held when one
       of them leaves.
     - Every bench run without ``node_tready`` stalls, which checks that each record after a build's first follows
       its predecessor in the next cycle
     - Passes.
   * - 18
     - ``node_tready`` arrives 445 ps into the cycle and fed the build counter and the drain's read index through
       their increments, failing setup by 62 ps at SS without wires.
     - medium
     - The drain computes its read decision for both values of ``node_tready``, which only selects between them,
       and the root beat is flagged a cycle later for the build counter.
     - Synthesis run 001 (worst setup slack +5.3 ps without wires), and sign-off setup timing at SS
     - Synthesis run 001 done. Sign-off setup timing at SS passes on the routed design (runs 009 and 011).
   * - 19
     - The plan sized the core at 2:1 and added the 2.16 um pin margin outside it. The die, which is the block's
       boundary at the top and the SIZE of its abstract LEF, came out 246.618 x 125.550 um, 1.964:1, and stood
       1.1 um proud of a 2:1 slot of the same area at the north and south.
     - medium
     - The floorplan sizes the die at 2:1 and derives the core inside it with the margin: die 248.940 x
       124.470 um, core 244.620 x 120.150 um. The keep-out is measured on the die.
     - Floorplan check (die aspect and area against the limits, with a stretched-die fault case), the sign-off
       goals ``die_area_um2`` and ``die_aspect_ratio``, and the views check (LEF SIZE)
     - Floorplan check passes on the final layout of run 011 and fails on the stretched die. The sign-off goals pass
       at 30,986 um\ :sup:`2` and 2.0 (runs 010 and 011), and the views check finds the LEF SIZE equal to the die
       (run 011).
   * - 20
     - The GPU top routes 32 monitor wires from the block's north edge down to M5 inside the keep-out. The block's
       signal wires fill M6 and M7 over and around the square and its supply fills M8 and M9, so the free M6 and M7
       tracks over the square lead nowhere and the wires find no path.
     - high
     - The floorplan blocks a corridor on M7 from the north edge down into the keep-out, 40 tracks at twice the M7
       pitch between two M7 strap pairs, and a landing of 12 M6 tracks at the keep-out's north edge (plan, section
       Floorplan). The abstract LEF leaves both open.
     - Floorplan check ``monitor-corridor`` with the fault cases ``wire_in_corridor`` and ``wire_in_landing``; views
       checks ``openings``, ``layout-openings`` and ``lef-openings`` with the fault case ``corridor_covered``
     - The floorplan check passes on the final layout of run 013 (corridor x 94.660 to 99.780 um from the north
       edge to y 73.467 um, landing 0.768 um tall) and fails on both wire faults. The views check passes on run 013
       and fails on the covered corridor. Global routing in run 012 took 1.0% of the M7 capacity with no overflow.
       No top-level route has used the corridor.
   * - 21
     - The abstract LEF of release 1.0 is 71 MB with 1.6 million obstruction shapes, because the free tracks over
       the keep-out had to show. The top reads it twelve times over.
     - medium
     - The views stage writes each layer as a few covers over the die, with the keep-out, corridor and landing open
       and an access area around every pin. Pins are written as before.
     - Views checks ``lef-file-size`` (under 1 MB), ``lef-cover`` (every layout shape outside the openings lies under
       a cover or its pin) and ``lef-pin-access``, with the fault cases ``large_lef``, ``cover_gap`` and
       ``pin_covered``
     - The abstract of run 013 is 70,429 bytes with 604 obstruction shapes, and the views check passes on it and
       fails on each of its ten fault cases. It has not been read by a top-level router.
   * - 22
     - The Liberty models hold the ``func`` mode only, so the top's scan timing (ten chains at 100 MHz) has no model.
     - medium
     - Shift-mode models at SS and FF, each written in a session of its own from the shift constraints without
       driving cells and with the scan flops' SE pins held at 1.
     - Views checks of the shift models (every port a pin, FF faster than SS, an arc on every port that the shift
       constraints time) with the fault case ``shift_model_arc``
     - Both shift models of run 013 pass the views check (270 constrained ports each with an arc, 22 unused leaf
       bits exempt), and the check fails on the removed arc.
   * - 23
     - The flow's shift-mode timing found no path to the sign-off command's worst hold endpoints. OpenSTA passes no
       rising edge through an ``ICG`` whose SE is held at 1, so with ``scan_enable`` held at the port every register
       behind a clock gate went untimed: 2,659 hold endpoints at FF on run 011's layout against the sign-off
       command's 13,108. The port budgets' reference register was chosen among the ungated registers only.
     - high
     - Every flow session that times the shift mode lifts the port's case and holds the scan flops' SE pins at 1
       (plan, section Modes). The shift constraints set the port's case after the port budgets.
     - The project's timing check (every scan flop timed on its active input, hold endpoints counted per mode and
       corner) with the fault cases ``port_case`` and ``short_scan_hop``
     - The timing check on run 013 times 13,158 hold endpoints in each mode and corner, the sign-off command's
       count, with every scan flop timed, and fails on both fault cases (999 shortened hops, 5,414 flops untimed
       with the port held).
   * - 24
     - The block has no spare cells, so a metal-only fix after tape-out has nothing to rewire.
     - medium
     - About 1% of the cells are RVT spares placed by cell density after global placement, with their inputs tied
       and dont_touch, and spare scan flops on ``core_clk`` stitched into the chains (plan, section Spare cells).
     - Sign-off ``equiv``, ``rtl`` and ``netlist``, the scan shift simulation through every chain, and the Vt report,
       which counts the spares apart
     - Run 013 places 600 spares and 107 tie cells, the 50 spare flops on the chains. Sign-off ``equiv``, ``rtl``,
       ``structure`` and ``gatesim`` pass, the scan shift simulation passes through all ten chains, and the Vt
       report counts the 707 cells apart, all RVT. No metal-only ECO has used a spare.
   * - 25
     - The notes ask the tester to let ``scan_enable`` settle for one 10 ns cycle, but no run gives the scan enable
       tree's delay or slew.
     - low
     - The scan enable check times the tree on the final layout at SS against a delay bound from the shift cycle and
       the kit's slew limit (plan, section Scan).
     - Scan enable check with the fault case of a ``BUFx2`` root buffer
     - Run 013 gives 395.3 ps from the pin to the last SE pin (bound 4,971 ps) and 224.0 ps of slew (bound 320 ps)
       at SS, and the check fails on the weak root buffer (345.5 ps). The delay bound has no fault case of its own.
   * - 26
     - Hold at FF is +4.3 ps inside the block in release 1.0, while flat top timing reads hold inside a block 4 to
       6 ps worse than the block alone. Run 009 showed paths losing up to 10.8 ps between the route stage's estimates
       and extraction, and the later stages only swap threshold voltages.
     - medium
     - Hold between the block's own registers and SRAMs keeps 6 ps at SS and FF in both modes. The global route
       repairs hold to 18 ps, from the 11.6 ps measured loss to extraction, and the ECO and recovery keep 6.5 ps
       (plan, section Hold margin for the top).
     - The project's timing check on the final layout, and ``make hold-loss``
     - Run 013: internal hold +34.8 ps at SS and +7.8 ps at FF in both modes, from the sign-off command and the
       timing check alike. Ports +8.5 ps at SS and +6.4 ps at FF. The global route added 767 hold cells against 398
       in run 011.
   * - 27
     - A ring access takes 83 ``ring_clk`` cycles, so a bench that checks ordinary ring captures meets the cycle after
       the last pass about once in four runs, and never meets the cycle after the root beat reading idle, since in
       back-to-back builds the next build's passes already run then. A patch without the ``root_delivered`` term
       would pass such a bench.
     - high
     - The patched testbench checks the RTL's next status word in every core cycle, and adds a run of 70 isolated
       2-leaf builds whose first leaf moves one core cycle later on each build, with ring captures at fixed offsets
       after the last pass and after the root beat, checked at the ports (plan, section Verification).
     - ``scripts/eco_bench.sh``: the patched bench and the per-cycle check on the patched RTL, on release 1.1's RTL
       and on two mutants that each drop one new term; the ``status_sweep`` run in sign-off's bench and gate
       simulation of the ECO configuration
     - Run 016: both checks pass on the patched RTL and fail on release 1.1's RTL in each window, the mutant
       without ``build_finished`` only after the last pass and the one without ``root_delivered`` only after the
       root beat. ``gatesim`` passes the patched bench on the ECO netlist.
   * - 28
     - After a ring reset alone the first capture reads every status field as 0, so idle with ``builds`` 0 while
       builds were delivered, and a check on every capture fails on the patched RTL.
     - medium
     - A capture within 12 ``ring_clk`` cycles after a ring reset ends is not held to the count, and the interface
       specification states it (sections Register map and Ring reset alone).
     - The ``ring_reset`` run of the patched bench, on the patched RTL and the ECO netlist
     - Run 016: the run passes on the patched RTL in sign-off's ``bench`` and on the ECO netlist in ``gatesim``.
       With the rule switched off it fails on the patched RTL with ``first capture after ring reset reads idle
       with builds 0, expected 4``.
   * - 29
     - Every spare gate, tie cell and tie net is dont_touch in release 1.1's database, and OpenROAD stops on the
       first connect or disconnect of one (ODB-0369 to ODB-0373).
     - medium
     - The ECO script clears dont_touch on the chosen spares and the tie nets that they leave, edits, and sets it
       again on the tie nets; the finish stage sets it on every spare and tie cell still unused (plan, section
       Release 1.2 ECO).
     - The ECO script's log; sign-off ``frozen`` and ``equiv`` on the ECO layout
     - Run 016: three spares and three tie nets released and edited, 654 spare and tie cells and 107 tie nets held
       again; ``frozen`` and ``equiv`` pass.
   * - 30
     - Rerouting a net removes all its wiring, and nets that cross the die may have M6 or M7 wire in release 1.1, so
       holding M6 and M7 fails ``frozen`` even when the new wires stay low, and every path that such a net feeds
       changes.
     - medium
     - Held layers come from the layers that release 1.1's database shows on every touched net; the finish stage
       fails if the configuration holds one of them or leaves another out. The slack of every path through a
       rerouted net is read before and after. The mapping is the drain term, which reroutes 9 nets on M1 to M4,
       after the load enable mapping missed setup (run 014).
     - Sign-off ``frozen`` with its layer items on the ECO layout; the before-and-after slack table
       (``make eco-paths``)
     - Run 016: the nine nets had and have wire on M1 to M4 and V1 to V3 only; V4 to M9 are held and unchanged,
       and the worst rerouted path keeps +83.7 ps of setup at SS.
   * - 31
     - At 800 ps a status handshake is exactly 75 core cycles, so the status sweep finds no slot that steps less
       than a cycle per build, and the run stops with ``status sweep build 1 started 2454 cycles late``. Locked as
       it stood, the testbench could never pass at the new level.
     - high
     - The testbench derives the slot in whole picoseconds, taking one cycle above a whole-number span, which steps
       one cycle per build and keeps the 3,983-cycle slot at 889 ps. It checks that the step is over 0 and at most
       one cycle before the first edge (plan, section Verification).
     - ``scripts/bench_periods.sh``: the release 1.2 bench at 889 ps and 800 ps with the printed slot and builds
       compared, and a copy with the old slot rule, which must stop at 0 ns
     - Run 017: 3,983 cycles and 70 builds at 889 ps, 3,001 and 77 at 800 ps; ``status_sweep`` passes at both
       periods on release 1.2's RTL and fails in its own windows on release 1.1's RTL and both mutants; the old
       rule stops every run with ``status sweep rule: a slot of 0 cycles steps 0 ps per build``.
   * - 32
     - The idle rule models the core's hold-off as 48 cycles while 800 ps needs at least 50, and the handshake
       reset sweep covers 68 cycles of the 75-cycle handshake. No run reached the hold-off either: in a simulation
       without delays a word loaded early is only a newer word, so a 48-cycle core passed every run at 800 ps.
     - medium
     - The interface specification gives the hold-off as at least 42.6 ns (48 cycles at 889 ps, 54 at 800 ps, each
       at any slower clock). The bench takes it as the fewest cycles that last 42.6 ns and the reset trial count
       from the period, and the ``core_reset`` run ends with hold-off trials that raise an event as the hold-off
       ends and capture the first word loaded after it.
     - The ``core_reset`` run at both periods in ``scripts/bench_periods.sh``, on the RTL holding off 48 cycles and on
       a copy holding off 54, and copies of the bench with a fixed hold-off and fixed trials
     - Run 017: 34 trials at 889 ps and 38 at 800 ps; at 800 ps release 1.2's RTL fails all 13 hold-off trials and
       nothing else, a 54-cycle copy passes all twelve runs, and both fixed copies stop at 0 ns. A 53-cycle copy,
       run once outside the script, failed all 13 trials. Listed in ``signoff/pending`` for ``roach_ploc_1g25`` until release 2.0's RTL.
   * - 33
     - The core period is written as 889 in the synthesis target, the recovery's port window, six ``set_max_delay``
       bounds and the reset simulation, so a trial reads paths from a netlist mapped for the old clock, and
       editing them in place breaks the rebuild of release 1.1.
     - medium
     - Each level gives the period once, in its design description, and the synthesis target, the constraints of
       both modes, the recovery and the reset simulation take it from there (plan, section Levels and the core
       period).
     - Release 1.1 rebuilt from the new scheme against commit 40bfec7; ``signoff run --early`` on both levels; the
       trial synthesis at 800 ps
     - Run 017: synthesized netlist, floorplan and placed databases of release 1.1 byte for byte as run 016's;
       ``sdc`` passes with ``max_delays_ns`` 0.889 and 0.8; the 800 ps netlist mapped to a 410 ps target.
   * - 34
     - The plan grew the arriving cluster's delay line and the pair detector's alignment with the fifth distance
       stage. A register in the pair detector's decision makes L = 24: ``small.mem`` build 3 (8 leaves, 6 passes)
       takes 181 cycles against its bound of 177, 10 of the 12 locked runs fail, and the workload's excess is +91
       cycles. A separate stage on the cluster's path after the history misaligns each cluster from its distances,
       and record 0 of the first 2-leaf build is wrong.
     - medium
     - The fifth stage is a register rank in each distance unit, at the merged boxes, with the array's ``STAGES`` at
       5, which moves the cluster, valid and last taps with it. The running minimum, pair detector and compactor are
       unchanged (plan, section Release 2.0 RTL).
     - The locked bench's twelve runs at 800 ps and 889 ps on release 2.0's RTL in ``scripts/bench_periods.sh``, with
       each run's smallest build margin (``scripts/build_margins.py``), and the workload's figures in sign-off
     - Run 018: all twelve runs pass at both periods; the smallest margin is 2 cycles in every run without stalls (a
       2-leaf build takes 31 of its 33), the workload takes 11,014 cycles with an excess of -24, and
       ``workload_build_ns`` is 8,811 at 800 ps.
   * - 35
     - The abstract leaves each pin's access area open, on the plan's assumption that only the pin's own net has metal
       there. Release 2.0's router ended ``node_tdata[17]``'s M6 wire 21 nm inside ``node_tdata[16]``'s access area
       (run 019), so a top routing to ``node_tdata[16]`` from inside that area would not see the block's metal.
     - medium
     - The views stage decodes every wire and special wire of the final database and covers, on its layer, the part
       of any shape that lies in another net's pin access area and outside its own net's access areas. The cover
       keeps at least the layer's minimum spacing from the pin, as the routed layout does (plan, section Release 2.0
       layout).
     - Views checks ``lef-cover`` and ``lef-pin-access`` on release 2.0's final database; the abstracts of releases 1.1
       and 1.2 written again from run 016's final databases
     - On run 019's final database the views stage covers two shapes, the two M6 pieces of the stub, and all 30 items
       of the views check pass; before the change ``lef-cover`` failed on them. Run 016's abstracts of releases 1.1
       and 1.2 come out byte for byte the same (70,429 bytes, 604 covers). In the release run (run
       020) release 2.0's abstract has the one cover, 21 nm further east on M6 (606 cover rectangles against 604),
       the views check passes, and the views stage finds no shape to cover on releases 1.1 and 1.2. The abstract
       comparison with release 1.2's, which then required equal obstructions, failed on the cover; it now holds pins
       and outline and lets obstructions only grow, passes on run 020's abstracts and fails on three broken copies.
       In release run 021 it passed, with its three broken copies failing.
