# Tahoma-WGS

Tahoma-WGS is the work-graph record scheduler of a desktop GPU's command processor. Four
shader-engine ports bring in records (a 6-bit node ID and 32 bytes of payload), four queue
banks hold them in per-node ring queues, and a reservation and batch partition grants output
space to the dispatcher before a producer launches, so that a work graph cannot deadlock, and
streams each node's records to the dispatcher in batches. It is built in ASAP7 at 900 MHz
with OpenROAD-flow-scripts and our own Tcl hooks, as two hardened partitions (`wgs_bank`,
placed four times, and `wgs_resv`) and a top (`wgs_top`) with the crossbar, the 1,024-bit
gather and a 576-bit pass-through bus.

![wgs_top placed](doc/images/wgs_top_placed.png)

The top placed on the partitions' final views (run top-place-10, `make top-image`). The
routed pictures are `doc/images/wgs_top_routed.png` (vt-6), `doc/images/wgs_bank_routed.png`
(vt-5) and `doc/images/wgs_resv_routed.png` (vt-4), drawn by `make top-routed-picture`,
`bank-routed-picture` and `resv-routed-picture`.

## Status

The RTL of every level is complete at `NODES` = 32, the setting nearest the planned size, and
is frozen at commit f22b141 (RTL freeze, in the specification). The fourth pass
(`runs/fourth_pass.rst`) took every level to GDS with no routing violations and ran the
sign-off command on each. The fifth pass (`runs/fifth_pass.rst`) reroutes `wgs_resv` with
clock gates bounded in spread and rebuilds the top on the partitions' final views; its build
folder was then lost with the machine, and every level was rebuilt from the committed files
and has had a whole sign-off run on its final layout:

- `wgs_resv` repeats the fifth pass exactly (route-13, vt-4). Its whole `signoff` run
  (signoff-14) ends **SIGNOFF OPEN**: 27 checks pass, among them slack (setup +15.5 ps, hold
  +7.0 ps), clocks, electrical, DRC, LVS, routing, IR drop and mutants; the die-area goal is
  open. The reservation loop has 110.5 ps routed, more than the 100 ps kept for B0 (loop-4).
- `wgs_bank`'s global route left 4 single-track overflows in an empty build folder (grt-18),
  which the detailed router now clears: routed clean in 1 h 19 min (route-14). After the
  threshold-voltage ECO (870 cells to SLVT, vt-5) its whole `signoff` run (signoff-15) fails
  slack (setup -49.4 ps on 9 endpoints into an SRAM's write data, hold -1.3 ps on one scan
  input), electrical (71 pins over the slew limit at SS) and clocks.
- `wgs_top` is rebuilt on the final views with clock regions and balance chains after the
  tree (`flow/scripts/clock_regions.tcl`, `balance_regions.tcl`): global route without
  overflow (grt-22), detailed route clean in 1 h 58 min (route-15), and a threshold-voltage
  ECO (vt-6, `make top-vt-eco`) that took setup from -16.5 to +2.4 ps with 28 cells to SLVT and
  moved 9,688 cells one flavour slower on the hold paths (LVT to RVT, which shares the LVT
  layout but for the implant). Its whole `signoff` run (signoff-16) passes 21 checks, DRC,
  routing, macros, LVS and mutants among them, and setup at every corner (+2.4 ps); hold misses by 42.7 ps at FF (494 endpoints, the shader-engine
  inputs into the ingress registers), port register skew is 83.2 ps against 55.6 ps, 39 pins
  are over the slew limit at SS, and the static drop is 3.58% (VDD) and 4.65% (VSS) against
  2%. The hold and skew misses sit at the late clock regions: the balance chains were sized on
  placement's estimate, and with extracted parasitics the top's registers spread over 167 ps
  (route-16). Its verdict read FAIL only on three pending rows whose checks now pass; they
  are removed. Flat timing across the levels fails (flat-2: setup -122.0 ps at SS from the
  steering registers into the banks, hold -53.5 ps at FF, port skew 148.9 ps).

On a machine replaced once more, both partitions were rebuilt from the committed files and
repeat these figures exactly (route-18, route-19; sign-off runs signoff-18 and signoff-19,
whose worst paths are in `runs/excerpts/`). The top was not rebuilt then; its sign-off reports
of signoff-16 were not kept, so it has no excerpt yet.

Scan shift and reset simulations pass on every level (checks-2, checks-3, checks-4).

Every open item stands with its figure in `signoff/pending`. **The design is not signed off.**

The design is larger than planned: about 40,800 cells a bank, 46,600 for `wgs_resv` and
14,000 for the top's own logic at synthesis, about 224,000 in all against 119,000 planned, each
level within its cell limit (Size at synthesis, in the specification).

## Targets and measured results

