r18: one ``make signoff`` that signs off both revisions
========================================================

Run r18 is one ``make signoff`` of commit 286eb6c, in a fresh clone with an
empty build folder, run to its end without a pause or a change. Both levels
gave SIGNOFF PASS in their record and release runs, and every own check of
both passed, the clock arrival check among them. It carries two changes since
run r16: each SRAM's clock buffer is hung at the tree depth whose arrival lies
nearer the register mean (commit 7df8e7c), and the repair at global route goes
on with placement's wire estimate when the resizer cannot build a net's tree
from the global routes (commit 286eb6c). Run r17, a start at commit 7df8e7c,
stopped on the second.

Run r17: a start at commit 7df8e7c
----------------------------------

``CHEST_ROUTE_LOCK=none make signoff CORES_A=8 CORES_B=8`` in a fresh clone of
commit 7df8e7c with an empty build folder, from 23:47 UTC. B's global route
stopped at 00:21 in its second repair round: the setup repair stopped with
RSZ-0074 on ``u_pursuit.g_pair[0].u_multiply.u_multiply/_06111_`` ("found
route to 1 pins, expected 4"; its incremental route had not covered its pins,
GRT-0304), and so did the repair by sizing alone that the stage falls back to,
on the same net, which ended the stage and B's level (42 GRT-0304 warnings in
this log, 10 in run r16's). The round before it had ended at −114.5 ps of
setup on the new routes (r16: −93.7 ps, then +4.4 ps after round 2).

Commit 286eb6c makes a round whose repair by sizing also stops on RSZ-0074
repair on placement's wire estimate instead, which builds no tree from the
global routes; the check on the new routes at the end of the round decides as
before. Run on a copy of r17's B clock-tree database, the stage then ended its
rounds at −114.5, −25.6 and +5.2 ps of setup (hold −16.5, −17.0, +10.1 ps),
the second round on placement's estimate and the third by sizing after the
same stop. A's level of r17 went on to its detailed route, ECO and final
database; there the project's clock arrival check passed (SRAMs −16.3 to
+21.6 ps from the register mean at SS; r16: −2.8 to +32.2 ps). r17 was then
stopped during A's sign-off, to leave the machine to run r18.

How r18 ran
-----------

``CHEST_ROUTE_LOCK=none make signoff CORES_A=8 CORES_B=8`` in a fresh clone
of commit 286eb6c, its ``build/`` a link to an empty folder, started at
00:45:11 UTC and ended at 03:18:55 with exit status 0: 2 hours 34 minutes.
Both detailed routes ran side by side without the router lock. r17's A ran its
ECO and began its sign-off beside r18's synthesis, placement and clock tree,
and was stopped at 01:17, before r18's global routes began.

.. list-table:: Stage end times of run r18 (UTC, from the logs), both revisions side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both), from 00:45:11
     - 00:47
     -
   * - floorplan, scan swap, power grid
     - 00:48
     - 00:48
   * - global placement and stitching
     - 00:59
     - 00:59
   * - legalization and repair
     - 01:08
     - 01:07
   * - clock tree, its repair
     - 01:14
     - 01:13
   * - global route and its repair
     - 01:21 (two rounds, 416 s)
     - 01:23 (two rounds, 291 s)
   * - detailed route
     - 02:03 (41.2 min; peak 25.5 GB)
     - 02:05 (41.1 min; peak 24.8 GB)
   * - ECO, both rounds, final database, GDS
     - 02:20 (ECO 12 min)
     - 02:38 (ECO 28 min, no DRT-1231 stop)
   * - sign-off record and release runs
     - 02:57
     - 03:10
   * - own checks, views, views read back
     - 03:06
     - 03:18

Neither level met RSZ-0074 at global route in this run: A ended its repair at
+5.0 ps setup and +10.0 ps hold on the new routes, B at +5.2 and +4.6 ps, each
after two rounds, so the new fallback did not act.

Clock tree
----------

The trunk move gave the same result as in r16: on A three registers moved to
leaves 8.9 to 16.1 µm away and one got a leaf buffer of its own; on B one moved
(8.0 µm) and three got buffers of their own. The SRAM depth choice (placement
estimate at SS, from the register mean):

- A: capture SRAM 0 one level higher, −9.2 ps (+11.0 at leaf depth);
  pursuit lane 0, +8.9 (+30.4); lane 1, +4.9 (+23.7); rebuild lane 0, −11.4
  (+13.8). Pursuit lane 3 stays at leaf depth, +28.8 (+55.1 one higher).
- B: pursuit lane 0 one level higher, −2.2 ps (+19.9 at leaf depth); lane 1,
  −2.6 (+13.6); lane 3, +11.6 (+27.4).

Revision A
----------

