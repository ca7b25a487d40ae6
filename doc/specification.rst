Tahoma-WGS specification
========================

Tahoma-WGS is the work-graph record scheduler of a desktop GPU's command processor. Shaders
emit records, each a 6-bit node ID and 32 bytes of payload, on four shader-engine ports. The
block keeps the records in per-node ring queues in four queue banks, grants output space to
the dispatcher's reservation requests before a producer launches, so that a graph cannot
deadlock, and streams each node's records to the dispatcher in batches of a programmed
launch size or after a timeout. It is built in ASAP7 at 900 MHz (1.111 ns) as two hardened
partitions and a top. What is seen at the ports and registers is given in the interface
note (Tahoma-WGS interface). This note gives the plan: levels, data flow, pipeline,
floorplan, clocking, power and test.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - wgs_top
     - ``wgs_top``
     - 1
     - 13,000 of its own
     - none
   * - wgs_bank
     - ``wgs_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 each
     - 8 x ``fakeram7_64x256``
   * - wgs_resv
     - ``wgs_resv``
     - ``u_resv``
     - 18,000
     - 2 x ``fakeram7_128x64``

The sizing parameter is ``NODES`` in the package ``wgs_pkg``, planned 48 and allowed 32 to 64.
Node IDs stay 6 bits. No partition is given a parameter override, so every level reads
``NODES`` from the package.

Every register other than the reset synchronizers has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Only control state is reset. SRAMs, clock gates and
synchronizers sit behind the wrappers ``wgs_sram_64x256``, ``wgs_sram_128x64``,
``wgs_clock_gate``, ``wgs_sync`` and ``wgs_reset_sync``.

Data flow
---------

Records move from the south edge to the north edge.

1. Ingress (top, south band). Each ``se<i>`` port is registered at the pin. Parity and the
   node's range and enable are checked there, and a bad record is dropped, counted and
   flagged. ``se<i>_ready`` is a register. It is high only while every bank's write buffer
   has room for everything that the ports can still hand over, so an accepted record is
   steered in the next cycle and never waits.
2. Steering (top). The node's k-th accepted record since its enable goes to bank
   (k + node) mod 4. The top keeps a 2-bit rotation pointer per node, loaded with node mod 4
   when the node is enabled. Records of one node in one cycle are ranked by port number, so
   they land in distinct banks. The top registers the four lanes' data and nodes once and
   broadcasts them to all four banks, with a lane mask per bank (the crossbar). The top
   holds a credit count for each bank's write buffer.
3. Commit. In the same cycle the node IDs of the steered records go to ``u_resv`` as up to
   four commits. The commit reaches the batch builder three cycles after it leaves the top,
   and a read command reaches a bank at least four cycles after that, while the record is in
   its bank's write buffer two cycles after it leaves the top. A read therefore never
   reaches a bank before the record that it reads. The bank checks this on every read.
4. Bank write (``wgs_bank``). A 24-entry write buffer takes up to four records a cycle and
   writes up to three a cycle into distinct SRAMs, never into the SRAM that the read uses in
   that cycle. A node owns the same rows in every bank, so slot s of node n's region is in
   SRAM (s + n) mod 8, row ``base + s / 8``. The bank keeps each node's head, tail and
   occupancy in flops. A node's tail in one bank moves by at most one a cycle.
5. Batch (``wgs_resv``). Per node the batch builder counts unbatched records and launches a
   batch when the count reaches the launch size or the timer expires. The batch gets the
   next batch ID and an entry in the batch table SRAM.
6. Read. ``u_resv`` sends the read command (node, batch ID, and each bank's share of the
   records) to all four banks. Each bank reads its share, one record a cycle, in command
   order, from its head of the node's queue.
