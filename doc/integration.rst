Coltsfoot-CHEST integration
===========================

Coltsfoot-CHEST is delivered as one flat hard block in ASAP7 in two revisions
that share a netlist and a coordinate system. Revision A fills an L-shaped
outline whose north-east notch holds the MMSE equalizer. Revision B is the same
block less a band along the south edge, which the LDPC decoder takes. The
function, ports and registers are given in the Coltsfoot-CHEST interface, and
the floorplan and its derivation in the Coltsfoot-CHEST specification.

Every figure below names the run that made it. Run r11 is revision A routed
and signed off from a clean checkout. Run r13 laid out and signed off both
revisions with smaller clock leaves and the ECO route of changed nets, and
neither level passed. Run r15 rebuilt both revisions from an empty build
folder, and both passed sign-off, A with the same layout as run r14 and B with
a whole-die ECO route and one clock leaf moved to its registers. Run r16 built
both revisions in one ``make signoff`` from an empty build folder, with the
registers that the tree builder had left on trunk nets moved to leaves; A
passed sign-off there, and B passed in run r16b from r16's detailed route.
Run r18 built and signed off both revisions in one ``make signoff`` of commit
286eb6c from an empty build folder, with each SRAM's clock buffer at the tree
depth nearer the register mean (the run record of r18). Run r21 built both
revisions of commit 362d222 in one ``make signoff`` with the notch kept free
on every layer; A passed sign-off there and B missed it on one pin's slew
(322.1 ps against 320 ps at SS), the run record of r21. Run r22 built both
revisions of commit 9cf20bc (release 1.3) in one ``make signoff``, and both
passed sign-off (the run record of r22); A's figures equal r21's, and B's
too except that slew. This manual
still gives r11's figures where it has not been brought up to date. Figures of
run r06 are those of an earlier layout of A on the same outline. Where this
manual gives no figure for B, the figure is A's.

.. list-table:: Timing margins (ps), sign-off, both modes
   :header-rows: 1

   * - Revision, run
     - Setup ``func`` SS / TT / FF
     - Setup ``shift`` SS / TT / FF
     - Hold SS / TT / FF
   * - A, r22
     - +6.9 / +205.0 / +274.9
     - +761.6 / +834.3 / +877.2
     - +17.3 / +14.6 / +8.1
   * - B, r22
     - +5.8 / +191.8 / +274.9
     - +768.1 / +840.3 / +883.0
     - +18.2 / +12.5 / +8.4

What limits each margin in run r22 (sign-off record runs):

- Setup ``func`` at SS: on A, pursuit lane 0's
  ``u_pursuit.g_lane[0].u_lane/bank_write_data[11]`` into the magnitude
  register ``u_pursuit.g_pair[0].u_magnitude/i_larger`` (+6.9 ps).
- Setup ``shift``: the ring's ``u_core_link.active_enable`` into
  ``u_ring.u_registers.u_flags.stage1[0]`` (+761.6 ps on A at SS).
- Hold at FF: on A a scan path inside the rebuild, from
  ``u_rebuild.g_lane[1].u_lane/channel_word[0][69]`` to the scan input of
  ``u_rebuild.u_buffer.entry[3][97]`` (+8.1 ps); the ports' own hold margins
  are given under Port budgets, the thinnest +9.8 ps at the sample inputs.

Power at TT on the sustained workload is 105.2 mW for A and 105.5 mW for B
(run r22), of which 83.4 mW are SRAM estimates, and the static drop is 2.34%
on VDD for both.

Outline
-------

Both outlines are given in the coordinates of revision A. B keeps A's origin,
so its die starts at y = 8.10 µm, and every edge but the south edge stands
where it stands in A.

