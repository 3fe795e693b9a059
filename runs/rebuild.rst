Rebuild of both levels, runs e6 and t12
=======================================

Every stage of both levels was built again from the committed files on a
new machine, since the databases of e5 and t11 were lost. The partition
(e6) ran ``make views-eq_branch`` with 7 threads through placement and 8
threads from the tree on; the top (t12) ran ``make views-redonda_eq`` with
8 threads.

Placement without sg13g2_buf_1, probe pb-1
------------------------------------------

repair_design splits high fanout with the smallest buffer, and the limiting
paths of both levels run through strings of sg13g2_buf_1. Probe pb-1 placed
the partition in a clone with ``set_dont_use sg13g2_buf_1`` ahead of
repair_design, beside e6's placement (7 threads each):

=====================================  ==================  ==================
figure, slow                           e6 (flow as built)  pb-1 (no buf_1)
=====================================  ==================  ==================
after repair_design                    -2.792 / -4,445 ns  -2.226 / -969 ns
after the first setup repair           -0.658 / -225.1 ns  -0.809 / -224.1 ns
chained rebuffer cells removed         116                 237
placed                                 -0.466 / -48.9 ns   -0.575 / -45.2 ns
=====================================  ==================  ==================

The probe started 0.57 ns better, but setup repair strung twice as many
rebuffer cells and ended 0.11 ns worse, on the metric units' accumulators
(``metric[33]``). The flow was left as it was. e6's placed WNS equals e3's (-0.466 ns), but
its TNS reads -48.9 ns where e3's record gives -19.64 ns; the difference
was not looked into (e3 placed with 8 threads, e6 with 7).

Port buffers ahead of the ECO's repairs (stopped)
-------------------------------------------------

On t11 the ECO stage added its port buffers after hold repair, and hold at
fast then read -0.065 ns. e6's first ECO stage put the port and SRAM output
buffers ahead of the global route and the repairs. A probe on e6's routed
database, stopped after the global route, shows what followed::

    eco_before: setup slow wns -0.830 ns tns -74.330 ns
    probe_after_buffers: setup slow wns -0.830 ns tns -74.946 ns
    probe_after_gr: setup slow wns 0.217 ns tns 0.000 ns
    probe_after_gr: hold  fast wns -0.200 ns tns -1.656 ns

Global routing after the buffers dropped the extracted parasitics of every
net, so setup repair found no violation and hold repair worked on timing
without wires. The stage was stopped during its detailed route and the
buffers went back after the repairs. A level may now add repairs of its own
on the finished netlist (``flow/LEVEL/eco.tcl``), and the partition has
none, so its ECO stage is e5's.

Partition, run e6
-----------------

Stage times with 8 threads: tree and hold repair 352 s, route 2,366 s, ECO
2,622 s (its first try stopped, above), DRC ECO 692 s, final 150 s, GDS
16 s, views 159 s. From the route on, every figure equals e5's:

========================================  ==============================
figure                                    e6
========================================  ==============================
placed WNS / TNS, slow                    -0.466 / -48.9 ns
at global route, slow                     -1.381 / -203.2 ns
before the ECO, extracted, slow x 1.12    -0.830 / -74.33 ns
after the ECO's repair (estimated)        -0.261 / -2.69 ns
final, extracted, slow x 1.12             -0.748 / -31.31 ns
hold, fast x 0.88, final                  +0.036 ns
skew at slow, after the tree / final      0.357 / 0.416 ns (0.35 budget)
router violations, antenna nets           0, 0
standard cells                            939,549 um2
========================================  ==============================

The partition thus repeats exactly from its placement on, here with 8
threads where e5's ECO had 7.

Top, run t12
------------

Placement 945 s (8 threads), placed WNS -0.143 ns and TNS -0.99 ns at slow
(t11: -0.070 and -0.42 ns). The tree stage (509 s) put 5 sg13g2_buf_16
ahead of the top's tree, left the partitions' registers 0.005 ns after the
top's at slow and 0.228 ns before them at fast, and estimated the skew at
0.516 ns at slow and 0.677 ns at fast (t11: 0.488 and 0.633 ns). Setup after
the tree -0.040 ns; hold repair added 614 buffers (1.12% of the
standard-cell area) and left hold at +0.019 ns at fast. Global route: setup
-0.649 ns at slow, no cell over capacity; detailed route 0 violations after
one antenna round (24 nets, 25 diodes).

