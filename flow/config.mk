# ----------------------------------------------------------------------
# config.mk   ORFS settings for poteau_memc on ASAP7
# ----------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_LIB  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef

# ======================================================================
# Design
# ======================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = poteau_memc
export DESIGN_NICKNAME = poteau_memc

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
FLOW_SDC  ?= $(PROJECT_ROOT)/constraints/func_fast.sdc

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_SDC)

# The RTL's own lane count holds unless REFINE_LANES is given.
ifneq ($(REFINE_LANES),)
export VERILOG_TOP_PARAMS = REFINE_LANES $(REFINE_LANES)
endif

# SRAM macros
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_LEF)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_LIB)/$(macro).lib)

# ======================================================================
# Synthesis
# ======================================================================

# Map at the slow corner, the one that sets the clock.
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT. The stock adder
# map (FAx1, HAxp5) with RVT first falls short of about 800 ps at this
# size, so adders are left to ABC's speed script. That mix keeps SLVT
# under a third of the cells, which ABC's area script does not.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# slang reads the RTL's immediate assertions and leaves them out.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_units.tcl

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
