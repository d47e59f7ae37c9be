ORGANZA-ICR integration notes
=============================

ORGANZA-ICR is one flat hard block, ``organza_icr``, with its own power grid up to
TopMetal1 and its pins on Metal2 to Metal5 along three edges. These notes say
what the chip around it must provide. Ports, packets and resets are defined in
the ORGANZA-ICR interface document, and the arithmetic and floorplan in the
ORGANZA-ICR specification.

Placement in the chip
---------------------

The block is a 3:2 rectangle, wider east to west. The sample stream and its
clock and reset enter on the west edge, the result stream leaves on the east
edge, and the core clock, core reset and every test port sit on the south edge,
the core clock and reset at its centre. The outline is fixed at
2,469.12 x 1,644.30 um (4,059,974 um2), sized at RTL freeze from the
synthesized area at 56% starting utilization (see the specification's
Floorplan section).

Place the block so that the front end (which drives ``s_axis_*`` across the
die) is west of it and the frame synchronizer (which takes ``m_axis_*``) is
east of it. The sample stream's budget of 9.0 ns in and out assumes the front
end is across the die; the result stream's 2.5 ns assumes the frame
synchronizer is adjacent.

Clocks and resets
-----------------

==============  ===========================================================================
Signal          What the chip must provide
==============  ===========================================================================
core_clk        160 MHz (6.25 ns); every core unit and all 16 SRAMs run on it
sample_clk      50 MHz, asynchronous to core_clk; the input parser and the FIFO's write side
test_clk0..3    50 MHz each, rising at 0, 5, 10 and 15 ns, only while test_mode is high
core_rst_n      Asynchronous, active low; hold it low for at least 8 sample-clock cycles
                with both clocks running
sample_rst_n    Asynchronous, active low; any low pulse restarts the input path. It also
                clears s_axis_tready at once, so reset the front end's own stream logic
                in the same reset domain
==============  ===========================================================================

At power-up hold both resets low with both clocks running, then release them
in either order. A core reset alone lowers ``s_axis_tready`` on a sample-clock
edge before the core logic enters reset, so the front end never sees
``s_axis_tready`` change between its clock edges.

Power
-----

The grid has Metal1 rails, Metal5 straps running east to west across the
macros and TopMetal1 straps running north to south. The chip connects its
TopMetal2 rails to the block's TopMetal1 straps at five taps per supply on
each of the north and south edges. The layout flow writes the tap positions
into ``build/organza_icr/layout/power_taps.toml`` when it builds the grid, and
the sign-off configuration reads them as the supply sources. The static-drop
limit of the specification (2% per rail at 1.25 times each mode's power) is
shared with the chip's own grid, because the two drops add.

Density fill
------------

The block's GDS carries its own density fill on Activ, Metal1 to Metal5 and
TopMetal1. ``make final`` draws it after merging the cell and SRAM layouts
(``flow/fill.py``), as floating squares on the kit's filler datatype in the
block's top cell. The DEF, the netlist and the abstract do not contain it.

TopMetal2 is yours. The block draws nothing on it, so the kit's rule TM2.c
(a global TopMetal2 density of at least 25%) cannot pass on the block alone.
The block's sign-off therefore checks its GDS twice. The main configuration
runs the kit's main and extra DRC rules without the density rules, and has
no open item for TopMetal2. The density configuration runs every density
rule on the same GDS, and TM2.c is its only open item. Bring TopMetal2
over the block to between 25% and 70% with your rails and fill, keeping the
kit's TopMetal2 fill rules (squares of 5 to 10 um, 3 um apart and 3 um from
TopMetal2). The block's other density windows of 800 x 800 um pass inside its
outline. A window that straddles the block's edge also holds your shapes, so
fill your side of the edge to the same rules. The block keeps its fill 2 um
inside its outline.

Test
----

In the test modes ``test_mode`` is 1 and each of the four scan groups runs on
its own test clock. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. The layout flow writes the chain list
(``build/organza_icr/scan/chains.txt``): the chains, their flip-flops in
order with their groups, the lockup latches and the ports. ``make handoff``
turns it into the chain description ``chains.rst``, which gives for each
chain its ports, length, the groups and test clock of each segment, each
lockup latch, the test clock waveforms and the ``scan_en`` protocol. The
script fails if a flip-flop or latch of the list is missing from the final
netlist, if a change of group has no latch, or if a waveform of the list
differs from the test constraints.

