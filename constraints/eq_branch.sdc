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
set period 7.14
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
# The flow sets ::test_controls_free and leaves both controls unset, so that
# shift paths also get hold repair at this period.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # Held low in functional operation.
  set_case_analysis 0 [ports {scan_en test_mode}]
}

# PORT DRIVE AND LOAD
# The partition's timing views are written with ::timing_view set and no
# drivers, because write_timing_model adds a driver's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 [ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]

# BOUNDARY BUDGETS
# Every partition port is registered on both sides. The top's part of each
# boundary path, which includes the band crossing, gets 60% of the period.
#
# Hold allows 0.15 ns of clock skew between the levels in either direction:
#   input:  the top's launching register may be clocked 0.15 ns before ours,
#           and its clock-to-output is at least 0.10 ns at the fast corner
#           (sg13g2_sdfrbpq_1, 0.12 ns at the smallest slew and load, less
#           the 5% early derate), so data arrives no earlier than
#           -0.15 + 0.10 = -0.05 ns
#   output: the top's capturing register may be clocked 0.15 ns after ours,
#           and the scan flops' hold time is negative at the fast corner,
#           so data must not arrive before +0.15 ns, which is -min -0.15
set outside [at_mean_arrival clk]
set boundary_max [expr {0.6 * $period}]
set_input_delay {*}$outside -max $boundary_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min -0.05 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary_max [all_outputs]
set_output_delay {*}$outside -min -0.15 [all_outputs]
