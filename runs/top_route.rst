Top routed through the make flow
================================

The top now goes from synthesis to GDS through ``make finish-top THREADS=4`` and the committed scripts, with no
router violation. The figures below come from that run on commit 7c28cc5 with the changes of this record in the
working tree, on the partition views that the partition's own make builds from the same commit (its
route, finish and views were run again and came out unchanged). Setup is at the slow corner, hold at the fast one,
both on the flow's extraction, not sign-off's.

Congestion in the band
----------------------

The route of the first pass was planned with global-route capacity cut by 0.3 on M2 to M7 and by 0.5 more over the
escape strip. On this netlist that plan alone puts 79,067 gcell edges over the reduced capacity, nearly all in the
escape strip and the rows above the partitions' pins, while every one of them still has free tracks. With no cut
the same placement routes globally with no overflow. The router's own estimate of what detailed routing can fill
is the better guide here, and it showed where the band is short:

- Guides of that route carry about 3,200 wires across the cuts in the middle of the band, against the 2,200 that
  the band height was first derived from. The crossbar's four buses meet its own fan-out there.
- The tightest gcells are beside the link and free-list macros, which close M2 to M4 over 28 to 34 um of the
  band's height.

We judged the band height at global route on the placed top, with the descriptor registers moved to the east
edge in all four trials:

.. list-table::
   :header-rows: 1

   * - Band (um)
     - Setup WNS after placement (ps)
     - Tightest gcell (% of detailed-route fill)
     - Die above 100%
   * - 120.96
     - -67.4
     - 121
     - 2.8%
   * - 138.24
     - +0.8
     - 121
     - 1.0%
   * - 146.88
     - -3.9
     - 119
     - 1.0%
   * - 155.52
     - -33.5
     - 119
     - 0.8%

The band is now 138.24 um. Beyond that the crowded area hardly shrinks, since what is left stands at the macros'
pin edges. The placement WNS of the other trials moves by up to 90 ps from run to run in the scheduler's deep
logic, so it did not decide.

- The global router keeps off M7 over the partitions and off M4 and M6 in the strip south of them. The routing
  blockages of that strip are gone: with the port buffers there they caused 454 of the first routed run's
  violations, where the ports' short nets jog.
- The first detailed route still stops with violations in the band (253 in one run, 235 in the last), which a
  second pass from its own wires clears. ``flow/route.tcl`` now runs that pass when the router leaves violations,
  and fails if the router wrote no report.
- With the capacity cut of 0.05 that the run before the last used, 5 and 8 gcell edges stood over the reduced
  capacity, all with free tracks. The last run counts the tracks as they are and ends both global routes with no
  overflow. Its tightest gcell asks for 117% of what detailed routing fills with ease, and 2.5% of the die for over
  100%.

Ports, east registers and scan
------------------------------

- Every port whose net ran straight to a partition pin has a BUFx4 of its own: 8,500 south ports in a 4.32 um strip
  of rows under the partitions, legalized once by the floorplan script and held, and the 64 scan ports of the
  partitions' chains at the west edge. Spread by global placement, the south buffers pulled the crossbar into a
  thin line along the band's lowest rows (wire estimate 4.4 m against 2.5 m).
- The descriptor output registers join the pointer-return registers in the strip at the east edge. The
  descriptor paths went from -226.7 ps to met at placement, where the wire from the pending tables to the strip
  has 26 ps to spare.
- The scan inputs are held by case analysis in func mode, so their nets were never repaired. The repair on global
  routes now buffers them too.

Clock
-----

After routing, each tap arrived later than the clock script had estimated by about 0.15 ps for every micron of
trunk ahead of it (measured on a routed trial of the 138.24 um band):

.. list-table::
   :header-rows: 1

   * - Tap
     - Trunk (um)
     - Later after routing (ps)
   * - partitions 0 to 3
     - about 1,100
     - 154 to 181
   * - band, middle
     - 632
     - 114
   * - band, west and east
     - 1,070 to 1,100
     - 122 to 159
   * - control clock
     - 0
     - -7

The script now pads every tap to its target as it will arrive once routed, so ``ctl_clk`` gets the padding that it
lacked. The spread of insertion delay over all registers, the partitions' with their own tree of 345 ps, fell
from 235 ps on that trial to 52.7 ps. All registers sit at 867 to 920 ps, far above the 710 ps ceiling, because
the partitions' registers do and the band follows them. The stage reports now count a partition's clock pin with
its own tree added.

Hold is no longer repaired on global routes at the top. There the trunk read up to 250 ps late at the partitions,
and hold repair on those figures put in 7,034 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This run
   * - Route script
     - outside the repository
     - ``flow/route.tcl``
   * - Die (um)
     - 1,271.808 x 380.160
     - 1,271.808 x 401.760
   * - Global-route overflow
     - 88,674 edges (at 70% capacity)
     - none
   * - Router violations
     - 295
     - 0
   * - Setup WNS / TNS (ps)
     - -262.1 at global route
     - -143.3 / -125,763, extracted
   * - Hold WNS (ps)
     - -167.4 at global route
     - -148.3, extracted
   * - Insertion min / median / max (ps)
     - 396 to 752 (partitions at their pins)
     - 867 / 901 / 920, partitions with their tree
   * - Ports without a buffer
     - 8,539 (sign-off)
     - 20 (sign-off)
   * - Cells, hold buffers
     - -
     - 117,443, 2,567

Open
----

- Setup: south inputs into the partitions (``egr_req_cell[6]`` -143 ps, ``mac_data[387]`` -102 ps), and the
  scheduler's request and the commit logic (-129 and -124 ps, up to 19 levels).
