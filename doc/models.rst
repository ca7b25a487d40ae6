Ledger models
=============

We check the reservation ledger with two Murphi models, run by rumur. The message model
treats the producers, the dispatcher, the ledger and batch builder of ``u_resv`` and the four
queue banks as processes that pass messages, one step at a time. The pipeline model steps the
reservation pipeline of ``u_resv`` one clock cycle per rule, with its tables and only the
stalls and bypasses that the specification gives. Both work on one node with a capacity of 8
(2 slots in each of the 4 banks), two producers and request counts of 1 to 3, which is the
smallest size at which requests collide and a bank can read ahead of the others.

Message model
-------------

The message model (``model/murphi/ledger_msgs.m``) has these processes:

- Two producers. A producer asks for 1 to 3 slots. Once granted, it sends its records and one
  completion with the unused count, in any order, so a completion can overtake records.
- The dispatcher. It queues requests in order and hands each response to the oldest
  requester. It collects each batch from its descriptor and its records, and frees the batch's
  record and descriptor slots, which returns the credits, once it holds all of them.
- The ledger and batch builder. It answers requests, applies commits, completions and
  read-out reports, launches batches of launch size 1, or 2 with a timeout, sends descriptors
  in launch order and retires batch IDs.
- Four queue banks. Each keeps the node's ring of 2 slots and a queue of read commands, and
  serves the oldest command by reading from the head of the ring.

A record is written to its bank and committed in the same step, and a bank read delivers
the record to the dispatcher and its report to the ledger in the same step. The banks are
independent, so one bank can read far ahead of another. Any message that its receiver does
not expect stops the check.

Record positions are kept modulo 8. Whenever the oldest unreturned position reaches 4, every
position of the node is shifted down by 4. This maps each bank to itself, so it changes no
behaviour and halves the stored states.

Pipeline model
--------------

The pipeline model (``model/murphi/ledger_pipe.m``) counts cycles at the ports of ``u_resv``.
The top input register and the top output register add one cycle each, so a request at the
block's ports in cycle t reaches ``u_resv`` in cycle t+1 and is answered on
``dsp_grant_valid`` in cycle t+5.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers in ``u_resv``
     - Applied
   * - request
     - input register, stage ahead of the loop, loop (``free`` and the grant)
     - ``free`` in cycle 2, ``reserved`` in cycle 3
   * - completion
     - input register, stage ahead of the loop
     - cycle 2, after the grant of that cycle
   * - commit
     - input register
     - cycle 1
   * - read-out report
     - input register, read counts
     - read count in cycle 1, return in cycle 2

Cycle numbers in the table count from the cycle in which the input reaches ``u_resv``. Within
a cycle the ledger applies the grant, the commits, the completion and the returns, in that
order, through one set of next-state adders. Returns are the run of banks from the return
pointer whose read counts are not zero, at most four.

Software is lumped into one count of slots that are granted and neither committed nor
completed. It may commit or complete any part of that count, which covers every set of correct
producers because the ledger only sees the sums of a node. At most two requests are in the
pipeline at once.

A reference runs beside the pipeline at port timing. It keeps ``free`` as the interface lets a
request see it: every grant of the requests ahead, every completion of an earlier cycle, no
completion of the same cycle, and the returns that the pipeline has applied.

Properties
----------

The counts are declared from 0 to the capacity, so the checker stops on any step that would
take them out of that range.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ``free + reserved + committed`` equals the capacity
     - yes
     - yes, with the grant on its way to ``reserved``
   * - every slot still reserved fits in the bank that the rotation selects
     - yes
     - no
   * - no granted record finds its region full
     - yes
     - yes
   * - counts never below 0 or above the capacity
     - yes
     - yes
   * - no commit against a ``reserved`` of zero, no completion clipped
     - yes
     - yes
   * - slots return in record order, and only after their record is read
     - yes
     - yes
   * - each lane delivers a node's records in record order
     - yes
     - no
   * - each batch holds the oldest unbatched records
     - yes
     - no
   * - credits never exceed their initial count
     - yes
     - no
   * - once software stops, every path ends with nothing reserved, committed or in flight
     - yes
     - no
   * - the grant equals ``free >= count`` on the reference ``free``
     - no
     - yes
   * - back-to-back requests see each other
     - no
     - yes
   * - a completion of cycle c is seen by requests of cycle c+1, not c
     - no
     - yes
   * - every request is answered exactly 5 cycles later, in order
     - no
     - yes
   * - the oldest read record is returned in the cycle after it is counted
     - no
     - yes

