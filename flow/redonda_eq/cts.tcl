# CLOCK WIRES
# The platform estimates clock wires at 2.49 ohm/um and 0.145 fF/um. On run
# t10 the top's routed clock nets, extracted, had 0.186 fF/um over all
# 246 mm of them (routed 10% longer than their pins' half perimeter), and
# 1.12 ohm/um over the nets longer than 300 um, which run on Metal3 to
# Metal5 and carry most of the wire delay. With the platform's figures the
# tree's long wires were estimated slow, its mean insertion came out 3.97 ns
# against 3.39 ns extracted, and a level balance made on the estimate left
# the partitions' registers 0.6 ns after the top's. The tree, its balance
# and the hold repair of this stage use the extracted figures, with 10% for
# the detour: 1.2 ohm/um and 0.20 fF/um.
set_wire_rc -clock -resistance 1.2e-3 -capacitance 2.0e-4
estimate_parasitics -placement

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

proc clock_run {name input from_x from_y to_x to_y {step ""}} {
  if {$step eq ""} {
    set step $::trunk_step
  }
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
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
# partition's own insertion delay (flow/redonda_eq/levels.tcl). A chain of
# buffers goes ahead of whichever side arrives early.
source flow/redonda_eq/levels.tcl

# TREE DRIVE
# On the 4.2 mm band the tree builder left sg13g2_buf_4 drivers on wires of
# 650 um (0.69 ns), and a gate cell (sg13g2_slgcp_1) driving its branch's
# first buffers 300 um away (0.65 ns). Every weaker clock buffer is made a
# sg13g2_buf_8, and each gate gets a sg13g2_buf_16 at its output.
proc strengthen_tree {} {
  set block [ord::get_db_block]
  set stronger [[ord::get_db] findMaster sg13g2_buf_8]
  set tree {}
  dict for {pin corners} [sink_arrivals] {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]] getNet]
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [dict exists $tree [$driver getName]]} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      dict set tree [$driver getName] $driver
      set net [$input getNet]
    }
  }
  set resized 0
  dict for {name inst} $tree {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    $inst swapMaster $stronger
    incr resized
  }
  set buffered 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
    set term [$gate findITerm GCLK]
    set branch [$term getNet]
    set name gate_drive_$buffered
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    $term disconnect
    $term connect $local
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    [$buffer findITerm A] connect $local
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "tree drive: $resized clock buffers made sg13g2_buf_8, $buffered gate outputs buffered"
}

# LEAF BALANCE
# Each leaf net whose sinks arrive on average more than a window before the
# latest sink gets a chain of sg13g2_buf_2, sized from that mean. A chain
# delays the whole leaf, so it is cut short where the leaf's own latest sink
# would pass the latest sink of the tree: on run topx (the band of 495 um)
# chains sized from the mean alone moved the latest sink from 3.93 to
# 4.34 ns in two rounds and left 0.74 ns of skew. On a net that feeds only
# sinks the chain goes ahead of the net's driver. On a net that also feeds
# further tree buffers or a clock gate it drives the net's sinks alone, since
# a chain ahead of the driver would delay the leaves below it twice (on run
# topz, a gate's branch behind such a chain ended 0.6 ns after the rest). The delay of a stage
# is measured again after each round, and a round that makes the latest sink
# more than 0.15 ns later stops the balance.
# The value below which a share of the values lie. The balance aims at the
# 99th percentile of the sinks and the trim measures from the 1st: on run
# topx (t11's placement) the latest sink alone set the target, 688 leaves took
# 2,528 stages, and one early detector leaf then made the trim take 687 of
# them out again.
proc percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(floor($share * [llength $sorted])))}]
  return [lindex $sorted $index]
}

