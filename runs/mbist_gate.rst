Memory BIST on the final netlists
=================================

Each level runs March C- on its own macros, started through AXI4-Lite by ``CTRL.mbist_start`` (*Mundesley-IBW
interface*, section MBIST). This record covers the bench's ``mbist`` run on the routed netlists of commit 39ac9cf,
the RTL freeze, with every macro's result read back and named, and a planted stuck bit that must be found.

What sign-off already ran
-------------------------

The earlier sign-off runs report gatesim as 22 of 22 items at both levels. Those items are the bench's eleven runs,
``mbist`` among them, once on the synthesized netlist (``files.synth``) and once on the netlist that sign-off writes
from the final DEF (``files.def``). Both ran in Verilator, two-state from random starts. The partition's whole run
and the top's whole run on this layout, which was stopped for memory later (see *Sign-off of the top on the RTL
freeze layout*), reported::

    PASS  gatesim      22 of 22 items passed, 3221 s        (ibw_part)
    PASS  gatesim      22 of 22 items passed, 1461 s        (ibw_top)

The build commands in their gatesim folders show what each level simulated:

* ``ibw_part``: the partition's final netlist stands in all four partitions, under the top's RTL. The bench check
  notes that it tested the partition through a level above, as ``ibw_tb.dut.u_part0`` to ``u_part3``.
* ``ibw_top``: the top's final netlist, with the four partitions taken from their RTL, because the partition's
  ``[[macro]]`` entry in the top's configuration names no simulation model.

The bench read every result register but printed a register only when its compare failed, so no run named a
failing macro. No macro model had ever failed in it either (the mutant survivor of an MBIST compare group stuck at
a match), so the failure path had not been seen to work. The whole top in gates, top netlist and partition netlists
together, had run only the scan shift and the four-state reset check, not the BIST.

What we added
-------------

* The bench's ``mbist`` run prints ``STATUS`` and each result register as read (``MBIST BIST_FAIL[2] 00000100``).
  Its checks are unchanged, and all eleven runs still pass in Verilator.
* ``tb/gate/mbist.py`` runs that bench on a netlist in the simulator, four-state from X with the kit's cell models
  and no delays. It maps each bit of ``TOP_BIST_RESULT`` and of each partition's ``BIST_FAIL`` to its macro
  instance, checks that the netlists hold exactly those 124 macros, and gives every macro its verdict from its
  fail bit and its controller's busy and done flags (``STATUS`` and the partition's ``BIST_STATUS`` must agree).
  It passes only when the bench passes and every macro passes.
* ``make mbist-part`` runs the partition netlist in all four partitions under the top's RTL. ``make mbist-top`` runs
  the top netlist with the partition netlist in its four partitions, so every macro sits behind routed logic.
  ``make mbist-selftest`` plants a stuck bit in a copy of one macro's model, made in the run's folder, and passes
  only if the run fails and names that macro alone. The default models are not touched.

Commands
--------

From the project root, against the routed netlists in the shared build folder::

    make mbist-part mbist-top mbist-selftest \
      GATE_PART_NETLIST=/var/cache/ibw/build/flow/ibw_part/final/ibw_part.v \
      GATE_TOP_NETLIST=/var/cache/ibw/build/flow/ibw_top/final/ibw_top.v

Each simulation ran on one simulation thread, which is two threads in the simulator's process, with 30 GB
available on the machine before each run.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
     - Fill, tap and decap instances
     - Macros
   * - ``ibw_part``
     - ``build/flow/ibw_part/final/ibw_part.v`` (41 MB)
     - 124,666
     - 591,720
     - 28
   * - ``ibw_top``
     - ``build/flow/ibw_top/final/ibw_top.v`` (244 MB)
     - 120,719
     - 5,468,549
     - 12, and four partitions

The top run therefore simulates 619,383 cells (120,719 plus four times 124,666) and all 124 macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Macros behind netlist logic
     - Done flags
     - Pass flags
     - Bench
     - Simulation
     - Peak memory
     - Verdict
   * - ``mbist-part``
     - 112 (the top's 12 in RTL)
     - 5 of 5
     - 124 of 124
     - BENCH PASS, ``mbist_cycles`` 2112
     - 9 s
     - 1.6 GB
     - MBIST PASS
   * - ``mbist-top``
     - 124
     - 5 of 5
     - 124 of 124
     - BENCH PASS, ``mbist_cycles`` 2112
     - 15 s
     - 4.3 GB
     - MBIST PASS

The done flags are those of the top's controller and the four partition controllers. After the BIST each run
applies a core reset and sends traffic, and the bench checks that traffic as in every other run. The make calls
took 9 s for ``mbist-part`` and 16 s for ``mbist-top`` in all.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Self-test
     - Netlists
     - Fault
     - Reported
   * - ``stuck-bank-bit``
     - as ``mbist-part``
     - ``u_part2.g_bank[1].u_bank.g_data[3].u_data.u_macro``, word 90, bit 100 stuck at 0
     - ``BIST_FAIL[2]`` 00000100 (bank 1, macro 3), partition 2 fail flag set
   * - ``stuck-link-bit``
     - as ``mbist-top``
     - ``u_writer.u_link.g_macro[5].u_table.u_macro``, word 77, bit 41 stuck at 1
     - ``TOP_BIST_RESULT`` 00000200 (link macro 5), top fail flag set

Both runs fail as they should, each with the one faulty macro and 123 passing::

    MBIST FAIL ibw_part: 1 of 124 macros failing: u_part2.g_bank[1].u_bank.g_data[3].u_data.u_macro (8 s)
    MBIST FAIL ibw_top: 1 of 124 macros failing: u_writer.u_link.g_macro[5].u_table.u_macro (18 s)
    MBIST SELFTEST PASS

The bench fails them too, on the ``STATUS`` fail bit and on the result register that holds the bit. The self-test
took 27 s.

What was not run
----------------

* One seed (``+seed=1``) of the ``mbist`` run at each level. The other ten bench runs were not repeated here on the
  whole top in gates.
* No cell or wire delays: the cells run without their timing paths and with no SDF, so the runs show the BIST's function at
  one word operation per core cycle, and its timing at speed rests on static timing.
* The macros are the project's behavioural models, not views of the kit's memories.
* One planted fault a level, each a single stuck cell. Coupling faults and stuck address bits were not planted.
* CI now runs these targets in ``make gate`` on the netlists that it routes, which has not been tried here.