.. list-table:: Outline corners (µm), counter-clockwise from the south-west
   :header-rows: 1

   * - Corner
     - Revision A
     - Revision B
   * - south-west
     - 0, 0
     - 0, 8.10
   * - south-east
     - 257.04, 0
     - 257.04, 8.10
   * - east end of the notch's south edge
     - 257.04, 96.39
     - 257.04, 96.39
   * - inner corner of the notch
     - 167.076, 96.39
     - 167.076, 96.39
   * - north end of the notch's west edge
     - 167.076, 160.65
     - 167.076, 160.65
   * - north-west
     - 0, 160.65
     - 0, 160.65

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - bounding box
     - 257.04 x 160.65 µm, 41,293.5 µm²
     - 257.04 x 152.55 µm, 39,211.5 µm²
   * - notch
     - 89.964 x 64.26 µm, 5,781.1 µm²
     - as in A
   * - L
     - 35,512.4 µm²
     - 33,430.4 µm²
   * - core, 2.16 µm inside the outer edges and flush with the notch
     - x 2.16 to 254.88, y 2.16 to 158.49
     - y from 10.26, otherwise as in A
   * - core area of the L
     - 34,055 µm² (run r11)
     - 32,008 µm² (run r07)
   * - utilization of the core
     - 49.8% (run r11)
     - 53.1% after global route (run r07)
   * - ceded band
     -
     - y 0 to 8.10 over the whole width, 30 rows of 0.27 µm, 2,082.0 µm²

The band is the twentieth of A's height rounded up to whole rows, as the
Coltsfoot-CHEST specification derives in section Revision B. The notch is free
on every layer in both revisions: the routing blockage covers it to its edges,
so wires, rails and straps end outside it with their spacing. Over the L the block takes M1 to M7, and M8
and M9 are left to the level above. The east edge carries no pins.

Pins
----

Signal pins are 0.4 µm deep, as wide as a minimum wire of their layer, and
centred on a track. B keeps the layer, position and order of every west, north
and notch pin of A. Its south pins keep their layer, x and order and are raised
by the 8.10 µm band. The lowest sample pin stands at y = 26.576 µm, so it also
clears the southern tenth of B, which ends at y = 23.36 µm.

The tables are generated by ``doc/pin_tables.py`` from ``flow/pins.txt``,
which ``flow/write_pins.tcl`` writes from A's placed database, and
``python3 doc/pin_tables.py`` writes them again after a change of that file. The
placed-design check holds each revision's pins to that file (run r11: 370 of
370 on A's final database, run r07: 370 of 370 on B's, the south pins raised).

.. include:: pin_tables.rst

Clocks and resets
-----------------

.. list-table:: Clocks, insertion delay from run r11
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Mean arrival at the registers, SS / TT / FF
     - Port registers off the mean, SS / TT / FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 316.1 / 237.6 / 197.1 ps
     - 17.8 / 14.0 / 12.3 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 123.0 / 93.3 / 78.0 ps
     - 4.9 / 4.5 / 4.3 ps

The two clocks are asynchronous, and every crossing between them is
synchronized inside the block, so the level above needs no relation between
them. The skew over the 7,029 ``clk`` registers is 49.2 ps at SS, and the
largest clock-pin slew at TT is 61.8 ps, 1.8 ps over the limit on three pins of
one leaf (run r11). The port budgets below count
from the mean arrival in this table, so the level above balances its own tree
against it. The Liberty models give the insertion delay of each clock as its
clock tree path.

Both resets are active low and asynchronous at their pins. Each passes a
two-flop synchronizer in its own domain on assertion and on release, so a reset
acts only while its clock runs, and takes effect about two cycles of that clock
after the pin changes. A pulse must span at least two cycles of its own clock to
be seen. Each reset acts alone, so the two may be released in either order,
with the outcomes given in the Coltsfoot-CHEST interface, section Resets.

.. list-table:: Start-up
   :header-rows: 1

   * - Step
     - Action
     - Reason
   * - 1
     - run ``clk`` and ``ring_clk``
     - the synchronizers and every register reset on a clock edge
   * - 2
     - hold ``rst_n`` and ``ring_rst_n`` low for at least two cycles of the
       slower clock (the testbench holds both for 8 ``ring_clk`` cycles)
     - both domains must see their reset
   * - 3
     - release both, in either order
     - the resets are independent
   * - 4
     - read ``STATUS`` over the ring until bit 2 (core out of reset) is set
     - table writes are refused until then
   * - 5
     - load the row and quarter tables, stage the settings with ``CONTROL``
       bit 0 set, and write ``COMMIT``
     - the core stays disabled after a core reset until a commit
   * - 6
     - send training fields
     - after a core reset each capture discards beats up to and including the
       next ``tlast``, so the first packet after release is lost

