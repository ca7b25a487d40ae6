Fourth pass
===========

The fourth pass rebuilds every level from an empty build folder with the frozen RTL and the
third pass's floorplans. Synthesis, placement and the clock trees of both partitions repeated
the third pass exactly (the same cell counts and hold buffer counts, runs synth-14 to cts-15).
It changes four things after the tree:

- Repair at global route in the bank and the top (``SKIP_INCREMENTAL_REPAIR = 0``). Without it
  the third pass read -250.7 ps (bank, grt-8) and -1,188.7 ps (top, grt-10) with global-route
  parasitics.
- The top's global route types the partitions' masters CORE (``WGS_GRT_PARTITIONS_AS_CELLS``),
  so that nets across a partition may use M7 over it (Third pass, The top).
- The bank's detailed route stops after 25 iterations (``DETAILED_ROUTE_END_ITERATION``); the
  second pass's route stood at 10 violations from its 12th iteration on (route-3).
- A threshold-voltage ECO on the routed database (``flow/scripts/vt_eco.tcl``, ``make
  bank-vt-eco`` and ``resv-vt-eco``). In the platform's LEF an LVT cell and its SLVT twin differ
  only in the implant layer, so cells on the paths that still miss setup go to SLVT without a
  wire changing and without a reroute. A swap that leaves a hold path at the fast corner under
  the flow's hold margin is taken back. The partitions now hand off this variant (``vt``).

Figures are from the flow's own reports at the slow corner unless a line says otherwise.

The reservation partition
-------------------------

``wgs_resv`` routed in 37.6 min on 7 threads to no violations (route-8, 17.9 GB peak). The
whole sign-off run on it (signoff-8) failed slack only: setup -10.4 ps on four endpoints, from
``cfg_valid_q`` into the enables of the configuration table's cloned gates. The flow, with the
committed SDC and the final SPEF at both corners, read the same -10.4 ps.

