# Tahoma-WGS

Tahoma-WGS is the work-graph record scheduler of a desktop GPU's command processor. Four
shader-engine ports bring in records (a 6-bit node ID and 32 bytes of payload), four queue
banks hold them in per-node ring queues, and a reservation and batch partition grants output
space to the dispatcher before a producer launches, so that a work graph cannot deadlock, and
streams each node's records to the dispatcher in batches. It is built in ASAP7 at 900 MHz
with OpenROAD-flow-scripts and our own Tcl hooks, as two hardened partitions (`wgs_bank`,
placed four times, and `wgs_resv`) and a top (`wgs_top`) with the crossbar, the 1,024-bit
gather and a 576-bit pass-through bus. Two revisions are delivered: A0, and B0, which adds a
reservation guard and a commit check to `wgs_resv` by two ECOs.

![wgs_top placed](doc/images/wgs_top_placed.png)

The top's second floorplan, placed on the 163.59 um partitions' views with the clock trunk's
taps and the partitions' slew limit (the placement of cts-52, `make top-image`): the five partitions in one row, 868 x 251.16 um, with the south band below
and the north strip above. The routed pictures `doc/images/wgs_bank_routed.png` and
`wgs_resv_routed.png` are of the second floorplan (vt-13 and vt-12, `make bank-routed-picture`,
`resv-routed-picture`); `wgs_top_routed.png` is of the first (vt-6).

**The design is not signed off**: `wgs_resv` is (signoff-23, and signoff-26 from an empty build folder on a new machine), the bank and the top are not. Every open item stands with its figure in `signoff/pending`.

## Status

The RTL of every level is complete at `NODES` = 32. Since its freeze (commit f22b141) it has
changed once, in `wgs_resv`'s descriptor path, for the lock-in that the workload showed on
seeds 13 and 16 (runs/throughput.rst). The first floorplan took every level to GDS with a whole
sign-off run (runs/fourth_pass.rst, runs/fifth_pass.rst). The second floorplan is built from
the sixth pass on; the latest pass is runs/eleventh_pass.rst, which began on a new machine with
an empty build folder.

- `wgs_resv` (A0) at 91 x 163.59 um is signed off: SIGNOFF PASS with +12.5 ps setup and
  +8.1 ps hold at 46.7% utilization (signoff-23, runs/sixth_pass.rst). Rebuilt from the
  committed files in an empty build folder (1 h 0 min beside the bank's build), it signed off
  again with the same figures and worst paths, and its scan shift and reset simulation pass
  (signoff-26, runs/eleventh_pass.rst).
- `wgs_bank` at 180 x 163.59 um: port registers stand at their pins (`port_registers.tcl`)
  and are clocked near the mean arrival of all registers (`balance_ports.tcl`). Each SRAM's
  clock pin now takes a BUFx12 of its own beside it (`gate_clocks.tcl`): the SRAMs had hung at
  the far end of level-5 clock nets, 200 ps of slew once routed, and the write data into
  `u_sram5` had missed by 125.8 ps (route-23). With the buffers the route has no violations
  after 1 h 28 min (route-27, against 2 h 24 min), reads -74.6 ps on the write buffer's data
  path, and -43.6 ps (TNS -0.179 ns) after the threshold ECO (vt-13). Sign-off's slack,
  clocks and electrical checks on it (signoff-27) read -43.6 ps on 12 endpoints into
  `u_sram5`'s write data, -4.2 ps hold on one, port register skew within its limit, 13 of
  9,138 clock pins over 60 ps at TT (463 on the first floorplan) and 288 slew pins at SS. Its global route stage now ends with a second slew repair (`grt_post.tcl`), which
  cleared all 176 slew pins of the global route on a probe; no route has it yet. Repair on the
  route's own extraction and the route after it (`route_timing.tcl`, `eco_route.tcl`) and the
  bank's sign-off are not done (runs/eleventh_pass.rst).
- `wgs_top` at 868 x 251.16 um: the partition row now stands 0.378 um into the global router's
  tiles, which cleared every overflow under the banks' north edge (grt-29 probe, grt-31). After
  global-route repair it reads -51.9 ps into `u_bank0`'s `wr_data` pins, and its registers
  arrive at 642.8 to 707.1 ps at the tree stage (cts-50). Trunk taps and a slew limit on the
  partitions' pins bring the registers to 607 to 740 ps and `u_bank0`'s write data to -11.6 ps
  on a probe, with a 240 um leg into `u_bank3` left at -99.3 ps (probe-topclk-6,
  runs/top_clock_probe.rst). Its power grid was redesigned from a drop map on the placed top
  (runs/top_ir.rst, estimate 1.60% and 1.73% with the register port, scan and resets held,
  3.53% and 4.05% at default activity). With a resistance-aware global route the write-data
  legs came off M2 (probe-topclk-10), and the top built from synthesis with all of these
  reads +2.7 ps setup and -4.6 ps hold at its global route, with its registers at 573 to
  720 ps (grt-33, runs/tenth_pass.rst). Built again on the bank's tree-stage views with the
  SRAM clock buffers, it reads +1.1 ps setup and -15.7 ps hold on 3 endpoints at its global
  route, with its registers at 602 to 689 ps (grt-35, runs/eleventh_pass.rst). It has not been
  routed in detail on the second floorplan.
- B0 (`wgs_resv_b0`): both ECOs are specified (Tahoma-WGS interface, Guard and commit check),
  patched into A0's signed-off database (289 cells added, none moved, proved equal to the B0
  netlist, runs/b0_eco.rst) and routed clean. Its first whole sign-off (signoff-24) failed only
  on slack (-374.2 ps on the register read) and slew, where the patch had hung new loads on an
  unbuffered A0 net; a timing stage (`b0_timing.tcl`) now moves those loads behind A0's
  buffers and sizes cells in place; the second route is clean and misses by 95.7 ps on the
  register read, with 45 pins over the slew limit (signoff-25). Sizing on the route's own
  extraction estimates +20.5 ps and no slew pin with 64 cells resized in place (rt-1); its
  route stops on a pin without access (u_ledger.free[262]/SI) and, restarted, keeps 88
  violations (b0-route-3 to -5, runs/tenth_pass.rst). On the rebuilt A0 the first route around
  A0's wires stopped the same way and kept 930 (b0-route-6), so both B0 routes now clear every
  wire and route the partition again from its global route: the first such route is clean
  (b0-route-7), and sizing on its extraction estimates +20.3 ps from -147.5 ps (rt-5); the
  second route, B0's hand-off and its sign-off did not fit in the eleventh pass
  (runs/eleventh_pass.rst). The reservation loop with the guard
  reads +25.7 ps on the first route and +103.9 ps on the second (DR-8, b0-loop-1, b0-loop-2).

