ORGANZA-ICR specification
=========================

ORGANZA-ICR recovers an SOQPSK-TG telemetry link that shares its band with a
second SOQPSK-TG signal. It stores each frame of 3,072 complex samples, then runs
up to four passes over it. A pass detects the interferer with the desired signal
cancelled, detects the desired signal with the interferer cancelled, and runs
two layered min-sum iterations of a rate-2/3 quasi-cyclic LDPC decoder. The
1,024 payload bits and a status packet then leave on a 32-bit AXI4-Stream.

The block is one flat sign-off level, ``organza_icr``, in IHP SG13G2 with 16 SRAM
macros. Release 2.0, which this tree builds, runs the core clock at 160 MHz
(6.25 ns) at the slow corner (1.08 V, 125 C). Releases 1.1 and 1.2 ran it at
140 MHz (7.14 ns), which stays the longest period the design may use. This
document is the plan: it fixes the arithmetic, the memory
layouts, the schedule and the floorplan. The ports, packets and resets are
specified in the ORGANZA-ICR interface document. Every number that
verification needs is given once, here or there.

The reference model in ``model/`` follows this document bit for bit. Where the
two disagree, this document is corrected or the model is, never the RTL alone.

Signal model
------------

The coded bits of a frame are :math:`x_n`, n = 0 to 1,535, with antipodal
symbols :math:`a_n = 1 - 2x_n`. The PAM approximation of SOQPSK-TG keeps the
principal pulse only. With the precoder folded into the bit map, the pseudo
symbol of bit n is :math:`b_n = j^n a_n`, so even bits lie on the in-phase rail
and odd bits on the quadrature rail, with the sign pattern of :math:`j^n`.

The pulse is sampled at 2 samples per bit and has 7 integer taps centred on
sample 2n:

======  ===  ===  ===  ===  ===  ===  ===
offset  -3   -2   -1   0    1    2    3
p       1    2    4    5    4    2    1
======  ===  ===  ===  ===  ===  ===  ===

A signal rebuilt from soft values :math:`t_n` (4-bit, -7 to 7) is

.. math:: \hat s[k] = \sum_n j^n \, t_n \, p[k - 2n]

over the bits n in 0 to 1,535 whose pulse reaches sample k. Each component of
:math:`\hat s[k]` lies within -35 to 35. A received sample is modelled as
:math:`r[k] = (g \hat s[k]) / 64` per signal, with a complex gain g of two 8-bit
components, so a gain of 100 gives a peak of about 55 on each rail for hard
symbols (t = 7).

The autocorrelation of the pulse is 67 at lag 0, 44 at one bit, 12 at two bits
and 1 at three. After derotation by :math:`j^{-n}` the one-bit and three-bit
terms fall on the other rail, so only the two-bit term remains. The trellis
therefore has 4 states, the last two bits.

Arithmetic conventions
----------------------

All values are two's complement integers.

- ``sat_w(x)`` clamps x to the symmetric range :math:`\pm(2^{w-1}-1)`; for
  example sat7 gives -63 to 63 and sat8 gives -127 to 127.
- ``x >>> k`` is an arithmetic shift right, which rounds towards minus infinity.
- ``clamp(x, lo, hi)`` limits x to the closed range.
- ``wrap10(x)`` keeps the low 10 bits, and ``signed10(x)`` reads 10 bits as a
  signed number.

Frame, code and bit order
-------------------------

Bit n of the frame belongs to block column n div 128. Block columns 0 to 7 hold
the payload bits 0 to 1,023 in order, and columns 8 to 11 hold the parity.

The parity-check matrix has 4 block rows and 12 block columns of 128 x 128
circulants. Entry s of the base matrix is a circulant whose row i has its one in
column (i + s) mod 128; a dash is the zero matrix.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
row    0    1    2    3    4    5    6    7    8    9    10   11
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0      93   14   54   9    \-   22   111  107  0    \-   \-   \-
1      17   61   23   108  15   31   \-   \-   0    0    \-   \-
2      57   15   101  \-   12   \-   56   11   \-   0    0    \-
3      34   \-   \-   74   107  36   30   78   \-   \-   0    0
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Every block row has 8 nonzero circulants, 32 in all. The parity part is a
staircase of identity circulants, so the encoder computes block column 8 from
block row 0 and each later parity column from the next row and the previous
parity column. No two block rows share two block columns whose shift differences
agree modulo 128, so the graph has no 4-cycles. The model checks both properties.

Within block row r, row group g (0 to 7) holds the 16 rows g + 8k, k = 0 to 15.

Detector
--------

A detection runs the trellis over the frame for one signal, the *detected*
signal, while it cancels the *other* signal. In an interferer detection the
detected signal is the interferer and the other is the desired signal; in a
desired detection it is the reverse.

Cleaned samples
~~~~~~~~~~~~~~~

With the other signal's soft values :math:`t^o_n` and gain :math:`g^o`, the
cleaned sample is

.. math::

   y_I[k] = \mathrm{sat9}(r_I[k] - ((g^o_r \hat s_I[k] - g^o_i \hat s_Q[k]) >>> 6))

   y_Q[k] = \mathrm{sat9}(r_Q[k] - ((g^o_r \hat s_Q[k] + g^o_i \hat s_I[k]) >>> 6))

Samples outside 0 to 3,071 are zero. When cancellation is off, :math:`\hat s = 0`.

Matched filter and branch input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For bit n, :math:`z = \sum_{i=-3}^{3} p[i] \, y[2n+i]` (complex, each component
within 14 bits). It is derotated by :math:`j^{-n}`: for n mod 4 equal to 0, 1, 2
and 3, X is z, -jz, -z and jz. With the detected signal's gain g,

.. math:: m_n = \mathrm{sat7}((g_r X_r + g_i X_i) >>> S_M)

The a-priori LLR :math:`L^a_n` (6-bit, -31 to 31) enters as
:math:`u_n = \mathrm{sat7}(m_n + L^a_n)`. The two-bit ISI coefficient of the
detection is

.. math:: c = \min(15, (21 (g_r^2 + g_i^2)) >>> (S_M + 4))

computed once when the detection starts. (21/16 is the two-bit autocorrelation,
12, times 7/64.)

Trellis
~~~~~~~

The state before bit n is :math:`s = 2 x_{n-1} + x_{n-2}`. Bit :math:`x_n` moves
it to :math:`s' = 2 x_n + x_{n-1}`. The branch metric is

.. math:: \gamma_n(x_n, x_{n-2}) = a_n u_n + a_n a_{n-2} c

Forward and backward metrics are 10 bits wide and wrap. A comparison of two
metrics takes the sign of ``signed10(p - q)``.

.. math::

   \alpha_{n+1}(2x_n + x_{n-1}) = \mathrm{wrap10}(\max_{x_{n-2}} [\alpha_n(2x_{n-1} + x_{n-2}) + \gamma_n(x_n, x_{n-2})])

   \beta_n(2x_{n-1} + x_{n-2}) = \mathrm{wrap10}(\max_{x_n} [\gamma_n(x_n, x_{n-2}) + \beta_{n+1}(2x_n + x_{n-1})])

Each recursion is one add, compare and select per state per bit. Neither has a
pipeline register inside its loop.

A metric set is stored *normalized*: the three values
``wrap10(m(s) - m(0))`` for s = 1, 2, 3, 30 bits in all (s = 1 in bits 9:0).
Reading a normalized set back gives m(0) = 0.

Output LLR
~~~~~~~~~~

For bit n, with :math:`A(s) = \mathrm{signed10}(\alpha_n(s) - \alpha_n(0))` and
:math:`B(s) = \mathrm{signed10}(\beta_{n+1}(s) - \beta_{n+1}(0))`, each of the
8 transitions gives the 13-bit value :math:`A(s) + \gamma_n + B(s')`, and

.. math:: \Lambda_n = \max_{x_n = 0}[\ldots] - \max_{x_n = 1}[\ldots]

A positive :math:`\Lambda_n` favours :math:`x_n = 0`. The detection writes

- in an interferer detection, the interferer's soft value
  :math:`t^i_n = \mathrm{clamp}(\Lambda_n >>> K, -7, 7)`, where K is K_T1 in
  pass 1 (the desired signal is not yet cancelled) and K_T in later passes;
- in a desired detection, the extrinsic LLR
  :math:`e_n = \mathrm{sat6}((\Lambda_n - 2 L^a_n) >>> 1)`.

A-priori input and soft values of the other signal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Detection
     - :math:`L^a_n`
     - Other signal's soft value
   * - interferer, pass 1
     - 0
     - none (cancellation off)
   * - interferer, later passes
     - 0
     - :math:`\mathrm{clamp}(P_n >>> K_D, -7, 7)`
   * - desired, pass 1
     - 0
     - :math:`t^i_n` (off if the interferer is disabled)
   * - desired, later passes
     - :math:`\mathrm{sat6}(P_n - e^{old}_n)`
     - :math:`t^i_n` (off if the interferer is disabled)

:math:`P_n` is the a-posteriori LLR of bit n after the previous pass's decoder,
and :math:`e^{old}_n` the extrinsic LLR of the previous pass's desired detection.

Lanes, windows and saved metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two lanes share a detection. Lane 0 produces bits 0 to 783 and lane 1 bits 784
to 1,535. Lane 1 starts its forward recursion at bit 752 and discards its
outputs for bits 752 to 783 (the warm-up). Both forward recursions start from
all-zero metrics.

Each lane cuts its output bits into windows of 32, from its first output bit:
lane 0 has windows 0 to 24 starting at bit 32w, and lane 1 windows 0 to 23
starting at 784 + 32w. The last window of each lane holds 16 bits. The backward
recursion of a window starts at the bit after the window's end from a saved
metric set, and runs down to the window's first bit:

- in pass 1 of a frame, the saved set is all zero;
- in a later pass, it is the normalized :math:`\beta` at the first bit of the
  next window, computed by the same lane in the same kind of detection of the
  previous pass;
- for lane 0's last window, it is lane 1's normalized :math:`\beta_{784}` of the
  same kind of detection of the previous pass, handed over once per detection;
- for lane 1's last window, which ends at the frame's end, it is always zero.

Gain estimate
~~~~~~~~~~~~~

