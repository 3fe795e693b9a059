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
# TopMetal1 straps are the partition's supply pins, which the top reaches
# from TopMetal2. The cell rails join them through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars, which
# Metal5 straps cross and tie to the TopMetal1 straps above.
set sram_cells [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not placed yet, so only the grid and the SRAMs are
# checked here. Placement repeats the check on every cell.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
