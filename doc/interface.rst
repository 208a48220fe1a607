=================================
Rapla-ASM interface specification
=================================

1 Ports
=======

Rapla-ASM has four interfaces. The ingress and summary streams and the
register ring face the host fabric on the north edge, and the AXI4 master
abuts the memory controller on the south edge. All ports except the ring
ports are timed by ``clk``. The ring ports are timed by ``ring_clk``. Clock
periods and pin placement are given in the specification, sections 7.1 and
6.4.

1.1 Clocks, resets and test
---------------------------

These ports carry the clocks, resets and scan test signals.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Synchronized inside.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous. Synchronized inside.
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, where both resets are taken straight from their pins.
       0 in mission mode.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates. 0 in
       mission mode.
   * - ``scan_in[16:0]``
     - in
     - 17
     - Scan chain inputs. Bit 16 is the ``ring_clk`` chain.
   * - ``scan_out[16:0]``
     - out
     - 17
     - Scan chain outputs. Bit 16 is the ``ring_clk`` chain.

1.2 Ingress
-----------

The ingress stream carries updates and free-block pointers from the host.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``upd_valid``
     - in
     - 1
     - A record is offered.
   * - ``upd_ready``
     - out
     - 1
     - The record is taken at this edge. Registered.
   * - ``upd_data[63:0]``
     - in
     - 64
     - Ingress record (section 2.1).
   * - ``upd_credit``
     - out
     - 1
     - One-cycle pulse for each pointer taken from the free list.
       Registered.

1.3 Summary
-----------

The summary stream returns one record per batch to the host.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``sts_valid``
     - out
     - 1
     - A summary is offered.
   * - ``sts_ready``
     - in
     - 1
     - The host takes the summary at this edge.
   * - ``sts_data[63:0]``
     - out
     - 64
     - Summary record (section 2.3).
   * - ``sts_busy``
     - out
     - 1
     - The engine holds work (section 3.3). Registered.

1.4 Register ring
-----------------

The ring ports carry 32-bit frame words at ``ring_clk``. There is no ready
signal.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     - A frame word is present on ``ring_in_data``.
   * - ``ring_in_data[31:0]``
     - in
     - 32
     - Frame word from the previous station.
   * - ``ring_out_valid``
     - out
     - 1
     - A frame word is present on ``ring_out_data``.
   * - ``ring_out_data[31:0]``
     - out
     - 32
     - Frame word to the next station.

1.5 AXI4 master
---------------

The memory port is an AXI4 master with 6-bit IDs, 40-bit addresses and
256-bit data. All outputs come straight from registers. This table lists
the ports by channel.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``axi_arid``
     - out
     - 6
     - Staging entry of the read, 0 to 63.
   * - ``axi_araddr``
     - out
     - 40
     - Byte address of the block, bits 5:0 zero.
   * - ``axi_arlen``
     - out
     - 8
     - Always 1 (two beats).
   * - ``axi_arsize``
     - out
     - 3
     - Always 5 (32 bytes).
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - Read address handshake.
   * - ``axi_rid``
     - in
     - 6
     - Staging entry of the beat.
   * - ``axi_rdata``
     - in
     - 256
     - Read data beat.
   * - ``axi_rresp``
     - in
     - 2
     - Counted when not OKAY (section 4.4).
   * - ``axi_rlast``
     - in
     - 1
     - Marks beat 1 of the block.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - Read data handshake.
   * - ``axi_awid``
     - out
     - 6
     - Always 0.
   * - ``axi_awaddr``
     - out
     - 40
     - Byte address of the block, bits 5:0 zero.
   * - ``axi_awlen``
     - out
     - 8
     - Always 1 (two beats).
   * - ``axi_awsize``
     - out
     - 3
     - Always 5 (32 bytes).
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake.
   * - ``axi_wdata``
     - out
     - 256
     - Write data beat.
   * - ``axi_wstrb``
     - out
     - 32
     - Always all ones.
   * - ``axi_wlast``
     - out
     - 1
     - Marks beat 1 of the block.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake.
   * - ``axi_bid``
     - in
     - 6
     - Always 0 for this master.
   * - ``axi_bresp``
     - in
     - 2
     - Counted when not OKAY (section 4.4).
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake.

