Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at the slow corner in ``func`` mode with 5% derates and 0.2 ns of
uncertainty, hold is at the fast corner, and area is the synthesized
standard-cell and macro area. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - p1
     - eq_branch
     - global placement
     - -2.62
     - n/a
     - n/a
     - n/a
     - -
     - n/a
   * - p2
     - eq_branch
     - global placement
     - -0.705
     - -28.35
     - -0.21 (ideal clock)
     - 0.18 (diverged, reverted)
     - -
     - 878,695
   * - p3
     - eq_branch
     - global placement
     - -0.221
     - -1.18
     - n/a
     - n/a
     - -
     - 878,679
   * - t1
     - redonda_eq
     - global placement
     - -1.131
     - -111.16
     - n/a
     - n/a
     - -
     - n/a
   * - t2
     - redonda_eq
     - global placement
     - -1.447
     - -304.76
     - -0.21 (ideal clock)
     - 0.195 (diverged, reverted)
     - -
     - n/a
   * - p4
     - eq_branch
     - global placement, repaired
     - -0.248
     - -3.81
     - n/a
     - none (no divergence)
     - -
     - 878,679
   * - t3
     - redonda_eq
     - global placement, repaired
     - -1.607
     - -670.98
     - n/a
     - none (no divergence)
     - -
     - 764,000
   * - t4
     - redonda_eq
     - global placement, repaired, seeded
     - -0.637
     - -49.9
     - n/a
     - none
     - -
     - 764,000
   * - r2
     - eq_branch (placement of p4's flow)
     - routed and extracted (back-end trial)
     - -0.333
     - -1.12
     - -0.034
     - 0
     - 0
     - 870,723 (cells)
   * - r3
     - eq_branch (make views-eq_branch, flow of 12de4da)
     - routed, extracted, GDS and views
     - -0.780
     - -19.49
     - -0.009
     - 0
     - see final reports
     - n/a
   * - t5
     - redonda_eq (t4 with the test-port constraints)
     - global placement, repaired, seeded
     - -0.043
     - -0.051
     - n/a
     - none
     - -
     - 764,000

Run r3 gave 1.498 ns mean insertion and 0.341 ns skew at slow, 0.139 ns at
fast, with route 46 min.

Records: placement.rst, outline.rst, top_placement.rst, backend_trial.rst.
