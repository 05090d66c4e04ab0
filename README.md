# Roach-PLOC

Roach-PLOC is the locally ordered clustering (PLOC) engine of a GPU's BVH builder. It takes one build of 2 to 512
leaves in Morton order over a 128-bit AXI4-Stream, merges mutual nearest neighbours in a sliding window of radius 5
pass by pass until one cluster remains, and streams the internal node records to the BVH writer over a second
128-bit AXI4-Stream. Start, status and pass counts are reached over a daisy-chained register ring on its own clock.
The block is one flat hard macro on ASAP7 with six `fakeram_256x128` SRAMs, aimed at 889 ps (1.125 GHz) at SS with
5% OCV.

![Routed layout, run 011 (release 1.0)](runs/images/011_route.png)

Release 1.0 is the frozen design (RTL at commit 6f2c093) on the 2:1 outline, with its leakage recovered and its
hand-off views built. `make signoff` ran from an empty build folder on a clean clone of commit ecf5117, in one go at
8 threads in 84 minutes, and gave `SIGNOFF PASS roach_ploc: 28 passed` in both modes at SS, TT and FF (run 011). The
project's own checks (floorplan, Vt mix, scan shift and four-state reset simulation) and the views check with its
five fault cases passed on the final layout. `signoff/pending` lists nothing, because nothing fails. How the GPU top
connects the block is in `doc/integration.rst`.

## Targets and results

Figures come from run 011 (release 1.0) on commit ecf5117, with the RTL frozen at commit 6f2c093, unless the row
names another run. Later commits change only documents. The block is flat, so the sign-off command's timing is
already the whole block's. Paths that touch the SRAMs rest on their typical-only view and are estimates.

| Target | Specification | Measured | Where | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 889 ps, setup slack >= 0 | +5.0 ps in `func`, +650.7 ps in `shift` (extracted, propagated clocks) | run 011 | met |
| Setup at FF | >= 0 | +164.0 ps in `func`, +777.3 ps in `shift` | run 011 | met |
| Hold at SS and FF | >= 0 | +24.0 ps at SS and +4.3 ps at FF in both modes | run 011 | met |
| Ring clock | 10 ns | met in both modes | run 011 | met |
| Leaf, node and ring port budgets | 355, 445 and 4,500 ps | in the constraints, sign-off `sdc` 21 of 21, port registers within 20.0 ps of the mean clock arrival | run 011 | met |
| Cells | about 50,000 | 55,915 synthesized; 60,407 placed after routing, without taps and fill | runs 003, 011 | met |
| Window radius | 3 to 5, nearest the size | 5 | run 001 | met |
| Pass bound | excess <= 0 | -139 cycles on the workload run | run 011, sign-off `goals` | met |
| Outline | 2:1, 53% utilization, die at most 31,000 um2 | die 248.940 x 124.470 um, 2.0000:1, 30,986 um2; core 244.620 x 120.150 um sized from 53% of the scan-inserted netlist plus SRAM footprints; 55.0% with the SRAMs after routing | run 011, sign-off `goals`, floorplan and views checks | met |
| Keep-out | 24 x 24 um at mid-height, 40% of the die width | 87.576 to 111.576 um by 50.235 to 74.235 um, no cell and no M1-M5 shape inside, open in the abstract LEF | run 011, floorplan and views checks | met |
| Layers | M1-M7 signals, M8-M9 supply | signal wires on M2 to M7, supply pins on M9; sign-off `routing` | run 011 | met |
| Full scan | every flop a scan flop | 6,110 scan flops in ten chains, scan shift simulation passes on the final netlist | run 011 | met |
| Clock gating | gated units | 5 ICG gates | run 001 | met |
| Static IR drop | 3% per rail, 5 mW per SRAM | 1.01% (7.0 mV) on each rail, fed at the M9 pins | run 011 | met |
| Power | recorded | 70.6 mW at TT on the workload run, 49.0 mW of it the SRAMs as stated | run 011 | recorded |
| Vt mix | SLVT <= 28%, RVT >= 35% | SLVT 813 (1.3%), LVT 3,231 (5.3%), RVT 56,363 (93.3%) | run 011, own Vt check | met |
| Leakage recovery | Vt counts and TT leakage by class before and after | standard cells 88.3 uW before, 16.3 uW after (SLVT 77.0 to 6.1 uW); SRAMs 774 uW apart | run 011 | done |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty SS and FF | built by `make views`, views check passes and fails on its five fault cases | run 011 | done |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | run 011, sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 100% and 98.9% | run 011, sign-off `coverage` | met |

## Leakage

The recovery stage moves cells to a slower threshold voltage by slack on the routed database, between the timing ECO
and the fill, and keeps 5 ps of setup at SS, 2 ps of hold and every slew and capacitance limit (plan, section
Leakage). TT leakage from `scripts/vt_report.tcl` in run 011:

| Vt | Cells before | Leakage before | Cells after | Leakage after |
|---|---|---|---|---|
| RVT | 46,461 (76.9%) | 4.67 uW | 56,363 (93.3%) | 5.59 uW |
| LVT | 4,878 (8.1%) | 6.59 uW | 3,231 (5.3%) | 4.58 uW |
| SLVT | 9,068 (15.0%) | 77.01 uW | 813 (1.3%) | 6.11 uW |
| Standard cells | 60,407 | 88.26 uW | 60,407 | 16.29 uW |
| Six SRAMs, as their Liberty states | | 774.0 uW | | 774.0 uW |
| Block | | 862.3 uW | | 790.3 uW |
| Twelve blocks | | 10.35 mW | | 9.48 mW |

