Placement guidance run record
=============================

These runs took the RTL of commit 78c9b51 through ``make place congestion``
with the timing repair of the placement repair record, on 4 threads. Timing is
at the slow corner in functional mode with ideal clocks and estimated wires.
A second run of the kept variant gave the same figures.

The cause
---------

Without guidance the placed design met setup by only +0.152 ns, and the
worst paths were the SRAM read paths into their first registers. The placer
had pulled read registers towards their loads, so that some lay in another
macro's channel or on the far side of their own macro. Register 21 of F0 lay
in the F1/F2 channel, about 300 um from its pin edge::

   u_frame_store.gen_macro[0].macro.macro/A_DOUT[21]        5.418
   rebuffer2934/X (sg13g2_buf_1), 0.142 pF, 0.90 ns slew    6.098
   u_frame_store.gen_macro[0].read_value[21]$_DFF_PP0_/D    6.222   +0.152 (MET)

With only the column-end blockage below, 37 of F5's 64 read registers and 13
of F0's lay behind their macro, A0's lay up to 484 um from its pins, and the
frame store's read path met by +0.09 ns.

A second fault showed in lane 1. Its backward recursion, one add, compare and
select per step with no register inside the loop, had wires of 0.15 to
0.20 pF inside the loop. Placement had put 241 of lane 1's cells, 49 of them
flops, in the 24 um of rows between W1 and the core's south edge, where the
macro cuts them off from the rest of the lane.

The fixes
---------

- The floorplan now puts a hard placement blockage over any strip thinner than
  a channel between a column's end macro and the core edge: 24 um behind W1
  and 20 um behind C2.
- The settings name each macro's read registers by bus and bits, and global
  placement fences them into the channel in front of the macro's pins, within
  15 um of the halo. That depth holds four rows; a frame-store macro's 64
  registers (16.8 um each) take about a third of them.

A first fence of 30 um was tried before the depth was derived, and a fence on
only the middle half of each macro's width was tried to move the frame store's
merge of the six read registers of each bit towards the middle. All six
variants are listed, since the placement moves by several tenths of a
nanosecond between them:

======================================  =========  ==========  =========  =================  ======  ===========
Variant                                 Global     Before      Placed     Overflow           Cells   Cell area
                                        placement  repair      WNS        (tracks, edges)            um2
======================================  =========  ==========  =========  =================  ======  ===========
Neither                                 -3.150     -1.552      +0.152     337, 283           56,199  934,244
Column ends only                        -1.446     -2.400      +0.088     252, 202           56,142  933,286
Fence of 30 um                          -0.979     -0.309      +0.764     961, 617           57,183  945,057
Fence of 15 um                          -1.796     -1.256      +0.177     243, 213           56,102  933,551
Fence of 15 um and column ends (kept)   +0.142     -0.001      +0.417     690, 495           56,181  936,232
Half-width fence of 30 um, column ends  -0.809     -0.295      +0.595     5,582, 2,417       56,371  936,497
======================================  =========  ==========  =========  =================  ======  ===========

Slacks are in ns, all with TNS 0 after the repair. The half-width fence of
15 um did not place (GPL-0301, 103% of the region's rows in use), and at
30 um it overflowed the F1/F2 channel by 1,173 tracks, so it was dropped.

Results of the kept variant
---------------------------

Every read register now lies within 23 um of its macro's pin edge, and no cell
stands behind W1. The worst paths of the placed design:

==============================================================================  =======
Path                                                                             Slack
==============================================================================  =======
``u_frame_store.gen_macro[*].macro.macro/A_DOUT`` to ``read_value``              +0.42
``u_app.g_macro[*].macro.macro/A_DOUT`` to ``u_app.read_data``                   +0.64
``u_lane1.regen.rebuilt_0`` to ``term_imag_1``                                   +0.66
``u_lane1.filter.derotated_0_real`` to ``correlation``                           +0.70
``u_decoder.g_message_macro[*]...macro/A_DOUT`` to ``u_decoder.message_old``     +0.76
``u_lane1.backward.metric`` to ``u_lane1.output_llr.one_low``                    +0.77
==============================================================================  =======

Hold reads -0.631 ns with ideal clocks, at the SRAM data inputs. In capture
mode the design ends at -0.411 ns WNS and -1.815 ns TNS, again on lane 1's
read word into the a-posteriori store's write enable (see the capture-mode
record); the frame store's path to lane 0 now meets with +1.36 ns.

The same flow on the RTL of commit 27ed1eb, whose regenerators had changed,
placed with +0.816 ns of setup slack (-0.036 ns before the repair), TNS 0,
-0.630 ns of hold with ideal clocks, 54,775 cells of 933,893 um2 and an
overflow of 595 tracks on 483 gcell edges. Capture mode there ends at
-0.092 ns on the same path into the a-posteriori store. The placed picture
in the documents comes from that run.

Notes
-----

- The overflow rose from 337 to 690 tracks, all within the unadjusted
  capacity. 586 of the 611 tracks outside the channels are vertical, in the
  west strip beside F2 and F3 (x under 200 um, y 800 to 1,060 um), on the
  frame store's read data: bit k of all six frame macros has its pin at the
  same x, and with the registers held at their pins the merge of the six runs
  down the strip for bits at the west end. This needs the router's view
  before the channels or the fence are changed again.
- Routing, the clock tree and the fast corner were not run.
