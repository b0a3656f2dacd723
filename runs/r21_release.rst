r21: release 1.3, after the release check of 1.2
================================================

Release 1.2 (commit 286eb6c) was signed off by run r18. The release check of
1.2, one ``make signoff`` of commit 91a4617 (release 1.2's files and their
records) in a clean checkout with an empty build folder and the default router
lock, did not repeat it: revision A failed on two open nets, and B passed with
r18's figures. This record gives that run, the three faults that it showed
(open nets after the ECO's route of changed nets, a layout that did not
repeat, shapes in the notch), their fixes, and the runs after them: r19,
which stopped in B's global route, r20, which was lost with its machine, and
r21, in which A passed sign-off and B missed it on one pin's slew.

Release check of 1.2
--------------------

The command ran from 04:02:57 to 07:36:21 UTC (3 h 33 min) on a 15-core,
48 GB machine without swap, with A's and B's detailed routes taking turns on
the router lock, and exited with status 2. A's record run printed::

    FAIL  lvs          6 of 7 items passed, 389 s
    FAIL  parasitics   0 of 3 items passed, 490 s
    FAIL  routing      4 of 5 items passed, 1328 s
    SIGNOFF FAIL chest (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its routing item ``opens``::

    2 of 80643 signal nets open: net8981 (_29271_/A on M1 at 120.609 102.751 um does not reach _24169_/A), clknet_leaf_150_clk_regs (u_pursuit.tap_data[18]$_SDFFCE_PN0P_/CLK on M1 at 127.413 104.362 um does not reach clkbuf_leaf_150_clk_regs/Y)

The release run was not started. Every other check, every own check and every
read-back of A's views passed (setup ``func`` SS +8.0 ps, hold FF +8.2 ps).
B gave **SIGNOFF PASS** in its record run (29 checks) and release run (30),
every own check and read-back passing, with r18's figures (setup ``func`` SS
+7.6 ps, hold SS / FF +24.7 / +5.2 ps).

Open nets after the route of changed nets
-----------------------------------------

Both nets were routed in A's second ECO round (9 nets, 19 router markers in 4
boxes); round 1 had routed 37 nets, 15 of them over the footprint of a new or
resized cell, and its check found 210 markers in 7 boxes. Both nets had been
held as special wiring in round 1, and holding a net clears its guides. The
global router draws no guides for a net that still has a wire, and round 2
then took both nets' wires off because they ran over a resized cell. The
detailed router skips a net without guides and reports nothing, so both nets
were left with no wire at all. The stage's own check counted router markers,
among which an unreached pin does not appear.

Commit dec3e15 gives such a net guides from its old wire before the wire goes,
and logs any net that the router is asked to route without guides. After the
route, every signal net of the result is checked for opens in a session of its
own (``CHEST_OPENS_DB``): the pins of each net must lie on one connected body
of its wire and pin shapes. An open net is routed again on the global router's
guides, then a second time with the nets beside its open pins released, and a
net still open stops the stage with an error. On a copy of run r17's
databases, which the release check repeated exactly for A, round 2 then routed
both nets and left 0 of 80,643 signal nets open; the two rounds from r17's
routed database took 10.5 minutes. The check failed on its bad inputs: a
routed database of A with one wire removed (``make checks-fail``) and the
flow's small example design with one wire removed (``make eco-repair-check``).

A layout that did not repeat
----------------------------

The databases of each stage of r17, r18 and the release check, all built from
the same inputs at 8 threads, were compared by checksum. A's were equal up to
the clock tree stage and first differed after the post-tree repair, B's first
differed after placement. The placer's ``optimize_mirroring`` mirrored 27,299
cells of A in r17, 27,298 in r18 and 27,299 in the release check, and 25,828
against 25,827 cells of B, from the same input database. Rerun on one input,
it gave 27,299 every time here, so the order of its work, not the input, varies
between machines or runs. Global route repair and the ECO then went different
ways.

