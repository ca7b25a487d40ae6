set level $::env(LEVELS_LEVEL)
set out $::env(LEVELS_OUT)

read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(LEVELS_ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# CELL AREA AND FLAVOURS
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} { set macro_area [expr {$macro_area + double($width) * $height}] }
    lappend macros [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  # Fill and decap are both CORE SPACER in the ASAP7 LEF.
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

# HOLD CELLS BY CLASS
# Hold buffers (repair names them hold*) by the path that they delay: from an input port, between
# levels (at a partition's pin, at the top) or to an output port (in a partition), and inside the
# level. A hold buffer is classed by the first pin before its chain and the pins after it,
# through any other buffers on the way, and the chain's own loads are the ends that its class
# counts. Cells slowed for hold are RVT cells other than
# the clock gates, which the routed threshold-voltage ECO leaves on hold paths.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Buffers of any kind lie between a hold chain and the pins that class it.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {none {}}
}

array set hold_class {}
array set hold_ends {}
set slowed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_R $name] && ![string match ICG* $name]} { incr slowed }
  if {![is_hold $inst]} continue
  # Walk up to the chain's source.
  set source $inst
  set kind none
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    lassign [hold_driver [$input getNet]] kind driver
    if {$kind eq "inst" && [is_buffer $driver]} {
      set source $driver
      continue
    }
    break
  }
  # Walk down to the chain's loads.
  set loads {}
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach buffer $frontier {
      set output [$buffer findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend loads [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm [$bterm getName]]
      }
    }
    set frontier $next
  }
  set class inside
  if {$kind eq "port"} {
    set class inputs
  } elseif {$kind eq "inst" && [[$driver getMaster] isBlock]} {
    set class between
  }
  # Loads that are plain buffers are followed to the pins beyond them, for the class only.
  set reached $loads
  set frontier {}
  foreach load $loads {
    lassign $load load_kind object pin
    if {$load_kind eq "inst" && [is_buffer $object]} { lappend frontier $object }
  }
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach buffer $frontier {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend reached [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        if {[is_buffer [$iterm getInst]]} { lappend next [$iterm getInst] }
      }
      foreach bterm [$net getBTerms] { lappend reached [list port $bterm [$bterm getName]] }
    }
    set frontier $next
  }
  foreach load $reached {
    lassign $load load_kind object pin
    if {$load_kind eq "port" && $class eq "inside"} {
      set class outputs
    } elseif {$load_kind eq "inst" && [[$object getMaster] isBlock]} {
      set class between
    }
  }
  if {$level ne "wgs_top" && $class eq "between"} { set class inside }
  incr hold_class($class)
  foreach load $loads {
    lassign $load load_kind object pin
    set hold_ends($class,[expr {$load_kind eq "port" ? $pin : "[$object getName]/$pin"}]) 1
  }
}

set file [open $out w]
puts $file "level\t$level"
puts $file "dbu\t$dbu"
puts $file "core_area\t[area $core]"
puts $file "macro_area\t$macro_area"
puts $file "cell_area\t$cell_area"
puts $file "cells\t$cells"
puts $file "slvt\t$slvt"
puts $file "taps\t$taps"
foreach macro $macros { puts $file "macro\t[join $macro \t]" }
foreach class {inputs between outputs inside} {
  set count [expr {[info exists hold_class($class)] ? $hold_class($class) : 0}]
  set ends [llength [array names hold_ends "$class,*"]]
  puts $file "hold_$class\t$count\t$ends"
}
puts $file "slowed_for_hold\t$slowed"
close $file
