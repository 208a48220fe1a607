=============================
Rapla-ASM port-trace baseline
=============================

1 Revision
==========

The baseline holds the port traces of the full regression of the top-level
testbench at the shipped size, ``MERGE_WAYS`` = 8, twelve runs, in the base
and the ECO revision. It was recorded on commit ``dd9f8b5``. Its RTL is that
of commit ``530ecf2``, the RTL freeze ``369650c`` with ``MERGE_WAYS``
changed from 12 to 8. ``git diff --stat 530ecf2 dd9f8b5 -- rtl`` is empty,
and ``git status`` shows no change under ``rtl``.

The testbench, the cases, the trace wrapper and ``design.json`` are those of
``dd9f8b5``. Against ``6a12196`` the testbench runs the case ``eco_cancel``
as the second case of the run ``batch_sizes`` (commit ``8005f0b``) and ends
the run ``ring`` with a ring reset in test mode (commit ``bacf75f``). It
reads the revision from ``+revision=`` as well as ``+rev=``. The scripts
``record_traces.py`` and ``compare_traces.py`` in ``tests/trace`` are
changed from ``dd9f8b5`` and ``eco_traces.py`` is new. They are the scripts
that section 4 describes, and they are part of the digest below. The trace
wrapper ``rapla_trace_top.sv`` is unchanged.

The runs are the bench plusargs of ``design.json``, which are those of
``6a12196``::

    +test=workload
    +test=backpressure +seed=2
    +test=axi_random +seed=3
    +test=splits +seed=4
    +test=freelist +seed=5
    +test=batch_sizes +seed=6
    +test=reset_start +seed=7 +verilator+rand+reset+2
    +test=reset_core +seed=8
    +test=reset_ring +seed=9
    +test=reset_both +seed=10
    +test=ring_cut +seed=11
    +test=ring +seed=12

The recorded inputs are identified by the SHA-256 over the sorted file list
that this table gives. ``record_traces.py`` prints both values before the
build and fails if either has changed after the last run. The ECO
revision's RTL is given in section 7.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - SHA-256 of ``find FILES -type f | LC_ALL=C sort | xargs sha256sum``
   * - ``rtl``
     - ``0167c4af28a0a4d4b0acf0863e9f6a734d96929fd2834c753c409d4264b3d33e``
   * - ``tb tests/cases tests/trace``
     - ``2cf290f1a7ae0cb2d8ae0cb797e0e40f29732525a460e3969869158985e077b5``

The simulator is Verilator 5.046.

The invariant checker tb/rapla_asm_checks.sv was added to the testbench
folder after the baseline, which gives that folder set another digest. A
recording of the base revision with it (``record_traces.py
build/checks/traces/base --plusargs +revision=base``) matched the baseline
in all twelve runs, so the bound checks leave the port traces as they were.

2 Recording
===========

The baseline (trace run ``final``) was made with this command from the root
of the checkout::

    make traces TRACE_BUILD=build/traces/final

The target runs ``make eco-rtl``, which printed ``RTL and patch unchanged,
kept build/eco/rtl``. It then records the base revision from the working
tree with ``+revision=base`` into ``build/traces/final/base`` and the ECO
revision from ``build/eco/rtl`` with ``+revision=eco`` into
``build/traces/final/eco``, two runs at a time, and checks the two with
``eco_traces.py`` (section 7). Both recordings read the testbench of the
working tree. ``record_traces.py`` reported no input digest changed during
either recording, and the copy of the testbench made afterwards for
section 6 has the same digest.

The script builds the testbench under ``rapla_trace_top``, which samples
every port at the falling edge of its clock, and runs each entry of the
bench plusargs at a ``clk`` period of 1.111 ns. It writes one
``NAME.trace.gz`` and one ``NAME.log`` per run.

All 24 runs end with ``BENCH PASS``. The check of section 7 ended with
``1 of 12 runs miss``, the run ``reset_core`` (section 7.3), and make
stopped with ``make: *** [mk/traces.mk:15: traces] Error 1``. The workload
run of the base revision prints these figures::

    FIGURE cycles_per_kupdate 3013.428
    FIGURE workload_from_ns 4001.8
    FIGURE workload_to_ns 31428.0
    FIGURE chain_cycles_per_kupdate 3205.444

