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

# SIZE
# The utilization counts the scan flops that replace the plain ones in the
# next stage.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set srams [by_name [macros]]
if {[llength $srams] != 2} {
  error "expected the two sample SRAMs, found [llength $srams] macros"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_area [expr {2 * [master_area $sram_master]}]
set edge_margin 20.0
set sram_gap 40.0
set sram_span [expr {2 * $sram_width + 2 * $edge_margin + $sram_gap}]

lassign [cell_areas] cell_area flops scan_growth

# The core sits a site and a row inside the die, so that the cell rails
# and their vias to TopMetal1 stay inside the outline.
set core_x $site_width
set core_y $row_height

# The band between the north and south partitions holds the top's cells and
# SRAMs at the same utilization once placement repair, the tree and hold
# repair have grown the cells. They grew by a factor of 1.43 in run t8
# (657,165 to 941,830 um2 from placement to global route). The top's
# floorplan reads this factor to report the band's use.
set band_growth 1.43

# OUTLINE
# Until RTL freeze the outline was solved with the block's, from both
# levels' synthesized areas and a 2:1 block. It is a limit since then, so it
# stays at the outline of run e8 (2,183.04 x 850.50 um, 1,856,676 um2 against
# 1,860,000), and a change of either level's cells no longer moves it. The
# top's floorplan derives the block from it.
set width 2183.04
set height 850.50
set core_width [expr {$width - 2 * $core_x}]
set core_height [expr {$height - 2 * $core_y}]
set core_area [expr {$core_width * $core_height}]
set used [expr {($cell_area + $scan_growth + $sram_area) / $core_area}]
if {$width < $sram_span} {
  error [format "the outline's width of %.2f um is under the SRAMs' %.2f" $width $sram_span]
}
if {$used > 0.60} {
  error [format "the cells and SRAMs take %.1f%% of the fixed core, over 60%%" [expr {100 * $used}]]
}

puts "PARTITION SIZE"
puts [format "  cells          %8d instances, %d flops" [llength [$block getInsts]] $flops]
puts [format "  cell area      %10.0f um2 after synthesis" $cell_area]
puts [format "  scan growth    %10.0f um2 (%d flops to scan twins)" $scan_growth $flops]
puts [format "  SRAM area      %10.0f um2 (2 x %.2f x %.2f)" $sram_area $sram_width $sram_height]
puts [format "  outline        %10.2f x %.2f um, %.0f um2" $width $height [expr {$width * $height}]]
puts [format "  utilization    %10.1f %% of the %.2f x %.2f um core" [expr {100 * $used}] $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x $core_y [expr {$width - $core_x}] [expr {$height - $core_y}]] -site $::env(PLACE_SITE)

# TRACKS
# The cells sit on a 0.48 x 0.42 um grid, which the kit's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SAMPLE SRAMS
# Both sit on the core's north edge, the outer edge of the master placement,
# at its west end. Their pins are on the bottom edge of the view, so R0 faces
# them south to the logic.
set sram_halo 20.0
set x $edge_margin
foreach sram $srams {
  set x [snap_up $x $site_width]
  place_macro -macro_name [$sram getName] -location [list $x [expr {$height - $core_y - $sram_height}]] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  set margin [dbu $sram_halo]
  odb::dbBox_create $sram $margin $margin $margin $margin
  set x [expr {$x + $sram_width + $sram_gap}]
}
check_macros
cut_rows

# PINS
# Every pin is on the south edge on Metal4. The loop pins (surv_, bm_) take
# the east end, which lies on the block's vertical centreline in all four
# placements. clk is at the middle and the rest between the two.
proc place_row {names first pitch} {
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

set loop {}
set others {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {$name eq "clk"} continue
  if {[string match surv_* $name] || [string match bm_* $name]} {
    lappend loop $name
  } else {
    lappend others $name
  }
}
if {![llength $loop] || ![llength $others] || [$block findBTerm clk] eq "NULL"} {
  error "the partition's pin groups are incomplete"
}
set loop [concat [lsort -dictionary [lsearch -all -inline $loop surv_*]] [lsort -dictionary [lsearch -all -inline $loop bm_*]]]
set others [lsort -dictionary $others]

set track 0.48
set clock_x [snap_down [expr {$width / 2}] $track]
set first [expr {$clock_x + 10 * $track}]
set last [snap_down [expr {$width - $edge_margin}] $track]
set count [expr {[llength $loop] + [llength $others] + 1}]
set pitch [snap_down [expr {min(4 * $track, ($last - $first) / $count)}] $track]
if {$pitch < 2 * $track} {
  error "[llength $loop] loop pins and [llength $others] others do not fit between clk and the east end"
}
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
place_row $others $first $pitch
place_row $loop [expr {$last - ([llength $loop] - 1) * $pitch}] $pitch
puts [format "pins: clk at %.2f um, %d others from %.2f um, %d loop pins to %.2f um, pitch %.2f um" \
  $clock_x [llength $others] $first [llength $loop] $last $pitch]

write_stage floorplan
