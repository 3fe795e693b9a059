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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/eco_routed.spef
write_spef $spef
read_corner_spefs $spef
read_tree_constraints
report_slack eco_routed

# GLOBAL ROUTE
# Each round's incremental global route starts from this one.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
level_global_route

# ELECTRICAL ROUNDS
# The electrical rules take this from the ECO stage's session.
proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

source flow/redonda_eq/eco_rules.tcl
set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1]
# Wires read back from eco_routed.odb by a new session do not serve the
# router. On t26 the first round's route stopped on 20 of them as
# non-orthogonal wires (DRT-1010), each at an off-grid pin of an SRAM, a
# partition or a port, where the wire has an extended point. On t27 those
# 2,612 nets were routed again and the kept wires read as 234,742
# violations at 30% of the first iteration and 691,259 at 80% (trials kw2
# and kw3 read about 540,000). So the first round's edits are made on the
# extracted wires of eco_routed.odb, and then every signal net is routed
# again from the stage's global route; the later rounds keep the router's
# own wires, since it keeps its state within a session.
proc drop_signal_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr dropped
  }
  return $dropped
}

for {set round 1} {$round <= 3} {incr round} {
  if {![electrical_repairs $round]} break
  if {$round == 1} {
    puts "eco: [drop_signal_wires] nets to route again"
  }
  route_signal_nets {*}$route_args
  puts "eco: [detailed_route_num_drvs] router violations after round $round"
}
electrical_misses
report_slack eco_rounds
write_stage eco_rounds
