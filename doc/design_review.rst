ORGANZA-ICR design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan (or the reason for none) and the test or run that covers it. Bench runs
are named by their plusargs, as the sign-off command names them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 1 runs 752 bits ahead. With macro i holding m = 4i to 4i + 3, both
       lanes read A0 in about half of all cycles, which costs about 3,000 stall
       cycles a frame or corrupts data.
     - serious
     - Macro i holds m = i, i + 4, i + 8, i + 12, so bit n lies in macro
       (n div 8) mod 4 and the lanes stay two macros apart.
     - Assertion in ``app_store`` that no macro port gets two requests in one
       cycle, live in the decoder unit test and in every bench run built with
       assertions (``tests/run_bench_assertions.py``); ``FIGURE frame_cycles`` of the run
       ``case=workload,duty=80,nostall``.
   * - R2
     - The first row group of block row r + 1 reads a word that block row r
       still has to write. Stalling only the read side writes messages from
       partial minima; freezing the whole pipe deadlocks.
     - serious
     - A scoreboard checks all words of a row group before its first read and
       holds only the read side at that boundary while writes drain.
     - Decoder unit test with a row-group order that forces a hazard at every
       block-row change, compared bit for bit with the model; assertion in the
       decoder that no read returns a word with a write pending.
   * - R3
     - Window buffers as last-in first-out stacks: at cycle 35 the backward
       recursion pops steps 32 and 33 instead of 28 and 29.
     - serious
     - Both buffers are addressed and change direction each window.
     - Lane unit test over whole detections against the model; every bench run
       compares all output bits.
   * - R4
     - A reset of one domain in mid-packet leaves the other side counting beats,
       so a frame with stale words is decoded, or every later frame is split.
     - serious
     - First-beat flag on every FIFO entry, the packer restarts on it and never
       writes past word 767, a frame needs 768 words and a good tlast, and either
       reset empties both FIFO sides through the handshake.
     - Runs ``case=reset_sample`` and ``case=reset_core,duty=80``, each with a beat
       offered in the first cycle after the reset ends.
   * - R5
     - A configuration with pass count 0 runs no pass and repeats the previous
       payload.
     - serious
     - A pass count outside 1 to 4 drops the packet and counts it.
     - Run ``case=passes,pulses`` (pass counts 1, 0, 5 and 2).
   * - R6
     - Lane 0's last window never gets a saved backward metric at bit 784.
     - minor
     - Lane 1 hands its metric at bit 784 to lane 0 once per detection.
     - Bit-exact comparison in every bench run; the model's error rate per pass.
   * - R7
     - The window store is busy every cycle, and the saved metrics add two
       accesses a window.
     - minor
     - 900 cycles budgeted per detection, 9,660 per frame.
     - ``FIGURE frame_cycles`` of the run ``case=workload,duty=80,nostall``.
   * - R8
     - Planned counts are synthesis figures; placement adds ties, buffer trees
       and hold cells.
     - minor
     - Lane count set from the placed estimate.
     - Cell counts of the first synthesis and first placement in the run log.
   * - R9
     - A macro read that crosses scan groups gets 5 ns in capture against 5.6 ns
       of clock-to-output.
     - minor
     - Each macro's read register belongs to the macro's own unit and group.
     - Capture-mode timing at placement and at sign-off.
   * - R10
     - With three lanes the extrinsic store needs about 1.09 accesses a cycle.
     - minor
     - Stated in the cycle budget; two lanes need 0.67.
     - Not applicable with two lanes.
   * - R11
     - SRAM inputs need about 1 ns of hold; with level clocks hold repair adds
       delay cells on some 1,300 inputs.
     - minor
     - The tree reaches SRAM clock pins 0.5 to 0.8 ns early.
     - Hold at both corners after the clock tree; the hold-buffer area script.
   * - R12
     - Shift IR drop was planned as an own script although the sign-off command
       takes a mode and a workload.
     - minor
     - The sign-off command runs first, with a shift variant of the
       configuration.
     - The shift variant's power and IR checks.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``core_rst_n`` alone falls about 9 ns before a ``sample_clk`` edge. A raw
       asynchronous clear of ``s_axis_tready`` reaches the front end just as it
       samples, so its registers can disagree and misframe later packets. Timing
       analysis does not relate ``core_rst_n`` to ``sample_clk``.
     - serious
     - The core reset request is synchronized into the sample domain,
       ``s_axis_tready`` falls on a sample-clock edge, and the core logic is
       reset only after the sample side acknowledges.
     - Run ``case=reset_core,duty=80``, which checks that ``s_axis_tready`` changes only
       on sample-clock edges and that no beat is taken during the reset.
   * - S2
     - Whether gain estimates carry over between frames was open. With a phase
       drift of 1 degree a frame, restarting from the seeds leaves frame 90 at
       90 degrees; keeping estimates ignores new seeds after reacquisition.
     - serious
     - The first frame after a configuration starts from its seeds; every other
       frame starts from the previous frame's final estimates.
     - Run ``case=drift,duty=70,ready=75,seed=4`` (10 degrees a frame, then a new configuration).
   * - S3
     - ``scan_en`` falls 8 ns after test_clk0 in the last shift cycle: groups 2
       and 3 capture functional data instead of their last scan bit. No timing
       mode checks the change.
     - serious
     - ``scan_en`` changes only while all test clocks are stopped low, with 20 ns
       of settling, as the plan's Test section states.
     - The scan simulation of the final netlist (``make signoff``, step
       ``scan_sim``): a full load, capture and unload, failing if ``scan_en``
       changes with a test clock high or inside the settling time.

