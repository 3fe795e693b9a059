source /opt/signoff/sdc.tcl

set tree_constraints constraints/$::env(DESIGN_NAME).sdc

proc sta_pin {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for $name"
  }
  return $pin
}

# Arrival at a pin at each corner, midway between early and late, in ns.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e9}}]
}

# {register {corner ns}} for every flop and SRAM clock pin. Clock gates are
# not sinks, and a partition's clk pin is no register, so both are left out.
proc sink_arrivals {} {
  set all [::clock_arrival::latencies {}]
  if {![dict exists $all clk]} {
    error "clk reaches no register, or is not propagated"
  }
  set found {}
  dict for {pin corners} [dict get $all clk] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} continue
    dict set found $pin [dict map {corner seconds} $corners {expr {$seconds * 1e9}}]
  }
  return $found
}

proc is_sram_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst getMaster] isBlock]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at the flops alone, at one corner.
proc register_mean {corner} {
  set times {}
  dict for {pin corners} [sink_arrivals] {
    if {![is_sram_pin $pin]} {
      lappend times [dict get $corners $corner]
    }
  }
  return [mean $times]
}

# Whether a net is reached from another through buffers alone, so that no
# clock gate lies between them.
proc buffered_from {net origin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $origin} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# SRAM CLOCK ATTACHMENT
# The SRAM joins the tree net whose arrival, with the wire to the SRAM, lies
# closest to 0.1 ns before the flops' mean, so that the SRAM is clocked at
# most 0.2 ns early and its read path keeps a little of that margin. The net
# must be buffered from the SRAM's own clock net, through no clock gate, and
# have a free load so that the fanout limit of 8 holds. A net more than
# 200 um away drives a buffer of its own beside the SRAM's clock pin, which
# counts as about 0.12 ns and 0.2 ns per mm.
proc attach_sram_clock {term original} {
  set block [ord::get_db_block]
  set target [expr {[register_mean slow] - 0.1}]
  lassign [$term getAvgXY] ok x y
  set best ""
  set best_cost 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && $net ne $original} continue
    if {[llength [$net getITerms]] - 1 >= 8} continue
    if {![buffered_from $net $original]} continue
    set output ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set output $driver
      }
    }
    if {$output eq ""} continue
    set arrival [clock_arrival [sta_pin $output]]
    if {![dict exists $arrival slow]} continue
    lassign [$output getAvgXY] ok driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set predicted [dict get $arrival slow]
    if {$distance > 200} {
      set predicted [expr {$predicted + 0.12 + 0.0002 * $distance}]
    }
    set cost [expr {abs($predicted - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "no clock net buffered from [$original getName] has a free load"
  }
  lassign $best net distance
  if {$distance > 200} {
    set name clk_sram_[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_sram_*]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    $buffer setLocation $x [expr {$y - [dbu 10]}]
    $buffer setPlacementStatus PLACED
    global_connect
    set net $local
  }
  $term connect $net
  puts [format "clock tree: %s/A_CLK moved from %s to %s, %.0f um away" \
    [[$term getInst] getName] [$original getName] [$net getName] $distance]
}

# SRAM CLOCK OFFSET
# An SRAM more than 0.2 ns before the flops' mean, once a level's balance has
# moved the flops, gets a chain of its own, aimed at 0.05 ns before the mean.
proc balance_srams {} {
  set flop_mean [register_mean slow]
  set count 0
  dict for {pin corners} [sink_arrivals] {
    if {![is_sram_pin $pin]} continue
    set early [expr {$flop_mean - 0.05 - [dict get $corners slow]}]
    if {$early < 0.15} continue
    set term [[sta::sta_to_db_inst [$pin instance]] findITerm A_CLK]
    set stages [expr {max(1, round($early / 0.11))}]
    delay_chain [$term getNet] [list $term] sram_delay_$count $stages sg13g2_buf_2 loads
    puts [format "sram balance: %s %.3f ns early, %d stages" [get_full_name $pin] [expr {$early + 0.05}] $stages]
    incr count
  }
  if {$count} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# CLOCK TREE REPORT
# Insertion delay and skew over every flop and SRAM clock pin, at each loaded
# corner, and each SRAM's offset from the flops' mean.
proc report_clock_tree {name} {
  set arrivals [sink_arrivals]
  set lines {}
  set failures {}
  foreach corner $::env(CORNERS) {
    set flops {}
    set all {}
    dict for {pin corners} $arrivals {
      set time [dict get $corners $corner]
      lappend all $time
      if {![is_sram_pin $pin]} {
        lappend flops $time
      }
    }
    set flop_mean [mean $flops]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend lines [format "%-5s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns  flop mean %.3f ns" \
      $corner [llength $all] $low [mean $all] $high [expr {$high - $low}] $flop_mean]
    if {$corner eq "slow" && $high - $low >= 0.35} {
      lappend failures [format "skew at slow %.3f ns, limit 0.35" [expr {$high - $low}]]
    }
    dict for {pin corners} $arrivals {
      if {![is_sram_pin $pin]} continue
      set offset [expr {[dict get $corners $corner] - $flop_mean}]
      lappend lines [format "%-5s   %s at %.3f ns, %+.3f ns from the flops' mean" \
        $corner [sta::get_full_name $pin] [dict get $corners $corner] $offset]
      if {$offset < -0.2} {
        lappend failures [format "%s clocked %.3f ns early at %s, limit 0.2" [sta::get_full_name $pin] [expr {-$offset}] $corner]
      }
    }
  }
  set report $::env(BUILD_DIR)/reports/${name}_clock.rpt
  file mkdir [file dirname $report]
  set channel [open $report w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  foreach failure $failures {
    puts "clock tree: FAIL $failure"
    puts $channel "FAIL $failure"
  }
  close $channel
  return $failures
}

# SLACK REPORT
# Setup at slow, hold at both corners, with the worst paths.
proc report_slack {name} {
  set report $::env(BUILD_DIR)/reports/${name}_timing.rpt
  file mkdir [file dirname $report]
  set lines [list \
    [format "setup slow wns %.3f ns tns %.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]] \
    [format "setup fast wns %.3f ns tns %.3f ns" [sta::worst_slack -max -corner fast] [sta::total_negative_slack -max -corner fast]] \
    [format "hold  fast wns %.3f ns tns %.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]] \
    [format "hold  slow wns %.3f ns tns %.3f ns" [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]] \
    [format "standard cells %.0f um2" [standard_cell_area]]]
  set channel [open $report w]
  foreach line $lines {
    puts "$name: $line"
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Standard cells without fill, in um2.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# STAGE LOADING
# Parasitics are estimated before the SDC is read, because the port budgets
# pick their reference register by its clock arrival.
proc read_back_end {name} {
  read_corners
  read_db $::env(BUILD_DIR)/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_tree_constraints
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  set ::test_controls_free 1
  read_sdc $::tree_constraints

  # The flow leaves scan_en free so that shift paths get hold repair. Its
  # setup at the functional period is no requirement: func holds it at 0 and
  # scan_shift at 1 by case analysis, so neither mode times it as data.
  # Without this exception the partition's 3,660 scan enables fail setup by
  # up to 4 ns and stall repair_timing. Its hold is still repaired.
  set_false_path -setup -from [get_ports scan_en]
}

# The floorplan makes tracks on the cells' 0.48 x 0.42 um grid, which the
# kit's own tracks miss. Routing stops here if they are missing.
proc check_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
      error "no tracks on $layer"
    }
    set pitches [list [microns [lindex [$grid getGridPatternX 0] 2]] [microns [lindex [$grid getGridPatternY 0] 2]]]
    if {abs([lindex $pitches 0] - 0.48) > 1e-6 || abs([lindex $pitches 1] - 0.42) > 1e-6} {
      error "tracks on $layer have pitches $pitches, expected 0.48 x 0.42 um"
    }
  }
}


# LEAF SIZING
# A leaf driver whose sinks all arrive in the earliest band is made one size
# smaller, and one whose sinks all arrive in the latest band one size larger.
# A round that widens the skew is undone, and sizing stops there.
proc size_leaves {band rounds} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set skew [sink_skew]
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [sink_arrivals]
    set times [lmap {pin corners} $arrivals {dict get $corners slow}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set leaves {}
    dict for {pin corners} $arrivals {
      dict lappend leaves [get_full_name [$pin net]] [dict get $corners slow]
    }
    set swaps {}
    dict for {name times} $leaves {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} continue
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} continue
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index < 0} continue
      if {[tcl::mathfunc::max {*}$times] < $early + $band && $index > 0} {
        set size [lindex $sizes [expr {$index - 1}]]
      } elseif {[tcl::mathfunc::min {*}$times] > $late - $band && $index < [llength $sizes] - 1} {
        set size [lindex $sizes [expr {$index + 1}]]
      } else {
        continue
      }
      lappend swaps [list $driver [$driver getMaster]]
      $driver swapMaster [[ord::get_db] findMaster $size]
    }
    detailed_placement
    estimate_parasitics -placement
    set resized [sink_skew]
    puts [format "leaf sizing: round %d, %d drivers resized, skew %.3f to %.3f ns at slow" \
      $round [llength $swaps] $skew $resized]
    if {![llength $swaps]} break
    if {$resized >= $skew} {
      foreach swap $swaps {
        lassign $swap driver master
        $driver swapMaster $master
      }
      detailed_placement
      estimate_parasitics -placement
      puts "leaf sizing: round $round undone"
      break
    }
    set skew $resized
  }
}

