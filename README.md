# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,000 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of the fourth closure run with every clock net drawn over the placed cells">

Routed layout of the fourth closure run ([closure runs](runs/closure.rst), commit 34f1abe) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta (the forwarded `tx_clk` pad in TXCLK_DIV's colour). Signal and power routing are not drawn. Made by `make picture-routed`.

The design is not signed off yet. The fourth closure run ([closure runs](runs/closure.rst), commit 34f1abe), an ECO of the third closure run's routed database with the buffer step for nets over the slew or capacitance limit, has passed every sign-off check that has finished, slack (setup +0.171 ns at slow, hold +0.051 ns at fast), electrical, clocks, sdc, LVS, gatesim and mutants among them; its DRC and the own reports were still running at this commit. The figures below still come from the first closure run unless a row names a later one.

## Targets and results

Figures come from the first closure run ([closure runs](runs/closure.rst)) unless a row says otherwise: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | measured | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | 98.7% lines, 97.1% branches | `signoff --only coverage` at commit e9181bc, also in CI |
| mutants caught, all modules | 26 of 30 | 27 of 30 | `signoff --only mutants` at commit e9181bc, also in CI (24 of 30 in the closure run's older bench) |
| mutants caught, control logic | 14 of 20 | 19 of 20 | same |
| directed cases outside the bench | pass | `late_cancel` fails on the frozen RTL (listed miss, DR-20) | `make bench-misses` |
| control outputs after reset | never unknown | known | `make reset-xcheck` (Icarus) |
| size | about 32,000 cells | 36,650 logic cells at first synthesis (ABC buffers apart) | [first synthesis](runs/synth_first.rst) |
| core utilization | 53%, square | 52.61% by `scripts/utilization.tcl`; core 1,708.80 x 1,708.56 um, die 2,419 um | closure run |
| scan | 12 chains, lockups, shift through every chain | 12 chains of 432 flops, 27 lockup latches, every bit out in order on the final netlist | `make check-chains scan-shift` in `make signoff`; [scan chains](runs/scan_chains.rst) |
| routing | no overflow, no DRC marker, no antenna | overflow 0, 0 router markers, 0 antenna nets; `signoff` routing and antenna pass | closure run |
| LVS, IR drop | clean; 3% per rail | LVS passes (25 items); IR passes | `signoff` lvs, ir |
| setup and hold | no negative slack in either mode at any corner | setup +0.131 ns (slow, `tx_a_valid` to TXCLK), hold +0.038 ns (fast); every item passes | `signoff` slack; [excerpt](runs/excerpts/worst_paths_closure_first.txt) |
| power | reported | 53.0 mW on the bench workload at 8.68 ns | `signoff` power |
| slew, capacitance | Liberty and SDC limits | every item passes | `signoff` electrical |
| clock-pin slew | 150 ps at typical | 199.44 ps at 18 of 5,211 pins (open); the committed tree stage gave 53.6 ps with placement parasitics, not yet routed to sign-off | `signoff` clocks |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | CORE_CLK 2.688 and 0.447 ns, RXCLK 1.768 and 0.220 ns, DCLK 3.039 (open) and 0.227 ns, slow | `scripts/clock_report.tcl`; [excerpt](runs/excerpts/clocks_lanes_closure_first.txt) |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | RX I 0.009, RX Q 0.006, DEC 0.069, across RX 0.014, TX 0.435 ns slow; TX 0.440 ns fast, every lane passes | `scripts/lane_report.tcl`; same excerpt |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` on sign-off's supply currents |
| DRC | kit deck, no waiver | passes, density included | `signoff` drc |
| die area | at most 5,852,000 um2 | 5,851,561 um2 | `signoff` goals |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |

## RTL freeze

The RTL is frozen at commit cce7589 ([RTL freeze](runs/rtl_freeze.rst)). The core is 1,708.80 x 1,708.56 um (355.20, 355.32 to 2,064.00, 2,063.88 um) in a 2,419 um die, the outline that 53% utilization gave on the second full run. Later RTL changes need a reason from a report, a review finding or a failing test.

## Open items

- Sign-off: the fourth closure run (ECO of commit 34f1abe on the third closure run's routed database) has not finished; `runs/signoff.csv` still holds the second full run's figures.
- Design review DR-20: after an RX reset a decoded replica that reaches into the filling block is still cancelled. Case `late_cancel` fails on the frozen RTL. The fix is on branch `rtl-next` with two more RTL changes (`spi_mosi` meets one flop, an assertion holds each cancellation write-back to five cycles after its read); the branch passes the bench, coverage and mutants and routes and closes timing, but it has not been signed off.
- Known risks (`make known-risks`): on the frozen RTL `spi_mosi` meets three SCK flops and no assertion holds the write-back timing; both are changed on branch `rtl-next`.
- Mutants: three survivors in the all-modules draw (a reset value that is always loaded before use, an idle bank read, and a two-edge shift of the LLR FIFO read reset seen only in shift) and one in control logic (an estimation pass is always 128 cycles).
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views).
- The locked limits plan 64,000 cells, where the requirements give about 32,000; the size check passes on 36,540 logic cells.
- The clock routing rule (`flow/clock_ndr.tcl`) is applied only with `CLOCK_NDR=1`, because the second ECO pass on a database that carried it stopped with DRT-0206 on clock nets.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `pamir_chip` (pads) and `pamir_core` |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages: floorplan, macros, scan, power grid, placement, chains, clock tree, route, ECO on sign-off's parasitics, finish, views |
| `scripts/` | own checks and reports: floorplan targets, chains, scan shift simulation, four-state reset simulation, clock insertion and skew, per-lane report, utilization, current density, views, fill, layout picture |
| `signoff/` | the `signoff` configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout's Python module and, for `make model` only, Debian's `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`).

The test command is `make ci`, which `.ci/run` calls:

1. `signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants`
2. the four-state reset simulation
3. the flow through global placement and the scan chains, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, the chain check and the shift simulation on the chain database, and their runs on damaged copies, which must fail

`make signoff` builds the level from a clean checkout to the filled GDS (synthesis, floorplan, scan, power grid, placement, chains, clock tree, route, ECO, timing, finish), runs `signoff run signoff/pamir.toml`, and then the own reports (`clock-report-final`, `lane-report`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `reset-xcheck`); it fails if any of them fails. `make own-faults` runs each own report on a bad input, where it must fail. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `views`, `model`, `picture`, `picture-routed`, and `bench-misses`, which runs the directed cases that the frozen RTL fails and is expected to fail.
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
