# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is M1. The tree is routed on the upper
# layers, so the tree builder and the repair after it take M5's resistance and capacitance.
set_wire_rc -clock -layer M5
