Tahoma-WGS interface
====================

Tahoma-WGS accepts work-graph records from four shader-engine ports, keeps them in per-node
ring queues, grants output space to the dispatcher's reservation requests and streams each
node's records back to the dispatcher in batches. This note gives everything that is seen at
the top-level ports and registers. Cycle numbers count ``clk`` edges, and cycle 0 of a transfer
is the cycle in which its handshake completes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Main clock, 900 MHz (1.111 ns) in ``func``, 100 MHz in ``shift``. Every port except the
       register port is sampled and driven on its rising edge.
   * - ``reg_clk``
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Main domain reset, active low. It may be asserted at any time. It must be held low for
       at least 4 ``clk`` cycles.
   * - ``reg_rst_n``
     - Register domain reset, active low. It must be held low for at least 4 ``reg_clk`` cycles.
   * - ``scan_en``, ``test_mode``
     - Both 0 in ``func``. Both 1 in ``shift``, with both clocks at 100 MHz.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``. In
       ``func`` the outputs carry no information.

Reset of the main domain
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized inside the block. From the first ``clk`` edge at which ``rst_n`` is
seen low, and until the block has left reset, the block holds ``se<i>_ready``,
``dsp_resv_ready`` and ``dsp_cpl_ready`` low, drives ``dsp_grant_valid``, ``dsp_desc_valid``
and ``dsp_rec_valid`` low, ignores ``dsp_desc_credit`` and ``dsp_rec_credit``, and withholds
``reg_ack`` for every main-domain register. The block has left reset when ``dsp_resv_ready``
first rises after ``rst_n`` has risen. This happens at most 12 ``clk`` cycles after the first
rising edge of ``clk`` at which ``rst_n`` is high. ``se<i>_ready``, ``dsp_cpl_ready`` and the
credit inputs are enabled in the same cycle as ``dsp_resv_ready``. A main-domain access
requested while the main domain is in reset waits and is performed once the block has left
reset.

A main-domain reset returns every node to disabled, clears every count, batch, credit and
flag of the main domain, and discards every record held in the block. Reservations granted
before the reset are void. The register domain and its registers (``ID``, ``SCRATCH``) keep
their state, and the node table SRAM keeps its descriptor words. The staging register of
``NODE_DESC_LO`` (Node control) is not reset. A main reset leaves it, and it is undefined after
power-on.

After a reset the block holds no credits. The dispatcher returns one credit for each record
slot of each lane and for each descriptor slot of its buffers, and it returns these initial
credits only after ``dsp_resv_ready`` has risen. A credit pulse seen while the block is in
reset is ignored.

Reset of the register domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets the register port's handshake state and ``SCRATCH``. It touches no
main-domain state. From the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is seen low,
``reg_ack`` is low. An access is under way once a rising edge of ``reg_clk`` has taken its
request (``reg_req`` high, the port idle and out of reset, and ``reg_req`` low since the last
acknowledge). If ``reg_rst_n`` is asserted while an access to a main-domain register is under
way, the access is completed exactly once by the main domain and is not acknowledged. An
access to ``ID`` or ``SCRATCH`` that is under way is lost. A write is never performed twice,
and no write is performed that was not requested. After ``reg_rst_n`` rises, the first request
may be made in the next ``reg_clk`` cycle. A request made in that first cycle takes one cycle
more than the access time given under Register port. It is answered after any access still
under way has finished.

Two cases give a weaker promise, in which the access is performed at most once:

- Both domains are in reset at the same time, as at power-on. The access is then abandoned.
  The register port sees the main reset from the moment ``rst_n`` falls until the second
  rising edge of ``reg_clk`` after ``rst_n`` has risen.
- A request waits for an access from before an earlier ``reg_rst_n``, and ``reg_rst_n`` is
  asserted again before the request is acknowledged. The port takes the waiting request only
  when the earlier access has finished.

Shader-engine ports
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``se<i>_valid``
     - in
     - A record is offered on port i (i = 0 to 3).
   * - ``se<i>_data[271:0]``
     - in
     - ``{parity[9:0], node[5:0], payload[255:0]}``.
   * - ``se<i>_ready``
     - out
     - The block accepts the record in this cycle.

