Eighth pass
===========

The eighth pass finds why the top's global route overflowed at the banks' north edge, brings
the bank's record outputs back near the mean clock arrival, and answers B0's first whole
sign-off with a timing stage. Figures are at the slow corner unless a line says otherwise.

The top's global route
----------------------

Every overflow of grt-23 and grt-26 lay in the tiles under the partition row's north edge, at
record-output and report pins, with no capacity. A probe (``runs/probes/grt_edge_nets.tcl``)
routes one bank's north- and south-edge nets alone on the top's tree-stage database:

.. list-table::
   :header-rows: 1

   * - Bank's master during the route
     - Row's north edge
     - Total overflow
   * - CORE, as the full route types it (grt_pre.tcl)
     - on a tile edge (216.03 um)
     - 623 (617 on M6)
   * - BLOCK
     - on a tile edge
     - 0
   * - CORE
     - 0.27 um lower
     - 0
   * - CORE
     - 0.192 um lower
     - 0

The router's source was not read. The probes fit a router that counts the tile past an edge
that lies on a tile edge as covered, so that a pin in the tile under the north edge has no way
out on M5. The partitions stay typed as cells for the full route, which frees M7 over them, and
the row moves 0.192 um down instead (four M4 and three M6 pitches), to 52.248 um. The top's next
global route (grt-31) ended with no overflow after 6 extra iterations.

The top's tree stage on the moved row (cts-50) put its groups at 642.8 to 707.1 ps and left
-3.4 ps of hold after 4,324 hold buffers. Global-route repair (grt-31) took 64 minutes for
slew (2,636 buffers) and left -51.9 ps of setup, every endpoint at ``u_bank0``'s ``wr_data``.
The last net from the south band to the far bank's pin carries 57 fF behind a BUFx3::

    u_steer.wr_data[598]$_DFF_P_/CLK                740.66
    place33882/Y (BUFx3_ASAP7_75t_L)     57.4 fF   1241.07
    u_bank0/wr_data[598]   slew 865.7  +289.9      1530.96
    slack (VIOLATED)                                 -51.90

The top was not routed in detail: it needs about 37 GB and the bank's route ran beside it.

The top's power grid
--------------------

``runs/top_ir.rst`` has the study. On the moved row the rails beside the partition row fell
0.028 um inside pdngen's 2 um partition halo, so the M5 straps stopped short of them, and the
estimate read 40.1% on VDD. The grid now has a 1 um halo, denser M8, an M7 grid over each
partition, M6 straps along the row's and the die's edges, and bump rows moved so that VSS has
as many as VDD. PSM on the placed top estimates 1.60% and 1.73% with the register port, scan
and resets held, and 3.53% and 4.05% at the tool's default activity. The flow's floorplan stage
ran the new grid only in CI (``make top-check``); no routed top and no sign-off IR check has
seen it.

The bank's record outputs
-------------------------

On cts-48 the record outputs behind ``u_read.u_output_gate`` came up to 78 ps after the mean
of all registers (319.4 ps), against the 55.6 ps that sign-off allows. The latest path::

    clkbuf_5_14__f_clk/Y   53.9 fF                    235.2
    clkbuf_leaf_89_clk/A   slew 161.6  +49.8 wire     285.0
    clkbuf_leaf_89_clk/Y                              349.1
    u_output_gate.u_icg_clone48/GCLK                  395.9
    u_read.rd_data[197]$_DFF_P_/CLK                   397.5

Probes on cts-48's database (cts-49), against a latest of 397.5 ps:

.. list-table::
   :header-rows: 1

   * - Change
     - Latest output register
   * - the 31 output gates one buffer up the tree
     - 394.1 ps
   * - ``repair_clock_nets``
     - no change (nothing over its 173 um limit)
   * - a repeater midway in front of each late leaf
     - 396.8 ps
   * - each late leaf driven from two levels up through a BUFx12 midway
     - 358.4 ps, mean 318.2 ps

