==============
Rapla-ASM runs
==============

1 Run table
===========

Each flow run that decided something is listed here with the stage it
reached. Slack is at the slow corner in ``func`` (ideal clocks before the
tree), hold at the slow corner before the tree; area is the design area
that the flow reports, macros included. A dash marks a figure the run did
not reach.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 10 10 10 8 8 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial16
     - 4398145 at 16 ways
     - detailed placement
     - -69.2
     - \-
     - \-
     - \-
     - \-
     - 24,581 (50%)
   * - place-w12
     - 4398145
     - detailed placement
     - -2.8
     - -0.003
     - -14.6
     - \-
     - \-
     - 23,444 (51%)
   * - cts-w12
     - 4398145
     - clock tree, repair
     - -270.8
     - -69.0
     - -146.8
     - \-
     - \-
     - \-
   * - route-w12
     - 4398145
     - global route, failed
     - \-
     - \-
     - \-
     - 81
     - \-
     - \-
   * - place-e89693a
     - 6b2d0d0
     - detailed placement
     - -100.2
     - -20.9
     - -14.6
     - \-
     - \-
     - 23,158 (51%)
   * - place-369650c
     - 369650c
     - detailed placement
     - +40.9
     - 0.0
     - -14.5
     - \-
     - \-
     - 23,307 (50%)
   * - cts2
     - 6b2d0d0
     - global route
     - +3.5
     - 0.0
     - +5.8
     - 0
     - \-
     - \-
   * - route-8122012
     - 369650c
     - detailed route and ECO
     - -38.9 routed, before the ECO
     - -1.0
     - -8.2 at FF, before the ECO
     - 0
     - 2
     - 24,972 (54%)
   * - route-718cae4
     - 369650c
     - final and sign-off
     - +11.3 at sign-off, after the ECO
     - 0.0
     - -2.9 at FF, at sign-off
     - 0
     - 2 by the router; 13,286 M2 minimum area at sign-off
     - 25,193 (55%)
   * - route-f0ecbbc
     - 369650c
     - final and sign-off
     - +11.3 at sign-off, after the ECO
     - 0.0
     - -2.9 at FF, at sign-off
     - 0
     - 2
     - 25,193 (55%)
   * - trial-area8
     - 530ecf2 at 8 ways
     - synthesis (placement failed, see 2.11)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,261 with macros
   * - route-29e5cc9
     - 530ecf2
     - final and sign-off
     - +13.2 at sign-off, after the ECO
     - 0.0
     - -12.9 at FF, at sign-off
     - 0
     - 0
     - 23,207 (54%)
   * - fp2
     - 530ecf2
     - global route
     - -13.2 placed; +21.3 at global route
     - -0.45 placed
     - +10.0 at global route
     - 0
     - \-
     - 22,543 (52%)

The run ``cts2`` used the flow of commit 97e6ef9 (the clock tree and pin
changes of section 2.5) on the netlist that its folder held from
place-e89693a, synthesized from the RTL of commit 6b2d0d0 (72,490 cells):
synthesis was not run again there. Sign-off's rtl check on its globally
routed database found 5,628 registers whose next state differs from the
RTL of commit 369650c, and the canonical RTL of its synthesis log differs
from that of the placed netlist. Its slack and hold are at global route.

The run ``route-8122012`` is ``make route NUM_CORES=8`` in a checkout of
commit 8122012 (RTL 369650c), from an empty build folder, followed by
``make eco NUM_CORES=8`` with the ECO script of section 2.7. Its slack and
hold in the table are at the slow and fast corners on the routed database
extracted with OpenRCX, before the ECO; the DRC count is that of the
router.

The runs ``route-718cae4`` and ``route-f0ecbbc`` share one ``make route
NUM_CORES=8`` with the flow of commit 47202b1 (section 2.10); each then ran
``make final NUM_CORES=8``, with the ECO and final stages of the commit
that names it. Their slack and hold are sign-off's.

The runs ``place-w12``, ``cts-w12`` and ``route-w12`` used the flow scripts
as they stood before commit e89693a, which committed them with later
changes (the scan-enable tree, the spare cell supplies and the M8 via
stacks); their figures are therefore not reproducible from a commit. The run
``place-e89693a`` used the flow scripts of commit e89693a on the RTL of
commit 6b2d0d0. ``place-369650c`` ran in a clean worktree of commit 369650c
(``make place NUM_CORES=6``).

2 Records
=========

2.1 Trial synthesis at 16 ways (trial16)
----------------------------------------

The first synthesis of the full RTL at ``MERGE_WAYS`` 16 gave 83,737 cells
and 22,900 um2 with the macros, against a plan of about 37,000 synthesized
cells. The sort path took 58,723 cells, of which the merge tree about
49,000; the leaf queues, node queues and lane registers alone are about
6,500 flip-flops. Placed, the worst setup slack was -69.2 ps. Eight ways
would come nearest 50,000 placed cells but needs three passes, 3,072
cycles per batch in the sort path's unit bench, which misses the rate
limit of 2,000 cycles per 1,000 updates. ``MERGE_WAYS`` was set to 12, the
smallest value with two passes.

2.2 Placement at 12 ways (place-w12, place-e89693a)
---------------------------------------------------

At 12 ways synthesis gave 73,169 cells and 21,631 um2 (place-w12), and
72,490 cells with 14,804 flip-flops and 173 clock gates (place-e89693a).
The core is 107.03 x 428.22 um, the die 107.03 x 430.38 um, with 50.0% of
the core filled by cells and macros at the floorplan. place-w12 closed to
-2.8 ps. place-e89693a missed by 100.2 ps on the block merger's one-cycle
decision::

    Startpoint: u_block_path.u_merge.updates[28]$_DFFE_PP_
    Endpoint: u_block_path.u_merge.look_0[2]$_SDFF_PP0_
        11   23.7  168.1  116.6  116.6 ^ u_block_path.u_merge.updates[28]$_DFFE_PP_/QN
         1    5.9   67.0   82.5  674.1 v _067395_/Y (OR5x1_ASAP7_75t_L)
        19   32.6   54.1   35.0  998.1 v place6573/Y (BUFx6f_ASAP7_75t_L)
                                  1152.0 v u_block_path.u_merge.look_0[2]$_SDFF_PP0_/D
                            -100.2   slack (VIOLATED)

