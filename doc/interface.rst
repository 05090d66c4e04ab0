===================================
Roach-PLOC interface specification
===================================

Roach-PLOC takes a build's leaves on the leaf stream, clusters them, and returns the build's internal node records on
the node stream. Software starts and stops the block and reads its status through a register ring that runs on its
own clock. This specification gives everything you can see at the ports and in the ring register. The algorithm and
the pipeline are in the Roach-PLOC design plan.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 18 34

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - 889 ps or slower in func (1.125 GHz grade), 800 ps or slower (1.25 GHz grade), 10 ns in shift
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Active low, held for at least 4 ``core_clk`` cycles
   * - ``leaf_tvalid``, ``leaf_tdata``, ``leaf_tlast``
     - in
     - 1, 128, 1
     - west
     - ``core_clk``
     - 355 ps input delay
   * - ``leaf_tready``
     - out
     - 1
     - west
     - ``core_clk``
     - 355 ps output delay
   * - ``node_tvalid``, ``node_tdata``, ``node_tlast``
     - out
     - 1, 128, 1
     - east
     - ``core_clk``
     - 445 ps output delay
   * - ``node_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - 445 ps input delay
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - 10 ns, asynchronous to ``core_clk``. It may stop between ring accesses, and the core runs on
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - Active low, held for at least 4 ``ring_clk`` cycles
   * - ``ring_in_data``, ``ring_in_shift``, ``ring_in_capture``, ``ring_in_update``
     - in
     - 1 each
     - north
     - ``ring_clk``
     - 4.5 ns input delay
   * - ``ring_out_data``, ``ring_out_shift``, ``ring_out_capture``, ``ring_out_update``
     - out
     - 1 each
     - north
     - ``ring_clk``
     - 4.5 ns output delay
   * - ``scan_enable``
     - in
     - 1
     - south
     - static
     - 0 in func, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - south
     - ``core_clk`` (chains 0 to 8), ``ring_clk`` (chain 9)
     - Shift mode only, 4.5 ns input and output delay

Every output is driven straight from a register, and no input reaches an output without passing a register. The leaf
and node inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and the ring inputs by ``BUFx2_ASAP7_75t_R``.
``leaf_tready`` is timed into 4 fF, and the node and ring outputs into 10 fF.

Both streams are AXI4-Stream with TDATA, TVALID, TREADY and TLAST only.

Stream words
============

A leaf beat carries one leaf.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``leaf_tdata`` bits
     - Field
   * - [15:0], [31:16], [47:32]
     - ``x_lo``, ``y_lo``, ``z_lo``, unsigned
   * - [63:48], [79:64], [95:80]
     - ``x_hi``, ``y_hi``, ``z_hi``, unsigned
   * - [105:96]
     - Leaf id
   * - [127:106]
     - Ignored

A node beat carries one node record.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``node_tdata`` bits
     - Field
   * - [95:0]
     - Merged box of the two children, in the leaf beat's layout
   * - [105:96]
     - Left child id
   * - [106]
     - Left child is a leaf
   * - [116:107]
     - Right child id
   * - [117]
     - Right child is a leaf
   * - [127:118]
     - Record index k, from 0 within the build

The left child is the lower list position of the merged pair. A child that is not a leaf is named by its record
index, which is always lower than the index of the record that names it.

Leaf stream
===========

A build is a run of accepted leaf beats closed by the beat with ``leaf_tlast`` high. It is in progress from its
first accepted beat. ``leaf_tready`` is driven from a register. An edge sets it when all of these hold, counting a
beat accepted on that edge, and clears it otherwise:

- The core is out of reset.
- ``start``, as seen through its synchronizer before the edge, is set, or a build is in progress and its TLAST beat
  has not been accepted.
- No build of 2 to 512 leaves lies between its accepted TLAST beat and the end of its last pass. At the ports that
  end is the edge that can raise ``leaf_tready`` 3 cycles before the build's record 0 is first offered, when the
  node stream is free.

