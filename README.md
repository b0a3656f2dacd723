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
| ![routed design, revision A](runs/r22_final_a.png) | ![routed design, revision B](runs/r22_final_b.png) |

Both pictures are of run r22 (record `runs/r22_release.rst`): capture SRAMs at the west edge, correlation banks
along the south edge, rebuild tables against the notch. B's die starts 8.10 µm
higher, where A's south band lies. Fill, taps and layers M5 and above are
hidden.

## Status

Release 1.4 adds ECO 1, the finer stop threshold, to both revisions. Run
r24, one `make signoff` of commit 94823e2 in a clean checkout, into which the
view writer's and read-back's commits up to 2db5621 were pulled before any
view was read back (`runs/r24_views.rst`), gave **SIGNOFF PASS** for `chest`
(record 28 checks, release 29), `chest-b` (record 29) and `chest-eco1`
(record 29, release 30, run again on the constraints of A's final views).
`chest-b`'s release run (30 checks) and `chest-b-eco1`'s record run (29)
also gave **SIGNOFF PASS**, and `chest-b-eco1` now counts its port budgets
from B's registers within 0.01 ps of its mean. Its release run and B's own
checks were still running when these documents were written, so release 1.4
is not cut. Every view of the four levels was read back within 1 ps of
sign-off's slack, at SS, TT and FF in both
modes, and the stand-alone SDC of A and B names sign-off's reference register
at every corner.

Release 1.3 is signed off. Run r22, one `make signoff` of commit 9cf20bc in a
clean checkout with an empty build folder and the default router lock, gave
**SIGNOFF PASS** for `chest` (A) in its record run (28 checks) and release run
(29), and for `chest-b` (B) in its record run (29 checks, the comparison with A
and the lock check among them) and release run (30), with `signoff/pending` empty and every own check and every
read-back of the views of both revisions passing (`runs/r22_release.rst`).
Run r23 repeated both with the same figures.

Release 1.2 (commit 286eb6c) did not repeat its sign-off in a clean checkout:
in the release check of 1.2, one `make signoff` of commit 91a4617, A's record
run failed on two nets left without a wire by the ECO's route of changed nets,
while B passed with run r18's figures. Since then the ECO finds and routes
such nets, the layout repeats from the same files (A's databases of r22 equal
r21's by checksum through the final database), no shape of the block lies in
the notch, and the ECO sizes the drivers of pins over the slew limit on the
extracted wires, on which r21's B had failed (`runs/r21_release.rst`).

## Targets and results

Every figure of A, B and `chest-eco1` comes from run r24 (`runs/r24_views.rst`),
for the sign-off rows from its record runs, and equals run r23's, except
`chest-eco1`'s setup at TT (+205.1 ps against +204.9 in r23). At TT its port
budgets now count from another register; the two paths were not compared. `chest-b-eco1`'s figures come from r24's record run. The released levels' figures
equal those of run r22 (release 1.3).

| Target | Limit | A (`chest`) | B (`chest-b`) | A, ECO 1 (`chest-eco1`) | B, ECO 1 (`chest-b-eco1`) | Source |
|---|---|---|---|---|---|---|
| sign-off verdict, record and release runs | SIGNOFF PASS | **SIGNOFF PASS** (28, 29 checks) | **SIGNOFF PASS** (29, 30) | **SIGNOFF PASS** (29, 30) | **SIGNOFF PASS** in the record run (29); release run not finished in r24 | sign-off |
| frame interval, sustained workload | 25,000 cycles | 23,413 | 23,413 | 23,413 | 23,413 | sign-off `bench`, `goals` |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | 23,328 | 23,328 | 23,328 | sign-off `bench` |
| pursuit iteration | 80 cycles | 65 | 65 | 65 | 65 | sign-off `bench`, `goals` |
| setup, `func` at SS / TT / FF | ≥ 0 | +6.9 / +205.0 / +274.9 ps | +5.8 / +191.8 / +274.8 ps | +6.8 / +205.1 / +275.0 ps | +5.9 / +191.8 / +274.8 ps | sign-off `slack` |
| hold, `func` at SS / TT / FF | ≥ 0 | +17.3 / +14.6 / +8.1 ps | +18.2 / +12.5 / +8.4 ps | +17.2 / +14.5 / +8.1 ps | +18.2 / +12.5 / +8.4 ps | sign-off `slack` |
| setup, `shift` at SS / TT / FF | ≥ 0 | +761.6 / +834.3 / +877.2 ps | +768.1 / +840.3 / +883.0 ps | +761.6 / +834.3 / +877.2 ps | +768.1 / +840.3 / +883.0 ps | sign-off `slack` |
| hold, `shift` at SS / TT / FF | ≥ 0 | +17.3 / +14.6 / +8.1 ps | +18.2 / +12.5 / +8.4 ps | +17.2 / +14.5 / +8.1 ps | +18.2 / +12.5 / +8.4 ps | sign-off `slack` |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | 0 | sign-off `slack` |
| clock slew at TT | 60 ps | 41.4 ps | 47.7 ps | 41.4 ps | 47.7 ps | sign-off `clocks` |
| port registers off the mean arrival | 50 ps | 14.7 ps (`clk`, SS) | 13.7 ps (`clk`, SS) | 14.7 ps (`clk`, SS) | 13.6 ps (`clk`, SS) | sign-off `clocks` |
| port budgets against the mean clock arrival, every mode | `shift`: min at most 0, max at least 4,500 ps | met | met | met | met | sign-off `sdc` |
| port registers off the mean, own check | 30 ps | 14.7 ps at SS, 10.7 at FF | 13.7 ps at SS, 10.4 at FF | 14.7 ps at SS, 10.7 at FF | 13.6 ps at SS, 10.3 at FF | `make clock-check` |
| SRAM clock pins off the register mean | 50 ps | −13.9 to +25.0 ps at SS | −16.5 to +13.0 ps at SS | −14.0 to +25.0 ps at SS | −16.5 to +13.0 ps at SS | `make clock-check` |
| slew, capacitance and fanout at every pin | sign-off `electrical` | met (worst 298.0 ps at SS) | met (worst 308.9 ps at SS) | met (worst 298.0 ps at SS) | met (worst 308.9 ps at SS) | sign-off `electrical` |
| utilization of the L, overall and per arm | A 50% within one point; B at most 56% | 50.0% (west arm 51.7%, east arm 44.8%) | 53.2% (west arm 54.2%, east arm 50.2%) | 50.0% (west arm 51.7%, east arm 44.8%) | 53.3% (west arm 54.2%, east arm 50.2%) | `make layout-check` |
| die area | A ≤ 41,294 µm², B ≤ 39,212 µm² | 41,293.5 µm² | 39,211.5 µm² | 41,293.5 µm² | 39,211.5 µm² | sign-off `goals`, `placement` |
| SLVT share of cells | 25% | 2.7% (2,172 of 79,944) | 3.2% (2,532 of 80,161) | 2.7% (2,172 of 79,972) | 3.2% (2,532 of 80,189) | `make layout-check` |
| placed cells | about 48,000 planned | 79,944 | 80,161 | 79,972 | 80,189 | sign-off `placement`, `size` |
| static IR drop per rail | 3% (2.5% for the block) | 2.34% on VDD (16.4 mV) | 2.34% on VDD (16.4 mV) | 2.34% on VDD (16.4 mV) | 2.34% on VDD (16.4 mV) | sign-off `ir` |
| power, sustained workload at TT | none | 105.2 mW, leakage 1.77 mW | 105.5 mW, leakage 1.78 mW | 105.2 mW, leakage 1.77 mW | 105.5 mW, leakage 1.78 mW | sign-off `power` |
| routing | no opens, shorts or router violations | 0 of 80,688 open, 0 shorts, 0 violations; 486,513 µm, 823,097 vias | 0 of 80,883 open, 0 shorts, 0 violations; 514,181 µm, 834,633 vias | 0 of 80,716 open, 0 shorts, 0 violations; 486,960 µm, 824,080 vias | 0 of 80,911 open, 0 shorts, 0 violations; 515,342 µm, 836,217 vias | sign-off `routing` |
| shapes in the notch | none, on any layer | none | none | none | none | `checks/notch_shapes.py` |
| DRC | no marker beyond a stock block's | 0 judged (31,887 in the rules that stock blocks break) | 0 judged (30,325 in the rules that stock blocks break) | 0 judged (31,955 in the rules that stock blocks break) | 0 judged (30,414 in the rules that stock blocks break) | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| lines and branches covered | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 93%, 90% | 93%, 90% | 93%, 90% | 93%, 90% | sign-off `mutants` |
| ECO: cells moved, added; nets rerouted | 0, at most 100; at most 400 | released level | released level | 0, 28; 144 | 0, 28; 161 | sign-off `goals` |
| own checks: scan shift, reset state, placed design | pass | pass | pass | pass, and the SAT proof of the edited cone (`make eco1-equiv`) | pass, and the SAT proof of the edited cone (`make eco1-equiv`) | `make checks` |

In run r23 the detailed routes ran side by side without the router lock and
took 52 (A) and 55 (B) minutes on 8 threads, while the machine paged to a
swap file (run r22, on the lock: 51.5 and 87.5 minutes). The ECO
stage of A routes only the nets that it changes and holds every other wire as
special wiring, except wires on M1 and M2 over a new or resized cell
(`runs/eco_nets.rst`). A net that it held in an earlier round gets guides
from its old wire before that wire goes. It then runs the router's checker
around every net that it routed and routes the nets of each marker again, for
at most three rounds, each in a session of its own. Last, every signal net of
the result is checked for opens in a session of its own; an open net is
routed again on global guides, then with the nets beside its open pins, and a
net still open stops the stage. In runs r21, r22 and r23 A's ECO moved two clock leaves of
pursuit lane 1, repaired setup, slew and hold, and routed 99 nets again with
two repair rounds, leaving no net open (22 minutes in r21, 33 in r22, 25 in r23). Revision B's ECO routes
the whole die again (`CHEST_ECO_ROUTE=die`, B's default): in run r15 the
route of changed nets left two of B's nets open and router markers that its
repair rounds then could not route in the ECO's own session. In run r23 B's
ECO took 2 hours 9 minutes in two rounds, each a whole-die route, the first
with one restart after DRT-1231 (r22: 1 hour 32 minutes, r21: 1 hour 22). The ECO moves a leaf buffer of the clock,
with the tree builder's dummy loads on its net, to the centre of its
registers when one of them is over the clock slew limit. After the resizer's
electrical repair, each pin still over the slew limit on the extracted wires
gets its driver sized up to the next drive of its own cell and flavour,
since the resizer's repair missed B's failing pin in both ECO rounds of run
r21. In runs r22 and r23 this sized two drivers of B in the first round
(`_35552_` and `_37429_`, AO21x1 to AO21x2) and left no pin over the limit.
`CHEST_ECO_ROUTE=nets` or `die` chooses the route for either revision.

### ECO 1

ECO 1 compares the stop threshold with bits 21:6 of the selected magnitude,
saturated, instead of bits 23:8 (Coltsfoot-CHEST specification, section Stop
level). The released RTL and flow scripts are unchanged. The patch of the RTL,
model, bench and case generator lies in `eco/threshold/` and is applied to a
copy, and `flow/eco1.tcl` edits each revision's final database
(Coltsfoot-CHEST change notice for ECO 1). In run r23 the edit of each
revision added 28 cells beside the selection, rewired 64 pins and moved,
removed or resized no released cell.

| Revision A, ECO 1 (`chest-eco1`) | Revision B, ECO 1 (`chest-b-eco1`) |
|---|---|
| ![ECO 1 on revision A](runs/r23_eco1_a.png) | ![ECO 1 on revision B](runs/r23_eco1_b.png) |

Added cells are filled red and rewired cells framed yellow, each mark 1.5 µm
wider than its cell (run r23). The edited cells lie in the pursuit's
selection, east of the die's centre on A and from the centre into the east
arm on B.

### Surviving mutants

Four mutants survived the sign-offs of runs r11, r13, r14, r15, r16, r18 and r21, and none of them changes a port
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
                       # then the release bars), the own checks and the hand-off views, and
                       # the same for both ECO 1 levels, each edited from its revision's layout
    make views         # hand-off views in build/chest/views: GDS, LEF, both netlists, SPEF,
                       # pin order, and SDC of each mode and a Liberty model for each of SS,
                       # TT and FF
    make views-check   # each view read back by the tool that uses it
    make checks        # own checks on the routed design
    make checks-fail   # each own check and view read-back on its bad input, where it must fail
    make pins          # rewrite flow/pins.txt from revision A's placed database
    make stamps-check  # the stage stamps on a stand-in build, in under a minute
    make eco-repair-check # the ECO's repair routes on the flow's small example design (gcd),
                       # routed by the stock flow in build/checks: each kind of guide routes
                       # with no open net, a route that the router stops gives every held
                       # wire back, and the open-net check finds a net whose wire is taken off
    make stamps-accept # take the results in build/chest as made from the present sources
    make eco1-function # ECO 1: lock, design, bench, coverage and mutants of level chest-eco1
                       # on the patched copy in build/eco1 (also in make test)
    make eco1-mutants-select # ECO 1's mutants with seed 133, whose draw holds a mutant of the
                       # selection's saturated stop level (about 7 minutes, not in make test)
    make eco1-checks-fail # ECO 1's bad inputs (patches without the saturation or bits 7:6, ...)
    make eco1          # ECO 1's netlist edit of build/chest/final.odb (REVISION=B: of B's) into
                       # build/chest-eco1 (build/chest-b-eco1), with its final database and GDS
    make eco1-equiv    # SAT proof of the edited level registers' cone against the patched RTL
    make eco1-synth    # the patched RTL's netlist in build/chest-eco1/synth.v, the equivalence
                       # reference of both ECO levels
    make eco1-level    # the edit, then the ECO level's sign-off (record run, then the release
                       # bars), own checks, proof, views and their read-back; needs make eco1-synth
    make eco1-abstract # the ECO level's LEF, pin order and SDC of both modes at each corner against
                       # the released level's views, byte for byte
    make eco1-abstract-fail # the same on a LEF with a pin moved, a pin on another layer and a
                       # changed clock period, where it must fail
    make eco1-guides   # ECO 1's edit on the released layout with one changed net's guides taken
                       # after the incremental route, where the global router must give it
                       # guides again; the session ends before the detailed route
    make eco1-guides-fail # the same where that global route routes nothing or changes another
                       # net's guides, or where the net loses its guides before the detailed
                       # route, where the edit must stop
    make eco1-constraints # the ECO level's constraints of both modes in build/chest-eco1/constraints,
                       # counting every port from the released views' reference register at
                       # the session's corner
    make eco1-constraints-fail # the same with the released view at SS spoilt, one reference pin
                       # dropped or the delays of ring_clk removed, where it must fail

The release run is `make signoff` in a clean checkout with an empty `build/`.
A's and B's detailed routes then take turns on the router lock, because each
takes about 27 GB and side-by-side routes peak at about 50 GB. On a 15-core,
48 GB machine without swap this took 3 hours 33 minutes in the release check
of 1.2 for the two released levels. On the same kind of machine with a swap
file of 32 GB it took 5 hours 23 minutes in run r22 (release 1.3, two levels,
with the ECO 1 trials running beside it at 4 threads). With such a swap file,
`CHEST_ROUTE_LOCK=none make signoff` runs both routes and both ECO 1 edits
side by side, which took 2 hours 34 minutes in run r18 for two levels and
4 hours 48 minutes in run r23 for all four.

The same command builds the ECO 1 levels `chest-eco1` and `chest-b-eco1`. The
patched RTL's netlist, their equivalence reference, is made once beside the
routes. Each revision's edit starts as soon as that revision's final layout
and views stand, on that revision's cores (`CORES_A`, `CORES_B`), and is followed by the
ECO level's record and release runs, its own checks, the proof, and its views
with their read-back (`make eco1-level`). The edit holds the router lock for its
whole session, because its route and the router's check reached 17.7 GB on
revision A. Once every level has finished, each ECO level's LEF, pin order and
SDC are compared with its released level's. A failing step keeps the later ones
running, and make's exit status is non-zero if any step failed. B's chain
decides the time: in run r23 B's final layout stood 3 hours 48 minutes after
the start, after a whole-die ECO of 2 hours 9 minutes, and B's ECO level
followed it.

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
result exactly only at the same thread count. The placer's own mirroring
command did not repeat even then (27,299 and 27,298 cells of A mirrored from
the same input in runs r17 and r18), so the flow mirrors cells with
`flow/mirror.tcl`. Every stage of A then gave the same database in two builds
on one machine (runs r19 and r20, whose commits differ only in a branch of
the global route that A does not take), and a build on another machine (run
r21) the same mirror counts and sign-off figures
(`runs/r21_release.rst`). Revision B's netlist follows the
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
A cold run of `.ci/run` at commit 40d10d0, in a fresh clone with an empty
HOME, took 1,111 s (18.5 minutes) and exited 0 while the bad inputs of run r21's own checks
ran beside it; at commit 1b1d263, with B's sign-off of run r21 beside it,
1,319 s. The ECO 1 function checks (`make eco1-function`) add about 7 minutes
of the function part, which runs beside the flow. At commit 286eb6c a cold
run took 868 s (14.5 minutes). CI's own run of commit 5d247ed took 1,072 s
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
| open nets: every signal net's pins on one body of its wire and pin shapes, run by the ECO stage on its result | no open net | `flow/eco.tcl` (`CHEST_OPENS_DB`) |
| no shape of the hand-off GDS in the notch, on any layer, run among the views' read-backs | none | `checks/notch_shapes.py` |

Each was seen to fail on its bad input in `tests/cases/` (`make checks-fail`),
last on run r21's builds of both revisions, where all 10 bad inputs of the own
checks and all 8 of the views' read-backs failed as they must, each printing
the failure that the target names.
The same target runs the stamp test (`tests/make_stamps.sh`, stand-in tools in
`tests/stamps/`) with the ECO stage made date-based again, where it must fail.
Icarus cannot compile one port connection of `rtl/chest_pursuit.sv` (a slice of
an unpacked array), so the reset check simulates a copy in which that
connection is written element by element.

## Hand-off views

`make views` writes the views of the routed block to `build/chest/views`, or
to `build/chest-b/views` with `REVISION=B`: GDS, LEF, both netlists, SPEF, the
stand-alone SDC of each mode at each of SS, TT and FF, the pin order and a
Liberty model for each corner. `make views-check` reads each back with the tool that uses it, and
`make views-check-fail` runs each read-back on a bad input. The platform's SRAM
macros have no layout, so `chest.gds` holds each SRAM as its abstract (outline,
pin shapes and labels from the platform's LEF), and the SRAMs' layout must be
merged in at the top. The GDS draws the die area as the L, and no shape of the
block lies in the notch on any layer (`checks/notch_shapes.py`, among the
read-backs). The views, how the L is drawn in the LEF and what each
read-back compares are described in the Coltsfoot-CHEST integration manual,
section Hand-off views. Each SDC file is written with its corner alone loaded,
so its port delays count from the register that sign-off takes as nearest the
mean clock arrival at that corner. The kit's clock gates lose the rising clock
in `shift` in OpenSTA while `scan_en` is held at 1, so the view writer and the
read-back read copies of the SEQ libraries without that arc's condition, as
sign-off does (`flow/clock_gates.tcl`). The timing read-back passes within
1 ps of sign-off's setup and hold slack.

| Mode, corner | A setup, views / sign-off | A hold | B setup, views / sign-off | B hold | A ECO 1 setup, views / sign-off | A ECO 1 hold | B ECO 1 setup, views / sign-off | B ECO 1 hold |
|---|---|---|---|---|---|---|---|---|
| `func`, SS | +6.9 / +6.9 | +17.3 / +17.3 | +5.8 / +5.8 | +18.2 / +18.2 | +6.8 / +6.8 | +17.2 / +17.2 | +5.9 / +5.9 | +18.2 / +18.2 |
| `func`, TT | +205.0 / +205.0 | +14.6 / +14.6 | +191.8 / +191.8 | +12.5 / +12.5 | +205.1 / +205.1 | +14.5 / +14.5 | +191.8 / +191.8 | +12.5 / +12.5 |
| `func`, FF | +274.9 / +274.9 | +8.1 / +8.1 | +274.8 / +274.8 | +8.4 / +8.4 | +275.0 / +275.0 | +8.1 / +8.1 | +274.9 / +274.8 | +8.4 / +8.4 |
| `shift`, SS | +761.6 / +761.6 | +17.3 / +17.3 | +768.1 / +768.1 | +18.2 / +18.2 | +761.6 / +761.6 | +17.2 / +17.2 | +768.1 / +768.1 | +18.2 / +18.2 |
| `shift`, TT | +834.3 / +834.3 | +14.6 / +14.6 | +840.3 / +840.3 | +12.5 / +12.5 | +834.3 / +834.3 | +14.5 / +14.5 | +840.3 / +840.3 | +12.5 / +12.5 |
| `shift`, FF | +877.2 / +877.2 | +8.1 / +8.1 | +883.0 / +883.0 | +8.4 / +8.4 | +877.2 / +877.2 | +8.1 / +8.1 | +883.0 / +883.0 | +8.4 / +8.4 |

Times are in ps, from OpenSTA on the views of run r24 against its sign-off
record runs (`runs/r24_views.rst`), `chest-eco1` against its second record
run. On A, every bad input of `make views-check-fail` failed, among them a
`shift` SDC whose hold uncertainty is 2 ps higher. Each ECO level's LEF, pin
order and six SDC files equal its released level's byte for byte
(`make eco1-abstract`).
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
| `eco/` | ECO 1: the patch of the selection, model, bench and case generator, its vectors and bad inputs, and its make rules |
| `runs/` | table of runs and a record of each run that decided something |

## Releases

Release 1.4, with the ECO 1 levels, is not cut. Run r24 gave **SIGNOFF PASS**
for `chest`, `chest-b` and `chest-eco1` in their record and release runs and
for `chest-b-eco1` in its record run; its release run did not finish within
the run's time (section Status).

Release 1.3 is commit 9cf20bc. Run r22 built both revisions from it in one
`make signoff`, in a fresh clone with an empty build folder and the default
router lock, without a pause or a change (`runs/r22_release.rst`). `chest`
gave **SIGNOFF PASS** in its record run (28 checks) and release run (29),
`chest-b` in its record run (29) and release run (30), with
`signoff/pending` empty; every own check of both passed, and every view of
both revisions was built and read back, every read-back passing. At that
commit `make signoff` builds the two released levels; later commits add the
ECO 1 levels to it, and a build of release 1.3 alone uses a checkout of
9cf20bc.

Release 1.2 is commit 286eb6c. Run r18 built both revisions from it in one
`make signoff`, in a fresh clone with an empty build folder and without a
pause or a change (`runs/r18_release.rst`). `chest` and `chest-b` each gave
**SIGNOFF PASS** in their record and release runs, with `signoff/pending`
empty; every own check of both passed, and every view of both revisions was
built and read back, every read-back passing. The commits after 286eb6c add
only the run's records and the documents. The release check of 1.2 did not
repeat its sign-off for A (section Status).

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

- Release 1.3's stand-alone SDC files (commit 9cf20bc) name one reference
  register per mode for all corners, chosen with the kit's clock gates
  dropping the rising clock in `shift`. B's `shift` SDC of that release counts
  its port budgets from a register 3.9 ps after sign-off's mean at SS (run
  r23). The views of later commits count from sign-off's register at each
  corner (`runs/r24_views.rst`).
- A timer at the top that reads the kit's SEQ libraries as they are loses the
  rising clock at every clock gate in `shift` (integration manual, section
  Hand-off views).
- The ECO 1 edit routes clock leaf wires again where they lie on M1 or M2
  over a new cell (four leaves on each revision in r23). The frozen clock
  tree check passes, since no clock cell moves, and sign-off's clock slew and
  port-register figures moved by at most 0.1 ps; the arrivals at the leaves'
  own registers were not compared one by one.
- The new repair of open nets after the ECO's route (a second route on global
  guides, then with the neighbours released) did not act in runs r21, r22 and r23: no net
  was open after either revision's ECO. It was run on a copy of the
  databases of run r17 and on the small example design only.
- The ECO's route of changed nets (A's default) left two open nets on B in
  run r15 that the router had reported clean, and B takes the whole-die route
  instead. Whether their cause was the one found in the release check of 1.2
  (a held net that loses its guides) was not tested on r15's databases. On A
  the same route passed sign-off in runs r16, r18 and r21, while the router's
  last check still found 55, 193 and 85 markers, none on the nets of the last
  repair round (`runs/eco_nets.rst`).
- The repair at global route falls back on placement's wire estimate when the
  resizer cannot build a net's tree from the global routes (RSZ-0074). In run
  runs r21 to r23 it acted in B's first round (setup repair) and third round (electrical
  repair), and B's rounds ended at −92.4, −6.6 and +5.0 ps of setup; the cause
  of the unreached pins in the incremental global route is not known.
- The whole-die ECO route of B stopped on DRT-1231 (a pin without an access
  point, on a net the ECO had not touched) in runs r16, r16b, r21, r22 and
  r23, not in r18; the stage destroys that net's wires and routes again, which cost about
  20 minutes each time. The cause is not known.
- Revision B's global route stopped with signal 11 in run r14 (not in r15, r16
  or r18); the flow then runs the stage again with later rounds by sizing
  alone. The cause inside the tool is not known.
- Detailed route takes about 27 GB for each revision. Both routers run side by
  side only with `CHEST_ROUTE_LOCK=none` and a swap file; the committed default
  lets them take turns on a lock file.
- The placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- The lock check reports N/A in a clone outside the project's workspace; in
  this checkout `signoff lock` passed.
