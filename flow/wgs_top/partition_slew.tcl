# PARTITION PIN SLEW
# The partitions' timing views carry no slew limit, so repair left their input pins unchecked.
# The standard cells' 320 ps goes on the design, which every pin without a limit of its own takes.
set_max_transition 320 [current_design]
