source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

read_corners
read_db $::env(BUILD_DIR)/eco_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
set spef $::env(BUILD_DIR)/eco_routed.spef
extract_keeping_wires $spef
read_corner_spefs $spef
read_tree_constraints
report_slack eco_routed

# GLOBAL ROUTE
# Each round's incremental global route starts from this one.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
file delete $reports/congestion_eco_rounds.rpt
level_global_route -congestion_report_file $reports/congestion_eco_rounds.rpt
set overflow [overflow_count $reports/congestion_eco_rounds.rpt]
puts "eco: $overflow global-route cells over capacity"

# ELECTRICAL ROUNDS
# The electrical rules take this from the ECO stage's session.
proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

source flow/redonda_eq/eco_rules.tcl
# The rounds' extractions keep the wires too.
proc read_routed_parasitics {tag} {
  set spef $::env(BUILD_DIR)/eco_$tag.spef
  extract_keeping_wires $spef
  read_corner_spefs $spef
}
set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1]
# Each round's route keeps every wire that the round's edits leave alone;
# t28 routed every signal net again in its first round, on wires that the
# extraction had rewritten.
for {set round 1} {$round <= 3} {incr round} {
  if {![electrical_repairs $round]} break
  route_signal_nets {*}$route_args
  puts "eco: [detailed_route_num_drvs] router violations after round $round"
}

source flow/redonda_eq/diodes.tcl

# ANTENNAS
# In this session, where the router keeps its own wires (on t28 the
# antenna stage's route, in a session of its own, read wires that the
# rounds' last extraction had rewritten). With global-route cells over
# capacity, the incremental reroute of repair_antennas did not end, so
# such a database's antenna nets are reported.
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
set rounds [expr {$overflow == 0 ? 2 : 0}]
for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  route_signal_nets {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}
# Then a diode beside each gate that is still over the ratio, in up to two
# rounds.
for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
  if {![gate_diodes $reports/eco_antennas.rpt]} break
  route_signal_nets {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "eco: [detailed_route_num_drvs] router violations, $antenna_nets antenna nets after the antenna rounds"

# The electrical rules are read again on the last wires.
electrical_misses
report_slack eco_rounds
write_stage eco_rounds
