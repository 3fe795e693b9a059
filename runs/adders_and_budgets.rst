Carry-select sums, free leaves and output budgets, runs e10, t19, s21 to s23
============================================================================

After s18 and s20 both levels still missed setup on carry chains. In the
partition the worst path ran from the training code register through a
fanout tree into the metric generator's feedback-table sum, and at the top
from an ACS operand select through the add into a candidate register. Both
adds had been written out as prefix sums, which synthesis's area mapping
turned back into ripple chains of 14 to 25 gates::

    -0.184 (s18)  code_q[1] -> u_metric_generator/feedback_table[64]   17 NAND stages after the table select
    -0.178 (s20)  u_acs/g_lane[1].operand_select[0] -> u_acs/candidate[356]   about 20 stages in the add

RTL (commit 437599e)
--------------------

- ``carry_select_add`` builds a sum from segments that keep their own
  hierarchy, so that synthesis cannot merge them into one chain. The ACS add
  uses three 8-bit segments, the metric units' two differences two 6-bit
  segments, and the feedback sum one row of full adders and an 11-bit carry
  select.
- At a segment start every survivor's history holds the known symbols, so
  the metric generator looks up their two table rows once for all eight
  states, instead of behind the training code's fanout tree in every state.
- The bench stayed bit-exact at both levels, the proof ``carry_select_sum``
  shows each adder equal to the plain sum at the three widths (its control
  fails), and mutants passed at both levels (m6, m7 in ``mutants.rst``).

The top's placement on e9's views no longer showed the ACS add (placed
-0.071 ns, a traceback wire path). The partition's signed-off cell count
rose from 58,610 to 64,287 (limit 120,000).

Partition, e10 and s22
----------------------

The first try of e10 missed setup by 0.388 ns after the tree. The gated
branch balance had delayed every gated branch to the latest one's mean,
but the free registers stayed early::

    clock groups: free                     791 sinks, min 1.445 mean 1.610 max 1.774 ns at slow
    clock groups: u_metric_generator/...   448 sinks, min 1.750 mean 1.872 max 1.916 ns at slow

The metric units' term registers are free and fed from the input
``surv_valid``, whose budget refers to the registers' mean, so they lost
0.32 ns in their clock alone. The tree stage now holds the first round's
target and gives each free leaf more than 0.05 ns early a chain of
sg13g2_buf_2 ahead of its driver (131 leaves, 142 stages, then 37 more),
and balances the SRAMs after that. The ECO stage took over the top's
electrical rules (``flow/electrical.tcl``), with the setup sizing first in
rounds 1 and 2: with an SRAM clock stage added ahead of it, the sizing
stopped with EST-0104 (inconsistent parasitics state).

==========================  ==================  ==================
figure, partition           e9 / s18            e10 / s22
==========================  ==================  ==================
cells (sign-off count)      58,610              64,287
placed setup, slow          -0.106 ns           -0.095 ns
setup after the tree        -0.103 ns           -0.308 ns
global route setup          -0.839 ns           -0.705 ns
before the ECO              -0.631 ns           -0.577 ns
final setup, slow (flow)    -0.184 ns           -0.084 ns, 4 endpoints
setup, sign-off             -0.184 ns, 57       -0.112 ns, 4 endpoints
hold, sign-off              +0.029 ns           +0.068 ns
skew, slow, after the tree  0.290 ns            0.293 ns
skew, slow, extracted       0.454 ns            0.410 ns
SRAMs from the flops' mean  -0.256 ns           -0.017, -0.026 ns
clock slew, typical         174.69 ps, FAIL     85.08 ps
electrical misses (ECO)     n/a                 0
==========================  ==================  ==================

s22 (``signoff run --record``, 3 jobs, 4,327 s with DRC) passed every
check but two: ``clocks`` failed only on the two pending rows for clock
slew, which nothing fails under any more and which are now removed, and
``slack`` stays open on 4 endpoints. Each runs from the input ``surv_valid``
into a term register of metric unit 3, where the last gate of the batch
select, a sg13g2_a221oi_1 (the kit's only size), drives a long wire in
0.73 ns::

    surv_valid -> g_unit[3].u_metric_unit/g_lane[0].term[7]   -0.112 ns
      g_unit[3].u_metric_unit/_3380_/Y (sg13g2_a221oi_1)   0.849 ns slew, 0.730 ns
      g_unit[3].u_metric_unit/wire31632/X (sg13g2_buf_2)             0.449 ns

The ECO stage's weak-driver rule runs before the route on estimated wires
and missed it. Repairing it now would change the partition's views and
rebuild the top, so it is left open for the next partition build.

Top, t19 (not finished)
-----------------------

t19 is the top on e10's views with the carry-select ACS add, the output
budget padding after the tree's hold repair, and the ECO's early-leaf rule
and twin clock repeaters. Its ECO stage stopped once in its first electrical
round (the first output budget cell took the name of a tree-stage budget
cell, so ``dbInst_create`` returned nothing) and was started again from the
routed database after the fix of commit 49c21ea. That second ECO had not
ended when this record was written, so t19 has no final figures, no sign-off
run and no flat checks.

===============================  ==================  ==========================
figure, top                      t18                 t19
===============================  ==================  ==========================
placed setup, slow               -0.073 ns           -0.071 ns (traceback)
setup after the tree             +0.017 ns           +0.032 ns
tree skew, slow, estimated       n/a                 0.455 ns (plan 0.35)
level gap after the tree, slow   +0.058 ns           +0.043 ns
hold buffers after the tree      n/a                 2.31% (905 budget cells)
global route setup               -0.499 ns           -1.005 ns
before the ECO                   -1.190 ns           -1.228 ns
ECO round 1, after sizing        -0.181 ns           -0.336 ns
===============================  ==================  ==========================

The output budgets held on estimated wires. After the tree's hold repair
778 top loads of partition outputs were under the floor of -0.11 ns (worst
-0.284 ns at fast), 127 after the first round of delay cells and none after
the second. On the routed, extracted wires of the ECO's first round, after
the level balance had moved the top's registers by three stages, 2 loads
were under it (worst -0.186 ns at slow)::

    output budgets: round 3, 1485 top loads of partition outputs, 0 under -0.110 ns, worst 0.097 ns at slow, -0.110 ns at fast
    eco electrical: output budgets: round 1, 1485 top loads of partition outputs, 2 under -0.110 ns, worst -0.186 ns at slow, -0.058 ns at fast

The ACS add no longer fails. At global route the worst paths run from the
sequencer's ``psk`` register to the traceback's ``write_data`` and into the
survivor store's write buffer, across the band through wire buffers, with
the launching register 0.45 ns later than the capturing one::

    -1.005  u_sequencer/psk -> u_traceback/write_data[10]   clock 4.082 ns at launch, 3.636 ns at capture

The first electrical round read the level gap at +0.266 ns and added three
stages ahead of the top, and gave the four top SRAMs one or two stages
each. No leaf was more than 0.3 ns early, so the early-leaf rule added
nothing, and the clock slew rule put nine twins beside leaf buffers of the
traceback, a west slice and the detector.
