IR drop reports
===============

The specification's Power grid section limits the static drop on each rail to
2% of the supply at 1.25 times the power of each workload, which is 1.6% at
the measured power. ``make ir-reports`` writes one report for each workload
from the sign-off command's power and ir checks: the main configuration for
the functional workload and the shift variant for shift. The reports and a
drop map of each rail go to ``build/organza_icr/handoff/ir``:

=====================  ======================================================
File                   Contents
=====================  ======================================================
``func.rst``           Functional workload: bench run, window, power, drop
``peak.rst``           Highest-power phase of the functional workload
``shift.rst``          Shift workload, the same items
``WORKLOAD_NET.png``   Drop map of VDD or VSS, with the taps and the worst node
=====================  ======================================================

The sign-off output is read from ``build/signoff/organza_icr``,
``build/signoff/organza_icr_shift`` and ``build/signoff/organza_icr_peak``.
Set ``IR_SOURCE``, ``IR_SHIFT_SOURCE`` and ``IR_PEAK_SOURCE`` to read another
run. The maps need the Python package matplotlib.

Each report gives the bench run and its window, taken from the ``FIGURE``
lines ``busy_from_ns`` and ``busy_to_ns`` that the run prints. The step
stops when the window that the power check used is not the one of these
figures, when the power check's run is not the activity run, or when the
worst drop in a voltage file differs from the ir check's item. The worst
node is the node of lowest VDD or highest VSS voltage. Where several nodes
share it, a node of a cell with a function is taken. The nearest instance is
the nearest cell that is not a fill cell or an antenna diode. A map shows the
worst drop in each 10 um square, and grey where no cell pin lies (the
macros).

The release run
---------------

The figures below come from ``make signoff`` of release 1.1 (commit 9ea7560)
in a clean checkout (the release run record, section Release 1.1), which
wrote the reports into its hand-off folder. The maps in ``runs/ir_reports/``
were drawn by the run of the second attempt (206b0cf), on the same layout,
and the release run drew every one of them again byte for byte. The layout is the clock-gated layout with spare
cells.

=========  ==============================  ===================  =========  ===========
Workload   Bench run                       Window (ns)          Power mW   At 1.25x mW
=========  ==============================  ===================  =========  ===========
func       ``case=sustained,duty=100``     61,863 to 466,745    71.60      89.50
peak       ``case=sustained,duty=100``     219,787 to 226,427   81.98      102.48
shift      ``case=shift``                  20,560 to 50,560     60.72      75.90
=========  ==============================  ===================  =========  ===========

=========  ====  ========  =============  ============  ==================  ==================================
Workload   Net   Worst mV  % at measured  % at 1.25x    Place (um)          Instance
=========  ====  ========  =============  ============  ==================  ==================================
func       VDD   3.90      0.325          0.407         (1218.29, 994.63)   ``u_lane1.regen.weighted[9]``
func       VSS   4.46      0.372          0.465         (881.04, 1429.23)   ``clkbuf_6_1_0__01073_``
peak       VDD   4.79      0.399          0.499         (1218.29, 994.63)   ``u_lane1.regen.weighted[9]``
peak       VSS   5.65      0.471          0.588         (881.04, 1429.23)   ``clkbuf_6_1_0__01073_``
shift      VDD   3.65      0.304          0.380         (1642.80, 798.09)   ``clkbuf_leaf_2__01062_``
shift      VSS   3.63      0.303          0.378         (875.63, 582.37)    ``rebuffer4376``
=========  ====  ========  =============  ============  ==================  ==================================

Every rail passes, the worst at 0.588% against the 2% limit, on VSS in the
peak window. With the clock gates the worst functional nodes moved from the
root buffer of the core clock tree at the west edge of the logic column
(release 1.0) to a branch buffer in the north of that column on VSS and to
the lane 1 regenerator on VDD. Release 1.0 gave 0.542%, 0.580% and 0.326% on
VSS for the three workloads. The glitch record puts the functional power with
glitches at 88.52 mW at the bound, which gives about 0.46% on VSS at
measured power (0.57% at 1.25 times), scaled from the drop above.

