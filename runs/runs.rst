Runs
====

Each row is one run of the flow, the first four at ``NUM_QP`` = 64 and the rest at 32. Slack is at SS with the kit's
placement wire estimate, scan flops, clock gates, 5% derates and uncertainty, and ideal clocks up to placement and
propagated clocks after the trees (flow SDC, hold at FF). The
fakeram macros have a typical view only, so every figure that crosses a macro is an estimate. Hold,
overflow and DRC count need clock trees and routing, which the placement runs do not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - First synthesis, five-round ABC script
     - Synthesis
     - -1,602 (no wires)
     - -4,259
     - not run
     - not run
     - not run
     - 34,654 with macros, 142,615 cells
     - synthesis.rst
   * - First synthesis, one-round ABC script
     - Floorplan, power grid; global placement stopped
     - -1,347 (no wires)
     - -2,592
     - not run
     - not run
     - not run
     - 34,316 with macros, 137,972 cells
     - synthesis.rst, global_placement.rst
   * - Power grid with M6 macro straps
     - Power grid, check failed (PSM-0069)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as above
     - power_grid.rst
   * - Second synthesis, timing-driven global placement
     - Global placement stopped in rebuffering
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 32,201 with macros, 117,964 cells
     - global_placement.rst
   * - Second synthesis, placement without timing weights
     - Placed and stitched, ``func`` mode
     - -1,096
     - -5,653
     - not run
     - not run
     - not run
     - 36,284 placed, 55% of the core
     - placement.rst
   * - ``NUM_QP`` = 32, RTL before the timing work
     - Placed and stitched, ``func`` mode
     - -482.9
     - -595.6
     - +24.4 (ideal clocks)
     - not run
     - not run
     - 32,479 placed, 55% of the core, 90,857 cells
     - timing_closure.rst
   * - Pipelined RTL, ``repair_timing`` before the clock tree
     - Placed and stitched, ``func`` mode
     - -2.5
     - -0.01
     - +43.5 (ideal clocks)
     - not run
     - not run
     - 33,165 placed, 54% of the core, 98,911 cells
     - timing_closure.rst
   * - Clock trees on the placed database
     - Clock trees, macros on register leaves
     - -271.7
     - -230.6
     - -158.4
     - not run
     - not run
     - 111,690 cells
     - clock_tree.rst
   * - Clock gate split, trees, balance
     - Clock trees balanced; setup and hold repair stopped unfinished
     - -252.5
     - -82.1
     - -141.0
     - not reached
     - not run
     - 112,728 cells, 58.4% of the core
     - clock_tree.rst

   * - Global route, stock reservation, tree's double spacing on 3,948 clock nets
     - Global routing stopped in its extra iterations
     - not reached
     - not reached
     - not repaired
     - remained after 24 extra iterations (no count printed)
     - not run
     - as above
     - routing.rst
   * - Global route, double spacing off the gated branches, three iterations
     - Global routing with overflow allowed
     - not timed
     - not timed
     - not repaired
     - 92 (M4 21, M6 71), all over macros
     - not run
     - as above
     - routing.rst
   * - Global route, double spacing off the gated branches, 100 iterations
     - Global routing, no overflow; ``repair_design`` only
     - -274.4 (-308.7 before repair)
     - -144.1 (-150.6 before repair)
     - -121.2 (not repaired)
     - 0 after 11 extra iterations
     - not run
     - 1,537,090 um of wire
     - routing.rst
   * - Frozen RTL: macros on their own clock buffers, setup repair at SS alone
     - Setup repair after the trees
     - -157.6 (-297.4 before)
     - -21.0 (-70.4 before)
     - not repaired
     - not reached
     - not run
     - 35,568, 58% of the core
     - frozen_pass.rst
   * - Frozen RTL: hold repair at FF alone, two rounds
     - Hold repair after the trees
     - not timed (fast corner only)
     - not timed
     - -0.1 (-72.8 before), 20,689 buffers
     - not reached
     - not run
     - 37,077, 61% of the core
     - frozen_pass.rst
   * - Frozen RTL: global route with pin access and setup repair
     - Global routing; stopped in setup repair (GRT-0228)
     - -349.8 before repair
     - -65.8 before repair
     - not timed
     - 0 after 10 extra iterations
     - not run
     - no database written
     - frozen_pass.rst
   * - Frozen RTL: global route, slew repair only
     - Global routing, no overflow
     - -211.5 (-212.6 before ``repair_design``)
     - -71.4
     - not timed
     - 0 after 9 extra iterations
     - not run
     - 37,161, 61% of the core; 1,532,096 um of wire
     - frozen_pass.rst
   * - Frozen RTL rebuilt from an empty build folder at b60069c, same figures to global routing
     - Detailed routing, iterations 0 and 1
     - not timed by the flow
     - not timed by the flow
     - not timed by the flow
     - 0
     - 59,593 after iteration 0, 12,290 after iteration 1
     - 1,291,239 um of wire
     - frozen_pass.rst
   * - Same database after fill (LVT fillers added) and GDS
     - Sign-off, ``signoff run`` in full
     - -195.6 at SS, -17.1 at TT (extracted)
     - -82.6 at SS
     - -50.5 at FF, -98.1 at SS
     - 0
     - 714 LVS shorts; 15 deck rules in 140 of 696 windows
     - 60.93% of the core without fill
     - frozen_pass.rst
   * - Frozen netlist, trial 1: LVT tree ahead of the gates, gates of 24 (``runs/clock_tree.rst``)
     - Global routing, no overflow
     - -105.5 (-39.3 after the tree's setup repair)
     - -9.3
     - 12,614 hold buffers at FF
     - 0
     - not run
     - 34,869, 57% of the core; 1,423,543 um of wire
     - clock_tree.rst
   * - Frozen netlist, trial 2: gates within 20 um, macro buffers a level above the leaf
     - Hold repair at FF
     - -37.2 after the tree's setup repair
     - -2.8
     - 11,125 hold buffers at FF
     - not run
     - not run
     - 35,635, 58% of the core
     - clock_tree.rst
   * - Closure RTL (f6687eb), macro buffers beside the tree driver (scripts of 19:30)
     - Setup repair after the tree; stopped in hold repair
     - -20.5 after the tree's setup repair (-124.7 before)
     - -0.5
     - not reached
     - not reached
     - not run
     - 35,087, 58% of the core
     - closure.rst
   * - Closure RTL, scripts of 2082311 (macro buffers against the earliest input register)
     - Clock balance; stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 2,202 delay buffers on 1,353 early gates
     - closure.rst
   * - Closure RTL, scripts of c145402 (closure run)
     - Global routing, no overflow
     - -78.7 (-136.9 before ``repair_design``; -20.5 after the tree's setup repair)
     - -7.8
     - 7,785 hold buffers at FF (5,771 endpoints, TNS -18.1 ns before)
     - 0
     - not run
     - 35,799, 59% of the core; 1,479,473 um of wire
     - closure.rst
   * - Closure run with setup repair at global routing (global_route.tcl of this commit)
     - Global routing, no overflow
     - -23.0 (-78.7 before ``repair_timing``)
     - -0.08
     - 7,785 hold buffers at FF
     - 0
     - not run
     - 35,808, 59% of the core
     - closure.rst
   * - Closure run, detailed routing (1a3bb40, ten threads) and fill (3c96c66)
     - Detailed routing with no violation, fill, GDS, sign-off (SIGNOFF FAIL, 21 checks pass)
     - -55.1 at SS, extracted (sign-off)
     - -2.47
     - -29.9 at FF (231 endpoints), -19.1 at TT, -13.8 at SS
     - 0
     - 0 router violations; sign-off ``drc``, ``lvs`` and ``routing`` pass
     - 20,740 by sign-off's cell_area_um2, which counts otherwise than the flow's report_design_area
     - closure.rst
   * - ECO sessions at FF and TT (3b29a68) and SS (04c7b3f) on the routed database
     - Corner repairs; route of the changed nets stopped at 2,356,105 violations
     - -20.8 at SS after repair, flow constraints (-54.5 before)
     - -0.02
     - -16.5 at FF after 507 buffers (-29.9 before)
     - not reached
     - not reached
     - not recorded
     - closure.rst
   * - Second closure run, RTL a03adc0 and macro clock buffers under strap pairs (ef47de5), from an empty build
     - Detailed routing (77.6 minutes, ten threads)
     - -10.5 at global routing (-89.6 before repair)
     - -0.41
     - +2.1 at FF after 8,194 buffers (placement estimate)
     - 0
     - 0 router violations after 8 iterations
     - 35,801 (59%)
     - closure_2.rst
   * - Second closure run: ECO sessions (FF, TT, SS, TAP at FF, TT, SS), every net routed again from its guides, fill, sign-off (c9a0762)
     - Sign-off: SIGNOFF FAIL, 24 checks pass
     - -43.3 at SS (sign-off; -61.7 before the ECO)
     - -1.11
     - -7.0 at FF (6 endpoints); -6.7 at FF in shift and capture
     - 0
     - 0 router violations after 17 iterations; ``drc``, ``lvs`` and ``routing`` pass
     - 20,819 by sign-off's cell_area_um2
     - closure_2.rst
   * - Third closure run, RTL a03adc0, scripts 1c3b29b, from an empty build on a new machine: detailed route,
       ECO (slow nets split, far clock sinks moved, setup margin at SS, port-path hold in the sign-off modes),
       full reroute, VT swaps, fill, sign-off
     - Sign-off: SIGNOFF FAIL (lvs, drc; slack open)
     - -24.4 at global routing; -66.1 before the ECO's SS session, -22.1 after the reroute, +10.1 after the
       VT swaps (sign-off: met in every mode)
     - 0 at sign-off
     - -6.9 at FF (6 endpoints, ``tms`` into ``u_tap.state``); -2.7 after the VT hold step of 5ed58bf
     - 0
     - 0 router violations (8 iterations, then 8 again after the ECO); ``drc`` fails on five rules over the
       routed metal, ``lvs`` passes on the GDS of 5ed58bf
     - 35,959 after the ECO (59%)
     - closure_3.rst
   * - Fourth closure run, RTL a03adc0, scripts 704abc2, from the third closure run's routed database: VT steps
       writing lists of masters (the router's patches kept), touch-up ECO (67 delay cells, one register moved,
       changed nets routed with every other wire kept), fill, sign-off
     - Sign-off: SIGNOFF FAIL on the two stale pending rows alone (slack, clocks); release run on 6e2333a: SIGNOFF PASS
     - +9.6 at SS (sign-off; met in every mode)
     - 0 at sign-off
     - +4.0 at FF, met in every mode and corner
     - 0
     - 0 router violations after the touch-up route (5 iterations); ``drc``, ``lvs`` and ``routing`` pass
     - 20,895 by sign-off's cell_area_um2
     - closure_4.rst
   * - Fifth closure run, RTL a03adc0, scripts of d8fc51f, one ``make -j3 signoff`` on a clean clone with an
       empty build folder
     - Sign-off: ``slack`` fails (hold -0.64 ps at FF in shift and capture, one endpoint); ``drc``, ``lvs``, ``electrical`` pass
     - -24.4 at global routing (as the third run); -61.5 before the ECO's SS session, +15.0 after it; +10.0
       after the VT steps (flow constraints)
     - 0 after the VT steps
     - -0.64 at FF in shift and capture (sign-off); -2.2 in the touch-up find (func), 57 delay cells
     - 0
     - 0 router violations after the detailed route (8 iterations), the ECO route (6) and the touch-up route
       (7, third attempt)
     - not measured
     - closure_5.rst
   * - Sixth closure run, RTL a03adc0, scripts of 6f25113, one ``make -j3 signoff`` on a clean clone with an
       empty build folder, on a new machine (47 GB, a 32 GB swap file added after the first route)
     - Detailed route (the first attempt killed for memory at 49.0 GB resident, the second with 0
       violations); ECO sessions running when recorded
     - -10.5 at global routing (fifth run -24.4)
     - -0.41 at global routing
     - not read
     - 0
     - 0 router violations after the detailed route (8 iterations)
     - not measured
     - closure_6.rst
   * - Seventh closure run, RTL ca5b862 (injection fix), capture mode timing ``scan_en``, port balance of
       4922c18, one ``make -j3 signoff`` on a clean clone with an empty build folder (32 GB swap file added
       before the run)
     - ECO route (resumed from the kept build folder with the port session of 125e612); touch-up's first pass
       and ``make signoff`` at 134e96a: SIGNOFF FAIL on hold at FF (E16) and ``rtl``; second pass not run
     - -27.5 at global routing; +1.2 after the ECO's SS session; +2.4 at sign-off (SS)
     - -0.25 at global routing; 0 at sign-off
     - -16.5 at FF at 13 endpoints on the ECO-routed wires; -12.5 at FF at 43 to 45 endpoints at sign-off
       after the first pass
     - 0
     - 0 router violations after the detailed route (17 iterations); 1 after the ECO route (64 iterations);
       0 after the touch-up's route (4 iterations); sign-off ``drc`` and ``lvs`` pass; sign-off `routing` not yet read
     - not measured
     - closure_7.rst
   * - Eighth closure run, RTL ca5b862, one ``make global_route`` on a clean clone of fd6f99b and ``make -j3
       signoff`` from the detailed route on with the single-step routing of 34733ef, empty build folder, on a
       new machine (47 GB, no swap; a swap file added as a guard before the third route attempt, unused by the route)
     - Detailed route, third attempt (0 violations, peak 43.0 GB by the router's count, none swapped); ECO
       session at SS running when the session ended; not resumed
     - -12.0 at global routing (seventh run -27.5)
     - -0.08 at global routing
     - not read
     - 0
     - 0 router violations after the detailed route (8 iterations)
     - not measured
     - closure_8.rst
   * - Ninth closure run, RTL 73db230 (MBIST status handshake), trunk buffers in the ECO (8cebce1), straps at
       rail ends (91cdbe4), ``make global_route`` on a clean clone with an empty build folder, on a machine of
       47 GB without swap
     - Detailed route (0 violations, peak 43.0 GB by the router's count, none swapped); the first pass's
       detailed route stopped for the grid change
     - -6.9 at global routing
     - -0.08 at global routing
     - not read
     - 0
     - 0 router violations after the detailed route (8 iterations)
     - 35,716 at global routing
     - closure_9.rst
