# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,200 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of release 3.1 with every clock net, the register clock gates and the spare clusters drawn over the placed cells">

Routed layout of release 3.1 ([release 3.1](runs/release_3_1.rst), its final database) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta, the clock gates in dark magenta, the spare clusters in blue and the `REV` tie pairs in dark green, labelled. Signal and power routing are not drawn. Made by `scripts/routed_picture.tcl` (`make picture-routed`) on release 3.1's final database.

Release 3.1 is release 3.0's netlist, placement and clock tree routed again with two breaches of the kit's rules mended that release 3.0's sign-off did not show; the RTL is unchanged and `REV` still reads 0x0000_0300 ([release 3.1](runs/release_3_1.rst); Design review, DR-53 and DR-54):

- the core ring's VDD and VSS lines, 10 um wide, stand 5 um apart, where they stood 3 um apart on TopMetal2 along the north and south sides against the kit's recommended rule TM2.bR (DR-54);
- each pad cell is read from its corner's I/O Liberty alone, where the kit's dummy I/O Liberty defined every pad again and sign-off judged the pads by its flat 1 ns delay and 0.2 ns transition; judged by the corner's Liberty, the `test_mode` pad's core-side output was over its slew limit, and a buffer beside the pad now drives its 20 loads (DR-53).

Release 3.1 is signed off: an empty build folder of this checkout built it (`make gds sta` at commit 6e3ef2e from synthesis, then the repair passes, antenna stage and finish again at 5e54714 on the unchanged routed database), and `make signoff SIGNOFF_FLAGS=--release` at commit 1b06705 gave SIGNOFF PASS for `pamir` with 31 checks passed, with every own report of `make signoff` passing, the strict antenna deck clean and `make tm2-wide-spacing` finding no TM2.bR marker. Its drc ran 591 rules without the kit's extra rules, which `signoff` leaves out at a release of over 10,000 cells; a run of `drc` alone with them (863 rules, `extra_rules = true` in a copy of the configuration) found no marker either. `make own-faults` failed every fault case as it must, the two new ones among them, and `make known-risks` reported no failure at slow or fast, both on its database. No second build was made to compare with, and the build did not run from a clean clone. `handoff/` holds its files.

Release 3.0 is a new placement of release 2.1's function with five faults of release 2.1 mended, and `REV` reads 0x0000_0300 ([release 3.0](runs/release_3_0.rst); Design review, DR-47 to DR-52):

- a host table read hands its word to `TABLE_LO` and `TABLE_HI` in the cycle in which it is read, so a scheduler read can no longer replace it (DR-47);
- an entry takes a frame's result ahead of the DEC reset, as the scheduler does, so a frame accepted just before the reset is taken whole (DR-48);
- the scheduler's cancellation guard follows `LANES` (136 symbols at four lanes, 264 at two), so at two lanes no cancellation runs past the swap (DR-49);
- the DEC and core resets reach the DCLK side as data through its synchronizer, so the return buffer's write port changes only in step with DCLK and keeps the slots that hold decoded bits (DR-50);
- every register that a soft reset keeps takes the reset's request wherever it meets data that the reset clears, so no untimed clear reaches it (DR-51; Specification, Registers kept through a soft reset).

Release 3.0 is signed off: a clean clone built it (`make gds sta` at commit 9977cfc, which stopped at the last repair pass on one antenna net, then the antenna stage and finish at 1027641), and `make signoff SIGNOFF_FLAGS=--release` at commit 9cab004 gave SIGNOFF PASS for `pamir` with 31 checks passed, the kit's extra DRC rules among them, with every own report of `make signoff` passing and the strict antenna deck clean; `make own-faults` and `make known-risks` pass on its database. A second clean clone in another folder and an empty environment gave the same stage outputs, final GDS, views and hand-off files (`scripts/compare_builds.sh`), also when its repair passes, antenna stage and finish were run again in one `make` with the final recipe; no single `make` from synthesis to the final database was run with that recipe. `handoff/` holds its files.

Release 2.1 (commit 5075814) was a metal-only ECO on release 2.0's database and ended with SIGNOFF FAIL on `record` alone. Its ECO flow (`flow/eco.mk`, `flow/eco_table.tcl`) and its patch (`eco/table_reset.patch`) stay in the tree outside the build and CI: they build release 2.1 at commit 84cae84, the last at which `make signoff` runs them, and no longer apply to `rtl/`, which now holds the patched and mended RTL.

