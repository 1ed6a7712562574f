# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,200 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of release 2.1 with every clock net, the register clock gates and the spare clusters drawn over the placed cells">

Routed layout of release 2.1 ([release 2.1](runs/release_2_1.rst), the ECO's final database in the release clone) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta, the 47 clock gates in dark magenta, the spare clusters in blue and the `REV` tie pairs in dark green, labelled. Signal and power routing are not drawn. Made by `scripts/routed_picture.tcl` (`make picture-routed`) on the final database of the release clone.

Release 2.0 is commit 959f4eb and the last release with SIGNOFF PASS: a new placement and clock tree of release 1.1's function, with `REV` reading 0x0000_0200 and 41 register clock gates, drawing 25.80 mW on the bench workload against its goal of 45.0 mW, with SIGNOFF PASS for `pamir` under `--release` and every own report passing ([release 2.0](runs/release_2_0.rst)). `handoff/` holds its files.

Release 2.1 (commit 5075814) makes the replica table refuse a `TABLE_CMD` written while the core datapath reset is asserted, and drop a command left unfinished when the reset arrives, with `IRQ_STATUS.table_err` set (Interface, Table commands in the datapath reset); `REV` reads 0x0000_0201. It is a metal-only ECO on release 2.0's routed database: `rtl/` stays at release 2.0, the RTL and test changes are `eco/table_reset.patch`, and `flow/eco_table.tcl` maps the change onto 24 spare NAND2, NOR2 and inverter cells of 10 clusters, at most one of a kind from any cluster, moves `REV` bit 0 to the tie-high beside it and routes the touched nets. A clean clone of b5a03f9 rebuilt release 2.0's database (`make gds sta`), was pulled to 5075814 (no stage of release 2.0 ran again), built the ECO, and ran `make signoff-run SIGNOFF_FLAGS=--release`: 31 checks passed, `frozen`, `equiv`, `rtl`, `slack`, `drc`, `lvs`, `antenna`, `rebuilt` and the `power_mw` goal (25.80 mW against at most 45.0) among them, and the verdict was SIGNOFF FAIL on `record` alone, because `runs/signoff.csv` still held release 2.0's count of endpoints under exceptions (4,641 against 4,657). The CSV was then renewed with `--record` on the same database; the release run has not been repeated, so release 2.1 is not signed off yet ([release 2.1](runs/release_2_1.rst)). `handoff/` holds release 2.1's files.

## Targets and results

Figures come from the release run of release 2.0 at commit 959f4eb, the last signed-off release ([release 2.0](runs/release_2_0.rst)): sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | release 2.0 | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | 98.7% lines, 97.1% branches | `signoff` coverage, also in CI |
| mutants caught, all modules | 26 of 30 | 27 of 30 | `signoff` mutants, also in CI |
| mutants caught, control logic | 14 of 20 | 19 of 20 | same |
| directed cases outside the bench | pass | `late_cancel` (DR-20) and `table_after_reset` (DR-37) pass | `make bench-directed`, in CI |
| write-back five cycles after its read | assertion | `rtl/canceller.v` asserts it in every RTL bench run | bench |
| control outputs after reset | never unknown | known for 3 us after reset | `make reset-xcheck` (Icarus) |
| size | about 32,000 instances, the requirements' estimate | 46,239 synthesized cells, 36,169 logic cells, 5,191 registers; 51,378 placed cells with the spares | `signoff` size, placement |
| core utilization | 53%, square | 52.82% as the floorplan sized it (judged from 52.75% to 53%), square within 0.014%; 51.6% with the final database's cells, not judged; core 1,708.80 x 1,708.56 um, die 2,419 um | `make utilization` |
| scan | 12 chains, shift through every chain | 12 chains, 5,191 flops, 27 lockup latches, every bit out in order on the final netlist (the 79 spare flops are tied off and on no chain) | `make check-chains scan-shift` |
| routing | no overflow, no DRC marker, no antenna | 0 router markers, 0 antenna nets; 2.97 m of wire; clock routing rule on 647 trunk and branch nets | `signoff` routing, antenna |
| DRC, LVS | kit deck, no waiver; clean | 0 DRC violations over 591 rules, density included (`signoff` leaves the kit's extra rules out of a release of this size; see below); LVS passes | `signoff` drc, lvs |
| IR drop | 3% per rail | 0.18% (2.12 mV on VDD), 0.16% on VSS | `signoff` ir |
| setup and hold | no negative slack in either mode at any corner; margins of 0.05 ns setup and 0.02 ns hold | setup +0.107 ns (func, slow), hold +0.055 ns (fast, func and shift) after the uncertainty; 0, 8 and 56 of 9,975 CORE_CLK endpoint pins within 0.1, 0.2 and 0.5 ns of zero setup slack | `signoff` slack; `make path-wall` |
| clock-pin slew | 150 ps at typical | 62.1 ps worst over 5,240 pins (97.5 ps at slow, against a target of 100 ps) | `signoff` clocks, `scripts/clock_report.tcl` |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns, slow and fast | slow: CORE_CLK 2.299 to 2.746 ns (skew 0.447), RXCLK 1.286 to 1.519 (0.233), DCLK 1.885 to 2.028 (0.143); fast: 0.981 to 1.167 (0.186), 0.524 to 0.621 (0.097), 0.762 to 0.830 (0.068) ([excerpt](runs/excerpts/clocks_2_0.txt)) | `scripts/clock_report.tcl` |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | slow: RX I 0.042, RX Q 0.007, DEC 0.039, across RX 0.042, TX 0.377 ns; fast: 0.028, 0.007, 0.017, 0.028, 0.408 ns | `scripts/lane_report.tcl`; [handoff/lanes_slow.txt](handoff/lanes_slow.txt), [handoff/lanes_fast.txt](handoff/lanes_fast.txt) |
| power | at most 45.0 mW (release 2.0's goal) | 25.80 mW on the bench workload at 8.68 ns, typical corner: clock network 6.52, flops 6.95, combinational 3.47, SRAMs 0.20, pads 8.64 mW | `signoff` power and goals; [power of release 2.0](runs/power_2_0.rst) |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` |
| die area | at most 5,852,000 um2 | 5,851,561 um2, the die of release 1.1 | `signoff` goals |
| pinout | release 1.1's | pad order and LEF equal to release 1.1's | `make pad-order`; `diff` of the hand-off files |
| spare cells | every placed cell within 250 um of a cluster | 79 clusters, worst 208.5 um over 50,430 cells | `make check-spares` |
| `REV` tie pairs | sixteen | 16 pairs for 0x0200 on the final database | `make check-rev-ties` |
| strict antenna deck | no marker | no marker over 31 rules | `make antenna-strict` |
| protocol models | no error, no deadlock | pass at release 1.0; not run again | `make model` (outside CI) |

## Releases

| release | commit | what it is | power, bench workload | setup, slow | hold, fast | CORE_CLK skew, slow | TX skew, slow and fast | rebuilt by |
|---|---|---|---|---|---|---|---|---|
| 1.0 | a238368 | first sign-off | 53.44 mW | +0.157 ns | +0.044 ns | 0.468 ns | 0.381, 0.414 ns | `make signoff SIGNOFF_FLAGS=--release` at a238368 ([release run](runs/release.rst)); a clean checkout of that commit gave another layout ([repeatable build](runs/repeatable_build.rst)) |
| 1.1 | 5f7c816 | release 1.0's layout with `REV` at 0x0101 and 81 spare clusters, by ECO | 53.44 mW | +0.157 ns | +0.050 ns | 0.468 ns | 0.381, 0.414 ns | `make signoff SIGNOFF_FLAGS=--release` at 5f7c816 ([release 1.1](runs/release_1_1.rst)) |
| 2.0 | 959f4eb | new placement and clock tree, `REV` at 0x0200, 41 register clock gates | 25.80 mW | +0.107 ns | +0.055 ns | 0.447 ns | 0.377, 0.408 ns | `make signoff SIGNOFF_FLAGS=--release` at 959f4eb ([release 2.0](runs/release_2_0.rst)) |
| 2.1 | 5075814 | release 2.0's layout with table commands refused in the datapath reset and `REV` at 0x0201, by a metal-only ECO from 24 spares | 25.80 mW | +0.107 ns | +0.054 ns | 0.447 ns | 0.377, 0.408 ns | the release clone's steps in [release 2.1](runs/release_2_1.rst): `make gds sta` at b5a03f9, the ECO stage and `make signoff-run SIGNOFF_FLAGS=--release` at 5075814 |

The release narratives are in [runs](runs/index.rst): [release 1.0](runs/release.rst), [release 1.1](runs/release_1_1.rst), [release 2.0](runs/release_2_0.rst), [release 2.1](runs/release_2_1.rst) and the power of [release 1.1](runs/power_1_1.rst) and [release 2.0](runs/power_2_0.rst). The repository holds no tag; releases are named by their commits.

## Closed and open

Closed at release 2.0 (commit 959f4eb): every check of `signoff` with the release bars, every own report and the strict antenna deck, two clean builds with the same stage outputs and hand-off files, `make known-risks`, `make own-faults` and the kit's extra DRC rules ([release 2.0](runs/release_2_0.rst)).

Closed at release 2.1 (ECO stage of commit 9259ff4, records at the commit that carries this README): the Interface chapter's rules for table commands in the datapath reset and the corrected `REV` row; design review rows DR-38 to DR-46 ([design review](doc/design_review.rst)), with the faults of the drafted patch fixed (a set-valid in its last cycle, and the synchronizer's untimed asynchronous assertion); the reset cases in the sign-off bench and the block test, each of which fails on release 2.0's `replica_table`; three of the four surviving mutants proved equivalent in functional mode; the metal-only ECO from NAND2, NOR2 and inverter spares with `frozen` keeping the base layers; the release run's checks other than `record` (31 passed with `--release`), with setup +0.107 ns at slow, hold +0.054 ns at fast and the clock and lane figures of release 2.0 within 1 ps; every own report of `make signoff`; the spare check judged by the kinds each cluster still holds, with its fault case; sixteen `REV` tie pairs for 0x0201. `signoff/pending` is empty.

Open:

- Release 2.1 has no SIGNOFF PASS: the release run failed `record` alone, and it has not been repeated with the renewed `runs/signoff.csv`.
- The strict antenna deck (`make antenna-strict`) on release 2.1's GDS had not finished when these records were written, and a second clean build of release 2.1, `make known-risks`, `make own-faults` and the kit's extra DRC rules were not run on its database.
- `frozen` counts one cell added and one removed for the `REV` move: a tie cell counts only while its output is connected, and the two ties of bit 0 change roles in place. The incremental detailed route moved about ten wires of untouched nets, four of them clock nets, on the metal layers (clock figures within 1 ps); holding the other wires left the touched nets without wires.
- The idle bank read mutant (`m_valid` stuck at 1 on bank 4) has no proof yet (DR-45), and the proofs of `cancel_last` and the longest-estimate compare check the design against the condition under which the mutant gives the same next state, not a second copy of the mutant (DR-43, DR-46).
- The ECO's spares lie up to about 360 um from the command flops, because only five clusters lie within 250 um of them and each gives one cell of a kind; the command flops keep +0.29 ns of setup at slow, and a later change of this logic will find fewer spares nearby.
- `make signoff` was not run as one command on release 2.1: its views came from a start that was stopped for the hand-off files, and the sign-off command and the own reports were then run on their own (runs/release_2_1.rst).
- The C library's `exp`, `log` and `pow` give other results on a processor without FMA and AVX2. Global placement was unchanged on that path; the later stages were not run on it, so a build on such a machine may differ.
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views; `handoff/pamir_tx_outputs_*.txt`).
- The detailed router runs at eight threads in `flow/route.tcl` and at six in the ECO stage, while the other stages run at `THREADS` (seven); another count may give another layout.
- The locked limits set `cells` to 64,000, twice the requirements' estimate. It is the ceiling of the size check, which allows 1.5 times that figure, and not a restatement of the size.
- Releases 1.0 and 1.1 are rebuilt from their commits, which build at eight threads; release 1.0's build does not repeat between checkouts ([repeatable build](runs/repeatable_build.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of release 2.0 (release 1.1's function with `REV` and the register clock gates), one module per file; `pamir_chip` (pads) and `pamir_core` |
| `eco/` | the RTL and test changes of release 2.1, applied by `make eco-tree` to a copy under `build/eco/tree`, which `design.json` names |
| `tb/`, `tests/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`), the block test of the table commands and the mutant proofs (`tests/formal/`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages: floorplan, macros, scan, power grid, placement with the spare clusters and the `REV` tie pairs (`flow/spares.tcl`), chains, clock tree, route, ECO on sign-off's parasitics, finish, views |
| `scripts/` | own checks and reports: floorplan targets, chains, scan shift simulation, four-state reset simulation, clock insertion and skew, per-lane report, worst paths by group, utilization, current density, views, spare reach, `REV` tie pairs, strict antenna, build comparison, fill, layout picture |
| `signoff/` | the `signoff` configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol models, integration notes, design review, known risks, hand-off notes |
| `handoff/` | text files of the release run's hand-off: LEF, Liberty, written constraints, TX tables, lane reports, pad order, checksums (generated) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog (13 or later for `make table-reset-block`, because earlier versions leave the kit's delayed timing-check nets undriven and every clock gate closed), KLayout's Python module and, for `make model` only, Debian's `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`).

