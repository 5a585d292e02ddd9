Mimas-WDF integration
=====================

Mimas-WDF is the DPU's NVMe-over-RDMA write-data fetcher, a flat ASAP7 hard block with a die of
280.152 x 233.280 um. It runs its core at 1.125 GHz, its register ring node at 250 MHz and its TAP and scan
at 100 MHz, and it takes one supply pair from bumps on its own M9 straps. The DPU carries two instances, one
for each 200 GbE port.

The fourth closure run (commit 704abc2, ``runs/closure_4.rst``) passes every check of the sign-off command:
setup and hold in every mode at SS, TT and FF, clock-pin slew, slew and capacitance, IR drop, DRC, LVS and
the router's rule check. The release run on a clean clone of commit 6e2333a (tag ``v1.0``, the same scripts with an empty pending
list) printed SIGNOFF PASS, 30 checks passing and nothing open (README, Release 1.0).

Every miss known today is listed under Known misses with its figure and the run that gave it. Each figure
below names its run record in ``runs/`` and the commit it was made at. Where this guide still gives a
first-pass figure (commit b97bda5), a later layout's has not been measured yet.

Placement in the DPU
--------------------

The Mimas-WDF requirements (first paragraph) give the two instances as one for each 200 GbE port, and
nothing more. Neither they nor the plan set an orientation, a mirror, a spacing between the instances or
the neighbour that each edge faces, so these are yours to choose within what the block fixes.

Data flows through the block from west to east. Read responses enter on the West edge, commands enter and
RDMA Read descriptors leave on the South edge, drained data and completions leave on the East edge toward
the storage path, and the register ring, TAP and scan pins are on the North edge. Every instance carries
the monitor keep-out in its own northeast corner.

The bump array has six columns and five rows, so a mirror across the vertical axis moves every bump by an
odd number of columns and swaps the net at each bump position, while a mirror across the horizontal axis
keeps it.

.. list-table:: Effect of the instance's orientation
   :header-rows: 1

   * - Orientation
     - ``rsp_*`` pins
     - ``cmd_*`` and ``desc_*`` pins
     - Keep-out
     - Nets at the bump positions
   * - R0
     - West
     - South
     - Northeast
     - As the bump map below
   * - MY
     - East
     - South
     - Northwest
     - VDD and VSS swapped
   * - MX
     - West
     - North
     - Southeast
     - As the bump map
   * - R180
     - East
     - North
     - Southwest
     - VDD and VSS swapped

Each instance must sit with its bump positions on the DPU's 50 um bump grid. If the DPU's array is one
checkerboard, two instances in the same orientation must stand a whole number of bump pitches apart in each
direction, and the two counts must add up to an even number, to avoid swapping the nets under one of them.

Pins
----

Pins are placed by side at the floorplan and again after a first global placement, so that each pin sits
next to its logic within its side. The allowed span comes from ``flow/scripts/pin_sides.tcl``, and the
placed span is that of the closure run's placed layout. Coordinates are from the southwest corner of the
die.

.. list-table:: Pins by side
   :header-rows: 1

   * - Side
     - Layer
     - Port groups
     - Pins
     - Allowed span (um)
     - Placed span (um)
   * - West
     - M4
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data``, ``rsp_parity``, ``rsp_qp``, ``rsp_last``,
       ``rsp_qp_parity``
     - 299
     - y = 0 to 233.280
     - y = 129.1 to 204.1
   * - South
     - M5
     - ``cmd_*`` (160-bit command in), ``desc_*`` (128-bit descriptor out), ``clk``, ``rst_n``
     - 330
     - x = 0 to 168.091
     - x = 0.8 to 168.0
   * - East
     - M4
     - ``drain_*`` (256-bit data out with tag and last), ``cpl_*`` (32-bit completion out)
     - 338
     - y = 0 to 161.080
     - y = 90.4 to 161.0
   * - North
     - M5
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``trst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 81
     - x = 0 to 207.952
     - x = 17.5 to 207.9
   * - Top
     - M9
     - ``VDD``, ``VSS``
     - 2
     - Bumps, see Power
     -

The East and North spans stop 2 um short of the keep-out. ``clk`` and ``rst_n`` stand next to each other on
the South edge (x = 160.3 and 160.1 um in the closure run), and ``ring_clk`` and ``tck`` on the North edge
(x = 160.5 and 160.7 um). Every port, its width and its protocol are given in the Mimas-WDF interface
document (Ports).

