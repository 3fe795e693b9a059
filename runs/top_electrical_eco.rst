Electrical ECO at the top, runs t13 and t14
===========================================

Sign-off run s10 on t12 failed the top on four pins' fanout, nine scan
enable pins' slew at slow and twelve clock pins' slew at typical. None is a
rule that the router's checker sees, and the partition's DRC ECO stage
already routes listed nets again on the ECO stage's database. The top now
lists its nets there too (``flow/redonda_eq/drc_eco.tcl``), and makes the
edits first, by rules read on the extracted wires:

- slew at slow: the driver of every data pin over 2.25 ns (90% of the
  2.507 ns limit) is made two buffer sizes larger;
- clock slew: every register and SRAM clock pin is read (the violator
  report of ``report_check_types`` leaves out pins over a ``-clock_path``
  limit; a probe listed none while the report for one net showed a
  register at 0.40 ns against 0.15). The registers over 0.15 ns at slow
  (about 0.123 ns at typical) are grouped within 200 um, eight at most,
  and each group gets a sg13g2_buf_8 at its centre;
- fanout: a buffer over the limit gets as many twins as bring each of them
  to the limit, the loads dealt by position.

On t12's ECO database the rules found::

    round 1: fanout37749 sg13g2_buf_1 to sg13g2_buf_4 (fanout37749/X slews 2.581 ns, limit 2.250 ns)
    4933 register and SRAM clock pins read, 5 nets with pins over 0.15 ns
    clock_repeater_6 (sg13g2_buf_8) on u_traceback/net38259 at (1316.3, 1234.9) um takes
      u_traceback/path_difference[1], [0], [5], [6], [7]
    fanout_twin_0 (sg13g2_buf_16) beside clock_twin_0 takes 4 of its 9 loads
    fanout_twin_2 (sg13g2_buf_16) beside wire38261 takes 4 of its 9 loads
    12 new cells (9 clock repeaters, 3 fanout twins)

The scan enable repeater drove a clock gate 1.26 mm away, and the
traceback's ``path_difference`` registers sat 1.3 mm from the sg13g2_buf_16
that clocked them. The third twin (``fanout37806``) is one that the flow's
timer counts over and sign-off does not.

Routing again only the touched nets failed twice
-------------------------------------------------

The first trial destroyed the 12 touched nets' wires and kept the rest. The
detailed router stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1341.6, 1341.9) end=(1342.08, 972), layer Metal4 on net port_buffer_156_net

on 30 nets, each at an SRAM's or a partition's pin (off the routing grid)
or at a port. The second trial routed the 2,621 nets at such pins again as
well; its first pass ended with 823,731 violations (143,954 Metal2 minimum
area, 322,167 Metal3 shorts), against 30,421 for the ECO stage's route from
scratch, and was stopped. Wires read back from the database are not whole,
so, as the ECO stage does, every signal wire is now routed again from fresh
guides.

Run t13
-------

``make final-redonda_eq`` with 8 threads: DRC ECO stage 4,549 s (global
route with 0 cells over capacity, detailed route to 0 violations in nine
passes), final 271 s, GDS 53 s. Final report::

    slow  sinks  4933  insertion min 3.234 mean 3.492 max 3.893 ns  skew 0.659 ns
    fast  sinks  4933  insertion min 1.483 mean 1.631 max 1.839 ns  skew 0.356 ns
    final: setup slow wns -0.580 ns tns -43.410 ns
    final: hold  fast wns 0.027 ns tns 0.000 ns
    final: standard cells 926610 um2
    final: MISS 9 antenna nets

The stage's script checks antennas but, unlike the ECO stage, does not
repair them, and with every wire routed again 9 nets came back over the
ratio.

Sign-off run s11 on t13
-----------------------

``signoff run --record`` on t13 with e6's views. Fanout and clock slew
pass at every corner and mode, and the scan enable's slew passes. New or
remaining misses::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_survivor/wire26352/A 3.172 ns (at most 2.507), u_survivor/_0718_/Y 3.171 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.57953 ns (at least 0), u_acs/set_min[1][72]$_DFF_P_/Q to u_acs/psk_margin[7][5]$_DFFE_PP_/D; 331 of 10295 endpoints miss, by 43.39 ns in all
    fail nets: 9 nets break an antenna rule: soft_enable on Metal3 at u_gate_soft/u_cell/GATE (ratio 315.37, at most 200.00), u_acs/net25013 on Metal3 at u_acs/_18422_/A1 (ratio 283.53, at most 200.00), ...

s11's DRC had run for about two hours when the machine was restarted,
which ended the run and removed the build folder with t13's database. Six
of its nine rule decks (front, back, wells, extra1, extra2 and extra3) had
written their reports, each with 0 items; extra0, extra4 and extra5 had
not ended. The run wrote no record line, so the top's DRC is unchecked on
t13.

The two slew misses are weak drivers (``u_survivor/_0718_``, a
sg13g2_nor3_1, and ``u_soft/_0868_``) whose wires of about 290 um the new
route lengthened; on the ECO stage's wires both were under 2.25 ns, so the
rules above, read before the route, did not see them.

Repairs after the route, run t14 (failed)
-----------------------------------------

t14 ran the stage in a copy of the build with two more steps after the
stage's detailed route, in the same session: up to two rounds of
``repair_antennas`` and detailed route, as in the ECO stage, then one
round of driver sizing on the extracted wires (each data pin over 2.25 ns
gets a larger driver, legalized with every other cell locked, and its nets
routed again). Its route equalled t13's, pass for pass, and the first
antenna round failed::

    drc eco: antenna round 1, 9 antenna nets
    [INFO DPL-0035]  ANTENNA_48
    [ERROR DPL-0036] Detailed placement failed.

