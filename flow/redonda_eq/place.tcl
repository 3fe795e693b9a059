# LOOP SEED
# The placer spreads the ACS and the adder along the whole band, which leaves
# repeater strings of several millimetres inside them. Their initial
# placement is mapped linearly onto a box on the vertical centreline, where
# the partitions' loop pins meet, sized for 42% use of their cells before
# repair. At 56% use and a target density of 0.70 the box met timing at
# placement, but global routing overflowed by 51,000 tracks on Metal3 across
# it, and hold buffers inserted after the tree displaced its cells by up to
# 200 um. The reset synchronizer and the top's retiming register go with
# them. The cells keep their order, and only the start is set. The placer is
# free to move them afterwards.
#
# Fences were tried instead, as groups of power domains (the only fence the
# placer takes). The placer then left the other cells piled inside the fenced
# areas, and placement diverged.
proc group_insts {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance under $prefixes"
  }
  return $found
}

proc seed {name insts box} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [lmap value $box {dbu $value}] box_x0 box_y0 box_x1 box_y1
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set x_scale [expr {double($box_x1 - $box_x0) / max(1, [lindex $xs end] - $x0)}]
  set y_scale [expr {double($box_y1 - $box_y0) / max(1, [lindex $ys end] - $y0)}]
  set area 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {round($box_x0 + ($x - $x0) * $x_scale)}]
    set y [expr {round($box_y0 + ($y - $y0) * $y_scale)}]
    $inst setLocation [expr {min($x, $box_x1 - [$master getWidth])}] [expr {min($y, $box_y1 - [$master getHeight])}]
    set area [expr {$area + [master_area $master]}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "seed %-8s %4.0f %4.0f %4.0f %4.0f um, %5d cells at %.0f%%" $name {*}$box \
    [llength $insts] [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

global_placement -skip_nesterov_place

set die_width [microns [[$block getDieArea] dx]]
set band_low 0.0
set band_high [microns [[$block getDieArea] dy]]
set survivor_west $die_width
foreach inst [macros] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "eq_branch"} {
    if {[$box yMin] == 0} {
      set band_low [expr {max($band_low, [microns [$box yMax]])}]
    } else {
      set band_high [expr {min($band_high, [microns [$box yMin]])}]
    }
  } elseif {[string match *survivor* [$inst getName]]} {
    set survivor_west [expr {min($survivor_west, [microns [$box xMin]])}]
  }
}
set band_low [expr {$band_low + 6.0}]
set band_high [expr {$band_high - 6.0}]
set band_height [expr {$band_high - $band_low}]

# Loop box, shifted west if it would reach the survivor SRAMs' halo.
set loop_insts [group_insts {u_acs/ u_adder/ u_reset_sync/ u_reset_retime/}]
set loop_width [expr {[insts_area $loop_insts] / (0.42 * $band_height)}]
set loop_east [expr {min(($die_width + $loop_width) / 2, $survivor_west - 15.0)}]
set loop_west [expr {$loop_east - $loop_width}]
seed loop $loop_insts [list $loop_west $band_low $loop_east $band_high]

# EAST SLICES
# A slice's out_ready, from the partition's rx_ready register, reaches the
# load enable of its 70 registers with no register between. On t21's
# placement the east slices, seeded just west of the loop box, spread over
# 2.7 mm of the band, and that path took 5.2 ns against the top's budget of
# 4.284 ns. Each east slice is seeded in a box of the band beside its
# partition's rx pins, and is mapped back into it after global placement,
# so that only legalization moves it from there. Its input comes from the
# west slice's registers and has the whole period. The west slices stay
# free: placed beside the partitions as well (t22's first placement), their
# rx*_valid inputs from the west edge missed by 0.203 ns after the tree.
set facing {}
foreach {slice partition} {g_east[1] u_branch1 g_east[3] u_branch3} {
  set inst [$block findInst $partition]
  set xs {}
  foreach term [$inst getITerms] {
    if {![string match rx_* [[$term getMTerm] getName]]} continue
    lassign [$term getAvgXY] ok x y
    lappend xs [microns $x]
  }
  if {[llength $xs] != 34} {
    error "$partition has [llength $xs] rx pins, expected 34"
  }
  set xs [lsort -real $xs]
  set box_x0 [expr {[lindex $xs 0] - 40.0}]
  set box_x1 [expr {[lindex $xs end] + 40.0}]
  if {[[$inst getBBox] yMin] == 0} {
    set box [list $box_x0 $band_low $box_x1 [expr {$band_low + 120.0}]]
  } else {
    set box [list $box_x0 [expr {$band_high - 120.0}] $box_x1 $band_high]
  }
  set insts [group_insts [list "$slice.u_slice/"]]
  seed $slice $insts $box
  dict set facing $slice [list $insts $box]
}

# The target density is 0.50. On the band of 388 um it was two points above
# the cells' share of the rows, so that the loop spread to about its seeded
# fill and left room for the tree and the hold buffers (run t8). On the band
# sized for the cells' growth (495 um) the share is 0.35: at 0.37 the placer
# spread the ACS so far that its compare paths missed by 0.735 ns at
# placement and 1.12 ns after the tree (run topx), with no global-route
# overflow, while 0.50 placed at -0.037 ns (run topz).
set density 0.50
puts [format "placement: top target density %.2f" $density]
global_placement -skip_initial_place -routability_driven {*}$timing_driven -density $density -overflow 0.1

dict for {slice entry} $facing {
  seed $slice {*}$entry
}