Clocks
------

``clk`` enters on the South edge, where a BUFx24 beside the pin drives the core clock multiplexer. With
``test_mode`` high the multiplexer selects ``tck``, which enters on the North edge and clocks the TAP and,
in scan modes, every flop. ``ring_clk`` has its own multiplexer and tree. The three clocks are asynchronous
to each other.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. To use
them as given, you clock the block's pin earlier than your own interface registers by the insertion delay.
The timing models carry it in their arcs.

.. list-table:: Clock tree of the closure run (SS, placement parasitics, ps)
   :header-rows: 1

   * - Clock
     - Mean at the registers
     - Port registers
     - Run
   * - ``clk``
     - 408.6
     - 1,001 registers, mean 412.5, from 384.8 to 430.8, at most 23.8 from the register mean
     - ``make clock-report`` after the clock balance, tree of commit c145402 (``runs/closure.rst``)
   * - ``ring_clk``
     - 289.0 gated (77 registers), 279.1 ungated (17)
     - Not reported
     - ``make clock_balance`` log of the same run
   * - ``tck``
     - Not measured
     - Not measured
     -

Sign-off of the closure layout (commit 3c96c66, extracted, ``runs/closure.rst``) reads the mean arrival at
the registers and the farthest port register from it as follows, in ps. Every port register lies within the
budget at every corner.

.. list-table:: Closure layout, sign-off ``clocks`` check (mean arrival, farthest port register)
   :header-rows: 1

   * - Clock (modes)
     - SS
     - TT
     - FF
   * - ``clk`` (func, tap, mbist; 1,001 port registers)
     - 387.1, 28.1
     - 299.4, 21.6
     - 249.8, 19.9
   * - ``ring_clk`` (88 port registers)
     - 262.0, 8.6
     - 177.7, 5.9
     - 131.7, 4.5
   * - ``tck`` (func, tap, mbist; 22 port registers)
     - 372.0, 179.5
     - 270.7, 118.7
     - 217.9, 87.6
   * - ``tck`` (shift, capture; 1,139 port registers)
     - 515.7, 287.0
     - 385.9, 217.8
     - 316.5, 178.9

.. list-table:: First pass, sign-off ``clocks`` check, extracted (ps, commit b97bda5, ``runs/frozen_pass.rst``)
   :header-rows: 1

   * - Clock (modes)
     - Port registers
     - SS (mean, farthest)
     - TT
     - FF
   * - ``clk`` (func, tap, mbist)
     - 975
     - 635.6, 97.0
     - 446.4, 63.7
     - 340.8, 60.4
   * - ``ring_clk`` (func, tap, mbist)
     - 88
     - 328.0, 16.3
     - 221.2, 10.8
     - 162.5, 7.7
   * - ``tck`` (func, tap, mbist)
     - 22
     - 799.0, 110.5
     - 568.3, 51.7
     - 437.7, 28.2
   * - ``tck`` (shift, capture)
     - 1,114
     - 725.9, 183.6
     - 516.7, 103.3
     - 397.4, 68.5

Resets
------

``rst_n`` (core), ``ring_rst_n`` (ring node) and ``trst_n`` (TAP) are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own domain, so that domain's clock must
be running when you release it. Every valid and ready output of a domain is forced low from the moment its
reset is asserted, and a port may transfer in the first cycle after its reset ends. The specification sets
no order among the three releases.

After ``rst_n`` every queue pair has a depth and quota of 0 and the functional enable in ``CONTROL`` is
clear, so ``cmd_ready`` stays low until you have written ``QP_CONFIG`` and ``CONTROL`` over the ring. In
functional use you hold ``test_mode`` and ``scan_en`` low, and ``trst_n`` low unless you use the TAP. The
TAP leaves Test-Logic-Reset no earlier than the third rising edge of ``tck`` after ``trst_n`` rises, so you
hold ``tms`` high for the first two edges.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every command, read, slot and completion, the registers and the fatal bits. Staging and RAM
       contents stay but are never read before they are written again. The ring node and the TAP are
       unchanged. A ring access in progress is answered with its error bit set and is not executed. A running
       MBIST test is aborted, and a raised MBIST request keeps intake closed.
   * - ``ring_rst_n``
     - Clears the ring node and drops any packet in it. Core state and registers are unchanged. The node
       starts no new access until the core has finished the last one.
   * - ``trst_n``
     - Clears the TAP and lowers the MBIST request, which ends a test and releases the hold on intake. Core
       state is otherwise unchanged.

