Twelfth pass
============

The twelfth pass mended three defects of ``wgs_resv``'s batch builder and node control, put B0
into ``make signoff``, CI and the hand-off, and rebuilt ``wgs_resv`` A0, B0 and the bank from an
empty build folder on a new machine. Figures are at the slow corner unless a line says
otherwise.

Batch builder and node control
------------------------------

Three defects were found at the ports, each with a case that the testbench now runs
(``+test=latency,launch``, ``tb/wgs_tb_tests.svh``, ``launch_*``). Each case fails on 973e29e
and passes on 19611d7:

.. list-table::
   :header-rows: 1

   * - Case
     - On 973e29e
     - Cause
   * - Enable 0 to 1 while a full batch waits for lane credits, and while a batch waits at the
       128-batch limit
     - ``node 1 launched its cleared batch (8 records from position 0)``, then
       ``NODE_FREE read 136, expected 128`` and ``NODE_COMMITTED read 4088``; the bank's
       assertion fires first
     - The clear reset the node's counts but not the batch in the pick and build stages,
       which launched afterwards.
   * - Enable 0 to 1 while a launched batch of the node waits behind 176 reads in every bank
     - ``0 of node 12's 8 launched records reached the lanes by the acknowledge``, then
       ``NODE_COMMITTED read 4088``
     - The clear emptied the node's queue in the banks under the reads of the launched batch,
       and their returns then counted against the cleared node.
   * - Timeout raised from 0 after the record has waited 1,500 cycles
     - ``node 7 launched 980 cycles after the acknowledge``, expected within 12
     - The timer counted only while below the timeout, so at timeout 0 it stood still.
   * - Nodes 0, 3, 6 and 9 ready while node 0's batch waits for credits
     - ``batches launched for nodes 0 0 3 6 9 3 6 9, expected 0 3 6 9 0 3 6 9``
     - The pick stage chose the node whose batch waited in the build stage and held the turn
       until that batch launched.

The fixes (``rtl/wgs_resv_cfg.v``, ``wgs_resv_batch.v``, ``wgs_top_cfg.v``, ``wgs_top.v``):

- A ``NODE_CTRL`` write that enables a node is held in ``u_resv`` until the node's committed
  count equals its unbatched count, that is until every launched record of the node has been
  read and returned. Meanwhile the node is not picked, and its batch in the build stage is
  dropped. In case 1b the acknowledge came 144 cycles after the request, with all 8 records
  out.
- The queue banks and the steering now take a node write from the bus when ``u_resv``
  answers it (``node_valid``), and ``u_resv`` applies it four cycles after its answer, in the
  same cycle as the banks. Before, all took it in the bus cycle, so ``u_resv`` could not hold
  it.
- The timer counts from its start to 1,023 whatever the timeout.
- A node whose batch missed its launch in the build stage is not a candidate of the pick
  stage, and a pick of that node is dropped, so the record rate of a lone node is as before.

The whole A0 bench passed on the fixed RTL before the new case was added (16 of 16 items), and
with it (15 of 15 items, 21.0 s of simulation, 914 of 914 lines and 337 of 338 branches). The
random test now takes a seed list, which freed a run: A0 has eleven runs. B0's run list holds
every A0 run with ``+stepping=b0`` and its own four tests in a twelfth run, and
``eco/b0_tb.patch`` was rebased. The reference model was read against the three cases and
needed no change: it clears a node at the acknowledge and makes no prediction of launch times
or order. The B0 RTL patch applies to the new RTL with its changes unchanged
(``eco/b0_rtl.patch``, context only).

Verilator 5.046 built a register access with address 0 and data 0 where a class constructor
was given a function call of a non-constant value. It hid the first version of two cases. The
testbench now builds those accesses through a helper; no check of the sign-off command is
involved.

Documents
---------

Tahoma-WGS interface: Batches (timeout delay, timer range, size at timeout 0, the count of a
batch that keeps its turn, the first batch ID), Reservations (order of a completion, the sum
after a commit with no open reservation), Shader-engine ports (four records a cycle out and its
condition), Register map (drop flag delay, ``OVERFLOW`` bits 13:8, when ``NODE_REGION`` may be
written, the staging register's reset), Register port and the resets (access time, an access
during a main reset, ``reg_ack`` under ``reg_rst_n``, when an access is under way), and Node
control (the enabling write that waits). Tahoma-WGS specification: the ledger's counts, and the
configuration bus's answer and the cycle in which node writes take effect.

B0 in the build, CI and hand-off
--------------------------------