For the drain, a rule lets software stop issuing work at any time. After that every rule
consumes work, so every path ends, and rumur's check for states without a successor finds any
path that ends anywhere but in the drained state. A resume rule gives the drained state its
successor.

Cover points show that the interesting cases are reached. Among them are a request refused
while the other producer holds a grant, a completion ahead of the records of its reservation,
a bank reading ahead of the oldest unreturned record, a run of four returns, a node full of
committed records, two batches in flight, a request refused because of the grant of the
cycle before, and a request refused although the completion of its own cycle would have let
it through.

Results
-------

Both models pass. The times are for 2 threads on a shared machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Time
   * - message model
     - 5,016,144
     - 34,678,468
     - 309 bits
     - 136 s
   * - pipeline model
     - 388,148
     - 9,633,368
     - 114 bits
     - 113 s

Findings
--------

**A completion is seen a cycle early.** Tahoma-WGS specification (Reservation ledger)
registers a completion in ``u_resv`` and applies it a cycle later. Read that way, a completion
of cycle c is written to ``free`` at the end of cycle c+2, and the request of cycle c, whose
loop runs in cycle c+3, sees it. Tahoma-WGS interface (Reservations) says it must not. With
the completion applied this way, the pipeline model grants a request that the interface
refuses. The trace is in ``tests/cases/model_cpl_same_cycle.txt``. We propose that a
completion passes the stage ahead of the loop, like a request, and is applied in the loop's
cycle after the grant. The Pipeline table of the specification then gets a completion path
of top input register (0), ``u_resv`` input register (1), stage ahead of the loop (2) and
ledger (3). The pipeline model is written this way.

**The counts do not add up in the cycle after a grant.** The loop of a request of cycle 0
writes ``free`` at the end of cycle 3 and ``reserved`` takes the grant at the end of cycle 4,
so during cycle 4 the three counts add up to the capacity less the grant. Software cannot see
this, because it reads the counts one register at a time, but a testbench that checks the sum
every cycle will. The case is in
``tests/cases/model_sum_after_grant.txt``. We propose that Tahoma-WGS interface (Reservations)
say that the sum holds except in the cycle after a grant, and the models check the sum with the
grant on its way to ``reserved``.

**Saturation is never exercised.** With correct producers a commit never meets a ``reserved``
of zero and a completion never returns more than ``reserved``. A ledger whose completion does
not saturate passes both models. The RTL testbench needs directed tests with software errors,
such as a second completion for one reservation and a record without a reservation, to cover
the saturation.

Decisions
---------

The documents leave these choices open. We made them as follows, and the models rely on them.

- A completion passes the stage ahead of the loop and is applied in the cycle of the loop,
  after the grant. It is seen by requests from the next cycle on.
- The sum of ``free``, ``reserved`` and ``committed`` includes the grant of the cycle before.
- A bank reports a read in the cycle in which its record leaves the bank. ``u_resv`` registers
  the report, adds it to the read count in the next cycle and returns the run in the cycle
  after. ``free`` shows the return 2 cycles after the record is on ``dsp_rec_data``.
- A batch is launched and started in one step, when its node is ready, every lane holds
  credits for its share and every bank has room for the command. The lane credits of the whole
  batch are taken in that step.
- Descriptors leave in launch order, each with one descriptor credit. A batch can start
  without a descriptor credit.
