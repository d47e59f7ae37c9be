Metal-only change stage
=======================

This folder holds the scripts that make a functional change on a routed and
frozen layout with its spare cells alone: every cell keeps its place and
master, and only the wires on Metal1 to Metal4 change. The specification
(Metal-only change) gives the method. Release 1.2 was made this way on release
1.1's database. Its patch, status logic, tap and rewire tables and sign-off
configurations remain at that release's commit (a790051), and ``make
release-1.2`` rebuilds and signs it off from there. The function of release
1.2 is now part of the source tree, so the tree holds no change at this
release.

The current layout is built from the RTL and needs none of these scripts, so
neither the build nor continuous integration loads this folder. Its rules and
tests run at commit 7239118, whose Makefile includes ``source.mk``,
``layout.mk`` and ``signoff.mk`` and whose continuous integration ran the tests
below.

A later change
--------------

A change is a folder, named to make by ``ECO_CHANGE``, that holds:

=================  ================================================================
File               Contents
=================  ================================================================
``change.patch``   The RTL, model, cases and ``design.json`` change, applied with
                   ``patch -p1`` to a copy of the frozen files (``source.mk``)
``logic.sv``       The new logic as one module, mapped onto the spare kinds
                   (module name in ``ECO_LOGIC_TOP``)
``taps.csv``       The frozen nets that the new logic reads, as port, instance and
                   pin
``rewires.csv``    The frozen pins that the new logic drives instead
=================  ================================================================

It also needs its own sign-off configuration (``ECO_CONFIG``, by default
``signoff/organza_icr_eco.toml``) with the locked limits, a ``[frozen]`` table
whose start is the frozen final database, and goals that hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
and ``nets_rerouted`` at the binding's count. ``ECO_CLUSTERS`` lists the spare
clusters nearest the change. Without ``ECO_CHANGE`` every rule that needs the
change stops with a message.

Stages
------

=========================  =========================================================
Script                     Step
=========================  =========================================================
``spare_access.tcl``       Probes which spare pins the router can reach with every
                           frozen net held
``tap_timing.tcl``         Arrival and required times of the taps on the frozen
                           layout's parasitics
``bind.py``                Binds each mapped cell to a free spare of its kind and
                           fixes the nets that change
``eco_route.tcl``          Routes the changed nets with every other net held as
                           special wiring
``splice.py``              Splices the new and rerouted wires into the frozen DEF
``eco_finish.tcl``         Final database, antenna and DRC checks, DEF and netlist
``eco_timing.tcl``         Timing of every mode and corner on OpenROAD's extraction
``used_spares.py``         The used spares, checked against the layout
``proof_names.py``         Gives bound spare flip-flops the names of the registers
                           they stand for, in a copy that only the final proof reads
``long_nets.py``           Nets of the change that span farther than an inverter
                           pair allows
``eco_picture.py``         Picture of the used clusters and the new wire
=========================  =========================================================

``layout.mk`` runs the stages with ``make eco-final``, and ``signoff.mk``
signs the result off with ``make eco-signoff``.

Tests
-----

These ran in continuous integration without a change up to 7239118:

==============================  ===================================================================
Command                         What it does
==============================  ===================================================================
``make eco-used-spares-test``   The used-spare check on a good binding and on broken ones
``make eco-long-nets-test``     The long-net check on a good, a long and a broken estimate
``make eco-proof-names-test``   The proof naming on a good input and five broken ones
``make eco-equivalence-test``   The final proof keeps a listed spare inverter pair and catches an
                                unlisted one, on copies of the stitched netlist
==============================  ===================================================================
