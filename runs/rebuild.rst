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