7. Egress (top, north strip). Each bank's records are registered at the top's output flops
   next to the north-edge pins, one lane per bank. Credits from the dispatcher are counted
   in ``u_resv``, which starts a batch only when every lane has credits for its share and
   every bank has room for the command. The descriptor is sent with a descriptor credit,
   built from the batch table and the node table SRAMs. The last four launched batch table
   entries are also kept in flops, so a descriptor within four launches of the newest reads
   no table. An older one reads the table, one read a cycle, and the launch waits in each
   cycle of a read, so descriptors that have fallen behind catch up before launches go on.
8. Release. Each bank reports every record that it reads, and the end of each command, to
   ``u_resv``. The record reports return slots to ``free`` in record order. The command ends
   and the descriptor's departure retire batch IDs, oldest first.

Partition interfaces
--------------------

Every partition port is registered inside the partition, and every top output to a
partition comes from a top register, so a net between levels has a whole cycle.

``wgs_bank``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Main clock, synchronous reset (active low, from a top register)
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - Test
   * - ``wr_valid[3:0]``
     - in
     - Lane l carries a record for this bank
   * - ``wr_node[23:0]``, ``wr_data[1023:0]``
     - in
     - Lane l: node in ``wr_node[6l+5:6l]``, payload in ``wr_data[256l+255:256l]``
   * - ``wr_credit[2:0]``
     - out
     - Write buffer entries freed in this cycle, 0 to 7
   * - ``rcmd_valid``, ``rcmd_node[5:0]``, ``rcmd_batch[6:0]``, ``rcmd_count[4:0]``
     - in
     - Read command: this bank's share of a batch, 0 to 16 records
   * - ``rd_valid``, ``rd_data[255:0]``, ``rd_batch[6:0]``
     - out
     - Record stream, one record a cycle at most
   * - ``rel_valid``, ``rel_node[5:0]``
     - out
     - A record of the node was read
   * - ``rel_done``
     - out
     - The oldest command has finished in this bank
   * - ``rel_overflow``, ``rel_overflow_node[5:0]``
     - out
     - A record was dropped in a full region
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration bus. The bank decodes writes to ``NODE_CTRL`` and ``NODE_REGION``

``wgs_resv``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - As for ``wgs_bank``
   * - ``cmt_valid[3:0]``, ``cmt_node[23:0]``
     - in
     - Up to four commits, in record order (lane 0 first)
   * - ``req_valid``, ``req_node[5:0]``, ``req_count[7:0]``
     - in
     - Reservation request
   * - ``grant_valid``, ``grant_ok``
     - out
     - Response, three cycles after ``req_valid`` arrives
   * - ``cpl_valid``, ``cpl_node[5:0]``, ``cpl_count[7:0]``
     - in
     - Completion
   * - ``desc_valid``, ``desc_data[95:0]``
     - out
     - Descriptor
   * - ``credit_desc``, ``credit_rec[3:0]``
     - in
     - Dispatcher credits
   * - ``rcmd_valid``, ``rcmd_node[5:0]``, ``rcmd_batch[6:0]``, ``rcmd_share[19:0]``
     - out
     - Read command, bank b's share in ``rcmd_share[5b+4:5b]``
   * - ``rel_valid[3:0]``, ``rel_node[23:0]``, ``rel_done[3:0]``, ``rel_overflow[3:0]``,
       ``rel_overflow_node[23:0]``
     - in
     - Reports of the four banks, bank b in bit b and bits 6b+5:6b
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration bus
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - Answer for addresses from 0x020 to 0x2FF

The configuration bus carries one access in a cycle. Every partition decodes the writes that
concern it. Only ``u_resv`` answers, with ``cfg_ack`` within four cycles except for a
``NODE_CTRL`` write that enables a node, which it answers once the node's launched records
have been read. The top answers its own addresses, and its bus master waits for the answer of
the owner. A write to ``NODE_CTRL`` or ``NODE_REGION`` takes effect in ``u_resv`` and in the
queue banks in the same cycle, a few cycles after ``u_resv`` accepts the access and before
``reg_ack``.

Pipeline
--------

