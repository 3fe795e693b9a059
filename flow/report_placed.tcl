source flow/util.tcl

# Placed timing is read with the sign-off SDC of the functional mode, which
# holds the test controls low.
read_corners
read_db $::env(BUILD_DIR)/placed.odb
read_sdc constraints/$::env(DESIGN_NAME).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_constraints

set report $::env(BUILD_DIR)/reports/placed_timing.rpt
file mkdir [file dirname $report]
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "placed timing, slow corner: WNS %.3f ns, TNS %.3f ns" $worst $total]
set channel [open $report w]
puts $channel [format "slow corner, func mode\nwns %.3f ns\ntns %.3f ns\n" $worst $total]
close $channel
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "wrote $report"

save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dx]] / 800.0}] $::env(BUILD_DIR)/reports/placed.png
