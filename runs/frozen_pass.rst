Frozen RTL to GDS
=================

The first pass from the frozen RTL (commit 381e7ec) through every stage. It was first made stage by stage in
``build/flow_freeze``, and then rebuilt in one run from an empty ``build/`` with the scripts of commit b60069c
(``make global_route`` on eight threads, then ``ROUTE_END_ITERATION=1 make OPENROAD_THREADS=12 gds``). The
rebuild gave the same figures as the first run at every stage up to global routing (37,077 um\ :sup:`2` and
-0.1 ps hold after hold repair, -211.5 ps setup and 37,161 um\ :sup:`2` after global routing), and its database
is the one that was signed off. Synthesis, floorplan and placement are the stages of ``runs/placement.rst``
unchanged; the figures here start at the clock trees. Timing is from the flow SDC (``test_mode`` and
``scan_en`` free), setup at SS and hold at FF, with the placement wire estimate up to global routing, unless a
line says otherwise.

Macro clocks
------------

The tree stage hung each macro on the nearest register leaf of the core tree. A fakeram clock pin loads 25 fF,
and the nearest leaf buffer of banks 2 and 3 lay 71 to 82 um from the clock pin, so those macros were clocked
late. Fast-corner timing sessions (fast views alone, flow SDC) on the balanced tree of the RTL before the freeze,
with each macro clock source in turn, gave the table below; the first counted 15,125 hold endpoints, worst
-140.5 ps, total -171.6 ns, with the macro clocks 441 to 525 ps after the edge and their write-data registers at
about 326 ps:

.. list-table::
   :header-rows: 1

   * - Macro clock source
     - Worst hold, write data
     - Total negative hold slack
     - Hold endpoints
   * - Nearest register leaf
     - -140.5 ps
     - -171.6 ns
     - 15,125
   * - BUFx4 beside the pin, from the net above that leaf (tree before balance)
     - -119.3 ps
     - -167.1 ns
     - 15,303
   * - BUFx12f beside the pin, from the net above that leaf
     - -92.8 ps
     - -138.7 ns
     - 15,062
   * - BUFx12f beside the pin, from the net ahead of the write registers' clock gate
     - -30.1 ps
     - -69.2 ns
     - 13,766

The BUFx4 took 82 ps to drive the pin. The write-data registers sit on gate groups that arrive early, so the
macro is now fed from the ungated net ahead of the gate of the register that drives its first write-data pin
(``flow/scripts/clock_tree.tcl``), and the BUFx12f stands in for the gate and its branch. The remaining hold
endpoints were scan inputs (``SI``, about 11,000, worst -20 to -63 ps), where neighbours on a chain sit on gate
groups: the groups span 120 ps after balance, and a chain ordered by placement crosses many of them.

Balance
-------

``clock_balance.tcl`` on the frozen tree: gated and ungated registers below the core multiplexer at 734.6 and
739.4 ps (25,377 and 3,352 registers, seven trunk buffers unchanged); 76 early gate groups delayed by 110
buffers, which leaves the 1,842 groups between 60 ps ahead of the mean and 60 ps after it. Of the 975 ``clk``
port registers, six more than 30 ps early got one buffer; one, ``u_intake.command_data[47]_reg``, is 56.0 ps
late, above the 44.4 ps that 5% of the period allows. The stage delays early registers only, and this one is
listed as a miss.

Setup repair at SS alone
------------------------

With both corners loaded, ``repair_timing -setup`` had not finished a pass in 35 minutes. With the slow corner
alone (``flow/scripts/post_cts_setup.tcl``) the same repair, on the worst fifth of the failing endpoints, took
11 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -297.4 ps (``desc_ready`` to a clock gate enable)
     - -157.6 ps
   * - Total negative slack
     - -70.4 ns over 1,566 endpoints
     - -21.0 ns
   * - Changes
     -
     - 924 threshold swaps, 385 upsized, 277 buffers in, 42 out, 3 clones, 40 pin swaps
   * - Cell area
     - 
     - 35,568 um\ :sup:`2`, 58% of the core

