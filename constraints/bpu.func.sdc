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
# free, so that it also times and repairs what the shift mode checks: the
# scan-enable tree, the shift paths and the paths that test mode opens.
set flow [info exists ::env(FLOW_TEST_PINS_FREE)]
if {!$flow} {
  # Functional operation: test_mode and scan_en are 0
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# The hand-off timing views are written without a driving cell, which the
# view writer would count into every arc (constraints/bpu.views.sdc)
if {![info exists top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Each input may load its outside driver with at most the 10 fF that the
# outputs are rated for. This keeps the input buffer at the pin, where run
# T8 left up to 163 um of wire and 0.41 ns of slew in front of it.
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

# Test mode and chains 0 to 14, which shift on clk
set test_inputs    [get_ports {test_mode
                               scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                               scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs   [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                               scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                               scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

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

# Chain 15, which shifts on hclk
# Its scan input stays timed in this mode through the SI check that has no
# condition. Against clk it would be a crossing into the hclk registers whose
# input delay carries the clk latency, so both ends are given on hclk.
set_input_delay  {*}$hclk_outside -max 625 [get_ports scan_in[15]]
set_input_delay  {*}$hclk_outside -min 0   [get_ports scan_in[15]]
set_output_delay {*}$hclk_outside -max 625 [get_ports scan_out[15]]
set_output_delay {*}$hclk_outside -min 0   [get_ports scan_out[15]]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
if {!$flow} {
  set_input_delay {*}$clk_outside -max 625 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0   [get_ports scan_en]
} else {
  # The flow times scan_en as the shift mode does, with 3000 ps of the 10 ns
  # shift period on each clock. scan_en is 0 in functional operation and
  # changes only in test, where both clocks run at 10 ns, so the multicycles
  # of 8 clk and 4 hclk periods restate the shift check on the flow's
  # clocks, with hold kept at the launch edge.
  set_input_delay {*}$clk_outside  -max 3000 [get_ports scan_en]
  set_input_delay {*}$clk_outside  -min 0    [get_ports scan_en]
  set_input_delay {*}$hclk_outside -max 3000 -add_delay [get_ports scan_en]
  set_input_delay {*}$hclk_outside -min 0    -add_delay [get_ports scan_en]
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold  7 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks hclk]
  set_multicycle_path -hold  3 -from [get_ports scan_en] -to [get_clocks hclk]

  # Its arrival counted on one clock reaches the other clock's registers as
  # a crossing, which is bounded at one shift period, as in the shift mode.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks hclk]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

  # test_mode is held in both sign-off modes, so no path from it is checked
  # there. Left free, it keeps timed the paths that it opens in shift, while
  # its own paths are cut. Timed at 800 MHz on the layout of run T8, those
  # through the reset mux missed by about 300 ps, which would only cost the
  # reset tree.
  set_false_path -from [get_ports test_mode]
}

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

# hresetn is asserted asynchronously to hclk and released synchronously, as
# AHB-Lite defines HRESETn. Its release keeps the AHB input budget above.
# Its fall is asynchronous: it is bounded like a crossing, at one hclk
# period from the pin, so that every register that samples it sees it low
# at the edge after the one where it falls, and it has no hold check. At
# the edge where it falls each of those registers may take its reset or its
# next value, which the design tolerates (interface, section 5.2).
set_max_delay 2500 -ignore_clock_latency -fall_from [get_ports hresetn]
set_false_path -hold -fall_from [get_ports hresetn]
