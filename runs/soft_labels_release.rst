8PSK bit labels and the dropped number
======================================

Two defects were found at the block's ports, and both were mended in the top
(commit 8a81add for the bit labels, and for the release rules commits
60bce55, a0353fa and 6be7a04, then the list of dropped numbers of the
commit that adds ``lost_marker_ahead``). The bench got cases that fail
before their mend: ``psk_bits``, ``dropped_renamed``, ``dropped_idle``,
``dropped_queued``, ``dropped_ahead``, ``lost_marker_ahead``,
``lost_marker_back``, ``reset_markers`` and ``numbers_differ``.

8PSK bit labels
---------------

The ACS's per-bit candidate sets and margins and the traceback's soft signs
labelled symbol index m by its Gray code, m xor (m >> 1), and the model did
the same. 3GPP TS 45.004 (8PSK modulation, symbol mapping, Table 1) gives
index 0 the bits 111 and index 3 the bits 000, so a symbol sent for 111 came
out +, +, + and one sent for 000 came out +, -, +. No output bit matched the
standard's d(3i) on more than 77% of symbols, so no reordering in a decoder
could repair it. Both units now take bit j of m from the standard's table,
and the model and the case generator follow it. The generator writes the
table out for itself, so ``psk_bits`` does not take the model's labels on
trust.

``psk_bits`` sends four timeslots of 8PSK on both carriers, five taps at
amplitude 60 to 100 and noise below one LSB, each data symbol made from three
random bits by the table. The model gives 0 bit errors of 348 in each of its
8 bursts.

::

    ERROR cycle 1982: soft word 0 is 19e430, expected 1b0890
    ERROR cycle 1983: soft word 1 is 0b0890, expected 0b0790

On the RTL before the mend all 928 words differed and 1,590 of 2,784 soft
values had the wrong sign (run b1).

Dropped number
--------------

Rule 1 (a bad oldest timeslot is released and its number dropped) was tried
before rule 2 (an oldest timeslot with the dropped number is released), and
one register held the dropped number. In ``dropped_renamed`` timeslot 4F is
processed while stream 2 closes a short 50 and a short 5A, and the other
streams close full ones, then every stream sends a new 50. The top released
stream 2's 50 and then its 5A by rule 1, which renamed the dropped number
before partitions 0, 1 and 3 had released their first 50, and then processed
50 from their first 50 and partition 2's second (116 of 116 carrier 0 words
matched that mix, run b1). Rule 2 is now tried first.

That alone did not mend the same streams with the block idle
(``dropped_idle``): stream 2's short 50 and 5A close long before the other
streams' first 50, so the register held 5A when those arrived, and the mix
was processed again (run b2, 232 of 232 words). A second bad timeslot now
waits while a partition that has neither released the dropped number nor
holds a complete timeslot remains, since that partition may still be closing
a timeslot with the dropped number. Rules 3 and 4 need a timeslot in every
partition, so nothing else is held up, and the wait ends when that stream
closes a timeslot. The model applies the same rule, and every generated case
now gives the same order when the model closes the timeslots in 50 random
interleavings (``dropped_renamed`` had been left out of that test).

A partition that holds a complete timeslot still counted as settled when
its oldest timeslot had another number, though the dropped number could be
queued behind it. In ``dropped_queued`` stream 0 loses marker 61, so its 60
turns bad at its 256th word; its short 62 then completes while partitions 1
to 3 hold a complete 61 with their first 62 still open behind it, and its
short 63 completes next. The top took 63 as the dropped number, released 61
in partitions 1 to 3 by rule 4 when stream 0's second 62 completed, and
processed 62 from their first 62 and partition 0's second (run b6). Rule 2
now also releases, in a partition that has not released the dropped number,
an oldest timeslot whose number is behind the dropped number. With rule 2
first, a partition that has not released the dropped number and holds a
complete timeslot then holds one that the number cannot follow, so the
settled test of rule 1 stands as it was. In ``dropped_queued`` the 61s and
then the first 62s of partitions 1 to 3 are released before 63 is taken,
and 62 is processed from its second transmission on all four antennas,
then 64 (run b5). Each such release sees the timeslot's number, so the case
that ends the wait (the dropped number itself) is told apart from a
timeslot behind it, and only the first marks the partition as having
released the number. The model applies the same rule, and the case gives
the same order in its 50 random interleavings.

