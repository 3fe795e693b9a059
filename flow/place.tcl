source flow/util.tcl

read_stage pdn
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING LAYERS
# Kept in the database too, so that checks of the placed design can read them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# GLOBAL PLACEMENT
# The target density sits 10 points above the cells' share of the free rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
lassign [cell_areas] cell_area
set density [expr {min(0.9, $cell_area / $row_area + 0.1)}]
puts [format "placement: %.0f um2 of cells in %.0f um2 of rows, target density %.2f" $cell_area $row_area $density]

set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -routability_driven {*}$timing_driven -density $density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_macros

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_stage placed
