source flow/util.tcl

read_corners
read_db $::env(RESULTS_DIR)/1_synth.odb
read_flow_constraints
set block [ord::get_db_block]

# NETLIST CLEANUP
remove_buffers
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# MACROS BY QUERY
set partitions {}
set survivor_srams {}
set soft_srams {}
foreach inst [macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "eq_branch"} {
    lappend partitions $inst
  } elseif {[string match *survivor* $name]} {
    lappend survivor_srams $inst
  } elseif {[string match *soft* $name]} {
    lappend soft_srams $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set partitions [by_name $partitions]
set survivor_srams [by_name $survivor_srams]
set soft_srams [by_name $soft_srams]
if {[llength $partitions] != 4 || [llength $survivor_srams] != 2 || [llength $soft_srams] != 2} {
  error "expected 4 partitions, 2 survivor and 2 soft-output SRAMs"
}

# SIZE
# The block is two partitions wide plus a channel of at most 30 um, and half
# as tall as it is wide. The band between the north and south partitions
# takes the rest of the height. The partition's outline was solved for that,
# so the band holds the top's cells and SRAMs near 52% utilization, counting
# the scan flops of the next stage and the growth of the cells through repair
# and the tree. The growth factor is the one the partition's floorplan sized
# the band with.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[lindex $survivor_srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_area [expr {4 * [master_area $sram_master]}]

set channel [snap_down 30.0 $site_width]
set width [expr {2 * $partition_width + $channel}]
set band [expr {round(($width / 2 - 2 * $partition_height) / $row_height) * $row_height}]
set height [expr {2 * $partition_height + $band}]

set growth_file flow/eq_branch/floorplan.tcl
set growth_channel [open $growth_file]
set found [regexp -line {^set band_growth ([0-9.]+)$} [read $growth_channel] -> band_growth]
close $growth_channel
if {!$found} {
  error "$growth_file sets no band_growth"
}
lassign [cell_areas] cell_area flops scan_growth
set placed_use [expr {($cell_area + $scan_growth + $sram_area) / ($width * $band)}]
set utilization [expr {(($cell_area + $scan_growth) * $band_growth + $sram_area) / ($width * $band)}]

# The SRAM pairs stand back to back across the band's centreline, two rows
# apart, with a logic strip of at least 60 um on each pin edge. Abutted, the
# two SRAMs' edge shapes broke Metal2 spacing (M2.b, 0.05 um) and their
# N-wells stood 1.66 um apart (NW.b1) along the whole pair (run s7).
set strip 60.0
set pair_gap [expr {2 * $row_height}]
set band_for_srams [snap_up [expr {2 * ($sram_height + $strip) + $pair_gap}] $row_height]
if {$band < $band_for_srams} {
  error [format "the band of %.2f um is lower than the %.2f um that the SRAM pairs need" $band $band_for_srams]
}
if {$utilization < 0.45 || $utilization > 0.60} {
  error [format "the band would be %.1f%% used after growth, too far from 52%%: the partition's outline is stale" [expr {100 * $utilization}]]
}

puts "BLOCK SIZE"
puts [format "  cells          %8d instances, %d flops" [llength [$block getInsts]] $flops]
puts [format "  cell area      %10.0f um2 after synthesis" $cell_area]
puts [format "  scan growth    %10.0f um2 (%d flops to scan twins)" $scan_growth $flops]
puts [format "  SRAM area      %10.0f um2 (4 x %.2f x %.2f)" $sram_area $sram_width $sram_height]
puts [format "  partition      %10.2f x %.2f um" $partition_width $partition_height]
puts [format "  width          %10.2f um = 2 x %.2f + %.2f channel" $width $partition_width $channel]
puts [format "  band           %10.2f um = width / 2 - 2 x %.2f, in whole rows" $band $partition_height]
puts [format "  band by SRAMs  %10.2f um = 2 x (%.2f + %.0f) + %.2f, at least" $band_for_srams $sram_height $strip $pair_gap]
puts [format "  height         %10.2f um = 2 x %.2f + %.2f, aspect %.4f" $height $partition_height $band [expr {$width / $height}]]
puts [format "  band use       %10.1f %% at placement, %.1f %% after growth of %.2f" \
  [expr {100 * $placed_use}] [expr {100 * $utilization}] $band_growth]

# The core sits a site and a row inside the die, so that the cell rails
# and their vias to TopMetal1 stay inside the outline. The partitions are
# flush with the die.
set core_x $site_width
set core_y $row_height
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x $core_y [expr {$width - $core_x}] [expr {$height - $core_y}]] -site $::env(PLACE_SITE)

