======================
Roach-PLOC design plan
======================

Roach-PLOC is the clustering engine of the GPU's BVH builder. It receives one build's leaves in Morton order from
the sort unit over a 128-bit AXI4-Stream, builds the hierarchy above them by locally ordered clustering (PLOC), and
sends the internal node records to the BVH writer over a second 128-bit AXI4-Stream. Start, status and pass counts
are reached through a daisy-chained register ring on its own clock. The ports and everything seen at them are
specified in the Roach-PLOC interface specification.

The block is one flat hard macro named ``roach_ploc`` on ASAP7, with six ``fakeram_256x128`` SRAMs. It is closed at
889 ps (1.125 GHz) at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at FF. The GPU carries twelve copies, one
for each ray-tracing cluster, so every microwatt of leakage you leave in is paid twelve times.

The algorithm and the sweep pipeline follow Acceleration Data Structure Hardware (and Software), Viitanen, SIGGRAPH
2019, section Hardware tree builders: PLOCTree, in its parts on the PLOC algorithm and the PLOC sweep pipeline. The
window radius R is the package parameter ``WINDOW_RADIUS``. It may be 3, 4 or 5, and the RTL works at each of them
with no other edit. It is set to 5, the radius whose first synthesis came nearest the specification's size estimate
(section Sizes and margins).

Algorithm
=========

The block's output is bit-exact against the reference model, which takes R as an argument because the tree depends
on it.

Clusters and distance
---------------------

A cluster is a box of six 16-bit unsigned grid coordinates, a 10-bit id and a leaf flag. Every leaf enters with its
flag set. For clusters a and b the merged box takes ``lo = min(a.lo, b.lo)`` and ``hi = max(a.hi, b.hi)`` on each
axis. The extent on an axis is ``hi - lo`` when ``hi >= lo``, and 0 otherwise. A negative extent can only come from
two boxes that are both inverted on that axis. The distance is ``ex*ey + ey*ez + ez*ex`` of the merged box, an exact
34-bit unsigned integer, since its largest value (3 x 65,535 squared) is below 2\ :sup:`34`.

A pass
------

A pass reads a list of n clusters (n at least 2) in position order and writes the next list.

1. The neighbour of position i is the position j with ``i-R <= j <= i+R``, ``0 <= j < n`` and j not equal to i,
   that has the smallest distance to i. On equal distances the lowest j is taken.
2. Positions i and j, i < j, form a pair when each is the other's neighbour.
3. The next list is written in position order. A pair is written once, at the place of its lower member, as a new
   cluster with the merged box, leaf flag 0 and the index of its node record as id. The upper member is dropped.
   Every other cluster is copied unchanged.
4. Each pair writes node record k with the merged box, the lower member as left child and the upper member as right
   child, each given by its id and leaf flag.

Records are numbered from 0 within a build, first by pass and then by the position of the lower member in that pass.
Leaves and records share the 10-bit id field, and the leaf flag tells them apart.

Termination and the worst case
------------------------------

Passes repeat until the list holds one cluster. Every pass merges at least once, because the pair with the smallest
distance in the list, lowest positions first on ties, is always mutual. A build of n leaves therefore takes at most
n-1 passes and writes exactly n-1 records, and the last record (index n-2) is the root. The pass counter is 9 bits
wide, and nothing times out.

Identical boxes are the worst case. All distances are then equal, so position 0 chooses 1, position 1 chooses 0, and
every later position chooses a lower position that has chosen another. Each pass merges only positions 0 and 1, and
a build of n leaves takes n-1 passes. With the pass time given below, such a build spends
``n(n+1)/2 - 1 + (n-1)(2R+12)`` cycles in its passes. For 512 leaves at R = 5 that is 142,569 cycles, or about
127 us.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Unit
     - Module
     - Function
   * - Leaf loader
     - ``leaf_loader``
     - Accepts leaf beats, checks the build length and writes list A
   * - Build controller
     - ``build_controller``
     - Sequences load, passes and drain, selects the lists, issues read addresses and counts passes
   * - Distance array
     - ``distance_array``, ``distance_unit``
     - R units, each scoring the arriving cluster against one predecessor
   * - Running minimum
     - ``running_minimum``
     - 2R+1 window slots, each holding a cluster, its best distance and its neighbour's offset
   * - Pair detector
     - ``pair_detector``
     - Finds mutual neighbours once a slot's neighbour and its partner's are final
   * - Compactor
     - ``compactor``
     - Writes survivors and merged clusters to the other list and node records to the node banks
   * - Node drain
     - ``node_drain``
     - Reads node records in index order onto the node stream
   * - Ring register
     - ``ring_register``
     - Ring stage, control register, status copy and sticky errors on ``ring_clk``
   * - Bank ports
     - ``bank_port`` (three)
     - The channel registers of one SRAM island, from the request to the bank pins and back to the read register
   * - Wrappers
     - ``sram_bank``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - The SRAM, clock-gate and synchronizer cells

A pass reads one position per cycle and never stalls, because it reads one list and writes the other, and the node
banks serve only the compactor while passes run. The window shifts every cycle whether its new entry is valid or not,
so there are no bubbles within a pass and the pipeline empties by the same shifting after the last read.

Latency
-------

The list-to-list latency L runs from the edge at which a list bank samples the read address of position p (edge 0)
to the edge at which the other list samples the record written for it. The table gives the edge at which each
register takes position p.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Edge
     - Register
     - R = 3
     - R = 4
     - R = 5
   * - 0
     - Source list bank samples the read address
     - 0
     - 0
     - 0
   * - 1
     - Read register in ``bank_port``
     - 1
     - 1
     - 1
   * - 2
     - Pass read register beside the distance array, after the list A/B select
     - 2
     - 2
     - 2
   * - 3
     - Merged boxes with the R predecessors, and their extents
     - 3
     - 3
     - 3
   * - 4, 5
     - Products, two balanced stages
     - 4, 5
     - 4, 5
     - 4, 5
   * - 6
     - Sum of products, distances valid
     - 6
     - 6
     - 6
   * - 7
     - Running minimum stage M: the arriving cluster's minimum over its predecessors
     - 7
     - 7
     - 7
   * - 8
     - Running minimum stage U: position p enters slot 0
     - 8
     - 8
     - 8
   * - 8+2R
     - Position p reaches slot 2R, and the neighbours of p to p+R are final
     - 14
     - 16
     - 18
   * - 9+2R
     - Pair decision
     - 15
     - 17
     - 19
   * - 10+2R
     - Compactor output: merged box, list and node write requests
     - 16
     - 18
     - 20
   * - 11+2R
     - Write register in ``bank_port``
     - 17
     - 19
     - 21
   * - 12+2R
     - Destination bank samples the write (L)
     - 18
     - 20
     - 22
   * -
     - Specification bound on L, 2R+13
     - 19
     - 21
     - 23

So L = 2R+12 in releases 1.0 to 1.2. Release 2.0 spends the one cycle that the specification leaves, as a fifth
register rank in each distance unit (section Release 2.0 RTL), so that L = 2R+13 = 23 at R = 5.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Register, release 2.0
     - R = 5
   * - 0 to 2
     - Source bank, read register and pass read register, as above
     - 0 to 2
   * - 3
     - Merged boxes with the R predecessors
     - 3
   * - 4
     - Extents
     - 4
   * - 5
     - Carry-save rows of each product
     - 5
   * - 6
     - The three products compressed to two vectors
     - 6
   * - 7
     - Distances valid, after one 34-bit addition
     - 7
   * - 8, 9
     - Running minimum stages M and U
     - 8, 9
   * - 9+2R to 13+2R
     - Slot 2R, pair decision, compactor output, write register, destination bank (L)
     - 19 to 23

In both releases the controller starts the next pass when the compactor flags the record of the last position, and the
next pass's first read address is sampled on the edge after the last write. A pass over n clusters therefore takes
``n + 2R + 12`` cycles from its first read to the next pass's first read in releases 1.0 to 1.2, and
``n + 2R + 13`` in release 2.0, against the specification's bound of ``n + 2R + 13`` (n + 23 at R = 5).

