Timing-driven global placement
==============================

The first global placement of the full netlist ran timing-driven with the placer's default, which keeps
the resizer's changes from its first timing pass onwards. That pass repaired slew and wire length, and
the rebuffering pass after it stalled:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0034] Found 663 slew violations.
   [INFO RSZ-0038] Inserted 3871 buffers in 662 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
           0 |     +0.0% |       0 |        0 |    126322
       12600 |     +0.2% |     200 |     1149 |    113722

A stack of the running placer showed it in ``rsz::Rebuffer::fullyRebuffer``, updating parasitics. The
largest signal net is ``scan_en``, which the scan swap connects to every scan flop and inferred clock
gate (33,459 pins, against 6,134 on ``core_clk`` and under 400 on any other net). Two more attempts
kept the resizer's changes virtual (``-keep_resize_below_overflow 0``), the second with ``scan_en``
set dont-touch for the placement. Both went through the same pass at about 1,300 pins a minute:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
           0 |     +0.0% |       0 |        0 |    108665
       10800 |     +0.1% |     238 |      512 |     97865
       21600 |     +0.3% |    1476 |     2558 |     87065

At that rate one timing-driven iteration takes over an hour, and the worst paths of this netlist miss
the period by more than a nanosecond before any wire is counted (see the record of the first
synthesis), so the rebuffering works on nearly every endpoint. Global placement now runs without
timing weights by default (``place_timing_driven`` in ``flow/settings.tcl``, or
``PLACE_TIMING_DRIVEN=1`` on make's command line), and the timing repair runs once, after stitching.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Result
   * - Timing-driven, repairs kept
     - Stopped after 15 minutes in the rebuffering pass
   * - Timing-driven, repairs virtual
     - Stopped after 10 minutes in the rebuffering pass
   * - Timing-driven, repairs virtual, ``scan_en`` dont-touch
     - Stopped after 16 minutes, 21,600 of 108,665 pins rebuffered
   * - Without timing weights
     - Done in 4 minutes, 53.5% utilization, floorplan check passed

Timing-driven placement should be tried again once the RTL's worst paths are within the period.
