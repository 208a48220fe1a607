=======================
Rapla-ASM specification
=======================

1 Design
========

Rapla-ASM applies batches of edge inserts and deletes to the adjacency lists
that the graph-database offload accelerator keeps in DDR5. The chip carries
sixteen engines, one for each DDR5-7200 subchannel. A subchannel moves 32
bytes per cycle at 900 MHz, which sets the core clock period of 1111 ps and
the 256-bit memory port.

Updates arrive on a 64-bit valid/ready stream at up to one per cycle, in
batches of up to 1,024. The run former sorts each group of eight updates by
source and destination and writes it as a run of eight into one of two run
buffers. A merge tree of ``MERGE_WAYS`` leaves merges the runs in two passes
at one record per cycle, and the cancel unit reduces the records of each edge
to one. The block merger reads the edge block of each touched vertex over
the AXI4 read channel, applies the updates, splits full blocks with pointers
from the free list and writes the changed blocks back over the AXI4 write
channel. One summary record per batch leaves on a second 64-bit stream.
Configuration and counters are reached through a register ring clocked by
``ring_clk``.

The block is one flat hardened level on ASAP7 with 13 SRAM macros and about
50,000 placed cells. ``MERGE_WAYS`` is planned at 16 and is fixed after the
first synthesis (section 5.2). Two revisions are delivered, the base and the
ECO revision, which differ in one rule of the cancel unit (section 2.2 and
section 12).

1.1 Units and data flow
-----------------------

Records move from the north edge to the south edge. The units are listed in
that order in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Unit
     - Function
     - Memories
     - One-cycle loop
   * - Ingress
     - Two-record input buffer behind a registered ``upd_ready``. Frames
       batches and passes free-block pointers to the free list.
     - none
     - no
   * - Run former
     - Stable sort of each group of eight by {source, destination}, one
       record per cycle in and out, written as a run.
     - none
     - no
   * - Run buffers A and B
     - 1,024 records each, each run striped over four banks.
     - 8 x 256x64
     - no
   * - Pass control and merge tree
     - ``MERGE_WAYS`` leaves with queues of four, ``MERGE_WAYS`` - 1
       two-input nodes with queues of two, one record per cycle at the root.
     - reads A or B
     - node decision
   * - Cancel unit
     - Reduces each {source, destination} group to one record and passes
       the batch-end token.
     - none
     - held-record compare
   * - Parker and staging control
     - Allocates staging entries, parks updates, holds the batch barrier.
     - 2 x 64x256 write staging
     - no
   * - AXI engines
     - Read and write channels. The read ID is the staging entry.
     - 2 x 64x256 read staging
     - no
   * - Block merger
     - Current and pending block, fifteen-way compare-and-insert, split,
       two-block output queue.
     - none
     - fifteen-way compare-and-insert
   * - Free list
     - Circular queue of free block indices, one ``upd_credit`` pulse per
       pointer taken.
     - 256x32
     - no
   * - Summary
     - Per-batch counts and one summary record per batch, in batch order.
     - none
     - no
   * - Ring station and core configuration
     - Ring frames and registers at ``ring_clk``, the configuration and
       snapshot handshakes, the core's copy of the base addresses.
     - none
     - no

The run former, run buffer ports, pass control, merge tree and cancel unit
form the sort path (``rapla_sort_path``). The parker, staging control, AXI
engines, block merger, free list and summary form the block path
(``rapla_block_path``). The top module ``rapla_asm`` holds both paths, the
ingress, the ring station, the core side of the handshakes and all 13 SRAM
wrappers.

A batch-end token travels behind the last record of each batch through the
tree, the cancel unit and the block merger, apart from the records. A batch
whose records all cancel, or whose blocks are all unchanged, therefore still
ends and gets its summary.

1.2 Records and units
---------------------

The records that cross the ports are defined in the interface specification.
This table lists them with the internal words that this document defines.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Record
     - Size
     - Defined in
   * - Ingress record (update or free-block pointer)
     - 64 bits
     - the interface specification, section 2.1
   * - Edge block
     - 64 bytes, 16 words
     - the interface specification, section 2.2
   * - Summary record
     - 64 bits
     - the interface specification, section 2.3
   * - Ring frame
     - two 32-bit words
     - the interface specification, section 5.1
   * - Run buffer word, staging words
     - 64 and 256 bits
     - section 10 of this document

Byte addresses are 40 bits wide and computed modulo 2^40. A vertex number has
24 bits, a destination 32 bits and a block index 28 bits. A key is the 56-bit
pair {source, destination}. Times are given in ``clk`` cycles unless a
``ring_clk`` cycle is named.

2 Batch semantics
=================

This section defines the result of a batch. The reference model
implements these rules, and the testbench compares the final memory
image and the summaries against it.

