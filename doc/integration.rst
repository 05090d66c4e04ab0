============================
Roach-PLOC integration notes
============================

Roach-PLOC (``roach_ploc``) is the clustering engine of the BVH builder, one flat hard macro on ASAP7 with six
``fakeram_256x128`` SRAMs. The GPU carries twelve copies, one in each ray-tracing cluster. Each copy takes leaves
from the sort unit on its west edge, returns node records to the BVH writer from its east edge, and joins the
register ring on its north edge. What the ports do is specified in the Roach-PLOC interface specification, and the
design in the Roach-PLOC design plan.

Releases
========

Take release 1.2 for a part that clocks its ray-tracing clusters at 1.125 GHz, and release 2.0, described below, for
one at 1.25 GHz. Release 1.2 is release 1.1's layout with one metal-only change: ``state`` reads drain, not idle, in
the cycle after a build's last pass ends and in the cycle after its root beat is accepted, so a status word that reads
idle has every record delivered and every build counted (interface specification, section State rule by release).
Three spare gates are wired in on M1 to M4, and no cell is added, moved or resized.

============================ ======================================================================================
View                         Release 1.2 against release 1.1
============================ ======================================================================================
GDS, DEF                     Wires and vias of nine nets on M1 to M4 and V1 to V3 around the status word; base layers,
                             V4 to V8 and M5 to M9 unchanged
Abstract LEF                 The same file
Netlist                      Three spare gates connected: ``spare_inv_83``, ``spare_nand_74``, ``spare_nor_74``, and
                             three new nets ``eco_*``
SPEF                         The nine nets' parasitics, and the coupling of their neighbours (626 nets' capacitance,
                             the nine included)
SDC                          The same constraints and budgets; each clock's port budgets refer to the register
                             nearest its mean arrival on the ECO layout (``core_clk``:
                             ``u_distance_array.g_unit[1].u_distance_unit.product[16]_reg`` for
                             ``slot_cluster[618]_reg``, ``ring_clk``: ``u_ring_register.capture_word[24]_reg`` for
                             ``capture_word[25]_reg``)
Liberty                      Port arcs within 3.7 ps at SS and 1.5 ps at FF of release 1.1's, the largest on
                             ``scan_out[9]``, whose chain ends in the ring register beside the changed nets
============================ ======================================================================================

The pins, the outline, the power grid and the clock tree that the top was built against therefore hold for release
1.2, and a top placed with release 1.1 takes release 1.2 by swapping the views and timing again with the new Liberty
and SPEF (run 016).

Release 2.0 (1.25 GHz grade)
-----------------------------

Release 2.0 is the same block for a part that clocks its ray-tracing clusters at 1.25 GHz. It has release 1.2's
function, outline, pins, pin order, keep-out, corridor, landing and supply pins, and its abstract LEF equals release
1.2's pin by pin, with one more cover of 21 nm on M6 at the east edge (section Views), so you swap the views and move
nothing. It is laid out anew (cells, wires and clock tree all differ), and it passed the sign-off command and every
check of the project's own in the release run (run 021). What changes for the top (run 021 against run 016; runs 020
and 021 gave run 019's figures):

======================================= =================================== ===================================
Item                                    Release 1.2                         Release 2.0
======================================= =================================== ===================================
``core_clk`` in func at SS              889 ps, or slower                   800 ps, or slower
Port budgets                            leaf 355 ps, node 445 ps,           the same, counted from the mean
                                        ring 4.5 ns                         register clock arrival
Mean ``core_clk`` latency, SS / TT / FF 291.2 / 215.4 / 173.7 ps            297.1 / 219.7 / 177.0 ps
Port registers from the mean, SS        26.1 ps (window 44.5 ps)            32.1 ps (window 40 ps)
Hold-off after a core reset             48 cycles                           54 cycles (43.2 ns)
List-to-list latency at R = 5           22 cycles                           23 cycles
Workload build time                     9,689 ns (10,899 cycles)            8,811 ns (11,014 cycles)
Power on the workload run, TT           70.9 mW                             75.9 mW
Energy of the workload run, TT          1,110 nJ over 15,650 ns             1,100 nJ over 14,490 ns
Static drop, VDD / VSS                  1.01% / 0.76%                       1.05% / 0.77%
TT leakage, standard cells              16.9 uW                             34.3 uW
TT leakage, block with SRAMs            791.0 uW                            808.3 uW
======================================= =================================== ===================================

