# ELECTRICAL REPAIRS ON THE ROUTED DATABASE
# Sourced by a level's ECO hook (flow/LEVEL/eco.tcl), which the ECO stage
# (flow/eco.tcl) reads before its placement and route. Sign-off run s10 on
# t12 found three kinds of miss that the router's checker does not see, each
# on a few nets: fanout over the Liberty limit of 8 where the ECO stage's
# split leaves 9 of 17 loads on one side, data pins over 2.507 ns at slow
# behind weak drivers of long wires, and register clock pins over 150 ps at
# typical up to 1.3 mm from their clock buffer. Run t13 repaired them in a
# DRC ECO stage of its own on this stage's database, which had to route every
# signal wire again (4,549 s), and its new wires left 9 nets over the antenna
# ratio and 4 slew pins (sign-off run s11). So the rules now run in this
# stage's own session, once its route has ended: they read the extracted
# wires, and only the nets that they touch are routed again, before the
# stage's antenna rounds and fill. The partition has used them since run
# s18 found 3 of its clock pins over 150 ps at typical.
#
# A level may define level_rules {round}, which runs first in each round on
# the extracted wires.
set electrical_report [open $reports/eco_electrical.rpt w]
proc edit_note {text} {
  puts "eco electrical: $text"
  puts $::electrical_report $text
  flush $::electrical_report
}

# Margins: data pins are held to 2.25 ns (90% of the 2.507 ns limit of the
# scan enable and most inputs; pins whose own limit is lower keep it), and
# register clock pins to 0.15 ns at the slowest corner read, which is about
# 0.123 ns at typical (slow slews 1.22 times typical on the clock pins of
# run s10), against the 150 ps limit at typical.
set data_slew_limit 2.25
set clock_slew_limit 0.15
set clock_repeater sg13g2_buf_8
set slew_buffer sg13g2_buf_4
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# EXTRACTED PARASITICS
proc read_routed_parasitics {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD_DIR)/eco_$tag.spef
  write_spef $spef
  read_corner_spefs $spef
}

# Violators of one check, as {pin value limit}. Every line of the report is
# either a header or a violator; anything else stops the stage.
proc check_violators {check tag} {
  set file $::reports/eco_${check}_$tag.rpt
  report_check_types -$check -violators -max_count 100000 -digits 4 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max|min) (slew|fanout|capacitance)} $line] || [regexp {^Pin\s} $line] \
        || [regexp {^-+$} $line]} continue
    # The fanout report leaves the slack column empty.
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)(\s+[-0-9.e]+)?\s+\(VIOLATED\)$} $line -> pin limit value]} {
      dict set found $pin [list $value $limit]
      continue
    }
    error "eco electrical: unparsed line in $file: $line"
  }
  return $found
}

# The report prints names without the netlist's escapes before brackets.
# A port has no instance pin, and returns "".
proc db_term_of {pin_name} {
  foreach name [list $pin_name [string map {[ \\[ ] \\]} $pin_name]] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set term [sta::sta_to_db_pin $pin]
      if {$term ne "NULL" && $term ne ""} {
        return $term
      }
    }
  }
  return ""
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $term
    }
  }
  return $loads
}

proc term_xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Routed nets whose pins change lose their wires before the incremental
# route. New nets have none.
set touched {}
proc touch {net reason} {
  if {[$net getWire] eq "NULL" || [dict exists $::touched [$net getName]]} return
  dict set ::touched [$net getName] $reason
}

proc touch_cell {inst reason} {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      touch [$term getNet] $reason
    }
  }
}

# A new cell's name, with a suffix where the stage or an earlier one has
# used it: the tree stage's output budget cells and the ECO stage's own
# fanout twins share their names' counters with these rules.
proc unique_cell {name} {
  set block [ord::get_db_block]
  set cell $name
  for {set suffix 1} {[$block findInst $cell] ne "NULL" || [$block findNet ${cell}_net] ne "NULL"} {incr suffix} {
    set cell ${name}_$suffix
  }
  return $cell
}

