Floorplan and power grid
========================

Mimas-WDF is a flat block. Its outline, macro placement, pins and power grid are built by
``flow/scripts/floorplan.tcl`` and ``flow/scripts/pdn.tcl`` from the synthesized netlist, with the
settings in ``flow/settings.tcl``. Every number below is computed by those scripts from the netlist and
the kit's views, so it follows the RTL when you synthesize again.

Outline
-------

The core is sized from the synthesized cell area, with every flip-flop counted as the scan flop that
replaces it (SDFHx1, 0.3645 um\ :sup:`2` against 0.2916 for DFFHQNx1), plus the 14 macros, at 54%
utilization. The die is 1.2 times as wide as it is high, with a 4.32 um margin between die and core on
every side (16 rows, 80 sites). The core height is rounded up to a multiple of 2.16 um, the least common
multiple of the row height (0.27 um) and the M4 track pitch (0.048 um), so that macros placed flush with
the top or bottom of the core have their M4 pins on track. Well taps are then inserted, and if cells,
taps and macros together fill more than 54% of the core, the core is grown by the taps' share and built
again.

.. list-table:: Outline at the netlist of 98,911 cells (``NUM_QP`` = 32)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells (scan flops counted)
     - 17,423 um\ :sup:`2`
   * - Macros (9 x 256x128, 1 x 256x64, 4 x 256x32)
     - 14,747 um\ :sup:`2` (LEF outlines)
   * - Core at 54%
     - 59,573 um\ :sup:`2`, first built as 268.704 x 222.480 um; with taps that gave 54.34%, so the core was
       grown once and built as 271.512 x 224.640 um (60,992 um\ :sup:`2`)
   * - Die
     - 280.152 x 233.280 um
   * - Utilization with taps and scan flops
     - 53.27%
   * - Northeast keep-out
     - 70.200 um square

The keep-out for the process and voltage monitor is a square a quarter of the die width, rounded up to
a whole row height, in the northeast corner. It carries a hard placement blockage and routing blockages
on M1 to M4, and the rows are cut at its west edge. Rows whose rail lies on its south edge are cut too,
because pdngen trims a rail that touches the M1 and M2 blockage, which would leave the taps east of the
monitor unpowered.

Macros
------

Data flows from west to east. The response logic and the fill pipeline sit along the West edge, and
the macros stand in two rows flush with the bottom and top of the core, leaving a horizontal band
between the rows for the fill bus east and the drain bus to the drain engine.

.. list-table:: Macro arrangement
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Context RAM (``u_scheduler.u_context_ram``) and tag map (``u_tracker.u_tag_map``)
     - South row, 20 um from the West edge of the core
     - Context RAM MY, tag map R0, facing across a 12 um scheduler channel
   * - Banks 0 and 1
     - South row, east of the tag map
     - ``u_data0`` MY and ``u_data1`` R0, facing across a 12 um bank channel
   * - Banks 2 and 3
     - North row, from 20 um east of the West edge of the core, west of the keep-out
     - As banks 0 and 1
   * - Check-bit macros (``u_check``)
     - 6 um east of each bank's ``u_data1``
     - R0, pins facing the back of ``u_data1``

All fakeram pins are on the macro's left edge on M4, so a mirrored macro (MY) has them on its right
edge. Each bank's two 256x128 macros therefore face each other across the bank channel, which holds
the bank's write queue, input registers, MBIST multiplexers and output registers. The channel is
12 um wide, which leaves room for the bank logic and for about five hold buffers on each macro input
pin. The macros are found by master name and by the bank number in their instance path, and the script
stops if the rows do not fit between the West edge and the keep-out.

Rows are removed under every macro with a 1 um halo. Taps (TAPCELL_ASAP7_75t_R) are placed every 25 um
along each row, within the kit's 30 um rule.

Pins
----

.. list-table:: Pins by side
   :header-rows: 1

   * - Side
     - Ports
     - Extent
   * - West (M4)
     - ``rsp_*``
     - Whole edge
   * - South (M5)
     - ``cmd_*``, ``desc_*``, ``clk``, ``rst_n``
     - West 60% of the edge, next to the scheduler
   * - East (M4)
     - ``drain_*``, ``cpl_*``
     - Below the keep-out
   * - North (M5)
     - ``ring_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_*``, ``test_mode``
     - West of the keep-out

