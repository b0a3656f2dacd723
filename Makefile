PYTHON ?= python3

include flow/flow.mk

SIGNOFF_CONFIG = signoff/chest.toml
SIGNOFF_NAME = $(notdir $(BUILD))
SIGNOFF_VARIANT = -D build=$(BUILD) -D design=$(SIGNOFF_NAME)

.PHONY: test function cases cases-check early placed-check checks checks-fail signoff signoff-run
.PHONY: scan-check reset-check layout-check clock-check

# what CI runs: the flow through global placement and scan stitching, then the early sign-off
test: cases-check function reset-check early placed-check scan-check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# test vectors from the reference model
cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

# flow through global placement and stitching, held to the constraints and to the floorplan and
# scan targets
early: $(BUILD)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch.odb --out build/signoff/early

placed-check:
	$(MAKE) flow-check CHECK_DATABASE=stitch

# the whole design from a clean checkout to GDS, the sign-off command, the own checks and the
# hand-off views, read back; a failing step does not keep the later ones from running
signoff: route
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

signoff-run: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARIANT) --out build/signoff/$(SIGNOFF_NAME)

# own checks of what the sign-off command does not measure
CHECKS_BUILD ?= build/checks
SCAN_DATABASE ?= $(BUILD)/stitch.odb
SCAN_ORDER = $(if $(wildcard flow/scan_chains.txt),flow/scan_chains.txt,$(BUILD)/scan_chains.txt)

checks: reset-check
	$(MAKE) scan-check SCAN_DATABASE=$(BUILD)/final.odb
	$(MAKE) layout-check
	$(MAKE) clock-check

# scan shift through every chain
scan-check:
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

# each own check on a bad input, where it must fail
checks-fail:
	! checks/scan_shift.sh --database $(SCAN_DATABASE) --chains $(SCAN_ORDER) --build $(CHECKS_BUILD)/scan_shift_broken --edit tests/cases/scan_broken_link.tcl
	! checks/reset_state.sh --build $(CHECKS_BUILD)/reset_state_eq_valid --patch tests/cases/reset_eq_valid.patch
	! $(CHEST_ENV) CHEST_DATABASE=final CHEST_SCAN_ORDER=$(abspath $(SCAN_ORDER)) CHEST_PINS=$(abspath tests/cases/pins_swapped.txt) \
		$(OPENROAD) -exit -no_init -no_splash flow/check_placed.tcl
	! $(CHEST_ENV) CHEST_CLOCK_EDIT=$(abspath tests/cases/clock_sram_on_root.tcl) $(OPENROAD) -exit -no_init -no_splash checks/clock_arrival.tcl
	$(MAKE) views-check-fail