Figures come from the runs named in `runs/runs.csv`. Timing before routing is estimated from
placement or global routing, and every figure that involves the SRAMs rests on their
typical-only timing model, so these timing figures are estimates.

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C with OCV | 1.111 ns, WNS >= 0 | `wgs_resv` +15.5 ps (sign-off); bank -49.4 ps (sign-off, 9 endpoints); top +2.4 ps (sign-off) | signoff-14, signoff-15, signoff-16 |
| Reservation loop margin | >= 100 ps | 110.5 ps routed, extracted parasitics and the committed SDC | loop-4 |
| Hold at FF | WNS >= 0 | `wgs_resv` +7.0 ps (sign-off); bank -1.3 ps on one scan input (sign-off); top -42.7 ps on 494 endpoints (sign-off; the shader-engine inputs into the ingress registers) | signoff-14, signoff-15, signoff-16 |
| Records in per cycle | 4.0 | 4.0 | bench `+test=workload` |
| Records out per cycle | 4.0 | 4.0 | bench `+test=workload` |
| Grants per cycle | 1.0 | 1.0 | bench `+test=workload` |
| Grant latency | <= 5 cycles | 5 cycles, asserted on every request | bench, every run |
| Arrival visibility | <= 6 cycles | 4 cycles by construction (specification, Pipeline) | |
| Utilization, queue bank | 45% | 49.9% routed (7,582 um2 of cells over 15,206 um2), from 42.9% placed | levels-2, place-16 |
| Utilization, `wgs_resv` | 46% | 41.7% routed (6,378 um2 of cells over 15,290 um2) | levels-2 |
| Channels between partitions | <= 12 um | 12.0, 11.9 and 12.0 um; 12.0 um below `u_resv` | levels-3 |
| SLVT share | <= 25% of cells | bank 11.2%, `wgs_resv` 7.5% and top 3.3%; 9.5% of the design's cells | levels-3 |
| Static IR drop | <= 3% per rail, shared as 2% at the top and 1% in a partition | `wgs_resv` 0.41%, bank 0.53% (fed over each partition's M6 supply pins; estimates, since the SRAMs' power is only what their Liberty states); top 3.58% VDD and 4.65% VSS fed at its 16 um bump pads | signoff-14, signoff-15, signoff-16 |
| Placed cells | about 119,000 | about 224,000 synthesized | synth-9, synth-10 |
| Coverage | 90% of lines and branches | 100% of lines, 321 of 322 branches | `signoff --only coverage` |
| Mutants caught | 85% of 30 and 70% of 20 | top draw 90% (27 of 30) and 100% (20 of 20); `wgs_resv` draw 90% and 90% | `signoff --only mutants`, signoff-6 |

## Test

    .ci/run

runs `make ci`: the sign-off command's lock, design and bench checks with mutants, its early
constraint checks on every level, the flow of `wgs_bank` through global placement, and the
floorplan and scan target check. It needs the tools below and took 6 min 41 s on a clean
checkout of this machine.

## Build and sign-off

    make signoff

builds every level from the committed files to GDS (the partitions first, each with its views
for the top) and runs the sign-off command on each. The flows take hours; a stage is redone
when its inputs change. Make and the flow judge that by file dates, so before it reads any rule
the Makefile gives each tracked file whose content matches the build folder's manifest the date
that it had there (`scripts/content_dates.py`): a checkout laid anew over a kept build folder
redoes only what its changes touch. `build/` may be a link to a folder kept elsewhere. Our own checks, for what the command does not measure, run on the
final netlists and layouts:

| Target | Checks |
|---|---|
| `make scan-shift LEVEL=...` | every chain traced and shifted in simulation (`scan-shift-bad` shows it failing) |
| `make reset-sim LEVEL=...` | no control output unknown after reset, four-state (`reset-sim-bad`) |
| `make flat-timing` | all levels timed flat in sta at every corner and mode, with port register skew (`flat-timing-bad`) |
| `make level-figures` | utilization as the plan defines it, channels, SLVT share (`level-figures-bad`) |
| `make check-floorplan` | floorplan and scan targets of the partitions (`check-floorplan-bad`) |
| `make model` | the Murphi models of the reservation ledger (rumur) |
| `make resv-loop` | the reservation loop's routed slack at the slow corner (review finding DR-8) |
| `make path-excerpt LEVEL=... RUN=...` | the worst setup and hold paths of a sign-off run, for `runs/excerpts/` (stops on a missing report or one without a path) |

Every level's route goes through a threshold-voltage ECO before it is handed off (`make
bank-vt-eco`, `resv-vt-eco`, `top-vt-eco`): cells on the paths that still miss setup go from
LVT to their SLVT twins, which share their layout but for the implant, so no wire changes
(`flow/scripts/vt_eco.tcl`). At the top a hold pass follows (`WGS_VT_HOLD`): cells on the
paths under the hold margin go one flavour slower, SLVT to LVT and LVT to RVT, with the same
rule, and a swap on a path that then misses setup is taken back. `HANDOFF_VARIANT=base` (at
the top `WGS_TOP_HANDOFF=base`) hands off the route as it came.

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
