Clock structure of the top
==========================

The routed top of the RTL freeze (commit 39ac9cf) missed the 120 ps skew band at every corner, and most of its hold
misses came from the clock. We rebuilt the top's distribution so that every group of sinks passes the same
structure, had the plan reviewed before building it (design review, section Clock plan review), and judged each
version on the routed top with ``make check-clock`` (flat timing of both levels on extracted wires, no derate). The
partition is the one of commit 39ac9cf in every run below.

Cause
-----

The probe of the routed top (``flow/clock_latency.tcl`` and expanded clock paths at each corner) showed where the
offset came from. From the middle of the trunk, a partition register was reached through three ``BUFx24`` stages
of about 160 um each, a drop and the partition's own tree, while a band register was reached through ten ``BUFx2``
pads (nine of them RVT), the band's two roots and six levels of the leaf tree::

    stage                          slow (ps)   fast (ps)   fast / slow
    middle node to partition pin      204.0       157.7       0.77
    partition pin to register         266.2       185.8       0.70
    middle node to band register      516.1       293.1       0.57

So the band trailed ``u_part0`` by 46 ps at the slow corner and led it by 50 ps at the fast one. Two more causes
showed up on the way:

* The trunk's wide rule was dropped by the router on 2,405 um of wire (written as taper), so the trunk ran at
  the least width and spacing beside the crossbar's M6 wires.
* The east half line took 28 ps longer than the west one from the middle node, which drove the east line, the
  west line and the band's root.

Changes
-------

* The trunk's rule keeps only double spacing, which the router kept on all but 32 um.
* Every group hangs on the trunk's nodes through the same cells: the partitions through their drops, the band's
  registers through a copy of a partition branch with its own first repeater beside the middle line's last one,
  the 192 east port registers through a drop at the east node, and ``ctl_clk`` through a copy of ``clk``'s path to
  the west node.
* Each band group aims at the partitions' mean register arrival (292.3 ps slow, 206.9 ps fast from the pin, now
  written by the partition's abstract stage) instead of the view's latest (312.2 ps).
* Pads are trunk-repeater lines and SLVT buffers, in the share that keeps the fast corner matched as well.
* Repeaters at half the spacing (110 um) were tried at the clock tree stage first. The placement estimate put the
  partition registers 36 ps later than at 220 um, so the spacing stayed.

Results
-------

``exp2`` is the first build (band copy of a branch ending 157 um east of the middle, groups cut by x, aimed at the
view's latest register). ``exp5`` is the reviewed plan without the register-file branch change of the committed
script. Both were run from the placement of commit 39ac9cf through routing, with the stage scripts run by hand in
their own build folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - 39ac9cf
     - exp2
     - exp5
   * - Skew band, slow / typical / fast (ps)
     - 132.3 / 162.9 / 215.8
     - 131.4 / 111.3 / 103.7
     - 97.0 / 79.6 / 74.1
   * - Registers at the slow corner (ps)
     - 714.6 to 846.9
     - 673.7 to 805.1
     - 674.7 to 771.7
   * - Band median against ``u_part0`` median, slow / fast (ps)
     - +47.2 / -58.4
     - +73.1 / +54.0
     - +7.7 / +2.8
   * - Partition pins, slow (ps)
     - 478.6 to 542.0
     - 438.7 to 480.5
     - (not probed)
   * - ``ctl_clk`` median against ``clk`` band median, slow / fast (ps)
     - -13.1 / -63.4
     - -26.1 / -23.2
     - -45.2 / -24.5
   * - Flow setup WNS / TNS, slow (ps)
     - -116.3 / -139,578
     - -146.4 / -221,354
     - -76.1 / -100,334
   * - Flow hold WNS / TNS, fast (ps)
     - -125.4 / -148,432
     - -47.4 / -75,160
     - -26.8 / -1,141
   * - Hold buffers (at macro inputs)
     - 3,032 (86)
     - 2,846 (4)
     - 3,511 (140)
   * - Register-file clock lead, slow (ps)
     - 45.9 to 88.9
     - 63.9 to 116.3
     - -97.8 to 60.3

The band now follows the partitions at every corner, and the skew band is met at all three. Three things stay open:

* Insertion is 674.7 to 771.7 ps at the slow corner, over the 710 ps ceiling, with the partition tree at 292 ps
  against 250 (design review C-1).
* The far link-table macros lost their early clock in ``exp5`` (lead down to -97.8 ps, 140 hold buffers at macro
  inputs), since no net of the middle tree near them is early enough. The committed script also offers the trunk's
  nodes as branches to them.
* ``ctl_clk`` arrives 45 ps before the band at the slow corner: its wire pad came in at 107.6 ps on the placement
  estimate and less once routed, and no buffer pad was added after it.

Committed flow
--------------

The committed scripts (commit 72ca1aa, which also gives each scan input a port buffer and times chain 3 on
``ctl_clk``) were run through make from synthesis to GDS with the partition of commit 39ac9cf (34 minutes). The
synthesized top equals the one of 39ac9cf byte for byte. Flow figures: setup -95.2 ps (TNS -115,437 ps), hold -24.9
ps (TNS -847 ps), 2,159 hold buffers (70 at macro inputs), 117,275 cells, 0 router violations. ``make check-clock``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ps)
     - Skew band (ps)
     - Band median, ``u_part0`` to ``u_part3`` medians, ``ctl_clk`` median (ps)
     - Register-file lead (ps)
   * - slow
     - 681.7 to 766.3
     - 84.6
     - 742.5, 729.3 to 743.5, 722.1
     - 50.9 to 82.0
   * - typical
     - 563.0 to 636.6
     - 73.6
     - 606.1, 602.3 to 615.5, 601.0
     - 42.0 to 71.5
   * - fast
     - 500.4 to 571.2
     - 70.8
     - 534.3, 537.6 to 550.2, 537.6
     - 37.7 to 66.1

