Redonda-EQ integration notes
============================

Redonda-EQ is delivered as one hardened block, ``redonda_eq``, for the chip's
top level. The chip carries three of them, each serving two carriers on four
antennas. Inside, four copies of one hardened partition, ``eq_branch``, sit in
the corners of the block, and the top's own logic and four SRAMs fill the band
between them. These notes give what the chip team needs to place, connect,
time, test and power the block. The ports and their behaviour are in the
interface note.

Every figure below names the run that made it: the partition's run e8, the
top's run t17 and their sign-off runs s16 and s17. Nothing is signed off
yet, and each figure will be replaced by the release run's.

Hand-off set
------------

``make handoff`` gathers the set from the routed databases into
``build/handoff/``, one folder per level, with ``SHA256SUMS`` beside them. It
builds a database only where the flow's own stages find it out of date, and
writes nothing outside ``build/handoff/``. The tables of clock arrival and
partition port budgets below are written into ``doc/tables/`` by ``make
handoff-tables`` from the outputs of ``make checks``, and the power figures
by ``make handoff-power``.

=================================  ==============================================================
file (in ``redonda_eq/``, and      use
alike in ``eq_branch/``)
=================================  ==============================================================
``redonda_eq.gds``                 layout of the block, with the four partitions and the kit's
                                   SRAM layouts merged, for chip assembly, DRC and LVS
``eq_branch.gds``                  the partition's own layout, as merged into the block
``redonda_eq.lef``                 abstract: outline, signal pins with layer and side, supply
                                   pins (TopMetal2 at the block, TopMetal1 at the partition),
                                   obstructions by layer
``redonda_eq_slow.lib``,           timing model at each corner, with the insertion delay at
``_typ.lib``, ``_fast.lib``        ``clk`` and the port timing in ``func``, for both modes
``redonda_eq.v``                   netlist as routed, SRAMs and partitions as instances, filler
                                   and antenna cells included
``redonda_eq_slow.spef``,          parasitics of the level's own nets at the slow corner (maximum
``_fast.spef``                     RC) and the fast corner (minimum RC)
``redonda_eq_func.sdc``,           constraints at the level's boundary, by mode, written out by
``_scan_shift.sdc``                the timer so that they need no helper script
``partition_vias.rpt``             via count of the partitions and SRAMs in the block's GDS
=================================  ==============================================================

The netlists and the parasitics are per level. For flat timing the block's
netlist is linked with the partition's, and each partition's SPEF is read
under its instance path. The boundary nets are split between the two files,
so they are first joined at the partition pins (``checks/stitch_spef.py``
does this for the own flat checks).

The SPEF in the set is the flow's own extraction, scaled to the corner's
capacitance. The sign-off runs and the own flat checks extract again with the
same rules.

The external delays of each SDC count from one register of that level, named
in the file as ``-reference_pin``. It is the register whose clock arrival is
nearest the mean over the level's registers at all three corners:
``u_adder/sum_data[186]$_DFF_P_/CLK`` for t17 and
``u_derotator/word_data[0]$_DFF_P_/CLK`` for e8. The written files carry no
comments, so each exception and case analysis in them names the committed
SDC under ``constraints/`` that gives its reason.

One timing model serves both modes. The model is written with ``test_mode``
held low and ``scan_en`` left free, so every scan-in and scan-out arc is in
it. In ``scan_shift``, ``scan_en`` and ``test_mode`` are held high and
static, the clock gates are forced on by ``scan_en`` but sit on the same tree,
and ``rst_n`` must be held high. The chain ports therefore see the same arcs in
both modes, and only the period changes. ``make check-timing-model`` compares
the model with flat timing in ``scan_shift`` too, on the chain ports and the
insertion delay.

Which check covered each view:

* By sign-off: the block's GDS against its netlist (LVS, s17), the
  partition's GDS (DRC and LVS, s16), the block's DRC on the previous layout
  t16 only (s15, with the partitions as black boxes), the partition's LEF and
  the pins of its Liberty against the layout (s17).