The read registers stand in the island channels, the list A one at the west edge, far from the distance units. The
list A/B select therefore has a register of its own beside the distance array, which keeps the select's fan-out and
the long buses from the channels out of the extent stage at the cost of one cycle for each pass. The run record of
placement run 003 (Scan stitching and the list select's own register) gives the path that led to it.

Each slot's minimum update is a single 34-bit compare and select back into the slot register. A later candidate
replaces the held one only when it is strictly smaller, because candidates reach a slot in increasing position order.
The arriving cluster's own minimum over its R predecessors has a stage of its own (M). It compares every pair of
candidates at once (ten comparisons at R = 5) and selects the one that no other beats. On equal distances the
farther predecessor wins, which is the lower position. A predecessor that does not exist, at the start of a list, is
given the distance 2\ :sup:`34` - 1, which is above every real distance. The candidates for the predecessor slots
are delayed through the same stage. The pair detector keeps a mask of the last R positions so that it knows when
slot 2R holds an upper member that has already been merged.

The SRAM gives valid read data only in the cycle after a read with ``ce_in`` high, so every read is captured in a
register on the next edge. The node drain's loop from read request to port register is four cycles deep (the request
register in ``bank_port``, the SRAM, the read register and the output register). The drain holds four records,
counting the output register, in a queue of three behind it. It issues a read only while the records read and not
yet delivered are fewer than four, and a record delivered in the same cycle already counts as gone. Without that
credit the loop would send four records in five cycles. With it the node stream carries one record per cycle while
``node_tready`` is high.

``node_tready`` arrives 445 ps into the cycle, so it is kept off the drain's deeper logic. The read decision is
computed for both of its values, and the input only selects between the two. The root beat's acceptance is flagged in
a register, and the build count increments on the following edge. The run record of synthesis run 001 (First
synthesis and window radius) gives the paths that led to both measures.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instances
     - Contents
     - Low bank, high bank
   * - ``u_list_a_low``, ``u_list_a_high``
     - List A
     - Positions 0 to 255, 256 to 511
   * - ``u_list_b_low``, ``u_list_b_high``
     - List B
     - Positions 0 to 255, 256 to 511
   * - ``u_node_low``, ``u_node_high``
     - Node records
     - Records 0 to 255, 256 to 510

Position or record p is held in the low bank when p is below 256, at address ``p mod 256``. Each bank is enabled only
in a cycle that accesses it. The loader writes list A. Odd passes read A and write B, and even passes read B and
write A.

A list word holds a cluster in bits [106:0], in the layout of the leaf beat with the leaf flag at bit 106, and zeros
in bits [127:107]. A node word is the node beat. Both layouts are tabled in the interface specification, section
Stream words.

Each island has one ``bank_port``, placed in its channel. Its ``WIDTH`` parameter is the word it carries, 107 bits
for the two list islands and 128 for the node island. A request (read or write, position, word and a last flag) is
registered onto the bank pins, with bit 8 of the position selecting the bank enable and bits [7:0] the address. Write
data is padded with zeros to 128 bits. On the edge after the bank samples a read, the read register takes the enabled
bank's word with a valid bit and the request's last flag. The flag marks the last position of a pass for the window,
and the root record for the node stream. The enables and the valid and last bits have a reset, and the address and
data registers have none.

The kit's behavioural model of the SRAM ORs each write into the old word. The bench and the project's own simulations
therefore use a model of ``fakeram_256x128`` whose writes replace the word.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Period
     - Sinks
   * - ``core_clk``
     - 889 ps (func), 10 ns (shift)
     - Every register outside the ring logic, and all six SRAMs
   * - ``ring_clk``
     - 10 ns in both modes
     - Ring stage, ring register, control register, status copy and the ring side of the crossings

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both.

Resets
------

Each reset input enters its domain through ``reset_synchronizer``, two plain flops whose first stage takes the raw
active-low input on its data pin. Assertion and release are therefore both synchronized, the output is an active-high
synchronous reset, and every flop of the domain enters and leaves reset on the same timed edge. Functional flops use
synchronous reset, because ASAP7's scan flops have no asynchronous reset. Valid, state, counter, handshake and port
flops have a reset. Pipeline data and word registers have none, and neither have the synchronizers and the held status
word. Because the ``start`` synchronizer has no reset, the ring reset must clear ``start`` before the core leaves
reset at power-on. The ring reset must also last until the core has taken its reset, on the third ``core_clk`` edge
after ``core_rst_n`` falls, since until then the handshake's core side answers the ring side from its power-up state.
The interface specification, section Resets, gives the order.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Signal
     - From
     - To
     - Scheme
   * - ``core_rst_n``
     - pin
     - core
     - reset synchronizer
   * - ``ring_rst_n``
     - pin
     - ring
     - reset synchronizer
   * - ``start``
     - ring
     - core
     - two-flop synchronizer, level
   * - Status request
     - ring
     - core
     - two-flop synchronizer
   * - Status acknowledge
     - core
     - ring
     - two-flop synchronizer
   * - Held status word
     - core
     - ring
     - qualified by the synchronized acknowledge

``start`` is a level and crosses through its synchronizer alone. Status crosses by a four-phase request and
acknowledge that the ring side starts whenever it is idle. The core loads the held status word when it sees the
request and then raises the acknowledge. The ring side copies the word when it sees the acknowledge, and then drops
the request. The word is stable from its load until the next request, so the copy never meets a changing word. The
sticky error bits live on the ring side, so ``clear_errors`` never crosses, and error and core-reset events wait on
the core side until a status word takes them.

The held word is 40 bits wide. The ring side copies its state, leaves, passes and build count, and ORs its three event
bits into the sticky errors.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Held word bits
     - Field
   * - [1:0]
     - Core state (0 idle, 1 load, 2 pass, 3 drain)
   * - [2]
     - Short-build event
   * - [3]
     - Long-build event
   * - [4]
     - Core-reset event
   * - [14:5]
     - Leaves of the last build whose passes have finished
   * - [23:15]
     - Passes of that build
   * - [39:24]
     - Build count

An event bit is the event's pending flag ORed with an event raised in the same cycle, so the word that is loaded in
that cycle carries it. Every load clears the pending flags. The core-reset flag is set throughout a core reset,
power-on included.

The held word is left out of the core reset, and after a core reset ends the core keeps the acknowledge low and loads
nothing for 48 core cycles. An acknowledge cut short by the reset may have reached the ring side's synchronizer, and
the ring side can take up to three ring cycles, plus one of phase, to copy on it (40 ns). The hold-off of 48 x 889 ps
= 42.7 ns covers that, so a new word is never loaded while an old acknowledge is still being used. The interface
specification states that cover as a hold-off of at least 42.6 ns, which 48 cycles meet at 889 ps and any slower
clock. The 1.25 GHz grade therefore needs 54 cycles (43.2 ns at 800 ps) in the same 6-bit counter; release 1.2's 48
cycles last 38.4 ns at 800 ps.

Clock gates
-----------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``, with their test enable on ``scan_enable``. Every
enable includes its domain's synchronized reset, so gated flops receive edges during reset. In the loader, the drain
and the ring register, only data flops are gated, and the valid, handshake, counter and port flops stay on the
free-running clock. Bits [41:1] of the ring register are gated, and bit 0, which drives ``ring_out_data``, is not. The
pass pipeline from the distance array to the compactor is gated with its valid bits. Its gates stay open until the
edge after the compactor flags the end of the final pass, so every valid bit is 0 when they close.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enabled
   * - Distance array and window
     - While a pass runs or its pipeline empties, and during core reset
   * - Loader
     - While a leaf beat is accepted, and during core reset
   * - Compactor
     - While a pass runs or its pipeline empties, and during core reset
   * - Drain
     - While the drain starts or issues reads, or a record returns from the node banks, and during core reset
   * - Ring register
     - While the ring stage holds a shift or capture, and during ring reset

Modes
-----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_enable`` is 1 and both clocks run at 10 ns. In ``func``,
``scan_enable`` is 0.

The shift constraints hold the ``scan_enable`` port at 1, as the mode is defined. OpenSTA passes no rising clock edge
through an ``ICG`` cell whose SE is held at 1, so a session that reads the shift constraints as they stand leaves
every register behind the five clock gates untimed. On run 011's layout it timed 2,659 hold endpoints at FF, where
the sign-off command timed 13,108. Every flow session that times the shift mode therefore lifts the case analysis on
the port after reading the constraints and holds the SE pins of the scan flops at 1 instead (``constraints/shift_timing.tcl``).
The clock gates' SE is left free, so the gated clocks propagate, and all 13,108 endpoints are timed. The functional
constraints hold the port at 0, which leaves every gate open, and OpenSTA keeps the scan inputs' hold checks with the
enable at 0. The flow's functional sessions (clock tree, global route, ECO and recovery) therefore time the hold of
every scan hop as well.