During each detection with cancellation on, the lanes correlate the stored
samples with the other signal's rebuilt samples :math:`\hat s^o` (before gain
scaling). Lane 0 sums samples 0 to 1,567 and lane 1 samples 1,568 to 3,071:

.. math::

   N_r = \sum (r_I \hat s_I + r_Q \hat s_Q), \quad
   N_i = \sum (r_Q \hat s_I - r_I \hat s_Q), \quad
   D = \sum (\hat s_I^2 + \hat s_Q^2)

At the end of the detection, if D is at least 4,096, the other signal's gain
becomes :math:`g = \mathrm{sat8}(\mathrm{trunc}(64 N / D))` for each component,
where trunc rounds towards zero. Otherwise the gain is kept. The desired
detection of pass 1 keeps the interferer's gain in every case, because the
interferer's soft values of pass 1 still follow the uncancelled desired signal
and would bias the estimate.

The first frame after a configuration packet (and the first frame after reset)
starts from the seeds of that configuration. Every other frame starts from the
gains that the previous frame ended with, so the estimate follows a slow drift
of phase and amplitude.

Decoder
-------

The a-posteriori store holds 8-bit LLRs (-127 to 127). A desired detection
writes each :math:`e_n`, sign-extended, as the decoder's channel input. Every
pass then runs exactly two iterations. An iteration takes block rows 0, 1, 2
and 3 in turn. Because the row groups of one block row touch disjoint words, the
result does not depend on their order within the block row.

For each row group, for each of its 8 circulants i (in order of block column)
with shift s in block column c, the decoder reads word (c, (g + s) mod 8),
rotates its 16 LLRs by (g + s) div 8 so that entry k belongs to row g + 8k, and
forms :math:`v_k = \mathrm{sat8}(L_k - M^{old}_{k,i})`. The old messages are zero
in the first iteration of every pass. For each row k:

- the parity is the XOR of the signs of its 8 values (a value of zero counts as
  positive);
- :math:`\mu_1 \le \mu_2` are the two smallest magnitudes, and :math:`i_1` is the
  lowest circulant index where :math:`\mu_1` occurs;
- the new message is
  :math:`M^{new}_{k,i} = \pm\,\mathrm{clamp}(\mu - 1, 0, 31)`, with
  :math:`\mu = \mu_2` for :math:`i = i_1` and :math:`\mu_1` otherwise, and
  negative when the parity differs from the sign of :math:`v_{k,i}`;
- the LLR written back is :math:`\mathrm{sat8}(v_{k,i} + M^{new}_{k,i})`.

Rows whose parity is odd in the last iteration of the frame's last pass are
counted as unsatisfied checks for the status packet. The payload bit n is 1 when
:math:`P_n < 0`.

Release 1.2 reports two more status fields (ORGANZA-ICR interface, Output
packets). Bit 30 of word 0 is 1 when that count is 0. Bits 18:16 of word 1 hold
the first pass, 1 to 4, whose second iteration leaves no row odd, or 0 when no
pass does. This field needs the count after the second iteration of every pass,
not only of the last. Release 1.1 returns 0 in both fields.

Constants
---------

======  =====  ================================================
Name    Value  Meaning
======  =====  ================================================
S_M     11     matched-filter scale
K_T1    4      interferer soft value from its LLR, pass 1
K_T     2      interferer soft value from its LLR, later passes
K_D     2      desired soft value from its a-posteriori LLR
D_MIN   4096   least rebuilt energy for a gain update
======  =====  ================================================

The values are chosen with the model at the workload's signal levels.

Memories
--------

All 16 macros are IHP SG13G2 SRAMs behind the wrappers ``sram_1p_256x64``,
``sram_1p_64x64`` and ``sram_2p_256x32``. The wrappers tie ``A_DLY`` and
``B_DLY`` to 1 and the BIST inputs to 0, and hold every enable low while
``scan_en`` is high.

=========  ===============================  =====================================================
Macro      Kit cell                         Contents
=========  ===============================  =====================================================
F0 to F2   RM_IHPSG13_1P_256x64_c2_bm_bist  Frame bank 0: words 0 to 255, 256 to 511, 512 to 767
F3 to F5   RM_IHPSG13_1P_256x64_c2_bm_bist  Frame bank 1, likewise
W0, W1     RM_IHPSG13_1P_64x64_c2_bm_bist   Window store of lane 0 and lane 1
X          RM_IHPSG13_1P_256x64_c2_bm_bist  Extrinsic LLRs and interferer soft values
A0 to A3   RM_IHPSG13_2P_256x32_c2_bm_bist  A-posteriori LLRs (port A reads, port B writes)
C0 to C2   RM_IHPSG13_2P_256x32_c2_bm_bist  Check-to-variable messages (port A reads, port B writes)
=========  ===============================  =====================================================

Frame bank word w holds samples 4w to 4w + 3; sample 4w + q lies in bits
16q + 15 to 16q, with I in the low byte and Q in the high byte.

Window store words 0 to 15 hold the forward metrics of one window, two steps to
a word (the even step in bits 29:0, the odd step in 59:30). Successive windows
use the 16 words in opposite directions, so the backward recursion reads each
word before the forward recursion writes the next window into it. Words 16 to 40
hold the saved metric sets: word 16 + w holds window w's set for the interferer
detection in bits 29:0 and for the desired detection in bits 59:30.

Extrinsic store word w holds bits 6w to 6w + 5. Bit 6w + q has its extrinsic LLR
in bits 10q + 5 to 10q and the interferer's soft value in bits 10q + 9 to
10q + 6. Writes use the bit mask, so the two fields are written independently.

The a-posteriori store word (c, j), at address 8c + j, holds the LLRs of bits
128c + j + 8m, m = 0 to 15. Macro i holds m = i, i + 4, i + 8 and i + 12, in
bits 7:0, 15:8, 23:16 and 31:24. Bit n therefore lies in macro (n div 8) mod 4.
Addresses 96 to 255 are unused.

The message store word at address 64r + 8g + i holds the 16 messages of block
row r, row group g and circulant i; message k lies in bits 6k + 5 to 6k of the
96-bit word, whose bits 31:0, 63:32 and 95:64 are in C0, C1 and C2.

Schedule
--------

When a frame is complete in the filling bank and the previous frame has
finished its last decoder iteration, the banks swap and the pass sequencer
starts the frame. For each pass it runs the interferer detection (unless the
interferer is disabled), the desired detection and two decoder iterations. The
payload of a frame is read out while the next frame's first interferer
detection runs, which does not touch the a-posteriori store. The next frame's
first desired detection waits until the payload has been read.

The lanes run in lock step. Each reads its samples once per detection, in order,
at one frame-store word every two cycles. Lane 1 runs 752 bits ahead of lane 0.
Lane 0 starts in F0 or F3 and lane 1 in the second macro of the bank, and lane 0
reaches the second macro only after lane 1 has left it, so the lanes never read
one macro in the same cycle.

In the a-posteriori store the lanes are 752 div 8 = 94 groups of 8 bits apart,
which is 2 modulo 4, so they always use macros two apart and never meet on a
port. The store registers every lane read and write request before its
macros, and compares the two registered requests of a lane. A detector write
that meets a read of the same word in that cycle waits one cycle, which is
safe because the read wants other bits of the word.

The decoder reads one nonzero circulant per cycle and writes it back after a
fixed delay. Before a row group issues its first read, a scoreboard compares all
8 of its words with the writes still pending, and holds the read side until they
have landed, while the write side keeps draining. A row group never stops in
the middle. The row-group order within each block row is chosen so that such
stalls are rare; it changes the timing only.

==========  =========================
Block row   Row-group order
==========  =========================
0           7, 5, 1, 6, 0, 2, 4, 3
1           6, 5, 1, 2, 7, 3, 0, 4
2           1, 5, 0, 7, 4, 2, 3, 6
3           1, 2, 4, 0, 7, 6, 3, 5
==========  =========================

With a write-back 13 cycles after the read, this order never stalls, and it
stays free of stalls for write-back delays up to 22 cycles. Two iterations then
take 528 cycles from start to done (decoder unit test).

Cycle budget
~~~~~~~~~~~~

=================================================================  =================
Step                                                               Cycles, two lanes
=================================================================  =================
Interferer detection (784 steps, 32-step tail, 50 stalls, pipe)    900
Desired detection                                                  900
Two decoder iterations (2 x (256 circulants + stalls + pipe))      600
Gain estimator waits (below)                                       27 to 146
One pass                                                           2,400
Four passes and frame start                                        9,660
=================================================================  =================

A detection starts only when the gain estimator is idle. The first detection
of a frame that takes seeds waits for the seed load, 9 cycles plus the bit
length of each of the four seed magnitudes (9 to 41). The desired detection of
each of passes 2 to 4 waits for the desired-gain update, 9 cycles when D is
below 4,096 and otherwise 28 plus the bit length of the new imaginary
magnitude (28 to 35). A four-pass frame without these waits takes 9,320
cycles, so the worst case is 9,320 + 41 + 3 x 35 = 9,466 cycles (59.2 us at
160 MHz).

The limit is 10,000 core cycles per frame for four passes with two lanes,
measured from the bank swap that starts a frame to the end of its last decoder
iteration. At 160 MHz that is 62.5 us, against 76.8 us for a frame of a
20 Mb/s coded link. The 9,455 cycles that the workload takes last 59.1 us at
160 MHz, less than the 61.44 us in which a frame's 3,072 beats arrive at
50 MHz, so release 2.0 keeps pace with the sample port and the link reaches
25.0 Mb/s coded (release 1.2 at 140 MHz: 67.5 us a frame, 22.7 Mb/s).

Size and lane count
-------------------

The lane count is the parameter ``LANES`` of the RTL package. It was set from
the first synthesis of the full design (slow corner, functional constraints,
commit 8f94829), whose units synthesize separately as follows.

=====================================  ===========  ===========
Unit                                   Cells        Plan
=====================================  ===========  ===========
Detector lane with regenerator (each)  14,429       9,500
Decoder                                8,742        9,500 with
A-posteriori store                     1,378        its stores
Input unit and FIFO                    1,668        1,400
Gain estimator                         1,641        700
Frame store                            1,260        1,200
Pass sequencer                         738          600
Output unit                            579          800
Extrinsic store                        398          500
=====================================  ===========  ===========

