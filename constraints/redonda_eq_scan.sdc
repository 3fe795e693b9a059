source /opt/signoff/sdc.tcl

# Every pattern must match, so that a renamed port stops the run.
proc ports {patterns {direction ""}} {
  set found {}
  foreach pattern $patterns {
    if {$direction eq ""} {
      set matched [get_ports -quiet $pattern]
    } else {
      set matched [get_ports -quiet -filter "direction == $direction" $pattern]
    }
    if {![llength $matched]} {
      error "no $direction port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# CLOCK
set period 40.0
create_clock -name clk -period $period [ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift holds the scan enable and test mode high.
set_case_analysis 1 [ports {scan_en test_mode}]

# PORT DRIVE AND LOAD
# Left out with ::timing_view set, as in the functional constraints.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 [ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Every port gets half the shift period.
set outside [at_mean_arrival clk]
set inputs [ports {rx* soft_* scan_* test_mode} input]
set outputs [ports {rx* soft_* scan_*} output]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n asserts asynchronously, and test mode takes it past the synchronizer
# to the reset pins. One period bounds the assertion, and removal is not
# checked.
set_input_delay {*}$outside 0 [ports rst_n]
set_max_delay $period -ignore_clock_latency -from [ports rst_n]
set_false_path -hold -from [ports rst_n]
