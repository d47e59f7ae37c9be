ORGANZA-ICR integration notes
=============================

ORGANZA-ICR is one flat hard block, ``organza_icr``, with its own power grid up to
TopMetal1 and its pins on Metal2 to Metal5 along three edges. These notes say
what the chip around it must provide. Ports, packets and resets are defined in
the ORGANZA-ICR interface document, and the arithmetic and floorplan in the
ORGANZA-ICR specification.

Placement in the chip
---------------------

The block is a 3:2 rectangle, wider east to west. The sample stream and its
clock and reset enter on the west edge, the result stream leaves on the east
edge, and the core clock, core reset and every test port sit on the south edge,
the core clock and reset at its centre. The outline is fixed at
2,469.12 x 1,644.30 um (4,059,974 um2), sized at RTL freeze from the
synthesized area at 56% starting utilization (see the specification's
Floorplan section).

Place the block so that the front end (which drives ``s_axis_*`` across the
die) is west of it and the frame synchronizer (which takes ``m_axis_*``) is
east of it. The sample stream's budget of 9.0 ns in and out assumes the front
end is across the die; the result stream's 2.5 ns assumes the frame
synchronizer is adjacent.

Clocks and resets
-----------------

==============  ===========================================================================
Signal          What the chip must provide
==============  ===========================================================================
core_clk        140 MHz; every core unit and all 16 SRAMs run on it
sample_clk      50 MHz, asynchronous to core_clk; the input parser and the FIFO's write side
test_clk0..3    50 MHz each, rising at 0, 5, 10 and 15 ns, only while test_mode is high
core_rst_n      Asynchronous, active low; hold it low for at least 8 sample-clock cycles
                with both clocks running
sample_rst_n    Asynchronous, active low; it also clears s_axis_tready at once, so reset
                the front end's own stream logic in the same reset domain
==============  ===========================================================================

At power-up hold both resets low with both clocks running, then release them
in either order. A core reset alone lowers ``s_axis_tready`` on a sample-clock
edge before the core logic enters reset, so the front end never sees
``s_axis_tready`` change between its clock edges.

Power
-----

The grid has Metal1 rails, Metal5 straps running east to west across the
macros and TopMetal1 straps running north to south. The chip connects its
TopMetal2 rails to the block's TopMetal1 straps at five taps per supply on
each of the north and south edges. The layout flow writes the tap positions
into ``build/organza_icr/layout/power_taps.toml`` when it builds the grid, and
the sign-off configuration reads them as the supply sources. The static-drop
limit of the specification (2% per rail at 1.25 times each mode's power) is
shared with the chip's own grid, because the two drops add.

Test
----

In the test modes ``test_mode`` is 1 and each of the four scan groups runs on
its own test clock. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. The layout flow writes the chain description
(``build/organza_icr/scan/chains.txt``): the chains, their flip-flops in
order with their groups, the lockup latches and the ports.

``scan_en`` may change only while all four test clocks are stopped low. Stop
the clocks after the last shift edge, change ``scan_en``, wait at least 20 ns,
and restart the clocks with test_clk0 first. No timing mode checks this change,
so the tester program must keep to it.

Hand-off views
--------------

============  ===============================================  ==========================
View          File (under ``build/organza_icr/``)              Made by
============  ===============================================  ==========================
GDS           ``final.gds``                                    ``make final``
Netlist       ``layout/final.v``                               ``make final``
DEF           ``layout/final.def``                             ``make final``
SDC           ``flow/constraints/*.sdc`` in the repository     committed
SPEF          the sign-off run's parasitics                    ``make signoff``
LEF, Liberty  not written yet                                  not written yet
============  ===============================================  ==========================

The block is not signed off. The README's targets table says what has been
measured and by which run.