Once a build's first beat has been accepted, ``leaf_tready`` stays high until its TLAST beat has been accepted,
unless the core is reset. After a TLAST beat of a good build it is low in the next cycle. Gaps in ``leaf_tvalid`` are
allowed anywhere, and nothing times out.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Leaves in the build
     - Passes
     - Node beats
     - Status
   * - 1 (TLAST on its first beat)
     - None
     - None
     - ``short_build`` set
   * - 2 to 512
     - 1 to n-1
     - n-1, records 0 to n-2
     - ``leaves``, ``passes`` and ``builds`` updated
   * - 513 or more
     - None
     - None
     - ``long_build`` set

A build of 1 or of more than 512 leaves is consumed through its TLAST beat. Beats after the 512th are accepted and
discarded. After such a TLAST beat ``leaf_tready`` stays high while ``start`` is set, and the next accepted beat
starts a new build. The core raises the error event in the cycle after the TLAST beat is accepted, and the ring side
sets the sticky bit when it copies the next status word. A build with an error does not change ``leaves``,
``passes`` or ``builds``.

Node stream
===========

For each build of 2 to 512 leaves the node stream carries records 0 to n-2 in index order, each exactly once.
``node_tlast`` is high only on the root record (index n-2). Builds leave in the order in which their leaves arrived,
and a build's record 0 follows the previous build's root. A build with an error sends no beat.

``node_tvalid`` is low while the core is in reset. Once it is high, it stays high, and ``node_tdata`` and
``node_tlast`` stay stable, until the beat is accepted or the core is reset. While ``node_tvalid`` is low,
``node_tdata`` and ``node_tlast`` hold the last beat sent. They are 0 during a core reset and until the first beat
after it. ``node_tready`` is ignored while ``node_tvalid`` is low. While ``node_tready`` is high the node stream
carries one record per cycle, from the first record of a build to its root. ``node_tready`` may stay low for any
number of cycles. The drain then holds its records, and no record is lost, repeated or reordered.

The next build may load while the previous build drains. Its passes start only after the drain has issued the read of
the previous build's last record from the node banks. The drain reads up to four records ahead of the node stream,
the one offered included. A stall on ``node_tready`` therefore holds the next build's passes while more than four
records of earlier builds wait to be delivered, and ``leaf_tready`` stays low after that build's TLAST beat until its
passes have run.

Register ring
=============

The ring is a daisy chain. The ring controller drives ``ring_in_*`` of the first block, each block's ``ring_out_*``
drives the next block's ``ring_in_*``, and the last block's ``ring_out_*`` return to the controller. Each block
registers its four ring inputs once (the ring stage) and drives ``ring_out_shift``, ``ring_out_capture`` and
``ring_out_update`` from those registers. ``ring_out_data`` is bit 0 of the block's 42-bit ring register. Every
block therefore adds exactly one ``ring_clk`` cycle, and each bit stays aligned with the shift that moves it.

The block acts on the edge after its ring stage has taken a command:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Action
   * - Capture
     - The ring register loads the status fields and the control fields (``start`` as held, ``clear_errors`` as 0).
       The error bits loaded as 1 become the clear mask, replacing the previous one.
   * - Shift
     - The ring register moves one bit toward bit 0 and takes the registered ``ring_in_data`` into bit 41. The bit
       leaving bit 0 is the one on ``ring_out_data`` while ``ring_out_shift`` is high.
   * - Update
     - ``start`` takes bit 0. When bit 1 is 1, the error bits in the clear mask are cleared and the mask is
       emptied, so ``clear_errors`` acts once, however long the update is held, and clears nothing more until the
       next capture. An update with bit 1 at 0 keeps the mask.

Raise at most one of shift, capture and update in a cycle. If more are raised, capture takes precedence over shift
in the ring register, update acts on the contents held before that edge, and the capture's clear mask replaces the
one that the update empties.

To read the twelve blocks of the GPU, the controller raises capture for one cycle and then shift for 12 x 42 = 504
cycles, which may follow at once because the commands travel through the chain together. The returned bits are valid
in the cycles in which the last block's ``ring_out_shift`` is high. They arrive LSB first, the last block's 42 bits
first and the first block's last. Bits that the controller sends during those shifts land in the same order, so the
first bit sent ends in bit 0 of the last block. One update cycle then writes the control fields of all twelve blocks.
A full read and write takes 506 cycles plus one hop cycle for each block, about 5.2 us at 100 MHz. Writing back the
captured bits unchanged keeps ``start`` and clears nothing. To clear the errors that you have read, write back 1 in
bit 1, which clears exactly the error bits that the capture read as 1.