set new_cells 0
proc new_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::new_cells
  return $inst
}

# The next drive of a cell: buffers two sizes up (four times the drive),
# other cells one size up, or "" where the kit has no larger one.
proc larger_master {name} {
  set index [lsearch -exact $::buffer_sizes $name]
  if {$index >= 0} {
    if {$index == [llength $::buffer_sizes] - 1} {
      return ""
    }
    return [lindex $::buffer_sizes [expr {min($index + 2, [llength $::buffer_sizes] - 1)}]]
  }
  if {![regexp {^(.+)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+)_([0-9]+)$} [$master getName] -> other size] && $other eq $base && $size > $drive \
          && ($best eq "" || $size < $best_drive)} {
        set best [$master getName]
        set best_drive $size
      }
    }
  }
  return $best
}

# DATA SLEW
# Drivers of data pins over the limit, by instance. A pin on a port, or on
# a net that no cell drives, is a miss that these rules cannot repair.
proc data_slew_drivers {tag} {
  set drivers {}
  set misses 0
  set violators [check_violators max_slew $tag]
  dict for {pin figures} [sram_slew_pins] {
    if {![dict exists $violators $pin]} {
      dict set violators $pin $figures
    }
  }
  dict for {pin figures} $violators {
    set term [db_term_of $pin]
    if {$term eq ""} {
      edit_note [format "MISS %s slews %.3f ns and is no instance pin" $pin [lindex $figures 0]]
      incr misses
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      edit_note [format "MISS %s slews %.3f ns on %s, which no cell drives" $pin [lindex $figures 0] [$net getName]]
      incr misses
      continue
    }
    dict set drivers [[$driver getInst] getName] [list $driver $pin $figures]
  }
  return [list $drivers $misses]
}

# SRAM inputs are held to a margin under their Liberty limit of 0.595 ns at
# slow: on t18 the survivor SRAM's A_ADDR[5] ended at 0.693 ns after the last
# reroute (sign-off run s20), while the rules had read it under the limit.
set sram_slew_limit 0.45
proc sram_slew_pins {} {
  set found {}
  foreach inst [macros] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
      if {[[$term getNet] getSigType] eq "CLOCK"} continue
      set slew [get_property [sta_pin $term] slew_max]
      if {![string is double -strict $slew]} {
        error "eco electrical: no slew at [$inst getName]/[$mterm getName]"
      }
      if {$slew > $::sram_slew_limit} {
        dict set found "[$inst getName]/[$mterm getName]" [list $slew $::sram_slew_limit]
      }
    }
  }
  return $found
}

# Each driver gets its next drive, or, with none larger, a sg13g2_buf_4
# beside it that takes its loads. Repeated in rounds on the same wires,
# since a larger driver also slows its own input. A driver that has been
# given a buffer is left alone in later rounds, whose figures for it still
# rest on its old wire.
set slew_buffers 0
set resized 0
proc repair_data_slew {} {
  set buffered {}
  for {set round 1} {$round <= 3} {incr round} {
    lassign [data_slew_drivers data_$::electrical_round.$round] drivers misses
    foreach name [dict keys $buffered] {
      dict unset drivers $name
    }
    if {![dict size $drivers]} break
    dict for {name entry} $drivers {
      lassign $entry driver pin figures
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set size [larger_master $master]
      if {$size ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $size]
        incr ::resized
        touch_cell $inst "slew $pin"
        edit_note [format "round %d: %s %s to %s (%s slews %.3f ns, limit %.3f ns)" \
          $round $name $master $size $pin {*}$figures]
        continue
      }
      set net [$driver getNet]
      set cell [unique_cell slew_buffer_$::slew_buffers]
      set branch [odb::dbNet_create [ord::get_db_block] ${cell}_net]
      touch $net "slew $pin"
      foreach load [loads_of $net] {
        if {[is_diode $load]} continue
        $load disconnect
        $load connect $branch
      }
      lassign [$inst getLocation] x y
      new_buffer $::slew_buffer $cell $net $branch $x $y
      dict set buffered $name $cell
      edit_note [format "round %d: %s (%s) takes the loads of %s (%s, no larger size; %s slews %.3f ns, limit %.3f ns)" \
        $round $cell $::slew_buffer $name $master $pin {*}$figures]
      incr ::slew_buffers
    }
  }
}

