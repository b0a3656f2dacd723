PYTHON ?= python3

include flow/flow.mk
include flow/eco1.mk

SIGNOFF_NAME = $(notdir $(BUILD))
SIGNOFF_CONFIG = signoff/$(if $(filter B,$(REVISION)),chest-b,chest).toml
SIGNOFF_VARIANT = -D build=$(BUILD)

# cores of the function checks, the early sign-off and the ECO levels' sign-off; the command takes
# every core when none is given
SIGNOFF_CORES ?=
SIGNOFF_CI_RUN = signoff run$(if $(SIGNOFF_CORES), -j $(SIGNOFF_CORES))

.PHONY: test function cases cases-check early placed-check checks checks-fail signoff signoff-run
.PHONY: scan-check reset-check layout-check clock-check stamps-check eco-repair-check

# what CI runs: the flow through global placement and scan stitching, then the early sign-off; the
# parts may run side by side (make -j), the checks of the stitched database after the flow
test: cases-check stamps-check eco-repair-check function reset-check early placed-check scan-check

function:
	$(SIGNOFF_CI_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# test vectors from the reference model
cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

# flow through global placement and stitching, held to the constraints and to the floorplan and
# scan targets
early: $(BUILD)/stitch.odb
	$(SIGNOFF_CI_RUN) $(SIGNOFF_CONFIG) --early $(BUILD)/stitch.odb --out build/signoff/early

placed-check: $(BUILD)/stitch.odb
	$(MAKE) flow-check CHECK_DATABASE=stitch

# the whole design from a clean checkout to GDS, the sign-off command, the own checks and the
# hand-off views; a failing step does not keep the later ones from running. Without REVISION on the
# command line both levels are built: A's netlist first, then both layouts side by side, each on its
# own cores and taking turns in detailed routing; each level is signed off once its layout stands,
# B's also after A's, with which it is compared. ECO 1 edits each revision's final layout as soon as
# it stands, on that revision's cores, and its abstract is compared with the released one at the end.
# Each revision's views are written before its level and its ECO level go on, because the ECO level's
# constraints take their reference registers from the released views.
# Three jobs at a time leave the released levels' makes at most one job slot beyond their own, as two
# jobs did before the ECO levels, so that they start no more sessions side by side than they did
CORES_B ?= 8

ifeq ($(origin REVISION),file)
.PHONY: route-A route-B views-A views-B level-A level-B eco1-level-A eco1-level-B

signoff:
	$(MAKE) synth REVISION=A NUM_CORES=$(CORES_A)
	status=0; \
	$(MAKE) -j 3 -k level-A level-B eco1-level-A eco1-level-B || status=1; \
	$(MAKE) eco1-abstract REVISION=A || status=1; \
	$(MAKE) eco1-abstract REVISION=B || status=1; \
	exit $$status

route-A:
	$(MAKE) route REVISION=A NUM_CORES=$(CORES_A)

route-B:
	$(MAKE) route REVISION=B NUM_CORES=$(CORES_B)

views-A: route-A
	$(MAKE) views REVISION=A NUM_CORES=$(CORES_A)

views-B: route-B
	$(MAKE) views REVISION=B NUM_CORES=$(CORES_B)

level-A: views-A
	$(MAKE) level REVISION=A NUM_CORES=$(CORES_A)

level-B: route-A views-B
	$(MAKE) level REVISION=B NUM_CORES=$(CORES_B)

eco1-level-A: views-A eco1-synth
	$(MAKE) eco1-level REVISION=A NUM_CORES=$(CORES_A)

eco1-level-B: views-B eco1-synth
	$(MAKE) eco1-level REVISION=B NUM_CORES=$(CORES_B)
else
signoff: level
endif

.PHONY: level
level: route
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# revision B is judged against revision A's final layout. The whole run renews its level's rows of
# runs/signoff.csv, and a second run then applies the release bars against that record, since the
# command takes --record and --release only in runs of their own. The release run follows only a
# record run that passed or failed only on listed items (exit 0): after SIGNOFF FAIL its bars
# cannot pass, and it would add half an hour to the run
signoff-run: $(BUILD)/final.gds $(if $(filter B,$(REVISION)),build/chest/final.odb)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) --record --out build/signoff/$(SIGNOFF_NAME) \
		|| { echo "$(SIGNOFF_NAME): record run failed, release run not started"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) --release --out build/signoff/$(SIGNOFF_NAME)-release

# own checks of what the sign-off command does not measure
CHECKS_BUILD ?= build/checks
SCAN_DATABASE ?= $(BUILD)/stitch.odb
SCAN_ORDER = $(if $(wildcard flow/scan_chains.txt),flow/scan_chains.txt,$(BUILD)/scan_chains.txt)

checks: reset-check
	$(MAKE) scan-check SCAN_DATABASE=$(BUILD)/final.odb
	$(MAKE) layout-check
	$(MAKE) clock-check

# scan shift through every chain
scan-check: $(if $(filter test,$(MAKECMDGOALS)),$(BUILD)/stitch.odb)
	checks/scan_shift.sh --database $(SCAN_DATABASE) --chains $(SCAN_ORDER) --build $(CHECKS_BUILD)/scan_shift

# no unknown control output after reset
reset-check:
	checks/reset_state.sh --build $(CHECKS_BUILD)/reset_state

