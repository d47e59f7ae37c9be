ORGANZA-ICR sign-off notes
==========================

These notes give what the sign-off of release 1.1 left out, its open items in
full and how the final netlist is proved equal to the RTL. Release 1.2 is
built on the release 1.1 layout and inherits these items. Its own are in the
release 1.2 run record. Release 2.0 is a new layout of the same design at
6.25 ns, and the items below hold for it too, except where its section says
otherwise.

Releases 2.0 to 2.0.2
---------------------

- The sign-off's power check counts activity from a run without cell
  delays. The glitch ratio and the power sampling were not run again on the
  2.0, 2.0.1 or 2.0.2 layout; their stretches are given in nanoseconds of the
  7.14 ns workload and must first be moved to the 6.25 ns one. Release 1.1's
  ratio of 1.229 applied to release 2.0.2's 80.52 mW would give about
  99.0 mW, or 6.05 uJ a frame against the 5.08 uJ target, so the energy
  figure holds only without glitches, as release 1.1's power target did.
- On the sustained workload the core waits for input, so the power is an
  input-bound average (release 2.0.2: 80.52 mW over 366,928 ns with six
  frames). The energy per frame is that power times the window over the
  frames in it, 4.924 uJ. The peak variant keeps a busy window for the drop.
- Four mutants survive the sign-off command's check (28 of 30 and 18 of 20
  caught): ``u_decoder.g_row[12].row.min_index`` never reset (design
  review, row M2), the group 3 test clock input held at 1,
  ``u_lane0.regen.out_valid`` never reset, and ``work_enable`` of the gain
  estimator held at 1. The draw changed with the FIFO entries' RTL and
  brought in the first of them. Own tests listed below fail on each:
  ``make async-reset-test`` on a netlist with either reset tied high
  (``make async-reset-break-test``), ``make test-clock-test`` on the held
  test clock and ``make gate-closing-test`` on the held enable.
- The pin comparison with release 1.1 reads release 1.1's final DEF and
  power taps from a work tree that ``make signoff`` builds from 9ea7560 when
  it is missing. It compares pin shapes and places, not the LEF that a chip
  would read (``make handoff`` writes that from the same DEF).

Release 1.1
-----------

The planned size of about 32,000 cells was corrected in the specification's
Size and lane count section: no lane count comes near it, and only two lanes
meet the frame-cycle limit.

What was not checked: the sign-off command treats the SRAM macros as black
boxes in DRC and LVS, and the release run did not run the kit's extra DRC
rules (a release of over 10,000 cells; the plain ``make signoff`` runs them,
fill rules included). The density fill is drawn into the GDS alone, so the
extracted parasitics and every timing figure leave out its coupling; signal
metal keeps 0.45 to 0.8 um from it. The sign-off command took the activity for
power from a run without cell delays, so glitch power is left out of its
figures; the glitch record measures timed against zero-delay activity on
sampled stretches (1.229 times the switched capacitance on the release 1.1
layout) and finds the drop within the limit at that power. Neither equivalence proof covers the shift
path (``scan_en`` high); the scan simulation of the final netlist covers it
without cell delays, and again with the routed delays of the fast and slow
corners, without derates.

Open items, each with its reason:

- The kit's rule TM2.c asks for 25% of TopMetal2 over the die, and the block
  draws none, because TopMetal2 is the chip's layer for its supply rails and
  for routing over the block. The item is open in ``signoff/pending`` for the
  density configuration alone, so the own steps end in ``SIGN-OFF OPEN`` on
  the density step. The integration notes (Density fill) tell the chip to
  fill TopMetal2 over the block.
- The gated RTL is not proved equal to the release 1.0 RTL at the ports
  (``make equivalence-release``, run record Release equivalence). Three units
  are equal both ways, six differ at address, select and read-data ports that
  release 1.0 loaded on every cycle and the gated RTL loads only on an access,
  and the gain estimator and the whole design gave no answer. The locked
  bench, the gate-closed assertions in every bench case and the enable-cut
  test (25 of 25 gates) stand in for the proof.
