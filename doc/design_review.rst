=======================
Rapla-ASM design review
=======================

1 Reviews
=========

The architecture plan was reviewed before design work against the
requirements alone. The reviewers worked concrete cases through the plan
step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. The first review showed nine faults (DR-1 to
DR-9). A second review of the plan, also by reading, gave four further cases
(DR-10 to DR-13). The plan was fixed for each, and the fixes are part of the
specification. Two later changes to the plan (CH-1 and CH-2) were reviewed in
the same way.

Each row gives a short account of the failing case, its severity, the fix
or the reason for none, and the run that covers it. Bench runs are named by
their ``+test`` name, the Murphi models by their name under ``make model``,
and flow runs by their stage. No run has been recorded yet, so no row is shown closed
by a result.

2 First review
==============

The first review gave the nine findings in this table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Runs of pass 1 were kept in the bank beside their leaves. At 12 ways
       banks 0 and 1 had to hold 264 records in 256 words, and at 8 ways the
       last pass merged two runs of 512 that no bank could hold.
     - high
     - Each run is striped over the four banks by record, so each bank
       holds a quarter of each run and any leaf reads any run
       (specification, section 4.1).
     - batch_sizes, workload, at the ``MERGE_WAYS`` that is built
   * - DR-2
     - Write staging took four accesses per vertex through one port (park,
       merger read, result write, write engine read). At one update per
       vertex the rate fell to about one per 4.75 cycles.
     - high
     - Merged blocks go to the write channel from the merger, and write
       staging holds parked updates only (CH-2). Each staging macro sees two
       accesses per vertex.
     - workload. The rate at one update per vertex is derived only
       (specification, section 4.4).
   * - DR-3
     - 70 vertices with one insert each into full home blocks. All 64
       entries were taken by cycle 63, the oldest vertex needed a further
       entry for its split near cycle 100, none was freed, and the in-order
       merger hung.
     - high
     - A split needs no entry. The upper half is formed in the merger and
       leaves through the output queue, and the merger waits only for its
       own read data and for the queue (specification, sections 3.3 and
       3.4).
     - splits_chains, staging model
   * - DR-4
     - Free list empty, batch 1 needs a pointer and batch 2 fills run buffer
       A. ``upd_ready`` drops, the pointers sent next cannot enter, and pass 2
       of batch 1 never ends.
     - high
     - A free-block record enters whenever the free list has room, and rule
       H2 holds back batch k+2 until the summary of batch k. A pointer can
       then wait only behind updates that are taken in bounded time
       (interface specification, section 3.2).
     - freelist
   * - DR-5
     - ECO revision, a batch of insert (3,9) and then delete (3,9) with
       ``last``. Nothing survives the cancel unit, and the summary and the
       barrier wait for a write that never comes. The base revision meets the
       same case when all blocks are unchanged.
     - high
     - A batch-end token follows each batch through the tree, the cancel
       unit and the merger. The summary and the barrier are released once it
       has left the merger and the writes of the batch have their responses
       (specification, section 3.5).
     - eco_cancel, batch_sizes, staging model
   * - DR-6
     - A clock spine fed from the north edge adds about 37 ps per 50 um tap
       and puts the north and south port registers about 260 ps apart,
       against the 55 ps that sign-off allows from the mean.
     - high
     - A trunk carries the clock to the middle of the strip, and a
       length-matched tree drives all registers within about 30 ps of the
       mean (specification, section 7.2).
     - clock tree run
   * - DR-7
     - The next block of a chained vertex could be read only after the
       merger reached the vertex, costing a memory round trip in order,
       about 860 cycles per batch with ten chained vertices.
     - medium
     - The plan issued chain reads as soon as the block before arrived and
       merged vertices in the order their blocks completed. DR-11 and CH-1
       replaced both, so the round trip is back. Open (see CH-1).
     - splits_chains for the result, workload for the rate
   * - DR-8
     - 16 inserts to one vertex. The 16th found no place, a second entry
       issued its own read of the old block, and two writes raced to one
       address.
     - medium
     - Updates past the fifteenth go into a continuation entry that issues
       no read. Entries of one vertex are merged in order, and the merger may
       start a vertex before its last update is parked (specification,
       sections 3.1 and 3.3).
     - splits_chains, axi_block and staging models
   * - DR-9
     - With the leaves beside their banks the root loop took about 1,040 of
       1,111 ps. The budget also took 55 ps clock to output and 30 gates.
     - medium
     - The tree is placed as one compact block south of the run buffers,
       node loops stay within about 60 um, and the bank read data are
       registered once outside the loops. The budget now takes 66 ps and 22
       to 25 gates (specification, sections 6.2 and 11).
     - placement run, sign-off setup slack

