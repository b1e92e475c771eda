# ----------------------------------------------------------------------------
# bpu.shift.sdc
# Scan-shift constraints of the top level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  75 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Test mode opens every clock gate and is held through the whole test.
# scan_en is left free. The tester lowers it for each capture cycle, which
# runs on the shift clocks, so it is timed with the shift budget on both
# clocks below, and the capture paths into D are timed at 10 ns along with
# the shift paths.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Each input may load its outside driver with at most the 10 fF that the
# outputs are rated for, which keeps the input buffer at the pin.
set_max_capacitance 10 [all_inputs -no_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only. The slice's views are per
# corner and already hold the slice's own derates (clk to psum_value[14]
# at 23 fF: 448.4 ps in the slow view, 449.6 ps derated and 428.2 ps
# without derates in the slice's timing), so the slice takes the 5% of
# every cell above and no more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Fetch, prediction and update
set core_inputs  [get_ports {fetch_valid fetch_addr[*] fetch_mask[*] fetch_tag[*]
                             upd_valid upd_tag[*] upd_slot[*] upd_taken upd_mispredict}]
set core_outputs [get_ports {fetch_ready pred_valid pred_tag[*] pred_taken[*] upd_ready}]

set_input_delay  {*}$clk_outside -max 3000 $core_inputs
set_input_delay  {*}$clk_outside -min 0    $core_inputs
set_output_delay {*}$clk_outside -max 3000 $core_outputs
set_output_delay {*}$clk_outside -min 0    $core_outputs

# Test pins and chains 0 to 14, which shift on clk
set scan_inputs  [get_ports {test_mode scan_en
                             scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                             scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                             scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$clk_outside -max 3000 $scan_inputs
set_input_delay  {*}$clk_outside -min 0    $scan_inputs
set_output_delay {*}$clk_outside -max 3000 $scan_outputs
set_output_delay {*}$clk_outside -min 0    $scan_outputs

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------
set hclk_outside [at_mean_arrival hclk]

# AHB-Lite and chain 15, which shifts on hclk
set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
                               scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]

set_input_delay  {*}$hclk_outside -max 3000 $fabric_inputs
set_input_delay  {*}$hclk_outside -min 0    $fabric_inputs
set_output_delay {*}$hclk_outside -max 3000 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0    $fabric_outputs

# scan_en also reaches the registers of chain 15, on hclk
set_input_delay {*}$hclk_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# scan_en has a delay on each clock, which times the registers of that
# clock. Its arrival counted on one clock reaches the other clock's
# registers as a crossing, bounded at one shift period rather than at the
# 1250 ps of the functional crossings below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Chains never mix clocks, but the functional crossing paths stay in the
# netlist. They are bounded as in functional mode, at 1250 ps.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them means nothing.
# The bound above still holds.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# In test mode rst_n drives the core reset directly, and the tester holds it
# through the shift. It is timed from the pin, with no outside delay, and
# bounded like a crossing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is asserted asynchronously to hclk and released synchronously, as
# in functional mode. Its release keeps the shift budget above; its fall
# is bounded at one shift period from the pin and has no hold check.
set_max_delay 10000 -ignore_clock_latency -fall_from [get_ports hresetn]
set_false_path -hold -fall_from [get_ports hresetn]
