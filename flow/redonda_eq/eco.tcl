# ROUTE AS A STAGE OF ITS OWN
# The top's ECO stage ends once its signal nets are routed again, and
# writes eco_routed.odb. Its electrical rounds
# (flow/redonda_eq/eco_rounds.tcl) and its antenna rounds and fill
# (flow/redonda_eq/eco_antennas.tcl) follow as stages of their own.
rename detailed_route route_signal_nets
proc detailed_route {args} {
  route_signal_nets {*}$args
  puts "eco: [detailed_route_num_drvs] router violations after the route"
  write_stage eco_routed
  exit
}
