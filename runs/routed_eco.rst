ECO on the routed wires, runs e11, e12, s24, s25 and trials kw1 to kw3
=====================================================================

Weak drivers
------------

Sign-off run s22 on e10 left the partition 0.112 ns short at slow on four
endpoints, each from the input ``surv_valid`` into a term register of metric
unit 3. The last gate of the batch select is a ``sg13g2_a221oi_1``, which the
kit has in one size only, and on the ECO stage's new wires it drove 40 fF
with a slew of 0.85 ns. The stage's weak-driver rule had run only before its
route, on the route stage's wires, where that net was shorter.

Commit 137cb21 runs the rule again in the first two rounds after the route,
after the sizing. A cell on a failing path whose output slews more than
0.3 ns at slow gets a ``sg13g2_buf_8`` beside it that takes its loads::

    round 1: 111 cells sized for setup, worst slack -0.146 ns at slow
    round 1: weak_buffer_0 (sg13g2_buf_8) takes the loads of g_unit\[3\].u_metric_unit/_3380_
             (sg13g2_a221oi_1, output slew 0.849 ns at slow, path slack -0.146 ns)
    round 1: weak_buffer_1 ... _3343_ (sg13g2_a221oi_1, output slew 1.000 ns at slow, path slack -0.085 ns)
    round 1: weak_buffer_2 ... _3336_ (sg13g2_a221oi_1, output slew 0.948 ns at slow, path slack -0.003 ns)

e11 ran the ECO on e10's route in a scratch build (6 threads). The machine
stopped during its sign-off run s24 and the top's rebuild t20, and every
result was lost, so e12 rebuilt the partition from synthesis on commit
c90c700 (8 threads). Its figures equal e11's at every stage that both
reached.

=============================  ==================  ==================
figure, partition              e10 / s22           e12
=============================  ==================  ==================
setup after the tree           -0.308 ns           -0.308 ns
global route setup             -0.705 ns           -0.705 ns
before the ECO                 -0.577 ns           -0.577 ns
repair on the route's wires    n/a                 -0.068 ns
final setup, slow (flow)       -0.084 ns           +0.041 ns
hold, fast (flow)              +0.026 ns           +0.026 ns
skew, slow, extracted          0.410 ns            0.410 ns
cells added by the rounds      n/a                 14 (4 weak-driver buffers)
electrical misses              0                   0
ECO stage time                 n/a                 2,635 s
=============================  ==================  ==================

Kept wires, trials kw1 to kw3
-----------------------------

The top's ECO stage repairs setup on the route stage's wires and then routes
every signal net again. On t19 the repair reached -0.068 ns and the new
wires read -0.336 ns after the first round's sizing. We tried to keep the
route stage's wires on every net that the edits leave alone and to route
only the others, in the router's incremental mode, as commit c90c700 did
for a level that asks for it. Each trial ran the stage on e12's route in a
scratch build, with the partition asking for kept wires (4 threads):

- kw1 kept 79,134 of 80,696 routed nets. The detailed router stopped with
  DRT-1010 (an unsupported non-orthogonal wire) on 25 kept nets, each at a
  port or an SRAM pin.
- kw2 also routed again every net on a port or a macro pin (1,070). Track
  assignment then took every net's guide from the stage's first global
  route, and the first iteration ended with 542,484 violations.
- kw3 also dropped the guides of kept nets. Track assignment took only the
  nets to be routed (21,068 wires against 482,747), but the kept wires
  themselves read as 544,236 violations (167,796 Metal2 minimum-area, 167,245
  Metal3 shorts).

Within one session, the stage's later rounds do keep wires, since the
router keeps its own state between calls. Wires read back from a database
by a new session did not serve, so commit c90c700 was withdrawn, and the
top's ECO routes every signal net again as on t19. The repair on the new
wires stays in the rounds.

Sign-off runs s25 to s27
------------------------

The machine's restart had also taken s24. s25 (3 jobs) found nothing failing
under the pending setup row, which was then removed, and was stopped there.
s26 (4 jobs) failed gate simulation on one run of 22, ``reset_start`` with
seed 5 and the simulator's third start seed::

    reset point: 2371 cycles of traffic from power-up
    [2313000] %Error: burst_sequencer.sv:429: ... timeslot queue 1 overflows

The error came before the bench's reset. With random synchronizer contents
the top's synchronized reset can be low for up to three edges at power-up
while the partitions stay unreset, and that armed the top's checks on a
state that no reset had set. Commit 089eed7 arms them after four low edges,
the port's minimum reset, in the five top units that carry checks. Only code
under ``ifndef SYNTHESIS`` changed, so the partition's netlist and the top's
did not. The partition's gate simulation then passed 22 of 22 runs, and the
top's bench 14 of 14.

s27 (6 jobs, 3,300 s) ran every check on e12's database, to which e13's is
equal in every view, and gave SIGNOFF PASS:

==========================  ==================  ==================
figure, partition           s22 (e10)           s27 (e12)
==========================  ==================  ==================
setup slack, slow           -0.112 ns           +0.041 ns
hold slack, fast            +0.026 ns           +0.026 ns
setup slack, typical        n/a                 +1.048 ns
cells (sign-off count)      64,287              64,287
clock skew, slow            0.410 ns            0.410 ns
clock slew, typical         85.08 ps            85.08 ps
power, workload, typical    25.46 mW            25.46 mW
IR drop                     0.05%               0.05%
DRC, LVS                    pass                pass
verdict                     FAIL                PASS
==========================  ==================  ==================

The plan's tree skew of 0.35 ns inside the partition is no sign-off bar and
still misses at 0.410 ns. The top is not signed off.