.. code-block:: text

   Window                             61,863 to 466,745 ns (404,882 ns)
   Window figures                     FIGURE busy_from_ns 61863, FIGURE busy_to_ns 466745
   Configuration packets of the case  4 passes, interferer on
   Sample beats of the case           18,432, peak 128, rms 64.8, 1217 of 36,864 components at full scale
   Status packets in the window       6, with 4 passes
   Frame cycles in the window         56,563 (99.7% of the window)

   Window                     20,560 to 50,560 ns (30,000 ns)
   Window figures             FIGURE busy_from_ns 20560, FIGURE busy_to_ns 50560
   Shift                      2,524 test clock cycles, 1.0 to 50,610.0 ns

.. image:: ir_reports/func_VDD.png
   :width: 600
   :alt: VDD drop map of the functional workload

.. image:: ir_reports/func_VSS.png
   :width: 600
   :alt: VSS drop map of the functional workload

.. image:: ir_reports/peak_VSS.png
   :width: 600
   :alt: VSS drop map of the peak window

.. image:: ir_reports/shift_VDD.png
   :width: 600
   :alt: VDD drop map of the shift workload

.. image:: ir_reports/shift_VSS.png
   :width: 600
   :alt: VSS drop map of the shift workload

The workloads
-------------

The functional workload is the bench's case ``sustained``: one configuration
packet of four passes with the interferer enabled, then six frames in which
both signals have the reference gain of 100 (the desired signal at 20 degrees,
the interferer at 110) with noise of sigma 16 on each rail. The input is
offered at full duty, faster than the core takes it, so the input waits on
the core and the core never waits: the status packets come 9,420 to 9,455
core cycles apart, and the six frames fill 99.7% of the window. 3.3% of the
sample components reach full scale. The window opens when the first frame has
been stored and closes with the last status packet.

The peak window is the desired detection of the second pass of frame 2, the
phase of the highest mean power in the power sampling record.

The shift workload is the bench's case ``shift``. The bench stops the test
clocks, raises ``test_mode`` and ``scan_en``, restarts the four test clocks
(rising 5 ns apart in a 20 ns period) and drives random data into all eight
chains for 2,524 cycles. The window opens at shift 1,024, when the longest
chain holds random data from end to end, and spans the last 1,500 shifts.

Before the release
------------------

The closure run of 6c83ca4 judged the earlier workloads. Its functional run
was the case ``workload`` at 80% duty, whose interferer had a gain of 80 and
whose core decoded for 89.1% of the window (79.05 mW, worst drop 0.527%, or
0.659% at 1.25 times). Its shift window began with the first shift, so about a
third of the flip-flop cycles held the start state (46.81 mW, 0.2845%). Two
trials on that run's output, not kept, showed what the windows hid: the
decoding of frame 2 alone gave 85.80 mW and 0.544% on VSS, and the last 474
shifts gave 58.08 mW and 0.325%. The bench cases were changed to the present
ones on these findings.

Bad-input test
--------------

``make ir-reports-test`` runs the report on copies of the functional sign-off
output, each broken in one way, and on an intact copy. It passed on the
closure run's output. The report stopped, with the expected message, when:

- a voltage file was missing, or cut short in its last line
- the ``FIGURE busy_to_ns`` line was missing from the bench log
- the ``power_mw`` figure or the verdict was missing, or the verdict was FAIL
- the ir check had not run
- the power window was not the bench's window
- one VSS node was moved to 20 mV (1.67%, so 2.08% at 1.25 times) with a
  sign-off item that passed it against a bar of 5%

The intact copy gave its report.

What was not checked
--------------------

The drop is static, at the typical corner, with the supply taps as ideal
sources. Dynamic drop, current density and electromigration were not
analysed, although ``ir/NET.current.csv`` holds the current of each segment.
The macros appear only at their supply pins. The sign-off power leaves glitches out,
because the activity comes from a run without cell delays; the glitch record
estimates them.