2.1 Batches
-----------

A batch is the sequence of updates that ends at the first update with ``last`` set,
or at its 1,024th update. A batch that ends at its 1,024th update without
``last`` is a cut batch, and its summary says so. Free-block records belong
to no batch and may arrive at any point of the stream.

2.2 Sort and cancel
-------------------

The updates of a batch are sorted stably by key, and the updates of one edge
keep their arrival order. Each group of updates with one key is then reduced
to one record that carries the operation of the latest update of the group.

In the ECO revision a group whose first operation is an insert and whose last
is a delete leaves no record. This can save the block read for an edge that
the batch adds and removes again. It changes the result only when the edge was
present before the batch, which cannot happen if the host never inserts an
edge that exists.

2.3 Applying the records of a vertex
------------------------------------

The vertices with at least one surviving record are taken in ascending
source order. The records of a vertex are applied in ascending destination
order to its chain, starting at the home block, which is the first current
block.

The membership rule decides where a record u goes. It belongs to the current
block W unless W is not the last block of the chain and W is either empty or
u is greater than the last entry of W. In that case W is finished, the next
block of the chain becomes current, and the test is repeated. Earlier
records of the vertex are smaller than u, so the entries of the chain at or
above u are as they were before the batch. The rule therefore places u in
the first block of the chain, as it stood before the batch, whose last entry
is not below u, or in the last block. Where that block
has been split, u goes to the half that the same rule picks.

A delete removes u if it is present, and the entries above it move down by
one. A delete of an absent destination changes nothing and counts as a no-op.
An insert of a present destination is a no-op. An insert of an absent
destination into a block with fewer than 15 entries puts u in order.

An insert of an absent destination into a full block splits it. The next
pointer p is taken from the free list and the 16 entries are sorted. The
lower eight stay at the address of W with next set to p, and the upper eight
go to block p with the next index that W had. When u is the eighth entry or
one of the upper eight, the lower block is finished, because no later record
can belong to it, and block p becomes current. Otherwise the lower block
stays current and block p waits as the next block of the chain. Such a block
is called pending. It becomes current without a read when the lower block is
finished.

2.4 Reads and writes
--------------------

A block is written back only if an update changed it. An applied insert or
delete changes its block, and a split changes both halves. A block that
becomes empty stays in its chain with a count of 0.

Only the blocks that an update reaches are read. The home block of a vertex
is read when the vertex has a surviving record. The next block of the chain
is read only when the membership rule moves past the last block read from
memory. A pending block is not read, since the merger formed it. All
reads of a batch return memory as the previous batch left it (section 3.5).

2.5 Free pointers
-----------------

The free list is a queue in arrival order. The k-th split after a core reset
takes the k-th pointer received after that reset. Vertices are merged in
ascending source order and records in ascending destination order, so the
order of the splits, and with it the final memory image, depends only on the
initial image and the record stream. It does not depend on memory latency or
on the order of read responses.

2.6 One pending block at most
-----------------------------

The merger holds a current block and one pending block. This section shows
that a second pending block cannot arise.

A pending block exists only as the block after the current one, left there
by a split that kept its lower half current. Take any block B formed by a
split at an insert u. At that moment B holds at most eight entries greater
than u. The upper half holds eight entries. A lower half that stays current
holds u at position r of 7 or less and 8 - r entries above it.

The records of a vertex are distinct and ascending. Let a later insert u'
split B, which then holds 15 entries. Each entry added to B since its
formation is a record that came before u' and is smaller than u'. Only
entries that were in B when it was formed can be greater than u', and there
are at most eight of them. At least seven entries lie below
u', so u' is the eighth entry or higher among the 16, the lower half is
finished and no pending block is formed.

A block formed by a split therefore cannot leave a pending block behind.
Only a block read from memory can, and while its pending block P exists,
each block that becomes current before P is formed by a split. When the
merger moves on, P becomes current and is no longer pending. The next block
read from memory can become current only after P. Hence there is at most one
pending block. The reference model treats a second pending block as
an error.

2.7 Counts
----------

Each summary counts the updates of its batch, the inserts and deletes
applied, the no-ops and the splits (the interface specification, section
2.3). The records removed by the cancel unit are the updates less the
inserts, deletes and no-ops.

3 Block path
============

3.1 Staging entries
-------------------

The block path has 64 staging entries. Entry e owns word e of both read
staging macros, which receive the block, and word e of both write staging
macros, which hold the parked updates. The entry index is the ARID of its
read.

The parker allocates entries in order. A new entry is taken when the first
record of a vertex leaves the cancel unit, and a continuation entry when a
vertex reaches its 16th, 31st and each further fifteenth record. The parker
collects the updates of an entry (destination and operation, 33 bits each)
in one register and writes them to write staging in one access. A
continuation entry issues no read, and each block is read at most once per
batch.

