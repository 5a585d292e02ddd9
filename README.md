# Mimas-WDF

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher. It splits each host write command's buffer into
RDMA Reads of up to 4 KiB, paces them by each queue pair's read depth and share of a 128-slot staging pool,
places the interleaved read responses into a 32 KiB SEC-DED protected staging store, reports each command
complete once its data has landed, and drains the data east with byte parity. It is one flat ASAP7 block at
1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and an IEEE 1149.1 TAP.

Release 1.0 (tag `v1.0`, commit 6e2333a, RTL a03adc0) is `SIGNOFF PASS` from `signoff run --release` on a
clean clone of that commit, 30 checks passing with `signoff/pending` empty (see Release 1.0). Main is not
signed off. Its RTL differs from the release's by one fix (commit ca5b862: an armed `ECC_INJECT` is now taken by
the first clean beat of a command after a poisoned one, design review E13), capture mode now times `scan_en`
(E14), the port balance of the clock tree changed (E12), and that RTL and those constraints have not yet been
laid out and signed off. The seventh closure run (`runs/closure_7.rst`) builds them with `make -j3 signoff` from
an empty `build/`, and had ended its detailed route with 0 violations (19:56 to 23:15 UTC) and started the ECO when the figures here were written. A whole `make signoff` takes
eleven to twelve hours on this machine (about nine of flow, the detailed route alone over two with swap, and two
to three of sign-off), and the build folder was lost with each of the last two machine replacements, so no
layout of main's RTL has reached sign-off. The last layouts that did are the fourth closure run's (signed off,
the release) and the fifth's (`SIGNOFF FAIL` on hold by 0.64 ps and port skew by 0.03 ps, `runs/closure_5.rst`),
both of RTL a03adc0.

On main's RTL and testbench (commit 44cb313), `signoff run --only lock,design,bench,coverage,mutants` passes:
twelve bench runs, 100% of 1,539 lines and 827 branches with no coverage exclusion, and mutants 27 of 30 and 17
of 20 in control logic.

<img src="doc/images/routed.png" width="400" alt="Routed layout">

The fourth closure run's final database (RTL a03adc0; the ECO's repairs routed with no violation, VT swaps,
the touch-up ECO, filled), as `make routed-image` makes it from `build/flow/final.def` built with the scripts
of commit 704abc2: signal wires on M2 (blue), M3 (teal), M4 (olive), M5 (orange), M6 (magenta) and M7 (grey),
macro blockages in blue, and the monitor keep-out in red.

## Targets