A record transfers in a cycle in which both ``se<i>_valid`` and ``se<i>_ready`` are high.
``se<i>_ready`` does not depend on ``se<i>_valid``. The four ports may transfer in the same
cycle. A sender may drop ``se<i>_valid`` or change the data while ``se<i>_ready`` is low.

Parity bit k is the even parity of the bits j of ``{node, payload}`` (262 bits, payload bit
0 is j = 0, node bit 0 is j = 256) for which j mod 10 = k. A record is dropped at ingress, and
leaves no trace in the queues or counts, when its parity is wrong, when its node is at or
above ``NODES`` (32), or when its node is disabled. A parity error sets ``STATUS.parity`` and
counts in ``PARITY_DROPS``. Otherwise a record for an out-of-range or disabled node sets
``STATUS.invalid_node`` and counts in ``INVALID_DROPS``.

``se<i>_ready`` is high whenever the block can take a record on every port in this cycle and
in the next. An accepted record never waits again. Under a sustained load of four records a
cycle, spread over the nodes at random or sweeping the nodes in turn, ``se<i>_ready`` stays
high. It can fall when records of many nodes crowd one queue bank. Four records a cycle also
leave on the record lanes while launch sizes are 4 or more and the dispatcher returns credits
as fast as it takes records.

Record order
~~~~~~~~~~~~

The records of one node are ordered by their handshake cycle, and records of one node that
transfer in the same cycle are ordered by port number, port 0 first. The record port
delivers a node's records in this order within each lane, and every batch holds the node's
oldest records that no earlier batch holds. Records of different nodes, and records of one
batch in different lanes, have no order between them.

Every accepted record of an enabled node counts as a commit: its node's ``reserved`` count
falls by one (it stays at zero if it is zero) and ``committed`` rises by one. A record for a
node whose ``reserved`` count is zero is a software error. It is still queued, and in B0 it
sets ``COMMIT_CHECK.unreserved`` (Guard and commit check). A record whose
node's region in the selected queue bank is full is dropped and sets ``OVERFLOW``. That node's
queue is then undefined until the node is disabled, drained and enabled again. Other nodes are
not affected.

Dispatcher ports
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``dsp_resv_valid``, ``dsp_resv_node[5:0]``, ``dsp_resv_count[7:0]``
     - in
     - Reservation request for ``count`` records (1 to 255) of a node.
   * - ``dsp_resv_ready``
     - out
     - High whenever the block is out of reset. One request is accepted every cycle.
   * - ``dsp_grant_valid``, ``dsp_grant_ok``
     - out
     - The response to the oldest unanswered request. ``ok`` 1 is a grant, 0 a refusal.
   * - ``dsp_cpl_valid``, ``dsp_cpl_node[5:0]``, ``dsp_cpl_count[7:0]``
     - in
     - Completion: the producer will send no more records against its reservation, and
       ``count`` of them were unused.
   * - ``dsp_cpl_ready``
     - out
     - High whenever the block is out of reset.
   * - ``dsp_desc_valid``, ``dsp_desc_data[95:0]``
     - out
     - Launch descriptor of one batch.
   * - ``dsp_desc_credit``
     - in
     - One descriptor slot freed in the dispatcher.
   * - ``dsp_rec_valid[3:0]``, ``dsp_rec_data[1023:0]``, ``dsp_rec_batch[27:0]``
     - out
     - Four record lanes. Lane b carries ``payload`` in ``dsp_rec_data[256b+255:256b]`` and its
       batch ID in ``dsp_rec_batch[7b+6:7b]``.
   * - ``dsp_rec_credit[3:0]``
     - in
     - Bit b: one record slot of lane b freed in the dispatcher.

Reservations
~~~~~~~~~~~~

