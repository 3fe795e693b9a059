proc read_corners {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# The flow times the functional SDC with the test controls free, so that shift
# paths get hold repair too.
proc read_flow_constraints {} {
  set ::test_controls_free 1
  read_sdc constraints/$::env(DESIGN_NAME).sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_stage {name} {
  read_corners
  read_db $::env(BUILD_DIR)/$name.odb
  read_flow_constraints
}

proc write_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  puts "wrote $::env(BUILD_DIR)/$name.odb"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard-cell area, and the area that scan replacement will add: every flop
# is swapped for its scan twin, which has the same name with the prefix sg13g2_s.
proc cell_areas {} {
  set db [ord::get_db]
  set cells 0.0
  set flops 0
  set growth 0.0
  set registers {}
  foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [master_area $master]}]
    if {![dict exists $registers [$inst getName]]} continue
    incr flops
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} continue
    set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
    set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
  }
  return [list $cells $flops $growth]
}

# Macro outlines must lie inside the core, or reach past it to a die edge
# where a block is placed flush with the outline, and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set placed [macros]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {!(([$box xMin] >= [$core xMin] || [$box xMin] == [$die xMin])
          && ([$box yMin] >= [$core yMin] || [$box yMin] == [$die yMin])
          && ([$box xMax] <= [$core xMax] || [$box xMax] == [$die xMax])
          && ([$box yMax] <= [$core yMax] || [$box yMax] == [$die yMax]))} {
      error "macro [$inst getName] lies outside the core"
    }
  }
  foreach first $placed {
    foreach second $placed {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macros: [llength $placed] placed inside the core or flush with the die, none overlapping"
}

# A block output that a partition's scan_out drives, through repair buffers
# at most. The partition's view gives that pin no arc until its chains are
# stitched.
proc open_scan_output {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || ![string match scan_out* $name]} {
    return 0
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [string match scan_out* [[$driver getMTerm] getName]]
    }
    set inputs [lsearch -all -inline -not [lmap term [$inst getITerms] {
      expr {[$term isInputSignal] ? [$term getNet] : ""}
    }] ""]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# Every check_setup finding fails the run, except scan data inputs and
# partition scan outputs that stay open until the chains are stitched. Those
# are counted, not hidden.
proc check_constraints {} {
  set open_inputs 0
  set open_outputs 0
  set findings 0
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $finding 0]
    set kept {}
    foreach object [lrange $finding 1 end] {
      set pin [sta::find_pin $object]
      if {[string match "*unconstrained endpoint*" $message] && $pin ne "NULL"} {
        if {[get_property $pin lib_pin_name] eq "SCD" && [get_nets -quiet -of_objects $pin] eq "NULL"} {
          incr open_inputs
          continue
        }
        if {[open_scan_output $object]} {
          incr open_outputs
          continue
        }
      }
      lappend kept $object
    }
    if {[llength $kept]} {
      puts "check_setup: $message"
      foreach object [lrange $kept 0 19] {
        puts "  $object"
      }
      incr findings [llength $kept]
    }
  }
  puts "check_setup: $open_inputs open scan data inputs and $open_outputs partition scan outputs before stitching"
  if {$findings} {
    error "check_setup: $findings findings"
  }
}
