# hand-off views of the routed block, in BUILD/views
CHEST_VIEWS = $(BUILD)/views
CHEST_VIEW_CORNERS = ss tt ff
CHEST_VIEW_LAYOUT = $(addprefix $(CHEST_VIEWS)/,chest.lef chest.v chest.spef chest_func.sdc chest_shift.sdc)
CHEST_VIEW_LIBS = $(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_VIEWS)/chest_$(corner).lib)
CHEST_VIEW_SDC = $(CHEST_FLOW)/../constraints
CHEST_VIEW_GOAL := $(.DEFAULT_GOAL)

.PHONY: views

views: $(CHEST_VIEW_LAYOUT) $(CHEST_VIEW_LIBS)

# one session of views.tcl for CHEST_VIEW_CORNER $(1), its log in BUILD/logs
define chest_view
	mkdir -p $(BUILD)/logs
	cp $(CHEST_STAMPS)/views_$(1).sha $(CHEST_STAMPS)/views_$(1).built
	$(CHEST_ENV) CHEST_VIEW_CORNER=$(1) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/views.tcl \
		> $(BUILD)/logs/views_$(1).log 2>&1 || { tail -40 $(BUILD)/logs/views_$(1).log; exit 1; }
endef

# abstract, netlist, parasitics and both modes' constraints
$(CHEST_VIEW_LAYOUT) &: $(BUILD)/final.odb $(CHEST_STAMPS)/views_none.sha
	$(call chest_view,none)
$(CHEST_STAMPS)/views_none.sha: $(CHEST_FLOW)/views.tcl $(CHEST_VIEW_SDC)/chest_func.sdc $(CHEST_VIEW_SDC)/chest_shift.sdc

# a timing model for each corner, each in its own session
$(CHEST_VIEWS)/chest_%.lib: $(BUILD)/final.odb $(CHEST_STAMPS)/views_%.sha
	$(call chest_view,$*)
$(foreach corner,$(CHEST_VIEW_CORNERS),$(CHEST_STAMPS)/views_$(corner).sha): $(CHEST_FLOW)/views.tcl $(CHEST_VIEW_SDC)/chest_func.sdc $(CHEST_SIGNOFF_SDC)

# make's default goal stays what it was
.DEFAULT_GOAL := $(CHEST_VIEW_GOAL)
