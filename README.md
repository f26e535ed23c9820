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

The design is **not signed off**. RTL is frozen at commit 39ac9cf ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Later RTL changes need a reason from a report, a review or a failing test. One has had it since: the failing rates
at three and two banks (E-3) gave `ibw_top` a `BANKS` parameter for its writer, and at four banks the synthesized
top is still the netlist of 39ac9cf byte for byte ([runs/bank_rates.rst](runs/bank_rates.rst)).

The top's clock distribution was rebuilt so that every group of sinks passes the same structure, after a review of
the plan (*Design review*, section Clock plan review). On the routed top of commit 72ca1aa, with the partition of the
RTL freeze, the skew band is met at every corner (84.6, 73.6 and 70.8 ps against 120), the band follows the
partitions within 16 ps at every corner, and sign-off's hold miss fell from -158.8 ps on 3,041 endpoints to
-36.7 ps on 945 ([runs/top_clock.rst](runs/top_clock.rst)). Insertion is still 681.7 to 766.3 ps against the 590 to
710 ps window. The partition has since been closed further on its own (tree, hold repair, scan enable tree and
grid, [runs/part_closure2.rst](runs/part_closure2.rst)). Its first tree change (mean register 292 to 270 ps) went
through one flow run of both levels to GDS with no router violation; a clean clone of commit 642c822, with the partition's final scripts,
routed both levels with no router violation, top flow setup -87.6 ps and hold -31.6 ps, and skew bands of 105.2,
92.2 and 86.0 ps ([runs/top_clock.rst](runs/top_clock.rst)). No sign-off has run on that build.

Both levels run from synthesis to GDS through the committed scripts with no router violation, and every bench run
passes at both levels. The partition of the RTL freeze has had a second whole sign-off run, SIGNOFF OPEN with 25 checks
passing and ir, slack and electrical open on their pending rows. The top has had no whole sign-off run, since its
checks do not fit this machine's 47 GB side by side, and its checks come from partial runs: on the RTL freeze layout
([runs/top_signoff.rst](runs/top_signoff.rst)) lock, size, structure, design, equivalence, rtl, bench, goals,
coverage, mutants, gate-level simulation, placement, grid, crossings, parasitics, power, corners, drc (on 1,050
sampled windows), routing, macros, sdc, constrained, exceptions and lvs passed, and drop and clocks failed; on the
layout of 72ca1aa slack and electrical fail on their pending rows, and the other checks have not run again.
Open items stand in [signoff/pending](signoff/pending), the run records in [runs/](runs/runs.rst) and the review table
([doc/design_review.rst](doc/design_review.rst)):

- At the top (72ca1aa), sign-off misses setup by 102 ps at the slow corner on the crossbar legs from the band into
  `u_part3` (2,424 endpoints), hold by 37 ps at the fast corner on `egr3` request inputs into `u_part3`, and shift hold
  by 80 ps at `scan_in[3]`. The `mac` inputs into `u_part0` and `u_part1` are 68 ps short in flat timing.
- Insertion at the slow corner is over the 710 ps ceiling by 56 ps with the partition tree of the RTL freeze. The
  trunk from the west port takes about 440 to 480 ps, so the partition tree must come near 250 ps (C-1).
- In the partition, after the second partition closure ([runs/part_closure2.rst](runs/part_closure2.rst), partial
  sign-off runs on its run e), setup misses by 14.5 ps (13 endpoints, slow corner) and hold by 2.2 ps (7 endpoints,
  fast corner) on the register bus inputs into `u_regs`, and two `lnk_rsp` ports have no buffer. On 39ac9cf hold
  missed by 4.3 ps at eight `mac_data` inputs and by 21.1 ps at one `scan_in` path, and 135 scan enable pins exceeded
  the slew limit; those pass now.
- At the top, 16 pins on the partitions' `scan_out[0]` nets exceed the 320 ps slew limit (worst 396 ps), and
  `scan_in[3]` lost its port buffer to a repair (the flow now holds it).
- Static drop in the partition is 0.85% VDD and 0.68% VSS on the second closure's run e against its 0.8% share
  (2.01% and 1.93% on 39ac9cf), with strap pairs at the ends of the macro channels. On the
  top's RTL freeze layout sign-off's ir check gives 3.59% VDD and 3.58% VSS against 1.6%, in the band by its north
  edge. No grid work has been done at the top yet.
- The register files' early clock at the top is 38 to 82 ps ahead of the registers over the corners (C-5 stays
  open for the fast corner's margin).
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1).
- The top's 80,488 synthesized cells are above the specification's limit of 66,000, which stands. The
  specification now plans both levels by unit on their synthesized cells, 91,109 in the partition.