The test command is `make ci`, which `.ci/run` calls:

1. `signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants` on the patched copy of `rtl/` and the bench (`make eco-tree`)
2. the four-state reset simulation, the block test of the replica table's commands around the datapath reset (`make table-reset-block`, and `make table-reset-block-fault`, in which release 2.0's `replica_table` must fail it) the k-induction proofs of three surviving mutants with their fault case (`make mutant-proved mutant-equiv-fault`; `make mutant-equiv` adds the fourth, which has no verdict yet) and the directed cases (`make bench-directed`)
3. the flow through global placement and the scan chains, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, the spare-cluster and `REV` tie-pair checks on the placed database, the chain check and the shift simulation on the chain database, and their runs on damaged copies, which must fail
6. the strict antenna check (`scripts/antenna_strict.sh`) on a layout with one gate on a 1,000 um wire, which must fail

`make signoff` builds the level from a clean checkout to the filled GDS: synthesis of `rtl/`, floorplan, scan, power grid, placement with the spare clusters and the `REV` tie pairs, chains, clock tree, route, repair and finish, which write release 2.0's database `build/flow/8_pamir.odb` and its GDS, at seven threads (`THREADS` in the Makefile; a build repeats exactly only at the same count). The ECO of release 2.1 follows (`flow/eco.mk`): the patched copy of the sources, its synthesis, the parasitics of release 2.0's database extracted by `signoff` with `final_odb` pointed at it, the ECO stage `flow/eco_table.tcl`, its timing (`build/flow/10_3_sta.log`) and finish, which write the final database `build/flow/11_pamir.odb` and its GDS. It extracts the parasitics of the final database by `signoff run signoff/pamir.toml --only parasitics` into a folder of its own, writes and reads back the views, the lane reports and the pad order, runs `signoff run signoff/pamir.toml` (`SIGNOFF_FLAGS=--release` for a release), which compares the committed copies under `handoff/` with those files, and then the other own reports (`clock-report-final`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `check-spares`, `check-rev-ties`, `path-wall`, `reset-xcheck`), with `antenna-strict` beside them; it fails if any of them fails. `make handoff` adds the checksums of the delivered files (Hand-off), `make handoff-update` copies the text files into `handoff/` after a release run, and `make known-risks` reports the known risks of the requirements (`make known-risks-doc` writes the tables of its notes). `make path-wall` lists the five worst setup and hold paths of each path group in both modes at both corners, with the CORE_CLK endpoints near zero setup slack (Hand-off, Worst paths). `make antenna-strict` runs the kit's antenna deck on the final GDS in a stricter copy, in which a diode counts only where it is joined below the metal judged, and runs again only when the GDS or the script changes. `make own-faults` runs each own report on a bad input, where it must fail. `make cts-check` repeats the clock tree stage's own checks (leaf bounds, fanout, no SRAM clock below a register clock gate) on the tree database, and `make cts-check-fault` runs them on a copy with a gate put in front of one SRAM clock pin. `make power-breakdown` splits a sign-off run's power by group, clock level and register group ([power of release 1.1](runs/power_1_1.rst)). `make spare-table` writes the table of spare clusters (Hand-off, Spare cells), `make check-rev-ties` counts the sixteen `REV` tie pairs against the `REVISION` of the register file that `design.json` lists (`ODB=...` points it and `check-spares` at another database, `SPI_REGS=...` at another register file), and `scripts/compare_builds.sh BUILD BUILD` compares two build folders stage by stage. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `eco-tree`, `eco-synth`, `eco-table`, `eco-sta`, `eco-finish`, `views`, `model`, `picture`, `picture-routed`, and `bench-directed`, which runs the directed cases beside the sign-off bench (in CI).
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
