Outline to 2:1 and repair at placement
======================================

The first placements used a partition 1,649 um wide, set by its two SRAMs,
and 1,077 um high at 52% utilization. The block came out 3,328 x 2,612 um,
far from the required 2:1, because the partition is about four times the
planned size.

The floorplan now solves the partition's width from the areas. The top is
synthesized first with the partition as a black box, its area sets the band,
and the partition's width follows from W = 2 Wp + c, H = 2 Hp + Ab / W and
W = 2 H::

  Ap (partition core at 52%)    1,769,002 um2
  Ab (band at 52%)              1,644,459 um2
  Wp solved, on the site grid   2,087.52 um
  Hp                            858.06 um
  block                         4,204.80 x 2,101.68 um, aspect 2.0007
  band                          385.56 um, 52.7% used

Placement now runs ``repair_design`` with a 250 um wire limit, then
``repair_timing -setup`` and legalization, in two rounds. Global placement no
longer diverges once it keeps no resizer buffers below the target overflow.
Chains are stitched by location after global placement.

=============  ==========================  ==========================  =====
level          before (p2, t2)             after (p4, t3)              aim
=============  ==========================  ==========================  =====
eq_branch      -0.705 / -28.35 ns          -0.248 / -3.81 ns           met
redonda_eq     -1.447 / -304.76 ns         -1.607 / -670.98 ns         -0.36
=============  ==========================  ==========================  =====

The partition meets the aim. The top got worse, because its logic now
spreads along a band 4,205 um long and 386 um high. The ACS alone spans
about 3 mm of it, and its worst paths are repeater strings of 1 to 4 mm
(candidate to winner, the east stream slices, and the reset and test
controls to the far partitions). Raising the global placement density to
0.72 and 0.78 gave about -1.23 ns, with the partition-pin paths then the
worst, so the next runs place the ACS and the adder in a region at the
centreline.

Not checked here: hold, routing, and the top's paths inside the partitions.
