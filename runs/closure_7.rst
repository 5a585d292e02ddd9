Seventh closure run: the injection fix, scan_en timed in capture, and late port groups advanced
============================================================================================

The seventh closure run lays out the RTL with the ECC injection fix of commit ca5b862 (``response_tracker``: an
armed ``ECC_INJECT`` skips only a beat with its own parity error), with ``scan_en`` free in the capture mode's
constraints so that sign-off and the ECO's capture session time it from ``tck`` to every SE pin, and with two
changes to the tree's port balance. The machine is a new one of the same kind (15 cores, 47 GB); its build
folder was empty, and a 32 GB swap file was added by hand before the run for the detailed router (design
review E11). ``make -j3 signoff`` started on a clean clone of ca5b862 with ``build/`` linked to an empty folder
at 17:47 UTC, and again from the balance stage on 4922c18 at 18:41 (below).

Port balance
------------

The sixth closure run's routed database read the latest port register, ``u_intake.command_data[83]_reg``,
32.5 ps after the mean, where the tree's port balance had read its group 18.2 ps after it on the placement
estimate, while the earliest moved by about 1 ps. The balance moved a late group's clock gate one level up only
past 30 ps. Commit ca5b862 takes late groups from 15 ps (``port_balance_late_limit``) and leaves early ones at
30 ps. Its first balance in this run read (``clock_balance.log``)::

    balance_ports: 1001 clk port registers, worst 26.7 ps from the mean, 0 more than 30 ps early, 52 more than 15 ps late
    balance_ports: 2 clock gates of late port registers moved one level up
    balance_ports: 1001 clk port registers, worst 26.7 ps from the mean, 0 more than 30 ps early, 12 more than 15 ps late

The two gate copies ``_090815__group3`` and ``_090815__group5`` (46 ``u_intake.command_data`` registers) moved,
but six ``u_drain.buffer_head`` registers stayed 25.3 to 26.7 ps late: they hang on two leaves of the register
tree (``clknet_leaf_70_core_clk_regs``, ``clknet_leaf_123_core_clk_regs``) with no gate to move. The run was
stopped in the setup repair after the tree, and commit 4922c18 moves such a register's own clock pin to its leaf
buffer's input net. The balance of the run from 4922c18::

    balance_ports: 2 clock gates and 6 registers of late port registers moved one level up
    balance_ports: 1001 clk port registers, worst 22.0 ps from the mean, 0 more than 30 ps early, 6 more than 15 ps late

The six left are ``u_intake.command_data[12..20]`` on ``_090815__group9``, 15.1 to 15.6 ps late.

Stages
------

Times are UTC, from the logs' dates in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to floorplan
     - 17:47 to 17:52
     - 99,655 cells, 29,845 um2 with the macros (``synth_stat.txt``)
   * - Power grid, scan swap, placement, scan stitch, clock gates, clock trees
     - 17:52 to 18:14
     - 22 minutes, against 31 to the balance on the sixth run's machine
   * - Balance (4922c18)
     - 18:41 to 19:01
     - as above
   * - Setup repair after the trees
     - 19:01 to 19:08
     - worst setup -121.2 ps before repair, -16.7 ps after it at SS on placement estimates
   * - Hold repair at FF
     - 19:08 to 19:20
     - 8,703 hold buffers, worst hold +0.7 ps
   * - Global route
     - 19:20 to 19:56
     - no overflow (27.10% of the tracks, 1,473,626 um); worst setup -106.2 ps before repair, -27.5 ps after it
       (TNS -0.25 ns; sixth run -10.5 ps, fifth -24.4 ps)
   * - Detailed route (ten threads)
     - 19:56 to 23:15
     - 0 violations after the router's own end (53,264 after iteration 0, 9,260, 7,316, 202, 2, then 1 until
       the last of 17 iterations; sixth run 53,172, 10,070, 8,308, 191); 3 hours 3 minutes, peak 47.7 GB by
       the router's count, up to 12 GB swapped beside CI
   * - ECO sessions FF and TT
     - 23:15 to 23:37
     - FF: hold -24.6 to +5.0 ps (305 endpoints, 1,130 buffers); TT: 133 registers moved for clock slew
   * - Session stop
     - 23:40
     - the run stopped with the machine's session during the ECO's SS session; the build folder was kept

