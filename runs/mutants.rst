Mutant survivors, runs s9, s11 and m1 to m5
===========================================

The sign-off mutants check passed at both levels in s9 (partition) and s11
(top), but left survivors: 7 in the partition and 8 at the top. Each was
traced from the RTL to the ports, and the bench got two additions:

- the ``boundaries`` case gained timeslot B5, a GMSK burst whose two
  candidates of the known state at step 64 fall either side of 2^21 with a
  carry out of the subtract's low half (commit bf430da);
- a new run, ``+test=reset_trellis +seed=30``, asserts the reset a drawn
  number of cycles after a burst's first soft word, without waiting for a
  stream transfer. Every seed of the ``reset`` run had reset in a burst's
  tail, since at full rate the streams only move after a release. Seed 30
  resets during the GMSK steps of timeslot 254 with a trellis step in
  flight (commit 7a93dc8).

The bench now has 11 runs; the sign-off bench check took 68 s at the top
and 96 s on the partition, build included, and every run passes at both
levels with no mutant on. The new runs were not simulated at gate level.

Mutants runs m1 (top) and m2 (partition), ``signoff run --only mutants`` on
the bench of bf430da, without ``reset_trellis``:

==========  ====================  ====================
level       s9 / s11              m1 / m2
==========  ====================  ====================
top         pass, 8 survivors     27 of 30, 16 of 20
partition   pass, 7 survivors     28 of 30, 15 of 20
==========  ====================  ====================

