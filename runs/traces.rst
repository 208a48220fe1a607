=============================
Rapla-ASM port-trace baseline
=============================

1 Revision
==========

The baseline holds the port traces of the full regression of the top-level
testbench, twelve runs. It was recorded on revision ``0d81ed4`` with the
testbench changes that bring in the configuration rule after a core reset,
the two-phase throughput workload and the cases ``workload_chains`` and
``ring_zero``. These changes lie in the working tree of that revision, in
``tb/rapla_asm_tb.sv``, ``tests/gen_cases.py``, ``tests/cases`` and
``tests/trace``, and are not part of ``0d81ed4`` itself. The RTL, the other
testbench files and ``design.json`` of ``0d81ed4`` are those of ``4398145``.

The recorded inputs are identified by the SHA-256 over the sorted file list
that this table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - SHA-256 of ``find FILES -type f | LC_ALL=C sort | xargs sha256sum``
   * - ``rtl``
     - ``92aaba826f05015f7e1e4c5a5615be656c3c7a22d07773ecd6c6071e2e9d5ba9``
   * - ``tb tests/cases tests/trace``
     - ``e2d6f196751ef833448161ef1d46c0d71b95d1ec1e7b86617c4e6159f9926799``

The simulator is Verilator 5.046.

2 Recording
===========

The traces were recorded with this command from the root of the checkout::

    python3 tests/trace/record_traces.py OUT --jobs 12

The script builds the testbench under ``rapla_trace_top``, which samples
every port at the falling edge of its clock, and runs each entry of the
bench plusargs in ``design.json`` at a ``clk`` period of 1.111 ns. It writes
one ``NAME.trace.gz`` and one ``NAME.log`` per run. Two recordings from
separate builds gave identical traces and identical compressed files.

All twelve runs end with ``BENCH PASS``. The workload run prints these
figures::

    FIGURE cycles_per_kupdate 2013.428
    FIGURE chain_cycles_per_kupdate 2205.444

3 Traces
========

This table gives each run with the length of its trace in cycles of both
clocks and the SHA-256 of the uncompressed trace.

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

4 Comparing a later revision
============================

The baseline is rebuilt from the first revision that holds the testbench
changes of section 1, whose bench digest must match the table there. The
revision is checked out beside the working checkout and recorded with the
same script::

    git worktree add ../rapla-baseline REVISION
    python3 tests/trace/record_traces.py BASE --root ../rapla-baseline
    python3 tests/trace/compare_traces.py BASE

With one folder, ``compare_traces.py`` lists the cycles and SHA-256 of each
trace, which must equal section 3. A restructured revision is then recorded
into a second folder with its own testbench unchanged, and the two folders
are compared::

    python3 tests/trace/record_traces.py NEW
    python3 tests/trace/compare_traces.py BASE NEW

The comparison prints the first differing port of each run, with its cycle,
and exits with 1 if any run differs.

5 Limits
========

The run ``reset_start`` fills the registers that are not reset with values
drawn from Verilator's seed and from each register's hierarchical name.
These values reach the data, address and ID outputs (``sts_data``,
``axi_araddr``, ``axi_awaddr``, ``axi_wdata`` and others) until the
registers are first loaded, and the valid outputs in the two cycles before
the synchronized reset acts. A restructured revision that renames or
regroups such registers can therefore differ in this run while its
behaviour after the reset is the same. Such a difference has to be judged by
hand. The other runs start from zero.

The traces depend on the simulator version and on the bench delays. A
change of either gives new traces from the same RTL.

6 Revisions compared
====================

Each restructured revision of the RTL is recorded against the revision
before it, with the same testbench. This table gives the comparisons made.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Before
     - After
     - Result
   * - 1fbd053
     - 369650c
     - ``compare_traces.py`` reports 0 of 12 runs differing. The revision
       restructures the block merger's entry-switch decision. Two
       deliberate faults in the new logic made 9 and 12 of 12 runs differ.

The change of commit 6b2d0d0 (a write counted from the cycle its address
is offered) is a functional fix, found by a failing check, and changes the
traces of the runs that reach 128 outstanding writes. Its baseline is the
commit itself.
