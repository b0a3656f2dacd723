r14: clock buffers of the SRAMs and the router's check in the ECO
=================================================================

Run r14 rebuilt both revisions from the clock tree on, to test two fixes of
run r13's misses (``runs/r13_release.rst``):

- **SRAM clock buffers** (commit 7ef39d0, ``flow/clock_tree.tcl``). Each SRAM's
  own leaf buffer is now a BUFx16f placed halfway between the nearest leaf of
  its clock and the SRAM's clock pin. In r13 it stood beside the pin, and the
  net that feeds the leaf ran up to 37 µm further to reach it: 48 flops behind
  pursuit lane 1's gate in revision B saw 118.6 ps of clock slew at TT. On the
  clock tree stage's estimate (revision B, placed wires, SS) the lane's flops
  stayed at 38.4 ps, and the SRAM pins were at most 41.0 ps halfway against
  72.6 ps with the buffer beside the leaf.
- **Router's check after the ECO route** (commits 7ef39d0, 51d09eb, 9849508,
  ``flow/eco.tcl``). After the route of the changed nets the router's checker
  runs, in a session of its own, over every net that the ECO routed; the nets
  of each marker on them are routed again with every other net held, for at
  most three rounds (``runs/eco_nets.rst``, section "Router's check after the
  route").

How it ran
----------

``make signoff`` with 8 threads for each revision and ``CHEST_ROUTE_LOCK=none``
started at 03:17 in a fresh clone of commit 7ef39d0, its build folder a copy
of run r13's. The stage stamps found synthesis, floorplan and placement
unchanged and started both revisions at the clock tree. The clone was brought
forward while the run went on:

.. list-table:: Commits taken into the running clone
   :header-rows: 1

   * - Commit
     - Change
     - Taken in
   * - 51d09eb, 9849508
     - the router's check in a session of its own, within ``flow/eco.tcl``
     - during global route, before either ECO
   * - 54d5204
     - global route runs again after signal 11, its later rounds by sizing
       alone
     - after B's global route had stopped twice
   * - a045a70
     - pending list emptied
     - before A's second sign-off and before B's
   * - 9f018ac
     - the nets of the checker's markers are routed again on guides drawn from
       their own wires, also nets that the ECO had just routed
     - after B's ECO had stopped on DRT-0218; A's ECO had nothing to repair

Revision B's global route stopped with signal 11 in the setup repair of its
second round (setup −120.0 ps at the round's start), once in the run and once
more when started again by hand at 04:04: the stop repeats. Commit 54d5204
makes the stage's rule run it again with ``CHEST_GR_LATER_SIZING=1``, under
which the rounds after the first repair setup by sizing and threshold voltage
alone. B's global route was run once by hand with exactly the command that the
rule's second attempt runs (the first attempt's log kept as
``logs/global_route_signal_11.log``); round 2 then ended at setup +5.1 ps and
hold +5.4 ps on the new routes. A's global route had finished under the
earlier script, which without the setting runs the same commands, so A's
stamp of that stage was accepted for the new script (``STAMPS_ACCEPT=1``)
instead of running A's global and detailed route again.

Two more departures from a plain ``make signoff``:

- The run's own make had stamped A's ECO stages with the ECO script of commit
  7ef39d0 while the first stages ran (parallel jobs update stamps early). The
  level's make then found the stamp changed and ran A's ECO rounds, final stage
  and GDS again with the script of 9849508; both rounds found no violation and
  left the routed database as it was.
- A's first record run failed only because the pending rows of r13 matched
  nothing (``routing``: "nothing fails under the pending row"). After a045a70,
  ``make signoff-run REVISION=A`` ran the record run again on the same build,
  and then the release run. A's ECO stamps were accepted for 9f018ac, whose
  change lies after the point where an ECO with no violation stops.
- An own ``make views-check REVISION=A`` started with ``NUM_CORES=4`` rewrote
  A's stamps (the thread count is part of the shared stamp) and began
  synthesis again; it was stopped within a minute, before any database
  changed, and A's stamps were accepted back at 8 threads. The read-backs of
  A's views then ran again with 8 threads, since the first ones had met the
  sign-off folder emptied by the second record run.

Stage times
-----------

.. list-table:: Minutes of each stage, from the logs' times; both revisions side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - clock tree
     - 1.2
     - 1.4
   * - clock tree repair and legalization
     - 9.4
     - 9.2
   * - global route and its repair
     - 17.2
     - 16.5 (second start; the first two stopped after about 18 minutes)
   * - detailed route
     - 89.4 (peak 27.4 GB)
     - 93.6 (peak 26.9 GB)
   * - ECO, first round
     - 2.2, nothing to repair (the level's second start)
     - see below

The machine's memory peaked at 48.3 GB in use with 5.5 GB of swap while both
detailed routes ran (r13: up to 15 GB of swap). In r13 the detailed routes took
114.8 and 111.9 minutes.

Revision A
----------

A's detailed route left no violation, and both ECO rounds found setup, hold,
slew and capacitance met on the extracted wires (setup +6.2 ps, hold +4.8 ps on
the flow's extraction), so A's final layout is the detailed router's own, with
fill.

.. list-table:: Revision A, sign-off record run of run r14 (commit a045a70 in the clone)
   :header-rows: 1

   * - Figure
     - r14
     - r13
   * - verdict
     - **SIGNOFF PASS**, 27 checks passed
     - FAIL on 9 router markers
   * - setup ``func`` SS / TT / FF (ps)
     - +4.2 / +177.1 / +273.2
     - +8.6 / +189.9 / +283.0
   * - setup ``shift`` SS / TT / FF (ps)
     - +762.3 / +836.4 / +880.7
     - +762.3 / +837.0 / +880.4
   * - hold, both modes, SS / TT / FF (ps)
     - +19.7 / +13.7 / +4.7
     - +23.8 / +13.1 / +7.4
   * - TNS
     - 0 in every mode and corner
     - 0
   * - clock slew at TT (limit 60 ps)
     - 40.2 ps
     - 57.6 ps
   * - port registers off the mean, sign-off (limit 50 ps)
     - 14.7 ps
     - 14.9 ps
   * - clock skew, insertion
     - 64.7 ps, 314.9 ps
     - 65.9 ps, 314.4 ps
   * - routing
     - 0 markers, 0 opens, 0 shorts; 487,985 µm, 818,548 vias
     - 9 markers; 485,494 µm
   * - DRC
     - 0 judged (32,249 in the rules that stock blocks break)
     - 0 (32,081)
   * - LVS
     - clean, SRAMs as black boxes
     - clean
   * - static IR drop
     - 2.34% of VDD (16.4 mV)
     - 2.34%
   * - power at TT, sustained workload
     - 105.1 mW (83.4 mW SRAM estimates, leakage 1.77 mW)
     - 105.1 mW
   * - placed cells, cell area
     - 79,952, 10,181.6 µm²
     - 79,999, 10,182.8 µm²

Own checks of A (``make checks`` in the level's make): reset state, scan shift
(9 chains of 878 and 879 flops and one of 289) and the placed design passed:
utilization 50.0% of the L (west arm 51.6%, east arm 44.8%), SLVT 2.7% (2,141 of
79,952 cells), 370 of 370 pins in place. The clock arrival check failed on one
register, as in r13: ``u_core_reset.stage1`` is 38.5 ps before the mean at SS
(limit of the own check 30 ps); it hangs directly on a trunk buffer of the
tree (``clkbuf_5_11_0_clk_regs``, 12 sinks) rather than on a leaf, so it misses
a leaf's delay. The SRAM clock pins are −2.5 to +32.9 ps from the register
mean at SS (limit 50 ps).

Views of A (``make views`` in the level's make, read back by ``make
views-check``, 340 s): every read-back passed. The LEF and the Liberty model of
SS, TT and FF in OpenROAD around the small top, both netlists against the
layout, the GDS's pins and size against the LEF, and OpenSTA on the netlist,
SPEF and stand-alone SDC:

.. list-table:: OpenSTA on A's views against sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - setup, views / sign-off
     - hold, views / sign-off
   * - ``func``, SS
     - +3.9 / +4.2
     - +19.7 / +19.7
   * - ``func``, FF
     - +273.5 / +273.2
     - +4.7 / +4.7
   * - ``shift``, SS
     - +762.3 / +762.3
     - +23.9 / +19.7
   * - ``shift``, FF
     - +880.7 / +880.7
     - +5.3 / +4.7

Revision B
----------

B's global route is described above. Its detailed route left no violation
(setup −3.0 ps and hold +2.0 ps on the flow's extraction), and the first ECO
round repaired setup and slew and routed 183 nets again (93 of them over a new
or resized cell) in 1,122 s, with 80,843 nets held. The router's check then
found 660 markers in 12 boxes (289 s), 30 nets of them on nets that the round
had routed. Their second route stopped before it began: the guides that the
router had kept of the nets that it had just routed missed their pins
(DRT-0215, DRT-0218). Commit 9f018ac draws every such net's guides from its own
wire, as the trials on r13's database had done for held nets, and B's level
was started again from its ECO at 07:00. The first round routed the 183 nets
again (1,059 s) and the check found the same 30 nets (660 markers, 310 s), but
their second route stopped once more on DRT-0218, for 15 nets, with guides
drawn from the wires. B therefore has no final layout and no sign-off in run
r14. Why wire-drawn guides connect on r13's database and not here is not
known; one candidate is that the first round's nets have pin access points
stored that the guides, one gcell around each shape, do not reach.

Own checks on bad inputs
------------------------

``make checks-fail`` ran on run r13's builds of both revisions, in r13's clone
at commit 8f6bf7d, whose checks, bad inputs and read-backs are those of this
commit unchanged: each of the 8 bad inputs of the own checks failed for the
reason given, and each read-back of the views failed on its bad input (A 1,085
s, B 760 s).

Open
----

- B's ECO stops in the router's repair round (DRT-0218); B has no sign-off in
  run r14, and its last verdict is run r13's.
- A's release run (``signoff run --release``) after the passing record run:
  **SIGNOFF PASS**, 28 checks passed (``make signoff-run REVISION=A``, 4,517
  s for both runs). Release 1.0 of both levels is not cut, since B has not
  passed.
- The own clock arrival check fails on A's reset synchronizer (38.5 ps), see
  above; no fix has been tried.
- The signal 11 in B's global route is worked around, not understood.
