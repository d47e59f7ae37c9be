Spare cells run record
======================

This run took the clock-gated RTL with the spare cells of the specification
(section Floorplan, Spare cells) through ``make final`` at commit 9b1cab5. A
second ``make final`` of commit 5e4b91e, the same RTL without spares, was
built in another build folder and gives the before figures. Its synthesized
netlist and its global placement are the same byte for byte as this run's,
because the spares are added at the stitching, after global placement.

Why the flow needs rules for spares
-----------------------------------

Spares that the flow does not know about break three of its rules. A spare
flip-flop outside the chains breaks the rule that every flip-flop is
scanned, and one added to a chain by hand upsets the balance of the chains.
The final netlist proof would not notice a spare at all, because a cell whose
output reaches no compare point is never seen. And the fixed outline holds the
floorplan's cells plus the spares to the 56.5% utilization bar.

The flow therefore places one fixed cluster of 11 cells near each point of a
200 um grid at the stitching, before the chains are ordered and before the
clock tree, so that each spare flip-flop joins the group around it and is
stitched by location. The proof lets off the cells named ``spare_*`` only
after checking that their outputs drive nothing but spare inputs, and a spare
flip-flop's ``Q`` nothing but the next scan input. The chain check and the
scan simulation count the spare flip-flops apart, and the own utilization step
reports the utilization with and without them.

The stitching log gives::

   spare cells: 82 clusters of 11 cells on a 200 um grid, 902 cells of 11902.5 um2, 0.56% of 2139412 um2 of rows
   scan chains: 1036 1036 1036 1036 1036 1035 1035 1035 flops, 3 lockup latches, 122 clock gates on scan_en

Of the 82 spare flip-flops, 19 joined group 0, 16 group 1, 13 group 2 and 34
group 3. The finish stage counts 630, 1,932, 1,996 and 3,365 registers on the
four group trees, the counts of the build without spares plus these. All 902
spares have the same place and cell in the stitched and the final DEF.

Results
-------

Timing is from the flow's finish reports (``timing: finish`` lines), with the
flow's own parasitics, not from the sign-off command.

=======================================  ===============  ===============
Figure                                   Without spares   With spares
=======================================  ===============  ===============
Setup WNS, slow corner, functional       +0.188 ns        +0.024 ns
Hold WNS, slow corner, functional        +0.310 ns        +0.331 ns
Setup WNS, fast corner, functional       +2.776 ns        +2.729 ns
Hold WNS, fast corner, functional        +0.099 ns        +0.088 ns
Setup WNS, slow corner, capture, shift   +0.335 ns        +0.269 ns
Hold WNS, slow corner, capture, shift    +0.310 ns        +0.313 ns
Group balance, slow corner               0.052 ns         0.049 ns
Global-route overflow (tracks, edges)    1,845, 972       1,733, 929
DRC, antennas after finish               0, 0             0, 0
Cells                                    65,978           66,952
Cell area (without fill)                 1,048,685 um2    1,055,988 um2
Hold cells                               594              713
Chains                                   1,025 to 1,026   1,035 to 1,036
Starting utilization                     58.02%           58.33%
=======================================  ===============  ===============

Every setup and hold figure still meets. The functional setup slack fell by
0.164 ns, which is more than 2% of the period (0.143 ns), and the capture and
shift setup slack by 0.066 ns.

The starting utilization misses the 56% target within half a point with and
without spares. The gated RTL has 826,105 um2 of cells at the floorplan, so
the floorplan alone is at 58.02% and the spares add 0.31 points. The count of
82 clusters and the bar were left as the specification gives them.

Where the setup slack went
--------------------------

The functional loss sits on the paths from the application unit's read
registers in channel A0/A1 to the decoder's row registers below channel
C0/C1. The worst one, from ``u_app.read_data[57]`` to
``u_decoder.g_row[5].row.value[1]``, has +1.235 ns without spares and +0.024
ns with them. The capture clock is the same in both (2.104 and 2.106 ns), and
the data arrives 1.21 ns later. Its first net runs 581 um from the read
register down to channel A2/A3, and the layout with spares drives it with an
``sg13g2_buf_1`` where the other has an ``sg13g2_buf_8``::

   u_app.read_data[57]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)                       2.864
   rebuffer17246/X (sg13g2_buf_1)          0.198 pF, slew 1.247 ns            3.836
   u_decoder.g_row[5].row.value[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)          8.741
   slack (MET)                                                                0.024

