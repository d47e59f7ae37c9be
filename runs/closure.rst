Closure run record
==================

This run closed the design at commit 6c83ca4 from one clean build. The
repository was cloned into an empty folder and ``make signoff`` ran end to
end: synthesis, layout to GDS, the hand-off views, the sign-off command in
functional, capture and shift mode at the slow, typical and fast corners, its
shift variant for power and IR drop, every own check, the equivalence proof of
the final netlist and the margin report. It ended in ``SIGNOFF PASS`` and
``SIGN-OFF PASS``. The RTL is the frozen RTL of 39afd6d. Commits after 6c83ca4
change documents only.

Two changes to the clock trees came before this run, each found by reading
the reports of an earlier clean ``make signoff`` at c0adf03. That run also
ended in ``SIGNOFF PASS`` (29 passed) and ``SIGN-OFF PASS`` (12 of 12 own
steps, before the equivalence step was added), in 39 minutes. The changes are
described below with their before and after figures, and the sign-off
figures were recorded again after them (6c83ca4), because the worst setup
slack moved by more than the record's 2% of the period.

Threads and wall time
---------------------

Synthesis ran on 4 threads, the layout stages on 4, detailed routing and the
ECO stage on 8, and the equivalence proof on 4. The sign-off command chose its
own. A second layout build (``make final``, below) ran beside the sign-off
from 22:30, so the sign-off steps shared the machine with it.

=================================  ==========
Step                               Wall time
=================================  ==========
Synthesis                          7 s
Floorplan, scan swap, power grid   2 s
Global placement                   8 s
Scan stitching                     0 s
Detailed placement                 7 s
Clock tree                         1 min 46 s
Global route                       47 s
Detailed route                     24 s
ECO                                32 s
Finish                             27 s
GDS                                4 s
Hand-off views                     33 s
Sign-off command                   24 min 20 s (DRC 1,454 s of it)
Shift variant (power, IR)          3 min 51 s
Own checks and scan simulation     1 min 6 s
Equivalence of the final netlist   13 s
Margin report                      2 s
Total                              34 min 29 s
=================================  ==========

Verdicts
--------

::

    22:54:11   SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    22:58:07   SIGNOFF PARTIAL organza_icr_shift (not signed off): 2 passed; not run: ... (power and ir only)
    22:59:26   PASS  signoff           verdict PASS
    22:59:26   PASS  signoff_shift     power pass, ir pass
    22:59:26   PASS  power_taps        20 taps of VDD, VSS as placed
    22:59:26   PASS  four_state_rtl    four-state: PASS
    22:59:26   PASS  four_state_final  four-state: PASS
    22:59:26   PASS  utilization       starting utilization 56.06%, target 56% within 0.5 points
    22:59:26   PASS  group_skew        spread of the groups' mean arrivals 74 ps, limit 143 ps
    22:59:26   PASS  hold_area         hold cells 0.60% of the cell area, limit under 10%
    22:59:26   PASS  sram_clock        SRAM clock pins lead the registers around them by 0.581 to 0.745 ns
    22:59:26   PASS  scan_sim          scan simulation: PASS, 58 s
    22:59:26   PASS  equivalence_final equivalence: PASSED, 4,797 compare points proved, none open, 12 s
    22:59:26 sign-off: 13 of 13 steps passed
    22:59:26 SIGN-OFF PASS

The shift variant reads as PARTIAL because it runs only its power and IR
checks, and both passed. The goals on ``die_area_um2`` (4,059,974 against at
most 4,060,000) and ``bench_frame_cycles`` (9,455 against at most 10,000)
passed, as did ``record`` against the figures of ``runs/signoff.csv``.

Figures
-------

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Setup slack, slow, func                +0.601 ns
Setup slack, slow, capture and shift   +0.538 ns
Hold slack, fast, every mode           +0.069 ns
Placed cells, synthesized cells        57,004 and 45,781
Cell area, routed utilization          964,415 um2 and 61.6%
Wire length, vias                      3,826,411 um and 439,015
Functional power, IR drop VDD and VSS  79.05 mW, 0.400% and 0.527%
Shift power, IR drop VDD and VSS       46.81 mW, 0.257% and 0.285%
Clock pin slew, typical                73.7 ps (bar 150 ps)
Group tree balance (own check)         74 ps (bar 143 ps)
SRAM clock lead (own check)            0.581 to 0.745 ns (0.5 to 0.8 ns)
Hold cells                             531, 0.60% of the cell area
DRC, LVS, antennas                     0 violations, match, pass
Coverage of lines and branches         99.87% and 99.70%
Mutants caught                         27 of 30 and 17 of 20 in control
=====================================  ====================================