The whole design synthesized to 49,283 cells, and placement added 10,121 more
(ties for unused SRAM pins, fanout buffers and repair buffers), 59,231 in all.
From these figures one lane would give about 34,900 synthesized and 42,000 to
45,000 placed cells, and three lanes about 64,000 synthesized and 77,000
placed.
No lane count comes near the planned 32,000 placed cells, so the planned size is
corrected to about 59,000 placed cells with two lanes. The frozen RTL
synthesizes to 45,781 cells and the routed layout holds 57,075. Two lanes are kept
because only they meet the frame-cycle limit of 10,000 cycles for four passes:
one lane would take about 15,000 cycles a frame (1,600 a detection), which
misses the limit and the 20 Mb/s coded link that it serves. The lanes are
larger than planned mainly because each rebuilds two samples a cycle, scales
them by a complex gain and correlates them with the stored samples.

Units and clocks
----------------

==========================================  =====================================  ===========  =====
Unit                                        Modules                                Macros       Group
==========================================  =====================================  ===========  =====
Input and crossing FIFO                     ``input_unit``, ``sample_fifo``                     0
Frame store                                 ``frame_store``                        F0 to F5     0
Detector lane 0 with its regenerator        ``detector_lane``, ``regenerator``     W0           1
Detector lane 1 with its regenerator        ``detector_lane``, ``regenerator``     W1           2
Extrinsic store                             ``extrinsic_store``                    X            2
Gain estimator                              ``gain_estimator``                                  3
Decoder and its stores                      ``ldpc_decoder``, ``app_store``,       A0 to A3,    3
                                            ``rotator``, ``row_unit``              C0 to C2
Pass sequencer                              ``pass_sequencer``                                  3
Output                                      ``output_unit``                                     3
==========================================  =====================================  ===========  =====

Each scan group has its own clock, ``core_clk`` in functional mode and
``test_clkN`` in the test modes, selected by a ``clock_mux``. The sample side of
the input unit runs on ``sample_clk``, or on ``test_clk0`` in the test modes.
In functional mode the four group clocks are one clock, balanced by the clock
tree.

Unit boundaries
~~~~~~~~~~~~~~~

Every signal between units leaves a register and reaches the first register of
the receiving unit through at most one multiplexer. Read data returns with a
valid strobe, in request order. The latency is counted from the requesting
unit's output register to the receiving unit's input register.

==========================  ==========================  ===============================================  ========
From                        To                          Signals                                          Latency
==========================  ==========================  ===============================================  ========
input_unit                  frame_store                 fill_write, fill_word[9:0], fill_data[63:0]
pass_sequencer              frame_store, input_unit     fill_bank, fill_bank_free, process_bank
input_unit                  pass_sequencer              frame_ready, frame_config[36:0],
                                                        packet_dropped
detector_lane               frame_store                 sample_read, sample_word[9:0]                    3
frame_store                 detector_lane               sample_valid, sample_data[63:0]
detector_lane               extrinsic_store             x_request, x_write, x_word[7:0],                 up to 5
                                                        x_write_value[35:0], x_write_mask[11:0]
                                                        (one of each per lane at the store)
extrinsic_store             detector_lane               x_ready (per lane, high on alternate cycles),
                                                        x_read_valid (per lane), x_read_data[63:0]
detector_lane               app_store                   app_read, app_read_bit[10:0]                     4
app_store                   detector_lane               app_read_valid, app_read_value[7:0]
detector_lane               app_store                   app_write, app_write_bit[10:0],                  2 or 3
                                                        app_write_value[7:0]
detector_lane 1             detector_lane 0             handoff_valid, handoff_metric[29:0] (lane 0's
                                                        handoff_in_valid, handoff_in_metric[29:0])
pass_sequencer              detector_lane               start, kind, first_pass, cancel,
                                                        gain_self[15:0], gain_other[15:0], isi[3:0]
detector_lane               pass_sequencer,             done (one-cycle pulse, both lanes together),
                            gain_estimator              corr_real[25:0], corr_imag[25:0],
                                                        energy[22:0]
pass_sequencer              gain_estimator              load_seeds, seeds, update_desired,
                                                        update_interferer
gain_estimator              pass_sequencer              gain_desired[15:0], gain_interferer[15:0],
                                                        isi_desired[3:0], isi_interferer[3:0], busy
pass_sequencer              ldpc_decoder                start, first_iteration_zero, last_pass           
ldpc_decoder                pass_sequencer              done, unsatisfied[9:0]
output_unit                 app_store                   word_read, word_address[6:0]                     3
app_store                   output_unit                 word_valid, word_data[127:0]
pass_sequencer              output_unit                 start, status_frame[15:0],
                                                        status_passes[2:0], status_interferer,
                                                        status_unsatisfied[9:0], status_dropped[15:0],
                                                        status_gain_desired[15:0],
                                                        status_gain_interferer[15:0],
                                                        status_cycles[15:0],
                                                        status_first_satisfied[2:0]
                                                        (release 1.2)
output_unit                 pass_sequencer              payload_done, packet_done
==========================  ==========================  ===============================================  ========

A lane write lands in its macro 2 cycles after the lane's output register,
or 3 when it waits for a read of its word by the same lane. The lanes raise
``done`` 5 cycles after their last write, so every write has landed by then.

Release 2.0 registers every lane request inside the a-posteriori and
extrinsic stores before it reaches a macro pin or the same-word check. The
lanes sit in scan groups 1 and 2, the stores' macros in groups 2 and 3, and
in ``capture`` a path from one group to the next has only the 5 ns between
their test clock edges. The extrinsic store registers the port of the lane
that holds it as a whole (enable, write, word, the six 6-bit values in
``x_write_value`` and the twelve field enables in ``x_write_mask``, bits 5:0
for the extrinsic fields and 11:6 for the soft fields) and spreads the values
and enables over the 10-bit fields behind that register, so a lane's write
lands one cycle after its grant and a read returns one cycle later than in
release 1.2. The a-posteriori store registers each lane's read request in the
same way, so a lane read returns 4 cycles after the lane's output register.
The read registers of both stores keep their gate enables, the access
registered once (``read_late``, ``read_issued``), now counted from the
registered request. The decoder's and the output unit's ports are not
registered, so the decoder's scoreboard, its write delay and the output
unit's word reads keep release 1.2's timing.

A lane runs its request tokens 11 cycles ahead of the forward steps they
feed: 5 to the front step, where the a-posteriori value is used, and 6
through the regenerator and the matched filter. The sample read leaves one
cycle after its token, from the first token delay stage, because the frame
store answers in 2 cycles against the a-posteriori store's 3. The gaps in the
tokens fall at cycles 23 and 24 of a slot, 11 cycles before the two
window-store stalls. A detection still takes 897 cycles and the workload's
frame 9,455.

A gain travels as 16 bits, the real part in bits 7:0 and the imaginary part in
bits 15:8. ``kind`` is 0 for an interferer detection and 1 for a desired
detection. ``cancel`` is 1 when the regenerator rebuilds the other signal.
The pass sequencer adds up the ``packet_dropped`` pulses and latches the sum
into each frame's copy at its ``frame_ready``, then clears it, so that a drop is
reported with the next frame in input order.

``frame_config`` holds the pass count in bits 2:0, the interferer enable in bit 3,
the desired and interferer gain seeds in bits 19:4 and 35:20, and in bit 36 a
flag that the frame is the first after a configuration packet or a core reset.
It is valid from ``frame_ready`` until the banks swap. After ``frame_ready`` the
input unit writes nothing into the frame store until ``fill_bank`` has changed
and ``fill_bank_free`` is high.

The frame store takes the two lanes' requests as vectors indexed by lane
(``sample_read[1:0]``, ``sample_word[1:0][9:0]``) and returns ``sample_valid[1:0]``
and ``sample_data[1:0][63:0]``. ``sample_data`` has passed its multiplexer
inside the frame store, so a lane takes it straight into a register.
``word_data`` holds entry m of an a-posteriori
word in bits 8m + 7 to 8m. The output unit captures the status fields in the
cycle of ``start``, which the pass sequencer raises only after the previous
frame's ``packet_done``.

In release 1.2 the pass sequencer drives ``decoder_last_pass`` high at every
decoder start, so the decoder counts the unsatisfied checks after every pass.
The count is cleared at each start, so the status packet still carries the
last pass's count. The pass sequencer holds the first satisfied pass in a 3-bit
register. It is loaded once, with the pass number, at the end of the first pass
whose second iteration reports no unsatisfied check. The output unit captures
it with the other status fields in the cycle of ``start``, and the register
clears on that same edge, not when the next frame's first pass starts. This
matters because a status packet can wait on ``m_axis_tready`` while the next
frame decodes. No pass may end between a frame's last pass and its ``start``,
which the assertion ``status_before_next_pass`` checks in the bench runs built
with assertions. The output unit forms bit 30 of word 0 from the unsatisfied
count it captured. Both registers clear with the core reset.

The input unit also takes ``core_rst_n`` and ``test_mode`` from the pins and
returns ``core_reset_request_n``, which a ``reset_sync`` on the core clock turns
into ``rst_n`` of every core unit, the input unit's core side included. Its
``sample_rst_n`` is the pin after a ``reset_sync`` on the sample side's clock.

Test
----

Every flip-flop is a scan flip-flop in one of eight chains of equal length
(within one flip-flop), from ``scan_in[i]`` to ``scan_out[i]``. Each unit belongs
to the scan group of the units table, and each group shifts and captures on its
own test clock, so no two groups switch on one edge. The chains are ordered by
group (0, 1, 2, 3) and by location inside a group, and then cut into eight.
Where a chain passes from one group to the next, a lockup latch
(``sg13g2_dllrq_1``, clocked by the earlier group and open while that clock is
low) holds the bit for the later edge. No chain ends on the first stage of a
synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The SRAM wrappers hold every enable low while
``scan_en`` is high, so shifting writes nothing.

