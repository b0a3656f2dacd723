# ECO 1 on a revision's released layout: the released build's final.odb and final.spef in
# ECO1_RELEASED, the edited layout in ECO1_LAYOUT
ifeq ($(REVISION),B)
ECO1_RELEASED ?= build/chest-b
ECO1_LAYOUT ?= build/chest-b-eco1
else
ECO1_RELEASED ?= build/chest
ECO1_LAYOUT ?= build/chest-eco1
endif
ECO1_RTL ?= build/eco1/rtl/chest_select.sv

.PHONY: eco1 eco1-equiv eco1-equiv-fail eco1-level eco1-signoff-run eco1-checks eco1-reset-check eco1-views eco1-abstract eco1-abstract-fail
.PHONY: eco1-constraints eco1-constraints-fail eco1-guides eco1-guides-fail

# The final stage and the GDS of the ECO build are the released flow's own rules, called on the ECO
# build with its routed database taken as made; the ECO's rules stand back there, since the
# released final stage reads eco2.odb, which is also the name of the ECO's result
ifeq ($(filter %-eco1,$(BUILD)),)
ECO1_ENV = $(CHEST_ENV) CHEST_BUILD=$(abspath $(ECO1_LAYOUT)) CHEST_ECO1_START=$(abspath $(ECO1_RELEASED))/final.odb \
	CHEST_ECO1_SPEF=$(abspath $(ECO1_RELEASED))/final.spef

eco1: $(ECO1_LAYOUT)/final.gds $(ECO1_LAYOUT)/eco1.png

$(ECO1_RELEASED)/final.spef: $(ECO1_RELEASED)/final.odb ;

# The edit holds the routers' lock for its whole session: its route and the router's check, each in a
# session beside the edit's own, reached 17.7 GB together, too much beside another revision's route
$(ECO1_LAYOUT)/eco2.odb: $(ECO1_RELEASED)/final.odb $(ECO1_RELEASED)/final.spef $(CHEST_FLOW)/eco1.tcl $(CHEST_FLOW)/eco.tcl \
		$(CHEST_TIMING)
	mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	rm -f $(ECO1_LAYOUT)/final.*
	$(ECO1_ENV) CHEST_STAGE=eco1 $(CHEST_FLOW)/route_lock.sh $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
		$(CHEST_FLOW)/eco1.tcl > $(ECO1_LAYOUT)/logs/eco1.log 2>&1 || { tail -40 $(ECO1_LAYOUT)/logs/eco1.log; exit 1; }
	cat $(ECO1_LAYOUT)/reports/eco1_edit.rpt

$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT)/eco2.odb $(CHEST_FLOW)/final.tcl
	$(ECO1_ENV) CHEST_STAGE=final $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/final.tcl \
		> $(ECO1_LAYOUT)/logs/final.log 2>&1 || { tail -40 $(ECO1_LAYOUT)/logs/final.log; exit 1; }

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb
	rm -f $@
	$(MAKE) gds REVISION=$(REVISION) BUILD=$(ECO1_LAYOUT) NUM_CORES=$(NUM_CORES) -o $(ECO1_LAYOUT)/final.odb

# the layout with the edited cells marked: added ones filled, rewired ones framed
$(ECO1_LAYOUT)/eco1.png: $(ECO1_LAYOUT)/final.odb $(CHEST_FLOW)/eco1_picture.py
	$(ECO1_ENV) $(KLAYOUT_PYTHON) $(CHEST_FLOW)/eco1_picture.py

# the edited netlist's next state of selected_level against the patched RTL, and the same check on
# bad inputs: the released netlist, and the edit with bit 5's saturation taken out
eco1-equiv: $(ECO1_LAYOUT)/final.odb
	$(PYTHON) checks/select_equiv.py --netlist $(ECO1_LAYOUT)/final.v --rtl $(ECO1_RTL) \
		--build $(CHECKS_BUILD)/select_equiv_$(notdir $(ECO1_LAYOUT))

eco1-equiv-fail: $(ECO1_LAYOUT)/final.odb
	$(call expect_failure,select_equiv_released,$(PYTHON) checks/select_equiv.py --netlist $(ECO1_RELEASED)/final.v \
		--rtl $(ECO1_RTL) --build $(CHECKS_BUILD)/select_equiv_released,FAIL the netlist)
	$(call expect_failure,select_equiv_saturation_dropped,$(PYTHON) checks/select_equiv.py --database $(ECO1_LAYOUT)/final.odb \
		--edit eco/threshold/cases/select_saturation_dropped.tcl --rtl $(ECO1_RTL) \
		--build $(CHECKS_BUILD)/select_equiv_saturation_dropped,FAIL the netlist)