2 Records and formats
=====================

2.1 Ingress record
------------------

Bit 63 of an ingress record selects its kind. This table gives the fields of
an update, which has bit 63 clear.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 63
     - kind
     - 0
   * - 62
     - ``last``
     - 1 ends the batch.
   * - 61:57
     - none
     - Ignored.
   * - 56
     - ``op``
     - 1 insert, 0 delete.
   * - 55:32
     - source
     - Source vertex v.
   * - 31:0
     - destination
     - Destination of the edge.

A free-block record has bit 63 set and carries a block index in bits 27:0.
Bits 62:28 are ignored. A batch ends at an update with ``last`` set, or at its
1,024th update, in which case its summary has ``cut`` set.

2.2 Edge block
--------------

An edge block is 64 bytes, sixteen 32-bit words. This table gives its words.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Content
   * - 0
     - 31:28
     - Count of valid entries, 0 to 15.
   * - 0
     - 27:0
     - Index of the next block of the chain. 0 ends the chain.
   * - 1 to 15
     - 31:0
     - Destinations. Words 1 to count are valid and strictly ascending.
       Words above count are zero when the engine writes the block and are
       not used when it reads one.

A block moves as two beats. Beat 0 holds bytes 0 to 31 (words 0 to 7) and
beat 1 holds bytes 32 to 63 (words 8 to 15). Word w lies in bits
32*(w mod 8)+31 to 32*(w mod 8) of its beat, little-endian.

The home block of vertex v is at ``edge_base`` + 64*v, and block index p is
at ``pool_base`` + 64*p. Both sums are taken modulo 2^40. The chain of a
vertex is ascending across its blocks. Each entry of a block is smaller than
all entries of the blocks after it.

The engine does not check the memory image. It assumes that entries ascend
within and across the blocks of each chain, that no chain passes a block
twice, and that no two blocks it can reach share an address. The result of a
batch that meets an image breaking these conditions is not defined.

2.3 Summary record
------------------

Each batch gives one summary record, in batch order. This table gives its
fields.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63
     - ``cut``: the batch ended at its 1,024th update without ``last``.
   * - 62:52
     - Updates in the batch, 1 to 1,024.
   * - 51:41
     - Inserts applied (the edge was absent and is now present).
   * - 40:30
     - Deletes applied (the edge was present and is now absent).
   * - 29:19
     - No-ops: inserts of a present edge plus deletes of an absent edge.
   * - 18:8
     - Splits, equal to the pointers taken.
   * - 7:0
     - Batch number modulo 256. The first batch after a core reset is 0.

The records removed by the cancel unit are the updates less the inserts,
deletes and no-ops. The rules that produce these counts are in the
specification, section 2.

3 Streams
=========

3.1 Ingress
-----------

A record is taken at a rising edge of ``clk`` with ``upd_valid`` and
``upd_ready`` high. Records are taken in order, and a record waits behind
the one before it. ``upd_ready`` is high while the two-record input buffer
has room. An update leaves the buffer when a run buffer can take its batch,
or earlier while the run former has room for it. Up to 20 updates of a batch
(two in the input buffer and 18 in the run former) are therefore taken
before a run buffer can take that batch. In the steady state a run buffer can
take a batch about a third of the time (the specification, section 4.2). A
free-block record leaves the input buffer when the free list has room.
``upd_ready`` is low while the core is in reset and after a core reset until
the configuration has arrived (section 7.3).

3.2 Pointers and credits
------------------------

Each free-block record appends its index to the free list, which holds 256.
Each split takes the oldest index in the list, and each index taken gives one
``upd_credit`` pulse in the next cycle, at most one per cycle. The host keeps
to the three rules of this table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Content
   * - H1
     - At most 256 pointers are outstanding. The pointers sent less the
       ``upd_credit`` pulses seen are at most 256.
   * - H2
     - The first update of batch k+2 is sent only after the summary of batch
       k has been taken. Pointers may be sent at any time. A pointer
       never waits behind an update that this rule holds.
   * - H3
     - A pointer index is nonzero, names a block that is in no chain, and is
       sent once. The engine does not check this.