Port registers on the routed database
-------------------------------------

``make port-skew FLOW_DIR=... PORT_DB=.../routed.odb OPENROAD_THREADS=4`` (func at SS, before the ECO),
beside the ECO's first session::

    port_skew: routed.odb func SS: 1001 port registers (0 without a clk latency), mean 377.7 ps, latest +48.8 ps, earliest -23.5 ps, worst 48.78 ps
    port_skew: 25 port registers farther than 30 ps from the mean
    port_skew: 12 port registers farther than 35 ps from the mean
    port_skew: 9 port registers farther than 40 ps from the mean
    port_skew: 6 port registers farther than 44.44 ps from the mean

So the changed balance made the latest port register worse on the routed wires (+48.8 ps, against +32.5 ps in
the sixth run's routed database), although it read 15.6 ps on the estimate: six registers are past the limit
before the ECO. The script then stopped with a Tcl error while it listed the registers past 35 ps (``can't use
non-numeric string as operand of "/"``): in this OpenROAD, ``dbWire getLength`` returns a pointer to a 64-bit
integer rather than a number. The script now prints such a length as not readable and goes on. Run again on the
same database, it lists the registers past 35 ps::

    port_skew:  +48.78 ps u_intake.command_data[12]_reg (cmd_data[12]) on _090815__group9 (7 pins), driver _161029__group9 ICGx5_ASAP7_75t_L, fed by clknet_leaf_8_core_clk
    (command_data[13], [16], [18], [19], [20] on the same gate, +47.7 to +48.5 ps)
    port_skew:  +41.94 ps u_intake.command_data[14]_reg (cmd_data[14]) on _090815__group8 (4 pins), driver _161029__group8 ICGx3_ASAP7_75t_L, fed by clknet_leaf_8_core_clk
    port_skew:  +37.32 ps u_intake.command_data[127]_reg (cmd_data[127]) on _090815__group12 (4 pins), driver _161029__group12 ICGx3_ASAP7_75t_L, fed by clknet_leaf_43_core_clk

The latest register's clock path (SS, ps)::

    Fanout   Cap   Slew   Delay    Time   Pin
       6    29.70  16.91  32.79  1179.39 ^ clkbuf_7_2__f_core_clk/Y (BUFx24_ASAP7_75t_L)
       4     7.28  17.74  71.08  1250.48 ^ clkbuf_leaf_8_core_clk/Y (BUFx16f_ASAP7_75t_L)
       6     5.23  20.58  27.23  1277.70 ^ _161029__group9/GCLK (ICGx5_ASAP7_75t_L)
                   20.91   1.34  1279.04 ^ u_intake.command_data[12]_reg/CLK (SDFHx1_ASAP7_75t_R)

The gate copy ``_090815__group9`` was not moved by the balance (15.6 ps after the mean on the estimate, just
past the 15 ps limit only after the other two moves, which the balance does not measure again). Its leaf buffer
``clkbuf_leaf_8_core_clk`` counts 71.1 ps against 27 to 33 ps on other leaves: as in the sixth run
(``clkbuf_leaf_9_core_clk``, 50.1 ps), the wire from ``clkbuf_7_2__f_core_clk`` to a leaf buffer at the West
edge reads 20 to 40 ps more on the extracted wires than on the M5 estimate. The two gates that the balance moved
now hang on that same net, so its wires may have grown; that was not read. The balance on placement estimates
cannot see this wire, so a lower late limit does not cure it. The next step is to read the leaf buffers' input
wires (their layers and lengths) at the West edge on the routed database, and to balance the port registers on
a parasitic estimate that shows that wire (for example from the global route), or to mend it after routing.

``make scan-en-timing`` on the same database (extracted, FF): setup at all 33,078 SE pins, worst +3,397.9 ps,
and hold, worst +16.4 ps; none below 0.

scan_en in capture mode
-----------------------

``make scan-en-timing`` (``flow/scripts/scan_en_timing.tcl``) times the capture mode's constraints at one
corner and reads the setup and hold slack at every SE pin, whose only fan-in is ``scan_en``. On this run's
``post_cts.odb`` (placement estimates, clock wires on M5), beside the detailed route:

.. list-table::
   :header-rows: 1

   * - Corner
     - SE pins
     - Worst setup
     - Worst hold
   * - FF
     - 33,078
     - +4,019.0 ps
     - +16.9 ps (``u_drain.landed_queue[7][22]_reg/SE``)
   * - SS
     - 33,078
     - +2,648.5 ps (``u_intake.command_data[145]_reg/SE``)
     - +46.4 ps

No pin fails. The setup path runs through about 45 buffers of the ``scan_en`` net (1.9 ns at FF), which
leaves it 2.6 ns of the 6 ns that the 40% budget gives. The hold path is the shortest branch, behind the two hold
buffers that the flow's hold repair put after the input (the flow's own mode leaves ``scan_en`` free). The
same reading on the routed and final databases is still to be made.

