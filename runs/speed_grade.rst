Speed grade at 160 MHz (release 2.0)
====================================

Release 2.0 runs release 1.2's function at a core clock of 6.25 ns at the
slow corner, laid out anew in release 1.1's outline. This record gives the
class table before any change, the trial at 6.25 ns, the changes that the
trial and the design review called for, and the sign-off runs. Unless a line
says otherwise, a slack is the slow corner's setup slack in ``func`` and a
hold slack the fast corner's.

Class table before the trial
----------------------------

The plan's table is rebuilt from the latest margins (``make margins`` of the
release runs at a790051): release 1.1's sign-off for every class, release
1.2's for the result stream, whose worst path ran through the spare gates of
the metal-only change. Each slack loses the 0.89 ns by which the period
shrinks. The capture and shift windows are set by the test clocks, which stay
at 50 MHz with edges 5 ns apart, so those classes keep their slack.

==========================================  =======  =======  =======  =========  =========
Class                                       Release  At 7.14  Scaled   7d06406    0ac6fe2
                                                     ns       to 6.25  at 6.25    at 6.25
==========================================  =======  =======  =======  =========  =========
Result stream through ``m_axis_tready``     1.2      +0.194   -0.70    +0.747     +0.637
SRAM inputs                                 1.1      +0.285   -0.61    +0.126     +0.223
Lanes, other                                1.1      +0.464   -0.43    +0.133     +0.174
SRAM read                                   1.1      +0.513   -0.38    +0.638     +0.612
Decoder, other                              1.1      +0.532   -0.36    +0.119     +0.312
Read rotator                                1.1      +0.546   -0.34    +0.127     +0.224
Reset recovery                              1.1      +0.599   -0.29    +0.398     +0.498
Metric recursion                            1.1      +0.600   -0.29    +0.110     +0.352
Other register to register                  1.1      +0.693   -0.20    +0.519     +0.526
Write rotator                               1.1      +0.974   +0.08    +1.768     +0.781
Capture, SRAM inputs                        1.1      +0.215   +0.215   +0.472     +4.141
Capture, groups 0 to 1                      1.1      +0.652   +0.652   +0.682     +0.610
Shift, groups 0 to 1                        1.1      +0.652   +0.652   +0.682     +0.610
==========================================  =======  =======  =======  =========  =========

The last two columns come from the sign-off runs of 7d06406 (the first routed
pass) and of 0ac6fe2 (release 2.0, below), read by ``flow/margins.py``.
Synthesis at the new period, sizing and placement closed every functional
class without an RTL change. The scaled figures overstate the loss of the
classes that synthesis had left with room: at 7.14 ns the synthesis estimate
stopped at +0.025 ns, not at the slack the layout later showed. The capture
path into the a-posteriori macros, which sets no functional class, moved from
+0.472 to +4.141 ns once the stores registered the lanes' requests.

Trial at 6.25 ns
----------------

The constraints moved to 6.25 ns (2f063db) and the design was synthesized and
placed on release 1.1's floorplan with scan flip-flops, clock gates, OCV and
uncertainty (``make place BUILD=build/trial625``).

=============================================  =====================  =====================
Figure                                         Release 1.1 (a790051)  Trial (2f063db)
=============================================  =====================  =====================
Synthesized standard-cell area                 737,063 um2            739,929 um2
Registers                                      8,215                  8,221
Synthesis estimate of the worst slack          +0.025 ns              -0.01 ns
Placed cells and cell area                     53,863, 932,788 um2    54,201, 936,991 um2
Placed utilization with macros                 60.8%                  60.9%
Placed slack, ideal clocks                     +0.270 ns              -0.162 ns (TNS -2.67)
=============================================  =====================  =====================

The synthesized area grew by 2,866 um2, within the window of about
17,900 um2 that the starting utilization leaves. The placed slack of
-0.162 ns lies within 5% of the period (-0.31 ns), and the worst endpoints
were the read registers of the frame store's macro F0. The flow went on to
the clock tree and routing. Its own timing (the layout program's
extraction) gave at each stage:

==================  ============  ============  ============  ===================
Stage               func setup    capture       shift setup   Global route
                                  setup                       overflow
