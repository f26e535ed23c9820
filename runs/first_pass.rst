First full pass
===============

Partition
---------

The partition was taken from synthesis to GDS and its three timing views by ``make abstract-part`` at commit
cd8065d (``THREADS=4``), and the sign-off command was then run on the result in both modes. This RTL carries the
shared gather pool and the retimed bank write path. The same figures came out of an earlier run of the same
files with six threads.

The clock stage copies every clock gate once for each cluster of about 32 registers (1,605 copies), buffers
``test_mode``, ``scan_en`` and the gates' test enables before the tree (164 buffers), and gives each SRAM a buffer
chain of its own from the ungated tree, sized to lead the register median by about 75 ps. Setup and hold are
repaired with the slow and fast corners in one session, because the partition has no generated clock. After
detailed routing, timing is repaired again on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps), slow
     - Hold WNS (ps), fast
     - Hold buffers
     - Cells
   * - clock tree, repaired
     - -29.9 / -3,942
     - -9.0
     - 7,082
     - 121,086
   * - global route
     - -47.3 / -5,823
     - -17.2
     - 7,082
     - 121,086
   * - global route, repaired
     - -36.9 / -5,584
     - -7.1
     - 12,240
     - 126,768
   * - final, extracted
     - -33.8 / -3,858
     - -2.6
     - 12,243
     - 126,771

- Synthesis gave 92,083 cells (36,647 flops, 56 clock gates), 21% over the planned 76,000. The die is
  305.856 x 254.880 um (core 301.536 x 250.560 um, 75,553 um2), and cells fill 66% of the core after routing.
- Insertion delay at the registers is 322 / 341 / 362 ps (min, median, max) at the slow corner against the 250 ps
  that the partition's share of the 650 ps budget allows. The tree builder makes 9 to 11 levels whatever its
  settings. The SRAM clocks lead the register median by 53 to 86 ps, and no hold buffer sits at an SRAM input.
- Global routing ends with no overflow (30% of M2 to M6 used), and the router reports no violation.
- SLVT cells are 14.7% of the final standard cells.
- The stages after placement take about five minutes on four threads, under 4 GB.

Partition sign-off
------------------

``signoff run signoff/ibw_part.toml`` on this layout (``build/signoff/ibw_part``) fails on these items:

.. code-block:: text

   FAIL  structure    unread_input: 30 unread inputs (reg_wdata[31:2]; since allowed with its reason)
   FAIL  electrical   slew/func/SS: 775 pins over; worst u_encode.push_data[1675]/SE 0.4955 ns (at most 0.32)
   FAIL  electrical   port_buffers: 7 ports meet logic with no buffer: lnk_rsp_bytes[8], lnk_rsp_next[2] ...
   FAIL  slack        setup/func/SS: -0.024898 ns, egr_req_cell[6] to u_read.bank_read[3]; 253 endpoints
   FAIL  slack        hold/func/FF: -0.004998 ns, reg_addr[4] to u_regs.read_page[1]; 3 endpoints
   FAIL  slack        hold/shift/SS: -0.003535 ns, scan_in[7] to a stored_data SI pin; 1 endpoint
   FAIL  ir           drop/VDD: 2.9429 % (at most 0.8), 20.6 mV at u_ingress.u_gather.g_lane[5].u_rf.u_macro

Lock, size, design, bench, coverage, mutants, gate simulation, equivalence, rtl, crossings, placement, grid,
corners, parasitics, power, macros, routing, DRC and LVS pass. When this record was first written, 105 minutes
into the run, the checks clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported.
The same layout, rebuilt from the same files with identical figures, was then given those checks alone
(``--only clocks,sdc,constrained,exceptions,levels,goals,faults,record``, 107 minutes on two jobs):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       runs/signoff.csv has no row for ibw_part: run once with --record, and commit it

The verdict of the first pass is therefore a fail on structure (since allowed), electrical, slack, ir and
record. The record item needs a full run with ``--record`` whose row is committed.

- The slew misses are the scan enable. Its buffer tree splits the port net and the clock gates' enables, but not
  the nets below the first buffers, which reach hundreds of ``SE`` pins each.