m1 caught top mutant 9 in ``test=boundaries`` ("soft word 985 is 00001f,
expected 000016"). ``reset_trellis`` has not run against the mutants.

Survivors as read after m1 and m2
---------------------------------

Each of these was run with extra seeds of ``reset``, ``config``,
``stalls`` and ``reset_start`` (125 seeds of ``reset`` for top 90 and 110),
and none failed. The reasons below come from reading the RTL, not from a
proof.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no port sees it
   * - top 8
     - ``u_survivor.write_remaining[2]`` stuck at 0 in ``write_remaining == 3'd1``
     - the count holds only 0 to 4, and the compare differs only at 5
   * - top 20
     - ``u_branch2.u_sample_buffer.capture_q[1]`` stuck at 1 at a clock gate
     - the gated register is read only in the cycle after a capture, so the
       extra loads cost power alone
   * - top 24
     - ``~rst_top_n`` inverted in ``soft_enable``
     - the gate differs only while the reset is asserted, when the
       asynchronous reset clears every reset register of ``u_soft`` and the
       others are written again before ``data_valid`` can rise
   * - top 90
     - ``u_sequencer.surv_valid`` is never reset
     - one stale step pulse gives a segment-0 traceback into soft slot 0,
       ended about 200 cycles after reset, and the next burst needs about
       290 cycles to reach its trellis and rewrites all 116 addresses
   * - top 91
     - the ``soft_busy`` case match inverted in the load of ``bias``
     - the extra loads fall in IDLE after reset and in the first estimation
       cycle, with the same queue head, about 100 cycles before ``bias`` is
       used
   * - top 106
     - ``!sample_residual`` stuck at 1 in an estimator accumulator
     - the accumulator changes only two cycles after the taps are loaded,
       and the next start clears it
   * - top 110
     - ``u_detector.mod_valid`` is never reset
     - a stale value lasts only until the detector's clock gate opens on the
       next burst, about 100 cycles before the decision reads it
   * - partition 9
     - ``u_metric_generator.unit_enable`` stuck at 1 at a clock gate
     - ``bm_data`` then changes only while ``bm_valid`` is low, when the top
       ignores it
   * - partition 11
     - ``test_mode`` inverted in the reset synchronizer's bypass
     - the partition leaves reset one edge early, while the top still holds
       every input idle
   * - partition 91
     - ``busy_q && last_row`` inverted in ``stage1_last``
     - open: ``est_ready`` rises early, but every table row is still written
       before it is read. The burst times fall (8PSK 1,798 to 1,794 cycles,
       GMSK 650 to 643), and the specification sets only upper limits, so no
       test from the specification sees it
   * - partition 96
     - ``bst_start`` stuck at 1 in the load of ``code_q``
     - the registers differ only between a reset and the next start, when
       they are unused
   * - partition 98
     - ``fetch_address_q == LAST_STEP`` stuck at 0 in ``fetching_q``
     - the extra reads after step 147 go to the same buffer before its
       release, and their data is never used
   * - partition 103
     - ``close_valid_pipe[1]`` stuck at 1 in the ``close_info_pipe`` capture
     - the ``est_ts_*`` outputs are equal in the valid cycle, the only one in
       which the top registers them
   * - partition 109
     - ``decide`` inverted in the load of ``psk_q``
     - ``psk_q`` is read only with ``surv_valid``, which never follows
       ``bst_decide`` or a reset at once

Sign-off run s12 ran the partition's mutants on the bench with
``reset_trellis`` (11 runs). It passed with the same 7 survivors as s9, and
gate simulation passed all 11 runs on both netlists there and at the top
(s14).

Survivors answered, runs m3 to m5
---------------------------------

The reasons in the table above came from reading the RTL. We answered each
survivor again, either with a test that fails on it or with an SBY proof that
the mutant equals the original at the ports of a miter. A proof that timed
out or ended undecided leaves its survivor open. The RTL moved during this
work (commit dc3c7a8, decision copies in the metric units and prefix adds in
the ACS), so the mutants were drawn again and some numbers shifted. Each
survivor is named below by its change, with its number in the latest run.

Bench changes
~~~~~~~~~~~~~

- ``reset_start`` used its seed nowhere, so every seed gave the same run. It
  now feeds the ``workload`` streams from power-up, with no reset before them
  and ``soft_ready`` low one cycle in four, for a drawn 0 to 4,000 cycles.
  Only then is the reset asserted, and the ``reset`` case runs and is judged
  as before. The state in which the reset lands therefore follows the seed:
  seed 5 asserts it after cycle 2,371 with 637 words taken on stream 0,
  seed 1 after cycle 1,165 with 478. The run stays ``+test=reset_start
  +seed=5``.
- ``workload`` checks every burst interval against the schedule: 1,797
  cycles for an 8PSK burst and 649 for a GMSK burst, one more for carrier 0.
  These are the RTL's own figures, not limits from the specification, and a
  change of the schedule must update them. They are the only port-visible
  effect of the table builder's early ready.

The bench check passed at both levels with the 11 runs (h1_bench_eq_branch,
78 s, and h1_bench_redonda_eq, 120 s), bench_psk_burst_cycles 1,798 and
bench_gmsk_burst_cycles 650. Gate simulation was not run on the new bench.

Proofs
~~~~~~

``make formal`` (flow/formal.mk) runs ``formal/run.py``, which rebuilds each
mutant from the RTL by one text change, renames its modules, and proves it
against the original with SBY. The kit's SRAMs are cut out, and where an SRAM
output reaches a compared signal the SRAM pins are compared instead. Clock
gates are modelled as the kit's latch gate and turned into clock enables
(``formalff -declockgate``), and undefined bits are set to zero in both
copies alike. Both copies start in the same state, with reset asserted in the
first cycle. The top's control miter also assumes that no partition reports a
third timeslot before a release, since a partition holds two. ``make
formal-controls`` replaces each change by one that the ports do see, and every
control must fail; each one did. Each proof has a time-out of 1,500 s, and a
time-out or an undecided induction is a failure of ``make formal``.

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - miter, engine
     - result
   * - ``top_write_count``
     - top 8, ``write_remaining[2]`` stuck at 0 in ``write_remaining == 3'd1``
     - survivor store, its outputs and SRAM pins; abc pdr
     - PASS, "engine_0 (abc pdr) returned PASS"; control FAIL
   * - ``top_mod_valid_reset``
     - top 110, ``u_detector.mod_valid`` never reset
     - sequencer, detector and soft store as wired in the top, every
       register compared, ``mod_valid`` while the reset is high; smtbmc z3,
       k-induction depth 4
     - PASS, "successful proof by k-induction"; control FAIL
   * - ``partition_close_report``
     - partition 105, ``close_valid_pipe[1]`` stuck at 1 in the ``est_ts_*``
       capture
     - intake, every output in every cycle, the close report while
       ``est_ts_valid`` is high; abc pdr
     - PASS; control FAIL
   * - ``partition_close_report_use``
     - the same mutant at the top
     - the top's control with free values on every partition's close report
       while its ``est_ts_valid`` is low; smtbmc z3, k-induction depth 4
     - PASS, "successful proof by k-induction"; control FAIL
   * - ``top_bias_load``
     - top 91, the WAIT_SOFT case match inverted in the load of ``bias``
     - the top's control, ``bias`` compared inside a burst; smtbmc z3
     - UNKNOWN: the base case passed to depth 4, the induction timed out at
       depth 4, and at depth 2 it failed from states that no reset reaches
       (last on a queue count of 3); the helper invariants added so far did
       not close it
   * - ``top_residual_accumulate``
     - top 106, ``!sample_residual`` stuck at 1 in an estimator accumulator
     - estimator, with a start only while it is idle, as the interface
       allows ``bst_start``; smtbmc z3, k-induction depth 2
     - TIMEOUT: abc pdr undecided after 1,500 s; k-induction with every
       register compared passed the base case to depth 2 and timed out in
       the induction step

The proofs that passed were run again on the final scripts, each with its
control, by ``formal/run.py`` as ``make formal`` and ``make formal-controls``
call it. The two close-report proofs together cover partition 105: the intake
differs only in the report outside its valid cycle, and the top, whose
sequencer alone reads the report, does not see it there. The estimator proof
rests on the interface's rule that ``bst_start`` comes only while the
partition is idle; that the top keeps the rule was not proved.

Mutants runs
~~~~~~~~~~~~

``signoff run -j 2 ... --only mutants`` on cores 8 and 9:

.. list-table::
   :header-rows: 1

   * - run
     - level, bench
     - all
     - control
     - survivors
     - time
   * - m3
     - top, bench before this change
     - 27 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - 8, 20, 24; 90, 91, 106, 110
     - 1,941 s
   * - m4
     - partition, new bench
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 16 of 20
     - 9, 11; 97, 99, 102, 105
     - 765 s
   * - m5
     - top, new bench
     - 27 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - 8, 20, 24; 90, 91, 106, 110
     - 2,648 s

m3 gave the same 7 survivors as the CI runs with ``reset_trellis``, and m5
the same 7 again: the new ``reset_start`` and the schedule check catch no
further top mutant. In m4 the table builder's early ready (91) was caught by
``test=workload``, and mutant
101 (``sample_valid`` stuck at 1 in an accumulator load) by
``test=reset_start,seed=5``. The old partition 109 (``decide`` inverted in the
load of ``psk_q``) is not in the new draw, and 102 is new.

Survivors now
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, mutant (m4, m5)
     - change
     - answer
   * - partition 91
     - ``busy_q && last_row`` inverted in ``stage1_last``
     - caught by ``test=workload`` (schedule check)
   * - top 8
     - ``write_remaining[2]`` stuck at 0 in ``write_remaining == 3'd1``
     - proved, ``top_write_count``
   * - top 110
     - ``u_detector.mod_valid`` never reset
     - proved, ``top_mod_valid_reset``
   * - partition 105 (was 103)
     - ``close_valid_pipe[1]`` stuck at 1 in the ``est_ts_*`` capture
     - proved, ``partition_close_report`` and ``partition_close_report_use``
   * - top 91
     - WAIT_SOFT case match inverted in the load of ``bias``
     - open: ``top_bias_load`` undecided
   * - top 106
     - ``!sample_residual`` stuck at 1 in an estimator accumulator
     - open: ``top_residual_accumulate`` timed out
   * - top 20
     - ``u_branch2.u_sample_buffer.capture_q[1]`` stuck at 1 at a clock gate
     - open: the proof needs the estimator's and the generator's read timing
       beside the cut SRAM, and was not written
   * - top 24
     - ``~rst_top_n`` inverted in ``soft_enable``
     - open: the soft store sees it only if the traceback writes or ends a
       burst while no soft slot is busy, which needs the trellis in the proof
   * - top 90
     - ``u_sequencer.surv_valid`` never reset
     - open: a stale pulse lasts from the reset's assertion to the next edge,
       while the partitions are in reset, but their decision registers take
       the pin without a reset, so the proof needs the partition
   * - partition 9
     - ``u_metric_generator.unit_enable`` stuck at 1 at a clock gate
     - open: ``bm_data`` changes while ``bm_valid`` is low, which the
       partition's ports show and the top's adder and ACS must be proved to
       ignore
   * - partition 11
     - ``test_mode`` inverted in the reset synchronizer's bypass
     - open: the partition leaves reset one edge early, seen at its ports
       only if the top drives it in that cycle
   * - partition 97 (was 96)
     - ``bst_start`` stuck at 1 in the load of ``code_q``
     - open: equal while ``cfg_code`` is held between starts, which the top
       does; not proved
   * - partition 99 (was 98)
     - ``fetch_address_q == LAST_STEP`` stuck at 0 in ``fetching_q``
     - open: the extra reads end before the next start; not proved
   * - partition 102 (new)
     - ``surv_valid`` stuck at 1 in the load of a lane's ``decision_q``
     - open: equal while ``surv_dec`` holds through a step's batches, which
       the ACS does; not proved

No test from the specification can see the open ones at the top's ports, as
far as we can tell from the RTL; each needs a proof across modules that was
not finished here.

Carry-select adders, runs m6 and m7
-----------------------------------

Commit 437599e replaced the ACS add, the metric units' differences and the
metric generator's feedback sum by carry-select adders
(``rtl/carry_select_add.sv``), so the mutants were drawn again. The bench
stayed bit-exact, and the proof ``carry_select_sum`` shows each adder equal
to the plain sum at the three widths used (its control fails).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
     - survivors, all; control
     - time
   * - m6
     - partition, 3 jobs
     - PASS
     - 11, 13; 97, 99, 102, 105
     - 206 s
   * - m7
     - top, 3 jobs
     - PASS
     - 9, 10, 22, 26; 90, 91, 106, 110
     - 945 s

The partition's survivors are those of m4 under new numbers (11 is the old 9,
``unit_enable`` stuck at 1 at a clock gate; 13 is the old 11, ``test_mode``
inverted in the reset synchronizer). At the top, 10, 22 and 26 are the old 8,
20 and 24. Top 9 is new:

- ``u_branch0.g_unit[6].u_metric_unit.g_lane[1].g_part[0].u_negated.sum[9]``
  stuck at 0, the 512 bit of a lane's negative error magnitude.

We tried to kill it with a bench case of two 8PSK carriers whose samples were
chosen step by step for the largest errors of both signs. Every partition,
lane and part saw errors of 256 or more of each sign, but the widest in that
lane were 278 (negative) and 386 (positive), and the case ran clean with the
bit forced to 0 (it failed with the bit forced to 1). The case was not kept,
since it killed neither this mutant nor the 256-bit version of it.

The reason is a bound, found by reasoning and not by proof. Each tap is a
correlation of midamble samples 66 to 85 with the training code, so a sum of
taps is at most the largest sample over 16 times the sum of the code's
correlation magnitudes over the symbol pattern. Over every 8PSK and GMSK
pattern and all eight codes, with the rounding of samples, taps and table
entries and the sample itself, the error magnitude stays at or under 485
(codes 1 and 3, 8PSK). Bits 9 and 10 of every lane's magnitude are therefore
never set for any input, and top 9 stays open as a survivor that no test from
the specification can kill. Its draw passes with 26 of 30 mutants caught,
exactly the check's bar.

Survivors, run m8
-----------------

We took the eleven survivors of m6 and m7 that had no answer yet, on commit
137cb21. Six are now proved equal to the original at the ports of a miter,
each proof with a control change that fails, and five stay open. No bench
case was added: none of the eleven changes the block's ports for an input
that the specification allows, as far as the proofs and the reading below
go, so a case from the specification cannot fail on it. The RTL, the bench
and the sign-off configuration did not change, and the sign-off mutants
check was not run again, so the numbers are those of m6 (partition) and m7
(top).

Proof changes
~~~~~~~~~~~~~

- ``formal/run.py`` takes a few optional keys per proof: a time-out (1,200 s
  for each new proof), ``aigsmt z3`` for the ``abc pdr`` proofs, a deeper
  base case for the control of a proof that needs only 1-induction, units
  cut out of a partition miter (``--blackboxed-module``), and Yosys commands
  ahead of the cut.
- The estimator and the top's control keep registers in arrays, which Yosys
  passes to z3 as memories. With ``memory_map`` ahead of the cut, z3 decides
  those miters in seconds instead of timing out. This, with helper
  assertions on the queue counts and the detector's valid bits, closed
  ``top_bias_load`` by 1-induction. It had first passed with abc pdr in
  734 s (m8a), but timed out at 1,200 s on a shared core (m8z).
