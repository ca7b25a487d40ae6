Fifth pass
==========

The fifth pass rebuilds the top from the partitions' final abstracts and views, with four
changes at the top, and reroutes ``wgs_resv`` from its tree stage with a bound on the spread
of each cloned clock gate. The bank is the fourth pass's (vt-2). Figures are from the flow's
own reports at the slow corner unless a line says otherwise; thread counts are those of the
committed makefiles (the top 8, its detailed route 6; ``wgs_resv`` 7; the bank 8).

Changes at the top
------------------

- The partitions' final abstracts and views. The fourth pass's top started from the bank's
  tree-stage abstract, which differs from the final one (signoff-11, macros), and balanced its
  tree to the latency that the tree-stage view gives.
- ``SLEW_MARGIN = 20``, as in the partitions. The fourth pass's routed top had 349 pins over the
  320 ps slew limit at SS (signoff-11), nearly all at the outputs and loads of placement's
  repair buffers on long nets.
- The supply straps on M8 and M9 are pairs: two 1.6 um straps a rail, 4 um apart, where one
  stood (2 um is the widest that M8.W.5 and M9.W.5 allow). A third strap between the two was
  asked for, and pdngen left it out without a message; the grid that the two-strap script
  builds is the same shape for shape (compared on the floorplan's database). The sign-off
  command's power sources now stand for a 16 um bump pad over both straps of its rail, ten
  points a bump, where they were one point at the straps' crossing (``flow/wgs_top/bumps.py``).
- ``set_case_analysis 0`` on ``u_resv/rcmd_node[5]`` in both of the top's SDCs. At ``NODES`` = 32
  a node number has five bits, and ``wgs_resv`` drives the sixth from a tie cell; its timing
  view has no arc from a constant, which left the banks' ``rcmd_node[5]`` inputs unconstrained
  (signoff-11, constrained).

Hold against the routed clock (tried, left off)
-----------------------------------------------

Two probes on the fourth pass's global-route database of the top looked for the cause of its
hold misses (``runs/probes/top_hold_margin.tcl``, ``runs/probes/top_clock_path.tcl``):

- Of the 984 endpoints under 0 ps of hold with global-route parasitics, every one had between
  0 and 50 ps with the tree stage's placement parasitics; the worst moved by 81.4 ps
  (``u_ingress3.record[257]``). By group: ``u_ingress3`` and ``u_ingress2`` 274 each, the
  egress lanes 195, ``u_pt_stage2`` 139, ``u_dispatch`` 60, ``u_steer`` 32.
- The capture clock of ``u_ingress3.record[257]`` arrives at 612.5 ps with placement
  parasitics and at 675.3 ps with the global route's. The gain is in four nets of its branch
  (``clknet_2_2_1`` to ``clknet_4_10_0``), whose capacitance nearly doubled (8.9 to 16.9 fF,
  10.5 to 19.4 fF): the global route takes that branch round, where the tree builder drew it
  straight. The reference register of the input budgets moved by 1.5 ps.

``flow/scripts/hold_from_route.tcl`` routes the tree globally once in the tree stage, reads
every endpoint's hold slack with both parasitic estimates, and gives each register that the
route makes worse that much more hold uncertainty for the repair (a pin's uncertainty replaces
the clock's, so the SDC's setup and hold values come along). It removes them after repair.
On the fourth pass's tree database (``runs/probes/hold_from_route_test.tcl``) the endpoint
above read -52.9 ps with placement parasitics and the added uncertainty, the same as with the
global route's, its setup slack did not move, and it read +20.9 ps again after removal.

In the fifth pass's tree stage (cts-17) it found 4,691 of 12,084 endpoints worse after the
global route, and gave 3,455 registers up to 113.7 ps more hold uncertainty. Hold repair then
started at -179.0 ps on 5,476 endpoints, inserted 21,987 buffers, reached the limit of 60% of
the top's instances (RSZ-0060) and still left -32.6 ps (``u_egress.g_lane[3].data[47]``). The
stage stopped. The top's registers are spread too far apart in clock arrival for hold buffers
to absorb, so ``WGS_HOLD_FROM_ROUTE`` is 0 and the tree stage repairs hold on placement's
estimate as before (cts-18: 12,780 hold buffers).

Two more findings point at the tree rather than at repair:

- The routed top's clock paths run through buffers named ``wire*`` and ``max_length*``
  (``wire33329`` at the clock port, ``wire33337`` and ``max_length33336`` below
  ``clkbuf_5_2_0_clk_regs``). A first reading put them in the detailed placement's database.
  The rebuild below shows otherwise: none stands on a clock net in the global placement, resize
  or detailed placement databases, and the tree builder's own long-wire repair
  (``-repair_clock_nets``; RSZ-0047, RSZ-0048) put 41 buffers on 25 of the tree's nets after
  building it (``runs/probes/top_clock_buffers.tcl``).
- The global route's report reads a setup skew of 484 ps between ``u_steer.wr_valid[6]``
  (735 ps) and the bank clock pin ``u_bank1/clk`` (280 ps plus the bank's own latency from its
  view), and at the fast corner the clock of ``u_ingress3.record[271]`` arrives 124 ps after the
  reference register of the input budgets.

These are the next pass's work at the top: a tree whose leaf nets are not stretched between the
partitions (below), and branches that the global route does not take round the partitions.

The top (route-12)
------------------

Synthesis (37 s), placement and the tree repeated the fourth pass's flow with the changes
above. After detailed placement setup read -41.7 ps; after the tree's repair -7.0 ps, with
12,780 hold buffers and hold +7.3 ps on placement's estimate (cts-18).

Global route (grt-17, 42 min 33 s) has no overflow; usage M2 31.2%, M3 17.0%, M4 24.8%, M5
8.6%, M6 10.7%, M7 2.2%. Repair after it buffered 1,836 nets and resized 1,001 cells for slew
(29 min), and took setup to -21.2 ps on two endpoints (``u_steer.wr_data`` into
``u_bank3/wr_data[21]``, TNS -64.5 ps). 19 pins are over the slew limit, against 269 in grt-15.
Hold reads -73.7 ps at the fast corner (``se3_data[271]`` into ``u_ingress3.record[271]``).

The reservation partition
-------------------------

The fourth pass's ``wgs_resv`` left 37 clock pins over the 60 ps slew limit at TT, at clones of
8 flops that lay far apart (signoff-9). ``clone_gates.tcl`` now also splits a group until its
flops lie within ``WGS_GATE_SPAN`` um of each other either way; ``wgs_resv`` sets 20. Its tree
stage ran again from the fourth pass's placement (cts-19): 686 gates in place of 480.

``runs/probes/clock_slew_tt.tcl`` counts clock input pins over 60 ps at TT with global-route
parasitics. On the fourth pass's global route it counts 39 (sign-off counted 37 on the routed
layout); on grt-16, 2, both at the SRAM's clock pin ``u_batch_table.u_macro/clk``.

