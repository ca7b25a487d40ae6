Third pass
==========

The third pass rebuilds every level from an empty build folder with the frozen RTL (f22b141)
and the second pass's floorplans. It changes three things ahead of the runs:

- Port buffers behind ``scan_in`` and ``scan_en``. The stitcher now takes each chain's first
  scan input from behind a buffer beside its port, and the spare flops take ``scan_en`` from
  behind the flow's port buffer (``buffered_input_net`` in ``scan_procs.tcl``). Sign-off had
  found ``scan_en`` and ``scan_in[1]`` meeting logic without a port buffer (signoff-6).
- The partitions' clock tree path arcs. ``write_timing_model`` gives each view a
  ``max_clock_tree_path`` over every register, and the top's tree builder balances its own
  registers against that arc. The views now carry the mean clock arrival at the registers that
  meet the ports in the max arc and the earliest in the min arc (``views.tcl``), since the
  partitions' port budgets count from the mean arrival. Views of a clock tree stage are also
  estimated after the clocks are defined, with the clock layer that the tree builder used; the
  second pass's views had estimated the clock nets as signal nets.
- ``wgs_resv``'s clock gates cloned to 16 flops instead of the whole gate (set at the end of
  the second pass, first run here).

Figures are from the flow's own reports at the slow corner unless a line says otherwise.

The reservation partition
-------------------------

With gates cloned to 16 flops, ``wgs_resv`` placed at WNS 0 (place-15), met setup after its
tree with 1,804 hold buffers and hold +7.3 ps (cts-11), and routed in 38 min on 7 threads to no
violations (route-4, 17.8 GB peak). On its final database with the extracted parasitics and the
committed SDC the reservation loop has 118.2 ps into ``u_ledger.free[335]`` (``make
resv-loop``, run loop-2), against the 100 ps kept for B0 (review finding DR-8), and the worst
setup path +6.1 ps.

The whole run (signoff-7, with ``--record``) ended::

    SIGNOFF FAIL wgs_resv (not signed off): 24 passed; failed: slack, electrical, goals;
      open: clocks