Cycle 0 is the handshake cycle at the top's ports.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle
     - Register
   * - record
     - 0
     - ingress register (top)
   * -
     - 1
     - steering, broadcast and commit registers (top)
   * -
     - 2
     - bank input register
   * -
     - 3
     - write buffer entry, tail and occupancy
   * - commit
     - 2
     - ``u_resv`` input register
   * -
     - 3
     - ledger and unbatched count (visible to the batch builder in cycle 4)
   * - completion
     - 0
     - top input register
   * -
     - 1
     - ``u_resv`` input register
   * -
     - 2
     - stage ahead of the loop
   * -
     - 3
     - applied to ``free`` after the loop's grant (seen by requests of cycle 1 on)
   * - request
     - 0
     - top input register
   * -
     - 1
     - ``u_resv`` input register
   * -
     - 2
     - count (and in B0 count plus guard) ahead of the loop
   * -
     - 3
     - reservation loop: ``free`` and the grant
   * -
     - 4
     - top output register (``dsp_grant_valid`` in cycle 5)

Arrival visibility is therefore 4 cycles against the limit of 6, and grant latency 5 cycles
against the limit of 5.

Reservation ledger
------------------

``u_resv`` keeps ``free``, ``reserved`` and ``committed`` for each node in flops, 12 bits each.
The reservation loop reads the node's ``free``, compares it with the count and writes it back
in one cycle, so back-to-back requests for one node see each other. Grants are applied to
``reserved`` a cycle later. A completion passes the same stage ahead of the loop as a request
and is applied to ``free`` in the loop's cycle, after that cycle's grant, so a request sees the
completions accepted in earlier cycles and not one of its own cycle. Commits and returns are
registered and applied a cycle later, merged into the same next-state adders. ``reserved``
stops at zero and a completion returns at most ``reserved``. ``free`` and ``committed`` are not
saturated.

Returns follow record order. Records of node n are placed at positions 0, 1, 2 and so on
since its enable, and position p lies in bank (p + n) mod 4. ``u_resv`` keeps for each node
and bank a count of records read but not yet returned, and a 2-bit pointer to the bank of
the oldest unreturned record. Each cycle it returns the run of banks, starting at the
pointer, whose counts are not zero, at most four. A bank that reads ahead of the others
therefore cannot make room in ``free`` that the rotation would send to a bank whose region is
still full.

The loop keeps at least 100 ps of routed setup slack at the slow corner in A0, for B0's
reservation guard (B0 stepping).

Batch IDs
---------

Batch IDs are given in launch order, modulo 128. ``u_resv`` keeps the launch count and, for
each bank, the count of commands that bank has finished, and the count of descriptors sent,
all modulo 256. The oldest batch retires when every bank has finished it and its descriptor
has been sent. A launch waits while 128 batches are in flight.

Floorplan
---------

The die is 868 x 251.16 um (3.46:1). The five partitions stand in one row at a bank's height,
and the top owns a band below them and a strip above them. From south to north:

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Content
   * - south band (top)
     - 0 to 52.25
     - shader-port input registers, parity, steering, crossbar broadcast
   * - partition row
     - 52.25 to 215.84
     - ``u_bank0``, ``u_bank1``, ``u_resv``, ``u_bank2``, ``u_bank3``, west to east, with
       12 um channels and 4.56 um at each die edge
   * - north strip (top)
     - 215.84 to 251.16
     - record output registers (lane k above ``u_bank<k>``), pass-through registers,
       register interface, dispatcher port logic above ``u_resv``

