Fifteenth pass
==============

The fifteenth pass closed the slew of ``wgs_resv`` A0 at FF on the current RTL with a second
pass of the route repair, and ran the bank's second route again from its start. It ran on the
machine of the fourteenth pass with its build folder kept. Figures are at the slow corner
unless a line says otherwise.

``wgs_resv`` A0: slew at FF
---------------------------

The fourteenth pass ended with ``wgs_resv`` A0 (route-31) passing the sign-off command's
timing checks and failing electrical on five pins at FF, each 320.7 ps against 320 ps
(signoff-33), and with a 5% slew margin for the buffering of the route repair
(``repair_design -slew_margin 5``) written but not run.

That margin did not serve. On the same threshold ECO (as vt-17), ``repair_design`` with the
margin found two slew violations and inserted one buffer in two nets, and left all 40 pins of the
completed node's decode net as they were (rt-9)::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO FLW-0759] After buffering for slew and capacitance: setup WNS -40.5 ps, TNS -769.0 ps, hold WNS 7.1 ps, 40 slew and 0 capacitance violations.

Without it the same call found one and cleared the 40 pins (rt-8, and rt-10 below). Why the
margin changes the choice was not found. The run was stopped in its route, the margin was taken
out, and the pass without it ran again: rt-10 repeated rt-8 line for line (51 cells new,
resized or moved, 99 nets) and its route, route-32, repeated route-31 (862, 65, 48, 4, 4 and 0
violations).

A probe (not committed) read the five pins on route-32 in the flow's own session, on the flow's
extraction, and in a session with sign-off's FF libraries, sign-off's extraction and the
partition's constraints:

- The five pins, and 61 more, are loads of ``net5067``, driven by ``wire5068``, a BUFx16f that
  the repair had added beside ``place4053`` at y = 64.8 um. The loads stand in a column from
  y = 78.8 to 124.5 um and x = 31.8 to 36.4 um; the net carries 55.5 fF.
- At FF the driver's output slew is 6.8 ps and the far pins read 320.3 ps: the slew is the
  wire's, not the driver's.
- The flow's session reads the same pins at 300 ps at its slow corner and 289 ps at its fast
  one. The three corners' extractions are the same file at sign-off, so the difference lies
  in the delay calculation with the FF libraries, which was not looked into further.

A second pass of the repair at 304 ps (5% under the limit) then found one pin over, upsized
one driver and left ``net5067`` alone (rt-11). At 288 ps (10% under) the session counts 24
pins; the driver rounds upsize two drivers and leave 19, all on ``net5067``, and
``repair_design`` finds the net and changes nothing (a probe of the same script with its
output written elsewhere).

So the flow now takes a second pass of the stage on wgs_resv's repaired route
(``make resv-route-slew`` restarts there): the route is extracted again; against a session
limit of 288 ps (``WGS_ROUTE_SLEW_LIMIT``) drivers grow; a buffer or inverter that is still over
and cannot grow moves to the median of its loads (``WGS_ROUTE_MOVE_DRIVERS``); legalization
places it; and the nets of the cells that changed are routed again (rt-12)::

    [INFO FLW-0748] wire5068 (BUFx16f_ASAP7_75t_L) moves 41.7 um to the middle of its 66 loads.
    [INFO FLW-0757] 8 cells new, resized or moved (2 for slew), 0 of another flavour only, 1 sizes held back, 25 nets to route again. Estimate: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 10.1 ps, 19 slew and 0 capacitance violations.

The moved net keeps its old extraction until it is routed, so the estimate still counts its
19 pins.

The route of that pass (route-33) did not end clean. Its first attempt went from 205 to 18
violations and stopped on DRT-1231 at ``u_ledger.reserved[11]``'s D pin; the handler in
``eco_route.tcl`` cleared 55 more nets, and the second attempt ended at 18 violations, 14 of
them metal spacing on M1 and M2 between the clock trunk nets (``clknet_0_clk``,
``clknet_1_0_0_clk``, ``clknet_1_1_0_clk``) and signal or supply wires. The third attempt, with
the 12 signal nets of those violations cleared, ended at the same 18 (121, 27, 21, then 18 for
40 iterations), and the script stopped with FLW-0733. The DRT-1231 handler clears the clock nets
on the cells round the pin, so the trunk was routed again among the kept wires, and the retry
after leftover violations clears signal nets only, so the trunk's violations stay. That reading
is from the route's violation report and the script's code; it was not tested. The legalization
after the move also fell back to its wide search (500 sites and 100 rows), which moved seven
more cells.

