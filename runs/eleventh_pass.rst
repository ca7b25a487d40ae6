Eleventh pass
=============

The eleventh pass began on a new machine with an empty build folder, so every database of the
earlier passes was gone. It rebuilt ``wgs_resv`` A0 from the committed files and signed it off
again, found the cause of the bank's late SRAM clock pins and mended it at the tree stage, and
routed B0 again from its global route after the sizing on its routed database. Figures are at
the slow corner unless a line says otherwise.

wgs_resv A0 from an empty build folder
--------------------------------------

``make resv-handoff`` ran from synthesis to the hand-off files on seven threads, beside the
bank's build on eight, in 1 h 0 min; its detailed route took 31 min (route-26). The threshold
ECO read -26.9 ps on the route and swapped 88 cells to SLVT, which left +12.5 ps setup and
+8.1 ps hold (vt-12), the figures of vt-9. The whole sign-off run (signoff-26, ``--record``,
three cores, 27 min) gave SIGNOFF PASS with 28 checks passed. The figures that it records
equal signoff-23's, so ``runs/signoff.csv`` did not change, and its worst setup and hold paths
are the same as signoff-23's (``runs/excerpts/signoff-26_wgs_resv.txt``). The project's scan
shift and four-state reset simulation pass on the new netlist (``make scan-shift
LEVEL=wgs_resv``: both chains return 200 pattern bits after 2,760 cycles; ``make reset-sim
LEVEL=wgs_resv``: 0 control output bits X). A0 of ``wgs_resv`` is therefore rebuilt from the
repository alone.

The bank's SRAM clock pins
--------------------------

route-23's worst path ended at ``u_sram5``'s write data, with the SRAM's clock pin at the end
of 79 ps of wire and 200 ps of slew (ninth pass). ``gate_clocks.tcl`` hangs each SRAM on the
net one buffer above its stand-in's leaf, so that the SRAM is clocked ahead of the registers
that drive it. A probe of the rebuilt tree stage (``runs/probes/sram_clock.tcl``,
probe-sramclk-1) shows what that net is:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Driver distance
     - Pins on the net
     - Clock slew
     - Arrival against the registers' mean (334.0 ps)
   * - u_sram0
     - 23.9 um
     - 12
     - 83.8 ps
     - -52.0 ps
   * - u_sram1
     - 34.9 um
     - 11
     - 83.1 ps
     - -49.6 ps
   * - u_sram2
     - 48.2 um
     - 6
     - 97.1 ps
     - -28.3 ps
   * - u_sram3
     - 8.0 um
     - 9
     - 51.2 ps
     - -67.0 ps
   * - u_sram4
     - 33.2 um
     - 11
     - 76.9 ps
     - -51.4 ps
   * - u_sram5
     - 53.0 um
     - 8
     - 106.9 ps
     - -23.0 ps
   * - u_sram6
     - 51.9 um
     - 14
     - 108.3 ps
     - -18.7 ps
   * - u_sram7
     - 54.1 um
     - 6
     - 106.8 ps
     - -24.3 ps

The level-5 net drives up to 14 leaf buffers across the bank, and the SRAM's pin is one of its
far ends. These figures are on placement parasitics; the route made the worst of them 200 ps.
``runs/probes/sram_clock_buffer.tcl`` put a BUFx12 beside each clock pin, where the SRAM's
stand-in stood during the tree build, driven from the same net:

.. list-table::
   :header-rows: 1

   * -
     - As built
     - BUFx12 beside the pin
   * - SRAM clock pin slew
     - 51 to 108 ps
     - 28 to 30 ps
   * - Setup into the SRAMs (SS)
     - +1.2 ps
     - +27.4 ps
   * - Hold into the SRAMs (FF)
     - +5.3 ps
     - +3.3 ps
   * - Setup from the SRAMs (SS)
     - +378.3 ps
     - +355.2 ps

