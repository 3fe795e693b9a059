Mutant survivors, runs s9, s11, m1 and m2
=========================================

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

Remaining survivors
-------------------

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