* By the own checks only: the block's Liberty against flat extracted timing
  (``make check-timing-model``, see below), the via shapes of the partitions
  and SRAMs in the block's GDS (``make handoff``, in ``partition_vias.rpt``),
  the port budgets and clock arrival through both levels (``make checks``).
* By nothing yet: the block's LEF (no level above it reads it in sign-off), the
  timing content of the partition's Liberty, the SDC files as written out, and
  the SPEF files of the set against the sign-off extraction.

Placement and pins
------------------

The block is 4,395.84 x 2,196.18 um (t17) and is delivered in R0. All pins are
on Metal3, 0.2 um wide and 1 um deep from the edge. Positions are pin centres
from the south-west corner (t17).

=========================================================  ====  ====================  ================
pins                                                       edge  y (um)                use
=========================================================  ====  ====================  ================
``rx1_valid``, ``rx1_ready``, ``rx1_data[31:0]``           west  1,160.04 to 1,215.48  antenna 1 stream
``rx0_valid``, ``rx0_ready``, ``rx0_data[31:0]``           west  1,102.92 to 1,158.36  antenna 0 stream
``clk``                                                    west  1,096.20              clock
``rst_n``                                                  west  1,089.48              reset
``rx2_valid``, ``rx2_ready``, ``rx2_data[31:0]``           west  1,032.36 to 1,087.80  antenna 2 stream
``rx3_valid``, ``rx3_ready``, ``rx3_data[31:0]``           west  975.24 to 1,030.68    antenna 3 stream
``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``         west  906.36 to 973.56      test
``test_mode``                                              west  904.68                test
``soft_data[23:0]``, ``soft_ready``, ``soft_valid``        east  1,074.36 to 1,116.36  decoder stream
=========================================================  ====  ====================  ================

The chip should place its front end against the west edge and the channel
decoder against the east edge, because the stream budgets below leave 3.2 ns
and 2.9 ns outside the block. A mirrored placement moves the pins to the
other edge.

Inside the block the partitions sit at the corners, with a 29.76 um channel
between the two north ones and between the two south ones (t17):

=============  ======  ====================  ===================
instance       orient  origin (um)           outline (um)
=============  ======  ====================  ===================
``u_branch0``  R0      (0, 1,345.68)         2,183.04 x 850.50
``u_branch1``  MY      (2,212.80, 1,345.68)  2,183.04 x 850.50
``u_branch2``  MX      (0, 0)                2,183.04 x 850.50
``u_branch3``  R180    (2,212.80, 0)         2,183.04 x 850.50
=============  ======  ====================  ===================

Keep-outs and blockages:

* The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the
  chip routes nothing over the block and places nothing on it. Signal pins
  are reached from outside the outline on Metal3.
* TopMetal2 inside the outline carries only the block's supply straps (below).
  The top routes signals up to TopMetal1 and the partitions up to Metal5.
* The block carries no halo in its abstract. Inside, the partitions keep a
  5 um halo and the SRAMs 10 um.

Supply and IR drop
------------------

The supply nets are ``VDD`` and ``VSS``. The block's pins are horizontal
TopMetal2 straps, 2.2 um wide, running from x = 0.48 to 4,395.36 um: 44
``VSS`` straps from y = 15.28 um and 43 ``VDD`` straps from y = 40.48 um, each
net at a 50.4 um pitch (t17). The chip's grid joins them on TopMetal2, with
straps of its own laid over them or at their ends on the west and east edges.

Inside, the top's grid runs on TopMetal1 and TopMetal2 and joins each
partition from TopMetal2. A partition's supply pins are vertical TopMetal1
straps, 2.2 um wide, over its full height. The plan shares the 3% static drop
as 1.5% in each partition and 1.5% in the top's grid.

=========  ==================================  ===============  ===========
level      drop, worst net                     limit            run
=========  ==================================  ===============  ===========
partition  0.57 mV (0.048%), ``VSS``           1.5%             s16
block      1.51 mV (0.126%), ``VSS``           1.5%             s17
=========  ==================================  ===============  ===========

Both are static drops at the typical corner's power of the bench's workload
test, with every supply pin shape of the level taken as an ideal source.
A chip grid that feeds the straps only at their ends adds the drop along
4.4 mm of TopMetal2, which these figures do not include.