The first review also checked these items and found them sound: two passes
from 12 ways up, the 2,048-cycle schedule and 2,000 cycles per 1,000 updates
at 16 ways, stable order with ties to the earlier run, the latest-operation
results, the leaf-to-root latency, the outline of about 100 by 400 um at 50%,
the macro bands and channel widths, the AXI4 pins of the south edge against
its tracks, the cancel compare (about 350 ps) and the fifteen-way insert
(about 720 ps), the SRAM read paths, the port budgets, SRAM input hold with an
early SRAM clock, the four-phase handshakes under reset, the scan modes, the
macro power of 29 mW and the ECO cell budget. The handshakes under reset were
later shown incomplete by DR-12 and DR-13.

3 Second review
===============

The second review gave the four cases in this table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - 257 vertices with full home blocks, one legal batch with one insert
       into each, and 256 pointers outstanding. The 257th split waits.
       Pointers were credited only by summaries, which come after the last
       split, so both sides wait.
     - high
     - An ``upd_credit`` pulse reports each pointer taken. H1 counts the
       outstanding pointers from it, and H2 holds back batch k+2 (interface
       specification, section 3.2).
     - freelist, staging model
   * - DR-11
     - Batch k updates the last vertex of a long chain while batch k+1 takes
       the other entries. The next chain block needed a further entry, the
       two reserved entries served only stalled writes, and batch k did not
       end, so the barrier did not lift.
     - high
     - A chain read uses the read slot of the entry being merged, which is
       free once its block is loaded, and never allocates an entry.
       Continuation entries are allocated in order like any entry
       (specification, section 3.2).
     - splits_chains, staging model
   * - DR-12
     - A ring reset during a configuration transfer cleared the request and
       the base registers at one edge, while the core's synchronizer still
       showed the request for about two cycles. A batch boundary in that
       window loaded zero or changing bases.
     - high
     - The holding register is not reset and is loaded only while the
       request and the synchronized acknowledge are both low. The ring reset
       clears only the handshake control (interface specification, section
       7.6).
     - reset_ring
   * - DR-13
     - After a core reset alone nothing restored the core's bases, while the
       station still read back the old value X. Vertex 5 was then read and
       written at address 320 instead of X + 320.
     - high
     - The core requests its configuration from the reset on and keeps
       ``upd_ready`` low until it has arrived (interface specification,
       section 7.3).
     - reset_core

4 Changes after the reviews
===========================

Two changes to the plan came after the reviews, each for a failing case of
its own. This table gives them with the review of each change.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Change and its failing case
     - Severity
     - Check
     - Covered by
   * - CH-1
     - The merger takes entries in allocation order, ascending by source,
       instead of the order in which their blocks complete. Case: vertices 4
       and 9 of one batch both split, with pointers p1 and p2 sent. When the
       block of vertex 9 returns first, vertex 9 takes p1, and otherwise
       vertex 4 does. The final image then depends on memory timing, the
       reference model cannot predict it, and the trace comparison of two
       revisions fails.
     - medium
     - Sound for the image. The k-th split takes the k-th pointer, and the
       image depends only on the inputs (specification, section 2.5). The
       change costs throughput. The merger now waits a memory round trip at
       each chain read, as in DR-7, and at the oldest entry when its
       response is late. Free entries absorb about one such wait per final
       pass at 100 cycles of latency, and further chain reads in that pass
       stall the root (specification, section 4.5). No fix yet. The
       throughput workload meets the limit only if its own splits leave at
       most about one chain read per batch.
     - axi_reorder, splits_chains, workload
   * - CH-2
     - Merged blocks leave from a two-block output queue straight to the
       write channel, the merger stalls only when the queue is full, write
       staging holds parked updates only, and no entry is reserved. Case:
       in the plan a merged block that met a stalled write channel went into
       write staging. Each such block added a write and a read on that port,
       so a stretch with ``axi_awready`` low brought back the four accesses
       per vertex of DR-2, and the two reserved entries were closed to chain
       reads and continuation entries (DR-11).
     - medium
     - Sound. At most two blocks are finished at once and the queue holds
       both. The merger needs no entry to make progress (DR-11), so a
       reserve has no use. The write channel drains the queue without the
       merger, and each stall ends when the memory controller accepts
       writes, and no wait leads back to the merger. Write staging sees two
       accesses per vertex in all cases.
     - backpressure, splits_chains, staging model