Before repair the worst 30 endpoints were clock gate enables driven from ``desc_ready`` and ``drain_ready``
(-220 to -297 ps); then came tracker paths (``appended_select``, ``head_valid``, ``head_one`` and
``free_slots`` into the next-entry registers, -40 to -146 ps) and ``drain_ready`` into the drain buffer
pointers (-113 to -119 ps).

Hold repair at FF alone
-----------------------

``flow/scripts/post_cts.tcl`` loads the fast corner alone and repairs hold in rounds while a round still gains
a tenth of what is left. The first call stops with endpoints left (RSZ-0064):

.. list-table::
   :header-rows: 1

   * - Round
     - Buffers
     - Worst hold slack after
     - Total negative slack
   * - Before
     -
     - -72.8 ps over 12,583 endpoints
     - -68.0 ns
   * - 1
     - 13,448
     - -61.2 ps
     - -19.2 ns
   * - 2
     - 7,241
     - +10.0 ps (the margin)
     - 0

After legalization hold read -0.1 ps at FF, and the cells 37,077 um\ :sup:`2`, 61% of the core. The 20,689
buffers are mostly on scan inputs.

Global routing
--------------

The first run of ``global_route.tcl`` on this database ran pin access (21.6 minutes on eight threads, 868
unique instance patterns with the hold buffers in), then routed in 8 minutes with no overflow after 10 extra
iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow

   Total          7790263       2190487           28.12%             0 /  0 /  0
   Total wirelength: 1534816 um, 133,491 nets

With global-route parasitics setup read -349.8 ps (TNS -65.8 ns) at SS. ``repair_design`` mended 283 nets
with 590 buffers, and the incremental route after legalization took 26 minutes. ``repair_timing -setup`` then
started at -228.5 ps over 1,858 endpoints, and after 10 minutes the router inside it stopped the stage with an
edge overflow (GRT-0228, usage 65535 on one horizontal edge), so no database was written.

The stage now repairs slew only, and leaves out the separate pin access, which detailed routing computes
again in any case.

The second run, with those two changes, routed in 7 min 51 s with no overflow after 9 extra iterations
(1,532,096 um of wire, 28.02% of the tracks; M3 the fullest at 42.53%). With global-route parasitics setup read
-212.6 ps (TNS -62.8 ns) at SS; ``repair_design`` mended 283 nets with 597 buffers, after which setup read
-211.5 ps, TNS -71.4 ns, and the cells 37,161 um\ :sup:`2`, 61% of the core. The worst endpoints are the
enables of the ``desc_ready`` and ``cmd_valid`` clock gates, for example:

::

   Startpoint: desc_ready (input port clocked by clk)
   Endpoint: _159851__group6 (rising clock gating-check end-point clocked by clk)
    734.8 1089.8   clock network delay (reference pin), 355.0 input external delay
     36.5 1131.7 v hold14536/Y (BUFx2_ASAP7_75t_R)
     24.7 1156.4 v input183/Y (BUFx12f_ASAP7_75t_L)
    ... AND3x1, AO21x1, NOR2x1 and three wire buffers ...
          1496.4   data arrival time
    486.0 1374.8   clock network delay (propagated) at the gate
          1284.8   data required time (25.0 uncertainty, 65.0 setup)
         -211.5   slack (VIOLATED)

The gate is clocked 249 ps ahead of the mean register arrival that the port budget counts from, and a hold
buffer of the fast-corner repair sits on the port itself (36.5 ps at SS).

Detailed routing
----------------