Power
-----

Power is taken on each level's routed netlist and extraction, with the
activity of the bench's workload test (``+test=workload``, 18,982 cycles of
``clk`` at 7.14 ns, five 8PSK and six GMSK bursts with both streams at full
rate). At least 95% of the pins must be annotated.

=====================  ==============  ==============  ================
level                  slow            typical         runs
=====================  ==============  ==============  ================
``eq_branch``, each    17.92 mW        21.97 mW        e8 (s16)
``redonda_eq`` own     54.98 mW        68.42 mW        t17 (s17)
``redonda_eq`` total   126.6 mW        156.3 mW        t17, e8 (s17)
=====================  ==============  ==============  ================

The typical figures are sign-off's (s16, s17), with 100% of the pins
annotated at both levels. The slow figures come from ``make handoff-power``
on the same netlists, extraction and activity, also with 100% of the pins
annotated. Its typical figures were 21.93 mW for the partition and 67.59 mW
for the top's own cells and SRAMs, within 1.2% of sign-off's. Leakage at
slow is 0.06 mW in a partition and 0.07 mW in the top's own cells.

The block's figures include its four partitions, each counted with its own
level's figure. Glitch power is left out, since the activity comes from a
simulation without cell delays.

Clock
-----

``clk`` is the only clock, 140 MHz in ``func`` and 25 MHz in ``scan_shift``.
The block builds its own tree from the pin: the top's trunk runs along the
band to the four partition ``clk`` pins and to the top's own sinks, and each
partition has its own tree.

The figures in this section and in the two tables come from earlier
layouts of the block (t17 and t18), not from the layout to be handed off,
whose flat checks have not run yet. They show the method and the size of
each figure, and a chip team must not align its tree to them.