The SRAMs are clocked 20 to 33 ps later, but their setup time falls with the sharper clock, and
their read side has time to spare. ``gate_clocks.tcl`` now does this when a level names the
buffer (``WGS_SRAM_CLOCK_BUF``, set for the bank only, so that ``wgs_resv`` A0 is built as it
was signed off). The tree stage from placement with it (cts-53):

.. list-table::
   :header-rows: 1

   * -
     - cts-51 (rebuilt in this pass)
     - cts-53
   * - Registers' mean arrival before balancing
     - 315.1 ps
     - 309.3 ps
   * - Port registers before balancing
     - 263.9 to 400.3 ps
     - 263.9 to 341.7 ps
   * - Delay buffers for the port registers
     - 175
     - 144
   * - Port registers after legalization (mean)
     - 303.3 to 339.3 ps (319.2)
     - 298.8 to 339.2 ps (313.8)
   * - Port registers more than 15 ps off
     - 16 of 1,381
     - 123 of 1,381
   * - Setup endpoints repaired, result
     - 606, 0.0 ps
     - 455, 0.0 ps
   * - Hold buffers, hold after repair (FF)
     - 2,381, +5.5 ps
     - 2,155, +8.6 ps

The SRAM pins no longer load the level-5 nets with their long wires, so those nets' leaf
buffers, and the registers behind them, came earlier: the mean moved 5.8 ps and the latest
port register 58.6 ps. The balance then adds fewer buffers. The latest port registers
(339.2 ps) are now 25.4 ps after the mean, against 20.1 ps, which is why more of them lie over
15 ps off; they are within the 30 ps of the plan's budget.

The bank's global route
-----------------------

The global route of cts-53 (grt-34, eight threads, 1 h 4 min) has no overflow. Its setup repair
began at -480.3 ps on 660 endpoints, most of them write-buffer records, and ended at +1.6 ps;
9 hold buffers and the legalization after them left -29.1 ps (TNS -0.260 ns, 24 endpoints).
grt-32 had ended at -65.2 ps. The worst path is no longer a hold buffer's wire into an SRAM: it
runs from a write-buffer record through the ``bus_data`` multiplexer and two wire buffers into
``u_sram5``'s write data, and the SRAM's clock comes through its own BUFx12, 3.4 um from the
pin, at 39.8 ps of slew (the pin itself is 25 fF)::

    _48199_/Y (AO221x2_ASAP7_75t_L)       bus_data[570]  25.2 fF       1112.28
    wire16483/Y (BUFx10_ASAP7_75t_L)                                  1336.50
    u_sram5.u_macro/wd_in[58]                                         1345.14 (arrival)
    clknet_5_30__leaf_clk -> u_sram5.u_macro_clkbuf/A      slew 68.9  1340.16
    u_sram5.u_macro_clkbuf/Y (BUFx12)      25.8 fF        slew 39.8  1385.26
    u_sram5.u_macro/clk                                               1390.70
    library setup time                                      -50.00    1316.08 (required)
    slack (VIOLATED)                                                    -29.05

The route left 176 pins over the slew limit (worst 940.9 ps) and one over the capacitance
limit. ``runs/probes/slew_nets.tcl`` lists the nets behind them: two-pin nets of 52 to 146 um
half perimeter behind a BUFx2 from placement repair, an AO32x1 or a scan flop's QN, which the
setup repair had left after the slew repair. A second ``repair_design`` on the same database
(``runs/probes/grt_slew_repair.tcl``) found 144 of them, inserted 237 buffers in 140 nets and
resized 38 cells, and left no slew or capacitance violation; setup went from -29.1 to -24.2 ps
and hold stayed at -0.4 ps. Legalization needed the wider search of ``grt_legalize.tcl``. The
bank's global route stage now ends with that repair (``grt_post.tcl``, the flow's hook after
the global route). The detailed route of this pass had already started from grt-34, so it does
not have it.

The top through global route
----------------------------

