Ninth pass
==========

The ninth pass routes the bank on the committed outline, adds a repair stage on the routed
database that works on the route's own extraction, and finds the causes of the top's late
registers and write-data misses. No level reached sign-off in this pass: the two routes that
the new stage feeds could not finish within the session. Figures are at the slow corner unless
a line says otherwise.

Repair on the routed database
-----------------------------

B0's second route missed the register read by 95.7 ps at sign-off (signoff-25), although the
timing stage before it had estimated +41.0 ps on placement parasitics. ``route_timing.tcl``
works on a routed database instead. It reads an extraction made in a session of its own
(``extract_spef.tcl``, with sign-off's rules and via resistances), upsizes the drivers of nets
over the slew limit, then sizes cells for setup. A cell that no longer fits between its
neighbours goes back to its old size and is held, and a resized cell on a path that falls
under zero hold slack goes back as well. The nets on every changed cell lose their wires, and
``eco_route.tcl`` routes them again (``WGS_ECO_ROUTE_IN``).

On B0 the extraction read the sign-off's figures exactly, -95.7 ps and 45 slew pins (rt-1):

.. list-table::
   :header-rows: 1

   * - Step (rt-1)
     - Setup WNS
     - Hold WNS
     - Slew pins
   * - routed B0, own extraction
     - -95.7 ps
     - +6.4 ps
     - 45
   * - 5 drivers upsized (BUFx5 to BUFx8, INVx1 to INVx2)
     - -91.4 ps
     - +6.4 ps
     - 0
   * - sizing at a 20 ps margin, 22 sizes held back
     - +20.5 ps
     - +6.4 ps
     - 0

64 cells were resized in place and none added or moved, so B0 stays at 289 added cells. The
figure after sizing is an estimate, since the nets on resized cells are timed on their global
routes until they are routed again.

Two things went wrong on the way. The first stage extracted in the same session and wrote the
database afterwards. The detailed router then reported thousands of zero-length segments and
broken nets (``checkConnectivity break, net desc_valid``) and crashed, because extraction drops
the router's patches from the database in memory; the extraction now runs on its own. The
second route (b0-route-3) stopped after pin access with::

    [ERROR DRT-1231] Pin u_ledger.free\[262\]$_SDFF_PN0_/SI does not have access point

``eco_route.tcl`` clears wires and retries on the other form of DRT-1231 only, so it stopped
(FLW-0731). The pin most likely lost its access to a neighbour that grew; the bounding-box test
in ``route_timing.tcl`` does not see pin access. B0 is therefore still at signoff-25.

The bank's route
----------------

The bank's detailed route of grt-32 ended with no violations after 21 iterations, in
2 h 24 min at 22.4 GB (route-23). The flow's finish report read -125.8 ps (TNS -9.79 ns) and
257 pins over the slew limit. The worst path is the write data into ``u_sram5`` behind two
BUFx2 hold buffers, the last driving 36 fF::

    hold18244/Y (BUFx2_ASAP7_75t_L)     36.3 fF  slew 245.3     1338.64
    u_sram5.u_macro/wd_in[82]           slew 286.6  +107.9     1446.54
    clkbuf_5_30__f_clk/Y                50.5 fF                 1317.37 (capture)
    u_sram5.u_macro/clk                 slew 200.0   +79.2      1396.55
    slack (VIOLATED)                                          -125.80

The SRAM's clock pin is at the top of its west edge, 51 um above the leaf buffer that drives it,
and the route took the clock wire mostly on M2 and M3 (guides on grt-32: M1 7, M2 22, M3 13,
M4 4, M5 1).

The threshold ECO (vt-11) moved 1,443 cells to SLVT and left -52.5 ps (TNS -0.299 ns) and
+5.8 ps of hold. ``route_timing.tcl`` then ran with buffers allowed (``WGS_ROUTE_BUFFERS`` in
the bank's config, rt-2):

.. list-table::
   :header-rows: 1

   * - Step (rt-2)
     - Setup WNS
     - Hold WNS
     - Slew pins
   * - vt-11, own extraction
     - -52.5 ps
     - +3.7 ps
     - 223
   * - 58 drivers upsized in six rounds
     - -52.5 ps
     - +3.7 ps
     - 163
   * - repair_design, 60 buffers
     - -24.9 ps
     - -10.9 ps
     - 126
   * - setup repair, then hold repair (82 HB buffers), legalized
     - +10.1 ps
     - +10.0 ps
     - 126

Of the 126 slew pins left, 67 are on one BUFx10 net (``place13291``) and 13 on a BUFx24 net,
both long wires that repair_design did not count among its 69 violations; their cause was not
found. The route of the 1,245 touched nets (route-24) spent 1 h 17 min in pin access on eight
threads beside B0's route, and was stopped at 20% of its first pass because it could not end
within the session. The bank has no sign-off run on the committed outline.

The top's clock trunk and write data
------------------------------------

``runs/top_clock_probe.rst`` has the study. One south trunk net per partition column fed up to
37 regions and clock gates over 150 um; the global route took the worst one to 132 ps of wire
and 395 ps of slew, and the balance chains, sized on the tree stage's estimate, put the
registers at 614 to 802 ps. ``clock_trunk.tcl`` now hangs the regions of each side of a column
from BUFx12 taps over at most 50 um and 12 loads (``WGS_TRUNK_TAP``). The partitions' views
carry no slew limit, so repair had never seen 1,855 partition input pins over 320 ps;
``partition_slew.tcl`` sets the cells' limit on the design for placement repair and the tree
stage. A probe of both fixes from placement through global route (probe-topclk-6):

.. list-table::
   :header-rows: 1

   * -
     - grt-31
     - probe-topclk-6
   * - Setup WNS, endpoints
     - -51.9 ps, 38
     - -99.3 ps, 11
   * - ``u_bank0`` write data, worst
     - -51.9 ps
     - -11.6 ps
   * - Write-data pins over 320 ps
     - 1,563
     - 20
   * - Top registers, earliest to latest (mean)
     - 614 to 802 ps (700)
     - 607 to 740 ps (642)
   * - Hold WNS
     - -40.5 ps
     - -12.7 ps

The new worst path is a 240 um leg into ``u_bank3``'s write data that the router put on M2. A
maximum wire length for the global route's slew repair closed most of it but broke a scan path
over ``u_bank1`` (probe-topclk-8) and is not used. The top was not run through the flow with
these changes in this pass.

What was not run
----------------

- No sign-off run of any level. ``wgs_resv`` A0 keeps signoff-23, B0 signoff-25, and the bank
  has none on the committed outline.
- The bank's and B0's routes after ``route_timing.tcl``, and so the stage's real gain.
- The top's flow on the bank's new views, the new power grid and the clock changes.
