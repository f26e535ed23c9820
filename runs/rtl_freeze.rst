Last RTL change and RTL freeze
==============================

The routed top of the first pass (commit 5c1ad96) missed setup inside the write scheduler cluster by up to 75 ps
at the slow corner. Those paths were deep logic, 14 to 18 cells of mostly x1 gates from one register to the next,
not long wires. A data path took about 640 ps where about 566 ps was left after the 20 ps uncertainty, the setup
time and the routed clock skew. Placement with ideal clocks had shown -49.5 ps for the same logic, so the tree and
routing cost another 25 to 55 ps. This record covers what closed those paths: synthesis at its highest effort,
setup repair that keeps going past the ends it cannot close, and a retiming of five writer modules that leaves every
port cycle-identical. After it the writer's own paths are within 10 ps, and what remains of the top's setup and hold
lies between the levels and in the clock tree. The RTL is frozen at commit 39ac9cf.

Every figure below is at the slow corner for setup and the fast corner for hold, with 5% OCV and 20 ps uncertainty,
on the flow's own extraction unless it names sign-off. The register-to-register figures come from a timing session
on each final database with its SPEF, counting every violating register path by the units at its two ends.

Where the top missed
--------------------

Worst register-to-register slack of the routed first-pass top, by the units at each end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
   * - crossbar slices
     - ``u_part3`` / ``u_part0`` ``xbi_data``
     - -79.7 / -75.0
     - 456 / 461
   * - commit owner queues
     - free-list picked-word counts
     - -75.3
     - 38
   * - free list
     - free list (allocation map read, counts)
     - -75.1
     - 62
   * - scheduler ``rotate``
     - scheduler ``link_used``
     - -74.3
     - 3
   * - source queues
     - scheduler ``request``, ``link_stall``, ``pending_stall``
     - -73.2
     - 16
   * - pending units
     - pending units (``turn_mask`` to ``desc_length``)
     - -73.1
     - 123
   * - commit
     - pending units
     - -57.9
     - 99

There were 1,723 violating register paths. The input ports added -133.7 ps (``mac`` words into the partitions) and
-129.8 ps (pointer returns into the east registers).

Synthesis effort and repair
---------------------------

Synthesis had run at its default effort. Its report put the top 0.8% short of the clock and noted that a higher
effort meets such misses in two cases of three. The stage logs showed the other half of the cause: setup repair
at the tree and on global routes stopped at the worst ends, the input ports that no repair can close, and left up
to 5,576 ends that were within reach. We tried both, one at a time, on the first-pass RTL:

.. list-table::
   :header-rows: 1

   * - Top, first-pass RTL
     - Cells (synthesis)
     - Placed WNS / TNS (ps)
     - Routed register paths, worst writer (ps)
     - Routed violating register paths
   * - default effort (first pass)
     - 79,113
     - -49.5 / -3,027
     - -75.3
     - 1,723
   * - high effort
     - 74,548
     - -29.9 / -2,707
     - -72.6
     - 1,248
   * - highest effort
     - 74,224
     - -13.4 / -194
     - -103.2
     - 1,441
   * - highest effort, repair past the worst ends
     - 74,224
     - 0.0 / 0.0
     - not routed: 23,604 router violations
     - -

Higher effort gave much better placed figures but no better routed ones: the logic was still deep enough that the
tree's skew and the routed wires took the margin away, and the placed figures swung by up to 40 ps between
netlists of one text. With repair past the worst ends the placed top met timing, but the repairs crowded the rows
above the partitions' north pins (y 250 to 300 um) and detailed routing started from 695,166 violations and ended
at 23,604. That run was stopped.

On the partition the same two changes worked at once, on unchanged RTL:

.. list-table::
   :header-rows: 1

   * - Partition
     - Final setup WNS / TNS (ps)
     - Final hold (ps)
     - Cells (routed)
   * - default effort (closure record)
     - -35.2 / -3,854
     - +0.6
     - 129,265
   * - highest effort
     - -21.1 / -96.6
     - +5.4
     - 129,129
   * - repair past the worst ends, more repair rounds
     - -23.0 / -615
     - +0.5
     - 126,876
   * - both
     - -2.6 / -3.0
     - +3.3
     - 124,666

Both now stand in the synthesis settings and the placement hook for both levels. The partition's synthesized
netlist at the default effort stayed byte for byte the same after the effort became a setting.

