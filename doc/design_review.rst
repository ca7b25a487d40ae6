Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time later by reading the plan against the requirements. Every finding
below was shown with a concrete case. The fix is in the plan, the specification and the RTL,
and each finding has the test or run that shows it. Test names are runs of the top-level
testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The dispatcher holds its record ready low for one cycle. The ready reaches the bank two
       edges late, behind two output registers, so beats are overwritten or sent twice. The
       descriptor port loses a descriptor per stall in the same way.
     - The record lanes and the descriptor port use credits. ``u_resv`` starts a read or a
       descriptor only with credits, so a read pipeline never stalls once started.
     - ``random`` (two seeds): one-cycle and long credit starvation on both ports, with a
       scoreboard that fails on any lost, repeated or reordered record.
   * - DR-2
     - high
     - A full node launches two batches, and free is returned when the read command is
       issued. The dispatcher stalls the record port and the node is granted again, so new
       records overwrite unread slots. Read command queues are unbounded and batch IDs never
       retire.
     - Each bank reports every record it reads. Slots return to free then, batch IDs retire
       after the last read and the descriptor, and each bank returns a command credit when a
       command ends.
     - ``review``: full region, record port starved, reservations granted during the stall,
       ledger sum read back at the end.
   * - DR-3
     - high
     - A batch launches on its last record's commit while that record is still at ingress or
       in a bank's write buffer. That bank waits, the lanes slip, and one beat carries records
       of two batches under one batch ID.
     - Lanes are independent, each with its own batch ID. The commit path is longer than the
       record's path into its bank, and a bank read waits for a pending write to its slot.
     - Assertion in ``wgs_bank`` on every read. ``review``: batches launched on their last
       record.
   * - DR-4
     - high
     - With every rotation pointer at 0 after reset, a sweep over the nodes sends every
       record to one bank and one SRAM: 1.2 records a cycle.
     - The rotation pointer starts at node mod 4, and slot s of node n is in SRAM
       (s + n) mod 8.
     - ``workload``: random and sweeping phases, with the rate figures.
   * - DR-5
     - high
     - A ready loop of four stages into an eight-entry write buffer needs about 13 entries,
       so the plan runs at 2.0 records a cycle or loses records.
     - The top keeps a credit count per bank and steers only with credit. The buffer has 24
       entries, sized by simulation of the credit loop for four records a cycle, and writes
       up to three a cycle.
     - ``workload`` rate figures. ``stress``: records concentrated on one bank.
   * - DR-6
     - high
     - ``rst_n`` alone while producers hold reservations, then their records and completions
       arrive: the 12-bit reserved count wraps, free exceeds capacity and records overwrite a
       ring. A parity error in the node bits charges another node.
     - Reset disables every node. ``reserved`` stops at zero and a completion returns at most
       ``reserved``.
       Records with a parity error or for a disabled or out-of-range node are dropped before
       steering with a flag, and a full region drops with a flag.
     - ``reset``, ``errors``.
   * - DR-7
     - high
     - A 40 um south band has about 960 usable horizontal tracks for 1,048 broadcast wires,
       before the band's own routing.
     - South band of 52 um, die about 765 x 249 um.
     - Global route of the top in the first full pass (run grt-2): no overflow in the south
       band, where M2 to M4 are 17% to 33% used. The route failed elsewhere, with 1,664
       overflow, 1,661 of it horizontal on M6: over the bank row and ``u_resv`` the top owns
       only M7, which runs vertically, so every horizontal top net must cross in the 12 um
       channel or the bands, and the last overflowing tiles sit at the south edge of
       ``u_resv`` on read-command and report nets. In the early iterations the overflow lay
       over ``u_resv``, where the gather of lanes 1 and 2 crossed it on M7 alone. With those
       lanes leaving beside ``u_resv`` and M7 keeping 10% back (run grt-6 of the second pass),
       the congestion report's tiles fell from 10,015 to 2 in 20 iterations. The route still
       ended with 238 overflow (231 on M6), and its last report lists three tiles, all at
       ``u_resv``'s south-edge pins, where the partition's edge cuts the tile. The south band
       was clear again. With ``u_resv``'s south edge on a router tile edge the top's global
       route ended without overflow (run grt-7 of the second pass), and again in the third
       pass (run grt-10), and in the fourth with the partitions typed CORE for the global
       route, which took M7 from 0.34% to 2.16% of the demand (run grt-14). The top rebuilt
       on the partitions' final views routed globally without overflow (run grt-22: M2 30.4%,
       M3 17.0%, M4 25.5%, M5 8.3%, M6 11.4%, M7 2.3% used) and in detail with no violations
       (run route-15); its sign-off run passed DRC and routing (run signoff-16).
   * - DR-8
     - medium
     - B0's free minus guard in series with the loop costs 200 to 480 ps at the slow corner,
       more than the margin kept.
     - The guard is added to the count in the stage ahead of the loop, so the loop compares
       free against count plus guard.
     - Reservation-loop slack at the slow corner in A0: 124.9 ps at global route with
       placement parasitics (run grt-1), and 74.7 ps routed, with extracted parasitics, into
       ``u_ledger.free[359]`` (run route-1), against the 100 ps to keep. The flow's bound on
       the loop then went from 100 to 150 ps under the period, and the second pass's routed
       ``wgs_resv`` has 136.9 ps into ``u_ledger.free[83]`` with its extracted parasitics and
       the committed SDC (run route-2, ``make resv-loop``). The third pass's route has
       118.2 ps into ``u_ledger.free[335]`` (run loop-2), and the fourth pass's, after its
       threshold-voltage ECO, 105.1 ps into the same register (run loop-3). The fifth pass's
       (rebuilt as vt-4) has 110.5 ps into ``u_ledger.free[83]`` (run loop-4). On B0's first routed
       database the loop with the guard reads +25.7 ps into ``u_ledger.free[307]``, through
       three of B0's cells (run b0-loop-1). After B0's timing stage, which moved the patch's loads
       behind A0's buffers and sized cells in place, the second route reads +103.9 ps into
       ``u_ledger.free[260]`` (run b0-loop-2), so the guard costs the loop about 7 ps against
       A0's 110.5 ps. Closed for the loop; B0's register read still misses by 95.7 ps (run signoff-25).
   * - DR-9
     - medium
     - The commit check needs a per-node zero detect of reserved that A0 does not have:
       about 260 cells against the 300-cell limit.
     - A0's saturation of reserved provides the per-node condition. B0 adds an OR, a flop
       and a read-back.
     - B0 ECO cell count, both changes in one patch on A0's signed-off database: 289 cells
       added by name (285 new cells and 4 spare flops that become B0 registers), 122 spares
       taken, 175 A0 gates swept and 0 cells moved, against 300 added and 300 moved, by the
       sign-off command's goals before the route. The patch is proved equal to the B0
       netlist (equiv). Its route and the full sign-off are open.
   * - DR-10
     - medium
     - A clock gate whose enable is low during reset keeps its registers out of the
       synchronous reset, so after ``rst_n`` alone a bank keeps stale heads and tails.
     - The reset is ORed into every gate's enable inside ``wgs_clock_gate``.
     - ``reset``: ``rst_n`` alone with queued records, then a first batch checked against
       the model.
   * - DR-11
     - medium
     - The synchronous reset reaches ``u_resv`` two edges after ``rst_n``, and a request
       taken in between is never answered.
     - The top holds every ready, credit input and acknowledge inactive from the first edge
       of a reset until the last partition has left it.
     - ``reset``: requests and records presented in every cycle around reset assertion
       and release.
   * - DR-12
     - medium
     - Launch size 0 launches empty batches, shrinking a region below reserved plus
       committed wraps free, and a request for node ``NODES`` or above indexes past the
       ledger.
     - Launch size 1 to 64, regions written only while the node is disabled, out-of-range
       nodes refused or ignored.
     - ``errors``, ``registers``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - Bank 0 reads a node's oldest record 40 cycles after banks 1 to 3 have read theirs.
       Returning each slot when its bank reads it lets free count three slots while the
       node's region in bank 0 is still full, and the next granted record, which the rotation
       sends to bank 0, is dropped.
     - ``u_resv`` returns slots to free only in record order, with a count per node and bank
       of records read and not yet returned.
     - ``review``: one bank reads late while the others read early, every grant judged against
       returns in record order, for a node whose first record is in bank 0 and for one whose
       first record is in bank 3. Both Murphi models.
   * - DR-14
     - high
     - Two records of one node arrive on ports 0 and 1 in one cycle. Bank 0 has no credit
       and bank 1 has one, so the newer record is committed first, and a batch reads the
       older one's slot before it is written.
     - A record is accepted only when every bank has room for everything that the ports can
       still hand over, so every accepted record is steered in the next cycle and none
       waits.
     - ``review``: both ports in one cycle with one bank short of room.
   * - DR-15
     - high
     - The dispatcher returns its initial credits right after ``rst_n`` rises, while the block
       is still in reset, and they are lost. The block never sends a descriptor.
     - The dispatcher returns its initial credits after ``dsp_resv_ready`` rises, and the
       credit inputs are enabled in the same cycle.
     - ``reset``: credit pulses during reset ignored, initial credits in the first cycle of ready.
   * - DR-16
     - high
     - Records of many nodes crowd SRAM 0 of bank 0. With a skid at ingress they wait for
       credits after their handshake, and the last becomes visible to the batch builder
       about ten cycles later, against a limit of six.
     - Same fix as DR-14. An accepted record is visible to the batch builder in four
       cycles, whatever the load.
     - ``stress``: records concentrated on one bank. ``latency``: descriptor and record bounds
       of uncontended records.
   * - DR-17
     - high
     - With descriptor credits exhausted, a batch's records are sent and its ID is reused
       before its descriptor leaves, so the dispatcher holds records of two nodes under one
       ID.
     - A batch ID retires only when all its records have been read and its descriptor has
       been sent. IDs retire oldest first.
     - ``review``: descriptor port starved while the lanes have credits.

