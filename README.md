# Mimas-WDF

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher. It splits each host write command's buffer into
RDMA Reads of up to 4 KiB, paces them by each queue pair's read depth and share of a 128-slot staging pool,
places the interleaved read responses into a 32 KiB SEC-DED protected staging store, reports each command
complete once its data has landed, and drains the data east with byte parity. It is one flat ASAP7 block at
1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and an IEEE 1149.1 TAP.

## Status

Release 1.0 (tag `v1.0`, commit 6e2333a, RTL a03adc0) is signed off: `signoff run --release` on a clean clone
of that commit printed `SIGNOFF PASS mimas_wdf: 30 passed` with `signoff/pending` empty, on the fourth closure
run's final database (`runs/closure_4.rst`).

Main is not signed off. Its RTL differs from the release's by one fix (`response_tracker`: an armed
`ECC_INJECT` is taken by the first clean beat after a poisoned one, design review E13), its capture mode times
`scan_en` to every SE pin (E14), and its flow balances the port registers again on the routed wires (E12).
No layout of main's RTL and constraints has reached sign-off. The seventh closure run (`runs/closure_7.rst`)
lays them out from an empty build folder; its detailed route and its ECO's full route are done (the ECO route left one M2 spacing violation, which the touch-up routes again), its port registers read within 30.9 ps of the mean on the ECO's routed wires, and its touch-up ECO (53 delay cells, clock buffers for five registers on trunk nets of the tree, the ECO route's one violation routed again) was stopped in its detailed route when these figures were written; its find sessions' plans are kept in the build folder. The whole `make signoff` takes eleven to twelve hours on
this machine, longer than a working session, so the run is carried across sessions in a kept build folder.

`signoff/pending` lists the two misses that stay open until a signed-off layout shows them gone: hold -0.64 ps
at FF in shift and capture at one port endpoint, and port register skew 44.47 ps at SS against 44.44 ps, both
from the fifth closure run's whole `make signoff` of RTL a03adc0 (`runs/closure_5.rst`).

| | |
|---|---|
| Closed | Specification, interface, integration guide and review table; models; full RTL at `NUM_QP` = 32; self-checking testbench of twelve runs at 100% line and branch coverage with no exclusion, with context RAM, tag map and stuck-bit MBIST faults; mutants at 27 of 30 (17 of 20 in control logic); constraints for the five modes; the flow from synthesis to GDS (floorplan, power grid with checkerboard bumps, scan, placement, clock gates and trees, balance, repair, routing, the ECO on the routed wires, VT swaps, the touch-up ECO, fill); the project's own checks, each seen to fail on its bad input; the hand-off views and their check; scan and MBIST on the final netlist; release 1.0 signed off |
| Open | A layout of main's RTL and constraints signed off by one `make signoff` (the seventh closure run is at the touch-up ECO); the two misses in `signoff/pending`, to be read again on that layout: hold -0.64 ps at FF in shift and capture (design review E10, `touchup.tcl` changed since) and port register skew 44.47 ps at SS (E12: on the seventh run's ECO-routed wires the latest port register reads 30.9 ps after the mean, none past 35 ps, after the ECO's port session moved five late gate copies up the tree; not yet read by sign-off); five registers on trunk nets of the register tree whose clock pins read 57 to 283 ps at TT on the ECO-routed wires, which the touch-up now gives clock buffers of their own (not yet read on a routed result); `scan_en` timed in capture mode on a final database (E14: on the seventh run's routed database, extracted, setup +3,397.9 ps and hold +16.4 ps at FF at all 33,078 SE pins); six surviving mutants, each shown to change no specified port behaviour; the detailed router's memory (about 51 GB, design review E11), met only with swap; gate copies whose enable must fan out over a wide area (K2); the touch-up's choice of delay cell ignores the pin's own hold requirement at the new slew (E9) |

## Targets

Release 1.0 figures come from the fourth closure run's sign-off (`runs/closure_4.rst`, RTL a03adc0, scripts of
704abc2) unless the row names another run. Main figures come from the seventh closure run (RTL ca5b862) at the
stage the row names.