3.2 Reads
---------

The read engine issues the home block read of each new entry in allocation
order, subject to the barrier of section 3.5. A chain read uses the read
slot of the entry that the merger is working on. That slot is free once the
merger has loaded the block it held. A chain read therefore allocates no
entry. The merger issues the chain read when the membership rule moves past
the last block read from memory, and then waits for it.

3.3 Merging
-----------

The merger takes entries in allocation order, which is ascending source
order within a batch. It loads the block and the parked updates of an entry
in one cycle from both staging macros and applies one update per cycle with
the fifteen-way compare-and-insert. The current block and the pending block
are double-buffered, so the next vertex loads while the current one is
applied. The merger may start a vertex before its last update is parked.
This is needed for a vertex with more than 960 updates, which spans more
than 64 entries.

The merger waits only for the read data of its own entry and for space in
its output queue. It never waits for an entry to be allocated. Entries are
freed as the merger finishes them. While memory answers, the parker gets an
entry back in bounded time.

3.4 Writes
----------

Each finished block that an update changed goes into a two-block output
queue, and from there to the write channel with AWID 0. The merger stalls
only while that queue is full. Write staging holds parked updates only, and
no entry is held back for stalled writes. At most two blocks are finished
at once, the current and the pending block at the end of a vertex, and the
queue holds both. The write channel drains the queue without help from the
merger.

3.5 Batch end and barrier
-------------------------

The summary of batch k is formed when its batch-end token has left the merger
and all writes of batch k have their responses. No read of batch k+1 is
issued before all writes of batch k have their responses. AXI orders a read
after a write to the same address only through the master, and this barrier
makes each read of a batch see the writes of the batch before. In the
steady state the barrier falls inside the first pass of batch k+1, during
which no record of batch k+1 reaches the block path.

3.6 Free list and configuration
-------------------------------

The free list holds up to 256 pointers in a circular queue. The ingress
pushes each free-block record into it, and the merger pops one pointer at
each split. Each pop gives one ``upd_credit`` pulse a cycle later. When the
free list is empty at a split, the merger waits for the next pointer.

The block path uses the edge and pool base addresses held in the core. The
core replaces them only while the sort path and the block path hold no batch,
so each batch is applied with one set of bases (the interface specification,
section 5.4).

3.7 Memory-ordering models
--------------------------

The ordering of reads, writes and staging entries is model-checked in Murphi
before the block path RTL is written. ``make model`` compiles the models with
rumur and runs them outside CI. This table lists the two models.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Model
     - Scope
     - Checks
   * - axi_block
     - AXI4 messages between the block path and memory for one block:
       read, write, response and the barrier. A message that a state does not
       expect is an error.
     - data, order, deadlock
   * - staging
     - The block path cycle by cycle: allocation, parking, continuation
       entries, chain reads, the merger with its current and pending block,
       splits, the output queue, the batch-end token, the barrier, the free
       list and the host's pointer credit.
     - ownership, data against the batch semantics, order, deadlock

The staging model works at reduced size: 4 entries, 2 parked updates per
entry, blocks of 3 destinations with 2 in a lower half, 2 vertices, 2
batches, 2 pointers, a free list of one place, the output queue of two
blocks and up to 4 writes awaiting a response. At these sizes entries run
out, a continuation entry follows a full one, and a split can meet an empty
free list. The sort path is modelled as a source of ascending records, and
memory as a responder with any delay that returns read data in any order
between IDs. The model leaves out the register ring, the resets, the full
block size of 15 and more than two vertices.

The results of the models and the decisions they forced are recorded here
once the models have run. No result has been recorded yet. Each
counterexample becomes a run of the testbench.

4 Schedule and throughput
=========================

4.1 Passes
----------

The run former writes a batch into the free run buffer as runs of eight,
128 runs for a full batch. Each pass merges groups of up to ``MERGE_WAYS``
runs into the other buffer. The final pass streams from the root through the
cancel unit into the block path instead. Record p of a run lies in bank
p mod 4 at the run's base word plus p/4. Each bank thus holds a quarter of
each run at any ``MERGE_WAYS`` and in any pass, and any leaf can read any
run.

Two passes suffice when ``MERGE_WAYS`` squared is at least 128, which holds
from 12 ways up. This table gives the pass count for the accepted range.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 20 18

   * - ``MERGE_WAYS``
     - Runs after pass 1
     - Passes
     - Cycles per full batch
     - Cycles per 1,000 updates
   * - 16
     - 8 of 128
     - 2
     - 2,048
     - 2,000
   * - 12
     - 11 (10 of 96, 1 of 64)
     - 2
     - 2,048
     - 2,000
   * - 11
     - 12 (11 of 88, 1 of 56)
     - 3
     - 3,072
     - 3,000
   * - 8
     - 16 of 64
     - 3
     - 3,072
     - 3,000

