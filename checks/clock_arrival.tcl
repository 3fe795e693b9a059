source checks/flat_session.tcl

set sinks [clock_sinks]
set rows {}

# PARTITION CLOCK PINS
# A pin inside the hierarchy has no timing node, so the arrival is taken at
# the first cell input behind it, which includes the partition's own short
# wire from the pin.
foreach partition $partitions {
  set pin [get_pins $partition/clk]
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string match $partition/* [get_full_name $other]]} {
      lappend loads $other
    }
  }
  $pins finish
  if {![llength $loads]} {
    fail_check "clock arrival: nothing inside $partition is driven from its clk pin"
  }
  set early {}
  set late {}
  foreach load $loads {
    set vertex [lindex [$load vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise min] { lappend early [expr {$time * 1e9}] }
    dict for {key time} [::clock_arrival::edges $vertex rise max] { lappend late [expr {$time * 1e9}] }
  }
  if {![llength $early] || ![llength $late]} {
    fail_check "clock arrival: no clock arrival behind $partition/clk"
  }
  lappend rows [list $partition/clk partition [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# SRAM CLOCK PINS
dict for {pin pair} $sinks {
  if {[is_sram $pin]} {
    lappend rows [list [get_full_name $pin] [get_property [$pin instance] ref_name] {*}$pair]
  }
}
if {[llength $rows] != 16} {
  fail_check "clock arrival: [llength $rows] rows, expected 4 partition pins and 12 SRAM pins"
}

# TABLE
set table $check_dir/clock_arrival_$check_corner.csv
set channel [open $table w]
puts $channel "pin,cell,corner,early_ns,late_ns,mean_ns"
puts [format "%-58s %-32s %8s %8s %8s" pin cell early late mean]
foreach row [lsort -index 0 $rows] {
  lassign $row name cell early late
  set mean [expr {($early + $late) / 2.0}]
  puts $channel [format "%s,%s,%s,%.4f,%.4f,%.4f" $name $cell $corner_name $early $late $mean]
  puts [format "%-58s %-32s %8.3f %8.3f %8.3f" $name $cell $early $late $mean]
}
close $channel
puts "PASS clock arrival table at $check_corner written to $table"