- Four mutants survive the sign-off command's mutant check of release 1.1
  (28 of 30 and 18 of 20 caught). Two hold a signal that enables a clock
  gate at 1, ``read_any_late[0]`` in ``u_frame_store`` and ``work_enable`` in
  ``u_gain``. The gate-closed assertions only check that a closed gate's
  registers keep their values, so a gate that never closes passes them. One
  holds the group 3 test clock input of its clock multiplexer at 1. The RTL
  has no scan chains, so no check of the bench depends on that clock. The
  fourth, ``u_lane0.regen.out_valid`` never reset, is row M5 of the
  design review's Mutant survivors section. ``make gate-closing-test``,
  added after the release and run in continuous integration, fails when any
  gate never closes during the workload, and fails on both enables held at 1
  (``make gate-closing-break-test``). ``make test-clock-test`` fails when a
  clock multiplexer does not pass its test clock in the shift run, and fails
  with the test clock input tied to 1. Both were added after the release and
  run in continuous integration. ``make async-reset-test`` resets the
  synthesized netlist with every clock stopped and fails on any register left
  unknown, apart from the crossing FIFO's 320 entry flip-flops, which have no
  reset by design (ORGANZA-ICR interface, Resets) and whose count it checks.
  It fails on ``out_valid`` written without its reset and synthesized, and on netlists with the reset of M1, M2 or M5 tied high
  (``make async-reset-break-test``). It was also added after the release and
  runs in continuous integration. The sign-off command's mutant check runs
  only the bench, so it still counts all four as survivors.
- The sign-off command's own comparison leaves 290 of 29,319 compare points
  (``u_decoder.unsatisfied`` and registers of the lanes) on 20,000 random
  cycles. The project's proof covers their effect on every output and SRAM
  pin, but not each register alone.
- With the glitch ratio of 1.229 (glitch ratio record), functional power is
  88.52 mW at the bound, above the 76.5 mW target of release 1.1. The
  target's figure is the power check's, without glitches.
- A changed gate on the output side makes the final proof end with no answer,
  not with a difference. The step still fails, but may take its whole budget.
- The worst data pin slew is 0.576 ns at ``u_lane0.window_store`` ``A_DIN[37]``
  against the SRAM pin's limit of 0.595 ns at the slow corner (``make
  margins``). It passes.
- The hand-off LEF and Liberty are read by a small top (``make
  handoff-package``), which times the stream and scan ports against the flat
  sign-off in functional and shift mode. ``scan_en`` and ``test_mode`` are
  held constant there (their settling inside the block is the own step
  ``scan_enable_settling``). The top is not routed or checked for DRC. The
  models' delay arcs hold no on-chip-variation derate, while their setup and
  hold arcs do (the integration notes give the derate to apply).
- In RTL simulation the bench judges ``s_axis_tready`` during the power-on
  reset from the second sample edge on. A register behind a synchronized reset
  that is low from time zero sees no falling edge there and takes its reset
  value only at its first clock edge. The netlists with the kit's cell models,
  whose flops reset on level, pass from 40 of 40 random starts (``make
  netlist-random-start``, and the own step ``netlist_random_start`` on the
  final netlist), and fail with one synchronizer's reset pin cut (the random
  start run record).
- The margin, hold-class, clock-gating, equivalence-break, hand-off and
  timed scan tests need a finished layout, so continuous integration does not
  run them. They were run by hand.
- The glitch ratio and the power sampling are not steps of ``make signoff``.
  Their release 1.1 figures come from the layout of the release candidate
  03d2af0, and both gave the same figures when run again by hand on the
  build of ``make signoff`` at 9ea7560 (power sampling and glitch ratio
  records).
- The timed scan simulation leaves out the 5% OCV derates of sign-off timing
  and drives the ports with ideal edges. Its shift margins are therefore not
  measured against the derated hold and setup limits.