The status word, ring map and every handshake are unchanged, and a build takes one cycle more for each pass (the
interface specification, section Speed grades). Time release 2.0 with its own Liberty and SPEF: its port arcs and
the latencies above differ from release 1.2's, and the port registers sit up to 32.1 ps from the mean.

Outline and layers
==================

The block is a rectangle of 248.940 x 124.470 um (30,986 um\ :sup:`2`, 2:1) with its long side east-west and its
origin at the south-west corner (0, 0). Every coordinate below is in um from that origin. The core, 244.620 x
120.150 um, runs from (2.160, 2.160) to (246.780, 122.310), inside a 2.16 um pin margin that holds only the wires
from the pins to the core. Place the block unrotated, because its supply pins are on M9, which is vertical in the
kit.

The SRAMs form three islands, placed from west to east in the order of the data flow. All six columns stand on the
core's south edge at y 2.160 to 86.160, and standard cells fill the rows above them. Each island's low bank is
mirrored (MY) and its high bank is not (R0), and their pins face the channel between them. The clustering logic
fills the core between the list A and list B islands, around the monitor keep-out.

====== ========================== =============== =========================== ===============
Island Low bank                   x               High bank                   x
====== ========================== =============== =========================== ===============
List A ``u_list_a_low.u_ram``     2.160-18.880    ``u_list_a_high.u_ram``     36.880-53.600
List B ``u_list_b_low.u_ram``     143.900-160.620 ``u_list_b_high.u_ram``     178.620-195.340
Node   ``u_node_low.u_ram``       195.340-212.060 ``u_node_high.u_ram``       230.060-246.780
====== ========================== =============== =========================== ===============

====== ==============================================================================================
Layer  Use inside the block
====== ==============================================================================================
M1     Cell pins and followpin rails
M2     Followpin rails and signal wires
M3-M7  Signal wires, with clocks on M4-M7. The specification allows signals on M1-M7, and the router
       uses M2-M7
M5-M7  Supply straps: M5 vertical at 5.4 um pitch, M6 horizontal at 5.4 um, M7 vertical at 10.8 um
M8     Supply straps, horizontal, across the core at 21.6 um pitch
M9     Supply straps, which are the VDD and VSS pins
====== ==============================================================================================

The block fills every layer from M1 to M9, and the top routes no signal over it except the monitor's, in the
corridor that the block leaves for them. The only shapes that you add inside the outline are your supply straps onto
the M9 pins, the monitor in its keep-out, and the monitor's wires in the corridor and landing.

Pins
====

West and east pins are about 0.90 um apart, and north and south pins about 1.08 um. In front of the SRAM columns
(y 2.160 to 86.160) the west and east pins use M6, because the columns block M1 to M4. Above the columns they use
M4. North and south pins alternate between M5 and M7. The abstract LEF gives every pin's exact place. The sort unit
abuts the west edge, and its leaf pins should meet these on the same layers and tracks.