==================  ============  ============  ============  ===================
Clock tree          -0.004        +0.778        +1.142
Detailed route      -0.360        +0.446        +0.446        3,807 tracks on
                                                              1,231 edges
Routed repair       -0.315        +0.446        +0.446
==================  ============  ============  ============  ===================

The 27 failing endpoints of the routed trial were, by class::

  u_frame_store.gen_macro[0].read_value[56]/D      -0.32  SRAM read
  u_app.g_macro[0].macro.macro/B_DIN[5]            -0.20  SRAM inputs
  u_lane1.regen.term_imag_1[14]/D                  -0.10  lanes, other
  u_frame_store.gen_macro[0].macro.macro/A_ADDR[5] -0.09  SRAM inputs

The F0 read register ``read_value[56]`` stood at x = 49 um while its pin
``A_DOUT[56]`` lies at x = 735 um, so a repair buffer drove 0.163 pF of wire
behind a 5.45 ns access. The placement fence of each macro's read registers
spans the whole macro, and global placement had left some registers at its
far end.

Changes
-------

Read registers at their pins (7d06406). After global placement each read
register is moved across the channel to the x of the macro pin that drives
it, through any buffer that synthesis put between them, and detailed
placement legalizes it there. 788 registers moved, the farthest by 689 um.
The routed trial then closed in the flow's own timing at +0.069 ns in
``func``, +0.333 ns in capture and shift and +0.092 ns of hold, with 3,187
tracks of global-route overflow. This was the first routed pass of release
2.0, and its RTL (release 1.2's, merged at c33a019) was declared frozen
there. A later RTL change needs a reason from a report, a review row or a
failing test.

Lane requests registered in the stores (b9be5c1, design review S3 and S1).
Release 1.1's worst capture path ran from a lane 1 read request straight
into an a-posteriori ``B_MEN``, and at 7d06406 the same path kept +0.472 ns
of capture's 5 ns window. The review row asks that no lane register reach a
macro of the next scan group without a register of the store, whatever the
slack. The a-posteriori store now registers each lane's read request, and
the extrinsic store registers the port of the lane that holds it as a whole.
The lane runs its tokens one cycle earlier and issues its sample reads from
the first token stage, so the detection keeps its 897 cycles and the frame
its 9,455, and the change costs none of the 545 spare cycles. It adds 108
registers (24 in the a-posteriori store, 58 in the extrinsic store and 26 in
the lanes' fifth token stage), about 6,900 um2 at 63.5 um2 a scan flip-flop.
Synthesis gave 745,408 um2, 8,345 um2 over release 1.1 and inside the window
of about 17,900 um2, and 8,329 registers. Its routed trial (``make final BUILD=build/trial_s3``)
gave +0.026 ns in ``func``, +0.861 ns in capture and shift and +0.090 ns of
hold in the flow's own timing, with 1,001 tracks of global-route overflow on
909 edges.

Pins in release 1.1's places (850b9e0). ``flow/pin_compare.py`` on the
routed layout of b9be5c1 against release 1.1's final DEF (from
``make release-1.1``) found the outline, the power taps and the 14,335 supply
shapes on Metal5 and TopMetal1 equal, but 77 pins moved and the pin order
changed on the east, south and west edges, because placement placed the pins
afresh from the new cell placement::

  FAIL pins: 0 missing, 0 extra, 77 moved
    m_axis_tdata[0]: ('Metal3', '( -360 -100 ) ( 360 100 )', 2468760, 956340, 'N'),
      reference ('Metal3', '( -360 -100 ) ( 360 100 )', 2468760, 1031100, 'N')
  FAIL pin order: differs on east, south, west

Placement now fixes every signal pin from a table written from release 1.1's
final DEF. The routed trial of 850b9e0 (``make final BUILD=build/trial_pins``)
passed the comparison and gave +0.084 ns in ``func``, +0.700 ns in capture
and shift and +0.090 ns of hold in the flow's own timing, with 1,379 tracks of
global-route overflow on 921 edges::

  pass outline: ( 0 0 ) ( 2469120 1644300 )
  pass pins: 84 pins on the same layers, shapes and places
  pass pin order: east 36, north 2, south 24, west 22
  pass power taps: equal
  pass grid: 14335 supply shapes on Metal5 and TopMetal1 in 2 nets
  pin compare: PASS

The metric recursions, the rotators, the decoder and the result stream were
left as they are, since none of their classes missed in the trial's report.

Congestion
----------

``make congestion`` on the placed design of 850b9e0, global route over each
macro channel::

  channel      height um gcells over overflow worst
  W0/F0             92.9           0        0     0
  F1/F2            126.9         236      411     4
  F3/F4            126.9           5        6     2
  F5/X              92.9          32       44     3
  X/W1              94.4           1        1     1
  A0/A1            123.8           0        0     0
  A2/A3            188.1         126      205     3
  C0/C1            123.9           0        0     0
  C1/C2            123.8           0        0     0
  elsewhere                      291      456     7

The channel between F1 and F2 carries the most, where the read registers of
both macros now stand at their pins, then the channel between A2 and A3.
Release 1.1's pins, fixed before the second global placement, moved some of
the overflow out of the channels (elsewhere: 456 tracks against 184 with the
pins free at b9be5c1). Detailed routing cleared every overflow with no
violation left. The picture of the routed layout is ``doc/layout_routed.png``
(``make routed-picture``).

Sign-off of the first routed pass (7d06406)
-------------------------------------------

``make signoff`` in a clean checkout of 7d06406 (``signoff`` 1.6d) gave 29
passed checks and one failure, ``record``: ``runs/signoff.csv`` still held
release 1.1's figures, and the period, the maximum delays, the power, the
bench's window edges, the excepted endpoints and the wire length had moved
by more than 2%. The main figures::

  setup_slack_ns 0.11015   hold_slack_ns 0.015556   power_mw 78.43
  period_ns 6.25           cell_area_um2 9.7368e+05 wire_length_um 3.8163e+06
  bench_frame_cycles 9455  bench_busy_from_ns 61863 bench_busy_to_ns 4.2878e+05

Earlier releases rebuilt
------------------------

``make release-1.1`` and ``make release-1.2`` (rules of f99a58a) checked out
9ea7560 and a790051 into work trees under ``build/releases``, ran each
commit's own build and compared the layout hashes with the release records.
Every hash was as recorded::

  release 1.1: build/organza_icr/layout/final.def 9e94ef6a as recorded
  release 1.1: build/organza_icr/layout/final.v d958c367 as recorded
  release 1.1: build/organza_icr/layout/unfilled.gds 2f88f6b7 as recorded
  release 1.2: build/organza_icr/eco/layout/final.def f5560b6f as recorded
  release 1.2: build/organza_icr/eco/layout/final.v dfb6f1d1 as recorded
  release 1.2: build/organza_icr/eco/layout/unfilled.gds a2c8d951 as recorded
  release 1.2: build/organza_icr/eco/final.gds 8639febc as recorded

The release 1.2 work tree rebuilt release 1.1's three files with the same
hashes before its change. The ``--release`` runs in the work trees ended::

  SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS organza_icr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable there, because a work tree under
``build/`` has no locked folder beside it. Release 1.1's build took 16 min
and its sign-off 22 min; release 1.2's build 29 min and its sign-off 18 min,
the two side by side on the same machine. The first run of
``make release-1.1`` stopped after its hash check, because the rule wrote the
sign-off log to a path relative to the work tree; the rule has used absolute
paths since, and the run above is the second.

Sign-off of release 2.0 (0ac6fe2)
---------------------------------

The main figures were first written into ``runs/signoff.csv`` by
``signoff run signoff/organza_icr.toml --record`` with every check but
``lock``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``drc`` and ``lvs``,
on a copy of the trial build of 850b9e0 (``build/trial_pins``), and
committed as 0ac6fe2. ``make signoff`` then ran in a clean checkout whose
layout was built from 850b9e0's files; 0ac6fe2 was pulled into it before its
sign-off started, and changes no layout input. Its layout equals the trial's
(``final.def`` 89ae9e37 in both). Layout hashes: ``final.def`` 89ae9e37,
``final.v`` f6c54317, ``unfilled.gds`` b4e09a5b, ``final.gds`` 286cea53.

``make signoff``, 22:55 to 00:39, exit 0::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off: 18 of 19 steps passed
  SIGN-OFF OPEN: density listed as open
  handoff check: MANIFEST.sha256 lists 66 files, every hash matched
  pin compare: PASS

``signoff run signoff/organza_icr.toml --release`` in the same checkout,
23:41 to 23:56::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``lock`` check compared the copies with the locked folder beside the
checkout.

========================================  ==============================================
Figure                                    Release 2.0
========================================  ==============================================
Setup, slow corner                        +0.174 func, +0.610 capture, +0.610 shift ns
Hold, fast corner                         +0.032 ns
Frame cycles                              9,455
Functional power, sustained workload      79.90 mW over 366,921 ns with six frames
Energy per frame                          4.886 uJ (target at most 5.08 uJ)
Static drop, functional / peak / shift    0.426% / 0.513% / 0.305% (94.61 and 59.97 mW)
Idle power                                12.95 mW, idle at all 5,120 cycles of the window
Flip-flops behind a gate                  92.0% (7,727 of 8,395, ``make clock-gating``)
Starting utilization                      56.25% with spares, 55.95% without
Hold cells                                0.60% of the cell area
Group skew, SRAM clock lead               91 ps (limit 125 ps); 0.613 to 0.722 ns
Settling                                  ``scan_en`` 8.656 ns, ``test_mode`` 6.032 ns
Final proof                               5,088 compare points
Placed cells, cell area                   57,300, 979,723 um2
Coverage, mutants                         99.90% lines, 99.73% branches; 29 of 30,
                                          18 of 20 control
========================================  ==============================================

The energy per frame is the power check's ``workload_energy_nj`` of
29,317 nJ over the six frames of its window. On this workload the core
waits for input at 6.25 ns: status packets leave 61.44 us apart, the rate at
which frames arrive at one beat per sample clock cycle.

Worst slack of every class in every mode at 0ac6fe2, from ``flow/margins.py``
on the sign-off run (the endpoints are left out here)::

  Setup, slow_1p08V_125C
  class                                      mode      slack ns  paths
  lanes other                                func         0.174   7266
  SRAM inputs                                func         0.223   1323
  read rotator                               func         0.224    138
  decoder other                              func         0.312   4267
  lane metric recursion                      func         0.352    319
  reset recovery                             func         0.498   8313
  other register to register                 func         0.526   3264
  SRAM read                                  func         0.612    788
  m_axis output                              func         0.637     80
  write rotator                              func         0.781    256
  lockup latch                               func         1.149      6
  clock gating and path delay to a cell pin  func         1.791    106
  scan ports                                 func         4.031     17
  clock crossing                             func         4.272     33
  port core_rst_n                            func         5.652      3
  port sample_rst_n                          func         5.864      1
  s_axis input                               func         7.500    347
  between scan groups 0 to 1                 capture      0.610     64
  reset recovery                             capture      0.869   8313
  between scan groups 2 to 3                 capture      2.810     60
  between scan groups 1 to 2                 capture      3.115     58
  between scan groups 3 to 0                 capture      3.199      4
  SRAM inputs                                capture      4.141   1323
  between scan groups 2 to 0                 capture      4.646     12
  between scan groups 0 to 2                 capture      5.364     64
  port core_rst_n                            capture      5.652      2
  between scan groups 3 to 1                 capture      6.103     48
  s_axis input                               capture      6.337    347
  m_axis output                              capture      6.857     80
  between scan groups 1 to 3                 capture      7.370     33
  scan ports                                 capture      7.550     16
  lockup latch                               capture      8.636      6
  between scan groups 3 to 2                 capture      9.774     48
  between scan groups 2 to 1                 capture     10.403     92
  between scan groups 1 to 0                 capture     12.149      6
  between scan groups 0 to 3                 capture     13.163     39
  lanes other                                capture     13.924   6950
  read rotator                               capture     13.974    138
  decoder other                              capture     14.062   4267
  lane metric recursion                      capture     14.102    319
  other register to register                 capture     14.276   3065
  SRAM read                                  capture     14.362    788
  write rotator                              capture     14.531    256
  clock gating and path delay to a cell pin  capture     15.541    106
  between scan groups 0 to 1                 shift        0.610     64
  reset recovery                             shift        0.869   8313
  between scan groups 2 to 3                 shift        2.810     60
  between scan groups 1 to 2                 shift        3.115     58
  between scan groups 3 to 0                 shift        3.199      4
  between scan groups 2 to 0                 shift        4.646     12
  between scan groups 0 to 2                 shift        5.364     64
  port core_rst_n                            shift        5.652      2
  between scan groups 3 to 1                 shift        6.103     48
  s_axis input                               shift        6.337    347
  m_axis output                              shift        6.857     80
  between scan groups 1 to 3                 shift        7.370     33
  scan ports                                 shift        7.550     16
  lockup latch                               shift        8.636      6
  between scan groups 3 to 2                 shift        9.774     48
  between scan groups 2 to 1                 shift       10.403     92
  between scan groups 1 to 0                 shift       12.149      6
  between scan groups 0 to 3                 shift       13.163     39
  lanes other                                shift       13.924   6950
  read rotator                               shift       13.974    138
  decoder other                              shift       14.062   4267
  lane metric recursion                      shift       14.102    319
  other register to register                 shift       14.276   3065
  SRAM read                                  shift       14.362    788

  Hold, fast_1p32V_m40C
  class                                      mode      slack ns  paths
  decoder other                              func         0.032   4394
  lanes other                                func         0.047   7266
  write rotator                              func         0.047    256
  lane metric recursion                      func         0.053    319
  read rotator                               func         0.080     11
  other register to register                 func         0.100   3330
  SRAM inputs                                func         0.143   1323
  lockup latch                               func         0.191      6
  s_axis input                               func         0.192    306
  m_axis output                              func         0.208     39
  clock gating and path delay to a cell pin  func         0.284    122
  reset removal                              func         0.425   8309
  SRAM read                                  func         1.422    788
  decoder other                              capture      0.032   4394
  lanes other                                capture      0.047   7134
  write rotator                              capture      0.047    256
  lane metric recursion                      capture      0.053    319
  read rotator                               capture      0.080     11
  other register to register                 capture      0.093   3274
  scan ports                                 capture      0.135     16
  SRAM inputs                                capture      0.143   1323
  s_axis input                               capture      0.189    306
  lockup latch                               capture      0.191      6
  m_axis output                              capture      0.269     36
  clock gating and path delay to a cell pin  capture      0.284    122
  SRAM read                                  capture      1.422    788
  between scan groups 2 to 1                 capture      5.090      2
  between scan groups 0 to 3                 capture      5.130      2
  between scan groups 3 to 2                 capture      5.522      1
  between scan groups 1 to 3                 capture     10.138     33
  between scan groups 0 to 2                 capture     10.142     64
  between scan groups 3 to 1                 capture     10.637      1
  between scan groups 3 to 0                 capture     15.108      4
  between scan groups 2 to 3                 capture     15.128     33
  between scan groups 0 to 1                 capture     15.151     64
  decoder other                              shift        0.032   4394
  lanes other                                shift        0.047   7134
  write rotator                              shift        0.047    256
  lane metric recursion                      shift        0.053    319
  read rotator                               shift        0.080     11
  other register to register                 shift        0.093   3274
  scan ports                                 shift        0.135     16
  s_axis input                               shift        0.189    306
  lockup latch                               shift        0.191      6
  m_axis output                              shift        0.269     36
  clock gating and path delay to a cell pin  shift        0.284    122
  SRAM read                                  shift        1.422    788
  between scan groups 2 to 1                 shift        5.090      2
  between scan groups 0 to 3                 shift        5.130      2
  between scan groups 3 to 2                 shift        5.522      1
  between scan groups 1 to 3                 shift       10.138     33
  between scan groups 0 to 2                 shift       10.142     64
  between scan groups 3 to 1                 shift       10.637      1
  between scan groups 3 to 0                 shift       15.108      4
  between scan groups 2 to 3                 shift       15.128     33
  between scan groups 0 to 1                 shift       15.151     64

Not run on the 2.0 layout: the glitch ratio and the power sampling, whose
stretches are set in nanoseconds of the 7.14 ns workload (sign-off notes,
Release 2.0).
