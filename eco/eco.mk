# ECO 1, the finer stop threshold: the released sources with the patches of eco/threshold/ in a copy,
# its netlist with the released synthesis settings, and its function checks

ECO1_COPY ?= build/eco1
ECO1_BUILD ?= build/chest-eco1
ECO1_PATCHES = eco/threshold/rtl.patch eco/threshold/model.patch eco/threshold/tb.patch
ECO1_CASES = eco/threshold/cases
ECO1_CONFIG = signoff/chest-eco1.toml

.PHONY: eco1-copy eco1-cases eco1-cases-check eco1-synth eco1-function eco1-mutants-select eco1-checks-fail

# copy $(1): the released rtl, model, tb and tests with the ECO's patches and any patches $(2), the
# ECO's committed vectors, and a design.json that names them. The copy is made aside and replaces $(1) only when its content
# differs, so that its files keep their dates and a content stamp reads them unchanged
define eco1_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl model tb tests $(1).new/
	for patch in $(ECO1_PATCHES) $(2); do patch -d $(1).new -p1 --batch --forward --quiet < $$patch || exit 1; done
	$(if $(wildcard $(ECO1_CASES)/*.hex),cp $(ECO1_CASES)/*.hex $(1).new/tests/cases/)
	sed 's|build/eco1/|$(1)/|g' eco/threshold/design.json > $(1).new/design.json
	find $(1).new -name __pycache__ -prune -exec rm -rf {} +
	if [ -d $(1) ] && diff -r -q -x __pycache__ $(1) $(1).new > /dev/null; then rm -rf $(1).new; else rm -rf $(1) && mv $(1).new $(1); fi
endef

# the copy's vectors against its generator, and the released runs' against the released vectors
eco1-copy:
	$(call eco1_copy,$(ECO1_COPY))
	$(PYTHON) $(ECO1_COPY)/model/generate_cases.py --check
	$(PYTHON) eco/threshold/compare_released.py tests/cases $(ECO1_COPY)/tests/cases

eco1-cases-check: eco1-copy

# rewrite the ECO's vectors: the patched generator's files that differ from the released ones
eco1-cases:
	$(call eco1_copy,$(ECO1_COPY))
	$(PYTHON) $(ECO1_COPY)/model/generate_cases.py
	rm -f $(ECO1_CASES)/*.hex
	mkdir -p $(ECO1_CASES)
	for file in $(ECO1_COPY)/tests/cases/*.hex; do cmp -s $$file tests/cases/$${file##*/} || cp $$file $(ECO1_CASES)/; done

# the equivalence reference of both ECO levels in $(ECO1_BUILD)/synth.v, made by the released synthesis
# from the patched RTL and remade when the content of that RTL changes. No rule here names the
# netlist itself, since the make below, which reads this file too, has its own
eco1-synth: eco1-copy
	$(MAKE) synth REVISION=A BUILD=$(ECO1_BUILD) RTL_DIR=$(ECO1_COPY)/rtl NUM_CORES=$(CORES_A)

# what CI runs of the ECO levels, on the patched copy; revision B's level has the same sources
eco1-function: eco1-copy
	$(SIGNOFF_CI_RUN) $(ECO1_CONFIG) -D copy=$(ECO1_COPY) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

test: eco1-function

# the default draw puts no mutant in the saturated stop level of chest_select.sv, and seed 133 draws a
# bit of its saturation condition (a_magnitude[22] stuck at 0) among the 30 over all modules
eco1-mutants-select: eco1-copy
	$(SIGNOFF_CI_RUN) $(ECO1_CONFIG) -D copy=$(ECO1_COPY) --only mutants --seed 133 --out build/signoff/eco1_mutants_select

# each check of the ECO's function on its bad input: stop levels without the saturation (on every load,
# or on that from the untouched blocks), without bits 7:6, saturated on one bit alone (on every load, or
# on that from the lower touched block or the untouched blocks) or with one bit held on the selections
# from one source must fail the bench run threshold, and vectors that disagree with the generator or with
# the released estimates must fail their checks
ECO1_CHECKS = $(CHECKS_BUILD)/eco1
ECO1_BENCH_FAULTS = level_unsaturated level_bits_dropped level_bit23_alone level_bit22_alone \
	lower_block_bit23_alone lower_block_bit22_alone lower_block_bit6_high upper_block_bit7_low \
	untouched_bit23_alone untouched_bit22_alone untouched_bit7_high untouched_unsaturated

# $(1) the bad input's name, a patch of the copy's RTL in $(ECO1_CASES)
define eco1_bench_fault
	mkdir -p $(ECO1_CHECKS)
	$(call eco1_copy,$(ECO1_CHECKS)/$(1),$(ECO1_CASES)/$(1).patch)
	$(call expect_failure,eco1_$(1),$(SIGNOFF_CI_RUN) $(ECO1_CONFIG) -D copy=$(ECO1_CHECKS)/$(1) --only bench --out build/signoff/eco1_$(1),fail run/test=threshold: BENCH FAIL)

endef

eco1-checks-fail:
	$(foreach fault,$(ECO1_BENCH_FAULTS),$(call eco1_bench_fault,$(fault)))
	mkdir -p $(ECO1_CHECKS)
	$(call eco1_copy,$(ECO1_CHECKS)/case_changed,)
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(ECO1_CHECKS)/case_changed/tests/cases/threshold_eq.hex
	$(call expect_failure,eco1_case_changed,$(PYTHON) $(ECO1_CHECKS)/case_changed/model/generate_cases.py --check,threshold_eq.hex: differs from line 100)
	cp tests/cases/lags_settings.hex $(ECO1_CHECKS)/case_changed/tests/cases/
	$(call expect_failure,eco1_threshold_released,$(PYTHON) eco/threshold/compare_released.py tests/cases $(ECO1_CHECKS)/case_changed/tests/cases,lags_settings.hex: word 0)
