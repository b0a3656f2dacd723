BUILD ?= build/chest
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= python3
RTL_DIR ?= rtl

CHEST_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHEST_ORFS_BUILD = $(BUILD)/orfs
CHEST_ORFS_RESULTS = $(CHEST_ORFS_BUILD)/results/asap7/chest/base

# DFFHQx4 has no scan twin, so yosys must map to DFFHQN*; the platform overwrites this list unless
# it is given on make's command line
CHEST_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CHEST_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CHEST_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(CHEST_ORFS_BUILD)) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(CHEST_DONT_USE)"

CHEST_ENV = env CHEST_BUILD=$(abspath $(BUILD)) CHEST_FLOW=$(abspath $(CHEST_FLOW)) \
	CHEST_CONSTRAINTS=$(abspath $(CHEST_FLOW)/../constraints) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)

# run one stage, its log in BUILD/logs
define chest_stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(CHEST_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/$(1).tcl \
		> $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
	grep -E '^(global placement|repair|scan chain|scan flops|notch)' $(BUILD)/logs/$(1).log || true
endef

CHEST_COMMON = $(CHEST_FLOW)/setup.tcl
CHEST_TIMING = $(CHEST_COMMON) $(CHEST_FLOW)/read_constraints.tcl $(CHEST_FLOW)/../constraints/chest_flow.sdc

.PHONY: synth floorplan place flow-check clean

synth: $(BUILD)/synth.v

# the netlist takes the time at which synthesis started, so that an RTL edit made meanwhile is seen
$(BUILD)/synth.v: $(wildcard $(RTL_DIR)/*.sv) $(CHEST_FLOW)/config.mk $(CHEST_FLOW)/synth_keep.tcl
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	touch $(BUILD)/synth.start
	$(CHEST_ORFS) synth > $(BUILD)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/logs/synth.log; exit 1; }
	cp $(CHEST_ORFS_BUILD)/reports/asap7/chest/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(CHEST_ORFS_RESULTS)/1_2_yosys.v $@
	touch -r $(BUILD)/synth.start $@

floorplan: $(BUILD)/pdn.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(CHEST_FLOW)/floorplan.tcl $(CHEST_COMMON)
	$(call chest_stage,floorplan)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(CHEST_FLOW)/scan_swap.tcl $(CHEST_COMMON)
	$(call chest_stage,scan_swap)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(CHEST_FLOW)/pdn.tcl $(CHEST_COMMON)
	$(call chest_stage,pdn)

place: $(BUILD)/place.odb $(BUILD)/place.png

$(BUILD)/global.odb: $(BUILD)/pdn.odb $(CHEST_FLOW)/global_place.tcl $(CHEST_TIMING)
	$(call chest_stage,global_place)

# stitching edits the netlist, and repair_design crashed (dbModITerm::getParent) when it ran in the
# same session afterwards, so the repair starts from the saved database
$(BUILD)/stitch.odb: $(BUILD)/global.odb $(CHEST_FLOW)/scan_stitch.tcl $(CHEST_TIMING)
	$(call chest_stage,scan_stitch)

$(BUILD)/place.odb: $(BUILD)/stitch.odb $(CHEST_FLOW)/place.tcl $(CHEST_TIMING)
	$(call chest_stage,place)

$(BUILD)/place.png: $(BUILD)/place.odb $(CHEST_FLOW)/picture.py
	$(CHEST_ENV) $(KLAYOUT_PYTHON) $(CHEST_FLOW)/picture.py

flow-check: $(BUILD)/place.odb $(CHEST_FLOW)/check_placed.tcl
	$(CHEST_ENV) $(OPENROAD) -exit -no_init -no_splash $(CHEST_FLOW)/check_placed.tcl

clean:
	rm -rf $(BUILD)