At 8 ways a full batch takes three passes, 3,072 cycles, and the limit of
``cycles_per_kupdate`` is 3,000. The figure misses it by 13.4. The workload
trace is the same as that of the earlier baseline ``base8`` (section 8), on
which the window was traced. Six of the eight batch intervals in the window
are 3,072 cycles, the interval from batch 8 to batch 9 is 3,076 and the one
from batch 9 to batch 10 is 3,178, so the window is 24,686 cycles instead
of 24,576. The summary of batch 8 is taken at cycle 28,287 and rule H2
holds the first update of batch 10 until cycle 28,288. This is the same
delay of about 110 cycles from the one chain read of phase 1 that the
12-way design shows (specification, section 4.5). The miss is open.

3 Traces
========

This table gives each run of the base revision in ``final`` with the length
of its trace in cycles of both clocks and the SHA-256 of the uncompressed
trace.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - Run
     - ``clk``
     - ``ring_clk``
     - SHA-256
   * - ``test=workload``
     - 83871
     - 18636
     - ``7354eb1adc21161e5b069f07cc49552f86deec6ab99fc95a96e162ef3f7cc827``
   * - ``test=backpressure,seed=2``
     - 32125
     - 7138
     - ``044d34ce5ae0053c4f895b2e5e4559ed4d94ecd1c63f8f60fd7abe70ee540df3``
   * - ``test=axi_random,seed=3``
     - 59893
     - 13308
     - ``1315177522363e51c3b17468bab7158a965f8f2c502eeaf405c8448aaa146154``
   * - ``test=splits,seed=4``
     - 263246
     - 58493
     - ``11d8e771dad899f841e4d127809013e87ee7963b79771253f847bdbca328d300``
   * - ``test=freelist,seed=5``
     - 31883
     - 7084
     - ``e675435739b6e0c70589e56f5112dd059feebf24d6adda933a20d2fbb1e9778f``
   * - ``test=batch_sizes,seed=6``
     - 55524
     - 12337
     - ``0f6606face77f054297ed7be6fd8a8ef569c4fb1f470e2cacb9dbe1e550d185e``
   * - ``test=reset_start,seed=7,verilator+rand+reset+2``
     - 7743
     - 1720
     - ``9593de97cb76a4d4b04d884a98d51ead5014331f2f952aa7ba21f07b6e5cc573``
   * - ``test=reset_core,seed=8``
     - 70817
     - 15735
     - ``647d62c9cbb6f486223f432952507c552360d627d1c9e30a855de4dd676cba3a``
   * - ``test=reset_ring,seed=9``
     - 23108
     - 5134
     - ``e3eaf9871b4c9a0a2d5c3186d27e0fd91f36ff365e1c4894b802862be7dda454``
   * - ``test=reset_both,seed=10``
     - 12118
     - 2692
     - ``f5766cd58cdad32dae3d62fe9474f4f077fe55875043a7a2fb1124335ac913fa``
   * - ``test=ring_cut,seed=11``
     - 6904
     - 1534
     - ``3c2090438f01d5677a2c7f8c30924f86ca7f1cf654b1c34e5ab30a81973bb139``
   * - ``test=ring,seed=12``
     - 16977
     - 3772
     - ``e08b1a823d48296a8d2ab7ee82a9649b7a761cb50c2e7357455012953e821176``

Ten of these traces are those of ``base8``. The other two differ from it
where the new bench steps begin (section 8).

4 Comparing a later revision
============================

A later revision is recorded against a baseline built from the same
testbench. Its RTL is copied into ``build/traces`` with ``git archive`` and
recorded with ``--rtl``, and a copy of the testbench is given with
``--root``. With one folder, ``compare_traces.py`` lists the cycles and
SHA-256 of each trace, which must equal section 3 for a rebuilt baseline::

    python3 tests/trace/compare_traces.py BASE
    python3 tests/trace/compare_traces.py BASE NEW --counts

