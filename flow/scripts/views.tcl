# HAND-OFF VIEWS
# One corner a session: with several loaded, every view takes the slow clock-to-output. The
# views come from the committed functional SDC with scan left free, so that the top sees the
# scan arcs in shift too, and without the clock port's driving cell, which write_timing_model
# would add to every arc.
set corner $::env(WGS_VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(WGS_VIEWS)
file mkdir $out

# The top's typical view reads its partitions' typical views (WGS_VIEW_TT_LIBS), where a
# partition's reads its SRAMs' typical-only views.
switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  tt {
    set typical [expr { [info exists ::env(WGS_VIEW_TT_LIBS)] ? $::env(WGS_VIEW_TT_LIBS) : $::env(ADDITIONAL_LIBS) }]
    set libs [concat $::env(TC_NLDM_LIB_FILES) $typical]
  }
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
# level. write_timing_model takes them over every register, and the top's tree builder
# balances its own registers against the max arc (the mean of its rise and fall). The top's
# paths meet only the registers at the level's ports, and the level's port budgets count from
# the mean clock arrival at its registers (signoff help timing), so for each clock the max arc
# is set to the mean arrival at the port registers that it clocks at this corner and the min
# arc to the earliest: the registers that a data input reaches and those that reach a data
# output, without the scan and test ports. The message gives the latest too. With a propagated
# clock the parent level times the data arcs, which these arcs do not change.
proc port_register_clocks { clock } {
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
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend clocks [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { [get_property $pin is_register_clock] } {
      lappend clocks [get_full_name $pin]
    }
  }
  # A level with more than one clock (the top's reg_clk) splits its port registers by clock.
  set result {}
  foreach pin [get_pins [lsort -unique $clocks]] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_full_name $pin_clock]
    }
    if { [llength [all_clocks]] == 1 || [get_full_name $clock] in $names } {
      lappend result $pin
    }
  }
  return $result
}

# Earliest, mean and latest arrival at the port registers of one clock, by edge. The SDC's
# clocks have the default waveform, so a fall arrival counts from half the period.
proc clock_span { clock } {
  set edge_time [dict create rise 0.0 fall [expr { [get_property $clock period] / 2.0 }]]
  set clock_pins [port_register_clocks $clock]
  if { [llength $clock_pins] == 0 } {
    error "views: no register of [get_full_name $clock] at the ports"
  }
  set span [dict create]
  foreach edge {rise fall} {
    set earliest {}
    set latest {}
    foreach clock_pin $clock_pins {
      foreach bound {min max} {
        set arrival [get_property $clock_pin arrival_${bound}_$edge]
        if { $arrival eq "" } {
          error "views: no $bound $edge clock arrival at [get_full_name $clock_pin]"
        }
        set value [expr { $arrival - [dict get $edge_time $edge] }]
        if { $bound == "min" } { lappend earliest $value } else { lappend latest $value }
      }
    }
    set sum 0.0
    foreach arrival $latest {
      set sum [expr { $sum + $arrival }]
    }
    dict set span min $edge [lindex [lsort -real $earliest] 0]
    dict set span max $edge [expr { $sum / [llength $latest] }]
    dict set span latest $edge [lindex [lsort -real $latest] end]
  }
  utl::info FLW 970 "[llength $clock_pins] port registers of [get_full_name $clock]; clock arrival rise\
    [format %.1f [dict get $span min rise]] / [format %.1f [dict get $span max rise]] /\
    [format %.1f [dict get $span latest rise]] ps (earliest / mean / latest), fall\
    [format %.1f [dict get $span min fall]] / [format %.1f [dict get $span max fall]] /\
    [format %.1f [dict get $span latest fall]] ps."
  return $span
}

# The spans by the clock's source port, which names the pin group of its arcs in the view.
set spans [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set spans [get_full_name $source] [clock_span $clock]
  }
}

# Rewrite the arcs' scalar values in the Liberty just written, four for each clock.
set path $out/${design}_$corner.lib
set file [open $path]
set lines [split [read $file] "\n"]
close $file
set pin ""
set kind ""
set edge ""
set rewritten 0
set result {}
foreach line $lines {
  if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
    set pin $name
  }
  if { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound] } {
    if { ![dict exists $spans $pin] } {
      error "views: clock tree path arcs on $pin, which is no clock's source"
    }
    set kind $bound
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set kind ""
  } elseif { $kind ne "" && [regexp {cell_(rise|fall)\(scalar\)} $line -> edge] } {
  } elseif { $kind ne "" && $edge ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail] } {
    set line "$head[format %.5f [dict get $spans $pin $kind $edge]]$tail"
    set edge ""
    incr rewritten
  }
  lappend result $line
}
if { $rewritten != 4 * [dict size $spans] } {
  error "views: rewrote $rewritten clock tree path values in $path, not [expr { 4 * [dict size $spans] }]"
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