``scan_en`` may change only while all four test clocks are stopped low. Stop
the clocks after the last shift edge, change ``scan_en``, wait at least 20 ns,
and restart the clocks with test_clk0 first. The same holds for a change of
``test_mode``. No timing mode checks these changes, so the tester program must
keep to them.

The settling of both ports was timed on the final layout at the slow corner
with the 5% late derate, from an edge at the block's pin driven by the
constraints' driving cell (``make scan-enable-settling``). On the release
layout ``scan_en`` settles at every pin it reaches within 8.49 ns and
``test_mode`` within 5.63 ns. The delay of your own routing to the block's
pins must therefore stay below 11.5 ns for ``scan_en`` and 14.3 ns for
``test_mode``, or the wait must grow by the difference. These figures assume
the edge that an ``sg13g2_buf_4`` gives at the pin.

Apply every ``scan_in`` 1 ns before test_clk0 rises. Strobe each
``scan_out`` 1 ns before the test clock of its chain's last group rises, which
is 19 ns after that clock's previous rise. The test constraints budget each
scan port from the clock of the group that its chain end lies in, and chains
4 to 7 end in group 3, so a single strobe before test_clk0 would sample those
outputs only 4 ns after their launching edge. On the release 1.1 layout the
slowest of them (``scan_out[6]``) settles 4.4 ns after the test_clk3 edge at
the slow corner. The chain description gives each chain's end group.

This protocol was simulated on the final netlist with the routed delays of
the fast and the slow corner (``make scan-sim-timed``): a flush, loads of
every chain, one capture and an unload, with the test clocks 5 ns apart. At
both corners every bit matched and no timing check fired. The clock reaches
the first flip-flop of each group 0.84 to 0.90 ns after its test clock port
at the fast corner and 2.06 to 2.15 ns after it at the slow corner, from
ideal edges at the ports. Add the delay of your test clock and ``scan_out``
routing to these.

What the block does not test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM arrays. The BIST ports of all 16 macros are tied off in the RTL,
  and scan reaches only the registers around the macros, not the arrays.
  The chip must test the memories by its own means, for example through the
  functional ports.
- The macros' own input and output paths are covered by capture only as far
  as the registers around them reach. No memory test pattern is provided.
- The change of ``scan_en`` is timed only by the settling step on the flat
  layout (see above). ``scan_en`` and ``test_mode`` are constant in each test
  mode, so no model has arcs at them.

Spare cells
-----------

The block holds 82 clusters of spare cells for metal-only changes, one near
each point of a 200 um grid over the standard-cell rows. Each cluster has one
scan flip-flop with reset (``sg13g2_sdfrbpq_1``), one multiplexer
(``sg13g2_mux2_1``), two NAND2, two NOR2, two inverters, one AND-OR-invert
(``sg13g2_a21oi_1``) and its own ``sg13g2_tiehi`` and ``sg13g2_tielo``. The
specification derives the count and area (section Floorplan, Spare cells).
``make handoff`` writes the list of all 902 spares into ``spare_cells.txt``
from the final DEF and the chain list, one cell a line:

========  ==========================================================
Column    Contents
========  ==========================================================
name      Instance name, ``spare_<cluster>_<kind>_<index>``
cell      Library cell
x_um      x of the cell origin in um
y_um      y of the cell origin in um
orient    Orientation of the row (N or FS)
chain     Scan chain of a spare flip-flop, ``-`` for other cells
position  Position in that chain counted from ``scan_in``
========  ==========================================================

To use spares in a metal-only change:

1. Pick the cluster nearest the logic to be changed from ``spare_cells.txt``
   and check in the final netlist that the cells you need still have open
   outputs.
2. Disconnect each input you need from the cluster's tie net
   (``spare_<cluster>_low`` or ``spare_<cluster>_high``) and connect it to
   the functional net. Leave unused inputs tied.
3. Connect the output to its loads, and cut the old driver's connection to
   them where the change replaces a gate.
