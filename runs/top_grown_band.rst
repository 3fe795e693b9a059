Both levels on the band sized for growth
========================================

The floorplan of commit 2182224 sizes the band for the top's cells after
repair and the tree (growth 1.43). The partition is 2,174.88 x 846.72 um,
the block 4,379.52 x 2,188.62 um (aspect 2.0010) and the band 495.18 um.
Every stage of both levels was rebuilt on it.

Partition, run e3
-----------------

``make views-eq_branch`` with 8 threads on 8 cores. Stage times: placement
609 s, tree and hold repair 247 s, route 1,405 s, ECO 1,287 s, final 137 s,
GDS 14 s, views 132 s (64 minutes in all).

========================================  ==============================
figure                                    e3
========================================  ==============================
placed WNS / TNS, slow                    -0.466 / -19.64 ns (as p6)
after the tree and hold repair, slow      -0.529 ns
at global route, slow                     -1.385 ns
after the ECO's repair (estimated)        -0.134 ns
final, extracted, slow                    -0.498 / -14.11 ns
hold, fast, final                         +0.033 ns
skew, slow, final                         0.393 ns (0.35 budget)
router violations, antenna nets           0, 0
========================================  ==============================

Top placement density
---------------------

The top's placement took the partition's abstract written from e3's placed
database (outline and pins as final) in a clone of the repository, probes
topx and topz, 4 and 3 threads.

The top's floorplan first stopped: it checked the band's use against 52%
without the growth, and read 39.4% as a stale partition outline. It now
checks the use after growth (52.5%).