The layout picture of place-369650c (runs/place_369650c.png) shows, as in
place-e89693a, the merge band, 105.5 to
211.3 um from the south edge, nearly empty: the placer keeps the merge tree
among the run buffer rows whose banks it reads, and nothing holds it in the
band that the plan gives it. The band's height follows from placing the
other bands from the core edges.

The path is the compare of the current update, a wide reduction into the
entry-switch decision and its fanout of more than 19 loads. The same logic
met timing in place-w12, so it had no margin against placement. The cause
was in the RTL. Commit 369650c takes the membership test from the
registered last entry with one compare, keeps the 495-bit update register
off the late decision and chooses the output-queue enqueue late from
prepared values; the port traces of all twelve runs are unchanged
(runs/traces.rst). place-369650c then met timing with 40.9 ps to spare:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - place-e89693a
     - -100.2
     - -20.9
     - ``u_merge.updates[28]`` to ``u_merge.look_0[2]``
   * - place-369650c
     - +40.9
     - 0.0
     - ``u_merge.updates[25]`` to ``u_merge.w_slots[242]``

At 369650c synthesis gives 74,082 cells (21,725 um2 with the macros), and
placement 73,199 cells besides 5,079 taps and end caps, one of them SLVT.
The die is 107.46 x 432.00 um.

2.3 Clock tree trial (cts-w12)
------------------------------

The stock tree builder with the flow's post-tree repair gave a setup skew
of 331 ps between a register at 660 ps latency and a clock gate at
350 ps, so setup fell to -270.8 ps at clock-gate enables. Hold repair
inserted 7,736 buffers and stopped at -146.8 ps on a scan input
(``u_block_path.u_summary.desc_fill[0]/SI``), with RSZ-0064 (unable to
repair all hold checks). The tree does not yet follow the plan: no trunk to
the middle of the strip, gated branches not balanced with free ones, and
the SRAM clock pins on the tree from the start.

2.4 Global route trial (route-w12)
----------------------------------

Global routing of the cts-w12 database stopped with GRT-0116 and 81
overflows (17 on M2, 30 on M4, 34 on M6), all in the south-west corner
(x 17 to 45 um, y 0 to 27 um), where the read-channel pins, the AXI port
registers and the pins of the read staging macros meet. The 10.8 um strip
of rows for the port registers under the staging macros is too narrow for
the 267 read-channel inputs. Detailed routing was not started.

2.5 Clock tree and global route to the plan (cts2)
--------------------------------------------------

The worst hold paths of the tree before repair were read first. Scan shift
neighbours on far branches of the tree dominate (5,370 endpoints at FF),
for example ``u_sort_path.u_former.out_entry[361]`` into
``u_sort_path.u_tree.leaf[20].u_leaf.request_hot[5]/SI`` at -62.5 ps, with
launch at 246.9 ps, capture at 340.8 ps and 7.5 ps of reconvergence credit.
Functional misses were at port registers (700 at FF) and elsewhere (1,238).
A larger hold margin was therefore not the remedy. The fixes put into this
run: the SRAM clock pins are disconnected before the tree and each SRAM is
joined afterwards through a buffer at a tap about 80 ps ahead of the
register mean at FF; clock wires are estimated on M5; gated branches are
balanced by the tree builder; the SDC is read again before repair at both
corners, with the hold delay cells allowed for hold repair only and a hold
margin of 6 ps. The read-channel pins, which the pin placer had bunched at
x 15 to 40 um under the macro corner, now lie in the read staging channel
(x 29.25 to 52.44 um). This table gives the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-w12, route-w12
     - cts2
   * - Setup after the tree, before and after repair (ps)
     - -270.8 (report), +8.0
     - -84.6, +0.2
   * - Hold after the tree, before and after repair (ps)
     - -146.8 after repair (RSZ-0064)
     - -78.2, +5.7
   * - Hold buffers at the tree
     - 7,736
     - 3,355, and 713 more at global route
   * - Mean register arrival, SS and FF (ps)
     - 660 at the worst register
     - 450.0 and 293.0
   * - Register skew, SS and FF (ps)
     - 331 against a clock gate
     - 95.5 and 63.9
   * - Port registers against the mean, SS (ps)
     - \-
     - -25.8 to +40.1
   * - Port registers against the mean, FF (ps)
     - \-
     - -16.8 to +22.7
   * - Global route overflow
     - 81
     - 0
   * - Setup and hold at global route (ps)
     - \-
     - +3.5 and +5.8

The port registers lie within the 55 ps that sign-off allows but not within
the plan's 30 ps on the late side (``axi_*``, +40.1 ps at SS). The trunk is
the tree builder's own long-wire buffering (two BUFx12f repeaters down the
middle of the strip), not a hand-placed trunk. The hold cells (7,114
HB4xp67 in the database) are barred by the platform for other uses, and
their pin access in detailed routing is untested. Ordering the scan chains
by clock tree leaf would cut the shift hold repair further. One slew miss
remains at global route, ``spare_87_sdfh/QN`` at 332 ps against 320 ps.

2.6 Register names and the rtl check (rtl-894f102, rtl-8122012)
-----------------------------------------------------------------

Sign-off's rtl check on the globally placed database of the flow of commit
894f102 (RTL 369650c) failed: 3,860 of 14,887 registers had a next state
that differed from the RTL, and 632 macro inputs differed; equiv passed
between the synthesized and the placed netlist. The registers are paired by
name. Synthesis had merged the words of register arrays into wide words
before mapping them to flip-flops (Yosys's memory_share and opt_mem_widen in
the coarse step), so the parker's ``slot[0:14]`` of 33 bits came out as
``slot[0]`` of 264 bits and ``slot[1]`` of 231 bits, and the register
arrays of the read engine, free list, pass control, bank ports, stage
control and summary likewise. Their bits were paired with the wrong RTL
words, and the differences spread to what they feed.

