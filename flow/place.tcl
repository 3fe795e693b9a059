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

# Timing-driven passes only weight nets and keep none of their buffers. Kept
# buffers at the last pass (overflow near 0.2) moved thousands of cells at
# once, and the placer then reverted to an earlier iteration with 0.18 to
# 0.195 overflow. Buffering is left to repair_design below.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven -keep_resize_below_overflow 0.0" : ""}]

# A level with a seeded start (the top's loop) places itself.
if {[file exists flow/$::env(DESIGN_NAME)/place.tcl]} {
  source flow/$::env(DESIGN_NAME)/place.tcl
} else {
  global_placement -routability_driven {*}$timing_driven -density $density -overflow 0.1
}

# SCAN CHAINS
source flow/stitch_chains.tcl

# REPAIR
# Wires longer than 250 um are buffered. Without that, setup repair left a
# minimum xor2 (the kit's only size) driving 0.13 pF on the partition's worst
# path, and strung buffers ahead of it instead.
estimate_parasitics -placement
repair_design -max_wire_length 250
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup repair keeps a 50 ps margin against the estimate of placement
# parasitics. Its settings are pinned, so that a tool update does not change
# the run unseen. The utilization bound is 100% because the top's core counts
# the four partitions, which fill 92% of it, so the buffer share bounds the
# growth instead.
set setup_repair {-setup -setup_margin 0.05 -repair_tns 20 -max_utilization 100 -max_buffer_percent 20 -max_repairs_per_pass 1}
repair_timing {*}$setup_repair
detailed_placement
estimate_parasitics -placement
puts "after the first setup repair and legalization"
report_worst_slack -max -digits 3
report_tns -digits 3

# SECOND REPAIR
# Setup repair strings rebuffer cells one after another on some paths (14 on
# one path of the partition), and legalization then costs slack. Chained
# rebuffer cells are removed and the legal placement is repaired again.
set chained {}
foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
  foreach term [[sta::sta_to_db_inst $cell] getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach source [[$term getNet] getITerms] {
      if {[$source isOutputSignal] && [string match *rebuffer* [[$source getInst] getName]]} {
        lappend chained $cell
      }
    }
  }
}
puts "removing [llength $chained] chained rebuffer cells"
# An empty argument would remove every buffer, the clock tree's too.
if {[llength $chained]} {
  remove_buffers {*}$chained
}
# The second repair inserts no buffers: with buffering it strung 45
# rebuffer cells, each driving only the next, on the partition's worst path.
estimate_parasitics -placement
repair_timing {*}$setup_repair -skip_buffering
detailed_placement
estimate_parasitics -placement
puts "after the second setup repair and legalization"
report_worst_slack -max -digits 3
report_tns -digits 3

# CHECKS
check_placement
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_stage placed