The stage had placed fill before its route, so the diodes found no room;
the ECO stage repairs antennas before its fill. Repeating the stage with
the fill taken out around the repairs takes about 90 minutes and its
sign-off another two hours, so t14 was not repeated and the committed stage
is t13's.

Own checks on s9 and s11
------------------------

========================================  ==============================  ==============================
check                                     s9 and s10 (e6, t12)            s9 and s11 (e6, t13)
========================================  ==============================  ==============================
flat setup, func, slow                    -0.738 ns                       -0.738 ns
flat hold, func, slow / fast              +0.023 / +0.002 ns              -0.006 / -0.009 ns
flat tree at slow, insertion / skew       4.108 / 0.900 ns                4.106 / 0.872 ns
flat tree at fast, insertion / skew       1.820 / 0.339 ns                1.839 / 0.356 ns
port budget figures over at slow          9                               11
hold buffers named hold, top              0.02%                           0.02%
scan shift, 20 chains                     pass                            pass
========================================  ==============================  ==============================

The flat hold misses are at the ``soft_data`` output ports: their registers
in ``u_soft`` are clocked at 1.456 ns at fast, 0.18 ns before the
partitions' mean that the ports' budget follows. The partitions' port
registers now arrive 0.45 to 0.47 ns after the top's at slow (plan
0.15 ns).

t36: the last misses on the rounds' database
--------------------------------------------

t36 is the top from synthesis of 71eb11e's RTL on e16's views. Its rounds'
stage (``eco_rounds.odb``, then ``eco.odb`` after the antenna and fill
stage) left, in its own report (``eco_rounds_timing.rpt``, ``eco_misses.rpt``
and ``eco_antennas.rpt``):

* setup at slow: four endpoints, ``u_adder/sum_data[178]`` at -0.191 ns and
  ``u_traceback/write_data[4]``, ``[1]`` and ``[2]`` at -0.07 to -0.02 ns
  (TNS -0.328 ns). On the ECO's first stage the worst path was the same
  adder sum: launched at 4.050 ns and captured at 3.640 ns with 0.272 ns of
  reconvergence pessimism, so its capture register clocks 0.138 ns early
  net of that pessimism, over 6.5 ns of adder logic and one 0.44 ns wire;
* hold at slow: four scan inputs of ``u_traceback/path_difference`` (bits
  14, 17, 18 and 23) at -0.088 to -0.006 ns, each behind the hold delay
  cell that round 3 gave it; -0.001 ns at fast;
* fanout: ``wire26633`` drives 19 loads, ``clkbuf_4_3__f_clk_regs`` and
  ``fanout39246`` 10 each, against 8;
* antennas: ``u_detector/pair_gmsk[0][36]`` and ``u_detector/pair_psk[0][38]``
  at cumulative ratios of 279.36 and 270.02 against 200, after two rounds
  of repair and two of diodes beside the gates (29 nets after the route).

The final stage wrote them unchanged (setup -0.191 ns, TNS -0.328 ns,
hold -0.001 ns at fast), with the GDS and views. The sign-off checks run on
that database (s34: lock, design, routing, antenna, slack and electrical)
gave the same four setup endpoints (-0.1907 ns), hold misses on
``u_traceback/path_difference[14]/SCD`` and three more at slow (-0.088 ns),
typical (-0.049 ns) and fast (-0.001 ns) in both modes, the same 2 antenna
nets, 19 of 19 electrical items, and no routing rule broken: the minimum-area
and spacing violations of t28 are gone now that each extraction keeps the
wires. The three fanout misses of the flow's own count are not sign-off
failures. These are left to a closing ECO stage on the routed database,
which is not yet written; DRC, LVS, gate simulation and the other sign-off
checks were not run on t36.

Closing stage
-------------

t36's rounds' stage left four setup endpoints, four scan inputs under
hold, each behind the delay cell that round 3 gave it, and 2 antenna nets,
and no later stage repaired anything, so the final stage wrote them
unchanged. A closing stage now runs on ``eco.odb`` (commits f7baf85 and
343309e, ``flow/redonda_eq/eco_close.tcl``, database ``eco_closed.odb``,
which the final stage reads). On extracted wires it sizes once more for
setup, gives a register that still misses setup a chain of one to three
``sg13g2_buf_1`` on its own clock pin, runs the slew, fanout and hold
rules once more, routes only the nets that it touched, and places diodes
beside the gates still over the antenna ratio in two rounds. A chain is
kept only where the register's setup then passes and its hold slack at
every data and scan input, and the setup slack of the paths that it
launches, stay over 0.05 ns. The worst endpoint of t36 had its capture
clock 0.138 ns before its launch clock, net of reconvergence pessimism.

It has not run on a top yet. Two trials on a copy of e17's partition
``eco.odb`` (3 threads):

* the stage itself: +0.041 ns setup and +0.026 ns hold on the input, no
  edit, 0 antenna nets, ``eco_closed.odb`` written. Its first version began
  a detailed route with nothing to route, and now routes only after an
  edit and otherwise keeps the router violations that the antenna stage
  counted on ``eco.odb``;
* a probe of the useful-skew procedures on that database with 0.35 ns of
  setup uncertainty added (worst setup -0.109 ns): 195 chains kept, one
  ``sg13g2_buf_1`` giving about 0.085 ns at slow and two 0.165 ns, and 16
  registers left as misses whose launch or hold slack could not give the
  delay. With hold read at the D pin alone, the first probe kept 199 chains
  and left 14 misses. One of its chains, two buffers (0.165 ns) on
  ``g_unit[2].u_metric_unit/g_lane[0].term[21]``, sat on a register whose
  other input had only 0.12 ns of hold, so every input is read now.

Not yet tried: the stage's routes after real edits on a top, its diode
rounds, and the hold and setup repairs on a top's misses.

