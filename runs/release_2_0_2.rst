FIFO entries without reset (release 2.0.2)
==========================================

Release 2.0.2 is release 2.0.1 with one RTL change in the crossing FIFO, laid
out anew from the RTL at 6.25 ns in the same outline, pins and grid. This
record gives the defect, the fix and its test, the restart windows that the
interface document now states, and the layout and sign-off runs.

Packet kept with part of its last beat cleared
----------------------------------------------

The sample reset cleared the FIFO's entry registers (``gen_entry``,
``entry_value``) asynchronously. The core side keeps popping entries for two
or three core edges after a sample reset, until the restart flag reaches it,
and does so without knowing of the reset. When the reset reached some
flip-flops of the entry being loaded before the core edge that loads it and
the others after, the output register took a word with some bits cleared and
the rest as written. If that word was a packet's last beat, its verdict,
``tlast`` and ``tuser`` survived, the packer took it one edge later, and the
packet was kept with changed data and no drop counted.

The entries now have no reset. The core side reads an entry only while the
Gray pointers say that it holds a beat, so a reset has nothing to clear
there, and a beat that the core side loads before it sees the restart is the
beat that was sent. The rest of the crossing was read for state that a reset
of one side changes while the other side reads it:

- Sample reset: the write pointer (compared one core edge after its
  synchronizer, so the restart flag stops the reads first) and
  ``sample_running`` (the restart flag itself).
- Core reset: the read pointer and ``core_flushed``. The core reset is applied
  only after the sample side has seen the pin low, lowered ``s_axis_tready``
  and cleared ``sample_running``, so the sample side does not use the read
  pointer until the handshake has run again, and the cleared
  ``core_flushed`` is the handshake's starting state.

No other change was needed. The reasons of the FIFO-word and reset crossings
in the sign-off configuration now cover the entries.

Test ``reset_at_load``
----------------------

The input unit bench sends a configuration packet, then a second one whose
last beat (``0x7F35``, interferer seed 53 + 127j) lands in entry 5. It finds
the core edge at which ``pop`` loads entry 5, and lowers ``sample_rst_n``
0.2 ns after it. A reset tree with skew is modelled where it matters: the
test first gives an idle input path a sample reset and looks whether an
entry is cleared by it; if so, it clears bits 15:8 of entry 5 0.2 ns before
the load edge. The configuration must then come out as sent with no drop, or
be dropped and counted with the earlier one kept.

==========================  =====================================================  ======================
RTL                         ``reset_at_load``, seeds 1 to 3                        Other io tests
==========================  =====================================================  ======================
Release 2.0.1 (45ec7ec)     FAIL: configuration taken with interferer seed         pass
                            ``0x0035``, 0 drops
Entries without reset       pass: entries not cleared by a reset, configuration    pass
(44eb38f)                   kept as sent, 0 drops
==========================  =====================================================  ======================

The seeds set the core clock's phase. ``tests/unit/io/run.sh`` runs seeds 1
and 2 in ``make test``.

Restart windows
---------------

``restart_window`` sweeps a sample reset from 0.1 to 5 core cycles after a
configuration packet's first and last beats, in tenths of a core cycle, and
now reports the latest delay at which each loss was seen. By hand, seeds 1
to 6:

==================================  ==============================  ==============================
Outcome                             Release 2.0.1 RTL               Entries without reset
==================================  ==============================  ==============================
First beat lost, no count           up to 1.6 to 1.7 core cycles    up to 1.6 to 1.7 core cycles
Complete packet dropped, counted    up to 3.4 to 3.7 core cycles    up to 2.5 to 2.6 core cycles
==================================  ==============================  ==============================

Without the reset a beat already in the FIFO is no longer cleared, so a
packet is dropped only when the restart flag reaches the core side before
its last beat has passed the FIFO: three core cycles at most (two
synchronizer edges and the held pointer), and one more for a synchronizer
that resolves late. The sweep's bound is now three core cycles, which the
release 2.0.1 RTL fails at 3.0 to 3.4 core cycles (seed 1).

Asynchronous reset check
------------------------

``make async-reset-test`` reads every flip-flop of the synthesized netlist
after a reset with the clocks stopped. It now leaves out the 320 entry
flip-flops by name and fails unless exactly 320 match. Without that, it fails
on the new netlist with 320 registers unknown. The break test is unchanged.

Function sign-off
-----------------

``make function-signoff`` on 44eb38f's RTL: lock, design, bench (20 of 20),
coverage (99.90% lines, 99.73% branches) and mutants passed. The mutant draw
follows the RTL and changed: 28 of 30 and 18 of 20 caught, survivors 7
(``u_decoder.g_row[12].row.min_index`` never reset, design review row M2),
23, 98 and 101, each of which an own test catches (sign-off notes).