4. To use the spare flip-flop, move ``D`` from the low tie to its data and
   ``RESET_B`` from the high tie to the reset of its group (the synchronized
   reset of the unit that the cluster sits in). ``CLK``, ``SCE`` and ``SCD``
   already sit on its group's clock tree, ``scan_en`` and its chain, so the
   flip-flop stays scanned and the chain keeps its length. Its ``Q`` already
   drives the next scan input of the chain, and may drive functional loads
   as well.
5. Route the change below Metal5 only, with every other net held, extract, and rerun the timing
   of every mode and corner, the equivalence proof against the changed RTL
   and the sign-off.

The equivalence proof lets off every cell named ``spare_*``, but only while
its outputs are open or drive other spares' inputs, and a spare flip-flop's
``Q`` only the next scan input. A spare that has been put to use is listed
in a used-spare list, which the proof keeps as a function cell, so the spares
keep their names. A used spare flip-flop needs a matching register in the
changed RTL, and the scan simulation a reference netlist that holds it. The
proof reads a copy of the netlist in which each used spare flip-flop and its
output carry the names that synthesis of the changed RTL gives that register
(``eco/proof_names.py``, from the binding): under its spare name the
flip-flop pairs with no register of the proof's hints, and the release 1.2
proof then gave no answer within its budget. The copy serves the proof
alone; the hand-off netlist keeps the spare names.

Release 1.2 used 61 spares in 10 clusters (30, 31, 41, 42, 43, 44, 54, 55,
56 and 67) and 5 of their tie cells, and routed only Metal2 to Metal4. Its
hand-off package (``make eco-handoff``) holds the changed layout's views and
``used_spares.txt``, one used spare a line with the same columns as
``spare_cells.txt`` and the cell of the change that it stands for. Every
spare of ``spare_cells.txt`` not in that list is still free, with its inputs
tied. The ORGANZA-ICR specification (Metal-only change) describes how the
change was bound and routed.

Hand-off views
--------------

``make handoff`` writes the views of the finished block into
``build/organza_icr/handoff/`` from the final layout database, copies the
stream, the netlist and the chain description beside them, and checks the
folder. It runs after the final GDS, DEF and netlist, and writes a view again
only when the content of its inputs changes. ``make handoff-check-test``
shows that the checks stop a folder with a missing pin, a missing supply pin,
an empty or unreadable SDC, a fast model no faster than the slow one, a
shift model whose ``scan_out[0]`` has no arc on a test clock, a missing file,
a package with a changed, unlisted or missing manifest entry, and a package
whose manifest is intact but which lacks the peak variant's report or its rows
in the summary. It runs after ``make handoff-package``.

=============  ================================  =================================  ==============================================
View           File in ``handoff/``              Written by                         Checked for
=============  ================================  =================================  ==============================================
GDS            ``final.gds``                     a copy of ``make final``'s stream  present, non-empty, GDSII header record
Netlist        ``final.v``                       a copy of the final netlist        present, non-empty, 82 port bits read
Scan chains    ``chains.txt``                    a copy of the stitching's file     present, names ``organza_icr``
Spare list     ``spare_cells.txt``               ``flow/spare_list.py``             present, non-empty, at least one spare, every
                                                                                    spare flip-flop in a chain
Chain notes    ``chains.rst``                    ``flow/handoff_chains.py``         every flop and latch found in ``final.v``,
                                                                                    waveforms equal to the test constraints
Abstract       ``organza_icr.lef``               ``write_abstract_lef``             every port of ``final.v`` a pin and no other
                                                                                    signal pin, VDD and VSS on TopMetal1
Liberty        ``organza_icr_slow.lib``,         ``write_timing_model``, one        every port a pin, the slow model slower
               ``organza_icr_fast.lib``          session a corner                   than the fast one in the minimum period of
                                                                                    core_clk and in clock-to-output
Liberty,       ``organza_icr_shift_slow.lib``,   ``write_timing_model``, one        every port a pin, setup and hold arcs at
shift          ``organza_icr_shift_fast.lib``    session a corner                   each ``scan_in`` and a clock-to-output arc
                                                                                    at each ``scan_out`` on a test clock
SPEF           ``organza_icr_slow.spef``,        OpenROAD's extraction of the       names the design, has nets, the slow
               ``organza_icr_fast.spef``         final DEF and ``write_spef``       capacitance unit above the fast one
