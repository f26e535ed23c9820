===========================
Mundesley-IBW specification
===========================

Design
======

Mundesley-IBW is the ingress writer of one pipeline of a 25.6 Tb/s shared-buffer switch. It takes 32 ports of 100G
as 512-bit words, realigns every packet to lane 0, sends the first 128 bytes of each packet to the parser, and cuts
the packet into linked 256-byte cells that it writes into 16 banks. The egress reader reads the cells back through
one read port per partition. The chip carries eight copies of the block, one per ingress pipeline.

The block is built in ASAP7 for 1.5625 GHz (640 ps) at the slow corner (SS, 0.63 V, 100 C). It has two levels:

* ``ibw_part`` is hardened once and placed four times (``u_part0`` to ``u_part3``, west to east). Each partition
  serves the eight ports of one group, holds the gather buffer and header copy for them, and owns four banks and
  one read port. Its sizing parameter ``BANKS`` is 4 and may go to 3 or 2 after trial synthesis.
* ``ibw_top`` is the band above the partitions. It holds the crossbar, the write scheduler, the free lists, the
  allocation map, the link table, the descriptor queues, the AXI4-Lite slave with the registers, and the top's
  memory BIST. Its own ``BANKS`` sets the banks that the writer uses in each partition.

The two ``BANKS`` must be equal. ``ibw_top`` does not pass its value down, because the partition is built on its
own and its netlist has no parameter, so a top that named one on its partitions could not run with their netlist.
A cell index keeps its two-bit bank field at any count.

The ports and registers are specified in *Mundesley-IBW interface*. This document is the plan of record for the
function, the floorplan and the clocking, and derives the sizes and margins that the implementation uses.

Cells and banks
---------------

A cell index is 10 bits, ``{partition[1:0], bank[1:0], slot[5:0]}``, so each bank holds 64 cells of four words and
the block holds 1,024 cells. The bank word address is ``{slot, word[1:0]}``. A bank word is 512 data bits and 64
check bits, made of eight (72,64) SEC-DED codes, one per 64-bit lane. Each bank is four ``fakeram_256x128`` macros
for data and one ``fakeram_256x64`` for the check bits.

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per partition
     - Top
     - Total
   * - Bank data
     - ``fakeram_256x128``
     - 16.72 x 84
     - 16
     -
     - 64
   * - Bank check bits
     - ``fakeram_256x64``
     - 16.72 x 42
     - 4
     -
     - 16
   * - Gather buffer
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 8
     -
     - 32
   * - Free lists
     - ``fakeregfile_64x64``
     - 8.36 x 28
     -
     - 4
     - 4
   * - Link table
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     -
     - 8
     - 8
   * - All
     -
     -
     - 28
     - 12
     - 124

Every macro sits in a wrapper that also holds its MBIST multiplexer. The kit gives these macros a typical view only.
We derate their timing by 10% (clock-to-output 218 ps, taken as 240 ps, setup 50 ps, hold 50 ps), and every figure
that rests on them is an estimate.

Partition data path
===================

Ingress
-------

At most one MAC word arrives per cycle, tagged with its port. A word carries the tail of the port's open packet,
the head of its next packet, or both (see *Mundesley-IBW interface*, MAC bus). The ingress pipeline is:

* I0 registers the word at the south edge.
* I1 reads the port's state (lane offset, the open cell's rows, byte and cell counts) and takes the word's rows from
  the gather pool. It writes the state back in the same cycle, because the next word may belong to the same port.
* I2 writes each 64-bit lane unrotated into its own gather macro at its own address. The eight two-port 64x64
  macros form a gather buffer of 64 rows that the eight ports share (see `Gather buffer`_). Because the lanes are
  stored unrotated, the tail of one packet and the head of the next never meet in one macro word.
* The drain rotates the lanes on the way out, so that packet byte ``256c + 64w + i`` leaves as byte ``i`` of word
  ``w`` of cell ``c``.

A cell that starts on lane 0 spans four rows, and one that starts on another lane spans five, the fifth shared with
the next cell. A row goes back to the pool as soon as the word that starts in it is read for the drain, and the last
word of a cell returns the rest of its own rows.

A word can complete two cells (the tail of a packet and a full cell of the next), so the ready queue takes two cells
per cycle and pushes two records to the top. A cell enters it with its port, flags and byte count. The record passes
a staging register and a pin register and is on ``sch_rec`` six cycles after the completing word. The top's FIFO of
eight records per source is kept full by credits. A credit returns three cycles after its push at the earliest, and
the loop to the push that it serves is seven cycles.

The ready queue holds 32 records. To keep it from overflowing, a packet is admitted at its start only while fewer
than 16 packets of the partition wait for their end-of-packet record. A mid-packet cell in the queue holds four rows
of its own, so at most 16 of them wait as well. A refused packet gets no header, record or tag, and is counted as
dropped. A start on a port whose packet never ended (as after ``CTRL.enable`` was cleared in mid-packet) closes that
packet as truncated.

Header copy
-----------

A per-port residue register of seven lanes assembles lane-aligned 64-byte beats. One word can complete both beats of
a header (a 72-byte or 100-byte packet that starts on lane 7 or lane 3), so ``hdr_`` carries two beats per cycle and
no beat ever waits. Every beat leaves exactly three cycles after the word that completes it, within the
specification's six. The header is copied from
every word accepted while traffic is enabled, whether or not the gather buffer had room, so a truncated packet
still sends a full header.

Drain and bank write
--------------------

When the scheduler grants a cell, the partition reads its words from the gather buffer and sends them on ``xbo_``
back to back, one word per cycle. Word 0 leaves G = 2 cycles after the grant enters the partition's input
register, for every grant. The crossbar delivers at
most one word per cycle into a destination partition on ``xbi_``. The word is SEC-DED encoded (W1) and pushed into
its bank's write buffer of eight words (two cells). A word on ``xbi_`` in cycle x reaches its bank in x+3 at the
earliest, and words for a bank at or above ``BANKS`` are dropped. A buffer writes its head word in every cycle in which its bank
is not read, including a reserved cycle in which no request came. When a cell's last word is written, the partition
raises that bank's commit bit, so up to four commits can leave a partition in one cycle.

