Redonda-EQ plan
===============

Redonda-EQ is a four-branch GSM/EDGE uplink equalizer for one base-station
block that serves two carriers on four receive antennas. Each antenna feeds a
branch partition (``eq_branch``), which buffers a timeslot of samples,
estimates its channel under both modulation hypotheses and computes branch
metrics. The top (``redonda_eq``) picks the modulation of each burst from the
four residual energies, runs the trellis on the summed metrics, traces back
and streams soft values to the channel decoder. The block is built in IHP
SG13G2 for 140 MHz (7.14 ns) at the slow corner (1.08 V, 125 C) and is signed
off flat across both levels.

The ports, the control words and every ordering rule are in the interface
note. This note covers the arithmetic, the schedule, the memories, the clock
and reset, and the physical plan.

Levels and names
----------------

=======================================  ===========================================
item                                     name
=======================================  ===========================================
top level                                ``redonda_eq``
branch partition, hardened once          ``eq_branch``, ``u_branch0`` to ``u_branch3``
clock port and SDC clock                 ``clk``
modes                                    ``func`` (7.14 ns), ``scan_shift`` (40 ns)
sizing parameter                         ``METRIC_UNITS`` in ``redonda_pkg``
=======================================  ===========================================

``METRIC_UNITS`` is a package constant, never a parameter override. Its value
must be 8, 12 or 16, because the 8-cycle loop needs at least 16 metrics a
cycle, and an elaboration check rejects any other value.

Size
----

The plan estimated 15,000 cells per partition and 14,000 at the top. The
first synthesis of the full RTL gave far more, and ``METRIC_UNITS`` stays at
8, the smallest value that keeps the loop, so the estimates were corrected
instead: 60,000 cells for the partition and 35,000 for the top's own logic.
The cell ceilings are twice these, 120,000 and 70,000.

====================================  =========  ======  ====================================
level                                 estimate   cells   synthesis run
====================================  =========  ======  ====================================
``eq_branch``, first RTL              15,000     71,957  ORFS, slow Liberty, area script
``eq_branch``, after timing rework    60,000     59,401  same
``eq_branch``, decision copies        60,000     62,632  e9
``redonda_eq``, own cells             35,000     34,625  same, partitions as black boxes
``redonda_eq``, prefix adds in ACS    35,000     40,022  t18
====================================  =========  ======  ====================================

The cells by unit in runs e9 and t18, buffers from synthesis included:

=========================  =======  ====================================================
unit                       cells    content
=========================  =======  ====================================================
8 metric units             31,664   two lanes each: select, subtract, 11-bit square
metric generator            9,424   feedback and partial tables, survivor histories
estimator                   8,679   two five-tap correlators, residual energy
table builder               6,294   h0 c_m and h1 c_k tables per burst
derotator                   5,172   both rotations of both carriers
intake, sample buffer       1,225   stream register, parser, SRAM ping-pong
ACS                        24,044   adds, radix-8 and radix-2 compares, margins
four-branch adder           6,089   16 lanes of four 12-bit metrics
modulation detector         2,648   residual sums and the compare
stream slices               2,322   four west slices and two east ones
sequencer, traceback        2,886
soft output, survivor       2,001
=========================  =======  ====================================================

The metric units hold half of the partition because each lane squares two
11-bit magnitudes every cycle. The ACS holds most of the top, since its 16
adds and the compare trees that follow them run on 24-bit path metrics.

Arithmetic
----------

This section defines every value bit-exactly. The reference model
(``model/redonda.py``) follows it line by line. Samples are signed integers,
``>>`` is an arithmetic shift (floor), and complex values are pairs of
integers (I, Q).

Symbols and training sequences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst has 148 symbols: tail 0 to 2, data 3 to 60, midamble 61 to 86, data
87 to 144, tail 145 to 147. The first sample word after a marker is symbol 0.

The 8PSK constellation is c(m) = 256 exp(j 2 pi m / 8), rounded, for m = 0 to
7:

====  ====  ====  ====  ====  ====  ====  ====  ====
m     0     1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====  ====
I     256   181   0     -181  -256  -181  0     181
Q     0     181   256   181   0     -181  -256  -181
====  ====  ====  ====  ====  ====  ====  ====  ====

Symbol index m is the symbol parameter l of 3GPP TS 45.004 (8PSK
modulation, symbol mapping, Table 1), so the constellation and the 3 pi / 8
rotation per symbol are the standard's. Bit j of symbol i is the standard's
d(3i + j), and its value for each index is:

============  ===  ===  ===  ===  ===  ===  ===  ===
m             0    1    2    3    4    5    6    7
============  ===  ===  ===  ===  ===  ===  ===  ===
d(3i)         1    0    0    0    0    1    1    1
d(3i + 1)     1    1    1    0    0    0    0    1
d(3i + 2)     1    1    0    0    1    1    0    0
============  ===  ===  ===  ===  ===  ===  ===  ===

A GMSK symbol is one bit b, with value +1 for b = 0 and
-1 for b = 1.

The training sequence of code TSC is the 26-bit normal-burst sequence of
3GPP TS 45.002, section 5.2.3, bits b(0) to b(25):

====  ==========================
TSC   b(0) ... b(25)
====  ==========================
0     00100101110000100010010111
1     00101101110111100010110111
2     01000011101110100100001110
3     01000111101101000100011110
4     00011010111001000001101011
5     01001110101100000100111010
6     10100111110110001010011111
7     11101111000100101110111100
====  ==========================

The training value is t(i) = 1 - 2 b(i), placed at symbol 61 + i. The known
symbol index x(n) is 0 for the tails (n <= 2 and n >= 145) and, in the
midamble, b(n - 61) for GMSK and 4 b(n - 61) for 8PSK.

Derotation
~~~~~~~~~~

For a sample r = (I, Q) of symbol n:

* GMSK: r j^-n. For n mod 4 = 0, 1, 2, 3 this is (I, Q), (Q, -I), (-I, -Q),
  (-Q, I).
* 8PSK: k = 3n mod 16, C = round(181 cos(2 pi k / 16)), S = round(181 sin(2 pi
  k / 16)), I' = (I C + Q S + 128) >> 8, Q' = (Q C - I S + 128) >> 8, each
  limited to -127 to 127.

The 1/sqrt(2) scale of the 8PSK rotation keeps a full-scale corner sample
(127 + j127) within 8 bits at every phase.

Channel estimate and residual
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hypothesis, with y(n) the derotated sample of the burst's carrier:

* acc(k) = sum over i = 0 to 15 of y(66 + i + k) t(5 + i), for k = 0 to 4.
* h(k) = (acc(k) + 8) >> 4, per component, which lies in -127 to 127.
* For n = 65 to 86: e(n) = y(n) - sum over k = 0 to 4 of h(k) t(n - 61 - k).
* The residual energy is E = sum over n = 65 to 86 of eI^2 + eQ^2, at most
  25,548,336, in 25 bits.

The top sums the four partitions' energies, S_G and S_P, and picks 8PSK when
2 S_P + 256 bias < S_G (signed), else GMSK. The factor 2 undoes the 1/2 that
the 8PSK rotation takes out of the energy.

Metric tables
~~~~~~~~~~~~~

With h(k) of the chosen hypothesis, the 8PSK table is, for k = 0 to 4 and
m = 0 to 7:

* hc(k, m) = ((hI cI(m) - hQ cQ(m) + 128) >> 8, (hI cQ(m) + hQ cI(m) + 128) >> 8)

which lies in -180 to 180. GMSK needs no table: its products are +h(k) and
-h(k).

Branch metrics
~~~~~~~~~~~~~~

A trellis step n adds symbol n. Every transition T of a step gets one metric:

    metric = (eI^2 + eQ^2) >> 3

an 18-bit value. Batch i of a step, lane L (0 to 2M - 1) computes transition
T = 2M i + L, and a lane with no transition gives 0.

8PSK, T = 8m + k for T < 64: from state k (symbol n-1 is c(k)) to state m
(symbol n is c(m)). With D the step's decision vector and p = D(k) the
predecessor of survivor k:

* a = r(n) - hc(0, m) - hc(1, k), with r(n) the 8PSK-derotated sample
* B(p) = hc(2, p) + hc(3, H1(p)) + hc(4, H2(p))
* e = a - B(p)

H1(p) and H2(p) are symbols n-3 and n-4 of survivor p, kept in each partition.
Before a segment's first step, H1(p) = x(n0 - 2) and H2(p) = x(n0 - 3) for
every p, with n0 the symbol before the segment. After each step, H1'(k) =
D(k) and H2'(k) = H1(D(k)) for every k. B(p) therefore depends only on the
previous steps, and the step's decision only selects it.

GMSK, T = 2m + b for T < 32: state m holds bits s(n), s(n-1), s(n-2), s(n-3)
in bits 0 to 3, and b is s(n-4). With v(bit) = +1 for 0 and -1 for 1:

* e = r(n) - sum over i = 0 to 4 of v(s(n-i)) h(i), with r(n) the
  GMSK-derotated sample

No limit is needed. The magnitude of e is at most 179.6 + 5 x 180.3, about
1,081, because a sample and every product hc(k, m) lie within a magnitude of
about 180, so the metric stays below 146,200 and fits 18 bits. The two
components can never both reach their own bound of 1,027 at once.

Trellis
~~~~~~~

Path metrics are 24 bits wide and wrap. One is smaller than another when their
difference, taken modulo 2^24, has its top bit set. The spread of the path
metrics stays below 2^23 (at most 5 x 2^20), so every comparison and
difference equals the one of exact integers. The four partitions' metrics are
added (20 bits) to give BM(T).

============  ==========  ===========  ===========================  ===============================
segment       8PSK steps  GMSK steps   start state                  end state
============  ==========  ===========  ===========================  ===============================
0             3 to 63     3 to 64      x(2)                         known at 63 (8PSK) or 64 (GMSK)
1             87 to 147   87 to 147    8PSK: x(86). GMSK: b(25),    see traceback
                                       b(24), b(23), b(22) in bits
                                       0 to 3, s(86) to s(83)
============  ==========  ===========  ===========================  ===============================

At a segment's start the start state's path metric is 0 and every other state's
is 2^20. The first step's decision vector holds x(n0 - 1) in every entry.

8PSK, for each new state m: the candidates are C(k) = PM(k) + BM(8m + k).
The winner d is the smallest, the lowest k on a tie. PM'(m) = C(d) and D(m) =
d. For each bit j of the winner, the margin is the smallest C(k) - C(d)
over the candidates k whose bit j differs from that of d, and is stored as
q(j, m) = min(margin >> 6, 15).

GMSK, for each new state m: the predecessors are k(b) = (m >> 1) + 8b, and
C(b) = PM(k(b)) + BM(2m + b). The winner is b = 0 when C(0) <= C(1). D(m) = d
and q(m) = min(abs(C(0) - C(1)) >> 8, 31).

Traceback
~~~~~~~~~

8PSK. Segment 0 starts from state x(63) at step 63, segment 1 from state 0 at
step 147. At each step n, going down, p = D(n, S). If n - 1 is a data symbol
(3 to 60 or 87 to 144), symbol n - 1 is output with soft value
(-1)^(bit j of index p) x 2 q(j, S) for j = 0 to 2, all taken at step n. Then S =
p. Segment 0 goes down to step 4, segment 1 to step 88.

GMSK. Segment 0 starts from the known state at step 64 (bits b(3), b(2),
b(1), b(0) of the midamble in bits 0 to 3). At each step n from 64 down to 7,
d = D(n, S), symbol n - 4 is output with soft value (-1)^d q(n, S), and
S = (S >> 1) + 8d. Segment 1 starts at step 147 from state 0 when
PM(0) <= PM(8), else state 8. Those are the states that agree with the tail
bits 145 to 147, and bit 3 of the start state gives symbol 144, whose soft
value is (-1)^(bit 3) min(abs(PM(0) - PM(8)) >> 8, 31). Steps 147 down to 91
then give symbols 143 down to 87 as in segment 0.

The soft values are written to the soft-output SRAM at the symbol's index and
leave in symbol order.

Trellis schedule
----------------

The trellis runs two segments per burst. The first segment's traceback runs
while the second segment advances, so only the second traceback adds to the
burst.

8PSK step, 8 units (16 lanes, 4 batches of two new states):

=======  =========  ==============================================
cycle    level      stage
=======  =========  ==============================================
0        top        decision register, drives ``surv_dec``
1        partition  ``surv_`` input register, history update
2 to 5   partition  batch 0 to 3: select B(D(k)), subtract
3 to 6   partition  square, sum, limit into the ``bm_`` register
4 to 7   top        input register
5 to 8   top        four-branch sum register
6 to 11  top        ACS: add path metric, compare, select
12       top        next decision register
=======  =========  ==============================================

The last summed metric that depends on a decision is registered 8 cycles after
it, and a step takes 12 cycles. With 12 units a step has three batches and with
16 units two, so the loop is shorter. A GMSK step needs no feedback through
the partitions. Its 32 transitions take two issue cycles and the radix-2 ACS
closes in one, so a step takes 3 cycles.

