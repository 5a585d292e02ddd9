Closure run
===========

The closure run rebuilds the block from synthesis with the RTL of commit f6687eb (no input port on a
clock-gate enable, ``rsp_ready`` from its own register) and the clock tree and power grid designed after the
first pass. It stops at global routing, so its figures come from the flow's own timing with placement or
global-route parasitics, the flow SDC and 5% derates, and sign-off has not judged it. The trials that led to the
clock structure are in ``runs/clock_tree.rst`` (Designed tree) and those of the grid in ``runs/power_grid.rst``.

Synthesis to placement
----------------------

``make synth`` gives 99,641 cells and 29,824 um\ :sup:`2`, and ``make check-gate-enables`` passes on the
netlist. The floorplan script derives the same die as at the freeze, 280.152 x 233.280 um, at 53.36% with taps.
The grid has 6 x 5 checkerboard bumps with 150 feed points on each net and 12 more M5 pairs over the north
bank row. Scan stitching gives 16 chains of 1,801 to 1,802 flops with one lockup latch, and placement puts
``west_ready_reg`` beside ``rsp_ready`` at (4.8, 130.4) um. After detailed placement and repair the flow reads
-3.5 ps at SS (TNS -26.3 ps) and 33,430 um\ :sup:`2` (55%).

Clock tree attempts
-------------------

The gate split made 3,407 copies of 778 gates, 4,457 gates in all. Three attempts at the tree followed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Macro clock buffers
     - Result
   * - Scripts of 19:30 (not committed)
     - Fed a level above the leaf of the write-data gate and placed beside that net's driver
     - The buffers drove the long wire themselves, and the macros came 40 to 100 ps late in a trial on the
       frozen netlist. Mean 408.3 ps, gated registers within 44.1 ps and port registers within 27.2 ps of it.
       Setup after repair -20.5 ps (TNS -0.5 ns), 35,087 um\ :sup:`2`. Stopped during hold repair, when the
       review of the structure found K1 and K3.
   * - Commit 2082311
     - Beside the macro's pin, climbing while the macro leads the earliest register on any input by less
       than 40 ps
     - Most buffers climbed to the second or third level of the tree. Their long input wires loaded those
       nets, 2,006 gates came 20 to 60 ps ahead of the mean, and the balance stage delayed 1,353 of them with
       2,202 buffers. Stopped during the balance.
   * - Commit c145402
     - Beside the macro's pin, climbing while the macro leads its write-data gate by less than 40 ps, and
       stepping back when a climb costs lead
     - See below.

Tree of commit c145402
----------------------

Every macro buffer climbed one level, and all 14 macros lead the gate of their first write-data register by
44.7 to 63.5 ps at SS. Against the earliest register on any of their inputs, eleven lead by less than 40 ps and
the worst trails by 40.3 ps (``u_bank2.u_data0``): its chip enable and some write-data bits come from registers
on other gate copies or on the ungated subtree. Hold repair buffers those pins.

The balance stage delayed the ungated subtree by two buffers, 34 gates by 39 buffers and three more by one each,
and gave one early port register group a buffer. ``make clock-report`` then reads, at SS with placement
parasitics:

.. list-table:: ``clk`` arrival at SS (ps)
   :header-rows: 1

   * - Sinks
     - Mean
     - Range
     - Farthest from the register mean (408.6)
   * - Gated registers (25,377)
     - 408.5
     - 383.9 to 446.8
     - 38.1
   * - Ungated registers (3,353)
     - 409.9
     - 393.3 to 433.5
     - 24.9
   * - Port registers (1,001)
     - 412.5
     - 384.8 to 430.8
     - 23.8
   * - Macros (14)
     - 363.5
     - 346.1 to 388.9
     - 62.6

Setup repair after the tree
---------------------------

With propagated clocks and the port delays counted from the mean register arrival, the flow SDC read -124.4 ps
at SS (TNS -26.3 ns) before repair. ``repair_timing -setup`` at SS alone took it to -20.5 ps (TNS -0.42 ns) at
35,085 um\ :sup:`2` (58%). The first pass read -297.4 ps before this repair and -157.6 ps after it. The worst
endpoints left:

::

   Startpoint: u_completion.last_tag[4]_reg     Endpoint: u_completion.pending[91]_reg      -20.5
   Startpoint: u_tracker.beat_hit_more[22]_reg  Endpoint: u_tracker.complete_valid_reg      -10.9
   Startpoint: drain_ready (input port)         Endpoint: u_drain.out_word[255]_reg         -10.3
   Startpoint: rst_n (input port)               Endpoint: drain_valid (output port)          -0.9

``drain_ready`` now reaches the 296 hold multiplexers of the drain output in place of a clock-gate enable, and
its fan-out takes the time that the gate's lead took before.

Hold repair
-----------

At FF, with one corner loaded, 5,771 endpoints missed hold before repair (worst -140.5 ps, TNS -18.1 ns). One
round of ``repair_timing -hold`` cleared them with 7,785 buffers (worst +4.3 ps), against 13,448 in the first
round and 20,689 in all in the first pass. The area is 35,652 um\ :sup:`2` (58% of the core), against
37,077 um\ :sup:`2` (61%) in the first pass.

Global routing
--------------

Global routing with a quarter of each layer kept back finished without overflow (27.2% of the tracks,
1,479,473 um of wire, against 1,532,096 um in the first pass). With global-route parasitics the flow SDC read
-136.9 ps at SS (TNS -8.4 ns), and -78.7 ps (TNS -7.8 ns) after slew and capacitance repair with 20% margins,
at 35,799 um\ :sup:`2` (59% of the core). The first pass read -211.5 ps (TNS -71.4 ns) at 61%.

::

   Startpoint: u_intake.command_data[117]_reg             Endpoint: u_intake.parity_failed_reg        -78.7
   Startpoint: u_scheduler.u_context_ram.read_data[0]_reg Endpoint: u_scheduler.build_beats[4]_reg    -72.5
   Startpoint: u_bank2.u_data0.read_data[88]_reg           Endpoint: u_bank2.u_data0.fail_reg          -53.2
   Startpoint: u_intake.new_qp[0]_reg                      Endpoint: u_scheduler.qp_state[2].count[4]_reg -49.8

These paths passed the setup repair after the tree and lost their slack to the routed wires' estimate. The
stage had no setup repair of its own, since ``repair_timing`` on global-route parasitics had once stopped with
a FastRoute edge overflow (GRT-0228) on the frozen RTL's layout. A trial on this database in a scratch folder
ran it inside an incremental routing session without that fault, so the stage now repairs setup there too.
Rebuilt with it, the stage reads the same -136.9 ps before repair and then:

.. list-table::
   :header-rows: 1

   * - After
     - WNS (ps)
     - TNS (ns)
     - Area (um\ :sup:`2`)
   * - Slew and capacitance repair
     - -78.7
     - -7.8
     - 35,799
   * - Setup repair (73 buffers, 605 cells resized, 526 of them to LVT)
     - -23.0
     - -0.08
     - 35,808

The incremental routes kept the design free of overflow. One path is left beyond 5 ps:

::

   Startpoint: u_tracker.beat_hit_more[22]_reg   Endpoint: u_tracker.complete_valid_reg     -23.0
   Startpoint: u_scheduler.pool[1]_reg           Endpoint: u_scheduler.applied_onehot[19]_reg -4.3
   Startpoint: u_completion.cpl_data[3]_reg      Endpoint: cpl_data[3] (output port)         -3.8

At 2.6% of the period this database is the start for the detailed route. It is kept as
``build/flow/global_route.odb``.

Detailed routing
----------------

``make detail_route`` routed ``build/flow/global_route.odb`` without an iteration cap, on ten threads, in one
run of 3 hours 10 minutes (pin access 13 minutes, the router 2 hours 55 minutes). It ended with no
violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (minutes)
   * - 0
     - 52,966
     - 56
   * - 1
     - 9,803
     - 60
   * - 2
     - 8,047
     - 38
   * - 3
     - 296
     - 18
   * - 4
     - 8
     - 1.5
   * - 5 (guide tiles)
     - 4
     - 0.1
   * - 6 (stubborn tiles)
     - 0
     - 2

