proc fail_power {message} {
  puts "FAIL power: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail_power "missing file $path"
  }
  return $path
}

set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib}
}
if {![dict exists $corners $corner]} {
  fail_power "unknown corner $corner, expected slow or typ"
}
lassign [dict get $corners $corner] corner_name cell_lib sram_suffix

# LIBERTY
# At the top the partitions are linked to their timing views, which carry no
# power, so the top's figure leaves them out and they are added from their
# own level.
read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$sram_suffix]
}
if {$level eq "redonda_eq"} {
  read_liberty [need_file build/eq_branch/views/eq_branch_$corner.lib]
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The sign-off run's netlist and extraction, and the committed SDC with the
# clock propagated.
read_verilog [need_file build/signoff/$level/layout/final.v]
if {![link_design $level]} {
  fail_power "$level does not link"
}
read_spef [need_file build/signoff/$level/parasitics/$corner_name.spef]
set ::clock_tree_built 1
source constraints/$level.sdc

# ACTIVITY
# The sign-off run's activity of the bench's workload test, one transition
# density (per second) and duty for each pin name with '.' for '/'.
set activity_file [need_file build/signoff/$level/activity/activity.tcl]
set channel [open $activity_file]
set activity [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $channel
if {![dict size $activity]} {
  fail_power "$activity_file holds no pin activity"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      incr annotated
    }
  }
}
set share [expr {100.0 * $annotated / $pins}]

# POWER
set report [open $out w]
puts $report [format "%s at %s: %d of %d pins annotated (%.1f%%) from %s" $level $corner_name $annotated $pins $share $activity_file]
close $report
report_power -digits 5 >> $out
puts [exec cat $out]
if {$share < 95.0} {
  fail_power [format "only %.1f%% of the pins are annotated, at least 95%% are needed" $share]
}
puts "power: $level at $corner_name written to $out"