The detailed route (route-11) took 26 min 14 s on 7 threads, 18.1 GB at its peak, to no
violations in 7 iterations. Sign-off's clocks, slack and electrical checks on its final
database, before the threshold-voltage ECO: clocks pass, electrical passes, setup -6.7 ps on 8
endpoints (``cfg_wdata_q[9]`` into a cloned gate's enable), hold +7.0 ps. The ECO (vt-3)
swapped 34 cells, took none back, and reached setup +15.5 ps and hold +7.0 ps in the flow's
report. The handed-off abstract is the fourth pass's line for line, so the top's layout holds
it; its views' clock tree arcs moved by 6.6 ps (min) and -0.4 ps (max) at SS.

The bank
--------

The bank keeps the fourth pass's layout (vt-2). Two tree-stage variants of its clock gates ran
from its placement to judge the next pass:

- 8 flops a clone within 20 um (cts-20): 1,435 gates in place of 719. Setup before repair read
  -819.9 ps on 1,597 endpoints (the fourth pass's tree, -628.5 ps on 1,007), mostly at the
  clones' enables; after repair -122.0 ps (fourth pass 0.0), with 6,782 hold buffers (7,232).
  Its global route was stopped to keep memory for the top's detailed route.

Rebuild in an empty build folder
--------------------------------

The build folder was lost with the machine between two sessions, so every level was rebuilt
from the committed files (``make bank-handoff``, ``resv-handoff``, then the top), on the same
thread counts.

``wgs_resv`` repeated the fifth pass exactly: 686 gates, 1,239 hold buffers, no global-route
overflow, a detailed route to no violations in 7 iterations (25 min 49 s, 18.2 GB), and the
same 34 cells swapped to SLVT by the ECO, to setup +15.5 ps and hold +7.0 ps (vt-4). Its whole
sign-off run (signoff-14) ends SIGNOFF OPEN: 27 checks pass, among them slack, clocks,
electrical, DRC, LVS, routing, IR drop and mutants, and the die-area goal is open. The figures
that it records are those of signoff-12, digit for digit. Scan shift (both chains, 2,702 flops
each) and the reset simulation pass on its final netlist.

The bank repeated synthesis, placement and its tree (7,232 hold buffers, as cts-14), but its
global route ended its 30 extra iterations with 4 edges each one track over capacity (grt-18),
where the fourth pass's had none (grt-13). The four edges lie beside the SRAM rows, on M3, M5 and
M6. The bank's global route now leaves such overflow to the detailed router
(``-allow_congestion``), whose result the sign-off command's routing and DRC checks judge.

With that (grt-21) repair took setup to +0.5 ps and hold to -1.3 ps against its 10 ps margin,
where grt-13 had stopped at -117.7 and -28.7 ps. The detailed route (route-14) cleared the four
overflows and everything else in 17 reports, 1 h 19 min on 8 threads, 22.5 GB. On the final
SPEF setup read -143.4 ps (TNS -7.81 ns); the ECO (vt-5) swapped 870 cells to SLVT and reached
-49.4 ps on 9 endpoints, all from ``u_read.read_row[3]`` into ``u_sram2``'s write data. Its
whole sign-off run (signoff-15) ends SIGNOFF OPEN with 25 checks passed, DRC, LVS, routing, IR
drop (0.53%) and mutants among them, and three open, each with its row in ``signoff/pending``:

- slack: setup -49.4 ps (9 endpoints); hold -1.3 ps at FF on one scan input;
- clocks: 463 of 9,138 clock pins over the 60 ps slew limit at TT (worst 156.1 ps), and port
  register skew 111.9 ps at SS against 55.6 ps;
- electrical: 71 pins over the 320 ps slew limit at SS (worst 689.6 ps).

Scan shift and the reset simulation pass on its final netlist (checks-3).

The top's tree, probed
~~~~~~~~~~~~~~~~~~~~~~

While the partitions were routed, the top was placed and its tree built on the partitions'
tree-stage views (probes only; the top that is handed off is built on the final views). Two
probes read the tree: ``runs/probes/top_clock_buffers.tcl`` lists the buffers on clock nets
that the tree builder did not name, and ``runs/probes/top_clock_arrival.tcl`` gives the spread
of clock arrival at the slow corner with placement parasitics.

- Global placement, resize and detailed placement put no buffer on a clock net. The tree
  builder's long-wire repair put 41 (``wire*``, ``max_length*``, SLVT ``BUFx12f`` and
  ``BUFx16f``) on 25 of its nets, from the clock port's net to leaf nets of 10 to 19 sinks.
- The top's 4,755 registers on ``clk`` spread over 222.0 ps (515.3 to 737.3 ps; mean 611.2):
  ``u_steer`` 157.1 ps, ``u_ingress0`` 148.4 ps, ``u_egress`` 127.7 ps, the pass-through stages
  34 to 51 ps. The latest register, ``u_steer.wr_data[40]``, takes its clock from the fifth
  level of the tree through three long-wire buffers in a row (30.6, 93.0 and 38.4 ps) and a
  leaf buffer (79.6 ps): its leaf cluster lies far from the tree's tap, since the tree's taps
  avoid the partitions, which cover most of the core.

Three changes to the tree builder's arguments were tried, each from the same placement:

- Buffers every 60 um along the tree (``-distance_between_buffers 60``) and no long-wire
  repair: the tree came out three levels shallower (9 buffers from the root in place of 12),
  and setup before repair read -355.7 ps in place of -110.0 ps. Stopped during repair.
- Two levels of sink clustering (``-sink_clustering_levels 2``): the same tree, buffer for
  buffer.
- Leaf clusters of at most 12 sinks within 30 um: 23 long wires in place of 25, and the spread
  221.7 ps.

None of them narrows the spread: it lies in the tree's shape over a core that the partitions
fill.

Clock regions and balance chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/clock_regions.tcl`` groups the registers on ``clk`` by place, at most 40 um
either way (``WGS_CLOCK_REGION``), and gives each group a ``BUFx12`` of its own before the tree
is built; the clock gates' stand-in flops and the partitions stay on the clock net. The tree
builder then builds a small tree below each region buffer and one above them.
``flow/scripts/balance_regions.tcl`` runs after the tree, once the gates have their leaves: it
reads each group's mean arrival (a region's registers, the registers behind a clock gate, or a
partition's clock pin plus the insertion delay of its slow view) and puts a chain of ``BUFx2``
in front of each group's root, up to the latest group's arrival, in three rounds with placement
parasitics. All on the tree-stage probe:

====== ======================================= ============ ========== ============ ============
Run    Tree                                    Reg. spread  Reg. mean  Hold buffers Setup after
                                                                                    repair
====== ======================================= ============ ========== ============ ============
cts-25 as committed before                     222.0 ps     611.2 ps   13,333       0.0 ps
cts-29 regions only (195)                      168.8 ps     782.5 ps   11,305       0.0 ps
cts-30 regions, chains, gates inside regions   94.6 ps      897.8 ps   11,091       -1.3 ps
cts-31 regions, chains, each gate a group      36.3 ps      998.1 ps   14,201       -1.9 ps
cts-33 as cts-31, ``-no_insertion_delay``      44.6 ps      786.2 ps   11,896       -6.2 ps
cts-34 as cts-33, placed again (top-place-9)   75.0 ps      952.8 ps   11,675       0.0 ps
cts-35 as cts-34, partitions moved up the tree 37.2 ps      849.0 ps   9,238        0.0 ps
====== ======================================= ============ ========== ============ ============

- Inside a region the registers' arrivals spread by 9 ps at most; the regions' means spread by
  179 ps before the chains and by 35 to 44 ps after them.
- With the gates inside the regions (cts-30), the registers behind the egress lanes' gates came
  a gate delay late (``u_egress`` 90.9 ps). Each gate is now a group of its own, read by the
  registers behind it.
- The tree builder balances the region trees against the partitions' insertion delay (260 ps
  in the bank's slow view) with delay buffers in the tree above the regions (201 to 287 of
  them, chains of ten ``BUFx12`` on one branch), which took the registers to about 1,000 ps.
  Hold at the shader-engine inputs then read -120.5 ps before repair: the input budgets count
  from a reference register, and the 5% early and late derates of the SDC act on about 1 ns of
  clock path that the input delay and the capture register do not share. With
  ``-no_insertion_delay`` the chains alone balance the partitions as well, and the registers
  arrive 212 ps earlier.

