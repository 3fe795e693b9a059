Electrical repairs in the ECO stage, runs e7, ex1, t15, t16, s12 and s13
========================================================================

The build folder of runs e6 to t13 was lost with the machine that held it,
and s11's DRC with it. Both levels were built again by ``make`` from
the committed files on a new machine, and the top's electrical repairs were
moved from a DRC ECO stage of their own into the ECO stage.

Partition, run e7
-----------------

``make views-eq_branch`` with 8 threads (``make -j2``, so that the two
syntheses ran side by side). Stage times: synthesis 120 s, placement 888 s,
tree and hold repair 346 s, route 1,970 s, ECO 1,703 s, DRC ECO 304 s,
final 129 s, GDS 12 s, views 126 s. Every figure equals e6's. The placed
TNS of e6's record (-48.9 ns) is the placement log's last repair line,
which e7 repeats (-48.945 ns); the placed report after it reads -19.638 ns::

    placed: wns -0.466 ns, tns -19.638 ns
    eco_before: setup slow wns -0.830 ns tns -74.330 ns
    final: setup slow wns -0.748 ns tns -31.305 ns
    final: hold  fast wns 0.036 ns tns 0.000 ns
    slow  sinks  4108  insertion min 1.314 mean 1.585 max 1.730 ns  skew 0.416 ns

Sign-off run s12 on e7 (recorded) is OPEN on the cell count and setup
slack, as s9 was, with every other check passing: DRC (3,496 s), LVS,
gate simulation of all 11 bench runs on both netlists (``reset_trellis``
included), and mutants with the same 7 survivors. Its figures equal s9's
in ``runs/signoff.csv``.

Repairs after the ECO stage's route
-----------------------------------

Run t13's DRC ECO stage repaired fanout, slew and clock slew on the ECO
stage's database, but had to route every signal wire again (4,549 s), and
its new wires put 9 nets over the antenna ratio and 4 pins over the slew
limit (s11). The same rules now run in the ECO stage's own session, once
its route has ended, on extracted wires (``flow/redonda_eq/eco.tcl``).
Cells are added or resized with every other cell locked, only the nets on
their pins lose their wires, and the route runs again on those. The
stage's antenna rounds and fill follow. A driver with no larger size gets
a sg13g2_buf_4 beside it for its loads.

Run ex1 tried the hook on a copy of e7's routed partition, with the limits
lowered to 0.9 ns (data) and 0.12 ns (clock) so that it had work::

    eco electrical: round 1: fanout48655 sg13g2_buf_1 to sg13g2_buf_4 (... slews 1.220 ns, limit 0.900 ns)
    eco electrical: round 1: slew_buffer_1 (sg13g2_buf_4) takes the loads of u_metric_generator/_09012_
      (sg13g2_nand3_1, no larger size; ... slews 1.196 ns, limit 0.900 ns)
    eco electrical: 4108 register and SRAM clock pins read, 0 nets with pins over 0.12 ns
    eco electrical: 9 new cells (8 slew buffers, 0 clock repeaters, 1 fanout twins), 33 routed nets to route again
    eco electrical: 0 electrical misses after the repairs
    eco: 0 router violations, 0 antenna nets

Its clock repeaters were not exercised there; they ran on the top in t13.

Top, run t15
------------

``make final-redonda_eq`` with 8 threads on e7's views. Placement 515 s,
tree and hold repair 319 s, route 2,299 s, ECO 2,294 s with the repairs,
final 130 s, GDS 21 s. Up to the ECO stage's route every figure equals
t12's (placed -0.143 ns, level balance gap +0.005 ns at slow, before the
ECO -1.252 ns and -513.4 ns of TNS). On the ECO stage's wires the rules
found what they had found on t12's in t13: ``fanout37749`` made
sg13g2_buf_4, 9 clock repeaters and 2 fanout twins. Read again after the
round, one clock pin was over::

    eco electrical: MISS clock pin u_traceback/path_difference\[16\]$_DFFE_PP_/CLK slews 0.196 ns after the repairs (limit 0.150 ns)
    eco: 0 router violations, 0 antenna nets

Its net had kept that register when the repeaters took the others, and was
routed anew. The final report::

    slow  sinks  4933  insertion min 3.265 mean 3.550 max 4.002 ns  skew 0.737 ns
    fast  sinks  4933  insertion min 1.478 mean 1.681 max 1.924 ns  skew 0.446 ns
    final: setup slow wns -0.657 ns tns -42.021 ns
    final: hold  fast wns 0.002 ns tns 0.000 ns
    final: hold  slow wns -0.002 ns tns -0.002 ns
    final: 0 antenna nets
    final: MISS u_soft/g_ram[1].u_ram/u_macro/A_CLK clocked 0.204 ns early at slow, limit 0.2

Setup (-0.657 ns) and the soft-output SRAM's clock (0.204 ns early) are
t12's figures; t13's second route of every wire had given -0.580 ns and
0.659 ns of skew, which a route of the touched nets alone does not.

Top, run t16
------------

