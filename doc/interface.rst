ORGANZA-ICR interface
=====================

ORGANZA-ICR takes sample and configuration packets on a 16-bit AXI4-Stream in the
sample clock domain and returns payload and status packets on a 32-bit
AXI4-Stream in the core clock domain. This page gives everything that can be
seen at the ports. The arithmetic behind the results is in the specification.

Ports
-----

==================  =====  ======  ==========  ===========================================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ===========================================================
sample_clk          in     1                   Sample clock, 50 MHz, asynchronous to core_clk
sample_rst_n        in     1       async       Sample-domain reset, active low
s_axis_tdata        in     16      sample_clk  Sample: I in bits 7:0, Q in bits 15:8; or configuration data
s_axis_tvalid       in     1       sample_clk  Beat valid
s_axis_tready       out    1       sample_clk  Beat accepted when tvalid and tready are high at a rising edge
s_axis_tlast        in     1       sample_clk  Last beat of a packet
s_axis_tuser        in     1       sample_clk  1 on every beat of a configuration packet
core_clk            in     1                   Core clock, 160 MHz
core_rst_n          in     1       async       Core-domain reset, active low
m_axis_tdata        out    32      core_clk    Payload or status word
m_axis_tvalid       out    1       core_clk    Word valid
m_axis_tready       in     1       core_clk    Word taken when tvalid and tready are high at a rising edge
m_axis_tlast        out    1       core_clk    Last word of a packet
m_axis_tuser        out    1       core_clk    1 on every word of a status packet
test_mode           in     1       static      1 in the capture and shift modes
scan_en             in     1       test clks   1 while the scan chains shift
scan_in             in     8       test clks   Scan chain inputs
scan_out            out    8       test clks   Scan chain outputs (driven low until the chains are stitched)
test_clk0..3        in     1 each              Test clocks of scan groups 0 to 3, 50 MHz, rising at 0, 5, 10, 15 ns
==================  =====  ======  ==========  ===========================================================

Both AXI4-Stream ports follow the AXI4-Stream rules: a source holds its data,
last and user bits stable from the cycle it raises tvalid until the beat is
taken, and never waits for tready before raising tvalid.

Input packets
-------------

A sample packet is exactly 3,072 beats with ``s_axis_tuser`` low and
``s_axis_tlast`` on the last beat. Beat k is sample k of the frame.

A configuration packet is exactly 3 beats with ``s_axis_tuser`` high on every
beat and ``s_axis_tlast`` on the third.

====  ==========  ===================================================
Beat  Bits        Field
====  ==========  ===================================================
0     2:0         Pass count, 1 to 4
0     3           Interferer enable
0     15:4        Ignored
1     7:0, 15:8   Desired gain seed, real and imaginary (signed)
2     7:0, 15:8   Interferer gain seed, real and imaginary (signed)
====  ==========  ===================================================

A configuration applies to every frame whose first sample arrives after it.
Each frame bank keeps its own copy, so a configuration that arrives while a
frame is being decoded never changes that frame. The first frame after a
configuration packet starts from its gain seeds, and later frames start from
the previous frame's final gain estimates.

The seeds set the phase reference. A desired seed more than 90 degrees from the
link's phase can give every payload bit inverted with all checks met, because
the complement of a codeword is a codeword. Send a desired seed near the
link's phase, or resolve the polarity after the block.

After a core reset the configuration is: pass count 4, interferer enabled, both
seeds 64 + 0j. The first frame after a core reset starts from these seeds.

A packet is dropped at its ``s_axis_tlast`` when:

- its length is not 3,072 beats (sample packet) or 3 beats (configuration
  packet), or
- ``s_axis_tuser`` changes inside it, or
- it is a configuration packet with a pass count of 0, 5, 6 or 7.

A dropped packet changes nothing and is counted in the status packet of the next
frame that is accepted after it, in input order. The
beat after ``s_axis_tlast`` is taken as the first beat of a new packet.

Flow control
~~~~~~~~~~~~

