# The wiring of the ECO's nets moves from the scratch session's DEF into the patch's DEF, which
# is read into a fresh database for fill, supplies and the flow's last stages. DEF keeps no
# dont_touch, so the spares that are still free take it again.
proc net_entries { path } {
  set entries [dict create]
  set stream [open $path]
  set inside 0
  set name ""
  while { [gets $stream line] >= 0 } {
    if { [string match "NETS *" $line] } {
      set inside 1
      continue
    }
    if { !$inside } {
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      dict set entries $name $line
    } elseif { $name != "" } {
      dict append entries $name "\n$line"
    }
  }
  close $stream
  return $entries
}

set routed [net_entries $::env(RESULTS_DIR)/b0_route.def]
set stream [open $::env(RESULTS_DIR)/b0_patch_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream

# SPLICE
set patch [open $::env(RESULTS_DIR)/b0_patch.def]
set spliced [open $::env(RESULTS_DIR)/b0_routed.def w]
set inside 0
set skipping 0
set replaced 0
while { [gets $patch line] >= 0 } {
  if { [string match "NETS *" $line] } {
    set inside 1
  } elseif { [string match "END NETS*" $line] } {
    set inside 0
  }
  if { $inside && [regexp {^\s*- (\S+)} $line -> name] } {
    set skipping [expr { [lsearch -exact $names $name] >= 0 }]
    if { $skipping } {
      if { ![dict exists $routed $name] } {
        utl::error FLW 740 "The scratch route has no net $name."
      }
      puts $spliced [dict get $routed $name]
      incr replaced
    }
  }
  if { $skipping } {
    if { [string match {*;} [string trimright $line]] } {
      set skipping 0
    }
    continue
  }
  puts $spliced $line
}
close $patch
close $spliced
if { $replaced != [llength $names] } {
  utl::error FLW 741 "$replaced of [llength $names] nets were spliced."
}
utl::info FLW 742 "Wiring of $replaced nets spliced into the patch."

# DATABASE
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/b0_routed.def
set block [ord::get_db_block]

# FILL, SUPPLIES AND SPARES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set held 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match spare_*_flop [$inst getName]] } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]] } {
      set free 0
    }
  }
  if { $free } {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 743 "$held free spare cells held dont_touch again."

check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
