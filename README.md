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

Main is not signed off. Its RTL differs from the release's by two fixes: an armed `ECC_INJECT` is taken by
the first clean beat after a poisoned one (`response_tracker`, design review E13), and the MBIST status crosses
to the TAP as one word in a four-phase handshake, so that every capture of `MBIST_STATUS` shows a status that
the core held (E17). Its capture mode times `scan_en` to every SE pin (E14), its ECO buffers registers on a
trunk of the register tree before the ECO route (E16), and its power grid straps rail ends beside the macros
that lie far from a via. No layout of main's RTL and flow has reached sign-off.

The latest sign-off of a layout of main's flow is the seventh closure run's (`runs/closure_7.rst`, RTL ca5b862,
before the handshake, the trunk buffers and the straps): `SIGNOFF FAIL mimas_wdf (not signed off): 26 passed;
failed: rtl, ir, slack, record`. Its hold miss at FF (-12.5 ps at 43 to 45 endpoints) came from clock buffers
that its touch-up put on three trunk nets after reading hold; its VDD drop (2.48% against 2.4%) sits at a rail
end beside `u_bank3.u_check.u_ram` whose first via was 9.9 um in; its `rtl` mismatches are registers that
synthesis merged into twins, and the same synthesized netlist passes every item of `rtl` on the eighth run's
routed databases (`runs/closure_9.rst`). These rows stay in `signoff/pending` with the seventh run's figures
until a signed-off layout shows them gone.

The ninth closure run (`runs/closure_9.rst`) lays out main's RTL and flow from an empty build folder on a
machine of 47 GB without swap. Its detailed route ended with no violation after eight iterations, at a peak
of 43.0 GB by the router's count and 42.0 GB resident, with no swap on the machine. A whole `make signoff`
takes about thirteen hours on this machine, longer than one working session, so it is carried across sessions
in a kept build folder; its ECO, touch-up and sign-off have not run yet.

Each detailed route (the detailed, ECO and touch-up routes) runs the router's own schedule of iterations one at a
time, with workers of four global-routing cells instead of seven in the iterations that open a worker on most of
the die (`flow/scripts/route_steps.tcl`, design review E11), so that it fits the memory of a machine of 47 GB
without swap. The eighth and ninth closure runs' detailed routes each peaked at 43.0 GB by the router's count
and 42.0 GB resident on such a machine (`runs/closure_8.rst`, `runs/closure_9.rst`). The ECO and touch-up
routes have not yet run with the single-step routing.

| | |
|---|---|
| Closed | Specification, interface, integration guide and review table; models; full RTL at `NUM_QP` = 32; self-checking testbench of twelve runs at 100% line and branch coverage with no exclusion, with context RAM, tag map and stuck-bit MBIST faults; mutants at 27 of 30 (17 of 20 in control logic); constraints for the five modes; the flow from synthesis to GDS (floorplan, power grid with checkerboard bumps, scan, placement, clock gates and trees, balance, repair, routing, the ECO on the routed wires, VT swaps, the touch-up ECO in two passes, fill); the project's own checks, each seen to fail on its bad input; the hand-off views and their check; scan and MBIST on the final netlist; release 1.0 signed off; the MBIST status handshake (E17) with its bench test, which fails on the earlier RTL (0x800 at the end of a test, 0x002 after a core reset) and passes on main's; on the seventh closure run's final database: `scan_en` timed to all 33,078 SE pins in capture mode by sign-off (setup +2,154.3 ps at SS, hold +18.3 ps at FF, E14), the fifth run's hold miss at `u_intake.command_data[123]_reg/D` gone (+45.8 ps, E10), and sign-off's `clocks` (43 of 43 items: port registers within 44.44 ps of the mean at SS, `make port-skew` reads +31.4 ps at worst; clock-pin slew at TT; E12) |
| Open | A layout of main's RTL and flow signed off by one `make signoff` from a clean checkout (the ninth closure run, from an empty build folder without swap, routed with no violation on the new grid; its ECO sessions and route, VT steps, touch-up, fill, GDS and sign-off still to run); hold at FF (seventh run -12.5 ps at 43 to 45 endpoints, E16; the ECO's trunk buffers not yet laid out), in `signoff/pending`; the `rtl` row (seventh run's mismatches, not reproduced on the eighth run's databases), in `signoff/pending`; the `ir` check's VDD drop (seventh run 2.48% against at most 2.4%; the rail-end straps not yet laid out), in `signoff/pending`, and static IR at the workloads' factor; the rail-end straps not yet through a layout rule deck; `runs/signoff.csv` to renew with `--record` on the layout that signs off; the MBIST status handshake not yet on a final netlist (`gatesim`, `make final-test`), and the scan order in `doc/scan/` still from the seventh run's chains; after a request, the first possible status capture (11 `tck` edges later) shows the cleared status with under one `tck` cycle to spare at 1.125 GHz and 100 MHz (derived from the simulated latency, not simulated), and with less at a slower `clk`; the bench's capture before the start check (D5) now sees that window only where a handshake load falls inside it; six surviving mutants, each shown to change no specified port behaviour; the ECO and touch-up routes with the single-step routing of E11, not yet run; the router's stops on pins without an access point (DRT-1231, three in the seventh run's touch-up, on scan-enable nets no edit touched; cause not found), each costing a restart; gate copies whose enable must fan out over a wide area (K2); the touch-up's choice of delay cell ignores the pin's own hold requirement at the new slew (E9) |

