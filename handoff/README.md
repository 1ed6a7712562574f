# Hand-off files of the release run

Generated files, committed from the release run by `make handoff-update`, which copies them from the build folder after `make signoff` and `make handoff`. Do not edit them: the full sign-off run compares each of them but `checksums.txt` with the file that it has just built from the same database (`signoff` check `rebuilt`, entries `[[rebuilt]]` in `signoff/pamir.toml`).

| file | generator |
|---|---|
| `pamir_chip.lef` | `flow/views.tcl` (`write_abstract_lef`) |
| `pamir_chip_slow.lib`, `pamir_chip_fast.lib` | `flow/views.tcl` (`write_timing_model`, one session a corner, with sign-off's parasitics) |
| `pamir_chip_func.sdc`, `pamir_chip_shift.sdc` | `flow/views.tcl` (`write_sdc` in the slow-corner session of each mode) |
| `pamir_tx_outputs_slow.txt`, `pamir_tx_outputs_fast.txt` | `flow/views.tcl`, clock-to-output of every TX pin |
| `lanes_slow.txt`, `lanes_fast.txt` | `scripts/lane_report.tcl` (`make lane-report`) |
| `pad_order.csv` | `scripts/pad_order.tcl` (`make pad-order`) |
| `checksums.txt` | `scripts/checksums.sh` (`make handoff`), SHA-256 of every delivered file of the release run, the layout, netlists and parasitics included |

The layout, the netlists and the parasitics are delivered from the build folder and are not committed. What each file holds is described in the documentation (Hand-off and Integration, Hand-off views); the run and commit that made these copies are named in the README's release section.
