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
buffers. A merge tree of ``MERGE_WAYS`` leaves merges the runs in three passes
at one record per cycle, and the cancel unit reduces the records of each edge
to one. The block merger reads the edge block of each touched vertex over
the AXI4 read channel, applies the updates, splits full blocks with pointers
from the free list and writes the changed blocks back over the AXI4 write
channel. One summary record per batch leaves on a second 64-bit stream.
Configuration and counters are reached through a register ring clocked by
``ring_clk``.

The block is one flat hardened level on ASAP7 with 13 SRAM macros. The
requirements aim at about 50,000 placed cells. ``MERGE_WAYS`` is 8, so a
batch is sorted in three passes (sections 4.1 and 5.2). Two revisions
are delivered, the base and the ECO revision, which differ in one rule of the
cancel unit (section 2.2 and section 12).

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
   * - Run buffer word, write staging word
     - 64 and 512 bits
     - section 10.1 of this document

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

The parker allocates entries in order. A home entry is taken when the first
record of a vertex leaves the cancel unit. It keeps the vertex number in its
write staging word and parks 14 updates. A continuation entry parks 15
updates and issues no read, so each block is read at most once per batch. A
vertex therefore takes a continuation entry at its 15th, 30th and each
further fifteenth record. The batch-end token also takes an entry. The
parker collects the updates of an entry (destination and operation, 33 bits
each) in one register and writes them to write staging in one access. The
word is given in section 10.1.

The parker closes its open entry only in the cycle in which it allocates the
next one, for a record of another vertex, for a record that finds the entry
full, or for the batch-end token. An entry stays open while the parker waits
for a free entry. The merger takes only closed entries.

``cnl_ready`` is registered. It is high while at least three entries are
free and at most five home reads are queued, which leaves room for the two
records that can arrive before it falls.

3.2 Reads
---------

Home reads and batch-end tokens enter one queue of eight places in
allocation order. The read engine issues the home read at the head of the
queue. A token at the head holds every later home read until all writes of
its batch have their responses (section 3.5).

A chain read uses the read slot and ID of the entry that holds the update that
reaches the chain block, the home entry or a continuation entry. The slot is
free by then, because the merger has loaded the home block and a continuation
entry reads nothing, so a chain read allocates no entry. The merger requests
the chain read when the membership rule moves past the last block read from
memory, and then waits for it. The early chain read of the architecture plan
is not built, as section 14 gives.

A chain read goes to the AR channel ahead of any queued home read and is
never held by the barrier. It belongs to the batch in the merger, whose home
reads have passed the barrier already, so the writes of the batch before
have their responses. A chain read queued behind the token of its own batch
would wait for that batch to end, and the batch cannot end while the merger
waits for the chain read. The staging model shows this hang (section 3.7).

The merger loads a block only after both of its beats have arrived.

3.3 Merging
-----------

The merger takes closed entries in allocation order, which is ascending
source order within a batch. The updates of the next entry are read from
write staging ahead of time. The next home block is read from read staging
in the cycle before the merger may switch to it, and the current block W is
loaded straight from the macro output without a register for the next
block. The merger applies one update per cycle with the fifteen-way
compare-and-insert. A vertex switch costs no cycle when the next entry has
been read ahead, no block is pending and the output queue has room. This
table gives the cycles that the merger spends.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Cost
   * - Update
     - 1 cycle
   * - Split
     - 1 extra cycle
   * - Vertex that ends with a pending block
     - 2 extra cycles
   * - Vertex with a single update
     - 2 cycles in all

The merger frees an entry in the cycle after its last update, and the
parker can allocate it one cycle later. No unit sees another unit's change
in the same cycle, and the merger sees the free list and the output queue as
they were at the clock edge.

The merger may start a vertex before its last update is parked. This is
needed for a vertex with more than 959 surviving records, which spans more
than 64 entries (14 records in the home entry and 15 in each continuation
entry).

The merger waits only for the read data of its own entry, for a pointer at a
split, for space in its output queue, and at a batch-end token for the
summary of the batch before (section 3.5). It never waits for an entry to be
allocated. Entries are freed as the merger finishes them. While memory
answers, the parker gets an entry back in bounded time.

3.4 Writes
----------

Each finished block that an update changed goes into a two-block output
queue, and from there to the write channel with AWID 0. The merger stalls
only while that queue is full. At the end of a vertex the current block
enters the queue first and the pending block one cycle later. A split pops
its pointer in the cycle in which it completes. When the lower block is
finished and the output queue is full, the split waits and the pointer stays
in the free list.

Write staging holds parked updates only, and no entry is held back for
stalled writes. At most two blocks are finished at once, the current and the
pending block at the end of a vertex, and the queue holds both. The write
channel drains the queue without help from the merger.

The write engine sends the data of one block at a time. W beat 0 and W
beat 1 (with WLAST) are offered from the cycle in which the block's AW is
offered, without waiting for its handshake. At most 128 writes wait for
their responses.

3.5 Batch end and barrier
-------------------------

The batch-end token of batch k takes an entry and a place in the home read
queue behind the home reads of batch k. The summary of batch k is formed
when the token has left the merger and all writes of batch k have their
responses. A write counts from the cycle its block enters the output queue
until its response. AXI orders a read after a write to the same address only
through the master, and the barrier makes each read of a batch see the
writes of the batch before. In the steady state the barrier falls inside the
first pass of batch k+1, during which no record of batch k+1 reaches the
block path.

The barrier is one flag. It is set when a batch's writes are all answered
and cleared when the token waiting at the head of the home read queue
passes. The merger holds a token until the summary of the batch before has
been captured, so two tokens never wait for one release.

The staging model found that a barrier kept as one flag, without that hold,
loses a batch. The token of a batch with no surviving record (ECO revision)
can leave the merger while the barrier of the batch before still waits for
write responses, and the two releases then merge into one. The model's
answer is a barrier and a summary that count the tokens that have left the
merger, and its seeded fault with a single flag ends in a deadlock. The RTL
keeps the flag and holds the token instead. The model checks the count, not
the hold (section 15). In the base revision every batch has a surviving
record, whose home read waits behind the token of the batch before, so the
hold binds only in the ECO revision.

3.6 Free list and configuration
-------------------------------

The free list holds up to 256 pointers in a circular queue. The ingress
pushes each free-block record into it, and the merger pops one pointer at
each split. Each pop gives one ``upd_credit`` pulse a cycle later. When the
free list is empty at a split, the merger waits for the next pointer.

The block path uses the edge and pool base addresses held in the core. The
core takes a new configuration only while the sort path and the block path
are both idle, so each batch is applied with one set of bases. A commit
under continuous traffic therefore waits for a pause (section 15). After a
core reset the core receives the last committed configuration again. After
a ring reset the station has no commit, and a core reset before the next
commit gives zero bases. The interface specification, section 5.4, gives the
rules.

3.7 Memory-ordering models
--------------------------

The ordering of reads, writes and staging entries is model-checked in
Murphi. ``make model`` translates the models with rumur and runs them outside
CI, and ``make model-faults`` checks that each seeded fault is caught. This
table lists the two models.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Model
     - Scope
     - Checks
   * - axi_block
     - AXI4 messages between the block path and memory for one block across
       two batches: read, write, response and the barrier. Memory answers in
       any order that AXI4 allows. A message that a state does not expect is
       an error.
     - data, order, deadlock
   * - staging
     - The block path cycle by cycle: allocation, parking, continuation
       entries, chain reads, the merger with its current and pending block,
       splits, the output queue, the batch-end token, the barrier, the free
       list and the host's pointer credit.
     - ownership, data against the batch semantics, order, deadlock

The staging model works at reduced size: 4 entries of 2 parked updates,
blocks of 3 destinations with 2 in a lower half, 2 vertices, 2 batches, 2
free blocks, a free list of one place and the output queue of two blocks. At
these sizes every entry can be in use, a continuation entry follows a full
one, a chain read can meet home reads held by the barrier, a split can leave
a pending block or meet an empty free list, and the output queue can fill.
The model leaves out the sort path, the cancel unit, the ingress, the
configuration, the counters, the resets, error responses and the batch cut,
and it does not time the staging RAM ports. It gives the home and the
continuation entry the same size. Deadlock is checked by stuttering
detection, in which a state whose only successor is itself is an error. A
liveness check did not finish within 15 minutes.

Both models pass, and all eleven seeded faults are caught. This table gives
the runs on 15 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 12 16

   * - Model
     - States
     - Time
     - Memory
     - Result
   * - axi_block
     - 25,584
     - 0.1 s
     - 4 MB
     - pass
   * - staging
     - 35,788,628
     - 83 to 95 s, 203 s on a loaded machine
     - 3.7 GB
     - pass

The models fixed the points that the design had left open. Each decision is
specified in the section that this table gives.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Decision
     - Section
   * - The parker closes its open entry only in the cycle it allocates the
       next one, and the merger takes only closed entries.
     - 3.1
   * - The merger frees an entry in the cycle after its last update.
     - 3.3
   * - The batch-end token takes an entry, and the barrier and the summary
       count tokens. The RTL holds the token at the merger instead.
     - 3.5
   * - Chain reads go ahead of home reads and are never held by the barrier.
     - 3.2
   * - A write counts from entering the output queue until its response.
     - 3.5
   * - A split pops its pointer in the cycle it completes.
     - 3.4
   * - At the end of a vertex the current block is pushed before the pending
       one.
     - 3.4
   * - A block is loaded only after both of its beats.
     - 3.2
   * - The write engine sends one block at a time, AW first.
     - 3.4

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
from 12 ways up. This table gives the pass count for the accepted range of 8
to 16 ways. The shipped build has 8 ways and three passes.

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

At 8 ways pass 1 merges the 128 runs of a full batch in 16 groups of eight
into runs of 64. Pass 2 merges these in two groups into two runs of 512, and
pass 3 merges the two into the cancel unit. The sort path unit bench
(``tests/unit/run_sort_path.sh 8``) measures 3,072 root cycles per full
batch.

With three passes the run buffers swap roles at every pass. Pass 1 of an even
batch reads buffer A and writes B, pass 2 reads B and writes A, and pass 3
streams A through the cancel unit. An odd batch swaps A and B. Batch k+1
therefore goes into the buffer that pass 2 of batch k has read, and the run
former writes it only once every leaf has left pass 2 of batch k. Before that
point the input buffer and the run former take up to 20 updates of batch k+1
and hold them.

4.2 Steady state
----------------

At 8 ways the schedule repeats after 3,072 cycles. The tree is busy in each
cycle, and the run buffers change roles as this table shows for an even
batch k.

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
     - takes pointers, holds up to 20 updates of batch k+1
   * - 1,024 to 2,047
     - pass 2 of batch k
     - written from the root
     - read by the leaves
     - takes pointers, holds up to 20 updates of batch k+1
   * - 2,048 to 3,071
     - pass 3 of batch k, into the cancel unit
     - read by the leaves
     - written with batch k+1
     - takes batch k+1

The ingress takes updates while a run buffer can take their batch, and up to
20 more before that. The host thus sees one update per three cycles on
average, in bursts of up to one per cycle. Records of the next group, pass or
batch follow the current ones without a gap at the root, because each record
carries a tag that orders it ahead of its key (section 4.3). A leaf never
reads a run position that the previous pass has not yet written. In a full
batch the first records that a pass needs were written at least 500 cycles
before it starts.

The steady state holds only while the host delivers batch k+1 at one update
per cycle during pass 3 of batch k, and while the block path takes one
record per cycle from the cancel unit. Each bank sees on average one read
and at most one write every four cycles, and the leaf queues of four absorb
bank conflicts.

4.3 Sort path design
--------------------

