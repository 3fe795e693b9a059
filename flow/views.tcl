source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write the views one corner at a time, not $corner"
}

# The flow's constraints are read with ::timing_view set, which leaves out the
# port drivers that write_timing_model would add to every arc, and without
# the flow's scan_en exception, so that the view keeps every arc.
read_corners
read_db $::env(BUILD_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_spefs $::env(BUILD_DIR)/final.spef
set ::timing_view 1
set ::clock_tree_built 1
set ::test_controls_free 1
read_sdc $tree_constraints
read_corner_spefs $::env(BUILD_DIR)/final.spef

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
