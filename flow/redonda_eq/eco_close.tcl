source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

read_corners
read_db $::env(BUILD_DIR)/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports/close
file mkdir $reports
remove_fillers

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
set spef $::env(BUILD_DIR)/eco_close_input.spef
extract_keeping_wires $spef
read_corner_spefs $spef
read_tree_constraints
report_slack eco_close_input

# GLOBAL ROUTE
# Guides for the incremental route of the nets that this stage touches.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
level_global_route -congestion_report_file $reports/congestion.rpt
set overflow [overflow_count $reports/congestion.rpt]
puts "eco close: $overflow global-route cells over capacity"

# The electrical rules and their reports, here under reports/close so that
# the rounds' reports stay as they were.
source flow/electrical.tcl
source flow/redonda_eq/diodes.tcl

# Every extraction keeps the router's wires, as in the rounds' stage.
proc read_routed_parasitics {tag} {
  set spef $::env(BUILD_DIR)/eco_close_$tag.spef
  extract_keeping_wires $spef
  read_corner_spefs $spef
}

proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

# USEFUL SKEW
# A register that still misses setup after sizing gets a chain of one to
# three sg13g2_buf_1 on its own clock pin. On t36 the worst endpoint's
# capture clock came 0.138 ns before its launch clock, net of reconvergence
# pessimism, over 6.5 ns of adder logic. The shortest chain that clears the
# miss is kept only where the register's hold slack and the setup slack of
# the paths that it launches stay over 0.05 ns. SRAM and port endpoints
# are left as misses.
set skew_margin 0.05
set skew_cells 0

proc worst_setup_endpoints {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    set pin [get_property [get_property $path_end endpoint] full_name]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "eco close: no setup slack at $pin"
    }
    dict set found $pin $slack
  }
  return $found
}

# Setup at the endpoint, the worst hold at any data or scan input of the
# register, and the worst setup of the paths that it launches.
proc register_slacks {inst term} {
  set hold 1e9
  set launch 1e9
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$pin isOutputSignal]} {
      set slack [get_property [sta_pin $pin] slack_max]
      if {[string is double -strict $slack]} {
        set launch [expr {min($launch, $slack)}]
      }
    } elseif {[$pin isInputSignal]} {
      set slack [get_property [sta_pin $pin] slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list [get_property [sta_pin $term] slack_max] $hold $launch]
}

proc clock_chain {clock_term name count} {
  set block [ord::get_db_block]
  set source [$clock_term getNet]
  lassign [term_xy $clock_term] x y
  set cells {}
  set nets {}
  set chain $source
  $clock_term disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [odb::dbNet_create $block ${name}_${stage}_net]
    $net setSigType CLOCK
    lappend cells [new_buffer sg13g2_buf_1 ${name}_$stage $chain $net $x $y]
    lappend nets $net
    set chain $net
  }
  $clock_term connect $chain
  return [list $source $cells $nets]
}

proc remove_chain {clock_term chain} {
  lassign $chain source cells nets
  $clock_term disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
    incr ::new_cells -1
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $clock_term connect $source
}

proc repair_setup_skew {} {
  dict for {pin slack} [worst_setup_endpoints] {
    set term [db_term_of $pin]
    if {$term eq ""} {
      edit_note [format "MISS setup %.4f ns at %s, which is no instance pin" $slack $pin]
      continue
    }
    set inst [$term getInst]
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      edit_note [format "MISS setup %.4f ns at %s, whose cell has no clock pin CLK" $slack $pin]
      continue
    }
    lassign [register_slacks $inst $term] setup hold launch
    if {$setup >= 0} continue
    set kept 0
    for {set count 1} {$count <= 3 && !$kept} {incr count} {
      set name [unique_cell skew_${::skew_cells}]
      set chain [clock_chain $clock_term $name $count]
      lassign [register_slacks $inst $term] new_setup new_hold new_launch
      if {$new_setup >= 0 && $new_hold > $::skew_margin && $new_launch > $::skew_margin} {
        set kept 1
        touch [lindex $chain 0] "useful skew at $pin"
        incr ::skew_cells
        edit_note [format "%d sg13g2_buf_1 on the clock of %s: setup %.4f to %.4f ns, hold %.4f to %.4f ns, launch %.4f to %.4f ns" \
          $count [$inst getName] $setup $new_setup $hold $new_hold $launch $new_launch]
      } else {
        remove_chain $clock_term $chain
      }
    }
    if {!$kept} {
      edit_note [format "MISS setup %.4f ns at %s: no chain of up to three buffers on its clock clears it within the margins (hold %.4f ns, launch %.4f ns)" \
        $slack $pin $hold $launch]
    }
  }
}

# REPAIRS
set electrical_round 4
set_max_transition $data_slew_limit [current_design]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before $new_cells

global_route -start_incremental
repair_routed_setup $masters_before
repair_setup_skew
repair_data_slew
repair_clock_slew
repair_fanout
repair_hold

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

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
  touch_cell $inst "new or resized cell $name"
}
dict for {name reason} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_connect
global_route -end_incremental
edit_note [format "close: %d new cells, %d resized, %d routed nets to route again" \
  [expr {$new_cells - $cells_before}] $resized [dict size $touched]]

set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $::env(BUILD_DIR)/eco_close_maze.log \
  -drc_report_iter_step 5 -verbose 1]
# Until this stage routes, the router violations are those that the antenna
# stage counted on eco.odb.
set misses_file $::env(BUILD_DIR)/reports/eco_misses.rpt
if {![file exists $misses_file]} {
  error "eco close: no $misses_file"
}
set violations 0
set channel [open $misses_file]
regexp -line {^(\d+) router violations$} [read $channel] -> violations
close $channel
if {$new_cells > $cells_before || $resized > 0} {
  route_signal_nets {*}$route_args
  set violations [detailed_route_num_drvs]
  puts "eco close: $violations router violations after the repairs"
}

# ANTENNAS
# Two rounds of diodes beside the gates that are still over the ratio.
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  if {![gate_diodes $reports/eco_antennas.rpt]} break
  route_signal_nets {*}$route_args
  set violations [detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "eco close: $violations router violations, $antenna_nets antenna nets"

electrical_misses
report_slack eco_close

# FILL
set fill [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill
check_placement
global_connect
write_stage eco_closed

set channel [open $reports/eco_misses.rpt w]
foreach {count what} [list $overflow "global-route cells over capacity" $violations "router violations" \
    $antenna_nets "antenna nets"] {
  if {$count} {
    puts "eco close: MISS $count $what"
    puts $channel "$count $what"
  }
}
close $channel