With three passes the buffers swap roles at each pass, and the ingress takes
the next batch only during the final pass.

4.2 Steady state
----------------

At 16 ways the schedule repeats after 2,048 cycles. The tree is busy in
each cycle, and the run buffers alternate as this table shows.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Cycles
     - Merge tree
     - Buffer A
     - Buffer B
     - Ingress
   * - 0 to 1,023
     - pass 1 of batch k
     - read by the leaves
     - written from the root
     - takes pointers only
   * - 1,024 to 2,047
     - pass 2 of batch k, into the cancel unit
     - written with batch k+1
     - read by the leaves
     - takes batch k+1

The ingress is ready for updates while a run buffer can take the batch, so
the host sees one update per two cycles on average, in bursts of up to one
per cycle. Each record in the tree carries a sequence tag (batch, pass and
group) that is compared ahead of the key. Records of the next group, pass or
batch therefore follow the current ones without a gap at the root. A leaf
never reads a run position that the previous pass has not yet written. The
first records that a pass needs were written at least 128 cycles before it
starts.

The steady state holds only while the host delivers batch k+1 at one update
per cycle during pass 2 of batch k, and while the block path takes one
record per cycle from the cancel unit. Each bank sees on average one read
and at most one write every four cycles, and the leaf queues of four absorb
bank conflicts.

4.3 Throughput figure
---------------------

The workload run of the testbench measures the rate with full batches of
1,024 updates, about four updates per touched vertex, free blocks supplied
ahead, ``sts_ready`` held high and a memory model that answers each request
at full rate after 100 cycles. Its initial image has single-block vertices,
so chains arise only from its own splits. The figure ``cycles_per_kupdate``
is the number of cycles from the first accepted update of batch 2 to that of
batch 10, times 1,000, divided by 8,192.

The steady state gives 8 x 2,048 cycles over 8,192 updates, which is 2,000.
The limit is also 2,000. The schedule has no slack, and any bubble at the
root inside the window raises the figure above the limit. The figure has
not been measured yet. The workload run gives it.

4.4 Block path rate
-------------------

The merger applies one update per cycle, the rate of the root in the final
pass, so it keeps up as long as read data arrive ahead of it. At four updates
per vertex a vertex leaves the cancel unit every four cycles. The read
channel is then busy two cycles in four, the write channel about as much, and
each staging macro sees two accesses per vertex, one write and one read, so
it is busy half the time.

Batches that touch one vertex per update are bound by the read channel, which
carries one 64-byte block per two cycles. The final pass then lasts about
2,048 cycles plus the memory latency L instead of 1,024, and a batch takes
about 1,024 + 2,048 + L cycles, or about 3.1 cycles per update at L = 100.
The staging macros are fully busy in this case. The barrier still falls
inside pass 1 of the next batch. This figure is an estimate, and no run
measures it.

4.5 Cost of a chain step
------------------------

A chain read can start only when the merger has loaded the block before it,
and the merger takes entries in order, so it waits for the chain block. The
wait is one memory round trip, about L + 6 cycles for the address, the two
beats and the staging write and read, less the updates that the loaded block
takes meanwhile. That is about 100 cycles at L = 100. A late read response to
the oldest entry holds the merger in the same way.

Free staging entries absorb such waits while the tree goes on. An entry
lives for about L + 6 cycles plus its updates, so at four updates per vertex
and L = 100 about 28 entries are in use and 36 are spare. The spare entries
hold about 144 cycles of tree output at one vertex per four cycles. One chain
step in a final pass is absorbed. Each further chain step in the same pass
stalls the root for about 100 cycles, which the following pass 1 cannot give
back. At 16 ways the throughput workload therefore meets the limit only if
its batches need at most about one chain read each. These figures are
estimates. The workload run measures the result.

5 Size
======

5.1 Cell estimate
-----------------

The estimate at ``MERGE_WAYS`` = 16 is given by unit in this table. The
merge tree holds 94 queue entries of key, operation and sequence tag, about
6,000 flip-flops, with fifteen key comparators.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells (estimate)
   * - Merge tree (16 leaf queues of four, 15 nodes)
     - 16,000
   * - Run former
     - 6,000
   * - Block merger, parking, split
     - 7,000
   * - AXI engines, staging control, barrier
     - 3,000
   * - Ingress, cancel unit, free list, summary
     - 2,500
   * - Ring station, registers, handshakes
     - 2,500
   * - Synthesized total
     - 37,000
   * - Scan, clock tree, repair and hold buffers
     - about 13,000
   * - Placed total
     - about 50,000