Review of the revision after the first full pass
------------------------------------------------

The plan's revision after the first full pass (corrected size, second floorplan, clock
budgets, power and build time) was reviewed once against the budgets by a reviewer who had
only the requirements and the plan. Both findings are medium and both changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - medium
     - If the outline goals were sized from the area at synthesis, the tree, taps, port
       buffers, repair and a 5% share of hold cells would take a bank to 48 to 51% and
       ``u_resv`` to 49 to 52% in their outlines, outside the 1.5-point window.
     - The die-area goals are sized from the bank's area after its tree (7,324 um2) and
       ``u_resv``'s routed area (6,208 um2). The first pass's routed areas give about 46.5%
       and 47% in those outlines, so growth beyond them is removed at its cause (hold
       buffers on scan inputs, gate clones), not given more area.
     - ``make level-figures`` on every routed partition; the die-area goals of the locked
       limits in every whole sign-off run.
   * - R2-2
     - medium
     - The hold budget counted zero-minimum-delay top inputs and 5% of a partition, and left
       out about 2,200 short paths between levels (bank output to lane register, ingress to
       bank input, commits and commands at ``u_resv``). With 280 to 330 ps of clock that the
       two ends do not share at FF, 5% OCV, 8 ps of uncertainty and flop hold against about
       30 ps of data, each sits between +3 and -15 ps before skew, and 1,000 to 4,000 delay
       cells fall outside the budget.
     - Hold is budgeted by path class. Each bank's clock pin and the top's registers beside
       it hang from one top buffer, so that their paths share clock to the bank's pin. A
       partition's minimum-delay budgets include the other level's skew window and OCV, and
       its views carry early and late latency.
     - Hold-buffer counts by class in the run table at every level; ``make flat-timing`` at FF.

