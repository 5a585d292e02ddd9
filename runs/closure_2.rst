Second closure run
==================

The second closure run rebuilds the block from an empty ``build/`` with the RTL of commit a03adc0 (the ring
node's acknowledge kept through a core reset, design review D2) and the macro clock buffers placed under M5
strap pairs (commit ef47de5), and routes it in detail. It started on a new machine whose build cache was
empty. Figures up to global routing come from the flow's own timing (flow SDC, 5% derates, placement or
global-route parasitics); the first closure run is in ``runs/closure.rst``.

Synthesis to global routing
---------------------------

``make build/flow/routed.odb`` ran every stage from synthesis in one command, with the flow's eight threads
up to global routing. The stages to ``global_route.odb`` took 42.5 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 99,794 cells, 29,843 um\ :sup:`2` (99,641 and 29,824 at f6687eb)
   * - Placement
     - -7.6 ps at SS (TNS -35.2 ps), 33,446 um\ :sup:`2` (55%)
   * - Clock gates and trees
     - 741 gates split into 3,320 more copies; ``clk`` mean arrival 406.8 ps at SS on placement estimates;
       19 gates delayed by one buffer each, no port register buffer
   * - Setup repair at SS
     - -110.5 ps (TNS -21.4 ns) to -17.6 ps (TNS -0.87 ns), 35,067 um\ :sup:`2`
   * - Hold repair at FF
     - -155.1 ps (TNS -20.9 ns) to +2.1 ps with 8,194 buffers (7,785 at f6687eb); 35,664 um\ :sup:`2` (58%)
   * - Global routing
     - no overflow after 6 extra iterations, 27.1% of the tracks, 1,473,798 um of wire; -89.6 ps
       (TNS -9.90 ns) before repair and -10.5 ps (TNS -0.41 ns) after, 35,801 um\ :sup:`2` (59%)

The worst endpoints after global routing are spread over the units, none over 10.5 ps:
``u_completion.last_tag[1]_reg`` to ``pending[79]_reg`` (-10.5 ps), ``u_scheduler.read_entry2`` into
``link_quarter`` (-8.9 ps), ``u_drain.head_low`` to ``head_tag`` (-8.9 ps), and the bank ``urgent`` registers
into their clock-gate enables (-7.9 ps). At 1.2% of the period this database went on to detailed routing.

Detailed routing
----------------

The same command went on to ``detail_route.tcl`` (ten threads, no iteration cap). It routed
``global_route.odb`` in 77.6 minutes (pin access 5 minutes, the router 72 minutes) and ended with no
violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (minutes)
   * - 0
     - 53,172
     - 22.9
   * - 1
     - 10,070
     - 23.8
   * - 2
     - 8,308
     - 16.0
   * - 3
     - 191
     - 8.2
   * - 4
     - 10
     - 0.8
   * - 5 and 6 (guide tiles)
     - 1
     - 0.1
   * - 7 (stubborn tiles)
     - 0
     - 0.1

The router's peak was 47.8 GB by its own count and 49.0 GB resident by ``/usr/bin/time``, against 47 GB of
memory and a 24 GB swap file, of which it used up to 4 GB in iterations 2 and 3. The routed design has
1,244,821 um of wire. The first closure run took 3 hours 10 minutes for the same iterations (56 minutes for
iteration 0 alone) on a machine that ran other jobs beside it; here only an ``rtl`` check and two short
global-router tests ran beside the router, in its first 15 minutes.

Macro clock buffers
-------------------

``flow/scripts/clock_tree.tcl`` now puts each macro clock buffer midway between the M5 VDD and VSS straps
nearest to the spot 3 um outside the macro's clock pin. Twelve buffers moved by 1.3 um or less;
``macro_clkbuf_6`` (``u_bank1.u_data1``), which stood on the rail piece of the first closure run's VSS drop of
3.21%, moved 5.7 um west to x 156.8 um, beside ``macro_clkbuf_5`` in the next row. All 14 macros lead the gate
of their first write-data register by 49.1 to 75.6 ps at SS. The ``ir`` check needs routed nets (on the global
route database it stops: "extraction found no routed net"), so the drop is read on the routed database.

The netlist against the RTL, stage by stage
-------------------------------------------

The first closure run's sign-off found its final netlist unlike the RTL (``signoff/pending``, rtl). To find
the stage that brings the difference, ``signoff run --only rtl`` was run on a copy of each stage database of
this run, with a copy of the sign-off configuration whose ``odb`` names that copy:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl``
   * - ``scan_stitch.odb``
     - passes, 7 of 7 items (540 s)
   * - ``placed.odb``
     - passes (524 s)
   * - ``clock_tree.odb``
     - passes (537 s)
   * - ``clock_balanced.odb``
     - passes (525 s)
   * - ``post_cts_setup.odb``
     - passes (534 s)
   * - ``post_cts.odb``
     - passes (492 s)
   * - ``global_route.odb``
     - passes (533 s)

