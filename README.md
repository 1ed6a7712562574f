# Pamir-SIC

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It stores the demodulator's soft symbols in two ping-pong blocks, combines the replicas of each pending burst into LLRs for the turbo decoder, and cancels every replica of each burst that the decoder returns.
It is one flat chip on IHP SG13G2 (level `pamir`, top `pamir_chip`) with a pad ring, ten SRAMs and about 36,600 logic cells, clocked at 115.2 MHz (8.68 ns).

<img src="doc/images/routed.png" width="450" alt="routed layout of the closure run of the RTL changes with every clock net drawn over the placed cells">

Routed layout of the closure run of the RTL changes ([closure runs](runs/closure.rst), commit ba9c4e3) with every clock net drawn over the placed cells: CORE_CLK and its gated branches in red, RXCLK cyan, DCLK yellow, SCK green and TXCLK_DIV magenta (the forwarded `tx_clk` pad in TXCLK_DIV's colour). Signal and power routing are not drawn. Made by `make picture-routed`.

The design is signed off: `make signoff SIGNOFF_FLAGS=--record` at commit ba9c4e3 gave SIGNOFF PASS for `pamir` with 28 checks passing (lock, frozen, rebuilt, levels, faults and record not applicable), and every own report passed: clocks, lanes, utilization, chains, scan shift, current density, views, pad order and the reset simulation; `make known-risks` passes on the same database. That run ([closure runs](runs/closure.rst), run with the RTL changes) is an ECO of the routed database that the committed flow built from synthesis for the RTL of commit 65a0268, whose stage inputs are those of commit ba9c4e3. The RTL changes after the freeze fix design review DR-20, give `spi_mosi` one flop, and add the write-back assertion. `runs/signoff.csv` holds that run's figures. The frozen RTL was signed off before them, at commit 34f1abe (fourth closure run). Open items are listed below; release 1.0 is not tagged.

## Targets and results

Figures come from the closure run of the RTL changes at commit ba9c4e3 ([closure runs](runs/closure.rst)) unless a row says otherwise: sign-off's own extraction with maximum RC at the slow corner (1.08 V, 125 C) and minimum RC at the fast one (1.32 V, -40 C), 5% derates, propagated clocks.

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
| size | about 32,000 cells | 36,634 logic cells, 46,882 synthesized cells with buffers and ties, 5,186 registers | `signoff` size |
| core utilization | 53%, square | 52.80% by `scripts/utilization.tcl`, square within 0.014%; core 1,708.80 x 1,708.56 um, die 2,419 um | `make utilization` |
| scan | 12 chains, lockups, shift through every chain | 12 chains, 5,186 flops, 27 lockup latches, every bit out in order on the final netlist | `make check-chains scan-shift`; [scan chains](runs/scan_chains.rst) |
| routing | no overflow, no DRC marker, no antenna | overflow 0, 0 router markers, 0 antenna nets; 2.92 m of wire | `signoff` routing, antenna |
| DRC, LVS | kit deck, no waiver; clean | 0 DRC violations, density included; LVS 25 of 25 | `signoff` drc, lvs |
| IR drop | 3% per rail | 0.40% (4.84 mV) | `signoff` ir |
| setup and hold | no negative slack in either mode at any corner | setup +0.157 ns (slow, `launch_b_sob` to `tx_b_sob`), hold +0.043 ns (fast); the flow's extraction read +0.160 and +0.043 ns | `signoff` slack; [excerpt](runs/excerpts/worst_paths_closure_rtl.txt) |
| slew, capacitance | Liberty and SDC limits | every item passes | `signoff` electrical |
| clock-pin slew | 150 ps at typical | 43.1 ps worst over 5,235 pins | `signoff` clocks, `scripts/clock_report.tcl` |
| clock insertion and skew | CORE_CLK 3.5 and 0.6 ns; RXCLK, DCLK 3.0 and 0.5 ns | slow: CORE_CLK 2.761 and 0.461 ns, RXCLK 1.748 and 0.201 ns, DCLK 2.200 and 0.257 ns; fast: 1.307 and 0.275, 0.725 and 0.089, 0.966 and 0.152 ns | `scripts/clock_report.tcl`; [excerpt](runs/excerpts/clocks_lanes_closure_rtl.txt) |
| per-lane spread and TX skew | 0.4 ns per lane, 1.0 across RX, TX 0.8 ns, slow and fast | slow: RX I 0.039, RX Q 0.023, DEC 0.039, across RX 0.057, TX 0.384 ns; fast: 0.028, 0.024, 0.023, 0.037, 0.415 ns | `scripts/lane_report.tcl`; same excerpt |
| power | reported | 53.4 mW on the bench workload at 8.68 ns (24.8 mW clock) | `signoff` power |
| DC current density | technology LEF limits on the supply nets | every segment and via within its limit | `scripts/current_density.py` on sign-off's supply currents |
| die area | at most 5,852,000 um2 | 5,851,561 um2 | `signoff` goals |
| protocol models | no error, no deadlock | pass | `make model` (outside CI) |

## RTL freeze

The RTL is frozen at commit cce7589 ([RTL freeze](runs/rtl_freeze.rst)). The core is 1,708.80 x 1,708.56 um (355.20, 355.32 to 2,064.00, 2,063.88 um) in a 2,419 um die, the outline that 53% utilization gave on the second full run. Later RTL changes need a reason from a report, a review finding or a failing test.

Three RTL changes followed the freeze, each for a finding: the scheduler cancels only an eligible replica and releases the slot of a decoded entry that an RX reset made ineligible (design review DR-20, case `late_cancel`), the SPI target loads its command and write word on the falling edge after the last bit so that `spi_mosi` meets one flop (Known risks), and the canceller asserts that each write-back comes five cycles after its read (commits 1177bc5 to 65a0268).

## Open items

The only row of `signoff/pending` is the project's own; no `signoff` check is open.

- Release 1.0 is not made: `signoff run signoff/pamir.toml --release` has not been run, no tag exists, and the figures in Known risks still come from the first closure run (the report itself passes on the signed-off database).
- Mutants: three survivors in the all-modules draw (a reset value that is always loaded before use, an idle bank read, and a two-edge shift of the LLR FIFO read reset seen only in shift) and one in control logic (an estimation pass is always 128 cycles).
- The Liberty view has no arcs for the TX data outputs, because their launch clock is generated inside the chip; each functional view session writes a clock-to-output table for every TX pin instead (Integration, Hand-off views).
- The locked limits plan 64,000 cells, where the requirements give about 32,000; the size check passes on 36,634 logic cells.
- The clock routing rule (`flow/clock_ndr.tcl`) is applied only with `CLOCK_NDR=1`, because the second ECO pass on a database that carried it stopped with DRT-0206 on clock nets.
- The sign-off run compared no locked limits (`lock` not applicable), because its clone had no lock folder beside it; the committed limits file is the locked copy.
- The sign-off database reused the routed database of an earlier clone through the stage keys, so the flow was not run from one clean checkout in a single `make`; the ECO and everything after it were.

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
2. the four-state reset simulation and the directed case `late_cancel`
3. the flow through global placement and the scan chains, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
4. `signoff run signoff/pamir.toml --early` on the placed database
5. the floorplan and scan-target check, the chain check and the shift simulation on the chain database, and their runs on damaged copies, which must fail

`make signoff` builds the level from a clean checkout to the filled GDS (synthesis, floorplan, scan, power grid, placement, chains, clock tree, route, ECO, timing, finish), runs `signoff run signoff/pamir.toml`, and then the own reports (`clock-report-final`, `lane-report`, `utilization`, `check-chains`, `scan-shift`, `current-density`, `views`, `pad-order`, `reset-xcheck`); it fails if any of them fails. `make handoff` adds the checksums of the delivered files (Hand-off), and `make known-risks` reports the known risks of the requirements. `make own-faults` runs each own report on a bad input, where it must fail. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `chains`, `cts`, `route`, `eco`, `sta`, `gds`, `views`, `model`, `picture`, `picture-routed`, and `bench-directed`, which runs the directed cases beside the sign-off bench (in CI).
Every result is rebuilt into `build/` from committed files, and a stage runs again only when the content of its inputs changes.