``scan_en`` may change only while all four test clocks are stopped low. The
tester stops the clocks after the last shift edge (test_clk3 at 15 ns), changes
``scan_en``, waits at least 20 ns for it to settle at every flip-flop and clock
gate, and then restarts the clocks with test_clk0 first. The same holds for the
change back from capture to shift, and for a change of ``test_mode``. Every
timing mode holds both ports constant, so none relates them to a test clock.
The own sign-off step ``scan_enable_settling`` times the change instead, on
the final layout at the slow corner with the sign-off run's parasitics and the
5% late derate, with both ports free. A pin counts as settled at its late
arrival plus its slew, and the step fails above 20 ns. On the release layout of
21ed8b6, with the parasitics of the release sign-off run (``make
scan-enable-settling``, run record Settling of scan_en and test_mode),
``scan_en`` settles at all 9,759 input pins it reaches within 8.49 ns, last at
the scan multiplexer select of ``u_frame_store.gen_macro[0].read_value[4]``
(8.11 ns arrival, 0.37 ns slew), and ``test_mode`` at all 19,521 within
5.63 ns, last at a register reset in ``u_decoder`` (5.32 ns, 0.31 ns). The
chain description lists the rule and these figures, and the scan simulation of
the final netlist runs a full load, capture and unload with it. ``scan_in``
is applied 1 ns before test_clk0 rises, and each ``scan_out`` is strobed 1 ns
before the clock of its chain's last group rises, because the test
constraints budget each scan port from that clock.