- Where the change cannot reach the logic after a register, the miter
  compares that register instead of the output behind it: the metric units
  at ``magnitude_q``, and the estimator's residual energies at ``taps``,
  ``sample`` and the sign registers. The squares behind those registers are
  alike in both copies, and the solvers did not get through them (m8b, the
  metric units with the metric compared, smtbmc z3: base case passed,
  induction timed out at 1,200 s; m8c, the same with abc pdr: undecided when
  stopped after 14 minutes).
- A change that would need two whole partitions in one miter is split into
  a proof of the changed unit and proofs that its neighbours read the
  changed signal only where it is equal. ``partition_code_load`` cuts out
  every unit of the partition and compares what the partition's own
  registers feed them, with ``code_q`` only in the cycles in which a unit
  reads it. For the sample buffer, both copies read one model of each SRAM,
  which holds while their SRAM pins agree wherever the original reads.

Every assumption in the new miters states a rule of the interface or of the
RTL that drives the miter's pins:

.. list-table::
   :header-rows: 1

   * - miter
     - assumption
     - reason
   * - ``metric_unit_miter``
     - ``surv_dec`` changes only with ``surv_valid`` or in reset
     - the ACS loads its decision register only at the edge where the
       sequencer raises ``surv_valid``, and both are reset with the
       partitions
   * - ``metric_unit_miter``
     - no ``bst_decide`` during a step
     - the interface sends ``bst_decide`` only while the partition is idle
   * - ``estimator_miter``
     - no start between a start and its ``est_res_valid``
     - the interface sends ``bst_start`` only while the partition is idle
   * - ``partition_input_miter``
     - ``cfg_code`` holds from one ``bst_start`` to the next, except that
       reset clears it
     - the sequencer writes ``cfg_code`` only with ``bst_start``
   * - ``partition_input_miter``
     - ``bst_seg_start`` only after a ``bst_start`` since reset
     - the interface's burst sequence
   * - ``fetch_miter``
     - a start only while idle, one decide after it, steps only after
       ``est_ready``, exactly the plan's 122 (8PSK) or 123 (GMSK) of them
       and each at least its batch count after the one before
     - the interface's burst sequence and step spacing
   * - ``fetch_miter``
     - the carrier and the modulation change only with start and decide
     - the partition's input registers load them with ``start_q`` and
       ``decide_q``
   * - ``sample_buffer_miter``
     - no read of the original and write of one SRAM in the same cycle
     - a marker opens a timeslot only in an SRAM that holds no unreleased
       timeslot, and a timeslot is read only between its ``bst_start`` and
       its release

Proofs, run m8am
~~~~~~~~~~~~~~~~

Run m8am ran all seventeen proofs of ``formal/run.py`` as ``make formal``
calls it, with ``--out`` in a scratch folder, and their controls with
``--controls``, three at a time on one core each. All seventeen passed and
all seventeen controls failed. The new or changed proofs are below, with
SBY's elapsed time.

.. list-table::
   :header-rows: 1

   * - proof
     - survivor
     - miter, engine
     - m8am
   * - ``top_bias_load``
     - top 91
     - the top's control as before, with helper assertions; smtbmc z3,
       1-induction
     - PASS, 6 s; control FAIL
   * - ``top_residual_accumulate``
     - top 106
     - estimator, the pipeline flags tied to the cycle count; smtbmc z3,
       1-induction
     - PASS, 10 s; control FAIL
   * - ``partition_code_load``
     - partition 97
     - the partition with its units cut out; smtbmc z3, depth 4
     - PASS, under 1 s; control FAIL
   * - ``partition_estimator_code``
     - partition 97
     - estimator, another training code outside its start cycle; smtbmc z3,
       1-induction
     - PASS, 9 s; control FAIL
   * - ``partition_generator_code``
     - partition 97
     - metric generator, another training code outside a segment start; smtbmc
       z3, 1-induction
     - PASS, 172 s; control FAIL
   * - ``partition_decision_load``
     - partition 102
     - the eight metric units at ``magnitude_q``; abc pdr
     - PASS, 145 s; control FAIL
   * - ``top_read_capture``
     - top 22
     - sample buffer, read data compared three cycles after each request;
       smtbmc z3, depth 4
     - PASS, under 1 s; control FAIL
   * - ``partition_estimator_read``
     - top 22, partition 99
     - estimator, other read data outside the third cycle after each of its
       reads; smtbmc z3, 1-induction
     - PASS, 11 s; control FAIL
   * - ``partition_generator_read``
     - top 22, partition 99
     - metric generator, the same rule; smtbmc z3, 1-induction
     - PASS, 275 s; control FAIL
   * - ``partition_fetch_stop``
     - partition 99
     - metric generator with the burst sequence at its pins, both copies on the
       same read data, the partial sums compared in a step's batch cycles;
       smtbmc z3, 4-induction
     - PASS, 604 s; control FAIL
   * - ``partition_read_extra``
     - partition 99
     - sample buffer, the second copy with further read requests, read data
       compared three cycles after each request of the first; smtbmc z3, depth
       4
     - PASS, under 1 s; control FAIL
   * - ``partition_partial_use``
     - partition 99
     - the eight metric units, other partial sums outside a step's batch
       cycles; abc pdr
     - PASS, 182 s; control FAIL

For the estimator's read rule the magnitudes could not be compared either
(m8q, smtbmc z3: timed out at 1,200 s; m8u, abc pdr: undecided when stopped
after 20 minutes, both before ``memory_map``), so ``sample`` is compared in
its valid cycles, and the energy takes a sample's magnitude only one cycle
after ``sample_valid`` and ``sample_residual`` were both high.

