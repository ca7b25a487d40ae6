source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WGS_ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(WGS_FLOW)/scripts/eco_cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(WGS_ECO_NETLIST)
set netlist [[$netlist_db getChip] getBlock]

# REGISTERS
# A register of the new netlist that the routed block lacks is new, and its word is held at zero
# in the run b0: the new registers at zero must give the old function, or the cones that still
# differ are copied whole.
set new_registers {}
foreach inst [$netlist getInsts] {
  if { [eco::kind $inst] == "register" && [$block findInst [$inst getName]] == "NULL" } {
    lappend new_registers $inst
    lappend eco::zero_leaves "R [$inst getName] QN"
  }
}
foreach inst [$block getInsts] {
  if { [eco::kind $inst] == "register" && ![string match spare_* [$inst getName]]
       && [$netlist findInst [$inst getName]] == "NULL" } {
    utl::error FLW 710 "[$inst getName] is not in the new netlist; the ECO removes no register."
  }
}

# CHANGED ROOTS
set routed_roots [eco::roots $block]
set netlist_roots [eco::roots $netlist]
set changed_roots {}
set unexplained {}
dict for { root pin } $netlist_roots {
  if { ![dict exists $routed_roots $root] } {
    continue
  }
  set routed [eco::value a [[dict get $routed_roots $root] getNet]]
  if { $routed != [eco::value b [$pin getNet]] } {
    lappend changed_roots $root
  }
  if { $routed != [eco::value b0 [$pin getNet]] } {
    lappend unexplained $root
  }
}
utl::info FLW 711 "[llength $new_registers] new registers, [llength $changed_roots] changed roots,\
  [llength $unexplained] of them changed with the new registers at zero."

# COUNTERPARTS
# A changed net of the new netlist whose word with the new registers at zero is that of a gate's
# output in the routed block has that net for its counterpart, unless the new netlist still
# needs the old function somewhere. Driving the counterpart from the changed net then changes
# everything behind it alike. A counterpart of the opposite sense is driven through an inverter:
# the two syntheses often differ by an inversion at the reservation grant, and without it the
# patch climbed from the grant to its 300 roots.
foreach net [$block getNets] {
  set inst [eco::driver_inst $net]
  if { $inst != "" && ![$inst isDoNotTouch] && [eco::kind $inst] in {logic inverter} } {
    set word [eco::value a $net]
    if { [eco::telling $word] } {
      lappend routed_words($word) $net
    }
  }
}
foreach net [$netlist getNets] {
  set netlist_words([eco::value b $net]) 1
}
set changed_nets 0
array set counterparts {}
array set inverted {}
foreach net [$netlist getNets] {
  set inst [eco::driver_inst $net]
  if { $inst == "" || [eco::kind $inst] ni {logic inverter} } {
    continue
  }
  set old [eco::value b0 $net]
  if { [eco::value b $net] == $old } {
    continue
  }
  incr changed_nets
  if { ![eco::telling $old] || [info exists netlist_words($old)] } {
    continue
  }
  set flipped [expr { ~$old & $eco::mask }]
  if { [info exists routed_words($old)] } {
    set counterparts($net) $routed_words($old)
  } elseif { [info exists routed_words($flipped)] && ![info exists netlist_words($flipped)] } {
    set counterparts($net) $routed_words($flipped)
    set inverted($net) 1
  }
}
utl::info FLW 712 "$changed_nets changed nets, [array size counterparts] with counterparts,\
  [array size inverted] of them inverted."

proc sense { net word } {
  global inverted
  return [expr { [info exists inverted($net)] ? ~$word & $eco::mask : $word }]
}

# A changed net lies below another when a changed input, or one below it, has a counterpart
# that is still in play. Only the lowest are driven.
proc below { net } {
  global below_memo counterparts rejected
  if { [info exists below_memo($net)] } {
    return $below_memo($net)
  }
  set below_memo($net) 0
  set inst [eco::driver_inst $net]
  if { $inst != "" && [eco::kind $inst] in {logic inverter buffer} } {
    foreach input [eco::input_nets $inst] {
      if { $input == "NULL" || [eco::value b $input] == [eco::value b0 $input] } {
        continue
      }
      if { ([info exists counterparts($input)] && ![dict exists $rejected $input]) || [below $input] } {
        set below_memo($net) 1
        break
      }
    }
  }
  return $below_memo($net)
}