The same load, capture and unload also runs on the final netlist with the
routed delays of one corner (``make scan-sim-timed``), at the fast corner
with the minimum delays, where the group crossings and lockup latches have
the least hold margin, and at the slow corner with the maximum delays. The
delays come from each corner's Liberty views and extracted parasitics,
without derates. A wrong bit, a delay file that was not annotated in full,
or any timing check that fires fails the run. The SRAM macros run on the
kit's timed models. They are idle while shifting, and their timing checks
only report. On the closure layout of commit 6c83ca4 and on the release 1.1
layout (``make signoff`` at 206b0cf, and again at 9ea7560 with the delays
from the hand-off parasitics of OpenROAD's extraction) both corners passed
with no timing check violation, and ``make signoff`` runs both as the own
check ``scan_sim_timed``.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's mutant check (``make function-signoff``) catches 27 of
30 mutants over all modules, with 3 more proved equivalent and 1 set aside, and
17 of 20 in the control logic, in the run at commit 4e17bff and again in
``make signoff`` at 6c83ca4, with the same six survivors. Section Mutant
survivors of the ORGANZA-ICR design review argues from the RTL that no input
at the ports can show any of them (rows M1 to M6).

``make mutant-proofs`` applies each survivor as a patch to a copy of the RTL,
synthesizes the copy and proves its netlist against the RTL with the
equivalence tool. The job is that of ``make equivalence``: registers are not
paired, every power-up of the mutated netlist must act as some power-up of
the RTL, ``scan_en`` is held at 0, and the 36 output bits and the 4,686 input
pins of the SRAM macros are compared on every cycle. A lost reset is
therefore covered from any start state of its register. A pass would hold on
every cycle, with no depth. The proofs are not part of ``make test``.

Every proof ended without an answer, on its own and inside its budget of
1,800 s per proof, so the six mutants are neither proved equal nor shown to
differ, and ``make mutant-proofs`` fails on all six. No bench run or unit test
was added, because no proof found a counterexample to build one from. The times
below come from ``make mutant-proofs`` at commit 1d52ad7, three proofs side
by side on a loaded machine. Other jobs tried by hand (a start from a reset,
both directions at once, a search limited to moved registers and a longer
search) gave no answer either, as the run record Mutant proofs describes.

================================================  ====  ===============================  =====================
Survivor                                          Row   Why it cannot show               Proof
================================================  ====  ===============================  =====================
``u_lane1.backward_apriori`` never reset          M1    Overwritten before it is used    No answer, 865 s
``g_row[12].row.min_index`` never reset           M2    Reloaded at every row group      No answer, 1,110 s
``payload_done`` with ``!m_axis_tuser`` at 1      M3    Extra pulse clears a clear flag  No answer, 870 s
Bit 7 of ``u_lane0.output_word`` inverted         M4    Wrong only on cycles without a   No answer, 874 s
                                                        write
``u_lane0.regen.out_valid`` never reset           M5    Overwritten before it is used    No answer, 927 s
``count_last`` condition inverted                 M6    Settles long before it is read   No answer, 907 s
================================================  ====  ===============================  =====================

The same steps can find a difference. ``make mutant-proofs-test`` gives ``differs`` for caught mutant 0 of the sign-off's list and for a lost
reset of ``m_axis_tvalid``, which shows at the port after a reset, and
``equal`` for a rewrite of ``payload_done`` that keeps its function. Caught
mutant 1 ended without an answer after 813 s, so an unanswered proof says
nothing either way.

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Clock gates go where a group of registers loads on a shared enable. Each is a
``clock_gate`` instance in the RTL (``sg13g2_slgcp_1`` with ``scan_en`` on its
test enable), and synthesis inserts none of its own. A gate's enable is the OR
of the load conditions that the RTL has for the registers of its group, so the
gate is open in every cycle where one of them would change. Every enable comes
from registers of the gate's own scan group, so gating adds no path between
groups. The one exception is the FIFO entry gates on the sample clock, which
take ``s_axis_tvalid``, an input port, as in release 1.0. The SRAM clock pins
are not gated.

Every gate follows the same pattern. For a group NAME the enable is one line,
``assign NAME_enable = EXPR;``, the instance is ``NAME_gate`` and its output
``NAME_clk`` clocks the group. The group's registers load ``X <= X_next``
on the gated clock. A simulation-only assertion in the same module checks
that a closed gate never hides a load. Its form depends on the register's
load condition.

A register whose load condition is narrower than its gate's enable holds in
``X_next``: an ``always_comb`` block gives the new value under the load
condition and ``X`` otherwise, and the assertion compares the two::

  !NAME_enable && !scan_en |-> {X_next, ...} == {X, ...}

A register whose load condition is exactly its gate's enable, the same signal
or an expression equal to it, loads on every edge of its gated clock.
``X_next`` is then the value it loads, with no hold term, because a hold
multiplexer there could never select ``X``. Its assertion states instead that
no load is due while the gate is closed, written with the RTL's own load
signal and never with ``NAME_enable``::

  !NAME_enable && !scan_en |-> !(LOAD_CONDITION)

An enable that opens one cycle late therefore still fires the assertion. A
group that holds registers of both kinds has both terms. The decoder's
datapath gate is an example: the row units' working registers and the
datapath registers load whenever ``running`` is high, and the row results
load only at a group end, so its assertions check ``!running`` and the
results' hold.

=================  ==================  ===========  =========================================  ===========================
Unit               Gate                Flip-flops   Enable                                     Closed during
=================  ==================  ===========  =========================================  ===========================
``u_gain``         ``work``            236          A seed load or update request, ``busy``,   Most of each pass
                                                    the last add (``add_active``) or reset
``u_app``          ``read_data``, one  4 x 32       The macro's access, registered once        Cycles with no read data
                   per macro                        (``read_late``)
``u_app``          ``held``, one per   2 x 19       The lane's registered write request        Cycles without a lane write
                   lane
``u_extrinsic``    ``read_register``   60           A read, registered once (``read_issued``)  Cycles with no read data
``u_frame_store``  ``hold``, one per   6 x 64       A lane read, registered once               Cycles with no read data
                   macro                            (``read_any_late``)
``u_input``        ``entry``, one per  16 x 20      A write to the entry                       15 writes in 16
                   FIFO entry
``u_input``        ``read_data``       20           A FIFO pop                                 Cycles without a beat
``u_input``        ``fill_slot``, one  4 x 16       A sample for the slot                      Three samples in four
                   per slot
``u_input``        ``pending``         20           A configuration beat or reset              Sample packets
``u_input``        ``config``          37           A packet's last beat or reset              All but packet ends
``u_decoder``      ``control``         328          ``start``, a run or reset                  Between runs
``u_decoder``      ``datapath``        1,824 + 224  A run                                      Between runs
``u_output``       ``capture``         94           A start that is taken                      All but one cycle a frame
``u_output``       ``issue``           15           ``start``, ``busy`` or reset               Between packets
``u_output``       ``column``          128          A word returned by the store               Cycles with no read data
``u_output``       ``stream``          34           A column or the status words waiting,      Between packets
                                                    or reset
=================  ==================  ===========  =========================================  ===========================

A read register loads one edge after its macro's access, so its enable is the
access registered once inside the owning unit. A gate on the access itself
would miss the load after the last access before a pause. The gain estimator
takes a request in its idle state before ``busy`` rises and squares the seeds
after a configuration packet, so its enable covers the requests as well as
``busy``. The output unit's stream gate leaves ``m_axis_tready`` out of its
enable, because it is an input port, and opens whenever a column or the status
words wait.

Gates that hold control state stay open through the reset, through a register
``reset_open`` in each of those units that is 1 in reset and 0 after the first
edge. A reset that is low from power-up has no falling edge in simulation, so
a gated register would otherwise keep its power-up value until its gate first
opened. The same units hold their assertions until two clock edges have seen
the reset, by when the gated registers have taken their reset values. In
silicon the asynchronous reset acts without a clock.

These groups stay on the free clock:

===================  ==========  ===================================================================
Unit                 Flip-flops  Registers and reason
===================  ==========  ===================================================================
``u_gain``           6           The request registers, ``busy``, ``add_active`` and ``reset_open``,
                                 which decide the work enable
``u_app``            68          The lane write requests (40) and read byte selects (16), which load
                                 every cycle from the lanes' ports in other scan groups, and the
                                 return strobes, ``read_late`` and held-write flags, which decide
                                 enables
``u_extrinsic``      6           The port turn and read strobes, which decide the enable
``u_frame_store``    36          The bank and read strobes, which decide the enables, and the lane
                                 selects (24), which load every cycle from the lanes' requests
``u_input``          95          Synchronizers (26), FIFO pointers (25), the sample side's packet
                                 parser (15), whose beats are taken on ``s_axis_tvalid``, an input
                                 port, and the restart, fill and hand-over control
``u_decoder``        4           ``running``, ``finished``, ``done`` and ``reset_open``
``u_output``         12          ``busy``, the return and send counters, the column and status flags
                                 and the stream strobes, which decide the enables or follow
                                 ``m_axis_tready``
``u_sequencer``      192         The pass schedule, which decides every unit's strobes
Reset synchronizers  4           Their clock must run for the reset to be released
===================  ==========  ===================================================================

A register counts as clock-gated when a clock gate lies on the path from its
clock pin back to its functional clock port. ``make clock-gating`` follows
that path through buffers, inverters, clock gates and the functional input of
each group multiplexer, takes the cell kinds from the Liberty views, and
counts the flip-flops per top-level unit. It then prints the power check's
split from a sign-off report. The release 1.0 column below comes from the
final netlist of ``make signoff`` at commit 6c83ca4. The other columns come
from synthesis of the RTL at commit 9a0ff91 (``make synth``), counted by
``flow/clock_gating.py`` on the synthesized netlist, so they exclude the
layout's clock tree and hold cells.

=============================================  ===========  ===========  ===========  =======
Unit                                           Flip-flops   Gated,       Gated,       Share
                                               (synthesis)  release 1.0  synthesis
=============================================  ===========  ===========  ===========  =======
``u_input``                                    551          320          461          83.7%
``u_frame_store``                              416          384          384          92.3%
``u_lane0``                                    1,915        0            1,873        97.8%
``u_lane1``                                    1,916        0            1,874        97.8%
``u_extrinsic``                                66           0            60           90.9%
``u_gain``                                     242          0            236          97.5%
``u_sequencer``                                192          0            0            0%
``u_decoder``                                  2,380        2,048        2,376        99.8%
``u_app``                                      234          0            166          70.9%
``u_output``                                   283          222          271          95.8%
``u_reset_core`` and ``u_reset_sample``        4            0            0            0%
Total                                          8,199        2,974        7,701        93.9%
=============================================  ===========  ===========  ===========  =======

The synthesized netlist has 43 ``sg13g2_slgcp_1`` gates outside the lanes,
against 25 in release 1.0, and 79 in the lanes. The frame store has four
flip-flops fewer than at commit 5e4b91e: its ``read_late`` and
``sample_valid`` strobes now feed only the lanes' ``samples_on_time`` check,
which synthesis does not build, so it removes them.

The table below gives the standard-cell area of ``make synth`` as the hold
terms of the every-edge registers were taken out, one unit at a time. The
release 1.0 RTL gives 749,793 um2 under the same synthesis. Each row is the
synthesis of the RTL at its commit, and each area was seen again by a second
run at the same commit.

==========================================================  ========  ===========  ========
Registers loading on every edge of their gated clock        Commit    Std. cells   Setup
                                                                      (um2)        slack
==========================================================  ========  ===========  ========
None (every gated register has a hold term)                 5e4b91e   825,746      0.181 ns
Row units, decoder ``message_old`` and write data           69160cc   795,945      0.208 ns
Lanes: branch-buffer entries, port current word, pending    9131c5f   764,061      0.156 ns
word and write request, samples, alpha, handoff, readback
Application store read and held registers                   31114cf   764,962      0.285 ns
Extrinsic store read register                               adc04cc   758,895      0.138 ns
Frame store read registers                                  5cf4051   748,810      0.077 ns
Input unit fill slots                                       5f52626   746,739      0.114 ns
Sample FIFO entries                                         af5dbb0   741,446      0.048 ns
Output unit status and column registers                     9a0ff91   737,063      0.025 ns
==========================================================  ========  ===========  ========

The slack is synthesis's estimate of the layout. Its worst path lies in a
lane's regenerator or matched filter at every step, in logic that no step
changed, and moves by up to 0.26 ns between steps. The application store's
step removes its 166 hold multiplexers (``sg13g2_a22oi_1`` 6,841 to 6,611),
and the logic that synthesis restructures elsewhere takes back slightly more
area. The gain estimator, the decoder's control group, the sample FIFO's read
register, the input unit's pending and configuration groups, the output
unit's issue and stream groups and every other lane register keep their hold
terms, since each of their load conditions is narrower than its gate's
enable.

At 9a0ff91 the floorplan stage on the synthesized netlist gives a starting
utilization of 55.7% (43,772 cells of 737,289 um2 by their LEF sizes, and
macros of 1,427,108 um2, on the fixed outline), where the gated RTL at
5e4b91e gave 58.0%. The layout of release 1.1 keeps that netlist. Its final netlist has 7,701
of 8,281 flip-flops behind a clock gate (93.0%, ``make clock-gating``), or
93.9% without the 82 spare flip-flops, which run on their group clocks:

=============================================  ==========  ===========  =======
Unit                                           Flip-flops  Clock-gated  Share
=============================================  ==========  ===========  =======
``u_input``                                    551         461          83.7%
``u_frame_store``                              416         384          92.3%
``u_lane0``                                    1,915       1,873        97.8%
``u_lane1``                                    1,916       1,874        97.8%
``u_extrinsic``                                66          60           90.9%
``u_gain``                                     242         236          97.5%
``u_sequencer``                                192         0            0%
``u_decoder``                                  2,380       2,376        99.8%
``u_app``                                      234         166          70.9%
``u_output``                                   283         271          95.8%
``u_reset_core`` and ``u_reset_sample``        4           0            0%
Spare flip-flops                               82          0            0%
Total                                          8,281       7,701        93.0%
=============================================  ==========  ===========  =======

The bench built with assertions passes every case and prints 9,455 frame
cycles in the workload run.
The lanes' gates are described in Lane gates below.

The power check gives the split below, for the sustained workload
``case=sustained,duty=100`` in functional mode at ``typ_1p20V_25C`` with
extracted parasitics. The release 1.0 columns come from ``make signoff`` at
21ed8b6 and the idle variant on the release 1.0.1 layout (the release run
record). The release 1.1 columns come from the sign-off of the gated layout
with spares (``signoff run signoff/organza_icr.toml --record``, the release
run record, section Release 1.1) and the idle variant of the release 1.1
``make signoff``.

===========================  =======  =======  =======  =======
Group                        1.0 mW   1.1 mW   1.0      1.1
                                               idle mW  idle mW
===========================  =======  =======  =======  =======
Clock network                13.10    11.16    12.17    4.58
Registers (sequential)       38.54    27.60    31.57    3.75
Combinational logic          14.63    14.04    0.80     0.93
Macros                       18.80    18.80    1.29     1.29
Pads                         0        0        0        0
Total                        85.07    71.60    45.83    10.55
===========================  =======  =======  =======  =======

In release 1.1 internal power is 51.76 mW, switching power 19.83 mW and
leakage 0.015 mW (release 1.0: 61.93, 23.13 and 0.015 mW). The gates cut the
registers' clock-pin power most, because the lanes, the decoder's datapath and
the read registers are clocked only when they load. The clock network falls
less, since the trees up to the gates still run on every cycle.

Idle power is taken while the core waits for a frame. The configuration
variant ``signoff/organza_icr_idle.toml`` runs the bench's
``case=workload,duty=80,nostall`` with ``+duty=60``, so that each frame takes
longer to arrive than to decode, and counts activity from 274,000 to
306,000 ns. That window lies in the wait after frame 1, while the other bank
fills, and holds 4,482 core cycles in which the pass sequencer is in ``IDLE``
and no result word is offered. ``make signoff`` runs it as the own step
``idle``, which fails unless the power and drop checks pass and the window is
idle. On the release 1.0.1 layout it gave 45.83 mW, with a static drop of
0.444% on VSS and 0.322% on VDD (the idle power record). The clock network
and the registers draw 43.74 mW of it, and the two ungated lanes 23.16 mW.
The gated layout of release 1.1 is measured on the same window, which holds
because the gates add no cycle to the frame schedule, and gives 10.55 mW
with a drop of 0.124% on VSS and 0.132% on VDD.
Note what the report does not separate:

- The clock gates, group multiplexers, clock buffers and clock delay cells all
  count in the clock network, so the gates' own share is not given.
- Each instance counts whole in one group. A register's clock pin power is
  therefore part of the registers, not the clock network, and an SRAM's clock
  power is part of the macros.
- Internal, switching and leakage power are given for the whole block only,
  not per group, and no group is split by unit.
- Hold cells and scan logic are part of the combinational logic.

Glitch power is left out of this split, because the activity comes from a
simulation without cell delays (see Activity windows for its estimate).

Enable-cut test
^^^^^^^^^^^^^^^

``make gate-cut-test`` shows that each gate-closed assertion can fire. For
every gate listed in ``tests/gates/cuts.toml`` it builds the top-level bench
with assertions on a copy of the gate's RTL file in which the enable line
becomes ``assign NAME_enable = (EXPR) && NAME_enable_last;``, with
``NAME_enable_last`` the enable one clock earlier, so the gate opens one cycle
late. It runs the gate's bench case and passes only when that gate's message
(``NAME_gate closed while its registers load``) appears. A missing or doubled
enable line, a failed build or a run that times out fails the row. A gate
inside a generate loop has one row. The file lists all 25 gate kinds of the
RTL, and at commit 9a0ff91 all 25 rows pass. The test matches the message
alone, and three group names (``entry``, ``pending`` and ``read_data``) occur
in two files each, so a row could pass on the other file's assertion. In that
run every message came from the row's own file, as the run logs show.
``make gate-cut-break-test`` shows the test
failing on a copy without the assertion and on a row whose enable does not
exist. ``make assertion-fire-test`` covers the other assertions.

``make clock-gating-test`` shows that the count stops on a removed,
unknown or bypassed gate, on a group multiplexer with another select and on a
cut or missing netlist, and that the power split stops on a report without its
groups, without a power check or with a failed one.

``make equivalence-release`` proves each unit of the RTL against the same
unit of release 1.0 (taken from the history), both ways, from a reset, with
the clock gates taken as load enables, ``scan_en`` held at 0 and the SRAM
macros read through views that show an idle port as idle. In the run of the
run record Release equivalence, the lanes, the extrinsic and application
stores, the decoder and the output unit differed at address or read data
ports that release 1.0 loaded on every cycle and the gated units load only
when used, and the gain estimator and the whole design gave no answer within
the budget. Run again at f621634 for three units, the frame store is proved
equal both ways. The input unit differs at ``packet_dropped``: its core side
compares with the write pointer one edge later, and the FIFO's entries have
no reset. The pass sequencer's proof is refused, since release 1.0 lacks its
status ports. Equality with release 1.0 at the block's ports is therefore not
proved. ``make equivalence-release-test`` shows the same steps
finding the decoder's datapath gate opened one cycle late.

Lane gates
^^^^^^^^^^

Each lane has one gate for the whole lane, fed by its group clock, and eight
more kinds of gate behind it, each for a group of registers that loads on a
strobe of its own. Every enable is the OR of the load conditions of the
registers behind its gate, and is formed from registers of the lane's own
scan group, so gating adds no path between groups.

=====================  ==============================================  ==========  ==========
Gate                   Enable                                          Lane 0      Lane 1
=====================  ==============================================  ==========  ==========
``lane_gate``          ``resetting``, ``start_q``, ``running`` or      1,145       1,116
                       ``done``
``entry_gate``, 32     ``write`` with ``write_address`` equal to the   32 x 13     32 x 13
                       entry
``sample_gate``        ``token_delay[3]`` valid, even and inside the   64          64
                       lane's words
``readback_gate``      ``window_returned``, the cycle after a window   60          60
                       read
``alpha_gate``         An even forward step                            30          30
``handoff_gate``       ``handoff_send``                                \-          30
``current_gate``       ``move`` or ``prefill_move`` of the port        60          60
``pending_gate``       ``push`` of a finished word                     50          50
``request_gate``       ``issue_write``                                 48          48
=====================  ==============================================  ==========  ==========

The columns give the flip-flops behind each gate and no other gate. The lane
gate opens in the cycle after ``start``, when ``start_q`` loads the counters,
stays open while ``running`` and closes after the cycle of ``done``, when
``done`` falls. It also stays open through a reset and the cycle after it,
through the register ``resetting``. An asynchronous reset needs no clock in
silicon, but in simulation a reset that is low from power-up has no falling
edge, and the registers behind a closed gate would keep their start values.

The sample gate takes the lane's own strobe instead of ``sample_valid``,
which comes from the frame store in scan group 0. The frame store returns a
word two edges after the access, in the cycle in which ``token_delay[3]``
holds the token that asked for it, and the check ``samples_on_time`` holds the
two equal. The registers behind the lane gate that load on a strobe from
another unit (``posterior``, the port's ``next_word`` and lane 0's
``handoff_hold``) take it only in answer to a request of their lane, or from
lane 1 in its slot 3, so only while the lane runs.

A closed lane gate must find its registers holding. Registers that loaded on
every cycle and whose input moves while the lane is idle therefore load with
their valid bit or strobe: the token fields, the read addresses (with a
token), the regenerator's pair registers, the values of the LLR unit and the
backward recursion's input (while ``running``). The output tag is zero
between output steps. None of this moves a cycle: the workload's frame takes
9,455 cycles, as before.

The registers behind the other eight kinds of lane gate load on every edge of
their gated clocks and have no hold term, because each load condition is
exactly its gate's enable. For the sample register this rests on
``samples_on_time``, which holds ``sample_valid``, its load condition, equal
to the sample gate's enable. The request register's load condition is a
write request that no read request preempts, which equals ``issue_write``
because the two never coincide.

The 42 flip-flops of each lane below stay on the group clock, because they
decide the lane gate's enable or load on a signal from another scan group.

========================================================  ==========  ==============================================
Registers                                                 Flip-flops  Reason
========================================================  ==========  ==============================================
``start_q``                                               1           Takes ``start`` on every cycle and opens the
                                                                      lane gate
``kind_q``, ``first_pass_q``, ``cancel_q``,               39          Load on ``start``, from the pass sequencer in
``gain_self_q``, ``gain_other_q``, ``isi_q``                          scan group 3
``resetting``                                             1           Holds the lane gate open through a reset
``port.x_granted``                                        1           Follows ``x_ready``, which alternates while
                                                                      the lane is idle
========================================================  ==========  ==============================================

These figures come from the synthesized netlist of the commit that adds this
section (``make synth``, then the count of ``make clock-gating`` on that
netlist), not from a final netlist. Lane 0 has 1,873 of its 1,915 flip-flops behind a gate
(97.8%), and lane 1 1,874 of 1,916 (97.8%). The whole netlist has 6,721 of
8,195 (82.0%), with the other units as in release 1.0. Synthesis keeps all
79 lane gates. The power of the gated lanes has not been measured, because
no layout or power check has run on them.

Every gate has an assertion, in simulation only, in the form that Clock
gating and power gives. The lane gate's assertion covers every register
behind it, those behind the other lane gates included: the holding registers
by their next state, and the every-edge ones by their load conditions
(``sample_valid``, the even forward step, ``handoff_send``,
``window_returned``, the buffer's ``write`` and the port's ``move``,
``prefill_move``, ``push`` and ``issue_write``). Every lane gate kind is a row
of the enable-cut test, and each fires its own assertion in the workload run
(``make gate-cut-test`` at commit 9a0ff91).

Floorplan
---------

The die is a 3:2 rectangle, wide east to west. The starting utilization is 56%
with the macros. The outline was fixed at RTL freeze (commit 39afd6d) from
the synthesized netlist of the frozen RTL, whose 45,781 cells take
750,046 um2 and whose macros take 1,427,108 um2. At 56% this gives:

==================  ==========================
Die                 2,469.12 x 1,644.30 um
Die area            4,059,974 um2
Core                2,428.80 x 1,598.94 um, 20.16 um and 22.68 um inside the die
Utilization         56.06% at the floorplan
==================  ==========================

The core edges keep the cells' grid of 0.48 um sites and 3.78 um rows.

The macros keep their pins on one long edge and stay unrotated (R0 or MX), so
their Metal4 supply pins run upright and the Metal5 straps cross them. They
stand in two columns, in facing pairs whose pins share one channel.

================  ====================================================================
Region            Contents
================  ====================================================================
West strip        Sample pins, input unit and crossing FIFO (about 60 um)
West column       W0 at the north end, F0 to F5 and X in facing pairs, W1 at the south end
Middle            Lane 0 in the north half beside W0, lane 1 in the south half beside W1,
                  decoder datapath on the east side, sequencer and gain estimator in the
                  centre (about 730 um)
East column       A0 to A3 and C0 to C2 in facing pairs
East strip        Output unit and result pins (about 80 um)
South edge        Core clock and reset at the centre, test pins and clock multiplexers
================  ====================================================================

Halos start at 10 um on the sides that face no pins. Channels start at 60 um and
are sized from the global-route congestion map. Each channel opens to the
middle, so that the read registers in it send their data towards the lanes or
the decoder. Soft placement blockages keep unrelated logic out of the channel
mouths.

Clock tree
~~~~~~~~~~

Each group multiplexer output gets its own tree, and the four trees are balanced
to each other in functional mode: the mean clock arrivals at the registers of
the four groups lie within 2% of the period (143 ps) of each other at the slow
corner. The SRAM read data arrives 5.2 to 5.4 ns after
the clock at the slow corner, and its inputs need about 1 ns of hold, so the
tree reaches every SRAM clock pin 0.5 to 0.8 ns before the registers around it.
Fanout is at most 8 on every net, clocks included.

Each SRAM clock leaf is placed in the channel in front of the macro's pins,
just beyond the read-register fence, so that its wire stays short. The test
clocks are balanced too. Each enters from its own port on the south edge, so
the flow delays the earlier ones at the multiplexers' test inputs (the sample
multiplexer's included) until the mean arrivals behind the five multiplexers
agree within 0.06 ns in capture mode. This keeps the full 5 ns between the
staggered edges of two groups, and keeps the sample registers of group 0 in
step with its core registers. Functional mode does not see these delays.

The routed repair times the layout on its own extraction, with the
technology LEF's cut resistances as sign-off takes them. A register whose
setup stays within 0.05 ns of a miss after the repair gets its clock one
buffer later (about 0.12 ns) where the paths it launches keep 0.05 ns after
the delay, and the hold repair runs after that. In release 2.0.2 no register
ended within the margin, so none is delayed.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

The hold repair inserts buffers and delay cells named ``hold<N>``. ``make
hold-classes`` follows each one forward, through further hold cells and any
other logic, to the timing endpoints that it reaches, and classes it by them.
A cell whose endpoints fall in several classes counts in the first of them in
the table. A register's group is the scan group whose test clock reaches it,
so the sample side belongs to group 0. A data endpoint is in the same group
when every register in its fan-in belongs to its own group. The class
therefore names the registers that can launch into the endpoint, not the path
that needed the delay.

The figures come from the final layout of ``make signoff`` at commit 6c83ca4
in a clean checkout. The share is of the standard-cell area without fill,
decap and taps (964,415 um2), the same base as the own check ``hold_area`` with its bar of
10%.

============================  ===============================================  =====  ========  ======
Class                         Endpoint                                         Cells  Area um2  Share
============================  ===============================================  =====  ========  ======
SRAM input                    Any input pin of a macro                         525    5,778.9   0.599%
Scan shift within a group     ``SCD`` after a flip-flop of its group           0      0         0%
Scan shift at a lockup latch  A lockup latch's ``D``, or the ``SCD`` after it  0      0         0%
Scan shift across groups      ``SCD`` after a flip-flop of another group       0      0         0%
Data, same group              ``D`` with its whole fan-in in its group         6      43.5      0.005%
Data, other group             ``D`` with fan-in from another group             0      0         0%
Output port                   An output port                                   0      0         0%
Other                         Reset, scan enable, gate enable or latch ``D``   0      0         0%
Total                                                                          531    5,822.4   0.604%
============================  ===============================================  =====  ========  ======

Of the SRAM cells, 491 sit on data inputs, 22 on address inputs and 12 on mask
inputs. They serve F0 to F5 (173), C0 to C2 (146), A0 to A3 (86), X (63), W1
(43) and W0 (14), and 22 of them also reach a flip-flop's ``D`` or ``SCD``. All
6 data cells feed first stages of the input unit's synchronizers from its
sample side. Both sides shift and capture on ``test_clk0``, so these paths lie
within one group, although in functional mode they cross from ``sample_clk``
to ``core_clk``. Before the test clocks were balanced (c0adf03), the sample
registers ran 0.7 ns ahead of group 0's core registers in capture mode, and
these paths took 33 cells.

``make hold-classes-test`` shows that the report stops when the hold cells are
renamed, when one drives nothing or also drives a gate whose output goes
nowhere, when the finish stage's area report counts another number of hold
cells, and when the database is missing or cut short.

Spare cells
~~~~~~~~~~~

Spare cells are placed for later metal-only changes. They are grouped in
clusters near the points of a square grid 200 um apart, centred on the core
(12 columns by 7 lines). Each cluster holds the cells below on two rows and is
fixed where it lands, so that detailed placement moves the other cells out of
its way rather than the spares.

================  =====  =========  ===============================================
Cell              Count  Area um2   Inputs
================  =====  =========  ===============================================
sg13g2_sdfrbpq_1  1      63.50      D low, RESET_B high, SCD and SCE in the chain,
                                    CLK on its group's clock
sg13g2_mux2_1     1      18.14      low
sg13g2_nand2_1    2      14.52      low
sg13g2_nor2_1     2      14.52      low
sg13g2_inv_1      2      10.89      low
sg13g2_a21oi_1    1      9.07       low
sg13g2_tiehi      1      7.26
sg13g2_tielo      1      7.26
Cluster           11     145.15
================  =====  =========  ===============================================

A cluster is placed at the legal position nearest its grid point, on rows
that hold both of its rows and within 100 um of the point in each direction,
clear of placement blockages (the channel mouths and column ends), the
read-register fences and the macros with their 10 um halos. A grid point that
falls on a macro therefore takes the nearest channel, and a point with no room
within reach gets no cluster. The spares are named
``spare_<cluster>_<kind>_<index>`` (for example ``spare_17_nand2_1``), every
input except the flip-flop's scan and clock pins is tied to the cluster's own
tie cells, and the outputs are left open. The gates and ties are marked
don't-touch, so the repairs neither buffer their tie nets nor remove them.

The count follows from the standard-cell area of the floorplan, the 2,139,412
um2 of rows left after the macros and halos, of which about 0.5% (10,700 um2)
is set aside. 82 of the 84 grid points find room, and at 145.15 um2 a cluster
they take 11,902.5 um2, 0.56% of the rows, which adds 0.31 points to the
utilization at the floorplan. The floorplan's cells and the spares together
are held to the 56.5% bar of the fixed outline (the 56% target within half a
point), so the spares fit only while the synthesized cells leave that room.
The stitching stage's log gives the count, the area and the share of the rows
(``spare cells:``).

Every spare flip-flop is a scan flip-flop in a chain. It joins the scan group
that most of the 16 nearest flip-flops belong to, takes that group's clock from
its multiplexer output before the clock tree is built, so that the group's tree
reaches it, and is stitched by location with the group's other flip-flops. The
chains stay within one flip-flop of each other. A spare flip-flop's reset is
tied inactive rather than to the group's reset, so the spare adds no load and
no recovery or removal path to the reset tree while it is unused, and a change
that puts it to use connects ``RESET_B`` to the reset it needs. A spare
flip-flop captures its tied ``D`` (0) in capture mode.

The final netlist proof lets off the cells named ``spare_*``. Before the proof
their outputs must be open or drive only inputs of other spares, and a spare
flip-flop's ``Q`` may reach only the next scan input of its chain. The
utilization step of the own sign-off reports the utilization with and
without the spares, and holds the floorplan's cells plus the spares to the
same 56% bar as the floorplan alone.

Metal-only change (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added the two status fields of the interface document (Output
packets) to release 1.1's routed layout with spare cells and wires alone, at
commit a790051. Its patch, status logic, tap and rewire tables and sign-off
configurations stay at that commit, and ``make release-1.2`` rebuilds and
signs it off from there. The fields are now part of the RTL, the model and the
cases, so release 2.0 lays them out as ordinary logic. The scripts of the
change stage stay in ``eco/`` for a later change of a frozen layout. Their
steps are below.

#. The new logic, one module, names the frozen netlist's signals that it reads
   and drives (a tap table). Synthesis maps it onto the five spare gate kinds.
#. Frozen inputs that the change ties to a constant or redrives stand in a
   rewire table.
#. A probe route marks the spare pins that the router can reach with every
   frozen net held, and the nets whose wire passes within 1.5 um of each pin.
   A tapped net may not enter a pin under its own wire, because the router
   redraws that wire to reach it.
#. The binding puts each mapped cell on a free spare of its kind, or on
   another kind wired to the same function (a NOR on an AND-OR-invert with
   both AND inputs joined, an inverter on a NAND or NOR with its inputs
   joined, an OR on the multiplexer and an inverter). New registers take
   spare flip-flops of their logic's clock group, so that the test modes time
   their paths within one test clock. An anneal over at most 10 clusters
   weighs the wire length against a slow-corner delay estimate of every new
   path and of the frozen paths through each tapped net. A register's
   ``RESET_B`` joins the nearest core reset net with room for a load and
   enough recovery slack.
#. The changed nets are routed on Metal2 to Metal4, the tapped nets first, in
   a session where every other net, clock nets included, is held as special
   wiring. The router cures antennas with wire alone. Every shape of a tapped
   net's old wire must still be drawn, or the stage fails.
#. The routes are spliced into the frozen DEF, the layout is checked for DRC
   and antennas, the parasitics are extracted with OpenROAD as sign-off
   extracts them, and the stage times every mode and corner on them. The GDS
   is merged and filled as for the frozen release.

A change adds, removes, moves and resizes no cell, and Via4 and every layer
above it keep the frozen shapes. Its own sign-off configuration holds the
same locked limits, a frozen table on the frozen final DEF, and a
``nets_rerouted`` goal at the count of changed nets that the binding fixes.
The binding step fails when the two differ.

Speed grade at 160 MHz (release 2.0)
------------------------------------

Release 2.0 is release 1.2's function at a core clock of 6.25 ns at the slow
corner, laid out anew from the RTL in release 1.1's outline (2,469.12 x
1,644.30 um), with every pin in its place and order, the same power taps and
the same grid, so that it replaces release 1.2 in the chip's floorplan. The
sample clock, the four test clocks at 50 MHz with edges 5 ns apart, the
uncertainties (0.21 ns setup, 50 ps hold), the port budgets (9.0 ns, 2.5 ns
and 10 ns in the test modes), two lanes, the 16 macros, the scan groups and
chains, the clock gates and the spare cells stay. The crossing FIFO's bound,
the reset bound and the scan end bounds follow the core period to 6.25 ns.
7.14 ns stays the longest period that the locked limits allow, and the main
configuration holds a goal of its own on ``period_ns`` at 6.25 ns.

Placement fixes every signal pin where release 1.1 has it, from a pin table
written from release 1.1's final DEF (``make pin-table``, ``flow/pin_places.csv``),
after a first global placement with the pins free. ``make pin-compare``
compares the outline, every pin's layer, shape and place, the pin order along
each edge, the power taps and the supply shapes on Metal5 and TopMetal1 of
the final layout with release 1.1's, and ``make signoff`` runs it.

The changes from release 1.2 are two.

- Every lane request into the a-posteriori and extrinsic stores is
  registered inside the store (Unit boundaries), because in ``capture`` a path
  from one scan group to the next has 5 ns and release 1.1's worst capture
  path ran from a lane straight into an a-posteriori ``B_MEN``.
- Placement moves each macro's read registers across the channel to the pin
  that drives them, since the channel's fence alone left some of them up to
  690 um from their pin, where the read path lost 0.3 ns at 6.25 ns.

The metric recursions, the rotators and the decoder are unchanged: the
trial at 6.25 ns closed them by synthesis and sizing at the new period. The
result stream needs no change either, because ``m_axis_tready`` only decides
whether the output register takes its next word.

The starting utilization stays 56% within half a point with the spares, on
the fixed core of 3,883,506 um2, which leaves about 17,900 um2 of synthesized
cells over release 1.1. The power target is the energy per frame on the
sustained workload, at most 5% over release 1.2's 4.84 uJ (71.62 mW for
9,455 cycles at 140 MHz), so at most 5.08 uJ, taken as the sign-off power
times the power window over the frames in it. The core waits for input on
that workload, so the power itself is an input-bound average. Idle power,
the gated share of the flip-flops, hold cells and drop keep their targets.

