export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = coati_cls
export PLATFORM = asap7

# SOURCES
# The engines are hardened: synthesis sees only their Liberty view.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/coati_cls/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
ENGINE_VIEWS = $(PROJECT_DIR)/build/cls_engine/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(ENGINE_VIEWS)/cls_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(ENGINE_VIEWS)/cls_engine_slow.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL ?= 0
