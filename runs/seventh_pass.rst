Seventh pass
============

The seventh pass rebuilds the bank at its committed outline (180 x 163.59 um) with its port
registers placed and clocked for the port budgets, frees the HB delay cells for hold repair,
and starts the top on the new bank's tree-stage views. Figures are the flow's own, at the slow
corner unless a line says otherwise.

The bank at the old height
--------------------------

The bank's run at 180 x 163.62 um, started in the sixth pass, finished after it: the detailed
route (route-22) took 3 h 50 min on 8 threads and left 9 violations after its 25 iterations
(32,168 after the first), and the threshold-voltage ECO (vt-10) ended at -72.7 ps on 10
endpoints. Every one of them runs from a ``wr_data`` pin to its ``lane_data`` register::

    wr_data[51] (in)                                 1016.32
    input541/Y  (BUFx2_ASAP7_75t_SL)                 1043.07
    wire17935/Y (BUFx12_ASAP7_75t_SL)                1073.45
    wire17934/Y (BUFx12f_ASAP7_75t_SL)               1111.54
    lane_data[51]$_DFF_P_/D   slew 610.5   +203.7    1315.27
    slack (VIOLATED)                                  -72.66

The pin is at (33.6, 0) and the register at (31.6, 73.2), in the middle band at its loads, so
the path crosses the lower SRAM row. A probe of the routed clock
(``port_clocks.tcl`` run on vt-10) gave the second cause: the port budgets count from the mean
arrival at all registers, 309.3 ps, and the 1,099 input registers, which are ungated, came 20
to 60 ps before it, while the record outputs behind their gate came up to 116 ps after it,
behind a leaf buffer at the end of an 85 fF tree net.

Port registers at their pins
----------------------------

``flow/scripts/port_registers.tcl`` (``WGS_PORT_REGISTERS = 1``) runs after global placement.
It finds each register that a data input reaches, or that drives a data output, through at
most four endpoints of fanout, and moves it and the cells between it and its pins to the mean
of its pins, a few rows inside the core, dealt over enough rows for about 70% fill. A register
whose place would fall on a macro stays where the placer put it. The first try moved the
record outputs too, whose pins stand over the upper SRAM row, and legalization failed
(DPL-0036 at ``u_read.rd_data[239]``).

.. list-table::
   :header-rows: 1

   * - Run
     - Moved
     - Kept (pins over a macro)
     - Placed WNS
   * - place-30
     - 1,161 registers, 1,252 cells between
     - 219
     - 0.0 ps

The bank's global route on this placement (grt-27) had no overflow, but its setup repair
stood at -142.2 ps for 100 iterations on paths that start at the moved ``lane_node``
registers::

    lane_node[6]$_DFF_P_/QN                        389.8
    ... 22 cells of the write buffer's allocation logic ...
    place11788/Y (BUFx16f_ASAP7_75t_SL)   +130.9  1073.5
    u_wbuf.g_column[2].g_row[0].record[97]$_DFF_P_/D   1266.6   (tree stage, +46.9 ps)

These registers were moved 71 um from their loads with 317 to 398 ps of placed slack, and
the path now crosses the lower SRAM row: about 6.5 ps a um was lost between placement and
global route. A register therefore moves only if the paths on its other side keep 50 ps after
6 ps a um of the move (``WGS_PORT_MOVE_COST``). On the old placement this holds back the 24
``lane_node`` registers, the write credits and the read commands (43 in all) and still moves
the 1,024 ``lane_data`` registers, whose paths keep 814 to 915 ps. The bank was started
again from global placement with the rule; it had not reached global route when this record
was written.

Port register clocks
--------------------

``flow/scripts/balance_ports.tcl`` runs after the gates have their leaves. It groups the port
registers that arrive more than 15 ps before the mean by clock net and puts a chain of BUFx4
in front of each group, sized by the delay that the last round measured (26 to 32 ps a
buffer), in up to five rounds. Moving late registers one level up the tree was tried on
route-22's tree and made them later (428 to 462 ps), because the nets above are longer, so late
registers are left as they are.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Port registers before (ps)
     - After (ps)
     - Mean of all registers (ps)
     - Delay buffers
   * - cts-45, cts-46
     - 258.2 to 398.1
     - 304.0 to 398.1
     - 319.3
     - 128

The late ones are the 256 record outputs behind ``u_read.u_output_gate``: their leaf buffers
hang from a level-5 buffer with 15 loads over 58.8 fF, and one leaf buffer alone takes 101 ps
with its input wire. They are still up to 79 ps late, and this item stays open.

Hold cells
----------

