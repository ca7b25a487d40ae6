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
