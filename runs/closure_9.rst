Ninth closure run: the MBIST status handshake, trunk buffers in the ECO and straps at rail ends
=============================================================================================

This run lays out main's RTL with the MBIST status handshake (commit 73db230, design review E17) from an empty
build folder, on a machine of 15 cores and 47 GB of memory without swap: the swap file that the eighth run had
added by hand was switched off and removed before the run. Before its detailed route, three causes were read on
the eighth closure run's kept build folder (same RTL ca5b862 and scripts of 53c99d8, up to ``eco_tt.odb``), and
two of them changed the flow: the ECO's TT session now gives registers on a trunk of the register tree their own
clock buffer (commit 8cebce1, E16), and the power grid straps rail ends beside the macros (commit 91cdbe4).

``make global_route`` ran in a clean clone of 73db230 with ``build/`` linked to an empty folder from 12:53 UTC.
Its detailed route was stopped for the grid change, and ``make global_route`` ran again on 91cdbe4 from the
power grid at 15:04; the stages before the grid were kept.

Causes read on the eighth run's database
----------------------------------------

``rtl``. Sign-off compares the netlist of ``[files] odb`` with the RTL. On the eighth run's ``routed.odb`` and
``eco_tt.odb``, whose synthesized netlist is byte for byte that of the seventh run (same RTL, ``synth.tcl`` and
settings; ``synth.v`` md5 23437c51), ``signoff run --only rtl`` (signoff 1.6d) passed every item, with the
default jobs, with ``-j 4`` and with ``--seed 2`` and ``--seed 3`` (about 12 to 15 minutes and 7.2 GB each)::

    registers: 29129 of 29164 registers' next states proved equal to the RTL
    macros: 1498 of 1498 macro inputs proved equal
    random: 0 differences from the RTL in 64 random runs of 20000 cycles

The only failing item was the pending row itself ("nothing fails under the pending row mimas_wdf:rtl"). Every
register that the seventh run's sign-off listed as unpaired is one that synthesis merged into a twin with the
same input (``u_tracker.read_landed_qp`` and ``landed_qp`` into ``complete_qp``, ``landed_tag`` into
``complete_tag``, 26 bits of the tag map's ``ram_wdata``, the RAM wrappers' ``ram_addr``, ``expect_delay`` and
``compare_delay``, ``u_drain.issue0`` and ``issue1``), or one whose next state reads such a register
(``u_scheduler.landed_onehot`` reads ``read_landed_qp``). So the netlist is not at fault. The seventh run's
``rtl`` folder no longer exists, so the lines that misread it cannot be quoted; the row stays in
``signoff/pending`` until the final layout's sign-off reads no miss.

``ir``. ``signoff run --only ir`` on a copy of ``eco_tt.odb`` with ``global_connect`` applied (the ECO databases
have not yet been through ``finish.tcl``) read VDD 2.3933% (15.1 mV at ``u_tracker.place_data[161]_reg``,
(149.93, 148.77) um) and VSS 2.1748%. Rows stop at the 1 um macro halo and the core grid at 0.5 um from a macro,
so a core strap can stand between the two and feed no rail. East of ``u_bank3.u_check.u_ram`` the nearest VDD
strap (x 148.76 to 148.88 um) ends 0.05 um short of the rails, which start at 148.932 um, and the first VDD via
of those 81 rails is 9.9 um in. Along the rail at y 148.77 um the drop rises from 6.7 mV at the via to 15.08 mV
at x 149.9 um. Of the 30 VDD pins over 12 mV, 29 lie in that strip, where the first 5 um of the rows draw about
twice the die's mean power density (two BUFx24 and six BUFx16f tree buffers, clock gates and ``u_tracker``
registers). The grid, the sources and the power configuration did not change between the third closure run
(1.65%) and the seventh (2.48%); the placement did, and the third run's database is gone, so the change of
current on that rail end was not read. Trials on copies of the database:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - ``eco_tt.odb`` with ``global_connect``
     - 2.3933%, 15.1 mV
     - 2.1748%, 13.7 mV
   * - one strap pair east of ``u_bank3.u_check.u_ram``
     - 1.6667%, 10.5 mV
     - 2.036%, 12.8 mV at another macro's rail end
   * - a strap at every rail end beside a macro more than 2.5 um from a via (28)
     - 1.1876%, 7.48 mV
     - 1.5246%, 9.61 mV

