r05: first full pass of revision A
==================================

RTL of commit 59ed8a0, ``LANES`` = 24, outline 262 x 164 µm, 8 threads.
Synthesis to placement ran with the scripts of commit aa1d8ae (placement then
inserted no port buffers), the clock tree to the final views with those of
commit 24388c8. Every stage ran from the previous stage's database:
placement, clock tree, repair on the built tree, global route with repair,
fill and detailed route, extraction, ECO, final views and GDS.

Placement
---------

Placement repaired to +1.1 ps of setup at SS with ideal clocks, and hold
stood at −8.4 ps at FF before any hold repair::

   placed cells without taps: 76472
   SLVT cells: 1996 (2.6%)

The stitch wrote the chain order that is now committed in
``flow/scan_chains.txt``: eight core chains of 878 or 879 flops and the ring
chain of 288.

Clock tree
----------

TritonCTS on SLVT buffers built 502 clock buffers in 38 s. The tree builder
takes the 14 clock gates as macro sinks of a short tree of their own, so the
SRAM clock pins were taken off before the tree and hung on leaf buffers
afterwards (see the specification, section Clocking). Insertion delay at SS
with placement parasitics, from ``clock_tree_latency.rpt``::

   clk chest                                    4077 sinks  min 336.3 mean 347.8 max 371.3 ps at ss
   clk u_rebuild.u_lane_gate.u_gate             1216 sinks  min 338.9 mean 343.0 max 351.0 ps at ss
   clk u_correlator.g_group[1].u_group/u_accumulator_gate.u_gate
                                                 352 sinks  min 325.4 mean 327.9 max 332.4 ps at ss
   g_capture_ram[0].u_ram.u_macro/clk                       sram at 371.3 ps at ss
   ring_clk chest                                288 sinks  min 166.4 mean 168.5 max 176.9 ps at ss

A trial of the same stage on the previous placement with LVT clock buffers
gave a mean of about 395 ps; SLVT took it to about 370 ps there.

On the built tree 2,592 endpoints missed hold at FF, nearly all of them scan
links from a flop's QN to the next SI. Hold repair with the ``HB1xp67`` and
``HB2xp67`` delay cells freed added about 3,150 ``HB2xp67`` cells. A first trial
with ``HB4xp67`` freed as well put 5,014 of them in, at about 130 ps each at SS,
and some of them sat on a QN net that also fed a setup-critical path, which cost
that trial 30 ps of setup. The larger delay cells stay barred.

Routing
-------

Global route had no overflow on any layer (M2 at 36.9% of its resources, the
highest). Repair on global-route parasitics took setup from −44.6 to −11.2 ps
and left hold at +9.3 ps, with 80,706 cells in all.

Detailed route took 88 minutes on 8 threads, with 122,000 fill and decap
instances placed ahead of it. Violations after each iteration::

   19175, 2009, 1225, 27, 0

Total wire length 421,310 µm and 793,601 vias. ASAP7's technology LEF has no
antenna rule, so ``check_antennas`` found nothing to repair.

ECO
---

With OpenRCX parasitics of the routed wires the design had +2.7 ps of setup
and +1.5 ps of hold over both corners in the flow's constraints, so the ECO
stage left the routed database as it was::

   worst slack max 2.69
   worst slack min 1.49
   tns max 0.00
   tns min 0.00

The ports had no buffer of their own, which the electrical check of sign-off
asks for at every port that switches. A first version of the ECO stage added
the 363 buffers with ``buffer_ports`` on the routed database, repaired setup
(−4.6 to +2.7 ps, on the equalizer output registers) and 4 hold endpoints,
and routed the 370 changed nets again. Two things went wrong there. With
``global_route -start_incremental`` active, filler placement slowed to minutes
a thousand cells (stopped after 15 minutes, inside ``dbInst::create``), and
after the fill was moved to the final stage, the incremental detailed route
reported 790,122 violations at 40% of its first pass and was stopped. The
ports of r05 therefore stay unbuffered. The placement stage now inserts the
port buffers itself after stitching (368 buffers in a trial on r05's stitched
database, followed by a clean ``repair_design``), and the ECO stage reports
unbuffered ports in ``eco_ports.rpt`` instead of adding them.

Final views, first attempt
--------------------------

