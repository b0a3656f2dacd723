r23: four levels in one make signoff
====================================

Run r23 is one ``CHEST_ROUTE_LOCK=none make signoff`` of commit bd41147 in a
clean checkout, with its ``build/`` a link to an empty folder, on a 15-core,
48 GB machine with a swap file of 32 GB. It is the first run of the four
levels: ``chest`` and ``chest-b`` as in release 1.3, and the ECO 1 levels
``chest-eco1`` and ``chest-b-eco1``, each edited from its revision's final
database of the same run. Both detailed routes ran side by side without the
router lock, and so did the ECO 1 edits. It started at 03:13:33 UTC.
It ended at 08:02:00 (4 h 48 min) with exit status 2, because
``chest-b-eco1``'s record run failed (section ECO 1 on revision B); every
other step passed.

.. list-table:: Stage end times of run r23 (UTC, from the databases, logs and reports)
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis of the released RTL, then of the patched RTL
     - 03:15, 03:20
     -
   * - global placement, stitching, legal placement
     - 03:30, 03:40
     - 03:30, 03:40
   * - clock tree, its repair
     - 03:45
     - 03:45
   * - global route and its repair
     - 03:52
     - 03:57
   * - detailed route, side by side
     - 04:44 (52 min)
     - 04:52 (55 min)
   * - ECO, both rounds, final database, GDS
     - 05:12 (ECO 25 min)
     - 07:03 (ECO 2 h 9 min)
   * - views
     - 05:16
     - 07:05
   * - sign-off record and release runs
     - 05:47, 06:23
     - 07:27, 07:52
   * - ECO 1 edit, final database, GDS, picture
     - 05:40 (23 min)
     - 07:30 (25 min)
   * - ECO level's record and release runs
     - 06:17, 06:41
     - 07:54 (**SIGNOFF FAIL**), release run not started

Both detailed routes together took about 50 GB, so the machine paged: 17 GB
of swap were in use while they ran, and again while A's sign-off, A's ECO
level and B's whole-die ECO ran side by side.

Revision A
----------

A's sign-off figures equal those of runs r21 and r22 to the last digit
(setup ``func`` SS +6.928 ps, hold FF +8.099 ps, 823,097 vias, 31,887
stock-rule DRC markers), although r23 ran on another machine, without the
router lock and at the same thread count. Its ECO moved the same two clock
leaves of pursuit lane 1, routed the same 99 nets in two repair rounds (85
router markers left, 0 of 80,688 nets open), and found nothing to repair in
its second round::

    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of A passed with the figures of runs r21 and r22: utilization
50.0% (west arm 51.7%, east arm 44.8%), SLVT 2.7% (2,172 of 79,944), 370 of
370 pins against the committed order, all nine chains shifted, port
registers of ``clk`` at most 14.7 ps off the mean at SS (10.7 at FF), SRAMs
−13.9 to +25.0 ps at SS. Every read-back of A's views passed, the notch check
among them; OpenSTA on the views against sign-off gave ``func`` SS +6.9 /
+6.9 ps setup and +17.3 / +17.3 hold, ``func`` FF +275.0 / +274.9 and +8.1 /
+8.1.

ECO 1 on revision A
-------------------

The edit read A's ``final.odb`` of this run and repeated the trials' edit: 64
pins rewired, 28 cells added, none removed, resized or moved. The incremental
global route again left ``_02537_`` and ``_02540_`` without guides, and the
global router gave them guides. The stage routed 146 nets (103 touched by the
edit, the rest wires over a new cell), found 122 markers in 5 boxes, none of
them naming a routed net, and 0 of 80,716 signal nets open. It took 1,065 s,
of which 486 s were detailed routing, and 23 minutes with the final database,
the GDS and the picture.

.. list-table:: Cells added by the edit (both revisions)
   :header-rows: 1

   * - Master
     - Cells
     - Function
   * - OR2x2
     - 16
     - one for each bit of ``selected_level``: the saturation ORed into bits 21:6
   * - AOI21x1, AO21x1, NAND2x1, NOR2x2, INVx1
     - 3, 1, 1, 1, 1
     - saturation: bit 23 or 22 of the selected source
   * - BUFx2, INVx1
     - 4, 1
     - magnitude bits 7:6 of each source
   * - total
     - 28
     -