The first pass of the frozen RTL left 59,593 violations after iteration 0 and 12,290 after iteration 1, with
20,689 hold buffers against 7,785 here. Most violations after iteration 0 were on M2 (end-of-line keep-out,
15,090 of 52,966). The run peaked at 48.9 GB resident (``/usr/bin/time``), against 47 GB of memory, and
swapped about 2 GB during iterations 1 and 2; twelve threads, as in the first pass, would not fit. The
routed design has 1,246,550 um of wire, down from 1,479,473 um in the global route's estimate. The database
is ``build/flow/routed.odb``; the script pins ten threads (``flow/scripts/detail_route.tcl``).

ECO on the routed database
--------------------------

``make eco`` times the routed database with extracted wires (the kit's extraction rules and sign-off's cut
resistances, ``flow/scripts/extract.tcl``), one corner a session, on the flow constraints
(``flow/constraints/flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free so that shift and functional
paths are timed together). Each session repairs, legalizes only its new and resized cells, and clears the
wires of the nets it changed; ``eco_route.tcl`` then routes those nets. The FF session's figure before repair
(-29.9 ps) compares with -50.5 ps that sign-off read at FF on the first pass.

.. list-table::
   :header-rows: 1

   * - Corner
     - Before
     - Repair
     - After (changed nets on placement estimates)
   * - FF
     - hold -29.9 ps, 227 endpoints, TNS -1.99 ns; setup +177.9 ps; 87 slew or capacitance violations
     - 507 hold buffers (BUFx2) in two rounds
     - hold -16.5 ps at one endpoint; setup +177.9 ps
   * - TT
     - hold +10.3 ps; setup +112.7 ps; 61 slew or capacitance violations
     - none (the TT session repairs hold only)
     - unchanged
   * - SS
     - hold +8.8 ps; setup -54.5 ps, 167 endpoints, TNS -2.39 ns; 152 slew or capacitance violations
     - 271 buffers in 209 nets for slew and capacitance; setup repair inserted 10 buffers, removed 3 and
       resized 76 cells (39 of them to LVT)
     - hold +0.5 ps; setup -20.8 ps at one endpoint (TNS -0.02 ns); 44 slew or capacitance violations

The hold endpoint left at FF is a shift path with no cell between the flops, which hold repair did not buffer
(RSZ-0064)::

   Startpoint: u_tracker.read_landed_tag[3]_reg   Endpoint: u_bank1.u_data1.ram_wdata[113]_reg/SI   -16.5

The setup endpoint left at SS is the one that global routing left (``beat_hit_last`` and ``beat_hit_more``
into ``complete_valid``). Its data runs 823 ps through five wire buffers (170 ps) and a tree of OR4, OR4 and
OR5 gates, and its capture clock arrives 74 ps before the launch clock, so both logic depth and the tree
cost it::

   Startpoint: u_tracker.beat_hit_last[22]_reg   Endpoint: u_tracker.complete_valid_reg   -20.8