With two folders it prints the first differing port of each run, with its
cycle, and exits with 1 if any run differs. The options of the two scripts
are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Option
     - Effect
   * - ``record_traces.py --root DIR``
     - Testbench, cases, trace wrapper and run list from ``DIR`` (default:
       this checkout)
   * - ``record_traces.py --rtl DIR``
     - RTL files of ``design.json`` taken from ``DIR`` instead of
       ``ROOT/rtl``
   * - ``record_traces.py --plusargs ARGS``
     - ``ARGS`` added to every run without changing its name, so that
       ``+revision=eco`` runs compare with base runs by name
   * - ``record_traces.py --jobs N``
     - ``N`` runs at a time and ``N`` build threads
   * - ``compare_traces.py --counts``
     - For each run that differs, the counts of updates, credits, summaries,
       AXI and ring transfers and cycles that differ

``record_traces.py`` exits with 1 when a run ends without ``BENCH PASS``
or an input digest has changed during the recording. Without the new options
it builds and runs as before. ``make traces`` (``mk/traces.mk``) records
the base and ECO revisions of the working tree into ``TRACE_BUILD``
(default ``build/traces/make``) and runs ``eco_traces.py`` on them
(section 7).

5 Limits
========

The run ``reset_start`` fills the registers that are not reset with values
drawn from Verilator's seed and from each register's hierarchical name.
These values reach the data, address and ID outputs (``sts_data``,
``axi_araddr``, ``axi_awaddr``, ``axi_wdata`` and others) until the
registers are first loaded, and the valid outputs in the two cycles before
the synchronized reset acts. A revision that renames or regroups such
registers can therefore differ in this run while its behaviour after the
reset is the same. Such a difference has to be judged by hand. The other
runs start from zero.

The traces depend on the simulator version and on the bench delays. A
change of either gives new traces from the same RTL.

6 Restructured block merger at 8 ways
=====================================

Commit ``369650c`` restructures the block merger's entry-switch decision
(``rapla_block_merge.v`` and ``rapla_block_update.v``). Its predecessor is
``1fbd053``, the revision it was compared with at 12 ways (section 9). The
predecessor's RTL at 8 ways lies in ``build/traces/pred``, made for the
earlier comparison (section 8)::

    git archive 1fbd053 rtl | tar -x -C build/traces/pred
    sed -i 's/parameter MERGE_WAYS = 12$/parameter MERGE_WAYS = 8/' build/traces/pred/rtl/rapla_asm.v

Its RTL digest is
``1f25cd6b840e069b0969e17b46f9b8b7951ca51075feede883bcfd59401d474b``, and
``diff -r rtl build/traces/pred/rtl`` lists only the two files named above.
It was recorded on a copy of the baseline's testbench (trace run
``pred8final``). The copy holds ``design.json``, ``tb`` and ``tests/cases``
of ``dd9f8b5`` (``HEAD`` when it was made) and the four files of the working
tree's ``tests/trace``. ``diff -r`` against the working tree showed no
difference, and its digest is that of section 1::

    mkdir -p build/traces/bench-final
    git archive HEAD design.json tb tests/cases | tar -x -C build/traces/bench-final
    mkdir -p build/traces/bench-final/tests/trace
    cp -p tests/trace/compare_traces.py tests/trace/eco_traces.py tests/trace/rapla_trace_top.sv \
        tests/trace/record_traces.py build/traces/bench-final/tests/trace/
    python3 tests/trace/record_traces.py build/traces/pred8final --root build/traces/bench-final \
        --rtl build/traces/pred/rtl --plusargs +revision=base --jobs 2
    python3 tests/trace/compare_traces.py build/traces/final/base build/traces/pred8final --counts

The recording took 5 min 9 s. All twelve runs end with ``BENCH PASS``, the
script reported no input digest changed, and every trace has the cycles and
SHA-256 of section 3. The comparison prints ``0 of 12 runs differ`` and
exits with 0. The workload figures are those of section 2. The predecessor
thus gives the same traces as the restructured block merger on the final
testbench as well, including the case ``eco_cancel`` and the ring reset in
test mode.

