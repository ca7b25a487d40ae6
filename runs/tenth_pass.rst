Tenth pass
==========

The tenth pass runs the routes that the ninth pass left unfinished, finds why they stopped, and
rebuilds the top from synthesis through global route with the clock and slew changes of the
ninth pass and a resistance-aware global route. Figures are at the slow corner unless a line
says otherwise.

Routes after repair on the routed database
------------------------------------------

``eco_route.tcl`` restarts a route that stops on DRT-1231. Before this pass it matched only the
form "No preferred access point found for pin on net". b0-route-3 had stopped on the other
form, and the same happened again in this pass::

    [ERROR DRT-1231] Pin u_ledger.free\[262\]$_SDFF_PN0_/SI does not have access point

A reading of rt-1's database against the route before it showed that no cell within 3 um of
that flip-flop had changed master or place. The ninth pass's guess, a neighbour that grew, is
therefore wrong. The error comes in the router's third iteration, not in pin access. That is
when the router first rips up a net whose pin access was planned among wires that stay.
``eco_route.tcl`` now takes the instance from the message and clears the wires of every signal
and clock net on cells within 2 um and one row of it (80 nets here). Then it routes again, and
the second attempt plans pin access again.

b0-route-4 (rt-1's database, four threads):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin access
     - Violations after iterations 0, 1, 2, 3
     - End
   * - 1
     - 33 min
     - 1,857, 88
     - DRT-1231 at u_ledger.free[262]/SI in iteration 2; 80 nets cleared
   * - 2
     - 33 min
     - 2,334, 217, 140, 88
     - 88 violations from iteration 3 to iteration 64 (FLW-0733)

Besides VDD and VSS, the 88 violations name 64 signal and clock nets. Fan-out nets of 20 to 75 pins sit in most of them (``net3501``, 47 pins, 9
violations; ``net3450``, ``net3483``, ``net4019``, ``net4322``). Those nets had lost their wires
only because a cell on them had changed flavour, for example ``place3466`` BUFx5 from LVT to
SLVT. The flavours share size, pins and obstructions, so those wires could have stayed.
``route_timing.tcl`` now keeps the wires on a cell that changed flavour only and was not moved.
On B0's database (rt-3) 26 cells change size and 38 only flavour, and 73 nets are routed again
instead of 174. The estimate is the same: +20.5 ps setup, +6.4 ps hold and no slew pin. If a
route still ends with violations, ``eco_route.tcl`` clears the wires of the nets that the report
names and routes once more before it stops.

The route of rt-3's database (b0-route-5) disproved the flavour nets as the cause. It read the
same violations as b0-route-4 at every step: 1,857 after iteration 0, 88 after iteration 1,
DRT-1231 at the same pin in iteration 2, then 88 from iteration 3 to the last. The new
retry then cleared the 64 nets in the report, and the third attempt still read 88 at 10% of
its first iteration when the session ended. The cause of the 88 violations is not
known. The first B0 route, on the patch before sizing, ended with none (5_7_b0_route), so they
come with the route of the sized database, not with A0's wires alone.

The bank's route of rt-2's database (route-25, eight threads) spent 1 h 25 min in pin access.
Its violations went 11,140, 2,007, 1,570, 739, 495 and 362 over iterations 0 to 5, at 25 to
46 min each. In iteration 6 it stopped on DRT-1231 at
``u_wbuf.g_column[3].g_row[3].record[88]/SE``, and the new handler cleared 86 nets. Its second
attempt could not end within the session, so it was stopped. rt-4 ran ``route_timing.tcl``
again on the bank with the flavour rule. Only 7 of the bank's changed cells changed flavour
alone, because the bank's repair buffers and legalizes. It leaves 592 cells new, resized or
moved and 1,223 nets to route (rt-2: 1,245), with the same estimate: +10.1 ps setup, +10.0 ps
hold and 126 slew pins. Its database ``route_timed.odb`` is the start of the bank's next
route.

The top through global route
----------------------------

probe-topclk-10 (``runs/top_clock_probe.rst``) ran the top's global route stage again with the
flow's ``-resistance_aware``. The router then weighs each layer's resistance for the nets that
timing finds critical. The write-data legs into ``u_bank3`` came off M2, and setup at the
global route went from -99.3 to +0.8 ps. ``ENABLE_RESISTANCE_AWARE = 1`` is now in the top's
configuration.

The top was then built from synthesis through global route. That build carries the new power
grid, the trunk taps, the partitions' slew limit and the resistance-aware route, and reads the
views in ``build/``: wgs_resv's signed-off ones and the bank's, which were written from its base
run before route-23. It ran on three threads at low priority beside the two
routes, in 1 h 47 min. Placement and the tree stage repeat probe-topclk-6 to the figure: 1,893
slew violations and 3,876 buffers at placement repair, 2,522 balance buffers with group means
of 605.9 to 674.9 ps, and 3,913 hold buffers to +10.0 ps (cts-52). The global route (grt-33):

.. list-table::
   :header-rows: 1

   * -
     - grt-31
     - probe-topclk-6
     - grt-33
   * - Overflow
     - 0
     - 0
     - 0
   * - Slew repair: violations, buffers
     - 3,196, 2,636
     - 1,020, 1,041
     - 632, 622
   * - Setup endpoints before repair
     - 248
     - 89
     - 5
   * - Setup WNS after repair
     - -51.9 ps
     - -99.3 ps
     - +2.7 ps
   * - ``wr_data``: worst slack, pins over 320 ps
     - -51.9 ps, 1,563
     - -99.3 ps, 20
     - +2.7 ps, 0
   * - Hold WNS, endpoints
     - -40.5 ps, 254
     - -12.7 ps, 64
     - -4.6 ps, 1
   * - Slew violations
     - 77 (no limit on the partitions' pins)
     - 137
     - 63
   * - Top registers: earliest, mean, latest
     - 614.0, 700.4, 801.9 ps
     - 607.1, 642.3, 740.5 ps
     - 573.4, 617.5, 719.7 ps
   * - Global route stage
     - 2 h 7 min, 8 threads
     - 1 h 9 min, 1 thread
     - 1 h 29 min, 3 threads

The figures are on global-route parasitics and are read by ``runs/probes/top_trunk_arrival.tcl``
and ``runs/probes/top_wr_data.tcl``. The top's detailed route (about 37 GB on six threads) did not
run beside the two partition routes.