- A batch ID is free again once every record of the batch has appeared on ``dsp_rec_data``
  and its descriptor has been sent. The RTL meets this if the read-out report reaches
  ``u_resv`` no earlier than the record reaches ``dsp_rec_data``.
- Every granted reservation ends with exactly one completion, whose count is the unused part
  and can be zero. A refused request gets no completion. A producer acts on a grant from the
  cycle after ``dsp_grant_valid``.
- A bank compares its occupancy with the region size before the reads of the same cycle.
- A node with a non-zero timeout may launch whenever it has unbatched records, which covers
  every timeout value.

What the models leave out
-------------------------

Message model:

- Cycle timing. Every step is one message, and a completion is applied in the step that sends
  it, because the completion port has no ready.
- A second node. The model is written for any number of nodes. With two nodes and a bound of
  18 steps it explores 5.3 million states in 170 s without an error, but the full two-node
  space does not finish within the time limit.
- Launch sizes above 2, so at most one record of a batch per bank, one credit per lane, two
  batch IDs and two commands per bank. The batch counts are kept relative to the retire count,
  which is what the comparisons modulo 256 compute.
- Launch size 2 without a timeout. Its steps are a subset of those with a timeout, except that
  a lone record can wait forever, as documented.
- The timer value, round-robin order between nodes, node enable and disable, register writes,
  parity and invalid-node drops, overflow recovery and resets.

Pipeline model:

- The top's registers, which only add a fixed cycle at each side, and the batch builder and
  banks, whose commits and read-out reports are free inputs at the ``u_resv`` input registers.
  A bank's occupancy is counted until its report, a cycle after the real read, which can only
  make an overflow more likely.
- Software is allowed to commit from the cycle after its grant, which is earlier than the
  shader-engine ports allow.
- A third request in the pipeline, completions with a count of zero, and more than one node.
  The tables of different nodes do not interact.
- The interface bound of 8 cycles after ``dsp_rec_data`` for a return. We check the stronger
  local rule that the oldest read record is returned in the cycle after it is counted.

Checking the checks
-------------------

We broke scratch copies of the models on purpose and ran them through the same runner.

.. list-table::
   :header-rows: 1

   * - Bug
     - Model
     - First failure
   * - returns from any bank with a read count, not as a run from the pointer
     - message
     - slot returned ahead of an unread older record
   * - the same, without the ghost check
     - message
     - a producer holding a grant can send
   * - lane credits not taken when a batch starts
     - message
     - lane credit above its initial count
   * - batch takes the newest unbatched records
     - message
     - batch does not start at the oldest unbatched record
   * - timeout never launches a batch
     - message
     - deadlock
   * - grant when ``free + 1 >= count``
     - message
     - ``free`` below zero
   * - completion without saturation
     - message
     - none
   * - loop that sees ``free`` a cycle late
     - pipeline
     - grant differs from ``free >= count``
   * - returns from any bank with a read count
     - pipeline
     - slot returned ahead of an unread older record
   * - grant reaches ``reserved`` two cycles after the loop
     - pipeline
     - the sum is not the capacity
   * - request skips the ``u_resv`` input register
     - pipeline
     - response not three cycles after its request
   * - completion applied as it leaves the input register
     - pipeline
     - request sees a completion of its own cycle
   * - completion without saturation
     - pipeline
     - none

The runner also fails when rumur is missing, when rumur rejects a model, when the verifier
does not compile and when a model has no result within the time limit.

Running
-------

``make model`` runs ``model/murphi/check.sh`` on both models. For each model the script
generates the verifier with rumur (2 threads, states without a successor reported), compiles
it with ``cc -O2 -mcx16`` and runs it. It prints one PASS or FAIL line per model and exits
non-zero if any model fails. ``MURPHI_LIMIT`` sets the time limit (300 s by default) and
``MURPHI_BUILD`` the output folder (``build/murphi`` by default), where the verifier's log
holds the error trace and the cover counts.
