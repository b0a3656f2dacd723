# Coltsfoot-CHEST

Coltsfoot-CHEST is the sparse Golay channel estimator of a dual-polarization
backhaul modem. Once per 25 µs frame it correlates the received Golay
training fields of both receive polarizations against both transmit pairs,
thins each of the four channels to at most 16 taps by matching pursuit, and
sends the estimate to the MMSE equalizer as 512 frequency bins. It is one
flat block in ASAP7 at 1.0 GHz with 13 SRAM macros on an L-shaped outline,
configured over a register ring in its own clock domain.

![routed design, revision A](runs/r06_final.png)

The routed design of revision A (run r06): capture SRAMs at the west edge,
correlation banks along the south edge, rebuild tables against the notch.
Layers M5 and above are hidden.

## Targets and results

Each figure names the run that made it. Run r06 is revision A on its derived
outline (257.04 x 160.65 µm), built by `make signoff` from a clean checkout,
from the RTL of commit 59ed8a0, which is the frozen RTL, and signed off by one
whole `signoff run` (`runs/r06_derived_outline.rst` keeps the record). The
design is **not signed off**: setup at SS misses by 8.6 ps and ten pins miss
the slew limit, both listed in `signoff/pending` and under Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame interval, sustained workload | 25,000 cycles | 23,413 | bench `workload`, sign-off goals |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | bench `cap` |
| pursuit iteration | 80 cycles | 65 | bench `workload` and `cap`, sign-off goals |
| setup, `func` at SS / TT / FF | ≥ 0 | **−0.0086** / +0.183 / +0.265 ns; 5 endpoints miss, TNS −0.023 ns | r06, sign-off `slack` |
| hold, `func` at SS / TT / FF | ≥ 0 | +0.0272 / +0.0137 / +0.0033 ns | r06, sign-off `slack` |
| setup, `shift` at SS / TT / FF | ≥ 0 | +0.778 / +0.845 / +0.886 ns | r06, sign-off `slack` |
| hold, `shift` at SS / TT / FF | ≥ 0 | +0.0272 / +0.0137 / +0.0033 ns | r06, sign-off `slack` |
| clock skew, insertion delay, clock slew | sign-off `clocks` | 39.3 ps, 308.3 ps mean at SS, 44.8 ps at TT | r06, `make clock-check` and sign-off `clocks` |
| port registers off the mean arrival | 50 ps (own check 30 ps) | 15.3 ps (`clk`), 8.8 ps (`ring_clk`) at SS | r06, sign-off `clocks` and `make clock-check` |
| SRAM clock pins off the register mean | 50 ps | +2.6 to +35.6 ps at SS | r06, `make clock-check` |
| slew at every pin | 0.32 ns at SS | **10 pins over**, worst 0.326 ns | r06, sign-off `electrical` |
| buffer at every port | sign-off `electrical` | every port | r06 |
| utilization, revision A | 50% (within one point) | 50.0% of the L (west arm 51.4%, east arm 45.5%) | r06, `make layout-check` |
| SLVT share of cells | 25% | 4.3% | r06, final cell report |
| placed cells | about 48,000 planned | 80,600 (75,120 synthesized) | r06 |
| static IR drop per rail | 3% | 2.34% on VDD (16.4 mV), 2.30% on VSS, SRAM currents estimated | r06, sign-off `ir` |
| power, sustained workload at TT | none | 103.0 mW, mostly SRAM estimates | r06, sign-off `power` |
| routing | no opens, shorts or router markers | 0 of 81,443 nets open, 0 shorts, 0 markers; 447,782 µm of wire | r06, sign-off `routing` |
| DRC | no marker beyond a stock block's | none judged (32,051 in the 15 rules that stock blocks break, 89 of 442 windows) | r06, sign-off `drc` |
| LVS | clean | clean (SRAMs as black boxes) | r06, sign-off `lvs` |
| lines and branches covered | 90% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | sign-off `mutants` |

Revision B has been placed and routed globally (run r07) but not routed in
detail or signed off.

## Use