The block's external delays count from the mean clock arrival at the top's
own registers, which was 3.544 ns at slow, 2.334 ns at typical and 1.651 ns at
fast after the edge at ``clk`` (s17). The chip's tree meets the block by
reaching ``clk`` that much earlier than the chip registers that exchange data
with the block. The port budgets below then hold as written. The block's tree
is mostly cells, so its insertion delay at slow is 2.1 times that at fast.
Where the chip's own tree scales differently between the corners, the
difference comes out of the port budgets, so the chip must time the block's
ports at every corner with the timing model. The ``clk`` pin presents
0.0515 pF (t17's model).

The timing model carries the insertion delay at ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``, for the rising edge,
without derates or uncertainty. The chip's own derates and uncertainty apply
on top. Flat timing of the same database, taken the same way, gives the range
over every flop and SRAM clock pin of both levels:

======  ==========  ==========  ===========  ===========  ==============
corner  model min   model max   flat min     flat max     runs
======  ==========  ==========  ===========  ===========  ==============
slow    3.310 ns    2.519 ns    3.310 ns     4.129 ns     t17, s16, s17
slow    3.520 ns    4.543 ns    3.521 ns     4.543 ns     t18, s18, s20
typ     2.264 ns    2.944 ns    not timed    not timed    t18
fast    1.589 ns    2.068 ns    1.589 ns     2.068 ns     t18, s18, s20
======  ==========  ==========  ===========  ===========  ==============

On t17 the slow model's maximum was 1.61 ns short, because the timer ends
the clock tree paths at the partitions' ``clk`` pins. From t18 on, the views
stage adds each partition's own paths to the model, and both corners agree
with flat timing within 1 ps. The typical model could not be compared,
because the own flat checks have no typical corner.

The clock arrival at each partition ``clk`` pin and each SRAM clock pin, with
the 5% derates, is below.

.. include:: tables/clock_arrival.rst

Reset
-----

``rst_n`` is asserted low asynchronously and released through a two-flop
synchronizer inside the block. Every register leaves reset at the third rising
edge of ``clk`` after ``rst_n`` rises.

* ``rst_n`` must stay low for at least 4 ``clk`` cycles with the clock
  running.
* ``rst_n`` needs no timing at the chip. Inside, its assertion is bounded to
  one period from the pin to every reset pin that it reaches, and its removal
  is not timed, because the synchronizer releases it.
* In ``test_mode`` the synchronizer and the partitions' retiming registers are
  bypassed, and ``rst_n`` drives the reset pins directly. It must then be held
  high through shift.

Scan
----

Every flop is a scan flop, on 20 chains stitched by location. No chain crosses
a level, so no lock-up latch sits at a partition boundary.

========  =========================================  ===============  ==========
chains    through                                    flops            run
========  =========================================  ===============  ==========
0 to 15   chains 4b to 4b + 3 in ``u_branchb``       1,026 or 1,027   e8 (s16)
16 to 18  the top                                    1,232            t17 (s17)
19        the top                                    1,233            t17 (s17)
========  =========================================  ===============  ==========

* Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, 5,867 flops in all.
  A full load takes 1,233 shift cycles.
* Shift runs at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` high.
* In functional operation ``scan_en`` and ``test_mode`` are held low. Both are
  static in each mode and are timed as constants.
* ``make check-scan-shift`` shifts a pattern through all 20 chains on the
  routed netlists and compares every bit (s16, s17: pass).

Port budgets
------------

The block's external delays count from the mean clock arrival at its
registers (see Clock). In ``scan_shift`` every port gets half of the 40 ns
period.

====================================  ========  ========  ==================
ports                                 max (ns)  min (ns)  counted from
====================================  ========  ========  ==================
``rxN_*`` in and out                  3.2       0         mean clock arrival
``soft_*`` in and out                 2.9       0         mean clock arrival
``scan_in``, ``scan_out`` in func     0.714     0         mean clock arrival
``scan_en``, ``test_mode`` in func    3.57      0         mean clock arrival
every port in ``scan_shift``          20        0         mean clock arrival
====================================  ========  ========  ==================

Each partition's ports have a budget of their own, which must be met in all
four placements in flat timing. They concern the chip only through the
block's figures, and are given here for the partition's hand-off.

.. include:: tables/port_budgets.rst

Open items
----------

Timing of the block itself, listed in the sign-off pending list:

* Setup misses at slow by 0.219 ns in the partition (s16) and by 0.499 ns at
  the top (s17).
* Flat timing misses hold by 0.012 ns at slow on ``soft_data[12]`` against
  its output budget, and the flat tree spreads over 0.819 ns at slow against
  0.70 ns (s16, s17).
* Ten partition port-budget figures are over at slow (table above).
* The top's DRC was not run on t17. It passed on t16 (s15), with the
  partitions and SRAMs as black boxes.

The hand-off views:

* The timing model's maximum insertion delay at slow is wrong (see Clock).
* The model times ``rst_n`` as a clocked input, with a setup of -3.103 ns at
  slow and -1.431 ns at fast, where flat timing bounds its assertion by one
  period from its own launch (0.396 ns and 0.155 ns as setup figures). The
  chip times ``rst_n`` as an asynchronous input (see Reset) and not by the
  model's arc.
* Each output has one clock-to-output table, the late one, so the chip's hold
  checks behind the block's outputs see it. Flat timing's earliest arrival at
  each output lies below it by up to 50 ps at slow and 22 ps at fast
  (``soft_valid``, ``scan_out[19]``; t17, s16, s17). The chip must allow
  that much in hold at the block's outputs.
* The block's SDC sets its port drivers also while the views are written,
  where the partition's leaves them out. A model written at slow without them
  (a probe on t17, not kept) had its insertion delay and every clock-to-output
  63 ps earlier, and its input constraints moved by 33 to 40 ps. The model's
  clock figures are scalars, so they assume the slew of an ``sg13g2_buf_8``
  at ``clk`` whatever drives the pin on the chip.
* The typical-corner model, the block's LEF, the timing content of the
  partition's Liberty, the SDC files as written out and the SPEF files of the
  set are checked by nothing yet.
* The block's GDS repeats most shapes of the standard cells, the via cells and
  the SRAMs, from the way the layouts are merged when it is streamed. Merged,
  the geometry is that of each cell's own GDS (see the run record on the
  partition vias).
* The abstract obstructs all of TopMetal2, although only the supply straps use
  it inside the block.
