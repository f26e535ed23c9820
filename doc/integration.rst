=================
Integration notes
=================

Mundesley-IBW is placed eight times on the chip, once per ingress pipeline. Each copy fills a die corner against the
SerDes. Its MAC, header and egress buses leave the south edge, descriptors and pointer returns the east edge, and
control, clocks and test the west edge. The ports, registers and their timing are specified in *Mundesley-IBW
interface*, and the sizes below are derived in *Mundesley-IBW specification*, section Floorplan.

Outline
=======

The block is 1,271.808 x 401.760 um (0.511 mm2), as the die area of the routed layout gives it, with the core inset by
2.16 um on each side. Four partitions of 305.856 x 254.880 um stand in a row, ``u_part0`` westmost, on a strip of port
buffers 4.32 um high. They are 8.64 um apart and 8.64 um from the core's west and east edges. The band above them,
138.24 um high, holds the rest of the top and all side pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left corner (um)
     - Size (um)
   * - Die
     - 0, 0
     - 1,271.808 x 401.760
   * - Core
     - 2.160, 2.160
     - 1,267.488 x 397.440
   * - Strip of south port buffers
     - 2.160, 2.160
     - 1,267.488 x 4.320
   * - ``u_part0``
     - 10.800, 6.480
     - 305.856 x 254.880
   * - ``u_part1``
     - 325.296, 6.480
     - 305.856 x 254.880
   * - ``u_part2``
     - 639.792, 6.480
     - 305.856 x 254.880
   * - ``u_part3``
     - 954.288, 6.480
     - 305.856 x 254.880
   * - Band
     - 2.160, 261.360
     - 1,267.488 x 138.240

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Contents, west to east or south to north
   * - South
     - M5
     - 8,500
     - ``mac{p}_``, ``hdr{p}_``, ``egr{p}_`` for p = 0 to 3
   * - East
     - M4
     - 192
     - ``desc{p}_``, ``fptr{p}_`` for p = 0 to 3
   * - West
     - M4
     - 198
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``ctl_clk``, ``ctl_rst_n``,
       ``axi_``
   * - North
     -
     - none
     -

Each pin is 0.5 um deep. The south pins of group p sit straight below the matching pins of its partition, from x =
14.940 + 314.496p to 312.492 + 314.496p um at about 0.14 um apart. A group spans 297.6 um of its partition's 305.856 um.
Within a group the buses run west to east in the order of their names:

* ``mac{p}_data``, ``_end``, ``_eop``, ``_error``, ``_port``, ``_sop``, ``_start``, ``_valid``
* ``hdr{p}_count``, ``_data``, ``_last``, ``_port``, ``_tag``, ``_valid``
* ``egr{p}_req_cell``, ``_req_valid``, ``_req_word``, ``_rsp_bytes``, ``_rsp_data``, ``_rsp_end``, ``_rsp_next``,
  ``_rsp_status``, ``_rsp_valid``, ``_rsv_bank``, ``_rsv_valid``

Bit 0 is westmost in each bus (``mac0_data[0]`` at x = 14.940 um), which is the neighbours' bus order.

The side pins are spread over the band's height, from y = 265.356 to 395.580 um at about 0.66 um apart, with bit 0
southmost in each bus. On the east edge each group holds ``desc{p}_flags``, ``_head``, ``_length``, ``_port``, ``_tag``,
``_valid``, ``fptr{p}_cell`` and ``_valid``, group 0 southmost. On the west edge ``scan_in[0]`` to ``scan_in[35]`` come
first, then ``scan_out[0]`` to ``scan_out[35]``, the test, reset and clock pins in the order of the table (``clk`` at
y = 314.940 um, ``ctl_clk`` at 315.612 um), and the AXI4-Lite ports in the order of their names, from ``axi_araddr`` to
``axi_wvalid``.

Layers
======

