CI run of the bank
==================

``make ci-bank`` takes the bank from synthesis through global placement in ``build/ci/`` and
fails on four things:

- a constraint that matches nothing, by the STA warnings for an object not found in the logs,
- an unconstrained endpoint, by ``check_setup`` on the placed database
  (``flow/scripts/ci_gate.tcl``),
- an unconnected supply, in the floorplan itself (``flow/scripts/check_supply.tcl``),
- an illegal SRAM, a pin off its edge, a broken scan chain or a wrong routing layer, by
  ``scripts/check_floorplan.tcl``.

The first run used the placement settings of the full flow and took 22 min 47 s, 14 min 35 s
of it in global placement. Its timing and routability passes decide none of the four, so the
CI run leaves them out. On the third bank RTL the whole target then took 8 min 5 s on four
threads, with global placement at 1 min 17 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 1 min 50 s
   * - Floorplan, SRAMs, taps and grid
     - 3 min 13 s
   * - Pins and global placement
     - 2 min 3 s
   * - Constraint and floorplan checks
     - 59 s

Both gates of its own were seen to fail on an SDC with the output delays taken out and a false
path to a port that does not exist::

    .../1_synth.log:[WARNING STA-0366] port 'rd_valid_late' not found.
    make: *** [Makefile:87: ci-bank] Error 1

    Warning: There are 284 unconstrained endpoints.
    [ERROR FLW-0940] Unconstrained endpoints, see .../ci_check_setup.rpt.

The 284 endpoints are the bank's 282 outputs and the two scan outputs. The supply check was
seen to fail on the first ``wgs_resv`` floorplan (Floorplans of the partitions, Tie cells), and
the floorplan check on a bank with an SRAM turned R180 (Floorplan and scan check on a broken
copy).

The times were taken with another bank run beside it on the same machine.