Every record in the tree carries a tag of batch number modulo 8, pass and
group, which is compared ahead of the 56-bit key. At 8 ways the tag has 9
bits (3 batch, 2 pass, 4 group). Pass 1 has up to 16 groups of 64 records,
pass 2 up to two groups of 512, and pass 3 one group. The batch field wraps.
A tag is before another when the other's batch field exceeds its own by 1 to
3 modulo 8, or when the batch fields are equal and its pass and group are
lower. This order is correct while the batch fields of all live tags differ
by at most three. A leaf can run at most three batches ahead of the oldest
record in the tree, because the run former needs both run buffers released
first. The bound is argued and not checked (section 15).

Each stream of the tree has an open tag, and every record with an earlier
tag has already entered that stream's queue. A leaf's open tag is the tag of
its oldest read in flight, or else of its current read segment. A leaf with
no run in a group therefore signals that it is done by moving on, without
sending a record. A node registers as its open tag the earlier of its two
children's bounds, where a child's bound is its head tag when it holds a
record and its open tag otherwise. A node pops one child while the other is
empty only if the popped tag is before the empty child's open tag.

Each run buffer has a fill state of an owner (batch and reader pass) and a
written prefix count. A leaf reads a position only when the owner matches its
segment and the position is below the written count. The run former fills a
buffer once every leaf has moved past the previous reader pass, which at 8
ways is pass 2 of the batch before.

Each bank has an arbiter. Among the leaves that want the bank, the leaf with
the lowest count of queued and in-flight records wins, and ties go to the
lower leaf index. Each bank also has a one-entry write slot. A write waits in
the slot while a read wants its bank, and is forced ahead when the next write
to the same bank arrives, so no writer stalls. Strict write priority would
cost one root cycle per batch at the pass boundary for batches whose keys
arrive in descending order. The chip enable, write enable and address of
each SRAM come from its arbiter without a register, so the refill loop of a
leaf is 4 cycles against a queue of 4 entries.

Each node compares tag and key with a log-depth comparator and drives its
pops one-hot.

4.4 Throughput workload
-----------------------

The workload run of the testbench has two phases, separated by a core
reset. Phase 1 gives the throughput figure, and phase 2 gives the cost of
chain steps.

Both phases run under the same conditions. ``rst_n`` is low for 20 ``clk``
cycles and ``ring_rst_n`` for 6 ``ring_clk`` cycles. The bases are written
and committed, and ``CONFIG_STATUS`` must read 2 before the first update. The
host keeps to H1 and H2, offers a record in every cycle in which it may, and
holds ``sts_ready`` high. ``axi_arready``, ``axi_awready`` and
``axi_wready`` are high. The read data of each request start 100 cycles after
its address is accepted, in request order, with both beats back to back, and
each write response follows one cycle after the second data beat.

The initial image of each phase has a single home block for each vertex,
with no next block, so chains arise only from the phase's own splits. The
entries of a home block and the absent destinations that an insert uses are
drawn uniformly from 0 to 2^32 - 1. A free pool lies behind the home blocks,
and all pointers that a phase needs are sent before its first update. Each
batch touches distinct vertices drawn uniformly without replacement, with
four updates for each touched vertex, and its updates are sent in random
order. This table gives the two phases.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Phase 1
     - Phase 2
   * - Vertices
     - 8,192, numbered 0x20000 to 0x21FFF
     - 1,024, numbered from 0x1000
   * - Entries of a home block
     - 4 to 11, uniform
     - 2 to 9, uniform
   * - Edge base
     - 0x45_6700_0000
     - 0x12_3452_7000
   * - Pool base
     - 0x45_6787_FFC0
     - 0x12_3457_6FC0
   * - Free blocks
     - 256 (indices 1 to 256)
     - 512
   * - Batches
     - 12 of exactly 1,024 updates, the 1,024th with ``last``
     - 12 of exactly 1,024 updates, the 1,024th with ``last``
   * - Vertices touched per batch
     - 256 of 8,192
     - 256 of 1,024
   * - Updates
     - Four on distinct destinations. Each is a delete of an edge present
       before the batch with probability 1/2, otherwise an insert of an
       absent destination. A vertex with no present edge left to delete
       takes an insert.
     - An insert of an absent edge (weight 60), a delete of a present edge
       (15), an insert of a present edge (10), a delete of an absent edge
       (10), or the inverse of an earlier update of the same vertex in the
       batch (5).
   * - Seed
     - 131
     - 101
   * - Pointers sent before the first update
     - 8
     - 167
   * - Splits
     - 8, in batches 7, 9, 10 and 11
     - 158 (base revision)
   * - Chain reads
     - 1, in batch 8
     - 99 (base revision)
   * - Block reads
     - 3,073
     - 3,171 (base revision)
   * - Block writes
     - 3,081
     - 3,287 (base revision)
   * - Figure
     - ``cycles_per_kupdate``, limit 3,000
     - ``chain_cycles_per_kupdate``, no limit

In phase 1 no batch is cut, every update is applied, no update is a no-op,
no record is removed by the cancel unit, and both revisions give the same
result. Phase 2 starts after phase 1 has been checked, with a core reset, a
new memory image and newly committed bases. Phase 2 runs unchanged in the
ECO revision, where its inserts of present edges break H4 with the outcome
of the interface specification, section 8.1.

Each figure is the number of cycles from the first accepted update of batch
2 to the first accepted update of batch 10, times 1,000, divided by 8,192.
In phase 2 the batches are counted from the core reset. The steady state of
section 4.2 gives 8 x 3,072 cycles over 8,192 updates, which is 3,000 and
equal to the limit. The schedule has no slack. Each chain read in batches 1
to 8 adds about 110 cycles, or about 13 to the figure, because rule H2
passes the delay of a summary on to the host (sections 4.5 and 4.7).

4.5 Measured throughput
-----------------------

The workload run of the top-level testbench gives the figures in this table.
They come from run fn8, the sign-off function checks with the RTL at 8 ways,
in which all twelve bench runs pass.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Measured
     - Limit
     - Status
   * - ``cycles_per_kupdate``
     - 3,013.428
     - 3,000
     - missed, open
   * - ``chain_cycles_per_kupdate``
     - 3,205.444
     - none
     - recorded

Phase 1 misses its limit by 13.4. In every batch of the phase the first
update of batch k+2 is taken exactly one cycle after the summary of batch k,
so rule H2 binds throughout and holds the host for 2,031 cycles in all. The
summaries follow each other 3,072 cycles apart, except that the summary of
batch 8 is about 106 to 110 cycles late. Both ends of the window are thus set
by H2, the first update of batch 2 at summary 0 plus one cycle and that of
batch 10 at summary 8 plus one cycle. The figure is the time from summary 0
to summary 8, and any delay in the block path of batches 1 to 8 adds to it
cycle for cycle.

The ingress does not set the end of the window. After summary 8 it takes 20
updates of batch 10 and then drops ``upd_ready``. Two of them wait in the
input buffer and 18 in the run former (2 in its queue, 8 in the sort array
and 8 in the output group). The run buffer for batch 10 is free only about
1,780 cycles later, once every leaf has left pass 2 of batch 9 (run
rate-trace).

The delay comes from the one chain read of the phase, in batch 8. A traced
run of the same RTL (run rate-trace) shows that the tree is not slowed, since
every final pass of phase 1 ends exactly 3,072 cycles after the one before,
that of batch 8 included. This table gives the steps of the chain read in
that run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Staging entry of the home block allocated
     - 27,172
   * - Home block in read staging
     - 27,280
   * - Home block loaded by the merger
     - 27,283
   * - ``advance_chain`` asserted
     - 27,286
   * - Chain read address accepted
     - 27,289
   * - Chain block in read staging
     - 27,392
   * - ``chain_go`` asserted
     - 27,394

The merger spends 108 cycles in ``chain_wait``. It applies one update per
cycle and the root delivers one per cycle, so after the wait it stays about
114 cycles behind the root until the batch ends, and the staging entries in
use rise from 29 to 57. The batch-end token leaves the merger 227 cycles
after the root has finished the batch, against 117 cycles for a batch without
stalls, and the summary of batch 8 is 110 cycles late. That is 110 x 1,000 /
8,192 = 13.4 on the figure. The schedule has no slack, and the two splits of
batch 7 alone made its token 4 cycles late.

The changes in this table were considered. None of them has been made, and
the miss is open.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Change
     - Result
     - Decision
   * - Chain read issued as soon as the header of the home block is in read
       staging (run rate-early, in a copy of the RTL)
     - All twelve bench runs pass, and the figure is 3,013.184. Only 2
       cycles are gained, because the merger loads the home block 3 cycles
       after it arrives.
     - not taken, about 300 to 400 cells for 0.24 on the figure
   * - Summary offered before the token has left the merger
     - The interface specification, section 3.3, offers a summary only once
       the token has left the merger and all writes of the batch are
       answered.
     - excluded
   * - Block merger faster than one update per cycle
     - Not tried. With passing, it is the change that could meet the
       limit. It moves the port timing of the frozen RTL, to which the host
       scheduler and the memory controller are sized.
     - not made at the RTL freeze
   * - Later vertices allowed to pass a chain wait, and no second read of
       read staging in the cycle that ends an entry (run rate3, in a copy
       of the RTL)
     - All twelve bench runs pass in both revisions, and the figure is
       3,000.244. Only a vertex that cannot split or chain may pass, so
       splits still take pointers in order. After the resume the two
       deferred updates stay behind, since the merger applies one update
       per cycle. About 1,150 cells more in a generic synthesis of the
       block merger.
     - not taken, misses the limit and changes the frozen RTL
   * - Runs of 16 from the run former, which sort a batch in two passes at 8
       ways
     - Not tried. It could meet the limit.
     - not made at the RTL freeze

4.6 Block path rate
-------------------

The merger applies one update per cycle, the rate of the root in the final
pass, so it keeps up as long as read data arrive ahead of it. At four updates
per vertex a vertex leaves the cancel unit every four cycles. The read
channel is then busy two cycles in four, the write channel about as much, and
each staging macro sees two accesses per vertex, one write and one read, so
it is busy half the time.

The block path unit bench runs 256 vertices of four updates per batch, with
batches 2,048 cycles apart, closer than the 3,072 of the schedule at 8 ways,
and a memory latency of 100 cycles. Over 10 batches ``cnl_ready`` is never
low, and at most 30 entries are in use at once.

Batches that touch one vertex per update are bound by the read channel, which
carries one 64-byte block per two cycles. The final pass then lasts about
2,048 cycles plus the memory latency L instead of 1,024, and a batch takes
about 2,048 + 2,048 + L cycles, or about 4.1 cycles per update at L = 100.
The staging macros are fully busy in this case. The barrier still falls
inside pass 1 of the next batch. This figure is an estimate, and no run
measures it.

4.7 Cost of a chain step
------------------------

A chain read can start only when the merger has loaded the block before it,
and the merger takes entries in order, so it waits for the chain block. The
wait is one memory round trip, about L + 6 cycles for the address, the two
beats and the staging write and read, less the updates that the loaded block
takes meanwhile. That is about 100 cycles at L = 100, and the chain read of
the workload's phase 1 waits 108 cycles (run rate-trace, section 4.5). A late
read response to the oldest entry holds the merger in the same way.

Free staging entries let the tree go on during such a wait. An entry lives
for about L + 6 cycles plus its updates, so at four updates per vertex and L
= 100 about 28 entries are in use (30 at the peak in the block path unit
bench). During a wait the entries fill at one vertex per four cycles. The
merger runs no faster than the root, so it does not catch up afterwards, and
the entries stay filled until the batch ends. In batch 8 of the workload's
phase 1 the entries in use rise from 29 to 57 of 64 (run rate-trace), so a
second chain step in the same final pass would stall the root. The summary
of the batch is late by the wait, and rule H2 holds the first update of the
batch after the next until that summary is taken. Each chain read in the
measured window therefore costs its round trip in the figure even when the
tree does not stall.

