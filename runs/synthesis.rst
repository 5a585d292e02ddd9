First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (``NUM_QP`` = 64) stopped at the final ``check -assert``:

.. code-block:: text

   Warning: Cell mimas_wdf.$auto$opt_share.cc:244:merge_operators$400127 is an unmapped internal cell of type $mux.
   ERROR: Found 11 problems in 'check -assert'.

The ``opt -full`` pass that runs after flattening merges shared operators into word-level ``$mux`` cells,
which no later pass mapped, because the design had already been through ``synth``'s gate mapping. A
``techmap`` and a quick ``opt`` now follow that pass.

The mapping script was then chosen. The kit's stock delay script runs five rounds of choice
computation and mapping in ABC. A script of one round was run beside it on the same netlist, and both
netlists were timed in the ``func`` mode with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Run time
     - Cells
     - Area (um\ :sup:`2`, macros included)
     - WNS (ps)
     - TNS (ns)
   * - Five rounds (kit's stock script)
     - 932 s
     - 142,615
     - 34,654
     - -1,602
     - -4,259
   * - One round (``flow/scripts/abc.script``)
     - 444 s
     - 137,972
     - 34,316
     - -1,347
     - -2,592

The single round is faster, smaller and no slower, so the flow uses it. It also keeps synthesis to
about seven minutes, which matters for the placement run in CI.

The netlist has 137,972 cells, of which 31,982 are flops and 1,229 inferred clock gates, against the
plan's 53,000 cells and 20,000 flops. The count by unit, before flattening, is in
``build/flow/reports/synth_modules.txt``. Most of it sits in the tracker, the scheduler and the drain:

.. list-table:: Generic cells and flops by unit, before mapping
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_tracker``
     - 63,019
     - 8,898
   * - ``u_scheduler``
     - 39,343
     - 7,012
   * - ``u_drain``
     - 21,256
     - 5,894
   * - ``u_completion``
     - 9,920
     - 2,431
   * - ``u_bank0`` to ``u_bank3``
     - 4,003 each
     - 1,534 each
   * - ``u_intake``
     - 3,443
     - 599
   * - ``u_registers``
     - 3,064
     - 1,057

The worst paths at this netlist, before placement, already miss the period by far more than the 44 ps
allowed at placement. By unit, from each failing endpoint's worst path:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst slack (ps)
     - Failing endpoints
   * - ``u_tracker`` to ``u_scheduler``
     - -1,347
     - 300
   * - ``u_tracker`` to ``u_completion``
     - -881
     - 2,063
   * - ``u_tracker`` to ``u_drain``
     - -881
     - 1,152
   * - ``u_scheduler`` to ``u_scheduler``
     - -395
     - 709
   * - ``u_registers`` to ``u_scheduler``
     - -391
     - 490
   * - ``u_tracker`` to ``u_tracker``
     - -332
     - 2,703

The worst path runs from ``u_tracker.complete_qp`` to the per-queue-pair outstanding counts in
``u_scheduler.qp_state``. These are RTL paths, and no placement setting recovers them.

Synthesis at NUM_QP = 32
------------------------

``NUM_QP`` was then set to 32, the least that the requirements accept, because every larger value moves the
count further from the planned 50,000 cells. The netlist of the pipelined RTL has 98,911 cells, of which 28,844
are flops and 1,050 inferred clock gates, and 29,767 um\ :sup:`2` with the macros (15,020 um\ :sup:`2` of
standard cells). The count misses the plan by about a factor of two while the area is close to the plan's
estimate, because ASAP7 cells are small and most of the cells are flops with their enables. The count by unit,
before flattening, in Yosys's generic cells (each unit without its wrappers and small helper modules):

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Flops
   * - ``u_scheduler``
     - 29,209
     - 6,062
   * - ``u_tracker``
     - 24,875
     - 5,613
   * - ``u_drain``
     - 19,566
     - 6,848
   * - ``u_completion``
     - 6,296
     - 2,490
   * - ``u_intake``
     - 3,493
     - 614
   * - ``u_registers``
     - 2,774
     - 655
   * - ``u_bank0`` to ``u_bank3``, each
     - 2,746
     - 907
   * - Whole design
     - 118,245
     - 29,131

Most of the flops hold per-tag state (pending-list links, completion bits and queue pairs for 256 tags), the
per-queue-pair read lists of the tracker, the drain's landed-slot queue of 128 entries, and the 288-bit
registers of the fill and drain pipelines and bank write queues.
