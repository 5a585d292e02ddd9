Mimas-WDF specification
=======================

Mimas-WDF fetches the write data of host NVMe commands over RDMA for the DPU's storage path. It splits each
command's host buffer into RDMA Reads of at most 4 KiB, paces them by each queue pair's read depth and slot
quota, places the interleaved read responses into a 32 KiB staging store protected by SEC-DED, reports each
command complete once its data has landed, and drains the data east. The block is one flat level, top module
``mimas_wdf``, in ASAP7 at 1.125 GHz with 14 fakeram macros, production scan, March C- MBIST and a TAP.

The ports, formats, registers and the TAP are given in the Mimas-WDF interface document. This document gives
the structure behind them.

Parameters
----------

``NUM_QP`` sets the number of queue pairs tracked, from 32 to 96. It sizes the per-queue-pair state and the
``QP_CONFIG`` registers. Queue pair numbers on the ports are 7 bits wide whatever its value.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_intake``
     - ``command_intake``
     - Registers and checks commands, keeps the tag-in-use bits, builds the context word and the first read's
       slot count, and passes new commands to the scheduler or rejections to the completion queue.
   * - ``u_scheduler``
     - ``read_scheduler``
     - Owns the context RAM, the per-queue-pair pending lists, counters and next-read slot counts, the pool
       level and the read tags. Runs the two-cycle grant check, reads and advances contexts, sends descriptors
       and appends reads to the tracker.
   * - ``u_tracker``
     - ``response_tracker``
     - Owns the tag map, the per-queue-pair lists of outstanding reads, the free-slot lists and the per-command
       read counts. Takes response beats, assigns slots, generates check bits, checks parity, writes staging,
       declares landing and raises completions.
   * - ``u_bank0`` to ``u_bank3``
     - ``staging_bank``
     - One row-interleaved bank: write queue, read port, output register and three macros.
   * - ``u_drain``
     - ``drain_engine``
     - Landed-slot queue, bank reads, output parity, SEC-DED correction, East output and slot free.
   * - ``u_completion``
     - ``completion_queue``
     - Completions of finished and rejected commands, with parity, and release of their tags.
   * - ``u_ring``
     - ``ring_node``
     - Register ring node on ``ring_clk``.
   * - ``u_registers``
     - ``register_file``
     - Registers on ``clk``, the ring handshake's core side, and the core side of MBIST control and status.
   * - ``u_tap``
     - ``tap_controller``
     - IEEE 1149.1 TAP on ``tck`` with ``IDCODE``, ``BYPASS`` and the MBIST registers.
   * - ``u_mbist0``, ``u_mbist1``
     - ``mbist_engine``
     - March C- engines, one per group of seven macros, on ``clk``.

Wrappers hold the cells that synthesis must not restructure: ``sram_256x128``, ``sram_256x64`` and
``sram_256x32`` (macro, MBIST multiplexer, input and output registers, compare), ``clock_gate`` (ICGx1),
``clock_mux`` (test clock select), ``sync_2ff``, ``reset_sync``, and the SEC-DED encoder and decoder
``secded_encoder`` and ``secded_decoder``.

Commands and contexts
---------------------

A command that passes its checks takes the context named by its tag. The context RAM (one 256x128 macro) holds
a word for each tag:

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
   * - 58:0
     - Next host address, bits 63:5
   * - 90:59
     - Remote key
   * - 105:91
     - Remaining length in beats (1 to 32,767)
   * - 112:106
     - Queue pair
   * - 126:113
     - Parity of bytes 0 to 13 (bit ``113+i`` covers bits ``8i+7`` to ``8i``)
   * - 127
     - Parity of bit 112

The context holds no first slot. A command is served by many reads, and each read's first slot is fixed at its
grant and kept in the read's tag map entry, where the tracker needs it. A slot field in the context would be
overwritten by every read and would not fit beside the parity bits.

Per-context state that every cycle may need stays in flops: in use (intake) and the pending-list link, which
also carries the first-read slot count of the command it points to (scheduler). The tracker needs no per-command count. The reads of one queue pair land in
the order they were sent, and a queue pair's commands are served one after another, so a command is complete
when the read marked as its last lands. A poisoned flag per queue pair collects the parity errors of the command
being filled and is cleared when that command completes.

The pending list of each queue pair holds its accepted commands in order. Its one owner, the scheduler, applies
an append from the intake and the removal of the retiring head in the same cycle as one update. A command
appended to a list that is being emptied in that cycle becomes the head and takes its slot count at once.

Reads and slots
---------------