Stop threshold
--------------

The layouts ``chest-eco1`` and ``chest-b-eco1``, delivered from release 1.4
on, are the layouts of ``chest`` and ``chest-b`` (revisions A and B) with
ECO 1, which compares the stop threshold with the selected magnitude in steps
of 64 instead of 256. ``chest`` and ``chest-b`` keep the released rule in
every release, 1.4 included. The same value in ``THRESHOLD_LO`` and
``THRESHOLD_HI`` therefore sets a different stop on an ECO 1 layout. Ports,
pins, registers, reset values and scan chains are the same on all four
layouts, and no register tells the two rules apart (``ID`` reads 0xC5 on
every layout), so the controller takes the rule from the layout that is
integrated.

.. list-table:: Threshold to write for a released threshold ``T``
   :header-rows: 1

   * - Layouts
     - Level compared with the threshold
     - Threshold to write
   * - ``chest``, ``chest-b``, every release
     - ``m(i) >> 8``
     - ``T``
   * - ``chest-eco1``, ``chest-b-eco1``, from release 1.4
     - ``m(i) >> 6``, and 0xFFFF from ``m(i) = 2^22`` on
     - ``min(4T, 0xFFFF)``

The converted threshold stops every channel exactly where ``T`` stops on
``chest`` and ``chest-b``, at every value of ``T``, as the Coltsfoot-CHEST
specification shows in section Stop level. The limit is needed because ``4T`` kept to 16
bits wraps from ``T = 0x4000`` on, and 0x4000 would become 0, which never
stops. The values between the multiples of 4 are what ECO 1 adds, each step
moving the stop by 64 units of the selected magnitude. The reset value 0 stops
no channel on the threshold under either rule.

The controller writes bits 7:0 of the converted value to ``THRESHOLD_LO`` and
bits 15:8 to ``THRESHOLD_HI``, and commits after both (step 5 of the start-up
above). These bytes are not the released bytes multiplied by 4. The sustained
workload's threshold 64 is written as 0x40 and 0x00 on ``chest`` and
``chest-b``, and its converted value 256 as 0x00 and 0x01. Each released
byte multiplied by 4 within its byte would give 0x00 and 0x00, threshold 0,
and no channel would stop on the threshold. A commit between the two writes would make a
half-written value active, as the Coltsfoot-CHEST interface states in section
Settings.

Port budgets
------------

The sign-off constraints (``constraints/chest_func.sdc`` and
``constraints/chest_shift.sdc``) give each interface the budgets below. Delays
count from the mean clock arrival at the block's registers. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 3 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip variation on
cells and nets and 10% on the SRAMs.

.. list-table:: Input and output delays, maximum and minimum
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - samples
     - ``rx*_tdata``, ``rx*_tvalid``, ``rx*_tlast`` in, ``rx*_tready`` out
     - ``clk``
     - 400 ps, 0
     - 4,500 ps, 0
   * - equalizer
     - ``eq_ready`` in, ``eq_data``, ``eq_valid``, ``eq_last`` out
     - ``clk``
     - 400 ps, 0
     - 4,500 ps, 0
   * - ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 4,500 ps, 0
     - 4,500 ps, 0
   * - core chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 400 ps, 0
     - 4,500 ps, 0
   * - ring chain
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 4,500 ps, 0
     - 4,500 ps, 0
   * - scan enable
     - ``scan_en``
     -
     - held at 0
     - held at 1
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1.0 ns to the first synchronizer stage, no hold check
     - as in ``func``

