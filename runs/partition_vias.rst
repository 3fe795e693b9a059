Partition vias in the block's GDS
=================================

The top's DRC on t16 (s15) left four M4.d markers in its maximum rule set,
one in each partition at a 0.2 x 0.57 um Metal4 wire that ends in a via
stack. That DRC reads the partitions as black boxes, with their vias taken
out. The hand-off set carries the block's GDS with the partitions merged, so
we counted the vias that the block's GDS holds for each partition against the
partition's own GDS.

``checks/partition_vias.py`` runs at the end of ``make handoff``. It reads the
via layers from the kit's layer map (Via1 to TopVia2), flattens every via
shape under the ``eq_branch`` cell in ``redonda_eq.gds`` and in
``eq_branch.gds``, and compares the two by count and by place (the merged
regions must be equal, with nothing missing and nothing extra). It does the
same for the two SRAMs against the kit's GDS files, and counts the
placements of each cell below the block's top cell. A cell with no via, a
wrong placement count or any difference fails.

Run on t17 and e8
-----------------

Run on the hand-off set of t17 and e8 (``build/handoff/partition_vias.rpt``)::

  eq_branch: 4 placements in redonda_eq (expected 4), against build/handoff/eq_branch/eq_branch.gds
    layer          own     block  own, merged  block, merged  missing    extra
    Via1        625544   1249176       462148         462148        0        0  623632 shapes repeated
    Via2        405022    808132       357182         357182        0        0  403110 shapes repeated
    Via3        172057    343778       172057         172057        0        0  171721 shapes repeated
    Via4        124065    248130       124065         124065        0        0  124065 shapes repeated
    TopVia1      18324     36648        18324          18324        0        0  18324 shapes repeated
    TopVia2          0         0            0              0        0        0
  PASS partition vias: every placed cell holds exactly the vias of its own GDS

=====================================  ==========  =========  =======  =====
cell                                   placements  own vias   missing  extra
=====================================  ==========  =========  =======  =====
``eq_branch``                          4           1,345,012  0        0
``RM_IHPSG13_1P_256x64_c2_bm_bist``    8           310,335    0        0
``RM_IHPSG13_1P_256x32_c2_bm_bist``    4           159,331    0        0
=====================================  ==========  =========  =======  =====

Every via of each partition is in the block's GDS, at its place, in all four
placements (R0, MY, MX and R180), and so is every via of the eight partition
SRAMs and the four top SRAMs. The M4.d markers of s15 therefore come from the
black-box view that the top's DRC reads, not from vias missing in the
layout. The markers were on t16 and this count is on t17: t16's GDS was not
counted.

Repeated shapes
---------------

The block's GDS holds most shapes twice. When the block is streamed, the kit's
cell GDS, the 256x32 SRAM's GDS and the partition's GDS are read into one
layout, and a cell that two of them define (every standard cell, the via
cells, and 77 sub-cells that the two SRAM files share) gets the shapes and
instances of both. Merged, the geometry is the same, as the table shows for
the vias. Of the 77 shared SRAM sub-cells, 20 differ between the kit's two
SRAM files in shape or instance count, and take the union of both in the
block. Sign-off's LVS on s17 found no SRAM or partition that differs from its
own GDS. The repeated shapes cost file size (176 MB for the block), and a
tool that does not merge shapes before a check may count them twice. The
stream step is the flow's, and it was not changed here.

Not checked: the metal and device layers against the partition's GDS (one
probe on Metal4 of the partition found the merged regions equal), and
t16's GDS.