The drop at 1.25 times the power is 1.25 times these figures (0.66% functional
and 0.36% in shift on the worse rail), against the bar of 2%.

Repeatability
-------------

A second ``make final`` of 6c83ca4 in another empty folder, at the same thread
counts, gave the same files byte for byte: the synthesized and stitched
netlists, the chain description, the floorplan, stitched and placed DEF, the
final DEF (``25614c6d...``), the final netlist (``966b0fa3...``) and the GDS
(``a46d4d30...``). The flow repeats exactly. An earlier pair of builds of
c0adf03 had equal DEF and netlists, but their GDS differed in the library's
dates. The GDS writer now leaves the dates out (d519bb2).

Clock pin slew at the SRAMs
---------------------------

At c0adf03 the worst clock pin slew of the die was at the frame store's outer
macros: 0.133 ns at the typical corner (bar 0.150 ns) and 0.168 ns at the slow
corner, at ``u_frame_store.gen_macro[0]`` and ``[5]``. Their leaf inverters
(``sg13g2_inv_16``) stood in the F1/F2 and F3/F4 channels, while the clock pins
face the W0/F0 and F5/X channels, so each leaf wire ran round the end of the
macro column, 1,100 um and 1,146 um long. The leaves of X, W0 and W1 were
displaced the same way (540, 893 and 519 um). The tree builder placed them
away from their single sink, and the read-register fences in front of the pins
kept the legalizer from bringing them back.

The clock tree stage now moves each SRAM clock leaf into the channel in front
of its pins, just beyond the fence, before the tree is tuned (91308d6). The
leaf wires are now 28 to 192 um, the longest on the leaves that serve two
facing macros.

============================  ==========  ==========
Worst clock pin slew          c0adf03     6c83ca4
============================  ==========  ==========
Typical, any pin              0.133 ns    0.074 ns
Typical, SRAM pins            0.133 ns    0.053 ns
Slow, SRAM pins               0.168 ns    0.080 ns
Fast, SRAM pins               0.109 ns    0.038 ns
============================  ==========  ==========

The worst pin is now a register (``u_gain.remainder[9]``, 0.074 ns typical).

Test clock balance
------------------

At c0adf03 the tightest setup path was in capture mode, from the frame store's
read registers in group 0 to lane 0's sample registers in group 1, at
+0.257 ns of the 5 ns between the two groups' edges. In capture mode the four
groups were clocked 1.61 to 1.87 ns after their test clock edges on average,
because each test clock enters from its own port, and group 0's core
registers were the latest (up to 2.17 ns) while group 1's were early. Group 0's sample registers ran
0.7 ns ahead of its core registers.

The tuning step now delays the earlier test clocks at the multiplexers' test
inputs until the five trees' means agree within 0.06 ns in capture mode, and
the functional clock is left as it was (91308d6). The first trial measured the
arrivals with the clocks' 5 ns offsets included and delayed the trees by up to
15 ns (capture setup -6.4 ns at the clock tree stage); it was stopped there,
and the arrivals are now counted from each clock's own edge.

====================================  ==========  ==========
Capture mode, slow corner             c0adf03     6c83ca4
====================================  ==========  ==========
Mean arrival, groups 0 to 3 (ns)      1.84 1.70   2.22 2.17
                                      1.61 1.87   2.22 2.17
Spread inside group 0                 0.687 ns    0.288 ns
Setup, group 0 to group 1             +0.257 ns   +0.538 ns
Hold cells on sample-to-core paths    33          6
====================================  ==========  ==========

Margins by class
----------------

``make margins`` sorts the sign-off command's timing tables of this run by
path class. The worst slack of each class follows, with what limits it and
what would be changed first if its margin had to grow.

Setup at the slow corner (functional mode unless named):

=================================  =========  ============================================================
Class                              Slack ns   Worst endpoint and what limits it
=================================  =========  ============================================================
Scan groups 0 to 1 (capture)       +0.538     ``u_lane0.samples_in[42]`` from ``u_frame_store.gen_macro[0]``
                                              ``.read_value[42]``: 5 ns between edges. A
                                              ``sg13g2_buf_1`` drives 197 fF with a 1.25 ns slew across the
                                              die. First change: a stronger read register and buffer on
                                              that wire.
