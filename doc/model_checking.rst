Model checking of the read-tracking protocol
============================================

Read tracking is the main job of Mimas-WDF: reads are granted against depth, quota and a shared pool, their
responses interleave across queue pairs, and slots, reads and commands must be handed back exactly once. The
protocol is checked with two Murphi models and tested with a Python reference model, all in ``model/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``read_tracking_messages.m``
     - Message model: commands, grants, descriptors, responses, landing, drain, slot free and completion
   * - ``grant_pipeline.m``
     - Cycle model of the grant check, the counters, the pending list and the tracker's read list
   * - ``run_models.sh``
     - Builds and runs both models, and with ``--faults`` the runs with a broken rule
   * - ``wdf_reference.py``
     - Reference model of the block's transactions
   * - ``test_wdf_reference.py``
     - Self-test of the reference model on the scenario files in ``tests/cases/``

Running the models
------------------

``make model`` runs both models and the reference model's self-test. In ``model/`` you can also run them
apart::

   make -C model models       # both models, must pass
   make -C model faults       # also every broken rule, each must give its counterexample
   make -C model reference    # reference model self-test

The script generates each verifier with ``rumur`` (4 threads, its own deadlock check off) and compiles it
with ``gcc -std=c11 -O2 -mcx16``. The verifiers, their C code and logs go to ``build/model/``. A run fails
when a tool is missing, a verifier stops with an error, a model runs past five minutes, or a broken rule does
not give the expected counterexample. A broken rule is a constant ``FAULT_...`` in the model, which the script
sets to 1 in a copy under ``build/model/``.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - Message model
     - 2,504,894
     - 9,181,227
     - 116 s
     - pass
   * - Grant pipeline model
     - 433,314
     - 4,613,777
     - 64 s
     - pass

About half of each time is the liveness proof. Building both verifiers takes about a minute more.

Message model
-------------

The model holds two queue pairs, two commands (contexts), three slots, three read tags and the four free-slot
lists. A slot holds two beats and a page (the 4 KiB boundary) four beats, so a read needs one or two slots.
Every command is three beats long and comes in one of two shapes: one read of two slots whose second piece is
short, or a one-beat read up to a page boundary followed by a read of two beats. With a quota of one slot the
first shape is split into two reads by the quota.

Every unit is a set of rules that fire in any order: the intake appends a command, the scheduler runs the grant
check and then issues the read (context update, tracker append with its first slot, descriptor), the responder
sends the next beat of any queue pair in descriptor order, the tracker places it, a piece lands, the drain
empties the oldest landed piece and frees its slot, and a completion is taken. The grant check follows the
Mimas-WDF specification, Reads and slots: need = min(count, quota), the grant passes when outstanding reads are
below the depth, held + need is within the quota and the need is within the pool, and the reservation holds
other queue pairs back. Beats are classified in the order of the Mimas-WDF interface, Responses.

The model starts in one of six scenarios:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Depth, quota of queue pair 0
     - Depth, quota of queue pair 1
     - Disturbance
   * - 0
     - 2, 3
     - 2, 3
     - none
   * - 1
     - 2, 1
     - 2, 3
     - none
   * - 2
     - 1, 2
     - 2, 3
     - none
   * - 3
     - 2, 3
     - 2, 3
     - one core reset at any time, with the responder still sending the stale beats
   * - 4
     - 2, 3
     - 2, 3
     - one quota change to any value from 0 to 3 at any time
   * - 5
     - 2, 3
     - 2, 3
     - one beat with a ``rsp_qp_parity`` error at any time

After the core reset a queue pair gets its depth and quota back only once its stale responses have ended, as the
interface requires.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A slot is taken only from a free list and only when it is free. A filling slot is owned by one valid read.
       A beat is written only into a slot that its read owns. A piece drains only after it landed, and a slot
       returns to its list only after its piece drained.
   * - Pool
     - The pool plus the slots held by every queue pair equal the three slots. The free lists hold at least the
       pool's slots. A slot is never taken from an empty list.
   * - Data
     - Every beat carries its command, its position and its epoch (before or after the reset) as ghost data. A
       stored beat must be the next beat of the head read of its queue pair and of the current epoch. Each
       drained beat must be the next position of its command, and ``drain_last`` must fall on the final beat.
       A completion needs every byte of the command landed.
   * - Order
     - The head of each tracker list is the read that the responder answers next.
   * - Unexpected messages
     - A beat of the current epoch must never find no read or disagree with ``rsp_last``. A landing must find
       its slot filling.
   * - Deadlock
     - Liveness: from every state the model can reach a state in which every command has completed and drained
       and every slot is back in the pool, unless a fatal error stopped the block or the command's queue pair
       has a quota or depth of 0.

