ECO route of the changed nets only
==================================

The ECO stage destroys the wires of every net whose pins changed and runs the
detailed router again. The router then takes the die's other 80,000 nets as
its own: its first iterations walk and rip up the whole die, 25 minutes each on
8 threads at 28 GB, and an ECO round takes about an hour (57 minutes of detailed
route for revision A's 62 nets, 28.5 GB). This run asks whether the router can
route the changed nets alone and leave every other wire as it was.

Method
------

With ``CHEST_ECO_ROUTE=nets``, ``flow/eco.tcl`` does the same repair,
legalisation and global route as before, and then, ahead of the router:

- every net that still has its wire is held: its wire's shapes are copied into
  special wiring of the net, the net is made special, and its wire is detached
  from it. The router reads special wiring as fixed metal and routes no special
  net; it rewrites every wire that is attached to a net, so the held wires are
  kept off the net until the route is done;
- the held nets' guides and their pins' stored access points are cleared, since
  the router stops on both (DRT-0218, DRT-0300);
- a box of special wiring whose sides are both odd goes in as two boxes, since
  the router reads special wiring as a path along an even side (DRT-0102).

After the route each held net loses its special wiring and gets its own wire
back. The router's pin access then looks only at the pins of nets that it
routes. Nets whose wires are gone, those whose pins changed and those of
resized cells, are routed as before.

Revision B's routed database and its extracted parasitics, from a build of
commit b3a37eb, were copied to a build folder of their own and the ECO stage
run on them with 4 threads (``NUM_CORES=4``), then the final stage, the GDS
rule of ``flow/flow.mk`` by hand, and sign-off's routing and DRC checks. The
machine ran other builds beside it.

Results
-------

.. list-table:: ECO of revision B, changed nets only (commit 8a96afb), against the whole-die route
   :header-rows: 1

   * - Figure
     - Changed nets only, 4 threads
     - Whole die, 8 threads
   * - repair
     - 2 cells resized and 5 buffers for slew, 6 resized for setup, 17 hold buffers
     - the same repair
   * - nets routed
     - 65: 46 whose pins changed, 19 of the 8 resized cells, which had no wire left
     - 46 and every other net of the die
   * - nets held as special wiring
     - 80,623, in 22 s
     -
   * - pin access
     - 2 min 12 s
     - 7 min 55 s
   * - iterations 0 and 1
     - 10 min 0 s (108 markers), 12 min 2 s (4)
     - 23 min 15 s for 90% of iteration 0, then DRT-1231 on an untouched net
   * - detailed route
     - 1,554 s (25.9 min), 0 markers after iteration 5
     - 57 min for revision A's 62 nets
   * - ECO stage
     - 30 min 38 s, peak 15.0 GB
     - about an hour, 28.5 GB (revision A)

The whole-die figures of revision B are from its own ECO log, which stopped on
DRT-1231; those of revision A from the run that routed its ECO.

Checks of the result:

- the router's DRC report (``reports/eco_route_drc.rpt``) is empty;
- of the 80,666 nets routed before the ECO, 80,623 have wire data equal entry
  for entry to the routed database's (opcodes and operands of each wire, read
  in OpenROAD's Python); the other 43 are routed ones;
- no signal net of two or more pins is left without a wire;
- the final stage ran on the result in 4 min 7 s (3.2 GB); setup +5.42 ps and
  hold +8.09 ps on the flow's extraction. Three pins of one repair buffer's
  104 µm net (``net13498``) are at 400 to 413 ps of slew against 320: the wire
  is 111.8 µm, so the repair placed that buffer too far, not the route;
- the GDS rule wrote ``final.gds`` in 34 s;
- sign-off's ``routing`` check passed on the final database (5 of 5 items, no
  open, short or marker, 1,203 s), with the note that it holds nets with a
  non-default rule to the LEF's spacing, not to the rule's; 515,690 µm of wire,
  against 515,758 µm after B's detailed route;
- sign-off's ``drc`` check passed on the GDS (3 of 3 items, 2,548 s), on 84 of
  the die's 416 windows, with 30,596 markers in the 15 rules that stock blocks
  break too, which it does not judge.

