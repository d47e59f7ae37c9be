Release run record
==================

Release 1.0 is commit 21ed8b6. Two clean checkouts of that commit were made
side by side. In the first, ``make signoff`` ran end to end. In the second,
``make final`` built the layout and ``signoff run signoff/organza_icr.toml
--release`` judged it. Both checkouts built the same final DEF, netlist and
GDS, byte for byte equal to those of the closure run of 6c83ca4
(``25614c6d...``, ``966b0fa3...``, ``a46d4d30...``). The RTL is the frozen RTL
of 39afd6d. The commits after 21ed8b6 add the glitch measurement and make the
IR report count a status packet of its window's last nanosecond; the IR
figures below were written again with that count from this run's sign-off
output.

What changed since the closure run
----------------------------------

The layout scripts did not change. The bench and the sign-off configurations
did:

- The functional power workload is the new bench run ``case=sustained,duty=100``:
  four passes, both signals at the reference gain of 100, the input offered
  faster than the core takes it. The closure run's workload had the
  interferer at 80 and left the core waiting for 11% of its window.
- The shift window opens once the longest chain holds random data (shift
  1,024 of 2,524).
- A peak variant judges power and drop over the highest-power phase, found by
  cluster sampling (the specification's Activity windows section).
- ``make signoff`` gained the steps ``signoff_peak`` and ``scan_sim_timed``
  and writes the margins, the IR reports and the hand-off package at its end.
- The bench and power figures of ``runs/signoff.csv`` were recorded again
  from the new workload (85.07 mW).

Verdicts
--------

``make signoff`` (checkout one), 52 minutes from 23:42:48 to 00:34:46::

    00:19:36   SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    00:24:03   SIGNOFF PARTIAL organza_icr_shift (not signed off): 2 passed; ... (power and ir only)
    00:28:54   SIGNOFF PARTIAL organza_icr_peak (not signed off): 2 passed; ... (power and ir only)
    00:34:26 sign-off: 15 of 15 steps passed
    00:34:26 SIGN-OFF PASS
    00:34:43 package: 64 files listed in build/organza_icr/handoff/MANIFEST.sha256
    00:34:46 handoff check: MANIFEST.sha256 lists 64 files, every hash matched

The 15 own steps: ``signoff``, ``signoff_shift``, ``signoff_peak``,
``power_taps`` (all three configurations), ``four_state_rtl``,
``four_state_final``, ``dump_floorplan``, ``dump_final``, ``utilization``,
``group_skew`` (74 ps), ``hold_area`` (0.60%), ``sram_clock`` (0.581 to
0.745 ns), ``scan_sim``, ``scan_sim_timed`` (fast and slow, 0 timing check
violations) and ``equivalence_final`` (4,797 of 4,797 points, 13 s).

``signoff run signoff/organza_icr.toml --release`` (checkout two), started
after its ``make final`` at 23:48::

    00:03:10 SIGNOFF PASS organza_icr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run did not run the kit's extra DRC rules ("a release of over
10,000 cells": 590 rules against 862 in the plain run, which passed them),
and neither run checked density. ``lock`` reads as not applicable in both
runs; the lock check passed in ``make function-signoff`` of the same
commit, which CI runs.

Figures
-------

=====================================  ===========================================
Figure                                 Release run
=====================================  ===========================================
Setup slack, slow                      +0.601 ns func, +0.538 ns capture and shift
Hold slack, fast                       +0.069 ns
Functional power, sustained workload   85.07 mW, drop 0.413% VDD, 0.542% VSS
Peak window power                      92.34 mW, drop 0.450% VDD, 0.580% VSS
Shift power                            58.13 mW, drop 0.305% VDD, 0.326% VSS
Worst drop at 1.25 times power         0.725% (peak window, VSS), limit 2%
Placed cells, cell area                57,004 and 964,415 um2
Coverage, mutants                      99.87% and 99.70%; 27 of 30 and 17 of 20
Clock pin slew, typical                73.7 ps
=====================================  ===========================================

The IR reports of the three workloads, with their drop maps, are in the IR
drop reports record. The timed against zero-delay activity of the glitch
record puts the sustained workload at 101.66 mW at most, with 0.647% of drop.

Not run
-------

CI ran on the release commit separately (11 passed, 0 failed, 6 min 56 s in
a clean clone with an empty HOME). The tests that need a finished layout
(margins, hold classes, clock gating, equivalence break, hand-off package,
timed scan, IR reports and glitch ratio) were run by hand on the closure
build or on this run's build, as their records say, and not again on the
release build. ``make power-sampling`` ran on the release build after the
sign-off and gave the figures of the specification's Activity windows
section.
