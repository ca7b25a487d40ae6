# HAND-OFF VIEWS
# One corner a session: with several loaded, every view takes the slow clock-to-output. The
# views come from the committed functional SDC with scan left free, so that the top sees the
# scan arcs in shift too, and without the clock port's driving cell, which write_timing_model
# would add to every arc.
set corner $::env(WGS_VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(WGS_VIEWS)
file mkdir $out

switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  tt { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libs $::env(FAST_LIB_FILES) }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
# The top can start from views of the built tree (WGS_VIEW_SOURCE = 4_cts), whose parasitics
# are estimated from placement.
set source [expr { [info exists ::env(WGS_VIEW_SOURCE)] ? $::env(WGS_VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # As the tree builder took them (cts_pre.tcl).
  set_wire_rc -clock -layer M5
}

set ::leave_scan_free 1
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(WGS_SDC)
# Estimated after the clocks are defined, so that the clock nets take the clock layer.
if { $source == "6_final" } {
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# CLOCK TREE PATHS
# The view's min_clock_tree_path and max_clock_tree_path arcs give the clock latency inside the
# partition. write_timing_model takes them over every register, and the top's tree builder
# balances its own registers against the max arc (the mean of its rise and fall). The top's
# paths meet only the registers at the partition's ports, and the partition's port budgets
# count from the mean clock arrival at its registers (signoff help timing), so the max arc is
# set to the mean arrival at the port registers at this corner and the min arc to the earliest:
# the registers that a data input reaches and those that reach a data output, without the scan
# and test ports. The message gives the latest too. With a propagated clock the top times the
# data arcs, which these two arcs do not change.
proc port_register_clocks { } {
  set skip {clk scan_en test_mode scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skip {
      if { [string match $pattern $name] } { set keep 0 }
    }
    if { $keep } { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_out* [get_full_name $port]] } { lappend outputs $port }
  }
  set clocks {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend clocks [get_full_name $clock]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { [get_property $pin is_register_clock] } {
      lappend clocks [get_full_name $pin]
    }
  }
  return [get_pins [lsort -unique $clocks]]
}

# The SDC's clock has the default waveform, so a fall arrival counts from half the period.
set edge_time [dict create rise 0.0 fall [expr { [get_property [get_clocks clk] period] / 2.0 }]]
set span [dict create]
set clocks [port_register_clocks]
if { [llength $clocks] == 0 } {
  error "views: no register at the ports"
}
foreach edge {rise fall} {
  set earliest {}
  set latest {}
  foreach clock $clocks {
    foreach bound {min max} {
      set arrival [get_property $clock arrival_${bound}_$edge]
      if { $arrival eq "" } {
        error "views: no $bound $edge clock arrival at [get_full_name $clock]"
      }
      lappend ${bound}_values [expr { $arrival - [dict get $edge_time $edge] }]
    }
    lappend earliest [lindex $min_values end]
    lappend latest [lindex $max_values end]
  }
  set sum 0.0
  foreach arrival $latest {
    set sum [expr { $sum + $arrival }]
  }
  dict set span min $edge [lindex [lsort -real $earliest] 0]
  dict set span max $edge [expr { $sum / [llength $latest] }]
  dict set span latest $edge [lindex [lsort -real $latest] end]
  unset min_values max_values
}
utl::info FLW 970 "[llength $clocks] port registers; clock arrival rise\
  [format %.1f [dict get $span min rise]] / [format %.1f [dict get $span max rise]] /\
  [format %.1f [dict get $span latest rise]] ps (earliest / mean / latest), fall\
  [format %.1f [dict get $span min fall]] / [format %.1f [dict get $span max fall]] /\
  [format %.1f [dict get $span latest fall]] ps."

# Rewrite the two arcs' scalar values in the Liberty just written.
set path $out/${design}_$corner.lib
set file [open $path]
set lines [split [read $file] "\n"]
close $file
set kind ""
set edge ""
set rewritten 0
set result {}
foreach line $lines {
  if { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound] } {
    set kind $bound
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set kind ""
  } elseif { $kind ne "" && [regexp {cell_(rise|fall)\(scalar\)} $line -> edge] } {
  } elseif { $kind ne "" && $edge ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail] } {
    set line "$head[format %.5f [dict get $span $kind $edge]]$tail"
    set edge ""
    incr rewritten
  }
  lappend result $line
}
if { $rewritten != 4 } {
  error "views: rewrote $rewritten clock tree path values in $path, not 4"
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
