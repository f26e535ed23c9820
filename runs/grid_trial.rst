Grid trial at workload power
============================

We measured the static drop of the first grid at both levels and sized the top's M8 and M9 meshes before the first
full pass. Sign-off's own power and drop checks cannot run yet, because both need extracted parasitics and the
layouts are only placed. Run on a copy of each level's configuration that points at the placed DEF, they stopped
at extraction::

   ERROR power        0 of 1 items passed, 1016 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir           0 of 1 items passed, 1016 s

Their activity step did run, and it gives the workload run's pin activities for the placed netlist of each level.
We took those activities into ``flow/ir_drop.tcl``, which times the placed database with placement parasitics at
the typical corner, reports power and solves the drop of each rail. ``flow/ir_grid.tcl`` rebuilds a level's grid
from its grid script and settings, with trial values in place of some settings, and ``scripts/bumps.py`` places
the bumps on the built M9 straps. Every figure below rests on the placed layout and on the typical-only SRAM model,
so it is an estimate.

Setup
-----

- Supply 0.70 V. Limits: 0.8% (5.6 mV) in the partition and 1.6% (11.2 mV) in the top, at workload power.
- The partition is fed over its M6 pins, which are the top layer of its grid. The top is fed at the bumps.
- Bumps sit on a 50 um array centred on the die and alternate VDD and VSS in both directions: 26 x 8 bumps, 104 of
  each rail. Each bump is a 16 um pad, modelled by four source points, 4 um apart, on every M9 strap of its rail
  whose centre lies under the pad.
- M8 and M9 are taken at 0.01 ohm per um of minimum width (0.4 ohm per square), which is what sign-off uses. The
  other layers and the vias use the platform's values.
- Each SRAM gets its estimate (8, 5 and 4 mW) on top of its Liberty clock energy, as sign-off adds ``macro_mw``.
  Each partition in the top draws the 379 mW of its own run, spread by the solver over its M6 pins, so the map
  shows one drop for the whole partition.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (mW)
     - SRAM Liberty (mW)
     - SRAM estimates (mW)
     - Partitions (mW)
     - Total (mW)
   * - ``ibw_part``
     - 44
     - 156
     - 180
     -
     - 379
   * - ``ibw_top``
     - 57
     - 103
     - 48
     - 4 x 379
     - 1,724

The placed netlists have no clock tree yet, so the clock buffers' power is missing. The SRAM Liberty carries
1.345 pJ on each clock edge, 4.2 mW a clock pin at 1.5625 GHz, so a two-port register file draws about 12.4 mW
with its estimate on 234 um2. That density sets every hot spot below.

First grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - ``ibw_part``
     - 27.2 (3.89%)
     - 25.1 (3.59%)
     - the eight gather register files, every other pin under 3.6 mV
   * - ``ibw_top``
     - 95.1 (13.59%)
     - 91.0 (13.00%)
     - the four free-list register files mid-band; partitions 42.3 mV, band cells 60 mV

.. image:: ../doc/images/ir_ibw_part_before.png
.. image:: ../doc/images/ir_ibw_top_before.png

In the partition the drop is local. A gather register file is 8.36 um wide, so the 5.4 um pitch of M5 crosses its
M4 supply bars only once or twice. In the top the mesh itself is short by a factor of five: M8 and M9 straps of
1.6 um at 25 um cover 6.4% of each layer for each rail, and a pad covers one strap of its rail.

Trial
-----

Each row was built with ``flow/ir_grid.tcl`` on the placed top, with its own bumps, and solved at the same power.
Spacing is between the VDD and VSS strap of a pair. "Register files" are the straps added in the macro grid of the
band's register files, and "partitions" the M7 straps added over the partitions only.

