Partition square stage, mapped alone
====================================

Sign-off runs s3 and s4 fail setup at slow by 0.704 ns on the square stage
of the metric unit (``magnitude_q`` to ``metric``), with about 6.9 ns from
clock to data over 60 gates. To see whether the form of the RTL sets that
delay, the stage was synthesized alone (two 11-bit magnitudes registered
in, 18 bits registered out) with Yosys and ABC at 7.14 ns against the slow
Liberty, and timed in OpenSTA with ideal clocks and no wires.

=============================================  ==============  =====
form                                           data path (ns)  cells
=============================================  ==============  =====
rows of the square, summed in a chain (RTL)    4.83            704
rows summed as a balanced tree                 5.21            678
two products, ``a * a + b * b``                5.29            1,094
two products with Yosys's Booth mapping        5.91            1,218
=============================================  ==============  =====

The RTL's form is already the fastest of these, so about 2 ns of the
placed path are wires, the fanout buffers on ``magnitude_q`` and the scan
flops' slower clock-to-output. No RTL change was made. The probe used a
plain ``synth`` with ``abc -D 7140``, not the flow's ABC area script, and
its netlists were not placed.
