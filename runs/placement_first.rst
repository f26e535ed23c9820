First placement of both levels
==============================

The partition and then the top, on the partition's placed abstract, were floorplanned and placed at full
size. Timing is at the slow corner with scan flops swapped in, clock gates, 5% OCV and 20 ps uncertainty,
with ideal clocks.

Partition
---------

The first floorplan had 16.2 um channels between the bank macros and a die of 330.048 x 254.880 um. Its
utilization was only 53.5%, because the bank rows set the width and the macro stack the height. We narrowed
the bank channel to 12.96 um, the write strip to 38.88 um, the read strip to 25.92 um and the west column to
48 um, which gave a die of 305.856 x 241.920 um at 61.0% starting utilization (63.5% placed).

The worst paths of that run were not physical::

    rst_n (pin) -> synchronous reset of every unit           -203 ps (u_regs), -189 (u_port_state)
    u_ready_queue.sch_rec0[8] -> sch_rec0[8]                  -102 ps (flop 270 um from its pin)
    u_port_state.pending_q -> pending_q                        -99 ps, 11 levels
    u_read.request_cell -> lnk_req_cell                        -97 ps, logic before an output
    gather and bank wrappers, macro data -> bist_match         -84 ps, -68 ps

The reset went from the pin straight to some 30,000 synchronous resets. Outputs were driven through logic,
and the record output flop sat by the realigner because its input logic pulled it south. We fixed these in the
RTL: a reset register per unit, a flop at every output, a pin register for the records, a registered MBIST
bundle in each wrapper with a two-stage compare, and shallower port-state, header and drain logic.

Top
---

The top's die is 1,271.808 x 367.200 um with a 120.96 um band and 8.64 um channels, and its 8,500 south ports
sit straight below the partitions' pins. The worst paths were the scheduler's request matrix (-87 ps, 22
levels), descriptor outputs behind nine levels of logic (-81 ps), the free-list write path (-64 ps, 18 levels)
and the MBIST address to the link macros (-50 ps). The floorplan check also failed on the two reset
synchronizers, whose second stages were asynchronous-clear flops that cannot scan. The scheduler, free list
and link queue were restructured and the synchronizer's second stage became a plain flop.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``ibw_part``, first floorplan
     - -114.9
     - -54,950
     - 831
   * - ``ibw_part``, 62% floorplan
     - -202.8
     - -111,337
     - 1,027
   * - ``ibw_top``
     - -87.0
     - -19,125
     - 811

The second partition run is worse than the first only because its RTL was newer and carried the unregistered
reset into more units.
