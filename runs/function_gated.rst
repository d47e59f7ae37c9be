Function sign-off of the gated RTL
==================================

The gated RTL of release 1.1 (commit 5e4b91e) passes the function sign-off
and every assertion, random-start and four-state run. So does the RTL with
the hold multiplexers removed (commit 9a0ff91). No bench case failed and no
assertion fired on either. The runs did show two gaps in the tests, and both
are closed on top of 5e4b91e. The nine lane gates had no rows in the
enable-cut table. The decoder's second ``datapath_gate`` assertion was never
seen to fire.

Gated RTL, commit 5e4b91e
-------------------------

Every figure below comes from 5e4b91e with the locked files in place. The
sign-off command was ``make function-signoff``, that is ``signoff run
signoff/organza_icr.toml --only lock,design,bench,coverage,mutants``. It
ended in ``SIGNOFF PARTIAL`` with design, bench, coverage and mutants passed::

   PASS  mutants      2 of 2 items passed, 324 s
   figures: bench_frame_cycles=9455 ...

================================  ==========================  ===============================
Figure                            Bar                         Measured
================================  ==========================  ===============================
Bench runs                        every run passes            10 of 10
Frame cycles of the workload      exactly 9,455               9,455
Line coverage                     above 90%                   99.90% (2,062 of 2,064)
Branch coverage                   above 90%                   99.74% (757 of 759)
Mutants, all modules              at least 26 of 30           28 of 30
Mutants, control logic            at least 14 of 20           19 of 20
================================  ==========================  ===============================

The lines not reached are the ``default`` item of the pass sequencer's state
case (``rtl/pass_sequencer.sv`` 334 and 335), which no bench run reaches.
The branch not reached is one arm of the window top in
``rtl/detector_lane.sv`` 831. The mutant survivors are the group 3 clock
multiplexer's ``test_clk`` stuck at 1 (23), ``u_frame_store.read_any_late[0]``
stuck at 1 (32) and ``u_lane0.regen.out_valid`` without its reset (102, a
control mutant). Four mutants were proved equal to the design and five were
set aside by the sign-off command's memory and scan rule and redrawn.

The lock check gave N/A in the worktree, because the locked reference copies
do not lie beside it. ``signoff run signoff/organza_icr.toml --only lock`` on
a copy of the same tree placed beside the reference copies passed 3 of 3
items.

The assertion and start-state runs, on the same commit:

=====================================================  ======================================
Command                                                Result
=====================================================  ======================================
``python3 tests/run_bench_assertions.py``              10 passed, 0 failed
``make bench-random-start``                            400 passed, 0 failed (40 seeds a run)
``make assertion-fire-test``                           25 passed, 0 failed
``make gate-cut-test``                                 16 passed, 0 failed
``make gate-cut-break-test``                           2 passed, 0 failed
``make synth``                                         54,235 cells, 8,219 registers
``make netlist-random-start``                          40 of 40 seeds, ``case=reset_sample``
``make netlist-random-start-test``                     3 of 3 as expected
``four_state_rtl`` step of ``run_signoff.py``          PASS, 2,068 checks, none unknown
``signoff/own/four_state_sim_test.py``                 5 of 5 as expected
=====================================================  ======================================

The four-state step was run as ``python3 signoff/own/run_signoff.py --steps
four_state_rtl`` with the simulator command of the make include, since the
Makefile runs it only inside ``make signoff``. ``s_axis_tready`` rose at the
ninth sample edge after the release.

Gaps in the tests
-----------------

``tests/gates/cuts.toml`` listed only the 16 gates outside the lanes. The
specification said that the lane gates' assertions had been shown to fire by
copies of the RTL made by hand, but no test repeated that. A first change
added a row for each of the nine lane gates, in the runs that the
specification names (``case=reset_sample``, and ``case=passes +pulses`` for
the current gate). ``make gate-cut-test`` then passed 25 of 25 in 4 min 20 s.

