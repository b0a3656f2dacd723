r13: both revisions from a clean checkout, ECO of the changed nets only
=====================================================================

``make signoff`` ran in a fresh clone of commit b3a37eb with an empty build
folder, 8 threads for each revision and ``CHEST_ROUTE_LOCK=none``, so that
both detailed routers ran at once (32 GB swap file on the machine). The run
started at 20:12. The clone was brought forward while the run went on, each
time before the stage that a change touched had begun:

.. list-table:: Commits taken into the running clone
   :header-rows: 1

   * - Commit
     - Change
     - Taken in before
   * - 42b611f
     - empty pending list, a message when the release run does not follow
     - detailed route
   * - 1709d6a
     - bench run ``limits`` with a fifth frame
     - detailed route
   * - 515995b
     - the ECO routes only the nets that it changed (``runs/eco_nets.rst``)
     - detailed route
   * - aecc888
     - a second ECO round on the first round's extracted wires
     - second round
   * - b3152b7
     - held wires on M1 and M2 over a new or resized cell are routed again
     - both ECO rounds, run again

The stage stamps had been written when the run began, so the level's own make
found the ECO stamp changed after 515995b and began A's ECO again. That second
start, and the first round's final stage, were stopped, and ``make
stamps-accept`` took the results up to the first round as made from the
sources of aecc888, whose default ECO path was the one that had run. After
b3152b7 changed what the first round routes, both rounds ran again on both
revisions.

Stage times
-----------

.. list-table:: Minutes of each stage, both revisions side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both)
     - 5.1
     -
   * - floorplan, scan swap, power grid
     - 3.3
     - 2.9
   * - global placement with timing-driven repair
     - 20.5
     - 20.3
   * - stitching, repair, legalization
     - 19.5
     - 19.6
   * - clock tree and its repair
     - 11.0
     - 10.9
   * - global route and its repair
     - 12.7
     - 19.4
   * - detailed route
     - 114.8
     - 111.9
   * - extraction
     - 1.5
     - 1.6

Placement to detailed route
---------------------------

.. list-table:: Worst setup at SS and hold at FF (ps), flow's parasitics
   :header-rows: 1

   * - Stage
     - A setup / hold
     - B setup / hold
   * - placement, ideal clocks
     - +4.2 / −9.5
     - +3.2 / −10.2
   * - after the tree's repair
     - +9.9 / +8.3
     - +10.0 / +7.7
   * - first repair round on the global routes
     - −31.9 / −4.2
     - −100.0 / −39.7
   * - end of global route
     - +5.0 / +10.1
     - +5.0 / +10.0
   * - detailed route, extracted
     - +1.8 / +3.3
     - −18.2 / +4.1
   * - first ECO round, extracted
     - +8.6 / +8.0
     - +7.4 / +5.3
   * - final, extracted
     - +8.6 / +8.0
     - +7.4 / +5.3

The tree's leaves of at most 10 sinks over 20 µm (run r12) cost nothing at
global route against run r11 (+5.0 / +10.1 on both revisions). Global route had
no overflow (M2 at 41.3% of its resources in A and 44.7% in B).

Violations after each iteration of the detailed route::

   A: 20194, 2407, 1362, 31, 8, 4, 4, 0
   B: 20372, 2362, 1486, 35, 3, 3, 0

Both routers ran at once without the lock, A's peaking at 25.3 GB and B's at
24.9 GB, with up to 15 GB of swap in use. They took 114.8 and 111.9 minutes
against r11's 106, while two other jobs shared the machine for the first hour
and the host took back about a third of the processor time (steal) at
times. A's wire is 485,460 µm with 817,561 vias, B's 515,753 µm with 833,464.

ECO
---

