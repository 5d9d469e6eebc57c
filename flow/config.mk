export DESIGN_NAME = kithara_hse
export DESIGN_NICKNAME = kithara_hse
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# SOURCES
# VERILOG_FILES comes from the Makefile, which takes it from design.json.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

MACROS = fakeregfile_64x64 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT first, so flops, ties and hold buffers are LVT. SLVT is there for the
# clock controllers, the tree and the repair of the longest paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock FAx1/HAxp5 adder map and ABC's own pass in Yosys' synth give slow
# arithmetic at this period, so both are left out and the final ABC run maps
# for the core clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_MEMORY_MAX_BITS = 65536
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/register_arrays.tcl

# LATER STAGES
# Each stage's settings are in a file of their own, so that the Makefile can
# tell which stages a change touches.
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
