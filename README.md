# Roach-PLOC

Roach-PLOC is the locally ordered clustering (PLOC) engine of a GPU's BVH builder. It takes one build of 2 to 512
leaves in Morton order over a 128-bit AXI4-Stream, merges mutual nearest neighbours in a sliding window of radius 5
pass by pass until one cluster remains, and streams the internal node records to the BVH writer over a second
128-bit AXI4-Stream. Start, status and pass counts are reached over a daisy-chained register ring on its own clock.
The block is one flat hard macro on ASAP7 with six `fakeram_256x128` SRAMs, aimed at 889 ps (1.125 GHz) at SS with
5% OCV.

Release 1.2 is the release to take for a GPU that clocks its ray-tracing clusters at 1.125 GHz, and release 2.0, the
same block closed at 800 ps, for one at 1.25 GHz. The release run from commit 59470d7 (run 021) built and signed off
releases 1.1, 1.2 and 2.0 from an empty build folder: `SIGNOFF PASS` on all three configurations, and every check of
the sign-off scripts passed. Nothing stands in `signoff/pending`. The figures below come from run 021 and the runs it
names.

![Routed layout, run 013 (release 1.1)](runs/images/013_route.png)

Release 1.2 is release 1.1's layout with one functional change made as a metal-only ECO: `state` reads drain, not
idle, in the cycle after a build's last pass ends and in the cycle after its root beat is accepted, so a status word
that reads idle has every record delivered and every build counted (`doc/interface.rst`, section State rule by
release). Release 1.1's RTL (frozen at commit 6f2c093), scripts and database stay as they are. The RTL and testbench
changes are patches in `eco/`, and the ECO scripts wire three spare gates (an inverter, a NAND2 and a NOR2) into the
drain term of the state encoding on release 1.1's final database. They reroute nine nets on M1 to M4 and hold every
other net, and every layer from V4 up. `make signoff` ran from an empty build folder on a clean clone of commit
40bfec7, in one go at 8 threads in 110 minutes (6,607 s), built release 1.1, then the ECO and both sets of views, and gave
`SIGNOFF PASS` on both configurations: 28 passed for `roach_ploc` and 29 passed for `roach_ploc_eco` (run 016). Every
project check passed on both layouts. That is 11 of 11 checks of the sign-off script on release 1.1 and 15 of
15 on release 1.2, the status checks of the patched testbench included. Nothing of `roach_ploc` or `roach_ploc_eco`
stands in `signoff/pending`. Run 015, from commit 5070acf, passed as well, but it read the ECO database back from DEF, which left
the shapes alone but moved the flow's extraction and the views (record `runs/015_eco_from_def.rst`). At 1.125 GHz
the GPU top should take release 1.2. How it connects the block, and what changed in the views, is in `doc/integration.rst`.

![Release 1.2 ECO wiring, run 016: the nine rerouted nets (M1 light blue, M2 blue, M3 green, M4 red) over the cells around the status word, the three spares outlined in yellow and the two state bits in cyan](runs/images/016_eco_wires.png)

Release 1.1 is the frozen design laid out again from the floorplan on the same 2:1 outline, with a corridor and
landing that let the GPU top reach the monitor keep-out, 6 ps of hold inside the block for the top's flat timing,
600 spare cells, shift-mode timing that sees every register, a compact abstract LEF, shift-mode Liberty models and a
timed scan enable tree (run 013, commit ee7ba1f).