Register map
============

The reset value is the value after a ring reset, before the first status word has crossed. The status fields come
from the last status word that the ring side has copied.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 10 44

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``start``
     - read, write
     - 0
     - Builds are accepted while it is 1
   * - [1]
     - ``clear_errors``
     - write, reads 0
     - 0
     - 1 on update clears the error bits that the last capture read as 1
   * - [3:2]
     - ``state``
     - read
     - 0
     - 0 idle, 1 load, 2 pass, 3 drain
   * - [4]
     - ``short_build``
     - read, sticky
     - 0
     - A build of 1 leaf was received
   * - [5]
     - ``long_build``
     - read, sticky
     - 0
     - A build of more than 512 leaves was received
   * - [6]
     - ``core_reset``
     - read, sticky
     - 0
     - The core has been reset, at power-on or later. Any build not fully delivered before the reset is lost
   * - [16:7]
     - ``leaves``
     - read
     - 0
     - Leaves of the last build whose passes have finished
   * - [25:17]
     - ``passes``
     - read
     - 0
     - Passes of that build
   * - [41:26]
     - ``builds``
     - read
     - 0
     - Builds whose root beat has been accepted, wrapping at 16 bits

The core updates ``leaves`` and ``passes`` together when a build's last pass finishes, before its records drain. It
increments ``builds`` on the edge one cycle after the one on which the root beat is accepted; a status word loaded
in that cycle reads drain (release 1.2). A core reset clears all three in the core, and the ring side shows zeros from
the first status word after the reset. Writes to the read-only bits are ignored.

``state`` shows the first of these that applies:

- Pass: a build's passes are running.
- Load: a build is in progress and its TLAST beat has not been accepted, or a good build has been loaded and its
  passes have not started. A loaded build that waits for the previous build's drain reads as load.
- Drain: the drain has records of a build to read or deliver; or a build's last pass has ended and the drain has not
  yet started to read it; or a root beat has been accepted and ``builds`` has not yet counted it.
- Idle: none of the above.

A status word that reads idle therefore has no record of any build outstanding, and its ``builds`` counts every root
beat accepted before it was loaded. This holds for every status word that the core loads; a capture taken within 12
``ring_clk`` cycles after a ring reset ends may instead read the reset values (see Ring reset alone).

State rule by release
---------------------

Releases 1.0 and 1.1 reported ``state`` by the same list without the second and third drain cases. Two cycles of each
build then read idle although the build is not finished:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cycle in which the status word is loaded
     - Releases 1.0 and 1.1
     - Release 1.2
   * - After the build's last pass ends, before the drain's first read (``build_finished`` high)
     - Idle, unless an earlier build's records are still being delivered, with every record of the build still to
       be delivered
     - Drain
   * - After the root beat is accepted, before ``builds`` counts it (``root_delivered`` high)
     - Idle, with ``builds`` one lower than the root beats accepted
     - Drain

The status crossing copies a word every few ``ring_clk`` edges (section Crossing latency), so a poll meets either
cycle at random. Software that must work with every release takes a build as finished only when ``state`` reads idle
and ``builds`` equals the number of root beats that it expects since the last core reset (modulo 2^16), one for each
build of 2 to 512 leaves. On releases 1.0 and 1.1 neither cycle can show that count, since ``builds`` counts the build
only on the edge after its root beat; on release 1.2, idle alone is enough. Only the state code of those two cycles
differs, from 0 to 3; every other field and cycle reads the same in all three releases.

The sticky bits are set when a status word that carries their event is copied. An event that arrives in the same
cycle as an update that would clear its bit leaves the bit set.

Crossing latency
================

The ring side copies a status word from the core by a four-phase request and acknowledge, which it starts again
whenever it is idle. One handshake takes 6 ``ring_clk`` cycles (60 ns) in func mode, and the next one starts as it
ends, so while neither side is reset the ring side copies a word on every sixth ``ring_clk`` edge. A change in the
core appears in the ring-side copy within 12 ``ring_clk`` cycles, and a capture taken after that reads it. These
figures hold for a ``core_clk`` period up to 2 ns. At a slower core clock a change appears in the copy within 12
``ring_clk`` cycles plus 12 ``core_clk`` cycles.