5.2 Choice of ``MERGE_WAYS``
----------------------------

The requirements accept 8 to 16 ways. After the first synthesis
``MERGE_WAYS`` is set to the value whose placed cell count is nearest 50,000,
and the die is sized again. Below 12 ways a batch needs three passes and the
rate falls to one update per three cycles (section 4.1), which misses the
throughput limit of 2,000 cycles per 1,000 updates. The choice is therefore
made from 12 to 16. No logic is added to reach a size.

5.3 Measured size
-----------------

The measured figures come from the first synthesis and the placement run of
the flow. This table holds them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - Measured
     - Run
   * - Synthesized cells
     - 37,000
     - not yet synthesized
     - synthesis
   * - Flip-flops and clock gates
     - about 14,000 flip-flops
     - not yet synthesized
     - synthesis
   * - Placed cells
     - 50,000
     - not yet placed
     - placement run
   * - Core outline
     - 100 x 400 um
     - not yet placed
     - placement run
   * - Utilization at the first floorplan
     - 50%
     - not yet placed
     - placement run
   * - SLVT share of cells
     - at most 25%
     - not yet placed
     - placement run
   * - ``MERGE_WAYS``
     - 16
     - not yet synthesized
     - synthesis

6 Floorplan
===========

6.1 Outline
-----------

The core is a 4:1 rectangle with the short edges north and south, sized so
that cells and macros fill 50% of it at the first floorplan. The derivation
uses the cell estimate of section 5.1 and an average cell area of about 0.16
um^2, which follows from roughly a quarter of the cells being scan
flip-flops of about 0.36 um^2 (``SDFHx1``) and the rest being gates and
buffers of about 0.09 um^2. This table gives the areas.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um^2)
   * - 8 x ``fakeram_256x64``, 16.72 x 42.0 um
     - 5,618
   * - 4 x ``fakeram7_64x256``, 33.25 x 46.8 um
     - 6,224
   * - 1 x ``fakeram7_256x32``, 8.36 x 42.0 um
     - 351
   * - 50,000 cells at 0.16 um^2 (estimate)
     - 8,000
   * - Total
     - 20,193
   * - Core at 50% utilization
     - 40,387

A 4:1 core of 40,387 um^2 is 100.5 um wide and 402 um tall, so the plan works
with a core of about 100 by 400 um. The die adds a margin of four rows north
and south for the pins. The flow repeats this computation on the
synthesized area, and widens the core if the facing macros would leave less
than their channel (section 6.3).

6.2 Bands
---------

The regions follow the data flow from north to south. This table places
them, measured from the south edge of the core, for a core 400 um tall.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Band (um)
     - Contents
   * - 368 to 400
     - North pins, ingress, run former, ring station, summary.
   * - 182 to 368
     - Four rows of run buffer banks, each with bank i of A on the west edge
       and bank i of B on the east edge, bank 0 nearest the merge tree. The
       read, write and address buses run in the channel between them. Rows
       are 42.0 um tall with 6 um between them.
   * - 104 to 182
     - Merge tree as one compact block with its root at the south side,
       cancel unit, merger control, free list against the east edge.
   * - 11 to 104
     - Read staging (lo and hi) stacked on the west edge, write staging
       stacked on the east edge, block merger datapath in the channel.
   * - 0 to 11
     - AXI engines and port registers by the south pins.

The tree is placed as one block at the south end of the run buffers rather
than spread along them. Any leaf reads any bank, so nothing ties a leaf to
a row, and the node loops stay within about 60 um (section 11.3). The bank
read data, which is outside the loops, is registered once on its way to the
leaves.

6.3 Macros
----------

Each macro has its pins on one long edge, which lies on the west side in the
unmirrored orientation. Macros on the east core edge stand unmirrored (R0)
with their pins facing west. Macros on the west core edge are mirrored (MY)
with their pins facing east. The macros stand on the core edge, which leaves
no short row between a macro and the edge without its tap cells. Each macro
carries a halo of 2 um.

Read staging sits on the west edge beside the read channel pins, and write
staging on the east edge beside the write channel pins. Facing macros keep a
channel of at least 30 um between them. This table gives the channels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Row
     - Macro widths (um)
     - Channel (um)
   * - Run buffer bank row
     - 16.72 + 16.72
     - 66.6
   * - Staging row
     - 33.25 + 33.25
     - 33.5
   * - Free list
     - 8.36
     - against the east edge

6.4 Pins
--------