The block keeps three 12-bit counts for each node: ``free``, ``reserved`` and ``committed``.
Their sum is the node's capacity, 32 times its region size in rows (``NODE_REGION.rows``),
except in the cycle after a grant, when the granted count has left ``free`` and not yet
reached ``reserved``. Each record committed with no open reservation raises the sum by one
until the node is enabled again.

A request transfers when ``dsp_resv_valid`` and ``dsp_resv_ready`` are high. It is granted
when its node is below ``NODES``, enabled, ``count`` is 1 or more and ``free >= count + guard``.
The guard is ``GUARD.guard`` in B0 and 0 in A0 (Guard and commit check). A grant moves
``count`` from ``free`` to ``reserved``. A refusal changes nothing. Every request gets
exactly one response, in request order, and the response to a request made in cycle t is on
``dsp_grant_valid`` in cycle t+5. A request sees every grant of the requests ahead of it, so
back-to-back requests for one node are judged one after the other.

A completion transfers when ``dsp_cpl_valid`` and ``dsp_cpl_ready`` are high, and
``dsp_cpl_node`` and ``dsp_cpl_count`` are ignored while ``dsp_cpl_valid`` is low. It moves
``min(count, reserved)`` from ``reserved`` to ``free``, and it is ignored for a node that is
disabled or out of range. A completion accepted in cycle c is seen by requests made in cycle
c+1 and later, and not by a request made in cycle c. A completion may arrive before some of
the records sent against the same reservation. This is allowed, because it returns only the
unused part.

Each record read out of a queue bank moves one from ``committed`` to ``free``. The slots of a
node are returned to ``free`` in record order, so ``free`` never counts a slot that still lies
behind an unread older record of the node. A record's slot is returned at the earliest in
the cycle its record appears on ``dsp_rec_data``, less 3 cycles, and at the latest 8 cycles
after both it and every older record of its node have appeared there. A request made in the
cycle of a return may or may not see it.

A completion of cycle c is applied after the grants of requests of cycle c-2 and earlier and
the commits of records of cycle c-1 and earlier, and before those of later cycles.
``reserved`` never goes below zero.

Batches
~~~~~~~

A node's records that are committed and not yet in a batch are its unbatched records. A
batch is launched for a node when its unbatched count reaches its launch size
(``NODE_CTRL.size``, 1 to 64), or when the node has unbatched records and ``NODE_CTRL.timeout``
is not zero and that many cycles have passed since the node's timer started. A batch holds the
node's oldest unbatched records, as many as the launch size allows.

The timer starts when the unbatched count rises from zero and again at each launch that leaves
records unbatched. It counts whatever the timeout and stops at 1023 cycles, so raising
``timeout`` from 0 on a node that has waited longer than the new timeout launches its partial
batch at once. When nothing else waits, a timeout batch is launched ``timeout`` cycles later
than a batch of launch size 1 would have been for the record that started the timer, and
``timeout`` + 3 cycles after a launch that restarted it.

``size`` must not exceed the node's capacity while ``timeout`` is 0, because the region would
fill before the batch and every request of the node would be refused. A disabled node keeps
launching batches until its unbatched records are gone, by the same rules, so a partial batch
with ``timeout`` 0 stays until ``size`` or ``timeout`` changes.

At most one batch is launched a cycle. Nodes that are ready to launch are served in
round-robin order. A node whose batch waits for lane credits keeps its turn, and a later node
with a smaller share does not overtake it. The node is not chosen again until that batch has
launched, and other ready nodes are served before its next batch. A batch whose turn has come
launches with the count chosen then.

A batch gets a 7-bit batch ID, in launch order modulo 128, and the first batch after a main
reset has ID 0. At most 128 batches are in flight. A batch ID is free again only when every
record of the batch has been read out and its descriptor has been sent.

For an uncontended record (nothing else waiting, credits present) of a node with launch size
1, the descriptor is on ``dsp_desc_valid`` at most 12 cycles after the record's handshake, and
the record is on ``dsp_rec_data`` at most 16 cycles after it.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - The node's descriptor word, as in ``NODE_DESC_HI`` and ``NODE_DESC_LO`` when the
       descriptor is sent
   * - 70:64
     - Batch ID
   * - 76:71
     - Node
   * - 83:77
     - Record count, 1 to 64
   * - 84
     - 1 if the batch was launched by its timeout, 0 if by its size
   * - 95:85
     - Position of the batch's first record in the node's queue, modulo 2048. The first record
       accepted after the node is enabled has position 0.

