First synthesis and the lane count
==================================

The first synthesis of the whole design (two lanes) ran on the RTL of commit
8f94829 with the project's synthesis script at the slow corner
(1.08 V, 125 C) against the functional constraints, on 4 threads.

============================================  =====================
Figure                                        Value
============================================  =====================
Instances                                     49,283
Registers                                     8,738
Area, cells and macros                        2,232,901 um2
Area of the 16 macros                         1,427,108 um2
Slack by the synthesis layout estimate        +0.17 ns
============================================  =====================

Separate syntheses of each unit (no port timing) gave 14,429 cells for a
detector lane with its regenerator, 8,742 for the decoder and 1,378 for the
a-posteriori store. The largest register groups are the decoder's 1,024-flop
delay line for the variable-to-check values and, in each lane, the branch
buffer and the regenerator's correlation sums.

The first placement (the placement run record) then counted 59,231 cells, so
placement added about 10,100 cells to the synthesized count (ties on unused
SRAM pins, fanout and repair buffers), against the 4,000 that the plan
assumed.

============  ====================  ====================
Lanes         Synthesized cells     Placed cells, est.
============  ====================  ====================
1             about 34,900          42,000 to 45,000
2             49,283 (measured)     59,231 (measured)
3             about 63,700          about 77,000
============  ====================  ====================

No lane count comes near the planned 32,000 placed cells. Two lanes are kept,
because one lane would need about 1,600 cycles a detection and about 15,000
cycles a frame of four passes, against the limit of 10,000. The plan's size is
corrected to the two-lane figures above. The later netlists of the trial
(47,467 to 47,729 instances after register trimming in the lanes and the input
unit) do not change the choice.