Under H1 the free list always has room, so a pointer can wait only behind
updates. Under H2 no update past batch k+1 has been sent while batch k is
incomplete. Splits of batch k happen in its final pass, when its earlier
passes are over and a run buffer is free for batch k+1. The updates of
batch k+1 are therefore taken in bounded time, and the pointers behind them
reach the free list. A batch can thus use any number of pointers up to
1,024 and still completes. A host that breaks H1 or H2 can stop the engine
for good, and the engine does not detect it.

After a core reset the free list is empty and the count of outstanding
pointers restarts at 0.

3.3 Summaries and busy
----------------------

The summary of a batch is offered once its batch-end token has left the
block merger and all writes of the batch have their responses. When a summary
is offered, all blocks that its batch changed have been written. ``sts_valid``
and ``sts_data`` stay until the summary is taken, except at a core reset.

``sts_busy`` is high from the cycle after an update is taken, and low from the
cycle after the last summary owed has been taken. It is also high while any
AXI4 transaction is outstanding, and from a core reset until the configuration
has arrived. It is registered. While it is low the engine holds no update, no
batch and no memory transaction.

4 AXI4 usage
============

4.1 Transactions
----------------

Each transaction moves one 64-byte block as two 32-byte beats, with the
fixed values of section 1.5. Addresses are multiples of 64. The port carries
no lock, cache, protection, QoS, region or user signals.

4.2 Reads
---------

The read ID is the index of the staging entry that receives the block. At
most one read per ID is outstanding, so at most 64 reads are outstanding.
Read data of different IDs may interleave beat by beat and return in any
order, and the beats of one ID arrive in order. The first beat of an ID is
beat 0 of its block, and the beat with ``axi_rlast`` is beat 1. The engine
may hold ``axi_rready`` low.

Home block reads are issued in the order in which their staging entries were
allocated. A chain read is issued ahead of any home read that waits, and is
not held by the barrier of section 4.3.

Within a batch each block is read at most once. A home block is read for
each vertex with a surviving record, and a chain block only when an update
reaches it (the specification, section 2.4).

4.3 Writes and the barrier
--------------------------

All writes carry ID 0, so write responses return in order. A write
carries a whole block, all strobes set. Within a batch each block is written
at most once, and only if an update changed it. The write of a block that was
read follows the arrival of its read data. At most 128 writes wait for their
responses. The engine may hold ``axi_bready`` low.

The engine raises ``axi_wvalid`` for a block in the same cycle as the
block's ``axi_awvalid``, or later if the previous block's beats are still
on the channel. It never waits for ``axi_awready``, so the memory controller
may take the write data before the address. Write data leave in address
order.

No home read of batch k+1 is issued before all writes of batch k have their
responses. The memory controller must therefore complete a write before it
returns its response, so that the read after it returns the written data. A
chain read is not held by this barrier. It belongs to the batch in the
merger, whose home reads were issued after the writes of the batch before
had their responses, and it never reads a block written in its own batch.

4.4 Responses
-------------

A read beat with ``axi_rresp`` other than OKAY and a write response with
``axi_bresp`` other than OKAY each add one to ``AXI_ERRORS``. Response codes
have no other effect. The data of such a read beat are used as they are, and
such a write counts as complete.

5 Register ring
===============

5.1 Frames
----------

A frame is two words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high for both, a header word and then a data word. Frames
may follow each other back to back. This table gives the header word.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:30
     - Kind: 01 write or write acknowledge, 10 read, 11 read response. 00 is
       never sent.
   * - 29:24
     - Hop count, the number of stations the frame passes before its target.
   * - 23:8
     - Always 0.
   * - 7:0
     - Register address.

