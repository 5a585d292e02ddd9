Fifth closure run: every stage from an empty build folder in one ``make signoff``
=================================================================================

The fifth closure run rebuilds the design from a clean clone of commit d8fc51f (the scripts of the fourth
closure run, RTL a03adc0) with ``build/`` linked to a new, empty folder, in one command:
``make -j3 signoff`` (eight OpenROAD threads a session, ten in detailed routing, as the scripts set them;
sign-off at ``-j 8``, the Makefile's default). It started at 15:18 UTC. Nothing was copied in from an earlier
build folder: the touch-up's list of pins without an access point (``touchup_access.txt``) starts empty, so
the rule's own loop finds them. The commits after d8fc51f up to 89a12e9 add only ``make pin-hold``, a report
target that no stage reads, and documents; the commit that records this run's sign-off also changes
``touchup.tcl`` (design review E10), so from it on the touch-up and the stages after it are due again.

Stages
------

Times are UTC, from the logs' dates in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result, and how it compares with the third and fourth closure runs
   * - Synthesis to floorplan
     - 15:18 to 15:20
     - 99,794 cells, 29,843 um2 with the macros (``synth_stat.txt``)
   * - Power grid, scan swap, placement, scan stitch, clock gates, clock trees, balance
     - 15:20 to 15:38
     -
   * - Setup repair after the trees, hold repair at FF
     - 15:38 to 15:43
     - setup after the trees -110.5 to -17.6 ps at SS on placement parasitics; hold TNS 0 at FF
   * - Global route
     - 15:43 to 15:59
     - no overflow (27.12% of the tracks, 1,473,604 um); worst setup -24.4 ps after repair. Every figure of
       the log's summary lines equals the third closure run's
   * - Detailed route (ten threads)
     - 15:59 to 17:23
     - 0 violations after the router's own end (52,518 after iteration 0, 9,922, 7,856, 174, 3, 1, 1, 0);
       77 minutes, peak 47.8 GB. The third closure run read 52,613 after iteration 0 and 7,732 after
       iteration 2 on the same global route, so the router's result at ten threads does not repeat exactly,
       and the later stages differ a little from the fourth closure run's
   * - ECO sessions (eight, one corner and mode each)
     - 17:25 to 17:50
     - SS: setup -61.5 to +15.0 ps (294 endpoints; third run -66.1 to +14.9); FF: hold -19.8 to +5.0 ps
       (191 endpoints, 509 hold buffers; third run 196 endpoints, 507)
   * - ECO route (every net again, ten threads)
     - 17:50 to 19:20
     - 0 violations (52,974 after iteration 0, 9,565, 7,284, 205, 10, 0); peak 47.8 GB
   * - VT steps (SS, FF, TT)
     - 19:20 to 19:29
     - SS: 361 RVT cells to LVT, setup -48.5 to +10.0 ps (third run: 288 cells, -22.1 to +10.1 ps); FF: one
       LVT cell on a hold path to RVT, hold -3.6 to -1.5 ps on the flow constraints; TT: nothing
       (hold +9.8 ps); 362 cells differ from the routed database's masters
   * - Touch-up find (six sessions, three at a time)
     - 19:29 to 19:36
     - worst hold at FF: func, tap and mbist -2.2 ps (5 endpoints), shift -4.6 ps, capture -1.5 ps; func at
       TT +9.8 ps, one clock pin over 55 ps (``u_bank2.entry1[66]_reg/CLK``, 69.0 ps, as in the fourth run).
       57 pins under 5 ps in the functional modes (fourth run: 67); none of the pins that read under 10 ps
       and were left (macro write-data pins and pins under the setup guard) reads under 5 ps
   * - Touch-up edit and route
     - 19:37 to 21:15
     - 57 delay cells (51 HB1xp67, 6 HB2xp67) and the one register moved; 118 nets changed, 61 of them had
       wires; ``touchup_access.txt`` empty at the start. The first attempt stopped at 19:57 on DRT-1231
       (``u_scheduler.link[3201]_reg/D`` without an access point), the second at about 20:25 on
       ``u_tracker.chain_tag[88]_reg/D``; the rule listed each pin, cleared its net's wires and started the
       next attempt (the third at 20:27). Neither pin is one of the fourth run's three, and neither net was
       edited: ``u_scheduler.link[3201]_reg/SI`` stood in the plans at 7.3 ps, above the edit margin, so a
       delay cell placed beside the register is the likely cause of its D pin's lost access (not checked).
       The third attempt ended with 0 violations (291 after iteration 0, 120, 116, 3, 2, 2, 0; 41 minutes,
       peak 47.8 GB); legalization moved cells 29.2 um in all
   * - Fill and GDS
     - 21:15 to 21:16
     - 151,123 fill cells; 225,270 patch shapes in ``final.def``

Sign-off half
-------------

``signoff run signoff/mimas_wdf.toml -j 8 --out build/signoff/full``, started by ``make signoff`` at 21:16 UTC
on the rebuilt database. Results in the order they ended, as printed by the command:

- pass: lock, rebuilt, size, structure, bench, design, coverage, equiv, crossings, placement, gatesim, grid,
  ``lvs`` (7 of 7, 1,722 s), ``drc`` (3 of 3, 1,875 s), mutants, rtl, macros, power, parasitics,
  ``electrical`` (31 of 31), corners; not applicable: frozen, antenna.
- ``slack``: FAIL, 112 of 114 items::

      fail hold/shift/FF: -0.000641 ns (at least 0), cmd_data[123] to u_intake.command_data[123]_reg/D; 1 of 63569 endpoints miss, by 0.000641 ns in all
      fail hold/capture/FF: -0.000641 ns (at least 0), cmd_data[123] to u_intake.command_data[123]_reg/D; 1 of 63569 endpoints miss, by 0.000641 ns in all

  From ``timing/shift/FF/hold.rpt``: the input arrives at 279.1 ps, ``input27`` (BUFx2) and the ECO's
  ``eco_port_hold_1115468`` (BUFx2) bring it to 328.7 ps at the D pin, against a required 329.4 ps (clock at
  317.1 ps, 8.0 ps of uncertainty, 4.3 ps of library hold). Every other setup and hold item passes. The
  touch-up's capture plan had listed the pin at -0.2 ps and the functional plans at +7.4 ps, and the edit
  session skipped it as one that a scan mode alone lists: design review E10, the cause and the change to
  ``touchup.tcl``.

Verdict
-------

The command ended at 23:14 UTC (exit 2): ``SIGNOFF FAIL mimas_wdf (not signed off): 28 passed; failed: slack,
clocks; not applicable: frozen, antenna, levels, faults``. ``routing`` passed (6 of 6, 6,688 s), as did ``ir``,
``sdc``, ``constrained``, ``exceptions``, ``goals`` and ``record``. ``clocks`` failed 3 of 43 items::

      fail port_skew/func/SS/clk: 0.044473 ns (at most 0.04444), u_intake.command_data[83]_reg/CLK at 0.4216, mean 0.3772; 2 of 1001 port registers over

(the same in tap and mbist). The fourth closure run met it; its cause was not read further. The project's
checks (``check-final``, ``scan-shift``, ``reset-x``, ``power-mbist``) and ``final-test`` passed on this
database, run beside the sign-off from the same clone (21:27 to 22:02 UTC, exit 0). ``.ci/run`` from a clean
clone of 265499e with an empty HOME passed in 704 s beside it.

Reading of one pin (design review E9)
-------------------------------------

``make pin-hold PIN='u_bank2.entry1[199]_reg/D' PIN_MODE=capture`` on the fourth closure run's database
(``build/flow``, scripts of 704abc2), before the touch-up (``PIN_DB=eco_routed.odb``,
``PIN_MASTERS=vt_tt.masters``) and after it (``touchup.odb``), lines of the two reports::

    before  7  20.0236  41.9664  17.7166  325.6132 v _127181_/Y (INVx3_ASAP7_75t_R)
                        55.6120  12.0087  337.6219 v u_bank2.entry1[199]_reg/D (SDFHx1_ASAP7_75t_R)
                                 -0.1147  333.5592   library hold time
                                           4.0628   slack (MET)
    after   7  12.4276  26.7886  15.5495  323.5597 v _127181_/Y (INVx3_ASAP7_75t_R)
            1   0.6027   8.3747  21.3219  344.8816 v touchup_hold_2015789/Y (HB1xp67_ASAP7_75t_R)
                         8.3761   0.0383  344.9199 v u_bank2.entry1[199]_reg/D (SDFHx1_ASAP7_75t_R)
                                  7.1522  340.8779   library hold time
                                           4.0420   slack (MET)

The capture clock reads 350.6 ps at the register in both, and the clock nets' wires are the same length in
``eco_routed.odb`` and ``final.odb`` (``clknet_7_47__leaf_core_clk`` 104.3 um, ``_091575__group31``
20.5 um), so the 7.3 ps that the cell adds to the arrival is met by the 7.3 ps rise of the hold requirement.
