Redonda-EQ interface
====================

Redonda-EQ takes four antenna sample streams and sends one stream of soft
values to the channel decoder. Everything is synchronous to ``clk``. This
note gives what is seen at the ports of the block (``redonda_eq``) and of the
branch partition (``eq_branch``), and the outcome wherever two requests meet
on one resource. The arithmetic behind the values is in the plan, under
Arithmetic.

Block ports
-----------

================  =====  =====  ==================================================
port              dir    width  use
================  =====  =====  ==================================================
``clk``           in     1      140 MHz clock
``rst_n``         in     1      reset, asserted low, asynchronous assert
``rxN_data``      in     32     sample stream of antenna N (N = 0 to 3)
``rxN_valid``     in     1      word on ``rxN_data`` is offered
``rxN_ready``     out    1      block takes the offered word at this edge
``soft_data``     out    24     soft values and tag
``soft_valid``    out    1      word on ``soft_data`` is offered
``soft_ready``    in     1      decoder takes the offered word at this edge
``scan_en``       in     1      scan shift enable
``test_mode``     in     1      test mode, reset bypass
``scan_in``       in     20     scan chain inputs
``scan_out``      out    20     scan chain outputs
================  =====  =====  ==================================================

Both streams use valid/ready. A word moves at a rising edge of ``clk`` where
valid and ready are both high. A source must hold its word and valid until the
word moves. ``rxN_ready`` and ``soft_valid`` never depend combinationally on
the other side. ``scan_en`` and ``test_mode`` are held low in functional
operation.

The four sample streams are independent. The release rules below can hold one
stream until the others deliver a timeslot, so a source must not hold back
one stream's words until another stream's word is taken.

Scan chains 4b to 4b+3 run through partition ``u_branchb`` (b = 0 to 3), and
chains 16 to 19 through the top.

Sample words
------------

Each word carries one symbol period of both carriers. Samples are signed
two's complement bytes.

=======  =====================
bits     content
=======  =====================
7:0      carrier 0, I
15:8     carrier 0, Q
23:16    carrier 1, I
31:24    carrier 1, Q
=======  =====================

A word whose bits 7:0 are 8'h80 is a control word. A sample byte of -128 in
bits 31:8 is taken as -127.

=======  ================  ========================================
bits     marker            configuration write
=======  ================  ========================================
7:0      8'h80             8'h80
15:8     8'h00             8'h01
23:16    timeslot number   register address
31:24    ignored           value
=======  ================  ========================================

A control word of any other kind (bits 15:8) is dropped. Configuration
registers:

=======  ================  =====  =======  =============================================
address  name              width  reset    use
=======  ================  =====  =======  =============================================
0        ``code0``         3      0        training sequence code of carrier 0 (value 2:0)
1        ``code1``         3      0        training sequence code of carrier 1 (value 2:0)
2        ``bias``          8      0        signed modulation decision bias (value 7:0)
=======  ================  =====  =======  =============================================

Writes to other addresses have no effect. Only writes on stream 0 take effect;
configuration words on streams 1 to 3 are dropped.

Timeslots
---------

A marker opens a timeslot with the marker's number. The sample words that
follow are the timeslot's symbols 0, 1, 2 and so on, up to the next marker.
Each antenna's partition holds two timeslots in its two sample SRAMs.

* A marker closes the open timeslot, if there is one, and opens the next one
  in the other SRAM. While that SRAM still holds a timeslot that the top has
  not released, the block still takes the marker and up to three words behind
  it (five on streams 1 and 3, which have a second stream slice). The timeslot
  that the marker closes completes when the marker reaches the partition.
  ``rxN_ready`` then stays low until the SRAM is released.
* A timeslot is bad when it closes with fewer than 148 sample words. It is
  also bad when its 256th sample word is written. It then closes at once, and
  the sample words after it up to the next marker are dropped. Configuration
  and other control words are not counted.
* Sample words that arrive while no timeslot is open (after reset, before the
  first marker) are dropped.
* Configuration writes take effect in the configuration that is reported with
  the timeslot in which they arrive. A timeslot's configuration is the whole
  configuration as it stands when the timeslot closes, so a write made in a
  timeslot that is later dropped still takes effect from the next timeslot
  that is processed.

