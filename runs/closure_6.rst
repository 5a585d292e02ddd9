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
     - from 03:00
     - after a 32 GB swap file was added to the machine by hand (``/var/cache/swapfile``, not part of the
       repository); ``make -j3 signoff`` started again in the same clone and build folder, and resumed at
       this stage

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
paths of the latest and the earliest, so that the stage that moves them can be found. It had not been run
when this record was written: the detailed route had not ended.