The ECO stage's first try repaired setup and hold as before (28 hold
buffers), added 157 port buffers, and then the top's own second hold repair
found 219 endpoints under its 0.1 ns margin and stopped the stage::

    [INFO RSZ-0046] Found 219 endpoints with hold violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::connect(odb::dbNet*)

The port buffers' nets, made after the global route, are unknown to the
router, and hold repair rewired one of them. The second repair was taken out
of the flow and the stage ran again as t11's.

The stage's second try (3,839 s) read -1.252 ns and -513.4 ns of TNS at
slow before its repair, buffered three SRAM inputs that slewed over 0.45 ns
(``A_DIN[17]`` 0.484 ns, ``A_ADDR[5]`` 0.708 ns, ``A_MEN`` 0.722 ns) and 33
weak drivers, added 28 hold buffers and 157 port buffers, and routed 56,792
nets again to 0 violations and 0 antenna nets.

========================================  ==============================
figure                                    t12
========================================  ==============================
before the ECO, extracted, slow x 1.12    -1.252 / -513.4 ns
after the ECO's repair (estimated)        -0.350 / -21.07 ns
hold after the port buffers (estimated)   -0.080 ns at fast
final, extracted, slow x 1.12             -0.657 / -39.49 ns
hold, fast x 0.88, final                  +0.002 ns
skew at slow, final                       0.682 ns (0.35 budget)
soft-output SRAM ``g_ram[1]``             clocked 0.204 ns early (0.2 limit)
standard cells                            926,293 um2
========================================  ==============================

Probe pe-1 ran the ECO stage in a clone with 4 threads and the second hold
repair preceded by a global route, so that the router held the port
buffers' nets, and by reading the SPEF again. It did not crash: hold at
fast went from -0.098 to +0.100 ns (estimated) with 8 buffers, setup read
-0.438 ns, but the global route for the detailed route left 2 cells over
capacity, and its detailed route still had 14,044 violations 80% through
its first pass after 17 minutes. It was stopped there, for lack of time
before the top's sign-off, and its approach is untried to the end.

Sign-off runs s9 and s10
------------------------

s9 (``signoff run --record`` on e6) reported SIGNOFF OPEN on the
partition's cell count and setup, as s8 did, with DRC (6,464 s) and LVS
passing::

    fail setup/func/slow_1p08V_125C: -0.74794 ns (at least 0), g_unit[4].u_metric_unit/g_lane[1].term[11]$_DFF_P_/Q
      to g_unit[4].u_metric_unit/g_lane[1].magnitude_q[21]$_SDFF_PN0_/D; 177 of 8369 endpoints miss, by 31.93 ns in all

s10 (``signoff run --record`` on t12 with e6's views) found hold met at
every corner, so the top's hold row left the pending list, and one SRAM
enable slew (s7) now passes. It fails on::

    fail setup/func/slow_1p08V_125C: -0.65676 ns (at least 0), u_acs/g_lane[4].operand_select[1]$_DFF_P_/Q
      to u_acs/candidate[282]$_DFF_P_/D; 266 of 10295 endpoints miss, by 39.44 ns in all
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_twin_0/X 9 (at most 8), wire38261/X 9 (at most 8)
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_gate_detector/u_cell/SCE 2.61 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 319.14 ps (at most 150), u_traceback/path_difference[1]$_DFFE_PP_/CLK; 12 of 4929 pins over

The fanout misses are new: the ECO stage's fanout split gives a buffer with
17 loads a twin that takes 9, and repair_design's wire buffer ``wire38261``
drives 9. The slew misses at slow are the scan enable at the ends of its
repeater string, in both modes.

Own checks on s9 and s10
------------------------

========================================  ==============================  ==============================
check                                     s6 and s7 (e4, t10)             s9 and s10 (e6, t12)
========================================  ==============================  ==============================
flat setup, func, slow                    -0.757 ns                       -0.738 ns
flat hold, func, slow / fast              -0.125 / -0.076 ns              +0.023 / +0.002 ns
flat tree at slow, insertion / skew       4.322 / 1.253 ns                4.108 / 0.900 ns
flat tree at fast, insertion / skew       1.903 / 0.476 ns                1.820 / 0.339 ns
port budget figures over at slow          37                              9
hold buffers named hold, top              0.03%                           0.02%
========================================  ==============================  ==============================

The partitions' port registers now arrive 0.35 to 0.38 ns after the top's
at slow (0.60 to 0.65 ns before), against the plan's 0.15 ns, and the
soft-output SRAM ``u_soft/g_ram[1]`` is clocked 0.204 ns before its tree's
flops (plan 0.2 ns at most). The top's DRC in s10 had not ended when this
record was written.