Credits and the record lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record and descriptor ports have no ready. The block holds a credit count for each lane
and one for descriptors, each up to 255. Each credit pulse adds one, and each record or
descriptor sent uses one. The block sends nothing without a credit, so the dispatcher's
buffers never overflow. Credits above 255 are a dispatcher error.

Each record of a batch travels on the lane of the queue bank that holds it. The record at
position p of node n is on lane (p + n) mod 4. A batch is started only when every lane holds
credits for its share of the batch, so a started batch is never held up by the port. Each
lane must get at least 16 credits, the largest share of a 64-record batch, or large batches
can never start. A lane sends one record a cycle at most, and lanes are independent, so a
beat can carry records of several batches. The dispatcher completes a batch by counting its
records against the descriptor. The descriptor of a batch can come before or after its
records.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request. Held high, with the other inputs stable, until ``reg_ack`` has been high for one
       cycle.
   * - ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - Write or read, word address, write data.
   * - ``reg_ack``
     - out
     - High for exactly one ``reg_clk`` cycle per request.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high, zero otherwise.

After ``reg_ack``, ``reg_req`` must be low for at least one cycle before the next request. From
``reg_req`` to ``reg_ack`` an access to a main-domain register takes 3 to 4 ``reg_clk`` cycles,
except a ``NODE_CTRL`` write that enables a node, which is acknowledged only after the node's
launched records have been read (Node control). An access to ``ID`` or ``SCRATCH`` takes 1 to 2.
Unmapped addresses read as zero and ignore writes. A write to a read-only field is ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - reg
     - RO
     - 0x5747_5301
     - Block identifier
   * - 0x001
     - ``SCRATCH``
     - reg
     - RW
     - 0
     - No function
   * - 0x010
     - ``STATUS``
     - main
     - W1C
     - 0
     - Bit 0 ``parity``, bit 1 ``invalid_node``: sticky flags of dropped records
   * - 0x011
     - ``PARITY_DROPS``
     - main
     - RO
     - 0
     - Records dropped for parity, 16 bits, saturating
   * - 0x012
     - ``INVALID_DROPS``
     - main
     - RO
     - 0
     - Records dropped for an out-of-range or disabled node, 16 bits, saturating
   * - 0x020
     - ``OVERFLOW``
     - main
     - W1C
     - 0
     - Bit 0: a record was dropped in a full region. Bits 13:8: its node, held from the first
       overflow until bit 0 is cleared, and 0 while bit 0 is clear
   * - 0x021
     - ``GUARD``
     - main
     - RW
     - 0
     - Bits 3:0 ``guard``: records that a grant must leave in ``free`` (B0). Reads zero and
       ignores writes in A0
   * - 0x022
     - ``COMMIT_CHECK``
     - main
     - W1C
     - 0
     - Bit 0 ``unreserved``: a record was committed with no open reservation (B0). Reads zero
       and ignores writes in A0
   * - 0x023
     - ``BATCHES``
     - main
     - RO
     - 0
     - Bits 7:0: batches in flight
   * - 0x100 + 8n
     - ``NODE_CTRL``
     - main
     - RW
     - 0x0000_0100
     - Node n. Bit 0 ``enable``, bits 14:8 ``size`` (launch size, 1 to 64), bits 25:16
       ``timeout`` (cycles, 0 for none)
   * - 0x101 + 8n
     - ``NODE_REGION``
     - main
     - RW
     - 0x0000_0100
     - Bits 5:0 ``base`` (first row), bits 14:8 ``rows`` (1 to 64)
   * - 0x102 + 8n
     - ``NODE_DESC_LO``
     - main
     - RW
     - none
     - Descriptor word bits 31:0
   * - 0x103 + 8n
     - ``NODE_DESC_HI``
     - main
     - RW
     - none
     - Descriptor word bits 63:32
   * - 0x104 + 8n
     - ``NODE_FREE``
     - main
     - RO
     - 0
     - Bits 11:0: ``free``
   * - 0x105 + 8n
     - ``NODE_RESERVED``
     - main
     - RO
     - 0
     - Bits 11:0: ``reserved``
   * - 0x106 + 8n
     - ``NODE_COMMITTED``
     - main
     - RO
     - 0
     - Bits 11:0: ``committed``
   * - 0x107 + 8n
     - ``NODE_UNBATCHED``
     - main
     - RO
     - 0
     - Bits 11:0: unbatched records

