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
