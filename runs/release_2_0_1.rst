Idle sample reset and the routed setup closure (release 2.0.1)
===============================================================

Release 2.0.1 is release 2.0 with one RTL change in the crossing FIFO, laid
out anew from the RTL at 6.25 ns in the same outline, pins and grid. This
record gives the defect, the fix and its tests, the restart windows that the
documents now state, and the layout runs that closed the new placement.

Dropped packet at an idle sample reset
--------------------------------------

A sample reset clears the FIFO's write pointer and ``sample_running`` at the
same instant, and each crosses to the core side on its own synchronizer. When
the pointer's synchronizers take the cleared value one core edge before the
restart flag's, the core side still reads while ``write_gray_seen`` differs
from ``read_gray``, pops a cleared entry, and the flush then counts it as a
dropped packet. On an idle input path the next frame's status word 1 then
reports a drop that never happened.

The core side now compares its read pointer with the write pointer one core
edge after the pointer's synchronizer (``write_gray_held`` in
``sample_fifo``). A cleared pointer then reaches the comparison no earlier
than the restart flag stops the reads, even when the flag's synchronizer
resolves one edge late. The release handshake is unchanged: the pointer is
cleared long before ``sample_running`` rises again. The reason of the reset
crossing in the sign-off configuration now covers assertion as well as
release.

The input unit bench holds ``running_sync``'s first stage at its old value for
one core edge after each of six idle sample resets (test ``late_sync``,
after 1 to 6 configuration packets, so at six write pointer values).

=========================  ==========================================  ===============
RTL                        ``late_sync``, seeds 1 to 3                 Other io tests
=========================  ==========================================  ===============
Release 2.0 (7239118)      FAIL, 6 of 6 frames follow 1 drop, each     pass
Held pointer (23af149)     pass, every frame follows 0 drops           pass
=========================  ==========================================  ===============

The locked bench (20 of 20 items of the bench check), coverage and mutants
passed on the changed RTL (``make function-signoff``).

Restart windows
---------------

The new test ``restart_window`` moves a sample reset from 0.1 to 5 core
cycles after a configuration packet's first and last beats, in steps of a
tenth of a core cycle, and judges the next frame. A packet whose first beat
was taken 2 core cycles or more before the reset must be counted, and one
whose last beat was taken 4 core cycles or more before it must be kept. The
FIFO's entries are reset by the sample reset, so a beat that the core side
reads after the reset reads as cleared and its packet is dropped and
counted. That is why the second window is four core cycles and not three.
On the release 2.0 RTL the sweep ran by hand, in a copy of the bench with
bounds of 1 and 3 core cycles, for seeds 1 to 3.

==========================  ==============================  ==============================
Outcome, seed 1 (seed 2)    Release 2.0 RTL                 Held pointer
==========================  ==============================  ==============================
First beat lost, no count   up to 0.6 core cycles           up to 1.4 core cycles
Complete packet dropped     up to 2.4 (2.5) core cycles     up to 3.4 (3.5) core cycles
==========================  ==============================  ==============================

With the kept bound at 3 core cycles the test failed on the held pointer at
3.0 to 3.4 core cycles (by hand, 5 errors), so the bound in the test is the
one that the interface document states.

A sample reset within a few hundred picoseconds of the core edge at which
the output register loads a popped entry can load a mix of cleared and
uncleared bits. Only a packet whose last beat is popped at that edge can
then be kept, with some of its last beat's bits cleared. No run shows it,
and it is listed as open in the README.

Layout
------

The synthesized netlist has 44,090 standard cells of 746,518 um2, 16 cells
more than release 2.0's. Placement and clock trees closed as before
(+0.263 ns setup after the tree), but the routed layout missed setup at
sign-off on the lane 1 regenerator's correlation terms, which sum four
8-bit products in one cycle and whose cells lie up to 450 um apart in this
placement.

==============================  =========================  ===========  ===========
Build (commit of the flow)      Routed repair              Flow's       Sign-off
                                                           setup, ns    setup, ns
==============================  =========================  ===========  ===========
23af149 (``build/``)            ``repair_timing``          +0.017       -0.045
0.1 ns repair margin (trial)    ``repair_timing``          +0.048       -0.021
LEF cut resistances             ``repair_timing``          -0.061       -0.012
486e1b2                         and useful skew            +0.040       +0.071
==============================  =========================  ===========  ===========

The sign-off column is ``signoff run signoff/organza_icr.toml --only slack``
on each build (the first from the record run). The worst path of the first
build, from sign-off's report::

  u_lane1.regen.rebuilt_0[4]$_DFFE_PP0P_/CLK  2.4558 (launch clock)
  u_lane1.regen.term_real_1[15]$_DFF_PP0_/D   7.9428 (arrival)
  clock reconvergence pessimism   0.1231
  library setup time             -0.3278
  slack (VIOLATED)               -0.0446