The data word holds the write data of a write and of its acknowledge, and
the register value of a read response. A header that is not followed by a
data word in the next cycle does not form a frame. The station's output for
it is not specified, and the next word is taken as a header.

5.2 Station
-----------

Rapla-ASM holds one station. The station acts on a frame by its hop count
and kind, as this table gives.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Hop count
     - Kind
     - Action
   * - 0
     - 01
     - The register is written and the frame leaves as a write acknowledge:
       kind 01, hop count 63, the same address and data.
   * - 0
     - 10
     - The frame leaves as a read response: kind 11, hop count 63, the
       address and the register value.
   * - 0
     - 11 or 00
     - The frame passes unchanged.
   * - 1 to 63
     - any
     - The frame passes with its hop count less one and its data unchanged.

A word that the station takes from ``ring_in`` at a ``ring_clk`` edge is on
``ring_out`` for the next station to take at the second edge after it, so
frames leave back to back in the order they came. Frames take effect in
arrival order, and a read returns the value left by the frames before it. A
response leaves with hop count 63, and would be taken as a request by the 64th
station after this one.

5.3 Registers
-------------

All registers are 32 bits wide. This table gives the register map.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x52415031
     - Fixed.
   * - 0x01
     - ``EDGE_BASE_LO``
     - RW
     - 0
     - ``edge_base`` bits 31:6 in bits 31:6. Bits 5:0 read 0.
   * - 0x02
     - ``EDGE_BASE_HI``
     - RW
     - 0
     - ``edge_base`` bits 39:32 in bits 7:0. Bits 31:8 read 0.
   * - 0x03
     - ``POOL_BASE_LO``
     - RW
     - 0
     - ``pool_base`` bits 31:6 in bits 31:6. Bits 5:0 read 0.
   * - 0x04
     - ``POOL_BASE_HI``
     - RW
     - 0
     - ``pool_base`` bits 39:32 in bits 7:0. Bits 31:8 read 0.
   * - 0x05
     - ``CONFIG_COMMIT``
     - WO
     - none
     - Any write sends the four base registers to the core (section 5.4).
   * - 0x06
     - ``CONFIG_STATUS``
     - RO
     - 0
     - Bit 0: a commit is waiting or a transfer is in progress. Bit 1: the
       core has acknowledged the last transfer. It clears when the next
       transfer starts, so 3 is read while a commit waits behind an
       acknowledged transfer.
   * - 0x07
     - ``SNAPSHOT``
     - WO
     - none
     - Any write requests a counter snapshot from the core (section 5.5).
   * - 0x08
     - ``SNAP_STATUS``
     - RO
     - 0
     - Bit 0: a snapshot is waiting or in progress.
   * - 0x10 to 0x17
     - counters
     - RO
     - 0
     - Last snapshot of the core counters (section 5.5).

Unused bits and addresses read 0. Writes to read-only registers and to
unused addresses are ignored, and write-only registers read 0. All write
frames are acknowledged.

5.4 Configuration transfer
--------------------------

The core holds a copy of ``edge_base`` and ``pool_base``, which it uses for
all addresses it issues. The copy is sent from a holding register in the
station through a four-phase handshake, with a request in the ring domain
and an acknowledge in the core domain.

A transfer starts when a commit is waiting or the core requests
configuration, and only while the station's request is low and it sees the
acknowledge low. For a commit the station loads the holding register from
the four base registers. For a request of the core with no commit waiting it
leaves the holding register as it is, so the transfer carries the last
committed bases. When the station has had no commit since its last ring
reset, it loads zero bases instead. The holding register is never reset.
The station then raises its request. The core takes the transfer, copying the
holding register and raising its acknowledge, while the sort path and the
block path hold no record, batch or memory transaction. A summary waiting on
``sts_data`` does not hold the transfer back. It takes the transfer at once
when it has had no configuration since its last reset. The station drops its
request when it sees the acknowledge and sets ``CONFIG_STATUS`` bit 1. The
core drops the acknowledge when it sees the request low.