A dropped number still to come behind a complete timeslot
--------------------------------------------------------

In ``dropped_ahead`` every stream sends empty timeslots X, X and Y (X five
ahead of R, Y one behind), then R and R + 1 in full, and stream 2 idles 60
cycles before each marker. On a0353fa's sequencer partitions 0, 1 and 3
released their X, X and Y, and then held R and R + 1 while partition 2's
first X was still to come, and the block stopped (run b12, ``ERROR cycle
18939: no transfer for 6001 cycles, 0 of 464 soft words received``).
Commit 6be7a04 let rule 2 release a bad oldest timeslot, without taking its
number, in a partition that had not released the dropped number. That case
then passed, and it passes on every sequencer since.

Dropped numbers as a list
-------------------------

Each of these mends assumed that a partition that had not released the
dropped number still held it somewhere in its queue. A partition that lost
the number's marker, or took it before a reset, never holds it. There rule 2
of 6be7a04 released every bad timeslot and every one behind the dropped
number alone, while the other partitions kept theirs.

* ``lost_marker_ahead``: stream 1 loses marker D, and stream 0's D and
  stream 1's first W are short. Partition 1 released its short W alone, W
  was never dropped, and W was processed from the first W of partitions 0, 2
  and 3 and the second of partition 1. All 464 words matched that mix (b11):

  ::

      ERROR cycle 20799: soft word 0 is d00006, expected d8a21e
      ERROR cycle 20800: soft word 1 is 00000e, expected 08a21e

* ``lost_marker_back``, the same with W three behind D: partition 1
  released its W, its second W and W + 1 alone, and the other three held D
  and W for good (b11, ``0 of 464 soft words received, stream words 472 617
  600 602 of 618 617 746 746 taken``).
* ``reset_markers``: a reset falls while stream 0 has taken marker 21 and
  streams 1 to 3 still offer theirs. Partitions 1 to 3 drop an empty 21, and
  partition 0 released its 197 alone as behind 21 (b11, 0 of 232 words).
* ``numbers_differ``: only stream 3 sends 247, and it is short. Stream 0's
  short 116 was then released there alone and never dropped, and streams 1
  to 3 held their 116 for good (the case alone on the same sequencer, 0 of
  696 words; in b11 its run ends at ``lost_marker_back`` before it).

The top now keeps the numbers of the last four bad timeslots, each with the
partitions that have released it. Rule 2 releases an oldest timeslot whose
number is listed and that its partition still owes. Rule 1 releases a bad
timeslot and lists its number at once, pushing out the oldest entry when
all four are taken. Rule 3 clears the list, and an entry also leaves once all
four partitions have released it. No rule waits, and no timeslot is released
for being behind a dropped number. The earlier cases keep passing because
every one of their bad numbers stays listed until each partition that will
complete it has released it.

We worked the rules out in the model first, against every case above, and
against random faults. The model's ``test_random_faults_never_mix`` draws
rising numbers with short, long, split, merged and foreign timeslots and a
clean tail, and checks, on the whole queues and under random arrival, that
no processed timeslot mixes transmissions or takes one that is bad on some
antenna, and that the tail is processed. The old rules fail it and every
case test named here but ``test_dropped_number_still_to_come``. In a study
outside the repository, two entries failed ``lost_marker_back`` under some
arrival orders, and three or four passed every case and 4,500 random
sequences. A scratch testbench outside the repository drove the new
sequencer alone with closes of the same kinds at random times (2,000
sequences at a fault rate of 0.15 and 1,000 each at 0.4 and 0.6, each with
two timings), and every result was one that the model gives under some
arrival order, with no mix. On 6be7a04's sequencer it reported a mix, a
stall or a result the model does not give in 165 of 248 runs (the
lost-marker cases with four values of D and 100 random sequences, each with
two timings).

Weaknesses found by reasoning and in that study, not mended:

