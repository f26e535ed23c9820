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

The design is **not signed off**, and RTL is not frozen. Both levels now run from synthesis to GDS through the
committed scripts with no router violation, and every one of the eleven bench runs passes at both levels. The
partition has had a whole sign-off run on its closure layout: it misses setup by 31 ps and static drop by half a
point, and every other check that reported passes. The top has been routed but has had only parts of a sign-off
run, and misses setup by about 134 ps and hold by about 101 ps in the flow's own timing. Open items stand in
[signoff/pending](signoff/pending), the run records in [runs/](runs/runs.rst) and the review table
([doc/design_review.rst](doc/design_review.rst)):

- The partition's clock tree is 308 ps (median, slow corner) against the 250 ps that the top's trunk leaves, so
  every register sits at 737 to 842 ps against the 590 to 710 ps window. At the fast corner `ctl_clk` runs
  about 150 ps ahead of the partitions, which widens the skew band to 210 ps.
- Setup between levels misses by up to 101 ps (south ports into the partitions, partitions to the `egr` outputs)
  and inside the top by up to 134 ps (the scheduler's request and commit logic, up to 19 levels). It is not yet
  known whether the scheduler paths need an RTL change, so RTL freeze is not declared.
- Hold misses by 101 ps at the top's east pointer-return registers and by 32 ps from the south ports into
  `u_part2` and `u_part3`.
- Static drop in the partition is 1.25% VDD and 1.32% VSS against its 0.8% share, spread over the bank middle
  and the gather column. On the routed top, the drop is 3.29% VDD and 3.56% VSS in the band by its north edge, over
  the scheduler and free-list cluster, against the top's 1.6% share.
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1), and the
  rates at three and two banks are not proven with the built pick-to-commit span (E-3).
- The partition is 92,083 cells against the planned 76,000 and the top 79,113 against 33,000 (above the 66,000
  of its limits).

The layout figures come from `make finish-top THREADS=4` at commit 5c1ad96, which builds the partition of the
closure record ([runs/part_closure.rst](runs/part_closure.rst), same final DEF) and the top of the routing
record ([runs/top_route.rst](runs/top_route.rst)). The partition's sign-off figures come from one whole
`signoff run signoff/ibw_part.toml --record` on that partition. The clock, flat-timing, SLVT and floorplan
figures come from `make check-clock flat-timing check-slvt check-utilization check-pins` on the routed levels of
that build. The picture above is drawn by `make pictures` (`flow/picture.py`) from the final top DEF of that run
(cells coloured by unit, partitions and macros grey, wires not drawn) and is committed as generated, with the
routed partition beside it in [doc/images](doc/images/ibw_part_routed.png).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV, setup | 640 ps | -30.7 ps partition (sign-off, 370 endpoints, TNS -1,641 ps); -133.7 ps top (flow); -101.5 ps between levels | part_closure, top_route |
| setup, fast corner | 0 | +65.3 ps partition (sign-off) | part_closure |
| hold, fast corner | 0 | +2.1 ps partition func and shift (sign-off); -100.6 ps top (flow); -32.4 ps between levels | part_closure, top_route |
| hold, shift mode, slow corner | 0 | -4.6 ps partition, one `scan_in` path (sign-off) | part_closure |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| read latency | 5 cycles | 5 in every run | bench, `scripts/check_latency.py` |
| header latency | at most 6 cycles | 3 | bench, `scripts/check_latency.py` |
| zero drops at the crossbar's envelope | 0 drops | 0 (`sizes`) | bench |
| coverage, lines and branches | 90% | 99.9% / 99.7% top, 99.8% / 99.4% partition | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 26/30, 17/20 top; 26/30, 15/20 partition | sign-off mutants |
| partition cells | 76,000 planned | 92,083 synthesized, 129,237 routed | part_closure |
| top cells | 33,000 planned, 66,000 ceiling | 79,113 synthesized (over), 117,601 routed | top_route |
| SLVT share | at most 35% | 12.5% partition, 20.9% top (routed) | `scripts/check_slvt.py` |
| starting utilization | 62% | 61.1% partition; band 8.8% (its height comes from routing) | `scripts/check_floorplan.py` |
| partition die | from 62% | 305.856 x 254.880 um, 77,956 um2 (core 301.536 x 250.560 um) | part_closure |
| top die | from the partitions and band | 1,271.808 x 401.760 um, 510,962 um2 (core 1,267.488 x 397.440 um) | top_route |
| channels between partitions | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| clock insertion, slow corner | 650 ps (590 to 710) | 737 to 842 ps, median 800 ps (partition tree 308 ps) | `make check-clock` |
| clock skew | 120 ps | 104.7 ps slow, 149.1 ps typical, 210.2 ps fast | `make check-clock` |
| static IR drop at virus power | 0.8% partition, 1.6% top | 1.25% VDD, 1.32% VSS partition (routed, sign-off); top 3.29% VDD, 3.56% VSS in the band (routed, sign-off's ir item) | part_closure, pending |
| routing | no violation, M6 and M7 top layers | 0 router violations at both levels; partition routing, DRC and LVS pass | part_closure, top_route |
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
checks' self-tests, and runs the scan shift, four-state reset and equivalence checks on the routed netlists with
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
