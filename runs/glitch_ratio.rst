Glitch ratio of the final netlist
=================================

The sign-off's power check counts activity from a run without cell delays,
so the glitches of the final netlist were left out of its power and drop.
This run measured them by simulating the final netlist on the sustained
workload with routed typical delays and without delays, over the same
stretches, and compared the switched capacitance of the two. The method
stands in the specification's Power grid section.

Inputs were a copy of the closure run's build (6c83ca4), in which ``make
final`` then ran no layout stage and only merged the GDS again, identical
to the closure run's. The power and drop come from the release run's sign-off
output of 21ed8b6 (main configuration and peak variant). Its typical SPEF
equals the closure build's but for the date line, and the SDF and the
weights were taken from the latter.

Runs
----

``make glitch-ratio`` wrote the SDF at ``typ_1p20V_25C`` in a layout session
of its own (under a second), then ran the workload ``+case=sustained
+duty=100`` twice, each to the bench's end. Every net of the netlist's top
level was dumped over six stretches of 930 core cycles and counted in a pipe:

========  ======================  ===========================================
Stretch   Start (ns)              Where
========  ======================  ===========================================
0         118,856.01              Half a frame before stretch 1
1         152,499.69              Desired detection of pass 2, frame 1
2         186,143.37              Half a frame before stretch 3
3         219,787.05              Desired detection of pass 2, frame 2 (the
                                  bench's peak window)
4         253,430.73              Half a frame before stretch 5
5         287,074.41              Desired detection of pass 2, frame 3
========  ======================  ===========================================

Both runs printed the same figures, with the peak window on stretch 3::

   FIGURE busy_from_ns 61863
   FIGURE peak_from_ns 219787
   BENCH PASS
   glitch: zero-delay run PASS, 6 stretches, 98 s
   glitch: annotation: 53672 of 53672 cells, 215432 of 215432 paths, 146050 of 146094 wires, 53655 of 53671 instances in full, 16 in part
   glitch: timing checks: 1016 violations in the run, 28 inside the stretches, 0 of them on instances other than the allowed ones
   glitch: timed run PASS, 6 stretches, 1971 s

The 44 wires left out go into output ports, and the 16 instances in part are
the macros (their BIST paths). Of the 1,016 timing check violations, 740 fell
before 4.9 ns, while the netlist settles from unknown values, and each of the
276 later ones is on the first stage of a clock-domain synchronizer in the
input FIFO.
The timed run took 33 minutes while the machine was loaded by other jobs, the
zero-delay run under two. The toggle counter found 7,543 changes to an
unknown value inside the stretches in the timed run and 6,771 in the other,
against 94.4 and 63.9 million toggles. Changes to and from an unknown value
are not counted.

Results
-------

Each net's weight is its wire capacitance from the typical SPEF plus the input
capacitance of its loads from the typical Liberty views (587.5 and 506.9 pF
over 57,826 nets). A net takes the unit of its driver. Cells without a unit's
name take the unit of the nearest named register or macro that they feed,
and 89 nets reached none. Units are those of the power sampling, with the
macros and the other units in one cluster. A sample is one unit in one
stretch::

   cluster    stretches  samples     timed pF      zero pF   ratio   bound
   lanes      ordinary         6     640547.2     514477.4  1.2450  0.0092
   rows       ordinary        48      16079.9      15519.4  1.0361  0.0067
   others     ordinary        60     153561.5     150876.9  1.0178  0.0146
   total      ordinary       114     810188.6     680873.8  1.1899  0.0056
   lanes      peak             6     646718.1     518214.6  1.2480  0.0093
   rows       peak            48      15957.4      15478.2  1.0310  0.0065
   others     peak            60     155791.7     152745.8  1.0199  0.0163
   total      peak           114     818467.2     686438.5  1.1923  0.0058
   lanes      both            12    1287265.3    1032692.0  1.2465  0.0051
   rows       both            96      32037.3      30997.6  1.0335  0.0046
   others     both           120     309353.2     303622.8  1.0189  0.0107
   total      both           228    1628655.8    1367312.3  1.1911  0.0039

The zero-delay figure comes to 245 pF a cycle, or 24.7 mW of switching power
at 1.2 V and 7.14 ns, against 23.13 mW in the sign-off report. The lanes carry
three quarters of the switched capacitance and almost all of the glitches.

The ratio was applied to each report's dynamic power (total less leakage),
with the bound added for the upper figure, and the drop scaled with it:

==============================  ==============  ==============
Figure                          Main            Peak variant
==============================  ==============  ==============
Ratio applied                   1.1911          1.1923
Sign-off power                  85.07 mW        92.34 mW
With glitches                   101.33 mW       110.10 mW
At the bound                    101.66 mW       110.64 mW
Switching power alone scaled    89.49 mW        97.19 mW
Drop, VSS, sign-off             0.542%          0.580%
Drop, VSS, at the bound         0.647%          0.695%
Drop, VDD, sign-off             0.413%          0.450%
Drop, VDD, at the bound         0.494%          0.539%
==============================  ==============  ==============

Both drops stay below 1.6%. ``make glitch-ratio`` fails when the upper drop
of either report exceeds it.

Checks
------

``make glitch-ratio-test`` passed (4 of 4): the unchanged logs pass, and the
script fails on a timed log without one net and on a zero-delay log without
one cycle. The timed run fails on a copy of the SDF with 40 cells cut out,
stopped after the annotation::

   glitch ratio test: ok   a net removed: exit 1, glitch ratio: FAILED, build/glitch/test/missing_net/nets.tsv has no toggles of 1 nets, such as _000001_
   glitch ratio test: ok   a cycle removed: exit 1, glitch ratio: FAILED, build/glitch/test/missing_cycle/cycles.tsv line 2891: cycle 30882 follows cycle 30880
   glitch ratio test: ok   delays not annotated in full: exit 1, glitch: annotation and checks: FAIL, unannotated 40; no timing check report ...

A first version of the test cut a cycle at the end of a stretch, which the
script caught by the cycle count instead of the order, so the test now cuts
one from the middle.

What was not done
-----------------

- The ratio is applied to the whole dynamic power, as asked, although clock,
  register and macro power hardly glitch. The true figure lies between the
  switching-only and the whole-dynamic result. Internal power of glitching
  cells was not modelled separately.
- The per-cluster split rests on the assignment of unnamed cells to units,
  which is a heuristic. An earlier run of the script with an unordered
  assignment moved 2.5% of the lanes' capacitance into the other cluster,
  with the total unchanged.
- The bound treats the samples as independent. The stretches sit at the same
  places of three frames, so they do not sample the other phases of a pass
  at random, and the lanes cluster has only 6 samples per kind.
- The SDF holds the typical corner only, without derates, and pulse
  rejection was left at the simulator's default, so how many narrow glitches
  survive depends on it.
- The glitch measurement is not a step of ``make signoff``: the timed run
  takes about half an hour.

Release 1.1 layout
------------------

The measurement was repeated on the clock-gated layout of the release 1.1
candidate, from a copy of its layout build (03d2af0) and its main sign-off
folder (SIGNOFF PASS, 71.60 mW). The peak variant's report comes from
``signoff run signoff/organza_icr_peak.toml -j 4 --only power,ir --out
build/signoff/organza_icr_peak`` on the same layout (81.98 mW, see the power
sampling record). Both simulator runs had 4 threads. The commands were run on
the tree of commit 74bf129::

   make glitch-ratio
   make glitch-ratio-test

Lag of the timed run
~~~~~~~~~~~~~~~~~~~~

The first ``make glitch-ratio`` on this layout, with the stretches of release
1.0, ran both workloads to BENCH PASS (timed run 1,679 s) and then failed::

   glitch ratio: FAILED, the two runs give different bench figures: {'frame_cycles': 9455.0, 'busy_from_ns': 61883.0, 'busy_to_ns': 466767.0, 'peak_from_ns': 219808.0, 'peak_to_ns': 226449.0} and {'frame_cycles': 9455.0, 'busy_from_ns': 61863.0, 'busy_to_ns': 466745.0, 'peak_from_ns': 219787.0, 'peak_to_ns': 226427.0}

With typical delays the input takes the configuration packet at 443.3 ns
instead of 423.3 ns, one sample period (20 ns) later, and every later packet
and status word follows by as much. The core's workload thus lags by 3 core
cycles (21.42 ns), and stretches at the zero-delay run's times would compare
different cycles. On release 1.0 both runs printed the same figures.

The timed run now moves its stretches by ``GLITCH_TIMED_LAG_CYCLES`` core
cycles (3 by default), and the ratio reads its log at the moved times. The
ratio still fails unless the frame cycles are equal and each of the timed
run's times, less the lag, lies within 2.5 ns of the zero-delay run's. The
input side lags by whole sample periods and the bench prints whole
nanoseconds, so the times differ from the lag by up to 1.42 ns. The rerun
printed::

   glitch: stretches moved 3 core cycles later
   glitch: annotation: 52869 of 52869 cells, 211189 of 211189 paths, 144143 of 144187 wires, 52852 of 52868 instances in full, 16 in part
   glitch: timing checks: 595 violations in the run, 24 inside the stretches, 0 of them on instances other than the allowed ones
   glitch: timed run PASS, 6 stretches, 1602 s
   glitch: zero-delay run PASS, 6 stretches, 79 s
   glitch ratio: the timed run lags by 3 core cycles (21.42 ns), its stretches with it

The timed run took 1,602 s, the whole make call 28 minutes. The toggle counter found 4,928 changes to an
unknown value inside the stretches in the timed run and 3,839 in the other.

Results
~~~~~~~

The weights come from the typical SPEF of the release 1.1 sign-off (629.1 and
498.8 pF over 56,531 nets, 90 nets outside the units)::

   cluster    stretches  samples     timed pF      zero pF   ratio   bound
   lanes      ordinary         6     587216.3     453513.3  1.2948  0.0125
   rows       ordinary        48      18896.2      18316.3  1.0317  0.0065
   others     ordinary        60     130896.4     126554.0  1.0343  0.0389
   total      ordinary       114     737008.8     598383.7  1.2317  0.0102
   lanes      peak             6     594754.2     461382.5  1.2891  0.0112
   rows       peak            48      18790.9      18224.4  1.0311  0.0087
   others     peak            60     136859.3     132056.9  1.0364  0.0416
   total      peak           114     750404.4     611663.8  1.2268  0.0104
   lanes      both            12    1181970.5     914895.8  1.2919  0.0069
   rows       both            96      37687.0      36540.7  1.0314  0.0053
   others     both           120     267755.7     258611.0  1.0354  0.0279
   total      both           228    1487413.2    1210047.4  1.2292  0.0072

The zero-delay figure comes to 217 pF a cycle, or 21.9 mW of switching power,
against 19.83 mW in the sign-off report. The lanes carry 76% of the
zero-delay switched capacitance, as before. Their ratio rose from 1.2465 to
1.2919 and that of the other units from 1.0189 to 1.0354, so the whole ratio
rose from 1.1911 to 1.2292. This run does not show which nets carry the
added glitches:

==============================  ===========  ===========  ===========  ===========
Figure                          Main, 1.0    Main, 1.1    Peak, 1.0    Peak, 1.1
==============================  ===========  ===========  ===========  ===========
Ratio applied                   1.1911       1.2292       1.1923       1.2268
Bound                           0.0039       0.0072       0.0058       0.0104
Sign-off power                  85.07 mW     71.60 mW     92.34 mW     81.98 mW
With glitches                   101.33 mW    88.01 mW     110.10 mW    100.57 mW
At the bound                    101.66 mW    88.52 mW     110.64 mW    101.43 mW
Switching power alone scaled    89.49 mW     76.15 mW     97.19 mW     86.95 mW
Drop, VSS, sign-off             0.542%       0.372%       0.580%       0.471%
Drop, VSS, at the bound         0.647%       0.460%       0.695%       0.582%
Drop, VDD, sign-off             0.413%       0.325%       0.450%       0.399%
Drop, VDD, at the bound         0.494%       0.402%       0.539%       0.493%
==============================  ===========  ===========  ===========  ===========

The release 1.0 columns are those of the first run above. Every drop stays
below 1.6%. The functional power with glitches (88.01 mW, 88.52 mW at the
bound) lies above the release 1.1 target of at most 76.5 mW, which the
sign-off's figure of 71.60 mW meets. Scaled on the switching power alone it
gives 76.15 mW, just below the target.

Checks
~~~~~~

``make glitch-ratio-test`` passed 6 of 6 cases. Besides the earlier four, the
ratio fails with the lag one core cycle short and with the timed run's
``peak_from_ns`` moved 7 ns::

   glitch ratio test: ok   a lag one core cycle short: exit 1, glitch ratio: FAILED, build/glitch/timed/cycles.tsv: stretch 0 starts with cycle 16649 at 118877.0 ns, not cycle 16648 at 118870.29 ns
   glitch ratio test: ok   a bench figure one core cycle off: exit 1, glitch ratio: FAILED, the two runs give different bench figures with a lag of 3 core cycles: ...
   glitch ratio test: 6 of 6 passed

Open points of this run:

- The lag is set by hand from the first run's figures. A layout whose timed
  run lags by another amount fails the ratio until the variable is changed.
- The input unit's sample-clock logic lags by 20 ns, not 21.42 ns, so at each
  stretch edge a sample edge can fall on the other side in one run. That is
  at most one sample-clock edge per stretch edge in the input unit.
- The points left open by the first run (the ratio applied to the whole
  dynamic power, the heuristic assignment of unnamed cells, the bound's
  independence assumption, the typical corner alone) apply unchanged.

Rerun on the release build
--------------------------

``make glitch-ratio`` was run again on the release build itself, in the
checkout of ``make signoff`` at 9ea7560 after that run, from 22:56 to 23:36.
It gave the figures above unchanged::

    glitch ratio: ratio of all six stretches 1.2292 +- 0.0072 on the dynamic power: 88.01 mW, at most 88.52 mW (on the switching power alone 76.15 mW)
    glitch ratio: drop on VSS 0.372% at 71.60 mW, 0.457% at 88.01 mW, 0.460% at 88.52 mW (limit 1.6%)
    glitch ratio: worst drop at the upper power 0.582%, within the 1.6% limit