=====  ====================================  ==========  ===============  =============
run    target density                        placed WNS  after the tree   GR overflow
=====  ====================================  ==========  ===============  =============
topx   0.37 (cells' share of rows + 0.02)    -0.735 ns   -1.120 ns        0
topz   0.50                                  -0.037 ns   -0.143 ns        0
=====  ====================================  ==========  ===============  =============

At 0.37 the ACS spread over the band, and its compare paths (``set_min`` to
``psk_margin``, a 25-stage subtract) missed by 0.74 ns at placement. At
0.50 global route still had no cell over capacity (Metal3 at 0.10, upper
layers at 0.05), against 951 on the 388 um band (t8). The flow now places
the top at 0.50.

Top clock tree
--------------

On topz the leaf balance left 0.781 ns of skew at slow. Tracing the latest
sinks back to the clock pin showed three faults:

- A chain sized from a leaf's mean arrival pushed that leaf's latest sink
  past the tree's latest (topx: 3.93 to 4.34 ns in two rounds).
- A leaf net that also fed a clock gate was taken for a net of sinks, and
  its chain went ahead of the driver, delaying the gate's branch as well.
- Chains stood at the driver and drove 1.2 to 1.4 mm of clock wire with
  sg13g2_buf_2, at 0.25 ns a stage instead of 0.10 ns::

    u_traceback/wire38364      sg13g2_buf_16  at x 2,281 um  <- sink
    leaf_delay_3_608_2         sg13g2_buf_2   at x 3,517 um
    leaf_delay_3_608_1         sg13g2_buf_2   at x 3,519 um
    clkbuf_5_8_0_clk_traceback sg13g2_buf_16  at x 3,515 um

Chains are now capped at the tree's latest sink, stand at their loads, and
a trim removes a stage above any leaf still more than 0.30 ns after the
earliest sink.

========================================  ==========  ==========  ==========
figure, slow                              topz        t9          t10
========================================  ==========  ==========  ==========
leaf balance                              old         cap, loads  all three
skew after the balance                    0.781 ns    0.721 ns    0.431 ns
skew after leaf sizing                    0.781 ns    0.428 ns    0.261 ns
skew after hold repair                    0.782 ns    0.431 ns    0.309 ns
skew after hold repair, fast              0.711 ns    0.603 ns    0.603 ns
setup after hold repair                   -0.143 ns   -0.171 ns   -0.171 ns
hold after hold repair, fast              n/a         +0.026 ns   +0.026 ns
hold buffers                              n/a         n/a         1.78%
========================================  ==========  ==========  ==========

The fast corner's skew stays near 0.6 ns: the chains are cells and the
trunk is mostly wire, and cells speed up more than wires at the fast corner.
The flow's budget of 0.35 ns holds at slow; the flat check allows 0.7 ns.

EST-0104 at the top's global route
----------------------------------

Run t9 (top placed at -0.089 ns, TNS -0.487, 7 threads) reached global
route with no cell over capacity and stopped::

  [ERROR EST-0104] inconsistent parasitics state
  Error: route.tcl, 52 EST-0104

Probes on t9's database: with the partition-pin diodes made in the same
session, repair_design stopped with EST-0104; without them, with them
followed by ``estimate_parasitics -placement``, or with them placed in an
earlier session, the repair and the incremental route passed. The top's
route step now estimates again after the diodes. The earlier attribution of
EST-0104 to global-route overflow (t8, ``flow/route.tcl``) is therefore
doubtful, since t8 had the same diodes; the comment stands, since the
partition's stages hash that file.

Partition sign-off, runs s5 and s6
----------------------------------

Run s5 (``signoff run signoff/eq_branch.toml --record`` on e3) failed DRC on
one rule::

  fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
    at (181.92, 662.17) in eq_branch

The edge pair lay inside net ``u_derotator/_3760_``, whose route ended in a
5 nm jog (x 181.915 against 181.920 um) beside its via. The new DRC ECO
stage (``flow/drc_eco.tcl``, nets listed in ``flow/eq_branch/drc_eco.tcl``)
destroyed that net's wires and routed it again with every other wire kept:
0 router violations, 0 antenna nets, 575 s (run e4). The partition's LEF and
three timing views came out byte-identical to e3's, so the top's stages
stood. Run s6 on e4 is OPEN: every check passes, DRC and LVS included,
except size (55,906 logic cells) and setup (-0.766 ns at slow, 285 of 8,369
endpoints). Its worst path::

  decision_q[4] (sdfrbpq_1)        0.434   2.181
  fanout47669 (buf_1, 4 loads)     0.272   2.454
  fanout47667 (buf_1, 8 loads)     0.340   2.794
  fanout46120 (buf_1, 96 fF)       0.604   3.690
  fanout46119 (buf_1, 77 fF)       0.623   4.313
  ... square and sum ...                   8.825 arrival, 8.059 required

Strings of sg13g2_buf_1 fanout buffers take about 1.8 ns of it. The ECO
stage sized on the flow's extraction before routing every net again, and
the flow's final report read -0.498 ns where sign-off reads -0.766 ns.

Top route, ECO and final, run t10
---------------------------------

``make views-redonda_eq`` with 8 threads. Route 3,224 s: global route with
no cell over capacity, detailed route to 0 violations in 10 rounds, one
antenna round, 0 antenna nets. ECO 2,832 s: setup before the ECO -1.140 ns
(extracted, detector energy registers), after its sizing +0.032 ns
(estimated), 12 weak drivers and 161 ports buffered, 24 hold buffers, every
signal net routed again to 0 violations. Final, on the flow's extraction:

========================================  ==============================
figure                                    t10 final
========================================  ==============================
setup, slow                               -0.331 ns, TNS -21.36
hold, fast                                -0.029 ns
insertion at slow, min / mean / max       2.949 / 3.392 / 3.784 ns
skew at slow / fast                       0.835 / 0.279 ns
standard cells                            948,975 um2
========================================  ==============================

The tree that the leaf balance left at 0.309 ns on placement estimates
spreads over 0.835 ns at slow once the wires are extracted: the balance
measures sg13g2_buf_2 chains against trunk wires with the placement
estimate, and the extracted wires are faster than estimated (mean
insertion 3.39 ns against 3.97 ns), so the early leaves, which carry the
chains, end up late. Balancing on extracted wires, or with fewer and
stronger chain stages, is the next step.

Top sign-off, run s7
--------------------

``signoff run -j 11 signoff/redonda_eq.toml`` on t10 with e4's views::

  FAIL  electrical  slew: u_survivor/g_ram[1].u_ram/u_macro/A_MEN 0.6133 ns (at most 0.5952)
  FAIL  slack       setup/func/slow: -0.72694 ns, operand_select[0] to candidate[95]; 864 of 10295
                    hold/func/fast: -0.022983 ns, u_detector/pair_psk[0][12] to
                    u_sequencer/queue_config[0][4] (SCD); 4 of 10294
  FAIL  clocks      slew/typ: 240.24 ps (at most 150), 43 of 4929 pins over

Every other check that finished passed: lock, design, size, bench,
placement, structure, antenna, crossings, equiv, grid, parasitics,
corners, coverage, macros, gatesim, constrained, exceptions, sdc, power,
routing, IR drop and mutants. The worst setup path has its launch clock at
3.655 ns and its capture clock at 3.244 ns (0.41 ns of skew against it).

Own checks on s6 and s7
-----------------------

Each read the sign-off runs' netlists and parasitics (partition s6, top s7)
or the final databases (e4, t10). Three faults in the checks showed on this
first routed top and were fixed before the figures below: the scan
simulation lost bits behind the top's leaf delay chains in zero-delay
models (flop outputs now change 1 ns after the clock), the SPEF stitcher
put another net's coupling node into 2.7 million lines (now the node on the
net is kept), and the flat timing logs of the two modes wrote one file.