| Target | Required | Release 1.0 | Main |
|---|---|---|---|
| Setup slack, every mode and corner | at least 0 | +9.6 ps at SS, the worst over the five modes (**met**) | ECO-routed database with the VT swaps: +2.2 ps at SS in the functional mode (touch-up find); not yet read by sign-off in every mode |
| Hold slack, every mode and corner | at least 0 | +4.0 ps at FF, +14.6 ps at TT, +15.3 ps at SS (**met**) | ECO-routed database with the VT swaps: -16.5 ps at FF at 13 scan-input endpoints in the functional, TAP, MBIST and capture modes, +0.8 ps in shift, -6.8 ps at TT at one endpoint (touch-up find, **not met** there); the touch-up puts delay cells at the pins under 5 ps, not yet read on its result |
| Port registers against the mean `clk` arrival | within 5% of the period (44.44 ps) | sign-off `clocks` passes | ECO-routed database: latest +30.9 ps, earliest -23.3 ps, none past 35 ps (`make port-skew`, func at SS); before the ECO's port session +48.8 ps with six past the limit; not yet read by sign-off |
| Clock-pin slew at TT | at most 60 ps | every clock pin within 60 ps (**met**) | ECO-routed database: five registers on trunk nets at 57.2 to 282.7 ps (touch-up find at TT, **not met** there); the touch-up gives them clock buffers of their own, not yet read on its result |
| `scan_en` to every SE pin in capture mode | setup at SS and hold at FF at least 0 | not timed (held by case analysis then) | routed database before the ECO, extracted: setup +3,397.9 ps and hold +16.4 ps at FF at all 33,078 SE pins (`make scan-en-timing`); at SS on the tree's placement estimates +2,648.5 ps; not yet read on a final database |
| SLVT share of cells | at most 28% | 0 of 120,850 cells (RVT 85.12%, LVT 14.88%), `make check-final` | not yet read |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | VDD 2.06%, VSS 2.28% (sign-off `ir` at the workload, 1.65% and 1.82%, times 1.25; third closure run, `runs/closure_3.rst`) (**met**) | not yet read |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops, one DLLx1 lockup latch; all 16 shift on the final netlist (`make scan-shift`, `make final-test`) (**met**) | not yet read |
| No control output unknown after reset | none | none in all three reset orders (`make reset-x` on the final netlist) (**met**) | not yet read |
| Code coverage | 90% of lines and branches | sign-off `coverage` passes (RTL a03adc0) | 100% of 1,539 lines and 827 branches, no exclusion (sign-off `coverage`, 44cb313) (**met**) |
| Mutants | 85% over all modules, 70% in control logic | sign-off `mutants` passes (RTL a03adc0) | 27 of 30 (90%) and 17 of 20 (85%) at 44cb313; the six survivors change no port behaviour that the interface specifies (`tb/plan.rst`, Mutants) (**met**) |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups pass through the TAP on the final netlist, and a stuck macro bit reads fail in its group alone (`make final-test`) (**met**) | both groups and stuck bits in three macros pass on the RTL (`test=mbist`, `test=parity`) |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | sign-off `bench` passes | fill 1.000, drain 0.9995 (`test=workload`) (**met**) |
| Response beat to staging write | at most 10 cycles | the same RTL path | 6, at most 9 with bank conflicts (`doc/specification.rst`) (**met**) |
| No input port on a clock-gate enable | none | none | none in the synthesized netlist (`make check-gate-enables`, in CI) (**met**) |
| Size | about 50,000 cells, corrected to 100,000 | sign-off `size` passes | 99,655 cells after synthesis at `NUM_QP` = 32, the least accepted; the requirements' estimate of about 50,000 did not allow for this design at that count (`doc/specification.rst`, Outline) |
| Outline | 1.2:1, 54% utilization, die 65,300 to 65,400 um2 | 280.152 x 233.280 um (65,354 um2, 1.201:1), 53.4% at the floorplan, 58.96% routed (**met**) | the same outline |
| Northeast keep-out | no cells, no routing below M5 | free (`make check-final`) (**met**) | not yet read |
| Global routing overflow | none before detailed routing | none | none (27.10% of the tracks) (**met**) |
| Detailed routing | no violations | 0; `routing`, `drc` and `lvs` pass (**met**) | 0 violations after 17 iterations (detailed route); the ECO route ended with one M2 spacing violation after 64 iterations, which the touch-up clears and routes again (not yet read) |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7; mesh on M8 and M9 with checkerboard bumps at 50 um (`flow/settings.tcl`) (**met**) | the same |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (`--release`, 30 checks) (**met**) | not run on this layout (**not met**) |

Paths through a macro rest on the kit's fakeram views, which have a typical corner only and are derated by
10%, so those figures are estimates.

## RTL changes after the freeze

The RTL was frozen at commit 381e7ec. Each later change has a sign-off report or a review finding as its reason:

- f6687eb: input ports no longer reach clock-gate enables (`desc_ready` to a gate enable read -195.6 ps at SS),
  and `rsp_ready` leaves `west_ready`, a register of its own at the West pin; the ring node's queue and request
  registers take the ring inputs the same way.
- a03adc0: the ring node keeps its acknowledge through a core reset while the request stays raised (design
  review D2).