The record run gave **SIGNOFF PASS** with 29 checks, ``frozen`` and the
ECO's goals among them::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
            cells_moved 0 (at most 0), cells_added 28 (at most 100), nets_rerouted 144 (at most 400)
    SIGNOFF PASS chest-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run that followed gave **SIGNOFF PASS** with 30 checks, its
``record`` check finding all 17 recorded figures within 2% of the record
run's.

.. list-table:: Sign-off record runs of revision A and its ECO level, run r23
   :header-rows: 1

   * - Figure
     - ``chest-eco1``
     - ``chest``
   * - setup ``func`` SS / TT / FF (ps)
     - +6.8 / +204.9 / +275.0
     - +6.9 / +205.0 / +274.9
   * - setup ``shift`` SS / TT / FF (ps)
     - +761.6 / +834.3 / +877.2
     - +761.6 / +834.3 / +877.2
   * - hold, both modes, SS / TT / FF (ps)
     - +17.2 / +14.5 / +8.1
     - +17.3 / +14.6 / +8.1
   * - worst slew at SS (limit 320 ps)
     - 298.0 ps
     - 298.0 ps
   * - clock slew at TT, port registers off the mean
     - 41.4 ps, 14.7 ps
     - 41.4 ps, 14.7 ps
   * - cells added, moved, removed, resized; nets rerouted
     - 28, 0, 0, 0; 144
     -
   * - placed cells, cell area
     - 79,972, 10,192.0 µm²
     - 79,944, 10,189.6 µm²
   * - routing
     - 0 violations, 0 of 80,716 open; 486,960 µm, 824,080 vias
     - 0 violations, 0 of 80,688 open; 486,513 µm, 823,097 vias
   * - DRC judged (stock-rule markers)
     - 0 (31,955)
     - 0 (31,887)
   * - LVS
     - clean, SRAMs as black boxes
     - clean, SRAMs as black boxes
   * - static IR drop, power at TT
     - 2.34%, 105.2 mW
     - 2.34%, 105.2 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The released own checks ran unchanged on the edited database and passed:
reset state on the patched RTL, all nine chains shifted, utilization 50.0%
(west arm 51.7%, east arm 44.8%), SLVT 2.7% (2,172 of 79,972), 370 of 370
pins, port registers of ``clk`` at most 14.7 ps off the mean at SS (10.7 at
FF), SRAMs −14.0 to +25.0 ps at SS. The SAT proof of the level registers'
cone passed (148 cells of 13 masters, 73 register outputs). The ECO level's
views were written from its own constraints and every read-back passed, the
notch check among them; OpenSTA against sign-off gave ``func`` SS +6.8 / +6.8
ps setup and +17.2 / +17.2 hold, ``func`` FF +275.0 / +275.0 and +8.1 / +8.1,
``shift`` SS +761.6 / +761.6 and +22.9 / +17.2.

Revision B
----------

B's sign-off figures equal those of run r22 (setup ``func`` SS +5.8 ps, hold
FF +8.4 ps, worst slew 308.9 ps at ``_35427_/A2``, 834,633 vias, 30,325
stock-rule DRC markers). Its whole-die ECO sized the same two drivers
(``_35552_`` and ``_37429_``, AO21x1 to AO21x2), stopped once on DRT-1231 at
``net10469`` and routed again, and left 0 of 80,881 and then 0 of 80,883
signal nets open. The stage took 2 hours 9 minutes (r22: 1 hour 32), its
first round 1 hour 33 minutes, which ran while the machine paged beside A's
sign-off and A's ECO level::

    SIGNOFF PASS chest-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of B passed with r22's figures: utilization 53.2% (west arm