A grant with ``sch_grant_drop`` set drains its cell in the same way but sends none of its words. The rows that the
cell returns are counted in ``DROP_WORDS``, and ``sch_drop_count`` adds the packet to ``DROP_PACKETS``. The counters
take one event per cycle, so events beyond that are held in a small owed count and sent in later cycles.

Read
----

The egress reader reserves a bank two cycles before it requests a word from it. The request is registered in R0,
which drives the bank macros' address pins directly. Read data passes the 4:1 bank multiplexer into R2, the
syndrome is computed into R3, and R4 holds the corrected word with the cell's link fields from the top. The
response is on the pins exactly five cycles after the request. A request whose bank was not reserved is not
performed, because a buffered write may own the bank in that cycle, and neither is a request for a bank at or above
``BANKS``.

Top band
========

The crossbar is four 4:1 multiplexer slices in the middle of the band, one per destination. Each partition's
``xbo_`` bus runs up into the band and along it to a band register at the slice inputs. The slice output is
registered and runs back to the destination's ``xbi_`` pins, so no leg is longer than about 570 um. The crossbar
routes itself: the slice of destination d takes the source whose band-registered word has ``xbo_cell[9:8] = d``.

The scheduler makes up to one pick per destination per cycle. A rotating-priority arbiter matches sources that have
a ready cell record and a free ``xbo_`` to destinations whose ``xbi_`` is free, and for each matched destination it
picks a bank and pops that bank's free list in the same cycle. The pick takes the eligible bank with the most free
slots, with a rotating tie break. A one-word cell first takes a bank that has no room left for a full cell, if one
is eligible (see `Every pick finds a bank`_). A burst holds its source and its destination for as many cycles as
the cell has words. Reservations play no part in the pick, because the write buffers absorb the reads.

Each destination has one two-port 64x64 free-list macro, lane b of each word holding bank b's circular list. Head,
tail and count per bank are flops, and the head entry is prefetched into a register, so a pop needs no macro read.
A fresh-slot counter per bank hands out slots 0 to 63 first, so no initialization pass is needed after reset. A
bank at or above ``BANKS`` starts with no free slot and never gets one, so it is never eligible, and the pick
considers only banks below ``BANKS``. A 1,024-bit allocation map is set at each pop and cleared when a returned cell
takes effect.

The link table is eight two-port 128x64 macros, with macro ``cell[9:7]`` and address ``cell[6:0]``. Partition p's
lookups touch only macros 2p and 2p+1, so lookups never collide. An entry (next cell, end flag, byte count) is
written once, when the cell's successor is picked, when the packet's last cell is picked, or when the packet's
closing record without a cell is popped. Every cell but a packet's last stored one is full, so an entry that links
to a successor holds 256 bytes.

Each source partition has a link write queue that takes one entry per pick or closing record, except for the first
cell of a packet with more cells, which writes nothing. The entry carries all writes of that event, at most two: the
previous cell's entry and, for a packet's last cell, the cell's own. A one-word last cell therefore takes one queue
entry like any other pick, and a source can pick one in every cycle. Each macro takes one write per cycle. The queue
that goes first rotates every cycle, and a write waits while a queue ahead of it wants the same macro. The two
writes of one entry go separately, in two cycles if they fall on one macro, and the entry leaves when both are
written. A source's next record is offered to the destinations only while its queue keeps room for one more entry
after the current pick, so a pick never finds its queue full.

A descriptor leaves on ``desc{p}_`` when every cell of its packet has committed and its last link write has reached
the macro, and every earlier packet of the same port has left. Queued link writes are never bypassed. Descriptors are tracked per source port with a count of
uncommitted cells for each pending packet, so a cell held back by reads delays only its own port. The queues are
sized as follows:

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - When full
   * - Ready-cell records, per source partition
     - 8
     - the partition holds its records (credits)
   * - Link write entries, per source partition
     - 8
     - the pick waits (``LINK_STALLS``)
   * - Commit owners, per destination bank
     - 8
     - cannot overflow, because a bank counts at most eight picked words
   * - Pending packets, per port
     - 4
     - the port's start record waits (``PENDING_STALLS``)

A return is held R = 4 cycles before it clears the map and enters the free list. A stray return is dropped and
reported per partition, and ``STRAY_RETURNS`` adds them up.

Store held by open packets
--------------------------

A descriptor leaves only after its packet's last record is popped, and a slot comes back only after a descriptor
has been read. If every cell of the store belongs to a packet whose last record is still waiting, nothing can move
again. Jumbo frames started together on all 32 ports reach this state, because 32 packets of 9,216 bytes need
1,152 cells. The last record also sits behind cell records of other ports in the same source queue.

We break this state by cutting packets. The scheduler counts the cells picked for each port's open packet and
their sum over all ports. When the sum equals the store's size (1,024 cells at four banks), a source whose head
record carries a cell and waits for a slot cuts that packet:

* The record is taken as the packet's closing record. The descriptor carries the cells already stored, 256 bytes
  each, with ``flags[1]`` set and ``flags[0]`` clear, because the error flag comes only with the packet's last word.
  It can leave before that word arrives. A packet cut at its first cell is empty.
* The cell is granted with ``sch_grant_drop``, and every later record of the packet up to its end is dropped the
  same way, whether or not slots have come back by then. Closing records of the packet are popped without effect.
* The last record of the packet carries ``sch_drop_count`` unless its truncated flag is set, in which case the
  partition has counted the packet already.

The sum reaches the store's size only when no slot is free, and no packet is cut while free slots remain. Cells
that wait to be read belong to described packets and do not count, which keeps a slow or stopped reader from
causing a cut. Each cut closes a packet whose cells are then read and returned, and the other packets go on.

Throughput
==========

With full 256-byte cells every source and every destination carries one word per cycle. The block then writes one
cell per cycle and serves one read word per partition per cycle. The sustained workload run measures this over a
steady window and must report at least:

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
   * - ``cell_writes_per_kcycle``
     - 1000
   * - ``read_words_per_kcycle``
     - 4000

The bank count sets the rate that a destination can sustain when the reader works against it (derived under
`Pick pipeline`_):

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Sustained write rate per destination
   * - 4
     - line rate, one word per cycle
   * - 3
     - 3/4 of line rate
   * - 2
     - 1/2 of line rate

