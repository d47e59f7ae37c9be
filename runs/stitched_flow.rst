Stitched flow run record
========================

This run took the RTL of commit f2a9bc1 through the continuous-integration
part of the layout flow, which now ends with scan stitching, and through the
equivalence proof, the early sign-off and the scan simulation of its netlist.
Every layout stage used 4 threads.

The reset endpoint
------------------

With the committed functional constraints the flow had stopped at global
placement on one endpoint::

   Warning: There is 1 unconstrained endpoint.
     u_input.core_reset_sync.stage1$_DFF_PP0_/D
   FLOW FAIL: timing setup has gaps

The core reset pin feeds the input unit's synchronizer of the core reset
request on the sample side. The constraints already bound it as an
asynchronous input (``set_max_delay 7.14 -ignore_clock_latency`` from the
reset ports, hold dropped), and the timer reports that path with a slack of
6.74 ns in the group ``path delay``. The timer's setup check still lists the
endpoint, because no clocked arrival reaches it, while the early sign-off
counts the same constraints as complete (``constrained`` passed, with the note
"timed by set_max_delay alone, with no port budget: core_rst_n,
sample_rst_n"). The flow's check now keeps such an endpoint when the timer
finds a path with a finite required time to it, and lists it in
``reports/STAGE_bounded_endpoints.rpt``. A new case of the flow-check test
lifts the reset's bound and must stop the flow on that synchronizer input.

The stitched chain ends had been false paths in functional mode, which would
have left the first flop of each chain with no constraint. The constraints now
bound them like the resets. After stitching, 9 endpoints are bounded only by a
path delay (the reset synchronizer and the first flop of each chain).

Results
-------

=================================  ===============================================
Step                               Result
=================================  ===============================================
Synthesis                          47,768 cells, 8,061 flops
Global placement                   WNS -0.294 ns, TNS -0.502 ns
Scan stitching                     8 chains of 1,007 or 1,008 flops, 3 lockup
                                   latches, 25 clock gates on ``scan_en``
Floorplan check                    137 passed, 0 failed
Floorplan check test               10 passed, 0 failed
Flow check test                    10 passed, 0 failed
Stitching check test               7 passed, 0 failed
``make ci-flow``, from synthesis   81 s
``make equivalence-flow``          PASSED, 34 s
``make early-signoff``             SIGNOFF PARTIAL, lock and placement N/A,
                                   exceptions, constrained and sdc passed, 208 s
``make scan-sim``                  PASS, 105 s (flush, order, load, capture and
                                   unload against the synthesized netlist)
=================================  ===============================================

The floorplan check now traces each chain from its ``scan_in`` port to its
``scan_out`` port through the scan inputs and lockup latches. Its test cuts a
chain, shortens one by three flops and moves a scan port to the east edge,
and each of these fails the check it must.

An earlier equivalence proof of the same recipe, on the netlist of commit
9e5d010, ended with no answer (exit 2) for the synthesized netlist as well as
for the stitched one. It passed once the equivalence job of commit f4057e7 was
in, so the stitched netlist needed nothing beyond the recipe's scan settings
(``scan_en`` held at 0, ``scan_out`` removed) and the lockup latches, which
no output reads in functional mode, needed no entry.

Not checked
-----------

- The full sign-off was not run. For its structure check the sign-off
  configuration now allows the lockup latches (``scan_lockup_*``) as latches.
