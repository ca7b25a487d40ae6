Static IR drop of the top
=========================

We rebuilt the top's power grid from a drop map of the second floorplan. Every figure here is
an estimate from OpenROAD's PSM on the placed top (``3_place.odb`` of the run at 4793a7b), at
TT and 0.7 V, with the grid rebuilt by the ``pdn.tcl`` under test. None of them is a sign-off
figure. The top's share is 2%, 14 mV on each net.

Model
-----

- Sources: the ``[power]`` points of the sign-off configuration, each taken at the M9 node
  nearest it.
- Resistances: the database's for M1 to M7 and the vias (the platform's ``setRC.tcl``). The
  database gives M8 and M9 none, so they take 0.401 ohm a square, the value the grid script
  states. The extraction rules give about 0.34 and 0.36 ohm a square, so this errs high.
- Partitions: ``set_pdnsim_inst_power`` at 49.2 mW a bank and 16.7 mW for ``u_resv``. PSM joins
  a partition's terminal through 1 mohm to the middle of each of its M6 supply pins, so the
  whole partition current leaves the top's grid near the partition's centre line. The sign-off
  runs the same engine.
- Top cells: STA's power at TT with placement parasitics, scaled to 64.6 mW (278.1 mW less the
  partitions). Before the tree, a clock gate drives all of its registers, so the switching power
  of each egress lane gate is given to its 263 registers. Two activity cases are run:

  * default: every input at STA's default activity;
  * held: the register port, scan and reset inputs held (``IR_STATIC``), as through the
    workload after its setup writes. The rest of the logic is then scaled by 5.0 in place of 2.2.

- Left out: the clock tree and the hold buffers (the placed database has neither), fill and
  decap, package and bump resistance, and the partitions' own grids, which have their own 1%.
  No calibration against the sign-off was possible, because the last routed top is of the
  first floorplan.

``runs/probes/top_ir.tcl`` runs PSM (about 11 min and 3.6 GB for both nets, 2 threads).
``runs/probes/top_ir_map.py split NET DIR`` rebuilds each node's drop from PSM's segment
currents and the deck's resistors (a shortest path over the voltage steps). It then follows the
largest feeding current from each region's worst instance back to a bump and splits the drop by
segment. It fails when its drop differs from PSM's instance voltage, which caught a wrong anchor
node on the first try. It also fails on a truncated deck (exit 2, tried once).

Map before
----------

With the committed grid the drop was 40.1% on VDD and 21.2% on VSS::

    VDD: worst 280.55 mV (40.08%) at place34951 (415.58, 217.89) um   M1/M2 rails 271.58
    VSS: worst 148.44 mV (21.21%) at place35053 (586.01, 50.22) um    M1/M2 rails 142.07

The rows beside the partition row end 2 um from it, and their outer rails (50.22 and
217.89 um) lay 0.028 um inside the grid's 2 um halo. pdngen therefore ended the M5 straps short
of those rails, which drew through 7 to 9 via stacks across the die. The partitions read
18.8 to 24.6 mV on VDD, of which 12 to 18 mV lay on their own M6 pins between the nearest M7
strap (up to 6 um off the centre line) and the pins' middles.

Causes and changes
------------------

Each change follows from a figure of the map before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Change
   * - Rails beside the partition row: 280.6 and 148.4 mV
     - Partition halo 2 um to 1 um
   * - M8 up to 13.7 mV of a partition's drop; M7 up to 15.1 mV in the bands, between M8
       rows 50 um apart
     - M8 in 1.8 um straps of either rail in turn, each rail every 6.25 um (was a 1.6 um pair
       every 50 um)
   * - M6 partition pins 9 to 18 mV
     - Each partition's own M7 grid, with a VDD/VSS pair 0.32 um either side of its centre line
       and the pair repeated every 10.8 um
   * - M5 15.3 and 15.7 mV (VSS) in rows beside the partition row; M5 9.1 mV (VSS) at the
       die's south edge and 4.9 mV (VDD) at its north edge
     - An M6 pair 2.0 and 2.6 um out from either edge of the partition row, and one M6 strap
       1 um inside the core at the south (VSS) and north (VDD) die edges
   * - M9 9.4 mV (VSS) in the north strip, which had no VSS bump row; VSS had 68 bumps and
       VDD 85
     - Bump rows from 12.78 um (VDD) and 37.78 um (VSS), five of each (``bumps.py``, the
       ``[power]`` table regenerated); columns and M9 unchanged

