# The partition's registers on average at a corner: the view's earliest clock
# tree path plus the mean's offset above the earliest sink in the partition's
# own final clock report. The midpoint of the view's earliest and latest
# paths, used up to run t17, lay 0.1 ns under the mean that flat timing gave
# (1.389 against 1.484 ns at slow).
proc view_insertion {corner} {
  set views [lsearch -all -inline $::env([string toupper $corner]_LIB_FILES) */eq_branch_$corner.lib]
  if {[llength $views] != 1} {
    error "no partition view for the $corner corner"
  }
  set channel [open [lindex $views 0]]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> earliest]} {
    error "the partition view [lindex $views 0] has no clock tree path on clk"
  }
  set report build/eq_branch/reports/final_clock.rpt
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern "(?n)^$corner +sinks +\\d+ +insertion min (\\S+) mean (\\S+) "
  if {![regexp $pattern $text -> low mean]} {
    error "$report has no $corner insertion line"
  }
  return [expr {$earliest + $mean - $low}]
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