Layout
------

One layout run from the RTL, with the flow of release 2.0.1 unchanged
(``make final`` in a trial build of f621634, then the clean build below).

============================  =========================================
Stage                         Figure
============================  =========================================
Synthesis                     44,071 cells, 8,318 registers
Clock tree                    setup +0.261 ns, hold +0.064 ns (flow)
Global route                  1,851 tracks over on 1,903 gcell edges
Routed, after repair          setup +0.139 ns, hold +0.092 ns (flow)
Useful skew                   no register within 0.05 ns, none delayed
Final                         57,195 cells, 982,616 um2, hold cells 0.61%
Sign-off ``slack``            setup +0.192 ns, hold +0.092 ns
============================  =========================================

Every flip-flop of the kit has a reset pin, so the entries stay scan
flip-flops with ``RESET_B`` held high by a tie cell, through the buffers and
inverters that the fanout limit of 8 adds. The sign-off counts 77,276 timed
endpoints, 961 fewer than for release 2.0.1.

The clean build below gave the same ``final.def``, ``final.v`` and
``unfilled.gds`` as the trial build.

Sign-off (e35c864)
------------------

The main figures were written into ``runs/signoff.csv`` by ``signoff run
signoff/organza_icr.toml --record`` with every check but ``lock``,
``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``drc`` and ``lvs``, on the
trial build of f621634, and committed as e35c864, which changes no layout
input. ``make signoff`` then ran in a clean clone of e35c864. Layout hashes:
``final.def`` 955228ec, ``final.v`` eb4a0e70, ``unfilled.gds`` 26026ad7,
``final.gds`` c47fa6b9.

``make signoff``, 14:26 to 16:11, exit 0::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off: 18 of 19 steps passed
  SIGN-OFF OPEN: density listed as open
  handoff check: MANIFEST.sha256 lists 66 files, every hash matched
  pin compare: PASS

The six port comparisons of the hand-off package passed (0 beyond
tolerance). For the pin comparison ``make signoff`` rebuilt release 1.1 from
9ea7560, with ``final.def``, ``final.v`` and ``unfilled.gds`` as recorded.

``signoff run signoff/organza_icr.toml --release`` in the same clone, 14:41
to 14:57::

  SIGNOFF PASS organza_icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ==================================  ==================================
Figure                                    Release 2.0.1 (765d080)             Release 2.0.2 (e35c864)
========================================  ==================================  ==================================
Setup, slow corner, func                  +0.071 ns (F0 address from lane 0)  +0.192 ns (lane 1 regenerator term)
Setup, slow corner, capture and shift     +0.970 ns                           +0.790 ns (F5 read into lane 0)
Hold, fast corner                         +0.064 ns (scan ports)              +0.092 ns (``u_input`` scan path)
Frame cycles                              9,455                               9,455
Functional power, sustained workload      80.49 mW over 366,928 ns            80.52 mW over 366,928 ns
Energy per frame (at most 5.08 uJ)        4.923 uJ                            4.924 uJ
Static drop, functional / peak / shift    0.400% / 0.492% / 0.319%            0.389% / 0.484% / 0.311%
Peak and shift power                      95.63 mW, 60.57 mW                  95.49 mW, 60.36 mW
Idle power                                12.51 mW                            12.90 mW
Flip-flops behind a gate                  7,727 of 8,400                      7,727 of 8,400
Starting utilization, with spares         56.28%                              56.28%
Hold cells                                0.56%                               0.61%
Group skew, SRAM clock lead               32 ps; 0.628 to 0.743 ns            67 ps; 0.549 to 0.754 ns
Settling, ``scan_en`` / ``test_mode``     8.267 / 5.473 ns                    10.849 / 5.586 ns
Final proof                               5,088 compare points                5,088 compare points
Placed cells, cell area                   57,275, 982,122 um2                 57,195, 982,616 um2
Global-route overflow                     2,866 on 1,177 edges                1,851 on 1,903 edges
Coverage, mutants                         99.90% / 99.73%; 29/30, 18/20       99.90% / 99.73%; 28/30, 18/20
========================================  ==================================  ==================================

The energy is the power check's ``workload_energy_nj`` of 29,545 nJ over
the six frames of its window.

Not run
-------

The glitch ratio and the power sampling were not run on this layout
(sign-off notes). ``make equivalence-release`` ran for the input unit, the
frame store and the pass sequencer alone: the frame store is equal both
ways, the input unit differs at ``packet_dropped`` and the sequencer's proof
is refused for its status ports (specification, Clock gating and power).
