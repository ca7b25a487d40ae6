B0 RTL
======

We applied ``eco/b0_rtl.patch`` to a copy of the frozen RTL (``make b0-rtl``) and ran the
existing bench on it through the sign-off command with the B0 design file
(``signoff run signoff/wgs_resv_b0.toml --only design,bench -j 2``), and the same bench on A0
for comparison. The bench knows nothing of B0, so the guard stays at its reset value of 0
except where the bench writes the ``GUARD`` address itself. We then synthesized ``wgs_resv``
from both with the flow's own settings on two threads.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Runs
     - A0 (signoff-20)
     - B0 (signoff-21)
   * - workload, random (seeds 1 and 2), latency, errors, reset, regreset, passthrough,
       review, stress, models
     - pass
     - pass, each printing exactly what it prints on A0
   * - registers
     - pass
     - fail, 2 errors
   * - records in and out per cycle, grants per cycle, workload cycles
     - 4, 4, 1, 11,909
     - 4, 4, 1, 11,909

The registers run writes all ones to ``GUARD`` and ``COMMIT_CHECK`` and expects both to read
zero, as A0's reserved addresses do. In B0 the write sets the guard to 15:

::

    ERROR: cycle 11424: register 021 read 0000000f, expected 00000000 (mask ffffffff)
    ERROR: cycle 23785: request of cycle 23780 for node 24 count 60 was refused, free is at least 64

The second error follows from the first, since with a guard of 15 a request for 60 records
needs 75 free. Both are the behaviour that the interface note gives for B0 (Tahoma-WGS
interface, Guard and commit check), so the run stays as a listed miss until the bench's own B0
change sets what it expects at these two addresses. With the guard at 0, B0 answers every
request of the other eleven runs as A0 does.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - 
     - A0 (synth-21)
     - B0 (synth-22)
     - Change
   * - Standard cells
     - 46,618
     - 46,249
     - -369
   * - Area (um2)
     - 5,409.5
     - 5,388.7
     - -20.8
   * - Flops
     - 5,386
     - 5,396
     - +10
   * - Clock gates
     - 96
     - 96
     - 0

The flops rise by exactly the ten that B0 adds: the guard's four, five in the stage ahead of
the loop and the flag. The cell count falls because ABC restructures the whole flat partition,
which moves it by more than the added logic, so the difference is no measure of the ECO. A0
repeats synth-19's count. Synthesized alone with the slow LVT libraries
(``runs/probes/b0_delta.tcl``), the added logic maps to 170 cells with 18 flops, 8 of which
hold the request count in A0 already. B0 therefore adds about 162 cells, 54 of them inverters,
within the 300 cells that an ECO may add (review finding DR-9) and the partition's 864 spare
gates and 18 spare scan flops.

Not checked
-----------

- Coverage, mutants and gate-level simulation on B0. The bench has no B0 test yet.
- The reservation loop's timing with B0. Its compare is one bit wider, and nothing of B0 has
  been placed or routed.
- The ECO itself on the routed ``wgs_resv``.