The flow's report of the same endpoint gave a launch clock 0.14 ns earlier
and a capture clock 0.04 ns earlier than sign-off's, with the data path
within 0.03 ns. The flow extracts with the platform's RC settings in force,
which give Via1 to Via4 2 ohms a cut and TopVia1 and TopVia2 a tenth of the
LEF's, where the technology LEF and sign-off's extraction give 20, 4.0 and
2.2 ohms. A margin on the routed repair did not help: ``repair_timing``
stopped at +0.048 ns in the flow, short of its 0.1 ns, and sign-off read
-0.021 ns. With the LEF's cut resistances in the flow's extraction (486e1b2)
the flow reads the same layout 0.05 ns worse than sign-off, not 0.06 ns
better.

Routed repair then delays the clock of each register that ends within
0.05 ns of a miss, by its shortfall and the margin, where the register's
own paths onward keep 0.05 ns after the delay (``skew_late_endpoints``).
Fourteen registers were moved by 0.118 to 0.128 ns, ten of them the
correlation terms of lane 1's regenerator and three ``zero_high`` bits of its
output LLR, and their paths onward kept 0.68 to 3.29 ns. Hold repair ran
after it and hold stayed at +0.092 ns in the flow.

Global routing of the final layout overflowed by 2,866 tracks on 1,177 gcell
edges (release 2.0: 1,379 on 921) and detailed routing ended with no
violation. The final layout has 57,275 cells of 982,122 um2, 568 of them
hold cells (0.56% of the area).

Sign-off (765d080)
------------------

The main figures were written into ``runs/signoff.csv`` by ``signoff run
signoff/organza_icr.toml --record`` with every check but ``lock``,
``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``drc`` and ``lvs``, on the
build of 486e1b2 in the working tree, and committed as 765d080. ``make
signoff`` then ran in a clean clone whose layout was built from 486e1b2's
files; 765d080 was pulled into it before its sign-off started, and changes
no layout input. Its layout equals the working tree's. Layout hashes:
``final.def`` a9a8194e, ``final.v`` 69d5b481, ``unfilled.gds`` b9123f20,
``final.gds`` 951bcff2.

``make signoff``, 10:41 to 12:42, exit 0::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off: 18 of 19 steps passed
  SIGN-OFF OPEN: density listed as open
  handoff check: MANIFEST.sha256 lists 66 files, every hash matched
  pin compare: PASS

For the pin comparison ``make signoff`` rebuilt release 1.1 from 9ea7560,
with ``final.def``, ``final.v`` and ``unfilled.gds`` as recorded.

``signoff run signoff/organza_icr.toml --release`` in the same clone, 11:37
to 11:52::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ==================================  ==================================
Figure                                    Release 2.0 (0ac6fe2)               Release 2.0.1 (765d080)
========================================  ==================================  ==================================
Setup, slow corner, func                  +0.174 ns                           +0.071 ns (F0 address from lane 0)
Setup, slow corner, capture and shift     +0.610 ns                           +0.970 ns (reset recovery)
Hold, fast corner                         +0.032 ns                           +0.064 ns (scan ports)
Frame cycles                              9,455                               9,455
Functional power, sustained workload      79.90 mW over 366,921 ns            80.49 mW over 366,928 ns
Energy per frame (at most 5.08 uJ)        4.886 uJ                            4.923 uJ
Static drop, functional / peak / shift    0.426% / 0.513% / 0.305%            0.400% / 0.492% / 0.319%
Peak and shift power                      94.61 mW, 59.97 mW                  95.63 mW, 60.57 mW
Idle power                                12.95 mW                            12.51 mW
Flip-flops behind a gate                  7,727 of 8,395                      7,727 of 8,400
Starting utilization, with spares         56.25%                              56.28%
Hold cells                                0.60%                               0.56%
Group skew, SRAM clock lead               91 ps; 0.613 to 0.722 ns            32 ps; 0.628 to 0.743 ns
Settling, ``scan_en`` / ``test_mode``     8.656 / 6.032 ns                    8.267 / 5.473 ns
Final proof                               5,088 compare points                5,088 compare points
Placed cells, cell area                   57,300, 979,723 um2                 57,275, 982,122 um2
Global-route overflow                     1,379 on 921 edges                  2,866 on 1,177 edges
Coverage, mutants                         99.90% / 99.73%; 29/30, 18/20       99.90% / 99.73%; 29/30, 18/20
========================================  ==================================  ==================================

The worst setup class moved from the lanes to the SRAM inputs, where lane
0's sample address reaches F0 with +0.071 ns. The regenerator's correlation
terms, delayed by the useful skew, end at +0.093 ns at sign-off. The
energy is the power check's ``workload_energy_nj`` of 29,535 nJ over the six
frames of its window.

Not run
-------

The glitch ratio and the power sampling were not run on this layout
(sign-off notes). The mixed-word case of a sample reset at the output
register's load edge was found by reading the RTL and was not simulated.
