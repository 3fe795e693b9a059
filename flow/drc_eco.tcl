source flow/util.tcl
source flow/back_end.tcl

# DRC ECO ON THE ROUTED DATABASE
# A level whose routed database breaks a rule that the router's checker does
# not see lists the nets in flow/LEVEL/drc_eco.tcl, each with the report that
# found it. Their wires are destroyed and routed again from fresh guides,
# while every other wire is kept. Cells do not move.
read_back_end eco
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set drc_eco_nets {}
source flow/$::env(DESIGN_NAME)/drc_eco.tcl
if {![llength $drc_eco_nets]} {
  error "flow/$::env(DESIGN_NAME)/drc_eco.tcl lists no net"
}
foreach entry $drc_eco_nets {
  lassign $entry name reason
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drc eco: no net $name in the routed database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "drc eco: net $name has no wire"
  }
  odb::dbWire_destroy $wire
  puts "drc eco: $name routed again ($reason)"
}

# GLOBAL AND DETAILED ROUTE
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
file delete $reports/congestion_drc_eco.rpt
level_global_route -congestion_report_file $reports/congestion_drc_eco.rpt
set overflow [overflow_count $reports/congestion_drc_eco.rpt]
detailed_route -output_drc $reports/drc_eco_drc.rpt -output_maze $::env(BUILD_DIR)/drc_eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/drc_eco_antennas.rpt]
foreach entry $drc_eco_nets {
  if {[[$block findNet [lindex $entry 0]] getWire] eq "NULL"} {
    error "drc eco: net [lindex $entry 0] was left without a wire"
  }
}
puts "drc eco: $overflow global-route cells over capacity, $violations router violations, $antenna_nets antenna nets"
check_placement
global_connect
write_stage drc_eco

# A miss is reported and the database is still written, as in the ECO stage.
set channel [open $reports/drc_eco_misses.rpt w]
foreach {count what} [list $overflow "global-route cells over capacity" $violations "router violations" \
    $antenna_nets "antenna nets"] {
  if {$count} {
    puts "drc eco: MISS $count $what"
    puts $channel "$count $what"
  }
}
close $channel
