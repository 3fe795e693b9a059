source flow/util.tcl
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]

# CELL GROUPS
# The netlist is flat, so the groups follow the RTL hierarchy kept in the
# instance names. The GUI's eight highlight groups fix the colours, in this
# order.
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
switch $::env(DESIGN_NAME) {
  redonda_eq {
    set groups {
      {stream slices}  {g_west* g_east*}
      adder            u_adder/*
      traceback        u_traceback/*
      {soft output}    u_soft/*
      ACS              u_acs/*
      detector         u_detector/*
      sequencer        u_sequencer/*
      survivor         u_survivor/*
    }
    set loop_pins {surv_* bm_*}
  }
  eq_branch {
    set groups {
      intake             u_intake/*
      {sample buffer}    u_sample_buffer/*
      estimator          u_estimator/*
      derotator          u_derotator/*
      {metric generator} u_metric_generator/*
      {table builder}    u_table_builder/*
      {metric units}     g_unit*
    }
    set loop_pins {}
  }
  default {
    error "no cell groups for $::env(DESIGN_NAME)"
  }
}

# The display controls, highlights and labels act only in the GUI, so the
# picture is drawn in it, offscreen, as the flow's own final report does.
proc draw {} {
  global block width height colours groups loop_pins

  # HIGHLIGHTS
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  gui::clear_highlights -1
  set group 0
  set legend {}
  foreach {label patterns} $groups {
    set count 0
    foreach name $names {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          gui::highlight_inst $name $group
          incr count
          break
        }
      }
    }
    if {!$count} {
      error "no instance of the $label group ($patterns)"
    }
    lappend legend "$label ($count cells)" [lindex $colours $group]
    incr group
  }

  # DISPLAY
  # Only cells and macro outlines are drawn. Nets and layers stay hidden, the
  # power grid's straps and rails with them, and so do fill and tap cells.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # MACRO LABELS
  foreach inst [macros] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] getName] eq "eq_branch"} {
      gui::add_label $x $y "[$inst getName] ([$inst getOrient])" center white 14
    } else {
      if {![regexp {^u_([a-z_]+)/.*\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> unit index]} {
        error "no label for macro [$inst getName]"
      }
      gui::add_label $x $y "[string map {_ " "} $unit] $index" center white 9
    }
  }

  # LOOP PINS
  # Each partition's loop pin group is labelled beside the band, centred on
  # the group. The channel between the partitions marks the vertical
  # centreline.
  if {[llength $loop_pins]} {
    foreach inst [macros] {
      if {[[$inst getMaster] getName] ne "eq_branch"} continue
      set xs {}
      foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        foreach pattern $loop_pins {
          if {[string match $pattern [[$term getMTerm] getName]]} {
            lappend xs [microns [[$term getBBox] xMin]] [microns [[$term getBBox] xMax]]
            break
          }
        }
      }
      if {![llength $xs]} {
        error "[$inst getName] has no connected pin matching $loop_pins"
      }
      set xs [lsort -real $xs]
      set box [$inst getBBox]
      set y [expr {[$box yMin] == 0 ? [microns [$box yMax]] - 0.03 * $height : [microns [$box yMin]] + 0.03 * $height}]
      gui::add_label [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] $y "loop pins" center white 10
    }
  }

  # LEGEND
  # Four columns in a strip below the die, a pixel being a thousandth of the
  # die's width
  set pixel [expr {$width / 1000.0}]
  set row 0
  foreach {label colour} $legend {
    set x [expr {(10 + 250 * ($row % 4)) * $pixel}]
    set y [expr {-(14 + 20 * ($row / 4)) * $pixel}]
    gui::add_label $x $y $label "left center" $colour 11
    incr row
  }
  set strip [expr {(20 + 20 * (($row + 3) / 4)) * $pixel}]

  set picture runs/$::env(DESIGN_NAME)_routed.png
  save_image -area [list 0 -$strip $width $height] -resolution $pixel $picture
  puts "wrote $picture"
}
gui::show draw false