==========================================  ======  ======
burst phase, cycles                         8PSK    GMSK
==========================================  ======  ======
midamble read, estimate, residual           90      90
residual sum, modulation decision           10      10
table build                                 20      20
segment 0 forward                           732     186
segment 1 forward, or segment 0 traceback   732     195
segment 1 traceback, last soft write        260     195
total                                       1,844   696
requirement                                 1,900   800
==========================================  ======  ======

Memories
--------

============================  =====  =========  =============================================
SRAM                          count  where      use
============================  =====  =========  =============================================
RM_IHPSG13_1P_256x64_c2       8      partition  sample buffer, two per partition, by timeslot
RM_IHPSG13_1P_256x32_c2       2      top        survivors, one per segment
RM_IHPSG13_1P_256x32_c2       2      top        soft outputs, by burst
============================  =====  =========  =============================================

All are the ``_bm_bist`` variants. Sample word, one per symbol:

=======  ===============================
bits     content
=======  ===============================
15:0     carrier 0, GMSK rotation (Q, I)
31:16    carrier 0, 8PSK rotation (Q, I)
47:32    carrier 1, GMSK rotation (Q, I)
63:48    carrier 1, 8PSK rotation (Q, I)
=======  ===============================

Each field holds I in its low byte and Q in its high byte.

Survivor words, at address 4j + w (8PSK) or 3j + w (GMSK) for step j of the
segment:

* 8PSK: word 0 holds D(m) in bits 3m+2:3m. Word 1 + j holds q(j, m) in bits
  4m+3:4m.
* GMSK: the 96-bit value with D(m) in bit m and q(m) in bits 16+5m+4:16+5m is
  stored as three words, low bits first.

Soft-output word: the soft values in bits 17:0 at the symbol's address.

The SRAMs' clock-to-output is 5.15 to 5.46 ns at the slow corner, so every
SRAM output goes straight into a register placed at the macro's pin edge. The
inputs need up to 1.1 ns of hold at slow and 0.41 ns at fast, and get hold
padding budgeted per pin. A_BM is tied high, since every write is a full word,
A_DLY is tied to 1, and the BIST pins are tied inactive.

Clock, reset and test
---------------------

There is one clock. The top's tree starts at the ``clk`` pin on the west edge,
runs along the band's centreline and branches as an H to the four partition
``clk`` pins and to the top's own sinks. Each partition builds its own tree,
and its ``clk`` pin sits at the middle of its band-facing edge.

==========================================  ========
clock budget                                ns
==========================================  ========
insertion delay, any flop or SRAM pin       5.1 max
partition tree                              about 1.5
top trunk to partition pins                 about 1.5
skew within one tree                        0.35
skew between the levels                     0.15
SRAM clock offset, early                    0.2 max
total skew                                  0.7
==========================================  ========

The top aims the partition ``clk`` pins so that partition and top port
registers arrive within 0.15 ns of each other, because every partition-to-top
path is a hold risk.

The tree builder balances each gated branch on its own, and on the 4.2 mm
band the top's leaves spread over about 1 ns. The top's tree therefore gets a
second pass. Each clock gate's output is buffered, and each leaf net whose
sinks arrive more than 0.3 ns before the latest sink gets a chain of buffers
ahead of it. The budgets above hold at the slow corner, like every skew
target. The trunk to the partitions is mostly wire and their trees mostly
cells, so at the fast corner the partitions' registers arrive about 0.3 ns
before the top's. That gap is reported, and hold at the fast corner is met by
repair.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the top. The synchronizer output drives every partition's
``rst_n`` pin, and each partition retimes it in one register before its reset
tree. The top retimes it in a twin register, so both levels leave reset at the
same edge. In ``test_mode`` the synchronizer and both retiming registers are
bypassed, so shifting a chain never resets a partition. The reset's crossing
entry covers ``func``, and ``scan_shift`` has its own.

Every flop is a scan flop. Clock gates (sg13g2_slgcp_1 behind the
``clock_gate`` wrapper) gate each unit's registers, and ``scan_en`` forces them
on in shift. The ``scan_shift`` mode holds ``scan_en`` and ``test_mode`` at 1
by case analysis, and ``func`` holds them at 0. Chains are stitched by
location at each level and never cross a level, so no lockup latch sits at a
partition boundary. A partition has four chains and the top four.

Floorplan
---------

The block is a 2:1 rectangle. Two partitions sit in the north half and two in
the south, and the top's logic and SRAMs fill the central band.

