Partition rebuild, ECO stage and first sign-off run
===================================================

Run r3 left the partition at -0.780 ns of extracted setup. Its worst path
ran from ``psk_select_q`` through the batch select and both subtracts into
``magnitude_q``, with seven ``rebuffer`` cells strung one after another::

  g_unit[3].u_metric_unit/_5190_/Y (sg13g2_a221oi_1)   0.902 slew  0.813
  g_unit[3].u_metric_unit/rebuffer46530/X (sg13g2_buf_1)           0.147
  ... six more rebuffer cells, 0.11 to 0.13 ns each ...

Two changes followed.

* RTL: each metric lane now selects its batch term a cycle ahead, from the
  next value of the one-hot select, and registers it beside the select
  (``term``, ``active``). The subtract then starts at a register. The
  tables hold still while a trellis runs, so the result is unchanged: the
  bench passes all ten runs bit-exactly with the same burst figures
  (1,798 and 650 cycles). This is the last RTL change of the first full
  pass.
* Flow: setup repair after the first placement pass and after the tree
  inserts no buffers, since its buffering strung up to 45 ``rebuffer``
  cells on one path. An ECO stage on the routed database follows routing.

The ECO stage met several faults of the tool on a routed database, each seen
in a run:

==========================================  ==========================================
attempt                                     result
==========================================  ==========================================
incremental global route, then repair       RSZ-0074, no route to a pin
repair with only the layers set             signal 11 in addDirtyNet (pin swap)
sizing only, no global route                signal 11 in addDirtyNet (swapMaster)
placement estimates, then extracted wires   EST-0104, inconsistent parasitics
global route after the strings are removed  runs; buffering moves still crash
==========================================  ==========================================

The stage therefore removes strings of ``rebuffer`` cells first, builds the
global route, repairs setup by sizing and pin swaps, buffers weak drivers
with ``insert_buffer`` and repairs hold. Kept wires of buffered nets came
back with diagonal jogs (DRT-1010), so every signal net is routed again.

Figures, slow corner with the flow's extraction unless marked:

=================================  ==========  ===========  ==========
figure                             r3          p5/r4        r4 + e1
=================================  ==========  ===========  ==========
placed setup                       -0.248 ns   -0.569 ns    n/a
setup after the tree and repair    -0.476 ns   -1.044 ns    n/a
extracted setup                    -0.780 ns   -0.693 ns    -0.569 ns
extracted hold, fast               -0.009 ns   +0.030 ns    +0.039 ns
skew at slow                       0.341 ns    0.395 ns     0.380 ns
detailed route violations          0           0            0
=================================  ==========  ===========  ==========

The partition grew with the 368 new flops a unit set, and the solved outline
went from 2,087.52 x 858.06 um to 2,111.52 x 870.03 um, so the top was
floorplanned and placed again (t6: -0.056 ns, TNS -0.083 ns, on a
4,253.76 x 2,128.14 um block).

Sign-off run s2 (``signoff run signoff/eq_branch.toml`` on r4 + e1) failed
structure, equivalence, gate simulation and the RTL comparison: the ECO's
port buffers had moved each port onto a new net, and the netlist then
joined the old net to the port by name, which shorted every buffered port
(250 loops, 285 fighting drivers). The stage now keeps the port on its net,
moves the cells behind it, and buffers only ports that meet logic other
than buffers and flops. s2 also measured -0.734 ns of setup at slow
(``magnitude_q`` to ``metric``, the square stage) and passed electrical,
clocks, LVS and the layout checks. The square of two 11-bit magnitudes and
their sum in one cycle is now the partition's limiting path.

Run e2 took r4 through the fixed stage: 270 ports and 69 SRAM outputs
buffered, 56 weak drivers buffered, every signal net routed again with no
violation and no antenna net, extracted setup -0.541 ns and hold +0.042 ns
in the flow, skew 0.374 ns at slow. Sign-off run s3 on e2 passed bench,
gate simulation, coverage, mutants, equivalence, the RTL comparison,
structure, crossings, electrical, clocks, sdc, routing, antennas, grid,
power, IR drop and LVS, left the size open, and failed setup alone::

  fail setup/func/slow_1p08V_125C: -0.7043 ns (at least 0),
  g_unit[5].u_metric_unit/g_lane[0].magnitude_q[12]$_SDFF_PN0_/Q to
  g_unit[5].u_metric_unit/metric[17]$_DFF_P_/D; 307 of 8369 endpoints miss

Its DRC decks had run for 15 minutes when this was written; s1 needed about
an hour for them on r3 and passed.
