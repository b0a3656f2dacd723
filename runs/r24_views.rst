r24: hand-off views at each corner, and the clock gates in shift
===============================================================

Run r24 is one ``CHEST_ROUTE_LOCK=none make signoff`` of commit 94823e2 in a
clean checkout, with its ``build/`` a link to an empty folder, on a 15-core,
48 GB machine with a swap file of 32 GB. It started at 17:02:34 UTC. Commit
94823e2 writes the stand-alone SDC of each mode at each corner, with that
corner alone loaded, and reads the views back within 1 ps of sign-off.

While the layouts were routed, three commits were pulled into the checkout:
8a9f5ed at 19:56, 8e55a24 at 20:03 and 2db5621 at 20:23. They change only the
timing read-back (``checks/views_timing.tcl``), the view writer
(``flow/views.tcl``, ``flow/clock_gates.tcl``, ``flow/views.mk``) and the bad
inputs of ``views-check-fail``. No layout stage reads these files, and their
stamps did not change. A's views had been written once with the writer of
94823e2 (19:04 to 19:08); A's level wrote them again at 20:30 to 20:40 with
the writer of 8e55a24, because ``flow/views.tcl`` had changed, and read them
back. B's views were written only by the later writer.

Cause of the hold difference in shift
-------------------------------------

Before this run, A's views gave +22.9 ps of hold in ``shift`` at SS against
sign-off's +17.3 ps (runs r21 and r23), while every other figure agreed within
0.4 ps. Sign-off's worst ``shift`` hold path at SS in this run is a scan hop
from the core reset synchronizer into a register behind correlator group 0's
accumulator clock gate::

    Startpoint: u_core_reset.stage1$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_correlator.g_group[0].u_group/g_lane[4].u_lane.in_phase[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
      0.2438 ^ u_correlator.g_group[0].u_group/u_accumulator_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
                                            0.0173   slack (MET)

OpenSTA on the views, and equally on ``final.odb`` with the committed
constraints and the kit's libraries, reported the same path without a
capture clock::

    Endpoint: u_correlator.g_group[0].u_group/g_lane[4].u_lane.in_phase[4]$_DFF_P_
              (rising edge-triggered flip-flop)
    Path Group: unconstrained

The kit's ``ICGx*`` cells give the falling clock-to-``GCLK`` arc a second
time under ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1, the
condition holds, and OpenSTA then disables the cell's unconditional arcs::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 27.04:31.22
      v -> v 25.39:28.79
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 25.07:28.38

No rising edge passes any clock gate in ``shift``, so 3,820 endpoints of A's
first views were unconstrained there in an OpenSTA session with the kit's
libraries (``check_setup -unconstrained_endpoints``) (2 in ``func``, the reset synchronizers' first
stages), and the read-back's worst hold was the next path, +22.9 ps. Sign-off
reads each SEQ library without that one ``when`` (20 lines in each), so the
rising clock passes the gates in both modes. The worst slack did not show the
same effect on B, whose worst ``shift`` hold path lies outside the gated
clocks.

The same loss moved the stand-alone ``shift`` SDC. ``at_mean_arrival``
averages the clock arrival over the registers that the clock reaches, so with
the gated registers left out, the writer of 94823e2 chose other reference
registers for ``clk`` in ``shift`` than sign-off did. ``func`` was not
affected. The offsets below are against sign-off's mean over all 7,029
registers of ``clk`` (``sta.tsv`` of A's record run):

.. list-table:: Reference register of ``clk`` in ``shift`` on A
   :header-rows: 1

   * - Corner
     - Sign-off
     - Views, kit libraries (94823e2)
     - Views, gates without the condition (8e55a24)
   * - SS
     - ``quadrature[21]`` of correlator lane 0, +0.00 ps
     - ``u_pursuit.tap_q[3][4]``, −0.94 ps
     - as sign-off
   * - TT
     - ``low_product[14]`` of pursuit pair 0, +0.00 ps
     - ``u_correlator.word[82]``, +0.39 ps
     - as sign-off
   * - FF
     - ``absolute_i[16]`` of pursuit pair 0, +0.00 ps
     - ``kept[22]`` of pursuit pair 0, +1.16 ps
     - as sign-off

``flow/clock_gates.tcl`` writes a copy of each SEQ library without that
condition, in the build folder, and stops unless every clock gate has exactly
one such arc. Every session of the view writer and of the timing read-back
reads these copies. The lines that it removes from the LVT, RVT and SLVT
libraries at SS are the lines that sign-off removes from its own copies. With
them, A's six SDC files name sign-off's reference registers at every corner
in both modes, and every read-back agrees with sign-off to the printed digit.

.. list-table:: Timing read-back of A's views (ps, views / sign-off)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Unconstrained endpoints
   * - ``func``, SS / TT / FF
     - +6.9 / +6.9, +205.0 / +205.0, +274.9 / +274.9
     - +17.3 / +17.3, +14.6 / +14.6, +8.1 / +8.1
     - 2, 2, 2
   * - ``shift``, SS / TT / FF
     - +761.6 / +761.6, +834.3 / +834.3, +877.2 / +877.2
     - +17.3 / +17.3, +14.6 / +14.6, +8.1 / +8.1
     - 2, 2, 2
   * - ``shift`` at SS, kit libraries
     - +761.6 / +761.6
     - +22.9 / +17.3
     - 3,820

Read-back tolerance and bad inputs
----------------------------------

The read-back now passes within 1 ps of sign-off's setup and hold slack, at
SS, TT and FF in both modes, where it allowed 20 ps at SS and FF. The views
carry the signed-off netlist under sign-off's constraints, and only the
extraction differs, so a larger gap means a fault in the views.
``make views-check-fail`` on A's views of this run (at 8 threads, the build's
own count) exited 0. Each bad input failed, the two new ones among them:

.. list-table:: Timing bad inputs of ``views-check-fail`` on A
   :header-rows: 1

   * - Bad input
     - Printed
   * - ``func`` clock period 900 ps in the SDC at SS (``tests/cases/views_period.sed``)
     - ``func setup at SS: -93.1 ps, sign-off 6.9 ps, failed``
   * - hold uncertainty of both clocks 10 ps instead of 8 in the ``shift`` SDC at SS
       (``tests/cases/views_hold.sed``)
     - ``shift setup at SS: 761.6 ps, sign-off 761.6 ps, passed`` and
       ``shift hold at SS: 15.3 ps, sign-off 17.3 ps, failed``
   * - the clock gates' condition removed from a library that has lost it
       already (``tests/cases/clock_gates_twice.tcl``)
     - ``has 0 clock-to-GCLK arcs under ENA + !ENA*SE, not 1``

A first start of ``views-check-fail`` at 2 threads rewrote A's tool stamp,
which holds the thread count, and began A's synthesis again. It was stopped
within a minute. The stamps of A were written again at 8 threads and dated
back before ``synth.v``, and ``make -n route`` and ``make -n views`` then
planned no stage. A's results were not touched, but ORFS's own synthesis
results under ``build/chest/orfs`` were cleared.

Constraints of the ECO levels
-----------------------------

Each ECO level's constraints now hold the released views' reference register
of each corner and take the one of the corner that sign-off names in
``SIGNOFF_CORNER``. The view writer sets that variable too, so the ECO level's
SDC at each corner equals the released one. On A, ``make eco1-abstract``
found the LEF, the pin order and all six SDC files equal to the released
ones, and ``eco1-abstract-fail`` and ``eco1-constraints-fail`` failed as they
must on each of their bad inputs (the latter on a spoilt view at SS).

``chest-eco1``'s first record and release runs in r24 (**SIGNOFF PASS**, 29
and 30 checks) read constraints made from A's first views, whose ``shift``
registers came from the kit's libraries. Its constraints were made again from
A's second views at 20:42, and ``make eco1-signoff-run REVISION=A`` was run
again after the make: **SIGNOFF PASS** in the record run (29 checks). Against
``chest-eco1``'s own mean arrival, the released registers now lie within
0.07 ps at every corner in both modes (0.96 ps in ``shift`` at SS before):

