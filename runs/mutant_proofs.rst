Mutant proofs
=============

The sign-off command's mutant check leaves six survivors at the frozen RTL,
rows M1 to M6 of the design review's Mutant survivors section. The review
argues from the RTL that no input at the ports can show any of them. This run
tried to turn each argument into a proof with the equivalence tool, and found
neither a proof nor a difference for any of the six.

Set-up
------

Each survivor is a patch in ``tests/mutants`` that ``make mutant-proofs``
applies to a copy of ``rtl/`` in ``build/organza_icr/mutants/NAME``. The
patches follow the change that the sign-off's mutant list gives for numbers
2, 3, 33, 101, 104 and 109. A lost reset becomes a register in a block of
its own without the reset, so it loads its data on every clock edge, also
while the reset is asserted. Where the module has more than one instance, a
parameter guard confines the change to the named one: ``LANE == 1`` for M1,
``LANE == 0`` for M4 and M5 (the regenerator takes the lane's parameter), and
a new ``ROW`` parameter of the row unit for ``g_row[12]`` in M2. The
sign-off's mutated netlist was read beside the patches for numbers 2, 33, 101
and 109. Number 2 holds the register's clear inactive, and the others force
or invert the same signal at the same multiplexer as the patches do. Numbers
3 and 104 were taken to be built as number 2 is.

For each patch the driver synthesizes the copy with the project's synthesis
script and proves that netlist against the unchanged RTL as the reference
(the forward proof). Only if that passes does it prove the design's own
synthesized netlist against the mutated RTL (the backward proof), so that a
pass means equal both ways. The job is that of ``make equivalence``:

- registers are not paired, and every power-up of the netlist must act as some
  power-up of the reference at every compared point on every cycle, so a lost
  reset is covered from any start state of the register,
- ``scan_en`` is held at 0 and ``scan_out`` is not compared,
- the 16 SRAM macros are black boxes, compared at their 4,686 input pins on
  every cycle as well as the 36 output bits. This is more than equality at
  the ports, because a mutant that only writes other data into an unread
  word would show as a difference. Without a model of the macros' contents
  the proof cannot go through them otherwise, so the pins stay compared,
- every clock is listed, with no check of glitches or crossings,
- each proof has 1,800 s and 4 threads, and three mutants run side by side.

A pass rests on a certificate that the tool's own checker accepts, and the
claim holds on every cycle, so it has no depth. A run that ends without an
answer found no relation between the registers of the two designs, and the
tool reports no depth for its search for a difference. Its own wording is in
the tools notes.

Commands, with the design synthesized first::

    make mutant-proofs
    make mutant-proofs-test

``make mutant-proofs`` ran with the driver and patches of commit 1d52ad7,
before that branch was rebased onto the RTL whose assertions wait for a
reset to be seen. After the rebase the synthesized netlists of the design and
of all six mutated copies were byte for byte those of the run. The six
proofs were not repeated, so their reference, written from the RTL in each
proof, is that of the RTL before the rebase. ``make mutant-proofs-test`` ran
on the rebased branch at 4141bb3.

Results
-------

Every forward proof ended without an answer, on its own and well inside the
budget, so no backward proof ran. ``make mutant-proofs`` printed::

    mutant M1 (number 2, u_lane1.backward_apriori is never reset): no answer, 872 s (forward no answer in 865 s)
    mutant M2 (number 3, u_decoder.g_row[12].row.min_index is never reset): no answer, 1117 s (forward no answer in 1110 s)
    mutant M3 (number 33, '!m_axis_tuser' stuck at 1 in u_output.payload_done): no answer, 876 s (forward no answer in 870 s)
    mutant M4 (number 101, bit 7 of u_lane0.output_word inverted outside start_q): no answer, 884 s (forward no answer in 874 s)
    mutant M5 (number 104, u_lane0.regen.out_valid is never reset): no answer, 938 s (forward no answer in 927 s)
    mutant M6 (number 109, 'start && !running' inverted as the condition of count_last): no answer, 919 s (forward no answer in 907 s)
    0 passed, 6 failed

=====  ======  ================================================  ==========  =======
Row    Number  Change                                            Result      Time
=====  ======  ================================================  ==========  =======
M1     2       ``u_lane1.backward_apriori`` never reset          No answer   865 s
M2     3       ``g_row[12].row.min_index`` never reset           No answer   1,110 s
M3     33      ``!m_axis_tuser`` stuck at 1 in ``payload_done``  No answer   870 s
M4     101     Bit 7 of ``u_lane0.output_word`` inverted         No answer   874 s
M5     104     ``u_lane0.regen.out_valid`` never reset           No answer   927 s
M6     109     ``count_last`` condition inverted                 No answer   907 s
=====  ======  ================================================  ==========  =======

Each proof read the same 4,797 compare points (36 output bits, 4,686 macro
pins and 75 inputs of sequential cells of the reference) and decided none of
them. In each run the tool named the mutated register as the place where the
two designs part (at its clear for M1, M2 and M5, at its data for the
others). For M1, M2, M4 and M5 it found runs in which that register differed
while no port did, which is what the review's arguments expect. For M3 and
M6 it found no run that makes the registers part at all. The whole run took
34 minutes while other jobs loaded the machine (load about 20 on 15 cores).
The first proof of M1, made with no other proof of this run beside it,
ended the same way after 616 s.

Other set-ups
-------------

These runs were made by hand on the same netlists, with the job changed as
stated. None gave an answer:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Job
     - Mutants
     - Ended after
   * - As above, with a budget of 3,600 s (M1) or 1,200 s
     - M1, M3, M4, M6
     - 616, 615, 601 and 700 s
   * - Start from an asynchronous reset of ``core_rst_n`` and ``sample_rst_n``
       with no clock edge, the mutated register keeping its power-up value
     - M1
     - 613 s
   * - The same start, proved both ways in one run
     - M1
     - 829 s
   * - The same start, proving that a register without a reset never shows
       at a compared point (unknowns of the RTL taken as any value that the
       netlist must match)
     - M1, M5
     - 876 and 1,007 s
   * - Search limited to registers that moved like gates
     - M6
     - 42 s, refused because the registers did not move
   * - As above, with the tool's search given 2,400 s and a budget of 3,000 s
     - M3, M6
     - 646 and 665 s

The budget was never what ended a run: each ended by itself, after 601 to
1,110 s, with most of its budget left, and a longer search setting did not
change that. The tools notes give the exact job keys and settings of these
runs.

Bad inputs
----------

``make mutant-proofs-test`` runs the same steps on two mutants that do
differ and expects ``differs``, then on a rewrite that keeps the function and
expects ``equal``::

    mutant C0 (number 0, u_frame_store.gen_macro[3].fill_hit inverted): differs, 62 s (forward differs in 54 s)
    mutant R1 (own mutant, u_output.m_axis_tvalid is never reset): differs, 89 s (forward differs in 81 s)
    2 passed, 0 failed
    mutant E1 (own mutant, u_output.payload_done with '!m_axis_tuser' written as a comparison): equal, 42 s (forward equal in 16 s; backward equal in 16 s)
    1 passed, 0 failed

C0 is number 0 of the sign-off's list (``u_frame_store.gen_macro[3].fill_hit``
inverted), which the bench catches. R1 is a mutant of our own, a lost reset
of ``m_axis_tvalid``, which a port shows at once after a reset from a
power-up with the register at 1, so it checks that the job covers any start
state of an unreset register. C1 is number 1 (the index comparison of
``u_input.beat_good`` stuck at 1), which the bench also catches, but its proof
ended without an answer after 813 s (before the rebase), so the tool cannot be relied on to find
every difference either. E1 writes ``!m_axis_tuser`` in ``payload_done`` as
a comparison with 0, and both proofs passed, which shows that the set-up can
end in ``equal``. C1 is left out of the default list of the test and
can be run with ``make mutant-proofs-test MUTANT_TEST="C0 C1 R1"``.

What was not proved
-------------------

None of the six survivors is proved equal to the design, and none is shown to
differ. They stay survivors, with the review's arguments unchanged, and
``make mutant-proofs`` fails on all six. No bench run or unit test was added,
because no counterexample was found to build one from. ``make mutant-proofs`` is
not part of ``make test``, because it fails and takes about 34 minutes.
