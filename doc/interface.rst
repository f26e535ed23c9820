=======================
Mundesley-IBW interface
=======================

The block has four port groups, one per partition, and each group p (0 to 3) serves ports 8p to 8p+7. A group's
buses carry its digit in their names (``mac0_valid``, ``egr3_rsp_data``). The MAC words, header copies and egress
reads leave the south edge, descriptors and pointer returns the east edge, and control and test the west edge. Every
port is synchronous to ``clk`` except the AXI4-Lite bus (``ctl_clk``) and the asynchronous resets.

A cycle below is a ``clk`` cycle, and "cycle t" is the cycle in which a signal is on the pins.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 640 ps
   * - ``ctl_clk``
     - in
     - 1
     - control clock, 1,280 ps, rising on every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - control reset, asynchronous, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, 0 in function and MBIST
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 36
     - chains [3:0] top, ``[4+8p+k]`` chain k of partition p
   * - ``scan_out``
     - out
     - 36
     - same numbering

MAC words
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mac{p}_valid``
     - in
     - 1
     - a word is present
   * - ``mac{p}_port``
     - in
     - 3
     - port within the group
   * - ``mac{p}_sop``
     - in
     - 1
     - a packet starts in this word at lane ``mac_start``
   * - ``mac{p}_eop``
     - in
     - 1
     - a packet ends in this word at byte ``mac_end``
   * - ``mac{p}_start``
     - in
     - 3
     - 8-byte lane of the starting packet's byte 0
   * - ``mac{p}_end``
     - in
     - 6
     - byte index (0 to 63) of the ending packet's last byte
   * - ``mac{p}_error``
     - in
     - 1
     - the packet that ends in this word is bad (with ``eop`` only)
   * - ``mac{p}_data``
     - in
     - 512
     - byte i at ``data[8i+7:8i]``, lane l is bytes 8l to 8l+7

Header copy
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hdr{p}_valid``
     - out
     - 2
     - [0] beat 0 (header bytes 0 to 63) on ``data[511:0]``, [1] beat 1 (bytes 64 to 127) on ``data[1023:512]``
   * - ``hdr{p}_port``
     - out
     - 3
     - source port
   * - ``hdr{p}_tag``
     - out
     - 8
     - packet tag, same as the descriptor's
   * - ``hdr{p}_count``
     - out
     - 8
     - header length, min(packet length, 128), valid with the header's last beat
   * - ``hdr{p}_last``
     - out
     - 1
     - the highest valid beat in this cycle is the header's last
   * - ``hdr{p}_data``
     - out
     - 1024
     - packet byte 0 at ``data[7:0]``, bytes past the packet's end are zero

Egress reads
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egr{p}_rsv_valid``
     - in
     - 1
     - reserves a bank for the request two cycles later
   * - ``egr{p}_rsv_bank``
     - in
     - 2
     - the bank
   * - ``egr{p}_req_valid``
     - in
     - 1
     - read request
   * - ``egr{p}_req_cell``
     - in
     - 8
     - ``{bank, slot}`` in partition p
   * - ``egr{p}_req_word``
     - in
     - 2
     - word of the cell
   * - ``egr{p}_rsp_valid``
     - out
     - 1
     - response, exactly 5 cycles after the request
   * - ``egr{p}_rsp_status``
     - out
     - 4
     - see `Response status`_
   * - ``egr{p}_rsp_next``
     - out
     - 10
     - link: next cell of the packet
   * - ``egr{p}_rsp_end``
     - out
     - 1
     - link: this is the packet's last cell
   * - ``egr{p}_rsp_bytes``
     - out
     - 9
     - link: bytes in this cell, 1 to 256
   * - ``egr{p}_rsp_data``
     - out
     - 512
     - corrected data

