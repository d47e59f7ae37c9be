Idle power of the release layout
================================

The next release gates the clocks of the lanes and other units, and its idle
power must be compared with this layout's by the same method. Until now the
only idle figure was the power sampling model's 67.70 mW (68.42 mW before the
clock subtrees were counted with their gates, the specification's Power grid
section, Activity windows), which is not a sign-off power run.
This run signed off power and drop over a stretch in which the core has
finished a frame and waits for the next one, with the configuration
``signoff/organza_icr_idle.toml``, on the release 1.0.1 layout (59370d9,
whose final DEF and netlist are release 1.0's). The inputs were that
release's ``make signoff`` build, read in place. Nothing was rebuilt.

Window
------

In the locked bench, a frame of 3,072 beats takes 61,440 ns to arrive at full
duty, and a frame of four passes takes 9,422 core cycles (67,273 ns) to
decode, so at full duty the core never waits. The bench run
``case=workload,duty=80,nostall`` is given ``+duty=60`` ahead of its own
plusargs (the first match wins), which makes each frame take about
102,400 ns to arrive. The core then waits for every frame while the other
bank fills. The activity run of the power check printed::

   case workload: 18435 input entries, 216 expected entries, duty 60%, ready 100%, seed 1
   status packet at 272951.5 ns: frame 1, 4 passes, 0 unsatisfied, 0 dropped, 9422 cycles
   input packet 4 taken at 307023.3 ns: 3072 beats, samples
   BENCH PASS

The window runs from 274,000 to 306,000 ns, from 1,048 ns after the status
packet of frame 1, its last result word, to 1,023 ns before the last beat of
frame 2 is taken. These times hold on the gated layout as long as the RTL
schedule stays the same, because the bench reseeds its random numbers from
``+seed`` and the netlist run matches the RTL run cycle for cycle. The window
check fails if they move. An RTL run of the same bench and plusargs, with a
probe on the sequencer state that was not kept, gave the same packet times
and showed the sequencer in ``IDLE`` from 272,059 to 307,074 ns.

``signoff/own/idle_window.py`` reads the power check's own activity of the
final netlist (``activity/activity.tcl``), its window (the report's note) and
its run log. It fails unless every bit of ``u_sequencer.state`` holds the code
of ``IDLE`` (``3'b000``, read from ``rtl/pass_sequencer.sv``) with no toggle
over the window, and ``m_axis_tvalid`` stays low::

   idle window: the power check counted 274000 to 306000 ns
   idle window: 4482 core cycles at 7.14 ns
   idle window: IDLE is 3'b000 in rtl/pass_sequencer.sv
   idle window: PASS, the pass sequencer is idle at all 4482 core cycles from 274000 to 306000 ns and no result word is offered

Results
-------

``signoff run signoff/organza_icr_idle.toml --only power,ir --out
build/signoff/organza_icr_idle`` passed both checks (SIGNOFF PARTIAL, as
``--only`` gives). The other two columns are the release 1.0.1 run's main
configuration and peak variant (the release run record):

==========================  ==============  ===========  ===========
Figure                      Whole workload  Peak window  Idle window
==========================  ==============  ===========  ===========
Core cycles                 56,706          930          4,482
Power                       85.07 mW        92.34 mW     45.83 mW
Clock network               13.10 mW        12.32 mW     12.17 mW
Registers                   38.54 mW        37.78 mW     31.57 mW
Combinational logic         14.63 mW        17.91 mW     0.80 mW
Macros                      18.80 mW        24.33 mW     1.29 mW
Internal power              61.93 mW        67.12 mW     36.19 mW
Switching power             23.13 mW        25.21 mW     9.63 mW
Drop, VSS                   0.542%          0.580%       0.444%
Drop, VDD                   0.413%          0.450%       0.322%
==========================  ==============  ===========  ===========

Leakage is 0.014 mW. The worst VDD drop lies at ``clkbuf_0__001056_`` and the
worst VSS drop at ``clock_delay_1015701``, both in the clock tree, against the
bar of 1.6%. The clock network and the registers draw 43.74 mW of the idle
power, while the combinational logic draws 0.80 mW, so almost all of it is
clocking. By instance, the two ungated lanes draw 23.16 mW (33.63 mW over the
whole workload), the decoder 1.99 mW (7.28 mW) and the cells at the top
level, most of them in the clock tree, 12.93 mW (27.68 mW). These come from
the run's ``power/instances.tsv``, summed by the first part of each name.

Comparison with the sampling model
----------------------------------

The model's 67.70 mW is 21.87 mW above the sign-off figure, for two reasons.

- It measures other cycles. The model calls a cycle idle when the sequencer
  is in ``FRAME_END`` or ``IDLE`` and no result word is offered. Its workload
  is the sustained run at full duty, where the next frame is already complete
  when one ends, so the sequencer passes through ``IDLE`` in one cycle. Its
  107 idle cycles are the ends of frames, next to the decoding and the output
  read-out, not a wait.
- It holds the power outside its 37 units and the 25 gates' clock subtrees
  at the main run's 26.79 mW. The model's own ``unit_power`` of
  ``flow/power/power_sampling.py``, with the subtree list that ``make
  power-sampling`` traces from the release netlist, gives 12.96 mW outside
  them on this run's ``instances.tsv``. The constant alone therefore puts
  13.83 mW too much into any idle figure of the model. The model also
  scales each unit's power with its data toggles, which leaves out the
  clock-pin power that the registers draw while their data is still. That
  error goes the other way, and this run does not separate the two.

The idle figure of the next release must therefore be compared with the
45.83 mW of this configuration, not with the model's.

Runs and checks
---------------

The first run took 4 min 34 s. ``run_signoff.py --steps idle power_taps``,
which runs the same sign-off and then the window check, passed in 358 s on a
machine with a load average of about 50, with the same figures::

   step idle: PASS, power pass, ir pass; idle power 45.83 mW, drop VDD 0.32192%, VSS 0.44417%; idle window: PASS, ...
   step power_taps: PASS, 20 taps of VDD, VSS as placed, in all four configurations

The window check was seen to fail on a window that overlaps a detection. A
copy of the configuration in the build folder, with the window moved to
300,000 to 312,000 ns and run with ``--only power`` (54.79 mW), gave::

   idle window: u_sequencer.state[0]$_DFFE_PP0P_.Q toggles 2 times and is high 0.06% of the window, where IDLE holds it at 0
   idle window: u_sequencer.state[1]$_DFFE_PP0P_.Q toggles 1 time and is high 41.05% of the window, where IDLE holds it at 0
   idle window: FAILED, the window from 300000 to 312000 ns is not idle

``make idle-window-test`` passed 15 of 15 with ``IDLE_DETECT_RUNS`` set to
the release's peak variant run and the moved window's run. It fails the check
on those two windows and on copies of the idle run without a report, an
activity file, a state bit or the window note, with an unparsed value, a cut
activity file, a failed bench run, a moved window, a window named by a
FIGURE, a state bit or ``m_axis_tvalid`` that toggles, and an RTL copy whose
``IDLE`` code is 6.
``run_signoff_test.py`` passed 23 of 23 with the idle step's verdicts and taps.

What was not done
-----------------

- Glitch power is left out, as in every sign-off power run. The glitch ratio
  record measured the detection stretches, not a wait.
- The window check reads the state register by its netlist name
  (``u_sequencer.state[N]``). A layout that renames it fails the check until
  ``--register`` names it. A netlist that encoded the state differently would
  not be caught here, only by the equivalence proof.
- The idle variant's reports are not part of the hand-off package.
