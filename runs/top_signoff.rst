Sign-off of the top on the RTL freeze layout
============================================

The sign-off command (``signoff`` 1.6d) ran on the routed top of commit 39ac9cf, the layout of the last RTL change
and RTL freeze record, with the top's sign-off configuration of commit 0edd02e; the runs of the third working
session below used that configuration with ``patience = 4`` added (commit 9271e06), which changes only the time-out of
each tool run, and the last two of them also with the partition's GDS named in its ``[[macro]]`` entry (commit 1b2bb64),
which makes the partition a hardened block to lvs and levels. The build is the one that
``make finish-top THREADS=4`` made at 39ac9cf. All runs were started from the project's root on one machine of
15 cores and 47 GB.

What ran
--------

No whole run of the top completed. The checks came out of several runs, each stopped or finished as below; a run
with ``--only`` is no sign-off (SIGNOFF PARTIAL), and none of them wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Ended
     - Checks that reported
   * - whole, ``-j 2 --record``
     - stopped by the project's memory guard after 61 minutes, with under 0.6 GB free: the grid check, two
       timing sessions and the DRC windows ran together
     - lock, size, structure, design, equiv, rtl, bench (15 of 15), coverage, gatesim (22 of 22), placement
       (4 of 4): all pass
   * - ``--only mutants``
     - finished in 28 minutes
     - mutants pass: 27 of 30, 18 of 20 control
   * - ``--only parasitics,power,ir,electrical,slack,corners,clocks,sdc,constrained,exceptions,levels,goals -j 2``
     - stopped by the memory guard after 96 minutes, when a second run (routing, macros and lvs) started beside it
       while the drop analysis held 16 GB
     - parasitics (3 of 3), power (4 of 4) and corners (11 of 11) pass; electrical is open (6 of 13) and slack
       is open (32 of 42), both on their pending rows
   * - ``--only drc -j 12``, twice
     - each stopped by the memory guard beside another run, at 684 and 240 of 1,050 windows (the whole run had
       reached 28)
     - none
   * - ``--only routing,macros,lvs -j 1``, twice
     - each stopped by the memory guard beside another run
     - none
   * - ``--only drc -j 12``, alone for its window cutting (a second working session)
     - finished in 98 minutes (5,883 s)
     - drc passes (3 of 3)
   * - ``--only parasitics,power,ir,electrical,slack,corners,clocks,sdc,constrained,exceptions,levels,goals -j 1``,
       beside the DRC run
     - stopped by the memory guard after 59 minutes, when its first timing session (15 GB) met the DRC's window
       cutting (15 GB) and its own 9 GB
     - power passes (4 of 4)
   * - ``--only routing,antenna,macros -j 1``, beside the DRC windows
     - stopped by the memory guard after 29 minutes, in the grid connectivity check (12 GB) that macros calls for
     - antenna: not applicable, the kit has no antenna rules
   * - ``--only lvs -j 1``, beside the timing run below
     - stopped by the memory guard after 27 minutes, when its trace of the GDS's wires had reached 33 GB
     - none
   * - ``--only parasitics,power,ir,electrical,slack,corners,clocks,sdc,constrained,exceptions,levels,goals -j 1``,
       started when the DRC run ended
     - the audit of the func session's path exceptions, which sdc, constrained, exceptions and clocks read, ran
       into the command's 60-minute limit for one tool run and ended in an error ("openroad had not finished after
       60 minutes"); the shift session's audit then ran for 62 minutes. The run ended after 4 hours 16
       minutes with SIGNOFF FAIL (no sign-off: a run with ``--only``)
     - parasitics (3 of 3), power (4 of 4) and corners (11 of 11) pass; electrical (6 of 13) and slack (32 of 42)
       are open with the same figures as the first run of this group; the drop analysis of VDD logged 3.59%
       (25.1 mV) again; ir is open on its pending row: VDD 3.59% (25.1 mV at a free-list register, 622.6, 384.8 um) and VSS 3.58%
       (25.1 mV at ``clock_files_east_0_drive_1``, 1,148.9, 385.0 um) against 1.6%; clocks, sdc, constrained and
       exceptions end in ERROR on the audit's time-out; levels is not applicable (the configuration did not yet
       name the partition's GDS, so no macro was a hardened block); goals ends in ERROR because a run with ``--only`` measures no bench figures
   * - ``--only routing -j 1``, twice, beside the timing run
     - both stopped by the memory guard (after 19 and 58 minutes) when the timing run's grid check of VSS (12 GB)
       and then its drop analysis of VSS (16 GB) started; the second had checked 15 of its 16 strips
     - none (see Routing below)
   * - ``--only clocks,sdc,constrained,exceptions -j 2`` with ``patience = 4`` (a third working session), alone at
       first
     - finished in 3 hours 40 minutes (13,180 s): extraction and the six timing sessions took 56 minutes, then the
       path-exception audit of the func session 80 minutes and that of the shift session 80 minutes, one after the
       other; SIGNOFF FAIL (no sign-off: a run with ``--only``)
     - sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) pass; clocks fails (14 of 16) on the port
       skew of clk at the typical and fast corners in func mode, now on a pending row (see Clocks below)
   * - ``--only bench,goals -j 2``, beside the run above
     - finished in under 5 minutes (bench 162 s)
     - bench passes (15 of 15); goals passes (2 of 2): 1,000 cell writes and 4,000 read words a thousand cycles
       against at least 1,000 and 4,000
   * - ``--only routing -j 1``, beside the path-exception audits
     - finished in 98 minutes (5,898 s)
     - routing passes (6 of 6; see Routing below)
   * - ``--only macros -j 1``, beside the shift session's audit
     - finished in 19 minutes (1,138 s)
     - macros passes (15 of 15): placement, grid, supply connection and the LEF, Liberty and model of the partition
       and both register files agree
   * - ``--only lvs -j 1``, beside the shift session's audit
     - stopped by the memory guard after 22 minutes, when the command's trace of the GDS rose from 22 to over 38 GB
       within a minute beside the audit (6 GB)
     - none
   * - ``--only macros,lvs,levels -j 1``, alone, with the partition's GDS named in its ``[[macro]]`` entry
       (hardened block)
     - stopped by hand after 10 minutes, when the grid check (12 GB) ran beside the command's 20 GB and LVS's rise
       was still to come
     - none
   * - ``--only lvs,levels -j 1``, alone, same configuration
     - finished in 39 minutes (2,340 s); the command's process peaked near 42 GB (5 GB left on the machine)
     - lvs passes (7 of 7); levels fails (0 of 1): the partition's last whole run says FAIL
   * - ``--only frozen,rebuilt,faults -j 1``
     - finished in seconds
     - all three not applicable: the configuration freezes nothing and lists no rebuilt view and no planted fault