The comparison was seen to fail on three deliberate faults. These were made
on the testbench of ``6a12196`` against ``base8`` (section 8). This table
gives each with its command and result.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Fault
     - Command
     - Result
   * - RTL copy ``build/traces/fault/rtl`` with ``updates_take`` taken
       without ``~advance_needed`` in ``rapla_block_merge.v``
     - ``record_traces.py build/traces/fault8 --root
       build/traces/bench-6a12196 --rtl build/traces/fault/rtl --jobs 2``,
       then ``compare_traces.py base8 fault8 --counts``
     - 9 of 12 runs end with ``BENCH FAIL`` and the recording exits with
       1. The comparison prints ``9 of 12 runs differ`` and exits with 1.
       ``freelist``, ``batch_sizes`` and ``ring_cut`` are unchanged.
   * - Copy ``altered8`` of ``base8`` with bit 100 of one ``axi_wdata``
       value flipped in ``ring_cut`` (clk cycle 3834)
     - ``compare_traces.py base8 altered8 --counts``
     - ``1 of 12 runs differ``, exit 1, first difference at clk cycle 3834
       on ``axi_wdata``, ``no count differs``
   * - Copy ``altered8c`` of ``base8`` with the fall of ``upd_valid`` at
       clk cycle 4157 removed in ``ring_cut``
     - ``compare_traces.py base8 altered8c --counts``
     - ``1 of 12 runs differ``, exit 1, ``updates 28 -> 575 (+547)``

The counts of ``--counts`` were also checked on ``base8`` against the
bench's own notes. Summaries, read addresses and write addresses agree with
the sum of the ``BENCH NOTE case`` lines in ten runs. In ``reset_core`` and
``reset_both`` the traces hold more reads, since those notes leave out the
traffic before a core reset and the core reset sweep.

7 Base and ECO revisions
========================

7.1 Recording
-------------

The ECO revision is the frozen RTL with ``eco/rapla_cancel.patch`` applied
by ``make eco-rtl``, which changes ``rtl/rapla_cancel.v`` only. A group
whose first operation is an insert and whose last is a delete leaves no
record (specification, section 12). ``make eco-rtl`` kept its copy in
``build/eco/rtl``, whose digest equals that of the copy recorded as
``eco8`` (section 8). This table gives the digests.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - SHA-256
   * - ``eco/rapla_cancel.patch`` (``sha256sum``)
     - ``f1a4c5d9437a111016fadea7bf8acf2b4a36c67948b6e2923f72397f7d76b16c``
   * - ``rtl`` of ``build/eco/rtl`` (as in section 1)
     - ``9456368e79fc33b93f56acb3c9d86a0e1683b2aea9717990e441153de745a5c1``

With ``+revision=eco`` the testbench checks reads, writes, summaries and the
memory image against the ECO lines of each case's ``params.hex`` and its
``sts_eco.hex`` and ``mem_eco.hex``. This table gives each ECO run of
``final`` with its trace length and SHA-256, as in section 3.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - Run
     - ``clk``
     - ``ring_clk``
     - SHA-256
   * - ``test=workload``
     - 83826
     - 18626
     - ``98e3e0ec3b1e299ba7f26cfff070b0f18d3365d30e30fd1f011d30f7a720d287``
   * - ``test=backpressure,seed=2``
     - 30505
     - 6778
     - ``b62736112ec91776e329f44787629cecdc684f557dc2a1a7dbd201b106e44e10``
   * - ``test=axi_random,seed=3``
     - 60397
     - 13420
     - ``bab6c0b84adf44b6db27294dc829545af5d3ff9d74033bbfe409c608c05c6578``
   * - ``test=splits,seed=4``
     - 263156
     - 58473
     - ``8fa9f5232987fdfe0bd155ec936446fbbcfbd4bed481aa7c8e8ec6410b31fe77``
   * - ``test=freelist,seed=5``
     - 31802
     - 7066
     - ``4b883787db453247bdd3138138dad076a60174dbfcd49f993efc8684024b0983``
   * - ``test=batch_sizes,seed=6``
     - 54259
     - 12056
     - ``d8a17fea9fadb9ec118cd2e4530ac611def1fbddab49b7603fc37f2e6535f236``
   * - ``test=reset_start,seed=7,verilator+rand+reset+2``
     - 7252
     - 1611
     - ``9183940203aa81bf4bf7e9f87c825231618ac1192ec6e31560be1775450133c5``
   * - ``test=reset_core,seed=8``
     - 68895
     - 15308
     - ``f1a9586c52772d3067831a049f3da9042585eaa04a4babb7091558fbb26209c2``
   * - ``test=reset_ring,seed=9``
     - 22824
     - 5071
     - ``518933172e523180c399e88c126e30747bba538989522f614e3bc61b057723fc``
   * - ``test=reset_both,seed=10``
     - 11839
     - 2630
     - ``11596734b41c5a8dd11ae472fd369ee41e2273a3fc584072d620fa889a05117a``
   * - ``test=ring_cut,seed=11``
     - 6904
     - 1534
     - ``3c2090438f01d5677a2c7f8c30924f86ca7f1cf654b1c34e5ab30a81973bb139``
   * - ``test=ring,seed=12``
     - 16180
     - 3595
     - ``7412efb109384a1351df830e9fac6775f13d86453ed11cbd249dc86ec632d61b``