Resumed on 25 December
----------------------

The build folder was found whole on the same machine the next day (swap file still on), and the run went on
from the ECO's SS session on a clean clone of main, with ``build/`` linked to the same folder. Two things were
done to the folder by hand before that, and nothing else:

- Since ``design.json`` had gained a bench entry (commit 44cb313), its content stamp sent ``make`` back to
  synthesis. The first start was stopped at once, but its synthesis ran on to the end and wrote ``synth.v`` at
  00:59 UTC. Every one of that file's 99,655 instances is in ``floorplan.odb`` with the same master (the 11,024
  others are tap and end cells), so the file's date was set back to 17:52 UTC and the design.json stamp's to
  17:47. Commit 125e612 makes synthesis depend on design.json's file list alone (``stamps/rtl_files.txt``),
  whose stamp was written with the same list and dated 17:47.
- Nothing was copied into the folder.

``make build/flow/eco_capture_ff.odb OPENROAD_THREADS=8`` ran the remaining six ECO sessions on the scripts of
b606370 (the ECO scripts are those of 4922c18), then ``make -j3 build/flow/touchup.odb OPENROAD_THREADS=5`` on
35c14e4, which adds the port session below before the ECO route and a port plan to the touch-up.

.. list-table::
   :header-rows: 1

   * - Session
     - End (UTC)
     - Result
   * - SS
     - 01:08
     - setup -100.8 to +1.2 ps (142 endpoints), 48 to 3 slew or capacitance violations, 276 buffers
   * - TAP at FF, TT, SS
     - 01:14, 01:20, 01:26
     - FF: hold -0.9 to +5.0 ps, 124 buffers; TT and SS: nothing to repair. At SS the TAP mode reads setup
       -0.6 ps at one endpoint (``drain_ready`` to ``u_drain.buffer_head[0]_reg/D``, whose clock arrives at
       327.5 ps); sign-off modes repair hold alone, so it is left to the VT step and sign-off
   * - Shift, capture at FF
     - 01:32, 01:38
     - hold +3.8 to +5.1 ps (6 buffers) and -0.4 to +5.0 ps (181 buffers)
   * - Port session (``eco_ports.tcl``)
     - 01:48
     - see below
   * - ECO route (every net again, ten threads)
     - 01:48 to 04:49
     - 3,770 open nets got guides; 54,020 violations after iteration 0, then 9,758, 7,797, 143, 4, and 1 from
       the sixth to the last of 64 iterations: one M2 spacing violation between ``net14065`` and the macro
       ``u_bank2.u_data1.u_ram`` at (53.02, 157.79) um. Peak 47.8 GB by the router's count, up to 12 GB swapped
   * - VT steps SS and FF
     - 04:57, 05:03
     - SS: setup -42.2 to +2.2 ps on the flow constraints, 374 RVT cells to LVT; FF: hold -16.5 ps at 13
       endpoints on the flow constraints, no cell set back (left to the touch-up)

Port registers on the routed wires
----------------------------------

