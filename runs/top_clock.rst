Top clock tree on the long band
===============================

Runs c1 to c5 built the top's tree on t5's placement and run r3's partition
views, each by the clock tree stage alone. They decided how the top's tree is
balanced.

Run c1 had the tree builder's tree with the trunk and H to the partitions.
Its sinks spread over 1.05 ns at slow. Traced back from the earliest and the
latest sink of each group, the spread had three causes::

  u_gate_survivor/u_cell(sg13g2_slgcp_1 ... fo3 3.861)    <- 3.207 at its input
  clkbuf_4_12__f_clk_regs(sg13g2_buf_4 @1907,1083 fo6 3.505)
  clkbuf_leaf_86_clk_regs(sg13g2_buf_16 @1261,886 fo8 4.193)
  wire36204(sg13g2_buf_16 @1876,879 fo4 3.649)
  clkbuf_leaf_41_clk_detector(sg13g2_buf_16 @2948,875 fo5 4.255)

The survivor memory's gate cell drove its branch's first buffers 300 um away
(0.65 ns), one sg13g2_buf_4 drove a 650 um wire (0.69 ns), and the detector's
flops stretch over 1.9 mm, so one leaf hangs 1 mm behind a repeater. The
gated branches otherwise agreed within 0.16 ns of each other (group means
3.20 to 3.36 ns, survivor 4.10 ns).

=====  ======================================================  ============  ==================
run    change                                                  skew, slow    level gap, slow
=====  ======================================================  ============  ==================
c1     tree builder, trunk and H, leaf sizing                  1.046 ns      n/a
c2     gates delayed to the latest group (survivor)            1.845 ns      -0.516 ns
c3     c2 with the gates moved to their registers' centre      1.279 ns      +0.004 ns
c4     leaf nets delayed to 0.3 ns of the latest sink          1.058 ns      +0.028 ns
c5     c4 with mixed nets and SRAM offsets handled             0.485 ns      -0.002 ns
=====  ======================================================  ============  ==================

Delaying whole gated branches (c2) only followed the survivor branch's late
gate, and moving the gates (c3) did not change it, since the cause was the
gate's drive. In c4 a chain ahead of a net that also fed further tree
buffers delayed the leaves below it twice, and the latest sink moved from
3.905 to 4.808 ns in one round until such nets were left alone. c5 buffers
each gate's output, puts a chain ahead of every pure leaf that is early and a
chain beside the sinks of a mixed net, and gives an early SRAM its own chain.
Its rounds measured 0.117 ns a stage at slow, where 0.10 ns was assumed, and
the overshoot stopped the balance after one round, which left 0.485 ns. The
stop now allows 0.15 ns of growth a round.

At the fast corner the partitions' registers came 0.32 to 0.35 ns before the
top's in every run that balanced the levels at slow. The trunk is mostly
wire, whose delay changes little between corners, while the partitions'
trees are mostly cells. The level budget is held at slow, and the fast gap is
reported.

Still open after c5: hold repair after the tree cost setup (-0.199 ns after
setup repair, -1.184 ns after hold repair, 2.89% of the area in hold
buffers), with the worst path launched from a delayed leaf and captured at an
early one 0.49 ns before it.