Pins lie on the north and south edges only. The long east and west edges
abut the neighbouring engines and carry no pins. This table lists the pins by
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 50 12 22

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - Clocks, resets and test (40), ingress (67), summary (67), register
       ring (66). ``clk`` at the centre of the edge.
     - 240
     - M5, M7
   * - South, west half
     - AXI4 read address and read data channels
     - 328
     - M5, M7
   * - South, east half
     - AXI4 write address, write data and write response channels
     - 362
     - M5, M7

The densest half edge holds 362 pins in 50 um on two layers. That is one pin
per 276 nm on each layer, about six M5 tracks (48 nm pitch) or four M7
tracks (64 nm pitch).

6.5 Power grid
--------------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has
M1 and M2 rails under the rows, M5 and M6 straps over the logic and the
macros, and M8 and M9 straps on top. The block's VDD and VSS pins are M9
straps along the full height. The macros connect through their M4 supply
pins to the M5 straps.

Static IR drop must stay within 3% of each rail. The macros draw 29 mW at
full rate, taking 2.0 mW for each 256x64, 3.0 mW for each 64x256 and 1.0 mW
for the 256x32. The cell power comes from the activity of the workload run
and has not been measured yet.

6.6 Spare cells
---------------

About 1% spare cells (NAND2, NOR2, INV, AOI22, BUF and scan flip-flops on the
clock tree and in the chains), with tied inputs, are spread through the die
and clustered beside the cancel unit for the ECO.

7 Clocks
========

7.1 Clock domains
-----------------

The block has two clocks. This table gives them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Mission period
     - Shift period
     - Domain
   * - ``clk``
     - 1111 ps
     - 10 ns
     - All registers except those of the ring station.
   * - ``ring_clk``
     - 5000 ps
     - 10 ns
     - Ring station, ring side of both handshakes, ring reset synchronizer.

``ring_clk`` has no fixed phase to ``clk``. Both pins enter on the north
edge.

7.2 Clock tree
--------------

A spine fed from the north edge would add about 37 ps per 50 um tap at the
slow corner and put the north and south port registers about 260 ps apart,
or 130 ps either side of the mean. Sign-off holds the registers on port
paths within 5% of the period, 55 ps, of the mean arrival at every corner.
The clock therefore enters at the centre of the north edge and runs on a
buffered trunk to the middle of the strip. From there a length-matched tree
drives all registers. The target is that the port registers at both ends,
and all other registers, lie within about 30 ps of the mean arrival at the
slow and fast corners, and that the slew at every clock pin stays within the
60 ps that sign-off allows at the typical corner.

The SRAM clock pins are joined to the tree after the register tree is built.
They may be clocked early by design, which gives the SRAM inputs their hold
margin without hold buffers (section 11.1). The ``ring_clk`` tree is small
and local to the ring station in the north band. The skew, insertion delay
and slew have not been measured yet. The clock tree run gives them.

7.3 Clock gating
----------------

Synthesis places integrated clock gates (``ICGx*_ASAP7_75t_L``) on groups of
at least eight registers with a common enable. The test enable (``SE``) of
each gate is driven by ``scan_en``, and all gated registers shift in scan.

7.4 Crossings
-------------

Two transfers cross between the clocks, both as four-phase request and
acknowledge handshakes. Configuration moves from the ring to the core, and
counter snapshots from the core to the ring. Each request and acknowledge,
and the core's request for configuration after a core reset, passes a
two-flop synchronizer (``rapla_sync2``). The data of each transfer sits in a holding register that
is not reset and does not change while the other side may sample it. Each
crossing path is bounded to one core period.

8 Resets
========

8.1 Synchronizers
-----------------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each passes
a two-flop synchronizer (``rapla_reset_sync``) in its own domain, and the
synchronized reset acts synchronously on all registers of the domain,
because ASAP7 scan flip-flops have no asynchronous reset. In ``test_mode``
the reset is taken straight from the pin.

The synchronized reset clears the registers at the third edge after the pin
falls, and the third edge after the pin rises is the first normal edge. When
the pin changes close to an edge either transition can take one edge more,
so the synchronized reset lasts at least the pin's low time less one cycle
of its own clock.

8.2 Minimum lengths
-------------------

The minimum lengths are set in the interface specification, section 7.1.
This section derives them. The registers of a domain clear at one edge of
their synchronized reset. Each reset must also hold long enough for the other
domain to settle its side of both handshakes before the reset ends.

A core reset must last until the ring has acted on the core's handshake
outputs as they were before the reset. The ring may copy the counter holding
register on an acknowledge that the core raised just before the reset, and
that copy lands up to three ``ring_clk`` edges later, through two
synchronizer stages and the copy register. The core must not load the
holding register again before then, so the synchronized core reset must last
at least three ``ring_clk`` cycles. At the nominal clocks three ``ring_clk``
cycles are 15 ns, and 16 ``clk`` cycles (17.8 ns) cover them together with
the extra edge of the core synchronizer. The ``ring_clk`` condition covers a
slower ring clock to within that one ``clk`` cycle.

