First placed design
===================

The second netlist (117,964 cells, 31,999 flops, 1,486 clock gates) went through the whole flow to a
detailed placement, with global placement run without timing weights (see the global placement
record). The die is 290.52 by 241.92 um, with a 72.63 um keep-out in the northeast corner.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis
     - 117,964 cells
     - 4 min 46 s
   * - Floorplan
     - 49.93% utilization with taps, before the scan swap
     - 14 s
   * - Power grid
     - PSM-0040 on VDD and VSS, 6 by 5 bumps
     - 2 min 50 s
   * - Scan swap
     - 31,973 flops to SDFHx1, 26 kept (TAP), 1,484 inferred clock gates opened by ``scan_en``
     - 14 s
   * - Global placement
     - 53.48% utilization, floorplan check passed
     - 3 min 50 s
   * - Scan stitching
     - 16 chains of 1,998 to 1,999 flops, one lockup latch (``clk`` to ``ring_clk``, chain 15)
     - 1 min
   * - Port buffers, repair, detailed placement
     - 524 input and 491 output buffers, 3,997 repair buffers, 818 cells resized, 55% utilization
     - 3 min 13 s

The stitching ran twice. In the first run, finding each flop's clock domain walked every pin of the
clock net once for each flop, and had not finished after four minutes. The domain of each clock net is
now looked up once and kept.

Timing in the ``func`` mode, from ``make report-timing``:

.. code-block:: text

   worst slack max -1095.9
   tns max -5653430.5

.. list-table:: Worst failing path by unit
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_tracker.beat_qp[4]_reg``
     - ``u_tracker.response_ready_reg``
     - -1,096
   * - ``u_scheduler.grant_stage_qp[3]_reg``
     - ``u_scheduler.tag_free[121]_reg``
     - -921
   * - ``u_tracker.beat_qp[6]_reg``
     - enable of an inferred clock gate
     - -849
   * - ``u_intake.command_data[123]_reg``
     - ``u_intake.in_use[5]_reg``
     - -641
   * - ``u_completion.selected_tag[0]_reg``
     - ``u_completion.selected_tag[3]_reg``
     - -499
   * - ``u_drain.return3_select[1]_reg``
     - ``u_drain.checked_syndrome[0]_reg``
     - -437
   * - ``u_reset_sync_core.second_stage_reg``
     - ``u_registers.status_busy_reg``
     - -402
   * - ``drain_ready``
     - ``u_drain.out_word[71]_reg``
     - -393
   * - ``rst_n``
     - ``desc_valid``
     - -197

The ``shift`` mode meets setup with 639.8 ps to spare. The target at placement is a WNS of about
-44 ps, so the design misses it by about a nanosecond, in the RTL's pipelining rather than in the
floorplan. Many of the worst endpoints are enables of clock gates that synthesis inferred, which must
settle before the clock rises, half a cycle earlier than a flop's input.

The flow constraints of this run bounded every ``tck`` to ``clk`` crossing by the core period, the
scan ports included, so their timing report was led by ``scan_en`` to ``u_tracker.free_slots[68]_reg``
at -6,446 ps. That path counts the tester's 4,000 ps input delay against 888.8 ps, although
``scan_en`` only changes while ``clk`` is stopped. The scan ports into and out of the ``clk`` and
``ring_clk`` domains are now bounded by a ``tck`` period instead, with no hold requirement. With that,
the flow constraints report the same worst slack as the ``func`` mode (-1,095.9 ps) and no
unconstrained endpoint. A first version cut those paths with false paths, which sign-off's early check
rejected as crossings without a bound:

.. code-block:: text

   fail crossings/func: tck to clk: no bound on the paths to u_bank0.u_data0.ram_wdata[77]_reg/SI, u_bank1.entry0[276]_reg/SI and 14 more

Sign-off's early check on this placed database, with the bounded scan ports, passes lock, taps,
exceptions and constrained in the ``func`` mode. Over all five modes its sdc check fails on the
functional ports in ``shift`` and ``capture``, which carry the tester's delays (40% of ``tck``) while
the specification's limits give those ports a budget in the functional modes only:

.. code-block:: text

   fail input_delay/shift: clk, cmd_data[0], cmd_data[100] and 501 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)

Without those delays, the constrained check fails instead, on 504 inputs and 467 outputs with no delay.

Not run: clock trees, hold repair, routing, ``repair_timing``, and the kit's DRC deck on the power grid.
