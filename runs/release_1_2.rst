Release 1.2
===========

Release 1.2 adds the parity satisfied bit (status word 0, bit 30) and the
first satisfied pass (word 1, bits 18:16) to release 1.1 as a metal-only
change on its routed database, built from spare cells alone. Release 1.1
stays frozen: ``make`` rebuilds it byte for byte, and its configuration keeps
signing off the locked bench. This record gives the patch, the binding, the
layout stage and the sign-off of the change.

The patch
---------

``eco/release_1_2.patch`` changes the pass sequencer, the output unit, the
top, the model, the case generator and every case, the bench's case path and
``design.json`` of a copy in ``build/eco/src``. The first version of the RTL
loaded the first satisfied pass from the decoder's count, but the decoder
counted unsatisfied checks only in a frame's last pass (its ``last_pass``
input) and reported 0 after every earlier pass. In the first frame of the case
``satisfied`` the RTL gave 0, 0, 0 and 1 after passes 1 to 4, where the model
gives 140, 22, 0 and 1, so every frame of two or more passes reported pass 1
and 8 of 12 bench runs failed. The fix drives ``decoder_last_pass`` high at
every decoder start. The count is cleared at each start, so the status packet
still carries the last pass's count.

The first form of the assertion ``status_before_next_pass``
(``state == FRAME_END || output_start |-> !decoder_done_q``) did not fire on
the cut sequencer, which leaves FRAME_END and raises ``output_start`` later:
two passes of the next frame ended at 213,354 and 230,233 ns with no report.
It now tracks the owed status with a flag set at a frame's last pass end and
cleared at ``output_start``.

===========================================================  ==========================================
Run (patched copy, ``signoff/organza_icr_eco.toml``)          Result
===========================================================  ==========================================
``--only lock,design,bench,coverage,mutants``                 all pass, 12 bench runs
``make eco-fire-test``                                        2 of 2: passes on the patched RTL, fires
                                                              at 213,354 ns on the cut
``make eco-model-test``                                       model test 38 passed, case check 20 passed
===========================================================  ==========================================

The mutant check leaves the same four survivors as release 1.1 (``min_index``
never reset, the group 3 test clock input stuck at 1, ``out_valid`` never reset
and ``work_enable`` stuck at 1), none in the new logic.

Mapping and binding
-------------------

``eco/status_logic.sv`` names the frozen signals that the new logic reads and
drives (``eco/taps.csv``). Three of its inputs are existing decodes of the
output unit rather than raw registers: the load of status word 0
(``_40149_/Y``) and word 1 (``_40166_/Y``), active low, and the capture gate's
enable (``_04457_``). Tapping ``m_axis_tready`` and ``m_axis_tvalid`` directly
was tried first. Both nets carry Metal5 wire, and the router rerouted them
whole because the change routes on Metal2 to Metal4 alone, so the binding now
refuses any tap with wire on Metal5 or above. Synthesis mapped the logic onto
the spare kinds as 28 ``nor2``, 9 ``inv``, 7 ``nand2``, 4 ``a21oi`` and 3
``mux2``. The nearest 10 clusters hold too few NOR slots, so four NORs are
built as an OR on a multiplexer and an inverter.

A probe route with every frozen net held found 16 of the probed spare pins
shut in by wires passing over them (all outputs, for example
``spare_43_inv_0/Y`` under ``u_output.status[24]``). The binding uses none of
them. The registers take spare flip-flops of clock group 3, the group of the
sequencer and output unit. A first binding without that rule put a register
in group 2 and missed shift-mode setup by 0.118 ns, because the test clocks of
two groups are 5 ns apart.

The anneal weighs wire length against a slow-corner delay estimate. The
first bindings, on wire length alone, missed setup at
``m_axis_tdata[16]`` to ``[18]`` and ``[30]`` by up to 2.1 ns, because the
stream register's next state already carries the ``m_axis_tready`` handshake
(release 1.1 slack 1.29 to 1.61 ns) and the OR had been placed up to 400 um
away. The OR is now one NOR and one inverter written into the source and
placed in the cluster nearest each register (43 for bits 16 to 18, 55 for bit
30), and the delay estimate also charges each tapped net's frozen paths for
the branch it gains. Six anneals from different seeds run in parallel and
the cheapest is kept (estimated worst slack +0.05 ns).