- ca5b862: a register of the beat's own parity error gates an armed `ECC_INJECT` (design review E13).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Everything CI runs (the test command): sign-off of the lock, design, bench, coverage and mutants; the flow through placement with its floorplan checks; `signoff run --early` on that database; the clock-gate enable check and the bad inputs of the project's checks |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow/` |
| `make clock_balance`, `make post_cts_setup`, `make post_cts`, `make global_route`, `make detail_route`, `make eco`, `make finish`, `make gds` | The later stages, each from the database of the one before: clock gate split, clock trees with a buffer for each macro, gate and port balance, setup repair at SS, hold repair at FF, global routing with slew and setup repair, detailed routing; the ECO on extracted wires one corner a session (slow nets split and hold at FF, far clock sinks moved and hold at TT, slew, setup and hold at SS, hold in the tap, shift and capture modes), then the port session (`eco_ports.tcl`: clock gates of port registers later than 30 ps at SS one tree level up) and a full route again from the guides; RVT-to-LVT swaps for setup on the final wires (`vt_ss`, `vt_ff`, `vt_tt`, lists of masters only); the touch-up ECO (`touchup`: port registers still later than 38 ps at SS moved up the tree, delay cells ahead of pins under 5 ps of hold in any sign-off mode at FF, registers moved to their clock net, routed with every other wire kept; `make touchup-check` times the result); fill and the GDS |
| `make signoff` | Every stage to GDS, then `signoff run signoff/mimas_wdf.toml` and `make own-checks` |
| `make own-checks` | `check-final`, `scan-shift`, `reset-x` and `power-mbist` on the final database and netlist, each beside its bad input |
| `make final-test` | On the final netlist: the scan order and test setup, lockup latches, shift through all 16 chains, and MBIST of both groups through the TAP, clean and with a stuck macro bit that must read fail; `make final-test-bad` shows it refuse a chain without its lockup latch and a pass expected from the fault |
| `make views`, `make check-views` | The hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty at SS and FF, netlists with and without supply pins, SPEF per corner and SDC per mode; the check places the abstract, reads every view and holds the models within 1 ps of flat timing; `make check-views-bad` shows it fail on a broken LEF and model |
| `make test-setup` | The scan order and a STIL test setup (`doc/scan/`), written from the flow's chain report by `scripts/test_setup.py`; `make test-setup-bad` shows it stop on a chain with a gap |
| `make check-place`, `make report-timing`, `make image` | Floorplan and scan checks, placed timing by unit, the layout picture |
| `make check-gate-enables` | No input port may reach a clock-gate enable in the synthesized netlist; `make check-gate-enables-bad` shows it fail on `tests/cases/gate_enable_from_port.v` |
| `make clock-report` | `clk` arrival at SS by kind of sink (gated, ungated, port registers, macros) after the clock balance |
| `make port-skew` | `clk` port registers against the mean register arrival on a routed database, one corner (SS by default) with extracted wires and a sign-off mode's constraints, as sign-off's `clocks` check reads them; lists those farther than `PORT_SHOW` ps with their clock nets and prints the latest one's clock path (`PORT_DB`, `PORT_MASTERS`) |
| `make scan-en-timing` | Setup and hold from `scan_en` at every SE pin in capture mode at one corner (`SE_CORNER`, FF by default) on any stage's database (`SE_DB`): extracted where it is routed, placement estimates before |
| `make pin-hold` | The hold path into one pin as the touch-up's find session reads it (`PIN`, `PIN_MODE`, `PIN_DB`) |
| `make model` | The Murphi models and the reference model's self-test (outside CI; needs `rumur`) |

A stage is redone when the content of its scripts, settings, constraints or RTL file list changes, not their
dates (`build/flow/stamps/`), so a clean checkout keeps the databases of a build folder it is linked to.

`.ci/run` installs what is missing and calls `make test`. From a clean clone of commit efa62ef with an empty HOME it passed in 23.3 minutes (1,398 s), niced, beside the touch-up's find sessions.

Tools: `signoff` (the sign-off command, which decides what is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.
The detailed routes (`detail_route`, `eco`, `touchup`) hold about 51 GB at their peak whatever the thread
count, so a machine of 47 GB needs swap: each routing rule stops at once where memory and swap together hold
less than 56 GB (`ROUTE_MEMORY_GB`), for example after
`fallocate -l 32G /var/cache/swapfile; chmod 600 /var/cache/swapfile; mkswap /var/cache/swapfile; swapon /var/cache/swapfile`.
CI does not route.

<img src="doc/images/routed.png" width="400" alt="Routed layout">

Release 1.0's final database, as `make routed-image` makes it from `build/flow/final.def` (scripts of commit
704abc2): signal wires on M2 (blue), M3 (teal), M4 (olive), M5 (orange), M6 (magenta) and M7 (grey), macro
blockages in blue, and the monitor keep-out in red.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Structure, formats, pipelines, protection, clocks, modes, resets, test |
| `doc/interface.rst` | Every port, format and register, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, macros, pins and power grid, with their derivation |
| `doc/integration.rst` | Placing and connecting the block in the DPU: pins, clocks, resets, port budgets, keep-out, power, views and known misses |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/model_checking.rst` | Murphi models of read tracking and what they found |
| `tb/plan.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Flow runs, with a record of each run that decided something |
