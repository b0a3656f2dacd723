BUILD ?= build/chest
SIGNOFF_CONFIG = signoff/chest.toml
PYTHON ?= python3

include flow/flow.mk

.PHONY: test function cases cases-check early placed-check signoff

# what CI runs
test: cases-check function early placed-check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# test vectors from the reference model
cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

# flow through global placement and scan stitching, held to the constraints and the floorplan
early: $(BUILD)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch.odb --out build/signoff/early

placed-check: $(BUILD)/stitch.odb
	$(CHEST_ENV) CHEST_DATABASE=stitch $(OPENROAD) -exit -no_init -no_splash $(CHEST_FLOW)/check_placed.tcl

signoff: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/chest