The rules now run again after each round until a round makes no edit, up
to three (commit 3aa9f1b). t16 ran the ECO stage again on t15's routed
database, with 7 threads in a copy of the build, then the final stage and
GDS. ECO 3,113 s, final 140 s, GDS 20 s::

    eco electrical: round 1: 11 new cells, 1 resized, 10 routed nets to route again
    eco electrical: clock_repeater_9 (sg13g2_buf_8) on u_traceback/net38258 at (2448.4, 1211.7) um
      takes u_traceback/path_difference\[16\]$_DFFE_PP_/CLK
    eco electrical: round 2: 1 new cells, 0 resized, 1 routed nets to route again
    eco electrical: round 3: no edits
    eco electrical: 0 electrical misses after the repairs
    eco: 0 router violations, 0 antenna nets

Final report::

    slow  sinks  4933  insertion min 3.308 mean 3.550 max 4.002 ns  skew 0.693 ns
    fast  sinks  4933  insertion min 1.478 mean 1.681 max 1.924 ns  skew 0.446 ns
    final: setup slow wns -0.657 ns tns -42.002 ns
    final: hold  fast wns 0.002 ns tns 0.000 ns
    final: hold  slow wns -0.002 ns tns -0.002 ns
    final: 0 antenna nets

t16's folder then replaced t15's, and ``make final-redonda_eq`` in the work
tree found every stage up to date.

==========================================  ============  ============  ============
figure                                      t13           t15           t16
==========================================  ============  ============  ============
routes of every signal wire after the tree  2             1             1
stage time after the route                  8,388 s       2,294 s       3,113 s
setup at slow, final report                 -0.580 ns     -0.657 ns     -0.657 ns
hold at slow / fast, final report           +0.017/+0.027 -0.002/+0.002 -0.002/+0.002
skew at slow, final report                  0.659 ns      0.737 ns      0.693 ns
antenna nets                                9             0             0
electrical misses read by the stage         not read      1             0
==========================================  ============  ============  ============

t13's time is t12's ECO stage (3,839 s) and its own DRC ECO stage (4,549 s),
both with 8 threads; t16 ran with 7.

Sign-off runs s13 on t15 and s14 on t16
---------------------------------------

Both ran every check but DRC, coverage and mutants (``signoff run
--only``), for lack of time; coverage and mutants are RTL checks that CI
runs, and s13 also left out the bench and gate simulation, so its goals
check could not run. Neither was recorded. s14 passes the bench, gate
simulation of all 11 runs on both netlists, equivalence, LVS (758 s), the
grid, IR drop and every electrical rule::

    fail pending/nets: nothing fails under the pending row redonda_eq:antenna:nets: remove the row
    fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail hold/func/slow_1p08V_125C: -0.002298 ns (at least 0), u_sequencer/queue_config[0][6]$_DFFE_PP_/Q
      to u_sequencer/code1[1]$_DFFE_PN0P_/SCD; 1 of 10294 endpoints miss, by 0.002298 ns in all
    fail setup/func/slow_1p08V_125C: -0.65681 ns (at least 0), u_acs/g_lane[4].operand_select[1]$_DFF_P_/Q
      to u_acs/candidate[282]$_DFF_P_/D; 279 of 10295 endpoints miss, by 41.94 ns in all
    SIGNOFF FAIL redonda_eq (not signed off): 23 passed; failed: antenna, slack, electrical; open: levels

The antenna and slew rows of s11 are gone from ``signoff/pending``. s13 on
t15 had failed clock slew at typical on one pin (151.21 ps against 150,
``u_traceback/path_difference[16]``), which t16's second round mended;
``clocks`` passes in s14. The hold miss is new: a scan path in the
sequencer misses by 2.3 ps at slow, in both modes. The ECO stage repairs
hold before its route, and its electrical rounds after the route read no
hold. It is listed in ``signoff/pending``; a hold rule in the rounds was not
tried.

The top's DRC was not run on t15 or t16, so it remains unchecked.

Own checks on s12 and s14
-------------------------

``make -k checks`` on the sign-off runs' netlists and parasitics (s12 for
the partition, s14 for the top):

========================================  ==============================  ==============================
check                                     s9 and s11 (e6, t13)            s12 and s14 (e7, t16)
========================================  ==============================  ==============================
flat setup, func, slow                    -0.738 ns                       -0.738 ns
flat hold, func, slow / fast              -0.006 / -0.009 ns              -0.002 / +0.002 ns
flat tree at slow, insertion / skew       4.106 / 0.872 ns                4.109 / 0.800 ns
flat tree at fast, insertion / skew       1.839 / 0.356 ns                1.924 / 0.446 ns
partitions' port registers after top's    0.45 to 0.47 ns                 0.40 to 0.43 ns
soft-output SRAM g_ram[1], early at slow  within 0.2 ns                   0.204 ns (limit 0.2)
port budget figures over at slow          11                              12
hold buffers named hold, top              0.02%                           0.02%
utilization, channels                     51.9%, 29.76 um                 51.9%, 29.76 um
scan shift, 20 chains                     pass                            pass (5,867 bits)
no control output unknown after reset     pass                            pass
========================================  ==============================  ==============================

The flat hold miss at slow is the sequencer's scan path that sign-off
reports; the ``soft_data`` ports' hold misses of s11 are gone. The clock
arrival table was written at both corners.