- ``make signoff`` builds B0 by its ECOs after A0's ``wgs_resv``, runs the sign-off command on
  ``wgs_resv_b0`` and on ``wgs_top_b0`` (new, reading B0's views of ``wgs_resv``), the scan
  shift, reset simulation, flat timing and loop check on B0's netlists, and ``make handoff`` for
  both revisions.
- CI has two more lines: B0's function checks (bench, mutants and coverage of ``wgs_resv_b0``)
  and B0's early checks on its own synthesis. A broken patch fails both.
- ``make top-views`` writes the top's LEF and Liberty at SS, TT and FF, a corner a session, and
  ``make handoff REVISION=B0`` takes each level from its own build.
- ``make resv-loop`` fails under the specification's 100 ps (``resv-loop-bad`` fails on a
  margin of a whole period). B0's loop runs are now ``b0-loop-1`` and ``b0-loop-2``.
- B0's routes keep A0's clock wiring: only signal nets, and the clock nets that the ECO
  changed, lose their wires (``eco_route.tcl``). The route reports how many routed clock nets
  it cleared.

CI on a clean clone of 93320ba passed its five lines in 20 min 46 s (ci-4), beside the bank's tree
stage and ``wgs_resv``'s detailed route (B0's mutants alone took 910 s). On 8a8ee5c, with the
full ledger read-back, it passed again in 21 min 1 s (ci-5).

wgs_resv A0 on the new RTL
--------------------------

``make resv-handoff`` from an empty build folder, seven threads, beside the bank's build, CI
and the testbench runs: the detailed route ended clean after 1 h 8 min (route-28; 31 min on a
quieter machine in the eleventh pass), 17.4 GB at its peak. The threshold ECO alone left a hold
miss on the scan input (vt-14)::

    [INFO FLW-0960] routed: setup WNS -5.8 ps, TNS -20.4 ps, hold WNS -5.5 ps
    [INFO FLW-0960] round 1: 75 swapped, 0 taken back: setup WNS 11.4 ps, TNS 0.0 ps, hold WNS -5.5 ps

The path runs from ``scan_in[0]`` through its port buffer alone (BUFx4f, 19.1 fF, 112 ps of
slew at the pin) to the first flop of the chain, ``u_release.g_node[13].pending[13]/SI``, at
-5.5 ps at SS and +3.6 ps at FF. The scan chains are ordered along the clock tree's leaves, so
the new netlist put another flop at the head of the chain. ``wgs_resv``'s threshold ECO now
takes the hold pass that the top uses (``VT_HOLD_wgs_resv``), which moves cells on paths under
the hold margin one flavour slower and takes a swap back where setup then misses (vt-15)::

    [INFO FLW-0963] hold round 1: 148 swapped, 1 taken back: setup WNS 11.4 ps, TNS 0.0 ps (func); hold WNS 9.1 ps on 0 endpoints (scan ports free)
    [INFO FLW-0962] 147 instances swapped one flavour slower for hold.

.. list-table::
   :header-rows: 1

   * - ``wgs_resv`` A0
     - signoff-26 (earlier RTL)
     - signoff-28 (this RTL)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +12.5 ps
     - +11.4 ps
   * - Hold
     - +8.1 ps
     - +10.0 ps
   * - Cell area
     - 6,289.3 um2
     - 6,441.4 um2
   * - Synthesized cells
     - 47,289
     - 47,913
   * - Coverage, lines and branches
     - 100%, 329 of 330
     - 397 of 397, 139 of 139
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 16 of 20

The worst setup path runs from ``cpl_node_q[1]`` into ``u_ledger.reserved[240]``
(``runs/excerpts/signoff-28_wgs_resv.txt``). ``make scan-shift``, ``make reset-sim`` and the
loop check pass on the final netlist; the loop reads 114.1 ps against 100 ps (loop-5).
Utilization is 47.8% by the flow's standard-cell figure, 0.3 points over the band of 46% +/-
1.5, and stands in ``signoff/pending``.

The mutant draw follows the netlist, so it differs from the earlier run's. Eight mutants
survived:

- 6, 18 and 104: a clock gate's enable stuck at 1. They keep a clock running and change
  nothing at the ports.
- 8: bit 3 of ``cfg_rdata``'s reset value inverted.
- 20: ``u_desc.fetch_valid``'s hold term stuck at 0.
- 93: node 15's ``ctrl_hit`` inverted in its clear.
- 105 and 110: ``launch`` and ``u_desc.issue`` stuck at 1 as the load condition of the read
  command and of the descriptor fetch register.

Both thresholds are met, but a surviving mutant that can change the ports needs a better test;
see the section on them below.

B0 on the new A0
----------------

The B0 RTL patch applies to the new RTL with its changes unchanged. The first ECO on the new
A0 stopped on FLW-0739: the check of lent nets repeats the proof with each output that ABC
reports as differing tied off, and five rounds were not enough for this patch. With up to 100
rounds the patch was proved::

    [INFO FLW-0714] Patch: 5 nets driven anew, 16 cones copied, 10 registers and 389 gates added, 166 gates swept.
    [WARNING FLW-0727] 3 roots not proved; 12 lent nets refused: ...
    [INFO FLW-0728] After the proof, 420 gates added and 243 gates swept.
    [INFO FLW-0724] 293 cells added, 137 spares used, 243 cells swept, 1926 nets to route.

