# The partitions leave the top only the band for its horizontal wires. With
# the partition's shares, the wires of the four-branch adder across the
# block's centre left 9,300 global-route cells over capacity after 15 rounds,
# and 1,300 with these. More rounds did not lower it, so the rest is left to
# the detailed router.
set metal3 0.10
set upper 0.05
set iterations 15