The cause of the late port registers is read on ``routed.odb``. The fan-out buffer ``clkbuf_7_2__f_core_clk``
stands at (42.2, 64.3) um, just east of the context RAM (x 24.3 to 41.0 um, y 4.3 to 88.3 um), and its net
feeds four leaf buffers and two gate copies west of the RAM. Its routed wire (a dump of the net's wire
segments) runs north on M5 from the driver to y = 91.2 um, west on M4 along y = 91.8 um above the RAM's top,
down on M5 at x = 19.6 um, and on through the West loads to ``clkbuf_leaf_8_core_clk`` at (19.9, 45.1) um: about
112 um of wire from the driver to that leaf (M5 65 um, M4 40 um, M3 10 um, M2 4 um in the whole net) for 41 um
between the two pins. The placement estimate draws the same net as a straight Steiner tree on M5 across the
RAM. So the registers behind these leaves read 20 to 35 ps later on the extracted wires than the balance saw.

``flow/scripts/eco_ports.tcl`` (commit 125e612) reads the ECO's last database at SS with its routed wires
extracted and the functional mode's constraints, as sign-off reads the port registers, and moves the clock
gate of each port register later than 30 ps one tree level up, as the balance does. Tried first on
``routed.odb`` in a scratch folder, it read the same figures as ``make port-skew`` (mean 377.7 ps, latest
+48.8 ps, 25 registers later than 30 ps). In the run, on ``eco_capture_ff.odb`` (21 clock nets without wires,
cleared by the TT session's register moves, timed on their placement estimate)::

    eco_ports: 1001 port registers, mean 376.7 ps, latest +47.4 ps, earliest -28.2 ps, 18 later than 30 ps
    balance_ports: 5 clock gates and 0 registers of late port registers moved one level up
    eco_ports: wires of clknet_7_2__leaf_core_clk cleared (7 pins, now 12)

The five gate copies (``_090815__group8``, ``group9``, ``group11``, ``group12``, ``group16``, all
``u_intake.command_data`` and ``command_parity`` input registers) now hang on ``clknet_7_2__leaf_core_clk``,
whose wire is laid again by the ECO route with the other changed nets. A ``command_data`` register takes its data
from its port through buffers alone (the fifth run's hold report of ``command_data[123]``), so the earlier
clock leaves a wide setup slack on that input; the parity registers' inputs were not read. The hold of the
paths that these registers launch shrinks by the same amount and is read again by the touch-up.

The touch-up gains a port plan (commit 0fe406f): the functional mode at SS on the routed database lists the
port registers still later than 38 ps, and their gates move one level up in the touch-up's edit, with the hold
plans found after those moves. On ``routed.odb`` in a scratch folder it listed ``_161029__group9`` and
``_161029__group8``; a scratch copy of ``touchup.tcl`` that stops before routing made the two moves and cleared
the two clock nets. The same scratch showed that ``insert_buffer`` adds nothing, with a warning only, for a pin
name that it cannot find, while ``touchup.tcl`` printed the delay cell as placed; ``touchup.tcl`` now stops
where fewer cells are added than planned (seen to stop on that scratch plan).

Read on the ECO's routed database, before the VT steps (``make port-skew PORT_DB=build/flow/eco_routed.odb
OPENROAD_THREADS=4``, func at SS, extracted)::

    port_skew: eco_routed.odb func SS: 1001 port registers (0 without a clk latency), mean 377.6 ps, latest +30.9 ps, earliest -23.3 ps, worst 30.91 ps
    port_skew: 15 port registers farther than 30 ps from the mean
    port_skew: 0 port registers farther than 35 ps from the mean

The latest is now ``u_scheduler.out_descriptor0[83]_reg`` (+30.9 ps), which read +30.3 ps on ``routed.odb``
and under 30 ps on the ECO sessions' database, so the port session left it. So the port session brought the latest
port register from +47.4 ps to under 35 ps on the routed wires, against the limit of 44.44 ps and the fifth
run's sign-off reading of 44.47 ps. The touch-up's port plan (38 ps) has nothing to move on this reading.

The ECO route's one violation is left to the touch-up, whose session now clears and routes again every net that
the ECO route's report names (commit e606156). The make was stopped at the start of the VT step at TT (05:03)
to take that change, so that the touch-up's content stamp names the script that runs, and started again
(``make -j3 build/flow/touchup.odb OPENROAD_THREADS=5``).

Touch-up, first start (05:04 to 05:36)
--------------------------------------

The VT step at TT read hold -6.8 ps at one endpoint (flow constraints) and set no cell back. The find sessions
(scripts of e606156) read:

.. list-table::
   :header-rows: 1

   * - Plan
     - Result
   * - ports (func, SS)
     - setup +2.2 ps, hold +5.7 ps; latest port register +30.9 ps, earliest -23.3 ps; nothing to move
   * - func, tap, mbist, capture at FF
     - hold -16.5 ps at 13 endpoints (``u_scheduler.out_descriptor0[7]_reg/SI``, then SI pins of the same unit
       at -9.9 to -0.2 ps); 1,118 to 1,128 pins under 10 ps; the 46 to 49 left unplanned are macro input pins
       at +4.5 to +9.9 ps
   * - shift at FF
     - hold +0.8 ps, 22 pins under 10 ps
   * - func at TT
     - hold -6.8 ps at one endpoint; five registers whose clock pins read over 55 ps:
       ``u_bank0.u_data0.compare_delay[2]_reg`` 282.7 ps and ``u_drain.buffer_head[0]``, ``[5]``, ``[4]``,
       ``[6]`` at 89.4, 88.4, 57.9 and 57.2 ps

The edit session planned 53 delay cells, the five moves and the one net with a violation of the ECO route.
The five registers hang on trunk nets of the register tree: ``compare_delay[2]`` alone on
``clknet_4_3_0_core_clk_regs``, whose driver stands at (71.3, 77.2) um and whose other eight loads are leaf
buffers spread to (177.6, 110.7) um, and ``buffer_head[0]`` and ``[5]`` on ``clknet_4_6_0_core_clk_regs`` with
16 leaf buffers (the port balance moved the ``buffer_head`` registers up from their leaves). The ECO's TT session
had already moved ``compare_delay[2]`` to the median of its net's other loads (285.5 ps before, 282.7 ps
after), so a move does not mend a register on a trunk. The session was stopped in its route's pin access,
and commit 1b33018 gives such a register a clock buffer of its own (BUFx4f, LVT) at its place instead of a
move. A scratch copy of ``touchup.tcl`` that stops before routing put one buffer before ``compare_delay[2]``
and one before the two ``buffer_head`` registers of the same net on ``eco_routed.odb``, and counted them.
The touch-up started again at 05:37 (``make -j3 build/flow/touchup.odb OPENROAD_THREADS=5``), from its find
sessions. Its find at TT planned a clock buffer for ``compare_delay[2]`` but moves for the four
``buffer_head`` registers, since each shares its trunk net with another of them and the rule asked for every
other load to be a buffer. Commit 1242634 counts a register as on a trunk where its clock net also feeds the
tree's own buffers (BUFx12f, BUFx16f, BUFx24), and the touch-up started again at 05:59 from its find sessions.

