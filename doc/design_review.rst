Mimas-WDF design review
=======================

The plan was reviewed before design work against the requirements alone. Findings R1 to R13 came from that
review and are fixed in the specification. Cases C1 to C5 came from a second reading of the plan and are fixed in
the same way. Finding D1 came from a scratch bench run while coverage was raised. Findings F1 to F10 came from
reading the first routed pass through sign-off, D2 to D6 from the bench work that followed, K1 to K5 from a
review of the redesigned clock structure against the requirements and the plan, and E1 to E4 from reading the
second closure run's sign-off reports, E5 to E7 from the third closure run's, E8 from the fourth closure run's work on them (E6 corrected there), E9 from reading the fourth closure run's final timing, E10 from the fifth closure run's sign-off, E11 and E12 from the sixth closure run, E13 to E15 from a reading of the RTL, constraints and coverage configuration against the interface, E16 from the seventh closure run's sign-off, and E17 from captures of ``MBIST_STATUS`` at the end of a test and after a core reset. Each row names the testbench run or flow run that covers it. Run names are those of the
testbench's plusargs (``test=NAME``) and of the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight queue pairs answered beat by beat in phase put every fill write of a round into one bank, and fill and
       drain settle near 0.73 beats per cycle.
     - high
     - Bank is ``(beat + slot) mod 4``, and free slots are handed out in turn from four lists by ``slot mod 4``.
     - ``test=workload`` (in-phase round-robin responder, both FIGURE lines above 0.9)
   * - R2
     - A queue pair's quota is lowered below its waiting read's slot count, and the read never passes the check.
     - high
     - The count ignores the quota, the need is ``min(count, quota)``, and the descriptor follows the need.
     - ``test=pacing``
   * - R3
     - A read appended behind the head read of an idle queue pair never reaches the tracker's cached head, so its
       beats find no read.
     - high
     - Appends behind the head or the next read are forwarded into those registers in the same cycle. The tag
       map is written only with full words held in registers.
     - ``test=hazards``, ``test=models`` (append while an entry is fetched), grant pipeline model
   * - R4
     - Two reads of one command land in one cycle in different banks, and one decrement is lost, so the command
       never completes.
     - high
     - Landing is declared three cycles after a piece's last beat enters its bank queue, so landings follow
       arrival order, one per cycle.
     - ``test=hazards`` (boundary-crossing commands under bank conflicts, per-command drain order)
   * - R5
     - A command appended in the cycle that its queue pair's only command retires sits behind a retired command.
     - high
     - The scheduler owns each pending list and applies append and retire as one update.
     - ``test=hazards``, ``test=pending`` (retire sweeps on every queue pair), message model
   * - R6
     - A flipped ``rsp_qp`` bit moves a beat to another queue pair before any check, and corrupts two queue pairs.
     - high
     - ``rsp_qp`` and ``rsp_last`` parity are checked in the lookup stage. A failing beat, a beat with no
       outstanding read and a last flag that disagrees with the length are discarded as fatal errors.
     - ``test=fatal``
   * - R7
     - A domain reset alone makes the other side of the ring handshake replay or invent a register access.
     - high
     - Four-phase handshake, idle on both sides after either reset. A request raised across a core reset is
       acknowledged as lost.
     - ``test=resets``
   * - R8
     - MBIST starts while landed data waits for the drain, and March data leaves with good parity.
     - high
     - A start is accepted only when the core is idle. While a request is raised, intake is closed and the
       scheduler is held, also across a core reset.
     - ``test=mbist``
   * - R9
     - An uncorrectable word leaves with parity generated from its corrupted bytes, so the consumer sees no error.
     - high
     - An uncorrectable or poisoned word leaves with its eight parity bits inverted.
     - ``test=errors`` (double-bit injection in each bank, West parity error)
   * - R10
     - A reset asserted just after an edge leaves a scanned ready register high into the next edge, so a transfer
       is taken by the sender and dropped by the block.
     - high
     - Every valid and ready port is gated by its domain's raw reset.
     - ``test=resets``
   * - R11
     - M2 rails reach the M8 mesh only under M9 straps, and the rail drop alone uses most of the 15 mV budget.
     - high
     - Vertical M5 straps per net at about 10 um, M8 and M9 at about 10 um per net, and alternating bump columns.
     - Sign-off ``ir``: 3.27% and 4.47% with the first grid, 1.26% and 1.46% with the grid of F7
   * - R12
     - The kit's fakeram views already charge about 3 mW to every clocked macro, so adding the specified macro
       power would count it twice.
     - medium
     - The locked limits add no macro power. The project's own power run of the MBIST test checks that MBIST draws
       less than the sustained workload.
     - Sign-off ``power`` and ``ir``; MBIST power run (neither run yet)
   * - R13
     - Budgets used fast-corner flop figures, so a stage filled to 760 ps fails at SS.
     - medium
     - Register-to-register budget restated as about 700 ps with the SS scan flop.
     - Placed timing at SS with scan flops (``runs/timing_closure.rst``)
   * - C1
     - After a core reset alone, beats of reads issued before it are taken as data of new reads, or stop the
       block as fatal errors.
     - high
     - Quotas reset to 0. A beat for a queue pair with quota 0 and no outstanding read is discarded without error.
       You must let old responses end before you give a queue pair a quota.
     - ``test=fatal``
   * - C2
     - With partial grants, eight queue pairs that hold the pool take back every freed slot as 256-byte reads, and
       the other queue pairs starve.
     - high
     - Grant only when ``held + need <= quota``. A queue pair that lacks only pool slots reserves the pool until
       its need fits.
     - ``test=fairness``, message model
   * - C3
     - The free list whose turn it is can be empty while the pool has a free slot, and a grant takes a stale slot.
     - high
     - A slot comes from the list whose turn it is or else from the next non-empty list. Two takes in one cycle
       may use one list.
     - ``test=pool``, message model
   * - C4
     - After one dropped response beat, later beats shift and a command completes with wrong data.
     - high
     - From the first fatal response error until a core reset, every beat is discarded and no command completes.
     - ``test=fatal``
   * - C5
     - MBIST starts while a drained beat waits in a bank output register, and the beat leaves with March data.
     - high
     - Idle includes an empty drain pipeline, and it is evaluated after the request has closed intake.
     - ``test=mbist``
   * - D1
     - ``ECC_INJECT`` is armed for a single-bit error and the next beat written to that bank arrives with a response
       parity error. The poison inverts two check bits, the injected bit makes a third difference, and the decoder
       reads a single check-bit error. Word 0 then drains with data bit 0 flipped, good parity and no poison mark,
       and ECC_CORRECTED counts it.
     - medium (diagnostic feature only)
     - A poisoned beat takes no injection, and the armed injection goes to the next clean beat written to that
       bank.
     - ``test=errors``
   * - F1
     - Mean ``clk`` insertion is 737 ps at SS, 83% of the period. With 5% OCV every 100 ps of tree that two
       registers do not share costs about 10 ps, gate groups spread from 56 ps ahead of the mean to 56 ps behind
       it, port registers read 97 ps from the mean at SS, 20,689 hold buffers are needed and clock-pin slew
       reaches 173 ps at TT.
     - high
     - Trees only ahead of the gates, in LVT, with a BUFx24 at the ``clk`` pin. Gates drive at most 24 registers
       within 20 um directly and are sized toward a common arrival. The macros get buffers of their own, at
       least 40 ps ahead of their input registers (floorplan document, Clock tree).
     - ``make clock-report``; ``runs/clock_tree.rst`` (Designed tree), ``runs/closure.rst``: 409 ps mean, gated
       registers within 38 ps and port registers within 24 ps of it at SS
   * - F2
     - ``desc_ready`` reaches a clock-gate enable through one AND gate, 355 ps into the cycle, and misses by
       195.6 ps at SS over 270 enables. ``cmd_valid``, ``drain_ready``, ``cpl_ready`` and the ring inputs do
       the same.
     - high
     - Registers that load on a port in the same cycle hold through logic and gate their clock on registered
       state (specification, Clock gates).
     - ``make check-gate-enables`` (fails on ``tests/cases/gate_enable_from_port.v``); sign-off setup at SS
   * - F3
     - ``rsp_ready`` leaves a tracker register with a wide fanout, placed 96 um from its pin, and misses the West
       output budget by 86.5 ps at SS.
     - high
     - ``rsp_ready`` leaves ``west_ready``, a register of its own that loads the tracker's ready and is placed
       at the pin.
     - ``test=resets`` and the bench scoreboard; sign-off output setup at SS (not run on the new layout yet)
   * - F4
     - Hold was repaired at FF alone with the placement estimate, and sign-off reads -50.5 ps at FF, -66.7 ps at
       TT and -98.1 ps at SS.
     - high
     - The cause is cut by F1 (7,785 hold buffers in the closure run against 20,689). The ECO stage
       (``make eco``) repairs hold at FF, then TT, then SS on the routed database with extracted wires, one
       corner a session: 507 buffers took FF from -29.9 ps to -16.5 ps at one shift endpoint. Its route of the
       changed nets fails, so the final database does not hold the repair yet.
     - Open: ``signoff/pending`` (slack)
   * - F5
     - 592 pins break the 320 ps slew limit at SS, among them the scan enable pins of flops and gates and the
       nets behind the test-mode reset bypass.
     - medium
     - Slew and capacitance are repaired with 20% margins at placement, at the gate split and at global routing,
       and at SS in the ECO stage on extracted wires (152 violations to 44 on the flow constraints). The ECO's
       route fails, so the final database does not hold the repair yet.
     - Open: ``signoff/pending`` (electrical)
   * - F6
     - Detailed routing of iteration 0 left 59,593 violations at a peak of 47.8 GB on 12 threads, clustered below
       the north macros and at the east edge.
     - high
     - Fewer cells from F1 (7,785 hold buffers against 20,689) and ten router threads, which keep the run
       near memory (48.9 GB peak, 2 GB swapped). The closure layout routed to no violation in seven
       iterations and 2 hours 55 minutes (52,966 violations after iteration 0, 9,803 after iteration 1).
     - ``runs/closure.rst`` (Detailed routing); sign-off ``drc``, ``lvs`` and ``routing`` on it
   * - F7
     - Static IR drop reads 3.27% on VDD and 4.47% on VSS against 2.4%. With bumps assigned by column, each net's
       bumps stand 100 um apart, the rail of the row next to each macro has no via to M5, and the only VSS strap
       of the bank 3 channel sits at its edge.
     - high
     - Checkerboard bumps with two straps of their own net under each pad, M8 and M9 2 um wide at 6.25 um for
       each net, M5 at 5 um for each net over the north bank row, the core grid 0.5 um from the macros, and
       M5 to M8 stacks of 8 cut rows (M6.W.2).
     - Sign-off ``ir``: 1.26% and 1.46% on the routed placement with the new grid (``runs/power_grid.rst``);
       a routed layout built with it is still to come
   * - F8
     - 1,878 register endpoints fail setup at SS, 1,351 of them in ``u_tracker``.
     - high
     - Re-read after F1 and F2: 218 endpoints fail after setup repair in trial 2 (worst -37.2 ps), headed by
       gate enables that fan out to many copies (K2).
     - Open: ``signoff/pending`` (slack)
   * - F9
     - 24 of 30 mutants are caught against 26: ECC correction of words 1 to 3, free choices made by a fixed rule,
       a status bit shown for three cycles and an idle MBIST clock-gate enable survive.
     - medium
     - Better tests (D3 to D6). 26 of 30 are caught.
     - Sign-off ``mutants``
   * - F10
     - CI takes 22 to 28 minutes against an aim of about 20. The early check runs on six jobs beside the flow.
     - low
     - The early check takes 15 jobs once the mutants are done.
     - CI run time in the README
   * - D2
     - The core executes a ring read, and a core reset of a few ns ends within a ``ring_clk`` cycle of the ring
       node's sample of the acknowledge given before it. ``lost`` changes while it is sampled, and the read can
       be answered as executed with its own data flits.
     - medium
     - The acknowledge is kept through a core reset while the request stays raised, and ``lost`` is raised
       only while the acknowledge is low (``rtl/register_file.v``), so it is stable whenever the node samples
       it.
     - ``test=resets`` (reset swept 0 to 24 ns after the request, passes, and finds no reset time at which a
       short reset loses an access that a long one executes)
   * - D3
     - The round-robin completion search skips a waiting tag in the group of the last one sent, while the bench
       checked only the set of completions.
     - low
     - The bench predicts each held completion.
     - ``test=errors``
   * - D4
     - The low read-tag search skips and loses tags 108 to 111, while the bench checked only reuse.
     - low
     - The bench predicts each read tag while no read lands.
     - ``test=pending``
   * - D5
     - The MBIST status group bit is wrong for the cycles before the start check, too short for the TAP to see.
     - low
     - The bench stops ``clk`` inside that window while the TAP captures the status. Since the status crosses
       as one word (E17), the capture shows the word that the handshake last carried, from before the request
       or from before the check; seeds 1 to 9 all read the word from before the request, so the window itself
       is seen only where a load falls inside it.
     - ``test=mbist``
   * - D6
     - No test reaches ECC correction of words 1 to 3 (``ECC_INJECT`` reaches word 0), and an idle MBIST clock
       gate left open changes no port.
     - low
     - See the bench plan for the macro model's fault hook. The idle gate stays untested.
     - ``test=errors``
   * - K1
     - A gate that needs no copy stays where global placement left it, up to 67 um from its registers, and
       45 clock pins exceed 60 ps of slew at TT.
     - medium
     - Every gate is moved to the centre of its registers before legalization.
     - ``make clock-report``; clock slew in sign-off (not run on the new layout yet)
   * - K2
     - A copied gate's enable must reach every copy. ``_159846_`` has 24 copies over 231 um, and the enable's
       buffer chain takes 220 ps, so the path from ``u_scheduler.out_valid[1]_reg`` reads -228 ps before repair.
     - high
     - Not fixed yet. Clone the enable's last gate for each cluster of copies, or bound the spread of a gate's
       copies, and time the enables after the split.
     - Open: ``signoff/pending`` (slack)
   * - K3
     - A macro's lead was measured against the one gate copy that clocks its first write-data pin, while its
       inputs come from up to 21 copies and the ungated tree. 151 of 1,484 macro input pins miss hold at FF.
     - medium
     - The lead is measured against the earliest register on any of the macro's inputs.
     - Clock tree log; hold at FF after the tree
   * - K4
     - The tree builder put 12 delay buffers on the ``tck`` register trunk, so TAP registers are clocked up to
       380 ps apart, and a TAP shift path misses hold at FF by 171.8 ps before repair.
     - low
     - Not fixed: hold repair buffers these paths, and setup at 10 ns is unaffected.
     - Hold at FF after repair
   * - K5
     - The floorplan document and the specification's clock-gate budget did not match the scripts.
     - low
     - Both documents updated.
     - This review
   * - E1
     - The scan-enable nets of the clock-gate copies (up to 101 gates over 70 x 40 um behind one BUFx24) read
       up to 653 ps of slew at FF against 320 ps once routed. ``repair_design`` times each net on the kit's
       placement estimate, which gives ``net13034`` 149 ps where extraction gives 623 ps at SS, so it left
       them (179 pins at SS in the second closure run).
     - medium
     - The ECO's FF session splits every net of 9 loads or more whose slowest load reads over 200 ps on the
       extracted wires into groups of up to 12, each behind a BUFx4f at its centre (59 nets, 382 buffers).
       At placement the nets are still sized on the estimate.
     - ``runs/closure_3.rst``; sign-off ``electrical``
   * - E2
     - Two read-data registers of ``u_bank1`` sat 21 um from the other 16 registers of their gate's clock net,
       and their clock pins read 74.4 ps of slew at TT against 60 ps.
     - low
     - The ECO's TT session moves each register whose clock pin reads over 52 ps to the median place of its
       net's other loads (36 registers).
     - ``runs/closure_3.rst``; sign-off ``clocks``
   * - E3
     - The ECO timed the nets it changed on placement estimates, and the full reroute after it moved every
       wire: setup went from +0.1 ps in the SS session to -43.3 ps at sign-off (``u_tracker`` logic depth,
       mostly RVT cells), and a tap port path from +5 ps to -7.0 ps at FF.
     - high
     - A stage after the reroute swaps RVT cells on setup paths under +10 ps for their LVT twins, which share
       the layout, on the extracted final wires, and swaps back any that a hold path at FF or TT needs. Setup
       repair in the ECO keeps a 15 ps margin.
     - ``runs/closure_3.rst``; sign-off ``slack``
   * - E4
     - Port paths in the scan modes had no ECO session: ``rsp_data`` into ``u_tracker.west_data`` read -6.7 ps
       at FF in shift and capture, since the capture register is clocked 62 ps after the mean ``tck`` arrival
       that the port budget counts from.
     - medium
     - Shift and capture sessions at FF, and in every mode session a 12 ps hold margin on paths from input
       ports, met by a BUFx2 ahead of the capture pin (263 buffers over the tap, shift and capture sessions).
     - ``runs/closure_3.rst``; sign-off ``slack``
   * - E5
     - The GDS lacked 20 slivers of M2 that the database holds (sign-off ``lvs`` and ``drc``, item
       ``gds/wires``): where the router ends a wire 3 nm past the point before it with no extension, such as
       ``( 224580 * ) ( 224577 * 0 )``, the database gives the segment into 224580 its default extension of
       9 nm, while KLayout's DEF reader draws the path only to 224577.
     - medium
     - The GDS is streamed from a copy of the DEF in which such an end carries the extension that reaches as
       far as the database's shape (``flow/scripts/stream_def.py``: 21 ends on the third closure run's final
       DEF). The database is not changed.
     - ``runs/closure_3.rst``; sign-off ``lvs``
   * - E6
     - Sign-off ``drc`` fails rules on the routed metal that it did not report on the second closure run's
       layout: V1.M2.EN.2 (33,887 markers in 140 of 696 windows), M3.S.6 (3,943), M2.S.6 (741), V1.S.3 (26)
       and M2.S.2 (2), all over the die, and the router's rule check in sign-off ``routing`` finds
       corner-spacing violations on M2 to M6 that the detailed router, ending at 0, did not count. A V1.M2.EN.2
       marker read in the GDS sits on a V1 stacked under a V2 with no M2 beyond the two vias' pads. The cause:
       the threshold-voltage stage, new in the third closure run, read the routed database, extracted its
       wires and wrote the database from the same session, and ``extract_parasitics`` drops the router's
       patch shapes from the wires in memory (sign-off's notes on ``routing`` say so). The routed database
       (``eco_routed.odb``) holds 224,783 patches, many of them the M2 that extends a V1 and V2 stack's
       enclosure; the final DEF of the third closure run held none.
     - high
     - No session that extracts writes a database. Each VT step reads the routed database and writes only the
       masters that differ from it (``vt_ss.masters`` to ``vt_tt.masters``); the touch-up ECO's edit session
       (``flow/scripts/touchup.tcl``) gives the routed database those masters and extracts nothing, and
       ``finish.tcl`` stops if the final DEF holds fewer than 1,000 patches (224,783 in the fourth closure
       run). Sign-off ``drc`` and ``lvs`` pass on the database with its patches, judged before the touch-up
       edits.
     - ``runs/closure_4.rst``; sign-off ``drc``, ``routing``
   * - E7
     - After the full reroute, ``tms`` into ``u_tap.state`` read -3.9 ps of hold at FF on the flow
       constraints (6 endpoints; the TAP registers are clocked 41 ps after the mean ``tck`` arrival that the
       port budget counts from). The hold step of the threshold-voltage stage could only set back cells that
       its setup step had swapped, and the path's LVT buffer was the flow's own choice.
     - medium
     - The hold step now also sets LVT logic cells on a failing hold path to RVT where every path through the
       cell keeps 300 ps of setup slack at the loaded corner: one BUFx2 on the ``tms`` path, -3.9 ps to
       +0.4 ps at FF in a trial on the third closure run's database.
     - ``runs/closure_3.rst``
   * - E8
     - After the VT stage, sign-off read hold -2.7 ps at FF in func, tap and mbist (``tms`` into
       ``u_tap.state[2]_reg``, 4 endpoints) with no LVT cell left on the path, and one clock pin at 67.33 ps
       of slew at TT (``u_bank2.entry1[66]_reg/CLK``, a two-load clock net routed round the macro
       ``u_bank2.u_data1.u_ram``, which the ECO's TT session skipped since it moves a register only where its
       net has two other loads or more). No cell of the kit shares a footprint and pin shapes with the
       path's buffers, so neither miss can be mended without new wires.
     - medium
     - A touch-up ECO on the routed database (``touchup_find.tcl``, ``touchup.tcl``): a delay cell in front of
       each data pin under 5 ps of hold in any sign-off mode at FF (67 cells: 62 HB1xp67, 5 HB2xp67, the
       ``u_tap.state`` pins among them), and the register moved beside its clock net's other load; the
       changed nets routed with every other wire kept (0 violations after 5 iterations, 34 minutes on eight
       threads, peak 47.8 GB). The router stopped three times on a pin without an access point (DRT-1231) on
       nets no edit touched; those nets were cleared and routed too.
     - ``runs/closure_4.rst``; sign-off ``slack``, ``clocks``
   * - E9
     - The touch-up ECO's delay cell in front of ``u_bank2.entry1[199]_reg/D`` gained nothing: the pin read
       +4.06 ps of hold at FF in capture before the touch-up and +4.04 ps after it, both with the touch-up's
       own FF extraction (``make pin-hold``, on ``eco_routed.odb`` with ``vt_tt.masters`` and on
       ``touchup.odb``); sign-off of the final database reads +4.04 ps too. The path reports show the
       HB1xp67 adds 21.3 ps, but it also isolates the pin from the 7-load ``_127181_`` net, whose wire had
       given the pin a 55.6 ps slew; with 8.4 ps at the pin, the SDFHx1's hold requirement rises from
       -0.11 ps to +7.15 ps, and the inverter runs faster on the lighter net. ``touchup_find.tcl`` chooses the
       cell by its delay at the table's first slew and does not count the change of the pin's own hold
       requirement, so a pin with a slow data slew can keep its shortfall after the edit.
     - low
     - None in this run: the pin stays met (+4.0 ps). The choice should add the hold requirement's change at
       the new slew to the shortfall, or take the next larger cell where the pin's slew exceeds about 30 ps;
       not changed, since the full rebuild from an empty ``build/`` runs on these scripts.
     - ``runs/closure_5.rst``
   * - E10
     - The fifth closure run's sign-off (a whole ``make signoff`` from an empty build folder, scripts of
       d8fc51f) reads hold -0.64 ps at FF in shift and capture, one endpoint: ``cmd_data[123]`` to
       ``u_intake.command_data[123]_reg/D``, through the ECO's port-hold buffer. The touch-up's capture plan
       listed the pin at -0.2 ps with an HB2xp67, and the func, tap and mbist plans at +7.4 ps, each after its
       300 ps setup guard held; ``touchup.tcl`` dropped the functional plans' lines above the 5 ps edit margin
       before it noted which pins a functional plan lists, so it took the pin for one that a scan mode alone
       lists ("no delay cell"). The fourth closure run met hold with the same rule only because no pin fell
       into that gap below 0 ps.
     - high
     - ``touchup.tcl`` notes a functional plan's listing before it applies the edit margin. Read on the fifth
       run's six plans with the parsing part of the script alone (``tclsh``): 57 delay cells before the change
       (as the run placed), 58 after it, the one added being this pin. The seventh closure run's sign-off reads
       this endpoint at +45.8 ps at FF in shift and capture; its hold at FF misses elsewhere (E16).
     - ``runs/closure_5.rst``; sign-off ``slack``
   * - E11
     - The sixth closure run's detailed route (ten threads, on a new machine of 47 GB with no swap) was killed
       by the kernel at 49.0 GB resident, at 90% of its first iteration after 37 minutes. The router's memory
       does not fall with its thread count (the touch-up route held about 40 GB at a fifth of its first
       iteration at eight threads and at four alike), and the first closure run's route had peaked at 48.9 GB
       resident with 2 GB swapped, so the route never fitted in memory alone; ``detail_route.tcl`` says that
       ten threads keep it within memory, which is wrong. A trial with ``MALLOC_ARENA_MAX=2`` slowed pin
       access by more than half and was stopped before its memory could be read.
     - high
     - The router keeps each worker's data until its whole batch of up to 1,024 workers has finished, so the
       memory follows the area of a batch. Each detailed route (``detail_route.tcl``, ``eco_route.tcl``,
       ``touchup.tcl``) runs the router's own schedule one iteration at a time (``route_steps.tcl``, the
       router's single-step interface) with workers of four global-routing cells instead of seven in the
       iterations that open a worker on most of the die, and with a fixed allocator threshold. The eighth
       closure run's detailed route, on a machine of 47 GB, peaked at 43.0 GB by the router's count and
       42.0 GB resident, with no memory swapped (37.5 GB through its first iteration, against 44.8 GB at 90%
       of it when the sixth run's was killed); the second iteration, which rips up every net of the workers
       that hold violations, is the peak. Workers of five cells read about 2 GB more. The margin to the
       machine's memory is about 4 GB. The routing rules of the Makefile stop at once where memory and swap
       together hold less than 44 GB (``ROUTE_MEMORY_GB``). The ECO and touch-up routes have not yet run with
       the change.
     - ``runs/closure_6.rst``, ``runs/closure_8.rst``
   * - E12
     - Port skew at SS failed the fifth closure run's sign-off by 0.03 ps (``u_intake.command_data[83]_reg``,
       44.47 ps after the mean). The tree's port balance reads the port registers on placement estimates with
       clock wires on M5. In the sixth closure run that register's group read 18.2 ps late on the estimate and
       32.5 ps late on the routed wires; in the seventh, with late groups moved from 15 ps, the latest read
       15.6 ps on the estimate and 48.8 ps on the routed database, six registers past 44.44 ps.
     - medium
     - ``balance_ports.tcl`` moves late groups from 15 ps (``port_balance_late_limit``) and a late port
       register on a leaf buffer as it moves a gate, on placement estimates. The estimate cannot see the
       cause: the fan-out buffer ``clkbuf_7_2__f_core_clk`` stands east of the context RAM and its routed wire
       reaches the West-edge leaves around the RAM's top (about 112 um for 41 um between the pins of
       ``clkbuf_leaf_8_core_clk``), so the port registers behind them read 20 to 35 ps later once routed. Two
       moves on the routed wires now follow: the ECO's port session (``eco_ports.tcl``) moves the gate of each
       port register later than 30 ps at SS one tree level up before the ECO route, and the touch-up's port
       plan does the same for any still later than 38 ps. In the seventh closure run the ECO's session moved
       five gate copies, and ``make port-skew`` on the touch-up's first result reads the latest port register
       at +31.4 ps and the earliest at -25.6 ps, none past 35 ps, and sign-off's ``clocks`` passes on that layout's final database (43 of 43 items).
     - ``runs/closure_7.rst``; sign-off ``clocks``
   * - E13
     - An armed ``ECC_INJECT`` was not taken by a clean beat of a command after one poisoned beat, and stayed
       armed for a later command. ``response_tracker`` gated the injection with ``place_poisoned``, the command's
       poisoned flag over every earlier beat, where the interface skips only a beat with its own parity error.
       The bench poisoned every beat of a four-beat read, so it could not see this.
     - medium
     - A register of the beat's own parity error, ``place_beat_poisoned``, gates the injection;
       ``place_poisoned`` still carries the command's flag to the completion status (ca5b862). The ``errors``
       run's new test fails on the RTL before it with 16 errors and passes after it.
     - ``test=errors``
   * - E14
     - ``scan_en`` was held by case analysis in all five sign-off modes, so no path from it to a scan flop's
       or clock gate's SE pin was timed on the final database, though the tester switches it between the last
       shift edge and the capture edge. The flow's own mode left it free only up to the ECO.
     - high
     - Capture mode leaves ``scan_en`` free (``mimas_wdf.sdc``), so sign-off and the ECO's capture session time
       it from ``tck`` with its 40% budget, setup and hold at every corner. The seventh closure run's sign-off
       times all 33,078 SE pins from ``scan_en`` on its final database: setup +2,154.3 ps at SS and hold
       +18.3 ps at FF; that layout is not signed off (E16).
     - ``runs/closure_7.rst``; sign-off ``slack`` (capture)
   * - E15
     - Two coverage exclusions (the scheduler's context parity check and the March C- compare of the RAM
       wrappers) gave as their reason that the macro model returns what was written, which the bench's own
       models, used by sign-off, do not: they invert stored bits and hold stuck bits in every macro. No run
       armed a fault in the context RAM or the tag map, and the stuck-bit MBIST ran only on the final netlist.
     - medium
     - The ``parity`` run sticks bits in a macro of each wrapper size and inverts a stored bit of a context and
       of a tag map entry in use, with the fatal outcomes checked. Both exclusions are removed, and coverage is
       100% of lines and branches without them.
     - ``test=parity``; sign-off ``coverage``
   * - E16
     - The seventh closure run's sign-off reads hold -12.5 ps at FF at 43 endpoints in the functional, TAP and
       MBIST modes and 45 in shift and capture (``u_registers.status_fail[0]_reg`` to
       ``u_drain.selected_word[63]_reg/SI`` the worst), none of which the touch-up's plans had put under 5 ps.
       The touch-up gave three registers on trunk nets of the register tree clock buffers of their own; the
       trunk nets' pins changed, so their wires were cleared and routed again without the long branches to
       those registers, and every leaf under them is clocked earlier (``clkbuf_4_3_0_core_clk_regs`` drove
       ``u_bank0.u_data0.compare_delay[2]_reg`` at 282.7 ps of clock slew at TT before, and reads 9.5 ps at FF
       into 43.2 fF after). The touch-up's plans read the clocks before the edit. The same sign-off reads setup
       +2.4 ps at SS and hold +1.4 ps at TT.
     - high
     - The ECO's TT session gives the registers over 52 ps of clock slew on a trunk net a clock buffer of their
       own (BUFx4f, one for those of each trunk net, at their mean place), ahead of the ECO route, so that the
       later ECO sessions and the touch-up's plans time the trunk's new wire. On the eighth closure run's
       ``eco_ff.odb`` it buffered the same three trunk nets as the touch-up had (seven registers). The
       touch-up's second pass (``TOUCHUP_PASS=2``: find sessions at FF and TT on ``touchup.odb``, delay cells
       only) stays in the flow for hold that the first pass's own edits move. Not yet laid out or signed off,
       so the miss stands in ``signoff/pending``.
     - ``runs/closure_7.rst``; sign-off ``slack``
   * - E17
     - ``MBIST_STATUS`` captures showed values that the core never held: 0x800 (neither busy nor done) between
       0x801 and 0x802 at the end of a test, and 0x002 (done kept, group cleared) after a core reset that
       followed a group 1 test. Each status bit crossed through its own synchronizer, and done and refused
       through two more ``tck`` stages, so the bits reached the TAP at different times.
     - high
     - The core loads bits 0 to 10 into one word on the ``clk`` edge that raises a four-phase request and holds
       it until the acknowledge has dropped, and the TAP takes the word while its synchronized request is high
       and its acknowledge low (``u_registers.status_word``, ``u_tap.status_value``). The TAP reset sets the
       acknowledge, so after it the TAP takes only a word loaded afterwards. A change in the core can first be
       captured 4 to 10 ``tck`` edges after it (interface, MBIST).
     - ``test=mbist``; sign-off ``crossings``
