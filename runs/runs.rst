Runs
====

Every setup figure is at the slow corner with scan flops, clock gates, 5% OCV and 20 ps uncertainty. Up to the
clock tree trial the clocks are ideal, and hold, overflow and router DRC are not measured. In the first pass, hold
is at the fast corner and the figures are sign-off's. In the closure rows, hold is func hold at the fast corner,
sign-off's where the stage names it and the flow's otherwise, and the shift misses are in the record. The top's
run through the flow gives the flow's own figures on extracted wires, hold at the fast corner.
Figures that cross the partition boundary rest on the placed partition's abstract and the SRAMs' typical-only
views, and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Die (um)
     - Record
   * - first synthesis
     - ``ibw_part``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 78,365
     - -
     - first_synthesis.rst
   * - first synthesis
     - ``ibw_top``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 75,134
     - -
     - first_synthesis.rst
   * - first floorplan
     - ``ibw_part``
     - placement
     - -114.9
     - -54,950
     - not timed
     - not routed
     - not routed
     - -
     - 330.048 x 254.880
     - placement_first.rst
   * - 62% floorplan
     - ``ibw_part``
     - placement
     - -202.8
     - -111,337
     - not timed
     - not routed
     - not routed
     - 78,365
     - 305.856 x 241.920
     - placement_first.rst
   * - first top
     - ``ibw_top``
     - placement
     - -87.0
     - -19,125
     - not timed
     - not routed
     - not routed
     - 75,134
     - 1,271.808 x 367.200
     - placement_first.rst
   * - new RTL
     - ``ibw_part``
     - placement
     - -3.9
     - -6.3
     - not timed
     - not routed
     - not routed
     - 80,769
     - 305.856 x 241.920
     - placement_second.rst
   * - crossbar pins, regions
     - ``ibw_part``
     - placement
     - -6.4
     - -14.7
     - not timed
     - not routed
     - not routed
     - 80,896
     - 305.856 x 241.920
     - placement_second.rst
   * - new abstract
     - ``ibw_top``
     - placement
     - -119.0
     - -27,757
     - not timed
     - not routed
     - not routed
     - 77,644
     - 1,271.808 x 367.200
     - placement_second.rst
   * - free lists mid-band
     - ``ibw_top``
     - placement
     - -20.0
     - -224
     - not timed
     - not routed
     - not routed
     - 78,333
     - 1,271.808 x 367.200
     - placement_second.rst
   * - clock tree trial
     - ``ibw_part``
     - global route
     - -73.4
     - -5,664
     - -20.3 (SS only)
     - 0
     - not routed
     - -
     - 305.856 x 241.920
     - cts_trial.rst
   * - first pass
     - ``ibw_part``
     - GDS, sign-off
     - -24.9
     - -2,573
     - -5.0
     - 0
     - 0
     - 126,771
     - 305.856 x 254.880
     - first_pass.rst
   * - first pass
     - ``ibw_top``
     - GDS, sign-off timing
     - -267.7
     - -
     - -178.4
     - 88,674 edges
     - 295
     - -
     - 1,271.808 x 380.160
     - first_pass.rst
   * - closure a
     - ``ibw_part``
     - GDS, sign-off slack
     - -25.7
     - -132.7
     - met
     - 0
     - 0
     - 129,440
     - 305.856 x 254.880
     - part_closure.rst
   * - closure b
     - ``ibw_part``
     - GDS, flow
     - -44.4
     - -4,779
     - 5.0
     - 0
     - 0
     - 125,333
     - 305.856 x 254.880
     - part_closure.rst
   * - closure c
     - ``ibw_part``
     - GDS, sign-off slack
     - -30.7
     - -1,641
     - met
     - 0
     - 0
     - 129,265
     - 305.856 x 254.880
     - part_closure.rst
   * - closure d
     - ``ibw_part``
     - GDS, flow
     - -51.0
     - -13,966
     - 6.1
     - 0
     - 0
     - 130,769
     - 305.856 x 254.880
     - part_closure.rst
   * - routed through the flow
     - ``ibw_top``
     - GDS
     - -143.3
     - -125,763
     - -148.3
     - 0
     - 0
     - 117,443
     - 1,271.808 x 401.760
     - top_route.rst
   * - on the closure partition (5c1ad96)
     - ``ibw_top``
     - GDS
     - -133.7
     - -232,268
     - -100.6
     - 0
     - 0
     - 117,617
     - 1,271.808 x 401.760
     - top_route.rst
   * - highest synthesis effort, stronger repair (39ac9cf)
     - ``ibw_part``
     - GDS, sign-off slack
     - +1.9
     - 0
     - -4.3
     - 0
     - 0
     - 124,666
     - 305.856 x 254.880
     - rtl_freeze.rst
   * - second closure a
     - ``ibw_part``
     - GDS, flow
     - -41.2
     - -445
     - 6.6
     - 0
     - 0
     - 127,458
     - 305.856 x 254.880
     - part_closure2.rst
   * - second closure b
     - ``ibw_part``
     - GDS, flow
     - -17.3
     - -1,462
     - 0.9
     - 0
     - 0
     - 127,373
     - 305.856 x 254.880
     - part_closure2.rst
   * - second closure c
     - ``ibw_part``
     - GDS, sign-off slack
     - +1.0
     - 0
     - -11.5
     - 0
     - 0
     - 127,049
     - 305.856 x 254.880
     - part_closure2.rst
   * - second closure d
     - ``ibw_part``
     - GDS, sign-off slack
     - -5.2
     - -29.8
     - -3.2
     - 0
     - 0
     - 128,508
     - 305.856 x 254.880
     - part_closure2.rst
   * - second closure e
     - ``ibw_part``
     - GDS, sign-off slack
     - -14.5
     - -81.5
     - -2.2
     - 0
     - 0
     - 129,994
     - 305.856 x 254.880
     - part_closure2.rst
   * - retimed writer, RTL freeze (39ac9cf)
     - ``ibw_top``
     - GDS
     - -116.3
     - -139,578
     - -125.4
     - 0
     - 0
     - 120,719
     - 1,271.808 x 401.760
     - rtl_freeze.rst
   * - top sign-off, partial runs (39ac9cf)
     - ``ibw_top``
     - GDS, sign-off slack
     - -86.0
     - -64,280
     - -158.8
     - 0
     - 0 (router); sign-off routing passes (0 violations) and drc passes on 1,050 sampled windows
     - 120,719
     - 1,271.808 x 401.760
     - top_signoff.rst
   * - clock structure, first build (exp2)
     - ``ibw_top``
     - GDS, flow figures
     - -146.4
     - -221,354
     - -47.4
     - 12
     - 0 (router)
     - 117,774
     - 1,271.808 x 401.760
     - top_clock.rst
   * - clock structure, reviewed plan (exp5)
     - ``ibw_top``
     - GDS, flow figures
     - -76.1
     - -100,334
     - -26.8
     - 5
     - 0 (router)
     - 118,567
     - 1,271.808 x 401.760
     - top_clock.rst
   * - committed clock structure (72ca1aa)
     - ``ibw_top``
     - GDS, sign-off slack and electrical
     - -101.9
     - -100,500
     - -36.7
     - 3
     - 0 (router)
     - 117,275
     - 1,271.808 x 401.760
     - top_clock.rst
   * - quicker partition tree with the committed top (build/flow3)
     - ``ibw_top``
     - GDS, flow figures
     - -67.9
     - -86,753
     - -26.0
     - 5
     - 0 (router)
     - 117,247
     - 1,271.808 x 401.760
     - top_clock.rst
   * - both levels as committed, clean clone (642c822)
     - ``ibw_top``
     - GDS, flow figures
     - -87.6
     - -111,237
     - -31.6
     - 1
     - 0 (router)
     - 120,607
     - 1,271.808 x 401.760
     - top_clock.rst
   * - MBIST on the final netlists (39ac9cf)
     - ``ibw_part``
     - GDS, gate-level MBIST
     - -
     - -
     - -
     - -
     - -
     - 124,666
     - 305.856 x 254.880
     - mbist_gate.rst
   * - MBIST on the final netlists (39ac9cf)
     - ``ibw_top``
     - GDS, gate-level MBIST
     - -
     - -
     - -
     - -
     - -
     - 120,719
     - 1,271.808 x 401.760
     - mbist_gate.rst
   * - workload at four, three and two banks (39ac9cf)
     - ``ibw_top``
     - RTL simulation (1000, 0 and 0 cell writes per kcycle)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bank_rates.rst
   * - ``BANKS`` at the top, four banks
     - ``ibw_top``
     - synthesis, the netlist of 39ac9cf byte for byte, proved equal to the new RTL
     - -
     - -
     - -
     - -
     - -
     - 80,488
     - -
     - bank_rates.rst
   * - workload at four, three and two banks (``BANKS`` at the top)
     - ``ibw_top``
     - RTL simulation (1000, 996 and 785 cell writes per kcycle)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bank_rates.rst
   * - defect mends, partition (82248c7)
     - ``ibw_part``
     - GDS; sign-off setup -31.0 ps on port paths, hold met
     - -26.3
     - -104.5
     - -3.4
     - 0
     - 0
     - 130,730
     - 305.856 x 254.880
     - defect_mends.rst
   * - defect mends, top 3 (82248c7)
     - ``ibw_top``
     - detailed route stopped with 20,002 violations
     - -260.1 (global route, repaired)
     - -339,128
     - -30.0
     - 0
     - 20,002
     - 122,190
     - 1,271.808 x 401.760
     - defect_mends.rst
   * - defect mends, top 5 (03e3b10)
     - ``ibw_top``
     - GDS
     - -111.8
     - -174,870
     - -23.6
     - 0
     - 0
     - 121,270
     - 1,271.808 x 401.760
     - defect_mends.rst