Base register writes take effect only at a commit, also across core resets.
After a core reset the core receives the last committed configuration, not
the base registers written since. A ring reset makes the station forget
every commit. A core reset that follows a ring reset with no commit in
between gives the core zero bases, so the controller must commit again
after every ring reset.

Each batch is applied with the bases that the core holds when the first
update of the batch enters the sort path. A commit written during a transfer
is remembered and served by one further transfer, and several such commits
give one further transfer. The core takes a transfer only while both paths
are idle, so a commit under continuous traffic waits until the host pauses.

To change the bases at a known batch, the bases and ``CONFIG_COMMIT`` are
written while ``sts_busy`` is low, and the next update is sent once
``CONFIG_STATUS`` reads 2.

5.5 Counter snapshot
--------------------

A write to ``SNAPSHOT`` starts a snapshot through a second four-phase
handshake, with the request in the ring domain. The core loads all counters
into its counter holding register at one ``clk`` edge and raises its
acknowledge. The station copies all eight counters at one ``ring_clk`` edge
and drops its request, and ``SNAP_STATUS`` bit 0 then falls. A write to
``SNAPSHOT`` during a snapshot is remembered and served by one further
snapshot. The counters of one snapshot are read once ``SNAP_STATUS`` reads 0.

Each counter follows events at the pins. Its lag is the number of ``clk``
edges from the edge at which the event is seen at the pins to the first load
that counts it. A handshake is seen at the edge at which it completes, and a
summary offered or an ``upd_credit`` pulse at the first edge at which
``sts_valid`` or ``upd_credit`` is high for it. This table gives the
counters.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 46 18

   * - Addr
     - Name
     - Width
     - Counts
     - Lag
   * - 0x10
     - ``BLOCKS_READ``
     - 32
     - Blocks read, home and chain reads, at the AR handshake.
     - 2
   * - 0x11
     - ``BLOCKS_WRITTEN``
     - 32
     - Blocks written, at the AW handshake.
     - 2
   * - 0x12
     - ``SPLITS``
     - 32
     - Splits, equal to the pointers taken, at the ``upd_credit`` pulse.
     - 0
   * - 0x13
     - ``BATCHES``
     - 32
     - Summaries formed, when each is offered. A summary formed while the
       one before it is offered can count before its own offer.
     - 1 at most
   * - 0x14
     - ``UPDATES``
     - 32
     - Updates taken in, at the ingress handshake. Free-block records are
       not counted.
     - 2 or more
   * - 0x15
     - ``CHAIN_READS``
     - 32
     - Reads of blocks other than home blocks, at the AR handshake.
     - 2
   * - 0x16
     - ``AXI_ERRORS``
     - 16
     - Read beats and write responses that were not OKAY, at the R and B
       handshakes.
     - 3 or more for a read beat, 3 for a write response
   * - 0x17
     - ``FREE_COUNT``
     - 9
     - Pointers in the free list, 0 to 256. A pointer counts from its
       ingress handshake, and no longer from the edge before its
       ``upd_credit`` pulse.
     - 2 or more

Three counters can lag by many cycles while the engine stalls. ``UPDATES``
counts an update when it leaves the two-record input buffer, where up to two
taken updates wait uncounted while the run former has no room (section 3.1).
``AXI_ERRORS`` counts a read beat when it leaves the two-beat read buffer,
where beats wait while the merger reads staging. A pointer starts to count
in ``FREE_COUNT`` when it leaves the input buffer, so it can also wait there
uncounted.

The counters count from the last core reset and wrap around. A snapshot
taken while ``sts_busy`` is low agrees with the summaries since that reset,
modulo the counter widths.

6 Requests that meet
====================

This section gives the outcome wherever two requests meet on one address or
resource, or states that their order is free.

6.1 Updates and pointers
------------------------

