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

| Revision A (`chest`), final layout | Revision B (`chest-b`), detailed route before its ECO |
|---|---|
| ![routed design, revision A](runs/r11_final_a.png) | ![routed design, revision B](runs/r11_route_b.png) |

Both pictures are of run r11: capture SRAMs at the west edge, correlation banks
along the south edge, rebuild tables against the notch. B's die starts 8.10 µm
higher, where A's south band lies. Fill, taps and layers M5 and above are
hidden. B has no final layout yet, so its picture is of the routed database
before the ECO, drawn by `flow/picture.py` from a DEF written by hand.

## Status

Revision A is routed and checked in run r11, one `make signoff` in a fresh
clone of commit dd62fd7 with an empty build folder (record
`runs/r11_release.rst`). Its sign-off run with `--record` ended **SIGNOFF
FAIL**: 26 checks passed and `clocks` failed, because 3 of 7,318 clock pins
reach 61.8 ps of slew at TT against the limit of 60 ps. Revision B is routed
in the same run but not signed off, because its ECO stopped on a pin without
an access point. Neither level is signed off, and release 1.0 has not been
cut. The open items stand in `signoff/pending` with their figures.

## Targets and results

Every figure of revision A comes from run r11 (flow of commit dd62fd7, sign-off
at commit 00a868e) unless the row says otherwise. Revision B has no sign-off
figure yet.

