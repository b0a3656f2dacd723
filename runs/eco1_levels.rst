ECO 1 levels in make signoff: a test on run r21's layouts
=========================================================

``make signoff`` now builds the ECO 1 levels ``chest-eco1`` and
``chest-b-eco1`` beside the released ones. Each revision's edit starts once
that revision's final layout stands and holds the router lock for its whole
session. The ECO level then gets a record run and, after one that passes, a
release run of its own configuration, the own checks on its database, the SAT
proof of the edited cone and its views with their read-back. At the end each
ECO level's LEF, pin order and SDC of both modes are compared with its
released level's (``checks/abstract_equal.sh``). This record gives a test of
that chain on copies of run r21's layouts, at 4 threads (``NUM_CORES=4
CORES_A=4 CORES_B=4 SIGNOFF_CORES=4``) beside another full run, and the time
that a four-level run should take. No four-level ``make signoff`` was run.

How the test ran
----------------

The released builds of run r21 (commit 362d222) were copied into the empty
build folder of a clone on the branch of commits 1b6231e to 3dd1638, and ``make stamps-accept NUM_CORES=4`` (and
``REVISION=B``) took them as made, since ``flow/eco.tcl`` has changed since
r21 and ``NUM_CORES`` is part of every stamp. For A, ``make eco1``,
``make eco1-synth``, ``make eco1-signoff-run``, ``make eco1-checks``,
``make eco1-equiv``, the views and ``make eco1-views`` were run one after the
other, which is what ``make eco1-level`` runs, with ``make eco1-equiv-fail``
and ``make eco1-abstract``. For B the edit was not run again: the trial's B
ECO build (``runs/eco1_trial.rst``, from r21's B ``final.odb``) was copied and
its files dated after the present scripts, and every other part was run on
it. The edit of A ran before the router lock was added to its rule, so the
lock did not act in this test.

The edit of A repeated the trial's figures exactly: 28 cells added, 64 pins
rewired, 0 removed, resized or moved, 151 nets rerouted, the same two open
nets (``_02537_``, ``_02540_``) found and routed again, then 0 of 80,716 open.

Results
-------

.. list-table:: ECO levels on run r21's layouts, at 4 threads
   :header-rows: 1

   * - Step
     - ``chest-eco1`` (A)
     - ``chest-b-eco1`` (B)
   * - edit, final database, GDS, picture (``make eco1``)
     - 26.9 min; stage 1,350 s, of it detailed route 440 s
     - not run again (trial: 29.4 min)
   * - patched netlist (``make eco1-synth``, once for both)
     - 3.5 min
     -
   * - sign-off record run
     - **SIGNOFF PASS**, 28 passed, 50.3 min
     - **SIGNOFF FAIL**, 26 passed, failed ``routing`` and ``electrical``
       (below), 61.5 min
   * - sign-off release run
     - **SIGNOFF PASS**, 29 passed (``record`` 17 of 17 within 2%), 48.2 min
     - not started, as the rule has it after a failed record run
   * - reset state on the patched RTL, scan shift, placed design, clock arrival
     - all four passed, 5.4 min
     - all four passed, 6 min
   * - SAT proof of the level registers' cone (``make eco1-equiv``)
     - PASS; the released netlist and the edit without bit 5's saturation
       failed as they must
     - PASS; the same two bad inputs failed as they must
   * - views, then their read-back
     - 8.6 min, then every read-back passed in 3.6 min, timing within 0.1 ps of
       sign-off
     - 7.8 min, then every read-back passed in 4.5 min, timing within 0.5 ps of
       sign-off
   * - LEF, pin order and SDC against the released level's views
     - **FAIL**: LEF and pin order equal, both SDC files differ (below)
     - PASS: all four files equal

.. list-table:: Sign-off figures of ``chest-eco1`` against released A (r21)
   :header-rows: 1

   * - Figure
     - ``chest-eco1``
     - ``chest`` (r21)
   * - setup ``func`` SS / TT / FF (ps)
     - +6.8 / +204.8 / +275.0
     - +6.9 / +205.0 / +274.9
   * - setup ``shift`` SS / TT / FF (ps)
     - +761.6 / +834.3 / +877.2
     - +761.6 / +834.3 / +877.2
   * - hold, both modes, SS / TT / FF (ps)
     - +17.2 / +14.5 / +8.1
     - +17.3 / +14.6 / +8.1
   * - cells added, moved, removed, resized
     - 28, 0, 0, 0
     -
   * - nets rerouted (sign-off's count)
     - 147
     -
   * - placed cells, cell area
     - 79,972, 10,192.0 µm²
     - 79,944, 10,189.6 µm²
   * - routing
     - 0 violations, 486,957 µm, 824,079 vias
     - 0 violations, 486,513 µm, 823,097 vias
   * - DRC judged (stock-rule markers)
     - 0 (31,956)
     - 0 (31,887)
   * - static IR drop, power at TT
     - 2.34%, 105.2 mW
     - 2.34%, 105.2 mW
   * - clock slew at TT, port registers off the mean
     - 41.4 ps, 14.7 ps
     - 41.4 ps, 14.7 ps

B's record run failed on two items, both known from the builds that it
started from::

    FAIL  electrical   11 of 13 items passed, 1074 s
            fail slew/func/SS: 1 pins over; worst _35554_/A2 0.321 ns (at most 0.32)
    FAIL  routing      4 of 5 items passed, 2113 s
            fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: u_correlator.g_group[1].u_group/_05897_ and u_correlator.g_group[1].u_group/_06688_ at 108.869 73.071 um, u_correlator.g_group[1].u_group/_05897_ and u_correlator.g_group[1].u_group/net9679 at 112.001 73.305 um

The slew pin is the one that failed r21's B (322.1 ps there), which the edit
does not touch and which commit 7950fe7 sizes up in B's released ECO stage.
The two markers are those of the trial (``runs/eco1_trial.rst``). Every other
figure of ``chest-b-eco1`` met its bar: setup ``func`` SS / TT / FF +5.8 /
+190.2 / +274.9 ps, ``shift`` +768.1 / +840.3 / +883.0 ps, hold SS / TT / FF
+18.2 / +12.5 / +8.4 ps, 28 cells added and 0 moved, removed or resized, 173
nets rerouted, die area 39,211.5 µm², DRC 0 judged (30,438 stock-rule
markers), IR drop 2.34%, 105.5 mW at TT, clock slew 47.7 ps.

The own checks gave on A: utilization 50.0% (west arm 51.7%, east arm
44.8%), SLVT 2.7% (2,172 of 79,972 cells), 370 of 370 pins, all nine chains
shifted; port registers at most 14.7 ps off the mean at SS, SRAMs −14.0 to
+25.1 ps. On B: utilization 53.3% (54.2%, 50.2%), SLVT 3.2% (2,533 of 80,189),
370 of 370 pins, all nine chains shifted; port registers at most 13.6 ps off
the mean, SRAMs −16.5 to +13.0 ps.

The SDC of A's ECO level
------------------------

The views' SDC is written by ``write_sdc`` from the mode's constraints on the
routed database, and each port's budget is referred to the register whose
clock arrival lies nearest the mean at every corner. The ECO level's own
extraction moved that choice for ``clk`` in both modes, so 692 of the 1,155
lines of each file name another reference pin::

    FAIL chest_func.sdc differs from the released view from line 19:
      released: set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pursuit.u_select.block_magnitude[5][2]$_DFFE_PP_/CLK}] [get_ports {eq_ready}]
      this:     set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pursuit.u_select.block_magnitude[4][2]$_DFFE_PP_/CLK}] [get_ports {eq_ready}]

