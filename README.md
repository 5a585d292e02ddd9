# Mimas-WDF

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher. It splits each host write command's buffer into
RDMA Reads of up to 4 KiB, paces them by each queue pair's read depth and share of a 128-slot staging pool,
places the interleaved read responses into a 32 KiB SEC-DED protected staging store, reports each command
complete once its data has landed, and drains the data east with byte parity. It is one flat ASAP7 block at
1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and an IEEE 1149.1 TAP.

<img src="doc/images/global_route.png" width="400" alt="Globally routed layout">

The design after the clock trees, globally routed with three congestion iterations (as `make congestion-image` makes it,
on the database of commit 7cb297e): macros in white (context RAM, tag map and banks 0 and 1 along the south edge,
banks 2 and 3 along the north edge), standard-cell rows in green, the monitor keep-out in red, and the 32 tiles
that still overflowed then in magenta, drawn larger than they are. The full global route clears them. It is not
detailed-routed.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup slack at SS with OCV, every mode | at least 0 | frozen RTL, flow SDC: -157.6 ps (TNS -21.0 ns) after setup repair at SS with the placement estimate; -211.5 ps (TNS -71.4 ns) at global route after `repair_design` (**not met**); the worst endpoints are clock gate enables from `desc_ready` and `cmd_valid` | `runs/frozen_pass.rst` |
| Hold slack at FF | at least 0 | -0.1 ps after two rounds of repair at FF with the placement estimate (20,689 buffers, mostly on scan inputs); not yet timed on routed wires | `runs/frozen_pass.rst` |
| Port registers on balanced leaves | within 5% of the period (44 ps) of the mean | 974 of 975 `clk` port registers within 30 ps; `u_intake.command_data[47]_reg` 56.0 ps late (**not met**), slow corner, placement estimate | `runs/frozen_pass.rst` |
| Clock-pin slew at TT | at most 60 ps | not measured (needs extracted routing) | |
| SLVT share of cells | at most 28% | 0% (RVT 91.4%, LVT 8.6% of 112,728 cells after the clock trees and balance) | `make check-final` on `clock_balanced.odb` |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | MBIST draws 0.77 times the workload (65.2 against 84.4 mW); 1.25 times MBIST drops 1.48% (VDD) and 1.18% (VSS); placement parasitics, not routed | `make power-mbist` on the clock tree database |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops, one DLLx1 lockup latch; every chain shifts on the placed netlist | `make check-place`, `make scan-shift` |
| No control output unknown after reset | none | none unknown after `rst_n`, `ring_rst_n` or `trst_n`, in three reset orders (RTL at 381e7ec) | `make reset-x` |
| Code coverage | 90% of lines and branches | 100% of both (1,533 lines, 822 branches), two exclusions with reasons | `signoff run --only coverage` |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups of seven run and pass through the TAP on the RTL and on the clock tree netlist | `test=mbist`, `make power-mbist` |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | fill 1.000, drain 0.9995 | `test=workload` |
| Response beat to staging write | at most 10 cycles | 6, at most 9 with bank conflicts | `doc/specification.rst` |
| Size | about 50,000 cells | 98,875 cells at `NUM_QP` = 32 (frozen RTL), the least accepted; 29,768 um2 with macros (**not met**) | `make synth` at 381e7ec |
| Outline | 1.2:1, 54% utilization | 280.2 x 233.3 um (1.201:1), 53.3% at the floorplan; 58.4% after the clock trees and balance | `make check-final` |
| Northeast keep-out | no cells, no routing below M5 | no cells after the clock trees; routing not yet checked | `make check-final` |
| Global routing overflow | none before detailed routing | none after 9 extra iterations (1,532,096 um of wire, 28.0% of the tracks), frozen RTL with hold buffers | `runs/frozen_pass.rst` |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7 in every stage; mesh on M8 and M9 with bump columns at 50 um | `flow/settings.tcl` |
| Sign-off | SIGNOFF PASS | not run in full (no routed database); `--only lock,design,bench,coverage,mutants` and `--early` pass but for the listed mutants | `make test` |

## Status