| Target | Limit | Revision A, run r11 | Revision B, run r11 | Source |
|---|---|---|---|---|
| frame interval, sustained workload | 25,000 cycles | 23,413 | same netlist | sign-off `bench`, `goals` |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | same netlist | sign-off `bench` |
| pursuit iteration | 80 cycles | 65 | same netlist | sign-off `bench`, `goals` |
| setup, `func` at SS / TT / FF | ≥ 0 | +4.7 / +181.9 / +278.9 ps | −22.2 ps at SS after detailed route (flow's extraction), before ECO | sign-off `slack` |
| hold, `func` at SS / TT / FF | ≥ 0 | +17.0 / +14.7 / +8.1 ps | −6.3 ps at FF before ECO (flow's extraction) | sign-off `slack` |
| setup, `shift` at SS / TT / FF | ≥ 0 | +758.9 / +833.4 / +878.9 ps | not run | sign-off `slack` |
| hold, `shift` at SS / TT / FF | ≥ 0 | +17.0 / +14.7 / +8.1 ps | not run | sign-off `slack` |
| TNS, every mode and corner | 0 | 0 | not run | sign-off `slack` |
| clock slew at TT | 60 ps | **61.8 ps on 3 of 7,318 pins** | not run | sign-off `clocks` |
| port registers off the mean arrival | 50 ps | 17.8 ps (`clk`), 4.9 ps (`ring_clk`) at SS | not run | sign-off `clocks`, `make clock-check` |
| SRAM clock pins off the register mean | 50 ps | −2.0 to +27.8 ps at SS | not run | `make clock-check` |
| slew, capacitance and fanout at every pin | sign-off `electrical` | met | 10 nets over before ECO (worst 327.5 ps) | sign-off `electrical` |
| utilization of the L, overall and per arm | A 50% within one point; B at most 56% | 49.8% (west arm 51.4%, east arm 44.7%) | 53.1% after global route (run r07) | `make layout-check` |
| die area | A ≤ 41,294 µm², B ≤ 39,212 µm² | 41,293.5 µm² | 39,211.5 µm² by its floorplan, not yet signed off | sign-off `goals`, `placement` |
| SLVT share of cells | 25% | 2.2% (1,783 of 79,541) | 0.8% after placement | `make layout-check` |
| placed cells | about 48,000 planned | 79,541 (76,226 synthesized) | 76,190 after placement | sign-off `placement`, `size` |
| static IR drop per rail | 3% (2.5% for the block) | 2.34% on VDD (16.4 mV), 2.30% on VSS, SRAM currents estimated | not run | sign-off `ir` |
| power, sustained workload at TT | none | 103.0 mW, leakage 1.76 mW, mostly SRAM estimates | not run | sign-off `power` |
| routing | no opens, shorts or router markers | 0 of 80,387 nets open, 0 shorts, 0 markers; 489,465 µm of wire, 821,419 vias | 0 markers after detailed route, 515,758 µm | sign-off `routing` |
| DRC | no marker beyond a stock block's | 0 judged (32,468 in the rules that stock blocks break) | not run | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | not run | sign-off `lvs` |
| equivalence with the synthesized netlist | proved | 7,322 registers and 141 outputs | not run | sign-off `equiv` |
| lines and branches covered | 90% | 100% and 100% | same RTL | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | same RTL | sign-off `mutants` |
| own checks: scan shift, reset state, placed design, clock arrival | pass | pass | not run | `make checks` |

The detailed route of each revision took 106 minutes on 8 threads, both routers
running side by side (A's alone took 86 minutes in run r06 with fill in place).
The ECO of A took 59 minutes for 62 changed nets, because every iteration of the
router walks the whole die. The ECO stage now routes only the nets that lost
their wires and holds every other wire as it was: on revision B's routed
database 65 nets routed in 26 minutes on 4 threads at 15 GB, with no router
marker, and every held wire came through byte for byte (`runs/eco_nets.rst`).
`CHEST_ECO_ROUTE=die` routes the whole die again.

### Surviving mutants

Four mutants survived the sign-off of run r11, and none of them changes a port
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
                       # sign-off, the placed-design check and the scan shift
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
A cold CI run took 2,116 s (35 minutes) at commit dd62fd7, measured by
`.ci/run` in a fresh clone with an empty HOME while run r11 loaded the same
machine (load average about 13 on 15 cores). Global placement with its timing
repair is most of it (23 minutes under that load, 16.5 in run r06 alone), and
the function checks finish beside it. Stopping CI after placement and running
its parts side by side took it from about 60 minutes (CI of an earlier landing,
3,294 s) to this figure, still above the 20-minute aim.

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
to `build/chest-b/views` with `REVISION=B`: GDS, LEF, both netlists, SPEF, the
stand-alone SDC of each mode, the pin order and a Liberty model for each of SS,
TT and FF. `make views-check` reads each back with the tool that uses it, and
`make views-check-fail` runs each read-back on a bad input. The platform's SRAM
macros have no layout, so `chest.gds` holds each SRAM as its abstract (outline,
pin shapes and labels from the platform's LEF), and the SRAMs' layout must be
merged in at the top. The views, how the L is drawn in the LEF and what each
read-back compares are described in the Coltsfoot-CHEST integration manual,
section Hand-off views. In run r11 the views of A were written with the GDS
of the earlier rule (empty SRAM cells), and every read-back passed: the LEF and
the Liberty model of each corner in OpenROAD, both netlists, the GDS against
the LEF, the stand-alone SDC, and the timing below. The timing read-back first
failed in the run because the sign-off report did not yet exist, and passed
when run again on the same views. The new GDS rule was run on r11's final
layout by hand, and its read-back passed with each SRAM's abstract, and failed
on the GDS with empty cells, as it must. Revision B has no views yet.

| Mode, corner | Setup, views | Setup, sign-off | Hold, views | Hold, sign-off |
|---|---|---|---|---|
| `func`, SS | +7.0 | +4.7 | +17.0 | +17.0 |
| `func`, FF | +280.1 | +278.9 | +8.1 | +8.1 |
| `shift`, SS | +758.9 | +758.9 | +28.1 | +17.0 |
| `shift`, FF | +878.9 | +878.9 | +8.1 | +8.1 |

Times are in ps, from OpenSTA on the views' netlist, SPEF and SDC against the
sign-off of run r11. The views' SPEF is the flow's single extraction, while
sign-off extracts each corner itself.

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

## Open items

- Clock slew at TT of revision A, 61.8 ps on 3 clock pins against 60 ps (run
  r11). The three are the far sinks of one leaf (`clknet_leaf_189_clk_regs`, a
  BUFx8 with 21 sinks over 40 µm) in the multiplier of pursuit pair 0. The
  tree now builds leaves of at most 10 sinks over 20 µm. Run r12 took that
  tree through global route at the same slack, with 438 more cells, but it has
  not been routed.
- Revision B is routed (run r11, no router marker), but its ECO route stopped
  after 23 minutes with DRT-1231 on an untouched scan link. The ECO stage now
  destroys such a net's wires and routes again (five tries). That branch has
  not yet run to its end, so B has no final layout, sign-off, equivalence
  proof against A, own checks or views.
- The ECO's router walks the whole die in every iteration, so a round takes
  about an hour at this size, against the aim of 20 minutes. The ECO
  stage now routes only the changed nets (26 minutes of routing and 31 for the
  stage, 15 GB, for revision B's 65 nets); its clock-rule margin and the release
  of the timing graph had run only on small sets of nets before run r13.
- The committed flow lets the two detailed routers take turns on a lock file,
  since each takes about 26 GB. Run r11 routed both at once with the lock
  removed by hand and a 32 GB swap file.
- `make signoff` now signs a level off in two runs, the record and then the
  release bars, because the command refuses `--record` with `--release`. The
  release run has not been made.
- The placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- The lock check reports N/A in a clone outside the project's workspace; in
  this checkout `signoff lock` passed.
