First placements
================

Both levels were placed with the flow's own stages (floorplan, scan
replacement, grid, global placement with ``repair_design`` only) and timed at
the slow corner with the sign-off SDC.

Partition
---------

Run p1 placed the first partition RTL at -2.62 ns. The worst paths ran
through the estimator's residual (``sample_index[0]`` to ``error_q``, about
45 logic levels). The estimator was pipelined once more before p2.

Run p2 missed by 0.705 ns, and every one of the ten worst paths had the same
shape::

  surv_valid_q/Q            0.416
  nor2b_1, buf_8, buf_16    1.221   batch select, shared by all units
  buf_1 fanout chains       2.687   inside each metric unit
  subtract, abs             7.291   g_unit[5]...g_lane[0].magnitude_q[10]/D
  slack                    -0.705

The select of the batch came from one register and fanned out to every lane
of all eight units. In p3 each metric unit keeps its own one-hot batch
select and a copy of the decisions, loaded from the ``surv_`` pins, so the
select comes straight from a local register. The new worst path is ordinary
arithmetic, from the 8PSK table through the batch multiplexer and the
subtract (-0.221 ns).

========  ========  ========  =================================================
run       WNS (ns)  TNS (ns)  worst path
========  ========  ========  =================================================
p2        -0.705    -28.35    ``surv_valid_q`` to ``magnitude_q``
p3        -0.221    -1.18     ``psk_table`` to ``magnitude_q``
========  ========  ========  =================================================

Top
---

Run t1 missed by 1.131 ns from ``u_acs/batch[1]`` through 3.2 ns of buffer
tree into the path-metric selection and the 24-bit add into
``u_acs/candidate``. Run t2, on the next RTL, missed by 1.447 ns from
``u_acs/candidate[2]`` into ``u_acs/set_min``, the compare stage of the ACS.
Both need RTL work in the ACS.

Not checked in these runs: timing repair before the tree, hold (only a look
at the fast corner with ideal clocks, -0.21 ns at SRAM inputs, which hold
padding after the tree will cover), routing. Global placement diverged and
reverted at an overflow of 0.18 (partition) and 0.195 (top) in p2 and t2.