# TRACKS
# The cells sit on a 0.48 x 0.42 um grid, which the kit's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Flush with the outer edges. The master's south pin edge faces the band in
# every orientation, and its east end, which holds the loop pins, lands on
# the block's vertical centreline.
set partition_halo 5.0
set north [expr {$height - $partition_height}]
set east [expr {$width - $partition_width}]
# They lie past the core, which place_macro refuses, so they are placed in
# the database directly.
foreach inst $partitions location [list [list 0 $north] [list $east $north] {0 0} [list $east 0]] orient {R0 MY MX R180} {
  lassign $location x y
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    error "[$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
  }
  puts [format "partition %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
  set margin [dbu $partition_halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# CHANNELS
# Cells placed in the channels between the north partitions and between the
# south ones would sit far from all their loads, so the channels are blocked.
foreach y [list 0 $north] {
  odb::dbBlockage_create $block [dbu $partition_width] [dbu $y] [dbu $east] [dbu [expr {$y + $partition_height}]]
}

# SRAMS
# Each pair stands back to back across the band's centreline, a row above
# and a row below it: the upper SRAM is mirrored (MX) so that its pins face
# the north strip, the lower one faces the south strip. Soft outputs sit near the east edge and survivors just
# west of them, so that the ACS and the adder keep the band's centre. A
# 60 um channel between the pairs' halos holds survivor and traceback logic.
# Its rows are fed only by the TopMetal1 straps that cross them, whose pitch
# is 50.4 um: with a 40 um channel the rows of run t17's floorplan (39.84 um
# between the halos) met a strap only at their end, got no via stack, and
# the grid check stopped the stage (PSM-0069). A channel wider than the pitch
# and a strap always holds one whole strap.
set sram_halo 10.0
set sram_channel 60.0
set centreline [snap_down [expr {$partition_height + $band / 2}] $row_height]
set soft_x [snap_down [expr {$width - $sram_width - 100.0}] $site_width]
set survivor_x [snap_down [expr {$soft_x - $sram_width - 2 * $sram_halo - $sram_channel}] $site_width]
foreach pair [list $survivor_srams $soft_srams] x [list $survivor_x $soft_x] {
  lassign $pair upper lower
  place_macro -macro_name [$upper getName] -location [list $x [expr {$centreline + $pair_gap / 2}]] -orientation MX -exact
  place_macro -macro_name [$lower getName] -location [list $x [expr {$centreline - $pair_gap / 2 - $sram_height}]] -orientation R0 -exact
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    set margin [dbu $sram_halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# WEST BLOCKAGE
# The SRAM pairs and their halos take the east end of the band, so the
# placer centred the loop logic in the space left and put it 132 um (ACS) to
# 251 um (adder) west of the centreline where the loop pins meet (t17). A
# blockage of the pairs' footprint, mirrored to the west end, balances the
# band. Rows stay free above and below it for the stream slices.
set pairs_west [expr {$survivor_x - $sram_halo}]
set pairs_east [expr {$soft_x + $sram_width + $sram_halo}]
set pairs_south [expr {$centreline - $pair_gap / 2 - $sram_height - $sram_halo}]
set pairs_north [expr {$centreline + $pair_gap / 2 + $sram_height + $sram_halo}]
odb::dbBlockage_create $block [dbu [expr {$width - $pairs_east}]] [dbu $pairs_south] \
  [dbu [expr {$width - $pairs_west}]] [dbu $pairs_north]
puts [format "west blockage: %.2f to %.2f um by %.2f to %.2f um" [expr {$width - $pairs_east}] \
  [expr {$width - $pairs_west}] $pairs_south $pairs_north]

check_macros
cut_rows

# PINS
# All block pins are on Metal3. clk is on the west edge at the band's
# centreline, the sample streams, reset and test ports on the west edge
# around it, and the decoder stream on the east edge.
proc place_column {names x first step} {
  set y $first
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
    set y [expr {$y + $step}]
  }
}

set west_upper {}
set west_lower {}
set east_pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  switch -glob -- $name {
    clk {}
    soft_* { lappend east_pins $name }
    rx0_* - rx1_* { lappend west_upper $name }
    default { lappend west_lower $name }
  }
}
set west_upper [lsort -dictionary $west_upper]
set west_lower [lsort -dictionary $west_lower]
set east_pins [lsort -dictionary $east_pins]

set track 0.42
set room [expr {$band / 2 - 10.0}]
set count [expr {max([llength $west_upper], [llength $west_lower])}]
set pitch [snap_down [expr {min(4 * $track, $room / $count)}] $track]
if {$pitch < 2 * $track} {
  error "$count pins do not fit on half the band's west edge"
}
place_pin -pin_name clk -layer Metal3 -location [list 0.5 $centreline] -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
place_column $west_upper 0.5 [expr {$centreline + 4 * $pitch}] $pitch
place_column $west_lower 0.5 [expr {$centreline - 4 * $pitch}] -$pitch
place_column $east_pins [expr {$width - 0.5}] [expr {$centreline - [llength $east_pins] / 2 * $pitch}] $pitch
puts [format "pins: clk at y %.2f um, %d west above, %d west below, %d east, pitch %.2f um" \
  $centreline [llength $west_upper] [llength $west_lower] [llength $east_pins] $pitch]

write_stage floorplan