- Hold: ``mac2`` ports into ``u_part2`` (-108 ps, for the partition) and the pointer-return inputs into their east
  registers (-148 ps at the fast corner). The east registers hang on the band's east line, a wire of about 460 um
  that is slower against the padded middle at the fast corner than at the slow one, where the padding was
  aimed.
- The first scan output of each partition drives its pin at 875 ps of slew.
- Every register is 160 to 220 ps over the insertion ceiling while the partition's tree is 345 ps.
- The first scan output of each partition, and the scan enables of the crossbar's flops (377 ps), break the slew
  limit. Sign-off counts 121 pins over at SS.
- Sign-off finds 20 ports without a buffer (``axi_bready`` and pointer-return inputs), whose placement buffers a
  later repair took out.

Sign-off's timing
-----------------

``signoff run signoff/ibw_top.toml -j 4 --only slack,electrical,clocks`` on this layout, with the bumps of
``scripts/bumps.py`` as 16 um pads (``build/signoff/top_slack``), reported slack and electrical after 55 minutes:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 121 pins over; worst u_part1/scan_out[0] 0.8747 ns (at most 0.32)
         fail port_buffers: 20 ports meet logic with no buffer or pad between: axi_bready, fptr0_cell[1] ...
   OPEN  slack        33 of 42 items passed
         fail setup/func/SS: -0.13014 ns, u_part3/reg_rdata[24] to u_regs.relay_rdata[3][24]; 2263 endpoints
         fail output_setup/func/SS: -0.017152 ns, u_part2/egr_rsp_bytes[6] to egr2_rsp_bytes[6]; 8 endpoints
         fail hold/func/FF: -0.18906 ns, fptr3_cell[6] to east_fptr_cell[30]; 2917 endpoints

The crossbar leg from ``u_part3`` to its band register is at -121 ps at SS (-267.7 ps in the first pass). No
scan input is over the slew limit any more. The clocks check had not reported 76 minutes into the run, when this record was
written, so its verdict is not known. Sign-off's routing, DRC, LVS and IR checks were not run
on this layout.

On the partition's closure views
--------------------------------

The same top scripts were then run on the partition views of the partition closure record (commit 5c1ad96, both
levels from ``make finish-top THREADS=4``). The partition came out identical to that record's run e (same final
DEF), and the top again routed with no router violation and no overflow after the last global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - On the first-pass partition
     - On the closure partition
   * - Setup WNS / TNS (ps), flow, slow
     - -143.3 / -125,763
     - -133.7 / -232,268
   * - Hold WNS / TNS (ps), flow, fast
     - -148.3 / -
     - -100.6 / -131,859
   * - Insertion min / median / max (ps), flow
     - 867 / 901 / 920
     - 830 / 869 / 884
   * - Cells, hold buffers (at macros)
     - 117,443, 2,567
     - 117,617, 3,891 (254)

Our own scripts on these two routed levels (``make check-clock flat-timing check-slvt check-utilization
check-pins`` with the final databases and extracted parasitics):

.. code-block:: text

   registers (slow)    count  min (ps)  median  max (ps)  band
   ibw_top clk         19518     769.7   827.5     841.8  72.1
   ibw_top ctl_clk       164     781.4   812.9     815.4  34.0
   u_part0 clk         36647     737.0   781.3     806.8  69.7
   u_part3 clk         36647     759.1   803.6     829.1  70.0
   all registers      166270     737.0   800.2     841.8  104.7
   clock slow: FAIL, insertion 737.0 to 841.8 ps outside 590 to 710 ps (target 650)
   clock typical: FAIL, skew band 149.1 ps over 120 ps
   clock fast: FAIL, skew band 210.2 ps over 120 ps
   flat timing slow func: FAIL   worst setup -101.5 ps u_part2 -> ports, -100.9 ps ports -> u_part0
   flat timing fast func: FAIL   worst hold -32.4 ps ports -> u_part2 (515 endpoints)
   flat timing fast shift: FAIL  worst hold -32.4 ps ports -> u_part2; shift setup met
   slvt ibw_part: 12.5% PASS     slvt ibw_top: 20.9% PASS
   check_floorplan: utilization, channels and pins PASS at both levels

- At the fast corner ``ctl_clk`` reaches its registers at about 444 ps and ``clk`` the band's at 520 ps and the
  partitions' at 590 to 640 ps, so the skew band is widest there. The padding was aimed at the slow corner.
- Hold buffers stand on 9 of 3,640 SRAM inputs in the partition and 13 of 1,720 in the top, at most three in a row.
- The scan shift through all 36 chains, the four-state reset and the equivalence chain (RTL, placed, final) pass on
  the routed top netlist with the routed partition.

Sign-off's ``--only structure`` passes on this top once the ten AXI4-Lite inputs that the register interface
ignores are allowed, and a run of ``--only power,ir,grid`` passed grid (7 of 7) and power (4 of 4) before it was
stopped for memory. A second run, ``--only ir`` (``build/signoff/top_ir2``), wrote the VDD voltages: the worst
cell pin sits at 676.9 mV, a drop of 3.29% (23.1 mV) at 620.5, 384.8 um, in the middle of the band by its north
edge over the scheduler and the free-list macros, against the top's 1.6% share. The run then reported ``FAIL ir``:
drop/VDD 3.2939 % and drop/VSS 3.562 % (at most 1.6), 24.9 mV at ``clock_files_east_0_drive_1`` (1,148.9, 385.0 um).
No whole sign-off run of the top has been made.