Line-rate envelope
------------------

The crossbar and each destination carry one 64-byte cell word per cycle, the same rate as the MAC bus. A packet of
L bytes needs ``ceil(L/64)`` cell words, because packets never share a cell word. At 100G line rate with 20 bytes of
preamble and gap it takes only ``(L + 20) / 64`` words of its port's share of the bus. Line rate therefore holds
only where

.. math::

   64 \lceil L/64 \rceil \le L + 20,

that is where ``L mod 64`` is 0 or at least 44. Elsewhere full line rate asks more of the crossbar than it has:

.. list-table::
   :header-rows: 1

   * - Packet (bytes)
     - Cell words
     - Bus words at line rate
     - Demand on the crossbar
     - Highest rate without drops
   * - 64
     - 1
     - 1.31
     - 76%
     - line rate
   * - 65
     - 2
     - 1.33
     - 151%
     - 66% of line rate
   * - 257
     - 5
     - 4.33
     - 116%
     - 87% of line rate
   * - 264
     - 5
     - 4.44
     - 113%
     - 89% of line rate
   * - 1,500
     - 24
     - 23.75
     - 101%
     - 99% of line rate

This is a limit of the one-word-per-cycle crossbar and is not met by this design. Closing it needs a wider crossbar,
which is an architecture change. Above the envelope the gather buffer fills and words are dropped by the rule in
`Gather buffer`_, which also bounds the buffer's occupancy at the envelope.

Pick pipeline
=============

Span from pick to commit
------------------------

The cycle numbers below are counted from a pick in cycle P, for word 0 of a W-word cell.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - P
     - pick, free-list pop, count of the bank raised by W
   * - P+1
     - ``sch_grant`` on the partition pins
   * - P+2
     - grant in the source's input register
   * - P+4
     - word 0 on ``xbo_`` (G = 2)
   * - P+6
     - word 0 on ``xbi_`` of the destination
   * - P+9
     - earliest bank write of word 0
   * - P+8+W
     - earliest bank write of the last word
   * - P+9+W
     - ``sch_commit`` on the pins
   * - P+10+W
     - commit in the top's input register
   * - P+11+W
     - commit processed, count lowered by W
   * - P+13+W
     - first pick that no longer counts the cell

The span S from a pick to the first pick that no longer counts the cell is 13 + W cycles when no read delays the
cell and no other commit of the destination waits, 17 cycles for a full cell and 14 for a one-word cell. The top
processes one commit per destination per cycle, so each commit waiting ahead adds a cycle.

Eligibility
-----------

For every destination bank the top counts the words picked and not yet committed. A bank is eligible for a pick of
W words when:

* its count plus W is at most 8 (the buffer size),
* it was not popped in the previous cycle (the prefetched head is being refilled), and
* it has a free slot at the start of the cycle.

The exclusion lasts exactly one cycle and never strands free slots. A word is counted from its pick until after its
cell commits, and it sits in the buffer only between those two points, so the buffer holds at most the count and
can never overflow.

A source's request for the next cycle is made only where the destination will have an eligible bank for its cell.
A destination that is picked now for a one-word cell loses that cell's bank to the exclusion. Its request is
therefore made where a bank other than that one will be eligible. The bank of a one-word pick is the same whichever
source wins, so this test is formed for each bank beside the match, and the match only selects it.

Every pick finds a bank
-----------------------

For four banks we bound the words that a pick finds counted, and show when a pick can find no eligible bank while
free slots remain. The argument uses three facts:

* A destination takes at most one word per cycle, and a pick of W words holds it for W cycles.
* At most one bank of a partition is read in a cycle, so every other bank with a word in its buffer writes it.
* A bank that is not read writes a word per cycle, at least as fast as words can arrive.

Without reads, a cell picked at P' is counted until P' + 12 + W'. At a pick in cycle P the counted cells occupied
the destination in distinct cycles no earlier than P - 16, so at most 16 words are counted when every commit is
processed on time. Reads, and commits that wait behind other commits of the destination, keep words counted for
longer. A one-word pick finds no bank only when each of the three banks that can be picked holds 8 words, 24 in
all. A full-cell pick finds none when each of them holds 5 words or more.

Packets that end in a one-word cell make this corner common if those cells are spread over the banks. The ports of
a group end their packets within a few cycles of each other, so their one-word cells reach a destination in runs,
and a run spread over every bank after a full cell or two leaves no bank with room for the next full cell. A
one-word cell therefore goes first to a bank that counts more than 4 words. A run then stacks up in banks that
could not take a full cell anyway, and the other banks keep their room. We have not shown that a full-cell pick
always finds a bank under this rule. In the line-rate run, lengthened to 10,000 cycles per phase, no full-cell pick
waited for a bank.

Reads can only hold back the bank being read. That bank keeps its own cells counted longer, and its second buffer
cell takes the cell that arrives while it waits. It becomes ineligible once it holds two cells, and the pick goes to
one of the three banks that are not read. When the reader moves on, the bank it left writes a word per cycle and
drains within eight cycles. So each bank carries one cell in flight while its second cell absorbs the reads. With
a span of 16 cycles a destination would sustain B cells per span: one cell per
four cycles at four banks, which is line rate, 3/4 of line rate at three banks and 1/2 at two. With the span of 17
cycles that the RTL has, B cells per span falls short of these rates by 1 in 17. The workload run, which has full
cells only, measures 1000, 996 and 785 cell writes per kcycle at four, three and two banks, with 4000, 4000 and 3051
read words, so each count holds its rate (run record *Rates at three and two banks*). The mix of full and one-word
cells is measured at four banks only (design review E-3).

The pick-pipeline model checks this claim cycle by cycle, with every read pattern and every bank choice, at a reduced
size (see `Protocol models`_).

Gather buffer
=============

The gather buffer is one pool of 64 rows, a row being the same address in all eight macros. Any port can take any
free row, so a port whose cells wait behind those of the other seven can hold more than eight rows while the others
hold fewer.