Read tags and contexts are scalarsets, so states that differ only by their numbering count once. Fields that
are not in use are undefined, so that stale values do not multiply the states.

What the message model leaves out:

- Slots of eight beats, reads longer than two slots, more than two commands, depths above 2 and quotas
  above 3.
- More than one disturbance in one run, a second core reset or quota change, and depth changes.
- Command rejections, data parity and ECC, MBIST and the hold, and the ready signals of the command, completion
  and drain ports. A completion is taken as soon as it is raised.
- The order within one free list, because with three slots every list holds at most one slot. List 3 is
  always empty, so every fourth take falls back to the next list.
- Timing: landing is a separate step in arrival order, but its three-cycle delay and the bank queues are not
  modelled.

Grant pipeline model
--------------------

One rule is one clock edge. Its parameters are the inputs of the cycle: an intake append of a one-read or a
two-read command to a queue pair, the last beat of a queue pair's head read, and a slot free. A command is one
read of two slots, or a read of one slot followed by one of two. The model holds two queue pairs and four
slots, with three scenarios: queue pair 0 at depth 4 and quota 4 beside queue pair 1 at depth 1 and quota 2,
both at depth 2 with a quota of one slot on queue pair 0, and the first with one quota change to any value.

In each cycle, in this order:

1. The grant stage checks the queue pair selected in the previous cycle against the counters as registered:
   need = min(count, quota), outstanding below depth, held + need within the quota, need within the pool. A
   failure only on the pool makes it the reserved queue pair. A failure on depth or quota releases a reservation
   that it holds.
2. The select stage picks round robin among the eligibility flags registered at the previous edge, or only the
   reserved queue pair while one is reserved.
3. Outstanding reads, slots held and the pool take the grant, the landing and the slot free of the cycle in one
   expression.
4. A last beat pops the tracker's head read. The next register moves to the head, and the entry behind it is
   fetched from the tag map, which returns after two cycles with the tag map as it was before the edge.
5. A queue pair whose context is written back (two cycles after its grant) appends its read to the tracker. An
   append behind the head or next register is forwarded into it, also while that register's entry is being
   fetched, and a returning fetch is merged with a link forwarded in the meantime. An append further back
   rewrites the old tail's link in the tag map.
6. The pending list takes the intake's append and the retire of its head command in one update. A command that
   becomes the head loads its count at once.
7. The eligibility flags are registered from the state after the edge.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Counters
     - Every counter stays within its range, which catches an over- or underflow. The pool plus the slots held
       equal the four slots. Outstanding reads equal the reads in the tracker plus a grant in its context step.
   * - Limits
     - A grant never takes a queue pair past its quota or depth, and no queue pair is granted while another one
       is reserved. A queue pair is never granted twice before its context is written back.
   * - Pending list
     - Every command that the intake appended is on its pending list, and a waiting head command has its count.
   * - Tracker list
     - When an entry arrives from the tag map, its link shows exactly whether a read follows. A held head or next
       register always knows its successor.
   * - Deadlock
     - Liveness: from every state every command can be granted, every read can retire and the pool can fill.

What the pipeline model leaves out:

- Beats other than a read's last, slots as numbers, the free lists and the data. A read lands in the cycle of
  its last beat, and the drain may free any slot held beyond the one that each outstanding read keeps.
- Context contents and parity, read tags, the descriptor port's ready, the hold, fatal errors and core reset.
- Read lengths. A command keeps the number of reads of its shape, so a quota split adds no read.
- More than two queue pairs in the round robin, and the real latencies (about four cycles to the write-back and
  three for a tag map read). The windows found below depend on the order of events, not on these values.

Decisions in the models
-----------------------

These points are not settled by the documents, and the models take them as follows.

- A need of 0 fails the grant as a quota failure. It therefore also releases a reservation.
- After a fatal response error, a read that was granted but not yet issued sends no descriptor. Pieces whose
  beats were taken before the error still land and drain, and no command completes. This is stricter than the
  interface, which allows a descriptor raised on the two edges after the failing beat's transfer and the
  completion of a command whose last beat came at least five cycles before it.
- A tag can be reused as soon as its completion is taken, while its command's pieces still wait for the drain.
  The drain keeps every command's beats in order because pieces drain in landing order.