SDC            ``func.sdc``, ``capture.sdc``,    ``write_sdc`` after reading        creates each mode's clocks, read back on the
               ``shift.sdc``                     each mode on the final netlist     final netlist with every query matched
=============  ================================  =================================  ==============================================

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole block, so
route over it only on TopMetal2. The signal pins lie on Metal2 and Metal3 at
the block's edges. The VDD and VSS pins are the grid's TopMetal1 straps, 121
shapes each, where your TopMetal2 rails connect.

Each Liberty model is written in a session that loads only its own corner's
libraries. In a trial session outside ``make handoff`` with both corners
loaded, on the release 1.0 layout, the fast models took the slow corner's minimum
periods (6.491 ns for core_clk against 2.587 ns, and 5.75 to 6.27 ns for the
test clocks against 2.22 to 2.59 ns), while their arcs came out as in the
models of ``make handoff``. The session reads the functional constraints with the clock
tree's propagated clocks, leaves out their input driving cell so that your
own drivers are timed into the ports, and reads that corner's parasitics.
The writer warns that it leaves out exceptions given with ``-through`` or
``-to``. At the ports these are the bounds and hold waivers on the scan
outputs, so the models may be tighter there than the block's constraints.

The shift models are written in the same way from the shift constraints,
with ``test_mode`` and ``scan_en`` at 1, the four test clocks and the 10 ns
budget on every stream and scan port. Use them for the scan ports and for
the stream ports in the test modes. The writer gives no warning for them.
Capture has no model of its own. Its port slacks in the sign-off timing
tables agree with the shift model at the top as closely as the shift slacks
do (see the comparison below), so the shift model stands for both test
modes at the ports.

