# FULL ROUTE AS A STAGE OF ITS OWN
# The top's ECO stage ends once every signal wire is routed again, and writes
# eco_routed.odb. Its electrical rounds (flow/redonda_eq/eco_rounds.tcl) and
# its antenna rounds and fill (flow/redonda_eq/eco_antennas.tcl) follow as
# stages of their own. On t24 the stage ran for over 5.5 hours, 110 minutes
# of them in this route, and was stopped with nothing saved. On t25 the
# antenna diodes were put into the first round's route, which stopped there
# on DRT-1231 (no access point on a new clock repeater's output).
rename detailed_route route_signal_nets
proc detailed_route {args} {
  route_signal_nets {*}$args
  puts "eco: [detailed_route_num_drvs] router violations after the full route"
  write_stage eco_routed
  exit
}
