# DIODES AT THE GATES
# repair_antennas puts its diodes where the rows have room, and the router
# may join them above the layer that breaks the ratio. On trial a1 (the
# antenna stage on t26's full route) its two rounds left 45, 6 and then 5 nets:
# u_detector/wire26072/A read 276.6 on Metal2 against 200, with two diodes
# 11 to 15 um away joined on Metal3. Here each gate pin that check_antennas
# still reports gets an sg13g2_antennanp in the nearest free sites of its
# own row or of the two rows above and below, within 12 um (40 um where
# the rows are full), and its net is routed again, so that the diode's
# short wire can join the gate's below the violating layer. On trials a2
# and a3 two such rounds took a1's 5 nets to 2 and then 1.

# Gate pins under a violation in a check_antennas report, as
# {net {{inst/pin layer} ...} ...}, with the lowest layer over the ratio.
proc antenna_gate_pins {report} {
  set channel [open $report]
  set pins {}
  set net {}
  set pin {}
  set layer {}
  set seen {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set layer {}
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq {} || $pin eq {} || $layer eq {}} {
        close $channel
        error "antenna report $report: a violation outside a net, pin and layer"
      }
      if {![dict exists $seen $net/$pin]} {
        dict set seen $net/$pin 1
        dict lappend pins $net [list $pin $layer]
      }
    }
  }
  close $channel
  return $pins
}

# The free x positions of a row segment between x0 and x1 (database
# units), as {start end} intervals, with every nearby cell and every
# placement blockage counted; fillers are removed before this runs.
proc row_gaps {row x0 x1} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set x0 [expr {max($x0, [$box xMin])}]
  set x1 [expr {min($x1, [$box xMax])}]
  set taken {}
  foreach inst $::diode_nearby {
    set b [$inst getBBox]
    if {[$b yMax] <= $y0 || [$b yMin] >= $y1 || [$b xMax] <= $x0 || [$b xMin] >= $x1} continue
    lappend taken [list [$b xMin] [$b xMax]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set b [$blockage getBBox]
    if {[$b yMax] <= $y0 || [$b yMin] >= $y1 || [$b xMax] <= $x0 || [$b xMin] >= $x1} continue
    lappend taken [list [$b xMin] [$b xMax]]
  }
  set gaps {}
  set at $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $at} {lappend gaps [list $at $a]}
    set at [expr {max($at, $b)}]
  }
  if {$at < $x1} {lappend gaps [list $at $x1]}
  return $gaps
}

# On a layer drawn upright (Metal2, Metal4) the diode's wire joins the
# gate's on that layer only from a row above or below, so a sideways
# offset counts ten times there; on the others, across a row.
proc place_gate_diode {term net index reach layer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  lassign [$term getAvgXY] ok px py
  if {!$ok} {
    lassign [[$term getInst] getLocation] px py
  }
  set ::diode_nearby {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $px - $reach - $width || [$b xMin] > $px + $reach + $width} continue
    if {[$b yMax] < $py - 20000 || [$b yMin] > $py + 20000} continue
    lappend ::diode_nearby $inst
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $py) > 2.5 * $height} continue
    if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach gap [row_gaps $row [expr {$px - $reach}] [expr {$px + $reach}]] {
      lassign $gap a b
      # First and last site-aligned positions in the gap.
      set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$last < $first} continue
      set x [expr {min(max($px - $width / 2, $first), $last)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $first} {set x $first}
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set dx [expr {abs($x + $width / 2 - $px)}]
      set dy [expr {abs($cy - $py)}]
      if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set cost [expr {10 * $dx + $dy}]
      } else {
        set cost [expr {$dx + 10 * $dy}]
      }
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x [$box yMin] [$row getOrient] [expr {hypot($dx, $dy)}]]
      }
    }
  }
  if {$best eq {}} {return {}}
  lassign $best cost x y orient distance
  set name gate_diode_$index
  while {[$block findInst $name] ne "NULL"} {
    append name _1
  }
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return [list $name [expr {$distance / 1000.0}]]
}

# Returns the number of nets to route again.
proc gate_diodes {report} {
  set block [ord::get_db_block]
  set placed 0
  set nets 0
  global_route -start_incremental
  dict for {name pins} [antenna_gate_pins $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report $report: no net $name"
    }
    foreach entry $pins {
      lassign $entry pin layer
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna report $report: no cell for $pin"
      }
      set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set result {}
      foreach reach {12000 40000} {
        set result [place_gate_diode $term $net $placed $reach $layer]
        if {$result ne {}} break
      }
      if {$result eq {}} {
        puts "eco: no free sites within 40 um of $pin for a diode"
        continue
      }
      lassign $result diode distance
      puts [format "eco: %s beside %s on %s (%s), %.2f um" $diode $pin $name $layer $distance]
      incr placed
    }
    # The net is routed again even where no diode found room: on the trial,
    # bm_data[413] met the ratio on its new wires alone.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  global_connect
  global_route -end_incremental
  check_placement
  puts "eco: $placed diodes beside gates, $nets nets to route again"
  return $nets
}