54.2%, east arm 50.2%), SLVT 3.2% (2,532 of 80,161), 370 of 370 pins, all
nine chains shifted, port registers of ``clk`` at most 13.7 ps off the mean
at SS (10.4 at FF), SRAMs −16.5 to +13.0 ps at SS. Every read-back of B's views passed, the notch check
among them; OpenSTA against sign-off gave ``func`` SS +5.8 / +5.8 ps setup and
+18.2 / +18.2 hold, ``func`` FF +274.4 / +274.8 and +8.4 / +8.4.

ECO 1 on revision B
-------------------

The edit read B's ``final.odb`` of this run and made the same edit as on A:
64 pins rewired, 28 cells of the same masters added, none removed, resized or
moved. The incremental global route left no changed net without guides. The
stage routed 165 nets (103 touched, the rest held wires over a new cell,
among them four clock leaves: ``clknet_leaf_236_clk_regs``,
``clknet_leaf_237_clk_regs`` and two of the correlator's
``accumulator_clk``). Its check found 277 markers, and three repair rounds
routed two nets again each time; 18 markers of the router's own check
remained on M3 (corner spacing between ``net706`` and
``eco1_selected_level_12_net``, metal spacing and end-of-line keep-out on a
clock leaf of the correlator and on ``net9688``), which sign-off's routing
check did not count (0 violations). 0 of 80,911 signal nets were open. The
stage took 1,227 s, of which 606 s were detailed routing, and 25 minutes with
the final database, the GDS and the picture.

The record run gave **SIGNOFF FAIL** on the ``sdc`` check alone, 28 checks
passing, ``frozen``, ``routing``, ``electrical``, ``slack`` and the ECO's
goals among them::

    FAIL  sdc          19 of 21 items passed
            fail input_delay/shift: eq_ready, rx0_tdata[0], rx0_tdata[10] and 202 more: [0.003846, 4.504] ns against the mean clock arrival at SS (min at most 0, max at least 4.5)
            fail output_delay/shift: eq_data[0], eq_data[100], eq_data[101] and 137 more: [-0.003846, 4.496] ns against the mean clock arrival at SS (min at most 0, max at least 4.5)
    SIGNOFF FAIL chest-b-eco1 (not signed off): 28 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults, record

so its release run was not started. The ECO level counts every port budget
from the reference registers of the released level's stand-alone SDC
(``make eco1-constraints``), so that its hand-off SDC equals the released
one. For ``clk`` in ``shift`` that view of B names
``u_correlator.bank_quadrature[2][20]``. In ``chest-b``'s own sign-off at SS
this register's clock arrives at 307.7 ps, while the register that the
sign-off takes as nearest the mean (``u_rebuild.u_buffer.entry[3][62]``)
arrives at 303.8 ps; in ``chest-b-eco1`` they arrive at 307.8 and 303.9 ps.
The edit therefore moved the offset by 0.1 ps. The offset of 3.9 ps lies in
release 1.3's stand-alone SDC of B, whose writer chose the register in one
session with every corner loaded and the flow's single extraction, while the
sign-off chooses it at each corner on its own extraction. In ``func`` the
two choices lie 0.3 ps apart, and on A within 1 ps in both modes, where the
check passed. The miss stands in ``signoff/pending``.

.. list-table:: Sign-off record runs of revision B and its ECO level, run r23
   :header-rows: 1

   * - Figure
     - ``chest-b-eco1``
     - ``chest-b``
   * - verdict
     - **SIGNOFF FAIL** (``sdc``), 28 passed
     - **SIGNOFF PASS**, 29 passed
   * - setup ``func`` SS / TT / FF (ps)
     - +5.9 / +191.6 / +274.4
     - +5.8 / +191.8 / +274.8
   * - setup ``shift`` SS / TT / FF (ps)
     - +768.1 / +840.3 / +883.0
     - +768.1 / +840.3 / +883.0
   * - hold, both modes, SS / TT / FF (ps)
     - +18.2 / +12.5 / +8.4
     - +18.2 / +12.5 / +8.4
   * - worst slew at SS (limit 320 ps)
     - 308.9 ps
     - 308.9 ps
   * - clock slew at TT, port registers off the mean
     - 47.7 ps, 13.6 ps
     - 47.7 ps, 13.7 ps
   * - cells added, moved, removed, resized; nets rerouted
     - 28, 0, 0, 0; 161
     -
   * - placed cells, cell area
     - 80,189, 10,216.7 µm²
     - 80,161, 10,214.2 µm²
   * - routing
     - 0 violations, 0 of 80,911 open; 515,342 µm, 836,217 vias
     - 0 violations, 0 of 80,883 open; 514,181 µm, 834,633 vias
   * - DRC judged (stock-rule markers)
     - 0 (30,414)
     - 0 (30,325)
   * - static IR drop, power at TT
     - 2.34%, 105.5 mW
     - 2.34%, 105.5 mW
   * - die area
     - 39,211.5 µm²
     - 39,211.5 µm²