proc reach { nets } {
  global reach_memo
  set roots {}
  foreach net $nets {
    if { ![info exists reach_memo($net)] } {
      set reach_memo($net) [eco::reach $net]
    }
    lappend roots {*}$reach_memo($net)
  }
  return $roots
}

# POINTS TO DRIVE
# Each round drives the lowest counterparts in simulation (run a1) and compares every root. A
# counterpart that reaches a root that is then wrong is dropped, and the next round takes the
# nets above it. Roots still wrong at the end get their cones copied.
set rejected [dict create]
for { set round 1 } { $round <= 20 } { incr round } {
  array unset below_memo
  set chosen {}
  set claimed [dict create]
  foreach net [array names counterparts] {
    if { [dict exists $rejected $net] || [below $net] } {
      continue
    }
    lappend chosen $net
    foreach target $counterparts($net) {
      dict lappend claimed $target $net
    }
  }
  # A routed net claimed by two changed nets cannot follow both.
  dict for { target nets } $claimed {
    if { [llength $nets] > 1 } {
      foreach net $nets {
        dict set rejected $net 1
      }
    }
  }
  set chosen [lmap net $chosen { expr { [dict exists $rejected $net] ? [continue] : $net } }]

  eco::forget a1
  foreach net $chosen {
    foreach target $counterparts($net) {
      set eco::forced(a1,$target) [sense $net [eco::value b $net]]
    }
  }
  set wrong {}
  dict for { root pin } $netlist_roots {
    if { [dict exists $routed_roots $root]
         && [eco::value a1 [[dict get $routed_roots $root] getNet]] != [eco::value b [$pin getNet]] } {
      lappend wrong $root
    }
  }
  set dropped 0
  foreach net $chosen {
    foreach root [reach $counterparts($net)] {
      if { [lsearch -exact $wrong $root] >= 0 } {
        dict set rejected $net 1
        incr dropped
        break
      }
    }
  }
  utl::info FLW 713 "Round $round: [llength $chosen] nets to drive, [llength $wrong] roots wrong, $dropped dropped."
  if { $dropped == 0 } {
    break
  }
}

# FILL AND INCREMENTAL GLOBAL ROUTE
# The fill comes out so that new cells find room, and the global router follows every edit from
# here on, with the layers and adjustments of A0's route.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(WGS_FLOW)/scripts/grt_pre.tcl
global_route -start_incremental

# PATCH
set idle [eco::idle $block]

# Nets behind a driven counterpart change, so none of them is lent to the new logic.
set excluded [dict create]
foreach net $chosen {
  foreach target $counterparts($net) {
    set nets [list $target]
    for { set index 0 } { $index < [llength $nets] } { incr index } {
      set current [lindex $nets $index]
      if { [dict exists $excluded $current] } {
        continue
      }
      dict set excluded $current 1
      foreach load [eco::loads $current] {
        if { [string match *dbITerm $load] && [eco::kind [$load getInst]] in {logic inverter buffer} } {
          lappend nets [eco::output_net [$load getInst]]
        }
      }
    }
  }
}
eco::index a1 $block $excluded

set new_flops {}
foreach inst $new_registers {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt
  odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$inst getName]
  lappend new_flops [$inst getName]
}

foreach net $chosen {
  foreach target $counterparts($net) {
    eco::drive $block $target $net [info exists inverted($net)]
  }
}