Partition 99 rests on five proofs. The generator (``partition_fetch_stop``)
needs, besides the burst sequence, invariants that tie its fetch, queue and
step counts to the burst: the queue and the reads in flight hold four
samples while the fetch runs, so the queue never runs dry before the last
step, and the mutant's extra samples sit behind the original's and are taken
only by the last step's partial-sum load. The partial sums it then loads
differ until the next burst's first load, and ``partition_partial_use``
shows that the metric units do not read them there. The extra read requests
change the sample buffer's capture registers, and ``partition_read_extra``
shows that the read data is still equal wherever the original's readers take
it. That the mutant generator, like the original, takes read data only three
cycles after its own request was not proved separately: it takes it at the
same queue load, which the change does not touch.

Survivors after m8
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - survivor (m6, m7)
     - change
     - answer
     - run
   * - partition 97
     - ``bst_start`` stuck at 1 in the load of ``code_q``
     - proved, ``partition_code_load`` with ``partition_estimator_code`` and
       ``partition_generator_code``
     - m8am
   * - partition 99
     - ``fetch_address_q == LAST_STEP`` stuck at 0 in ``fetching_q``
     - proved, ``partition_fetch_stop`` with ``partition_read_extra``,
       ``partition_partial_use``, ``partition_estimator_read`` and
       ``partition_generator_read``
     - m8am
   * - partition 102
     - ``surv_valid`` stuck at 1 in the load of a lane's ``decision_q``
     - proved, ``partition_decision_load``
     - m8am
   * - top 91
     - WAIT_SOFT case match inverted in the load of ``bias``
     - proved, ``top_bias_load``
     - m8a, m8am
   * - top 106
     - ``!sample_residual`` stuck at 1 in an estimator accumulator
     - proved, ``top_residual_accumulate``
     - m8am
   * - top 22
     - ``u_branch2.u_sample_buffer.capture_q[1]`` stuck at 1 at a clock gate
     - proved, ``top_read_capture`` with ``partition_estimator_read`` and
       ``partition_generator_read``
     - m8am
   * - top 10
     - ``write_remaining[2]`` stuck at 0 in ``write_remaining == 3'd1``
     - proved before, ``top_write_count``
     - m8am
   * - partition 11
     - ``u_metric_generator.unit_enable`` stuck at 1 at a clock gate
     - open: ``bm_data`` then changes while ``bm_valid`` is low, and the
       top's adder and ACS load their data registers in every cycle behind
       valid bits, so a proof must follow those bits through the ACS, which
       was not written
     - none
   * - partition 13
     - ``test_mode`` inverted in the reset synchronizer's bypass
     - open: the partition leaves reset one edge before the top, while every
       input it sees is still idle, and a proof needs every unit of the
       partition across that edge, which was not written
     - none
   * - top 9
     - a lane's negative error magnitude, bit 9, stuck at 0
     - open: out of reach of any input by the bound of m7 (magnitudes of at
       most 485), found by reasoning. A proof needs the estimator, the table
       builder and the metric units together
     - m7
   * - top 26
     - ``~rst_top_n`` inverted in ``soft_enable``
     - open: the soft store then runs its clock in every cycle out of reset,
       which is equal only while the traceback writes and ends bursts in a
       busy slot, so a proof needs the trellis in the miter
     - none
   * - top 90
     - ``u_sequencer.surv_valid`` never reset
     - open: a step pulse held through a reset reaches the partitions as the
       reset ends, so a proof needs the partitions and the trellis together
     - none

With m8 the open survivors are partition 11 and 13 and top 9, 26 and 90.

Survivors, run m9
-----------------

We took the five survivors that m8 left open, on commit 762feb3. The RTL,
the bench, the test cases and the sign-off configuration did not change, so
no bench case was added and none was dropped. None of the five changes the
block's ports for an input that the specification allows, as far as the
proofs below go, so a case from the specification cannot fail on it.

Sign-off runs
~~~~~~~~~~~~~

``signoff run --only lock,design,bench,mutants`` on cores 12 to 14:

.. list-table::
   :header-rows: 1

   * - run
     - level, jobs
     - all
     - control
     - survivors, all; control
     - bench, mutants
   * - m9a
     - partition, 3
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 16 of 20
     - 11, 13; 97, 99, 102, 105
     - 49 s, 231 s
   * - m9b
     - top, 2
     - 26 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - 9, 10, 22, 26; 90, 91, 106, 110
     - 48 s, 1,347 s

Both passed, with the survivors of m6 and m7 under the same numbers. The
bench check takes 48 to 49 s with its build, as before this work, and CI
runs no proof.

Proof changes
~~~~~~~~~~~~~

Four miters gained a variant behind a define, and four miters are new:

- ``control_miter`` (``RELAX_SURV_VALID``) compares the sequencer's
  ``surv_valid`` in every cycle but the first of a reset.
- ``partition_input_miter`` and ``metric_unit_miter`` (``STALE_STEP``) give
  the second copy step pulses while its reset is low. ``generator_miter``
  (``DECISION_USE``) gives it other decisions outside a step pulse.
- ``metric_unit_miter`` (``UNIT_CLOCK``) runs the second copy's datapath
  clock in every cycle, and ``generator_miter`` (``UNIT_CLOCK``) checks the
  units' clock enable around each ``bm_valid``.
- ``reset_release_miter`` takes the partition with its retiming bypassed
  through one edge with the pin high and the top still in reset.
- ``metric_use_miter`` is the top's adder and ACS with other branch metrics
  whenever ``bm_valid`` is low.
- ``soft_clock_miter`` is the soft store on the mutant's clock.
  ``soft_write_miter`` is the sequencer, the adder, the ACS, the survivor
  store, the traceback and the soft store, with the interface's batch
  timing in place of the partitions.

Every assumption in the new miters states a rule of the interface, of the
RTL that drives the miter's pins, or of another proof:

.. list-table::
   :header-rows: 1

   * - miter
     - assumption
     - reason
   * - ``partition_input_miter``, ``metric_unit_miter`` (``STALE_STEP``)
     - extra step pulses only while the reset is low
     - ``top_step_reset``, and the partitions' ``rst_n`` pins fall with the
       top's reset
   * - ``reset_release_miter``
     - no valid or pulse input in the first cycle with the pin high
     - the top's own logic has not yet left reset there, through its twin
       register in functional mode and because the pin has just risen in
       test mode
   * - ``metric_use_miter``
     - one ``bm_valid`` for all four partitions
     - the top drives the four partitions alike
   * - ``soft_clock_miter``
     - ``burst_begin`` only for a slot that is not busy
     - the sequencer's WAIT_SOFT condition
   * - ``soft_clock_miter``
     - soft writes and burst ends only in the slot of a burst that has
       begun and not ended
     - ``top_soft_write``
   * - ``soft_write_miter``
     - batch i of a step at the partition pins 3 + i cycles after its pulse
     - the interface's step timing

The partition-13 mutant inverts the bypass condition of the partition's
reset synchronizer, and ``test_mode`` reaches nothing else in the
partition. The mutant with ``test_mode`` low therefore behaves as the
original with it high, and the other way round. In either mode one of the
two leaves reset one edge before the other, in the first cycle with the pin
high, and ``partition_reset_release`` shows that this edge leaves every
register that the retimed reset clears at its reset value.

Proofs
~~~~~~

Each proof ran by ``formal/run.py`` with its control, one core each, in runs
m9c (first pass), m9d (the older proofs on the four changed miters), m9e,
m9f, m9g and m9h. SBY's elapsed time is given.

.. list-table::
   :header-rows: 1

   * - proof
     - survivor
     - miter, engine
     - result
     - run
   * - ``top_step_reset``
     - top 90
     - the top's control, ``surv_valid`` compared but in a reset's first
       cycle; smtbmc z3, depth 4
     - PASS, 7 s; control FAIL
     - m9c
   * - ``partition_input_stale``
     - top 90
     - the partition's own registers, ``surv_dec_q`` compared with
       ``surv_valid_q``; smtbmc z3, depth 4
     - PASS, under 1 s; control FAIL
     - m9c
   * - ``partition_generator_decision``
     - top 90
     - metric generator, other decisions outside a step pulse; smtbmc z3,
       1-induction
     - PASS, 222 s; control FAIL
     - m9g
   * - ``partition_unit_stale``
     - top 90
     - the eight metric units at ``magnitude_q``; abc pdr
     - PASS, 119 s; control FAIL
     - m9g
   * - ``partition_reset_release``
     - partition 13
     - the partition with its retiming bypassed, every register of the
       retimed reset after the release edge; smtbmc z3, depth 3
     - PASS, 4 s; control FAIL
     - m9c
   * - ``partition_unit_clock``
     - partition 11
     - the eight metric units, ``magnitude_q`` compared after each enabled
       edge; abc pdr
     - PASS, 193 s; control FAIL
     - m9f
   * - ``partition_unit_enable``
     - partition 11
     - metric generator, the units' enable around each ``bm_valid``;
       smtbmc z3, 1-induction
     - PASS, 357 s; control FAIL
     - m9f
   * - ``partition_metric_use``
     - partition 11
     - the top's adder and ACS, every register compared in its valid
       cycles; smtbmc z3, 1-induction
     - TIMEOUT at 1,800 s in the induction step; control not run
     - m9g
   * - ``top_soft_clock``
     - top 26
     - soft store, outputs and SRAM pins; abc pdr
     - PASS, 936 s; control FAIL
     - m9f
   * - ``top_soft_write``
     - top 26
     - the top's burst control and trellis; abc pdr
     - TIMEOUT at 1,200 s, one of its two assertions proved; the control
       also timed out without a trace
     - m9g

Two earlier forms did not finish. A miter of two whole partitions with the
other units cut out and their outputs tied (m9c, smtbmc z3) timed out at
1,200 s in the induction step, so partition 11 was split into
``partition_unit_clock`` and ``partition_unit_enable``.
``partition_metric_use`` also timed out with abc pdr at 1,200 s, both with
every register compared (m9e) and with the outputs alone (m9h), and an
earlier smtbmc z3 run was stopped after about 10 minutes in its induction
step (m9c).

The eight older proofs that use the changed miters (``top_mod_valid_reset``,
``top_bias_load``, ``partition_close_report_use``, ``partition_code_load``,
``partition_decision_load``, ``partition_partial_use``,
``partition_generator_code`` and ``partition_generator_read``) passed again
in m9d and m9g, and each control failed. The other nine proofs of ``make
formal`` were not run again, since their miters did not change.

Survivors after m9
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - survivor (m9a, m9b)
     - change
     - answer
     - run
   * - top 90
     - ``u_sequencer.surv_valid`` never reset
     - proved, ``top_step_reset`` with ``partition_input_stale``,
       ``partition_generator_decision`` and ``partition_unit_stale``
     - m9c, m9g
   * - partition 13
     - ``test_mode`` inverted in the reset synchronizer's bypass
     - proved, ``partition_reset_release``
     - m9c
   * - partition 11
     - ``u_metric_generator.unit_enable`` stuck at 1 at a clock gate
     - open: ``partition_unit_clock`` and ``partition_unit_enable`` show
       ``bm_data`` equal in every ``bm_valid`` cycle and the other outputs
       untouched, but ``partition_metric_use``, that the top ignores
       ``bm_data`` outside them, timed out
     - m9f, m9g
   * - top 26
     - ``~rst_top_n`` inverted in ``soft_enable``
     - open: ``top_soft_clock`` shows the soft store equal while the
       traceback writes only in the slot of an open burst, but
       ``top_soft_write``, that it does, timed out
     - m9f, m9g
   * - top 9
     - a lane's negative error magnitude, bit 9, stuck at 0
     - open: out of reach of any input by the bound of m7, found by
       reasoning, and no proof was attempted in this run
     - none