Commit 8122012 maps the arrays one register per word (``proc`` and
``memory -nowiden``) before the first synthesis step. The flow of that
commit gives 73,478 cells (21,655 um2 with the macros) and 14,800
flip-flops, against 74,082 cells before. The rtl check on its globally
placed database (``signoff run --only rtl`` with the database path changed
in a copy of the configuration)::

    PASS  rtl          7 of 7 items passed, 580 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 2 of 47031 compare points rest on
            20000 random cycles (u_sort_path.u_pass_ctrl.write_a_owner[0],
            u_sort_path.u_pass_ctrl.writer_pass)

2.7 Clock tree, routing and ECO (route-8122012)
-----------------------------------------------

The flow of commit 8122012 ran from synthesis to detailed routing with 8
threads. This table gives the figures of each stage; arrivals are the
project's arrival report (``flow/scripts/cts_arrivals.tcl``), relative to
the mean arrival at the registers of ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree, after repair
     - Global route, after repair
     - Routed and extracted
   * - Worst setup slack, SS (ps)
     - -1.1 (before repair -75.7)
     - +0.08 (before repair -21.1)
     - -38.9, TNS -1.0 ns
   * - Worst hold slack (ps)
     - +5.6 (before repair -103.4)
     - +5.8
     - -8.2 at FF, 363 endpoints under the 6 ps margin
   * - Hold buffers inserted
     - 7,388
     - 730
     - \-
   * - Mean register arrival, SS and FF (ps)
     - 469.7 and 305.0
     - \-
     - 441.4 and 289.4
   * - Register spread, SS (ps)
     - -49.4 to +69.3
     - \-
     - -53.9 to +69.2
   * - Port registers against the mean, SS (ps)
     - -36.9 to +42.7
     - \-
     - -37.3 to +44.7
   * - Port registers against the mean, FF (ps)
     - -27.9 to +23.9
     - \-
     - -28.6 to +25.2
   * - Slew misses (320 ps limit)
     - \-
     - 12, worst 321.9 ps
     - 38 on one net, worst 369.1 ps
   * - Overflow, wire length
     - \-
     - 0, 753,228 um
     - 611,624 um