After a core reset ends, the core answers no request for a hold-off of at least 42.6 ns. Releases 1.0 to 1.2 hold off
48 cycles, which meets it at 889 ps and any slower clock, and release 2.0 holds off 54 cycles, which meets it at
800 ps and any slower clock. The reset event therefore appears within the hold-off plus 12 ``ring_clk`` cycles
(about 163 ns) at either grade's period.

Each event (short build, long build, core reset) waits in the core until a status word takes it, unless a ring reset
meets it (section Ring reset alone). An event raised in the cycle in which a word is loaded goes into that word. The
core-reset event is raised throughout a core reset, power-on included, and the first word loaded after the hold-off
takes it. A capture that meets a new copy on the same edge reads the copy held before that edge.

``leaf_tready`` follows a change of ``start`` within 4 ``core_clk`` cycles of the update edge.

Resets
======

Each reset input is synchronized inside its domain by two flops on both edges. The domain's registers take their
reset values by the fourth edge of its clock after the input falls, and run from the fourth edge after it rises at
the latest. No port accepts a transfer while the logic behind it is in reset.

At power-on, hold both resets low together with both clocks running. Release ``core_rst_n`` no earlier than 4
``ring_clk`` cycles after ``ring_rst_n`` fell, and ``ring_rst_n`` no earlier than 4 ``core_clk`` cycles after
``core_rst_n`` fell. ``start`` reaches the core through a synchronizer without reset, so it must have been cleared on
the ring side before the core leaves reset, or ``leaf_tready`` may rise from a power-up value. After power-on the
``core_reset`` bit reads 1 once the first status word has crossed, and you clear it with ``clear_errors``.

Core reset alone
----------------

The core reset is the cluster's reset of the core clock domain, and it also resets the sort unit and the BVH writer,
so both streams restart at a build boundary. ``leaf_tready`` and ``node_tvalid`` are low while the core is in reset.
Any build in the core is abandoned, and none of its beats is sent afterwards. A beat accepted on the edge at which the
core enters reset belongs to the abandoned build. The core clears ``leaves``, ``passes`` and ``builds``, and sets its
core-reset event, which sets ``core_reset`` on the ring side. ``start`` and the other ring registers keep their
values, and the held status word keeps its value.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Core state
     - Outcome of a core reset
   * - Idle
     - ``leaf_tready`` is low during the reset and rises after it if ``start`` is set. A leaf offered in the first
       cycle after the reset waits for ``leaf_tready`` and starts a new build.
   * - Load
     - The partly loaded build is abandoned. The next accepted beat starts a new build.
   * - Pass
     - The build is abandoned and sends no beat. The next accepted beat starts a new build.
   * - Drain
     - ``node_tvalid`` falls, and the rest of the build is never sent. A next build that was loading is abandoned too.
       The next node beat is record 0 of a new build.

Error events that the ring side has not copied when the reset arrives may be lost. The ``core_reset`` bit is set in
every case, and a core reset during a ring read never tears the status word that the read returns.

Ring reset alone
----------------

A ring reset clears ``start``, the clear mask, the sticky errors, the status copy and every ring register, and holds
``ring_out_*`` low. The core goes on as if ``start`` had been cleared, so the build in progress completes and drains.
A status handshake cut by the reset starts again after it, and the status copy is refreshed within 12 ``ring_clk``
cycles of the reset's end at a ``core_clk`` period up to 2 ns (section Crossing latency). A command that the ring
stage takes on the first edge at which the ring side runs again is carried out, and a capture reads the reset values
until the copy has been refreshed. Only a handshake refreshes the copy, and the first one copies no earlier than the
third edge after that first edge, so a capture that the ring stage takes on the first edge reads 0 in every status
field.

A capture taken within 12 ``ring_clk`` cycles after a ring reset ends may therefore read idle with ``builds`` 0 while
builds have been delivered, or a build is running, in the core. The idle rule of the Register map holds for captures
taken after that; software that polls after a ring reset discards the status fields of the captures in those 12
cycles.

