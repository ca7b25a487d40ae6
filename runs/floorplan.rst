Floorplans of the partitions
============================

Outline
-------

We keep the widths that the top gives the partitions, 180 um for a bank and 196 um for
``wgs_resv``, and size the height from the cell area. The scan swap adds 0.0729 um2 for every
flop (DFFHQNx1 to SDFHx1). Placement with its repair then adds what the last run of the level
added, and the check allows 5% more after placement for the clock tree, hold buffers and
routing repair. That area over the target utilization, plus the SRAMs, gives the core, which is
inset 1.08 um (four rows) from the die on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - With scan (um2)
     - Placed (um2)
     - Target
     - Core less SRAMs
     - Core rows
     - Die (um)
     - Placed
     - Projected
   * - wgs_bank
     - f0fb17aff1
     - 6,472
     - 7,121
     - 45%
     - 16,550
     - 604
     - 180 x 165.24
     - 43.0%
     - 45.2%
   * - wgs_bank
     - 63f005182c
     - 6,125
     - 7,013
     - 45%
     - 15,686
     - 586
     - 180 x 160.38
     - 44.7%
     - 46.9%
   * - wgs_bank
     - 985a34f7c5
     - 6,766
     - 7,503
     - 45%
     - 18,087
     - 636
     - 180 x 173.88
     - 41.5%
     - 43.6%
   * - wgs_bank
     - 985a34f7c5
     - 6,766
     - 7,542
     - 45%
     - 17,511
     - 624
     - 180 x 170.64
     - 43.1%
     - 45.2%
   * - wgs_resv
     - 7111c06110
     - 8,734
     - 9,613
     - 46%
     - 21,831
     - 431
     - 196 x 118.53
     - 44.0%
     - 46.2%
   * - wgs_resv
     - ec59ab9e98
     - 8,495
     - 9,050
     - 46%
     - 21,255
     - 420
     - 196 x 115.56
     - 42.6%
     - 44.7%
   * - wgs_resv
     - 9db79d65aa
     - 8,354
     - 9,015
     - 46%
     - 20,313
     - 402
     - 196 x 110.70
     - 44.4%
     - 46.6%
   * - wgs_resv
     - bf3ce4a864
     - 8,463
     - 8,880
     - 46%
     - 20,837
     - 412
     - 196 x 113.40
     - 42.6%
     - 44.7%

The growth from the scan netlist to the placed and repaired cells was 10% on the first bank,
14.5% on the second, 10.9% on the third, and 4.9% to 10% on ``wgs_resv``, so each outline is
sized from the run before it. The check holds the projection to within 1.5 points of the
target. The second bank, sized from 15%, came out 1.9 points over, and the first outline of
the third bank 1.4 points under, which the last bank row corrects. The last ``wgs_resv`` grew
less than the one before and came out 1.3 points under, and would take 401 rows to land on 46%.

On the committed RTL the bank is about 50 um taller than the 122 um of the bank row, and
``wgs_resv`` about 77 um taller than the 36 um of the reservation row. The top's die would grow
from 249 um to about 375 um in height, unless the RTL comes down to its planned size, at which
the planned outlines hold.

Bank
----

The eight ``fakeram7_64x256`` (33.25 x 46.8 um) stand in two rows of four, found by master name
and placed in name order. The columns are MY, R0, MY, R0, so that the pins of the first two
face the western channel and those of the last two the eastern one. The middle columns stand
back to back. The outer columns are flush with the core, so that no short rows are left beside
them, and the channels come to 22.41 um. The write buffer band below the SRAMs is 156 rows
(42.12 um), and the read path band above them takes the rest of the height, 32.8 um in the last
outline.

Keep-outs of 2.16 um beside and 1.08 um above and below each SRAM are cut out of the rows
(``MACRO_ROWS_HALO_X`` and ``_Y``). The rows of the channels are 18 um long and carry taps like
every other row, and the sign-off command's early tap check passed on both partitions.

Pins are on M5. On the south edge the four lanes' bit i stand side by side, next to the lane
select of the write buffer, with ``wr_valid``, ``wr_node``, ``rcmd_*`` and ``cfg_*`` between
the two halves of the payload. On the north edge ``clk`` is at the centre, with reset and test
pins beside it, the reports and ``wr_credit`` next, and ``rd_data`` in two halves.

``rcmd_*`` and ``cfg_*`` share the south edge with the write lanes. In the top's floorplan both
come from the north, from ``u_resv`` and the register interface, so the top must bring them
down the 12 um channels between the banks. Moving them to the north edge, next to the read
path, is one list in ``flow/wgs_bank/pins.tcl``.

``wgs_resv``
------------

The two ``fakeram7_128x64`` are at the two ends, flush with the core's corners, against the
north edge, the western one MY and the eastern one R0, so that both face inward. The banks'
reports are on the south edge in bank order, bank 0 furthest west, with the commits and read
commands in the middle. The dispatcher's pins are on the north edge west of ``clk``, the descriptor and
the configuration bus east of it.

Power grid
----------

M1 and M2 rails follow the rows, M5 straps run up and M6 straps across, both at 5.4 um, and the
M6 straps are the supply pins. The SRAMs' M4 supply bars run across the whole macro under the
M5 straps. ``flow/scripts/check_supply.tcl`` stops the floorplan if ``check_power_grid`` finds
any shape or instance unconnected, or if any bar of any SRAM has no via::

    [INFO FLW-0910] u_sram0.u_macro VDD: all 61 bars reach the grid, 427 vias.
    [INFO FLW-0910] u_node_table.u_macro VSS: all 28 bars reach the grid, 84 vias.

Tie cells
---------

The first ``wgs_resv`` floorplan stopped there::

    [WARNING PSM-0039] Unconnected instance u_batch_table.u_macro_26/VDD at location (1.161um, 16.986um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``repair_tie_fanout`` runs in the floorplan step, before the SRAMs have a place, and had stacked
42 tie cells for constant SRAM inputs off the rows at the core's west edge. They are now
released to the global placer after the macros are placed (``flow/scripts/release_ties.tcl``),
and the grid check passes.

.. list-table::
   :header-rows: 1

   * - ``wgs_resv`` floorplan
     - Before
     - After
   * - Misplaced tie cells
     - 42
     - 0
   * - Unconnected VDD and VSS shapes
     - 38 and 38
     - 0 and 0

Not checked
-----------

Routing through the channels was not tried. Each channel faces 2,084 SRAM signal pins on M4.
