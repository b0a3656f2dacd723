# hand-off views of the routed block, in BUILD/views
CHEST_VIEWS = $(BUILD)/views
CHEST_VIEW_CORNERS = ss tt ff
CHEST_VIEW_MODES = func shift
CHEST_VIEW_LAYOUT = $(addprefix $(CHEST_VIEWS)/,chest.lef chest.v chest_physical.v)
CHEST_VIEW_FILES = $(CHEST_VIEW_LAYOUT) $(addprefix $(CHEST_VIEWS)/,chest.gds chest.spef chest_pins.txt) \
	$(foreach mode,$(CHEST_VIEW_MODES),$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_$(corner).lib)
CHEST_VIEW_SDC = $(CHEST_FLOW)/../constraints
CHEST_VIEW_GOAL := $(.DEFAULT_GOAL)
STA ?= sta

.PHONY: views views-check views-check-fail

views: $(CHEST_VIEW_FILES)

# one session of views.tcl for CHEST_VIEW $(1), its log in BUILD/logs
define chest_view
	mkdir -p $(BUILD)/logs $(CHEST_VIEWS)
	$(CHEST_ENV) CHEST_VIEW=$(1) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/views.tcl \
		> $(BUILD)/logs/views_$(1).log 2>&1 || { tail -40 $(BUILD)/logs/views_$(1).log; exit 1; }
endef

# abstract and both netlists
$(CHEST_VIEW_LAYOUT) &: $(BUILD)/final.odb $(CHEST_FLOW)/views.tcl
	$(call chest_view,layout)
	cp $(BUILD)/views_raw/chest.lef $(CHEST_VIEWS)/chest.lef

# layout with each sram's abstract in its cell, and the flow's parasitics
$(CHEST_VIEWS)/chest.gds: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/klayout.lyt $(CHEST_FLOW)/gds_abstracts.py
	mkdir -p $(BUILD)/logs $(CHEST_VIEWS)
	cd $(BUILD) && $(KLAYOUT_PYTHON) $(abspath $(CHEST_FLOW))/gds_abstracts.py --gds final.gds --def final.def \
		--tech klayout.lyt --output $(abspath $@) > logs/views_gds.log 2>&1 || { tail -20 logs/views_gds.log; exit 1; }

$(CHEST_VIEWS)/chest.spef: $(BUILD)/final.spef
	mkdir -p $(CHEST_VIEWS)
	cp $< $@

# pin order as built, in the database's coordinates
$(CHEST_VIEWS)/chest_pins.txt: $(BUILD)/final.odb $(CHEST_FLOW)/write_pins.tcl
	mkdir -p $(BUILD)/logs $(CHEST_VIEWS)
	$(CHEST_ENV) CHEST_DATABASE=final CHEST_PINS=$(abspath $@) $(OPENROAD) -exit -no_init -no_splash $(CHEST_FLOW)/write_pins.tcl \
		> $(BUILD)/logs/views_pins.log 2>&1 || { tail -20 $(BUILD)/logs/views_pins.log; exit 1; }

# stand-alone constraints of each mode at each corner
define chest_view_sdc
$(CHEST_VIEWS)/chest_$(1)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef $(CHEST_FLOW)/views.tcl $(CHEST_FLOW)/clock_gates.tcl \
		$(CHEST_VIEW_SDC)/chest_$(1).sdc
	$$(call chest_view,$(1)_$$*)
endef
$(foreach mode,$(CHEST_VIEW_MODES),$(eval $(call chest_view_sdc,$(mode))))

# a timing model for each corner, each in its own session, its supplies made pg_pins
$(CHEST_VIEWS)/chest_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef $(CHEST_FLOW)/views.tcl $(CHEST_FLOW)/clock_gates.tcl $(CHEST_VIEWS)/chest_func_%.sdc \
		$(CHEST_FLOW)/liberty_supplies.tcl
	$(call chest_view,$*)
	tclsh $(CHEST_FLOW)/liberty_supplies.tcl $(BUILD)/views_raw/chest_$*.lib $@

# each view read back by the tool that uses it, logs in BUILD/views_check
CHEST_VIEW_CHECKS = $(BUILD)/views_check
CHEST_VIEW_SIGNOFF = build/signoff/$(notdir $(BUILD))/report.json
CHEST_VIEW_CHECK_ENV = $(CHEST_ENV) CHEST_VIEWS=$(abspath $(CHEST_VIEWS)) CHEST_TOP=$(abspath tests/cases/views_top.v)

# each check is one shell command, log name first, which ends with the check's status
define chest_view_check
($(2) > $(CHEST_VIEW_CHECKS)/$(1).log 2>&1; status=$$?; tail -n 5 $(CHEST_VIEW_CHECKS)/$(1).log; exit $$status)
endef

# LEF and Liberty of CORNER $(1) in OpenROAD around a small top; $(3) overrides
chest_view_abstract = $(call chest_view_check,$(2),$(CHEST_VIEW_CHECK_ENV) CHEST_VIEW_CORNER=$(1) $(3) \
	$(OPENROAD) -exit -no_init -no_splash checks/views_abstract.tcl)

# netlist with physical cells in OpenROAD against the layout; $(2) overrides
chest_view_netlist = $(call chest_view_check,$(1),$(CHEST_VIEW_CHECK_ENV) $(2) \
	$(OPENROAD) -exit -no_init -no_splash checks/views_netlist.tcl)