The margins that the block leaves at its ports are the slacks of the port paths
in sign-off. A hold slack at an input is how far before the mean clock arrival
the level above may change the input (a minimum input delay down to minus the
slack). At an output it is the hold that the receiving register may need beyond
the minimum output delay of 0. The worst hold margin is at FF. Hold slacks are
the same in ``func`` and ``shift``.

.. include:: port_margins.rst

The thinnest port margin is the hold of the sample inputs at FF, 9.8 ps in run
r22 (9.4 ps in run r18): each sample input passes its port buffer and one gate
into a capture register. The level above therefore has 9.8 ps of hold margin
at the block's inputs at FF. ``eq_ready`` leaves 46.8 ps of setup at SS
(6.9 ps in run r18, when it was the block's worst setup path), because it
steers the registers of the whole output buffer. The table is generated by ``doc/port_margins.py`` from
the sign-off timing of a run, and
``python3 doc/port_margins.py build/signoff/chest r22 > doc/port_margins.rst``
writes it again.

Supply
------

The supply pins are the M7 straps of the block's grid. They run north and
south in pairs of VSS and VDD, each 0.544 µm wide, at a pitch of 10.8 µm, with
VSS 0.8 µm west of VDD. The level above connects to them from M8. Below them
the grid has M1 and M2 rails and M5 and M6 straps, as the Coltsfoot-CHEST
specification describes in section Power grid.

.. list-table:: M7 supply pins of revision A (run r21 LEF)
   :header-rows: 1

   * - Net
     - Straps
     - Centres x (µm)
     - y (µm)
   * - VDD
     - 15
     - 4.960 to 156.160
     - 2.151 to 158.499
   * - VDD
     - 9
     - 166.960 to 253.360
     - 2.151 to 96.318
   * - VSS
     - 16
     - 4.160 to 166.160
     - 2.151 to 158.499
   * - VSS
     - 8
     - 176.960 to 252.560
     - 2.151 to 96.318

The straps under the notch end at y = 96.318 µm, 0.072 µm south of the notch,
so M7 of the level above in the notch must keep its spacing to them. B's
straps stand at the same x and start at its core edge, y = 10.251 µm (B's
power grid of run r07).

The specification limits the static drop to 3% on each rail, counted from the
block's M7 pins, and the drop of the level above down to those pins adds to it
(Coltsfoot-CHEST specification, section Power grid). The share of the level
above is what the block leaves.

.. list-table:: Static IR drop, run r11
   :header-rows: 1

   * - Rail
     - Block's drop
     - Limit
     - Left to the level above
   * - VDD
     - 2.34% (16.4 mV)
     - 3% (21.0 mV)
     - 0.66% (4.6 mV)
   * - VSS
     - 2.30% (16.1 mV)
     - 3% (21.0 mV)
     - 0.70% (4.9 mV)

The drop is measured at the typical corner (0.70 V) with the power of the
sustained workload (103.0 mW, about 147 mA), from ideal supplies on the 24 M7
pins of each net. Its worst point is at the tap SRAM on both rails. The SRAM
currents are estimates (see `Estimates`_), and so is the drop.

Scan
----

The block has nine scan chains of ``SDFHx*`` flops, stitched in the order that
``flow/scan_chains.txt`` commits. Both revisions are stitched from that file.
A chain of odd length inverts, because each link is taken from the flop's QN.

.. list-table:: Scan chains, polarity from the shift check of run r11
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Flops
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 878
     - true
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 879
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 878
     - true
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 879
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 879
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 878
     - true
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 879
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 879
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 289
     - inverted
   * - all
     -
     -
     - 7,318
     -

``scan_en`` is held low in functional operation and high for shift, with
``clk`` and ``ring_clk`` both at the 10 ns test period. While it is high every
clock gate passes the clock. It may change only while the clocks run at the
test period, because the flow bounds its paths to every flop and clock gate to
one 10 ns cycle, and sign-off holds it constant in each mode.

The SRAM enables are driven from scanned registers, so shift writes the SRAMs
at random and their contents, the loaded tables included, are lost. After a
scan test both domains are reset and the tables are loaded again. The ports
toggle during shift, so the level above ignores ``rx*_tready``, ``eq_*`` and
``ring_out_*`` while ``scan_en`` is high.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/chest/views``,
and ``make views REVISION=B`` those of revision B to ``build/chest-b/views``.
``make views-check`` reads each of them back with the tool that uses it, and
``make views-check-fail`` runs every read-back on a bad input from
``tests/cases``, where it must fail.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``chest.gds``
     - routed layout; the five SRAM masters (13 instances) hold their LEF
       abstracts (outline, pin shapes and labels), because the platform's SRAM
       macros have no layout, which must be merged in at the top
     - KLayout: die, each LEF pin shape with its label, each SRAM cell with
       its abstract, no layout in the notch outside the obstruction
   * - ``chest.lef``
     - abstract: signal pins on their layers, VDD and VSS on M7, obstruction
       over the L on every layer that the block uses
     - OpenROAD, placed in the top ``tests/cases/views_top.v``
   * - ``chest_ss.lib``, ``chest_tt.lib``, ``chest_ff.lib``
     - timing model of one corner each in ``func``, VDD and VSS as
       ``pg_pin`` on a ``voltage_map`` of 0.63, 0.70 and 0.77 V
     - OpenROAD in the same top: pins against the LEF, one path into the
       block and one out of it
   * - ``chest.v``
     - netlist without fill and tap cells
     - OpenSTA, with the SPEF and each SDC
   * - ``chest_physical.v``
     - netlist with fill, taps and supply connections
     - OpenROAD on the cells' LEFs, against the component count of the routed
       DEF
   * - ``chest.spef``
     - parasitics of the flow's extraction, one set of rules
     - OpenSTA
   * - ``chest_func_ss.sdc``, ``chest_func_tt.sdc``, ``chest_func_ff.sdc``,
       ``chest_shift_ss.sdc``, ``chest_shift_tt.sdc``, ``chest_shift_ff.sdc``
     - stand-alone constraints of each mode at each corner, every value
       resolved, in ps and fF
     - SDC commands and object queries only; setup and hold at the file's
       corner in OpenSTA within 1 ps of sign-off's
   * - ``chest_pins.txt``
     - pin order as built, one line a pin (name, edge, layer, centre x and y
       in µm)
     - against ``flow/pins.txt`` and the LEF

The die is a rectangle whose north-east notch is a hard blockage, so the LEF's
``SIZE`` and the DEF's ``DIEAREA`` are that rectangle. The L is drawn by the
LEF's obstruction, which covers the die less the notch, and the notch is left
free for the level above. The hand-off GDS draws the die area as the L and
carries no shape in the notch on any layer. The routing blockage covers the
notch to its edges, so wires keep their spacing to it and the straps end short
of it, and the row below the notch ends at the notch's west edge, so no rail
lies on the south edge. The equalizer's pins end on the two edges from the L's
side. No ``OVERLAP`` layer is written, so a placer at the top must take the
notch from the obstruction.

Revision B's die starts 8.10 µm up in A's coordinates, which its DEF, GDS and
``chest_pins.txt`` keep. Its LEF counts from the die's own corner
(``SIZE 257.04 BY 152.55``) and gives the offset of the GDS as
``FOREIGN chest 0 -8.1``.

Each SDC file is written by OpenSTA (``write_sdc``) after the constraints of
its mode have been read on the routed database with its corner alone loaded,
as sign-off reads them. Port delays keep ``-reference_pin`` on the register
nearest the mean clock arrival at that corner, which is the register that
sign-off picks, so a timer that loads several corners must give each corner
its own file. The ECO levels count from the released level's register at each
corner instead, in sign-off and in their views, so that their SDC files equal
the released ones. The SRAM derates stand in the order in which the libraries
are read.

Each Liberty model is written in a session of its own, without
``set_driving_cell`` and with a 20 ps edge at every input, because
``write_timing_model`` adds the driving cell's delay to every arc and, with
several corners loaded, gives every model the slow corner's clock-to-output.
``write_timing_model`` writes VDD and VSS as plain inputs, so
``flow/liberty_supplies.tcl`` makes them ``pg_pin`` and relates every signal
pin to them. The model's ``area`` is the one that ``write_timing_model`` gives,
not the die's.

The kit's clock gates (``ICGx*``) repeat their falling clock-to-``GCLK`` arc
under the condition ``ENA + !ENA·SE``. With ``scan_en`` held at 1, OpenSTA
takes that condition as met and drops the gates' unconditional arcs, so the
rising clock stops at every gate and the registers behind the gates have no
clock in ``shift`` (3,820 unconstrained endpoints on revision A in run r24).
Sign-off times the gates without that condition. The view writer and the
read-back therefore
read copies of the kit's SEQ libraries with that one condition removed
(``flow/clock_gates.tcl``), and a timer at the top must do the same to time
``shift``. With the kit's libraries as they are, the ``shift`` SDC would count
from another register and the read-back would miss sign-off's worst ``shift``
hold path.

The views' SPEF is the flow's single extraction, while sign-off extracts each
corner itself. The timing models are read and timed through, but not compared
with the block's own timing. No view has been used in a top-level floorplan or
route.

Power
-----

Power is that of the sustained workload of the testbench (``workload``,
208.3 µs), in ``func`` at TT, with activity from a simulation without cell
delays, so glitches are not counted. Most of it is the SRAMs, whose figures are
estimates.

.. list-table:: Power, run r11
   :header-rows: 1

   * - Part
     - Power
   * - clock network
     - 5.2 mW
   * - sequential cells
     - 7.8 mW
   * - combinational cells
     - 6.6 mW
   * - standard cells
     - 19.6 mW
   * - SRAMs, from their typical Liberty
     - 26.4 mW
   * - SRAMs, the macro powers of the Coltsfoot-CHEST block implementation
       specification (section Targets), added to each instance
     - 57.0 mW
   * - SRAMs
     - 83.4 mW (81%), estimate
   * - total
     - 103.0 mW

Timing margins
--------------

Sign-off times both modes at SS, TT and FF with the extracted parasitics of the
routed design.

.. list-table:: Worst slack by mode and corner, run r11
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Limited by
     - Hold
     - Limited by
   * - ``func``, SS
     - +4.7 ps
     - ``eq_ready`` into the output buffer
     - +17.0 ps
     - a scan link from capture 0 into a pursuit lane
   * - ``func``, TT
     - +181.9 ps
     - ``eq_ready`` into the output buffer
     - +14.7 ps
     - as at SS
   * - ``func``, FF
     - +278.9 ps
     - ``eq_ready`` into the output buffer
     - +8.1 ps
     - a scan link into the multiplier of pursuit pair 1
   * - ``shift``, SS
     - +758.9 ps
     - the crossing from ``clk`` to ``ring_clk``, bounded to 1.0 ns
     - +17.0 ps
     - as in ``func``
   * - ``shift``, TT
     - +833.4 ps
     - as at SS
     - +14.7 ps
     - as in ``func``
   * - ``shift``, FF
     - +878.9 ps
     - as at SS
     - +8.1 ps
     - as in ``func``

TNS is 0 in every mode and corner. The clock slew of three pins at TT (61.8 ps
against 60 ps) is open in ``signoff/pending``. It is not at a port.

Estimates
---------

The SRAM views of the kit are typical only. The constraints derate their delays
by 10% at every corner, and sign-off takes their power from the typical view
and the specification's macro powers, so every figure below is an estimate.

.. list-table:: Figures that rest on the SRAM models, run r06
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM power, and with it the total
     - 83.4 of 103.0 mW
   * - static IR drop
     - 2.34% on VDD, 2.30% on VSS
   * - worst setup into an SRAM, SS
     - +188.7 ps (bank 1)
   * - worst hold into an SRAM, SS / FF
     - +87.2 ps (capture 1) / +8.4 ps (bank 3)
   * - minimum period of the SRAMs
     - 843 ps of margin at 1.0 ns

No port path passes an SRAM, so the port margins, the Liberty models and the
limiting paths of `Timing margins`_ do not rest on the SRAM models.
