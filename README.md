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
| ![routed design, revision A](runs/r14_final_a.png) | ![routed design, revision B](runs/r15_final_b.png) |

Both pictures are of run r15 (A's layout repeats run r14's: the same
figures, and a picture equal byte for byte to r14's, whose file it keeps): capture SRAMs at the west edge, correlation banks
along the south edge, rebuild tables against the notch. B's die starts 8.10 µm
higher, where A's south band lies. Fill, taps and layers M5 and above are
hidden.

## Status

Both revisions are signed off. In run r15 (record `runs/r15_release.rst`) the
sign-off command gave **SIGNOFF PASS** for `chest` and for `chest-b`, in the
record run (`--record`) and in the release run (`--release`) of each level.
Release 1.0 is cut from run r15 (section Release 1.0).

- `chest` (A): **SIGNOFF PASS**, 27 checks in the record run, 28 in the
  release run. The own checks pass except the clock arrival check, which
  fails on the first stage of the core reset synchronizer (38.5 ps against
  its own 30 ps); every read-back of the views passes.
- `chest-b` (B): **SIGNOFF PASS**, 28 checks in the record run, 29 in the
  release run. The own checks pass
  except the same clock arrival check (33.0 ps); every read-back of the views
  passes.

Run r15 ran from an empty build folder on a new machine, but not as one
uninterrupted `make signoff` of one commit: it was brought forward twice while
it ran, and B's level was continued from its ECO in a second clone at commit
676a212 (`runs/r15_release.rst`). Every stage of both levels ran on inputs
whose content the stage stamps show equal to those of the release commit.

## Targets and results

Figures of both revisions come from the record runs of run r15 (A's equal
run r14's in every figure), unless the row says otherwise.

| Target | Limit | Revision A, run r15 | Revision B, run r15 | Source |
|---|---|---|---|---|
| frame interval, sustained workload | 25,000 cycles | 23,413 | 23,413 | sign-off `bench`, `goals` |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | 23,328 | sign-off `bench` |
| pursuit iteration | 80 cycles | 65 | 65 | sign-off `bench`, `goals` |
| setup, `func` at SS / TT / FF | ≥ 0 | +4.2 / +177.1 / +273.2 ps | +4.4 / +169.5 / +260.9 ps | sign-off `slack` |
| hold, `func` at SS / TT / FF | ≥ 0 | +19.7 / +13.7 / +4.7 ps | +23.0 / +13.6 / +1.4 ps | sign-off `slack` |
| setup, `shift` at SS / TT / FF | ≥ 0 | +762.3 / +836.4 / +880.7 ps | +751.5 / +833.0 / +879.0 ps | sign-off `slack` |
| hold, `shift` at SS / TT / FF | ≥ 0 | +19.7 / +13.7 / +4.7 ps | +23.0 / +13.6 / +1.4 ps | sign-off `slack` |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off `slack` |
| clock slew at TT | 60 ps | 40.2 ps | 51.6 ps | sign-off `clocks` |
| port registers off the mean arrival | 50 ps | 14.7 ps (`clk`) at SS | 18.2 ps (`clk`) at SS | sign-off `clocks` |
| port registers off the mean, own check | 30 ps | **38.5 ps** at the first stage of the core reset synchronizer, others within 30 ps | **33.0 ps**, the same register | `make clock-check` |
| SRAM clock pins off the register mean | 50 ps | −2.5 to +32.9 ps | −12.9 to +47.6 ps | `make clock-check` |
| slew, capacitance and fanout at every pin | sign-off `electrical` | met | met | sign-off `electrical` |
| utilization of the L, overall and per arm | A 50% within one point; B at most 56% | 50.0% (west arm 51.6%, east arm 44.8%) | 53.3% (west arm 54.3%, east arm 50.2%) | `make layout-check` |
| die area | A ≤ 41,294 µm², B ≤ 39,212 µm² | 41,293.5 µm² | 39,211.5 µm² | sign-off `goals`, `placement` |
| SLVT share of cells | 25% | 2.7% (2,141 of 79,952) | 3.0% (2,425 of 80,546) | `make layout-check` |
| placed cells | about 48,000 planned | 79,952 (76,226 synthesized) | 80,546 | sign-off `placement`, `size` |
| static IR drop per rail | 3% (2.5% for the block) | 2.34% on VDD (16.4 mV), SRAM currents estimated | 2.34% on VDD (16.4 mV) | sign-off `ir` |
| power, sustained workload at TT | none | 105.1 mW, leakage 1.77 mW, 83.4 mW of SRAM estimates | 105.4 mW, leakage 1.77 mW, 83.4 mW of SRAM estimates | sign-off `power` |
| routing | no opens, shorts or router markers | 0 opens, 0 shorts, 0 markers; 487,985 µm, 818,548 vias | 0 of 81,273 open, 0 shorts, 0 markers; 516,742 µm, 839,475 vias | sign-off `routing` |
| DRC | no marker beyond a stock block's | 0 judged (32,249 in the rules that stock blocks break) | 0 judged (30,697) | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| equivalence with the synthesized netlist | proved | 7,322 registers and 141 outputs | 7,322 registers and 141 outputs, and logic, ports and pin order as in A (`frozen`) | sign-off `equiv`, `frozen` |
| lines and branches covered | 90% | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | 93% (28 of 30), 90% (18 of 20) | sign-off `mutants` |
| own checks: scan shift, reset state, placed design | pass | pass | pass | `make checks` |

In run r15 both detailed routes ran side by side without the router lock and
took 36.9 (A) and 37.9 (B) minutes on 8 threads each, peaking at 25.8 and 25.1
GB with up to 2.8 GB of swap, on a faster machine than that of run r14 (89.4
and 93.6 minutes). The ECO stage of A routes only the nets that it changes and
holds every other wire as special wiring, except wires on M1 and M2 over a new
or resized cell (`runs/eco_nets.rst`); it then runs the router's checker around
every net that it routed, in a session of its own, and routes the nets of each
marker again, each round in a session of its own, for at most three rounds.
In run r15 A's detailed route met every target, so neither ECO round changed
it. Revision B's ECO routes the whole die again (`CHEST_ECO_ROUTE=die`, B's
default): in run r15 the route of changed nets left two of B's nets open and
router markers that its repair rounds then could not route in the ECO's own
session. The ECO also moves a leaf buffer of the clock to the centre of its
registers when one of them is over the clock slew limit; in run r15 that
moved one leaf of B (pursuit lane 1's gated clock) by 31 µm and took B's clock
slew from 64.6 to 51.6 ps. `CHEST_ECO_ROUTE=nets` or `die` chooses the route
for either revision.

### Surviving mutants

Four mutants survived the sign-offs of runs r11, r13, r14 and r15, and none of them changes a port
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
CI's own run of commit 5d247ed took 1,072 s (17.9 minutes), inside the
20-minute aim. A cold run of `.ci/run` at commit 9355d0f, in a fresh clone with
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
section Hand-off views. Both revisions' views of run r15 were written, with
each SRAM as its abstract in the GDS, and every read-back passed on both: the
LEF and the Liberty model of each corner in OpenROAD around the small top,
both netlists against the layout, the GDS's pins and size against the LEF, and
the timing of the netlist, SPEF and stand-alone SDC in OpenSTA below.

| Mode, corner | A setup, views / sign-off | A hold, views / sign-off | B setup, views / sign-off | B hold, views / sign-off |
|---|---|---|---|---|
| `func`, SS | +3.9 / +4.2 | +19.7 / +19.7 | +4.4 / +4.4 | +23.0 / +23.0 |
| `func`, FF | +273.5 / +273.2 | +4.7 / +4.7 | +260.8 / +260.9 | +1.4 / +1.4 |
| `shift`, SS | +762.3 / +762.3 | +23.9 / +19.7 | +751.5 / +751.5 | +28.0 / +23.0 |
| `shift`, FF | +880.7 / +880.7 | +5.3 / +4.7 | +879.0 / +879.0 | +8.1 / +1.4 |

Times are in ps, from OpenSTA on the views of run r15 against its sign-off.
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

## Release 1.0

Release 1.0 is commit 9355d0f, whose files built and signed off run r15
(`runs/r15_release.rst`); the commits after it add only the run's records and
this text. In run r15 `chest` and `chest-b` each gave **SIGNOFF PASS** in
their record and release runs, with `signoff/pending` empty, and every view of
both revisions was built and read back. What the release leaves open is listed
below; the clock arrival check is the project's own and not a sign-off item.

## Open items

- Run r15 was not one uninterrupted `make signoff` of one commit. It started
  from an empty build folder at commit 2479ee7, took commits a1a300f and
  6cfe40e while it ran, and B's level went on from its ECO in a second clone
  at commit 676a212 with a copy of the build folder; the pending list was
  emptied (9355d0f) before B's last record and release runs. The stage stamps
  show that every stage ran on inputs equal in content to the release
  commit's (`make -n route` has nothing to do for either revision there).
- The own clock arrival check fails on both revisions (run r15): the first
  stage of the core reset synchronizer, `u_core_reset.stage1`, is clocked
  38.5 ps (A) and 33.0 ps (B) before the mean at SS, against the check's
  30 ps. The tree builder hangs it directly on a trunk buffer
  (`clkbuf_5_11_0_clk_regs`, 12 sinks in A) instead of a leaf. `rst_n` has no
  port budget (the SDC times it by a maximum delay of 1 ns), so sign-off's
  port check does not count this register, and every other port register is
  within 30 ps. No fix has been tried.
- The ECO's route of changed nets (A's default) left two open nets on B in
  run r15 that the router had reported clean; the cause is not known, and B
  takes the whole-die route instead. On B's routed database of run r15 the
  repair rounds, each in a session of its own, routed the nets of the router's
  markers in two rounds, and 7 markers remained after the third check
  (`runs/eco_nets.rst`).
- Revision B's global route stopped with signal 11 in run r14 (not in r15);
  the flow then runs the stage again with later rounds by sizing alone. The
  cause inside the tool is not known.
- Detailed route takes about 26 GB for each revision. Both routers run side by
  side only with `CHEST_ROUTE_LOCK=none` and a swap file; the committed default
  lets them take turns on a lock file.
- The placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- The lock check reports N/A in a clone outside the project's workspace; in
  this checkout `signoff lock` passed.
