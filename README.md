# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,000 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of the fourth closure run with every clock net drawn over the placed cells">

Routed layout of the fourth closure run ([closure runs](runs/closure.rst), commit 34f1abe) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta (the forwarded `tx_clk` pad in TXCLK_DIV's colour). Signal and power routing are not drawn. Made by `make picture-routed`.

The frozen RTL is signed off: `make signoff SIGNOFF_FLAGS=--record` of the fourth closure run ([closure runs](runs/closure.rst)), at commit 34f1abe, gave SIGNOFF PASS for `pamir` with 28 checks passing (lock, frozen, rebuilt, levels, faults and record not applicable), and every own report passed: clocks, lanes, utilization, chains, scan shift, current density, views, pad order and the reset simulation. That run is an ECO of the third closure run's routed database, which was built by the committed flow from the scan chains on (the stage keys kept synthesis to the chains of a clone at commit 7ad4b21, whose stage inputs are the same). `runs/signoff.csv` holds its figures. Open are the RTL findings in the list below, which are changed only on branch `rtl-next`.

## Targets and results

Figures come from the fourth closure run at commit 34f1abe ([closure runs](runs/closure.rst)) unless a row says otherwise: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | measured | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | 98.7% lines, 97.1% branches | `signoff` coverage, also in CI |
| mutants caught, all modules | 26 of 30 | 27 of 30 | `signoff` mutants, also in CI |
| mutants caught, control logic | 14 of 20 | 19 of 20 | same |
| directed cases outside the bench | pass | `late_cancel` fails on the frozen RTL (listed miss, DR-20); passes on branch `rtl-next` | `make bench-misses` |
| control outputs after reset | never unknown | known | `make reset-xcheck` (Icarus) |
| size | about 32,000 cells | 36,540 logic cells, 46,880 synthesized cells with buffers and ties, 5,184 registers | `signoff` size |
| core utilization | 53%, square | 52.81% by `scripts/utilization.tcl`, square within 0.014%; core 1,708.80 x 1,708.56 um, die 2,419 um | `make utilization` |
| scan | 12 chains, lockups, shift through every chain | 12 chains of 432 flops, 27 lockup latches, every bit out in order on the final netlist | `make check-chains scan-shift`; [scan chains](runs/scan_chains.rst) |
| routing | no overflow, no DRC marker, no antenna | overflow 0, 0 router markers, 0 antenna nets; 2.94 m of wire | `signoff` routing, antenna |
| DRC, LVS | kit deck, no waiver; clean | 0 DRC violations, density included; LVS 25 of 25 | `signoff` drc, lvs |
| IR drop | 3% per rail | 0.41% (4.96 mV) | `signoff` ir |
| setup and hold | no negative slack in either mode at any corner | setup +0.171 ns (slow, `u_combiner/write_slot[12]` to `sum_i[19]`), hold +0.051 ns (fast); the flow's extraction reads the same | `signoff` slack; [excerpt](runs/excerpts/worst_paths_closure_fourth.txt) |
| slew, capacitance | Liberty and SDC limits | every item passes | `signoff` electrical |
| clock-pin slew | 150 ps at typical | 38.3 ps worst over 5,233 pins | `signoff` clocks, `scripts/clock_report.tcl` |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | slow: CORE_CLK 2.757 and 0.432 ns, RXCLK 1.739 and 0.303 ns, DCLK 2.447 and 0.377 ns; fast: 1.240 and 0.198, 0.723 and 0.135, 1.058 and 0.146 ns | `scripts/clock_report.tcl`; [excerpt](runs/excerpts/clocks_lanes_closure_fourth.txt) |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | slow: RX I 0.030, RX Q 0.034, DEC 0.033, across RX 0.053, TX 0.368 ns; fast: 0.024, 0.035, 0.019, 0.040, 0.400 ns | `scripts/lane_report.tcl`; same excerpt |
| power | reported | 53.6 mW on the bench workload at 8.68 ns (25.2 mW clock) | `signoff` power |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` on sign-off's supply currents |
| die area | at most 5,852,000 um2 | 5,851,561 um2 | `signoff` goals |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |

## RTL freeze

The RTL is frozen at commit cce7589 ([RTL freeze](runs/rtl_freeze.rst)). The core is 1,708.80 x 1,708.56 um (355.20, 355.32 to 2,064.00, 2,063.88 um) in a 2,419 um die, the outline that 53% utilization gave on the second full run. Later RTL changes need a reason from a report, a review finding or a failing test.

## Open items

The rows of `signoff/pending` are the project's own; no `signoff` check is open.

- Design review DR-20: after an RX reset a decoded replica that reaches into the filling block is still cancelled. Case `late_cancel` fails on the frozen RTL. The fix is on branch `rtl-next`, with two more RTL changes: `spi_mosi` meets one flop, and an assertion holds each cancellation write-back to five cycles after its read. The branch passes the bench, coverage and mutants, and its own closure run had passed slack, LVS, gatesim and mutants with the flow of commit 4ee9b73, but it has not been signed off.
- Known risks (`make known-risks`): on the frozen RTL `spi_mosi` meets three SCK flops and no assertion holds the write-back timing; both are changed on branch `rtl-next`. The report's figures in Known risks still come from the first closure run.
- Mutants: three survivors in the all-modules draw (a reset value that is always loaded before use, an idle bank read, and a two-edge shift of the LLR FIFO read reset seen only in shift) and one in control logic (an estimation pass is always 128 cycles).
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views).
- The locked limits plan 64,000 cells, where the requirements give about 32,000; the size check passes on 36,540 logic cells.
- The clock routing rule (`flow/clock_ndr.tcl`) is applied only with `CLOCK_NDR=1`, because the second ECO pass on a database that carried it stopped with DRT-0206 on clock nets.
- The sign-off run compared no locked limits (`lock` not applicable), because its clone had no lock folder beside it; the committed limits file is the locked copy.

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

`make signoff` builds the level from a clean checkout to the filled GDS (synthesis, floorplan, scan, power grid, placement, chains, clock tree, route, ECO, timing, finish), runs `signoff run signoff/pamir.toml`, and then the own reports (`clock-report-final`, `lane-report`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `pad-order`, `reset-xcheck`); it fails if any of them fails. `make handoff` adds the checksums of the delivered files (Hand-off), and `make known-risks` reports the known risks of the requirements. `make own-faults` runs each own report on a bad input, where it must fail. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `views`, `model`, `picture`, `picture-routed`, and `bench-misses`, which runs the directed cases that the frozen RTL fails and is expected to fail.
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