This table covers updates and pointers that meet on one edge, block or free
list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two or more updates to one edge in one batch
     - The latest in arrival order decides the operation. In the ECO
       revision a group that starts with an insert and ends with a delete
       leaves nothing. The other updates count as removed by the cancel
       unit.
   * - Updates to one edge in different batches
     - They take effect in batch order. Each batch sees the result of the
       batch before.
   * - Insert of a present edge
     - No change, counted as a no-op. The block is written only if another
       update changes it.
   * - Delete of an absent edge
     - No change, counted as a no-op. The block is written only if another
       update changes it.
   * - Insert into a full block
     - The block splits with the next pointer of the free list (the
       specification, section 2.3).
   * - Split with the free list empty
     - The merger waits for the next pointer, and the ingress goes on taking
       pointers. The split takes the first pointer to arrive. Under H1 and H2
       the pointer arrives and the result does not change.
   * - Several splits in one batch
     - The pointers are taken in the order of the splitting inserts by
       {source, destination}.
   * - Pointer sent while batches run
     - It joins the end of the free list and serves the next split of any
       batch.
   * - More than 14 surviving records to one vertex in one batch
     - Further staging entries take them. Each block of the chain is still
       read at most once.
   * - Pointer sent with the free list full (H1 broken)
     - The pointer waits in the ingress, and the records behind it wait
       until a split frees a place.
   * - Pointer index 0, a pointer sent twice, or one in a chain (H3 broken)
     - Not defined.

6.2 Memory port
---------------

This table covers requests that meet on one memory address or on the AXI4
channels.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read and write of one block in one batch
     - The read comes first. At most one write follows, issued after the
       read data have arrived.
   * - Write in batch k and read in batch k+1 of one block
     - The read is issued only after all writes of batch k have their
       responses, and returns the written block.
   * - Chain read of batch k while home reads of batch k+1 wait at the
       barrier
     - The chain read is issued first and is not held. Its block was last
       written in an earlier batch, whose writes have their responses. The
       home reads follow once the writes of batch k have their responses.
   * - Writes to one block in different batches
     - They are issued in batch order with ID 0 and complete in that order.
   * - Two blocks that the engine reaches at one address
     - The order of their accesses within the batch is free and the result
       is not defined (section 2.2).
   * - Read data interleaved by beat or returned out of order
     - Each beat goes to the entry named by its ID. The result does not
       change, because the merger takes entries in allocation order.
   * - Read or write response other than OKAY
     - Counted in ``AXI_ERRORS``. The read data are used and the write counts
       as complete.
   * - ``axi_arready``, ``axi_awready`` or ``axi_wready`` held low
     - The engine waits. The merger stops once its output queue of two
       blocks is full. The result does not change.

6.3 Streams
-----------

This table covers the ingress and summary streams.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Summaries backed up (``sts_ready`` low)
     - Summaries wait in batch order and none is lost. Under H2 at most two
       summaries are owed at a time. ``sts_busy`` stays high.
   * - Update of batch k+2 before the summary of batch k (H2 broken)
     - The engine can stop for good if a split of batch k needs a pointer
       sent after that update.
   * - Pointer behind an update that waits for a run buffer
     - The pointer waits with it, since records are taken in order.
   * - Update offered after a core reset, before the configuration has
       arrived
     - It is not taken until the configuration has arrived.

6.4 Register ring
-----------------

This table covers requests that meet on one register or on a handshake.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Write and then read of one register in consecutive frames
     - The read returns the written value.
   * - Base register written during a configuration transfer
     - The transfer carries the values loaded at its start. The write takes
       effect at the next commit.
   * - Base register written, then a core reset before any commit
     - The core receives the last committed bases. The write takes effect
       at the next commit.
   * - Core reset after a ring reset, with no commit in between
     - The core receives zero bases.
   * - ``CONFIG_COMMIT`` written during a transfer
     - Remembered. One further transfer follows, whatever the number of such
       commits.
   * - Commit waiting when the core requests configuration
     - One transfer serves both.
   * - Commit while batches run
     - The core takes it once the sort path and the block path hold no
       batch. Under continuous traffic it waits until the host pauses. Each
       batch is applied with one set of bases.
   * - ``SNAPSHOT`` written during a snapshot
     - Remembered. One further snapshot follows.
   * - Counter register read while a snapshot is copied
     - The old or the new value of that register. A set read after
       ``SNAP_STATUS`` reads 0 belongs to one snapshot.
   * - Commit or snapshot while the core is in reset
     - The transfer waits for the core and completes after its reset. A
       commit written after the station has started the transfer for the
       core's request is served by one further transfer once both paths
       are idle.

