Sixteenth pass
==============

The sixteenth pass mended the route of the route repair's second pass, ran that pass on
``wgs_resv`` A0 and on the bank, and took the top on the current RTL through global route. It
ran on the machine of the fifteenth pass with its build folder kept. Figures are at the slow
corner unless a line says otherwise.

The second repair pass and its route
------------------------------------

route-33 of the fifteenth pass ended at 18 violations against three clock trunk nets that the
route's pin-access handler had cleared and the router had laid again. Three changes went into
the scripts before any run of this pass:

- ``eco_route.tcl``: the handler for DRT-1231 ("Pin ... does not have access point") clears the
  signal nets on the cells round that pin and no longer their clock nets, and the retry after
  leftover violations clears signal nets alone, both unless ``WGS_ECO_CLEAR_CLOCKS = 1``.
- ``route_timing.tcl``: the legalization after the repair locks every cell that the stage did
  not add, resize or move, so that only those move (rt-12 moved seven neighbours of the moved
  buffer, and their nets lost their wires). If the changed cells find no room, the neighbours
  are freed and FLW-0996 says so; no run of this pass printed it.
- ``route_timing.tcl``: a single-load buffer that is moved for slew goes halfway between the
  driver of its input and its load, as a repeater, where the median of its loads was the load
  itself (rt-14 below). Lines of the slew report that name a port are read as well; the bank's
  first run stopped on one (FLW-0753: 110 lines read where the timer counted 111).

The bank takes the second pass too (``make bank-route-slew``, ``ROUTE_SLEW_LIMIT_wgs_bank`` =
288 ps), with buffering, since its first pass only resizes in place and left ``place12308`` on
an 80 um read-data net.

``wgs_resv`` A0
~~~~~~~~~~~~~~~

rt-13 repeated rt-12 up to the legalization, and with the locks changed 4 cells in place of 8,
so 12 nets in place of 25 went to the route::

    [INFO FLW-0748] wire5068 (BUFx16f_ASAP7_75t_L) moves 41.7 um towards the middle of its 66 loads.
    [INFO FLW-0757] 4 cells new, resized or moved (2 for slew), 0 of another flavour only, 1 sizes held back, 12 nets to route again. Estimate: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 10.1 ps, 19 slew and 0 capacitance violations.

rt-13 ran the script before the port and single-load changes; neither applies to
``wgs_resv``'s pass (no port line in its report, and the moved buffer has 66 loads).

Its route, around the kept wires as before (route-35), repeated route-33's course: the first
attempt went to 114, 12 and 15 violations and stopped on DRT-1231 at the same pin,
``u_ledger.reserved[11]``'s D pin at (28.8, 50.0) um, far from the moved buffer at (34.0,
103.4) um. The handler cleared 52 signal nets and kept the clock nets, and the second attempt
went 311, 35, 16 and 16 (metal spacing on M1 and M2, end of line, one cut spacing on V4).
route-33 had held its 18 for 40 iterations, so the run was stopped by hand. Why a route of 12
nets around kept wires loses that pin's access, where the 99 nets of route-32 did not, was not
found.

So the second pass now routes the whole partition again (``WGS_ECO_ROUTE_ALL``), as the
bank's routes and B0's do, and ``make resv-route-slew-again`` restarts at that route on the
sizing of rt-13. Its route (route-37) cleared 48,079 nets, kept the 865 routed clock nets and
lost none, and went 14,729, 1,593, 963, 33, 1, 1 and 0 violations in 1 h 27 min of detailed
route after pin access, at 16.3 GB, with 350,386 um of wire. The flow then filled, reported,
streamed and handed it off with views. The flow's finish report reads +1.5 ps of setup slack
against its constraints, which bound the loop 150 ps under the period. The standard-cell
utilization is 47.1% (6,407.05 um2 of standard cells, 51,876 cells), inside 46% +/- 1.5.

On that hand-off:

- ``make resv-loop`` reads 151.5 ps into ``u_ledger.free[59]`` against the 100 ps margin
  (loop-8), and ``make scan-shift`` and ``make reset-sim LEVEL=wgs_resv`` pass (16 s and 12 s).
- The sign-off command's layout checks (signoff-35: ``--only
  parasitics,electrical,slack,corners,routing,clocks``) pass every item but the pending row
  ``wgs_resv:electrical``, under which nothing fails any more: no pin is over the slew limit at
  any corner, the worst 278.4 ps at ``place4158/A`` at SS and 236.9 ps at FF (320.7 ps before).
  Setup is +19.3 ps at SS, hold +9.7 ps at FF, port register skew 31.3 ps. The row was removed.

