Settling of scan_en and test_mode
=================================

Every timing mode holds ``scan_en`` and ``test_mode`` constant by case
analysis, so sign-off timing never timed the ``scan_en`` tree to the 8,191
scan multiplexers, the 25 clock-gate test enables and the SRAM wrappers'
enable holds, nor the ``test_mode`` tree to the clock multiplexers and reset
bypasses. The specification asks the tester to wait 20 ns after a change of
either port. This run measured the settling on the release layout with the
new own step ``scan_enable_settling``.

Inputs and command
------------------

The layout is the release layout of 21ed8b6 (``final.def``, SHA-256
``25614c6d...d382a``), and the parasitics are the slow-corner SPEF that the
release run's sign-off extracted (``slow_1p08V_125C.spef``, SHA-256
``42cc3ba6...a9f65``), with that run's corrected copies of the two
single-port macros' Liberty views. Both were passed as make variables from
their own folders, written here as RELEASE_BUILD (the release run's build
folder) and RELEASE_SIGNOFF (its sign-off output folder)::

   make scan-enable-settling SETTLING_DEF=RELEASE_BUILD/organza_icr/layout/final.def \
     SETTLING_SIGNOFF=RELEASE_SIGNOFF/organza_icr

The step took 3 to 4 s. The derates (late 1.05, early 0.95), the driving
cell ``sg13g2_buf_4`` and the 0.020 pF port load came from the constraints of
every mode.
The layout tool printed::

   settling: 6 lines applied from flow/constraints/common.tcl
   settling: 236 drivers without parasitics in the layout
   settling: 97574 pin arrivals written
   settling: scan_en reaches 11244 pins in the netlist, 11243 timed, 8272 endpoints
   settling: test_mode reaches 22637 pins in the netlist, 22636 timed, 16406 endpoints
   own scan_enable_settling: PASS, scan_en 8.486 ns at u_frame_store.gen_macro[0].read_value[4]$_DFF_PP0_/SCE; test_mode 5.630 ns at u_decoder.g_row[3].row.min_first[2]$_DFFE_PP0P_/RESET_B, limit 20 ns, late derate 1.05

The 236 drivers without parasitics are unused SRAM data outputs
(``A_DOUT`` and ``B_DOUT``), none of them in either cone. Every pin of each
port's netlist fan-out has an arrival, and no arrival lies outside it (the
port itself is the one pin not counted as timed).

Results
-------

A pin counts as settled at its late arrival plus its slew. The limit is 20 ns.

=========  ====  ==========  =========  ==========  =======  ==========  =========================================================
Port       Edge  Input pins  Endpoints  Arrival ns  Slew ns  Settled ns  Last pin to settle
=========  ====  ==========  =========  ==========  =======  ==========  =========================================================
scan_en    rise  9,759       8,272      8.112       0.374    8.486       ``u_frame_store.gen_macro[0].read_value[4]$_DFF_PP0_/SCE``
scan_en    fall  9,759       8,272      8.088       0.298    8.386       the same
test_mode  rise  19,521      16,406     5.277       0.314    5.591       ``u_decoder.g_row[3].row.min_first[2]$_DFFE_PP0P_/RESET_B``
test_mode  fall  19,521      16,406     5.316       0.314    5.630       the same
=========  ====  ==========  =========  ==========  =======  ==========  =========================================================

By class of pin, the latest settling over both edges (the report's class
names; a logic input is the input of a buffer, inverter or gate inside the
tree):

=========  ======================  =====  ==========  ================================================
Port       Class                   Pins   Settled ns  Last pin
=========  ======================  =====  ==========  ================================================
scan_en    scan mux select         8,191  8.486       ``u_frame_store.gen_macro[0].read_value[4]``
scan_en    logic input             1,487  8.042       ``rebuffer1957/A``
scan_en    clock gate test enable  25     7.468       ``u_input.fifo.gen_entry[15].entry_gate``
scan_en    SRAM input              55     6.601       ``u_lane0.window_store.macro/A_REN``
test_mode  register reset          8,189  5.630       ``u_decoder.g_row[3].row.min_first[2]``
test_mode  logic input             3,085  5.168       ``rebuffer8396/A``
test_mode  register clock          8,191  3.009       ``u_frame_store.gen_macro[5].read_value[14]``
test_mode  latch enable            3      2.807       ``scan_lockup_0_0/GATE_N``
test_mode  clock gate clock        25     2.753       ``u_frame_store.gen_macro[5].hold_gate``
test_mode  SRAM clock              23     2.259       ``u_frame_store.gen_macro[0].macro.macro/A_CLK``
test_mode  clock mux select        5      1.569       ``u_clock_group0.mux/S``
=========  ======================  =====  ==========  ================================================

The antenna diode on ``scan_en`` is its one other pin. The largest slew in
the ``scan_en`` cone is 1.624 ns (rising, at ``rebuffer1730/A`` and at the
scan multiplexer selects of frame-store read registers on the same net), and
in the ``test_mode`` cone 0.582 ns at the clock multiplexer select
``u_clock_group0.mux/S``.

Both ports settle well inside the wait, with 11.5 ns left for ``scan_en``
and 14.3 ns for ``test_mode``.

Checks of the check
-------------------

``make scan-enable-settling-test`` on the same inputs ended with
``settling test: 14 of 14 as expected``. With the limit cut to 0.5 ns the step
failed with 9,754 of the 9,759 ``scan_en`` pins and 19,514 of the 19,521
``test_mode`` pins over the limit. It also failed on a missing SPEF, a
missing port, the SPEF without the ``scan_en`` net (``1 drivers in the
scan_en cone without parasitics, such as scan_en``), constraints without the
late derate, and on table copies with one edge or every pin removed, an
unparsed row or arrival, no end line, an added unannotated driver, a cone pin
without an arrival, and one pin at 19.9 ns with a 0.3 ns slew, which only the
slew takes over the limit. ``make margins-test`` passed with the report given,
refusing a missing report, a missing edge row and an unparsed arrival.

The same script run by OpenROAD's own timer on the same inputs gave the same
97,574 pin arrivals, with arrivals within 3.1 ps and slews within 3.5 ps of
the layout tool's.

A layout-tool session on the same inputs, with ``set_case_analysis 0`` on
``scan_en`` as every timing mode sets it, gave a slew of 0.19 ns at
``rebuffer1730/A`` (1.62 ns with the port free). Held constant, the tree gets
no real edge, so the sign-off command's slew check does not see the tree
switch. The 1.62 ns is below the cells' 2.51 ns transition limit, but the
settling step does not judge slews against that limit.

What was not checked
--------------------

- The full ``make signoff`` with the new step, and ``make handoff`` with the
  settling table in the chain description, were not run. The chain
  description was written once by ``flow/handoff_chains.py`` from the release
  hand-off's ``chains.txt`` and ``final.v`` with this report. It refused a
  report whose limit differed from the protocol's wait, and left the figures
  out, saying why, when given another layout's DEF.
- The tester's own delay and edge to the block's pins are not modelled. The
  port is driven by the constraints' driving cell from an ideal edge.
- Glitches on the clock multiplexers' outputs while ``test_mode`` changes
  with the clocks stopped are not looked for.
- Only the slow corner was timed. The settling time is a latest-arrival
  figure, so the faster corners settle sooner.