In ``shift`` the reference moves from ``magnitude[20]`` to ``magnitude[18]`` of
``u_pursuit.g_pair[0].u_magnitude``. Every other line is equal, and so are
the LEF and the pin order. Both registers are released cells that the edit
kept in place, and the clock tree is frozen, so the released SDC names pins
that the ECO netlist still has. The change notice requires the SDC to equal
the released one, so the check stands failed until the views of an ECO level
carry the released constraints or their reference pins; no such change was
made here.

Bad inputs
----------

``make eco1-abstract-fail`` copies the edited level's views and spoils one:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
   * - LEF with ``clk`` and ``ring_clk`` exchanged (``tests/cases/views_pin_moved.sed``)
     - ``FAIL chest.lef differs from the released view from line 12``
   * - pin order with ``rx0_tdata[3]`` on M4 (``eco/threshold/cases/abstract_pin_layer.sed``)
     - ``FAIL chest_pins.txt differs from the released view from line 5``
   * - ``clk`` period of 900 ps in ``func`` (``tests/cases/views_period.sed``)
     - ``FAIL chest_func.sdc differs from the released view from line 11``

All three failed as they must, on B's released views of r21 standing in for
an ECO level's. A view that ends early is reported as not the released view.

Memory and the router lock
--------------------------

A's edit ran its route and the router's check each in a session beside its
own, which holds the edited database: the edit's processes reached 17.7 GB
together (sampled every 30 s), against 27 GB for a whole-die detailed route.
Beside the other revision's route and A's own sign-off that is more than a
48 GB machine holds, so
the edit's rule now takes the router lock for its whole session
(``flow/route_lock.sh``, the lock file and stale-holder rule of
``flow/setup.tcl``; ``CHEST_ROUTE_LOCK=none`` runs it at once). A's sign-off
record run at ``-j 4`` reached 10.5 GB on its own.