Signals route on M2 to M6 in the partitions and on M2 to M7 in the top. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1
     - cell pins, supply rails
     - cell pins, supply rails
   * - M2
     - signals, supply rails
     - signals, supply rails
   * - M3
     - signals
     - signals
   * - M4
     - signals, macro supply bars
     - signals, register-file supply bars, east and west pins
   * - M5
     - signals, clock tree, pins, straps at 5.4 um pitch
     - signals, south pins, straps at 5.4 um pitch
   * - M6
     - signals, clock tree, straps at 5.4 um pitch (the supply pins)
     - signals, clock trunk, straps at 5.4 um pitch
   * - M7
     - not used
     - signals, vertical pieces of the clock trunk, straps at 10.8 um pitch (5.4 um over the partitions)
   * - M8
     - not used
     - horizontal straps 2.0 um wide, a pair every 6.0 um
   * - M9
     - not used
     - vertical straps 3.0 um wide, a pair every 8.0 um (the supply pins)

M8 covers two thirds of the block and M9 three quarters, and the lower layers are used across the whole area. The block
therefore leaves no layer free for chip wires, which reach it only at its pins. The bumps land on the M9 straps.

Clocks
======

``clk`` (640 ps) and ``ctl_clk`` (1,280 ps) enter side by side on the west edge. ``ctl_clk`` must be ``clk`` divided by
two, with a 50% duty cycle, rising with every second rising edge of ``clk``. The constraints take the two rising edges
as coincident at the pins, within the clock uncertainty of 20 ps for setup and 10 ps for hold, so any offset between
them at the pins comes out of the transfers between the AXI4-Lite slave and the core. Those are timed at 640 ps, between
the nearest edges. Inside the block ``ctl_clk`` runs through a copy of ``clk``'s trunk, and the two keep their offset at
every corner. In ``shift`` mode both clocks run at 5 ns and in phase, so the tester drives ``ctl_clk`` directly or the
divider is bypassed.

The clock delays below come from the routed layout of commit 72ca1aa (``make check-clock``, flat timing of both
levels on extracted wires, without derate). They run from the clock pin to the clock pins of the 167,788 registers, 164
of them on ``ctl_clk``. The skew band is the spread over all of them.

.. list-table::
   :header-rows: 1

   * - Corner
     - All registers, min / median / max (ps)
     - Skew band (ps)
     - ``ctl_clk`` registers, min / median / max (ps)
   * - slow
     - 681.7 / 737.9 / 766.3
     - 84.6
     - 700.2 / 722.1 / 723.0
   * - typical
     - 563.0 / 607.7 / 636.6
     - 73.6
     - 583.2 / 601.0 / 602.3
   * - fast
     - 500.4 / 542.5 / 571.2
     - 70.8
     - 521.3 / 537.6 / 539.0

The skew band is within the 120 ps target at all three corners. The insertion target of 650 ps within 590 to 710 ps at
the slow corner, set to match the parser, is missed. The latest register is 56.3 ps over the ceiling and the median
87.9 ps over the target. At the slow corner the band's ``clk`` registers lie at 708.8 to 757.5 ps (median 742.5) and
the partitions' at 681.7 to 766.3 ps, with ``u_part2`` and ``u_part3`` about 14 ps later than ``u_part0`` and
``u_part1``. The median of the ``ctl_clk`` registers is 20.4 ps ahead of the band's ``clk`` median at the slow
corner, 5.1 ps ahead at the typical corner and 3.3 ps behind at the fast corner.

The chip's clock tree must take each clock pin as a sink with these delays, because the port budgets count from the
registers' clock arrival (section Port budgets). In ``shift`` mode the clocks take the same trees and the same delays
apply.

Resets
======

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low, and each is synchronized inside in its domain. Both clocks
must run while a reset is held. The lengths below are the ones that the testbench uses and that the chip must give. A
shorter pulse on ``ctl_rst_n`` is not allowed, because an AXI4-Lite access can then end with the response of an
earlier one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Ports stop accepting
     - Ports accept again
   * - ``rst_n``
     - core (``clk``)
     - 8 ``clk`` cycles, 5.12 ns
     - on the fifth ``clk`` edge after the fall
     - on the sixth ``clk`` edge after the first edge that samples it high
   * - ``ctl_rst_n``
     - AXI4-Lite slave (``ctl_clk``)
     - 4 ``ctl_clk`` cycles, 5.12 ns
     - ready and valid outputs at 0 from the second ``ctl_clk`` edge after the fall
     - ready outputs rise on the third ``ctl_clk`` edge that samples it high

