Fourth closure run: the router's patches kept, and a touch-up ECO on the routed wires
=====================================================================================

The fourth closure run keeps the third closure run's routed database (``build/flow/eco_routed.odb``, RTL
a03adc0, scripts of 1c3b29b up to the ECO route, ``runs/closure_3.rst``) and runs again every stage after it,
with the changes below. Every figure up to the ECO route is the third closure run's.

Cause read in the third closure run's sign-off
-----------------------------------------------

DRC and the router's rule check
  The third closure run's sign-off failed ``drc`` (V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M2.S.2) and
  ``routing`` (corner spacing on M2 to M6) although the detailed router had ended at 0 violations. A DEF
  written from ``eco_routed.odb`` holds 224,783 patch shapes in its wires (``RECT`` entries beside the vias,
  such as ``NEW M2 ( 10521 176265 ) RECT ( -23 -9 0 9 )``, the M2 that extends a V1 and V2 stack); the final
  DEF of the third closure run held 5 ``RECT`` entries, all of them the keep-out's blockages. The VT stage,
  new in that run, read the routed database, ran ``extract_parasitics`` and wrote the database from the same
  session, and extraction drops the router's patches from the wires in memory (sign-off's notes on
  ``routing``). Design review E6 is corrected to this cause.

Changes
-------

``flow/scripts/vt_swap.tcl``, ``flow/scripts/vt_apply.tcl``
  Each VT step reads ``eco_routed.odb``, gives it the earlier step's masters, and writes only the list of
  masters that differ from the routed database's (``vt_ss.masters``, ``vt_ff.masters``, ``vt_tt.masters``);
  no session that extracts writes a database.

``flow/scripts/touchup_find.tcl``, ``flow/scripts/touchup.tcl`` (new stage, ``make`` target ``touchup.odb``)
  Six find sessions (func, tap, mbist, shift and capture at FF; func at TT), each on the routed database with
  the VT masters, extracted and timed with that sign-off mode's constraints, one corner loaded, list the data
  pins under 10 ps of hold and the registers whose clock pin reads over 55 ps at TT. The edit session reads
  the routed database, puts a delay cell (HB1xp67 to HB4xp67, RVT, by the shortfall) in front of each listed
  pin under 5 ps, where a functional mode's plan found at least 300 ps of setup at FF on it, moves each listed
  register to the median place of its clock net's other loads, legalizes the new and moved cells alone,
  clears the wires of the changed nets, lays guides for them and routes in detail with every other net's
  wires, patches and guides kept. Nothing is extracted in that session.

``flow/scripts/finish.tcl``
  Fills ``touchup.odb`` and stops if the final DEF holds fewer than 1,000 patches.

Results
-------

VT stage (``vt_ss``, ``vt_ff``, ``vt_tt``, eight threads, 07:58 to 08:14 UTC)
  The same swaps as in the third closure run: 288 RVT cells to LVT at SS (setup -22.1 to +10.1 ps); at FF one
  swapped cell back to RVT and one LVT buffer of the flow's on the ``tms`` path to RVT (hold -3.9 to
  +0.4 ps on the flow constraints); nothing at TT (hold +13.1 ps). 288 cells differ from the routed
  database's masters.

