First synthesis of the partitions
=================================

Both partitions were synthesized flat with the ORFS Yosys scripts, slang as the front end,
``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT in
that order, the slow (WC) libraries, and ``DFFHQx4`` among the cells not to use. The SRAMs are
black boxes from their Liberty files, and the clock gate wrapper keeps its ``ICGx1_ASAP7_75t_R``.
The RTL was the working tree, copied aside so that every stage of a run read the same files,
and is named by the sha1 of the level's files in the order of its design file.

Cell counts
-----------

The counts are the standard cells of ``synth_stat.txt``, without the SRAMs. "Logic" leaves out
the buffers and tie cells that ABC adds.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells
     - Area (um2)
     - Logic cells
     - Logic area (um2)
     - Flops
     - Clock gates
     - Plan
   * - wgs_bank
     - f0fb17aff1 (first)
     - 43,934
     - 5,851
     - 40,492
     - 5,593
     - 8,514
     - 165
     - 22,000
   * - wgs_resv
     - 7111c06110 (first)
     - 71,176
     - 8,170
     - 66,868
     - 7,852
     - 7,731
     - 144
     - 18,000
   * - wgs_bank
     - 63f005182c
     - 41,493
     - 5,505
     - 38,784
     - 5,300
     - 8,515
     - 165
     - 22,000
   * - wgs_resv
     - ec59ab9e98
     - 69,210
     - 7,946
     - 65,541
     - 7,677
     - 7,525
     - 144
     - 18,000
   * - wgs_bank
     - 985a34f7c5
     - 46,112
     - 6,062
     - 43,349
     - 5,842
     - 9,658
     - 169
     - 22,000
   * - wgs_resv
     - 9db79d65aa
     - 67,814
     - 7,805
     - 63,461
     - 7,487
     - 7,535
     - 144
     - 18,000
   * - wgs_resv
     - bf3ce4a864
     - 68,800
     - 7,914
     - 64,257
     - 7,580
     - 7,536
     - 144
     - 18,000

The third bank RTL has the 24-entry write buffer, which accounts for its 1,143 more flops. It is
the committed bank (0ddebe7) but for a comment in ``wgs_pkg.v``, and bf3ce4a864 is the committed
``wgs_resv`` (fc18171).
The bank is about twice its plan in every version, and ``wgs_resv`` nearly four times. Against
the limits, which allow twice the plan, the committed bank (46,112) is over its 44,000 cells and
``wgs_resv`` (68,800) over its 36,000. The flops are about what the plan implies, since the
write buffer alone holds 20 or 24 records of 265 bits. The rest is not: the first bank has 3.7
other cells for every flop, the first ``wgs_resv`` 7.6.

Where the logic is
------------------

A hierarchical run of the first RTL (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``)
shows where the cells are. It keeps every module, so its totals are higher than the flat ones
(73,753 and 77,435 cells), but the shares hold.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``wgs_bank.u_wbuf`` with its eleven ``wgs_bank_select`` muxes
     - 44,220
     - 60%
   * - ``wgs_bank.u_nodes`` with its five lookups
     - 20,010
     - 27%
   * - ``wgs_bank.u_read`` with ``u_return``
     - 6,361
     - 9%
   * - ``wgs_resv.u_ledger``
     - 25,070
     - 32%
   * - ``wgs_resv.u_release``
     - 19,850
     - 26%
   * - ``wgs_resv.u_batch``
     - 17,572
     - 23%
   * - ``wgs_resv.u_cfg``
     - 13,218
     - 17%

In the bank, the three write buses, four column selects and four fill selects of ``u_wbuf``
come to 32,000 cells between them. In ``wgs_resv``, ``u_cfg`` spends 13,000 cells on reading
back per-node registers, which a register port at 100 MHz could read over several cycles.

ABC script
----------

The speed script took 2 min 24 s on the first bank RTL against 1 min 28 s for the area script,
and gave 44,061 cells and 5,974 um2 against 43,934 and 5,851. Neither netlist had a failing
path before placement, since paths without wires are short here. We kept ``ABC_AREA = 1``,
which is faster and a little smaller.

Threshold voltages
------------------

ABC is offered the three libraries at equal area and takes RVT for most of the logic. The
flops, taps, ties and port buffers are LVT, the first flavour named.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - LVT
     - RVT
     - SLVT
   * - wgs_bank
     - f0fb17aff1
     - 21.1%
     - 63.1%
     - 15.9%
   * - wgs_resv
     - 7111c06110
     - 12.2%
     - 74.2%
     - 13.6%
   * - wgs_bank
     - 63f005182c
     - 21.6%
     - 54.6%
     - 23.8%
   * - wgs_resv
     - ec59ab9e98
     - 12.1%
     - 77.6%
     - 10.3%
   * - wgs_bank
     - 985a34f7c5
     - 22.5%
     - 51.1%
     - 26.5%
   * - wgs_resv
     - 9db79d65aa
     - 12.2%
     - 77.8%
     - 10.0%
   * - wgs_resv
     - bf3ce4a864
     - 12.1%
     - 77.0%
     - 10.9%

The third bank netlist is over the 25% limit on SLVT before any repair. The LVT port buffers,
taps and repair buffers of placement bring the share down to 19% (Placement of the partitions,
Results). If LVT is to be the bulk of the logic, synthesis must be offered LVT alone, and the
resizer given SLVT for the critical paths only.

Not checked
-----------

The netlists were not simulated, and no equivalence check was run against the RTL.
