Bank write credits at seven returned
====================================

The steering keeps a count of free write-buffer entries for each bank. In every cycle it adds
the bank's returned credits (``wr_credit``) to ``kept``, its count after the last cycle's
records, and it keeps ``se_ready`` high for the next cycle only when::

    kept + returned - threshold >= bound

where the threshold is 8 while ``se_ready`` is high and 4 while it is low, and the bound counts
the records in the lane registers that steer to the bank, parity and enable unchecked. We call
the left side less the right side the slack. Room is high when the slack is 0 or more.

Seven returned credits
----------------------

A bank returns the entries that its write buffer retired in the last cycle, at most three, and
the records that it dropped for a full region, at most four. It can therefore return 7 in one
cycle. That needs four records of four nodes whose regions in that bank are full, as after
records sent with no open reservation (Tahoma-WGS interface, Record order).

Survivor 31 of the top's mutant check, in the form that the sign-off command draws, sets bit 0
of ``kept`` to 1 in bank 0's room estimate only for 7 returned credits. It can change
``se_ready`` only in a cycle in which bank 0 returns 7, ``kept`` is even and the slack is -1.

That cycle cannot occur. The lane registers hold the records taken at the ports in the cycle
before, so the bound is 0 unless ``se_ready`` was high then, and it is never below the records
that the bank is given. If ``se_ready`` is high, the room check passed a cycle earlier, so
``kept`` is at least that cycle's threshold. If ``se_ready`` is low after a high cycle, the same
step taken one cycle earlier leaves ``kept`` at 4 or more. In every case the slack is at least
the returned count less 4:

.. list-table::
   :header-rows: 1

   * - ``se_ready`` in the last cycle
     - ``se_ready`` now
     - ``kept`` at least
     - Threshold
     - Bound at most
   * - high
     - high
     - 8
     - 8
     - 4
   * - low
     - high
     - 4
     - 8
     - 0
   * - high
     - low
     - 4
     - 4
     - 4
   * - low
     - low
     - 0
     - 4
     - 0

With 7 returned the slack is at least 3, so the extra entry of the mutant never turns room from
low to high. The argument needs only that a bank returns no more credits than the records it was
sent, so that the count stays at or below 24 and never wraps. The sign-off command's proof cuts
the banks out, which leaves ``wr_credit`` free and lets the count wrap, so it reports the mutant
as a survivor.

Measured
--------

The probe ``runs/probes/steer_credit_slack.sv`` is bound into the steering and prints the least
slack of each bank for each returned count. It was built with Verilator as the bench is, with
``scripts/scan_shift/icg.v`` for the kit's clock gate, and run on all eleven bench runs:

.. list-table::
   :header-rows: 1

   * - Returned
     - Least slack, all runs and banks
     - Run that reaches it
   * - 0
     - -4
     - stress
   * - 1
     - -3
     - stress
   * - 2
     - -2
     - review, stress
   * - 3
     - -1
     - review, stress
   * - 4 to 7
     - not reached
     -

The stress run meets the bound exactly for 0 to 3 returned credits, every run passed with the
probe in, and no bench run returns more than 3 in a cycle. A scratch copy of the stress run
reached 7: nodes 0, 4, 8 and 12 filled their one-row regions with 32 records each, nodes 1, 2, 3
and 5 then put one record each into SRAMs 1, 2, 3 and 5 of bank 0, and in the next cycle the
four full nodes each sent a 33rd record. Bank 0 retired three entries and dropped four records
in one bank cycle and returned 7, with ``kept`` at 16, ``se_ready`` high, a bound of 0 and a
slack of 15.

On a scratch copy of the RTL in which bank 0's estimate for 7 returned credits takes bit 0 of
``kept`` as 1, that stress copy and the errors run passed with output identical to the RTL's.

The argument was not checked by a proof tool, the 7-credit case was not added to the bench, and
the sign-off command's mutant check was not run again.
