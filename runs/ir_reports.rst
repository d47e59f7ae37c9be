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
``shift.rst``          Shift workload, the same items
``WORKLOAD_NET.png``   Drop map of VDD or VSS, with the taps and the worst node
=====================  ======================================================

The sign-off output is read from ``build/signoff/organza_icr`` and
``build/signoff/organza_icr_shift``. Set ``IR_SOURCE`` and ``IR_SHIFT_SOURCE``
to read another run. The maps need the Python package matplotlib.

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

The run
-------

The figures below come from the sign-off output of the closure run of commit
6c83ca4 (the closure run record). Its two sign-off folders were copied
unchanged into a build folder, and ``make ir-reports`` read them. The bench
and the two case files it runs are identical in that checkout and in this
one.

=========  ==============================  ===================  =========  ===========
Workload   Bench run                       Window (ns)          Power mW   At 1.25x mW
=========  ==============================  ===================  =========  ===========
func       ``case=workload,duty=80,``      76,283 to 529,449    79.05      98.81
           ``nostall``
shift      ``case=shift``                  65 to 30,080         46.81      58.51
=========  ==============================  ===================  =========  ===========

=========  ====  ========  =============  ============  ==================  ========================
Workload   Net   Worst mV  % at measured  % at 1.25x    Place (um)          Instance
=========  ====  ========  =============  ============  ==================  ========================
func       VDD   4.797     0.400          0.500         (881.04, 541.05)    ``clkbuf_0__001056_``
func       VSS   6.328     0.527          0.659         (881.04, 543.93)    ``clkbuf_0__001056_``
shift      VDD   3.081     0.257          0.321         (1653.08, 751.77)   ``sram_clock_root_group3``
shift      VSS   3.414     0.2845         0.356         (881.04, 543.93)    ``clkbuf_0__001056_``
=========  ====  ========  =============  ============  ==================  ========================

Every rail passes, the worst at 0.659% against the 2% limit. The worst VSS
node of both workloads and the worst VDD node of the functional one lie under
the clock buffer ``clkbuf_0__001056_``, at the west edge of the logic column
between the macro columns. The worst VDD node in shift lies under the buffer
``sram_clock_root_group3``, at the east edge of that column. These excerpts from ``func.rst`` and ``shift.rst`` show the windows:

.. code-block:: text

   Window                             76,283 to 529,449 ns (453,166 ns)
   Window figures                     FIGURE busy_from_ns 76283, FIGURE busy_to_ns 529449
   Configuration packets of the case  4 passes, interferer on
   Sample beats of the case           18,432, peak 128, rms 59.3, 452 of 36,864 components at full scale
   Status packets in the window       6, with 4 passes
   Frame cycles in the window         56,563 (89.1% of the window)

   Window                             65 to 30,080 ns (30,015 ns)
   Window figures                     FIGURE busy_from_ns 65, FIGURE busy_to_ns 30080
   Shift                              1,500 test clock cycles, 1.0 to 30,130.0 ns
   Packets in the window              0 input, 0 status

.. image:: ir_reports/func_VDD.png
   :width: 600
   :alt: VDD drop map of the functional workload

.. image:: ir_reports/func_VSS.png
   :width: 600
   :alt: VSS drop map of the functional workload

.. image:: ir_reports/shift_VDD.png
   :width: 600
   :alt: VDD drop map of the shift workload

.. image:: ir_reports/shift_VSS.png
   :width: 600
   :alt: VSS drop map of the shift workload

The workloads
-------------

The functional workload is the bench's case ``workload``: one configuration
packet of four passes with the interferer enabled, then six frames of both
signals with noise. The case generator gives the desired signal a gain of 100
at 20 degrees, the interferer 80 at 110 degrees and the noise a sigma of 16 on
each rail. These are the workload levels for which the specification's
constants were chosen, and 1.2% of the sample components reach full scale.
The input runs at 80% duty without backpressure, and the results are taken at
once. The window opens when the first frame has been stored and closes with
the last status packet. All six frames in it ran four passes.

The input, not the core, sets the pace. A frame of 3,072 beats at 80% duty
takes about 77 us to arrive, while its four passes take 9,420 to 9,455
cycles (67.3 to 67.5 us), so the core decodes for 89.1% of the window. A trial with
the window on the decoding of frame 2 alone (231,900 to 299,150 ns, a copy of
the main configuration in the build folder, not kept) gave 85.80 mW and a
worst drop of 0.415% on VDD and 0.544% on VSS, which is 0.68% at 1.25 times
that power.

The shift workload is the bench's case ``shift``. The bench stops the test
clocks, raises ``test_mode`` and ``scan_en``, restarts the four test clocks
(rising 5 ns apart in a 20 ns period) and drives random data into all eight
chains for 1,500 cycles. The window spans exactly this shifting. The run
then decodes the case ``nointerferer`` after the window, so the bench log
names that case.

The chains are 1,023 and 1,024 flip-flops long and start from the activity
run's start state, so random data fills them only after 1,024 of the 1,500
cycles. Averaged over the window, about two thirds of the flip-flop
cycles shift random data. A trial with the window on the last 474 cycles
(20,600 to 30,080 ns, a copy of the shift variant's configuration in the
build folder, not kept) gave 58.08 mW, 24% more than the window of record,
and a worst drop of 0.303% on VDD and 0.325% on VSS, which is 0.41% at 1.25
times that power. ``make ir-reports`` refuses that trial's output, because
its window is not the bench's figures.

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
The macros appear only at their supply pins. The power leaves glitches out,
because the activity comes from a run without cell delays.