7 Resets
========

7.1 Minimum lengths
-------------------

Each reset pin must stay low for the number of cycles of both clocks given
in this table. The specification, section 8.2, derives them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Pin
     - Low for at least
     - First edge after the pin rises at which a transfer can be taken
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``ring_clk`` cycles
     - The third ``clk`` edge. ``upd_ready`` rises later, once the
       configuration has arrived (section 7.3).
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``clk`` cycles
     - The third ``ring_clk`` edge.

The reset of each domain takes effect at the third edge of its clock after the
pin falls. Until then the ports of that domain work as before, and a transfer
can still complete. A handshake at the third edge completes at the pins, and
the reset drops it. Where a pin changes close to an edge, either transition
can take one edge more. The station reads ``ring_in`` from the third
``ring_clk`` edge after ``ring_rst_n`` rises and ignores the words before it.
Because the ring has no ready signal, a controller whose release of
``ring_rst_n`` is not synchronous to ``ring_clk`` starts its first frame at
the fourth edge.

7.2 Ports in reset
------------------

No port takes a transfer while the logic behind it is in reset. This table
gives the outputs during each reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - During a core reset
     - During a ring reset
   * - ``upd_ready``, ``upd_credit``
     - low
     - unchanged
   * - ``sts_valid``
     - low
     - unchanged
   * - ``sts_busy``
     - high
     - unchanged
   * - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``
     - low
     - unchanged
   * - ``axi_rready``, ``axi_bready``
     - low
     - unchanged
   * - ``ring_out_valid``
     - unchanged
     - low
   * - ``ring_in_valid``, ``ring_in_data``
     - read
     - ignored
   * - Data, address and ID outputs
     - not specified
     - not specified

During a core reset the core takes no record, read beat or write response,
and a summary that was offered is withdrawn and lost. During a ring reset the
station takes no word, and a frame that was passing through it is cut.

7.3 Core reset alone
--------------------

A core reset clears all registers of the core except the counter holding
register and the data registers behind a valid flag. The ring keeps running.
This table gives what is seen afterwards.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - After the core reset
   * - Configuration
     - None at first. The core requests one from the reset on, and takes
       either the transfer that was under way at the reset or a new
       transfer. Either carries the last committed bases, or zero bases if
       the ring has been reset since the last commit (section 5.4).
   * - ``upd_ready``
     - Low until the configuration has arrived, about six ``clk`` edges
       after ``rst_n`` rises.
   * - ``sts_busy``
     - High until the configuration has arrived.
   * - Free list
     - Empty. Pointers sent before the reset are dropped, and the count of
       outstanding pointers restarts at 0.
   * - Batches
     - The next update starts batch 0. A batch that the reset cut is
       dropped without a summary, and H2 restarts.
   * - Memory
     - Transactions outstanding at the reset are lost. Blocks of batches
       whose summary was not taken may hold the old or the new data, or be
       partly written. The memory controller's port must be reset with the
       core.
   * - Counters
     - Zero.
   * - Ring registers
     - Unchanged. ``CONFIG_STATUS`` shows the transfer that serves the
       core's request.

7.4 Ring reset alone
--------------------

A ring reset clears the ring registers and the ring side of both handshakes.
The holding register of the configuration is not reset. The core keeps
running on its configuration. This table gives what is seen afterwards.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - After the ring reset
   * - Ring registers
     - Reset values. ``ID`` reads 0x52415031 and all other registers 0. A
       waiting commit or snapshot is dropped.
   * - Core configuration
     - Unchanged, or the complete data of a transfer that the reset cut.
       Cleared or partial data cannot reach the core.
   * - Core
     - Runs on. Its batches, counters and memory transactions are not
       affected.
   * - ``ring_out_valid``
     - Low until the station forwards a word.
   * - Later core reset
     - The station has forgotten every commit. A core reset before the next
       commit gives the core zero bases, whatever the base registers hold.
       The controller must therefore commit again after every ring reset.

