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
   * - ECO sessions
     - from 23:15
     - running when this record was written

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