Scan
====

Scan replaces every flop with an ASAP7 scan flop after the floorplan. The place stage stitches the chains after
global placement, before the ports are buffered and the cells legalized. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread. The package sets ``SCAN_CHAINS`` to 10. Chains 0 to 8 hold the ``core_clk`` flops and chain 9
holds the ``ring_clk`` flops, so no chain mixes clocks. The core flops are cut into nine stripes of equal count from
west to east, and each chain is ordered by placement within its stripe. Each chain holds at most 1,000 flops.

Every chain ends on a flop with a reset, so ``scan_out`` is known after reset in ``func`` mode. A chain never ends on
a synchronizer's first stage, because that flop's output would then also drive ``scan_out``, and a first stage must
feed only its second stage. The SRAMs are not on any chain.

At the frozen RTL the placement of run 003 gives nine ``core_clk`` chains of 666 to 670 flops and a ``ring_clk``
chain of 95. A full load of the longest chain takes 670 cycles, or 6.7 us at 100 MHz.

``scan_enable`` reaches all 6,110 scan flops and the five clock gates. Both modes hold it at a constant, so timing
repair never buffers its net, and a trial layout that left it to repair drove every load from the port, with a slew
of about 150 ns (run 007). The place stage therefore builds its tree right after stitching. RVT buffers drive the
loads in 10 um bins, trunk buffers the leaf buffers in 60 um bins, and one root buffer beside the port drives the
trunks.

The tree is held to the shift cycle by the project's scan enable check on the final layout at SS. The tester changes
``scan_enable`` at most once a cycle, and the top keeps 4.5 ns of the 10 ns cycle for it, as it does for ``scan_in``.
The change is counted from the latest clock arrival at any cell with an SE pin (345.7 ps at SS in run 013), and it must
settle at every SE pin before the next edge, less the largest SE setup time at SS and the 27 ps setup uncertainty.
That setup time is the clock gate's, 156 ps at a 320 ps slew. The capture edge gets no credit for its own clock
latency, and the delay is measured with the 5% late derate. This leaves 10,000 - 4,500 - 346 - 156 - 27 = 4,971 ps
from the port to the last SE pin. The slew on every pin of the tree is held to the kit's max_transition of 320 ps, the
top of the SE pins' characterized tables, so the setup time above stays within them. A copy with a ``BUFx2`` in place
of the root buffer must fail the check.

Floorplan
=========

Data flows from west to east. Leaves enter on the west edge, and node records leave on the east edge. The SRAMs form
three islands in that order: list A, list B and the node banks. Each island is a pair of bank columns whose pins face
a shared channel, and the channel holds that island's ``bank_port`` registers. The channel is 18 um wide, which leaves
14 um of rows after the 2 um macro halo on each side, the shortest row beside a macro that still receives a tap. An
island is therefore 2 x 16.72 + 18 = 51.44 um wide.

Columns use R0, MX, MY or R180 only, so the SRAMs' M4 supply stripes stay horizontal under the M5 straps, and the
west column of an island is mirrored so that its pins face the channel. Each column sits flush with the core's north
or south edge. The list B and node islands abut on their pinless sides, so no sliver of rows is left between them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region (x from the core's west edge, W the core width)
     - Contents
   * - 0 to 51.44 um
     - List A island, with the leaf pins and the loader registers beside it on the west edge
   * - 51.44 um to W - 102.88 um
     - Distance array, window, pair detector and compactor, placed around the keep-out
   * - W - 102.88 um to W - 51.44 um
     - List B island
   * - W - 51.44 um to W
     - Node island, with the drain and the node pins on the east edge

The keep-out is a 24 x 24 um square for the cluster's process and thermal monitor, centred at half the die height
and at 40% of the die width from the die's west edge. It is a hard placement blockage with routing blockages on M1 to
M5, the power grid included, and the buses of the window cross it on M6 and M7. On the frozen die given below it
spans x 87.576 to 111.576 um and y 50.235 to 74.235 um from the die's origin, inside the central region.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Pins
     - Layers
   * - West
     - ``leaf_*``
     - M6 where a macro column stands behind the edge, M4 or M6 elsewhere
   * - East
     - ``node_*``
     - M6 where a macro column stands behind the edge, M4 or M6 elsewhere
   * - North
     - ``ring_*``, above the controller
     - M5 and M7
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_*``, in the middle of the edge
     - M5 and M7

The top reaches the monitor from the north edge, where the ring and the cluster's control arrive. The floorplan
leaves it a corridor on M7 from the die's north edge down into the keep-out and a landing on M6 at the keep-out's
north edge, both as routing blockages from the floorplan on. The corridor is 40 tracks at twice the M7 pitch
(5.120 um): 32 monitor wires at 0.128 um and four tracks of spacing to the block's wires on each side. It is centred
in the 9.1 um slot between the two M7 strap pairs around the keep-out's centre, so no strap crosses it and the supply
grid is unchanged. The landing is 12 M6 tracks (0.768 um) tall, lies under the corridor just inside the keep-out, and
stops 0.066 um above the nearest M6 strap. The top's wires drop there from M7 through M6 to M5, which is open inside
the keep-out. The block's M6 stays free for the window buses everywhere else, and cells are placed under the corridor.

East and west pins avoid M1 to M4 behind a column, because the macros block those layers. The floorplan script finds
macros and pins by query, and the floorplan check holds every placed design to these regions.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Followpin rails on every row
   * - M5
     - vertical
     - Straps over the rows and over the SRAMs' M4 supply stripes
   * - M6, M7
     - horizontal, vertical
     - Straps, continuous over the keep-out
   * - M8, M9
     - mesh
     - Block supply, with the supply pins on M9

Signals use M1 to M7 only. The rails and M5 straps stop at the keep-out. The strap pitches are set in the power grid
script and checked by the static drop analysis.

Sizes and margins
=================

Cell count and window radius
----------------------------

The specification estimates the block at about 50,000 cells. The radius moves the size most, so it was set after the
first synthesis, to the value from 3 to 5 whose count came nearest that estimate. Nothing is added to reach a size.
The counts below are standard cells of the mapped netlist before scan insertion, from synthesis run 001.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - R
     - Cells
     - Flops
     - Standard-cell area
   * - 3
     - 34,586
     - not recorded
     - 4,270 um\ :sup:`2`
   * - 4
     - 42,610
     - 5,355
     - 5,220 um\ :sup:`2`
   * - 5
     - 50,852
     - 6,000
     - 6,175 um\ :sup:`2`

R = 5 comes nearest, at 852 cells over the estimate, so ``WINDOW_RADIUS`` is 5. One radius step adds about 8,100
cells. The planning estimate of 26,000 cells at R = 4 was low by a factor of 1.6, mostly in the distance array, and
the planned size in these documents is now the measured one.

The list select's own register (section Latency) came later. At the frozen RTL, synthesis gives 55,915 cells
(run 003), up from 50,739 before that register, because ABC mapped more cells. The sign-off size check allows at
most 150,000. Hold repair, taps and the clock tree come on top.

Outline
-------

The core area is the standard-cell area after scan insertion plus the SRAM footprints, divided by the 53%
utilization. The outline is the die, because the die is the block's boundary in the DEF and the SIZE of the abstract
LEF, and so the slot that the GPU top reserves. It is a 2:1 rectangle with its long side east-west, and the core lies
inside it with a 2.16 um margin for the pins on every side. With the die height h and the margin m, the core is
(2h - 2m) x (h - 2m), and setting that to the core area gives h. The floorplan script rounds the core height to whole
rows and makes the die width exactly twice the die height. Because the margin is a whole number of sites, the core
width then is too. The outline was fixed when the RTL was frozen at commit 6f2c093 (R = 5), from that RTL's
synthesized netlist and the LEF footprints. The flow takes it from ``DIE_WIDTH`` and ``DIE_HEIGHT`` in the Makefile,
so later netlists do not move it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Frozen RTL, R = 5
   * - Standard-cell area before scan
     - 6,692.6 um\ :sup:`2`
   * - Scan flops, 6,110 x (1.35 - 1.08) x 0.27 um
     - 445.4 um\ :sup:`2`
   * - Standard-cell area after scan
     - 7,138.1 um\ :sup:`2`
   * - SRAM footprints, 6 x 16.72 x 84 um
     - 8,426.9 um\ :sup:`2`
   * - Core area needed, (7,138.1 + 8,426.9) / 0.53
     - 29,367.8 um\ :sup:`2`
   * - Die height h from (2h - 4.32)(h - 4.32) = 29,367.8
     - 124.42 um
   * - Core height, 445 rows of 0.27 um
     - 120.150 um
   * - Die, 2:1
     - 248.940 x 124.470 um, 30,985.6 um\ :sup:`2`
   * - Core, inside the 2.16 um margin
     - 244.620 x 120.150 um, 29,391.1 um\ :sup:`2` (53.0%)
   * - Central region width, W - 154.32 um
     - 90.30 um

Until run 010 the floorplan sized the core at 2:1 and added the margin outside it, which made the die
246.618 x 125.550 um, 1.964:1 (design review, row 19). A 2:1 slot of the same area is 248.8 x 124.4 um, so that die
would have stood 1.1 um proud of the slot at the north and south.

Each flop is counted at the area of its scan twin (``SDFHx1`` in place of ``DFFHQNx1``), because scan replacement
follows the floorplan. The SRAMs' Liberty area (8,256 um\ :sup:`2`) is not used, because the footprint is what
occupies the core. The floorplan script computes the same figures from the netlist it reads.

Hold at the SRAM inputs
-----------------------

The SRAM's single Liberty view asks 50 ps of hold on every input, 55 ps with the 10% derate for a typical-only view,
and 63 ps with the 8 ps hold uncertainty. A bank register's clock-to-output at FF is about 36 ps. With aligned clocks,
each of the 138 inputs of a bank would be 27 ps short, which costs about 1,500 hold buffers in the channels. The clock
tree instead places the SRAM clock pins about 30 ps ahead of the bank registers, which leaves 36 + 30 - 63 = 3 ps
before any wire delay. The same advance brings the read data 30 ps earlier to the read register, and it takes 30 ps
from the short write path across the channel. These figures rest on the abstract SRAM model and are estimates.

Hold margin for the top
-----------------------

Every hold check between the block's own registers and SRAMs keeps at least 6 ps at SS and FF in both modes on the
final layout, and every port keeps at least 0, as signed off. The sign-off command's closing notes (section asap7,
at 20,000 cells and more) found hold inside a block 4 to 6 ps worse in flat timing of the top than in the block
alone, and the 6 ps leaves that much for the GPU top's flat timing.

