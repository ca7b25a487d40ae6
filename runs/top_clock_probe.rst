Top clock trunk and write-data slew
===================================

The top's global route on the moved partition row (grt-31, on the tree stage cts-50) ended with
two classes of setup misses. Every endpoint lay at ``u_bank0``'s ``wr_data``, and the top's
registers were clocked about 100 ps later than the banks' port registers. We looked for the
causes on copies of cts-50 and grt-31 and tried each fix on a probe. Figures are at SS with
global-route parasitics unless a line says otherwise. The register arrivals are the rise
arrivals at the clock pins of the top's ``clk`` registers, 4,761 of them (4,758 after
probe-topclk-6's placement), as ``runs/probes/top_trunk_arrival.tcl`` reads them.

The worst path of grt-31::

    clktrunk_u_bank2_south/Y   29 loads  80.1 fF          367.05
    clkbalance_72/A            slew 357.1  +118.1 wire    485.15
    u_steer.wr_data[598]$_DFF_P_/CLK                      740.66
    place33882/Y (BUFx3_ASAP7_75t_L)      57.4 fF        1241.07
    u_bank0/wr_data[598]       slew 865.7  +289.9 wire   1530.96
    u_bank0/clk                                           321.56 (capture, less the period)
    slack (VIOLATED)                                      -51.90

Clock trunk
-----------

``clock_trunk.tcl`` gives each partition a column with a north and a south trunk buffer. The
south buffer drove every region and clock gate of its column in the south band on one net. On
grt-31 these nets read as follows (``runs/probes/top_trunk_route.tcl``; guide lengths per layer
include the pin tiles):

.. list-table::
   :header-rows: 1

   * - Trunk net
     - Loads
     - Span (um)
     - Tree stage, M5 estimate: wire, slew (ps)
     - Global route: wire, slew (ps)
     - Guides M2, M3, M4, M5 (um)
   * - ``clktrunk_u_bank2_south_clk``
     - 29
     - 152 x 47
     - 67.6, 206.2
     - 132.0, 394.9
     - 185, 177, 68, 0
   * - ``clktrunk_u_bank1_south_clk``
     - 37
     - 158 x 47
     - 38.9, 135.8
     - 70.7, 217.7
     - 104, 169, 194, 25
   * - ``clktrunk_u_bank0_south_clk``
     - 9
     - 155 x 28
     - 47.0, 143.0
     - 55.4, 167.2
     - 6, 6, 190, 60

These nets are the cause of the late registers. A net of 29 to 37 loads spread over 150 um
carries 60 to 70 fF of wire, so its delay grows with the square of its length and with the
layers the router gives it. The tree stage estimates clock wires on M5 (``set_wire_rc -clock
-layer M5``), and even there the south net of ``u_bank2`` read 204 ps of slew. In grt-31 the
router put most of it on M2 and M3. The balance chains (``balance_regions.tcl``) were sized on
the tree stage's estimate, and the first BUFx2 of a chain behind 357 ps of slew took 51.8 ps in
place of about 20 ps. The groups that the tree stage had put at 642.8 to 707.1 ps arrived at
614.0 to 801.9 ps.

The database keeps the platform's clock layers (M4 to M7), and the router keeps them on an
incremental route too: a probe routed cts-50, moved three loads of each south trunk net and
routed again incrementally, and the nets stayed on M4 and above. The M2 routes of grt-31 were not
reproduced by a route without pin access and repair, so the layer alone does not explain the
class. The same net of 37 loads read 165 ps of wire on M4 and M5 (probe-topclk-1).

We probed three changes with a global route alone (no repair, no pin access,
``runs/probes/top_clock_route.tcl``, one thread, 4 to 6 min and 2.9 GB):

.. list-table::
   :header-rows: 1

   * - Probe
     - Tree stage
     - Router's clock layers
     - Worst trunk net: wire, slew (ps)
     - Registers: earliest, mean, latest (ps)
   * - probe-topclk-1
     - cts-50
     - as stored (M4 to M7)
     - 165.0, 492.6 (``u_bank1`` south)
     - 628.4, 711.9, 876.6
   * - probe-topclk-2
     - cts-50
     - M4 to M7, set again
     - the same route (2,205,305 um)
     - the same
   * - probe-topclk-3
     - cts-50
     - M6 to M7
     - 122.5, 364.0 (``u_bank2`` south)
     - 585.1, 686.6, 772.6
   * - probe-topclk-4
     - taps, from 3_place
     - as stored (M4 to M7)
     - 52.3, 159.1 (``u_bank2`` south)
     - 582.8, 652.3, 739.8

