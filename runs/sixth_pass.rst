Sixth pass
==========

The sixth pass builds the second floorplan (specification, Floorplan) at every level: the
partitions at the outlines of their die-area goals, and the top with the five partitions in one
row, 868 x 251.16 um. It also restitches scan along the clock tree before hold repair, limits
the bank's gate clones in spread, and starts a designed clock trunk at the top. Figures are from
the flow's own reports at the slow corner unless a line says otherwise; thread counts are those
of the committed makefiles.

Scan order along the tree
-------------------------

Scan chains were stitched by location after global placement, before any tree existed. Most of
the fifth pass's hold buffers sat on scan inputs, where neighbours on a chain hung from
different leaves. ``flow/scripts/scan_reorder.tcl`` now traces each chain after the tree, groups
its flops by leaf net, walks the leaves by their drivers' places and restitches the chain leaf
by leaf, so that only the step from one leaf to the next crosses the tree.

.. list-table::
   :header-rows: 1

   * - Level, tree stage
     - Steps between leaves
     - Hold buffers, fifth pass
     - Hold buffers, sixth pass
   * - ``wgs_resv`` (cts-38)
     - 820 of 5,404 flops
     - 1,239
     - 587
   * - ``wgs_bank`` (cts-40)
     - 1,435 of 9,138 flops
     - 7,232
     - 1,800 (3,495 hold-named cells in the database)

The buffer counts are the repair's own messages. For the bank the database holds more
hold-named cells than its message gives, so the project's own count is the one to compare
from here on. By class (``make level-figures``, hold cells and the path ends they serve):

.. list-table::
   :header-rows: 1

   * - Database
     - From inputs
     - Inside the level
     - Budget
   * - ``wgs_resv``, routed (vt-8)
     - 387 for 293 ends
     - 256, 0.5% of cells
     - met
   * - ``wgs_bank``, tree stage (cts-40)
     - 1,611 for 1,536 ends
     - 1,884, 3.9% of cells
     - met
   * - ``wgs_top``, tree stage (cts-43)
     - 7,795 for 2,347 ends
     - 2,942, 7.0% of cells
     - missed: 3.3 cells an input end, and 7.0% inside

The bank's gates are also cloned to 16 flops within 20 um, as ``wgs_resv``'s are, against its
463 clock pins over the slew limit. That alone (cts-39) left the write buffer's enable nets
driving about 40 clones each across the middle band with no buffer::

    wns max -791.81
    ... u_wbuf.g_column\[3\].g_row\[0\].u_gate.u_icg_clone779/ENA

and setup repair stopped at -118.7 ps. ``clone_gates.tcl`` now repairs slew, capacitance and
fanout after cloning (389 buffers in 37 nets), and the tree stage ends at 0.0 ps setup and
+1.34 ps hold (cts-40).

``wgs_resv`` on the second floorplan
------------------------------------

At 91 x 163.62 um ``wgs_resv`` routed with no violations in 49 min (route-20). The routed
threshold-voltage ECO, now aiming at +5 ps in the timer's unit, took setup from -30.1 to
+25.7 ps with 485 cells to SLVT (vt-8). Its utilization is 46.1% (6,280 um2 of cells over
13,620 um2). A whole sign-off run on that layout (signoff-22, from a checkout of the RTL
before the lock-in fix) passed every check but two bookkeeping ones::

    FAIL  goals   fail pending/die_area_um2: nothing fails under the pending row ...: remove the row
    FAIL  record  fail die_area_um2: 14889, recorded as 16617 (within 332)

Both rows of ``signoff/pending`` for ``wgs_resv``'s outline and utilization are removed. The
run was made without ``--record``, so the recorded figures are still the first floorplan's.
The partition is being rebuilt with the lock-in fix and the 163.59 um height below.

The top on the second floorplan
-------------------------------

Placed on the partitions' tree-stage views (top-place-12) the top read -5.7 ps setup. With
the first pass's clock structure the tree stage (cts-41) shows why that structure cannot stay:

.. list-table::
   :header-rows: 1

   * - Run
     - Groups before balancing
     - Balance buffers
     - After legalization
     - Hold buffers
   * - cts-41, tree builder over regions
     - 751.4 to 1,057.2 ps
     - 4,695
     - 1,245.8 to 1,317.5 ps
     - 17,036
   * - cts-43, clock trunk
     - 288.2 to 601.2 ps
     - 3,540
     - 670.3 to 736.2 ps
     - 10,740

The probe cts-42 gave the same figures as the tree stage cts-43 before repair. After repair
cts-43 reads 0.0 ps setup and -5.35 ps hold. The tree builder alone took about 750 ps to reach
anything across the wider die. The clock trunk
(``flow/wgs_top/clock_trunk.tcl``) gives each partition a column, with a north buffer beside
its clock pin that drives the pin and the column's regions in the north strip, and a south
buffer below the row for the column's regions in the south band. The tree builder builds only
the clock net above the five north buffers and the compact trees below the regions. Letting it
build the trunk's own nets as well lost a group's arrival and brought the banks to 692 ps, so
that variant was dropped. The balance chains still chase the latest group upward as their own
loads slow the nets, which is what remains between 601 and 736 ps.

Global route on cts-41 (grt-23) kept 51 overflows from its 10th extra iteration on, every one
in the tiles from 215.46 to 216.03 um, just below the row's north edge at 216.06 um::

    violation type: Horizontal congestion
        srcs: net:rd_data\[733\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (596.7900, 215.4600) - (597.3600, 216.0300) on Layer -

This is review finding R3-6: a tile cut by a partition's edge has no capacity at the pins in
it. The partitions now take 163.59 um, 287 tiles, so that both edges of the row fall on tile
edges. The run was stopped there, and the top's route waits for the partitions at that height.

``wgs_resv`` rebuilt
--------------------

``wgs_resv`` was rebuilt with the descriptor lock-in fix at 91 x 163.59 um. Its tree needed 596
hold buffers (cts-44), its route ended clean after 1 h 5 min beside the bank's (route-21), and
the threshold-voltage ECO took setup from -26.9 to +12.5 ps with 90 cells to SLVT, hold at
+8.1 ps (vt-9). Its utilization is 46.7% (6,349 um2 of cells over 13,596 um2) and its SLVT share
8.1%. Its whole sign-off run with ``--record`` (signoff-23, 34 min on 7 cores) ends::

    SIGNOFF PASS wgs_resv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup and hold paths are in ``runs/excerpts/signoff-23_wgs_resv.txt``.

The bank's global route on the 163.62 um tree (grt-25) ended at -88.6 ps after 68 min of
setup repair, most of it at -103.0 ps on an input path into ``lane_data[51]``. Its detailed
route was still running when this record was written.

What was not run
----------------

- No detailed route of the top, no IR analysis of its grid, and no flat timing on the second
  floorplan.
- The bank's run continued at 163.62 um for its figures after the height changed.