The workload run of the ECO revision prints ``FIGURE cycles_per_kupdate
3013.428``, as in the base revision, since phase 1 holds no cancelled group,
and ``FIGURE chain_cycles_per_kupdate 3201.294``.

7.2 Check against the model
---------------------------

``eco_traces.py`` takes the cases of each run from the ``BENCH NOTE case``
lines of both logs and runs them through the reference model in both
revisions. A run whose cases hold no group with an insert first and a delete
last must give identical traces. In any other run, the read addresses taken
only in the base trace and only in the ECO trace must equal, address for
address, those that the model reads only in one revision. The same holds for
write addresses. The number of summary records that differ between the
traces must equal the number that differ in the model.

On ``final`` the check ends with ``1 of 12 runs miss`` and exit status 1.
This table gives each run with its cancelled groups, its first difference
and its counts in the base and ECO traces.

.. list-table::
   :header-rows: 1
   :widths: 20 7 21 17 17 10 8

   * - Run
     - Groups
     - First difference (clk cycle, port)
     - Reads (only base, only ECO)
     - Writes (only base, only ECO)
     - Summaries (differ)
     - Result
   * - ``workload``
     - 264
     - 40253, ``axi_araddr``
     - 6244 / 6242 (44, 42)
     - 6368 / 6370 (50, 52)
     - 24 / 24 (12)
     - meets
   * - ``backpressure``
     - 69
     - 2190, ``axi_araddr``
     - 1370 / 1353 (41, 24)
     - 1299 / 1298 (30, 29)
     - 6 / 6 (6)
     - meets
   * - ``axi_random``
     - 22
     - 19501, ``axi_araddr``
     - 3258 / 3248 (10, 0)
     - 2619 / 2616 (3, 0)
     - 11 / 11 (2)
     - meets
   * - ``splits``
     - 44
     - 6530, ``upd_credit``
     - 1061 / 1061 (0, 0)
     - 1146 / 1146 (0, 0)
     - 15 / 15 (4)
     - meets
   * - ``freelist``
     - 92
     - 2647, ``axi_araddr``
     - 1777 / 1758 (19, 0)
     - 1987 / 1939 (48, 0)
     - 12 / 12 (5)
     - meets
   * - ``batch_sizes``
     - 622
     - 2660, ``axi_araddr``
     - 6388 / 5829 (559, 0)
     - 5126 / 4867 (259, 0)
     - 32 / 32 (15)
     - meets
   * - ``reset_start``
     - 19
     - 1091, ``axi_araddr``
     - 342 / 337 (5, 0)
     - 333 / 333 (0, 0)
     - 3 / 3 (3)
     - meets
   * - ``reset_core``
     - 47
     - 1647, ``axi_araddr``
     - 1219 / 1211 (15, 7)
     - 1223 / 1220 (12, 9)
     - 86 / 85 (4)
     - misses
   * - ``reset_ring``
     - 58
     - 2088, ``axi_rready``
     - 1088 / 1078 (10, 0)
     - 1067 / 1065 (3, 1)
     - 5 / 5 (5)
     - meets
   * - ``reset_both``
     - 28
     - 1435, ``axi_araddr``
     - 562 / 559 (5, 2)
     - 554 / 553 (4, 3)
     - 3 / 3 (3)
     - meets
   * - ``ring_cut``
     - 0
     - none
     - 14 / 14
     - 14 / 14
     - 14 / 14 (0)
     - meets
   * - ``ring``
     - 52
     - 3232, ``axi_awaddr``
     - 783 / 777 (6, 0)
     - 779 / 775 (4, 0)
     - 8 / 8 (8)
     - meets

