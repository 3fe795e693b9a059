# Nets routed again by the DRC ECO stage, each with the report that found it.
# Sign-off run s5 (drc, deck of the kit): M2.b, Metal2 space or notch of
# 0.205 um at (181.92, 662.17) um, inside one net whose route ends in a
# 5 nm jog (181.915 against 181.920 um) beside its via. The router's own
# checker reported no violation there.
set drc_eco_nets {
  {u_derotator/_3760_ "s5: M2.b at (181.92, 662.17) um"}
}
