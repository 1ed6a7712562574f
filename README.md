# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,000 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/placed.png" width="360" alt="placed layout of the second full run: memory island of eight banks with the logic spine, replica table north, return buffer south, pad ring">

The design is not signed off. `make signoff` has been run end to end from a clean clone (second full run, flow at commit 0c80f47, sign-off at c5ea1f1): the routed, filled and sealed GDS passes DRC, LVS, routing, antenna, IR drop, equivalence, RTL comparison, crossings and the bench on the final netlist, 23 checks in all, and fails on setup, hold, slew and clock-pin slew items that stand in `signoff/pending` (verdict SIGNOFF FAIL). RTL freeze is declared below.

## Targets and results

Figures come from the second full run ([second full run](runs/full_second.rst)) unless a row says otherwise: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

| target | requirement | measured | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 on RTL; on the synthesized and final netlists from three random starts and all ones | `signoff` bench, gatesim |
| line and branch coverage | 90% | passes (3 of 3 items) | `signoff` coverage, also in CI |
| mutants caught, all modules | 26 of 30 | 24 of 30 (open) | `signoff` mutants |
| mutants caught, control logic | 14 of 20 | passes | `signoff` mutants |
| control outputs after reset | never unknown | known | `make reset-xcheck` (Icarus) |
| size | about 32,000 cells | 36,650 logic cells at first synthesis (ABC buffers apart) | [first synthesis](runs/synth_first.rst) |
| core utilization | 53%, square | 53% after routing (52.97% by `scripts/utilization.tcl`); core 1,708.80 x 1,708.56 um, die 2,419 um | [second full run](runs/full_second.rst) |
| scan | 12 chains, lockups, shift through every chain | 12 chains of 432 flops, 27 lockup latches, every bit out in order on the placed and the final netlist | `make check-chains scan-shift` in `make signoff`, and on the placed design in CI; [scan chains](runs/scan_chains.rst) |
| routing | no overflow, no DRC marker, no antenna | overflow 0, 0 router markers, 0 antenna nets; `signoff` routing and antenna pass | [second full run](runs/full_second.rst) |
| LVS, IR drop | clean; 3% per rail | LVS passes (25 items); IR passes | `signoff` lvs, ir |
| setup and hold | no negative slack in either mode at any corner | setup -0.238 ns (18 endpoints), `irq` output -2.577 ns, hold -1.142 ns on SPI inputs and -1.951 ns on shift side inputs (open) | `signoff --only` timing on the same database with the committed constraints |
| power | reported | 53.7 mW on the bench workload at 8.68 ns | `signoff` power |
| slew, capacitance | Liberty and SDC limits | 38 pins over slew, 5 over 300 fF at the slow corner (open) | `signoff` electrical |
| clock-pin slew | 150 ps at typical | 399.6 ps at 15 of 5,211 pins (open) | `signoff` clocks |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | CORE_CLK 2.98 ns and 0.627 ns slow (open), 1.41 and 0.32 fast; RXCLK 1.80 and 0.22; DCLK 2.71 and 0.16 | `scripts/clock_report.tcl` on the final database with sign-off's parasitics |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | RX I 0.012, RX Q 0.013, DEC 0.048, across RX 0.013, TX 0.371 ns slow; 0.008, 0.009, 0.014, 0.011 and 0.394 ns fast | `scripts/lane_report.tcl`, same parasitics |
| DC current density | technology LEF limits on the supply nets | worst 0.40 of the limit (Metal1 pin stub), 0.26 on TopMetal2 at the pads; pads' own current left out by `signoff` | `scripts/current_density.py` on sign-off's supply currents |
| DRC | kit deck, no waiver | passes, density included (747 Pad.fR markers inside the kit's pad cells are not counted by `signoff`) | `signoff` drc |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |

Figures of the own reports come from the sign-off run's parasitics on the second full run's database; `make signoff` ran the same reports after `signoff` and failed on `signoff` and the CORE_CLK skew only, and `make own-faults` saw each report fail on a bad input. Items that fail are in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit cce7589 ([RTL freeze](runs/rtl_freeze.rst)). The core is 1,708.80 x 1,708.56 um (355.20, 355.32 to 2,064.00, 2,063.88 um) in a 2,419 um die, the outline that 53% utilization gave on the second full run. Later RTL changes need a reason from a report, a review finding or a failing test.

## Open items

- Setup misses by up to 0.238 ns on 18 combiner and scheduler endpoints at the slow corner with sign-off's maximum RC, which OpenROAD's nominal extraction read as met; the flow repairs setup only on global-route parasitics.
- `irq` misses its 20% budget against the pin edge by 2.577 ns: clock insertion and the output pad into 8 pF leave no room, and useful skew is not allowed on an interface flop.
- The database was built with SPI, `irq` and shift side-port budgets counted from the mean clock arrival. The limits ask for the pin edge, and the constraints were changed after the run (commit 0c80f47 built it; the sdc check failed on the old budgets and passes on the new ones). Against the pin edge, four SPI input paths miss hold by up to 1.142 ns, and in shift `rx_i_valid`, `rx_q_sob` and the DEC pins miss hold by up to 1.951 ns. Delay cells that repair the shift paths also widen the functional lane spreads, so those lanes need equal delay on every pin or an earlier shift clock at their capture flops. The flow has not been rerun with the new constraints.
- CORE_CLK skew is 0.627 ns at the slow corner against 0.6. The clock tree stage left 0.54 ns with placement parasitics, held there by a canceller register on a leaf that could not be lifted, and routing added the rest.
- 38 pins break their slew limit and 5 their capacitance limit at the slow corner, and 15 clock pins exceed 150 ps at typical; slew and capacitance are not repaired after detailed routing.
- Mutants: 24 of 30 caught in the all-modules draw (26 needed). Two survivors act only in test mode, one needs a rounding tie on a saturated sample, and three change nothing that an output shows.
- The Liberty view has no arcs for the TX data outputs (their launch clock is generated inside the chip); TX timing is in the lane report and the functional SDC.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `pamir_chip` (pads) and `pamir_core` |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages: floorplan, macros, scan, power grid, placement, chains, clock tree, route, hold ECO, finish, views |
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

`make signoff` builds the level from a clean checkout to the filled GDS (synthesis, floorplan, scan, power grid, placement, chains, clock tree, route, hold ECO, timing, finish), runs `signoff run signoff/pamir.toml`, and then the own reports (`clock-report-final`, `lane-report`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `reset-xcheck`); it fails if any of them fails. `make own-faults` runs each own report on a bad input, where it must fail. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `views`, `model`, `picture`.
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
