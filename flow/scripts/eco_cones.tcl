# CONES BY SIMULATION
# Synthesis maps the whole flat netlist again, so the new netlist has other gates and inversions
# than the routed one even where the RTL did not change, and cones cannot be compared gate by
# gate. They are compared by value instead: both netlists are simulated on the same random words
# at every register output, macro output and input port (named alike in both), and a net of one
# is taken for a net of the other when their words agree. A word has eco::width bits.
#
# Nets and instances are odb objects, so a database can be simulated again after it is edited.
# Values are kept by run name, so several runs can stand side by side.

namespace eval eco {
  variable floor 2
  variable supports
  array set supports {}
  variable width 2048
  variable mask [expr { (1 << 2048) - 1 }]
  variable cells
  variable leaves
  variable drivers
  variable values
  variable forced
  variable zero_leaves {}
  array set cells {}
  array set leaves {}
  array set drivers {}
  array set values {}
  array set forced {}
}
interp recursionlimit {} 50000
expr { srand(20261222) }

# CELL FUNCTIONS
# Each output's Liberty function as a bitwise expression over the words of the inputs.
proc eco::liberty_expr { function } {
  set expr [string map {* " & " + " | " ^ " ^ " ! "~"} $function]
  return [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expr {$word(\1)}]
}

proc eco::cell { master } {
  variable cells
  set name [$master getName]
  if { [info exists cells($name)] } {
    return $cells($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] == "OUTPUT" } {
      lappend outputs [$mterm getName]
    } elseif { [$mterm getIoType] == "INPUT" } {
      lappend inputs [$mterm getName]
    }
  }
  set info [dict create name $name inputs $inputs outputs $outputs]
  if { [$master getType] == "BLOCK" } {
    dict set info kind macro
  } elseif { [llength $outputs] == 0 } {
    dict set info kind physical
  } elseif { [string match ICG* $name] } {
    dict set info kind gate
  } else {
    # A cell is logic when each output is a function of its inputs alone. Flops name an internal
    # state, and the flag of a second database's masters is not set from Liberty.
    set library_cell [lindex [get_lib_cells $name] 0]
    set functions {}
    foreach output $outputs {
      set port [lindex [get_lib_pins -of_objects $library_cell -filter "name == $output"] 0]
      lappend functions [$port function]
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [join $functions " "]]]
    set combinational [expr { [lsearch -exact $functions ""] < 0 }]
    foreach used $names {
      if { [lsearch -exact $inputs $used] < 0 } {
        set combinational 0
      }
    }
    if { !$combinational } {
      dict set info kind register
      set cells($name) $info
      return $info
    }
    if { [regexp {[^A-Za-z0-9_ ()!*+]} [join $functions ""]] } {
      utl::error FLW 701 "$name has a function that the ECO cannot read: $functions"
    }
    dict set info functions $functions
    dict set info exprs [lmap function $functions { eco::liberty_expr $function }]
    # The class is the functions with the inputs renamed by position, so that masters of one
    # function and pin order share it whatever their size or flavour.
    set class [join $functions ,]
    set index 0
    foreach input $inputs {
      set class [regsub -all "\\m$input\\M" $class "#$index"]
      incr index
    }
    dict set info class "[llength $inputs]/$class"
    if { [llength $inputs] == 0 } {
      dict set info kind tie
    } elseif { [llength $inputs] == 1 && [lindex $functions 0] == [lindex $inputs 0] } {
      dict set info kind buffer
    } elseif { [llength $inputs] == 1 && [lindex $functions 0] == "!$inputs" } {
      dict set info kind inverter
    } else {
      dict set info kind logic
    }
  }
  set cells($name) $info
  return $info
}

proc eco::kind { inst } {
  return [dict get [eco::cell [$inst getMaster]] kind]
}

# NETS
# The driving pin of a net: an output iterm, an input port's bterm, or "".
proc eco::driver { net } {
  variable drivers
  if { [info exists drivers($net)] } {
    return $drivers($net)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      break
    }
  }
  if { $driver == "" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set driver $bterm
      }
    }
  }
  set drivers($net) $driver
  return $driver
}

proc eco::driver_inst { net } {
  set driver [eco::driver $net]
  if { $driver == "" || [string match *dbBTerm $driver] } {
    return ""
  }
  return [$driver getInst]
}

proc eco::input_nets { inst } {
  set nets {}
  foreach pin [dict get [eco::cell [$inst getMaster]] inputs] {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  return $nets
}

proc eco::output_net { inst } {
  return [[$inst findITerm [lindex [dict get [eco::cell [$inst getMaster]] outputs] 0]] getNet]
}

# Loads of a net: the input iterms and the output ports on it.
proc eco::loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads $bterm
    }
  }
  return $loads
}

# The net at the head of a buffer chain.
proc eco::head { net } {
  while { $net != "NULL" } {
    set inst [eco::driver_inst $net]
    if { $inst == "" || [eco::kind $inst] != "buffer" } {
      break
    }
    set net [lindex [eco::input_nets $inst] 0]
  }
  return $net
}

