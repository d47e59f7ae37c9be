Release run record
==================

Release 1.1
-----------

Release 1.1 is commit 9ea7560. It holds the clock-gated RTL of 9a0ff91, the
spare cells, the fixes of the two earlier attempts below, and a new way of
writing the hand-off parasitics and of reading the hand-off views from a top.
Two clean checkouts of the commit were made side by side, with ``build/``
under ``/var/cache`` and the locked files in place. Both built the layout of
the earlier attempts byte for byte: ``final.def`` ``9e94ef6a...``,
``final.v`` ``d958c367...`` and ``unfilled.gds`` ``2f88f6b7...``. Every
sign-off figure of the second attempt below holds for the release.

Verdicts at 9ea7560
~~~~~~~~~~~~~~~~~~~

In checkout two, ``make final`` and ``signoff run signoff/organza_icr.toml
--release`` took 31 minutes together::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/organza_icr.toml --record`` then ran on the same build
(28 passed, record not compared) and left ``runs/signoff.csv`` unchanged:
power 71.601 mW, setup +0.2149 ns, hold +0.023877 ns.

``make signoff`` (checkout one) ran from 20:14 to 22:10, 116 minutes, and
exited 0. Its sign-off part ended as before (main configuration ``SIGNOFF
PASS``, shift, peak and idle variants pass, own steps 18 of 19, ``SIGN-OFF
OPEN`` on density, TM2.c alone). The hand-off package then passed::

    compare: passed, 112 port checks compared at corner slow in mode func, 0 beyond tolerance, largest difference 0.2451 ns, 0 not compared
    compare: passed, 112 port checks compared at corner fast in mode func, 0 beyond tolerance, largest difference 0.1116 ns, 0 not compared
    compare: passed, 144 port checks compared at corner slow in mode shift, 0 beyond tolerance, largest difference 0.2265 ns, 0 not compared
    compare: passed, 144 port checks compared at corner fast in mode shift, 0 beyond tolerance, largest difference 0.0969 ns, 0 not compared
    compare: passed, 144 port checks compared at corner slow in mode capture, 0 beyond tolerance, largest difference 0.2264 ns, 0 not compared
    compare: passed, 144 port checks compared at corner fast in mode capture, 0 beyond tolerance, largest difference 0.0969 ns, 0 not compared
    handoff check: MANIFEST.sha256 lists 66 files, every hash matched
    handoff check: passed, 14 files in build/organza_icr/handoff

``make handoff-package-test``, run by hand on the same build afterwards,
passed 23 cases: the three intact inputs passed and each of the 20 broken
ones failed as it should. ``make margins`` gave the same table as the second
attempt, line for line.
The timed scan simulation now reads its delays from the new hand-off
parasitics, so the clock insertion it sees rose from 0.829 to 0.866 ns to
0.874 to 0.920 ns at the fast corner, and from 2.110 to 2.145 ns to 2.116 to
2.172 ns at the slow one. Both corners still pass.

The hand-off timing comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 206b0cf the fast shift and capture comparisons failed on the hold of
``scan_in[5]`` (below). Two causes were found by timing that port by hand on
the 206b0cf build, in the layout tool, with the path written out in full.

First, the models were written from the layout flow's own extraction of the
final layout, while sign-off extracts with OpenROAD. The flow's extraction
reads far less wire resistance. Compared net by net with OpenROAD's
extraction of the same DEF and rules (``flow/spef_compare.py``, the
``make extraction-compare`` of later commits, here on the 9ea7560 build)::

    spef: capacitance ratio over 22752 nets: median 1.026, least 0.930, most 1.322; 1 of 56531 nets equal
    spef: resistance ratio over 56531 nets: median 0.168, least 0.106, most 0.926; 0 of 56531 nets equal

With the flow's parasitics the late clock arrival at the port's register
(``u_decoder.g_row[14].row.delayed[43]``) was 0.935 ns, and with the
sign-off parasitics 1.038 ns, so the model's hold arc was about 0.10 ns too
small. OpenROAD's extraction of the final DEF equals the sign-off
command's in every net's resistance and capacitance, and
``flow/handoff_extract.tcl`` now writes the hand-off parasitics with it.

