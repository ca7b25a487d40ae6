B0 ECO on the signed-off wgs_resv
=================================

B0 goes into A0's signed-off ``wgs_resv`` (lock-in fix, 91 x 163.59 um, SIGNOFF PASS in
signoff-23) as a functional ECO. We synthesized B0 afresh from the patched RTL
(``make b0-synth``), copied A0's ``final.odb``, ``final.gds``, ``synth.v``, its route
constraints and its objects into our own ``build/wgs_resv/``, and ran the stage on four threads.
The patch step (``b0_eco.tcl``) makes the patch, proves it, places it and routes it globally.
The route step (``eco_route.tcl``) runs the detailed router on the whole patched database, then
antennas, fill and supplies, and the flow's own stages report and stream the result.

The first patch failed sign-off. ``equiv``, ``rtl`` and ``gatesim`` found four registers whose
next state differs from the B0 netlist (``u_cfg.cfg_rdata[1]`` to ``[3]`` and
``u_cfg.unreserved_flag``), and the gate-level bench read ``register 021 read 00000003,
expected 00000007``. The patch step had compared the roots on 2,048 random words only.

Cause
-----

We now prove the roots with ABC. Both cones of a root are written as gates over their leaves
(register, macro and clock gate outputs and input ports, named alike on both sides), Yosys maps
them, and ``cec`` compares them, so every register is a cut point and the check is exhaustive.
A root that ABC cannot decide is not proved, and ABC's time and conflict limits are raised far
above its defaults.

On the first patch the proof names exactly the four registers that sign-off found. The patch
step went wrong in two places, both of them accepted on random words:

- The read-back bits 2 and 3 of ``GUARD`` (0x021) were built as the old bit ORed with one or two
  products of nets from the cone. The products matched the read decode on every sampled word
  but are not the decode.
- ``cfg_rdata[1]`` and the next state of ``unreserved_flag`` were built on A0 nets that were
  lent for B0 nets with the same words. Thirteen of those lent nets differ from their B0
  sources in rare conditions, down to the B0 net ``reset`` in the cone of the new flag.

Fix
---

- A form (old bit with products) is proved against its B0 net before it is built, and the
  B0 cone is built whole where the proof fails. Both ``GUARD`` forms were refused.
- After the patch, every root that reads an edited net, every root that B0 changes and every
  new register is proved. Where a root fails, every lent net is proved against its source, the
  ones that differ are refused, and the failing roots are built again without them. The lent
  nets are proved again after each rebuild (seven rounds here: 5, 3, 1, 1, 1, 1 and 1 nets) until
  none is refused. A root that stays unproved stops the stage with an error.
- The whole proof runs once more after the spare flops and the scan chains are connected.
- A new gate now takes a spare within 20 um (15 um before). With 15 um the proved patch added
  302 cells by name, two over the goal.

The check of the final database (``make resv-b0-check``) proves every root that an edit or
B0 reaches as well. Run on the first patch (``B0_CHECKED=`` that database) it fails as it
must:

::

    [WARNING FLW-0747] 4 roots differ from the netlist: {D u_cfg.cfg_rdata\[1\]$_SDFF_PN0_}
      {D u_cfg.cfg_rdata\[2\]$_SDFF_PN0_} {D u_cfg.cfg_rdata\[3\]$_SDFF_PN0_}
      {D u_cfg.unreserved_flag$_SDFFE_PN0P_}
    [ERROR FLW-0750] 2 roots differ in simulation and 4 are not proved, ...

On the new patch the final proof of the patch step reads:

::

    [INFO FLW-0718] 5647 roots proved equal to the new netlist.
    Networks are equivalent.  Time =    27.97 sec

Of these roots 5,633 were compared. The other 14 are roots that the B0 netlist lacks, such as
spare flops whose tie nets the patch edited.

.. list-table::
   :header-rows: 1

   * -
     - First patch
     - Proved patch
   * - Roots that differ from B0 (proof)
     - 4
     - 0
   * - Forms refused, lent nets refused
     - not checked
     - 2, 13
   * - Gates placed before spares
     - 364
     - 397
   * - A0 gates swept
     - 131
     - 175
   * - Spares taken (gates and flops)
     - 111 (108, 3)
     - 122 (118, 4)
   * - Cells added (by name)
     - 263 (266)
     - 285 (289)
   * - Cells moved
     - 0
     - 0
   * - Nets to route (crossing new cells)
     - 1,796 (607)
     - 1,934 (640)

Four spare scan flops now become B0 registers in place (``guard[0]`` to ``[2]`` and
``unreserved_flag``), and the frozen list follows the new sweep.

Quick sign-off
--------------

Before the route we handed the patched database off and ran
``signoff run signoff/wgs_resv_b0.toml --only equiv,frozen,placement,goals -j 1``:

::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  frozen       6 of 6 items passed, 126 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL wgs_resv_b0 (not signed off): 4 passed; ...

The goals read ``cells_added`` 289 and ``cells_moved`` 0 against 300 each. Beside the route we
then ran ``--only gatesim,rtl -j 1`` on the same database, the two checks that had failed
besides ``equiv``:

::

    PASS  rtl          7 of 7 items passed, 1474 s
            note: not a full proof: 3 of 16692 compare points rest on 20000 random cycles
            (u_ledger.completed_amount[2], u_ledger.completed_amount[3], u_ledger.completed_amount[6])
    PASS  gatesim      24 of 24 items passed, 1484 s

``rtl`` is no full proof for the three registers that its note names.

Route
-----

The route step runs with ``MALLOC_ARENA_MAX=2`` and may now take up to 18 GB, as A0's own
route peaked at 16.7 GB. We ran it on three threads, not the stage's four, so that the
functional sign-off checks above could run on the fourth core beside it.

Pin access took 20 minutes. The first pass then grew to about 14 GB by a third of the die and
stayed there (14.99 GB RSS at its peak, under the 18 GB):

::

    Completing 30% with 3749 violations.
    elapsed time = 00:08:57, memory = 13677.71 (MB).
    Completing 90% with 8151 violations.
    elapsed time = 00:32:45, memory = 14349.19 (MB).

The run was stopped at 90% of the first pass, when the time for this run was up. A0's own
route needed three more passes after its first, so the whole route on three threads would take
roughly another hour. The route therefore fits in memory, but it has not finished, and nothing
after it has run.

Not checked
-----------

- The detailed route past 90% of its first pass, antenna repair, fill, supplies, and the
  flow's last stages (finish and GDS).
- ``resv-b0-check`` and ``resv-b0-count`` on a final database.
- The whole sign-off run on a routed database, so there is no verdict, no setup or hold slack
  with extracted parasitics in either mode at any corner, and no row in ``runs/signoff.csv``.
- The reservation loop's routed setup slack at SS with the guard (``make resv-loop``), which
  needs the final SPEF.
