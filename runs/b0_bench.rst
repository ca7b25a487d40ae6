B0 bench
========

B0 gives ``GUARD`` and ``COMMIT_CHECK`` their function in ``wgs_resv`` (Tahoma-WGS interface,
Guard and commit check). The A0 model and testbench stay frozen, and B0's changes to them are
the patch ``eco/b0_tb.patch``, which ``make b0-rtl`` applies after the RTL patch to the copy
under ``build/b0/``. The B0 design files run that copy.

Model
-----

``+stepping=b0`` selects B0 in the model. Without it the model is A0's, and the patched bench
prints exactly what the frozen bench prints: we compared the output of all twelve A0 runs line
by line, the simulator's own report aside.

- Guard. A request is judged with ``free >= count + guard``. A guard write lands in one cycle
  between its request and its acknowledge, so a request in that window may have seen either
  value. The model takes the value that explains each response and narrows the window from
  both sides, so a request that sees the old guard after an earlier one saw the new fails.
  The window of a write cut short by ``reg_rst_n`` ends at the next acknowledge.
- Commit check. The ledger order is the interface's: a commit comes after the completions of
  its own cycle and the grants of earlier cycles, and before the grant of its own cycle. A
  record later dropped for a full region is still a commit. The flag is set, clear or
  undecided, and a clear leaves it undecided for records from four cycles before the clear's
  request up to its acknowledge, where setting may win.
- Both registers return to 0 on ``rst_n``. A guard write under way at ``rst_n`` may land on
  either side of the reset, and its value is then taken as either until the next write.

Tests
-----

Each B0 test is a run of the same bench and needs ``+stepping=b0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``+test=guard``
     - guard at 0, 1, 5, 8, 14 and 15 at the edge of free, count 255 with guard 15 against
       256 and 288 records (a sum of nine bits), free below the guard, a guard write beside a
       request in every cycle (falling and rising), guard rewrites under random traffic, every
       node enabled while another node completes in every cycle
   * - ``+test=recursion``
     - two recursive nodes at guard 7 and at guard 15: each delivered record asks for one to
       three more records of its node, producers of other work press on the same nodes, the
       lanes are starved and restarted, and the recursion must run to its end
   * - ``+test=commitcheck``
     - flag set and not set around a grant, a completion and two ports of one cycle; dropped
       records; full regions with and without a reservation; W1C writes of 0, 0xfffffffe and
       1; clears beside unreserved records; ``rst_n``; every node through its own condition and
       through the granted node's sum
   * - ``+test=b0reset``
     - ``reg_rst_n`` and ``rst_n`` in mid-traffic, writes cut short by ``reg_rst_n``, a write
       across ``rst_n``, register accesses in the first cycle after each reset

Results
-------

The B0 RTL with the patched bench, all runs with ``+stepping=b0``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Time (s)
   * - workload
     - pass
     - 6,079
     - 1.7
   * - random, seed 1
     - pass
     - 3,214
     - 1.1
   * - latency
     - pass
     - 281
     - 0.4
   * - errors
     - pass
     - 946
     - 6.9
   * - reset
     - pass
     - 1,681
     - 1.4
   * - regreset
     - pass
     - 1,134
     - 0.9
   * - registers
     - pass
     - 412
     - 3.6
   * - passthrough
     - pass
     - 93
     - 0.1
   * - review
     - pass
     - 7,486
     - 3.6
   * - random, seed 2
     - pass
     - 3,286
     - 1.3
   * - stress
     - pass
     - 2,286
     - 3.0
   * - models
     - pass
     - 63
     - 0.3
   * - guard
     - pass
     - 6,716
     - 3.1
   * - recursion
     - pass
     - 2,253
     - 0.7
   * - commitcheck
     - pass
     - 707
     - 4.1
   * - b0reset
     - pass
     - 3,849
     - 1.5

The four B0 runs also pass with seeds 2 to 9. Some lines from them:

.. code-block:: text

   guard 15 to 0: write from cycle 6010 to 6046, first request on the new guard in cycle 6018, 10 grants, 230 refusals
   guard 0 to 15: write from cycle 6846 to 6882, first request on the new guard in cycle 6854, 234 grants, 6 refusals
   guard 15: node 2 holds 15 free records with the lanes starved
   guard 15: 401 consumer requests granted, 11 refused and asked again

The A0 RTL with the patched bench passes all twelve A0 runs, with the same output as the frozen
bench. On the A0 RTL each B0 run fails at its first B0 check (``GUARD`` reads 0 after a write
of 1, or 7; ``COMMIT_CHECK`` reads 0 after a record beyond its reservation; a grant that guard 9
forbids), and ``+test=registers`` without ``+stepping=b0`` fails on the B0 RTL, where ``GUARD``
reads 15 after a write of all ones.

The bench allows twelve runs, so the B0 design files list the four B0 runs and eight A0 runs;
latency, passthrough, stress and the second random seed were run by hand, as above. The twelve
listed runs take 28.9 s together. The sign-off command on ``wgs_resv_b0`` (B0 copy, B0 bench
list) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - pass, 12 runs
   * - bench
     - pass, 12 of 12 runs
   * - coverage of ``wgs_resv``
     - 385 of 385 lines, 136 of 136 branches
   * - mutants, first draw
     - fail, 25 of 30 caught (26 needed); control 18 of 20
   * - mutants, after the tests below
     - pass, 27 of 30; control 18 of 20 (one more proved equivalent)

Surviving mutants
-----------------

Two survivors of the first draw got tests:

- ``reserved`` of node 19, bit 1, stuck at 1 where the granted node's old count is read. It
  corrupts the granted node's count and the flag only for that node. ``+test=commitcheck`` now
  takes every node through a grant of one and a grant of two, each followed by two records in
  the next cycle, and through grants of 7, 24 and 1 records, and reads every ledger.
- ``completed_select`` of node 26 set by reset or by an enable. The node enabled in the cycle
  of another node's completion then takes that completion's amount into its free count.
  ``+test=guard`` now enables every node while another node takes and returns a record in
  every cycle. On a copy of the B0 RTL with this change the run fails with 33 free records for
  a capacity of 32. A first version enabled one node only and missed it.

The three survivors of the main draw and two of the control draw are in A0 logic and change no
output that we could find: the reset value of ``cfg_rdata``, which is read only with
``cfg_ack``; the reset input and the enable of clock gates of the batch builder, which only open
the gate more often; and the load condition of the read command's node and batch, which hold
the same value in the cycle of ``rcmd_valid``.

Fixes during bring-up
---------------------

Three faults of the first B0 tests were in the tests: a release sent one completion of 255
records to a node holding 273; the clear race sent an unreserved record every cycle into a
one-row node of launch size 1, which filled its region; and the accesses meant for the first
cycle after ``rst_n`` could start two register cycles late behind the agent's random gap. No
check was loosened.

Open
----

- A completion one cycle after a request of its node is applied before that request's grant
  reaches ``reserved``: with 32 reserved after the grant, a completion of 32 returned 31 (seen
  on the A0 RTL with a first version of ``+test=guard`` at guard 0). Tahoma-WGS interface (Reservations) orders events by cycle, which the A0
  model follows. A producer completes only after its grant's response, so the bench no longer
  does this. The interface should say which it is.
- Not run: gate-level simulation of a B0 netlist, the sign-off command on a B0 top, and the
  Murphi models with the guard.