Node registers exist for n below ``NODES``. The node addresses of n from ``NODES`` to 63 read
as zero and ignore writes.

A dropped record of cycle t shows in ``STATUS``, ``PARITY_DROPS``, ``INVALID_DROPS`` and
``OVERFLOW`` from cycle t+8 on. A drop in the cycle of a clearing write leaves its flag set.

Node control
~~~~~~~~~~~~

A write to ``NODE_CTRL`` whose ``size`` is 0 or above 64 is ignored whole. ``size`` and
``timeout`` can be changed at any time and take effect from the next cycle. Setting
``enable`` to 0 makes the block refuse the node's requests, ignore its completions and drop
its records. Records already queued stay and are launched as usual (Batches). A write that
leaves ``enable`` at its value changes no count.

Setting ``enable`` from 0 to 1 clears the node. The clear loads ``free`` with the node's
capacity, clears ``reserved``, ``committed``, the unbatched count and the node's queue in every
bank, and sets the node's next record position to 0. While records of the node's launched
batches have not all been read out of the banks (``NODE_COMMITTED`` differs from
``NODE_UNBATCHED``), the write waits and ``reg_ack`` is withheld. The clear takes effect once
those records have been read. From the time the write reaches the block until the clear, the
node is not chosen for a new batch, and a batch of the node that was chosen but not yet
launched is dropped with the rest of its unbatched records. A batch launched before the enable
is therefore delivered whole, and no launched record is lost or overwritten. Once the write
is acknowledged, a node with no traffic since reads ``free`` equal to its capacity,
``reserved`` 0 and ``committed`` 0.

``NODE_REGION`` is written only while the node is disabled, and only once ``NODE_COMMITTED``
reads 0, because a write moves the rows under the records still queued. A write while the node
is enabled, or whose ``base + rows`` exceeds 64, or whose ``rows`` is 0, is ignored. A region
covers rows ``base`` to ``base + rows - 1`` of all eight SRAMs of every queue bank. Regions of
enabled nodes must not overlap. Overlapping regions are a software error and corrupt both
nodes' records.

To reuse a node, software disables it, sets ``size`` to 1 or a ``timeout`` to drain it, waits
until ``NODE_UNBATCHED`` reads zero, and enables it again. If the region is to move, it also
waits until ``NODE_COMMITTED`` reads zero and then writes ``NODE_REGION`` before the enable.

A write to ``NODE_DESC_LO`` holds its data in a staging register shared by all nodes. A write
to ``NODE_DESC_HI`` writes the whole word, ``{wdata, staging}``, into the node table. A
descriptor carries the word in the table when it is sent. A read of either half returns that
half of the word in the table.

Guard and commit check
~~~~~~~~~~~~~~~~~~~~~~

The B0 stepping gives ``GUARD`` and ``COMMIT_CHECK`` their function. Both are main-domain
registers of the reservation partition. Bits that the table does not name read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Field
   * - ``GUARD`` (0x021)
     - 3:0
     - RW
     - 0
     - ``guard``, 0 to 15 records, the same for every node
   * - ``COMMIT_CHECK`` (0x022)
     - 0
     - W1C
     - 0
     - ``unreserved``, sticky

Guard. A request for ``count`` records of node n, transferred in cycle t, is granted when n is
below ``NODES`` and enabled, ``count`` is 1 or more, and

    ``free >= count + guard``

