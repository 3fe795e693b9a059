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
} else {
  # test_mode is held low in the flow too. It is static in both modes (low in
  # functional operation, high through scan shift), so its path from the west
  # pin to the far partitions never has to settle in a cycle. scan_en stays
  # free, so that shift paths still get hold repair.
  set_case_analysis 0 [ports test_mode]

  # scan_en has no setup requirement at this period, since func holds it at
  # 0 and scan_shift at 1. Timed as data it fails by almost 3 ns at the
  # partitions' scan_en pins, and placement repair spent itself there.
  set_false_path -setup -from [ports scan_en]
}

# PORT DRIVE AND LOAD
# The block's timing views are written with ::timing_view set and no
# drivers, because write_timing_model adds a driver's delay to every arc
# (63 ps on the insertion and the clock-to-output at slow, t17).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 [ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]

set outside [at_mean_arrival clk]

# SAMPLE STREAMS
set_input_delay {*}$outside -max 3.2 [ports rx* input]
set_input_delay {*}$outside -min 0 [ports rx* input]
set_output_delay {*}$outside -max 3.2 [ports rx* output]
set_output_delay {*}$outside -min 0 [ports rx* output]

# DECODER STREAM
set_input_delay {*}$outside -max 2.9 [ports soft_* input]
set_input_delay {*}$outside -min 0 [ports soft_* input]
set_output_delay {*}$outside -max 2.9 [ports soft_* output]
set_output_delay {*}$outside -min 0 [ports soft_* output]

# SCAN PORTS
# They carry no data in this mode, and shift mode times them at 20 ns. The
# chain ports get a tenth of the period outside the block, so that no
# endpoint is left unconstrained while the partitions' timing views, which
# cannot see scan_en, do not turn a chain input across the band into a
# functional path. The controls keep half a period.
set_input_delay {*}$outside -max [expr {0.1 * $period}] [ports scan_in*]
set_input_delay {*}$outside -min 0 [ports scan_in*]
set_output_delay {*}$outside -max [expr {0.1 * $period}] [ports scan_out*]
set_output_delay {*}$outside -min 0 [ports scan_out*]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [ports {scan_en test_mode}]

# RESET
# rst_n asserts asynchronously and is released through the two-flop
# synchronizer, so it has no cycle to meet. One period bounds the assertion
# from the pin to every reset pin that it reaches, and removal is not checked.
set_input_delay {*}$outside 0 [ports rst_n]
set_max_delay $period -ignore_clock_latency -from [ports rst_n]
set_false_path -hold -from [ports rst_n]