Sign-off of the database with its patches, before the touch-up (run A)
  ``signoff run`` from a copy of the configuration whose ``[files]`` name a copy of this database
  (``final.odb`` and ``final.gds`` of ``vt_tt.masters`` filled, 224,783 patches), ``-j 12``, 08:16 UTC:

  - ``drc``: every rule passes; the only failure is the pending row itself ("nothing fails under the pending
    row"), so the row is removed. 71,915 markers lie in 18 rules that stock blocks break too, and are not
    judged.
  - ``lvs``: 7 of 7 pass.
  - ``routing``: every rule passes in the router's check (5,928 s); the only failure is the pending row
    itself, so the row is removed.
  - ``slack``: hold -2.7 ps at FF in func, tap and mbist (4 endpoints, ``tms`` into ``u_tap.state[2]_reg``);
    setup met; shift and capture met.
  - ``clocks``: 1 of 28,911 clock pins at 67.33 ps at TT in every mode (``u_bank2.entry1[66]_reg/CLK``).
    Its clock net has two loads; the gate copy ``_161929__group18`` and ``u_bank2.entry1[229]_reg`` sit north
    of the macro ``u_bank2.u_data1.u_ram`` and the register 20 um west of them, and the routed net runs up to
    y = 230.9 um and back, about 80 um of M2 and M3. The ECO's TT session had skipped it, since it moves a
    register only where its net has two other loads or more.
  - every other check passes: ``SIGNOFF FAIL`` (the two pending rows), 26 checks pass; open: ``slack``,
    ``clocks``.

Touch-up find sessions (``touchup_find.tcl``, two or three at a time on four threads, 08:38 to 09:00 UTC)
  The first version stopped with a segmentation fault in ``get_property`` on a path object after a pin query
  had run a new search; the endpoints and slacks are now read before any other query. On the database with
  the VT masters (setup and hold as sign-off's run A: func at FF -2.7 ps on the same four endpoints):

  .. list-table::
     :header-rows: 1

     * - Session
       - Worst hold
       - Data pins under 10 ps (under 5 ps)
     * - func, tap, mbist at FF
       - -2.7 ps
       - about 1,250 each (67)
     * - shift at FF
       - -4.7 ps (``tms`` into ``u_tap.state[2]_reg``; sign-off's shift mode read +0.6 ps there)
       - 19 (6)
     * - capture at FF
       - +0.6 ps
       - 1,274 (67)
     * - func at TT
       - +13.0 ps; one clock pin over 55 ps (``u_bank2.entry1[66]_reg/CLK``, 67.3 ps)
       - none

  A delay cell in front of every pin under 10 ps would have meant about 1,300 new cells and their nets, so
  the edit session takes those under 5 ps: 68 pins, of which one (``u_tracker.west_data[222]_reg/D``, 4.5 ps)
  only a scan mode listed, where the setup guard means nothing, and it was left. 67 delay cells (62 HB1xp67,
  5 HB2xp67 on ``u_tap.state[2]``, ``[6]``, ``[8]``, ``[11]`` and ``[12]``) and one moved register.

Touch-up edit and route (``touchup.tcl``, 09:00 to 11:49 UTC)
  Legalization moved only the new cells and the moved register (largest move 1.6 um); 137 nets changed, 70 of
  them had wires. The global route laid guides for those 137 nets alone (930 um).

  - The first attempt ran on eight threads beside run A's sign-off; the router stopped on DRT-1231 (pin
    ``u_drain.landed_queue[8][16]_reg/SE`` without an access point). The second, on four threads, was killed
    by the kernel for memory at 20% of its first iteration (36.8 GB, with the sign-off's ``routing`` check
    beside it); the router's memory did not fall with the thread count. The attempts after that ran on eight
    threads with no sign-off beside them (one scratch session of four threads ran beside the last, and
    swap reached 13.6 GB).
  - The Makefile rule now repeats the session while the log names new pins without an access point, and
    clears their nets' wires. The first pin was written into ``touchup_access.txt`` by hand from the first
    attempt's log, as the rule would have written it; after that ``u_tracker.head_remaining[243]_reg/SE`` and then
    ``u_drain.landed_queue[32][14]_reg/SI`` stopped two attempts; the third route ended with 0 violations
    (347 after iteration 0, 164, 128, 2, 2, 0; 34 minutes, peak 47.8 GB). None of the three nets was touched
    by an edit; two are scan-enable nets.

Final database (``finish.tcl``, ``stream_def.py``, the stream)
  224,853 patches in ``final.def`` (the routed database's 224,783 and the new nets' own); fill and GDS at
  11:51 UTC.

Project's checks and views on the final database (704abc2), beside the sign-off, niced
  - ``make -k own-checks final-test``: every item passes (SLVT 0 of 120,850 cells, RVT 85.12%, LVT 14.88%;
    utilization 58.96% after routing; keep-out free; ``scan-shift`` all 16 chains; ``reset-x`` in all three
    reset orders; ``power-mbist``: MBIST group 1 draws 74.11 mW against the workload's 92.73 mW, ratio 0.799);
    each ``-bad`` input fails as it must; ``final-test`` 6 of 6 (exit 0).
  - ``make -k views check-views check-views-bad``: every view written; 29 checks pass, the SS and FF models
    lie within 0.001 ps of flat timing without derates, and both bad inputs are refused (exit 0).
  - The touch-up find script in its check mode on ``touchup.odb``, functional mode at TT: setup +91.4 ps,
    hold +14.6 ps, no clock pin over 55 ps and no data pin under 10 ps of hold.

Sign-off of the final database (run B)
  ``signoff run signoff/mimas_wdf.toml -j 12 --out build/signoff/full --record`` at commit 704abc2, 11:51 to
  13:31 UTC, with the project's checks and views beside it:

  .. list-table::
     :header-rows: 1

     * - Check
       - Result
     * - lock, rebuilt, size, structure, bench, design, coverage, equiv, gatesim, mutants, rtl, crossings,
         placement, grid, power, ir, macros, parasitics, corners, electrical, sdc, constrained, exceptions,
         goals
       - pass
     * - ``drc``, ``lvs``
       - pass (3 of 3, 7 of 7)
     * - ``routing``
       - pass, 6 of 6 (5,506 s)
     * - ``slack``
       - every timing item passes: setup +9.6 ps at SS, hold +4.0 ps at FF, +14.6 ps at TT, +15.3 ps at SS
         (worst over the five modes); the one failure is the pending row ("nothing fails under the pending
         row: remove the row")
     * - ``clocks``
       - every clock item passes (no clock pin over 60 ps at TT); the one failure is the pending row
     * - ``record``
       - 19 figures written to ``runs/signoff.csv`` (cell area 20,895 um2, wire 1,249,340 um, 91.35 mW)

  Verdict: ``SIGNOFF FAIL``, 27 checks passing; failed: ``slack`` and ``clocks``, on their pending rows alone.
  Both rows were removed at commit 6e2333a, and ``signoff run --release`` was started on a clean clone of that
  commit with ``build/`` linked to the same build folder (README, Release 1.0).

CI
  ``.ci/run`` from a clean clone of 704abc2 with an empty HOME: passed in 630 s beside the sign-off run.

Release run
  ``signoff run signoff/mimas_wdf.toml -j 12 --release --out build/signoff/release`` on a clean clone of commit
  6e2333a (``signoff/pending`` empty), ``build/`` linked to the build folder of this run, 12:51 to 14:23 UTC,
  beside run B's last checks and a CI run: ``SIGNOFF PASS mimas_wdf: 30 passed; not applicable: frozen,
  antenna, levels, faults``. Commit 6e2333a is tagged ``v1.0``. ``.ci/run`` from a clean clone of f068636 with
  an empty HOME passed in 595 s.