``ring_cut`` is the only run without a cancelled group, and its ECO trace
has the SHA-256 of section 3. Every other run holds cancelled groups and
differs. Where a cancelled edge was absent before its batch, the base
revision reads the vertex's block to apply a delete that changes nothing.
Where the edge was present, the base revision deletes it and writes the
block back, while the ECO revision keeps it. When no other record of the
vertex survives, the ECO revision neither reads nor writes the block. These
are the reads and writes only in base. A kept edge also changes how later
inserts fill and split that vertex's blocks, so other pool blocks are taken.
These are the reads and writes only in ECO. In ``splits`` the same blocks
are read and written in both revisions, and only the timing and the
summaries differ.

The summaries differ only in their delete, no-op and split counts. Decoded
from the traces, the deletes and no-ops together drop by the number of
cancelled groups in every run (for example ``workload``, 112 deletes and 152
no-ops fewer for 264 groups, and ``batch_sizes``, 294 and 328 fewer for 622
groups). The split count rises where a kept edge fills a block
(``workload`` 9, ``backpressure`` 2, ``reset_core`` 2, ``reset_ring`` 1,
``reset_both`` 1). In ``reset_core`` these figures leave out the summary of
the extra sweep step of section 7.3. Each batch gives one summary in both
revisions, including the batches of ``eco_cancel`` whose records all
cancel. In the ECO run batch 4 of ``eco_cancel``, which leaves no record, is
accepted by cycle 47,364, before the summary of batch 3 at cycle 49,640.

7.3 Miss in ``reset_core``
--------------------------

``reset_core`` holds, beyond the model's differences, 2 more reads
(``0x700000040`` and ``0x700000080``), 3 more writes (``0x700000040``,
``0x700000080`` and ``0x700000140``) and one more summary in the base trace
(86 against 85). The extra summary records 3 updates, 2 inserts, 1 delete
and 1 split, as every step of the core reset sweep does. These are exactly
the reads, writes and summary of one sweep step on the case ``core_cut_b``,
whose bases are ``0x700000000`` and ``0x7000000c0``. The logs give the sweep
length::

    base: BENCH NOTE core reset sweep over 82 clk cycles from the commit
    eco:  BENCH NOTE core reset sweep over 81 clk cycles from the commit

The bench measures the sweep from an undisturbed configuration transfer
that starts at a ``ring_clk`` edge, and counts its length in ``clk``
cycles, so the length depends on the phase of the two clocks at the start.
The ECO revision ends the case ``reset_core`` at cycle 22,883 instead of
23,977, so the transfer starts at another phase and the sweep runs one step
fewer. The steps alternate between ``core_cut_a`` and ``core_cut_b``, and
the base revision's last step (offset 81) is one of ``core_cut_b``. The
bench checks each step in both revisions, and the logs report 80 and 79
resets that came back with the new bases, 2 with the previous in each.

The miss, its addresses and the sweep lengths are the same as on ``eco8``
(section 8), and both traces of ``reset_core`` are those of ``base8`` and
``eco8``. The difference comes from the testbench's timing and not from the
ECO. It stays a listed miss of the check, since ``eco_traces.py`` does not
model the sweep, and it makes ``make traces`` end with ``Error 1``.

7.4 Failing the check
---------------------