- The settling step's test needs a finished layout and a sign-off run, so
  continuous integration does not run it. It was run by hand on the release
  1.0 layout.
- Every timing mode holds ``scan_en`` constant, and the timer then gives the
  tree no real edge, so the sign-off command's slew check does not see the
  slew of the ``scan_en`` tree when it switches. The settling step reports the
  largest such slew (1.48 ns at ``rebuffer14391/A`` on the release 1.1
  layout) but does not judge it against the cells' 2.51 ns limit.

Equivalence with the RTL
------------------------

``make signoff`` proves the final netlist (``build/organza_icr/layout/final.v``,
after the clock trees, hold repair, the ECO stage, fill and antenna repair)
equal to the RTL in its step ``equivalence_final``, which ``make
equivalence-final`` runs alone. The proof pairs no registers. Whatever state
the netlist powers up in, the RTL must have a state from which it gives the
same value at every compared pin on every clock cycle, for every input
sequence. A difference, no answer within the budget (3,600 s) or a compare
point left open fails the step.

The proof runs with ``scan_en`` held at 0, and the eight ``scan_out`` bits are
taken off both designs. ``test_mode`` is left free, so both of its values are
covered. An unknown value of the RTL may be matched by any value. Only cells
without function are left out: the netlist is written without the fill cells,
the antenna diodes, which only load a net, are let off by the proof, and so
are the 902 spare cells named ``spare_*``, once the step has checked that
their outputs drive nothing but spare inputs and, for the 82 spare
flip-flops, the next scan input. The step fails if any other cell is let
off. The Tools notes (Equivalence) give the settings.

In ``make signoff`` of release 1.1 the step passed with 4 threads in 15 s:

=====================================================  ======  ========
Compare points                                         Count   Result
=====================================================  ======  ========
Output bits (``scan_out`` removed)                     36      proved
SRAM macro input pins                                  4,686   proved
Inputs of sequential cells of the RTL                  366     proved
Open or undecided                                      0
=====================================================  ======  ========

The 366 equal, by count, the three inputs of the 122 clock-gate cells that
the RTL instantiates. Release 1.0, with 25 gates, had 75 and 4,797 points in
all.

``make equivalence-final-test`` runs the same step on copies of the final
netlist. On a copy of the release 1.1 build at 4d4915c it passed 6 of 6
cases. On the closure layout it passed: the unchanged copy passed, the copy with the
``sg13g2_and2_1`` nearest to an SRAM input pin made an ``sg13g2_or2_1``
failed with a difference at that macro's ``A_MEN`` in 48 s (51 s at
91308d6), and the step
failed when the antenna diodes were not listed as cells without function.
A changed gate on the output side is found less readily. A NAND2 in the logic
before the register of ``m_axis_tvalid`` made a NOR2, and an AND2 before the
register of ``m_axis_tdata[6]`` made an OR2, each failed the proof with no
answer (after 338 s with a budget of 400 s, and after 564 s) rather than with
a difference.

The sign-off command's ``rtl`` check compares the same netlist with the RTL
register by register, with ``scan_en`` and ``test_mode`` both held at 0. In
the release 1.1 run 290 of its 29,319 compare points (``u_decoder.unsatisfied``
and registers of the lanes) rest on random runs of 20,000 cycles, and the
rest are proved. These registers are not compare points of the project's
proof, so their next states are not proved one by one. Their effect on the
outputs and macro pins is proved. ``test_mode`` at 1, which the sign-off
command's check does not compare, is covered by the project's proof.

Neither proof covers the following:

- The shift path, with ``scan_en`` at 1, and the ``scan_out`` ports. The scan
  simulation of the final netlist (own check ``scan_sim``) checks these by
  simulation.
- Glitches on clocks and resets. The clock-domain crossings are judged by
  structure in the sign-off command's ``crossings`` check.
- The inside of the SRAM macros, which both compare at their pins.
