source flow/util.tcl
source flow/back_end.tcl

read_back_end hold
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ROUTING LAYERS AND TRACKS
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
check_tracks

# LEVEL PREPARATION
# The top protects the nets across its partitions' edges here.
if {[file exists flow/$::env(DESIGN_NAME)/route.tcl]} {
  source flow/$::env(DESIGN_NAME)/route.tcl
}

# GLOBAL ROUTE
pin_access
file delete $reports/congestion.rpt
level_global_route -congestion_report_file $reports/congestion.rpt -verbose
set overflow [overflow_count $reports/congestion.rpt]
puts "global route: $overflow cells over capacity"
estimate_parasitics -global_routing
report_slack global_route

# REPAIR AT GLOBAL ROUTE
# Slew and capacitance are repaired on global-route parasitics, since long
# SRAM output wires exceeded the pins' limit after extraction. Hold is
# repaired again with the margin of the tree stage, because the fast corner
# lost a few tens of ps between the tree and extraction. The cells that both
# add count as hold buffers.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# With cells still over capacity, repair_design in incremental mode stopped
# with EST-0104 (inconsistent parasitics state), and a second global route
# in the same session left pins without routes (EST-0026). Such a level is
# repaired only in the ECO stage, on extracted wires.
if {$overflow == 0} {
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
} else {
  puts "global route: repair left to the ECO stage"
}
estimate_parasitics -global_routing
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "hold buffers at global route: %.0f um2" $hold_area]
report_slack global_route_hold

# ANTENNAS AFTER GLOBAL ROUTE
# With cells over capacity, the incremental reroute of repair_antennas ran
# for over 20 minutes without ending, so the rounds after detailed routing
# repair such a level.
if {$overflow == 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
}
check_placement
global_connect
set antenna_nets [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "antennas after global route: $antenna_nets nets"
write_guides $::env(BUILD_DIR)/route.guide
write_stage global_route

# DETAILED ROUTE
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
puts "detailed route: [detailed_route_num_drvs] violations"

# SECOND ANTENNA CHECK
# Each round of repair reruns the router's first passes, so two rounds at
# most are allowed.
# A level with global-route cells over capacity is not repaired here (see
# above), and its antenna nets are reported.
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
set rounds [expr {$overflow == 0 ? 2 : 0}]
for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
}
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations, $antenna_nets antenna nets"

# FILL
# Decap cells are left out, because placed after routing they break M1.b.
set fill [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill
check_placement
global_connect

set channel [open $reports/route.rpt w]
puts $channel [format "global_route_overflow_cells %d\nrouter_violations %d\nantenna_nets %d\nglobal_route_hold_buffer_area_um2 %.1f" \
  $overflow $violations $antenna_nets $hold_area]
close $channel
write_stage route

# A miss is reported and the database is still written, so that the ECO
# stage and sign-off see every class of violation.
set channel [open $reports/route_misses.rpt w]
foreach {count what} [list $overflow "global-route cells over capacity" $violations "router violations" \
    $antenna_nets "antenna nets"] {
  if {$count} {
    puts "route: MISS $count $what"
    puts $channel "$count $what"
  }
}
close $channel