The tools are those of the machine image: the `signoff` command (the
project's sign-off, which the project needs and does not contain),
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Python 3 with NumPy for the reference model.

    make test          # what CI runs: vectors against their generator; the stage stamps on a
                       # stand-in build; lock, design, bench, coverage and mutants; the reset
                       # check; the flow through global placement and scan stitching, early
                       # sign-off, the placed-design check and the scan shift
    make cases         # regenerate tests/cases from the reference model
    make place         # flow stages up to the legal placement, in build/chest
    make route         # clock tree, repair, routing, ECO, final database, GDS and picture
    make signoff       # the whole design to GDS, the sign-off command, the own checks and
                       # the hand-off views
    make views         # hand-off views in build/chest/views: GDS, LEF, both netlists, SPEF,
                       # SDC, pin order and a Liberty model for each of SS, TT and FF
    make views-check   # each view read back by the tool that uses it
    make checks        # own checks on the routed design
    make checks-fail   # each own check and view read-back on its bad input, where it must fail
    make pins          # rewrite flow/pins.txt from revision A's placed database
    make stamps-check  # the stage stamps on a stand-in build, in under a minute
    make stamps-accept # take the results in build/chest as made from the present sources

Every target builds revision A in `build/chest`. With `REVISION=B` it builds
revision B in `build/chest-b` from revision A's netlist, with the pins of
`flow/pins.txt` and the south band ceded, and signs it off as `chest-b`.

`build/` may be a link to a cache folder. Every stage writes its database,
reports and log under `build/chest`. A stage is remade when the content of its
inputs changes, not their dates. Its stamp in `build/chest/stamps` lists the
text of every script, constraint and order file that the stage reads, the
platform, the tool versions and the settings (revision, `NUM_CORES`, the
dont-use list), and is rewritten only when that list changes. A fresh checkout
over a kept build folder therefore remakes nothing, while an edit remakes its
stage and every stage after it, since the databases still pass from stage to
stage by date. `NUM_CORES` is part of every stamp because the tools repeat a
result exactly only at the same thread count. Revision B's netlist follows the
content of revision A's. `make -n` writes the stamps too, so it shows what would
run. A stamp that returns to the inputs of its stage's last run takes that
run's date again, so an edit and its undo remake nothing. After an edit known to
change no result, or on a build made before the stamps, `make stamps-accept`
takes the present results as made from the present sources. `make clean`
followed by `make signoff` rebuilds every result from the committed files alone.

CI (`.ci/run`) runs the parts of `make test` side by side with `make -j 4 -k
-O`, so a failing part does not stop the others and each part's output stays
together. The function checks and the early sign-off keep to four cores while
the flow runs beside them (`SIGNOFF_CORES=4`), and take every core when a kept
build is up to date. The flow runs with its usual settings.

The own checks cover what the sign-off command does not measure:

| Check | Target | Script |
|---|---|---|
| scan shift through all nine chains, length and polarity | the committed chain order | `checks/scan_shift.sh` |
| four-state reset state (Icarus), no unknown control output | all control outputs known | `checks/reset_state.sh` |
| utilization of the L and of each arm, SLVT share, notch, macros, pin sides, pin positions against `flow/pins.txt`, chains against `flow/scan_chains.txt` | the floorplan and scan targets | `flow/check_placed.tcl` |
| skew and insertion delay at the port registers and the SRAMs | 30 ps and 50 ps from the register mean | `checks/clock_arrival.tcl` |

Each was seen to fail on its bad input in `tests/cases/` (`make checks-fail`).
The same target runs the stamp test (`tests/make_stamps.sh`, stand-in tools in
`tests/stamps/`) with the ECO stage made date-based again, where it must fail.
Icarus cannot compile one port connection of `rtl/chest_pursuit.sv` (a slice of
an unpacked array), so the reset check simulates a copy in which that
connection is written element by element.

## Hand-off views

`make views` writes the views of the routed block to `build/chest/views`, or
to `build/chest-b/views` with `REVISION=B`. `make views-check` reads each of
them back with the tool that uses it and stops at the first that does not
hold. `make views-check-fail` runs every read-back on a bad input from
`tests/cases/`, where it must fail.

| File | Contents | Read back by |
|---|---|---|
| `chest.gds` | routed layout, SRAM cells empty | KLayout: die, each LEF pin shape with its label, no layout in the notch outside the obstruction |
| `chest.lef` | abstract: pins on their layers, obstruction over the L | OpenROAD, placed in the top `tests/cases/views_top.v` |
| `chest_ss.lib`, `chest_tt.lib`, `chest_ff.lib` | timing model of one corner each, VDD and VSS as pg_pins | OpenROAD in the same top: pins against the LEF, one path into the block and one out of it |
| `chest.v` | netlist without fill, taps and decap | OpenSTA, with the SPEF and each SDC |
| `chest_physical.v` | netlist with fill, taps and supply connections | OpenROAD on the cells' LEFs, against the component count of the routed DEF |
| `chest.spef` | parasitics of the flow's extraction | OpenSTA |
| `chest_func.sdc`, `chest_shift.sdc` | stand-alone constraints of each mode | SDC commands and object queries only; OpenSTA setup and hold at SS and FF within 20 ps of sign-off's |
| `chest_pins.txt` | pin order as built | against `flow/pins.txt` and the LEF |

The die is a rectangle whose north-east notch is a hard blockage, so the LEF's
SIZE and the routed DEF's DIEAREA are that rectangle. The L is drawn by the
LEF's obstruction, which covers the die less the notch on every layer the block
uses (M1 to M7 and the threshold-voltage layers). The notch is left free for
the level above. Rails, straps and a few wires of run r06 reach up to 59 nm past
the notch's edges, so `flow/lef_notch.py` adds each such shape of the GDS,
clipped to the notch, to its own layer's obstruction. No layer then covers more
than 0.02% of the notch. OpenROAD reads and writes a polygonal DIEAREA, but
its Tcl interface cannot set one, and the flow keeps the rectangle.

The platform's SRAM macros come with an empty GDS, so `chest.gds` holds empty
cells for the five fakeram masters (13 instances). Their layout must be merged
in at the top.

The SDC files are written by OpenSTA (`write_sdc`) after
`constraints/chest_MODE.sdc` has been read on the routed database with SS, TT
and FF loaded. Every value is resolved. Port delays keep `-reference_pin` on
the one register nearest the mean clock arrival at all three corners, whereas
sign-off picks that register at each corner. Times are in ps and capacitances
in fF.

Each Liberty model is written in a session of its own from the functional SDC,
without `set_driving_cell` and with a 20 ps edge at every input, because
`write_timing_model` adds the driving cell's delay to every arc.
`write_timing_model` writes VDD and VSS as plain inputs, so
`flow/liberty_supplies.tcl` turns them into pg_pins on a voltage_map at the
corner's nominal supply (0.63, 0.70 and 0.77 V) and relates every signal pin
to them. The model's `area` (16,696 µm²) is the one that `write_timing_model`
gives, well below the die's 41,293 µm².

Revision B's die starts 8.10 µm up, in A's coordinates, which its DEF, GDS and
`chest_pins.txt` keep. Its LEF counts from the die's corner (SIZE 257.04 BY
152.55) and gives the GDS's offset as `FOREIGN chest 0 -8.1`.

