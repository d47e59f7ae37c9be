Capture-mode and SRAM read path run record
==========================================

This run timed the placed design of the third placement repair run (RTL of
commit f2a9bc1) in capture mode, and read the SRAM read paths in functional
mode. Both use the slow corner, ideal clocks and wires estimated from the
placement, in sessions of their own that read the saved placement and the
committed constraints. Nothing in the design was changed by this run.

Capture mode
------------

In capture mode each scan group has its own test clock of 20 ns, and the
groups rise 5 ns apart. A path from one group to the next therefore has
5 ns, and a path back to an earlier group 15 ns, less the 0.21 ns uncertainty.
The placement was repaired for functional mode only, where all these paths
have 7.14 ns.

================  ====================================================================  ======
Groups            Worst path                                                            Slack
================  ====================================================================  ======
0 to 1            ``u_frame_store.lane_select[4]`` to ``u_lane0.samples_in[18]``        +0.17
0 to 2            ``u_frame_store.lane_select[10]`` to ``u_lane1.samples_in[25]``       +5.10
0 to 3            ``u_input.config_seed_desired[0]`` to ``u_sequencer.pending_config``  +13.18
1 to 0            ``u_lane0.sample_read`` to frame store F5 ``A_MEN``                   +10.31
1 to 2            ``u_lane0.port.x_request`` to extrinsic store ``A_WEN``               +2.50
1 to 3            ``u_lane0.app_read_bit[1]`` to a-posteriori A1 ``B_MEN``              +4.95
2 to 0            ``u_lane1.sample_read`` to frame store F0 ``A_MEN``                   +5.21
2 to 1            ``u_extrinsic.x_read_valid[0]`` to ``u_lane0.port.next_word``         +11.92
2 to 3            ``u_lane1.app_read_bit[3]`` to a-posteriori A1 ``B_MEN``              -0.30
3 to 0            ``u_sequencer.fill_bank`` to ``u_frame_store.fill_bank_held``         +3.11
3 to 1            ``u_sequencer.lane_start`` to ``u_lane0.isi_q[3]``                    +5.06
3 to 2            ``u_sequencer.lane_start`` to ``u_lane1.isi_q[0]``                    +10.13
================  ====================================================================  ======

Capture mode ends at -0.300 ns WNS and -0.725 ns TNS, all of it on lane 1's
paths into the a-posteriori store's write port::

   u_lane1.app_read_bit[3]          -> u_app.g_macro[1].macro.macro/B_MEN     -0.30
   u_lane1.app_read_bit[3]          -> u_app.g_macro[1].macro.macro/B_WEN     -0.28
   u_lane1.output_llr.out_value[5]  -> u_app.g_macro[1].macro.macro/B_DIN[14] -0.14

The write enable waits for the store's meeting rule: a lane write that meets a
read of the same word in the same cycle is held for a cycle. The lane's read
word is therefore compared with its write word in the cycle of the write, and
the result passes the held-or-new choice and the per-macro AND-OR before it
reaches the macro, about six levels after a 0.8 mm wire from lane 1. That is
more than the one level of selection that the boundary rule allows, and the
functional repair left it on small drivers (1.0 ns of slew on one inverter).
The write data takes a similar path. A change to the store is proposed to the
integrator (an input register for lane writes and registered per-macro
selects), but it delays every lane write by a cycle and first needs a meeting
pattern in the decoder unit test that still hits the held path. It was not
made in this run, so capture mode fails here by 0.30 ns.

Two trial repairs in capture mode, each in a session of its own on a copy of
the placement, show how the miss can be closed in the flow. Neither was added
to the flow, since the clock tree will change these paths again:

=====================================  ===========  ===========  ==============
Trial                                  Capture WNS  Func WNS     Changes
=====================================  ===========  ===========  ==============
None (the placed design)               -0.300 ns    +0.614 ns    \-
``repair_timing -setup``               +1.321 ns    -0.277 ns    24 buffers,
                                                                 3,233 resized
The same with ``-skip_size_down``,     +1.103 ns    +0.614 ns    14 buffers,
``-skip_buffer_removal`` and                                     800 sized up,
``-skip_pin_swap``                                               +4,493 um2
=====================================  ===========  ===========  ==============

A free repair in one mode shrinks cells that the other mode needs, so a later
repair of capture mode must keep to sizing up and adding buffers.

The frame store's path to lane 0 meets by only 0.17 ns: the lane select picks
one of the read registers in the west column's channels and crosses the
middle to lane 0 in one level, as the rule allows.

Hold in capture mode reads -0.669 ns with ideal clocks, at the SRAM data
inputs, as in functional mode.

SRAM read paths
---------------

Every macro output goes straight into a register of its own group. With ideal
clocks the macro's clock-to-output takes most of the period:

=================================  =================  ==============  =======
Macro and first register           Clock to output    Output to D     Slack
=================================  =================  ==============  =======
F0, ``read_value``                 5.42 ns            0.52 ns         +0.61
A0, ``u_app.read_data``            5.58 ns            0.34 ns         +0.63
W1, ``u_lane1.window_read``        5.42 ns            0.44 ns         +0.71
C0, ``u_decoder.message_old``      5.53 ns            0.24 ns         +0.78
W0, ``u_lane0.window_read``        5.42 ns            0.22 ns         +0.92
X, ``u_extrinsic.read_register``   5.42 ns            0.18 ns         +0.98
=================================  =================  ==============  =======

The frame store and the a-posteriori store's registers lie furthest from their
macro pins (0.3 to 0.5 ns of wire and buffers). The plan has the clock tree
reach every SRAM clock pin 0.5 to 0.8 ns before the registers around it, which
adds that much to each of these paths once the tree exists. In capture mode
the same paths lie inside one group and have the 20 ns period.

Shift mode
----------

The same placement in shift mode (``scan_en`` held high) ends at +0.170 ns of
setup and +0.307 ns of hold with ideal clocks. Its worst paths are the
functional paths between groups that the scan flops still time, the same
frame store to lane 0 path as above (+0.17 ns) and lane 1 into the store's
held write registers (+0.36 ns). The chain links across groups, with their
lockup latches, have 13 ns or more.

Not checked
-----------

- The flow repairs functional mode only, and no clock tree exists, so the
  -0.30 ns is a placement estimate on functional sizing.