- After a pop, the register that holds a read whose entry is being fetched counts as holding that read for
  forwarding.
- The eligibility flag of a queue pair is cleared at the edge where the select stage picks it.

Findings
--------

The models found three faults in the grant and tracking rules as the Mimas-WDF specification, Reads and slots,
states them. Each fix is in the models, and each broken rule stays as a switch.

**A quota of 0 is granted.** With ``FAULT_ZERO_QUOTA`` the grant uses need = min(count, quota) without a lower
bound, as written. Counterexample (scenario 4 of the message model):

1. Queue pair 0 has depth 2 and quota 3. A three-beat command arrives, and its head count is two slots.
2. A ring write sets the quota of queue pair 0 to 0.
3. The grant check computes need = min(2, 0) = 0. Outstanding 0 is below depth 2, held + need = 0 is within the
   quota, and need 0 is within the pool, so the grant passes.
4. The read is issued with zero beats and no reserved slot, but the tracker still takes a first slot.

The fix is to fail the grant when the need is 0, counted as a quota failure. The select stage cannot do it
alone, because the quota can change between select and grant.

**An append is lost while the tracker fetches its predecessor.** With ``FAULT_FETCH_MERGE`` a returning tag map
fetch overwrites the register it fills. Counterexample (scenario 0 of the pipeline model):

1. Queue pair 0 (depth 4, quota 4) has reads R1, R2 and R3 in its tracker list. R1 is in the head register, R2
   in the next register, and R3 only in the tag map. A fourth read R4 has been granted and is in its context
   step.
2. In cycle t the last beat of R1 arrives. R2 becomes the head, and the fetch of R3's entry is issued. It reads
   R3's link as empty.
3. In the same cycle the context of R4 is written back and R4 is appended behind R3. R3 is in no register yet,
   so the link can only go to the tag map (too late for the fetch) or into the register that the fetch fills.
4. In cycle t + 2 R3's entry arrives with an empty link and overwrites the register. R4 is lost, and its
   beats would find no read.

The fix is that a register whose entry is being fetched holds that read for forwarding: an append behind it sets
the register's link, and the fetched entry is merged with that link instead of written over it. The window is
the tag map latency after a pop, so it opens only when a queue pair has three reads in the tracker and a fourth
in its context step, which needs a depth of at least 4.

**A stale eligibility flag grants a queue pair twice.** With ``FAULT_STALE_SELECT`` the flags used by the select
stage are registered from the state before the edge, one cycle late. Counterexample (scenario 0 of the
pipeline model):

1. Queue pair 0 (depth 4, quota 4) has a command whose next read needs two slots. In cycle 1 the select stage
   picks it.
2. In cycle 2 the grant stage grants it (outstanding 1, held 2, pool 2). The select stage still sees the flag
   registered from cycle 1, when queue pair 0 was idle, and picks it again.
3. In cycle 3 the grant stage finds outstanding 1 below 4, held 2 + 2 within 4 and need 2 within the pool, and
   grants the same read a second time before the context is written back.

The same host bytes would then be read twice and counted twice. The fix is to clear a queue pair's flag at the
edge where the select stage picks it, and to fail a queue pair in the grant stage whose grant is already in
progress.

The other broken rules confirm rules that the documents already state:

.. list-table:: Runs with a broken rule
   :header-rows: 1

   * - Switch
     - Broken rule
     - Counterexample
   * - ``FAULT_FREE_LIST``
     - a slot is taken only from the list whose turn it is
     - Two reads hold slots 0 and 1 and a piece takes slot 2. Slot 0 drains and the pool allows a grant, but the
       turn points at list 3, which is empty: "slot taken from an empty free list".
   * - ``FAULT_ZERO_QUOTA``
     - the grant at quota 0, as above
     - "read of zero beats issued"
   * - ``FAULT_STALE_QUOTA``
     - a queue pair gets its quota back after a core reset while stale responses are still due
     - A read is issued, the core resets, the queue pair is configured and a new read issued, and the stale
       beat is stored into the new read: "stale beat stored".
   * - ``FAULT_RESERVATION``
     - the reservation stays when the reserved queue pair fails on quota
     - Queue pair 0 is reserved and its quota is set to 0. Queue pair 1 is never granted again: the liveness
       property fails.
   * - ``FAULT_NEED``
     - the grant takes min(count, quota - held) in 4-bit arithmetic when it is at least 1
     - Queue pair 0 holds two slots and its quota is lowered to 0. quota - held wraps to 14, the need becomes the
       count, and the grant takes the queue pair past its quota: "quota exceeded".
   * - ``FAULT_COUNTER_UPDATE``
     - a grant overwrites the landing and slot free of the same cycle
     - A grant to queue pair 1 and a slot free on queue pair 0 in one cycle lose the free: "pool and slots held
       add up to every slot" fails.
   * - ``FAULT_PENDING_UPDATE``
     - the retire of the head command overwrites an append in the same cycle
     - A command is appended in the cycle its queue pair's only command retires, and is lost: "every appended
       command is on its pending list" fails.
   * - ``FAULT_FETCH_MERGE``
     - a returning fetch overwrites the forwarded link, as above
     - "append lost behind the next read"
   * - ``FAULT_STALE_SELECT``
     - select flags registered one cycle late, as above
     - "second grant before the context was written back"

