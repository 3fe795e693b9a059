source checks/flat_session.tcl

# BUDGETS FROM THE PARTITION'S SDC
# The SDC is evaluated in a child interpreter whose constraint commands only
# record their values, so the budget follows any change to the file.
proc sdc_values {path} {
  set child [interp create]
  $child eval {
    set ::recorded {}
    proc record {command arguments} {
      set values {}
      foreach side {-max -min -setup -hold -period} {
        set at [lsearch -exact $arguments $side]
        if {$at >= 0} {
          dict set values $side [lindex $arguments [expr {$at + 1}]]
        }
      }
      foreach word $arguments {
        if {[string is double -strict $word]} {
          dict set values value $word
        }
      }
      lappend ::recorded [list $command $values]
    }
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
      proc $command args [format {record %s $args} $command]
    }
    foreach command {set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
                     set_max_delay set_false_path} {
      proc $command args {}
    }
    foreach command {get_ports get_clocks all_inputs all_outputs} {
      proc $command args {return port}
    }
    proc at_mean_arrival {clock} {return [list -clock $clock]}
  }
  $child eval [list set ::sdc_file $path]
  if {[catch {$child eval {
    set text [read [set channel [open $::sdc_file]]]
    close $channel
    eval [regsub -line -all {^source .*$} $text {}]
  }} message]} {
    interp delete $child
    fail_check "port budgets: $path cannot be read: $message"
  }
  set recorded [$child eval {set ::recorded}]
  interp delete $child
  set found {}
  foreach entry $recorded {
    lassign $entry command values
    switch $command {
      create_clock { dict set found period [dict get $values -period] }
      set_clock_uncertainty {
        foreach side {-setup -hold} {
          if {[dict exists $values $side]} {
            dict set found uncertainty$side [dict get $values value]
          }
        }
      }
      set_input_delay - set_output_delay {
        foreach side {-max -min} {
          if {[dict exists $values $side]} {
            dict set found [string map {set_ "" _delay ""} $command]$side [dict get $values $side]
          }
        }
      }
    }
  }
  foreach key {period uncertainty-setup uncertainty-hold input-max input-min output-max output-min} {
    if {![dict exists $found $key]} {
      fail_check "port budgets: $path sets no $key"
    }
  }
  return $found
}

set budget [sdc_values constraints/eq_branch.sdc]
set top_values [sdc_values $mode_sdc]
foreach key {period uncertainty-setup uncertainty-hold} {
  if {[dict get $budget $key] != [dict get $top_values $key]} {
    fail_check "port budgets: $key is [dict get $budget $key] in the partition and [dict get $top_values $key] at the top"
  }
}
set period [dict get $budget period]
set setup_uncertainty [dict get $budget uncertainty-setup]
set hold_uncertainty [dict get $budget uncertainty-hold]
puts [format "port budgets: outside of the partition, input %.3f to %.3f ns, output %.3f to %.3f ns" \
  [dict get $budget input-min] [dict get $budget input-max] [dict get $budget output-min] [dict get $budget output-max]]

# REFERENCE
# The partition's budgets count from the mean clock arrival at its flops,
# taken late for the maximum and early for the minimum, as the reference
# register's arrival is in the partition's own timing.
set reference {}
if {$ideal_clocks} {
  puts "port budgets: ideal clocks, so every reference is 0 (a preview, not sign-off)"
  foreach partition $partitions {
    dict set reference $partition {0.0 0.0}
  }
} else {
  set sinks [clock_sinks]
}
foreach partition [expr {$ideal_clocks ? {} : $partitions}] {
  set early {}
  set late {}
  dict for {pin pair} $sinks {
    if {[tree_of $pin] eq $partition && ![is_sram $pin]} {
      lappend early [lindex $pair 0]
      lappend late [lindex $pair 1]
    }
  }
  dict set reference $partition [list [mean $early] [mean $late]]
}

# {arrival slack} in ns at a leaf pin, along its worst slack path. The worst
# arrival path is not kept at every register input, so it is not used.
proc pin_timing {pin side} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set slack [expr {[$path slack] * 1e9}]
  if {abs($slack) > 1e6} {
    return {}
  }
  return [list [expr {[$path arrival] * 1e9}] $slack]
}

sta::find_requireds