5 Size
======

5.1 Cell estimate
-----------------

The plan's estimate at ``MERGE_WAYS`` = 16 is given by unit in this table.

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

The first synthesis (flow run trial, 16 ways, mapped to ASAP7 before scan)
gave the figures in this table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Sort path
     - 58,723
   * - of which the merge tree
     - about 49,000
   * - Block path
     - 21,217
   * - Ring station
     - about 1,900
   * - Core configuration
     - 1,170
   * - Ingress
     - 833
   * - Total
     - 83,737
   * - Area with the macros
     - 22,900 um^2

The tree estimate of 16,000 cells could not be reached. Its storage alone is
about 6,500 flip-flops, in the leaf queues of four 64-bit records at each of
the 16 leaves, the node queues and the lane registers. No logic was added or
removed to reach a size.

5.2 Choice of ``MERGE_WAYS``
----------------------------

``MERGE_WAYS`` is 8. The requirements accept 8 to 16 ways and ask for the
value whose placed count comes nearest 50,000. Even 8 ways places about
63,000 cells (section 5.3), so 8 is that value. A batch then takes three
passes, 3,072 cycles per full batch or 3,000 per 1,000 updates (section
4.1). An earlier build used 12 ways, the smallest value with two passes, for
a rate of 2,000. At 12 ways run route-f0ecbbc synthesized 73,465 cells and
placed 85,905.

5.3 Measured size
-----------------