Second, the hand-off top set the minimum input delay to the reference
arrival as the flat timing gives it, without derate (0.955 ns on test_clk3).
The flat hold check launches from the reference register's early clock,
5% down. The top now derates the reference arrival as the flat timing
derates the reference register's clock: late for input setup and output
hold, early for input hold and output setup. The tolerance of the
comparison was not changed.

On the 206b0cf build the two fixes, run by hand, gave the same six results
that ``make signoff`` of 9ea7560 gave:

=====================================  ============  ============
Figure                                 206b0cf       9ea7560
=====================================  ============  ============
``scan_in[5]`` hold, fast shift model  0.275 ns      0.126 ns
``scan_in[5]`` hold, flat sign-off     0.126 ns      0.126 ns
Comparisons passed                     4 of 6        6 of 6
Largest difference, model optimistic   +0.149 ns     +0.018 ns
Largest difference of either sign      0.201 ns      0.245 ns
=====================================  ============  ============

The largest remaining difference, 0.245 ns on ``m_axis_tdata[4]`` at the
slow corner, is on the safe side. In the layout tool's flat timing of that
path with the sign-off parasitics, 0.091 ns of it is clock reconvergence
pessimism that the flat timing takes back and a model arc cannot, and
0.137 ns is the layout tool's timer reading the path slower than the
sign-off command's.

Second attempt (206b0cf)
~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt was commit 206b0cf. It holds the clock-gated RTL of
9a0ff91, the spare cells and the fixes of the first attempt below. Two clean checkouts of
the commit were made side by side, with ``build/`` under ``/var/cache`` and
the locked files in place. Both built the files of the first attempt,
byte for byte: ``final.def`` ``9e94ef6a...``, ``final.v`` ``d958c367...``
and ``unfilled.gds`` ``2f88f6b7...``.

Verdicts at 206b0cf
~~~~~~~~~~~~~~~~~~~

In checkout two, ``make final`` took 13 minutes and ``signoff run
signoff/organza_icr.toml --release`` 22 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/organza_icr.toml --record`` then ran on the same build
(28 passed, record not compared). It wrote the 18 figures of
``runs/signoff.csv`` again, and the file did not change: power 71.6013 mW,
setup +0.214897 ns, hold +0.023877 ns, 43,772 synthesized cells.

``make signoff`` (checkout one) ran from 15:24 to 17:21, 117 minutes, beside
checkout two and a CI run::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    step density: FAIL, organza_icr_density open on TM2.c, TopMetal2 0.00% (min 25.00%), listed in signoff/pending; 36 other density rules pass
    step utilization: PASS, starting utilization 55.73%, target 56% within 0.5 points, 56.04% with 11902 um2 of spare cells
    step group_skew: PASS, spread of the groups' mean arrivals 74 ps, limit 143 ps
    step hold_area: PASS, hold cells 0.49% of the cell area, limit under 10%
    step sram_clock: PASS, SRAM clock pins lead the registers around them by 0.586 to 0.701 ns, target 0.5 to 0.8 ns
    step scan_enable_settling: PASS, scan_en 7.720 ns at rebuffer15993/A; test_mode 6.661 ns at u_decoder.rotate[2][2]$_DFF_PP0_/RESET_B, limit 20 ns
    step scan_sim_timed: PASS at corner fast, insertion 0.829 to 0.866 ns; PASS at corner slow, insertion 2.110 to 2.145 ns
    step equivalence_final: PASS, equivalence: PASSED, 5,088 compare points proved, none open, 15 s
    step idle: PASS, idle power 10.55 mW, drop VDD 0.13192%, VSS 0.12383%; the pass sequencer is idle at all 4482 core cycles
    step netlist_random_start: PASS, 40 of 40 seeds
    sign-off: 18 of 19 steps passed
    SIGN-OFF OPEN: density listed as open
    compare: MISMATCH scan_in[5] input hold: model 0.2750 ns, flat 0.1257 ns, tolerance 0.1455 ns
    compare: FAILED, 144 port checks compared at corner fast in mode shift, 1 beyond tolerance, largest difference 0.1493 ns, 0 not compared
    make: *** [Makefile:261: signoff] Error 2

