Back-end trial of the partition
===============================

Runs r1 and r2 took a copy of the placed partition (p4's flow, before the
2:1 outline) through the clock tree, repair, routing and extraction with the
back-end stages, by hand in a scratch folder. The make targets themselves
have not run end to end yet.

============================  ===========  ==========================
figure                        r2           limit
============================  ===========  ==========================
insertion at slow (mean)      1.610 ns     about 1.5 ns of 5.1
skew at slow, extracted       0.352 ns     0.35 ns within a tree
skew at fast, extracted       0.136 ns     0.35 ns
SRAM clock offset, slow       -0.150 ns    0.2 ns early
hold buffers                  0.76%        8%
global route overflow         0            0
detailed route violations     0            0
antenna nets after repair     0            0
setup, slow, extracted        -0.333 ns    0
hold, fast, extracted         -0.034 ns    0
============================  ===========  ==========================

Detailed routing went 11,973, 2,794, 2,483, 27 and 0 violations in 22
minutes. Leaf sizing took the placed skew from 0.353 to 0.320 ns, but it was
judged on estimated wires and came back to 0.352 ns after routing. The setup
misses sit at the metric registers of two units, and the hold misses appear
after global routing, where a second hold repair (run only up to global
routing) left +0.053 ns. Still open: the last 2 ps of skew, setup, hold
after routing, two SRAM A_DOUT pins at 0.07 pF against 0.06, and fanouts
of 9 to 13 on three nets after antenna repair.