The outlines come from the cell areas at RTL freeze and the utilization targets, and are the
locked die-area goals: at most 29,520 um2 for a bank and 14,896 um2 for ``u_resv``. A bank keeps
the 180 um pitch of the first pass and takes 163.59 um, 29,446 um2, and ``u_resv`` takes the
same height and a width of 91 um, 14,887 um2. The height is 287 of the top's 0.57 um
global-route tiles, so that the row's north and south edges, which both carry pins, lie the
same distance into their tiles. Each core stands 1.08 um inside its outline and holds 597 rows. Its area less the
SRAMs is 16,217 um2 in a bank and 13,598 um2 in ``u_resv``, so the bank's area after its tree
(7,324 um2) gives 45.2% and ``u_resv``'s routed area (6,208 um2) 45.7%. The row is 4 x 180 + 91 + 4 x 11.97 = 858.9 um wide (channels are asked for
at 11.97 um because a mirrored bank snaps to the M5 tracks), and the die adds 4.56 um a side,
so the top keeps no area that no function uses: in the first full pass about 48,000 um2 beside
``u_resv`` held only buffers.

The heights are set by the wiring:

- The south band carries the crossbar. Its 4 x 262 broadcast wires cross the die's midline on
  M4 and M6 (about 24 usable tracks per um), which needs about 44 um, plus the band's own
  cells. The wires from port 0 to ``u_bank3`` and from port 3 to ``u_bank0`` are about 100 um
  longer than in the first pass, because ``u_resv`` now widens the row.