The threshold-voltage ECO (vt-1) swapped 28 cells on the failing paths, took one back for hold,
and reached +6.1 ps in one round, against its aim of +5 ps. Sign-off on the result (signoff-9)::

    SIGNOFF OPEN wgs_resv (not signed off): 26 passed; open: clocks, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass (signoff-7)
     - Fourth pass (signoff-9)
   * - slack
     - setup +6.1 ps, hold +3.7 ps
     - setup +6.1 ps, hold +4.4 ps
   * - clocks
     - 315 of 5,404 pins over 60 ps at TT, worst 102.3 ps
     - 37 of 5,404 pins over 60 ps at TT, worst 99.5 ps
   * - goals
     - die area 16,617 um2 against 14,896 um2
     - the same
   * - power
     - 15.9 mW
     - 16.4 mW (estimate: the SRAM's power is what its Liberty and the limits state)

The reservation loop has 105.1 ps routed into ``u_ledger.free[335]`` (loop-3), against the
100 ps kept for B0 (review finding DR-8). ``make scan-shift`` (two chains of 2,702 flops) and
``make reset-sim`` (no X on the five control output bits) pass on the handed-off netlist.

A script over the final database at TT with the flow's SPEF also counted 37 clock pins over
60 ps, behind ten cloned gates (ICGx4, 8 flops each): six of the configuration table's and four
of the batch table's. ``clone_gates.tcl`` halves a gate's flops by place until each group
holds at most 8, which bounds a group's count but not its extent; the extent of these ten
groups was not measured. This is for the next placement of ``wgs_resv``.

The queue bank
--------------

The bank's global route (grt-13, 1 h 22 min) ended without overflow. Its repair first took
setup from -239.8 to +0.2 ps, with the worst path into ``u_sram3``'s write data. Hold repair
then ran for 46 minutes over 1,377 endpoints and stopped at -28.7 ps against its 10 ps margin
(RSZ-0064), and left setup at -117.7 ps on 16 endpoints (TNS -0.41 ns), 2 hold endpoints and
60 slew misses.

The detailed route (route-9) took 1 h 38 min on 8 threads and 22.3 GB, and ended with no
violations: 30,887 after the first iteration, 1,416 after the third and none after the 17th
report. The bank is routed clean for the first time. With the final SPEF the flow read setup
-107.7 ps and TNS -12.6 ns. The threshold-voltage ECO (vt-2) swapped 1,424 cells in seven
rounds, 1,384 of them in the first, and reached -23.2 ps (TNS -68 ps) with hold unchanged at
-26.3 ps; the worst path left, from ``lane_node[5]`` into a write buffer entry, is SLVT from
end to end but for the clock tree.

The whole sign-off run on the result (signoff-10, 55 min, 43 of them in exceptions)::

    SIGNOFF FAIL wgs_bank (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result (signoff-10)
   * - slack
     - setup -23.2 ps on 12 endpoints; hold -26.3 ps at FF on one scan input
       (``u_wbuf.g_column[3].g_row[4].record[86]/SI``), which the global route's hold repair
       left at -28.7 ps against its margin
   * - clocks
     - 430 of 9,138 clock pins over 60 ps at TT, worst 336.9 ps; port register skew 113.7 ps
       at SS against 55.6 ps (231 of 1,384 port registers over)
   * - electrical
     - 102 pins over the 320 ps slew limit at SS, worst 546.7 ps
   * - passed
     - DRC, LVS, routing, mutants, gate-level simulation, IR drop, equivalence, the die-area
       goal (28,382 um2 against 29,520 um2), and the rest
   * - power
     - 49.2 mW (estimate: the SRAMs' power is what their Liberty and the limits state)

A script over the final database at TT with the flow's SPEF counted the same 430 clock pins:
276 behind 28 of the write buffer's gate clones, 16 flops each (``WGS_GATE_SINKS = 16``), 16
behind one clone of the read stage's output gate, and 138 behind 15 of the node table's region
gates, uncloned with 13 flops each. In
``wgs_resv`` the step from 16 to 8 flops took the count from 317 to 37; the bank's next
placement clones to 8 as well. ``make scan-shift`` (two chains, 4,569 shift cycles) and
``make reset-sim`` pass on the handed-off netlist.

The top
-------

The top was placed (top-place-7) and given its tree (cts-16, 12,535 hold buffers, setup WNS 0)
on the partitions' views of their trees. With the partitions typed CORE its global route ended
without overflow, with M7 at 2.16% of the demand (0.34% in grt-10) and 2,025,791 um of wire.
Repair at global route took setup from -384.1 ps (at ``u_bank0/wr_data[939]``, 112 endpoints) to
+0.02 ps. Hold repair then found 1,472 endpoints at -58.9 ps, input ports into the ingress
registers, and took about 13 s an iteration: it had reached 100 endpoints after about 20
minutes, and was stopped (grt-14). The top's repair at global route now mends setup only
(``WGS_GRT_REPAIR = setup``); hold rests on the repair after the tree and on the routed
database.

Global route again with setup-only repair (grt-15, 46 min) ended without overflow. Its stage
report reads setup -17.9 ps on 2 endpoints, hold -58.7 ps on 804 endpoints (input ports into
the ingress registers, not repaired at this stage) and 269 slew misses. The detailed route
runs on 6 threads from this database.

A probe on the top's global-route database (``runs/probes/top_hold.tcl``) timed the same design with
placement parasitics (clock nets on M5, as the tree stage estimates them) and with global-route
parasitics: hold moved from -11.4 to -58.7 ps, and the clock arrival at 51 of ``u_ingress3``'s
registers from a mean of 649.5 to 718.5 ps (rise, latest of the two corners). The tree stage's
hold repair at the input ports counts on a clock about 70 ps earlier than the routed tree
gives; the shader-engine inputs' hold budgets then run short by about that much.

The detailed route on 6 threads (route-10) took 2 h 33 min and 37.4 GB, the most of any level
so far: 14,935 violations after the first iteration, 13 after the fourth, and one from the
twelfth to the fiftieth, cleared in the last. The top has no routing violations.

With the partitions' final views (the threshold-voltage variants) the flow's final report of
the routed top reads setup -4.5 ps (TNS -7.5 ps) and hold -50.0 ps (TNS -14.7 ns). The top's
run started on the partitions' views of their trees, before they were routed, and the
partitions' final views were written while it ran; its layout therefore holds the bank's
abstract of the tree stage, whose obstructions differ from the final abstract's (sign-off's
``macros`` check, below). A top built by ``make signoff`` from an empty folder starts after the
partitions' hand-off and does not have this difference.

Flat timing
-----------

``make flat-timing`` on the three handed-off finals (flat-1, three sessions of about 7 GB)::

    Corner   Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Port skew  Result
    slow     func   -103.4     -1205.8    -43.5     -897.7    198.1      FAIL
    slow     shift  370.9      0.0        -43.5     -897.7    198.1      FAIL
    typical  func   10.2       0.0        -36.3     -5496.1   167.7      FAIL
    typical  shift  2062.9     0.0        -36.3     -5496.1   167.7      FAIL
    fast     func   88.3       0.0        -45.3     -13738.7  151.3      FAIL
    fast     shift  2863.3     0.0        -45.3     -13738.7  151.3      FAIL

No endpoint is unconstrained and no net lacks parasitics. The worst setup paths run from the
top's steering registers (``u_steer.wr_data``) into the banks' lane registers, -103.4 ps flat
against -4.5 ps in the top's own run on the views. The flat run times each lane register at its
own clock arrival, where the top's run on the views counts from the arcs' mean arrival at the
bank's port registers (262.6 ps at SS); the arrival at these lane registers was not read out. The worst port skew, 198.1 ps, is between the
bank's read data registers (clocked at up to 691.6 ps flat) and the top's egress registers
(493.4 ps). The hold misses are the scan inputs of the egress and steering registers and the
shader-engine inputs into the ingress registers.

Sign-off of the top
-------------------

The whole run on the routed top (signoff-11, 8 cores) had not ended when the session stopped:
its drc check had judged 322 windows of the GDS after 40 minutes and was still running, so
the run gave no verdict line and recorded no figures. Up to then it passed routing, lock, size, structure, design,
equivalence, placement, grid, parasitics, corners, coverage, bench, RTL, gate-level
simulation, power, exceptions, SDC and mutants. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (signoff-11)
   * - crossings
     - 83 crossings unlisted: the configuration named the register handshake's nets
       (``cross_req`` and the rest), where the final netlist names the launching registers
       (``u_regif.cross_req``, ``u_cfg.cross_ack``, ...), and ``u_resv.rcmd_node[5]``, tied low
       inside ``wgs_resv``, read as asynchronous. With the entries named by their registers and
       the constant bit listed as static, ``signoff run --only crossings`` passes on the same
       layout.
   * - slack
     - setup -4.5 ps on 2 endpoints; hold -43.5 ps at SS, -36.3 ps at TT, -40.9 ps at FF (608
       endpoints), on scan inputs of the egress and steering registers and on the
       shader-engine inputs into the ingress registers
   * - clocks
     - port register skew 183.8 ps at SS against 55.6 ps (1,223 of 3,439 port registers);
       3 clock pins over 60 ps at TT
   * - electrical
     - 349 pins over the 320 ps slew limit at SS, worst 585.3 ps; one pin 0.1 fF over its
       capacitance limit at FF
   * - constrained
     - ``u_bank0`` to ``u_bank3``'s ``rcmd_node[5]`` unconstrained (the tied bit above)
   * - macros
     - the bank's abstract in the layout is the tree stage's, not the final one
   * - ir
     - static drop 4.98% (VDD) and 5.39% (VSS) against the top's share of 2%, from the bumps
   * - lvs
     - 4 shorts, three of them from top nets into ``u_bank0``, ``u_bank1`` and ``u_bank3``; not
       yet traced
