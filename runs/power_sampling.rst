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

Clock subtrees of the gates
---------------------------

The model above held every cell outside the units constant, among them the
clock trees below the clock gates. A gated subtree draws power only in the
cycles in which its gate is open, so the constant share raised the phases in
which the gates are closed and lowered those in which they are open. With the
lanes gated in release 1.1, this error grows with the subtrees.

``make power-sampling`` now traces the clock subtree of each gate
(``sg13g2_slgcp_1``) in the final netlist, from its ``GCLK`` net through the
buffers and inverters to the register clock pins, and writes the cells to
``clock_subtrees.tsv``. The toggle counter logs each gate's ``GCLK`` per cycle
beside the units, and the sampling adds each subtree to its gate's unit,
scaled by its gated clock's toggles. The rest outside the units stays
constant. The run used the sign-off folder and final netlist of release
1.0.1 (59370d9), with ``POWER_SIGNOFF`` and ``POWER_NETLIST`` pointed at them,
and took 29 s from an empty log::

   clock subtrees: u_decoder.datapath_gate.gate: 322 buffers and inverters, 2048 clock pins
   clock subtrees: 25 gates, 557 cells in build/power_sampling/clock_subtrees.tsv
   power sampling: 37 units hold 57.30 mW and the clock subtrees of 25 gates 0.978 mW, 26.79 mW lie outside them (ungated clock tree and top-level cells)
   unit         gates  cells  from outside mW  from unit mW
   decoder          1    323            0.803         0.003
   frame_store      6     89            0.113         0.021
   input           16    106            0.016         0.016
   output           2     39            0.002         0.004
   power sampling: model mean 85.07 mW over the busy window 61863 to 466745 ns (56706 cycles), sign-off 85.07 mW, -0.00%

In all, 0.934 mW moved from outside the units into them, and 0.044 mW of
gate cells moved from their units' toggle scaling to their gated clocks. A
one-off comparison in the same netlist found, for each of the 25 gates, the
same buffers and inverters as those that the tree builder named after the
gate's output net (``clkbuf_..._001058_`` for the decoder). The same command
before the change gave the left column of the table, the figures that the
specification gave until this change:

====================  ======  ===============  ================
Phase                 Cycles  Trunk constant   Subtrees gated
====================  ======  ===============  ================
Interferer detection  21,633  85.33 mW         84.57 mW
Desired detection     22,210  91.15 mW         90.38 mW
Decoding              12,720  74.23 mW         76.90 mW
Output                36      53.21 mW         52.05 mW
Idle                  107     68.42 mW         67.70 mW
====================  ======  ===============  ================

In the log, the decoder's datapath gate is open in 12,624 of the 12,720
decoding cycles of the busy window and in no other cycle, so its subtree's
0.806 mW becomes 3.60 mW while decoding and nothing otherwise. The model's
desired detection of pass 2, frame 2 fell from 93.36 to 92.57 mW, against
the 92.34 mW that the peak variant signed off over that window in the
release run.

``make power-sampling-test`` passed 18 of 18 cases. Besides the four log
cases above, the sampling fails on a log without a gated clock's column, a
subtree cell without sign-off power, a cell below two gates and a gate
outside every unit. The tracing passes the unchanged netlist and fails on six
broken copies. The toggle counter counts a gated clock exactly on a small
dump and fails where the clock is missing, and on a synthetic log the model
gives a unit of 2 mW with a 1 mW subtree open in every fourth cycle 6 mW in
the open cycles and 2 mW in the others (with the subtree held constant, the
same case gave 3 mW in every cycle and failed)::

   power sampling test: ok   a gate's GCLK net removed: exit 1, clock subtrees: FAILED, clock gate u_decoder.datapath_gate.gate has no net on its GCLK pin
   power sampling test: ok   a gate driving nothing: exit 1, clock subtrees: FAILED, clock gate u_decoder.datapath_gate.gate drives nothing on unloaded_gated_clock
   power sampling test: ok   a subtree buffer driving nothing: exit 1, clock subtrees: FAILED, clkbuf_0__001058_ (sg13g2_inv_4) below u_decoder.datapath_gate.gate drives nothing
   power sampling test: ok   a subtree reaching no clock pin: exit 1, clock subtrees: FAILED, the subtree of u_input.fifo.gen_entry[14].entry_gate.gate reaches no clock pin
   power sampling test: ok   an unparsed statement: exit 1, clock subtrees: FAILED, build/power_sampling/test/stray_statement.v: unparsed statement 'stray statement here'
   power sampling test: ok   gated clock toggles of a small dump: exit 0, toggles 0 0 2 2 0 0 0 2 0 0
   power sampling test: ok   subtree power follows its gated clock: unit plus subtree mW per cycle [2.0, 6.0]
   power sampling test: 18 of 18 cases as expected