``detail_route.tcl`` on 12 threads: pin access with 482 unique instance patterns, then iteration 0 over the
whole die in 48 min 15 s, which ended with 59,586 violations at a peak of 47.8 GB (the machine has 47 GB; a
24 GB swap file on the build disk kept the run alive). Iteration 1 went at about 5 minutes for each tenth of the
die. The run was stopped in iteration 1 and started again with ``ROUTE_END_ITERATION=1``, which caps the
router's search-and-repair at iterations 0 and 1, so that the layout reaches fill, GDS and sign-off with its
violations counted there. The rebuild routed in 1 h 34 min:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after
     - Most common (layer)
   * - 0
     - 45 min 7 s
     - 59,593
     - end-of-line keep-out 16,161 (M2), recheck 6,790 (M2), short 5,849 (M2)
   * - 1
     - 49 min 22 s
     - 12,290
     - end-of-line keep-out 3,261 (M2), 1,346 (M4); metal spacing 894 (M3); short 642 (M2)

The router left 1,291,239 um of wire. The violations after iteration 1 cluster in two places. In a grid of
28 x 23.3 um tiles, the tiles at x = 140 to 224 um, y = 163 to 210 um (below the north macros, beside the
keep-out) hold about 4,700, and those at x = 224 to 252 um, y = 23 to 93 um (east edge, above the south
macros) about 1,500; the rest of the die has fewer than 500 a tile. Each further iteration takes about
45 minutes at this count, so the router needs either a session of its own or less crowding at those two
places (lower global-route capacity there, or a soft blockage).

A second ``detailed_route`` call on ``routed.odb`` (same layers, 12 threads, ``-droute_end_iter 1``) was tried
as a way to go on from a capped run. It ran pin access again (about 15 minutes), then track assignment over
every net's guides (662,284 vertical and 513,048 horizontal wires), and its iteration 0 reached 10% of the die
with no violations after 3 min 46 s, as the first run's did after 2 min 44 s. It was routing again from the
guides rather than repairing the routed wires, and was stopped there. Routing to no violations therefore needs
one uninterrupted run, or a database written by the router part-way through.

Fill and GDS
------------

The first ``finish.tcl`` stopped at once:

::

   [ERROR DPL-0050] No fillers found for LVTN.

The fill list had RVT decaps and fillers only, and the 8% of cells that are LVT sit on the LVT implant. With
the LVT decaps and fillers added to ``fill_cells`` in ``flow/settings.tcl``, 142,459 fill cells went in and the
GDS was streamed with the platform's layer map. Only the fill stage changed, so the earlier stages were not
rerun.

Sign-off
--------

