# THE TOP'S REPAIRS ON THE ROUTED WIRES
# Sourced by the top's electrical rounds (flow/redonda_eq/eco_rounds.tcl).
# The electrical rules of both levels come first; the level's own rules
# below balance the levels, the SRAMs and early leaves on the extracted
# wires, and pad the top's loads of partition outputs to the partition's
# output budget in every round, since the level balance moves the top's
# registers: on t18 the ECO stage's level stages put them 0.44 ns later, and
# the worst figure, -0.09 ns at slow and -0.19 ns at fast on the tree stage's
# database (estimated wires), was -0.31 and -0.26 ns in the flat check (run
# s20).
source flow/electrical.tcl
source flow/redonda_eq/output_budgets.tcl

# The tree stage's output budget cells keep their names: on t19 the first
# round's new cell took the name of one of them, and the stage stopped.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^output_budget_(\d+)$} [$inst getName] -> index] && $index >= $output_budget_cells} {
    set output_budget_cells [expr {$index + 1}]
  }
}

# LEVEL BALANCE ON THE ROUTED WIRES
# The tree's level balance runs on estimated wires. On run t17 the extracted
# tree put the partitions' registers 0.47 to 0.50 ns after the top's, against
# 0.06 ns estimated, because the top's own tree came out 0.29 ns faster than
# its estimate while the trunk to the partition pins agreed with it. The first
# two rounds measure the gap on the extracted wires and add stages ahead of
# the early side, at the clk pin for the top and ahead of the H for the
# partitions. A stage's delay is measured again in the second round.
source flow/redonda_eq/levels.tcl
set level_stage_delay {top 0.10 partitions 0.12}
set level_masters {top sg13g2_buf_16 partitions sg13g2_buf_8}
set level_last {}

proc repair_level_gap {} {
  set block [ord::get_db_block]
  lassign [level_arrivals slow] partitions top
  set gap [expr {$partitions - $top}]
  edit_note [format "round %d: partitions' registers at %.3f ns, top's at %.3f ns, gap %+.3f ns at slow" \
    $::electrical_round $partitions $top $gap]
  if {[llength $::level_last]} {
    lassign $::level_last side count previous
    set moved [expr {abs($previous - $gap)}]
    if {$moved > 0.01} {
      dict set ::level_stage_delay $side [expr {$moved / $count}]
    }
  }
  if {abs($gap) <= 0.05} return
  set side [expr {$gap > 0 ? "top" : "partitions"}]
  set count [expr {max(1, round(abs($gap) / [dict get $::level_stage_delay $side]))}]
  if {$side eq "top"} {
    set net [[$block findBTerm clk] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [[$block findInst clk_trunk_1] findITerm A]]
  } else {
    set net [$block findNet clk_partitions_net]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [[$block findInst clk_partitions] findITerm X]]
  }
  touch $net "level balance"
  delay_chain $net $loads level_${side}_$::electrical_round $count [dict get $::level_masters $side]
  incr ::new_cells $count
  set ::level_last [list $side $count $gap]
  edit_note [format "round %d: %d stages of %s (%.3f ns each) ahead of the %s" $::electrical_round $count \
    [dict get $::level_masters $side] [dict get $::level_stage_delay $side] $side]
}


# EARLY LEAVES ON THE ROUTED WIRES
# On t18 the reset synchronizer's two registers hung on a leaf that the tree's
# leaf balance could not delay enough on estimated wires, and arrived at
# 3.573 ns, 0.54 ns before the top's mean, which alone made 0.17 ns of the
# flat skew of 1.022 ns (run s20). In the first two rounds a leaf net whose
# registers arrive on average more than 0.3 ns before the top's mean gets
# stages of sg13g2_buf_2 ahead of its registers, aimed at 0.1 ns before the
# mean.
set early_chains 0
proc repair_early_leaves {} {
  set block [ord::get_db_block]
  set flop_mean [register_mean slow]
  set leaves {}
  dict for {pin corners} [sink_arrivals] {
    if {[is_sram_pin $pin]} continue
    dict lappend leaves [get_full_name [$pin net]] [list $pin [dict get $corners slow]]
  }
  dict for {name entries} $leaves {
    set early [expr {$flop_mean - [mean [lmap entry $entries {lindex $entry 1}]]}]
    if {$early <= 0.3} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no leaf net $name"
    }
    set terms [lmap entry $entries {
      set pin [lindex $entry 0]
      [sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]
    }]
    set count [expr {max(1, round(($early - 0.1) / 0.11))}]
    touch $net "early leaf"
    delay_chain $net $terms early_leaf_${::electrical_round}_$::early_chains $count sg13g2_buf_2 loads
    incr ::early_chains
    incr ::new_cells $count
    edit_note [format "round %d: leaf %s, %d registers %.3f ns before the top's mean, %d stages" \
      $::electrical_round $name [llength $terms] $early $count]
  }
}

# SETUP IN THE THIRD ROUND
# The electrical rules size cells for setup in the first two rounds only. On
# t24 the second round's sizing read -0.049 ns at slow on the first round's
# wires, so the top sizes once more on the second round's.
proc level_rules {round} {
  if {$round <= 2} {
    repair_level_gap
    repair_sram_clocks
    repair_early_leaves
  } else {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_routed_setup $masters
  }
  repair_output_budgets 1 1
}
