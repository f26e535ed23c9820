# Mundesley-IBW

Mundesley-IBW is the ingress header-payload split writer of one pipeline of a 25.6 Tb/s shared-buffer switch.
Four hardened partitions (`ibw_part`, instances `u_part0` to `u_part3`) each take eight 100G ports as
interleaved 512-bit words, realign every packet to lane 0, copy its first 128 bytes to the parser and cut it
into linked 256-byte cells. A top band (`ibw_top`) holds the crossbar, the write scheduler, the free lists and
the link table, and writes each cell into one of 16 SEC-DED protected banks. The block is built in ASAP7 for
1.5625 GHz, with 124 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![Routed top with its four partitions](doc/images/ibw_top_routed.png)

## Status

The design is **not signed off**. RTL is frozen at commit 39ac9cf: the last RTL change retimed five writer modules
inside, with every port cycle-identical, after the routed top had shown the scheduler's own paths 75 ps short
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). What the top still misses lies between the levels and in the clock
tree, which layout and budgets must close. Later RTL changes need a reason from a report, a review or a failing
test. Both levels run from synthesis to GDS through the committed scripts with no router violation, and every
bench run passes at both levels. The partition has had a whole sign-off run on this layout, SIGNOFF FAIL with 24 checks passing: setup is met at
every corner, and hold (by 4 ps in func mode, 21 ps in shift mode), the scan enable tree's slew and static drop
fail. The pending list of that run still named the old setup miss and no electrical miss; it now names both.
The second partition closure ([runs/part_closure2.rst](runs/part_closure2.rst)) then rebuilt the partition's tree,
hold repair, scan enable tree and grid on the same placement, and its figures below come from partial sign-off runs
on that layout, on which the top has not been rebuilt.
The top has had no whole sign-off run on this layout: each attempt on this machine (47 GB) was stopped for memory
when checks ran side by side, so its checks come from partial runs ([Sign-off of the top on the RTL freeze
layout](runs/top_signoff.rst)). Lock, size, structure, design, equivalence, rtl, bench, goals, coverage, mutants,
gate-level simulation, placement, grid, crossings, parasitics, power, corners, drc (on 1,050 sampled windows),
routing, macros, sdc, constrained and exceptions pass; slack, electrical, drop (3.59% VDD, 3.58% VSS against 1.6%)
and clocks (port skew of clk at the typical and fast corners) fail on their pending rows; lvs passes with the partitions as hardened blocks, whose insides the partition's own
run checked, and levels fails on its pending row because that run said FAIL (its pending list then lacked the slack
and electrical rows that it now has); antenna, frozen, rebuilt and faults are not applicable (no antenna rules in the kit; nothing frozen, rebuilt or
planted is listed), and record has not run, since it needs a whole run.
The routing check's markers at 17 um tiles were none of them confirmed at 21 um, so it counts no violation.
Open items stand in [signoff/pending](signoff/pending), the
run records in [runs/](runs/runs.rst) and the review table ([doc/design_review.rst](doc/design_review.rst)):

- At the top, sign-off misses setup by 86 ps at the slow corner (`u_part3`'s crossbar outputs into the band
  registers, and the `mac` words into `u_part0` and `u_part1` at -84 ps, whose port budget leaves -62 ps before any
  top delay) and hold by 159 ps at the fast corner (`egr` and `mac` inputs into `u_part2` and `u_part3`); the
  flow's own final report read -116 and -125 ps.
  Across the hierarchy the worst setup is -92 ps, from `u_part2` to its outputs.
- The partitions' registers sit about 100 ps ahead of the band at the slow corner and up to 115 ps behind it at the
  fast one, because the band's clock delay is buffers and the partitions' is trunk wire. That sets the skew bands
  at 132, 163 and 216 ps against 120 ps, and costs hold from the south ports and `egr` inputs into `u_part2` and
  `u_part3` (-159 ps at the top in sign-off, -73 ps across the hierarchy). Every register sits at 715 to 847 ps against the
  590 to 710 ps window; the partition's own tree was 303 ps against the 250 ps the trunk leaves (286 ps after the
  second partition closure, in the routed flow). The same balance
  puts the top's 192 port registers of clk up to 57.5 ps (typical) and 83.9 ps (fast) from their mean arrival,
  against 32 ps, in sign-off's clocks check.