With the input registers at the mean, the inputs' minimum delay of 0 asks more hold delay, and
repair after the tree put 5,801 buffers on 1,722 ends (cts-45), 3.4 an end against the plan's
2. The platform bars the HB delay cells along with every xp cell. Freed for that repair only
(``WGS_HOLD_CELLS``), they gave:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold cells from inputs
     - Inside
     - Setup after repair
     - Hold after repair
   * - cts-45
     - 5,801 buffers (repair's count) for 1,722 ends
     - not counted
     - 0.0 ps
     - +3.9 ps
   * - cts-46
     - 1,729 HB4xp67 for 1,729 ends
     - 585, 1.2% of 47,807 cells
     - -4.4 ps
     - +4.6 ps

The bank is at 45.3% utilization after its tree (7,339 um2 of cells over 16,214 um2), against
45% +/- 1.5, and 10.9% of its cells are SLVT. The top's tree stage takes the same cells from
this pass on.

The top on the new partitions
-----------------------------

The top was placed and clocked on the bank's tree-stage views (cts-46) and ``wgs_resv``'s final
views, both 163.59 um tall (top-place-13, cts-47). The clock trunk's balance now keeps its
target at the latest group's arrival before the chains. That group still rose, from 672.7 to
704.5 ps as the chains slowed the nets above it, and to 742.0 ps in legalization, so the top's
registers arrive at 657.6 to 742.0 ps against the plan's 650 ps. With the HB delay cells the
top's hold cells are within budget at this stage (1.3 an input end, 3.9% inside, hold -9.4 ps
after repair).

The global route (grt-26) did not end. After its 30 extra iterations 55 regions stayed
overflowed, every one in the two tile rows under the partition row's north edge
(214.89 to 216.03 um), which lie inside the partitions and have no capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1521627        272366           17.90%             6 /  0 / 1689
    Total         16135830       3571534           22.13%             7 /  2 / 1714

So the sixth pass's reading of R3-6 was wrong: with both row edges on tile edges the same
regions overflow as at 163.62 um (51 regions in grt-23). The router leaves the north strip
for the tiles inside the partitions because the strip has too few horizontal tracks. At
35.13 um it holds about 543 usable M4 tracks and 370 M6 tracks after the router's derating,
and the pass-through bus alone takes 576 of them along the whole die, which leaves about 340
for the reports to ``u_resv``, the lanes' sideways runs and the cells' own wiring.

That reading did not hold either. A probe with the die 10.26 um taller (grt-28, a north strip
of 45.39 um, not committed) ended with 54 overflowed regions (total 1,480, 1,454 on M6), 47 of
them in the same tile row inside the partitions at the same ``rd_data`` pins. The overflow
follows the pins, not the strip. Each region has no capacity and one net in it, as if the
router could not leave a pin's tile upward on M5 and moved sideways inside the partition's
obstruction. The banks' south pins stand the same way in a tile inside the obstruction, three
or four to a tile, and none of them overflows, so the difference between the two edges is not
yet understood. The next step is a probe of one bank's north pins alone in a small top, with
the router's pin access traced.

B0 on the signed-off wgs_resv
-----------------------------

The B0 ECO stage now runs on A0's signed-off ``wgs_resv`` (signoff-23). Its record is
``runs/b0_eco.rst``. In short: the first patch passed the stage's own check on random words
and failed the sign-off command's equiv, rtl and gatesim on four registers; roots are now
proved with ABC, and the proved patch adds 289 cells by name and moves none. equiv, frozen,
placement, goals, rtl and gatesim pass on the patched, unrouted database. The route on the
whole database was stopped at the memory that the stage had been given (9.7 to 14.4 GB, where
A0's own route peaked at 16.7 GB). Started again with more (peak 15.0 GB, three threads),
it had reached 90% of its first pass, with 8,151 violations, after 33 minutes of routing and
20 of pin access, when it was stopped for the end of the session. B0 has no routed database,
no whole sign-off run and no timing views.

Not run
-------

- The bank at its committed outline has no global route with the move rule yet. Its tree
  stage (cts-48) ended at 0.0 ps setup and +5.5 ps hold after 83 min of repair (-331.9 ps
  after the tree), with 1,764 hold cells for 1,763 input ends and 1.7% inside, 45.3%
  utilization, and port registers at 306.1 to 400.3 ps against a mean of 320.5 ps.
- No detailed route of the bank at its committed outline, and no route of the top on the
  second floorplan. The top's partition views are the bank's tree-stage views.
- No sign-off run of the bank or the top, no flat timing and no IR analysis this pass.
