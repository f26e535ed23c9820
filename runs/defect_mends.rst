Defect mends and the new layout of both levels
==============================================

Four RTL defects and one constraint were mended together, and both levels were laid out again from synthesis.
Each defect has a check in the top-level testbench that failed on the RTL of commit 4e1a84f and passes on commit
82248c7. Bench figures come from ``tb/run_verilator.sh`` (Verilator, seed 1) and the unit benches from
``scripts/run_unit.sh``.

Line rate with one-word last cells
----------------------------------

With 300-byte packets at line rate on every port (every packet a full cell and a one-word cell, the crossbar loaded
to exactly one word a cycle), packets were refused from about 230 cycles after the start. The writer put two
entries in a source's link write queue for a last cell that was not the packet's first (the predecessor's link and
the cell's own end entry), the queue emptied one a cycle, and the scheduler withheld the source's next request while
the count stood near the queue's depth. Runs of one-word last cells were then picked only every second cycle, and
the crossbar never made up the cycles. Each pick or closing record now makes one entry that holds both writes of a
last cell, each write competes for its macro on its own, and the gate counts one entry a pick.

A longer run (250 packets a port) then refused 9 packets from cycle 6,616. Two rules of the pick lost destination
cycles. A destination picked this cycle was offered a four-word cell the next cycle only if two banks could take it,
since the bank picked now is known too late to be left out exactly. And one-word cells, spread by free slots, left
every bank that could be picked at five words or more. The free lists now give, for each bank, whether another bank
can take the next cell, built from registers beside the match and selected by the one-word pick's bank, and a
one-word cell goes first to a bank that has no room for a full cell.

.. list-table::
   :header-rows: 1

   * - ``line_rate`` phase
     - 4e1a84f
     - link queue mended (f6c194d)
     - 82248c7
   * - 300 bytes, line rate, 30 packets a port
     - 96 packets cut or refused, ``DROP_WORDS`` +480, ``LINK_STALLS`` +155
     - 0
     - 0
   * - 300 bytes, line rate, 250 packets a port
     - not run
     - 9 refused, ``DROP_WORDS`` +45, ``LINK_STALLS`` +1
     - 0
   * - 320 bytes without gap
     - refusals
     - 0
     - 0
   * - 556 bytes (cells of 4, 4 and 1 words)
     - 104 packets, 168 words
     - 0
     - 0
   * - 812 bytes (4, 4, 4 and 1 words)
     - 32 packets, 176 words
     - 0
     - 0
   * - 257 bytes at 86.6% of line rate
     - refusals
     - 0
     - 0

The unit bench's ``short_last`` phase (every port of a source starts a 300-byte packet at once) gave 1,392 cell
writes per kcycle and 262 link stalls on 4e1a84f, 1,575 and 0 with the link queue mended, and 1,600, the sources'
full rate, on 82248c7. A monitor of lost destination cycles in a scratch copy of the long run counted 87 after a
one-word pick and 42 without a bank with room on f6c194d, and none on 82248c7. The specification's argument that
every full-cell pick finds a bank is not proven for the new order, only observed.

``held_bank`` had checked that ``LINK_STALLS`` counts while 32 two-cell packets end together. That traffic cannot
fill a queue now, so the check asks instead that the counter stays still, which it does not on the old link queue
(+2).

Store held by open packets
--------------------------

When 32 ports start 9,216-byte packets together, 1,152 cells are needed and the store has 1,024. Every slot was held
by an open packet, the closing records of the packets that the gather buffers had truncated waited behind cell
records that needed a slot, and no descriptor ever left. The scheduler now counts the cells picked for each port's
open packet. When the count reaches the store's size, a head cell that waits for a slot closes its packet instead:
the packet is described as truncated with its stored cells, and the cell and every later record of the packet are
granted with ``sch_grant_drop`` (drained from the gather buffer, none of its words sent) or popped. The partition
counts the packet on ``sch_drop_count``. Both are new inputs at the partition's north edge.

The ``overflow`` run now ends with two 9,216-byte packets a port started together on every port, the first on lane
1 + (q mod 5). On 4e1a84f it stopped with no descriptor for 1,000 cycles, 64 packets due and no free slot. On
82248c7, 60 packets are cut or refused (4 of them by the writer inside a bus word), every other packet is described
and every free count reads 64 at the end.

Enable edge of egress requests and the shared word of an unopened packet
------------------------------------------------------------------------

A reservation was taken by the enable of the cycle after it was on the pins, and a request was not judged by the
enable at all, so requests followed ``CTRL.enable`` one cycle after MAC words and returns. Both are now judged by the
enable of their own cycle. The new phase of ``headers`` writes the enable while every partition has a reserved
request in every cycle: on 4e1a84f the request of cycle w+8 was performed after the enable (its reservation in w+6)
and that of w+7 after the disable, and on 82248c7 the first performed request is in w+9 and the request of w+7 is
refused.

``DROP_WORDS`` left out a word that carries the tail of a packet that was never opened and the start of the next
one. The same phase checks the count: 12 where 13 words arrived after the edge on 4e1a84f, 13 on 82248c7.

North-edge budget
-----------------

The partition's north-edge delays came from a budget of 340 ps between levels, 30 ps more than the specification's
stage budget gives. They now follow it: 308 ps of logic and wire, 238 ps to the top and 70 ps to the partition, so
394 ps outside the pin (was 410).

Layout
------

Every run is ``make finish-top THREADS=4`` (the partition with ``make abstract-part``). Flow figures are the final
stage's (``final_figures.txt``), setup at the slow corner and hold at the fast one, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and scripts
     - Setup (ps)
     - Hold (ps)
     - Router
     - Cells
   * - partition 1
     - f07c162 (enable edge, ``DROP_WORDS``, north-edge budget)
     - -0.4
     - +2.9
     - 0
     - 128,862
   * - partition 2
     - 82248c7 (the two drop inputs)
     - -26.3
     - -3.4
     - 0
     - 130,730
   * - top 1
     - f07c162 with partition 1
     - -157.9
     - -33.1
     - 0
     - 123,479
   * - top 2
     - the link and store mends, partition 2, the clock's wire-pad line taken out
     - -116.1
     - -23.0
     - 0
     - 120,454
   * - top 3
     - 82248c7, partition 2
     - -260.1 after the repairs on global routes
     - -
     - 20,002 left, router stopped
     - 122,190 before routing
   * - top 4
     - top 3 with the strip above the crossbar pins closed by one blockage a partition
     - -
     - -
     - placement check failed
     - -
   * - top 5
     - 03e3b10, the strip closed row by row between the taps
     - -111.8
     - -23.6
     - 0
     - 121,270

The partition's setup and hold misses sit on port paths (below). Its sign-off on partition 2 (``--only
slack,electrical,ir -j 3``) gives setup -31.0 ps at the slow corner on 170 endpoints (``reg_addr`` into ``u_regs``
-31.0 ps, ``mac_data`` into the I0 registers -30.4 ps, ``xbi_data`` into the encoders -12.7 ps), hold met in both
modes, every port buffer in place and a drop of 0.847% VDD and 0.849% VSS. On ``reg_addr[4]`` the input buffer and
four hold buffers take 127 ps of the 173 ps from the pin, against the partition's 70 ps share, and the capturing register's clock comes 47 ps before
the mean that the budget counts from. The flow reads hold -3.4 ps on ``xbi_data`` inputs, where sign-off reads
+4.1 ps.