- The north strip carries the pass-through bus, 576 wires on M4 and M6 (shared out by the two
  layers' track counts, 329 and 247 a side, about 24 um of tracks), with its register stages near a third and two thirds of
  the die's width, and the lane output registers above their banks. The
  gather crosses the pass-through bus in the strip.
- Both edges of the row lie 0.378 um into one of the global router's 0.57 um tiles, clear of
  the tile edges. With the row's north edge on a tile edge (grt-26) or 0.03 um past one
  (grt-23), every overflow of the top's global route lay in the tiles under that edge, at the
  record-output and report pins. The global route of one bank's edge nets alone kept a total
  overflow of 623 there with the edge on a tile edge and none with the row 0.27 or 0.192 um
  lower (grt-29). It comes only with the partitions' masters typed as cells, which the full
  route needs to free M7 over them, so the row moves instead.
- The pass-through register stages stand 24 um inward of the thirds, clear of the clock pins
  of ``u_bank1`` and ``u_bank2``.

Each bank's record lane leaves its north edge and runs straight north to its output registers,
so no lane crosses ``u_resv`` and M7 over the partitions is left to the supply grid and the
clock. The pin edges are:

.. list-table::
   :header-rows: 1

   * - Level
     - South edge
     - North edge
   * - ``wgs_bank``
     - lane inputs with bit i of the four lanes side by side, write credits, read commands and
       configuration in the middle
     - records on the western half; reports, reset and test pins on the eastern half, facing
       ``u_resv`` (banks 2 and 3 are mirrored); ``clk`` at the centre
   * - ``wgs_resv``
     - commits in the middle, read commands either side
     - reports of banks 0 and 1 at the western end and of banks 2 and 3 at the eastern end,
       configuration and the dispatcher's request, grant, completion and credit pins west of
       ``clk``, the descriptor and test pins east of it
   * - ``wgs_top``
     - shader-engine port k under ``u_bank<k>``
     - lane k above ``u_bank<k>``, the dispatcher's reservation, completion and descriptor
       pins at the centre, the register port west of them

Commits come from the steering in the south band to ``u_resv``'s south edge, and read commands
go from there through the south band to the banks' south edges. Reports come from the banks'
north edges through the north strip to ``u_resv``'s north edge. The pass-through bus enters and
leaves at the west and east edges of the north strip, and each bank's scan chains at the die
corner nearer it.

Inside a bank the eight SRAMs stand in two rows of four. Their pins (one edge, M4) face two
vertical logic channels of about 22 um. Each SRAM has 520 signal pins (256 bits in, 256 out).
The write buffer, the read mux, the output register and the command logic sit in a band of
about 57 um between the two rows, so that no SRAM's wiring crosses the other row. A band of
40 rows (10.8 um) along the south edge keeps the lane input registers, and the upper row stands
at the north edge of the core. The write buffer's bus b (0 to 2) feeds SRAMs b, b + 3 and
b + 6. The western channel faces SRAMs 0, 3 and 6 (bus 0) and SRAM 2, the eastern one SRAMs 1,
4 and 7 (bus 1) and SRAM 5, and each lower pair shares one bus, so that each write bus runs in
one channel (bus 2 excepted). In the first full pass the write buffer sat along the south edge
and the read path along the north edge, about 2,600 nets crossed the SRAM rows, and the bank's
global route did not clear its overflow. On the same placement density, the middle band alone
gave 11,495 overflowed edges in a first global route without rip-up, and with the buses kept
to their channels 5,900.
Orientations are R0 and MY only. ``u_resv`` has its two SRAMs in the corners of its north
edge, where the descriptor that reads them leaves, with their pins facing inward, and the
reservation loop below them in its centre.

Utilization is standard-cell area (logic, buffers, clock tree and taps, no fill or decap)
over the core area less the macros' area: 45% in each bank and 46% in ``u_resv``.

Size at synthesis
-----------------

The planned sizes were estimates. The first synthesis of the full RTL at ``NODES`` = 48 gave
46,112 cells a bank, 68,800 for ``wgs_resv`` and 13,686 for the top's own logic, about 266,000
in all against 119,000. The flops follow from the function: the bank's 1,024-bit input
register, 24 write buffer entries of 265 bits and per-node state, and the ledger's per-node
counts. ASAP7 has no multiplexer cell, so every wide select becomes AND-OR trees.

``NODES`` is therefore set to 32, the lowest allowed and the nearest to the planned total. It
scales the per-node state and lookups. LVT is the primary flavour, so synthesis is offered LVT
and SLVT only (RVT stays loaded for the clock gate cell that the wrapper names). With the
flow's settings (ABC area script, ``-noabc`` mapping):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cell limit
     - Synthesized cells
     - Outline (um)
   * - ``wgs_bank``
     - 22,000
     - 44,000
     - 40,757
     - 180 x 163.59
   * - ``wgs_resv``
     - 18,000
     - 36,000
     - 46,618
     - 91 x 163.59
   * - ``wgs_top`` (own logic)
     - 13,000
     - 26,000
     - about 13,700
     - 868 x 251.16

In all about 223,000 cells, and this is the design's size: the planned 119,000 was an
estimate made before the function was written, and the count follows from the flops that the
function needs (the write buffer of 24 entries, the bank's four-lane input register and the
ledger's per-node and per-bank counts) and from AND-OR select trees. Nothing is added or
removed to move the count, and each level stays within 1.5 times its cell limit. The outlines
follow from the cell areas at RTL freeze and the utilization targets (Floorplan).

Clock, power and test
---------------------

- The ``clk`` pin is at the centre of the north edge. The top builds a trunk to the
  partitions' clock pins and balances it against the latency of each partition's timing
  view. Skew at port registers stays within 30 ps.
- ``reg_clk`` is asynchronous to ``clk``. The register port's request and acknowledge cross
  through ``wgs_sync`` two-flop synchronizers, and the address, write data and read data are
  held behind them. The reset pins reach only ``wgs_reset_sync`` instances. ``rst_n`` enters
  one on ``clk`` and one on ``reg_clk``, and ``reg_rst_n`` one on ``reg_clk``. The register
  port keeps an access that it took before a ``reg_rst_n`` until the access has crossed, and
  it clears such an access only while both domains are in reset, because its held request is
  random at power-on.
- Each SRAM's clock pin is on the register tree, one buffer ahead of the registers that
  drive its inputs, which covers most of its 50 ps hold time without delay buffers.
- Clock gates (ICG cells, test enable on ``scan_en``) gate the write buffer, the per-node
  state, the bank output registers and the record output registers. The reset is ORed into
  every gate's enable inside the wrapper, so that gated registers see the synchronous reset.
  The pass-through registers have no valid and are not gated.
- Partitions route M1 to M6 and have their supply pins on M6. The top routes signals M1 to M7
  and carries power on M8 and M9, fed from a bump array of 50 um pitch for each rail. The 3%
  IR-drop limit is shared out: 2% at the top and 1% in each partition.
- Full scan: 16 top-level chains, two per partition, five of the top's ``clk`` registers and
  one of its ``reg_clk`` registers. No chain mixes clocks or ends on a synchronizer's first
  stage.
- LVT is the primary flavour. SLVT is used on critical paths only, at most 25% of cells.
  RVT serves the clock gate cell and, at the top, the routed hold ECO, which takes cells on
  paths under the hold margin one flavour slower.

RTL freeze
----------

The RTL is frozen at commit f22b141, the RTL of the first full pass. The second pass changed
floorplans, pins and clock trees and needed no RTL change. From here an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit. The descriptor
path of ``wgs_resv`` was changed after the freeze for the lane cycles that workload seeds 13
and 16 lost once descriptors fell two launches behind (Record output rate, Descriptor lock-in).

The utilization targets give the outlines (Floorplan) for the cell areas measured at RTL
freeze: 7,324 um2 for a bank after its clock tree and 6,208 um2 for ``wgs_resv`` routed. They
are the die-area goals of the locked limits, 29,520 um2 and 14,896 um2.

B0 stepping
-----------

B0 adds two late changes to ``wgs_resv``: the reservation guard and the commit check. They
change no port of any level and no other partition. What software sees is given in the
interface note (Tahoma-WGS interface, Guard and commit check). In A0 both registers read as
zero. The A0 RTL stays frozen, so that the A0 databases can still be rebuilt, and B0 is kept as
patches against it, which the build applies to a copy of the RTL (``make b0-rtl``).

Reservation guard. A grant needs ``free >= count + guard``, where the guard (``GUARD``, 0 to 15
records) keeps room in every node so that recursive nodes can drain. We add the guard to the
request's count in the stage ahead of the loop (request cycle 2), so the loop compares ``free``
with a 9-bit operand in place of an 8-bit one and grows by one bit only. Taking the guard off
``free`` inside the loop would cost 200 to 480 ps at the slow corner, more than the 100 ps of
routed setup slack that A0 keeps on the loop (review finding DR-8). The stage ahead also
carries the guard into the loop's cycle, where it is taken off the sum again to give the count
that a grant moves into ``reserved``. That subtraction feeds the grant registers and not
``free``, so it stays out of the loop.

Commit check. A0's ledger already finds, for each node, the commits that would take
``reserved`` below zero, since it saturates the count there (review finding DR-9). B0 ORs these
conditions over the nodes in the ledger's cycle (commit cycle 3) and registers the result as a
sticky flag (``COMMIT_CHECK``). The granted node is the exception. Its grant reaches
``reserved`` in the same cycle, ahead of the commits, so its condition is taken from the sum of
its count and the grant, which A0 already forms.

.. list-table::
   :header-rows: 1

   * - Change
     - Pipeline
     - New flops
     - Logic (estimate)
   * - Reservation guard
     - request cycle 2, stage ahead of the loop
     - 4 for the guard, 5 in the stage ahead
     - about 80 cells: count plus guard, the count for ``reserved``, decode and read-back
   * - Commit check
     - commit cycle 3, ledger
     - 1
     - about 50 cells: the OR over the nodes, the granted node's condition, the clear

Synthesized alone, the added logic maps to about 162 cells, the 10 flops among them (run
synth-22). The flat synthesis of ``wgs_resv`` from the B0 copy has 46,249 cells against A0's
46,618, because ABC's restructuring of the whole partition moves the count by more than the
change. Both changes fit the spare cells that the flow places in ``wgs_resv`` (864 gates and
18 scan flops) and the 300 cells that an ECO may add or move.