A range of M6 to M7 moved some trunk nets up and left others on M4 and M5, so it was not taken.
The fix is a tap level in ``clock_trunk.tcl`` (``WGS_TRUNK_TAP = 50``). The loads on each side of
a column are grouped by place as the regions are, at most 50 um either way and 12 loads, and each
group hangs from a BUFx12 at its centre. A trunk net then drives its partition's pin, the other
trunk buffer and two to five taps. The tree stage from cts-50's placement (4 min 21 s on one
thread) put the groups at 604.3 to 661.2 ps after 2,399 balance buffers (3,318 in cts-50), and
its hold repair ended at +0.8 ps with 3,957 buffers (cts-50: -3.4 ps, 4,324). At TT the worst
slew at a trunk net's load fell from 475.8 to 152.4 ps and the loads over 60 ps from 114 to 17
(``runs/probes/top_trunk_slew_tt.tcl``). The register and partition clock pins over 60 ps at TT,
which hang on the regions' own trees, rose from 3 to 11, and the worst from 67.2 to 70.3 ps.

Write data
----------

Each ``wr_data`` bit is one net from ``u_steer`` to the same pin of all four banks. Placement
repair split it into a repeater chain, and the chain's last buffer stood next to ``u_bank1``'s
pin and drove a 192 um leg to ``u_bank0``'s. Repair never saw that leg, because the partitions'
timing views carry no slew limit and the SDC sets none. The timer counted 77 slew violations on
grt-31. With ``set_max_transition 320 [current_design]`` it counts 1,977, and 1,855
of them are partition input pins. These include 1,563 ``wr_data`` pins, of which 583 are at
``u_bank0`` and 636 at ``u_bank3``, and the worst reads 2,067 ps. The stand-in views of the
first passes had ``default_max_transition : 320``, so the limit was lost when the real views
came in.

The fix is ``partition_slew.tcl``, which sets that limit. It runs before placement repair
(``PRE_RESIZE_TCL``) and after the tree (``WGS_FLOW_CONSTRAINTS``), whose SDC carries it into
the global route. A probe on grt-31 ran global-route slew repair again with the limit
(probe-topclk-5, ``runs/probes/top_pin_slew.tcl``). It left 27 ``wr_data`` pins over 320 ps in
place of 1,563. Setup repair was not run again, and the write-data slack fell to -100.4 ps at
``u_bank0`` and -107.2 ps at ``u_bank3``. The probe's script file changed while it ran, so it
stopped on an error after its report and wrote no database.

Both fixes through the flow
---------------------------

probe-topclk-6 ran the flow's own placement repair, detailed placement, tree stage and global
route on grt-31's global placement, with both fixes and one thread:

.. list-table::
   :header-rows: 1

   * - 
     - grt-31
     - probe-topclk-6
   * - Placement repair: slew violations, buffers
     - 230, 395
     - 1,893, 3,876
   * - Tree stage: groups after balancing
     - 642.8 to 707.1 ps
     - 605.9 to 674.9 ps
   * - Global-route slew repair: violations, buffers, time
     - 3,196, 2,636, 64 min
     - 1,020, 1,041, 19 min
   * - Setup endpoints before setup repair
     - 248
     - 89
   * - Setup WNS, TNS, endpoints after repair
     - -51.9 ps, -0.716 ns, 38
     - -99.3 ps, -0.290 ns, 11
   * - ``u_bank0`` ``wr_data``: worst slack, endpoints under zero
     - -51.9 ps, 27
     - -11.6 ps, 2
   * - ``wr_data`` pins over 320 ps
     - 1,563
     - 20
   * - Registers: earliest, mean, latest
     - 614.0, 700.4, 801.9 ps
     - 607.1, 642.3, 740.5 ps
   * - Worst south trunk net: wire, slew
     - 132.0, 394.9 ps
     - 37.4, 115.7 ps
   * - Trunk and tap loads over 60 ps at TT (worst)
     - 112 (388.2 ps)
     - 14 (110.2 ps)
   * - ``clk`` register and partition pins over 60 ps at TT (worst)
     - 3 (66.9 ps)
     - 5 (67.8 ps)
   * - Hold WNS, endpoints (before the routed hold repair)
     - -40.5 ps, 254
     - -12.7 ps, 64
   * - Global route stage: time, peak memory
     - 2 h 7 min on 8 threads, 3.4 GB
     - 1 h 9 min on 1 thread, 3.4 GB

The registers arrive 58 ps earlier on average and 61 ps earlier at the latest, and
``u_bank0``'s class is nearly closed. The worst path moved to ``u_bank3``. It runs from a
``u_steer`` register in ``u_bank0``'s column at 619.1 ps, and one leg of its repeater chain is a
240 um two-pin net under the partition row that the router put mostly on M2 (181 um). That leg
takes 232.8 ps of wire and reaches 709 ps of slew::

    u_steer.wr_data[13]$_DFF_P_/CLK                       619.12
    place30905/Y (BUFx6f_ASAP7_75t_SL)   50.9 fF         1007.05
    place30903/A               slew 699.0  +232.8 wire   1239.85
    u_bank3/wr_data[13]                                  1594.82
    u_bank3/clk  behind clkbalance_3 (BUFx2, 15.9 fF, slew 101.2)
    slack (VIOLATED)                                      -99.30

Global-route repair estimates a new buffer's wires on the signal layers' average and not on the
route, so it found the leg within the limit and left it. 137 slew violations remain, and of the
24 partition pins among them, ``rcmd_node[5]`` at the four banks is the worst (998.8 ps).