- In the partition, setup misses by 14.5 ps (13 endpoints, slow corner) and hold by 2.2 ps (7 endpoints, fast corner)
  on the register bus inputs into `u_regs`, and two `lnk_rsp` ports have no buffer. On 39ac9cf hold missed by 4.3 ps
  at eight `mac_data` inputs and by 21.1 ps at one `scan_in` path, and 135 scan enable pins exceeded the slew limit;
  those pass now.
- At the top, 16 pins on the partitions' `scan_out[0]` nets exceed the 320 ps slew limit (worst 396 ps), `scan_in[3]`
  has no port buffer, and shift hold misses by 81 ps at the slow corner on that input.
- Static drop in the partition is 0.85% VDD and 0.68% VSS on the second closure's layout against its 0.8% share (2.01% and 1.93% on 39ac9cf, at a clock leaf buffer
  in a bank channel). On the
  routed top of the first pass it was 3.29% VDD and 3.56% VSS against 1.6%, in the band over the scheduler and
  free-list cluster. On this layout sign-off's ir check gives 3.59% VDD and 3.58% VSS.
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1), and the
  rates at three and two banks are not proven with the built pick-to-commit span (E-3).
- The top's 80,488 synthesized cells are above the specification's limit of 66,000, which stands. The
  specification now plans both levels by unit on their synthesized cells, 91,109 in the partition.

The layout figures come from `make finish-top THREADS=4` at commit 39ac9cf, which a clean clone of that commit
reproduced in CI to the same final figures. The partition's sign-off figures come from one whole
`signoff run signoff/ibw_part.toml --record` on that partition, and the top's from partial
`signoff run signoff/ibw_top.toml --only ...` runs on that top with the configuration of commit 0edd02e, with a
longer time-out for each tool run (commit 9271e06) for clocks, sdc, constrained, exceptions, routing, macros, bench
and goals, and with the partition's GDS named as a hardened block (commit 1b2bb64) for lvs and levels. The clock, flat-timing, SLVT and floorplan figures
come from `make check-clock flat-timing check-slvt check-utilization check-pins` on the routed levels of that
build, and the gate-level figures from `make scan-shift-top four-state-top eqcheck-part eqcheck-top` on its final
netlists. The picture above is drawn by `make pictures` (`flow/picture.py`) from the final top DEF of that run
(cells coloured by unit, partitions and macros grey, wires not drawn) and is committed as generated, with the
routed partition beside it in [doc/images](doc/images/ibw_part_routed.png).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV, setup | 640 ps | -14.5 ps partition, 13 endpoints (sign-off, second closure; +1.9 ps on 39ac9cf); -86.0 ps top (sign-off, TNS -64,280 ps; flow -116.3 ps); -92.2 ps between levels | part_closure2, rtl_freeze, top_signoff |
| setup, fast corner | 0 | +68.3 ps partition (sign-off, second closure; +75.8 ps on 39ac9cf); top registers met, outputs -8.5 ps (sign-off) | part_closure2, rtl_freeze, top_signoff |
| hold, fast corner | 0 | -2.2 ps partition func, 7 endpoints (sign-off, second closure; -4.3 ps on 39ac9cf); -158.8 ps top func, 3,041 endpoints (sign-off; flow -125.4 ps); -73.0 ps between levels | part_closure2, rtl_freeze, top_signoff |
| hold, shift mode | 0 | partition scan inputs met, -2.2 ps on the register bus path at the fast corner (sign-off, second closure; -21.1 ps on 39ac9cf); -81.1 ps top, slow corner, `scan_in[3]` (sign-off); -27.2 ps between levels, fast corner | part_closure2, rtl_freeze, top_signoff |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| read latency | 5 cycles | 5 in every run | bench, `scripts/check_latency.py` |
| header latency | at most 6 cycles | 3 | bench, `scripts/check_latency.py` |
| zero drops at the crossbar's envelope | 0 drops | 0 (`sizes`) | bench |
| coverage, lines and branches | 90% | 99.9% / 99.7% top, 99.8% / 99.4% partition | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 27/30, 18/20 top; 27/30, 16/20 partition | sign-off mutants |
| partition cells | at most 152,000 | 91,109 synthesized, 124,666 routed | rtl_freeze, `make cells` |
| top cells | at most 66,000 | 80,488 synthesized (over the limit), 120,719 routed | rtl_freeze, `make cells` |
| SLVT share | at most 35% | 15.1% partition, 24.6% top (routed) | `scripts/check_slvt.py` |
| starting utilization | 62% | 61.0% partition; band 9.2% (its height comes from routing) | `scripts/check_floorplan.py` |
| partition die | from 62% | 305.856 x 254.880 um, 77,956 um2 (core 301.536 x 250.560 um) | part_closure |
| top die | from the partitions and band | 1,271.808 x 401.760 um, 510,962 um2 (core 1,267.488 x 397.440 um) | top_route |
| channels between partitions | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| clock insertion, slow corner | 650 ps (590 to 710) | 714.6 to 846.9 ps, median 806.0 ps (partition tree 303 ps; 286 ps after the second closure, flow) | `make check-clock`, part_closure2 |
| clock skew | 120 ps | 132.3 ps slow, 162.9 ps typical, 215.8 ps fast | `make check-clock` |
| static IR drop at virus power | 0.8% partition, 1.6% top | 0.85% VDD, 0.68% VSS partition (sign-off, second closure; 2.01% and 1.93% on 39ac9cf); top 3.59% VDD, 3.58% VSS (sign-off) | part_closure2, rtl_freeze, top_signoff |
| routing | no violation, M6 and M7 top layers | 0 router violations at both levels; partition routing, DRC and LVS pass; top routing check passes, top DRC passes on 1,050 sampled windows, top LVS passes (partitions as hardened blocks) | rtl_freeze, top_signoff |
| equivalence of the routed netlists | proved | RTL = placed = final at both levels | `make eqcheck-part eqcheck-top` |
| scan shift, routed netlists | every chain | 36 chains pass | `make scan-shift-top` |

