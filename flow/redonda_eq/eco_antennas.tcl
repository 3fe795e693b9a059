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
# The antenna rounds run in the rounds' session (flow/redonda_eq/eco_rounds.tcl).
# On t28 this stage's route read back wires that the rounds' last
# extraction had rewritten as ordered paths without their minimum-area
# patches: it stopped on DRT-1010 at 25 nets where a bend runs into an
# extended end, then on DRT-1231 with those 527 nets routed again, and
# read 926,493 violations after its first iteration with the 2,670 nets on
# their cells routed again. This stage routes nothing: it counts what is
# left, fills and writes the database.
set drc_report $reports/eco_drc.rpt
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]

# The last route's violations, from its report: that route ran in the
# rounds' stage.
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
