source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

read_corners
read_db $::env(BUILD_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# EXTRACTED PARASITICS
# Read for each corner on its own, before the constraints, whose port budgets
# pick their reference register by its clock arrival.
define_process_corner -ext_model_index 0 X
set spef $::env(BUILD_DIR)/eco_input.spef
extract_keeping_wires $spef
read_corner_spefs $spef
read_tree_constraints
report_slack eco_before


# SNAPSHOT
# Masters and places before the edits, so that the unchanged cells can be
# held in place, and the pins of each routed net.
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
  lappend pins {*}[lmap port [$net getBTerms] {$port getName}]
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers

# REPEATER STRINGS
# Setup repair strings rebuffer cells one after another on side paths, up to
# seven in a row, and then fails on those paths. Every string of two or more
# is removed, and setup is repaired again on the extracted wires.
set repeaters {}
foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
  dict set repeaters [[sta::sta_to_db_inst $cell] getName] $cell
}
set strung {}
dict for {name cell} $repeaters {
  set inst [sta::sta_to_db_inst $cell]
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[dict exists $repeaters [$next getName]]} {
    dict set strung $name $cell
    dict set strung [$next getName] [dict get $repeaters [$next getName]]
  }
}
puts "eco: [dict size $strung] of [dict size $repeaters] rebuffer cells stand in strings"
# An empty argument would remove every buffer, the clock tree's too.
if {[dict size $strung]} {
  remove_buffers {*}[dict values $strung]
}

# GLOBAL ROUTE
# The router must hold every net before the repair, or a resized cell
# crashes its net update (signal 11 in addDirtyNet). Started before the
# strings were removed, it stopped there with GRT-0703.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
level_global_route
set incremental [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}

# SETUP AND HOLD
# Setup is repaired by sizing and pin swaps, so that the other nets keep
# their extracted wires. Moves that rebuild a net from its global route
# (buffering, buffer removal, cloning) crashed on a routed database (signal
# 11 in getPinGridPositions).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose

# WEAK DRIVERS
# With buffering moves out, a cell on a failing path whose output slews more
# than 0.3 ns, and that sizing could not help, gets a sg13g2_buf_8 beside it
# that takes all of its loads. Sizing then runs again.
set weak {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.3} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set weak [get_full_name [$pin net]] $inst
  }
}
# An SRAM input whose slew at slow exceeds 0.45 ns (its Liberty limit is
# 0.595 ns) is treated as a weak driver too: on run s7 the top's survivor
# SRAM enable, driven by a sg13g2_buf_2 over 260 um of wire, slewed 0.613 ns.
foreach inst [macros] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [sta_pin $term]
    if {[get_property $pin slew_max] <= 0.45} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    puts [format "eco: %s slews %.3f ns at slow" [get_full_name $pin] [get_property $pin slew_max]]
    dict set weak [get_full_name [$pin net]] $driver
  }
}
set drive_buffers 0
dict for {name inst} $weak {
  set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
  if {[catch {insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name eco_drive_$drive_buffers -net_name eco_drive_${drive_buffers}_net} message]} {
    puts "eco: no buffer on $name: $message"
    continue
  }
  incr drive_buffers
}
puts "eco: $drive_buffers weak drivers buffered"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -verbose

# PORT BUFFERS
# A port that meets logic other than buffers and flops, antenna diodes aside,
# gets a buffer. The port keeps its own net, which in the netlist carries the
# port's name, and the cells behind it move to a new net beyond the buffer.
proc is_buffer_or_register {term} {
  set master [[[$term getInst] getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_*df* $master]}]
}

proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set others [lsearch -all -inline -not -exact [lmap term [$net getITerms] {expr {[is_diode $term] ? "" : $term}}] {}]
  set buffered 1
  foreach term $others {
    if {![is_buffer_or_register $term]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  set name port_buffer_$port_buffers
  set inside [odb::dbNet_create $block ${name}_net]
  foreach term $others {
    $term disconnect
    $term connect $inside
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
  }
  lassign [$port getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# SRAM OUTPUTS
# An SRAM output drives at most 64 fF. One whose register stands more than
# 150 um away gets a buffer at the pin.
set sram_buffers 0
foreach inst [macros] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    lassign [$term getAvgXY] ok x y
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $term} continue
      lassign [$load getAvgXY] ok load_x load_y
      if {[microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] > 150} {
        set far 1
      }
    }
    if {!$far} continue
    set name sram_buffer_$sram_buffers
    set local [odb::dbNet_create $block ${name}_net]
    $term disconnect
    $term connect $local
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $local
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM outputs buffered"

# FANOUT
# The kit's fanout limit of 8 binds clock nets too, which repair leaves
# alone. A buffer with more loads gets a twin beside it, which takes half of
# them.
set twins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [lmap term [$output getITerms] {expr {[$term isInputSignal] && ![is_diode $term] ? $term : ""}}] {}]
  if {[llength $loads] <= 8} continue
  set name clock_twin_$twins
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$output getSigType]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $branch
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    $load disconnect
    $load connect $branch
  }
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  incr twins
}
puts "eco: $twins buffers twinned for fanout"

# A level's own repairs on the finished netlist. A level can also wrap the
# detailed route below, to repair on the routed wires.
if {[file exists flow/$::env(DESIGN_NAME)/eco.tcl]} {
  source flow/$::env(DESIGN_NAME)/eco.tcl
}
global_connect
report_slack eco_repaired

# PLACEMENT
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 2] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# SIGNAL WIRES
# The partition routes every signal wire again from fresh guides: kept wires
# whose pins had been buffered or moved came back with diagonal jogs
# (DRT-1010) on its trials kw1 to kw3, whose extraction had written them
# again. With ECO_ROUTE=incremental (the top, whose full route takes about
# two hours) only a net whose pins changed, or one of whose cells is new,
# resized or moved, loses its wire.
proc cell_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::insts_before $name]} {
    return 1
  }
  return [expr {[dict get $::insts_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$incremental} {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      if {$changed} break
      set changed [cell_changed [$term getInst]]
    }
    if {!$changed} continue
  }
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# GLOBAL ROUTE FOR THE GUIDES
file delete $reports/congestion_eco.rpt
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
} else {
  level_global_route -congestion_report_file $reports/congestion_eco.rpt
}
set overflow [overflow_count $reports/congestion_eco.rpt]
puts "eco: $overflow global-route cells over capacity"

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
# With global-route cells over capacity, the incremental reroute of
# repair_antennas did not end, so such a level's antenna nets are reported.
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
set rounds [expr {$overflow == 0 ? 2 : 0}]
for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations, $antenna_nets antenna nets"

# FILL
set fill [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill
check_placement
global_connect
write_stage eco

set channel [open $reports/eco_misses.rpt w]
foreach {count what} [list $overflow "global-route cells over capacity" $violations "router violations" \
    $antenna_nets "antenna nets"] {
  if {$count} {
    puts "eco: MISS $count $what"
    puts $channel "$count $what"
  }
}
close $channel
