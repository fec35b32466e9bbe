# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and
# M5 at about 19, so the tree is built for M5.
set_wire_rc -clock -layer M5