``make resv-route-slew`` restarts from route-32, which the stopped route left in place. So
``wgs_resv`` A0 on the current RTL is not yet signed off: its last whole run is signoff-32
(route-30, all but electrical passed), and its last layout checks signoff-33 (route-31, 5 pins
0.7 ps over at FF).

The bank's second route
-----------------------

``make bank-route-again`` ran the bank's second, whole route from its start on the sizing of
rt-7, on eight threads beside ``wgs_resv``'s runs (route-34). It repeated the fourteenth pass's
attempt count for count to its ninth iteration (35,323, 5,782, 3,757, 958, 433, 307, 262, 221,
148 and 119 violations) and then ended: 86, 14, 12, 12, 2, 1, 1, 1, 1, 1, 1 and 0 after its
21st iteration. Pin access took 58 min and the detailed route 3 h 46 min, at 21.5 GB at its
peak, with 808,985 um of wire. No clock net lost its wires. ``make bank-route-again-finish``
then filled, reported, streamed and handed it off with views.

The flow's finish report reads -71.7 ps (TNS -0.072 ns) on one endpoint, the path of route-29::

    place12308/Y (BUFx4f_ASAP7_75t_SL)       79.24 fF   50.84   35.48   833.78 v
    _57481_/B (OR3x2_ASAP7_75t_SL)                    1068.24  357.98  1191.76 v
    u_read.rd_data[63]$_DFF_P_/D                                       1421.34 v   -71.7 slack

The repair on route-29's extraction upsized ``place12308`` from BUFx2 to BUFx4f and
estimated +10.6 ps, but did not buffer the net, and the net is as long as before: a single
load 80 um away across ``u_sram7`` and ``u_sram2``, at 79.2 fF, about 1 fF per um of
distance, which points to a detour round the SRAMs (not measured). Moving the driver does not
serve a net of one load; a repeater on the route's own path does, and that is the next step.
The report counts 31 slew pins and no capacitance pin.

The routed picture, doc/images/wgs_bank_routed.png, is drawn from route-34's final layout.

Routed, the bank's standard-cell utilization on the plan's basis is 46.8% (7,586.6 um2 of
standard cells, taps included, over 16,214.3 um2 of core less the SRAMs, read from route-34's
final database), 0.3 points over its 45% +/- 1.5; it was 45.3% after the tree (cts-46), before
the repairs at global route added 879 slew buffers and 84 hold buffers (grt-36).

The sign-off command's layout timing checks on the handed-off bank (signoff-34: ``--only
parasitics,electrical,slack,corners,routing,clocks``) read setup -71.7 ps at SS on that one
endpoint of 21,596, hold passing at every corner and mode, and 31 slew pins at SS (28 at TT and
FF), worst 1,092 ps at ``_57481_/B`` and next 551.5 ps at ``_40282_/A1``, with no
capacitance pin. Parasitics, corners and routing pass. Its clocks check had not ended after 40 minutes
when the pass landed, so the bank's clock figures are still those of signoff-27.

Not done in this pass
---------------------

- ``wgs_resv`` A0's route of the second repair pass, clean, and its whole sign-off run; ``make
  resv-route-slew`` restarts from route-32. Either the DRT-1231 handler keeps the clock nets
  or the retry clears the clock nets in leftover violations too.
- B0 on the current A0: it waits for the A0 that is signed off.
- The bank: a repeater on ``net12307`` along its routed path, or a placement that keeps the read
  mux of ``rd_data[63]`` nearer ``u_sram7``, then its whole sign-off run. The 30 other slew
  pins were not looked at one by one.
- The top on the current RTL at A0 and B0, on the bank's routed views that this pass handed off,
  flat timing, ``make handoff`` and ``make signoff`` as a whole.