The two resets need no order between them. Either can be asserted alone, with the effects that *Mundesley-IBW
specification*, section Resets, describes, and the same lengths hold when both are asserted together. A core reset
empties the buffer and leaves traffic disabled until software sets ``CTRL.enable`` (section Software sequence). An
asynchronous release of ``rst_n`` can add one cycle before the first transfer is taken. The constraints bound each reset
from its pin to its synchronizer by one period of its clock in ``func`` mode (640 and 1,280 ps), with no hold check.

Port budgets
============

The budgets are those of *Mundesley-IBW interface*, section Timing at the ports, as the constraints apply them. They
count from the mean clock arrival at the level's registers of the port's clock at each corner, which is sign-off's
convention, not from the clock pin. For ``clk`` in the top that mean is taken over the band's registers, whose median on
the routed layout of commit 72ca1aa is 742.5, 606.1 and 534.3 ps at the slow, typical and fast corners, within 9
ps of the whole block's median. An input window gives the earliest and latest change of the input after that clock
arrival. An output window gives the chip's hold and setup time before the next edge at that arrival. Inputs are timed
with a ``BUFx4`` driver and outputs with 4 fF of load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min to max (ps)
     - Output delay, min to max (ps)
   * - ``mac{p}_``
     - ``clk``
     - 0 to 290
     -
   * - ``hdr{p}_``
     - ``clk``
     -
     - 0 to 260
   * - ``egr{p}_``
     - ``clk``
     - 0 to 320
     - 0 to 320
   * - ``desc{p}_``
     - ``clk``
     -
     - 0 to 290
   * - ``fptr{p}_``
     - ``clk``
     - 0 to 290
     -
   * - ``axi_``
     - ``ctl_clk``
     - 0 to 640
     - 0 to 640
   * - ``scan_in``, ``scan_out``, chains other than 3, ``shift`` mode
     - ``clk``
     - 0 to 2,000
     - 0 to 2,000
   * - ``scan_in[3]``, ``scan_out[3]``, ``shift`` mode
     - ``ctl_clk``
     - 0 to 2,000
     - 0 to 2,000

The scan ports have no budget in ``func`` mode, where ``scan_in`` is held at 0 and ``scan_out`` is not read.
``test_mode`` and ``scan_en`` are static in each mode, and the resets are bounded as section Resets gives. Sign-off also
holds the registers behind the ports of each clock within 32 ps (5% of the period) of their mean arrival at each corner.

Supply and IR drop
==================

The block has one supply, ``VDD`` and ``VSS``. The top's supply pins are its M9 straps, each 3.0 um wide and running
from y = 2.151 to 399.609 um. There are 158 of ``VDD`` at x = 8.160 + 8k um and 159 of ``VSS`` at x = 4.160 + 8k um.

The grid was designed, and its drop analysed, for bumps on a 50 um array over the die, alternating ``VDD`` and ``VSS``
along both rows and columns. The array has 26 columns and 8 rows, centred on the die, with the first column at x =
10.904 um and the first row at y = 25.880 um. The south-west bump is ``VDD``, and there are 104 bumps of each rail. Each
bump is modelled as a 16 x 16 um pad, fed at the two M9 straps of its rail that run under it. A bump array placed
otherwise needs the drop analysis again.

The specification's limit is 3% static drop per rail at 1.25 times the power-virus power, which is 2.4% at the virus
power itself (every port at line rate, each word the complement of the last, every bank slot used). The drops of the two
levels add, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
   * - Partition
     - 0.8%
     - 5.6 mV
   * - Top
     - 1.6%
     - 11.2 mV
   * - Block
     - 2.4%
     - 16.8 mV

The top's share is the larger because its grid carries the whole block's current from the bumps to the partitions' M6
supply pins. The bumps are ideal sources in the analysis, and the drop in the package and the bumps is outside these
shares.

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
  their end.

Software sequence
=================

1. Hold both resets for their minimum lengths, with both clocks running.
2. Reset or flush the egress reader.
3. Optionally run MBIST (``CTRL.mbist_start``), read the results, and make a core reset.
4. Write ``CTRL.enable`` = 1.