Clock nets
----------

39 nets of the tree (root and trunk) carry the tree's non-default rule, twice
the layer's spacing. A special net gets only the layer's spacing from the
router: nine shapes of three routed nets (``net13510``, ``net11199``,
``u_pursuit.g_lane[0].write_data[24]``) came to 24 nm of a rule's net on M4 and
M5, where the rule asks 48 and the layer 24. The same three nets kept the
rule's spacing in the routed database before the ECO. The held shapes of a net
with a rule are now widened by the rule's extra spacing on each side (commit
d8357a8). With that, those three nets were routed again on the ECO's result (5
min 51 s, 5.9 GB): none came nearer a rule's net than its spacing, the router's
report was empty, and every other wire stayed as it was. Clock nets without a
rule are held like any other net, and a changed clock net is routed with its
rule, as before.

Default
-------

The route of the changed nets is now the ECO stage's default, chosen by
this run, and ``CHEST_ECO_ROUTE=die`` routes the whole
die as before. Run with the router replaced by a stand-in that prints its
call, the whole-die branch wrote the same log as revision B's earlier ECO up
to the route, called the router with the same options, and left no router
lock behind.

Memory
------

The router's memory grows with the nets that it routes, not only with its
threads: in a trial on the routed database with 13 small nets it went from 2.9
to 5.3 GB, with revision B's 65 nets from 5.3 to 14.7 GB. The ECO session held
the timing graph and both corners' parasitics through the route; they are now
released before it, which in a trial left the router 1.6 GB less at its start.

Open
----

- The clock-rule margin and the release of the timing graph were routed only
  on small sets of nets (three and five nets beside clock trunks, 13 scattered
  nets). The whole stage as committed ran once more with the router replaced by
  a stand-in: it held the same 80,623 nets, listed the same 65 to route, and
  gave every held wire back unchanged (3.6 GB).
- Iterations 0 and 1 still visit every tile of the die. With 13 small nets a
  visit took about a minute, so most of their time here is the routing of the
  65 nets in the tiles that they cross.
- A held net keeps its wire even where a moved or resized cell now sits under
  it, and the router cannot move a held wire. This run had no such marker; one
  would stay to the router's last iteration.

Run r13
-------

In run r13 both revisions took this route, with wires on M1 and M2 over a new
or resized cell routed again too (commit b3152b7). The router's own report was
empty after each round, but sign-off's routing check found 9 markers on A and 5
on B (end-of-line keep-out and spacing on M3 and M4, corner spacing on M2, M4
and M5), each between a net that the ECO routed and a held wire. The router
judges special wiring by fewer rules than its own nets, so the held wires need
a last check with every net released, or a repair of the markers with the held
nets free. Until that is in the stage, the route of changed nets does not pass
sign-off. See ``runs/r13_release.rst``.

Router's check after the route
------------------------------

Since commit 7ef39d0 the stage ends its route of changed nets with the router's
own checker (``drt::check_drc``), run over every net that it routed once all
held wires are back as wires. The nets of each marker that touches a routed
net lose their wires, get guides drawn one gcell around their old wires, and
are routed again with every other net held; the checker then runs over them
again, for at most three rounds. Markers that remain are written to
``reports/eco_check_N.rpt`` and left to sign-off.

The checker's time and memory follow the area that it reads: on revision A's
database of run r13, the whole die took 475 s and 39 GB on 8 threads, a box of
36 µm² 8 to 10 s and 1.7 GB, most of it fixed. The stage therefore cuts the die
into squares of 50 µm and checks, in each, the bounding box of the routed
nets' shapes there, one micron wider on every side. Run in the ECO's own
session, the checker held 12 GB after 17 boxes, and the next route then read
49,358 pin groups instead of 13,463, with iteration 0 at 23 GB: it now runs in
an OpenROAD session of its own (``flow/eco.tcl`` with ``CHEST_CHECK_DB`` set),
on a database that the stage writes for it and deletes afterwards.

