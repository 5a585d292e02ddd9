Sixth closure run: a new machine, the flow from an empty build folder again
===========================================================================

The build folder of the fifth closure run was not on the machine of this run, which is a new one of the same
kind (15 cores, 47 GB of memory, no swap). The sixth closure run starts ``make -j3 signoff`` on a clean clone
of commit 6f25113 (scripts of the fifth run with the touch-up change of design review E10, RTL a03adc0), with
``build/`` linked to a new, empty folder, at 23:56 UTC. Nothing was copied in from an earlier build folder.

Stages
------

Times are UTC, from the logs' dates in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result, and how it compares with the fifth closure run
   * - Synthesis to floorplan
     - 23:57 to 00:00
     -
   * - Power grid, scan swap, placement, scan stitch, clock gates, clock trees, balance
     - 00:00 to 00:31
     - 31 minutes against 18 in the fifth run: this machine ran the placement and tree stages about 1.7
       times slower. ``clk`` mean arrival 406.8 ps at SS on placement estimates;
       port registers within 23.2 ps of it, none more than 30 ps early or late, so no port balance buffer
       and no gate moved
   * - Setup repair after the trees, hold repair at FF
     - 00:31 to 00:47
     -
   * - Global route
     - 00:47 to 01:20
     - no overflow, 1,473,798 um of wire (fifth run: 1,473,604 um); worst setup -89.6 ps before repair and
       -10.5 ps after it (fifth run: -24.4 ps), so this route does not repeat the fifth run's
   * - Detailed route, first attempt (ten threads)
     - 01:20 to 02:27
     - killed by the kernel for memory (``Out of memory: Killed process ... anon-rss:49017224kB``) at 90% of
       the first iteration, 31,234 violations counted, the router's own count at 44.8 GB. The machine has
       47 GB and no swap; the first closure run's route had peaked at 48.9 GB resident with 2 GB swapped, so
       the comment in ``detail_route.tcl`` that ten threads keep the router within memory was wrong
   * - Detailed route, trial with ``MALLOC_ARENA_MAX=2``
     - 02:31 to 03:00
     - a copy of the stage in a scratch folder, to see whether fewer allocator arenas hold the router's
       memory down. Pin access ran at 590% CPU against about 1,000% and had not ended after 28 minutes
       (13 minutes without the setting), so the trial was stopped before the first iteration; its effect on
       memory was not measured
   * - Detailed route, second attempt (ten threads)
     - 03:00 to 05:47
     - after a 32 GB swap file was added to the machine by hand (``/var/cache/swapfile``, not part of the
       repository); ``make -j3 signoff`` started again in the same clone and build folder, and resumed at
       this stage. 0 violations after the router's own end (53,172 after iteration 0, 10,070, 8,308, 191,
       10, 1, 1, 0; fifth run 52,518, 9,922, 7,856, 174, 3, 1, 1, 0); 167 minutes against 77, at a peak of
       47.8 GB by the router's count with up to 4 GB swapped (``free``)
   * - ECO sessions
     - from 05:47
     - running when this record was written

Port registers against the mean (sign-off ``clocks``, port_skew)
----------------------------------------------------------------

The fifth closure run's sign-off failed ``port_skew`` at SS by 0.03 ps: ``u_intake.command_data[83]_reg/CLK``
at 421.6 ps against a mean register arrival of 377.2 ps (44.47 ps, limit 44.44), 2 of 1,001 port registers
over. That database is gone, so the cause is read on this run's stages. On the balanced tree
(``clock_balanced.odb``, placement estimates with clock wires on M5, the flow's SS views, the mean of
``/opt/signoff/sdc.tcl``, a scratch script in the session's scratch folder):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Offset from the mean of 406.8 ps at SS
   * - ``u_drain.buffer_head[*]``, ``buffer_empty``, ``buffer_count[*]`` (leaf ``clknet_leaf_117_core_clk_regs``)
     - +18.6 to +19.3 ps, the latest
   * - ``u_intake.command_data[75..90]`` and ``command_parity[1, 9..11]``: 22 registers on the gate copy
       ``_161309__group5`` (ICGx5, LVT) at the West edge, x 5.4 to 11.5 um, y 54.4 to 59.5 um, fed by
       ``clkbuf_leaf_9_core_clk``
     - +18.2 ps (``command_data[83]``: 425.0 ps)
   * - ``u_tracker.west_parity[10]``
     - -23.2 ps, the earliest

The register that failed in the fifth run's sign-off arrives at 425.0 ps here and arrived at 421.6 ps there,
while the mean fell from 406.8 ps to 377.2 ps. If the two trees are alike (the fifth run's tree was not kept, so that is not known), the
extracted wires bring most registers about 30 ps earlier than the M5 estimate and this West-edge group almost
not at all, and the balance, which keeps every port register within 30 ps of the mean on the estimate, cannot
see it. ``make port-skew`` (``flow/scripts/port_skew.tcl``) reads the same figures on a routed database with
extracted wires, lists the port registers past ``PORT_SHOW`` ps with their clock nets, and prints the clock
paths of the latest and the earliest, so that the stage that moves them can be found.

On the routed database (``make port-skew FLOW_DIR=... PORT_DB=.../routed.odb OPENROAD_THREADS=4``, func at SS,
before the ECO), beside the ECO's first session::

    port_skew: routed.odb func SS: 1001 port registers (0 without a clk latency), mean 375.1 ps, latest +32.5 ps, earliest -24.4 ps, worst 32.45 ps
    port_skew: 29 port registers farther than 30 ps from the mean
    port_skew: 0 port registers farther than 35 ps from the mean

The mean fell by 31.7 ps from the estimate, and the latest port register is again
``u_intake.command_data[83]_reg``, now 407.6 ps. Its clock path (from the report's capture side, SS, ps)::

    Fanout   Cap   Slew   Delay    Time   Pin
       7    23.22  20.18  32.02  1175.31 ^ clkbuf_7_2__f_core_clk/Y (BUFx24_ASAP7_75t_L)
       5     7.26  15.48  50.10  1225.41 ^ clkbuf_leaf_9_core_clk/Y (BUFx16f_ASAP7_75t_L)
      22    11.34  34.75  33.47  1258.88 ^ _161309__group5/GCLK (ICGx5_ASAP7_75t_L)
                   35.10   1.80  1260.69 ^ u_intake.command_data[83]_reg/CLK (SDFHx1_ASAP7_75t_R)

The leaf buffer's line counts 50.1 ps, where the other leaf buffers on the two printed paths count 27.6 to
33.8 ps: its input wire from ``clkbuf_7_2__f_core_clk``, a net of seven loads that reaches the West edge,
adds about 20 ps that the M5 estimate did not show. Up to the seventh tree level the latest and the earliest
port registers' paths differ by 7.3 ps (1,175.3 against 1,168.1 ps), at the leaf by 22.5 ps, and at the gate by
18.4 ps (an ICGx5 with 22 loads against an ICGx1 with one). So at the routed database the port registers are still within 44.44 ps
(32.5 ps); the fifth run's sign-off read this register 12 ps further from the mean on its final database,
which the ECO, its full route, the VT steps and the touch-up lie between. Which of them moves it is to be read
with the same target on ``eco_routed.odb`` and ``final.odb`` when this run reaches them. A fix where the
cause lies: the tree's port balance advances a gate only past 30 ps on the estimate, and this group sat at
18.2 ps there, so either the balance reads a wire estimate nearer the routed one, or the touch-up advances the
gate of a port group that reads late on the extracted wires (its clock pin joined to the leaf buffer's input
net, about 27 ps earlier); neither is made yet.