Synthesis and placement of run route-29e5cc9 give the counts of this table
by class. Synthesis maps to ``DFFHQNx1`` with ``Q`` taken through an
inverter where needed, and the buffers of the mapping are removed ahead of
global placement. The flow swaps every flip-flop for ``SDFHx1`` after
synthesis, adds the spare cells, and copies each clock gate until no copy
gates more than 32 registers (section 7.3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Synthesis
     - Placement
     - Clock tree
   * - Flip-flops
     - 12,994
     - 13,096
     - 13,096
   * - Clock gates
     - 145
     - 497
     - 497
   * - Buffers
     - 5,893
     - 11,896 (with inverters)
     - 11,893 (with inverters)
   * - Inverters
     - 6,789
     - in the row above
     - in the row above
   * - Other logic and ties
     - 36,697
     - 37,251
     - 37,251
   * - Clock tree and hold cells
     - none
     - none
     - 6,414
   * - Standard cells
     - 62,518
     - 62,740
     - 69,151
   * - Tap and end cells
     - none
     - 4,840
     - 4,840

The mapping's buffers are 9% of the synthesized cells and go before
placement, and one trial of area-oriented mapping (run trial-area8) gave
65,052 cells and only 26 um^2 less area, so it was not taken. The
synthesis of each unit, mapped alone, gives the figures of this table (the
unit report of synthesis, run route-29e5cc9).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Area (um^2)
   * - Sort path
     - 38,936
     - 5,010.0
   * - of which the merge tree
     - 25,843
     - 3,260.0
   * - of which the run former
     - 5,808
     - 775.2
   * - of which the two run buffer ports
     - 5,098
     - 669.0
   * - of which the cancel unit and pass control
     - 2,176
     - 312.2
   * - Block path
     - 27,579
     - 3,630.0
   * - of which the block merger
     - 13,576
     - 1,690.0
   * - of which the AXI engines and staging control
     - 9,204
     - 1,303.7
   * - of which the parker, free list control and summary
     - 3,952
     - 529.4
   * - Ring station
     - 1,900
     - 266.5
   * - Core configuration
     - 1,170
     - 154.4
   * - Ingress
     - 833
     - 106.2

The floorplan takes 9,317.1 um^2 of cells and 12,193.4 um^2 of macros.
This table compares the estimate with the builds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Item
     - Estimate
     - route-f0ecbbc, 12 ways
     - route-29e5cc9, 8 ways
   * - Synthesized cells
     - 37,000
     - 73,465
     - 62,531
   * - Placed cells
     - 50,000
     - 85,905 (routed)
     - 62,740 (placement), 69,151 (clock tree)
   * - Core outline
     - 100 x 400 um
     - 107.298 x 429.300 um
     - 103.734 x 415.260 um
   * - Die outline
     - \-
     - 107.298 x 431.460 um, 46,295 um^2
     - 103.734 x 417.420 um, 43,301 um^2
   * - Utilization at the first floorplan
     - 50%
     - 49.9%
     - 49.9%

5.4 RTL freeze
--------------

The RTL is frozen at commit 530ecf2, which is the RTL of commit 369650c
with ``MERGE_WAYS`` set to 8. Synthesized with the flow of commit 29e5cc9
(run route-29e5cc9), it gives 62,531 cells and 12,994 flip-flops. The core
is 103.734 x 415.260 um and the die 103.734 x 417.420 um, 43,301 um^2,
within the outline goal of 45,000 um^2, with cells and macros filling 49.9%
of the core at the floorplan. The floorplan check holds the 4:1 outline and
the 50% utilization. A later RTL change needs a reason from a report, a
review or a failing test, and the port traces of the twelve runs are
compared with those of the frozen RTL (section 11.3 and the trace record).
Continuous integration runs sign-off's coverage and mutation checks with
the other function checks.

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
than their channel (section 6.3). The first synthesis at 16 ways took 22,900
um^2 with the macros, before scan, against the 20,193 um^2 of this table. At
12 ways the synthesis gives 21,725 um^2, and the core comes out 107.46 by
429.84 um (run place-369650c); with the register arrays mapped one word to
a register it gives 21,655 um^2 and a core of 107.298 by 429.300 um (run
route-8122012). At 8 ways it gives 21,510.5 um^2, 9,317.1 of them cells,
and the core comes out 103.734 by 415.260 um (run route-29e5cc9).

6.2 Bands
---------

The regions follow the data flow from north to south. The floorplan sizes
them from the synthesized area of the units that each one holds (section
5.3), so that the logic of every band has the same density over the band's
free area, the area not taken by macros and their halos. Each band has a
least height, which this table gives with the units.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Band
     - Units
     - Least height
   * - North
     - Ingress, run former, ring station, core configuration, summary
     - 32 um
   * - Run buffers
     - Merge tree and both run buffer ports, among four rows of run buffer
       banks (bank i of A on the west edge, bank i of B on the east edge,
       bank 0 to the south)
     - four rows of 42.0 um with 6 um between them
   * - Merge
     - Cancel unit, pass control, parker
     - the free list macro with its halos (50 um)
   * - Staging
     - Block merger, AXI engines and staging control, free list control,
       between read staging (lo and hi) on the west edge and write staging
       on the east edge, with the two macros of each side apart
     - the macros with 4 um between them
   * - AXI
     - AXI port registers by the south pins
     - 10.8 um

In run route-29e5cc9 the common density is 0.377, and the bands come out as
this table gives, measured from the south edge of the core. The run buffer
band and the merge band are held at their least heights.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Band (um)
     - Band
     - Logic (um^2)
   * - 380.01 to 415.26
     - North
     - 1,424.4
   * - 194.01 to 380.01
     - Run buffers
     - 3,929.0
   * - 144.01 to 194.01
     - Merge, free list on the east edge
     - 719.5
   * - 11.88 to 144.01
     - Staging, 38.46 um between the macros of a side
     - 3,100.6
   * - 0 to 11.88
     - AXI
     - (with staging)

The placer keeps the merge tree among the run buffer rows. Any leaf reads
any bank, so nothing ties a leaf to a row, and the node loops stay within
about 60 um (section 11.3). The bank read data, which is outside the loops,
is registered once on its way to the leaves. The merge band holds little
logic for its height, which the free list macro sets. In trial fp2, which
moves the free list macro between the write staging macros, the merge band
is 19.7 um tall (section 15).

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
channel of at least 30 um between them. Macros stacked on one edge never
abut: with the staging macros abutted, the router left two M4 spacing
violations between the top edge of the lower macro and the wire of the
upper macro's first pin in runs route-8122012 and route-f0ecbbc. Each macro
origin lies on the M4 track grid, which puts every pin on a track. This
table gives the channels of run route-29e5cc9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Row
     - Macro widths (um)
     - Channel (um)
   * - Run buffer bank row
     - 16.72 + 16.72
     - 70.3
   * - Staging row
     - 33.25 + 33.25
     - 37.2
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

``ring_clk`` runs at 5000 ps or slower, at any phase to ``clk``. Both pins
enter on the north edge.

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
margin without hold buffers (section 11.1). The ring registers are fenced
under the ring pins during global placement, so the ``ring_clk`` tree stays
small and local to the ring station in the north band. A clock buffer whose
sinks lie more than 60 um from it has them regrouped, each group with a
buffer at its centre, before the tree is repaired.

The trunk is the tree builder's own. The resizer's long-wire repair puts two
repeaters between the ``clk`` pin and the root at the middle of the strip,
and the tree below has four balanced levels of ``BUFx24`` down to the
leaves. This table gives the arrivals of run route-29e5cc9 after the tree
(the project's arrival report, placement parasitics) beside those of run
route-f0ecbbc at 12 ways.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-f0ecbbc
     - route-29e5cc9
   * - Mean register arrival, SS
     - 468.2 ps
     - 459.6 ps
   * - Mean register arrival, FF
     - 304.1 ps
     - 297.8 ps
   * - Registers from the mean, SS
     - not reported
     - -37.1 to +37.8 ps
   * - Port registers from the mean, SS
     - -21.7 to +47.7 ps
     - -15.7 to +17.5 ps
   * - Port registers from the mean, FF
     - -21.4 to +27.3 ps
     - -10.4 to +18.1 ps
   * - Clock gates ahead of the register mean, SS
     - about 120 ps
     - 81.2 ps

Routed and extracted, sign-off measured in run route-29e5cc9 a mean
register arrival of 426.0 ps at SS, 331.1 ps at TT and 277.6 ps at FF, a
register skew of 74.8 ps, port registers within 22.8 ps of the mean at SS
in ``func`` (55.5 ps allowed), and at most 40.1 ps of slew at a clock pin at
TT (60 ps allowed). In run route-f0ecbbc these were 438.1 ps at SS, 124.6
ps, 45.3 ps and 64.8 ps, the last over the limit at
``u_ring_station.ring_out_valid``.

7.3 Clock gating
----------------

Synthesis places integrated clock gates (``ICGx*_ASAP7_75t_L``) on groups of
at least eight registers with a common enable. The test enable (``SE``) of
each gate is driven by ``scan_en``, and all gated registers shift in scan.
A gate is clocked ahead of its registers by its own delay and that of the
tree under it, and its enable path loses as much. After global placement
each gate is therefore copied until no copy gates more than 32 registers,
which lie together, and each copy stands at the centre of its registers.
In run route-29e5cc9 the 145 gates of synthesis became 497.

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
sampling. The configuration holding register also serves as the committed
copy of the bases (section 3.6). Data registers whose valid flag is reset,
and the SRAM contents, are not reset either. What each reset does at the
ports and registers is specified in the interface specification, section 7.

8.4 Measured behaviour
----------------------

The infrastructure unit bench confirms the minimum lengths of section 8.2.
At the nominal clocks 4 ``ring_clk`` cycles are 18 ``clk`` cycles, so a ring
reset that meets its ``ring_clk`` length also meets its ``clk`` length. The
bench gives the timing at the ports in this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Measured
   * - Valid and ready outputs low after ``rst_n`` falls
     - at the third ``clk`` edge
   * - ``upd_ready`` high after ``rst_n`` rises
     - about six ``clk`` edges, once the configuration has come back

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
placement. Once the clock tree is built, each chain keeps its first and last
register and takes the others by clock net, one net after another, so that
a shift path mostly runs between registers of one leaf and needs no hold
delay. A hold cell that delays a scan input delays no other pin. No chain
mixes clocks, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer. A scan output that the last flip-flop of its chain
would drive straight gets a buffer at its pin. In run route-29e5cc9 the core
chains hold 790 or 791 flip-flops each and the ring chain 444, 13,096 in all
with the spare flip-flops, and the changes of clock net along the chains
fell from 8,752 to 2,671.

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
     - Parked updates of entry e, bits 255:0 of the word in lo and bits
       511:256 in hi.
   * - ``u_freelist``
     - ``fakeram7_256x32``
     - Circular queue of free block indices.

A run buffer word holds the key in bits 55:0 and the operation in bit 56,
and bits 63:57 are zero.

The write staging word of an entry has 512 bits. Update i occupies bits
33i+32 to 33i, with the operation in the top bit and the destination below
it. This table gives the fields of the two kinds of entry.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Home entry
     - Continuation entry
   * - 461:0
     - Updates 0 to 13
     - Updates 0 to 13
   * - 494:462
     - Vertex in bits 485:462, bits 494:486 zero
     - Update 14
   * - 498:495
     - Count of updates, 1 to 14
     - Count of updates, 1 to 15
   * - 499
     - 1 when the entry is the last of its vertex
     - 1 when the entry is the last of its vertex
   * - 511:500
     - Zero
     - Zero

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
SRAM read when no other record competes. With 8 leaves there are three node
levels. The sort path unit bench (``tests/unit/run_sort_path.sh 8``)
measures 6 cycles from the bank read to the root in each pass, so the limit
holds with one cycle to spare. The plan had estimated six cycles.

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
survives (section 2.2). The change is confined to the one-cycle decision of
the cancel unit, which gains one register and a new emit condition. The
batch-end token already lets a batch with no surviving record end.

A group starts when a record is taken (``step``) while no record is held or
its key differs from the held one. This table gives the register that the
change adds beside ``held_key`` and ``held_op``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 48

   * - Register
     - Bits
     - Reset
     - Content
   * - ``held_first_insert``
     - 1
     - none
     - Operation of the first record of the held group, 1 for an insert.
       Loaded when a group starts (``held_start``) and kept while records
       of the same key follow.

The register is read only while ``held_valid`` is set, so like the held key
it is not reset. A held record still closes as before (``held_close``) and
frees its place, but it is pushed to the block merger only if
``held_op | ~held_first_insert`` holds. A dropped group therefore takes the
same cycles in the cancel unit as one that leaves.

The change is expected to take one scan flip-flop and about a dozen gates.
Starting a group takes a NAND2, a NOR2 and two inverters, holding the
register takes an AOI22 and two inverters, and the emit condition takes a
NAND2, a NOR2 and three inverters. Fewer are needed where a net of the base
netlist already carries an inverse. The spare groups clustered around the
cancel unit (section 6.6) hold these cells, and one of their scan flip-flops
is already on a ``clk`` leaf and in a scan chain.

The ECO is made on the routed base database, with at most 200 cells added or
moved. The clock tree, pins and outline are frozen, and so is the placement
of the base cells apart from fillers. The RTL of the ECO revision is the
frozen RTL with a patch of the cancel unit, which ``make eco-rtl`` applies to
a copy and which must apply without offset or fuzz. Both revisions are signed
off with the same limits.
Under the host rule of the interface specification, section 8, the trace
comparison between them may show only the block reads that the ECO saves and
the no-op counts that follow from them.

``make eco-layout`` makes the layout ECO on the base's final database,
since commit 795e381 release 1.0's tape-out database as ``make
base-tapeout`` restores it (section 17.1). It synthesizes the patched
RTL, finds the registers whose next state differs
(``u_output.count[0]`` and ``count[1]`` of the cancel unit) and the one it
adds, copies the changed cones into the database, gives the new register
the place, clock leaf and scan position of the spare flip-flop
``spare_86_sdfh``, legalizes only the new gates and routes only the changed
nets with every other wire held. Held wires near the changed nets are
copied as routing obstructions, since the router keeps no corner spacing
from held wiring otherwise. On the base database of run final-abe327e
(run eco-a42b6a5) it added 31 cells and removed 6, moved no base cell,
kept every clock net, place and sink, put the new register at position
281 of chain 9, and proved the next state of every register against the
patched netlist. The routed ECO passed in one round with no new checker
marker (run records, section 2.18).

13 Verification
===============

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's, and checks the final memory image, the
summaries and the AXI4 protocol against the expectations of the reference
model. Its runs are selected with ``+test=NAME`` and a seed, as this table
lists, and the ECO revision with ``+revision=eco``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - The two phases of section 4.4. Prints both figures and the time
       window of phase 1 for the power analysis.
   * - backpressure
     - Gaps on ``upd_valid``, ``sts_ready`` low 60% of the time, read
       latency of 20 to 150 cycles, stalls on every AXI4 channel and
       delayed write responses. Chains of two and three blocks, a cut
       batch, and pointers sent ahead of, within and after their batches.
   * - axi_random
     - Read latency of 1 to 400 cycles, read data returned out of order and
       interleaved by ID, 3% error responses, and blocks with nonzero words
       above their count. Two cases from the AXI message model: a read of a
       block right after its write in the previous batch, with write
       responses 300 cycles late and beat 1 applied first in a variant, and
       read beats of two IDs interleaved beat by beat.
   * - splits
     - Every staging entry in use while the oldest vertex splits, 16 and 40
       inserts to one vertex, 942 surviving records to one vertex (63
       entries), chains with empty blocks, splits that leave a pending block
       or fall on the eighth entry, late pointers, and blocks at the top of
       the 40-bit address space with the highest vertex numbers and block
       indices. Read latency of 50 to 300 cycles, out of order and
       interleaved. Cases from the staging model: a chain read while the
       next batch's reads wait at the barrier with 63 entries held and
       3,000-cycle reads, and a continuation entry with 500-cycle reads
       and responses.
   * - freelist
     - Pointers sent after the updates that need them, in mid-batch and one
       batch late, and a batch of 332 splits refilled from the credits with
       256 pointers outstanding at the peak. A case from the staging model:
       a split with 63 entries held and its pointer sent 1,000 cycles
       late.
   * - batch_sizes
     - Batches of 1 and 1,024 updates, cut batches, a batch whose blocks are
       all unchanged, a batch whose records all cancel in the ECO revision,
       operation sequences on one edge and ignored record bits set.
   * - reset_start
     - Power-up reset at the minimum lengths from random register contents,
       and a record offered in the first cycle after.
   * - reset_core
     - Core reset alone at minimum length in mid-traffic with reads
       outstanding, and an update offered in the first cycle after. The
       ring registers keep their values. Then a core reset at minimum
       length starting in each of 82 clk cycles of a configuration
       transfer: the core comes back with the previous or the new bases,
       never zero or mixed ones.
   * - reset_ring
     - Ring reset alone at minimum length during a snapshot and again in
       mid-traffic, and a ring access in the first cycle after. The
       registers read their reset values and the core runs on.
   * - reset_both
     - Both resets together in mid-traffic with reads outstanding, then a
       new commit.
   * - ring_cut
     - A ring reset in each of the first 12 ``ring_clk`` cycles of a
       configuration transfer. The core keeps its bases.
   * - ring
     - All registers, frames for other stations, frames back to back, two
       commits back to back, bases written after a commit, a snapshot in
       mid-traffic, a core reset that brings back the last commit, and a
       ring reset followed by a core reset that gives zero bases.
   * - batch_sizes, second case
     - Case eco_cancel, after a core reset. Eight batches on edges absent and
       present before them. Insert then delete, insert delete insert, delete
       insert delete, the other operation sequences, lone inserts and deletes,
       neighbouring keys, and chained vertices whose saved reads include chain
       reads. An edge inserted first and deleted last in a full batch, and an
       insert that ends a cut batch and is deleted by the next batch. Three
       batches leave no record in the ECO revision. The first has 80 updates
       and follows 400 writes whose responses take 150 to 400 cycles, the
       second is a cut batch of 1,024 updates, and the last has two. Read
       latency of 30 to 200 cycles, out of order and interleaved.

All twelve runs pass, and their port traces are kept as the baseline for
the trace comparison of section 11.3. The workload run misses its limit
(section 4.5).

The case eco_cancel is written for the ECO rule of section 2.2 and checks
each revision against its own expectations. It runs as the second case of
the batch_sizes run, since sign-off allows twelve runs at most, and the ECO
run list repeats the twelve runs with ``+revision=eco``. The updates of an
edge are placed by position in the batch, so that its first and last
operation meet in one run of eight, in one pass-1 group of eight runs, in
one pass-2 group, or only in the final pass (section 4.1 at eight ways).
Three edges have an update in 126 of the 128 runs of a full batch, and a
merge that loses the arrival order changes the first or last operation of
their groups. The case generator compares the summary counts, reads, writes
and chain reads of every batch in both revisions with counts stated in the
case, and stops if the reference model differs. The run also checks that the
80-update batch is taken before the summary of the batch before it, so that
its batch-end token can reach the merger while write responses are
outstanding.

These cases have no run yet, as this table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - State
   * - A vertex with more than 64 entries
     - No run covers it yet. The largest vertex of any run takes 63
       entries.
   * - Core reset in each phase of a snapshot transfer
     - No run covers it yet. The ring unit bench sweeps it (261 start
       points); the top-level bench covers the configuration transfer
       only.
   * - Ring reset in each phase of a snapshot transfer
     - No run covers it yet. reset_ring cuts one snapshot.
   * - Rate at one update per vertex (section 4.6)
     - No run measures it yet.

Unit benches of the sort path, the block path and the infrastructure give the
figures of sections 4.1, 4.6, 8.4 and 11.3. The Murphi models of section 3.7
check the ordering in the block path.

The sort path's invariants, and two rules at the ports of the top, are
checked in every run of the testbench by checker modules bound into the RTL
(tb/rapla_asm_checks.sv), which leave the RTL as it is. Each check is armed
at the first clock edge after one at which its unit's reset was high, so
that the power-up contents are never judged, and a check that fires stops
the run. ``make checks`` runs the twelve
testbench runs of the base revision, of the ECO revision and of the speed
grade with the checks bound, and a self-test in which each planted fault
must fire its check alone: one for each check, and a second for home_read,
so that each of its two rules fires once. Sign-off's own bench runs do not
bind them, since sign-off fails a bench that reaches inside the design. The
checks are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Unit
     - Rule
   * - tag_spread
     - Merge node (7)
     - The batch fields of all live tags (both children's heads and open
       tags, the output queue and the node's open tag) lie within four
       consecutive values modulo 8 (section 4.3).
   * - queue_fill
     - Two-entry queues (10)
     - No push at two entries and no pop when empty.
   * - leaf_fill
     - Merge leaf (8)
     - Queued records and reads in flight are at most four.
   * - former_group
     - Run former
     - The insertion array holds at most eight records, is full exactly when
       it holds eight or the batch's last record, and holds one at least
       with the last.
   * - former_run
     - Run former
     - A group being written has one to eight records, its index lies below
       the count, and its position modulo 8 equals the index.
   * - size_queue
     - Pass control
     - At most four closed batch sizes wait, a final-pass record finds one
       waiting, and the final count stays below it.
   * - buffer_reuse
     - Sort path
     - A fill of run buffer A or B starts only when every leaf has passed the
       buffer's owner (batch and pass). The first fill after a reset is not
       judged.
   * - bank_fill
     - Run buffer ports (2)
     - Every position below the written count has reached its bank since the
       fill began, the written count stays at or below the issued count, a
       waiting write is one of the last four issued, and a fill closes only
       after its last write.
   * - bank_access
     - Run buffer ports (2)
     - No bank is written in a cycle in which a leaf is granted a read of it.
   * - home_read
     - Top
     - Each home read carries the ID of the staging entry that section 3.1
       allocates to its vertex, and a batch's home reads all come before its
       summary. The check reduces the updates taken at ``upd_*`` by the rules
       of section 2.2 (with the ECO rule under ``+revision=eco``), takes
       entries in order from 0 after a core reset, one home entry for each
       vertex with a record, a continuation entry at its 15th, 30th and each
       further fifteenth record, and one for the batch-end token, and expects
       the home read of each vertex in that order. A read is taken as the
       next home read when its address is that vertex's home block under the
       configured edge base, which the check reads in the core.
   * - scan_tie
     - Top
     - ``scan_out`` reads 0 (section 9.2). In the final netlist a scan output
       follows the last register of its chain, so sign-off's bench, which
       also runs on netlists, cannot check this.

A batch field five to seven ahead of another reads as one to three behind it
modulo 8, so tag_spread sees such a leaf only while a field between the two
is live. size_queue checks the storage limit of four sizes, while rule H2
lets at most two batches wait.

home_read and scan_tie check rules that sign-off's bench runs do not: the
testbench files belong to the set that ``signoff lock`` compares and stay as
they are, and scan_tie does not hold on the final netlist. A fault that only
these two checks catch, such as a home entry taken as full at every count
but 14 (the bench's memory image and summaries stay right, and only the read
IDs and the timing change) or a scan output driven high in the RTL,
therefore passes sign-off's bench runs, and sign-off's mutants item counts
it as a survivor when it is drawn, while ``make checks`` fails.

14 Changes to the architecture plan
===================================

The design departs from the architecture plan where this table gives, each
for the reason stated.

.. list-table::
   :header-rows: 1
   :widths: 32 56 12

   * - Change
     - Reason
     - Section
   * - ``MERGE_WAYS`` is 8 instead of 16.
     - Of the accepted 8 to 16 ways, 8 gives the placed count nearest
       50,000 cells, since even 8 ways places about 63,000. A batch then
       takes three passes.
     - 5.2
   * - A home entry parks 14 updates and a continuation entry 15.
     - The merger needs the vertex of each home entry, and the 512-bit
       write staging word has room for it only in the place of one update.
     - 3.1
   * - Home reads and batch-end tokens share one queue of eight in
       allocation order, and a token at the head is the barrier.
     - The reads of batch k+1 are held exactly behind the token of batch
       k, while the reads ahead of it go on.
     - 3.2
   * - Chain reads go ahead of home reads and are never held by the
       barrier.
     - A chain read behind a held home read hangs the block path (staging
       model).
     - 3.2
   * - The merger waits at a batch-end token until the summary of the
       batch before has been captured.
     - A barrier kept as one flag loses a summary when an ECO batch with no
       surviving record follows (staging model). The wait keeps two tokens
       from racing one release.
     - 3.5
   * - The current block loads straight from the read staging output, with
       no register for the next block.
     - Saves a block-wide register. The cost is one cycle per split, two
       for a vertex that ends with a pending block, and two cycles for a
       vertex of one update.
     - 3.3
   * - The early chain read is not built. A chain read is issued when the
       merger reaches it.
     - It would not help a merger that runs right behind the read data.
       Each chain read still costs a round trip.
     - 3.2, 4.7
   * - After a core reset the core receives the last committed
       configuration, and base register writes take effect only at a
       commit.
     - A core reset must not put uncommitted base values into use. The
       station's holding register, loaded only by a commit and never reset,
       serves as the committed copy.
     - 3.6

15 Known weaknesses
===================

These weaknesses are known and not resolved.

#. The immediate assertions of the RTL (tag spread in the merge nodes, fill
   invariants in the pass control, the run former and the bank ports) were
   removed, because they fired from a random power-up state before the
   reset had acted. The checks of section 13 take their place in every
   testbench run of ``make checks``, armed only once the reset has acted,
   but not in sign-off's bench runs, gate-level runs or mutant runs. The
   tag-spread bound of section 4.3 is argued and checked by simulation, not
   proven, and a leaf five to seven batch fields ahead is seen only while a
   field between is live.
#. The throughput figure misses its limit, with 3,013.4 against 3,000 (run
   fn8, section 4.5). The schedule at 8 ways has no slack. Each chain step
   costs the merger a memory round trip (section 4.7), and rule H2 passes
   the late summary on to the host. After a chain wait the staging entries
   stay nearly full until the batch ends (57 of 64 in run rate-trace), so a
   second chain step in the same final pass would also stall the root.
   Letting later vertices pass a chain wait reached 3,000.244 in a copy of
   the RTL (run rate3), and only a merger that applies two updates in a
   cycle is left to close the gap. Any such merger moves the port timing of
   the frozen RTL, to which the host scheduler and the memory controller are
   sized, so it would change the interface as well as the RTL.
#. The core takes a new configuration only while both paths are idle. A
   commit under continuous traffic waits for a pause in the traffic.
#. The staging model checks a barrier that counts tokens. The RTL keeps one
   flag and holds the token at the merger, and that form is not
   model-checked.
#. At 8 ways the mutation check left two survivors in run fn8. The first,
   ``rst_n`` of the ring reset synchronizer stuck at 0 in the test-mode
   term ``~rst_n``, holds the ring station in reset whenever ``test_mode``
   is 1. The ring run of the testbench now ends with a ring reset in the
   capture setting of section 9.1, where a read that enters at the first
   edge after the release must be answered, and that run fails with the
   mutant. The second, ``pass[1]`` stuck at 0 at the adder of
   ``follow_pass`` in leaf ``u_sort_path.u_tree.leaf[12]``, changes no
   port. The pass register never holds 3 once a reset has acted, and in
   pass 2, the final pass, the adder is not used. The proof
   tests/formal/leaf_follow_pass.sby keeps the leaf and its mutant equal in
   every register and output, from any common start with a reset in the
   first cycle and from a start of zeros. The mutation check does not
   finish its own proof on the whole block in time, so this mutant still
   survives when it is drawn (run mutants/check). It is listed rather than
   removed from the design. The mutant of the first kind in the core reset
   synchronizer (``u_core_reset``) would survive if drawn, since no run
   applies a core reset while ``test_mode`` is 1.
#. The merge tree is not held in its band by the floorplan. The placer
   puts it among the run buffer rows. Timing is met there, but the node
   loops are not bounded to 60 um by construction. The merge band holds
   the cancel unit and pass control in a narrow column, and most of its
   50 um, which the free list macro sets, stays empty (run route-29e5cc9).
   Trial fp2 moves the free list between the write staging macros and
   shrinks the band to 19.7 um, but it was judged with another clock gate
   scheme and not routed (run records, section 2.12).
#. The trunk from the ``clk`` pin to the middle of the strip is the tree
   builder's, with the resizer's repeaters, not a trunk placed by hand.
#. Clock gates are clocked 81 ps ahead of the register mean at SS, and
   their enables are among the worst setup paths at global route. Without
   a tree under the gates (trial fp2) they lead by 36 ps, but the gated
   registers then lag the others and the port registers leave the 30 ps
   window.
#. Even at 8 ways the block holds about 69,000 placed cells against the
   50,000 of the requirements (run route-29e5cc9, section 5.3).
#. The four-state reset check (section 9.2) does not catch every lost
   reset. With each of the 170 reset assignments of the RTL removed in turn,
   44 copies still passed, since Icarus Verilog takes the else branch of an
   ``if`` whose condition is unknown, so an unknown register can drive a
   known output. Sign-off's gate-level simulation from random and all-ones
   starts covers the same fault from the other side.
#. The four-state check reads the kit's SRAM models through two edits made
   at run time in its build folder: the edge path line that Icarus Verilog
   rejects is dropped, and the model's OR of a write into the old word is
   replaced by an overwrite, as the macro behaves.
#. The routed block is repaired by threshold swaps and, on scan inputs
   alone, by hold cells that the routed ECO places and routes (``make
   hold``). A setup or slew miss that needs a new buffer or a larger cell
   on a functional net is not repaired after routing.
#. The routed ECO copies the held wires near the changed nets as routing
   obstructions, each rectangle alone, so the router keeps more space than
   the rules need where a wire ends inside a via's enclosure. Its check
   step confirms every checker marker in its tiles alone, which took 19
   minutes for the hold stage's nets spread over the block (run records,
   section 2.17).
