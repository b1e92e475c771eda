# ----------------------------------------------------------------------------
# bpu_slice.sdc
# Slice clock, port budgets and derates
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF

# The mode files set slice_mode before they source this file. The flow reads
# it alone, which leaves test_mode and scan_en free, so that the scan-enable
# tree and the shift paths are timed and repaired there. The timing views
# take the flow's settings without the driving cell (views).
if {![info exists slice_mode]} {
  set slice_mode flow
}

# ============================================================================
# Clock
# ============================================================================
set clk_period 1250
if {$slice_mode eq "shift"} {
  set clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Test controls
# ============================================================================
if {$slice_mode eq "func"} {
  # Functional operation holds both test controls low, so the scan muxes and
  # the clock-gate test enables are out of every functional path.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

if {$slice_mode eq "shift"} {
  # Test mode opens every clock gate and is held through the whole test.
  # scan_en is left free. The tester lowers it for each capture cycle, which
  # runs on the shift clock, so it is timed with the shift budget below, and
  # the capture paths into D are timed at 10 ns along with the shift paths.
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================
# The timing views are written without a driving cell, which would add its
# delay to every clock arc and hide hold misses at the top.
if {$slice_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Each input may load its driver in the spine with at most the 10 fF that
# the outputs are rated for, which keeps its input buffer at the pin.
set_max_capacitance 10 [all_inputs -no_clocks]

# Output loads are the largest that the top's extracted wires put on a pin
# of any instance (run T8), with about 10% for the new outline. The partial
# sums reach the pin within 80 ps of transition into that load, which takes
# a BUFx6f or stronger, because their F5 paths at the top cannot spare the
# 107 ps of a BUFx2.
set_load 24 [get_ports psum_*]
set_load 20 [get_ports scan_out*]
set_max_transition 80 [get_ports psum_*]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so their delays take twice the
# derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ============================================================================
# Ports
# ============================================================================
# Functional budgets come from the F2 and F4 paths and count from the mean
# clock arrival at the registers. Shift gives every port 30% of its period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_budget  450
set output_budget 800
if {$slice_mode eq "shift"} {
  set input_budget  3000
  set output_budget 3000
}

# Spine registers, F1 and F2
set spine_inputs [get_ports {stk_* blk_* trn_*}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0             $spine_inputs

# Table initialization and core reset
set control_inputs [get_ports {init_* rst}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0             $control_inputs

# Partial sums, F4
set_output_delay {*}$outside -max $output_budget [get_ports psum_*]
set_output_delay {*}$outside -min 0              [get_ports psum_*]

# Scan
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max $input_budget  $test_inputs
set_input_delay  {*}$outside -min 0              $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]
