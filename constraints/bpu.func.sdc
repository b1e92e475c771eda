# ----------------------------------------------------------------------------
# bpu.func.sdc
# Functional-mode constraints of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  75 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# The place-and-route flow exports FLOW_TEST_PINS_FREE and leaves both pins
# free, so that repair also sees the scan and test-mode reset paths.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # Functional operation: test_mode and scan_en are 0
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Sign-off holds test_mode constant in every mode, so no path from it is
  # timed there. The flow drops them too instead of repairing them at 800 MHz.
  set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, and the slice views are held
# to the same margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */bpu_slice]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */bpu_slice]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Fetch and prediction
set fetch_inputs   [get_ports {fetch_valid fetch_addr[*] fetch_mask[*] fetch_tag[*]}]
set fetch_outputs  [get_ports {fetch_ready pred_valid pred_tag[*] pred_taken[*]}]

set_input_delay  {*}$clk_outside -max 500 $fetch_inputs
set_input_delay  {*}$clk_outside -min 0   $fetch_inputs
set_output_delay {*}$clk_outside -max 550 $fetch_outputs
set_output_delay {*}$clk_outside -min 0   $fetch_outputs

# Update
set update_inputs  [get_ports {upd_valid upd_tag[*] upd_slot[*] upd_taken upd_mispredict}]
set update_outputs [get_ports upd_ready]

set_input_delay  {*}$clk_outside -max 650 $update_inputs
set_input_delay  {*}$clk_outside -min 0   $update_inputs
set_output_delay {*}$clk_outside -max 650 $update_outputs
set_output_delay {*}$clk_outside -min 0   $update_outputs

# Test and scan
set test_inputs    [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs   [get_ports scan_out[*]]

set_input_delay  {*}$clk_outside -max 625 $test_inputs
set_input_delay  {*}$clk_outside -min 0   $test_inputs
set_output_delay {*}$clk_outside -max 625 $test_outputs
set_output_delay {*}$clk_outside -min 0   $test_outputs

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------
set hclk_outside [at_mean_arrival hclk]

# AHB-Lite, with hresetn released on hclk
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1200 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# The register handshake crosses through bpu_sync, and its hold registers are
# stable whenever the other side reads them. Only the wire between the domains
# is bounded, at one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them means nothing.
# The bound above still holds.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted at any time and enters through bpu_sync. It is timed from
# the pin, with no outside delay, and bounded like a crossing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
