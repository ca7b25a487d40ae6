set corner $::env(LEVELS_CORNER)
set mode $::env(LEVELS_MODE)
set out $::env(LEVELS_OUT)
set started [clock seconds]
set problems {}
set results {}

# Partition instances and the level whose views they take
set partitions {u_bank0 BANK u_bank1 BANK u_bank2 BANK u_bank3 BANK u_resv RESV}

proc note {text} {
  puts "flat timing: $text ([expr {[clock seconds] - $::started}] s)"
}

proc problem {text} {
  lappend ::problems $text
  puts "flat timing: FAIL: $text"
}

proc result {args} {
  lappend ::results [join $args "\t"]
}

# Writes the session's result, which the summary reads, and stops.
proc finish {} {
  set status [expr {[llength $::problems] ? "fail" : "pass"}]
  set file [open $::out/result.txt w]
  puts $file "corner\t$::corner"
  puts $file "mode\t$::mode"
  puts $file "status\t$status"
  foreach text $::problems { puts $file "problem\t$text" }
  foreach line $::results { puts $file $line }
  puts $file "runtime\t[expr {[clock seconds] - $::started}]"
  close $file
  note "$status"
  exit [expr {$status eq "pass" ? 0 : 1}]
}

proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$code} { error $message }
  return $text
}

proc write_text {name text} {
  set file [open $::out/$name w]
  puts -nonewline $file $text
  close $file
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
set libraries $::env(LEVELS_LIBS)
set netlists $::env(LEVELS_NETLISTS)
set sdc $::env(LEVELS_SDC)
set spefs [list {} $::env(LEVELS_TOP_SPEF)]
foreach {instance level} $partitions {
  lappend spefs $instance $::env(LEVELS_${level}_SPEF)
}

set needed [concat $libraries $netlists [list $sdc]]
foreach {instance spef} $spefs {
  if {$spef eq ""} {
    problem "no SPEF given for [expr {$instance eq "" ? "wgs_top" : $instance}]"
  } else {
    lappend needed $spef
  }
}
foreach file [lsort -unique $needed] {
  if {![file readable $file]} { problem "missing input $file" }
}
if {[llength $problems]} { finish }

# LINK
suppress_msg 1212
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
if {![link_design -no_black_boxes wgs_top]} {
  problem "wgs_top does not link with [join $netlists {, }]"
  finish
}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    problem "$instance is not linked to its netlist"
  }
}
if {[llength $problems]} { finish }
note "linked [llength [get_cells -hierarchical *]] instances"

# PARASITICS AND CONSTRAINTS
proc read_parasitics {} {
  foreach {instance spef} $::spefs {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

read_parasitics
note "read parasitics"

set ::clock_tree_built 1
read_sdc $sdc

# The top's SDC never sees the SRAMs. They have a typical view only, so they take the doubled derate
# of the partitions' own SDCs at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# A load set after the parasitics is timed wrongly until they are read again, and the top's SPEF
# alone would drop the partitions' part of every net that crosses a partition edge.
read_parasitics
note "read $sdc and the parasitics again"

# ANNOTATION
# A driver whose net has no load is left out of the SPEF, and counts here only as unloaded.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
write_text annotation.rpt $annotation
set section ""
set counts {unannotated 0 unloaded 0 partial 0}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "unannotated" && ![has_load $name]} {
      dict incr counts unloaded
    } elseif {$section ne ""} {
      dict incr counts $section
    }
  }
}
if {$section eq ""} { problem "no annotation report" }
if {[dict get $counts unannotated]} {
  problem "[dict get $counts unannotated] drivers with loads have no parasitics (annotation.rpt)"
}
if {[dict get $counts partial]} {
  problem "[dict get $counts partial] drivers have loads outside their parasitics (annotation.rpt)"
}
dict for {kind count} $counts { result $kind $count }

# SLACK
foreach {check min_max} {setup max hold min} {
  set wns [worst_slack -$min_max]
  set tns [total_negative_slack -$min_max]
  result ${check}_wns [format %.1f $wns]
  result ${check}_tns [format %.1f $tns]
  if {$wns < 0} { problem "$check WNS [format %.1f $wns] ps" }

  report_checks -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $out/$check.rpt
  set ends [find_timing_paths -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set start [[[$end path] start_path] pin]
    result path $check [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]
  }
}
note "slack"

set unconstrained [capture {check_setup -verbose -unconstrained_endpoints}]
write_text unconstrained.rpt $unconstrained
if {![regexp {There (?:is|are) (\d+) unconstrained} $unconstrained -> count]} { set count 0 }
result unconstrained $count

# CLOCK INSERTION DELAY
# Insertion delay is the mean of the early and late arrival of the rising clock edge at the clock pin.
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || ![regexp {(\S+) [v^] \(clock prop\)} [$path tag] -> clock]} { return {} }
    lappend times [$path arrival]
  }
  return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc level_of {name} {
  foreach {instance level} $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return wgs_top
}

set register_clock {}
set latency {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[string match fakeram7_* [get_property $instance ref_name]]} continue
  set found [insertion $pin]
  if {![llength $found]} continue
  set name [get_full_name $pin]
  dict set register_clock [get_full_name $instance] $name
  dict set latency $name $found
}

set spread {}
dict for {name found} $latency {
  lassign $found clock time
  dict lappend spread "[level_of $name] $clock" $time
}
dict for {key times} $spread {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  result spread {*}$key [llength $times] [ps [lindex $times 0]] [ps [lindex $times end]] [ps $mean]
}
note "insertion delay at [dict size $latency] registers"

# PORT REGISTER SKEW
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $::latency $name]} {
      lappend found $name
    } elseif {![get_property $pin is_port]} {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $::register_clock $instance]} { lappend found [dict get $::register_clock $instance] }
    }
  }
  return [lsort -unique $found]
}

set skews {}
foreach {instance level} $partitions {
  foreach port [get_pins $instance/*] {
    set name [get_full_name $port]
    if {$name eq "$instance/clk"} continue
    set launch [clock_pins [get_fanin -to $port -startpoints_only -flat]]
    set capture [clock_pins [get_fanout -from $port -endpoints_only -flat]]
    set worst {}
    foreach from $launch {
      lassign [dict get $latency $from] from_clock from_time
      foreach to $capture {
        lassign [dict get $latency $to] to_clock to_time
        if {$from_clock ne $to_clock} continue
        set skew [expr {$to_time - $from_time}]
        if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew $from $from_time $to $to_time]
        }
      }
    }
    if {[llength $worst]} { lappend skews [list $name {*}$worst] }
  }
}
set skews [lsort -real -decreasing -index 1 [lmap item $skews { linsert $item 1 [expr {abs([lindex $item 1])}] }]]
set file [open $out/port_skew.txt w]
puts $file "# port, |skew| (ps), skew = capture - launch (ps), launch register, insertion (ps), capture register, insertion (ps)"
foreach item $skews {
  lassign $item port size skew from from_time to to_time
  puts $file [join [list $port [ps $size] [ps $skew] $from [ps $from_time] $to [ps $to_time]] "\t"]
}
close $file
foreach item [lrange $skews 0 9] {
  lassign $item port size skew from from_time to to_time
  result skew [ps $size] [ps $skew] $port $from [ps $from_time] $to [ps $to_time]
}
result port_pairs [llength $skews]
note "skew at [llength $skews] partition ports"

finish