Touch-up, third start (from 05:59)
----------------------------------

The find sessions (scripts of 1242634) read as in the first start: ports nothing to move; func, tap, mbist and
capture at FF hold -16.5 ps at 13 endpoints with 1,118 to 1,128 pins under 10 ps; shift +0.8 ps; func at TT hold
-6.8 ps at one endpoint, and now a clock buffer for each of the five trunk registers. The edit session
(from 06:15)::

    touchup: 53 delay cells, 0 moves and 5 registers for clock buffers planned, port clock moves in 0 plans, 1 nets with a violation of the ECO route
    touchup: BUFx4f_ASAP7_75t_L (touchup_clock_53) in front of 1 registers on clknet_4_3_0_core_clk_regs
    touchup: BUFx4f_ASAP7_75t_L (touchup_clock_54) in front of 2 registers on clknet_4_6_0_core_clk_regs
    touchup: BUFx4f_ASAP7_75t_L (touchup_clock_55) in front of 2 registers on clknet_4_7_0_core_clk_regs
    touchup: wires of 56 of 112 changed nets cleared
    touchup: wires of net14065 cleared, which the ECO route left with a violation

Its detailed route could not end before the working session did, and was stopped at 06:23 UTC, in its first
iteration, so that a CI run had the machine; the find sessions' plans stayed in the build folder.