The stage reports show where the two layouts part. After the clock tree both
have about +0.6 ns. On the global routes the decoder rows miss by 0.467 ns
with spares and meet by +0.004 ns without. The setup repair on the global
routes then closed the layout without spares at +0.309 ns, but on the layout
with spares the router took that repair back whole (the Tools notes, section
Spare cells in the layout), so the weak drivers stayed until detailed routing,
which gave +0.030 ns.

The capture loss sits on the paths from the frame store's registers into
``u_lane0.samples_in`` in channel F1/F2. The worst, from
``u_frame_store.lane_select[1]`` into ``u_lane0.samples_in[33]``, has +0.269
ns, and 0.22 ns of its loss comes from the capture clock, which reaches the
lane registers at 2.058 ns with spares and 2.275 ns without. The group trees
with spares have fewer levels and a wider spread (group 2 ranges over 0.383 ns
against 0.176 ns).

Spare clusters do stand next to these paths. On the 30 worst functional paths,
3 of 173 cells lie within 10 um of a cluster (clusters 33 and 45, in channels
C0/C1 and A2/A3). On the 30 worst capture paths 18 of 194 do, next to
clusters 50 and 51 in channel F1/F2 and 36 and 38 in channel F3/F4. But the
synthesized cells of these paths stand where they stand without spares, with a
median shift of 0.5 um. None of the 116 functional-path cells moved more than
10 um. Of the 157 capture-path cells 6 moved 10 to 20 um, and only one of
these (``_058931_``, 12 um) stands near a cluster (4 um from cluster 38). No
cluster pushed the paths apart. The loss comes from the sizing that
the repair left and from the clock trees, which both follow from any change to
the netlist before the clock tree. For that reason the placement rules were
not changed. Keeping the clusters out of the macro channels was not tried: 48
of the 82 clusters are in channels, so the count would fall to about 0.23% of
the rows, and one layout of each kind could not show that the slack comes back.

Checks
------

These were run on the layout with spares:

=====================================================  ========================================================
Check                                                  Result
=====================================================  ========================================================
``make check-floorplan``                               FAIL, 136 of 137: starting utilization 58.02% (2,253,214
                                                       of 3,883,505 um2), the RTL's area. The scan rows pass,
                                                       with 8,203 scan flops and 82 spare ones, 8 chains of
                                                       1,035 or 1,036 and 8,285 of 8,285 flops in them
``make scan-sim``                                      PASS on the stitched netlist, 8,285 flops, 128 s
``make scan-sim SCAN_NETLIST=.../final.v``             PASS on the final netlist, 117 s
``make scan-sim-test``                                 PASS, 5 of 5 broken inputs caught, the spare break among
                                                       them
``make equivalence-final``                             PASS, 5,088 compare points, 902 spares let off (82 flops
                                                       and 820 other cells), 7 antenna diodes, 29 s
``make equivalence-final-test``                        PASS, 6 of 6 cases as expected
``signoff/own/run_signoff.py``, six layout steps       5 of 6: utilization FAIL (58.02% without and 58.33% with
                                                       the spares). The final layout is at 63.94% with and
                                                       63.63% without spares. Group spread 49 ps, hold cells
                                                       0.69%, SRAM clock lead 0.634 to 0.735 ns
``make own-test``                                      FAIL: four-state test 5 of 5, layout test 21 of 22 (the
                                                       good-input utilization case fails on the RTL's area),
                                                       then make stopped
``signoff/own/run_signoff_test.py``                    PASS, 42 of 42, run by hand after ``make own-test``
                                                       stopped
``make handoff``                                       PASS, 14 files, ``spare_cells.txt`` with 902 spares
=====================================================  ========================================================

The six layout steps were ``--steps dump_floorplan dump_final utilization
group_skew hold_area sram_clock``, run with their own ``--work`` and ``--out``,
the layout program of the make include, and ``--spef`` set to the finish
stage's slow parasitics.

In the layout test the cases with 17,700 um2 of spares and with no spares
still fail with the expected messages. Their floorplan is already outside the
bar, though, so on this RTL they no longer show that the spares alone can
break it.

Not run: ``make signoff``, and therefore ``make handoff-package-test``, which
needs the sign-off command's main, shift and peak output of this layout. Also
not run: ``make scan-sim-timed``, ``make check-floorplan-test``, ``make
check-flow-test``, ``make check-stitch-test`` and ``make early-signoff``.
