# PARTITION PIN DIODES
# The partition's abstract has no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode is placed
# beside each partition input and beside each gate that a partition output
# drives. The clock pins are left out, since each is driven by a buffer a few
# microns away and a diode would shift the level balance.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_diode_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [macros] {
  if {[[$inst getMaster] getName] ne "eq_branch"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      place_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] ok x y
        place_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
check_placement
# The diodes are made through the database, which leaves the parasitic
# estimate out of step: without a new estimate, repair_design after the
# global route stopped with EST-0104 (run t9; the same database passed with
# the estimate, and with the diodes placed in an earlier session).
estimate_parasitics -placement
puts "partition pins: $diodes diodes placed"