Descriptors and pointer returns (east)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc{p}_valid``
     - out
     - 1
     - descriptor of a packet that arrived on group p
   * - ``desc{p}_port``
     - out
     - 3
     - source port within the group
   * - ``desc{p}_head``
     - out
     - 10
     - head cell (meaningless with ``flags[2]``)
   * - ``desc{p}_length``
     - out
     - 14
     - stored bytes
   * - ``desc{p}_tag``
     - out
     - 8
     - same as the header's
   * - ``desc{p}_flags``
     - out
     - 3
     - [0] MAC error, [1] truncated, [2] empty (no cell stored)
   * - ``fptr{p}_valid``
     - in
     - 1
     - pointer return for partition p
   * - ``fptr{p}_cell``
     - in
     - 8
     - ``{bank, slot}`` returned

AXI4-Lite (west, ``ctl_clk``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``axi_awvalid`` in, ``axi_awready`` out, ``axi_awaddr[15:0]`` in, ``axi_awprot[2:0]`` in
   * - Write data
     - ``axi_wvalid`` in, ``axi_wready`` out, ``axi_wdata[31:0]`` in, ``axi_wstrb[3:0]`` in
   * - Write response
     - ``axi_bvalid`` out, ``axi_bready`` in, ``axi_bresp[1:0]`` out
   * - Read address
     - ``axi_arvalid`` in, ``axi_arready`` out, ``axi_araddr[15:0]`` in, ``axi_arprot[2:0]`` in
   * - Read data
     - ``axi_rvalid`` out, ``axi_rready`` in, ``axi_rdata[31:0]`` out, ``axi_rresp[1:0]`` out

Timing at the ports
-------------------

Delays count from the mean clock arrival at the block's own registers, as the constraints set them, at the slow
corner. Chip integration adds the block's insertion delay where it times against the clock at the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``mac{p}_``
     - ``clk``
     - 290
     -
   * - ``hdr{p}_``
     - ``clk``
     -
     - 260
   * - ``egr{p}_``
     - ``clk``
     - 320
     - 320
   * - ``desc{p}_``
     - ``clk``
     -
     - 290
   * - ``fptr{p}_``
     - ``clk``
     - 290
     -
   * - ``axi_``
     - ``ctl_clk``
     - 640
     - 640

MAC bus
=======

A word carries bytes of at most two packets of its own port: the tail of the open packet (bytes 0 to ``mac_end``) and
the head of the next (lanes ``mac_start`` to 7).

.. list-table::
   :header-rows: 1

   * - ``sop``
     - ``eop``
     - Condition
     - Word holds
   * - 0
     - 0
     -
     - 64 bytes of the open packet
   * - 1
     - 0
     -
     - the head of a packet, from lane ``mac_start``
   * - 0
     - 1
     -
     - the tail of the open packet, bytes 0 to ``mac_end``
   * - 1
     - 1
     - ``8 * mac_start > mac_end``
     - the tail of the open packet and the head of the next
   * - 1
     - 1
     - ``8 * mac_start <= mac_end``
     - one whole packet from lane ``mac_start`` to byte ``mac_end``

The MAC must keep these rules, and the testbench asserts them:

* Packets are 64 to 9,216 bytes. The bytes of a packet are contiguous on the bus.
* A port sends at most one word in any eight consecutive cycles.
* ``mac_error`` is set only with ``mac_eop``, and it marks the packet that ends in the word.
* Fields other than ``valid`` are ignored when ``valid`` is 0.

When the partition's gather pool has no free row, the word's bytes for that packet are dropped and counted, and the
packet is truncated, or empty if nothing was stored. Stored data is never overwritten.

A partition admits a packet at its start only while fewer than 16 of its packets wait for their end-of-packet record
to reach the top. A packet that starts while 16 wait is refused whole. It gets no header, no tag and no descriptor,
each of its words counts once in ``DROP_WORDS``, and its end counts once in ``DROP_PACKETS``.

A start on a port whose packet never ended closes that packet as truncated. Its descriptor has ``flags[1]`` set, and
its header may end without a beat marked ``hdr_last``. Full line rate is carried without drops
only where the packet length L has ``L mod 64`` equal to 0 or at least 44. Elsewhere the block carries at most
``(L + 20) / (64 * ceil(L/64))`` of line rate, for example 66% at 65 bytes, 87% at 257 bytes, 89% at 264 bytes and
99% at 1,500 bytes.

Header copy
===========

Each packet's first ``min(L, 128)`` bytes leave on ``hdr{p}_`` as one or two 64-byte beats, beat 0 with packet
bytes 0 to 63. A beat is complete when its last byte has arrived, or when the packet ends inside it. Every beat is on
the pins exactly three cycles after the cycle in which the word that completes it was on ``mac{p}_``, which is
within the specification's six. Both beats can leave in one cycle. Beat 1 never leaves before beat 0 of the same
packet.

``hdr{p}_last`` marks the cycle that holds the header's last beat, and ``hdr{p}_count`` is valid in that cycle. The
tag is a per-port sequence number. Each port's first admitted packet after a core reset gets tag 0, every admitted
packet adds 1, and the tag wraps at 256. Refused packets take no tag. The tag is the same in the header and the
descriptor of a packet. A header is sent for every admitted packet that starts while the block is enabled, including
packets later truncated by a full gather buffer or marked with ``mac_error``.

Descriptors
===========

A descriptor leaves on ``desc{p}_`` once every cell of its packet is written to its bank and linked, and after every
earlier packet of the same port. Packets of different ports may leave in any order. At most one descriptor leaves a
group per cycle, and its latency is not fixed.

* ``desc_head`` is the first cell of the packet. The cells follow through the link fields of each read response.
  Every cell lies in a bank below ``BANKS``.
* ``desc_length`` counts the bytes stored, which is less than the packet length when the packet was truncated.
* ``flags[1]`` is set when any word of the packet was dropped. A packet is then cut at its first drop, and later
  words of it are dropped too.
* When every cell of the store belongs to a packet that has not ended, a packet whose next cell finds no free slot
  is cut before that cell. Its length is then 256 bytes times its stored cells, which need not end on a bus word,
  and ``flags[0]`` is clear. Its descriptor can leave before the packet's last word is on the MAC bus. The words
  that carry its later bytes count in ``DROP_WORDS`` and the packet counts once in ``DROP_PACKETS``. A bus word that
  carries the tail of one such packet and the head of another counts twice.
* ``flags[2]`` is set when no byte was stored. The length is then 0 and ``desc_head`` carries no cell.

Reads
=====

The reader reserves a bank of partition p on ``egr{p}_rsv_`` in cycle t-2 and requests a word of it on
``egr{p}_req_`` in cycle t. The response is on ``egr{p}_rsp_`` in cycle t+5, exactly, for every request, performed or
not. Responses leave in request order, at most one per cycle.

A request is performed when a reservation for the same bank was on the pins in cycle t-2, the bank is below
``BANKS`` and the block is enabled. Otherwise it is refused. The bank is not read, data and link fields are zero,
and the status carries bit 2 only. In a cycle without a response every ``egr{p}_rsp_`` field is zero, except from
the fifth ``clk`` edge after ``rst_n`` falls until the ports accept transfers again.

Response status
---------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - corrected
     - a single-bit error was corrected in at least one lane
   * - 1
     - uncorrectable
     - a double-bit error was found in at least one lane; those lanes are returned as read
   * - 2
     - refused
     - no reservation, a bank at or above ``BANKS``, or the block disabled; nothing was read
   * - 3
     - unallocated
     - the cell was not allocated; it was read anyway

Bits 0, 1 and 3 can be set together. Each response with bit 0, 1, 2 or 3 increments the matching partition counter
once.

Link fields
-----------

``rsp_next``, ``rsp_end`` and ``rsp_bytes`` hold the link entry of the requested cell, the same for every word of
the cell. ``rsp_bytes`` is the number of valid bytes in the cell (1 to 256). ``rsp_next`` is meaningful only when
``rsp_end`` is 0.

Pointer returns
===============

The reader returns a cell on ``fptr{p}_`` after its last read. A return takes effect R = 4 cycles after it is on the
pins: the cell's map bit is cleared and its slot enters the bank's free list. At most one return per partition per
cycle. A return for a cell that is not allocated when it takes effect is dropped and counted as stray. Returns are
discarded without counting while the block is disabled or in reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pick and return on one free list in one cycle
     - both take effect; the pop takes the current head and the returned slot joins the tail
   * - Return to an empty list, or in the cycle that pops the last entry
     - the returned slot is loaded into the head register directly and can be picked from the next cycle; the bank
       popped in a cycle is never picked in the next, so with one bank this is two cycles later
   * - Pick in the cycle a return takes effect
     - the pick sees free slots as they stood at the start of the cycle
   * - Reservation for a bank whose write buffer holds words
     - the read owns the bank in cycle t+1 and the write waits; the buffer absorbs it
   * - Reservation without a request
     - the bank's write buffer writes in that cycle; nothing is returned
   * - Request without a reservation, or for another bank than reserved
     - refused (status bit 2), counted
   * - Request for an unallocated cell
     - performed and flagged (status bit 3), counted
   * - Return for an unallocated cell
     - dropped, counted as stray
   * - Return in the same cycle as the cell's last request
     - the request is performed with the cell allocated; a request no later than its cell's return is never flagged
   * - Request after the cell's return
     - a reader error; a request one or two cycles after the return still finds the cell allocated, and a later one
       is flagged if the cell has not been picked again, and reads the new owner's data if it has
   * - Two returns of one cell
     - the first takes effect, the second is stray
   * - MAC word, request or return during a core reset
     - ignored, no response
   * - MAC word while disabled
     - discarded with its header bytes; no counter moves
   * - Words of a packet that started before ``CTRL.enable`` was set
     - discarded up to the port's next ``sop``, each counted in ``DROP_WORDS``
   * - ``CTRL.enable`` cleared within one packet of a port
     - the open packet sends no further header beat and stays open, with its cells, until its own end or the port's
       next start after ``CTRL.enable`` is set again. It is closed there as truncated, with ``flags[0]`` when its
       end carries ``mac_error``, and its descriptor follows. A port that stays silent keeps it open. Once
       ``CTRL.enable`` is set again, the port's words up to its next ``sop`` are discarded and counted in
       ``DROP_WORDS``
   * - Packet start while 16 packets of the partition wait for their end
     - refused whole, counted in ``DROP_WORDS`` and ``DROP_PACKETS``
   * - Packet start on a port whose packet never ended
     - the old packet is closed as truncated
   * - Cell that finds no free slot while every cell belongs to a packet that has not ended
     - its packet is cut before that cell, and the rest of the packet is dropped (see Descriptors)
   * - Request for a bank at or above ``BANKS``
     - refused (status bit 2), counted
   * - AXI access to a core register during a core reset
     - SLVERR, write ignored, read data 0
   * - MBIST start while enabled or busy
     - the ``CTRL`` write is refused with SLVERR
   * - Write of ``CTRL.enable`` = 1 after an MBIST start without a core reset since
     - the ``CTRL`` write is refused with SLVERR
   * - Two AXI writes to one register
     - performed in the order of their responses; the later value stays
   * - A read and a write both pending on the AXI bus
     - served one at a time, the write first
   * - Read of a counter in the cycle it increments
     - returns the value before the increment
   * - Write to a partition counter in the cycle it counts
     - the counter is cleared and that event is lost
   * - Error injection and MBIST
     - the injection stays armed and applies to the next word on ``xbi_``
   * - MBIST start while words wait in a write buffer
     - those words are lost

Resets at the ports
===================

``rst_n`` is synchronized inside, and the core's logic is reset three flops after the synchronizer. Counting rising
edges of ``clk`` from the fall of ``rst_n``, every port's input register is cleared on the fifth edge, so a transfer
on the pins before that edge is taken and then lost. The core is in reset from that edge on. Before it the block
runs as usual, so header beats, descriptors and responses to requests taken earlier can still appear on the pins
in the first four cycles after ``rst_n`` falls. While the core is in reset every valid output is 0 and the other
fields of a bus are ignored. Counting from the first edge that samples ``rst_n`` high, the first transfer is
taken on the sixth edge. An asynchronous release can add one cycle. The block then comes up disabled, and only
``CTRL.enable`` = 1 starts traffic.

The synchronizer's first stage clears asynchronously, so a low pulse on ``rst_n`` shorter than a cycle still resets
the core for at least one cycle.

Counting rising edges of ``ctl_clk`` from the fall of ``ctl_rst_n``, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0 from the second edge while ``ctl_rst_n`` stays low. The ready signals rise on the third ``ctl_clk`` edge that samples ``ctl_rst_n`` high. Traffic continues, and a
register write that had already reached the core takes effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, both clocks running
   * - ``rst_n``
     - 8 ``clk`` cycles (4 ``ctl_clk`` cycles, 5.12 ns)
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles (5.12 ns)

In ``test_mode`` both resets come straight from their pins.

Enable
======

``CTRL.enable`` reaches every port on the same edge. From that edge MAC words, reservations and pointer returns are
taken, and up to it they are discarded. Clearing it stops them on one edge in the same way. A request whose
reservation was discarded is refused.

Every port follows a write of ``CTRL.enable`` from the seventh ``clk`` cycle after the ``ctl_clk`` edge that took
the write, which is before the write's response.

Registers
=========

The AXI4-Lite slave serves one access at a time, and a waiting write goes before a waiting read. Registers are 32
bits at byte addresses, top registers at 0x0000 to 0x007F and partition p's at 0x1000 + 0x400 * p, word address
``(addr - base) >> 2``. ``axi_awprot`` and ``axi_arprot`` are ignored. Every register is in the core domain.

Every access takes exactly nine ``clk`` cycles inside the core. With the slave idle, ``axi_bvalid`` or
``axi_rvalid`` rises on the sixth ``ctl_clk`` edge after the edge that took the address (and, for a write, the
data). An access that meets a core reset gets SLVERR on that edge or an earlier one. ``axi_awready`` and
``axi_wready`` fall on the edge that takes the address or data and rise on the edge that takes the response, and
``axi_arready`` does the same for reads.

An access ends with SLVERR, with read data 0 and no write made, when:

* the address is outside both windows, or is 0x020 to 0x03F,
* the address is in a partition's window at a word address above 0x09,
* the core is in reset (until the edge on which the ports accept transfers again, see `Resets at the ports`_),
* a write to a partition register has ``axi_wstrb`` other than 0xF, or
* a write to ``CTRL`` is refused (see ``CTRL``).

Writes to the top's
read-only registers and counters are ignored, with OKAY. ``SCRATCH`` takes byte strobes, and a write to ``CTRL``
acts only when ``axi_wstrb[0]`` is set.

Top registers
-------------

The top counters are 32 bits, wrap at 0xFFFFFFFF, and are cleared only by a core reset. A read shows every event up
to one cycle before the read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - [0] ``enable``, [1] ``mbist_start``
     - RW, [1] reads 0
     - 0
     - ``enable`` lets traffic in, and ``mbist_start`` written 1 starts MBIST at both levels
   * - 0x004
     - ``STATUS``
     - [0] top MBIST busy, [1] top done, [2] top fail, [3] ``mbist_lock``, [7:4] partition busy, [11:8] partition
       done, [15:12] partition fail
     - RO
     - 0
     - ``mbist_lock`` is set by an MBIST start and cleared only by a core reset
   * - 0x008
     - ``SCRATCH``
     - [31:0]
     - RW
     - 0
     - no function
   * - 0x00C
     - ``TOP_BIST_RESULT``
     - [3:0] free-list macros, [11:4] link macros
     - RO
     - 0
     - 1 = macro failed in the last MBIST
   * - 0x010
     - ``STRAY_RETURNS``
     - [31:0]
     - counter
     - 0
     - returns dropped as not allocated, all partitions
   * - 0x014
     - ``LINK_STALLS``
     - [31:0]
     - counter
     - 0
     - cycles in which a pick waited for a link write queue
   * - 0x018
     - ``PENDING_STALLS``
     - [31:0]
     - counter
     - 0
     - cycles in which a pick waited for a full pending-packet queue of its port
   * - 0x01C
     - ``CELLS_PICKED``
     - [31:0]
     - counter
     - 0
     - cells picked, up to four per cycle
   * - 0x040 + 4i
     - ``FREE_COUNT[i]``
     - [6:0]
     - RO
     - 64, or 0 for b at or above ``BANKS``
     - free slots of bank i = 4p + b, 0 to 64. A bank at or above ``BANKS`` has none.

A write to ``CTRL`` is refused whole when it sets ``enable`` while ``mbist_lock`` is set, or when it sets
``mbist_start`` while ``enable`` is set, while the same write sets ``enable``, or while MBIST is busy at either
level.

Partition registers
-------------------

Offsets from 0x1000 + 0x400 * p. The partition counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by a
core reset and by any write. A write clears its counter one cycle after it reaches the partition. A counter shows
an event at most five cycles after the MAC word or the response that caused it was on the pins. Drops of a packet
cut by the writer are counted when its cells are drained, after their grants, and can wait a few cycles more when
they meet other drops.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``DROP_WORDS``
     - [31:0]
     - counter
     - 0
     - MAC words with bytes dropped, and words of refused or unopened packets
   * - 0x004
     - ``DROP_PACKETS``
     - [31:0]
     - counter
     - 0
     - packets truncated, emptied or refused
   * - 0x008
     - ``ECC_CORRECTED``
     - [31:0]
     - counter
     - 0
     - responses with status bit 0
   * - 0x00C
     - ``ECC_UNCORRECTABLE``
     - [31:0]
     - counter
     - 0
     - responses with status bit 1
   * - 0x010
     - ``REFUSED``
     - [31:0]
     - counter
     - 0
     - responses with status bit 2
   * - 0x014
     - ``UNALLOCATED``
     - [31:0]
     - counter
     - 0
     - responses with status bit 3
   * - 0x018
     - ``ERROR_INJECT``
     - [1:0]
     - RW, cleared when used
     - 0
     - written 1, flips data bit 0 of lane 0 of the next word on ``xbi_``; written 2 or 3, flips bits 0 and 1;
       written 0, disarms. Reads 1 or 2 while armed.
   * - 0x01C
     - ``BIST_STATUS``
     - [0] busy, [1] done, [2] fail
     - RO
     - 0
     - the partition's MBIST controller
   * - 0x020
     - ``BIST_FAIL``
     - bit 5b + m for bank b and macro m (m = 4 is the check-bit macro), [27:20] gather macros 0 to 7
     - RO
     - 0
     - 1 = macro failed in the last MBIST
   * - 0x024
     - ``CONFIG``
     - [2:0]
     - RO
     - ``BANKS``
     - banks in the partition

The flip is made after encoding, so a later read of that word reports it as corrected or uncorrectable. The next
word on ``xbi_`` is the next word that the crossbar delivers to the partition, whichever bank it is for.

MBIST
=====

MBIST is started by writing ``CTRL.mbist_start`` while ``CTRL.enable`` is 0. Both levels run March C- on every macro
at speed. A partition's run takes 2,568 cycles. The busy bits in ``STATUS`` stay set until each controller has
finished, then its done bit is set, with its fail bit if any macro failed. The failing macros are in
``TOP_BIST_RESULT`` and in each partition's ``BIST_FAIL``. MBIST leaves the macros written with its patterns, and
words still in a write buffer when it starts are lost. ``STATUS.mbist_lock`` therefore stays set, and a core reset
must come before ``CTRL.enable`` is written. The result registers are cleared by that reset, so they are read before
it.

Pipeline figures
================

These figures fix how the top and the partitions meet. Cycles are counted between signals on the pins of the level
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
   * - Request on ``egr_`` to response
     - 5, exact
   * - Reservation ahead of request
     - 2, exact
   * - Completing word on ``mac_`` to header beat on ``hdr_``
     - 3, exact
   * - Completing word on ``mac_`` to its record on ``sch_rec``
     - 6
   * - Record push on ``sch_push`` to its credit on ``sch_credit``
     - 3 at the earliest
   * - Credit on ``sch_credit`` to the first push that uses it
     - 4
   * - Pick in the top (P) to ``sch_grant`` at the partition
     - 1 (P+1, flop-driven)
   * - ``sch_grant`` in the partition's input register (D) to word 0 on ``xbo_`` (G)
     - 2 (D+2)
   * - Word on ``xbo_`` of the source to ``xbi_`` of the destination
     - 2
   * - Last word on ``xbi_`` to ``sch_commit``
     - 4
   * - Return on ``fptr_`` to effect (R)
     - 4
   * - ``lnk_req`` at the top's input to ``lnk_rsp`` from the top
     - 3 (t+1 to t+4, flop-driven)
   * - ``reg_valid`` to ``reg_rdata``
     - 2, exact
   * - Partition MBIST controller to ``bist_done`` and ``bist_fail``
     - 1

Partition interfaces
====================

This section is for integration and for tests of ``ibw_part`` in place. Every output of ``ibw_part`` is driven by a
flop, and every input enters a flop behind at most two levels of gating. The partition's south edge carries the
``mac_``, ``hdr_`` and ``egr_`` ports above without the group digit. The north edge carries the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chains
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable``, flop-driven from the top
   * - ``xbo_valid``
     - out
     - 1
     - a cell word to the crossbar
   * - ``xbo_first``, ``xbo_last``
     - out
     - 1
     - first and last word of the cell
   * - ``xbo_cell``
     - out
     - 10
     - destination cell from the grant
   * - ``xbo_word``
     - out
     - 2
     - word of the cell
   * - ``xbo_data``
     - out
     - 512
     - realigned data, packet byte ``256c + 64w + i`` at byte i
   * - ``xbi_valid``
     - in
     - 1
     - a cell word for this partition's banks
   * - ``xbi_last``
     - in
     - 1
     - last word of the cell
   * - ``xbi_cell``
     - in
     - 8
     - ``{bank, slot}``
   * - ``xbi_word``
     - in
     - 2
     - word of the cell
   * - ``xbi_data``
     - in
     - 512
     - data
   * - ``sch_push``
     - out
     - 2
     - records pushed this cycle, [0] first, [1] second, [1] only with [0]
   * - ``sch_rec0``, ``sch_rec1``
     - out
     - 40
     - ready-cell records
   * - ``sch_credit``
     - in
     - 1
     - the top popped one record of this source
   * - ``sch_grant``
     - in
     - 1
     - drain the oldest granted-but-not-drained cell
   * - ``sch_grant_cell``
     - in
     - 10
     - destination cell of the grant
   * - ``sch_grant_drop``
     - in
     - 1
     - with ``sch_grant``, the cell is drained without being sent and its rows count in ``DROP_WORDS``
   * - ``sch_drop_count``
     - in
     - 1
     - with ``sch_grant_drop``, the packet counts in ``DROP_PACKETS``
   * - ``sch_commit``
     - out
     - 4
     - bank b wrote a cell's last word in the previous cycle, four cycles after that word was on ``xbi_``
   * - ``lnk_req_valid``
     - out
     - 1
     - link lookup for the read in R0
   * - ``lnk_req_cell``
     - out
     - 8
     - ``{bank, slot}``
   * - ``lnk_rsp_next``, ``lnk_rsp_end``, ``lnk_rsp_bytes``
     - in
     - 10, 1, 9
     - link fields, three cycles after ``lnk_req``, taken straight into R4
   * - ``lnk_rsp_free``
     - in
     - 1
     - the cell is not allocated
   * - ``reg_valid``, ``reg_write``
     - in
     - 1
     - register access in the core domain
   * - ``reg_addr``
     - in
     - 8
     - word address in the partition
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, exactly two cycles after ``reg_valid``
   * - ``bist_start``
     - in
     - 1
     - pulse that starts the partition's MBIST
   * - ``bist_done``
     - out
     - 1
     - finished, held until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - some macro failed

Ready-cell record
-----------------

Records are pushed in arrival order for the whole partition.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - ``port``
     - source port
   * - [3]
     - ``cell``
     - 1 = carries a cell to pick, 0 = closing record without a cell (truncated tail or empty packet)
   * - [5:4]
     - ``words``
     - words in the cell minus 1
   * - [6]
     - ``sop``
     - first cell of the packet, or the empty packet's only record
   * - [7]
     - ``eop``
     - last record of the packet
   * - [15:8]
     - ``bytes``
     - bytes in the cell minus 1
   * - [29:16]
     - ``length``
     - stored length of the packet, valid with ``eop``
   * - [31:30]
     - ``flags``
     - [0] MAC error, [1] truncated, valid with ``eop``
   * - [39:32]
     - ``tag``
     - packet tag

The top derives the empty flag from an ``eop`` record of a packet that never had a cell record.

Handshakes
----------

* Credits: the top keeps a FIFO of eight records per source. After reset the partition holds eight credits. Each
  pushed record costs one, and each ``sch_credit`` pulse returns one. A credit is on ``sch_credit`` three cycles
  after its push at the earliest and serves a push four cycles later, so the loop is seven cycles against eight
  credits and one record per cycle is sustained.
* Records: a cell's record is on ``sch_rec`` six cycles after the MAC word that completes the cell, and a closing
  record carries 0 in ``bytes`` and ``words``.
* Grants: the top raises ``sch_grant`` in P+1 for a pick in P, and only for records with ``cell`` = 1. The partition
  registers it in P+2 and sends the cell's words on ``xbo_`` from P+4, one per cycle, with ``xbo_cell`` from the
  grant and ``xbo_word`` counting from 0. The top grants the next cell of a source exactly when the previous
  burst's last word will have left, so bursts of one source are back to back. The gather entries of a cell are
  freed as each word is read. A grant with ``sch_grant_drop`` holds the source for as many cycles, but its words
  stay off ``xbo_``.
* Crossbar: the slice of destination d takes the source whose band-registered word has ``xbo_cell[9:8]`` = d. The
  scheduler lets at most one source target a destination in a cycle. A word on ``xbo_`` in cycle x is on ``xbi_`` of
  the destination in x+2.
* Bank writes: a word on ``xbi_`` in cycle x is registered at the end of x, encoded into the W1 register, and
  presented to its bank in x+3 unless a read owns the bank. Words for a bank at or above ``BANKS`` are dropped.
* Commits: ``sch_commit[b]`` is set in the cycle after the partition writes a cell's last word into bank b, at the
  earliest four cycles after that word was on ``xbi_``. Each bank's cells commit in the order the bank received them.
* Links: ``lnk_req`` is driven from R0 in t+1 for a request on ``egr_`` in t, and ``lnk_rsp`` is on the partition pins
  in t+4, registered straight into R4. The partition sends a lookup for every request,
  performed or not.
* Registers: ``reg_valid`` is a single-cycle pulse, and no new access comes before ``reg_rdata`` of the previous one.
* Enable: the partition registers ``enable`` at its pin. The pointer returns pass a pin register at the east edge
  before the writer, and the writer's copy of ``enable`` has two stages more, so every port starts and stops on the
  same edge.