The checker also reports markers at its own tiles' edges that are not there.
Only a marker that names a net that the stage routed counts.

Trials on run r13's revision A (database after both ECO rounds, 4 or 8
threads, other builds on the machine):

- over the 117 nets that its two rounds routed: 17 boxes, 444 s, 12.3 GB;
  701 markers, of which 18 name a routed net. They are the 9 markers that
  sign-off listed and more at the same places, and 4 markers of three nets
  that sign-off did not list: ``clknet_leaf_70_clk_regs`` and
  ``clknet_leaf_394_clk_regs`` alone, and ``_00398_`` of pair 0's multiplier;
- the 6 nets of the signed-off markers and the two clock leaves, routed again
  with all else held: 495 s, 10 markers in iteration 0 and none after iteration
  3; the checker then found no marker around them (4 boxes, 94 s);
- the loop as committed, started from those 9 nets: round 1 found 81 markers
  in 4 boxes (128 s), 7 nets routed again (447 s); round 2 found 44 markers,
  none naming those nets, and the loop ended. Peak 5.6 GB.

Sign-off has not yet judged a database made so; run r14 is the first.

Repair rounds in sessions of their own
--------------------------------------

In run r14 the repair round of revision B stopped before routing, on
DRT-0218 ("Guide is not connected to design"), first with the guides that the
router had kept, then with guides drawn along the nets' own wires. Run r15
(``runs/r15_release.rst``) met the same stop on B with both kinds of guide that
the stage can give, the wire-drawn ones and ones from the global router for
the nets alone (``grt::add_net_to_route``, then ``global_route``). In both
attempts the router found none of the nets' pins in their guides: 166 pins
were "not covered" (DRT-0215), all 129 pins of the tie-low net ``_21196_``
among them, and six nets then stopped on DRT-0218.

The same 13 nets on the same database (the stage's database before the round,
written by it) routed in an OpenROAD session of their own with the stage's own
procedures and the wire-drawn guides: no DRT-0215, 85 violations after
iteration 0 and none at the end, 451 s on 8 threads and 10.8 GB. The router's
second ``detailed_route`` in one session therefore does not read its pins as
the first one did. Since commit 6cfe40e each repair round runs
``flow/eco.tcl`` with ``CHEST_REPAIR_DB`` set, in a session of its own, on the
database that the round before it wrote; the checker of the next round reads
that database. A round whose route stops (on either kind of guide) writes
nothing, and the stage keeps the database from before the round, whose markers
are listed in ``reports/eco_check_N.rpt`` and left to sign-off.

The stage as committed at 676a212, with ``CHEST_ECO_ROUTE=nets`` on a copy of
B's routed database of run r15 (6 threads, beside B's sign-off), moved the
slow clock leaf, routed 95 nets in 585 s, and found the same 13 nets on 517
markers (152 s). Round 1 routed them in a session of its own in 295 s (no
violation), round 2 two nets of 429 markers in 81 s, and the third check left
7 markers, on the nets of round 2, which the stage then leaves to sign-off.
The route of changed nets therefore still leaves markers on B; B's default is
the whole-die route (below).

``make eco-repair-check`` (part of ``make test``) runs the procedures on the
flow's small example design ``gcd``, routed by the stock flow: six nets routed
again on each kind of guide with every other net held, no router marker after;
guides that cover only each pin's own gcell on M1, which cannot be joined,
must stop the router on DRT-0218 and give every held wire back; the same nets
then route on the global router's guides in the same session. ``make
checks-fail`` shows it failing on a copy of the stage whose stopped route
keeps the other nets held. The example design is too small to show the
second-route fault above.

The nets route left two other faults on B in run r15 that no router report
showed: after the second ECO stage's route of 7 nets ("0 violations"), sign-off
found two of those nets open (``u_correlator.g_group[0].u_group/_00685_`` and
``u_correlator.bank_lanes_in_phase[31]``, each with one pin on M1 not reached).
The cause is not known. Revision B therefore takes the whole-die ECO route by
default (``CHEST_ECO_ROUTE=die``), which left no router marker on revision A
in run r11.
