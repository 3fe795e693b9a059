# KEPT WIRES
# On t19 the stage's setup repair left -0.068 ns on the route stage's wires,
# and after every signal net had been routed again the first round read
# -0.336 ns. The top therefore keeps the wires of every net whose pins, and
# the place and master of their cells, are the same after the edits as
# before them, and routes only the others again.
proc wire_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

proc snapshot_wires {} {
  set ::wire_signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set ::wire_signatures [$net getName] [wire_signature $net]
  }
  puts "eco: [dict size $::wire_signatures] routed nets read before the edits"
}

# The incremental router stops with GRT-0232 on overflow, since it runs
# without -allow_congestion, so the report exists only on a stage that has
# already failed.
proc reroute_changed_wires {report} {
  set kept 0
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $::wire_signatures $name] && [dict get $::wire_signatures $name] eq [wire_signature $net]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr changed
  }
  puts "eco: $changed nets to route again, $kept routed nets kept"
  global_route -end_incremental -congestion_report_file $report
}
