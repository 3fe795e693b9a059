Metric unit adders, runs pe1, e8, t17, s15, s16 and s17
=======================================================

Cause
-----

The partition's placed report of e7 gave -0.466 ns at slow on the metric
units' square (``magnitude_q`` to ``metric``) and its final report
-0.748 ns on the subtract (``term`` to ``magnitude_q``). Both paths were
carry chains. The square summed its 22 rows one after another, so that the
placed path ran through about 50 cells, with two runs of 20 NAND gates that
are ripple carries. The subtract formed ``W - y`` and then subtracted
``B``, two 12-bit adds in series, 40 cells deep, with 0.30 ns of clock
skew against it. An earlier probe (``partition_square.rst``) had compared
chains, balanced trees of adds and products, mapped alone without wires,
and found no gain; it did not try full-adder rows.

Change
------

Commit c44c296 (after RTL freeze, with the reports above as its reason):

- the square reduces its 22 rows to two in seven levels of full adders
  (22, 15, 10, 7, 5, 4, 3, 2 rows, a count checked at elaboration) and ends
  in one Kogge-Stone sum;
- each difference, ``W + ~y + ~B + 2`` and ``B + y + ~W + 1``, is one row of
  full adders and one Kogge-Stone sum, the twos entering as the free low
  bit of the carry row and the carry in.

The arithmetic is unchanged: the old and new units, side by side in
Verilator with the same random inputs, gave equal metrics in 40 million
cycles (38.7 million with a nonzero metric), and the same comparison with
the difference's carry in tied low failed on its 14th cycle. A Yosys
``equiv_simple``/``equiv_induct`` proof of the two units was stopped
before it ended, on the eighth bit of a magnitude; it is no part of the
evidence. The bench passes (8PSK 1,798
and GMSK 650 cycles) and the partition's mutants keep the same 7
survivors.

Partition, probe pe1 and run e8
-------------------------------

Probe pe1 synthesized and placed the change in a clone of its own, and
``make views-eq_branch`` (8 threads) then built e8 from the committed
files. Placement repeats pe1 exactly::

    synthesis: 61,276 cells (59,906 in e7), 914,207 um2 (901,254)
    floorplan: 51.9 % of the 2182.08 x 842.94 um core (2173.92 x 839.16 in e7)
    placed:    wns -0.044 ns, tns -0.105 ns (e7: -0.466, -19.638)
    cts:       slow skew 0.356 ns, insertion mean 1.601 ns
    global route: setup slow wns -0.862 ns, tns -138.929 ns (e7: -1.381)
    eco_before:   setup slow wns -0.764 ns, tns -75.632 ns (e7: -0.830)
    final: setup slow wns -0.219 ns tns -8.465 ns (e7: -0.748, -31.305)
    final: hold  fast wns 0.043 ns, slow 0.213 ns
    final: slow skew 0.385 ns (limit 0.35), insertion mean 1.581 ns
    route: 0 cells over capacity, 0 violations, 0 antenna nets
    hold buffers: 0.72 % of standard-cell area

Stage times: synthesis 74 s, placement 535 s, tree and hold repair 156 s,
route 1,512 s, ECO 1,129 s, DRC ECO 278 s, final 111 s, views 115 s.

The worst final path now runs from ``decision_q`` through four buffers on
the feedback select lines, the select, the full-adder row and the prefix
sum into ``magnitude_q``, 31 cells, with 0.26 ns of skew against it: the
metric units' gated branch of the tree still arrives early.

Sign-off run s16 on e8 (recorded) is OPEN on the cell count (57,339
against 45,000) and setup (-0.219 ns, 107 of 8,369 endpoints, 7.907 ns in
all), as s12 was on e7 (55,906 and -0.748 ns); every other check passes:
DRC (4,126 s), LVS, equivalence, gate simulation (22 of 22), coverage and
mutants (the same 7 survivors). Hold +0.047 ns, power 21.97 mW.

Top DRC on t16, run s15
-----------------------

``signoff run --only drc`` on t16 (7 threads) ran the kit's main and extra
decks, 862 rules, in 11,012 s, and found nothing: drc_violations 0, and the
GDS holds every wire and cell of the database. The partitions and the kit's
SRAMs are black boxes there, checked in their own runs. The run failed only
on the pending row ``redonda_eq:drc``, under which nothing failed, and the
row is gone. One deck (extra4) alone took about 2.9 hours on one thread.