A ring reset must last until the core has seen the ring's request fall and
has dropped its acknowledge. Otherwise the ring could leave reset, start a
new transfer and take the stale acknowledge as the answer to it. The core
needs up to three ``clk`` edges to see the request fall and one more to drop
the acknowledge, so the synchronized ring reset must last at least four
``clk`` cycles. The station itself needs one edge. The synchronized reset can
be one ``ring_clk`` cycle shorter than the pin, and a pin held for at least
four ``ring_clk`` cycles and at least eight ``clk`` cycles keeps it at least
three ``ring_clk`` cycles and at least four ``clk`` cycles long at any ratio
of the two clocks.

8.3 Registers without reset
---------------------------

A few registers are not reset. The synchronizer stages of the reset
synchronizers carry the pin level itself. The configuration holding register
in the ring station and the counter holding register in the core are not
reset, so a reset on one side does not change data that the other side may be
sampling. Data registers whose valid flag is reset, and the SRAM contents,
are not reset either. What each reset does at the ports and registers is
specified in the interface specification, section 7.

9 Test
======

9.1 Modes
---------

The block is timed in two modes. This table gives the pin settings.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 24 34

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - 1111 ps and 5000 ps
     - mission mode, held by case analysis
   * - ``shift``
     - 1
     - 1
     - both at 10 ns
     - scan shift, reset synchronizers bypassed

Capture cycles use ``test_mode`` = 1 and ``scan_en`` = 0 at the shift
period.

9.2 Scan chains
---------------

The design is full scan, with 17 chains. Chains 0 to 15 hold the ``clk``
registers and chain 16 the ``ring_clk`` registers, on ``scan_in[16]`` and
``scan_out[16]``. The RTL declares the scan ports, reads no ``scan_in`` bit
and ties ``scan_out`` low. The flow swaps all flip-flops for scan
flip-flops after synthesis and stitches the chains by location after
placement. No chain mixes clocks, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer. The chain lengths come from scan
insertion and have not been measured yet.

A project script simulates a shift through every chain, and a short
four-state simulation checks that no control output is unknown after reset.

10 Memories
===========

10.1 Macros
-----------

All 13 macros stand behind wrappers named by function, and each is used at
full size. This table gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Macro
     - Use
   * - ``u_runbuf_a_bank0`` to ``u_runbuf_a_bank3``
     - ``fakeram_256x64``
     - Run buffer A. Record i of the buffer in bank i mod 4, word i/4.
   * - ``u_runbuf_b_bank0`` to ``u_runbuf_b_bank3``
     - ``fakeram_256x64``
     - Run buffer B, striped in the same way.
   * - ``u_rdstage_lo``, ``u_rdstage_hi``
     - ``fakeram7_64x256``
     - Read staging. Entry e at word e, beat 0 of the block in lo and beat
       1 in hi.
   * - ``u_wrstage_lo``, ``u_wrstage_hi``
     - ``fakeram7_64x256``
     - Parked updates of entry e, 15 updates of 33 bits across lo and hi.
   * - ``u_freelist``
     - ``fakeram7_256x32``
     - Circular queue of free block indices.

A run buffer word holds the key in bits 55:0 and the operation in bit 56,
and bits 63:57 are zero.

Each wrapper instance holds one macro instance named ``u_macro`` and has the
ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. Read data
are valid in the cycle after ``ce``, and a read in the cycle of a write to
the same word returns the old word. The macros have no write mask, and each
write is a full word.

10.2 Views and models
---------------------

Each macro has its pins on one long edge on M4 and a typical timing view
only, so sign-off derates its arcs by 10%. The kit ships no simulation model
of ``fakeram7_64x256``. The testbench's model of it overwrites the whole word
on a write and uses the same read timing as the wrappers. Timing figures that
rest on these views are estimates.

11 Timing budgets
=================

11.1 Cycle budget
-----------------

These figures set the timing plan at the slow corner (SS, 0.63 V, 100 C,
LVT). Hold is checked at the fast corner as well.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Period of ``clk``
     - 1111 ps
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - Scan flip-flop clock to output, setup
     - about 66 ps, 25 ps
   * - SRAM clock to output, setup, hold
     - 218, 50 and 50 ps before derate
   * - Logic and wire in a flop-to-flop cycle
     - about 925 ps, roughly 22 to 25 LVT gates at a realistic load
       (NAND2 37 ps, XNOR2 47 ps)
   * - SRAM read data to the first register
     - about 810 ps after the derated clock to output
   * - SRAM input hold
     - about 55 ps at every corner
   * - SLVT share
     - at most 25% of cells, LVT elsewhere