Time of a four-level make signoff
---------------------------------

Run r21 took 4 h 11 min for the released levels (the default lock, 8 threads)
and stopped after B's failed record run; a passing one adds B's release run,
about 20 minutes. Its times, from the start, give the schedule of the ECO
levels:

.. list-table:: Estimate from run r21 (8 threads, default lock)
   :header-rows: 1

   * - Event
     - r21
     - with the ECO levels
   * - A's final layout; A's edit waits for the lock
     - 1 h 37 min
     - 1 h 37 min
   * - B's detailed route ends; A's edit takes the lock
     - 2 h 10 min
     - 2 h 10 min
   * - A's edit ends; B's ECO route may take the lock
     -
     - about 2 h 35 min
   * - B's final layout
     - 3 h 36 min
     - about 3 h 50 min, B's ECO route having waited for A's edit
   * - B's edit, record and release runs
     -
     - about 4 h 15, 4 h 45 and 5 h 05 min
   * - B's ECO level: own checks, proof, views and read-back
     -
     - about 5 h 20 min

The record and release runs take about 25 and 20 minutes with every core
(r21's B record run, 25 minutes). In this test at ``-j 4`` A's took 50 and 48
minutes and B's record run 62. A four-level run should therefore take about 5 h 20 min. B's ECO
level is the path that decides it: its edit needs B's final layout, and its
own checks and views wait for its release run. Two changes would shorten it,
neither of them made:

- the ECO level's own checks, proof and views read only the edited layout, so
  they can run beside its record run, and only the views' read-back, which
  compares with the record run's report, has to follow it. That takes about
  15 minutes off the end;
- ``CHEST_ROUTE_LOCK=none`` on a machine with a swap file lets both whole-die
  routes run side by side (r18: 2 h 34 min for both released levels), which
  brings B's final layout about an hour earlier, and the run to about 4 h 15
  min. The ECO edits then also run beside the routes, up to about 72 GB
  together.

Open
----

- A's ECO level fails the comparison of its SDC with the released one on the
  reference register of ``clk`` (section above). The ECO levels' own
  constraints fix this (``runs/eco1_constraints.rst``).
- B's ECO level failed its record run on the trial's build: two
  corner-spacing markers on M2 (``runs/eco1_trial.rst``) and the slew pin of
  r21's B. Neither is a fault of the make chain, and both need a new edit on
  a B layout of the present flow, which this test did not make.
- The lock on the ECO edit was tested on a lock file of its own, not in a run
  beside a whole-die route.
- No four-level ``make signoff`` was run, so the estimate above is not
  measured.