===== ============================================================ ===== ====== ================
Edge  Ports                                                        Count Layer  Span
===== ============================================================ ===== ====== ================
West  ``leaf_tdata[91:0]``                                         92    M6     y 3.600-85.712
West  ``leaf_tdata[127:92]``, ``_tlast``, ``_tready``, ``_tvalid``   39    M4     y 86.604-120.876
East  ``node_tdata[91:0]``                                         92    M6     y 3.664-85.776
East  ``node_tdata[127:92]``, ``_tlast``, ``_tready``, ``_tvalid``   39    M4     y 86.652-120.924
North ``ring_clk``                                                 1     M5     x 164.844
North ``ring_in_capture``, ``_data``, ``_shift``, ``_update``      4     M5, M7 x 165.840-169.068
North ``ring_out_capture``, ``_data``, ``_shift``, ``_update``     4     M5, M7 x 170.192-173.388
North ``ring_rst_n``                                               1     M7     x 174.480
South ``core_clk``                                                 1     M5     x 112.572
South ``core_rst_n``                                               1     M7     x 113.552
South ``scan_enable``                                              1     M5     x 114.732
South ``scan_in[9:0]``                                             10    M5, M7 x 115.856-125.532
South ``scan_out[9:0]``                                            10    M5, M7 x 126.608-136.332
===== ============================================================ ===== ====== ================

The ring pins stand above the list B island, where the build controller and the ring register are placed, and the
clock, reset and scan pins at the middle of the south edge. Every output is driven from a register, and no input
reaches an output without passing one. The block was closed with ``BUFx4_ASAP7_75t_R`` driving the leaf and node
inputs, clocks, resets and scan inputs, and ``BUFx2_ASAP7_75t_R`` driving the ring inputs. Its outputs were timed into
4 fF on ``leaf_tready`` and 10 fF on the others. Keep your drivers at least that strong and your loads within those.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide, running over the core's full height (y 2.151 to 122.319).
Each net repeats every 21.6 um, 5.4 um from the core's west edge, with VDD 3.2 um east of VSS.

===== ===== ===================== ======== ======
Net   Pins  Centres, x            Pitch    Width
===== ===== ===================== ======== ======
VSS   12    7.560 to 245.160      21.6 um  1.6 um
VDD   11    10.760 to 226.760     21.6 um  1.6 um
===== ===== ===================== ======== ======

Below the pins the block's grid runs M8 straps across its width at the same pitch, then M7, M6 and M5 straps and
the M1 and M2 rails. Strap onto every pin. The simplest way is a top M9 grid of the same pitch, with the block placed
so that each pin lies under one of your straps. Your M8 must stop at the outline.

The block's static drop, from the M9 pins to the cells, was 1.01% (7.05 mV) of 0.7 V on VDD and 0.76% (5.29 mV) on
VSS at TT in run 013 (release 1.1), against the 3% per rail that the specification gives the block. The analysis
held every pin at the supply and counted each SRAM at 5 mW, and the block drew 70.9 mW on the workload run, about
101 mA per rail. Your grid's drop down to the pins adds to the block's. If the GPU holds the whole path from its bumps
to the cells to 3%, your grid has 1.99% (13.9 mV) per rail.

Clocks
======

========== ========== =================== ======== ======================================================
Clock      Pin        Period, func        Shift    Sinks
========== ========== =================== ======== ======================================================
core_clk   south, M5  889 ps (SS)         10 ns    Every register outside the ring logic, and the SRAMs
ring_clk   north, M5  10 ns               10 ns    The ring register and the ring side of the crossings
========== ========== =================== ======== ======================================================

The two clocks are asynchronous. The block's constraints take 27 ps of setup and 8 ps of hold uncertainty on both.
``core_clk`` may run slower than its period above. ``ring_clk`` may stop between ring accesses: the core runs on,
and the status copy resumes when the clock returns.
The latencies below run from the clock pin to the registers' clock pins, with the SRAMs left out. The SRAM clock
pins are placed about 30 ps ahead of their bank registers.

=================== ========== ========== ==========
Mean latency        SS         TT         FF
=================== ========== ========== ==========
``core_clk``        291.2 ps   215.4 ps   173.7 ps
``ring_clk``        136.3 ps   98.6 ps    78.2 ps
=================== ========== ========== ==========

These are the sign-off command's figures in run 013 (release 1.1). It measured 50.4 ps of skew among the ``core_clk``
registers at SS, and the registers on port paths within 26.1 ps of the mean, against a window of 44.5 ps (5% of the
period). The clock slew at the registers is 39.6 ps at TT. The spare flops are among the registers.