* Where numbers repeat or step back within a few timeslots, a lost marker
  or an extra marker that leaves a full part can still pair different
  transmissions with one number, or release a good one. The number alone
  cannot tell those transmissions apart.
* A number that one partition never completes stays listed until a
  timeslot is processed, so a new transmission with that number in that
  partition is released if it comes first.
* A fifth bad number pushed the oldest out, and a partition that still owed
  that number kept its copy for rules 3 and 4. Mended in commit 71eb11e
  (see "Fifth bad number" below).
* A good timeslot with a number ahead of the others releases every timeslot
  up to it by rule 4, as the interface note states.

Runs
----

=====  ==================================================  ===========================================
run    RTL                                                 bench
=====  ==================================================  ===========================================
b1     before both mends (3ec0e9f)                         all 12 runs fail
b2     labels and rule order (8a81add)                     ``dropped_idle`` fails from its first word
b3     labels only                                         ``dropped_renamed`` and ``dropped_idle`` fail
b4     both mends (60bce55)                                15 of 15 items pass, 47 s
b5     rule 2 for timeslots behind the dropped number      15 of 15 items pass, 50 s
b6     as b5 with the sequencer of 71be004                 ``dropped_queued`` fails from its first word
b9     list of dropped numbers                             15 of 15 items pass, 34 s
b10    as b9 with the five new cases                       15 of 15 items pass, 31 s
b11    as b10 with 6be7a04's sequencer                     12 of 15; three runs fail on the new cases
b12    as b10 with a0353fa's sequencer                     12 of 15; ``dropped_ahead`` stops at 0 words
b15    defc584's sequencer with the two fifth-bad cases    both cases fail at soft word 0 (8 errors each)
b16    71eb11e, the wait in rule 1                         12 of 12 runs pass
b17    3271e20's sequencer, cases as on b16                15 of 15 items pass
b18    3271e20, with ``dropped_held``                      15 of 15 items pass, 78 s
b19    71eb11e's RTL with ``dropped_held``                 ``dropped_held`` fails at soft word 0
=====  ==================================================  ===========================================

b2 and b3 ran the three cases alone in a scratch copy. The bench allows 12
runs, so ``psk_bits`` shares a run with ``dropped_renamed`` and
``dropped_idle`` with ``ties`` and ``dropped_queued`` with ``corners``: the
second case starts after the first has drained and a reset. Since b10,
``markers`` is followed by ``dropped_ahead`` and ``lost_marker_ahead``,
``corners`` by ``dropped_queued`` and ``reset_markers``, and ``boundaries``
by ``lost_marker_back`` and ``numbers_differ``, and a run stops at its first
failing case. b6, b11 and b12 ran in scratch copies whose only change from
b5 or b10 is the sequencer.

Fifth bad number
----------------

Rule 1 shifted each new bad number into the list of four and slot 0 out,
whether or not every partition had released slot 0's number, and also when
a higher slot was free. With stream 3's first D short, D + 1 to D + 4 short
on every stream and stream L 1,000 cycles late, partition 3 released D and
D + 1 to D + 4 within about 110 cycles, before partitions 0 and 1 completed
their first D at about 150. D + 4 pushed D out while only partition 3 had
released it, the other partitions kept their first D, and rule 3 built D's
burst from their first transmission and partition 3's second one. Three bad
timeslots between the two D left the list with room, and D was processed
from its second transmission on all four.

Commit 71eb11e lets a new number take the lowest free slot, the slots above
it moving down, and makes rule 1 wait while four numbers are listed until
all four partitions hold a complete timeslot, as rules 3 and 4 do. Rule 2
is tried first, so by then every complete timeslot with the oldest number
has been released, and a partition that still owes it has passed its
timeslot without completing it where the streams carry their timeslots in
the same order. In the case above, partition 3's D + 4 waits, partitions 0
to 2 release their first D by rule 2 as each completes it, and D is
processed from its second transmission on all four, then D + 5. The model's
schedule on whole queues gives the same, so the case files come from the
model as before, and the model test of random arrival order passes on both
new cases.