Crossings passed (5 of 5) in a run of its own on this layout, after the configuration listed them (RTL freeze
record). The grid check passed (7 of 7) in the partial run of that record.

Two memory figures decide how the top's sign-off must be run here: the grid check holds the layout's shapes in the
command's own process (39 GB), and the DRC's window cutting holds 16 to 17 GB in it, beside 0.45 GB a window. Each
timing session and the drop analysis take 11 to 16 GB. The top's DRC is sampled on 1,050 windows of 10 um (a fifth
of the die, as the command's notes on ASAP7 state), about 12 windows a minute at 12 cores, so about 100 minutes on
its own. A whole run at ``-j 1`` with nothing else running, or ``drc`` first on its own, is what fits this machine.

Slack
-----

Sign-off times the top on the partition's Liberty views (``ibw_part``, one session a corner), not flat. Worst slack
and failing endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (register and input paths)
     - Output setup
     - Hold
   * - func SS
     - -86.0, 1,823 endpoints, TNS -64,280
     - -21.7, 28 endpoints
     - -49.5, 32 endpoints
   * - func TT
     - met
     - -7.6, 6 endpoints
     - -116.0, 2,172 endpoints, TNS -80,090
   * - func FF
     - met
     - -8.5, 4 endpoints
     - -158.8, 3,041 endpoints, TNS -239,310
   * - shift SS / TT / FF
     - +937.5 / +1,451.4 / +1,726.4
     - -
     - -81.1 / -116.0 / -158.8

The slack check's own summary lines (excerpt)::

    OPEN  slack        32 of 42 items passed
      fail setup/func/SS: -0.085999 ns (at least 0), u_part3/xbo_data[120] to u_crossbar.band_data[1656]$_DFF_P_/D;
           1823 of 48057 endpoints miss, by 64.28 ns in all
      fail output_setup/func/SS: -0.021699 ns (at least 0), u_part2/egr_rsp_bytes[3] to egr2_rsp_bytes[3];
           28 of 6529 endpoints miss
      fail hold/func/FF: -0.15875 ns (at least 0), egr2_req_cell[1] to u_part2/egr_req_cell[1];
           3041 of 48055 endpoints miss, by 239.3 ns in all
      fail hold/shift/SS: -0.081123 ns (at least 0), scan_in[3] to u_reset.u_ctl_sync.second$_DFF_P_/SI;
           33 of 48059 endpoints miss
      note: timed by the project's Liberty views as given, not flat: ibw_part

