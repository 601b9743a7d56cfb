export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = cls_engine
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cls_engine/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The walk step is a two-cycle loop through the node read data, so we map
# for delay: no full-adder cells, no ABC pass inside synth, and the low Vt
# first, so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL ?= 0