The north port registers (``upd_*``, ``sts_*``) lie +9.0 to +21.8 ps from
the mean at SS once routed, the south ones (``axi_*``) -37.3 to +44.7 ps:
within the 55 ps that sign-off allows and outside the plan's 30 ps at the
south end. 8,118 hold buffers stand in the database at global route; 6,288
of them drive only scan inputs, 1,230 only functional pins and 600 both
(a count over the database's ``hold*`` instances and the pins behind them).

Detailed routing took 64 iterations, 2 h 37 min and 32.4 GB: 28,761
violations after the first, 4,226, 2,998, 93, 14, 9, 9, then 2 from the 8th on, both
M4 spacing at SRAM pins::

    violation type: Metal Spacing
        srcs: inst:u_rdstage_lo.u_macro net:rdhi_rdata\[0\]
        bbox = (33.2140, 58.7040) - (33.2500, 58.7520) on Layer M4
    violation type: Metal Spacing
        srcs: net:u_block_path.u_merge.wr_rdata\[256\] inst:u_wrstage_lo.u_macro
        bbox = (74.0480, 58.7040) - (74.0840, 58.7520) on Layer M4

Extracted, the routed block missed setup by 38.9 ps at the block merger's
``w_slots`` registers, the same one-cycle decision as in section 2.2. The
kit has no antenna diode with the class that repair_antennas needs
(GRT-0246), and check_antennas found no violation at global route.

The ECO stage (``make eco``, ``flow/scripts/eco.tcl``) reads the router's
database, extracts it, reads the SDC again and repairs slew, setup and
hold at both corners, legalizes the new and resized cells with all others
locked, removes the wires of the nets whose pins changed or moved and of
the two nets in the router's violations, and routes them again. A first
attempt stopped at the net names of the router's report, whose escaped
brackets the database keeps; a trial of the script on the globally routed
database without the lock had moved 7,031 instances for 582 new buffers.
In route-8122012 the second attempt resized 25 cells, added 1 slew buffer
and 342 hold buffers (setup +0.14 ps and hold met by the repair's own
estimate), moved 366 instances and removed the wires of 420 nets. Its
detailed route then did track assignment for all nets again and reported
1,130,919 violations at 30% of the first iteration, with 35 GB in use; it
was stopped there. The cause is not found: the shape counts that the router
read equal those of the first detailed route, as if no net were routed.
The final stage therefore ran on the router's database without the ECO
(``do-finish do-gds`` of the flow called directly, since the make target
then depended on the ECO), and the whole sign-off run judges that
database. The repair and the reroute of the two violating nets remain to
be done.

The final database has 83,736 cells besides fillers, taps and end caps,
614 of them SLVT (0.7%), and the project's floorplan check passes on it:
no signal wire on M8 or M9 among 84,201 routed nets, 17 scan chains of 904
or 905 flip-flops and one of 444. The layout picture is
runs/route_8122012.png.

2.8 Whole sign-off run (route-8122012)
--------------------------------------

``signoff run signoff/rapla_asm.toml --record -j 8`` (signoff 1.6d) on the
final database, netlist and GDS of route-8122012, both modes ``func`` and
``shift``, about 43 minutes. runs/signoff.csv is its record. The verdict::

    SIGNOFF FAIL rapla_asm (not signed off): 22 passed; failed: drc, clocks;
    open: routing, slack, electrical, goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

A first start of the same run was stopped after four minutes: the pending
list still held rows for checks that now pass (structure, crossings,
equiv, placement, grid, antenna), which sign-off fails. The list was cut to
the known misses before the run above; drc and clocks failed there outside
it and have rows now. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as read
   * - slack
     - setup -38.9 ps at SS (99 endpoints, -0.97 ns in all); hold -8.2 ps
       at FF, -4.0 ps at TT; shift hold -73.5 ps at SS
     - routing cost 39 ps on the block merger's decision into ``w_slots``;
       scan-input hold after extraction; in shift, ``rst_n`` into
       ``u_core_reset.sync_stage1`` with its budget from 0 ns against a
       clock 290 to 440 ps late, where the flow repairs func only
   * - electrical
     - 38 pins over 320 ps slew, worst 369.1 ps; 13 ``scan_out`` ports
       without a buffer
     - one net's loads after routing; the flow buffers ports before global
       placement and the chains are stitched to the ports after it
   * - routing
     - 2 M4 spacing violations
     - router, at the pins of ``u_rdstage_lo`` and ``u_wrstage_lo``
   * - drc
     - 181 M6.W.2 and 48 V7.M7.EN.1 in 97 of 484 windows
     - not traced yet; x 43.5 to 54.3 um
   * - clocks
     - clock pin slew 150.6 ps at TT against 60, 9 pins
     - worst at ``u_ring_station.ring_out_valid``, whose leaf buffer
       stands 118 um south of its registers at the north edge
   * - goals
     - 2013.4 cycles per 1,000 updates against 2000
     - chain read round trip (specification, section 4.5)

Passed in the same run: lock, design, bench (16 items), coverage (99.1%
of lines, 99.0% of branches), mutants (one survivor, listed in the
specification), gatesim (24 items on the synthesized and the final
netlist), size, equiv, rtl, structure, crossings, placement, macros, grid,
lvs (metal traced to the cells' pins, no device extracted: the kit has no
LVS deck), parasitics, corners, power (83.1 mW at TT, 62.4 mW of it the
macros' stated power), ir (1.08% on VSS, 1.01% on VDD, against 3%), sdc,
constrained and exceptions. Clock figures: mean register arrival 441.4 ps
at SS and 289.4 ps at FF, port registers within 49.3 ps of the mean at SS
(55.5 allowed), register skew 123.1 ps. The worst setup and hold paths are
in runs/route_8122012_paths.txt.

The project's own checks on the same database: the floorplan check passes
(SLVT 614 of 83,736 cells, 0.7%); the scan shift passes on the final
netlist (17 chains, 14,919 flip-flops, 234.6 s) and its self-test catches
its three faults.

2.9 Causes of the sign-off misses, and ECO trials (eco-t1, eco-swap)
--------------------------------------------------------------------

These were read on the databases of route-8122012 before the next run.

DRC. The power grid's wires were listed around the first marker of each
rule (an odb query of the final database). At every crossing of an M5
strap (0.12 um wide) with an M8 strap (1.6 um) the M5 to M8 connection
stacks a V5 array of 20 rows, an M6 landing of 0.054 x 1.536 um, a V6
array of 20 rows, and a V7 array of 21 rows whose own M7 shape has no
enclosure::

    VSS M6  48.873 348.252 48.927 349.788
    VSS VIA via6_7_120_1600_20_1_78_78 rows 20 ... encl bot 11 0 top 0 11
    VSS VIA via7_8_120_1600_21_1_78_78 rows 21 ... encl bot 0 0 top 11 4

The M6 landing is 1.536 um tall, where M6.W.2 allows 640 nm, and the 21st
V7 row stands outside the M7 landing of the 20-row V6 array, which breaks
V7.M7.EN.1. ``-max_rows 6`` on that connection gives equal arrays of 6
rows and a landing of 0.054 x 0.444 um, with the 11 nm M7 enclosure on
both ends (pdngen run alone on the floorplan database of route-8122012).
The stacks then carry 6 cuts a level instead of 20.

Clock slew. The clock buffers whose loads lie more than 40 um away were
listed on the tree's database. ``clkbuf_leaf_13_ring_clk_regs`` at
(80.6, 310.5) um drives three ring clock registers at y 192.9, 311.0 and
428.4 um, so moving it does not help: the sinks are grouped and each group
gets its own buffer (cts_post.tcl). Five other leaves had sinks 62 to 76 um
away. The other eight slew misses were not read one by one.

Electrical. The slew miss is ``net7480``, 85 AOI21 inputs on one BUFx10
(``place7481``) that the resizer built at placement; at global route it
met the limit, routed it did not. The flow now repairs with 15% slew and
capacitance margins.

Shift hold. The flow's SDC dropped hold from ``rst_n``, which in func is
an asynchronous pin; in shift it is data with a 0 ps minimum budget. Under
``FLOW_SCAN_FREE`` the flow SDC now gives both reset pins that budget.

ECO trial eco-t1: the detailed route of an ECO. ``global_route
-end_incremental`` saves a guide for each of the 84,201 nets, and the
router then routes every net that has one, over the wires it keeps. That is
why the ECO of section 2.7 did track assignment for all nets and counted
1.1 million violations. With the wires of 41 nets removed and the guides
cleared on all others, track assignment handled 191 vertical and 140
horizontal wires, but pin access took 7 min, the first pass 31 min at
30 GB with 1,151 violations after it, and the second pass had reached 30%
after 7 min with 1,142 when it was stopped. Such a route does not fit beside
the flow in this machine's memory, nor in a session.

ECO trial eco-swap: threshold swaps. repair_timing restricted to threshold
swaps (``-sequence vt_swap``) on the extracted final database stopped with
a segmentation fault, and so did a script that swapped masters with the
SPEF loaded. eco.tcl therefore works in rounds, each a session of its own
that applies the swaps listed by the round before and only then reads the
SPEF extracted in round 0 (the swaps leave every wire as it is). On the
router's database of route-8122012:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Swaps listed
     - SLVT cells
   * - 0 (extracted, no swap)
     - -38.9 (231 endpoints under 10 ps)
     - -8.2 (15 endpoints)
     - 673 to SLVT, none to LVT
     - 614 of 83,736
   * - 1
     - +12.9
     - -8.2
     - none
     - 1,287

Round 0 reads the same worst slacks as sign-off did (-38.9 ps and
-8.2 ps). The hold misses are on paths without SLVT cells, so a swap to LVT
cannot slow them; the platform's RVT cells are not in the flow's libraries.

2.10 Second routed run with the threshold ECO (route-718cae4, route-f0ecbbc)
----------------------------------------------------------------------------

``make route NUM_CORES=8`` with the flow of commit 47202b1 (RTL 369650c;
the fixes of section 2.9, and repair margins of 20 ps setup, 10 ps hold and
15% slew and capacitance), from synthesis on, since the flow SDC had
changed; then ``make final NUM_CORES=8`` with the ECO and final stages of
commit 718cae4 (route-718cae4) and again with those of commit f0ecbbc
(route-f0ecbbc). Synthesis gave 73,465 cells (sign-off's figure).

* Scan: 17 chains of 904 or 905 flip-flops and one of 444, as before; the
  13 scan outputs that the last flop drove now have their buffers
  (sign-off's port_buffers item passes).
* Tree: four leaves had sinks beyond 60 um and were regrouped, with three
  buffers added; the ring clock's leaves were not among them in this
  placement. Before repair setup -38.8 ps and hold -108.8 ps; after repair
  +19.9 ps and +9.6 ps. Mean register arrival 468.2 ps at SS and 304.1 ps
  at FF; port registers -21.7 to +47.7 ps from the mean at SS, -21.4 to
  +27.3 ps at FF (the project's arrival report, placement parasitics).
* Global route: no overflow, 764,097 um; repair added 6 slew buffers and
  683 hold buffers; setup +20.04 ps. The final netlist holds 10,278 hold
  cells (9,595 HB4xp67 from the tree's repair, 683 BUFx2), counted by
  instance name.
* Detailed route: 28,765, 4,032, 3,017, 89, 7 violations after the first
  five iterations, then the same 2 M4 spacing violations at the pins of
  ``u_rdstage_lo`` and ``u_wrstage_lo`` as in route-8122012 until the 64th;
  2 h 00 min, 34.0 GB.
* ECO, extracted: setup -24.5 ps at SS and hold -2.9 ps at FF before the
  swaps (14 endpoints under 0 ps: 6 registers, 2 port registers, 6 scan
  inputs); round 0 listed 372 swaps to SLVT, round 1 read +11.3 ps and
  listed none; SLVT 655 of 85,905 cells before, 1,027 (1.2%) after. No hold
  path had an SLVT cell to swap back.

The whole sign-off run on route-718cae4 ended SIGNOFF FAIL (21 passed;
failed lvs; open routing, drc, slack, clocks, electrical, goals). The power
grid's M6.W.2 and V7.M7.EN.1 markers were gone, the shift hold on
``rst_n`` passed, setup passed (+11.3 ps), and one clock pin remained over
the slew limit (64.8 ps at TT, ``u_ring_station.ring_out_valid``). But the
routing check counted 13,286 M2 minimum-area violations and thousands of
corner-spacing ones, with the note::

    note: no wire has a patch: extract_parasitics drops them, so write the
    database and the DEF before it

and the DRC deck found 25,727 V1.M2.EN.2 markers, while lvs found 19 M2
shapes of the database missing from the GDS, where the GDS merge had
warned of 21 M2 paths joined "because of short-edged begin or end
segments". eco.tcl had written its database after extracting. Commit
f0ecbbc writes it before any parasitics, and route-f0ecbbc's merge gave no
such warning.

The whole sign-off run on route-f0ecbbc, ``signoff run
signoff/rapla_asm.toml --record -j 8`` (signoff 1.6d, both modes, about
28 minutes), was made twice. The first ended SIGNOFF FAIL only because
drc passed under its pending row (``nothing fails under the pending row
rapla_asm:drc: remove the row``); with the pending list rewritten to the
misses it had found, the second, whose record runs/signoff.csv is, ended::

    SIGNOFF OPEN rapla_asm (not signed off): 23 passed; open: routing,
    slack, clocks, electrical, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - route-8122012
     - route-f0ecbbc
   * - setup, SS
     - -38.9 ps, 99 endpoints
     - +11.3 ps
   * - hold, FF (func and shift)
     - -8.2 ps, 15 endpoints; shift -73.5 ps on ``rst_n``
     - -2.9 ps, 10 endpoints; ``rst_n`` met
   * - slew over 320 ps
     - 38 pins at FF, worst 369.1 ps
     - 3 pins at SS (worst 382.3 ps, a scan link), 23 at FF (329.8 ps, net6926)
   * - port buffers
     - 13 scan outputs without one
     - pass
   * - clock pin slew, TT
     - 150.6 ps, 9 pins
     - 64.8 ps, 1 pin
   * - drc (97 of 484 windows)
     - 181 M6.W.2, 48 V7.M7.EN.1
     - pass
   * - routing
     - 2 M4 spacing at SRAM pins
     - the same 2
   * - ir, VSS and VDD
     - 1.08%, 1.01%
     - 1.41%, 1.37% (6 cuts a level in the M5 to M8 stacks)
   * - power, TT
     - 83.1 mW
     - 83.1 mW
   * - mean register arrival, SS and FF
     - 441.4 and 289.4 ps
     - 438.1 and 286.8 ps
   * - port registers against the mean, SS
     - 49.3 ps
     - 45.3 ps

The other checks pass as in route-8122012, lvs and gatesim included. The
clock pin that misses, ``u_ring_station.ring_out_valid/CLK``, takes its
clock alone from ``wire10276``, a BUFx6f that the resizer's long-wire repair
set at y 354.0 um, 74 um south of it; the FF slew misses are the 92 loads
of ``net6926`` on one BUFx10 (``place6927``), read on the final database.
The worst paths are in runs/route_f0ecbbc_paths.txt and the layout picture
is runs/route_f0ecbbc.png. The project's own checks on the same database
(``make signoff-own``): the floorplan check passes (317,029 checks; SLVT
1,027 of 85,905 cells, 1.2%), the scan shift passes on the final netlist
(17 chains, 14,919 flip-flops) with its self-test, and the four-state
self-test passes. The early run on its placed database (``--early``,
``--out build/so_early``) passed lock, placement, constrained, exceptions
and sdc.

2.11 Eight ways (trial-area8, route-29e5cc9)
--------------------------------------------

``MERGE_WAYS`` went from 12 to 8 (commit 530ecf2). Synthesis with the flow
of commit 29e5cc9 gave 62,531 cells: 12,994 flip-flops, 145 clock gates,
5,893 buffers, 6,789 inverters and 36,697 other cells. The buffers of the
mapping are 9% and go before global placement. Run trial-area8 synthesized
the same RTL with ``ABC_AREA=1`` (``make place WORK_HOME=build/flow_area
ORFS_ARGS=ABC_AREA=1``): 65,052 cells and 20,260.9 um^2 against 20,287.2
um^2, 26 um^2 less. Its placement stopped on the first version of the ring
fence (below) and was not repeated, since the mapping gave no area to judge.

The run route-29e5cc9 is ``make route NUM_CORES=8`` and ``make final
NUM_CORES=8`` with the flow of commit 29e5cc9. It carries the fixes that the
review of route-f0ecbbc asked for, each at its cause.

* Bands. The floorplan sizes the bands from the synthesized area of their
  units at one common density of the free area (0.377 here, specification
  section 6.2). The staging macros of a side stand 38.5 um apart, and the
  block merger fills the gap at full width. The placer still keeps the
  merge tree among the run buffer rows, and the 50 um merge band, whose
  height the free list macro sets, holds the cancel unit and pass control
  in a narrow column (runs/route_29e5cc9.png).
* Router. In route-8122012 and route-f0ecbbc the two violations lay between
  the top edge of the lower staging macro, which abutted the upper one, and
  the wire to the upper macro's first pin (M4, y 58.704 to 58.752 um).
  Stacked macros now keep a gap, and each origin lies on the M4 track grid.
  The router ended with no violation.
* Ring clock. The ring registers were fenced under the ring pins (27.0 by
  17.3 um) for global placement. A first version kept the fence to the end;
  the placement improver after legalization, which ignores fences, moved
  registers out of it and the placement check failed (DPL-0033, 1 and then
  4 registers), so the fence now goes once global placement is done.
* Clock gates. Each gate is copied until no copy gates more than 32
  registers, and each copy stands at its registers' centre: 145 gates and
  352 copies. The gates now lead their registers by 81 ps at SS (378.4
  against 459.6 ps), against about 120 ps in route-f0ecbbc; the tree
  builder still puts two levels of buffers under most copies.
* Scan order. After the tree, each chain takes its registers by clock net:
  8,752 changes of clock net along the chains before, 2,671 after, for
  37,652 um of scan wire against 24,521. Hold cells that delayed a scan
  input and other pins alike had the other pins moved ahead of them (152
  pins), and hold repair ran again. This table gives the hold cells by the
  pins they serve, counted on the final databases.

  .. list-table::
     :header-rows: 1

     * - Hold cells
       - route-f0ecbbc
       - route-29e5cc9
     * - scan inputs only
       - 7,556
       - 1,924
     * - other pins only
       - 1,565
       - 1,796
     * - both
       - 1,157
       - 7
     * - all
       - 10,278
       - 3,727

* Fanout. The flow SDC gives repair a fanout limit of 32 from placement on.

At the tree, before repair, setup was -185.0 ps and hold -93.7 ps; after it
+19.7 ps and +9.8 ps. Mean register arrival was 459.6 ps at SS and 297.8 ps
at FF, with registers within -37.1 to +37.8 ps of the mean at SS, and the
port registers within -15.7 to +17.5 ps at SS and -10.4 to +18.1 ps at FF
(the project's arrival report, placement parasitics; route-f0ecbbc had
-21.7 to +47.7 ps at SS). Global route had no overflow and 699,906 um of
wire (764,097 um in route-f0ecbbc); repair added 69 slew buffers and 209
hold buffers, and setup went from -18.5 ps to +20.7 ps. Detailed route went
24,421, 3,291, 2,470, 84, 16, 10, 10 and 0 violations, in 1 h 50 min at a
peak of 29.6 GB. The ECO stage read -6.0 ps of setup at SS and -12.9 ps of
hold at FF after extraction, swapped 75 cells to SLVT, and ended at +13.2
ps of setup, with 516 SLVT cells of 69,179 (0.7%). No hold path had an SLVT
cell to swap back. The routed block holds 69,429 standard cells besides
taps and fillers, against 85,905 in route-f0ecbbc.

The whole sign-off run on route-29e5cc9, ``signoff run
signoff/rapla_asm.toml --record -j 8`` (signoff 1.6d, both modes, 31
minutes), was made twice. The first ended SIGNOFF FAIL only because
routing, clocks and electrical passed under pending rows of route-f0ecbbc
(``nothing fails under the pending row``). With the pending list rewritten
to its two misses, the second, whose record runs/signoff.csv is, ended::

    SIGNOFF OPEN rapla_asm (not signed off): 26 passed; open: slack,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

This table compares it with route-f0ecbbc.

.. list-table::
   :header-rows: 1

   * - Check
     - route-f0ecbbc
     - route-29e5cc9
   * - setup, SS
     - +11.3 ps
     - +13.2 ps
   * - hold, FF (func and shift)
     - -2.9 ps, 10 endpoints
     - -12.9 ps, 5 endpoints, all scan inputs; -6.3 ps at TT on 3
   * - slew over 320 ps
     - 3 pins at SS, 23 at FF
     - none; worst 299.6 ps at SS
   * - clock pin slew at TT
     - 64.8 ps, 1 pin over 60
     - 40.1 ps
   * - mean register arrival, SS and FF
     - 438.1 and 286.8 ps
     - 426.0 and 277.6 ps
   * - register skew; port registers from the mean, SS
     - 124.6 ps; 45.3 ps
     - 74.8 ps; 22.8 ps
   * - routing
     - 2 M4 spacing violations
     - pass
   * - IR drop, VSS and VDD
     - 1.41% and 1.37%
     - 1.30% and 1.21%
   * - power at TT, workload
     - 83.1 mW
     - 82.1 mW
   * - coverage, lines and branches
     - 99.1% and 99.0%
     - 99.6% and 99.6%
   * - die area
     - 46,295 um^2
     - 43,301 um^2 (goal 45,000)
   * - rate goal
     - 2013.4 against 2000
     - 3013.4 against 3000

Passed in the same run: lock, design, size, structure, bench, placement,
grid, crossings, equiv, coverage, lvs, electrical, parasitics, corners,
power, ir, macros, exceptions, constrained, clocks, sdc, routing, gatesim,
rtl, drc and mutants (one survivor, listed in the specification). The
five hold misses are shift paths into scan inputs: a spare flip-flop whose
clock leaf is 52 ps ahead of its neighbour's, and four registers of leaf 10
of the merge tree. Each needs a hold cell on its scan input branch, which
the routed ECO of section 2.13 can place. It was not run on this database,
because the ECO revision (section 2.14) is built on it and there was no
time to repeat both.

The project's own checks on the final database: see section 2.14 for the
run of ``make signoff-own`` on both revisions.


2.12 Floorplan and clock gate trial (fp2)
-----------------------------------------

Trial fp2 ran the flow of commit e2f43ad on branch trial-fp2 through global
route (``make cts WORK_HOME=build/flow_fp2 NUM_CORES=4``, then ORFS's
``do-5_1_grt``), beside route-29e5cc9. It moves the free list macro, which
only the block merger reads, between the write staging macros, so the merge
band holds the cancel unit, pass control and parker alone and comes out
19.7 um tall (staging gap 61.4 um, density 0.314). It also copies each
clock gate to at most 16 registers, an ICGx2 above 8, and lets each gate
drive its registers without a tree. This table compares the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-29e5cc9
     - fp2
   * - placed setup, ideal clocks, SS
     - -41.4 ps
     - -13.2 ps
   * - standard cells after the tree
     - 69,151
     - 66,966
   * - hold cells after the tree
     - 3,518
     - 2,904
   * - mean register arrival, SS and FF
     - 459.6 and 297.8 ps
     - 407.4 and 268.6 ps
   * - clock gates ahead of the registers, SS
     - 81.2 ps
     - 35.7 ps
   * - registers from the mean, SS
     - -37.1 to +37.8 ps
     - -38.1 to +60.8 ps
   * - port registers from the mean, SS
     - -15.7 to +17.5 ps
     - -37.8 to +47.2 ps
   * - global route: overflow, wire
     - 0, 699,906 um
     - 0, 716,536 um
   * - setup after global route repair
     - +20.7 ps
     - +21.3 ps

Without a tree under the gates, gated registers are clocked a gate delay
after the ungated ones, since the tree builder balances the gates' clock
pins with the registers'. That widens the register spread and puts the
south port registers 47 ps after the mean, outside the plan's 30 ps, so
fp2 was not routed. Its floorplan change stands on its own and keeps the
merge band free of a macro (runs/fp2_place.png, its placement). It was not combined with the tree of
route-29e5cc9 in this session.

2.13 Incremental detailed route of an ECO (eco-hold40, eco-hold40d)
-------------------------------------------------------------------

``make eco-route`` (mk/eco_route.mk, flow/scripts/eco_route.tcl) routes
the changed nets of a routed database and holds every other wire. The
changed nets are those listed in ``ECO_ROUTE_NETS``, those without wire,
and, with ``ECO_ROUTE_REF``, those whose pins, cells or places differ from
that database. A changed clock net stops the target. The router works in
a scratch block read from the input's DEF, where each held net is special
wiring with its pins disconnected, so that it looks for pin access only on
the changed nets. The new wires are then copied into the input database.
scripts/eco_splice.py compares the DEF of the input, of the scratch block
and of the output, and the check step joins each changed net's shapes to
its pins and runs ``design_is_routed``, ``check_antennas`` and the
router's checker (``drt::check_drc``) in boxes 1 um around the changed
nets, against the same boxes on the reference.

The trial input was route-f0ecbbc's 6_final.odb with 40 hold buffers
(HB1xp67) inserted by ``insert_buffer`` at the 40 worst fast-corner hold
endpoints read with 6_final.spef (-2.94 to +2.53 ps). The buffers were
legalized with every other cell locked (40 cells moved 18.1 um in all,
1.3 um at most), and the fillers were placed again. That gave 80 changed
nets, 40 new and 40 whose pins changed. The command was::

    make eco-route ECO_ROUTE_ODB=.../eco_hold.odb ECO_ROUTE_REF=.../6_final.odb \
      ECO_ROUTE_WORK=build/ecoroute/hold40d

The router's own checker does not see corner spacing between a routed
wire and special wiring. With ``net8636`` as special wiring the checker
reported no marker beside ``net11923``, and with it as a regular net it
reported one. In eco-hold40 the router ended with 0 violations, but the
checker found 3 new corner-spacing markers on M2 against held nets. A
held signal net in a new marker or a router violation with a changed net
therefore joins the changed nets, and the next round routes them all
again. Clock nets never join, and a marker with one fails the target.
eco-hold40d passed in round 3, with 4 held nets added (``_016569_``,
``net8636``, ``net10591``, ``_025268_``). This table gives its rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router violations by iteration
     - Route step (wall, peak)
     - New checker markers
   * - 1
     - 80
     - 101, 2, 0
     - 7 min 00 s, 8.2 GB
     - 3 corner spacing, M2
   * - 2
     - 83
     - 107, 7, 5, 0
     - 8 min 06 s, 8.7 GB
     - 1 corner spacing, M3
   * - 3
     - 84
     - 130, 10, 8, 0
     - 8 min 22 s, 8.6 GB
     - none

The whole target took 41 min 26 s at 8.7 GB with 4 threads. Each round
also spent 1 min 36 s to 1 min 55 s in pin access, about 2 min in each of
the first two passes, and 3 to 4 min in the checks. In eco-t1
(section 2.9) the router on the whole block spent 7 min in pin access and
31 min at 30 GB in its first pass alone, for 41 nets.

In the output of eco-hold40d the 86,428 held nets, 1,996 of them clock
nets, have the same wiring as in the input, and COMPONENTS, PINS and
SPECIALNETS are unchanged. The 84 changed nets carry the router's wiring
and join all their pins. ``design_is_routed`` returned 1, and
``check_antennas`` found 0 net and 0 pin violations. The GDS merge of
the output DEF took 17 s at 0.85 GB and gave no warning of joined paths.

The checker's markers depend on the box. In boxes of 10 um and more it
reported a 2 nm same-net gap between the vias of one M5 wire of
``_025268_``, which the wire covers, and in smaller boxes it did not. A
marker therefore counts only if a box 3 um around it finds it again. All
17 markers of round 3 failed that test, and the 3 corner markers of round
1 passed it. The checker on the whole block ran out of memory at 45.9 GB
and was killed, so it runs in boxes only. Keepouts at the markers, as an
alternative to adding nets, left 5 violations against a held net through
64 iterations.

Each check was seen to fail once: a clock net in the list stops the
prepare step, a via removed from a changed net fails the open check
(``design_is_routed`` and ``check_antennas`` both passed that net), a wire
dropped from the scratch block fails the unrouted check, and
``scripts/eco_splice.py --selftest`` plants a moved clock net, a moved
signal net and an unrouted changed net, each of which fails.

Not run on this trial: timing of the routed result, and sign-off DRC and
LVS of its GDS.

2.14 ECO revision on route-29e5cc9 (eco-29e5cc9)
-------------------------------------------------

``make eco-layout ECO_CORES=4 ECO_FREE_GB=10`` (mk/eco_revision.mk) took the
ECO revision from the final database of route-29e5cc9. ``make eco-synth``
synthesized the patched RTL (build/eco/rtl) with the base's flow into the
ECO variant. scripts/eco_cones.py compared the next state of every register
of the two netlists: 7,383 of 12,994 registers have the same cone
structure, and of 10,566 next-state pairs (D inputs and clock-gate enables)
fraig proved 10,564 equal. The two left are the registers
``u_sort_path.u_cancel.u_output.count[0]`` and ``count[1]``, and the ECO adds
``u_sort_path.u_cancel.held_first_insert``, which takes the place, clock
net (``clknet_leaf_93_clk_regs``) and scan chain position of the spare
flip-flop ``spare_86_sdfh`` beside the cancel unit. The script matched the
ECO netlist's cones against the database in two passes (16 counterexamples
in the first, none in the second; 122 of 138 SAT runs proved a match) and
copied 34 gates, reusing 70 nets. The edit placed or took from the spares
34 gates, renamed 1 spare flip-flop and removed 5 dead gates; 30 new gates
were legalized with every other cell locked, and 100 spacers gave way. A
second proof on the edited database found all 10,713 next-state pairs of
the ECO netlist equal (``PASS every register of the ECO netlist has its
next state in the database``). The steps took 10 s, 114 s, 46 s and 109 s
at up to 1.4 GB.

The routed ECO of section 2.13 then routed the 108 changed nets: the router
went 77, 0 violations in the first round. The checker found 16 new corner
spacing markers on M2 and M3 around the new gates, four of them between a
changed net and a held clock net (``clknet_leaf_93_clk_regs``,
``clknet_leaf_94_clk_regs``, ``clknet_leaf_102_clk_regs``,
``clknet_2_0__leaf__055708_``). A clock net never joins the changed nets,
so the stage stopped there, with no ECO GDS. The first attempt had stopped
one step later on a marker net given without the escapes of its bus bit,
which eco_route.tcl now adds.

Not run: the fill, final report and GDS of the ECO revision, its sign-off
run, its own checks, its views and the count against the 200-cell budget
on a finished database. On the edit, the ECO adds 34 gates and renames one
spare flip-flop, moves no base cell and removes 5.

2.15 Passing a chain wait (rate3)
---------------------------------

The rate goal misses by 13.4 because the one chain read of phase 1 holds
the block merger for 108 cycles (specification, section 4.5). Run rate3
tried the third change of that section's table in a copy of the RTL of
commit 530ecf2, with only rtl/rapla_block_merge.v changed (runs/rate3.patch,
138 lines added and 27 removed). When the last entry of a vertex waits for
its chain block, the merger parks it with at most four updates left and
takes the next entry in the same cycle. A later vertex may pass only if it
lies in one home entry without a link and its inserts fit the block, so it
can neither split nor chain, and pointers are still taken in order. The
parked entry returns at the next vertex boundary once the chain block is
in read staging. The merger also no longer reads read staging again in the
cycle that ends an entry.

The sign-off bench (its Verilator command on the copy, each run of
design.json and design_eco.json at 1.111 ns) passed all twelve runs in both
revisions. The workload figure went from 3,013.428 to 3,000.244 in both.
Without the insert test a vertex could pass and then split, and the splits,
axi_random and backpressure runs failed, which shows that the test is
needed. The read change alone leaves the frozen RTL at 3,013.428.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - RTL
     - ``cycles_per_kupdate``
   * - Frozen (commit 530ecf2)
     - 3,013.428
   * - Passing, inserts and updates counted against the block
     - 3,006.592
   * - Passing, inserts counted
     - 3,000.488
   * - Passing, inserts counted, no second read (runs/rate3.patch)
     - 3,000.244

The two cycles left are the two updates of the parked vertex, applied after
it returns. The root delivers one update per cycle and the merger applies
one per cycle, so deferred updates are never made up. A generic Yosys
synthesis of the block merger alone grew from 12,861 to 14,008 cells.
Sign-off, gate-level simulation, the flow's synthesis and timing were not
run on the change. The pass decision is taken from the read staging
macro's output, so it may not meet timing. The change was not taken, since
it misses the limit and changes the frozen RTL and the order of block
writes within a batch.

2.16 Not run
------------

The routed hold ECO was not run on route-29e5cc9 (section 2.11). The clock
trunk was not placed by hand, and the floorplan of trial fp2 was not routed
(section 2.12). The rate goal needs a larger RTL change than the freeze
admits (specification, section 4.5).
