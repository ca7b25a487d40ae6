Floorplan and scan check on a broken copy
=========================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the
floorplan and scan targets: utilization, SRAM count, orientation and pin side, keep-outs, pin
edges and layers, the clock pin, both scan chains, the scan enables, the routing layers and
the supply pins. It ends with a non-zero exit on any failure. ``make check-floorplan`` runs it
on both placed levels, and ``make check-floorplan-bad`` must see it fail.

For the second target, ``scripts/break_floorplan.tcl`` copies the placed bank and turns its
first SRAM from MY to R180 in place. The check then reported::

    u_sram0.u_macro turned R180
    FAIL orientation(u_sram0.u_macro): R180
    check_floorplan: 1 failed on .../wgs_bank/base/3_place_bad.odb

An R180 SRAM still has its pins on its right edge, facing the channel, but upside down, which
the orientation rule refuses. A first version of the check read every orientation but MY as
having its pins on the left, and so failed the pin side too. It now takes the pin edge from
the orientation.

The check also failed once on a real run. The first placed ``wgs_resv`` had both SRAMs 6 nm
above the core's top edge::

    FAIL inside_core(u_batch_table.u_macro): (1.080 95.856) (17.800 117.456)
    FAIL inside_core(u_node_table.u_macro): (178.166 95.856) (194.886 117.456)

``place_macro`` moves a macro to the nearest M4 track, which pushed them up from 95.850 um.
The macro script now rounds the height down to a track, and the next run passed.

The check traces the chains through the netlist only. No shift was simulated, and the clock
of each chain's flops was not checked, since each partition has the one clock.