``CTRL.enable`` is cleared only while the MAC is idle. A packet that is open when the block is disabled is truncated,
and the port's words up to its next ``sop`` after the enable are discarded (*Mundesley-IBW interface*, section Where
requests meet).

Test
====

``test_mode`` is 1 in scan test and 0 in function and MBIST, and ``scan_en`` is 1 while the chains shift. The
constraints time two modes: ``func``, with both at 0, and ``shift``, with both at 1 and both clocks at 5 ns in phase. A
capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) is not timed by them. Under ``test_mode`` both resets come
straight from their pins, which the tester then controls, and shift data cannot reach a reset. The clock gates then pass
their clocks. MBIST runs at speed in ``func`` mode and is started through ``CTRL`` (*Mundesley-IBW interface*, section
MBIST).

All registers are scan flops except the first stage of the two reset synchronizers. Placement stitches the flops of each
clock domain by location into chains of equal length. No chain mixes clocks, and none needs a lockup latch. Top chains 0
to 2 hold the band's ``clk`` registers and chain 3 the AXI4-Lite slave's ``ctl_clk`` registers. Top chain 4 + 8p + k is
chain k of partition p, which passes through the top unchanged. ``scan_in[n]`` and ``scan_out[n]`` belong to chain n and
stand on the west edge in that order (section Pins).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock and registers
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0, 1
     - ``clk``, band
     - 7,012
     - same
   * - 2
     - ``clk``, band
     - 7,011
     - inverted
   * - 3
     - ``ctl_clk``, AXI4-Lite slave
     - 163
     - inverted
   * - 4 + 8p + k for k = 0 to 6
     - ``clk``, partition p
     - 4,581
     - inverted
   * - 11, 19, 27, 35 (k = 7)
     - ``clk``, partition p
     - 4,580
     - same

The scan flops have an inverting output only, so each stage inverts. A bit shifted into a chain of L flops appears at
``scan_out`` L cycles later, inverted when L is odd. Counted from 1 at ``scan_in``, the flop at an odd position holds
the bit as it was shifted in and the flop at an even position its complement, and the patterns must be written for that.
A full load takes 7,012 shift cycles, 35.1 us at 200 MHz. The scan shift check (``make scan-shift-top``) shifts a
pattern through each chain of the routed netlists and compares its length and inversion with the chain's structure. It
passed for all 36 chains on the routed netlists of commit 39ac9cf.

Known misses
============

The block is not signed off, and the README keeps the current list of misses with the run behind each. The misses below
matter to integration. The figures come from the routed top of commit 03e3b10 and the routed partition of commit
82248c7 that it holds. Timing figures that cross the
partition boundary rest on the partition's timing view, which carries the SRAMs' typical-only timing, and the drop
figures rest on the SRAMs' estimated power, so both are estimates.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Target
     - Source
   * - Clock insertion, slow corner
     - registers at 685.7 to 779.8 ps, median 743.7 ps
     - 650 ps, within 590 to 710 ps
     - ``make check-clock``, layout of commit 03e3b10
   * - Setup of the top, ``func``, slow corner
     - -125.0 ps, 2,902 endpoints, crossbar legs into ``u_part3``, ``mac0`` inputs into ``u_part0`` at -110.3 ps,
       ``hdr1_port[0]`` output at -13.0 ps (estimate)
     - 0
     - sign-off, commit 03e3b10
   * - Hold of the top, fast and typical corners, both modes
     - -33.8 ps fast (1,181 endpoints) and -15.7 ps typical (12 endpoints), at the ``egr1`` request inputs of
       ``u_part1`` (estimate)
     - 0
     - sign-off, commit 03e3b10
   * - Setup of the partition, ``func``, slow corner
     - -31.0 ps, 170 endpoints on port paths: ``reg_addr``, ``mac_data`` and ``xbi_data`` inputs
     - 0
     - sign-off, commit 82248c7
   * - Slew
     - 72 scan enable pins of the crossbar's registers in the top (worst 381.3 ps)
     - 320 ps
     - sign-off, commit 03e3b10
   * - Port buffer
     - ``axi_wvalid`` meets logic with no buffer
     - a buffer on every port
     - sign-off, commit 03e3b10
   * - Static drop at virus power
     - partition 0.847% ``VDD``, 0.849% ``VSS``; top 5.58% ``VDD``, 6.12% ``VSS`` at the nodes that join the
       partitions to its grid, 3.35% and 3.61% at its own cells (estimates)
     - 0.8% partition, 1.6% top
     - sign-off, commits 82248c7 and 03e3b10
   * - Line rate of 65, 257 and 1,500-byte packets
     - needs 51%, 15% and 1% more crossbar words than the one a cycle that the crossbar carries
     - line rate
     - *Design review*, row E-1