The first final database came from an ECO session that had run
``extract_parasitics`` before it wrote the database, and extraction drops the
router's patches. Sign-off then found what those patches cover::

   fail rule/V1.M2.EN.2: 28361 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 2016 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M2.S.6: 265 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/V1.S.3: 16 of ..., fail rule/M4.S.2: 2 of ...

and the router's own checker about 12,000 markers a tile, most of them
corner spacing on M3. Independently, KLayout's DEF reader split 11 wires whose
end segments are 3 nm long and lost 8 of their pieces::

   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

Extraction for the ECO now runs in a session of its own (``flow/extract.tcl``)
that writes no database, the ECO copies the routed database when it has
nothing to repair, and the GDS is streamed with joined paths. The final
database of r05 is the routed one with the patches in place, and its GDS
streams with no joined-path warning.

The ECO attempt above ran in a session that had also extracted, so the
router's patches were gone there as well, which likely explains most of its
790,122 violations. The repair branch of the ECO stage has not run since
extraction moved to a session of its own.

Own checks
----------

``make checks`` on the final database passed, and ``make checks-fail`` saw
each check fail on its bad input in ``tests/cases/``::

   chain 0: 878 flops, true, pass   ...   chain 8: 288 flops, true, pass
   scan shift: passed
   reset state: passed
   west arm: 13360 um2 used of 26833 um2, 49.8%
   east arm: 3667 um2 used of 8601 um2, 42.6%
   utilization: 48.1% of 35433 um2
   cells: 80706, SLVT 3187 (3.9%)
   pins against pins.txt: 370 of 370
   placed design check: passed
   clk at ss: 7029 registers, insertion mean 291.8 ps, min 271.9, max 316.7, skew 44.8
     388 port registers from 286.0 to 314.0 ps, worst 22.2 ps off the mean
   ring_clk at ss: 288 registers, insertion mean 124.4 ps, skew 6.9
   SRAM clock pins from +2.0 to +22.5 ps off the register mean at SS
   clock arrival check: passed

On the bad inputs: chain 3 with one flop bypassed (878 flops found against
879 listed), ``eq_valid`` without its reset (unknown at every check point),
two west pins swapped in the pin file, and a capture SRAM clocked from the
root (−234.5 ps off the register mean at SS).

Sign-off
--------

The checks ran as one ``signoff run --only`` per group on the final database
and GDS (``build/signoff/r05_timing``, ``_logic``, ``_layout``, ``_power``,
``_decks``), and lock, design, bench, coverage, mutants and goals in one more
on the same RTL and bench. The record check ran in a group of its own, where
no other check gave it a figure. All passed except two::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 22 ports meet logic with no buffer or pad between: eq_ready, ring_in_data[0], ...
   ERROR record       0 of 1 items passed
         error run: the checks that ran gave no figure

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - setup slack at SS / TT / FF
     - +2.7 / +213.8 / +292.7 ps
     - +763.3 / +836.9 / +882.0 ps
   * - hold slack at SS / TT / FF
     - +23.6 / +15.0 / +1.5 ps
     - +23.6 / +15.0 / +1.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
   * - clock latency, skew, slew (sign-off ``clocks``)
     - 291.8 ps at SS, 44.8 ps, 39.6 ps
   * - port registers off the mean arrival
     - 23.1 ps
   * - placed cells, cell area, macro area
     - 80,706, 10,189 µm², 6,680 µm²
   * - wire length, vias, router markers
     - 421,311 µm, 793,601, 0
   * - DRC markers judged, markers of stock rules
     - 0, 30,717 (92 of 459 windows)
   * - LVS
     - clean, SRAMs as black boxes
   * - power on the sustained workload at TT
     - 102.8 mW (83.4 mW SRAMs, estimate; 1.78 mW leakage)
   * - static IR drop
     - 2.74% (19.2 mV)
   * - synthesized cells
     - 75,120

Sign-off's utilization (41.4%) counts the notch as core. Over the L it is
48.1% (own check). The slack figures touching an SRAM are estimates, since the
SRAM views are typical only.

Not run: a whole ``signoff run`` in one invocation with ``--record``, and
``make signoff`` from a clean checkout. The stages of r05 ran one by one from
the same scripts.