The whole sign-off run on the same hand-off then ended SIGNOFF PASS (signoff-37, 28 checks
passed, 12 min on 12 cores): setup +19.3 ps at SS, hold +9.7 ps at FF, 45,014 cells against
54,000, 16.82 mW at TT on the workload run, static drop 0.43% on VDD and 0.52% on VSS against
1%, 100% of lines and branches covered, and mutants 26 of 30 and 17 of 20 caught, with the same
seven survivors as the twelfth pass lists. A first whole run (signoff-36) was stopped once its
electrical check had failed on the stale row. So ``wgs_resv`` A0 is signed off on the current
RTL. The routed picture, doc/images/wgs_resv_routed.png, is drawn from route-37's final
layout, and runs/excerpts/signoff-37_wgs_resv.txt holds the run's worst setup and hold paths
(``scripts/path_excerpt.py`` on the run's folder, since ``make path-excerpt`` reads the
default folder ``build/signoff/wgs_resv``).

The bank
~~~~~~~~

The first run of the bank's pass (rt-14) read 111 slew pins at 288 ps, upsized 14 drivers
(72 pins left), and ``repair_design`` put 9 buffers on 20 nets (49 left). Then ten buffers
that could grow no more moved to the median of their loads, and five of them had one load, so
they moved onto it: ``place12308`` 80.3 um, next to ``_57481_``. That moves the whole wire to
the buffer's input net, which for ``place12308`` is ``u_sram7``'s read data pin. The run was
stopped before its route, and the rule became halfway between the input's driver and the load.
rt-15 then moved ``place12308`` 40.3 um and the other single-load buffers 29.8 to 57.1 um,
repaired setup by two resizes and hold by 17 buffers, and sent 47 changed cells and 115 nets
to the route. The bank's configuration clears every signal wire for that route
(``WGS_ECO_ROUTE_ALL``), as route-34 did, so it is a whole route of the bank again.

Its route, the whole bank again on eight threads (route-36), was killed by the kernel's
out-of-memory handler 1 h 46 min in, at 21.2 GB in its first iteration, when a CI run (ci-9)
was started beside it and ``wgs_resv``'s route. A whole route of the bank takes about 4 h 45 min
(route-34), so it was not started again in this pass; ``make bank-route-slew-again`` restarts
there on rt-15's sizing. The estimate of rt-15 says little about the route: moved nets keep
their old extraction until they are routed, and rt-7's estimate of +10.6 ps read -71.7 ps once
routed.

The top on the current RTL
--------------------------

``make top-grt`` ran from synthesis on the current RTL (the top's ``node_valid`` strobe of the
twelfth pass), on eight threads at low priority beside both partitions' routes. It read the
bank's views of route-34 and ``wgs_resv``'s of route-31 from a copy outside the build folder,
given as ``WGS_BANK_VIEWS`` and ``WGS_RESV_VIEWS``, so that this pass's hand-offs would not
change them during the run. Synthesis gave 14,601 cells. The tree (cts-56) balanced 266 clock
groups from 320.9 to 624.1 ps to means of 607.2 to 659.4 ps with 2,453 buffers, and hold
repair added 3,545 buffers. The global route (grt-38) ended with no overflow; after 623 slew
buffers and setup repair it reads -0.35 ps on one endpoint (``u_steer.wr_data[31]`` into
``u_bank3``), hold -3.1 ps on two, and 86 slew pins. The four worst are the banks'
``rcmd_node[5]`` pins, 501 to 1,042 ps: that port bit is a constant 0 in ``wgs_resv`` (node
numbers need five bits at 32 nodes), driven by a BUFx2 from a tie cell, and the top's repair
did not buffer the net to the four banks. Why the repair left it was not looked into.

Its detailed route (route-38) started beside ``wgs_resv``'s route once the bank's had been
killed. Pin access took 4 min, and the first iteration stood at 18,529 violations at 90% after
1 h 31 min, at 20.2 GB (route-15 on the first floorplan ended its first iteration at 16,776).
It could not end before the pass landed and slowed ``wgs_resv``'s route beside it, so it was
stopped by hand. The top has still not been routed on its second floorplan.

Not done in this pass
---------------------

- The bank's whole route of the second pass (``make bank-route-slew-again``, about 4 h 45 min on
  eight threads and 21.5 GB, with nothing else large beside it), then its whole sign-off run.
- B0 on the A0 of this pass: the ECO, both routes and the threshold ECO take about five hours,
  and were not started.
- The top: ``rcmd_node[5]``, the constant bit of ``wgs_resv``'s port, needs buffering to the
  four banks; then the detailed route on the second floorplan (about 37 GB beside nothing else
  large), the top at B0, flat timing, ``make handoff`` and ``make signoff`` as a whole.
- Why a route of a few nets around kept wires loses pin access at ``u_ledger.reserved[11]``.
- CI memory: a CI run took the machine past its 47 GB beside two routes of 21 and 17 GB. The
  last CI run of this pass ran alone (ci-10, 5 passed, 10 min 53 s).
