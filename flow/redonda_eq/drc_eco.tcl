# ELECTRICAL RULE ECO ON THE ROUTED TOP
# Sourced by the DRC ECO stage (flow/drc_eco.tcl) on the ECO stage's
# database. Sign-off run s10 on t12 found three kinds of miss that the
# router's checker does not see, each on a few nets:
# - fanout: clock_twin_0/X and wire38261/X drive 9 loads against the
#   Liberty limit of 8 (the ECO stage's fanout split halves a net, which
#   leaves 9 of 17 or 18 on one side);
# - slew at slow: the scan enable's repeater fanout37749 (sg13g2_buf_1)
#   drives a clock gate 1.26 mm away and its 9 pins slew 2.58 to 2.61 ns
#   against 2.507 ns;
# - clock slew at typical: 12 registers of the traceback and detector sit
#   up to 1.3 mm from the sg13g2_buf_16 that clocks them, and slew up to
#   319 ps against 150 ps.
# The rules below find such nets on the extracted wires, with margin, so
# that they follow the database rather than these names. Cells are added or
# resized, only those move, and every routed net whose pins changed is
# listed in drc_eco_nets, so that the stage routes it again. New nets have
# no wire and are routed with them, and so are all other signal nets (see
# the end of this file).
source flow/corner_rc.tcl

set edits_report [open $reports/drc_eco_edits.rpt w]
proc edit_note {text} {
  puts "drc eco: $text"
  puts $::edits_report $text
}

# Margins: data pins are held to 2.25 ns (90% of the 2.507 ns limit of the
# scan enable and most inputs; pins whose own limit is lower keep it), and
# register clock pins to 0.15 ns at the slowest corner read, which is about 0.123 ns at typical (slow
# slews 1.22 times typical on the clock pins of run s10), against the
# 150 ps limit at typical.
set data_slew_limit 2.25
set clock_slew_limit 0.15
set clock_repeater sg13g2_buf_8
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set drc_eco_spef $::env(BUILD_DIR)/drc_eco_input.spef
write_spef $drc_eco_spef
read_corner_spefs $drc_eco_spef
set_max_transition $data_slew_limit [current_design]

# Violators of one check, as {pin value limit}. Every line of the report is
# either a header or a violator; anything else stops the stage.
proc check_violators {check} {
  set file $::reports/drc_eco_$check.rpt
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
    error "drc eco: unparsed line in $file: $line"
  }
  return $found
}

# The report prints names without the netlist's escapes before brackets.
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
  error "drc eco: no instance pin $pin_name"
}

proc db_net_of {pin_name} {
  return [[db_term_of $pin_name] getNet]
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

proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

proc term_xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

set touched {}
proc touch {net reason} {
  if {[$net getWire] eq "NULL" || [dict exists $::touched [$net getName]]} return
  dict set ::touched [$net getName] $reason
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

# SNAPSHOT
# Masters and places before the edits, so that the unchanged cells can be
# held in place.
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}

# DATA SLEW
# The driver of a net with a pin over the limit is made two sizes larger
# (four times the drive), in rounds, until no data pin is over. Only
# buffers are resized; any other driver stops the stage.
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  dict for {pin figures} [check_violators max_slew] {
    set net [db_net_of $pin]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "drc eco: slew at $pin, whose net [$net getName] has no cell driver"
    }
    dict set drivers [[$driver getInst] getName] [list $driver $pin $figures]
  }
  if {![dict size $drivers]} break
  dict for {name entry} $drivers {
    lassign $entry driver pin figures
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $buffer_sizes $master]
    if {$index < 0} {
      error "drc eco: slew at $pin, driven by $name ($master), which is no buffer"
    }
    if {$index == [llength $buffer_sizes] - 1} {
      error "drc eco: slew at $pin, driven by $name, already the largest buffer"
    }
    set size [lindex $buffer_sizes [expr {min($index + 2, [llength $buffer_sizes] - 1)}]]
    $inst swapMaster [[ord::get_db] findMaster $size]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
        touch [$term getNet] "s10: slew $pin"
      }
    }
    edit_note [format "round %d: %s %s to %s (%s slews %.3f ns, limit %.3f ns)" \
      $round $name $master $size $pin {*}$figures]
  }
}

