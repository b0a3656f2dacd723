r22: release 1.3
================

Run r22 is one ``make signoff`` of commit 9cf20bc in a clean checkout, with
its ``build/`` a link to an empty folder and the default router lock, on a
15-core, 48 GB machine with a swap file of 32 GB. It ran from 17:53:14 UTC to
23:15:59 (5 h 23 min) and exited with status 0. Commit 9cf20bc is run r21's
commit 362d222 with the fixes recorded in ``runs/r21_release.rst`` (the slew
sizing of the ECO, commit 7950fe7, and the stamp test, commit 897600b) and an
empty ``signoff/pending``. The release check of 1.2, which failed, and the
diagnosis of its faults are in that record. The ECO 1 trial
(``runs/eco1_trial.rst``) ran beside r22 at 4 threads, which made r22's
detailed routes slower than r21's (A 51.5 min against 36.4, B 87.5 min
against 53.0).

.. list-table:: Stage end times of run r22 (UTC, from the databases and logs)
   :header-rows: 1

   * - Stage
     - A
     - B
   * - clock tree, its repair
     - 18:28
     - 18:28
   * - global route and its repair
     - 18:36 (two rounds)
     - 18:41 (three rounds)
   * - detailed route
     - 19:32
     - 21:04 (after A's)
   * - ECO, both rounds, final database, GDS
     - 20:05 (ECO 33 min)
     - 22:36 (ECO 1 h 32 min)
   * - sign-off record and release runs
     - 20:35, 21:12
     - 23:00, 23:13
   * - own checks, views, views read back
     - 21:29
     - 23:16

Revision A
----------

A's databases are equal by checksum to run r21's from synthesis through
``final.odb`` (only the GDS differs, in its time stamp), so its figures are
r21's. The mirroring step mirrored 24,043 cells of A and 24,612 of B, A's
global route ended its two repair rounds at −52.1 and +5.2 ps of setup, and
A's ECO moved the same two clock leaves of pursuit lane 1, left 0 pins over
the slew limit on the extracted wires after its new sizing step (which then
had nothing to size), routed 99 nets and found 0 of 80,688 signal nets open.

The record run gave **SIGNOFF PASS**, 28 checks passed, the lock check among
them, and the release run **SIGNOFF PASS**, 29 checks passed::

    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of A: reset state, scan shift, the placed design and the clock
arrival check passed with r21's figures (port registers of ``clk`` at most
14.7 ps off the mean at SS, SRAMs −13.9 to +25.0 ps). Every read-back of A's
views passed, the notch check among them.

Revision B
----------

B's databases equal r21's by checksum through the detailed route. Its
whole-die ECO moved the same three clock leaves, and the new sizing step,
reading the slew of every pin on the extracted wires after the resizer's own
repair, sized two drivers::

    eco: _37429_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R for _37431_/A2
    eco: _35552_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R for _35554_/A2
    eco: 0 pins over the slew limit on the extracted wires after sizing

The first round's route stopped once on DRT-1231 at ``net10469``, as in r21,
and ran again with that net's wires destroyed; the open-net check found 0 of
80,881 signal nets open. The second round found nothing over the limit,
routed the whole die again and left 0 of 80,883 nets open.

The record run gave **SIGNOFF PASS**, 29 checks passed (the lock check and the
comparison with A among them), and the release run **SIGNOFF PASS**, 30::

    PASS  electrical   13 of 13 items passed, 351 s
    SIGNOFF PASS chest-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Revision B, sign-off record runs, before and after
   :header-rows: 1

   * - Figure
     - r22 (9cf20bc)
     - r21 (362d222)
   * - slew at every pin, worst at SS (limit 320 ps)
     - 308.9 ps (``_35427_/A2``)
     - 322.1 ps (``_35554_/A2``), failed
   * - setup ``func`` SS / TT / FF (ps)
     - +5.8 / +191.8 / +274.9
     - the same
   * - hold, both modes, SS / TT / FF (ps)
     - +18.2 / +12.5 / +8.4
     - the same
   * - clock slew at TT, port registers off the mean
     - 47.7 ps, 13.7 ps
     - the same
   * - routing
     - 0 violations, 0 of 80,883 open; 514,181 µm, 834,633 vias
     - 0 violations, 0 of 80,883 open; 514,181 µm, 834,628 vias
   * - DRC judged (stock-rule markers)
     - 0 (30,325)
     - 0 (30,321)
   * - IR drop, power at TT
     - 2.34%, 105.5 mW
     - the same

Own checks of B passed: utilization 53.2% (west arm 54.2%, east arm 50.2%),
SLVT 3.2% (2,532 of 80,161), 370 of 370 pins, port registers of ``clk`` at
most 13.7 ps off the mean at SS, SRAMs −16.5 to +13.0 ps. Every read-back of
B's views passed; OpenSTA against sign-off ``func`` SS +5.8 / +5.8 ps setup,
+18.2 / +18.2 hold, ``func`` FF +274.4 / +274.8 and +8.4 / +8.4.

Not run
-------

``make checks-fail NUM_CORES=4`` on r22's build of A failed each of the 10
bad inputs of the own checks for its named reason. It then began to remake
A's ECO stage, whose stamp holds the thread count (r22 built at 8), and was
stopped, so A's view bad inputs and B's bad inputs were not run on r22's
builds (run r21's builds passed all of them). A cold CI ran at commit b9fe35c,
whose flow files are those of the release commit but for the ECO 1 parts,
and exited 0 in 1,049 s. The router markers that A's
changed-nets route leaves (85 in 5 boxes, as in r21) are not counted by
sign-off; ``runs/eco1_trial.rst`` explains markers of this kind. The causes
of B's RSZ-0074 fallback in global route and of its DRT-1231 restart in the
ECO are still unknown.
