# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,000 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/placed.png" width="360" alt="placed layout: memory island of eight banks with the logic spine, replica table north, return buffer south, pad ring">

The design is not signed off. The RTL, testbench, constraints and the flow through global placement are complete and run in CI. A first trial through the clock tree, routing, seal ring, fill and GDS has been made stage by stage (see [first route](runs/route_first.rst)); `make signoff` and the full `signoff` run are still to come.

## Targets and results

Figures come from the runs at commit `4e0624d` (RTL and flow) unless a row says otherwise. Placement figures are at the slow corner (1.08 V, 125 C) in `func`, with scan flops, clock gates, 5% derates and the specified uncertainty, and ideal clocks apart from TXCLK_DIV and TXCLK.

| target | requirement | measured | run |
|---|---|---|---|
| estimation pass | 128 core cycles | 128 | bench `workload`, `FIGURE estimate_cycles` |
| estimation to last write-back | at most 260 | 260 | bench `workload`, `FIGURE cancel_cycles` |
| RX samples lost | 0 | 0 | bench `workload`, `FIGURE rx_dropped` |
| testbench runs | all pass | 12 of 12 | `signoff --only bench` |
| line and branch coverage | 90% | 98.3% and 96.4% | `signoff --only coverage` |
| mutants caught, all modules | 26 of 30 | 24 of 30 (open) | `signoff --only mutants` |
| mutants caught, control logic | 14 of 20 | 18 of 20 | `signoff --only mutants` |
| control outputs after reset | never unknown | known | `make reset-xcheck` (Icarus) |
| size | about 32,000 cells | 36,650 logic cells (ABC buffers apart) | [first synthesis](runs/synth_first.rst) |
| setup at placement | WNS no worse than -0.43 ns | +0.16 ns, TNS 0 | `make report-place`, [placement](runs/place_first.rst) |
| core utilization | 53%, square | 50.5% after placement (core sized for 53% at the end of the flow); core 1,656.00 x 1,655.64 um, die 2,366 um | `make place` |
| interface flop to pad | within 100 um | 90.7 um at most | [SRAM registers](runs/sram_registers.rst) |
| SRAM register to pin | beside the macro | 95.7 um at most | [SRAM registers](runs/sram_registers.rst) |
| constraints, early | `signoff --early` | PARTIAL, 4 of 4 checks pass | [early sign-off](runs/early_constraints.rst) |
| global route overflow | 0 | 0 (before the SRAM registers were placed by script) | [island against ring](runs/island_ring.rst) |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | CORE_CLK 3.07 and 0.70 ns slow (open), 1.84 and 0.54 fast; RXCLK 2.29 and 0.38; DCLK 1.96 and 0.18 | `make clock-report` on the routed trial, commit `31ed96c` |
| setup and hold after routing | no negative slack | WNS +0.23 ns slow, +0.77 fast; hold +0.02 slow, -0.01 fast (open) | [first route](runs/route_first.rst), router parasitics, commit `31ed96c` |
| routing | no overflow, no DRC marker | overflow 0, 0 router violations, 231 antenna nets (open) | [first route](runs/route_first.rst) |
| per-lane spread and TX skew | 0.4, 1.0 and 0.8 ns at slow and fast | not measured yet | |
| DRC, LVS, IR drop, EM, `signoff` | clean, 3% per rail | not run yet | |

## Open items

- Scan chains are replaced but not stitched; the twelve chains from RX capture to TX launch, their lockup latches and the shift simulation are still to be built.
- The routed trial misses the CORE_CLK skew limit (0.70 ns against 0.6), leaves 231 antenna nets and two fast-corner hold misses of 10 ps; the kit's DRC and LVS decks and every layout and timing check of `signoff` have not been run on it. These rows stand in `signoff/pending`.
- Mutants: 24 of 30 are caught in the all-modules draw (26 needed). Two survivors act only in test mode with the logic running in shift, one needs a rounding tie on a saturated sample, and three change nothing that an output shows. The row stands in `signoff/pending`.
- The insertion-delay, skew, per-lane and current-density scripts are not written yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `pamir_chip` (pads) and `pamir_core` |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases (`python3 tests/cases/generate.py`) |
| `model/` | the bit-exact reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | ORFS synthesis and the project's own Tcl stages |
| `scripts/` | own checks: floorplan targets, four-state reset simulation, layout picture |
| `signoff/` | the `signoff` configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, protocol models, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout's Python module and, for `make model` only, Debian's `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`).

The test command is `make ci`, which `.ci/run` calls:

1. `signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants`
2. the four-state reset simulation
3. the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, and its run on a damaged copy, which must fail

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `report-place`, `cts`, `route`, `gds`, `clock-report`, `model`, `picture`.
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
