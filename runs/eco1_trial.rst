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
two nets. The cause is given under `Nets without guides on revision A`_.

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

Route of the changed nets
-------------------------

Both faults below were found on the trial's databases and fixed in the stage
(commits b8cc7f7 and be3337d). The stage then ran again on copies of the same
r21 layouts at 4 threads, B in ``build/chest-b-eco1`` and A in
``build/chest-eco1``, and is called the second trial here.

Corner spacing on revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check failed on the trial's B with these two items::

    Corner Spacing/M2: u_correlator.g_group[1].u_group/_05897_ and u_correlator.g_group[1].u_group/_06688_ at 108.869 73.071 um
    Corner Spacing/M2: u_correlator.g_group[1].u_group/_05897_ and u_correlator.g_group[1].u_group/net9679 at 112.001 73.305 um

``_05897_`` is a released net that the edit does not touch. The first repair
round routed ``net9687`` again for a marker against an edited net, which left
a corner spacing marker against ``_05897_``, so the second round routed
``_05897_`` again. It was given new pin-access vias at (108.891, 73.053) and
(112.023, 73.287), and the third check found the two markers. ``_06688_`` and
``net9679`` were held in that round. Each marker runs from a corner of the new
via's M2 enclosure to a patch of the held net, the short rectangle that the
router draws beside a via (``RECT ( 14 -9 25 9 )`` at (108.837, 73.089) and
``RECT ( 0 -9 23 9 )`` at (111.969, 73.323) in the DEF). The marker boxes,
(108.862, 73.062) to (108.877, 73.080) and (111.992, 73.296) to (112.009,
73.314), end on the patches' edges and are 15 and 17 nm wide against the
rule's 20 nm. Without the patches the gaps are 26 nm.

A held net reaches the router as special wiring, which ``hold_net`` of
``flow/eco.tcl`` draws from the wire's paths. The path iterator gives segments
and vias only, so the patches (135,264 on B) were left out. The router of each
round saw no metal there and reported 0 violations, while the checker, run
with every wire back, found the patches. Every round could therefore leave new
markers against held patches, and the third check has no round after it.

The routes of the stage now hold the patches as well. ``wire_patches`` reads
them from the wire's opcodes, since a patch is stored as four offsets from the
last point before it on that point's layer and no Tcl command decodes it. On
the trial's B database it finds the 135,264 patches of the DEF at their DEF
coordinates. It is used only with ``CHEST_HOLD_PATCHES`` set, which
``flow/eco1.tcl`` sets for its own session and therefore for the sessions of
its repair rounds and open nets. The released stage does not set it, so
``hold_net`` behaves as before there and make rebuilds release 1.3 unchanged.

Nets without guides on revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route at the start of the stage gives no guides to a net that has a
wire, and every signal net of a released database has one. The incremental
route then routes a changed net again only when the gcells of its pins change.
``_02537_`` and ``_02540_`` changed only in one load each (``_30918_/A2`` gave
way to ``_30905_/A2``, and ``_30898_/A2`` to ``_30885_/A2``), and each new
load lies in the gcell of the old one, (353, 124) and (350, 124) in 0.57 µm
gcells. Of the 75 released nets whose pins changed on A, these two are the
only ones whose gcells stayed the same, so they were left with neither wire
nor guides. Their flags, wire type and access points were those of the other
changed nets. On the flow's small example design (gcd), a session of the same
commands gave the same result: two nets whose loads were swapped within one
gcell had no guides after the incremental route, and two swapped across gcells
had 10 each.

The stage now lists the nets to route that have no guides after the
incremental route and routes them with the global router alone
(``grt::add_net_to_route``, then ``global_route``). It compares the guides of
every other net before and after and stops if any changed, and it stops if a
net to route still has none, so such a net no longer waits for the open-net
check. On gcd the two nets got 8 and 5 guides and the other nets kept theirs.
In the second trial on A the stage printed::

    eco1: 2 nets to route have no guides after the incremental route: _02537_, _02540_
    eco1: 2 nets given guides by the global router

Results
~~~~~~~

