Placement of the partitions
===========================

Timing is read at the slow corner alone, in func mode, with the level's SDC (5% derates,
33 ps of setup uncertainty, 700 ps port budgets) and placement parasitics, by
``flow/scripts/placed_timing.tcl``. Levels count the cells between the launching register and
the endpoint.

First placement
---------------

The first RTL was placed with the stock settings: timing-driven and routability-driven global
placement at a density of 0.60, port buffers, ``repair_design`` and detailed placement, and no
timing repair before the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst path group
     - Endpoints
     - Levels
     - Worst (ps)
   * - wgs_bank
     - ``u_wbuf.pending[*]`` to ``u_sram*.u_macro/wd_in[*]``
     - 2,000
     - 23 to 26
     - -288.0
   * - wgs_bank
     - ``lane_node[*]`` to ``u_wbuf.g_entry[*].record[*]``
     - 5,170
     - 24
     - -188.9
   * - wgs_resv
     - ``cmt_node_q[*]`` to ``u_ledger.reserved[*]``
     - 576
     - 37
     - -257.0
   * - wgs_resv
     - ``cmt_node_q[*]`` to ``u_ledger.addend[*]``
     - 432
     - 39 to 43
     - -247.3
   * - wgs_resv
     - ``cmt_node_q[*]`` to ``u_batch.g_node[*].unbatched_q[*]``
     - 541
     - not listed
     - -179.1

Most of the bank's worst path is the write arbitration, 20 levels from the pending flag to the
column select, and the rest is 265 ps of buffered wire from the write buffer band to the SRAM's
pins. The pending flag itself, an SDFHx1 with 18 fF of load, took 131 ps, since the scan flops
were among the cells not to use and could not be sized.

We made three changes, tried first on the placed bank:

- Setup repair after detailed placement, in ``POST_DETAIL_PLACE_TCL``, and detailed placement
  again. Hold waits for the clock tree.
- SDFH taken off the cells not to use, so that the resizer can size the scan flops.
- Setup from ``scan_en`` and ``test_mode`` cut in the flow's own SDC. The flow reads the SDC
  with both free so that shift paths get hold repair, and their 700 ps input budget into 8,500
  scan enables then failed setup at 1.111 ns, which neither func nor shift mode asks for. The
  first trial of the repair ended with a scan enable as its worst endpoint.

.. list-table::
   :header-rows: 1

   * - Placed bank, first RTL
     - WNS (ps)
     - TNS (ns)
     - Repair time
   * - No repair
     - -288.0
     - -486.5
     -
   * - Repair, scan flops fixed in size
     - -33.4
     - -26.1
     - 11 min
   * - Repair, scan flops sized
     - -34.1
     - -6.2
     - 14 min

Routability
-----------

The placer's congestion estimate stays high on the bank through every routability pass. On the
last bank RTL::

    [INFO GPL-0042] Number of overflowed tiles: 21697 (23.04%)
    [INFO GPL-0046] Average top 5.0% routing congestion: 1.2594

against 1.95% of tiles and 1.00 on ``wgs_resv``. We kept routability-driven placement on for
both, and timing-driven placement, whose first pass found the first bank at -700 ps and added
11% of buffers. The write buffer band is packed from edge to edge while the channels stay half
empty (``doc/images/wgs_bank_placed.png``), so we tried a band of 190 rows in place of 156 on the
same outline:

.. list-table::
   :header-rows: 1

   * - Write buffer band
     - Overflowed tiles
     - Top 5% congestion
     - WNS (ps)
   * - 156 rows (42.12 um)
     - 23.04%
     - 1.259
     - -3.5
   * - 190 rows (51.30 um)
     - 23.87%
     - 1.296
     - 0.4

The taller band did not help the congestion, and its 4 ps of timing are within what a rerun
moves, so 156 rows stay. The congestion comes with the write buffer's
selects (First synthesis of the partitions, Where the logic is), not with the band. A global
route of the repaired first bank had not cleared its overflow after nine of 30 extra
iterations, at one minute each, and was stopped to free the cores for the other runs. The
placement density of 0.60 was not varied.

Results
-------

