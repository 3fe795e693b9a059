source flow/util.tcl
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]

# CLOCK DOMAINS
# Each clock gate's subtree is one domain, found by walking the clock nets
# from the gate's output. The other clock nets carry the ungated clock. The
# GUI's eight highlight groups fix the colours, so the ungated clock takes
# group 0 and at most seven gates fit.
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [by_name $gates]
if {![llength $gates] || [llength $gates] > 7} {
  error "[llength $gates] clock gates, expected 1 to 7"
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

set domains [list clk {}]
foreach gate $gates {
  set nets {}
  set queue [list [output_net $gate]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [info exists domain([$net getName])]} continue
    set domain([$net getName]) [llength $domains]
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend queue [output_net [$term getInst]]
      }
    }
  }
  lappend domains [regsub {^u_gate_([a-z_]+)/.*$} [$gate getName] {clk_\1}] $nets
}
set ungated {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![info exists domain([$net getName])]} {
    lappend ungated $net
  }
}
lset domains 1 $ungated

# The display controls, highlights and labels act only in the GUI, so the
# picture is drawn in it, offscreen, as the flow's own final report does.
proc draw {} {
  global block width height colours domains

  # HIGHLIGHTS
  # Each net and the cell that drives it
  gui::clear_highlights -1
  set legend {}
  set group 0
  foreach {label nets} $domains {
    set cells 0
    foreach net $nets {
      gui::highlight_net [$net getName] $group
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          gui::highlight_inst [[$term getInst] getName] $group
          incr cells
        }
      }
    }
    lappend legend "$label ([llength $nets] nets, $cells cells)" [lindex $colours $group]
    incr group
  }

  # DISPLAY
  # Clock nets, clock cells and macro outlines alone. The power grid stays
  # hidden with the other nets.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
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

  set picture runs/$::env(DESIGN_NAME)_clock.png
  save_image -area [list 0 -$strip $width $height] -resolution $pixel $picture
  puts "wrote $picture"
}
gui::show draw false