Density fill
------------

The kit asks for a global density of 35% to 55% of Activ, at least 15% of
GatPoly, 35% to 60% of each metal from Metal1 to Metal5 and 25% to 70% of
TopMetal1 and TopMetal2, and for 25% to 65% of Activ and 25% to 75% of each
of Metal1 to Metal5 in every window of 800 x 800 um. The routed block alone
reaches only the GatPoly figure, so ``make final`` fills the merged GDS
(``flow/fill.py``). Each layer gets squares on a fixed grid from the die's
corner, wherever a square keeps its distances:

=========  ===============================  ==========================  ==============
Layer      Squares (side at pitch, um)      Kept from                   Over macros
=========  ===============================  ==========================  ==============
Activ      1.0 at 1.42                      Activ 0.43, GatPoly and     no
                                            Cont 1.11, NWell 1.01 um
Metal1     1.6 at 2.02, then 1.0 at 1.42    Metal1 0.45 um              no
Metal2     1.6 at 2.02, then 1.0 at 1.42    Metal2 0.45 um              no
           twice, the second shifted
Metal3     1.6 at 2.02, then 1.0 at 1.42    Metal3 0.5 um               no
Metal4     1.6 at 2.02, then 1.0 at 1.42    Metal4 0.5 um               no
Metal5     1.6 at 2.2                       Metal5 0.8 um               yes
TopMetal1  6.0 at 9.0                       TopMetal1 3.5 um            yes
=========  ===============================  ==========================  ==============