#. The base and ECO revisions' sign-off runs end SIGNOFF OPEN on the rate
   goal alone, so neither revision is signed off.

#. The speed grade meets setup at 1000 ps with +12.3 ps and hold at FF
   with +4.4 ps (section 16.5), less margin than at 900 MHz. Its routed
   database comes out about 21 ps short in the ECO stage's timing, and
   the threshold rounds make that up, so a change of placement or tree
   that leaves more to swap can leave it a few picoseconds short.
#. In the speed grade, ``place9513/A`` keeps 309.2 ps of signal slew at
   SS against 320 ps, through an SLVT driver on a routed wire with a
   2,976 ohm segment; the wire itself is as the router left it. The slew
   stage's 300 ps target lies 20 ps under the limit, and its extraction
   and sign-off's gave the same 323.1 ps on this block.
#. The speed grade's worst ``clk`` setup path (+12.3 ps, run
   clean-1ghz-c7f52e9) runs inside one merge leaf, from
   ``leaf[9].u_leaf.request_class[2]`` to ``leaf[9].u_leaf.next_start[1]``,
   yet its two registers hang under different second-level clock branches
   (``clkbuf_2_3_0_clk_regs`` and ``clkbuf_2_2_0_clk_regs``). At SS the
   capture clock arrives 62 ps ahead of the launch, of which reconvergence
   gives back 33 ps, and the launching SDFHx1 drives 17 loads at 240 ps of
   slew, 160 ps from clock to output. The loop registers of a leaf belong
   under one branch, and a register of such fanout is sized or duplicated
   before routing. Neither is done in the grade's flow.
#. The metal-only ECO revision (section 17) changes the M1 mask in 13
   polygons of 0.0024 um2, where the router placed new vias at the ends of
   18 nm pin bars, so it needs an M1 mask as well as V1 to M5. It also
   changes V3 to M5 where the old wires of three changed nets above M3 are
   removed, since the changed nets are routed again in full; a route that
   kept the old wires left new checker markers (run metal-a3).
#. The routed ECO's metal form keeps each old via pad that reached past
   its pin as an M1 patch that the router does not see, and the checker's
   markers on the spliced block judge it; in run metal-82818b7 none was
   new.
#. The order in which the placement hook removes unused tie cells is, for
   each level, a record of its released build (section 17.1): an order of
   memory addresses in that run, kept so that the level rebuilds as
   released, not a rule. A level with no released build takes net id order
   (``TIE_ORDER=id``), and a change that alters the set of unused tie
   nets stops the stage (FLW-0909) until a new record is made, which
   releases the level's layout anew.
#. ``make views-base`` writes the base's hand-off views from the base
   built in the checkout, not from the kept tape-out database. Since commit
   463b92b the rebuild follows release 1.0's (run rel-463b92b gave its
   final database and DEF byte for byte, and its GDS matched the mask
   record on every layer), but the views target does not
   compare the base with the mask record itself; ``make signoff`` does,
   through ``make base-record``.
#. ``make eco-layout``, the all-layer ECO build, has no stage key: each
   ``make signoff`` makes it again from the tape-out database (about 20
   minutes), where the metal-only build is kept by its key. Run
   rel-463b92b made it twice in one folder, with the same GDS both times.
#. The read-only TT session that judged the grade's clock pin slew ahead
   of sign-off (run records, section 2.24) is a stand-in used only to set
   the pending list; it matched sign-off's figure on four databases.

16 Speed grade 1.0 GHz
======================

16.1 Targets
------------