``balance_ports.tcl`` now does the last (``WGS_PORT_LIFT_BUF``) for leaves more than twice its
window late, before its delay buffers. The bank's tree stage was run again with it (cts-51):
11 leaves lifted, and after 175 delay buffers the port registers stand at 303.3 to 339.3 ps
against 319.2 ps, 16 of 1,381 more than 15 ps off (259 on cts-48). Setup ended at 0.0 ps and
hold at +5.5 ps.

The bank's global route
-----------------------

grt-30 (on cts-48) stopped after 50 minutes, when legalization after slew repair could not
place two new buffers within its default search (DPL-0036). The bank's global route now sources
``grt_legalize.tcl``, which tries once more with a search of 3,000 sites and 400 rows. grt-32
(on cts-51) needed it and went through: no overflow, and setup -65.2 ps on the write data into
``u_sram5`` through two hold buffers, with the SRAM's clock at the end of a 59 fF tree net. Its
detailed route was started and had reached 70% of its first pass when the session ended.

B0
--

The proved patch routed with no violation (b0-route-1), and its whole sign-off (signoff-24)
failed on two checks only::

    FAIL  electrical   127 pins over 320 ps slew at SS, worst b0_eco_341/B2 630.7 ps
    FAIL  slack        setup -374.2 ps, u_cfg.read_field[2] to u_cfg.cfg_rdata[2]
    PASS  equiv, frozen, rtl, gatesim, mutants, bench, drc, lvs, routing, clocks, ir, goals

A0 read +99.4 ps on the same endpoint. The patch connects its cells to A0's nets as the B0
netlist names them, so 23 new loads hung on an AND3x1 that drove one buffer in A0 (46.9 fF,
598 ps slew), and the register read ran through spare cells up to 60 um apart. A stage between
the patch and its route (``b0_timing.tcl``, b0-timing-1) now moves each new load of a net that
A0 buffered behind the nearest of A0's buffers, then sizes and swaps threshold flavours towards
a 50 ps margin, because placement parasitics had read the failing path at -169 ps. A size that
no longer fits between A0's neighbours goes back, since ``[frozen]`` keeps A0's placement:

.. list-table::
   :header-rows: 1

   * - Step (placement parasitics)
     - Setup WNS
     - Slew and capacitance violators
   * - patch
     - -168.8 ps
     - 92
   * - 273 new loads behind A0's buffers
     - -56.4 ps
     - 0
   * - 153 cells resized in place, 48 sizes undone
     - +41.0 ps
     - 0

The second route ended with no violation, eco_check proved the 5,644 roots that the edit or B0
reaches, and eco_count gives 289 cells added, 145 resized and none moved. The sign-off
command's slack, electrical, frozen, goals and placement checks on it (signoff-25)::

    PASS  frozen, goals, placement
    FAIL  slack        setup -95.7 ps, 39 of 11,659 endpoints, 0.601 ns in all
    FAIL  electrical   45 pins over 320 ps slew at SS, worst b0_eco_94/B1 373.1 ps

The stage's placement estimate (+41.0 ps) missed the routed register read by 137 ps, so its
margin or its parasitics are the next thing to change. B0's whole sign-off was not run again.

DR-8: the reservation loop with the guard reads +25.7 ps at SS on the first routed B0 and
+103.9 ps on the second (``make resv-loop LOOP_VARIANT=b0``, b0-loop-1 and b0-loop-2), against
A0's 110.5 ps.

Not done
--------

- The bank's detailed route, threshold-voltage ECO and sign-off; the top's detailed route and
  sign-off; flat timing.
- B0's whole sign-off after the timing stage, the top's B0 run and the B0 hand-off package.
- ``make signoff`` from an empty build within 6 hours: the bank's tree stage alone takes 1 h 40
  min and its global route 1 h 45 min on 8 threads.
