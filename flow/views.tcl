source flow/util.tcl
source flow/back_end.tcl
source flow/corner_rc.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write the views one corner at a time, not $corner"
}

# The flow's constraints are read with ::timing_view set, which leaves out the
# port drivers that write_timing_model would add to every arc, and without
# the flow's scan_en exception, so that the view keeps every arc.
read_corners
read_db $::env(BUILD_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_corner_spefs $::env(BUILD_DIR)/final.spef
set ::timing_view 1
set ::clock_tree_built 1
set ::test_controls_free 1
read_sdc $tree_constraints
read_corner_spefs $::env(BUILD_DIR)/final.spef

# The view carries the partition's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# PARTITION TREES IN THE BLOCK'S MODEL
# write_timing_model ends the clock tree paths at a hardened partition's clk
# pin. On t17 the block's slow model gave 3.310 ns as its earliest path and
# 2.519 ns, the partitions' pins, as its latest, while flat timing put the
# partitions' registers at up to 4.129 ns. Each partition's pin, midway
# between early and late, plus the partition view's own paths at this corner,
# widens the model's paths. A fall path moves with its rise path.
proc view_tree_paths {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {pin\("clk"\)[^\}]*?\{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> earliest latest]} {
    error "$file has no clock tree paths on clk"
  }
  return [list $earliest $latest $text]
}

set model $views/$::env(DESIGN_NAME)_$corner.lib
set widened 0
foreach inst [macros] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} continue
  set files [lsearch -all -inline $::env([string toupper $corner]_LIB_FILES) */${master}_$corner.lib]
  if {[llength $files] != 1} {
    error "no $corner view of the partition $master"
  }
  lassign [view_tree_paths [lindex $files 0]] inside_earliest inside_latest
  set arrival [clock_arrival [sta_pin [$inst findITerm clk]]]
  if {![dict size $arrival]} {
    error "clk does not reach [$inst getName]"
  }
  set pin [lindex [dict values $arrival] 0]
  lappend partition_earliest [expr {$pin + $inside_earliest}]
  lappend partition_latest [expr {$pin + $inside_latest}]
  incr widened
}
if {$widened} {
  lassign [view_tree_paths $model] earliest latest text
  set new_earliest [tcl::mathfunc::min $earliest {*}$partition_earliest]
  set new_latest [tcl::mathfunc::max $latest {*}$partition_latest]
  set clock_pin [string first {pin("clk")} $text]
  foreach kind {min max} old [list $earliest $latest] new [list $new_earliest $new_latest] {
    set shift [expr {$new - $old}]
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text $clock_pin]
    foreach edge {rise fall} {
      if {$start < 0 || ![regexp -indices -start $start {values\("([-0-9.]+)"\)} $text whole value]} {
        error "$model: no $kind clock tree $edge path on clk"
      }
      set number [string range $text {*}$value]
      set text [string replace $text {*}$value [format %.5f [expr {$number + $shift}]]]
      set start [lindex $whole 1]
    }
  }
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
  puts [format "model: clock tree paths %.3f to %.3f ns widened to %.3f to %.3f ns by %d partitions" \
    $earliest $latest $new_earliest $new_latest $widened]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "wrote $views/$::env(DESIGN_NAME).lef"
}