| Release | Commit | Run | Result | Contents |
|---|---|---|---|---|
| 1.0 | ecf5117 | 011 | SIGNOFF PASS, 7 of 7 checks of the sign-off script | Frozen RTL on the 2:1 outline, leakage recovery, hand-off views |
| 1.1 | ee7ba1f | 013 | SIGNOFF PASS, 11 of 11 checks of the sign-off script | Monitor corridor and landing, 6 ps internal hold, spare cells, shift-mode timing and models, compact abstract, scan enable timing |
| 1.2 | 40bfec7 | 016 | SIGNOFF PASS on release 1.1 and on the ECO, 11 of 11 and 15 of 15 checks of the sign-off scripts | Metal-only ECO: `state` reads drain until a build is delivered and counted |
| 2.0 | 59470d7 | 021 | SIGNOFF PASS on releases 1.1, 1.2 and 2.0 in one release run, 11 of 11, 15 of 15 and 13 of 13 checks of the sign-off scripts | The 1.25 GHz grade: release 1.2's function and pins at 800 ps, RTL frozen at f31fe81 |

Each release builds from its own commit with `make signoff`. From the commits after 40bfec7, `make signoff` builds and
signs off releases 1.1, 1.2 and 2.0 in one release run (`scripts/release.sh`). Run 021 did so from an empty build
folder on a clean clone of commit 59470d7, in one go at 8 threads in 13,977 s (3 h 53 min on this machine, with CI
beside it for the first hour), and gave `SIGNOFF PASS` on all three configurations: 28 passed for `roach_ploc`, 29 for
`roach_ploc_eco` and 29 for `roach_ploc_1g25`. The checks of the sign-off scripts passed 11 of 11 on release 1.1, 15
of 15 on release 1.2 and 13 of 13 on release 2.0, where the abstract comparison holds release 1.2's pins and outline,
lets obstructions only grow, and fails on three broken copies. Releases 1.1 and 1.2 gave run 016's figures and release
2.0 run 019's (`runs/signoff.csv` unchanged by `--record`), release 1.1's synthesized netlist and placed database have
run 017's checksums, and every later database has run 020's. Run 020, from commit a9fd8e7, passed the sign-off command
on all three but failed release 2.0's abstract comparison, which then required equal obstructions, on the views
stage's new cover (record `runs/020_release_2_0.rst`).

Release 2.0, the 1.25 GHz speed grade, was released by run 021 (commit 59470d7). It has release 1.2's function with
the same outline and pins, closed at 800 ps at SS (level `roach_ploc_1g25`, plan sections Release 2.0 speed grade,
Release 2.0 RTL and Release 2.0 layout). Its RTL is frozen at commit f31fe81: the changed modules are in `rtl_1g25/`,
the rest come from `rtl/`, and release 1.1's `rtl/` is unchanged. It holds off 54 cycles after a core reset, folds in
release 1.2's state rule, takes `leaf_tvalid` and `node_tready` only as last selects, and spends the one cycle of
latency that the specification allows on a fifth distance stage (L = 23). The locked testbench passes all twelve runs
at 800 ps and 889 ps, with every build at least 2 cycles inside its bound where no stream stalls (run 018). Laid out
on release 1.1's floorplan (run 019, rebuilt in runs 020 and 021 with the same figures), it meets setup at +5.0 ps and
hold at +5.4 ps at SS and FF in both modes, 10.7 ps of internal hold, SLVT 4.3% and RVT 84.3%. Its abstract has
release 1.2's pins and outline, with one more cover: 21 nm of `node_tdata[17]`'s M6 wire that the router ended inside
`node_tdata[16]`'s access area, which the views stage now covers (design review row 35, `doc/integration.rst`, section
Views).