The rest of B's ECO level ran as the make chain has it after a failed record
run, and passed: reset state on the patched RTL, all nine chains shifted,
utilization 53.3% (west arm 54.2%, east arm 50.2%), SLVT 3.2% (2,532 of
80,189), 370 of 370 pins, port registers of ``clk`` at most 13.6 ps off the
mean at SS (10.3 at FF), SRAMs −16.5 to +13.0 ps at SS, the SAT proof of the
level registers' cone (148 cells of 14 masters, 73 register outputs), and
every read-back of its views (``func`` SS +5.9 / +5.9 ps setup, +18.2 / +18.2
hold). At the end ``make eco1-abstract`` found the LEF, the pin order and both
SDC files of each ECO level equal to its released level's::

    abstract equal: passed, 4 views as released    (chest-eco1)
    abstract equal: passed, 4 views as released    (chest-b-eco1)

Tests added after the run
-------------------------

Commits 84e430d and 27e3f78 add two frames to the ECO's bench run
``threshold`` and four bad inputs to ``make eco1-checks-fail``. The first
frame catches a mutant that survived a draw with seed 133
(``a_magnitude[22]`` stuck at 0 in the saturation of the lower touched
block), the second gives selections from an untouched block saturated on one
bit alone. Neither changes the RTL, the constraints or a flow script, so the
layouts of r23 stand for them. The ECO level's bench, gate-level
simulation, coverage and mutant checks were run again at commit 9dc22c5 on
r23's ``chest-eco1`` build (run r23b, ``signoff run signoff/chest-eco1.toml
--only bench,gatesim,coverage,mutants``, 06:25 to 06:49 UTC beside r23): bench
16 of 16 runs, gate-level simulation 24 of 24 items, coverage 3 of 3 and
mutants 2 of 2 passed, the mutants with the four released survivors (24, 29,
100, 104). They were not run again on ``chest-b-eco1``, whose netlist differs
from A's ECO level only in its layout repairs. With seed 133 the mutant check
catches 28 of 30 (``make eco1-mutants-select``, at commit 84e430d), and
``make eco1-checks-fail`` failed all 12 bench bad inputs as it must at commit
27e3f78.

Not run
-------

- ``chest-b-eco1`` is not signed off: its record run failed on ``sdc``
  (above), and its release run was not started. The fix belongs to the view
  writer of the released levels, which must choose each clock's reference
  register as the sign-off does; it was not made in this run.
- ``make checks-fail`` and the ECO levels' bad inputs (``make
  eco1-equiv-fail``, ``eco1-abstract-fail``, ``eco1-constraints-fail``) were
  not run on r23's builds; ``make eco1-guides`` and ``eco1-guides-fail`` ran
  on a copy of r23's A ``final.odb`` and ``final.spef`` (commit 9dc22c5): the
  good case passed and the three bad cases stopped as they must.
- A cold ``.ci/run`` at commit 9dc22c5 in a fresh clone with an empty HOME,
  beside r23, exited 0 in 1,236 s (20.6 minutes).
- The router markers that the ECO 1 route leaves (122 on A in 5 boxes, 18 on
  B in 2) were not analysed one by one; ``runs/eco1_trial.rst`` explains
  markers of the same kinds.