Release 1.2 review
------------------

The metal-only change of release 1.2 (specification, Metal-only functional
change) was reviewed in the same way before its patch and layout stage were
written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Sustained workload with ``m_axis_tready`` low on frame N-1's status
       packet. Frame N meets every check after pass 1 and the first satisfied
       pass register loads 1, the banks swap, frame N+1's first pass starts and
       clears the register, and when ``tready`` rises the output unit captures
       0 for frame N. Word 1 then depends on ``tready`` timing, not on the input
       streams.
     - serious
     - The register clears on the edge at which the output unit takes
       ``start`` and captures it, not at the next frame's first pass. The
       assertion ``status_before_next_pass`` holds that no pass of the next
       frame ends before that edge.
     - Run ``case=satisfied,duty=100,ready=70,seed=5,hold=16000`` of the
       bench, which holds the first status packet while the next frame
       decodes and meets its checks; ``make status-fire-test``, where the
       assertion passes on the RTL and fires on a sequencer cut so that
       passes end before ``start``.
   * - E2
     - The frozen layers named Metal5 and above, so a changed Metal5 shape
       would end in a failed check. Via4 lay outside them. The router moves
       neighbours and clock trunks as well as the changed nets, and a moved
       trunk shifts hold at the fast corner, where release 1.1 has +0.024 ns and
       the change may add no cell. Tapped nets would be ripped up whole.
     - serious
     - Via4 and every layer above it are frozen. The changed nets are routed
       on Metal2 to Metal4 with every other net, clock nets included, held as
       special wiring, then spliced back. A tapped net keeps its wire and gains
       a branch, which the layout stage checks shape by shape. A tap on a net
       with wire on Metal5 is refused by the binding. The goal
       ``nets_rerouted`` holds the count that the binding fixes.
     - The ECO configuration's ``frozen`` check and goals, and hold at the
       fast corner in every mode (``make eco-signoff``).
   * - E3
     - The change's own steps left out the four-state simulation (six
       flip-flops now take the core reset), the shift and peak power and IR
       reports, group skew, SRAM clock lead, hold-cell area and utilization.
       The timed scan simulation would read release 1.1's parasitics, where
       the new nets are missing.
     - minor
     - Every own step of release 1.1 runs on the ECO layout, and the layout
       stage extracts its own parasitics with OpenROAD and writes the hand-off
       views.
     - ``make eco-signoff``, which ``make signoff`` runs after release 1.1's
       sign-off.

Speed grade review
------------------