Only the global route stage adds cells, so its hold target carries the loss from its estimate to the extracted wires
as well. On run 011 (``make hold-loss``) the endpoints under 30 ps at the global route lost up to 11.6 ps of hold at
FF once extracted, 10.6 ps at the 99.9th percentile, and no endpoint came within 30 ps at SS. The global route
therefore repairs hold to 18 ps (6 + 11.6, rounded up). Release 1.1 (run 013) measured up to 12.5 ps at FF, 11.2 ps at
the 99.9th percentile, and the worst internal endpoint still had +7.8 ps once extracted. The ECO stage repairs any endpoint still under 6.5 ps at SS
or FF by moving cells on its path to a slower threshold voltage, and the leakage recovery keeps 6.5 ps. The extra
0.5 ps covers the difference between the flow's extraction and the sign-off command's, which stayed within 0.2 ps
in runs 008 to 011. The project's
timing check holds the final layout to these margins in each mode at SS and FF.

Static drop
-----------

The static drop limit is 3% of the supply on each rail, with each SRAM counted at 5 mW at full rate (30 mW in all).
The analysis runs at the typical corner, where 3% of 0.7 V is 21 mV. With the standard cells estimated at about
20 mW, the block draws about 70 mA, so the grid may present about 0.3 ohm of effective resistance per rail from the
M9 pins. The SRAM current enters at the islands, which is why M5 straps run over the SRAM stripes. The 3% is the
block's own share, measured from its M9 pins, because the drop of the GPU's grid above them adds to it and is
budgeted at that level.

Leakage
=======

Timing is closed first, with whatever threshold voltages the critical paths need. Cells with slack are then moved to
a slower threshold voltage, SLVT to LVT and LVT to RVT, on the closed and routed database. SLVT must end at most at
28% and RVT at least at 35% of the standard cells, counting neither taps, fill nor decap. The GPU carries twelve
blocks, so each microwatt of the block's leakage counts twelve times. The Vt counts and a TT leakage report by Vt
class, with the SRAMs apart, are recorded before and after the recovery.

The recovery is a stage of its own between the timing ECO and the fill (``flow/recover.tcl``). A threshold-voltage
swap keeps the cell's footprint and pins, so no wire changes and the extraction of the routed database stays valid.
The stage times the extracted wires at SS and FF and works in rounds, from 400 ps of slack down to 6.5 ps. Each
round moves every data cell whose worst setup slack is above the round's threshold one step slower, then gives back
the cells on each path that breaks a margin, and the cells that load a net of that path. Then every remaining cell
with slack above the setup margin is tried alone. The margins are:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Margin
     - Reason
   * - Setup at SS
     - 5 ps
     - The flow's extraction and the sign-off command's gave the same worst setup slack at SS within 0.1 ps in runs
       008 and 009 (+26.7 and +25.6 ps both ways) and the same worst hold slack at FF (-0.8 and +3.5 ps), and
       within 0.2 ps in run 010 (+19.4 against +19.2 ps). The recovery moves thousands of paths close to the
       margin, so it keeps 25 times that difference. In run 011 the flow read +5.0 ps after the recovery and the
       sign-off command +5.009 ps.
   * - Hold at SS and FF
     - 6.5 ps
     - As the ECO stage (section Hold margin for the top). An endpoint already under it may not lose more than
       0.25 ps, the drift that far swaps cause through input capacitance and the incremental timer.
   * - Slew and capacitance
     - the limits
     - No new violator.
   * - Port registers' clock window
     - 4 ps inside 5% of the period
     - For the clock tree, with the arrivals that the port budgets use.

The clock tree is moved only as a whole, so that every branch slows by the same factor, and only when setup, hold
on the functional and scan paths, the clock slew and the port registers' window still hold. Each mode is timed on
the final layout in a session of its own, because OpenSTA's modes take their constraints before the wires are read,
which would place the port budgets on unwired clock arrivals. The stage writes, for every cell left on LVT or SLVT,
why it stays and the slack it had with the next threshold voltage when tried alone.

Spare cells
===========

The block carries 600 spare cells for metal-only ECOs, about 1% of the 60,407 standard cells of run 011, and 107
tie cells that hold their inputs. Every spare is RVT, and every spare, tie cell and net that the spares add has a
name that starts with ``spare_``, so you can find them by query in any database or netlist of the flow. An ECO that
uses a spare rewires its inputs and output in metal and leaves the base layers as they are.

Mix
---

.. list-table::
   :header-rows: 1
   :widths: 16 22 9 11 42

   * - Kind
     - Cell
     - Count
     - Inputs
     - Use
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 90
     - high
     - Polarity fixes, and the select of a spare multiplexer
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 60
     - low
     - A second copy of a net, or delay on a short path
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 80
     - low
     - Qualifying terms in control logic
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 80
     - high
     - Control logic, and a synchronous reset from an active-high reset
   * - AND2
     - ``AND2x2_ASAP7_75t_R``
     - 60
     - low
     - Enables, and a synchronous reset from an active-low reset
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 50
     - high
     - Two-term sums of products in select and compare logic
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 50
     - high
     - The dual of AOI22
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 40
     - high
     - Compare, parity, and a controlled inversion
   * - Multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 40
     - high
     - A 2:1 multiplexer, with a spare inverter on the select
   * - Flop
     - ``SDFHx1_ASAP7_75t_R``
     - 50
     - D low
     - A state bit or a pipeline stage on ``core_clk``