Every port budget in the constraints counts from the mean clock arrival at the block's registers, not from the clock
pin. The 355 ps of the leaf inputs, for example, run from the clock edge as it reaches the mean register to the data
at the pin. The budgets therefore hold in the top only when the edge reaches your registers at both ends of a stream
(the sort unit and the BVH writer) at the same time as the block's mean. Treat the ``core_clk`` pin as a sink with an
insertion delay of the mean latency at each corner, and balance your tree against that.

Any skew that remains comes out of your side. Where your launching register is clocked late or your capturing
register early, you lose that much setup time. Where your launching register is clocked early or your capturing
register late, your path needs that much more minimum delay for hold, because every port's minimum delay in the
constraints is 0. The Liberty models time each port from the clock pin with the block's latency inside, and your
timing sees this skew directly.

The same holds for ``ring_clk``. A hop from one block's ``ring_out_*`` to the next block's ``ring_in_*`` leaves 1 ns
of the 10 ns period after the two 4.5 ns budgets, less the uncertainty and the skew between the two blocks' mean
arrivals. Every copy has the same latency, and balancing the twelve ``ring_clk`` pins to one arrival removes that
skew.

Resets
======

Each reset pin is asynchronous and active low, and enters its domain through a two-flop synchronizer. The domain's
registers take their reset values by the fourth edge of its clock after the pin falls, and run from the fourth edge
after it rises at the latest. Hold each reset low for at least 4 cycles of its clock. The block bounds the path from
each pin to its synchronizer, and the reset needs no timing from you. ``core_rst_n`` is the cluster's reset of the
core clock domain. The same signal must reset the sort unit and the BVH writer, so that both streams restart at a
build boundary.

================================ ============ ====================================================================
Port                             Core reset   After it
================================ ============ ====================================================================
``leaf_tready``                  0            Rises when ``start`` is set. The next accepted beat starts a build
``node_tvalid``                  0            Rises with record 0 of the next build
``node_tdata``, ``node_tlast``   0            Hold 0 until the first beat
``ring_out_*``                   unaffected   ``core_reset`` reads 1 within about 163 ns of the release, at
                                              889 or 800 ps
================================ ============ ====================================================================

A beat accepted on or before the edge at which the block enters reset belongs to the abandoned build, and none of that
build's node records is sent afterwards. A ring reset alone clears ``start`` and holds ``ring_out_*`` low, while the
build in progress completes and drains. No new build starts until ``start`` is set again, apart from one accepted
while an update that the block acted on before the ring reset took effect held ``start`` at 1 (interface
specification, section Ring reset alone).

At power-on, follow this order:

1. Start both clocks and hold ``core_rst_n`` (with the sort unit and the BVH writer) and ``ring_rst_n`` low together.
2. Release ``ring_rst_n`` after at least 4 ``ring_clk`` cycles and no earlier than 4 ``core_clk`` cycles after
   ``core_rst_n`` fell, and ``core_rst_n`` no earlier than 4 ``ring_clk`` cycles after ``ring_rst_n`` fell.
   ``start`` reaches the core through a synchronizer without reset, and must be cleared before the core runs.
3. Set ``start`` over the ring (capture, shift, update). ``leaf_tready`` follows within 4 ``core_clk`` cycles of the
   update edge, and the sort unit may send from then on.
4. Read the ``core_reset`` bit, which is set by the power-on reset, and clear it with ``clear_errors``.

Monitor keep-out
================

The keep-out for the cluster's process and thermal monitor is the square from (87.576, 50.235) to (111.576, 74.235),
24 x 24 um, centred at mid-height and at 40% of the die width from the west edge. Inside it the block has no cell,
wire or supply shape on M1 to M5, and the abstract LEF has no obstruction there on those layers. Place the monitor
inside the square as part of the top, with its cells and wires on M1 to M5.