The bench cases are ``dropped_fifth_late2`` (D = 128, stream 2 late) and
``dropped_fifth_late0`` (D = 25, stream 0, which carries the configuration,
late). The model tests ``test_fifth_bad_number_waits_for_complete_timeslots``
(the timed close order of both cases), ``test_full_list_makes_room_once_every_partition_holds_a_timeslot``
and ``test_freed_slot_takes_the_next_number`` fail on the model before the
mend; the last one shows that the old shift also dropped an owed number
while a slot was free. b15 and b16 were built with the sign-off bench
check's Verilator command in a scratch folder: b15 on a copy of the RTL of
defc584 ran the two new cases alone, b16 on 71eb11e ran all 12 runs of
``design.json``.

Weaknesses of the mend, found by reasoning and not tested:

* The wait in rule 1 holds the leading stream's bad timeslot, so that
  stream stops taking words until every partition holds a complete
  timeslot or the oldest number is released everywhere. A stream that
  stops for good keeps the leading stream waiting too, as it already did
  for rule 3.
* The argument that a number leaving the list is owed only by partitions
  that have passed its timeslot rests on the streams carrying the same
  timeslots in the same order. Where a number differs on one stream, or a
  lost marker merges timeslots, a full list can still let a partition keep
  a first transmission, as the first weakness above says for repeated
  numbers.

Held timeslot behind the oldest
-------------------------------

Rule 2 read only each partition's oldest timeslot. With four numbers
listed, rule 1 took slot 0's number out once every partition held a
complete timeslot, and rule 3 cleared the list, so a complete timeslot with
that number queued behind the oldest one, in a partition that had not
released it, was kept. In ``dropped_held`` (A = 179, D = 184, E = 185,
F = 199) stream 2 sends a short D and E 60 cycles ahead of the others,
stream 1 loses its first D's marker and stream 3 its C's. When partition
3's second D completes, the list holds D, E, A and B, partition 1's bad C
is released by rule 1 and D leaves the list, while partition 0 holds its
first D complete behind its C. Rule 3 then built D's burst from partition
0's first D and partitions 1 to 3's second D (b19: soft word 0 is
``10003b`` where ``100035`` was expected, 10 of 464 words before the
error limit).

Commit 3271e20 flags, when a number leaves the list by rule 1 or rule 3,
every queue entry that holds it in a partition that has not released it
(``queue_marked``), and rule 2 releases a flagged oldest timeslot without
marking the list. In the case above, partition 0's first D is released
after its C, and D is processed from its second transmission on all four,
then F. The flag looks at the two timeslots that a partition holds, so no
rule waits for more.

The outcome of this input follows the order in which the timeslots close.
On whole queues partition 0's A joins the list ahead of partition 2's D
and E, the fifth bad number pushes A out instead of D, and D is released
on all four. The interface note allows both outcomes, since neither builds
a burst from two transmissions, but the bench compares words exactly, so
the model's schedule now also closes timeslots in the order of their
cycles from each stream's start cycle, with a stream waiting while its
partition holds two, and the case files of ``dropped_held`` come from that
schedule. The random-arrival model test does not include the case: 19 of
its 50 interleavings process D and 31 release it. The model tests
``test_number_leaving_full_list_releases_held_timeslot`` (A = 179, 115,
137 and 32) and ``test_number_cleared_by_processing_releases_held_timeslot``
fail with the flag disabled in the model.

b18 and b19 are the sign-off bench check (``signoff run --only
lock,design,bench``): b19 in a scratch checkout of the head before
3271e20 with only the testbench, ``design.json`` and case files of
3271e20. The six proofs that read the sequencer pass on 3271e20 with the
new register compared in the control miter (m26) and their controls fail
(m28).

Weaknesses, found by reasoning and not tested:

* A partition that has not yet completed a number when it leaves the list
  is not waited for, and its timeslot is not flagged when it completes.
  Where the streams carry their timeslots in the same order it has passed
  the number without completing it, but a stream several timeslots behind
  with a lost marker or a differing number can still complete a first
  transmission after its number left the list.
* The wait in rule 1 still holds the leading stream's bad timeslot until
  every partition holds a complete timeslot.