Most logic ECOs change a condition in control logic, so inverters, NAND2 and NOR2 are 250 of the 600. The kit
has no MUX2 cell, so an AO22 with a spare inverter on its select takes that place. Every flop of the block resets
synchronously, and no ASAP7 scan flop has a reset pin, so a spare flop gets its reset from a spare AND2 or NOR2 in
front of its D. The sizes are x1 and x2 because the flow does not use the kit's xp sizes.

Each gate's inputs are tied at the state of its lowest TT leakage in the kit's Liberty: all low for BUF, NAND2 and
AND2, and all high for the other gates. The spares within a 20 um tile share one TIELO and one TIEHI, so an ECO
cuts only a short stub from the tie. The gates, the tie cells and the tie nets are dont_touch, so placement repair
and the timing repairs of the later stages never resize, buffer or remove them.

Spare flops
-----------

The spare flops are ``SDFHx1`` on ``core_clk`` with D tied low. They are not dont_touch, because the clock tree
builder stops on a dont_touch sink (ODB-0370), so the tree clocks them like any free-running register and an ECO
needs no clock wiring. They still stay RVT ``SDFHx1``: every ``SDF*`` cell is dont_use for the repairs, the ECO stage
skips every ``spare_`` cell, and the recovery stage moves only LVT and SLVT cells.

The spare flops are stitched into the nine ``core_clk`` chains by location, and their scan enable joins the scan
enable tree, so every flop is on a chain with the spares in. Each chain takes the spare flops of its own stripe after
the other flops, walked from the spare nearest the last of them. A spare flop hangs on the free-running tree among
gated registers, and walked among them its short scan hops took 126 hold buffers after the clock tree, against 13
this way. No chain ends on a spare flop, because an ECO that uses one replaces its tied D, and a chain must end on a
flop that reset sets (section Scan).

Placement
---------

The place stage adds the spares after global placement and before the chains are stitched. It counts the globally
placed cells in bins of 10 x 10 um, leaving out the SRAMs with their 2 um halo and the keep-out, and gives each bin a
share of the 600 spares in proportion to its cell count, rounded by largest remainders. Each spare starts at the
place of a cell of its bin, spread over the bin's cells, and the kinds are interleaved along the bins from west to
east, so every region gets every kind. Detailed placement then legalizes the spares with the other cells, so none
lands in the keep-out or on an SRAM.

In release 1.1 (run 013) the place stage put the spares as below, on the same global placement as run 011's.
Placed cells are the standard cells of the legalized design without taps and spares. Legalization moves a spare by
0.36 um on average and by 0.94 um at most.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 16 18

   * - Region
     - Placed cells
     - Spares
     - Spare flops
     - Tie cells
   * - List A island
     - 1,787 (3.1%)
     - 15 (2.5%)
     - 1
     - 6
   * - Knot
     - 39,935 (69.5%)
     - 425 (70.8%)
     - 35
     - 65
   * - List B island
     - 11,009 (19.2%)
     - 114 (19.0%)
     - 10
     - 18
   * - Node island
     - 4,742 (8.3%)
     - 46 (7.7%)
     - 4
     - 18

The list A island has a little less than its share, partly because the port buffers on the west edge are added after
the spares. The spares and their ties take 79 um\ :sup:`2`, which raises the utilization of the frozen outline by
0.27 points, and they leak 0.063 uW at TT. Adding them takes about a second of the place stage. The table compares
the place and clock tree stages of run 011, without the spares, and run 013, with them. A trial placement on run
011's floorplan at 4 threads gave the same figures and the legalization moves above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Without spares
     - With spares
   * - Worst setup slack at SS after placement (ps)
     - -45.56
     - -45.61
   * - Total negative slack at SS after placement (ps)
     - -1,654.7
     - -1,638.1
   * - Cell area after placement (um\ :sup:`2`)
     - 15,834
     - 15,913
   * - ``core_clk`` chain lengths
     - 666 to 670
     - 673 to 675
   * - Scan chain wire between flops (um)
     - 10,010
     - 11,233
   * - Scan enable leaf buffers
     - 359
     - 363
   * - Hold buffers after the clock tree
     - 1,524
     - 1,700
   * - Worst setup slack at SS after the clock tree (ps)
     - 4.2
     - 2.8

Setup slack for a spare
-----------------------

At SS a spare gate adds 23 ps (``INVx2``) to 59 ps (``AO22x1``) with a 30 ps input slew and a 3 fF load, from the
kit's SS Liberty. The detour to a spare up to 10 um away and its derate add about 15 ps (estimate), and the
recovery's setup margin is 5 ps. A path can therefore take one spare gate with at least 80 ps of setup slack and two
with at least 150 ps. The table gives the setup slack at the data input of every flop of run 011's final layout,
timed at SS with the flow's extraction of that layout and grouped by unit. The worst slack is +5.0 ps, as sign-off
reads it.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 12 12 12

   * - Flops
     - Count
     - Worst (ps)
     - Median (ps)
     - 80 ps or more
     - 150 ps or more
   * - Distance array, extents
     - 240
     - 5.0
     - 9.9
     - 0%
     - 0%
   * - Distance array, first product stage (sum and carry)
     - 840
     - 5.0
     - 11.4
     - 18%
     - 12%
   * - Node stream registers
     - 130
     - 5.6
     - 27.8
     - 2%
     - 0%
   * - Loader, leaf word
     - 106
     - 7.0
     - 22.3
     - 1%
     - 0%
   * - Running minimum, slot update
     - 170
     - 9.6
     - 104.2
     - 64%
     - 27%
   * - Running minimum, arrival stage
     - 188
     - 5.6
     - 406.7
     - 97%
     - 97%
   * - Drain, other registers
     - 560
     - 10.9
     - 287.9
     - 96%
     - 95%
   * - Distance array, second product stage
     - 480
     - 40.3
     - 339.7
     - 99%
     - 91%
   * - Distance array, sum of products
     - 279
     - 41.3
     - 337.9
     - 97%
     - 76%
   * - Compactor
     - 391
     - 46.3
     - 249.0
     - 94%
     - 74%
   * - Window slots
     - 1,243
     - 50.2
     - 705.3
     - 100%
     - 99%
   * - Loader, other registers
     - 24
     - 76.4
     - 122.2
     - 96%
     - 17%
   * - Build controller
     - 129
     - 78.6
     - 288.3
     - 99%
     - 93%
   * - List bank ports and pass reads
     - 582
     - 132.9
     - 249.3
     - 100%
     - 91%
   * - Pair detector
     - 223
     - 183.9
     - 333.4
     - 100%
     - 100%
   * - Distance array, predecessor boxes and history
     - 423
     - 344.0
     - 655.8
     - 100%
     - 100%
   * - Ring register and crossings
     - 102
     - 284.5
     - 5,320.2
     - 100%
     - 100%

The pair detector, the list bank ports, the ring and its crossings can take a spare on every path. The window slots,
the arrival stage of the running minimum, the second product stage and the sum of products in the distance array, the
build controller, the compactor and the drain's other registers can take one on almost every path. The extents and
the first product stage of the distance array, the node stream and leaf word registers at the ports, and most of the
slot minimum update have no room for a spare. An ECO there must also move cells of its path to a faster Vt, which
costs leakage and Vt mix. The spares' places follow the cell density, not the slack, so most of them are in the knot
beside the distance array, and an ECO in the pair detector or the compactor usually takes a spare from a neighbouring
bin.

Release 1.2 ECO
===============

Release 1.2 changes one rule of the reported state as a metal-only ECO on release 1.1's final database (run 013).
Two cycles of each build read idle in release 1.1 although the build is not finished: the cycle after the last
pass ends, before the drain's first read (``build_finished`` high), and the cycle after the root beat is accepted,
before ``builds`` counts it (``root_delivered`` high). Release 1.2 reads both as drain, which the interface
specification states in section Register map. In the RTL the drain term of the state encoding becomes ``draining |
build_finished | root_delivered``, with the priority (pass, load, drain, idle) unchanged. Only the state code of
those two cycles moves, from 0 to 3, and no register is added or removed.

Release 1.1's RTL, scripts and database stay as they are. The RTL and testbench changes are patches in ``eco/``,
which make applies to a copy under ``build/roach_ploc_eco/src``. The frozen synthesis script synthesizes the patched
copy, and that netlist is what sign-off's ``equiv`` proves the ECO netlist against. The ECO scripts then run on
release 1.1's final database.

