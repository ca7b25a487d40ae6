# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION ROW
set block [ord::get_db_block]
set partition_widths [dict create]
set row_south Inf
set row_north -Inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set partition_widths [$master getName] [expr {[$master getWidth] / 1000.0}]
    set row_south [expr {min($row_south, [[$inst getBBox] yMin] / 1000.0)}]
    set row_north [expr {max($row_north, [[$inst getBBox] yMax] / 1000.0)}]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / 1000.0}]
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]

# TOP GRID
# Rails and M5/M6 straps feed the top's own cells and stop at the partitions, which own M1 to M6.
# M7 over the partitions belongs to their own grids (PARTITIONS); the top's M7 straps run in the
# bands and channels. M8 and M9 carry the bumps.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7 -extend_to_boundary
# Extra M6 straps where the regular ones lie far from a row of cells. The rows next to the
# partition row hold the repeaters at the partitions' pins and were 8 um from a VSS strap
# (15 mV on M5), so a pair runs along either edge of the row, 2.0 and 2.6 um out. The rows at
# the die's south edge were 8 um from a VSS strap and those at its north edge 8.7 um from a VDD
# strap (9 and 5 mV on M5), so each edge gets one strap 1 um inside the core.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.312 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$row_south - 2.6 - $core_bottom}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.312 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$row_north + 2.0 - $core_bottom}] -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -number_of_straps 1 -nets VSS \
  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -number_of_straps 1 -nets VDD \
  -offset [expr {$core_top - 1.0 - $core_bottom}] -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
# M8 and M9 give 0.401 ohm a square and allow straps 2 um wide at most (M8.W.5, M9.W.5).
# M8 carries no signal, so it takes 1.8 um straps of either rail in turn, one of each rail every
# 6.25 um: with a pair of each rail every 50 um, the M8 straps took up to 14 mV of a partition's
# drop and the M7 straps up to 15 mV in the bands, between M8 rows 50 um apart. M9 keeps a pair
# of 1.6 um straps for each rail every 50 um, 4 um apart, under the bumps. (A third M9 strap
# between the two, 1.2 um from each, was asked for and pdngen left it out without a message.)
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 3.0 -extend_to_boundary
foreach offset {21.4 27.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $offset -extend_to_boundary
}

# Cut pitches above M6 keep pdngen's via arrays within the deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's own grid puts a VDD and a VSS strap on M7 either side of its centre line,
# 0.32 um off it, and repeats the pair every 10.8 um. PSM, which the sign-off's drop check runs,
# joins a partition's supply terminal to the middle of each of its M6 pins, so the partition's
# current leaves the top's grid near that line: with the nearest strap up to 6 um away, the
# pins alone took 9 to 18 mV.
# The halo is 1 um. Rows stop 2 um from the partitions, and with a 2 um halo the top's M5 straps
# stopped short of the outer rail of the rows next to them, which then drew through 7 to 9 via
# stacks across the die (280 mV at the row above u_resv).
dict for {master width} $partition_widths {
  set offset [expr {fmod($width / 2 - 0.322, 10.8)}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.1 -pitch 10.8 -offset $offset \
    -starts_with POWER
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch {0.078 0.078}
}
