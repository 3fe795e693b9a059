# The block's views are written without the SDC's port drivers, so the flat
# figures are taken without them too.
set ::timing_view 1
source checks/flat_session.tcl

# NOMINAL TIMING
# The timer writes its models without the SDC's derates and clock
# uncertainty, so the flat figures are taken without them too. The chip's
# own derates and uncertainty apply to the model.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]

set sinks [clock_sinks]
if {[llength $unclocked]} {
  fail_check "timing model: clk does not reach [llength $unclocked] register clock pins, first [lindex $unclocked 0]"
}
set table $check_dir/timing_model_flat_${check_mode}_$check_corner.csv
set channel [open $table w]
puts $channel "kind,name,arrival_ns,slack_ns"

# INSERTION DELAY
# Earliest early arrival and latest late arrival over every flop and SRAM
# clock pin of both levels, as a chip would time its own registers against
# them.
set early [lmap {pin pair} $sinks {lindex $pair 0}]
set late [lmap {pin pair} $sinks {lindex $pair 1}]
puts $channel [format "insertion,min,%.4f," [tcl::mathfunc::min {*}$early]]
puts $channel [format "insertion,max,%.4f," [tcl::mathfunc::max {*}$late]]
puts $channel "sinks,[dict size $sinks],,"

# PERIOD AND OUTPUT LOAD
# The model's clock-to-output tables are read at the SDC's load, which must
# be the same on every output.
puts $channel [format "period,%.4f,," [get_property [get_clocks clk] period]]
set loads {}
foreach port [get_ports -filter "direction == output" *] {
  dict set loads [format "%.5f" [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]] 1
}
if {[dict size $loads] != 1} {
  fail_check "timing model: the outputs carry [dict size $loads] different loads, [dict keys $loads] pF"
}
puts $channel "load,[dict keys $loads],,"

# Arrival at clk itself, behind the driving cell that the SDC sets there
set driver [dict values [::clock_arrival::edges [lindex [[sta::find_pin clk] vertices] 0] rise max]]
if {![llength $driver]} {
  fail_check "timing model: no rising arrival at clk"
}
puts $channel [format "clock_driver,%.4f,," [expr {[tcl::mathfunc::max {*}$driver] * 1e9}]]

# PORTS
# Arrival and slack in ns at each data port along its worst slack path, both
# sides. A port with no constrained path on a side is written as untimed.
sta::find_requireds
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  set pin [sta::find_pin $name]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $channel "constant,$name,,"
    continue
  }
  foreach side {max min} {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || $path eq "" || abs([$path slack] * 1e9) > 1e6} {
      puts $channel "untimed_$side,$name,,"
      continue
    }
    puts $channel [format "%s_%s,%s,%.4f,%.4f" $direction $side $name \
      [expr {[$path arrival] * 1e9}] [expr {[$path slack] * 1e9}]]
    incr timed
  }
}
close $channel
if {!$timed} {
  fail_check "timing model: no port carries a constrained path in $check_mode at $check_corner"
}
puts "timing model: flat figures for $timed port sides in $check_mode at $check_corner written to $table"
