Rates at three and two banks
============================

With the reader working against it, a destination must sustain line rate at four banks per partition, 3/4 of it at
three banks and 1/2 at two (*Mundesley-IBW specification*, section Throughput). The workload run of the top-level
testbench measures this over a 1,024-cycle window and asks for at least 1000 cell writes and 4000 read words per
kcycle at four banks. The specification states the fraction for the write rate. In steady state every cell is read
back as four words, so we hold the read figure to the same fraction:

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cell writes per kcycle
     - Read words per kcycle
   * - 4
     - 1000
     - 4000
   * - 3
     - 750
     - 3000
   * - 2
     - 500
     - 2000

The design review left these rates open under E-3. We ran the workload on the RTL of commit 39ac9cf at each count,
seed 1.

Setting the bank count
----------------------

``BANKS`` is a parameter of ``ibw_part`` alone. ``ibw_top`` instantiates its four partitions without it, and the
sign-off command's bench takes defines but overrides no parameter, so a run through ``signoff run --only bench``
can't change it. Verilator's ``-G`` reaches only the bench's top module, and a ``defparam`` from a second top stops
its build::

   %Error-UNSUPPORTED: tb/ibw_banks.sv:10:22: Unsupported: defparam with more than one dot
      10 |   defparam ibw_tb.dut.u_part0.BANKS = BANKS;

``make rates`` therefore runs the workload in the simulator, with ``tb/ibw_banks.sv`` as a second top that sets
``BANKS`` of ``u_part0`` to ``u_part3`` by ``defparam`` and prints the elaborated count of each. The RTL and its
default of 4 are unchanged. ``scripts/check_rates.py`` then holds each run to the table above. As a cross-check we
built the bench in Verilator with a copy of ``ibw_top.sv`` in the build folder that passes the count to its
partitions::

   sed "s/^  ibw_part u_part\([0-3]\) (/  ibw_part #(.BANKS(3)) u_part\1 (/" rtl/ibw_top.sv > build/rates/verilator3/ibw_top.sv
   TB_BUILD=build/rates/verilator3/obj TB_JOBS=2 tb/run_verilator.sh build/rates/verilator3/ibw_tb.f "+test=workload"

Here ``ibw_tb.f`` is the bench's file list with that copy in place of ``rtl/ibw_top.sv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cell writes per kcycle
     - Read words per kcycle
     - Packets described
     - Refused
     - Verdict
     - Run time
   * - 4
     - 1000 (target 1000)
     - 4000 (target 4000)
     - 1,792
     - 0
     - pass
     - 1.2 to 1.8 s; Verilator 127 s build, 0.54 s run
   * - 3
     - 0 (target 750)
     - 0 (target 3000)
     - 100
     - 1,564
     - fail
     - 0.7 to 2.2 s; Verilator 131 s build, 0.87 s run
   * - 2
     - 0 (target 500)
     - 0 (target 2000)
     - 64
     - 1,568
     - fail
     - 0.8 to 2.8 s; Verilator 113 s build, 0.86 s run

Both simulators gave the same figures, the same packet counts and the same 1,903 and 2,191 bench failures. The
simulator's times include elaboration. At four banks the sign-off command's own bench agrees
(``signoff run signoff/ibw_top.toml -j 2 --only design,bench``, 15 of 15 runs pass in 67 s,
``bench_cell_writes_per_kcycle=1000 bench_read_words_per_kcycle=4000``). ``make rates`` prints::

   banks   writes  target   words  target
       4     1000    1000    4000    4000
       3        0     750       0    3000
       2        0     500       0    2000
   fault: 3 banks: cell_writes_per_kcycle 0, below 750
   fault: 3 banks: read_words_per_kcycle 0, below 3000
   fault: 3 banks: 1903 bench failures besides the four-bank rate bars, first: BENCH FAIL cycle 273: hdr0: packet 228 (group 0 port 6 tag -1, 64 bytes, lane 0) refused in a run without overload
   ...
   RATES FAIL

Cause
-----

The RTL does not take three or two banks at the top. Elaboration passes and no assertion fires, but the top's
writer keeps four banks for every destination. ``writer_free_list`` and ``writer_commit`` each declare
``localparam int BANKS = 4``, and the cell index keeps its two-bit bank field. With ``BANKS`` = 3 the writer hands
out cells in bank 3 like any other bank. ``part_write_encode`` decodes pushes for banks 0 to ``BANKS`` - 1 only, so
the partition drops those words, as the specification states for a bank at or above ``BANKS``. The cell never
commits, and the writer's count for bank 3 stays at its limit of eight words.