Free rows are kept in a 64-bit map, and up to four of them wait in a ready ring of flops. I1 takes a word's row from
the head of the ring, or two rows for a word that carries a tail and a head, so the store decision only compares the
ring's count with one or two. The ring is refilled with the lowest and highest free rows of the map, and how many it
takes depends only on its registered count, which keeps the search of the map off the path of the store decision. A
row that the drain returns is in the map two cycles after its read and in the ring one cycle later.

For the open packet of each port, I1 keeps the first and second rows of the current cell and the last row stored.
Every row stored after the first of a cell writes a link from the previous row to it, into a table of 64 links beside
the drain. The first row of a cell gets no link, because the previous cell's last row can already be back in the pool
and in use by another port. A cell's drain entry carries its first two rows, and the drain looks up the row after
next once per word.

Occupancy at the envelope
-------------------------

We bound the rows held at the line-rate envelope, where packets of 65, 257 and 1,500 bytes take one row for each cell
word. The bound uses these facts:

* The MAC sends at most one word per cycle into a partition, so at most one row is taken per cycle.
* A cell that is not yet complete holds at most four rows (the row shared with the previous cell and three more),
  which is at most 32 open rows across the eight ports.
* The first row of a complete cell can be taken again F = 12 cycles after the row that completed it, at the earliest.
  That is 5 cycles from I1 to ``sch_rec``, 4 through the top's input register and pick, the grant on the pins and the
  grant register, which reads the row, and 3 through the return register, the map and the ring.
* From then on the drain reads one word per cycle while cells wait and the top picks the source, and every word
  returns at least the row that it starts in.

We treat the drain as a queue whose arrivals are delayed by F. With N(t) the rows held in cycle t, O the open rows,
A(u, t] the rows taken after cycle u up to t, and S the cycles in which cells waited but the top did not pick the
source,

.. math::

   N(t) \le \max_{u \le t} \left( O(u) + A(u, t] - (t - u) \right) + F + S \le 32 + 12 + S = 44 + S.

A word is dropped only when all 64 rows are held, so the pool covers 20 missed picks in one busy period, on top of
whatever slack the load leaves. The MAC rule sets the share of one port: its last cell waits behind at most about 44
held rows, during which the port takes a row every eight cycles, so one port holds up to about 11 rows. A fixed ring
of eight rows per port was not enough for that, and ``+test=sizes`` cut 53 packets with it.

A 64-byte packet that starts on a lane other than 0 touches two words and takes two rows for its one cell word, and
the drain returns both rows with that word. At most one such packet completes per cycle, so at most F of them wait,
and N(t) is at most 8 + 2F = 32 rows.

We read the most rows held off the pool's map with a probe added to a local build of the benches:

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Most rows held
   * - Ingress unit bench, envelope phases (eight ports aligned, grants 3 cycles after the record), seeds 1 to 6
     - 100% of the crossbar
     - 39 to 41
   * - ``+test=sizes``
     - 47 to 99% of the crossbar
     - 43
   * - ``+test=workload``
     - 256-byte cells
     - 34
   * - ``+test=overflow``
     - above the envelope
     - 64

Overload
--------

When the pool is empty anyway (overload above the envelope, or a port that breaks the MAC rule), the word's bytes for
that packet are dropped and counted, and the packet is marked truncated in its descriptor, or empty if no byte was
stored. Stored data is never overwritten. Because the rows are shared, one port above the envelope can take rows that
the others need, so in overload the drops fall on every port that finds the pool empty and not only on the port that
caused it.

Clocks and modes
================

``clk`` is the core clock at 640 ps. ``ctl_clk`` is an input at 1,280 ps, synchronous to ``clk`` and rising on
every second rising edge of ``clk``. Only the AXI4-Lite slave runs on ``ctl_clk``, at the west end of the band. Its
transfers to the core registers are synchronous and are timed between the nearest edges of the two clocks, 640 ps. The port registers of
the slave use ``ctl_clk`` at the boundary.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk`` 640 ps, ``ctl_clk`` 1,280 ps
     - traffic and at-speed memory BIST
   * - ``shift``
     - both 5 ns, ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift

Uncertainty is 20 ps for setup and 10 ps for hold in both modes.

Resets
======

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are asynchronous active-low inputs at the
west edge. Each goes through a two-flop synchronizer in its own domain (asynchronous assertion, synchronous release),
bypassed to the pin under ``test_mode``. Inside both levels every register takes a synchronous reset, because the
kit's scan flops have no asynchronous clear. Only the synchronizer's first stage clears asynchronously, and its
second stage is a plain flop. The synchronized core reset reaches every branch three flops later: three in the top
for its own logic, two in the top plus the partition's pin register for each partition. Every port therefore stops
and starts accepting on the same edge. The control reset drives the AXI slave from its synchronizer, since that
logic sits in one place.

``CTRL.enable`` is registered at each partition's pins, and the copy that gates the pointer returns in the top has
one extra stage, so every port starts and stops on the same edge.

No port accepts a transfer while the logic behind it is in reset. Outputs are held at their reset values.

Core reset alone
----------------

A core reset empties the buffer. It clears every gather buffer, ready queue and write buffer, the scheduler, the free
lists (the fresh-slot counters restart at slot 0), the allocation map, the descriptor queues, every counter and
``CTRL.enable``. MAC words, requests and returns are ignored while it lasts, and requests in flight lose their
responses. The AXI slave keeps working and ends every access to a core register with SLVERR.

After a core reset the block is disabled until ``CTRL.enable`` is written to 1. While disabled, MAC words are
discarded (the header copy too), pointer returns are discarded, and every request is answered with status refused.
Software writes ``CTRL.enable`` only after the egress reader has been reset or flushed, so that no return or request
from before the reset arrives afterwards. Otherwise a stale return could free a slot that the fresh counters have
handed out again.

Control reset alone
-------------------

A control reset clears the AXI slave. An access in progress is abandoned without a response, and the master must
issue it again. A register write whose transfer had already reached the core takes effect completely or not at all.
The core keeps running with its registers and ``CTRL.enable`` unchanged, so traffic is not disturbed.

Minimum length
--------------

