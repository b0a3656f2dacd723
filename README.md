# Coltsfoot-CHEST

Coltsfoot-CHEST is the sparse Golay channel estimator of a dual-polarization
backhaul modem. Once per 25 µs frame it correlates the received Golay
training fields of both receive polarizations against both transmit pairs,
thins each of the four channels to at most 16 taps by matching pursuit, and
sends the estimate to the MMSE equalizer as 512 frequency bins. It is one
flat block in ASAP7 at 1.0 GHz with 13 SRAM macros on an L-shaped outline,
configured over a register ring in its own clock domain.

![placed design, revision A](runs/r04_place.png)

The placed design of revision A (run r04): capture SRAMs at the west edge,
correlation banks along the south edge, rebuild tables against the notch.

## Targets and results

Each figure names the run and commit that made it. The
design is **not signed off**: the flow stops after placement, so clock tree,
routing, extraction and the decks are not run yet, and the figures below are
placement figures with ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame interval, sustained workload | 25,000 cycles | 23,413 | bench `workload`, commit 59ed8a0 |
| frame interval, iteration cap on every channel | 25,000 cycles | 23,328 | bench `cap`, commit 59ed8a0 |
| pursuit iteration | 80 cycles | 65 | bench `workload` and `cap`, commit 59ed8a0 |
| setup at SS, flow constraints, 5% OCV, 30 ps uncertainty | WNS ≥ 0 | −0.0115 ns, TNS −0.0122 ns | r04, commit 293554d, placement, ideal clocks |
| hold at FF | WNS ≥ 0 | −0.0085 ns, repaired only after the clock tree | r04 |
| utilization, revision A | 50% | 46.8% (west arm 48.6%, east arm 41.3%) | r04, `make flow-check` |
| SLVT share of cells | 25% | 2.7% | r04 |
| placed cells | about 48,000 planned | 75,950 | r04 |
| static IR drop per rail | 3% | not run | |
| constraints, exceptions, taps | `signoff --early` | pass | `signoff run --early` on r04's placement |
| mutants caught | 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | `signoff run --only lock,design,bench,mutants`, commit 59ed8a0 |

## Use

The tools are those of the machine image: the `signoff` command (the
project's sign-off, which the project needs and does not contain),
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator,
KLayout for the pictures, and Python 3 with NumPy for the reference model.

    make test                 # what CI runs: vectors against their generator, lock, design,
                              # bench and mutants, the flow through placement, early sign-off
                              # and the floorplan and scan check
    make cases                # regenerate tests/cases from the reference model
    make synth floorplan place flow-check    # flow stages, in build/chest

`build/` may be a link to a cache folder. Every stage writes its database and
log under `build/chest`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chest` |
| `macros/` | behavioural models of the five SRAM macros |
| `tb/` | self-checking top-level bench, ten runs selected by `+test=` |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `constraints/` | sign-off SDC for `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: the RTL of every unit, the reference model and the bench (all ten
runs pass on the RTL, mutants above their bars), the constraints of both
modes, the flow through placement with scan swap and stitching (eight core
chains and one ring chain), the placed-design check.

Open:

- setup at placement is −0.0115 ns at SS (run r04); the worst paths are listed
  in `runs/r04_placement.rst`.
- the placed cell count is far above the planned 48,000 even at the smallest
  accepted lane count (24), see `runs/r01_first_synthesis.rst`.
- clock tree, routing, fill, GDS, full sign-off, IR drop and power are not run;
  the outline is recomputed from the routed area at RTL freeze.
- the crossings check of `signoff` needs its `[[crossing]]` entries for the
  synchronizers and held words, which are written when a final netlist exists.
- revision B is not started.
- four mutants of the control logic survive and cannot be caught at the
  ports: a clock gate's enable stuck at 1 (power only), and three in the
  pursuit (`chest_select.sv` scan flag, a lane's bank address loaded while the
  SRAM is idle, lane 1's scan start) whose changed states are never reached or
  never read. The `commit` bench run answers a fifth, which found the fault of
  review row D2.