=======================  =================================================================
Binding                  ``make eco-final``, ``build/organza_icr/eco/binding.csv``
=======================  =================================================================
Clusters                 10 of 82: 30, 31, 41, 42, 43, 44, 54, 55, 56, 67
Spares                   61: 6 ``sdfrbpq``, 18 ``nor2``, 12 ``nand2``, 10 ``a21oi``,
                         8 ``inv``, 7 ``mux2``, plus 4 tie-high cells
Nets changed             119: 55 new, 39 tapped, 25 routed anew (20 tie nets of the used
                         clusters, the four old next-state nets of the stream register
                         and ``_35295_``, which leaves ``decoder_last_pass``'s next state)
Estimated wire           19,058 um of net spans
=======================  =================================================================

``net_estimates.csv`` gives each new net's span, load and transition before
routing. The longest is the capture enable's branch (797 um). The routed
transition on it is 2.37 ns at the slow corner, against the library's
2.507 ns, the highest of the new nets. The specification asks for an inverter
pair on any net longer than a few hundred microns, and the binding has none.
The own step ``long_nets`` (``eco/long_nets.py``) holds every net of the
change to 450 um at binding. It fails on seven nets, and is listed as open
for the ECO configuration (``own:organza_icr_eco:long_nets``)::

  own long_nets: FAIL, 7 of 92 nets span over 450 um without an inverter pair,
  longest _04457_ 797 um: _04457_ 797, first_satisfied[0] 607,
  first_satisfied[2] 605, eco_status_035 601, eco_status_016 600,
  first_satisfied[1] 597, eco_status_013 475

Three bindings with pairs were tried. ``bind.py --repeaters --pair-um N``
still runs each of the last two (``make eco-bind ECO_DIR=... ECO_BIND_ARGS=...``).

======================================  ==============================================================
Attempt                                 Outcome
======================================  ==============================================================
Pairs on the two tapped branches over   routed with 0 violations and +0.136 ns of setup, but the router
500 um (``capture``, ``output_start``)  redrew five shapes of the scan net of the spare flip-flop in
                                        cluster 30, a tapped net, which the stage's tapped-wire rule
                                        forbids
Pairs on all seven nets over 450 um,    75 spares, estimated worst slack -0.96 ns; the pair's output
every load behind the pair              net spans as far as the net did (803, 801 and 797 um), since
                                        the loads lie at both ends
As above, with only the loads farther   75 spares, estimated -0.35 ns, with other nets of 787 and
than half the net's reach behind the    791 um; with longer annealing (8 runs of 400,000 steps) the
pair                                    greedy start found no free ``a21oi`` slot
======================================  ==============================================================

The cause is the floorplan of release 1.1: the pass sequencer and the output
unit's capture registers lie about 800 um apart, and the three new register
bits and the capture enable each reach both. Every pair adds two inverter
delays to paths that the binding without pairs meets by +0.201 ns, and the
ten clusters hold 12 free inverters. The estimates are the binding's
slow-corner model, which put the adopted binding at +0.05 ns against +0.201 ns
after routing; the last two attempts were not routed.

Layout stage
------------

``make eco-final`` routes the 119 nets on Metal2 to Metal4 with every other
net held as special wiring, checks that every tapped net still holds every
shape of its old wire, splices the routes into release 1.1's DEF and writes
the database, DEF, netlist, GDS and fill. The stage took 6 min on the build
machine (binding 2 min, the rest under 1 min each but the fill).

::

  eco: router left 0 violations
  eco: 39 tapped nets kept their wires, 0 patches merged, 0 shapes lost
  drc: eco 0 violations found by the checker
  antenna: eco 0 nets over the limit

Its own timing, on OpenROAD's extraction of the changed layout:

=======  =========================  =========================  ====================================
Mode     Setup, slow corner         Hold, fast corner          Worst path through the new logic
=======  =========================  =========================  ====================================
func     +0.201 ns                  +0.024 ns (release 1.1's)  +0.201 ns setup, ``m_axis_tready`` to
                                                               ``m_axis_tdata[18]`` D; +0.224 ns hold
capture  +0.217 ns                  +0.024 ns                  +5.565 ns setup, +0.224 ns hold
shift    +0.653 ns                  +0.024 ns                  +5.565 ns setup, +0.224 ns hold
=======  =========================  =========================  ====================================

Sign-off
--------

The first run of the ECO configuration, in ``make eco-signoff`` on the
working tree at b27eb6a, passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for it. ``signoff run
signoff/organza_icr_eco.toml --record`` then wrote the row (5bc4186,
``SIGNOFF PASS``, 30 checks). The same ``make eco-signoff`` ran every own step
on the ECO layout with the ECO's parasitics:

========================  ====================================================
Own step                  Result on the ECO layout
========================  ====================================================
shift, peak, idle         pass: 60.80 mW and 0.306%, 82.0 mW and 0.471%,
                          10.55 mW and 0.132% (VDD), idle window 4,482 cycles
density                   open on TM2.c alone, 36 other rules pass
power_taps                pass, 20 taps in all four configurations
four_state_rtl, _final    pass
utilization               55.73%, 56.04% with the spares
group_skew                73 ps (release 1.1: 74 ps)
hold_area                 0.49%
sram_clock                0.586 to 0.701 ns
scan_enable_settling      ``scan_en`` 7.720 ns, ``test_mode`` 6.682 ns
scan_sim, scan_sim_timed  pass, fast insertion 0.874 to 0.920 ns
equivalence_final         fail at 0a3e1e3, pass from a790051; see below
netlist_random_start      40 of 40 seeds
long_nets                 fail, open: 7 nets over 450 um without a pair
========================  ====================================================

Final proof
~~~~~~~~~~~

The final proof of the ECO netlist against the patched RTL first failed in
its let-off check: the tie cell that holds ``decoder_last_pass``'s next-state
input low (``spare_31_tielo_0``) drives a frozen cell, and the list of used
spares kept only the ties of used spares. ``eco/used_spares.py`` now keeps a
tie that drives any cell outside the spares (e0e8d8d). The proof itself then
ended with no answer after its 3,600 s budget, 4 threads::

  diagnosis: registers without partner (no port rests on them): golden _6569_[0] ... and 18 more
  diagnosis: not decided (budget-exhausted): _6569_[11]:data (2720 gates over 44 inputs and registers) ...
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 26 compare points are not decided

The undecided points lie on the lanes' filter correlation and LLR registers
(``u_lane0.filter.correlation``, ``u_lane*.output_llr.llr``), which the change
does not touch. Release 1.1's proof of its own netlist passed in 15 s on the
same machine in the same hour. A run with the release's synthesis stages as
hints in place of the patched RTL's was stopped unfinished after 8 minutes. A
run by hand with 8 threads and a budget of 5,400 s ended the same way, with
24 points undecided on the same registers.
The proof's report names the cause: its hint ladder (the synthesis stages
of the patched RTL) left only three points open, the stream register's next
state of bits 16 to 18 (``ladder: budget-exhausted: 3 compare points are not
decided``), and the proof then fell back to a search without the ladder,
which stalls on the lanes' arithmetic. Those three bits read the output
unit's new registers, whose spare flip-flops keep their spare names
(``spare_31_sdfrbpq_0`` and so on) and so pair with no register of the
stages. A copy of the proof's candidate netlist in which the six used spare
flip-flops and their outputs carry the RTL registers' names from
``binding.csv`` (``u_output.first_satisfied[0]`` and so on), run by hand with
the same job, ended ``EQUIVALENT``: 5,088 compare points in 16 s, ``ladder:
it served``. Renaming the outputs alone, without the instances, gave no
answer after 2,580 s and was stopped. A run with release 1.1's stages as
hints, and one with both sets of stages, also gave no answer (3,600 s and
2,520 s). Up to 0a3e1e3 the own step did not rename the flip-flops, and it
was listed as open for the ECO configuration alone
(``own:organza_icr_eco:equivalence_final``).

From a790051 the step renames them. ``eco/proof_names.py`` reads
``binding.csv``, finds for each bound spare flip-flop the instance and output
net that synthesis of the patched RTL gives its register (for example
``u_output.first_satisfied[1]$_DFFE_PP0P_`` on ``u_output.first_satisfied[1]``),
and writes a copy of the ECO netlist with the spare flip-flop and its output
net renamed to those, and a used-spare list without the six renamed
flip-flops. The proof reads only that copy; the layout, the hand-off netlist
and the scan simulations keep the spare names. The script fails when a
register is not found once in the synthesized RTL, a bound flip-flop is not in
the used-spare list or not in the netlist, a new name is already taken, or the
binding binds no flip-flop (``make eco-proof-names-test``, six cases, in
continuous integration). ``make eco-equivalence-final`` on the working
build at a790051, whose ECO layout has the hashes below, ended::

  proof_names: 6 flip-flops renamed, 60 used spares left to keep by name
  equivalence: 60 used spares kept as function cells: 10 sg13g2_a21oi_1, 8 sg13g2_inv_1, ...
  equivalence: verdict EQUIVALENT, 15 s
  equivalence: 5,088 of 5,088 compare points compared, 36 output bits, 4,686 macro pins, 366 inputs of sequential cells of the reference
  equivalence: PASSED, 5,088 compare points proved, none open, 15 s

The step was seen to fail on a bad input: the same renamed copy with the
``D`` inputs of the output unit's flip-flops for bits 0 and 1 swapped
(``eco_captured_first_satisfied_next_0`` and ``_1``), run by hand with the
same job, ended after 618 s with ``points that differ, with registers paired
by name or behaviour (2)`` on the data of ``u_output.first_satisfied``
bits 0 and 1, the two swapped bits, verdict ``INCONCLUSIVE`` (exit 2), and
the step ``FAILED``. It reports the swap as no
answer rather than as a difference; either fails the step.
The names guide the proof and do not decide it: a pass is the checker's
certified proof with registers free, whatever they are called. A binding
copy with the register names of the output unit's bits 0 and 1 swapped
(``spare_31_sdfrbpq_0`` and ``spare_30_sdfrbpq_0``; function unchanged),
run by hand with the same job, gave no answer within 3,600 s (exit 2,
``points that differ, with registers paired by name or behaviour (4)`` on
stream bits 16 and 17 and ``u_output.first_satisfied`` bits 0 and 1, and
``no trace``), so the step fails on a wrong name rather than passing it.
The pending row is removed. The sign-off command's ``equiv``
check (final netlist against the netlist at binding) and ``rtl`` check
(register by register against the patched RTL, 288 of 29,337 points on
random runs) pass.

====================  ==============================================
Figure                ECO configuration, main run
====================  ==============================================
cells_added           0
cells_removed         0
cells_moved           0
cells_resized         0
nets_rerouted         117 (goal at most 119, the binding's count)
frozen                13 of 13: ports, pins, pin order, outline,
                      placement, base layers, clock tree, Via4 to
                      TopMetal2
Setup, slow corner    func +0.194, capture +0.210, shift +0.652 ns
Hold, fast corner     +0.024 ns
Functional power      71.62 mW (release 1.1: 71.60 mW, +0.03%)
Static drop           0.372%
====================  ==============================================

The two changed nets that ``nets_rerouted`` does not count are tie-high nets
of clusters whose flip-flop left its tie, and which keep only the tie cell.

Release runs
------------

Two clean checkouts of 5bc4186 were made side by side, with ``build/`` under
``/var/cache`` and the locked files in place.

In checkout two, ``make final eco-final`` took 19 min and built release 1.1
byte for byte and the change with the hashes below. ``signoff run
signoff/organza_icr.toml --release`` took 18 min and ``signoff run
signoff/organza_icr_eco.toml --release`` 20 min (after ``make eco-source``,
which the first attempt left out, so that it stopped at once on the missing
patched copy)::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS organza_icr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures: 71.62 mW, drop 0.372%, setup +0.1945 ns, hold +0.0239 ns, 117
nets rerouted, no cell added, removed, moved or resized.

Checkout one ran ``make signoff`` from 04:11. While its release 1.1 part
ran, the checkout was moved to 769d5dd, whose commits after 5bc4186 change
only ``eco/used_spares.py``, ``signoff/own/run_signoff.py``,
``signoff/pending`` and documents, so that its release 1.2 part runs with the
fixes above. Its release 1.1 part passed: main configuration ``SIGNOFF PASS``, shift,
peak and idle variants pass, the final proof 5,088 points in 15 s. Its
release 1.2 part rebuilt the change with the hashes below, and its ECO
configuration run ended ``SIGNOFF PASS organza_icr_eco: 30 passed``. The variants, own steps, margins, IR
reports and hand-off of that part were still running when this record was
written, so the figures of the ECO's own steps above come from ``make
eco-signoff`` on the working tree, whose layout has the same hashes.

The hand-off package of the change was built by ``make eco-margins
eco-ir-reports eco-handoff`` on the working tree, with the ``--record`` run's
report (``SIGNOFF PASS``) in place of the first run's, which had failed
``record`` alone. It passed its check: six top-level comparisons within
tolerance (largest differences 0.2441 ns slow and 0.1117 ns fast in func,
0.2264 and 0.0970 ns in shift, 0.2263 and 0.0970 ns in capture), 67 files
against the manifest, and ``used_spares.txt`` listing the 61 used spares and
the 5 tie cells that feed them or the tied frozen input. Its check first
failed because it looked for reports named after release 1.1's
configuration, and now takes the names from the package (5eae680).

Layout hashes
-------------

==============================  ========  ========
File                            1.1       1.2
==============================  ========  ========
``final.def``                   9e94ef6a  f5560b6f
``final.v``                     d958c367  dfb6f1d1
``unfilled.gds``                2f88f6b7  a2c8d951
==============================  ========  ========

Release runs at 0a3e1e3
-----------------------

Commit 0a3e1e3 adds the own step ``long_nets`` and its pending row to the
change of 5eae680; configurations, binding and layout are unchanged (the
binding was rebuilt with the same ``binding.csv``, ``connections.csv``,
``changed_nets.csv`` and ``net_estimates.csv``). Two clean checkouts of
0a3e1e3, each with ``build/`` under ``/var/cache`` and the locked files in
place:

- Checkout one, ``make signoff``, 08:05 to 12:27 (exit 0). Release 1.1:
  ``SIGNOFF PASS organza_icr: 29 passed``; own steps 18 of 19, ``SIGN-OFF
  OPEN: density listed as open``; final proof 5,088 points in 16 s; idle
  10.55 mW; hand-off check passed. Release 1.2: ``SIGNOFF PASS
  organza_icr_eco: 30 passed``; own steps 17 of 20 in 9,011 s, ``SIGN-OFF
  OPEN: density, equivalence_final, long_nets listed as open``; shift, peak
  and idle variants pass (60.80 mW and 0.306%, 82.00 mW and 0.471%,
  10.55 mW); group skew 73 ps, hold area 0.49%, SRAM lead 0.586 to 0.701 ns,
  settling 7.720 ns (``scan_en``) and 6.682 ns (``test_mode``), random start
  40 of 40; hand-off check passed (71.62 mW, worst drop 0.372%, 67 files
  against the manifest).
- Checkout two, ``make final eco-final eco-source`` 08:28 to 08:44, then
  ``signoff run signoff/organza_icr.toml --release`` 08:44 to 08:58 and
  ``signoff run signoff/organza_icr_eco.toml --release`` 08:58 to 09:15::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS organza_icr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The layout hashes are those of the table above.

Release runs at a790051
-----------------------

Commit a790051 makes the own step ``equivalence_final`` of the ECO
configuration read the renamed copy (Final proof, above) and removes its
pending row; configurations, binding and layout are unchanged. Two clean
checkouts of a790051, each with ``build/`` under ``/var/cache`` and the
locked files in place:

- Checkout one, ``make signoff``, 15:05 to 18:36 (exit 0). Release 1.1:
  ``SIGNOFF PASS organza_icr: 29 passed``; own steps 18 of 19, ``SIGN-OFF
  OPEN: density listed as open``; final proof 5,088 points in 16 s; hand-off
  check passed (71.60 mW, 66 files against the manifest). Release 1.2::

    SIGNOFF PASS organza_icr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  equivalence_final    equivalence: PASSED, 5,088 compare points proved, none open, 14 s
    FAIL  long_nets            own long_nets: FAIL, 7 of 92 nets span over 450 um without an inverter pair, longest _04457_ 797 um ...
    sign-off: 18 of 20 steps passed
    SIGN-OFF OPEN: density, long_nets listed as open

  The ECO's own steps took 5,308 s (9,011 s at 0a3e1e3, when the proof
  ran out its 3,600 s). Shift, peak and idle variants pass (60.80 mW and
  0.306%, 82.00 mW and 0.471%, 10.55 mW and 0.132%); group skew 73 ps, hold
  area 0.49%, SRAM lead 0.586 to 0.701 ns, settling 7.720 ns (``scan_en``)
  and 6.682 ns (``test_mode``), scan shift untimed and timed pass, random
  start 40 of 40, density open on TM2.c alone; hand-off check passed
  (71.62 mW, worst drop 0.372%, 67 files against the manifest). The margins
  give the worst setup path at the slow corner as before, +0.194 ns in func
  from ``m_axis_tready`` to ``u_output.m_axis_tdata[18]``.
- Checkout two, ``make final eco-final eco-source`` 15:15 to 15:38, then
  ``signoff run signoff/organza_icr.toml --release`` 15:38 to 15:56 and
  ``signoff run signoff/organza_icr_eco.toml --release`` 15:56 to 16:12::

    SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS organza_icr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

  Its ECO figures: 71.62 mW, setup +0.19448 ns, hold +0.023877 ns.

Both checkouts gave the layout hashes of the table above, with
``final.gds`` of the change 8639febc. Continuous integration's script
(``.ci/run``) on a clean clone of 7d9fed6, which adds only records to
a790051, ended ``29 passed, 0 failed`` in 16 min.