The speed grade at 160 MHz of release 2.0 (specification, Speed grade at
160 MHz) was reviewed against the requirements, the plan, the release
records, the constraints and the kit's SRAM Liberty files by reading alone,
before the trial at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Registering only the SRAM inputs that miss setup splits an access: an
       a-posteriori ``B_DIN`` bit gets a register while ``B_MEN`` from the
       same-word wait keeps its direct path, so a held lane write enables the
       macro in one cycle and presents its data in the next. A registered
       port also moves the read registers' gate enables, the same-word wait
       and the boundary latencies.
     - serious
     - A port is registered as a whole or not at all, inside the owning unit,
       with the ``scan_en`` hold-off of the SRAM wrapper behind the register.
       Release 2.0 registers the lanes' a-posteriori read requests and the
       extrinsic store's port whole. The specification (Unit boundaries)
       restates the gate enables, the same-word wait and the latencies; the
       decoder's and output unit's ports stay unregistered, so the
       scoreboard and bypass keep their timing.
     - The locked bench and its cases; ``make same-word-cut-test``, where the
       a-posteriori same-word assertion stays silent on the RTL and fires
       when lane writes stop waiting; the gate-closed assertions
       (``make gate-cut-test``).
   * - S2
     - At 160 MHz the core needs 59.1 us a frame and a frame takes 61.44 us to
       arrive, so on the sustained workload the core waits about 375 cycles
       a frame and the power over that window reads low against release
       1.2's busy figure.
     - serious
     - Release 2.0 is input-bound at 25.0 Mb/s. The power target is the
       energy per frame, the sign-off power times the window over the frames
       in it, at most 5.08 uJ. The peak variant keeps a busy window for the
       drop.
     - The main configuration's power check, turned into energy per frame in
       the speed grade run record; the peak variant's IR.
   * - S3
     - Release 1.1's worst capture path ran from a lane 1 read request
       (group 2) straight to A0 ``B_MEN`` (group 3) at +0.215 ns of the 5 ns
       window, and ``MEN`` setup is 0.32 to 0.85 ns at the slow corner, so a
       longer channel wire in a new placement fails capture.
     - serious
     - The lanes' requests into the a-posteriori and extrinsic stores are
       registered in those units before the same-word decision. The lane runs
       its tokens a cycle earlier, so no cycle is lost.
     - Capture-mode setup at sign-off; ``FIGURE frame_cycles`` of the locked
       bench (9,455, as in release 1.2); the lane and decoder unit benches.
   * - S4
     - The plan's table took the result stream from release 1.0, but release
       1.2's worst functional path was ``m_axis_tready`` to
       ``m_axis_tdata[18]`` at +0.194 ns (-0.70 ns scaled), and the lead
       window's read side needs 0.2 to 0.4 ns at 6.25 ns.
     - serious
     - The class table is rebuilt from releases 1.1 and 1.2 before any RTL
       change (speed grade run record). In the RTL ``m_axis_tready`` only
       decides whether the output register takes its next word or holds;
       release 1.2's path ran through the spare gates of the metal-only
       change. The SRAM clock lead is measured again on the 2.0 layout.
     - The trial at 6.25 ns read by class; setup on the result stream and the
       own step ``sram_clock`` at sign-off.
   * - S5
     - The plan allowed 10% more standard-cell area, but the starting
       utilization is held to 56% within half a point on the fixed core, and
       release 1.1 starts at 56.04% with spares, which leaves about
       17,900 um2.
     - serious
     - The synthesized area is budgeted against the window, and a port is
       registered only where its class needs it. An overrun is listed as a
       miss, and the outline does not grow.
     - The utilization step and the floorplan check; the synthesized area in
       the speed grade run record.

Mutant survivors
----------------

The sign-off command's mutant check (``make function-signoff``) left six
survivors at the frozen RTL. Each row below names the survivor as the check
reports it and explains why no input sequence at the ports can tell it apart
from the design. The rows are arguments from the RTL, not proofs.