# CLOCK SLEW
# The clock pins of registers and SRAMs are read one by one: the report of
# violators leaves out pins over a -clock_path limit (a probe on t12 listed
# none, while the same report for one net showed its register at 0.40 ns
# against 0.15). Returns {pins read, nets with pins over the limit}.
proc clock_slew_nets {} {
  set nets {}
  set pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} continue
      set master [[$term getInst] getMaster]
      # The partitions' clk pins are no registers, and keep their tree.
      if {![string match RM_IHPSG13_* [$master getName]] && ![string match sg13g2_*df* [$master getName]]} continue
      set slew [get_property [sta_pin $term] slew_max]
      if {![string is double -strict $slew]} {
        error "eco electrical: no slew at [[$term getInst] getName]/[[$term getMTerm] getName]"
      }
      incr pins
      if {$slew > $::clock_slew_limit} {
        dict lappend nets [$net getName] [list $term [list $slew $::clock_slew_limit]]
      }
    }
  }
  if {!$pins} {
    error "eco electrical: no register clock pin found on a clock net"
  }
  return [list $pins $nets]
}

# The registers of a clock net that slew over the limit are grouped, each
# group within 200 um and of at most 8, and each group gets a repeater at its
# centre. Antenna diodes stay on the long wire. Where a buffer drives the net,
# the repeater is its twin, of the same master and fed from the same input,
# so that its registers keep their number of stages: on t18 two registers
# behind repeaters on the leaf net arrived at 4.59 ns, 0.3 ns after every
# other top register (run s20). Behind a clock gate or a port, the repeater
# is a sg13g2_buf_8 on the net itself.
set repeaters 0
proc repair_clock_slew {} {
  set block [ord::get_db_block]
  lassign [clock_slew_nets] pins clock_nets
  edit_note "$pins register and SRAM clock pins read, [dict size $clock_nets] nets with pins over $::clock_slew_limit ns"
  dict for {name entries} $clock_nets {
    set net [$block findNet $name]
    set sorted [lsort -integer -index 1 [lmap entry $entries {
      list [lindex $entry 0] [lindex [term_xy [lindex $entry 0]] 0]
    }]]
    set groups {}
    set group {}
    set seed {}
    foreach item $sorted {
      set term [lindex $item 0]
      lassign [term_xy $term] x y
      if {[llength $group] && ([llength $group] == 8 || \
          abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) > [dbu 200])} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set seed [list $x $y]
      }
      lappend group $term
    }
    if {[llength $group]} {
      lappend groups $group
    }
    touch $net "clock slew on [llength $entries] registers"
    set driver [driver_of $net]
    set source $net
    set master $::clock_repeater
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
      set master [[[$driver getInst] getMaster] getName]
      touch $source "twin of [[$driver getInst] getName] for clock slew"
    }
    foreach group $groups {
      set xs [lmap term $group {lindex [term_xy $term] 0}]
      set ys [lmap term $group {lindex [term_xy $term] 1}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set cell [unique_cell clock_repeater_$::repeaters]
      set branch [odb::dbNet_create $block ${cell}_net]
      $branch setSigType CLOCK
      foreach term $group {
        $term disconnect
        $term connect $branch
      }
      new_buffer $master $cell $source $branch $x $y
      edit_note [format "%s (%s) on %s at (%.1f, %.1f) um takes %s" $cell $master [$source getName] \
        [microns $x] [microns $y] [join [lmap term $group {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}] ", "]]
      incr ::repeaters
    }
  }
}

