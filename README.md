# Mundesley-IBW

Mundesley-IBW is the ingress header-payload split writer of one pipeline of a 25.6 Tb/s shared-buffer switch.
Four hardened partitions (`ibw_part`, instances `u_part0` to `u_part3`) each take eight 100G ports as
interleaved 512-bit words, realign every packet to lane 0, copy its first 128 bytes to the parser and cut it
into linked 256-byte cells. A top band (`ibw_top`) holds the crossbar, the write scheduler, the free lists and
the link table, and writes each cell into one of 16 SEC-DED protected banks. The block is built in ASAP7 for
1.5625 GHz, with 124 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![Routed partition](doc/images/ibw_part_routed.png)

## Status

The design is **not signed off**. Both levels have been taken once through clock tree, routing and GDS (the first
full pass), and every one of the eleven bench runs passes at both levels. The partition's full sign-off run
fails on setup by 25 ps, hold by 5 ps, scan-enable slew and static drop; the top has had only sign-off's timing
check, which fails far off (setup -268 ps, hold -178 ps), and its routing leaves 295 violations. RTL is not
frozen: the runs call for more changes (below). Open items stand in [signoff/pending](signoff/pending), the run
record [runs/first_pass.rst](runs/first_pass.rst) and the review table
([doc/design_review.rst](doc/design_review.rst)):

- The partition's clock tree is 341 ps against 250 ps, so partition registers reach about 743 ps from the top's
  clock pin, over the 710 ps ceiling.
- The band's routing overflows where the crossbar crosses the middle of the band and at the partitions' pin rows.
- Hold at the south ports (-178 ps at the top) must be met inside the partition, where the top has no room.
- Static drop is 2.9% in the partition against 0.8%, at the gather register files. The top's mesh was sized by a
  trial on the placed top ([runs/grid_trial.rst](runs/grid_trial.rst)) but not yet run routed.
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1), and the
  rates at three and two banks are not proven with the built pick-to-commit span (E-3).
- The partition is 92,083 cells against the planned 76,000 and the top 79,113 against 33,000 (above the 66,000
  of its limits).
- Our own equivalence check proves the placed netlists but not the final partition netlist (no register relation
  found within 1,800 s); sign-off's equivalence check passes on it. CI runs the flow through the partition's
  routing and the top's placement, not through the top's routing.

The partition figures come from `make abstract-part` and `signoff run signoff/ibw_part.toml` at commit cd8065d,
the bench figures from the sign-off command's bench check at the same RTL, and the top's from the run described
in the first-pass record. The picture above is drawn by `flow/picture.py` from the final partition DEF of that run (cells coloured by
unit, macros grey, wires not drawn) and is committed as generated.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV, setup | 640 ps | -24.9 ps partition, -267.7 ps top (sign-off) | first_pass |
| hold, fast corner | 0 | -5.0 ps partition, -178.4 ps top (sign-off) | first_pass |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| read latency | 5 cycles | 5 in every run | bench, `scripts/check_latency.py` |
| header latency | at most 6 cycles | 3 | bench, `scripts/check_latency.py` |
| zero drops at the crossbar's envelope | 0 drops | 0 (`sizes`) | bench |
| coverage, lines and branches | 90% | 99.9% / 99.7% top, 99.8% / 99.4% partition | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 26/30, 17/20 top; 26/30, 15/20 partition | sign-off mutants |
| partition cells | 76,000 planned | 92,083 synthesized, 126,771 routed | first_pass |
| top cells | 33,000 planned, 66,000 ceiling | 79,113 synthesized (over) | synthesis |
| SLVT share | at most 35% | 14.7% partition (routed), 15.7% top (placed) | `scripts/check_slvt.py` |
| starting utilization | 62% | 60.9% partition | `scripts/check_floorplan.py` |
| partition die | from 62% | 305.856 x 254.880 um, 77,956 um2 (core 301.536 x 250.560 um) | first_pass |
| top die | from the partitions and band | 1,271.808 x 380.160 um, 483,491 um2 (core 1,267.488 x 375.840 um) | top floorplan at 94878bb |
| channels between partitions | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| clock insertion, skew | 650 ps (590 to 710), 120 ps | partition tree 341 ps median, 40 ps spread; partition registers about 743 ps from the top's pin | first_pass |
| static IR drop at virus power | 0.8% partition, 1.6% top | 2.94% partition (routed, sign-off); top 13.6% placed on the first grid, trial mesh 2.2% | first_pass, grid_trial |
| routing | no violation, M6 and M7 top layers | partition 0 violations; top 295 | first_pass |
| LVS | clean | partition passes | first_pass |

Figures marked as estimates rest on the SRAM macros' typical-only timing view.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It renders the documents, runs the unit benches and the sign-off command's lock, design, bench, coverage and
mutant checks at both levels with the latency check, takes the partition at full size through routing, GDS and
its timing views and the top through placement on them, runs the early sign-off on each placed layout, holds the
placed layouts to the floorplan and scan targets, and runs the scan shift, four-state reset and equivalence
checks on the placed netlists with their fault self-test. Its last line counts the checks that
passed and failed. Other targets:

| target | what it does |
| --- | --- |
| `make flow` | synthesis, floorplan and placement of the partition, then of the top on the partition's abstract |
| `make abstract-part`, `make finish-top` | a level through clock tree, routing, finish and GDS (`cts-`, `route-`, `finish-` for one stage) |
| `make check-slvt check-utilization check-pins check-clock flat-timing checks-selftest` | the project's own target checks |
| `make gate-selftest`, `make eqcheck-part` and the like | the gate-level checks of `tools/gate.mk` |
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