Both rounds route only the nets that they change (``runs/eco_nets.rst``).
Every other routed net is held as special wiring, except where its M1 or M2
shapes lie over a new or resized cell. Those are routed again too, since the
router cannot reach the cell's pins past a held wire.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Figure
     - A
     - B
   * - before, setup at SS / hold at FF
     - +1.8 / +3.3 ps, 4 slew nets
     - −18.2 ps (TNS −250.3 ps, 34 endpoints) / +4.1 ps, 6 slew nets
   * - first round's repair
     - 5 buffers and 1 resize for slew, 3 cells resized for setup (2 to
       SLVT), 15 hold buffers
     - 8 buffers for slew, 5 cells to SLVT for setup, 23 hold buffers
   * - nets routed, of them over a changed cell
     - 113, 58
     - 171, 99
   * - router violations after each iteration
     - 107, 20, 3, 0
     - 346, 49, 17, 4, 4, 0
   * - router time, peak memory
     - 13.8 min, 15.0 GB
     - 16.4 min, 14.8 GB
   * - first round, whole stage
     - 17.7 min
     - 20.3 min
   * - second round
     - 1 repeater resized for slew, 4 nets routed (92 s), 5.6 min in all
     - nothing to repair

Run r11's ECO of A took 59 minutes at 28.5 GB for 62 nets.

The first start of the ECO in this run, before commit b3152b7, held every
unchanged wire. Its first round left A with 347.2 ps of slew at SS, on the flow's
extraction, on the scan input of ``u_pursuit.u_select.selected_level[1]``, behind a
repeater that the round had inserted (``wire12877``): the resizer sees no
parasitics on the nets that it creates (EST-0027), so it judged the new
repeater's net too lightly. A second round on the first round's extracted
wires resized that repeater, but its router kept one M2 short for 40
iterations, because a held wire crossed the resized cell where its new pin
lies. Hence the second round (commit aecc888) and the release of wires over
changed cells (b3152b7).

A round with nothing to repair copies its database, and the copy kept the
older date, so each later make ran B's second round again (three times) until
commit 8f6bf7d made both rounds touch their result. B's final database and
GDS were dated by hand after the last of these runs, whose input was the same.

Sign-off of revision A
----------------------