Figures marked as estimates rest on the SRAM macros' typical-only timing view.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It renders the documents, runs the unit benches and the sign-off command's lock, design, bench, coverage and
mutant checks at both levels with the latency check, takes both levels at full size through clock tree, routing
and GDS (the partition with its timing views), fails on flow slack that the pending list does not name, runs the
early sign-off on each placed layout, holds the placed layouts to the floorplan and scan targets with the target
checks' self-tests and the cell count's, and runs the scan shift, four-state reset and equivalence checks on the routed netlists with
their fault self-test. Its last line counts the checks that passed and failed. Other targets:

| target | what it does |
| --- | --- |
| `make flow` | synthesis, floorplan and placement of the partition, then of the top on the partition's abstract |
| `make abstract-part`, `make finish-top` | a level through clock tree, routing, finish and GDS (`cts-`, `route-`, `finish-` for one stage) |
| `make check-slvt check-utilization check-pins check-clock flat-timing checks-selftest` | the project's own target checks |
| `make gate-selftest`, `make eqcheck-part` and the like | the gate-level checks of `tools/gate.mk` |
| `make model` | the protocol models of cell ownership and of the pick pipeline (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, then the target and gate-level checks on the routed levels (outside CI) |
| `make pictures` | the layout pictures in `doc/images` from the final DEFs |
| `make handoff` | each level's GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC (`func`, `shift`) in `build/handoff`, read back (see *Integration notes*, Hand-off views) |
| `make cells` | cells of both levels by unit, and what the flow added up to the final netlists |

The project needs the installed sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS at
every level is signed off. It also needs the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD and its flow scripts with the ASAP7 platform,
Verilator, and Debian's `rumur` for the protocol models. Build products go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the four SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the cell ownership protocol and the pick pipeline |
| `constraints/` | SDC for both levels, one file serving the `func` and `shift` modes |
| `flow/` | floorplan, pins, macro placement, power grid, placement, clock tree, routing, finish and view scripts |
| `tools/` | the synthesis script, the make include and notes on the tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
