Top placement on the long band
==============================

Run t3 placed the top at -1.607 ns on the 2:1 outline. The placer spread
the ACS over about 2.5 mm of the 4,205 x 386 um band, and the worst paths
were repeater strings of 1 to 4 mm inside the ACS, through the east stream
slices, and from the top to far partition pins.

We tried, each as a full placement of the top in a scratch folder:

=====  ==========================================================  ========  ========
run    change                                                      WNS (ns)  TNS (ns)
=====  ==========================================================  ========  ========
t3     none (committed flow at cf2b6b9)                            -1.607    -671.0
f1     fences for ACS, adder and slices                            diverged  n/a
f2     fences, loop at 65%, density 0.78                           -3.517    -284.2
f3     fences, loop at 56%                                         -2.723    -281.0
f4     fences placed by wirelength, then unfenced                  crashed   n/a
t4     no fence, start layout in a 56% box, density 0.70           -0.637    -49.9
t4b    t4 with density 0.76                                        -0.656    -55.6
t4c    t4 with a 62% box and density 0.72                          -0.843    -66.3
t4d    t4 without the start layout                                 -0.943    -86.5
=====  ==========================================================  ========  ========

Fences made the routability passes push the density inside the loop region
past 99%, and the placer diverged. A start layout without a fence, with the
ACS and adder seeded around the centreline, the slices seeded west, the
survivor SRAMs moved just west of the soft-output pair and ``test_mode``
held by case analysis in the flow, gave t4, which is now the flow.

Worst endpoints of t4::

  u_adder/sum_data          -0.64 ns   23 endpoints
  u_branch1/scan_in[1]      -0.62 ns
  u_branch3/scan_in[0]      -0.60 ns
  u_acs/candidate           -0.54 ns   180 endpoints
  east stream slices        -0.37 ns   31 endpoints
  u_sequencer               -0.31 ns   8 endpoints

The adder paths carry about 1 ns of wire from the input registers. The
``scan_in`` paths run from the last top flop of a chain to a partition's
chain input, which the functional SDC times because the partition's view
does not know they only shift. Still open: the aim of about -0.36 ns, a
better chain order at the top, and one more register slice on each east
stream. The partition-pin paths pass (``rst_n`` +0.70 ns, ``rx_`` +1.41 ns).

Run t5: the test ports
----------------------

Two of t4's causes were not in the logic at all. The flow leaves
``scan_en`` free, so that shift paths get hold repair, and placement repair
then timed it as data at 7.14 ns. Its first pass reported::

       0* |  ...  |   -2.755 |     -259.0 |    -1627.7 |   3648 | u_branch1/scan_en

so the repair spent its passes on 3,648 scan enables that no mode times at
this period. The functional SDC also gave the chain inputs half a period
outside the block, and the partitions' views cannot see that ``scan_en`` is
low, which made a chain input across the band a functional path
(``u_branch1/scan_in[1]`` at -0.62 ns).

We gave the chain ports no budget outside the block in ``func`` (shift mode
times them at 20 ns; sign-off's sdc check then asked for a maximum above 0,
and they now get a tenth of the period) and added to the flow's branch of the top SDC the same
setup exception on ``scan_en`` that the back-end stages already used.
Sign-off's modes hold ``scan_en`` by case analysis and never read that
branch.

=====  ==========================================  ========  ========
run    flow                                        WNS (ns)  TNS (ns)
=====  ==========================================  ========  ========
t4     commit 1da0d09                              -0.637    -49.9
t5     t4 with the test-port constraints           -0.043    -0.051
=====  ==========================================  ========  ========

The remaining misses of t5 are three ACS candidate registers and one
``set_min`` register, all within 43 ps. t5 placed the top on the views of
run r3.
