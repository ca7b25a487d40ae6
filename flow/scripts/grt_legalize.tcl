source [file join [file dirname [info script]] grt_pre.tcl]

# LEGALIZATION AFTER REPAIR
# Repair after the global route can place a buffer of a long net over an SRAM row, beyond the
# legalizer's default search (500 sites, 100 rows): two such buffers stopped the bank's global
# route with DPL-0036 after 50 minutes. Legalization is then tried once more with a search
# wide enough to leave a row of abutted SRAMs.
rename detailed_placement wgs_detailed_placement
proc detailed_placement { args } {
  if { ![catch { wgs_detailed_placement {*}$args } message options] } {
    return $message
  }
  if { ![string match "*DPL-0036*" $message] || "-max_displacement" in $args } {
    return -options $options $message
  }
  utl::warn FLW 987 "Legalization stopped with DPL-0036; trying again with a search of 3000 sites and 400 rows."
  return [wgs_detailed_placement {*}$args -max_displacement {3000 400}]
}
