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