# GDS against LEF and pin order against the team's, in KLayout; $(2) overrides
chest_view_layout = $(call chest_view_check,$(1),$(KLAYOUT_PYTHON) checks/views_layout.py --views $(CHEST_VIEWS) \
	--pins flow/pins.txt --south-band $(SOUTH_BAND) $(2))

# every shape of the GDS outside the notch that the LEF leaves free; $(2) overrides
chest_view_notch = $(call chest_view_check,$(1),$(KLAYOUT_PYTHON) checks/notch_shapes.py --lef $(CHEST_VIEWS)/chest.lef \
	--gds $(CHEST_VIEWS)/chest.gds $(2))

# netlist, SPEF and SDC $(3) at CORNER $(1) in OpenSTA, against sign-off's slack in MODE $(2)
chest_view_timing = $(call chest_view_check,timing_$(2)_$(1)$(4),$(CHEST_VIEW_CHECK_ENV) CHEST_VIEW_CORNER=$(1) \
	CHEST_VIEW_MODE=$(2) CHEST_VIEW_SDC=$(abspath $(3)) CHEST_SIGNOFF_REPORT=$(abspath $(CHEST_VIEW_SIGNOFF)) \
	CHEST_VIEW_LIBRARIES=$(abspath $(CHEST_VIEW_CHECKS))/liberty_$(2)_$(1)$(4) \
	$(STA) -no_init -no_splash -threads $(NUM_CORES) -exit checks/views_timing.tcl)

views-check: views
	mkdir -p $(CHEST_VIEW_CHECKS)
	tclsh checks/views_sdc.tcl $(foreach mode,$(CHEST_VIEW_MODES),$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_$(mode)_$(corner).sdc))
	$(call chest_view_abstract,ss,abstract_ss)
	$(call chest_view_abstract,tt,abstract_tt)
	$(call chest_view_abstract,ff,abstract_ff)
	$(call chest_view_netlist,netlist)
	$(call chest_view_layout,layout)
	$(call chest_view_notch,notch)
	$(call chest_view_timing,ss,func,$(CHEST_VIEWS)/chest_func_ss.sdc)
	$(call chest_view_timing,tt,func,$(CHEST_VIEWS)/chest_func_tt.sdc)
	$(call chest_view_timing,ff,func,$(CHEST_VIEWS)/chest_func_ff.sdc)
	$(call chest_view_timing,ss,shift,$(CHEST_VIEWS)/chest_shift_ss.sdc)
	$(call chest_view_timing,tt,shift,$(CHEST_VIEWS)/chest_shift_tt.sdc)
	$(call chest_view_timing,ff,shift,$(CHEST_VIEWS)/chest_shift_ff.sdc)

# each read-back on a bad input, where it must fail; the clock gates' arc is removed from a library
# that has lost it already
CHEST_VIEW_BAD = $(CHEST_VIEW_CHECKS)/bad
CHEST_VIEW_GATES = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

views-check-fail: views
	mkdir -p $(CHEST_VIEW_BAD)
	! tclsh checks/views_sdc.tcl tests/cases/views_sourced.sdc
	sed -f tests/cases/views_supply_input.sed $(CHEST_VIEWS)/chest_ss.lib > $(CHEST_VIEW_BAD)/chest_ss.lib
	! $(call chest_view_abstract,ss,abstract_bad,CHEST_VIEW_LIBERTY=$(abspath $(CHEST_VIEW_BAD)/chest_ss.lib))
	sed -f tests/cases/views_taps_dropped.sed $(CHEST_VIEWS)/chest_physical.v > $(CHEST_VIEW_BAD)/chest_physical.v
	! $(call chest_view_netlist,netlist_bad,CHEST_VIEWS=$(abspath $(CHEST_VIEW_BAD)))
	sed -f tests/cases/views_pin_moved.sed $(CHEST_VIEWS)/chest.lef > $(CHEST_VIEW_BAD)/chest.lef
	! $(call chest_view_layout,layout_bad_lef,--lef $(CHEST_VIEW_BAD)/chest.lef)
	! $(call chest_view_layout,layout_bad_pins,--pins tests/cases/pins_swapped.txt)
	! $(call chest_view_layout,layout_bad_gds,--gds $(BUILD)/final.gds)
	$(KLAYOUT_PYTHON) tests/cases/notch_shape_added.py --gds $(CHEST_VIEWS)/chest.gds --output $(CHEST_VIEW_BAD)/chest.gds
	! $(call chest_view_notch,notch_bad,--gds $(CHEST_VIEW_BAD)/chest.gds)
	sed -f tests/cases/views_period.sed $(CHEST_VIEWS)/chest_func_ss.sdc > $(CHEST_VIEW_BAD)/chest_func_ss.sdc
	! $(call chest_view_timing,ss,func,$(CHEST_VIEW_BAD)/chest_func_ss.sdc,_bad)
	sed -f tests/cases/views_hold.sed $(CHEST_VIEWS)/chest_shift_ss.sdc > $(CHEST_VIEW_BAD)/chest_shift_ss.sdc
	! $(call chest_view_timing,ss,shift,$(CHEST_VIEW_BAD)/chest_shift_ss.sdc,_bad)
	$(call expect_failure,views_clock_gates_twice,tclsh tests/cases/clock_gates_twice.tcl $(CHEST_VIEW_GATES) $(CHEST_VIEW_BAD)/clock_gates,has 0 clock-to-GCLK arcs under ENA + !ENA\*SE)

# make's default goal stays what it was
.DEFAULT_GOAL := $(CHEST_VIEW_GOAL)