where ``free`` is the count that the request sees (Reservations) and ``guard`` is the value of
``GUARD.guard`` in cycle t. It is refused otherwise, so a node whose ``free`` is at or below the
guard is refused every request. A grant moves ``count`` from ``free`` to ``reserved``, and the guard
itself is never taken from ``free``. With the guard at 0 every request gets A0's response. The
guard changes nothing else. Completions, commits, returns and batches behave as in A0.

A write to ``GUARD`` takes effect in a single ``clk`` cycle, like every main-domain write
(Order of register writes and traffic). A request transferred in that cycle is judged with the
old guard, and every request transferred in a later cycle with the new one. That cycle lies
between the write's request and its acknowledge, so every request transferred before
``reg_req`` rises sees the old guard and every request transferred after ``reg_ack`` the new
one. A change of the guard does not revisit requests already judged and moves no count.

Commit check. Every accepted record of an enabled node is a commit and takes one from its
node's ``reserved`` count (Record order). A commit finds no open reservation when that count is
zero as the ledger applies the commit, so that the count stays at zero instead of falling. The
ledger applies the commit of a record transferred in cycle t after

- the grant of every request transferred in cycle t-1 or earlier,
- every completion transferred in cycle t or earlier,
- the commits of every older record of the node, records of cycle t on lower ports included,

and before the grants, completions and commits of later cycles. A record that a queue bank
later drops for a full region (``OVERFLOW``) is still a commit. Every commit with no open
reservation sets ``COMMIT_CHECK.unreserved``, and its record is queued and counted as in A0.
The flag reads as set from cycle t+4 on.

Writing 1 to bit 0 clears the flag, and writing 0 leaves it. The clear takes effect in a single
``clk`` cycle between the write's request and its acknowledge, and the ledger applies the
commit of a record of cycle t in cycle t+3. A commit with no open reservation that the ledger
applies in the clear's own cycle leaves the flag set, because setting wins, so that no such
commit is lost to a clear. After the clear the flag therefore shows exactly the commits with
no open reservation applied in the clear's cycle or later. Every such commit of a record
transferred after ``reg_ack`` of the clearing write sets the flag again, and none applied before
``reg_req`` rose for the write shows after it.

Resets. A main reset (``rst_n``) sets the guard to 0 and clears the flag, like every register
and flag of the main domain (Reset of the main domain). In the first cycle in which
``dsp_resv_ready`` is high after the reset both registers hold zero, so the requests of that
cycle are judged with a guard of 0. The flag stays clear until a commit finds no open
reservation, which cannot happen before a node has been enabled, since the reset disables every
node. ``reg_rst_n`` changes neither register. Requests are judged with the guard held before,
commits go on setting the flag, and reads after ``reg_rst_n`` return the registers' current
values. A write to either register that is under way when ``reg_rst_n`` is asserted is
performed exactly once and not acknowledged (Reset of the register domain).

Order of register writes and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A main-domain write takes effect in a single ``clk`` cycle. Traffic in the same cycle sees
the old value, and traffic from the next cycle on sees the new one. A record in the block's
ingress when its node is disabled is still queued. Reads return a value from a single cycle
between the request and the acknowledge.

Pass-through bus
----------------

``pt_out`` in cycle t+2 equals ``pt_in`` in cycle t. The bus has no valid, no reset and no
clock gate, and it runs through resets of either domain.

Timing
------

Inputs and outputs are timed against the mean clock arrival at the block's registers, with
these budgets. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``se<i>_*``
     - 550 ps
     - 550 ps
   * - ``dsp_resv_*``, ``dsp_cpl_*``
     - 450 ps
     - 500 ps
   * - ``dsp_grant_*``
     - -
     - 500 ps
   * - ``dsp_desc_*``, ``dsp_rec_*``
     - 450 ps
     - 450 ps
   * - ``pt_*``
     - 500 ps
     - 500 ps
   * - ``reg_*``
     - 4 ns
     - 4 ns
   * - ``scan_*``, ``test_mode`` in ``shift``
     - 30% of the period
     - 30% of the period