The scheduler keeps, for each queue pair, the slot count of its head command's next read (1 to 16). For a new
command it comes from the intake. After each grant it is computed from the advanced context when that is
written back. The count is computed without the quota.

The grant check takes two cycles:

1. Select. A round-robin arbiter picks one queue pair among those with a head command, a next count, no grant in
   progress and no held state, from flags registered in the previous cycle.
2. Grant. For the chosen queue pair, the need is ``min(count, quota)``. The grant passes if the need is at
   least 1, outstanding reads are below the depth, ``held + need <= quota``, and ``need <= pool``. A need of 0
   (quota 0) fails as a quota failure. Each queue pair evaluates its depth and quota terms a cycle ahead into a
   register, from its own counters and configuration, and only the pool is compared in the grant cycle. On a
   pass, a read tag is allocated and the pool level drops by the need.

The outstanding reads and slots held of a granted queue pair are updated in the cycle after its grant. Nothing
reads them in between, because a queue pair stays ineligible from its selection until its context has been
written back. Landings and slot frees are decoded by queue pair into registers first, so they reach the
counters and the pool a cycle late, which can only delay a grant. Each counter applies its increments and
decrements of one cycle in one expression. A depth or quota written over the ring applies to grants from the
second cycle after the write.

The select stage can pick a queue pair from stale flags. The grant stage then fails it and loses one cycle.
Because the flags are registered, the select stage also masks the queue pair that it picked in the previous
cycle, and the grant stage fails a queue pair whose grant is already in progress, so that one read is never
granted twice.
When the chosen queue pair fails only on the pool, it becomes the reserved queue pair: the select stage then
offers no other queue pair until the reserved one is granted or fails on depth or quota.

After a grant, the context is read, the descriptor is built, the advanced address and remaining length are
written back, the read is appended to the tracker with its tag map entry, and the next count is stored. The
first slot of the read is taken from the free-slot lists at the append. The descriptor leaves no earlier than
the append, so a response always finds its read.

.. list-table:: Tag map entry (one 256x64 macro, indexed by read tag)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Context (command tag)
   * - 14:8
     - First slot
   * - 22:15
     - Length in beats (1 to 128)
   * - 30:23
     - Link: read tag of the next outstanding read of the queue pair
   * - 31
     - Link valid
   * - 32
     - Last read of its command
   * - 37:33
     - Parity of bits 7:0, 15:8, 23:16, 31:24 and 32
   * - 63:38
     - Zero

The tracker is the only owner of the outstanding-read lists. For each queue pair it keeps the head read's
entry with its beat count and current slot, the next read's entry, and the tail read's tag and entry. An append
behind the head or behind the next read is forwarded into that register in the same cycle. A read's entry is
written to the tag map once, as a full word from the tail registers with its link, when the next read is
appended behind it, so the tag map is never read, modified and written. A read that is needed while it is still
the tail is copied from the tail registers. When a read's last beat arrives, the next read becomes the
head and the entry after it is fetched from the tag map. A register whose entry is still being fetched counts
as holding that read: an append behind it is forwarded into the register, and the fetched entry is merged
with the forwarded link instead of overwriting it.

Staging
-------

Staging holds 128 slots of eight 32-byte beats in four banks. Beat ``b`` of slot ``s`` is at bank
``(b + s) mod 4``, row ``{s, b[2]}``. Consecutive beats of a slot rotate through the banks, and pieces that
start together in different slots start in different banks.

Free slots are kept in four lists by ``s mod 4`` and handed out in turn. A slot is taken from the list whose
turn it is, or from the next list in turn order that is not empty. The pool count reserves slots for granted
reads, so the lists together always hold a slot when one is taken. A read's first slot is taken at its append
and each later slot when the first beat of its 256-byte piece arrives. When both happen in one cycle, both
slots may come from one list.

A bank row holds one beat: bits 127:0 in the ``data0`` macro, bits 255:128 in ``data1``, and eight check bits
for each 64-bit word in the 256x32 ``check`` macro (word ``w`` at bits ``8w+7`` to ``8w``).

Each bank has a write queue of three entries and one read port. The drain holds eight credits for its output
buffer of seven beats and the East output register, so it reads at most eight beats ahead of ``drain_ready``. The drain's read wins the macro unless the
bank's oldest queued write has waited two cycles, so every write reaches its macro within three cycles of
entering the queue, and fill never waits for the drain. Landing is declared three cycles after a piece's last
beat enters its bank queue. Pieces and reads therefore land in arrival order, at most one of each per cycle.