Long legs
---------

A maximum wire length for the global route's slew repair was probed on probe-topclk-6's
database, with the flow's slew repair, an incremental route and its setup repair run again
(``runs/probes/top_wire_length.tcl``):

.. list-table::
   :header-rows: 1

   * - Step (probe-topclk-8, 200 um)
     - Setup WNS, TNS
     - Endpoints
     - ``wr_data``: worst slack, pins over 320 ps
     - Slew violations
   * - probe-topclk-6
     - -99.3 ps, -0.271 ns
     - 10
     - -99.3 ps, 20
     - 137
   * - slew repair: 138 long wires, 232 buffers in 373 nets
     - -227.6 ps, -0.802 ns
     - 27
     - -67.8 ps, 0
     - 106
   * - setup repair: 28 buffers in, 46 out, 198 resized
     - -148.2 ps, -0.198 ns
     - 4
     - -39.9 ps, 7
     - 122

At 120 um (probe-topclk-7) slew repair found 4,234 long wires and inserted 4,357 buffers
(RSZ-0065 warns below 151 um). Before setup repair the write data read -126.1 ps on 64 endpoints
at ``u_bank3`` and the design -237.9 ps (TNS -3.355 ns, 89 endpoints). The incremental route
after setup repair then stopped with congestion (GRT-0116), so that probe has no final figure.

At 200 um the write data gained 59 ps, but a scan path from ``scan_in[12]`` to
``u_pt_stage2`` crossed ``u_bank1``, took its new buffer at the far side of the partition and
read -150.0 ps on the written database, with 332 ps on the wire across the bank. Setup repair
also took out buffers that slew repair had put in, so write-data pins went over the limit
again. The setting therefore stays off. Note that probe-topclk-6's database, read again, gives
-0.271 ns and 10 endpoints where its stage reported -0.290 ns and 11.

Resistance-aware global route
-----------------------------

probe-topclk-10 ran the flow's global route stage again on probe-topclk-6's tree stage, with
the same scripts, views and single thread, and with ``ENABLE_RESISTANCE_AWARE = 1`` (the flow's
``global_route -resistance_aware``), which weighs each layer's resistance for the nets that
timing finds critical. The figures after the stage, read the same way on both databases
(global-route parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - 
     - probe-topclk-6
     - probe-topclk-10
   * - Global-route slew repair: violations, buffers
     - 1,020, 1,041
     - 627, 598
   * - Setup endpoints before setup repair
     - 89
     - 3 (worst -24.4 ps)
   * - Setup WNS, TNS after repair
     - -99.3 ps, -0.271 ns
     - +0.8 ps, 0
   * - ``wr_data``: worst slack, pins over 320 ps
     - -99.3 ps (``u_bank3``), 20
     - +0.8 ps (``u_bank3``), 0
   * - Slew violations
     - 137
     - 52
   * - Hold WNS, endpoints
     - -12.7 ps, 64
     - -15.1 ps, 2
   * - Registers: earliest, mean, latest
     - 607.1, 642.3, 740.5 ps
     - 570.2, 618.0, 719.8 ps
   * - Demand on M2, M3, M4, M5, M6, M7
     - 45.6, 17.7, 42.6, 12.0, 24.5, 1.9%
     - 45.6, 12.5, 37.8, 9.0, 31.7, 2.3%
   * - Stage time on one thread, peak memory
     - 1 h 9 min, 3.4 GB
     - 1 h 43 min, 3.4 GB

The write-data legs into ``u_bank3`` are now about 99 um long, each behind a BUFx12f, and the
worst of them still runs 90 um on M2 (``wr_data[30]``, 154 ps of slew). The setting is taken
into the top's configuration. It was not tried with a detailed route, and the partitions, whose
routes are made, do not use it.

Not done
--------

- No detailed route, extraction or sign-off has seen either fix. Probes 1 to 4 and 9 route
  without pin access, so their routes differ a little from the flow's.
- The M2 routes of the trunk nets in grt-31 were not reproduced, so their cause in the router is
  not known.
- A balance target taken from the partitions' port registers and a repair of clock nets on
  global-route parasitics before balancing were not tried. The north trunk nets still carry an
  unbuffered link of about 170 um over their partition (up to 44.4 ps of wire and 140 ps of slew
  on probe-topclk-4).
- A partition pin with a balance chain hangs on a BUFx2 (``u_bank3/clk`` at 101 ps of slew in
  probe-topclk-6). A BUFx12 next to the pin in place of the BUFx2 was probed on the taps' tree
  stage (probe-topclk-9, global route without repair). The clock pins over 60 ps at TT fell
  from 11 to 0, but the banks' pins came 10 to 35 ps earlier (``u_bank3`` 376.3 ps in place
  of 408.7 ps), which the write data into ``u_bank3`` would lose, and the latest register rose
  from 739.8 to 761.5 ps. The change was not kept.
- Hold at the global route (-12.7 ps on 64 endpoints in probe-topclk-6) was not repaired,
  since the flow repairs hold after the tree only.
