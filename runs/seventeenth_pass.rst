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

``wgs_resv`` A0, rebuilt
------------------------

``make resv-handoff`` ran from the empty build folder on seven threads, beside the bank.
Synthesis gave 47,288 cells (synth-25, as synth-24). Placement, tree and global route took
about 30 minutes, and the detailed route 58 min with 0 violations and 352,852 um of wire
(route-39); the flow's finish report read -40.5 ps. The threshold ECO (vt-18) swapped 169 cells
to SLVT and 62 one flavour slower for hold. The repair on the route's own extraction (rt-16)
went from -40.5 ps to an estimate of +6.8 ps with 30 cells new, resized or moved and 62 nets to
route again, the figures of rt-8; their route ended with 0 violations (route-40, 58 min). The
second pass against 288 ps (rt-17) read +7.0 ps and 5 slew pins on that route, upsized two
drivers and sent 8 nets to the route; the whole route around the 865 routed clock nets ended
with 0 violations after 1 h 30 min of detailed route, 350,332 um of wire and 16.1 GB at its peak
(route-41). Its finish report reads +3.87 ps against the flow's loop bound. The loop reads
153.9 ps into ``u_ledger.free[47]`` against the 100 ps margin (loop-9, ``make resv-loop``).

The whole sign-off run on that hand-off, six jobs beside B0's ECO, ended SIGNOFF PASS with 28
checks passed (signoff-38): setup +24.7 ps at SS, hold +10.5 ps at FF, 6,347.2 um2 of standard
cells (47.1%, as in signoff-37), 16.82 mW at TT, mutants 26 of 30 and 17 of 20. No path excerpt
or routed picture of this run was written in the pass; scan shift and the reset simulation were
not run on its netlist.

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

The bank, rebuilt through global route
--------------------------------------

``make bank-handoff`` ran from the empty build folder on eight threads. Synthesis gave 39,359
cells (synth-26). The tree stage took 1 h 25 min, most of it in setup repair after the tree on
the write buffer's clock-gate enables (cts-57). The global route stage took 2 h 25 min (grt-39):
no overflow (47.95% of the routing resources, 904,482 um), slew repair with 652 buffers, setup
repair for 1 h 16 min from 448 endpoints to an estimate of -106.0 ps on two
(``u_sram2.u_macro/wd_in[232]``) and 405 hold buffers to +10.0 ps; the stage's report after
the incremental route reads -14.76 ps into ``u_sram3``'s write data, and after the second slew
repair (``grt_post.tcl``) 10 slew pins, -47.1 ps setup and +9.8 ps hold (FLW-0989). grt-36 of
the thirteenth pass had read -269.2 ps there, behind ``place12308``.

Its detailed route (route-42) had reached 24,913 violations at 40% of its first iteration after
about 55 minutes when it was stopped by hand, so that ``wgs_resv``'s sign-off and B0's ECO had
the cores: a stop of the session ends every run, and the route needs about four hours. The
bank's results up to ``5_1_grt.odb`` stand in the build folder, and ``make bank-handoff``
restarts at the detailed route.

B0 on this A0
-------------

``make resv-b0-eco`` (b0-eco-4) started on route-41's hand-off while its sign-off run was still
going. Its patch step copied 16 cones, added 10 registers and 246 gates, swept 16, used 119
spares and proved 5,586 roots equal to the B0 netlist. The rest of the chain (about five hours)
could not end in this pass.

CI on 2728fc3, a clean clone with an empty HOME and build folder beside B0's ECO, passed 5 of 5
(ci-11).

Not done in this pass
---------------------

- The bank's detailed route and its two repair passes with their routes (about 13 hours on
  eight threads from ``5_1_grt.odb``; ``make bank-handoff`` restarts at the route), then its
  whole sign-off run.
- B0 on route-41's A0: the ECO chain (``make resv-b0-eco``, about five hours), the frozen
  exception list (``scripts/frozen_except.py``), B0's loop, scan and reset checks and sign-off,
  and the routed utilization of B0 that the plan bounds at 47.5%.
- The top: its place and route on the bank's and ``wgs_resv``'s final views with the constant
  net's buffers, the top at B0 (``make top-b0``), flat timing, ``make handoff`` and
  ``make signoff`` as a whole.
- Scan shift and the reset simulation on route-41's netlist, a path excerpt of signoff-38 and a
  new routed picture of ``wgs_resv``.