Netlist mapping
---------------

The change is mapped on the drain's busy term, where the state logic already reads it. The drain is busy while it
reads or holds committed records, and one AND4 (``_060859_``) forms the inverse of that term from the QN outputs of
``drain_reading_reg`` and the three ``u_node_drain.committed`` bits. Its output net (``_014112_``) reaches no
register but the two state bits of the held status word, so both new terms can enter it without touching anything
else. The registers hold D and drive QN, so ``build_finished`` and ``root_delivered`` come in inverted, and three
spares do the work:

.. list-table::
   :header-rows: 1
   :widths: 26 34 18 22

   * - New net
     - Function
     - Spare
     - Place (um, cell centre)
   * - ``eco_drain_busy``
     - INV of the busy term's inverse
     - ``spare_inv_83`` (INVx2)
     - 191.538, 92.475
   * - ``eco_finished_or_delivered``
     - NAND2 of the two registers' QN
     - ``spare_nand_74`` (NAND2x1)
     - 195.534, 100.305
   * - ``eco_drain_term_n``
     - NOR2 of the two, read by the busy term's former loads
     - ``spare_nor_74`` (NOR2x1)
     - 192.294, 100.575

``eco_drain_term_n`` is low whenever the drain is busy, a build has finished its passes or a root beat waits for
the count, which is the patched RTL's drain term inverted. The ECO script finds every object by query: the state
bits by name, the AND4 as the one gate that reads exactly the drain's busy registers, with a check that its output
reaches only the two state bits, and the spares as the nearest free spare of each cell to the mean place of what it
connects to. It passes over a spare whose tie net has wire on a layer that the signal nets leave alone, so that
layer can be held. Sign-off's ``equiv`` proves the result against the resynthesized patched RTL, and ``rtl``
against the patched RTL.

The plan's smallest mapping works on the held word's two next-state nets and the load enable instead: y =
(``build_finished`` or ``root_delivered``) and ``status_load`` and XNOR(D1, D0), and each D becomes D or y. On
release 1.1's database it needs six spares and reroutes 15 nets, and the nearest AO22 spares stand 15 and 20 um from
the state bits. Run 014 tried it. It missed setup by 33.3 ps at SS on ``status_word[1]_reg``, whose next-state path
lost 309 ps to the three spares in series and their wires, and it left three corner spacing errors. Routed, it had
eight rerouted nets longer than 20 um, up to 55.2 um. The drain term mapping reroutes 9 nets, none of them the
status word's, of which four are longer than 20 um, up to 42.7 um, so it reroutes fewer long nets as well as fewer
nets. The script still has the load enable mapping (``ECO_MAPPING=load_enable``) for the record.

Nets and layers
---------------

The ECO reroutes nine nets. Each loses all its old wiring and is routed again whole, so no stub of an old connection
stays on a pin that moved. Lengths are of the routed wire segments in release 1.1 and in release 1.2 (run 016).

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Net
     - Change
     - Release 1.1 (um)
     - Release 1.2 (um)
   * - ``_000001_``
     - ``build_finished_reg/QN``, gains the NAND2's input
     - 9.2
     - 22.7
   * - ``_002614_``
     - ``root_delivered_reg/QN``, gains the NAND2's input
     - 35.9
     - 42.7
   * - ``_014112_``
     - The busy term's inverse, now read by the INV alone
     - 25.9
     - 22.6
   * - ``eco_drain_busy``
     - New
     - none
     - 8.5
   * - ``eco_finished_or_delivered``
     - New
     - none
     - 3.7
   * - ``eco_drain_term_n``
     - New, read by ``_060860_`` (INV) and ``_101806_`` (OR3)
     - none
     - 6.6
   * - ``spare_high_9_4``, ``spare_low_9_4``, ``spare_high_9_5``
     - Tie nets that lose the three spares' inputs
     - 19.5, 27.2, 32.7
     - 17.5, 13.8, 23.3

Every spare gate, tie cell and tie net is dont_touch in release 1.1, and OpenROAD refuses to connect or disconnect
a pin of either (ODB-0369 to ODB-0373). The script clears dont_touch on the three spares and their tie nets, edits,
and sets it again on the tie nets, and the finish stage sets it on every spare and tie cell still unused.

The nine nets had wire on M1 to M4 and V1 to V3 in release 1.1, and the new wires are routed on M2 to M4, reaching
the pins through V1. M1 changes because a V1 via carries an M1 enclosure on each pin that it lands on. V4 to V8 and
M5 to M9 are held, the supply layers V7, M8, V8 and M9 among them. The finish stage fails if the sign-off
configuration holds a layer that a rerouted net had or has wire on, or leaves out one that none did.

Routing only the changed nets
-----------------------------

A detailed route on the whole database moves neighbours and clock trunks, so the changed nets are routed in a scratch
session read from the edited DEF (a session read from the database crashes once nets are made special). There every
other net is made special, with its wire segments and vias copied as special wiring, and global and detailed routing
take only the nine nets. The routed DEF's entries for those nets are turned into wiring steps, and the finish stage
writes them into the edited database with the wire encoder. Every other net keeps its wire exactly as release 1.1's
database encodes it. A database read back from the whole routed DEF holds the same shapes but encodes every wire
afresh, and the extraction builds other RC trees from it. In run 015 that moved clock latencies by up to 12 ps and
the Liberty models' port arcs by up to 15 ps, with no shape changed outside the nine nets.

The router applies corner spacing loosely against special wiring, which left three errors in run 014, so the finish
stage checks the result with every net regular, in a window around the changed nets, and fails on any marker that
names one of them. The ECO takes about 3 minutes.

Slack of the changed paths
--------------------------

The table gives the worst slack in ps of every path through each rerouted signal net, on release 1.1's final
layout and on release 1.2's, each on its own extraction (run 016, ``make eco-paths``). Hold at SS and FF is the
worst in each mode. Shift mode reads the same hold and over 9 ns of setup.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Net
     - Endpoints
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``_000001_``
     - 81
     - 113.9 to 83.7
     - 83.9 to 108.1
     - 505.4 to 493.4
     - 28.6 to 39.7
   * - ``_002614_``
     - 19
     - 132.6 to 112.4
     - 85.1 to 98.6
     - 511.6 to 500.6
     - 32.2 to 40.2
   * - ``_014112_``
     - 2
     - 485.0 to 427.2
     - 220.9 to 263.0
     - 682.4 to 656.6
     - 102.1 to 123.1
   * - ``eco_drain_busy``
     - 2
     - 427.2
     - 263.0
     - 656.6
     - 123.1
   * - ``eco_finished_or_delivered``
     - 2
     - 474.5
     - 229.6
     - 673.3
     - 98.7
   * - ``eco_drain_term_n``
     - 2
     - 427.2
     - 229.6
     - 656.6
     - 98.7

The two register outputs lose up to 30 ps of setup, because each now also runs to the NAND2 east of the status
word, and their worst paths keep more than 83 ps. Every changed path gains hold. The block's worst setup and hold
are on other paths and do not move (run 016).

Release 2.0 speed grade
=======================

Release 2.0 is a faster grade of the same block for a GPU part that clocks its ray-tracing clusters at 1.25 GHz at
the same supply. It keeps release 1.2's function with the state rule in the RTL, the window radius, the outline,
pins, keep-out, corridor and supply pins, so that the GPU top swaps the views and moves nothing. The core clock is
800 ps at SS, and every other target is the specification's, including every figure that is held in cycles: the pass
bound, one leaf beat and one node record per cycle, and the testbench's bound on each build. The list-to-list latency
may grow by one cycle, from L = 2R + 12 to the bound of 2R + 13.

Levels and the core period
--------------------------

The speed grade is the level ``roach_ploc_1g25`` beside ``roach_ploc``, with the same top module, clocks, modes and
port names. Each level gives its core period once, in its design description (``design.json`` at 889 ps,
``designs/roach_ploc_1g25.json`` at 800 ps), and everything else reads it from there:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - User
     - How it takes the period
   * - Synthesis
     - The ABC target is the period less 390 ps (499 ps at 889 ps, 410 ps at 800 ps)
   * - Constraints of both modes
     - ``constraints/core_period.tcl`` reads the description named by ``LEVEL_DESIGN``, which the Makefile exports and
       each sign-off configuration sets for its modes. It gives the ``func`` clock and the six ``set_max_delay``
       bounds of the resets and crossings, which keep the functional period in ``shift`` too.
   * - Leakage recovery
     - The port registers' window is 5% of the ``func`` clock's period less the guard
   * - Four-state reset simulation
     - ``scripts/reset_sim -design FILE`` runs the core clock at the description's period
   * - Testbench
     - The sign-off command passes the first clock's period to every run