The check was seen to fail on bad inputs. ``eco_traces.py
build/traces/final/base build/traces/final/base`` (the base traces given as
ECO traces) ends with ``11 of 12 runs miss`` and exit status 1. Every run
with cancelled groups reports ``DIFFERS FROM THE MODEL`` for its summaries,
and every such run except ``splits`` also reports ``ADDRESSES DIFFER FROM
THE MODEL``. Only ``ring_cut`` meets it. On the earlier recordings
``eco_traces.py base8 base8`` gave the same result, and ``eco_traces.py
base8 altered8`` (section 6, with the logs of ``base8``) reported
``ring_cut`` as ``must be identical, differs at clk cycle 3834`` and ended
with ``12 of 12 runs miss``.

8 Earlier 8-way recordings
==========================

The first baseline at 8 ways (trace run ``base8``) was recorded on the
testbench of ``6a12196``, before the case ``eco_cancel`` and the ring reset
in test mode. Its RTL was that of ``369650c`` with ``MERGE_WAYS`` set to 8,
with the ``rtl`` digest of section 1, and its ``tb tests/cases tests/trace``
digest was
``025bfca702246a01b1bcd60a8d908a49e4440c499564f7373139683f7c89c0bc``. It
was recorded from copies with these commands::

    git archive 369650c rtl | tar -x -C build/traces/base
    sed -i 's/parameter MERGE_WAYS = 12$/parameter MERGE_WAYS = 8/' build/traces/base/rtl/rapla_asm.v
    git archive 6a12196 design.json tb tests/cases tests/trace | tar -x -C build/traces/bench-6a12196
    python3 tests/trace/record_traces.py build/traces/base8 --root build/traces/bench-6a12196 \
        --rtl build/traces/base/rtl --jobs 2

All twelve runs passed. An earlier attempt from the working tree
(``base8-try1``) ended with exit status 1, since the testbench was rewritten
while it ran, and gave twelve compressed traces byte-identical to those of
``base8``. ``compare_traces.py build/traces/base8 build/traces/final/base
--counts`` prints ``2 of 12 runs differ``. This table gives the two runs.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 60

   * - Run
     - ``clk``
     - ``ring_clk``
     - SHA-256 in ``base8`` and first difference from ``final``
   * - ``batch_sizes``
     - 34444
     - 7653
     - ``60d2739e5092443ac6619c3312b98bab963f369bd1448615ceb290dc6a2be164``,
       clk cycle 34,444 on ``rst_n``, where ``eco_cancel`` begins
   * - ``ring``
     - 16797
     - 3732
     - ``deb122e40f5ca12e2b097aacd11ef0f9ef97e686533d1cc7127dcfc325014585``,
       clk cycle 16,797 on ``test_mode``, where the ring reset in test mode
       begins

The predecessor ``1fbd053`` was recorded on the same testbench with the RTL
copy of section 6 (trace run ``pred8``)::

    python3 tests/trace/record_traces.py build/traces/pred8 --root build/traces/bench-6a12196 \
        --rtl build/traces/pred/rtl --jobs 2
    python3 tests/trace/compare_traces.py build/traces/base8 build/traces/pred8 --counts

All twelve runs passed, and the comparison printed ``0 of 12 runs differ``
with exit status 0. This was the first evidence that the restructured block
merger reproduces its predecessor at 8 ways, and section 6 repeats it on the
final testbench.

The ECO revision was recorded on the same testbench with ``+rev=eco``
(trace run ``eco8``), and ``eco_traces.py base8 eco8`` ended with ``1 of 12
runs miss``, ``reset_core`` as in section 7.3. A later copy of the working
tree's testbench with ``eco_cancel`` but without the ring reset in test
mode (``build/traces/bench-work``, digest
``abeeb799c0880cbd713b9fa4cb4c1e6243bee0f969f5426c1e34bfcf7a127249``) gave
the trace runs ``base8w`` and ``eco8w``, with the same result of the check.
They equal ``final`` in eleven runs each and differ only in ``ring``, from
clk cycle 16,797 in the base and 16,000 in the ECO revision. A ``make
traces`` run into ``build/traces/make`` on the working tree before commit
``bacf75f`` (digest
``f943668e48fe2c7a737bb27c677e9033480dc0bbbd5843d88e16fd674a193fca``) gave
all 24 traces of ``final``, and ``compare_traces.py`` prints ``0 of 12 runs
differ`` for both revisions.