The monitor's signals reach it from the north edge, where the ring and the cluster's control arrive, through a
corridor on M7 and a landing on M6 that the block leaves free of its own wires. Both are routing blockages in the
block's database from the floorplan on, and openings in the abstract LEF.

========= ===== ========================================== =========================================================
Opening   Layer Box (um)                                   Free tracks
========= ===== ========================================== =========================================================
Corridor  M7    (94.660, 73.467) to (99.780, 124.470)      79 at the 0.064 um pitch, 40 at 0.128 um (x 94.736 to
                                                           99.728)
Landing   M6    (94.660, 73.467) to (99.780, 74.235)       12 at the 0.064 um pitch (y 73.488 to 74.192)
Landing   M7    inside the corridor                        as the corridor
Keep-out  M5    the square                                 106 at the 0.048 um pitch under the corridor alone
========= ===== ========================================== =========================================================

Route at most 32 monitor wires down the corridor on M7 at 0.128 um, which leaves four tracks of spacing on each side
to the block's wires. At the landing drop each wire through V6 to M6 and through V5 to M5, which is open inside the
square, and continue on M5 to the monitor. The corridor lies in the slot between the block's M7 strap pairs at x
91.0-92.7 and 101.8-103.5 um, so no block supply crosses it on M7, and the landing lies 0.066 um above the block's
nearest M6 strap. The block's M8 and M9 straps cross the corridor above it, and its cells lie under it.

====== ==================================================================================================
Layer  Block supply shapes over the square
====== ==================================================================================================
M6     Five horizontal VSS and VDD pairs, 0.288 um wide, every 5.4 um from y 51.1-51.8 to 72.7-73.4
M7     Two vertical VSS and VDD pairs, 0.544 um wide, at x 91.0-92.7 and 101.8-103.5
M8     VSS at y 49.960-51.560 and 71.560-73.160, VDD at y 53.160-54.760
M9     The VSS pin at x 93.160-94.760 and the VDD pin at x 96.360-97.960
====== ==================================================================================================

The block's signal wires cross the rest of the square on M6 and M7. Only the monitor's signals are planned in the
corridor. Its supply needs a path of its own from your grid, because the block's straps over the square carry VDD
and VSS but are not pins of the abstract, apart from the two on M9.

Scan
====

Every flop is a scan flop, in ten chains ordered by placement. Chains 0 to 8 hold the ``core_clk`` flops, cut into
nine stripes of equal count from west to east, and chain 9 holds the ``ring_clk`` flops alone. Each ``core_clk``
chain also holds the spare flops of its stripe, after its other flops. The lengths are those of run 013 (release
1.1).

===== ========== ===================================== ================ ============= ==============
Chain Clock      Ports                                 Flops            Spare flops   Inverting
===== ========== ===================================== ================ ============= ==============
0     core_clk   ``scan_in[0]``, ``scan_out[0]``       673              7             yes
1     core_clk   ``scan_in[1]``, ``scan_out[1]``       675              10            yes
2     core_clk   ``scan_in[2]``, ``scan_out[2]``       675              5             yes
3     core_clk   ``scan_in[3]``, ``scan_out[3]``       674              9             no
4     core_clk   ``scan_in[4]``, ``scan_out[4]``       675              7             yes
5     core_clk   ``scan_in[5]``, ``scan_out[5]``       673              4             yes
6     core_clk   ``scan_in[6]``, ``scan_out[6]``       674              3             no
7     core_clk   ``scan_in[7]``, ``scan_out[7]``       673              2             yes
8     core_clk   ``scan_in[8]``, ``scan_out[8]``       673              3             yes
9     ring_clk   ``scan_in[9]``, ``scan_out[9]``       95               0             yes
===== ========== ===================================== ================ ============= ==============