You select a level with ``make LEVEL=roach_ploc_1g25``, which builds under ``build/roach_ploc_1g25``. Until release
2.0 has RTL of its own, the level synthesizes release 1.2's patched RTL from ``make eco-sources``. Release 1.1 built
from this scheme gives the same netlist and placed database as before, byte for byte (run 017), so the ``[frozen]``
start of release 2.0 still rebuilds.

Testbench at both periods
-------------------------

The testbench holds at any core period (section Verification), so that it can be locked before the RTL of release
2.0 changes. At 889 ps it runs as before on releases 1.1 and 1.2, with the same slot, sweep builds and reset trials,
and the hold-off trials pass. At 800 ps on release 1.2's RTL eleven runs pass and ``core_reset`` fails in all 13
hold-off trials, because that RTL holds off 48 cycles where the specification needs 54 (run 017). The
``roach_ploc_1g25`` configuration lists that run in ``signoff/pending`` until release 2.0's RTL lands.

Trial at 800 ps
---------------

Release 1.2's RTL synthesized for 800 ps and placed on release 1.1's floorplan misses by 111.9 ps after placement and
by 84.0 ps after the clock trees (run 017). Every placed miss is a port path: ``node_tready`` into the drain's output
register (-111.9 ps) and ``leaf_tvalid`` into the loader's write register and clock gate (-89.3 ps). After the clock
trees six endpoints of the distance array miss as well, by up to 14.0 ps, and every other stage of the pass pipeline
keeps at least 64 ps. Synthesis at 800 ps maps 31.3% of the cells to SLVT, above the specification's 28%.

The RTL of release 2.0 therefore starts from these changes, each taken from the trial's paths:

* The loader's clock gate opens on ``leaf_tready`` alone and the write register loads in every open cycle, so that
  ``leaf_tvalid`` reaches only the write valid and the beat counters, as their last select.
* Each drain register's next value is computed for both values of ``node_tready``, and the input selects between
  them last, as the read decision already does.
* The second product stage compresses the three carry-save products to two vectors, so the sum stage is one 34-bit
  addition.
* The cycle of latency goes into the distance array as a fifth stage, with the logic of the extents, products and
  sum rebalanced over five stages. It is estimated at 90 to 130 ps on the array's worst stage, for about 450 to 590
  flops, and costs each pass one cycle (115 cycles on the workload, whose bound keeps about 24 cycles).
* The clock tree balances the datapath gate's branch, which clocks the distance stage's capture registers 55 to
  59 ps before their launching registers.
* The hold-off after a core reset grows to 54 cycles.

Release 2.0 RTL
---------------

Release 2.0's RTL is a revision of its own. The modules that change are whole files in ``rtl_1g25/``, the others
come from ``rtl/``, and ``designs/roach_ploc_1g25.json`` lists the set. Release 1.1's ``rtl/`` is unchanged, so that
one checkout builds releases 1.1, 1.2 and 2.0. The function is release 1.2's, and the top keeps ``core_reset``,
``status_next``, ``status_load``, ``build_finished`` and ``root_delivered`` with the same meaning.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``roach_ploc``
     - Holds off 54 cycles after a core reset
   * - ``build_controller``
     - Release 1.2's state rule: ``build_finished`` and ``root_delivered`` read as drain
   * - ``leaf_loader``
     - The clock gate opens on the registered ``leaf_tready``, and the write register loads in every open cycle.
       ``leaf_tvalid`` selects only the write valid, the beat counter and the build's state registers.
   * - ``node_drain``
     - Every register that ``node_tready`` steers has its next value computed for both values of the input, which
       selects last through one AND-OR gate a bit
   * - ``distance_unit``
     - Five register ranks: merged boxes, extents, each product's carry-save rows, the three products compressed to
       two vectors, and the distance after one 34-bit addition
   * - ``distance_array``
     - ``STAGES`` is 5, which moves the taps of the arriving cluster, its valid and its last with the distances

The fifth rank is the one cycle of list-to-list latency (section Latency). It stands at the merged boxes, so the
extent stage holds only the subtraction and the clamp, and the arriving cluster's fan-out to the five units ends in
the first rank. The running minimum, pair detector and compactor are unchanged, since a register there makes L = 24
or misaligns the window with its distances. The distance array grows by 68 flops a unit less the 28 of the resolved
products, and synthesis at 800 ps gives 6,544 flops against release 1.2's 6,110 (run 018).

Synthesis takes every input of the logic as arriving at the clock edge, so it folded ``node_tready`` into the drain's
load logic twice over. A multiplexer with a hold input became a register enable, which put ``node_tready`` two gates
ahead of a 148-load fan-out, and ABC shared the logic of both data inputs. The drain therefore writes its last select
as AND-OR gates on nets marked ``late_select``, and the synthesis script maps the gates that drive such nets in an ABC
run of their own. With no marked net, as in release 1.1, the script runs the single mapping as before.

None of the changes moves a cycle of the load tail or the drain head. The smallest margin of a build to its own
bound is 2 cycles in every run without stalls (4 in ``back_to_back``), at both periods, and a 2-leaf build takes 31
cycles of its 33. The random runs stall both streams and reach the bound itself once, within their 8 cycles of
allowance. The workload takes 11,014 cycles against a bound of 11,038 (run 018).

Release 2.0 layout
------------------

Release 2.0 uses release 1.1's floorplan, power grid, pins, scan stitching, spares and flow scripts, at 800 ps. One
setting differs by level: the clock tree stage moves each SRAM island's clock feed up the tree until the banks'
inputs keep 25 ps of hold on placement wires, where release 1.1 stops at 0. At 800 ps the list A banks stopped at
14.2 ps and lost 15 ps of it to the extracted wires, below the 6.5 ps that the ECO stage keeps, and their inputs'
registers and inverters were RVT already. With the margin the banks are clocked 76 to 102 ps ahead of their channel
registers at SS and keep at least 25 ps on placement wires. The layout closes at +5.0 ps of setup after the leakage
recovery, with 10.7 ps of internal hold at FF (run 019).

The abstract leaves each pin an access area free of cover on its layer. Release 2.0's router ended
``node_tdata[17]``'s M6 wire 21 nm inside ``node_tdata[16]``'s access area, so the views stage covers, on its layer,
any part of another net's wire or special wire that lies in a pin's access area and outside its own net's, at least
the layer's minimum spacing from the pin (design review row 35). Release 2.0's abstract has that one cover more than
release 1.2's, and the abstracts of releases 1.1 and 1.2 have none.

Throughput
==========

The leaf stream takes one beat per cycle, so a build of n leaves loads in n cycles. Each pass takes the time derived
in section Latency, and the node stream sends one record per cycle while ``node_tready`` is high. The next build
loads while the previous one drains, and its passes start once the drain has issued the read of the previous build's
last record.

The workload run of the testbench sends back-to-back builds with ``node_tready`` held high and prints the figures
defined in the interface specification, section Throughput figures. They are held to this bound::

   build_cycles - pass_clusters - passes * (2 * window_radius + 13) - 8 * builds <= 0

The bound allows the specification's 2R+13 cycles of latency for each pass, and eight cycles for each build to cover
the load tail and the drain head. Releases 1.0 to 1.2 need one cycle less for each pass, and release 2.0 takes the
2R+13 cycles exactly. The bench also fails any single
build over its own share of the bound, with eight cycles of slack in the runs that stall the streams at random. A
2-leaf build, for example, takes one pass of 2 + 2R + 12 cycles and may take 2 + 2R + 13 + 8 cycles in all (33 at
R = 5). Sign-off holds the workload's figure as the goal ``pass_bound_excess_cycles``.