With m9 the open survivors are partition 11 and top 9 and 26. ``make
formal`` fails while ``partition_metric_use`` and ``top_soft_write`` time
out, as it did for the open proofs of m3 to m5.

Weaknesses and what was not done:

- The metric registers sit behind the squares, so ``partition_unit_clock``
  compares ``magnitude_q``. That a metric register loads the square of the
  ``magnitude_q`` of the cycle before rests on reading the RTL.
- That ``test_mode`` reaches only the bypass, and that the top's outputs are
  idle in the first cycle with the pin high, rest on reading the RTL.
- ``top_step_reset`` covers the top's reset. That the partitions' ``rst_n``
  pins are low in the same cycle follows from the synchronizers' reset
  paths and was not proved.
- The control of ``partition_metric_use`` was not run, and that of
  ``top_soft_write`` did not fail within its time-out, so neither miter has
  been seen to fail.
- No test was written, and gate simulation and coverage were not run.

Survivors, run m10
------------------

We took the three survivors that m9 left open, on commit b9c704a. The RTL,
the bench, the test cases, the mutant draw and the sign-off configuration
did not change. Partition 11 and top 26 are now proved equal at the ports,
each new or changed proof with a control that fails. Top 9 stays open.

Sign-off runs
~~~~~~~~~~~~~

``signoff run --only lock,design,bench,mutants`` on cores 8 to 11:

.. list-table::
   :header-rows: 1

   * - run
     - level, jobs
     - all
     - control
     - survivors, all; control
     - bench, mutants
   * - m10a
     - partition, 3
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 16 of 20
     - 11, 13; 97, 99, 102, 105
     - 56 s, 260 s
   * - m10b
     - top, 4
     - 26 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - 9, 10, 22, 26; 90, 91, 106, 110
     - 35 s, 790 s

Both passed with the survivors of m9 under the same numbers. No bench case
was added, so the bench is as long as in m9. Its check took 35 to 56 s with
the build, against 48 to 49 s in m9, as the load of the machine varied.

Metric use
~~~~~~~~~~

``partition_metric_use`` compared the two copies of the top's adder and ACS
with every data register checked only in the cycles that its valid bit
marks. Its induction step did not end: z3 timed out at 1,800 s in m9g, and a
run with yices in place of z3 was stopped after 13 minutes in the same step
(m10f). Because the data registers load in every cycle, the step holds only
under their valid bits, and the solver has to show two copies of the ACS's
compare trees equal without knowing which of their inputs agree.

We replaced it with six one-step proofs on the same miter, one for each data
group that loads in every cycle: the branch metrics at the adder's pins, the
adder's input registers, its sums, the ACS candidates, the 8PSK set minima
and winners, and the GMSK differences. Each proof starts from a free state in
which the two copies agree on every register except the group's own, whose
valid bit is low, and checks every comparison of ``metric_use_miter`` one
cycle later (``mode bmc``, depth 2, with ``STEP_GROUP`` naming the group).
With all other registers equal, z3 merges the two copies, and each proof ends
within 8.5 minutes.

Together the six steps give the induction step of the old proof. Two states
that pass the comparisons differ only in data groups whose valid bits are
low. Exchanging those groups one at a time gives a chain of states in which
neighbours differ in one such group, and each proof shows that the
successors of two neighbours pass the comparisons. Passing the comparisons
is an equivalence, so the successors of the chain's two ends pass them too.
Both copies start alike, so the comparisons hold from the first cycle. This
argument is written here and is not itself checked by a tool.

The miter now takes the adder of both copies and the ACS of each copy from
defines, and every control changes both copies alike. Each control lets one
data group reach a compared register outside its valid cycles: the adder's
input valid held high, its sum valid held high, the ACS's add valid held
high, ``compare_valid`` taken from ``psk`` alone, and the select and GMSK
margin stages loading in every cycle. The old proof's control changed
neither copy, because its ``GATE_ACS`` named the unchanged ACS for the proof
and the control alike. m9 never ran it.

Soft writes
~~~~~~~~~~~

``top_soft_write`` timed out with abc pdr because its two checks are not
inductive. Whether the traceback can still write after ``burst_done``
depends on step counts held in the sequencer, the ACS and the survivor
store, and a pdr run with sequential cleanup ahead of it did not close either
(stopped after 10 minutes, m10f). ``soft_write_miter`` now follows each step
through the trellis by its age since ``surv_valid`` (an 11-bit shift
register in the miter) and asserts invariants on the sequencer's state and
step counts, the adder's and the ACS's valid bits and batch numbers, the
survivor store's step count and writes, and the traceback's pending segments
and phase. The main ones are:

- outside SEGMENT_START, STEPS and TAIL, the trellis, the survivor store and
  the traceback are idle;
- in STEPS and TAIL, the steps issued equal the steps done plus those in
  flight, and the survivor store's step count trails the steps done only by
  a GMSK capture still in the margin stage;
- a pending segment 1, a segment-1 traceback and ``burst_done`` occur only
  in TAIL, with the trellis and the survivor store idle;
- the miter's ``open_burst`` holds exactly the current slot from the cycle
  after ``burst_begin`` to ``burst_done``.

The invariants are asserted, not assumed, so a wrong one fails the proof.
smtbmc z3 proves them and both checks by k-induction at depth 3 in 10 s
(m10c). The old control, a burst begun in a busy slot, needs a full burst
from reset before it shows and was not run. The new control makes the
traceback write in its idle phase. With a base case of depth 8 it fails at
step 5 on the write check and three invariants (m10e). At depth 3 the base
case ends before the write and only the induction step failed (m10d), so
the control's depth is 8.