All ready signals are registered through skid buffers.

11.2 Port budgets
-----------------

All ports are registered at the pin. The outside delays count from the mean
clock arrival at the registers. This table gives what is left inside the
block before derate, for a path from an input pin to its register and from a
register to its output pin.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Ports
     - Clock
     - Outside
     - Input path
     - Output path
   * - ``upd_*``, ``sts_*``, north scan ports
     - ``clk``
     - 500 ps
     - 551 ps
     - 510 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_*[16]``
     - ``ring_clk``
     - 2.5 ns
     - 2440 ps
     - 2399 ps
   * - ``axi_*``
     - ``clk``
     - 390 ps
     - 661 ps
     - 620 ps

An input path has the period less the outside delay, the setup uncertainty
and the setup time. An output path has the period less the outside delay,
the setup uncertainty and the clock to output time. The offset of each port
register from the mean arrival, up to 55 ps, comes out of these figures.

11.3 One-cycle loops
--------------------

Three loops must close in one cycle at the slow corner, and the tree may not
gain a stage. A record must leave the root at most 7 cycles after its leaf's
SRAM read when no other record competes. With 16 leaves there are four node
levels, and the path is the SRAM read, one register on the bank read data,
the leaf queue and four node queues, six cycles in all.

A merge node holds a two-entry output queue. In one cycle it compares the
heads of its two children, pops the winner and pushes it. The loop runs from
the child's queue head through the wire to the parent, the comparator of the
tag and the 56-bit key, the select and the pop back to the child. Ties go to
the left child, which holds the earlier runs. The expected restructurings are
a precomputed compare of each child's second entry against the other head, a
one-hot select with duplicated select drivers, and the compact placement of
section 6.2.

The cancel unit compares the incoming key with its held record in each cycle,
about 350 ps by estimate. The block merger compares one destination against
fifteen entries, forms an insert or delete mask, shifts the block and updates
the count in one cycle, about 720 ps by estimate. Each restructured
revision must reproduce the port traces of the revision before it cycle for
cycle over the full regression.

11.4 Crossings and resets
-------------------------

Each path between ``clk`` and ``ring_clk`` ends at a synchronizer or at a
holding register that the handshake keeps steady, and is bounded to 1111 ps
without a hold check. The wire from each reset pin to the first stage of its
synchronizer is bounded in the same way. The measured slack of all modes
and corners comes from sign-off and has not been measured yet.

12 ECO revision
===============

After netlist freeze one functional change is made. When the first operation
on an edge within a batch is an insert and the last is a delete, no record
survives (section 2.2). The change adds a first-operation flag to the cancel
unit and changes only its emit condition. The batch-end token already lets a
batch with no surviving record end.

The change is applied by a script to the routed base database, with at most
200 cells added or moved and the clock tree frozen. The new flip-flop joins
an existing clock leaf and scan chain, as a spare flip-flop where one is
close. The RTL change is a patch that the Makefile applies to a copy. Both
revisions are signed off with the same limits, and the trace comparison
between them may show only the block reads that the ECO saves and the
summary counts that follow from them.

13 Verification
===============

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's, and checks the final memory image, the
summaries and the AXI4 protocol against the expectations of the reference
model. Its runs are selected with ``+test=NAME``, as this table lists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - The throughput workload of section 4.3. Prints the throughput figure
       and gives the activity for power.
   * - backpressure
     - Gaps on ``upd_valid``, ``sts_ready`` low and stalls on each AXI4
       channel.
   * - axi_reorder
     - Random AXI4 latency, read data returned out of order and interleaved
       by ID.
   * - splits_chains
     - Splits and chains, more than 15 and more than 960 updates to one
       vertex, all staging entries in use while the oldest vertex splits,
       and a chain read at the end of a batch while the next batch fills the
       entries.
   * - freelist
     - Free list empty and full, pointers sent after the updates that need
       them, a batch with more than 256 splits refilled from the credits.
   * - batch_sizes
     - Batches of 1 and 1,024 updates, cut batches, and a batch whose
       blocks are all unchanged.
   * - eco_cancel
     - Groups that insert and then delete one edge, in both revisions.
   * - reset_core
     - Core reset alone in mid-traffic, at minimum length, in each cycle of
       a configuration and a snapshot transfer, and an update in the first
       cycle after.
   * - reset_ring
     - Ring reset alone in mid-traffic, at minimum length, in each cycle of
       a configuration and a snapshot transfer, and a ring access in the
       first cycle after.
   * - reset_both
     - Both resets together from a random start state.
   * - ring_access
     - All registers, commits and snapshots during transfers, frames back
       to back.

No run has been recorded yet. Their results, the models' results and the
flow's figures are kept in the run records.
