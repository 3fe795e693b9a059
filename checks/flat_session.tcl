proc fail_check {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_check "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail_check "missing file $path"
  }
  return $path
}

set check_mode [setting CHECK_MODE func]
set check_corner [setting CHECK_CORNER]
set check_dir [setting CHECK_DIR build/checks]
file mkdir $check_dir

# CORNER
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
if {![dict exists $corners $check_corner]} {
  fail_check "unknown corner $check_corner, expected slow or fast"
}
lassign [dict get $corners $check_corner] corner_name cell_lib sram_suffix

# INPUTS
# By default the sign-off run's netlists and extracted parasitics.
set top_netlist [need_file [setting CHECK_TOP_NETLIST build/signoff/redonda_eq/layout/final.v]]
set partition_netlist [need_file [setting CHECK_PARTITION_NETLIST build/signoff/eq_branch/layout/final.v]]
set top_spef [need_file [setting CHECK_TOP_SPEF build/signoff/redonda_eq/parasitics/$corner_name.spef]]
set partition_spef [need_file [setting CHECK_PARTITION_SPEF build/signoff/eq_branch/parasitics/$corner_name.spef]]
set mode_sdc [need_file [dict get {func constraints/redonda_eq.sdc scan_shift constraints/redonda_eq_scan.sdc} $check_mode]]
set partitions {u_branch0 u_branch1 u_branch2 u_branch3}

# LIBERTY
# The partition is linked from its netlist, so its own timing views are never read.
read_liberty [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$sram_suffix]
}

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design redonda_eq]} {
  fail_check "redonda_eq does not link"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq ""} {
    fail_check "no instance $partition"
  }
  if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "eq_branch"} {
    fail_check "$partition is not linked as the eq_branch module"
  }
}
puts "flat: [llength [get_cells -hierarchical *]] instances, partitions linked from $partition_netlist"

# PARASITICS
# Boundary nets are joined at the partition pins first, see stitch_spef.py.
set stitched $check_dir/spef_[pid]
file mkdir $stitched
if {[catch {exec python3 checks/stitch_spef.py --top $top_spef --partition $partition_spef \
      --instances [join $partitions ,] --out-top $stitched/top.spef --out-partition $stitched/partition.spef} message]} {
  fail_check "parasitics: $message"
}
puts $message
sta::redirect_string_begin
foreach partition $partitions {
  read_spef -path $partition $stitched/partition.spef
}
read_spef $stitched/top.spef
set spef_messages [sta::redirect_string_end]
file delete -force $stitched
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
if {$spef_warnings} {
  puts [join [lrange [split $spef_messages \n] 0 19] \n]
  fail_check "parasitics: $spef_warnings warnings while reading"
}

# CONSTRAINTS
# Read as the sign-off timing reads them, with the clock propagated. Before
# the top has a tree, CHECK_CLOCKS=ideal gives a preview with ideal clocks.
set ideal_clocks [expr {[setting CHECK_CLOCKS propagated] eq "ideal"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
if {[catch {uplevel #0 [list source $mode_sdc]} message]} {
  fail_check "$mode_sdc: $message"
}
if {!$ideal_clocks} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "flat: mode $check_mode, corner $corner_name, [file tail $mode_sdc], [expr {$ideal_clocks ? "ideal" : "propagated"}] clocks"

# CLOCK LATENCIES
# {pin {early late}} in ns for every flop and SRAM clock pin that clk
# reaches, the others in ::unclocked. The midpoint is the latency that the
# flow's tree report and the port budgets use.
proc clock_sinks {} {
  if {$::ideal_clocks} {
    fail_check "the clock is ideal, so there is no tree to measure"
  }
  sta::worst_slack_cmd max
  set found {}
  set ::unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq "clk"} { lappend early [expr {$time * 1e9}] }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq "clk"} { lappend late [expr {$time * 1e9}] }
    }
    if {![llength $early] || ![llength $late]} {
      lappend ::unclocked [get_full_name $pin]
      continue
    }
    dict set found $pin [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  if {![dict size $found]} {
    fail_check "clk reaches no register clock pin"
  }
  return $found
}

proc midpoint {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The tree a sink belongs to: a partition instance, or top.
proc tree_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc is_sram {pin} {
  return [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
