source flow/util.tcl

# The SDC is read on the routed database with every corner loaded, so that
# each external delay counts from the register whose clock arrival is
# nearest the mean at all corners. write_sdc then gives that register by name
# and the file no longer needs the sign-off helpers.
read_corners
read_db $::env(BUILD_DIR)/final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef.$corner
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# REASONS
# write_sdc drops comments, so each exception and case analysis points back
# to the committed file, where the comment beside it gives the reason.
set channel [open $::env(HANDOFF_OUT)]
set lines [split [read $channel] \n]
close $channel
set channel [open $::env(HANDOFF_OUT) w]
foreach line $lines {
  if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis|set_disable_timing)} $line]} {
    puts $channel "# From $::env(HANDOFF_SDC), which gives the reason"
  }
  puts $channel $line
}
close $channel

foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "reference for [lindex [split $name ,] 0]: [lindex [split $name ,] 1]"
}
