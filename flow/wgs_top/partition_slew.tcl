# PARTITION PIN SLEW
# The partitions' timing views carry no slew limit, so repair took their input pins as
# unlimited: on grt-31 1,855 of them read over 320 ps at SS, up to 2,067 ps, among them the
# write-data leg to u_bank0 with 866 ps, and the flow's own count showed 77 violations. The
# standard cells' limit is set on the design, which every pin without a limit of its own takes.
set_max_transition 320 [current_design]
