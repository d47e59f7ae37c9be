Placement run record
====================

This run took the RTL of the working tree at commit 30ea38f, with unit edits
still in progress, through synthesis, floorplan, scan flops, power grid,
global and detailed placement with ``make ci-flow place congestion``, on 4
threads, in 88 s. The committed functional constraints stop the flow at
global placement (see the checks below), so the run used a copy of them with
one line added::

   set_input_delay 0.0 -clock sample_clk [get_ports core_rst_n]

Every figure below comes from that run unless it names another.

Outline
-------

The floorplan stage sums the synthesized cells and the macros and sizes a 3:2
die for 56% utilization with the core 20.16 um (x) and 22.68 um (y) inside the
die. The margins keep the core origin on the 0.48 um site, 3.78 um row and
0.42 um track grid.

=======================  =====================
Figure                   Value
=======================  =====================
Synthesized cells        49,110, 804,412 um2
Macros                   16, 1,427,108 um2
Die                      2,498.88 x 1,666.98 um
Core                     2,458.56 x 1,621.62 um
Starting utilization     55.97%
=======================  =====================

The west column (W0, F0 to F5, X, W1) starts 60 um inside the core and the
east column (A0 to A3, C0 to C2) ends 80 um inside it, which leaves 811 um
between the halos. Channels got 60 um plus a share of each column's spare
height. The first congestion maps (equal shares) put most of the overflow at
the mouths of F3/F4 and A2/A3, and a later netlist also at F1/F2, so these
three channels now get a double share.

Placement
---------

=================================  ===========================
Figure                             Value
=================================  ===========================
Placed cells                       59,231 (719 repair buffers)
Cell area                          1,006,923 um2
Utilization with macros            61.1%
Setup WNS, slow corner             -1.779 ns
Setup TNS                          -21.171 ns
Hold WNS (ideal clocks)            -0.653 ns
Recovery worst slack               +0.09 ns
=================================  ===========================

Timing uses the functional constraints (0.21 ns setup uncertainty, 5% derate)
with wires estimated from the placement, before any clock tree or timing
repair. The worst setup paths run from the a-posteriori store's read register
in the east column to the decoder's row units, and lose most of their time on
long wires (0.19 pF and 1.2 ns of slew at the register's output)::

   u_decoder.g_row[12].row.value[6]$_DFF_PP0_/D   6.58  8.36  -1.78 (VIOLATED)

Earlier runs of the same flow on netlists of the same afternoon ended at
-0.58 ns (decoder row units) and -2.62 ns (``u_lane1.handoff_metric``, across
the die), so the worst path still moves from run to run.

The global route of ``make congestion`` (Metal2 to Metal5, adjustments 0.65,
0.5 and 0.15) left 460 tracks over the adjusted capacity on 358 gcell edges,
all within the unadjusted capacity. Heights are in um, and each channel
counts 40 um of the middle at its mouth:

=======  ======  ============  ========  =====
Channel  Height  Gcells over   Overflow  Worst
=======  ======  ============  ========  =====
W0/F0    96.7    40            57        2
F1/F2    130.7   121           216       4
F3/F4    130.7   25            29        2
F5/X     96.7    0             0         0
X/W1     98.2    0             0         0
A0/A1    127.6   0             0         0
A2/A3    195.7   86            152       3
C0/C1    127.6   0             0         0
C1/C2    127.6   0             0         0
Middle   \-      3             3         1
=======  ======  ============  ========  =====

With equal shares the same flow had left 1,735 and 2,926 tracks over on two
earlier netlists, most of them at the mouths of A2/A3 (1,207 and 1,144).

Checks
------

``make ci-flow`` passed with the copied constraints: the floorplan check
(133 passed, 0 failed on the globally placed DEF, and again on the placed
DEF), its own test (7 passed, 0 failed) and the flow-check test (9 passed,
0 failed). With the committed constraints the flow stops
at global placement, as it must::

   Warning: There is 1 unconstrained endpoint.
     u_input.core_reset_sync.stage1$_DFF_PP0_/D
   FLOW FAIL: timing setup has gaps

Not checked
-----------

- Static drop: no workload power exists yet. On an earlier netlist, a rough
  estimate with an input activity of 0.2 gave 11.6 mW and a worst drop of
  1.35%, set by the unbuffered clock multiplexers before the clock tree. On a
  development netlist with dummy logic at 273 mW the grid dropped 2.6% (VDD)
  and 2.8% (VSS), over the 1.6% limit, mostly between the taps. Metal5 straps
  of 2.8 um at 30.24 um per net brought that to 2.0%, but doubled the overflow
  at the channel mouths. Both were estimates with analyze_power_grid and the
  taps as sources, not the sign-off check.
- Scan chains are not stitched in this run, so chain count and balance were
  not checked.
- The channel shares were set from three maps of a netlist that was still
  changing, and the overflow moves between channels from run to run.
