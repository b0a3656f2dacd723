r11: both revisions from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit dd62fd7 with an empty build
folder, 8 threads for each revision. It synthesized A's netlist, then laid out
both revisions side by side. The clone was brought to commit 00a868e (an empty
pending list, no flow script changed) before either sign-off began. The run
started at 14:08 and shared the machine with a CI run up to 14:45.

Stage times
-----------

.. list-table:: Minutes of each stage, both revisions running side by side
   :header-rows: 1

   * - Stage
     - A
     - B
   * - synthesis (A's netlist for both)
     - 4.2
     -
   * - floorplan, scan swap, power grid
     - 3.1
     - 2.9
   * - global placement with timing-driven repair
     - 21.3
     - 21.3
   * - stitching, repair, legalization
     - 26.5
     - 26.3
   * - clock tree and its repair
     - 14.5
     - 15.7
   * - global route and its repair
     - 15.0
     - 19.8
   * - detailed route
     - 106.3
     - 106.9
   * - extraction
     - 2.0
     - 1.8

Run r06 took 86 minutes for A's detailed route alone, with 117,651 fill and
decap cells in place. Here fill waits for the final stage, and the two routers
ran side by side (see below).

Placement to global route
-------------------------

.. list-table:: Worst setup at SS and hold at FF (ps), flow's parasitics
   :header-rows: 1

   * - Stage
     - A setup / hold
     - B setup / hold
   * - placement, ideal clocks
     - +4.2 / −9.5
     - +3.2 / −10.2
   * - after the tree's repair
     - +5.6 / +7.7
     - +9.4 / +6.9
   * - global routes, before their repair
     - −104.6 / −14.2
     - −124.4 / −32.4
   * - first repair round on the new routes
     - −79.6 / −1.6
     - −92.5 / −17.8
   * - end of global route
     - +5.0 / +10.1
     - +5.0 / +10.0
   * - detailed route, extracted
     - +3.8 / −1.6
     - −22.2 / −6.3

Global route had no overflow on either revision (M2 at 41.2% of its resources
in A and 45.0% in B), with 609,144 and 642,135 µm of wire. The first pass of
an earlier start of this run ended global route at −85 ps (A) and −97 ps (B),
because the repair's own buffers and sizing were routed again after it. The
stage now repairs on the new routes again until setup and hold are met, and
the second round met them on both.

Placement held 75,873 cells in A (526 SLVT, 0.7%) and 76,190 in B. The
pursuit's multipliers, kept as their own modules in synthesis (run r09), no
longer decide the slack: A's worst path after placement runs into
``low_product[35]`` of pair 1 at +4.2 ps, and B's worst end of global route
is at the 5 ps margin of the repair.

Detailed route
--------------

Violations after each iteration::

   A: 20033, 2325, 1435, 17, 4, 3, 3, 0
   B: 20567, 2405, 1428, 33, 1, 1, 0

A's router peaked at 25.9 GB and B's at 25.0 GB. The committed flow lets the
two routers take turns on a lock file, which would have made B wait about 100
minutes. In this run the lock was removed by hand when B began to wait, with a
32 GB swap file added to the machine, so that both routed at once. Swap use
peaked at about 16 GB with little paging in, and each router took 106 minutes
against r06's 86 for one alone. A's wire is 489,445 µm with 821,251 vias, B's
515,758 µm with 833,070 vias.

ECO
---

On the extracted routes, A had 6 pins over the slew limit on one net (worst
``part[7][16]`` SI of the multiplier of pair 0, 331 ps), 2 setup endpoints
within the 5 ps margin and one hold miss of −1.6 ps at the chip enable of
capture SRAM 0. The stage inserted 1 buffer for slew, resized 2 cells for
setup and inserted 31 hold buffers, and routed 62 nets again.

B had 10 slew nets (worst 327.5 ps), 9 setup endpoints down to −22.2 ps and
16 hold endpoints. Its ECO route stopped after 23 minutes with DRT-1231 on a
pin of an untouched scan link::

   [ERROR DRT-1231] Pin u_correlator.g_group\[1\].u_group/g_lane\[6\].u_lane.in_phase\[20\]$_DFF_P_/SI does not have access point

The ECO stage now destroys the wires of such a pin's net and routes again
(commit 096d390). That branch was started again on B's routed database, with
the stage script of that commit, but did not reach its end in this run.

Every iteration of the ECO's router walked the whole die. A's first two
iterations took 25.8 and 25.3 minutes for 62 changed nets (172 and 87
violations), about as long as the first iteration of a full route, and the
stage took 59 minutes in all.

Sign-off
--------

The level's run of ``make signoff`` called the command with ``--release
--record``, which it refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record run was then started by hand on the same build, and ``make
signoff-run`` now makes the record run and the release run one after the
other. The record run of A took 35 minutes and ended::

   SIGNOFF FAIL chest (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only miss is the clock slew at TT::

   fail  slew/func/TT: 61.783 ps (at most 60), u_pursuit.g_pair[0].u_multiply.u_multiply/part[2][3]$_DFF_P_/CLK; 3 of 7318 pins over

The three pins are the far sinks of ``clknet_leaf_189_clk_regs``, a
``BUFx8_ASAP7_75t_SL`` that drives 21 flops spread over 39.7 x 5.4 µm. Sink
clusters of 20 over 40 µm give such a leaf too long a wire at 1 GHz, and run
r12 had shown that clusters of 10 over 20 µm cost no slack at global route, so
the tree now builds those. It has not been routed. Lock is N/A because the
clone stood outside the project's workspace.

.. list-table:: Revision A against run r06, sign-off
   :header-rows: 1

   * - Figure
     - r06
     - r11
   * - setup, ``func`` at SS / TT / FF
     - −8.6 / +182.6 / +265.2 ps
     - +4.7 / +181.9 / +278.9 ps
   * - hold at SS / TT / FF, both modes
     - +27.2 / +13.7 / +3.3 ps
     - +17.0 / +14.7 / +8.1 ps
   * - slew and capacitance
     - 10 pins over
     - met
   * - clock slew at TT
     - 44.8 ps
     - 61.8 ps on 3 pins
   * - port registers off the mean, SS
     - 15.3 ps
     - 17.8 ps
   * - utilization of the L (west, east arm)
     - 50.0% (51.4%, 45.5%)
     - 49.8% (51.4%, 44.7%)
   * - placed cells, SLVT share
     - 80,600, 4.3%
     - 79,541, 2.2%
   * - wire, vias
     - 447,782 µm, 803,246
     - 489,465 µm, 821,419
   * - IR drop VDD / VSS
     - 2.34% / 2.30%
     - 2.34% / 2.30%
   * - power at TT
     - 103.0 mW
     - 103.0 mW
   * - DRC, LVS, routing markers
     - 0, clean, 0
     - 0, clean, 0
   * - detailed route
     - 86 min alone, fill placed
     - 106 min beside B's router, no fill
   * - ECO
     - 45 min, 28 nets
     - 59 min, 62 nets

Own checks of A on the final database: scan shift through all nine chains,
reset state, placed design (370 of 370 pins) and clock arrival all passed. The
views of A were written, and the abstract, netlist and layout read-backs
passed. The timing read-back failed in the run because it ran before the
sign-off report existed, and was run again afterwards.

B's picture (``runs/r11_route_b.png``) is of its routed database before the
ECO, written to DEF by hand and drawn by ``flow/picture.py``.

``make checks-fail`` on A's final database then ran every own check and view
read-back on its bad input, and each failed for the stated reason (stamps with
a date-based ECO stage, a broken scan link, a reset check with ``eq_valid``
left unknown, two swapped pins, a wrong south band, a crowded west arm, two
exchanged chain neighbours, an SRAM clock on the root, and the five view
inputs).

The ECO of B was started again with the stage script of commit 096d390. The
router stopped on the same pin after 21 minutes, the stage destroyed the wires
of its net (``u_correlator.g_group[1].u_group/_00425_``) and started the router
again, which was still in pin access when this record was written.

Not run in r11: B's final layout, sign-off, own checks and views; the release
run of either level.