Open points:

- The gated layout of release 1.1 was not run, so the shift of its phases,
  with the lanes' subtrees counted, is not known.
- The clock-pin power of the gated registers stays in their units, scaled by
  the units' data toggles, not by the gated clock.
- The gate cell's own clock input switches in every cycle, but the cell's
  whole power follows its gated clock (0.044 mW for all 25 gates).
- Only cells with one input and one output whose Liberty function is that
  input or its inverse are traced through. Any other cell ends the subtree,
  and the log counts it as a sink (release 1.0.1 has none).
- The input FIFO's gates run on the sample clock, whose pulses straddle core
  cycles, so their toggles are counted per edge rather than per open cycle.

Release 1.1 layout
------------------

This run repeats the sampling on the clock-gated layout of release 1.1, with
every gate's clock subtree counted with its unit. The worktree was at
6207bbc, which is the release 1.1 candidate 6b5adc8 with the glitch runs'
simulator threads pinned. The layout build of 03d2af0 and its main sign-off
folder (SIGNOFF PASS, 71.60 mW) were copied into the build folder. A fresh
synthesis gave a netlist byte for byte equal to the copied one, and each of
the eleven layout stamps, recomputed from the recipe's hash command, equals
the stored one. ``make -n final`` therefore lists no synthesis. It still
lists the layout stages, because their stamps are remade on every call and
cannot be compared without running. The commands were::

   make power-sampling
   make power-sampling-test
   signoff run signoff/organza_icr_peak.toml -j 4 --only power,ir --out build/signoff/organza_icr_peak

``make power-sampling`` took 29 s, including the bench build and the tracing.
The bench printed the same windows as on release 1.0.1 (busy 61,863 to
466,745 ns, peak 219,787 to 226,427 ns, 9,455 frame cycles) and BENCH PASS::

   clock subtrees: u_lane0.lane_gate.gate: 240 buffers and inverters, 1183 clock pins
   clock subtrees: 122 gates, 1772 cells in build/power_sampling/clock_subtrees.tsv
   power sampling: 37 units hold 45.85 mW and the clock subtrees of 122 gates 6.713 mW, 19.04 mW lie outside them (ungated clock tree and top-level cells)
   power sampling: model mean 71.60 mW over the busy window 61863 to 466745 ns (56706 cycles), sign-off 71.60 mW, -0.00%
   phase        cycles  full mW  sampled  bound  drawn  k_ideal
   interferer    21633    69.52    69.63   1.57    330     61.5
   desired       22210    77.20    77.41   1.62    330    102.9
   decoding      12720    65.82    66.32   0.90    330     22.0
   output           36    23.68    23.21   0.13    330      0.3
   power sampling: note, output sampled outside its bound
   idle            107    32.16    31.84   0.79    330    101.6
   power sampling: highest phase desired, 77.20 mW over 24 stretches

The subtrees now hold 6.71 mW, against 0.98 mW on release 1.0.1, and the
lanes' 79 gates carry 5.16 mW of it:

==================  =====  =====  ============  =================
Unit                Gates  Cells  From outside  From unit toggles
==================  =====  =====  ============  =================
Lane 0              39     465    2.574 mW      0.097 mW
Lane 1              40     447    2.394 mW      0.098 mW
Decoder             2      394    1.064 mW      0.007 mW
Input               23     198    0.067 mW      0.038 mW
Frame store         6      93     0.105 mW      0.021 mW
Output              4      63     0.002 mW      0.008 mW
A-posteriori store  6      56     0.179 mW      0.024 mW
Gain estimator      1      41     0.009 mW      0.002 mW
Extrinsic store     1      15     0.018 mW      0.004 mW
==================  =====  =====  ============  =================

Each phase in the full log, before and after gating:

====================  ======  =============  =============  ======
Phase                 Cycles  Release 1.0.1  Release 1.1    Change
====================  ======  =============  =============  ======
Interferer detection  21,633  84.57 mW       69.52 mW       -17.8%
Desired detection     22,210  90.38 mW       77.20 mW       -14.6%
Decoding              12,720  76.90 mW       65.82 mW       -14.4%
Output                36      52.05 mW       23.68 mW       -54.5%
Idle                  107     67.70 mW       32.16 mW       -52.5%
====================  ======  =============  =============  ======

The output estimate lies 0.47 mW from the full log, outside its bound of
0.13 mW, for the same reason as before (36 cycles give strata of fewer than
two units in the small clusters). The idle row holds the 107 idle cycles at
the ends of frames in the sustained workload. It is not the block's idle
power, which the idle variant gives.

The desired detection is still the highest phase, now 7.68 mW above the
interferer detection (5.81 mW on release 1.0.1). Its stretches of passes 2
to 4 lie at 78.1 to 80.4 mW and those of pass 1 at 69.4 to 71.9 mW. The
bench's window, the desired detection of pass 2 of frame 2, gives 80.03 mW in
the model over its 930 cycles, and the lanes draw 44.06 mW of it against
31.46 mW over the busy window. The peak variant therefore still marks the
highest phase, and neither its window nor the bench's FIGUREs need to change.
Its sign-off on this layout passed both checks (SIGNOFF PARTIAL, as ``--only``
gives) in 4 min 44 s:

==========================  ============  ============
Figure                      Release 1.0   Release 1.1
==========================  ============  ============
Power                       92.34 mW      81.98 mW
Clock network               \-            11.59 mW
Registers                   \-            29.28 mW
Combinational logic         \-            16.78 mW
Macros                      \-            24.33 mW
Drop, VSS                   0.580%        0.471%
Drop, VDD                   0.450%        0.399%
==========================  ============  ============

The release 1.0 column is the release run's peak variant, whose split this
record does not hold. Both drops of release 1.1 lie at
``clkbuf_6_1_0__01073_`` (VSS) and ``u_lane1.regen.weighted[9]$_DFFE_PP0P_``
(VDD), against the bar of 1.6%.

The window lies in the highest phase but is not its hottest stretch. Frame
3's pass 2 (287,053 ns, 80.40 mW) and frame 1's (152,493 ns, 80.39 mW) lie
0.6 mW above the bench's frame 2 stretch (79.80 mW over its 934 cycles). A
one-off sliding mean of 930 cycles over the model's per-cycle power, run from
the same log with the script's own functions and not part of ``make
power-sampling``, put the hottest 930 cycles at 287,481 ns with 82.18 mW,
2.7% above the bench's window. Release 1.0.1 showed the same spread (89.8 to
93.3 mW over the stretches of passes 2 to 4).

``make power-sampling-test`` passed 18 of 18 cases on this layout, at
6207bbc and again at 74bf129, which changes only the glitch measurement. The
gated clock's and the tracing cases now fall on the application store's
first gate::

   power sampling test: ok   a gated clock's column removed: exit 1, power sampling: FAILED, build/power_sampling/test/missing_clock.tsv has no column for u_app.g_held[0].held_gate.gate.GCLK
   power sampling test: ok   a subtree reaching no clock pin: exit 1, clock subtrees: FAILED, the subtree of u_input.gen_slot[2].fill_slot_gate.gate reaches no clock pin
   power sampling test: 18 of 18 cases as expected

``make power-sampling`` was run again on the release build itself, in the
checkout of ``make signoff`` at 9ea7560 after that run, and took 39 s. It
gave the same five phase figures as the table above (69.52, 77.20, 65.82,
23.68 and 32.16 mW), the same 122 gates with 1,772 subtree cells, and
``power sampling: PASSED``.

Open points of this run:

- The clock-pin power of the gated registers stays in their units, scaled by
  the units' data toggles, not by their gated clocks. About 94% of the
  flip-flops now sit behind a gate, so this error no longer touches a few
  units only. It lowers the phases in which the gates are open and raises
  those in which they are closed. A register that toggles on most of its
  gated edges is affected least.
- The 19.04 mW outside the units and subtrees (the ungated trunk, the group
  multiplexers and top-level cells) is held constant in every cycle.
- The hottest 930 cycles lie 2.7% above the bench's window by the model. The
  model carries the error above, so this gap is not known to hold for the
  sign-off's power.
- The peak variant's supply taps are still a copy of the main configuration's.
