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

## Status

The RTL of every level is complete at full size (`NODES` = 48), with its testbench, reference
model and protocol models. Each partition is placed on its floorplan with placed timing at the
slow corner within a few picoseconds of 1.111 ns, and the top is placed on stand-in views of
the partitions, 57 ps short. Nothing is routed yet, so **the design is not signed off**: no whole `signoff`
run has been made at any level. What is still open, with its figure, is listed in
`signoff/pending`.

The design is larger than planned. At `NODES` = 48 synthesis gives about 46,000 cells for a
queue bank, 69,000 for `wgs_resv` and 13,700 for the top's own logic, about 266,000 in all
against the 119,000 planned, so the partitions' outlines are taller than the plan's first cut
(Floorplans of the partitions, in `runs/`).

## Targets and measured results

Figures come from the runs named, on the commit that holds this file unless the run table in
`runs/runs.csv` says otherwise. Timing before the clock tree is estimated with ideal clocks and
placement parasitics, and every figure that involves the SRAMs rests on their typical-only
timing model, so these timing figures are estimates.

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C with OCV | 1.111 ns, WNS >= 0 | bank -3.5 ps, `wgs_resv` -0.1 ps after placement; top -57.3 ps on stand-in views of the partitions | place-6, place-8, top-place-2 |
| Hold at FF | WNS >= 0 | not measured (no clock tree yet) | |
| Records in per cycle | 4.0 | 4.0 | bench `+test=workload` |
| Records out per cycle | 4.0 | 3.9983 | bench `+test=workload` |
| Grants per cycle | 1.0 | 1.0 | bench `+test=workload` |
| Grant latency | <= 5 cycles | 5 cycles, asserted on every request | bench, every run |
| Arrival visibility | <= 6 cycles | 4 cycles by construction (specification, Pipeline) | |
| Utilization, queue bank | 45% | 43.1% after placement | place-6 |
| Utilization, `wgs_resv` | 46% | 42.6% after placement | place-8 |
| Channels between partitions | <= 12 um | 12.0, 11.9 and 12.0 um | top floorplan |
| SLVT share | <= 25% of cells | bank 19.0%, `wgs_resv` 7.1% after placement | place-6, place-8 |
| Static IR drop | <= 3% per rail | not measured | |
| Placed cells | about 119,000 | about 266,000 synthesized | synth-6, synth-7, top synthesis |
| Mutants caught | 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 100% (20 of 20) | `signoff --only mutants` |

## Test

    .ci/run

runs `make ci`: the sign-off command's lock, design and bench checks with mutants, its early
constraint checks on every level, the flow of `wgs_bank` through global placement, and the
floorplan and scan target check. It needs the tools below and takes about 20 minutes.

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
| `scripts/` | floorplan check and layout pictures |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | run table and run records |
