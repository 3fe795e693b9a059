# THE PARTITION'S REPAIRS ON THE ROUTED WIRES
# Sourced by the ECO stage (flow/eco.tcl): the electrical rules that the top
# uses, with its sizing for setup in the first round. Sign-off run s18 on e9
# found 3 clock pins of the metric units' decision copies at 174.69 ps at
# typical against 150, which the stage had no rule for.
source flow/electrical.tcl

proc level_rules {round} {
  if {$round <= 2} {
    repair_sram_clocks
  }
}