``make mutant-proofs`` tried to prove each survivor equal to the design with
the equivalence tool, from any power-up of the mutated netlist, with the
outputs and the SRAM macro pins compared on every cycle. Every proof ended
without an answer, on its own and inside its budget of 1,800 s, so no
survivor is proved equal and none is shown to differ. The last column gives
the run and its time, and the run record Mutant proofs gives the set-up and
the other jobs that were tried. Because no counterexample was found, no bench
run or unit test was added for these mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 25 50 20

   * - Id
     - Survivor
     - Why no input at the ports shows it
     - Proof
   * - M1
     - ``u_lane1.backward_apriori`` is never reset (``detector_lane``, line 442)
     - The register loads the branch buffer's read data on every edge of the
       lane clock, which has no clock gate. In functional mode the core clock
       runs while the core reset is asserted, because the reset synchronizer
       releases it only after two edges, and the branch buffer reads zero in
       reset. The register therefore holds its reset value when the reset
       ends. In test mode the tester can release the reset with the clocks
       stopped. The first edge then overwrites the old value, and the only
       register that takes it at that edge is the output LLR unit's
       ``apriori_1``. Two edges later it reaches ``out_value`` while
       ``out_valid`` and the write tag are low, and neither the extrinsic port
       nor the a-posteriori store takes ``out_value`` without them.
     - No answer after 865 s (``make mutant-proofs`` at 1d52ad7)
   * - M2
     - ``u_decoder.g_row[12].row.min_index`` is never reset (``row_unit``,
       line 107)
     - Apart from ``min_index`` itself, the only register that reads it is
       ``result_index``, which loads it only on the ``last`` strobe of a row
       group. Every row group
       starts with the ``first`` strobe seven cycles earlier, and that edge
       loads ``min_index`` with the circulant index whatever it held before.
       Both strobes come from the read sequence, which restarts at index 0
       after a reset and after every decoder start, and the row units' clock
       runs throughout a decoder run. A reset inside a row group clears the
       strobe pipeline, so that group never reaches its ``last`` strobe.
     - No answer after 1,110 s (``make mutant-proofs`` at 1d52ad7)
   * - M3
     - ``'!m_axis_tuser'`` stuck at 1 in ``u_output.payload_done``
       (``output_unit``, line 174)
     - The mutant adds a ``payload_done`` pulse at the last word of every
       status packet. The pass sequencer uses ``payload_done`` only to clear
       ``payload_pending``, which the payload's own last word has already
       cleared. ``payload_pending`` is set again only with ``output_start``,
       which waits for ``packet_pending`` to fall. ``packet_pending`` falls on
       the same edge as the extra pulse clears ``payload_pending``, so the next
       ``output_start`` comes one cycle after the extra pulse has passed.
     - No answer after 870 s (``make mutant-proofs`` at 1d52ad7)
   * - M4
     - Bit 7 of ``u_lane0.output_word`` inverted in the branch that is not
       ``start_q`` (``detector_lane``, line 638)
     - The mutant inverts bit 7 of the extrinsic word number on every edge
       outside ``start_q``, so from each window's ``beta_load`` the number is
       wrong on even cycles of the slot and right on odd ones, because
       subtracting one commutes with inverting bit 7. The number is used only
       when a bit with a flush leaves the lane (``output_position`` 0, or the
       window's bit 0). Both need an even frame bit, because lane 0's bits
       start at 0 and each window holds 32. The backward step of bit
       ``backward_bit`` falls in cycle 33 - ``backward_bit``, or
       17 - ``backward_bit`` in the short window, so every flush falls on an
       odd cycle and writes the right word. The slot lengths are fixed by the
       schedule and no input moves them.
     - No answer after 874 s (``make mutant-proofs`` at 1d52ad7)
   * - M5
     - ``u_lane0.regen.out_valid`` is never reset (``regenerator``, line 198)
     - The register loads ``valid_1`` on every edge of the ungated lane clock,
       and ``valid_1`` is zero in reset, so in functional mode it holds its
       reset value when the reset ends. In test mode with the clocks stopped, a
       stale 1 reaches the matched filter at the first edge after the
       release. The filter's taps then shift in the cleaned samples, which are
       zero after reset, so the taps stay zero. One cycle of ``branch_valid``
       follows, which writes the branch buffer only together with
       ``forward_step``, and that stays low until the pass sequencer starts a
       detection.
     - No answer after 927 s (``make mutant-proofs`` at 1d52ad7)
   * - M6
     - ``start && !running`` inverted as the condition of ``count_last``
       (``ldpc_decoder``, line 102)
     - With the mutant, ``count_last`` follows ``last_pass`` on every edge
       except the start edge, so it takes the new value one cycle after the
       start instead of at it. The pass sequencer sets ``last_pass`` on the
       same edge as ``start`` and changes it only at the next start, and the
       decoder ignores a start while it runs. ``count_last`` is read only in
       the second iteration, some 256 cycles after the start, when both
       versions hold the same value.
     - No answer after 907 s (``make mutant-proofs`` at 1d52ad7)