The top processes timeslots in order and keeps the four antennas in step.
The source gives a timeslot the same number on all four streams. A number
that differs on one stream is handled by the rules as written, so a number
ahead of the others releases their timeslots up to it. A timeslot is in
process from its carrier 0 burst's start to the cycle in which its carrier 1
burst's last soft value is written. In each cycle in which no timeslot is in
process, the top applies the first of these rules that holds, trying rule 2
before rule 1. Rules 1 and 2 release one partition's timeslot at a time, the
lowest-numbered partition first.

The top keeps the numbers of up to four bad timeslots as dropped numbers,
oldest first, each with the partitions that have released it. A dropped
number leaves the list when all four partitions have released it, when rule
1 makes room for a new number, or when a timeslot is processed. A partition
holds its two oldest complete timeslots. When a number leaves the list by
rule 1 or rule 3, every complete timeslot with that number that a partition
holds and has not released is flagged for release, so no partition then
holds a complete timeslot that still owes a number no longer listed. After
reset the list is empty.

1. A partition's oldest complete timeslot is bad: it is released, and its
   number joins the list as released in that partition only. While the list
   holds four numbers, this rule waits until all four partitions hold a
   complete timeslot, and the oldest number then leaves the list.
2. A partition's oldest complete timeslot is flagged for release, or has a
   dropped number that the partition has not released: it is released. In
   the second case the partition is marked as having released that number.
   A timeslot that completes later with that number is released the same
   way, so a bad timeslot's number is released in all four partitions,
   whenever each completes it, as long as the number is listed. Where a
   number is listed twice, the older entry is marked first. A flagged
   timeslot marks no entry.
3. All four partitions hold a complete timeslot, and the four numbers are
   equal: the timeslot is processed, carrier 0 first, and released after its
   carrier 1 has finished its trellis. The list is cleared.
4. All four partitions hold a complete timeslot, and the numbers differ: every
   one whose number is behind another's is released. Number a is behind b when
   (b - a) mod 256 lies in 1 to 127. If none is behind (numbers exactly 128
   apart), all four are released.

No rule waits for a partition that may never complete a dropped number, such
as one that lost the number's marker or took it before a reset: rule 1 waits
only for every partition to hold a complete timeslot, whatever its number,
as rules 3 and 4 do. No timeslot is released because its number is behind a
dropped one. A number that one partition never completes stays listed until
it leaves the list as said above, so a new transmission with that number in
that partition is released too if it comes before then. A timeslot that
completes after its number has left the list is not flagged.

A timeslot that is released without processing gives no soft output. The
working copies of ``code0``, ``code1`` and ``bias`` are loaded from stream 0's
configuration of a timeslot when its carrier 0 burst starts, so no working
register changes while a timeslot is processed.

Soft stream
-----------

A burst is one carrier of one processed timeslot. It gives 116 words, for
symbols 3 to 60 and 87 to 144 in that order. Bursts leave in the order they
were processed.

=======  ==============================================================
bits     content
=======  ==============================================================
5:0      soft value of bit 0 of the symbol
11:6     soft value of bit 1 (8PSK), zero for GMSK
17:12    soft value of bit 2 (8PSK), zero for GMSK
18       carrier
19       modulation, 1 for 8PSK
20       first word of the burst
21       last word of the burst
23:22    timeslot number bits 2j+1:2j on word j = 0 to 3 of the burst, else zero
=======  ==============================================================

A soft value is a signed 6-bit number. Positive values mean bit 0, negative
values bit 1, and zero carries no decision. The decoder rebuilds the 8-bit
timeslot number from the first four words of each burst.

A burst does not start while the soft-output SRAM that it will write still
holds a burst that has not left. A stalled ``soft_ready`` therefore stops the
trellis, then the timeslot releases, and in the end ``rxN_ready``. Nothing
waits on a resource that waits on it.

Burst time
----------

A burst's time runs from the cycle in which the top starts its channel
estimation to the cycle in which its last soft value is written. Bursts run
one after the other, so at the ports the interval between the last soft words
of two consecutive bursts, with ``soft_ready`` high and the streams at full
rate, is the later burst's time plus a fixed sequencing overhead. That
interval must stay within 1,900 cycles for an 8PSK burst and 800 cycles for a
GMSK burst.

Reset
-----

``rst_n`` clears every control register at once, asynchronously. Its release
is taken through a two-flop synchronizer in the top, and every partition
retimes the synchronized reset in one more register. The top's own logic waits
for that register's twin, so all logic leaves reset at the same edge, three
rising edges after ``rst_n`` rises. In ``test_mode`` the synchronizer and
the retiming registers are bypassed.