======================  =====================================================  ======
check                   figures                                                result
======================  =====================================================  ======
flat timing, func       setup -0.757 ns slow, +2.188 fast; hold -0.125 ns      FAIL
                        slow, -0.076 ns fast
flat timing, shift      setup +14.321 ns slow, +17.680 fast; hold -0.125 ns    FAIL
                        slow, -0.076 ns fast
clock tree, slow        21,365 sinks, insertion 3.069 to 4.322 ns (5.1),       FAIL
                        skew 1.253 ns (0.70); top 0.824 ns, each partition
                        0.406 ns; partitions' port registers 0.60 to 0.65 ns
                        after the top's
clock tree, fast        insertion to 1.903 ns, skew 0.476 ns                   PASS
clock-arrival table     written at slow and fast (build/checks/*.csv)          PASS
port budgets, slow      37 figures over budget (u_branch3 27), up to 5.852     FAIL
                        ns against 4.284 on rx_ready
port budgets, fast      all four placements within budget                      PASS
scan shift              20 chains (16 through the partitions, 4 at the top),   PASS
                        1,361 shift cycles, every bit
hold buffers            partition 0.61%, top 0.03% named hold; 1.56% and       PASS
                        2.66% of all cells added since the tree
utilization, channels   partition 51.9% (52 +-2), channels 29.76 um (30)       PASS
reset, four-state       0 unknown control outputs after reset                  PASS
======================  =====================================================  ======

The flat failures share one cause: the top's tree, balanced on placement
estimates, came out 0.6 ns early against the partitions once extracted, and
its leaves spread over 0.8 ns.

Top DRC in run s7
-----------------

LVS passed (1,074 s). DRC was still running at this record; of the decks
that had finished, back and wells reported::

  M2.b   1,296  edge pairs 0.05 um apart at y = 1,092.395 to 1,092.445 um
  NW.b1    260  N-well gaps 1.66 um wide, y = 1,019.08 to 1,165.76 um
                both along x = 3,386 to 4,279 um

The survivor and soft-output SRAM pairs stand back to back on the band's
centreline (y = 1,092.42 um, FS above R0), so the two SRAMs' Metal2 edge
shapes and N-wells meet there. The top's floorplan needs a gap between the
SRAMs of each pair; the decks front, extra1, extra2, extra3 and extra5 had
finished clean.
