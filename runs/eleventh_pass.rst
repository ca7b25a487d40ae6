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
