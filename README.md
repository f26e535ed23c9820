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
Later RTL changes need a reason from a report, a review or a failing test. Since then the failing rates at three
and two banks (E-3) gave `ibw_top` a `BANKS` parameter for its writer ([runs/bank_rates.rst](runs/bank_rates.rst)),
and four defects were mended at commit 82248c7, each with a bench check that failed on the RTL before
([runs/defect_mends.rst](runs/defect_mends.rst)):

- Line rate was lost when packets end in a one-word cell. The link write queue now takes one entry for a last cell,
  and the pick offers a destination the next cell wherever another bank than its last one fits it and sends
  one-word cells first to banks without room for a full cell. `line_rate` (300, 320, 556, 812 and 257-byte
  packets, 250 packets a port in its 300-byte phase) drops nothing.
- The block stopped for good when open packets held every cell. The writer now cuts a packet whose head cell finds
  the store held by open packets, with two new partition inputs (`sch_grant_drop`, `sch_drop_count`) that drain and
  count the cut cells. `overflow` ends with jumbo packets started together on every port.
- Egress requests followed `CTRL.enable` one cycle after MAC words and returns, and `DROP_WORDS` left out the word
  that ends an unopened packet and starts the next. Both are checked in `headers`.

The partition's north-edge delays now follow the specification's stage budget between levels (394 ps outside the
pin, from 308 ps of logic and wire split 238 ps to the top and 70 ps to the partition).

Both levels were laid out again from synthesis at commit 03e3b10 (partition of 82248c7) with no router violation.
The top routed only once the strip of rows above each partition's crossbar pins was closed to cells, after the
repairs had filled it with buffers for the crossbar legs. The clock's band group no longer takes a wire-pad line
longer than its padding, which had put the band's registers about 60 ps after the partitions'.