::

  +---------------------------------------+----+---------------------------------------+
  | [SRAM 256x64] [SRAM 256x64]      R0   | ch | MY   [SRAM 256x64] [SRAM 256x64]      |
  |   u_branch0              loop pins -> |    | <- loop pins              u_branch1  |
  +---------------------------------------+----+---------------------------------------+
  | rx slices  cfg  sequencer  SUM ACS [surv x2]  traceback  soft  [soft x2]   out     |
  +---------------------------------------+----+---------------------------------------+
  |   u_branch2              loop pins -> |    | <- loop pins              u_branch3  |
  | [SRAM 256x64] [SRAM 256x64]      MX   | ch | R180 [SRAM 256x64] [SRAM 256x64]      |
  +---------------------------------------+----+---------------------------------------+

* The partition's core area follows from 52% starting utilization, defined
  as (standard-cell area after scan replacement + SRAM area) / core area.
* The band's area follows from the top's cells and its four SRAMs at the same
  utilization, with the cells grown by the factor that placement repair, the
  tree and hold repair add (1.43, measured on the top from placement to
  global route). A band sized for the synthesized cells alone (388 um) left
  the top's global route over capacity at the block's centre, where the
  adder's inputs from the west and east partitions cross.
* The partition's width is then solved so that the block is 2:1: with Ap the
  partition's core area, Ab the band's area and c the channel, W = 2 Wp + c,
  H = 2 Ap / Wp + Ab / W and W = 2 H. The width may not fall below the
  1,649 um (20 + 784.48 + 40 + 784.48 + 20) that the two 784.48 x 118.78 um
  SRAMs need side by side. The floorplan script prints this derivation.
* The partition came out far larger than planned (see Size), so the solved
  width, about 2,175 um, is above the SRAMs' 1,649 um, and the partition is
  about 847 um high. The block is about 4,380 x 2,190 um, with a band of
  about 496 um.
* Since RTL freeze the outline is a limit (1,860,000 um2 for the partition and
  9,660,000 um2 for the block), so the floorplan no longer solves it. The
  partition keeps the 2,183.04 x 850.50 um of run e8, and the block follows
  from it as before (4,395.84 x 2,196.18 um in run t17). The floorplan
  check holds the starting utilization to 52% within 2 points. The RTL has
  grown since the outline was solved, and the partition starts at 56.2%
  since the carry-select sums of run e10, a miss that stands in the pending
  list.
* The SRAMs sit on the block's outer edge with their pin edges facing the
  band, and the partition's logic lies between them and the band.
* All partition pins are on the band-facing edge, on Metal4. The ``surv_`` and
  ``bm_`` groups sit at the partition's inner end, so the four loop pin groups
  meet at the block's vertical centreline, where the adder and the ACS are
  placed. The mirrored placements put the same pins there.
* The partitions sit flush with the block's outer edges. The channel between
  the two north partitions, and between the two south ones, is 30 um at most.
* The survivor SRAMs sit back to back just east of the ACS, and the
  soft-output SRAMs back to back near the east edge, the two SRAMs of each
  pair two rows (7.56 um) apart across the band's centreline: abutted, their
  edge shapes break Metal2 spacing and their N-wells stand 1.66 um apart.

Power grid
----------

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
(horizontal, crossing the SRAMs' Metal4 supply pins) and TopMetal1 (vertical
straps that are also the partition's supply pins). The top routes signals up
to TopMetal1, with its grid on TopMetal1 and TopMetal2, and joins each
partition from TopMetal2 by a macro grid. The 3% static IR drop is shared as
1.5% in each partition and 1.5% at the top, since the drops add.

Timing budgets
--------------

* Functional clock 7.14 ns, setup uncertainty 0.2 ns, hold 0.05 ns, 5%
  derates early and late. Scan shift at 40 ns with the same uncertainty.
* The sample streams have 3.2 ns of external delay (min 0) in and out, and the
  decoder stream 2.9 ns (min 0), counted from the mean clock arrival at the
  registers. In ``scan_shift`` every block port gets 50% of the 40 ns period.
* Partition ports are registered on both sides. The top's part of each
  boundary path, which includes the band crossing, gets about 60% of the
  period, and the hold budget allows 0.15 ns of skew between the levels. The
  budgets are met in all four placements in flat timing.
* Long paths are broken in the RTL until placed timing at the slow corner,
  with scan flops, clock gates, OCV and uncertainty, is within about 5% of the
  period.
* Hold buffers stay under 8% of the standard-cell area at each level.