The first SS session stopped with GRT-0703 ("No segment was found in the routing that connects to the pin
position") in setup repair, inside the incremental routing session that the first version of the script
opened; legalizing the slew buffers and reopening the session before setup repair (commit e9d74fa) stopped
the same way. The script of commit 04c7b3f opens no routing session in the corner sessions and routes
globally again in ``eco_route.tcl`` before the detailed route. The FF and TT sessions of this run used the
script of commit 3b29a68, which kept an incremental routing session open during hold repair, and the SS
session and the route that of 04c7b3f. A rebuild from 04c7b3f runs every session with the later script, and
its FF repair may differ from this one.

The route of the changed nets failed. ``eco_route.tcl`` routed globally again in 7 minutes (the routed nets
kept their wires), and the detailed route then counted 2,356,105 violations at 30% of iteration 0, 45 GB
resident, and was stopped at 50% after 26 minutes. The global route saw only the nets without wires (1.3% of M2's
tracks in use, 22,530 vias, no clock net) and so laid their guides without regard to the routed wires; how
that turned into two million violations was not found. The final database of this run is therefore the routed database without the ECO, filled
by ``finish.tcl`` (commit 3c96c66), and sign-off judges it with the hold and setup misses that the ECO's
figures before repair show. A route of only the changed nets, on the guides that incremental global routing
writes in the corner sessions, is the next attempt.

Sign-off
--------

``signoff run signoff/mimas_wdf.toml -j 12 --out build/signoff/closure --record`` ran on the filled routed
database of commit 3c96c66 (no ECO repairs), beside the CI check and, later, the view and final-netlist
runs. Compared with the first pass:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (b97bda5)
     - Closure layout (3c96c66)
   * - lvs
     - 714 shorts, one joining VDD and VSS
     - passes (failed only on its stale pending row, since removed)
   * - drc
     - 15 rules fail in 140 windows
     - passes (stale pending row removed); 74,263 markers in 18 rules that stock blocks break too
   * - routing
     - 1,308 shorts, 35 rules
     - passes (stale pending row removed)
   * - structure, crossings
     - fail
     - pass
   * - slack
     - setup -195.6 ps at SS (2,148 endpoints); hold -50.5 ps at FF, -98.1 ps at SS
     - setup -55.1 ps at SS (169 endpoints, TNS -2.47 ns); output setup -7.5 ps at ``cpl_data[3]``; hold
       -29.9 ps at FF (231 endpoints), -19.1 ps at TT (17), -13.8 ps at SS (9)
   * - electrical
     - 592 slew pins at SS, 189 at FF
     - 158 at SS, 65 at TT, 87 at FF; worst the ring reset synchronizer's SETN pins, 519 ps at SS
   * - ir
     - VDD 3.27%, VSS 4.47%
     - VDD passes; VSS 3.21% at 15 pins of one row end beside a macro at (164.1, 88.0) um
   * - rtl
     - passes
     - fails: 3,525 register next states unmatched, one different (``u_scheduler.landed_onehot``), 107
       macro inputs unmatched

The hold misses at FF are mostly shift paths with no cell between the flops (worst
``u_bank2.u_data0.read_data[105]_reg`` to ``read_data[79]_reg/SI``, -29.9 ps), which the ECO's FF session
repaired but whose route failed. The hold misses at SS and TT come from ``tms`` into ``u_tap.state``: the TAP
registers are clocked later than the registers whose mean arrival the port budget counts from, which the flow
constraints do not show (the ECO's TT session read +10.3 ps). The rtl failure is new; ``equiv`` (synthesized
against final netlist) and ``gatesim`` on the final netlist pass, and its cause was not found in this run.
bench, coverage, mutants, gatesim, equiv, design, size, placement, grid, macros, power, corners and
parasitics pass. clocks, sdc, constrained and exceptions pass too (clocks failed only on its pending row from the first
pass, since removed). The verdict was SIGNOFF FAIL, 21 checks passing, in 1 hour 56 minutes. The redesigned
tree as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ps)
     - Port registers from the mean (ps, limit 44.4)
   * - SS
     - 387.1
     - 28.1
   * - TT
     - 299.4
     - 21.6
   * - FF
     - 249.8
     - 19.9

Clock-pin slew at TT is 55.7 ps at most (limit 60), against 173.0 ps on the first pass.

``make final-test`` passes 6 of 6 on this layout's netlist (after clock gate models for ICGx2 to ICGx5 were
added to ``tb/power_cells.sv``), and ``make views check-views`` with this database passes 29 checks, the
models within 0.001 ps of flat timing without derates.

The project's own checks (``make -k own-checks``) on this layout: ``check-final`` passes every item (SLVT
0%, utilization 58.71% after routing, keep-out free of cells and of wires below M5, 16 chains traced with
one lockup latch), ``check-final-bad``, ``scan-shift`` (all 16 chains) and ``scan-shift-bad`` pass, and
``reset-x`` and ``reset-x-bad`` pass. ``reset-x`` reads every control output defined after the resets in all
three orders on the RTL of f6687eb. An earlier version of this record said that it failed with ``cpl_valid``
unknown in 137 to 247 samples; those figures are the output of ``reset-x-bad``, whose patch removes the reset of
``cpl_valid`` on purpose, and were read from the wrong part of the log. A rerun of both on the same RTL gave the
same results. ``power-mbist`` was still building its simulation when this record was written.
