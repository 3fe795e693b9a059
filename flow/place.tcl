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

# TOP SEED
# The placer spreads the ACS and the adder along the whole band, which leaves
# repeater strings of several millimetres inside them. Their initial
# placement is mapped linearly onto a box on the vertical centreline, where
# the partitions' loop pins meet, sized for 56% use of their cells before
# repair. The reset synchronizer and the top's retiming register go with
# them. Each east stream slice is mapped onto a small box just west of that
# one. The cells keep their order, and only the start is set. The placer is
# free to move them afterwards.
#
# Fences were tried instead, as groups of power domains (the only fence the
# placer takes). The placer then left the other cells piled inside the fenced
# areas, and placement diverged.
proc group_insts {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance under $prefixes"
  }
  return $found
}

proc seed {name insts box} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [lmap value $box {dbu $value}] box_x0 box_y0 box_x1 box_y1
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set x_scale [expr {double($box_x1 - $box_x0) / max(1, [lindex $xs end] - $x0)}]
  set y_scale [expr {double($box_y1 - $box_y0) / max(1, [lindex $ys end] - $y0)}]
  set area 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {round($box_x0 + ($x - $x0) * $x_scale)}]
    set y [expr {round($box_y0 + ($y - $y0) * $y_scale)}]
    $inst setLocation [expr {min($x, $box_x1 - [$master getWidth])}] [expr {min($y, $box_y1 - [$master getHeight])}]
    set area [expr {$area + [master_area $master]}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "seed %-8s %4.0f %4.0f %4.0f %4.0f um, %5d cells at %.0f%%" $name {*}$box \
    [llength $insts] [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

if {$::env(DESIGN_NAME) eq "redonda_eq"} {
  global_placement -skip_nesterov_place

  set die_width [microns [[$block getDieArea] dx]]
  set band_low 0.0
  set band_high [microns [[$block getDieArea] dy]]
  set survivor_west $die_width
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "eq_branch"} {
      if {[$box yMin] == 0} {
        set band_low [expr {max($band_low, [microns [$box yMax]])}]
      } else {
        set band_high [expr {min($band_high, [microns [$box yMin]])}]
      }
    } elseif {[string match *survivor* [$inst getName]]} {
      set survivor_west [expr {min($survivor_west, [microns [$box xMin]])}]
    }
  }
  set band_low [expr {$band_low + 6.0}]
  set band_high [expr {$band_high - 6.0}]
  set band_height [expr {$band_high - $band_low}]

  # Loop box, shifted west if it would reach the survivor SRAMs' halo.
  set loop_insts [group_insts {u_acs/ u_adder/ u_reset_sync/ u_reset_retime/}]
  set loop_width [expr {[insts_area $loop_insts] / (0.56 * $band_height)}]
  set loop_east [expr {min(($die_width + $loop_width) / 2, $survivor_west - 15.0)}]
  set loop_west [expr {$loop_east - $loop_width}]
  seed loop $loop_insts [list $loop_west $band_low $loop_east $band_high]

  # Stream 1 runs to a north partition and stream 3 to a south one.
  foreach stream {1 3} low [list [expr {$band_high - 120.0}] $band_low] {
    set insts [group_insts [list "g_east\[$stream\].u_slice/"]]
    set east [expr {$loop_west - 5.0}]
    seed slice$stream $insts [list [expr {$east - 100.0}] $low $east [expr {$low + 120.0}]]
  }

  # The target density lies above the loop box's fill, so that the placer
  # does not spread the seeded groups at once.
  set density [expr {max($density, 0.70)}]
  puts [format "placement: top target density raised to %.2f" $density]
  global_placement -skip_initial_place -routability_driven {*}$timing_driven -density $density -overflow 0.1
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