``scan_enable`` is static in each mode: hold it at 0 in func and at 1 in shift. At 1 it selects every flop's scan
input and opens every clock gate. The block drives it through a buffer tree of its own, which the project's scan
enable check times on the final layout at SS. In release 1.1 (run 013) the largest delay from the pin to an SE pin
is 395.3 ps and the worst slew on the tree is 224.0 ps, against a bound of 4,971 ps and the kit's 320 ps.
The bound assumes that you change ``scan_enable`` only between shift and capture, no later than 4.5 ns after a
clock edge as seen at the block's pin, so it settles before the next edge. Shift runs
both clocks at 10 ns (100 MHz), and ``scan_in`` and ``scan_out`` have 4.5 ns budgets, counted from the mean clock
arrival like every other port. In func they stay timed, with the node stream's 445 ps on the ``core_clk`` chains and
the ring's 4.5 ns on the ring chain.

The scan flops are ``SDFH`` cells, which have only an inverted output (QN). Every flop therefore passes its bit on
inverted. A chain of odd length delivers ``scan_out`` inverted from ``scan_in``, and flop p of a chain,
counted from 0 at ``scan_in``, shows the bit shifted into it inverted on QN when p is even. The chain description that
the place stage writes lists each chain's flops in order and whether it inverts. The scan shift simulation takes
both into account, and your pattern generation must too.

No lockup latch is needed. No chain mixes clocks, the ring chain has ports of its own, and the two clocks may run
in shift with any phase between them. Every shift path within a chain is timed in the shift mode at SS and FF. No
chain ends on a synchronizer's first stage, and each ends on a flop that reset sets, which keeps ``scan_out`` known
after reset in func.

Views
=====

``make views`` writes the hand-off views into ``build/roach_ploc/views/``.

============ ================================ ======================== =======================================
View         File                             Corner or mode           Contents
============ ================================ ======================== =======================================
GDS          ``roach_ploc.gds``                                        The layout, with the SRAMs as empty cells
Abstract LEF ``roach_ploc.lef``                                        Outline, pins and covers
Netlist      ``roach_ploc.v``                                          Routed, with scan and spares, without
                                                                       taps and fillers
SPEF         ``roach_ploc.spef``              SS and FF                The routed wires, from the kit's one rule
                                                                       set
SDC          ``roach_ploc.func.sdc``          func                     The block's constraints and port budgets
SDC          ``roach_ploc.shift.sdc``         shift                    The same, with the scan flops' SE pins
                                                                       held at 1
Liberty      ``roach_ploc_ss.lib``            SS, 0.63 V, 100 C, func  Port timing on the extracted wires
Liberty      ``roach_ploc_ff.lib``            FF, 0.77 V, 0 C, func    Port timing on the extracted wires
Liberty      ``roach_ploc_shift_ss.lib``      SS, shift                Port timing on the extracted wires
Liberty      ``roach_ploc_shift_ff.lib``      FF, shift                Port timing on the extracted wires
============ ================================ ======================== =======================================

The GDS holds the kit's cells as instances and the SRAMs as empty cells, because the kit has no layout for them.

The abstract LEF gives each layer as a few covers over the die (70,429 bytes in release 1.1). M1 to M5 are
covered with the keep-out open, M6 with the landing open and M7 with the corridor open. M8 is one cover, and M9 holds
the supply pins with covers between them. Every signal pin keeps an access area on its layer, free of cover unless
the block's own metal of another net lies there: that piece is covered, at least the layer's minimum spacing from the
pin. Release 1.1's and 1.2's abstracts have no such cover. Release 2.0's has one, 21 nm of ``node_tdata[17]``'s M6
wire at x 248.798 to 248.819 um and y 18.176 to 18.208 um, 32 nm from ``node_tdata[16]``'s pin and west of its face,
so reach ``node_tdata[16]`` on its own track from the east (design review row 35). Supply straps that cross an
opening would stay covered; none does.

Each Liberty model is written in a session of its own with one corner and one mode loaded, from the mode's
constraints without their driving cells, so your own drivers set the input slews. The shift models time
``scan_in``, ``scan_out`` and the streams at their shift budgets, and ``scan_enable`` against the clock gates, which
the func models leave out.

