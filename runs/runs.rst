Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at the slow corner in ``func`` mode with 5% derates and 0.2 ns of
uncertainty, hold is at the fast corner, and area is the synthesized
standard-cell and macro area. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - p1
     - eq_branch
     - global placement
     - -2.62
     - n/a
     - n/a
     - n/a
     - -
     - n/a
   * - p2
     - eq_branch
     - global placement
     - -0.705
     - -28.35
     - -0.21 (ideal clock)
     - 0.18 (diverged, reverted)
     - -
     - 878,695
   * - p3
     - eq_branch
     - global placement
     - -0.221
     - -1.18
     - n/a
     - n/a
     - -
     - 878,679
   * - t1
     - redonda_eq
     - global placement
     - -1.131
     - -111.16
     - n/a
     - n/a
     - -
     - n/a
   * - t2
     - redonda_eq
     - global placement
     - -1.447
     - -304.76
     - -0.21 (ideal clock)
     - 0.195 (diverged, reverted)
     - -
     - n/a
   * - p4
     - eq_branch
     - global placement, repaired
     - -0.248
     - -3.81
     - n/a
     - none (no divergence)
     - -
     - 878,679
   * - t3
     - redonda_eq
     - global placement, repaired
     - -1.607
     - -670.98
     - n/a
     - none (no divergence)
     - -
     - 764,000
   * - t4
     - redonda_eq
     - global placement, repaired, seeded
     - -0.637
     - -49.9
     - n/a
     - none
     - -
     - 764,000
   * - r2
     - eq_branch (placement of p4's flow)
     - routed and extracted (back-end trial)
     - -0.333
     - -1.12
     - -0.034
     - 0
     - 0
     - 870,723 (cells)
   * - r3
     - eq_branch (make views-eq_branch, flow of 12de4da)
     - routed, extracted, GDS and views
     - -0.780
     - -19.49
     - -0.009
     - 0
     - see final reports
     - n/a
   * - t5
     - redonda_eq (t4 with the test-port constraints)
     - global placement, repaired, seeded
     - -0.043
     - -0.051
     - n/a
     - none
     - -
     - 764,000
   * - t6
     - redonda_eq (flow of t5, outline of p5)
     - global placement, repaired, seeded
     - -0.056
     - -0.083
     - n/a
     - none
     - -
     - n/a
   * - p5/r4
     - eq_branch (RTL with the term register)
     - routed and extracted
     - -0.693
     - -36.90
     - +0.030
     - 0
     - 0
     - 925,112 (cells)
   * - e1
     - eq_branch (r4 with the first ECO stage)
     - ECO, routed again, GDS and views
     - -0.569
     - -16.46
     - +0.039
     - 0
     - 0
     - 933,612 (cells)
   * - s2
     - eq_branch (sign-off run on e1)
     - ``signoff run``, FAIL
     - -0.734
     - -52.25
     - met
     - n/a
     - see record
     - n/a
   * - e2
     - eq_branch (r4 with the fixed ECO stage)
     - ECO, routed again, GDS and views
     - -0.541
     - -17.84
     - +0.042
     - 0
     - 0
     - n/a
   * - s3
     - eq_branch (sign-off run on e2)
     - ``signoff run``, FAIL on setup alone so far
     - -0.704
     - -53.81
     - met
     - n/a
     - decks still running at this record
     - n/a
   * - c1 to c5
     - redonda_eq (clock tree stage alone)
     - clock tree, repaired
     - -0.199 (c5 before hold repair)
     - -2.10
     - -0.006
     - n/a
     - -
     - n/a
   * - s4
     - eq_branch (sign-off run on e2, recorded)
     - ``signoff run --record``, OPEN
     - -0.704
     - -53.81
     - +0.041
     - n/a
     - 0 (DRC and LVS pass)
     - 933,400 (cells)
   * - t7
     - redonda_eq (loop at 56%, density 0.70)
     - clock tree and hold repair
     - -2.072 (after hold repair; -0.028 placed)
     - -78.70
     - -0.036
     - 85,500 on t6's tree (g1)
     - -
     - 913,383 (cells)
   * - t8
     - redonda_eq (loop at 42%, density 0.50)
     - detailed route, stopped in round 8
     - -0.216 (after hold repair; -0.202 placed; -1.134 at global route)
     - -1.82
     - +0.043
     - 951 cells over capacity
     - 2,390 (round 7)
     - 941,830 (cells)
   * - p6
     - eq_branch (floorplan with the band sized for growth, CI trial of 2182224)
     - global placement, repaired
     - -0.466
     - -19.64
     - n/a
     - n/a
     - -
     - 1,054,432 (design area)
   * - e3
     - eq_branch (p6's floorplan, 8 threads; placed -0.466, TNS -19.64)
     - ECO, routed again, GDS and views
     - -0.498
     - -14.11
     - +0.033
     - 0
     - 0
     - 927,451 (cells at global route)
   * - topx
     - redonda_eq probe (e3's placed abstract, density 0.37)
     - clock tree, hold repair, global route
     - -1.120 (after hold repair; -0.735 placed)
     - -89.87
     - +0.048
     - 0
     - -
     - 966,489 (cells at global route)
   * - topz
     - redonda_eq probe (e3's placed abstract, density 0.50)
     - global placement, repaired
     - -0.037
     - -0.615
     - n/a
     - n/a
     - -
     - n/a
   * - s5
     - eq_branch (sign-off run on e3, recorded)
     - ``signoff run --record``, FAIL
     - -0.766
     - -48.54
     - +0.046
     - n/a
     - 1 (M2.b); LVS passes
     - 936,030 (cells)
   * - e4
     - eq_branch (e3 with the DRC ECO stage, 4 threads)
     - DRC ECO, final, GDS and views (views equal to e3's)
     - -0.498
     - -14.11
     - +0.033
     - 0
     - 0
     - 936,029 (cells)
   * - s6
     - eq_branch (sign-off run on e4, recorded)
     - ``signoff run --record``, OPEN (size, setup)
     - -0.766
     - -48.54
     - +0.046
     - n/a
     - 0 (DRC and LVS pass)
     - 936,029 (cells)
   * - t9
     - redonda_eq (density 0.50, chains capped and at their loads, 7 threads)
     - global route, stopped on EST-0104
     - -0.171 (after hold repair; -0.089 placed; -0.827 at global route)
     - -1.64
     - +0.026
     - 0
     - -
     - 933,480 (cells at global route)
   * - t10
     - redonda_eq (t9 with the leaf trim, 8 threads)
     - ECO, final, GDS and views
     - -0.331 (final; -0.171 after hold repair; -1.140 before the ECO)
     - -21.36
     - -0.029
     - 0
     - 0
     - 948,975 (cells)
   * - s7
     - redonda_eq (sign-off run on t10 and e4's views)
     - ``signoff run``, FAIL (see record)
     - -0.727
     - -179.4
     - -0.023
     - n/a
     - 1,296 M2.b and 260 NW.b1 in the decks finished; LVS passes
     - n/a
   * - e5
     - eq_branch (e4 from the ECO stage on, corner parasitics, 7 threads)
     - ECO, DRC ECO, final, GDS and views
     - -0.748 (final; -0.261 after the ECO's repair; -0.830 before it)
     - -31.31
     - +0.036
     - 0
     - 0
     - 939,549 (cells)
   * - s8
     - eq_branch (sign-off run on e5, recorded)
     - ``signoff run --record``, OPEN (size, setup)
     - -0.748
     - n/a (177 of 8,369 endpoints)
     - +0.041
     - n/a
     - 0 (DRC and LVS pass)
     - 939,549 (cells)
   * - t11
     - redonda_eq (SRAM pair gap, tree on extracted wire figures, 8 threads)
     - ECO; cut off before the final stage (machine shut down)
     - -0.239 (after the ECO's repair; -0.070 placed; -0.666 at global route; -1.500 before the ECO)
     - -7.79
     - -0.065 (after the port buffers)
     - 0
     - 0
     - n/a
   * - e6
     - eq_branch (rebuild from synthesis, 7 threads to placement, 8 after)
     - ``make views-eq_branch``: final, GDS and views (equal to e5's from the route on)
     - -0.748 (final; -0.466 placed; -1.381 at global route; -0.830 before the ECO)
     - -31.31
     - +0.036
     - 0
     - 0
     - 939,549 (cells)
   * - s9
     - eq_branch (sign-off run on e6, recorded)
     - ``signoff run --record``, OPEN (size, setup)
     - -0.748
     - n/a (177 of 8,369 endpoints)
     - +0.041
     - n/a
     - 0 (DRC and LVS pass)
     - 939,549 (cells)
   * - t12
     - redonda_eq (rebuild on e6's views, 8 threads; second hold repair taken out after a crash)
     - ``make views-redonda_eq``: ECO, final, GDS and views
     - -0.657 (final; -0.143 placed; -0.069 after hold repair; -0.649 at global route; -1.252 before the ECO)
     - -39.49
     - +0.002
     - 0
     - 0
     - 926,293 (cells)
   * - s10
     - redonda_eq (sign-off run on t12 and e6's views, recorded)
     - ``signoff run --record``, FAIL (setup, fanout, slew, clock slew); DRC not finished
     - -0.657
     - n/a (266 of 10,295 endpoints)
     - met
     - n/a
     - not finished; LVS passes
     - 926,293 (cells)
   * - t13
     - redonda_eq (DRC ECO stage with the electrical rules, on t12's ECO database; two earlier trials stopped in detailed route)
     - ``make final-redonda_eq``: DRC ECO, final, GDS
     - -0.580 (final)
     - -43.41
     - +0.027
     - 0
     - 0 (router); 9 antenna nets
     - 926,610 (cells)
   * - s11
     - redonda_eq (sign-off run on t13 and e6's views, recorded)
     - ``signoff run --record``, FAIL (setup, slew, antenna); DRC cut off by a machine restart
     - -0.580
     - n/a (331 of 10,295 endpoints)
     - met
     - n/a
     - unchecked (6 of 9 decks clean when cut off); LVS passes
     - 926,610 (cells)
   * - e7
     - eq_branch (rebuild from synthesis on a new machine, 8 threads)
     - ``make views-eq_branch``: final, GDS and views (equal to e6's)
     - -0.748 (final; -0.466 placed; -0.830 before the ECO)
     - -31.31
     - +0.036
     - 0
     - 0
     - 939,549 (cells)
   * - s12
     - eq_branch (sign-off run on e7, recorded)
     - ``signoff run --record``, OPEN (size, setup)
     - -0.748
     - n/a (177 of 8,369 endpoints)
     - +0.041
     - n/a
     - 0 (DRC and LVS pass)
     - 939,549 (cells)
   * - ex1
     - eq_branch (ECO stage with the top's electrical rounds and lowered limits, on a copy of e7's route)
     - ECO
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router); 0 antenna nets
     - n/a
   * - t15
     - redonda_eq (rebuild on e7's views; electrical rules in the ECO stage, one round)
     - ``make final-redonda_eq``: final, GDS
     - -0.657 (final; -0.143 placed; -1.252 before the ECO)
     - -42.02
     - +0.002
     - 0
     - 0 (router); 0 antenna nets
     - 926,603 (cells)
   * - s13
     - redonda_eq (sign-off run on t15, every check but DRC, coverage, mutants, bench and gate simulation)
     - ``signoff run --only``, FAIL (setup, hold at slow, one clock pin's slew, pending rows)
     - -0.657
     - n/a (280 of 10,295 endpoints)
     - -0.0023 at slow
     - n/a
     - not run; LVS passes
     - 926,603 (cells)
   * - t16
     - redonda_eq (ECO stage again on t15's route, rounds until no edit)
     - ``make final-redonda_eq`` in a copy: ECO, final, GDS
     - -0.657 (final)
     - -42.00
     - +0.002
     - 0
     - 0 (router); 0 antenna nets
     - 926,627 (cells)
   * - s14
     - redonda_eq (sign-off run on t16, every check but DRC, coverage and mutants)
     - ``signoff run --only``, FAIL (setup, hold at slow, pending rows to remove)
     - -0.657
     - n/a (279 of 10,295 endpoints)
     - -0.0023 at slow
     - n/a
     - not run; LVS passes
     - 926,627 (cells)
   * - s15
     - redonda_eq (sign-off run on t16, DRC alone)
     - ``signoff run --only drc``, FAIL on the pending row alone (nothing failed under it)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules, 11,012 s; partitions and SRAMs as black boxes)
     - 926,627 (cells)
   * - pe1
     - eq_branch (probe in a clone: metric unit with full-adder rows and prefix sums)
     - global placement
     - -0.044
     - -0.105
     - n/a
     - n/a
     - -
     - 914,207
   * - e8
     - eq_branch (commit c44c296, the same change, 8 threads)
     - ``make views-eq_branch``: final, GDS and views
     - -0.219 (final; -0.044 placed; -0.862 at global route; -0.764 before the ECO)
     - -8.465
     - +0.043
     - 0
     - 0
     - 934,657 (cells)
   * - s16
     - eq_branch (sign-off run on e8, recorded)
     - ``signoff run --record``, OPEN (size, setup)
     - -0.219
     - n/a (107 of 8,369 endpoints)
     - +0.047
     - n/a
     - 0 (DRC and LVS pass)
     - 934,657 (cells)
   * - t17
     - redonda_eq (rebuild on e8's views, 8 threads; hold rule in the ECO's rounds; 60 um SRAM channel after a failed first try)
     - ``make views-redonda_eq``: ECO, final, GDS and views
     - -0.499 (final; -0.191 placed; -0.538 at global route; -1.424 before the ECO)
     - -22.37
     - +0.031 (+0.067 at slow)
     - 0
     - 0 (router); 0 antenna nets
     - 921,118 (cells)
   * - s17
     - redonda_eq (sign-off run on t17 and s16's partition, every check but DRC, coverage and mutants)
     - ``signoff run --only``, FAIL (setup; two hold rows to remove)
     - -0.499
     - n/a (208 of 10,295 endpoints)
     - met
     - n/a
     - not run; LVS passes
     - 921,118 (cells)
   * - e9
     - eq_branch (commit 419db6c: decision copies, gated-branch balance, outline fixed at e8's; 8 threads)
     - ``make views-eq_branch``: final, GDS and views
     - -0.184 (final; -0.106 placed; -0.103 after the tree; -0.839 at global route; -0.631 before the ECO)
     - -4.128
     - +0.029
     - 0
     - 0
     - 948,138 (cells)
   * - s18
     - eq_branch (sign-off run on e9, every check but bench, gate simulation, coverage and mutants)
     - ``signoff run --only``, FAIL (size row to remove, clock slew at typical on 3 pins)
     - -0.184
     - n/a (57 of 8,465 endpoints)
     - +0.029
     - n/a
     - 0 (DRC and LVS pass)
     - 948,138 (cells)
   * - s19
     - redonda_eq (the DRC alone, on t17, 4 jobs, started before e9)
     - ``signoff run --only drc``, PASS (partitions and SRAMs as black boxes)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (15,567 s)
     - 921,118 (cells)
   * - t18
     - redonda_eq (commits 419db6c to 089a4e3: ACS prefix sum, west blockage, level balance on the mean and on the routed wires; on e9's views, 8 threads)
     - ``make views-redonda_eq``: ECO (second try), final, GDS and views
     - -0.178 (final; -0.073 placed; +0.017 after the tree; -0.499 at global route; -1.190 before the ECO)
     - -3.870
     - +0.023 (+0.062 at slow)
     - 0
     - 0 (router); 0 antenna nets
     - 929,254 (cells)
   * - s20
     - redonda_eq (sign-off run on t18 and s18's partition, timing, layout and LVS checks)
     - ``signoff run --only``, FAIL (one SRAM pin's slew; levels on s18; goals without the bench)
     - -0.178
     - n/a (65 of 10,296 endpoints)
     - met
     - n/a
     - not run; LVS passes
     - 929,254 (cells)
   * - e10
     - eq_branch (commits 437599e and d1b4436: carry-select sums, free leaves balanced, electrical rules on the routed wires; 8 threads; the first try was stopped at the route after -0.388 ns after the tree, and the second stopped once at the ECO's EST-0104)
     - ``make views-eq_branch``: final, GDS and views
     - -0.084 (final; -0.095 placed; -0.308 after the tree; -0.705 at global route; -0.577 before the ECO)
     - -0.225
     - +0.026
     - 0
     - 0 (router); 0 antenna nets; 0 electrical misses
     - 1,019,468 (cells)
   * - s21
     - redonda_eq (the DRC alone, on t18, 4 jobs)
     - ``signoff run --only drc``, PASS (partitions and SRAMs as black boxes)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (8,700 s)
     - n/a
   * - s22
     - eq_branch (sign-off run on e10, recorded, 3 jobs)
     - ``signoff run --record``, FAIL (two clock slew rows to remove; setup open)
     - -0.112
     - n/a (4 of 8,465 endpoints)
     - +0.068
     - n/a
     - 0 (DRC and LVS pass, 4,327 s)
     - 1,019,468 (cells)
   * - t19
     - redonda_eq (commits d1b4436 and 49c21ea: carry-select ACS add, output budget padding, early leaves, twin clock repeaters; on e10's views, 8 threads; ECO stopped once on a cell name and started again)
     - ``make views-redonda_eq``: ECO stage, stopped in its second round by the machine's shutdown; no final database
     - -0.510 (after the ECO's second sizing round; -0.336 after the first; -0.068 after the repair on the route stage's wires; -0.071 placed; +0.032 after the tree; -1.005 at global route; -1.228 before the ECO)
     - -0.306 (after the repair on the route stage's wires)
     - n/a
     - 0
     - n/a
     - n/a
   * - e11
     - eq_branch (commit 137cb21: weak drivers buffered in the ECO's rounds; ECO on e10's route, 6 threads)
     - ``make views-eq_branch``: final, GDS and views
     - +0.041 (final; -0.146 after the first round's sizing, -0.014 after the second)
     - 0
     - +0.026
     - 0
     - 0 (router); 0 antenna nets; 0 electrical misses
     - 1,019,468 (cells)
   * - s24
     - eq_branch (sign-off run on e11, 3 jobs)
     - ``signoff run --record``, stopped by the machine's shutdown after 11 checks had passed (design, size, structure, crossings, antenna, grid, placement, macros, equiv, lvs, routing); no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - LVS passes; DRC not reached
     - n/a
   * - t20
     - redonda_eq (commit 137cb21 on e11's views, 4 threads)
     - ``make views-redonda_eq``: stopped in the route stage by the machine's shutdown
     - +0.032 (after the tree)
     - n/a
     - +0.046 (after the tree; hold buffers 21,887 um2, 2.32%)
     - n/a
     - n/a
     - n/a
   * - e12
     - eq_branch (commit c90c700 on a new machine, from synthesis; 8 threads)
     - ``make views-eq_branch``: final, GDS and views (route 1,290 s, ECO 2,635 s)
     - +0.041 (final; -0.308 after the tree; -0.705 at global route; -0.577 before the ECO; -0.068 after the repair on the route's wires)
     - 0
     - +0.026
     - 0
     - 0 (router); 0 antenna nets; 0 electrical misses
     - 1,019,578 (cells)
   * - kw1 to kw3
     - eq_branch (trials of kept wires in the ECO stage on e12's route, scratch build, 4 threads)
     - stopped in the ECO's first detailed route each time (``runs/routed_eco.rst``)
     - -0.068 (after the repair on the route's wires)
     - -0.306
     - n/a
     - 0
     - DRT-1010 on 25 nets (kw1); 542,484 and 544,236 violations after the first iteration (kw2, kw3)
     - n/a
   * - s25
     - eq_branch (sign-off run on e12, recorded, 3 jobs)
     - ``signoff run --record``, stopped after its timing group: setup passes, and the pending setup row had to go
     - met
     - 0
     - met
     - n/a
     - LVS passes; DRC not reached
     - n/a
   * - e13
     - eq_branch (commit 61e9fe9: ECO stage as in 137cb21; ECO to views on e12's route, scratch build, 4 threads)
     - ``make views-eq_branch``: final, GDS and views (ECO 4,839 s); LEF, Liberty views and clock report equal e12's byte for byte
     - +0.041
     - 0
     - +0.026
     - 0
     - 0 (router); 0 antenna nets; 0 electrical misses
     - 1,019,578 (cells)
   * - s26
     - eq_branch (sign-off run on e12, recorded, 4 jobs)
     - ``signoff run --record``, stopped before DRC after gate simulation had failed one run (reset_start, seed 5) on the top's check arming; 26 other checks passed
     - met
     - 0
     - met
     - n/a
     - LVS passes; DRC not reached
     - n/a
   * - t21
     - redonda_eq (commit 23ff6fb on e12's views, 8 threads)
     - placement and tree; stopped in the route once the east slices' rx_ready paths were read (``runs/stream_slices.rst``)
     - -0.069 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - t22
     - redonda_eq (commit 59ab2d5: all four partition-facing slices held beside their partitions)
     - tree; stopped in the route after the west slices' inputs missed setup after the tree
     - -0.096 (after the tree; -0.028 placed)
     - n/a
     - +0.050
     - n/a
     - n/a
     - n/a
   * - t23
     - redonda_eq (commit c34ab44: only the east slices held)
     - tree; stopped in the route for the RTL change of commit 089eed7
     - +0.039 (after the tree; -0.087 placed)
     - 0
     - +0.050 (skew 0.394 ns at slow after the tree)
     - n/a
     - n/a
     - n/a
   * - s27
     - eq_branch (sign-off run on e12 and e13, commit 089eed7, recorded, 6 jobs)
     - ``signoff run --record``, **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable)
     - +0.041
     - 0 (17,978 endpoints timed)
     - +0.026
     - n/a
     - 0 (DRC 3,271 s, LVS pass)
     - 1,019,578 (cells)
   * - t24
     - redonda_eq (commit 089eed7 on e12's views, 8 threads)
     - ``make route-redonda_eq``: routed (route stage 6,094 s); ``make views-redonda_eq`` then ran the ECO stage through its three electrical rounds and was in its antenna round after 5.4 h on 8 threads, when this row was written
     - -1.333 (extracted, before the ECO, on the detector's energy registers, the adder and the ACS; +0.039 after the tree; -0.626 at global route, -0.887 after its hold repair; -0.087 placed)
     - -468.1 (extracted)
     - +0.021 (extracted; +0.050 after the tree)
     - 0
     - 0 (router); 4 antenna nets, left to the ECO's antenna rounds
     - 970,114 (cells)
   * - t25
     - redonda_eq (commit b9c704a on t24's route: antenna diodes in each electrical round, 8 threads)
     - ``make views-redonda_eq``: the ECO stage stopped on DRT-1231 in the route of its first round
     - -0.377 (after the first round's sizing, as on t24; -1.333 before the stage)
     - n/a
     - n/a
     - 0
     - n/a (stopped; the full route ended with 0 violations)
     - n/a
   * - t26
     - redonda_eq (commits 25ddb9b to cc5b1ff on t24's route: the ECO in three stages, 8 threads)
     - ``make eco-redonda_eq``: first stage ended (8,296 s, ``eco_routed.odb``); the rounds' stage stopped on DRT-1010 in its first route
     - -0.563 (full route's extraction; -1.333 before the stage, -0.158 after its first repair)
     - -17.9
     - +0.001 (fast)
     - 0
     - 0 (router, full route)
     - 980,404 (cells)
   * - t27
     - redonda_eq (commit cc1db9b on t26's ``eco_routed.odb``: the rounds' stage routes again every net whose wire has an extended point; 8, then 12 threads)
     - ``make eco-redonda_eq``: the rounds' stage, stopped in the first iteration of its first route
     - -0.303 (after the first round's sizing, as on t26)
     - n/a
     - n/a
     - 0
     - 691,259 (router, at 80% of the first iteration; stopped)
     - n/a
   * - t28
     - redonda_eq (commits 1b776c6 to f2a552e on t26's ``eco_routed.odb``: the rounds' stage routes every signal net again after its first round's edits; 12 threads)
     - ``make eco-redonda_eq``: the rounds' stage ended (8,990 s, ``eco_rounds.odb``); the antenna stage stopped on DRT-1010, then on DRT-1231
     - +0.037 (rounds' extraction; -0.303 after the first round's sizing, -0.116 after the second's, +0.040 after the third's)
     - 0.000
     - +0.020 (fast)
     - 0
     - 0 (router, each round); 38 antenna nets on ``eco_rounds.odb``
     - 983,276 (cells)
   * - s28
     - redonda_eq (sign-off run on t28, commit 65b75b9's ``eco.odb``, with s27's partition; every check but DRC, coverage and mutants, 12 jobs)
     - ``signoff run --only``, FAIL (routing, antenna, LVS and levels on the partition's new GDS, record; three pending rows to remove)
     - +0.037
     - 0.000 (21,191 endpoints)
     - +0.020 (fast)
     - n/a
     - 9,869 minimum-area and 3 Metal2 spacing violations (routing check); 38 antenna nets
     - 983,276 (cells)
   * - s29
     - eq_branch (whole sign-off run on e12's database with its GDS as streamed again, commit 71713bf, 8 jobs)
     - ``signoff run``, PASS
     - +0.041
     - 0.000
     - +0.026 (fast)
     - n/a
     - DRC pass (2,719 s), LVS pass
     - 1.0196e+06 (cells)
   * - s30
     - redonda_eq (LVS and levels again on t28, after s29)
     - ``signoff run --only lvs,levels``, PARTIAL (both pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - LVS pass
     - n/a
   * - c28
     - both levels (``make -k -j 6 checks`` on t28's sign-off views from s28 and the partition's from s29)
     - own checks: flat timing, clock trees, arrival tables, hold area, scan shift and reset pass; port budgets at slow, timing model and utilization bound fail
     - +0.037 (flat, func, slow)
     - 0.000
     - +0.020 (flat, fast)
     - n/a
     - n/a
     - n/a
   * - t29
     - redonda_eq (commit f6c1e0f on t26's ``eco_routed.odb``: wires kept through each extraction, the first round's route incremental, antenna rounds in the rounds' session; 6 threads)
     - ``make eco-redonda_eq``: the rounds' stage, stopped in its first antenna route (81 violations after four iterations)
     - +0.050 (after the third round's sizing; -0.303 after the first's, -0.120 after the second's)
     - n/a
     - n/a
     - 0
     - 0 (router, after each of the three electrical rounds); 45 antenna nets before the antenna rounds
     - n/a
   * - a1 to a4
     - redonda_eq (the antenna stage's script on t26's ``eco_routed.odb`` in a scratch build, standing in for ``eco_rounds.odb``; commits 1b776c6 to ccef9f4, 3 threads)
     - trials of ``flow/redonda_eq/eco_antennas.tcl`` and of diodes beside the gates
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router); 45 antenna nets, 5 after two ``repair_antennas`` rounds (a1), 2 and then 1 after two rounds of diodes beside the gates (a2, a3), 1 after a third (a4)
     - n/a
   * - b1 to b4
     - redonda_eq (bench runs on the RTL before and after the mends of the 8PSK bit labels and the dropped number; b4 on commit 60bce55)
     - ``signoff run --only lock,design,bench`` (``runs/soft_labels_release.rst``): the new cases fail before each mend and pass after both (b4, 15 of 15 items)
     - -
     - -
     - -
     - -
     - -
     - -
   * - e14
     - eq_branch (commit 60bce55, from synthesis on a new machine; partition RTL as on e12, ECO stage with the extraction keeping the wires; 8 threads)
     - ``make views-eq_branch``: final, GDS and views (route 3,430 s, ECO 6,072 s, DRC ECO 684 s; the machine took about 2.6 times e12's time for each)
     - +0.041 (final, as on e12; -0.068 after the ECO's repair on the route's wires)
     - 0
     - +0.026
     - 0
     - 0 (router); 0 antenna nets; 0 electrical misses
     - n/a
   * - ci7
     - both (CI trial of commit 2b82849 from a clean clone with an empty HOME, 3 cores, beside e14)
     - ``.ci/run`` passed in 41 min 48 s; the floorplan check reports the partition's 56.2% as the miss listed in ``signoff/pending``
     - -
     - -
     - -
     - -
     - -
     - -
   * - s31
     - eq_branch (sign-off run on e14, partition files of commit 60bce55, recorded, 5 jobs)
     - ``signoff run --record``, **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable)
     - +0.041
     - 0
     - +0.026
     - n/a
     - 0 (DRC 8,076 s, LVS pass)
     - n/a
   * - t30
     - redonda_eq (commit 60bce55, the RTL of both mends, from synthesis on e14's views; 6 threads)
     - ``make views-redonda_eq``: placement (974 s), tree (911 s), global route with its repairs, and the route stage's detailed route, stopped in its fourth optimization iteration for the end of the session (11,458 violations after the second, 954 after the third)
     - -0.607 (after the hold repair at global route; -0.538 before it, -0.254 after the tree, +0.007 placed)
     - -82.4 (global route)
     - +0.051 (after the tree)
     - 0
     - n/a
     - 956,775 (cells after the tree)
   * - ci8
     - both (CI trial of commit 3511487 from a clean clone with an empty HOME, 2 cores, beside s31 and t30)
     - ``.ci/run`` passed in 60 min 44 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - t31
     - redonda_eq (commit ef2d33e, the route stage again on t30's ``hold.odb``; 8 threads)
     - route stage: global route and its repairs as t30; detailed route to 0 violations in 3 h 4 min (36,518 after its first iteration, 0 after its 17th); 41 antenna nets, 8 after the first antenna round, whose route took about an hour; the second round's route still read 22 violations when the session ended, with no database written
     - -0.607 (global route, after its hold repair)
     - -82.4
     - +0.049 (global route)
     - 0
     - 0 (router, before the antenna rounds)
     - n/a
   * - b5, b6
     - redonda_eq (bench with the new case ``dropped_queued``; b5 on a0353fa, b6 on a0353fa's bench with 71be004's sequencer)
     - ``signoff run --only bench`` (``runs/soft_labels_release.rst``): b5 15 of 15 items; b6 fails ``corners`` then ``dropped_queued`` from that case's first soft word
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci9
     - both (CI trial of commit a0353fa from a clean clone with an empty HOME, 3 cores, beside t33)
     - ``.ci/run`` passed in 40 min 3 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - t32
     - redonda_eq (commit 71be004, the route stage ending after the detailed route, on t30's ``hold.odb``; 8 threads)
     - stopped in its global route after 3 minutes, since the sequencer change of a0353fa needs a new layout from synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - t33
     - redonda_eq (commit a0353fa, from synthesis on e14's views; 8 threads)
     - synthesis (297 s, 43,588 cells), placement (718 s), tree (979 s), route stage (5,157 s: global route with its repairs, 0 cells over capacity, 0 antenna nets, 2,580 um2 of hold buffers; detailed route to 0 violations in 1 h 11 min, 35,175 after its first iteration and 0 after its ninth; 35 antenna nets left to the ECO rounds), then the ECO's first stage: setup -1.378 ns on the route's extraction, -0.232 ns after sizing (1,703 cells resized, 6 weak drivers buffered, 164 ports buffered, 21 hold buffers; hold -0.077 ns at fast before the route), and the route of the touched nets, 23,971 violations after its first iteration and 122 after its ninth, still running at the landing
     - -0.710 (after the hold repair at global route; -0.573 before it, +0.018 after the tree, -0.063 placed)
     - -82.4 (global route)
     - +0.041 (after the tree), +0.047 (global route)
     - 0
     - 0 (router); 35 antenna nets
     - 966,901 (cells at global route)

On t24's extracted route the partitions' registers arrive 0.311 ns after
the top's at slow (4.150 against 3.839 ns), where the tree stage had
estimated them 0.186 ns before (4.194 against 4.380 ns), and the top's own
tree spreads over 0.402 ns. The ECO's level rule adds stages for that gap.

t24's ECO stage, as its log and ``eco_electrical.rpt`` give it:

==============================================  ===============  ==========
step                                            setup at slow    level gap
==============================================  ===============  ==========
before, on the route stage's extraction         -1.333 ns        +0.311 ns
after sizing on those wires                     -0.158 ns        n/a
round 1, new wires, after sizing                -0.377 ns        +0.272 ns
round 2, after sizing                           -0.049 ns        -0.017 ns
==============================================  ===============  ==========

Round 1 put three sg13g2_buf_16 stages ahead of the top's tree for the gap,
and round 2 measured it at -0.017 ns. The rounds added 51 cells (6 slew
buffers, 9 weak-driver buffers, 9 clock repeaters, a fanout twin and 21 hold
cells) and resized 242. The partitions' outputs met the top's output-budget
floor of -0.110 ns at every load (worst +0.007 ns at slow, -0.045 ns at
fast). Two pins were left as electrical misses, the antenna diodes on the
undriven ``test_mode`` port net, which the stage reads without a driving
cell. Each round's detailed route took 40 to 90 minutes, most of it in
iterations on 50 or fewer violations. The stage had not written its
database when this record was written, so the final figures, the sign-off
run and the flat checks are still to come.

t25 ran the ECO stage again on t24's routed database with one change in
the top's hook: the routed nets over the antenna ratio got their diodes in
each electrical round, after the round's edits, so that one route took
both, in place of the stage's separate antenna route that had run for over
70 minutes on t24. Up to the first round the stage repeated t24 exactly
(36,005 violations in the full route's first iteration, -0.377 ns after the
round's sizing, 35 new cells and 194 resized). The round then found 38
antenna nets, ``repair_antennas`` inserted 51 diodes and moved 20 cells,
and the route stopped in its second iteration::

    [ERROR DRT-1231] Pin clock_repeater_6/X does not have access point

``clock_repeater_6`` is a sg13g2_buf_16 that the round's clock slew rule
put at (765.6, 905.1) um. t24's route of the same round, without the
diodes, reached it with no error. The database was not saved, so we did not
find which diode or move took its access point. The change was taken back.

The stage, as t24 and t25 ran it, holds 110 minutes of full route, three
rounds of 5 to 100 minutes and the antenna rounds in one session, and keeps
nothing if the session ends. From commit 25ddb9b the top's ECO runs as three
stages with their own databases: the repairs on the route stage's wires and
the full route (``eco_routed.odb``, flow/eco.tcl with the top's hook
stopping after the route), the electrical rounds (``eco_rounds.odb``,
``flow/redonda_eq/eco_rounds.tcl``) and the antenna rounds with fill
(``eco.odb``, ``flow/redonda_eq/eco_antennas.tcl``). The rounds read their
constraints on the full route's extraction, where the single stage had read
them on the route stage's. The partition keeps its single ECO stage.

t26's first stage repeated t25 up to its full route, which ended with no
violations after 2 h 10 min (1 h 50 min on t24, with the machine less
loaded) and was saved as ``eco_routed.odb``. The electrical rounds, which
read their constraints on that route's extraction, start from -0.563 ns
at slow (17.9 ns in all) and +0.001 ns of hold at fast. The first round
sized 243 cells and read -0.303 ns after them (-0.377 ns with 194 cells on
t24), measured the same level gap (+0.272 ns) and added the same three
sg13g2_buf_16 stages, with 35 new cells in all. Its route then stopped on
wires read back from ``eco_routed.odb``::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3538.08, 973.77)
    end=(3538.56, 949.62), layer Metal2 on net net601

The wires in the messages end at about y = 950 to 974 um and 1,219 um,
along the top SRAMs' pin rows, whose pins are off the routing grid. In one
session the router had kept them in memory. This is the failure of trials
kw1 to kw3 (``runs/routed_eco.rst``), so the rounds' stage must route such
nets again before its first route. No final, sign-off or flat figure exists
for t26.

The 20 nets in t26's messages each have a wire with an extended point
(a path end drawn past its last point), where the wire meets an off-grid
pin: the top SRAMs' pin rows, the partitions' pins on the band's edges at
y = 850.5 and 1,345.68 um, and one port. ``eco_routed.odb`` holds 2,616
such nets and t24's ``route.odb`` 2,615, and decoded by odb's path
iterator every segment of them is orthogonal, net601 the same in both
databases. The antenna stage's trial on ``route.odb`` read those wires
back with no DRT-1010, so something in the rounds' session, not the wires
alone, brings the message on; we did not find what.

t27 (commit cc1db9b) routed those nets again in the first round: their
wires were destroyed after the round's edits (2,612 nets, with the 34 that
the edits had touched). The round repeated t26 up to its route (243 cells
sized, -0.303 ns, 35 new cells), and the route's first iteration then read
the kept wires as violations::

    Completing 20% with 0 violations.
    Completing 30% with 234742 violations.
    Completing 60% with 478919 violations.
    Completing 80% with 691259 violations.

This is trial kw3's failure (about 544,000 violations on kept wires read
back). It was stopped there; the router's report of that iteration was not
written, so the violations' kinds are not known. The run was restarted
once at its start, from 8 to 12 threads, so that the routes end sooner.
From commit 1b776c6 the rounds' stage makes the first round's edits on the
extracted wires of ``eco_routed.odb`` and then routes every signal net
again, as the first stage did; the later rounds keep the router's own
wires within the session.

Trials a1 to a4 ran the antenna stage's script in a scratch build on
t26's ``eco_routed.odb``, which stands in for ``eco_rounds.odb``: a
database written by the router of the session before. a1 read those
wires back with no DRT-1010 and no burst of violations (525 after the
first iteration of its first route, 0 at its end), and left 5 of 45
antenna nets after two ``repair_antennas`` rounds. In each, the gate's
piece of wire on the violating layer holds no diode, since the router
joined the diodes on a higher layer::

    u_detector/wire26072/A   Metal2   276.60 against 200   two diodes 11 to 15 um away, joined on Metal3
    output_budget_289/A      Metal3   266.56 against 200   diodes 20 to 40 um away, joined on Metal4
    output_budget_676/A      Metal3   356.70 against 200

The output-budget cells stand in rows of 0.95 to 0.98 placement density
over 20 x 20 um at the band's edges; the detector's gates in rows of 0.45
to 0.82. Commit ccef9f4 adds diodes beside the gates: each gate pin still
over the ratio gets an sg13g2_antennanp in the nearest free sites of its
row or of the two rows on either side, within 12 um (40 um where the rows
are full), and its net is routed again. a2 placed three diodes 1.4 to
9.6 um from their gates and left 2 nets (bm_data[413] met the ratio on
its new wires without a diode); a3 placed two more, one 31 um from
output_budget_676, and left 1; a4, which weighs a sideways offset ten
times on an upright layer, left the same net,
``u_detector/total_psk[18]``, at 277.5 on Metal2. Its gate is a long-wire
buffer at the top edge of the west blockage, and its Metal2 run of about
290 um crosses the blockage to the registers below, where no diode can
stand; the run would need a diode at its lower end or a higher layer.
The stage now runs up to two such rounds after its ``repair_antennas``
rounds.

t28 ran the rounds' stage of commit 1b776c6 on t26's ``eco_routed.odb``
with 12 threads. The first round repeated t26's edits (243 cells sized,
-0.303 ns at slow, 35 new cells) on the extracted wires of the full
route, and then every signal net (66,244) was routed again: 35,583
violations after the first iteration, 0 at the end, about 100 minutes.
The later rounds kept the router's wires::

    round 2: 56 cells sized for setup, worst slack -0.116 ns at slow
    round 2: partitions' registers at 4.121 ns, top's at 4.139 ns, gap -0.018 ns at slow
    round 2: 11 new cells, 57 resized, 14 routed nets to route again
    round 3: 8 cells sized for setup, worst slack 0.040 ns at slow
    46 new cells (6 slew buffers, 9 weak-driver buffers, 8 clock repeaters,
      1 fanout twins, 17 hold cells), 308 resized
    0 electrical misses after the repairs
    eco_rounds: setup slow wns 0.037 ns tns 0.000 ns
    eco_rounds: hold  fast wns 0.020 ns tns 0.000 ns

The stage took 8,990 s and wrote ``eco_rounds.odb``, the first top
database since t18 whose flow figures meet setup and hold. The output
budgets held at every partition-output load (worst +0.010 ns at slow,
-0.044 ns at fast, against the floor of -0.110 ns).

The antenna stage read it back and found 38 antenna nets;
``repair_antennas`` inserted 46 diodes, and the route's first iteration
stopped on DRT-1010 at 25 nets (SRAM pins, partition pins, two ports).
Their wires differ from those of a full route: the rounds' routes write a
wire as one path through its vias, and where such a path bends and then
ends on an off-grid pin with an extended point, the router reads the bend
and the end as one segment::

    net441, Metal2: (4069.44, 955.50) -> (4071.84, 955.50) -> (4071.84, 973.77) extended
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4069.44, 955.5) end=(4071.84, 973.77), layer Metal2 on net net441

A scan of the decoded wires for that pattern finds 527 nets in
``eco_rounds.odb``, the 25 among them, and none in ``eco_routed.odb``,
which trial a1 read back without the message. Commit 5b9338a routes those
nets again in the antenna stage. Its route then stopped after 20% of the
first iteration on::

    [ERROR DRT-1231] Pin g_east\[1\].u_slice/out_data\[9\]$_DFFE_PP_/SCD does not have access point

The pin's net, ``rx_data[72]``, was one of the 527; no diode or moved cell
stood beside the register. Commit 35a18ae also routes again every other
signal net on the cells of those nets, 2,670 nets in all. On that try the
global route counted 61 cells over capacity, so the stage ran no antenna
round, took its router count from the rounds' stage's report and wrote
``eco.odb`` with the 2,670 nets unrouted; that database was thrown away.
The next commit routes those nets before the antenna rounds and measures
the overflow again on their new wires.
That try read 926,493 violations after its first iteration and was
stopped; commit 65b75b9 then let the antenna stage route nothing, count
its 38 antenna nets, fill and write ``eco.odb``, and ``make
views-redonda_eq`` took t28 to its final database, GDS and views (final
report: setup +0.037 ns at slow, hold +0.020 ns at fast, tree skew
0.490 ns at slow against the plan's 0.35 ns, SRAM clocks 0.003 to
0.076 ns before the registers' mean, 38 antenna nets).

Sign-off run s28 on t28 (every check but DRC, coverage and mutants, 12
jobs, 11 minutes) met setup (+0.037 ns at slow, 21,191 endpoints) and
hold (+0.020 ns) in every mode and corner, and every electrical rule,
and asked for the setup and SRAM slew rows of ``signoff/pending`` to be
removed. Bench, gate simulation (22 of 22), equivalence, RTL match,
structure, crossings, placement, macros, grid, power (72.68 mW on the
workload, the partitions counted only as their Liberty and
``power.macro_mw`` state), IR drop, clocks and the constraint checks
passed. It failed on::

    fail rules/Min_Area/Metal2: 8188 ... balance_top_1_1_net at 4.320 1094.100 um ...
    fail rules/Min_Area/Metal3: 1247 ...
    fail rules/Min_Area/Metal4: 434 ...
    fail rules/Metal_Spacing/Metal2: 3 ... u_adder/_3123_ at 1783.673 1260.628 um
    fail nets: 38 nets break an antenna rule: bm_data[184] on Metal3 at output_budget_454/A (ratio 282.63, at most 200.00) ...
    error inside/eq_branch: nothing shows that this macro is clean ...
    fail eq_branch: no run of its own has judged this GDS
    error run: runs/signoff.csv has no row for redonda_eq

The partition's GDS had been streamed again from the same database
(the GDS stage hashes ``flow/back_end.mk``), so its sign-off run s27 no
longer judges it; s29 runs the partition again on it. The minimum-area
violations have one cause: ``extract_parasitics`` writes every extracted
net's wire again as ordered paths through its vias and drops the
router's minimum-area patches. A count of the decoded wires shows it::

    database                                 wires with paths of 3+ points   patches
    eco_routed.odb (written before any extraction)       0 of 66,805          93,243
    the same, after extract_parasitics in a session      63,512                0
    the same, copies put back after the extraction        0                   93,243
    eco_rounds.odb (t28, written after the last extraction)  63,549 of 66,848     0
    eq_branch eco.odb (written after its antenna routes)  0 of 81,068          127,656

This also explains the failures of trials kw1 to kw3 and of t26 to t28:
each stage that read back routed wires had extracted them first in the
same session, and the router then met ordered paths where a bend runs
into an extended end (DRT-1010) and wires without their patches (the
bursts of violations). The partition's stage writes its database after
its last route, which writes every wire again from the router's own
state, and ``flow/finish.tcl`` writes ``final.odb`` before it extracts.
Commit f6c1e0f keeps a copy of each wire aside during each extraction of
the rounds' stage and puts it back after the parasitics are written, and
the first round's route keeps the wires that its edits leave alone.

s29 ran every check on the partition's database of e12 with its GDS as
streamed again (8 jobs, about 47 minutes) and gave SIGNOFF PASS with the
figures of s27: setup +0.041 ns at slow, hold +0.026 ns at fast, 25.46 mW
on the workload, DRC (2,719 s) and LVS passing.

After s29, s30 ran LVS and levels on t28 again and both passed, so the
top's LVS error and levels failure of s28 came from the partition's GDS
as streamed again, which no partition run had judged.

The own checks c28 (``make -k -j 6 checks``, about 17 minutes) read s28's
netlist and parasitics of the top and s29's of the partition::

    flat timing func       slow setup wns    0.037 ns   hold wns 0.081 ns
    flat timing func       fast setup wns    2.367 ns   hold wns 0.020 ns
    flat timing scan_shift slow setup wns   14.214 ns   hold wns 0.081 ns
    flat timing scan_shift fast setup wns   17.642 ns   hold wns 0.020 ns
    clock tree slow: 21557 sinks, insertion 3.903 to 4.394 ns (limit 5.1), skew 0.490 ns (limit 0.70)
    clock tree fast: 21557 sinks, insertion 1.751 to 2.051 ns (limit 5.1), skew 0.300 ns (limit 0.70)
    hold area redonda_eq: 12 hold buffers, 196.0 um2 of 983276.0 um2 of standard cells, 0.02% (limit 8%)
    FAIL port budgets at slow: 6 figures over budget
    PASS port budgets at fast in all four placements
    FAIL timing model: 3 figures depart by more than 2% or 20 ps (func, slow)
    FAIL starting utilization 56.2%
    PASS every chain shifts its pattern from scan_in to scan_out
    PASS no control output is unknown after reset

The six port-budget figures are ``est_res_valid`` output-max in all four
placements (4.646 to 5.278 ns against 4.284), ``rx_ready`` of u_branch0
(4.639 ns) and ``est_ts_number[2]`` of u_branch0 on the hold side
(-0.157 ns against -0.150); the ``bm_data`` outputs, 667 figures over on
t18, meet their budgets. The timing model departs on the ``rst_n`` arc, on
the minimum insertion at ``clk`` (2.456 ns modelled, 3.843 ns flat at
slow) and on ``scan_in[6]`` setup at slow (60 ps). The utilization check
judges the partition's 56.2% against 52% +-2, the plan's figure before the
outline became a limit; the plan now holds it at 60% or less, and the
check's bound was not changed.

t29 runs the rounds' stage of commit f6c1e0f on t26's ``eco_routed.odb``
(6 threads). With the wires kept through the extraction, the first round's
route kept every wire that the round's edits left alone, and read 4,204
violations after its first iteration (t27: 691,259 at 80% of it) and 0
at its end, with no DRT-1010; the second round sized 18 cells (-0.120 ns) and added 15, the
third sized 11 (+0.050 ns), and each route ended with 0 violations. The
antenna rounds then found 45 nets and ``repair_antennas`` inserted 50
diodes, and the first antenna route read 1,459 violations after its
first iteration and 81 after its fourth, at about 8 minutes an
iteration on 6 threads. It was stopped there for the end of the
session, with nothing saved, so the rounds' stage runs again next.


t30 is the top's first layout of the RTL with both mends. After the tree
the worst path runs from an ACS candidate register through about 1 ns of
wire buffers into a GMSK compare (``g_gmsk_compare[1]``) and a 1.5 ns
fanout tree to the path metric select, with the capture register clocked
0.43 ns before the launch (-0.254 ns; t24 read +0.039 ns there). Global
route left no cell over capacity and read -0.538 ns (t24: -0.626), and
-0.607 ns after its hold repair (t24: -0.887). The route stage's detailed
route was still in its optimization iterations when the session ended;
on this machine each flow stage took about 2.6 times as long as on e12's
(partition route 3,430 s against 1,290), so the top's route and ECO did
not fit in one session. Its databases up to ``hold.odb`` are kept in the
build cache.

t31 ran the route stage again on t30's ``hold.odb``. Its detailed route
reached 0 violations in 3 h 4 min (10 h 31 min of processor time on 8
threads), the last iterations bound by one worker each. The antenna check
then found 41 nets. The first antenna round's ``repair_antennas`` and
route (57 minutes of iterations) left 8; the second round's route spent
two guides-tiles iterations at 43 violations, 18 and 15 minutes on one
thread, and read 22 after 46 minutes of iterations, when the session
ended with no route database written. The top's route stage now
ends after the detailed route with its report and database, and the
antenna rounds run in the ECO rounds' stage, which repairs the antennas
after its own edits in any case (t32 on).

Run r3 gave 1.498 ns mean insertion and 0.341 ns skew at slow, 0.139 ns at
fast, with route 46 min.

Records: placement.rst, outline.rst, top_placement.rst, backend_trial.rst,
partition_rebuild.rst, top_clock.rst, top_route.rst, partition_square.rst,
top_grown_band.rst, corner_parasitics_tree.rst, rebuild.rst,
top_electrical_eco.rst, eco_electrical.rst, metric_unit_adders.rst,
clock_levels.rst, timing_model.rst, partition_vias.rst,
adders_and_budgets.rst, soft_labels_release.rst.