Pipelines
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
   * - Response beat to staging write
     - West input register; check bits, data parity and queue-pair decode; lookup; slot and address; bank queue;
       macro input register; macro write
     - 6, at most 9 with bank conflicts (limit 10)
   * - Grant check
     - select; grant and update
     - 2 (limit 2)
   * - Drain
     - slot queue head and request; macro input register; macro read; bank output register; bank select; raw
       parity and syndrome; correction and parity fix; East output register
     - 8

Protection
----------

At the West input, the check bits of each 64-bit word are generated from the received data in the same stage
that checks its byte parity, so no stage holds the data without one of the two. A beat with a parity error is
written with its check bits poisoned (check bits 0 and 1 of each word inverted, which the decoder sees as a
double error). At the drain, output parity is generated from the raw read data first, and the check bits are
evaluated after. A corrected bit flips the parity bit of its byte. An uncorrectable word inverts all eight
parity bits of the word. Contexts and tag map entries carry parity, checked when they are read. A failure is a
fatal error. Descriptors and completions are generated with parity from their protected fields.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.8888 ns
     - Core, tracking, staging, drain, MBIST engines
   * - ``ring_clk``
     - 4.0 ns
     - Ring node
   * - ``tck``
     - 10.0 ns
     - TAP, and every flop in scan modes

The three clocks are asynchronous to each other. Crossings between them use ``sync_2ff`` synchronizers and
four-phase handshakes, whose data is held stable while the request is raised.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - clk, ring_clk, tck
     - ``test_mode`` 0, ``scan_en`` 0, ``trst_n`` 0, MBIST multiplexers functional
   * - ``tap``
     - clk, ring_clk, tck
     - ``test_mode`` 0, ``scan_en`` 0, MBIST multiplexers functional
   * - ``mbist``
     - clk, ring_clk, tck
     - ``test_mode`` 0, ``scan_en`` 0, MBIST multiplexers on the test side
   * - ``shift``
     - tck on every flop
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - tck on every flop
     - ``test_mode`` 1, ``scan_en`` 0

Resets
------

A core reset alone clears the intake, scheduler, tracker, banks' queues, drain, completion queue, registers
and MBIST engines. Staging and RAM contents are not cleared, since every entry is written before it is read.
The ring node's and the TAP's state is unchanged. The core's acknowledge is kept through the reset while the
ring request stays raised, so an access that the core executed before the reset keeps its answer. A request
that is raised and not yet acknowledged when the reset ends is acknowledged without being executed and marked
lost. The lost flag and the read data change only while the acknowledge is low, so they are stable whenever
the ring node samples them.

A ring reset alone clears the ring node. Its request is then low, and it starts no new request until the core's
acknowledge is low.

A TAP reset alone clears the TAP and lowers the MBIST request, which ends a test and releases the hold.

Test
----

Scan replaces every flop but those of the reset synchronizers and the TAP with ASAP7's SDFHx1, which has only
QN, so the chains invert. Scanned logic uses synchronous resets, because ASAP7 has no scan flop with a reset.
In ``test_mode``, ``clock_mux`` puts the ``clk`` and ``ring_clk`` domains on ``tck``, the reset synchronizers
pass their reset pins through, and clock gates are opened by ``scan_en``.

MBIST group 0 is banks 0 and 1 and the context RAM, group 1 banks 2 and 3 and the tag map. One request selects
one group, so the two cannot run together. Each engine runs March C- on its seven macros at once, ten operations
per word: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0. Read data is compared in each wrapper's
output register against the expected all-zero or all-one word, so no wide compare bus crosses the die.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
   * - Register to register
     - 888.9 ps less 25 ps of uncertainty, 84 to 97 ps from clock to QN and about 36 ps of setup for the scan
       flop SDFHx1 at SS, with a 5% late derate, leaves about 700 ps of logic and wire for each stage.
   * - SRAM read
     - The fakeram views give 218 ps from clock to output at the typical corner only. Derated by 10% this is
       240 ps, and the read data goes straight into the wrapper's output register.
   * - West input
     - 400 ps outside the block, 25 ps of uncertainty, setup and up to 44 ps of early clock at a port register
       leave about 385 ps to the first register, which sits at the West edge. Parity is checked after it.
   * - West output
     - ``rsp_ready`` leaves ``west_ready``, a register of its own at the West edge, through the reset gating. The
       tracker's own copy, which loads the same value, drives the West input register and the list flags, so its
       load stays off the port path.
   * - South and East
     - Commands, descriptors, drain and completions are registered at the edge. Outputs leave from registers, and
       ``drain_ready``, ``desc_ready`` and ``cpl_ready`` reach only a few gates and never a clock gate.
   * - Port registers
     - Their clock arrivals must lie within 5% of the period (44 ps) of the mean, so they hang on balanced leaves
       of the clock tree.
   * - Reset gating
     - Each valid and ready port is gated by its raw reset, which must reach the port within a cycle less the
       outside budget (443 ps to the East, 488 ps to the West).
   * - Static IR drop
     - 3% at 1.25 times the worse workload is 2.4% at the measured one, 15 mV at 0.63 V. The kit's fakeram views
       charge about 3 mW to every clocked macro, which is at or above the specified 3.0, 1.8 and 1.0 mW.
   * - SLVT
     - At most 28% of cells. Synthesis maps RVT and LVT, and SLVT is swapped in only on paths that need it.
   * - Throughput
     - The pool holds 1,024 beats, which is eight 4 KiB reads in flight. With every queue pair streaming 4 KiB
       reads and a responder latency below about 800 cycles, fill and drain stay above 0.9 beats per cycle.