The speed grade ``rapla_asm_1ghz`` serves DDR5-8000 subchannels, which peak
at 32 bytes per cycle at 1.0 GHz. It is a second layout of the frozen RTL
(commit 530ecf2) with a 1.000 ns core clock, beside the two 900 MHz
revisions, which keep their own flow and figures. Its flow configuration is
flow/config_1ghz.mk, its build folder build/flow_1ghz, and its mission-mode
constraints are made from the 900 MHz ones by scripts/grade_sdc.py, which
changes only the ``clk`` period and the crossing and reset bounds. The
grade's synthesized netlist is byte for byte the 900 MHz one. Synthesis
passes the period to ABC, but its mapping script sets no delay target. This
table gives the targets that
differ from those of the 900 MHz block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 900 MHz
     - Speed grade
   * - ``clk`` period, setup slack at sign-off at least 0
     - 1111 ps
     - 1000 ps
   * - Crossing and reset pin bounds
     - 1111 ps
     - 1000 ps
   * - Macro power for the drop analysis, 256x64, 64x256 and 256x32
     - 2.0, 3.0 and 1.0 mW
     - 2.222, 3.333 and 1.111 mW
   * - Port registers from the mean clock arrival, every corner
     - 55 ps
     - 50 ps

Everything else is as at 900 MHz: SS 0.63 V 100 C with 5% OCV, 35 ps setup
and 8 ps hold uncertainty, hold at FF and TT in ``func`` and ``shift``,
``ring_clk`` at 5.0 ns and scan shift at 10 ns, the absolute port budgets of
section 11.2, the 4:1 outline of 45,000 um2 or less with pins on the north
and south edges, M1 to M7 for signals, at most 25% SLVT cells, 3% static
drop per rail, 60 ps clock pin slew at TT, at most 100,000 cells, and the
rate goal of 3000 cycles per 1,000 updates, which the frozen RTL misses by
13.4 at any clock (section 4.5).

16.2 Setup budget at 1.000 ns
-----------------------------

The budget starts from the routed base revision of release 1.0 (run
final-abe327e), timed at SS with sign-off's extracted parasitics under the
grade's SDC, read after the parasitics as sign-off reads it (``make
budget``, flow/scripts/budget.tcl, run budget-1000). At 1111 ps its worst
``clk`` path has 13.2 ps of slack, as sign-off reported (run budget-1111).
At 1000 ps the worst is -97.8 ps and 1,431 endpoints fail, as sign-off's
endpoint slacks less 111 ps also give. The 1,505 endpoints within 100 ps of
the worst have 3,294 combinational cells on their paths, 4.7% of the 69,429
placed cells. The failing endpoints are in these units.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit of the endpoint
     - Endpoints
     - Worst slack
   * - Block merger (``u_block_path.u_merge``)
     - 751
     - -97.8 ps
   * - Write engine (``u_block_path.u_write``)
     - 385
     - -62.2 ps
   * - Merge tree (``u_sort_path.u_tree``)
     - 162
     - -55.1 ps
   * - Clock gate enables
     - 110
     - -81.4 ps
   * - Staging control (12), read engine (5), run buffer port A (5), SRAM
       input (1)
     - 23
     - -54.2 ps

Of these, 22 (17 in the merge leaves and the 5 of port A) start at the core
reset synchronizer, whose fanout is a class of its own below.

This table splits the worst path of each class at 1000 ps (all in ps).
Launch and capture are the clock arrivals at the launching and capturing
pins, or at the reference register of a port. Skew is launch less capture.
OCV is the slack that the derates take, found by timing the same path again
without them. It is the whole cost, with the reconvergence credit of the
last column already taken off.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 12

   * - Class
     - Slack
     - Launch
     - Capture
     - Skew
     - Clock to output
     - Cells
     - Wires
     - Setup or outside
     - OCV
     - Reconver\-gence
   * - Block merger compare and insert
     - -97.8
     - 428.8
     - 392.9
     - 35.9
     - 141.6
     - 816.8
     - 70.8
     - 22.0
     - 72.6
     - 24.4
   * - South input to a clock gate
     - -81.4
     - 457.6
     - 299.2
     - 158.4
     - 0
     - 412.7
     - 37.8
     - 47.3 and 390
     - 59.0
     - 0
   * - Clock gate enable from a register
     - -81.0
     - 478.7
     - 324.6
     - 154.1
     - 87.9
     - 727.1
     - 48.5
     - 53.4
     - 62.8
     - 25.0
   * - Merge leaf arbitration
     - -55.1
     - 455.5
     - 380.1
     - 75.4
     - 142.9
     - 777.1
     - 51.1
     - 17.8
     - 54.1
     - 44.4
   * - SRAM input
     - -54.2
     - 454.0
     - 317.2
     - 136.8
     - 72.4
     - 741.0
     - 54.2
     - 50.0
     - 52.5
     - 35.5
   * - Core reset fanout
     - -52.0
     - 469.0
     - 381.7
     - 87.3
     - 85.3
     - 746.7
     - 113.7
     - 24.1
     - 56.8
     - 40.1
   * - Merge node compare and pop
     - -24.9
     - 478.7
     - 404.1
     - 74.6
     - 87.9
     - 741.9
     - 83.5
     - 26.8
     - 69.3
     - 25.0
   * - North input
     - 13.2
     - 457.6
     - 402.0
     - 55.6
     - 0
     - 354.1
     - 16.6
     - 25.5 and 500
     - 60.6
     - 0
   * - SRAM read
     - 129.6
     - 357.1
     - 392.0
     - -34.9
     - 239.8
     - 542.3
     - 75.0
     - 23.6
     - 81.4
     - 10.4
   * - Cancel unit compare
     - 215.5
     - 467.5
     - 406.5
     - 61.0
     - 70.4
     - 561.4
     - 41.7
     - 25.4
     - 68.3
     - 10.4
   * - North output
     - 267.1
     - 449.8
     - 457.6
     - -7.8
     - 95.4
     - 105.0
     - 5.2
     - 500
     - 9.4
     - 0
   * - South output
     - 299.9
     - 438.9
     - 457.6
     - -18.7
     - 68.4
     - 200.6
     - 24.8
     - 390
     - 13.1
     - 0

Every path carries the 35 ps setup uncertainty besides. Three things stand
out. Logic takes 700 to 820 ps of the flop-to-flop paths, nearly all of it
in LVT cells, with weak drivers on wide fanouts (an ``SDFHx1`` driving 12
loads at 142 ps, a ``BUFx2`` driving 20 at 84 ps). The clock costs more than
its share. On the worst enable path the gate copy ``_104802__copy_3`` is
clocked 154 ps before the launching register: 86 ps are the gate and the
two-level tree under the launching register's own gate, and 68 ps lie
between the clock pins of two copies of the same gate. On the block merger
and merge node paths both registers are gated, and their gates' trees
differ by 36 and 75 ps. On the merge leaf path neither register is gated.
OCV takes another 52 to 81 ps. Wires are small except on the merge node loop
(83.5 ps, most of it one 58 ps wire to a select buffer) and the core reset
fanout (113.7 ps). The worst block merger path also carries an 85 ps hold
cell at its endpoint, put there by hold repair at 1111 ps.

16.3 Fixes
----------

Each fix was named with the figure it should give before the first layout
run of the grade. Section 16.4 gives what the runs measured.

Thresholds. Swapping the 3,206 LVT cells among the 3,294 on the near paths
to SLVT on final-abe327e, with nothing else changed, takes the worst path
from -97.8 to -20.5 ps and the failing endpoints from 1,431 to 116 (run
budget-slvt). That is 5.4% of the cells against the limit of 25%, and the
worst hold at FF stays at 1.8 ps. The grade swaps in two places by script
and counts what it swaps: after detailed placement (flow/scripts/slvt_place.tcl),
every LVT cell on a path under 60 ps of slack with ideal clocks, up to 15%
of the cells, and after routing the ECO stage's rounds with their own
targets (up to 20%), eight rounds for the grade against two at 900 MHz,
since each round takes only the worst path of each failing endpoint (run
records, section 2.23). A cell whose output has less than 20 ps of hold slack
keeps LVT, since SLVT on a launch path makes FF hold worse. Timing repair at
the tree and at global route then works from 1000 ps, so hold cells are no
longer put on paths that are critical at 1000 ps.

Clock gates. Each gate copy clocks at most 32 registers (section 7.3), yet
the tree builder gives each gated net a two-level tree of its own, so that
the gate is clocked ahead of its registers by its own delay and that tree's,
and gated branches differ by the depth and load of their trees. With the
tree built on the root nets alone (flow/scripts/cts_gates.tcl) a gate should
lead its registers by its own delay, about 35 ps at SS, which gives the
enable paths about 50 ps of the 86 ps above, and the gated branches should
differ less. Port registers must stay within 50 ps of the mean.

Trunk. The tree builder's trunk is two repeaters from the ``clk`` pin to the
root at the middle of the strip, 89 ps at SS. Below the root lie up to
eleven ``BUFx24`` stages to a register. The trunk is common to every
register, so reconvergence removes its OCV, and a hand-placed trunk on M7
would shorten it by about 30 ps of insertion without changing the slack of
a flop-to-flop path. It was not made.

Floorplan. The merge tree's wires are at most 84 ps on its worst path, and
after the threshold swap its worst paths have +4.7 ps (leaf arbitration) and
+73.8 ps (node loop) at 1000 ps (run budget-slvt). Placing the nodes to the
data flow and sizing the merge band again was kept for an attempt that the
runs would call for, and none did.

Hold. Hold cells are counted after repair by the pins they serve: scan
inputs only, other pins only, or both, as in run record 2.11.

16.4 Layout attempts
--------------------

All attempts share one synthesis, floorplan and placement (run
place-1ghz, the flow of commit 896cb79 with the grade's configuration). The
placement swap of section 16.3 gave 2,427 cells SLVT (3.8% of 63,138) in
three passes and took the placed worst slack with ideal clocks from -169.1
to -14.8 ps. The attempts differ in the clock tree, and each was taken
through the tree and global routing with its repair. This table gives them
(placement parasitics after the tree, global routing parasitics after global
route, all at SS unless named).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Figure
     - a1, a tree under each gate
     - a2, gates drive their registers
     - a3, one buffer under gates over 16
     - a4e, branches split, tree delay
     - a5, a4e with every gated group over 24 halved
   * - Mean register arrival
     - 447.9 ps
     - 399.3 ps
     - 406.1 ps
     - 409.7 ps
     - 415.2 ps
   * - Registers from the mean
     - -24.6 to +30.2 ps
     - -30.1 to +32.8 ps
     - -37.6 to +35.4 ps
     - -27.2 to +39.1 ps
     - -34.2 to +38.7 ps
   * - Port registers from the mean
     - -17.8 to +30.2 ps
     - -22.1 to +23.6 ps
     - -29.6 to +25.1 ps
     - -11.3 to +22.1 ps
     - -18.2 to +37.8 ps
   * - Clock gates ahead of the register mean
     - 83.8 ps
     - 37.6 ps
     - 44.3 ps
     - 49.8 ps
     - 56.7 ps
   * - Setup and hold after the tree's repair
     - -27.9 and +9.7 ps
     - -29.3 and -18.2 ps
     - -28.4 and -26.4 ps
     - -19.9 and -15.2 ps
     - -17.3 and +0.1 ps
   * - Hold cells: scan inputs only, other pins only, both
     - 1,814, 1,554, 1
     - 864, 1,597, 2
     - 917, 1,706, 4
     - 893, 1,508, 2
     - 993, 1,406, 2
   * - Setup after global route repair, overflow
     - +16.1 ps, 0
     - +20.1 ps, 0
     - -0.7 ps (1.4 ps in all), 0
     - +20.2 ps, 0
     - +20.5 ps, 0
   * - Clock pins over 60 ps at TT, global routing parasitics
     - not timed
     - 315, worst 93.8 ps
     - 50, worst 69.4 ps
     - not timed
     - not timed

Attempt a2 met the global route target, but an ``ICGx5`` on 28 to 32
registers leaves their clock pins far over the 60 ps slew limit at TT, so
it was not routed. Attempt a3 puts one ``BUFx24`` under each of the 352
gates with more than 16 registers and keeps most of the gain. Its three
worst nets are buffered gates whose registers span 60 to 113 um. The same
estimate gave 54.4 ps on route-29e5cc9, where sign-off measured 40.1 ps
routed, so a3's 69.4 ps was expected to come in near 51 ps. Attempt a1
reached +16.1 ps at global route, but its database was lost when its folder
was moved before the run had written it, and it was not run again. Attempt
a3 was routed and signed off as run route-1ghz-703670d (section 16.5).

Before repair, a3 had these hold endpoints under the 10 ps margin at FF:
857 scan inputs, 747 port registers, 1,099 other registers and 56 SRAM
inputs. A scan input follows the previous register of its chain through a
wire alone, so any arrival difference between the two is a hold miss. A port
register sees an outside minimum delay of 0 ps counted from the register
mean, so a port register clocked after the mean needs delay. The other
registers miss on short paths across branches of the tree. The scan input
class halves without the gated trees, whose depths differed between
neighbouring registers of a chain. That is read from the arrival spreads and
was not traced path by path.

Sign-off of a3 (section 16.5 gives its run) showed three causes in the
tree. The ungated registers came at a mean of 347.6 ps at SS, the registers
behind a gate's ``BUFx24`` at 374.8 ps and those driven by their gate at
360.3 ps, since the tree builder balances the gates' clock pins, not their
registers, against the ungated registers. The branch buffer
``clkbuf_4_14__f_clk_regs`` drove 17 leaf buffers over up to 58 um, and its
registers came at 369.8 ps, against 324.5 to 330.1 ps on the four earliest
branches of 5 to 9 leaf buffers each. The worst path ran from the first to
the last. And one gate's ``BUFx24`` drove 29 registers over 60.6 um, the
clock slew miss. Attempt a4 mends the three at their cause, in the tree
hook of the grade (flow/scripts/cts_post_1ghz.tcl and clock_split.tcl):

- a branch buffer of more than 8 leaf buffers, or whose leaf buffers spread
  over more than 80 um, shares them out between copies of itself, each at
  the centre of its group and fed from the buffer's own input (21 buffers
  split, 22 added);