# The nets that a buffer tree carries, its head first.
proc eco::tree { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm isInputSignal] && [eco::kind [$iterm getInst]] == "buffer" } {
        set out [eco::output_net [$iterm getInst]]
        if { $out != "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# SIMULATION
# Unbiased words leave a one-hot select nearly full and a reset nearly always on, and a compare
# behind them then reads the same whatever its other operand, so a change there went unseen. So
# the bits of a register or port bus (its name without indices) share one bias in each pattern,
# drawn from seven: one in two, four, sixteen and sixty-four, and their complements but the
# first. Each bus draws its own.
proc eco::random_bits { } {
  set word 0
  for { set bit 0 } { $bit < $eco::width } { incr bit 30 } {
    set word [expr { $word | (int(rand() * 1073741824) << $bit) }]
  }
  return [expr { $word & $eco::mask }]
}

proc eco::bias_masks { bus } {
  variable bias_masks
  if { ![info exists bias_masks($bus)] } {
    set masks {0 0 0 0 0 0 0}
    for { set bit 0 } { $bit < $eco::width } { incr bit } {
      set class [expr { int(rand() * 7) }]
      lset masks $class [expr { [lindex $masks $class] | (1 << $bit) }]
    }
    set bias_masks($bus) $masks
  }
  return $bias_masks($bus)
}

proc eco::random_word { bus } {
  set quarter [expr { [eco::random_bits] & [eco::random_bits] }]
  set sixteenth [expr { $quarter & [eco::random_bits] & [eco::random_bits] }]
  set sixty_fourth [expr { $sixteenth & [eco::random_bits] & [eco::random_bits] }]
  set word 0
  foreach mask [eco::bias_masks $bus] \
          bits [list [eco::random_bits] $quarter [expr { ~$quarter }] $sixteenth \
                  [expr { ~$sixteenth }] $sixty_fourth [expr { ~$sixty_fourth }]] {
    set word [expr { $word | ($bits & $mask) }]
  }
  return [expr { $word & $eco::mask }]
}

# A leaf's word is drawn once and shared by every run. The run b0 holds the registers named in
# zero_leaves at zero, which is all ones at an inverted output.
proc eco::leaf { run key } {
  variable leaves
  variable zero_leaves
  if { $run == "b0" && [lsearch -exact $zero_leaves $key] >= 0 } {
    return [expr { [lindex $key end] == "QN" ? $eco::mask : 0 }]
  }
  if { ![info exists leaves($key)] } {
    set bus [regsub -all {\\\[[0-9]+\\\]|\[[0-9]+\]|\$_.*} [lindex $key 1] ""]
    set leaves($key) [eco::random_word $bus]
  }
  return $leaves($key)
}

proc eco::leaf_key { net } {
  set driver [eco::driver $net]
  if { $driver == "" } {
    return ""
  }
  if { [string match *dbBTerm $driver] } {
    return "P [$driver getName]"
  }
  return "R [[$driver getInst] getName] [[$driver getMTerm] getName]"
}

proc eco::value { run net } {
  variable values
  variable forced
  variable mask
  if { $net == "NULL" || $net == "" } {
    return 0
  }
  if { [info exists values($run,$net)] } {
    if { $values($run,$net) == "busy" } {
      utl::error FLW 700 "Combinational loop through [$net getName]."
    }
    return $values($run,$net)
  }
  if { [info exists forced($run,$net)] } {
    set values($run,$net) $forced($run,$net)
    return $forced($run,$net)
  }
  set values($run,$net) busy
  set driver [eco::driver $net]
  if { $driver == "" } {
    set value 0
  } elseif { [string match *dbBTerm $driver] } {
    set value [eco::leaf $run "P [$driver getName]"]
  } else {
    set inst [$driver getInst]
    set info [eco::cell [$inst getMaster]]
    switch [dict get $info kind] {
      buffer {
        set value [eco::value $run [lindex [eco::input_nets $inst] 0]]
      }
      inverter {
        set value [expr { ~[eco::value $run [lindex [eco::input_nets $inst] 0]] & $mask }]
      }
      tie -
      logic {
        foreach pin [dict get $info inputs] input [eco::input_nets $inst] {
          set word($pin) [eco::value $run $input]
        }
        set output [lsearch -exact [dict get $info outputs] [[$driver getMTerm] getName]]
        set function [lindex [dict get $info exprs] $output]
        if { $function == "1" } {
          set value $mask
        } else {
          set value [expr { [expr $function] & $mask }]
        }
      }
      default {
        set value [eco::leaf $run "R [$inst getName] [[$driver getMTerm] getName]"]
      }
    }
  }
  set values($run,$net) $value
  return $value
}

proc eco::forget { run } {
  variable values
  variable forced
  variable drivers
  array unset values "$run,*"
  array unset forced "$run,*"
  array unset drivers
  array set drivers {}
}

proc eco::ones { word } {
  set bits [format %llb $word]
  return [expr { [string length $bits] - [string length [string map {1 ""} $bits]] }]
}

# A word that is nearly constant tells too little to stand for a function: an address decode
# and a tie can agree on every bit. Such words are telling only between nets whose cones read
# the same leaves, and below eco::floor ones not at all.

proc eco::telling { word { floor 24 } } {
  set ones [eco::ones $word]
  return [expr { $ones >= $floor && $ones <= $eco::width - $floor }]
}

# The leaves that a net's cone reads, sorted.
proc eco::support { net } {
  variable supports
  if { [info exists supports($net)] } {
    return $supports($net)
  }
  set driver [eco::driver $net]
  if { $driver == "" } {
    set support {}
  } elseif { [string match *dbBTerm $driver] } {
    set support [list "P [$driver getName]"]
  } else {
    set inst [$driver getInst]
    if { [eco::kind $inst] in {logic buffer inverter tie} } {
      set support {}
      foreach input [eco::input_nets $inst] {
        if { $input != "NULL" } {
          lappend support {*}[eco::support $input]
        }
      }
      set support [lsort -unique $support]
    } else {
      set support [list "R [$inst getName] [[$driver getMTerm] getName]"]
    }
  }
  set supports($net) $support
  return $support
}

# ROOTS
# The points whose cones must agree: each register's and clock gate's data input, each macro's
# inputs but its clock, and each output port but the scan outputs, which the flow stitched.
proc eco::roots { block } {
  set roots [dict create]
  foreach inst [$block getInsts] {
    set info [eco::cell [$inst getMaster]]
    switch [dict get $info kind] {
      register {
        dict set roots "D [$inst getName]" [$inst findITerm D]
      }
      gate {
        dict set roots "E [$inst getName]" [$inst findITerm ENA]
      }
      macro {
        foreach pin [dict get $info inputs] {
          if { $pin != "clk" } {
            dict set roots "M [$inst getName] $pin" [$inst findITerm $pin]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && ![string match scan_out* [$bterm getName]] } {
      dict set roots "O [$bterm getName]" $bterm
    }
  }
  return $roots
}

proc eco::location { object } {
  if { [string match *dbBTerm $object] } {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  if { [string match *dbITerm $object] } {
    set object [$object getInst]
  }
  return [$object getLocation]
}

# The roots that nets reach through gates, by the names that eco::roots gives them.
proc eco::reach { nets } {
  set reached {}
  set seen [dict create]
  foreach net $nets {
    dict set seen $net 1
  }
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach load [eco::loads [lindex $nets $index]] {
      if { [string match *dbBTerm $load] } {
        lappend reached "O [$load getName]"
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      switch [eco::kind $inst] {
        logic - buffer - inverter {
          foreach output [dict get [eco::cell [$inst getMaster]] outputs] {
            set out [[$inst findITerm $output] getNet]
            if { $out != "NULL" && ![dict exists $seen $out] } {
              dict set seen $out 1
              lappend nets $out
            }
          }
        }
        register {
          if { $pin == "D" } {
            lappend reached "D [$inst getName]"
          }
        }
        gate {
          if { $pin == "ENA" } {
            lappend reached "E [$inst getName]"
          }
        }
        macro {
          lappend reached "M [$inst getName] $pin"
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# BUILDING IN THE ROUTED DATABASE
# eco::build gives a net of the routed block that carries what a net of the new netlist carries:
# a net of the routed block whose word agrees (after eco::index), its complement through a new
# inverter, or a copy of the new netlist's gate on nets built the same way. Registers, macros and
# ports are found by name. Every new instance and net is named with eco::prefix.
namespace eval eco {
  variable prefix b0_eco
  variable made 0
  variable built
  variable reuse
  variable weak
  variable costs
  variable created {}
  variable touched
  array set built {}
  array set costs {}
  array set reuse {}
  array set weak {}
  array set touched {}
  variable lends
  variable refused
  array set lends {}
  array set refused {}
}

# Nets that a run may lend to the new logic: gate and register outputs (heads of buffer trees),
# with telling words, minus the nets in excluded (a dict).
proc eco::index { run block excluded } {
  variable reuse
  variable weak
  array unset reuse
  array unset weak
  array set reuse {}
  array set weak {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $excluded $net] } {
      continue
    }
    set inst [eco::driver_inst $net]
    if { $inst == "" || [$inst isDoNotTouch] || [eco::kind $inst] in {buffer physical tie gate} } {
      continue
    }
    set word [eco::value $run $net]
    if { [eco::telling $word] } {
      if { ![info exists reuse($word)] } {
        set reuse($word) $net
      }
    } elseif { [eco::telling $word $eco::floor] } {
      lappend weak($word) $net
    }
  }
}

# A net of the routed block for a word, if one is known: telling, or weakly telling with the
# same leaves.
proc eco::lend { word source } {
  variable reuse
  variable weak
  variable refused
  if { [info exists refused($source)] } {
    return ""
  }
  if { [info exists reuse($word)] } {
    return $reuse($word)
  }
  if { [info exists weak($word)] } {
    foreach net $weak($word) {
      if { [eco::support $net] == [eco::support $source] } {
        return $net
      }
    }
  }
  return ""
}

# odb hands out the slots of destroyed objects again, so a new net forgets what was known of
# an old one at the same handle.
proc eco::new_net { block } {
  variable made
  variable drivers
  incr made
  set net [odb::dbNet_create $block "${eco::prefix}_net_$made"]
  unset -nocomplain drivers($net)
  eco::touch $net
  return $net
}

proc eco::new_inst { block master } {
  variable made
  variable created
  incr made
  set inst [odb::dbInst_create $block $master "${eco::prefix}_$made"]
  lappend created [$inst getName]
  return $inst
}

proc eco::touch { net } {
  variable touched
  if { $net != "NULL" && $net != "" } {
    set touched($net) 1
  }
}

proc eco::connect { iterm net } {
  variable drivers
  set old [$iterm getNet]
  eco::touch $old
  unset -nocomplain drivers($old) drivers($net)
  $iterm disconnect
  $iterm connect $net
  eco::touch $net
}

proc eco::build { block source } {
  variable built
  variable reuse
  if { [info exists built($source)] } {
    return $built($source)
  }
  set word [eco::value b $source]
  set lent [eco::lend $word $source]
  if { $lent != "" } {
    set eco::lends($source) [list $lent 0]
    set built($source) $lent
    return $lent
  }
  set db [$block getDataBase]
  set lent [eco::lend [expr { ~$word & $eco::mask }] $source]
  if { $lent != "" } {
    set eco::lends($source) [list $lent 1]
    set inverter [eco::new_inst $block [$db findMaster INVx1_ASAP7_75t_L]]
    set net [eco::new_net $block]
    eco::connect [$inverter findITerm A] $lent
    eco::connect [$inverter findITerm Y] $net
    set built($source) $net
    return $net
  }
  set driver [eco::driver $source]
  if { $driver == "" } {
    utl::error FLW 702 "Net [$source getName] of the new netlist has no driver."
  }
  if { [string match *dbBTerm $driver] } {
    set net [[$block findBTerm [$driver getName]] getNet]
    set built($source) $net
    return $net
  }
  set inst [$driver getInst]
  set info [eco::cell [$inst getMaster]]
  set pin [[$driver getMTerm] getName]
  switch [dict get $info kind] {
    buffer {
      set net [eco::build $block [lindex [eco::input_nets $inst] 0]]
    }
    tie - inverter - logic {
      set copy [eco::new_inst $block [$db findMaster [dict get $info name]]]
      set net [eco::new_net $block]
      eco::connect [$copy findITerm $pin] $net
      set built($source) $net
      foreach input [dict get $info inputs] source_input [eco::input_nets $inst] {
        eco::connect [$copy findITerm $input] [eco::build $block $source_input]
      }
    }
    default {
      set named [$block findInst [$inst getName]]
      if { $named == "NULL" } {
        utl::error FLW 703 "[$inst getName] of the new netlist is not in the routed database."
      }
      set iterm [$named findITerm $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [eco::new_net $block]
        eco::connect $iterm $net
      }
    }
  }
  set built($source) $net
  return $net
}

# The gates that eco::build would copy for a net, shared gates counted once for each use.
proc eco::cost { source } {
  variable costs
  if { [info exists costs($source)] } {
    return $costs($source)
  }
  set costs($source) 0
  set word [eco::value b $source]
  if { [eco::lend $word $source] != "" } {
    return 0
  }
  if { [eco::lend [expr { ~$word & $eco::mask }] $source] != "" } {
    set costs($source) 1
    return 1
  }
  set inst [eco::driver_inst $source]
  if { $inst == "" } {
    return 0
  }
  switch [eco::kind $inst] {
    buffer {
      set cost [eco::cost [lindex [eco::input_nets $inst] 0]]
    }
    tie - inverter - logic {
      set cost 1
      foreach input [eco::input_nets $inst] {
        incr cost [eco::cost $input]
      }
    }
    default {
      set cost 0
    }
  }
  set costs($source) $cost
  return $cost
}

# A changed net as a gate over the old function and one or two nets of its cone, when that is
# cheaper than its own cone: a read-back mux that gains a term is then one gate on the old mux
# and the new term. Forms: z, old | z, old & z, (old | z1) & z2, (old & z1) | z2,
# old | (z1 & z2) and old & (z1 | z2), over the cheapest nets within ten levels. The result is
# the cost and the form, or an empty list.
proc eco::formula { source old_word } {
  set target [eco::value b $source]
  set mask $eco::mask
  set cone {}
  set seen [dict create $source 1]
  set level [list $source]
  for { set depth 0 } { $depth < 10 } { incr depth } {
    set next {}
    foreach net $level {
      set inst [eco::driver_inst $net]
      if { $inst == "" || [eco::kind $inst] ni {logic inverter buffer} } {
        continue
      }
      foreach input [eco::input_nets $inst] {
        if { $input != "NULL" && ![dict exists $seen $input] } {
          dict set seen $input 1
          lappend next $input
          lappend cone [list $input [eco::value b $input] [eco::cost $input]]
        }
      }
    }
    set level $next
  }
  set cone [lsort -integer -index 2 $cone]
  set best [list [eco::cost $source]]
  foreach entry $cone {
    lassign $entry net word cost
    if { $cost + 1 >= [lindex $best 0] } {
      break
    }
    if { $word == $target } {
      set best [list $cost same $net]
    } elseif { ($old_word | $word) == $target } {
      set best [list [expr { $cost + 1 }] or $net]
    } elseif { ($old_word & $word) == $target } {
      set best [list [expr { $cost + 1 }] and $net]
    }
  }
  set short [lrange $cone 0 59]
  foreach first $short {
    lassign $first net1 word1 cost1
    foreach second $short {
      lassign $second net2 word2 cost2
      set cost [expr { $cost1 + $cost2 + 1 }]
      if { $cost >= [lindex $best 0] || $net1 == $net2 } {
        continue
      }
      if { (($old_word | $word1) & $word2) == $target } {
        set best [list $cost or_and $net1 $net2]
      } elseif { (($old_word & $word1) | $word2) == $target } {
        set best [list $cost and_or $net1 $net2]
      } elseif { ($old_word | ($word1 & $word2)) == $target } {
        set best [list $cost or_of_and $net1 $net2]
      } elseif { ($old_word & ($word1 | $word2)) == $target } {
        set best [list $cost and_of_or $net1 $net2]
      }
    }
  }
  if { [llength $best] == 1 } {
    return {}
  }
  return $best
}

# A changed net that gained terms (its word covers the old one) as the old function ORed with
# products of nets from its cone, which costs a gate or two a product where its cone often cost
# sixty: a read-back bit that gains a register behind an AND-OR mux is the old bit ORed with the
# register and the conditions on its path. Products are grown greedily: each takes the net that
# keeps most of the bits still to add while dropping the most bits outside the target, until it
# lies inside the target. The result is the cost and the products (lists of nets, a net given as
# {not net} when its complement is meant), or an empty list.
proc eco::products { source old_word } {
  set target [eco::value b $source]
  set mask $eco::mask
  if { ($old_word & ~$target & $mask) != 0 } {
    return {}
  }
  set candidates {}
  set seen [dict create $source 1]
  set level [list $source]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set next {}
    foreach net $level {
      set inst [eco::driver_inst $net]
      if { $inst == "" || [eco::kind $inst] ni {logic inverter buffer} } {
        continue
      }
      foreach input [eco::input_nets $inst] {
        if { $input != "NULL" && ![dict exists $seen $input] } {
          dict set seen $input 1
          lappend next $input
          set word [eco::value b $input]
          set cost [eco::cost $input]
          if { $cost <= 4 } {
            lappend candidates [list $input $word $cost]
            lappend candidates [list [list not $input] [expr { ~$word & $mask }] [expr { $cost + 1 }]]
          }
        }
      }
    }
    set level $next
  }
  set remaining [expr { $target & ~$old_word & $mask }]
  set products {}
  set total 0
  while { $remaining != 0 && [llength $products] < 4 } {
    set product $mask
    set terms {}
    while { ($product & ~$target & $mask) != 0 && [llength $terms] < 8 } {
      set best ""
      foreach candidate $candidates {
        lassign $candidate net word cost
        set kept [eco::ones [expr { $product & $word & $remaining }]]
        if { $kept == 0 } {
          continue
        }
        set outside [eco::ones [expr { $product & $word & ~$target & $mask }]]
        set score [expr { $kept * 4 - $outside - 8 * $cost }]
        if { $best == "" || $score > $best_score } {
          set best $candidate
          set best_score $score
        }
      }
      if { $best == "" } {
        return {}
      }
      lassign $best net word cost
      set product [expr { $product & $word }]
      lappend terms $net
      incr total [expr { $cost + 1 }]
    }
    if { ($product & ~$target & $mask) != 0 } {
      return {}
    }
    lappend products $terms
    set remaining [expr { $remaining & ~$product & $mask }]
  }
  if { $remaining != 0 } {
    return {}
  }
  return [list $total $products]
}

proc eco::build_products { block kept products } {
  set db [$block getDataBase]
  set result $kept
  foreach terms $products {
    set product ""
    foreach term $terms {
      if { [lindex $term 0] == "not" && [llength $term] == 2 } {
        set inverter [eco::new_inst $block [$db findMaster INVx1_ASAP7_75t_L]]
        set net [eco::new_net $block]
        eco::connect [$inverter findITerm A] [eco::build $block [lindex $term 1]]
        eco::connect [$inverter findITerm Y] $net
      } else {
        set net [eco::build $block $term]
      }
      if { $product == "" } {
        set product $net
        continue
      }
      set gate [eco::new_inst $block [$db findMaster AND2x2_ASAP7_75t_L]]
      set out [eco::new_net $block]
      eco::connect [$gate findITerm A] $product
      eco::connect [$gate findITerm B] $net
      eco::connect [$gate findITerm Y] $out
      set product $out
    }
    set gate [eco::new_inst $block [$db findMaster OR2x2_ASAP7_75t_L]]
    set out [eco::new_net $block]
    eco::connect [$gate findITerm A] $result
    eco::connect [$gate findITerm B] $product
    eco::connect [$gate findITerm Y] $out
    set result $out
  }
  return $result
}

# The form's gate, on the old function's net and the built nets of the form.
proc eco::build_formula { block kept form } {
  set db [$block getDataBase]
  lassign $form cost shape first second
  if { $shape == "same" } {
    return [eco::build $block $first]
  }
  set masters [dict create or OR2x2 and AND2x2 or_and OA21x2 and_or AO21x1 or_of_and AO21x1 \
    and_of_or OA21x2]
  set gate [eco::new_inst $block [$db findMaster "[dict get $masters $shape]_ASAP7_75t_L"]]
  set net [eco::new_net $block]
  eco::connect [$gate findITerm Y] $net
  if { $shape in {or and} } {
    eco::connect [$gate findITerm A] $kept
    eco::connect [$gate findITerm B] [eco::build $block $first]
  } elseif { $shape in {or_of_and and_of_or} } {
    eco::connect [$gate findITerm A1] [eco::build $block $first]
    eco::connect [$gate findITerm A2] [eco::build $block $second]
    eco::connect [$gate findITerm B] $kept
  } else {
    eco::connect [$gate findITerm A1] $kept
    eco::connect [$gate findITerm A2] [eco::build $block $first]
    eco::connect [$gate findITerm B] [eco::build $block $second]
  }
  return $net
}

# Whether the source equals its form, taken with the new registers at zero for the old function,
# by proof on the new netlist alone.
proc eco::form_holds { source form sums } {
  variable cone_zeroed
  variable made
  eco::forget_leaves
  lassign [eco::cones gold [list $source]] gold_body gold_ids
  lappend gold_body "  assign root_0 = [lindex $gold_ids 0];"
  set cone_zeroed 1
  lassign [eco::cones old [list $source]] old_body old_ids
  set cone_zeroed 0
  set old [lindex $old_ids 0]
  set nets {}
  if { $form != "" } {
    lassign $form cost shape first second
    lappend nets $first
    if { $second != "" } {
      lappend nets $second
    }
  } else {
    foreach terms [lindex $sums 1] {
      foreach term $terms {
        lappend nets [lindex $term end]
      }
    }
  }
  lassign [eco::cones term $nets] term_body term_ids
  set ids [dict create]
  foreach net $nets id $term_ids {
    dict set ids $net $id
  }
  if { $form != "" } {
    set first [dict get $ids $first]
    set second [expr { $second == "" ? "" : [dict get $ids $second] }]
    set expr [dict get [dict create same $first or "$old | $first" and "$old & $first" \
      or_and "($old | $first) & $second" and_or "($old & $first) | $second" \
      or_of_and "$old | ($first & $second)" and_of_or "$old & ($first | $second)"] $shape]
  } else {
    set expr $old
    foreach terms [lindex $sums 1] {
      set factors {}
      foreach term $terms {
        set id [dict get $ids [lindex $term end]]
        lappend factors [expr { [llength $term] == 2 ? "~$id" : $id }]
      }
      append expr " | ([join $factors { & }])"
    }
  }
  set gate_body [concat $old_body $term_body [list "  assign root_0 = $expr;"]]
  incr made
  set result [eco::equivalent $::env(REPORTS_DIR)/b0_forms/form_$made $gold_body $gate_body 1]
  utl::info FLW 746 "Form for [$source getName]: $result."
  return [expr { $result == "equal" }]
}

# Drive a net of the routed block from a changed net of the new netlist, or from its complement
# through a new inverter when inverted is set. The old driver moves to a net of its own, which is
# lent for the old word, so that the new logic can build on the old function (a read-back mux
# gains a term). A new gate's output then takes the target net over, and otherwise the loads
# move to the built net. The old driver goes with the sweep if nothing took its net.
proc eco::drive { block target source { inverted 0 } } {
  variable reuse
  variable drivers
  set form ""
  set sums ""
  set old [eco::driver $target]
  if { $old != "" && ![string match *dbBTerm $old] } {
    set kept [eco::new_net $block]
    eco::connect $old $kept
    unset -nocomplain drivers($target)
    set word [eco::value b0 $source]
    if { $inverted } {
      set word [expr { ~$word & $eco::mask }]
    }
    if { [eco::telling $word] } {
      set reuse($word) $kept
    }
    # The forms build on the old function in the source's own sense.
    if { !$inverted } {
      set form [eco::formula $source $word]
      set sums [eco::products $source $word]
      if { $sums != "" && ($form == "" || [lindex $sums 0] < [lindex $form 0]) } {
        set form ""
      } else {
        set sums ""
      }
      # A form agrees with the source on the random words only, so it is proved before it is
      # built, and the source's whole cone is built where the proof fails.
      if { ($form != "" || $sums != "") && ![eco::form_holds $source $form $sums] } {
        utl::warn FLW 745 "The form for [$source getName] is not proved, so its cone is built whole."
        set form ""
        set sums ""
      }
    }
  }
  if { $sums != "" } {
    set net [eco::build_products $block $kept [lindex $sums 1]]
    set eco::built($source) $net
  } elseif { $form != "" } {
    set net [eco::build_formula $block $kept $form]
    set eco::built($source) $net
  } else {
    set net [eco::build $block $source]
  }
  if { $inverted } {
    set inverter [eco::new_inst $block [[$block getDataBase] findMaster INVx1_ASAP7_75t_L]]
    set flipped [eco::new_net $block]
    eco::connect [$inverter findITerm A] $net
    eco::connect [$inverter findITerm Y] $flipped
    set net $flipped
  }
  set inst [eco::driver_inst $net]
  if { $inst != "" && [lsearch -exact $eco::created [$inst getName]] >= 0
       && [llength [eco::loads $net]] == 0 } {
    set output [eco::driver $net]
    eco::connect $output $target
    unset -nocomplain eco::touched($net) drivers($net)
    odb::dbNet_destroy $net
    if { !$inverted } {
      set eco::built($source) $target
    }
    return
  }
  foreach load [eco::loads $target] {
    if { [string match *dbBTerm $load] } {
      $load connect $net
    } else {
      eco::connect $load $net
    }
  }
  eco::touch $target
}

# Gates whose outputs drive nothing before the patch. The clock tree's dummy loads (clkload*)
# are such gates, and the sweep once took 271 of them.
proc eco::idle { block } {
  set idle [dict create]
  foreach inst [$block getInsts] {
    if { [eco::kind $inst] in {logic buffer inverter tie} } {
      set net [eco::output_net $inst]
      if { $net == "NULL" || [llength [eco::loads $net]] == 0 } {
        dict set idle [$inst getName] 1
      }
    }
  }
  return $idle
}

# Remove gates whose outputs drive nothing, repeatedly, and the nets left empty. Spares, ties
# of spare groups, other dont_touch cells and the gates in idle stay. Instances are followed by
# name, since a destroyed one's handle is no longer safe to use.
proc eco::sweep { block { idle {} } } {
  set removed {}
  set work [lmap inst [$block getInsts] { $inst getName }]
  while { [llength $work] > 0 } {
    set next {}
    foreach name $work {
      set inst [$block findInst $name]
      if { $inst == "NULL" || [$inst isDoNotTouch] || [dict exists $idle $name]
           || [eco::kind $inst] ni {logic buffer inverter tie} } {
        continue
      }
      set net [eco::output_net $inst]
      if { $net != "NULL" && [llength [eco::loads $net]] > 0 } {
        continue
      }
      foreach input [eco::input_nets $inst] {
        if { $input != "NULL" } {
          foreach iterm [$input getITerms] {
            if { [$iterm isOutputSignal] } {
              lappend next [[$iterm getInst] getName]
            }
          }
        }
      }
      lappend removed $name
      foreach iterm [$inst getITerms] {
        eco::touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        unset -nocomplain eco::touched($net)
        odb::dbNet_destroy $net
      }
    }
    set work [lsort -unique $next]
  }
  eco::forget_drivers
  return $removed
}

proc eco::forget_drivers { } {
  variable drivers
  array unset drivers
  array set drivers {}
}

# The roots of the new netlist whose words differ in the routed block, or that it lacks. Run v
# is simulated afresh.
proc eco::mismatches { block netlist } {
  eco::forget v
  set routed_roots [eco::roots $block]
  set mismatched {}
  dict for { root pin } [eco::roots $netlist] {
    if { ![dict exists $routed_roots $root]
         || [eco::value v [[dict get $routed_roots $root] getNet]] != [eco::value b [$pin getNet]] } {
      lappend mismatched $root
    }
  }
  return $mismatched
}

# PROOF
# Simulation on random words only samples a cone, and terms built for rare conditions passed it
# while they were wrong. So every root that the patch may have changed is also proved equal to
# the new netlist. Both cones are written out as gates over their leaves (register, macro and
# clock gate outputs and input ports, named alike on both sides), which makes the registers cut
# points, and Yosys maps them for ABC's combinational equivalence check. An undriven net becomes
# a leaf of its own side, so a cone that reads one is never proved.
namespace eval eco {
  variable cone_ids
  variable cone_lines
  variable leaf_ids
  variable cone_zeroed 0
  array set cone_ids {}
  array set leaf_ids {}
}

proc eco::verilog_function { function pins } {
  if { $function in {0 1} } {
    return "1'b$function"
  }
  set expr [string map {* " & " + " | " ^ " ^ " ! "~"} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expr {[dict get $pins \1]} expr
  return [subst -nobackslashes -novariables $expr]
}

# With cone_zeroed set, the registers in zero_leaves read zero, as in the run b0.
proc eco::leaf_id { key } {
  variable leaf_ids
  variable cone_zeroed
  variable zero_leaves
  if { $cone_zeroed && [lsearch -exact $zero_leaves $key] >= 0 } {
    return [expr { [lindex $key end] == "QN" ? "1'b1" : "1'b0" }]
  }
  if { ![info exists leaf_ids($key)] } {
    set leaf_ids($key) "leaf_[array size leaf_ids]"
  }
  return $leaf_ids($key)
}

proc eco::cone_net { side net } {
  variable cone_ids
  variable cone_lines
  if { [info exists cone_ids($net)] } {
    return $cone_ids($net)
  }
  set driver [eco::driver $net]
  if { $driver == "" } {
    set id [eco::leaf_id "U $side [$net getName]"]
  } elseif { [string match *dbBTerm $driver] } {
    set id [eco::leaf_id "P [$driver getName]"]
  } else {
    set inst [$driver getInst]
    set info [eco::cell [$inst getMaster]]
    if { [dict get $info kind] in {logic inverter buffer tie} } {
      set pins [dict create]
      foreach pin [dict get $info inputs] input [eco::input_nets $inst] {
        if { $input == "NULL" } {
          dict set pins $pin [eco::leaf_id "U $side [$inst getName]/$pin"]
        } else {
          dict set pins $pin [eco::cone_net $side $input]
        }
      }
      set output [lsearch -exact [dict get $info outputs] [[$driver getMTerm] getName]]
      set function [lindex [dict get $info functions] $output]
      set id "${side}_[llength $cone_lines]"
      lappend cone_lines "  wire $id = [eco::verilog_function $function $pins];"
    } else {
      set id [eco::leaf_id "R [$inst getName] [[$driver getMTerm] getName]"]
    }
  }
  set cone_ids($net) $id
  return $id
}

# The wires of the cones of nets, named after side, and the names that carry the nets. Cones
# of several calls go into one module when their sides differ.
proc eco::cones { side nets } {
  variable cone_ids
  variable cone_lines
  array unset cone_ids
  array set cone_ids {}
  set cone_lines {}
  set ids [lmap net $nets { eco::cone_net $side $net }]
  return [list $cone_lines $ids]
}

proc eco::forget_leaves { } {
  variable leaf_ids
  array unset leaf_ids
  array set leaf_ids {}
}

# Check that outputs root_0, root_1 and so on agree between the modules gold and gate, whose
# bodies are given. Returns "equal", or "differ" and the indices of the outputs that ABC found
# to differ, or "failed" when a tool fails or its result cannot be read.
proc eco::equivalent { folder gold_body gate_body count } {
  variable leaf_ids
  set ports {}
  foreach key [lsort [array names leaf_ids]] {
    lappend ports "  input $leaf_ids($key), // $key"
  }
  set outputs {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend outputs "root_$index"
  }
  lappend ports "  output [join $outputs {, }]"
  file delete -force $folder
  file mkdir $folder
  set stream [open $folder/cones.v w]
  foreach module {gold gate} body [list $gold_body $gate_body] {
    puts $stream "module $module ("
    puts $stream [join $ports \n]
    puts $stream ");"
    puts $stream [join $body \n]
    puts $stream "endmodule\n"
  }
  close $stream

  set stream [open $folder/gates.ys w]
  puts $stream "read_verilog $folder/cones.v"
  puts $stream "proc"
  puts $stream "aigmap"
  puts $stream "opt_clean"
  puts $stream "write_blif -noalias $folder/both.blif"
  close $stream
  if { [catch { exec timeout 1800 yosys -q -s $folder/gates.ys >& $folder/gates.log } message] } {
    utl::warn FLW 740 "Yosys failed on the cones in $folder: [string range $message 0 300]"
    return failed
  }
  set stream [open $folder/both.blif]
  set text [read $stream]
  close $stream
  foreach module {gold gate} {
    if { ![regexp "\n(\\.model $module\n.*?\n\\.end)\n" $text -> model] } {
      utl::warn FLW 741 "Yosys wrote no model $module in $folder."
      return failed
    }
    set stream [open $folder/$module.blif w]
    puts $stream $model
    close $stream
  }

  # The limits are raised far above ABC's defaults (20 s, 10,000 conflicts), and a check that
  # reaches them is undecided, which fails.
  set command "cec -T 1500 -C 1000000 $folder/gold.blif $folder/gate.blif"
  if { [catch { exec timeout 1800 yosys-abc -c $command >& $folder/cec.log } message] } {
    utl::warn FLW 742 "ABC failed on the proof in $folder: [string range $message 0 300]"
    return failed
  }
  set stream [open $folder/cec.log]
  set log [read $stream]
  close $stream
  if { [regexp -line {^Networks are equivalent\.} $log] } {
    return equal
  }
  set differ {}
  if { [regexp -line {^Verification failed for at least \d+ outputs?:\s+(.*)$} $log -> names] } {
    foreach name $names {
      if { [regexp {^root_(\d+)$} $name -> index] } {
        lappend differ $index
      }
    }
  }
  if { [llength $differ] == 0 } {
    utl::warn FLW 743 "ABC neither proved nor refuted the cones in $folder."
    return failed
  }
  return [list differ $differ]
}

# Prove the given roots of block equal to those of netlist. A clock gate's clone is proved
# against the gate that it was cloned from, and a root that the netlist lacks (a spare flop) is
# left out. Returns the roots that were not proved, all of them when a tool fails. The files go
# to folder, with the roots' names in roots.txt.
proc eco::prove { block netlist roots folder } {
  eco::forget_leaves
  eco::forget_drivers
  set block_roots [eco::roots $block]
  set netlist_roots [eco::roots $netlist]
  set missing {}
  set proved_roots {}
  set block_nets {}
  set netlist_nets {}
  foreach root $roots {
    set source $root
    regsub {^(E .*)_clone\d+$} $root {\1} source
    if { ![dict exists $netlist_roots $source] } {
      continue
    }
    if { ![dict exists $block_roots $root] || [[dict get $block_roots $root] getNet] == "NULL" } {
      lappend missing $root
      continue
    }
    lappend proved_roots $root
    lappend block_nets [[dict get $block_roots $root] getNet]
    lappend netlist_nets [[dict get $netlist_roots $source] getNet]
  }
  if { [llength $proved_roots] == 0 } {
    return $missing
  }
  lassign [eco::cones gate $block_nets] gate_body gate_ids
  lassign [eco::cones gold $netlist_nets] gold_body gold_ids
  file mkdir [file dirname $folder]
  set stream [open $folder.roots w]
  set index 0
  foreach root $proved_roots {
    puts $stream "root_$index $root"
    incr index
  }
  close $stream
  lassign [eco::compare $folder $gold_body $gate_body $gold_ids $gate_ids] status differ
  set differ [lmap index $differ { lindex $proved_roots $index }]
  if { [llength $differ] > 0 } {
    utl::warn FLW 747 "[llength $differ] roots differ from the netlist: $differ"
  }
  if { $status == "equal" } {
    return [concat $missing $differ]
  }
  return [concat $missing $proved_roots]
}

# Compare gold_ids with gate_ids, output by output, in modules of the given bodies. ABC reports
# a few differing outputs at a time, so they are tied off in both modules and the check runs
# again, up to five rounds, to name the others. Returns "equal" when the rest are proved, or
# "open", and the indices of the outputs that differ.
proc eco::compare { folder gold_body gate_body gold_ids gate_ids } {
  set index 0
  foreach gold_id $gold_ids gate_id $gate_ids {
    lappend gold_body "  assign root_$index = $gold_id;"
    lappend gate_body "  assign root_$index = $gate_id;"
    incr index
  }
  set differ {}
  set status open
  # ABC names a few of the differing outputs at a time, so the check repeats with those tied off.
  # The patch on the twelfth pass's RTL lent more nets that differ than five rounds found.
  for { set round 1 } { $round <= 100 } { incr round } {
    set result [eco::equivalent $folder $gold_body $gate_body [llength $gold_ids]]
    if { [lindex $result 0] == "equal" } {
      set status equal
      break
    }
    if { [lindex $result 0] != "differ" } {
      break
    }
    foreach index [lindex $result 1] {
      lappend differ $index
      set gold_body [lsearch -all -inline -not -exact $gold_body "  assign root_$index = [lindex $gold_ids $index];"]
      set gate_body [lsearch -all -inline -not -exact $gate_body "  assign root_$index = [lindex $gate_ids $index];"]
      lappend gold_body "  assign root_$index = 1'b0;"
      lappend gate_body "  assign root_$index = 1'b0;"
    }
  }
  return [list $status [lsort -integer -unique $differ]]
}

# REPAIR
# Every net that eco::build lent for a net of the new netlist is proved against it. Returns the
# sources whose lent nets differ, or "failed" when the check does not decide.
proc eco::check_lends { folder } {
  variable lends
  eco::forget_leaves
  eco::forget_drivers
  set sources [array names lends]
  lassign [eco::cones gold $sources] gold_body gold_ids
  lassign [eco::cones gate [lmap source $sources { lindex $lends($source) 0 }]] gate_body gate_ids
  set gate_ids [lmap source $sources id $gate_ids {
    expr { [lindex $lends($source) 1] ? "~$id" : $id }
  }]
  lassign [eco::compare $folder $gold_body $gate_body $gold_ids $gate_ids] status differ
  if { $status != "equal" } {
    return failed
  }
  return [lmap index $differ { lindex $sources $index }]
}

# Build the given roots again with the refused sources never lent. What was built on a refused
# source, in its fanout in the new netlist, is forgotten and built afresh, and the gates left
# idle are swept. Returns the swept gates.
proc eco::rebuild { block netlist roots refused_sources idle } {
  variable built
  variable refused
  variable lends
  set nets {}
  foreach source $refused_sources {
    set refused($source) 1
    unset -nocomplain lends($source)
    lappend nets $source
  }
  set seen [dict create]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    unset -nocomplain built($net)
    foreach load [eco::loads $net] {
      if { [string match *dbITerm $load] && [eco::kind [$load getInst]] in {logic inverter buffer} } {
        set out [eco::output_net [$load getInst]]
        if { $out != "NULL" && ![dict exists $seen $out] } {
          dict set seen $out 1
          lappend nets $out
        }
      }
    }
  }
  set block_roots [eco::roots $block]
  set netlist_roots [eco::roots $netlist]
  foreach root $roots {
    set source $root
    regsub {^(E .*)_clone\d+$} $root {\1} source
    set pin [dict get $block_roots $root]
    set net [eco::build $block [[dict get $netlist_roots $source] getNet]]
    if { [string match *dbBTerm $pin] } {
      $pin disconnect
      $pin connect $net
    } else {
      eco::connect $pin $net
    }
  }
  eco::forget_drivers
  return [eco::sweep $block $idle]
}

# The roots of block that read a net whose driver or loads differ, by name, from the net of the
# same name in start, or that start lacks.
proc eco::pin_names { net } {
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc eco::edited_roots { block start } {
  set edited {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set old [$start findNet [$net getName]]
    if { $old != "NULL" && [eco::pin_names $old] == [eco::pin_names $net] } {
      continue
    }
    lappend edited $net
  }
  utl::info FLW 744 "[llength $edited] nets differ from the start database."
  return [eco::reach $edited]
}
