Clock trees across the levels, runs e9, t18 and s18
===================================================

Runs s16 and s17 put the same clock fault under four open items. In the
partition the metric units' gated branch reached its registers 0.26 ns before
the free registers that launch into them, on the worst setup path. At the top
the partitions' registers arrived 0.47 to 0.50 ns after the top's, the
survivor SRAMs 0.214 and 0.230 ns early, and the flat skew was 0.819 ns. The
level balance had met 0.06 ns on estimated wires::

    level balance: slow, partitions' registers at 3.897 ns, top's at 3.833 ns, gap +0.064 ns
    u_branch0  port registers: own 899 at 3.818 to 4.125 ns, top 467 at 3.461 to 3.737 ns, means -0.500 ns apart

Two estimates were off. The partition's insertion was taken midway between
the view's earliest and latest clock tree paths (1.389 ns at slow), while its
registers' mean in flat timing was 1.484 ns. The top's own tree came out
0.29 ns faster once extracted (mean 3.834 ns estimated, 3.544 ns extracted),
while the trunk to the partition pins agreed with its estimate (2.508 ns
against 2.525 ns).

Fixes
-----

- The partition's clock stage gives every gated branch whose mean lies more
  than 0.05 ns before the latest branch's mean a chain of buffers ahead of its
  gate (``flow/eq_branch/cts.tcl``).
- The top's level balance takes the partition's insertion as the view's
  earliest path plus the mean's offset in the partition's own clock report
  (1.461 ns for e8, against 1.484 ns flat).
- The top's ECO stage measures the level gap and the SRAM offsets on the
  routed, extracted wires in its first two electrical rounds, and adds
  stages where they are off. A test on t17's database read a gap of
  +0.426 ns, added four sg13g2_buf_16 at the clk pin and five SRAM stages,
  and left +0.054 ns before routing them.
- The RTL changes of commit dc3c7a8 (decision copies, ACS prefix sums) and
  the west blockage of the top's floorplan went into the same runs.

Partition, e9 and s18
---------------------

The gated balance aimed at the latest branch's mean again in each round, so
each round's delayed branches became the next target: the mean insertion
rose from 1.58 to 1.73 ns and the skew after the tree fell to 0.290 ns on
estimated wires. Extracted, the skew opened again to 0.454 ns, with one
sample SRAM 0.256 ns early::

    gated branches: u_unit_gate/u_cell at 1.595 ns against 1.684, 1 stages
    gated branches: u_estimator/u_gate/u_cell at 1.679 ns against 1.744, 1 stages
    slow  sinks  4156  insertion min 1.439 mean 1.694 max 1.893 ns  skew 0.454 ns

==========================  ==================  ==================
figure, partition           e8 / s16            e9 / s18
==========================  ==================  ==================
cells (sign-off count)      57,339              58,610 (limit 120,000)
placed setup, slow          -0.044 ns           -0.106 ns
setup after the tree        n/a                 -0.103 ns
global route setup          -0.862 ns           -0.839 ns
final setup, slow           -0.219 ns, 107      -0.184 ns, 57 endpoints
hold, fast                  +0.043 ns           +0.029 ns
skew, slow, extracted       0.385 ns            0.454 ns
hold buffers                1.48%               0.83%
clock slew, typical         pass                174.69 ps on 3 pins, FAIL
==========================  ==================  ==================

The metric units' select path no longer leads. The worst path now runs from
the training code register through a fanout tree into the metric
generator's feedback-table sum, a carry chain of about fourteen gates. The
decision copies sit beside their select logic, and three of their clock pins
slew 174.69 ps at typical against 150: the partition's ECO stage has no
clock slew repair. Both are listed in ``signoff/pending``.

Top, t18 and s20
----------------

The top was placed with the west blockage (-0.014 ns on the first trial
placement, -0.073 ns on e9's abstract) and its tree balanced the levels on
estimated wires to +0.058 ns. Its ECO stage first crashed in the first
electrical round (signal 11 in ``dbWire::destroy``, on a net that the setup
repair had left without a wire) and ran again with such nets skipped. On
the routed wires the rounds read::

    round 1: partitions' registers at 4.074 ns, top's at 3.631 ns, gap +0.443 ns at slow
    round 1: 4 stages of sg13g2_buf_16 (0.100 ns each) ahead of the top
    round 1: 352 cells sized for setup, worst slack -0.181 ns at slow
    round 2: partitions' registers at 4.078 ns, top's at 4.113 ns, gap -0.035 ns at slow

==========================  ==================  ==================
figure, top                 t17 / s17           t18 / s20
==========================  ==================  ==================
placed setup, slow          -0.191 ns           -0.073 ns
global route setup          -0.538 ns           -0.499 ns
setup before the ECO        -1.424 ns           -1.190 ns
final setup, slow           -0.499 ns, 208      -0.178 ns, 65 endpoints
hold, fast                  +0.031 ns           +0.023 ns
level gap, flat, means      -0.47 to -0.50 ns   +0.078 ns
survivor SRAMs, slow        0.214, 0.230 early  within 0.04 ns
top tree skew, slow         0.655 ns            1.022 ns
flat skew, slow             0.819 ns            1.022 ns
flat hold, slow / fast      -0.012 / -0.000 ns  +0.062 / +0.018 ns
port budgets over, slow     10                  667
==========================  ==================  ==================

The level balance and the SRAM offsets now hold on the extracted wires. The
flat skew grew because of four registers: the two reset synchronizer flops
at 3.573 ns, and two registers (``u_reset_retime/stage``,
``u_sequencer/table_ready[0]``) that the ECO's clock slew rule moved behind
repeaters, at 4.590 and 4.596 ns. The other 4,929 sinks lie between 3.74
and 4.29 ns.

The worst setup path is still the ACS add. The written-out prefix sum of
commit dc3c7a8 passed synthesis, but the area mapping turned it back into a
carry chain of about twenty-five gates, as the global-route report shows.
The carry-select segments with kept hierarchy that the ACS compares already
use are the next step.

With the levels aligned, the hold side of the partitions' port budgets no
longer has the 0.47 ns of slack that the late partitions gave it. The
``bm_data`` outputs reach the adder's input registers, which take the clock
0.12 ns after the top's mean, at down to -0.298 ns against the -0.150 ns
budget. Flat hold passes at both corners, so the budget's split, not the
layout, is what these figures question.

Not run on t18: the top's DRC, gate simulation, power and IR drop. The
record of this session's sign-off runs is not written to
``runs/signoff.csv``, which still holds s16.
