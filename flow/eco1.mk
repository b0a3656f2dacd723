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

.PHONY: eco1 eco1-equiv eco1-equiv-fail

# The final stage and the GDS of the ECO build are the released flow's own rules, called on the ECO
# build with its routed database taken as made; the ECO's rules stand back there, since the
# released final stage reads eco2.odb, which is also the name of the ECO's result
ifeq ($(filter %-eco1,$(BUILD)),)
ECO1_ENV = $(CHEST_ENV) CHEST_BUILD=$(abspath $(ECO1_LAYOUT)) CHEST_ECO1_START=$(abspath $(ECO1_RELEASED))/final.odb \
	CHEST_ECO1_SPEF=$(abspath $(ECO1_RELEASED))/final.spef

eco1: $(ECO1_LAYOUT)/final.gds $(ECO1_LAYOUT)/eco1.png

$(ECO1_RELEASED)/final.spef: $(ECO1_RELEASED)/final.odb ;

$(ECO1_LAYOUT)/eco2.odb: $(ECO1_RELEASED)/final.odb $(ECO1_RELEASED)/final.spef $(CHEST_FLOW)/eco1.tcl $(CHEST_FLOW)/eco.tcl \
		$(CHEST_TIMING)
	mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	rm -f $(ECO1_LAYOUT)/final.*
	$(ECO1_ENV) CHEST_STAGE=eco1 $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(CHEST_FLOW)/eco1.tcl \
		> $(ECO1_LAYOUT)/logs/eco1.log 2>&1 || { tail -40 $(ECO1_LAYOUT)/logs/eco1.log; exit 1; }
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
endif
