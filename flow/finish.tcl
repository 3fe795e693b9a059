source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

# A level with a DRC ECO list or a closing ECO is finished from that
# stage's database.
if {[file exists flow/$::env(DESIGN_NAME)/drc_eco.tcl]} {
  read_back_end drc_eco
} elseif {[file exists flow/$::env(DESIGN_NAME)/eco_close.tcl]} {
  read_back_end eco_closed
} else {
  read_back_end eco
}
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# DATABASE, NETLIST AND DEF
# Written before extraction, which drops the router's patches.
write_stage final
write_verilog $::env(BUILD_DIR)/final.v
write_def $::env(BUILD_DIR)/final.def

# PARASITICS
# The SPEF is read for each corner on its own, because a single read
# annotates only the first and leaves fast-corner hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
read_corner_spefs $::env(BUILD_DIR)/final.spef

# REPORTS
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set failures [report_clock_tree final]
report_slack final
report_design_area
set antenna_nets [check_antennas -report_file $reports/final_antennas.rpt]
puts "final: $antenna_nets antenna nets"
if {$antenna_nets} {
  lappend failures "$antenna_nets antenna nets"
}
# A miss is reported and the views and GDS are still written, so that
# sign-off sees every class of violation. The own checks judge them.
set channel [open $reports/final_misses.rpt w]
foreach failure [lsort -unique $failures] {
  puts "final: MISS $failure"
  puts $channel $failure
}
close $channel
