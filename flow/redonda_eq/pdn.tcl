source flow/util.tcl

read_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are the block's supply pins. TopMetal1 straps stop at the
# partitions, whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

set partition_cells {}
set sram_cells {}
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  if {$master eq "eq_branch"} {
    lappend partition_cells $master
  } else {
    lappend sram_cells $master
  }
}

# PARTITION GRID
# The top's TopMetal2 straps cross each partition and drop onto its
# TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_cells] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars, which
# Metal5 straps cross and tie to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not placed yet, so only the grid and the macros are
# checked here. Placement repeats the check on every cell.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
