# A scratch session that routes one batch of the ECO's nets. The detailed router walks the whole
# layout whatever it has to route: on wgs_resv its memory grew by about 5 GB over one pass with
# 19 nets to route and every other net held (7 GB in all), and it passed 5.6 GB in pin access
# with the 1,605 nets of the patch open at once. So the nets are cut into batches whose windows
# cover at most a fifth of the die, each batch is routed in a session of its own, and a session
# keeps only its windows: cells and wires elsewhere go, and obstructions close the rest of the
# die. Wires that cross a window are held as special wires. The session reads DEF, as the router
# crashed on nets made special from a database, and its new wiring is spliced into the DEF that
# it read, which the next batch reads in turn. WGS_ECO_BATCH numbers the batch from 0, and the
# last one, which routes again the nets of any violations left, leaves b0_route.done.
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set batch $::env(WGS_ECO_BATCH)
set input [expr { $batch == 0 ? "b0_patch.def" : "b0_routed.def" }]
file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/b0_input.def
read_def $::env(RESULTS_DIR)/b0_input.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set stream [open $::env(RESULTS_DIR)/b0_patch_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set patch_nets {}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 730 "Net $name of the patch is not in its DEF."
  }
  lappend patch_nets $net
}

# WINDOWS
# The die is cut into 4 um tiles, some 110 tracks of M2 each way. A net to route opens the tiles
# under its cells and along the two L-shaped paths of each edge of a spanning tree over its pins:
# a window of its whole box opened the entire die once a few nets ran 100 um, and a pin under an
# obstruction was left shorted to it.
set tile [expr { 4 * $dbu }]
set die [$block getDieArea]
set columns [expr { ([$die xMax] - [$die xMin] + $tile - 1) / $tile }]
set rows [expr { ([$die yMax] - [$die yMin] + $tile - 1) / $tile }]
set open [dict create]
proc tile_of { x y } {
  global die tile columns rows
  return [list [expr { min($columns - 1, max(0, ($x - [$die xMin]) / $tile)) }] \
    [expr { min($rows - 1, max(0, ($y - [$die yMin]) / $tile)) }]]
}
proc tiles { x0 y0 x1 y1 } {
  return [concat [tile_of $x0 $y0] [tile_of $x1 $y1]]
}
proc open_span { c0 r0 c1 r1 } {
  global open columns rows
  for { set c [expr { min($c0, $c1) }] } { $c <= max($c0, $c1) } { incr c } {
    for { set r [expr { min($r0, $r1) }] } { $r <= max($r0, $r1) } { incr r } {
      dict set open $c,$r 1
    }
  }
}
proc is_open { box } {
  global open
  lassign [tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]] c0 r0 c1 r1
  for { set c $c0 } { $c <= $c1 } { incr c } {
    for { set r $r0 } { $r <= $r1 } { incr r } {
      if { [dict exists $open $c,$r] } {
        return 1
      }
    }
  }
  return 0
}
proc net_tiles { net } {
  global open
  set open [dict create]
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [tile_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    open_span {*}[tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [tile_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    open_span {*}[tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { [llength $points] == 0 } {
    return {}
  }
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  lassign [lindex $points 0] c r
  open_span $c $r $c $r
  while { [llength $rest] > 0 } {
    set best ""
    foreach point $rest {
      foreach node $tree {
        set gap [expr { abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1]) }]
        if { $best == "" || $gap < $best } {
          set best $gap
          set pair [list $point $node]
        }
      }
    }
    lassign $pair point node
    lassign $point c0 r0
    lassign $node c1 r1
    open_span $c0 $r0 $c1 $r0
    open_span $c1 $r0 $c1 $r1
    open_span $c0 $r0 $c0 $r1
    open_span $c0 $r1 $c1 $r1
    lappend tree $point
    set rest [lreplace $rest [lsearch -exact $rest $point] [lsearch -exact $rest $point]]
  }
  return [dict keys $open]
}

# BATCHES
# Nets are taken west to east by the middle of their windows, and a batch closes before its
# windows pass a fifth of the tiles (a quarter peaked at 3.5 GB, and 30% with 340 nets passed
# 5.6 GB). The cut depends only on the placement, so every session draws the same batches.
set budget [expr { $columns * $rows / 5 }]
set windows {}
foreach net $patch_nets {
  set net_open [net_tiles $net]
  set columns_used [lmap key $net_open { lindex [split $key ,] 0 }]
  set middle [expr { [llength $columns_used] ? [tcl::mathop::+ {*}$columns_used] / double([llength $columns_used]) : 0 }]
  lappend windows [list [$net getName] $middle $net_open]
}
set batches {}
set current {}
set union [dict create]
foreach entry [lsort -real -index 1 [lsort -index 0 $windows]] {
  lassign $entry name middle net_open
  set grown $union
  foreach key $net_open {
    dict set grown $key 1
  }
  if { [llength $current] > 0 && [dict size $grown] > $budget } {
    lappend batches [list $current $union]
    set current {}
    set grown [dict create]
    foreach key $net_open {
      dict set grown $key 1
    }
  }
  lappend current $name
  set union $grown
}
lappend batches [list $current $union]
# A batch that ends with violations against wires held from earlier batches hands the nets of
# each violation to one more batch, which routes them again together.
set redo_file $::env(RESULTS_DIR)/b0_route_redo.txt
if { $batch == 0 } {
  file delete $redo_file
}
set last [expr { $batch == [llength $batches] }]
if { $last } {
  set batch_names {}
  if { [file exists $redo_file] } {
    set stream [open $redo_file]
    set batch_names [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
  }
  if { [llength $batch_names] == 0 } {
    close [open $::env(RESULTS_DIR)/b0_route.done w]
    file copy -force $::env(RESULTS_DIR)/b0_input.def $::env(RESULTS_DIR)/b0_routed.def
    utl::info FLW 735 "No net to route again."
    exit
  }
  set union [dict create]
  foreach name $batch_names {
    foreach key [net_tiles [$block findNet $name]] {
      dict set union $key 1
    }
  }
  set open $union
} elseif { $batch > [llength $batches] } {
  utl::error FLW 734 "Batch $batch of [llength $batches] asked for."
} else {
  lassign [lindex $batches $batch] batch_names open
}
set routed [dict create]
foreach name $batch_names {
  set net [$block findNet $name]
  dict set routed $net 1
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# The nets of later batches have no wires yet; they leave this session.
foreach net $patch_nets {
  if { ![dict exists $routed $net] && [$net getWire] == "NULL" } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 731 "Batch $batch of [llength $batches]: [dict size $routed] nets to route in\
  [dict size $open] of [expr { $columns * $rows }] tiles."

# CUT AWAY
set cells 0
foreach inst [$block getInsts] {
  if { ![is_open [$inst getBBox]] } {
    odb::dbInst_destroy $inst
    incr cells
  }
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set dropped 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![is_open $sbox] } {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    continue
  }
  if { [dict exists $routed $net] } {
    continue
  }
  set wire [$net getWire]
  set shapes {}
  if { $wire != "NULL" } {
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while { [$walk getNextPath $path] } {
      while { [$walk getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [is_open $shape] } {
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
          } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    odb::delete_dbWirePathItr $walk
  }
  if { [llength $shapes] == 0 } {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
  }
  $net setSpecial
  incr held
}

# The closed tiles are merged along each row and blocked on every routing layer.
set blocked 0
for { set r 0 } { $r < $rows } { incr r } {
  set start -1
  for { set c 0 } { $c <= $columns } { incr c } {
    set closed [expr { $c < $columns && ![dict exists $open $c,$r] }]
    if { $closed && $start < 0 } {
      set start $c
    } elseif { !$closed && $start >= 0 } {
      set x0 [expr { [$die xMin] + $start * $tile }]
      set x1 [expr { min([$die xMax], [$die xMin] + $c * $tile) }]
      set y0 [expr { [$die yMin] + $r * $tile }]
      set y1 [expr { min([$die yMax], $y0 + $tile) }]
      foreach layer [$tech getLayers] {
        if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= 6 } {
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr blocked
        }
      }
      set start -1
    }
  }
}
utl::info FLW 732 "$cells cells and $dropped nets cut away, $held nets held, $blocked obstructions."

# ROUTE
# The windows are narrow, so the global router may leave overflow for the detailed router.
source $::env(FASTROUTE_TCL)
source $::env(WGS_FLOW)/scripts/grt_pre.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_route_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1 -droute_end_iter 30
set violations [detailed_route_num_drvs]
if { $violations > 0 && $last } {
  utl::error FLW 733 "The ECO's route left $violations violations."
}
if { $violations > 0 } {
  set stream [open $::env(REPORTS_DIR)/b0_route_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set redo [open $redo_file a]
  foreach net $nets {
    puts $redo [string range $net 4 end]
  }
  close $redo
  utl::warn FLW 736 "$violations violations left; [llength $nets] nets go to the last batch."
}
write_def $::env(RESULTS_DIR)/b0_route.def

# SPLICE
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

set wiring [net_entries $::env(RESULTS_DIR)/b0_route.def]
set source [open $::env(RESULTS_DIR)/b0_input.def]
set spliced [open $::env(RESULTS_DIR)/b0_routed.def w]
set inside 0
set skipping 0
set replaced 0
while { [gets $source line] >= 0 } {
  if { [string match "NETS *" $line] } {
    set inside 1
  } elseif { [string match "END NETS*" $line] } {
    set inside 0
  }
  if { $inside && [regexp {^\s*- (\S+)} $line -> name] } {
    set skipping [expr { [lsearch -exact $batch_names $name] >= 0 }]
    if { $skipping } {
      if { ![dict exists $wiring $name] } {
        utl::error FLW 740 "The scratch route has no net $name."
      }
      puts $spliced [dict get $wiring $name]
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
close $source
close $spliced
if { $replaced != [llength $batch_names] } {
  utl::error FLW 741 "$replaced of [llength $batch_names] nets were spliced."
}
utl::info FLW 742 "Wiring of $replaced nets spliced in."
if { $last } {
  close [open $::env(RESULTS_DIR)/b0_route.done w]
}
