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

CI on a clean clone of 93320ba passed its five lines in 20 min 46 s, beside the bank's tree
stage and ``wgs_resv``'s detailed route (B0's mutants alone took 910 s).
