MAMEY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = mamey_tex
export DESIGN_NICKNAME = mamey_tex

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(MAMEY_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(MAMEY_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
# the SRAM has a typical view only, so the same Liberty serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold flavours
# the first flavour named maps the flops and the tie and buffer cells, so flops stay LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# the stock adder map (FAx1, HAxp5) and the generic ABC pass leave wide adders too slow for the period.
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# every module is kept, so cell names carry their unit for the constraints, the scan
# stitching and the timing reports
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
