A-posteriori store capture-mode run record
==========================================

These runs took the RTL before and after the change to the a-posteriori
store's lane write port through ``make place`` (synthesis, floorplan, scan,
power grid, global placement, stitching and detailed placement with setup
repair, on 4 threads), each in a tree of its own made from the commit. The
placed design was then timed in functional, capture and shift mode at the
slow corner, with ideal clocks and wires estimated from the placement, in
sessions of their own that read the saved placement and the committed
constraints. ``make congestion`` gave the overflow.

The cause
---------

In capture mode the scan groups capture 5 ns apart, so lane 1 (group 2) has
5 ns less the 0.21 ns uncertainty to reach the a-posteriori macros (group 3).
The store compared the lane's read word with its write word in the same cycle,
held a write that met the read for one cycle, and chose per macro between the
held write and the new one. The lane's read word, write word and write data
therefore passed the comparison, the held-or-new choice and the per-macro
AND-OR before they reached ``B_MEN``, ``B_ADDR`` and ``B_DIN``. On the RTL of
82d3f8a the worst path had seven gates after the lane's register::

   u_lane1.app_read_bit[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   10.669
   _038983_/Y (sg13g2_nor4_1)                              11.839
   _039051_/Y (sg13g2_a21oi_1)                             13.159
   rebuffer6268/Y (sg13g2_inv_1), 0.154 pF, 0.97 ns slew   13.959
   u_app.g_macro[0].macro.macro/B_MEN                      14.262   -0.092 (VIOLATED)

The fix
-------

The store now registers the lane write requests (valid, bit and value) at its
input. Each macro's write port takes the held write or the registered request,
so its address, data and mask come from the store's own registers. A
registered write reaches the macro one cycle later than before, together with
the lane's next read, and the same-word check compares it with that read, the
one on port A in the same cycle. The read address still passes from the lane's
register through the AND-OR to port A, because a register there would return
the lane's read after 4 cycles instead of the 3 that the lane expects. The
hold register loads on every request, which is safe because a waiting write
never has a request behind it (an assertion checks this), so only the held
flag waits for the comparison.

A lane write now lands 2 cycles after the lane's output register, or 3 when it
waits. The lanes raise ``done`` 5 cycles after their last write (a copy of the
detector unit test measured it in all 13 detections that wrote the store). An
assertion in the store fails if a lane write is still pending when the decoder
or the output unit uses the store.

The decoder unit test's traffic now reads the bit written 33 cycles earlier,
so that a registered write meets the next read of its word. In each load with
traffic 9 writes of each lane wait, and the test fails if none does. A copy of
the test with the former 32-bit pattern failed on that check, and a copy that
read through the output port in a pause of the traffic failed on the new
assertion.

Results
-------

===========================  =======  ========  ========  ===========  ===========  ==========  =======  ======  =======  ===============
Run                          Commit   Func WNS  Func TNS  Capture WNS  Capture TNS  Shift WNS   Hold     Cells   Area     Overflow
                                      ns        ns        ns           ns           ns          ns               um2      tracks, edges
===========================  =======  ========  ========  ===========  ===========  ==========  =======  ======  =======  ===============
Before                       82d3f8a  +0.816    0         -0.092       -0.283       +1.094      -0.630   54,775  933,893  595, 483
Input register               a589a64  +0.760    0         +0.111       0            +0.230      -0.643   54,583  935,171  214, 190
Held write loads on request  39afd6d  +0.872    0         -0.251       -0.508       -0.016      -0.645   54,556  931,488  837, 648
===========================  =======  ========  ========  ===========  ===========  ==========  =======  ======  =======  ===============

Hold is with ideal clocks, at the SRAM data inputs in every run. Area is
standard-cell area. The worst capture-mode paths from lane 1 into the store:

=====================================  =======  =======  =======
Path (capture mode, slack in ns)       82d3f8a  a589a64  39afd6d
=====================================  =======  =======  =======
``app_read_bit`` to ``B_MEN``          -0.092   +0.111   -0.251
Lane write to ``B_DIN``                +0.186   no path  no path
Lane write to ``B_ADDR``, ``B_BM``     +1.408   no path  no path
``app_read_bit`` to ``A_MEN``          +1.330   +1.301   +1.073
``app_read_bit`` to ``A_ADDR``         +1.359   +1.472   +0.444
Lane 1 to the store's registers        +1.09    +0.32    +0.98
=====================================  =======  =======  =======

The comparison still lies between the lane's read register and ``B_MEN``, now
with six gates instead of seven, the wrapper's scan gate included. Most of the
path is wire on small cells, sized for functional mode, where every path to
``B_MEN`` has 1.70 ns or more. On 39afd6d::

   u_lane1.app_read_bit[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   10.346
   rebuffer9114/X (sg13g2_buf_1), 0.155 pF, 0.98 ns slew    11.113
   rebuffer4556/Y (sg13g2_inv_1)                            11.759
   _038907_/Y (sg13g2_xnor2_1)                              12.020
   _038914_/Y (sg13g2_nand2b_1)                             12.773
   _039112_/Y (sg13g2_a221oi_1)                             13.542
   rebuffer6457/X (sg13g2_buf_2), 0.136 pF                  14.157
   u_app.g_macro[1].macro.macro/B_MEN                       14.446   -0.251 (VIOLATED)

The change of 39afd6d does not touch this path. The placement moved it by
0.36 ns between the two netlists, so it met at a589a64 and missed at 39afd6d.

A trial on a copy of the 39afd6d placement repaired setup in capture mode with
sizing up and buffering only (``repair_timing -setup -skip_size_down
-skip_buffer_removal -skip_pin_swap``, then ``detailed_placement``). It reached
+0.815 ns in capture mode with functional mode unchanged at +0.872 ns, by
sizing up 856 cells and adding 18 buffers (+4,576 um2). The trial was not added
to the flow.

Checks
------

- Decoder unit test: 3 passed, 0 failed. Detector unit test: 0 failed.
- Sign-off of the lock, design, bench and mutants: no check failed, on the
  working tree and on a tree made from 39afd6d (where the lock does not
  apply). The surviving mutants lie outside the store, and the same 8
  survived a sign-off run on the RTL before the change.
- The sign-off bench is built without assertions. The nine bench runs were
  therefore also built with assertions on 39afd6d and all passed. In the
  workload run 324 writes of lane 0 and 306 of lane 1 waited for a read of
  their word, a path that the bench did not reach before the change.

Not checked
-----------

- Capture mode still fails on 39afd6d by 0.251 ns. The write enable keeps the
  same-word comparison after the lane's read register, which is more than the
  single level of selection that the unit boundaries allow. It can only leave
  that path if the lane sends its read word a cycle earlier, which changes the
  lane's read timing. Until then the flow needs a capture-mode repair that
  only sizes up and buffers, as the trial shows.
- The frame store's path from ``lane_select`` to lane 0's ``samples_in``
  (group 0 to group 1) moved from +1.270 ns to +0.230 ns and -0.016 ns in
  capture and shift mode, with placement alone.
- The outline follows the synthesized area. It was 2,469.60 x 1,648.08 um
  before and 2,469.12 x 1,644.30 um at 39afd6d, which moves the north supply
  taps.
- Routing, the clock tree and the fast corner were not run.