An error event that no copied word has carried when the ring side's registers take their reset, or that the core
raises within 3 ``core_clk`` cycles after that, may be lost, like the sticky bits that the reset clears.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Ring state
     - Outcome of a ring reset
   * - Idle
     - The registers clear, and ``leaf_tready`` falls within 4 ``core_clk`` cycles unless a build is loading.
   * - Shift
     - The block's register clears, and the blocks after it miss the shifts during the reset. The access is void.
       Do not issue its update, and start again with a capture.
   * - Capture
     - The reset wins, and the register clears. Start again with a capture.
   * - Update
     - An update that the block acts on before the reset takes effect is carried out. ``start`` can be 1 until then,
       and a build offered meanwhile may be accepted and completes. ``start`` is 0 and every error bit clear once the
       reset has taken effect.
   * - Mid-build
     - The build completes and drains. No new build is accepted until ``start`` is set again.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``start`` cleared during a load
     - The build loads, runs and drains. ``leaf_tready`` is low from the cycle after its TLAST beat.
   * - ``start`` cleared during a pass
     - The build completes and drains, and no further build is accepted.
   * - ``start`` cleared during a drain
     - The drain completes. A next build whose first beat was accepted before ``leaf_tready`` fell completes too.
   * - ``start`` cleared while idle
     - ``leaf_tready`` falls a cycle after the synchronized ``start`` falls. Whether a beat offered meanwhile is
       accepted is free, and a beat that is accepted starts a build that completes.
   * - TLAST on the first beat
     - A 1-leaf build, as in the build length table.
   * - More than 512 leaves
     - A long build, as in the build length table.
   * - Gaps in ``leaf_tvalid``
     - Allowed anywhere, with no effect on the result.
   * - Long ``node_tready`` stalls
     - Records wait in the drain, and the next build's passes wait while more than four records of earlier builds
       wait to be delivered.
   * - A build offered while the previous one drains
     - It loads at once. Its passes start after the drain has issued the read of the previous build's last record,
       and ``state`` reads load until they start.
   * - Event and ``clear_errors`` in the same cycle
     - The event wins and its bit stays set.
   * - Event and status word load in the same cycle
     - The event goes into the word being loaded.
   * - Core reset and an uncopied error event
     - The error may be lost. ``core_reset`` is set.
   * - Core reset during a ring read
     - The read completes with the last copied status. ``core_reset`` appears in a later read.
   * - Ring reset during a build
     - As for ``start`` cleared. The build completes.

Speed grades
============

Release 2.0 is the 1.25 GHz grade (``core_clk`` 800 ps in func), and releases 1.0 to 1.2 the 1.125 GHz grade (889
ps). Ports, word layouts, the register map, the state rule of release 1.2 and every handshake are the same in both.
A user sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 to 1.2
     - Release 2.0
   * - Core clock in func
     - 889 ps, and any slower clock
     - 800 ps, and any slower clock
   * - List-to-list latency L at R = 5
     - 22 cycles
     - 23 cycles
   * - A pass over n clusters
     - n + 22 cycles
     - n + 23 cycles
   * - A 2-leaf build, from its TLAST beat to its first node beat, with no stall (L + 8)
     - 30 cycles
     - 31 cycles
   * - Hold-off after a core reset
     - 48 cycles
     - 54 cycles

Both grades meet the pass bound of n + 2R + 13 cycles. A build therefore takes one cycle more for each pass on
release 2.0, and at 800 ps it still takes less time than on release 1.2 at 889 ps.

Throughput figures
==================

The workload run of the testbench sends back-to-back builds of 2 to 512 leaves with ``node_tready`` held high. It
prints one ``FIGURE NAME VALUE`` line for each figure below, and sign-off reads them as ``bench_NAME``. The figures
are held to the workload bound in the Roach-PLOC design plan, section Throughput.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Meaning
   * - ``build_cycles``
     - Sum over builds of the ``core_clk`` cycles from the later of the TLAST beat's acceptance and the previous
       build's last node beat, to the build's first node beat
   * - ``pass_clusters``
     - Sum over builds and passes of the list length n, from the reference model
   * - ``passes``
     - Sum over builds of the pass count
   * - ``builds``
     - Number of builds measured
   * - ``window_radius``
     - R of the RTL