Because the synchronizer's first stage clears asynchronously, even a pulse on ``rst_n`` shorter than a cycle resets
the core for at least one cycle. The register block holds its ready signal low one cycle longer than the reset, so
at least one ``ctl_clk`` edge sees a core reset and the slave ends an access in flight with SLVERR. After a control
reset of at least its minimum length, the old response that the core may still deliver is dropped, because no new
access can reach the core before it. A shorter control reset is not allowed. It can clear the slave on one edge
only, and a waiting access is then issued before the old response arrives and ends with that response.

The lengths below are the ones that the testbench uses and that integration must meet. They cover the synchronizer,
the reset pipeline and a full ``ctl_clk`` cycle with margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum, both clocks running
   * - ``rst_n``
     - 8 ``clk`` cycles, 4 ``ctl_clk`` cycles, 5.12 ns
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles, 5.12 ns

The same lengths hold when both resets are asserted together, from any start state. Counting rising edges of
``clk``, every port's input register is cleared on the fifth edge after ``rst_n`` falls, and the first transfer is
taken on the sixth edge after the first edge that samples it high.

Memory BIST
-----------

MBIST is started through ``CTRL`` and is accepted only while the block is disabled. It leaves the macros written with
its patterns, and words still in a write buffer when it starts are lost. A core reset is therefore required after MBIST, and a write
that sets ``CTRL.enable`` is refused until one has been made.

Test
====

Every register is a mux-D scan flop except the first stage of each synchronizer. The partition has 8 chains and the
top 4, so the block has 36. A chain never mixes clocks. The top's chains hold the band's ``clk`` registers and the
slave's ``ctl_clk`` registers separately, so no lockup latch is needed. Within ``clk`` a chain passes between the
band's clock groups, which share only the trunk, and the flow repairs hold from the scan inputs in ``shift`` mode. Chains are
stitched by placement. The partition chains pass through the top unchanged, with top chain
``4 + 8p + k`` being chain k of partition p.

Clock gates take ``test_mode | scan_en`` on their test input. Under ``test_mode`` both resets come straight from their
pins, so shift data never reaches a reset.

MBIST runs March C- on every macro at speed in ``func`` mode. There is one controller per level, built from the same
module. The partition's controller tests its 28 macros and the top's tests the 12 in the band. Each controller drives
one bundle over the range of its deepest macro, and a shallower macro ignores addresses beyond its depth, so no
address aliases. Each wrapper registers the bundle and compares in two stages, so a read issued in cycle c gives its
match in c+4. At 10 operations per word, a partition run over 256 addresses takes 2,568 cycles, and the top's over
128 addresses about 1,290.

Timing budgets
==============

Stage budget
------------