Each remaining SLVT and LVT data cell was tried alone and lost the 5 ps margin with the next threshold voltage, so
this is the floor for this netlist: every remaining SLVT cell has under 20 ps of setup slack. The clock tree stays on
LVT, because the whole tree on RVT cost 60 ps of setup between branches.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`),
the integration notes (`doc/integration.rst`), the bit-exact reference model, the full RTL at R = 5 frozen at commit
6f2c093, the self-checking testbench with eleven runs, the constraints for the `func` and `shift` modes, and the flow
from synthesis to GDS and views: floorplan on the 2:1 die and power grid, scan replacement and stitching by placement
with a scan enable tree, placement, clock trees with the SRAM clock advance, global and detailed routing, the
threshold-voltage ECO on the extracted wires, leakage recovery, fill and the stream, and the hand-off views.
Release 1.0 (run 011) passed the sign-off command and every check of the project's own from an empty build folder.

Open:

- The clock tree stays on LVT (923 cells). Only the whole tree was tried on RVT, and moving part of it was not tried.
- The leakage floor is set by the critical paths. Moving it needs more slack on them, for example upsizing RVT gates
  in place of SLVT ones, which changes footprints and routing, or a synthesis that maps the critical cones for RVT.
- The SRAMs' 774 uW of leakage, 98% of the block's, is the abstract model's figure.
- Weaknesses the runs show: hold at FF is +4.3 ps, and paths through the SRAMs rest on their typical-only view; the
  sign-off DRC sampled 65 of 325 windows; the `equiv` and `rtl` checks compare with `scan_enable` at 0. The mutant
  survivor (the compactor's clock-gate enable stuck on) only costs power and cannot be seen at any port; the
  testbench section of the plan gives the argument.
- The Liberty models hold the `func` mode only, and the abstract LEF keeps every obstruction shape as drawn (71 MB),
  so that the free tracks over the keep-out show. The views check takes each Liberty table's largest entry as its
  clock-to-output and setup, not a value at one load.
- The recovery stage's own shift-mode timing reads more hold slack than the sign-off command (+5.8 against +4.3 ps at
  FF), and finds no path to the sign-off command's worst hold endpoints (a scan input at FF, a leaf input path at
  SS). Its shift check therefore leaves out checks that the sign-off command makes; the cause was not found (run 011).

## Using the repository

You need the tools of the `chip` machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the installed `signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`) and never copied.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and case checks, SRAM model test, four-state reset simulation and its fault case, the flow through placement with the floorplan check and its fault cases, the scan shift simulation and its fault cases, the Vt mix check and its fault case, `signoff --early` on the placed database, and `signoff --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make recover`, `make finish` | One flow stage each, restarting from the previous stage's database under `build/roach_ploc/`; a stage reruns when the content of its inputs changes, and logs its wall time and peak memory in `logs/stage_times.txt`. `eco` extracts the routed wires in a session of its own and repairs slew, setup and hold on them by moving cells between RVT, LVT and SLVT, which changes no wire. `recover` moves cells to a slower Vt where timing allows, writes `reports/recover.rpt` and `reports/recover_stays.rpt` (why each LVT and SLVT cell stays), times the shift mode, and writes the Vt counts and TT leakage before and after (`reports/vt_eco.rpt`, `reports/vt_recover.rpt`) |
| `make views` | The hand-off views in `build/roach_ploc/views/`: `roach_ploc.gds`, the abstract `roach_ploc.lef`, the netlist `roach_ploc.v`, `roach_ploc.spef`, the standalone `roach_ploc.func.sdc` and `roach_ploc.shift.sdc`, and the Liberty models `roach_ploc_ss.lib` and `roach_ploc_ff.lib`, each corner written in a session of its own |
| `make check-views` | The views check and its five fault cases |
| `make synth-timing` | SS timing of the synthesized netlist with no wires |
| `make scan-shift` | The scan shift simulation through every chain of the placed netlist |
| `make scan-shift-fault` | The same simulation on a copy with two chain entries swapped and on one with a scan input cut, each of which must fail |
| `make vt-mix` | Cell counts by Vt with TT leakage, held to the Vt mix (`VT_DB=` picks the database) |
| `make signoff` | Rebuilds to GDS and the views, then runs the sign-off command, the project's own checks and the views check on the final layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); run it from an empty build folder for a release |
| `signoff run signoff/roach_ploc.toml --only bench` | The testbench's eleven runs on the RTL |

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog, one module per file, top `roach_ploc` |
| `tb/` | The testbench and the project's SRAM model |
| `model/` | The reference model and its test |
| `tests/` | Generated cases (`tests/cases/`, with their generator), the SRAM model test, and the fault cases of the floorplan, Vt mix, reset, scan shift and views checks |
| `constraints/` | The SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `scripts/` | The CI and sign-off drivers, the floorplan, Vt and views checks, and the scan shift and reset simulations |
| `signoff/` | The sign-off configuration, the specification's locked limits and the open items (`signoff/pending`) |
| `doc/` | The plan, the interface specification, the design review and the integration notes |
| `runs/` | The run table and a record of each run that decided something |
