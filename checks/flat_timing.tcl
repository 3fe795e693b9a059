source checks/flat_session.tcl

# SLACK
set report $check_dir/flat_timing_${check_mode}_$check_corner.rpt
set channel [open $report w]
set failures 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10} {
    fail_check "flat timing: no constrained $check path in $check_mode at $check_corner"
  }
  set worst [expr {$worst * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set line [format "flat timing %-10s %-4s %-5s wns %8.3f ns  tns %10.3f ns" $check_mode $check_corner $check $worst $total]
  puts $line
  puts $channel $line
  if {$worst < 0} {
    incr failures
  }
}
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
check_setup -verbose -unconstrained_endpoints >> $report

if {$failures} {
  puts "FAIL flat timing in $check_mode at $check_corner, paths in $report"
  exit 1
}
if {$ideal_clocks} {
  puts "PASS flat timing in $check_mode at $check_corner, with ideal clocks (a preview, not sign-off)"
} else {
  puts "PASS flat timing in $check_mode at $check_corner"
}
