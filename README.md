# Mundesley-IBW

Mundesley-IBW is the ingress header-payload split writer of one pipeline of a 25.6 Tb/s shared-buffer switch.
Four hardened partitions (`ibw_part`, instances `u_part0` to `u_part3`) each take eight 100G ports as
interleaved 512-bit words, realign every packet to lane 0, copy its first 128 bytes to the parser and cut it
into linked 256-byte cells. A top band (`ibw_top`) holds the crossbar, the write scheduler, the free lists and
the link table, and writes each cell into one of 16 SEC-DED protected banks. The block is built in ASAP7 for
1.5625 GHz, with 124 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![Placed partition](doc/images/ibw_part_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned and placed at full size at 640 ps,
and ten of the eleven bench runs pass. Clock trees, routing, GDS, power, IR drop and the sign-off command's
full run are not done yet, so no level has a SIGNOFF verdict beyond the lock, design, bench and early checks.
Open items stand in [signoff/pending](signoff/pending) and in the review table
([doc/design_review.rst](doc/design_review.rst)):

- The `sizes` bench run fails: at 97.6% of the crossbar's rate the per-port gather ring of eight entries drops
  words of aligned bursts (review row E-2).
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1), and
  the rates at three and two banks are not proven with the built pick-to-commit span (E-3).
- The top is 78,333 cells against the planned 33,000 and above the 66,000 of its limits.

The layout figures below come from the runs recorded in [runs/](runs/runs.rst) at commit e35c9ea; the bench
figures from the `workload` run of the sign-off command's bench check at the same RTL. The layout picture
above is drawn by `flow/picture.py` from the placed partition (cells coloured by unit, macros grey) and is
committed as generated.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV | 640 ps | placed WNS -6.4 ps (partition), -20.0 ps (top), ideal clocks | placement_second |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| read latency | 5 cycles | 5, exact | bench, every run |
| header latency | at most 6 cycles | 3 | bench `headers` |
| zero drops at the line-rate envelope | 0 drops | 53 packets cut (open, E-2) | bench `sizes` |
| partition cells | 76,000 planned | 80,896 (BANKS = 4) | synthesis, placement_second |
| top cells | 33,000 planned, 66,000 ceiling | 78,333 (over) | synthesis, placement_second |
| SLVT share | at most 35% | 4.5% (partition), 7.3% (top) | synthesis |
| starting utilization | 62% | 61.0% (partition) | placement_second |
| channels between partitions | at most 12 um | 8.64 um | placement_first |
| clock skew, insertion delay | 120 ps, 650 ps | not built yet | - |
| static IR drop | 0.8% partition, 1.6% top | not run yet | - |
| routing, DRC, LVS | clean, M6 and M7 top layers | not routed yet | - |

Figures marked as estimates rest on the SRAM macros' typical-only timing view.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It renders the documents, runs the sign-off command's lock, design and bench checks at both levels, takes
both levels through synthesis, floorplan and placement at full size, runs the early sign-off on each placed
layout and holds the placed layouts to the floorplan and scan targets. Its last line counts the checks that
passed and failed. Other targets:

| target | what it does |
| --- | --- |
| `make flow` | synthesis, floorplan and placement of the partition, then of the top on the partition's abstract |
| `make model` | the protocol models of cell ownership and of the pick pipeline (outside CI) |
| `make signoff` | every level from a clean checkout, then the sign-off command at both levels (outside CI) |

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
| `flow/` | floorplan, pins, macro placement, power grid and placement scripts |
| `tools/` | the synthesis script, the make include and notes on the tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
