foreach name {CHECK_ODB CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)]} {
    error "placed views: $name is not set"
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  error "placed views: no database $::env(CHECK_ODB)"
}

# LIBERTY OF ONE CORNER
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}]
if {![dict exists $corner_files $::env(CHECK_CORNER)]} {
  error "placed views: unknown corner $::env(CHECK_CORNER)"
}
lassign [dict get $corner_files $::env(CHECK_CORNER)] cell_lib sram_suffix
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$sram_suffix
}
read_db $::env(CHECK_ODB)

# NETLIST
# Physical-only cells are left out, as in the sign-off netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(CHECK_OUT).v

# ESTIMATED PARASITICS
# Placement estimates stand in for extraction before routing, so figures from
# them are a preview only.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_OUT)_$::env(CHECK_CORNER).spef
puts "placed views: wrote $::env(CHECK_OUT).v and $::env(CHECK_OUT)_$::env(CHECK_CORNER).spef"
