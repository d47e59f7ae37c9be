Release equivalence
===================

Release 1.1 puts most registers behind clock gates and writes them in
next-state form, so every group holds its value through a multiplexer while
its gate is closed. This run tried to prove the gated RTL (branch gating,
5e4b91e) equal to the release 1.0 RTL (39afd6d) at the ports with the
equivalence tool. The whole design gave no answer, so the comparison was
made unit by unit. Three of the ten units were proved equal both ways.
Six differ at their own ports, and the gain estimator gave no answer.
Whether the gated design equals release 1.0 at the block's ports is
therefore not proved.

Set-up
------

``make equivalence-release`` takes ``rtl/`` and ``design.json`` of 39afd6d
from the history with ``git archive``, and fails if the commit is missing
(seen with a commit that does not exist). For each unit of
``tests/equivalence/release_units.toml`` it copies both designs, synthesizes
the unit of one copy and proves that netlist against the other copy's RTL:

- forward: the gated netlist against the release RTL, then backward: the
  release netlist against the gated RTL,
- from a reset held for two clock ticks, after which every input is free,
- with the clock gates taken as load enables and ``scan_en`` held at 0,
- with registers unpaired, each power-up of the netlist acting as some
  power-up of the reference at every output and macro pin on every cycle,
- within 1,200 s and 4 threads per proof.

Only a pass of the recipe counts. A difference or no answer fails the unit.

The tool compares every macro pin on every cycle, which is more than the
ports show. Both copies are therefore read with the SRAM wrappers replaced by
the views in ``tests/equivalence/views``. A view passes the address to the
macro only on an access, and the write data (masked by the write mask) and
the mask only on a write, and 0 otherwise. It takes the macro's read data
only in the cycle after a read and holds it until the next one. This follows
the kit's behavioural model of the macros, in which the memory and the output
change only on an enabled edge. A macro that used its pins in other cycles
would not be covered.

Whole design
------------

These runs used the recipe of ``make equivalence`` by hand, with the release
RTL as the reference and ``clock_gates: as_enables`` added.

==============================  ==================  =======  =====================================
Job                             Verdict             Time     Point
==============================  ==================  =======  =====================================
Real SRAM wrappers, no reset    NOT-EQUIVALENT      96 s     ``A_ADDR[5]`` of a decoder message
                                                             macro, frame 2, ``test_mode`` 1
SRAM views, no reset            INCONCLUSIVE        206 s    No relation between the registers
SRAM views, reset, 2 ticks      INCONCLUSIVE        974 s    No relation between the registers
==============================  ==================  =======  =====================================

The first difference is an address on an idle macro port, which led to the
views. The third run's diagnosis lists 2,013 registers without a partner and
3,627 points resting on them. The row ``top`` of the unit list holds the same
job (``--only top``) but was not run through the target.

Units
-----

The results below come from ``make equivalence-release`` run on the working
tree that was committed as c8d0b85 (RTL of 5e4b91e). The second table gives
the rerun on branch holdmux (a05a794), with ``--design`` pointing at a
checkout of that commit.

============  =========  =========  ===============  ==================================
Unit          Forward    Backward   Holdmux          First difference (forward)
============  =========  =========  ===============  ==================================
input         equal 1 s  equal 2 s  equal both ways
frame_store   equal 3 s  equal 2 s  equal both ways
sequencer     equal 0 s  equal 0 s  equal both ways
lane0         differs    differs    differs          ``app_read_bit[1]``, frame 6
lane1         differs    differs    differs          ``app_read_bit[1]``, frame 6
extrinsic     differs    differs    differs          ``x_read_data[10]``, frame 6
decoder       differs    differs    differs          ``decoder_read_address[2]``, frame 6
app           differs    differs    differs          ``app_read_value[0]``, frame 6
output        differs    differs    differs          ``word_address[3]``, frame 30
gain          no answer  no answer  no answer        No relation (919 s and 842 s)
============  =========  =========  ===============  ==================================

Every difference is found within 35 s. Each lies on an address, select or
read data port, where the gated RTL now loads a register only with its
strobe or after an access and release 1.0 loaded it on every cycle. For the
decoder, release 1.0 loads ``decoder_read_address`` on every edge, and the
gated RTL only with ``issue``. Such a value may be one that the receiving
unit ignores, but no run here shows that. The proof that would settle it, the
whole design, gave no answer. The bench was not run in this work.

The gain estimator's diagnosis names ``reset_open`` and the work gate as
registers without a partner, and ``add_first``, whose reset value changed
from 0 to 1, at its clear. On holdmux only its forward proof was run, which
gave no answer after 926 s.

Bad input
---------

``make equivalence-release-test`` runs the same steps with the decoder of
HEAD's RTL as the reference. The unit as it is passes (forward, 3 s). The
copy with the datapath gate's enable cut by one cycle, as in the enable-cut
test, gives a counterexample: ``decoder_write_data[100]`` differs in frame
28, and the tool's suspect is ``datapath_gate.gate``. The release RTL cannot
serve as the reference here, because the decoder already differs from it
without a cut. The same pair of runs on holdmux (a05a794 as both design and
reference) also passed and then differed at ``decoder_write_data[100]``
in frame 28.

Not proved
----------

- Equality of the gated design and release 1.0 at the block's ports.
- The seven units that differ or gave no answer.
- The top level's own logic. Its RTL differs from release 1.0 only in the
  ``scan_en`` connection of ``u_gain``. The clock multiplexers and reset
  synchronizers are outside every unit.
- Each unit netlist rests on synthesis, whose netlist is not separately
  proved against the unit's RTL in this target.
- Glitches on the gated clocks (``control_rule: off``), the scan shift path
  and behaviour before the first reset.