Flat timing of both levels (``make flat-timing``) moved from -92.2 to -95.4 ps setup (top registers into
``u_part3``), from -73.0 to -17.7 ps hold in func mode and from -27.2 to -17.7 ps in shift mode.

Sign-off, ``signoff run signoff/ibw_top.toml --only slack,electrical -j 1`` (``build/signoff/top_s8_se``, 54
minutes; a first attempt beside the partition's whole run was stopped for memory, and a second ended when the disk
filled)::

    OPEN  slack        36 of 42 items passed
      fail setup/func/SS: -0.10186 ns, u_crossbar.gen_slice[3].u_slice.xbi_data[117]$_DFF_P_/QN to u_part3/xbi_data[117];
           2424 of 48057 endpoints miss, by 100.5 ns in all
      fail hold/func/TT: -0.019371 ns, egr3_req_cell[1] to u_part3/egr_req_cell[1]; 24 of 48055 endpoints miss
      fail hold/func/FF: -0.036694 ns, egr3_req_cell[1] to u_part3/egr_req_cell[1]; 945 of 48055 endpoints miss,
           by 6.694 ns in all
      fail hold/shift/SS: -0.079795 ns, scan_in[3] to u_reset.u_ctl_sync.second$_DFF_P_/SI; 1 of 48059 endpoints miss
    OPEN  electrical   6 of 13 items passed
      fail slew/func/SS: 16 pins over; worst u_part1/scan_out[0] 0.3964 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 39ac9cf
     - 72ca1aa
   * - setup, func, slow (ps)
     - -86.0 (1,823 endpoints, TNS -64.28 ns)
     - -101.9 (2,424, TNS -100.5 ns)
   * - output setup, func, slow (ps)
     - -21.7
     - +27.2
   * - hold, func, fast (ps)
     - -158.8 (3,041 endpoints, TNS -239.3 ns)
     - -36.7 (945, TNS -6.69 ns)
   * - hold, func, typical (ps)
     - -116.0 (2,172)
     - -19.4 (24)
   * - hold, shift, slow (ps)
     - -81.1
     - -79.8

The clock's share of the hold misses is gone. What remains at the fast corner lies on the ``egr`` request inputs of
``u_part3``, and the setup misses are the crossbar legs, whose data paths the clock cannot shorten. The shift hold at ``scan_in[3]`` did not move when chain 3 was timed on ``ctl_clk``, so the
review's cause for it (C-7) is not confirmed. The port buffer of ``scan_in[3]`` was inserted at placement and removed
by a later repair as free area, and the flow now holds it (after this run). The clocks check was not run on this layout.

Partition tree
--------------

A first change to the partition's own tree (clock gates copied for every 12 registers within 60 um instead of 32,
stronger register-file chains) brings its mean register arrival from 292.3 to 269.5 ps at the slow corner. With it
the committed flow was run once more (``build/flow3``, 27 minutes, partition from its clock tree stage): partition flow
setup -11.8 ps (from -2.6), top flow setup -67.9 ps and hold -26.0 ps, 0 router violations, and ``make check-clock``
gave registers at 662.1 to 762.1 ps at the slow corner with skew bands of 100.0, 77.6 and 65.2 ps. The band's east
port registers then sit 50 to 60 ps after the rest of the band at the slow corner, since their tree from the east
node cannot be shortened to the quicker partitions. No sign-off ran on that layout.

Both levels as committed
------------------------

A clean clone of commit 642c822 (the second partition closure's final partition, the top's shift-mode repair of the
scan inputs, the held scan input buffers) ran through ``.ci/run``. Its flow gave: partition setup -16.2 ps, hold
+0.9 ps, 129,994 cells; top setup -87.6 ps (TNS -111,237 ps), hold -31.6 ps (TNS -1,572 ps), 4,551 hold buffers (28
at macro inputs), 120,607 cells, 0 router violations at both levels. ``make check-clock`` on that build: registers at
666.7 to 771.9 ps at the slow corner, skew bands 105.2, 92.2 and 86.0 ps, band median 721.8 ps, register-file lead
45.1 to 72.9 ps over the corners. No sign-off ran on this build.
