Release 1.2 patch
=================

Release 1.2 adds two fields to the status packet as a metal-only change of
release 1.1: the parity satisfied bit (word 0, bit 30) and the first satisfied
pass (word 1, bits 18:16). The ORGANZA-ICR interface document (Output packets)
defines them. The frozen files of release 1.1 stay as they are, and every
change to the RTL, the testbench, the model, the cases and ``design.json`` is
held in ``release_1_2.patch``.

What the patch changes
----------------------

=================================  ==================================================================
File                               Change
=================================  ==================================================================
``rtl/pass_sequencer.sv``          3-bit first satisfied pass register, loaded once per frame and
                                   cleared at ``output_start``, ``decoder_last_pass`` high at every
                                   decoder start so that every pass is counted, and the assertion
                                   ``status_before_next_pass``
``rtl/output_unit.sv``             Captures the first satisfied pass with the other status fields and
                                   forms word 0 bit 30 and word 1 bits 18:16
``rtl/organza_icr.sv``             Connects ``status_first_satisfied``
``model/organza_model.py``         Both fields in the status words (``first_satisfied_pass``)
``model/test_model.py``            Checks of both fields, with made-up pass results
``tests/generate_cases.py``        Frames with their own seeds, frames lost to a core reset, and the
                                   cases ``satisfied`` and ``reset_decode``
``tests/cases/``                   Every case regenerated, and the two new cases
``tb/organza_icr_tb.sv``           Reads the cases from ``build/eco/src/tests/cases``
``design.json``                    Paths of the patched copy, and the runs of the two new cases
=================================  ==================================================================

The existing cases keep their input files. Their ``expected.hex`` changes
only in status words 0 and 1 of frames where a field is not 0. The case
files are generated and must not be edited by hand (Test cases, in the patched
copy).

How make applies it
-------------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/``,
``tests/generate_cases.py``, ``tests/cases/`` and ``design.json`` into a fresh
``build/eco/src`` and applies the patch there with ``patch -p1``. A hunk that
does not apply stops make with the patch log, and ``build/eco/src/design.json``
is removed so that the next run starts again. The rule runs again whenever the
patch or a frozen file changes.

The sign-off command reads every path of a ``design.json`` relative to the
project root, also when the file lies elsewhere. A ``design.json`` in
``build/eco/src`` whose ``spec`` named a file beside it failed the ``design``
check with that file missing. The patched ``design.json`` therefore names its
files as ``build/eco/src/...``, and a configuration reads it with
``design = "build/eco/src/design.json"``. The specification and the flow
settings are the project's own (``doc/``, ``flow/``). Keep ``BUILD`` at
``build`` for these rules, because the paths are fixed in the patch.

To change the patch, apply it to a copy of the frozen files, edit that copy,
regenerate the cases there with ``python3 tests/generate_cases.py``, and write
the patch again with ``diff -ruN`` between a copy of the frozen files and the
edited copy, both named so that ``patch -p1`` finds the files (``a/`` and
``b/``). Then check that ``make eco-source`` gives the edited copy file for
file.

Tests
-----

==============================  ===================================================================
Command                         What it does
==============================  ===================================================================
``make eco-source``             Makes ``build/eco/src``
``make eco-model-test``         Runs the model test and ``generate_cases.py --check`` in the copy
``make eco-fire-test``          Runs the held-status case with assertions on the patched RTL, and on
                                a copy cut by ``status_before_next_pass_cut.patch``
==============================  ===================================================================

The cut makes the pass sequencer leave ``FRAME_END`` at once and raise
``output_start`` only when the previous packet has left, so the next frame's
passes end while the last frame's status waits. The fire test passes only when
the patched RTL passes the case ``satisfied`` with ``+hold=16000`` and the cut
copy reports the message of ``status_before_next_pass``. ``--replace
rtl/FILE=COPY`` builds another copy of an RTL file in place of the patched one.

An earlier form of the assertion, ``state == FRAME_END || output_start |->
!decoder_done_q``, did not fire on this cut, because the cut leaves
``FRAME_END`` before the next frame's passes end. Two passes of the next frame
ended (at 213,354 ns and 230,233 ns) without a report. The patched assertion
reads a flag that is set from the end of a frame's last pass until
``output_start``, whatever the state. On the same cut it fires at 213,354 ns.
Only the assertion reads the flag. Synthesis of the patched RTL (``make synth``
with the ``RTL_FILES`` of the patched ``design.json`` and a ``SYNTH_DIR`` of its
own) gave 8,221 registers, among them the six of the two fields, and no
register of the flag.

Results
-------

With the patch as committed (the sequencer drives ``decoder_last_pass`` high
at every decoder start, so that the decoder counts every pass), the patched
copy passes the sign-off command's lock, design, bench, coverage and mutant
checks with its 12 bench runs, and ``make eco-fire-test`` passes 2
of 2. The release 1.2 run record gives the figures and the first version of
the RTL, whose decoder counted only the last pass.

Layout stage
------------

``make eco-final`` builds the change on release 1.1's final DEF into
``build/organza_icr/eco``: the status logic (``status_logic.sv``) mapped onto
the spare kinds, the spare pin probe (``spare_access.tcl``), the taps' timing
(``tap_timing.tcl``), the binding (``bind.py``, with ``taps.csv`` and
``rewires.csv``), the route with every other net held (``eco_route.tcl``), the
splice (``splice.py``), the final database and checks (``eco_finish.tcl``),
OpenROAD's extraction, the timing (``eco_timing.tcl``), the GDS and its fill.
The specification (Metal-only change) gives the steps, and ``make
eco-picture`` draws ``doc/layout_eco.png``. ``make eco-signoff`` signs the
change off (``signoff.mk``).

Open items
----------

- The case ``reset_decode`` relies on the core reset falling while its second
  frame still decodes. Its run offers the input at a duty of 100%. The same
  case passed at duties down to 60% and failed at 55% and below, where the
  frame's packets leave before the reset.
- Bit 30 of word 0 cannot show whether the output unit takes it from the
  captured count or from the decoder's live count. Word 0 enters the output
  register in the cycle the last payload word is taken, and the next frame's
  decoder starts only after a desired detection after that.
