=================
Integration notes
=================

Mundesley-IBW is placed eight times on the chip, once per ingress pipeline. Each copy fills a die corner against the
SerDes, with its wide buses on the south edge. The ports, registers and timing are specified in *Mundesley-IBW
interface*, and the sizes below are derived in *Mundesley-IBW specification*, section Floorplan.

Outline and edges
=================

The planned outline is 1,088 x 383 um, four partitions of 263 x 263 um in a row under a band of 120 um. It is an
estimate and is recomputed from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Edge
     - Contents
   * - South
     - ``mac{p}_``, ``hdr{p}_``, ``egr{p}_`` for p = 0 to 3, group 0 westmost
   * - East
     - ``desc{p}_``, ``fptr{p}_``
   * - West
     - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``axi_``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - North
     - no pins

Within each group, the south pins run west to east ``mac_``, ``hdr_``, ``egr_``, bit 0 westmost in each bus, which
is the neighbours' bus order. Each group's pins sit directly below its partition, so a group spans about 204 um of
its partition's 263 um. Pins are on M5. The block uses metal up to M7 for signals and M8 and M9 for power, with bumps
on a 50 um array alternating VDD and VSS over the block.

Clocks and resets
=================

``clk`` and ``ctl_clk`` enter at the west edge. ``ctl_clk`` must be ``clk`` divided by two, rising with every second
rising edge of ``clk``, and the two must be delivered with matched insertion at the block's pins. The block's own
insertion delay is 650 ps within 590 to 710 ps at the slow corner, to match the parser.

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low, and each is synchronized inside. Both clocks must run
while a reset is held. The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``ctl_clk`` cycles for
``ctl_rst_n``, both 5.12 ns. A shorter pulse still resets its domain for at least one cycle. A core reset empties
the buffer and leaves traffic disabled. Counting rising edges of ``clk``, the ports stop accepting on the fifth edge
after ``rst_n`` falls and accept again on the sixth edge after the first edge that samples it high.

Obligations of the egress reader
================================

* Reserve a bank on ``egr{p}_rsv_`` exactly two cycles before each request to it. An unreserved request, or one
  for a bank at or above ``BANKS``, is refused.
* Send at most one request per partition per cycle, and take every response five cycles after its request.
* Return a cell on ``fptr{p}_`` no earlier than the cycle of its last read request, and return it once.
* Reset or flush together with the block's core reset, so that no request or return from before the reset arrives
  afterwards.
* Leave ``CTRL.enable`` at 0 until that flush is done, then write it to 1.

Obligations of the MAC
======================

* Send at most one word per port in any eight consecutive cycles.
* Keep a packet's bytes contiguous, 64 to 9,216 bytes, with at most the tail of one packet and the head of the next
  in a word.
* Set ``mac_error`` only with ``mac_eop``.
* Stay within the line-rate envelope for packet lengths whose remainder modulo 64 is 1 to 43, or expect drops. The
  drops are counted and the descriptors mark the packets truncated.
* Expect a packet to be refused whole, and counted as dropped, when it starts while 16 packets of its group wait for
  their end. Words can also drop within the envelope when all eight ports of a group complete lane-shifted cells
  together (see *Design review*, row E-2).

Software sequence
=================

1. Hold both resets for their minimum lengths, with both clocks running.
2. Reset or flush the egress reader.
3. Optionally run MBIST (``CTRL.mbist_start``), read the results, and make a core reset.
4. Write ``CTRL.enable`` = 1.

``CTRL.enable`` is cleared only while the MAC is idle. A packet whose words stop while the block is disabled and
resume after it is enabled again is stored with a gap and not flagged.

Hand-off views
==============

The Makefile builds the views below from a checkout with the installed tools. None has been built yet, so every row
is planned.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - merged layout of the top with the four partitions
     - planned
   * - LEF
     - abstract of the block with pins and obstructions
     - planned
   * - Liberty
     - timing views at the slow and fast corners
     - planned
   * - Netlist
     - routed Verilog netlist of each level
     - planned
   * - SPEF
     - extracted parasitics of each level and corner
     - planned
   * - SDC
     - constraints by mode (``func``, ``shift``)
     - planned

The timing views rest on the macros' typical-only models, so their figures are estimates. The block is not signed
off until the README says so.
