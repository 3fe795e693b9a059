Redonda-EQ integration notes
============================

Redonda-EQ is delivered as one hardened block for the chip's top level. The
chip carries three of them, each serving two carriers on four antennas. These
notes cover what the chip team needs to place, connect, time and power the
block. The ports and their behaviour are in the interface note.

Views
-----

``make`` builds every view from a clean checkout. The hand-off set is:

==================  ==========================================  ==================================
view                file                                        use
==================  ==========================================  ==================================
layout              ``build/redonda_eq/final.gds``              chip assembly, DRC and LVS
abstract            ``build/redonda_eq/views/redonda_eq.lef``   placement and routing
timing model        ``build/redonda_eq/views/*.lib``            slow, typical and fast corners
netlist             ``build/redonda_eq/final.v``                gate-level simulation, LVS
parasitics          ``build/signoff/redonda_eq/parasitics/``    flat timing with the chip
constraints         ``constraints/redonda_eq.sdc``              the block's own budgets
==================  ==========================================  ==================================

The timing model carries the clock insertion delay of the block, so the chip's
tree must be balanced against the model's ``clk`` latency and not against a
flop at the pin.

Placement and pins
------------------

The block is a 2:1 rectangle. The sample streams enter on the west edge, the
decoder stream leaves on the east edge, and ``clk`` sits on the west edge at
the centre of the band, where the block's own trunk starts. Scan and test
ports are on the west edge. The chip should place the front end beside the
west edge, because the stream budget assumes it is close (3.2 ns of the
7.14 ns period outside the block).

Clock and reset
---------------

* ``clk`` must reach the pin with its insertion delay budgeted so that the
  latency inside the block, at most 5.1 ns at any flop or SRAM clock pin,
  matches the neighbouring blocks on the chip tree.
* The block has no other clock. Scan shift runs at 25 MHz with ``scan_en``
  and ``test_mode`` high.
* ``rst_n`` is asynchronous. Its release is synchronized inside, and it must
  stay low for at least 4 ``clk`` cycles with the clock running.

Power
-----

The block's supply nets are ``VDD`` and ``VSS``. The top carries its grid on
TopMetal1 and TopMetal2, so the chip connects on TopMetal2. The 3% static
drop budget is split as 1.5% inside each partition and 1.5% in the top's
grid, measured from the block's TopMetal2 straps.

Timing budgets at the ports
---------------------------

=================================  ==========  ==========  =====================
ports                              max (ns)    min (ns)    counted from
=================================  ==========  ==========  =====================
``rxN_*`` in and out               3.2         0           mean clock arrival
``soft_*`` in and out              2.9         0           mean clock arrival
``scan_in``, ``scan_out`` in func  0.714       0           mean clock arrival
``scan_en``, ``test_mode`` in func 3.57        0           mean clock arrival
every port in ``scan_shift``       20          0           mean clock arrival
=================================  ==========  ==========  =====================
