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
