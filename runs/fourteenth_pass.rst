Fourteenth pass
===============

The fourteenth pass removed the growth of ``wgs_resv`` that the enabling write's hold had
brought, laid out ``wgs_resv`` A0 again on that RTL, and ran the bank's second route. It ran on
the machine of the thirteenth pass with its build folder kept. Figures are at the slow corner
unless a line says otherwise.

The enabling write's wait
-------------------------

Since the twelfth pass, a ``NODE_CTRL`` write that enables a node waits until the node's
launched records have been read (interface, Node control). ``u_cfg`` judged that with an
equality test of ``committed`` against ``unbatched`` at each of the 32 nodes, gated by the
written node. Synthesized alone with yosys's generic gates (a probe, not the flow), ``u_cfg``
gives 5,333 cells with those tests, 4,415 with the wait judged as always met, and 5,187 with the
two counts of the written node taken through a 32-way select each: the tests were most of the
624 cells by which the partition had grown (47,289 to 47,913 synthesized cells).

The waiting write has the register bus to itself: ``wgs_top_cfg`` starts an access only when
none is busy. So ``u_cfg`` now drives its read-back select with the written node while the write
waits. In the cycle after the write is taken the select carries field 7, and the written node's
unbatched count is kept; from the next cycle on it carries field 6, and the committed count is
compared with the kept count. That is the old test as long as the node's unbatched count stands
still during the wait, which holds because the node is disabled (no commits reach it) and held
(not picked, its built batch dropped, no launch). An assertion in ``u_cfg`` checks it in every
testbench run. The generic-gate probe gives 4,443 cells (runs/probes/cfg_wait_gates.sh), and the flow's synthesis of
``wgs_resv`` 47,288 cells (synth-24), against 47,913.

When the node has nothing in flight, the write is now answered one main-clock cycle later than
before, since the first comparison is a cycle later. When it waits, it is answered in the same
cycle as before.

Checks of the change:

- The bench passes 15 of 15 runs on A0 and on B0 (B0's RTL patch was regenerated, since its
  context in ``u_cfg`` moved; the change that it makes is the same).
- Two hand mutations of ``u_cfg``, each run on the ``latency,launch`` bench run: keeping the
  committed count in place of the unbatched one fires the new assertion (``unbatched count of
  node 12 moved while its enable waited``), and dropping the comparison fires the bank's
  assertion (``read of node 12 with zero occupancy``) in the case of an enable behind the reads
  of a launched batch.
- CI's early lines for ``wgs_resv`` and the top and for B0 pass on a clean clone (ci-7), and
  all five lines pass on a clean clone of the pass's last run commit in 19 min (ci-8).
- The sign-off command's function checks pass on the new RTL: ``wgs_resv_b0`` with mutants 26
  of 30 and 18 of 20, the survivors of signoff-31 (fn-1), and ``wgs_top`` with 28 of 30 and 19
  of 20, the survivors of ci-6 (fn-2).

``wgs_resv`` A0 on this RTL
---------------------------

``make resv-handoff`` ran from an empty build folder on seven threads beside the bank's second
route. The flow's standard-cell utilization (standard-cell area over the core less the SRAMs)
is 47.9% after the tree and 47.1% at global route, with 6,404.8 um2 of standard cells
(grt-37), against 48.6% and 47.8% (6,501.2 um2) on the earlier RTL (route-28). Global route
reads +0.2 ps setup and +10.1 ps hold.

The detailed route ended clean after seven iterations (14,283, 2,129, 1,480, 32, 4, 4 and 0
violations) in 1 h 2 min at 17.6 GB (route-30). Routed, the standard-cell utilization stays at
47.1%, inside the band of 46% +/- 1.5. The threshold ECO with its hold pass, as in the twelfth
pass (vt-17)::

    [INFO FLW-0960] routed: setup WNS -37.0 ps, TNS -417.3 ps, hold WNS 6.5 ps
    [INFO FLW-0960] round 1: 169 swapped, 0 taken back: setup WNS 19.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    [INFO FLW-0963] hold round 1: 58 swapped, 0 taken back: setup WNS 19.1 ps, TNS 0.0 ps (func); hold WNS 10.0 ps on 0 endpoints (scan ports free)
    [INFO FLW-0963] hold round 2: 4 swapped, 0 taken back: setup WNS 11.3 ps, TNS 0.0 ps (func); hold WNS 10.1 ps on 0 endpoints (scan ports free)

