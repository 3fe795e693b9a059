source flow/util.tcl
source flow/back_end.tcl

read_corners
read_db $::env(BUILD_DIR)/eco_rounds.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports
remove_fillers

# GLOBAL ROUTE
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
file delete $reports/congestion_eco_antennas.rpt
level_global_route -congestion_report_file $reports/congestion_eco_antennas.rpt
set overflow [overflow_count $reports/congestion_eco_antennas.rpt]
puts "eco: $overflow global-route cells over capacity"

# ANTENNAS
# With global-route cells over capacity, the incremental reroute of
# repair_antennas did not end, so such a database's antenna nets are
# reported.
set drc_report $reports/eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1]
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
set rounds [expr {$overflow == 0 ? 2 : 0}]
for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}

# The last route's violations, from its report, since that route may have
# run in the rounds' stage.
if {![file exists $drc_report]} {
  error "eco: no router report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $violations router violations, $antenna_nets antenna nets"

# FILL
set fill [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill
check_placement
global_connect
write_stage eco

set channel [open $reports/eco_misses.rpt w]
foreach {count what} [list $overflow "global-route cells over capacity" $violations "router violations" \
    $antenna_nets "antenna nets"] {
  if {$count} {
    puts "eco: MISS $count $what"
    puts $channel "$count $what"
  }
}
close $channel