A's ECO (route of changed nets) found on the extracted wires one setup
endpoint at −5.7 ps (pursuit multiplier of pair 0), 3 slew misses and 17 hold
endpoints, and one leaf of pursuit lane 0's gated clock over 60 ps of clock
slew at SS, which it moved 22 µm to the centre of its 16 registers. It swapped
one cell's threshold voltage, inserted 4 slew and 15 hold buffers, and routed
113 nets with 80,385 held. One repair round routed 20 nets of the router's
markers again; its check then found 193 markers in 6 boxes, none on the nets
that it had routed, so no second round followed. The second ECO round found
nothing to repair.

The record run gave **SIGNOFF PASS**, 27 checks passed, and the release run
**SIGNOFF PASS**, 28 checks passed:

- setup ``func`` SS / TT / FF: +6.9 / +182.5 / +278.3 ps; ``shift``: +760.3 /
  +835.2 / +879.9 ps; hold in both modes SS / TT / FF: +23.7 / +16.3 /
  +7.9 ps; TNS 0 in every mode and corner;
- clock slew at TT 36.2 ps (limit 60; r16: 55.8); port registers at most
  12.9 ps off the mean (limit 50);
- routing: 0 violations, 0 of 80,626 signal nets open, 0 shorts; 487,638 µm of
  wire and 818,820 vias; DRC 0 judged (32,336 markers in the rules that stock
  blocks break); LVS clean, SRAMs as black boxes;
- static IR drop 2.34% of VDD (16.4 mV) and 2.30% of VSS; power at TT on the
  sustained workload 105.1 mW, of it 83.4 mW SRAM estimates and 1.77 mW
  leakage;
- 79,877 placed cells (76,226 synthesized), 10,176.0 µm² of cells.

.. list-table:: Revision A, sign-off record runs, before and after
   :header-rows: 1

   * - Figure
     - r18 (286eb6c)
     - r16 (4d16fc1)
   * - setup ``func`` SS / TT / FF (ps)
     - +6.9 / +182.5 / +278.3
     - +4.5 / +192.1 / +276.1
   * - setup ``shift`` SS / TT / FF (ps)
     - +760.3 / +835.2 / +879.9
     - +765.0 / +838.6 / +882.7
   * - hold, both modes, SS / TT / FF (ps)
     - +23.7 / +16.3 / +7.9
     - +24.3 / +14.7 / +7.6
   * - clock slew at TT (ps)
     - 36.2
     - 55.8
   * - port registers off the mean, sign-off (ps)
     - 12.9
     - 15.0
   * - SRAMs off the register mean, own check at SS (ps)
     - −17.0 to +22.3
     - −2.8 to +32.2
   * - DRC judged (stock-rule markers)
     - 0 (32,336)
     - 0 (32,388)
   * - power at TT (mW)
     - 105.1
     - 105.2
   * - placed cells
     - 79,877
     - 79,974

Own checks of A: reset state, scan shift, the placed design and the clock
arrival check passed. Utilization 50.0% of the L (west arm 51.6%, east arm
44.8%), SLVT 2.7% (2,163 of 79,877 cells), 370 of 370 pins in place, chains of
878 and 879 flops and the ring's 289. Clock arrival at SS: ``clk`` 7,029
registers, mean 315.2 ps, skew 44.1 ps, its 388 port registers at most
12.1 ps off the mean (12.9 ps at FF; own limit 30 ps); SRAMs −17.0 to
+22.3 ps off (own limit 50 ps); ``ring_clk`` port registers at most 7.1 ps
off.

Views of A: every read-back passed. OpenSTA on the netlist, SPEF and
stand-alone SDC against sign-off: ``func`` SS setup +7.5 / +6.9 ps, hold
+23.7 / +23.7; ``func`` FF +278.2 / +278.3, +7.9 / +7.9; ``shift`` SS +760.3
/ +760.3, +26.6 / +23.7; ``shift`` FF +879.9 / +879.9, +8.3 / +7.9.

Revision B
----------

B's whole-die ECO (B's default) found on the extracted wires setup down to
−9.7 ps (TNS −17.7 ps), 9 slew misses and 3 hold endpoints, and two leaves of
pursuit lanes 0 and 1 over 60 ps of clock slew at SS, which it moved 19 and
24 µm to the centres of their 7 and 18 registers, the first with its dummy
load ``clkload260``. It swapped 9 cells' threshold voltage, inserted 9 slew
and 3 hold buffers and routed the die again in 28 minutes; the router did not
stop on DRT-1231 this time. The second ECO round found nothing to repair.

The record run gave **SIGNOFF PASS**, 28 checks passed, and the release run
**SIGNOFF PASS**, 29 checks passed:

.. list-table:: Revision B, sign-off record run of run r18 (commit 286eb6c)
   :header-rows: 1

   * - Figure
     - r18
     - r16b
   * - setup ``func`` SS / TT / FF (ps)
     - +7.6 / +186.2 / +269.2
     - +5.1 / +174.7 / +260.7
   * - setup ``shift`` SS / TT / FF (ps)
     - +731.6 / +822.4 / +871.8
     - +743.2 / +826.9 / +874.8
   * - hold, both modes, SS / TT / FF (ps)
     - +24.7 / +13.2 / +5.2
     - +24.1 / +16.5 / +8.6
   * - TNS
     - 0 in every mode and corner
     - 0
   * - clock slew at TT (limit 60 ps)
     - 51.1 ps, at pursuit lane 1's ``bank_write_data[26]``
     - 54.5 ps
   * - port registers off the mean, sign-off (limit 50 ps)
     - 15.2 ps
     - 17.5 ps
   * - routing
     - 0 violations, 0 of 81,113 signal nets open, 0 shorts; 515,656 µm,
       837,660 vias
     - 0 markers, 0 of 81,353 open; 517,851 µm
   * - DRC
     - 0 judged (30,419 in the rules that stock blocks break)
     - 0 (30,752)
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
     - 105.4 mW (83.4 mW SRAM estimates, leakage 1.78 mW)
     - 105.4 mW
   * - placed cells, cell area
     - 80,386, 10,225.1 µm²
     - 80,626, 10,246.2 µm²

Own checks of B: reset state, scan shift, the placed design and the clock
arrival check passed: utilization 53.3% of B's L (west arm 54.2%, east arm
50.2%), SLVT 3.2% (2,601 of 80,386 cells), 370 of 370 pins at A's positions
with the south pins raised by the band. Clock arrival at SS: ``clk`` mean
295.5 ps, skew 72.8 ps, its 388 port registers at most 15.2 ps off the mean
(own limit 30 ps); the SRAMs −10.1 to +7.2 ps off (own limit 50 ps), pursuit
lane 0's row SRAM at +2.1 ps (r16b: +52.9 ps, the check's failure). The skew
of ``clk`` on B, 72.8 ps at SS, lies within the ungated tree (its registers
from 276.3 to 343.8 ps); the means of the gated groups lie from −21.1 to
+19.4 ps of the register mean, pursuit lane 0's at +4.3 ps. In run r16b lane
0's registers were about 34 ps later than the mean: its clock gate hung 54 µm
from its top-tree buffer (a BUFx8 that drives three clock gates and a delay
buffer spread over 82 µm), and that wire and the slow input slope that it
gave the gate added to the lane's SRAM as well. Nothing of this is changed.

Views of B: every read-back passed. OpenSTA against sign-off: ``func`` SS
setup +7.6 / +7.6 ps, hold +24.7 / +24.7; ``func`` FF +269.2 / +269.2, +5.7 /
+5.2; ``shift`` SS +731.6 / +731.6, +29.6 / +24.7; ``shift`` FF +871.8 /
+871.8, +6.9 / +5.2.

Own checks on bad inputs
------------------------

``make checks-fail NUM_CORES=8`` and ``make checks-fail REVISION=B
NUM_CORES=8`` ran in run r18's clone on its builds, from 03:19 to 03:41, and
both ended with exit status 0: on each revision all 9 bad inputs of the own
checks (the clock arrival check's SRAM on the clock root among them) and all 7
of the views' read-backs failed for the reason given. So the checks that now
pass on both revisions are still seen to fail.

CI
--

A cold run of ``.ci/run`` at commit 286eb6c, in a fresh clone with an empty
HOME, exited 0 in 868 s, beside the bad-input runs above (r16's record: 875 s
at commit 86e41a3 on an idle machine).

Flow cost
---------

.. list-table:: Flow cost before and after
   :header-rows: 1

   * - Item
     - r16
     - r18
   * - whole ``make signoff``, empty build folder
     - 4 h 17 min (53 min of it B's ECO paused; level B failed)
     - 2 h 34 min, both levels passed
   * - detailed route A / B, side by side
     - 42.9 / 42.0 min, peaks 25.6 / 25.0 GB
     - 41.2 / 41.1 min, peaks 25.5 / 24.8 GB
   * - ECO A (changed nets) / B (whole die)
     - 14.7 / 52 min (one DRT-1231 stop)
     - 12 / 28 min (no stop)

Open
----

- The fallback at global route (commit 286eb6c) did not act in r18; it ran
  only on the copy of r17's B database described above.
- A's route of changed nets passed sign-off while the router's own last check
  still reported 193 markers in 6 boxes, none on the nets of the repair round
  (r16: 55 markers).
- B's whole-die ECO route stopped on DRT-1231 in runs r16 and r16b and not in
  r18; the cause is not known.
- Cell count about 80,000 against the planned 48,000.