* ``rst_n`` must stay low for at least 4 ``clk`` cycles. That length covers
  the synchronizer, the partition retiming register and one spare cycle. The
  datapath holds no state that a reset must clear, since every pipeline is
  qualified by a valid bit that the reset clears.
* While reset is asserted, ``rxN_ready``, ``soft_valid`` and every partition
  valid output are low. No port accepts a word while the logic behind it is in
  reset.
* A reset drops every timeslot, open or complete, every burst in progress and
  every soft word not yet taken, and sets the configuration to its reset
  values. ``rxN_ready`` first rises at the fourth rising edge after ``rst_n``
  rises, one edge after the logic leaves reset, so a word offered in the
  first cycle after the reset ends moves at the fifth edge at the earliest.
  The streams then resume at the next marker.

Partition ports
---------------

``M`` is ``METRIC_UNITS`` (8, 12 or 16). Every partition output comes from a
register, and every input goes into one.

=====================  =====  ============  =====================================================
port                   dir    width         use
=====================  =====  ============  =====================================================
``clk``                in     1             clock
``rst_n``              in     1             synchronized reset from the top
``test_mode``          in     1             test mode, reset retiming bypass
``scan_en``            in     1             scan shift enable
``scan_in``            in     4             scan chain inputs
``scan_out``           out    4             scan chain outputs
``rx_data``            in     32            sample stream
``rx_valid``           in     1
``rx_ready``           out    1
``est_ts_valid``       out    1             a timeslot closed (one-cycle pulse)
``est_ts_number``      out    8             its number
``est_ts_bad``         out    1             it is bad
``cfg_code0``          out    3             configuration of the closed timeslot
``cfg_code1``          out    3
``cfg_bias``           out    8
``bst_release``        in     1             release the oldest complete timeslot (pulse)
``bst_start``          in     1             start channel estimation (pulse)
``bst_carrier``        in     1             carrier of the burst
``cfg_code``           in     3             training code of the burst, held from ``bst_start``
``est_res_valid``      out    1             residuals ready (pulse)
``est_res_gmsk``       out    25            residual energy, GMSK hypothesis
``est_res_psk``        out    25            residual energy, 8PSK hypothesis
``bst_decide``         in     1             modulation chosen (pulse)
``bst_mod``            in     1             1 for 8PSK, valid with ``bst_decide``
``est_ready``          out    1             metric tables built (pulse)
``bst_seg_start``      in     1             a trellis segment starts (pulse)
``bst_seg``            in     1             0 before the midamble, 1 after it
``surv_valid``         in     1             one trellis step (pulse)
``surv_dec``           in     24            predecessor index of each 8PSK state, 3 bits each
``bm_valid``           out    1             a batch of metrics
``bm_data``            out    2M x 18       metric of lane L in bits 18L+17:18L
=====================  =====  ============  =====================================================

Sequence of one burst, all four partitions driven alike:

1. ``bst_start`` with ``bst_carrier`` and ``cfg_code``. The partition reads
   the oldest complete timeslot's midamble, estimates the channel under both
   hypotheses and pulses ``est_res_valid`` with the two residual energies.
2. ``bst_decide`` with ``bst_mod``. The partition builds its metric tables for
   that modulation and pulses ``est_ready``.
3. ``bst_seg_start`` with ``bst_seg``, then one ``surv_valid`` per trellis
   step, at least one cycle after ``bst_seg_start``. The partition counts
   steps from the segment's first symbol and expects exactly the plan's
   steps (8PSK 3 to 63 and 87 to 147, GMSK 3 to 64 and 87 to 147). For the
   first step of a segment ``surv_dec`` holds x(n0 - 1) in every entry.
4. A ``surv_valid`` seen at the partition's input pins in cycle t gives batch
   i of that step's metrics at the output pins in cycle t + 3 + i, with
   ``bm_valid`` high. An 8PSK step has ceil(64 / 2M) batches, a GMSK step
   ceil(32 / 2M). Steps must be at least that many cycles apart.
5. ``bst_release`` after the last step of carrier 1, or at any time for a
   timeslot that is dropped. A release names no timeslot: it always takes the
   oldest complete one.

``bst_start`` and ``bst_decide`` are sent only while the partition is idle,
and ``bst_release`` only while no estimation or step is running. The top
sends them alike to all four partitions, so the four stay in one state.
