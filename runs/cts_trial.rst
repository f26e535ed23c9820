Clock tree and global route trial of the partition
==================================================

This was a trial on the placed partition, outside the make flow, to size the next stage. Only the slow corner
was loaded, so hold was repaired and checked at SS alone. The SRAM clock pins were taken off the clock net before
the tree was built and each was then hung, through its own BUFx6f, on an ungated net chosen by its arrival. A first
try that hung them on nets behind clock gates was a functional error and is not counted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - tree only
     - -74.5 / -4,022
     - -35.1
   * - after repair (hold margin 5 ps)
     - -41.4 / -355
     - +1.9 / 0
   * - after global route, not repaired
     - -73.4 / -5,664
     - -20.3 / -1,454

- Insertion delay at the registers was 320 to 407 ps (386 ps median) against the 250 ps the partition budget
  needs. The 40 clock gates are reached at 113 to 135 ps and the ungated flops are padded to match them.
- The SRAM clock pins came only 4 to 30 ps ahead of the register median, against about 50 ps planned, because
  no ungated net near the banks had the right arrival.
- The repair added 3,256 hold buffers. Global route on M2 to M6 ended with no overflow, but 14% of the die is
  crowded, all at the bank macros.
- After global route 55 slew violations appear, among them the clock gates' test-enable pins at up to 1,264 ps,
  because ``test_mode`` and ``scan_en`` have no buffer tree yet.

The worst setup paths after global route are in the banks (``head_data`` to the check macro -73.4 ps, the head
clock-gate enable -50.9 ps), the record pins (-50.3 ps) and the read path (-47.8 ps). The next clock stage should
clone the clock gates towards their leaves, give the SRAMs a branch of their own tapped 70 to 80 ps before the
register median, buffer ``test_mode`` and ``scan_en`` before the tree, repair again on global-route parasitics, and
repair hold at the fast corner in a session of its own.