Pins are placed once at the floorplan and again after a first global placement, so that each pin sits
next to its logic within its side.

Clock tree
----------

The core clock ``clk`` enters on the South edge among the command and descriptor pins. A BUFx24 (LVT) beside
the pin drives the wire to the core clock multiplexer ``u_clock_mux_core``, an AO22x2 (LVT) that selects ``clk``
or, with ``test_mode`` high, ``tck``. The tree builder places the multiplexer and the tree's root buffer near the
middle of the registers. ``tck`` enters on the North edge and reaches the multiplexer through a tree of its own,
which also clocks the TAP. ``ring_clk`` has its own multiplexer and tree for the ring node's flops.

Trees are built only on the nets ahead of the clock gates: the output of each clock multiplexer and the ``tck``
port. The root is a BUFx24 and the branches are BUFx16f and BUFx12f, all LVT, and each leaf buffer drives at
most 16 sinks within 40 um. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and routed on
M4 to M7. The tree builder keeps gates and ungated registers on separate subtrees below each multiplexer.

.. list-table:: Sinks of the core tree
   :header-rows: 1

   * - Sink
     - How it is clocked
   * - Gated registers
     - By their clock gate, with no buffer in between. Synthesis gives each load enable one ICGx1. After
       placement each gate is copied until every copy drives at most 24 registers that lie within 20 um of each
       other, and every gate and copy is moved to the centre of its registers. The copies are resized in LVT, from ICGx1 to
       ICGx5, toward a common output arrival, as far as an output slew of 55 ps at SS allows.
   * - Ungated registers
     - By leaves of their own subtree, which is delayed by buffers at its root until its registers arrive with
       the gated ones.
   * - Port registers
     - As the others, since every port register must lie within 5% of the period (44.4 ps) of the mean
       arrival. A group more than 30 ps early gets a buffer of its own, and the gate of a group more than 30 ps
       late is moved to the net ahead of its leaf buffer.
   * - Macros
     - By a BUFx24 of their own beside the macro's clock pin. It is first fed from the net ahead of the leaf
       buffer of the gate of the macro's write-data registers, and it moves one tree level up while the macro
       arrives less than 40 ps ahead of the earliest register on any of its inputs at SS. The fakeram views ask
       for 50 ps of hold on every input at every corner, and write data, address and enables come straight from
       registers, so an early macro clock removes most of the hold buffers on those pins.

A gate that leads the mean arrival by more than 25 ps gets delay buffers (BUFx2) in front of its clock pin.
These buffers also give its enable the same time back.

Power grid
----------

.. list-table:: Supply straps, one entry for each net
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
   * - M1, M2
     - Horizontal, on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical
     - 0.12 um
     - 10 um, and 5 um over the north bank row
   * - M8
     - Horizontal
     - 2.0 um
     - 6.25 um
   * - M9
     - Vertical
     - 2.0 um
     - 6.25 um (the bump pitch over 8)

VDD and VSS alternate on every layer. M8 and M9 are as wide as the kit allows (2 um) and stand 1.125 um
apart, just over the 1 um that wide metal needs. On M5 each VDD strap stands a quarter pitch from its VSS
strap. Over the span of the north bank row, found from the macros in the north half of the core, a second set
of pairs fills the gaps, so both nets have a strap every 5 um there. That span holds the bank channels and the
band between the bank rows, where the logic is densest. East of it M5 carries the clock trunk and the busiest
signal routing, so it keeps the 10 um pitch. The M5 straps tie the rails to the M8 mesh through stacked vias,
because the M2 rails run parallel to M8. The core grid keeps 0.5 um from the macros, so the rail of the row
next to a macro still gets its via to M5.

Rows stop 1 um from a macro's side, so a core strap that falls between 0.5 and 1 um from it reaches no rail,
and the rails there are fed from the next strap, up to 10 um in. Where a rail end beside a macro lies more
than a quarter of the M5 pitch (2.5 um) from a via of its net, ``pdn.tcl`` adds a short M5 strap of that net
over the first sites of those rows, with the core straps' vias to the rails and stacks to the net's M8
straps, 0.2 um clear of every other M5 shape. It stops where such an end is left.

