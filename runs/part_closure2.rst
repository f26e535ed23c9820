Partition closure after the RTL freeze
======================================

The whole sign-off run on the partition of commit 39ac9cf left four misses: a clock tree of about 285 ps where the
plan gives the partition 250 ps, hold at eight ``mac_data`` inputs and one ``scan_in`` path, 135 scan enable pins
over the slew limit, and a static drop of 2.01% against the partition's 0.8% share. This record covers the work on
those four, on the same synthesized netlist and die (305.856 x 254.880 um), with the pins, outline and RTL as they
were. Every run is ``make finish-part THREADS=4`` with the changes of the table below. Flow figures are the stage
reports' (``*_figures.txt``), at the slow corner with 5% OCV for setup and insertion and at the fast corner for
hold. Sign-off figures come from ``signoff run signoff/ibw_part.toml --only slack,electrical -j 2`` and
``--only ir -j 2``, each with its own output folder, and name the run they were made on.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against the layout of 39ac9cf
   * - a
     - scan enable and test mode trees held as built, clock gates copied for every 12 registers, SRAM chains of
       BUFx16f, and shift hold repaired again on extracted wires in a read of the whole mode (placement of
       39ac9cf)
   * - b
     - a without the shift repair on extracted wires, margins of their own for the MAC and scan inputs, and the
       core's M5 straps at 2.7 um (new placement)
   * - c
     - b with the core's M5 straps back at 5.4 um and a strap pair at each end of every channel between macros
   * - d
     - c, with every input freed of the last mode's case analysis before a read of another mode, a hold margin of
       12 ps in the repair on extracted wires, and 1.35 um kept clear beside the tree's strong buffers
   * - e
     - d, with the channel straps drawn by the clock stage on the placement of 39ac9cf; the layout that this work
       leaves

Runs a and e were made on the placement of 39ac9cf. Runs b to d changed the grid in the floorplan stage, which
placed the partition anew, and their placement differs from it.

Scan enable tree
----------------

Sign-off's electrical check on the layout of 39ac9cf:

.. code-block:: text

   fail slew/func/SS: 135 pins over; worst test_tree_3239/A 0.3627 ns (at most 0.32),
        u_encode.push_data[2273]$_DFF_P_/SE 0.3618 ns (at most 0.32)

All 135 pins hang on nets of the scan enable tree. The worst net, ``test_tree_net_2530``, was left with one BUFx4f
at (280.9, 34.8) um driving 45 enable pins and 11 buffers from x = 202 to 292 um, where the clock stage had split it
into groups of 16 pins within 60 um. The setup repair after the tree took out 3,391 buffers and sized 7,165 cells
down in that run. ``scan_en`` and ``test_mode`` are constant in both modes, so the repairs time neither the load nor
the slew of these nets, and the tree's buffers counted as free area. The closure layout passed with the same tree.
Its repair stopped at the worst ends, and the repair past them that the RTL freeze added took out more.

Every buffer and inverter of the two trees, and of the clock gates' test enables, is now held once the clock stage
has split them (5,560 cells in run c). Timed with both ports freed of their case analysis, the flow's extraction
shows 243 slew violations on the layout of 39ac9cf and none on runs a to d. Sign-off's electrical check passes on
run c, the worst pin at 253 ps (``u_regs.counter[5][9]/SI``).

Clock tree
----------

The tree of 39ac9cf starts with a BUFx24 at the pin on the north edge and reaches its registers in seven stages, at
about 40 to 50 ps each (extracted, slow corner, no derate):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Output (ps, median)
   * - root at the pin
     - 1
     - 30
   * - centre of the die, 110 um south
     - 1
     - 76
   * - halves and quarters
     - 3, 6, 16
     - 116, 160, 196
   * - leaf drivers
     - 107
     - 242
   * - clock gate copies or leaf buffers
     - 1,582 and 417
     - 285
   * - buffers under 334 gate copies
     - 334
     - 286

The registers sat at 267 / 289 / 312 ps (min, median, max). The latest ones were not at the far corners but under
clock gate copies of the bank write buffers, right under the pin and in the bank channels, whose ICGx4 drove up to
32 registers at about 50 to 60 ps. Under a third of the copies the tree builder had hung a BUFx24, and because the
builder balances every branch against the deepest, that level set the depth of the whole tree. The free registers
were given a second leaf buffer to match.

Clock gates are now copied for every 12 registers within 60 um, so every copy drives its registers itself. We tried
the tree stage alone on the placement of 39ac9cf, one change at a time (register median at the tree stage,
placement estimate, no derate):

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate copies
     - Median (ps)
   * - 39ac9cf (32 registers a copy)
     - 1,537
     - 296.9
   * - 18 registers a copy
     - 1,917
     - 292.1
   * - 12 registers a copy
     - 2,862
     - 275.7
   * - 12, SRAM chains of BUFx16f every 80 um
     - 2,862
     - 278.2
   * - 32, longest way between tree cells 250 um
     - 1,537
     - 296.9