The RTL, the testbench, the models and the flow through global routing are complete at full size, and the
frozen RTL has been taken through the clock trees, setup repair at SS, hold repair at FF and global routing. It
is not signed off: detailed routing of the frozen RTL's layout was running when these figures were written, and
the GDS and the whole `signoff run` have not been made. Setup is not met.

| | |
|---|---|
| Closed | Specification, interface and review table; models; full RTL at `NUM_QP` = 32; self-checking testbench of eleven runs at 100% line and branch coverage; constraints for the five modes; synthesis, floorplan, power grid, scan swap, placement, scan stitching; clock gate split, clock trees for `clk`, `ring_clk` and `tck` with a clock buffer for each macro, gate and port balance; setup repair at SS and hold repair at FF, each in a session of one corner; global routing without overflow; the scan order and STIL test setup generator; the project's own checks (layout rules, scan shift on a netlist, four-state reset, MBIST power and IR), each seen to fail on its bad input |
| Open | Setup (-211.5 ps at global route); one port register 56 ps late; detailed routing, fill and GDS; the whole sign-off run; the own checks on the final database and netlist; mutants (24 of 30 caught over all modules against 26); the cell count |

Figures for the frozen RTL come from the flow in `build/flow` at commit 947c76a (`runs/frozen_pass.rst`):
synthesis and placement from the stages of commit 59fac42's scripts, which are those of ce46e11 for those
stages. Scan chain, SLVT, IR and MBIST power figures still come from the earlier pass on the RTL before the
freeze, at commit 7cb297e. The bench, coverage and mutants come from `signoff run --only
lock,design,bench,coverage,mutants` at commit d2299ed. Paths through a macro rest on the kit's fakeram views,
which have a typical corner only and are derated by 10%, so those figures are estimates.

## RTL freeze

The RTL is frozen at commit 381e7ec: `rtl/` has not changed since. Its last two changes came from these runs:
the drain output's last and tag parity bits now reset (`make reset-x` found them unknown), and a poisoned beat
takes no error injection (review finding D1, covered in `test=errors`). Any later RTL change needs a reason from
a timing or sign-off report, a review finding or a failing test. The timing and routing figures above come
from the frozen RTL; the scan, SLVT, IR and MBIST power figures from the RTL before those two changes, which add
two reset terms and one enable term. The outline that 54% utilization gives at 1.2:1 is derived in
`doc/specification.rst` (Outline).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Everything CI runs (the test command): sign-off of the lock, design, bench, coverage and mutants; the flow through placement with its floorplan checks; `signoff run --early` on that database; the layout check's bad inputs |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow/` |
| `make clock_balance`, `make post_cts_setup`, `make post_cts`, `make global_route`, `make detail_route`, `make finish`, `make gds` | The later stages, each from the database of the one before: clock gate split, clock trees with a buffer for each macro, balance, setup repair at SS, hold repair at FF, global routing with slew and setup repair, detailed routing, fill and the GDS (`REPAIR_HOLD=0` skips hold repair) |
| `make test-setup` | The scan order and a STIL test setup (`doc/scan/`), written from the flow's chain report by `scripts/test_setup.py`; `make test-setup-bad` shows it stop on a chain with a gap |
| `make signoff` | Every stage to GDS, then `signoff run signoff/mimas_wdf.toml` and `make own-checks` |
| `make own-checks` | `check-final`, `scan-shift`, `reset-x` and `power-mbist` on the final database and netlist, each beside its bad input |
| `make check-place`, `make report-timing`, `make image` | Floorplan and scan checks, placed timing by unit, the layout picture |
| `make model` | The Murphi models and the reference model's self-test (outside CI; needs `rumur`) |

`.ci/run` installs what is missing and calls `make test`, which took 31 minutes on 15 cores from a clean checkout with an empty HOME at commit 59fac42 (while a flow stage ran beside it), above the 20-minute aim: the mutants and `signoff run --early` take about 12 and 15 minutes side by side.

Tools: `signoff` (the sign-off command, which decides what is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Structure, formats, pipelines, protection, clocks, modes, resets, test |
| `doc/interface.rst` | Every port, format and register, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, macros, pins and power grid, with their derivation |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/model_checking.rst` | Murphi models of read tracking and what they found |
| `tb/plan.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Flow runs, with a record of each run that decided something |