proc balance_leaf_nets {window rounds} {
  set block [ord::get_db_block]
  set stage_delay 0.115
  set previous_latest 1e9
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves {}
    set sinks {}
    dict for {pin corners} [sink_arrivals] {
      set name [get_full_name [$pin net]]
      dict lappend leaves $name [dict get $corners slow]
      dict lappend sinks $name [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
    }
    set latest [percentile [concat {*}[dict values $leaves]] 0.99]
    if {$latest > $previous_latest + 0.15} {
      puts [format "leaf balance: the latest sink moved from %.3f to %.3f ns, stopped" $previous_latest $latest]
      break
    }
    set previous_latest $latest
    set target [expr {$latest - 0.5 * $window}]
    set chains 0
    set stages 0
    set moved {}
    dict for {name times} $leaves {
      set count [expr {round(($target - [mean $times]) / $stage_delay)}]
      set room [expr {int(floor(($latest - [tcl::mathfunc::max {*}$times]) / $stage_delay))}]
      set count [expr {min($count, $room)}]
      if {[mean $times] >= $latest - $window || $count < 1} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set input ""
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set input [[$term getInst] findITerm A]
        } else {
          incr loads
        }
      }
      set feeds_tree [expr {$loads > [llength [dict get $sinks $name]]}]
      if {!$feeds_tree && $input ne "" && $input ne "NULL"} {
        delay_chain [$input getNet] [list $input] leaf_delay_${round}_$chains $count sg13g2_buf_2 loads
      } else {
        # On run s7, 29 of the 43 clock pins over 150 ps at typical hung on
        # the last sg13g2_buf_2 of such a chain, 6 or 7 sinks each.
        delay_chain $net [dict get $sinks $name] leaf_delay_${round}_$chains $count sg13g2_buf_2 loads sg13g2_buf_8
      }
      dict set moved [list $round $chains] [list [dict get $sinks $name] [mean $times] $count]
      incr chains
      incr stages $count
    }
    puts [format "leaf balance: round %d, latest sink %.3f ns, %d leaves delayed by %d stages" $round $latest $chains $stages]
    if {!$chains} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set arrivals [sink_arrivals]
    set gains {}
    dict for {key entry} $moved {
      lassign $entry terms before count
      set now [mean [lmap term $terms {dict get [clock_arrival [sta_pin $term]] slow}]]
      lappend gains [expr {($now - $before) / $count}]
    }
    set stage_delay [mean $gains]
    puts [format "leaf balance: %.3f ns a stage at slow" $stage_delay]
  }
}

# LATE LEAVES
# The tree builder can leave a leaf far from the rest of its branch: on run
# topx (t11's placement) the leaf of u_detector/energy_psk[1] stood 1.2 mm
# east of the detector's other leaves at the end of six levels and a 1.2 mm
# wire, and arrived 0.45 ns after every other sink, which alone made 0.45 ns
# of the tree's 0.61 ns of skew. A leaf whose latest sink ends more than a
# margin after the mean of its branch's sinks is fed instead from its gate's
# output buffer, or on the free branch from the first buffer below clk, by a run of sg13g2_buf_16 every
# 300 um straight to the leaf's driver; the leaf balance that follows pads it if it then
# comes early.
proc gate_root_net {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match gate_drive_* [$driver getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    # A free branch's root is the net of the first buffer below the clk pin.
    set above [$input getNet]
    set fed 0
    foreach term [$above getITerms] {
      if {[$term isOutputSignal]} {
        set fed 1
      }
    }
    if {!$fed} {
      return $net
    }
    set net $above
  }
  return ""
}

proc retap_late_leaves {margin} {
  set block [ord::get_db_block]
  set leaves {}
  set leaf_group {}
  set groups {}
  dict for {pin corners} [sink_arrivals] {
    set leaf [get_full_name [$pin net]]
    set group [clock_group [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]]
    dict lappend leaves $leaf [dict get $corners slow]
    dict set leaf_group $leaf $group
    dict lappend groups $group [dict get $corners slow]
  }
  set retapped 0
  dict for {name times} $leaves {
    set group [dict get $leaf_group $name]
    set limit [expr {[mean [dict get $groups $group]] + $margin}]
    if {[tcl::mathfunc::max {*}$times] <= $limit} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} continue
    set root [gate_root_net [$input getNet]]
    if {$root eq "" || $root eq [$input getNet]} continue
    set root_driver ""
    foreach term [$root getITerms] {
      if {[$term isOutputSignal]} {
        set root_driver $term
      }
    }
    lassign [$root_driver getAvgXY] ok from_x from_y
    lassign [$input getAvgXY] ok to_x to_y
    set chain [clock_run late_leaf_$retapped $root [microns $from_x] [microns $from_y] [microns $to_x] [microns $to_y] 300.0]
    $input disconnect
    $input connect $chain
    puts [format "late leaves: %s (latest %.3f ns, limit %.3f) fed from %s" $name       [tcl::mathfunc::max {*}$times] $limit [$root getName]]
    incr retapped
  }
  puts "late leaves: $retapped leaves fed from their gate"
  if {$retapped} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# LEAF TRIM