Clock gates
-----------

Synthesis gives every group of four or more flops that share a load enable an ICGx1 clock gate, which the flow
copies and resizes as the floorplan document describes. A gate's enable must settle at the gate's own clock
pin, which runs a gate delay and its share of the on-chip variation ahead of its flops (about 85 ps at SS in
the worst case), and a copied gate's enable must also fan out to every copy. An input port that reaches an
enable through logic therefore leaves too little of the cycle after its 355 ps (South) or 445 ps (East) input
delay. An input port must therefore reach a clock-gate enable only through a register. A register that must load
on a port's value in the same cycle keeps the port in a hold multiplexer in front of its flops, written as logic
so that synthesis does not turn it into an enable, and its clock gate opens on registered state alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock gate opens on
     - Port in the load select
   * - ``u_intake.command_data``, ``command_parity``
     - ``cmd_ready`` (the word is loaded on every ready cycle)
     - none
   * - ``u_scheduler`` descriptor entry 0
     - a push, or a second entry waiting
     - ``desc_ready``
   * - ``u_scheduler`` descriptor entry 1
     - a push while entry 0 is occupied
     - none
   * - ``u_drain.out_word`` (data, parity, tag)
     - a beat waiting in the buffer or the corrected register
     - ``drain_ready``
   * - ``u_completion.fetched_word0``
     - a word fetched or waiting
     - ``cpl_ready``
   * - ``u_completion.cpl_data``, ``cpl_parity``
     - a completion or rejection waiting
     - ``cpl_ready``
   * - ``u_completion.release_tag``
     - ``cpl_valid``
     - none
   * - ``u_ring`` queue head and tail
     - ``ring_in_ready``, a response push or a waiting tail
     - ``ring_in_valid``, ``ring_out_ready``
   * - ``u_ring`` request fields
     - ``ring_in_ready`` at the field's flit position
     - none (a field loaded without a transfer is replaced by the flit that moves the position on)

``make check-gate-enables`` checks the rule on the synthesized netlist with ``scripts/check_gate_enables.tcl``,
which walks every input port but the clocks forward to its first registers, with ``test_mode`` and ``scan_en``
held low, and fails on any ICG ``ENA`` pin that it reaches. ``make check-gate-enables-bad`` shows it fail on
``tests/cases/gate_enable_from_port.v``, where ``take_valid`` reaches a gate through an AND gate and
``hold_request`` reaches the other through a register. Both run in CI.

Outline
-------

The outline follows from 54% utilization at an aspect ratio of 1.2:1, and it is fixed at RTL freeze. The
frozen RTL synthesizes to 98,875 cells (``NUM_QP`` = 32). The standard cells take 17,423 um\ :sup:`2` with
every flop counted as the scan flop that replaces it, and the 14 macros take 14,747 um\ :sup:`2`. At 54% this
gives a core of 59,575 um\ :sup:`2`, or 268.7 x 222.5 um at 1.2:1. Well taps add 0.34 points, so the core is
grown once to 271.512 x 224.640 um, where cells, taps and macros fill 53.27% of it. With the 4.32 um margin on
every side the die is 280.152 x 233.280 um. Clock trees, hold buffers and repair add to the cells after the
floorplan (58.4% after the clock trees and their balance), and the outline does not grow with them.

The requirements estimated about 50,000 cells. At ``NUM_QP`` = 32, the least accepted, the RTL synthesizes to
about 99,000 cells with its area near the plan, so the planned size is corrected to 100,000 cells. After the
freeze, the clock-gate enables were taken off the input ports (see Clock gates), and the RTL now synthesizes
to 99,641 cells and 29,824 um\ :sup:`2` (``make synth``). The floorplan script still derives the same outline
from it, at 53.36% with taps, so the die stays 280.152 x 233.280 um.
