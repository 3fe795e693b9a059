# GATED BRANCHES
# The tree builder balances each gated branch on its own. On run e8 the metric
# units' branch (u_unit_gate) reached its registers 0.26 ns before the free
# registers that launch into them, on the partition's worst path (run s16).
# Every gated branch whose mean arrival at slow lies more than 0.05 ns before
# the target gets a chain of buffers ahead of its gate's clock pin, so that
# the whole branch moves and its gate's enable check with it.
#
# The target is the latest branch mean of the first round, held for the
# later rounds: aimed at the latest mean of each round, the balance of e9
# chased its own delays. The free registers are balanced to the same target,
# leaf by leaf: on e10 they arrived at 1.610 ns on average against 1.872 ns
# for the latest gated branch, and the metric units' term registers, free
# and fed from surv_valid, missed setup by 0.388 ns after the tree's repair,
# 0.32 ns of it in their early clock. A free leaf net whose sinks arrive on
# average more than 0.05 ns before the target gets a chain of sg13g2_buf_2
# ahead of its driver, or ahead of its sinks where the net also feeds the
# tree below it. Leaves with an SRAM clock pin are left out, and the SRAMs,
# attached to the tree before this balance, are balanced after it.
# The delay of a stage is measured again after each round.
proc free_leaves {} {
  set leaves {}
  dict for {pin corners} [sink_arrivals] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_name [$pin port]]]
    set net [$term getNet]
    dict lappend leaves [$net getName] [list $term [dict get $corners slow] [$inst getMaster]]
  }
  set free {}
  dict for {name entries} $leaves {
    set first [lindex $entries 0 0]
    if {[clock_group $first] ne "free"} continue
    if {[llength [lmap entry $entries {expr {[[lindex $entry 2] isBlock] ? 1 : [continue]}}]]} continue
    dict set free $name $entries
  }
  return $free
}

proc balance_levels {} {
  set block [ord::get_db_block]
  report_gate_groups
  set stage_delay 0.10
  set leaf_stage_delay 0.115
  set chains 0
  set target ""
  for {set round 1} {$round <= 3} {incr round} {
    set means {}
    dict for {group times} [gate_groups] {
      dict set means $group [mean $times]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values [dict remove $means free]]]
    }
    set delayed {}
    dict for {group mean} $means {
      if {$group eq "free" || $mean > $target - 0.05} continue
      set count [expr {max(1, round(($target - $mean) / $stage_delay))}]
      set gate [$block findInst $group]
      set clock [$gate findITerm CLK]
      delay_chain [$clock getNet] [list $clock] gate_delay_$chains $count sg13g2_buf_8 loads
      incr chains
      dict set delayed $group [list $mean $count]
      puts [format "gated branches: %s at %.3f ns against %.3f, %d stages" $group $mean $target $count]
    }
    set leaves_delayed {}
    set leaf_stages 0
    dict for {name entries} [free_leaves] {
      set times [lmap entry $entries {lindex $entry 1}]
      set leaf_mean [mean $times]
      if {$leaf_mean > $target - 0.05} continue
      set count [expr {round(($target - $leaf_mean) / $leaf_stage_delay)}]
      if {$count < 1} continue
      set net [$block findNet $name]
      set terms [lmap entry $entries {lindex $entry 0}]
      set input ""
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set input [[$term getInst] findITerm A]
        } else {
          incr loads
        }
      }
      if {$loads == [llength $terms] && $input ne "" && $input ne "NULL"} {
        delay_chain [$input getNet] [list $input] free_delay_$chains $count sg13g2_buf_2 loads
      } else {
        delay_chain $net $terms free_delay_$chains $count sg13g2_buf_2 loads sg13g2_buf_8
      }
      incr chains
      incr leaf_stages $count
      dict set leaves_delayed $name [list $terms $leaf_mean $count]
    }
    if {[dict size $leaves_delayed]} {
      puts [format "free leaves: round %d, %d leaves against %.3f ns, %d stages" $round \
        [dict size $leaves_delayed] $target $leaf_stages]
    }
    if {![dict size $delayed] && ![dict size $leaves_delayed]} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    if {[dict size $delayed]} {
      set moved {}
      dict for {group times} [gate_groups] {
        if {![dict exists $delayed $group]} continue
        lassign [dict get $delayed $group] before count
        lappend moved [expr {([mean $times] - $before) / $count}]
      }
      set stage_delay [expr {max(0.03, [mean $moved])}]
      puts [format "gated branches: round %d, %.3f ns a stage at slow" $round $stage_delay]
    }
    if {[dict size $leaves_delayed]} {
      set moved {}
      dict for {name entry} $leaves_delayed {
        lassign $entry terms before count
        set now [mean [lmap term $terms {dict get [clock_arrival [sta_pin $term]] slow}]]
        lappend moved [expr {($now - $before) / $count}]
      }
      set leaf_stage_delay [expr {max(0.03, [mean $moved])}]
      puts [format "free leaves: round %d, %.3f ns a stage at slow" $round $leaf_stage_delay]
    }
  }
  report_gate_groups
  balance_srams
  return {}
}