# A chain's stages can cost more than the mean that sized it, where its first
# stage takes a slow edge off a long wire: on run t9 a detector leaf of two
# flops ended at 4.49 ns against a latest sink of 4.10 ns before the chains,
# and at 4.30 ns after leaf sizing, which alone made 0.43 ns of skew. Each
# leaf whose latest sink ends more than a window after the earliest sink
# loses one stage of the chain above it, nearest its loads, in each of a few
# rounds, and the arrivals are measured again after each round.
proc leaf_chain_stage {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match leaf_delay_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc trim_leaf_chains {window rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves {}
    set all {}
    dict for {pin corners} [sink_arrivals] {
      dict lappend leaves [get_full_name [$pin net]] [dict get $corners slow]
      lappend all [dict get $corners slow]
    }
    set limit [expr {[percentile $all 0.01] + $window}]
    set removed 0
    dict for {name times} $leaves {
      if {[tcl::mathfunc::max {*}$times] <= $limit} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set stage [leaf_chain_stage $net]
      if {$stage eq ""} continue
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$output getITerms] [$stage findITerm X]]
      set stage_master [$stage getMaster]
      odb::dbInst_destroy $stage
      foreach term $loads {
        $term disconnect
        $term connect $input
      }
      odb::dbNet_destroy $output
      # The stage before takes over the removed one's loads and its master.
      foreach term [$input getITerms] {
        set previous [$term getInst]
        if {[$term isOutputSignal] && [string match leaf_delay_* [$previous getName]]} {
          $previous swapMaster $stage_master
        }
      }
      incr removed
    }
    puts [format "leaf trim: round %d, latest sink %.3f ns against a limit of %.3f ns, %d chain stages removed" \
      $round [tcl::mathfunc::max {*}$all] $limit $removed]
    if {!$removed} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

proc balance_levels {} {
  set block [ord::get_db_block]
  report_gate_groups
  strengthen_tree
  retap_late_leaves 0.25
  balance_leaf_nets 0.30 3
  trim_leaf_chains 0.30 3
  balance_srams
  report_gate_groups
  # The top's chain starts at the clk pin and drives the long wire to the
  # tree's root, so it is built of sg13g2_buf_16. The partitions' chain
  # feeds the H at the centre and is built of sg13g2_buf_8. Each side's
  # delay per stage is measured again after a round on that side.
  set masters {top sg13g2_buf_16 partitions sg13g2_buf_8}
  set stage_delay {top 0.12 partitions 0.12}
  for {set round 1} {$round <= 4} {incr round} {
    lassign [level_arrivals] partitions top
    set gap [expr {$partitions - $top}]
    puts [format "level balance: partitions' registers at %.3f ns, top's at %.3f ns, gap %+.3f ns" $partitions $top $gap]
    if {$round > 1} {
      set moved [expr {abs($gap - $previous)}]
      if {$moved > 0.01} {
        dict set stage_delay $side [expr {$moved / $count}]
      }
    }
    if {abs($gap) <= 0.08} break
    set previous $gap
    set side [expr {$gap > 0 ? "top" : "partitions"}]
    set count [expr {max(1, round(abs($gap) / [dict get $stage_delay $side]))}]
    if {$side eq "top"} {
      set net [[$block findBTerm clk] getNet]
      set trunk [[$block findInst clk_trunk_1] findITerm A]
      set loads [lsearch -all -inline -not -exact [$net getITerms] $trunk]
    } else {
      set net [$block findNet clk_partitions_net]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [[$block findInst clk_partitions] findITerm X]]
    }
    delay_chain $net $loads balance_${side}_$round $count [dict get $masters $side]
    puts [format "level balance: %d stages ahead of the %s" $count $side]
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set failures {}
  foreach corner $::env(CORNERS) {
    lassign [level_arrivals $corner] partitions top
    set gap [expr {$partitions - $top}]
    puts [format "level balance: %s, partitions' registers at %.3f ns, top's at %.3f ns, gap %+.3f ns" $corner $partitions $top $gap]
    # The budget holds at the slow corner, like every skew target. The top's
    # trunk is mostly wire and the partitions' trees mostly cells, so the
    # fast corner's gap is reported only.
    if {$corner eq "slow" && abs($gap) > 0.15} {
      lappend failures [format "partition and top registers %.3f ns apart at %s, limit 0.15" [expr {abs($gap)}] $corner]
    }
  }
  return $failures
}

# OUTPUT BUDGETS
# After the stage's hold repair, the top's loads of partition outputs are
# padded to the partition's output budget (flow/redonda_eq/output_budgets.tcl).
source flow/redonda_eq/output_budgets.tcl
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  flow_repair_timing {*}$args
  if {"-hold" in $args} {
    repair_output_budgets 2
  }
}
