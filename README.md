# Coltsfoot-CHEST

Coltsfoot-CHEST is the sparse Golay channel estimator of a dual-polarization
backhaul modem. Once per 25 µs frame it correlates the received Golay
training fields of both receive polarizations against both transmit pairs,
thins each of the four channels to at most 16 taps by matching pursuit, and
sends the estimate to the MMSE equalizer as 512 frequency bins. It is one
flat block in ASAP7 at 1.0 GHz with 13 SRAM macros, configured over a register
ring in its own clock domain. It comes in two revisions of one netlist:
revision A on an L-shaped outline of 257.04 x 160.65 µm whose north-east notch
holds the equalizer, and revision B, which cedes an 8.10 µm band along the
south edge.

| Revision A (`chest`), final layout | Revision B (`chest-b`), final layout |
|---|---|
| ![routed design, revision A](runs/r18_final_a.png) | ![routed design, revision B](runs/r18_final_b.png) |

Both pictures are of run r18 (record `runs/r18_release.rst`): capture SRAMs at the west edge, correlation banks
along the south edge, rebuild tables against the notch. B's die starts 8.10 µm
higher, where A's south band lies. Fill, taps and layers M5 and above are
hidden.

## Status

Release 1.2 (commit 286eb6c) did not repeat its sign-off in a clean checkout.
The release check of 1.2, one `make signoff` of commit 91a4617 (release 1.2's
files and their records) in a clean checkout with an empty build folder and
the default router lock, gave:

- `chest` (A): **SIGNOFF FAIL** in the record run (25 checks passed; routing,
  lvs and parasitics failed), so the release run was not started. Two of
  80,643 signal nets had no wire after the ECO's second round of changed-net
  routes (`net8981` and `clknet_leaf_150_clk_regs`). Every own check and every
  read-back of the views passed; setup `func` at SS was +8.0 ps and hold at FF
  +8.2 ps.
- `chest-b` (B): **SIGNOFF PASS** in the record run (29 checks) and the
  release run (30), with every own check and read-back passing and every
  figure equal to run r18's.

The cause and its fix are described in section Open items until a new release
repeats its sign-off. The figures below are those of run r18, which the release
check repeated for B and did not repeat for A.

## Targets and results

Every figure comes from run r18, one `make signoff` of commit 286eb6c, and for
the sign-off rows from its record runs, unless the row says otherwise.