SRAM inputs                        +0.601     ``F5 A_ADDR[7]`` from ``u_lane0.sample_word[9]``: the SRAM
                                              clock leads by 0.65 ns, and a ``nand3_1`` drives 104 fF.
                                              First change: upsize the address drivers of the frame store.
Decoder, other                     +0.914     ``g_row[3].row.value[0]`` from ``u_decoder.zero[2]``
Lanes, other                       +0.974     ``u_lane0.output_llr.zero_high[0]`` from ``window_read[12]``
Lane metric recursion              +1.051     ``u_lane0.forward.metric[19]``: the one-cycle 10-bit add,
                                              compare and select
Read rotator                       +1.150     ``g_row[12].row.value[0]`` from ``u_app.read_data[11]``
SRAM read                          +1.254     ``u_app.read_data[59]`` from ``A1 A_DOUT[27]``: the macro's
                                              clock to output of 5.2 to 5.4 ns
Reset recovery                     +1.459     ``min_first[2]`` of ``g_row[3]``: the reset tree's depth
m_axis output (2.5 ns)             +1.665     ``u_output.m_axis_tdata[11]`` from ``m_axis_tready``
Lockup latch                       +1.859     ``u_lane1.handoff_metric[25]`` from ``scan_lockup_2_1``
Write rotator                      +2.754     ``decoder_write_data[48]`` from ``write_rotate[1]``
Crossings (max delay)              +4.853     ``u_input.fifo.read_data[12]`` from a FIFO entry
Scan ports (10 ns)                 +5.404     ``u_extrinsic.read_register[4]`` from ``scan_in[4]``
s_axis input (9.0 ns)              +7.299     ``u_input.s_axis_tready`` from ``s_axis_tvalid``
=================================  =========  ============================================================

::

    capture, slow: u_frame_store.gen_macro[0].read_value[42] (test_clk0) to u_lane0.samples_in[42] (test_clk1)
      2.4927 ^ read_value[42]/CLK          clock arrival after the test clock edge
      3.2862 ^ read_value[42]/Q            sdfrbpq_1, 105.6 fF
      4.4211 ^ max_cap16999/X              sg13g2_buf_1, 196.9 fF, slew 1.2475
      5.5583 ^ rebuffer5665/X              sg13g2_buf_2, 237.6 fF
      5.9872   data arrival time
      6.5248   data required time (edge 5.0, clock 7.0584, uncertainty -0.21, setup -0.3236)
      0.5375   slack (MET)

Hold at the fast corner, the same in every mode unless named:

=================================  =========  ============================================================
Class                              Slack ns   Worst endpoint and what limits it
=================================  =========  ============================================================
Decoder, other                     +0.069     ``g_row[10].row.sign_parity/SCD`` from
                                              ``message_write_address[0]``: a chain link with no gate
                                              between, whose capture clock runs through the decoder's
                                              clock gate (0.16 ns later)
Other register to register         +0.095     ``gen_macro[0].read_value[62]/SCD`` (chain link, capture and
                                              shift; +0.103 in func)
Lanes, other                       +0.129     ``u_lane1.buffer.entries[340]/SCD`` (chain link)
Write rotator                      +0.131     ``decoder_write_data[32]/SCD`` (chain link)
Read rotator                       +0.147     ``g_row[5].row.value[4]/SCD`` (chain link)
Scan ports (capture, shift)        +0.128     ``g_row[14].row.delayed[23]/SCD`` from ``scan_in[5]``
SRAM inputs                        +0.166     ``F0 A_DIN[14]`` from ``u_input.fill_data[14]``
Lane metric recursion              +0.175     ``u_lane0.backward.metric[26]/SCD`` (chain link)
s_axis input                       +0.176     ``u_input.fifo.gen_entry[0].entry_value[16]``
Lockup latch, into the latch       +0.180     ``scan_lockup_4_2/D`` from ``u_lane1.buffer.entries[74]``
Lockup latch, out of the latch     +5.059     next group's first ``SCD`` (shift mode)
m_axis output                      +0.190     ``u_output.packet_done`` from ``m_axis_tready`` (+0.194 in
                                              capture and shift)
