# Track extrapolator synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = track_extrapolator
export DESIGN_NICKNAME = track_extrapolator
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow

# Sources come from the design description, in its order.
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE           ?= $(PROJECT_ROOT)/flow/constraints/func.sdc
ifneq ($(strip $(LANES)),)
export VERILOG_TOP_PARAMS  = LANES $(LANES)
endif

# Cells: LVT comes first, so flops, ties and clock buffers are LVT, and
# SLVT serves the paths that need speed.
export ASAP7_USE_VT = LVT SLVT

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The memories have typical views only, so both corners read the same file.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Keep every module so that cells can be counted by unit. The stock adder
# map and Yosys's own ABC pass give slow arithmetic at 1 GHz, so both are off.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_MEMORY_MAX_BITS   = 4096

# Runtime
export NUM_CORES ?= 8

# Routing layers for signals; supplies use M1, M2 and M5 to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