Proofs
~~~~~~

Each proof ran by ``formal/run.py``, one core each: the proofs in m10c, the
controls in m10d and m10e. SBY's elapsed time is given.

.. list-table::
   :header-rows: 1

   * - proof
     - survivor
     - miter, engine
     - result
     - run
   * - ``partition_metric_use_input``
     - partition 11
     - the top's adder and ACS, other branch metrics while ``bm_valid`` is
       low; smtbmc z3, one step from a free state
     - PASS, 350 s; control FAIL
     - m10c, m10d
   * - ``partition_metric_use_adder``
     - partition 11
     - as above, the adder's input registers while their valid bits are low
     - PASS, 472 s; control FAIL
     - m10c, m10d
   * - ``partition_metric_use_sum``
     - partition 11
     - as above, the adder's sums while ``sum_valid`` is low
     - PASS, 491 s; control FAIL
     - m10c, m10d
   * - ``partition_metric_use_candidate``
     - partition 11
     - as above, the ACS candidates while ``add_valid`` is low
     - PASS, 149 s; control FAIL
     - m10c, m10d
   * - ``partition_metric_use_compare``
     - partition 11
     - as above, the 8PSK set minima and winners while ``compare_valid`` is
       low
     - PASS, 82 s; control FAIL
     - m10c, m10d
   * - ``partition_metric_use_gmsk``
     - partition 11
     - as above, the GMSK differences while ``gmsk_valid`` is low
     - PASS, 407 s; control FAIL
     - m10c, m10d
   * - ``top_soft_write``
     - top 26
     - the top's burst control and trellis with the burst invariants;
       smtbmc z3, depth 3
     - PASS, 10 s; control FAIL
     - m10c, m10e

The controls took 39 to 223 s. The other 25 proofs of ``formal/run.py`` have
the same SBY files as before this work, which we checked by writing both
versions for every proof and comparing them. They passed again in m10h, with
the seven proofs above, in four groups side by side on cores 8 to 11, and
their controls were not run again. ``top_soft_clock`` took 1,174 s there
against its time-out of 1,200 s (936 s in m9f).

Survivors after m10
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - survivor (m10a, m10b)
     - change
     - answer
     - run
   * - top 90
     - ``u_sequencer.surv_valid`` never reset
     - proved, ``top_step_reset`` with ``partition_input_stale``,
       ``partition_generator_decision`` and ``partition_unit_stale``
     - m9c, m9g
   * - partition 13
     - ``test_mode`` inverted in the reset synchronizer's bypass
     - proved, ``partition_reset_release``
     - m9c
   * - partition 11
     - ``u_metric_generator.unit_enable`` stuck at 1 at a clock gate
     - proved, ``partition_unit_clock`` and ``partition_unit_enable`` with
       the six ``partition_metric_use_*`` proofs
     - m9f, m10c
   * - top 26
     - ``~rst_top_n`` inverted in ``soft_enable``
     - proved, ``top_soft_clock`` with ``top_soft_write``
     - m9f, m10c
   * - top 9
     - a lane's negative error magnitude, bit 9, stuck at 0
     - open: out of reach of any input by the bound of m7, found by
       reasoning; no proof or test
     - m10g

With m10 the only open survivor is top 9. All 32 proofs of
``formal/run.py`` passed in m10h, though not by ``make formal`` itself.

For top 9 we recomputed the linear part of m7's bound for the mutant's lane
(unit 6, lane 1, the in-phase part) over all eight training codes, every
symbol of the table rows and every input sample in the intake's range
(m10g). For 8PSK the taps and table entries give at most 325.5 and the data
sample 127 more, 452.5 in all, and the rounding of samples, taps and table
entries adds at most 10.5. For GMSK the two transitions of the lane give at
most 285.8, 412.8 with the sample, and the taps' rounding at most 2.5. Both
stay below 512, but this is a calculation and not a proof. No miter was
attempted, since the bound rests on the correlation of 20 midamble samples
and would have to be carried from the sample SRAM through the estimator and
the table builder to the metric unit.

Weaknesses and what was not done:

- The step from the six one-step proofs to the induction of the old proof
  is the argument above, written and not checked by a tool.
- ``soft_write_miter`` keeps m9's assumptions: the interface's batch timing
  in place of the partitions and at most two timeslots in each queue.
  ``metric_use_miter`` keeps one ``bm_valid`` for all four partitions.
- The control of ``top_soft_write`` fails on a write in the traceback's idle
  phase, far from the end of a burst, where the invariants do their work.
  The old control was not run.
- ``top_soft_clock``, on which top 26 rests, ended 26 s before its time-out
  in m10h on a loaded machine.
- The calculation of m10g is not kept in the repository, so it cannot be
  repeated from it.
- Gate simulation and coverage were not run, and no test was written.

``make formal``
~~~~~~~~~~~~~~~

On commit f202352 we ran ``make formal`` and ``make formal-controls`` on
one core each (cores 8 and 9), beside a layout run on cores 0 to 7.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - time
   * - m10i
     - ``make formal``
     - FAIL: 31 of 32 proofs passed, ``top_soft_clock`` timed out at 1,200 s
     - 105 min 52 s
   * - m10j
     - ``make formal-controls``
     - pass: all 32 controls failed, as they must
     - 15 min 50 s
   * - m10k
     - ``formal/run.py top_soft_clock``, time-out 2,400 s
     - PASS, 1,068 s
     - 17 min 49 s

``top_soft_clock`` took 936 s in m9f, 1,174 s in m10h and over 1,200 s in
m10i, so its time-out is now 2,400 s. With it, ``make formal`` on commit
c27a81f passed on one core (m10l): all 32 proofs, in 112 min 17 s, with
``top_soft_clock`` at 1,160 s.
