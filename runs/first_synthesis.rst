First synthesis and the choice of BANKS
=======================================

Both levels were synthesized at full size with the 640 ps clock, SS libraries and LVT, RVT and SLVT cells
allowed. Every register keeps its name and polarity for the equivalence and register checks.

.. list-table::
   :header-rows: 1

   * - Level
     - BANKS
     - Cells
     - Flops
     - SLVT
     - Planned
   * - ``ibw_part``
     - 4
     - 78,365
     - 31,592
     - 7.9%
     - 76,000
   * - ``ibw_part``
     - 3
     - 68,088
     - 26,883
     -
     -
   * - ``ibw_part``
     - 2
     - 59,742
     - 22,174
     -
     -
   * - ``ibw_top`` (partition as a black box)
     - 4
     - 75,134
     - 18,753
     - 9.6%
     - 33,000

We keep ``BANKS`` = 4. It is 3% over the planned partition size, the nearest of the three, and the only
one that carries line rate. The trials at 3 and 2 set the parameter for synthesis alone; the RTL default is
unchanged.

The top is 2.3 times its estimate and above the 66,000-cell ceiling of its limits (the size check allows 1.5
times that). By unit, ``writer_pending`` has 25,913 cells (5,800 flops in its four copies), ``writer_free_list``
11,268, ``writer_queue`` 9,976 in eight copies, the crossbar slices 8,446, ``writer_commit`` 5,679,
``top_crossbar`` 4,212 and ``writer_link`` 4,120. The per-port pending descriptor tables (128 entries of head,
length, tag and flags with their outstanding-cell counters) and the QN-only flops, each of which needs an
inverter to keep its polarity, make most of the difference. We report it and do not cut function; fewer
state bits would need an architecture change (a shared descriptor pool, or a tag derived from a count).

A later pass on the scheduler's paths saved a few hundred cells (63,425 to 63,113 for the writer alone).