With three cores left over, the top was built from synthesis through global route on the bank's
views from cts-53's tree stage (``make bank-views WGS_VIEW_SOURCE=4_cts``) and ``wgs_resv``'s
signed-off views (``make top-grt WGS_TOP_CORES=3``, low priority). Synthesis to the tree stage
took 10 min; the global route stage took 52 min, of which the global route took 22 min and the
incremental route after slew repair 13 min. Figures from the stage's report and
``runs/probes/top_trunk_arrival.tcl`` (bank port offset 313.8 ps, the cts-53 mean):

.. list-table::
   :header-rows: 1

   * -
     - grt-33 (tenth pass)
     - grt-35
   * - Overflow
     - 0
     - 0
   * - Balance buffers, group means after legalization
     - 2,522, 605.9 to 674.9 ps
     - 2,771, 627.7 to 669.7 ps
   * - Hold buffers at the tree stage
     - 3,913
     - 3,526
   * - Setup WNS
     - +2.7 ps
     - +1.1 ps
   * - Hold WNS, endpoints
     - -4.6 ps, 1
     - -15.7 ps, 3
   * - Slew violations
     - 63
     - 85
   * - Top registers: earliest, mean, latest
     - 573.4, 617.5, 719.7 ps
     - 601.6, 635.1, 688.9 ps

The bank's tree-stage views are not its final views: the top must be timed again on the views
of the bank's routed database before its detailed route (about 37 GB on six threads), which did
not fit beside the bank's route and B0's in this pass.

The bank's route
----------------

grt-34 was routed in detail on eight threads (route-27). It reached no violations after 21
iterations in 1 h 28 min at 22.8 GB; route-23 had taken 2 h 24 min for the same count of
iterations. Iteration 0 read 31,071 violations, most of them on M2 (7,564 end-of-line keep-out,
2,853 rechecks, 2,811 shorts) and M3 (1,702 spacing, 2,338 rechecks, 1,319 shorts).