Top 1 missed setup by 157.9 ps on the crossbar legs into ``u_part3``. The band's middle group of registers needed
52 ps of padding at the tree stage, and its wire-pad line, measured once placed, came to 116 ps. That put the
group 64 ps past its target and about 60 ps after the partitions' registers when routed. A line longer than the
padding left is now taken out again and buffer pads make up the rest, and top 2 gives -116.1 ps, with ``mac`` inputs
into ``u_part0`` and ``u_part1`` as the worst paths.

Top 3 did not route. The repairs on global routes had put 6,989 cells into the soft strip of rows above the
partitions' pins, against 3,328 in top 2, most of them slew buffers on the crossbar legs near the pins of
``u_part0`` and ``u_part3``. The router started with 436,154 violations (25,419 in top 2), mostly shorts and
end-of-line spacing on M4 and M6 at those pins, and stopped with 20,002 after four starts. The strip above the
crossbar pins of each partition is now closed to cells by hard blockages. One blockage over each pin field (top 4)
also covered the strip's tap cells, which then lost their rows, so the blockages run row by row between the taps
(668 of them).

``make rates`` on 82248c7 gives 1000 cell writes and 4000 read words per kcycle at four banks, 996 and 4000 at three
and 828 and 3160 at two (785 and 3051 before the mends), against line rate, 3/4 and 1/2 of it.

Sign-off
--------