The record run of ``chest`` took 59 minutes beside B's and ended::

   SIGNOFF FAIL chest (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run r11's only miss, the clock slew at TT, is closed by the smaller leaves:
57.6 ps on the worst of 7,318 clock pins (r11: 61.8 ps on 3 pins over 60 ps).

.. list-table:: Revision A against run r11, sign-off
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - setup, ``func`` at SS / TT / FF
     - +4.7 / +181.9 / +278.9 ps
     - +8.6 / +189.9 / +283.0 ps
   * - setup, ``shift`` at SS / TT / FF
     - +758.9 / +833.4 / +878.9 ps
     - +762.3 / +837.0 / +880.4 ps
   * - hold at SS / TT / FF, both modes
     - +17.0 / +14.7 / +8.1 ps
     - +23.8 / +13.1 / +7.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock slew at TT
     - 61.8 ps on 3 pins
     - 57.6 ps
   * - port registers off the mean, SS
     - 17.8 ps
     - 14.9 ps
   * - clock skew at SS
     - 49.2 ps
     - 65.9 ps
   * - placed cells
     - 79,541
     - 79,999
   * - wire, vias
     - 489,465 µm, 821,419
     - 485,494 µm, 818,095
   * - router markers in sign-off
     - 0
     - 9
   * - IR drop VDD / VSS
     - 2.34% / 2.30%
     - 2.34% / 2.30%
   * - power at TT, leakage
     - 103.0 mW, 1.76 mW
     - 105.1 mW, 1.77 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - ECO
     - 59 min, 62 nets, 28.5 GB
     - 17.7 + 1.4 + 5.6 min in two rounds, 113 and 4 nets, 15.0 GB

The routing miss is 9 markers of the router's rules in sign-off, where the
flow's router had reported none::

   fail  rules/Corner_Spacing/M5: 1 ... clknet_4_2_0_u_pursuit.g_lane[3].lane_clk and u_pursuit.g_lane[3].u_lane/_0110_ at 171.012 13.003 um
   fail  rules/Lef58EolKeepOut/M3: 3 ... net430 and u_correlator.broadcast_valid at 67.536 66.819 um
   fail  rules/Lef58EolKeepOut/M4: 3 ... _00268_ and net12867 at 35.224 44.784 um
   fail  rules/Lef58SpacingEndOfLine/M4: 1 ... _00268_ and net12867 at 35.224 44.796 um
   fail  rules/Metal_Spacing/M4: 1 ... _00268_ and net12867 at 35.224 44.796 um

Each pairs a net that the ECO routed (``net430``, ``net12867`` and the clock
leaf are repair and tree nets) with a held one, as in B. Whole-die ECO routes
(runs r06, r11) left no marker, so the cause lies in routing beside special
wiring. The fix is to be found and made in the ECO stage.

Own checks and views
--------------------

``make checks`` ran on both final databases beside the sign-off runs. Reset
state, scan shift of all nine chains and the placed-design check (pins, arms,
chains) passed on both. The clock arrival check failed on both, on the first
stage of the core reset synchronizer only::

   FAIL clk at ss: port register u_core_reset.stage1$_DFF_P_/CLK is 38.0 ps off the mean, over 30 ps   (A)
   FAIL clk at ss: port register u_core_reset.stage1$_DFF_P_/CLK is 33.2 ps off the mean, over 30 ps   (B)

``make views`` wrote the views of both revisions, and ``make views-check``
read them back after the sign-off in each level's make. Every read-back passed
on both: LEF and Liberty at SS, TT and FF in OpenROAD, both netlists, the GDS
against the LEF, and the timing in OpenSTA against sign-off (within 1.4 ps,
for example B's ``shift`` hold at FF +6.7 ps against +5.3 ps).

Not run in r13: the release runs (the record runs failed), ``make
checks-fail`` on either revision.

Sign-off of revision B
----------------------

The record run of ``chest-b`` took 53 minutes beside A's and ended::

   SIGNOFF FAIL chest-b (not signed off): 26 passed; failed: routing, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` passed against A's final database (logic, ports and pin order
unchanged), and so did ``equiv``, ``placement`` and the die-area goal of
39,212 µm² (39,211.5 µm²). Setup at SS / TT / FF is +7.4 / +185.2 / +268.3 ps
in ``func`` and +751.0 / +830.5 / +876.3 ps in ``shift``, hold +25.1 / +14.2 /
+5.3 ps in both modes, TNS 0, and ``electrical`` passed. The two misses:

- ``clocks``: slew at TT of 118.6 ps on 48 of 7,318 clock pins, all behind
  pursuit lane 1's clock gate::

     fail  slew/func/TT: 118.62 ps (at most 60), u_pursuit.g_lane[1].u_lane/step[3]$_SDFFE_PP0P_/CLK; 48 of 7318 pins over

  The leaf of that flop (``clknet_4_6__leaf_u_pursuit.g_lane[1].lane_clk``,
  a BUFx16f with 19 sinks over 25 x 8 µm) is not the cause. Its input net
  ``clknet_3_3_0_u_pursuit.g_lane[1].lane_clk`` is driven by a BUFx12f at
  (70.7, 45.6) µm and also feeds the row SRAM's own clock buffer, which the
  clock tree script places beside the SRAM's pin at (88.8, 64.8) µm, 37 µm
  away. That long and heavily loaded net slows every leaf of the lane. The
  net was not touched by the ECO. In A the same SRAM's buffer sits near its
  feeding net and the slew passed.
- ``routing``: 5 corner-spacing markers, 4 on M2 and 1 on M4, for example
  ``u_correlator.g_group[0].u_group/net8500`` against ``net9867`` at (143.8,
  87.1) µm. The router's own report after the ECO was empty. While it routes
  the changed nets, every other net is held as special wiring, and the
  markers lie where a routed net meets a held one, so the router judges
  special wiring by fewer rules than sign-off does. A last check of the
  released design by the router, or a repair of such markers with the held
  nets free, is still to be written.

IR drop is 2.34% on VDD (16.4 mV), power 105.4 mW at TT (83.4 mW of it SRAM
estimates, leakage 1.78 mW), 80,391 placed cells, 515,705 µm of wire, DRC 0
judged (30,467 markers in the rules that stock blocks break), LVS clean.