The runs below have all three changes. The RTL moved while they ran, and each level was placed
again on the newest copy, in an outline sized from it (Floorplans of the partitions, Outline).
The last run of each level is on the committed RTL. The WNS before repair is the repair's own
figure, at both corners and with the scan paths timed.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Die (um)
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - SLVT
   * - wgs_bank
     - 63f005182c
     - 180 x 160.38
     - -527
     - -80.6
     - -4.8
     - 343
     - 17.9%
   * - wgs_bank
     - 985a34f7c5
     - 180 x 173.88
     - -134
     - 4.9
     - 0
     - 0
     - 19.3%
   * - wgs_bank
     - 985a34f7c5
     - 180 x 170.64
     - -229
     - -3.5
     - -0.013
     - 13
     - 19.0%
   * - wgs_resv
     - ec59ab9e98
     - 196 x 115.56
     - -81
     - 0.4
     - 0
     - 0
     - 6.4%
   * - wgs_resv
     - 9db79d65aa
     - 196 x 110.70
     - -213
     - -0.7
     - -0.001
     - 3
     - 7.1%
   * - wgs_resv
     - bf3ce4a864
     - 196 x 113.40
     - -142
     - -0.1
     - 0.000
     - 2
     - 7.1%

The second bank RTL missed by 80.6 ps on the fill of the write buffer, 309 endpoints from
``lane_node[*]`` to ``u_wbuf.g_column[*].g_row[*].record[*]`` through 30 to 36 levels, nearly
all SLVT already. The third bank RTL comes within 3.5 ps at placement, and the same fill path
is still its worst, 13 endpoints in 24 to 30 levels. It has no margin for the clock tree and
the routed wires.

Worst paths of the last runs::

    wgs_bank
    slack    levels startpoint                        endpoint
    -3.5     30     lane_node[1]$_DFF_P_/QN           u_wbuf.g_column[2].g_row[0].record[32]$_DFF_P_/D
    -1.8     24     lane_node[7]$_DFF_P_/QN           u_wbuf.g_column[0].g_row[0].record[231]$_DFF_P_/D
    -1.8     29     lane_node[1]$_DFF_P_/QN           u_wbuf.g_column[2].g_row[0].record[4]$_DFF_P_/D
    -1.5     30     lane_node[1]$_DFF_P_/QN           u_wbuf.g_column[2].g_row[0].record[88]$_DFF_P_/D
    -1.1     27     lane_node[7]$_DFF_P_/QN           u_wbuf.g_column[0].g_row[1].record[2]$_DFF_P_/D

    wgs_resv
    slack    levels startpoint                        endpoint
    -0.1     40     cpl_node_q[4]$_DFF_P_/QN          u_ledger.reserved[571]$_SDFF_PP0_/D
    -0.0     40     cpl_node_q[4]$_DFF_P_/QN          u_ledger.reserved[523]$_SDFF_PP0_/D
    0.0      26     u_release.g_node[46].oldest[0]/QN u_ledger.ahead_change[7]$_DFF_P_/D
    0.3      40     cpl_node_q[4]$_DFF_P_/QN          u_ledger.reserved[511]$_SDFF_PP0_/D
    1.1      29     cpl_node_q[5]$_DFF_P_/QN          u_ledger.ahead_change[6]$_DFF_P_/D

The reservation loop of ``wgs_resv`` ends on ``u_ledger.free[*]``. Its worst path there had
8.2 ps of slack at placement on the second RTL, from ``u_ledger.free[*]`` back to itself
through the node select, the compare and the write-back in 25 levels, and 28.7 ps on the
committed RTL, from ``u_ledger.ahead_select[*]``. The plan asks for 100 ps of routed slack on
the loop, so it must lose at least 70 ps of logic in the RTL. The completions into
``u_ledger.reserved[*]``, in 40 levels, have no margin either.

The sign-off command's early run passed on both last placements, with its lock, tap, SDC,
constrained and exception checks::

    PASS  placement    2 of 2 items passed, 12 s
            note: only taps were judged, by the rows and by the 51451 of 51451 cells that lie on one
    SIGNOFF PARTIAL wgs_bank (not signed off): 5 passed; not run: design, bench, ...

The pictures ``doc/images/wgs_bank_placed.png`` and ``doc/images/wgs_resv_placed.png`` are of
the last placements, runs place-6 and place-8 of the run table, made by ``make bank-picture``
and ``make resv-picture``.

Placement times at four threads, with other flows on the machine, were 34 and 32 minutes for
the last bank and ``wgs_resv`` from the floorplan on. Global placement took 15 and 18 minutes
of that, the setup repair 6 and 1.5, and the rest of detailed placement about 4.

Not checked
-----------

Hold was not looked at, since the clock is still ideal. No global route was finished, so the
congestion is the placer's estimate only.