proc sink_skew {} {
  set times [lmap {pin corners} [sink_arrivals] {dict get $corners slow}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# GLOBAL ROUTE
# A crowded Metal2 slows the detailed router on this kit, so global routing
# leaves most of Metal2 and half of Metal3 to it. A level can set its own
# shares and iteration count in flow/LEVEL/route_layers.tcl. Overflow that
# remains is left to the detailed router and reported by the caller.
proc level_global_route {args} {
  set metal3 0.5
  set upper 0.15
  set iterations 100
  set settings flow/$::env(DESIGN_NAME)/route_layers.tcl
  if {[file exists $settings]} {
    source $settings
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 $metal3
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $upper
  global_route -congestion_iterations $iterations -allow_congestion {*}$args
}

# Global-route cells still over capacity, from the congestion report. The
# router writes the report only when a cell is over capacity, so the caller
# deletes an old one first.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type: .* congestion$} [read $channel]]
  close $channel
  return $count
}

# DELAY CHAINS
# A chain stands at the net's driver, or with "loads" at the centre of its
# loads, so that the wire from the driver stays on the driver's strength. On
# run topz, leaf chains of sg13g2_buf_2 at the driver drove clock wires of
# 1.2 to 1.4 mm at 0.25 ns a stage instead of 0.10, and their sinks ended
# 0.2 to 0.3 ns after the latest sink that the balance aimed at.
# The last stage may be of a stronger master where it drives sinks.
proc delay_chain {net loads name count {master sg13g2_buf_2} {at driver} {last ""}} {
  set block [ord::get_db_block]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$at eq "loads"} {
    set xs {}
    set ys {}
    foreach term $loads {
      lassign [$term getAvgXY] ok load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
  } elseif {$driver eq ""} {
    lassign [[[ord::get_db_block] findBTerm clk] getFirstPinLocation] ok x y
  } else {
    lassign [$driver getAvgXY] ok x y
  }
  set chain $net
  for {set i 1} {$i <= $count} {incr i} {
    set stage_master [expr {$i == $count && $last ne "" ? $last : $master}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage_master] ${name}_$i]
    [$buffer findITerm A] connect $chain
    set chain [odb::dbNet_create $block ${name}_${i}_net]
    $chain setSigType CLOCK
    [$buffer findITerm X] connect $chain
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach term $loads {
    $term disconnect
    $term connect $chain
  }
}

# GATED BRANCHES
# Every top unit sits behind its own clock gate, and the tree builder balances
# each gated branch on its own. Each sink is traced back through buffers to
# its gate, or to the clk pin, and the arrivals are reported by group.
proc clock_group {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock tree: $master [$inst getName] on a clock path has no input A"
    }
    set net [$input getNet]
  }
  error "clock tree: no gate or root found above [[$term getInst] getName]"
}

proc gate_groups {{corner slow}} {
  set groups {}
  dict for {pin corners} [sink_arrivals] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_name [$pin port]]]
    dict lappend groups [clock_group $term] [dict get $corners $corner]
  }
  return $groups
}

proc report_gate_groups {} {
  dict for {group times} [gate_groups] {
    puts [format "clock groups: %-40s %5d sinks, min %.3f mean %.3f max %.3f ns at slow" \
      $group [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
}
