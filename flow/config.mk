# synthesis only, the later stages are the project's own Tcl

export DESIGN_NAME = chest
export DESIGN_NICKNAME = chest
export PLATFORM = asap7

CHEST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(CHEST_ROOT)/rtl

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export VERILOG_TOP_PARAMS =
export SYNTH_CANONICALIZE_TCL = $(CHEST_ROOT)/flow/synth_keep.tcl
export SDC_FILE = $(CHEST_ROOT)/constraints/chest_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# sram macros, views as shipped with the platform
CHEST_MACROS = fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(CHEST_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CHEST_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the slow corner, because the platform defaults to the fast one
export CORNER = WC

# LVT first gives the flops, ties and buffers; SLVT is left to timing repair
export ASAP7_USE_VT = LVT RVT

# the stock adder map (FAx1, HAxp5) misses 1.0 GHz on wide adders; ABC_AREA = 1 maps for delay too,
# but gave 36% more cells and 25% more cell area on this design, more than the outline holds
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# abc writes its temporary files there
export TMPDIR = /tmp

# DONT_USE_CELLS is given on make's command line (flow.mk), since the platform overwrites it
