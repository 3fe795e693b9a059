Corner parasitics, the SRAM pair gap and the top's tree
=====================================================

Runs e5 (partition), t11 (top) and s8 (sign-off on e5), with probes topx-1
to topx-3 and es-1 and es-2 in clones and scratch folders. Run t11 was cut
off after its ECO stage, when its machine was shut down, and the databases
of e5 and t11 were lost with it.

Why the flow read better slack than sign-off
--------------------------------------------

The partition's final report on e4 read -0.498 ns and sign-off (s6) read
-0.766 ns on the same routed database. Both extract with the kit's rules
and the tech LEF's cut resistances, and both SPEF files carry the same
resistance and the same capacitance figures net by net. Sign-off's SPEF for
the slow corner declares ``*C_UNIT 1.12 PF`` and the one for the fast corner
``*C_UNIT 0.88 PF``: it times the slow corner at maximum RC and the fast
corner at minimum RC. Timed in sta on e4's final netlist, the path from
``g_unit[4].u_metric_unit/decision_q[4]`` to ``magnitude_q[21]`` read
-0.477 ns with the flow's SPEF and -0.766 ns with sign-off's; the loads of
its two sg13g2_buf_1 fanout buffers grew from 88 and 72 fF to 96 and 77 fF.

The ECO stage, the final report and the timing views now read a copy of the
extracted SPEF for each corner with the capacitance unit scaled by 1.12
(slow), 1.0 (typical) or 0.88 (fast) (``flow/corner_rc.tcl``).

Partition, run e5
-----------------

``make views-eq_branch`` from the ECO stage on, 7 threads on cores 8 to 14
(ECO 24 minutes with its detailed route, DRC ECO 5, final 2, views 5).

========================================  ==============================
figure                                    e5
========================================  ==============================
before the ECO, extracted, slow x 1.12    -0.830 / -74.33 ns
after the ECO's repair (estimated)        -0.261 / -2.69 ns
final, extracted, slow x 1.12             -0.748 / -31.31 ns
hold, fast x 0.88, final                  +0.036 ns
skew, slow, final                         0.416 ns (0.35 budget)
router violations, antenna nets           0, 0
========================================  ==============================

The ECO's sizing is measured on the wires extracted before it, and every
signal net is then routed again, so the final figure lost 0.49 ns against
the estimate. The worst path (``term[11]`` to ``magnitude_q[21]`` in
``g_unit[4]``) is 40 cells deep and has 0.30 ns of skew against it: the
capture register hangs on the metric units' gated branch (1.449 ns), the
launch register on the free branch (1.749 ns).

Sizing ECO on the routed partition, probes es-1 and es-2
--------------------------------------------------------

A stage that sizes once more on e5's routed wires (at each corner's
capacitance), with buffering, buffer removal, cloning and sizing down left
out, and then routes again only the nets of the cells it changed, was tried
on a copy of e5's database (7 threads). Its first try (es-1) extracted in
the stage's own session: the detailed router then stopped on short diagonal
jogs at pins of untouched nets (DRT-1010), since ``extract_parasitics``
rewrites the wires it reads. With the extraction in a session of its own
(es-2):

========================================  ==============================
figure                                    es-2 on e5
========================================  ==============================
before, extracted, slow x 1.12            -0.748 / -32.07 ns
after sizing (wires as extracted)         -0.507 / -5.14 ns
cells changed, nets routed again          1,083, 936
router violations, antenna nets           0, 0 (one antenna round)
after routing, extracted, slow x 1.12     -0.830 / -28.56 ns
========================================  ==============================

The worst path is the same one; its cells kept their masters, and the nets
routed again beside it came back with more capacitance (the ``nor2_2``
before the endpoint drives 36 fF in place of 24 fF). Sizing on a routed
database and routing the changed nets again thus lost what it gained on
the worst path, and the stage was not taken into the flow.

SRAM pairs two rows apart
-------------------------

