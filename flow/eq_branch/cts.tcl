# GATED BRANCHES
# The tree builder balances each gated branch on its own. On run e8 the metric
# units' branch (u_unit_gate) reached its registers 0.26 ns before the free
# registers that launch into them, on the partition's worst path (run s16).
# Every gated branch whose mean arrival at slow lies more than 0.05 ns before
# the latest branch's mean gets a chain of buffers ahead of its gate's clock
# pin, so that the whole branch moves and its gate's enable check with it.
# The delay of a stage is measured again after each round.
proc balance_levels {} {
  report_gate_groups
  set stage_delay 0.10
  set chains 0
  for {set round 1} {$round <= 3} {incr round} {
    set means {}
    dict for {group times} [gate_groups] {
      dict set means $group [mean $times]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set delayed {}
    dict for {group mean} $means {
      if {$group eq "free" || $mean > $target - 0.05} continue
      set count [expr {max(1, round(($target - $mean) / $stage_delay))}]
      set gate [[ord::get_db_block] findInst $group]
      set clock [$gate findITerm CLK]
      delay_chain [$clock getNet] [list $clock] gate_delay_$chains $count sg13g2_buf_8 loads
      incr chains
      dict set delayed $group [list $mean $count]
      puts [format "gated branches: %s at %.3f ns against %.3f, %d stages" $group $mean $target $count]
    }
    if {![dict size $delayed]} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set moved {}
    dict for {group times} [gate_groups] {
      if {![dict exists $delayed $group]} continue
      lassign [dict get $delayed $group] before count
      lappend moved [expr {([mean $times] - $before) / $count}]
    }
    set stage_delay [expr {max(0.03, [mean $moved])}]
    puts [format "gated branches: round %d, %.3f ns a stage at slow" $round $stage_delay]
  }
  report_gate_groups
  return {}
}
