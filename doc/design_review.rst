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
the same way. Three further changes (CH-3 to CH-5) came from the memory-ordering
models and the RTL.

Each row gives a short account of the failing case, its severity, the fix
or the reason for none, and the run that covers it. Bench runs are named by
their ``+test`` name, the Murphi models by their name under ``make model``
and the seeded fault that each catches, and flow runs by their name. Where
no run covers a case yet, the row says so. All twelve bench runs and both
models pass. The throughput figure misses its limit, so DR-7 and CH-1 stay
open.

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
     - batch_sizes and workload at ``MERGE_WAYS`` = 12. The sort path unit
       bench also runs 16 and 8 ways.
   * - DR-2
     - Write staging took four accesses per vertex through one port (park,
       merger read, result write, write engine read). At one update per
       vertex the rate fell to about one per 4.75 cycles.
     - high
     - Merged blocks go to the write channel from the merger, and write
       staging holds parked updates only (CH-2). Each staging macro sees two
       accesses per vertex.
     - workload. No run covers the rate at one update per vertex yet. It is
       derived only (specification, section 4.6).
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
     - splits (batch 0, every staging entry in use while the oldest vertex
       splits), staging model (staging_split_needs_entry)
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
     - batch_sizes for the base revision (a batch whose blocks are all
       unchanged). No run covers the ECO revision yet, because it is not
       built. The batch_sizes case already holds a batch whose records all
       cancel in it. Staging model (ECO batch with no record).
   * - DR-6
     - A clock spine fed from the north edge adds about 37 ps per 50 um tap
       and puts the north and south port registers about 260 ps apart,
       against the 55 ps that sign-off allows from the mean.
     - high
     - A trunk carries the clock to the middle of the strip, and a
       length-matched tree drives all registers within about 30 ps of the
       mean (specification, section 7.2).
     - Clock tree run cts2 (runs/, section 2.5): port registers -25.8 to
       +40.1 ps from the mean at SS and -16.8 to +22.7 ps at FF, within
       the 55 ps of sign-off but not the plan's 30 ps. No routed run yet.
   * - DR-7
     - The next block of a chained vertex could be read only after the
       merger reached the vertex, costing a memory round trip in order,
       about 860 cycles per batch with ten chained vertices.
     - medium
     - The plan issued chain reads as soon as the block before arrived and
       merged vertices in the order their blocks completed. DR-11 and CH-1
       replaced both, and the early chain read is not built. A chain read
       is issued when the merger reaches it and costs a memory round trip.
       Rule H2 passes the late summary on to the host, so the one chain
       read in the window of the throughput workload adds about 110 cycles
       and raises ``cycles_per_kupdate`` from 3,000 to 3,013.4, above the
       limit of 3,000. The chain-heavy phase gives 3,205.4. Open.
     - splits for the result, workload (both phases) for the rate
   * - DR-8
     - 16 inserts to one vertex. The 16th found no place, a second entry
       issued its own read of the old block, and two writes raced to one
       address.
     - medium
     - Updates past those that the entry holds go into a continuation
       entry that issues no read. Entries of one vertex are merged in order,
       and the merger may start a vertex before its last update is parked
       (specification, sections 3.1 and 3.3).
     - splits (batch 1, 16 and 40 inserts to one vertex, and batch 2, 942
       surviving records to one vertex), axi_block and staging models
       (staging_continuation_reads). No run covers a vertex of more than 64
       entries yet.
   * - DR-9
     - With the leaves beside their banks the root loop took about 1,040 of
       1,111 ps. The budget also took 55 ps clock to output and 30 gates.
     - medium
     - The tree is placed as one compact block south of the run buffers,
       node loops stay within about 60 um, and the bank read data are
       registered once outside the loops. The budget now takes 66 ps and 22
       to 25 gates (specification, sections 6.2 and 11).
     - placement run place-369650c (worst placed setup slack +40.9 ps at
       the slow corner, ideal clocks). The tree is not held in its band
       there: it is placed among the run buffer rows (runs/, section 2.2).
       No sign-off run has been recorded for the setup slack yet.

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
     - freelist (batch 2, 320 splits), staging model
       (staging_credit_by_summary)
   * - DR-11
     - Batch k updates the last vertex of a long chain while batch k+1 takes
       the other entries. The next chain block needed a further entry, the
       two reserved entries served only stalled writes, and batch k did not
       end, so the barrier did not lift.
     - high
     - A chain read uses the read slot and ID of the entry that holds the
       update reaching the chain block, the home entry or a continuation
       entry. The slot is free by then, so a chain read never allocates an
       entry.
       Continuation entries are allocated in order like any entry
       (specification, section 3.2).
     - staging model (staging_chain_needs_entry); the splits run, case
       chain_entries (a chain read while 63 entries are held and the next
       batch's reads wait at the barrier, 3,000-cycle reads).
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
     - ring_cut (a ring reset in each of 12 cycles of a transfer),
       reset_ring
   * - DR-13
     - After a core reset alone nothing restored the core's bases, while the
       station still read back the old value X. Vertex 5 was then read and
       written at address 320 instead of X + 320.
     - high
     - The core requests its configuration from the reset on and keeps
       ``upd_ready`` low until it has arrived. It receives the last
       committed bases, or zero bases after a ring reset with no commit
       since (interface specification, sections 5.4 and 7.3).
     - reset_core, ring

4 Changes after the reviews
===========================

Five changes to the plan came after the reviews, each for a failing case of
its own. This table gives them with the check of each change.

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
       response is late. Free entries keep the tree going through about one
       such wait per final pass at 100 cycles of latency, but rule H2
       passes each wait on to the host through the late summary
       (specification, section 4.7). No fix yet. The throughput workload
       misses its limit with a single chain read (specification, section
       4.5).
     - axi_random, splits, workload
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
     - backpressure, splits, staging model
   * - CH-3
     - The merger waits at a batch-end token until the summary of the batch
       before has been captured. Case: ECO revision, batch k with writes
       outstanding, then batch k+1 whose records all cancel. The token of
       batch k+1 leaves the merger while the barrier of batch k still waits
       for write responses. A barrier kept as one flag takes both tokens
       with one release, one summary is lost, and the block path hangs.
     - high
     - Sound by argument. With the wait at most one token waits for a
       release. In the base revision every batch has a surviving record
       whose read waits behind the token before, so the wait binds only in
       the ECO revision. The staging model checks a barrier that counts
       tokens instead, so the RTL form is not model-checked (specification,
       section 3.5).
     - staging model (staging_token_flag) for the counting form. No bench
       run covers it yet, because the case needs the ECO revision.
   * - CH-4
     - Chain reads go to the AR channel ahead of queued home reads and are
       never held by the barrier. Case: the last vertex of batch k needs a
       chain read while the home reads of batch k+1 wait behind the token
       of batch k. A chain read queued behind them waits for the barrier,
       the barrier waits for batch k to end, and batch k waits for the chain
       read.
     - high
     - Sound. The chain read belongs to the batch in the merger, whose home
       reads passed the barrier once the writes of the batch before had
       their responses. A block is read at most once a batch and before any
       write to it, so a chain read cannot overtake a write to its block
       (specification, section 3.2).
     - staging model (staging_chain_behind_home, and the cover of a chain
       read while every entry is in use and the barrier holds reads); the
       splits run, cases chain_barrier and chain_entries, where the chain
       read meets home reads held at the barrier.
   * - CH-5
     - A home entry parks 14 updates and keeps its vertex in its write
       staging word, and a continuation entry parks 15. Case: the merger
       needs the vertex of each home entry. Fifteen updates of 33 bits, the
       vertex, the count and the last-entry flag would need 524 bits of a
       512-bit word.
     - low
     - Sound. A vertex takes its first continuation entry at its 15th
       record, and spans more than 64 entries above 959 records. The
       staging model gives both kinds of entry the same size, so it checks
       the order and not the size (specification, sections 3.1 and 10.1).
     - splits (batch 1, 16 inserts to an empty vertex)

5 Three-pass mode at eight ways
===============================

At ``MERGE_WAYS`` = 8 a batch of 128 runs takes three passes. The run
buffers then swap roles at every pass, the tag carries a two-bit pass field,
and pass control hands a buffer to the run former once every leaf has left
pass 2 of the batch before. This review read the specification (sections 1
to 4, 8 and 11), the interface specification and the sort path RTL, worked
the cases of the table below through the RTL, and ran each of them. Most
cases run in the three-pass unit bench (``tests/unit/run_three_pass.sh``),
which drives the top level with a memory model and checks the pass control,
tree and cancel unit from inside. Each of its checks was seen to reject a
deliberately broken input, and those fault runs stay in the script.

This table gives the cases. Run names without a prefix are runs of the
three-pass unit bench, and ``+test`` names are runs of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 42

   * - ID
     - Case worked
     - Outcome
     - Test or run
   * - TP-1
     - Buffer roles. An even batch is written into A by the run former.
       Pass 1 reads A and writes B, pass 2 reads B and writes A, and pass 3
       streams A through the cancel unit. An odd batch swaps A and B, so
       batch k+1 goes into the buffer that pass 2 of batch k has read.
     - holds
     - In roles every run buffer write and leaf read of 20 batches matches
       this mapping, and the root sends only pass 3 to the cancel unit.
       roles_fault is rejected. In ``run_sort_path.sh 8`` a full batch takes
       3,072 root cycles, and a record reaches the root 6 cycles after its
       bank read in each pass.
   * - TP-2
     - Ingress during the final pass. The run former writes batch k+1 only
       once every leaf has left pass 2 of batch k, that is while pass 3 of
       batch k is read. The input buffer and the run former take up to 20
       updates of batch k+1 before that point and hold them.
     - holds
     - In roles the first run buffer write of a waiting batch k+1 comes two
       cycles after the last pass-2 read of batch k, and 5 to 33 cycles
       before pass 3 of batch k reaches the root. No run takes more than 20
       updates earlier. ingress_fault (the run former's go flag forced high
       for five cycles in pass 2 of batch 0) is rejected.
   * - TP-3
     - Tags and batch-end tokens. The tag has 9 bits (3 batch, 2 pass,
       4 group). Pass 1 has up to 16 groups of 64, pass 2 up to two groups
       of 512 and pass 3 one group. Batches of 1, 7, 8, 9, 63, 64, 65, 511,
       512, 513, 1,023 and 1,024 updates, a cut batch, and 20 batches so
       that the batch field wraps twice.
     - holds
     - In roles each batch shows passes 1, 2 and 3 in turn at the root, with
       all its records, groups ascending and in range, and keys ascending
       within a group. The cancel output with one token per batch and all
       20 summaries match. tags_fault and stream_fault are rejected.
       ``run_sort_path.sh 8`` checks 121 batches and 121 tokens.
   * - TP-4
     - Batch barrier. Write responses take 2,600 cycles, longer than
       passes 1 and 2 of the next batch, and each batch reads the blocks
       that the batch before wrote.
     - holds
     - In barrier the tokens wait at the barrier for 22,956 cycles in all,
       no read meets an outstanding write, and the counts of five batches
       match. barrier_fault (barrier forced open) is rejected. In roles the
       barrier of batches 0 to 2 is set during pass 1 of the next batch.
   * - TP-5
     - Free-list credits and rule H2. The first record of batch 0 splits a
       full block with the free list empty, the pointer follows all 1,024
       updates of batch 1, and batch 2 waits for summary 0. The split holds
       pass 3 of batch 0, during which batch 1 must be taken (TP-2).
     - holds
     - In h2 pass 3 of batch 0 starts at cycle 2,175. The last update of
       batch 1 is taken at 3,165, when 100 of the 999 outputs of batch 0
       have left the cancel unit, the pointer at 3,166 and ``upd_credit``
       pulses at 3,171, once for the one split. h2_fault (batch 2 sent
       ahead of the pointer, before summary 0) stops the engine, as the
       interface specification, section 3.2, allows. ``+test=freelist``
       passes.
   * - TP-6
     - Core reset in pass 1. ``rst_n`` low for 16 ``clk`` cycles at record
       300 of pass 1 of batch 2, with full batches. The reset clears the
       leaves, both fill states, the size queue and the run former, so the
       stale buffer contents are never read.
     - holds
     - In core_reset_pass1 the reset acts two cycles after the pin, in pass
       1, and the ports hold their reset state. The sort path is idle
       afterwards, and four new batches give their outputs and summaries 0
       to 3 with no record or token of the batches cut. reset_fault (core
       reset kept from the sort path, pass 2) is rejected.
       ``+test=reset_core`` and ``+test=reset_both`` pass.
   * - TP-7
     - Core reset in pass 2, as TP-6.
     - holds
     - core_reset_pass2, as TP-6.
   * - TP-8
     - Core reset in pass 3, while the block path works on batch 2.
     - holds
     - core_reset_pass3, as TP-6, with 61 reads outstanding at the reset.
   * - TP-9
     - Ring reset in pass 1. ``ring_rst_n`` low for 4 ``ring_clk`` cycles at
       record 300 of pass 1 of batch 2. The ring reset reaches only the
       ring station.
     - holds
     - In ring_reset_pass1 the root passes 18 records during the ring reset,
       the core stays configured, and all six batches give their outputs
       and summaries. ring_fault (ring reset forced onto the sort path,
       pass 2) is rejected. ``+test=reset_ring`` and ``+test=ring_cut``
       pass.
   * - TP-10
     - Ring reset in pass 2, as TP-9.
     - holds
     - ring_reset_pass2, as TP-9, with 18 root records during the ring
       reset.
   * - TP-11
     - Ring reset in pass 3, with the root held by the block path.
     - holds
     - ring_reset_pass3, as TP-9, with 6 root records during the ring
       reset.

This table gives the runs behind these cases and their result lines.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``signoff run signoff/rapla_asm.toml --only bench``
     - bench 16 of 16 items passed, each of the twelve runs prints BENCH
       PASS, ``bench_cycles_per_kupdate`` = 3013.4
   * - ``tests/unit/run_sort_path.sh 8``
     - PASS sort_path_tb MERGE_WAYS=8
   * - ``tests/unit/run_three_pass.sh``
     - three_pass: 17 passed, 0 failed (nine runs and eight fault runs)

No case fails. The port takes up to 20 updates of the next batch before a
run buffer is free, while the interface specification, section 3.1, lets an
update leave the input buffer only when a run buffer can take its batch.

6 Speed grade budget
====================

The setup budget of the 1.0 GHz speed grade (specification, sections 16.1
to 16.3) was checked by reading and by read-only timing. The reports of
runs budget-1000, budget-1111 and budget-slvt (build/budget/signoff_1000,
signoff_1111 and signoff_1000_slvt), the sign-off reports of run
final-abe327e at 1111 ps, flow/scripts/budget.tcl, scripts/budget_table.py,
the grade's flow scripts and flow/config_1ghz.mk were read. OpenROAD
sessions then timed the routed database of final-abe327e with sign-off's
library views and extracted parasitics, reading the grade's SDC after the
parasitics as sign-off does. Runs review-ss-1000, review-ss-slvt and
review-ss-guarded time setup at SS without swaps, with the 3,206 swaps of
budget-slvt and with the 3,038 of them that keep 20 ps of hold at FF. Runs
review-ff and review-ff-slvt time hold at FF without and with the 3,206
swaps. Runs review-gates-tt and review-gates-ss time an in-memory copy of
the database in which each clock gate drives its registers directly, as
flow/scripts/cts_gates.tcl intends, with placement parasitics and the
flow's clock wire model on M5. Their scripts and reports are in
build/review_1ghz. No flow stage and no sign-off run was made.

This table gives the cases worked.

.. list-table::
   :header-rows: 1
   :widths: 7 48 7 8 30

   * - ID
     - Case worked
     - Outcome
     - Fix
     - Run
   * - SG-1
     - The targets of section 16.1 were compared with the grade's limits
       and sign-off configuration. The period, the crossing and reset
       bounds, the macro powers, the uncertainties, the port budgets, the
       layers, the drop limit, the cell ceiling and the outline agree. The
       port register window of 50 ps is sign-off's 5% of the period.
     - holds
     - none
     - ``diff signoff/rapla_asm.limits.toml
       signoff/rapla_asm_1ghz.limits.toml``
   * - SG-2
     - Section 16.1 reuses the 900 MHz netlist because synthesis is said to
       map for delay without a period target. flow/scripts/synth.tcl passes
       the SDC's period to ABC, and the synthesis logs show ``-D 1111`` for
       release 1.0 and ``-D 1000`` for the grade (build/flow_1ghz). The two
       netlists (``1_2_yosys.v``) are identical byte for byte, so only the
       stated reason is wrong.
     - fault
     - Section 16.1 now says that synthesis passes the period to ABC and that its mapping script sets no delay target.
     - specification, section 16.1
   * - SG-3
     - Section 16.2 gives 13.2 ps at 1111 ps and, at 1000 ps, a worst slack
       of -97.8 ps, 1,431 failing endpoints and 1,505 within 100 ps of the
       worst. Sign-off's slack of each endpoint of final-abe327e, taken
       111 ps lower, gives 1,431 failing endpoints. Run review-ss-1000
       gives -97.8 ps, 1,431 failing endpoints and 1,506 within 100 ps.
     - holds
     - none
     - review-ss-1000 (ss_1000/ends.txt) and sign-off's slack table of
       final-abe327e at SS (timing/func/SS/sta.tsv)
   * - SG-4
     - Each row of the class table was added up again from its parts. In
       all three budget tables every row is within 0.5 ps of its slack,
       the class table of section 16.2 equals that of run budget-1000, and
       each report without derates times the same pins as the one with
       them.
     - holds
     - none
     - the ``table.txt`` of budget-1000, budget-1111 and budget-slvt,
       summed row by row
   * - SG-5
     - Port paths are timed against a reference register chosen before the
       parasitics are read. budget.tcl reads the grade's SDC ahead of
       ``read_spef``, so the mean clock arrival is measured without the
       extracted wires, and
       ``u_block_path.u_read.head_address[13]$_DFFE_PP_/CLK`` (447.6 ps)
       becomes the reference of every port delay. Sign-off takes
       ``u_block_path.u_read.beat_data[0][123]$_DFFE_PP_/CLK`` (457.9 ps).
       The path from ``axi_wready`` to ``_104851__copy_7/ENA`` has -71.4 ps
       in the class table but -81.7 ps in run review-ss-1000, and 39.6 ps
       in run budget-1111 against sign-off's 29.3 ps. The path from
       ``sts_ready`` to ``sts_data[10]$_DFFE_PP_/D`` has 23.1 ps against
       12.8 ps (134.1 ps against sign-off's 123.8 ps at 1111 ps). Output
       paths are 10 ps pessimistic instead (``upd_ready`` 368.1 ps against
       sign-off's 378.4 ps at 1111 ps). After the swaps of budget-slvt the
       south input has -15.7 ps, not -5.4 ps (review-ss-slvt). Timed as
       sign-off does, the south input is also the worst clock gate enable,
       so the -81.4 ps of the unit table and the -71.4 ps of the class
       table belong to one path.
     - fault
     - budget.tcl reads the SDC after the parasitics, as sign-off does. The south input is then the worst enable path at -81.4 ps, and the north input has 13.2 ps.
     - budget-1000 (second run)
   * - SG-6
     - The unit table of section 16.2 gives 383 failing endpoints in the
       write engine and 25 in staging control, run buffer port A, the read
       engine and the SRAM inputs. The endpoint lists of runs budget-1000
       and review-ss-1000 both give 385 in the write engine and 23 in the
       others (12 in staging control, 5 in the read engine, 5 in run buffer
       port A and 1 SRAM input). The total of 1,431 is right.
     - fault
     - The unit table takes the counts of review-ss-1000 and sign-off, 1,431 in all.
     - specification, section 16.2
   * - SG-7
     - The classes of budget.tcl miss the fanout of the core reset
       synchronizer. In run review-ss-1000, 22 failing endpoints start at
       ``u_core_reset.sync_stage2$_DFF_P_/QN``, 17 in the merge leaves and
       5 in run buffer port A. The worst has -52.0 ps at
       ``u_sort_path.u_tree.leaf[12].u_leaf.run_end[6]$_SDFFE_PP0P_/D``.
       The merge leaf class starts only at leaf registers and no class
       starts at the synchronizer, so the unit table counts these paths as
       merge tree and port A paths and section 16.3 names no fix for them.
       With the swaps of budget-slvt they have +34.9 ps (review-ss-slvt).
     - fault
     - budget.tcl has a class for the core reset fanout (-52.0 ps at 1000 ps, +34.9 ps with the swaps), and the unit table names the 22 endpoints.
     - budget-1000 and budget-slvt (second runs)
   * - SG-8
     - The OCV column is already net of reconvergence. The worst block
       merger path has -97.8 ps with 24.4 ps of reconvergence credit, and
       -25.2 ps with 6.8 ps of credit once the derates are removed. The
       72.6 ps of the table is the whole cost of the derates, the loss of
       17.6 ps of credit included. Section 16.2 says that reconvergence
       returns 24 to 44 ps of the 52 to 73 ps, which counts the credit a
       second time. The south input path has no credit at all.
     - fault
     - Section 16.2 says that the OCV column is the whole cost, with the reconvergence credit already taken off.
     - specification, section 16.2
   * - SG-9
     - Section 16.3 says that the gated registers are clocked 36 to 75 ps
       after the ungated ones on the block merger and tree paths. On the
       block merger path both registers are gated, the launch behind
       ``_104859_`` (428.8 ps) and the capture behind ``_104769_``
       (392.9 ps). On the merge node path both are gated too
       (``_104802__copy_3``, 478.7 ps, and ``_104800_``, 404.1 ps). On the
       merge leaf path neither is gated. Its 75.4 ps lie between
       ``u_sort_path.u_tree.leaf[14].u_leaf.request_class[0]$_SDFF_PP0_``
       (455.5 ps, ``clkbuf_leaf_58_clk_regs``) and
       ``u_sort_path.u_tree.leaf[12].u_leaf.position[10]$_SDFFE_PP0P_``
       (380.1 ps, ``clkbuf_leaf_21_clk_regs``) in the ungated register
       tree, which cts_gates.tcl does not change. With placement
       parasitics, 9,922 of the 12,652 ``clk`` registers are gated and
       trail the ungated ones by 7.2 ps on average (review-gates-ss).
     - fault
     - Section 16.2 gives the gated branches of both registers as the cause on the block merger and merge node paths, and no gating on the leaf path.
     - specification, section 16.2
   * - SG-10
     - The 154 ps of the worst enable path are not one gate's delay and
       tree. The capturing gate ``_104802_`` is clocked at 324.6 ps. The
       launching register
       ``u_sort_path.u_tree.node[2].u_node.u_queue.data[62]$_DFFE_PP_``
       sits behind another copy, ``_104802__copy_3``, whose clock pin is at
       392.4 ps behind ``delaybuf_1_clk``. That copy's delay and tree take
       86.3 ps, and 67.8 ps lie between the clock pins of two copies of the
       same gate.
     - fault
     - Section 16.2 splits the 154 ps into the gate and tree (86 ps) and the two copies (68 ps).
     - specification, section 16.2
   * - SG-11
     - flow/scripts/cts_gates.tcl is not part of the grade's flow.
       flow/config_1ghz.mk sets no ``PRE_CTS_TCL``, so flow/config.mk's
       cts_pre.tcl stays the hook, and the Makefile's ``CTS_INPUTS`` do not
       list the script. No flow file names it. The grade's run in
       build/flow_1ghz, which had reached global placement when this was
       read, would build the stock tree.
     - fault
     - flow/config_1ghz.mk makes cts_gates.tcl the tree hook, and the Makefile lists it among the tree stage inputs.
     - trials a2 and a3, and the run of record route-1ghz-703670d
   * - SG-12
     - Gates that drive their registers directly miss the clock slew limit.
       In run review-gates-tt every gate copy drives its registers with the
       buffers and dummy loads under it removed and is sized as
       cts_gates.tcl sizes it (352 ``ICGx5``, 143 ``ICGx3``, 2 ``ICGx2``).
       Eight of 491 ``clk`` gates then give a clock pin slew over 60 ps at
       TT, the worst 76.2 ps under ``_104858__copy_8`` (``ICGx5``, 31
       registers over 30.0 by 51.3 um). At SS the gates lead their
       registers by 30.4 to 60.7 ps with a median of 37.8 ps, not about
       35 ps (review-gates-ss). The registers of a copy do not always lie
       together, since the 17 of ``_104727__copy_2`` span 20.4 by 96.7 um.
     - fault
     - Confirmed by trial a2, which built that tree: 315 clock pins over 60 ps at TT at global route, the worst 93.8 ps. A gate of more than 16 registers now drives them through one BUFx24 (trial a3, 50 pins over 60 ps at global route, the worst 69.4 ps, by a method that gave 54.4 ps on route-29e5cc9 against sign-off's routed 40.1 ps); routed, 64.2 ps on 20 pins under one BUFx24 of 29 registers over 60.6 um. Attempt a4e halves groups of more than 24 registers over more than 40 um; routed, 68.1 ps on 13 pins under one BUFx24 of 32 registers over 37.5 um. Attempt a5 halves every group of more than 24 registers; routed, 52.2 ps, no pin over 60 ps, closed.
     - a2, a3; sign-off of route-1ghz-703670d, clean-1ghz-efe092b and clean-1ghz-c7f52e9 for the routed figures
   * - SG-13
     - The swap figure of section 16.3 was timed against hold at FF and the
       SLVT limit. Run review-ff gives a worst hold slack of 1.8 ps, as
       sign-off did. With the 3,206 swaps of budget-slvt it stays 1.8 ps
       (review-ff-slvt). The largest loss is 7.2 ps, at
       ``u_block_path.u_write.axi_wvalid$_SDFF_PP0_/D`` (22.9 to 15.7 ps),
       and no changed endpoint falls under 9.0 ps. Of the 3,206 cells, 168
       have less than 20 ps of hold slack at their output at FF and would
       keep LVT. The other 3,038 give -20.4 ps and 120 failing endpoints
       (review-ss-guarded) against -20.5 ps and 116 (review-ss-slvt, which
       repeats budget-slvt). SLVT cells then make up 3,722 of 69,444 cells
       (5.4%). Hold at TT was not timed.
     - holds
     - none
     - review-ff, review-ff-slvt, review-ss-guarded and review-ss-slvt
       (ff_base, ff_slvt, ss_1000_guarded and ss_1000_slvt)
   * - SG-14
     - SRAM inputs, which are clocked early for hold. In run
       review-ss-1000 ``u_rdstage_hi.u_macro/ce_in`` has -54.2 ps, with
       the SRAM clocked at 317.2 ps and the launching register at 454.0 ps.
       The swaps that keep 20 ps of hold take the SRAM inputs to +35.4 ps
       (review-ss-guarded). The least SRAM input hold slack at FF, 14.2 ps
       at ``u_freelist.u_macro/addr_in[4]``, does not change with the
       swaps. Section 16.3 does not name these paths, but its threshold
       swaps cover them.
     - holds
     - none
     - review-ss-1000, review-ss-guarded, review-ff and review-ff-slvt

Some points were not checked. Hold at FF and the port register window
were not timed with the gates driving their registers directly, since the
copy keeps the tree above the gates, and no tree was built with
``-clk_nets``. Hold at TT after the swaps was not timed.

7 Metal-only ECO build
======================

The plan's section on the metal-only ECO revision (specification, section
17) was reviewed once by reading, against the requirements, the rest of
the plan and the block as built at release 1.1, across ordinary operation,
mode changes and budgets. Two faults were shown, and the plan was fixed
for both. This table gives them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - The start database was to be the base rebuilt from the committed
       files, and the masks compared between that rebuild and the
       metal-only build. The wafers are made from release 1.0's GDS,
       which no record tied to the rebuild: the run of record was
       assembled across commits (route at 29e5cc9, hold at abe327e), and
       one rerun from identical inputs gave a placement database that
       differed in bytes. If the rebuild differs in one place or wire, the
       new masks are drawn against a layout that was never made, and
       sign-off's frozen check, which compares with its own start, cannot
       see it.
     - high
     - A layer-by-layer record of release 1.0's base GDS is committed with
       its generator (runs/mask_record_final_abe327e.txt,
       scripts/mask_record.py). The metal-only stage starts only from a
       base that matches it on every layer, and the changed masks are
       listed against it.
     - runs/mask_record_final_abe327e.txt and its self-test (run mask-49885f4); the start check of every metal run; the base rebuild, run rebuild-49885f4, which matched the record on all 42 layers; the rebuild of run rel-0fd1575, which did not (specification, section 17.1), after which both ECO builds start from the kept tape-out database, which make base-tapeout compares with the record, with its self-test (commit 795e381); the tie removal order of the placement hook, fixed since commit 463b92b, and the release run rel-463b92b, which gave final-abe327e's databases byte for byte through the final stage, with the tape-out database's DEF and SDC, and whose make base-record matched the record on all 42 layers
   * - ME-2
     - The fallback made the all-layer build the delivered ECO revision if
       the spares could not meet the limits. The rate goal is one of those
       limits and is missed by the RTL that both builds share (3013.4
       against 3000), so the fallback always fired.
     - high
     - The fallback is judged on every limit but the rate goal, which
       stands as a pending row of ``rapla_asm_eco_metal`` with the ECO
       revision's figure and cause.
     - pending row ``rapla_asm_eco_metal:goals``; sign-off of run metal-82818b7

The spare plan (specification, section 17.2) was then checked by reading, by a reviewer
who had no part in it, against the RTL, the patch, the base database as a
text netlist, the first trial build (run metal-a1) and read-only timing of
that build with the flow's extraction. This table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - M1 changes. In run metal-a1, which routed the 18 changed nets again
       from scratch on M2 and M3, 31 vias from M1 to M2 were added and 24
       removed. Each via's M1 pad is 18 by 22 nm on pin bars 18 nm wide,
       and 13 new and 9 removed pads reach past their pins, so the merged
       M1 of the base and the trial differ in 22 polygons (0.0042 um2).
     - high
     - Two routes were tried. Every new via held inside its pin, with the
       old pads that reached past their pins kept as M1 patches, left 13
       router violations (run metal-a4). The patches alone take the M1
       change to 13 polygons of 0.0024 um2 (run metal-a5, the stage's
       route). The miss stays on the pending list, and the specification,
       section 17.4, gives the base changes that would avoid it. The mask
       record now judges a mask by the merged polygons of its layer.
     - runs metal-a4, metal-a5 and metal-82818b7; the stage's mask list; sign-off's frozen layer M1, pending
   * - SP-2
     - Routing a changed net again from scratch removes its old wires above
       M3. In run metal-a1 ``_051654_`` lost an M4 segment,
       ``spare_86_low`` M4 and M5 segments and ``spare_86_sdfh_scan`` an M4
       segment, so V3, M4, V4 and M5 changed (9, 18, 2 and 3 shapes).
     - high
     - Keeping the old wires, cut beside the pins that left them, was
       tried in three forms and left 6 to 11 new checker markers (run
       metal-a3), so the changed nets are still routed again. V3 to M5 are
       listed among the changed masks, and sign-off holds V5 and above.
     - runs metal-a3 and metal-82818b7; sign-off's frozen layers
   * - SP-3
     - The goal that holds added, removed, resized and moved cells to 0
       fails on the rename of ``spare_86_sdfh`` to ``held_first_insert``:
       sign-off counts it as one cell added and one removed, whatever the
       exceptions say (the all-layer ECO's sign-off counted 31 and 6).
     - medium
     - The spare flop keeps its instance name. The stage's proof reads the
       edited netlist with the flop under the register's name, and the
       integration notes give the name.
     - sign-off of run metal-82818b7, goal ``eco_base_cells_changed``
   * - SP-4
     - Timing only the three changed registers' paths misses other
       endpoints of the 18 changed nets (``held_op``'s D pin, the
       ``u_output.tail[0]`` D pin, three cones of the held-valid logic and
       the scan inputs of ``count[1]``, ``data[43]`` and
       ``spare_89_sdfh``). In the reviewer's timing of run metal-a1 all
       of them pass.
     - low
     - Sign-off times every endpoint at SS, TT and FF in both modes; the
       committed path excerpts add the worst path through the new emit
       condition.
     - sign-off of run metal-82818b7; runs/metal_82818b7_paths.txt
   * - SP-5
     - The draft section had a wrong count (141 spares left in the cluster
       for 142), a garbled sentence on the spread groups, a reference to a
       section that did not exist, the section number of the history, and
       claimed M2 and M3 only.
     - low
     - Section 17 corrected.
     - none
   * - SP-6
     - After the mask check failed, the final database and GDS stayed in
       the folder that the sign-off configuration reads, and the change
       file's header referred the reader to the specification.
     - low
     - A failed mask check moves the final files aside; the header was
       reworded.
     - the stage's make file

The reviewer also checked, and found sound: every base net of the plan and
its polarity, traced in the netlist; the two identities for every register
value, also by 20,000 random trials of the edited netlist with the
libraries' functions (no mismatch); the register's master, place,
orientation, clock leaf (``clknet_leaf_93_clk_regs``, ungated) and chain
position (281 of chain 9), its lack of a reset, matching the RTL, and that
``held_valid`` masks its unknown value after reset; the spares taken, their
distances and the spares left. In that review's timing with the flow's
extraction, setup at ``count[1]`` went from +522.5 to +475.1 ps at SS, the
new register's D pin had +532.1 ps, and its hold at FF was +28.8 ps from
``u_input.data[0]`` and +39.7 ps on its own loop. The reviewer did not run
sign-off, gate-level simulation, the scan shift or the four-state check,
and did not time the ``ring_clk`` paths.
