Random start state run record
=============================

From a random start state in Verilator (built with ``--x-initial unique
--x-assign unique``, run with ``+verilator+rand+reset+2 +verilator+seed+N``),
the bench run ``case=reset_sample`` of the release failed for 7 of seeds 1
to 40, each at the first clock edge. These runs found the cause in the
simulation of the asynchronous resets, not in the RTL. The bench now drives
the resets as a tester does after power-up, the RTL assertions wait for the
reset, and ``make test`` runs every bench run from 40 random starts.

The cause
---------

The second stage of each reset synchronizer (``u_reset_sample.stage2``,
``u_reset_core.stage2``) can start at 0. The internal reset is then low from
time zero, and when the reset pin falls at 1 ns it does not change. The
registers behind it are written as ``always_ff @(posedge clk or negedge
rst_n)``, which a simulator runs only on an edge, so they keep their random
values until their first clock edge takes the reset branch. In silicon a flop
whose reset input is low is held at its reset value at once.

Seed 23 failed the bench's check in the first sample cycle. The trace of the
release bench shows (time in ps)::

   0     organza_icr_tb.dut.u_reset_sample.stage2 0
   0     organza_icr_tb.dut.sample_reset_n 0
   0     organza_icr_tb.s_axis_tready 1
   1000  organza_icr_tb.sample_rst_n 0
   3333  organza_icr_tb.sample_clk 1
   3333  organza_icr_tb.s_axis_tready 0

   BENCH FAIL case reset_sample at 3.3 ns: s_axis_tready high in sample cycle 1 of a reset

Seeds 14 and 26 stopped in the output unit's check at the first core edge.
The trace of seed 14 shows ``u_reset_core.stage2`` starting at 0, and
``u_output.start`` and ``u_output.busy`` both starting at 1::

   [4000] %Error: output_unit.sv:180: Assertion failed in organza_icr_tb.dut.u_output: 'assert' failed.

The project's simulator behaves the same way. With the design module run in
two states from random values (seeds 1 to 40), 11 seeds failed the same
check at 3.3 ns. The synthesized netlist, simulated from random flop
states with the kit's cell models, passed ``case=reset_sample`` for 40 of 40
seeds. The kit's flop primitive resets on the level of its reset input, and
in each of the 26 starts whose ``u_reset_sample.stage2`` began at 0,
``s_axis_tready`` was already 0 at 0.5 ns, before the reset pin fell.

The fix
-------

No logic changed. The bench's resets start unknown. Both are asserted at 1 ns,
or, in the run ``case=shift``, driven high at 1 ns for the shift. They are
released as before. The power-on reset's check that ``s_axis_tready`` is low
starts at its second sample edge, and the check at the falling edge still
covers the first cycle. Later resets are checked from their first edge, as
before. Each RTL module with assertions holds them until a clock edge has seen
its reset low (``reset_seen``). Synthesis gave a netlist identical to the one
before, byte for byte (sha256 ``60d403d4...c2c6f076`` both times).

Results
-------

Seeds 1 to 40 of each design run, in Verilator from a random start:

=============================================  =============  =============
Sources                                        Nine runs      ``case=shift``
=============================================  =============  =============
Release (main)                                 33 of 40 each  17 of 40
Assertions held until reset, release bench     35 of 40 each  40 of 40
Assertions held and the new bench              40 of 40 each  40 of 40
=============================================  =============  =============

The same seeds (23, 24, 29, 30 and 37, and 14 and 26 before the assertions
changed) failed in all nine functional runs, because their start is the same
up to the first reset. Without the assertion change, ``case=shift`` also
failed on assertions during the random shift. In the project's simulator,
in four states, the design's run ``case=shift`` reported 96,296 failed assertions, all before
its reset (3.57 ns to 50,604.75 ns), and exited 1. With the assertions held it
reported none, exited 0 and ended with ``BENCH PASS``.

With the new bench the project's simulator passed ``case=reset_sample`` from
40 of 40 random starts of the design module (29 of 40 before), and
all ten design runs in four states with no failed assertion. The bench's
figures did not move, because the resets are released at the same times as
before. The run ``case=sustained,duty=100`` still gives frame cycles 9,455 and
the window 61,863 to 466,745 ns, and ``case=shift`` 20,560 to 50,560 ns, as
in the release run.

