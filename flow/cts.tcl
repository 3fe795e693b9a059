source flow/util.tcl
source flow/back_end.tcl

read_stage placed
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives macros a separate, early tree. Where an SRAM shares
# its clock net with registers, its clock pin is taken off the net for the
# build and hung on the register tree afterwards. A net that clocks SRAMs
# alone keeps them.
set detached {}
foreach inst [macros] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm A_CLK]
  set net [$term getNet]
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend detached [list $term $net]
    $term disconnect
  }
}
puts "clock tree: [llength $detached] SRAM clock pins detached"

# LEVEL TREE
# A level with a clock structure of its own (the top's trunk to the
# partitions) prepares it here, and builds it in level_tree after the tree.
if {[file exists flow/$::env(DESIGN_NAME)/cts.tcl]} {
  source flow/$::env(DESIGN_NAME)/cts.tcl
}

# CLOCK TREE
# The Liberty fanout limit of 8 binds clock nets too, so clusters hold at most
# 8 sinks. Of root buffer distances of 100, 150 and 200 um, 200 gave the
# lowest skew and insertion. Non-default rules are left off, because
# repair_timing on a tree with them stops with ODB-0445.
set tree_args [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16]
clock_tree_synthesis {*}$tree_args
estimate_parasitics -placement
set_propagated_clock [all_clocks]

foreach entry $detached {
  lassign $entry term net
  attach_sram_clock $term $net
}
detailed_placement
estimate_parasitics -placement
if {[info procs level_tree] ne ""} {
  level_tree
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now refer to the mean clock arrival at the registers.
read_tree_constraints
estimate_parasitics -placement
set level_failures {}
if {[info procs balance_levels] ne ""} {
  set level_failures [balance_levels]
}

# SKEW
# The tree builder balances gated and free branches only coarsely, so the
# drivers of the earliest and latest leaves are resized.
report_clock_tree cts_tree
size_leaves 0.08 3
report_clock_tree cts_before_repair

# SETUP REPAIR
# Buffering is left to placement, since here it strung rebuffer cells one
# after another on the worst paths.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -verbose
detailed_placement
check_placement
estimate_parasitics -placement

set tree_failures [concat $level_failures [report_clock_tree cts]]
report_slack cts
write_stage cts

# HOLD REPAIR
# Both corners are loaded, with the SRAM views of each. The SRAM inputs need
# up to 1.1 ns of hold at slow and 0.41 ns at fast, which the repair pads per
# pin. Every cell that the repair adds counts as a hold buffer.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

set area_after [standard_cell_area]
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
  }
}
set hold_share [expr {100.0 * $hold_area / $area_after}]
puts [format "hold buffers: %.0f um2, %.2f%% of %.0f um2 of standard cells" $hold_area $hold_share $area_after]
set tree_failures [concat $tree_failures [report_clock_tree hold]]
report_slack hold
set channel [open $::env(BUILD_DIR)/reports/hold_area.rpt w]
puts $channel [format "standard_cell_area_um2 %.1f\nhold_buffer_area_um2 %.1f\nhold_buffer_pct %.2f" \
  $area_after $hold_area $hold_share]
close $channel
write_stage hold

# LIMITS
# A miss is reported and the flow goes on, so that routing and sign-off show
# every class of violation. The clock tree check after routing judges them.
if {$hold_share >= 8.0} {
  lappend tree_failures [format "hold buffers take %.2f%% of the standard-cell area, limit 8%%" $hold_share]
}
set channel [open $::env(BUILD_DIR)/reports/cts_misses.rpt w]
foreach failure [lsort -unique $tree_failures] {
  puts "clock tree and hold: MISS $failure"
  puts $channel $failure
}
close $channel
