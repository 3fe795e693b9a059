Block timing model against flat timing
======================================

The chip times the block by its Liberty model, while the own checks time it
flat through both levels. ``make check-timing-model`` (part of ``make
checks``) compares the two on the same database. ``checks/timing_model.tcl``
loads the flat session of ``checks/flat_session.tcl`` (the sign-off run's
netlists and extraction) and writes, for each mode and corner, the insertion
range at the registers and the arrival and slack at every port.
``checks/timing_model.py`` reads ``redonda_eq_CORNER.lib`` and compares, per
port group, the worst figure of the group:

* insertion at ``clk``: the earliest and the latest arrival at any flop or
  SRAM clock pin of both levels, against ``min_clock_tree_path`` and
  ``max_clock_tree_path``;
* inputs: the period less the required time at the pin against
  ``setup_rising``, and the required time of the early side against
  ``hold_rising``;
* outputs: the latest arrival at the SDC's 0.02 pF against ``rising_edge``.

A figure fails when it departs by more than 2% or 20 ps, whichever is
larger. The check also fails when the sign-off run did not time the database
that the model was written from (by the database's SHA-256), on a missing or
unread file, a missing arc or a port group without a flat figure. In
``scan_shift`` only the chain ports and the insertion delay are compared,
since the other ports hold still while shifting.

Nominal timing
--------------

The first comparison, against flat figures with the SDC's 5% derates and
uncertainty, departed on every input by the same amounts at slow: 0.46 ns on
setup and 0.28 ns on hold. Those are the derates on a 3.5 ns clock path and a
1.4 ns data path plus the 0.2 and 0.05 ns of uncertainty. With derates of 1.0
and no uncertainty in the flat session, the same figures agreed within 1 ps,
so the model is written without them. The check now takes the flat figures
that way, and the chip's own derates and uncertainty apply to the model.

Results on t17 (s17, s16)
-------------------------

``make check-timing-model`` on t17's views against s17 and s16 took 2,090 s
for the four sessions, on one core shared with other runs::

  insertion max             4.129    2.519   -1.609   0.083  clk  OVER
  setup    rst_n           0.396   -3.103   -3.499   0.020  rst_n  OVER
  FAIL timing model: 2 figures depart by more than 2% or 20 ps, in build/checks/timing_model_func_slow.rpt
  setup    rst_n           0.155   -1.431   -1.586   0.020  rst_n  OVER
  FAIL timing model: 1 figures depart by more than 2% or 20 ps, in build/checks/timing_model_func_fast.rpt
  FAIL timing model: 1 figures depart by more than 2% or 20 ps, in build/checks/timing_model_scan_shift_slow.rpt
  PASS timing model: 5 figures within 2% or 20 ps, in build/checks/timing_model_scan_shift_fast.rpt

=========================  ===============  ===============  ==================
figure                     func, slow       func, fast       result
=========================  ===============  ===============  ==================
insertion min              3.310 / 3.310    1.494 / 1.494    within 1 ps
insertion max              4.129 / 2.519    1.873 / 1.873    over at slow
setup at ``rst_n``         0.396 / -3.103   0.155 / -1.431   over
other inputs, 20 figures   within 17 ps     within 1 ps      within
outputs, 7 groups          within 76 ps     within 25 ps     within
=========================  ===============  ===============  ==================

Figures are flat / model in ns. The largest of the others are ``scan_in``
hold (17 ps, limit 46) and ``scan_out`` (76 ps at slow, limit 175).
``scan_shift`` gave the same figures for the chain ports and the insertion
delay, with the slow maximum over.

* The model's maximum insertion delay at slow, 2.519 ns, is about the arrival
  at the partitions' ``clk`` pins (2.50 to 2.53 ns midway in the clock arrival
  table), as if the partitions' trees were left out. At fast the maximum
  agrees exactly. The views are the flow's and were not changed.
* ``rst_n`` carries a ``setup_rising`` arc against the clock with its latency,
  while the block's SDC bounds it by ``set_max_delay`` of one period with
  ``-ignore_clock_latency``. The model writer does not carry that bound into
  the arc.

Failing on an older model
-------------------------

The model of t15, written in a scratch folder by the flow's ``views.tcl`` on
``build/redonda_eq_t15/final.odb``, against the same flat figures of t17::

  hold     rx2_valid       1.906    2.438   +0.532   0.038  rx2_valid  OVER
  insertion max             4.129    2.471   -1.658   0.083  clk  OVER
  insertion min             3.310    3.265   -0.045   0.066  clk
  output   rx0_ready       4.883    4.401   -0.482   0.098  rx0_ready  OVER
  setup    rx0_data       -1.354   -2.080   -0.727   0.027  rx0_data[23]  OVER
  FAIL timing model: 24 figures depart by more than 2% or 20 ps, in .../t15_func_slow.rpt

At fast 21 figures failed. Given t15's database in place of t17's, the check
stops before any figure::

  FAIL timing model: the sign-off run in build/signoff/redonda_eq/report.json did not time this
  build/redonda_eq_t15/final.odb, so the flat figures are not of the model's database

Not checked
-----------

* The typical model, because the flat session has no typical corner.
* The earliest arrival at each output, since the model has one
  clock-to-output table. It is reported beside the table and lies 11 to 50 ps
  below it at slow and 11 to 22 ps at fast.
* The hold arc of ``scan_en``, and ``test_mode``, which are constants in both
  modes.
* The partition's own Liberty, which the chip does not read.
* The port drivers that the block's SDC sets, since the model and the flat
  session both read them. A probe at slow on t17, a model written from the
  SDC without them (in a scratch folder, not kept), moved the insertion delay
  and every clock-to-output by 63 ps and the input constraints by 33 to 40
  ps.

Run s20 on t18
--------------

The views stage now adds each partition's clock tree paths to the block's
model, and the views are written without the SDC's port drivers (commit
2b6a33e); the check times flat without them too. On t18 (make checks on
s18 and s20) the insertion agrees at both corners, and two figures remain::

    insertion max             4.543    4.543   +0.000   0.091  clk
    setup    rst_n           0.346   -3.174   -3.520   0.020  rst_n  OVER
    setup    scan_in         0.936    0.889   -0.047   0.020  scan_in[5]  OVER

The ``rst_n`` arc ignores the SDC's max-delay exception, and ``scan_in[5]``
misses by 47 ps at slow in both modes. Both are listed in
``signoff/pending``.
