===========================
Rapla-ASM integration notes
===========================

1 Block
=======

Rapla-ASM is one flat hardened block on ASAP7, placed sixteen times on the
chip, one engine for each DDR5-7200 subchannel. The outline is a 4:1
rectangle with the short edges north and south, about 100 um by 400 um at
the first floorplan (the specification, section 6.1), and 107.46 um by
432.00 um at 12 ways. The north edge faces
the host fabric and the register ring, the south edge abuts the memory
controller, and the long east and west edges abut the neighbouring engines.

The ports, records, registers and reset behaviour are specified in the
interface specification. These notes give what chip integration must provide
and observe.

2 Clocks
========

Both clocks enter on the north edge. This table gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 1111 ps
     - Core clock, pin at the centre of the north edge. The block's tree
       starts at the pin (the specification, section 7.2).
   * - ``ring_clk``
     - 5000 ps
     - Ring clock of the management controller, with no fixed phase to
       ``clk``.

Both clocks run at 10 ns in scan shift. The port budgets of the
specification, section 11.2, count from the mean clock arrival at the
block's registers. The chip clock tree must balance that arrival against the
registers that face the block on each edge.

3 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside the block. Their minimum lengths are given in the interface
specification, section 7.1. Four rules apply.

1. A core reset applied while AXI4 transactions are outstanding must be
   applied together with the memory controller's reset of this port. The
   block drops its valid and ready outputs in the middle of a handshake and
   forgets the transactions it had issued.
2. ``ring_rst_n`` resets the ring controller and all stations of the ring
   together. A station reset alone cuts any frame passing through it.
3. After every ring reset the controller writes the base registers and
   commits them. The ring reset makes the station forget every commit, and
   a core reset before the next commit would give the core zero bases.
4. The ring has no ready signal. ``ring_rst_n`` should be released
   synchronously to ``ring_clk``, or the first frame should start at the
   fourth ``ring_clk`` edge after the release.

In mission mode ``test_mode`` and ``scan_en`` are tied to 0.

4 Pins and abutment
===================

Pins lie on the north and south edges only, on M5 and M7. The pin table and
the track use are given in the specification, section 6.4. On the south
edge the read channel pins take the west half and the write channel pins the
east half, to match the memory controller's port. The east and west edges
carry no pins, and neighbouring engines abut them directly.

The AXI4 port carries no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user
signals. The memory controller ties them to the values it uses for normal
data accesses.

The memory controller must accept read data interleaving, reordering by ID
and the barrier of the interface specification, section 4. It must complete
a write before it returns the write response. The block raises
``axi_wvalid`` without waiting for ``axi_awready``, so the controller may
accept the address and the data in either order. The block keeps up to 64 reads
and up to 128 writes outstanding.

Each response frame leaves the station with hop count 63, so at most 63
stations may lie between this station and the controller, downstream on the
ring.

5 Power
=======

The block's VDD and VSS pins are M9 straps over the full height of the
block. M8 and M9 carry power only, and the chip grid connects to the block
on M9. Signal routing inside the block uses M1 to M7.

The static IR drop limit of 3% per rail applies inside the block, measured
from its M9 pins. The drop of the chip grid down to those pins adds to it
and must be budgeted at chip level. The macros of one engine draw 29 mW at
full rate. The cell power of the block comes from the workload run and has
not been measured yet.

6 Test
======

The block is full scan with 17 chains. This table gives the test ports and
their use.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``test_mode``
     - 1 throughout scan test. Both resets are then taken straight from
       their pins, bypassing the synchronizers.
   * - ``scan_en``
     - 1 for shift, 0 for capture. Also enables the clock gates in shift.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chains of the ``clk`` domain.
   * - ``scan_in[16]``, ``scan_out[16]``
     - Chain of the ``ring_clk`` domain.

Shift runs with both clocks at 10 ns. Capture runs at the same period with
``scan_en`` low. The chain lengths come from scan insertion and have not been
measured yet.

7 Revisions
===========

Two revisions of the block are delivered. The ECO revision drops the record
of an edge that a batch first inserts and last deletes (the specification,
section 12). It saves a block read, and it may be used only once the host
layer is known never to insert an edge that already exists. Otherwise the
base revision is used. Both revisions have the same ports, outline, pins and
timing limits.

8 Hand-off views
================

The Makefile builds the hand-off views of each revision from its signed-off
database. This table lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - Layout of the block.
   * - LEF
     - Abstract with the outline, pins and routing blockages.
   * - Liberty
     - Timing model of the block at the sign-off corners.
   * - Netlist
     - Verilog netlist of the block with its scan chains.
   * - SPEF
     - Extracted parasitics of the block.
   * - SDC
     - Block constraints of the ``func`` and ``shift`` modes.

The views have not been built yet. The block has not been signed off.