- a gate's registers that are both more than 24 and spread over more than
  40 um of half perimeter are halved between two ``BUFx24`` (21 gates);
- one ``BUFx24`` after the root of the ungated register tree brings those
  registers towards the gated ones.

Of its four trials (run records, section 2.23), the first halved every
gated group down to 40 um, which left a gate's 17 registers over 113 um
behind five buffers and long gate wires, 72.9 ps after the mean; halving
only groups that are both large and wide removed that. With the tree
delay (a4e) and without it (a4f) the trials reached +20.2 and +20.5 ps at
global route with no overflow, and a4e's registers spread over -27.2 to
+39.1 ps at SS after the tree's repair against a4f's -36.1 to +44.5 ps
(port registers -11.3 to +22.1 ps against -28.1 to +27.5 ps). a4e is the
grade's flow from commit 8bd46b8.

The clean build of a4e (run clean-1ghz-efe092b, section 16.5) left 13
clock pins over the slew limit at TT, under one ``BUFx24`` that drove 32
registers over 37.5 um: a4e's rule kept that group whole, since it spread
over less than 40 um. Attempt a5 (``CTS_GATE_SPAN`` 0, commit e32b953)
halves every gated group of more than 24 registers, whatever its span, so
that 133 gates drive their registers through two buffers, against 21 in
a4e. At the tree its registers spread a little wider than a4e's and its
gates lead them by 6.9 ps more, but the tree's repair left no hold miss and
global routing reached +20.5 ps with no overflow. a5 is the grade's flow
from commit e32b953.

16.5 Run of record
------------------

Run clean-1ghz-c7f52e9 is the grade's run of record: ``make 1ghz-signoff``
in a clean checkout with an empty build folder, with the flow of attempt
a5 (commit e32b953) and the slew stage of commit c7f52e9 (run records,
sections 2.25 and 2.26). Its sign-off ends SIGNOFF OPEN with 27 checks
passing, and the rate goal alone open. This table gives sign-off's figures
beside those of the earlier run clean-1ghz-efe092b of attempt a4e.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - clean-1ghz-c7f52e9
     - clean-1ghz-efe092b
   * - Setup slack at SS, ``func``
     - 0 ps
     - +12.3 ps
     - +6.3 ps
   * - Hold slack at FF and TT
     - 0 ps
     - +4.4 and +11.4 ps
     - +1.0 and +12.8 ps
   * - Clock insertion (mean register arrival), SS, TT, FF
     - none
     - 375.3, 293.7 and 247.5 ps
     - 369.4, 289.8 and 244.9 ps
   * - Register skew, port registers from the mean
     - none, 50 ps
     - 71.1 ps, 34.0 ps
     - 70.7 ps, 35.9 ps
   * - Clock pin slew at TT
     - 60 ps
     - 52.2 ps
     - 68.1 ps, 13 pins over
   * - Signal slew at SS
     - 320 ps
     - 309.2 ps at ``place9513/A``
     - within the limit
   * - Static drop, power
     - 3%
     - 1.42%, 89.2 mW
     - 1.42%, 89.0 mW
   * - SLVT cells (the floorplan check)
     - 25%
     - 2,667 of 66,928 (4.0%)
     - 2,702 of 66,859 (4.0%)
   * - Die, utilization
     - 45,000 um2
     - 43,301 um2, 52.5%
     - 43,301 um2, 52.4%

Setup is met with +12.3 ps, and the worst ``clk`` path now runs inside
leaf 9 of the merge tree, from ``request_class[2]`` to ``next_start[1]``.
The routed database came out at -21.1 ps in the ECO stage's timing, and
three threshold rounds (42 swaps) took it to +12.3 ps; rounds 4 to 8 found
nothing to swap.

The clock pin slew is 52.2 ps at TT: with every gated group of more than
24 registers halved, no ``BUFx24`` drives more than 24 of a gate's
registers. This closes the miss that three trees had left (a3, 64.2 ps;
a4e, 68.1 ps), and section 16.4 gives the cause.

The first sign-off of the a5 build (run clean-1ghz-e32b953) failed on
signal slew alone: ``place9513/A`` at 323.1 ps against the library's
320 ps at SS, at the end of a 36 fF net of a ``ring_clk`` crossing path
whose routed wire has one segment of 2,976 ohm beside two other nets.
Timing repair had judged it with global routing parasitics. The grade's
slew stage (flow/scripts/slew_eco.tcl) now swaps the driver of every input
pin over 300 ps in the hold stage's extraction to its SLVT twin, which
leaves the wires as they are; here it swapped ``place9514`` and left
309.2 ps, 10.8 ps under the limit. A pin that an SLVT driver leaves over
the limit stops the stage, since a new buffer would need placement and
routing (section 15).

Run clean-1ghz-efe092b (attempt a4e, flow of commit efe092b) met setup with
+6.3 ps and missed the clock slew at TT with 68.1 ps on 13 pins. Run
route-1ghz-703670d (attempt a3, commit 703670d) missed setup by 19.8 ps on
73 endpoints, met it at 1020 ps (+0.2 ps, run budget-1020), and missed the
clock slew with 64.2 ps on 20 pins.

17 Metal-only ECO revision
==========================

The base revision tapes out without the change of section 12. Once the
host confirms rule H4, the ECO revision is made on the base's silicon with
new metal and via masks only. This second build of the ECO revision,
``rapla_asm_eco_metal``, is made from the spare cells of section 6.6 on the
final database of release 1.0's base (run final-abe327e), with the RTL,
bench expectations and limits of the ECO revision. The all-layer build of
section 12 stays buildable with its figures, and the rate goal is open for
both builds, as for every level (section 4.5).

Every instance of the base keeps its name, master, place and orientation:
logic cells, spare cells, tie cells, taps, fillers and macros. No cell is
added, removed, resized, moved or swapped to another threshold voltage. A
base gate that drives nothing after the change keeps its place with its
output open, hold is repaired only with spare buffers, and setup only by
the choice of spares and of routing layers.

17.1 Mask record
----------------

The wafers of the base are made from the GDS of run final-abe327e. Its
record, runs/mask_record_final_abe327e.txt, gives two figures for each GDS
layer and datatype (scripts/mask_record.py). The drawing figure is the
shape count of the flattened layout with a SHA-256 made cell by cell over
shapes and placements. The mask figure is the count and SHA-256 of the
merged polygons of the flattened layer, which is what a mask holds. The
file's bytes, which carry dates, take no part. A via added inside a pin
changes the M1 drawing but not the M1 mask, and a cell moved by one site
changes both. The record holds 42 layers.

The metal-only build starts only from a base whose GDS matches the record
in drawing and mask on every layer, and its changed masks are listed
against the record. A layer below M1 with another mask fails the stage.

A rebuild of the base from a clean checkout of commit 49885f4 (run
rebuild-49885f4) gave the databases of final-abe327e byte for byte at the
flow's eight threads, and its GDS matches the record on all 42 layers
(run records, section 2.27). A second rebuild, ``make signoff`` in a clean
checkout of commit 0fd1575 (run rel-0fd1575), did not. Its stage keys up to
the route were those of rebuild-49885f4, and synthesis, floorplan and pin
placement gave the same bytes. Global placement gave the same placement
and connectivity, but 120 of the 352 clock-gate copies that the flow adds
after it (section 5.3) took other instance and net ids, the pins of their
nets then came in another order, and from the route on the wiring
differed throughout (run records, section 2.29).

The cause lay in the flow's placement hook, not in the placer: two runs of
the grade's placement step gave the same database at the start of the
hook byte for byte. The hook's scan stitch removes the 145 tie cells that
drive nothing once the SE pins are on scan_en, and it removed them in the
order of a text sort of their nets' object handles, whose text is the
object's memory address. Each removal puts the cell's and the net's slots
at the head of their free lists, the copies made next take them, and the
databases that the flow writes keep that order. Since commit 463b92b the
hook removes the tie cells in a fixed order, that of the level's record in
flow/tie_order. ``make tie-order-record`` reads each record off the
released build's global placement database: it runs the hook in net id
order on a database taken at the start of the hook, finds the slots that
the objects made after the removals hold in the released build, and then
requires the hook with the new record to give every instance, pin and net
the released build's id and the same free lists. It does so for release
1.0's base and for the grade build that the working checkout kept under
release 1.1's stage keys (whose bytes the run of record's, not kept, may
or may not share), and in net id order it does not. Three runs of the
placement step side by side, two of the base and one of the grade, gave
those databases byte for byte (run records, section 2.31). In the release
run rel-463b92b, ``make signoff`` in a clean checkout of commit 463b92b,
the base gave final-abe327e's databases byte for byte from synthesis
through the final stage, whose DEF and SDC match the tape-out database's
sums, and its GDS matches the record on all 42 layers (``make
base-record``); the grade gave the cached grade build's databases through
its final stage, and every level's sign-off gave the verdicts and figures
of releases 1.0 and 1.1 (run records, section 2.32). Commit 463b92b is
release 1.2 (section 18).

The base's tape-out database is therefore kept in the repository,
tapeout/base_1.0: the final DEF, from which the final stage streams the
GDS, and the final SDC of run final-abe327e, xz-compressed, with their
SHA-256. ``make base-tapeout`` unpacks them, reads the DEF with the kit's
LEFs into a database, streams the GDS as the final stage does and compares
it with the record, which it must match on every layer; it matches on all
42. Both ECO builds start from this database since commit 795e381, and
``make base-record`` compares a base built in a checkout with the record.
The DEF holds no supply rules for the cells that an ECO adds, so the
restore step adds the two of the power grid's script (commit 9cdf8c6).
Made from the tape-out database in a clean checkout, the metal-only build
gave run metal-82818b7's GDS and the all-layer build run eco-a42b6a5's, on
every layer, in drawing and mask (run records, sections 2.29 and 2.30).

