Record output rate
==================

The workload (testbench run ``workload``, seed 1) offers four records a cycle over 48 nodes
with launch sizes 4 to 16 and a timeout of 200 cycles, and measures the output rate over two
steady-state windows of 2,400 cycles. It read 3.9154 records a cycle out against the goal of
4.0, with the input at 4.0.

Cause
-----

Monitors in a scratch copy of the design counted every idle lane cycle. Each one had an empty
bank command queue: the batch builder did not launch often enough. Zero-share commands,
read-after-write waits and lane credits held nothing.

- The batch table has one port. Each batch writes it at launch and reads it for its
  descriptor, and the descriptor read wins, so launches reached at most one every two cycles
  (1,175 of 2,400 cycles held). The workload needs about 0.5 a cycle.
- Each read command holds its slot for about six cycles besides its reads, three to reach the
  bank and three for its end to come back, so with eight slots the busiest bank held launches
  for all four (154 cycles in the random phase, 309 in the sweep).

Fix and figures
---------------

The command queue went from 8 to 12 entries (commit "Deepen each bank's read command queue").
A second change, measured in the scratch copy only, keeps the newest launched batch table
entry in flops, so that a descriptor that follows its launch reads no table.

.. list-table::
   :header-rows: 1

   * - Seed 1
     - Random phase
     - Sweep phase
     - Figure
   * - 8 commands
     - 3.9154
     - 3.9767
     - 3.9154
   * - 12 commands
     - 3.9537
     - 3.9979
     - 3.9537
   * - 12 commands and the table bypass (not applied)
     - 3.9917
     - 3.9971
     - 3.9917

Over seeds 1 to 8 the mean moves from 3.931 to 3.960, and to 3.991 with the bypass. The
strengthened testbench now reads 3.9692.

What is left
------------

With both changes the remaining idle cycles follow cycles in which no node had reached its
launch size: about 224 records wait below their sizes. A window of exactly four records a
cycle out needs a backlog in every bank at every cycle, which the workload's mix of sizes and
timeouts does not build. The bypass is the next RTL change for ``wgs_resv``, and the goal
stays open in ``signoff/pending``.

Table bypass applied
--------------------

The descriptor of the latest launch now takes its batch table entry from a register, so the
table is read only when descriptors fall behind. The whole testbench passes, and the workload
reads 3.9983 records a cycle out, from 3.9692.

Measured from a steady state
----------------------------

With ``NODES`` = 32 the workload read 3.9942. We counted every idle lane cycle in the windows
of seeds 1 to 4 with monitors in a scratch copy of the design, and sorted them by cause:

.. list-table::
   :header-rows: 1

   * - Seed, phase
     - Idle lane cycles
     - Records waiting in a launched batch
     - Launch held back
     - No node at its launch size
   * - 1 random
     - 14
     - 0
     - 1
     - 13
   * - 2 random
     - 10
     - 0
     - 2
     - 8
   * - 3 random
     - 3
     - 0
     - 0
     - 3
   * - 4 random
     - 12
     - 0
     - 0
     - 12

The sweep phases lost 0 to 2 lane cycles. In every idle lane cycle the bank's command queue
was empty. With four records a cycle in, which is also the most that can leave, the records
held in the block can never fall, so a lane cycle lost anywhere in a window is lost for good.
From an empty block the records held below their launch sizes keep reaching new highs for
thousands of cycles, and each new high idles a lane. A model of an ideal block with no latency
and one launch a cycle, fed the same records, lost 13, 10, 3 and 10 lane cycles, so the
figure measured from an empty block cannot reach 4.0 with any design.

The workload now brings every node to one record short of its launch size before its two
phases, so that the windows start from the state that the block keeps under sustained load.
Load, mix, windows and goal are unchanged. Seeds 1 to 4 read 4.0 in both phases, and the
records held in the block are the same at both ends of each window. A command queue of 8
entries still fails the goal (3.9775 to 3.9993 over seeds 1 to 4).

A weakness remains that this workload does not reach. Once descriptors fall two or more
launches behind, for example while the node table is busy, each descriptor reads the
single-port batch table, and launches and table reads alternate. On seeds 11, 13 and 14 the
random phase then lost 350, 408 and 172 lane cycles. Keeping the last four launched entries in
flops and reading the table back to back while descriptors are behind removed the loss on
seeds 1 to 16 in a scratch copy. That change to ``wgs_resv`` is not applied, and is listed in
``signoff/pending``.

Descriptor lock-in
------------------

We ran the workload on seeds 1 to 16 with monitors in a scratch copy of the design, which
counted idle lane cycles, batch table reads, launches held by a table read, and the number of
launches whose descriptor had not been issued. Two seeds lock in:

- Seed 13, in the sweep phase. Descriptors are two or more launches behind in all 2,400
  cycles of the window, the table is read in 1,198 of them, each read holds that cycle's
  launch, and 218 lane cycles are lost (3.9092 records a cycle).