Run s7's DRC found 1,296 M2.b and 260 NW.b1 where each survivor and
soft-output SRAM pair stood back to back on the band's centreline. The
SRAMs of each pair now stand 7.56 um (two rows) apart across the
centreline; the halos keep cells out of the gap. Floorplan and placement of
t11 (8 threads): band use 39.4% at placement and 52.5% after growth,
placement 573 s, placed WNS -0.070 ns, TNS -0.42 ns at slow.

The top's tree on extracted wire figures
----------------------------------------

On t10 the top's routed clock nets (246 mm, read from its DEF and SPEF) had
0.186 fF/um over all nets and 1.12 ohm/um over the nets longer than 300 um,
which run on Metal3 to Metal5; the platform estimates clock wires at
0.145 fF/um and 2.49 ohm/um. The tree stage now estimates clock wires at
1.2 ohm/um and 0.20 fF/um (10% for the detour). Probes on t11's placement
with e4's views (topx, 8 threads, about 6 minutes each), then t11 itself on
e5's views:

==========  ===========================================  ============  ===========  ===========
run         tree stage                                   chain stages  skew, slow   skew, fast
==========  ===========================================  ============  ===========  ===========
topx-1      extracted wire figures, leaf chains end on   2,540 (765    0.606 ns     0.517 ns
            sg13g2_buf_8                                 trimmed)
topx-2      balance at the 99th percentile, trim from    1,451         0.606 ns     0.541 ns
            the 1st
t11 (1st)   gated leaves 0.25 ns past their branch's     342           0.583 ns     0.440 ns
            mean fed from the gate (5 leaves)
t11         free leaves too, from the free tree's first  338           0.488 ns     0.633 ns
            buffer (16 leaves)
==========  ===========================================  ============  ===========  ===========

All figures are on estimated wires, after the level balance. Probe topx-3
measured late leaves against the 99th percentile of all sinks and fed none,
so its tree equalled topx-2's. On topx-1 and
topx-2 one detector leaf (``energy_psk[1]``), 1.2 mm east of the rest of its
branch at the end of six levels and a 1.2 mm wire, arrived 0.45 ns after
every other sink. Fed from the gate's output buffer by a run of
sg13g2_buf_16 it still ends 0.25 ns after its branch's mean (3.645 ns at
slow), and a free leaf ends at 3.649 ns; these two leaves set t11's skew.
The first t11 tree was stopped before routing and built again with the
free leaves included.

t11's tree: the level balance put 6 sg13g2_buf_16 ahead of the top's tree
(partitions' registers 4.028 ns, top's 3.341 ns before; 3.910 and 3.903 ns
after, gap +0.007 ns at slow and -0.212 ns at fast). Setup after the tree
-0.193 ns at slow; hold repair added 480 buffers (0.88% of the standard-cell
area).

Partition sign-off, run s8
--------------------------

``signoff run`` on e5 (recorded) reported SIGNOFF OPEN on the partition's
cell count and on setup alone, with DRC, LVS and every other check passing::

    slack setup/func/slow_1p08V_125C   -0.74794 ns (177 of 8369 endpoints)

The flow's final report on the scaled SPEF (-0.748 ns) now equals sign-off's.

Top route and ECO, run t11
--------------------------

Route 2,343 s: global route with no cell over capacity (setup -0.666 ns at
slow), detailed route to 0 violations, 0 antenna nets. The ECO stage read
-1.500 ns and -480.7 ns of TNS before its repair (extracted, slow x 1.12),
on the detector's energy paths through strings of sg13g2_buf_1 fanout
buffers. It buffered two SRAM inputs that slewed over 0.45 ns (``A_ADDR[5]``
0.474 ns and ``A_MEN`` 0.547 ns) and 26 weak drivers, and repaired to an
estimated -0.239 ns (TNS -7.79). It added its 159 port buffers after hold
repair, and hold at fast then read -0.065 ns. Every signal net (57,007) was
routed again to 0 violations and 0 antenna nets. The port and SRAM output
buffers now go in ahead of the repairs. The final stage did not run.