## Targets

Release 1.0 figures come from the fourth closure run's sign-off (`runs/closure_4.rst`, RTL a03adc0, scripts of
704abc2) unless the row names another run. Main figures come from the seventh closure run (RTL ca5b862) and its
`make signoff` at commit 134e96a on the first touch-up pass's result, unless the row names another reading. That
layout predates main's MBIST status handshake, the ECO's trunk buffers and the rail-end straps.

| Target | Required | Release 1.0 | Main |
|---|---|---|---|
| Setup slack, every mode and corner | at least 0 | +9.6 ps at SS, the worst over the five modes (**met**) | +2.4 ps at SS in the functional, TAP and MBIST modes, +2,154.3 ps in capture, +4,702.4 ps in shift (sign-off `slack`) (**met**) |
| Hold slack, every mode and corner | at least 0 | +4.0 ps at FF, +14.6 ps at TT, +15.3 ps at SS (**met**) | -12.5 ps at FF at 43 endpoints in the functional, TAP and MBIST modes and 45 in shift and capture (sign-off `slack`, **not met**, E16); +1.4 ps at TT, +17.3 ps at SS |
| Port registers against the mean `clk` arrival | within 5% of the period (44.44 ps) | sign-off `clocks` passes | first touch-up result: latest +31.4 ps, earliest -25.6 ps, none past 35 ps (`make port-skew`, func at SS); sign-off `clocks` passes (**met**) |
| Clock-pin slew at TT | at most 60 ps | every clock pin within 60 ps (**met**) | first touch-up result: no clock pin over 55 ps at TT (touch-up find in check mode); the five trunk registers got clock buffers of their own; sign-off `clocks` passes (**met**) |
| `scan_en` to every SE pin in capture mode | setup at SS and hold at FF at least 0 | not timed (held by case analysis then) | all 33,078 SE pins timed by sign-off in capture mode: setup +2,154.3 ps at SS, hold +18.3 ps at FF (`make scan-en-timing` on `final.odb` reads the same) (**met**) |
| SLVT share of cells | at most 28% | 0 of 120,850 cells (RVT 85.12%, LVT 14.88%), `make check-final` | 0 of 121,210 cells (RVT 85.06%, LVT 14.94%), `make check-final` on the first touch-up result's final database (**met**) |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | VDD 2.06%, VSS 2.28% (sign-off `ir` at the workload, 1.65% and 1.82%, times 1.25; third closure run, `runs/closure_3.rst`) (**met**) | sign-off `ir` fails VDD at 2.48% against its limit of 2.4% (VSS passes) on the first touch-up pass's result; not read at the workloads' factor (**not met**) |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops, one DLLx1 lockup latch; all 16 shift on the final netlist (`make scan-shift`, `make final-test`) (**met**) | 16 chains of 1,801 to 1,802 flops, one lockup latch; all 16 shift on the final netlist (`make check-final`, `make scan-shift`, `make final-test`) (**met**) |
| No control output unknown after reset | none | none in all three reset orders (`make reset-x` on the final netlist) (**met**) | none in all three reset orders (`make reset-x` on the final netlist) (**met**) |
| Code coverage | 90% of lines and branches | sign-off `coverage` passes (RTL a03adc0) | 100% of 1,539 lines and 827 branches, no exclusion (sign-off `coverage`, 44cb313) (**met**) |
| Mutants | 85% over all modules, 70% in control logic | sign-off `mutants` passes (RTL a03adc0) | 27 of 30 (90%) and 17 of 20 (85%) at 44cb313; the six survivors change no port behaviour that the interface specifies (`tb/plan.rst`, Mutants) (**met**) |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups pass through the TAP on the final netlist, and a stuck macro bit reads fail in its group alone (`make final-test`) (**met**) | both groups pass through the TAP on the final netlist, and a stuck macro bit reads fail in its group alone (`make final-test`, 6 of 6 checks) (**met**) |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | sign-off `bench` passes | fill 1.000, drain 0.9995 (`test=workload`) (**met**) |
| Response beat to staging write | at most 10 cycles | the same RTL path | 6, at most 9 with bank conflicts (`doc/specification.rst`) (**met**) |
| No input port on a clock-gate enable | none | none | none in the synthesized netlist (`make check-gate-enables`, in CI) (**met**) |
| Size | about 50,000 cells, corrected to 100,000 | sign-off `size` passes | 99,655 cells after synthesis at `NUM_QP` = 32, the least accepted; the requirements' estimate of about 50,000 did not allow for this design at that count (`doc/specification.rst`, Outline) |
| Outline | 1.2:1, 54% utilization, die 65,300 to 65,400 um2 | 280.152 x 233.280 um (65,354 um2, 1.201:1), 53.4% at the floorplan, 58.96% routed (**met**) | the same outline |
| Northeast keep-out | no cells, no routing below M5 | free (`make check-final`) (**met**) | free of cells and of signal, clock and power wires below M5 (`make check-final`) (**met**) |
| Global routing overflow | none before detailed routing | none | none (27.10% of the tracks) (**met**) |
| Detailed routing | no violations | 0; `routing`, `drc` and `lvs` pass (**met**) | 0 violations after the touch-up's route (4 iterations); sign-off `routing` (6 of 6), `drc` (3 of 3) and `lvs` (7 of 7) pass (**met**) |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7; mesh on M8 and M9 with checkerboard bumps at 50 um (`flow/settings.tcl`) (**met**) | the same |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (`--release`, 30 checks) (**met**) | `SIGNOFF FAIL` on the first touch-up pass's result, 26 checks passing; `rtl`, `ir`, `slack` and `record` fail (`runs/closure_7.rst`) (**not met**) |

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
| `make clock_balance`, `make post_cts_setup`, `make post_cts`, `make global_route`, `make detail_route`, `make eco`, `make finish`, `make gds` | The later stages, each from the database of the one before: clock gate split, clock trees with a buffer for each macro, gate and port balance, setup repair at SS, hold repair at FF, global routing with slew and setup repair, detailed routing; the ECO on extracted wires one corner a session (slow nets split and hold at FF, far clock sinks moved and hold at TT, slew, setup and hold at SS, hold in the tap, shift and capture modes), then the port session (`eco_ports.tcl`: clock gates of port registers later than 30 ps at SS one tree level up) and a full route again from the guides; RVT-to-LVT swaps for setup on the final wires (`vt_ss`, `vt_ff`, `vt_tt`, lists of masters only); the touch-up ECO (`touchup`: port registers still later than 38 ps at SS moved up the tree, delay cells ahead of pins under 5 ps of hold in any sign-off mode at FF, registers moved to their clock net, routed with every other wire kept; then `touchup2`, the same find sessions at FF and TT on that result and delay cells alone; `make touchup-check` times the last result); fill and the GDS |
| `make signoff` | Every stage to GDS, then `signoff run signoff/mimas_wdf.toml` and `make own-checks` |
| `make own-checks` | `check-final`, `scan-shift`, `reset-x` and `power-mbist` on the final database and netlist, each beside its bad input |
| `make final-test` | On the final netlist: the scan order and test setup, lockup latches, shift through all 16 chains, and MBIST of both groups through the TAP, clean and with a stuck macro bit that must read fail; `make final-test-bad` shows it refuse a chain without its lockup latch and a pass expected from the fault |
| `make views`, `make check-views` | The hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty at SS and FF, netlists with and without supply pins, SPEF per corner and SDC per mode; the check places the abstract, reads every view and holds the models within 1 ps of flat timing; `make check-views-bad` shows it fail on a broken LEF and model |
| `make test-setup` | The scan order and a STIL test setup (`doc/scan/`), written from the flow's chain report by `scripts/test_setup.py`; `make test-setup-bad` shows it stop on a chain with a gap |
| `make check-place`, `make report-timing`, `make image` | Floorplan and scan checks, placed timing by unit, the layout picture |
| `make check-gate-enables` | No input port may reach a clock-gate enable in the synthesized netlist; `make check-gate-enables-bad` shows it fail on `tests/cases/gate_enable_from_port.v` |
| `make route-steps-check` | The single-step routing of `flow/scripts/route_steps.tcl` at the router's own worker sizes against one `detailed_route` call, on the kit's `gcd` design routed globally in `build/route_steps_check/`: the two DEFs must be equal; `make route-steps-check-bad` shows it fail on a table with one changed offset (about four minutes, outside CI) |
| `make clock-report` | `clk` arrival at SS by kind of sink (gated, ungated, port registers, macros) after the clock balance |
| `make port-skew` | `clk` port registers against the mean register arrival on a routed database, one corner (SS by default) with extracted wires and a sign-off mode's constraints, as sign-off's `clocks` check reads them; lists those farther than `PORT_SHOW` ps with their clock nets and prints the latest one's clock path (`PORT_DB`, `PORT_MASTERS`) |
| `make scan-en-timing` | Setup and hold from `scan_en` at every SE pin in capture mode at one corner (`SE_CORNER`, FF by default) on any stage's database (`SE_DB`): extracted where it is routed, placement estimates before |
| `make pin-hold` | The hold path into one pin as the touch-up's find session reads it (`PIN`, `PIN_MODE`, `PIN_DB`) |
| `make model` | The Murphi models and the reference model's self-test (outside CI; needs `rumur`) |