.. image:: layout_fill.png
   :width: 600
   :alt: Metal2 to Metal4 wires and their fill squares in a 60 x 40 um window

Each later pass fills the gaps that the one before left, 0.42 um from its
squares (3 um on TopMetal1). The SRAM macros hold their own Activ and
Metal1 to Metal4, so fill keeps 1 um from their outlines there, because
their shapes reach the outline. Every square stays 2 um inside the die. TopMetal2 belongs to the chip, which routes and
fills it over the block, so the block draws none and the global rule TM2.c
cannot pass on the block alone (integration notes, Density fill).

Two sign-off configurations read the same filled GDS. The main
configuration checks it with the kit's main and extra DRC rules, as for a
block, and without the density rules. The density configuration
(``signoff/organza_icr_density.toml``) includes the same block settings,
adds the kit's density rules and runs only the drc check. TM2.c stays open
there alone, under a pending row that names the density configuration. The
density step of ``make signoff`` prints every density rule with its figure
and fails when any other density rule fails, so the layers that the block
fills stay checked at every release. ``make density-test`` removes the
Metal3 fill from a copy of the GDS, and the step must then fail M3.j.

In release 1.0.1 the main configuration still held the density rules. On
its final GDS, which is the release 1.0 layout with this fill, they gave:

=========  ==============  ===========  =======
Layer      Without fill    With fill    Rule
=========  ==============  ===========  =======
Activ      31.98%          37.05%       35-55%
GatPoly    20.48%          20.48%       >= 15%
Metal1     26.90%          39.40%       35-60%
Metal2     18.28%          35.69%       35-60%
Metal3     20.96%          37.37%       35-60%
Metal4     20.57%          41.18%       35-60%
Metal5     17.70%          36.28%       35-60%
TopMetal1  16.61%          35.00%       25-70%
TopMetal2  0%              0%           25-70%
=========  ==============  ===========  =======