The SDC files are the block's constraints written out on the final layout, with the reference register of every port
budget named. In the shift mode, OpenSTA passes no rising clock edge through an ``ICG`` cell whose SE is held at 1, so
the mode's own constraints, which hold the ``scan_enable`` port at 1, leave every register behind the block's clock
gates untimed in OpenSTA (2,659 of 13,108 hold endpoints timed on run 011's layout). The hand-off
``roach_ploc.shift.sdc`` therefore lifts the port's case and holds the SE pin of every scan flop at 1 instead, and
leaves the clock gates' SE free. When you time the block flat in OpenSTA, read that file, or read the block's own
shift constraints and then do the same, as ``constraints/shift_timing.tcl`` does::

   unset_case_analysis [get_ports scan_enable]
   set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
     -filter "lib_pin_name == SE"]

In a flat top, name the block's instance in front of the cells and the port. Timers that pass the clock through a
gate whose test enable is held keep the port's case and need neither.

The SRAM has only a typical Liberty view (0.7 V, 25 C). The block's constraints use it at SS and FF and widen its
derate from 5% to 10% for that reason. Every path into or out of an SRAM is therefore an estimate. Every port is
registered and no port path passes through an SRAM, which keeps the Liberty models' arcs off that view. The block's
power counts each SRAM at its stated 5 mW.

Hold
====

Every hold check between the block's own registers and SRAMs keeps at least 6 ps at SS and FF in both modes, so
that hold inside the block survives the few picoseconds that flat timing of the top reads worse than the block alone.
In releases 1.1 and 1.2 the worst is +7.8 ps at FF and +34.8 ps at SS (runs 013 and 016). The ports keep only the
signed-off 0, at +6.4 ps at FF and +8.5 ps at SS, because every port's minimum delay in the
constraints is 0. The top owes each port path its own hold: your launching register's clock-to-output and wire, less
the skew between your register and the block's mean arrival, must cover the block's input hold as the Liberty
models give it, and the same holds for your capturing registers behind the block's outputs.

Spare cells
===========

The block carries 600 spare cells for metal-only ECOs, all RVT and named ``spare_*``, with their inputs tied
through 107 tie cells of their own and marked dont_touch. They are placed over the logic in proportion to its cell
density (plan, section Spare cells).

============== ============================ ===== ============================================
Kind           Cell                         Count Inputs tied
============== ============================ ===== ============================================
Inverter       ``INVx2_ASAP7_75t_R``        90    high
Buffer         ``BUFx2_ASAP7_75t_R``        60    low
NAND2          ``NAND2x1_ASAP7_75t_R``      80    low
NOR2           ``NOR2x1_ASAP7_75t_R``       80    high
AND2           ``AND2x2_ASAP7_75t_R``       60    low
AOI22          ``AOI22x1_ASAP7_75t_R``      50    high
OAI22          ``OAI22x1_ASAP7_75t_R``      50    high
XOR2           ``XOR2x1_ASAP7_75t_R``       40    high
Multiplexer    ``AO22x1_ASAP7_75t_R``       40    high, with a spare inverter on the select
Flop           ``SDFHx1_ASAP7_75t_R``       50    D low
============== ============================ ===== ============================================

By region they stand 15 beside the list A island, 425 in the logic between the list A and list B islands, 114 in
the list B island's region and 46 in the node island's, with one ``TIELO`` and one ``TIEHI`` for the spares of each
20 um tile (53 and 54 in all). Find them by name in the netlist or the DEF. Release 1.2 uses three of them
(``spare_inv_83``, ``spare_nand_74`` and ``spare_nor_74``), which keep their names, and leaves 547 gates and the 50
flops spare.

The 50 spare flops (``SDFHx1``) are clocked by ``core_clk`` from the clock tree, have D tied low, and are
stitched into the ``core_clk`` chains after the other flops of their stripe, so your scan patterns shift through
them. A spare flop's captured value is always 0 in func mode. An ECO that uses a spare flop replaces its D and keeps
its place in the chain.
