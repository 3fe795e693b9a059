Design review
=============

The plan was reviewed before design work began, from the requirements and the
plan alone. Concrete cases were worked through both documents, and each
finding below came with its failing case. A second reading of the plan later
gave cases S1 to S4, which were taken into the specification before the RTL
was written. The plan in doc/plan.rst and doc/interface.rst carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - id
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - metric units sized by cell count break the loop
     - high
     - At 4, 6 or 7 units an 8PSK step needs 8, 6 or 5 batches, so the last summed metric lands 12, 10 or 9 cycles after its decision (limit 8) and a burst takes up to 2,272 cycles.
     - ``METRIC_UNITS`` is 8, 12 or 16, checked at elaboration. ``bm_`` and the adder are 2 x ``METRIC_UNITS`` lanes wide.
     - RTL assertions (decision to last summed metric at most 8 cycles, 8PSK step 12 cycles) in every bench run, and the burst-cycle goals
   * - R2
     - configuration lands one timeslot early
     - high
     - A training code written after timeslot T+1's marker reached the top while T's carrier 1 was still to be estimated.
     - Configuration is reported with the timeslot it belongs to and loaded when that timeslot's carrier 0 burst starts.
     - bench run ``config`` under back-pressure
   * - R3
     - branches fall out of step for good
     - medium
     - A lost marker on one branch merges two timeslots, and every later burst pairs timeslot n with n+1.
     - Markers carry a number, short and long timeslots are bad, and the sequencer releases bad and lagging timeslots.
     - bench run ``markers``, model unit tests of the release rules
   * - R4
     - reset retiming register breaks scan shift
     - medium
     - The retiming register sits in a chain, so shifting a 0 through it clears the partition.
     - The retiming register is bypassed in ``test_mode``, and the test mode has its own reset crossing entry.
     - scan shift simulation, crossings in both modes
   * - R5
     - 8PSK derotation overflows 8 bits
     - medium
     - 127 + j127 rotated to 179.6 + j0 saturates, and so do large samples at 12 of the 16 phases.
     - The 8PSK rotation is scaled by 181/256, and the 8PSK residual is doubled before the compare.
     - bench run ``corners``, model unit tests of the derotation and of the residual scale
   * - R6
     - survivor words too narrow for per-bit soft values
     - medium
     - With one margin per state, all three bits of an 8PSK symbol were reported as weak as the weakest.
     - 8PSK keeps a margin word per symbol bit and GMSK 5-bit margins. The traceback budget is 260 and 195 cycles.
     - model unit test of per-bit margins, bit-exact soft values in every bench run
   * - R7
     - early SRAM clock overspends skew
     - high
     - SRAMs clocked 0.5 ns early give 0.80 ns of skew against 0.7.
     - SRAMs are clocked with the registers, at most 0.2 ns early. Skew is split 0.35, 0.15 and 0.2 ns.
     - flat skew and insertion script, clock arrival table
   * - R8
     - SRAM input hold understated
     - low
     - A_DIN and A_BM need up to 1.11 ns of hold at slow.
     - Hold padding per pin, A_BM tied high.
     - hold at both corners, hold-buffer area script
   * - R9
     - outline mis-added
     - low
     - 3,350 um wide leaves a 52 um channel (limit 30).
     - The outline is derived in the floorplan script.
     - floorplan check script in CI
   * - R10
     - feedback indices off by one
     - low
     - B(p) dropped s(n-4), which is wrong with only h4 non-zero.
     - B(p) = h2 s(n-2) + h3 s(n-3) + h4 s(n-4).
     - model unit test with single-tap channels against a brute-force search
   * - R11
     - GMSK traceback not hidden
     - low
     - Segment 0's traceback outlasts segment 1's forward pass.
     - The schedule counts the longer of the two.
     - ``gmsk_burst_cycles`` goal
   * - S1
     - decoder cannot place a burst after a dropped timeslot
     - high
     - Timeslot 1 is dropped on all branches, and the decoder takes timeslot 2's bursts for timeslot 1.
     - The soft tag carries the timeslot number, two bits on each of a burst's first four words.
     - tag compared in every bench run, model unit test of the tag
   * - S2
     - 12-bit metric saturation lets weak branches outvote a strong one
     - high
     - Branch 0 gives 100 and 52,900 (clipped to 4,095), three faded branches outvote it, and the wrong bit wins.
     - Metrics are 18 bits after a shift by 3, which no GMSK metric reaches. Sums are 20 bits and path metrics 24.
     - model unit test with the failing case
   * - S3
     - configuration written in a dropped timeslot is lost
     - medium
     - A code written in timeslot N, which is then dropped, never takes effect.
     - Each timeslot reports the whole configuration as it stands at its close, so later timeslots inherit it.
     - bench runs ``config`` and ``config_behind``, model unit test
   * - S4
     - one lost marker blocks three antennas for a timeslot
     - medium
     - Branch 2's timeslot N is bad, and the other three hold N and N+1 and refuse samples for a whole timeslot.
     - A bad timeslot's number is released in all four partitions, including one that completes it later.
     - bench runs ``markers``, ``dropped_renamed``, ``dropped_idle``, ``dropped_queued``, ``dropped_ahead``,
       ``lost_marker_ahead``, ``lost_marker_back``, ``reset_markers``, ``numbers_differ``, ``dropped_fifth_late2``,
       ``dropped_fifth_late0``, ``dropped_held`` and ``processed_clears_list``, model unit tests

What the covering tests show so far
-----------------------------------

* The bench runs, the RTL loop assertions, the model unit tests and the
  burst-cycle goals run in CI and pass (8PSK 1,798 cycles, GMSK 650).
* R10 is only partly met. With h0 or h1 alone the 8PSK trellis agrees with
  the brute-force search, but with h2, h3 or h4 alone every survivor ties
  and the trellis decides before the tap has seen the symbol. These three
  model tests stay in as expected failures. A channel whose energy sits in a
  late tap would need a prefilter, which the plan does not have.
* R4, R7, R8 and R9 rest on the scan shift simulation, the flat skew and
  insertion script, hold at both corners and the floorplan check. The
  floorplan check runs in CI. The scan and flat checks are written and seen
  to fail on planted faults, but they have not run on a routed block yet.
