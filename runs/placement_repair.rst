Placement timing repair run record
==================================

These runs added setup repair to detailed placement and measured it on two
netlists. Timing is at the slow corner in functional mode (the committed
functional constraints, 5% derate, 0.21 ns setup uncertainty) with ideal
clocks and wires estimated from the placement. Every run used 4 threads, and a
second run of the last one gave the same figures.

Before the repair
-----------------

The first two runs took the RTL of commit 9e5d010 through ``make place``.
Detailed placement then ran only the design repair (slew, capacitance, fanout)
before legalizing. The worst paths ran from the a-posteriori store's read
register in the east column through the rotator into the row units, as in the
first placement run, followed by lane 0's side delay line::

   u_decoder.g_row[13].row.value[3]$_DFF_PP0_/D   6.56  7.67  -1.12 (VIOLATED)
   u_lane0.side_delay[3]$_DFF_PP0_/D              6.57  7.33  -0.77 (VIOLATED)

The decoder path lost its time on wire and slew, not on logic: one read
register drives 16 row units through four levels of the rotator.

The repair
----------

Detailed placement now estimates the wires again after legalization, repairs
setup with ``repair_timing -setup`` (margin 0 ns, set in the settings) and
legalizes once more. On the same netlist the repair removed 2,113 buffers,
added 1,262, resized 4,979 cells and rebuilt 174 small cones of logic, for
0.4% less cell area. The decoder path closed by sizing and rebuffering, and the
worst path moved into lane 0's matched filter::

   u_lane0.filter.product_imag[16]$_DFF_PP0_/D                         +0.54 (MET)

Because the decoder path met after the repair with about 1 ns to spare, no
pipeline register was added between the store's read register and the row
units, and the decoder's write-back delay stays at 13 cycles.

The third run took the RTL of commit f2a9bc1, whose lanes and synthesis had
changed, through the same flow. Before the timing repair the worst path was a
window-store write in lane 1, where a decode of the slot counter selects the
60-bit write data::

   u_lane1.slot[0]$_DFFE_PP1P_ -> u_lane1.window_store.macro/A_DIN[2]  -0.388 (VIOLATED)

The repair sized that select tree (the path ends at +2.02 ns), and the placed
design met every setup check. Its worst paths are the SRAM read paths into
their first registers, then the regenerators' first products:

==============================================================================  =======
Path                                                                             Slack
==============================================================================  =======
``u_frame_store.gen_macro[*].macro.macro/A_DOUT`` to ``read_value``              +0.61
``u_app.g_macro[*].macro.macro/A_DOUT`` to ``u_app.read_data``                   +0.63
``u_lane1.regen.rebuilt_0`` to ``term_imag_1``                                   +0.64
``u_lane0.filter.derotated_0_imag`` to ``correlation``                           +0.69
``u_app.read_data`` to ``u_decoder.g_row[*].row.value``                          +0.99
``u_lane1.handoff_metric`` to ``u_lane0.handoff_hold``                           +4.56
==============================================================================  =======

Results
-------

================================  =============  ===========  ===========
Figure                            9e5d010,       9e5d010,     f2a9bc1,
                                  no repair      repair       repair
================================  =============  ===========  ===========
Setup WNS after global placement  -2.006 ns      -2.006 ns    -0.294 ns
Setup WNS before timing repair    \-             -1.122 ns    -0.388 ns
Setup WNS, placed                 -1.118 ns      +0.538 ns    +0.614 ns
Setup TNS, placed                 -17.370 ns     0            0
Hold WNS, ideal clocks            -0.674 ns      -0.674 ns    -0.669 ns
Placed cells                      59,126         58,273       56,497
Cell area                         1,002,862 um2  992,453 um2  942,579 um2
Utilization with macros           61.0%          60.7%        60.5%
================================  =============  ===========  ===========

The global route of ``make congestion`` on the third run left 149 tracks over
the adjusted capacity on 140 gcell edges, all within the unadjusted capacity,
52 of them at the mouth of A2/A3.

Notes
-----

- Timing-driven global placement keeps the buffers of its own repair, so the
  stitched netlist already holds chains of up to 33 buffers. After the
  repair the deepest chains are the trees of ``scan_en`` (22 buffers in series,
  1,444 in all) and of the core reset (20 in series, 1,320 in all), which the
  fanout limit of 8 makes large. The reset's recovery checks met with 1.65 ns
  or more. ``scan_en`` is held by case analysis in this mode. Timed from its
  port in a separate session, it reached its last load (an SRAM enable) after
  3.67 ns, well within the 20 ns that the test protocol leaves it. The chains
  were therefore kept.
- The repair rebuilt scan inputs onto equal nets (an inverter pair from a
  flop's output), which the floorplan check follows when it traces the chains.
- Hold is shown with ideal clocks only. Its misses are the SRAM data inputs
  (about 1 ns of hold), which the clock tree's early macro clocks are planned
  to cover. No hold repair was run.
- Routing, the clock tree and the fast corner were not run, so no DRC count
  or propagated-clock slack exists for these placements.
