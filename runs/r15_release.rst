r15: both revisions from an empty build folder on a new machine
================================================================

Run r15 rebuilt both revisions from the committed files alone: the machine of
runs r13 and r14 had been replaced, so the build folder was empty and every
stage ran from synthesis on. It also carried two fixes into revision B's ECO,
and a third one for B's clock slew.

How it ran
----------

``make signoff`` with 8 threads for each revision and ``CHEST_ROUTE_LOCK=none``
started at 13:20 in a fresh clone of commit 2479ee7, its ``build/`` a link to
an empty folder. The clone was brought forward while the run went on:

.. list-table:: Commits taken into the running clone
   :header-rows: 1

   * - Commit
     - Change
     - Taken in
   * - a1a300f
     - the ECO's repair rounds fall back on the global router's guides, and
       keep the database from before the round if the router stops again
     - during placement, before either ECO; ``make -n route`` then wrote the
       ECO stamps of the new script, so that the level's make did not run the
       ECO again
   * - 6cfe40e
     - each repair round in an OpenROAD session of its own; revision B takes
       the whole-die ECO route by default
     - after both levels' first sign-off; A's ECO stamps were accepted for it
       (``STAMPS_ACCEPT=1``), since A's ECO stops at "no violation" before any
       changed line, and B's level was started again from its ECO

Revision B's run from its ECO on was then moved to a second clone, of commit
676a212 (a leaf buffer of the clock moves to the centre of its registers when
one of them is over the clock slew limit), whose build folder was a copy of the
first one's, both levels' stamps accepted for the new ECO script in the same
way for A. The first clone's whole-die ECO of B was stopped at its fourth
iteration to give the second one its memory (both had taken 46 GB and 16 GB of
swap).

Stage times
-----------

.. list-table:: Minutes of each stage, from the logs' times; both revisions side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both)
     - 2.0
     -
   * - floorplan, scan swap, power grid
     - 1.5
     - 1.4
   * - global placement with timing-driven repair
     - 9.1
     - 8.7
   * - stitching, repair, legalization
     - 8.2
     - 8.2
   * - clock tree and its repair
     - 3.4
     - 3.0
   * - global route and its repair
     - 5.3 (two rounds)
     - 9.9 (three rounds, no signal 11)
   * - detailed route
     - 36.9, peak 25.8 GB
     - 37.9, peak 25.1 GB
   * - ECO
     - 2.2 and 1.4, nothing to repair
     - see below

This machine is faster than the one of runs r13 and r14: the same stages of A
took 20.5, 19.5 and 89.4 minutes there (global placement, legalization,
detailed route). The flow did not change between r14 and r15 up to the ECO.
Both detailed routes ran side by side with up to 2.8 GB of swap.

Revision A
----------

A's layout repeats run r14's: every figure that sign-off gives is the same
(cells, wire length, slacks), and the layout picture equals r14's byte for
byte, since its stages repeat exactly at 8 threads and their inputs did not
change. Its detailed route left no violation;
both ECO rounds found setup, hold, slew, capacitance and the clock leaves met on
the extracted wires, so its final layout is the detailed router's own, with
fill.