The top's layout figures come from `make finish-top THREADS=4` at commit 72ca1aa with the partition of commit
39ac9cf, and its sign-off figures from `signoff run signoff/ibw_top.toml --only slack,electrical` on that build. The
partition's sign-off figures come from `signoff run signoff/ibw_part.toml --record` on the partition of 39ac9cf and
from the second closure's `--only slack,electrical` and `--only ir` runs on its run e. The
clock and flat-timing figures come from `make check-clock flat-timing` on the routed levels of that build, the SLVT,
floorplan and gate-level figures from the RTL freeze build (records named in the table). Gate-level MBIST passes on
the final netlists of both levels, and each planted stuck bit is reported as its macro
([runs/mbist_gate.rst](runs/mbist_gate.rst)). The picture above is drawn by `make pictures` (`flow/picture.py`) from
the final top DEF of the 72ca1aa build (cells coloured by unit, partitions and macros grey, wires not drawn) and is
committed as generated, with the routed partition beside it in [doc/images](doc/images/ibw_part_routed.png).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV, setup | 640 ps | -14.5 ps partition, 13 endpoints (sign-off, second closure run e; +1.9 ps on 39ac9cf); -101.9 ps top (sign-off, 72ca1aa, TNS -100.5 ns; flow -95.2 ps); -95.4 ps between levels | rtl_freeze, top_clock, part_closure2 |
| setup, fast corner | 0 | +68.3 ps partition (sign-off, run e); top met, outputs met (sign-off, 72ca1aa) | rtl_freeze, top_clock, part_closure2 |
| hold, fast corner | 0 | -2.2 ps partition func, 7 endpoints (sign-off, run e; -4.3 ps on 39ac9cf); -36.7 ps top func, 945 endpoints (sign-off, 72ca1aa; flow -24.9 ps); -17.7 ps between levels | rtl_freeze, top_clock, part_closure2 |
| hold, shift mode | 0 | partition scan inputs met, -2.2 ps on a register bus input (sign-off, run e; -21.1 ps on 39ac9cf); -79.8 ps top, slow corner, `scan_in[3]` (sign-off, 72ca1aa); -17.7 ps between levels, fast corner | rtl_freeze, top_clock, part_closure2 |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| cell writes per kcycle, three banks | at least 750 | 996 | `make rates`, bank_rates |
| read words per kcycle, three banks | at least 3000 | 4000 | `make rates`, bank_rates |
| cell writes per kcycle, two banks | at least 500 | 785, with the line-rate excess dropped | `make rates`, bank_rates |
| read words per kcycle, two banks | at least 2000 | 3051 | `make rates`, bank_rates |
| read latency | 5 cycles | 5 in every run | bench, `scripts/check_latency.py` |
| header latency | at most 6 cycles | 3 | bench, `scripts/check_latency.py` |
| zero drops at the crossbar's envelope | 0 drops | 0 (`sizes`) | bench |
| coverage, lines and branches | 90% | 99.9% / 99.7% top, 99.8% / 99.4% partition | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 27/30, 18/20 top; 27/30, 16/20 partition | sign-off mutants |
| partition cells | at most 152,000 | 91,109 synthesized, 124,666 routed | rtl_freeze, `make cells` |
| top cells | at most 66,000 | 80,488 synthesized (over the limit), 117,275 routed (72ca1aa) | top_clock, `make cells` |
| SLVT share | at most 35% | 15.1% partition, 24.6% top (routed) | `scripts/check_slvt.py` |
| starting utilization | 62% | 61.0% partition; band 9.2% (its height comes from routing) | `scripts/check_floorplan.py` |
| partition die | from 62% | 305.856 x 254.880 um, 77,956 um2 (core 301.536 x 250.560 um) | part_closure |
| top die | from the partitions and band | 1,271.808 x 401.760 um, 510,962 um2 (core 1,267.488 x 397.440 um) | top_route |
| channels between partitions | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| clock insertion, slow corner | 650 ps (590 to 710) | 681.7 to 766.3 ps, median 737.9 ps (partition tree 292 ps mean register) | `make check-clock`, top_clock |
| clock skew | 120 ps | 84.6 ps slow, 73.6 ps typical, 70.8 ps fast | `make check-clock`, top_clock |
| static IR drop at virus power | 0.8% partition, 1.6% top | 0.85% VDD, 0.68% VSS partition (sign-off, run e; 2.01% and 1.93% on 39ac9cf); top 3.59% VDD, 3.58% VSS (sign-off, 39ac9cf) | rtl_freeze, top_signoff, part_closure2 |
| routing | no violation, M6 and M7 top layers | 0 router violations at both levels; partition routing, DRC and LVS pass; top routing check passes, top DRC passes on 1,050 sampled windows, top LVS passes (partitions as hardened blocks) | rtl_freeze, top_signoff |
| equivalence of the routed netlists | proved | RTL = placed = final at both levels | `make eqcheck-part eqcheck-top` |
| scan shift, routed netlists | every chain | 36 chains pass | `make scan-shift-top` |

Figures marked as estimates rest on the SRAM macros' typical-only timing view.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It renders the documents, runs the unit benches and the sign-off command's lock, design, bench, coverage and
mutant checks at both levels with the latency check and the self-tests of the latency and rate checks, takes both
levels at full size through clock tree, routing and GDS (the partition with its timing views), fails on flow slack
that the pending list does not name, runs the early sign-off on each placed layout, holds the placed layouts to the
floorplan and scan targets with the target checks' self-tests and the cell count's, and runs the scan shift, four-state
reset, MBIST and equivalence checks on the routed netlists with their fault self-tests. Its last line counts the checks that passed and failed. Other targets:

| target | what it does |
| --- | --- |
| `make flow` | synthesis, floorplan and placement of the partition, then of the top on the partition's abstract |
| `make abstract-part`, `make finish-top` | a level through clock tree, routing, finish and GDS (`cts-`, `route-`, `finish-` for one stage) |
| `make check-slvt check-utilization check-pins check-clock flat-timing checks-selftest` | the project's own target checks |
| `make gate-selftest`, `make eqcheck-part` and the like | the gate-level checks of `tools/gate.mk` |
| `make model` | the protocol models of cell ownership and of the pick pipeline (outside CI) |
| `make rates`, `make rates-selftest` | the workload at four, three and two banks against line rate, 3/4 and 1/2 of it (outside CI), and the check's self-test on doctored logs |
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
