# PARTITION OUTPUT BUDGETS ON THE HOLD SIDE
# The partition's constraints give each output a minimum delay of -0.15 ns
# against the partition's mean clock arrival: the top's part of a path from
# a partition output must hold until 0.15 ns after that mean, with the hold
# uncertainty of 0.05 ns on top. The stage's hold repair pads only to the
# partition view's own clock-to-output, and on t18 the flat check found 660
# figures at slow and 703 at fast under the budget, down to -0.306 ns,
# nearly all bm_data into the adder's input registers, while flat hold
# passed (run s20 with s18). Each top load of a partition output gets the
# figure that the check computes, at each corner: the partition's mean
# arrival less the output's arrival, plus the hold slack at the load and the
# hold uncertainty. A load whose figure lies under the budget plus a margin
# gets a delay cell that feeds it alone, where its setup slack allows.
# Sourced by the top's tree stage, after its hold repair.
source flow/redonda_eq/levels.tcl

set output_budget_min -0.15
set output_budget_margin 0.04
set output_budget_uncertainty 0.05
set output_budget_cells 0

# {load term, corner} -> figure, for every top load of a partition output.
# A load without a timed path at a corner is an error, as in the check.
proc output_budget_figures {} {
  set figures {}
  set block [ord::get_db_block]
  foreach corner $::env(CORNERS) {
    set insertion [view_insertion $corner]
    foreach inst [macros] {
      if {[[$inst getMaster] getName] ne "eq_branch"} continue
      set arrival [clock_arrival [sta_pin [$inst findITerm clk]]]
      if {![dict exists $arrival $corner]} {
        error "output budgets: clk does not reach [$inst getName] at $corner"
      }
      set reference [expr {[dict get $arrival $corner] + $insertion}]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[string match scan_out* [$mterm getName]]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set pin_name "[$inst getName]/[$mterm getName]"
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} continue
          if {[string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
          set paths [find_timing_paths -path_delay min -through [sta_pin $load] -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
          if {![llength $paths]} continue
          set path_end [lindex $paths 0]
          set slack [get_property $path_end slack]
          set pin_arrival ""
          foreach point [get_property $path_end points] {
            if {[get_full_name [get_property $point pin]] eq $pin_name} {
              set pin_arrival [get_property $point arrival]
            }
          }
          if {$pin_arrival eq "" || ![string is double -strict $slack]} {
            error "output budgets: no arrival at $pin_name on the path through [[$load getInst] getName]"
          }
          set figure [expr {$reference - $pin_arrival + $slack + $::output_budget_uncertainty}]
          dict set figures [list $load $corner] $figure
        }
      }
    }
  }
  return $figures
}

# Rounds of the repair. In the tree stage each round places the new cells and
# reads the figures again. In the ECO stage (eco = 1) a single pass adds the
# cells, which that stage places, and routes with the nets they touch.
proc repair_output_budgets {rounds {eco 0}} {
  set block [ord::get_db_block]
  set floor [expr {$::output_budget_min + $::output_budget_margin}]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set figures [output_budget_figures]
    set deficits {}
    set worst {}
    dict for {key figure} $figures {
      lassign $key load corner
      if {![dict exists $worst $corner] || $figure < [dict get $worst $corner]} {
        dict set worst $corner $figure
      }
      if {$figure >= $floor} continue
      set deficit [expr {$floor - $figure}]
      if {![dict exists $deficits $load] || $deficit > [dict get $deficits $load]} {
        dict set deficits $load $deficit
      }
    }
    output_budget_note [format "round %d, %d top loads of partition outputs, %d under %.3f ns, worst %s" \
      $round [expr {[dict size $figures] / [llength $::env(CORNERS)]}] [dict size $deficits] $floor \
      [join [lmap corner $::env(CORNERS) {format "%.3f ns at %s" [dict get $worst $corner] $corner}] ", "]]
    if {![dict size $deficits] || $round > $rounds} break
    set added 0
    set misses 0
    dict for {load deficit} $deficits {
      set setup [get_property [sta_pin $load] slack_max]
      if {![string is double -strict $setup]} {
        error "output budgets: no setup slack at [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      if {$setup > 1.0} {
        set master sg13g2_dlygate4sd1_1
      } elseif {$setup > 0.4} {
        set master sg13g2_buf_1
      } else {
        incr misses
        output_budget_note [format "MISS %s/%s, %.3f ns under, %.3f ns of setup slack" \
          [[$load getInst] getName] [[$load getMTerm] getName] $deficit $setup]
        continue
      }
      set net [$load getNet]
      if {$eco} {
        touch $net "output budget at [[$load getInst] getName]"
      }
      set cell output_budget_$::output_budget_cells
      set branch [odb::dbNet_create $block ${cell}_net]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
      [$buffer findITerm A] connect $net
      $load disconnect
      $load connect $branch
      [$buffer findITerm X] connect $branch
      $buffer setLocation {*}[[$load getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr ::output_budget_cells
      incr added
    }
    output_budget_note "round $round, $added delay cells, $misses misses"
    if {$eco} {
      incr ::new_cells $added
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

proc output_budget_note {text} {
  if {[llength [info procs edit_note]]} {
    edit_note "output budgets: $text"
  } else {
    puts "output budgets: $text"
  }
}