# FANOUT
# A buffer whose net has more loads than the limit gets as many twins as it
# takes to bring each to the limit or under. The loads are ordered by
# position and dealt in runs, so that each twin takes a compact group.
# Twins stand beside the driver and share its input.
set twins 0
proc repair_fanout {} {
  set block [ord::get_db_block]
  dict for {pin figures} [check_violators max_fanout fanout_$::electrical_round] {
    set term [db_term_of $pin]
    if {$term eq "" || ![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      edit_note "MISS fanout [lindex $figures 0] at $pin, which is no buffer"
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set net [$term getNet]
    set limit [expr {int([lindex $figures 1])}]
    set loads [lsort -integer -index 1 [lmap load [loads_of $net] {list $load [lindex [term_xy $load] 0]}]]
    set count [llength $loads]
    set parts [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $parts - 1) / $parts}]
    set input [[$inst findITerm A] getNet]
    touch $net "fanout $count at $pin"
    touch $input "twin of [$inst getName]"
    lassign [$inst getLocation] x y
    for {set part 1} {$part < $parts} {incr part} {
      set cell [unique_cell fanout_twin_$::twins]
      set branch [odb::dbNet_create $block ${cell}_net]
      $branch setSigType [$net getSigType]
      set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $branch
      }
      new_buffer [$master getName] $cell $input $branch $x $y
      edit_note [format "%s (%s) beside %s takes %d of its %d loads" $cell [$master getName] [$inst getName] \
        [llength $group] $count]
      incr ::twins
    }
  }
}

# HOLD
# The stage repairs hold before its route. The clock repeaters above then
# move the arrival at their registers, and on t16 one scan path in the
# sequencer missed hold by 2.3 ps at slow (sign-off run s14). An endpoint
# under the floor on the extracted wires, at either corner, gets a delay
# cell beside its pin that feeds that pin alone, where its setup slack
# allows: a sg13g2_dlygate4sd1_1 with 1 ns of setup slack, else a
# sg13g2_buf_1 with 0.3 ns, else it is a miss.
set hold_floor 0.02
set hold_cells 0
proc hold_endpoints {tag floor} {
  set found {}
  set file $::reports/eco_hold_$tag.rpt
  set channel [open $file w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $floor] {
    set pin [get_property [get_property $path_end endpoint] full_name]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "eco electrical: no hold slack at $pin"
    }
    puts $channel [format "%s %.4f" $pin $slack]
    dict set found $pin $slack
  }
  close $channel
  return $found
}

proc repair_hold {} {
  set block [ord::get_db_block]
  dict for {pin slack} [hold_endpoints $::electrical_round $::hold_floor] {
    set term [db_term_of $pin]
    if {$term eq ""} {
      edit_note [format "MISS hold %.4f ns at %s, which is no instance pin" $slack $pin]
      continue
    }
    set setup [get_property [sta_pin $term] slack_max]
    if {![string is double -strict $setup]} {
      error "eco electrical: no setup slack at $pin"
    }
    if {$setup > 1.0} {
      set master sg13g2_dlygate4sd1_1
    } elseif {$setup > 0.3} {
      set master sg13g2_buf_1
    } else {
      edit_note [format "MISS hold %.4f ns at %s, with %.3f ns of setup slack" $slack $pin $setup]
      continue
    }
    set net [$term getNet]
    set cell [unique_cell hold_delay_$::hold_cells]
    set branch [odb::dbNet_create $block ${cell}_net]
    touch $net "hold at $pin"
    $term disconnect
    $term connect $branch
    lassign [[$term getInst] getLocation] x y
    new_buffer $master $cell $net $branch $x $y
    edit_note [format "%s (%s) feeds %s alone (hold %.4f ns, setup slack %.3f ns)" \
      $cell $master $pin $slack $setup]
    incr ::hold_cells
  }
}

