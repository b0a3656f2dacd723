# revision A, or B with its south band ceded (REVISION=B), each in its own build folder; B's pins
# on the south edge move up by the band
REVISION ?= A
ifeq ($(REVISION),B)
BUILD ?= build/chest-b
SOUTH_BAND = 8.10
else
BUILD ?= build/chest
SOUTH_BAND = 0
endif
NUM_CORES ?= 8

# the ECO routes only the nets that it changed, holding every other wire; CHEST_ECO_ROUTE=die routes
# the whole die again, as the router does by itself. Revision B takes the whole-die route by default:
# in run r15 its nets route left two nets open that the router had reported clean, and its repair
# rounds could not route the nets of the router's markers
ifeq ($(REVISION),B)
CHEST_ECO_ROUTE ?= die
else
CHEST_ECO_ROUTE ?= nets
endif

# revision A's thread count, with which its netlist is made also when revision B asks for it
CORES_A ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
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

# Each stage has a stamp in BUILD/stamps with its settings and the text of every file that it reads.
# A stamp is rewritten only when that changes, so a checkout that dates every file anew remakes nothing.
CHEST_STAMPS = $(BUILD)/stamps
CHEST_STAMP = $(CHEST_FLOW)/stamp.sh$(if $(STAMPS_ACCEPT), --accept)

CHEST_ENV = env CHEST_REVISION=$(REVISION) CHEST_BUILD=$(abspath $(BUILD)) CHEST_FLOW=$(abspath $(CHEST_FLOW)) \
	CHEST_CONSTRAINTS=$(abspath $(CHEST_FLOW)/../constraints) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	CHEST_ECO_ROUTE=$(CHEST_ECO_ROUTE)

# run stage $(1), its log in BUILD/logs, by script $(2) (the stage's name by default) with settings $(3)
define chest_stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(CHEST_STAMPS)/$(1).sha $(CHEST_STAMPS)/$(1).built
	$(CHEST_ENV) CHEST_STAGE=$(1) $(3) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/$(or $(2),$(1)).tcl \
		> $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
	grep -E '^(global placement|repair|scan chain|scan flops|notch)' $(BUILD)/logs/$(1).log || true
endef

# every sdc file sources the sign-off command's helper procedures
CHEST_SIGNOFF_SDC ?= /opt/signoff/sdc.tcl
CHEST_COMMON = $(CHEST_FLOW)/setup.tcl
CHEST_TIMING = $(CHEST_COMMON) $(CHEST_FLOW)/read_constraints.tcl $(CHEST_FLOW)/../constraints/chest_flow.sdc $(CHEST_SIGNOFF_SDC)

.PHONY: synth floorplan place route gds pins flow-check clean stamps-accept FORCE

synth: $(BUILD)/synth.v

ifeq ($(REVISION),B)
# revision B takes revision A's netlist as it stands and is remade only when its content changes;
# A's own make decides whether A's netlist is up to date
CHEST_NETLIST_A = build/chest/synth.v

$(CHEST_NETLIST_A): FORCE
	$(MAKE) synth REVISION=A BUILD=build/chest NUM_CORES=$(CORES_A) STAMPS_ACCEPT=

$(CHEST_STAMPS)/synth.sha: $(CHEST_NETLIST_A)

# B's sign-off holds it to A's final layout
build/chest/final.odb: FORCE
	$(MAKE) route REVISION=A BUILD=build/chest NUM_CORES=$(CORES_A) STAMPS_ACCEPT=

$(BUILD)/synth.v: $(CHEST_STAMPS)/synth.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(CHEST_STAMPS)/synth.sha $(CHEST_STAMPS)/synth.built
	cp $(CHEST_NETLIST_A) $@