Each run notes that 39 of 89,275 compare points (``u_drain.checked_syndrome`` bits among them) rest on 20,000
random cycles rather than a proof. So every stage up to global routing keeps the RTL's function on this RTL;
the routed and filled databases are checked when they exist.

Checks that CI runs
-------------------

On this run's ``placed.odb``, ``make -k ci-place early check-gate-enables check-gate-enables-bad check-final-bad
test-setup-bad EARLY_JOBS=3`` passed every part in 12 minutes (the early sign-off: lock, placement,
exceptions, constrained and sdc pass, SIGNOFF PARTIAL as an early run gives). ``make signoff-function
SIGNOFF_JOBS=6`` passed lock, design, bench, coverage and mutants on the RTL of a03adc0 on the machine before
this one.

Sign-off checks on the routed database
--------------------------------------

``signoff run --only electrical,slack,ir,rtl -j 4`` ran on a copy of ``routed.odb`` (before the ECO and
before fill), with a copy of the sign-off configuration whose ``odb`` names that copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``rtl``
     - passes, 7 of 7 items (compared with ``scan_en`` = 0 and ``test_mode`` = 0; 39 of 89,275 compare
       points rest on 20,000 random cycles). The routed netlist of this run matches the RTL.
   * - ``slack``
     - fails, 96 of 114 items: setup -61.7 ps at SS in the functional mode
       (``u_tracker.appended_select[19]_reg`` to ``u_tag_map.ram_addr[7]_reg``, 263 endpoints, TNS -3.42 ns),
       -56.9 ps in the MBIST mode (``u_drain.head_low[7]_reg`` to ``head_slot[2]_reg``); hold -30.3 ps at FF
       (218 endpoints, shift paths such as ``u_bank2.u_data0.read_data[76]_reg`` to ``read_data[70]_reg/SI``),
       -17.6 ps at TT (24), -1.5 ps at SS (``tms`` to ``u_tap.state[2]_reg``)
   * - ``electrical``
     - fails, 16 of 31 items: 372 pins over the 320 ps slew limit at SS, 284 at TT, 288 at FF in every mode;
       271 of those at SS are the scan-enable (``SE``) pins of clock-gate copies, worst 723.5 ps at
       ``_161917_/SE``
   * - ``ir``
     - error: cells inserted after the power grid (repair and hold buffers, 11,806 of them) have no supply
       connection before ``finish.tcl`` runs ``global_connect``, so the drop is read on the final database only

The ECO sessions' figures before repair agree with sign-off's: -61.7 ps setup at SS, -30.3 ps hold at FF.

The clock-gate ``SE`` pins hang on nets of up to 72 gate copies behind ``BUFx24`` wire buffers that repair
inserted (``net13034``: 72 loads, 56.6 to 62.3 fF at SS on the placement estimate, spanning 68 x 42 um). Their
slew reads 0.72 ns at SS, 0.74 ns at TT and 0.77 ns at FF, nearly the same at every corner, and
``repair_design`` in the ECO's SS session left them; the cause was not found in this run.

ECO on the routed database
--------------------------

``make build/flow/eco_routed.odb`` ran the six corner sessions of ``flow/scripts/eco.tcl`` (eight threads each;
17:26 to 17:46):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After (changed nets on placement estimates)
   * - Flow, FF
     - hold -30.3 ps (220 endpoints, TNS -1.50 ns)
     - 507 ``BUFx2`` and 4 ``HB1xp67``
     - hold +5.0 ps
   * - Flow, TT
     - hold +6.4 ps, setup +81.8 ps
     - none
     - unchanged
   * - Flow, SS
     - setup -61.7 ps (271 endpoints, TNS -3.43 ns), hold +5.8 ps, 369 slew or capacitance violations
     - 328 buffers, 116 cells resized
     - setup +0.1 ps, hold +5.8 ps, 117 slew or capacitance violations (the clock-gate ``SE`` pins)
   * - TAP, FF
     - hold -1.0 ps (2 endpoints)
     - 33 ``BUFx2``
     - hold +5.0 ps
   * - TAP, TT and SS
     - hold +14.0 ps and +25.8 ps
     - none
     - unchanged

The resizer removed the wires of the nets it changed itself (the FF session found none left to clear), and
1,869 nets were open after the last session.

