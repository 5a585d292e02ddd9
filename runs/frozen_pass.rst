Frozen RTL to GDS
=================

The first pass from the frozen RTL (commit 381e7ec) through every stage, in ``build/flow`` (made as
``FLOW_DIR=build/flow_freeze`` and moved there). Synthesis, floorplan and placement are the stages of
``runs/placement.rst`` unchanged; the figures here start at the clock trees. Timing is from the flow SDC
(``test_mode`` and ``scan_en`` free), setup at SS and hold at FF, with the placement wire estimate up to global
routing, unless a line says otherwise.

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
die, so each further iteration would take about 50 minutes, and the count has to fall to none. The run was
stopped in iteration 1 and started again with ``ROUTE_END_ITERATION=1``, iteration 0 alone, so that the
layout reaches fill, GDS and sign-off with its violations counted there.