9 Earlier 12-way records
========================

Before the change to 8 ways the baseline was recorded at 12 ways on revision
``0d81ed4``, whose RTL, other testbench files and ``design.json`` are those
of ``4398145``, with the then uncommitted testbench changes for the
configuration rule after a core reset, the two-phase throughput workload and
the cases ``workload_chains`` and ``ring_zero``. Its digests were
``92aaba826f05015f7e1e4c5a5615be656c3c7a22d07773ecd6c6071e2e9d5ba9`` for
``rtl`` and
``e2d6f196751ef833448161ef1d46c0d71b95d1ec1e7b86617c4e6159f9926799`` for
``tb tests/cases tests/trace``. It was recorded with ``--jobs 12``, all twelve
runs passed, and the workload run printed ``FIGURE cycles_per_kupdate
2013.428`` and ``FIGURE chain_cycles_per_kupdate 2205.444``. This table
gives its traces.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - Run
     - ``clk``
     - ``ring_clk``
     - SHA-256
   * - ``test=workload``
     - 59362
     - 13190
     - ``015ac242b0bce3126ae14c45dccc5c2b6d4dd5dabc57389363cc0bedb66fd1d2``
   * - ``test=backpressure,seed=2``
     - 30654
     - 6811
     - ``a4225ac4c4c95c08add665379265283405d291a9b34929a5cae0ce16f4cb3997``
   * - ``test=axi_random,seed=3``
     - 52711
     - 11712
     - ``a41edb65850bc193407013b35ea495e4caf3f7b360cd04b56dc648fd7627d542``
   * - ``test=splits,seed=4``
     - 146104
     - 32464
     - ``5e2aac982e78be1ada39ca34504c18784379a5453377071f82ef67633677beff``
   * - ``test=freelist,seed=5``
     - 11842
     - 2631
     - ``20700ae8be9de2f69f2a1fc95af2af2143a2c887b30bc0d949ddcc0f907d5b40``
   * - ``test=batch_sizes,seed=6``
     - 22671
     - 5037
     - ``ab38574bdfd39da7d96f2fb5d4297183cae01e6eaccb7c597f5db19f4050ddbc``
   * - ``test=reset_start,seed=7,verilator+rand+reset+2``
     - 7473
     - 1660
     - ``8bba9cd450e9c140eaffe7436e6ca86a3c65558081b58e71c6cdc389e59c5e8d``
   * - ``test=reset_core,seed=8``
     - 21874
     - 4860
     - ``05e6a75a2859feaba883bb1a01e6bb6934d395f9e77daa1b6d3842f2c09603fb``
   * - ``test=reset_ring,seed=9``
     - 21353
     - 4744
     - ``648454214d14f803e842aefa55cea5cb17cf9bc3b275ccac51902b8b37de858d``
   * - ``test=reset_both,seed=10``
     - 10237
     - 2274
     - ``1fccdb1d438d7a318f342a2bc81ec74cecdc5d265e9e7de827cd9539211e5f44``
   * - ``test=ring_cut,seed=11``
     - 6805
     - 1512
     - ``9c7cc4256088d9e0a2b69617d0b3e254941ab173990c7ea0e8c2e82e9273426a``
   * - ``test=ring,seed=12``
     - 15716
     - 3492
     - ``f1022495c84a793423b5734345d20cfd7627735b8ac54b100071c176f722333e``

At 12 ways ``369650c`` was compared with ``1fbd053`` and
``compare_traces.py`` reported 0 of 12 runs differing. Two deliberate faults
in the new logic made 9 and 12 of 12 runs differ. The change of commit
``6b2d0d0`` (a write counted from the cycle its address is offered) is a
functional fix, found by a failing check, and changes the traces of the runs
that reach 128 outstanding writes. Its baseline is the commit itself.