The decoder has two assertions with the message ``datapath_gate closed while
its registers load``. The cut of the datapath gate fires only the row units'
one (line 623 of ``rtl/ldpc_decoder.sv``). The same cut with that
assertion removed from the copy passed the workload run with no assertion
fired, because ``message_old`` and ``decoder_write_data`` see no change of
their inputs in the first cycle of a run. Commit 6b5adc8 adds the row
``decoder_datapath_hold`` to the assertion fire test. The row forces
``running`` high, ``datapath_enable`` low and the message macro's data to all
ones. The simulator names the ``else`` line of a statement that has one, so
the test now accepts any line of the statement. ``make assertion-fire-test``
passed 26 of 26 with it on the gated RTL, and failed that row alone on a copy of
``rtl/ldpc_decoder.sv`` whose assertion can never fire::

   FAIL decoder_datapath_hold: ldpc_decoder.sv:626-629 did not fire (fired: none)
   25 passed, 1 failed

RTL without hold multiplexers, commit 9a0ff91
---------------------------------------------

The same runs on 9a0ff91, the newest commit of the branch that removes the
hold multiplexers where a register's load condition equals its gate's
enable. That commit already has its own rows for the nine lane gates, in the
workload run, and does not have commit 6b5adc8. Its rows replace the first change's lane rows. The branch's next commit,
a05a794, changes only the specification and ``tests/gates/README.rst``, so
its RTL and tests are those run here. Nothing was rerun on it.

================================  ==========================  ===============================
Figure                            Bar                         Measured
================================  ==========================  ===============================
Bench runs                        every run passes            10 of 10
Frame cycles of the workload      exactly 9,455               9,455
Line coverage                     above 90%                   99.90% (1,975 of 1,977)
Branch coverage                   above 90%                   99.72% (725 of 727)
Mutants, all modules              at least 26 of 30           28 of 30
Mutants, control logic            at least 14 of 20           18 of 20
================================  ==========================  ===============================

=====================================================  ======================================
Command                                                Result
=====================================================  ======================================
``python3 tests/run_bench_assertions.py``              10 passed, 0 failed
``make bench-random-start``                            400 passed, 0 failed
``make assertion-fire-test``                           25 passed, 0 failed
``make gate-cut-test``                                 25 passed, 0 failed
``make synth``                                         43,788 cells, 8,215 registers
``make netlist-random-start``                          40 of 40 seeds
``four_state_rtl`` step of ``run_signoff.py``          PASS, 2,068 checks, none unknown
``signoff run ... --only lock`` on a copy              3 of 3 items
=====================================================  ======================================

The survivors are 23 and 30 (the same clock multiplexer and frame store
mutants as above) and, in control logic, 99 (``u_lane0.regen.out_valid``
without its reset) and 102. Mutant 102 holds the gain estimator's
``work_enable`` at 1, which only clocks the work registers more often. On
5e4b91e the same change (number 106) was set aside by rule. On 9a0ff91 the
sign-off command's analysis of it ran out of time, so it stays a survivor.
No test was added for it, because the bars hold.

On 9a0ff91 the datapath cut fires the new assertion that the gate is never
closed while ``running`` is high (``ldpc_decoder.sv`` 621). The row units'
assertion on the result registers is not seen to fire on that commit.

Not run
-------

No layout, gate-level sign-off (``gatesim``), equivalence proof or power
check was run on either commit. ``make mutant-proofs`` was not run, because
no mutant broke a bar. The four-state run of the final netlist needs a
layout and was not run.

Merged RTL
----------

On the merged branch, with the spare cells, the rows of 6b5adc8 meet the RTL
without hold multiplexers. There the datapath gate's cut fires the new
assertion that no run is under way with the gate closed, and the row units'
result-hold assertion is the one that no cut reaches. Commit 2a7cb98 aims the
fire test's row at it (``decoder_row_result_hold``: row unit 0's ``load`` and
``last`` forced high and its new minimum forced to 7 while the decoder is
idle), and ``make assertion-fire-test`` passed 26 of 26 on that commit.