17.2 Spare plan
---------------

The base netlist already carries most of the signals that the change
needs. The output queue's push, ``held_close | token_emit``, is one net
(``_051654_``, the AO32 ``_098595_``) that feeds only the next-state cones
of ``u_output.count[0]`` and ``count[1]``, and the key compare ends in one
OR3 whose output is high when the held and next keys differ. The two
registers of the change's cone that hold ``held_valid`` and ``held_op``
give both polarities, and ``~step`` and ``~next_op`` exist as nets.

Two identities keep the change small. ``held_close`` and ``token_emit`` are
never high together, and while push is high ``held_close`` equals
``held_valid``. The new push of the output queue,
``held_emit | token_emit``, is therefore
``push & ~(held_valid & held_first_insert & ~held_op)`` for every register
value, reachable or not, and only the two pins that read push move to it.
``held_start`` is built as the RTL gives it,
``step & ~(held_valid & same_key)``. This table gives the gates and the
base nets they read. The register holds ``held_first_insert`` itself, and
its QN pin gives the inverse.

.. list-table::
   :header-rows: 1
   :widths: 16 10 36 38

   * - Gate
     - Type
     - Function
     - Inputs
   * - ``push_n``
     - INV
     - ``~push``
     - ``_051654_``
   * - ``insert_only``
     - NOR2
     - ``held_first_insert & ~held_op``
     - ``spare_86_sdfh_scan`` (QN), ``held_op``
   * - ``push_kept``
     - AOI22
     - ``push & ~(held_valid & insert_only)``, to ``_098597_/A`` and ``_104114_/A2``
     - ``push_n`` on A1 and A2, ``_051580_`` (``held_valid``), ``insert_only``
   * - ``same_held``
     - NOR2
     - ``held_valid & same_key``
     - ``_012664_`` (``~held_valid``), ``_051652_`` (keys differ)
   * - ``start``
     - NOR2
     - ``held_start``
     - ``_055182_`` (``~step``), ``same_held``
   * - ``start_n``
     - INV
     - ``~held_start``
     - ``start``
   * - ``first_next``
     - AOI22
     - ``held_start ? next_op : held_first_insert``, to the flop's D
     - ``start``, ``_008821_`` (``~next_op``), ``start_n``, QN
   * - ``held_first_insert``
     - SDFHx1
     - the new register: the spare flop ``spare_86_sdfh`` under its own instance name
     - D from ``first_next``; clock leaf ``clknet_leaf_93_clk_regs`` and position 281 of chain 9, as placed

The change takes three NOR2, two INV, two AOI22 and one scan flop, against
the estimate of section 12, because push, the key compare and both
polarities of the held registers exist. ``make eco-metal-layout`` gives
each gate, in the order of the change file (eco/rapla_cancel_metal.txt),
the free spare of its type nearest to the cells it connects, with the emit
condition first.

This table gives the spares taken in the change's build and their
Manhattan distance to the cells each gate connects. All lie in three
groups of the cluster beside the cancel unit (groups 85, 86 and 92).

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 46

   * - Gate
     - Spare
     - Place (um)
     - Distance to the cells connected (um)
   * - ``push_n``
     - ``spare_92_inv``
     - 61.42, 194.00
     - push driver 1.70
   * - ``insert_only``
     - ``spare_86_nor2``
     - 60.70, 199.12
     - new register 3.05, ``held_op`` driver 6.13
   * - ``push_kept``
     - ``spare_92_aoi22``
     - 60.80, 194.00
     - ``push_n`` 0.62, ``held_valid`` driver 2.40, ``insert_only`` 5.24, count cones 2.56 and 2.21
   * - ``same_held``
     - ``spare_92_nor2``
     - 60.37, 194.26
     - ``held_valid`` register 2.24, key compare 5.13
   * - ``start``
     - ``spare_85_nor2``
     - 61.24, 203.72
     - ``~step`` driver 3.16, ``same_held`` 10.31
   * - ``start_n``
     - ``spare_85_inv``
     - 62.29, 203.99
     - ``start`` 1.32
   * - ``first_next``
     - ``spare_85_aoi22``
     - 60.80, 203.44
     - ``start`` 0.70, ``u_input.data[0]`` 2.62, ``start_n`` 2.02, new register 6.18
   * - ``held_first_insert``
     - ``spare_86_sdfh``
     - 63.21, 199.66
     - the register of the all-layer build

The change leaves 142 spare cells in the cluster (23 AOI22, 25 BUF, 23
INV, 25 NAND2, 22 NOR2 and 24 scan flops) and all 462 of the spread groups,
77 of each type (120, 131, 133 and 78 by quarter of the core from the
south). They bound the next metal-only change, and the integration notes
list them.

The emit condition enters the one-cycle loop of the held-record compare.
In the base (run final-abe327e, the flow's extraction), push arrives at
853.0 ps at SS, clock insertion included, and its worst path reaches
``count[1]`` with +522.5 ps. The change adds an inverter, an AOI22 and
about 5 um of wire to that path, about 40 ps at SS. The start of a group
adds two NOR2, an inverter and an AOI22 behind the key compare, whose
output arrives at 808.1 ps. At FF the shortest new paths are the new
register's own loop through ``first_next`` and the path from
``u_input.data[0]``, on a gated clock leaf, into it; the base's nearest
paths there hold +14.6 to +17.8 ps at the nets they read. In run
metal-82818b7 (make eco-timing, the flow's extraction) the worst path through
the new push has +475.1 ps at ``count[1]``, the new register's D pin
+532.1 ps at SS, and its worst hold at FF is +28.8 ps, from
``u_input.data[0]``, so no hold repair was needed. The new nets need M2
and M3 with V1 and V2 within the 10 um of the cluster, and the stage
routes them there. The plan was checked by reading, by a reviewer who had
no part in it, and the design review, section 7, gives the findings.

17.3 Build
----------

``make eco-metal-layout`` builds the revision in its own results folder,
build/flow/results/asap7/rapla_asm/eco_metal, under a stage key of its own
that holds the base's and the ECO synthesis's keys and the content of its
inputs. It compares the base's GDS with the mask record and stops on any
difference. It then gives each gate its spare and connects it
(flow/scripts/eco_metal.tcl), and proves the next state of every register
against the patched RTL's synthesis (scripts/eco_cones.py).

The changed nets are then routed again by the routed ECO of release 1.0
in its metal-only form, on M2 and M3 only, with every other net held.
Where an old via's M1 pad on a changed net reached past its pin, the pad
stays as an M1 patch of the pin's present net. The checker's markers
around the changed nets are compared with those of the base. The final
report and GDS follow as in the base's final stage, and the GDS's masks
are compared with the record.

The stage has no hold step, since no new path needed one; a repair would
take spare buffers only. ``make eco-metal-selftest`` shows that the start
check refuses a base with one cell moved, together with the record's own
self-test.

17.4 Attempts and result
------------------------

Five routes of the changed nets were tried on the base's final database,
each with the spare plan above. This table gives what each left.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Route of the changed nets
     - Result
   * - metal-a1
     - routed again from scratch on M2 and M3
     - 0 violations, no new checker marker; the M1 mask differs in 22
       polygons (0.0042 um2), where new and removed vias' M1 pads reach
       past their pins, and V3 to M5 lose the old wires of three nets
   * - metal-a2
     - as a1, with every old via onto a pin kept in place for the pin's
       present net
     - 7 M2 violations left: the kept vias of a spare's pins, joined by the
       tie net's wire before, lie too close for separate nets
   * - metal-a3
     - the old wires kept, cut only beside the pins that left them, the
       router joining the pieces and the new pins
     - 6 to 11 new checker markers in three forms of the cut (short, end
       of line and minimum area at the cut ends)
   * - metal-a4
     - as a1, every new via inside its pin, the old pads that reached past
       their pins kept as M1 patches
     - 13 M2 violations left at the pins of ``held_valid`` (``_051580_``)
       after the router's 64 passes
   * - metal-a5
     - as a1, the old pads that reached past their pins kept as M1 patches
     - 0 violations, no new checker marker; the M1 mask differs in 13
       polygons (0.0024 um2), where new vias' pads reach past their pins
       at the ends of 18 nm pin bars

Run metal-a5's route is the stage's (run metal-82818b7 at commit
82818b7). Every layer below M1 keeps its mask, and nine masks
change: M1, V1, M2, V2, M3, V3, M4, V4 and M5. M1 changes in the 13
polygons above, and V3 to M5 change where the old wires of ``_051654_``,
``spare_86_low`` and ``spare_86_sdfh_scan`` above M3 were removed; V5 and
every layer above are unchanged. The revision therefore needs a new M1
mask as well as its via and upper metal masks, so it does not meet the
plan's metal-only target, and the all-layer build of section 12 stays the
delivered ECO revision. The miss is on the pending list.

Two changes to the base would have avoided it. A spare whose pins carry
vias inside the pin bars, placed and routed with the base to short M2
stubs on free tracks, can be connected in M2 and above alone. A base
routed with vias held inside their pins on M1 leaves every old pad inside
its pin, so that vias can be removed and added without touching the M1
mask. Keeping the old wires of the changed nets, which attempt a3 tried,
would keep V3 to M5 as well.

The sign-off run of metal-82818b7 ends SIGNOFF OPEN with 27 checks
passing and two items open, both on the pending list: the frozen check's
M1 layer, which counts the 18 new vias onto pins and kept patches, and the
rate goal. Equivalence with the patched RTL's synthesis, the bench with
the ECO expectations, gate-level simulation, the frozen check's base
layers, placement, clock tree, ports, pins and outline, and the goal of no
changed cell pass. Setup is +13.2 ps at SS and hold +1.8 ps at FF, the
base's worst paths. The own checks pass: the floorplan check (265,269
checks), the scan shift of 17 chains (13,096 flip-flops, the new register
at position 281 of chain 9) with its self-test, and the four-state check
on the patched RTL with its self-test.

18 History
==========

This table lists the releases of the design.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Commit
     - Content
   * - 1.0
     - 74827b4
     - RTL frozen at commit 530ecf2 with ``MERGE_WAYS`` 8. Base revision from
       run route-29e5cc9 with the hold stage (run final-abe327e), ECO
       revision made on it (run eco-a42b6a5). Both end SIGNOFF OPEN on the
       rate goal, 3013.4 cycles per 1,000 updates against 3000.
   * - 1.1
     - c7f52e9
     - The 1.0 GHz speed grade ``rapla_asm_1ghz`` of the same RTL (run
       clean-1ghz-c7f52e9) beside the revisions of release 1.0, whose
       databases rebuild unchanged. Its sign-off ends SIGNOFF OPEN on the
       rate goal alone, with setup met by +12.3 ps at 1000 ps. Commit
       b03630e first held the grade, with run route-1ghz-703670d open on
       setup and on the clock pin slew at TT.
   * - 1.2
     - 463b92b
     - The ECO revision built a second time in metal and via masks only,
       ``rapla_asm_eco_metal``, from the spare cells of release 1.0's base
       (run metal-82818b7), and the base's tape-out database kept in
       tapeout/base_1.0. The placement hook removes unused tie cells in a
       recorded order, so that the base rebuilds as taped out. ``make
       signoff`` in a clean checkout of 463b92b (run rel-463b92b) built
       every level; the base matches release 1.0's mask record on all 42
       layers, and the base, the all-layer ECO revision and the grade end
       SIGNOFF OPEN on the rate goal alone with the figures of releases
       1.0 and 1.1. The metal-only build ends SIGNOFF OPEN on the rate goal
       and on its M1 mask (13 small polygons at new via pads), so the
       all-layer build stays the delivered ECO revision.
