Integration notes
=================

Tahoma-WGS is delivered as one hardened block, ``wgs_top``, with its two kinds of partitions
inside: four ``wgs_bank`` and one ``wgs_resv``. These notes list what the chip needs to do
around it and what each level hands off. The ports and registers are specified in the
interface note (Tahoma-WGS interface), and the floorplan and pin edges in the specification
(Tahoma-WGS specification, Floorplan).

There are two revisions. B0 is A0 with two register-port features in ``wgs_resv``, the
reservation guard and the commit check, made as ECOs on A0's routed database (Tahoma-WGS
specification, B0 stepping). ``wgs_bank`` is the same in both, and ``wgs_top`` differs only in
the ``wgs_resv`` views that it reads.

Hand-off views
--------------

``make handoff-wgs_bank`` and ``make handoff-wgs_resv`` gather a handed-off level under
``build/handoff/A0/<level>/``. The level must have been built first (``make bank-handoff``,
``make resv-handoff``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - Layout, with the SRAMs as empty cells (the kit's SRAM models have no layout)
   * - ``<level>.lef``
     - Abstract with pins and obstructions, M1 to M6
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views, each written in a session with one corner loaded and without the clock
       port's driving cell
   * - ``<level>.v``
     - Final netlist
   * - ``<level>.spef``
     - Parasitics of the final layout
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode, written from the final database, with the port budgets'
       reference pin named

A Liberty view's ``max_clock_tree_path`` arc holds the mean clock arrival at the registers
that meet the ports, and its ``min_clock_tree_path`` arc the earliest of them, so that a tree
builder above balances against the arrival from which the port budgets count. With a
propagated clock these two arcs take no part in timing.

Clocks
------

- ``clk`` runs at 900 MHz (1,111 ps) in functional mode and 100 MHz in scan shift. Its pin is
  at the centre of the north edge of every level.
- ``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``. It exists only at the top. Its
  pin is next to the register port, west of the centre of the north edge.
- Setup uncertainty is 33 ps and hold uncertainty 8 ps at every level.

Clock arrival at a partition's port registers, from the pin, as its views give it (``u_resv``
from vt-9):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``wgs_resv``
     - SS
     - 167.6
     - 210.0
     - 231.3
   * - ``wgs_resv``
     - TT
     - 128.7
     - 159.7
     - 177.5
   * - ``wgs_resv``
     - FF
     - 105.9
     - 130.6
     - 146.8

The bank's routed views are not yet built on its current outline. Its last routed views
(route-22, an outline 0.03 um taller) gave 199.4, 267.5 and 400.4 ps at SS.

Port timing
-----------

Every port of a partition is registered inside. A net between levels has one ``clk`` cycle,
and each side takes 700 ps of it: the top's share of an input is a register's clock-to-output
and up to 600 ps of wire and buffers, which the crossbar's broadcast needs to reach the far
bank. Every budget counts from the mean clock arrival at the level's registers, so a level
whose port registers stand far from that mean loses the difference.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input max (ps)
     - Output max (ps)
   * - ``wgs_bank``, ``wgs_resv``
     - every data port
     - 700
     - 700
   * - ``wgs_top``
     - shader-engine ports
     - 550
     - 550
   * - ``wgs_top``
     - dispatcher reservations and completions
     - 450
     - 500
   * - ``wgs_top``
     - dispatcher credits, descriptors and record lanes
     - 450
     - 450
   * - ``wgs_top``
     - pass-through bus
     - 500
     - 500
   * - ``wgs_top``
     - scan and test (``clk``)
     - 334
     - 334
   * - ``wgs_top``
     - register port (``reg_clk``)
     - 4,000
     - 4,000

Every minimum delay is 0. Each input is driven by a BUFx4 at every level, and each output sees
5 fF at a partition and 10 fF at the top.

Supplies
--------

One supply pair, ``VDD`` and ``VSS``, at 0.7 V. The partitions route M1 to M6 and have their
supply pins on M6. The top routes signals on M1 to M7 and joins the partitions' M6 pins from
M7 straps of its own over each partition, one pair of them on the partition's centre line. It
carries power on M8 in 1.8 um straps of either rail in turn (each rail every 6.25 um) and on M9
in pairs of 1.6 um straps, one pair for each rail every 50 um, fed from a bump array of 50 um
pitch for each rail (16 um pads) with five rows of each rail. The static IR-drop limit of 3%
is shared out as 2% in the top and 1% in each partition. The SRAM powers assumed are 1.5 mW for
each 64x256 macro and 1 mW for each 128x64 macro; the SRAM models are abstract, so every power
and drop figure is an estimate.

Resets
------

- ``rst_n`` and ``reg_rst_n`` are asynchronous, active low and synchronized inside. Each must
  be held low for at least four cycles of its clock. Either can be asserted alone.
- The partitions take a synchronized ``rst_n`` from the top and must not be driven from
  anything else.
- After ``rst_n`` the dispatcher waits for ``dsp_resv_ready`` to rise before it returns its
  initial credits. Credits returned earlier are lost.

Dispatcher
----------

- The dispatcher must return at least 16 record credits per lane, the largest share of a
  64-record batch, and at least one descriptor credit. It may return up to 255 of each.
- It completes a batch by counting the records of each batch ID against the descriptor.
  Records of one batch arrive on up to four lanes, and the descriptor can come before or
  after them.

Pass-through bus
----------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge, two ``clk`` cycles
later. The two register stages stand at about x = 313 um and x = 555 um in the north strip.
The bus carries no valid and sees no reset, so the neighbour may use it through a reset of
this block.

Test
----

Sixteen scan chains: chains 0 to 7 are the queue banks' (two each, bank b on chains 2b and
2b+1), chains 8 and 9 are ``u_resv``'s, chains 10 to 14 are the top's ``clk`` registers and
chain 15 the top's ``reg_clk`` registers. Each partition has ``scan_in[1:0]``,
``scan_out[1:0]``, ``scan_en`` and ``test_mode``. ASAP7's scan flop has only an inverted
output, so a chain may invert. ``scan_en`` and ``test_mode`` are both 0 in functional mode and
1 in shift. In ``test_mode`` the reset synchronizers hold their outputs inactive. Shift runs at
100 MHz, and its inputs and outputs take 30% of the period.

Register map
------------

The map of each revision is in the interface note (Register map). B0 adds two registers to
A0's, both in the main domain:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - A0
     - B0
   * - 0x021
     - ``GUARD``
     - RW
     - 0
     - reads zero, ignores writes
     - bits 3:0, records that a grant must leave in ``free``
   * - 0x022
     - ``COMMIT_CHECK``
     - W1C
     - 0
     - reads zero, ignores writes
     - bit 0, a record was committed with no open reservation

Open
----

What is not signed off is listed in the README's targets table with its figure and run. For
integration the main points are:

- ``wgs_bank`` and ``wgs_top`` have no SIGNOFF PASS. Their views, port timing and clock
  arrivals above are those of the runs named, not of a signed-off layout.
- Timing across the hierarchy (the flat check) disagreed with the top's own run by more than
  100 ps in the last routed top, through the partitions' port register skew.
- The top's IR drop was over its 2% share in its last routed layout.