Testbench cases
---------------

Each counterexample is a scenario file in ``tests/cases/`` that the reference model reads and gives the
expected descriptors, completions and drained data for. The testbench applies the timing given here.

.. list-table::
   :header-rows: 1

   * - Scenario file
     - Setup and timing
   * - ``quota_zero_holds.json``
     - Queue pair 0 at depth 1 and quota 3 with a one-beat command outstanding and a three-beat command
       waiting. Write the quota to 0, answer the first read, then raise the quota to 3. The waiting command must
       send no descriptor while the quota is 0, and another queue pair must still be served.
   * - ``append_during_fetch.json``
     - Queue pair 0 at depth 4 and quota 4 with four one-beat commands. Hold back the responses until the
       fourth descriptor is sent, and return the first read's beat in each of the cycles from eight before to
       two after that descriptor, one run per cycle. Every command must complete with its own data.
   * - ``back_to_back_grants.json``
     - Queue pair 0 at depth 4 and quota 4 with a 512-byte command followed by a 256-byte command, and no
       other traffic. Exactly one descriptor per read, with no repeat.
   * - ``stale_response_after_reset.json``
     - A three-beat read answered with one beat, then a core reset, two stale beats on the same queue pair, and
       a new command after the quota is given back. The stale beats are discarded and counted.
   * - ``pool_reservation.json``
     - Eight 4 KiB reads take the whole pool. A 4 KiB read on queue pair 1 and a one-beat read on queue pair 2
       wait, and the one-beat read must not be sent before the 4 KiB read.

Reference model
---------------

``wdf_reference.py`` follows the Mimas-WDF interface at the level of transactions. For a configuration and a
list of events it gives, per queue pair, the descriptors (address, length and key), the completion of every
command with its status, the drained beats of every command in order with their parity and poison mark, the
outcome of every response beat, the counters and the fatal bits of ``STATUS``. Host memory is a fixed pattern of
the byte address (``host_byte``), so a testbench can build the same memory.

A scenario file is JSON with ``config`` (depth and quota per queue pair), ``events`` and ``expect``:

.. list-table:: Events
   :header-rows: 1

   * - Event
     - Fields
     - Meaning
   * - ``command``
     - ``tag``, ``qp``, ``address``, ``length``, ``key``, ``parity_error``
     - A command on the command port
   * - ``config``
     - ``qp``, ``depth``, ``quota``
     - A ring write of ``QP_CONFIG``
   * - ``respond``
     - ``qp``, ``beats``, ``data_parity_errors``
     - Correct beats for the queue pair's oldest reads (the rest of the head read if ``beats`` is absent), with
       a data parity error on the listed beats of the command
   * - ``beat``
     - ``qp``, ``last``, ``qp_parity_good``
     - One beat as given, for the error rules
   * - ``reset``
     - none
     - A core reset

The model issues every read as soon as depth, quota and the pool allow, in round-robin order with the pool
reservation, and returns a slot when its piece lands, as if ``drain_ready`` and ``cpl_ready`` were always high.
Per queue pair the descriptors do not depend on timing, because a read's length depends only on the command and
the quota. The order between queue pairs and the response errors that depend on which reads are outstanding
hold for this timing only, so a scenario for the testbench should not depend on pool contention beyond what it
sets up itself.

``test_wdf_reference.py`` runs every scenario file in ``tests/cases/`` (or the directory given with
``--cases``), compares the results with the file's ``expect`` section, and checks for every completed command
that its reads cover its bytes once in order within 4 KiB pages, that its drained data equals host memory with
``drain_last`` on the final beat only, and that the drain parity is right. It also checks the read split
directly. A directory without scenario files fails.
