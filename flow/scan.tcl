source flow/util.tcl

read_stage floorplan
set block [ord::get_db_block]

# SCAN REPLACEMENT
# Runs ahead of the power grid, because scan_replace fails on this kit once
# the grid exists.
scan_replace

# SCAN ENABLE
# Every scan flop's enable joins scan_en now, so that placement buffers that
# net. The scan data inputs stay open until the chains are stitched by location
# after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr flops
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
}
if {[llength $plain]} {
  error "[llength $plain] flops are not scan flops: [lrange $plain 0 9]"
}
puts "scan: $flops flops, all scan flops, enables on [$scan_enable getName]"

write_stage scan
