Integration notes
=================

Tahoma-WGS is delivered as one hardened block, ``wgs_top``, with its two kinds of partitions
inside. These notes list what the chip needs to do around it. The ports and registers are
specified in the interface note (Tahoma-WGS interface).

Clocks and resets
-----------------

- ``clk`` runs at 900 MHz in functional mode and 100 MHz in scan shift. Its pin is at the
  centre of the north edge. The block's clock tree is balanced to the mean arrival at its
  port registers, and port budgets count from that arrival.
- ``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``. Its pin is next to the register
  port, west of the centre of the north edge.
- ``rst_n`` and ``reg_rst_n`` are asynchronous, active low and synchronized inside. Each must
  be held low for at least four cycles of its clock. Either can be asserted alone.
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
later. The two register stages stand at about x = 255 um and x = 510 um in the north strip.
The bus carries no valid and sees no reset, so the neighbour may use it through a reset of
this block.

Test
----

Sixteen scan chains: chains 0 to 7 are the queue banks' (two each, bank b on chains 2b and
2b+1), chains 8 and 9 are ``u_resv``'s, chains 10 to 14 are the top's ``clk`` registers and
chain 15 the top's ``reg_clk`` registers. ASAP7's scan flop has only an inverted output, so a
chain may invert. ``scan_en`` and ``test_mode`` are both 0 in functional mode and 1 in shift.
In ``test_mode`` the reset synchronizers hold their outputs inactive.

Power
-----

The block's power grid ends on M9, with straps on M8 and M9 fed from a bump array of 50 um
pitch for each rail. The static IR-drop limit of 3% is shared as 2% in the top and 1% in each
partition. The SRAM powers assumed are 1.5 mW for each 64x256 macro and 1 mW for each 128x64
macro.

Hand-off views
--------------

The hand-off views of each level are its GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC, built by ``make bank-handoff``, ``make resv-handoff`` and
``make top-handoff`` from the level's final database. Each Liberty view is written in a session
with one corner loaded and without the clock port's driving cell. Its ``max_clock_tree_path``
arc holds the mean clock arrival at the registers that meet the ports and its
``min_clock_tree_path`` arc the earliest of them, not the span over every register, so that a
tree builder above balances against the arrival that the port budgets count from. With a
propagated clock these two arcs take no part in timing.