All figures are at the slow corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Item
     - Within a level (ps)
     - Between levels (ps)
   * - Cycle
     - 640
     - 640
   * - Setup uncertainty
     - -20
     - -20
   * - Register overhead (scan flop clock-to-output and setup)
     - -150
     - -150
   * - 5% derate on the data path
     - -22
     - -22
   * - Derate on unshared clock path
     - -20 (about 400 ps in all)
     - -55 (about 554 ps on each side below the middle node)
   * - Skew between the two registers
     - -30
     - -60 (port registers each within 30 ps of the mean)
   * - Partition timing view against flat timing
     -
     - -25 (driver counted at the partition's clock port)
   * - Logic and wire
     - about 400
     - about 310

Between levels the items leave 308 ps. Of these the top takes 238 ps for up to 570 um of band wire to the crossbar
registers, and the partition keeps 70 ps between its flop and the pin. The partition's north-edge ports are then
constrained with 394 ps outside the pin (the top's 238 ps and half of the register overhead, derates, skew and view),
and the top's paths to and from the partitions are timed through the partition's timing views.

At 20 to 35 ps per gate this is about 10 levels of logic per stage. Every output of ``ibw_part`` is driven by a flop
and every input enters a flop behind at most two levels of gating, and the same holds for the band registers that
face the partitions, so a path between levels is a wire with its buffers.

The link fields reach the partition on ``lnk_rsp_`` at the north edge and are registered straight into R4, south of
the banks. This path crosses the partition, about 265 um, and is the tightest path between levels.

SRAM paths
----------

The macro clock pins are clocked about 50 ps ahead of the registers around them. The kit's 50 ps of input hold is
then met by the launching register's own clock-to-output, instead of about five hold buffers per input. The early
clock moves 50 ps from the address path to the read path:

* R0 to macro: 640 - 20 - 50 (early clock) - 50 (setup) - about 60 (R0) leaves about 460 ps of wire.
* Macro to R2: read data appears about 190 ps after the register clock (240 ps less the 50 ps lead), which leaves
  640 - 20 - 190 - 50 = 380 ps for the bank multiplexer and its wires.

Hold buffers that remain are counted in every run.

Port budgets
------------

The input and output delays are given in *Mundesley-IBW interface*, section Timing at the ports.

Clock tree
==========

``clk`` enters at the west end of the band. Every register, top and partitions alike, has a target insertion delay
of 650 ps within a skew band of 120 ps, which is 590 to 710 ps at the slow corner, and the band must hold at the
typical and fast corners too. The insertion delay matches the parser's.

Structure
---------

Every group of sinks is reached through the same structure, so that the offset between groups holds at every
corner. Wire and cells scale differently with the corner: on the routed top of the RTL freeze, the partitions were
padded with trunk wire and the band with buffers, and the partitions' registers led the band's by up to 47 ps at the
slow corner and trailed them by up to 115 ps at the fast one.

* An H-tree of ``BUFx24`` repeaters at most 220 um apart runs on M6 from the port to the middle of the band (three
  repeaters), to the middle of each half (two) and to four nodes, one above each partition's clock pin (one). Every
  line of a level has the same length and repeater count. Vertical pieces take M7. The trunk's nets have double
  spacing and the default width, since the router cannot widen wires on M6 and M7 here.
* At each node a ``BUFx24`` drop beside the partition's clock pin drives the partition's own tree.
* The band's registers hang on the middle node through a copy of a partition's branch: a repeater beside the middle
  line's last one, on the same input, then two lines of half a half line and one of a node line, run out east, north
  and back to the middle on legs of their own, and a drop. Paths inside the band then share the whole tree above
  their own leaf tree.
* The top's 192 port registers at the east edge (``east_``) hang on the east node through a drop of their own
  beside ``u_part3``'s.
* Below each band drop the tree builder makes a leaf tree of SLVT buffers. The partition's abstract stage writes the
  mean clock arrival at its registers for each corner, and each band group is padded to that mean at the slow
  corner. A leaf tree of cells slows more from the fast to the slow corner than the partition's tree (0.645 against
  0.71 fast over slow), so a group takes part of its padding as lines of trunk repeaters 120 um long (0.76), in the
  share that matches the fast corner as well, and the rest as SLVT buffers.
* Where the partitions' registers arrive before 650 ps at the slow corner, every group is padded to 650 ps, the
  partitions by the same buffers in front of their drops.

``ctl_clk`` enters beside ``clk``. Only the AXI4-Lite slave at the west end runs on it, and it exchanges data with the
band's ``clk`` registers. It takes a copy of ``clk``'s path to the west node: the same three, two and one repeaters
with the same wire lengths, run east 6 um north of the trunk and back 12 um north of it, then a drop, pads and its own
leaf tree. The two clocks then keep their offset at every corner, although they share no clock path.

SRAM clocks
-----------

The macro clock pins are clocked about 50 ps ahead of the registers around them (section SRAM paths). In the band, each
facing pair of register files takes a branch buffer and a driver from a net of its region's tree that arrives early
enough, and pads make up the rest. Inside the partition each macro takes a chain of buffers from a net of the
register tree.

Budget
------

.. list-table::
   :header-rows: 1

   * - Part (slow corner)
     - Delay (ps)
   * - Port to a partition pin, 1,105 um of trunk with seven repeaters and a drop
     - about 440 to 480 routed
   * - Partition tree, mean register
     - 250 planned, 292 on the RTL freeze layout
   * - All registers
     - 682 to 766 on the routed top of commit 72ca1aa, over the 710 ps ceiling

The trunk reads about 0.4 ps a micron routed, against the 0.36 to 0.43 ps that the plan first assumed. Repeaters at
half the spacing gave a slower trunk at placement, since a ``BUFx24`` stage costs about 25 ps before any wire. The
insertion target stays open until the partition tree is near 250 ps.

Timing across the corners
-------------------------

Between a partition and the band the common clock path ends at the middle line, and each side's unshared path is a
branch, a drop and a tree of about 550 ps at the slow corner, which the between-levels budget carries as 55 ps of
derate. Inside the band the unshared path is the leaf tree only. Paths between the middle of the band and the east
port registers share the trunk up to the middle node.

In ``shift`` mode the clocks run at 5 ns through the same trees. The clock gates pass the clock under ``test_mode``.

Floorplan
=========

Cell counts
-----------

Both levels are planned on their synthesized netlists at the RTL freeze (commit 39ac9cf), with ``BANKS`` = 4. The
partition has 91,109 cells and the top 80,488, in which each partition and each macro counts as one cell. These
figures replace the estimates of 76,000 and 33,000 that were made before synthesis. Flops are counted as synthesis
maps them, and the floorplan swaps each one for a scan flop.

Synthesis keeps the hierarchy in the names of registers, macros and clock gates, but names the rest of the logic
only by a number (54,378 cells in the partition and 59,272 in the top). ``make cells`` gives such a cell the unit of
the nearest named cells that it feeds, or of those that feed it where it drives only ports. Logic at a boundary
therefore counts with the unit that it feeds, so the address select and the MBIST multiplexer in front of each bank
macro count with the macro's wrapper. Rows marked with a count hold that many copies, and their figures are the
sum of all copies.

.. list-table:: Partition cells by unit
   :header-rows: 1

   * - Unit
     - Instance
     - Flops
     - Clock gates
     - Macros
     - Other logic
     - Cells
   * - Ingress registers
     - ``u_ingress``
     - 1,041
     -
     -
     - 515
     - 1,556
   * - Port state
     - ``u_ingress.u_port_state``
     - 678
     -
     -
     - 2,362
     - 3,040
   * - Gather buffer
     - ``u_ingress.u_gather``
     - 264
     -
     - 8
     - 1,221
     - 1,493
   * - Header copy
     - ``u_ingress.u_header``
     - 5,078
     - 8
     -
     - 7,953
     - 13,039
   * - Ready queue
     - ``u_ingress.u_ready_queue``
     - 1,615
     -
     -
     - 4,781
     - 6,396
   * - Drain
     - ``u_ingress.u_drain``
     - 2,798
     -
     -
     - 9,040
     - 11,838
   * - Crossbar input and encoder
     - ``u_encode``
     - 2,868
     -
     -
     - 1,453
     - 4,321
   * - Write buffers (4)
     - ``g_bank[k].u_bank.u_buffer``
     - 19,152
     - 48
     -
     - 14,184
     - 33,384
   * - Data macros and wrappers (16)
     - ``g_bank[k].u_bank.g_data[k].u_data``
     - 752
     -
     - 16
     - 5,937
     - 6,705
   * - Check macros and wrappers (4)
     - ``g_bank[k].u_bank.u_check``
     - 124
     -
     - 4
     - 763
     - 891
   * - Bank commit (4)
     - ``g_bank[k].u_bank``
     - 4
     -
     -
     - 12
     - 16
   * - Read path
     - ``u_read``
     - 1,859
     -
     -
     - 4,862
     - 6,721
   * - Registers
     - ``u_regs``
     - 337
     -
     -
     - 1,115
     - 1,452
   * - MBIST controller
     - ``u_mbist``
     - 63
     -
     -
     - 173
     - 236
   * - Unit resets, enable and MBIST status
     - ``ibw_part``
     - 14
     -
     -
     - 7
     - 21
   * - All
     -
     - 36,647
     - 56
     - 28
     - 54,378
     - 91,109

The write buffers alone are 18,432 flops (four banks of eight 576-bit words), so the flop count follows the bank
count. With the entries' addresses and last flags and the one-hot pointers, each buffer has 4,788 flops. A bank with
its buffer, macro wrappers and commit register has 5,008 flops and 10,249 cells, so the banks make up 20,032 flops
and 40,996 cells of the partition. Each bank below four takes about that much away. The trials at three and two
banks, on earlier RTL, are in the run record *First synthesis and the choice of BANKS*.

.. list-table:: Top cells by unit
   :header-rows: 1

   * - Unit
     - Instance
     - Flops
     - Macros and blocks
     - Other logic
     - Cells
   * - Crossbar band registers
     - ``u_crossbar``
     - 2,104
     -
     - 5
     - 2,109
   * - Crossbar slices (4)
     - ``u_crossbar.gen_slice[k].u_slice``
     - 2,096
     -
     - 8,437
     - 10,533
   * - Source queues (4)
     - ``u_writer.g_source[k].u_source``
     - 1,808
     -
     - 3,855
     - 5,663
   * - Scheduler
     - ``u_writer.u_scheduler``
     - 630
     -
     - 3,476
     - 4,106
   * - Pending packets (4)
     - ``u_writer.g_group[k].u_pending``
     - 6,140
     -
     - 17,920
     - 24,060
   * - Commit (4)
     - ``u_writer.g_destination[k].u_commit``
     - 1,528
     -
     - 4,106
     - 5,634
   * - Free lists (4)
     - ``u_writer.g_destination[k].u_free_list``
     - 2,864
     - 4 macros
     - 12,234
     - 15,102
   * - Link table
     - ``u_writer.u_link``
     - 2,462
     - 8 macros
     - 6,719
     - 9,189
   * - Writer enable
     - ``u_writer``
     - 4
     -
     - 5
     - 9
   * - Registers and their four counters
     - ``u_regs``
     - 1,150
     -
     - 1,658
     - 2,808
   * - AXI4-Lite slave
     - ``u_axi``
     - 162
     -
     - 395
     - 557
   * - MBIST controller
     - ``u_mbist``
     - 46
     -
     - 134
     - 180
   * - Reset synchronizers and pipeline
     - ``u_reset``
     - 13
     -
     - 11
     - 24
   * - East port registers and partitions
     - ``ibw_top``
     - 193
     - 4 partitions
     - 317
     - 514
   * - All
     -
     - 21,200
     - 16
     - 59,272
     - 80,488

The top has no clock gates. The four pending-packet units, with their per-port descriptor tables, hold 29% of its
flops and 30% of its cells.

The specification's limit for the top is 66,000 cells, set at twice the estimate made before synthesis. The
synthesized top has 83,505 cells at commit 82248c7 (80,488 at the RTL freeze), 17,505 above that limit, and the limit
stands as it is. The partition's limit is 152,000 cells, which its 91,527 meet (91,109 at the RTL freeze). Sign-off's size check allows 1.5 times each limit, and passed at the top on
the layout of commit 39ac9cf (see the run record *Sign-off of the top on the RTL freeze layout*).

Between synthesis and the final netlist the flow swaps in the scan flops, rewrites some logic during placement, and
adds buffers, the clock tree, hold buffers and tie cells. ``make cells`` counts the added cells by the names that
the flow gives them. On the final netlists of the build of commit 39ac9cf (``make finish-top``), without taps and
fillers:

.. list-table:: Cells from synthesis to the final netlist
   :header-rows: 1

   * - Cells
     - Partition
     - Top
   * - Synthesized
     - 91,109
     - 80,488
   * - Synthesized cells removed
     - -11,109
     - -8,765
   * - Logic written anew in placement
     - 11,058
     - 11,450
   * - Repair buffers
     - 10,519
     - 24,124
   * - Hold buffers
     - 13,959
     - 3,032
   * - Port buffers
     - 3,361
     - 8,834
   * - Scan enable tree
     - 2,735
     -
   * - Clock buffers
     - 978
     - 1,041
   * - Copies of clock gates
     - 1,537
     -
   * - Tie cells
     - 519
     - 515
   * - Final
     - 124,666
     - 120,719

The partition grows by 37% and the top by 50%. Hold buffers are the largest addition in the partition, and repair
buffers in the top.

Partition size
--------------

The partition is sized on its synthesized cells at a starting utilization of 62%. Each cell counts at the area of
its LEF outline, and every flop as a scan flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each (um2)
     - Area (um2)
   * - ``fakeram_256x128``
     - 16
     - 1,404.48
     - 22,471.7
   * - ``fakeram_256x64``
     - 4
     - 702.24
     - 2,809.0
   * - ``fakeregfile_64x64``
     - 8
     - 234.08
     - 1,872.6
   * - Scan flops
     - 36,647
     - 0.3646 mean
     - 13,362.1
   * - Clock gates
     - 56
     - 0.2624 mean
     - 14.7
   * - Other logic
     - 54,378
     - 0.1025 mean
     - 5,576.0
   * - All
     - 91,109
     -
     - 46,106.1

At 62% the partition needs 46,106 / 0.62 = 74,365 um2. The two bank rows with the west column need a core 300 um
wide, more than the square root of that area, so they set the width, and the area sets the height at 247.9 um. With
the 2.16 um core margin and the site and track steps (1.728 um across, 4.32 um up), the die is 305.856 x 254.880 um
and the core 301.536 x 250.560 um (75,553 um2), so the starting utilization is 61.0%.

Inside the partition
--------------------

Data flows south to north on the west side and north to south on the east side.

* A west column about 70 um wide holds the realigner at the south edge, the gather macros above it, and the drain
  with the ``xbo_`` pins at the north edge.
* The 20 bank macros fill the east in two rows, one row for banks 0 and 1 and one for banks 2 and 3. The two check
  macros of a row are stacked in one column (2 x 42 = 84 um), so each row is nine columns of 16.72 um.
* The macros have all their pins on one side edge, so columns are placed in facing pairs (one mirrored) around a
  pin channel of about 8 um, and backs abut. Each channel serves two macros, 534 pins, which leave on M4, climb to
  M5 in the channel and run over the macros on M5 and M6. The channels are kept free of cells, because rows narrower
  than 14 um beside a macro get no tap cells.
* The ``xbi_`` pins, the encoders and the write buffers sit between the banks and the north edge, in a strip of
  about 50 um. The bank multiplexer, the decoders and the path to the ``egr_`` pins sit south of the banks.

Pins
----

The partition's pins are on M5 at twice the track pitch (0.096 um), which gives 3,186 slots along each 305.856 um edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buses
     - Pins
     - Use of slots
   * - South
     - ``mac_`` 528, ``hdr_`` 1,046, ``egr_`` 551
     - 2,125
     - 67%
   * - North
     - ``xbo_`` 527, ``xbi_`` 524, ``sch_`` 98, ``lnk_`` 30, ``reg_`` 74, ``bist_`` 3, clock, reset, enable and
       scan 21
     - 1,277
     - 40%

South pins run west to east ``mac_``, ``hdr_``, ``egr_``, bit 0 westmost within each bus, which is the neighbours'
bus order. The ``mac_`` pins then sit under the realigner and the ``egr_`` pins under the read logic. The ``hdr_``
bus runs up to about 100 um east from the header copy, which the stage budget allows. On the north edge ``xbo_`` sits
over the drain at the west, ``xbi_`` over the write buffers, and ``clk`` at the centre.

The built floorplan packs the crossbar buses on both sides of the clock pin (``sch_`` and ``xbo_`` to the west,
``xbi_`` to the east), so that each leg to the middle of the band is up to 150 um shorter. The ``lnk_`` pins sit at
the east end of the north edge, above the read path that registers ``lnk_rsp`` into R4. The reset pin and the
control inputs are at the west end, and the register, MBIST and scan ports fill the rest. Two placement regions
keep the unit reset registers at the ``rst_n`` pin and the register block under its pins.

Band height
-----------

The band's height comes from routing. In the west half, the buses of p0 and p1 run east to the slices and the
outputs for p0 and p1 run back, so every vertical cut carries four buses of about 530 bits, about 2,200 wires with
control. The east half is the mirror image. The horizontal layers M4 (48 nm pitch) and M6 (64 nm) give 20.8 and
15.6 tracks per um. At 65% use, and with M4 lost over the 33.6 um of a link macro where one stands in the cut, the
band needs H with

.. math::

   0.65 \,(36.4\,H - 20.8 \times 33.6) \ge 2{,}200,

so H is at least 112 um. With the straps along the band's edges we take 120 um. The band's own cells and its
twelve macros (80,484 cells without the partitions) take 16,847 um2 with scan flops, about 27,200 um2 at 62%, which
fits beneath the crossbar's wires.

The slices, the scheduler and the commit tracking sit mid-band. The four free-list macros sit beside the
scheduler in facing pairs, because they talk only to the scheduler and the pointer returns, and the link macros sit
above their partitions with their pins facing each other. The AXI slave is at the west end. The descriptor output
registers and the first pointer-return registers stand in a strip at the east edge.

The routed top carries about 3,200 wires across the middle cuts, not 2,200, because the crossbar's fan-out meets
its buses there, and the link and free-list macros close M2 to M4 over 28 to 34 um of the band's height. Judged
at global route, a band of 138.24 um routed with the least crowding, and taller bands did not shrink the crowded
area at the macros' pin edges. A strip of 4.32 um south of the partitions holds a port buffer for each south port
that runs straight to a partition pin.

Block outline
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Partition
     - 305.856 x 254.880
   * - Channels between partitions
     - 3 x 8.64 (at most 12)
   * - Gaps west and east of the partitions
     - 2 x 8.64
   * - Core width
     - 4 x 305.856 + 5 x 8.64 = 1,266.624
   * - Core height, from the south strip of port buffers, the partitions and the band
     - 4.32 + 254.880 + 138.24 = 397.440
   * - Block, with the 2.16 um core margin and the width rounded up to 1.728 um
     - 1,271.808 x 401.760, 0.511 mm2

The block fills a die corner against the SerDes. The top's south ports sit directly below the matching partition
pins. Descriptors and pointer returns leave on the east edge (192 pins), control, clocks, resets and test on the
west (198 pins).

Layers and cells
----------------

* Partitions route M2 to M6, with pins on M5.
* The top routes M2 to M7. M8 and M9 carry power only.
* SLVT cells are at most 35% of the cells at each level.

Power and IR drop
=================

The limit is 3% static drop per rail at 1.25 times the power-virus power. Static drop scales with current, so the
limit is 3% / 1.25 = 2.4% at the virus power that sign-off computes. Drops of the two levels add, so we share it:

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

The top takes the larger share because its grid carries the whole block's current from the bumps down to the
partition pins.

The virus is every port at line rate, each word the complement of the last, and every bank slot used. The SRAM
estimates at one access per cycle (8 mW per 256x128, 5 mW per 256x64, 4 mW per two-port macro) give 180 mW per
partition and 48 mW in the top. We plan for about 2.5 W in all, about 6 W/mm2, until the first power run. These
figures rest on the typical-only SRAM model and are estimates.

* Partition grid: M1 and M2 followpin rails, M5 and M6 straps, pins on M6, and macro grids from the macros' M4 pins
  up to M5. A row in a channel between macros is shorter than two strap pitches, so each channel has an M5 strap
  pair at both ends of its rows.
* Top grid: M7 straps landing on the partition M6 pins and on band straps, and M8 and M9 meshes covering most of
  those layers. In the band, M7 and M6 straps stay off the crossbar's track columns.
* Bumps are on a 50 um array, alternating VDD and VSS, about 75 of each over the block. Each bump is modelled as a
  16 x 16 um pad, by source points on the M9 straps under its footprint.
* The grid is sized from a trial at virus load before the first full pass. IR maps at virus load are kept from
  before and after the grid work.

Protocol models
===============

The cell ownership protocol (free, picked, buffered, committed, described, read, returned) and the pick pipeline are
modelled in Murphi in ``model/``, and ``make model`` runs them. The models use the smallest size at which requests
collide: two banks of two slots, two-word cells and a one-cycle flight from the pick to the write buffer. They do not
model the RTL's full span or the commit queue. These decisions were taken while the protocol was written down:

* The previous-bank exclusion lasts one cycle, and a pick sees free slots only as they stood at the start of the
  cycle.
* A return takes effect R = 4 cycles after it is on the pins. A request issued no later than the return therefore
  still finds the cell allocated, because its lookup reads the map before the return clears it.
* A return to an empty list, or a return in the cycle that pops the last entry, loads the head register directly.
* A request for a cell that is not allocated is read and flagged. A return for one is dropped and counted.
* A descriptor leaves only after its packet's last link write has reached the macro.
