=============
Design review
=============

The plan went through two reviews that read only the requirements and the plan, worked concrete cases through it and
recomputed its budgets. DR-1 to DR-16 come from the first review, and S-1 to S-5 from the second, made on the revised
plan. E-1 to E-3 are limits found while the specification was written against the RTL. E-1 stays open, and E-2 and
E-3 are fixed. C-1 to C-9 come from a review of the second clock plan (specification, section Clock tree), made from
the specification, the plan, its script and the clock arrivals of the routed top of commit 39ac9cf before the plan
was built. Every fix below is in the specification.

Bench runs are ``+test=`` runs of the top-level testbench, and every one of them passes at both levels. Layout checks
are runs of the flow at the level named, and the README gives which of them pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - 64-byte packets on all ports make about three one-word cells per cycle, and 1,500-byte packets need 1.01
       picks per cycle, against one pick per cycle for the block. The gather buffers fill in about 20 cycles.
     - serious
     - Up to one pick per destination per cycle, sources matched round robin, each destination popping its own
       free-list macro.
     - ``+test=sizes`` at min(line rate, envelope), zero drops
     - not run yet
   * - DR-2
     - A 72-byte or 100-byte packet on lane 7 or 3 completes both header beats in one word. Eight ports in a row
       queue 16 beats for 8 slots, and the last leaves 11 cycles after its word.
     - serious
     - ``hdr_`` carries two beats per cycle.
     - ``+test=headers``, six-cycle bound asserted on every beat
     - not run yet
   * - DR-3
     - A cell reaches its bank 7 to 10 cycles after its pick, so the two previous cells into that destination still
       hold their one-cell buffers. With one bank read and one reserved no bank is left, at two banks on every pick.
     - serious
     - Two cells of buffering per bank, reservations out of the pick, a bank eligible while its picked and
       uncommitted words plus the new cell fit in 8, proof redone with the real span.
     - ``make model`` (pick pipeline), ``+test=held_bank``
     - not run yet
   * - DR-4
     - A cell behind five back-to-back reads of its bank commits about 32 cycles after its pick, so a global
       32-entry window fills and every partition stops.
     - serious
     - Descriptors released per source port when their own packet has committed. A buffer also writes in a
       reserved cycle without a request.
     - ``+test=held_bank`` (other ports' descriptors keep flowing, reservations without requests)
     - not run yet
   * - DR-5
     - After a core reset alone the fresh-slot counters hand out slots that the reader still holds, and its later
       returns corrupt the free lists.
     - serious
     - A core reset empties the buffer and the reader must be reset or flushed with it. The allocation map drops
       and counts stray returns and flags requests for unallocated cells.
     - ``+test=core_reset``, ``+test=requests``
     - not run yet
   * - DR-6
     - At about 6 W/mm2 a stock top grid drops 5 to 10% against a top share of 1.4%.
     - serious
     - Split 0.8% partition and 1.6% top, bumps modelled as 16 um pads, M8 and M9 mostly power, grid sized from a
       trial at virus load.
     - IR runs at both levels (layout check), maps before and after the grid work
     - not run yet
   * - DR-7
     - One band register could not carry the crossbar: the leg from p0's pins to p3's is about 1,070 um, about
       510 ps on M6, against a stage budget of 480 ps.
     - serious
     - Multiplexer slices mid-band with registers at inputs and outputs, every leg at most about 570 um.
     - placed timing of the top at the slow corner (layout check)
     - not run yet
   * - DR-8
     - The stage budget left out the clock: about 150 ps of scan-flop overhead, and about 60 ps of derate on
       separately padded clock paths of two levels.
     - serious
     - One shared padded trunk, cross-level registers within 30 ps of the mean, budgets of about 400 ps within a
       level and about 310 ps between levels.
     - flat timing across the levels (layout check)
     - not run yet
   * - DR-9
     - One word can complete two cells, and several banks can commit in one cycle.
     - minor
     - The ready queue takes two cells per cycle. Commits are one bit per bank.
     - ``+test=sizes`` (264-byte packet on lane 7), ``+test=held_bank``
     - not run yet
   * - DR-10
     - A return to an empty list, then a pop in the next cycle, took a stale head.
     - minor
     - The return loads the head register directly.
     - ``+test=requests`` (list drained and refilled, return and pop in one cycle)
     - not run yet
   * - DR-11
     - Link writes pile onto one macro when 32 open packets end together.
     - minor
     - Queues sized from the bound, a pick that would overflow its queue is not made, and descriptors wait for their
       link writes.
     - queue-overflow assertion in every bench run
     - not run yet
   * - DR-12
     - The partitions' reset asserted one stage after the top's, so ``egr_`` took requests while the top was in
       reset.
     - minor
     - Reset pipelines of equal depth.
     - ``+test=core_reset``, ``+test=both_resets`` (every port checked in the first reset cycle)
     - not run yet
   * - DR-13
     - A reset synchronizer on a scan chain shifts data into its domain's reset.
     - minor
     - Under ``test_mode`` the reset comes from the pin. Synchronizer first stages are not scanned.
     - scan shift simulation through every chain
     - not run yet
   * - DR-14
     - MBIST leaves every word at zero, so traffic after it would pop slot 0 repeatedly.
     - minor
     - MBIST only while disabled, and a core reset before ``CTRL.enable`` is accepted again.
     - ``+test=mbist``
     - not run yet
   * - DR-15
     - The trunk to p3 is about 1,000 um, 360 to 430 ps, which with a 300 ps partition tree passes the 710 ps
       ceiling.
     - minor
     - Trunk on wide M7 with a non-default rule, partition tree near 250 ps.
     - insertion-delay script on the routed levels (layout check)
     - not run yet
   * - DR-16
     - The SRAM inputs need 50 ps of hold at every corner, about five buffers per input.
     - minor
     - Macro clocks lead their registers by about 50 ps.
     - hold-buffer count in every run (layout check)
     - not run yet
   * - S-1
     - When a word may hold only one packet, an unaligned packet leaves the rest of its last word empty, and the MAC
       bus can't be filled at line rate.
     - serious
     - A word may carry the tail of one packet and the head of the next. The gather stores lanes unrotated and
       the drain rotates.
     - ``+test=sizes`` (every start lane)
     - not run yet
   * - S-2
     - Without a bound on how the MAC interleaves its ports, one port can fill its gather space, and a full buffer
       overwrote data.
     - serious
     - A port sends at most one word in any eight cycles, and a full gather drops and counts, never overwrites.
     - ``+test=overflow``, MAC rule asserted in every run
     - not run yet
   * - S-3
     - A previous-bank exclusion that never expires leaves the last free bank unusable, so free slots are stranded.
     - serious
     - The exclusion lasts one cycle.
     - ``make model`` (pick pipeline), ``+test=requests`` (list drained and refilled)
     - not run yet
   * - S-4
     - Stale returns and requests from before a core reset arrive after traffic restarts and free cells that were
       handed out again.
     - serious
     - Traffic stays disabled after a core reset until ``CTRL.enable`` is written, after the reader's flush.
     - ``+test=core_reset``, ``+test=both_resets``
     - not run yet
   * - S-5
     - A return in the same cycle as its cell's last request clears the map before the request's lookup, and the
       read is flagged unallocated.
     - minor
     - A return takes effect R = 4 cycles after the pins, so a request no later than the return is never flagged.
     - ``make model`` (cell ownership), ``+test=requests``
     - not run yet
   * - E-1
     - At full line rate, packets whose length modulo 64 is between 1 and 43 need more cell words than the crossbar
       carries: 51% more at 65 bytes, 15% at 257 bytes and 1% at 1,500 bytes.
     - serious
     - Open. It needs a wider crossbar, which is an architecture change. The block drops and counts the excess.
     - ``+test=overflow`` (drops counted, truncation flagged)
     - open
   * - E-2
     - A cell that starts on a lane other than 0 held five of its port's eight gather rows, so its first word had to be
       read within about 24 to 32 cycles. When all eight ports of a group complete cells together, the last waits
       about 28 cycles plus the pick loop, and ``+test=sizes`` cut 53 packets at 97.6% and 98.7% of the crossbar.
     - serious
     - The 64 rows are one pool shared by the eight ports, with a map of free rows and a link from each row of a cell
       to the next. At the envelope at most 44 rows are held, plus one for each pick the top misses while cells wait.
     - ingress unit bench (envelope phases with no drops, row ownership checked in every cycle); ``+test=sizes``
     - closed
   * - E-3
     - With the RTL's span of 13 + W cycles, at most 16 words are counted against a destination. A full-cell pick
       then finds no bank when three banks hold 5 words each and the fourth was popped in the previous cycle, and
       the rates at three and two banks rest on a span of 16. The top also can't run with three or two banks.
       ``BANKS`` reaches only the partitions, and the writer keeps four banks per destination, so it picks banks
       whose words the partitions drop. The workload then stops, with 0 cell writes and 0 read words per kcycle
       against 750 and 3000 at three banks and 500 and 2000 at two.
     - minor
     - The pick waits one cycle. ``ibw_top`` has its own ``BANKS``, from which the free lists leave the missing banks
       empty and the scheduler chooses only banks below it, with the cell index and the ports unchanged. The
       testbench and its model follow the count. The workload gives 1000 and 4000 at four banks, 996 and 4000 at
       three and 785 and 3051 at two, the last with the excess over half of line rate dropped. At four banks the
       synthesized top is unchanged. No run measures a mix of full and one-word cells at three or two banks.
     - ``make model`` (pick pipeline, reduced size), ``+test=held_bank``, ``+test=workload``, ``make rates``
     - closed

Clock plan review
=================

The figures are from the routed top of commit 39ac9cf (flat timing of both levels, extracted wires, no derate)
unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - C-1
     - From the west port, 1,030 um of trunk at the west half's 0.39 ps a micron, a 28 ps drop and a 250 ps
       partition tree come to about 708 ps at the slow corner, so the 710 ps ceiling has no margin. The pins of
       ``u_part2`` and ``u_part3`` arrived 52 to 63 ps after those of ``u_part0`` and ``u_part1``.
     - blocker
     - The trunk's rule keeps double spacing only, which the router now keeps (32 um written as taper against
       2,405 um), and the copy of a branch for the band takes its own repeater beside the middle line's last, so the
       middle node drives two equal half lines. The ``clk`` port stays at the west end, as the plan fixes it. The
       insertion target stays open until the partition tree reaches 250 ps.
     - ``make check-clock``
     - open
   * - C-2
     - The band was aimed at the latest partition register (312 ps from the pin in the view) instead of their mean
       (292 ps). A band tree of cells (fast over slow 0.645) and buffer pads (0.58) against the partition's tree
       (0.71) still lead the partitions by 20 to 40 ps at the fast corner once the slow corner is matched.
     - major
     - The partition's abstract stage writes the mean register arrival at each corner, and the top aims at it. A
       band group takes part of its padding as lines of trunk repeaters (0.76), in the share that matches the fast
       corner too.
     - ``make check-clock``, sign-off ``clocks``
     - fixed in the flow
   * - C-3
     - Between a partition and the band the unshared clock paths are about 554 ps on each side at the slow corner,
       so the 5% derate costs about 55 ps, against the 25 ps that the budget carried. Paths from the middle of the
       band to the east port registers lose their common path from 398 to 270 ps (55 against 41 ps of derate).
       ``ctl_clk`` and ``clk`` share no clock path at all (82 ps at the slow corner).
     - major
     - The budget between levels carries 55 ps of derate (section Timing budgets). Only the east port registers
       hang on the east node. The two clock ports share no path by their nature.
     - sign-off ``slack``
     - budget corrected
   * - C-4
     - Regions cut by x put the link-table registers and macros near ``u_part0`` and ``u_part3`` on the west and
       east trees, while the plan puts the link table on the middle tree.
     - major
     - Groups are chosen by name. The east port registers form one group, and every other band register is on the
       middle tree.
     - the tree script's report
     - fixed in the flow
   * - C-5
     - The register files' clock lead is set at the slow corner. On the old top it was 43.7 to 84.7 ps there and
       -31.5 to 43.0 ps at the fast corner, where the macros' 50 ps input hold (a typical view only) matters most.
       Link-table macros far from any early branch get long lines, whose delay scales unlike the tree's.
     - major
     - None yet. Hold repair covers the macro inputs, and its buffers at macro inputs are counted in every run.
     - ``make check-clock`` (SRAM clock lead), hold buffer count
     - open
   * - C-6
     - The band's copy of a branch ended 157 um east of the middle, 3 um from ``u_part2``'s drop, and its first
       repeater loaded the middle node's east half line.
     - major
     - The copy runs out east, north and back to the middle on legs of its own, and its first repeater takes the
       middle line's last input beside it.
     - the tree script's report
     - fixed in the flow
   * - C-7
     - Chain 3 (the slave's ``ctl_clk`` registers) was timed on ``clk`` at the scan ports, which gave the shift hold
       miss at ``scan_in[3]``. The specification called transfers between the clocks single-cycle paths of
       ``ctl_clk``, while the constraints time them at 640 ps.
     - major
     - Chain 3's ports are timed on ``ctl_clk``. The specification now says that transfers are timed between the
       nearest edges, 640 ps. The copy of the trunk for ``ctl_clk`` keeps its offset to ``clk`` across corners,
       and the integration notes state that both clock ports must rise together.
     - sign-off ``slack`` (shift)
     - fixed
   * - C-8
     - Chains run across the band's groups, whose clock paths share only the trunk, and the top repaired hold in
       ``func`` mode only. No lockup latch is placed, although the specification said so.
     - major
     - The top repairs hold from the scan inputs in ``shift`` mode, with every case analysis of the ``func`` read
       freed first, which the earlier repair in ``shift`` mode had kept. A chain never mixes clocks, so no lockup latch is needed, and the
       specification now says so.
     - sign-off ``slack`` (shift)
     - fixed in the flow
   * - C-9
     - The routed-arrival term moves every group alike, padding piled up at the drops above the partition pins,
       the partition's tree fell back to its budget without a view, and nothing checks the trunk's spacing rule.
     - minor
     - Wire pads stand on a row north of the trunk, a missing view stops the tree step, and the term's comment
       says what it does. The spacing rule is the router's alone, which sign-off holds to ordinary spacing.
     - the tree script's report
     - fixed, except the spacing check
