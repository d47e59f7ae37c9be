First full pass run record
==========================

This run took the frozen RTL (commit 39afd6d) from synthesis to GDS with
``make final`` at commit a5a80a9, on 4 threads for placement and 8 for
routing, and then ran ``make signoff`` on the result: the sign-off command in
functional, capture and shift mode at the slow, typical and fast corners, its
shift variant for power and IR drop, and the own checks. The whole build took
4 minutes and the sign-off 28.

Outline
-------

The floorplan stage sized the die from the frozen netlist (45,781 cells of
750,046 um2 and macros of 1,427,108 um2) at 56% utilization and an aspect of
1.5, which gave 2,469.12 x 1,644.30 um. These values now stand in the flow's
settings as the fixed outline, and the floorplan stage stops if they leave
the rows and sites. The sign-off configuration's north supply taps moved to
10 um inside the fixed die's north edge (y = 1,634.30 um), where the power
grid stage places them; the own check ``power_taps`` compares the two.

Clock tree clusters
-------------------

The tree's sink clusters are now limited to 100 um across as well as to a
fanout of 8, because a register far from its cluster otherwise gets a leaf
wire of several hundred microns. With the limit the worst clock pin slew at
the slow corner was 0.114 ns after the tree and 0.142 ns routed (at an SRAM
clock pin), and the sign-off ``clocks`` and ``electrical`` checks passed. No
run without the limit was made on this RTL, so there is no before figure.

Stages
------

The flow's own timing, functional mode unless named, with extracted
parasitics from detailed routing on:

=================  ========  ============  ==========  ==========  ======  =======  =========
Stage              Setup     Setup         Hold fast   Hold        Cells   Area     Hold cells
                   slow ns   capture ns    ns          cells               um2      % of area
=================  ========  ============  ==========  ==========  ======  =======  =========
Detailed place     +0.872    n/a           -0.645      n/a         54,556  931,488  n/a
                                           (ideal)
Clock tree         +1.052    +0.850        +0.101      302         56,556  959,504  0.41
Global route       +0.838    +0.649        +0.102      410         56,858  963,521  0.51
Detailed route     +0.585    +0.310        +0.104      410         56,861  963,537  0.51
ECO                +0.586    +0.310        +0.104      623         57,075  965,123  0.67
Finish             +0.586    +0.310        +0.104      623         57,075  965,123  0.67
=================  ========  ============  ==========  ==========  ======  =======  =========

Global routing reported 999 tracks over the adjusted capacity on 626 gcell
edges, all with free tracks, and detailed routing left 0 violations. The
finish stage's checker found 0 DRC violations and 0 antenna violations.

Sign-off
--------

The first ``make signoff`` passed every check of the sign-off command except
``record``, and gave these lines::

   FAIL  signoff           verdict FAIL; 1 items missed: record:run
   FAIL  signoff_shift     power fail, ir fail; 2 items missed: power:pending/*, ir:pending/*
   FAIL  four_state_final  four-state: FAIL (FOUR STATE FAIL at 207.060 ns: unknown after reset: scan_out[7])

``record`` wants the run's main figures in ``runs/signoff.csv``, which the
sign-off command writes with ``--record``. The shift variant failed only
because its pending rows for power and IR drop no longer covered a miss. The
four-state check counted ``scan_out`` as a control output. In the final
netlist chain 7 ends on ``u_app.read_data[4]``, which loads the unwritten
SRAM word after reset, so ``scan_out[7]`` is unknown in functional mode. The
check now leaves ``scan_out`` to the scan simulation, and passed on the final
netlist. Its bad-input test (5 of 5) still fails on a netlist with the core
reset left out.

Figures of the sign-off command on this layout:

==============================================  ======================
Figure                                          Value
==============================================  ======================
Setup slack, slow, func / capture / shift       +0.553 / +0.257 / +0.257 ns
Hold slack, fast, every mode                    +0.070 ns
Placed cells, cell area                         57,075, 965,123 um2
Utilization as routed                           61.6%
Functional power (typical corner), IR drop      79.15 mW, 0.471%
Shift power, IR drop (shift variant)            46.84 mW, 0.266%
Router violations, DRC violations               0, 0
Coverage, lines and branches                    99.87%, 99.70%
Mutants caught, all and control                 27 of 30, 17 of 20
==============================================  ======================

The own checks gave a starting utilization of 56.06%, group tree means
within 75 ps (bar 143 ps), SRAM clock pins 0.596 to 0.689 ns ahead of their
registers, hold cells at 0.67% of the cell area, and a passing scan
simulation of the final netlist (8 chains, load, capture and unload with the
test clocks staggered).

Not checked
-----------

The sign-off command treats the SRAM macros as black boxes in DRC and LVS and
did not check density. Its equivalence check compared only with ``scan_en``
and ``test_mode`` low, and 159 of 29,295 compare points (``u_decoder.unsatisfied``
and others) rest on 20,000 random cycles, not on a proof. Power comes from a
simulation without cell delays, so glitch power is left out.