Slack and electrical failed only because their pending rows had nothing left under them: hold
is now +3.7 ps and every port has its buffer. The rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (signoff-6)
     - Third pass (signoff-7)
   * - slack
     - setup +17.1 ps, hold -1.4 ps on one scan input
     - setup +6.1 ps, hold +3.7 ps
   * - electrical
     - ``scan_en`` and ``scan_in[1]`` without port buffers
     - passed
   * - clocks
     - 2,352 of 5,404 clock pins over 60 ps of slew at TT, worst 223 ps
     - 315 of 5,404 pins over 60 ps at TT, worst 102.3 ps
   * - goals
     - (no goal)
     - die area 16,617 um2 against 14,896 um2 (196 x 76 um, the utilization target's outline)
   * - power
     - 15.5 mW
     - 15.9 mW (estimate: the SRAM's power is what its Liberty and the limits state)

A script over the final database (TT, extracted parasitics) grouped the clock pins over 60 ps
by their driver: all but a few sit behind the configuration table's gates
(``u_cfg.g_node[*].u_gate``), each an ICGx4 with exactly 16 flops, so not cloned, whose flops
spread over the partition; their drivers' slews are 57 to 78 ps. The batch gates, cloned to 8
flops, stay under 60 ps but for one. The gates are now cloned to 8 flops (``WGS_GATE_SINKS``),
which gave 482 gates in place of 290, 1,556 hold buffers, hold +6.9 ps after the tree
(cts-13), and a global route without overflow at +0.8 ps setup and +10.0 ps hold with
global-route parasitics (grt-11).

The queue bank
--------------

The bank placed at WNS 0 with 45,581 cells and 42.9% utilization (place-14) and met setup
after its tree (WNS 0.0 ps, from -3.2 ps in cts-6) with 7,232 hold buffers and hold +4.9 ps
(cts-10). Its global route ended without overflow after 20 extra iterations (grt-8, 21 min).

The global route's own report, with global-route parasitics, reads otherwise: setup WNS
-250.7 ps, TNS -26.8 ns over 899 endpoints, hold -18.8 ps, and 1,378 pins over their slew
limit. The bank's flow repairs nothing at global route (``SKIP_INCREMENTAL_REPAIR``), which
had left the misses to the routed ECO, and the ECO needs a full reroute (Second pass, Routed
ECO), so these misses were not seen before. The worst path ends on an SRAM's write data::

    place10318/Y (BUFx6f)           79.3 fF   slew  87.2   delay  60.5   1272.6
    u_sram5.u_macro/wd_in[73]                 slew 624.9   wire  278.4   1551.0
    slack                                                                -250.7

The driver stands in the channel west of ``u_sram2`` and feeds bit 73 of both ``u_sram2``
and ``u_sram5``, whose pins lie on their western edges at the same height, 99 um apart. Over an
SRAM only M5 and M6 are free, and M6 is the only horizontal one, so the route guide of this
net is about 490 um long: it leaves the row and comes back. A write bus that feeds two SRAMs of
one row from one driver needs a driver in each SRAM's channel, which repair after global route
would not give either; this is for the next floorplan of the bank.

The detailed route on 8 threads was killed by the kernel's out-of-memory killer after 32
minutes (route-5), while the top's detailed route (17 GB) and the sign-off run of ``wgs_resv``
ran beside it; the bank's router had reached 21.6 GB. It was started again from the global
route (route-7). Two detailed routes and a sign-off run do not fit in the machine's 47 GB.

The top
-------

The top was placed (top-place-6), given its tree (cts-12) and routed globally (grt-10) on the
partitions' views of their clock trees, written with the new clock tree path arcs. Its
placement met setup (WNS 0); the scan inputs of ``u_resv``, now on the north edge, no longer
limit it.

The bank's views give a mean clock arrival of 260.6 ps at its port registers at SS (earliest
194.5, latest 404.1 ps) and ``wgs_resv``'s 200.6 ps (165.0 to 229.7 ps). A script over the
top's tree database (SS, placement parasitics, M5 for the clock) read the partitions' clock
pins at 287 to 368 ps (banks) and 423 ps (``u_resv``), and the top's 4,883 register clock pins
at a mean of 618 ps (10% below 530 ps, 10% above 705 ps). The top's registers now sit at the
partitions' mean port register arrival (547 to 628 ps for the banks, 624 ps for ``u_resv``)
instead of about 130 ps behind it, as in the second pass (745 ps).

Hold after the tree still took 14,630 buffers (13,224 in cts-9), for hold +7.7 ps and setup
WNS 0. A count of the first cell that each buffer chain drives: 2,252 register data inputs,
3,029 buffers and inverters (port buffers and repair's buffers among them), 602 scan inputs
and 53 pins of ``u_resv``. The worst hold
paths before repair run from a bank's read data into the egress registers, and from the
shader-engine inputs into the ingress registers; a trace at FF of one of each showed the
cause: the top's own registers spread over about 230 ps (320 to 552 ps at FF), between gated
and ungated leaves and behind long-wire buffers that repair put on clock nets. The latency
offset was not what needed the buffers; the spread of the top's tree is.

Global route ended without overflow (grt-10, 14 min). Its own report with global-route
parasitics reads setup WNS -1,188.7 ps, TNS -388.6 ns, hold -378.6 ps and a slew miss of
1,545 ps, since the top, like the bank, repairs nothing at global route. The worst path shows
why: two nets whose ends lie just north and just south of ``u_resv``, 96 um apart over it, have
route guides of 564 um (the clock root net, from ``wire33067`` to ``clkbuf_regs_0_clk`` and
``delaybuf_0_clk``) and 598 um (``cfg_valid`` toward ``u_bank0``), both around ``u_resv`` and
neither on M7, which is the only layer the top owns over the partition. M7 carries 0.34% of the
global route's demand.

A probe global-routed these two nets alone on the top's tree database (every other signal net
removed):

.. list-table::
   :header-rows: 1

   * - Probe
     - Clock root net
     - ``cfg_valid`` net
   * - as built
     - 312 um, no M7
     - 293 um, no M7
   * - the top's M7 straps removed, or every supply wire removed
     - 312 um, no M7
     - 293 um, no M7
   * - ``u_resv``'s obstructions removed from its master
     - 312 um, no M7
     - 293 um, no M7
   * - ``u_resv`` removed, M1 to M6 obstructed over its outline
     - 114 um, over it on M7
     - 104 um, over it on M7
   * - ``u_resv``'s master typed CORE instead of BLOCK
     - 114 um, over it on M7
     - 104 um, over it on M7

The global router blocks M7 over a BLOCK master whatever its abstract holds, and the top owns
nothing else there. ``grt_pre.tcl`` can now type the partitions' masters CORE for the full
global route and BLOCK again at once, before repair, detailed placement and the detailed router
see them (``WGS_GRT_PARTITIONS_AS_CELLS``); the probe with it gave the 114 and 104 um routes
and left both masters BLOCK. It is not yet set in the top's flow, whose detailed route was
running on grt-10.
