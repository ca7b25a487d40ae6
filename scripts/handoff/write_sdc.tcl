# HAND-OFF SDC
# The committed SDC counts port budgets from the mean clock arrival through a helper of the
# sign-off tools. The hand-off SDC is written from a session with the final database loaded, so
# that it names the reference pin and needs nothing but the netlist.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
if { ![file exists $::env(HANDOFF_SDC_OUT)] || [file size $::env(HANDOFF_SDC_OUT)] == 0 } {
  error "handoff: no SDC written to $::env(HANDOFF_SDC_OUT)"
}