# CLOCK SLEW
# The clock pins of registers and SRAMs are read one by one: the report of
# violators leaves out pins over a -clock_path limit (a probe on t12 listed
# none, while the same report for one net showed its register at 0.40 ns
# against 0.15). The registers of a clock net that slew over the limit are
# grouped, each group within 200 um and of at most 8, and each group gets a
# repeater at its centre. Antenna diodes stay on the long wire.
set clock_nets {}
set clock_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set master [[$term getInst] getMaster]
    # The partitions' clk pins are no registers, and keep their tree.
    if {![string match RM_IHPSG13_* [$master getName]] && ![string match sg13g2_*df* [$master getName]]} continue
    set slew [get_property [sta_pin $term] slew_max]
    if {![string is double -strict $slew]} {
      error "drc eco: no slew at [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    incr clock_pins
    if {$slew > $clock_slew_limit} {
      dict lappend clock_nets [$net getName] [list $term [list $slew $clock_slew_limit]]
    }
  }
}
if {!$clock_pins} {
  error "drc eco: no register clock pin found on a clock net"
}
edit_note "$clock_pins register and SRAM clock pins read, [dict size $clock_nets] nets with pins over $clock_slew_limit ns"
set repeaters 0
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
  touch $net "s10: clock slew on [llength $entries] registers"
  foreach group $groups {
    set xs [lmap term $group {lindex [term_xy $term] 0}]
    set ys [lmap term $group {lindex [term_xy $term] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set cell clock_repeater_$repeaters
    set branch [odb::dbNet_create $block ${cell}_net]
    $branch setSigType CLOCK
    foreach term $group {
      $term disconnect
      $term connect $branch
    }
    new_buffer $clock_repeater $cell $net $branch $x $y
    edit_note [format "%s (%s) on %s at (%.1f, %.1f) um takes %s" $cell $clock_repeater $name \
      [microns $x] [microns $y] [join [lmap term $group {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}] ", "]]
    incr repeaters
  }
}

# FANOUT
# A buffer whose net has more loads than the limit gets as many twins as it
# takes to bring each to the limit or under. The loads are ordered by
# position and dealt in runs, so that each twin takes a compact group.
# Twins stand beside the driver and share its input.
set twins 0
dict for {pin figures} [check_violators max_fanout] {
  set term [db_term_of $pin]
  set inst [$term getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    error "drc eco: fanout at $pin, which is no buffer"
  }
  set net [$term getNet]
  set limit [expr {int([lindex $figures 1])}]
  set loads [lsort -integer -index 1 [lmap load [loads_of $net] {list $load [lindex [term_xy $load] 0]}]]
  set count [llength $loads]
  set parts [expr {($count + $limit - 1) / $limit}]
  set size [expr {($count + $parts - 1) / $parts}]
  set input [[$inst findITerm A] getNet]
  touch $net "s10: fanout $count at $pin"
  touch $input "s10: twin of [$inst getName]"
  lassign [$inst getLocation] x y
  for {set part 1} {$part < $parts} {incr part} {
    set cell fanout_twin_$twins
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
    incr twins
  }
}
set remaining [dict size [check_violators max_fanout]]
if {$remaining} {
  error "drc eco: $remaining pins still over the fanout limit after the twins"
}

# PLACEMENT
# Fill is taken out, the new and resized cells are legalized with every
# other cell locked, and fill goes back.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[dict get $insts_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill
check_placement
global_connect

# EVERY OTHER SIGNAL WIRE
# The routed wires do not come back whole from the database. On the first
# trials of this stage on t12, the detailed router read the wires at the
# SRAMs' and partitions' off-grid pins and at the ports as diagonal and
# stopped (DRT-1010, 30 nets); with those 2,621 nets routed again as well,
# its first pass met 823,731 violations (144,000 of Metal2 minimum area,
# 322,000 Metal3 shorts) against 30,421 in the ECO stage's routing from
# scratch. So, as in the ECO stage, every signal wire is routed again from
# fresh guides. The nets that the edits touched are listed, each with its
# reason; the others lose their wires here.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
edit_note "$cleared more signal nets lose their wires and are routed again"

dict for {name reason} $touched {
  lappend drc_eco_nets [list $name $reason]
}
edit_note [format "%d new cells (%d clock repeaters, %d fanout twins), %d routed nets to route again" \
  $new_cells $repeaters $twins [dict size $touched]]
close $edits_report
