# ----------------------------------------------------------------------------
# set_rc.tcl
# Platform wire RC with clock wires on M5
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