``signoff run signoff/mimas_wdf.toml -j 12 --out build/signoff/full --record`` on that database took 1 h 45 min
and ended in ``SIGNOFF FAIL``: 19 checks passed, nine failed and the mutants are open. The function checks pass
(bench, coverage, gatesim, equivalence with the synthesized netlist and the RTL), and so do the grid, the
macros, the corners, the parasitics, the power check, the SDC, constraint and exception checks and the
throughput goals. These fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``slack``
     - Setup at SS -195.6 ps (``desc_ready`` to ``_159851__group3/ENA``), 2,148 of 61,032 endpoints
       (270 clock gate enables, 1,878 register inputs, 1,351 of them in ``u_tracker``; 111 worse than
       -100 ps), -82.6 ns; at TT -17.1 ps. Hold -98.1 ps at SS (61 endpoints), -66.7 ps at TT (158), -50.5 ps
       at FF (446: 301 scan inputs, 76 data inputs, 69 macro write-data and address pins). Output setup to
       ``rsp_ready`` -86.5 ps at SS
     - Clock gates clocked early against port budgets; setup repaired only before routing; hold repaired at FF
       alone with the placement estimate, and not at SS or TT
   * - ``electrical``
     - 592 pins over the 320 ps slew limit at SS (worst 592 ps, ``_112433_/D``), 189 at FF
     - Slew repaired last at global routing. 146 of the 592 pins at SS are scan enable pins of clock gates
       and flops, and the worst at TT are the clock gates' ``SE`` pins and the reset synchronizers' set and
       data pins, which the test-mode reset bypass drives; the rest are logic inputs in the crowded tiles
   * - ``drc``
     - 15 rules fail in the 140 of 696 windows that the deck ran on (M4.S.2 268, M6.W.2 312, M4.AUX.3 107,
       M4.S.1 94, M5.S.2 46 and ten with fewer), at the router's violation clusters
     - Detailed routing stopped after iteration 1
   * - ``lvs``
     - 714 shorts, one of them joining VDD and VSS through signal nets
     - Router shorts left after iteration 1
   * - ``routing``
     - The router's own check on the final database: 1,308 shorts and 35 rules broken, most of them end-of-line
       keep-out (3,261 on M2, 1,346 on M4, 925 on M3), metal spacing (873 on M3) and cut spacing (364 on V3)
     - Detailed routing stopped after iteration 1
   * - ``clocks``
     - ``clk`` port registers 97.0 ps from the mean at SS (258 of 975 over 44.4 ps), 63.7 ps at TT (109) and
       60.4 ps at FF (10); clock-pin slew at TT 173.0 ps at ``u_scheduler.out_descriptor1[123]_reg`` (104 of
       28,910 pins over 60 ps)
     - Ports balanced with the placement estimate alone; the routed clock nets not yet read
   * - ``ir``
     - 3.27% on VDD (20.6 mV at the north edge, x = 42.6 um) and 4.47% on VSS (28.2 mV at a clock buffer at
       115.2, 169.6 um), against 2.4%
     - Distance from the bumps. Each rail's bump columns stand 100 um apart (VDD at x = 10.9, 110.9 and
       210.9 um, VSS at 60.9, 160.9 and 260.9 um), and the worst VSS drop, 16 to 28 mV, runs the whole height
       of the band x = 84 to 140 um, midway between two VSS columns; VDD peaks at 20 mV between its columns.
       The drop follows the distance from a rail's bump column, which points at the grid's sideways
       resistance at the routed workload's 86.6 mW
   * - ``crossings``
     - No ``[[crossing]]`` entry in the configuration
     - Mended after the run (below)
   * - ``structure``
     - 29 constant outputs not listed
     - Mended after the run (below)
   * - ``mutants``
     - 24 of 30 caught (80%, at least 85%)
     - Listed in ``signoff/pending``

The configuration then got ``signoff/mimas_wdf.crossings.toml`` (two-stage synchronizers for the ring
handshake, the TAP's MBIST request and the status bits; qualified data for the ring's request and read data;
the three reset synchronizers; the reset bypass in capture mode; and ``scan_out``, which the tester reads only
in shift mode), and an ``[[allow]]`` for the 29 constant outputs: reserved completion bits and their parity
bit, status bit 19, which no status reaches, and the descriptor's address and length bits below 32 bytes and
its reserved bits. ``signoff run --only structure,crossings --out build/signoff/config_fix`` on the same
database then passed both (crossings 19 of 19 items in 361 s, structure 7 of 7).

A reset-domain hazard lies outside the crossing check: a short core reset after the core has executed a ring
request but before the ring node has seen the acknowledge lets ``lost`` rise in the same ``clk`` cycle as the
acknowledge, and ``u_ring`` samples ``access_lost`` and ``access_rdata`` on its first synchronized acknowledge
(``rtl/register_file.v`` and ``rtl/ring_node.v``). No bench run yet resets the core in that window.

The project's own checks (``make -k own-checks``) pass on the final database and netlist: SLVT 0 of 134,050
cells (RVT 91.84%, LVT 8.16%); utilization 53.27% at the floorplan and 60.93% final, without fill and decap;
no cell, signal wire or special wire below M5 in the keep-out; 16 chains of 1,801 to 1,802 flops with one
lockup latch, traced in the database and shifted through in a Verilator simulation of ``final.v``; no control
output unknown after each reset in three orders; MBIST 65.66 mW (group 0) against 86.58 mW for the workload,
a ratio of 0.758, with extracted parasitics at SS. Each check failed on its bad input in the same run.