Figures
-------

Worst drop in mV (and % of 0.7 V):

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - base
     - committed grid, default activity
     - 280.55 (40.08)
     - 148.44 (21.21)
   * - halo
     - halo 1 um
     - 36.38 (5.20)
     - 48.27 (6.90)
   * - m8
     - + M8 each rail every 12.5 um
     - 30.75 (4.39)
     - 42.35 (6.05)
   * - b
     - + partition M7 grids, row-edge M6
     - 28.43 (4.06)
     - 36.86 (5.27)
   * - c
     - + M8 every 6.25 um, new bump rows
     - 24.70 (3.53)
     - 28.34 (4.05)
   * - e
     - + die-edge M6 (committed), default activity
     - 24.70 (3.53)
     - 28.34 (4.05)
   * - es
     - committed, inputs held
     - 11.22 (1.60)
     - 12.13 (1.73)

The worst instance of each region for the committed grid (mV, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - Region
     - base, default
     - es, held
     - e, default
   * - ``u_bank0``
     - 24.59 / 11.22
     - 7.71 / 5.49
     - 7.71 / 5.49
   * - ``u_bank1``
     - 21.57 / 21.73
     - 6.32 / 7.79
     - 6.33 / 7.81
   * - ``u_bank2``
     - 21.04 / 20.30
     - 5.74 / 7.83
     - 5.76 / 7.86
   * - ``u_bank3``
     - 18.84 / 22.60
     - 4.48 / 8.11
     - 4.48 / 8.12
   * - ``u_resv``
     - 6.71 / 8.76
     - 1.95 / 2.86
     - 2.00 / 2.93
   * - south band
     - 32.50 / 148.44
     - 11.22 / 12.13
     - 24.70 / 22.02
   * - north strip
     - 280.55 / 39.98
     - 11.05 / 9.52
     - 21.93 / 28.34

With the inputs held, the estimate is within 2% on both nets: 11.22 mV (1.60%) on VDD and
12.13 mV (1.73%) on VSS, a margin of 2.8 and 1.9 mV (20% and 13% of the share). The partitions
read 8.1 mV at most (1.16%, 42% margin). The VSS worst sits at the die's south edge
(747.76, 3.78 um), spread over M9 3.4, M7 1.6, rails 2.3 and the via stack 1.8 mV.

At the default activity, the worst points are repeaters of ``cfg_wdata`` beside ``u_resv``
(about 0.09 mW each, 44 uW/um2 in a 5.4 x 2.7 um window). There the rails, the via stack and
M5 alone take 14 to 22 mV, so the drop reads 3.53% and 4.05%. That bus changes only on register
writes. No change above M5 reaches this part, and denser or wider M5 would take tracks from the
top's M5 edge pins and the partitions' M5 pins.

Routing cost
------------

Tracks lost to the grid (a strap within 0.072 um of a minimum-width wire), committed grid
against the grid before:

.. list-table::
   :header-rows: 1

   * - Layer, place
     - Before
     - After
   * - M7 over each bank
     - 367 to 378 of 2,813
     - 361 to 366
   * - M7 over ``u_resv``
     - 189 of 1,422
     - 191
   * - M6, south band
     - 65 of 817
     - 80 (+ die-edge strap, not counted)
   * - M6, north strip
     - 43 of 551
     - 58 (+ die-edge strap, not counted)
   * - M5, each band
     - 1,846 of 18,083
     - 1,846

M7 loses no tracks, because the partitions' pairs replace the straps that crossed them. The
top's M7 straps now stop at the partitions' halos. M8 carries no signal, and its strap density
is 58%.

Not run
-------

- The sign-off's power and ir checks, and any routed top. The flow's own floorplan stage was not
  rerun with this grid. The grid was rebuilt by pdngen on the placed database, and its shapes
  match those of the script as committed (216,321 shapes, same checksum). ``check_power_grid``
  passes on both nets there.
- DRC of the new M6, M7 and M8 shapes, and the effect of the extra M6 straps on the north
  strip's global route, where M6 overflowed before (grt-28).
- The m8 VSS split, and a run with the clock tree and hold buffers in place.