The retiming
------------

The writer's deep paths are loops of one cycle by design: a pick pops a bank and updates its counts for the next
pick, and a commit releases words that the next pick may use. Each module was rebuilt inside so that the late
decision is the last gate before its registers, and its ports show the same value in every cycle as before:

- ``writer_commit``: the bank served next cycle is chosen from the next counts and registered, and a copy of each
  queue's head entry (with the push forwarded) replaces the owner-queue read.
- ``writer_pending``: the release is chosen a cycle early from the next readiness, with a registered one-hot slot
  select, and commits are counted into a register and taken off a cycle later.
- ``writer_free_list``: the picked-word count is held one-hot, so a commit and a pick only select among rotations.
  The allocation-map read of a return is decoded one-hot a stage earlier and read down to a pair of bits, of which
  the last cell bit picks one in the next cycle. Room, held slot and empty-list flags are registered copies.
- ``writer_queue``: the head and second entries sit in registers and the occupancy is a thermometer code, so the pop
  never reaches the rest of the store.
- ``writer_scheduler``: ``rotate`` is one-hot, the match is written in closed form, a local copy of the head fields
  and of the room of its port feed the bank choice, and requests are built with a one-hot size so that the free
  lists' late eligibility meets only the last AND-OR.

Every new register that copies a value has an assertion that it equals that value, each seen to fire on a faulted
copy in the writer unit bench. For the queue and scheduler, the closed-form match was compared with the old loop
over all 65,536 request patterns and four rotations, and the writer with the old and with the new queue and
scheduler ran side by side in the unit bench for eight seeds of about 15,300 cycles with no difference at any
output. Those two comparisons were scripts outside the repository and are not part of CI. The destination side had
no such side-by-side run. The top synthesizes to 80,488 cells (21,200 registers), against 79,113 (19,682).

With the new RTL, the unit benches, their fault runs and the top bench (design, bench, coverage, mutants) pass:
every run, 1,000 cell writes and 4,000 read words per kcycle, 99.9% of lines and 99.7% of branches, and mutants
27 of 30 and 18 of 20 (control) at the top. The routed result, with the repair options and without the extra
repair rounds, and with both:

.. list-table::
   :header-rows: 1

   * - Top, retimed RTL, highest effort
     - Final setup / hold (ps)
     - Violating register paths, TNS (ps)
     - Worst writer path (ps)
     - Worst crossbar leg (ps)
     - Cells
   * - repair past the worst ends
     - -118.8 / -111.7
     - 328, -8,593
     - -16.5
     - -94.2 (to ``u_part3``)
     - 119,350
   * - and more repair rounds (kept)
     - -116.3 / -125.4
     - 129, -2,003
     - -9.6
     - -64.6 (to ``u_part3``)
     - 120,719

Both routed with no router violation. The kept run is the layout of commit 39ac9cf. Its remaining register misses:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
   * - crossbar slices
     - ``u_part3`` / ``u_part0`` ``xbi_data``
     - -64.6 / -34.3
     - 76 / 32
   * - ``u_regs.reg_valid``
     - ``u_part3``
     - -30.1
     - 1
   * - ``u_part3`` ``xbo_data``
     - crossbar band registers
     - -28.2
     - 14
   * - scheduler ``head_port``
     - scheduler ``link_stall``
     - -9.6
     - 1
   * - others (AXI, pending, link)
     -
     - -3.0 to -0.2
     - 3

Between the levels
------------------

The misses that remain are not logic:

- The crossbar legs run 435 to 643 um from the slice registers in the middle of the band to the pins of ``u_part0``
  and ``u_part3``. Register boxes next to the destination pins (58 x 8.6 um a bus, then 150 um wide in three rows)
  moved the distance onto the band-to-slice leg through the 4:1 select, and the boxed top ended at -268.0 ps with
  282,233 router violations in the narrow variant. They were dropped.
- A ``mac`` word leaves its port at 290 ps (the port budget) after the top's mean clock arrival of 867.7 ps, and
  ``u_part0`` needs it by 1,095.5 ps. That leaves -62.2 ps before any top delay, since the partition's clock pin
  leads the top's registers. Inside the partition the first register is 219 ps from the pin, mostly hold buffers.