The sign-off part ends as release 1.0.2 did, open on TM2.c alone. The shift,
peak and idle variants passed their power and ir checks, and the margins and
the IR reports were written. The hand-off package then stopped in its top
timing comparison. The functional comparisons at both corners and the shift
comparison at the slow corner passed (largest differences 0.165, 0.119 and
0.201 ns). At the fast corner in shift mode, the model's hold slack at
``scan_in[5]`` is 0.149 ns higher than the flat one, against a tolerance of
0.1455 ns. The port's first flip-flop, ``u_decoder.g_row[14].row.delayed[43]``,
lies behind a clock gate, so its clock arrives at 1.015 ns, 0.059 ns after
the group's reference arrival of 0.955 ns, while the tolerance allows 10% of
the reference for the derated insertion. The model folds that insertion in
without derate and the flat timing derates it. Counting 5% of the
register's own arrival instead of the reference's would give a tolerance of
0.1485 ns, still below the difference, so the clock arrival does not
explain all of it. The data path is one input buffer (0.033 ns at the fast
corner, from a hold report of the final layout in the flow's timer), so its
derate does not explain the rest either, and the cause is not yet found.
The tolerance was not changed after this run. The capture comparisons were then run by hand on the same
tables: the slow corner passed (largest difference 0.201 ns) and the fast
corner failed on the same check of ``scan_in[5]``. The package's reports and
its manifest were not made, so the package of this release is the hand-off folder
(views, chain description, spare list, IR reports), not a checked package.
The causes were found afterwards (The hand-off timing comparison, above),
and two statements of this paragraph proved wrong. The model's setup and
hold arcs do hold the derated insertion, and in the full path report the
input buffer drives 0.10 pF and takes 0.17 ns at the fast corner.

The slow-corner timed scan simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 7304cd3 the timed scan simulation failed at the slow corner on chain 6
alone::

    flush: scan_out[6] gave 0 in cycle 1035, expected the bit of cycle 0 (1)
    scan: flush                        FAIL 37 of 519 bits
    scan: unload against reference     FAIL 520

Every load and the capture passed, so the chain shifted correctly inside,
and the output came one cycle late. The testbench strobed all eight scan
outputs 1 ns before test_clk0 rises, which is 4 ns after the test_clk3 edge
that launches chains 4 to 7. The shift-mode sign-off timing at the slow
corner gives ``scan_out[6]``, behind ``u_app.read_data[116]``, a setup slack of
7.46 ns against the 10 ns output budget on test_clk3, an arrival about 4.4 ns
after the edge. The test constraints budget each scan port from the clock of
the group its chain ends in, so the strobe did not follow them. Commit
206b0cf strobes each ``scan_out`` 1 ns before the edge of its chain end's
group and writes that rule into the chain description, whose check now fails
on the old single strobe. On the build of 7304cd3 both corners then passed
(148 s slow, 143 s fast, no timing check fired). The untimed break test
caught 5 of 5 damages and the timed break test at the slow corner 3 of 3.

Worst paths per mode
~~~~~~~~~~~~~~~~~~~~

From ``make margins`` of the release run (setup at the slow corner, hold at
the fast corner, 5% OCV, extracted parasitics):

=======  =====  ========  =========================  =====================================================================
Mode     Check  Slack ns  Class                      Path
=======  =====  ========  =========================  =====================================================================
func     setup  +0.285    SRAM inputs                ``u_app.held_valid[0]`` to ``u_app.g_macro[1]`` ``B_DIN[25]``
capture  setup  +0.215    SRAM inputs                ``u_lane1.app_read_bit[3]`` to ``u_app.g_macro[0]`` ``B_MEN``
shift    setup  +0.652    between scan groups 0, 1   ``u_frame_store.gen_macro[5].read_value[44]`` to
                                                     ``u_lane0.samples_in[44]``
func     hold   +0.024    register to register       ``u_input.fill_data[18]`` to ``u_input.fifo.read_valid`` (scan input)
capture  hold   +0.024    register to register       the same path
shift    hold   +0.024    register to register       the same path
=======  =====  ========  =========================  =====================================================================

Release 1.0 had +0.601 ns in func and +0.538 ns in capture and shift, and
+0.069 ns of hold. The worst setup paths of release 1.1 end at the inputs
of the a-posteriori macros. Clock pin slew at the typical corner is 79 ps (SRAM pins 51 ps).

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Power by group, functional workload (the power check of the release run;
release 1.0 from its own ``make signoff``):

===========================  ==========  ===========
Group                        1.0 (mW)    1.1 (mW)
===========================  ==========  ===========
Clock network                13.10       11.16
Registers                    38.54       27.60
Combinational logic          14.63       14.04
Macros                       18.80       18.80
Total                        85.07       71.60
===========================  ==========  ===========

Power by phase of a pass, from the power sampling record (zero-delay
activity, each gate's clock subtree counted with its unit), on the layouts of
release 1.0.1 and of release 1.1:

=====================  ========  ==========  ==========  =======
Phase                  Cycles    1.0.1 (mW)  1.1 (mW)    Change
=====================  ========  ==========  ==========  =======
Interferer detection   21,633    84.57       69.52       -17.8%
Desired detection      22,210    90.38       77.20       -14.6%
Decoding               12,720    76.90       65.82       -14.4%
Output                 36        52.05       23.68       -54.5%
Idle                   107       67.70       32.16       -52.5%
=====================  ========  ==========  ==========  =======

The shift variant gave 60.72 mW (drop 0.304% on VDD), the peak variant
81.98 mW (0.471% on VSS) and the idle variant 10.55 mW (0.132% on VDD).
With the glitch ratio of 1.229 (glitch ratio record) the functional power
would be 88.52 mW at the bound. The layout picture in ``doc/`` is this
layout.

First attempt, 7304cd3
~~~~~~~~~~~~~~~~~~~~~~

Commit 7304cd3 was first made the release, from two clean checkouts on
the same layout. ``--release`` passed with 29 checks, and ``make signoff``
ran from 12:34 to 14:13 with 16 of 19 own steps passed::

    step scan_sim_timed: FAIL, ... PASS at corner fast ...; FAIL at corner slow (SCAN SIM FAIL: flush unload against reference)
    step equivalence_final: FAIL, equivalence: FAILED, the spare cells were not let off
    sign-off: 16 of 19 steps passed
    SIGN-OFF FAIL

The final proof failed because spare flop ``spare_78_sdfrbpq_0`` ends a chain
and drives the scan output through a buffer. The proof takes the scan outputs
off its copy, so the buffer then loads nothing, which the spare check did not
accept. Commit 4d4915c lets off such a flop as the scan path, and the release
run above proved 5,088 compare points. The timed scan failure is described
above. The hand-off package was not reached in that run.

Release 1.0.2
-------------

Release 1.0.2 is commit 56ab4c6. It takes the kit's density rules out of the
main configuration into ``signoff/organza_icr_density.toml``, adds the own
steps ``density``, ``idle`` and ``netlist_random_start`` to ``make signoff``,
and removes two repeated pieces of script. Neither the RTL nor the layout
scripts' results changed. Two clean checkouts of the commit were made side by
side on a new machine, each with ``build/`` under ``/var/cache`` and the
locked files in place. Both built the same files as release 1.0.1:

===================================  ==================
File                                 sha256
===================================  ==================
``layout/final.def``                 ``25614c6d...``
``layout/final.v``                   ``966b0fa3...``
``layout/unfilled.gds`` (merge)      ``a46d4d30...``
``final.gds`` (with density fill)    ``8f109191...``
===================================  ==================

Verdicts
~~~~~~~~

``make signoff`` (checkout one) ran from 08:42:22 to 10:46:48, 124 minutes,
on a machine that also ran the second checkout and other builds (a load
average of 40 to 50 for most of the run)::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    step density: FAIL, organza_icr_density open on TM2.c, TopMetal2 0.00% (min 25.00%), listed in signoff/pending; 36 other density rules pass
    step idle: PASS, power pass, ir pass; idle power 45.83 mW, drop VDD 0.32192%, VSS 0.44417%; ...
    step netlist_random_start: PASS, own netlist_random_start: PASS, 40 of 40 seeds passed +case=reset_sample on build/organza_icr/layout/final.v, 118 s
    sign-off: 18 of 19 steps passed
    SIGN-OFF OPEN: density listed as open
    handoff check: MANIFEST.sha256 lists 65 files, every hash matched

The main configuration passes with the kit's main and extra DRC rules on the
filled GDS. The density step is the one open step: its ``drc`` check passed 3
of 4 items and TM2.c is open for that configuration alone. The step's rule
lines:

=========  ============================  =======
Rule       Figure                        Verdict
=========  ============================  =======
AFil.g     Activ 37.05% (min 35%)        pass
AFil.g1    Activ 37.05% (max 55%)        pass
GFil.g     GatPoly 20.48% (min 15%)      pass
M1.j, .k   Metal1 39.40% (35 to 60%)     pass
M2.j, .k   Metal2 35.69% (35 to 60%)     pass
M3.j, .k   Metal3 37.37% (35 to 60%)     pass
M4.j, .k   Metal4 41.18% (35 to 60%)     pass
M5.j, .k   Metal5 36.28% (35 to 60%)     pass
TM1.c, .d  TopMetal1 35.00% (25 to 70%)  pass
TM2.c      TopMetal2 0.00% (min 25%)     open
TM2.d      TopMetal2 0.00% (max 70%)     pass
LBE.i      LBE 0.00% (max 20%)           pass
=========  ============================  =======

The 19 window and slit rules (AFil.g2, AFil.g3, M1Fil.h to M5Fil.h, M1Fil.k
to M5Fil.k, Slt.i on Metal1 to TopMetal2) flagged no window or plate.

``make density-test`` in checkout two removed the 290,653 Metal3 fill shapes
from a copy of the final GDS, and the density step failed as it must, in 30
minutes::

    FAIL  density              organza_icr_density: failed: M3.j, Metal3 20.96% (min 35.00%); failed: M3Fil.h, 12 windows flagged
    density test: PASS, the step failed M3.j without the Metal3 fill

In checkout two, ``make final`` built the layout in 9 minutes, and the first
``signoff run signoff/organza_icr.toml --release`` was killed by the kernel
for want of memory after 14 minutes, with three sign-off runs and several
builds on the machine. The second ran from 09:06:58 to 09:39:07, 32 minutes::

    PASS  drc          3 of 3 items passed, 1920 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` reads as not applicable because the checkouts lie outside the
project's folder; continuous integration runs it.

The idle step gave the same figures as the idle power record: 45.83 mW over
4,482 idle core cycles from 274,000 to 306,000 ns of
``case=workload,duty=80,nostall`` at ``+duty=60``, with a drop of 0.444% on
VSS and 0.322% on VDD. ``make netlist-random-start-test`` was not repeated
in these checkouts; its failure on a cut synchronizer reset is in the random
start record.

Not run
~~~~~~~

The release run left out the kit's extra DRC rules (a release of over 10,000
cells); ``make signoff`` ran them. The glitch ratio and the power sampling
were not run again, since the DEF and netlist are release 1.0's.

Release 1.0.1
-------------

Release 1.0.1 is commit 59370d9. Two clean checkouts of that commit were made
side by side. In the first, ``make signoff`` ran end to end. In the second,
``make final`` built the layout and ``signoff run signoff/organza_icr.toml
--release`` judged it. Both built the same final DEF and netlist as release
1.0, byte for byte, and the same filled GDS:

===================================  ==================
File                                 sha256
===================================  ==================
``layout/final.def``                 ``25614c6d...``
``layout/final.v``                   ``966b0fa3...``
``layout/unfilled.gds`` (merge)      ``a46d4d30...``
``final.gds`` (with density fill)    ``8f109191...``
===================================  ==================

The layout scripts changed only by keeping one copy of ``net_driver`` in a
shared script, and the RTL logic and the constraints did not change. The
stream without fill is release 1.0's ``final.gds``.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The main configuration runs the kit's density rules (``[decks] density``),
  and ``make final`` fills the GDS (the specification's Density fill
  section). TM2.c, a global TopMetal2 density of 25%, fails because the block
  draws no TopMetal2, and is open in ``signoff/pending``.
- ``make signoff`` gained the own step ``scan_enable_settling`` (16 steps),
  ends in ``SIGN-OFF OPEN`` when every miss is on the pending list, checks its
  prerequisites first, and gathers the peak variant into the hand-off package.
- The bench drives both resets unknown and then low from 1 ns, and the RTL
  assertions wait for a clock edge that has seen the reset (random start
  record). Synthesis gives the same netlist.

Verdicts
~~~~~~~~

``make signoff`` (checkout one), 61 minutes from 06:03:49 to 07:04:34::

    06:47:24   SIGNOFF OPEN organza_icr (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
    06:51:59   SIGNOFF PARTIAL organza_icr_shift (not signed off): 2 passed; ... (power and ir only)
    06:57:27   SIGNOFF PARTIAL organza_icr_peak (not signed off): 2 passed; ... (power and ir only)
    07:04:15 sign-off: 15 of 16 steps passed
    07:04:15 SIGN-OFF OPEN: signoff listed as open
    07:04:31 package: 66 files listed in build/organza_icr/handoff/MANIFEST.sha256
    07:04:34 handoff check: MANIFEST.sha256 lists 66 files, every hash matched

The main run's one miss::

    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1234.56, 822.15) in organza_icr

The other 15 own steps passed: ``signoff_shift``, ``signoff_peak``,
``power_taps``, ``four_state_rtl``, ``four_state_final``, ``dump_floorplan``,
``dump_final``, ``utilization``, ``group_skew`` (74 ps), ``hold_area``
(0.60%), ``sram_clock`` (0.581 to 0.745 ns), ``scan_enable_settling``,
``scan_sim``, ``scan_sim_timed`` (fast and slow, 0 timing check violations)
and ``equivalence_final`` (4,797 of 4,797 points, 15 s).

``signoff run signoff/organza_icr.toml --release`` (checkout two), started
after its ``make final`` at 06:13:38::

    06:36:14 FAIL  drc          3 of 4 items passed, 1356 s
    06:36:14         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1234.56, 822.15) in organza_icr [open: ...]
    06:36:14         note: the kit's extra rules were not run: this is a release of over 10,000 cells
    06:36:14 SIGNOFF FAIL organza_icr (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

The release bars fail an open item, so the release run fails on TM2.c alone.
``lock`` reads as not applicable in both checkouts, which lie outside the
project's folder; the lock check passed in ``make function-signoff``, which
CI runs.

Density
~~~~~~~

The density report of the main run::

    Activ      Density % = 37.05%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.48%  [Min = 15.00%]
    Metal1     Density % = 39.40%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.69%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.37%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 41.18%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 36.28%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.00%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Every window rule (AFil.g2, AFil.g3, M1Fil.h to M5Fil.h and M1Fil.k to M5Fil.k) passed. On
the release 1.0 GDS without fill, a density run (``--only drc``) failed
AFil.g, M1.j to M5.j, TM1.c, TM2.c and 74 windows of Metal1 to Metal5. The
first run with fill also failed M1Fil.c to M4Fil.c at 22,944 places, where
squares abutted the SRAM outlines, whose Metal1 to Metal4 shapes reach the
outline. The fill now keeps 1 um from the outlines.

Before the runs above, ``make signoff`` of commit 82693b7 in another clean
checkout built the same files and gave the same sign-off verdicts, then
stopped at the hand-off package, whose script refused the open ``drc``
check. Commit 59370d9 takes an open check whose misses all have a pending
reason.

Margins, IR and package
~~~~~~~~~~~~~~~~~~~~~~~

The DEF, the netlist and the parasitics are release 1.0's, so the margins by
class, the IR reports and the port comparison came out as in release 1.0:
setup +0.601 ns (func) and +0.538 ns (capture and shift, groups 0 to 1),
hold +0.069 ns, drop 0.542% (functional), 0.580% (peak window) and 0.326%
(shift) on VSS. The settling step gave 8.486 ns for ``scan_en`` (9,759 pins)
and 5.630 ns for ``test_mode`` (19,521 pins) against 20 ns.

``signoff run signoff/organza_icr.toml --record``, in a run of its own in
the second checkout (a release run may not write the record), wrote the same
18 figures to ``runs/signoff.csv``, which therefore did not change. It ended
in ``SIGNOFF OPEN`` on TM2.c, with 27 checks passed.

Not run
~~~~~~~

The release run left out the kit's extra DRC rules (a release of over 10,000
cells); the plain run of ``make signoff`` ran them, the fill rules among
them, and passed them. Timing does not see the fill, because extraction reads
the DEF. The glitch ratio and the power sampling were not run again, since the
DEF and netlist are release 1.0's.

Release 1.0
-----------

Release 1.0 is commit 21ed8b6. Two clean checkouts of that commit were made
side by side. In the first, ``make signoff`` ran end to end. In the second,
``make final`` built the layout and ``signoff run signoff/organza_icr.toml
--release`` judged it. Both checkouts built the same final DEF, netlist and
GDS, byte for byte equal to those of the closure run of 6c83ca4
(``25614c6d...``, ``966b0fa3...``, ``a46d4d30...``). The RTL is the frozen RTL
of 39afd6d. The commits after 21ed8b6 add the glitch measurement and make the
IR report count a status packet of its window's last nanosecond; the IR
figures below were written again with that count from this run's sign-off
output.

What changed since the closure run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout scripts did not change. The bench and the sign-off configurations
did:

- The functional power workload is the new bench run ``case=sustained,duty=100``:
  four passes, both signals at the reference gain of 100, the input offered
  faster than the core takes it. The closure run's workload had the
  interferer at 80 and left the core waiting for 11% of its window.
- The shift window opens once the longest chain holds random data (shift
  1,024 of 2,524).
- A peak variant judges power and drop over the highest-power phase, found by
  cluster sampling (the specification's Activity windows section).
- ``make signoff`` gained the steps ``signoff_peak`` and ``scan_sim_timed``
  and writes the margins, the IR reports and the hand-off package at its end.
- The bench and power figures of ``runs/signoff.csv`` were recorded again
  from the new workload (85.07 mW).

Verdicts
~~~~~~~~

``make signoff`` (checkout one), 52 minutes from 23:42:48 to 00:34:46::

    00:19:36   SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    00:24:03   SIGNOFF PARTIAL organza_icr_shift (not signed off): 2 passed; ... (power and ir only)
    00:28:54   SIGNOFF PARTIAL organza_icr_peak (not signed off): 2 passed; ... (power and ir only)
    00:34:26 sign-off: 15 of 15 steps passed
    00:34:26 SIGN-OFF PASS
    00:34:43 package: 64 files listed in build/organza_icr/handoff/MANIFEST.sha256
    00:34:46 handoff check: MANIFEST.sha256 lists 64 files, every hash matched

The 15 own steps: ``signoff``, ``signoff_shift``, ``signoff_peak``,
``power_taps`` (all three configurations), ``four_state_rtl``,
``four_state_final``, ``dump_floorplan``, ``dump_final``, ``utilization``,
``group_skew`` (74 ps), ``hold_area`` (0.60%), ``sram_clock`` (0.581 to
0.745 ns), ``scan_sim``, ``scan_sim_timed`` (fast and slow, 0 timing check
violations) and ``equivalence_final`` (4,797 of 4,797 points, 13 s).

``signoff run signoff/organza_icr.toml --release`` (checkout two), started
after its ``make final`` at 23:48::

    00:03:10 SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run did not run the kit's extra DRC rules ("a release of over
10,000 cells": 590 rules against 862 in the plain run, which passed them),
and neither run checked density. ``lock`` reads as not applicable in both
runs; the lock check passed in ``make function-signoff`` of the same
commit, which CI runs.

Figures
~~~~~~~

=====================================  ===========================================
Figure                                 Release run
=====================================  ===========================================
Setup slack, slow                      +0.601 ns func, +0.538 ns capture and shift
Hold slack, fast                       +0.069 ns
Functional power, sustained workload   85.07 mW, drop 0.413% VDD, 0.542% VSS
Peak window power                      92.34 mW, drop 0.450% VDD, 0.580% VSS
Shift power                            58.13 mW, drop 0.305% VDD, 0.326% VSS
Worst drop at 1.25 times power         0.725% (peak window, VSS), limit 2%
Placed cells, cell area                57,004 and 964,415 um2
Coverage, mutants                      99.87% and 99.70%; 27 of 30 and 17 of 20
Clock pin slew, typical                73.7 ps
=====================================  ===========================================

The IR reports of the three workloads, with their drop maps, are in the IR
drop reports record. The timed against zero-delay activity of the glitch
record puts the sustained workload at 101.66 mW at most, with 0.647% of drop.

Not run
~~~~~~~

CI ran on the release commit separately (11 passed, 0 failed, 6 min 56 s in
a clean clone with an empty HOME). The tests that need a finished layout
(margins, hold classes, clock gating, equivalence break, hand-off package,
timed scan, IR reports and glitch ratio) were run by hand on the closure
build or on this run's build, as their records say, and not again on the
release build. ``make power-sampling`` ran on the release build after the
sign-off and gave the figures of the specification's Activity windows
section.
