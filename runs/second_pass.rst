Second pass
===========

The second pass starts from the first pass's figures (First full pass) with the same RTL
(``NODES`` = 32), and changes the floorplans and the clock trees. Figures are from the flow's own
reports at the slow corner with placement or global-route parasitics unless a line says
otherwise.

The bank's floorplan
--------------------

In the first pass the bank's global route never cleared its overflow. A cut through the bank's
placed database counted the nets that cross each height: 2,587 nets crossed the upper SRAM
row, where only M5 runs vertically over the SRAMs. Each ``fakeram7_64x256`` has 520 signal pins
(256 bits in and 256 out), and with the write buffer along the south edge and the read path
along the north edge every SRAM's wiring crossed the other row.

We moved the write buffer, the read mux and the output register into a band of 50.9 um
between the two SRAM rows, kept a band of 40 rows along the south edge for the lane input
registers, and put the upper row at the core's north edge. The write buffer's bus b feeds SRAMs
b, b + 3 and b + 6, so the SRAMs were then given slots that keep buses 0 and 1 to one channel
each (``WGS_SRAM_SLOTS``). A first global route without rip-up (adjustments 0) on each placement
gave:

.. list-table::
   :header-rows: 1

   * - Placement
     - M3 overflow
     - M5 overflow
     - All layers
   * - first pass (logic along both edges), run place-10
     - 2,194
     - 2,264
     - 8,122
   * - logic band between the rows, run place-11
     - 5,458
     - 4,045
     - 11,495
   * - logic band and buses kept to their channels, run place-12
     - 3,690
     - 2,172
     - 5,900

