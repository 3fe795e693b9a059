# PARTITION PIN DIODES
# The partition's abstract has no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode is placed
# beside each partition input and beside each gate that a partition output
# drives. The clock pins are left out, since each is driven by a buffer a few
# microns away and a diode would shift the level balance.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_diode_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [macros] {
  if {[[$inst getMaster] getName] ne "eq_branch"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      place_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] ok x y
        place_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
check_placement
# The diodes are made through the database, which leaves the parasitic
# estimate out of step: without a new estimate, repair_design after the
# global route stopped with EST-0104 (run t9; the same database passed with
# the estimate, and with the diodes placed in an earlier session).
estimate_parasitics -placement
puts "partition pins: $diodes diodes placed"

# THE STAGE ENDS WITH THE DETAILED ROUTE
# On t31 the detailed route took 3 h 4 min to 0 violations, and the antenna
# rounds that follow it in flow/route.tcl then ran over two hours (41 nets,
# then 8, with 43 router violations left after the second round's fourth
# iteration) before the session ended with no database written. The top's
# ECO rounds (flow/redonda_eq/eco_rounds.tcl) repair antennas after their own
# edits, with the same repair and a diode beside each gate still over the
# ratio, and its last ECO stage places the fill. So the top's route stage
# counts its antenna nets, writes its report and database after the first
# detailed route, and ends there.
rename detailed_route route_signal_nets
proc detailed_route {args} {
  route_signal_nets {*}$args
  set violations [detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::reports/route_antennas.rpt]
  puts "detailed route: $violations violations, $antenna_nets antenna nets"
  puts "route: antenna rounds and fill left to the ECO stages"
  set channel [open $::reports/route.rpt w]
  puts $channel [format "global_route_overflow_cells %d\nrouter_violations %d\nantenna_nets %d\nglobal_route_hold_buffer_area_um2 %.1f" \
    $::overflow $violations $antenna_nets $::hold_area]
  close $channel
  write_stage route
  set channel [open $::reports/route_misses.rpt w]
  foreach {count what} [list $::overflow "global-route cells over capacity" $violations "router violations" \
      $antenna_nets "antenna nets"] {
    if {$count} {
      puts "route: MISS $count $what"
      puts $channel "$count $what"
    }
  }
  close $channel
  exit
}