``pdn.tcl`` now adds that strap of the net over the rows' first sites, with the core straps' vias to the rails
and stacks to the net's M8 straps, 0.2 um clear of every other M5 shape, and stops where such an end is left or
a strap reaches no M8 strap. On this run's floorplan it added 17 VDD and 11 VSS straps. Near the new straps the
closest shapes of different nets on M3 to M7 stand as far apart as in the eighth run's grid (0.32 um on M3 and
M4, 0.188 um on M5), by a scratch reading of both ``pdn.odb`` files; no layout rule deck has run on it yet.

Trunk registers. On the eighth run's ``eco_ff.odb``, the ECO's TT session with commit 8cebce1 buffered the same
three trunk nets as the seventh run's touch-up had, ahead of the ECO route::

    eco_tt: BUFx4f_ASAP7_75t_L (eco_clock_0) in front of 1 registers on clknet_4_3_0_core_clk_regs
    eco_tt: BUFx4f_ASAP7_75t_L (eco_clock_1) in front of 2 registers on clknet_4_6_0_core_clk_regs
    eco_tt: BUFx4f_ASAP7_75t_L (eco_clock_2) in front of 4 registers on clknet_4_7_0_core_clk_regs
    eco_tt: TT after: hold 2.7 ps (0 endpoints, TNS 0.00 ns), setup 113.0 ps (0 endpoints, TNS 0.00 ns), 6 slew or capacitance violations

Stages
------

Times are UTC, from the logs' dates in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to floorplan (73db230)
     - 12:53 to 12:58
     - 99,677 cells, 29,831 um2 with the macros (``synth_stat.txt``; 99,655 before the handshake)
   * - Power grid to global route, first pass (73db230)
     - 12:58 to 13:57
     - no overflow (26.78% of the tracks, 1,456,877 um); worst setup -8.1 ps after repair (TNS -0.12 ns)
   * - Detailed route, first pass
     - 14:08 to 15:02
     - 80,724 violations after iteration 0, 37.6 GB resident at the start of iteration 1; stopped by hand for
       the grid change
   * - Power grid (91cdbe4), placement, clock trees and balance
     - 15:04 to 15:29
     - 28 rail-end straps (above); worst port register 26.7 ps from the mean after the balance
   * - Setup repair after the trees, hold repair at FF
     - 15:29 to 15:40
     - worst setup -19.9 ps at SS on placement estimates after repair; 7,820 hold buffers
   * - Global route
     - 15:40 to 16:06
     - no overflow (26.89% of the tracks, 1,459,065 um); worst setup -6.9 ps after repair (TNS -0.08 ns)
   * - Detailed route (four-cell workers, fourteen threads)
     - 16:07 to 18:28
     - 0 violations after eight iterations (82,766 after iteration 0, then 13,656, 8,538, 499, 75, 3, 3, 0),
       1,237,591 um of wire and 1,615,804 vias. Pin access took 52 minutes, against 8 in the eighth run, while
       the host's CPU steal read 23 to 37% and CI ran beside it; the iterations took 1 hour 29 minutes. Peak
       43.0 GB by the router's count, 41.99 GB resident (``VmHWM``, sampled every 20 s), none swapped, on a
       machine without swap
   * - ECO sessions
     - from 18:28
     - the FF session was running when the session ended; it starts again from ``routed.odb``

Not yet run: the ECO sessions and route, the VT steps, the touch-up, fill, GDS and sign-off. The build folder
(``/var/cache/mimas_wdf9`` on this machine) holds every stage to ``routed.odb``, each made by the scripts of
commit 91cdbe4 and later, whose stages up to the detailed route are those of main.