### Release 2.0 against release 1.2 (run 021 against run 016)

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Core clock in func | 889 ps or slower | 800 ps or slower |
| Setup at SS, func and shift | +5.0 and +648.8 ps | +5.0 and +569.3 ps |
| Setup at FF, func and shift | +164.1 and +776.4 ps | +137.3 and +690.6 ps |
| Hold at SS and FF, ports included | +8.7 and +6.4 ps | +25.2 and +5.4 ps |
| Internal hold at SS and FF | +34.8 and +7.8 ps | +25.2 and +10.7 ps |
| Cells after synthesis, flops | 55,757, 6,110 | 57,482, 6,544 |
| Standard-cell area, utilization with the SRAMs | 7,741 um2, 55.4% | 7,938 um2, 56.1% |
| Power on the workload run, TT | 70.9 mW | 75.9 mW |
| Static drop, VDD and VSS | 1.01% and 0.76% | 1.05% and 0.77% |
| SLVT, LVT, RVT | 1.4%, 5.5%, 93.0% | 4.3%, 11.3%, 84.3% |
| TT leakage: standard cells, block, twelve blocks | 16.9 uW, 791.0 uW, 9.49 mW | 34.3 uW, 808.3 uW, 9.70 mW |
| `workload_build_ns`, pass bound excess | 9,689 ns, -139 cycles | 8,811 ns, -24 cycles |

The grade costs each block 434 flops, 2.5% of standard-cell area, 5.0 mW on the workload and 17.4 uW of TT
leakage (60 mW and 0.21 mW over twelve blocks), and builds the workload 9.1% faster.

## Targets and results

Figures in the first table come from run 013 (release 1.1) on commit ee7ba1f, with the RTL frozen at commit 6f2c093,
unless the row names another run. Runs 016, 020 and 021 rebuilt release 1.1 from commits 40bfec7, a9fd8e7 and 59470d7
and gave the same figures. The release 1.2 table below gives what the ECO changes, from run 016. The block is flat, so
the sign-off command's timing is already the whole block's. Paths that touch the SRAMs rest on their typical-only view
and are estimates.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 889 ps, setup slack >= 0 | +5.0 ps in `func`, +648.9 ps in `shift` (extracted, propagated clocks) | run 013 | met |
| Setup at FF | >= 0 | +164.1 ps in `func`, +776.4 ps in `shift` | run 013 | met |
| Hold at SS and FF | >= 0 | +8.5 ps at SS and +6.4 ps at FF in both modes, both on a scan input port path | run 013 | met |
| Hold between the block's registers and SRAMs | >= 6 ps at SS and FF in both modes | +34.8 ps at SS and +7.8 ps at FF in both modes | run 013, sign-off and own timing check | met |
| Ring clock | 10 ns | met in both modes | run 013 | met |
| Leaf, node and ring port budgets | 355, 445 and 4,500 ps | in the constraints, sign-off `sdc` 21 of 21, port registers within 26.1 ps of the mean clock arrival at SS | run 013 | met |
| Cells | about 50,000 | 55,915 synthesized; 60,983 placed after routing, without taps, fill and the 707 spare and tie cells | runs 003, 013 | met |
| Window radius | 3 to 5, nearest the size | 5 | run 001 | met |
| Pass bound | excess <= 0 | -139 cycles on the workload run | run 013, sign-off `goals` | met |
| Outline | 2:1, 53% utilization, die at most 31,000 um2 | die 248.940 x 124.470 um, 2.0000:1, 30,986 um2; core 244.620 x 120.150 um sized from 53% of the scan-inserted netlist plus SRAM footprints; 55.4% with the SRAMs after routing | run 013, sign-off `goals`, floorplan and views checks | met |
| Keep-out | 24 x 24 um at mid-height, 40% of the die width | 87.576 to 111.576 um by 50.235 to 74.235 um, no cell and no M1-M5 shape inside, open in the abstract LEF | run 013, floorplan and views checks | met |
| Monitor access | 32 wires from the north edge down to M5 in the keep-out | M7 corridor x 94.660 to 99.780 um from the north edge to y 73.467 um (40 tracks at 0.128 um), M6 landing up to the keep-out's edge at 74.235 um (12 tracks); free of the block's wires and open in the abstract | run 013, floorplan and views checks | met |
| Layers | M1-M7 signals, M8-M9 supply | signal wires on M2 to M7, supply pins on M9; sign-off `routing` | run 013 | met |
| Full scan | every flop a scan flop | 6,110 scan flops and 50 spare scan flops in ten chains, scan shift simulation passes on the final netlist | run 013 | met |
| Clock gating | gated units | 5 ICG gates | run 001 | met |
| Static IR drop | 3% per rail, 5 mW per SRAM | 1.01% (7.05 mV) on VDD and 0.76% (5.29 mV) on VSS, fed at the M9 pins | run 013 | met |
| Power | recorded | 70.9 mW at TT on the workload run, 49.0 mW of it the SRAMs as stated | run 013 | recorded |
| Vt mix | SLVT <= 28%, RVT >= 35% | SLVT 883 (1.4%), LVT 3,376 (5.5%), RVT 56,724 (93.0%); spares all RVT | run 013, own Vt check | met |
| Leakage recovery | Vt counts and TT leakage by class before and after | standard cells 88.3 uW before, 16.9 uW after (SLVT 77.0 to 6.6 uW); spares 0.06 uW and SRAMs 774 uW apart | run 013 | done |
| Spare cells | about 1% of the cells, RVT, tied, for metal-only ECOs | 600 spares (550 gates, 50 scan flops on the chains) and 107 tie cells, placed by cell density; `equiv` and `rtl` pass | run 013 | done |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | built by `make views`; abstract LEF 70,429 bytes; Liberty for `func` and `shift` at SS and FF; views check passes and fails on its ten fault cases | run 013 | done |
| Scan enable | settles within the 10 ns shift cycle | 395.3 ps from the pin to the last SE pin and 224.0 ps of slew at SS, against 4,971 ps and 320 ps | run 013, own scan enable check | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | run 013, sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 100% and 98.9% | run 013, sign-off `coverage` | met |