At R = 5 the workload run on the RTL prints these figures (release 2.0 from run 018).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Releases 1.0 to 1.2
     - Release 2.0
   * - ``build_cycles``
     - 10,899
     - 11,014
   * - ``pass_clusters``
     - 8,329
     - 8,329
   * - ``passes``
     - 115
     - 115
   * - ``builds``
     - 8
     - 8
   * - Left side of the bound
     - -139
     - -24
   * - Workload build time at the grade's clock
     - 9,689 ns at 889 ps
     - 8,811 ns at 800 ps

Verification
============

The testbench is self-checking. It reads the case files of the radius set in the package and compares every node
beat with the reference model's. Throughout every run it checks that ``leaf_tready`` and ``node_tvalid`` are low while
the core is in reset, that a stalled node beat holds, that ``node_tdata`` and ``node_tlast`` hold while
``node_tvalid`` is low, that the ring outputs are low while the ring side is in reset, and that each ring signal
passes exactly one register stage. Every run starts with both resets at power-on, offers its builds back to back so
that the next build loads while the previous one drains, and reads the status over the ring afterwards. The eleven
runs below are those of the sign-off bench, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run or check
     - What it covers
   * - ``+test=small``
     - Builds of 2 to 16 leaves back to back, with equal distances, inverted and extreme boxes
   * - ``+test=sizes``
     - Builds of 256, 257 and 512 leaves
   * - ``+test=identical``
     - Identical boxes, one merge per pass (a 128-leaf build, then builds of 12 points and 9 full-range boxes)
   * - ``+test=errors``
     - Builds of 1, 513, 4, 1, 2, 1,030 and 16 leaves, each alone with its status read and cleared, then a short
       error cleared while a long build ends between the capture and the update, then six short-build events
       against clearing updates, one on every phase of the status copy period, then all of them back to back
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Eight builds of random size from 2 to 512, with gaps of 1 to 4 cycles in ``leaf_tvalid``, ignored leaf bits
       set at random in every other build, and ``node_tready`` stalls of 1 to 4 and of 5 to 40 cycles, in idle
       cycles and mid-drain
   * - ``+test=start_clear``
     - ``start`` cleared while a build is half loaded (state reads load), the build completing with ``leaf_tready``
       then low for 1,000 cycles, and ``start`` set again for the builds behind it
   * - ``+test=core_reset``
     - A core reset alone mid-load, mid-pass and mid-drain of a 256-leaf build with the next build queued, a new
       build offered from inside the reset and accepted within 16 cycles of its end, then core resets swept
       2 core cycles apart across a whole status handshake (34 at 889 ps, 38 at 800 ps), with ``core_reset`` and
       the rest of the status read after each reset
   * - ``+test=ring_reset``
     - A ring reset alone mid-build with capture, shift and update inside it, mid-shift, and while idle with no
       ring traffic. A sticky error is cleared by it, a shift starts right after it ends, and the build in progress
       completes with ``leaf_tready`` low after it.
   * - ``+test=back_to_back``
     - 300 back-to-back 2-leaf builds with the build count read over the ring while they run, then ``start``
       cleared while idle and the exact count read
   * - ``+test=workload``
     - The workload (three random builds, a 512-leaf build, a 2-leaf build, three random builds) with
       ``node_tready`` held high, the throughput figures and the activity for power
   * - SRAM model test
     - The project's model of ``fakeram_256x128``, a word written twice included (Icarus)
   * - Four-state reset simulation
     - No control or scan output is unknown after reset, and a 4-leaf build completes after it (Icarus, on the RTL).
       A copy of the RTL with one reset removed must fail it.
   * - Scan shift simulation
     - A pattern shifted through every chain of the placed netlist (Icarus)
   * - Floorplan check in CI
     - Utilization, keep-out, pin sides and layers, macro orientation, rows beside macros, chains and routing layers.
       A rotated macro and a cell moved into the keep-out must fail it.

The bench runs pass on the RTL at R = 5, and the SRAM model test passes. Every run without ``node_tready`` stalls
checks that each record after the first follows its predecessor in the next cycle, so the node stream's rate of one
beat per cycle is measured. The four-state reset simulation passes its 18 checks on the RTL and fails on the copy
with a reset removed. The scan shift simulation passes on all ten chains of the placed netlist of run 003. The
floorplan check passes on the placed designs of runs 002 and 003 and fails on both of its fault cases. Timing at SS
and FF after the clock tree, the crossings check on the final netlist, static drop and the sign-off goals are
planned.

Release 1.2's testbench patch adds a twelfth run and tightens every ring capture. A capture that reads idle must
match, at the ports, some core cycle in the 12 ``ring_clk`` cycles before it in which no build was loading, no record
was pending, the core was past its hold-off and the count of root beats accepted equalled ``builds`` (modulo
2\ :sup:`16`). The bench keeps 2 us of that history. Captures within 16 ``ring_clk`` edges of a ring reset's end may
read all zeros, as the interface specification allows. The new run, ``+test=status_sweep``, sends isolated 2-leaf
builds in slots of a whole number of core cycles just over a whole number of status handshakes, so each build's
status loads fall up to one core cycle later against the build than the last build's did, and every phase of both
windows is met. At 889 ps that is 70 builds in slots of 3,983 cycles (59 handshakes and 887 ps), and at 800 ps 77
builds in slots of 3,001 cycles (40 handshakes and one cycle). Each build gets a capture 20 cycles after its first node
beat is offered and one 20 cycles after its root beat is accepted. A wrapper around the bench
(``tb/status_word_check_tb.sv``, RTL only) checks the RTL's next status word in every core cycle of every run by the
same rule. ``scripts/eco_bench.sh`` runs both on the patched RTL, where they must pass, and on release 1.1's RTL and
two mutants that each drop one new term, where each must fail in its own window. The sweep meets each window in
exactly one build, so each window at the ports rests on one capture; the per-cycle check sees every cycle.

The patch also ends the ``core_reset`` run with hold-off trials, one for each core cycle of a ``ring_clk`` period
(12 at 889 ps, 13 at 800 ps). Each resets the idle core, raises a short-build event in the first cycle after the
specification's hold-off, and captures 15 ns later. The first word loaded after the hold-off carries both the
core-reset and the short-build event, so a capture that shows the core reset alone read a word loaded inside the
hold-off.

The bench takes the core period from ``+period_ns``, which it requires, and rounds it to whole picoseconds once.
Every count that stands for a time on the ring side is derived from it (run 017 lists them), and the bench checks
its own arithmetic before the first edge: the sweep must step more than 0 and at most one cycle per build and cover
a whole handshake, the reset trials must cover a handshake, and the hold-off must be the fewest cycles that last
42.6 ns. ``scripts/bench_periods.sh`` runs the release 1.2 bench at 889 ps and 800 ps, compares the printed slot,
builds, trials and hold-off with the values above, and shows that a copy with the old slot rule, a fixed 48-cycle
hold-off or fixed 34 reset trials stops at 0 ns.

The mutant draw of the sign-off command is caught in full but for one mutant, which holds the compactor's clock-gate
enable on. No port can show it. The compactor's gate shares its enable with the datapath's, both close one edge
after the last ``pass_done`` when every valid bit is 0, the counters load only on a valid decision or on
``build_begin`` (which is 1 only while the gate is open), and the data registers that the extra edges reload are read
only under those valid bits. The mutant therefore clocks about 250 flops while the core is idle and changes nothing
else, so it is listed and has no test.

Release 2.0 runs the same locked bench. ``scripts/bench_periods.sh`` runs its twelve runs at 889 ps and 800 ps, where
every run must pass, and prints each run's smallest margin of a build to its own bound (``scripts/build_margins.py``).
``scripts/eco_bench.sh`` runs the per-cycle status word check on it at both periods. The sign-off command's coverage
and mutants run on the 1.25 GHz level in CI. Its control draw leaves two survivors. One is the compactor gate's enable
held on, as above. The other inverts the final-pass condition of ``status_passes``, so that ``passes`` shows the
running pass count while a build's passes run, which no run of the locked bench reads. A wrapper beside the bench
(``tests/status_fields/status_fields_check_tb.sv``) therefore checks in every core cycle that ``leaves`` and
``passes`` of the next status word change only on the edge on which a build's last pass ends, or on a core reset, as
the interface specification states. ``scripts/status_fields_check.sh`` runs it on release 2.0's RTL, where it must
pass, and on a copy with that mutant, where it must fail at the check in every run (run 018).
