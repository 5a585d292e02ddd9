Mimas-WDF interface
===================

This document gives what you see at every port and register of ``mimas_wdf``, fully enough to build a
testbench from. The function and the internal structure are in the Mimas-WDF specification.

Conventions
-----------

Every interface is valid/ready. A transfer happens on a rising clock edge where both valid and ready are high.
Valid, once raised, must stay high with its data stable until the transfer. The block never makes its own valid
depend on the ready it receives, nor its own ready on the valid it receives.

Parity is even and per byte: a parity bit is the exclusive OR of the eight data bits it covers, so a byte with
its parity bit holds an even number of ones. Bit ``i`` of a parity bus covers bits ``8i+7`` to ``8i`` of its data
bus. A single parity bit over a short field covers the field as listed.

Field tables list bits from the least significant. Reserved bits of inputs are ignored. Reserved bits of outputs
are driven low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - clk
     - Command handshake
   * - ``cmd_data``, ``cmd_parity``
     - in
     - 160, 20
     - clk
     - Command word and its byte parity
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - clk
     - Descriptor handshake
   * - ``desc_data``, ``desc_parity``
     - out
     - 128, 16
     - clk
     - RDMA Read descriptor and its byte parity
   * - ``rsp_valid``, ``rsp_ready``
     - in, out
     - 1
     - clk
     - Read response handshake, one 32-byte beat per transfer
   * - ``rsp_data``, ``rsp_parity``
     - in
     - 256, 32
     - clk
     - Response beat and its byte parity
   * - ``rsp_qp``, ``rsp_last``, ``rsp_qp_parity``
     - in
     - 7, 1, 1
     - clk
     - Queue pair of the beat, last beat of a read, parity over ``{rsp_last, rsp_qp}``
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1
     - clk
     - Drain handshake, one 32-byte beat per transfer
   * - ``drain_data``, ``drain_parity``
     - out
     - 256, 32
     - clk
     - Drained beat and its byte parity (poison mark below)
   * - ``drain_tag``, ``drain_last``, ``drain_tag_parity``
     - out
     - 8, 1, 1
     - clk
     - Command tag of the beat, last beat of the command, parity over ``{drain_last, drain_tag}``
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - clk
     - Completion handshake
   * - ``cpl_data``, ``cpl_parity``
     - out
     - 32, 4
     - clk
     - Completion word and its byte parity
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1
     - ring_clk
     - Ring input handshake, one flit per transfer
   * - ``ring_in_data``, ``ring_in_parity``
     - in
     - 16, 2
     - ring_clk
     - Ring input flit and its byte parity
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1
     - ring_clk
     - Ring output handshake
   * - ``ring_out_data``, ``ring_out_parity``
     - out
     - 16, 2
     - ring_clk
     - Ring output flit and its byte parity
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - tck
     - IEEE 1149.1 test access port, 100 MHz at most
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - tck
     - Scan chain inputs and outputs
   * - ``scan_en``
     - in
     - 1
     - tck
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: every flop on ``tck``, reset synchronizers bypassed

``test_mode`` and ``scan_en`` must be low in functional use.

Commands
--------

A command asks the block to fetch ``length`` bytes from host memory at ``address`` through queue pair ``qp``
into staging, and to drain them east tagged with ``tag``.

