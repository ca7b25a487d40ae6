B0 ECO on the signed-off wgs_resv
=================================

B0 goes into A0's signed-off ``wgs_resv`` (lock-in fix, 91 x 163.59 um, SIGNOFF PASS in
signoff-23) as a functional ECO. We synthesized B0 afresh from the patched RTL
(``make b0-synth``), copied A0's ``final.odb``, ``final.gds``, ``synth.v``, its route
constraints and its objects into our own ``build/wgs_resv/``, and ran ``make resv-b0-eco`` on
four threads. The stage makes the patch, places it and routes it globally in one session
(``b0_eco.tcl``), then runs the detailed router on the whole patched database
(``eco_route.tcl``). The batched scratch route that it replaces never finished.

We then ran ``signoff run signoff/wgs_resv_b0.toml -j 4`` on the patched database, which is
placed and globally routed but not detail-routed, since the route step did not fit in memory
(below). It was handed off with ``supply_eco.tcl`` into ``build/b0/wgs_resv/final.odb``, beside
the B0 netlist as ``synth.v`` and with no GDS.

Patch
-----

The patch step simulates A0 and the B0 netlist on 2,048-bit random words, drives the A0 nets
whose function a changed B0 net takes over, copies the cones of the roots that are still
wrong, and sweeps the gates that nothing reads any more. On the rebuilt A0 it first climbed
from the reservation grant to 326 driven nets and 1,706 gates. The two syntheses differ by an
inversion at the grant, and a counterpart was only taken in the same sense. A counterpart of
the opposite sense is now driven through an inverter.

The sweep also took 271 of the clock tree's dummy loads (``clkload*``), which drive nothing by
design. It now leaves every gate that drove nothing before the patch.

.. list-table::
   :header-rows: 1

   * - 
     - Same sense only
     - Both senses
     - Sweep fixed
   * - Changed roots, changed nets
     - 369, 1,089
     - 369, 1,089
     - 369, 1,089
   * - Nets driven anew, cones copied
     - 326, 46
     - 6, 15
     - 6, 15
   * - Gates placed
     - 1,706
     - 364
     - 364
   * - Gates swept
     - 902
     - 402
     - 131
   * - Spares taken (gates and flops)
     - 212
     - 114
     - 111
   * - Cells added
     - not reached
     - 260
     - 263
   * - Nets to route (crossing new cells)
     - not reached
     - 2,045 (592)
     - 1,796 (607)

Cells added counts new instances after spares were taken. Three spare scan flops become B0
registers in place and take their names, so a count by name reads 266. No A0 cell moved.

Route
-----

The detailed router did not fit in the 10 GB that a run may take on the shared machine. Its
pin access finished at 1.8 GB, and its first pass then grew by about 4 GB for each tenth of
the die:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:00:44, memory = 5723.53 (MB).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Whole database, 4 threads
     - 14,458 MB at 40% of the first pass, stopped
   * - The same with ``MALLOC_ARENA_MAX=2``
     - stopped at 9.99 GB RSS, in the first pass
   * - Untouched nets held as special wires
     - stopped with DRT-0218 (their guides reach no pin)
   * - The same with their guides dropped
     - stopped at 9.7 GB RSS, a tenth of the way in

A0's own route on seven threads peaked at 16.7 GB, so the router's memory follows the die and
not the nets to route or the thread count. Holding the untouched nets only made the first pass
faster (44 s a tenth against 108 s). No DRT-1231 appeared in any attempt, so the retry on it
is untested.

Sign-off
--------

The run judged the patched, unrouted database. Its verdict is SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-23)
     - B0 patch
   * - Setup slack, func, SS / TT / FF (ps)
     - +12.5 at SS
     - +16.9 / +197.5 / +238.7
   * - Hold slack, func, SS / TT / FF (ps)
     - +8.1
     - +20.1 / +11.9 / +0.5
   * - Setup slack, shift, SS / TT / FF (ps)
     - 
     - +4,831 / +5,385 / +5,671
   * - Hold slack, shift, SS / TT / FF (ps)
     - 
     - +20.1 / +11.9 / +0.5
   * - cells_added, cells_moved
     - 
     - 266, 0 (goals of 300 each pass)
   * - Reservation loop with the guard, SS (ps)
     - 
     - not measured

The B0 slack figures leave out the 1,793 nets that have no wires (the patch's nets and those
crossing its cells), which the timer takes as ideal. They are no measure of B0. The loop's
routed slack with the guard could not be measured for the same reason.

The checks that failed:

- ``equiv`` and ``rtl``: four registers' next states differ from the B0 netlist and the RTL
  (``u_cfg.cfg_rdata[1]`` to ``[3]`` and ``u_cfg.unreserved_flag``).
- ``gatesim``: the final netlist fails four runs with ``+stepping=b0`` (registers, guard,
  recursion and b0reset) from every start, while commitcheck passes. For example
  ``register 021 read 00000003, expected 00000007``. Bits 2 and 3 of the ``GUARD`` read-back
  are lost, and register 109 reads bit 3 where it must not.

  The patch step's own check passed, because it compares roots on random words only, and the
  terms that it builds for a changed read-back bit (the old bit ORed with products of nets of
  its cone) and for the commit check are accepted when they agree on those words. This is the
  most likely cause, and it is not yet confirmed net by net. The stage needs a formal
  comparison of every root that it changes, so that such a term is refused.
- ``routing`` and ``parasitics``: 1,793 nets open, as the route step did not run.
- ``drc`` and ``lvs``: no GDS, for the same reason.
- ``record``: ``runs/signoff.csv`` has no row for ``wgs_resv_b0``. No row was recorded from a
  failing run on an unrouted database.

Lock, frozen, goals, design, bench, coverage, mutants, size, structure, crossings, placement, grid,
macros, corners, slack, clocks, electrical, sdc, constrained, exceptions, power and IR passed. Antenna was not applicable (the kit has no antenna rules).
Frozen allowed exactly the 134 removals (131 swept gates and three spare flops) and the 13
clock-tree changes that the configuration lists. The run reports 1,553 nets rerouted.

Not checked
-----------

- The detailed route of the patch, antenna repair, fill and the flow's last stages.
- ``resv-b0-check`` and ``resv-b0-count`` on a final database, and their bad-input targets on
  the rebuilt A0.
- Timing of B0 with extracted parasitics, and the reservation loop's routed slack.