# TOP'S PART OF EACH BOUNDARY PATH
#   input:  arrival at the first cell behind the pin, less the reference
#   output: T - uncertainty + reference - arrival at the partition's driver
#           - slack at the top's load (setup), and for hold
#           reference - arrival + slack + uncertainty
# Both count the partition's own wire between pin and cell against the top.
set failures {}
set lines {}
foreach partition $partitions {
  lassign [dict get $reference $partition] reference_early reference_late
  set worst {input-max -1e9 input-min 1e9 output-max -1e9 output-min 1e9}
  set where {}
  set checked 0
  set untimed {}
  set unused {}
  set skipped 0
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
    set direction [get_property $pin direction]
    set inside {}
    set outside {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf]} continue
      if {[string match $partition/* [get_full_name $other]]} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    $pins finish
    set figures {}
    if {$direction eq "input"} {
      foreach load $inside {
        if {![$load is_load]} continue
        set late [pin_timing $load max]
        set early [pin_timing $load min]
        if {$late eq "" || $early eq ""} {
          incr skipped
          continue
        }
        lappend figures input-max [expr {[lindex $late 0] - $reference_late}]
        lappend figures input-min [expr {[lindex $early 0] - $reference_early}]
      }
    } else {
      set drivers [lmap other $inside {expr {[$other is_driver] ? $other : [continue]}}]
      if {[llength $drivers] != 1} {
        fail_check "port budgets: $name has [llength $drivers] drivers inside"
      }
      if {![llength [lmap other $outside {expr {[$other is_load] ? $other : [continue]}}]]} {
        lappend unused $name
        continue
      }
      set driver_late [pin_timing [lindex $drivers 0] max]
      set driver_early [pin_timing [lindex $drivers 0] min]
      foreach load $outside {
        if {![$load is_load]} continue
        set late [pin_timing $load max]
        set early [pin_timing $load min]
        if {$late eq "" || $early eq "" || $driver_late eq "" || $driver_early eq ""} {
          incr skipped
          continue
        }
        lappend figures output-max [expr {$period - $setup_uncertainty + $reference_late - [lindex $driver_late 0] - [lindex $late 1]}]
        lappend figures output-min [expr {$reference_early - [lindex $driver_early 0] + [lindex $early 1] + $hold_uncertainty}]
      }
    }
    if {![llength $figures]} {
      lappend untimed $name
      continue
    }
    incr checked
    foreach {key value} $figures {
      set is_worse [expr {[string match *-max $key] ? $value > [dict get $worst $key] : $value < [dict get $worst $key]}]
      if {$is_worse} {
        dict set worst $key $value
        dict set where $key $name
      }
      set limit [dict get $budget $key]
      if {[string match *-max $key] ? $value > $limit : $value < $limit} {
        lappend failures [format "%s %s %.3f ns against %.3f ns" $name $key $value $limit]
      }
    }
  }
  if {[llength $untimed]} {
    fail_check "port budgets: [llength $untimed] data pins of $partition carry no clocked path, first [lindex $untimed 0]"
  }
  if {$skipped} {
    lappend lines "$partition: $skipped loads on boundary nets carry no constrained path and are left out"
  }
  if {[llength $unused]} {
    lappend lines "$partition: [llength $unused] outputs drive nothing at the top: [join [lmap name $unused {file tail $name}]]"
  }
  lappend lines [format "%-10s %s %3d pins  input max %6.3f min %6.3f  output max %6.3f min %6.3f ns" \
    $partition $check_corner $checked [dict get $worst input-max] [dict get $worst input-min] \
    [dict get $worst output-max] [dict get $worst output-min]]
  foreach key {input-max input-min output-max output-min} {
    if {[dict exists $where $key]} {
      lappend lines "           worst $key at [dict get $where $key]"
    }
  }
}

set report $check_dir/port_budgets_$check_corner.rpt
set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
foreach failure $failures {
  puts $channel "over budget: $failure"
}
close $channel
foreach failure [lrange $failures 0 19] {
  puts "over budget: $failure"
}
if {[llength $failures]} {
  puts "FAIL port budgets at $check_corner: [llength $failures] figures over budget, listed in $report"
  exit 1
}
puts "PASS port budgets at $check_corner in all four placements"
