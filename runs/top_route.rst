Top global route on the 388 um band
===================================

The top's tree of the previous flow (t6, loop seeded at 56% with a target
density of 0.70) was routed globally on its own, three rounds, with the
partition's layer shares (0.65 on Metal2, 0.5 on Metal3, 0.15 above)::

  Metal3          230868        217611           94.26%            13 /  1 / 51288
  Metal5          402632        247944           61.58%            11 /  1 / 22298
  Total          1141070        700115           61.36%            27 / 18 / 85500

The overflow covered the loop box, x = 1,100 to 2,700 um across the whole
band, and spilled into the partitions, where the top has no horizontal
layer. It was mostly horizontal. The band is 388 um high, which the 2:1
outline and the partition's 2,111.52 x 870.03 um fix, and only Metal3 and
Metal5 run horizontally in it.

Run t7 (the same flow with the current SDC) also showed the second cost of
that density. Placed at -0.028 ns, it had -0.326 ns after the tree, but hold
repair inserted 1,644 buffers into the full loop box, and legalization moved
cells by up to 204 um (268 mm in all, HPWL +6%). Setup fell to -2.072 ns on
the adder, where each gate's load had tripled (0.015 to 0.041 pF on the
first xor2).

Probes
------

=====  ====================================================  ==============  ===================
run    change                                                placed WNS      GR cells over cap.
=====  ====================================================  ==============  ===================
g1     t6's tree, shares 0.65 / 0.5 / 0.15, 3 rounds          n/a             85,500
g2     g1 with 0.15 on Metal3                                 n/a             33,846
g3     g1 with 0.3 / 0.15 / 0.1                               n/a             26,249
pA     loop seeded at 45%, density 0.55, 3 rounds (g2)        -0.394 ns       2,885
pB     loop seeded at 42%, density 0.50, 3 rounds (g2)        -0.202 ns       2,882
pC     pB with a 35% blockage over the centre 400 um          DPL-0036        n/a
=====  ====================================================  ==============  ===================

Layer shares alone did not help enough, and spreading the loop did. The
flow now seeds the loop at 42% and sets the density two points above the
cells' share of the rows (t8). A partial blockage over the block's centre
(pC) stopped legalization with DPL-0036 and was dropped.

Run t8
------

=====================================  ==========  ==========
figure                                 t7          t8
=====================================  ==========  ==========
placed WNS / TNS, slow                 -0.028 / -0.049  -0.202 / -2.124
tree skew, slow                        0.503 ns    0.369 ns
setup after hold repair, slow          -2.072 ns   -0.216 ns
hold after hold repair, fast           -0.036 ns   +0.043 ns
hold buffers                           2.94%       1.81%
=====================================  ==========  ==========

On t8's tree the overflow moved to one column, x = 2,000 to 2,400 um, where
the four partitions' loop pins meet. Each partition has 288 ``bm_data``
pins over 551 um at its inner end, and the mirrored placements put lane k
of a west and an east partition twice its distance from the centre apart,
so the adder's inputs cross the centre horizontally. Repair also added
14,518 buffers on 3,098 nets at the 250 um wire limit, and the band's cells
grew from 657,165 to 931,194 um2 (50 to 90% per 100 um bin after the tree).

===========================================  ===================
global route of t8's tree                    GR cells over cap.
===========================================  ===================
0.65 / 0.15 / 0.15, 15 rounds                9,286
0.65 / 0.10 / 0.05, 15 rounds                1,336
0.65 / 0.10 / 0.05, 50 rounds                3,276
0.65 / 0.05 / 0.05, 50 rounds                949
===========================================  ===================

More rounds did not remove the rest. The top's route stage now uses 0.10 on
Metal3 and 0.05 above with 15 rounds and leaves the remainder to the
detailed router. In the flow run it left 951 cells over capacity, and
repair_design in incremental mode then stopped with::

  [ERROR EST-0104] inconsistent parasitics state

A second attempt repaired on placement parasitics and routed the design
globally again (989 cells over capacity, setup -1.020 ns and hold -0.126 ns
at global route), but that second global route left pins without routes
(EST-0026 on 1,000 pins), and the incremental reroute of repair_antennas
then ran for over 20 minutes without ending::

  #3  grt::GlobalRouter::updateDirtyRoutes(bool) ()
  #4  grt::GlobalRouter::repairAntennas(odb::dbMTerm*, int, float, bool, bool, int) ()

With cells over capacity, the route stage now goes from the first global
route to detailed routing, and repair and antenna rounds are left to the
ECO stage. The detailed router then ran::

  =====  ==========  ===========
  round  violations  ends (UTC)
  =====  ==========  ===========
  0      48,566      19:44
  1      21,494      20:00
  2      19,594      20:10
  3      5,857       20:21
  4      3,772       20:30
  5      2,827       20:39
  6      2,430       20:53
  7      2,390       21:02
  =====  ==========  ===========

Every violation of round 5 (2,257 shorts and 564 spacing, on Metal2 to
Metal5) lay between x = 1,800 and 2,200 um, the column of the global-route
overflow. Rounds 6 and 7 removed only 40 violations, so the run was
stopped, and the top has no routed database yet.

A clean global route needs horizontal room at the centre. The band was
sized for the top's synthesized cells at 52%, while repair and the tree
grew them by a factor of 1.43. The floorplan now sizes the band for the
grown cells, which gives a partition of 2,174.88 x 846.72 um and a band of
496.32 um (29% more horizontal tracks). The other fix, an adder that sums
each side's pair of partitions before the sum crosses the centre, would be
an RTL change and was not made.

A preview of flat timing with ideal clocks on the partition of e2 and the
top of t8 (``make checks-preview``, estimated parasitics) read -0.615 ns of
setup and +0.084 ns of hold at slow, and 2 port-budget figures over at slow.