# The stage's stops on nets to route without guides, on the released layout: tests/eco1_guides.tcl
# runs flow/eco1.tcl as it stands, takes the guides of one changed net after the incremental route
# and ends the session where the detailed route would start, so it takes no router lock. The global
# router must give the net its guides again; the stage must stop when that route routes nothing,
# when it changes another net's guides, and when the net loses its guides as the wires are held
ECO1_GUIDES = $(CHECKS_BUILD)/$(ECO1_NAME)_guides
ECO1_GUIDES_START = test -f $(ECO1_RELEASED)/final.odb -a -f $(ECO1_RELEASED)/final.spef \
	|| { echo "eco1 guides: no final.odb and final.spef in $(ECO1_RELEASED)"; exit 1; }

# $(1) the case of tests/eco1_guides.tcl
eco1_guides = $(ECO1_ENV) CHEST_BUILD=$(abspath $(ECO1_GUIDES))/$(1) CHEST_STAGE=eco1 CHEST_GUIDES_CASE=$(1) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) tests/eco1_guides.tcl

eco1-guides:
	$(ECO1_GUIDES_START)
	mkdir -p $(ECO1_GUIDES)/reguided
	$(call eco1_guides,reguided) > $(ECO1_GUIDES)/reguided.log 2>&1 || { tail -20 $(ECO1_GUIDES)/reguided.log; exit 1; }
	grep -E '^eco1( guides)?: .*(after the incremental route|the global router)' $(ECO1_GUIDES)/reguided.log

eco1-guides-fail:
	$(ECO1_GUIDES_START)
	mkdir -p $(addprefix $(ECO1_GUIDES)/,unguided disturbed dropped)
	$(call expect_failure,$(ECO1_NAME)_guides_unguided,$(call eco1_guides,unguided),nets still without guides:)
	$(call expect_failure,$(ECO1_NAME)_guides_disturbed,$(call eco1_guides,disturbed),changed the guides of 1 other nets)
	$(call expect_failure,$(ECO1_NAME)_guides_dropped,$(call eco1_guides,dropped),nets to route have no guides:)

# The ECO level on its edited layout: sign-off, own checks, proof, views and their read-back, each
# run whatever the one before gave. It needs the reference netlist of make eco1-synth, which is made
# once for both revisions. The makes on the ECO build take its layout as made, because the released
# flow's rules would otherwise rebuild it from synthesis
ECO1_NAME = $(notdir $(ECO1_LAYOUT))
ECO1_LAYOUT_CHECKS = $(CHECKS_BUILD)/$(ECO1_NAME)
ECO1_ON_LAYOUT = REVISION=$(REVISION) NUM_CORES=$(NUM_CORES) BUILD=$(ECO1_LAYOUT) CHECKS_BUILD=$(ECO1_LAYOUT_CHECKS) \
	-o $(ECO1_LAYOUT)/final.odb -o $(ECO1_LAYOUT)/final.gds -o $(ECO1_LAYOUT)/klayout.lyt

eco1-level: eco1
	status=0; \
	$(MAKE) eco1-signoff-run || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco1-equiv || status=1; \
	$(MAKE) eco1-views || status=1; \
	exit $$status

# The edit's cells move the mean clock arrival by a fraction of a picosecond, enough for
# at_mean_arrival to pick another reference register for the port budgets (on A in both modes). The
# ports and their budgets are frozen, so the ECO level's constraints count from the registers of the
# released level's stand-alone constraints, and both its sign-off and its views read them
ECO1_CONSTRAINTS = $(ECO1_LAYOUT)/constraints
ECO1_REFERENCES = tclsh eco/threshold/released_references.tcl

ECO1_CORNERS = ss tt ff

$(ECO1_CONSTRAINTS)/chest_%.sdc: constraints/chest_%.sdc $(foreach corner,$(ECO1_CORNERS),$(ECO1_RELEASED)/views/chest_%_$(corner).sdc) \
		eco/threshold/released_references.tcl
	$(ECO1_REFERENCES) --constraints $< $(foreach corner,$(ECO1_CORNERS),--view $(corner)=$(ECO1_RELEASED)/views/chest_$*_$(corner).sdc) \
		--output $@

eco1-constraints: $(ECO1_CONSTRAINTS)/chest_func.sdc $(ECO1_CONSTRAINTS)/chest_shift.sdc

# the same with the released view at SS spoilt: the reference pin taken off one delay of clk, and
# every delay of ring_clk removed
ECO1_CONSTRAINTS_BAD = $(ECO1_LAYOUT_CHECKS)/constraints