The parasitics are extracted from the final DEF by OpenROAD with the
platform's rules and the technology LEF's cut resistances, as the sign-off
command extracts them, and scaled by 1.12 at the slow corner and 0.88 at the
fast one through the capacitance unit. On the release 1.1 layout every net's
resistance and capacitance equalled the sign-off command's. The layout
flow's own extraction is not used for the hand-off, because it reads far
less wire resistance (a median of 0.168 of OpenROAD's on the same layout),
which made the fast model's clock arrive about 0.10 ns early at the port
registers. The SDC files hold each mode as the flow reads
it once the tree is built, with the port budgets referred to a register clock
pin, the slow library's input driving cell and the port loads.

The figures below come from ``make signoff`` of release 1.1 (9ea7560),
through ``make handoff-package`` and its folder check. The abstract is
2,469.12 by 1,644.30 um in a file of 45,288 bytes, with 84 pins for the 82
port bits, VDD and VSS.

======================================================  ==============  ==============
Figure                                                  Slow            Fast
======================================================  ==============  ==============
Minimum period of core_clk                              6.851 ns        2.738 ns
core_clk to m_axis_tvalid rising, least slew and load   3.483 ns        1.390 ns
core_clk to m_axis_tvalid falling, least slew and load  3.348 ns        1.344 ns
SPEF file                                               63,657,120 B    63,657,120 B
SPEF nets                                               56,531          56,531
======================================================  ==============  ==============

On-chip variation
-----------------

The block was signed off with 5% derates, early and late, on every cell and
net (``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell and net
delays). The Liberty models are written with these derates set, and the two
kinds of arc take them differently:

- The delay arcs (clock to output) carry no derate. Their early and late
  tables for core_clk to m_axis_tvalid differ by 2 ps or less, and a model
  of the fast shift mode written without the derates gave the same arcs.
  Apply the same cell-delay derates to them in your own timing.
- The setup and hold arcs of the inputs already hold the derated clock
  insertion to the port's register. Written without the derates, the fast
  shift model's hold of ``scan_in[5]`` fell from 0.676 to 0.615 ns and its
  setup rose from -0.527 to -0.587 ns (first table entries). A cell-delay
  derate does not change a check arc, so these are not derated twice.

Reading the block from the chip's side
--------------------------------------

``make handoff-package`` runs after ``make signoff``, because it compares
the models with the sign-off timing and gathers the sign-off reports. For
each corner, a session of the layout tool builds a small top, ``chip_top``,
from the hand-off files alone:

1. It reads the technology and cell LEF, the hand-off abstract, the cell
   library and that corner's model, and links a top whose ports carry every
   block port to a top port of the same name.
2. It places the block at (160, 180) um in a die of 2,800 by 2,000 um,
   connects VDD and VSS, and draws a TopMetal2 rail from the south to the
   north edge over each column of taps in ``power_taps.toml``, with a
   TopMetal1 to TopMetal2 via at each of the 20 taps. It fails when a tap
   is not on a TopMetal1 shape of its own supply pin in the abstract, or when
   a tap lies under a rail of the other supply.
3. It times the ports with the specification's budgets: 9.0 ns on the
   sample stream against ``sample_clk``, 2.5 ns on the result stream against
   ``core_clk``, with the block's clock uncertainty, driving cell and load,
   propagated clocks and the 5% derates. The block refers each budget to the
   clock arrival at a reference register (the ``reference`` rows of the
   sign-off timing tables, given without derate), so the top moves each
   budget by that arrival, derated as the flat timing derates the reference
   register's clock. The arrival is taken 5% late for input setup and
   output hold, and 5% early for input hold and output setup.
4. It writes the worst setup and hold slack of each of the 56 port bits of
   the two streams, and ``flow/handoff_compare.py`` compares them with the
   worst slack of the same port in the sign-off command's functional timing
   tables of the same corner.

A second session at each corner reads the shift model instead. It sets
``test_mode`` and ``scan_en`` to 1, creates the four test clocks with a
period of 20 ns, rising at 0, 5, 10 and 15 ns, and gives every port that the
hand-off ``shift.sdc`` budgets a 10 ns budget on the test clock named there.
These are the 16 scan ports and the 56 stream bits, 72 ports in all, with
the stream inputs on test_clk0, the result stream on test_clk3 and the scan
ports on the clock of the group at their end of the chain. The slacks are
compared with the sign-off command's shift tables, and again with its
capture tables. The comparison takes each port's clock, and so its reference
arrival, from the port delays in the sign-off tables. The setup and hold
reports of the test modes list only each clock group's worst paths and hold
no path at a scan port, so the tables are the only source for them.

The tolerance is 10% of the clock's reference arrival plus 0.05 ns, which
is 0.175 ns on ``sample_clk`` and 0.264 ns on ``core_clk`` at the slow corner,
and 0.105 ns and 0.142 ns at the fast corner. On the test clocks it is 0.267
to 0.272 ns at the slow corner and 0.141 to 0.145 ns at the fast one. The
flat timing takes back the derate on the part of the clock path that the
reference register shares with the port's register (clock reconvergence
pessimism), which a model arc cannot do, so the model reads up to 10% of
the insertion worse. The 0.05 ns covers the difference between the layout
tool's timer, which writes the models, and the sign-off command's. A
difference beyond the tolerance, in either direction, fails the target.

On the release 1.1 layout (``make signoff`` of commit 9ea7560, release run
record) the comparison gave the figures below. A positive difference means
the model reads more slack than the flat timing.

=========================  =========  =========  =========  =========  =========  =========
Comparison                 Func       Func       Shift      Shift      Capture    Capture
                           slow       fast       slow       fast       slow       fast
=========================  =========  =========  =========  =========  =========  =========
Port checks compared       112        112        144        144        144        144
Of these, scan ports       0          0          32         32         32         32
Beyond tolerance           0          0          0          0          0          0
Largest difference (ns)    0.245      0.112      0.227      0.097      0.226      0.097
Most positive (ns)         +0.018     +0.013     +0.008     +0.002     +0.008     +0.002
Not compared               0          0          0          0          0          0
=========================  =========  =========  =========  =========  =========  =========

The model is never more than 0.018 ns optimistic. Every large difference is
at an output, where the model reads less slack than the flat timing, most at
the slow corner on the result stream (``m_axis_tdata[4]``, 0.245 ns). A
flat timing of that path in the layout tool, run by hand on the same layout
with the sign-off parasitics, took back 0.091 ns of reconvergence
pessimism, which a model arc cannot, and read the path 0.137 ns slower than
the sign-off command does. ``scan_in[5]`` holds 0.126 ns in the
model and in the flat timing alike (0.1262 against 0.1257 ns).