Most of the top's setup misses lie on the crossbar legs into ``u_part3`` and at the ``mac`` inputs of ``u_part0``,
and its hold misses at the ``egr1`` request inputs. On the layout of commit 03e3b10 the flow's final report of the
top reads -111.8 ps for setup and -23.6 ps for hold (estimates).

Hand-off views
==============

``make handoff`` puts the views of each level in ``build/handoff/ibw_part`` and ``build/handoff/ibw_top``, once the
flow has finished the top. Most views are the flow's own files, copied. The top's LEF and Liberty and the SDC of both
levels are written from the final databases for the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - How it is made
     - Estimate
   * - GDS
     - ``LEVEL.gds``
     - none
     - the flow's merged GDS after fill; the top's holds the partitions' GDS
     - no
   * - LEF
     - ``LEVEL.lef``
     - none
     - abstract of the final database with pins, supply pins and every used layer blocked
     - no
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast, in ``func`` mode
     - timing model of the final database with its extracted parasitics, one corner a session
     - yes
   * - Netlist
     - ``LEVEL.v``
     - none
     - the flow's final netlist
     - no
   * - SPEF
     - ``LEVEL.spef``
     - every corner
     - the flow's extraction of the final database
     - no
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - the level's constraints as the timer writes them after reading them in that mode, clocks propagated
     - no

Each Liberty view is written in a session of its own, because a fast view written with the slow corner loaded gets
the slow clock-to-output. The views are written from a copy of the constraints without ``set_driving_cell``, because
the timing model would otherwise count the driving cell into every arc and hide hold at the next level. The top's
view of each corner is written next to the partition's view of the same corner. Both levels' Liberty views rest on the
SRAM macros' typical-only timing at every corner, so their figures are estimates. The model leaves out path exceptions
given with ``-through`` or ``-to``. In ``func`` mode the views therefore keep arcs to ``scan_out``, which the SDC
excludes.

The kit's extraction rules for ASAP7 describe a single corner. The flow therefore extracts once, and the one SPEF of
each level serves the slow, typical and fast corners alike. We write no copy per corner. The SDC files name internal
register clock pins as the ``-reference_pin`` of the port delays, so they apply to the level's own netlist. The SRAM
macros have no layout in the kit, so they stand in the GDS as empty cells, and the GDS of either level is incomplete
until real memories replace them.

``make handoff`` also reads every view back. Both Liberty views and the LEF must name exactly the netlist's ports,
each in its direction, and the LEF must have ``VDD`` and ``VSS``. Each Liberty view must carry its corner's nominal
voltage and temperature, and the median clock-to-output must fall from slow to typical to fast. The SPEF must
annotate every driver whose net has a load, and both SDC files must read without a warning. A self-test plants six
faults in copies of the partition's views and must see the check name each.

We built and checked the views from the routed databases of the RTL freeze (commit 39ac9cf), without running the flow
again, with ``make handoff FLOW_BUILD=... FLOW_READ_ONLY=1 HANDOFF_THREADS=2``. The check passed at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Median clock-to-output, slow / typical / fast
     - Drivers without parasitics
   * - ``ibw_part``
     - 3,402
     - 409.8 / 314.0 / 264.8 ps
     - 272, none with a load
   * - ``ibw_top``
     - 8,890
     - 935.0 / 760.1 / 666.2 ps
     - 53, none with a load

The drivers without parasitics are unused outputs, such as the carry outputs of full adders. A whole ``make handoff``
from a clean checkout, which reruns the flow, has not been run. The GDS is not read back, the LEF is not compared with
the layout, and the Liberty views have not been compared with flat timing of the netlists. The block is not signed
off until the README says so.