The block has two frame banks. One fills from the input while the other is
decoded. When the filling bank holds a complete frame and the other bank is
still in use, ``s_axis_tready`` falls once 17 beats of the next packet wait
(the FIFO's 16 entries and its output register), and rises again when the banks
swap. At 160 MHz the core takes at most 9,466 cycles (59.2 us) for a frame of
four passes, less than the 61.44 us in
which a frame arrives at one beat every sample clock cycle, so even a link at
the full 25.0 Mb/s coded sees no backpressure with four passes.

Output packets
--------------

Each frame gives a payload packet and then a status packet.

The payload packet is 32 words with ``m_axis_tuser`` low and ``m_axis_tlast`` on
word 31. Bit i of word w is payload bit 32w + i, which is 1 when its
a-posteriori LLR after the last pass is negative.

The status packet is 4 words with ``m_axis_tuser`` high and ``m_axis_tlast`` on
word 3.

====  ======  ==========================================================================
Word  Bits    Field
====  ======  ==========================================================================
0     15:0    Frame number, counted from 0 after a core reset, modulo 65,536
0     18:16   Passes run
0     19      Interferer enable of the frame
0     29:20   Unsatisfied parity checks in the last decoder iteration (0 to 512)
0     30      Parity satisfied: 1 when bits 29:20 of this word are 0 (release 1.2)
0     31      Zero
1     15:0    Packets dropped after the previous accepted frame, saturating at 65,535
1     18:16   First satisfied pass: the first pass (1 to 4) after whose second decoder
              iteration no parity check was unsatisfied, 0 when no pass ended so
              (release 1.2)
1     31:19   Zero
2     7:0     Desired gain estimate at the end of the frame, real part
2     15:8    Desired gain estimate, imaginary part
2     23:16   Interferer gain estimate, real part
2     31:24   Interferer gain estimate, imaginary part
3     15:0    Core cycles from the bank swap that starts the frame to the end of its last
              decoder iteration, saturating at 65,535
3     31:16   Zero
====  ======  ==========================================================================

Words 0 to 2 are fully determined by the input streams. Word 3 is counted from
the bank swap that starts the frame. It includes the waits for the previous
payload and for the gain estimator, which take longer for larger seeds and gain
estimates (specification, Cycle budget). The limit is 10,000 for four passes.

Release 1.2 adds the parity satisfied bit of word 0 and the first satisfied
pass of word 1. Release 1.1 returns 0 in both fields. Word 0 describes the
frame's last pass and word 1 its first satisfied pass, so the two can differ.
A frame whose checks are met after pass 2 and broken again after pass 3, for
example, reports 2 in word 1, and in word 0 the unsatisfied checks of its last
pass with bit 30 low. Both fields belong to their own frame. A status packet
that waits on ``m_axis_tready`` while the next frame decodes keeps them, and a
core reset clears them with the frame that was being decoded.

Resets
------

Each domain has an active-low asynchronous reset. In functional mode each reset
is released through a two-flop synchronizer of its own domain. With
``test_mode`` high the synchronizers are bypassed and the tester drives both
resets directly.

``s_axis_tready`` always changes on a rising edge of ``sample_clk``, except that
``sample_rst_n`` clears it at once. The input accepts no beat while any part of
the input path (parser, crossing FIFO, packer) is in reset.

Sample reset alone
  ``s_axis_tready`` falls at once. The parser and the FIFO's write pointer are
  reset. The FIFO's entries have no reset, so a beat that the core side loads
  before it sees the restart is the beat that was sent. Within three core
  cycles the core side sees that the sample side has restarted. It then clears the FIFO's read side and drops the packet in flight,
  which is counted with the next accepted frame, and reports the FIFO empty.
  The core side reads the write pointer one core edge after its synchronizer,
  so it stops reading before the cleared pointer reaches it, even when the
  restart flag's synchronizer resolves one edge late. A reset of an idle input
  path therefore counts no drop. Any low pulse restarts the input path.
  After ``sample_rst_n`` rises, the sample side waits for that report, tells the
  core side that it runs again, and waits until the core side reads the FIFO
  again before it raises ``s_axis_tready``. Frames already complete in a bank,
  and the frame being decoded, are kept. The first beat then taken starts a new
  packet.

Core reset alone
  ``core_rst_n`` reaches the sample domain through a synchronizer, and
  ``s_axis_tready`` falls on a sample-clock edge. On the next edge the parser and
  the FIFO's write side are cleared and the sample side acknowledges, and only
  from then on is the reset applied to the core logic.
  Both clocks must run while ``core_rst_n`` is low, for at least 8 sample-clock
  cycles. A shorter pulse can restart the input path like a sample reset without
  resetting the core, or go unseen. All core state is cleared: frames in the
  banks and the output are lost, the frame number and drop count restart at
  zero, and the configuration returns to its reset values. ``m_axis_tvalid`` is
  low from the reset until the next frame's payload. The core reset ends as soon
  as ``core_rst_n`` rises, through the core's synchronizer, and the sample side
  then runs the same handshake as after a sample reset.

Both resets
  While the sample side is in reset, ``s_axis_tready`` is already low, so
  ``core_rst_n`` resets the core at once. At power-up you can therefore hold both
  resets low and release them in either order.

The table gives the sample-clock edge on which each event follows a reset pin.
The counts follow from the synchronizer stages, and each can grow by one for
every synchronizer on the way that resolves late. The input unit testbench
(``tests/unit/io/run.sh``, tests ``sample_reset`` and ``core_reset``, seeds 1 to
40) saw exactly the values given.

=====================================================  ==============================================
Event                                                  Sample-clock edge after the pin changes
=====================================================  ==============================================
``s_axis_tready`` low after ``core_rst_n`` falls       3rd
Core logic in reset after ``core_rst_n`` falls         4th, or 3rd if ``s_axis_tready`` was already low
``s_axis_tready`` high after ``sample_rst_n`` rises    8th or 9th
``s_axis_tready`` high after ``core_rst_n`` rises      6th to 8th
=====================================================  ==============================================

A restart counts one dropped packet when the packer had begun a packet, or when
a beat was waiting for it in the FIFO. Beats taken less than two core cycles
before ``sample_rst_n`` falls can be lost without a count if they begin a
packet. A packet whose last beat was taken less than three core cycles before
it can be dropped and counted, because the restart can reach the core side
before that beat has passed the FIFO. Each window grows by one core cycle for
a synchronizer that resolves late. The input unit testbench (test
``restart_window``) moves the reset across both windows in steps of a tenth of
a core cycle, and test ``reset_at_load`` lowers ``sample_rst_n`` just after the
core edge that loads a configuration's last beat into the FIFO's output
register. The ends of two packets lost in one restart count as one.

A beat offered in the first cycle after either reset ends is held by the source
until ``s_axis_tready`` rises, and is then taken as the first beat of a packet.

With ``test_mode`` high, ``core_rst_n`` resets the core directly, without the
handshake.

Requests that meet
------------------

========================================================  ===========================================================
Meeting                                                   Outcome
========================================================  ===========================================================
Both lanes on one frame-store macro                       Cannot happen: lane 1 leaves the second macro of the bank
                                                          before lane 0 enters it.
Both lanes on one a-posteriori macro port                 Cannot happen: the lanes are always two macros apart.
Detector read and detector write on one a-posteriori      The write waits one cycle. The read returns the old
word                                                      value, which the detector wants.
Decoder read of a word with a write pending               The row group waits at its first read until the write has
                                                          landed, so every read returns the newest value.
Both lanes on the extrinsic store                         The port alternates between the lanes cycle by cycle; each
                                                          lane needs at most one access in three cycles.
Configuration packet while a frame is being decoded       The decoded frame keeps its own configuration; the new one
                                                          applies from the next frame whose first sample follows it.
Output backpressure against the next frame                The next frame's interferer detection runs; its desired
                                                          detection waits until the payload has been read.
Input while both banks are full                           ``s_axis_tready`` falls once the FIFO is full.
========================================================  ===========================================================