A marker counts as off the tile edges when it lies more than 36 nm from every
edge of the checker's 3.99 µm tiles (see `Markers of the router's check`_).

.. list-table:: The route of the changed nets, trial and second trial
   :header-rows: 1

   * - Figure
     - B, trial
     - B, second trial
     - A, trial
     - A, second trial
   * - nets to route, held
     - 164, 80,619
     - 164, 80,619
     - 146, 80,442
     - 146, 80,442
   * - nets without guides before the route
     - 0
     - 0
     - 2
     - 0 (2 given guides)
   * - first check: markers, off the tile edges
     - 315, 31
     - 277, 0
     - 141, 15
     - 122, 0
   * - nets routed again in repair rounds 1 and 2
     - 28, 9
     - 2, 2
     - 11, 1
     - none needed
   * - last check: markers, off the tile edges
     - 260, 3
     - 18, 0
     - 3, 0
     - 122, 0
   * - open nets after the route
     - 0
     - 0
     - 2
     - 0
   * - nets rerouted in all
     - 180
     - 165
     - 151
     - 146
   * - stage time (detailed route)
     - 1,765 s (629 s)
     - 1,266 s (557 s)
     - 1,485 s (478 s)
     - 781 s (414 s)
   * - sign-off routing check
     - FAIL, 2 corner spacing items
     - PASS, 5 of 5 items
     - PASS, with the released configuration
     - PASS, 5 of 5 items

The markers that remain after the second trial are those of the checker at its
tiles' edges. On B the rounds routed ``net706`` and
``eco1_selected_level_12_net`` again twice for one of them (corner spacing on
M3 at 79.803, 81.297 µm, 3 nm from a tile edge), and it came back at the same
place each time.

The sign-off checks of the second trial ran as follows, each in its own
output folder::

    signoff run signoff/chest-b-eco1.toml -D build=build/chest-b-eco1 --only routing -j 4 --out build/signoff/route-b-routing
    signoff run signoff/chest-b-eco1.toml -D build=build/chest-b-eco1 --only parasitics -j 4 --out build/signoff/route-b-parasitics
    signoff run signoff/chest-b-eco1.toml -D build=build/chest-b-eco1 --only timing -j 4 --out build/signoff/route-b-timing
    signoff run signoff/chest-eco1.toml -D build=build/chest-eco1 --only routing -j 4 --out build/signoff/route-a-routing

B's routing check gave ``PASS routing 5 of 5 items passed`` with 0 rule
violations, 0 shorts and 0 of 80,911 signal nets open. Its parasitics check passed (3 of 3 items).
Its timing group passed slack (setup +5.9 ps, hold +8.4 ps), corners, clocks,
sdc, constrained and exceptions, and failed electrical on one pin::

    fail slew/func/SS: 1 pins over; worst _35554_/A2 0.3209 ns (at most 0.32)

That is the pin on which r21's B failed sign-off (322.1 ps there). The ECO
does not touch it, and its start database is r21's B, which the slew sizing of
commit 7950fe7 never reached.

A's routing check also gave 5 of 5 items, with 0 of 80,716 signal nets open.
The parasitics and timing parts were not run on A's second trial.

On B's result ``make eco1-equiv REVISION=B`` passes (148 cells of 14 masters,
73 register outputs), and ``make eco1-equiv-fail REVISION=B`` sees both bad
inputs fail as they must, the released netlist and the edit with bit 5's
saturation taken out. ``make eco1-equiv`` passes on A's result too.
``make eco-repair-check`` passes with and without ``CHEST_HOLD_PATCHES``.

Sign-off guide
--------------

No ECO level's configuration was on this branch, so the released
configuration was run on the ECO's build as a guide, each part with its own
output folder::

    signoff run signoff/chest.toml -D build=build/chest-eco1 --only placement,routing -j 4 --out build/signoff/eco1-guide-a-layout
    signoff run signoff/chest.toml -D build=build/chest-eco1 --only timing -j 4 --out build/signoff/eco1-guide-a-timing

Open
----

- Revision B of the trial started from r21's ``final.odb`` of B, which failed
  sign-off on one slew pin, and so did the second trial. Its electrical check
  fails on that pin (``_35554_/A2``, 320.9 ps against 320 ps at SS) until the
  ECO starts from a B database that passes it.
- The guard on nets without guides has no bad input among the make targets
  of bad inputs yet, so it has not been seen to fail.
- The released stage (``flow/eco.tcl`` without ``CHEST_HOLD_PATCHES``) still
  holds wires without their patches, and its incremental route can leave a
  net without guides in the same way. Neither was changed, so that make
  rebuilds release 1.3 as released.
- The repair rounds also route the nets of markers at the checker's tile
  edges again, which cost B's second trial two rounds (about 3 minutes) for a
  marker that came back unchanged.
- Placement, the frozen and goal checks, DRC, LVS and the rest of sign-off
  were not run on the second trial's layouts.