| Target | Limit | Revision A, run r18 | Revision B, run r18 | Source |
|---|---|---|---|---|
| frame interval, sustained workload | 25,000 cycles | 23,413 | 23,413 | sign-off `bench`, `goals` |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | 23,328 | sign-off `bench` |
| pursuit iteration | 80 cycles | 65 | 65 | sign-off `bench`, `goals` |
| setup, `func` at SS / TT / FF | ≥ 0 | +6.9 / +182.5 / +278.3 ps | +7.6 / +186.2 / +269.2 ps | sign-off `slack` |
| hold, `func` at SS / TT / FF | ≥ 0 | +23.7 / +16.3 / +7.9 ps | +24.7 / +13.2 / +5.2 ps | sign-off `slack` |
| setup, `shift` at SS / TT / FF | ≥ 0 | +760.3 / +835.2 / +879.9 ps | +731.6 / +822.4 / +871.8 ps | sign-off `slack` |
| hold, `shift` at SS / TT / FF | ≥ 0 | +23.7 / +16.3 / +7.9 ps | +24.7 / +13.2 / +5.2 ps | sign-off `slack` |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off `slack` |
| clock slew at TT | 60 ps | 36.2 ps | 51.1 ps | sign-off `clocks` |
| port registers off the mean arrival | 50 ps | 12.9 ps (`clk`, FF) | 15.2 ps (`clk`, SS) | sign-off `clocks` |
| port registers off the mean, own check | 30 ps | 12.1 ps at SS (`u_rebuild.u_buffer.eq_data[68]`), 12.9 at FF | 15.2 ps at SS (`u_rebuild.u_buffer.eq_data[84]`) | `make clock-check` |
| SRAM clock pins off the register mean | 50 ps | −17.0 to +22.3 ps at SS | −10.1 to +7.2 ps at SS | `make clock-check` |
| slew, capacitance and fanout at every pin | sign-off `electrical` | met | met | sign-off `electrical` |
| utilization of the L, overall and per arm | A 50% within one point; B at most 56% | 50.0% (west arm 51.6%, east arm 44.8%) | 53.3% (west arm 54.2%, east arm 50.2%) | `make layout-check` |
| die area | A ≤ 41,294 µm², B ≤ 39,212 µm² | 41,293.5 µm² | 39,211.5 µm² | sign-off `goals`, `placement` |
| SLVT share of cells | 25% | 2.7% (2,163 of 79,877) | 3.2% (2,601 of 80,386) | `make layout-check` |
| placed cells | about 48,000 planned | 79,877 (76,226 synthesized) | 80,386 | sign-off `placement`, `size` |
| static IR drop per rail | 3% (2.5% for the block) | 2.34% on VDD (16.4 mV), SRAM currents estimated | 2.34% on VDD (16.4 mV) | sign-off `ir` |
| power, sustained workload at TT | none | 105.1 mW, leakage 1.77 mW, 83.4 mW of SRAM estimates | 105.4 mW, leakage 1.78 mW, 83.4 mW of SRAM estimates | sign-off `power` |
| routing | no opens, shorts or router violations | 0 of 80,626 open, 0 shorts, 0 violations; 487,638 µm, 818,820 vias | 0 of 81,113 open, 0 shorts, 0 violations; 515,656 µm, 837,660 vias | sign-off `routing` |
| DRC | no marker beyond a stock block's | 0 judged (32,336 in the rules that stock blocks break) | 0 judged (30,419) | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| equivalence with the synthesized netlist | proved | 7,322 registers and 141 outputs | 7,322 registers and 141 outputs, and logic, ports and pin order as in A (`frozen`) | sign-off `equiv`, `frozen` |
| lines and branches covered | 90% | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | 93% (28 of 30), 90% (18 of 20) | sign-off `mutants` |
| own checks: scan shift, reset state, placed design | pass | pass | pass | `make checks` |

