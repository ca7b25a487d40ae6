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
taps and the partitions' slew limit (the placement of cts-52, `make top-image`): the five
partitions in one row, 868 x 251.16 um, with the south band below and the north strip above.
The routed picture `doc/images/wgs_resv_routed.png` is of the current RTL (route-37,
`make resv-routed-picture`); `wgs_bank_routed.png` is of the bank's second route on the
committed outline (route-34), and `wgs_top_routed.png` of the first floorplan (vt-6).

**The design is not signed off.** `wgs_resv` A0 is signed off on the current RTL (signoff-37);
B0 was signed off on the RTL at c59c9dd (signoff-31) and is not yet built on the current A0.
The bank and the top, at A0 and B0, are not signed off.
Every open item stands with its figure in `signoff/pending`.

## Status

The RTL of every level is complete at `NODES` = 32. The latest record is
runs/seventeenth_pass.rst. That pass began on a new machine with an empty build folder, so every
level is being built again from the committed files; the runs of earlier passes named below are
of that earlier build folder, which no longer exists.

- `wgs_resv` A0 at 91 x 163.59 um was rebuilt on the current RTL (synth-25 to route-41): the
  threshold ECO, the repair on the route's own extraction and its second pass against 288 ps,
  and a whole route with 0 violations. The loop reads 153.9 ps (loop-9). It is signed off again (SIGNOFF PASS, signoff-38): setup +24.7 ps at SS, hold +10.5 ps at
  FF, 6,347.2 um2 of standard cells (47.1%, as before), mutants 26 of 30 and 17 of 20.
- `wgs_bank` at 180 x 163.59 um, unchanged in RTL, was rebuilt through global route (grt-39:
  no overflow, -47.1 ps setup and 10 slew pins after the second slew repair); its detailed
  route (route-42) was stopped in its first iteration, and `make bank-handoff` restarts there.
  The last finished bank layout is route-34 of the RTL at 973e29e (the bank's RTL is the same
  today), whose sign-off layout checks read -71.7 ps on one endpoint and 31 slew pins
  (signoff-34); it predates the rebuild and no longer exists on this machine.
