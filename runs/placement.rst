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
     -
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

The placer's congestion estimate stayed high on the bank through every routability pass::

    [INFO GPL-0042] Number of overflowed tiles: 16155 (17.75%)
    [INFO GPL-0046] Average top 5.0% routing congestion: 1.2476

against 3.5% of tiles and 1.04 on ``wgs_resv``. We kept routability-driven placement on for
both, and timing-driven placement, whose first pass found the bank at -700 ps and added 11% of
buffers. A global route of the repaired first bank had not cleared its overflow after nine of
30 extra iterations, at one minute each, and was stopped to free the cores for the runs below.
The density of 0.60 was not varied.