Timing of the views of run r06 against its sign-off (ps):

| Mode, corner | Setup, views | Setup, sign-off | Hold, views | Hold, sign-off |
|---|---|---|---|---|
| `func`, SS | −8.6 | −8.6 | +27.2 | +27.2 |
| `func`, FF | +263.8 | +265.2 | +1.7 | +3.3 |
| `shift`, SS | +778.0 | +778.0 | +29.8 | +27.2 |
| `shift`, FF | +886.2 | +886.2 | +3.8 | +3.3 |

The views' SPEF is the flow's single extraction, while sign-off extracts each
corner itself. The timing models are read and timed through, but not compared
with the block's own timing, and the TT corner is not timed from the netlist.
No view has been used in a top-level floorplan or route.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chest` |
| `macros/` | behavioural models of the five SRAM macros |
| `tb/` | self-checking top-level bench, eleven runs selected by `+test=` |
| `model/` | bit-exact reference model, the generator of `tests/cases`, and the cost of the approximate magnitude (run r08) |
| `constraints/` | sign-off SDC for `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS synthesis settings, the flow's own Tcl stages, the committed chain order and pin order |
| `checks/` | own checks of the routed design |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration manual with its pin tables, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL is frozen at commit 59ed8a0. The scan chain order is committed in
`flow/scan_chains.txt` and the pin order in `flow/pins.txt`, and both
revisions are built from them.

Run r06 passed lock, design, bench, coverage, mutants, goals, size,
structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained and
exceptions; antenna has nothing to judge, since the kit has no antenna rules.
A second whole sign-off run on the same build, with `--record` and the
present pending list, wrote `runs/signoff.csv` and ended SIGNOFF OPEN: 26
checks passed, and slack and electrical are open on the rows below.

Open, each in `signoff/pending` with its figure:

- setup at SS in `func`: −8.6 ps on five endpoints of the multiplier of
  pursuit pair 0. The launching flops sit on a clock leaf that arrives about
  60 ps after the capturing ones' leaf; run r05 had the same skew and passed by
  2.7 ps. The ECO stage repairs by sizing only and took the miss from −20.0 to
  −8.6 ps. The next pass of the tree must balance those leaves (smaller sink
  clusters, or useful skew on the sum registers).
- slew at SS: ten pins over the 0.32 ns limit (worst 0.326 ns), on nets
  driven by placement buffers. The ECO stage does not run an electrical
  repair.
- the ECO stage cannot insert buffers for setup on the routed database:
  rebuffering stopped with RSZ-0074 along global routes and crashed without
  them, so only sizing, threshold voltage swaps and hold cells are used. Its
  detailed route took 45 minutes for 28 changed nets.
- revision B has run through global route only (run r07, 53.1% utilization,
  −50.5 ps of setup at global route, the same multiplier paths). Detailed
  route, ECO and sign-off of B have not run, and neither has the proof that
  B's netlist equals A's (sign-off's `equiv` of B against A's synthesized
  netlist).
- the hand-off views of r06 are read back by `make views-check`, but none has
  been used in a top-level flow, and revision B has no views until it is routed.
- the placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- CI now stops after global placement and stitching; its time with that change
  has not been measured (about 60 minutes before).
- four mutants of the control logic survive and cannot be caught at the
  ports: a clock gate's enable stuck at 1 (power only), and three in the
  pursuit (`chest_select.sv` scan flag, a lane's bank address loaded while the
  SRAM is idle, lane 1's scan start) whose changed states are never reached or
  never read.