On the handed-off database the loop reads 109.5 ps into ``u_ledger.free[58]`` against the
100 ps margin (loop-6), and ``make scan-shift`` and ``make reset-sim`` pass. The views put the
335 port registers' clock arrival at 170.3 / 205.9 / 226.9 ps at SS (earliest, mean, latest;
rise), against 169.1 / 207.9 / 233.3 ps of the earlier A0 that the top and B0 were timed with.

The sign-off command failed this database on slew alone (signoff-32: 27 passed; setup +11.3
ps, hold +10.1 ps, mutants 26 of 30 and 17 of 20). All 40 pins over the 320 ps limit at SS are
loads of one net, ``net4052``: the completed node's decode (``_47398_``, a NOR2 of
``cpl_node_q``) into the select of the reserved counts, driven by ``place4053``, a BUFx10, on 66
loads spread over a 64 um column. The buffer's output slew is 19.4 ps; the wire brings 384.6 ps
to ``_48043_/A2``, 189.9 ps of wire delay on the way. Upsizing the driver does not help a
resistive wire, so ``wgs_resv`` now takes the repair on the route's own extraction after its
threshold ECO, as the bank does, with buffering (``route_timing.tcl``, ``WGS_ROUTE_BUFFERS``),
and the touched nets are routed again.

That repair read the route's own extraction with the route's constraints, which carry the
flow's loop bound of 961 ps, so it saw the loop at -40.5 ps as well as the 40 slew pins (rt-8)::

    [INFO FLW-0751] Routed database: setup WNS -40.5 ps, TNS -795.3 ps, hold WNS 7.1 ps, 40 slew and 0 capacitance violations.
    [INFO FLW-0754] Slew round 1: 0 drivers upsized. setup WNS -40.5 ps, TNS -795.3 ps, hold WNS 7.1 ps, 40 slew and 0 capacitance violations.
    [INFO FLW-0759] After buffering for slew and capacitance: setup WNS -40.5 ps, TNS -795.3 ps, hold WNS 7.1 ps, 0 slew and 0 capacitance violations.
    [INFO FLW-0756] Setup repair with buffers, legalized: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, 0 slew and 0 capacitance violations.
    [INFO FLW-0757] 51 cells new, resized or moved (0 for slew), 47 of another flavour only, 1 sizes held back, 99 nets to route again. Estimate: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, 0 slew and 0 capacitance violations.

The 99 nets were routed again with every other wire kept (route-31): 862, 65, 48, 4, 4 and 0
violations in about 1 h 9 min, since each of the router's first iterations walks the whole
partition. The finished database has 51,877 cells and 6,407.0 um2 of standard cells, 47.1%
utilization. The loop reads 156.2 ps (loop-7), and scan shift and the reset simulation pass on
its netlist. The port registers' clock arrival moves by at most 0.2 ps.

B0's ECO had started on vt-17 (b0-eco-3: 174 cells added, against 293 on the earlier A0) and
was stopped in its first route, since B0 must start from the A0 that is signed off.

A sign-off run of the checks that the repair could change (signoff-33: parasitics, electrical,
slack, corners, routing and clocks) passes all but electrical: setup +12.3 ps, hold +9.9 ps,
and 5 pins over the slew limit at FF, each 320.7 ps against 320 ps, loads of the buffered
decode net, with none at SS or TT. The repair times the slow corner alone, so the flow now
gives its buffering a 5% slew margin on ``wgs_resv`` (``ROUTE_SLEW_MARGIN_wgs_resv``,
``WGS_ROUTE_SLEW_MARGIN``); that has not run, since a new pass through the threshold ECO, the
repair and the route takes about 1 h 30 min. ``signoff/pending`` lists the five pins
(``wgs_resv:electrical``). The rest of the sign-off command's checks passed on route-30
(signoff-32), whose RTL is the same; they have not run on route-31.

Not done in this pass
---------------------

- ``wgs_resv`` A0's whole sign-off run on the current RTL, after the repair with its slew margin.
- B0 on that A0: its ECO, routes, threshold ECO and sign-off (b0-eco-3 was stopped).
- The bank's second route: it ran about 5 h 40 min beside the other runs, reached 119
  violations at its tenth iteration (route-29 took 26 iterations to end at 2), and was stopped
  when the pass landed. It needs a session of its own from its start.
- The top on the current RTL at A0 and B0, flat timing, ``make handoff`` and ``make signoff``
  as a whole.