Without fill, the rules AFil.g, M1.j to M5.j, TM1.c and TM2.c failed, and
74 windows of Metal1 to Metal5 were under 25%. With it, only TM2.c fails.
The fill is not part of the extracted parasitics, because extraction reads
the DEF. Signal metal keeps 0.45 to 0.8 um from the fill to limit the
coupling that timing does not see.

Power grid
----------

Supply enters from the chip's TopMetal2 rails along the north and south edges,
at five taps per rail on each edge. The grid has Metal1 rails, TopMetal1 straps
running north to south with a wide strap under each tap, and Metal5 straps
running east to west that also cross every macro's supply pins. Signals route
on Metal1 to Metal5 only.

The limit is 2% static drop per rail at 1.25 times each mode's power. Drop
scales with current, so the limit at the measured power is 2% / 1.25 = 1.6%.
Functional power comes from the sustained four-pass workload with both signals
at full strength, and shift power from a shift simulation of the final netlist
with random fill. Activity windows may be chosen by sampling cycles across like
units (the two lanes, the sixteen row units, the macros), as described in the
paper on cluster-based statistical sampling for system power estimation,
Section 3.

Activity windows
~~~~~~~~~~~~~~~~

The functional drop is judged twice: over the whole workload, and over the
stretch with the highest power, which the workload average hides. The stretch
is found by the method of the paper "Cluster-based statistical sampling for
system power estimation" (Section 3, mix-and-stratify).

``make power-sampling`` runs the workload (``case=sustained,duty=100``)
on the RTL and counts the bit toggles of 37 units in every core cycle. The
zero-delay power of a unit in a cycle is its power in the main sign-off
report (the sum of its instances) times its toggles in that cycle over its
mean toggles per cycle in the sign-off's activity window.

The clock subtree of each clock gate is counted with the gate's unit. It is
traced in the final netlist from the gate's ``GCLK`` net through the buffers
and inverters that the tree builder placed, down to the register clock pins,
and holds the gate cell and those buffers and inverters. Its power in a cycle
is its sign-off power times the toggles of the gated clock (the gate's
``GCLK`` in the value dump) in that cycle over their mean in the activity
window, so it follows the gate's enable rather than the unit's data toggles.
The tracing fails on a gate without an output net, a gate or buffer that
drives nothing, a subtree that reaches no clock pin and any netlist statement
it cannot parse. The 19.04 mW left outside the units and subtrees (the ungated
clock trunk, the group multiplexers and top-level cells) is taken as constant.
On the release 1.1 layout the 122 gates' subtrees hold 6.71 mW (0.98 mW under
the 25 gates of release 1.0.1):

==================  =====  =====  ============  =================
Unit                Gates  Cells  From outside  From unit toggles
==================  =====  =====  ============  =================
Lane 0              39     465    2.574 mW      0.097 mW
Lane 1              40     447    2.394 mW      0.098 mW
Decoder             2      394    1.064 mW      0.007 mW
Input               23     198    0.067 mW      0.038 mW
Frame store         6      93     0.105 mW      0.021 mW
Output              4      63     0.002 mW      0.008 mW
A-posteriori store  6      56     0.179 mW      0.024 mW
Gain estimator      1      41     0.009 mW      0.002 mW
Extrinsic store     1      15     0.018 mW      0.004 mW
==================  =====  =====  ============  =================

The clock-pin power of a gated register stays in its unit and follows the
unit's data toggles, not its gated clock. With about 94% of the flip-flops
behind a gate, the phases in which the gates are open are therefore read
somewhat low and those in which they are closed somewhat high.

Like units form one cluster:

==========  =====================================================  =======
Cluster     Units                                                  Modules
==========  =====================================================  =======
Lanes       ``u_lane0`` and ``u_lane1`` with their regenerators    2
Row units   ``u_decoder.g_row[0]`` to ``[15]``                     16
Macros      F0 to F5, X and A0 to A3                               11
Others      Input, frame store, extrinsic store, gain estimator,   1 each
            decoder, a-posteriori store, sequencer and output
            logic
==========  =====================================================  =======

Each cycle is given the phase of the pass sequencer: interferer detection,
desired detection, decoding, output (result words while no pass runs), or
idle. For each phase and cluster, the cycle-module units are scaled by the
cluster's module count, sorted by their zero-delay power, cut into 30 equal
strata and sampled one per stratum. The bound is 2.576 standard errors (99%
confidence), with the variance taken from neighbouring strata in pairs. The
model's mean over the bench's busy window is 71.60 mW, equal to the main
sign-off run's 71.60 mW within 0.01%, and the script fails if the two differ
by more than 2%. The figures in this section come from ``make power-sampling``
at commit 6207bbc on the layout of the release 1.1 candidate (03d2af0), with
the final netlist and the main sign-off report (SIGNOFF PASS) of that layout
(the power sampling record). The last column gives the full log of release
1.0.1 (commit 59370d9), before clock gating.

====================  ======  ==========  =========  ======  =====  =============
Phase                 Cycles  Full log    Sampled    Bound   Units  Release 1.0.1
                                                             drawn  full log
====================  ======  ==========  =========  ======  =====  =============
Interferer detection  21,633  69.52 mW    69.63 mW   1.57    330    84.57 mW
Desired detection     22,210  77.20 mW    77.41 mW   1.62    330    90.38 mW
Decoding              12,720  65.82 mW    66.32 mW   0.90    330    76.90 mW
Output                36      23.68 mW    23.21 mW   0.13    330    52.05 mW
Idle                  107     32.16 mW    31.84 mW   0.79    330    67.70 mW
====================  ======  ==========  =========  ======  =====  =============

The output estimate lies 0.47 mW from the full log, outside its bound, because
its 36 cycles give strata of fewer than two units in the small clusters. In
the sustained workload the core never waits, so output and idle cycles are
few. Its idle cycles lie at the ends of frames, not in a wait, and the model
holds the power outside the units and subtrees constant, so the idle row does
not give the block's idle power (see Clock gating and power). For
comparison, simple random sampling of whole cycles would need 83 cycles for
the desired detection at 5% error and 99% confidence.

The desired detection is the highest phase, with and without clock gating.
Both lanes detect in it, as in the interferer detection, but with the
interferer cancelled and both gains applied. Its stretches of passes 2 to 4
lie at 78.1 to 80.4 mW, and the bench marks the desired detection of pass 2 of
frame 2 with ``FIGURE peak_from_ns`` and ``peak_to_ns`` (930 cycles, 80.03 mW
in the model). The configuration variant ``signoff/organza_icr_peak.toml``
signs off power and drop over that window. On the release 1.1 layout it gave
81.98 mW and a drop of 0.471% on VSS (0.399% on VDD), against 1.6% (92.34 mW,
0.580% and 0.450% in the release 1.0 run), and ``make signoff`` runs it as
the own step ``signoff_peak``. The window lies in the highest phase but is
not its hottest stretch: the same pass of frames 1 and 3 lies 0.6 mW higher in
the model, and a sliding mean over 930 cycles finds 82.18 mW, 2.7% above the
window. The power sampling record also gives the same method's figures on the
closure run's earlier workload and on release 1.0.1.

The shift variant's window spans the last 1,500 shifts of random data, once
the chains are full, which is one phase of uniform activity. Its per-cycle activity was not logged,
because the scan chains exist only in the netlist, so it is not shown that no
shorter stretch of it is higher.

The power check takes its activity from a run without cell delays, so it
leaves glitches out. ``make glitch-ratio`` measures them on sampled stretches,
as the paper corrects its zero-delay estimate. It writes an SDF of the final
layout at the typical corner from the power check's own parasitics, runs the
sustained workload on the final netlist with those delays and without, and
counts each net's toggles over the same six stretches of 930 core cycles (the
desired detection of pass 2 in frames 1 to 3, and half a frame before each).
On the gated layout the timed run takes its first input packet one sample
period later, so its workload lags by 3 core cycles. Its stretches are moved
by as much (``GLITCH_TIMED_LAG_CYCLES``), and the script fails unless the
bench's times of the two runs differ by that lag within 2.5 ns.

Toggles are weighted by wire and load pin capacitance, each unit in each
stretch is one sample, and the bound is 99%. Both runs ended with BENCH PASS.
The figures below come from ``make glitch-ratio`` at commit 74bf129 on the
release 1.1 layout (03d2af0) and its sign-off reports, main and peak variant
(the glitch ratio record, which also holds the release 1.0 run).

========================  ===========  ===========
Figure                    Release 1.0  Release 1.1
========================  ===========  ===========
Ratio, total (bound)      1.1911       1.2292
                          (0.0039)     (0.0072)
Ratio, lanes              1.2465       1.2919
Ratio, row units          1.0335       1.0314
Ratio, other units        1.0189       1.0354
Main, sign-off power      85.07 mW     71.60 mW
Main, at the bound        101.66 mW    88.52 mW
Main, drop on VSS         0.647%       0.460%
Peak, sign-off power      92.34 mW     81.98 mW
Peak, at the bound        110.64 mW    101.43 mW
Peak, drop on VSS         0.695%       0.582%
========================  ===========  ===========

The ratio is applied to the whole dynamic power of each report, with the bound
added, and the drop is scaled with it. Every drop stays below 1.6%. Clock,
register and macro power hardly glitch, so these figures are high. On the
switching power alone the ratio gives 76.15 mW (main) and 86.95 mW (peak) on
release 1.1. Note that the main figure with glitches (88.01 mW, 88.52 mW at
the bound) lies above the functional power target of 76.5 mW, which the
sign-off's 71.60 mW meets.