Partition, ``signoff run signoff/ibw_part.toml --record -j 6`` on partition 2 with the configuration as committed
(``build/signoff/ibw_part``, 78 minutes beside the top's DRC)::

    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.031017 ns (at least 0), reg_addr[4] to u_regs.read_page[3]$_DFF_P_/D;
           170 of 79407 endpoints miss, by 0.9196 ns in all
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 0.847 % (at most 0.8), 5.93 mV at clkbuf_4_11__f_clk (156.114, 131.49)
      fail drop/VSS: 0.84871 % (at most 0.8), 5.94 mV at clkbuf_4_11__f_clk (156.114, 131.76)
    PASS  sdc          20 of 20 items passed
    SIGNOFF OPEN ibw_part (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

Every other check passes: lock, size, structure, design, bench, coverage, crossings, equiv, lvs, placement, rtl,
grid, electrical, parasitics, gatesim, corners, power, macros, drc (162 of 806 sampled windows), mutants,
exceptions, clocks, constrained, routing and goals. Its ``--record`` wrote the same 20 figures to ``runs/signoff.csv``
as the first run on the same layout, which had failed sdc, since the configuration's north-edge budget still read
0.41 ns when it started; before it, a run had failed structure on seven loops through restored output buffers whose
nets had kept the ports' names (the finish stage now renames them, and the timing views came out byte for byte the
same).

Top, partial runs on top 5 (03e3b10), one or two at a time beside each other or the partition's run, under a memory
guard that stops a run when the machine has under 1 to 5 GB left:

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - ``--only lock,design,bench,coverage,mutants`` (``build/signoff/ibw_top.bench``)
     - 15 minutes
     - all five pass: bench 16 of 16, coverage 99.9% lines and 99.7% branches, mutants 27 of 30 and 18 of 20
   * - ``--only slack,electrical -j 1`` (``build/signoff/top_slack``)
     - 75 minutes
     - slack and electrical open (below)
   * - ``--only drc -j 8`` beside the partition's whole run (``build/signoff/top_drc``)
     - 131 minutes
     - drc passes (3 of 3) on 1,050 of the die's 5,248 sampled windows
   * - ``--only routing -j 1`` (``build/signoff/top_routing``)
     - 111 minutes; a first start beside the partition's run and the DRC windows was stopped by the guard after 7
     - routing passes (6 of 6)
   * - ``--only size,structure,equiv,rtl,crossings,gatesim -j 2`` (``build/signoff/top_logic``)
     - 9 minutes
     - all six pass: gate-level simulation 24 of 24, crossings 5 of 5
   * - ``--only levels -j 1`` after the partition's whole run (``build/signoff/top_levels``)
     - 2 minutes
     - levels open: the partition's run says OPEN
   * - ``--only lvs -j 1`` alone (``build/signoff/top_lvs``)
     - 43 minutes
     - lvs passes (7 of 7): the GDS's metal and vias traced to the pins of the cells, the partitions and the
       register files
   * - ``--only bench,size,goals -j 2`` (``build/signoff/top_goals``)
     - 4 minutes
     - bench and size pass; goals 2 of 3: the bench's cell writes and read words pass, and die area is not measured
       by these checks (error "this run measured no figure die_area_um2"), so goals has no verdict
   * - ``--only placement,bench,goals -j 1`` (``build/signoff/top_place``); a start as ``--only
       placement,macros,corners,parasitics`` beside the ir run was stopped by the guard in its fourth timing session
     - 8 minutes
     - placement (4 of 4), bench and goals (3 of 3, die area 510,962 um2 against 511,000) pass
   * - ``--only macros -j 2`` (``build/signoff/top_macros``)
     - 26 minutes
     - macros passes (15 of 15)
   * - ``--only power -j 2`` beside the macros run (``build/signoff/top_power``)
     - 22 minutes
     - power passes (4 of 4); each partition counts with the 415.4 mW of its own run
   * - ``--only ir -j 1`` (``build/signoff/top_ir``); two earlier starts beside the routing check were stopped by the
       guard
     - 84 minutes
     - ir open: VDD 5.58% and VSS 6.12% against 1.6% (below)
   * - ``--only clocks,sdc,constrained,exceptions,parasitics,corners -j 2`` alone at first
       (``build/signoff/top_timing``)
     - 5 hours 25 minutes (19,518 s): extraction and the six timing sessions 67 minutes, then the path-exception audit of the func
       session 136 minutes (beside the grid run for 28 of them) and that of the shift session 122 minutes
     - parasitics (3 of 3) and corners (11 of 11) pass (one set of RC rules serves the slow and the fast corner);
       sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) pass; clocks 16 of 17: every tree, slew and
       port skew item passes (port skew of clk 8.0, 7.7 and 6.4 ps at the slow, typical and fast corners in func
       mode against 32 ps), and the one failing item says that nothing fails under the pending row of port skew,
       which has been removed since (SIGNOFF FAIL, no sign-off: a run with ``--only``)
   * - ``--only grid -j 1`` beside the func session's path-exception audit (``build/signoff/top_grid``)
     - 28 minutes (1,685 s); the command's own process held 4.7 GB and its connectivity runs of VDD and VSS up to
       12 GB, about 17 GB in all
     - grid passes (7 of 7)

