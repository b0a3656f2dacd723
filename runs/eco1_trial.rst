ECO 1 trial: the finer stop threshold on run r21's layouts
==========================================================

The ECO stage (``flow/eco1.tcl``, ``make eco1``) edits a revision's released
``final.odb`` so that ``selected_level`` takes bits 21:6 of the selected
magnitude, or 0xFFFF when bit 23 or 22 is set. This trial ran it on copies of
the databases of run r21, a ``make signoff`` of the release 1.3 candidate
(commit 362d222), at 4 threads, beside r21 itself.

The edit
--------

The stage removes the fill, locks every released cell and finds the cones of
the sixteen level registers' D inputs back to registers. Each cone has 10 to
13 cells, of which 5 (6 for bit 12) drive nothing but their own bit; the others
are buffers and inverters on magnitude bits and on the selects, shared with the
comparators and with the other bits, and stay as they are. Each of the own
cells' three magnitude pins is moved from bit *k* to bit *k* − 2 of the same
source and polarity, on the net that bit *k* − 2's cone read, so that every
magnitude net keeps its load. Bits 7:6 come through new buffers and
inverters from the registers' outputs. The saturation of the selected source
(``take_a``, then ``take_b``, then the untouched maximum) is made from the QN
outputs of bits 23 and 22 and gated by ``final_take``; it is ORed in after
the last cell of each cone. New cells are placed at the centre of their pins
and legalized with every released cell locked.

.. list-table:: The edit of revision A (r21's ``final.odb``)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 28: 16 OR2x2, 4 BUFx2, 2 INVx1, 3 AOI21x1, 1 AO21x1, 1 NAND2x1, 1 NOR2x2
   * - pins rewired
     - 64: 48 magnitude pins of the cones, 16 outputs of the cones' last cells
   * - cells removed, resized, moved
     - 0, 0, 0 (new cells legalized within 1.0 µm of their pins' centre)
   * - repair
     - nothing to repair on the touched nets; no buffer added
   * - nets whose pins changed
     - 103
   * - nets routed
     - 146 (43 more had wires on M1 or M2 over a new cell)
   * - nets rerouted in all
     - 151, with the router's repair rounds and the open nets
   * - open nets
     - 2 after the route (``_02537_``, ``_02540_``), routed again, then 0 of 80,716
   * - setup / hold on the flow's extraction
     - +6.83 / +8.06 ps (released: +6.93 / +8.05 ps)
   * - stage time
     - 20 min 41 s (7 min of it detailed route); with the final stage, GDS and
       picture 24 min 35 s

The level's D paths have 247 ps of setup and 66 ps of hold slack on
placement's estimate, and the resizer had nothing to do on the touched nets.
The released cells other than the level registers were dont_touch during the
repair, and every untouched net too.

The two open nets are the outputs of ``a_magnitude[8]`` and
``a_magnitude[11]``, both touched by the edit. The stage lists the nets to
route that have no guides, and these two were the only ones: the global
router's incremental route had left them without guides, and the detailed
router drops such a net without a message. The open-net check of
``flow/eco.tcl`` found both and routed them again on global guides of their
own, in 62 s. The second run of the stage on the same database gave the same
two nets. Why the incremental route gives them no guides is not known. A
trial on r21's ``route.odb`` (unfilled) left no open net.

Proof of the edit
-----------------

``checks/select_equiv.py`` cuts the fan-in cone of the level registers out of
the final netlist (148 cells, 73 register outputs) and proves it by SAT equal
to the next state that yosys derives from the patched ``chest_select.sv``
(``expose -evert-dff``), for every value of those registers.

.. list-table:: ``make eco1-equiv`` and ``make eco1-equiv-fail`` on revision A
   :header-rows: 1

   * - Netlist
     - Against the patched RTL
   * - the ECO's ``final.v``
     - PASS
   * - the released ``final.v``
     - FAIL, as it must (a_magnitude 0x050000 taken: bits 23:8 against 21:6)
   * - the ECO with bit 5's saturation taken out
       (``eco/threshold/cases/select_saturation_dropped.tcl``)
     - FAIL, as it must (untouched magnitude 0x4383C0, bit 22 set)

The released netlist against the released RTL passes, which shows that every
register of the netlist holds its RTL value and drives its inverse on QN.

Markers of the router's check
-----------------------------

After the route, the stage runs the router's checker (``drt::check_drc``)
over the bounding boxes of the routed nets, and routes the nets of a marker
that names a routed net again. On A the first check found 141 markers in 5
boxes, 19 of them on routed nets; two rounds routed 11 and then 1 net again,
and the last check found 3 markers (Lef58EolKeepOut on M3, net ``_02531_``),
none on a net of its round. The second check's 118 markers were of the same
kinds as the first's: Lef58EolKeepOut (79), metal spacing (18), corner
spacing (12), Lef58SpacingEndOfLine (7) and minimum width (2), on M1 to M4.

They are the checker's, not the layout's:

- every one of the 121 markers left after the first round lies within 36 nm
  of an edge of the checker's tiles, which are 7 global-routing cells
  (3.99 µm) wide from the die's origin; the 15 that lay farther were between
  routed and held nets and went with the repair rounds;
- on r21's ``route.odb``, before any edit, the checker finds the same markers
  in the same boxes at the same coordinates (11 and 13 in the two boxes of the
  trial's second check), where the whole-die router had ended with 0
  violations;
- a box 3 µm wider on every side gives the same markers again, so they are no
  effect of the box's edge;
- the shapes are via enclosures inside a wire of their own net. On net
  ``u_correlator.g_group[1].u_group/_06547_`` a VIA23 and a VIA12 sit 36 nm
  apart on one M2 segment of 54 × 18 nm; their M2 enclosures, each 28 × 18 nm,
  leave an 8 nm gap that the segment fills, and the checker reports spacing
  and end-of-line keep-out in that gap (163.427 to 163.435 µm). Where an
  enclosure ends inside a longer wire (``_19664_`` beside ``net7571`` on M2)
  it reports the enclosure's corner as a convex corner. Merged, the metal is
  one rectangle, with neither gap nor corner there.

Sign-off's routing check runs the same checker over the whole die and leaves
out the false markers at its tiles' edges, and the DRC deck judges the merged
shapes of the GDS, so both are right to count none. The 193 markers in 6
boxes of run r18 and the 210 in 7 boxes of the release check of 1.2 are the
markers of the same checker after the last round, on the same kinds of rule
and shape; they were not analysed here one by one.

Sign-off guide
--------------

No ECO level's configuration was on this branch, so the released
configuration was run on the ECO's build as a guide, each part with its own
output folder::

    signoff run signoff/chest.toml -D build=build/chest-eco1 --only placement,routing -j 4 --out build/signoff/eco1-guide-a-layout
    signoff run signoff/chest.toml -D build=build/chest-eco1 --only timing -j 4 --out build/signoff/eco1-guide-a-timing

Open
----

- Revision B ran on r21's final.odb of B (which failed sign-off on one slew pin) from 15:43 and wrote its final database, GDS and SPEF at 16:15 (28 cells added, 64 pins rewired, 180 nets rerouted, 0 open). Sign-off's placement check passed on it (4 of 4) and its routing check failed on two corner-spacing markers on M2 between ``u_correlator.g_group[1].u_group/_05897_`` and ``_06688_`` (108.869, 73.071 µm) and ``net9679`` (112.001, 73.305 µm); the router's third check had left 260 markers on B. Neither is analysed yet.
- The cause of A's two open nets is not known.
