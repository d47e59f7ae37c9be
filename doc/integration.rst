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

``make handoff`` writes the views of the finished block into
``build/organza_icr/handoff/`` from the final layout database, copies the
stream, the netlist and the chain description beside them, and checks the
folder. It runs after the final GDS, DEF and netlist, and writes a view again
only when the content of its inputs changes. ``make handoff-check-test``
shows that the checks stop a folder with a missing pin, a missing supply pin,
an empty or unreadable SDC, a fast model no faster than the slow one, or a
missing file.

=============  ================================  =================================  ==============================================
View           File in ``handoff/``              Written by                         Checked for
=============  ================================  =================================  ==============================================
GDS            ``final.gds``                     a copy of ``make final``'s stream  present, non-empty, GDSII header record
Netlist        ``final.v``                       a copy of the final netlist        present, non-empty, 82 port bits read
Scan chains    ``chains.txt``                    a copy of the stitching's file     present, names ``organza_icr``
Abstract       ``organza_icr.lef``               ``write_abstract_lef``             every port of ``final.v`` a pin and no other
                                                                                    signal pin, VDD and VSS on TopMetal1
Liberty        ``organza_icr_slow.lib``,         ``write_timing_model``, one        every port a pin, the slow model slower
               ``organza_icr_fast.lib``          session a corner                   than the fast one in the minimum period of
                                                                                    core_clk and in clock-to-output
SPEF           ``organza_icr_slow.spef``,        extraction and ``write_spef``      names the design, has nets, the slow
               ``organza_icr_fast.spef``                                            capacitance unit above the fast one
SDC            ``func.sdc``, ``capture.sdc``,    ``write_sdc`` after reading        creates each mode's clocks, read back on the
               ``shift.sdc``                     each mode on the final netlist     final netlist with every query matched
=============  ================================  =================================  ==============================================

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole block, so
route over it only on TopMetal2. The signal pins lie on Metal2 and Metal3 at
the block's edges. The VDD and VSS pins are the grid's TopMetal1 straps, 121
shapes each, where your TopMetal2 rails connect.

Each Liberty model is written in a session that loads only its own corner's
libraries. In a trial session outside ``make handoff`` with both corners
loaded, the fast model took the slow corner's minimum period of core_clk
(6.554 ns). The session reads the functional constraints with the clock
tree's propagated clocks, leaves out their input driving cell so that your
own drivers are timed into the ports, and reads that corner's parasitics.
The writer warns that it leaves out exceptions given with ``-through`` or
``-to``. At the ports these are the bounds and hold waivers on the scan
outputs, so the models may be tighter there than the block's constraints.

The parasitics are extracted with the platform's rules and scaled as the
layout flow times them, by 1.12 at the slow corner and 0.88 at the fast one,
through the capacitance unit. The SDC files hold each mode as the flow reads
it once the tree is built, with the port budgets referred to a register clock
pin, the slow library's input driving cell and the port loads.

The figures below come from ``make handoff`` at f74cff4 on the final layout
of the first full pass. The abstract is 2,469.12 by 1,644.30 um in a file of
45,875 bytes, with 84 pins for the 82 port bits, VDD and VSS.

======================================================  ==============  ==============
Figure                                                  Slow            Fast
======================================================  ==============  ==============
Minimum period of core_clk                              6.554 ns        2.609 ns
core_clk to m_axis_tvalid rising, least slew and load   3.561 ns        1.362 ns
core_clk to m_axis_tvalid falling, least slew and load  3.401 ns        1.308 ns
SPEF file                                               87,039,905 B    87,039,905 B
SPEF nets                                               57,897          57,897
======================================================  ==============  ==============

The Liberty models and the abstract have not been read by a top-level flow,
and no top has been timed or routed against them. The models have not been
compared with flat timing of the block, and the abstract has not been compared
with the GDS or run through DRC. For core_clk to m_axis_tvalid the early
and late tables differ by 3 ps or less, so the models appear to carry no
on-chip variation derate. Apply your own derates to the block's arcs. The
final DEF stays in
``build/organza_icr/layout/final.def`` and is not copied into the folder.

``make signoff`` builds this folder before it runs the sign-off. The
README's targets table gives the sign-off figures and the run that made
them.
