Runs
====

Each row is one run of the flow that decided something; its record is the file
named in the first column. Slack is at the slow corner in functional mode.
WNS and TNS are setup, hold is the worst hold slack. Overflow is global
routing's tracks over capacity and the gcell edges they fall on. Area is
standard-cell area without the macros. The routed row gives the sign-off
command's figures from extracted parasitics.

``signoff.csv`` is generated: ``signoff run signoff/organza_icr.toml
--record`` writes the main figures of a full sign-off run into it, and later
runs must stay within 2% of them. It was first written from the first full
pass's layout (a5a80a9), and written again from the layout of 91308d6, whose
balanced test clocks moved the worst setup slack (capture mode, groups 0 to 1)
from +0.257 to +0.538 ns, more than 2% of the period. The other figures moved
by less than 1%. The bench and power figures were written again
(``signoff run --only bench,power --record``) once the functional workload
became the sustained run with both signals at full strength: the power window
moved and the power rose from 79.05 to 85.07 mW.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - First synthesis (first_synthesis.rst)
     - 8f94829
     - synthesis
     - +0.17 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 805,793
     - 49,283
   * - First placement (layout_placement.rst)
     - 30ea38f
     - detailed placement
     - -1.779
     - -21.17
     - -0.653 (ideal clocks)
     - 460
     - n/a
     - 1,006,923
     - 59,231
   * - Placement with repair (placement_repair.rst)
     - 9e5d010
     - detailed placement
     - -1.118 before repair, +0.538 after
     - 0
     - -0.674 (ideal clocks)
     - not run
     - n/a
     - 992,453
     - 58,273
   * - Placement with repair (placement_repair.rst)
     - f2a9bc1
     - detailed placement
     - +0.614
     - 0
     - -0.669 (ideal clocks)
     - 149 / 140
     - n/a
     - 942,579
     - 56,497
   * - Stitched flow (stitched_flow.rst)
     - f2a9bc1
     - scan stitching
     - -0.294 (global placement)
     - -0.502
     - -0.648 (ideal clocks)
     - not run
     - n/a
     - 926,396
     - 54,203
   * - Capture mode (capture_timing.rst)
     - f2a9bc1
     - detailed placement, capture mode
     - -0.300
     - -0.725
     - -0.669 (ideal clocks)
     - n/a
     - n/a
     - 942,579
     - 56,497
   * - Placement guidance, none (placement_fences.rst)
     - 78c9b51
     - detailed placement
     - +0.152
     - 0
     - -0.652 (ideal clocks)
     - 337 / 283
     - n/a
     - 934,244
     - 56,199
   * - Placement guidance, kept (placement_fences.rst)
     - 78c9b51
     - detailed placement
     - +0.417
     - 0
     - -0.631 (ideal clocks)
     - 690 / 495
     - n/a
     - 936,232
     - 56,181
   * - Placement guidance, confirmed (placement_fences.rst)
     - 27ed1eb
     - detailed placement
     - +0.816
     - 0
     - -0.630 (ideal clocks)
     - 595 / 483
     - n/a
     - 933,893
     - 54,775
   * - A-posteriori store input register (app_store_capture.rst)
     - a589a64
     - detailed placement, capture mode
     - +0.760 (capture +0.111)
     - 0
     - -0.643 (ideal clocks)
     - 214 / 190
     - n/a
     - 935,171
     - 54,583
   * - Held write loads on request (app_store_capture.rst)
     - 39afd6d
     - detailed placement, capture mode
     - +0.872 (capture -0.251)
     - 0 (capture -0.508)
     - -0.645 (ideal clocks)
     - 837 / 648
     - n/a
     - 931,488
     - 54,556
   * - First full pass, routed (first_full_pass.rst)
     - a5a80a9
     - GDS and sign-off
     - +0.553 (capture and shift +0.257)
     - 0
     - +0.070 (fast corner)
     - 999 / 626 (adjusted capacity)
     - 0
     - 965,123
     - 57,075
   * - Clean run before closure (closure.rst)
     - c0adf03
     - GDS and sign-off, SIGNOFF PASS
     - +0.553 (capture and shift +0.257)
     - 0
     - +0.070 (fast corner)
     - 999 / 626 (adjusted capacity)
     - 0
     - 965,123
     - 57,075
   * - Closure, clean run (closure.rst)
     - 6c83ca4
     - GDS and sign-off, SIGNOFF PASS
     - +0.601 (capture and shift +0.538)
     - 0
     - +0.069 (fast corner)
     - 980 / 613 (adjusted capacity)
     - 0
     - 964,415
     - 57,004
   * - Release 1.0 (release.rst)
     - 21ed8b6
     - GDS and sign-off, SIGNOFF PASS, --release PASS
     - +0.601 (capture and shift +0.538)
     - 0
     - +0.069 (fast corner)
     - 980 / 613 (adjusted capacity)
     - 0
     - 964,415
     - 57,004
   * - Release 1.0.1 (release.rst), the same layout with density fill
     - 59370d9
     - GDS and sign-off, SIGNOFF OPEN (TM2.c open), --release FAIL on TM2.c
     - +0.601 (capture and shift +0.538)
     - 0
     - +0.069 (fast corner)
     - 980 / 613 (adjusted capacity)
     - 0
     - 964,415
     - 57,004
   * - Release 1.0.2 (release.rst), density in its own configuration
     - 56ab4c6
     - GDS and sign-off, SIGNOFF PASS, --release PASS, density configuration
       open on TM2.c alone
     - +0.601 (capture and shift +0.538)
     - 0
     - +0.069 (fast corner)
     - 980 / 613 (adjusted capacity)
     - 0
     - 964,415
     - 57,004
   * - Idle power (idle_power.rst), release 1.0.1 layout
     - 59370d9
     - sign-off power and drop of the idle variant: 45.83 mW, drop 0.444% (VSS) and 0.322% (VDD)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release equivalence (equivalence_release.rst)
     - c8d0b85 (RTL of 5e4b91e)
     - unit proofs against release 1.0: 3 of 10 units equal both ways, 6
       differ at their ports, gain estimator and whole design no answer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Netlist random start (reset_start.rst)
     - 705d783
     - ``case=reset_sample`` from 40 random flop states: synthesized netlist
       40 of 40, final netlist of release 1.0.1 38 of 40 (simulator fault
       notes) and 40 of 40, copy with a synchronizer reset cut 0 of 40
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Spare cells on the gated RTL (spare_cells.rst), flow's finish reports
     - 9b1cab5
     - GDS, no sign-off
     - +0.024 (capture and shift +0.269)
     - 0
     - +0.088 (fast corner)
     - 1,733 / 929 (adjusted capacity)
     - 0 (flow's checker)
     - 1,055,988
     - 66,952
   * - Release 1.1, first attempt (release.rst), gated RTL of 9a0ff91 with spares
     - 7304cd3
     - GDS and sign-off, SIGNOFF PASS, --release PASS; own steps 16 of 19
       (timed scan at the slow corner, final proof, density)
     - +0.285 (capture +0.215, shift +0.652)
     - 0
     - +0.024 (fast corner)
     - 2,755 / 1,126 (adjusted capacity)
     - 0
     - 970,198
     - 56,363
   * - Release 1.1, second attempt (release.rst), per-group scan strobe
     - 206b0cf
     - GDS and sign-off, SIGNOFF PASS, --release PASS; own steps 18 of 19
       (density open on TM2.c); hand-off comparison fails on ``scan_in[5]``
     - +0.285 (capture +0.215, shift +0.652)
     - 0
     - +0.024 (fast corner)
     - 2,755 / 1,126 (adjusted capacity)
     - 0
     - 970,198
     - 56,363
   * - Release 1.1 (release.rst), hand-off parasitics from OpenROAD's extraction
     - 9ea7560
     - GDS and sign-off, SIGNOFF PASS, --release PASS; own steps 18 of 19
       (density open on TM2.c); hand-off comparisons 6 of 6, package checked
     - +0.285 (capture +0.215, shift +0.652)
     - 0
     - +0.024 (fast corner)
     - 2,755 / 1,126 (adjusted capacity)
     - 0
     - 970,198
     - 56,363
   * - Release 1.2 (release_1_2.rst), metal-only change on spare cells
     - 769d5dd
     - ECO layout and sign-off, ECO configuration SIGNOFF PASS (30 checks),
       --release PASS on both configurations; own steps of the ECO: final
       proof open (no answer), density open on TM2.c
     - +0.194 (capture +0.210, shift +0.652)
     - 0
     - +0.024 (fast corner)
     - n/a (no global route: 119 nets routed with every other net held)
     - 0
     - 970,198 (no cell added or changed)
     - 56,363
   * - Speed grade trial at 6.25 ns (speed_grade.rst), release 1.2's RTL merged
     - 2f063db
     - detailed placement
     - -0.162 (ideal clocks)
     - -2.67
     - n/a
     - n/a
     - n/a
     - 936,991
     - 54,201
   * - Speed grade, first routed pass (speed_grade.rst)
     - 2f063db
     - routed, the flow's own timing
     - -0.315 (capture +0.446, shift +0.446)
     - -2.54
     - +0.075
     - 3,807 / 1,231
     - 0
     - 968,677
     - 56,795
   * - Speed grade, read registers at their pins (speed_grade.rst)
     - 7d06406
     - GDS and sign-off: 29 passed, ``record`` failed on release 1.1's
       figures; own steps not finished
     - +0.110 (capture +0.282, shift +0.282)
     - 0
     - +0.016 (fast corner)
     - 3,187 / 1,097
     - 0
     - 973,681
     - 56,717
   * - Speed grade, lane requests registered in the stores (speed_grade.rst)
     - b9be5c1
     - routed, the flow's own timing; 77 pins moved from release 1.1's
     - +0.026 (capture +0.861, shift +0.861)
     - 0
     - +0.090
     - 1,001 / 909
     - 0
     - 983,392
     - 56,994
   * - Release 2.0 (speed_grade.rst), pins in release 1.1's places
     - 0ac6fe2 (layout of 850b9e0)
     - GDS and sign-off, SIGNOFF PASS (30 checks), --release PASS; own steps
       18 of 19 (density open on TM2.c); pin comparison with release 1.1 passes
     - +0.174 (capture +0.610, shift +0.610)
     - 0
     - +0.032 (fast corner)
     - 1,379 / 921
     - 0
     - 979,723
     - 57,300
   * - Release 2.0.1 (release_2_0_1.rst), first routed layout of the held FIFO pointer
     - 23af149
     - GDS; sign-off checks but lock, coverage, mutants, gatesim, rtl, drc and lvs:
       slack failed on lane 1's regenerator terms
     - -0.045
     - -0.116
     - +0.028 (fast corner)
     - 2,866 / 1,177
     - 0
     - 981,079
     - 57,138
   * - Release 2.0.1 (release_2_0_1.rst), LEF cut resistances in the flow's extraction and
       useful skew in the routed repair
     - 765d080 (layout of 486e1b2)
     - GDS and sign-off, SIGNOFF PASS (30 checks), --release PASS; own steps
       18 of 19 (density open on TM2.c)
     - +0.071 (capture +0.970, shift +0.970)
     - 0
     - +0.064 (fast corner)
     - 2,866 / 1,177
     - 0
     - 982,122
     - 57,275
   * - Release 2.0.2 (release_2_0_2.rst), crossing FIFO entries without reset
     - e35c864 (layout of f621634)
     - GDS and sign-off, SIGNOFF PASS (30 checks), --release PASS; own steps
       18 of 19 (density open on TM2.c); pin comparison with release 1.1 passes
     - +0.192 (capture +0.790, shift +0.790)
     - 0
     - +0.092 (fast corner)
     - 1,851 / 1,903
     - 0
     - 982,616
     - 57,195