Review of the second floorplan
------------------------------

The second floorplan departs from the plan's revision in a few places: read commands leave
``u_resv``'s south edge and reach the banks' south edges through the south band, ``u_resv``'s
SRAMs stand in the corners of its north edge, the die is 868 x 251.16 um, and the top keeps the
first pass's clock structure (regions, tree, balance chains) for now. One reviewer, given only
the requirements, the plan and the specification, hunted these departures against the budgets
before the top's first long run on them. We took each finding as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - The first pass's clock structure missed every clock budget (insertion about 850 ps,
       port register skew 83 and 112 ps, 463 bank clock pins over 60 ps at TT, flat timing
       -122 ps), and the die is now 103 um wider.
     - Open. The plan's trunk (bank clock pins 183 to 374 um from ``clk``, about 130 to 270 ps)
       fits 650 ps if a bank's own latency stays under about 380 ps. Until it is built the
       clock rows stay in the pending list.
     - The top's tree stage on the partitions' final views; ``make flat-timing``.
   * - R3-2
     - high
     - With about 98 ps of skew between the levels, each of about 2,200 short paths between
       levels needs about five delay cells at FF, some 11,000 cells against 2,200 to 4,400.
     - Open with R3-1. Counted by class at every level.
     - ``make level-figures`` (hold cells by class).
   * - R3-3
     - high
     - ``wgs_resv`` synthesizes to 46,618 cells against its setting of 36,000.
     - No fault: the sign-off limit on synthesized cells is 1.5 times the setting
       (``size_ratio``), which every level meets. The size is corrected in Size at synthesis.
     - The sign-off command's design check in every whole run.
   * - R3-4
     - high
     - No grid change for the top's drop (3.58% and 4.65% against 2%), and the smaller die puts
       about 17% more current on each bump.
     - Open. The grid is redesigned from the drop map of the new top.
     - The sign-off command's IR check on the top.
   * - R3-5
     - medium
     - The goals were sized as core areas, so the cores of 598 rows give 46.1 to 46.7%.
     - Measured: the cores less their SRAMs give 45.0% (bank, after its tree at RTL freeze) and
       45.6% (``wgs_resv``, routed), inside the window, and the scan reorder and span limit
       change the growth. The routed figures decide.
     - ``make level-figures`` on each routed partition.
   * - R3-6
     - medium
     - The row's north edge (216.06 um) is 0.03 um off the global router's 0.57 um tiles, the
       fault that stopped the first pass's top route at ``u_resv``'s south edge.
     - Confirmed: the top's global route on the partitions' tree-stage views ended its extra
       iterations with 51 overflows, every one in the tiles under the row's north edge, at
       record, report and descriptor pins. The partitions take 163.59 um (287 tiles), so that
       both edges fall on tile edges. That did not clear it: on the 163.59 um partitions the
       top's global route (grt-26) again ended its 30 extra iterations with 55 overflowed
       regions (total overflow 1,714, 1,689 of it on M6, at most 6 on an edge), all in the two
       tile rows under the north edge (214.89 to 216.03 um), each with no capacity, 38 of them
       at ``rd_data`` pins. The alignment was not the cause. A global route of one bank's
       edge nets alone (grt-29) kept a total overflow of 623 under the north edge on the tile
       edge with the bank's master typed as a cell, as the full route types it to free M7, none
       with it typed as a block, and none with the bank 0.27 or 0.192 um lower. The row now
       stands 0.378 um into its tiles (52.248 um), and the top's global route ends with no
       overflow (grt-31). Closed.
     - grt-23, grt-26, grt-29, grt-31.
   * - R3-7
     - medium
     - 288 odd pass-through bits on M6 in a 35.1 um strip stood on adjacent tracks.
     - Fixed: the pins are shared out by the two layers' track counts (329 on M4 and 247 on M6
       a side), each with a free track on either side.
     - ``make top-check``; the top's global route.
   * - R3-8
     - medium
     - With the SRAM clock one buffer early, every SRAM input may need one or two delay cells,
       5 to 10% of a bank's cells.
     - Measured by class in the bank.
     - ``make level-figures`` on the bank.
   * - R3-9
     - medium
     - Repeaters may take the top past its cell setting.
     - No fault: the limit counts synthesized cells.
     - The sign-off command's design check on the top.
   * - R3-10
     - low
     - The south band's sizing leaves out read commands, credits, masks and the configuration
       bus: 1,132 wires at the worst cut, 127 tracks spare.
     - Accepted. The band keeps its height.
     - The top's global route (overflow in the south band).
   * - R3-11
     - low
     - The pass-through register columns stood within 3 um of the clock pins of ``u_bank1``
       and ``u_bank2``.
     - Fixed: the columns move 24 um inward of the thirds (313.3 and 554.7 um).
     - ``make top-check`` (floorplan log).
   * - R3-12
     - low
     - The bank's routability in the new outline is not shown.
     - The bank is routed in its new outline.
     - The bank's detailed route.
   * - R3-13
     - low
     - The die-edge margin read 4.5 um in one place and 4.56 um in another.
     - Fixed in the specification (4.56 um, channels of 11.97 um asked for).
     - ``make top-check`` (die edges of 4.56 and 4.55 um).
