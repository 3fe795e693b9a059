8PSK bit labels and the dropped number
======================================

Two defects were found at the block's ports, and both were mended in the top
(commits 8a81add and 60bce55, and for a dropped number queued behind another
timeslot the commit that adds ``dropped_queued``). The bench got four cases
that fail before the mend: ``psk_bits``, ``dropped_renamed``,
``dropped_idle`` and ``dropped_queued``.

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
=====  ==================================================  ===========================================

b2 and b3 ran the three cases alone in a scratch copy. The bench allows 12
runs, so ``psk_bits`` shares a run with ``dropped_renamed`` and
``dropped_idle`` with ``ties`` and ``dropped_queued`` with ``corners``: the
second case starts after the first has drained and a reset. b6 ran in a
scratch copy whose only change from b5 is the sequencer.
