# ----------------------------------------------------------------------------
# final_report.tcl
# M8 and M9 resistance for the drop analysis
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the top's supply straps
# there stop the drop analysis (PSM-0021). They get the 0.401 ohm per square
# that sign-off's drop check takes for them, given per um of the 0.04 um
# minimum width.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
