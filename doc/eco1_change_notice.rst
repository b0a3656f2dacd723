Coltsfoot-CHEST change notice for ECO 1
=======================================

ECO 1 changes the stop rule of the pursuit on the signed-off layouts of
release 1.3, revisions A and B, and is released as 1.4. The threshold is
compared with the selected magnitude in steps of 64 instead of 256. The rule
belongs to the layout. Release 1.4 delivers ``chest`` and ``chest-b`` with the
released rule beside ``chest-eco1`` and ``chest-b-eco1`` with ECO 1. The frozen
design's RTL and flow scripts stay as they are, so make still builds release
1.3. The change is a patch of the sources, which make applies to a copy, and a
script that edits each revision's routed database.

Function
--------

.. list-table::
   :header-rows: 1

   * - Item
     - ``chest``, ``chest-b`` (every release)
     - ``chest-eco1``, ``chest-b-eco1`` (ECO 1, from release 1.4)
   * - level of the selected magnitude ``m(i)`` that the threshold is
       compared with
     - bits 23:8
     - 0xFFFF when bit 23 or 22 is set, bits 21:6 otherwise
   * - step of the threshold, in units of ``m(i)``
     - 256
     - 64
   * - stop on the threshold
     - level less than the threshold
     - level less than the threshold
   * - threshold 0
     - never stops
     - never stops
   * - threshold 0xFFFF
     - stops at every selection
     - stops where ``m(i)`` is below 2^22 − 64
   * - threshold that stops where the released rule's ``T`` stops
     - ``T``
     - ``min(4T, 0xFFFF)``

The derivation, the reason for the saturation and the layouts of each rule are
given in the Coltsfoot-CHEST specification, section Stop level, and the
controller's conversion in the Coltsfoot-CHEST integration manual, section
Stop threshold. Ports, pins, registers and their reset values, scan chains,
clocks, resets and timing budgets are those of release 1.3, and no register is
added. In the RTL the change is confined to the three loads of
``selected_level`` in ``chest_select`` and to the stop rule of the reference
model.

Levels
------

Each revision has an ECO level with a sign-off configuration of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Configuration
     - Start
     - Die-area goal
   * - ``chest-eco1``
     - A
     - ``signoff/chest-eco1.toml``
     - A's ``final.odb`` of release 1.3
     - as A's
   * - ``chest-b-eco1``
     - B
     - ``signoff/chest-b-eco1.toml``
     - B's ``final.odb`` of release 1.3
     - 39,212 µm², as B's

Both configurations include the locked limits (``signoff/chest.limits.toml``)
and point their design at the patched copy of the sources. Their equivalence
reference is the patched RTL's netlist, synthesized with the released
synthesis settings. Their ``[frozen]`` table starts from the revision's
``final.odb`` of release 1.3 and keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and ``placement``. Its ``except`` list names only
the cells that the edit removes, each with its reason.

The ECO's own targets are goals in both configurations. Filler cells are not
counted in them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 100
   * - ``nets_rerouted``
     - at most 400
   * - every locked limit
     - as for the released levels

