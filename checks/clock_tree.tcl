source checks/flat_session.tcl

set insertion_limit 5.1
set skew_limit 0.7
set sinks [clock_sinks]
if {[llength $unclocked]} {
  fail_check "clock tree: clk does not reach [llength $unclocked] register clock pins, first [lindex $unclocked 0]"
}

# WHOLE TREE
set all [lmap {pin times} $sinks {midpoint $times}]
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
set lines [list [format "clock tree %s: %d sinks, insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.2f)" \
  $check_corner [llength $all] [tcl::mathfunc::min {*}$all] $insertion $insertion_limit $skew $skew_limit]]

# SKEW WITHIN EACH TREE
# The plan's split, reported as figures: 0.35 ns within a tree, SRAMs at most
# 0.2 ns early against their tree's flops.
set flop_means {}
foreach tree [concat top $partitions] {
  set times {}
  set flops {}
  dict for {pin pair} $sinks {
    if {[tree_of $pin] ne $tree} continue
    lappend times [midpoint $pair]
    if {![is_sram $pin]} {
      lappend flops [midpoint $pair]
    }
  }
  if {![llength $flops]} {
    fail_check "clock tree: no flop of $tree is clocked"
  }
  dict set flop_means $tree [mean $flops]
  lappend lines [format "  %-10s %5d sinks, %.3f to %.3f ns, skew %.3f ns (plan 0.35), flop mean %.3f ns" \
    $tree [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [dict get $flop_means $tree]]
}

set srams 0
dict for {pin pair} $sinks {
  if {![is_sram $pin]} continue
  incr srams
  set offset [expr {[midpoint $pair] - [dict get $flop_means [tree_of $pin]]}]
  lappend lines [format "  SRAM %-58s %.3f ns, %+.3f ns from its tree's flops (plan -0.2 at most early)%s" \
    [get_full_name $pin] [midpoint $pair] $offset [expr {$offset < -0.2 ? ", over" : ""}]]
}
if {$srams != 12} {
  fail_check "clock tree: $srams SRAM clock pins are clocked, expected 12"
}

# SKEW BETWEEN THE LEVELS
# Registers on boundary paths, the partition's own against the top's, for
# every data pin of each partition.
proc registers_of {pins} {
  set names {}
  foreach pin $pins {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

set sink_by_instance {}
dict for {pin pair} $sinks {
  dict set sink_by_instance [get_full_name [$pin instance]] [midpoint $pair]
}

foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[regexp {/(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set inner [dict merge [registers_of [get_fanout -from $inputs -endpoints_only -flat]] \
    [registers_of [get_fanin -to $outputs -startpoints_only -flat]]]
  set outer [dict merge [registers_of [get_fanin -to $inputs -startpoints_only -flat]] \
    [registers_of [get_fanout -from $outputs -endpoints_only -flat]]]
  foreach side {inner outer} {
    set times {}
    foreach name [dict keys [set $side]] {
      if {[dict exists $sink_by_instance $name]} {
        lappend times [dict get $sink_by_instance $name]
      }
    }
    if {![llength $times]} {
      fail_check "clock tree: no clocked register on the $side side of $partition's ports"
    }
    set $side $times
  }
  set low [tcl::mathfunc::min {*}$inner {*}$outer]
  set high [tcl::mathfunc::max {*}$inner {*}$outer]
  lappend lines [format "  %-10s port registers: own %d at %.3f to %.3f ns, top %d at %.3f to %.3f ns, means %+.3f ns apart, spread %.3f ns (plan 0.15)" \
    $partition [llength $inner] [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner] \
    [llength $outer] [tcl::mathfunc::min {*}$outer] [tcl::mathfunc::max {*}$outer] \
    [expr {[mean $outer] - [mean $inner]}] [expr {$high - $low}]]
}

set report $check_dir/clock_tree_$check_corner.rpt
set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel

if {$insertion > $insertion_limit || $skew > $skew_limit} {
  puts [format "FAIL clock tree at %s: insertion %.3f ns, skew %.3f ns" $check_corner $insertion $skew]
  exit 1
}
puts [format "PASS clock tree at %s: insertion %.3f ns, skew %.3f ns" $check_corner $insertion $skew]
