source flow/util.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write the views one corner at a time, not $corner"
}
# The view is written from the flow's constraints, with the test controls
# free, so that it keeps the shift arcs that the top's scan mode times.
set ::timing_view 1
read_stage placed
estimate_parasitics -placement

# The view carries the partition's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $views/$::env(DESIGN_NAME)_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "wrote $views/$::env(DESIGN_NAME).lef"
}