# floorplan, utilization, SLVT share, pins and chains of the routed design
layout-check:
	$(CHEST_ENV) CHEST_DATABASE=final CHEST_SCAN_ORDER=$(abspath $(SCAN_ORDER)) CHEST_PINS=$(abspath flow/pins.txt) \
		CHEST_PINS_SOUTH_OFFSET=$(SOUTH_BAND) $(OPENROAD) -exit -no_init -no_splash flow/check_placed.tcl

# skew and insertion delay at the port registers and the srams
clock-check:
	$(CHEST_ENV) $(OPENROAD) -exit -no_init -no_splash checks/clock_arrival.tcl

# each own check on a bad input, where it must fail, and for the reason given
CHEST_PLACED_CHECK = $(OPENROAD) -exit -no_init -no_splash flow/check_placed.tcl
CHEST_PLACED_ENV = $(CHEST_ENV) CHEST_DATABASE=final CHEST_SCAN_ORDER=$(abspath $(SCAN_ORDER))
CHEST_WRONG_BAND = $(if $(filter B,$(REVISION)),0,8.10)

comma = ,

# $(1) log name, $(2) command, $(3) text that the failure must print
define expect_failure
	mkdir -p $(CHECKS_BUILD)
	! $(2) > $(CHECKS_BUILD)/$(1).log 2>&1
	grep -q -- '$(3)' $(CHECKS_BUILD)/$(1).log || { tail -20 $(CHECKS_BUILD)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	echo "$(1): failed as it must"
endef

# stages remade on a change of their inputs' content, and only then, on a stand-in build
stamps-check:
	tests/make_stamps.sh --build $(CHECKS_BUILD)/make_stamps

# the ECO's repair routes on the flow's small example design
eco-repair-check:
	tests/eco_repair.sh --build $(CHECKS_BUILD)/eco_repair

checks-fail:
	$(call expect_failure,stamps_eco_by_date,tests/make_stamps.sh --build $(CHECKS_BUILD)/make_stamps_by_date --patch tests/cases/stamps_eco_by_date.patch,fresh checkout$(comma) nothing planned: expected \[\]$(comma) got \[chest:eco)
	$(call expect_failure,scan_broken_link,checks/scan_shift.sh --database $(SCAN_DATABASE) --chains $(SCAN_ORDER) --build $(CHECKS_BUILD)/scan_shift_broken --edit tests/cases/scan_broken_link.tcl,FAIL chain 3:)
	$(call expect_failure,reset_eq_valid,checks/reset_state.sh --build $(CHECKS_BUILD)/reset_state_eq_valid --patch tests/cases/reset_eq_valid.patch,FAIL cycle 10: eq_valid)
	$(call expect_failure,pins_swapped,$(CHEST_PLACED_ENV) CHEST_PINS=$(abspath tests/cases/pins_swapped.txt) CHEST_PINS_SOUTH_OFFSET=$(SOUTH_BAND) $(CHEST_PLACED_CHECK),FAIL rx0_tdata\[3\] at)
	$(call expect_failure,south_band_wrong,$(CHEST_PLACED_ENV) CHEST_PINS=$(abspath flow/pins.txt) CHEST_PINS_SOUTH_OFFSET=$(CHEST_WRONG_BAND) $(CHEST_PLACED_CHECK),FAIL ring_in_valid at)
	$(call expect_failure,west_arm_crowded,$(CHEST_PLACED_ENV) CHEST_PINS=$(abspath flow/pins.txt) CHEST_PINS_SOUTH_OFFSET=$(SOUTH_BAND) CHEST_PLACED_EDIT=$(abspath tests/cases/placed_west_arm_crowded.tcl) $(CHEST_PLACED_CHECK),FAIL west arm utilization)
	sed -f tests/cases/scan_order_swap.sed $(SCAN_ORDER) > $(CHECKS_BUILD)/scan_chains_swapped.txt
	$(call expect_failure,scan_order_swapped,$(CHEST_ENV) CHEST_DATABASE=final CHEST_SCAN_ORDER=$(abspath $(CHECKS_BUILD)/scan_chains_swapped.txt) CHEST_PINS=$(abspath flow/pins.txt) CHEST_PINS_SOUTH_OFFSET=$(SOUTH_BAND) $(CHEST_PLACED_CHECK),FAIL chain 0 in the netlist differs)
	$(call expect_failure,clock_sram_on_root,$(CHEST_ENV) CHEST_CLOCK_EDIT=$(abspath tests/cases/clock_sram_on_root.tcl) $(OPENROAD) -exit -no_init -no_splash checks/clock_arrival.tcl,u_macro/clk at ss is .* off the register mean$(comma) over 50 ps)
	$(call expect_failure,eco_opens_wire_removed,$(CHEST_ENV) CHEST_OPENS_DB=$(abspath $(BUILD))/final.odb CHEST_OPENS_REPORT=$(abspath $(CHECKS_BUILD))/eco_opens_wire_removed.rpt CHEST_OPENS_EDIT=$(abspath tests/cases/opens_wire_removed.tcl) $(OPENROAD) -exit -no_init -no_splash flow/eco.tcl,signal nets open)
	sed -f tests/cases/eco_repair_held_kept.sed flow/eco.tcl > $(CHECKS_BUILD)/eco_held_kept.tcl
	$(call expect_failure,eco_repair_held_kept,tests/eco_repair.sh --build $(CHECKS_BUILD)/eco_repair --eco $(abspath $(CHECKS_BUILD)/eco_held_kept.tcl),signal nets still held)
	$(MAKE) views-check-fail

include eco/eco.mk
