First full pass
===============

The first pass takes every level from the committed RTL (NODES = 32) through the flow, as far
as it reached, and runs the sign-off command on what reached GDS. It is measured, not closed.

Where each level got to
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Reached
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - ``wgs_resv``
     - GDS, whole sign-off run
     - -52.7 ps (sign-off)
     - -0.5 ps (sign-off)
     - detailed route 0 violations after 8 iterations, about 2 h 10 min on 7 threads
   * - ``wgs_bank``
     - global route, not converged
     - -166.9 ps after the tree (cts-4)
     - +8.4 ps after the tree
     - global route still removing overflow after 60 extra iterations
   * - ``wgs_top``
     - clock tree; global route failed with overflow
     - -123.3 ps after the tree
     - -232.5 ps, not repaired
     - on the partitions' views of their clock trees

Detailed routing of ``wgs_resv`` took far longer than its size suggests: its first iteration
took 55 minutes and left 17,876 violations. Its cells sit bunched in the middle of the core at
the flow's default placement density of 0.60 against a utilization of 42% (see
``doc/images/wgs_resv_placed.png``), which crowds pin access on M2 and M3. The bank is
bunched the same way in its south band, and its global route could not remove its overflow.
A placement density near each partition's utilization is the first change for the next pass.

The reservation loop
--------------------

The flow bounds the loop at 1011 ps, 100 ps under the period. At global route, with
placement parasitics, the loop had 124.9 ps of slack at the full period. On the routed
database, with the extracted SPEF, the slow corner and the committed SDC, it has 74.7 ps into
``u_ledger.free[359]`` (from ``u_ledger.ahead_select[1]``), so routing cost it 50 ps and it
is 25 ps short of the 100 ps that the specification keeps for B0 (review finding DR-8).

Sign-off of ``wgs_resv``
------------------------

The whole run on the first pass's GDS (``make signoff-wgs_resv``) ended::

    SIGNOFF FAIL wgs_resv (not signed off): 20 passed; failed: mutants, gatesim, structure,
      grid, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults

Passed: lock, design, bench, coverage, size, equiv, rtl, crossings, placement, macros,
routing, drc, lvs, power (16.5 mW), corners, parasitics, clocks, sdc, constrained and
exceptions. The failures, with what follows from each:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and next step
   * - slack
     - setup -52.7 ps at SS over 15 endpoints, hold -0.5 ps at FF on one
     - The setup misses are the enables of ``u_cfg``'s per-node clock gates, from
       ``cfg_addr_q[6]``: the gates sit early on the tree builder's macro tree (see the
       clock tree notes). The hold miss is ``rel_node[19]`` into its input register.
   * - electrical
     - 21 pins over the 320 ps slew limit at SS; ``scan_out[1:0]`` without a port buffer
     - A chain of placement buffers on a long net; the scan outputs are driven by the last
       flops of the chains directly since stitching.
   * - grid, ir
     - 1,872 supply pins of the 936 spare cells on no net, so the drop could not be counted
     - Fixed in the flow and by ``supply_eco.tcl`` at hand-off; with the fixed database,
       grid, ir and structure were run again (below).
   * - structure
     - ``rcmd_node[5]`` constant
     - With ``NODES`` = 32 no read command names a node of 32 or more; now listed.
   * - gatesim
     - every run stops at the bank's read check from a random start
     - The check in ``wgs_bank_nodes`` ran before the first reset had acted. It now waits
       for a first reset. The runs from all ones then stopped on the testbench's in-reset
       check at cycle 1, before the reset synchronizers had cleared at the first edge; the
       testbench now judges the outputs from the second edge of the power-on reset, and
       from the first cycle of every later reset, as before. Gate-level runs then passed,
       24 of 24 (run signoff-3).
   * - mutants
     - 23 of 30 caught in ``wgs_resv``'s own draw (the top's draw catches 27 of 30)
     - Survivors in the batch builder's launch and build logic, to be answered by tests.
   * - record
     - no ``runs/signoff.csv``
     - To be recorded once the level passes.

With the supply pins tied on the final database, structure (7 of 7), grid (7 of 7) and ir
passed: the static drop is 0.41% (2.85 mV) at the workload's power, against the partition's
share of 1%, fed over the 16 supply pin shapes on M6 (run signoff-2).

The picture ``doc/images/wgs_resv_routed.png`` was then the routed and filled ``wgs_resv`` of run
route-1, drawn from its final DEF by ``scripts/layout_picture.py``; it has since been drawn again
from later runs (see the README).

Global route of the top
-----------------------

The top's global route (run grt-2, 27 minutes) ended with 1,664 overflow, 1,661 of it
horizontal on M6, and stopped (GRT-0116)::

    M2   32.50%   0 / 0 / 0
    M4   25.60%   0 / 0 / 0
    M5    7.37%   0 / 1 / 3
    M6   11.56%   5 / 0 / 1661
    M7    0.60%   0 / 0 / 0

The south band, which carries the crossbar, had no overflowing tile in any report. In the
early iterations the overflow lay over the bank row and ``u_resv``, where the partitions own
M1 to M6 and the top has only M7, which runs vertically; at the end it was left at the south
edge of ``u_resv`` on read-command and read-out report nets. Every horizontal top net must
therefore cross in the 12 um channel or in the bands. This answers review finding DR-7: the
crossbar fits, and the channel between the bank row and ``u_resv`` is short of horizontal
tracks.

The top's placement
-------------------

On the partitions' views of their clock trees the top placed (run top-place-3; the picture
``doc/images/wgs_top_placed.png`` has since been drawn again from later runs, see the README) at
-311.2 ps slow-corner WNS and -421.4 ps TNS with an ideal clock. The worst endpoints are the
scan outputs in functional mode (``scan_out[11]`` -311.2 ps, ``scan_out[8]`` -57.2 ps,
``scan_out[9]`` -39.7 ps): the stitching after global placement joins each chain's last flop to
its port across the die, and nothing repairs that wire before the tree. The steering rotation
pointers, the worst paths of the earlier placements, come next at -13.4 ps.

A second whole run of ``wgs_resv`` (run signoff-4), on the final database with the supply pins
tied and with the fixes above, ended::

    SIGNOFF FAIL wgs_resv (not signed off): 24 passed; failed: record; open: mutants, slack,
      electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It was made with ``--record``, which wrote the level's figures to ``runs/signoff.csv``; the
record check failed only on its own pending row, which is now removed, so the same run
reads SIGNOFF OPEN with slack, electrical and mutants open.
