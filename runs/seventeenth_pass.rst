Seventeenth pass
================

The seventeenth pass began on a new machine with an empty build folder: no database, view or
hand-off of the earlier passes was left. Every level is therefore built again from the committed
files, on the current RTL, with the pinned thread counts (eight for the bank, seven for
``wgs_resv``). Figures are at the slow corner unless a line says otherwise.

The constant port bit at the top
--------------------------------

At ``NODES`` = 32 a node number has five bits, and ``wgs_resv`` drives ``rcmd_node[5]`` from a
tie cell through a BUFx2. The top's SDC holds that pin at 0 by case analysis, so that the banks'
``rcmd_node[5]`` inputs are not left unconstrained. A net that case analysis holds constant is
timed by no check of the flow's, so no repair buffered it, and on grt-38 its bare wire from
``u_resv``'s south edge to the four banks read 501 to 1,042 ps of slew at the banks' pins.

``constant_nets.tcl`` now runs before the top's placement repair (from ``resize_pre.tcl``, with
``partition_slew.tcl``): for each pin in ``WGS_CONSTANT_PINS`` it gives every load a chain of
``WGS_CONSTANT_BUF`` (BUFx4f), one every ``WGS_CONSTANT_SPACING`` (100 um) along the line to
the load, 3 um under the lower pin, which is the south band. Detailed placement legalizes them,
and no later repair touches the net, as it stays constant. A BUFx4f every 100 um read about
80 ps of slew at the far load of a test net on the platform's wire estimate, and the script
stops (FLW-1103) on a pin that does not exist.

probe-const-1 took the top through placement on its stand-in views (the tree of e8462ec with
these scripts), three threads beside both
partitions' runs::

    [INFO FLW-1107] constant nets: u_resv/rcmd_node[5] to u_bank3/rcmd_node[5], 330.0 um, 4 buffers
    [INFO FLW-1107] constant nets: u_resv/rcmd_node[5] to u_bank2/rcmd_node[5], 138.0 um, 2 buffers
    [INFO FLW-1107] constant nets: u_resv/rcmd_node[5] to u_bank1/rcmd_node[5], 151.5 um, 2 buffers
    [INFO FLW-1107] constant nets: u_resv/rcmd_node[5] to u_bank0/rcmd_node[5], 343.5 um, 4 buffers
    [INFO FLW-1109] constant nets: u_resv/rcmd_node[5] buffered to 4 loads with 12 BUFx4f_ASAP7_75t_L

With the case analysis lifted in a separate session on the placed database, the placement
estimate gives 84.5, 71.0, 63.2 and 79.6 ps of slew at the pins of ``u_bank0`` to ``u_bank3``.
The legalized buffers stand at y = 49.1 to 49.7 um, under the partition row. The probe's
build folder was removed afterwards, since the top's real run reads the partitions' views.

The top at B0
-------------

B0's patches touch the package (one new parameter) and ``wgs_resv``'s files, and B0's
``wgs_resv`` is an ECO inside A0's outline and pins. probe-b0top-1 synthesized the top from
the RTL and from the B0 copy, each on the stand-in views in a scratch folder, one thread each:
both netlists have 85,253 lines once the attribute lines are taken out, and they are equal;
they differ only in the 4,885 ``src`` attributes that name the source files' folders.

So the top at B0 is now A0's routed top with B0's ``wgs_resv`` in it (``make top-b0``), in
place of a second place-and-route of the top (about 37 GB and hours of detailed route): the
target synthesizes the top at B0 and stops if its netlist differs from A0's but for those
attributes, or if B0's abstract of ``wgs_resv`` differs from A0's; it then copies A0's
handed-off results to ``build/b0/wgs_top/``, streams the GDS again with B0's ``wgs_resv`` and
writes the top's views on B0's views, and ``signoff/wgs_top_b0.toml`` judges it against B0's
partition. ``make top-b0-bad`` ran on the probe's A0 netlist with one BUFx2 turned into a
BUFx3 and saw the comparison fail ("top at B0: the top's netlist differs from A0's"). The
abstract comparison and the rest of the target have not run, since neither the A0 top nor
B0's ``wgs_resv`` exists yet on this machine.