In run r18 both detailed routes ran side by side without the router lock and
took 41.2 (A) and 41.1 (B) minutes on 8 threads each, peaking at 25.5 and
24.8 GB. The ECO stage of A routes only
the nets that it changes and holds every other wire as special wiring, except
wires on M1 and M2 over a new or resized cell (`runs/eco_nets.rst`); it then
runs the router's checker around every net that it routed, in a session of its
own, and routes the nets of each marker again, each round in a session of its
own, for at most three rounds. In run r18 A's ECO moved one clock leaf, repaired
setup (−5.7 ps on the extracted wires), slew and hold, and routed 113 nets
again in 12 minutes with one repair round. Revision B's ECO routes the
whole die again (`CHEST_ECO_ROUTE=die`, B's default): in run r15 the route of
changed nets left two of B's nets open and router markers that its repair
rounds then could not route in the ECO's own session. The ECO moves a leaf
buffer of the clock, with the tree builder's dummy loads on its net, to the
centre of its registers when one of them is over the clock slew limit; in run
r18 that moved two leaves of B (pursuit lanes 0 and 1) by 19 and 24 µm, and
B's ECO took 28 minutes. `CHEST_ECO_ROUTE=nets` or `die` chooses the route for either revision.

### Surviving mutants

Four mutants survived the sign-offs of runs r11, r13, r14, r15, r16 and r18, and none of them changes a port
under any input. In all eleven bench runs their ports match those of the
unchanged RTL in every cycle.

- Mutant 29 drops `!scanning` from the condition that writes the maximum of
  block 4 (`rtl/chest_select.sv:135`; in the sign-off's netlist it is the
  loop's copy for block 4), which is then written only while `scan_block[0]`
  is 0. Outside a scan `scan_block` is always 0. Reset and `scan_start` clear
  it, it counts only on a merge while `scanning` (lines 40 to 51), and the
  `iterate_start` that ends `scanning` follows the scan's selection. That
  selection waits for the scanner, which the eighth merge starts as it takes
  `scan_block` from 7 back to 0 (lines 153 and 222). In a scan both conditions
  are the same, and outside one `scan_block[0] == block[0]` holds for block 4
  anyway. The same change in the copy of an odd block is not equivalent: the
  block keeps its maximum from the scan through every iteration, and its stale
  lag wastes an iteration. Every earlier frame passed with block 5's copy,
  because that iteration added nothing to a tap. The fifth frame of bench run
  `limits` makes the lost iteration cost a tap. In each channel the first
  iteration's touch moves the maximum of one odd block to the weakest path,
  which the third iteration must then select while that block is untouched, at
  a cap of three. The copy of each odd block changes all 512 bins of that
  estimate.
- Mutant 24 holds the clock gate of pursuit lane 0 open. The gate closes only
  while `busy`, `row_write` and `reset` are all low
  (`rtl/chest_pursuit.sv:96`). `scan_start` rises in the edge that sets
  `busy`, `iterate_start` only while the pursuit runs, and `busy` falls only
  after `done`, which follows the 16 cycles of tap write-out after the stop
  (lines 227 to 257). By then the lane's step and lag counters have stopped
  (`rtl/chest_pursuit_lane.sv:68` to 70 and 110 to 111) and its tags have
  drained. With `scan_start`, `iterate_start`, `running` and `lagging` low,
  every enable of the lane is low (lines 116 to 120 and 163 to 182), so an
  edge that the gate would have held back leaves each register as it is. The
  exceptions are `returned_offset` and `read_offset` (lines 254 and 255),
  which follow a `bank_address` that no longer moves, so they can differ only
  after a core reset too short to settle them. `measure_offset` passes them on
  only with `write_sample` or `read_sample` (line 293), and the lane's next
  access reloads them before either tag rises. The mutant costs power only.
- Mutant 100 loads `bank_address` of lane 0 in every cycle, with
  `{pair, 6'd0}` when there is no access (`rtl/chest_pursuit_lane.sv:210`).
  The bank takes the pursuit's address only while `bank_enable` is high
  (`rtl/chest.sv:236`), and `bank_enable` is loaded from the same
  `access_enable` in the same edge (line 203), so in those cycles both hold
  `{pair, access_offset}`. The only other reader is `returned_offset`
  (line 254). `measure_offset` takes it with `write_sample`, which is
  `bank_write` one edge later, and takes it as `read_offset` with
  `read_sample`, which is the access's sample tag three edges later (lines
  241 to 249 and 291 to 293). Both tags pick the address from a cycle in which
  `bank_enable` was high.
- Mutant 104 drops `scan_start` from the scan condition of lane 1's
  `access_enable` (`rtl/chest_pursuit_lane.sv:163`). `scan_start` rises only
  in the edge that sets `busy` (`rtl/chest_pursuit.sv:227` to 230), and while
  `busy` is low every lane is idle with `step` at 0 and `lagging` low, as for
  mutant 24. In that cycle the scan branch gives the odd lane `access_enable =
  (step[0] == ODD)`, which is 0 (line 164). The mutant falls through to
  branches that need `iterate_start`, which never comes with `scan_start`, or
  `lagging` (lines 167 to 182), and gives 0 as well. From the next cycle on,
  `running && scanning` selects the scan branch in both.

## Use

The tools are those of the machine image: the `signoff` command (the
project's sign-off, which the project needs and does not contain),
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Python 3 with NumPy for the reference model.

    make test          # what CI runs: vectors against their generator; the stage stamps on a
                       # stand-in build; lock, design, bench, coverage and mutants; the reset
                       # check; the flow through global placement and scan stitching, early
                       # sign-off, the placed-design check and the scan shift; the ECO's
                       # repair routes on the flow's small example design
    make cases         # regenerate tests/cases from the reference model
    make place         # flow stages up to the legal placement, in build/chest
    make route         # clock tree, repair, routing, ECO, final database, GDS and picture
    make signoff       # both revisions to GDS, for each the sign-off command (a record run,
                       # then the release bars), the own checks and the hand-off views
    make views         # hand-off views in build/chest/views: GDS, LEF, both netlists, SPEF,
                       # SDC, pin order and a Liberty model for each of SS, TT and FF
    make views-check   # each view read back by the tool that uses it
    make checks        # own checks on the routed design
    make checks-fail   # each own check and view read-back on its bad input, where it must fail
    make pins          # rewrite flow/pins.txt from revision A's placed database
    make stamps-check  # the stage stamps on a stand-in build, in under a minute
    make eco-repair-check # the ECO's repair routes on the flow's small example design (gcd),
                       # routed by the stock flow in build/checks: each kind of guide routes,
                       # and a route that the router stops gives every held wire back
    make stamps-accept # take the results in build/chest as made from the present sources

Every target builds revision A in `build/chest`. With `REVISION=B` it builds
revision B in `build/chest-b` from revision A's netlist, with the pins of
`flow/pins.txt` and the south band ceded, and signs it off as `chest-b`. With
`CHEST_ECO_ROUTE=die` the ECO stage routes the whole die instead of the nets
that it changed; the setting is part of the ECO stage's stamp.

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
A cold run of `.ci/run` at commit 286eb6c, in a fresh clone with an empty
HOME, took 868 s (14.5 minutes) and exited 0, while the own checks' bad inputs
of run r18 ran beside it. CI's own run of commit 5d247ed took 1,072 s
(17.9 minutes), inside the 20-minute aim, and a cold run at commit 86e41a3 on
an otherwise idle machine 875 s (14.6 minutes). A cold run of `.ci/run` at commit 9355d0f, in a fresh clone with
an empty HOME on the machine of run r15 while revision B's sign-off ran beside
it, took 1,227 s (20.5 minutes). On the machine of run r11 the same kind of
run took 2,116 s (commit dd62fd7, load average about 13 on 15 cores): the
difference is the machine, not the CI. Global placement with its timing repair
is most of it, and the function checks finish beside it. Stopping CI after
placement and running its parts side by side took it from about 60 minutes
(CI of an earlier landing, 3,294 s) to 35 minutes on the older machine.

The own checks cover what the sign-off command does not measure:

| Check | Target | Script |
|---|---|---|
| scan shift through all nine chains, length and polarity | the committed chain order | `checks/scan_shift.sh` |
| four-state reset state (Icarus), no unknown control output | all control outputs known | `checks/reset_state.sh` |
| utilization of the L and of each arm, SLVT share, notch, macros, pin sides, pin positions against `flow/pins.txt`, chains against `flow/scan_chains.txt` | the floorplan and scan targets | `flow/check_placed.tcl` |
| skew and insertion delay at the port registers and the SRAMs | 30 ps and 50 ps from the register mean | `checks/clock_arrival.tcl` |

Each was seen to fail on its bad input in `tests/cases/` (`make checks-fail`),
last on run r18's builds of both revisions, where all 9 bad inputs of the own
checks and all 7 of the views' read-backs failed as they must.
The same target runs the stamp test (`tests/make_stamps.sh`, stand-in tools in
`tests/stamps/`) with the ECO stage made date-based again, where it must fail.
Icarus cannot compile one port connection of `rtl/chest_pursuit.sv` (a slice of
an unpacked array), so the reset check simulates a copy in which that
connection is written element by element.

## Hand-off views

`make views` writes the views of the routed block to `build/chest/views`, or
to `build/chest-b/views` with `REVISION=B`: GDS, LEF, both netlists, SPEF, the
stand-alone SDC of each mode, the pin order and a Liberty model for each of SS,
TT and FF. `make views-check` reads each back with the tool that uses it, and
`make views-check-fail` runs each read-back on a bad input. The platform's SRAM
macros have no layout, so `chest.gds` holds each SRAM as its abstract (outline,
pin shapes and labels from the platform's LEF), and the SRAMs' layout must be
merged in at the top. The views, how the L is drawn in the LEF and what each
read-back compares are described in the Coltsfoot-CHEST integration manual,
section Hand-off views. The views of both revisions of run r18 were written,
with each SRAM as its abstract in the GDS, and every read-back passed on both:
the LEF and the Liberty model of each corner in OpenROAD around the small top,
both netlists against the layout, the GDS's pins and size against the LEF, and
the timing of the netlist, SPEF and stand-alone SDC in OpenSTA below.

| Mode, corner | A setup, views / sign-off | A hold, views / sign-off | B setup, views / sign-off | B hold, views / sign-off |
|---|---|---|---|---|
| `func`, SS | +7.5 / +6.9 | +23.7 / +23.7 | +7.6 / +7.6 | +24.7 / +24.7 |
| `func`, FF | +278.2 / +278.3 | +7.9 / +7.9 | +269.2 / +269.2 | +5.7 / +5.2 |
| `shift`, SS | +760.3 / +760.3 | +26.6 / +23.7 | +731.6 / +731.6 | +29.6 / +24.7 |
| `shift`, FF | +879.9 / +879.9 | +8.3 / +7.9 | +871.8 / +871.8 | +6.9 / +5.2 |

Times are in ps, from OpenSTA on the views of run r18 against its sign-off.
The views' SPEF is the flow's single extraction, while sign-off extracts each
corner itself.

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

## Releases

Release 1.2 is commit 286eb6c. Run r18 built both revisions from it in one
`make signoff`, in a fresh clone with an empty build folder and without a
pause or a change (`runs/r18_release.rst`). `chest` and `chest-b` each gave
**SIGNOFF PASS** in their record and release runs, with `signoff/pending`
empty; every own check of both passed, and every view of both revisions was
built and read back, every read-back passing. The commits after 286eb6c add
only the run's records and the documents.

Release 1.1 is commit 3cd3c7d. Revision A was built and signed off by run r16,
one `make signoff` of commit 4d16fc1, and revision B by run r16 up to its
detailed route and then by run r16b at commit 3cd3c7d (`runs/r16_release.rst`).
Both gave **SIGNOFF PASS**; the own clock arrival check failed on B at pursuit
lane 0's row SRAM (+52.9 ps against 50 ps), which release 1.2 fixes.

Release 1.0 is commit 9355d0f, whose files built and signed off run r15
(`runs/r15_release.rst`); there the own clock arrival check failed on both
revisions, at the core reset synchronizer's first stage (38.5 ps on A, 33.0
ps on B against the check's 30 ps).

## Open items

- Release 1.2's ECO stage left two of A's nets without a wire in the release
  check of 1.2. Both had lost their guides when they were
  held as special wiring in the ECO's first round, the global router draws no
  guides for a net that has a wire, and the second round then took their
  wires off because they ran over a resized cell. The router leaves a net
  without guides unrouted and reports nothing. The ECO now draws such a net's
  guides from its old wire before the wire goes, checks every signal net of
  its result for opens (`flow/eco.tcl`), and routes an open net again on the
  global router's guides, then with the nets beside its open pins, and stops
  if a net is still open. On a copy of run r17's databases, which the release
  check repeated for A, the two nets routed and no net was open.
- The placer's `optimize_mirroring` mirrored 27,299, 27,298 and 27,299 cells of
  A from the same input in runs r17 and r18 and in the release check of 1.2,
  and the layouts went different ways from there. `flow/mirror.tcl` replaces
  it in placement and after the clock tree.
- The routed layout of release 1.2 reached up to 59 nm into the notch (7,256
  shapes on 17 layers of run r18's GDS). The routing blockage now covers the
  notch to its edges, the row below the notch ends at its west edge, the
  hand-off GDS draws the die area as the L, and `checks/notch_shapes.py`
  fails on any shape in the notch.

- The repair at global route goes on with placement's wire estimate when the
  resizer cannot build a net's tree from the global routes (RSZ-0074), since
  run r17's B stopped there. That fallback did not act in run r18; it was run
  only on a copy of r17's B database (`runs/r18_release.rst`).
- The ECO's route of changed nets (A's default) left two open nets on B in
  run r15 that the router had reported clean; the cause is not known, and B
  takes the whole-die route instead. On A in runs r16 and r18 the same route
  passed sign-off, while the router's last check still found 55 (r16) and 193
  (r18) markers, none on the nets of the last repair round. On B's routed
  database of run r15 the repair rounds, each in a session of its own, routed
  the nets of the router's markers in two rounds, and 7 markers remained after
  the third check (`runs/eco_nets.rst`).
- The whole-die ECO route of B stopped once on DRT-1231 (a pin without an
  access point, on a net the ECO had not touched) in runs r16 and r16b, not in
  r18; the stage destroys that net's wires and routes again, which cost about
  20 minutes each time. The cause is not known.
- Revision B's global route stopped with signal 11 in run r14 (not in r15, r16
  or r18); the flow then runs the stage again with later rounds by sizing
  alone. The cause inside the tool is not known.
- Detailed route takes about 25 GB for each revision. Both routers run side by
  side only with `CHEST_ROUTE_LOCK=none` and a swap file; the committed default
  lets them take turns on a lock file.
- The placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- The lock check reports N/A in a clone outside the project's workspace; in
  this checkout `signoff lock` passed.