# $(1) the bad input's name, a sed script of eco/threshold/cases, $(2) what must be printed
define eco1_constraints_fault
	mkdir -p $(ECO1_CONSTRAINTS_BAD)
	sed -f eco/threshold/cases/references_$(1).sed $(ECO1_RELEASED)/views/chest_func_ss.sdc > $(ECO1_CONSTRAINTS_BAD)/view_$(1).sdc
	$(call expect_failure,$(ECO1_NAME)_references_$(1),$(ECO1_REFERENCES) --constraints constraints/chest_func.sdc \
		--view ss=$(ECO1_CONSTRAINTS_BAD)/view_$(1).sdc --view tt=$(ECO1_RELEASED)/views/chest_func_tt.sdc \
		--view ff=$(ECO1_RELEASED)/views/chest_func_ff.sdc --output $(ECO1_CONSTRAINTS_BAD)/chest_func_$(1).sdc,$(2))

endef

eco1-constraints-fail: $(foreach corner,$(ECO1_CORNERS),$(ECO1_RELEASED)/views/chest_func_$(corner).sdc)
	$(call eco1_constraints_fault,one_dropped,counts the delays of clk from 2 references)
	$(call eco1_constraints_fault,ring_dropped,gives no reference register for ring_clk)

# a record run and, after one that passed, the release bars, as for the released levels
ECO1_SIGNOFF = $(SIGNOFF_CI_RUN) signoff/$(ECO1_NAME).toml -D build=$(ECO1_LAYOUT) -D copy=$(ECO1_COPY)

eco1-signoff-run: eco1-constraints
	$(ECO1_SIGNOFF) --record --out build/signoff/$(ECO1_NAME) \
		|| { echo "$(ECO1_NAME): record run failed, release run not started"; exit 1; }
	$(ECO1_SIGNOFF) --release --out build/signoff/$(ECO1_NAME)-release

# the released own checks on the edited layout; the reset state is simulated on the patched RTL
eco1-checks:
	status=0; \
	$(MAKE) eco1-reset-check || status=1; \
	$(MAKE) $(ECO1_ON_LAYOUT) scan-check SCAN_DATABASE=$(ECO1_LAYOUT)/final.odb || status=1; \
	$(MAKE) $(ECO1_ON_LAYOUT) layout-check || status=1; \
	$(MAKE) $(ECO1_ON_LAYOUT) clock-check || status=1; \
	exit $$status

eco1-reset-check:
	checks/reset_state.sh --patch eco/threshold/rtl.patch --build $(ECO1_LAYOUT_CHECKS)/reset_state

# hand-off views of the edited layout in ECO1_LAYOUT/views, read back against its own sign-off
eco1-views: eco1-constraints
	$(MAKE) $(ECO1_ON_LAYOUT) views-check

# ports and pins are frozen, so the abstract, the pin order and the constraints of both modes must be
# those of the released level, byte for byte
eco1-abstract:
	checks/abstract_equal.sh --released $(ECO1_RELEASED)/views --views $(ECO1_LAYOUT)/views

# the same on copies of the edited level's views with one pin moved in the LEF, one pin on another
# layer in the pin order, and the core clock's period changed in the constraints
ECO1_ABSTRACT_BAD = $(ECO1_LAYOUT_CHECKS)/abstract

# $(1) the bad input's name, $(2) the view, $(3) the sed script that spoils it, $(4) what must be printed
define eco1_abstract_fault
	rm -rf $(ECO1_ABSTRACT_BAD)/$(1)
	mkdir -p $(ECO1_ABSTRACT_BAD)/$(1)
	cp $(addprefix $(ECO1_LAYOUT)/views/,chest.lef chest_pins.txt $(foreach mode,func shift,$(foreach corner,$(ECO1_CORNERS),\
		chest_$(mode)_$(corner).sdc))) $(ECO1_ABSTRACT_BAD)/$(1)/
	sed -f $(3) $(ECO1_LAYOUT)/views/$(2) > $(ECO1_ABSTRACT_BAD)/$(1)/$(2)
	$(call expect_failure,$(ECO1_NAME)_$(1),checks/abstract_equal.sh --released $(ECO1_RELEASED)/views \
		--views $(ECO1_ABSTRACT_BAD)/$(1),$(4))

endef

eco1-abstract-fail:
	$(call eco1_abstract_fault,lef_pin_moved,chest.lef,tests/cases/views_pin_moved.sed,FAIL chest.lef differs from the released view from line)
	$(call eco1_abstract_fault,pin_layer,chest_pins.txt,eco/threshold/cases/abstract_pin_layer.sed,FAIL chest_pins.txt differs from the released view from line 5:)
	$(call eco1_abstract_fault,period,chest_func_ss.sdc,tests/cases/views_period.sed,FAIL chest_func_ss.sdc differs from the released view from line)
else
# The ECO build's views read the ECO level's own constraints (above) and are written again when
# they change. Only the views: that folder holds no flow constraints, which the stages read.
$(CHEST_VIEW_FILES): CHEST_ENV += CHEST_CONSTRAINTS=$(abspath $(BUILD))/constraints
$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_func_$(corner).sdc): $(BUILD)/constraints/chest_func.sdc
$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_shift_$(corner).sdc): $(BUILD)/constraints/chest_shift.sdc
endif