.. list-table:: Command word (``cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - address
     - Host address of the first byte. Bits 4:0 must be zero.
   * - 95:64
     - key
     - Remote key, copied into every descriptor of the command
   * - 115:96
     - length
     - Length in bytes, 32 to 1,048,544. Bits 4:0 must be zero.
   * - 122:116
     - qp
     - Queue pair, below ``NUM_QP``
   * - 130:123
     - tag
     - Command tag, chosen by the submitter, not in use
   * - 159:131
     -
     - Reserved

``cmd_ready`` is high only while the functional enable (register ``CONTROL``) is set, no MBIST request is
raised, and the block can take the command. The block takes at most one command every two cycles. While
``cpl_ready`` is low, the completions of accepted commands all wait, but at most five rejected commands are
taken. ``cmd_ready`` then stays low until a completion leaves, so ``cpl_ready`` must never wait for
``cmd_ready``. A command is checked in this order, and the first failing check
gives its completion status without executing it:

1. ``cmd_parity`` fails on any byte: status 2.
2. ``qp`` is not below ``NUM_QP``: status 3.
3. ``tag`` names a command that is still in use: status 4.
4. ``length`` is zero or has bits 4:0 set, or ``address`` has bits 4:0 set: status 5.

A tag is in use from the transfer of its command until the transfer of its completion. A command transferred
on the edge that transfers its tag's completion is accepted. A rejected command does not change the state of
the tag it names.

Descriptors
-----------

Each command is split into RDMA Reads. A read never crosses a 4 KiB boundary of the host address and is at
most 4 KiB long. Each read is sent as one descriptor.

.. list-table:: Descriptor word (``desc_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - address
     - Host address of the read's first byte
   * - 95:64
     - key
     - Remote key of the command
   * - 108:96
     - length
     - Length of the read in bytes, 32 to 4,096
   * - 115:109
     - qp
     - Queue pair
   * - 123:116
     - read tag
     - Identifier of the read, for the requester's own use
   * - 127:124
     -
     - Reserved

Reads of one command are sent in address order and cover the command's bytes exactly once. A read is as long
as the command's remaining bytes, the distance to the next 4 KiB boundary, and the queue pair's quota allow
(Pacing below).

Responses
---------

The responder returns the bytes of each read as 32-byte beats, in address order, with ``rsp_last`` on the
read's final beat. Reads of one queue pair are answered in the order of their descriptors. Beats of different
queue pairs may interleave in any way.

The block checks ``rsp_qp_parity`` over ``{rsp_last, rsp_qp}`` before it uses the queue pair. In this section
a read is outstanding until its last beat is taken. For the depth (Pacing) it stays outstanding until that beat
has landed. A beat is accepted and acted on as follows, in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fatal response error has been recorded since the last core reset
     - Discarded, counted in ``DISCARDED``
   * - ``rsp_qp_parity`` fails
     - Discarded, fatal error (cause bit 1)
   * - ``rsp_qp`` is not below ``NUM_QP``, or its queue pair has no outstanding read and a quota of 0
     - Discarded, counted in ``DISCARDED``, no error
   * - The queue pair has no outstanding read and a quota above 0
     - Discarded, fatal error (cause bit 2)
   * - ``rsp_last`` disagrees with the length of the queue pair's oldest outstanding read
     - Discarded, fatal error (cause bit 3)
   * - Otherwise
     - Stored as the next beat of the oldest outstanding read of the queue pair

A discarded beat changes no read, slot or command. A fatal response error is reported in ``STATUS`` and holds
the read scheduler until a core reset, so that no command can complete with data that may have shifted. No read
is granted after it, but a descriptor can still be raised on the two edges after the one that transfers the
failing beat, and stays until it transfers. Every later beat is discarded. A command completes only if its last
beat was transferred at least five cycles before the failing beat. Command intake stays open: rejections still
complete, and accepted commands wait for the core reset.

A beat whose ``rsp_parity`` fails on any byte is stored poisoned and counted in ``RSP_PARITY_ERRORS``. Each
of its four 64-bit words drains with the poison mark, and its command completes with status 1.

After a core reset, the remote side may still return beats for reads issued before it. Such beats are
discarded without error as long as their queue pair's quota is still 0, which it is after reset. You must
let those responses end, or have the RDMA engine flush the queue pair so that none of its responses still
arrives, before you give it a quota.

``rsp_ready`` is low during a core reset and while an MBIST request is raised. It also drops for a few cycles
when a queue pair with three or more reads outstanding could run out of loaded beats while the entry of its next
read is fetched from the tag map. The block counts as loaded the beats still to come of the oldest read (at most
seven) and of the next read, and none for a next read whose entry is still being fetched. It is then low for at
most ten cycles at a time. A fetch takes six cycles from the end of the oldest read, or seven when a descriptor
is appended meanwhile, so a queue pair whose reads are ten beats or longer never sees it while no other queue
pair waits for a fetch. Fetches are served lowest queue pair first, and each one served ahead of it can lengthen
the wait by two cycles. It never stays low because of the drain or ``drain_ready``.

``rsp_ready`` leaves a register at the West edge, gated only by the core reset, so it is known early in the
cycle and never depends on ``rsp_valid`` or on the beat offered. The block computes it a cycle ahead and counts
the beat that the current ``rsp_ready`` can take, so every beat offered while ``rsp_ready`` is high is taken,
including the one on the last edge before it falls. No beat is transferred while it is low, and the West port
has no skid storage.

Drain
-----

Once a piece of up to 256 bytes has landed in staging it is queued for the drain. Pieces drain in the order in
which they land. Pieces of one command land, and therefore drain, in address order. Beats of different commands
interleave at piece granularity, so the consumer places each beat by ``drain_tag``. ``drain_last`` marks the
final beat of a command.

Each 64-bit word of a beat is checked against its check bits before it leaves:

.. list-table::
   :header-rows: 1

   * - Word
     - ``drain_data``
     - ``drain_parity`` of the word's eight bytes
   * - No error
     - as stored
     - parity of the data
   * - One bit in error
     - corrected
     - parity of the corrected data, its beat counted in ``ECC_CORRECTED``
   * - Two bits in error, or poisoned
     - as read, uncorrected
     - parity of the data with all eight bits inverted (the poison mark), its beat counted in ``ECC_UNCORRECTABLE``

A consumer that checks byte parity therefore sees every byte of an uncorrectable or poisoned word fail.

Completions
-----------

.. list-table:: Completion word (``cpl_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - tag
     - Command tag
   * - 14:8
     - qp
     - Queue pair as received
   * - 15
     -
     - Reserved
   * - 19:16
     - status
     - Completion status, table below
   * - 31:20
     -
     - Reserved

.. list-table:: Completion status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - All bytes landed in staging
   * - 1
     - All bytes landed, and at least one beat arrived with a data parity error (poisoned)
   * - 2
     - Rejected: command parity error
   * - 3
     - Rejected: queue pair out of range
   * - 4
     - Rejected: tag in use
   * - 5
     - Rejected: length or address not a nonzero multiple of 32 bytes

A command completes once all its bytes have landed in staging. Its beats may still be draining. Completions of
different commands leave in any order, and a completion may leave before or after the last beat of its own
command is drained.

Pacing
------

Each queue pair has a read depth (1 to 16 reads outstanding) and a quota of staging slots (0 to 128) in register
``QP_CONFIG``. A slot holds 256 bytes. A read of ``n`` beats needs ``ceil(n/8)`` slots. The block sends a read for
a queue pair only when all of these hold:

- the queue pair has fewer outstanding reads than its depth,
- its slots held plus the read's need do not exceed its quota, where the need is the read's slot count limited
  to the quota (a read is shortened to the quota when the quota is below its count),
- the shared pool has that many unreserved slots.

Queue pairs with work are served in round-robin order. When the queue pair whose turn it is lacks only pool slots,
no other queue pair is granted a read until its need fits, so that short reads of other queue pairs cannot keep
the pool below a long read's need. A quota of 0, or a depth of 0, holds the queue pair. A slot is returned to
the pool when its last beat has been read for the drain. A read stays outstanding until its last beat has landed.

Register ring
-------------

The ring carries 16-bit flits. A packet is three flits: a header, then the upper and the lower half of a 32-bit
data word. The node forwards every packet, and executes a request whose node number is 0.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - address
     - Register address
   * - 11:8
     - node
     - Node number; this block is node 0
   * - 12
     - error
     - In a response: the access was not executed. Ignored in a request.
   * - 13
     - response
     - 0 for a request, 1 for a response
   * - 14
     - write
     - 1 for a write, 0 for a read
   * - 15
     - start
     - Always 1 in a header

Packets are framed by position: the two flits after a header are its data, whatever their bit 15. A flit with
bit 15 low where a header is expected is dropped.

A request to node 0 is replaced in the stream by its response: the same header with bit 13 set, followed by the
register's value after a read, or the request's own data flits after a write (the stored value may be limited,
as ``QP_CONFIG`` describes). Bit 12 is set, and the access is not executed, when any flit of the request fails
parity, or when a core reset ends the access before the core has executed it (the access is then lost). Such
a response carries the request's own data flits, with parity generated from their data, so only bit 12 shows
a flit's parity error. An access that the core executed before its reset keeps its
normal response. Other packets, and every response, leave unchanged. The node executes one access at a time. ``ring_in_ready`` stays low while an access
waits for the core.

A ring reset alone drops any packet in the node and starts no new access until the core has finished the last
one. A core reset alone ends an access that the core has not yet executed, and the node answers it with bit 12
set; an access that the core executed before the reset is answered as executed, however short the reset.
An access is never executed twice, and no access is invented.

Registers
---------

Registers are 32 bits wide and are in the ``clk`` domain. Addresses not listed read as 0 and ignore writes. Every
register resets with a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00 + q
     - ``QP_CONFIG[q]``
     - read/write
     - 4:0 depth (0 to 16), 15:8 quota (0 to 128). Writes above 16 or 128 store 16 or 128. Reads 0 and ignores
       writes for q not below ``NUM_QP``. Resets to 0.
   * - 0x80
     - ``CONTROL``
     - read/write
     - 0 functional enable. Clearing it closes command intake only. Accepted commands still complete. Resets
       to 0.
   * - 0x81
     - ``STATUS``
     - read
     - 0 fatal, 1 response parity fatal (``rsp_qp_parity``), 2 beat with no outstanding read, 3 ``rsp_last``
       mismatch, 4 context parity error, 5 tag map parity error, 8 idle, 9 MBIST request raised
   * - 0x82
     - ``POOL``
     - read
     - 7:0 unreserved free slots (128 when idle), 16 any command in use
   * - 0x83
     - ``ECC_CORRECTED``
     - read, any write clears
     - Drained beats with at least one corrected word, saturating 32-bit count
   * - 0x84
     - ``ECC_UNCORRECTABLE``
     - read, any write clears
     - Drained beats with at least one word under the poison mark
   * - 0x85
     - ``RSP_PARITY_ERRORS``
     - read, any write clears
     - Response beats stored with a data parity error
   * - 0x86
     - ``DISCARDED``
     - read, any write clears
     - Response beats discarded without a fatal error, and beats discarded after one
   * - 0x87
     - ``REJECTED``
     - read, any write clears
     - Commands rejected, each counted when its rejection is queued for its completion, which can be well
       after the command's transfer while ``cpl_ready`` is low
   * - 0x88
     - ``ECC_INJECT``
     - read/write
     - 0 arm, 1 double, 3:2 bank. While armed, the next beat written to that bank has bit 0 (single) or bits 0
       and 1 (double) of its first 64-bit word inverted after its check bits are generated. A beat that arrives with
       a response parity error takes no injection, and the next beat to that bank takes it. Arm clears when used.
   * - 0x8F
     - ``ID``
     - read
     - 7:0 ``NUM_QP``, 31:16 0x5744

Fatal bits (``STATUS`` 0 to 5) hold until a core reset. ``STATUS`` bit 8 (idle) is set when no command is in
use, all 128 slots are in the pool, no slot waits for the drain, and the drain pipeline is empty.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0b0001. Test-Logic-Reset
selects ``IDCODE``. ``tdo`` changes on the falling edge of ``tck``. There is no boundary scan register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x10574001
   * - 0b1000
     - ``MBIST_CONTROL``
     - 2 bits: 0 request, 1 group
   * - 0b1001
     - ``MBIST_STATUS``
     - 12 bits, read only: 0 busy, 1 done, 2 refused, 3 group, 10:4 fail, 11 request
   * - 0b1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

MBIST
-----

The 14 macros form two groups of seven. The fail bits of ``MBIST_STATUS`` follow this order:

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Group 0
     - Group 1
   * - 0, 1, 2
     - bank 0 data low, data high, check bits
     - bank 2 data low, data high, check bits
   * - 3, 4, 5
     - bank 1 data low, data high, check bits
     - bank 3 data low, data high, check bits
   * - 6
     - context RAM
     - tag map

To test a group, you shift ``{group, 1}`` into ``MBIST_CONTROL`` and poll ``MBIST_STATUS``. The request closes
command intake, stops response intake and holds the read scheduler at once. Four ``clk`` cycles later the core
is checked for idle (``STATUS`` bit 8 with the functional enable clear). If it is idle, the group's macros are
switched to the test side and March C- runs on all seven at once (about 2,600 ``clk`` cycles): busy is set
until done. Otherwise the start is refused and nothing else changes. Either way, you end the test by shifting
``{group, 0}``, which returns the macros to the functional side and releases the hold. The group field is
taken only while the request is low. Done, refused and fail stay readable until the next request or a core
reset.

The contents of staging, the context RAM and the tag map are lost across MBIST. A core reset clears
``MBIST_STATUS`` bits 0 to 10, which aborts a running test, but keeps the hold: the request is in the ``tck``
domain, and a request that is still raised when the core reset ends does not start a new test.

The core hands ``MBIST_STATUS`` bits 0 to 10 to the TAP as one word through a four-phase handshake, so a
capture always shows a status that the core held. With ``tck`` at 100 MHz and ``clk`` at 1.125 GHz, a change
made in the core, a core reset's clear included, can first be captured on the fourth to tenth rising edge of
``tck`` after it, and every capture made 10 ``tck`` cycles or more after the change shows it. The core clears
done, refused and fail within one ``tck`` cycle of a request, and the IR scan that selects ``MBIST_STATUS``
puts its first capture 11 ``tck`` edges or more after the request, so that capture no longer shows the
previous test's result.
After a TAP reset, bits 0 to 10 read 0 until the tenth rising edge of ``tck`` after ``trst_n`` rises.

MBIST test sequence
-------------------

You test each group in turn with the scans below, each starting and ending in Run-Test/Idle after a TAP
reset. The ``tck`` counts are those of the shortest path through the TAP states.

.. list-table::
   :header-rows: 1

   * - Step
     - Scan
     - ``tck`` cycles
   * - Select the control register
     - IR scan of 0b1000 (``MBIST_CONTROL``)
     - 10
   * - Request the group
     - DR scan of ``{group, 1}``
     - 7
   * - Wait for the test
     - Run-Test/Idle
     - 240
   * - Select the status register
     - IR scan of 0b1001 (``MBIST_STATUS``)
     - 10
   * - Read the result
     - DR scan of 12 bits
     - 17
   * - End the test
     - IR scan of 0b1000, then DR scan of ``{group, 0}``
     - 17

The request is raised on the ``tck`` edge that leaves Update-DR, and a status scan captures on its third edge.
With ``tck`` at 100 MHz and ``clk`` at 1.125 GHz, the core sets done on the 2,575th ``clk`` edge after the
request, and done can first be captured 233 to 238 ``tck`` cycles after the request, depending on the phase of
the two clocks, in simulation of the RTL. The wait of 240 cycles puts the capture 253 cycles after the request,
so a group takes 301 ``tck`` cycles in all. The test itself runs on ``clk``, so at other clock rates you scale
the wait by the ratio of the periods. If busy still reads 1, you repeat the status scan.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS``
     - Group 0
     - Group 1
   * - Pass: done, no fail
     - 0x802
     - 0x80A
   * - Fail: done, with a fail bit for each failing macro
     - 0x802 with bits 10:4 set (0x812 for bank 0 data low)
     - 0x80A with bits 10:4 set (0x90A for bank 3 data high)
   * - Still running
     - 0x801
     - 0x809
   * - Refused, because the core was not idle
     - 0x804
     - 0x80C

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. Every valid and ready
output is forced low from the moment its domain's reset is asserted, so no transfer happens while the logic
behind the port is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every command, read, slot and completion, the registers and the fatal bits. Quotas and depths return
       to 0 and the functional enable clears. ``cmd_ready``, ``rsp_ready``, ``desc_valid``, ``drain_valid`` and
       ``cpl_valid`` are low while it is asserted. A ring access not yet executed is answered as lost; one already executed keeps its response. An MBIST test is
       aborted, and a raised MBIST request keeps intake closed.
   * - ``ring_rst_n``
     - Clears the ring node. ``ring_in_ready`` and ``ring_out_valid`` are low while it is asserted. Core state and
       registers are unchanged.
   * - ``trst_n``
     - Clears the TAP to Test-Logic-Reset and lowers the MBIST request (entering Test-Logic-Reset through ``tms``
       lowers it too). Core state is unchanged except that a
       raised request is withdrawn.

The first cycle after a reset ends, a port may transfer. The TAP leaves Test-Logic-Reset no earlier than the
third rising edge of ``tck`` after ``trst_n`` rises, because its reset is released through a two-stage
synchronizer, so you must hold ``tms`` high for the first two edges.

Orders and collisions
---------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two commands on one queue pair
     - Their reads are sent in command order. A command's first read is sent only after the previous command's
       last read.
   * - Commands on different queue pairs
     - Their reads interleave in round-robin order of the queue pairs. The order is otherwise free.
   * - Two commands with one tag
     - The second is rejected with status 4 while the first is in use.
   * - Beats of one queue pair
     - Taken in order for the oldest outstanding read.
   * - Pieces of different commands
     - Drain in landing order, which is free between commands.
   * - A completion and the drain of its command
     - Free order.
   * - Completions of different commands
     - Free order.
   * - A ring write and a change of the same register by the block (counters, ``ECC_INJECT`` arm)
     - The write wins in the cycle it is executed.
   * - Two ring accesses
     - Executed one at a time, in ring order.
   * - A quota or depth lowered while reads are outstanding
     - Outstanding reads are unchanged. New reads wait until the queue pair is below its new depth and quota.
