Thirteenth pass
===============

The thirteenth pass finished B0 on the RTL of the twelfth pass, routed the bank again from its
global route, and gave the top's testbench a case for a surviving mutant. It ran on the machine
of the twelfth pass with its build folder kept. Figures are at the slow corner unless a line
says otherwise.

B0 on the new A0
----------------

The second route ran from the sizing of rt-6 (``make resv-b0-finish``), on seven threads beside
the bank's detailed route. It clears every signal wire again and routes the partition around
A0's clock wiring. It ended clean after five iterations (14,749, 1,450, 916, 37 and 0
violations, 1 h 35 min, 16.4 GB at its peak) and kept every routed clock net::

    [INFO FLW-0739] 48832 nets lose their wires; the design is routed again around 875 routed clock nets.
    [INFO FLW-0741] 0 of 875 routed clock nets lost their wires in this route.

Since every wire was routed again, the parasitics were no longer those that the sizing had
seen. The sizing estimated +22.3 ps, and the flow's final report read -54.0 ps against its own
loop bound (961 ps), from ``u_ledger.free[37]`` into ``u_ledger.free[276]``. That is 96.0 ps on
the reservation loop, under the specification's 100 ps, while the committed SDC passed by
+0.9 ps.

B0 now ends with the threshold ECO that A0 uses (``make resv-b0-vt``). With
``WGS_VT_LOOP_MARGIN`` the ECO bounds the free counts 100 ps under the period, so that its swaps
keep the loop's margin as well, and it leaves the cells that the B0 ECO holds as they are (its
first try stopped on ODB-0368 at ``cmt_node_q[0]``)::

    [INFO FLW-0965] Reservation loop: bound of 1011.0 ps on 384 free-count registers.
    [INFO FLW-0960] routed: setup WNS -3.9 ps, TNS -3.9 ps, hold WNS 8.6 ps
    [INFO FLW-0960] round 1: 17 swapped, 0 taken back: setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 8.6 ps
    [INFO FLW-0963] hold round 1: 24 swapped, 0 taken back: setup WNS 15.9 ps, TNS 0.0 ps (func); hold WNS 10.1 ps on 0 endpoints (scan ports free)

On the final database the loop reads 145.8 ps (b0-loop-3), scan shift and the reset simulation
pass on B0's netlist, the patch is proved equal to the B0 netlist at every root that it
reaches (5,729 of 5,959, the rest agreeing in simulation) and it adds 297 cells against the
limit of 300.

B0's clock arrival at its 335 port registers is A0's within 1 ps at every corner, so the top can
time B0 on A0's clock latency:

.. list-table::
   :header-rows: 1

   * - Corner
     - A0 (vt-15)
     - B0 (b0-route-10)
   * - SS
     - 169.1 / 207.9 / 233.3 ps
     - 169.2 / 208.6 / 234.2 ps
   * - TT
     - 130.2 / 158.8 / 179.4 ps
     - 130.2 / 159.4 / 180.2 ps
   * - FF
     - 107.3 / 130.3 / 148.4 ps
     - 107.2 / 130.8 / 149.0 ps