A probe module in the build folder counted the partitions' ``xbi_`` words and commits during the run at three banks.
Every partition took 8 words for bank 3 from cycle 88 and committed none (11, 10 and 10 cells in banks 0 to 2). At
two banks every partition took 16 words for banks 2 and 3 from cycle 84. The packets that hold those cells never get
a descriptor, and the later packets of their ports wait behind them. The last descriptor leaves in cycle 226 (228 at
two banks), the partitions refuse new packets from cycle 273 (272), and the window that opens at 520 ns sees no write and
no read. The log at three banks ends::

   FIGURE cell_writes_per_kcycle 0
   FIGURE read_words_per_kcycle 0
     group 0 port 2: 7 descriptors due, first packet 20 (group 0 port 2 tag 0, 256 bytes, lane 0), its last word in cycle 74
   run workload: 100 packets described (100 cells), 0 truncated, 0 empty, 1564 refused, 0 closed by a start, 0 cut, 456 header beats
   BENCH FAIL 1903 errors

The partition alone does take both counts. Its unit bench passes at ``BANKS`` = 3 and 2 in Verilator (``-GBANKS=3``
and ``-GBANKS=2`` on ``unit_part``, seed 1), including the ``CONFIG`` read, as the first synthesis did at those
counts.

Measuring the rates at three and two banks needs a ``BANKS`` at ``ibw_top`` that reaches the partitions and the
writer's free lists, commit owners and pick. The testbench and its reference model would need the count too, for
their cell count, the sweep of free cells and the rate bars. That is an RTL change after the freeze, so none is
made here.

Open and not run
----------------

- The rates at three and two banks stay unmeasured, and E-3 stays open. Line rate at four banks is shown again.
- The pick-pipeline model was not run for this record.
- ``scripts/check_rates.py`` lets through only the bench's own four-bank rate bars. The bench also counts 1,024 used
  cells and sweeps four banks of free cells, so a top that took three banks would still fail the check until the
  bench takes the count.
- Only seed 1 was run. The sign-off command's bench ran at four banks only, since it takes no bank override.

BANKS at the top
================

The failing ``make rates`` above and design review E-3 gave the reason for an RTL change after the freeze. ``ibw_top``
now has a parameter ``BANKS`` (default 4) that reaches the writer:

- Each free list starts the banks at or above ``BANKS`` empty, with no fresh slot and a free count of 0. Such a bank
  never holds a slot, so it is never eligible, and a return to it finds no allocated cell and counts as stray.
- The scheduler chooses only among banks below ``BANKS``.
- The commit owners take commits of those banks alone.

The cell index keeps its two-bit bank field, and no port changed. ``FREE_COUNT`` of a missing bank reads 0
(*Mundesley-IBW interface*, Registers).

The top does not pass its ``BANKS`` down to the partitions. We tried it: with ``#(.BANKS (BANKS))`` on the four
instances, synthesis of the top at four banks wrote the same cells but carried the parameter onto each hardened
block::

   ibw_part #(.BANKS(32'sh00000004)) u_part0 (

The partition's netlist has no parameter, so the simulator refused to elaborate it under that top netlist, at each
of the four instances. Verilator refuses the same override in the top's RTL (``Parameter not found``), and that is
how sign-off's gate-level simulation of the partition runs its netlist. The partitions therefore take their count from
their own build, the two values must agree (*Mundesley-IBW specification*, Design), and ``tb/ibw_banks.sv`` sets the
bench, the top and the four partitions for the rate runs.

Equivalence at four banks
-------------------------

Synthesis of the new top RTL (``make synth-top FLOW_BUILD=build/flow THREADS=4``, 1 min 31 s) gave a netlist that is
byte for byte the synthesized top of commit 39ac9cf, with 80,488 cells and 21,200 flops. The frozen RTL synthesized
again on this machine gave the same bytes as well, so the comparison is not an accident of one run. The
equivalence check then proved the new RTL against the netlist of 39ac9cf, with registers matched by function, the
16 macros and partitions compared at their pins, and ``scan_en`` and ``test_mode`` held at 0 (20 s, 1.7 GB)::

   make eqcheck-top GATE_TOP_NETLIST=/var/cache/ibw/build/flow/ibw_top/synth/ibw_top.v \
     GATE_TOP_PLACED=/var/cache/ibw/build/flow/ibw_top/synth/ibw_top.v GATE_TOP_STAGES=build/flow/ibw_top/synth/stages
   EQUIVALENCE PASS ibw_top