The marker file of the maximum rule set (extra5) holds four M4.d markers
(Metal4 under 0.144 um2), one in each partition at the same place: a
0.2 x 0.57 um Metal4 wire of the partition that ends in a via stack. In
the GDS that the sign-off checks, each partition's area holds some of its
metal near its edges and none of its vias, so the wire stands alone there;
the sign-off counts none of these markers. A probe on t16's own GDS, every cell flattened, vias included,
found no Metal1 to Metal5 piece under the kit's minimum areas; the probe
was not kept, since the rule is the sign-off's to check.

Top, run t17
------------

``make views-redonda_eq`` (8 threads) on e8's views, with the hold rule in
the ECO stage's electrical rounds (commit a679463). e8's partition is
2,183.04 x 850.50 um, so the outline grew to 4,395.84 x 2,196.18 um
(aspect 2.0016, channel 29.76 um). The first try stopped in the power grid
stage: the rows of the 40 um channel between the SRAM pairs' halos
(39.84 um) met a TopMetal1 strap (pitch 50.4 um) only at their ends, got no
via stack, and the grid check failed on 35 row segments (PSM-0069). The
channel is now 60 um (commit a575542), and the second try ran through::

    placed:       wns -0.191 ns, tns -4.590 ns (t15: -0.143)
    cts:          slow skew 0.440 ns on estimated wires, insertion mean 3.834 ns
    global route: setup slow wns -0.538 ns, tns -70.570 ns
    eco_before:   setup slow wns -1.424 ns, tns -485.137 ns
    eco_repaired: setup slow wns -0.295 ns, tns -18.225 ns
    eco electrical: round 1: 11 new cells, 1 resized, 13 routed nets to route again
      (7 clock repeaters, 1 fanout twin, 3 hold cells on ACS scan paths at
      0.0105 to 0.0145 ns); round 2: no edits; 0 electrical misses
    final: setup slow wns -0.499 ns tns -22.366 ns (t16: -0.657, -42.002)
    final: hold fast wns 0.031 ns, slow wns 0.067 ns (t16: +0.002, -0.002)
    final: slow skew 0.655 ns, insertion mean 3.544 ns; the survivor SRAMs
      clocked 0.214 and 0.230 ns early (limit 0.2)
    route: 0 cells over capacity, 0 violations, 0 antenna nets

Stage times: placement 720 s, tree and hold repair 362 s, route 2,663 s,
ECO 2,504 s, final 140 s, GDS 25 s, views 126 s. The worst path is again
the ACS, from an operand select to a candidate register.

Top sign-off, run s17, and the own checks
-----------------------------------------

``signoff run --only`` on t17 with every check but DRC, coverage and
mutants (not recorded) fails on setup alone: -0.499 ns at slow, 208 of
10,295 endpoints, 22.36 ns in all, from ``u_acs/g_lane[10].operand_select[0]``
to ``u_acs/candidate[138]``. Hold is met at every corner and mode, and the
two hold rows of the pending list were removed. Antennas, electrical rules,
LVS (764 s), equivalence, gate simulation (22 of 22), power, IR drop,
routing and goals pass; ``levels`` is OPEN on the partition's own OPEN run.

``make -k checks`` on s16 and s17 (about 30 minutes, most of it the four
flat timing sessions)::

    flat timing func  slow setup wns -0.499 ns, hold wns -0.012 ns (output soft_data[12])
    flat timing func  fast setup wns  2.240 ns, hold wns -0.000 ns (the same output)
    flat timing scan_shift slow hold wns -0.012 ns; fast hold -0.000 ns
    clock tree slow: insertion 3.310 to 4.129 ns, skew 0.819 ns (limit 0.70): FAIL
    clock tree fast: insertion 1.873 ns, skew 0.379 ns: PASS
    port registers: the partitions' 0.47 to 0.50 ns after the top's on the means
    port budgets slow: 10 figures over (12 in s14); fast: pass in all four placements
    hold area: eq_branch 1.48 %, redonda_eq 1.64 % of buffers added since the tree: PASS
    utilization and channels: PASS
    scan shift: 20 chains, 1,361 shift cycles, 5,867 bits compared: PASS
    reset_x: 4,465 cycles, 25 control outputs, 0 unknown: PASS