- `wgs_top` on the current RTL has not been routed. The last routed top is route-15 with vt-6
  (first floorplan, signoff-16), of RTL before the node-enable repair, and it lacks that repair.
  On the current RTL the top went through global route on the earlier build's partition views
  (grt-38: no overflow, setup -0.35 ps on one endpoint, hold -3.1 ps on two). The constant port
  bit `rcmd_node[5]`, which case analysis hid from every repair there (up to 1,042 ps of slew),
  now gets a buffer every 100 um to each bank before placement repair (`constant_nets.tcl`;
  63 to 85 ps at the banks' pins on a placement probe, probe-const-1).
- B0 (`wgs_resv_b0`) has not been built on the mended A0: its ECO started on route-41's
  hand-off (b0-eco-4) and did not end in the pass. The last signed-off B0 is of the A0 at
  c59c9dd (signoff-31), before the node-enable repair, and lacks it. The top at B0 is now A0's
  routed top with B0's `wgs_resv` in it (`make top-b0`), since the top's netlist is the same at
  both revisions (probe-b0top-1); it has never been built.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv`, at the commit that the table gives for each
run. Timing before routing is estimated from placement or global routing, and every figure that
involves the SRAMs rests on their typical-only timing model, so these timing figures are
estimates. `wgs_resv` A0 figures are of the current RTL where their run is of the fourteenth
pass (route-30 and later), and signoff-38, loop-9 and route-41 are of the rebuilt build folder
of the seventeenth pass; `wgs_resv_b0` figures are of the RTL at c59c9dd, which differs from
the current one only in how `wgs_resv` judges the enabling write's wait; the bank and top
figures are of the RTL before the twelfth pass, which differs in `wgs_resv` and the top's
node-write strobe, except the top's figures of grt-38 and cts-56, which are of the current RTL.

| Target (specification) | Goal | A0 measured | Run | B0 measured | Run |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C with OCV | 1.111 ns, WNS >= 0 | `wgs_resv` +24.7 ps (signed off, rebuilt; +19.3 ps in signoff-37; +11.4 ps signed off on the RTL at c59c9dd); bank -71.7 ps on one endpoint, routed on the committed outline after the repair on its route's extraction and a second route (sign-off's layout checks; -49.4 ps on the first floorplan); top +2.4 ps (first floorplan), -0.35 ps on one endpoint at global route on the second with the current RTL | signoff-38, signoff-37, signoff-28, signoff-34, signoff-19, signoff-16, grt-38 | `wgs_resv_b0` +15.9 ps (sign-off, RTL at c59c9dd) | signoff-31 |
| Hold at FF | WNS >= 0 | `wgs_resv` +10.5 ps (signed off, rebuilt; +9.7 ps in signoff-37; +10.0 ps signed off on the RTL at c59c9dd); bank passes at every corner on the committed outline after its second route (sign-off's layout checks; -1.3 ps on the first floorplan); top -42.7 ps on 494 shader-engine inputs (first floorplan), -3.1 ps on two endpoints at global route on the second with the current RTL | signoff-38, signoff-37, signoff-28, signoff-34, signoff-19, signoff-16, grt-38 | `wgs_resv_b0` +10.3 ps (sign-off, RTL at c59c9dd) | signoff-31 |
| Reservation loop margin | >= 100 ps | 153.9 ps routed on the rebuild (151.5 ps in loop-8), judged by `make resv-loop` | loop-9, loop-8 | 145.8 ps with the guard, judged by `make resv-loop LOOP_VARIANT=b0` | b0-loop-3 |
| Records in and out per cycle (out with launch sizes of 4 or more and credits returned as fast as records are taken) | 4.0 | 4.0 and 4.0 on seeds 1, 13 and 16, judged by the run (13 and 16 read 3.9092 and 3.9383 before the lock-in fix); seeds 1 to 16 all 4.0 | bench `+test=workload +workload_seeds=1,13,16`, runs/throughput.rst | 4.0 and 4.0 with the guard at 0 | signoff-21 |
| Grants per cycle | 1.0 | 1.0 (printed, not judged by the run) | bench `+test=workload` | 1.0 | signoff-21 |
| Grant latency | <= 5 cycles | 5 cycles, asserted on every request | bench, every run | 5 cycles | signoff-21 |
| Arrival visibility | <= 6 cycles | 4 cycles by construction (specification, Pipeline) | | 4 cycles | |
| Outline, queue bank | <= 29,520 um2 | 29,446 um2 (180 x 163.59), placed and through its tree | place-30, cts-46 | as A0 | |
| Outline, `wgs_resv` | <= 14,896 um2 | 14,887 um2 (91 x 163.59) | vt-9 | as A0 | |
| Outline, top | 2.5 to 3.5:1 | 3.46:1 (868 x 251.16) through global route, not routed in detail; routed top is 2.29:1 | grt-31, route-15 | as A0 | |
| Utilization, queue bank | 45% +/- 1.5 | 46.8% routed on the committed outline (7,586.6 um2 of standard cells over 16,214.3 um2 of core less SRAMs), 0.3 points over; 45.3% after the tree; 49.9% routed on the first floorplan | route-34, cts-46, levels-2 | | |
| Utilization, `wgs_resv` | 46% +/- 1.5 | 47.1% routed (the flow's standard-cell figure on the plan's basis, core less SRAMs); 47.8% on the RTL at c59c9dd | route-37, route-28 | not routed on the current A0 | |
| Channels between partitions | <= 12 um | 11.95 to 12.0 um | `make top-check` | as A0 | |
| SLVT share | <= 25% of cells | `wgs_resv` 8.6% (4,217 of 49,211); bank 11.2% and top 3.3% (first floorplan) | vt-8, levels-3 | | |
| Static IR drop | <= 3% per rail (2% top, 1% partition) | `wgs_resv` 0.43% VDD and 0.52% VSS (sign-off); bank 0.53%; top 3.58% VDD and 4.65% VSS (first floorplan) | signoff-37, signoff-15, signoff-16 | | |
| Hold cells by class | 1 to 2 a path end between levels and from inputs, 5% of cells inside | `wgs_resv` 387 for 293 input ends, 0.5% inside (routed); bank 1,729 for 1,729 input ends, 1.2% inside (tree stage); top 3,047 for 2,259 input ends, 4 between levels, 3.9% inside (tree stage) | vt-8, cts-46, cts-47 | | |
| Clock insertion at the top | about 650 ps | 642.8 to 707.1 ps with the clock trunk at the tree stage; about 1,250 ps without it | cts-50, cts-41 | | |
| Size | synthesized cells within 1.5 times each level's setting | bank 40,757 (44,000), `wgs_resv` 47,286 (36,000; 47,913 on the RTL at c59c9dd), top 14,601 (26,000) on the current RTL | synth-9, signoff-37, cts-56 | `wgs_resv` 46,249 before the lock-in fix | synth-22 |
| Coverage | 90% of lines and branches | `wgs_resv`: 100% of lines and branches | signoff-37 | `wgs_resv_b0`: 100% of lines and branches | signoff-31 |
| Mutants caught | 85% of 30 and 70% of 20 | `wgs_resv`: 26 of 30 and 17 of 20, survivors 6, 8, 18, 20, 104, 105 and 110 (the twelfth pass's list, less 93), runs/twelfth_pass.rst; `wgs_top`: 28 of 30 and 19 of 20, 3 survivors listed in runs/thirteenth_pass.rst | signoff-37, fn-2 | `wgs_resv_b0`: 26 of 30 and 18 of 20, 6 survivors listed in runs/thirteenth_pass.rst | signoff-31 |
| B0 ECO size | <= 300 cells added or moved a partition | | | 297 added, 0 moved, 293 resized (the threshold ECO's swaps included), routed; proved equal to the B0 netlist | b0-route-10, signoff-31 |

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
checkout with all five lines it took 10 min 53 s alone in the sixteenth pass (ci-10) and 16 min
15 s beside a route (ci-9), about 19 min in the fourteenth (ci-8), 19 min 0 s
in the thirteenth (ci-6) and 21 min 1 s in the twelfth (ci-5), each beside place-and-route runs; the top's and B0's mutants are its
longest steps (943 s and 764 s).

## Build and sign-off

    make signoff

builds every level of both revisions from the committed files to GDS and runs the sign-off
command on each: the partitions first, each with its views for the top, then the top. B0 is
made by its two ECOs on A0's handed-off `wgs_resv` (`make resv-b0-eco`). B0 changes
`wgs_resv` alone, so the top at B0 is A0's routed top with B0's `wgs_resv` in it
(`make top-b0`, in `build/b0/wgs_top/`): the top synthesized from the B0 copy must equal A0's
netlist but for source attributes, and B0's abstract of `wgs_resv` must equal A0's, or the
target stops (`make top-b0-bad` shows the netlist comparison failing on a changed copy); the
GDS is then streamed again with B0's `wgs_resv` and the views written on B0's views, and
`signoff/wgs_top_b0.toml` judges the result. `make top-handoff REVISION=B0` still builds the
top at B0 whole, in the same folder. Every level's hand-off builds its views, the top's included (`make top-views`), and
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
the top `WGS_TOP_HANDOFF=base`) hands off the route as it came. B0 takes the same ECO, hold
pass included, after its second route (`make resv-b0-vt`), with the reservation loop's free
counts bounded 100 ps under the period (`WGS_VT_LOOP_MARGIN`), and leaves the cells that its
functional ECO holds as they are.

After the threshold ECO the bank (`ROUTE_TIMING_wgs_bank`), and B0 after its route, go through
a repair on the route's own extraction (`flow/scripts/route_timing.tcl`, with
`extract_spef.tcl` in a session of its own): drivers over the slew limit are upsized and cells
sized for setup in place, in the bank buffers are added and legalized as well
(`WGS_ROUTE_BUFFERS`), and the nets on every new, moved or resized cell are routed again
(`eco_route.tcl`); a cell that changed flavour only keeps its wires. That route still walks
the whole layout: around the kept wires the bank's pin access alone took 1 h 25 min on eight
threads (route-25), so the bank, and B0 in both of its routes, route the whole partition
again from the global route (`WGS_ECO_ROUTE_ALL`); around A0's wires B0's routes kept 88 and
930 violations (b0-route-5, b0-route-6). B0's routes keep A0's clock wiring, so that only the
clock nets that the ECO changed are routed again (`WGS_ECO_CLEAR_CLOCKS=1` clears them all).
`eco_route.tcl` starts the route again when it stops on a pin without access (DRT-1231, with
the signal wires round that pin cleared) and once when it ends with violations (with the
signal wires of the nets in them cleared); clock wires stay in both.

Both partitions then take a second pass of that repair on the repaired route (`make
bank-route-slew`, `resv-route-slew`; `-again` restarts at its route), against a session slew
limit of 288 ps, 10% under the specification's 320 ps, since the repair times one corner on
one extraction: drivers grow, `repair_design` buffers, a buffer that can grow no more moves to
the middle of its loads (halfway to a single load), the unchanged cells stay locked while the
changed ones are legalized, and the partition is routed again whole.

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
