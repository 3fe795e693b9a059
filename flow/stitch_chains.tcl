set block [ord::get_db_block]

# CHAIN PORTS
# Each level stitches only its own flops. The top's scan_in[15:0] and
# scan_out[15:0] already reach the partitions' chains in the RTL.
set chain_bits [dict get {eq_branch {0 1 2 3} redonda_eq {16 17 18 19}} $::env(DESIGN_NAME)]

# A synchronizer's first stage may only feed its second stage, or the
# crossing check fails on the scan path. Each first stage is therefore put
# directly ahead of its second stage.
set first_stage_patterns [list {*reset_sync/stage\\\[0\\\]*}]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match sg13g2_sdf* [$master getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < [llength $chain_bits]} {
  error "scan: [llength $flops] scan flops for [llength $chain_bits] chains"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LOCATION
# The flops are read along a serpentine over horizontal strips, west to east
# in even strips and back in odd ones. A strip of sqrt(3 A / N) keeps the
# path short for N flops spread over an area A.
set core [$block getCoreArea]
set strip [expr {max(1, int(sqrt(3.0 * [$core dx] * [$core dy] / [llength $flops])))}]
set keyed {}
foreach inst $flops {
  lassign [centre $inst] x y
  set row [expr {($y - [$core yMin]) / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# RUNS
# The serpentine is cut into equal runs, one a chain.
set count [llength $chain_bits]
set total [llength $order]
set runs {}
for {set chain 0} {$chain < $count} {incr chain} {
  lappend runs [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
}

# SYNCHRONIZER FIRST STAGES
foreach pattern $first_stage_patterns {
  foreach first_inst $order {
    if {![string match $pattern [$first_inst getName]]} continue
    set second ""
    foreach term [[[$first_inst findITerm Q] getNet] getITerms] {
      if {[[$term getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
        set second [$term getInst]
      }
    }
    if {$second eq ""} {
      error "scan: synchronizer stage [$first_inst getName] drives no second stage"
    }
    set runs [lmap run $runs {lsearch -all -inline -not -exact $run $first_inst}]
    set runs [lmap run $runs {
      set at [lsearch -exact $run $second]
      expr {$at < 0 ? $run : [linsert $run $at $first_inst]}
    }]
    puts "scan: [$first_inst getName] put directly ahead of [$second getName]"
  }
}

# STITCHING
# A chain starts at scan_in[k], goes Q to SCD and ends with its last Q on
# scan_out[k], whose tie cell from the RTL's constant is removed. scan_en
# already reaches every SCE pin.
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

set chain 0
foreach bit $chain_bits members $runs {
  set in_net [port_net $block scan_in\[$bit\]]
  foreach term [$in_net getITerms] {
    error "scan: scan_in\[$bit\] already drives [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  set previous $in_net
  set length 0
  set pin [lindex [[$block findBTerm scan_in\[$bit\]] getBPins] 0]
  set position [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }
    $scan_data connect $previous
    lassign [centre $inst] x y
    incr length [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    set position [list $x $y]
    set previous [output_net $block $inst]
  }

  set out_port [$block findBTerm scan_out\[$bit\]]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    foreach term [$tied getITerms] {
      set tie [$term getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$bit\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    $out_port disconnect
    odb::dbNet_destroy $tied
  }
  $out_port connect $previous
  set pin [lindex [$out_port getBPins] 0]
  incr length [expr {abs([[$pin getBBox] xMin] - [lindex $position 0]) + abs([[$pin getBBox] yMin] - [lindex $position 1])}]

  puts [format "scan: chain %d scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um by Manhattan distance, ends on %s" \
    $chain $bit $bit [llength $members] [microns $length] [[lindex $members end] getName]]
  incr chain
}