Vias from M5 to M8 use a cut pitch of 0.34 by 0.08 um and at most 8 cut rows, which keeps their M6 piece
0.61 um wide, within M6's 0.64 um limit. Vias from M8 to M9 use 0.114 um. pdngen's default arrays there break
the kit's via spacing.

The macros' supply pins run across each macro on M4. A macro grid puts M5 straps over each macro at
4 um for each net and stacks them up to M8. M6 straps over the macros are left out, because they block
those stacks.

Bumps stand at a 50 um pitch in a checkerboard centred on the die. A bump is VDD where its column and row,
counted from 0 at the southwest, add up to an even number, so both nets alternate along every column and row.
The M9 offset puts each column halfway between a VDD and a VSS strap. Every 16 um pad then covers two straps
of its own net, 1.56 and 4.69 um from its centre, and the flow feeds each bump at five points along each of
them. ``pdn.tcl`` stops when a pad has fewer than two straps of its own net under it, or when the nearer one
is not a quarter of the M9 pitch from its centre. The points go to ``build/flow/power_sources.toml`` for
sign-off's ``power.sources``, and ``signoff/mimas_wdf.power.toml`` is a copy of that file. At the workload's
power, sign-off's ``ir`` check read 2.48% on VDD and 2.0% on VSS against 2.4% (15.1 mV) on the seventh closure
run's layout, before the rail-end straps, and 1.19% and 1.52% on a copy of the eighth run's routed database
with them (``runs/closure_9.rst``).

Running the flow
----------------

.. code-block:: sh

   make synth          # build/flow/synth.v, cell counts in build/flow/reports
   make floorplan      # build/flow/floorplan.odb
   make pdn            # build/flow/pdn.odb and power_sources.toml
   make scan_swap      # build/flow/scan_swap.odb
   make global_place   # build/flow/global_place.odb
   make ci-place       # global placement, then the floorplan and scan target check
   make place          # stitching, repair, detailed placement: build/flow/placed.odb, .def, .v
   make check-place    # the target check on the placed design, scan chains included

Each stage reads the checkpoint of the one before and depends on its own script, so make restarts the
flow from the first stage whose inputs changed. It compares their content, not their dates: each input has
a checksum under ``build/flow/stamps`` that is rewritten only when the file changes, so a new checkout keeps
the databases of a build folder. Note that every stage reads ``flow/settings.tcl``, so any change there
restarts the flow from synthesis. Global placement runs without timing weights unless you
set ``PLACE_TIMING_DRIVEN=1``, because the placer's rebuffering takes hours while the netlist misses
the period by a nanosecond.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` holds a database and the flow's settings to the floorplan and scan targets:
outline ratio, utilization, the keep-out (no cells, a placement blockage and M1 to M4 blockages), pin sides and
layers, signal and supply layers, legal macros in their planned arrangement, and the scan chains (count, lengths
within 1%, each traced through the netlist from ``scan_in`` to ``scan_out``). It prints one line for each item
and exits with an error if any fails. ``make ci-place`` runs it on the scan-swapped database for utilization and
on the placed database for the rest, and ``make check-place`` on the placed database.

Two bad inputs in ``tests/cases/`` show it failing. ``keepout_violation.def`` with ``wrong_settings.tcl`` fails
14 items, and ``short_chains.txt`` against the placed database fails the chain count, lengths and trace:

.. code-block:: text

   CHECK_DB=tests/cases/keepout_violation.def CHECK_SETTINGS=tests/cases/wrong_settings.tcl \
       openroad -exit scripts/check_floorplan.tcl
   CHECK_DB=build/flow/placed.odb CHECK_CHAINS=tests/cases/short_chains.txt \
       openroad -exit scripts/check_floorplan.tcl

Checking the final database
---------------------------

``scripts/check_layout.tcl`` (``make check-final``) holds the final database to the rules that sign-off does
not judge: the SLVT share of cells (at most 28%), utilization at the floorplan against 54% with the final
figure reported on the same outline, no cell of any kind in the keep-out and no wire, via or supply shape below
M5 inside it, and the scan chains traced through the database against the chain file, with a lockup latch at
each clock change and no chain ending on a synchronizer's first stage. With ``CHECK_ROUTED=1`` (the default) a
database without routed wires fails. ``make check-final-bad`` runs it on twelve small DEFs in ``tests/cases/``
(written by ``tests/cases/make_layout_cases.py``), each of which must fail exactly its own item, and CI runs
that target.