``make bench-random-start`` runs all ten design runs at seeds 1 to 40 and
fails on any failing seed. Given the release bench in place of the new one,
it ended with 355 passed and 45 failed. ``make assertion-fire-test`` forces
each of the 24 assertion statements to fail after reset and passed 25 of 25
checks. With copies of ``output_unit.sv`` (flag never set) and
``ldpc_decoder.sv`` (every check disabled), it failed on exactly those six
statements.

Sign-off checks
---------------

``make test`` with these changes ended with ``13 passed, 0 failed`` in 12
minutes. Its function checks (``make function-signoff``) passed the design,
bench, coverage and mutant checks. Coverage rose to 1,595 of 1,597 lines
(99.875%) and 680 of 682 branches (99.707%), against 1,561 of 1,563 and 660 of
662 in the release run, so every added line and branch is reached. The mutant
check drew the same 54 mutants as the release run, with the same verdicts
(27 of 30 and 17 of 20 caught). ``signoff run signoff/organza_icr.toml --only
gatesim``, on the synthesized netlist and the release layout, passed 20 of 20
items, every run from three random starts and from all ones. Its gate-level
runs give every flop a power-on event of their own, so they never showed the
failure.

What was not run
----------------

The netlist runs from a random start above were run by hand and are not a
make target. No layout was built, and no full sign-off was run.

The netlist run as a make target
--------------------------------

``make netlist-random-start`` repeats the netlist run above. It simulates the
bench run ``case=reset_sample`` of the synthesized netlist with the kit's cell
and SRAM models, from the random flop states of seeds 1 to 40, four runs at a
time. ``make signoff`` runs the same on the final netlist as its own step
``netlist_random_start``, and ``make test`` runs it and
``make netlist-random-start-test`` on the synthesized netlist. The test gives
the run a missing netlist, a netlist without its last ``endmodule``, and a
copy in which the ``RESET_B`` pin of ``u_reset_sample.stage2`` is tied high.

==================================  =======================================  ============  =====
Netlist                             Run                                      Seeds passed  Time
==================================  =======================================  ============  =====
Synthesized (``60d403d4...``)       ``make netlist-random-start``            40 of 40      189 s
The same in ``make test``           ``.ci/run`` on a clean clone             40 of 40      49 s
Synthesized, one reset cut          ``make netlist-random-start-test``       0 of 40       115 s
Final netlist of release 1.0.1      the step alone (``run_signoff.py``),     38 of 40      607 s
                                    first run
Final netlist of release 1.0.1      the same, second run                     40 of 40      179 s
==================================  =======================================  ============  =====

Other builds ran beside these runs, at load averages of 23 to 56 on the 15
cores, so the times are not repeatable. The clean clone's ``make test``
ended with ``15 passed, 0 failed`` in 643 s, the bad-input test taking 32 s
of it.

Every seed of the cut copy failed at the sample reset marker::

   BENCH FAIL case reset_sample at 147343.3 ns: s_axis_tready high in sample cycle 1 of a reset

None failed during the power-on reset, although ``u_reset_sample.stage2``
starts at 1 in 13 of the 40 seeds (a probe of the synthesized netlist at time
0). The flop then clears at the first sample edge, at 3.3 ns, and the bench
judges the power-on reset from its second sample edge on. The power-on check
alone therefore does not see this cut. With the reset of
``u_reset_core.stage2`` cut instead, ``case=reset_sample`` (seeds 1 and 15)
and ``case=reset_core +duty=80`` (seeds 1 and 8) passed: a core reset that
asserts one core edge late is not seen by the bench.

In the first run on the final netlist, seeds 36 and 37 ended with ``BENCH
PASS``, but the simulator also wrote a note that it had hit an internal fault
and started the run again without one of its optimizations. The check counts
an unexpected line as a failure, so the step failed. Both seeds passed without
the note when run again alone (27 s each).

The step itself was seen to fail with no command given (``no random start
command given``) and on the cut copy with 4 seeds (``0 of 4 seeds passed``).
A full ``make signoff`` was not run.
