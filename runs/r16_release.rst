r16: one ``make signoff`` of both revisions from an empty build folder
======================================================================

Run r16 is the first run of both revisions that was one ``make signoff`` of
one commit, from a fresh clone with an empty build folder, run to its end; only
B's second ECO round was paused for 53 minutes to give run r16b memory. It also carried the move of trunk registers to clock leaves, which the
project's own clock arrival check had failed on in runs r13 to r15. Revision
B's ECO then met a fault of the ECO script, fixed in commit 3cd3c7d, and B was
run again from its detailed route with that commit (run r16b, below).

How it ran
----------

``CHEST_ROUTE_LOCK=none make signoff CORES_A=8 CORES_B=8`` in a fresh clone
of commit 4d16fc1, its ``build/`` a link to an empty folder, started at
18:32 UTC. An earlier start at commit bd9d647 was stopped at global route
(18:23), because its first version of the trunk move had hung B's ring reset
synchronizer on a clock leaf 74.9 µm away; commit 4d16fc1 gives such a
register a leaf buffer of its own instead, and the run started again from an
empty folder.

.. list-table:: Stage end times of run r16 (UTC, from the logs), both revisions side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both), from 18:32:13
     - 18:34
     -
   * - floorplan, scan swap, power grid
     - 18:36
     - 18:36
   * - global placement and stitching
     - 18:46
     - 18:46
   * - legalization and repair
     - 18:55
     - 18:55
   * - clock tree, its repair
     - 18:59
     - 18:59
   * - global route and its repair
     - 19:05 (two rounds)
     - 19:09 (two rounds)
   * - detailed route
     - 19:48 (42.9 min; 39.1 in the router, peak 25.6 GB)
     - 19:51 (42.0 min; 38.3 in the router, peak 25.0 GB)
   * - ECO, both rounds, final database, GDS
     - 20:08 (ECO 14.7 min)
     - 22:18 (ECO 52 min; second ECO paused from 21:08 to 22:01)
   * - sign-off record and release runs
     - 20:45
     - 22:44, record run only (SIGNOFF FAIL)
   * - own checks, views, views read back
     - 21:08
     - 22:49; the make ended with exit status 2 (B's level)

Clock tree
----------

The clock tree script moved the registers that the builder had left on trunk
nets (commit 4d16fc1):

- A: ``selected_index[0]``, ``active_shift[2]`` and ``u_core_reset.stage1``
  to leaves 16.1, 8.9 and 12.5 µm away; ``group_sample[6]`` of correlator
  group 2, whose nearest leaf was 23.6 µm away, got a leaf buffer of its own.
- B: ``u_core_reset.stage2`` to a leaf 8.0 µm away; ``u_core_reset.stage1``
  (nearest leaf 28.9 µm), ``u_pursuit.index[1]`` (40.3 µm) and
  ``u_ring_reset.stage1`` (74.9 µm) got leaf buffers of their own.

Revision A
----------

A's global route ended its repair at +4.1 ps setup and +10.1 ps hold on the
new routes, and its detailed route left no violation. The ECO (route of
changed nets, A's default) found on the extracted wires 24 setup endpoints
down to −7.9 ps, one slew miss and 11 hold endpoints, and one clock leaf of
pursuit lane 1's gated clock with registers over 60 ps of clock slew at SS,
which it moved 33 µm to the centre of its 13 registers. It resized 6 cells,
inserted one slew buffer and 10 hold buffers, and routed 99 nets again (50 of
them over a new or resized cell) with 80,496 held. Two repair rounds, each in
a session of its own, routed 13 and 6 nets of the router's markers again; the
last check found 55 markers in 3 boxes, none on the nets of the last round.
The second ECO round found nothing to repair.

The record run gave **SIGNOFF PASS**, 27 checks passed, and the release run
**SIGNOFF PASS**, 28 checks passed:

- setup ``func`` SS / TT / FF: +4.5 / +192.1 / +276.1 ps; ``shift``: +765.0 /
  +838.6 / +882.7 ps; hold in both modes SS / TT / FF: +24.3 / +14.7 /
  +7.6 ps; TNS 0 in every mode and corner;
- clock slew at TT 55.8 ps (limit 60), at pursuit lane 0's
  ``selected_value[23]``; port registers at most 15.0 ps off the mean at SS
  (limit 50);
- routing: 0 markers, 0 of 80,723 nets open, 0 shorts; 491,184 µm of wire and
  824,348 vias; DRC 0 judged (32,388 markers in the rules that stock blocks
  break); LVS clean, SRAMs as black boxes;
- static IR drop 2.34% of VDD (16.4 mV) and 2.30% of VSS; power at TT on the
  sustained workload 105.2 mW, of it 83.4 mW SRAM estimates and 1.77 mW
  leakage;
- 79,974 placed cells (76,226 synthesized), 10,184.6 µm² of cells.

Own checks of A: reset state, scan shift, the placed design and the clock
arrival check passed. Utilization 50.0% of the L (west arm 51.6%, east arm
44.8%), SLVT 2.8% (2,217 of 79,974 cells), 370 of 370 pins in place. Clock
arrival at SS: ``clk`` 7,029 registers, mean 314.7 ps, skew 53.0 ps, its 388
port registers at most 15.0 ps off the mean (own limit 30 ps; r15: 38.5 ps at
``u_core_reset.stage1``); ``ring_clk`` 289 registers, port registers at most
6.7 ps off.

Views of A: every read-back passed. OpenSTA on the netlist, SPEF and
stand-alone SDC against sign-off: ``func`` SS setup +4.5 / +4.5 ps, hold
+24.3 / +24.3; ``func`` FF +276.1 / +276.1, +7.9 / +7.6; ``shift`` SS +765.0
/ +765.0, +24.3 / +24.3; ``shift`` FF +882.7 / +882.7, +8.3 / +7.6.

Revision B
----------

The whole-die ECO of B (B's default) in run r16 found three
leaves of pursuit lane 1's gated clock with registers over 60 ps of clock
slew at SS. It moved two of them (31 and 35 µm) and left the third,
``clkbuf_4_5__f_u_pursuit.g_lane[1].lane_clk``, 30 µm east of its 9
registers: the tree builder had hung one of its dummy loads
(``clkload250``, a BUFx12f whose output drives nothing) on that leaf's net,
and the ECO took a net with a buffer among its loads for a trunk ("which is
not a leaf", 9 clock pins). Commit 3cd3c7d moves such dummy loads with their
leaf; it changes nothing where a moved leaf has none, as in A's ECO of this
run, which met no such net.

B's ECO took 52 minutes in run r16: its die route stopped once
on DRT-1231 (a pin of ``_00746_`` in correlator group 2 without an access
point), and the stage destroyed that net's wires and routed again. Its second
ECO round then found setup, slew or hold to repair and began another die
route.

Run r16b: B again from its detailed route, with commit 3cd3c7d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 20:45 a second clone, of commit 3cd3c7d, took a copy of the build folder
of run r16: A's whole folder and B's up to its extraction after detailed
route. ``make -n route REVISION=B`` had only the ECO, its extraction, the
second ECO and the final stage to run there. A's ECO stamps were accepted for
the new ECO script (``make stamps-accept REVISION=A``), since A's ECO met no
leaf with a dummy load. ``CHEST_ROUTE_LOCK=none make level REVISION=B`` then
ran B's ECO, sign-off, own checks and views. To give this ECO the memory, the
second ECO round of run r16's own B was paused (SIGSTOP) from 21:08 to 22:01
and then let run on at the lowest priority.

The ECO moved all three slow leaves, ``clkbuf_4_5__f`` by 27 µm with its
dummy load, repaired 13 slew misses (9 buffers), 31 setup endpoints (12 cells
resized) and 6 hold endpoints (7 buffers), and routed the whole die again; it
also stopped once on DRT-1231 at the same pin and routed again (50 minutes,
beside the paused ECO, peak 26.3 GB). Its second round repaired 3 slew misses,
one setup endpoint (+4.1 ps before) and 13 hold endpoints (to −6.5 ps before,
13 buffers) and routed the die again (25 minutes, peak 27.5 GB).

The record run (``signoff run --record``) gave **SIGNOFF PASS**, 28 checks
passed, and the release run (``signoff run --release``) **SIGNOFF PASS**, 29
checks passed:

.. list-table:: Revision B, sign-off record run of run r16b (commit 3cd3c7d)
   :header-rows: 1

   * - Figure
     - r16b
     - r15
   * - setup ``func`` SS / TT / FF (ps)
     - +5.1 / +174.7 / +260.7
     - +4.4 / +169.5 / +260.9
   * - setup ``shift`` SS / TT / FF (ps)
     - +743.2 / +826.9 / +874.8
     - +751.5 / +833.0 / +879.0
   * - hold, both modes, SS / TT / FF (ps)
     - +24.1 / +16.5 / +8.6
     - +23.0 / +13.6 / +1.4
   * - TNS
     - 0 in every mode and corner
     - 0
   * - clock slew at TT (limit 60 ps)
     - 54.5 ps, at pursuit lane 0's ``selected_value[45]``
     - 51.6 ps
   * - port registers off the mean, sign-off (limit 50 ps)
     - 17.5 ps
     - 18.2 ps
   * - routing
     - 0 markers, 0 of 81,353 nets open, 0 shorts; 517,851 µm, 839,820 vias
     - 0 markers; 516,742 µm
   * - DRC
     - 0 judged (30,752 in the rules that stock blocks break)
     - 0 (30,697)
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
     - 80,626, 10,246.2 µm²
     - 80,546, 10,238.6 µm²

Own checks of B (run r16b): reset state, scan shift and the placed design
passed: utilization 53.3% of B's L (west arm 54.3%, east arm 50.2%), SLVT 3.1%
(2,537 of 80,626 cells), 370 of 370 pins at A's positions with the south pins
raised by the band. The clock arrival check **failed** on one SRAM: pursuit
lane 0's row SRAM is clocked 52.9 ps after the register mean at SS (+34.8 ps
at FF), against the check's 50 ps; in run r15 the same SRAM was the worst at
+47.6 ps. The other SRAMs are −12.1 to +21.9 ps off, and the 388 port
registers of ``clk`` at most 17.5 ps (own limit 30 ps; the core reset
synchronizer, 33.0 ps in r15, is within it). The SRAM's clock buffer hangs,
at the depth of a leaf, on the trunk net ``clknet_3_3_0`` of lane 0's gated
tree, 32 µm from that net's driver and 21 µm from the SRAM's clock pin. The
likely cause, not measured further, is that lane 0's gated tree arrives after
the register mean and these two wires add to it. No fix was tried in this
run.

Views of B (run r16b): every read-back passed. OpenSTA on the netlist, SPEF
and stand-alone SDC against sign-off: ``func`` SS setup +5.1 / +5.1 ps, hold
+24.1 / +24.1; ``func`` FF +262.2 / +260.7, +8.6 / +8.6; ``shift`` SS +743.2 /
+743.2, +27.9 / +24.1; ``shift`` FF +874.8 / +874.8, +8.6 / +8.6. The level's
make ended with exit status 2, from the clock arrival check.

Revision B in run r16 itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r16's own B went on after its pause: its second ECO round finished at
22:17, and its record run gave **SIGNOFF FAIL** on ``clocks`` alone: 82.4 ps
of clock slew at TT on 9 of 7,318 register clock pins (limit 60 ps), all on
the leaf that its ECO had left in place (worst
``u_pursuit.g_lane[1].u_lane/window_base[0]``). Every other check passed,
routing among them (0 markers, 0 opens). The release run did not follow, as
the level's make runs it only after a record run that passed. Its own checks
gave the same result as r16b's: reset state, scan shift and placed design
passed, and the clock arrival check failed on pursuit lane 0's row SRAM
(+52.9 ps at SS). Its views were written and every read-back passed. The
whole ``make signoff`` ended at 22:49 with exit status 2, 4 hours 17 minutes
after it started, 53 minutes of which B's second ECO round stood paused.

Own checks on bad inputs
------------------------

``make checks-fail REVISION=A`` ran on run r16's build of A (commit 4d16fc1):
each of the 9 bad inputs failed for the reason given, the clock arrival
check's among them (an SRAM hung on the clock root), so the check that now
passes on A is still seen to fail. The read-backs of the views on their bad
inputs did not run: the command was given ``NUM_CORES=4``, which is part of
every stage's stamp, so make began to build A again from synthesis and was
stopped there. Synthesis had only cleared ORFS's own work folder; A's netlist
and databases were not touched, and the synthesis stamp was set back to its
content and date at ``NUM_CORES=8``. The views' bad inputs last ran on run
r15's builds, with the same checks and bad inputs.

Stamps
------

In run r16's clone (commit 4d16fc1) ``make -n route REVISION=A
NUM_CORES=8`` has nothing to do. In run r16b's clone (commit 3cd3c7d)
``make -n route`` has nothing to do for either revision, A's ECO stamps having
been accepted as described above.

Open
----

- No single ``make signoff`` has signed off both revisions: in
  run r16 A passed and B failed on clock slew, from the ECO fault that
  3cd3c7d fixes; B's passing layout is run r16b's, from r16's detailed route.
- The own clock arrival check fails on B at pursuit lane 0's row SRAM
  (+52.9 ps at SS against 50 ps).
- B's whole-die ECO route stopped once on DRT-1231 in both r16 and r16b and
  routed again, which cost about 20 minutes each time.
- A's route of changed nets passed sign-off, while the router's own last check
  still reported 55 markers in 3 boxes, none on the nets of the last round.