Excerpt of the slack and electrical run's report::

    OPEN  electrical   10 of 13 items passed
      fail slew/func/SS: 72 pins over; worst u_crossbar.band_data[1791]$_DFF_P_/SE 0.3813 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wvalid
    FAIL  slack        36 of 42 items passed
      fail output_setup/func/SS: -0.012963 ns (at least 0), u_part1/hdr_port[0] to hdr1_port[0]; 8 of 6529 endpoints miss
      fail setup/func/SS: -0.12504 ns (at least 0), u_crossbar.gen_slice[3].u_slice.xbi_data[8]$_DFF_P_/QN to
           u_part3/xbi_data[8]; 2902 of 48769 endpoints miss, by 163.3 ns in all
      fail hold/func/TT: -0.015659 ns (at least 0), egr1_req_cell[6] to u_part1/egr_req_cell[6]; 12 of 48767 endpoints miss
      fail hold/func/FF: -0.033752 ns (at least 0), egr1_req_cell[7] to u_part1/egr_req_cell[7]; 1181 of 48767
           endpoints miss, by 9.213 ns in all

Excerpt of the timing group's report::

    PASS  parasitics   3 of 3 items passed, 4038 s
    PASS  corners      11 of 11 items passed, 4038 s
    PASS  exceptions   3 of 3 items passed, 19509 s
    FAIL  clocks       16 of 17 items passed, 19510 s
      fail pending/port_skew/func/*: nothing fails under the pending row ibw_top:clocks:port_skew/func/*: remove the row
    PASS  constrained  19 of 19 items passed, 19511 s
      note: timed by set_max_delay alone, with no port budget: ctl_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 19518 s

Excerpt of the ir run's report::

    OPEN  ir           0 of 2 items passed, 5014 s
      fail drop/VDD: 5.58 % (at most 1.6), 39.1 mV at u_part1 (478.224, 133.737)
      fail drop/VSS: 6.1173 % (at most 1.6), 42.8 mV at u_part2 (792.72, 133.353)
      note: static, with ideal supplies: VDD at the 832 points of power.sources; VSS at the 832 points of power.sources

This is the first ir run at the top with the partitions named as hardened blocks by their GDS; the 3.59% and 3.58%
of the RTL freeze layout came before that. In its voltage and current tables (``ir/VDD.voltage.csv``,
``ir/VDD.current.csv``) each partition is one node at the middle of its outline, and its whole current enters the M6
strap there (11.3 mA in the strap beside the node of ``u_part1``), so the worst points are the four partitions'
nodes (VDD 39.1, 38.6, 29.8 and 24.9 mV at ``u_part1``, ``u_part2``, ``u_part0`` and ``u_part3``). The top's own cells
reach 23.5 mV (3.35%) VDD at 475.7, 2.4 um and 25.3 mV (3.61%) VSS at 1,148.9, 385.0 um, where the RTL freeze
layout had its worst VSS point; both are over the 1.6% share as before, and no grid work has been done at the top.

The slack run failed on the output setup miss, which no pending row named; the row is now there with the others.
The grid check held about 17 GB in all on this layout, so it ran beside the path-exception audit. The clocks check
has not been run again with the port skew row removed. No whole top run was made (it does not fit 47 GB with its checks side by side). ``make gate``
(scan shift, four-state reset, MBIST and equivalence with their self-tests), ``make check-clock`` (registers at
685.7 to 779.8 ps at the slow corner, skew bands 94.1, 79.4 and 73.4 ps) and ``make check-slvt`` (13.7% and 27.0%)
ran on the routed levels. ``make flat-timing`` on the routed levels gives setup -101.4 ps at the slow corner from the
top's registers into ``u_part3`` (456 endpoints), -90.9 ps from the ``mac`` ports into ``u_part0`` and -84.6 ps from
the partitions to the top's ports, and hold -8.3 ps at the fast corner from the ports into ``u_part1`` in both modes.
