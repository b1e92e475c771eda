# ----------------------------------------------------------------------------
# floorplan_clock_slew.sdc
# Bad constraints: a slew limit on clock paths
# ----------------------------------------------------------------------------
create_clock -name clk -period 1.25 [get_ports clk]
set_max_transition 0.080 -clock_path [all_clocks]