else
$(CHEST_STAMPS)/synth.sha: $(sort $(wildcard $(RTL_DIR)/*.sv)) $(CHEST_FLOW)/config.mk $(CHEST_FLOW)/synth_keep.tcl
$(CHEST_STAMPS)/synth.sha: private CHEST_SETTINGS = 'DONT_USE_CELLS=$(CHEST_DONT_USE)'

# the ORFS make follows dates and knows neither synth_keep.tcl nor the dont-use list, so its
# synthesis results are cleared before every run
$(BUILD)/synth.v: $(CHEST_STAMPS)/synth.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(CHEST_STAMPS)/synth.sha $(CHEST_STAMPS)/synth.built
	$(CHEST_ORFS) clean_synth > $(BUILD)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/logs/synth.log; exit 1; }
	$(CHEST_ORFS) synth >> $(BUILD)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/logs/synth.log; exit 1; }
	cp $(CHEST_ORFS_BUILD)/reports/asap7/chest/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(CHEST_ORFS_RESULTS)/1_2_yosys.v $@
endif

floorplan: $(BUILD)/pdn.odb

# revision B places its pins from the committed pin order, or from CHEST_PINS
CHEST_PINS_B = $(if $(filter B,$(REVISION)),$(or $(CHEST_PINS),$(CHEST_FLOW)/pins.txt))

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(CHEST_STAMPS)/floorplan.sha
	$(call chest_stage,floorplan)
$(CHEST_STAMPS)/floorplan.sha: $(CHEST_FLOW)/floorplan.tcl $(CHEST_COMMON) $(CHEST_PINS_B)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(CHEST_STAMPS)/scan_swap.sha
	$(call chest_stage,scan_swap)
$(CHEST_STAMPS)/scan_swap.sha: $(CHEST_FLOW)/scan_swap.tcl $(CHEST_COMMON)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(CHEST_STAMPS)/pdn.sha
	$(call chest_stage,pdn)
$(CHEST_STAMPS)/pdn.sha: $(CHEST_FLOW)/pdn.tcl $(CHEST_COMMON)

place: $(BUILD)/place.odb $(BUILD)/place.png

$(BUILD)/global.odb: $(BUILD)/pdn.odb $(CHEST_STAMPS)/global_place.sha
	$(call chest_stage,global_place)
$(CHEST_STAMPS)/global_place.sha: $(CHEST_FLOW)/global_place.tcl $(CHEST_TIMING)

# stitching edits the netlist, and repair_design crashed (dbModITerm::getParent) when it ran in the
# same session afterwards, so the repair starts from the saved database
$(BUILD)/stitch.odb: $(BUILD)/global.odb $(CHEST_STAMPS)/scan_stitch.sha
	$(call chest_stage,scan_stitch)
$(CHEST_STAMPS)/scan_stitch.sha: $(CHEST_FLOW)/scan_stitch.tcl $(CHEST_TIMING) $(wildcard $(CHEST_FLOW)/scan_chains.txt)

$(BUILD)/place.odb: $(BUILD)/stitch.odb $(CHEST_STAMPS)/place.sha
	$(call chest_stage,place)
$(CHEST_STAMPS)/place.sha: $(CHEST_FLOW)/place.tcl $(CHEST_FLOW)/mirror.tcl $(CHEST_TIMING)

$(BUILD)/place.png: $(BUILD)/place.odb $(CHEST_STAMPS)/place_picture.sha
	cp $(CHEST_STAMPS)/place_picture.sha $(CHEST_STAMPS)/place_picture.built
	$(CHEST_ENV) $(KLAYOUT_PYTHON) $(CHEST_FLOW)/picture.py

route: $(BUILD)/final.gds $(BUILD)/final.png

$(BUILD)/clock_tree.odb: $(BUILD)/place.odb $(CHEST_STAMPS)/clock_tree.sha
	$(call chest_stage,clock_tree)
$(CHEST_STAMPS)/clock_tree.sha: $(CHEST_FLOW)/clock_tree.tcl $(CHEST_TIMING)

$(BUILD)/cts.odb: $(BUILD)/clock_tree.odb $(CHEST_STAMPS)/cts.sha
	$(call chest_stage,cts)
$(CHEST_STAMPS)/cts.sha: $(CHEST_FLOW)/cts.tcl $(CHEST_FLOW)/mirror.tcl $(CHEST_TIMING)

# the setup repair of a later round can stop with signal 11 (revision B, run r14); the stage then
# runs again with its later rounds repairing setup by sizing alone, the first attempt's log kept
$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(CHEST_STAMPS)/global_route.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	cp $(CHEST_STAMPS)/global_route.sha $(CHEST_STAMPS)/global_route.built
	$(CHEST_ENV) CHEST_STAGE=global_route $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
		$(CHEST_FLOW)/global_route.tcl > $(BUILD)/logs/global_route.log 2>&1 || { \
		grep -q 'Signal 11 received' $(BUILD)/logs/global_route.log || { tail -40 $(BUILD)/logs/global_route.log; exit 1; }; \
		mv $(BUILD)/logs/global_route.log $(BUILD)/logs/global_route_signal_11.log; \
		echo "global route: signal 11, run again with later rounds by sizing alone"; \
		$(CHEST_ENV) CHEST_STAGE=global_route CHEST_GR_LATER_SIZING=1 $(OPENROAD) -exit -no_init -no_splash \
			-threads $(NUM_CORES) $(CHEST_FLOW)/global_route.tcl > $(BUILD)/logs/global_route.log 2>&1 || { \
			tail -40 $(BUILD)/logs/global_route.log; exit 1; }; }
	grep -E '^(repair)' $(BUILD)/logs/global_route.log || true
$(CHEST_STAMPS)/global_route.sha: $(CHEST_FLOW)/global_route.tcl $(CHEST_TIMING)

$(BUILD)/route.odb: $(BUILD)/global_route.odb $(CHEST_STAMPS)/detail_route.sha
	$(call chest_stage,detail_route)
$(CHEST_STAMPS)/detail_route.sha: $(CHEST_FLOW)/detail_route.tcl $(CHEST_COMMON)

# the last violations are repaired on the routed database, with extracted wires
$(BUILD)/route.spef: $(BUILD)/route.odb $(CHEST_STAMPS)/extract.sha
	$(call chest_stage,extract)
$(CHEST_STAMPS)/extract.sha: $(CHEST_FLOW)/extract.tcl $(CHEST_COMMON)

# a round with nothing to repair copies its database, whose date the copy keeps
$(BUILD)/eco.odb: $(BUILD)/route.spef $(CHEST_STAMPS)/eco.sha
	$(call chest_stage,eco)
	touch $@
$(CHEST_STAMPS)/eco.sha: $(CHEST_FLOW)/eco.tcl $(CHEST_TIMING)
$(CHEST_STAMPS)/eco.sha: private CHEST_SETTINGS = $(if $(filter-out nets,$(CHEST_ECO_ROUTE)),ECO_ROUTE=$(CHEST_ECO_ROUTE))

# the first round's own buffers have no parasitics until they are routed, so a second round repairs
# what its extracted wires show
$(BUILD)/eco.spef: $(BUILD)/eco.odb $(CHEST_STAMPS)/eco_extract.sha
	$(call chest_stage,eco_extract,extract,CHEST_EXTRACT=eco)
$(CHEST_STAMPS)/eco_extract.sha: $(CHEST_FLOW)/extract.tcl $(CHEST_COMMON)

$(BUILD)/eco2.odb: $(BUILD)/eco.spef $(CHEST_STAMPS)/eco2.sha
	$(call chest_stage,eco2,eco,CHEST_ECO_SOURCE=eco CHEST_ECO_TARGET=eco2)
	touch $@
$(CHEST_STAMPS)/eco2.sha: $(CHEST_FLOW)/eco.tcl $(CHEST_TIMING)
$(CHEST_STAMPS)/eco2.sha: private CHEST_SETTINGS = $(if $(filter-out nets,$(CHEST_ECO_ROUTE)),ECO_ROUTE=$(CHEST_ECO_ROUTE))

$(BUILD)/final.odb: $(BUILD)/eco2.odb $(CHEST_STAMPS)/final.sha
	$(call chest_stage,final)
$(CHEST_STAMPS)/final.sha: $(CHEST_FLOW)/final.tcl $(CHEST_TIMING)

# the layout is streamed with the platform's layer map, cells kept as instances; the srams have no
# layout and stay empty. Wires are read as joined paths, because the DEF reader otherwise drops the
# router's 3 nm end segments (eight wires went missing in run r05)
CHEST_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHEST_LEFS = $(CHEST_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(CHEST_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32,$(CHEST_PLATFORM)/lef/$(macro).lef)
CHEST_GDS = $(foreach flavor,R L SL,$(CHEST_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

gds: $(BUILD)/final.gds

# the LEF paths in the technology file are relative to the build folder as klayout sees it, which is
# the physical folder when build/ is a link
$(BUILD)/klayout.lyt: $(CHEST_STAMPS)/klayout_tech.sha
	cp $(CHEST_STAMPS)/klayout_tech.sha $(CHEST_STAMPS)/klayout_tech.built
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CHEST_PLATFORM)/KLayout/asap7.lyt \
		--output $@ --lef-files $(CHEST_LEFS) --reference-dir $(realpath $(BUILD))
	sed -i 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $@
$(CHEST_STAMPS)/klayout_tech.sha: $(CHEST_STAMPS)/klayout_tools.sha
$(CHEST_STAMPS)/klayout_tech.sha: private CHEST_SETTINGS = reference=$(realpath $(BUILD))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt $(CHEST_STAMPS)/gds.sha
	cp $(CHEST_STAMPS)/gds.sha $(CHEST_STAMPS)/gds.built
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=chest -rd in_def=final.def \
		-rd in_files="$(CHEST_GDS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
$(CHEST_STAMPS)/gds.sha: $(CHEST_STAMPS)/klayout_tools.sha

$(BUILD)/final.png: $(BUILD)/final.odb $(CHEST_STAMPS)/final_picture.sha
	cp $(CHEST_STAMPS)/final_picture.sha $(CHEST_STAMPS)/final_picture.built
	$(CHEST_ENV) CHEST_DEF=final $(KLAYOUT_PYTHON) $(CHEST_FLOW)/picture.py
$(CHEST_STAMPS)/place_picture.sha $(CHEST_STAMPS)/final_picture.sha: $(CHEST_FLOW)/picture.py $(CHEST_STAMPS)/klayout_tools.sha

# the pin order that both revisions keep, from the placed database
pins:
	$(CHEST_ENV) $(OPENROAD) -exit -no_init -no_splash $(CHEST_FLOW)/write_pins.tcl

CHECK_DATABASE ?= place
flow-check: $(BUILD)/$(CHECK_DATABASE).odb $(CHEST_FLOW)/check_placed.tcl
	$(CHEST_ENV) CHEST_DATABASE=$(CHECK_DATABASE) CHEST_PINS_SOUTH_OFFSET=$(SOUTH_BAND) $(if $(wildcard $(CHEST_FLOW)/scan_chains.txt),CHEST_SCAN_ORDER=$(abspath $(CHEST_FLOW)/scan_chains.txt)) \
		$(if $(wildcard $(CHEST_FLOW)/pins.txt),CHEST_PINS=$(abspath $(CHEST_FLOW)/pins.txt)) $(OPENROAD) -exit -no_init -no_splash $(CHEST_FLOW)/check_placed.tcl

clean:
	rm -rf $(BUILD)

# the tools, the platform and the settings that every stage shares
$(CHEST_STAMPS)/tools.sha: FORCE
	+@openroad=$$($(OPENROAD) -version) && yosys=$$($(YOSYS) -V) && \
	$(CHEST_STAMP) $@ "openroad $$openroad" "yosys $$yosys" REVISION=$(REVISION) SOUTH_BAND=$(SOUTH_BAND) NUM_CORES=$(NUM_CORES) \
		FLOW_HOME=$(FLOW_HOME) -- $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util $(CHEST_PLATFORM)

$(CHEST_STAMPS)/klayout_tools.sha: FORCE
	+@klayout=$$($(KLAYOUT) -v) && module=$$($(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)') && \
	$(CHEST_STAMP) $@ "klayout $$klayout" "klayout module $$module"

# a stage's stamp holds the shared stamp, the files given as its prerequisites and its own settings;
# it is made under make -n too, so that a dry run tells what a changed input remakes
$(CHEST_STAMPS)/%.sha: $(CHEST_STAMPS)/tools.sha FORCE
	+@$(CHEST_STAMP) $@ $(CHEST_SETTINGS) -- $(filter-out FORCE,$^)

FORCE:

# the present results count as made from the present sources, after an edit known to change no
# result or on a build made before the stamps; a missing result is still listed as to be made
stamps-accept:
	$(MAKE) -n place route views STAMPS_ACCEPT=yes

include $(CHEST_FLOW)/views.mk