## Targets and measured results

Figures come from the runs named in `runs/runs.csv`, at the commit that the table gives for each
run. Timing before routing is estimated from placement or global routing, and every figure that
involves the SRAMs rests on their typical-only timing model, so these timing figures are
estimates. B0 has been patched into A0's database and routed; its last whole sign-off is signoff-24.

| Target (specification) | Goal | A0 measured | Run | B0 measured | Run |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C with OCV | 1.111 ns, WNS >= 0 | `wgs_resv` +12.5 ps (sign-off); bank -49.4 ps (first floorplan), -43.6 ps routed on the second after the threshold ECO (sign-off, slack, clocks and electrical only); top +2.4 ps (first floorplan), +1.1 ps at global route on the second | signoff-23, signoff-19, signoff-27, signoff-16, grt-35 | `wgs_resv_b0` -374.2 ps on the first route (sign-off) | signoff-24 |
| Hold at FF | WNS >= 0 | `wgs_resv` +8.1 ps (sign-off); bank -1.3 ps (first floorplan), -4.2 ps on one endpoint on the second; top -42.7 ps on 494 shader-engine inputs | signoff-23, signoff-19, signoff-27, signoff-16 | not built | |
| Reservation loop margin | >= 100 ps | 110.5 ps routed (first floorplan) | loop-4 | +103.9 ps with the guard, second B0 route (+25.7 on the first) | b0-loop-2, b0-loop-1 |
| Records in and out per cycle | 4.0 | 4.0 and 4.0 on seeds 1, 13 and 16, judged by the run (13 and 16 read 3.9092 and 3.9383 before the lock-in fix); seeds 1 to 16 all 4.0 | bench `+test=workload +workload_seeds=1,13,16`, runs/throughput.rst | 4.0 and 4.0 with the guard at 0 | signoff-21 |
| Grants per cycle | 1.0 | 1.0 (printed, not judged by the run) | bench `+test=workload` | 1.0 | signoff-21 |
| Grant latency | <= 5 cycles | 5 cycles, asserted on every request | bench, every run | 5 cycles | signoff-21 |
| Arrival visibility | <= 6 cycles | 4 cycles by construction (specification, Pipeline) | | 4 cycles | |
| Outline, queue bank | <= 29,520 um2 | 29,446 um2 (180 x 163.59), placed and through its tree | place-30, cts-46 | as A0 | |
| Outline, `wgs_resv` | <= 14,896 um2 | 14,887 um2 (91 x 163.59) | vt-9 | as A0 | |
| Outline, top | 2.5 to 3.5:1 | 3.46:1 (868 x 251.16) through global route, not routed in detail; routed top is 2.29:1 | grt-31, route-15 | as A0 | |
| Utilization, queue bank | 45% +/- 1.5 | 45.3% after the tree on the committed outline, not routed; 49.9% routed on the first floorplan | cts-46, levels-2 | | |
| Utilization, `wgs_resv` | 46% +/- 1.5 | 46.7% routed | vt-9 | | |
| Channels between partitions | <= 12 um | 11.95 to 12.0 um | `make top-check` | as A0 | |
| SLVT share | <= 25% of cells | `wgs_resv` 8.6% (4,217 of 49,211); bank 11.2% and top 3.3% (first floorplan) | vt-8, levels-3 | | |
| Static IR drop | <= 3% per rail (2% top, 1% partition) | `wgs_resv` within its share (sign-off); bank 0.53%; top 3.58% VDD and 4.65% VSS (first floorplan) | signoff-22, signoff-15, signoff-16 | | |
| Hold cells by class | 1 to 2 a path end between levels and from inputs, 5% of cells inside | `wgs_resv` 387 for 293 input ends, 0.5% inside (routed); bank 1,729 for 1,729 input ends, 1.2% inside (tree stage); top 3,047 for 2,259 input ends, 4 between levels, 3.9% inside (tree stage) | vt-8, cts-46, cts-47 | | |
| Clock insertion at the top | about 650 ps | 642.8 to 707.1 ps with the clock trunk at the tree stage; about 1,250 ps without it | cts-50, cts-41 | | |
| Size | synthesized cells within 1.5 times each level's setting | bank 40,757 (44,000), `wgs_resv` 47,291 (36,000), top about 13,700 (26,000) | synth-9, synth-23 | `wgs_resv` 46,249 before the lock-in fix | synth-22 |
| Coverage | 90% of lines and branches | 100% of lines, 329 of 330 branches | `signoff --only coverage` | `wgs_resv_b0`: 385 of 385 lines, 136 of 136 branches | runs/b0_bench.rst |
| Mutants caught | 85% of 30 and 70% of 20 | 27 of 30 and 20 of 20 | `signoff --only mutants` | `wgs_resv_b0`: 27 of 30 and 18 of 20 | runs/b0_bench.rst |
| B0 ECO size | <= 300 cells added or moved a partition | | | 289 added, 0 moved, 145 resized, routed; proved equal to the B0 netlist | b0-timing-1, runs/eighth_pass.rst |

