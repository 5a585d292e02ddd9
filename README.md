# Mimas-WDF

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher. It splits each host write command's buffer into
RDMA Reads of up to 4 KiB, paces them by each queue pair's read depth and share of a 128-slot staging pool,
places the interleaved read responses into a 32 KiB SEC-DED protected staging store, reports each command
complete once its data has landed, and drains the data east with byte parity. It is one flat ASAP7 block at
1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and an IEEE 1149.1 TAP.

<img src="doc/images/routed.png" width="400" alt="Routed layout">

The frozen RTL after detailed routing, fill and GDS (as `make routed-image` makes it from `build/flow/final.def`):
signal wires on M2 (blue), M3 (teal), M4 (olive), M5 (orange), M6 (magenta) and M7 (grey), macro blockages
in blue, and the monitor keep-out in red. The router was stopped after its second iteration with 12,290
violations left, so this layout is not clean.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup slack at SS with OCV, every mode | at least 0 | -195.6 ps at SS in `func`, `tap` and `mbist` (2,148 of 61,032 endpoints, TNS -82.6 ns), -17.1 ps at TT, with extracted parasitics (**not met**); the worst are clock gate enables from `desc_ready` and `cmd_valid`, then `u_tracker` registers; output setup to `rsp_ready` -86.5 ps | `runs/frozen_pass.rst` (Sign-off) |
| Hold slack at FF | at least 0 | -50.5 ps at FF (446 endpoints: scan inputs, data inputs and macro write-data pins), -98.1 ps at SS (61), with extracted parasitics (**not met**); hold was repaired at FF alone, before routing | `runs/frozen_pass.rst` (Sign-off) |
| Port registers on balanced leaves | within 5% of the period (44.4 ps) of the mean | `clk` port registers up to 97.0 ps from the mean at SS (258 of 975 over), 63.7 ps at TT (109), 60.4 ps at FF (10), with extracted parasitics (**not met**); `ring_clk` and `tck` within their limits | `runs/frozen_pass.rst` (Sign-off) |
| Clock-pin slew at TT | at most 60 ps | 173.0 ps at `u_scheduler.out_descriptor1[123]_reg`, 104 of 28,910 clock pins over (**not met**) | `runs/frozen_pass.rst` (Sign-off) |
| SLVT share of cells | at most 28% | 0% (RVT 91.84%, LVT 8.16% of 134,050 cells, fill and decap left out) | `make check-final` on `final.odb` |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | the workload is the worse (MBIST 65.66 mW against 86.58 mW, 0.758, extracted parasitics at SS); sign-off reads 3.27% on VDD and 4.47% on VSS at the workload against 2.4%, so 1.25 times the workload is also over 3% (**not met**) | `signoff` `ir`, `make power-mbist` on `final.odb` |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops, one DLLx1 lockup latch, none ending on a synchronizer; every chain shifts in a simulation of `final.v`; order and STIL setup in `doc/scan/` | `make check-final`, `make scan-shift`, `make test-setup` |
| No control output unknown after reset | none | none unknown after `rst_n`, `ring_rst_n` or `trst_n`, in three reset orders (RTL at 381e7ec) | `make reset-x` |
| Code coverage | 90% of lines and branches | 100% of both (1,533 lines, 822 branches), two exclusions with reasons | `signoff` `coverage` in the full run |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups of seven run and pass through the TAP on the RTL and in a simulation of the final netlist | `test=mbist`, `make power-mbist` on `final.v` |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | fill 1.000, drain 0.9995 | `test=workload` |
| Response beat to staging write | at most 10 cycles | 6, at most 9 with bank conflicts | `doc/specification.rst` |
| Size | about 50,000 cells | 98,875 cells at `NUM_QP` = 32 (frozen RTL), the least accepted; 29,768 um2 with macros (**not met**) | `make synth` at 381e7ec |
| Outline | 1.2:1, 54% utilization | 280.2 x 233.3 um (1.201:1), 53.27% at the floorplan; 60.93% in the final database, without fill and decap | `make check-final` |
| Northeast keep-out | no cells, no routing below M5 | no cells, no signal or special wire below M5 in the routed database | `make check-final` on `final.odb` |
| Global routing overflow | none before detailed routing | none after 9 extra iterations (1,532,096 um of wire, 28.0% of the tracks), frozen RTL with hold buffers | `runs/frozen_pass.rst` |
| Detailed routing | no violations | 12,290 after iteration 1, when the router was stopped (**not met**); 1,291,239 um of wire | `runs/frozen_pass.rst` (Detailed routing) |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7 in every stage; mesh on M8 and M9 with bump columns at 50 um | `flow/settings.tcl` |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL` on the routed database: 19 checks pass; `slack`, `clocks`, `electrical` (592 pins over the slew limit at SS), `routing` and `drc` (router violations), `lvs` (714 shorts) and `ir` fail, and the mutants are open; `crossings` and `structure` failed for want of configuration and pass since | `runs/frozen_pass.rst` (Sign-off) |

## Status

The frozen RTL has been taken through every stage to a filled GDS and through the whole `signoff run`. It is
not signed off. Detailed routing was stopped after its second iteration with 12,290 violations, which the DRC
and LVS checks see as rule breaks and shorts. Setup misses by 195.6 ps at SS, hold by 50.5 ps at FF and 98.1 ps
at SS, `clk` port registers spread 97 ps at SS, 592 pins break the slew limit at SS, and static IR drop is over
its limit on both rails.

| | |
|---|---|
| Closed | Specification, interface and review table; models; full RTL at `NUM_QP` = 32; self-checking testbench of eleven runs at 100% line and branch coverage; constraints for the five modes; synthesis, floorplan, power grid, scan swap, placement, scan stitching; clock gate split, clock trees for `clk`, `ring_clk` and `tck` with a clock buffer for each macro, gate and port balance; setup repair at SS and hold repair at FF, each in a session of one corner; global routing without overflow; fill and GDS; the scan order and STIL test setup (`doc/scan/`); clock-domain crossing entries; the project's own checks on the final database and netlist (layout rules, scan shift, four-state reset, MBIST power), each seen to fail on its bad input |
| Open | Detailed routing to no violations (12,290 left), and with it DRC and LVS; setup (-195.6 ps at SS); hold at FF and at SS; slew at 592 pins; clock-pin slew (173 ps at TT) and `clk` port register spread (97 ps at SS); static IR drop (3.27% VDD, 4.47% VSS against 2.4%); mutants (24 of 30 caught over all modules against 26); the cell count; a bench run that resets the core between a ring request and its acknowledge |

Figures for the frozen RTL come from one rebuild of every stage from an empty `build/` with the scripts of
commit b60069c (`runs/frozen_pass.rst`), whose fill stage was then run again with the LVT fillers of commit
579aaa0; the sign-off figures come from `signoff run signoff/mimas_wdf.toml -j 12 --out build/signoff/full
--record` on that database (recorded in `runs/signoff.csv`), and the crossing and structure results from
`signoff run --only structure,crossings` at commit 579aaa0. The own checks ran as `make -k own-checks` on the
same database. Paths through a macro rest on the kit's fakeram views, which have a typical corner only and are
derated by 10%, so those figures are estimates.

## RTL freeze

The RTL is frozen at commit 381e7ec: `rtl/` has not changed since. Its last two changes came from these runs:
the drain output's last and tag parity bits now reset (`make reset-x` found them unknown), and a poisoned beat
takes no error injection (review finding D1, covered in `test=errors`). Any later RTL change needs a reason from
a timing or sign-off report, a review finding or a failing test. Every figure above comes from the frozen
RTL. The outline that 54% utilization gives at 1.2:1 is derived in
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

`.ci/run` installs what is missing and calls `make test`, which took 22 minutes on 15 cores from a clean checkout with an empty HOME at commit b60069c (on a newly installed machine, beside a flow run of eight threads) and 28 minutes at commit b97bda5; the mutants and `signoff run --early` take about 12 and 15 minutes side by side.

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