The partition's whole sign-off run on that layout with the configuration as committed (`signoff run
signoff/ibw_part.toml --record -j 6`) gives SIGNOFF OPEN with 26 checks passing and slack and ir open on their
pending rows. Bench, coverage (99.8% lines, 99.4% branches), mutants (27 of 30, 16 of 20), equivalence, rtl,
gate-level simulation, routing, DRC (162 of 806 sampled windows), LVS, grid, power, electrical, clocks, sdc,
constrained, exceptions and the rest pass.

The top's checks come from partial runs, one or two at a time, since they do not fit this machine's 47 GB side by
side ([runs/defect_mends.rst](runs/defect_mends.rst), Sign-off). On the layout of 03e3b10 lock, design, bench,
coverage, mutants, size, structure, equivalence, rtl, crossings, gate-level simulation, placement, macros, grid,
routing, power, DRC (1,050 of 5,248 sampled windows), LVS, parasitics, corners, sdc, constrained, exceptions and
goals pass, and levels is open on the partition's OPEN run.
`--only slack,electrical -j 1` gives setup -125.0 ps at the slow corner on the crossbar legs into `u_part3` (2,902
endpoints, TNS -163.3 ns) and -110.3 ps on the `mac` inputs into `u_part0`, output setup -13.0 ps on `hdr1_port[0]`,
hold -33.8 ps at the fast corner (1,181 endpoints) and -15.7 ps at the typical one on `egr1` request inputs in both
modes, 72 scan enable pins of the crossbar's registers over the slew limit (381.3 ps) and `axi_wvalid` without a
port buffer. Shift hold at the slow corner, the `scan_in[3]` path of earlier layouts, passes. Static drop is 5.58%
VDD and 6.12% VSS against 1.6%, at the one grid node where the check joins `u_part1` and `u_part2` (each partition's
whole current enters there), in the first ir run that takes the partitions as hardened blocks; the top's own cells
reach 3.35% VDD and 3.61% VSS, as on the RTL freeze layout. The clocks check passes every tree, slew and port skew
item (port skew of `clk` 8.0 ps at the slow corner against 32 ps) and failed only on its stale pending row for port
skew, which is now removed; it has not been run again since. `make check-clock` on the routed levels
gives registers at 685.7 to 779.8 ps at the slow corner (median 743.7 ps) and skew bands of 94.1, 79.4 and 73.4 ps,
with the band's registers within 8 ps of the partitions' medians. `make flat-timing` gives setup -101.4 ps and hold
-8.3 ps between the levels, and `make rates` passes at four, three and two banks.

Open items stand in [signoff/pending](signoff/pending), the run records in [runs/](runs/runs.rst) and the review table
([doc/design_review.rst](doc/design_review.rst)):

- At the top, sign-off misses setup on the crossbar legs from the band into `u_part3` and on the `mac` inputs into
  `u_part0`, and hold on the `egr` request inputs of `u_part1` and `u_part3` at the typical and fast corners
  (-125.0 ps setup, -33.8 ps hold), and output setup by 13.0 ps on `hdr1_port[0]`.
- At the top, 72 scan enable pins of the crossbar's registers exceed the 320 ps slew limit (worst 381.3 ps), and
  `axi_wvalid` has no port buffer.
- In the partition, setup misses by 31.0 ps on port paths (170 endpoints): `reg_addr` into `u_regs`, `mac_data`
  into the I0 registers and `xbi_data` into the encoders, where the input buffer and the hold buffers for the ports'
  hold margins take more than the partition's share. The flow reads hold -3.4 ps on `xbi_data` inputs, which
  sign-off meets.
- Insertion at the slow corner is over the 710 ps ceiling by 70 ps. The trunk from the west port takes about 440 to
  480 ps, so the partition tree must come near 250 ps (C-1); its routed median is 313 ps.
- Static drop in the partition is 0.847% VDD and 0.849% VSS against its 0.8% share, at a strong buffer of the
  tree's fourth level. At the top sign-off's ir check gives 5.58% VDD and 6.12% VSS against 1.6% at the nodes that
  join `u_part1` and `u_part2` to the grid, and 3.35% VDD and 3.61% VSS at the top's own cells (3.59% and 3.58%
  on the RTL freeze layout); no grid work has been done at the top.
- The top's levels check is open while the partition's whole run on the same GDS says OPEN (slack and ir).
- No whole top run has been made (its checks side by side do not fit this machine's 47 GB); every top check has a
  verdict on this layout from the partial runs, and clocks has not been run again since its stale port skew row was
  removed.
- The pick's rule that sends one-word cells first to crowded banks is not proven to leave a bank for every full
  cell; the bench and the unit bench observe no lost cycle.
- The register files' early clock at the top is 45 to 70 ps ahead of the registers at the slow corner (C-5 stays
  open for the fast corner's margin).
- Line rate at 65, 257 and 1,500 bytes exceeds the one-word-per-cycle crossbar by 51%, 15% and 1% (E-1).
- The top's 83,505 synthesized cells are above the specification's limit of 66,000, which stands.

The layout figures come from `make finish-top THREADS=4` at commit 03e3b10, the partition's from `make abstract-part`
on the same tree (its RTL and scripts are those of 82248c7 with the finish stage's net names of d4082d5, whose views
are byte for byte those of 82248c7). The picture above is drawn by `make pictures` (`flow/picture.py`) from the
final top DEF of that build (cells coloured by unit, partitions and macros grey, wires not drawn) and is committed
as generated, with the routed partition beside it in [doc/images](doc/images/ibw_part_routed.png). Gate-level
scan shift, four-state reset, MBIST and equivalence pass on the final netlists of that build (`make gate`).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock `clk`, slow corner, 5% OCV, setup | 640 ps | -31.0 ps partition, 170 endpoints on port paths (sign-off, 82248c7); -125.0 ps top (sign-off, 03e3b10, TNS -163.3 ns; flow -111.8 ps); -101.4 ps between levels (flat timing) | defect_mends |
| setup, fast corner | 0 | +82.3 ps partition; top met, output setup -13.0 ps at the slow corner on `hdr1_port[0]` (sign-off) | defect_mends |
| hold, fast corner | 0 | +4.1 ps partition (sign-off; flow -3.4 ps); -33.8 ps top func, 1,181 endpoints (sign-off; flow -23.6 ps); -8.3 ps between levels (flat timing) | defect_mends |
| hold, shift mode | 0 | +4.1 ps partition; top met at the slow corner, -33.8 ps fast and -15.7 ps typical on the `egr1` request inputs (sign-off) | defect_mends |
| cell writes per kcycle | at least 1000 | 1000 | bench `workload` |
| read words per kcycle | at least 4000 | 4000 | bench `workload` |
| cell writes per kcycle, three banks | at least 750 | 996 | `make rates` (82248c7), bank_rates |
| read words per kcycle, three banks | at least 3000 | 4000 | `make rates` (82248c7), bank_rates |
| cell writes per kcycle, two banks | at least 500 | 828, with the line-rate excess dropped | `make rates` (82248c7), bank_rates |
| read words per kcycle, two banks | at least 2000 | 3160 | `make rates` (82248c7), bank_rates |
| read latency | 5 cycles | 5 in every run | bench, `scripts/check_latency.py` |
| header latency | at most 6 cycles | 3 | bench, `scripts/check_latency.py` |
| zero drops at the crossbar's envelope | 0 drops | 0 (`sizes`; `line_rate` at 300, 320, 556, 812 and 257 bytes) | bench |
| coverage, lines and branches | 90% | 99.9% / 99.7% top, 99.8% / 99.4% partition | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 27/30, 18/20 top; 27/30, 16/20 partition | sign-off mutants |
| partition cells | at most 152,000 | 91,527 synthesized, 130,730 routed | defect_mends, `make cells` |
| top cells | at most 66,000 | 83,505 synthesized (over the limit), 121,270 routed | defect_mends, `make cells` |
| SLVT share | at most 35% | 13.7% partition, 27.0% top (routed) | `scripts/check_slvt.py` |
| starting utilization | 62% | 61.0% partition; band 9.2% (its height comes from routing) | `scripts/check_floorplan.py` |
| partition die | from 62% | 305.856 x 254.880 um, 77,956 um2 (core 301.536 x 250.560 um) | part_closure |
| top die | from the partitions and band | 1,271.808 x 401.760 um, 510,962 um2 (core 1,267.488 x 397.440 um) | top_route |
| channels between partitions | at most 12 um | 8.64 um | `scripts/check_floorplan.py` |
| clock insertion, slow corner | 650 ps (590 to 710) | 685.7 to 779.8 ps, median 743.7 ps (partition tree median 313 ps) | `make check-clock`, defect_mends |
| clock skew | 120 ps | 94.1 ps slow, 79.4 ps typical, 73.4 ps fast | `make check-clock`, defect_mends |
| static IR drop at virus power | 0.8% partition, 1.6% top | 0.847% VDD, 0.849% VSS partition (sign-off, 82248c7); top 5.58% VDD, 6.12% VSS (sign-off, 03e3b10) | defect_mends |
| routing | no violation, M6 and M7 top layers | 0 router violations at both levels; routing, DRC (162 and 1,050 sampled windows) and LVS pass at both levels (82248c7, 03e3b10) | defect_mends |
| equivalence of the routed netlists | proved | RTL = placed = final at both levels (03e3b10) | `make eqcheck-part eqcheck-top` |
| scan shift, routed netlists | every chain | 36 chains pass | `make scan-shift-top` |

Figures marked as estimates rest on the SRAM macros' typical-only timing view.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It renders the documents, runs the unit benches and the sign-off command's lock, design, bench, coverage and
mutant checks at both levels with the latency check and the self-tests of the latency and rate checks, takes both
levels at full size through clock tree, routing and GDS (the partition with its timing views), fails on flow slack
that the pending list does not name (by sign-off's item, or by a `flow-slack/LEVEL/FIGURE` row where only the
flow's own timing misses), runs the early sign-off on each placed layout, holds the placed layouts to the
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
