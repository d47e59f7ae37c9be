Spare cells run record
======================

This run added the spare cells of the specification (section Floorplan, Spare
cells) and took the RTL of release 1.0.1 through ``make final`` with them. The
layout was built from the flow of commit 3c8e42f, and the later commits leave
its stitched database the same byte for byte. A second
``make final`` of the same RTL at commit 0a6491d, without spares, was built
beside it in another build folder and gives the before figures. It reproduced
the release layout's figures exactly.

The cause
---------

Spares that the flow does not know about break three of its rules. A spare
flip-flop outside the chains breaks the rule that every flip-flop is
scanned, and one added to a chain by hand upsets the balance of the chains.
The final netlist proof lets off only the antenna diodes, and a spare has to
be let off explicitly and shown to drive nothing. And the fixed outline leaves
17,000 um2 below the 56.5% bar of the starting utilization, so about
17,700 um2 of spares would not fit.

The proof alone would not notice a spare. An ``sg13g2_inv_1`` added to the
final netlist with its input on a functional net and its output open passed
``make equivalence`` with all 4,797 points proved, and the checker counted
only the 2 diodes as let off. A cell whose output reaches no compare point is
simply not seen, so the spares are let off by name and their outputs are
checked before the proof.

The fixes
---------

- The stitching stage places one cluster of 11 cells near each point of a
  200 um grid, on legal rows clear of the macros, halos, blockages and
  fences, and fixes it there. It does so before the chains are ordered and
  before the clock tree, so each spare flip-flop joins the group of the
  flip-flops around it, hangs on that group's clock and is stitched by
  location. The cluster is sized to about 0.5% of the rows' area.
- The proof takes the cells named ``spare_*`` off the netlist by name, but
  only after checking that their outputs drive nothing but spare inputs, and
  a spare flip-flop's ``Q`` nothing but the next scan input. A first version
  of that check read a bus concatenation on a macro pin as one net, so a
  spare output reaching a macro only inside a bus would have passed. It now
  reads the bus bit by bit.
- The chain check counts the spare flip-flops apart from the synthesized ones,
  and the scan simulation models them on the reference side, which lacks
  them, as flip-flops that capture their tied ``D``.
- The own utilization step reports the utilization with and without the
  spares, and holds the floorplan's cells plus the spares to the same bar.

The stitching log gives::

   spare cells: 82 clusters of 11 cells on a 200 um grid, 902 cells of 11902.5 um2, 0.56% of 2139412 um2 of rows
   scan chains: 1035 1034 1034 1034 1034 1034 1034 1034 flops, 3 lockup latches, 25 clock gates on scan_en

Of the 82 spare flip-flops, 14 joined group 0, 18 group 1, 17 group 2 and 33
group 3. The finish stage counts 624, 1,932, 1,998 and 3,357 registers on the
four group trees, exactly the release's counts plus these. No spare cell
moved between the stitching and the final DEF.

Results
-------

Timing is from the flow's finish reports (``timing: finish`` lines), with the
flow's own parasitics, not from the sign-off command.

=======================================  ===============  ===============
Figure                                   Without spares   With spares
=======================================  ===============  ===============
Setup WNS, slow corner, functional       +0.649 ns        +0.733 ns
Hold WNS, slow corner, functional        +0.346 ns        +0.284 ns
Setup WNS, fast corner, functional       +2.824 ns        +2.842 ns
Hold WNS, fast corner, functional        +0.103 ns        +0.100 ns
Setup WNS, slow corner, capture, shift   +0.685 ns        +0.232 ns
Hold WNS, slow corner, capture, shift    +0.373 ns        +0.334 ns
Group balance, slow corner               0.089 ns         0.058 ns
Global-route overflow (tracks, edges)    980, 613         1,054, 605
DRC, antennas after finish               0, 0             0, 0
Cells                                    57,004           59,142
Cell area (without fill)                 964,415 um2      989,726 um2
Hold cells                               531              549
Chains                                   1,023 to 1,024   1,034 to 1,035
Starting utilization                     56.06%           56.37%
=======================================  ===============  ===============

The spares account for 902 of the 2,138 added cells and 11,902 of the
25,311 um2 added. The rest is repair that the changed placement needed.

Capture and shift setup lost 0.45 ns. The worst path runs from a read
register of F0 (group 0) into ``u_lane0.samples_in[41]`` (group 1), with the
5 ns between the two groups' test clock edges. Its clock skew improved by
0.18 ns, but its data path grew from 3.43 to 4.05 ns, with a 1.23 ns slew on
an ``sg13g2_nand4_1`` that drives a long wire::

   u_frame_store.gen_macro[0].read_value[41]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)   2.316
   _067293_/Y (sg13g2_nand4_1)                                                 5.259
   u_lane0.samples_in[41]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)                     6.362
   slack (MET)                                                                 0.232

In functional mode the same path has the full 7.14 ns. It still meets in
capture mode, but the loss is more than 2% of the period (0.143 ns), the
tolerance of the sign-off record, so a sign-off of this layout is expected to
stop on the record until the figures are recorded again. The functional
setup slack gained 0.08 ns and the functional hold slack lost 0.06 ns. Only
one layout of each kind was built, so how much of each change comes from the
spares themselves and how much from the placement they perturb is not known.

Checks
------

These were run on the layout with spares, and each passed:

- ``make check-floorplan`` (137 of 137), ``make check-floorplan-test`` (10 of
  10), ``make check-flow-test`` (10 of 10), ``make check-stitch-test`` (7 of
  7) and ``make early-signoff`` (4 passed, the early run's usual PARTIAL).
- ``make equivalence-flow``, 4,797 of 4,797 points, and ``make
  equivalence-final``, 4,797 of 4,797 points with 902 spares and 2 antenna
  diodes let off.
- ``tests/equivalence/final_break_test.py`` with the command of ``make
  equivalence-final-test``, 6 of 6 cases as expected: the unchanged netlist
  passes, and a changed gate, the diodes left unlisted, a spare driving a
  functional net, a spare driving a net inside a macro bus and a functional
  gate renamed as a spare all fail.
- ``make scan-sim`` on the stitched netlist and ``make scan-sim
  SCAN_NETLIST=build/organza_icr/layout/final.v``, 8,273 flip-flops in 8
  chains, every check passed. The break case ``spare`` alone was run
  (``--break spare``) and failed capture against reference and unload.
- ``signoff/own/run_signoff.py --steps dump_floorplan dump_final utilization
  group_skew hold_area sram_clock`` with its own ``--work`` and ``--out``,
  and with ``--spef`` set to the finish stage's slow parasitics: 6 of 6
  passed. Utilization 56.06% at the floorplan, 56.37% with the spares,
  62.23% at the final layout and 61.93% without the spares. Group spread
  58 ps, hold cells 0.62%, SRAM clock lead 0.565 to 0.696 ns.
- ``make own-test``: the layout test 22 of 22, with a final layout holding
  17,700 um2 of spares (56.52%) and one holding none both failing.
- ``flow/handoff_package.py`` on a trial package made of the release's views
  and sign-off output with this layout's ``spare_cells.txt``: it lists 902
  spares and enters the file in the manifest, and it fails on a folder
  without the list and on a list with no spare.

Not run: ``make signoff`` (the sign-off command and the steps that need its
output), ``make handoff`` (the views of this layout), ``make
handoff-package-test`` and ``make handoff-check-test`` in full, the other
break cases of ``make scan-sim-test`` and ``make scan-sim-timed``. The timed
scan simulation reads the spares through the same code as the untimed one,
but was not run on this layout.