On the second attempt at release 1.1 (206b0cf) the fast shift and capture
comparisons failed on the hold of ``scan_in[5]``, 0.275 ns in the model
against 0.126 ns flat. The models were then written from the layout flow's
own extraction, whose lower wire resistance made the port register's clock
arrive about 0.10 ns early, and the top launched the hold from the late
reference arrival. Both are fixed as described above. On the release 1.0
layout every comparison of all six columns passed, the largest difference
being 0.185 ns on the slow shift and capture models.

The rows are written to ``top/ports_CORNER.tsv``,
``top/ports_shift_CORNER.tsv`` and ``top/ports_capture_CORNER.tsv``.

``make handoff-package-test`` shows that each step fails on a broken input:

- the comparison, when one arc of the slow model (the setup of
  ``s_axis_tdata[0]``) or of the slow shift model (the setup of
  ``scan_in[3]``, then 0.411 ns off against 0.272 ns) is moved by 0.5 ns, and
  when the sign-off table sets no delay on a scan port or puts its delays on
  two clocks
- the top, with a tap moved off its strap or with a hand-off ``shift.sdc``
  that budgets only seven scan inputs
- the gathering, with the sign-off output missing, its ``report.json``
  missing, a timing report missing, a verdict other than PASS or a report of
  another GDS, and with the peak variant's output missing, its drop check
  failed or its report on another ``final.def``
- the chain description, on a missing lockup latch, a renamed flip-flop or a
  moved test clock edge.

Package contents
----------------

``make handoff-package`` then gathers the package into the hand-off folder
and writes ``MANIFEST.sha256`` last, with the SHA-256 of every file of the
package, one line each. Build logs, stamps and the tests' work folders are
left out. The folder check (``flow/handoff_check.tcl`` with ``--package``)
fails when a listed file is missing or differs from its hash, when a file is
not listed, or when the manifest is older than a file it lists.

=====================  ============================================================
Path in ``handoff/``   Contents
=====================  ============================================================
``doc/``               The specification, the interface document and these notes
``chains.rst``         The chain description
``spare_cells.txt``    The spare cells with their places and scan positions
``signoff/``           The ``report.json`` files of the main run and of the shift and
                       peak variants, ``summary.rst`` (verdicts, power and drop of each
                       run, figures, DRC, LVS, antenna and timing items, and the
                       variants' power and IR items), the setup and hold reports of
                       each mode and corner, the antenna report and the DRC marker
                       databases
``top/``               The port comparison of each mode and corner
``ir/``                The IR reports, when they have been built
``README.txt``         Says whether the IR reports and comparisons are included
=====================  ============================================================

The gathering fails when the sign-off output of the main run, the shift
variant or the peak variant is missing, when the main run's verdict is
neither PASS nor OPEN, when an open item of the main run has no pending
reason, when a variant's power or IR check did not pass, when the main run's
report lists another ``final.gds`` than the package holds, or when a variant's
report lists another ``final.def`` than the main run's. The folder check also
fails when a report is missing or when ``summary.rst`` lacks a run's verdict
or its power and drop.

Built by ``make signoff`` of release 1.0.1 (commit 59370d9), the package
holds 66 files, the IR reports included, and ``summary.rst`` gives these
verdicts and figures:

=====================  =======  ==========  ==============
Run                    Verdict  Power (mW)  Worst drop (%)
=====================  =======  ==========  ==============
``organza_icr``        OPEN     85.07       0.542
``organza_icr_shift``  PARTIAL  58.13       0.326
``organza_icr_peak``   PARTIAL  92.34       0.580
=====================  =======  ==========  ==============

The main run is OPEN on the density rule TM2.c alone, which ``summary.rst``
lists with its reason under Open items. From release 1.0.2 the density rules
run in a configuration of their own (see Density fill above), which the
package does not include.
The shift and peak variants run only the power and IR checks, so their
verdict is PARTIAL.

What was not done: the abstract has not been compared with the GDS or run
through DRC, and the top is not routed. Capture is compared through the
shift models rather than a model of its own, and the top does not time the
change of ``scan_en`` (the settling step does, on the flat layout).
The final DEF stays in ``build/organza_icr/layout/final.def`` and is not
copied into the folder.

``make signoff`` builds the views before it runs the sign-off. The
README's targets table gives the sign-off figures and the run that made
them.