Commit 269b483 replaces it with ``flow/mirror.tcl``, which visits cells in
database order, mirrors a cell only where that shortens the span of its nets,
and makes two passes. On r18's legal placement of A it mirrored 25,905 cells
and shortened the nets' span by 6,376 µm (the placer's command: 6,302 µm), in
10 s, with the same database twice. In runs r19 and r20 below, on one
machine, every database of A from synthesis to the final database was the
same by checksum, and B's through the clock tree. Run r21, on another machine,
gave the same mirror counts, the same global route rounds and the same A
sign-off figures as r20.

Shapes in the notch
-------------------

Release 1.2's routing blockage began 0.1 µm inside the notch, so wires, rails,
straps and vias reached up to 59 nm into it (7,256 shapes on 17 layers of run
r18's GDS, among them the die-area rectangle and the placement-blockage
layer), and ``flow/lef_notch.py`` only added them to the LEF's obstruction.
Commit 00b22a0 makes the routing blockage cover the notch on M1 to M7 exactly
to its edges, ends the row below the notch at its west edge, and draws the
GDS's die area as the L without the placement-blockage layer. The LEF's
obstruction is the die less the notch, with nothing added, and
``checks/notch_shapes.py`` fails on any shape of the LEF or GDS inside the
notch. The new power grid has no supply shape in the notch (r18's: 2,670).
Commit 1875c70 adds to the views' read-back that the GDS's die area equals the
die less the notch.

Run r19: stop in B's global route
---------------------------------

``make signoff`` of commit 1875c70 in a fresh clone with an empty build
folder, from 08:25 UTC. B's global route stopped at 09:02 in the electrical
repair of its third round with RSZ-0074 on
``u_pursuit.g_pair[0].u_multiply.u_multiply/net8674``, a net whose
incremental route left 10 of its 11 pins unreached (GRT-0304); the rounds
before had ended at −92.4 and −6.6 ps of setup. A went on to its detailed
route, in which the new notch blockage left 0 violations, its ECO (0 open
nets) and **SIGNOFF PASS** in the record (27 checks) and release (28) runs.

Commit 362d222 makes the electrical repair of a round fall back on
placement's wire estimate on RSZ-0074, as the setup and hold repairs already
did. A first form of it (commit 4241eef), which also ran the whole global
route again at the end of each round, left the rounds on r19's B at −124.0,
−51.6 and −39.2 ps and was dropped. On a copy of r19's B clock-tree database
commit 362d222 ended the rounds at −92.4, −6.6 and +5.0 ps of setup (hold
−23.2, +10.1, +10.1 ps).

Run r20: lost with its machine
------------------------------

``make signoff`` of commit 362d222 from 09:31 UTC gave **SIGNOFF PASS** for A
in its record and release runs, with every own check and read-back passing,
and was lost with its machine during B's ECO. Its A figures, noted before the
loss, equal r21's below, and A's databases equalled r19's by checksum from
synthesis to the final database; B's global route database equalled the
trial's on r19's B.

How r21 ran
-----------

``make signoff`` in a fresh clone of commit 362d222, its ``build/`` a link
to an empty folder, on a new 15-core, 48 GB machine with a swap file of
32 GB, from 11:57:47 UTC to 16:08:53 (4 h 11 min), with the default router
lock, exit status 2 (B's record run failed). The ECO 1 trial
(``runs/eco1_trial.rst``) and the function checks of ECO 1 ran beside it on
copies of its databases, at 4 threads.

.. list-table:: Stage end times of run r21 (UTC, from the databases and logs)
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both), from 11:57:47
     - 12:00
     -
   * - floorplan, scan swap, power grid
     - 12:01
     - 12:01
   * - global placement and stitching
     - 12:12
     - 12:12
   * - legalization and repair
     - 12:21
     - 12:21
   * - clock tree, its repair
     - 12:26
     - 12:26
   * - global route and its repair
     - 12:32 (two rounds)
     - 12:35 (three rounds)
   * - detailed route
     - 13:11 (36.4 min; peak 27.3 GB)
     - 14:08 (after A's, 53.0 min; peak 26.8 GB)
   * - ECO, both rounds, final database, GDS
     - 13:35 (ECO 22 min)
     - 15:33 (ECO 1 h 22 min)
   * - sign-off record and release runs
     - 13:56, 14:15
     - 15:58 (record run failed)
   * - own checks, views, views read back
     - 14:27
     - 16:09

The mirroring step mirrored 24,043 cells of A and 24,612 of B in placement,
as in runs r19 and r20.

Revision A
----------

A's global route ended its repair after two rounds at −52.1 and +5.2 ps of
setup (hold −10.7, +10.2 ps) on the new routes. The detailed route took 36.4
minutes on 8 threads and peaked at 27.3 GB. A's ECO (route of changed nets)
moved two leaves of pursuit lane 1's gated clock, over 60 ps of clock slew at
SS, to the centres of their 6 and 14 registers, with the first leaf's dummy
load. It inserted 3 slew buffers and 12 hold buffers, swapped one cell's
threshold voltage for setup, and routed 99 nets, 63 of them over a new or
resized cell, with 80,461 nets held as special wiring. The router's check
then found 361 markers in 12 boxes; two repair rounds routed 18 and 3 nets
again and left 85 markers in 5 boxes, none on the nets of the last round. The
open-net check found 0 of 80,688 signal nets open, so no open-net repair ran.
The second ECO round found nothing to repair. The ECO stage took 22 minutes.

The record run gave **SIGNOFF PASS**, 27 checks passed, and the release run
**SIGNOFF PASS**, 28 checks passed, with the figures of run r20 (the lock
check is not applicable in a clone outside the project's workspace):

.. list-table:: Revision A, sign-off record runs, before and after
   :header-rows: 1

   * - Figure
     - r21 (362d222)
     - r18 (286eb6c)
   * - setup ``func`` SS / TT / FF (ps)
     - +6.9 / +205.0 / +274.9
     - +6.9 / +182.5 / +278.3
   * - setup ``shift`` SS / TT / FF (ps)
     - +761.6 / +834.3 / +877.2
     - +760.3 / +835.2 / +879.9
   * - hold, both modes, SS / TT / FF (ps)
     - +17.3 / +14.6 / +8.1
     - +23.7 / +16.3 / +7.9
   * - clock slew at TT (ps)
     - 41.4
     - 36.2
   * - port registers off the mean, sign-off (ps)
     - 14.7 (SS)
     - 12.9
   * - routing
     - 0 violations, 0 of 80,688 open, 0 shorts; 486,513 µm, 823,097 vias
     - 0 violations, 0 of 80,626 open, 0 shorts; 487,638 µm, 818,820 vias
   * - DRC judged (stock-rule markers)
     - 0 (31,887)
     - 0 (32,336)
   * - static IR drop, VDD
     - 2.34% (16.4 mV)
     - 2.34% (16.4 mV)
   * - power at TT (mW)
     - 105.2 (83.4 SRAM estimates, leakage 1.77)
     - 105.1
   * - placed cells, cell area
     - 79,944, 10,189.6 µm²
     - 79,877, 10,176.0 µm²

Own checks of A: reset state, scan shift, the placed design and the clock
arrival check passed. Utilization 50.0% of the L (west arm 51.7%, east arm
44.8%), SLVT 2.7% (2,172 of 79,944 cells), 370 of 370 pins in place, chains of
878 and 879 flops and the ring's 289. Clock arrival at SS: ``clk`` 7,029
registers, mean 314.7 ps, skew 53.9 ps, its 388 port registers at most
14.7 ps off the mean (10.7 ps at FF; own limit 30 ps); SRAMs −13.9 to
+25.0 ps off (own limit 50 ps); ``ring_clk`` port registers at most 4.1 ps
off.

Views of A: every read-back passed, the notch check among them ("no shape
reaches into the notch"). OpenSTA on the netlist, SPEF and stand-alone SDC
against sign-off: ``func`` SS setup +6.9 / +6.9 ps, hold +17.3 / +17.3;
``func`` FF +275.0 / +274.9, +8.1 / +8.1; ``shift`` SS +761.6 / +761.6,
+22.9 / +17.3; ``shift`` FF +877.2 / +877.2, +8.3 / +8.1.

Revision B
----------

B's global route ran three repair rounds, ending at −92.4, −6.6 and +5.0 ps
of setup (hold −23.2, +10.1, +10.1 ps), as in the trial of commit 362d222 on
r19's B. The fallback on placement's wire estimate acted twice: the setup
repair of the first round and the electrical repair of the third stopped on
RSZ-0074 at ``u_pursuit.g_pair[0].u_multiply.u_multiply/net8674`` (found
route to 1 of 10 and of 11 pins).

B's whole-die ECO (B's default) moved three clock leaves over 60 ps of clock
slew at SS, resized 2 cells and inserted 10 buffers for slew, swapped 37 cells'
threshold voltage for setup and inserted 12 hold buffers. Its route stopped
once on DRT-1231 at ``u_rebuild.g_lane[0].u_lane/phase[1]$_DFF_P_/SI`` (net
``net10469``, not touched by the ECO) and ran again with that net's wires
destroyed. The open-net check found 0 of 80,881 nets open. The second round
saw on the extracted wires one pin over the slew limit::

    _35554_/A2                            320.00  322.08   -2.08 (VIOLATED)

and the resizer reported "Found 4 slew violations" and 4 nets repaired,
inserted 2 hold buffers and routed the whole die again. Round 1 had shown the
same pin at 321.77 ps among 5, and the resizer had reported 15. The record
run then gave **SIGNOFF FAIL**, 27 checks passed::

    FAIL  electrical   11 of 13 items passed, 476 s
            fail slew/func/SS: 1 pins over; worst _35554_/A2 0.3221 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _35554_/A2 0.3221 ns (at most 0.32)
    SIGNOFF FAIL chest-b (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

and the release run was not started. The net ``_17809_`` runs 21.7 µm from
its driver ``_35552_`` (AO21x1) to its one load. The resizer's repair judges
slew on its own wire estimate, which it has none of in the ECO session
(EST-0027: wire load models), not on the extracted parasitics that the
report reads, so it never saw this net as the report did. Commit 7950fe7 adds
to the ECO, after the resizer's repair, a step that sizes up the driver of
each pin that the report on the extracted wires still shows over the limit,
to the next drive of the same cell and flavour, for at most three passes. On
B's first-round database and its extraction it sized ``_35552_`` from AO21x1
to AO21x2 and left no pin over the limit. The ECO's second round of commit
7950fe7, run by hand on copies of B's first-round database and extraction (8
threads, 25 min, the whole die routed again, 0 of 80,883 nets open), sized
the same driver, and sign-off's electrical check on its routed database then
passed every slew and capacitance item, the worst slew at SS 308.9 ps at
``_35427_/A2``; it failed only on the pending row, which then covered
nothing. The final stage, the rest of sign-off and a full run of the commit
were not run, so the miss stays in ``signoff/pending``.

Every other figure of B met its limit:

.. list-table:: Revision B, sign-off record runs, before and after
   :header-rows: 1

   * - Figure
     - r21 (362d222)
     - r18 (286eb6c)
   * - setup ``func`` SS / TT / FF (ps)
     - +5.8 / +191.8 / +274.9
     - +7.6 / +186.2 / +269.2
   * - setup ``shift`` SS / TT / FF (ps)
     - +768.1 / +840.3 / +883.0
     - +731.6 / +822.4 / +871.8
   * - hold, both modes, SS / TT / FF (ps)
     - +18.2 / +12.5 / +8.4
     - +24.7 / +13.2 / +5.2
   * - slew at every pin
     - one pin 2.1 ps over at SS (``_35554_/A2``)
     - met
   * - clock slew at TT (limit 60 ps)
     - 47.7 ps
     - 51.1 ps
   * - port registers off the mean, sign-off (limit 50 ps)
     - 13.7 ps
     - 15.2 ps
   * - routing
     - 0 violations, 0 of 80,883 open, 0 shorts; 514,181 µm, 834,628 vias
     - 0 violations, 0 of 81,113 open, 0 shorts; 515,656 µm, 837,660 vias
   * - DRC judged (stock-rule markers)
     - 0 (30,321)
     - 0 (30,419)
   * - frozen against A, equivalence
     - logic, ports and pin order unchanged; 7,322 registers and 141 outputs
     - the same
   * - static IR drop, VDD
     - 2.34% (16.4 mV)
     - 2.34%
   * - power at TT (mW)
     - 105.5 (83.4 SRAM estimates, leakage 1.78)
     - 105.4
   * - placed cells, cell area
     - 80,161, 10,214.2 µm²
     - 80,386, 10,225.1 µm²

Own checks of B: reset state, scan shift, the placed design and the clock
arrival check passed: utilization 53.2% of B's L (west arm 54.2%, east arm
50.2%), SLVT 3.2% (2,533 of 80,161 cells), 370 of 370 pins. Clock arrival at
SS: ``clk`` mean 303.8 ps, skew 102.2 ps, its 388 port registers at most
13.7 ps off the mean; SRAMs −16.5 to +13.0 ps off.

Views of B: every read-back passed, the notch check among them. OpenSTA
against sign-off: ``func`` SS setup +5.8 / +5.8 ps, hold +18.2 / +18.2;
``func`` FF +274.4 / +274.9, +8.4 / +8.4; ``shift`` SS +768.1 / +768.1,
+18.2 / +18.2; ``shift`` FF +883.0 / +883.0, +8.4 / +8.4.

Own checks on bad inputs
------------------------

``make checks-fail NUM_CORES=8`` and ``make checks-fail REVISION=B
NUM_CORES=8`` ran on r21's builds in a clone of commit 1b1d263, whose
``Makefile`` names the failure that each bad input must print, from 16:27 to
16:47, and both ended with exit status 0: on each revision all 10 bad inputs
of the own checks (the open-net check on a routed database with one wire
removed among them) and all 8 of the views' read-backs (a shape added across
the notch's edge among them) failed for the reason given. A first run of A's
at 14:32, in r21's own clone, had also exited 0, but there four bad inputs
took any failure, and the stamp test's bad input failed because its patch no
longer applied.

CI
--

A cold run of ``.ci/run`` at commit 40d10d0, in a fresh clone with an empty
HOME, exited 0 in 1,111 s beside the bad-input runs above; one at commit
1b1d263, beside B's sign-off, in 1,319 s. Both include the ECO 1 function
checks (``make eco1-function``, about 7 minutes beside the flow).

Open
----

- B's slew miss (one pin, 322.1 ps against 320 ps at SS) stands in
  ``signoff/pending``. Its fix (commit 7950fe7) has not been through a route
  and sign-off, and release 1.3 waits for one ``make signoff`` that passes on
  both revisions.
- At commit 362d222 ``make stamps-check`` failed, so CI of that commit was
  red: the stand-in openroad wrote no ECO database, since ``flow/eco.tcl`` now
  copies its last round's. Commit 897600b fixes the stand-in, writes the
  date-based bad input of the stamp test against the present
  ``flow/flow.mk`` (its old patch no longer applied, and the target accepted
  any failure), and names the failure that each bad input must print.
- The repair of open nets after the ECO's route did not act in r21: no net
  was open after either revision's ECO.
- A's route of changed nets left 85 router markers in 5 boxes that sign-off
  does not count (r18: 193 in 6 boxes); the ECO 1 trial record explains such
  markers as the checker's tile-edge artefacts.
- B's ECO route stopped on DRT-1231 again, and its global route needed the
  fallback on placement's estimate twice; neither cause is known.
- The lock check is not applicable in a clone outside the project's
  workspace.
