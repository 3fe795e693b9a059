source flow/util.tcl

# NETLIST
# The partitions are empty modules here, built from their RTL ports, so that
# only the top's own cells and SRAMs are counted.
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_corners
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
read_verilog $::env(BUILD_DIR)/eq_branch_ports.v
link_design $::env(DESIGN_NAME)

# NETLIST CLEANUP
# The same steps as at the start of the floorplan.
remove_buffers
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# AREA
set srams [macros]
if {[llength $srams] != 4} {
  error "expected the four survivor and soft-output SRAMs, found [llength $srams] macros"
}
set sram_master [[lindex $srams 0] getMaster]
lassign [cell_areas] cell_area flops scan_growth
set report $::env(BUILD_DIR)/netlist_area.txt
set channel [open $report w]
puts $channel "cell_area $cell_area"
puts $channel "scan_growth $scan_growth"
puts $channel "flops $flops"
puts $channel "sram_count 4"
puts $channel "sram_width [microns [$sram_master getWidth]]"
puts $channel "sram_height [microns [$sram_master getHeight]]"
close $channel
puts [format "top netlist: %.0f um2 of cells, %.0f um2 of scan growth (%d flops), 4 SRAMs of %.2f x %.2f um" \
  $cell_area $scan_growth $flops [microns [$sram_master getWidth]] [microns [$sram_master getHeight]]]
puts "wrote $report"