Read responses for reads issued before a core reset may still arrive after it. They are discarded without
error while their queue pair's quota is 0, so you must let them end, or have the RDMA engine flush the queue
pair so that none of its responses still arrives, before you give it a quota. A core reset keeps the acknowledge of a ring access that the core has already executed, and
the lost flag changes only while the acknowledge is low, so a core reset may come at any time during a ring
access. The full behaviour is in the Mimas-WDF interface document (Resets, Register ring).

Port budgets
------------

Each figure is the delay outside the block, for inputs and outputs alike, counted from the mean clock
arrival at the registers (see Clocks). Minimum delays are 0. The constraints assume a BUFx2 driving every
input and 4 fF on every output, with 25 ps of setup and 8 ps of hold uncertainty on every clock
(``flow/constraints/mimas_wdf.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Share of the period
   * - West, ``rsp_*``
     - ``clk`` (888.8 ps)
     - 400 ps
     - 0.450
   * - South, ``cmd_*`` and ``desc_*``
     - ``clk``
     - 355 ps
     - 0.399
   * - East, ``drain_*`` and ``cpl_*``
     - ``clk``
     - 445 ps
     - 0.501
   * - North, ``ring_in_*`` and ``ring_out_*``
     - ``ring_clk`` (4 ns)
     - 1.6 ns
     - 0.40
   * - North, ``tms``, ``tdi``, ``tdo``, ``scan_*``, ``test_mode``
     - ``tck`` (10 ns)
     - 4.0 ns
     - 0.40
   * - Every functional port in shift and capture
     - ``tck``
     - 4.0 ns
     - 0.40

The West and East budgets cover the ready signal that runs against the data as well. The resets are
asynchronous inputs. Inside the block each is bounded by one period of its own clock from the pin and has no
hold check, so you can assert and release them at any time. Outside scan modes the scan inputs are bounded
by a ``tck`` period into the functional domains, because they change only while those clocks are stopped.

Monitor keep-out
----------------

The keep-out for the DPU's process and voltage monitor is a 70.200 um square in the northeast corner of
the die, from x = 209.952 um and y = 163.080 um to the die's corner. It is a quarter of the die width,
rounded up to a whole row. The block places no cell there and routes nothing below M5 there, and its rows
and its M1 and M2 rails stop at the square's edge. The monitor may use M1 to M4 inside the square and
reach it on those layers across the block's North and East edges. Above M4 the square belongs to the block,
whose M5 supply straps cross it at 10 um for each net, and whose signal routes on M5 to M7 and mesh on M8
and M9 may cross it. The block has no supply pin for the monitor. In the first pass the final database
held no cell, signal wire or supply shape below M5 inside the square (``make check-final``,
``runs/frozen_pass.rst``).

Power
-----

The block has one supply pair, VDD and VSS, with no other domain. Thirty bumps, 16 um square, stand in six
columns and five rows at a 50 um pitch, centred on the die, so the southwest bump is at (15.076, 16.640) um
and the northeast one at (265.076, 216.640) um. A bump is VDD where its column and row, counted from 0 at the
southwest, add up to an even number, which gives 15 bumps to each net in a checkerboard. Each pad covers two
M9 straps of its own net, 1.56 and 4.69 um from its centre. The centres of the four northeast bumps lie
over the keep-out.

.. list-table:: Rails
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
   * - M9
     - Vertical
     - 2.0 um
     - 6.25 um, VDD and VSS alternating, 1.125 um apart
   * - M8
     - Horizontal
     - 2.0 um
     - 6.25 um, as M9
   * - M5
     - Vertical
     - 0.12 um
     - 10 um, and 5 um over the north bank row

The first pass's routed netlist drew the power below at SS (0.63 V) with extracted parasitics, and the
current is that power over 0.63 V. The macros take about 44 mW of it. The kit's fakeram views, which have a
typical corner only, charge each macro 2.69 pJ a cycle, so every figure here is an estimate. The closure
run's power has not been measured.

.. list-table:: Supply current
   :header-rows: 1

   * - Case
     - Power
     - Current
     - Run
   * - Sustained workload, sign-off ``power`` check
     - 85.0 mW
     - 135 mA
     - ``runs/power_grid.rst``, commit b97bda5
   * - Sustained workload, ``make power-mbist``
     - 86.58 mW (macros 44.38 mW)
     - 137 mA, about 9 mA for each bump of a net
     - ``runs/frozen_pass.rst`` (Sign-off)
   * - MBIST, group 0 (group 1)
     - 65.66 mW (65.45 mW)
     - 104 mA
     - The same run
   * - 1.25 times the worse case, the IR drop's design point
     - 108.2 mW
     - 172 mA
     - Derived from the workload's 86.58 mW

The block's share of the DPU's IR drop is the Mimas-WDF requirements' limit (Targets), 3% per rail at
1.25 times the worse of the sustained workload and MBIST, counted from the block's bumps. The workload is the
worse case, so sign-off holds the drop to 2.4% (15.1 mV) at the measured power. Any drop between the DPU's
supply and the bumps adds to it. The requirements do not state the DPU's total, so the rest of the budget is
set at the DPU's level. The seventh closure run's sign-off read 2.48% on VDD and 2.0% on VSS, with the worst
drop at a rail end beside ``u_bank3.u_check.u_ram`` whose first via was 9.9 um in. The grid now adds an M5
strap at each rail end beside a macro that lies far from a via; on a copy of the eighth closure run's routed
database that read 1.19% on VDD and 1.52% on VSS (``runs/closure_9.rst``). No layout with that grid has
reached sign-off yet.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``, and ``make check-views`` checks them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - Layout
     - ``views/mimas_wdf.gds``
     - The full layout
   * - Abstract
     - ``views/mimas_wdf.lef``
     - Outline, signal pins, obstructions on M1 to M7 except M1 to M4 over the keep-out, and M9 supply pins
       at the bumps
   * - Timing models
     - ``views/mimas_wdf_SS.lib``, ``views/mimas_wdf_FF.lib``
     - One corner each
   * - Netlists
     - ``views/mimas_wdf.v``, ``views/mimas_wdf_pg.v``
     - Without and with supply pins
   * - Parasitics
     - ``views/mimas_wdf_<corner>.spef``
     - SS, TT and FF
   * - Constraints
     - ``views/mimas_wdf_<mode>.sdc``
     - ``func``, ``tap``, ``mbist``, ``shift`` and ``capture``

Each timing model is written in a session that loads its corner alone, from constraints without
``set_driving_cell`` and ``set_load``. With both corners loaded, the fast model takes the slow clock-to-output
and hides hold at the DPU's level, a driving cell in the constraints is counted into every arc, and an output
load is counted twice. You therefore drive the block's inputs and load its outputs in your own constraints,
and time the DPU with propagated clocks, since the models carry the block's clock latency in their arcs.
``make check-views`` compares each model's input setup, input hold and latest clock-to-output with flat
timing of the routed block at the same corner, without derates, and holds them within 1 ps. The models have
one clock-to-output for each output and no derate, so two limits apply. Output hold must not be taken from
them: on the first pass the earliest flat arrival of a valid or ready output came 235 ps (SS) and 144 ps (FF)
before the model's figure, and 49 ps and 23 ps for data outputs. With the 5% derates of sign-off, flat input
timing was up to 56 ps (SS) and 30 ps (FF) less favourable than the models, so keep that margin or set a 5%
derate on the instance. Your signals cannot cross the block on M1 to M7, except on M1 to M4
into the keep-out, and M8 and M9 hold its mesh. The scan order and the STIL test setup are in
``doc/scan/``, and the TAP and MBIST registers are in the Mimas-WDF interface document (Test access port,
MBIST). Paths through a macro rest on the kit's typical-only fakeram views derated by 10%, so their figures
are estimates.

Hold inside the block is met with +4.0 ps at FF in the fourth closure run's sign-off, its least margin in any
mode. The sign-off command's notes on closing (``signoff help closing``, ASAP7 at 20,000 cells and more) report
flat timing at a top reading hold inside a block 4 to 6 ps worse than the block timed alone. The models do not
show the block's internal paths, so if the DPU is timed flat, read the block's own hold endpoints there
(``views/mimas_wdf.v`` with ``views/mimas_wdf_<corner>.spef``) rather than taking the block's figure.

Known misses
------------

Required figures are those of the specification's limits. The rows that sign-off judges also stand in
``signoff/pending``. Release 1.0 (RTL a03adc0) is the signed-off layout. Main's RTL adds two fixes
(``ECC_INJECT``, design review E13, and the MBIST status handshake, E17) and has no signed-off layout: the
latest sign-off of a layout of main's flow is the seventh closure run's, of RTL ca5b862, before the handshake.

.. list-table::
   :header-rows: 1

   * - Item
     - Required
     - Best figure
     - Run
   * - Setup, every mode
     - At least 0 at SS with OCV
     - Met: +9.6 ps at SS (release 1.0); +2.4 ps at SS on the seventh closure run
     - ``runs/closure_4.rst``, 704abc2; ``runs/closure_7.rst``, 134e96a
   * - Hold
     - At least 0
     - Met on release 1.0: +4.0 ps at FF. The seventh closure run reads -12.5 ps at FF at 43 endpoints in the
       functional, TAP and MBIST modes and 45 in shift and capture, from clock buffers that its touch-up put on
       three trunk nets after reading hold (E16). The ECO now places those buffers before the ECO route; no
       layout with that change has reached sign-off
     - ``runs/closure_4.rst``, 704abc2; ``runs/closure_7.rst``, 134e96a
   * - Static IR drop
     - At most 3% per rail at 1.25 times the worse workload (sign-off's limit 2.4% at the workload)
     - Release 1.0: VDD 1.65%, VSS 1.82% at the workload. The seventh closure run reads VDD 2.48% (3.1% at 1.25
       times), at a rail end beside ``u_bank3.u_check.u_ram`` whose first via was 9.9 um in. The grid now straps
       such ends; trials on a copy of the eighth run's database read VDD 1.19% and VSS 1.52%, and no layout with
       the new grid has reached sign-off
     - ``runs/closure_3.rst``, 1c3b29b; ``runs/closure_7.rst``; ``runs/closure_9.rst``
   * - Netlist against the RTL
     - Equivalent
     - Met on release 1.0. The seventh closure run's sign-off listed 3,526 registers as unmatched, all merged
       twins or their readers; the same synthesized netlist passes every item of the check on the eighth run's
       databases, so the netlist is not at fault
     - ``runs/closure_7.rst``; ``runs/closure_9.rst``
   * - MBIST status captures
     - Every capture shows a status that the core held
     - Met in simulation of main's RTL (E17); not yet on a final netlist
     - Bench run ``test=mbist``
   * - Layout rules
     - No class of error beyond a stock block's
     - Met: ``drc`` and ``lvs`` pass on release 1.0 and on the seventh closure run. The grid's rail-end straps
       have not yet been through a layout rule deck
     - ``runs/closure_4.rst``, 704abc2; ``runs/closure_7.rst``
   * - Port registers near the mean
     - Within 44.4 ps at SS
     - Met: sign-off ``clocks`` passes on the seventh closure run (latest +31.4 ps, ``make port-skew``)
     - ``runs/closure_7.rst``
   * - Clock-pin slew
     - At most 60 ps at TT
     - Met on release 1.0 and on the seventh closure run
     - ``runs/closure_4.rst``; ``runs/closure_7.rst``
   * - Slew
     - At most 320 ps
     - Met in every mode and corner (sign-off ``electrical``, 31 of 31 items on the seventh closure run)
     - ``runs/closure_7.rst``
   * - Enables of copied clock gates
     - At least 0 setup slack
     - Copies of one gate spread over up to 231 um, and the path to ``_159846_`` read -228 ps before repair.
       Not fixed
     - Design review table, K2
   * - Ring reset window
     - No access lost or invented
     - Met by design: the acknowledge is kept through a core reset, and the lost flag changes only while it
       is low. The reset sweep finds no reset time at which a short reset loses an access that a long one
       does not
     - Bench run ``test=resets``
   * - Sign-off
     - SIGNOFF PASS
     - Release 1.0: ``SIGNOFF PASS``, 30 checks (``--release`` on 6e2333a). Main: the seventh closure run's
       ``make signoff`` printed ``SIGNOFF FAIL`` with ``rtl``, ``ir``, ``slack`` and ``record`` failing; no
       later layout has reached sign-off
     - ``runs/closure_4.rst``, 704abc2; ``runs/closure_7.rst``, 134e96a