## Targets and results

Figures come from the release run of release 3.1 ([release 3.1](runs/release_3_1.rst)), at commit 1b06705: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | release 3.1 | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | 98.7% lines, 97.1% branches | `signoff` coverage, also in CI |
| mutants caught, all modules | 26 of 30 | 27 of 30 (with the survivor of DR-52 among the three) | `signoff` mutants, also in CI |
| mutants caught, control logic | 14 of 20 | 19 of 20 | same |
| directed cases outside the bench | pass | `late_cancel` (DR-20) and `table_after_reset` (DR-37) pass | `make bench-directed`, in CI |
| faults of release 2.1 | a test each that fails before the mend | `table-read-race`, `dec-reset-frame`, `two-lane-room` pass and fail on release 2.1's RTL (DR-47 to DR-49) | `make rtl-faults`, in CI |
| soft resets against kept registers | no untimed path | no path from a cleared to a kept register with each request held; DCLK side timed at +9.557 ns setup, +3.418 ns hold at slow and +1.234 ns hold at fast (DR-50, DR-51) | `make reset-paths`; on the placed database in CI |
| write-back five cycles after its read | assertion | `rtl/canceller.v` asserts it in every RTL bench run | bench |
| control outputs after reset | never unknown | known for 3 us after reset | `make reset-xcheck` (Icarus) |
| size | about 32,000 instances, the requirements' estimate | 46,394 synthesized cells, 36,243 logic cells, 5,191 registers; 51,325 placed cells with the spares | `signoff` size, placement |
| core utilization | 53%, square | 52.76% as the floorplan sized it (judged from 52.75% to 53%), square within 0.014%; 51.53% with the final database's cells, not judged; core 1,708.80 x 1,708.56 um, die 2,419 um | `make utilization` |
| scan | 12 chains, shift through every chain | 12 chains, 5,191 flops, 27 lockup latches, every bit out in order on the final netlist | `make check-chains scan-shift` |
| routing | no overflow, no DRC marker, no antenna | 0 router markers, 0 antenna nets; 3.01 m of wire (3,008,123 um) | `signoff` routing, antenna |
| DRC, LVS | kit deck, no waiver; clean | 0 DRC violations over 591 rules with density in the release run; 0 over 863 rules with the kit's extra rules in a run of `drc` alone; the kit's recommended rules on, but 747 Pad.fR markers where the kit's bond pad meets its I/O cell noted and not counted by `signoff`; TM2.bR, which the kit's deck does not report, judged by `make tm2-wide-spacing`: no marker; LVS passes | `signoff` drc, lvs; `make tm2-wide-spacing` |
| IR drop | 3% per rail | 0.17% (1.99 mV on VDD), 0.16% (1.96 mV) on VSS | `signoff` ir |
| setup and hold | no negative slack in either mode at any corner; margins of 0.05 ns setup and 0.02 ns hold | setup +0.092 ns (func, slow), hold +0.024 ns (fast, func and shift) after the uncertainty; 2, 6 and 57 of 9,975 CORE_CLK endpoint pins within 0.1, 0.2 and 0.5 ns of zero setup slack | `signoff` slack; `make path-wall` |
| clock-pin slew | 150 ps at typical | 65.0 ps worst over 5,229 pins | `signoff` clocks |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns, slow and fast | slow: CORE_CLK 2.205 to 2.639 ns (skew 0.434), RXCLK 1.206 to 1.494 (0.288), DCLK 1.891 to 2.072 (0.181); fast: 0.939 to 1.113 (0.174), 0.486 to 0.613 (0.127), 0.765 to 0.877 (0.112) ([excerpt](runs/excerpts/clocks_3_1.txt)) | `scripts/clock_report.tcl` |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | slow: RX I 0.034, RX Q 0.035, DEC 0.046, across RX 0.050, TX 0.367 ns; fast: 0.015, 0.016, 0.019, 0.022, 0.403 ns | `scripts/lane_report.tcl`; [handoff/lanes_slow.txt](handoff/lanes_slow.txt), [handoff/lanes_fast.txt](handoff/lanes_fast.txt) |
| power | at most 45.0 mW | 25.53 mW on the bench workload at 8.68 ns, typical corner: clock network 6.17, flops 6.96, combinational 3.56, SRAMs 0.20, pads 8.64 mW | `signoff` power and goals |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` |
| die area | at most 5,852,000 um2 | 5,851,561 um2, the die of release 1.1 | `signoff` goals |
| pinout | release 1.1's | pad order equal to release 2.1's; the LEF's 48 signal and I/O supply pins equal release 3.0's, and its VDD and VSS pin shapes follow the respaced ring | `make pad-order`; `diff` of the hand-off files |
| spare cells | every placed cell within 250 um of a cluster | 77 clusters, worst 200.7 um over 50,401 cells | `make check-spares` |
| `REV` tie pairs | sixteen | 16 pairs for 0x0300 on the final database | `make check-rev-ties` |
| strict antenna deck | no marker | no marker over 31 rules | `make antenna-strict` |
| protocol models | no error, no deadlock | pass at release 1.0; not run again | `make model` (outside CI) |

## Releases

| release | commit | what it is | power, bench workload | setup, slow | hold, fast | CORE_CLK skew, slow | TX skew, slow and fast | rebuilt by |
|---|---|---|---|---|---|---|---|---|
| 1.0 | a238368 | first sign-off | 53.44 mW | +0.157 ns | +0.044 ns | 0.468 ns | 0.381, 0.414 ns | `make signoff SIGNOFF_FLAGS=--release` at a238368 ([release run](runs/release.rst)); a clean checkout of that commit gave another layout ([repeatable build](runs/repeatable_build.rst)) |
| 1.1 | 5f7c816 | release 1.0's layout with `REV` at 0x0101 and 81 spare clusters, by ECO | 53.44 mW | +0.157 ns | +0.050 ns | 0.468 ns | 0.381, 0.414 ns | `make signoff SIGNOFF_FLAGS=--release` at 5f7c816 ([release 1.1](runs/release_1_1.rst)) |
| 2.0 | 959f4eb | new placement and clock tree, `REV` at 0x0200, 41 register clock gates | 25.80 mW | +0.107 ns | +0.055 ns | 0.447 ns | 0.377, 0.408 ns | `make signoff SIGNOFF_FLAGS=--release` at 959f4eb ([release 2.0](runs/release_2_0.rst)) |
| 2.1 | 5075814 | release 2.0's layout with table commands refused in the datapath reset and `REV` at 0x0201, by a metal-only ECO from 24 spares | 25.80 mW | +0.107 ns | +0.054 ns | 0.447 ns | 0.377, 0.408 ns | the release clone's steps in [release 2.1](runs/release_2_1.rst): `make gds sta` at b5a03f9, the ECO stage and `make signoff-run SIGNOFF_FLAGS=--release` at 5075814 |
| 3.0 | 9cab004 | new placement of release 2.1's function with the faults DR-47 to DR-51 mended, `REV` at 0x0300 | 25.52 mW | +0.148 ns | +0.050 ns | 0.436 ns | 0.367, 0.403 ns | the release clone's steps in [release 3.0](runs/release_3_0.rst): `make gds sta` at 9977cfc, the antenna stage and finish at 1027641, `make signoff SIGNOFF_FLAGS=--release` at 9cab004 |
| 3.1 | 1b06705 | release 3.0's netlist, placement and tree routed again with the core ring's lines 5 um apart (DR-54) and the `test_mode` pad buffered, each pad read from its corner's Liberty alone (DR-53); `REV` still at 0x0300 | 25.53 mW | +0.092 ns | +0.024 ns | 0.434 ns | 0.367, 0.403 ns | `make gds sta` at 6e3ef2e from synthesis, the repair passes to finish at 5e54714, `make signoff SIGNOFF_FLAGS=--release` at 1b06705, all in one empty build folder ([release 3.1](runs/release_3_1.rst)) |

The release narratives are in [runs](runs/index.rst): [release 1.0](runs/release.rst), [release 1.1](runs/release_1_1.rst), [release 2.0](runs/release_2_0.rst), [release 2.1](runs/release_2_1.rst), [release 3.0](runs/release_3_0.rst) and the power of [release 1.1](runs/power_1_1.rst) and [release 2.0](runs/power_2_0.rst). The repository holds no tag; releases are named by their commits.

## Closed and open

Closed at release 2.0 (commit 959f4eb): every check of `signoff` with the release bars, every own report and the strict antenna deck, two clean builds with the same stage outputs and hand-off files, `make known-risks`, `make own-faults` and the kit's extra DRC rules ([release 2.0](runs/release_2_0.rst)).

Closed at release 3.0 (commit 9cab004 for the release run, records at the commit that carries this README): the five faults of release 2.1 (Design review, DR-47 to DR-51), each with a test that fails on release 2.1's RTL and passes on release 3.0's (`make rtl-faults` and `make reset-paths-placed` in CI, and the crossing check of the sign-off run); the survivor of release 3.0's mutant draw proved equivalent by a two-copy k-induction (DR-52); the corrected and completed rules of the Interface chapter and the Specification (SPI timing, table commands, `IRQ_STATUS`, counters, start guards, resets, DEC frames, DCLK); a new placement with SIGNOFF PASS under `--release`, the kit's extra DRC rules included; every own report, `make own-faults`, `make known-risks` and the strict antenna deck; two clean builds with the same stage outputs, GDS, views and hand-off files; CI on a clean clone of commit 9cab004 with an empty `HOME` and a bare environment (`.ci/run`). `signoff/pending` is empty.

Closed at release 3.1 (commit 1b06705 for the release run, records at the commit that carries this README): the core ring's TopMetal2 lines 5 um apart, with no TM2.bR marker on the final GDS (`make tm2-wide-spacing`, whose fault case is in CI) (DR-54); every pad read from its corner's I/O Liberty alone, no cell of a corner defined twice (`make liberty-duplicates` and its fault case, in CI), and the `test_mode` pad's output within its slew limit (DR-53); SIGNOFF PASS under `--release`; every own report of `make signoff` and the strict antenna deck; the kit's extra DRC rules in a run of `drc` alone; CI on a clean clone of commit 51b24fb with an empty `HOME` and a bare environment (`.ci/run`). `signoff/pending` is empty.

Open:

- Release 3.0 (commit 9cab004) breaks the kit's recommended rule TM2.bR at two places of its core ring, and its sign-off judged the pads by the dummy I/O Liberty, under which the `test_mode` pad's slew was not seen (DR-53, DR-54); its SIGNOFF PASS stands as the record of that run, and release 3.1 replaces it.
- Where each bond pad meets its I/O cell, the kit's deck finds 747 Pad.fR markers (the kit's recommended 7 um of metal leaving a pad, on Metal2 to TopMetal2), which `signoff` notes and does not count since both cells are the kit's; no exit metal of the project's own was drawn.
- Hold at fast keeps +0.024 ns after the uncertainty, against the margin of 0.02 ns; release 3.0 kept +0.050 ns.
- `REV` reads 0x0300 in releases 3.0 and 3.1, so the register does not tell the two layouts apart.
- Release 3.1 was built once, in this checkout's build folder and not in a clean clone, and from the routed database of its first layout onwards with the final recipe: no second build was compared, and no single `make` from synthesis to the final database was run with the final flow. `runs/signoff.csv` keeps release 3.0's figures, against which the release run's `record` passed.
- TM2.bR is judged by the project's own reading of the rule (`scripts/tm2_wide_spacing.py`), since the kit's deck reports nothing for it; the check takes space and notch pairs under 5 um whose projection exceeds 50 um and keeps those beside more than 50 um of line wider than 5 um.
- Release 2.1 (commit 5075814) was never signed off: its release run failed `record` alone and was not repeated; release 3.0 replaces it.
- `make reset-paths` proves that no timing path leads from a cleared to a kept register while each request is held. It does not time the first cycle, in which the request must reach the kept registers' inputs before the synchronizer's clear reaches the cleared ones; the clear passes through the synchronizer and the reset tree, so it comes later, but that race is argued and not timed. Registers without a reset are counted with their unit, clock gates with the registers they clock, and scan pins and lockup latches are left out (Specification, Registers kept through a soft reset).
- The idle bank read mutant (`m_valid` stuck at 1 on bank 4) has no proof yet (DR-45), and the proofs of `cancel_last` and the longest-estimate compare check the design against the condition under which the mutant gives the same next state, not a second copy of the mutant (DR-43, DR-46).
- The REV tie pairs and the spare clusters are not held after placement: the tree and route stages moved one pair 11.9 um apart, and the finish stage puts a partner back beside its kept tie. The last repair pass can leave antenna nets, which the antenna stage mends; the final pass's recipe accepts its own failure only when its last line reports antenna nets and no marker.
- At two lanes `MAX_CANCEL` saturates at 511 cycles, below the length of a cancellation there (Specification, Choice of LANES). The chip is built at four lanes.
- Gaps found in the documents and left as they are: `ENTRY` bits 5:4 read 0 unless the entry is SENT or DECODED, which the register table does not say; the protocol models cite the 136 and 560 symbols of Order of work, which now gives 145 and 569 with the FIFO empty; and the Specification's clock table does not say that DCLK runs continuously.
- The C library's `exp`, `log` and `pow` give other results on a processor without FMA and AVX2. Global placement was unchanged on that path; the later stages were not run on it, so a build on such a machine may differ.
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views; `handoff/pamir_tx_outputs_*.txt`).
- The detailed router runs at eight threads in `flow/route.tcl`, while the other stages run at `THREADS` (seven); another count may give another layout.
- The locked limits set `cells` to 64,000, twice the requirements' estimate. It is the ceiling of the size check, which allows 1.5 times that figure, and not a restatement of the size.
- Releases 1.0 and 1.1 are rebuilt from their commits, which build at eight threads; release 1.0's build does not repeat between checkouts ([repeatable build](runs/repeatable_build.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of releases 3.0 and 3.1, one module per file; `pamir_chip` (pads) and `pamir_core` |
| `eco/` | the RTL and test changes of release 2.1 as a patch on release 2.0, kept with `flow/eco.mk` and `flow/eco_table.tcl` outside the build (they run at commit 84cae84) |
| `tb/`, `tests/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`), the block test of the table commands, the benches of the faults of release 2.1 (`tests/rules.mk`) with release 2.1's RTL as a patch (`tests/faults/`), and the mutant proofs (`tests/formal/`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages: floorplan, macros, scan, power grid, placement with the spare clusters and the `REV` tie pairs (`flow/spares.tcl`), chains, clock tree, route, repair passes, finish, views |
| `scripts/` | own checks and reports: floorplan targets, chains, scan shift simulation, four-state reset simulation, soft-reset paths, clock insertion and skew, per-lane report, worst paths by group, utilization, current density, views, spare reach, `REV` tie pairs, strict antenna, build comparison, fill, layout picture |
| `signoff/` | the `signoff` configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol models, integration notes, design review, known risks, hand-off notes |
| `handoff/` | text files of the release run's hand-off: LEF, Liberty, written constraints, TX tables, lane reports, pad order, checksums (generated) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog (13 or later for `make table-reset-block`, because earlier versions leave the kit's delayed timing-check nets undriven and every clock gate closed), KLayout's Python module and, for `make model` only, Debian's `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`).

The test command is `make ci`, which `.ci/run` calls:

1. `signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants` on `rtl/` and the bench
2. the four-state reset simulation, the block test of the replica table's commands around the datapath reset (`make table-reset-block`, and `make table-reset-block-fault`, in which release 2.0's `replica_table` must fail it), the k-induction proofs of four surviving mutants with their fault case (`make mutant-proved mutant-equiv-fault`; `make mutant-equiv` adds a fifth, which has no verdict yet), the directed cases (`make bench-directed`), and the benches of release 2.1's faults with their fault runs on release 2.1's RTL (`make rtl-faults`: `table-read-race`, `dec-reset-frame`, `two-lane-room`)
3. the flow through global placement and the scan chains, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, the spare-cluster and `REV` tie-pair checks and the soft-reset path check (`make reset-paths-placed`) on the placed database, the chain check and the shift simulation on the chain database, and their runs on damaged copies or wrong inputs, which must fail
6. the strict antenna check (`scripts/antenna_strict.sh`) on a layout with one gate on a 1,000 um wire, which must fail
7. the TM2.bR check (`scripts/tm2_wide_spacing.py`) on a layout with two TopMetal2 lines 10 um wide and 3 um apart over 100 um, which must fail on TM2.bR alone
8. the Liberty check (`scripts/liberty_duplicates.py`) on the sign-off configuration, and on a copy that reads the kit's dummy I/O Liberty beside each corner's own, which must fail for the pads that both define

`make signoff` builds the level from a clean checkout to the filled GDS: synthesis of `rtl/`, floorplan, scan, power grid, placement with the spare clusters and the `REV` tie pairs, chains, clock tree, route, five repair passes, the antenna stage (`flow/antenna_fix.tcl`, which mends any gate that the last pass leaves over the antenna limit) and finish (which also puts a `REV` tie partner back beside its kept tie), which write the final database `build/flow/8_pamir.odb` and its GDS, at seven threads (`THREADS` in the Makefile; a build repeats exactly only at the same count). It extracts the parasitics of the final database by `signoff run signoff/pamir.toml --only parasitics` into a folder of its own, writes and reads back the views, the lane reports and the pad order, runs `signoff run signoff/pamir.toml` (`SIGNOFF_FLAGS=--release` for a release), which compares the committed copies under `handoff/` with those files, and then the other own reports (`clock-report-final`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `check-spares`, `check-rev-ties`, `path-wall`, `reset-paths`, `tm2-wide-spacing`, `liberty-duplicates`, `reset-xcheck`), with `antenna-strict` beside them; it fails if any of them fails. `make handoff` adds the checksums of the delivered files (Hand-off), `make handoff-update` copies the text files into `handoff/` after a release run, and `make known-risks` reports the known risks of the requirements (`make known-risks-doc` writes the tables of its notes). `make path-wall` lists the five worst setup and hold paths of each path group in both modes at both corners, with the CORE_CLK endpoints near zero setup slack (Hand-off, Worst paths). `make reset-paths` holds each soft reset's request by case analysis on the final database, at slow and fast with sign-off's parasitics, and fails on a timing path from a register that the reset clears to one that it keeps, or on a DCLK-side clear-to-output path that misses setup or hold (Specification, Registers kept through a soft reset). `make antenna-strict` runs the kit's antenna deck on the final GDS in a stricter copy, in which a diode counts only where it is joined below the metal judged, and runs again only when the GDS or the script changes. `make tm2-wide-spacing` judges the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um) on the final GDS from the rule's text (`scripts/tm2_wide_spacing.py`): `signoff`'s drc runs the kit's deck with the recommended rules on, but the deck's TM2.bR reports nothing on the fault layout, two such lines 3 um apart. `make liberty-duplicates` fails on a cell that two Liberty files of a sign-off corner define (the kit's standard cells and SRAMs at that corner and the corner's `extra_lib`); the corner and filler cells of the pad ring come from `build/lib/sg13g2_io_physical.lib`, which make writes from the kit's dummy I/O Liberty without the pads (`scripts/io_physical_lib.py`) before every `signoff` run; a `signoff run` started by hand needs `make build/lib/sg13g2_io_physical.lib` first. `make own-faults` runs each own report on a bad input, where it must fail. `make cts-check` repeats the clock tree stage's own checks (leaf bounds, fanout, no SRAM clock below a register clock gate) on the tree database, and `make cts-check-fault` runs them on a copy with a gate put in front of one SRAM clock pin. `make power-breakdown` splits a sign-off run's power by group, clock level and register group ([power of release 1.1](runs/power_1_1.rst)). `make spare-table` writes the table of spare clusters (Hand-off, Spare cells), `make check-rev-ties` counts the sixteen `REV` tie pairs against the `REVISION` of `rtl/spi_regs.v` (`ODB=...` points it and `check-spares` at another database, `SPI_REGS=...` at another register file), and `scripts/compare_builds.sh BUILD BUILD` compares two build folders stage by stage. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco` (the flow's repair passes on the routed database), `sta`, `gds`, `views`, `model`, `picture`, `picture-routed`, `fault-patch` (writes `tests/faults/release_2_1.patch` from git), and `bench-directed`, which runs the directed cases beside the sign-off bench (in CI).
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
