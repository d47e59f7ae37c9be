Power sampling and the peak window
==================================

The sign-off's functional drop was judged only over the workload's average,
79.05 mW. This run logged the zero-delay power of each unit in every core
cycle, found the phase of a pass with the highest power by cluster-based
stratified sampling, and signed off power and drop over that phase alone. The
method and the table of phases stand in the specification's Power grid
section (Activity windows).

Inputs were the frozen RTL, the bench with the peak FIGUREs, and the closure
run's layout and main sign-off report (6c83ca4), copied into the build folder
so that nothing was rebuilt. The synthesis no longer appears in ``make -n
final`` after the copy, and the floorplan stamp's hash equals the stored one.
The other layout stages appear in ``make -n final`` only because their stamps
are always remade and cannot be compared without running.

Log and model
-------------

``make power-sampling`` took 15 s: the bench run with its value dump streamed
into the toggle counter, then the sampling. It logged 63,748 cycles from
75,288 to 530,441 ns, which hold the sign-off window (76,283 to 529,449 ns)
and the bench's own busy window (77,123 to 527,992 ns)::

   power sampling: 37 units hold 52.94 mW, 26.10 mW outside them (clock tree and top-level cells)
   power sampling: model mean 79.30 mW over the busy window 77123 to 527992 ns (63146 cycles), sign-off 79.05 mW, +0.32%
   phase        cycles  full mW  sampled  bound  drawn  k_ideal
   interferer    21633    84.18    84.21   1.92    330     69.6
   desired       22210    91.63    91.76   1.74    330     85.2
   decoding      12720    72.09    72.56   0.82    330     18.9
   output          216    52.81    52.43   0.34    330     16.1
   idle           6367    35.01    35.31   1.77    330    504.3
   power sampling: highest phase desired, 91.63 mW over 24 stretches

The model is scaled on the sign-off window, so its mean there equals the
report. The 0.32% is the difference between that window and the bench's own
busy window of this run, whose start moved by 840 ns against the sign-off's
run. Each desired detection of passes 2 to 4 lasts 933 or 934 cycles at 91.6 to
94.2 mW, and that of pass 1, before the gains are updated, 900 cycles at
85.0 to 87.5 mW.

The bench takes the window of frame 2, pass 2 from the status packet of frame
2: its edges lay 6,317 to 6,319 and 5,383 to 5,385 cycles before it in every
frame of the logged run, so the bench uses 6,316 and 5,386. In the logged run
this gave 254,702 to 261,342 ns, 930 cycles at 94.41 mW in the model.

Peak variant
------------

``signoff run signoff/organza_icr_peak.toml --only power,ir --out
build/signoff/organza_icr_peak`` passed both checks (SIGNOFF PARTIAL, as
``--only`` gives). Its own bench run counted activity from 254,059 to
260,699 ns, the same 930 cycles 643 ns earlier than in the logged run:

==========================  ===========  ===========
Figure                      Whole run    Peak window
==========================  ===========  ===========
Power                       79.05 mW     92.39 mW
Clock network               13.00 mW     12.32 mW
Registers                   37.26 mW     37.85 mW
Combinational logic         13.11 mW     17.97 mW
Macros                      15.67 mW     24.25 mW
Drop, VSS                   0.527%       0.581%
Drop, VDD                   0.400%       0.451%
==========================  ===========  ===========

Both drops lie at ``clkbuf_0__001056_``, against the bar of 1.6%. The model
put the window at 94.41 mW, 2.2% above the sign-off's 92.39 mW. The run took
4 min 36 s from start to report, by the times of its output files (the report
gives 178 s for power and 277 s for the drop), under the 6 minutes allowed for a step, so
``make signoff`` runs it as the own step ``signoff_peak``. To run it alone on
a finished layout::

   signoff run signoff/organza_icr_peak.toml --only power,ir --out build/signoff/organza_icr_peak

The runner alone (``run_signoff.py --steps signoff_peak``) passed in 292 s
with the same figures::

   step signoff_peak: PASS, power pass, ir pass
   sign-off: 1 of 1 steps passed

Checks
------

``make power-sampling-test`` passed (4 of 4): the unchanged log passes, and
the script fails on a log without the column of ``row7``, with one cycle
removed, and cut to a third of its length::

   power sampling test: ok   a unit's column removed: exit 1, power sampling: FAILED, build/power_sampling/test/missing_unit.tsv has no column for row7
   power sampling test: ok   one cycle removed: exit 1, power sampling: FAILED, build/power_sampling/test/missing_cycle.tsv line 31875: cycle 42418 follows cycle 42416

Every bench run passed in Verilator with the RTL assertions (9 of 9). In the
simulator with four states, eight runs passed and ``case=shift`` ended with
exit 1 on the immediate assertions of ``rtl/frame_store.sv`` (lines 100 and
101), with the bench's own verdict BENCH PASS. The bench before the peak
FIGUREs fails the same way, so the failure is not from this change.

What was not done
-----------------

- The per-cycle model scales each unit's whole power with its RTL bit
  toggles. The clock-pin power of its flip-flops does not follow data
  toggles, so the model overstates how far a unit's power swings between
  busy and idle cycles. The cells outside the units (26.10 mW) are held
  constant, although the gated clocks among them are not.
- The sampled units carry the same zero-delay values as the predictor, so the
  sampled means test the sampling, not a second model.
- No SDF was written and no timed simulation was run, so the ratio of timed to
  zero-delay power is not known.
- The shift window was not logged per cycle (the RTL has no scan chains).
- The peak variant's supply taps are a copy of the main configuration's, and
  the own check ``power_taps`` compares only the main configuration's.