.. list-table:: Offset of the released reference registers in ``chest-eco1``'s sign-off (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, ``func`` and ``shift``
     - +0.02
     - −0.07
     - −0.06
   * - ``ring_clk``, ``func`` and ``shift``
     - −0.01
     - −0.04
     - −0.06

Revision B and its ECO level
----------------------------

B's views were written once, by the writer of 8e55a24, and name sign-off's
reference register at every corner in both modes. In ``shift`` at SS that is
``u_rebuild.u_buffer.entry[3][62]``, where release 1.3's view took
``u_correlator.bank_quadrature[2][20]``, 3.9 ps after the mean (run r23).
``make views-check REVISION=B`` was run at 8 threads once ``chest-b``'s record
run had ended and passed, with every figure equal to sign-off's to the
printed digit. B's figures equal run r23's (setup ``func`` SS +5.8 ps, hold
FF +8.4 ps, 834,633 vias).

``chest-b-eco1``'s constraints count from B's views, and its record run's
timing sessions found the released registers within 0.01 ps of its own mean
at every corner, for ``clk`` and ``ring_clk`` in both modes. In run r23 the
register of ``clk`` in ``shift`` lay 3.9 ps after the mean at SS, and the
record run failed on ``sdc``. ``make eco1-views REVISION=B`` and
``make eco1-abstract REVISION=B``, run at 8 threads after that record run,
passed: every figure of the read-back equals sign-off's to the printed digit
except ``func`` setup at FF (+274.9 / +274.8 ps), and the LEF, the pin order
and the six SDC files equal B's.

``chest-b``'s record and release runs gave **SIGNOFF PASS** (29 and 30
checks) and ``chest-b-eco1``'s record run **SIGNOFF PASS** (29 checks,
``sdc`` 21 of 21), with 28 cells added, 0 moved and 161 nets rerouted, setup
``func`` SS / TT / FF +5.9 / +191.8 / +274.8 ps and hold +18.2 / +12.5 /
+8.4 ps::

    SIGNOFF PASS chest-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chest-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS chest-b-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What was not run
----------------

- ``chest-b-eco1``'s release run, B's own checks and the make's own
  read-backs of the ECO levels were still running at 22:45, when this record
  was written, and their results are not recorded. Release 1.4 waits for
  them.
- ``views-check-fail`` ran on A's views only. ``make checks-fail`` and
  ``eco1-equiv-fail`` did not run on r24's builds.
- The view writer's ``layout`` session and the GDS and SPEF views do not read
  the changed files; they were not written again on A.
- Run r24 is not one make of one commit: the commits after 94823e2 were
  pulled into the checkout while it ran, as above.
