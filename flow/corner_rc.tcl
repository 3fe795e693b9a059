# CORNER PARASITICS
# The extraction rules give nominal wires. Sign-off times the slow corner
# with maximum RC and the fast corner with minimum RC, which on this kit are
# the nominal capacitance plus and minus 12% (its SPEF files carry a
# capacitance unit of 1.12 and 0.88 pF); resistance stays nominal. Read at
# nominal, the partition's final report gave -0.477 ns on its worst path
# where the same netlist and wires with the slow corner's capacitance gave
# -0.766 ns (run e4 against run s6). The repairs, reports and views after
# routing therefore read a copy of the SPEF for each corner, with the
# capacitance unit scaled.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Writes SPEF.CORNER for each corner of the session and reads it for that
# corner alone.
proc read_corner_spefs {spef} {
  foreach corner $::env(CORNERS) {
    if {![dict exists $::corner_capacitance $corner]} {
      error "no capacitance scale for the corner $corner"
    }
    set scale [dict get $::corner_capacitance $corner]
    set copy $spef.$corner
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy} found] || $found != 1} {
      error "$copy: the capacitance unit was not scaled to $scale PF"
    }
    read_spef -corner $corner $copy
    puts "parasitics: $corner corner read from $copy, capacitance x $scale"
  }
}

# Extraction with the wires kept. extract_parasitics writes every extracted
# net's wire again as ordered paths through its vias and drops the router's
# minimum-area patches: on the top's eco_routed.odb, 0 of 66,805 wires had a
# path of more than two points and 93,243 patches before the extraction, and
# 63,512 and 0 after it. A database written after it fails minimum area
# (9,869 violations in sign-off run s28), and a router of a later session
# reads such wires as non-orthogonal where a bend runs into an extended end
# (DRT-1010) or, where it routes among them, as a burst of violations. So a
# copy of each wire is kept aside and takes the net's place again once the
# parasitics are written.
proc extract_keeping_wires {spef} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {net copy} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
}