The equivalence script first refused the synthesized netlist (``no single scan_out port in the netlist``), because
it only took ``scan_out`` out of a port list with one port a line, as layout writes it. With that fixed, a copy of the
same netlist with ``bist_done`` and ``bist_fail`` of ``u_part0`` swapped fails, with a difference at
``axi_rdata[12]`` (``EQUIVALENCE FAIL ibw_top: RTL against the netlist: not equivalent``).

Bench and model
---------------

The bench has its own ``BANKS`` (default 4). The cell count, the expected free counts, the sweep of free cells and
the workload's bars follow it, and the reference model fails any cell handed out in a bank at or above ``BANKS``.
The workload also prints the count that each partition's ``CONFIG`` gives, which ``scripts/check_rates.py`` now reads,
and the check no longer lets through the bench's four-bank bars.

At three and two banks the workload's line-rate load is more than the specification asks the block to carry, so the
bench allows drops there and checks them against the counters. At four banks nothing changed. The new checks were
each seen to fail once:

- The bench at three banks against the design at four (only the bench's ``BANKS`` set) fails on the first cells in
  bank 3 (``cell ... lies in bank 3 of a partition with 3 banks``) and prints ``banks 4 4 4 4``.
- The bench at three banks against the RTL of 39ac9cf with its partitions at three reports 0 writes and 0 words per
  kcycle, ``only 100 of 768 cells were used`` and the free count of bank 3 of every partition at 62 against 0.

Results
-------

``make rates`` on this branch, seed 1::

   banks   writes  target   words  target
       4     1000    1000    4000    4000
       3      996     750    4000    3000
       2      785     500    3051    2000
   RATES PASS

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cell writes per kcycle, 39ac9cf
     - Cell writes per kcycle, now
     - Read words per kcycle, 39ac9cf
     - Read words per kcycle, now
     - Packets described / refused, now
   * - 4
     - 1000
     - 1000 (target 1000)
     - 4000
     - 4000 (target 4000)
     - 1,792 / 0
   * - 3
     - 0
     - 996 (target 750)
     - 0
     - 4000 (target 3000)
     - 1,792 / 0
   * - 2
     - 0
     - 785 (target 500)
     - 0
     - 3051 (target 2000)
     - 1,620 / 172

Every run passes its bench, and seeds 2 and 3 give the same figures. At two banks the block carries 78.5% of line
rate. The rest is dropped at the gather buffers and counted (252 packets truncated, 124 emptied and 172 refused), so
785 is the rate under overload. Three banks hold almost the whole line rate with no drop.

Sign-off's design and bench checks pass at four banks on this branch at both levels (15 of 15 runs at the top in
76 s, 14 of 14 at the partition in 66 s, 1000 and 4000 per kcycle), and so do the unit benches and their four
faults. Its coverage and mutant checks give the figures that the README already states:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Time
   * - ``ibw_top``
     - 99.9% (1,911 of 1,913)
     - 99.7% (657 of 659)
     - 27 of 30
     - 18 of 20
     - 15 min
   * - ``ibw_part``
     - 99.8% (844 of 846)
     - 99.4% (319 of 321)
     - 27 of 30
     - 16 of 20
     - 13 min

The top also synthesizes at three banks (``BANKS=3`` as a parameter of the top), with 79,185 cells and 21,084 flops
against 80,488 and 21,200 at four. A first version gated the writes of the missing bank's owner queue as well, and
synthesis then warned that the queue is read without a driver. The writes are no longer gated, since the pick never
pushes to a missing bank, and the check at four banks (same netlist, proof in 22 s) and both sign-off benches were
repeated on the final RTL.

We also ran the other bench runs at three and two banks in the simulator. They were written for four banks, and
several offer more than a smaller block must carry:

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Passing runs
     - Failing runs and why
   * - 3
     - 10 of 11
     - ``sizes``: 15 packets cut at 257 bytes, 97.6% of the crossbar
   * - 2
     - 7 of 11
     - ``sizes``, ``held_bank``, ``core_reset``, ``ctl_reset``: packets dropped under full load, and in
       ``held_bank`` ``LINK_STALLS`` no longer rises when 32 two-cell packets end together

No run printed a failure other than these drops and the stall count.

Open and not run
----------------

- The rates are met, so E-3 is closed and the pending row is gone. The workload has full cells only, and no run
  measures the rate at three or two banks for a mix of full and one-word cells.
- At two banks we have the rate under overload, not a run at half of line rate without drops.
- The rate runs were not repeated in Verilator, which can't set the partitions from the bench. The pick-pipeline
  model and the gate-level checks were not run, nor the equivalence script's own self-test, which needs placed
  netlists. The layout was not rebuilt, since the top's netlist at four banks is unchanged.
