# Mimas-WDF

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher. It splits each host write command's buffer into
RDMA Reads of up to 4 KiB, paces them by each queue pair's read depth and share of a 128-slot staging pool,
places the interleaved read responses into a 32 KiB SEC-DED protected staging store, reports each command
complete once its data has landed, and drains the data east with byte parity. It is one flat ASAP7 block at
1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and an IEEE 1149.1 TAP.

<img src="doc/images/placed.png" width="400" alt="Placed layout">

The placed design at commit ce46e11: macros in white (context RAM, tag map and banks 0 and 1 along the south
edge, banks 2 and 3 along the north edge), standard-cell rows in green and the monitor keep-out in red.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup slack at SS with OCV, every mode | at least 0 | placed `func` -2.5 ps (TNS -0.01 ns), `shift` +664 ps, ideal clocks, placement wire estimate; not routed | `runs/timing_closure.rst` |
| Hold slack at FF | at least 0 | not run (no clock tree) | |
| Placed `func` slack, interim target | within 5% of 888.9 ps (-44 ps) | -2.5 ps | `runs/timing_closure.rst` |
| SLVT share of cells | at most 28% | 0% (RVT 91.6%, LVT 8.4% of placed cells) | placed run |
| Static IR drop at 1.25 times the worse workload | at most 3% per rail | not run | |
| Scan chains | 16, lengths within 1%, lockup latch at each clock crossing | 16 chains of 1,801 to 1,802 flops, one DLLx1 lockup latch, traced from `scan_in` to `scan_out` | `make check-place` |
| March C- MBIST | all 14 macros, at most seven at once, through the TAP | both groups of seven run and pass through the TAP on the RTL; not run on a netlist | `test=mbist` |
| Fill and drain throughput, sustained workload | above 0.9 beats per cycle | fill 1.000, drain 0.9995 | `test=workload` |
| Response beat to staging write | at most 10 cycles | 6, at most 9 with bank conflicts | `doc/specification.rst` |
| Depth check with slot grant | 2 cycles | 2 | `doc/specification.rst` |
| Size | about 50,000 cells | 98,911 cells at `NUM_QP` = 32, the least accepted; 29,767 um2 with macros (**not met**) | `runs/synthesis.rst` |
| Outline | 1.2:1, 54% utilization | 280.2 x 233.3 um (1.201:1), 53.3% at the floorplan with scan flops and taps, 54% placed | `make check-place` |
| Northeast keep-out | no cells, no routing below M5 | empty, placement blockage and M1 to M4 blockages | `make check-place` |
| Layers | signals M1 to M7, power M8 and M9 | signal layers capped at M7; mesh on M8 and M9 with bump columns at 50 um | `make check-place` |
| Sign-off | SIGNOFF PASS | not run in full; `--only lock,design,bench,mutants` and `--early` pass but for the listed mutants | `make test` |

## Status

The RTL, the testbench, the models and the flow through placement are complete, and the design is placed at
full size. It is not signed off: the clock trees, routing, GDS and the whole `signoff run` have not been done.

| | |
|---|---|
| Closed | Specification and interface; review table; Murphi models of read tracking and the grant pipeline; Python reference model; full RTL at `NUM_QP` = 32; self-checking testbench of eleven runs, all passing; constraints for the five modes; synthesis, floorplan, power grid, scan swap, placement, scan stitching into 16 chains and timing repair; floorplan and scan checks; `signoff run --early` passing on the placed database |
| Open | Clock trees, hold repair at FF, routing, fill and GDS; the whole sign-off run; scan shift and four-state reset simulations; IR drop, power and SLVT scripts; coverage; RTL freeze and the outline it fixes; mutants (24 of 30 caught over all modules against 26, listed in `signoff/pending`); the cell count (below) |

Figures come from commit ce46e11: the bench and mutants from `make test`, the placed figures from
`make place report-timing check-place` in `build/flow` (records in `runs/`). Paths through a macro rest on the
kit's fakeram views, which have a typical corner only and are derated by 10%, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | Everything CI runs (the test command): sign-off of the lock, design, bench and mutants; the flow through global placement with its floorplan checks; `signoff run --early` on that database |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/flow/` |
| `make check-place`, `make report-timing`, `make image` | Floorplan and scan checks, placed timing by unit, the layout picture |
| `make model` | The Murphi models and the reference model's self-test (outside CI; needs `rumur`) |

`.ci/run` installs what is missing and calls `make test`, which took 26 minutes on 15 cores from a clean checkout at commit ce46e11.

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
