Partition closure
=================

This record covers the work on the partition after the first pass: the clock tree, the scan enable tree, the port
buffers, hold at the south ports, setup at the slow corner and the drop at the gather register files. Every run
below is a ``make abstract-part THREADS=4`` build of commit 7c28cc5 with working-tree changes, on the same
synthesized netlist (92,083 cells, byte for byte the first pass's) and the same die, 305.856 x 254.880 um. The
partition's pins, outline and LEF abstract did not change: the LEF of the last run equals the first pass's.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against the first pass
   * - a
     - new tree, first scan enable tree, restored port buffers, register-file straps, shift hold repair, ``-min -25``
       on the MAC inputs
   * - b
     - a, with the stronger scan enable tree of c, every port buffer held and no hold repair on global routes
   * - c
     - a, with stronger upper levels of the scan enable tree, the buffers of ``lnk_rsp``, ``egr_req`` and ``mac``
       held, and ``-min -10`` on ``scan_in``
   * - d
     - c, with a second shift hold repair on global routes (dropped)
   * - e
     - c with ``-min 0`` on ``scan_in``; the same layout as c, the final state

Clock tree
----------

The first pass built a tree 10 to 12 levels deep from BUFx12f cells, with fanouts of two to six at the upper levels,
because the tree builder priced the clock's wires at the average of M2 to M6. Each gated cluster had an ICGx1
followed by a buffer that the builder added, since ICGx1 cannot drive a cluster. Without derates the registers sat
at about 307 to 345 ps.

We tried the builder on the placed partition outside the flow, one change at a time. Figures are the tree stage's
estimate at the slow corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Tree
     - Median (ps)
   * - first pass settings
     - 347
   * - clock routed on M5 and M6 only
     - 313
   * - and BUFx24 and BUFx16f in the list, ICGx4 (SLVT) gates
     - 307
   * - and inverters in the list, slew aim 60 ps (placement of run c)
     - 311
   * - a hand-built trunk of BUFx24 to 16 taps, the builder below them
     - 361

The hand-built trunk lost because its long upper branches cost 40 to 60 ps a stage. A slew aim of 60 ps alone took
three levels off but gained little, because each stage got slower. The buffer behind each clock gate remains, and
the way from the north-edge pin to the south corners is about 400 um, so the partition does not reach 250 ps.
Extracted and without derates, run e's registers sit at 273 / 293 / 318 ps (min, median, max), 32 ps under the first
pass. With the top's 396 ps trunk they land at 669 to 714 ps, 4 ps over the 710 ps ceiling at the latest register.

The SRAM branches now start with a buffer beside their tap, so that a tap net carries one more pin and no long
wire. Chains hung on upper nets of the shallower tree had slowed the registers below them by up to 50 ps. A chain
has a buffer for every 60 um of its way and at least two, and one that swings across its aim keeps the closer
length. The aim is a 50 ps lead, but the extracted tree is about 25 ps faster than the estimate that the chains are
tuned on, and six chains never settle, so the macros lead by 26 to 78 ps (run e, without derates).

Scan enable and port buffers
----------------------------

The placement repairs had already put buffers on ``scan_en``, ``test_mode`` and the gates' test enables, so the
clock stage split only the port nets and left nets of hundreds of SE pins below them. The stage now follows every
buffer and inverter of those trees and splits each net down to groups of 16 pins within 60 um (BUFx4f), with upper
levels of at most six BUFx12f within 150 um. Small inverters that the repairs left in those trees become INVx4. In
run a the upper levels still took 16 loads over up to 480 um, and 54 pins missed the slew limit.

Ports that lost their buffer in the placement repairs (25 in run c, mostly ``lnk_rsp``) get a BUFx6f back in the
clock stage. The buffers of ``lnk_rsp_*``, ``egr_req_*`` and ``mac_*`` are then held, because in run a the repairs
after routing folded six of them into inverter pairs or gates again. Holding every port buffer (run b) left the
``xbi_data`` buffers unsized, 80 to 100 um from their pins. Moving the input buffers back beside their pins instead
cost about 4,000 ps of total setup slack in the flow, because many inputs fan out far from the pin.

Hold
----

- The MAC inputs take their hold from 25 ps before the mean (``-min -25``). At the top, the trunk to the partition
  pin (about 240 ps at the fast corner) is timed early against a late partition clock, about 25 ps that the
  partition's own mean does not see. The egress requests keep a zero minimum, because with 25 ps their read
  decision lost about 40 ps of setup to hold buffers at the tree stage.
- Shift paths are repaired in the tree stage in a read of the constraints in shift mode. A 15 ps margin on every
  shift path took 8,663 hold buffers, and a second shift repair on global routes (run d) padded D pins that shift
  mode times and func setup needs, which took the flow to -51.0 ps and -13,966 ps. Neither was kept.
- Leaving hold out of the repair on global routes (run b) saved 4,000 hold buffers but not setup.

Setup
-----

The misses left are north-edge inputs into their first register, mostly ``xbi_data`` into ``u_encode.word_data``
and ``reg_addr`` into ``u_regs``. On these paths setup and hold both bind. The input delay counts from a reference
register with no reconvergence credit, so 5% early and late derates on both clock paths cost about 10% of the
insertion delay on each side, 30 ps at the slow corner. Hold at the fast corner then needs about 45 ps of data
delay, which hold buffers (BUFx2, about 2.3 times slower at the slow corner) turn into some 100 ps of the 157 ps
that the 410 ps input budget leaves. Several of these paths also carry more hold buffers than the extracted
clock needs, because the repair on global routes sees 60 ps of spread where extraction finds 50.

Grid
----

The gather register files get a macro grid of their own with M5 straps at 1.08 um, which crosses their M4 supply
bars about eight times where the core pitch crossed them once or twice. M6 is unchanged, so the partition's supply
pins and abstract are too.

Sign-off's drop on run c fell from 2.94% to 1.25% on VDD and from 2.68% to 1.32% on VSS. The register files no
longer stand out (7.2 mV at worst in the gather column). The drop is now spread over the die, 7 to 9 mV in 30 um
tiles over the banks' middle (120, 120 um), the south-east corner and the gather column, so the rest is the core
grid's. The grid trial's core M5 at 2.7 um is the next step, but M5 is the pin layer and carries the bank
channels' wires, so it needs a routing run with timing, which this record does not have.

Results
-------

Flow figures are the finish stage's on extracted wires, at the slow corner with derates. Sign-off figures are from
``signoff run signoff/ibw_part.toml --only slack,electrical`` (``build/signoff/part_tree1`` for run a,
``build/signoff/part_closure_c`` for run c), ``--only slack`` (``build/signoff/part_closure_e``) and ``--only ir``
(``build/signoff/part_closure_c_ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Run a
     - Run c / e
   * - Insertion min / median / max (ps, flow, derated)
     - 322 / 341 / 362
     - 285 / 310 / 339
     - 287 / 308 / 334
   * - SRAM clock lead (ps, flow)
     - 53 to 86
     - 22 to 81
     - 28 to 82
   * - Setup WNS / TNS (ps, flow)
     - -33.8 / -3,858
     - -31.5 / -638
     - -35.2 / -3,854
   * - Hold buffers
     - 12,243
     - 14,032
     - 13,823
   * - Cells
     - 126,771
     - 129,440
     - 129,265
   * - Setup func SS (sign-off)
     - -24.9 ps, 253 endpoints
     - -25.7 ps, 22 endpoints
     - -30.7 ps, 370 endpoints, TNS -1,641 ps
   * - Hold func FF (sign-off)
     - -5.0 ps
     - met
     - met
   * - Hold shift SS (sign-off)
     - -3.5 ps
     - -1.9 ps
     - -4.6 ps, one ``scan_in`` path (run e)
   * - Slew over the limit (sign-off)
     - 775 pins, worst 495 ps
     - 54 pins, worst 426 ps
     - none
   * - Ports without a buffer (sign-off)
     - 7
     - 6
     - none
   * - Static drop VDD / VSS (sign-off)
     - 2.94% / 2.68%
     - not run
     - 1.25% / 1.32%

.. code-block:: text

   OPEN  slack        32 of 36 items passed, 798 s           (run c)
           fail setup/func/SS: -0.03069 ns (at least 0), reg_addr[6] to u_regs.access_page$_DFF_P_/D;
                370 of 78027 endpoints miss, by 1.641 ns in all
   FAIL  electrical   13 of 15 items passed, 794 s           (run c)
           fail pending/slew/*: nothing fails under the pending row ibw_part:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row ibw_part:electrical:port_buffers: remove the row
   OPEN  ir           0 of 2 items passed, 1701 s           (run c)
           fail drop/VDD: 1.2511 % (at most 0.8), 8.76 mV at g_bank[2].u_bank.g_data[3].u_data.local_addr[7]$_DFF_P_
           fail drop/VSS: 1.3199 % (at most 0.8), 9.24 mV at clkbuf_leaf_69_clk (282.366, 45.9)
   OPEN  slack        34 of 36 items passed, 778 s           (run e)
           fail setup/func/SS: -0.03069 ns (at least 0), reg_addr[6] to u_regs.access_page$_DFF_P_/D;
                370 of 78027 endpoints miss, by 1.641 ns in all
           fail hold/shift/SS: -0.00464 ns (at least 0), scan_in[6] to
                g_bank[1].u_bank.u_buffer.g_entry[2].stored_data[333]$_DFF_P_/SI; 1 of 78035 endpoints miss

Not run or open
---------------

- Setup at the slow corner is still missed on north-edge inputs (see Setup). Lower insertion delay is the lever
  that is left inside the partition; the other is the split of the north budget between the levels, which is not
  the partition's to change.
- The drop is 1.25% and 1.32% against 0.8%. The core M5 pitch is next.
- The tree is at 273 to 318 ps without derates, not 250 ps, so the slowest partition registers are about 4 ps over
  the top's 710 ps ceiling with the present trunk.
- The SRAM leads spread from 26 to 78 ps around the 50 ps aim.
- Hold in shift mode still misses by 4.6 ps on one ``scan_in`` path at the slow corner. Only the tree stage repairs
  shift paths, and routing takes 7 to 20 ps off them.
- The SRAM leads and skew figures above are the flow's. Sign-off's clocks item passed on run e's layout in the
  whole run below.
- Hold buffers rose from 12,243 to 13,823, of which 704 were added for shift paths at the tree stage. How many the
  MAC inputs' 25 ps took was not counted.
- Lock was not compared in the whole run below, because that run was made from a second checkout of the same
  files at a place where the locked limits are not found. CI compares it on every landing.

Whole sign-off run
------------------

``signoff run signoff/ibw_part.toml -j 3 --record`` on run e's layout, which ``make finish-top`` at commit 5c1ad96
rebuilds with the same final DEF, took 104 minutes and ended open. Its figures are in ``runs/signoff.csv``,
written by that run.

.. code-block:: text

   PASS  size, structure, placement, design, equiv, lvs, grid, crossings, coverage, parasitics,
         electrical, corners, rtl, bench, macros, power, routing, gatesim, drc, mutants,
         exceptions, clocks, constrained, sdc
   OPEN  slack   setup/func/SS -30.7 ps, reg_addr[6] to u_regs.access_page (370 endpoints, TNS -1,641 ps)
                 hold/shift/SS -4.6 ps, scan_in[6] to a stored_data SI pin (1 endpoint)
   OPEN  ir      drop/VDD 1.2511 %, drop/VSS 1.3199 % (at most 0.8)
   N/A   lock (see above), frozen, antenna, rebuilt, levels, goals, faults, record (figures written)
   SIGNOFF OPEN ibw_part (not signed off): 24 passed; open: ir, slack

At the other corners setup is met (+65.3 ps func FF) and hold is met in both modes at the fast corner (+2.1 ps) and
in func mode at the slow corner (+23.0 ps). Gate simulation of every bench run on the final netlist passed,
MBIST included.
The scan shift through all eight chains, the four-state reset, the equivalence chain and the floorplan and SLVT
checks (12.5%) pass on the same layout, built at commit 5c1ad96.