- Seven ``lnk_rsp`` inputs lost their port buffers in a repair.
- Setup misses by 25 ps on input paths into the read decision and on ``xbi_data`` into the encoder. With 341 ps of
  insertion, the budgets counted from the mean arrival leave these paths less than the ideal-clock placement
  showed.
- The drop is at the gather register files, which the trial of the grid also found (the grid trial record). It
  needs denser M5 over them.
- Our own equivalence check passes on the placed netlist but found no register relation on the final one within
  1,800 s, with or without the copied clock gates allowed. Sign-off's own equivalence check passes on it. The
  copied gates' latches have no partner in the RTL. The check now proves the final netlist in two links, RTL to
  the placed netlist and the placed netlist to the final one, where every flop keeps its name. Both links pass
  on this layout (36 s and 16 s, under 1 GB), and the self-test's copied gate on a wrong enable fails the second.
- The scan shift through all eight chains (4,580 and 4,581 flops) and the four-state reset pass on the final
  netlist, once the gate-level models gained empty modules for the filler cells.

Not run on this layout: the flat timing and the insertion script over both levels, which need the routed top.

Top
---

The top was taken through its clock tree, routing and GDS on the partition views written from an earlier final
partition of the same RTL (partition tree 344.9 ps), with the floorplan, clock script and settings that commit
94878bb holds, but with a route stage driven from a script outside the repository: the repair on global routes and the second global
route were left out, because at the top the repair adds about 10,000 cells and the second global route stops the
stage. The grid of that run was the first one, without the trial's mesh, and it was not run again with the mesh.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps), slow
     - Hold WNS / TNS (ps), fast
     - Other
   * - placement, ideal clocks
     - -74.8 / -12,842
     - -
     - checks clean
   * - clock tree, repaired
     - -102.4 / -93,598
     - -66.7 / -105,735
     - 694 hold buffers, 157 at macros
   * - global route
     - -262.1
     - -167.4
     - overflow on 88,674 gcell edges at 70% capacity
   * - detailed route
     - -
     - -
     - 295 router violations

- The trunk runs from the west ``clk`` pin to a node above each partition's clock pin on M6 (east to west) and M7
  (north to south) with a double width and spacing rule, and the band's taps share it. The partition pins are
  reached at 396 to 398 ps, so with the partition's own tree the partition registers sit at about 743 ps, 33 ps
  over the 710 ps ceiling. Band registers are at 730 to 752 ps. The register files lead their registers by 42 to
  56 ps after a fix that the routed run predates.
- About 3,700 wires cross the middle of the band on M2, M4 and M6, and the partitions' crossbar pins crowd the
  band's lowest rows. A taller band (172.8 um) did not help. The router's violations sit in those rows and at the
  link macros.

Sign-off's timing check (``--only timing``) on that top:

.. code-block:: text

   FAIL  parasitics   one net without parasitics (extraction refused 53 shorts)
   FAIL  electrical   8,539 ports reach logic with no buffer; u_part3 scan_in up to 4.2 ns of slew
   FAIL  slack        func/SS setup -267.7 ps (u_part3 xbo_cell to u_crossbar.band_cell), 2,559 endpoints
   FAIL  slack        func/FF hold -178.4 ps, south ports straight into a partition, 3,029 endpoints
   PASS  corners

The hold misses run from the south ports into the partitions, where the top has no room for cells, so they must
be met inside the partition. The ``desc`` output registers sit far from their ports (-60 to -200 ps), and
``ctl_clk`` arrives 131 ps before ``clk`` after routing (-33 ps from ``u_regs`` to ``u_axi``).

What the closure work must fix first
------------------------------------

- The partition's tree: 341 ps against 250 ps puts every partition register over the 710 ps ceiling.
- The band's routing: the crossbar's crossing of the band and the pin rows above the partitions, before any
  timing work at the top.
- Hold at the south ports inside the partition, and a scan enable tree down to the leaves.
- Denser M5 over the partition's gather register files for the drop.