The record run (``signoff run --record``, in the level's make) gave **SIGNOFF
PASS**, 27 checks passed, and the release run **SIGNOFF PASS**, 28 checks
passed. Figures:

- setup ``func`` SS / TT / FF: +4.2 / +177.1 / +273.2 ps; ``shift``: +762.3 /
  +836.4 / +880.7 ps; hold in both modes SS / TT / FF: +19.7 / +13.7 / +4.7 ps;
  TNS 0 in every mode and corner;
- clock slew at TT 40.2 ps (limit 60); port registers at most 14.7 ps off the
  mean at SS (limit 50); clock skew 64.7 ps, insertion 314.9 ps at SS;
- routing: 0 markers, 0 of 80,701 nets open, 0 shorts; 487,985 µm of wire and
  818,548 vias; DRC 0 judged (32,249 markers in the rules that stock blocks
  break); LVS clean, SRAMs as black boxes;
- static IR drop 2.34% of VDD (16.4 mV) and 2.30% of VSS; power at TT on the
  sustained workload 105.1 mW, of it 83.4 mW SRAM estimates and 1.77 mW
  leakage;
- 79,952 placed cells (76,226 synthesized), 10,181.6 µm² of cells.

Own checks of A (``make checks``): reset state, scan shift (eight chains of 878
and 879 flops and one of 289) and the placed design passed: utilization 50.0%
of the L (west arm 51.6%, east arm 44.8%), SLVT 2.7% (2,141 of 79,952 cells),
370 of 370 pins in place. The clock arrival check failed on one register, as in
r13 and r14: ``u_core_reset.stage1`` is 38.5 ps before the mean at SS (own
limit 30 ps), hanging directly on a trunk buffer.

Views of A (``make views``, read back by ``make views-check``): every
read-back passed. OpenSTA on the netlist, SPEF and stand-alone SDC against
sign-off: ``func`` SS setup +3.9 / +4.2 ps, hold +19.7 / +19.7; ``func`` FF
+273.5 / +273.2, +4.7 / +4.7; ``shift`` SS +762.3 / +762.3, +23.9 / +19.7;
``shift`` FF +880.7 / +880.7, +5.3 / +4.7.

Revision B
----------

B's global route ran three repair rounds without the signal 11 of run r14
(round 1 setup −62.6 ps on the new routes, round 3 +5.1 ps, hold +10.3 ps), and
its detailed route left no violation.

First ECO: route of changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B's first ECO (commit a1a300f's script) repaired setup, slew and hold and
routed 89 nets again (50 of them over a new or resized cell) in 514 s with
81,056 nets held. The router's check found 517 markers in 9 boxes (161 s), 13
nets of them on markers that name a routed net. Their repair route stopped
before routing, first on the guides drawn along their wires and then on guides
from the global router for those nets alone: in both attempts the router
found none of the nets' pins in their guides (DRT-0215, 166 pins, all 129 pins
of the tie-low net ``_21196_`` among them) and stopped on DRT-0218 for six
nets. The stage kept the database from before the round, as a1a300f makes it
do. The second ECO round routed 7 nets and met the same stop.

The same 13 nets on the stage's database before the round routed in an
OpenROAD session of their own with the stage's procedures (451 s, 10.8 GB, 85
violations after iteration 0 and none at the end), so the stop comes from the
router's second route in one session, not from the guides
(``runs/eco_nets.rst``, section "Repair rounds in sessions of their own").

B's record run on that layout (commit 6cfe40e's sign-off configuration, 1,412
s) gave **SIGNOFF FAIL** on ``routing``, ``lvs`` and ``parasitics``, with
``clocks`` open under its pending row:

- two nets open, ``u_correlator.g_group[0].u_group/_00685_`` and
  ``u_correlator.bank_lanes_in_phase[31]``, each with one M1 pin not reached;
  both were among the 7 nets of the second ECO round, whose router had
  reported no violation. LVS and parasitics failed on the same two nets;
- 10 router markers (corner spacing on M2, end-of-line and spacing on M4), on
  the nets that the repair round had tried to route;
- clock slew 64.6 ps at TT on 11 of 7,318 register clock pins (limit 60 ps),
  all behind pursuit lane 1's gate, against 118.6 ps on 48 pins in run r13:
  the SRAM clock buffers of run r14 took the worst of it away.

Everything else passed: setup +5.6 ps at SS, hold +8.1 ps at FF, frozen and
equivalence against A, IR drop 2.34%, DRC.

The slow clock pins hang on the leaf ``clkbuf_4_1__f_u_pursuit.g_lane[1].lane_clk``,
a BUFx16f that the tree builder left at (70.90, 36.99) µm, east of bank 0's
SRAM, while its 12 registers stand around (39.8, 36.3) µm west of it; its wire
crosses over the SRAM. A has four such far leaves in the same gated tree (up
to 39 µm from their registers), but their wires stay under the limit (A's
worst register clock slew is 40.2 ps at TT). Commit 676a212 makes the ECO move
a leaf to the centre of its registers when one of them is over 60 ps of clock
slew at SS; in A none is (worst 46.3 ps at SS), so A's ECO is unchanged.

Second ECO: whole-die route with the leaf moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the route of changed nets had left open nets that its router reported
clean, commit 6cfe40e makes the whole-die ECO route B's default. B's level was
started again from its ECO, in a second clone of commit 676a212 with a copy of
the build folder, and in the first clone the whole-die ECO without the leaf
move was stopped at its fourth iteration. The ECO moved the leaf by 31 µm to
(39.83, 36.25) µm, repaired setup, slew and hold, and routed the whole die
again: 22.0 minutes of detailed route (peak 27.8 GB, with the other ECO
swapping beside it for its first 18 minutes), 27.7 minutes for the stage. Its
second round found nothing to repair, no clock leaf over the limit among them.

B's record run then failed only because its two pending rows matched nothing
(``routing`` and ``clocks``: "nothing fails under the pending row"). With the
pending list emptied (9355d0f), ``make signoff-run REVISION=B`` ran the record
run and the release run again on the same build:

.. list-table:: Revision B, sign-off record run of run r15 (commit 9355d0f in the second clone)
   :header-rows: 1

   * - Figure
     - r15
     - r13
   * - verdict
     - **SIGNOFF PASS**, 28 checks passed
     - FAIL on 5 router markers and clock slew
   * - setup ``func`` SS / TT / FF (ps)
     - +4.4 / +169.5 / +260.9
     - +7.4 / +185.2 / +268.3
   * - setup ``shift`` SS / TT / FF (ps)
     - +751.5 / +833.0 / +879.0
     - +751.0 / +830.5 / +876.3
   * - hold, both modes, SS / TT / FF (ps)
     - +23.0 / +13.6 / +1.4
     - +25.1 / +14.2 / +5.3
   * - TNS
     - 0 in every mode and corner
     - 0
   * - clock slew at TT (limit 60 ps)
     - 51.6 ps
     - 118.6 ps
   * - port registers off the mean, sign-off (limit 50 ps)
     - 18.2 ps
     - 17.9 ps
   * - clock skew, insertion
     - 80.9 ps, 296.4 ps
     -
   * - routing
     - 0 markers, 0 of 81,273 nets open, 0 shorts; 516,742 µm, 839,475 vias
     - 5 markers; 515,705 µm
   * - DRC
     - 0 judged (30,697 in the rules that stock blocks break)
     - 0 (30,467)
   * - LVS
     - clean, SRAMs as black boxes
     - clean
   * - frozen against A, equivalence with A's netlist
     - logic, ports and pin order unchanged; 7,322 registers and 141 outputs
       proved
     - the same
   * - static IR drop
     - 2.34% of VDD (16.4 mV)
     - 2.34%
   * - power at TT, sustained workload
     - 105.4 mW (83.4 mW SRAM estimates, leakage 1.77 mW)
     - 105.4 mW
   * - placed cells, cell area
     - 80,546, 10,238.6 µm²
     - 80,391

The release run (``signoff run --release``) then gave **SIGNOFF PASS**, 29
checks passed; both runs took about 30 minutes together (``make
signoff-run REVISION=B``).

B's hold at FF, +1.4 ps, is on the path from pursuit lane 1's
``bank_write_data[41]``, one of the moved leaf's registers, into bank 1's
SRAM. It is the smallest margin of either revision. The ECO's second round
found hold met on the flow's extraction: its test asks for a slack of at least
zero, and its hold repair, with 8 ps of margin, runs only when something
fails.

Own checks of B (``make checks`` in the level's make, on the same layout):
reset state, scan shift (the nine chains) and the placed design passed:
utilization 53.3% of B's L (west arm 54.3%, east arm 50.2%), SLVT 3.0% (2,425
of 80,546 cells), 370 of 370 pins at A's positions with the south pins raised
by the band. The clock arrival check failed on ``u_core_reset.stage1``, 33.0
ps before the mean at SS (own limit 30 ps), as in A; the SRAM clock pins are
−12.9 to +47.6 ps from the register mean at SS (limit 50 ps), the most on
pursuit lane 0's row SRAM.

Views of B (``make views`` and ``make views-check`` in the level's make): every
read-back passed. OpenSTA against sign-off: ``func`` SS setup +4.4 / +4.4 ps,
hold +23.0 / +23.0; ``func`` FF +260.8 / +260.9, +1.4 / +1.4; ``shift`` SS
+751.5 / +751.5, +28.0 / +23.0; ``shift`` FF +879.0 / +879.0, +8.1 / +1.4.
The views were read back against the record run before the pending list was
emptied, whose slack figures are those of the run above.

Own checks on bad inputs
------------------------

``make checks-fail`` ran on r15's builds of both revisions, A in the first
clone (commit 6cfe40e, whose checks and bad inputs are those of 9355d0f) and B
in the second (9355d0f): each of the 9 bad inputs failed for the reason given,
the new one among them (the ECO's repair procedures with a stopped route that
keeps the other nets held), and each read-back of the views failed on its bad
input, on both revisions.

Stamps
------

In the second clone at commit 9355d0f, ``make -n route`` has nothing to do for
either revision: every stage of both levels ran on inputs whose content equals
that of this commit.

Open
----

- The own clock arrival check fails on both revisions (A 38.5 ps, B 33.0 ps)
  at the core reset synchronizer's first stage; no fix has been tried.
- Run r15 was not one uninterrupted ``make signoff``; see "How it ran".
- The route of changed nets leaves markers and open nets on B; B takes the
  whole-die route (``runs/eco_nets.rst``).