.. list-table::
   :header-rows: 1

   * - Trial
     - M8 width / spacing / pitch (um)
     - M9 width / spacing / pitch (um)
     - Added straps
     - Partitions VDD / VSS (mV)
     - Worst VDD / VSS (mV)
   * - t0, first grid
     - 1.6 / 1.6 / 25
     - 1.6 / 1.6 / 25
     -
     - 42.3 / 41.1
     - 95.1 / 91.0
   * - t1
     - 2.0 / 1.0 / 10
     - 2.0 / 1.0 / 10
     -
     - 13.8 / 13.6
     - 54.1 / 48.1
   * - t2
     - 2.0 / 1.0 / 6
     - 4.0 / 1.0 / 10
     -
     - 10.3 / 7.9
     - 44.4 / 39.2
   * - t3
     - 2.0 / 1.0 / 6
     - 4.0 / 1.0 / 10
     - register files M5 at 1.08
     - 10.3 / 7.9
     - 19.7 / 19.7
   * - t4
     - 2.0 / 1.0 / 6
     - 3.0 / 1.0 / 8
     - register files M5 at 1.08
     - 9.1 / 8.9
     - 18.5 / 21.8
   * - t5
     - 2.0 / 1.0 / 6
     - 3.0 / 1.0 / 8
     - register files M5 at 0.54, partitions M7 at 5.4
     - 7.0 / 6.5
     - 16.8 / 20.0
   * - t6
     - 2.0 / 1.0 / 6
     - 3.0 / 1.0 / 8
     - as t5, and register files M7 at 2.7
     - 7.0 / 6.5
     - 13.2 / 15.4

- M8 is at its widest (2.0 um) and its closest pitch for 1.0 um spacing, so it covers a third of the layer for
  each rail. M9 has no width limit, but above 8 um of pitch a 16 um pad can hold a single strap of its rail. In t2
  the pads held two VSS straps and one VDD strap, and VDD dropped 2.4 mV more at the partitions.
- At 8 um every pad holds at least two straps of its rail wherever the bump array falls, so the choice does not
  rest on the array's phase.
- The M7 straps that carry the partitions' current from M8 to their M6 pins were the next limit (t4 to t5). They
  are doubled over the partitions only. In the band, M6 and M7 keep the core pitch, off the crossbar's columns.
- t6 was repeated from the patched grid script (t7) with the same result.

.. image:: ../doc/images/ir_ibw_top_trial.png

Result
------

We recommend t6. Over the partitions and the band the top then drops at most 7.0 mV (1.01%), which leaves 0.6 points
of margin under 1.6% for the clock tree and the routed parasitics. The four free-list register files, which stand
side by side mid-band at the top edge, still drop 13.2 mV on VDD and 15.4 mV on VSS (1.88% and 2.20%), and the
cells beside them 12.0 and 13.4 mV. Those four macros draw about 50 mW on some 1,000 um2, and denser straps over
them would take M6 tracks of the crossbar. Spreading them apart, or a lower estimate of their power, is the next
step. The change is in the patch for ``flow/ibw_top.grid.tcl`` and ``flow/ibw_top.settings.tcl``.

For the partition, straps over the gather register files were tried in copies of its grid:

.. list-table::
   :header-rows: 1

   * - Partition trial
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - first grid
     - 27.2
     - 25.1
     - gather register files
   * - register files M5 at 1.08
     - 5.78
     - 6.06
     - cells at a write-buffer clock gate of bank 3
   * - register files M5 at 0.54
     - 5.78
     - 6.06
     - the same
   * - register files M5 at 1.08, core M5 at 2.7
     - 3.47
     - 4.91
     - the same

Straps over the register files alone leave the partition just over 0.8%. Halving the M5 pitch meets it, but M5 is
the partition's pin layer and carries the bank channels' wires, so that needs a routing trial first.

Not checked
-----------

- Sign-off's ``power`` and ``ir`` checks, which wait for the routed databases. The power here uses placement
  parasitics and has no clock tree.
- DRC of the new straps and vias. Widths and spacings follow the technology LEF (M8 at most 2.0 um, 1.0 um
  spacing beside straps over 1 um wide), and the via cut pitches are the grid script's.
- Routability of the band after the register-file straps, and of the partition after any M5 change.
- The bump array's real position. The array is centred on the die here.
- Current density, which the kit does not limit.