## Test

    .ci/run

runs `make ci`: the sign-off command's lock, design and bench checks with mutants and coverage,
its early constraint checks on every level, the flow of `wgs_bank` through global placement,
the partitions' floorplan and scan target check, and the top's floorplan check (`make
top-check`, with `top-check-bad` showing it fail). Two more lines check B0: one applies the
patches (`make b0-rtl`) and runs the same function checks on `wgs_resv_b0`, with the lock and
design checks of `wgs_top_b0`, and the other synthesizes `wgs_resv` from its own patched copy
for the early checks. A patch that does not apply exactly fails both, as a broken copy of the
RTL patch showed. `CI_LINES` runs some of the lines alone. It needs the tools below. On a clean
checkout it took 14 min 8 s on a new machine in the eleventh pass, beside two detailed
routes (13 min 51 s in the tenth pass, 10 min 10 s in the ninth), and about 6 to 7 min on an idle machine before
the top's floorplan joined it. These times are from before the B0 lines, whose early line
took 4 min 19 s alone; the whole CI has not been timed with them.

## Build and sign-off

    make signoff

builds every level of both revisions from the committed files to GDS and runs the sign-off
command on each: the partitions first, each with its views for the top, then the top. B0 is
made by its two ECOs on A0's handed-off `wgs_resv` (`make resv-b0-eco`), and the top is built
again from the B0 copy on B0's views of `wgs_resv` in a work area of its own
(`make top-handoff REVISION=B0`, in `build/b0/wgs_top/`), which `signoff/wgs_top_b0.toml`
judges. Every level's hand-off builds its views, the top's included (`make top-views`), and
`make handoff`, which `make signoff` runs for each revision, gathers them under
`build/handoff/A0/` (`REVISION=B0`, `build/handoff/B0/`, with the banks' A0 views): GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode written from the final
database (Integration notes, Hand-off views). The flows take hours; a stage is redone
when its inputs change. Make and the flow judge that by file dates, so before it reads any rule
the Makefile gives each tracked file whose content matches the build folder's manifest the date
that it had there (`scripts/content_dates.py`): a checkout laid anew over a kept build folder
redoes only what its changes touch. `build/` may be a link to a folder kept elsewhere. Our own checks, for what the command does not measure, run on the
final netlists and layouts. `make signoff` runs the scan shift, the reset simulation, flat
timing and the loop check on B0's netlists as well, in `build/b0/`, since equivalence runs with
scan off and leaves B0's chains to the shift:

| Target | Checks |
|---|---|
| `make scan-shift LEVEL=...` | every chain traced and shifted in simulation (`scan-shift-bad` shows it failing) |
| `make reset-sim LEVEL=...` | no control output unknown after reset, four-state (`reset-sim-bad`) |
| `make flat-timing` | all levels timed flat in sta at every corner and mode, with port register skew (`flat-timing-bad`) |
| `make level-figures` | utilization as the plan defines it, channels, SLVT share, hold cells by path class against the plan's budget (`level-figures-bad`) |
| `make check-floorplan` | floorplan and scan targets of the partitions (`check-floorplan-bad`) and the top's outline, partition row, channels and pin sides (`top-check-bad`) |
| `make model` | the Murphi models of the reservation ledger (rumur) |
| `make resv-loop` | the reservation loop's routed slack at the slow corner, which fails under the specification's 100 ps, on the handed-off database or with `LOOP_VARIANT=b0` on B0's (review finding DR-8, `resv-loop-bad`) |
| `make path-excerpt LEVEL=... RUN=...` | the worst setup and hold paths of a sign-off run, for `runs/excerpts/` (stops on a missing report or one without a path) |

Every level's route goes through a threshold-voltage ECO before it is handed off (`make
bank-vt-eco`, `resv-vt-eco`, `top-vt-eco`): cells on the paths that still miss setup go from
LVT to their SLVT twins, which share their layout but for the implant, so no wire changes
(`flow/scripts/vt_eco.tcl`). At the top a hold pass follows (`WGS_VT_HOLD`): cells on the
paths under the hold margin go one flavour slower, SLVT to LVT and LVT to RVT, with the same
rule, and a swap on a path that then misses setup is taken back. `HANDOFF_VARIANT=base` (at
the top `WGS_TOP_HANDOFF=base`) hands off the route as it came.

After the threshold ECO the bank (`ROUTE_TIMING_wgs_bank`), and B0 after its route, go through
a repair on the route's own extraction (`flow/scripts/route_timing.tcl`, with
`extract_spef.tcl` in a session of its own): drivers over the slew limit are upsized and cells
sized for setup in place, in the bank buffers are added and legalized as well
(`WGS_ROUTE_BUFFERS`), and the nets on every new, moved or resized cell are routed again
(`eco_route.tcl`); a cell that changed flavour only keeps its wires. That route still walks
the whole layout: around the kept wires the bank's pin access alone took 1 h 25 min on eight
threads (route-25), so the bank, and B0 in both of its routes, route the whole partition
again from the global route (`WGS_ECO_ROUTE_ALL`); around A0's wires B0's routes kept 88 and
930 violations (b0-route-5, b0-route-6). `eco_route.tcl` starts the route again when it stops on a pin without
access (DRT-1231, with the wires round that pin cleared) and once when it ends with
violations (with the wires of the nets in them cleared).

The routed ECO stage (`make bank-eco`, `resv-eco`, `top-eco`) repairs the routed database
against extracted parasitics and routes it again in full. It is run by hand, since its full
reroute moved `wgs_resv`'s slack by 18 ps (runs/second_pass.rst), and at the top it takes as
long as the first detailed route. An incremental ECO, which routes only the new cells' nets,
was probed and is not used: the detailed router still walks the whole layout, and its memory
grew past 13.8 GB on `wgs_resv` (runs/probes/eco_hold_incremental.tcl); `HANDOFF_VARIANT=eco` (at
the top `WGS_TOP_HANDOFF=eco`) hands its result off and points the own checks at it with
`CHECKS_VARIANT` and `LEVELS_VARIANT`.

The static IR drop of each level is the sign-off command's own check against each level's
share, so no script of ours repeats it.

## Tools

- `signoff`, the machine's sign-off command, which is this project's sign-off. Only its
  `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys (with
  `read_slang`), Verilator, KLayout and Python 3.
- rumur (Debian package) for `make model`, which runs outside CI.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | hand-written Verilog, one module per file; `wgs_pkg.v` holds `NODES` and the sizes |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | the top-level testbench and the reference model it checks against |
| `model/murphi/` | protocol models of the reservation ledger |
| `flow/` | SDC by level and mode, ORFS configurations and our hooks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | floorplan check, layout pictures, flat timing and level figures, scan shift and reset simulations |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | run table (`runs.csv`: each run's level, RTL commit, stage, settings, cells, cell area, utilization, worst setup slack and TNS at SS, worst hold slack at FF as that run read it, global-route overflow, detailed-route or sign-off DRC violations, wall time), run records, worst-path excerpts (`runs/excerpts/`) and probes |