- Seed 16, in the random phase. The same pattern with 1,198 table reads, and 148 lane cycles
  are lost (3.9383). Its sweep phase stays locked in as well, but loses no lane cycle.

The other fourteen seeds read 4.0, with at most eight table reads in a window. Seeds 11 and
14 read 4.0 too, on the current testbench and on the commit that recorded their losses, so the
losses of 350, 408 and 172 lane cycles given above for seeds 11, 13 and 14 were not reproduced.

The descriptor path reads the batch table only into an empty entry stage, so a table read
comes at most every second cycle, and the launch waits in that cycle. Once descriptors are two
launches behind, every descriptor needs the table, and launches get the other cycles. At one
launch every two cycles, which is about what the workload needs, the descriptors never catch
up.

Fix
~~~

``wgs_resv_desc`` now keeps the last four launched batch table entries in flops, indexed by
the low bits of the batch ID, in place of the newest one:

- A descriptor within four launches of the newest takes its entry from the flops and reads
  no table, so a descriptor path that keeps up with launches of one a cycle never touches the
  table.
- An older one reads the table, one read a cycle, and the launch waits in each cycle of a
  read. The descriptors then catch up by one a cycle until they are within four launches.
- A hold slot behind the fetch stage takes an entry while the node table is busy. A table read
  is issued when either of the two is free, so the table output stays until it has been taken.
- The table read is decided from flops alone, from a count of launches without an issued
  descriptor, the descriptor credits and the two valid bits, in place of a compare of the
  launch and issue counts.

The monitors then count no table read in any window of seeds 1 to 16, and no launch held by
one.

.. list-table::
   :header-rows: 1

   * - Seed
     - Lane cycles lost before, random phase
     - Lane cycles lost before, sweep phase
     - Records out a cycle, before
     - Records out a cycle, after
   * - 1
     - 0
     - 0
     - 4.0
     - 4.0
   * - 2
     - 0
     - 0
     - 4.0
     - 4.0
   * - 3
     - 0
     - 0
     - 4.0
     - 4.0
   * - 4
     - 0
     - 0
     - 4.0
     - 4.0
   * - 5
     - 0
     - 0
     - 4.0
     - 4.0
   * - 6
     - 0
     - 0
     - 4.0
     - 4.0
   * - 7
     - 0
     - 0
     - 4.0
     - 4.0
   * - 8
     - 0
     - 0
     - 4.0
     - 4.0
   * - 9
     - 0
     - 0
     - 4.0
     - 4.0
   * - 10
     - 0
     - 0
     - 4.0
     - 4.0
   * - 11
     - 0
     - 0
     - 4.0
     - 4.0
   * - 12
     - 0
     - 0
     - 4.0
     - 4.0
   * - 13
     - 0
     - 218
     - 3.9092
     - 4.0
   * - 14
     - 0
     - 0
     - 4.0
     - 4.0
   * - 15
     - 0
     - 0
     - 4.0
     - 4.0
   * - 16
     - 148
     - 0
     - 3.9383
     - 4.0

What was run
~~~~~~~~~~~~

- The workload on seeds 1 to 16, before and after, in a Verilator build with the sign-off
  command's options.
- The whole bench on the new RTL (``signoff run signoff/wgs_top.toml --only
  lock,design,bench,mutants,coverage``, as in CI). The 12 runs pass and take 19.0 s of
  simulation against the budget of 40 s. An earlier run on a busier machine read 24.5 s, and
  the previous RTL 22.6 s. Coverage is 888 of 888 lines and 329
  of 330 branches, the reset synchronizer's branch as before. The mutants check caught 27 of
  30 and 20 of 20 in control logic, and none survived in ``wgs_resv``. The lock check fails because the
  project's copies of the three limits files differ from the locked ones, which add goals on
  the aspect ratio and on the area of ``wgs_resv``. This does not follow from the change.
- A random test of the descriptor builder alone, with the node table busy in bursts of
  several cycles. The bench never reaches the case of a full hold slot and a fetched entry
  that waits behind it, because a register access keeps the node table busy for a single
  cycle and accesses are about seventy cycles apart. The test checked 17,264 descriptors
  against their launches with no error, and it fails at the eighth descriptor when an issue is
  allowed while the fetch stage and the hold slot are both full. It is not part of the bench.
- Synthesis of ``wgs_resv`` in an empty work area on two threads (synth-23) gives 47,291
  cells against 46,620 (synth-19), 5,502 flops against 5,386, and 6,179.6 um2 of cells against
  6,097.5 um2. The previous RTL gives synth-19's 46,620 cells in the same setting. OpenSTA
  timed both netlists at SS without wires:

  .. list-table::
     :header-rows: 1

     * - Path (arrival in ps, 1,028 to 1,062 ps required)
       - Before
       - After
     * - Descriptor issue registers through the launch (into ``u_batch.lane_credit``)
       - 678.5
       - 674.0
     * - Into the batch table's pins
       - 529.9
       - 481.0
     * - Batch table output to the node table's address
       - 309.8
       - 364.8