The logic band alone moved the overflow to the channel mouths, where every SRAM's wiring now
leaves its channel (``bus_data`` and the SRAMs' ``rdata`` were most of it). With the buses kept
to their channels the horizontal overflow is nearly gone. The bank's pins changed too: the
records leave from the western half of the north edge, and the write buffer credits from the
south edge, beside the top's steering.

With the platform's 25% reserve and M5 and M6 at 10%, the global route on the clock tree's
database (run grt-4) brought the overflowed edges from 3,225 after 5 rip-up iterations to 1,361
after 15, and back up to 1,885 after 20. They lay over the lower SRAM row, where the lane inputs
cross it beside the lower SRAMs' read data, each one or two tracks short, all on M5 over the
SRAMs (capacity 5 or 6 an edge). With no reserve on M5, which serves no pin access over an
SRAM, 601, 118 and 3 edges were left after 5, 10 and 15 iterations, and the route ended
without overflow (run grt-5, 32 minutes): M3 60% and M5 43% used.

The detailed route of that database ran on 8 threads for about 2 h 40 min before the
session's stop. Its violations after each iteration were 27,699, 7,390, 6,535, 1,043, 405,
211, 114, 85, 59, 38, 15, 10 and 10, so it had not finished (run route-3).

Region adjustments over the SRAMs were tried first in a probe. They lowered the capacity over
an SRAM from 4 to 3 tracks an edge and reported a total M5 capacity three times the layer's
own, so the flow sets whole layers instead.

Clock trees
-----------

The tree builder put the SRAMs on its macro tree and balanced the register tree against it
with nine delay buffers at the root, while a 160 ps wire reached the SRAMs. A flop now stands
beside each SRAM's clock pin while the tree is built, and the SRAM then takes the net one buffer
above that flop's leaf. In ``wgs_resv`` the per-node clock gates stand aside the same way as
the bank's (without cloning, at most 40 flops a gate) and take ICGx4 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS after the tree
     - Hold WNS
     - Hold buffers
     - Utilization after the tree
   * - cts-4 (first pass)
     - ``wgs_bank``
     - -166.9 ps (repair bounded)
     - +8.4 ps
     - 9,160
     - 48.6%
   * - cts-6
     - ``wgs_bank``
     - -3.2 ps, TNS -5.4 ps
     - +4.0 ps
     - 7,021
     - 48.2%
   * - cts-1 (first pass)
     - ``wgs_resv``
     - +0.8 ps
     - +6.1 ps
     - 3,000
     - 40.4%
   * - cts-7
     - ``wgs_resv``
     - 0.0 ps (with the loop bound of 961 ps)
     - +0.9 ps
     - 2,450
     - 40.7%

Setup repair on the bank now converges over every endpoint in 15 minutes, so its bound on
iterations is gone. Of the bank's 7,021 hold buffers, 4,644 lead to a scan input: the flow times
the shift paths at the functional period.

The reservation partition
-------------------------

``wgs_resv`` was placed at a density of 0.48 (0.60 before) and routed in 1 h 05 min on 7
threads to 0 violations (2 h 10 min in the first pass). The flow's bound on the reservation
loop is now 150 ps under the period, 100 ps kept and 50 ps for what routing took from the loop
in the first pass. On the routed database with extracted parasitics the worst path, with that
bound in, had -13.1 ps, and hold -4.7 ps, before the ECO stage below.

The top
-------

The stitching now walks each of the top's chains toward the side of its ports, a port buffer
stands at every scan output, and setup repair runs after detailed placement as in the
partitions. Lanes 1 and 2 leave beside ``u_resv`` instead of over it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Notes
   * - top-place-3 (first pass)
     - -311.2 ps
     - not read
     - scan outputs in functional mode, 300 um of unbuffered wire
   * - top-place-4
     - +32.1 ps
     - -13.8 ps (ideal clock)
     - 25,410 cells
   * - cts-8
     - -61.3 ps, TNS -108 ps
     - +9.0 ps
     - 13,064 hold buffers

The top's tree clocks its own registers at about 745 ps, later than the banks' registers (222 to
405 ps behind the bank's clock pin at about 206 ps), and the ingress registers behind the 1,088
shader-engine input bits sit up to 86 ps after the mean arrival that the input budgets count
from. Hold repair at the top ran out of its default buffer allowance (RSZ-0060 after 7,280
buffers), and now has 60% of the instances (``WGS_MAX_BUFFER_PERCENT``). Balancing the trunk
so that the top's registers are not late against the partitions is the next step for the top.

The top's global route (run grt-6, 24 minutes) reached 2 congested tiles after 20 iterations,
from 10,015 after 5, and ended with 238 overflow, 231 of it on M6, after 30::

    M2   31.47%   0 / 0 /   0
    M3   18.09%   0 / 1 /   1
    M4   25.34%   1 / 0 /   1
    M5    6.85%   1 / 0 /   5
    M6   11.31%   2 / 0 / 231
    M7    0.42%   0 / 0 /   0

The last congestion report lists three tiles, at the south-edge pins of ``u_resv``
(``rel_valid[0]`` and a buffered report net), each with no capacity where the partition's edge
at y = 221.68 um cuts a tile of the grid. The channel between the bank row and ``u_resv``,
which overflowed by 1,661 on M6 in the first pass, is clear.

The bank row now stands at 52.05 um, so that ``u_resv``'s south edge falls on a tile edge at
221.73 um with the channel still 12.0 um. The top then placed at +9.3 ps (top-place-5), and its
global route ended without overflow in 27 minutes (grt-7)::

    M2   31.99%   M3   17.51%   M4   25.18%
    M5    7.00%   M6   10.54%   M7    0.35%

After its tree (cts-9) the worst setup, -82.9 ps, is on ``u_resv``'s scan inputs in func: the
partition's view times them, and the top's scan ports for chains 8 and 9 stood at the south-west
corner, about 500 um away. They now stand on the north edge above ``u_resv``; that change has
been floorplanned, not yet placed. The top's detailed route was not run, to leave memory to the
partitions' detailed routes (about 20 GB each).

The ECO stage
-------------

Misses left after routing are repaired on the routed database in a flow variant
(``eco_timing.tcl``): extraction, setup and hold repair with scan held off as sign-off times
func, detailed placement, the wires of every net on a new, moved or resized cell removed, an
incremental global route, and a detailed route of the rest. Two traps were met on the way:

- ``extract_parasitics`` annotates its own process corner only; the timing corners saw pin
  capacitance alone (WNS +185.8 ps on a database that sign-off had at -52.7 ps) until the result
  went through a SPEF.
- With the touched nets' wires removed and the rest kept, the detailed router routed every net
  again against the old wires (683,242 violations after a full global route, 1.7 million after
  an incremental one) and crashed once. The stage therefore removes every signal wire and routes
  the design again, globally and in detail.

On ``wgs_resv`` (run eco-1) the repair worked on 13 setup endpoints (7 cells resized) and
inserted 14 hold buffers against the extracted parasitics, and the new route ended with no
violations in 1 h 20 min. The new wiring
moved the slack again: -30.7 ps with the flow's loop bound in (from -13.1 ps), and hold -5.6 ps.
A repair followed by a full reroute is therefore no closing step. The last misses need a
repair that keeps the routing of untouched nets, which the detailed router here does not do.

A whole sign-off run on eco-1's database (run signoff-5) failed routing, DRC, LVS and clocks:
15,970 M2 minimum-area misses, three shapes missing from the GDS, and clock pins up to 248 ps of
slew. The stage had written its database after its last extraction, and extraction drops the
detailed router's patches (sign-off says so in a note). The stage now writes the database
first. The sign-off of this pass was then run on the base route (route-2) instead, below.

Sign-off of ``wgs_resv``
------------------------

On route-2's final database, with its extracted parasitics and the committed SDC, the
reservation loop has 136.9 ps into ``u_ledger.free[83]``, against the 100 ps to keep (review
finding DR-8), and the worst setup path +17.1 ps (``make resv-loop``, run loop-1).

The whole run on that database (signoff-6, with ``--record``) ended::

    SIGNOFF FAIL wgs_resv (not signed off): 24 passed; failed: clocks; open: slack,
      electrical

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (signoff-4)
     - Second pass (signoff-6)
   * - slack
     - setup -52.7 ps (``u_cfg`` gate enables), hold -0.5 ps
     - setup +17.1 ps, hold -1.4 ps on one scan input
   * - electrical
     - 21 pins over the slew limit, ``scan_out`` without port buffers
     - ``scan_en`` and ``scan_in[1]`` without port buffers
   * - clocks
     - passed
     - 2,352 of 5,404 clock pins over 60 ps of slew at TT, worst 223 ps
   * - mutants
     - 23 of 30 in the level's own draw
     - 90% and 90%
   * - drc, lvs, routing
     - passed
     - passed
   * - power, IR drop
     - 16.5 mW, 0.41%
     - 15.5 mW, 0.41%

The clock slew comes from the clock gates. Each ``wgs_resv`` gate now takes an ICGx4 that
drives all of its 34 to 36 flops with no tree below it, where the first pass had a tree
under each gate. The flow now clones the gates to 16 flops, as in the bank; that change has
not been run yet. ``make scan-shift`` and ``make reset-sim`` passed on this netlist
(2 x 2,702 flops shifted; no control output unknown after reset).