Grouped by start and end (from the slack table of each corner's report, worst per group):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - From
     - To
     - Worst (ps)
     - Endpoints
   * - SS setup
     - ``u_part3`` ``xbo_data``
     - crossbar band registers
     - -86.0
     - 86
   * - SS setup
     - ``mac0_data`` / ``mac1_data``
     - ``u_part0`` / ``u_part1``
     - -83.8 / -80.8
     - 512 / 512
   * - SS setup
     - ``mac0``/``mac1`` start, end, eop, ``egr0``/``egr1`` requests
     - ``u_part0`` / ``u_part1``
     - -74.2 to -60.2
     - 44
   * - SS setup
     - crossbar slices
     - ``u_part3``
     - -54.7
     - 42
   * - SS setup
     - ``u_part3`` ``reg_rdata``
     - ``u_regs``
     - -53.3
     - 18
   * - SS setup
     - ``mac3_data``
     - ``u_part3``
     - -39.7
     - 411
   * - FF hold
     - ``egr2`` and ``egr3`` request and reservation inputs
     - ``u_part2`` / ``u_part3``
     - -158.8 / -144.2
     - 13 / 13
   * - FF hold
     - ``mac2`` and ``mac3`` inputs
     - ``u_part2`` / ``u_part3``
     - -138.4 / -123.8
     - 528 / 528

The worst setup path shows the clock side of the miss: the clock reaches ``u_part3``'s pin at 608 ps and the
partition's output leaves at 1,070 ps (its own tree and clock-to-output), while the band register's clock arrives at
755 ps through ten padding buffers, the band's two roots and six tree levels; five repeaters carry the 370 ps of data. The misses are of the
kinds that the RTL freeze record and the project's clock and flat-timing checks named: the corner balance of the
band's buffer tree against the partitions' trunk wire (hold into ``u_part2`` and ``u_part3`` at the fast corner,
setup into ``u_part0`` and ``u_part1`` at the slow one), the ``mac`` port budgets, and the crossbar legs to
``u_part3``. The flow's final report of the same layout read -116.3 ps setup and -125.4 ps hold: sign-off's setup is
30 ps better and its hold 33 ps worse.

Clocks, constraints and exceptions
----------------------------------

Run ``--only clocks,sdc,constrained,exceptions -j 2`` (``build/signoff/ibw_top_tim4``), excerpt of its report::

    PASS  exceptions   3 of 3 items passed, 13171 s
    FAIL  clocks       14 of 16 items passed, 13173 s
      fail port_skew/func/TT/clk: 0.05752 ns (at most 0.032), east_fptr_cell[22]$_DFF_P_/CLK at 0.6789,
           mean 0.6214; 192 of 192 port registers over
      fail port_skew/func/FF/clk: 0.083933 ns (at most 0.032), east_desc_head[11]$_DFF_P_/CLK at 0.6019,
           mean 0.518; 192 of 192 port registers over
    PASS  constrained  19 of 19 items passed, 13174 s
      note: timed by set_max_delay alone, with no port budget: ctl_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 13180 s
    figures: timed_endpoints=1.0921e+05 exceptions=8 excepted_endpoints=82 max_delays_ns=6.92

The clock tree reaches 21,216 clock pins in each mode, with a worst clock slew of 31.1 ps against 60 ps. The port
skew of clk, among the 192 registers that the top's own ports reach, is 12.6 ps at the slow corner and passes; at
the typical and fast corners the worst register lies 57.5 and 83.9 ps from the group's mean arrival, against 32 ps
(5% of the period). ctl_clk's 108 port registers stay within 4.6 ps at every corner. In shift mode the limit is
250 ps and both clocks pass. The clock check's own figures: clock latency 808.1 ps (mean port-register arrival of
clk at the slow corner), clock skew 95.8 ps, both over the top's own registers only, not the partitions'. The skew that grows from the slow to the fast corner is the corner
balance of the band's buffer tree against the trunk wire that the slack section names for hold; the port registers
join the clock closure list, and the item stands on a pending row with these figures. The run was not recorded
(``--record`` belongs to a whole run).

Electrical
----------

Excerpt::

    OPEN  electrical   6 of 13 items passed
      fail slew/func/SS: 16 pins over; worst u_part1/scan_out[0] 0.3964 ns (at most 0.32),
           wire155997/A 0.3964 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Sixteen pins exceed the 320 ps slew limit at every corner (worst 396.4 ps slow, 363.5 typical, 347.4 fast), all on
