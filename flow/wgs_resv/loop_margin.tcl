# RESERVATION LOOP MARGIN (flow only)
# The specification keeps at least 100 ps of routed setup slack at the slow corner on the
# reservation loop, for the B0 changes. Sign-off reads the committed SDC, which times the loop
# at the full period. In the flow the loop's endpoints, the free counts u_ledger.free[*], get a
# bound 150 ps under the period (961 ps), so that repair works for the margin and 50 ps more:
# the loop lost 50 ps between its global route and its first routed database (DR-8). The bound
# is written into the stage SDCs that the flow carries forward, and into no view or committed
# SDC.
set loop_ends [get_cells -regexp {u_ledger\.free\[.*}]
if { [llength $loop_ends] == 0 } {
  error "loop_margin: no u_ledger.free register found"
}
set_max_delay 961 -to $loop_ends
utl::info FLW 950 "Reservation loop: bound of 961 ps on [llength $loop_ends] free-count registers."
