# Synthesis settings

export DESIGN_NAME = sbm
export DESIGN_NICKNAME = sbm
export PLATFORM = asap7

SBM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(SBM_ROOT)/rtl/*.v))
export SDC_FILE = $(SBM_ROOT)/flow/sbm_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Memories
SBM_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SBM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SBM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corner and threshold voltages
# The first flavour gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock,
# so adders are left to ABC, and Yosys runs no ABC pass of its own.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Hierarchy
# Keep every module, so that instance names carry their module path for
# the slice placement, the scan exclusions and the reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Threads
export NUM_CORES ?= 4