A stage is redone when the content of its scripts, settings, constraints or RTL file list changes, not their
dates (`build/flow/stamps/`), so a clean checkout keeps the databases of a build folder it is linked to.

`.ci/run` installs what is missing and calls `make test`. From a clean clone of commit c549138 with an empty HOME it passed in 28.7 minutes (16:29 to 16:58 UTC), niced, beside the ninth closure run's detailed route while the host's CPU steal read 25 to 37%; on e79eeb3, beside that run's global route, it took 17.7 minutes.

Tools: `signoff` (the sign-off command, which decides what is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.
The detailed routes (`detail_route`, `eco`, `touchup`, `touchup2`) route one iteration at a time
(`flow/scripts/route_steps.tcl`); the eighth closure run's detailed route peaked at 43.0 GB by the router's count
and 42.0 GB resident, with no swap in use. Each routing rule stops at once where memory and swap together hold
less than 44 GB (`ROUTE_MEMORY_GB`). CI does not route. `make route-steps-check` routes the kit's `gcd` design
with one `detailed_route` call and with `route_in_steps` at the router's own worker sizes and compares the two
DEFs (equal); `make route-steps-check-bad` shows it fail on a table with one changed offset
(`tests/cases/route_strategy_bad.tcl`). Neither is in CI.

<img src="doc/images/routed.png" width="400" alt="Routed layout">

Release 1.0's final database, as `make routed-image` makes it from `build/flow/final.def` (scripts of commit
704abc2): signal wires on M2 (blue), M3 (teal), M4 (olive), M5 (orange), M6 (magenta) and M7 (grey), macro
blockages in blue, and the monitor keep-out in red.

<img src="doc/images/routed_closure7.png" width="400" alt="Routed layout of the seventh closure run">

The seventh closure run's final database after the touch-up's first pass (the layout that `make signoff` read at
commit 134e96a), drawn by the same script: `klayout -zz -r flow/scripts/image.py -rd source=build/flow/final.def
-rd routed=1 -rd picture=doc/images/routed_closure7.png`.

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
