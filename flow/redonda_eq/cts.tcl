# PARTITION CLOCK PINS
# The partitions are taken off the clock net while the tree builder grows
# the top's own tree, gated branches included, from the clk pin. They are
# then fed by a trunk and an H of their own, built after the tree.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "eq_branch"} {
    set term [$inst findITerm clk]
    lappend partition_pins $term
    $term disconnect
  }
}
if {[llength $partition_pins] != 4} {
  error "expected 4 partition clk pins, found [llength $partition_pins]"
}

# TRUNK AND H
# The trunk runs from the clk pin on the west edge along the band's
# centreline to the block's centre, where an H splits to the pin columns of
# the west and east partitions. A buffer stands every 200 um.
set trunk_step 200.0

proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

proc clock_run {name input from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $i / double($count)}]
    set net [clock_buffer ${name}_$i $net $x $y]
  }
  return $net
}

proc level_tree {} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  lassign [$clock_port getFirstPinLocation] ok pin_x pin_y
  set centreline [microns $pin_y]
  set centre_x [expr {[microns [[$block getDieArea] dx]] / 2}]

  set trunk [clock_run clk_trunk [$clock_port getNet] [microns $pin_x] $centreline $centre_x $centreline]
  set partition_root [clock_buffer clk_partitions $trunk $centre_x $centreline]
  foreach side {west east} {
    set column {}
    foreach term $::partition_pins {
      lassign [$term getAvgXY] ok x y
      if {($side eq "west") == ([microns $x] < $centre_x)} {
        lappend column $term
      }
    }
    if {[llength $column] != 2} {
      error "expected 2 partition clk pins on the $side side, found [llength $column]"
    }
    lassign [[lindex $column 0] getAvgXY] ok x y
    set arm [clock_run clk_$side $partition_root $centre_x $centreline [microns $x] $centreline]
    foreach term $column {
      lassign [$term getAvgXY] ok x y
      set toward [expr {[microns $y] > $centreline ? -5.0 : 5.0}]
      set branch [clock_run clk_[[$term getInst] getName] $arm [microns $x] $centreline [microns $x] [expr {[microns $y] + $toward}]]
      $term connect $branch
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# LEVEL BALANCE
# After the tree, the top's registers are moved to within 0.15 ns of the
# partitions' registers, whose arrival is the partition clk pin's plus the
# insertion delay that the partition's view gives. A chain of buffers goes
# ahead of whichever side arrives early.
proc delay_chain {net loads name count} {
  set block [ord::get_db_block]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    lassign [[[ord::get_db_block] findBTerm clk] getFirstPinLocation] ok x y
  } else {
    lassign [$driver getAvgXY] ok x y
  }
  set chain $net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_$i]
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

# Insertion delay of the partition's view at a corner, midway between its
# earliest and latest register, from the view's clock tree path arcs.
proc view_insertion {corner} {
  set views [lsearch -all -inline $::env([string toupper $corner]_LIB_FILES) */eq_branch_$corner.lib]
  if {[llength $views] != 1} {
    error "no partition view for the $corner corner"
  }
  set channel [open [lindex $views 0]]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> earliest latest]} {
    error "the partition view [lindex $views 0] has no clock tree path on clk"
  }
  return [expr {($earliest + $latest) / 2}]
}

# Mean arrival of the partitions' registers and of the top's at a corner.
proc level_arrivals {{corner slow}} {
  set insertion [view_insertion $corner]
  set partitions {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "eq_branch"} continue
    set arrival [clock_arrival [sta_pin [$inst findITerm clk]]]
    lappend partitions [expr {[dict get $arrival $corner] + $insertion}]
  }
  return [list [mean $partitions] [register_mean $corner]]
}

proc balance_levels {} {
  set block [ord::get_db_block]
  # A sg13g2_buf_2 stage of the chain adds about 0.11 ns at slow. The figure
  # is measured again after each round.
  set stage_delay 0.11
  set previous {}
  for {set round 1} {$round <= 4} {incr round} {
    lassign [level_arrivals] partitions top
    set gap [expr {$partitions - $top}]
    puts [format "level balance: partitions' registers at %.3f ns, top's at %.3f ns, gap %+.3f ns" $partitions $top $gap]
    if {[llength $previous]} {
      set moved [expr {abs($gap - $previous)}]
      if {$moved > 0.01} {
        set stage_delay [expr {$moved / $count}]
      }
    }
    if {abs($gap) <= 0.1} break
    set previous $gap
    set count [expr {max(1, round(abs($gap) / $stage_delay))}]
    if {$gap > 0} {
      set net [[$block findBTerm clk] getNet]
      set trunk [[$block findInst clk_trunk_1] findITerm A]
      set loads [lsearch -all -inline -not -exact [$net getITerms] $trunk]
      delay_chain $net $loads balance_top_$round $count
    } else {
      set net [$block findNet clk_partitions_net]
      delay_chain $net [lsearch -all -inline -not -exact [$net getITerms] [[$block findInst clk_partitions] findITerm X]] balance_partitions_$round $count
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set failures {}
  foreach corner $::env(CORNERS) {
    lassign [level_arrivals $corner] partitions top
    set gap [expr {$partitions - $top}]
    puts [format "level balance: %s, partitions' registers at %.3f ns, top's at %.3f ns, gap %+.3f ns" $corner $partitions $top $gap]
    if {abs($gap) > 0.15} {
      lappend failures [format "partition and top registers %.3f ns apart at %s, limit 0.15" [expr {abs($gap)}] $corner]
    }
  }
  return $failures
}