- The partitions' registers sit about 100 ps ahead of the top's at the slow corner and about 115 ps behind them at
  the fast corner (``make check-clock``). The band's clock delay is buffers, which scale with the corner, and the
  partitions' is mostly trunk wire, which does not. That costs setup into the partitions at the slow corner and
  hold from the south ports and ``egr`` inputs into ``u_part2`` and ``u_part3`` at the fast one (-125.4 ps at
  ``u_part2/egr_req_cell``).

These belong to the clock tree, the budgets between the levels and the partition's input hold padding, which the
closure work takes up. No further RTL change is called for, so the RTL is frozen at commit 39ac9cf.

Sign-off of the partition
-------------------------

One whole ``signoff run signoff/ibw_part.toml --record`` ran on the partition of commit 39ac9cf (three cores, about
two hours) and ended SIGNOFF FAIL: 24 checks pass, slack and electrical fail and ir is open. The pending list it read
still held the closure layout's setup row, which the run asked to remove, and no electrical row. Its slack, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +1.9 / +54.3 / +75.8
     - +12.4 / +4.9 / -4.3
   * - shift
     - +2,381.5 / +2,538.1 / +2,628.4
     - -21.1 / -17.1 / -16.2

Setup is met at every corner, against -30.7 ps at the slow corner on the closure layout. Hold misses at eight
``mac_data`` inputs by up to 4.3 ps at the fast corner and at one ``scan_in`` path in shift mode. Three checks
came out worse than on the closure layout, and stand in the pending list:

- electrical: 135 scan enable pins are over the 320 ps slew limit at the slow corner, the worst 362.7 ps at a
  buffer of the scan enable tree;
- hold in shift mode: -21.1 ps against -4.6 ps, on the same kind of path;
- static drop: 2.01% VDD and 1.93% VSS, both at one clock leaf buffer (123.6, 140.7 um), against 1.25% and 1.32%.

Routing, DRC, LVS, equivalence, gate-level simulation with MBIST, coverage and mutants (27 of 30, 16 of 20
control) pass.

Second whole run of the partition
---------------------------------

The partition's pending list was brought up to date after the first whole run, so the same layout ran again as one
whole ``signoff run signoff/ibw_part.toml --record -j 3`` (2 h 12 min, beside layout runs of the top). It ended
SIGNOFF OPEN with 25 checks passing and ir, slack and electrical open on their pending rows; goals now passes with
the outline's area goal of the locked limits (77,957 um2 against 78,000). Every figure equals the first run's, and
``runs/signoff.csv`` came out unchanged. The top's ``levels`` check reads this run. During the run the partition's
clock tree, routing and finish stages were rebuilt by make, since a shared report script had changed. Their DEF,
netlist and SPEF came out equal to the earlier ones, and the checks that read files then (LVS had already passed)
gave the same verdicts as in the first run.

Sign-off of the top
-------------------

A run of the top's checks on the layout of commit 39ac9cf, leaving out drc (most of a top run), bench, coverage and
mutants (which CI runs on this RTL), was stopped after 75 minutes for memory. Before that, lock, size, structure,
design, equiv, rtl, grid and gatesim (22 items, with MBIST) had passed. Crossings failed on 254 crossings that the
top's configuration did not list:

- The AXI slave's transfers between ``ctl_clk`` and ``clk``. ``ctl_clk`` is ``clk`` divided by two outside the
  block, so the two clocks are now declared related and those paths are left to timing, as the SDC times them.
- The two resets into their synchronizers, now listed with the reset scheme.
- ``rst_n`` into the first stage of the core reset pipeline. Synthesis merged the synchronizer's test bypass into
  the gate in front of that stage, so a structural path remains, which ``test_mode`` at 0 blocks. It is listed as
  scheme ``other`` with that reason, which the command prints as not verified. The equivalence check of the final
  netlist holds ``test_mode`` at 0.

A crossings-only run then passed (5 of 5 items). Slack, electrical, ir, clocks and the other timing checks of the
top did not run on this layout.

Not checked
-----------

- The cycle identity of the retimed modules rests on the benches, the assertions and the two comparisons above,
  not on a proof of the new RTL against the old. eqcheck proves each routed netlist equal to its RTL.
- The top has had no whole sign-off run on this layout, and no sign-off timing, electrical or drop check on it. The
  figures of the top are the flow's and the project's own checks'.
