Pipelining the RTL for placed timing
====================================

The first placed run at ``NUM_QP`` = 32 missed 888.8 ps by 483 ps in the ``func`` mode, with no timing repair
in the flow. The paths were read by unit from ``make report-timing`` (``placed_func_units.txt``), and each
was fixed at its cause in the RTL. The flow then gained one ``repair_timing -setup`` after ``repair_design``,
before the clock tree.

.. code-block:: text

   from -> to                             worst ps endpoints
   u_drain -> u_drain                       -482.9        57
   u_intake -> u_intake                     -397.2       263
   u_scheduler -> top                       -380.5       402
   top -> u_completion                      -340.5       253
   u_scheduler -> u_scheduler               -331.8       511
   u_tracker -> u_tracker                   -289.5      2012

Causes and fixes
----------------

Tracker
   The lookup read the per-queue-pair state through the received queue pair and computed ``rsp_ready`` from
   it in the same cycle. A decode stage now follows the West input register (check bits, data parity and the
   queue-pair decode), ``rsp_ready`` comes from per-queue-pair flags registered a cycle ahead, and the fetch
   pick is registered. The fill latency grew from 5 to 6 cycles, inside the limit of 10.

Scheduler, intake and completion queue
   The grant stage compared depth, quota and pool for the chosen queue pair after a 32-way selection, and the
   tag allocation searched 256 bits in the same cycle. Each queue pair now evaluates its depth and quota
   terms a cycle ahead, only the pool is compared at the grant, the free tags are searched from both ends a
   cycle early, and landing and slot-free events are decoded by queue pair into registers first. The intake
   registers its 256-way tag check before it accepts, and the completion search drops a tag as soon as it is
   selected.

Drain
   The bank select of 288 bits and the syndrome shared a stage, and ``drain_ready`` reached the output data
   selects. Bank select, syndrome and correction now have a stage each, and an output buffer of seven beats
   with eight credits keeps ``drain_ready`` off the wide selects. The drain grew from 6 to 8 cycles.

Reset
   The synchronized core reset drove every scanned flop from one register. Each unit now has its own copy,
   registered at the top and kept apart in synthesis.

Result
------

.. list-table::
   :header-rows: 1

   * - Unit paths
     - Before (ps)
     - After (ps)
   * - ``u_tracker`` to ``u_tracker``
     - -289.5
     - -0.4
   * - ``u_scheduler`` to ``u_scheduler``
     - -331.8
     - -2.5
   * - ``u_completion`` to ``u_completion``
     - -315.3
     - -2.1
   * - ``u_intake`` to ``u_intake``
     - -397.2
     - met
   * - ``u_drain`` to ``u_drain``
     - -482.9
     - met
   * - Whole design, WNS
     - -482.9
     - -2.5
   * - Whole design, TNS (ns)
     - -595.6
     - -0.01

The target at placement was a WNS of about -44 ps (5% of the period). The remaining misses are left to the
repair after the clock tree. Not run: clock tree, hold repair, routing and extraction, so every figure here uses
the placement wire estimate and ideal clocks. The fakeram views are typical only, so paths through a macro are
estimates.
