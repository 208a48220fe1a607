===================
Rapla-ASM documents
===================

Rapla-ASM is the batched adjacency-update sort-merge engine of the
graph-database offload accelerator. It applies batches of edge inserts and
deletes to adjacency lists in DDR5, one engine per DDR5-7200 subchannel, on
ASAP7 at 900 MHz with 13 SRAM macros and a merge tree of 8 ways.

The block is described by four documents, listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Document
     - Content
   * - Rapla-ASM specification
     - Design, batch semantics, block path, schedule and throughput, size,
       floorplan, clocks, resets, test, memories, timing budgets, ECO
       revision, verification, changes to the plan and known weaknesses.
   * - Rapla-ASM interface specification
     - Ports, records, streams, AXI4 usage, register ring and registers, the
       outcome of requests that meet, and the resets.
   * - Rapla-ASM integration notes
     - Clocks, resets, pins and abutment, power, test and the hand-off
       views.
   * - Rapla-ASM design review
     - The findings of the reviews of the plan, the later changes to it,
       their fixes and the runs that cover them.
