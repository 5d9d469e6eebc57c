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

# FLOORPLAN
# Core 341.604 x 213.57 um (1.6:1) inside a 2.16 um margin, sized from the
# synthesized netlist for 56% utilization (see runs/).
export DIE_AREA = 0 0 345.924 217.89
export CORE_AREA = 2.16 2.16 343.764 215.73
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Buffers that ABC left are removed at the floorplan instead of a timing
# repair on ideal wires, which took over 15 minutes on the first netlist
# for no lasting gain.
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# PLACEMENT
# Routability-driven placement diverged on the first trial floorplan
# (GPL-0305). Timing-driven placement spent 25 minutes in its first repair
# of the 150,000-cell netlist without finishing, on nets of tens of
# thousands of pins (scan enable, synchronous resets). Both are off until
# those nets get trees of their own.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed_check.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1