7.5 Both resets
---------------

When both domains are reset, the outcomes of sections 7.3 and 7.4 combine.
The station has no commit after the ring reset, so the core receives zero
bases and becomes ready, unless it takes the transfer for its request before
the ring reset or as the ring reset cuts it (section 7.6). The core then has
the earlier bases, and ``CONFIG_STATUS`` reads 0. The bases must be written
and committed, and ``CONFIG_STATUS`` must read 2, before the first update is
sent.

7.6 Reset during a transfer between clocks
------------------------------------------

A reset can fall in any phase of the configuration handshake. This table
gives the outcome for each phase.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - Core reset
     - Ring reset
   * - Commit waiting, request low
     - One transfer after the reset serves the commit and the core's
       request.
     - The commit is dropped. The core keeps its configuration.
   * - Request high, not yet taken by the core
     - The core takes this transfer after its reset, with the data loaded
       for it.
     - The core takes the complete transfer within three ``clk`` edges or
       keeps its configuration.
   * - Taken, acknowledge high, not yet seen by the station
     - The core's copy is cleared. The station either sees the acknowledge
       and then serves the core's request with a new transfer of the same
       committed bases, or keeps its request high and the core takes the
       same transfer again.
     - The core keeps the configuration it took and drops its acknowledge.
   * - Request low, acknowledge high
     - The station sees the acknowledge fall and serves the core's request
       with a new transfer.
     - Nothing is lost.

A reset can also fall in any phase of the counter snapshot. This table gives
those outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - Core reset
     - Ring reset
   * - Snapshot waiting or requested, counters not yet loaded
     - The core loads its counters after the reset, and the snapshot holds
       the counts since the reset.
     - The snapshot is dropped. ``SNAP_STATUS`` and the counter registers
       read 0.
   * - Counters loaded, acknowledge high, not yet copied
     - The station copies the counters loaded before the reset. If it missed
       the acknowledge, the core loads again after the reset and the station
       copies those counters.
     - The snapshot is dropped. The core drops its acknowledge.
   * - Counters copied, acknowledge high
     - Nothing is lost.
     - Nothing is lost.

8 ECO revision
==============

The ECO revision differs from the base revision in one rule of the batch
semantics. A group of updates to one edge in one batch whose first update is
an insert and whose last is a delete leaves no record (the specification,
section 2.2). The ports, the record formats, the streams and the register
ring are the same in both revisions.

8.1 Host rule
-------------

In the ECO revision the host keeps to one more rule, given in this table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Content
   * - H4
     - An insert is sent only for an edge that is absent, counting every
       update sent before it. The engine does not check this.

Under H4 the edge of a dropped group was absent before its batch. The base
revision reduces such a group to a delete of an absent edge, which is a no-op
and changes no block. Both revisions therefore leave the same memory image
and write the same blocks with the same contents. A host that breaks H4 by
inserting a present edge and deleting it later in the same batch keeps the
edge in the ECO revision, whereas the base revision removes it. The memory
image, the writes and the summary counts of that and later batches may then
differ.

8.2 Differences at the ports
----------------------------

This table gives what differs at the ports when the host keeps to H4.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port or record
     - Difference
   * - AXI4 reads
     - Fewer block reads. A home block is not read when all records of its
       vertex were dropped, and a chain block is not read when only dropped
       records would have reached it.
   * - AXI4 writes
     - None.
   * - Summary record
     - No-ops fewer by one for each dropped group. The records removed by
       the cancel unit rise by the same number. Inserts, deletes and splits
       are the same.
   * - ``BLOCKS_READ``, ``CHAIN_READS``
     - Lower by the reads saved.
   * - Cycle timing
     - Summaries, credit pulses and the fall of ``sts_busy`` may come
       earlier, since fewer reads are waited for.