# SRAM CLOCKS ON THE ROUTED WIRES
# The tree's SRAM balance also runs on estimated wires, and on t17 the
# survivor SRAMs were clocked 0.214 and 0.230 ns before the top's registers,
# and on e9 each partition's first sample SRAM 0.258 ns before the
# partition's (limit 0.2, flat check on s20 with s18). In the first two
# rounds an SRAM more than 0.12 ns early gets more stages on its own clock
# net, aimed at 0.05 ns before the mean.
proc repair_sram_clocks {} {
  set flop_mean [register_mean slow]
  dict for {pin corners} [sink_arrivals] {
    if {![is_sram_pin $pin]} continue
    set early [expr {$flop_mean - [dict get $corners slow]}]
    if {$early <= 0.12} continue
    set term [[sta::sta_to_db_inst [$pin instance]] findITerm A_CLK]
    set count [expr {max(1, round(($early - 0.05) / 0.11))}]
    touch [$term getNet] "SRAM clock"
    delay_chain [$term getNet] [list $term] sram_eco_${::electrical_round}_$::sram_chains $count sg13g2_buf_2 loads
    incr ::sram_chains
    incr ::new_cells $count
    edit_note [format "round %d: %s %.3f ns before the registers' mean, %d stages" $::electrical_round \
      [get_full_name $pin] $early $count]
  }
}
set sram_chains 0

# SETUP ON THE ROUTED WIRES
# The stage's setup repair reads the route stage's wires, which the stage then
# routes anew: on t17 it left -0.295 ns, and the new wires read -0.499 ns. The
# first two rounds size cells again on the new wires, with the moves of the
# stage's own repair. The sizing comes first in a round, while every net
# still has extracted wires: on e10, after an SRAM clock stage had been
# added, it stopped with EST-0104 (inconsistent parasitics state).
proc repair_routed_setup {masters_before} {
  if {[sta::worst_slack -max] >= 0} return
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  incr ::resized $count
  edit_note [format "round %d: %d cells sized for setup, worst slack %.3f ns at slow" $::electrical_round \
    $count [sta::worst_slack -max]]
}

# WEAK DRIVERS ON THE ROUTED WIRES
# The stage's weak-driver rule runs before its route, on the route stage's
# wires. On e10 the partition's last four setup misses (sign-off run s22,
# -0.112 ns) ran through a sg13g2_a221oi_1, which the kit has in one size
# only, driving 40 fF of the new wires with a slew of 0.85 ns at slow. In
# the first two rounds, after the sizing, a cell on a failing path whose
# output slews more than 0.3 ns gets a sg13g2_buf_8 beside it that takes its
# loads; antenna diodes stay on the driver's net. Buffers are left to the
# sizing and the slew rules.
set weak_limit 0.3
set weak_buffers 0
proc repair_weak_drivers {} {
  if {[sta::worst_slack -max] >= 0} return
  set block [ord::get_db_block]
  set weak {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -sort_by_slack -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "eco electrical: no slew at [get_full_name $pin]"
      }
      if {$slew <= $::weak_limit} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} continue
      if {![dict exists $weak [$inst getName]]} {
        dict set weak [$inst getName] [list $term $slew [get_property $path_end slack]]
      }
    }
  }
  dict for {name entry} $weak {
    lassign $entry term slew slack
    set net [$term getNet]
    set cell [unique_cell weak_buffer_$::weak_buffers]
    set branch [odb::dbNet_create $block ${cell}_net]
    touch $net "weak driver $name"
    foreach load [loads_of $net] {
      if {[is_diode $load]} continue
      $load disconnect
      $load connect $branch
    }
    lassign [[$term getInst] getLocation] x y
    new_buffer sg13g2_buf_8 $cell $net $branch $x $y
    edit_note [format "round %d: %s (sg13g2_buf_8) takes the loads of %s (%s, output slew %.3f ns at slow, path slack %.3f ns)" \
      $::electrical_round $cell $name [[[$term getInst] getMaster] getName] $slew $slack]
    incr ::weak_buffers
  }
}