- On the second placement (cts-34) the banks came last of all groups (``u_bank0`` at 904.7 ps:
  its clock pin's arrival plus the 260 ps of its view), 160 ps after the latest region, and
  every chain was sized to them: 4,450 chain buffers. A partition later than every region now
  takes its clock from higher up the tree, one buffer level at a time, and a buffer left without
  a load goes (cts-35: 34 levels in all, 2,293 chain buffers, registers 104 ps earlier).
- After hold repair the detailed placement moves the stacked hold buffers, by up to 42 um:
  hold read +10.0 ps at the end of repair and -6.7 ps after legalization in cts-34, +6.0 ps in
  cts-35.

The top takes cts-35's tree: ``WGS_CLOCK_REGION = 40``, ``WGS_BALANCE_BUF = BUFx2_ASAP7_75t_L`` and
``CTS_ARGS`` with ``-no_insertion_delay``. It costs 2,293 chain buffers on the clock. A global route of the probe (grt-20, on the tree-stage views) has no overflow.
With its parasitics the registers spread over 140.3 ps, not 37.2: the balance was measured on
placement's estimate, and the global route takes the tree's upper branches round the
partitions. Hold reads -36.4 ps, against -73.7 ps in grt-17 with the old tree. Setup reads
-173.4 ps after repair on three endpoints, all behind one net of ``u_steer.wr_data[995]`` into
``u_bank0`` that takes 636.6 ps; ``u_bank0``'s clock pin, moved up to the tree's second level,
is reached over a wire of 167.5 ps. Balancing against the global route's parasitics, and what
the tree does to the sign-off command's port skew and power, are for the top's route on the
final views.

The bank's gates within 20 um (cts-24, 16 flops a clone, 1,092 gates) took setup to -88.9 ps
after repair, against 0.0 ps with the committed gates, at the clones' enables; the bank keeps
its gates.

The top on the final views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was then built again from synthesis on the partitions' final views (the bank's vt-5
and ``wgs_resv``'s vt-4). After detailed placement setup read -37.4 ps and hold -5.3 ps at the
fast corner. The tree stage made 220 regions; before the chains the groups spread from 502.3
to 906.1 ps, with ``u_bank3`` latest and the latest region at 803.9 ps. Moving the banks up
took 11 levels (``u_bank3`` to the tree's second level, ``clknet_1_1_0_clk``), but the latest
group then read 874.0 ps: a moved pin hangs a long wire on a net that feeds many regions, and
those regions came later. ``u_bank3`` itself ended 15 chain buffers early. Putting the first
chain buffer beside the upper net's driver, so that the net sees one buffer's pin in place of
the wire, is the next change. 4,006 chain buffers then brought the groups to 858.1 to 904.7 ps.
Repair left setup at -29.5 ps and, once its hold buffers were legalized, hold at -9.8 ps.

Its global route (grt-22, 58 min) has no overflow; usage M2 30.4%, M3 17.0%, M4 25.5%, M5 8.3%,
M6 11.4%, M7 2.3%. Repair started from -288.6 ps on 175 endpoints, nearly all into
``u_bank3/wr_data``: the bank that the balance left 15 chain buffers early reads an early clock
with the global route's parasitics. Its own table ended at -15.4 ps; read again with the global
route's parasitics, setup is -39.8 ps (TNS -128.4 ps) and hold at the fast corner -34.4 ps
(``u_egress.g_lane[3].data[70]``), against -21.2 and -73.7 ps for the old tree (grt-17). The
registers spread over 145.8 ps with these parasitics (37 to 47 ps on placement's estimate).

``WGS_BALANCE_ISOLATE = 1`` hangs each partition's pin on a buffer beside the upper net's
driver. From the same placement (cts-37) the latest group after the moves read 853.5 ps in
place of 874.0, the registers 852.3 ps with 59.0 ps of spread, and hold -3.0 ps in place of
-9.8 ps after legalization. It is left off, since grt-22 was made without it.

The top's detailed route, threshold-voltage ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was kept, and the content dates let the flow resume the top at its detailed
route on grt-22. On 6 threads it routed clean in 1 h 58 min with a peak of 22.5 GB, against
2 h 33 min and 37.4 GB for route-10: 16,776 violations after the first pass, 1,731, 1,140, 24,
then single figures, and none from the twelfth report on (route-15). With its own extracted
parasitics, setup read -16.5 ps (TNS -66 ps) and hold at the fast corner -97.1 ps, at the input
``se3_data[267]`` into ``u_ingress3.record[267]``.

A routed ECO with new cells would need detailed routing again. An incremental one was probed
on ``wgs_resv`` (eco-2, ``runs/probes/eco_hold_incremental.tcl``): 21 hold buffers were placed
with every other cell locked, and only their 42 nets kept guides, but the detailed router's
first pass still walks the whole layout; its memory rose to 13.8 GB at a fifth of that pass,
where the probe's cap stopped it. The top, whose full route takes 22 to 37 GB, cannot take
that on this machine. So the top's routed repair swaps flavours only, as the partitions'
does: ``vt_eco.tcl`` gained a hold pass (``WGS_VT_HOLD``), which takes every LVT cell on a path
under the hold margin at the fast corner to its RVT twin, and an SLVT cell to LVT. RVT is
barred from synthesis and repair, but its cells have the same LEF as the LVT ones but for the
implant layer (compared for all 212 cells), so no wire changes. Hold is read with ``scan_en``
and ``test_mode`` free, which shows the functional and the shift paths at once, and setup in
func; a hold swap on a path that then misses setup is taken back. On ``wgs_resv``'s base route
(vt-7, a probe) the pass took hold from 7.0 to 12.0 ps at a 12 ps margin.

On the top (vt-6, ``make top-vt-eco``) 28 cells to SLVT took setup from -16.5 to +2.4 ps, and
9,688 cells one flavour slower took hold from -97.1 ps on 916 endpoints to -77.5 ps on 626; no
swap was taken back for setup. The rest cannot be mended by flavour: the worst capture clock
arrives at 595.3 ps at the fast corner against 418.9 ps at the register that the input budget
counts from, behind a leaf buffer (``clkbuf_leaf_44_clk``) that takes 94.2 ps on a long wire.
The arrival probe on the extracted parasitics (route-16) puts the top's 4,755 ``clk`` registers
at 745.2 to 912.6 ps at the slow corner: 167.4 ps, with the 220 regions' means 166.2 ps apart
and no region wider than 17.2 ps inside. The balance chains, sized on placement's estimate
(37 ps), do not hold once routed. The worst hold paths and the port skew below both sit at
the late regions. Flavour swaps in the tree cannot take that up (route-17, a probe): with each
region's own chain taken to SLVT where it is late and to RVT where it is early (2,302 clock
cells) the regions' means still spread over 152.8 ps, and setup fell to -65.0 ps and hold to
-111.4 ps, since a region's chain also clocks the paths that leave it. Balancing on the global
route's parasitics, ahead of the detailed route, is the next change.

The top's whole sign-off run on vt-6 (signoff-16, 12 cores, 56 min) passed 21 checks, DRC
among them (the deck on 524 of the die's 2,618 windows), with routing, equivalence, gate-level
simulation, power and mutants. Setup passes at every corner and mode (+2.4 ps at SS). Its
verdict was FAIL only because three pending rows had nothing left to fail under them: macros
(the top now holds the final abstracts), LVS (the fourth pass's four shorts are gone with the
tree-stage abstract) and constrained (``u_resv/rcmd_node[5]`` under case analysis). The rows
were removed, and a run of those three checks alone on the same GDS passed them
(signoff-17). Open, with their rows in the pending list:

- slack: hold -42.7 ps at FF on 494 of 14,409 endpoints (the shader-engine inputs into
  ``u_ingress3``), -18.3 ps at TT and -23.1 ps at SS;
- clocks: port register skew 83.2 ps at SS against 55.6 ps (931 of 3,437 port registers
  over, worst ``u_ingress3.record[76]`` at 850.5 ps against a mean of 767.3 ps); the clock
  slew items pass;
- electrical: 39 pins over the slew limit at SS, worst 701.2 ps at ``place31957/A`` (349 in
  signoff-11);
- ir: 3.58% on VDD and 4.65% on VSS against 2%, with the bump pads as sources (4.98% and
  5.39% with one point a bump, signoff-11);
- levels: the partitions' own runs are OPEN.

Flat timing across the hierarchy on the same finals (flat-2) fails: setup -122.0 ps at SS in
func from ``u_steer.wr_data[986]`` into ``u_bank0``'s ``lane_data[986]``, which the top's own
run, reading the bank by its view, passes; hold -23.1, -23.2 and -53.5 ps at SS, TT and FF;
port skew 148.9 ps at ``u_bank2/wr_data[939]``, where the steering register is clocked at
857.5 ps and the bank's lane register at 708.7 ps. The steering registers are among the
latest of the top's groups (route-16), so the same spread shows here. Scan shift through the
top's 16 chains and the reset simulation pass on vt-6 (checks-4); the level figures are as in
levels-2, with the top's SLVT share at 3.28% and the design's at 9.49% (levels-3).

Rebuild on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced again and its build folder was empty. ``make resv-handoff`` and
``make bank-handoff`` ran side by side from the committed files at 9637a0a, on 7 and 8
threads. ``wgs_resv`` took 50 minutes to its hand-off and repeated route-13 and vt-4: no
routing violations, 34 cells to SLVT, setup +15.5 ps and hold +7.0 ps (route-18). Its whole
sign-off run (signoff-18) ends SIGNOFF OPEN on the die-area goal alone, with every figure
that ``--record`` writes equal to signoff-14's. The bank took 2 h 36 min: global route with
its four single-track overflows left to the detailed router, a detailed route with no
violations after 17 reports in 1 h 9 min, setup -143.4 ps and hold -1.2 ps, and the same
threshold-voltage ECO as vt-5 (870 cells, -49.4 ps, -1.3 ps) (route-19). Its whole sign-off run (signoff-19, 25 min on 14 cores) ends SIGNOFF OPEN on slack, clocks and electrical, with the figures of signoff-15. The top was not
rebuilt in this session, so its figures stay those of route-15, vt-6 and signoff-16.

The sign-off reports' worst paths are now kept as excerpts (``make path-excerpt``,
``runs/excerpts/``): the worst setup path at SS and the worst hold path at FF in each mode. The
top's signoff-16 reports went with the old build folder, so the top has no excerpt yet; its
worst paths are those named above (``se3_data[267]`` into ``u_ingress3.record[267]`` for hold,
with the capture clock behind ``clkbuf_leaf_44_clk``). In ``wgs_resv`` the worst setup path
runs from ``cfg_wdata_q[9]`` into a cloned clock gate's enable in ``u_batch`` (+15.5 ps); in the
bank from ``u_read.read_row[3]`` into ``u_sram2``'s write data (-49.4 ps), and its worst hold
path is ``lane_data[331]`` into a write buffer scan input (-1.3 ps).