### Release 1.2 (run 016, commit 40bfec7)

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| State rule | idle only with every record delivered and every build counted | the patched bench's 12 runs pass on the patched RTL and on the ECO netlist; the sweep and the per-cycle check fail on release 1.1's RTL in both windows and on each one-term mutant in its own window | run 016, sign-off `bench` and `gatesim`, `scripts/eco_bench.sh` | met |
| Metal only | no cell added, removed, moved or resized | `frozen` 17 of 17 items: 0 added, 0 removed, 0 moved, 0 resized, 9 nets rerouted (the ECO script's nine); ports, pins, pin order, outline, placement, base layers and clock tree kept | run 016, sign-off `frozen` and `goals` | met |
| Held layers | supply layers, M1 unless pin access needs it, every layer no rerouted net touches | V4 to V8 and M5 to M9 held and unchanged; M1 to M4 and V1 to V3 carry the nine nets before and after, M1 through the V1 enclosures on the pins | run 016, sign-off `frozen`, ECO finish stage | met |
| Function | the ECO netlist equals the patched RTL | `equiv` against the resynthesized patched RTL and `rtl` against the patched RTL pass | run 016 | met |
| Setup at SS | >= 0 in both modes | +5.0 ps in `func` and +648.8 ps in `shift`, as in release 1.1: the worst paths lie elsewhere | run 016, sign-off `slack` | met |
| Hold | ports >= 0, 6 ps between the block's own registers and SRAMs at SS and FF in both modes | sign-off: +8.7 ps at SS and +6.4 ps at FF in both modes, on the `scan_in[7]` port path; own timing check: internal hold +34.8 ps at SS and +7.8 ps at FF in both modes, as in release 1.1 | run 016, sign-off and own timing check | met |
| Changed paths | slack of every path through a rerouted net, before and after | worst +83.7 ps of setup at SS (the build-finished register's paths, from +113.9); every changed path gains hold | run 016, `make eco-paths` | met |
| Abstract LEF | equal to release 1.1's | the same file byte for byte (70,429 bytes, 297 pins, 604 covers); the ECO views stage compares it pin by pin | run 016, ECO views | met |
| Static IR drop, power | 3% per rail; recorded | 1.01% (7.05 mV) on VDD and 0.76% (5.29 mV) on VSS; 70.91 mW at TT, as in release 1.1 | run 016 | met |

## Leakage

The recovery stage moves cells to a slower threshold voltage by slack on the routed database, between the timing ECO
and the fill, and keeps 5 ps of setup at SS, 6.5 ps of hold and every slew and capacitance limit (plan, section
Leakage). The spare cells stay RVT and are counted apart. TT leakage from `scripts/vt_report.tcl` in run 013:

| Vt | Cells before | Leakage before | Cells after | Leakage after |
|---|---|---|---|---|
| RVT | 46,988 (77.1%) | 4.70 uW | 56,724 (93.0%) | 5.62 uW |
| LVT | 4,907 (8.0%) | 6.65 uW | 3,376 (5.5%) | 4.72 uW |
| SLVT | 9,088 (14.9%) | 76.98 uW | 883 (1.4%) | 6.55 uW |
| Standard cells | 60,983 | 88.33 uW | 60,983 | 16.89 uW |
| Spare and tie cells, RVT | 707 | 0.06 uW | 707 | 0.06 uW |
| Six SRAMs, as their Liberty states | | 774.0 uW | | 774.0 uW |
| Block | | 862.4 uW | | 791.0 uW |
| Twelve blocks | | 10.35 mW | | 9.49 mW |

Each remaining SLVT and LVT data cell was tried alone and lost the 5 ps margin with the next threshold voltage, so
this is the floor for this netlist. The clock tree stays on LVT, because the whole tree on RVT cost 65.3 ps of setup
and moved the port registers 42.0 ps from the mean, over the 40.5 ps limit. Against release 1.0 the standard cells
leak 0.6 uW more, mostly in the 369 more hold buffers of the 18 ps global route target.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`,
rows 1 to 30), the integration notes (`doc/integration.rst`), the bit-exact reference model, the full RTL at R = 5
frozen at commit 6f2c093, the self-checking testbench with eleven runs, the constraints for the `func` and `shift`
modes, and the flow from synthesis to GDS and views: floorplan on the 2:1 die with the monitor corridor and landing
and the power grid, scan replacement, spare cells and stitching by placement with a scan enable tree, placement,
clock trees with the SRAM clock advance, global routing with hold repair to 18 ps, detailed routing, the
threshold-voltage ECO on the extracted wires, leakage recovery, fill and the stream, and the hand-off views.
Release 1.2 adds the state rule of the interface specification, its RTL and testbench patches in `eco/`, the
metal-only ECO scripts on release 1.1's final database, the ECO's own sign-off configuration
(`signoff/roach_ploc_eco.toml`) and views, and design review rows 27 to 30. Releases 1.0 (run 011), 1.1 (run 013)
and 1.2 (run 016) passed the sign-off command and every check of the project's own from an empty build folder.
For release 2.0: the limits of `roach_ploc_1g25`, its configuration and design description, the core period taken
from each level's description, the testbench at any period with its hold-off trials, the 800 ps trial (run 017),
design review rows 31 to 34, release 2.0's RTL (frozen at f31fe81) with its function checks: the locked bench at
both periods, the per-cycle status word check, the status field check that kills the one non-equivalent surviving
mutant, coverage and mutants of the level in CI, and the four-state reset simulation at 800 ps (run 018), its
layout at 800 ps through the views with the sign-off command's checks passing (run 019), the views stage's cover of
other nets' metal in a pin's access area (design review row 35), and the release run with the sign-off command and
every check of the sign-off scripts passing on all three configurations (run 021).

Open:

- The release run holds releases 1.1 and 1.2 to run 016 by their sign-off figures (`runs/signoff.csv`, which its
  `--record` left unchanged) and release 1.1's synthesis and placement to run 017's checksums; run 016's later
  databases have no committed checksum. Run 020 recorded its own, and run 021 gave the same for every one.
- Release 2.0's abstract covers a 21 nm stub of `node_tdata[17]` in `node_tdata[16]`'s access area, so a top reaches
  `node_tdata[16]` from the east on its own track. Moving the stub out needs a reroute of that net with the pin
  margins held (run 019); the cover only shows it.
- Release 2.0's leakage recovery gave back every round from the 35 ps threshold on, because three distance-array
  registers had drifted to 4.4 ps through swaps off their worst paths, and only the one-cell-at-a-time pass moved
  cells after that (run 019).
- The hold-off trials see an early status word only through the RTL's crossing latency, and a core that raised the
  short-build event one cycle late would fail them with the same message. The bench now requires `+period_ns`.
- Release 2.0's mutant survivor in the control draw, `status_passes` loaded on every cycle but the final pass, is
  caught only by the status field check beside the locked bench, not by the bench's own runs.
- The clock tree stays on LVT. Only the whole tree was tried on RVT, and moving part of it was not tried.
- The status handshake's core side has no reset before the core's third edge after `core_rst_n` falls, so the
  power-on order holds `ring_rst_n` until 4 `core_clk` cycles after that fall (`doc/interface.rst`, section Resets);
  without it a slow core clock lets the ring side copy a power-up word. That rule and the crossing figures above a
  2 ns core period (section Crossing latency) are stated limits: no run of the locked testbench or of the project's
  functional simulations clocks the core at other periods than 889 ps and 800 ps.
- The leakage floor is set by the critical paths. Moving it needs more slack on them, for example upsizing RVT gates
  in place of SLVT ones, which changes footprints and routing, or a synthesis that maps the critical cones for RVT.
- The SRAMs' 774 uW of leakage, 98% of the block's, is the abstract model's figure.
- Weaknesses the runs show: paths through the SRAMs rest on their typical-only view; the sign-off DRC sampled part of
  the die; the `equiv` and `rtl` checks compare with `scan_enable` at 0; on release 2.0, `rtl` rests one of its
  20,771 compare points (`u_running_minimum.arrival_nearest`) on 20,000 random cycles rather than a proof (run 020). The mutant survivor (the compactor's
  clock-gate enable stuck on) only costs power and cannot be seen at any port; the testbench section of the plan gives
  the argument.
- The hold repair at the global route reaches 18 ps on its own estimate, but the routed estimate reads about 4 ps less
  and extraction up to 12.5 ps less again (run 013, `make hold-loss`), so the 6 ps inside the block rests on the ECO
  stage's Vt swaps for the last few endpoints. The ECO could not raise one scan input port path above 6.4 ps at FF,
  which the ports do not need.
- Release 1.2 used three spare gates; no spare flop has been used. The spare flops share the free-running tree with
  gated registers, which cost 176 hold buffers after the clock tree. Which logic has the setup slack to take a spare
  is an estimate from run 011 (plan, section Spare cells); the plan's load enable mapping of release 1.2 missed setup
  by 33.3 ps at SS (run 014).
- Release 1.2's checks: the sweep meets each window in exactly one build, so at the ports each window rests on one
  capture, and only the per-cycle check, which reads the RTL's next status word and cannot run on a netlist, sees
  every cycle. The bench exempts captures within 16 `ring_clk` edges of a ring reset's release, up to 4 more than
  the specification's 12 cycles after the reset ends. The ECO routes the changed nets against the other nets held as
  special wiring, on which the router applies corner spacing loosely; the finish stage's spacing check, with every net
  regular, judges only the markers that name a changed net, and the router's check also marks shapes at the edge of
  its window (16 such markers on other nets in run 016). The abstract comparison reads pins in any order, so a change of
  pin order alone would pass it.
- The views check takes each Liberty table's largest entry as its clock-to-output and setup, not a value at one load.
  The compact abstract has not been read by a top-level router. The scan enable check's delay bound is about twelve
  times the measured delay and only its slew bound is shown failing, and the shortest delay to an SE pin is reported
  but not bounded.
- The shift-mode hand-off SDC holds the scan flops' SE pins rather than the port, so that OpenSTA times the gated
  registers; a timer that passes the clock through a gate with its test enable held needs only the port's case.

## Using the repository

You need the tools of the `chip` machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the installed `signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`) and never copied.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and case checks, SRAM model test, four-state reset simulation at 889 ps and 800 ps and its fault case, the release 1.2 patches, `scripts/eco_bench.sh`, `scripts/bench_periods.sh` and `scripts/status_fields_check.sh`, release 1.1's flow through placement with the floorplan check and its fault cases, the scan shift simulation and its fault cases, the Vt mix check and its fault case, `signoff --early` on the placed database, the 1.25 GHz level through global placement with `signoff --early` on it (`make LEVEL=roach_ploc_1g25 early-global`), `signoff --only lock,design,bench,coverage` on release 1.1's configuration, `--only lock,design,bench` on the ECO's and `--only lock,design,bench,coverage,mutants` on the 1.25 GHz level's; release 1.1's mutants run in the release run |
| `make ... LEVEL=roach_ploc_1g25` | Any flow stage for the 1.25 GHz level, under `build/roach_ploc_1g25/`, at the period of `designs/roach_ploc_1g25.json`; the default level is `roach_ploc` (`design.json`, 889 ps) |
| `make bench-periods` | The release 1.2 testbench at 889 ps and 800 ps: every run on release 1.2 and on release 2.0 (with each run's smallest build margin), the printed slot, builds, trials and hold-off against their expected values, the hold-off trials on the 48-cycle RTL and a 54-cycle copy, the status sweep on release 1.1's RTL and the mutants, and the copies with a broken rule of the bench's arithmetic |
| `make paths`, `make paths-cts` | The worst setup endpoints at SS of the placed or clock tree database, with each port group and the SRAM paths, grouped by unit and cause (`reports/paths_*_groups.rpt`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make recover`, `make finish` | One flow stage each, restarting from the previous stage's database under `build/roach_ploc/`; a stage reruns when the content of its inputs changes, and logs its wall time and peak memory in `logs/stage_times.txt`. `place` adds the spare cells after global placement. `groute` routes globally, repairs setup and hold on the estimated wires and counts its hold buffers (`reports/route_global.rpt`); `route` routes in detail. `eco` extracts the routed wires in a session of its own and repairs slew, setup and hold on them by moving cells between RVT, LVT and SLVT, which changes no wire. `recover` moves cells to a slower Vt where timing allows, writes `reports/recover.rpt` and `reports/recover_stays.rpt` (why each LVT and SLVT cell stays), and writes the Vt counts and TT leakage before and after (`reports/vt_eco.rpt`, `reports/vt_recover.rpt`) |
| `make views` | The hand-off views in `build/roach_ploc/views/`: `roach_ploc.gds`, the abstract `roach_ploc.lef`, the netlist `roach_ploc.v`, `roach_ploc.spef`, the standalone `roach_ploc.func.sdc` and `roach_ploc.shift.sdc`, and the Liberty models `roach_ploc_ss.lib`, `roach_ploc_ff.lib`, `roach_ploc_shift_ss.lib` and `roach_ploc_shift_ff.lib`, each corner and mode written in a session of its own |
| `make check-views` | The views check and its ten fault cases |
| `make check-timing`, `make check-timing-faults` | Each mode timed on the final layout at SS and FF, held to 5 ps of setup, 6 ps of internal hold and 0 at the ports, with every scan flop timed; the shift check must fail on shortened scan hops and on the port held at 1 |
| `make check-scan-enable`, `make check-scan-enable-fault` | The scan enable tree's delay and slew at SS against the shift cycle, and a copy with a weak root buffer that must fail |
| `make hold-loss` | The hold that each endpoint loses from the global route's estimate to the extracted wires |
| `make synth-timing` | SS timing of the synthesized netlist with no wires |
| `make scan-shift` | The scan shift simulation through every chain of the placed netlist |
| `make scan-shift-fault` | The same simulation on a copy with two chain entries swapped and on one with a scan input cut, each of which must fail |
| `make vt-mix` | Cell counts by Vt with TT leakage, held to the Vt mix (`VT_DB=` picks the database) |
| `make eco-sources`, `make eco-synth` | Release 1.2's patched RTL and testbench in `build/roach_ploc_eco/src/`, and its synthesis by the frozen script |
| `make eco-layout` | The metal-only ECO on release 1.1's final database, into `build/roach_ploc_eco/`: netlist edit on spares (`eco/eco.tcl`), routing of the changed nets with every other net held (`eco/eco_route.tcl`), their wiring steps (`eco/eco_splice.py`), and the ECO database, wired on the edited release 1.1 database, with its netlist, GDS and the held-layer and spacing checks (`eco/eco_finish.tcl`); it lists the changed nets, the spares and each net's layers and length before and after |
| `make eco-views`, `make eco-paths` | The ECO layout's hand-off views, with its abstract compared to release 1.1's; the slack through every rerouted net on both layouts |
| `bash scripts/eco_bench.sh` | The patched bench and the per-cycle status word check on the patched RTL and on release 2.0's RTL at both periods, on release 1.1's RTL and on the two one-term mutants |
| `bash scripts/status_fields_check.sh DIR` | The status field check beside the locked bench on release 2.0's RTL, and on the mutant that loads `passes` during a build, which must fail |
| `make signoff` | The release run (`scripts/release.sh`): rebuilds release 1.1 and release 2.0 side by side to GDS and the views, then the release 1.2 ECO and its views, and runs the sign-off command on all three configurations and the project's own checks on each layout: floorplan, Vt mix, scan shift and reset simulation, views, timing and scan enable, each fault set included, on release 1.2 also the abstract comparison with release 1.1's, the status checks and the changed paths, and on release 2.0 the abstract comparison with release 1.2's by pins and outline, with obstructions that may only grow, and its three broken copies (`scripts/abstract_faults.sh`) (`scripts/signoff.sh` with `LEVEL=`, `scripts/signoff_eco.sh`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); run it from an empty build folder for a release |
| `signoff run signoff/roach_ploc.toml --only bench` | The testbench's eleven runs on the RTL; `signoff/roach_ploc_eco.toml` runs the twelve of the patched bench after `make eco-sources` |

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog of releases 1.0 to 1.2, one module per file, top `roach_ploc` |
| `rtl_1g25/` | Release 2.0's changed modules, whole files; the others come from `rtl/` |
| `tb/` | The testbench and the project's SRAM model |
| `model/` | The reference model and its test |
| `tests/` | Generated cases (`tests/cases/`, with their generator), the SRAM model test, the status field check and its mutant (`tests/status_fields/`), the fault cases of the floorplan, Vt mix, reset, scan shift and views checks, and the testbench's own (`tests/bench_faults/`, with a 54-cycle hold-off copy of the RTL that is not a fault) |
| `designs/` | The design description of the 1.25 GHz level |
| `constraints/` | The SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `scripts/` | The CI and sign-off drivers, the floorplan, Vt, views, timing and scan enable checks, the hold loss measurement, the scan shift and reset simulations, the testbench at both periods and the path report |
| `eco/` | Release 1.2: the RTL and testbench patches, the two one-term mutants, the ECO's design description, and the ECO scripts |
| `signoff/` | The sign-off configurations of release 1.1, of the release 1.2 ECO and of the 1.25 GHz level, the specification's locked limits of both levels and the open items (`signoff/pending`) |
| `doc/` | The plan, the interface specification, the design review and the integration notes |
| `runs/` | The run table and a record of each run that decided something |
