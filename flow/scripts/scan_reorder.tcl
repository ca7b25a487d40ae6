# SCAN ORDER ALONG THE TREE
# The chains were stitched by location before the tree existed, so neighbours on a chain often
# sit on different leaves and each shift path carries the skew between them: the bank needed
# 7,232 hold buffers after its tree, most on scan inputs. Each chain is now stitched again leaf
# by leaf: the leaves are walked by their drivers' places, and the flops of one leaf follow each
# other, so that only the step from one leaf to the next crosses the tree.
# Runs after gate_clocks.tcl, when every gate and SRAM has its leaf, and before hold repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHAINS AS STITCHED
# The scan input that a net reaches, directly or through repair buffers.
proc next_scan_input { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  if { $depth == 0 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master]) } {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet] [expr { $depth - 1 }]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops { block port } {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while { 1 } {
    set next [next_scan_input $net 6]
    if { $next == "" || [llength $flops] > 100000 } {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Buffers between chain neighbours, which the new stitch leaves without loads, are removed
# afterwards. Only nets that fed scan inputs alone are collected.
proc scan_only_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { $pin != "SI" && !([string match BUF* $master] || [string match HB* $master]) } {
        return 0
      }
    }
  }
  return [expr { [llength [$net getBTerms]] == 0 }]
}

set chains {}
foreach k {0 1} {
  lappend chains [chain_flops $block "scan_in\[$k\]"]
}
set stitched_before [expr { [llength [lindex $chains 0]] + [llength [lindex $chains 1]] }]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $stitched_before != $scan_flops } {
  utl::error FLW 970 "Chains reach $stitched_before of $scan_flops scan flops before reordering."
}

# LEAF ORDER
set reordered {}
foreach k {0 1} outward {west east} {
  set leaves [dict create]
  foreach flop [lindex $chains $k] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  # One stand-in a leaf, at its driver, walked like flops; the flops of a leaf follow in a walk
  # of their own, in 2 um columns.
  set drivers {}
  foreach net [dict keys $leaves] {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      set driver [lindex [dict get $leaves $net] 0]
    }
    lappend drivers [list $driver $net]
  }
  set order {}
  set by_driver [dict create]
  foreach entry $drivers {
    dict lappend by_driver [lindex $entry 0] [lindex $entry 1]
  }
  foreach driver [column_order [lmap entry $drivers { list [lindex $entry 0] 0 }] $outward \
                    [expr { 10.0 * $dbu }]] {
    if { ![dict exists $by_driver $driver] } {
      continue
    }
    foreach net [dict get $by_driver $driver] {
      set flops [lmap flop [dict get $leaves $net] { list $flop 0 }]
      lappend order {*}[column_order $flops $outward [expr { 2.0 * $dbu }]]
    }
    dict unset by_driver $driver
  }
  set order [lreverse $order]
  # A chain must not end on a synchronizer's first stage.
  set last [lindex $order end]
  if { [string match *stage1* [$last getName]] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend reordered $order
}

# STITCH
set old_nets {}
foreach k {0 1} {
  foreach flop [lindex $chains $k] {
    set net [[$flop findITerm SI] getNet]
    if { $net != "NULL" && [scan_only_net $net] } {
      lappend old_nets $net
    }
  }
}
set crossings 0
foreach k {0 1} {
  set previous [buffered_input_net "scan_in\[$k\]"]
  set previous_leaf ""
  foreach flop [lindex $reordered $k] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [driven_net [$flop findITerm QN]]
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous_leaf != "" && $leaf != $previous_leaf } {
      incr crossings
    }
    set previous_leaf $leaf
  }
  connect_scan_out "scan_out\[$k\]" $previous
}

# DEAD BUFFERS
set removed 0
set pending [lsort -unique $old_nets]
while { [llength $pending] > 0 } {
  set next {}
  foreach net $pending {
    if { [catch { $net getName }] } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $driver != "" } {
      set master [[$driver getMaster] getName]
      if { [string match BUF* $master] || [string match HB* $master] } {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if { $input != "NULL" } {
          lappend next $input
        }
        odb::dbNet_destroy $net
      }
    } else {
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

set stitched_after [expr { [llength [lindex $reordered 0]] + [llength [lindex $reordered 1]] }]
if { $stitched_after != $scan_flops } {
  utl::error FLW 971 "Chains reach $stitched_after of $scan_flops scan flops after reordering."
}
utl::info FLW 972 "Scan chains restitched along the tree: $scan_flops flops,\
  [llength [lindex $reordered 0]] and [llength [lindex $reordered 1]] a chain, $crossings steps\
  between leaves, $removed buffers removed."