Touch-up, fourth start (from 07:23, 25 December)
------------------------------------------------

``make build/flow/touchup.odb OPENROAD_THREADS=5`` on a clean clone of 736a71a, with ``build/`` linked to the
run's folder; the stamps held, so make started at the edit session, with the plans above. The edit session
printed the same edits as the third start (53 delay cells: 1 HB4xp67, 4 HB3xp67, 8 HB2xp67, 40 HB1xp67; the three
clock buffers; net14065 cleared). Legalization moved cells 25.8 um in all, 1.7 um at most.

The router stopped three times on a pin without an access point (DRT-1231), each an SE pin on a scan-enable net
that no edit touched: ``u_bank1.entry2[21]_reg/SE`` (net3544, about 08:00, at 10 to 20% of iteration 0),
``u_tracker.next_slot[187]_reg/SE`` (net3229, about 08:40, at 30 to 40%) and
``u_tracker.tail_context[126]_reg/SE`` (net3226, about 09:02, at 50%). After each, the Makefile's rule listed
the pin in ``touchup_access.txt`` and the next attempt cleared that net's wires too. A scratch session on
``eco_routed.odb`` read a preferred access point stored for each of the three pins, and none of the 446,848
pins of standard cells without one; the three registers stand 30 to 48 um from the nearest new cell. What the
router lacked there was not found. After the third stop the rule was stopped by hand (a watcher's kill also
ended make's loop); the third pin was added to ``touchup_access.txt`` by hand, as the rule would have done, and
make started again at 09:07. The fourth attempt routed: 436 violations after iteration 0, then 140, 106 and 0
(1 h 32 min on eight threads from 09:27, peak 47.8 GB, with about 10 GB in swap); ``touchup.odb`` was written at
10:59.

Readings on ``touchup.odb``, each from the scripts of 736a71a:

.. list-table::
   :header-rows: 1

   * - Reading
     - Result
   * - ``make port-skew PORT_DB=build/flow/touchup.odb`` (func, SS)
     - 1,001 port registers, mean 377.8 ps; latest +31.4 ps (``u_scheduler.out_descriptor0[83]_reg``),
       earliest -25.6 ps (``u_drain.buffer_head[2]_reg``, still on the trunk net ``clknet_4_7_0_core_clk_regs``);
       18 past 30 ps, none past 35 ps
   * - ``touchup_find.tcl`` check mode, func at TT
     - setup +114.0 ps, hold +1.4 ps; no clock pin over 55 ps, so the five trunk registers' clock pins are
       mended
   * - ``touchup_find.tcl`` check mode, tap at SS
     - setup +2.4 ps, hold +17.3 ps; the -0.6 ps that the ECO's TAP session read at SS before the VT steps is
       gone

Sign-off of the first pass's result
----------------------------------

``make signoff`` on the clone at 134e96a (736a71a with both rows of ``signoff/pending`` taken out), from 11:00:
fill and GDS (``final.odb`` 11:07, ``final.gds`` 11:10), then ``signoff run signoff/mimas_wdf.toml -j 8 --out
build/signoff/full`` and ``make own-checks``. Read so far from its reports (``timing/MODE/CORNER/sta.tsv``,
worst over all endpoints):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at TT
     - Hold at FF
   * - func, tap, mbist
     - +2.4 ps
     - +1.4 ps
     - **-12.5 ps**, 43 endpoints
   * - shift
     - +4,702.4 ps
     - +1.4 ps
     - **-12.5 ps**, 45 endpoints
   * - capture
     - +2,154.3 ps
     - not read
     - **-12.5 ps**, 45 endpoints

``scan_en`` to the SE pins in capture mode (sign-off's ``sta.tsv``): all 33,078 timed, setup +2,154.3 ps at SS
(``u_intake.command_data[145]_reg/SE``), hold +18.3 ps at FF (``u_drain.landed_queue[76][3]_reg/SE``).
``make scan-en-timing`` on ``final.odb`` reads the same: SS setup +2,154.3 ps and hold +45.8 ps, FF setup
+3,454.1 ps and hold +18.3 ps, at all 33,078 SE pins. The fifth run's miss (E10), ``cmd_data[123]`` to
``u_intake.command_data[123]_reg/D``, reads +45.8 ps at FF in shift and capture.

The hold misses at FF are new. The worst is ``u_registers.status_fail[0]_reg`` to
``u_drain.selected_word[63]_reg/SI``: launched from ``clkbuf_leaf_22_core_clk_regs`` under
``clkbuf_4_3_0_core_clk_regs`` at 279.8 ps, captured 338.6 ps through the gated ``core_clk`` tree. That trunk
net is the one on which the first pass put ``touchup_clock_53`` in front of
``u_bank0.u_data0.compare_delay[2]_reg`` (282.7 ps of clock slew at TT before). Its pins changed, so the
first pass cleared its wires and routed it again, without the long branch to that register; its driver now
reads 9.5 ps of slew at FF into 43.2 fF, and the leaves under it are clocked earlier. The same holds for the
two other trunk nets with new clock buffers. The find sessions on ``touchup.odb`` (scratch, second-pass
scripts below) read 43 endpoints below 0 ps in the functional mode at FF, as sign-off does; 32 of them had read
over 10 ps before the first pass and 10 between 5 and 10 ps (for example ``u_tracker.head_one[25]_reg/SI``,
+6.8 ps before and -9.9 ps after). In shift and capture, two more: the D pins of
``u_tap.g_status_sync[0]`` and ``[1]``'s first stages, at -3.5 and -0.3 ps, which the first pass's rule would
leave, since a scan mode alone lists them.

Second pass (not run)
---------------------

A second pass of the touch-up mends this in the same layout: the find sessions at FF and TT on ``touchup.odb``
(``TOUCHUP_PASS=2``, plans ``touchup2_MODE_CORNER.plan``) and one edit session that writes ``touchup2.odb``,
which ``finish.tcl`` reads. It places delay cells only, so no clock net changes. A synchronizer's first stage
listed by a scan mode alone now keeps its delay cell (``touchup.tcl``). Tried in a scratch folder on
``touchup.odb`` with two of its plans (func and shift at FF), up to the route: 77 delay cells
(``touchup2_hold_*``; the nine ``u_tap.g_status_sync`` first stages under 5 ps in shift among them), 154
changed nets, 77 of them with wires cleared; legalization moved cells 31.9 um in all, 0.9 um at most. Neither its
route nor sign-off has run.

The first pass under the changed scripts (b06686b) was run again in a scratch folder on ``eco_routed.odb``:
its seven find sessions wrote plans byte for byte equal to the build folder's, and its edit session, stopped
before the route, printed the same edits in the same order with the same names as the fourth start's log
(``touchup_access.txt`` with its three pins). The route works from that state with eight threads pinned. On
that reading the build folder's stamps of ``touchup.tcl`` and ``touchup_find.tcl`` were set by hand to the
md5 sums of b06686b's files, with their old dates kept, so that make takes the first pass's plans and
``touchup.odb`` as that commit's scripts make them and starts at the second pass's find sessions.

Verdict of the first pass's sign-off
------------------------------------

As printed by the command (``build/signoff/full``), in the order the checks ended:

- pass: lock, rebuilt, size, design (14 of 14), structure (7 of 7), coverage, bench (17 of 17), placement,
  equiv (6 of 6), gatesim (24 of 24, 2,854 s), power, ``drc`` (3 of 3, 4,287 s), mutants, ``lvs`` (7 of 7,
  4,547 s), grid, crossings (19 of 19), macros (15 of 15), parasitics, electrical (31 of 31), corners (20 of 20),
  ``clocks`` (43 of 43, 11,715 s), ``sdc`` (49 of 49, 11,718 s); not applicable: frozen, antenna.
- ``slack``: FAIL, 109 of 114 items::

      fail hold/func/FF: -0.012538 ns (at least 0), u_registers.status_fail[0]_reg/QN to u_drain.selected_word[63]_reg/SI; 43 of 63412 endpoints miss, by 0.1992 ns in all
      fail hold/shift/FF: -0.012538 ns (at least 0), u_registers.status_fail[0]_reg/QN to u_drain.selected_word[63]_reg/SI; 45 of 63459 endpoints miss, by 0.203 ns in all

  (the same in tap and mbist as in func, and in capture as in shift).
- ``rtl``: FAIL, 4 of 6 items::

      fail registers: 3526 of 29034 registers' next states differ from the RTL: u_scheduler.landed_onehot, u_bank0.entry0[295], u_bank0.entry1[295], u_bank0.entry2[295], u_bank0.u_check.fail and 3521 more
      fail macros: 107 of 1498 macro inputs differ from the RTL: u_tracker.u_tag_map.u_ram/wd_in[32], ...

  ``rtl/points.txt`` lists one register as differing (``u_scheduler.landed_onehot``), 80 undecided
  (``u_drain.checked_syndrome`` bits among them), 3,525 unmatched and 107 unmatched macro inputs. 295 registers
  of the RTL have no partner (``u_scheduler.landed_onehot[0]`` to ``[31]``, 26 bits of
  ``u_tracker.u_tag_map.ram_wdata``, the RAM wrappers' ``ram_addr``, ``expect_delay`` and ``compare_delay``,
  ``u_drain.issue0`` and ``issue1``), and 36 of the netlist: ``u_scheduler.landed_onehot[0]`` to ``[31]`` under
  the same names, two registers, a clock gate copy and a lockup latch. The
  bench passes on the final netlist (gatesim) and that netlist is proved equal to the synthesised one (equiv).
  The fifth closure run's sign-off passed ``rtl`` on RTL a03adc0, from which ca5b862 differs in
  ``response_tracker`` alone, with the same synthesis script. The cause was not read in this session.

The command ended at 14:45 UTC: ``SIGNOFF FAIL mimas_wdf (not signed off): 26 passed; failed: rtl, ir, slack,
record; not applicable: frozen, antenna, levels, faults``. Also passing: ``exceptions`` (3 of 3), ``constrained``
(40 of 40), ``routing`` (6 of 6, 12,841 s) and ``goals`` (4 of 4). The command's audit sessions of the SS timing
views took about 55 minutes each, two at a time. ``ir`` fails 1 of 2 items::

      fail drop/VDD: 2.4757 % (at most 2.4), 15.6 mV at clkload24 (149.796, 155.79)

``record`` fails 2 of 21 items::

      fail exceptions: 18, recorded as 19 (within 0.02)
      fail timed_endpoints: 3.5316e+05, recorded as 3.2062e+05 (within 6.41e+03)

Both figures moved with the capture mode that leaves ``scan_en`` free (E14); ``runs/signoff.csv`` is renewed
with ``--record`` on the layout that signs off. ``make own-checks`` then started inside ``make signoff`` and
was stopped with the session. The ``ir`` check's logs read a worst
drop of 15.6 mV on VDD (2.5% of 0.63 V) and 12.7 mV on VSS (2.0%), against 1.65% and 1.82% in the third closure
run's sign-off; if the VDD figure is the workload's, 1.25 times it is 3.1%, over the 3% target. Its verdict was
not printed.

The project's checks ran beside the command from the same clone (``make -k own-checks``, from 13:55), as
``make signoff`` runs them after it: ``check-final`` passes (SLVT 0 of 121,210 cells, RVT 85.06%, LVT 14.94%;
utilization 53.40% at the floorplan and 58.96% final; keep-out free of cells and wires below M5; 16 chains of
1,801 to 1,802 flops, one lockup latch, the chain file in the database's order), ``scan-shift`` passes on all 16
chains, ``reset-x`` passes in every order, each beside its bad input, which fails as it must. ``power-mbist`` (MBIST power and IR drop at the workloads' factor) was in its simulation when the session ended.
``make final-test`` passed before them (6 of 6 checks, 1,611 s): the lockup latch, shift through all 16 chains,
MBIST of both groups through the TAP and the stuck-bit run.