the partitions' ``scan_out[0]`` nets and their wire repeaters. ``scan_in[3]`` has no port buffer: it feeds the
synchronizer's scan input directly, the same net that misses shift hold by 81.1 ps at the slow corner. The 20 ports
without placement buffers and the crossbar scan enables of the first pass no longer fail.

DRC
---

Run ``--only drc -j 12`` (``build/signoff/ibw_top_drc``), excerpt of its report::

    PASS  drc          3 of 3 items passed, 5883 s
      gds/wires: 0 wires, vias or pins of the database are missing from the GDS
      gds/cells: 0 cells differ between the GDS and the database
      deck: ran 258 rules
      note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
      note: the deck ran on 1050 of the die's 5248 windows; --seed draws others
      note: 1245019 markers lie in 15 rules that stock blocks break too, and are not judged

The deck ran on a sample of 1,050 of the die's 5,248 windows, so four fifths of the die were not checked by it;
another ``--seed`` draws other windows. The register-file macros are black boxes with their LEF pins only, so
nothing inside them is checked. The window cutting held 15 GB in the command's own process for the whole run,
beside 0.45 GB for each of the twelve windows at work.

Routing
-------

The routing check reads the routed nets back into the database and runs the router's own rule checker over the
die in strips of about 85 um, with tiles of 17 um, and then checks the strips again with tiles of 21 um, since a
tile's edge can part a via from its wire and give a false marker.
Run ``--only routing -j 1`` (``build/signoff/ibw_top_route2``), excerpt of its report::

    PASS  routing      6 of 6 items passed, 5898 s
      inside: 0 signal nets have a wire or pin wholly outside the die
      opens: 0 of 133293 signal nets open
      rules: 0 violations
      shorts: 0 shorts
      top_layer: 0 nets above M7
      top_supply_layer: 0 nets above M9
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

At 17 um tiles the 16 strips logged 378 markers (204 end-of-line keep-out, 66 minimum width, 43 metal spacing, 34
end-of-line spacing, 31 corner spacing), most of them slivers about 12 nm high on the rows y = 290.9, 320.9 and 269.9 um across
the band just north of the partitions; at 21 um tiles the same strips logged 78, none of them within 0.5 um of a
17 um marker on the same layer (compared from the two sets of reports), and the check's list of confirmed
violations is empty. The earlier run's 372 markers lay
on the same rows. By the note above, the wider spacing of the non-default rule on the clock trunk and the tree's root
nets was not itself checked. Wire length 2,705,231 um, 1,569,291 vias, with M4 and
M6 the busiest layers (919,491 and 863,871 um).

LVS and levels
--------------

Run ``--only lvs,levels -j 1`` (``build/signoff/ibw_top_lvs3``), excerpt of its report::

    PASS  lvs          7 of 7 items passed, 2340 s
      gds/wires: 0 wires, vias or pins of the database are missing from the GDS
      gds/cells: 0 cells differ between the GDS and the database
      wells: 0 n-wells reach no tap (fill every row)
      devices: 0 shapes on device layers are drawn over the cells
      ports: 0 of 8892 ports lack their label on their pin
      shorts: 0 shorts
      opens: 0 of 133295 nets open
      note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
      note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
      note: traced to their pins, and not checked inside: ibw_part
    FAIL  levels       0 of 1 items passed, 0 s
      fail ibw_part: build/signoff/ibw_part/report.json says FAIL

LVS traced the top's metal and vias to the pins of its cells, of the four partitions and of the register files;
inside the partitions it relies on the partition's own LVS, which passed in its whole run on the same GDS file.
Levels asks that whole run to say PASS (or OPEN, which leaves the top open). It said FAIL: its pending list then
still named the old setup miss and no electrical miss, so slack and electrical failed off the list. The list now
names both, and a new whole run of the partition is what levels needs; until then the item stands on a pending
row.

Not checked
-----------

- No whole run of the top: its checks come from the partial runs above, and none wrote ``runs/signoff.csv``, which
  holds only the partition's row. Every check of the top but record has now given a verdict on this layout (frozen,
  rebuilt and faults are not applicable in a run of their own: nothing is frozen, rebuilt or planted), with the
  configurations that the introduction names: drc, parasitics, power, ir, electrical, slack and corners ran before the
  longer time-out, which changes no figure, and every check but lvs and levels ran before the partition's GDS was
  named. Macros therefore did not compare the partition's GDS with its LEF.
- DRC is sampled (1,050 of 5,248 windows), the register files are black boxes to drc and lvs, and LVS extracts no
  devices on this kit.
- The routing check held the clock nets to the LEF's spacing, not to their non-default rule's.
- Levels fails until the partition has a new whole run that says OPEN or PASS.
