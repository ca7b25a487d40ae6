set_thread_count 2
set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# GRID UNDER TEST
# pdngen leaves a pin wherever a strap meets the die's edge, so the old grid's pins go too.
if { [info exists ::env(IR_PDN)] && $::env(IR_PDN) ne "" } {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source $::env(IR_PDN)
  pdngen
}

# TRACKS
# A track is lost to the grid where a supply strap lies within the wide-metal spacing (0.072 um
# on M5 to M7) of a minimum-width wire on it. M7 is counted over each partition, M5 and M6 in the
# bands above and below the partition row.
proc lost_tracks { layer_name vertical low high span_low span_high } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set reach [expr { [$layer getWidth] / 2 + 72 }]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] ne $layer } { continue }
        if { $vertical } {
          set along [expr { min([$wire yMax], $span_high) - max([$wire yMin], $span_low) }]
          set across [list [$wire xMin] [$wire xMax]]
        } else {
          set along [expr { min([$wire xMax], $span_high) - max([$wire xMin], $span_low) }]
          set across [list [$wire yMin] [$wire yMax]]
        }
        if { $along > ($span_high - $span_low) / 2 } { lappend straps $across }
      }
    }
  }
  set total 0
  set lost 0
  foreach track $tracks {
    if { $track < $low || $track > $high } { continue }
    incr total
    foreach strap $straps {
      if { $track + $reach > [lindex $strap 0] && $track - $reach < [lindex $strap 1] } {
        incr lost
        break
      }
    }
  }
  return [list $lost $total]
}
set die [$block getDieArea]
set row_south Inf
set row_north -Inf
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lassign [lost_tracks M7 1 [$box xMin] [$box xMax] [$box yMin] [$box yMax]] lost total
    puts "IR tracks M7 over [$inst getName]: $lost of $total"
    set row_south [expr { min($row_south, [$box yMin]) }]
    set row_north [expr { max($row_north, [$box yMax]) }]
  }
}
foreach {band low high} [list "south band" [$die yMin] $row_south "north strip" $row_north [$die yMax]] {
  lassign [lost_tracks M6 0 $low $high [$die xMin] [$die xMax]] lost total
  puts "IR tracks M6 in the $band: $lost of $total"
  lassign [lost_tracks M5 1 [$die xMin] [$die xMax] $low $high] lost total
  puts "IR tracks M5 in the $band: $lost of $total"
}

# RESISTANCES
# The database takes M1 to M7 and the vias from the platform's setRC.tcl and leaves M8 and M9 at
# zero. They get M7's 0.401 ohm a square, the value that pdn.tcl's comments give for them.
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.401
}

# TT CORNER
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz
                 OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib
                 SIMPLE_${vt}VT_TT_nldm_211120.lib.gz DFFHQNH2V2X_${vt}VT_TT_nldm_FAKE.lib
                 DFFHQNV2X_${vt}VT_TT_nldm_FAKE.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $::env(IR_VIEWS)/wgs_bank_tt.lib
read_liberty $::env(IR_VIEWS)/wgs_resv_tt.lib
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# POWER
# The top's cells keep STA's own spread of power at the default activity, scaled to the
# workload's total less the partitions'. Each partition draws its own run's power. IR_STATIC
# names input ports that hold still through the workload (the register port, scan and resets),
# whose cones then draw no switching power.
if { [info exists ::env(IR_STATIC)] && $::env(IR_STATIC) ne "" } {
  set static [get_ports $::env(IR_STATIC)]
  puts "IR static inputs: [llength $static]"
  set_power_activity -input_ports $static -activity 0 -duty 0
}
set partition_mw {u_bank0 49.2 u_bank1 49.2 u_bank2 49.2 u_bank3 49.2 u_resv 16.7}
set top_mw [expr { [info exists ::env(IR_TOP_MW)] ? $::env(IR_TOP_MW) : 64.6 }]
set scene [sta::cmd_scene]
set cell_watts [dict create]
set estimated 0.0
set no_power [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $partition_mw $name] } { continue }
  set sta_inst [sta::find_instance $name]
  if { [$sta_inst liberty_cell] eq "NULL" } {
    dict incr no_power [[$inst getMaster] getName]
    continue
  }
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  dict set cell_watts $inst $watts
  set estimated [expr { $estimated + $watts }]
}
# Before the tree a clock gate drives every clock pin behind it, so STA puts the whole gated
# net's switching power on the gate (each egress lane's gate drew five times any other cell).
# That power goes to the gated registers instead, where the tree's buffers will stand.
foreach inst [dict keys $cell_watts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set switching [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 1]
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [dict exists $cell_watts [$iterm getInst]] } {
      lappend sinks [$iterm getInst]
    }
  }
  if { [llength $sinks] == 0 } { continue }
  dict set cell_watts $inst [expr { [dict get $cell_watts $inst] - $switching }]
  foreach sink $sinks {
    dict set cell_watts $sink [expr { [dict get $cell_watts $sink] + $switching / [llength $sinks] }]
  }
  puts [format "IR clock gate %s: %.4f mW of switching to %d registers" [$inst getName] \
    [expr { $switching * 1e3 }] [llength $sinks]]
}
dict for {master count} $no_power {
  puts "IR no Liberty: $count $master"
}
if { $estimated <= 0.0 } {
  utl::error FLW 992 "no power on the top's cells"
}
set scale [expr { $top_mw * 1e-3 / $estimated }]
puts [format "IR top cells %d, estimated %.2f mW at TT, scaled by %.3f to %.1f mW" \
  [dict size $cell_watts] [expr { $estimated * 1e3 }] $scale $top_mw]
set table [open $out/cells.csv w]
puts $table "instance,master,x,y,mw"
dict for {inst watts} $cell_watts {
  set watts [expr { $watts * $scale }]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set box [$inst getBBox]
  puts $table [format "%s,%s,%.3f,%.3f,%.6f" [$inst getName] [[$inst getMaster] getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }] \
    [expr { $watts * 1e3 }]]
}
close $table
dict for {name mw} $partition_mw {
  set_pdnsim_inst_power -inst $name -power [expr { $mw * 1e-3 }]
}

# DROP
set table [open $out/partitions.csv w]
dict for {name mw} $partition_mw {
  set box [[$block findInst $name] getBBox]
  puts $table [format "%s,%.3f,%.3f,%.3f,%.3f" $name [expr { [$box xMin] / 1000.0 }] \
    [expr { [$box yMin] / 1000.0 }] [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
}
close $table
set config [expr { [info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/wgs_top.toml" }]
exec python3 [file dirname [info script]]/top_ir_map.py sources $config $out
set nets [expr { [info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS" }]
foreach name $nets {
  set volts [dict get {VDD 0.7 VSS 0.0} $name]
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.em.csv
  # The deck's resistors are written in full before write_pg_spice stops on its list of
  # sinks (map::at); the map reads the resistors only.
  catch { write_pg_spice -net $name -vsrc $out/$name.vsrc $out/$name.sp } message
  puts "IR write_pg_spice $name: $message"
}
