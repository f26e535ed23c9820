Second placement round: both levels within 5% of the period
===========================================================

The fixed RTL (a reset register per unit, a flop at every partition output, a pin register for the records, a
registered MBIST bundle) took the partition from -202.8 ps to -3.9 ps on its first run. Scan chains are now
stitched by location after a first global placement: eight chains of about 4,140 flops in the partition and
four in the top. Timing is at the slow corner with scan flops, clock gates, 5% OCV and 20 ps uncertainty, with
ideal clocks.

Partition
---------

The crossbar buses (``sch_``, ``xbo_`` to the west of the clock pin, ``xbi_`` to the east) were packed beside
the clock pin, so that each leg to the middle of the band is up to 150 um shorter. That moved two things away
from their loads. The reset registers sat between the pin and their units, so ``rst_n`` to ``read_reset_n``
crossed the partition (-20.7 ps). The register block drifted south to its counters, 240 to 300 um from the
``reg_`` and ``bist_`` pins (-29.4 ps), and ``lnk_rsp`` ran 290 um to R4. A 10.8 um region at the ``rst_n`` pin
holds the unit reset registers, a region under the status pins holds the register block, and the ``lnk_`` pins
moved to the east end above the read path.

Top
---

The first top run on the new abstract gave -119.0 ps. ``report_failing_paths`` split the misses into wire and
logic::

    desc{p}_ outputs                 -119 .. -36 ps   flop mid-band, 410-560 um to the east edge
    fptr{p}_ -> return register       -68 .. -23 ps   430-490 um
    crossbar xbi_ -> u_part3                 -64 ps
    u_pending oldest -> desc_*              -105 ps   16 gates

The RTL gained pin registers at the east edge for descriptors and pointer returns and a relay stage on the
register bus. Long band nets (5,346 of them) are held to M4 to M7 (-119.0 to -89.2 ps). The new floorplan
check failed the free lists, whose 208 pins faced the back of a link macro across 4.0 um, against 4.75 um
needed. The free-list macros then stood above their partitions with their logic mid-band (-69 ps through 406
um), so they moved beside the scheduler in facing pairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - new RTL
     - ``ibw_part``
     - -3.9
     - -6.3
     - 80,769
   * - crossbar pins, regions
     - ``ibw_part``
     - -6.4
     - -14.7
     - 80,896
   * - new abstract
     - ``ibw_top``
     - -119.0
     - -27,757
     - 77,644
   * - long nets M4-M7
     - ``ibw_top``
     - -89.2
     - -24,556
     -
   * - facing band macros
     - ``ibw_top``
     - -69.3
     - -10,757
     -
   * - free lists mid-band, east pin registers
     - ``ibw_top``
     - -20.0
     - -224
     - 78,333

The worst remaining paths are the crossbar leg to ``u_part3`` (-20.0 ps over 567 um), the grant to ``u_part0``
(-18.6 ps), and logic depth in the pending tables (-9.1 ps, 14 gates) and the scheduler's request matrix
(-9.1 ps, 19 levels). In the partition they are the record pins (-6.4 ps) and the R4 status (-4.3 ps, 10
levels). The timing repair, which allows for the clock tree to come, sees the enable of a write-buffer head
clock gate at -72.8 ps, which ideal clocks show as met.

Not checked: hold (the clocks are ideal), routing, and the fast and typical partition views against a routed
partition. The abstract views come from the placed partition, so the top's figures across the boundary are
estimates.