The first route of the changed nets (``eco_route.tcl`` of commit 2e5d3d4: guides for the open nets by a
global route, the routed nets' saved guides restored, 119,711 routed nets keeping their wires) failed like the
first closure run's: the detailed route counted 2,318,639 violations at 40% of iteration 0 and 5,105,273 at
90% (34 minutes), and the kernel stopped it when memory ran out. Keeping the saved guides therefore did not
help; the router's handling of the kept wires is the likelier cause, and it was not found. The second attempt
destroys every signal wire and routes all nets again from their guides.

The second attempt (``eco_route.tcl`` of commit 489a42c: every signal wire destroyed, the guides kept)
routed all nets again on ten threads and ended with no violation. The router counted 53,896 violations after
iteration 0, 9,661 after 1, 8,114 after 2, 296 after 3 and 3 after 4; one violation then stayed through the
guide-tile iterations and went in the last, 0 after 17 iterations. The router took 71 minutes, and the whole
stage 78 minutes with the global route and pin access, at a peak of 49.0 GB resident. ``eco_routed.odb`` holds the
ECO's repairs, and the final database is now filled from it (``finish.tcl``).

Checks on the final database
----------------------------

``make build/flow/final.gds`` filled ``eco_routed.odb`` and streamed the GDS; ``signoff run
signoff/mimas_wdf.toml -j 12 --out build/signoff/full`` then ran on it (commit c9a0762, started 20:19). Beside
it, niced, ran the project's checks on the same database and netlist:

- ``make -k own-checks``: ``check-final`` passes every item (SLVT 0 of 120,070 cells, RVT 85.21%, LVT
  14.79%; utilization 58.84% after routing; keep-out free of cells and of wires below M5; 16 chains traced with
  one lockup latch); ``scan-shift`` passes all 16 chains; ``reset-x`` passes in all three reset orders;
  ``power-mbist`` passes (the workload is the worse case); each ``-bad`` input fails as it must.
- ``make final-test``: 6 of 6 (test setup, lockup latches, scan shift through all 16 chains, the MBIST bench
  through the TAP, and the stuck-at-1 fault read as a fail of group 1 alone), in 8.4 minutes. It rewrote
  ``doc/scan/scan_order.txt`` from this database.
- ``make views check-views``: 29 checks pass; the SS and FF models lie within 0.001 ps of flat timing without
  derates.

Sign-off results as they came in:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, structure, bench, design, coverage, equiv, gatesim, drc, mutants, power,
       placement, lvs, grid, macros, crossings, parasitics, corners
     - pass
   * - ``rtl``
     - 7 of 8 items pass; the one failure is the pending row itself ("nothing fails under the pending row"),
       so the row was removed
   * - ``ir``
     - 2 of 3 items pass, the failure again only the pending row, which was removed: VDD 1.65% (10.4 mV),
       VSS 1.87% (11.8 mV) at the workload against 2.4%; the first closure layout read 3.21% on VSS

The whole run ended after 98.7 minutes with ``SIGNOFF FAIL``, 24 checks passing; failed: ``rtl``, ``ir``
(each only on its pending row, both removed), ``clocks``, ``record``; open under ``signoff/pending``:
``slack``, ``electrical``; not applicable: frozen, antenna, levels, faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -43.3 ps at SS in the functional, TAP and MBIST modes (117 endpoints, TNS -1.11 ns), worst
       ``u_tracker.beat_hit_last[0]_reg`` to ``place_context[4]_reg``; hold -7.0 ps at FF (6 endpoints,
       ``tms`` to ``u_tap.state[2]_reg``) and -6.7 ps at FF in shift and capture (43 endpoints,
       ``rsp_data[100]`` to ``u_tracker.west_data[100]_reg``); every other mode and corner meets hold. Before
       the ECO the routed database read -61.7 ps and -30.3 ps.
   * - ``electrical``
     - 179 pins over the slew limit at SS, 178 at TT, 215 at FF, worst the clock-gate ``SE`` pins
       (``_161930_/SE``, 622.6 ps at SS); 372 at SS before the ECO
   * - ``clocks``
     - 38 of 43 items: 2 of 28,911 clock pins at 74.4 ps at TT in every mode
       (``u_bank1.u_data0.read_data[96]_reg/CLK``), against 60 ps
   * - ``record``
     - 20 of 21 items: the hold figure (-0.0070 ns) differs from the one recorded for the first closure layout
       (-0.0299 ns); ``signoff run --only slack --record -j 12`` on the same database (26 minutes) renewed the
       setup and hold figures in ``runs/signoff.csv``; its other figures stay those of the first closure layout,
       which lie within 2% of this run's

The ECO's SS session read +0.1 ps on placement estimates of the changed nets; after every net was routed
again from its guides, sign-off reads -43.3 ps. The worst setup path is the one that global routing and the
first closure run named (``beat_hit_last`` through the OR trees of the tracker's selection logic), where logic
depth and not only skew is the cause; restructuring it in the RTL is the next step for setup, not done here.
