BUILD ?= build/chest
SIGNOFF_CONFIG = signoff/chest.toml
PYTHON ?= python3

include flow/flow.mk

.PHONY: test function cases cases-check early placed-check

# what CI runs
test: cases-check function early placed-check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# test vectors from the reference model
cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

# flow through placement, held to the constraints and to the floorplan and scan targets
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out build/signoff/early

placed-check: flow-check