# A clock gate's root stands for its clones too.
foreach root $wrong {
  set source [[dict get $netlist_roots $root] getNet]
  set pins [list [dict get $routed_roots $root]]
  if { [lindex $root 0] == "E" } {
    foreach inst [$block getInsts] {
      if { [string match "[lindex $root 1]_clone*" [$inst getName]] } {
        lappend pins [$inst findITerm ENA]
      }
    }
  }
  foreach pin $pins {
    set net [eco::build $block $source]
    if { [string match *dbBTerm $pin] } {
      set port_driver [eco::driver_inst [$pin getNet]]
      if { $port_driver != "" && [eco::kind $port_driver] == "buffer" } {
        eco::connect [$port_driver findITerm A] $net
      } else {
        $pin connect $net
      }
    } else {
      eco::connect $pin $net
    }
  }
}
foreach name $new_flops {
  set source [[[$netlist findInst $name] findITerm D] getNet]
  eco::connect [[$block findInst $name] findITerm D] [eco::build $block $source]
}
eco::forget_drivers
set removed [eco::sweep $block $idle]
set added [llength [lmap name $eco::created { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]]
utl::info FLW 714 "Patch: [llength $chosen] nets driven anew, [llength $wrong] cones copied,\
  [llength $new_flops] registers and $added gates added, [llength $removed] gates swept."

# CHECK
# Every root of the new netlist, new registers included, is simulated again on the edited block.
eco::forget a
eco::forget a1
set mismatched [eco::mismatches $block $netlist]
if { [llength $mismatched] > 0 } {
  utl::error FLW 715 "[llength $mismatched] roots differ from the new netlist after the patch,\
    for example [lrange $mismatched 0 4]."
}
utl::info FLW 716 "Every root agrees with the new netlist in simulation."

# PROOF AND REPAIR
# Every root that reads an edited net, every root that B0 changes and every new register is
# proved equal to the new netlist. A net lent by its word may still differ from its source in
# rare conditions, so where a root is not proved, the lent nets are proved against their
# sources, the ones that differ are refused, and the roots are built again without them.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(WGS_ECO_START)
set start [[$start_db getChip] getBlock]

proc roots_to_prove { } {
  global block start changed_roots new_flops
  set roots [concat [eco::edited_roots $block $start] $changed_roots]
  foreach name $new_flops {
    lappend roots [list D $name]
  }
  return [lsort -unique $roots]
}

# A rebuilt cone lends nets further down, which may differ as well, so the lent nets are proved
# again after each rebuild until none is refused, before the roots are proved again.
for { set attempt 1 } { 1 } { incr attempt } {
  set unproved [eco::prove $block $netlist [roots_to_prove] $::env(REPORTS_DIR)/b0_proof_$attempt]
  if { [llength $unproved] == 0 } {
    break
  }
  if { $attempt == 3 } {
    utl::error FLW 717 "[llength $unproved] roots are still not proved after $attempt attempts,\
      for example [lrange $unproved 0 5]."
  }
  set refused_total 0
  for { set round 1 } { $round <= 10 } { incr round } {
    set refused [eco::check_lends $::env(REPORTS_DIR)/b0_lends_${attempt}_$round]
    if { $refused == "failed" } {
      utl::error FLW 739 "The lent nets could not be proved against their sources."
    }
    if { [llength $refused] == 0 } {
      break
    }
    incr refused_total [llength $refused]
    utl::warn FLW 727 "[llength $unproved] roots not proved; [llength $refused] lent nets refused:\
      [lmap net $refused { $net getName }]."
    lappend removed {*}[eco::rebuild $block $netlist $unproved $refused $idle]
  }
  if { $refused_total == 0 } {
    utl::error FLW 719 "[llength $unproved] roots are not proved, and every lent net is proved,\
      for example [lrange $unproved 0 5]."
  }
}
set added [llength [lmap name $eco::created { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]]
utl::info FLW 728 "After the proof, $added gates added and [llength $removed] gates swept."

# PLACES OF THE NEW CELLS
# A new cell starts at the mean place of the placed cells on its nets. Passes repeat, taking the
# new cells' places of the pass before into account, so that a chain of new cells spreads between
# its ends, until every new cell has a place and none moves by more than a site. A net of more
# than 16 pins counts by its driver alone.
set dbu [$block getDefUnits]
set new_cells [lmap name $eco::created { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]
lappend new_cells {*}$new_flops
set places [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "NONE" && [lsearch -exact $new_cells [$inst getName]] < 0 } {
    dict set places [$inst getName] [$inst getLocation]
  }
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc mean_place { inst places } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set others [$net getITerms]
    if { [llength $others] > 16 } {
      set others [list [eco::driver $net]]
    }
    foreach other $others {
      if { $other == "" || [string match *dbBTerm $other] || [$other getInst] == $inst } {
        continue
      }
      set name [[$other getInst] getName]
      if { [dict exists $places $name] } {
        lassign [dict get $places $name] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return ""
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}
set fixed $places
for { set pass 1 } { $pass <= 20 } { incr pass } {
  set estimates [dict create]
  set shift 0
  foreach name $new_cells {
    set place [mean_place [$block findInst $name] $places]
    if { $place == "" } {
      continue
    }
    dict set estimates $name $place
    if { ![dict exists $places $name] } {
      set shift [expr { 1 << 30 }]
    } else {
      set shift [expr { max($shift, [distance $place [dict get $places $name]]) }]
    }
  }
  set places [dict merge $fixed $estimates]
  if { $shift <= 54 } {
    break
  }
}
foreach name $new_cells {
  if { ![dict exists $places $name] } {
    utl::error FLW 720 "$name has no placed neighbour."
  }
}

# SPARE GATES
# A new gate takes a free spare of its function within 20 um of its place. A spare is free while
# its inputs hang on its group's tie net. Within 15 um the proved patch added 302 cells by name,
# two over the limit.
set reach [expr { 20 * $dbu }]
set spares [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_\d+_\d+$} [$inst getName]] } {
    continue
  }
  set free 1
  foreach net [eco::input_nets $inst] {
    if { $net == "NULL" || ![string match spare_*_low [$net getName]] } {
      set free 0
    }
  }
  if { $free } {
    dict lappend spares [dict get [eco::cell [$inst getMaster]] class] $inst
  }
}
set spares_used {}
foreach name $new_cells {
  set inst [$block findInst $name]
  set info [eco::cell [$inst getMaster]]
  if { [dict get $info kind] ni {logic inverter buffer} || ![dict exists $spares [dict get $info class]] } {
    continue
  }
  set place [dict get $places $name]
  set best ""
  foreach spare [dict get $spares [dict get $info class]] {
    set gap [distance $place [$spare getLocation]]
    if { $gap <= $reach && ($best == "" || $gap < $best_gap) } {
      set best $spare
      set best_gap $gap
    }
  }
  if { $best == "" } {
    continue
  }
  dict set spares [dict get $info class] [lsearch -all -inline -not -exact [dict get $spares [dict get $info class]] $best]
  set tie_net [lindex [eco::input_nets $best] 0]
  $tie_net setDoNotTouch 0
  $best setDoNotTouch 0
  foreach pin [dict get $info inputs] spare_pin [dict get [eco::cell [$best getMaster]] inputs] {
    eco::connect [$best findITerm $spare_pin] [[$inst findITerm $pin] getNet]
  }
  set output [eco::output_net $inst]
  [$inst findITerm [lindex [dict get $info outputs] 0]] disconnect
  eco::connect [$best findITerm [lindex [dict get [eco::cell [$best getMaster]] outputs] 0]] $output
  $tie_net setDoNotTouch 1
  odb::dbInst_destroy $inst
  lappend spares_used [$best getName]
}
set new_cells [lmap name $new_cells { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]

# CLOCK DOMAINS
# A register's domain is the port or the clock gate at the head of its clock net, through the
# tree's buffers and inverters; a gate goes by its enable's word, which its clones share.
proc clock_domain { net run } {
  while { $net != "NULL" } {
    set driver [eco::driver $net]
    if { $driver == "" } {
      return ""
    }
    if { [string match *dbBTerm $driver] } {
      return "P [$driver getName]"
    }
    set inst [$driver getInst]
    switch [eco::kind $inst] {
      buffer - inverter {
        set net [lindex [eco::input_nets $inst] 0]
      }
      gate {
        return "G [eco::value $run [[$inst findITerm ENA] getNet]]"
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# The scan input that a register's output feeds, through buffers, if any.
proc next_scan_input { flop } {
  set net [[$flop findITerm QN] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach branch [eco::tree $net] {
    foreach iterm [$branch getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
    }
  }
  return ""
}

# SPARE FLOPS
# Spare flops sit on the clock root's tree and on the chains already, so a new register of the
# ungated clock takes a free one within 25 um and its name.
set flop_reach [expr { 25 * $dbu }]
set spare_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_\d+_flop$} [$inst getName]]
       && [string match spare_*_low [[[$inst findITerm D] getNet] getName]] } {
    lappend spare_flops $inst
  }
}
set spare_taken {}
foreach name $new_flops {
  set flop [$block findInst $name]
  set source [$netlist findInst $name]
  if { [clock_domain [[$source findITerm CLK] getNet] b] != "P clk" } {
    continue
  }
  set best ""
  foreach spare $spare_flops {
    set gap [distance [dict get $places $name] [$spare getLocation]]
    if { $gap <= $flop_reach && ($best == "" || $gap < $best_gap) } {
      set best $spare
      set best_gap $gap
    }
  }
  if { $best == "" } {
    continue
  }
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $best]
  set tie_net [[$best findITerm D] getNet]
  $tie_net setDoNotTouch 0
  eco::connect [$best findITerm D] [[$flop findITerm D] getNet]
  $tie_net setDoNotTouch 1
  set output [[$flop findITerm QN] getNet]
  set spare_output [[$best findITerm QN] getNet]
  if { $output != "NULL" } {
    foreach load [eco::loads $output] {
      eco::connect $load $spare_output
    }
  }
  utl::info FLW 725 "$name takes the place of [$best getName]."
  odb::dbInst_destroy $flop
  $best rename $name
  lappend spares_used $name
  lappend spare_taken $name
  set new_cells [lsearch -all -inline -not -exact $new_cells $name]
}

# CLOCK, SCAN ENABLE AND CHAIN
# Every other new register takes the clock leaf and the scan enable of the nearest register of
# its domain that has a successor on a chain, and goes into the chain right behind it.
set domains [dict create]
foreach inst [$block getInsts] {
  if { [eco::kind $inst] == "register" && [string match SDFH* [[$inst getMaster] getName]]
       && [lsearch -exact $new_flops [$inst getName]] < 0 } {
    dict lappend domains [clock_domain [[$inst findITerm CLK] getNet] v] $inst
  }
}
foreach name $new_flops {
  if { [lsearch -exact $spare_taken $name] >= 0 } {
    continue
  }
  set flop [$block findInst $name]
  set domain [clock_domain [[[$netlist findInst $name] findITerm CLK] getNet] b]
  if { ![dict exists $domains $domain] } {
    utl::error FLW 721 "No register of the routed block shares the clock of $name."
  }
  set best ""
  foreach other [dict get $domains $domain] {
    set gap [distance [dict get $places $name] [$other getLocation]]
    if { ($best == "" || $gap < $best_gap) && [next_scan_input $other] != "" } {
      set best $other
      set best_gap $gap
    }
  }
  eco::connect [$flop findITerm CLK] [[$best findITerm CLK] getNet]
  eco::connect [$flop findITerm SE] [[$best findITerm SE] getNet]
  set successor [next_scan_input $best]
  eco::connect [$flop findITerm SI] [$successor getNet]
  set output [[$flop findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [eco::new_net $block]
    eco::connect [$flop findITerm QN] $output
  }
  eco::connect $successor $output
  utl::info FLW 722 "$name joins the clock of [$best getName] and follows it on its chain."
}
utl::info FLW 723 "[llength $spares_used] spares used: $spares_used."

# FINAL PROOF
# The spare flops and the chains edit the block again.
set proved [roots_to_prove]
odb::dbDatabase_destroy $start_db
set unproved [eco::prove $block $netlist $proved $::env(REPORTS_DIR)/b0_proof]
if { [llength $unproved] > 0 } {
  utl::error FLW 729 "[llength $unproved] of [llength $proved] roots are not proved equal to the\
    new netlist, for example [lrange $unproved 0 5]."
}
utl::info FLW 718 "[llength $proved] roots proved equal to the new netlist."

# LEGALIZATION
# Only the new cells move: every other cell is locked around detailed placement.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
foreach name [concat $new_cells $spares_used] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      eco::touch [$iterm getNet]
    }
  }
}
# Wires of other nets that cross a new cell on M1 or M2, or with a via from M1 or M2, would block
# its pins (the router held them and left 30 shorts on M2), so those nets are routed again too.
set footprints [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend footprints [expr { [$box xMin] / (4 * $dbu) }] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc crosses_new_cell { shape } {
  global footprints dbu
  set column [expr { [$shape xMin] / (4 * $dbu) }]
  foreach key [list [expr { $column - 1 }] $column [expr { $column + 1 }]] {
    if { ![dict exists $footprints $key] } {
      continue
    }
    foreach box [dict get $footprints $key] {
      lassign $box x0 y0 x1 y1
      if { [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0 } {
        return 1
      }
    }
  }
  return 0
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" || [info exists eco::touched($net)] } {
    continue
  }
  set walk [odb::new_dbWirePathItr]
  $walk begin $wire
  set hit 0
  while { !$hit && [$walk getNextPath $path] } {
    while { !$hit && [$walk getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set layer [expr { $via == "NULL" ? "NULL" : [$via getBottomLayer] }]
      } else {
        set layer [$shape getTechLayer]
      }
      if { $layer != "NULL" && [$layer getRoutingLevel] <= 2 && [crosses_new_cell $shape] } {
        set hit 1
      }
    }
  }
  odb::delete_dbWirePathItr $walk
  if { $hit } {
    eco::touch $net
    incr crossing
  }
}
utl::info FLW 726 "$crossing nets cross new cells and are routed again."

set rerouted {}
foreach net [array names eco::touched] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
utl::info FLW 724 "[llength $new_cells] cells added, [llength $spares_used] spares used,\
  [llength $removed] cells swept, [llength $rerouted] nets to route."

write_db $::env(RESULTS_DIR)/b0_patch.odb