Five layouts give the figures. The first pass of the frozen RTL was routed, filled and signed off at commit
b97bda5 (`runs/frozen_pass.rst`); the first closure run at 3c96c66 (`runs/closure.rst`); the second closure
run with the scripts of c9a0762 (`runs/closure_2.rst`); the third closure run rebuilt the RTL of a03adc0 with
the scripts of 1c3b29b from an empty `build/` (`runs/closure_3.rst`). The fourth closure run keeps the third's
routed database and runs every later stage again with the scripts of 704abc2 (`make build/flow/final.gds
OPENROAD_THREADS=8`: VT steps, touch-up ECO, fill, GDS), and was signed off with `signoff run
signoff/mimas_wdf.toml -j 12 --out build/signoff/full --record` (`runs/closure_4.rst`). Rows that name no run
give the second closure run's figures; the port register, insertion delay and size rows still give the first
closure layout's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup slack at SS with OCV, every mode | at least 0 | First pass: -195.6 ps at SS (2,148 endpoints). Second closure run, sign-off (c9a0762): -43.3 ps at SS. Third closure run, sign-off (1c3b29b): +10.1 ps. Fourth closure run, sign-off (704abc2): met in every mode at every corner, +9.6 ps at SS (**met**) | `runs/closure_4.rst` |
| Hold slack at every corner | at least 0 | Fifth closure run, a whole `make signoff` from an empty `build/` (d8fc51f): -0.64 ps at FF in shift and capture at one endpoint (**not met** there; design review E10). First pass: -50.5 ps at FF, -98.1 ps at SS. Second closure run: -7.0 ps at FF. Third closure run (1c3b29b): -6.9 ps at FF, -2.7 ps after the VT hold step of 5ed58bf. Fourth closure run, sign-off (704abc2): met in every mode at every corner, +4.0 ps at FF, +14.6 ps at TT, +15.3 ps at SS (**met**); 8,194 hold buffers before routing, 815 more in the ECO and 67 delay cells in the touch-up ECO | `runs/closure_4.rst` |
| Port registers on balanced leaves | within 5% of the period (44.4 ps) of the mean | First pass: 97.0 ps at SS (**not met** then). Closure layout, sign-off: `clk` port registers within 28.1 ps at SS, 21.6 ps at TT and 19.9 ps at FF of the mean; all 1,001 within | `runs/closure.rst` (Sign-off) |
| `clk` insertion delay | (plan: about 300 to 400 ps at SS) | Closure layout, sign-off: mean arrival at the registers 387.1 ps at SS, 299.4 ps at TT, 249.8 ps at FF (first pass 635.6 ps at SS, extracted) | `runs/closure.rst` (Sign-off) |
| Clock-pin slew at TT | at most 60 ps | First pass: 173.0 ps. First closure layout: 55.7 ps, none over. Second closure run: 2 pins at 74.4 ps. Third closure run: 1 pin at 67.3 ps (`u_bank2.entry1[66]_reg/CLK`), moved beside its clock net's other load in the touch-up ECO. Fourth closure run, sign-off (704abc2): every clock pin within 60 ps at TT in every mode (**met**) | `runs/closure_4.rst` |
| SLVT share of cells | at most 28% | 0% (third closure run: RVT 85.11%, LVT 14.89% of 120,783 cells, fill and decap left out) | `make check-final` on `final.odb` at 1c3b29b |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | The workload is the worse (MBIST 0.799 of it, `make power-mbist` on the third closure run's netlist). First pass: 3.27% on VDD, 4.47% on VSS at the workload. Third closure run, sign-off (1c3b29b): VDD 1.65%, VSS 1.82% at the workload against 2.4% there, so 2.06% and 2.28% at 1.25 times it (**met**) | `signoff` `ir`, `runs/closure_3.rst` |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops and one DLLx1 lockup latch; every chain shifts in a simulation of the third closure run's `final.v` | `make final-test` and `make scan-shift` at 1c3b29b |
| No control output unknown after reset | none | none in any of the three reset orders on the RTL of f6687eb; every control output is defined once its reset is released (**met**) | `make reset-x` at 3c96c66 (`build/own_checks_closure.out`) |
| Code coverage | 90% of lines and branches | 100% of both with no exclusion (1,539 lines, 827 branches at 44cb313; before it 1,530 and 819 with two exclusions whose reason was false, design review E15) | `signoff` `coverage` |
| Mutants | 85% over all modules, 70% in control logic | 27 of 30 (90%) and 17 of 20 (85%) at 44cb313 and again at 76d0d8e; the six that survive change no port behaviour that the interface specifies, each simulated in step with the RTL through all twelve runs (`tb/plan.rst`, Mutants) | `signoff` `mutants` |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups of seven run and pass through the TAP on the RTL and on the third closure run's final netlist, and a stuck macro bit reads fail in its group alone | `test=mbist`, `make final-test` at 1c3b29b |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | fill 1.000, drain 0.9995 | `test=workload` |
| Response beat to staging write | at most 10 cycles | 6, at most 9 with bank conflicts | `doc/specification.rst` |
| No input port on a clock-gate enable | none | none in the synthesized netlist of f6687eb (12 ports reached one in the frozen RTL) | `make check-gate-enables` |
| Size | about 50,000 cells, corrected to 100,000 | 99,641 cells at `NUM_QP` = 32, the least accepted, 29,824 um2 (f6687eb); the requirements' estimate of about 50,000 did not allow for this design at the least queue-pair count, so the planned size is 100,000 (`doc/specification.rst`, Outline) | `make synth` |
| Outline | 1.2:1, 54% utilization, die 65,300 to 65,400 um2 | 280.152 x 233.280 um (65,354 um2, 1.201:1), 53.36% at the floorplan | `make floorplan` |
| Northeast keep-out | no cells, no routing below M5 | First pass: no cells, no signal or special wire below M5 in the routed database | `make check-final` on `final.odb` |
| Global routing overflow | none before detailed routing | First pass: none after 9 extra iterations. First closure run: none. Second closure run: none after 6 extra iterations (27.1% of the tracks) | `runs/closure_2.rst` |
| Detailed routing | no violations | First pass: 12,290 after iteration 1 (**not met** then). Third closure run: 0 violations after 8 iterations; its ECO database, every net routed again, 0 after 8 iterations. Fourth closure run: the touch-up's 137 changed nets and three nets without pin access routed with every other wire kept, 0 after 5 iterations (34 minutes); with the router's 224,853 patch shapes kept in the final database, `routing`, `drc` and `lvs` pass (**met**) | `runs/closure_4.rst` |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7 in every stage; mesh on M8 and M9 with checkerboard bumps at 50 um | `flow/settings.tcl` |
| Sign-off | SIGNOFF PASS | First pass and the first three closure runs: `SIGNOFF FAIL`. Fourth closure run (704abc2, `--record`): every check of the design passes (27 checks pass; `slack` and `clocks` failed only on their pending rows, which nothing failed under and which were then removed); `SIGNOFF PASS` in the release run without those rows (6e2333a, `--release`, 30 checks pass) (**met** for release 1.0). Fifth closure run, whole `make signoff` from an empty `build/` (d8fc51f): `slack` fails on one hold endpoint (-0.64 ps), so `SIGNOFF FAIL` (**not met** from a clean build). Main's RTL (ca5b862) and constraints: not yet laid out to sign-off; the seventh closure run had reached the ECO sessions at the time of writing (**not met**) | `runs/closure_4.rst`, `runs/signoff.csv` |

## Status

The first pass of the frozen RTL failed sign-off on setup, hold, clock spread and slew, slew at 592 pins,
unfinished detailed routing and static IR drop. The closure work removed those causes: input ports no longer
reach clock-gate enables, `rsp_ready` leaves a register at its pin, the clock tree was designed again (409 ps
of insertion against 737 ps), the power grid and bump map were rebuilt, and the detailed route ends with no
violation. The third closure run's ECO splits the slow scan-enable nets of the clock-gate copies, moves
registers that sit far from their clock net, repairs setup at SS and hold in every sign-off mode, and a stage
on the final wires swaps RVT cells for their LVT twins where setup needs it. The fourth closure run keeps the
router's patch shapes in the final database (no session that extracts writes one), which clears `drc` and
`routing`, and a touch-up ECO on the routed wires closes hold at FF and the last clock pin's slew.

| | |
|---|---|
| Closed | Specification, interface and review table; models; full RTL at `NUM_QP` = 32; self-checking testbench of twelve runs at 100% line and branch coverage with no exclusion, with context RAM, tag map and stuck-bit MBIST faults in the sign-off list, with the testbench's own fakeram models that take faults; mutants at 27 of 30; constraints for the five modes; synthesis, floorplan, power grid with checkerboard bumps, scan swap, placement, scan stitching; clock gate split by count and spread, clock trees ahead of the gates, gate sizing, macro clock buffers ahead of their input registers, gate and port balance; setup repair at SS and hold repair at FF, each in a session of one corner; global routing without overflow; detailed routing with no router violation; the ECO's corner and mode sessions on the routed database and their full route with no violation; RVT-to-LVT swaps for setup on the final wires; the router's patch shapes kept to the final database; the touch-up ECO on the routed wires; setup and hold in every mode at every corner; slew and capacitance (`electrical`); static IR drop; DRC, LVS and the router's rule check; the netlist against the RTL; the ring reset window (design review D2); fill and GDS; the hand-off views and their check (`make views check-views`, 29 checks pass, models within 0.001 ps of flat timing, on the fourth closure run's final database); scan and MBIST on the final netlist (`make final-test`, 6 of 6 on the fourth closure run's final netlist); the scan order and STIL test setup (`doc/scan/`); clock-domain crossing entries; the project's own checks (layout rules, scan shift, four-state reset, MBIST power, clock-gate enables), each seen to fail on its bad input |
| Open | A layout of main's RTL and constraints signed off (`make signoff` from an empty `build/` passing): the seventh closure run builds it (`runs/closure_7.rst`), and a whole run takes longer than this machine has kept a build folder; the fifth closure run's misses, hold by 0.64 ps at FF in shift and capture at one port endpoint (design review E10, `touchup.tcl` changed since) and port skew at SS by 0.03 ps (E12, the port balance changed since: in the seventh run's balance the latest port register reads 15.6 ps after the mean on the estimate, against 26.7 ps before the change, but on its routed database `make port-skew` reads the latest 48.8 ps after the mean and six registers past 44.44 ps, worse than the sixth run's 32.5 ps, so the change is not shown to work), stay in `signoff/pending` until a run shows them gone; `scan_en` timed in capture mode on a final database (E14; on the seventh run's tree, placement estimates, `make scan-en-timing` reads setup +2,648.5 ps at SS and hold +16.9 ps at FF at all 33,078 SE pins, and on its routed database, extracted, +3,397.9 ps and +16.4 ps at FF); six surviving mutants (27 of 30 and 17 of 20 caught), each shown to change no specified port behaviour and so without a test; the detailed router's memory (about 51 GB, design review E11), met only with swap; gate copies whose enable must fan out over a wide area (review finding K2); the touch-up's choice of delay cell ignores the pin's own hold requirement at the new slew (review finding E9) |

Figures of the first pass come from one rebuild of every stage from an empty `build/` with the scripts of
commit b60069c (`runs/frozen_pass.rst`), whose fill stage was then run again with the LVT fillers of commit
579aaa0; its sign-off figures come from `signoff run signoff/mimas_wdf.toml -j 12 --out build/signoff/full
--record` on that database (`runs/signoff.csv`). Figures of the closure run come from `make global_route` with the
RTL of f6687eb and the scripts of 7322eda: synthesis to the gate split from an empty flow folder on eight threads,
the clock tree to hold repair on six, and global routing on eight; then `make detail_route` (1a3bb40, ten
threads) and the ECO sessions of 3b29a68 and 04c7b3f (`runs/closure.rst`). Paths through a
macro rest on the kit's fakeram views, which have a typical corner only and are derated by 10%, so those figures
are estimates.

## Release 1.0

Release 1.0 is commit 6e2333a, tagged `v1.0`. `signoff run signoff/mimas_wdf.toml -j 12 --release --out
build/signoff/release` ran from 12:51 to 14:23 UTC on a clean clone of that commit (the scripts of 704abc2,
with `signoff/pending` empty), with `build/` linked to the build folder that holds the fourth closure run's
final database, and printed `SIGNOFF PASS mimas_wdf: 30 passed; not applicable: frozen, antenna, levels,
faults`. No row is open: `signoff/pending` is empty. The same database passes the project's own checks,
`make final-test` (6 of 6) and `make views check-views` (29 checks) (`runs/closure_4.rst`). From a clean clone
of commit f068636 with an empty HOME, `.ci/run` passed in 595 s.

What the release rests on and what was not done: the final database was built stage by stage from committed
scripts (the third closure run from an empty `build/` up to the ECO route, the fourth closure run from there
on), and one pin list of the touch-up route (`touchup_access.txt`) was started by hand from a stopped
attempt's log, as the Makefile rule writes it. A whole `make signoff` from an empty `build/` on a clean clone
of d8fc51f (the fifth closure run, `runs/closure_5.rst`) did not reproduce the pass: its flow took six hours
(three attempts of the touch-up route, two stopped by the router on new pins without an access point), the
detailed router's result at ten threads does not repeat exactly, and on its database the touch-up left one
port path at -0.64 ps of hold at FF in shift and capture (design review E10).

## RTL changes after the freeze

The RTL was frozen at commit 381e7ec. Two changes followed at commit f6687eb, each with a sign-off report as
its reason: input ports no longer reach clock-gate enables (`desc_ready` to a gate enable read -195.6 ps at SS),
and `rsp_ready` leaves `west_ready`, a register of its own at the West pin (-86.5 ps at SS). The ring node's
queue and request registers were changed the same way for the ring inputs. Bench, coverage and mutants pass on
the changed RTL, and `make check-gate-enables` shows the rule held. The outline that 54% utilization gave at
the freeze (`doc/specification.rst`, Outline) is kept.

A third change at commit a03adc0 closes design review D2: the ring node's acknowledge is kept through a core
reset while the request stays raised, and `lost` is raised only while it is low, so a short core reset no
longer changes the answer while the ring node samples it. `make signoff-function` passes on it (lock,
design, bench, coverage, mutants), and `test=resets` finds no reset time at which a short reset loses an
access that a long one executes. The layout figures above come from the RTL of f6687eb; a second closure run
with this RTL is recorded in `runs/closure_2.rst` (global routing: -10.5 ps at SS, no overflow, and the
netlist of every stage up to it matching the RTL under `signoff run --only rtl`).

A fourth change at commit ca5b862 closes design review E13: `response_tracker` gated an armed `ECC_INJECT` with
the command's poisoned flag, so after one beat with a data parity error no clean beat of the same command took
the injection, and the arm stayed for a later command. A register of the beat's own parity error now gates it.
The `errors` run's test of an injection within a command whose first beat is poisoned fails on the RTL before
the change (16 errors) and passes after it; bench, coverage and mutants pass at 44cb313. This RTL has not yet
been laid out to sign-off (seventh closure run).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Everything CI runs (the test command): sign-off of the lock, design, bench, coverage and mutants; the flow through placement with its floorplan checks; `signoff run --early` on that database; the clock-gate enable check and the bad inputs of the project's checks |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow/` |
| `make clock_balance`, `make post_cts_setup`, `make post_cts`, `make global_route`, `make detail_route`, `make eco`, `make finish`, `make gds` | The later stages, each from the database of the one before: clock gate split, clock trees with a buffer for each macro, balance, setup repair at SS, hold repair at FF, global routing with slew and setup repair, detailed routing, the ECO on extracted wires one corner a session (slow nets split and hold at FF, far clock sinks moved and hold at TT, slew, setup and hold at SS, then hold in the tap, shift and capture modes with a wider margin on port paths) and a full route again from the guides, RVT-to-LVT swaps for setup on the final wires (`vt_ss`, `vt_ff`, `vt_tt`, lists of masters only), the touch-up ECO (`touchup`: delay cells ahead of pins under 5 ps of hold in any sign-off mode at FF and registers moved to their clock net, routed with every other wire kept; `make touchup-check` times the result), fill and the GDS (`REPAIR_HOLD=0` skips hold repair before routing) |
| `make views`, `make check-views` | The hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty at SS and FF, netlists with and without supply pins, SPEF per corner and SDC per mode; the check places the abstract, reads every view and holds the models within 1 ps of flat timing; `make check-views-bad` shows it fail on a broken LEF and model |
| `make final-test` | On the final netlist: the scan order and test setup, lockup latches, shift through all 16 chains, and MBIST of both groups through the TAP, clean and with a stuck macro bit that must read fail; `make final-test-bad` shows it refuse a chain without its lockup latch and a pass expected from the fault |
| `make test-setup` | The scan order and a STIL test setup (`doc/scan/`), written from the flow's chain report by `scripts/test_setup.py`; `make test-setup-bad` shows it stop on a chain with a gap |
| `make signoff` | Every stage to GDS, then `signoff run signoff/mimas_wdf.toml` and `make own-checks` |
| `make own-checks` | `check-final`, `scan-shift`, `reset-x` and `power-mbist` on the final database and netlist, each beside its bad input |
| `make check-place`, `make report-timing`, `make image` | Floorplan and scan checks, placed timing by unit, the layout picture |
| `make check-gate-enables` | No input port may reach a clock-gate enable in the synthesized netlist; `make check-gate-enables-bad` shows it fail on `tests/cases/gate_enable_from_port.v` |
| `make clock-report` | `clk` arrival at SS by kind of sink (gated, ungated, port registers, macros) after the clock balance |
| `make port-skew` | `clk` port registers against the mean register arrival on a routed database, one corner (SS by default) with extracted wires and a sign-off mode's constraints, as sign-off's `clocks` check reads them; lists those farther than `PORT_SHOW` ps with their clock nets and prints the latest one's clock path (`PORT_DB`, `PORT_MASTERS`) |
| `make scan-en-timing` | Setup and hold from `scan_en` at every SE pin in capture mode at one corner (`SE_CORNER`, FF by default) on any stage's database (`SE_DB`): extracted where it is routed, placement estimates before |
| `make model` | The Murphi models and the reference model's self-test (outside CI; needs `rumur`) |

`.ci/run` installs what is missing and calls `make test`. From a clean clone of commit 4e65f43 with an empty HOME it passed in 27.7 minutes (1,664 s), niced, beside the last iterations of the seventh closure run's ten-thread detailed route and its first ECO session; from 7ce2312 in 36.8 minutes (2,208 s) beside the same route, which held the machine's memory and swapped. The bench now has twelve runs. Earlier: 22.6 minutes (1,353 s) from f340d20 beside the sixth closure run's ECO session, 10.5 to 12.6 minutes from 704abc2 and 6e9154f beside sign-off runs on a faster machine, and 22 minutes (1,327 s) at f04bc96 with the machine to itself. The mutants take about 11 minutes beside synthesis and placement (about 15), and the early check about 6 after placement.

Tools: `signoff` (the sign-off command, which decides what is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.
The detailed routes (`detail_route`, `eco`, `touchup`) hold about 51 GB at their peak whatever the thread
count, so a machine of 47 GB needs swap: each routing rule stops at once where memory and swap together hold
less than 56 GB (`ROUTE_MEMORY_GB`). The sixth and seventh closure runs added a 32 GB swap file by hand
(`fallocate -l 32G /var/cache/swapfile; chmod 600 ...; mkswap ...; swapon ...`); CI does not route.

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