.. list-table::
   :header-rows: 1

   * -
     - route-23 / vt-11 (ninth pass)
     - route-27 / vt-13
   * - Setup at the flow's finish report
     - -125.8 ps, TNS -9.79 ns
     - -74.6 ps, TNS -6.80 ns, 368 endpoints
   * - Worst path
     - write data into ``u_sram5`` behind two hold buffers
     - ``lane_node[16]`` through the write-buffer data path into a record register
   * - After the threshold ECO
     - -52.5 ps, TNS -0.299 ns, 1,443 cells to SLVT
     - -43.6 ps, TNS -0.179 ns, 1,339 cells to SLVT
   * - Hold (FF)
     - +5.8 ps
     - -4.2 ps (vt_eco's reading), -5.1 ps on one endpoint (finish report)
   * - Slew pins over 320 ps (finish report)
     - 257
     - 295, worst 906.1 ps at ``place12890/A``

No SRAM pin is on the worst paths any more. The worst path now runs from a lane register
through a 43-load buffer, the write buffer's column select and a 34-load buffer to an OAI21x1
that drives 15.6 fF at 172 ps of slew, into a record register behind its clock gate. The worst
slew pin is the net that ``grt_post.tcl`` buffers; this route was started before that hook
existed, so the hook's effect on a routed bank is not yet measured.

The bank at sign-off
--------------------

The threshold ECO's database was finished, streamed and handed off by the steps of ``make
bank-handoff`` run one by one, without the repair on the route's own extraction and its second
route, which did not fit in the session. ``signoff run signoff/wgs_bank.toml --only
slack,clocks,electrical`` (signoff-27) read:

- slack: setup -43.6 ps at SS in func on 12 of 21,596 endpoints (TNS 0.180 ns), from
  ``u_read.read_row[2]`` into ``u_sram5``'s write data (signoff-15, first floorplan: -49.4 ps);
  hold -4.2 ps at FF on one endpoint in both modes, between two write-buffer records. The
  SRAM's clock now comes through its own buffer at 29 ps of slew; the data misses on its last
  net, a BUFx16f wire buffer that drives 60 fF, 169.5 ps of wire and 382 ps of slew into
  ``wd_in[48]`` (``runs/excerpts/signoff-27_wgs_bank.txt``).
- electrical: 288 pins over the 320 ps slew limit at SS, 159 at TT and 146 at FF, worst
  906.1 ps at ``place12890/A``, and one capacitance violation (54.3 fF on ``_57458_/Y``). These
  are the long two-pin nets that ``grt_post.tcl`` now buffers at the global route.
- clocks: 8 of 10 items pass, port register skew among them. Clock slew at TT fails on 13 of
  9,138 clock pins, worst 78.7 ps at ``u_nodes.g_node[10].rows[4]`` against 60 ps
  (signoff-15, first floorplan: 463 pins). The clock audit took 43 min of the run.

B0 on the rebuilt A0
--------------------

B0 was patched into the rebuilt A0 database with the committed scripts (``make
resv-b0-eco``): the same 10 new registers and 369 changed roots as before. Its first route,
around A0's wires on four threads as before (b0-route-6), stopped on DRT-1231 at
``u_ledger.free[262]/SI`` in iteration 2, the pin of b0-route-3 to -5. The restart cleared
66 nets, and then read 13,207, 1,834, 1,457 and 959 violations, and 930 for the remaining 61
iterations. In the eighth pass this same route, of the same database, had ended clean, on the
machine before. The leftover retry cleared 539 nets and was stopped by hand.

The sign-off command's help on closing (section "asap7, at 20,000 cells and more": an ECO's detailed route that stops on DRT-1231 among
untouched nets; clearing every wire and keeping the guides took 20 minutes, with slack within
7 ps) describes the same failure. Both B0 routes now clear every signal and clock wire and route
the whole partition from its global route (``WGS_ECO_ROUTE_ALL``), on seven threads as A0. The
first such route (b0-route-7) took 54 min of detailed route beside the bank's route and read
15,046, 2,367, 1,665, 28, 4, 4 and 0 violations. The placement, the clock tree and the cell
count do not change with it: ``[frozen]`` of ``wgs_resv_b0`` keeps no layer.

The repair on its own extraction (rt-5) read -147.5 ps (TNS -1.82 ns), hold +5.6 ps and 60 slew
pins on that route, against -95.7 ps on the route of the ninth pass, which had kept A0's wires.
It upsized 6 drivers and resized 32 cells (15 of another flavour only, 17 held back), and
estimates +20.3 ps setup, +5.6 ps hold, 25 slew pins and one capacitance violation, with 85
nets to route again. That second whole route (b0-route-8) read 14,915 violations after iteration 0 and was stopped by hand in iteration 1, so that the session could land.
B0's hand-off and its sign-off are not in this pass.

Build time
----------

Measured in this pass from an empty build folder, with the partitions side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - wgs_bank (8 threads)
     - wgs_resv (7 threads)
   * - Synthesis to placement
     - 11 min
     - about 15 min
   * - Tree stage
     - 41 min
     - 2.5 min
   * - Global route with repair
     - 1 h 4 min
     - 6.4 min
   * - Detailed route
     - 1 h 28 min
     - 31.7 min
   * - Finish, threshold ECO, views and hand-off
     - about 30 min
     - about 5 min
   * - In all
     - about 3 h 55 min to the hand-off without the repair on the route and its second route
     - 1 h 0 min

The bank's repair on its routed database and the whole route after it would add about 1 h 40 min
at route-27's pace, and the top after the bank about 4 h (10 min to the tree stage, 52 min of
global route on three threads, about 2 h of detailed route and its finish), so ``make signoff``
from an empty folder is still well over 6 hours. The bank's global route repair (35 min of setup
repair) and tree stage (41 min, most of it setup and hold repair after the tree) and the two
detailed routes are where the time goes.