# REPAIRS AFTER THE ROUTE
# The stage's first route is followed by rounds of these rules on its
# extracted wires. Cells are added or resized, only those move, the nets
# whose pins changed lose their wires, and the route runs again on them.
# A net that keeps some of its registers is routed anew, and on t15 one
# such register then slewed 0.196 ns, so the rules are read again after
# each round, up to three. The stage's later routes, for antennas, are left
# as they are. Returns the number of cells added or resized.
proc electrical_repairs {round} {
  set ::electrical_round $round
  set ::touched {}
  set block [ord::get_db_block]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set cells_before $::new_cells
  set resized_before $::resized
  read_routed_parasitics routed_$round
  set_max_transition $::data_slew_limit [current_design]

  global_route -start_incremental
  if {$round <= 2} {
    repair_routed_setup $masters_before
    repair_weak_drivers
  }
  if {[llength [info procs level_rules]]} {
    level_rules $round
  }
  repair_data_slew
  repair_clock_slew
  repair_fanout
  repair_hold
  set edits [expr {$::new_cells - $cells_before + $::resized - $resized_before}]
  if {!$edits} {
    global_route -end_incremental
    edit_note "round $round: no edits"
    return 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # A cell that moved takes its nets along.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    touch_cell $inst "new or resized cell $name"
  }
  # A net resized by the setup repair can lose its wire to the incremental
  # router first: on t18 a second destroy crashed the stage (signal 11 in
  # dbWire::destroy).
  dict for {name reason} $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_connect
  global_route -end_incremental
  edit_note [format "round %d: %d new cells, %d resized, %d routed nets to route again" \
    $round [expr {$::new_cells - $cells_before}] [expr {$::resized - $resized_before}] [dict size $::touched]]
  return $edits
}

# The same rules read again on the new wires. What is left is reported as a
# miss; sign-off judges it.
proc electrical_misses {} {
  read_routed_parasitics repaired
  lassign [data_slew_drivers repaired] drivers misses
  set misses [expr {$misses + [dict size $drivers]}]
  dict for {name entry} $drivers {
    lassign $entry driver pin figures
    edit_note [format "MISS %s slews %.3f ns after the repairs (limit %.3f ns)" $pin {*}$figures]
  }
  lassign [clock_slew_nets] pins clock_nets
  dict for {name entries} $clock_nets {
    foreach entry $entries {
      lassign $entry term figures
      edit_note [format "MISS clock pin %s/%s slews %.3f ns after the repairs (limit %.3f ns)" \
        [[$term getInst] getName] [[$term getMTerm] getName] {*}$figures]
      incr misses
    }
  }
  set fanout [check_violators max_fanout repaired]
  dict for {pin figures} $fanout {
    edit_note "MISS fanout [lindex $figures 0] at $pin after the repairs"
  }
  incr misses [dict size $fanout]
  set hold [hold_endpoints repaired 0.0]
  dict for {pin slack} $hold {
    edit_note [format "MISS hold %.4f ns at %s after the repairs" $slack $pin]
  }
  incr misses [dict size $hold]
  edit_note [format "%d new cells (%d slew buffers, %d weak-driver buffers, %d clock repeaters, %d fanout twins, %d hold cells), %d resized" \
    $::new_cells $::slew_buffers $::weak_buffers $::repeaters $::twins $::hold_cells $::resized]
  edit_note "$misses electrical misses after the repairs"
  close $::electrical_report
}

rename detailed_route route_signal_nets
set electrical_done 0
proc detailed_route {args} {
  route_signal_nets {*}$args
  if {$::electrical_done} return
  set ::electrical_done 1
  for {set round 1} {$round <= 3} {incr round} {
    if {![electrical_repairs $round]} break
    route_signal_nets {*}$args
  }
  electrical_misses
}