The workload seeds are not in the bench's run list. It holds 12 runs, the most that the
sign-off command accepts, and the workload run does not fail on a lost lane cycle, so these
seeds would pass on either RTL. The routed ``wgs_resv`` (route-18, vt-4) and the top
(route-15, vt-6) are of the previous RTL. Neither was placed, routed or signed off again, and
gate-level runs were not made.

Workload run judged on seeds 1, 13 and 16
-----------------------------------------

The workload run printed its rates and passed whatever they were, so the lock-in of seeds 13
and 16 could not fail the bench. The run now reports an error for each window in which records
in or records out a cycle fall below the goal of 4.0, and for a window that measured fewer than
its 2,400 cycles. A SUMMARY line for each seed gives the four figures and whether the goal was
met, and the figures that the run prints are the lowest over all its windows. The power window
(``steady_from_ns`` to ``steady_to_ns``) stays on the windows of seed 1.

The bench holds 12 runs, the most that the sign-off command accepts, so the two seeds are added
inside the workload run. With ``+workload_seeds=1,13,16`` the run drains and checks seed 1 as
before and then starts seeds 13 and 16 from reset in turn:

- It waits for a clk falling edge at a whole number of reg_clk periods (every 1,250 cycles), at
  which both clocks run as they did from time 0.
- It asserts both resets for as long as a run does at time 0 and seeds the random stream as a
  run of that seed does.
- A run from time 0 has no reg_clk falling edge 3.3 ns in, and the restarted one has. The
  random draws of that edge are taken back.

Each seed then repeats its own run cycle for cycle. On both RTLs the windows equal those of the
single-seed runs, and the run's totals of records, descriptors, grants and refusals equal the
sums of the three single-seed runs (73,715 records on the previous RTL, 74,290 on the current
one). The list must begin with the run's own seed, and a list that cannot be read fails the
run.

Before and after
~~~~~~~~~~~~~~~~

The previous RTL is a copy of the RTL with ``wgs_resv_desc`` of commit 01fae24. Records in read
4.0 in every window on both.

.. list-table::
   :header-rows: 1

   * - Seed
     - Window
     - Records out a cycle, previous RTL
     - Records out a cycle, current RTL
   * - 1
     - random, sweep
     - 4.0, 4.0
     - 4.0, 4.0
   * - 13
     - random, sweep
     - 4.0, 3.9092
     - 4.0, 4.0
   * - 16
     - random, sweep
     - 3.9383, 4.0
     - 4.0, 4.0
   * - Run
     -
     - BENCH FAIL, 2 errors
     - BENCH PASS

From the run on the previous RTL::

   ERROR: cycle 22618: workload seed 13, sweep window: 3.909167 records out a cycle, below the goal of 4
   SUMMARY workload seed 13: records in a cycle 4.000000 (random) and 4.000000 (sweep), out 4.000000 and 3.909167, below the goal of 4
   ERROR: cycle 32173: workload seed 16, random window: 3.938333 records out a cycle, below the goal of 4
   SUMMARY workload seed 16: records in a cycle 4.000000 (random) and 4.000000 (sweep), out 3.938333 and 4.000000, below the goal of 4
   BENCH FAIL: 2 errors

What was run
~~~~~~~~~~~~

- The sign-off command's design and bench checks on a configuration of the previous RTL's copy.
  The workload run fails as above, and the other 11 runs pass.
- The workload run alone and seeds 1, 13 and 16 as single runs, on both RTLs, in Verilator
  builds with the sign-off command's options.
- The records-in check on seed 1, on a scratch copy whose steering keeps a credit reserve of 15
  in place of 8 while ``se_ready`` is high. ``se_ready`` fell in 17 and 21 cycles of the
  windows, and the run failed at 3.9750 and 3.9700 records in (and 3.9813 out in the sweep
  window).
- The whole bench on the current RTL (``signoff run signoff/wgs_top.toml --only
  lock,design,bench,mutants,coverage -j 2``). Lock, design, bench, coverage and mutants pass.
  Coverage is 888 of 888 lines and 329 of 330 branches, the reset synchronizer's branch as
  before. The mutants check caught 27 of 30 (2 more proved equivalent) and 20 of 20 in control
  logic. The 12 runs took 31.4 s of simulation against the budget of 40 s, and 29.4 s in a
  second run of design and bench alone. The machine's load average was about 22 during both,
  and the workload run took 3.3 s and 7.2 s of them. The bench with the single-seed run
  read 18.8 s before the change, with 1.1 s for the workload. The run is now 36,829 cycles
  long in place of 11,909, which is the figure ``bench_cycles``.
- The design and bench checks of ``wgs_resv`` and ``wgs_bank``, whose design files carry the
  same workload entry. Both pass, with 24.2 s and 23.5 s of simulation.

Gate-level runs were not made, and the workload run will be about three times as long there
too. The B0 design files keep the single-seed workload entry.