The patch lies in ``eco/threshold/`` and covers the RTL of the selection, the
reference model's stop rule, the testbench and the case generator. Make applies
it to a copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` in the build
folder. The database edit is ``flow/eco1.tcl``. ``make eco1-function`` runs
the function checks of both ECO levels on the patched copy, and
``make eco1-checks-fail`` runs their bad inputs, each of which must fail.
``make eco1`` (with ``REVISION=B`` for B) runs the edit on a revision's
``final.odb`` and writes the ECO level's database, SPEF and GDS, and
``make eco1-equiv`` proves the edited cone of the level registers against the
patched RTL. ``make signoff`` builds and signs off both ECO levels beside the
released ones. Each edit starts as soon as its revision's final layout stands,
and each ECO level's LEF, pin order and SDC are compared with its released
level's at the end (``make eco1-abstract``).

Netlist edit
------------

The edit runs on each revision's routed database of release 1.3:

#. The fillers are removed, because the released database is filled to every
   site, and every released instance is locked.
#. The cells that load the D inputs of the ``selected_level`` registers are
   found by query. A cell in these cones that also drives the selection's
   compares (a buffer or inverter on a magnitude bit) is left as it is. Only
   pins of cells whose whole fanout lies in the cone of one bit are rewired.
#. Bits 7:6 and the saturation are taken from the magnitude registers through
   new cells, which are placed on free sites beside their fan-in. No released
   cell moves.
#. Setup, hold and slew are repaired on the touched nets only, by sizing and
   buffering.
#. Only the nets that the edit touched are routed. Every signal net is then
   checked for opens, and an open net is routed again with its neighbours
   released.
#. The database is filled again with the released filler masters.

Revision B must take the same route of touched nets. The released ECO stage
routes B's whole die (``CHEST_ECO_ROUTE=die``), because in run r15 its route of changed nets left
two nets open that the router had reported clean. If B cannot avoid a
whole-die route, its ``nets_rerouted`` figure stands in ``signoff/pending``
with its value and cause.

.. list-table:: Edit of each ECO level, run r23 on the final databases of the same run
   :header-rows: 1

   * - Figure
     - ``chest-eco1``
     - ``chest-b-eco1``
   * - cells added
     - 28 (16 OR2x2, 4 BUFx2, 2 INVx1, 3 AOI21x1, 1 AO21x1, 1 NAND2x1,
       1 NOR2x2)
     - 28, the same masters
   * - pins rewired
     - 64
     - 64
   * - cells removed, with the reason for each
     - none
     - none
   * - cells resized
     - none
     - none
   * - cells moved
     - none
     - none
   * - nets routed by the edit; rerouted, as sign-off counts them
     - 146; 144
     - 165; 161
   * - open nets after the route
     - 0 of 80,716
     - 0 of 80,911
   * - time of the ECO stage at 8 threads, final database, GDS and picture included
     - 23 min (edit 17.8 min, of it detailed route 8.1 min)
     - 25 min (edit 20.5 min, of it detailed route 10.1 min)

Both edits route only the nets that they touched, so ``nets_rerouted`` needs
no entry in ``signoff/pending``.

Tests
-----

The released bench runs, with every threshold ``T`` converted to
``min(4T, 0xFFFF)``, are the regression. Their estimates must be bit-identical
to those of release 1.3. The thresholds that they make active are 0 to 0x0200
(run ``limits``), all below 2^14, so every converted threshold is ``4T``. Run
``ring`` writes 0x5AA5 to the threshold registers only to read it back, and
never commits it. ``make eco1-copy`` compares the patched copy's vectors with
the released ones and takes each released threshold to ``min(4T, 0xFFFF)``.
Run ``settings`` is left out of that claim, because its frames are chosen to
tell apart the half-written values of a threshold update, and the bytes of
``4T`` are not four times the bytes of ``T``. It is generated again from ECO
1's own byte split. For the released update multiplied by 4, from 0x0600 to
0x0180, the half-written values are 0x0680 and 0x0100, not 0x0580 and
0x0200.

Thresholds that are multiples of 4 never test magnitude bits 7:6, and the
only frame of the released runs whose selected magnitudes reach 2^22 (the
fourth of run ``limits``) runs at threshold 0. The patched model therefore
adds run ``threshold`` with these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Must
   * - threshold ``4T + 1`` or ``4T + 3``, selected magnitude ``64·threshold − 1``
     - stop
   * - threshold ``4T + 1`` or ``4T + 3``, selected magnitude ``64·threshold``
     - go on
   * - threshold 0xFFFF
     - stop below 2^22 − 64, go on from there
   * - nonzero threshold, selected magnitude of 2^22 or more with small bits
       21:6
     - go on
   * - threshold 0x1001, magnitudes with bit 22 alone or bit 23 alone of bits
       23:22 set and small bits 21:6, selected from the lower touched block
     - go on
   * - threshold 0x1001, row words of −0.8 ten lags either side of a single
       path, magnitudes with bit 22 alone or bit 23 alone and small bits 21:6,
       selected from an untouched block
     - go on

The mutants of the patched RTL include the selection's new expression. The
default draw places none there, so ``make eco1-mutants-select`` runs the
mutants check with seed 133, whose draw over all modules holds
``a_magnitude[22]`` stuck at 0 in the saturation condition. That mutant is
caught only by the case from the lower touched block. A patch that drops the
saturation or bits 7:6, or saturates on one bit alone, is a bad input of
``make eco1-checks-fail`` and must fail a bench run. The project's own checks
(scan shift, reset state, placed design and clock arrival) run unchanged on
both ECO databases.

Sign-off
--------

Both ECO levels were built and judged in run r23, one ``make signoff`` of all
four levels from a clean checkout. ``chest-eco1`` is signed off.
``chest-b-eco1`` failed its record run on the port budgets of ``shift``: it
counts them from the reference register of revision B's released stand-alone
SDC, whose clock arrives 3.9 ps after the register nearest the mean at SS,
in the released level's own sign-off as well.

.. list-table:: Sign-off of the ECO levels, run r23 (record runs)
   :header-rows: 1

   * - Figure
     - ``chest-eco1``
     - ``chest-b-eco1``
   * - verdict
     - **SIGNOFF PASS**, record (29 checks) and release (30)
     - **SIGNOFF FAIL** on ``sdc``, 28 checks passed; release run not started
   * - setup WNS, ``func`` SS / TT / FF
     - +6.8 / +204.9 / +275.0 ps
     - +5.9 / +191.6 / +274.4 ps
   * - setup WNS, ``shift`` SS / TT / FF
     - +761.6 / +834.3 / +877.2 ps
     - +768.1 / +840.3 / +883.0 ps
   * - hold WNS, both modes, SS / TT / FF
     - +17.2 / +14.5 / +8.1 ps
     - +18.2 / +12.5 / +8.4 ps
   * - port budgets against the mean clock arrival
     - met
     - ``shift`` at SS: input minimum +3.8 ps, output maximum 4,496 ps
   * - slew, worst at SS (limit 320 ps)
     - 298.0 ps
     - 308.9 ps
   * - DRC
     - 0 judged (31,955 in the rules that stock blocks break)
     - 0 judged (30,414)
   * - LVS
     - clean, SRAMs as black boxes
     - clean, SRAMs as black boxes
   * - equivalence with the patched RTL's netlist
     - proved (``equiv``), and the SAT proof of the edited cone
     - proved (``equiv``), and the SAT proof of the edited cone
   * - frozen against the release 1.3 database
     - ports, pins, pin order, outline, clock tree and placement unchanged
     - the same
   * - static IR drop
     - 2.34% on VDD
     - 2.34% on VDD
   * - utilization
     - 50.0% (west arm 51.7%, east arm 44.8%)
     - 53.3% (west arm 54.2%, east arm 50.2%)
   * - own checks
     - all pass
     - all pass
   * - hand-off views read back; LEF, pin order and SDC equal to the released
     - pass; equal
     - pass; equal

Hand-off
--------

Each ECO level's GDS, both netlists, SPEF and the Liberty models of SS, TT and
FF are written again and read back as the released views are. The LEF, the
pin order and the stand-alone SDC must equal those of release 1.3, and the
read-back compares them.

Constraints of the ECO levels
-----------------------------

The released constraints count every port budget from the register whose
clock arrival lies nearest the mean at the corner (``at_mean_arrival``).
The edit's cells and wires move that mean by a fraction of a picosecond, which
is enough to change the choice. On revision A's layout of run r21 it moved
from ``u_pursuit.u_select.block_magnitude[5][2]`` to ``[4][2]`` in ``func``
and from ``magnitude[20]`` to ``magnitude[18]`` of
``u_pursuit.g_pair[0].u_magnitude`` in ``shift``, so the views' SDC named
another reference pin on 692 of its 1,155 lines. The ports and their budgets
are frozen, so each ECO level has constraints of its own that count from the
released level's registers. These are released cells that the edit keeps in
place.

``make eco1-constraints`` writes them into the ECO build's ``constraints/``
with ``eco/threshold/released_references.tcl``. Each is the released
constraints file of its mode, in which every ``at_mean_arrival`` is replaced
by the ``-reference_pin`` that the released level's stand-alone SDC of the
session's corner gives for that clock, and which propagates every clock on the
built tree, as ``at_mean_arrival`` does. Sign-off names the corner of each
session in ``SIGNOFF_CORNER``, and the view writer sets it alike. The script
stops when a clock of a released view has more than one reference, or none,
and when a clock that the constraints ask for has no reference in one of the
views. ``make eco1-constraints-fail`` runs it with two spoiled copies of the
released view at SS, where it must fail:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
   * - one delay of ``clk`` without its reference pin (``eco/threshold/cases/references_one_dropped.sed``)
     - ``counts the delays of clk from 2 references``
   * - every delay of ``ring_clk`` removed (``eco/threshold/cases/references_ring_dropped.sed``)
     - ``gives no reference register for ring_clk``

Both ECO sign-off configurations take their modes from these files, while the
released configurations keep the committed constraints
(``signoff/chest.modes.toml``). The ECO level's views read them too, so
sign-off and the handed-off SDC count from the same registers. The own checks
keep the committed constraints, because the clock arrival check measures
against the mean and no reference register enters it. The released views must therefore stand before an ECO level is
signed off, and ``make signoff`` writes each revision's views before its level
and its ECO level go on.

The view writer puts the SRAM derates in the order in which their libraries
are read. ``write_sdc`` orders them by the address of each library cell, which
differed between the released level's session and the ECO level's, and put
``fakeram_256x128`` last in both views of A's ECO level. Every released view of
runs r20 to r22 has the order in which the libraries are read, so this leaves
their text as it was.
