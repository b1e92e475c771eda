# ----------------------------------------------------------------------------
# parasitics.tcl
# Wire RC and derates for each stage after synthesis
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Every stage reads its SDC back from write_sdc, which drops the timing
# derates. They are set again here, after the SDC, to match the constraint
# files.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