(earliest, mean and latest rising arrival, from ``FLW-0970`` of the views' logs).

The first sign-off run (signoff-29) failed only on its frozen-layout exceptions, which still
named the earlier ECO's swept gates, and on the two pending rows of B0's slack and electrical
checks, which no longer failed. ``scripts/frozen_except.py`` now writes the exception list from
a sign-off run's frozen folder (it stops on a moved cell). With the new list and the rows
removed, signoff-30 passed those three checks but was stopped: the B0 copy of the testbench
under ``build/b0/`` predated the registers test's read-back of every node and the stress run's
new case, because the copy is made again only when a patch changes. ``make signoff`` now makes
it again before B0's sign-off. On a fresh copy signoff-31 gives SIGNOFF PASS, with its worst setup path in
``runs/excerpts/signoff-31_wgs_resv_b0.txt``:

.. list-table::
   :header-rows: 1

   * - ``wgs_resv_b0``
     - Earlier RTL
     - This RTL (signoff-31)
   * - Verdict
     - not signed off (signoff-25, slack and electrical failing)
     - SIGNOFF PASS
   * - Setup at SS
     - -95.7 ps (signoff-25)
     - +15.9 ps
   * - Hold at FF
     - not judged
     - +10.3 ps
   * - Reservation loop
     - 103.9 ps (b0-loop-2)
     - 145.8 ps (b0-loop-3)
   * - Cells added, moved, resized
     - 289, 0, 145 (b0-timing-1)
     - 297, 0, 293
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20

Six mutants survived, those of B0's CI runs on the same RTL (ci-5 and ci-6): 6, 8, 18, 20,
105 and 106, judged in runs/twelfth_pass.rst as clock-gate enables or changes that the ports do
not show. signoff-29, on the stale copy, had a seventh, 94, which is A0's survivor 93 of
signoff-28 (node 15's ``ctrl_hit`` inverted in its clear) and which the registers test's
read-back of every node now catches.

The bank's route
----------------

The bank's detailed route ran on grt-36, the global route whose second slew repair had left
-269.2 ps (runs/twelfth_pass.rst), on eight threads beside B0's second route and its sign-off.
It took 3 h 59 min (22.9 GB at its peak) and ended after its last iteration with 2 violations
(32,213 after the first). The flow's report reads the route at -230.5 ps (TNS -5.40 ns), on
the same path as the global route::

    place12308/Y (BUFx2_ASAP7_75t_L)     79.24 fF  349.56  69.88   944.29 v
    _57481_/A (OR3x1_ASAP7_75t_L)                 1190.51 397.24  1341.53 v
    u_read.rd_data[63]$_DFF_P_/D                                  1577.30 v   -230.46 slack

The twelfth pass put this miss down to the legalization retry, which moved a cell by 28.6 um.
It is not: the moved cell is ``wire17983``, whose net leads to ``_57043_``, and
``place12308`` was the same BUFx2, one row away, in the tree stage's database. The path is the read
data of ``u_sram7`` (``_57476_`` at x = 129 um) to its output mux ``_57481_`` at x = 50 um,
across ``u_sram7`` and ``u_sram2``, behind a BUFx2. Why the net's load rose after the second
slew repair was not found.

The threshold ECO took it to -155.9 ps (TNS -0.21 ns) with 1,033 cells to SLVT in 20 rounds (vt-16). The repair
on the route's own extraction then buffered the net and sized the rest (rt-7)::

    [INFO FLW-0759] After buffering for slew and capacitance: setup WNS -94.3 ps, TNS -94.3 ps, hold WNS 3.6 ps, 14 slew and 0 capacitance violations.
    [INFO FLW-0756] Setup repair with buffers, legalized: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 10.0 ps, 13 slew and 0 capacitance violations.
    [INFO FLW-0757] 236 cells new, resized or moved (16 for slew), 0 of another flavour only, 5 sizes held back, 463 nets to route again. Estimate: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 10.0 ps, 13 slew and 0 capacitance violations.

The second route clears every signal wire (``WGS_ECO_ROUTE_ALL``) and takes about as long as the
first, so it could not end before the pass landed, and it was stopped after 34 minutes to give
the machine to B0's sign-off. ``make bank-route-again``
restarts the bank there, from the sized route.

Surviving mutants of the top
----------------------------

The top's mutant check caught 47 of 50 on 8a8ee5c (ci-5) and left three survivors, the same
three on f9cc8a7 with the new case below (ci-6):

- 31: bank 0's room estimate in the steering (``u_steer.g_credit[0].available_if``) takes bit 0
  of ``kept`` as 1 for seven returned credits, so it counts one more free write-buffer entry
  than there is whenever ``kept`` is even.
- 1: ``u_bank1.u_sram0``'s enable stuck at 1.
- 93 (control): ``u_resv.u_cfg.write_stage`` loses its reset.

An estimate one too high can change the ports in general. The reserve of 8 records (4 while ``se_ready`` is low) and
the records offered in the cycle are exactly what can still arrive, so the reserve has no
slack. The stress run now holds bank 0's oldest write behind ten back-to-back reads of its SRAM
while 25 records of distinct nodes steer to bank 0 in groups of 4, 4, 4, 2, 3, 4 and 4. After
the fifth group bank 0 has 10 credits against the 11 it needs, so the last group must wait for
``se_ready``. On the RTL it waited 9 cycles. On a copy of the RTL in which bank 0's estimate is
one too high for every count of returned credits, the run fails::

    full write buffer: the last group went at once, past bank 0's write credits

and then delivers a stale record on lane 0 (node 29) and loses one. The sign-off command's
mutant, however, changes only the unrolled adder for seven returned credits
(``{ kept[6:1], kept[0] | mutant } + 3'h7`` in its mutated netlist), and the new case reaches
the limit while bank 0 returns none, so survivor 31 survived again on the new bench (ci-6).
In that form it cannot reach the ports: with seven credits returned the room check has at least
three entries to spare in every reachable cycle (runs/write_credits.rst, an argument from the
RTL with a probe over every bench run, not a proof). The new case stays in the stress run for
the limit that it reaches.

The other two were judged from the RTL and not run as mutated copies:

- 1: the SRAM's output is used only in the cycle after a read of that SRAM, and in the read
  cycle the enable is already high. The stuck enable adds reads at the write bus's address
  that nothing uses.
- 93: ``rst_n`` must be held low for at least 4 ``clk`` cycles (Tahoma-WGS interface, Clocks,
  resets and modes), so ``u_resv`` sees at least six reset edges. ``write_wait`` clears at the
  first, after which the four-bit stage empties, and everything that a stale apply could reach
  is held in reset until then.

Not done or not checked
-----------------------

- The bank's second route, hand-off, views and sign-off (above).
- The top has not been built on the new RTL, A0 or B0, so ``wgs_top_b0`` has not run, and flat
  timing and ``make handoff`` have not run. The top's detailed route needs about 37 GB and
  could not run beside the bank's.
- ``make signoff`` as a whole has not run.
- ``grt_post.tcl`` is unchanged, so a rebuild of the bank repeats grt-36 and route-29.
