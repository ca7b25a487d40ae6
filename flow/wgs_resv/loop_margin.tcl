# RESERVATION LOOP MARGIN (flow only)
# The specification keeps at least 100 ps of routed setup slack at the slow corner on the
# reservation loop, for the B0 changes. Sign-off reads the committed SDC, which times the loop
# at the full period. In the flow the loop's endpoints, the free counts u_ledger.free[*], get a
# bound 100 ps under the period, so that repair works for the margin. The bound is written into
# the stage SDCs that the flow carries forward, and into no view or committed SDC.
set loop_ends [get_cells -regexp {u_ledger\.free\[.*}]
if { [llength $loop_ends] == 0 } {
  error "loop_margin: no u_ledger.free register found"
}
set_max_delay 961 -to $loop_ends
utl::info FLW 950 "Reservation loop: bound of 961 ps on [llength $loop_ends] free-count registers."