Reset removal                      +0.244     ``u_lane1.regen.samples_0[6]`` (func)
Scan groups (capture, shift)       +5.156     from one group into the next, 5 ns later
=================================  =========  ============================================================

::

    func, fast: u_decoder.message_write_address[0] to u_decoder.g_row[10].row.sign_parity (SCD)
      0.8755 ^ message_write_address[0]/CLK
      1.0115 v message_write_address[0]/Q  sdfrbpq_1, 7.0 fF
      1.0119   data arrival time
      1.0366 ^ sign_parity/CLK             behind u_decoder.datapath_gate
      0.9431   data required time (uncertainty +0.05, pessimism -0.0508, hold -0.0926)
      0.0687   slack (MET)

Hold cells by class (``make hold-classes``): 525 on SRAM inputs (491 data, 22
address, 12 mask), 6 on sample-to-core paths within group 0, none on shift
paths, lockup latches or ports; 531 in all, 0.60% of the cell area.

Clock trees (``make margins``), register clock pins:

============================  =========  =========  =========  =========
Clock, mode                   Slow mean  Slow skew  Fast mean  Fast skew
============================  =========  =========  =========  =========
core_clk, func                2.142      0.298      0.925      0.203
  group 0 (core registers)    2.087      0.288      0.912      0.203
  group 1                     2.162      0.126      0.930      0.096
  group 2                     2.138      0.136      0.921      0.074
  group 3                     2.144      0.120      0.926      0.110
sample_clk, func              1.252      0.057      0.554      0.019
test_clk0, capture and shift  2.219      0.288      0.934      0.203
test_clk1                     2.172      0.126      0.920      0.096
test_clk2                     2.220      0.136      0.949      0.074
test_clk3                     2.168      0.120      0.912      0.110
============================  =========  =========  =========  =========

Skew is the spread between the earliest and latest register of a clock or
group, in ns. The worst clock pin slew is 0.114 ns slow, 0.074 ns typical and
0.049 ns fast.

Electrical, functional mode:

==================  ============================================  ==========  =========
Limit               Worst pin                                     Value       Slack
==================  ============================================  ==========  =========
Slew, slow          ``F3 A_ADDR[5]``, limit 0.595 ns              0.542 ns    0.053 ns
Slew, fast          ``F3 A_ADDR[5]``, limit 0.380 ns              0.199 ns    0.181 ns
Capacitance, slow   ``A0 A_DOUT[19]``, limit 64 fF                35.5 fF     28.5 fF
Fanout              every net at most 8                           8           0
==================  ============================================  ==========  =========

Which margins stand
-------------------

Two classes were judged too thin and fixed at their cause: the clock pin slew
at the SRAMs (17 ps under the bar) and the capture paths between groups 0 and
1 (0.257 ns), both above. The others stand:

- Hold at +0.069 ns is on top of the 50 ps hold uncertainty of the
  specification and the 5% derates, on a chain link with no logic. The repair
  keeps 30 ps over the constraints and 100 ps more at SRAM inputs. Hold cells
  take 0.60% of the 10% allowed, so the margin could be raised cheaply if the
  chip asks for more.
- Setup in functional mode is at least +0.601 ns, 8% of the period, and the
  metric recursion, which cannot be pipelined, has +1.051 ns.
- The slew at ``F3 A_ADDR[5]`` is 91% of the SRAM pin's limit at the slow
  corner with maximum RC. A trial with a 20% slew and load margin in the
  repairs of the global route and ECO stages left it at 0.548 ns, because its
  driver (``sg13g2_o21ai_1``, 34 um of wire) has no larger size in the library
  and the repair did not buffer it, and the trial lowered the capture slack to
  +0.398 ns, so it was not kept. A buffer at the SRAM address pins in the ECO
  stage is the first change if this margin has to grow.
- Fanout is at its limit of 8 by construction, since the tree builder and the
  repairs keep to the Liberty limit.

What was not run
----------------

The sign-off command's DRC and LVS treat the SRAM macros as black boxes and
do not check metal or active density. The activity for power comes from a
simulation without cell delays, so glitch power is left out. The equivalence
proof and the sign-off command's own comparison both hold ``scan_en`` low, and
the latter also ``test_mode``. The shift path is covered by the scan
simulation of the final netlist, which runs without cell delays.