With 12 registers a copy the tree has seven stages throughout, and no branch sits under a buffer below its gate.
The SRAM chains of BUFx8 every 60 um took about 45 ps a stage, and 11 of them, the gather files at the west edge
among them, stayed up to 60 ps late at their shortest. BUFx16f every 80 um, priced at 35 ps a stage, let every
chain settle. A longer way between tree cells changed nothing.

On the placement of runs b to d the same change gained less: 301.4 ps with 32 registers a copy and 294.5 ps with 12.
The builder's upper levels differ between the two placements (one more half-level buffer, 13 against 15 quarter
buffers, 178 against 189 leaf drivers), and the stage from the pin to the centre of the die took 53 ps where it had
taken 47. Nothing else in the tree stage had changed, so the channel straps of the grid work below are drawn by the
clock stage, which builds the grid again on the placed cells, and the floorplan and placement stay those of
39ac9cf (run e). The clock pin stays at the north edge centre. Moving it would shorten the first stage, but it is
an interface change, and the tree still has ground to gain in its upper levels.

Static drop
-----------

Sign-off's drop check on the layout of 39ac9cf:

.. code-block:: text

   fail drop/VDD: 2.0113 % (at most 0.8), 14.1 mV at clkbuf_leaf_10_clk (123.552, 140.67)
   fail drop/VSS: 1.9314 % (at most 0.8), 13.5 mV at clkbuf_leaf_10_clk (123.552, 140.4)

We read its pin voltages and the current of every segment and via. In 10 um tiles, every tile over 8 mV lies in a
channel between macros: the pin channels of the banks, the channel between the gather stacks and the column west of
them. Outside the channels the worst pin drops 6.3 mV, beside a leaf buffer at the south edge. The worst pin is a BUFx16f leaf buffer at the west end of
a row in the channel between ``g_bank[0]``'s data macros 2 and 3, among 21 clock gate copies of that bank's write
buffer. That row runs 9 um between the halos, from x = 122.9 to 131.8 um, and meets one strap of each net, VDD at
126.8 um:

.. code-block:: text

   M2 126.765 140.67 -> M3 -> M4 -> M5 126.852    0.124 mA   (the only via stack of the row)
   M1 123.525 140.67 -> M2 123.525                0.062 mA   (the leaf buffer's pin)

The buffer's 62 uA runs 3.3 um along the M1 and M2 rails, which are 18 nm wide, to that stack. The drop is in the
rails, not in the straps or vias: it falls from 14.1 to 11.7 mV within 0.6 um of the buffer. The core's straps at
5.4 um serve rows that run across the die, but a channel row is shorter than two pitches and hangs from one stack.

Run b halved the core's M5 pitch. That takes 8 of every 56 M5 tracks, and the tree's M5 trunks had less room: the
register median at global route rose from 309 to 330 ps, and the routed flow ended at -17.3 ps of setup and 299 ps
of insertion against run a's 280 ps. Run b was not taken to sign-off.

Run c keeps the core pitch and adds a strap pair at each end of every channel between macros, 0.2 um inside the halo
(16 pairs, 16 of a bank channel's 270 M5 tracks). The grid script finds the channels from the macros' placement.
Sign-off's drop fell to 1.03% on VDD and 0.88% on VSS:

.. code-block:: text

   fail drop/VDD: 1.0347 % (at most 0.8), 7.24 mV at clkbuf_leaf_12_clk (75.492, 79.11)
   fail drop/VSS: 0.883 % (at most 0.8), 6.18 mV at clkbuf_4_10__f_clk (156.762, 231.12)

Only 15 of 704,559 pins stayed over 5.6 mV, in three places, each where two or three strong clock cells abutted in
one row: a leaf buffer beside the last BUFx16f of an SRAM chain at (75.5, 79.1) um, and a BUFx24 of the tree, a
leaf buffer and a clock gate copy side by side at (156.0 to 159.7, 231.1) um. Run d keeps 1.35 um clear on both sides
of every BUFx24, BUFx16f and BUFx12f of the SLVT flavour, which are the tree's and the chains' cells, so that at most
two of them share the 5.4 um between straps. That took VDD to 0.88% (6.19 mV), with two pins over 5.6 mV, where a
BUFx24 and a leaf buffer stand in the rows on either side of one rail at (144, 28.9) um. The spacing holds along a
row only. It cost the tree 1 ps of median and 6 ps of its latest register at the tree stage. On run e VDD drops
0.85% (5.92 mV) and VSS 0.68%, and again only two pins exceed 5.6 mV, two leaf buffers in the rows on either side
of one rail in the channel at (74.4, 179.6) um. The maps of sign-off's pin voltages on 39ac9cf and on run e:

.. image:: ../doc/images/ir_ibw_part_freeze.png
.. image:: ../doc/images/ir_ibw_part_closure.png

Hold
----

Sign-off on the layout of 39ac9cf:

.. code-block:: text

   fail hold/func/FF: -0.004293 ns (at least 0), mac_data[309] to u_ingress.in_data[309]$_DFF_P_/D;
        8 of 77998 endpoints miss
   fail hold/shift/SS: -0.021078 ns (at least 0), scan_in[5] to
        g_bank[0].u_bank.u_buffer.g_entry[6].stored_data[1]$_DFF_P_/SI; 2 of 78006 endpoints miss

The shift path had no hold buffer at all: ``scan_in[5]`` drives a port buffer, whose wire runs straight to the SI pin.
The tree stage repairs shift hold in a read of the constraints in shift mode, right after the read in func mode. A
second read adds to the first, and func mode holds ``scan_in`` at 0 by case analysis, so in that read the scan
inputs were still constant and their paths were never timed. A read of shift mode alone shows them at -57 to
-66 ps on the tree stage's estimates. Before each read, every input is now freed of the case analysis of the read
before.

Run a also repaired shift hold on extracted wires, in a read of the whole mode. Shift mode times the func paths too,
with setup far from binding, and that repair put 11 hold buffers on them and sized 35 cells, which took the flow's
setup from -2.9 to -41.2 ps (``reg_addr[7]`` to ``u_regs.read_page[1]``). For the same reason as above it never
timed the scan inputs either, and run a's flow still read -11.6 ps on ``scan_in[5]``. It was dropped. A repair in a mode other
than func is now kept to the paths from the inputs that only that mode times: false paths for hold from every
register and every other input, in that session only, taken off again once the repair is done. The scan inputs get
a margin of 40 ps there, because their first registers read up to 30 ps apart between the tree stage's estimates and
extraction, and the paths cost func nothing.

The MAC path reads +2.9 ps on the flow's own extraction of 39ac9cf. Sign-off's extraction puts 6.5 ps less delay on
its data path, most of it on the 80 um of wire from the pin to the first buffer, and its clock reaches the register
5.5 ps later while the mean reference moves 4.8 ps later. The MAC inputs now take a margin of 25 ps at the tree stage, in a func-mode read kept to their paths. The repair stops
where setup binds: in run b ``mac_data[151]`` carried six hold buffers and kept 9.5 ps of setup. Sign-off on run c
has no MAC input among the hold misses, and its worst setup path is ``mac_data[240]`` at +1.0 ps.

Run c brought another miss to the fore, on the north inputs ``xbi_data`` and ``reg_addr``, whose 410 ps input budget
leaves little room for hold buffers:

.. code-block:: text

   fail hold/func/FF: -0.011455 ns (at least 0), xbi_data[402] to u_encode.word_data[402]$_DFF_P_/D;
        113 of 79297 endpoints miss, by 0.3266 ns in all

The flow read -3.6 ps on the same path. Sign-off's clock reaches ``word_data[402]`` 5.6 ps later (each stage of the
tree 1 to 3 ps slower) and its mean reference register 3.1 ps earlier. Run d gives the repair on extracted wires a
hold margin of 12 ps, the 8 ps of that difference and the 4 to 6 ps by which flat timing reads hold inside a block
worse than the block alone.

Results
-------

Flow figures are the finish stage's on its own extraction (insertion derated, slow corner; hold at the fast corner).
Sign-off figures are from the runs named in the first paragraph, written to ``build/signoff_se_d``,
``build/signoff_se_e``, ``build/signoff_ir_d`` and ``build/signoff_ir_e`` (run c's folders were removed when the disk
filled), and for 39ac9cf from its whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 39ac9cf
     - a
     - b
     - c
     - d
     - e
   * - Insertion min / median / max (ps, flow)
     - 280.4 / 303.4 / 327.3
     - 258.1 / 280.4 / 303.6
     - 276.3 / 299.0 / 322.1
     - 278.3 / 299.2 / 325.2
     - 282.9 / 304.2 / 335.8
     - 259.7 / 286.2 / 313.1
   * - Clock tree path of the slow view (ps)
     - 301.4 to 332.5
     - not written
     - not written
     - not written
     - 309.7 to 340.4
     - 287.9 to 319.4
   * - SRAM lead (ps, flow)
     - 24.4 to 75.8
     - 42.5 to 70.0
     - 39.0 to 82.5
     - 37.8 to 76.5
     - 38.6 to 79.2
     - 38.8 to 72.0
   * - Setup WNS / TNS (ps, flow)
     - -2.6 / -3.0
     - -41.2 / -445
     - -17.3 / -1,462
     - +0.4 / 0
     - -5.1 / -27.6
     - -16.2 / -99.0
   * - Hold WNS (ps, flow)
     - +3.3
     - +6.6
     - +0.9
     - -3.6
     - -1.3
     - +0.9
   * - Hold buffers / cells
     - 13,959 / 124,666
     - 13,392 / 127,458
     - 12,963 / 127,373
     - 12,772 / 127,049
     - 14,182 / 128,508
     - 15,356 / 129,994
   * - Setup func SS (sign-off)
     - +1.9
     - not run
     - not run
     - +1.0
     - -5.2, 12 endpoints
     - -14.5, 13 endpoints
   * - Hold func FF (sign-off)
     - -4.3, 8 endpoints
     - not run
     - not run
     - -11.5, 113 endpoints
     - -3.2, 5 endpoints
     - -2.2, 7 endpoints
   * - Hold shift SS (sign-off, scan_in paths)
     - -21.1
     - not run
     - not run
     - -26.3
     - met (+17.6)
     - met (+14.9)
   * - Slew over the limit (sign-off)
     - 135 pins, worst 362.7 ps
     - not run
     - not run
     - none, worst 253 ps
     - none
     - none, worst 281 ps
   * - Static drop VDD / VSS (sign-off)
     - 2.01% / 1.93%
     - not run
     - not run
     - 1.03% / 0.88%
     - 0.88% / 0.79%
     - 0.85% / 0.68%

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 1110 s                                   (run e)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: lnk_rsp_bytes[7], lnk_rsp_next[2]
   OPEN  slack        33 of 36 items passed, 1114 s                                   (run e)
           fail setup/func/SS: -0.014503 ns (at least 0), reg_addr[4] to u_regs.read_page[1]$_DFF_P_/D;
                13 of 79323 endpoints miss, by 0.08153 ns in all
           fail hold/func/FF: -0.002232 ns (at least 0), reg_valid to u_regs.read_request[2]$_SDFF_PP0_/D;
                7 of 79323 endpoints miss, by 0.007928 ns in all
           fail hold/shift/FF: -0.002232 ns (at least 0), reg_valid to u_regs.read_request[2]$_SDFF_PP0_/D
   OPEN  ir           1 of 2 items passed, 1890 s                                      (run e)
           fail drop/VDD: 0.84586 % (at most 0.8), 5.92 mV at clkbuf_leaf_117_clk (74.412, 179.55)

Run e keeps the gains of a and d on the clock, the scan inputs and the slew, and its misses now lie on the register
bus inputs into ``u_regs`` under the north pins: setup by 14.5 ps where the 12 ps hold margin after routing padded
them, and hold by 2.2 ps where their setup left no room. Two ``lnk_rsp`` ports lost their buffer to the repairs after
the tree, which hold only the buffers that stand alone on a port net once the tree stage's own repairs are done.

Not run or open
---------------

- The tree is not at 250 ps. On the placement of 39ac9cf the copies of 12 registers took the routed median from
  303 to 286 ps, and the slow view's clock path from 301 to 288 ps at its fastest input slew. The first stages
  are next: the BUFx12f at the centre of the die, 110 um from the pin, takes 47 to 53 ps, and the builder's
  quarters hold one or two buffers each.
- The tree's latency moved by 16 ps between two placements of the same netlist, which the tree stage alone shows
  in a few minutes. A later change to the floorplan should be judged there first.
- The MAC inputs and the north inputs ``xbi_data`` and ``reg_addr`` have little room between setup and hold: their
  first registers sit about 40 ps after the mean clock arrival at the fast corner, and each hold buffer costs
  about 2.3 times its fast delay at the slow corner. The 12 ps margin after routing moves the miss from hold to
  setup on a few of them. Clocking those registers nearer the mean, or the split of the budgets between the levels,
  is the cause to take up. No budget was changed here.
- Sign-off's clocks check (latency, skew, port skew) was not run on these layouts, and the flow's spread rose from
  46.9 to 53.4 ps in run e. Run d's clocks check was stopped to leave room for run e.
- No whole sign-off run, and no equivalence, gate-level, scan shift, four-state or flat-timing check, was run on
  these layouts. The clock stage now makes 2,862 gate copies where it made 1,537, which the equivalence check
  matches by function.
- The top was not rebuilt on the new views. The partition's LEF is unchanged, byte for byte.
- VDD still drops 0.85% against 0.8% on run e, at two leaf buffers stacked over one rail. The spacing of the
  tree's strong cells holds along a row only.
- Run b's grid was not taken to sign-off, and the drop of runs a and b was not measured.
