# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,600 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of release 1.1 with every clock net, the spare clusters and the ECO cells drawn over the placed cells">

Routed layout of release 1.1 ([release 1.1](runs/release_1_1.rst), commit 5f7c816) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta (the forwarded `tx_clk` pad in TXCLK_DIV's colour), the 81 spare clusters in blue and the cells of the ECO in dark green, labelled. Signal and power routing are not drawn. Made by `make picture-routed`.

Release 1.1 is commit 5f7c816. It is release 1.0's routed database with a functional ECO: the revision register `REV` at 0x0D, which reads 0x0000_0101 (Interface, Registers; design review DR-23), and 81 clusters of spare gates for later metal-only changes, brought in without moving a cell of release 1.0. A clean checkout, with `make signoff SIGNOFF_FLAGS=--release`, built the database of release 1.0 from `rtl/`, applied the ECO stage and gave SIGNOFF PASS for `pamir` with `--release`: 32 checks passing, `frozen`, `equiv`, `rtl`, `rebuilt` and `record` among them, `levels` and `faults` not applicable, and every own report passing, the strict antenna check included; the checkout was pulled from commit bac2799 to 5f7c816 between its steps, and no stage input changed on the way ([release 1.1](runs/release_1_1.rst)). A second clean build of the same commit gave the same stage outputs and hand-off files ([release 1.1](runs/release_1_1.rst); `scripts/compare_builds.sh` found every database, both synthesized netlists, the GDS, the views and the hand-off files equal, the checksums included).

Release 1.0 is commit a238368. Its SIGNOFF PASS was given in the clone that wrote the committed hand-off files: there, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `pamir` with nothing open, the lock compared and the committed hand-off files equal to the ones built, and every own report passed ([release run](runs/release.rst)). A clean checkout of commit 841750d, built with `make signoff` from an empty build folder at eight threads, did not sign off: it reached setup +0.155 ns and hold +0.044 ns, CORE_CLK 2.295 to 2.758 ns and the lane figures of release 1.0 to within 3 ps with every own report passing, but SIGNOFF FAIL on `rebuilt`, with 8 of the 10 committed hand-off files different from the ones it built (only the pad order and the LEF were equal). Both Liberty files differ on the DEC and `rst_n` constraint values (-0.31418 against -0.31082 ns on `dec_last` at slow, 1.03583 against 1.01306 ns on `rst_n`), both written SDC files name another reference pin for `irq` (`u_rx_writer/q_data[0][28]` in place of `u_store/g_bank[0].dout_q[31]`), the TX output tables and lane reports differ by a few ps, and the routed netlist's checksum differs from the one recorded for release 1.0. Two builds of one commit gave two layouts, so the delivered files of release 1.0 belong to one build that could not be made again at that commit. The cause is the order of the TX launch leaves in the clock-tree stage, taken from memory addresses ([repeatable build](runs/repeatable_build.rst)). The repository holds no tag; releases are named by their commits.

## Release 2.0, in progress

Release 2.0 is a new placement and clock tree of release 1.1's function that must draw at most 45.0 mW on the bench workload at the typical corner, against 53.44 mW in release 1.1, with every target below still met and the pinout unchanged (Specification, Clock power). It has not been built to a routed database or signed off, so main is not a release: release 1.1 (commit 5f7c816) is the signed-off chip, and `handoff/` still holds its files. What stands on main ([release 2.0 progress](runs/release_2_0_progress.rst)):

- where release 1.1's power goes, from its sign-off run ([power of release 1.1](runs/power_1_1.rst)): clock network 24.85 mW, almost all of it in 1,655 `sg13g2_buf_16`, flops 15.59 mW, pads 8.64 mW, combinational 3.75 mW, SRAMs 0.61 mW;
- `REV` folded into `rtl/`, reading 0x0000_0200, with the sixteen tie cells kept through placement and a tie of the other value beside each (`make check-rev-ties`);
- 41 register clock gates in the RTL in place of the groups' load enables (Microarchitecture, Register clock gates); `make function` passes with all twelve bench runs, 98.7% of lines, 97.1% of branches and 27 of 30 and 19 of 20 mutants;
- the clock tree stage sizes every clock buffer from its load to a clock-pin slew of 100 ps at slow, builds no dummy loads and keeps the TX launch buffers; trunk and branch nets get a double-spacing routing rule;
- spare clusters and `REV` tie pairs placed in the placement stage, the ECO stage of release 1.1 removed, and every list that a flow script builds ordered by name;
- the plan reviewed, with rows DR-24 to DR-37 in the design review; DR-27, DR-28, DR-31 to DR-35 and DR-37 are open.

## Targets and results

Figures come from the release run of release 1.1 at commit 5f7c816 ([release 1.1](runs/release_1_1.rst)) unless a row says otherwise: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | measured | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | 98.7% lines, 97.1% branches | `signoff` coverage, also in CI |
| mutants caught, all modules | 26 of 30 | 27 of 30 | `signoff` mutants, also in CI |
| mutants caught, control logic | 14 of 20 | 19 of 20 | same |
| directed cases outside the bench | pass | `late_cancel` passes (DR-20) | `make bench-directed`, in CI |
| write-back five cycles after its read | assertion | `rtl/canceller.v` asserts it in every RTL bench run | bench, `make known-risks` |
| one flop per interface pin, no useful skew | every pin | pass at slow and fast | `make known-risks` |
| control outputs after reset | never unknown | known | `make reset-xcheck` (Icarus) |
| size | about 32,000 instances, the requirements' estimate | planned at four lanes: 36,650 logic cells with the 10,094 ABC buffers apart, at the first synthesis ([first synthesis](runs/synth_first.rst), commit 4e0624d); release 1.0: 36,634 logic cells; release 1.1: 36,481 logic cells and 46,759 synthesized cells with buffers and ties in the netlist of the patched RTL, 5,186 registers, and 51,991 placed cells with the ECO's and the spares | `signoff` size; floorplan stage |
| core utilization | 53%, square | 52.97% as the floorplan sized it, judged from 52.75% to 53% (Specification, Core and die), square within 0.014%; 53.26% with the final database's cells and the spares (52.80% in release 1.0), not judged; core 1,708.80 x 1,708.56 um, die 2,419 um | `make utilization` |
| scan | 12 chains, lockups, shift through every chain | 12 chains, 5,186 flops, 27 lockup latches, every bit out in order on the final netlist (the 81 spare flops are tied off and on no chain) | `make check-chains scan-shift`; [scan chains](runs/scan_chains.rst) |
| routing | no overflow, no DRC marker, no antenna | 0 router markers, 0 antenna nets; 2.93 m of wire | `signoff` routing, antenna |
| DRC, LVS | kit deck, no waiver; clean | 0 DRC violations, density included (`signoff` leaves the kit's extra rules out of a release of this size; with them, release 1.0's GDS had none either); LVS 25 of 25 | `signoff` drc, lvs |
| IR drop | 3% per rail | 0.40% (4.84 mV on VDD) | `signoff` ir |
| setup and hold | no negative slack in either mode at any corner; margins of 0.05 ns setup and 0.02 ns hold | setup +0.157 ns (func, slow), hold +0.050 ns (fast, func and shift) after the uncertainty; the flow's extraction read +0.161 and +0.050 ns; 0, 0 and 6 of 9,956 CORE_CLK endpoint pins within 0.1, 0.2 and 0.5 ns of zero setup slack | `signoff` slack; `make path-wall`: [func slow](runs/excerpts/path_wall_func_slow.txt), [func fast](runs/excerpts/path_wall_func_fast.txt), [shift slow](runs/excerpts/path_wall_shift_slow.txt), [shift fast](runs/excerpts/path_wall_shift_fast.txt) |
| slew, capacitance | Liberty and SDC limits | every item passes | `signoff` electrical |
| clock-pin slew | 150 ps at typical | 43.2 ps worst over 5,235 pins | `signoff` clocks, `scripts/clock_report.tcl` |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | slow: CORE_CLK 2.762 and 0.468 ns, RXCLK 1.749 and 0.201 ns, DCLK 2.204 and 0.259 ns; fast: 1.307 and 0.275, 0.725 and 0.089, 0.968 and 0.152 ns | `scripts/clock_report.tcl`; [excerpt](runs/excerpts/clocks_lanes_release.txt) |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | slow: RX I 0.039, RX Q 0.023, DEC 0.039, across RX 0.057, TX 0.381 ns; fast: 0.028, 0.024, 0.023, 0.037, 0.414 ns | `scripts/lane_report.tcl`; [handoff/lanes_slow.txt](handoff/lanes_slow.txt), [handoff/lanes_fast.txt](handoff/lanes_fast.txt) |
| power | reported | 53.4 mW on the bench workload at 8.68 ns, typical corner | `signoff` power |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` on sign-off's supply currents |
| die area | at most 5,852,000 um2 | 5,851,561 um2 | `signoff` goals |
| spare cells | every placed cell within 250 um of a cluster | 81 clusters, worst 194.7 um over 51,019 cells | `make check-spares` |
| strict antenna deck | no marker | no marker over 31 rules; the net into `_57109_/A2` has its diode | `make antenna-strict` |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |

The locked limits set `cells` to 64,000, twice the requirements' estimate. It is the ceiling of the size check, which allows 1.5 times that figure, and not a restatement of the size, because synthesis settings alone (the ABC script, and whether its buffers are kept) move the count by about half.

## RTL freeze

The RTL is frozen at commit cce7589 ([RTL freeze](runs/rtl_freeze.rst)). The core is 1,708.80 x 1,708.56 um (355.20, 355.32 to 2,064.00, 2,063.88 um) in a 2,419 um die, the outline that 53% utilization gave on the second full run. Later RTL changes need a reason from a report, a review finding or a failing test.

Three RTL changes followed the freeze, each for a finding: the scheduler cancels only an eligible replica and releases the slot of a decoded entry that an RX reset made ineligible (design review DR-20, case `late_cancel`), the SPI target loads its command and write word on the falling edge after the last bit so that `spi_mosi` meets one flop (Known risks), and the canceller asserts that each write-back comes five cycles after its read (commits 1177bc5 to 65a0268).

## Release 1.1

Release 1.1 is commit 5f7c816, the commit at which its sign-off ran. Its figures are those of the table above, and the hand-off notes (Hand-off) and `handoff/` give its files, pad order, lane reports and checksums. The release run ([release 1.1](runs/release_1_1.rst)):

1. a clean clone of commit bac2799, placed so that `signoff` compares the locked limits, built the database of release 1.0 from an empty build folder to the filled GDS at eight threads (`make gds sta`); its flow timing equals that of the release 1.0 build to the last digit;
2. pulled to commit 747ef36, whose flow stages read the same files, `make handoff` ran the ECO stage of release 1.1 on that database (patched RTL synthesized, patch and spare clusters placed, 27 nets rerouted, five held repair passes, finish), extracted the parasitics, and wrote and checked the views, pad order, lane reports and checksums, which were committed under `handoff/` as commit 5f7c816;
3. `make signoff SIGNOFF_FLAGS=--release` at commit 5f7c816 gave SIGNOFF PASS (32 checks passing, `levels` and `faults` not applicable), and every own report passed: clocks at three corners, lanes, utilization, chains, scan shift through every chain, current density, views, pad order, spare reach, worst paths and the reset simulation, and beside them the strict antenna deck found no marker.

A second clean clone, of commit d1cc742 (the same stage inputs), built the same way beside it; `scripts/compare_builds.sh` found its 49 stage outputs equal to those of the release clone: both synthesized netlists, every database as DEF, the final timing, both GDS files, every view and every hand-off file, `checksums.txt` with the checksums of the layout, netlists and parasitics included.

| | release 1.0 (a238368) | release 1.1 (5f7c816) |
|---|---|---|
| logic | as frozen at cce7589 and the three changes after it | release 1.0 and `REV` at 0x0D, from `eco/rev_register.patch` |
| cells | 36,634 logic cells | 36,481 logic cells in the netlist of the patched RTL; `frozen` counts 1,013 cells added to release 1.0 and none removed, resized or moved (the ECO stage placed 54 patch cells, one diode and 972 spare cells, and repair 2 buffers) |
| setup, slow, max RC | +0.157 ns | +0.157 ns |
| hold, fast | +0.044 ns | +0.050 ns (fast, both modes) |
| CORE_CLK insertion and skew, slow | 2.294 to 2.762 ns, 0.468 ns | 2.294 to 2.762 ns, 0.468 ns |
| TX skew, slow and fast | 0.381 and 0.414 ns | 0.381 and 0.414 ns |
| strict antenna deck | one net at 200.17 against 200 | no marker |
| build repeats from a clean checkout | no: a clean checkout failed `rebuilt` | yes: a second clean build gave the same stage outputs and hand-off files |

Closed at release 1.1: every check of `signoff` with the release bars, `frozen` against release 1.0 among them; every own report, the spare reach and the worst paths included; a build that repeats between two clean checkouts of the commit; the GDS written without dates; `signoff/pending` emptied; the review rows given the release run's states; the worst-path report by group; the utilization check held to what rounding to rows and sites allows, and the strict antenna deck clean. Open at release 1.1: the items below.

## Release 1.0

Release 1.0 is commit a238368. The hand-off notes of that commit and its `handoff/` give its files. The release run ([release run](runs/release.rst)):

1. a clean clone of commit 31a02e0, placed so that `signoff` compares the locked limits, ran the flow from an empty build folder to the filled GDS (88 minutes at eight threads);
2. pulled to commit 816789d, `make handoff` wrote the parasitics by a `signoff` run of the parasitics check alone, the views, pad order, lane reports and checksums, which were committed under `handoff/` as commit 393e1f6;
3. the first `--release` run on commit 393e1f6 failed only on `record` (4,631 endpoints under exceptions where `runs/signoff.csv` had 4,629 from the earlier closure database); the figures were recorded from the same database (commit a238368);
4. `make signoff SIGNOFF_FLAGS=--release` at commit a238368 gave SIGNOFF PASS with every own report passing.

No stage input changed from commit 31a02e0 to a238368, so the stage keys left the database as the flow built it. Closed at a238368, in that clone: every check of `signoff`, with the release bars, and every own report, at the slow and fast corners in both modes. Open at a238368: a build that repeats (a clean checkout failed on `rebuilt`, above); the strict antenna deck's one net; the cells row of `signoff/pending`, which has since been removed because the locked figure is a ceiling; and the items below that still stand.

## Open items

`signoff/pending` is empty; no `signoff` check is open.

- In release 1.1 the clock-tree stage (`flow/cts.tcl`) took the leaf buffers of each TX lane in the order of their database handles, which follows memory addresses. That made the two builds of commit 841750d differ from the release 1.0 build from the tree stage on ([repeatable build](runs/repeatable_build.rst)). The flow of release 2.0 takes them by name, as it takes every other list that it builds (Repeatable build, Release 2.0: orders by name); no build of it has yet been compared with another. Builds of release 1.1 repeat where the session allocates as it did in its two builds.
- The C library's `exp`, `log` and `pow` give other results on a processor without FMA and AVX2. Global placement was unchanged on that path; the later stages were not run on it, so a build on such a machine may differ.
- Mutants: three survivors in the all-modules draw (a reset value that is always loaded before use, an idle bank read, and a two-edge shift of the LLR FIFO read reset seen only in shift) and one in control logic (an estimation pass is always 128 cycles).
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views; `handoff/pamir_tx_outputs_*.txt`).
- The clock routing rule: release 1.0 and 1.1 route without it, because a rule of double width and spacing on every clock net stopped a routing ECO with DRT-0206. The flow of release 2.0 applies a second rule by default (`CLOCK_SPACED`, double spacing at the default width on trunk and branch nets only, `CLOCK_NDR=0` leaves it out); it has not been routed yet.
- The release DRC leaves out the kit's extra rules, as `signoff` does for a release of over 10,000 cells. They were run on release 1.0's GDS (863 rules, no marker, [release run](runs/release.rst)) and not on release 1.1's.
- The release 1.1 run built its flow stages at commit bac2799, its ECO stage and hand-off files at 747ef36 and its sign-off at 5f7c816; no stage input changed between them, so the stage keys kept what was built. `make known-risks` and `make own-faults` were not run on the release 1.1 database.
- Release 2.0: its tree stage stops at the leaf check on one DCLK leaf that feeds an SRAM (160 um against 150 um), and CORE_CLK reaches 2.92 to 3.44 ns with placement parasitics, close to both limits ([release 2.0 progress](runs/release_2_0_progress.rst)); not built further, so no power, timing or sign-off figure of its own yet. Open review rows DR-27 (clock gate latency, slew and enable timing), DR-28 (no check that an SRAM clock is never below a register gate), DR-31 (hold budget at fast), DR-32 (TXCLK_DIV segment above the kept TX buffers), DR-33 (DEC capture cap text), DR-34 (rehearsal ECO with the routing rule), DR-35 (scan steps between gated and ungated flops) and DR-37 (a table write right after a core reset). The gates that several registers share keep their per-register selects, so a gate held open there changes no stored value, and no mutant on a gate enable has been drawn. `make known-risks`, `make own-faults`, the kit's extra DRC rules and two compared builds are still to run on a release 2.0 database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of release 2.0 in progress (release 1.1's function with `REV` and the register clock gates), one module per file; `pamir_chip` (pads) and `pamir_core` |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages: floorplan, macros, scan, power grid, placement with the spare clusters and the `REV` tie pairs (`flow/spares.tcl`), chains, clock tree, route, ECO on sign-off's parasitics, finish, views |
| `scripts/` | own checks and reports: floorplan targets, chains, scan shift simulation, four-state reset simulation, clock insertion and skew, per-lane report, worst paths by group, utilization, current density, views, spare reach, `REV` tie pairs, strict antenna, build comparison, fill, layout picture |
| `signoff/` | the `signoff` configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol models, integration notes, design review, known risks, hand-off notes |
| `handoff/` | text files of the release run's hand-off: LEF, Liberty, written constraints, TX tables, lane reports, pad order, checksums (generated) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout's Python module and, for `make model` only, Debian's `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`).

The test command is `make ci`, which `.ci/run` calls:

1. `signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants` on `rtl/` and the bench
2. the four-state reset simulation and the directed case `late_cancel`
3. the flow through global placement and the scan chains, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, the spare-cluster and `REV` tie-pair checks on the placed database, the chain check and the shift simulation on the chain database, and their runs on damaged copies, which must fail
6. the strict antenna check (`scripts/antenna_strict.sh`) on a layout with one gate on a 1,000 um wire, which must fail

`make signoff` builds the level from a clean checkout to the filled GDS: synthesis of `rtl/`, floorplan, scan, power grid, placement with the spare clusters and the `REV` tie pairs, chains, clock tree, route, ECO, timing and finish, which write the final database `build/flow/8_pamir.odb` and its GDS. Release 1.1 added an ECO stage on release 1.0's database (`build/flow/11_pamir.odb`); it is built from commit 5f7c816 and is no longer part of the flow. It extracts the parasitics of the final database by `signoff run signoff/pamir.toml --only parasitics` into a folder of its own, writes and reads back the views, the lane reports and the pad order, runs `signoff run signoff/pamir.toml` (`SIGNOFF_FLAGS=--release` for a release), which compares the committed copies under `handoff/` with those files, and then the other own reports (`clock-report-final`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `check-spares`, `check-rev-ties`, `path-wall`, `reset-xcheck`), with `antenna-strict` beside them; it fails if any of them fails. `make handoff` adds the checksums of the delivered files (Hand-off), `make handoff-update` copies the text files into `handoff/` after a release run, and `make known-risks` reports the known risks of the requirements (`make known-risks-doc` writes the tables of its notes). `make path-wall` lists the five worst setup and hold paths of each path group in both modes at both corners, with the CORE_CLK endpoints near zero setup slack (Hand-off, Worst paths). `make antenna-strict` runs the kit's antenna deck on the final GDS in a stricter copy, in which a diode counts only where it is joined below the metal judged. `make own-faults` runs each own report on a bad input, where it must fail. `make spare-table` writes the table of spare clusters (Hand-off, Spare cells), `make check-rev-ties` counts the sixteen `REV` tie pairs (`ODB=...` points it and `check-spares` at another database), and `scripts/compare_builds.sh BUILD BUILD` compares two build folders stage by stage. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `views`, `model`, `picture`, `picture-routed`, and `bench-directed`, which runs the directed cases beside the sign-off bench (in CI).
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
