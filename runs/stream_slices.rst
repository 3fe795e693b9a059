East stream slices, runs t21 to t23
===================================

The flat port-budget check on t18 (s20) put the partitions' ``rx_ready``
outputs up to 5.55 ns against the top's output budget of 4.284 ns.
``rx_ready`` leaves a register at the partition's pin
(``u_intake/rx_ready``), so the time is spent at the top. There it is the
``out_ready`` of a stream slice, a full skid buffer, whose ``out_load``
enables all of the slice's 70 registers with no register between.

Cause
-----

The top's placement seeded each east slice in a box just west of the loop
box, at x = 784 to 884 um, while the east partitions' rx pins lie at
x = 3,071 to 3,155 um. The placer then spread each east slice over the whole
band. A probe of t21's placement (ideal clocks, slow corner)::

    slice 1: 784 cells x 300.0..2990.4 y 1232.28..1334.34
    u_branch1/rx_ready   1.301 -> g_east[1].u_slice/out_data[22]   arrival 6.157 ns
    u_branch3/rx_ready   1.269 -> g_east[3].u_slice/out_data[18]   arrival 6.518 ns

so the top's part of these paths was about 5.2 ns at placement already.

Fix
---

Commit 59ab2d5 seeded each slice that feeds a partition in a 120 um box of
the band beside the partition's rx pins and mapped it back into that box
after global placement, so that only legalization moves it. The west
slices then took their ``rx*_valid`` inputs from the west edge 1.3 mm away,
and after the tree (t22) the path from ``rx0_valid`` through the skid
enable missed setup by 0.203 ns. Commit c34ab44 holds only the east slices,
whose inputs come from the west slices' registers with the whole period,
and leaves the west slices free as before.

======================================  ==========  ==========  ==========
figure, slow, placement                 t21         t22         t23
======================================  ==========  ==========  ==========
rx_ready arrival, u_branch0             5.122 ns    4.022 ns    5.014 ns
rx_ready arrival, u_branch1             6.157 ns    3.596 ns    3.535 ns
rx_ready arrival, u_branch2             4.468 ns    3.789 ns    4.629 ns
rx_ready arrival, u_branch3             6.518 ns    3.993 ns    3.763 ns
placed setup                            -0.069 ns   -0.028 ns   -0.087 ns
setup after the tree                    n/a         -0.096 ns   +0.039 ns
hold after the tree, fast               n/a         +0.050 ns   +0.050 ns
skew after the tree, slow               n/a         0.551 ns    0.394 ns
======================================  ==========  ==========  ==========

The partition's own part (clock to its pin) is about 1.3 ns in each, so the
top's part on t23 lies between 2.2 and 3.7 ns. These are placement figures
with ideal clocks. The flat figures with the extracted tree come from the
port-budget check on the finished top, which had not run when this record
was written. The ``est_res_valid`` outputs, also over budget on t18, reach
the modulation detector's energy registers at up to 4.35 ns on t22's
placement (about 3.05 ns of the top's part) and were left as they were.