293 cells are added against the limit of 300 (289 on the earlier RTL). The sizing stage left
+20.0 ps at global route with 181 cells resized in place. The first route keeps A0's clock
wiring::

    [INFO FLW-0739] 46799 nets lose their wires; the design is routed again around 842 routed clock nets.

It ended clean and kept every one of them (b0-route-9): the violations after each iteration
were 11,216, 1,366, 894, 20 and 0 (b0-route-7, which cleared the clock wires too: 15,046,
2,367, 1,665, 28, 4, 4 and 0)::

    [INFO FLW-0741] 0 of 842 routed clock nets lost their wires in this route.

The clock nets that the ECO changed had lost their wires in the ECO and were routed again with
the signal nets.

Sizing on the route's own extraction (rt-6) reads the route at -52.2 ps with no slew or
capacitance violation, against -147.5 ps and 60 slew pins on the whole-partition route of the
eleventh pass (rt-5), and estimates +22.3 ps setup and +7.4 ps hold after 23 cells are resized
or moved and 82 nets routed again. The second route was stopped when the pass landed.

Surviving mutants
-----------------

Of the eight survivors of signoff-28, one changes the ports. Survivor 93 clears node 15 while it
is disabled whenever the last applied node write had bit 0 set, so a node that was never enabled
reads its capacity in ``NODE_FREE``. The registers test read back the ledger of seven nodes
only, and now reads every node (4777470). On a copy of the RTL with the mutation applied by hand
the test fails (``node 15 register 4 ... read 384, expected 0``) and on the RTL it passes. The
others were judged from the RTL and not run as mutated copies:

- 20 and 110 need the node table taken by the configuration bus in two cycles running, which
  the top's bus master never does, since it starts an access only once the last is answered.
- 8 changes ``cfg_rdata`` only while reset is held, and the top takes it only with ``cfg_ack``.
- 105 changes ``rcmd_batch`` only in cycles where ``rcmd_valid`` is low, and the banks queue it
  only with ``rcmd_valid``.
- 6, 18 and 104 keep a clock running.

The sign-off command counts an output in every cycle, so 8 and 105 may survive again. The
mutant check has not been run again with the new read-back.

The bank to global route
------------------------

The bank's RTL did not change. It was built again from an empty folder on eight threads, now
with the second slew repair after the global route (``grt_post.tcl``), beside ``wgs_resv``, B0,
CI and the testbench runs. On this loaded machine every stage took about twice as long as in the
eleventh pass: the tree stage 1 h 35 min (cts-55, 1 h 28 min of it in setup repair from
-328.0 ps on 455 clock-gate enables; 2,157 hold buffers, as cts-53) and the global route 2 h
39 min (grt-36). The flow's repair at global route ended at +0.1 ps setup and +10.0 ps hold.
The second slew repair then took the slew pins from 120 to 19, but it undid setup::

    [WARNING FLW-0987] Legalization stopped with DPL-0036; trying again with a search of 3000 sites and 400 rows.
    [INFO FLW-0989] After the second slew repair: 19 slew and 0 capacitance violations, setup -269.2 ps, hold 7.7 ps.

Legalization failed on one new buffer (``wire17983``), and the retry with a wide search moved a
cell by 28.6 um. The worst path now ends in ``u_read.rd_data[63]``: a BUFx2 (``place12308``)
drives 79.8 fF at 335 ps of slew, and the OR3 behind it takes 676 ps. The next step is to
legalize the second repair's buffers without the wide search (room beside each new buffer, or
the failed cell placed by hand) and to size the nets of every cell that legalization moved far.
The probe on the eleventh pass's global route had no such failure and gained 4.9 ps
(runs/eleventh_pass.rst).

The detailed route started on this database and was stopped at once, since it would have carried
the -269.2 ps miss and could not end before the pass landed. The bank's routed figures are
still those of the eleventh pass (vt-13, signoff-27).

Not done or not checked
-----------------------

- B0: the sizing on its first route's own extraction, its second route, hand-off, views,
  checks and sign-off did not run before the pass landed. B0's clock arrival at its
  port registers against A0's (``FLW-0970`` of the two views' logs) is therefore not measured.
- The top has not been built on the new RTL, A0 or B0; ``wgs_top_b0`` has not run.
- The bank: no route (above). The long setup repair at its tree stage (1 h 28 min, 41 min in
  all for cts-53) was not looked into beyond the machine's load.
- ``make signoff`` as a whole, ``make handoff`` and ``make top-views`` have run only as dry runs
  and in parts. Flat timing was not run.
- The mutant check was not run again after the registers test's new read-back.
